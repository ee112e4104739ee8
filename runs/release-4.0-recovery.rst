Release 4.0: power recovery at full load
========================================

Release 3.0 took 189.22 mW at full load by sign-off's own figure, 25.70 mW a tile. Release 4.0
finds where that power goes and removes the clock edges that the function does not use, with the
ports, latency, throughput and outlines unchanged (specification, section Power). The bench,
the workload window, the power corner and the SRAM models are release 3.0's. All breakdown
figures here come from ``make power`` (``flow/power.mk``, ``flow/common/power.tcl``): the bench's
workload run on the netlists of both levels, its window's activity, and OpenROAD's power analysis
at the typical corner. The tile's figure is the mean of its six instances.

The breakdown
-------------

``make power`` on release 3.0's layout (commit 848e361, the build of 9c88189's scripts) gave
25.95 mW for the tile and 190.46 mW for the block, against sign-off's 25.70 and 189.22 mW. The
two runs draw different random scenes from the same seed, since sign-off simulates in Verilator
(`Tools`, section Power).

.. list-table:: Tile by group, mean of six instances (mW)
   :header-rows: 1

   * - Group
     - Release 3.0
     - Release 4.0
   * - Clock network (tree 3.12 and 2.46, flip-flops' clock pins 5.23 and 3.26)
     - 8.35
     - 5.72
   * - Flip-flops, beyond their clock pins
     - 5.72
     - 4.18
   * - Other logic
     - 11.87
     - 12.29
   * - Leakage
     - 0.004
     - 0.004
   * - Total
     - 25.95
     - 22.19

.. list-table:: Tile by unit (mW, clock pins in parentheses, clock gating efficiency)
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 4.0
   * - Lanes (with the tap select and the partial-sum chain)
     - 16.73 (3.96), 0.615
     - 14.38 (2.70), 0.521
   * - Tap line
     - 1.66 (0.77), 0.498
     - 0.54 (0.06), 0.037
   * - Quarter-wave tables
     - 2.12 (0.35), 1.000
     - 2.09 (0.35), 1.000
   * - Parameter chain
     - 0.08 (0.02), 0.006
     - 0.09 (0.02), 0.006
   * - Scan and repair cells
     - 2.11
     - 2.47
   * - Spare cells
     - 0.14
     - 0.14
   * - Clock tree
     - 3.12
     - 2.46

.. list-table:: Top by unit, its own cells and SRAMs (mW, clock pins, gating efficiency)
   :header-rows: 1

   * - Unit
     - Release 3.0
     - Release 4.0
   * - Delay line (three SRAMs 16.21)
     - 16.29, 0.575
     - 16.28, 0.575
   * - Feeders
     - 4.40 (1.00), 0.415
     - 4.37 (1.00), 0.415
   * - Transport
     - 3.92 (2.16), 1.000
     - 3.01 (1.14), 0.529
   * - Output stage
     - 1.61 (0.62), 0.587
     - 1.61 (0.62), 0.587
   * - Scene tables and loader
     - 0.50 (0.30), 0.176
     - 0.49 (0.30), 0.176
   * - Control port
     - 0.33 (0.26), 1.000
     - 0.32 (0.26), 1.000
   * - Input stage
     - 0.29
     - 0.32
   * - Scan, reset and repair cells
     - 0.89
     - 1.01
   * - Spare cells
     - 0.82
     - 0.88
   * - Clock tree
     - 5.75
     - 5.31
   * - Top's own total
     - 34.78
     - 33.60
   * - Block with six tiles
     - 190.46
     - 166.72

The release 4.0 columns are those of the final layout (``make power`` on the clean clone of
a20222b). The tile's figures equal the first layout's (ac77026) to the digits shown. There the
top's own cells took 34.39 mW and the block 167.51 mW, with 0.9 mW more in the deeper clock tree.

A register bit costs most at its clock pin: about 4.4 uW at 140 MHz, 7 uW with its own
switching. The lanes' pipeline registers, clocked every cycle, held the largest term, and the tap
line and the transport clocked 740 bits for samples that change once a period. The SRAMs already
enable each port only for its access, and the scene tables, control port and feeders are gated
or small, so those terms stay.

The changes
-----------

Each change was judged after the clock tree, with ``make power POWER_STAGE=10_cts NUM_THREADS=4``
on a clone that holds the changes up to it (the placement estimate of the wires, the workload's
activity on that stage's netlists).

.. list-table:: After the clock tree (mW)
   :header-rows: 1

   * - Build
     - Tile mean
     - Block
     - Saving
   * - Release 3.0's RTL
     - 26.23
     - 192.33
     -
   * - Tap line held in place
     - 25.22
     - 186.94
     - 1.01 a tile: tap line 1.66 to 0.54 mW, its gating efficiency 0.498 to 0.037
   * - Products summed before their register, one lane total
     - 22.17
     - 168.48
     - 3.05 a tile: lanes' clock pins 3.96 to 2.70 mW, lanes 16.78 to 14.45 mW, clock tree 3.29
       to 2.59 mW
   * - Transport stages gated by their tokens
     - 22.13
     - 167.53
     - 0.76 at the top: transport 3.92 to 3.03 mW, less 0.4 mW more clock tree for the six new
       gated branches (commit 4eb7211, before the spare groups were held in place)

The tap line saved less than the 1.3 mW planned, because the sixteen entry gates are clocked
every cycle and the tap select's adder is new. The retimed multiply saved more than the 1.8 mW
planned, because the clock tree lost the leaves of 260 register bits a tile. The fourth planned
change, smaller leaf buffers and power recovery in repair, was not made: the tile's timing at the
kit's current Liberty had no margin to give (below), and the three changes reach the goals.

Timing margins
--------------

.. list-table:: Setup slack at slow with OCV and uncertainty (ns)
   :header-rows: 1

   * - Level and Liberty
     - Release 3.0
     - First layout (ac77026)
     - Release 4.0
   * - Tile, the flow's timing at the kit's current Liberty (``14_fill``)
     - +0.004
     - -0.005
     - +0.035
   * - Tile, sign-off (the platform's Liberty)
     - +0.125
     - +0.089
     - +0.134
   * - Top, the flow's timing (``14_fill``)
     - +0.436
     - +0.211
     - +0.311
   * - Top, sign-off
     - +0.468
     - +0.565
     - +0.462

The tile's worst paths at the kit's Liberty were its chain outputs, ``pchain_out_data`` and
``psum_out``, which must reach the pin within 1.0 ns of the mean clock arrival (after
uncertainty) and no sooner than 0.15 ns after it at fast. The retimed lanes moved the mean and the
gated branches of the tile's tree, and the chain outputs ended at -0.035 ns with release 3.0's
margins. Lower hold margins after the tree (0.05 ns) and on the routes (0.04 ns), and an ECO
setup margin of 0.02 ns, brought them to -0.005 ns in the first layout, and no setting that we
tried ended above zero (below).

The cause was the padding itself. In the first layout 75 of the 108 chain outputs carried two to
five ``sg13g2_buf_1`` or a delay cell after their register, and their two slacks added up to
0.10 to 0.12 ns on every port, but the split was 0 to +0.05 ns of setup against +0.08 to +0.11 ns
of hold at fast. A ``sg13g2_buf_1`` there costs 0.11 to 0.15 ns at slow and gives 0.04 to
0.05 ns at fast, so hold repair, which stops at the first buffer that meets its margin, lands up to
a whole buffer above it, and setup repair cannot take that buffer back without breaking the
margin. ``pchain_out_data[37]`` (first layout, slow, setup):

.. code-block:: text

   1.208    1.208   clock network delay (propagated)
   0.454    1.663 v u_param_chain.out_data[37]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.158    1.821 v output3795/X (sg13g2_buf_1)
   0.277    2.099 v hold4654/X (sg13g2_dlygate4sd1_1)
            2.094   data required time
           -0.005   slack (VIOLATED)

with +0.095 ns of hold at fast on the same port. The tile's ECO stage now centres these ports
(``eco_balance_ports`` in the tile's settings, ``flow/common/port_balance.tcl``). After the stock
repairs it takes the ports from the worst setup slack up and, on each, makes one pad a step faster
(``dlygate4sd2`` to ``dlygate4sd1``, ``dlygate4sd1`` to ``buf_1``, ``buf_1`` to ``buf_2``) or
takes one out, whichever raises the smaller of the port's two slacks most, while no other hold
check falls below it. A swap is tried and timed; a removal is judged from the pad's delays with
5 ps in hand, since taking a buffer out and back would leave its wires to be routed again. It
made 81 changes on 74 ports (53 pads made faster, 28 taken out), and
``pchain_out_data[37]``'s delay cell became a ``buf_1``: -0.005 and +0.095 ns before, +0.109 and
+0.051 ns after, as the ECO estimated them.

.. code-block:: text

   eco: pchain_out_data[37] setup -0.005 hold 0.095 ns, now 0.109 and 0.051: hold4654 sg13g2_dlygate4sd1_1 to sg13g2_buf_1
   eco: 81 buffers made faster or taken out on 108 ports between two budgets
   timing: 14_fill slow setup WNS 0.035 ns, TNS 0.000 ns, hold WNS 0.300 ns
   timing: 14_fill fast setup WNS 0.603 ns, TNS 0.000 ns, hold WNS 0.036 ns

The tile's worst setup path at the kit's Liberty is now ``psum_in_q[1]`` to the ``psum_out_q[26]``
register (+0.035 ns), and its worst hold is ``pchain_out_data[39]`` at fast (+0.036 ns).
Sign-off's hold at the tile is +0.044 ns, as before, and its setup rose to +0.134 ns. The top was
laid out again on the new tile's views: its synthesis, which reads the tile's slow view, gave 8,292
cells (8,287 before), its spare groups now go into cleared places (below), its unshared trunk is
0.977 ns (limit 1.9), and its flow slack is +0.311 ns. ``make flow-slack`` now holds both levels' flow slack after fill at or above zero, as a
step of ``make signoff``, and is seen to fail on a copy of the tile's report with a negative setup
slack and its hold line taken out.

What failed on the way
----------------------

- The first top with the new RTL stopped in its ECO stage: "the repair changed spare cells". The
  reset assertion repair had upsized the output registers to ``sg13g2_sdfrbpq_2`` to mend
  ``m_axis_tdata[19]`` (-0.101 ns at slow), and placing the wider cells moved a spare inverter
  beside them. The real cost on those paths was a ``dlygate4sd3_1`` port buffer from hold repair,
  0.75 ns at slow. The repair now shortens such a delay cell first and keeps the change only
  while its own hold is met at fast. The ports kept +0.23 ns of hold at fast before the change.
- With release 3.0's tile margins the tile's chain outputs ended at -0.035 ns after the ECO at
  the kit's Liberty. Trials of single settings on a clone each: a tree skew limit of 0.10 ns
  (-0.091 ns), a setup margin after the tree of 0.10 ns (-0.009 ns), ECO setup margins of 0.03 and
  0.05 ns (-0.000 and -0.001 ns), a hold margin after the tree of 0.03 ns (-0.007 ns).
- Sign-off's slack check then failed the tile on hold in the shift mode at fast: ``scan_en`` to
  ``u_tap_line.entries[240]/SCE``, -0.0067 ns. The tap line's entries are clocked behind their own
  gates, later than the register that sets the budgets, and the flow times only the functional
  mode, where ``scan_en`` is held low. The tile's ECO stage now times those paths with the shift
  mode's hold budget and pads them (``flow/scatter_tile/scan_enable_hold.tcl``).
- With the route hold margin at 0.08 ns, the top's clock tree, built on the new tile's views,
  came out 0.5 ns deeper and left 2.106 ns of unshared trunk between tiles 2 and 3, over the
  1.9 ns that the chain hop budget allows, and the stage stopped. With 0.04 ns the tile's views
  gave a top tree with 1.387 ns. Both tiles met every other check; the top's tree depends on the
  views through its wait for hold on paths into later trees.
- The landing check on a clean clone of e724773 failed the top's floorplan and scan check: one spare
  group's inputs lay 31.6 um from its centre, over the 30 um limit. The groups were compact
  through the repair stage (under 18 um cell to centre) and spread when detailed placement made
  the repair buffers around them legal. The groups are now made legal when they are placed and
  held until detailed placement is done, and the farthest input is 28.2 um. The top then closed
  with +0.211 ns in the flow and 1.740 ns of unshared trunk.
- The landing check on a clean clone of 910592a, the first with the centred chain outputs, failed
  the top's floorplan and scan check again: a group of the output unit, whose place lies by the
  east edge among the output registers and their port buffers, spread over 62 by 30 um (inputs
  up to 51.0 um from its centre), and a ``feeder_3`` register lay 91.3 um from its groups (limit
  90). The tile's new views had changed the top's synthesis (8,292 cells for 8,287) and so its
  placement. Making a group legal among placed cells only works where there is room, so each
  group's place is now cleared first: a row-aligned box of three rows is blocked while the placed
  cells are made legal again, and the group then goes into it (specification, section Spare
  cells). The farthest input is 21.1 um and the farthest ``feeder_3`` register 73.5 um. The top's
  clock tree came out shallower on that placement: tile clock pins at 1.04 to 1.09 ns at slow
  (1.73 to 1.77 before), unshared trunk 0.977 ns, and block skew 0.215 ns.
- On the final top the ECO's reset repair met ``m_axis_tdata[0]`` at -0.197 ns, and each of its
  steps (port buffer ``sg13g2_buf_1`` up to ``buf_16``, then two hold buffers) read worse, down to
  -0.293 ns, since a stronger buffer loads the register's output more and the hold repair padded
  again behind it. The repair takes back no step that did not help, which is a weakness of the
  script. The routed layout gives +0.118 ns at that port in ``make reset-timing``, which passes.
- A first breakdown in the layout tool's own power analysis gave 22.9 mW for release 3.0's tile
  on sign-off's own activity, against OpenROAD's and sign-off's 25.7 mW, so ``make power`` runs in
  OpenROAD (`Tools`, section Power).

The ring in tie net ``net4475``
-------------------------------

Release 3.0's router closed a ring in the wire of the tie net that serves the eight bit-28 pins of
delay-line SRAM 0, at ``A_DIN[28]`` and ``A_BIST_DIN[28]``. In release 4.0 the same shared tie
(``net3963`` in the first layout, ``net4339`` in the final one, nine pins) serves the same pins, and
in both the routed stages' wiring check finds no ring. The ring does not recur. It came from the
router's path to two neighbouring pins, reached both from below and by a strap between them, and
that path follows the wires around the pins, which the new placement changed. The tie sharing and
the pins are release 3.0's. The stages still list any ring and let it stand, and stop on any other
wiring fault.
