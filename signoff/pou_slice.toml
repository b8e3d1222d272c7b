include = "signoff/pou_slice.limits.toml"
design = "designs/pou_slice.json"

[files]
synth = "build/pou_slice/synth/pou_slice.v"
def = "build/pou_slice/route/pou_slice.def"
gds = "build/pou_slice/final/pou_slice.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORT BUDGETS
# The slice's share of each inter-level path, derived in the plan's timing budgets.
[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.672]
output_ns = [0.0, 0.622]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pou_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_slice.sdc"]
