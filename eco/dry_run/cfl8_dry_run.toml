include = ["signoff/cfl8.limits.toml", "signoff/cfl_common.toml"]
design = "designs/cfl8.json"

# The dry run of a metal-only change on the eight-context part's routed database, judged in a scratch copy whose
# RTL, testbench and model carry the change: STATUS[11], a sticky flag of removed loops, on two spare flops and
# eight spare gates of the register slave's corner. files.synth is the changed RTL's netlist.
[files]
synth = "build/cfl8/1_synth.v"
def = "build/cfl8_dry_run/final.def"
gds = "build/cfl8_dry_run/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/cfl_func.sdc"]
vars = { CORE_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/cfl_shift.sdc"]

# FROZEN LAYOUT
# The start is the base's routed layout, fill included, as its DEF. A metal-only change keeps every cell of the
# base with its master and place, so the clock tree keeps its cells and sinks too, and the ports, pins and
# outline stay. The supply straps above the routing layers are not touched.
[frozen]
start = "build/cfl8_dry_run/start.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change on spare cells: no cell is added, removed, moved or resized, fill stays, and only signal nets on M1 to M7 are routed again"

# CHANGE GOALS
# Set from the size of the change before its first run: eight gates and two flops touch about 30 nets (the new
# nets, the base's nets that gain or lose a pin and the spares' tie nets), and the router may move about as many
# neighbours again.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# POWER
# As for the base: logic power on the sustained workload, without the SRAMs' specification estimate.

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 17.5

# BLOCK'S SHARE OF THE BUDGETS

[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[goal]]
figure = "synth_cells"
max = 100000

# PLANTED FAULTS
# The base's faults, planted in the changed RTL, and one of the change itself.

# R1: the held first vertex blocks its ring and long contours stop every context
[[fault]]
patch = "tests/faults/ring_waits_for_closure.patch"
fails = "bench:run/test=long"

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

# D3: contexts 6 and 7 push into the lower stack halves and overwrite the pieces of contexts 2 and 3
[[fault]]
patch = "tests/faults/stack_half_stops_at_six.patch"
fails = "bench:run/test=workload"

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

# The loop flag ignores its clear
[[fault]]
patch = "eco/dry_run/loop_flag_kept.patch"
fails = "bench:run/test=registers"
