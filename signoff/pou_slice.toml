include = "signoff/pou_slice.limits.toml"
design = "designs/pou_slice.json"

[files]
synth = "build/pou_slice/synth/pou_slice.v"
def = "build/pou_slice/route/pou_slice.def"
gds = "build/pou_slice/final/pou_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pou_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_slice.sdc"]
