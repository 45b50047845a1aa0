kind = "block"
kit = "asap7"
cells = 24000

[timing]
max_delay_ns = 0.893

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.893
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "carve_cycles_at_two_lanes"
value = "bench_carve_cycles * bench_lanes / 2"
max = 4600

[[goal]]
figure = "bench_frame_done_cycles"
max = 5000

[[goal]]
figure = "bench_passthrough_latency"
max = 2
