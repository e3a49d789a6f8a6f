synth-8: first synthesis of the eight-context part
==================================================

The first synthesis of today's RTL at N = 8, for the eight-context part, with the six-context part's synthesis
script and the functional constraints at 1.176 ns. The count comes from the define ``CFL_CONTEXTS=8`` in the
part's design file, with no copy of the RTL. Run with ``make PART=cfl8 synth`` on the working tree that became
``dea4540``.

.. code-block:: text

   cells 57537
   registers 14672
   area 17807.474

The floorplan stage counts every flop as its scan flop and adds the SRAMs and an estimate of the taps:

.. code-block:: text

   FLOORPLAN the netlist alone gives a core of 215.460 x 165.780 um
   FLOORPLAN cells 10055.5 um2 (14671 scan flops), macros 9033.4 um2, taps 196.6 um2 (estimate)

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Registers
     - Clock gates
     - SRAMs
     - Cells with scan (um2)
   * - synth-1, the trial before N was set
     - ``376955a``
     - 58,987
     - 14,636
     - 24
     - 8
     - 10,166
   * - synth-8
     - release 1.3's, N = 8
     - 57,537
     - 14,672
     - 54
     - 8
     - 10,055.5
   * - six-context part, same day
     - release 1.3's, N = 6
     - 53,827
     - 12,632
     - 44
     - 6
     - 9,101.1

Today's RTL at N = 8 is 1,450 cells and 111 um2 smaller than the trial, although it has the vertex count of
release 1.1 and the 30 clock gates of release 1.2. The synthesis script now keeps every register and its
polarity, and maps adders for the clock, which the trial did not. The part adds 3,710 cells and 954 um2 to the
six-context part: two contexts of the register file, their pending records and state, and wider read
multiplexers, as synth-1 estimated.

The synthesis estimate of the placed design meets 1.176 ns by 17 ps. Its worst path runs from
``u_subdivide.l4_sum_w`` to ``u_subdivide.write_values``, in the split of the subdivide loop, which the
six-context part also has.

Outline
-------

The outline follows from these figures at 54% in a 1.3:1 core (specification, section The eight-context part):
core 215.460 x 165.780 um, die 223.020 x 173.340 um, 38,658.3 um2. The trial had given a die near 224 x 174 um.
With no RTL change needed for the part, its RTL is frozen as it stands, and ``signoff/cfl8.toml`` holds the die
area as a goal from 38,657.3 to 38,659.3 um2.
