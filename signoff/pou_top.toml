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

[[mode]]
name = "func"
sdc = ["constraints/pou_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pou_top.sdc"]
