Release 2.1 change: the symmetric output range
==============================================

Release 2.1 clips both signs of the output at 2047, as a DAC with a symmetric code range needs: a
value below -2047 now leaves as -2047 (0x801) and sets ``EVENTS.SATURATED``, where release 2.0
gave -2048. The change is made in metal alone on release 2.0's routed top, from the spare groups
that release 2.0 placed by unit, and signed off with the base layers frozen (specification,
section Symmetric output range). The tile is not changed. The figures below come from the working
build of the change's second layout (commit 71a192a), whose GDS the clean-clone build of the release
commit gave again byte for byte, unless a row names another run. The clean-clone runs of the release commit are
in `Release 2.1 from a clean clone`.

Where the change sits
---------------------

The output register's data side had 0.55 to 0.84 ns of setup slack at slow in release 2.0 (bit 12
the least), too little for a 12-bit compare of four or more gate levels, while its ports had 2.07
to 2.35 ns. So the output register keeps saturating to -2048, and gates after it turn 0x800 into
0x801 on the port's bit 0 of each half and add "0x800 in the register" to the flag's input. The
flag's input is the OR of release 2.0's saturated mark with the two new terms, so the flag still
rises on the edge after the sample. The RTL patch (``eco/symmetric/rtl.patch``) describes the same
structure at the top level, so that equivalence pairs every register with release 2.0's.

