synth-1: first synthesis and the context count
==============================================

The first synthesis of the full design, at N = 8 contexts as planned, with the project's synthesis script and
the functional constraints at 1.176 ns. Registers keep their names and polarity, so no register is joined or
dropped. Commit ``376955a`` (RTL) with the synthesis script of ``2d53911``, run with ``make synth``.

We then synthesized the same RTL at N = 6 (synth-2), with only the package's context count changed in a copy
of the RTL under the build folder, and the same script and constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - N
     - Cells
     - Registers
     - Clock gates
     - SRAMs
     - Cell and macro area (um2)
     - Estimated slack at 1.176 ns
   * - synth-1
     - 8
     - 58,987
     - 14,636
     - 24
     - 8
     - 17,920
     - +27 ps
   * - synth-2
     - 6
     - 52,032
     - 12,596
     - 18
     - 6
     - 14,614
     - +17 ps

The slack is the synthesis tool's estimate of the placed design (wires, clock tree and port buffers), before
scan. Its worst path at N = 8 runs from port B of the register file through the L3 sums of a cubic into
``u_subdivide.l4_sum_w``, 23 full-adder levels deep. At N = 6 it is a quotient bit of the divider.

Decision
--------

Each context costs about 3,500 cells: 252 flops of the register file and their write multiplexers, a pending
record of 256 bits with its gate, the context's state in the subdivision unit, and a wider read multiplexer.
N = 8 lands 8,987 cells (18%) above the estimate of 50,000 cells, and N = 6 lands 2,032 cells (4%) above it, so
**N is set to 6**, the value whose count comes nearer 50,000.

At N = 6 the plan changes in these places, all of which the RTL already follows through the package's
``CONTEXTS``:

- three stack SRAMs and three ring SRAMs, two contexts each, so the macro holds six SRAMs in place of eight;
- each context takes a step every 6 cycles, so the six-stage subdivide loop (L0 to L5) just fits its bound;
- records for slots 6 and 7 are dropped and counted in ``ERR_SLOT``, and ``seg_slot_ready[7:6]`` stay low.

The floorplan for six SRAMs is not built yet. Until it is, the package stays at N = 8, and the flow, the
testbench and the placed trial (place-1) run at N = 8, whose scripts find macros and cells by query and carry
over. Only synthesis was run at N = 6: the testbench has not run at N = 6 yet, because its preprocessor model
still sends records on all eight slots.
