Beetleweed-CFL release notes
============================

Release 1.1
-----------

Release 1.1 of the ``cfl`` macro is commit ``cb2ceb0``, which added this section: release 1.0's routed layout with the vertex count
register ``VERTICES`` (offset 0x20) put in by a functional ECO (run record eco-1), and ``ID`` version 1.1
(``0x0CF10101``). Ports, pins, outline, clocks and modes are those of release 1.0. ``make signoff`` in a checkout
of ``85e534d`` rebuilt release 1.0's database, applied the ECO and gave SIGNOFF PASS for ``signoff/cfl_eco.toml``
with every project check passing (signoff-10). ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``cb2ceb0`` gave SIGNOFF PASS with the release bars and nothing open, every project check passing, and the same
views byte for byte (signoff-11). The
hand-off notes give the sign-off check by check and what the chip top must provide.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/``. The GDS, the netlist and the SPEF are
build results of ``make eco_views`` in ``build/cfl_eco/views``. The GDS is written without time stamps, so its
sum holds for every build of this commit.

- ``handoff/cfl.lef``: 73,132 bytes, ``f4846d18a2f94ef09143d954f1f874b2f6b6a521f2ec52020d33fdf7c35c0a3d``
- ``handoff/cfl_ss.lib``: 1,221,877 bytes, ``faf2652585fe4c44e76d8e8ee62ba52effbeb6033637a54a2dccc6f59fa1b577``
- ``handoff/cfl_ff.lib``: 1,229,887 bytes, ``88b0c2586e4b2f7b5a5adfdf42ebc24029dc5d3db63f7201f267584b36c41599``
- ``handoff/cfl.sdc``: 158,688 bytes, ``7d52ff8906155b4a6046fb9751c52561a57d706466a214710735f420317649b5``
- ``build/cfl_eco/views/cfl.gds``: 115,785,886 bytes, ``567a58a1e4aa0d015609457c9bb60a998167068eee0b66613f58f97ac82fe65d``
- ``build/cfl_eco/views/cfl.v``: 8,118,496 bytes, ``5af52573313351390868ee513c50dfe21f5de91fc5cdec9c5a21c5fe7cefad4e``
- ``build/cfl_eco/views/cfl.spef``: 47,975,384 bytes, ``de1c6119e87d2f9324307d2e0a7321cb257b3402e8b6ae73e4d64775a6849e23``

What changed
~~~~~~~~~~~~

- The register ``VERTICES`` and ``ID`` ``0x0CF10101``, as the interface specification gives them.
- 214 cells added to release 1.0's routed layout, none moved, removed or resized, and 298 nets
  rerouted. The LEF is unchanged but for its first line; the Liberty views differ at ``vtx_valid``,
  ``vtx_ready`` and, slightly, the register port.
- Hand-off reports come from the build of a clean commit.

Known limits
~~~~~~~~~~~~

The known limits of release 1.0 below hold for release 1.1 too, with these changes and additions:

- The drc check reads 68 of the die's 336 windows a run, drawn at random. Over 18 runs on the two GDS files, 242
  windows have been read for release 1.1 (release 1.0's reads counting where the ECO changed nothing), with no
  marker outside the stock rules. The other 94, over the SRAMs and along the die's edges, where the draw rarely
  falls, are not checked (hand-off notes, section DRC markers that a stock block also has).
- The ``VERTICES`` wrap from 0xFFFFFFFF to 0 is not simulated; it rests on the RTL's 32-bit sum and the
  equivalence proofs.
- The least output hold margin at FF in the drop-in check is 13.2 ps on ``s_axi_rdata[29]`` (12.2 ps
  in release 1.0, whose notes named 27.5 ps on ``vtx_data``, the least of the vertex port only). It rests on the
  fabric's ``clk_cfg`` registers being clocked no later than 245.2 ps at FF.
- The hold slack at FF is +6.3 ps, against +10.2 ps in release 1.0, because the clock leaves that took the new
  flops clock their old sinks a little later.

Release 1.0
-----------

Release 1.0 of the ``cfl`` macro is commit ``e286df3``, which added these notes. Its layout is that of run
route-5, which sign-off run signoff-8 passed with every project check. ``make signoff`` from a clean checkout of
``e286df3`` gave SIGNOFF PASS with 31 checks and every project check passing (signoff-9), and ``signoff run
signoff/cfl.toml --release`` in the same checkout gave SIGNOFF PASS with 31 checks and nothing open
(release-1). The hand-off notes give the sign-off check by check and what the chip top must provide.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/release-1.0/``. The GDS, the netlist and the SPEF are
build results of ``make views`` in ``build/cfl/views``. The hand-off notes list every view with its size and
SHA-256 sum. The committed ones:

- ``handoff/release-1.0/cfl.lef``: ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
- ``handoff/cfl_ss.lib``: ``6dc921e57920e13c76ab9be5b5c300cadab8cf4116d9fe384f5f71fff0611fc9``
- ``handoff/cfl_ff.lib``: ``8ba5a990b9ac5fd9c29babbf4a006140f708a4799795eb015c68b983a7e86c75``
- ``handoff/release-1.0/cfl.sdc``: ``bc716cb2c98c7c31f9078d5e55bce97cb9716b4ab9a0268f1799aa44889d3e06``

The build results of signoff-8. The clean build of release 1.0 (signoff-9) gave the same netlist and SPEF and
a GDS that differs only in its date fields, with the sum
``43684c19393bc676c0a2263a9767ed10e77db95274aca935f6db0d9e6707d9d5``.

- ``cfl.gds``: 115,498,690 bytes, ``7ce106f09f736d2d60d702429a7716d2017fe5fa6683f6aa812f5086545c8c18``
- ``cfl.v``: 8,089,063 bytes, ``9484e7030631e0353e772c39c925c9d133bf2c26bc8525a21de4ab9383e39d41``
- ``cfl.spef``: 47,782,227 bytes, ``ab10ad4961718a0d9740b13290d5af73c9782f0016ecb60bc22fe7a1e74dba3d``

Known limits
~~~~~~~~~~~~

- The SRAMs have a typical timing view only, which stands for every corner with a 10% derate, and the power
  and drop take 6 mW for each SRAM. Timing through the SRAMs, the power of 62 mW and the static drop are
  estimates.
- The Liberty views have no ``clk_cfg`` pin, no power data and no arcs in mode ``shift``. The chip gives the
  register port's paths two ``clk_core`` cycles and times with propagated clocks (hand-off notes, section What
  the timing views leave out).
- The neighbours' clock arrival at FF is taken to scale with the macro's own clock path (about 204 ps and
  245 ps). The outputs' hold margins at FF rest on that.
- The sign-off's RTL-to-netlist check rests part of its compare points on random cycles rather than a proof; the
  project's own equivalence check of the placed netlist is a full proof.
- The surviving mutant is proved equal to the original with any x of the original taken as any value, which the
  reads of the non-existent context entries 6 and 7 need.
- Global routing of the released layout ends with one gcell edge of M2 a track over the adjusted capacity in the
  south stack channel, with free tracks. Detailed routing finishes with no violation.
- The LEF has no antenna data and no symmetry, so the macro is placed in R0 only.
