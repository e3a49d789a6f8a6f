# Beetleweed-CFL, eight-context part: flat on ASAP7 at 850 MHz, eight contour contexts, four stack and four ring
# SRAMs, in an outline of its own
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the 50,000-cell estimate, which is for eight contexts

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 for signal
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram7_64x256 = 6.0 # each stack SRAM
macro_mw.fakeram_256x64 = 6.0  # each ring SRAM

# FUNCTIONAL MODE

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.353              # clk_core divided by 2
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 0.470]        # adjacent preprocessor
output_ns = [0.0, 0.470]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.590]        # rasterizer across a channel
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.290]        # distant fabric, on clk_cfg
output_ns = [0.0, 1.290]

# SCAN SHIFT MODE

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0               # 100 MHz shift
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

# THROUGHPUT, WITH EIGHT CONTOURS IN FLIGHT

[[goal]]
figure = "bench_step_rate_pct" # FIGURE step_rate_pct of the sustained workload
min = 99.0

# OUTLINE, FIXED AT RTL FREEZE

[[goal]]
figure = "die_area_um2"        # die 223.020 x 173.340 um: 54% utilization of the first synthesis in 1.3:1, wider than tall
min = 38657.3
max = 38659.3
