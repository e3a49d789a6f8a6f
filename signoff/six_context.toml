# THE SIX-CONTEXT PART
# Views and planted faults of the six-context part, which both of its speed grades share.

# BLOCK'S SHARE OF THE BUDGETS
# The chip's grid adds its drop to the block's, so the block keeps to half of the 3% per rail. The sign-off's
# size check passes up to 1.5 times the planned cells, so the locked ceiling is held here too.

[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "synth_cells"
max = 100000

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

# M5: ID still reads 0x0CF10101, the interface revision before the loop flag
[[fault]]
patch = "tests/faults/id_left_at_0101.patch"
fails = "bench:run/test=registers"

# The loop flag ignores its clear
[[fault]]
patch = "tests/faults/loop_flag_ignores_clear.patch"
fails = "bench:run/test=registers"

# N1: the port handshake flops take the synchronized reset alone
[[fault]]
patch = "tests/faults/ports_on_synchronized_reset.patch"
fails = "bench:run/test=core_reset"

# N2: a register access taken without the valids at its handshake edge
[[fault]]
patch = "tests/faults/access_without_handshake.patch"
fails = "bench:run/test=cfg_reset"
