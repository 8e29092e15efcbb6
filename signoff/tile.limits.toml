# Diopside-TILE tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000 cells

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

[limits]
ir_drop_pct = 1.5                  # the tile's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_tile_latency_cycles"
max = 5                            # west in to east out, no contention

[[goal]]
figure = "bench_mac_busy_pct"
min = 100                          # one MAC per lane per cycle in a burst

[[goal]]
figure = "die_area_um2"
max = 15200                        # outline at RTL freeze: 145.16 x 104.16 um, 54% utilization, 1.39:1
