include = ["signoff/fsc_slice_fast.limits.toml", "signoff/fsc_slice_common.toml"]
design = "designs/fsc_slice_fast.json"

[files]
synth = "build/fast/slice/synth/fsc_slice.v"
def = "build/fast/slice/out/final.def"
gds = "build/fast/slice/out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice/func.sdc"]
vars = { FSC_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/slice/shift.sdc"]
vars = { FSC_GRADE = "fast" }

# port budgets of the slice, as constraints/grades.tcl gives them
[[timing.port]]
name = ["dn_beat_*"]
modes = ["func"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = ["dn_cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.605]

[[timing.port]]
name = ["rst", "up_hold"]
modes = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = ["up_taken"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["up_kind", "up_tag", "up_data"]
modes = ["func"]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["up_valid"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["st_ready", "st_done"]
modes = ["func"]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.585]

[[timing.port]]
name = ["slice_id"]
modes = ["func"]
input_ns = [0.0, 0.040]
