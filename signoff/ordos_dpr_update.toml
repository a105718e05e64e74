include = "signoff/ordos_dpr.limits.toml"
design = "$build/eco/design.json"

# The changed RTL, its synthesis and the changed layout are built by make update_rtl, update_synth
# and update from the base in the build folder.
[vars]
build = "build/ordos_dpr"

[files]
synth = "$build/eco/synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# The change is made in metal on the base's final database, with spare cells alone.
[frozen]
start = "$build/final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g23_sdff0", "spare_g23_sdff1"]
reason = "the update change is made in the masks from M1 to M6 on the base layout, and its two synchroniser flops are spares that it puts on the clock tree"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ordos_dpr.sdc", "eco/ordos_dpr_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ordos_dpr_shift.sdc", "eco/ordos_dpr_eco.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chain stitching are added after synthesis, so functional mode is compared with scan_en at 0"

# constant outputs
[[allow]]
what = "constant_output"
names = ["rgb_tdata[14]", "rgb_tdata[15]", "rgb_tdata[30]", "rgb_tdata[31]", "rgb_tdata[46]", "rgb_tdata[47]",
         "rgb_tdata[62]", "rgb_tdata[63]", "rgb_tdata[78]", "rgb_tdata[79]", "rgb_tdata[94]", "rgb_tdata[95]"]
reason = "each 14-bit colour component sits in a 16-bit field whose top two bits the interface defines as 0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "update request from the ring domain into a two-flop synchroniser in the pixel domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge"]
reason = "update acknowledge from the pixel domain into a two-flop synchroniser in the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_acknowledge_sync.q"]
reason = "synchronised acknowledge from the ring domain into a two-flop synchroniser in the pixel domain, whose echo widens the window in which a pixel reset keeps the shadow registers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding*"]
reason = "holding registers change only before the request rises; the shadow copy is enabled by the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot*"]
reason = "status snapshot changes only as the acknowledge rises; the ring status register loads on the synchronised acknowledge"

# port drive and load, and the ports that the specification gives no budget
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["pix_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rgb_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dmap_*"
modes = ["shift"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_en", "ring_upd", "ring_di", "ring_do", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
