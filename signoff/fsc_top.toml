include = "signoff/fsc_top.limits.toml"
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

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[macro]]
name = "fsc_slice"
lef = "build/slice/out/fsc_slice.lef"
gds = "build/slice/out/final.gds"
lib = { SS = "build/slice/out/fsc_slice_SS.lib", TT = "build/slice/out/fsc_slice_TT.lib", FF = "build/slice/out/fsc_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the top's four chains are stitched after the floorplan, so the RTL ties those scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives each reset as an ordinary input timed against its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["slice_rst", "u_snapshot_rx.acknowledge", "u_status_tx.toggle"]
reason = "the registered clk reset and the acknowledge and status toggles leave clk, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.request", "u_register_file.hclk_rst_q"]
reason = "the commit request toggle and the registered hclk reset leave hclk, each into two-flop synchronizers on clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.shadow_high", "u_register_file.shadow_middle", "u_register_file.shadow_low"]
reason = "the shadow is held from the commit until the acknowledge returns, and the clk side loads it only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.status_q"]
reason = "the status word is held for 12 clk cycles after its toggle, and the hclk side loads it only when the synchronized toggle changes"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_arlen", "m_axi_wlast"]
reason = "every write is a single beat and every read a burst of 16 beats, so the lengths and the last flag of the write data never change"

