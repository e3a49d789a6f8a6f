# THE EIGHT-CONTEXT PART
# Built for 850 MHz and signed off there, in an outline of its own.
DESIGN_JSON = designs/cfl8.json
RTL_DEFINES = CFL_CONTEXTS=8
CONTEXTS = 8
CORE_PERIOD = 1176
SLOW_GRADE_PERIOD =
SIGNOFF_CONFIGS = signoff/cfl8.toml

# FLOORPLAN
# Four stack SRAMs in pairs on the north and south edges with the register file between them, and four ring
# SRAMs in pairs east. The register file region grows with the context flops, by a third.
export CORE_WIDTH = 215.460
export CORE_HEIGHT = 165.780
export STACK_PLACES = north-west north-east south-west south-east
export RING_PLACES = north-west north-east south-west south-east
export STACK_PAIR_X = 36
export STACK_CHANNEL = 30
export RING_CHANNEL = 18
export OUTPUT_BAND = 17
export RF_REGION_SIZE = 60 54
export SRAM_CORNER_BLOCKAGE = 8 8 6
export SRAM_CORNER_DENSITY = 40
# The pins of the six-context part, on the same edges and layers and in the same order.
export PIN_REFERENCE = handoff/cfl.lef

# SPARE CELLS
# Clusters about 20 um apart leave no site more than 25 um from one in x plus y. The register slave's corner,
# west of the south-west stack SRAM, has them at half the pitch. The added clusters mend the reach to 22 um.
SPARE_PITCH = 20
SPARE_CORNER = 3.780 3.780 37.780 33.780
SPARE_REACH_TARGET = 22

# WIRE ESTIMATES
# With the platform's values and clock wires on M5, the tree's estimate put the free registers 47 ps late and the
# gated branches of the register file and the load registers 30 ps early against their routed arrivals, so they
# came out 16 ps after the free registers once routed (layout-8-1). Estimates from the extraction rules follow the
# routed arrivals within 2.7 ps (rms) on the same layout.
WIRE_ESTIMATE_HOOK = tools/wire_estimate.tcl

# CLOCK TREE
# A skew limit of 30 ps left the register file's gated branches 32.6 ps wide and the free registers 20.3 ps, and
# 195 hold buffers for skew between free and gated registers (layout-9-1); 15 ps took them to 20.8, 12.4 and 124.
CTS_MAX_SKEW = 15
# The tree stage resizes each gate whose branch lies more than 5 ps after the free registers on its estimate, and
# the ECO stage does the same on extracted wires as a backstop.
CTS_GATE_GROUP_LIMIT = 5
# On the root net the divider flop's clock pin saw 63.6 ps of slew at TT, over the 60 ps limit (layout-9-1).
DIVIDER_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# SCAN ORDER
# Each chain takes the next leaf cluster from the next four along its way, the one whose latest flop is clocked
# least after the last flop so far, so fewer steps between free and gated branches need hold buffers.
SCAN_ORDER_WINDOW = 4

# HAND-OFF VIEWS
HANDOFF_VIEW_DIR = handoff/cfl8
HANDOFF_VIEWS = cfl.lef cfl_ss.lib cfl_ff.lib cfl.sdc
VIEW_SDC_NAME = cfl.sdc
