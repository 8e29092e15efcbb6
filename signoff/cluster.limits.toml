# Diopside-TILE cluster top: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 cells of the top

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.529]            # west ingress, 45%
output_ns = [0.0, 0.529]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # east egress, 40%
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_cmd_*", "ring_rsp_*"]
modes = ["func"]
input_ns = [0.0, 5.0]              # ring ports
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5                  # the cluster grid's share of 3% per rail

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_ingress_beats_pct"
min = 100                          # one 64-bit beat per cycle

[[goal]]
figure = "bench_egress_beats_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 154500                       # outline at RTL freeze: 664.64 x 232.32 um, two rows of four tiles