[[allow]]
what = "constant_output"
names = ["m_axi_arid", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "reads use ID 2 alone and writes IDs 0 and 1, so these ID bits never change"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every transfer is of full 128-bit beats from a 16-byte aligned address"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the register slave ignores the AHB burst and protection fields"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words at ahb_haddr[11:2], and htrans[1] alone tells a transfer from idle or busy"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the master counts the 16 beats of each fill burst itself"

[power.sources]
VDD = [
  ["M9", 19.764, 19.0], ["M9", 19.764, 22.0], ["M9", 19.764, 25.0], ["M9", 19.764, 28.0], ["M9", 19.764, 31.0], ["M9", 30.564, 19.0], ["M9", 30.564, 22.0], ["M9", 30.564, 25.0], ["M9", 30.564, 28.0], ["M9", 30.564, 31.0],
  ["M9", 73.764, 19.0], ["M9", 73.764, 22.0], ["M9", 73.764, 25.0], ["M9", 73.764, 28.0], ["M9", 73.764, 31.0],
  ["M9", 127.764, 19.0], ["M9", 127.764, 22.0], ["M9", 127.764, 25.0], ["M9", 127.764, 28.0], ["M9", 127.764, 31.0],
  ["M9", 170.964, 19.0], ["M9", 170.964, 22.0], ["M9", 170.964, 25.0], ["M9", 170.964, 28.0], ["M9", 170.964, 31.0], ["M9", 181.764, 19.0], ["M9", 181.764, 22.0], ["M9", 181.764, 25.0], ["M9", 181.764, 28.0], ["M9", 181.764, 31.0],
  ["M9", 224.964, 19.0], ["M9", 224.964, 22.0], ["M9", 224.964, 25.0], ["M9", 224.964, 28.0], ["M9", 224.964, 31.0],
  ["M9", 268.164, 19.0], ["M9", 268.164, 22.0], ["M9", 268.164, 25.0], ["M9", 268.164, 28.0], ["M9", 268.164, 31.0], ["M9", 278.964, 19.0], ["M9", 278.964, 22.0], ["M9", 278.964, 25.0], ["M9", 278.964, 28.0], ["M9", 278.964, 31.0],
  ["M9", 322.164, 19.0], ["M9", 322.164, 22.0], ["M9", 322.164, 25.0], ["M9", 322.164, 28.0], ["M9", 322.164, 31.0],
  ["M9", 376.164, 19.0], ["M9", 376.164, 22.0], ["M9", 376.164, 25.0], ["M9", 376.164, 28.0], ["M9", 376.164, 31.0],
  ["M9", 419.364, 19.0], ["M9", 419.364, 22.0], ["M9", 419.364, 25.0], ["M9", 419.364, 28.0], ["M9", 419.364, 31.0], ["M9", 430.164, 19.0], ["M9", 430.164, 22.0], ["M9", 430.164, 25.0], ["M9", 430.164, 28.0], ["M9", 430.164, 31.0],
  ["M9", 473.364, 19.0], ["M9", 473.364, 22.0], ["M9", 473.364, 25.0], ["M9", 473.364, 28.0], ["M9", 473.364, 31.0],
  ["M9", 527.364, 19.0], ["M9", 527.364, 22.0], ["M9", 527.364, 25.0], ["M9", 527.364, 28.0], ["M9", 527.364, 31.0],
  ["M9", 570.564, 19.0], ["M9", 570.564, 22.0], ["M9", 570.564, 25.0], ["M9", 570.564, 28.0], ["M9", 570.564, 31.0], ["M9", 581.364, 19.0], ["M9", 581.364, 22.0], ["M9", 581.364, 25.0], ["M9", 581.364, 28.0], ["M9", 581.364, 31.0],
  ["M9", 624.564, 19.0], ["M9", 624.564, 22.0], ["M9", 624.564, 25.0], ["M9", 624.564, 28.0], ["M9", 624.564, 31.0],
  ["M9", 678.564, 19.0], ["M9", 678.564, 22.0], ["M9", 678.564, 25.0], ["M9", 678.564, 28.0], ["M9", 678.564, 31.0],
  ["M9", 721.764, 19.0], ["M9", 721.764, 22.0], ["M9", 721.764, 25.0], ["M9", 721.764, 28.0], ["M9", 721.764, 31.0],
  ["M9", 775.764, 19.0], ["M9", 775.764, 22.0], ["M9", 775.764, 25.0], ["M9", 775.764, 28.0], ["M9", 775.764, 31.0],
  ["M9", 818.964, 19.0], ["M9", 818.964, 22.0], ["M9", 818.964, 25.0], ["M9", 818.964, 28.0], ["M9", 818.964, 31.0], ["M9", 829.764, 19.0], ["M9", 829.764, 22.0], ["M9", 829.764, 25.0], ["M9", 829.764, 28.0], ["M9", 829.764, 31.0],
  ["M9", 872.964, 19.0], ["M9", 872.964, 22.0], ["M9", 872.964, 25.0], ["M9", 872.964, 28.0], ["M9", 872.964, 31.0],
  ["M9", 926.964, 19.0], ["M9", 926.964, 22.0], ["M9", 926.964, 25.0], ["M9", 926.964, 28.0], ["M9", 926.964, 31.0],
  ["M9", 19.764, 69.0], ["M9", 19.764, 72.0], ["M9", 19.764, 75.0], ["M9", 19.764, 78.0], ["M9", 19.764, 81.0], ["M9", 30.564, 69.0], ["M9", 30.564, 72.0], ["M9", 30.564, 75.0], ["M9", 30.564, 78.0], ["M9", 30.564, 81.0],
  ["M9", 73.764, 69.0], ["M9", 73.764, 72.0], ["M9", 73.764, 75.0], ["M9", 73.764, 78.0], ["M9", 73.764, 81.0],
  ["M9", 127.764, 69.0], ["M9", 127.764, 72.0], ["M9", 127.764, 75.0], ["M9", 127.764, 78.0], ["M9", 127.764, 81.0],
  ["M9", 170.964, 69.0], ["M9", 170.964, 72.0], ["M9", 170.964, 75.0], ["M9", 170.964, 78.0], ["M9", 170.964, 81.0], ["M9", 181.764, 69.0], ["M9", 181.764, 72.0], ["M9", 181.764, 75.0], ["M9", 181.764, 78.0], ["M9", 181.764, 81.0],
  ["M9", 224.964, 69.0], ["M9", 224.964, 72.0], ["M9", 224.964, 75.0], ["M9", 224.964, 78.0], ["M9", 224.964, 81.0],
  ["M9", 268.164, 69.0], ["M9", 268.164, 72.0], ["M9", 268.164, 75.0], ["M9", 268.164, 78.0], ["M9", 268.164, 81.0], ["M9", 278.964, 69.0], ["M9", 278.964, 72.0], ["M9", 278.964, 75.0], ["M9", 278.964, 78.0], ["M9", 278.964, 81.0],
  ["M9", 322.164, 69.0], ["M9", 322.164, 72.0], ["M9", 322.164, 75.0], ["M9", 322.164, 78.0], ["M9", 322.164, 81.0],
  ["M9", 376.164, 69.0], ["M9", 376.164, 72.0], ["M9", 376.164, 75.0], ["M9", 376.164, 78.0], ["M9", 376.164, 81.0],
  ["M9", 419.364, 69.0], ["M9", 419.364, 72.0], ["M9", 419.364, 75.0], ["M9", 419.364, 78.0], ["M9", 419.364, 81.0], ["M9", 430.164, 69.0], ["M9", 430.164, 72.0], ["M9", 430.164, 75.0], ["M9", 430.164, 78.0], ["M9", 430.164, 81.0],
  ["M9", 473.364, 69.0], ["M9", 473.364, 72.0], ["M9", 473.364, 75.0], ["M9", 473.364, 78.0], ["M9", 473.364, 81.0],
  ["M9", 527.364, 69.0], ["M9", 527.364, 72.0], ["M9", 527.364, 75.0], ["M9", 527.364, 78.0], ["M9", 527.364, 81.0],
  ["M9", 570.564, 69.0], ["M9", 570.564, 72.0], ["M9", 570.564, 75.0], ["M9", 570.564, 78.0], ["M9", 570.564, 81.0], ["M9", 581.364, 69.0], ["M9", 581.364, 72.0], ["M9", 581.364, 75.0], ["M9", 581.364, 78.0], ["M9", 581.364, 81.0],
  ["M9", 624.564, 69.0], ["M9", 624.564, 72.0], ["M9", 624.564, 75.0], ["M9", 624.564, 78.0], ["M9", 624.564, 81.0],
  ["M9", 678.564, 69.0], ["M9", 678.564, 72.0], ["M9", 678.564, 75.0], ["M9", 678.564, 78.0], ["M9", 678.564, 81.0],
  ["M9", 721.764, 69.0], ["M9", 721.764, 72.0], ["M9", 721.764, 75.0], ["M9", 721.764, 78.0], ["M9", 721.764, 81.0],
  ["M9", 775.764, 69.0], ["M9", 775.764, 72.0], ["M9", 775.764, 75.0], ["M9", 775.764, 78.0], ["M9", 775.764, 81.0],
  ["M9", 818.964, 69.0], ["M9", 818.964, 72.0], ["M9", 818.964, 75.0], ["M9", 818.964, 78.0], ["M9", 818.964, 81.0], ["M9", 829.764, 69.0], ["M9", 829.764, 72.0], ["M9", 829.764, 75.0], ["M9", 829.764, 78.0], ["M9", 829.764, 81.0],
  ["M9", 872.964, 69.0], ["M9", 872.964, 72.0], ["M9", 872.964, 75.0], ["M9", 872.964, 78.0], ["M9", 872.964, 81.0],
  ["M9", 926.964, 69.0], ["M9", 926.964, 72.0], ["M9", 926.964, 75.0], ["M9", 926.964, 78.0], ["M9", 926.964, 81.0],
  ["M9", 19.764, 119.0], ["M9", 19.764, 122.0], ["M9", 19.764, 125.0], ["M9", 19.764, 128.0], ["M9", 19.764, 131.0], ["M9", 30.564, 119.0], ["M9", 30.564, 122.0], ["M9", 30.564, 125.0], ["M9", 30.564, 128.0], ["M9", 30.564, 131.0],
  ["M9", 73.764, 119.0], ["M9", 73.764, 122.0], ["M9", 73.764, 125.0], ["M9", 73.764, 128.0], ["M9", 73.764, 131.0],
  ["M9", 127.764, 119.0], ["M9", 127.764, 122.0], ["M9", 127.764, 125.0], ["M9", 127.764, 128.0], ["M9", 127.764, 131.0],
  ["M9", 170.964, 119.0], ["M9", 170.964, 122.0], ["M9", 170.964, 125.0], ["M9", 170.964, 128.0], ["M9", 170.964, 131.0], ["M9", 181.764, 119.0], ["M9", 181.764, 122.0], ["M9", 181.764, 125.0], ["M9", 181.764, 128.0], ["M9", 181.764, 131.0],
  ["M9", 224.964, 119.0], ["M9", 224.964, 122.0], ["M9", 224.964, 125.0], ["M9", 224.964, 128.0], ["M9", 224.964, 131.0],
  ["M9", 268.164, 119.0], ["M9", 268.164, 122.0], ["M9", 268.164, 125.0], ["M9", 268.164, 128.0], ["M9", 268.164, 131.0], ["M9", 278.964, 119.0], ["M9", 278.964, 122.0], ["M9", 278.964, 125.0], ["M9", 278.964, 128.0], ["M9", 278.964, 131.0],
  ["M9", 322.164, 119.0], ["M9", 322.164, 122.0], ["M9", 322.164, 125.0], ["M9", 322.164, 128.0], ["M9", 322.164, 131.0],
  ["M9", 376.164, 119.0], ["M9", 376.164, 122.0], ["M9", 376.164, 125.0], ["M9", 376.164, 128.0], ["M9", 376.164, 131.0],
  ["M9", 419.364, 119.0], ["M9", 419.364, 122.0], ["M9", 419.364, 125.0], ["M9", 419.364, 128.0], ["M9", 419.364, 131.0], ["M9", 430.164, 119.0], ["M9", 430.164, 122.0], ["M9", 430.164, 125.0], ["M9", 430.164, 128.0], ["M9", 430.164, 131.0],
  ["M9", 473.364, 119.0], ["M9", 473.364, 122.0], ["M9", 473.364, 125.0], ["M9", 473.364, 128.0], ["M9", 473.364, 131.0],
  ["M9", 527.364, 119.0], ["M9", 527.364, 122.0], ["M9", 527.364, 125.0], ["M9", 527.364, 128.0], ["M9", 527.364, 131.0],
  ["M9", 570.564, 119.0], ["M9", 570.564, 122.0], ["M9", 570.564, 125.0], ["M9", 570.564, 128.0], ["M9", 570.564, 131.0], ["M9", 581.364, 119.0], ["M9", 581.364, 122.0], ["M9", 581.364, 125.0], ["M9", 581.364, 128.0], ["M9", 581.364, 131.0],
  ["M9", 624.564, 119.0], ["M9", 624.564, 122.0], ["M9", 624.564, 125.0], ["M9", 624.564, 128.0], ["M9", 624.564, 131.0],
  ["M9", 678.564, 119.0], ["M9", 678.564, 122.0], ["M9", 678.564, 125.0], ["M9", 678.564, 128.0], ["M9", 678.564, 131.0],
  ["M9", 721.764, 119.0], ["M9", 721.764, 122.0], ["M9", 721.764, 125.0], ["M9", 721.764, 128.0], ["M9", 721.764, 131.0],
  ["M9", 775.764, 119.0], ["M9", 775.764, 122.0], ["M9", 775.764, 125.0], ["M9", 775.764, 128.0], ["M9", 775.764, 131.0],
  ["M9", 818.964, 119.0], ["M9", 818.964, 122.0], ["M9", 818.964, 125.0], ["M9", 818.964, 128.0], ["M9", 818.964, 131.0], ["M9", 829.764, 119.0], ["M9", 829.764, 122.0], ["M9", 829.764, 125.0], ["M9", 829.764, 128.0], ["M9", 829.764, 131.0],
  ["M9", 872.964, 119.0], ["M9", 872.964, 122.0], ["M9", 872.964, 125.0], ["M9", 872.964, 128.0], ["M9", 872.964, 131.0],
  ["M9", 926.964, 119.0], ["M9", 926.964, 122.0], ["M9", 926.964, 125.0], ["M9", 926.964, 128.0], ["M9", 926.964, 131.0],
  ["M9", 19.764, 169.0], ["M9", 19.764, 172.0], ["M9", 19.764, 175.0], ["M9", 19.764, 178.0], ["M9", 19.764, 181.0], ["M9", 30.564, 169.0], ["M9", 30.564, 172.0], ["M9", 30.564, 175.0], ["M9", 30.564, 178.0], ["M9", 30.564, 181.0],
  ["M9", 73.764, 169.0], ["M9", 73.764, 172.0], ["M9", 73.764, 175.0], ["M9", 73.764, 178.0], ["M9", 73.764, 181.0],
  ["M9", 127.764, 169.0], ["M9", 127.764, 172.0], ["M9", 127.764, 175.0], ["M9", 127.764, 178.0], ["M9", 127.764, 181.0],
  ["M9", 170.964, 169.0], ["M9", 170.964, 172.0], ["M9", 170.964, 175.0], ["M9", 170.964, 178.0], ["M9", 170.964, 181.0], ["M9", 181.764, 169.0], ["M9", 181.764, 172.0], ["M9", 181.764, 175.0], ["M9", 181.764, 178.0], ["M9", 181.764, 181.0],
  ["M9", 224.964, 169.0], ["M9", 224.964, 172.0], ["M9", 224.964, 175.0], ["M9", 224.964, 178.0], ["M9", 224.964, 181.0],
  ["M9", 268.164, 169.0], ["M9", 268.164, 172.0], ["M9", 268.164, 175.0], ["M9", 268.164, 178.0], ["M9", 268.164, 181.0], ["M9", 278.964, 169.0], ["M9", 278.964, 172.0], ["M9", 278.964, 175.0], ["M9", 278.964, 178.0], ["M9", 278.964, 181.0],
  ["M9", 322.164, 169.0], ["M9", 322.164, 172.0], ["M9", 322.164, 175.0], ["M9", 322.164, 178.0], ["M9", 322.164, 181.0],
  ["M9", 376.164, 169.0], ["M9", 376.164, 172.0], ["M9", 376.164, 175.0], ["M9", 376.164, 178.0], ["M9", 376.164, 181.0],
  ["M9", 419.364, 169.0], ["M9", 419.364, 172.0], ["M9", 419.364, 175.0], ["M9", 419.364, 178.0], ["M9", 419.364, 181.0], ["M9", 430.164, 169.0], ["M9", 430.164, 172.0], ["M9", 430.164, 175.0], ["M9", 430.164, 178.0], ["M9", 430.164, 181.0],
  ["M9", 473.364, 169.0], ["M9", 473.364, 172.0], ["M9", 473.364, 175.0], ["M9", 473.364, 178.0], ["M9", 473.364, 181.0],
  ["M9", 527.364, 169.0], ["M9", 527.364, 172.0], ["M9", 527.364, 175.0], ["M9", 527.364, 178.0], ["M9", 527.364, 181.0],
  ["M9", 570.564, 169.0], ["M9", 570.564, 172.0], ["M9", 570.564, 175.0], ["M9", 570.564, 178.0], ["M9", 570.564, 181.0], ["M9", 581.364, 169.0], ["M9", 581.364, 172.0], ["M9", 581.364, 175.0], ["M9", 581.364, 178.0], ["M9", 581.364, 181.0],
  ["M9", 624.564, 169.0], ["M9", 624.564, 172.0], ["M9", 624.564, 175.0], ["M9", 624.564, 178.0], ["M9", 624.564, 181.0],
  ["M9", 678.564, 169.0], ["M9", 678.564, 172.0], ["M9", 678.564, 175.0], ["M9", 678.564, 178.0], ["M9", 678.564, 181.0],
  ["M9", 721.764, 169.0], ["M9", 721.764, 172.0], ["M9", 721.764, 175.0], ["M9", 721.764, 178.0], ["M9", 721.764, 181.0],
  ["M9", 775.764, 169.0], ["M9", 775.764, 172.0], ["M9", 775.764, 175.0], ["M9", 775.764, 178.0], ["M9", 775.764, 181.0],
  ["M9", 818.964, 169.0], ["M9", 818.964, 172.0], ["M9", 818.964, 175.0], ["M9", 818.964, 178.0], ["M9", 818.964, 181.0], ["M9", 829.764, 169.0], ["M9", 829.764, 172.0], ["M9", 829.764, 175.0], ["M9", 829.764, 178.0], ["M9", 829.764, 181.0],
  ["M9", 872.964, 169.0], ["M9", 872.964, 172.0], ["M9", 872.964, 175.0], ["M9", 872.964, 178.0], ["M9", 872.964, 181.0],
  ["M9", 926.964, 169.0], ["M9", 926.964, 172.0], ["M9", 926.964, 175.0], ["M9", 926.964, 178.0], ["M9", 926.964, 181.0],
]
VSS = [
  ["M9", 46.764, 44.0], ["M9", 46.764, 47.0], ["M9", 46.764, 50.0], ["M9", 46.764, 53.0], ["M9", 46.764, 56.0],
  ["M9", 100.764, 44.0], ["M9", 100.764, 47.0], ["M9", 100.764, 50.0], ["M9", 100.764, 53.0], ["M9", 100.764, 56.0],
  ["M9", 143.964, 44.0], ["M9", 143.964, 47.0], ["M9", 143.964, 50.0], ["M9", 143.964, 53.0], ["M9", 143.964, 56.0], ["M9", 154.764, 44.0], ["M9", 154.764, 47.0], ["M9", 154.764, 50.0], ["M9", 154.764, 53.0], ["M9", 154.764, 56.0],
  ["M9", 197.964, 44.0], ["M9", 197.964, 47.0], ["M9", 197.964, 50.0], ["M9", 197.964, 53.0], ["M9", 197.964, 56.0],
  ["M9", 251.964, 44.0], ["M9", 251.964, 47.0], ["M9", 251.964, 50.0], ["M9", 251.964, 53.0], ["M9", 251.964, 56.0],
  ["M9", 295.164, 44.0], ["M9", 295.164, 47.0], ["M9", 295.164, 50.0], ["M9", 295.164, 53.0], ["M9", 295.164, 56.0], ["M9", 305.964, 44.0], ["M9", 305.964, 47.0], ["M9", 305.964, 50.0], ["M9", 305.964, 53.0], ["M9", 305.964, 56.0],
  ["M9", 349.164, 44.0], ["M9", 349.164, 47.0], ["M9", 349.164, 50.0], ["M9", 349.164, 53.0], ["M9", 349.164, 56.0],
  ["M9", 403.164, 44.0], ["M9", 403.164, 47.0], ["M9", 403.164, 50.0], ["M9", 403.164, 53.0], ["M9", 403.164, 56.0],
  ["M9", 446.364, 44.0], ["M9", 446.364, 47.0], ["M9", 446.364, 50.0], ["M9", 446.364, 53.0], ["M9", 446.364, 56.0], ["M9", 457.164, 44.0], ["M9", 457.164, 47.0], ["M9", 457.164, 50.0], ["M9", 457.164, 53.0], ["M9", 457.164, 56.0],
  ["M9", 500.364, 44.0], ["M9", 500.364, 47.0], ["M9", 500.364, 50.0], ["M9", 500.364, 53.0], ["M9", 500.364, 56.0],
  ["M9", 543.564, 44.0], ["M9", 543.564, 47.0], ["M9", 543.564, 50.0], ["M9", 543.564, 53.0], ["M9", 543.564, 56.0], ["M9", 554.364, 44.0], ["M9", 554.364, 47.0], ["M9", 554.364, 50.0], ["M9", 554.364, 53.0], ["M9", 554.364, 56.0],
  ["M9", 597.564, 44.0], ["M9", 597.564, 47.0], ["M9", 597.564, 50.0], ["M9", 597.564, 53.0], ["M9", 597.564, 56.0],
  ["M9", 651.564, 44.0], ["M9", 651.564, 47.0], ["M9", 651.564, 50.0], ["M9", 651.564, 53.0], ["M9", 651.564, 56.0],
  ["M9", 694.764, 44.0], ["M9", 694.764, 47.0], ["M9", 694.764, 50.0], ["M9", 694.764, 53.0], ["M9", 694.764, 56.0], ["M9", 705.564, 44.0], ["M9", 705.564, 47.0], ["M9", 705.564, 50.0], ["M9", 705.564, 53.0], ["M9", 705.564, 56.0],
  ["M9", 748.764, 44.0], ["M9", 748.764, 47.0], ["M9", 748.764, 50.0], ["M9", 748.764, 53.0], ["M9", 748.764, 56.0],
  ["M9", 802.764, 44.0], ["M9", 802.764, 47.0], ["M9", 802.764, 50.0], ["M9", 802.764, 53.0], ["M9", 802.764, 56.0],
  ["M9", 845.964, 44.0], ["M9", 845.964, 47.0], ["M9", 845.964, 50.0], ["M9", 845.964, 53.0], ["M9", 845.964, 56.0], ["M9", 856.764, 44.0], ["M9", 856.764, 47.0], ["M9", 856.764, 50.0], ["M9", 856.764, 53.0], ["M9", 856.764, 56.0],
  ["M9", 899.964, 44.0], ["M9", 899.964, 47.0], ["M9", 899.964, 50.0], ["M9", 899.964, 53.0], ["M9", 899.964, 56.0],
  ["M9", 46.764, 94.0], ["M9", 46.764, 97.0], ["M9", 46.764, 100.0], ["M9", 46.764, 103.0], ["M9", 46.764, 106.0],
  ["M9", 100.764, 94.0], ["M9", 100.764, 97.0], ["M9", 100.764, 100.0], ["M9", 100.764, 103.0], ["M9", 100.764, 106.0],
  ["M9", 143.964, 94.0], ["M9", 143.964, 97.0], ["M9", 143.964, 100.0], ["M9", 143.964, 103.0], ["M9", 143.964, 106.0], ["M9", 154.764, 94.0], ["M9", 154.764, 97.0], ["M9", 154.764, 100.0], ["M9", 154.764, 103.0], ["M9", 154.764, 106.0],
  ["M9", 197.964, 94.0], ["M9", 197.964, 97.0], ["M9", 197.964, 100.0], ["M9", 197.964, 103.0], ["M9", 197.964, 106.0],
  ["M9", 251.964, 94.0], ["M9", 251.964, 97.0], ["M9", 251.964, 100.0], ["M9", 251.964, 103.0], ["M9", 251.964, 106.0],
  ["M9", 295.164, 94.0], ["M9", 295.164, 97.0], ["M9", 295.164, 100.0], ["M9", 295.164, 103.0], ["M9", 295.164, 106.0], ["M9", 305.964, 94.0], ["M9", 305.964, 97.0], ["M9", 305.964, 100.0], ["M9", 305.964, 103.0], ["M9", 305.964, 106.0],
  ["M9", 349.164, 94.0], ["M9", 349.164, 97.0], ["M9", 349.164, 100.0], ["M9", 349.164, 103.0], ["M9", 349.164, 106.0],
  ["M9", 403.164, 94.0], ["M9", 403.164, 97.0], ["M9", 403.164, 100.0], ["M9", 403.164, 103.0], ["M9", 403.164, 106.0],
  ["M9", 446.364, 94.0], ["M9", 446.364, 97.0], ["M9", 446.364, 100.0], ["M9", 446.364, 103.0], ["M9", 446.364, 106.0], ["M9", 457.164, 94.0], ["M9", 457.164, 97.0], ["M9", 457.164, 100.0], ["M9", 457.164, 103.0], ["M9", 457.164, 106.0],
  ["M9", 500.364, 94.0], ["M9", 500.364, 97.0], ["M9", 500.364, 100.0], ["M9", 500.364, 103.0], ["M9", 500.364, 106.0],
  ["M9", 543.564, 94.0], ["M9", 543.564, 97.0], ["M9", 543.564, 100.0], ["M9", 543.564, 103.0], ["M9", 543.564, 106.0], ["M9", 554.364, 94.0], ["M9", 554.364, 97.0], ["M9", 554.364, 100.0], ["M9", 554.364, 103.0], ["M9", 554.364, 106.0],
  ["M9", 597.564, 94.0], ["M9", 597.564, 97.0], ["M9", 597.564, 100.0], ["M9", 597.564, 103.0], ["M9", 597.564, 106.0],
  ["M9", 651.564, 94.0], ["M9", 651.564, 97.0], ["M9", 651.564, 100.0], ["M9", 651.564, 103.0], ["M9", 651.564, 106.0],
  ["M9", 694.764, 94.0], ["M9", 694.764, 97.0], ["M9", 694.764, 100.0], ["M9", 694.764, 103.0], ["M9", 694.764, 106.0], ["M9", 705.564, 94.0], ["M9", 705.564, 97.0], ["M9", 705.564, 100.0], ["M9", 705.564, 103.0], ["M9", 705.564, 106.0],
  ["M9", 748.764, 94.0], ["M9", 748.764, 97.0], ["M9", 748.764, 100.0], ["M9", 748.764, 103.0], ["M9", 748.764, 106.0],
  ["M9", 802.764, 94.0], ["M9", 802.764, 97.0], ["M9", 802.764, 100.0], ["M9", 802.764, 103.0], ["M9", 802.764, 106.0],
  ["M9", 845.964, 94.0], ["M9", 845.964, 97.0], ["M9", 845.964, 100.0], ["M9", 845.964, 103.0], ["M9", 845.964, 106.0], ["M9", 856.764, 94.0], ["M9", 856.764, 97.0], ["M9", 856.764, 100.0], ["M9", 856.764, 103.0], ["M9", 856.764, 106.0],
  ["M9", 899.964, 94.0], ["M9", 899.964, 97.0], ["M9", 899.964, 100.0], ["M9", 899.964, 103.0], ["M9", 899.964, 106.0],
  ["M9", 46.764, 144.0], ["M9", 46.764, 147.0], ["M9", 46.764, 150.0], ["M9", 46.764, 153.0], ["M9", 46.764, 156.0],
  ["M9", 100.764, 144.0], ["M9", 100.764, 147.0], ["M9", 100.764, 150.0], ["M9", 100.764, 153.0], ["M9", 100.764, 156.0],
  ["M9", 143.964, 144.0], ["M9", 143.964, 147.0], ["M9", 143.964, 150.0], ["M9", 143.964, 153.0], ["M9", 143.964, 156.0], ["M9", 154.764, 144.0], ["M9", 154.764, 147.0], ["M9", 154.764, 150.0], ["M9", 154.764, 153.0], ["M9", 154.764, 156.0],
  ["M9", 197.964, 144.0], ["M9", 197.964, 147.0], ["M9", 197.964, 150.0], ["M9", 197.964, 153.0], ["M9", 197.964, 156.0],
  ["M9", 251.964, 144.0], ["M9", 251.964, 147.0], ["M9", 251.964, 150.0], ["M9", 251.964, 153.0], ["M9", 251.964, 156.0],
  ["M9", 295.164, 144.0], ["M9", 295.164, 147.0], ["M9", 295.164, 150.0], ["M9", 295.164, 153.0], ["M9", 295.164, 156.0], ["M9", 305.964, 144.0], ["M9", 305.964, 147.0], ["M9", 305.964, 150.0], ["M9", 305.964, 153.0], ["M9", 305.964, 156.0],
  ["M9", 349.164, 144.0], ["M9", 349.164, 147.0], ["M9", 349.164, 150.0], ["M9", 349.164, 153.0], ["M9", 349.164, 156.0],
  ["M9", 403.164, 144.0], ["M9", 403.164, 147.0], ["M9", 403.164, 150.0], ["M9", 403.164, 153.0], ["M9", 403.164, 156.0],
  ["M9", 446.364, 144.0], ["M9", 446.364, 147.0], ["M9", 446.364, 150.0], ["M9", 446.364, 153.0], ["M9", 446.364, 156.0], ["M9", 457.164, 144.0], ["M9", 457.164, 147.0], ["M9", 457.164, 150.0], ["M9", 457.164, 153.0], ["M9", 457.164, 156.0],
  ["M9", 500.364, 144.0], ["M9", 500.364, 147.0], ["M9", 500.364, 150.0], ["M9", 500.364, 153.0], ["M9", 500.364, 156.0],
  ["M9", 543.564, 144.0], ["M9", 543.564, 147.0], ["M9", 543.564, 150.0], ["M9", 543.564, 153.0], ["M9", 543.564, 156.0], ["M9", 554.364, 144.0], ["M9", 554.364, 147.0], ["M9", 554.364, 150.0], ["M9", 554.364, 153.0], ["M9", 554.364, 156.0],
  ["M9", 597.564, 144.0], ["M9", 597.564, 147.0], ["M9", 597.564, 150.0], ["M9", 597.564, 153.0], ["M9", 597.564, 156.0],
  ["M9", 651.564, 144.0], ["M9", 651.564, 147.0], ["M9", 651.564, 150.0], ["M9", 651.564, 153.0], ["M9", 651.564, 156.0],
  ["M9", 694.764, 144.0], ["M9", 694.764, 147.0], ["M9", 694.764, 150.0], ["M9", 694.764, 153.0], ["M9", 694.764, 156.0], ["M9", 705.564, 144.0], ["M9", 705.564, 147.0], ["M9", 705.564, 150.0], ["M9", 705.564, 153.0], ["M9", 705.564, 156.0],
  ["M9", 748.764, 144.0], ["M9", 748.764, 147.0], ["M9", 748.764, 150.0], ["M9", 748.764, 153.0], ["M9", 748.764, 156.0],
  ["M9", 802.764, 144.0], ["M9", 802.764, 147.0], ["M9", 802.764, 150.0], ["M9", 802.764, 153.0], ["M9", 802.764, 156.0],
  ["M9", 845.964, 144.0], ["M9", 845.964, 147.0], ["M9", 845.964, 150.0], ["M9", 845.964, 153.0], ["M9", 845.964, 156.0], ["M9", 856.764, 144.0], ["M9", 856.764, 147.0], ["M9", 856.764, 150.0], ["M9", 856.764, 153.0], ["M9", 856.764, 156.0],
  ["M9", 899.964, 144.0], ["M9", 899.964, 147.0], ["M9", 899.964, 150.0], ["M9", 899.964, 153.0], ["M9", 899.964, 156.0],
]
