# Layout picture for the README, drawn from the final GDS and database
# klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd odb=ODB -rd layers=LYP -rd png=PNG [-rd run=NAME]
import re
import subprocess

import pya

run = globals().get("run", "")

# macros, blockages and supply nets
# The fakerams have no layout in the kit and stream out as empty cells, so their boxes and the
# placement blockages come from the database.
query = """
read_db {%s}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "macro [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "blockage [$blockage isSoft] [$blockage getMaxDensity] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts "supply [$net getName]"
  }
}
exit
""" % odb
result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1"], input=query,
                        capture_output=True, text=True, timeout=600)
if result.returncode != 0:
    raise RuntimeError("openroad failed on %s:\n%s%s" % (odb, result.stdout, result.stderr))

die = None
macros = []
bands = []
strips = []
supplies = set()
for line in result.stdout.splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "die":
        die = pya.DBox(*map(float, fields[1:5]))
    elif fields[0] == "macro":
        macros.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
    elif fields[0] == "blockage":
        box = pya.DBox(*map(float, fields[3:7]))
        if float(fields[2]) > 0:
            strips.append(box)
        elif fields[1] == "1":
            bands.append(box)
    elif fields[0] == "supply":
        supplies.add(fields[1])
if die is None or not macros or not supplies:
    raise RuntimeError("no die area, macros or supply nets read from %s:\n%s%s"
                       % (odb, result.stdout, result.stderr))

# kit layers
layer_names = {}
with open(layers) as lyp:
    for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(\w+) (drawing|pin)</name>", lyp.read()):
        layer_names[(match.group(3), match.group(4))] = (int(match.group(1)), int(match.group(2)))

layout = pya.Layout()
layout.read(gds)
design = layout.top_cell()

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
styles = {}


def layer(name, fill, frame, dither, width=1):
    index = picture.layer(len(styles) + 1, 0, name)
    styles[name] = (index, fill, frame, dither, width)
    return canvas.shapes(index)


# Layers listed later are drawn over earlier ones.
cells = layer("standard cells", 0xbababa, 0xbababa, 0)
holds = layer("hold buffers", 0xe07b00, 0xe07b00, 0)
spare_shapes = layer("spare group", 0x1a9850, 0x0b5d2e, 0, 2)
band_shapes = layer("hold-buffer band", 0xe07b00, 0xb05a00, 5, 1)
strip_shapes = layer("lane strip", 0x7a3fb0, 0x7a3fb0, 9, 1)
macro_shapes = layer("macro", 0xdde7f5, 0x1f3f7f, 0, 2)
pins = layer("pin", 0xd01c1c, 0xd01c1c, 0)
die_shapes = layer("die", 0x000000, 0x000000, 1, 1)
text_shapes = layer("text", 0x202020, 0x202020, 1)
macro_text = layer("macro text", 0x1f3f7f, 0x1f3f7f, 1)

# placement
# Fillers and tap cells cover every row, and the routing vias stream out as cells too, so only
# cells with a boundary other than fillers and taps are drawn. Hold repair names its buffers holdN.
boundary = layout.find_layer(*layer_names[("BOUNDARY", "drawing")])
if boundary is None:
    raise RuntimeError("no cell boundaries in %s" % gds)
macro_masters = {master for _, master, _ in macros}
skipped = re.compile(r"^(FILLER|TAPCELL)")
placed = set()
spares = {}
for cell in layout.each_cell():
    if not cell.shapes(boundary).is_empty() and not skipped.match(cell.name) and cell.name not in macro_masters:
        placed.add(cell.cell_index())
for inst in design.each_inst():
    if inst.cell_index not in placed:
        continue
    name = str(inst.property(1) or "")
    if name.startswith("hold"):
        holds.insert(inst.bbox())
    elif name.startswith("spare_"):
        group = name.split("_")[1]
        spares[group] = spares.get(group, pya.DBox()) + inst.dbbox()
    else:
        cells.insert(inst.bbox())
if cells.is_empty():
    raise RuntimeError("no placed cells in %s" % gds)

# Spare groups are about 3.7 x 0.5 um, so each is drawn 1 um larger all round to stay visible.
for box in spares.values():
    spare_shapes.insert(box.enlarged(1.0, 1.0))

# text
# The view's raster font has lower case, which the instance names need. It is about 8 px a
# character, which sets the label spacing.
width_px = 1600
side = 17.0
scale = (die.width() + 2 * side) / width_px
character = 8.0 * scale
line_pitch = 16.0 * scale


def text(target, string, x, y, halign=1):
    label = pya.DText(string, pya.DTrans(x, y))
    label.halign = halign
    label.valign = 1
    target.insert(label)
    return len(max(string.split("\n"), key=len)) * character


# macros
for name, master, box in macros:
    macro_shapes.insert(box)
    lines = []
    for line in name.split(".") + [master]:
        if len(line) * character > 0.9 * box.width() and "_" in line:
            head, tail = line.split("_", 1)
            lines += [head + "_", tail]
        else:
            lines.append(line)
    text(macro_text, "\n".join(lines), box.center().x, box.center().y)

