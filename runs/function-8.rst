function-8: testbench, coverage, mutants and planted faults of the eight-context part
=====================================================================================

The eight-context part is the six-context part's RTL elaborated with ``CFL_CONTEXTS=8``, which its design file
``designs/cfl8.json`` defines for the RTL and the testbench alike. The locked testbench and model take N from the
package and ran unchanged. RTL, testbench and model are those of commit ``956dd3e``, with ``signoff/cfl8.toml``
from the working tree. We ran the function checks at 4 jobs:

.. code-block:: text

   $ signoff run signoff/cfl8.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/h8_function
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 154 s
           note: survivor 17 (all): rtl/cfl_repair.sv:248: u_repair.size_after[0] stuck at 1 in 'size_after > 2'd1'
   figures: bench_step_rate_pct=100 bench_cycles=4022 bench_mixed_step_rate_pct=100

The same checks of the six-context part on the same sources (``signoff/cfl.toml``) give the left column.

.. list-table::
   :header-rows: 1

   * - Figure
     - N = 6
     - N = 8
   * - testbench runs passed
     - 12 of 12
     - 12 of 12
   * - step rate, sustained workload and mixed chord counts
     - 100%, 100%
     - 100%, 100%
   * - cycles of the sustained workload
     - 3,023
     - 4,022
   * - lines covered
     - 847 of 847
     - 831 of 831
   * - branches covered
     - 287 of 287
     - 282 of 283
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - planted faults caught
     - 11 of 11 (signoff-16)
     - 11 of 11

Coverage and mutants
--------------------

The branch that is not reached is the ``carry_half`` select of ``rtl/cfl_repair.sv`` line 396:

.. code-block:: text

   branches  99.647 % (at least 90), 282 of 283 covered; not rtl/cfl_repair.sv:396 (cond_then)

At N = 8 a context has three drain cycles in its turn, so the carried-vertex path (``g_carry``) is not built and
``carry_half`` is tied to 0 in ``g_no_carry``. No input reaches that arm, and no test can. The coverage check
leaves ``g_carry`` out because it is not built, but it counts the select, which sits outside that block. The
check passes, so nothing is pending.

The one survivor is the six-context part's, on line 248 of the repair unit. ``make mutant_proof`` reads the
package without the part's define and so proves the N = 6 module. On a scratch copy whose package default was 8
it proved the mutated module equal to the original at N = 8, and ``make mutant_proof_case`` ended not
equivalent, as it must:

.. code-block:: text

   mutant size_after_bit0_high against the original text: exit 0 after 6 s
   mutant size_after_bit0_high: proved equal to the original cfl_repair
   mutant_proof: fails on bit 1 of size_after held at 0 as it must

Planted faults
--------------

``signoff/cfl8.toml`` holds the six-context part's planted faults except the one of R2, a record for slot 6 or 7
that stalls the port, which has nothing to change when every slot has a context. Every one of them failed its
named run at N = 8, so no ``fails`` entry changed. The part adds a fault of its own (D3),
``tests/faults/stack_half_stops_at_six.patch``. Its upper-half test of the stack stops below context 6, so
contexts 6 and 7 use the lower halves of stack SRAMs 2 and 3 and overwrite the pieces of contexts 2 and 3.

.. code-block:: text

   $ signoff run signoff/cfl8.toml --only faults -j 4 --out build/signoff/h8_faults
   PASS  faults       11 of 11 items passed, 220 s

   stack_half_stops_at_six | caught by bench:run/test=workload: BENCH FAIL (12 errors), after: ERROR cycle 186:
     vertex mismatch: seen slot 2 (-707, -829) first 0 last 0 source 1 closure 0, expected slot 2 (-762, -852) ...

In the simulator the new fault fails 10 of the 12 runs at N = 8. Only ``polygon`` and ``repair`` pass. They
run at depth limit 0, where nothing is pushed, apart from two cubics of ``repair`` on slots 0 and 1.

At N = 6 the patch changes nothing. The patched test differs from the original only for context numbers 6 and 7,
and the stack never sees either of them, because the turn counter wraps at 5, the stage contexts reset to 0 to 5
and the ingest drops records for those slots. A patched copy passed ``signoff run signoff/cfl.toml --only
design,bench`` with 12 of 12 runs and 3,023 workload cycles. In the simulator, the logs of all 12 runs at N = 6
with and without the patch are identical.

cfg_sync
--------

The ``cfg_sync`` run drives both phases itself, and no plusarg chooses one. Its six pulses are in phase in rounds
0, 2 and 5 (1, 2 and 4 cycles long) and out of phase in rounds 1, 3 and 4 (1, 3 and 1 cycles). The testbench
keeps its own copy of the divider behind a ``cfg_sync`` register, as the released interface specification has it,
and fails on any register port output that changes without a ``clk_cfg`` edge. Each round reads ``ID`` and
``DEPTH_LIMIT`` and writes ``TOLERANCE`` while contours run on all eight slots. From the sign-off run:

.. code-block:: text

   cycle 28: cfg_sync round 0
   cycle 198: cfg_sync round 1
   ...
   cycle 878: cfg_sync round 5
   cycle 10197: VERTICES reads 4825, 4825 vertices taken, 4825 sent by the model
   cycle 10197: 204 records, 4825 vertices
   BENCH PASS

The only other plusarg of the run is the seed of its random contours. In the simulator (the ``bench`` target with
``PART=cfl8``, on a copy whose design file listed only this run) seeds 1, 2 and 3 passed with 4,928, 4,945 and
4,840 vertices.

Shared stack SRAM
-----------------

The assertion ``one_stack_user`` in ``rtl/cfl_subdivide.sv`` is built into the sign-off testbench at N = 8. The
Verilator source of the build compares the low two bits of ``l3_context`` and ``l5_context``, which is the bank
of four. Two scratch copies showed that it acts in the runs:

- With ``push_context`` taken from L3, 7 of 12 runs stopped on
  ``Assertion failed in cfl_tb.dut.u_subdivide.one_stack_user``, the workload among them.
- With an added assertion that no pop meets a push, 10 of 12 runs stopped on it, so pops and pushes share a
  cycle in every run except ``polygon`` and ``repair``.

The unchanged RTL passes every run, so no pop met a push of the same macro. The pop context (L3) and the push
context (L5) differ by 2 modulo 8, so they never fall in one bank of four.

Not run
-------

- Gate-level simulation, and every check of a layout. The part's ``clocks`` check and scan shift simulation,
  which D4 also names, need its routed database; they passed later in signoff-19 and signoff-20.
- The six-context part's planted faults (``signoff/six_context.toml``), which signoff-20 caught 11 of 11 in each
  grade.

Nothing failed, so signoff/pending stays empty.
