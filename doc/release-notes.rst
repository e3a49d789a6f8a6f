Beetleweed-CFL release notes
============================

Release 1.0
-----------

Release 1.0 of the ``cfl`` macro is commit ``e286df3``, which added these notes. Its layout is that of run
route-5, which sign-off run signoff-8 passed with every project check. ``make signoff`` from a clean checkout of
``e286df3`` gave SIGNOFF PASS with 31 checks and every project check passing (signoff-9), and ``signoff run
signoff/cfl.toml --release`` in the same checkout gave SIGNOFF PASS with 31 checks and nothing open
(release-1). The hand-off notes give the sign-off check by check and what the chip top must provide.

Views
~~~~~

The LEF, the Liberty views and their SDC are committed in ``handoff/``. The GDS, the netlist and the SPEF are
build results of ``make views`` in ``build/cfl/views``. The hand-off notes list every view with its size and
SHA-256 sum. The committed ones:

- ``handoff/cfl.lef``: ``1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662``
- ``handoff/cfl_ss.lib``: ``6dc921e57920e13c76ab9be5b5c300cadab8cf4116d9fe384f5f71fff0611fc9``
- ``handoff/cfl_ff.lib``: ``8ba5a990b9ac5fd9c29babbf4a006140f708a4799795eb015c68b983a7e86c75``
- ``handoff/cfl.sdc``: ``bc716cb2c98c7c31f9078d5e55bce97cb9716b4ab9a0268f1799aa44889d3e06``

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
