signoff-3: the layout of route-2, and the divider's register names
==================================================================

The layout of route-2 (commit ``5f32982``) judged by ``signoff run signoff/cfl.toml -j 8 --record``. Every
check that had ended after 24 minutes passed but one:

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, crossings, equiv, placement, grid, parasitics,
         electrical, slack, corners, lvs, macros, power, ir, routing
   FAIL  rtl          registers: 52 of 14649 registers' next states differ from the RTL:
                      u_divide_snap.stage_negative[0][0], u_divide_snap.stage_negative[0][1],
                      u_divide_snap.stage_overflow[0][0], u_divide_snap.stage_overflow[0][1],
                      u_divide_snap.vertex_x[0] and 47 more

The 52 registers are the first stage's sign and range flags of x and y and all 48 bits of ``vertex_x`` and
``vertex_y``. The synthesized netlist reads ``stage_negative[0][0]`` from ``u_subdivide.point_x[27]``, as the
RTL says. A small module with the same declaration, read the way the check reads the RTL, shows the cause:

.. code-block:: text

   logic stage_negative [4][2];           stage_negative[32'd0][1:1] <= x[3];
   logic [1:0] stage_negative [4];        stage_negative[32'd0][0:0] <= x[3];

The reader flattens the inner unpacked pair with element 0 at its upper bit, while synthesis names the
register by element, so the check paired the x register of one with the y register of the other. The
divider's four per-coordinate stage arrays are now packed (commit ``c21bf56``), with the same function; the
testbench passes on it. The run was stopped there, because the fix needs a new layout; signoff-4 judges it.
