include = "signoff/pdec_top.limits.toml"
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

# the modem's upper grid feeds the M9 straps where they cross the M8 straps of their net, 86.4 um apart
[power]
sources.VDD = [
  ["M9", 27.68, 27.68], ["M9", 114.08, 27.68], ["M9", 200.48, 27.68], ["M9", 286.88, 27.68], ["M9", 373.28, 27.68], ["M9", 459.68, 27.68], ["M9", 546.08, 27.68], ["M9", 632.48, 27.68], ["M9", 718.88, 27.68],
  ["M9", 27.68, 114.08], ["M9", 114.08, 114.08], ["M9", 200.48, 114.08], ["M9", 286.88, 114.08], ["M9", 373.28, 114.08], ["M9", 459.68, 114.08], ["M9", 546.08, 114.08], ["M9", 632.48, 114.08], ["M9", 718.88, 114.08],
  ["M9", 27.68, 200.48], ["M9", 114.08, 200.48], ["M9", 200.48, 200.48], ["M9", 286.88, 200.48], ["M9", 373.28, 200.48], ["M9", 459.68, 200.48], ["M9", 546.08, 200.48], ["M9", 632.48, 200.48], ["M9", 718.88, 200.48],
  ["M9", 27.68, 286.88], ["M9", 114.08, 286.88], ["M9", 200.48, 286.88], ["M9", 286.88, 286.88], ["M9", 373.28, 286.88], ["M9", 459.68, 286.88], ["M9", 546.08, 286.88], ["M9", 632.48, 286.88], ["M9", 718.88, 286.88],
  ["M9", 27.68, 373.28], ["M9", 114.08, 373.28], ["M9", 200.48, 373.28], ["M9", 286.88, 373.28], ["M9", 373.28, 373.28], ["M9", 459.68, 373.28], ["M9", 546.08, 373.28], ["M9", 632.48, 373.28], ["M9", 718.88, 373.28],
]
sources.VSS = [
  ["M9", 49.28, 49.28], ["M9", 135.68, 49.28], ["M9", 222.08, 49.28], ["M9", 308.48, 49.28], ["M9", 394.88, 49.28], ["M9", 481.28, 49.28], ["M9", 567.68, 49.28], ["M9", 654.08, 49.28], ["M9", 740.48, 49.28],
  ["M9", 49.28, 135.68], ["M9", 135.68, 135.68], ["M9", 222.08, 135.68], ["M9", 308.48, 135.68], ["M9", 394.88, 135.68], ["M9", 481.28, 135.68], ["M9", 567.68, 135.68], ["M9", 654.08, 135.68], ["M9", 740.48, 135.68],
  ["M9", 49.28, 222.08], ["M9", 135.68, 222.08], ["M9", 222.08, 222.08], ["M9", 308.48, 222.08], ["M9", 394.88, 222.08], ["M9", 481.28, 222.08], ["M9", 567.68, 222.08], ["M9", 654.08, 222.08], ["M9", 740.48, 222.08],
  ["M9", 49.28, 308.48], ["M9", 135.68, 308.48], ["M9", 222.08, 308.48], ["M9", 308.48, 308.48], ["M9", 394.88, 308.48], ["M9", 481.28, 308.48], ["M9", 567.68, 308.48], ["M9", 654.08, 308.48], ["M9", 740.48, 308.48],
  ["M9", 49.28, 394.88], ["M9", 135.68, 394.88], ["M9", 222.08, 394.88], ["M9", 308.48, 394.88], ["M9", 394.88, 394.88], ["M9", 481.28, 394.88], ["M9", 567.68, 394.88], ["M9", 654.08, 394.88], ["M9", 740.48, 394.88],
]
