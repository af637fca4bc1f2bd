include = "signoff/pdec_engine.limits.toml"
design = "designs/pdec_engine.json"

[files]
synth = "build/pdec_engine/1_synth.v"
def = "build/pdec_engine/6_final.def"
gds = "build/pdec_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_engine_shift.sdc"]

# port budgets of the engine constraint set after its rebudget, counted from the mean clock arrival;
# the first entry of each mode is the loosest, the named ones hold each port group to its own pair
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.010, 0.470]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [-0.030, 0.470]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [-0.040, 0.500]
output_ns = [0.0, 0.645]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.010, 0.560]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.060, 0.500]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.010, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [-0.030, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [-0.040, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [-0.010, 5.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.060, 4.5]
output_ns = [0.0, 4.5]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the floorplan"
