#!/usr/bin/env python3
"""Hold checks at FF by endpoint class, from an OpenSTA full_clock report of min paths."""
import re
import statistics
import sys


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield block


def parse(block):
    start = block.split()[0]
    lines = block.splitlines()
    sections = []
    current = []
    for line in lines:
        if "clock clk (rise edge)" in line or "clock ring_clk (rise edge)" in line:
            current = []
            sections.append(current)
        if sections:
            current.append(line)
    if len(sections) < 2:
        raise ValueError("path without launch and capture clock: " + start)
    launch, capture = sections[0], sections[1]
    timed = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
    launch_pins = [m for m in map(timed.match, launch) if m]
    capture_pins = [m for m in map(timed.match, capture) if m]
    external = [l for l in launch if "input external delay" in l]

    def value(lines, label):
        for line in lines:
            if label in line:
                return float(line.split()[0])
        return 0.0

    arrival = next(float(l.split()[0]) for l in launch if "data arrival time" in l)
    endpoint = launch_pins[-1].group(4)
    end_cell = launch_pins[-1].group(5)
    if external:
        launch_latency = float(external[0].split()[1]) - float(external[0].split()[0])
        launch_leaf = "port"
        data = arrival - launch_latency
    else:
        clock_pin = next(i for i, m in enumerate(launch_pins) if m.group(4).endswith("/CLK"))
        launch_latency = float(launch_pins[clock_pin].group(2))
        launch_leaf = launch_pins[clock_pin - 1].group(4).rsplit("/", 1)[0] if clock_pin else "root"
        data = arrival - launch_latency
    capture_clock = [m for m in capture_pins if m.group(4).endswith("/CLK") or m.group(4).endswith("/clk")]
    capture_latency = float(capture_pins[-1].group(2)) if capture_pins else 0.0
    capture_leaf = capture_pins[-2].group(4).rsplit("/", 1)[0] if len(capture_pins) > 1 else "root"
    slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1))
    pin = endpoint.rsplit("/", 1)[-1]
    if external:
        kind = "input port path"
    elif end_cell.startswith("fakeram"):
        kind = "SRAM pin"
    elif end_cell.startswith("SDF") and pin == "SI":
        kind = "scan SI"
    elif end_cell.startswith("SDF") and pin == "SE":
        kind = "scan SE"
    elif end_cell.startswith("SDF"):
        kind = "register D"
    elif end_cell in ("out",) or "(out)" in block:
        kind = "output port"
    else:
        kind = "other " + end_cell
    return dict(kind=kind, launch=launch_latency, capture=capture_latency, data=data,
                uncertainty=value(capture, "clock uncertainty"), crpr=value(capture, "clock reconvergence pessimism"),
                hold=value(capture, "library hold time"), slack=slack, same_leaf=launch_leaf == capture_leaf)


def main():
    text = open(sys.argv[1]).read()
    margin = float(sys.argv[2]) if len(sys.argv) > 2 else 12.0
    rows = {}
    count = 0
    for block in paths(text):
        row = parse(block)
        rows.setdefault(row["kind"], []).append(row)
        count += 1
    if not count:
        sys.exit("no paths in " + sys.argv[1])
    med = statistics.median
    print(f"{'class':<18} {'paths':>6} {'<0':>6} {'<' + str(int(margin)):>6} {'launch':>7} {'capture':>8} "
          f"{'skew':>6} {'CRPR':>6} {'data':>6} {'hold':>6} {'unc':>5} {'slack':>7} {'one leaf':>8}")
    for kind, items in sorted(rows.items(), key=lambda item: -len(item[1])):
        print(f"{kind:<18} {len(items):>6} {sum(r['slack'] < 0 for r in items):>6} "
              f"{sum(r['slack'] < margin for r in items):>6} "
              f"{med(r['launch'] for r in items):>7.1f} {med(r['capture'] for r in items):>8.1f} "
              f"{med(r['capture'] - r['launch'] for r in items):>6.1f} {med(r['crpr'] for r in items):>6.1f} "
              f"{med(r['data'] for r in items):>6.1f} {med(r['hold'] for r in items):>6.1f} "
              f"{med(r['uncertainty'] for r in items):>5.1f} {med(r['slack'] for r in items):>7.1f} "
              f"{sum(r['same_leaf'] for r in items):>8}")


if __name__ == "__main__":
    main()
