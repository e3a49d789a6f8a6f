include = ["signoff/cfl.limits.toml", "signoff/cfl_common.toml"]
design = "eco/design.json"

# Release 1.1: the vertex count register as a functional ECO on release 1.0's routed database. The bench runs
# the patched RTL and testbench, and the ECO's netlist is paired with the resynthesized patched RTL.
[files]
synth = "build/cfl_eco/1_synth.v"
def = "build/cfl_eco/final.def"
gds = "build/cfl_eco/final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/cfl/final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the ECO adds cells in free sites and keeps every placed cell of release 1.0, the pins, their order and the outline"

# ECO GOALS
# Set from the size of the change before the first ECO run: 35 flops and about 175 gates of synthesized logic,
# up to 100 repair and hold buffers, and the new and changed nets with the neighbours that the router moves.

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

# HAND-OFF VIEWS
# The committed views of release 1.1 must equal the ones that this run's layout gives.

[[rebuilt]]
committed = "handoff/cfl.lef"
built = "build/cfl_eco/views/cfl.lef"

[[rebuilt]]
committed = "handoff/cfl_ss.lib"
built = "build/cfl_eco/views/cfl_ss.lib"

[[rebuilt]]
committed = "handoff/cfl_ff.lib"
built = "build/cfl_eco/views/cfl_ff.lib"

[[rebuilt]]
committed = "handoff/cfl.sdc"
built = "build/cfl_eco/views/cfl.sdc"

# PLANTED FAULTS
# Each brings back the failing case of a high-severity review finding, and the run that the review names must
# catch it. A fault patches the frozen RTL, so the patched copies are made again from it.

# R1: the held first vertex blocks its ring and long contours stop every context
[[fault]]
patch = "tests/faults/ring_waits_for_closure.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=long"

# R2: at N = 6 a record for slot 6 or 7 stalls the segment port
[[fault]]
patch = "tests/faults/missing_slot_stalls_port.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=slot"

# R3: one buffer for all slots, so a long segment blocks the others
[[fault]]
patch = "tests/faults/one_pending_record.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=mixed"

# R4: a core reset alone fragments contours
[[fault]]
patch = "tests/faults/ingest_runs_through_core_reset.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=core_reset"

# S1: the start point never reaches repair
[[fault]]
patch = "tests/faults/start_point_withheld.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=repair"

# S2: loop removal reaches back past the window
[[fault]]
patch = "tests/faults/loop_removal_reaches_back.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=repair"

# S3: translating an arc to its start point wraps 28 bits
[[fault]]
patch = "tests/faults/arc_offset_at_start_point.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=arcs"

# T1: the L2 verdict tests the context's live state
[[fault]]
patch = "tests/faults/verdict_reads_live_state.patch"
build = "make --no-print-directory eco_sources"
fails = "bench:run/test=slot"

# RELEASE 1.1
# Faults of the vertex count, planted in the patched copy of the register unit. Each must fail the register run,
# which holds the directed cases of VERTICES.

# E4: a vertex counts without vtx_ready
[[fault]]
name = "count_without_ready"
build = "python3 tests/faults/vertices_fault.py count_without_ready"
fails = "bench:run/test=registers"

# E13: a clear drops the vertex taken at the edge before it
[[fault]]
name = "clear_drops_transfer"
build = "python3 tests/faults/vertices_fault.py clear_drops_transfer"
fails = "bench:run/test=registers"

# E12: ID still reads version 1.0
[[fault]]
name = "old_id"
build = "python3 tests/faults/vertices_fault.py old_id"
fails = "bench:run/test=registers"