# blockages
for box in bands:
    band_shapes.insert(box)
for box in strips:
    strip_shapes.insert(box)

# pins
# A pin is a few tens of nanometres, so each gets a tick 1.2 um long outside the die edge, and
# the pins along an edge are labelled by interface in clusters.
tick = 1.2
edges = {"left": [], "right": [], "bottom": [], "top": []}
for metal in ("M2", "M3", "M4", "M5", "M6", "M7"):
    source = layout.find_layer(*layer_names[(metal, "pin")])
    if source is None:
        continue
    for shape in design.shapes(source).each():
        net = shape.property(1)
        if net is None or net in supplies:
            continue
        centre = shape.dbbox().center()
        distances = {"left": centre.x - die.left, "right": die.right - centre.x,
                     "bottom": centre.y - die.bottom, "top": die.top - centre.y}
        edge = min(distances, key=distances.get)
        if edge == "left":
            pins.insert(pya.DBox(die.left - tick, centre.y - 0.06, die.left, centre.y + 0.06))
            edges[edge].append((centre.y, net))
        elif edge == "right":
            pins.insert(pya.DBox(die.right, centre.y - 0.06, die.right + tick, centre.y + 0.06))
            edges[edge].append((centre.y, net))
        elif edge == "bottom":
            pins.insert(pya.DBox(centre.x - 0.06, die.bottom - tick, centre.x + 0.06, die.bottom))
            edges[edge].append((centre.x, net))
        else:
            pins.insert(pya.DBox(centre.x - 0.06, die.top, centre.x + 0.06, die.top + tick))
            edges[edge].append((centre.x, net))
if not any(edges.values()):
    raise RuntimeError("no signal pins in %s" % gds)


def interface_label(nets):
    groups = {}
    for net in nets:
        groups.setdefault(net.split("_")[0], []).append(re.sub(r"\[\d+\]$", "", net))
    labels = []
    for prefix, bases in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(bases) == 1:
            labels.append(bases[0])
        else:
            labels.append("%s_* (%d)" % (prefix, len(bases)))
    return labels


# Clusters closer than a label's width are merged so that the labels stay apart.
gap = tick + 0.8
for edge, positions in edges.items():
    positions.sort()
    clusters = []
    for position, net in positions:
        if clusters and position - clusters[-1][-1][0] < 12 * character:
            clusters[-1].append((position, net))
        else:
            clusters.append([(position, net)])
    for cluster in clusters:
        middle = (cluster[0][0] + cluster[-1][0]) / 2
        labels = interface_label([net for _, net in cluster])
        if edge == "left":
            text(text_shapes, "\n".join(labels), die.left - gap, middle, 2)
        elif edge == "right":
            text(text_shapes, "\n".join(labels), die.right + gap, middle, 0)
        elif edge == "bottom":
            text(text_shapes, ", ".join(labels), middle, die.bottom - gap - line_pitch / 2)
        else:
            text(text_shapes, ", ".join(labels), middle, die.top + gap + line_pitch / 2)

die_shapes.insert(die)

# title
title = "ordos_dpr, %s" % (run or gds)
text(text_shapes, title, die.left, die.top + gap + 3.5 * line_pitch, 0)
text(text_shapes, "Final GDS with macro and blockage boxes from the database. Supply rails and straps, "
     "routing, fillers and taps are left out.", die.left, die.top + gap + 2.2 * line_pitch, 0)

# legend
legend = [("macro", "macro (instance, master)"), ("standard cells", "standard cells"),
          ("hold buffers", "hold buffers"), ("spare group", "spare group"), ("hold-buffer band", "hold-buffer band"),
          ("lane strip", "lane strip (partial blockage)"), ("pin", "pin")]
x = die.left
y = die.bottom - gap - 2.2 * line_pitch
for style, label in legend:
    canvas.shapes(styles[style][0]).insert(pya.DBox(x, y - 0.4 * line_pitch, x + 3.0, y + 0.4 * line_pitch))
    x += 4.0 + text(text_shapes, label, x + 4.0, y, 0) + 6.0

# drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.set_config("drawing-workers", "1")
view.show_layout(picture, False)
view.clear_layers()
for name, (index, fill, frame, dither, width) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % picture.get_info(index).layer
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

area = pya.DBox(die.left - side, die.bottom - gap - 3.2 * line_pitch, die.right + side,
                die.top + gap + 4.5 * line_pitch)
height_px = round(width_px * area.height() / area.width())
view.save_image_with_options(png, width_px, height_px, 0, 3, 1.0 / 3, area, False)
print("%s: %d x %d px, %d macros, %d bands, %d cells, %d hold buffers, %d spare groups"
      % (png, width_px, height_px, len(macros), len(bands), cells.size(), holds.size(), len(spares)))
