layout-10: both parts laid out again for the reset-entry repair
===============================================================

The repair of release 1.7 changes port flops in the ingest, the ring and the register slave, and adds a flop to
each reset synchronizer. We laid both parts out again rather than patch the two release 1.6 databases: the
change reaches units across the die, the six-context part has no spares, and the flow builds a part in minutes.
The cost is that every mask layer changes. No metal-only change of the eight-context part was tried. Both
parts were laid out by the flow from ``rtl/`` of ``6ac9205`` with the functional constraints of ``9ac0ae6``, as
``make PART=P FINAL_DIR=build/P views`` in the checkout at 8 threads, about four minutes a part from synthesis to
GDS. The flow's settings are unchanged since release 1.5.

The clean clone of signoff-24 built the same layouts again: the six-context part's DEF and GDS are equal byte
for byte to the checkout's.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing)
     - Six-context, 1 GHz
     - Eight-context, 850 MHz
   * - cells synthesized (sign-off's count)
     - 53,449
     - 57,563
   * - worst setup slack at SS after the ECO stage
     - +25.1 ps
     - +25.3 ps
   * - worst hold slack at FF after the ECO stage
     - +13.0 ps
     - +10.5 ps
   * - gcell edges over at the start of detailed routing
     - 0
     - 0
   * - router violations at the end
     - 0
     - 0

Quick checks on the checkout's layouts before the release run, each ``signoff run ... --only
slack,electrical,crossings`` with an ``--out`` of its own: setup +33.5 ps and hold +11.8 ps for ``cfl_1g``, setup
+34.1 ps and hold +10.0 ps for ``cfl8``, and the crossing check passed with the three-flop synchronizers in both
(the reset scheme, five items). A whole run of ``signoff/cfl8.toml`` on the same layout (``--out
build/signoff/pre_cfl8``) passed 30 checks and failed only ``bench``, on the bench's pending row, which nothing
failed under any more. Both LEFs equal release 1.6's byte for byte (``make handoff_views``).

The project's checks of both parts on these layouts passed in the checkout, except the clock spread and hold
cause checks, which read the sign-off's parasitics and could not run before a whole run of each configuration
(signoff-24 ran them: the eight-context part's hold cause fails there), and ``check_skid_full``: it compares every port
at every edge with release 1.1's RTL, and the repair moves the ports by an edge after a reset, so the traces
differed from cycle 10 (``s_axi_bresp`` unknown one edge longer). ``226cb87`` applies the repair's own diff to
release 1.1's RTL before the comparison; the traces are then equal at every port for all 45,816 cycles, and the
case with the skid gate open still fails, at cycle 90.
