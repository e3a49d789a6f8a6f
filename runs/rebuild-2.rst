rebuild-2: release 1.0 rebuilt from its commit in a worktree
============================================================

Release 1.0 was rebuilt as the release notes' section Rebuilding earlier releases gives it: a worktree of
``e286df3`` (``git worktree add``), whose ``build/`` was a link to an empty folder, and ``make signoff`` in it
with the commit's own job counts. The make ran synthesis and every stage of the flow to GDS, wrote the views,
signed off ``signoff/cfl.toml`` at 6 jobs through ``make signoff_run`` and ran the project's checks of that
commit. It took 41 minutes (41:17 by the wall clock, 6 of them up to the views), with other flow runs sharing
the machine. signoff-9 took 56 minutes in a fresh clone.

.. code-block:: text

   signoff run signoff/cfl.toml -j 6
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       8 of 8 items passed, 185 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cfl: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS check_dropin
   signoff: 0 of 10 steps failed

The sign-off passed 30 checks, one fewer than signoff-9, because ``lock`` was not applicable here. Every project
check passed, and the five planted netlist faults of ``check_sim_cases`` failed as they must. The ``record``
check passed, and every figure that the run printed equals signoff-8's in ``runs/signoff.csv`` to the printed
digits, among them setup slack of +62.0 ps at SS, hold slack of +10.2 ps at FF and 62.2 mW. The final DEF
equals the routed DEF of release 1.0 that rebuild-1 rebuilt with release 1.1's flow, byte for byte.

Views
-----

We compared the seven views in ``build/cfl/views`` with the release notes' section Release 1.0. The four views
committed in ``handoff/release-1.0/`` were also compared byte for byte with ``cmp``.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256
     - Against release 1.0
   * - ``cfl.lef``
     - 73,128
     - ``1105bb12...``
     - equal
   * - ``cfl_ss.lib``
     - 1,221,547
     - ``6dc921e5...``
     - equal
   * - ``cfl_ff.lib``
     - 1,231,847
     - ``8ba5a990...``
     - equal
   * - ``cfl.sdc``
     - 158,684
     - ``bc716cb2...``
     - equal
   * - ``cfl.v``
     - 8,089,063
     - ``9484e703...``
     - equal
   * - ``cfl.spef``
     - 47,782,227
     - ``ab10ad49...``
     - equal
   * - ``cfl.gds``
     - 115,498,690
     - ``ec34418e...``
     - equal but for its date fields

Release 1.0's GDS carries the time of writing in the date fields of its library record and of every structure
record, so its sum changes with each build. The release notes give the sum of signoff-8's build
(``7ce106f0...``) and of signoff-9's clean build (``43684c19...``), which differs from it only in those fields.
The rebuilt GDS has the same size and 188 date records, all with the time of this run (18:11:22). In a copy of
it we set the 188 records to 04:18:44 of the same day, and the copy's sum was ``43684c19...``. Set to 03:13:12
it gave ``7ce106f0...``. The rebuilt GDS therefore equals both release builds byte for byte outside the date
fields. Against signoff-9's GDS it differs in hour, minute and second twice per record, 1,128 bytes, the count
that signoff-9 found against route-5.

Not run
-------

- The release bars were not applied in this rebuild. ``signoff run signoff/cfl.toml --release``, which release-1
  ran after signoff-9, was not run, so drc read only the default draw of 68 of the 336 windows.
- The worktree lay in a cache folder with no locked files beside it, so ``lock`` was not applicable. ``frozen``,
  ``antenna`` and ``levels`` were not applicable, as in signoff-9.
- The hand-off reports of ``handoff/release-1.0/`` (timing, drop and Vt mix) were not rebuilt or compared.
- The worktree and its build are kept. The checkout was still clean after the run.
