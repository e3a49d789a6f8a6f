# Beetleweed-CFL, 1 GHz speed grade: flat on ASAP7 at 1,000 MHz, in the outline, pins and power grid of the
# 850 MHz part, so that it drops into the same place on the chip
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M1 to M7 for signal
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram7_64x256 = 7.1 # each stack SRAM: 6 mW at 850 MHz, scaled to 1,000 MHz
macro_mw.fakeram_256x64 = 7.1  # each ring SRAM, likewise

# FUNCTIONAL MODE

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000              # 1,000 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.000              # clk_core divided by 2
uncertainty_ns = [0.008, 0.035]

# The neighbours' delays are those of the 850 MHz part: they are set by the neighbours and the wire between,
# not by this block's clock.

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

# THROUGHPUT

[[goal]]
figure = "bench_step_rate_pct" # FIGURE step_rate_pct of the sustained workload
min = 99.0

# OUTLINE OF THE 850 MHZ PART

[[goal]]
figure = "die_area_um2"        # die 202.986 x 157.680 um
min = 32006.0
max = 32008.0
