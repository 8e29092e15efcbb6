# Diopside-TILE cluster top, ECO revision: limits from the specification
# The stream port budgets of the ECO revision come first, since the first entry that matches a
# port binds; every other limit is the base's, from the locked file included after this one.

kind = "block"
kit = "asap7"

[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.647]            # west ingress, 55%
output_ns = [0.0, 0.647]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.588]            # east egress, 50%
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 360                          # 2% of the base top's 18,025 routed cells (run 51), rounded down; tiles, taps and fill aside
