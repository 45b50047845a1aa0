include = ["signoff/fsc_top_fast.limits.toml", "signoff/fsc_top_common.toml"]
design = "designs/fsc_top_fast.json"

[files]
synth = "build/fast/top/synth/fsc_top.v"
def = "build/fast/top/out/final.def"
gds = "build/fast/top/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]
vars = { FSC_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]
vars = { FSC_GRADE = "fast" }

[[macro]]
name = "fsc_slice"
lef = "build/fast/slice/out/fsc_slice.lef"
gds = "build/fast/slice/out/final.gds"
lib = { SS = "build/fast/slice/out/fsc_slice_SS.lib", TT = "build/fast/slice/out/fsc_slice_TT.lib", FF = "build/fast/slice/out/fsc_slice_FF.lib" }
report = "build/signoff/fsc_slice_fast/report.json"