``eco/symmetric/layout.tcl`` works on release 2.0's final database. It takes 36 spare cells (34
gates and two buffers) of six output-stage groups (126, 130, 128, 123 and 125 around the output registers, 127 on the
mark's existing path north to ``EVENTS``), moves their inputs from the tie nets to the register
bits and to 34 new nets, lets two spare buffers drive the ports of bit 0, moves the input of the
mark's first inverter to the new OR, and routes the 73 nets whose pins changed. The router moved
two other nets to make way. No cell is added, removed, moved or resized.

Attempts
--------

.. list-table:: Layouts of the change (the change's own timing at slow and fast, and reset assertion at slow, ns)
   :header-rows: 1

   * - Layout
     - Setup, hold
     - Port paths of bit 0, I and Q
     - Reset assertion at those ports
   * - Release 2.0 (no change)
     - +0.344, +0.083
     - +2.113, +2.179
     - +0.382, +0.395
   * - First: the new bit 0 into the delay cells that hold repair had put before the ports
     - +0.348, +0.083
     - +0.750, +0.852
     - -1.135, -0.929
   * - Second: spare buffers drive the two ports, the delay cells' outputs left open
     - +0.344, +0.083
     - +1.253, +1.303
     - -0.605, -0.470

Hold at the two ports stayed positive without the delay cells (at fast +0.342 and +0.371 ns with
them, and the gates add more delay than the buffers take away), because the gates now stand where
hold repair had put 0.27 ns of delay cell.

``make eco-symmetric-reset-timing`` fails on both layouts. When ``rst_n`` asserts, the output
registers clear 1.38 ns after the pin (reset tree) and their outputs fall 0.54 ns later, which
leaves the port 0.57 ns for the gates and the wire before its 3.2 ns budget ends. Release 2.0's
ports without gates had only 0.13 to 0.38 ns of that left (``m_axis_tdata[20]`` +0.131 ns). The
compare is at least four gate levels (Q: NOR, NAND, multiplexer, o21ai, 0.9 ns at slow), I has
six. The register's data side cannot take the compare (0.55 ns of slack), and neither a faster
reset branch from the spares (at most about 0.3 ns, by the tree's figures) nor a shallower I
half closes 0.6 ns. No third layout was made, since none of these could meet it. The miss stands
in ``signoff/pending`` with its figures. In the cycle where ``rst_n`` asserts, bits 0 and 12 of
``m_axis_tdata`` may settle up to 0.605 ns after the port budget, while ``m_axis_tvalid`` falls
in time.

What failed on the way
----------------------

- The frozen check names a port net whose driver changed by the port (``m_axis_tdata[0] (was
  output5482.X, is spare_125_buf_4_0.X)``), not by the delay cell, so ``except`` names the two
  port nets.
- The first frozen table did not keep the netlist, and the frozen check then refused every entry
  of ``except`` as matching no change, and counted the two tie cells whose loads had all moved
  (and which had been disconnected, as in release 1.1) as removed cells (``cells_removed: 2``).
  The table now keeps the netlist too, and the tie cells keep their nets. The two inverters that
  give the constant 1 keep their input on the tie and only gain an output net, which the check
  does not count as a change, so they are not in ``except``.
- The changed top's hand-off constraints first referred the port budgets to the register nearest
  the mean clock arrival at slow alone, as release 2.0's do. With the change's wires that became
  another register (``u_control.u_loader.pchain_data[26]`` for ``[12]``), and flat timing read
  0.406 ns of setup slack where the change's own run read 0.348 (limit 50 ps). The hand-off of
  the changed top now chooses at both corners of the layout's runs, which gives release 2.0's
  register, and flat timing agrees exactly.
- The plan's first gate table put Q's ``~minimum`` in group 123, 92 um from the o21ai that drives
  the port. The review estimated 0.22 ns of port slack left with it there, so it moved to group
  125 beside the o21ai.

The spare plan measured
-----------------------

The specification derives 90 um from a register to its unit's group and 30 um from the group's
centre to its farthest input (section Spare distance at the top): a branch of at most 123 um,
costing 23 ps for the pin and 1.11 ps per um, a third of the 0.48 ns of the nets that release 1.1
had to tap. Every register that the change taps lies within 90 um of the centre of the group that
taps it, the farthest 88.3 um (Q bit 6 to group 123), and every tapped pin within 30 um of its
group's centre. The routed branch is the growth of the tapped net:

.. list-table:: Tapped registers, slow corner (``eco_symmetric.spares.txt`` and a timing run of each final database)
   :header-rows: 1

   * - Bit
     - Spare pin (group)
     - Register to group centre (um)
     - Net before, after (um)
     - Branch (um)
     - Predicted cost (ps)
     - Port slack lost (ps)
     - Port slack after (ns)
   * - I 0
     - ``spare_126_inv_2_1/A`` (126)
     - 11.5
     - 228.0, 234.3
     - 6.3
     - 30
     - 860 (with the new gates)
     - +1.253
   * - I 1
     - ``spare_130_o21ai_1_0/A1`` (130)
     - 62.8
     - 223.5, 286.2
     - 62.7
     - 93
     - 104
     - +1.970
   * - I 2
     - ``spare_130_o21ai_1_0/A2`` (130)
     - 76.9
     - 234.5, 290.2
     - 55.7
     - 85
     - 85
     - +2.205
   * - I 3
     - ``spare_126_nor2_2_0/A`` (126)
     - 41.8
     - 263.1, 273.5
     - 10.4
     - 35
     - 163
     - +2.137
   * - I 4
     - ``spare_126_nor2_2_0/B`` (126)
     - 46.0
     - 271.4, 273.0
     - 1.6
     - 25
     - -4
     - +2.288
   * - I 5
     - ``spare_126_o21ai_1_0/A1`` (126)
     - 49.8
     - 267.9, 284.8
     - 16.9
     - 42
     - 69
     - +2.240
   * - I 6
     - ``spare_126_o21ai_1_0/A2`` (126)
     - 32.8
     - 230.4, 238.6
     - 8.2
     - 32
     - 53
     - +2.157
   * - I 7
     - ``spare_130_nor2_2_0/A`` (130)
     - 67.0
     - 208.7, 260.4
     - 51.7
     - 80
     - 109
     - +1.971
   * - I 8
     - ``spare_130_nor2_2_0/B`` (130)
     - 68.7
     - 180.6, 269.1
     - 88.5
     - 121
     - 141
     - +2.143
   * - I 9
     - ``spare_130_inv_2_0/A`` (130)
     - 53.8
     - 193.3, 239.8
     - 46.5
     - 75
     - 143
     - +1.995
   * - I 10
     - ``spare_130_inv_2_1/A`` (130)
     - 58.7
     - 173.8, 236.0
     - 62.2
     - 92
     - 130
     - +2.087
   * - I 11
     - ``spare_128_mux2_2_0/S`` (128)
     - 71.6
     - 69.7, 132.6
     - 62.9
     - 93
     - 129
     - +2.187
   * - Q 0
     - ``spare_123_inv_2_1/A`` (123)
     - 85.2
     - 96.6, 141.3
     - 44.7
     - 73
     - 876 (with the new gates)
     - +1.303
   * - Q 1
     - ``spare_123_nor2_2_0/A`` (123)
     - 68.4
     - 68.9, 96.2
     - 27.3
     - 53
     - 87
     - +2.224
   * - Q 2
     - ``spare_128_o21ai_1_0/A1`` (128)
     - 46.2
     - 158.0, 180.9
     - 22.9
     - 48
     - 52
     - +2.026
   * - Q 3
     - ``spare_123_nor2_2_0/B`` (123)
     - 66.9
     - 110.1, 138.7
     - 28.6
     - 55
     - 86
     - +2.099
   * - Q 4
     - ``spare_123_o21ai_1_0/A1`` (123)
     - 71.5
     - 124.5, 143.1
     - 18.6
     - 44
     - 51
     - +2.071
   * - Q 5
     - ``spare_128_nor2_2_0/A`` (128)
     - 64.9
     - 106.9, 172.7
     - 65.8
     - 96
     - 125
     - +2.046
   * - Q 6
     - ``spare_123_o21ai_1_0/A2`` (123)
     - 88.3
     - 85.3, 128.8
     - 43.5
     - 71
     - 100
     - +2.122
   * - Q 7
     - ``spare_128_o21ai_1_0/A2`` (128)
     - 57.4
     - 79.3, 120.0
     - 40.7
     - 68
     - 70
     - +2.231
   * - Q 8
     - ``spare_128_nor2_2_0/B`` (128)
     - 72.5
     - 91.1, 140.2
     - 49.1
     - 78
     - 96
     - +2.081
   * - Q 9
     - ``spare_128_inv_2_0/A`` (128)
     - 54.6
     - 54.5, 98.9
     - 44.4
     - 72
     - 116
     - +2.219
   * - Q 10
     - ``spare_128_inv_2_1/A`` (128)
     - 48.8
     - 64.8, 110.9
     - 46.1
     - 74
     - 118
     - +2.205
   * - Q 11
     - ``spare_123_mux2_2_0/S`` (123)
     - 74.3
     - 47.5, 98.7
     - 51.2
     - 80
     - 108
     - +2.237

The distances held with margin: no register beyond 88.3 um (limit 90) and no branch longer than
88.5 um (123). The cost did not follow the length as closely. Over the 22 taps that feed only
the compare, a tap cost from nothing (I bit 4, 4 ps better) to 4.7 times the prediction (median
1.4 times), and I bit 3 lost 163 ps for
a 10 um branch, 3 ps beyond the 160 ps that the derivation allows. The derivation counts a
branch added to a net as it was, but the router routes the whole touched net again, and bit 3's
new route of 274 um loads its strength-1 flip-flop more than the old one did. The nets here had
2 ns of slack, so no path came near failing. For a net with the 0.48 ns of release 1.1, the same
growth would have left 0.3 ns. The specification keeps these figures.

The mark's tap in group 127 lies 295 um from its register, but the mark's net already ran past
that group to the inverter it drove, so it grew by 48 um (285 to 333 um), and the flag's path
kept 3.585 ns of slack (3.979 before).

The change's own paths, at slow: the port of I's bit 0 +1.253 ns and of Q's +1.303 ns (both
worst through bit 3 and bit 20 of the register), the flag's input +2.001 ns, and every new net
between +1.25 and +2.19 ns (``eco_symmetric.slack.txt``).

Frozen layers and masks
-----------------------

Sign-off's frozen check passes with release 2.0's final DEF as its start: base layers (every cell,
fill included, in its place with its master), netlist but for the 37 listed changes (34 spare
cells, the two port nets whose driver is now a spare buffer, and the mark's first inverter),
placement,
clock tree, ports, pins, pin order and outline, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` all 0. ``eco/symmetric/masks.py`` compares the two GDS
layer by layer: Metal1 to Metal5 and Via1 to Via4 changed, 27 other layers (Activ, GatPoly, Cont,
the implants, TopMetal1 and the rest) did not.

From the sign-off of the changed top in the clean-clone build:

::

    PASS  frozen       9 of 9 items passed, 61 s
            note: netlist: frozen.except allows 37 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS scene_convolver_symmetric: 32 passed; not applicable: rebuilt, faults

and from ``changed_masks.txt`` of its hand-off folder:

::

    1/0  Activ.drawing  same
    5/0  GatPoly.drawing  same
    6/0  Cont.drawing  same
    8/0  Metal1.drawing  changed  scene_convolver (VIA_Via1_XY placed) scene_convolver (VIA_Via1_YY placed)
    19/0  Via1.drawing  changed  scene_convolver (VIA_Via1_XY placed) scene_convolver (VIA_Via1_YY placed)

Findings from the reading of release 2.0
----------------------------------------

Clock pin phase margins
~~~~~~~~~~~~~~~~~~~~~~~

The integration notes gave the margins between the ``clk`` and ``cfg_clk`` pins from release
1.0: the worst hold slack between the two clocks' registers at fast, 0.165 ns from ``clk`` to
``cfg_clk`` and 0.184 ns back. ``checks/clock_phase.tcl`` measures them as that figure was made,
in one session with every corner on the final layout with its extracted wires and the functional
constraints (``make scene_convolver-clock-phase``, ``make eco-symmetric-clock-phase``). On
release 1.0's layout it gives those figures again (+0.165, +0.184, and setup +1.686 ns).

.. list-table:: Worst slack between the clocks' registers (ns)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
     - Release 2.1
   * - Hold at fast, ``clk`` to ``cfg_clk``
     - +0.165
     - +0.130
     - +0.130
   * - Hold at fast, ``cfg_clk`` to ``clk``
     - +0.184
     - +0.242
     - +0.242
   * - Hold at slow, each way
     - +0.546, +0.576
     - +0.490, +0.624
     - +0.490, +0.624
   * - Least setup, either way (slow)
     - +1.686
     - +2.724
     - +2.724
   * - Mean arrival at slow, ``clk`` and ``cfg_clk`` (ns)
     - 2.734, 2.702
     - 2.553, 2.646
     - 2.553, 2.646

Release 2.0's ``cfg_clk`` registers sit 0.09 ns after the mean of ``clk`` at slow (release 1.0:
0.03 ns before), so ``cfg_clk`` may now reach its pin at most 0.13 ns after ``clk`` and at most
0.24 ns before it. The worst hold path from ``clk`` runs from
``u_control.u_tables.host_read_data[17]``, behind its clock gate, to
``u_control.u_port.read_data[17]``. The change does not touch these paths, and release 2.1 gives
the same figures. The integration notes now give these.

The top's model check
~~~~~~~~~~~~~~~~~~~~~

The top's worst arc was 39.3 ps against 58.6 ps (``s_axil_wvalid`` hold at slow, ideal inputs;
40.6 ps against 59.8 ps with the input buffers), where release 1.0 read 8.7 ps. The view was at
fault. The layout tool, which writes the views, times the inputs of a gate that carry one signal
as switching together, and the timers that read a view take one input at a time. At the write
enable gate of ``u_control.u_port.write_data[20]`` (an ``sg13g2_a22oi_1`` with a signal and its
inverse on two inputs), the layout tool gave 69 ps where the timer gives 102 ps, so the view's
hold requirement was 39 ps larger than the extracted top's:

::

    # views session, inputs together
       0.0036    0.0747    0.0692    2.8981 ^ _08849_/Y (sg13g2_a22oi_1)
    # same session, each input alone (the timer's figure)
       0.0036    0.0884    0.1023    2.9313 ^ _08849_/Y (sg13g2_a22oi_1)

Release 1.0 had the same error on ``write_data[18]``, but a path without such a gate stood 8.5 ps
behind it, so its arc showed only 8.7 ps. The record of the model check had put that figure down
to the views' reference pins, which do not enter the view (a view written with other reference
registers was byte for byte the same). The top's views are now written with each input timed
alone (``tools/single_inputs.tcl``, as flat timing already was).

.. list-table:: Model check of the top, largest difference of any arc (ps), before and after
   :header-rows: 1

   * - Corner
     - Ideal inputs
     - With input buffers
   * - slow
     - 39.3 to 5.2
     - 40.6 to 6.5
   * - typical
     - 20.7 to 2.3
     - 21.6 to 4.0
   * - fast
     - 16.2 to 2.0
     - 16.8 to 2.9

All 636 arcs pass at every corner before and after, and none moved further from the layout. The
tile's views are written as before, since they are release 1.0's hand-off: with the setting, 108
to 128 of their table entries a corner would change, and the tile's worst compared arc would move
2.4 ps.

Reset assertion at the lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-timing`` read 0.000 ns at slow at two scan lockup latches of the top. The path is the
assertion of ``rst_n`` through the clear of the last transport flip-flop of a chain
(``u_transport.g_transport[5].stage[16]``) into the D pin of the latch before the tiles
(``scan_lockup_1_1``), whose own clear is tied off. The latch is open while ``clk`` is low. At
slow, D arrives 0.341 ns after it opens, so the timer borrows that time, sets the required time
to the arrival and shows a slack of exactly 0. The limit is the latch's closing edge, which
leaves 2.854 ns (3.195 ns of borrowing allowed). The other latch, ``scan_lockup_0_1``, borrows
0.276 ns and keeps 2.957 ns. At fast the same path arrives 1.345 ns before the latch opens, so
nothing is borrowed, and the margin to the closing edge is 4.798 ns. A ``rst_n`` budget made
3.0 ns later fails the closing edge by 0.146 ns, which confirms the margin. The latch's output goes
on to the tile's scan input, whose registers ``rst_n`` holds. Release 2.1 reads the same.
