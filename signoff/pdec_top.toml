# the locked limits, and the power sources that flow/pdec_top/feed_points.tcl writes from the floorplan:
# the modem's upper grid, one strap of each net every 43.2 um, feeds each M9 strap of the net that it crosses
include = ["signoff/pdec_top.limits.toml", "signoff/pdec_top.sources.toml"]
design = "designs/pdec_top.json"

[files]
synth = "build/pdec_top/1_synth.v"
def = "build/pdec_top/6_final.def"
gds = "build/pdec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_top_shift.sdc"]

# the demodulator's side of the ports, and the scan ports with the tester's share of shift mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[macro]]
name = "pdec_engine"
lef = "build/pdec_engine/views/pdec_engine.lef"
gds = "build/pdec_engine/6_final.gds"
lib = { slow = "build/pdec_engine/views/pdec_engine_SS.lib", typical = "build/pdec_engine/views/pdec_engine_TT.lib", fast = "build/pdec_engine/views/pdec_engine_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and sampled by the two-stage reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchroniser so that the tester drives the reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan"
