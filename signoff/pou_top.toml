include = "signoff/pou_top.limits.toml"
design = "designs/pou_top.json"

[files]
synth = "build/pou_top/synth/pou_top.v"
def = "build/pou_top/route/pou_top.def"
gds = "build/pou_top/final/pou_top.gds"

[[macro]]
name = "pou_slice"
lef = "build/pou_slice/views/pou_slice.lef"
gds = "build/pou_slice/final/pou_slice.gds"
lib = { SS = "build/pou_slice/views/pou_slice_SS.lib", FF = "build/pou_slice/views/pou_slice_FF.lib", TT = "build/pou_slice/views/pou_slice_TT.lib" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS IN SHIFT MODE AND BOUNDARY ASSUMPTIONS
# The functional budgets are the specification's; shift keeps the same figures at its 10 ns clocks.
[[timing.port]]
name = "desc*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pou_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_top.sdc"]
