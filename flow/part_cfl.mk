# THE SIX-CONTEXT PART
# The released part, built for 1 GHz and signed off at 1 GHz and 850 MHz.
DESIGN_JSON = design.json
RTL_DEFINES =
CONTEXTS = 6
CORE_PERIOD = 1000
SLOW_GRADE_PERIOD = 1176
SIGNOFF_CONFIGS = signoff/cfl_1g.toml signoff/cfl.toml

# FLOORPLAN
# With three banks the north edge holds one stack SRAM and both north ring SRAMs, and the south edge two stack
# SRAMs and one ring SRAM, because the north edge is too short for four columns of macros and two bands.
export CORE_WIDTH = 195.426
export CORE_HEIGHT = 150.120
export STACK_PLACES = north-west south-west south-east
export RING_PLACES = north-west north-east south-east
export STACK_PAIR_X = 36
export STACK_CHANNEL = 30
export RING_CHANNEL = 18
export OUTPUT_BAND = 17
export RF_REGION_SIZE = 56 50
# Width from the pin edge, depth along it and reach into the register file region, in um, of each stack SRAM's
# corner blockage.
export SRAM_CORNER_BLOCKAGE = 8 8 6
export SRAM_CORNER_DENSITY = 40
# Release 1.3 keeps the pins, layers and shapes of release 1.2, which are release 1.1's; empty, the pin placer
# places them from the plan.
export PIN_REFERENCE = handoff/release-1.2/cfl.lef

# SPARE CELLS
# None: the part stays as release 1.3 released it. The settings are empty here, so that a call for both parts
# from the other part's settings does not hand its values on.
SPARE_PITCH =
SPARE_CORNER =
SPARE_REACH_TARGET =

# WIRE ESTIMATES
# The platform's values per length, with clock wires on M5.
WIRE_ESTIMATE_HOOK =

# CLOCK TREE
CTS_MAX_SKEW = 30
# Every gate's branch lands within 11 ps of the free registers, so neither the tree stage nor the ECO stage
# resizes a gate.
CTS_GATE_GROUP_LIMIT =
DIVIDER_CLOCK_BUFFER =

# SCAN ORDER
# Leaf clusters keep their order along each chain.
SCAN_ORDER_WINDOW =

# HAND-OFF VIEWS
# The SDC of the slow session is that of the grade the layout is built for.
HANDOFF_VIEW_DIR = handoff
HANDOFF_VIEWS = cfl.lef cfl_ss.lib cfl_ff.lib cfl_1g.sdc cfl.sdc
VIEW_SDC_NAME = cfl_1g.sdc
