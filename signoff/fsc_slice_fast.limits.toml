kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.08
fakeram_256x128 = 3.20

[[goal]]
figure = "die_area_um2"
max = 20020
