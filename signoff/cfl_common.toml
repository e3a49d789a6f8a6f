# PORTS BEYOND THE LOCKED BUDGETS
# cfg_sync comes from the chip's clock controller with the vertices' budget. Scan ports, and in shift every
# port, are timed at 40% of their clock's period. Drivers and loads stand for a neighbour's port register.

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg_sync"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SRAMS
# Both macros have a typical view only, which stands for every corner.

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["model/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func", "shift"]
reason = "both resets are asynchronous pins, each synchronized by two flops into its own clock; mode shift leaves scan_en free, so the first stages take them there too"

# CONSTANT OUTPUTS

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register port answers only OKAY (00) and SLVERR (10)"

# UNREAD INPUTS

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are whole words, so address bits 1 and 0 are ignored, and no register has bits 31 to 28"

# HAND-OFF VIEWS
# The committed views must equal the ones that this run's layout gives.

[[rebuilt]]
committed = "handoff/cfl.lef"
built = "$results/views/cfl.lef"

[[rebuilt]]
committed = "handoff/cfl_ss.lib"
built = "$results/views/cfl_ss.lib"

[[rebuilt]]
committed = "handoff/cfl_ff.lib"
built = "$results/views/cfl_ff.lib"

# PLANTED FAULTS
# Each brings back the failing case of a high-severity review finding, and the run that the review names must
# catch it.

# R1: the held first vertex blocks its ring and long contours stop every context
[[fault]]
patch = "tests/faults/ring_waits_for_closure.patch"
fails = "bench:run/test=long"

# R2: at N = 6 a record for slot 6 or 7 stalls the segment port
[[fault]]
patch = "tests/faults/missing_slot_stalls_port.patch"
fails = "bench:run/test=slot"

# R3: one buffer for all slots, so a long segment blocks the others
[[fault]]
patch = "tests/faults/one_pending_record.patch"
fails = "bench:run/test=mixed"

# R4: a core reset alone fragments contours
[[fault]]
patch = "tests/faults/ingest_runs_through_core_reset.patch"
fails = "bench:run/test=core_reset"

# S1: the start point never reaches repair
[[fault]]
patch = "tests/faults/start_point_withheld.patch"
fails = "bench:run/test=repair"

# S2: loop removal reaches back past the window
[[fault]]
patch = "tests/faults/loop_removal_reaches_back.patch"
fails = "bench:run/test=repair"

# S3: translating an arc to its start point wraps 28 bits
[[fault]]
patch = "tests/faults/arc_offset_at_start_point.patch"
fails = "bench:run/test=arcs"

# T1: the L2 verdict tests the context's live state
[[fault]]
patch = "tests/faults/verdict_reads_live_state.patch"
fails = "bench:run/test=slot"

# VERTEX COUNT
# Faults of the vertex count. Each must fail the register run, which holds the directed cases of VERTICES.

# E4: a vertex counts without vtx_ready
[[fault]]
patch = "tests/faults/vertices_count_without_ready.patch"
fails = "bench:run/test=registers"

# E13: a clear drops the vertex taken at the edge before it
[[fault]]
patch = "tests/faults/vertices_clear_drops_transfer.patch"
fails = "bench:run/test=registers"

# E12: ID still reads version 1.0
[[fault]]
patch = "tests/faults/old_id.patch"
fails = "bench:run/test=registers"
