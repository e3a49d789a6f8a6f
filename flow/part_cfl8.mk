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

# CLOCK TREE
# The gates of the register file contexts and of the subdivision unit's load registers came out 16 ps after the
# free registers on routed wires (layout-8-1), so the ECO stage resizes each gate whose branch lies more than
# 5 ps after them.
CTS_GATE_GROUP_LIMIT = 5

# HAND-OFF VIEWS
HANDOFF_VIEW_DIR = handoff/cfl8
HANDOFF_VIEWS = cfl.lef cfl_ss.lib cfl_ff.lib cfl.sdc
VIEW_SDC_NAME = cfl.sdc
