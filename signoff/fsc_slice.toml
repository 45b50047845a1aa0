include = ["signoff/fsc_slice.limits.toml", "signoff/fsc_slice_common.toml"]
design = "designs/fsc_slice.json"

[files]
synth = "build/slice/synth/fsc_slice.v"
def = "build/slice/out/final.def"
gds = "build/slice/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]

# port budgets of the slice, as constraints/grades.tcl gives them
[[timing.port]]
name = ["rst", "dn_*", "up_hold", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.670]

[[timing.port]]
name = ["up_taken"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["up_valid", "up_kind", "up_tag", "up_data"]
modes = ["func"]
output_ns = [0.0, 0.663]

[[timing.port]]
name = ["st_ready", "st_done"]
modes = ["func"]
output_ns = [0.0, 0.603]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name = ["slice_id"]
modes = ["func"]
input_ns = [0.0, 0.040]
