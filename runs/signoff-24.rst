signoff-24: release 1.7 from a clean checkout, both parts
=========================================================

A clean clone of ``30dd1f9`` beside the locked files, with ``build/`` a link to an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` from 07:13 to 08:32 UTC. It laid out the six-context part from synthesis to
GDS, wrote its views, ran the whole sign-off of ``signoff/cfl_1g.toml`` and ``signoff/cfl.toml`` and the part's 21
project checks, and then did the same for the eight-context part with ``signoff/cfl8.toml`` and its 19. Every
sign-off ran at 6 jobs and the flow at 8 threads, beside short simulations of the skid test in the checkout. The SRAMs
have a typical view only, so timing through them, power and drop are estimates.

.. code-block:: text

   PASS  faults       14 of 14 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cfl_1g: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cfl: 31 passed; not applicable: frozen, antenna, levels
   DIFFERENCE first difference in cycle 10 at s_axi_bresp: release 1.1 00, release 1.2 x0
   signoff cfl: 1 of 21 steps failed
   SIGNOFF PASS cfl8: 31 passed; not applicable: frozen, antenna, levels
   FAULT 113 buffers stand for skew between free and gated registers, over 100
   signoff cfl8: 1 of 19 steps failed
   signoff: 2 of 2 parts failed

The layouts equal the checkout's own builds of layout-10 byte for byte (the six-context part's DEF and GDS, the
eight-context part's GDS). The record check compares with the rows of releases 1.3 and 1.5 in
``runs/signoff.csv`` and passes within 2%, so the rows were not written again: a release run can't record.

What failed
-----------

- ``check_skid_full`` of the six-context part compared every port with release 1.1's RTL, whose reset takes
  effect an edge earlier. ``226cb87`` applies the repair's own diff to that reference; after the run the clone
  was brought to ``6a9570c`` and the check passed there (``skid_full: 45816 cycles equal at every port``), with
  the case of the skid gate open failing as it must. No file that the layouts or the sign-off read changed
  between ``30dd1f9`` and ``6a9570c``.
- ``check_hold_cause`` of the eight-context part: 113 hold buffers stand for clock skew between free and gated
  registers (51 free to gated, 62 gated to free), over the project's bound of 100. Release 1.6's layout had 62
  with the same flow settings. The gated groups' means lie within -3.6 to +3.3 ps of the free registers' (the
  clock spread check passed), so the buffers come from the spread inside the groups of this placement, not
  from a group's offset. The sign-off's hold check passes (+10.0 ps at FF). No layout was tried to mend it; it
  stays open. A copy of the check that printed its ends (in the clone, not committed) found 53 ends behind the
  113 buffers: 22 from ``u_subdivide.tolerance``, behind the per-context load gates, whose group lies 3.6 ps
  before the free registers, into free registers, most of them ``u_subdivide.l2_tolerance`` (two are scan hops, one into a spare flop); 21 from the free
  ``u_subdivide.point_*`` registers into divide and snap's gated stage registers; 9 from the register file's
  contexts into its read registers; 1 scan hop from the ring into repair. The tree stage resizes only gates whose branch lies late,
  not early ones such as the load gates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cfl_1g
     - cfl
     - cfl8
   * - setup at SS; FF (ps)
     - +33.5; +198.6
     - +209.5; +374.6
     - +34.1; +372.1
   * - hold at SS; FF (ps)
     - +35.1; +11.8
     - +35.1; +11.8
     - +29.9; +10.0
   * - shift setup at SS (ps)
     - +538.5
     - +538.5
     - +555.1
   * - clock arrival at SS, ``clk_core``, ``clk_cfg`` (ps)
     - 342.5, 414.3
     - 342.5, 414.3
     - 345.9, 414.2
   * - port registers against the mean, ``clk_core`` at SS (ps)
     - 10.7
     - 10.7
     - 7.5
   * - static drop, worse rail
     - 0.524%
     - 0.446%
     - 0.522%
   * - power total; logic (mW, estimates)
     - 65.32; 16.66
     - 55.46; 14.20
     - 68.22; 14.68
   * - cells synthesized; placed
     - 53,449; 63,266
     - 53,449; 63,266
     - 57,563; 68,371
   * - wire length (um)
     - 442,510
     - 442,510
     - 525,017
   * - drc beyond stock; stock markers; windows of the draw
     - 0; 50,124; 68 of 336
     - 0; 50,124; 68 of 336
     - 0; 63,548; 83 of 414
   * - coverage lines, branches; mutants all, control
     - 100%, 100%; 29/30, 20/20
     - the same
     - 100%, 99.65%; 29/30, 20/20
   * - faults; record; goals
     - 14/14; 19/19; 5/5
     - 14/14; 19/19; 6/6
     - 14/14; 19/19; 6/6

Project checks
--------------

Six-context part, besides the skid test: floorplan, utilization (55.54%), register file distance 37.4 um, Vt mix
16.7% SLVT, insertion delay 342.5 and 414.3 ps with port registers within 5.5 ps, scan shift, scan capture,
reset state and their five cases, the drop-in check (least output hold at FF 24.6 ps, ``s_axi_rdata[10]``), the
LEF check, the ``VERTICES`` wrap, the flag edge test and its case, the skid test's case, the clock spread (gated
groups -1.4 to +12.3 ps from the free registers) and the hold cause (56 of 5,370 buffers for free/gated skew),
each with its case. Eight-context part, besides the hold cause: floorplan, utilization (54.82%), register file
distance 36.4 um, Vt mix 8.1% SLVT, insertion delay 345.9 and 414.2 ps, the spare check (1,027 cells, all free,
reach 21.52 um) and its cases, scan shift of 8 chains with 158 spares, scan capture, reset state and the cases,
the drop-in check and its cases (least output hold at FF 26.1 ps, ``s_axi_rresp[1]``), pin order and its case,
and the clock spread (gated groups -3.6 to +3.3 ps).

After the run, ``make PART=cfl handoff_reports`` and ``make PART=cfl8 handoff_reports`` wrote the hand-off
reports in the clone at ``6a9570c`` from these sign-off runs.
