include = "signoff/fsc_slice.limits.toml"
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

# port budgets of the slice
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

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 20.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the four chains are stitched after the floorplan, so the RTL ties scan_out low and leaves scan_in unread"
