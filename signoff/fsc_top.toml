include = ["signoff/fsc_top.limits.toml", "signoff/fsc_top_common.toml"]
design = "design.json"

[files]
synth = "build/top/synth/fsc_top.v"
def = "build/top/out/final.def"
gds = "build/top/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[macro]]
name = "fsc_slice"
lef = "build/slice/out/fsc_slice.lef"
gds = "build/slice/out/final.gds"
lib = { SS = "build/slice/out/fsc_slice_SS.lib", TT = "build/slice/out/fsc_slice_TT.lib", FF = "build/slice/out/fsc_slice_FF.lib" }
