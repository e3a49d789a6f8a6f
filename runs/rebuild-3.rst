rebuild-3: release 1.2's views rebuilt from its commit in a worktree
====================================================================

Release 1.3 moved release 1.2's committed views to ``handoff/release-1.2/``. To show that release 1.2 stays
rebuildable from its own commit, we made a worktree of ``4bf84ef`` in a cache folder (``git worktree add``),
linked its ``build/`` to an empty folder and ran ``make views`` there. That runs synthesis, the whole flow to the
routed database, the GDS merge and the view sessions of that commit, in 549 seconds beside release 1.3's release
run (signoff-16) on the same machine.

All seven views equal the sums of the release notes' section Release 1.2 byte for byte, and the four committed
ones equal ``handoff/release-1.2/`` (``cmp``):

.. code-block:: text

   1105bb12279bab140ac6dfb00b6fccf2a65d8e3ac1dd681c5710a562af089662 73128 cfl.lef
   f94595b5ea6ce019b630b89b06e6b2d922d08bb236299f71a245921e29325bba 1209027 cfl_ss.lib
   9d26d7cd65a33e79a6f4e1d3f50cf5ad97bc74157cb58d4b1ae421a7c99d1c13 1183704 cfl_ff.lib
   667c5e7c461e91f3bd0a9cf76670d4e6e0202e45f23577ed5a3989a18deb3b65 168342 cfl.sdc
   cec1af35ef828c33531edd7ffc060563a42206d044628535bb0824094e40ed1c 115664244 cfl.gds
   6a9eec0701a4f6bef7795da63837a1e07e3461365cc3b4667f3f4b7ae90c149e 8216453 cfl.v
   10e906a2e16e6274393488940582e0419fd251cb62a20ae06dd3f649f51b83b4 48658879 cfl.spef

Not run: the sign-off and the project's checks of that commit (``make signoff``), because a whole sign-off of
release 1.3 ran on the machine at the time. signoff-13 ran them from a clean checkout of the same commit and
gave SIGNOFF PASS with the release bars, with these views.
