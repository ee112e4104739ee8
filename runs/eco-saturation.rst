Release 1.1 change: the SATURATED flag
======================================

Release 1.1 adds ``EVENTS.SATURATED`` (interface, section Registers) as a change on release 1.0's
routed and filled top level, built by ``make eco-saturation-handoff``. The figures below come
from the build of commit 3d17999 and the sign-off run recorded from it in ``runs/signoff.csv``. The RTL, document and bench changes are patches in ``eco/saturation/`` that make applies
to a copy of the sources. ``eco/saturation/find_nets.py`` finds the nets that the change needs
in the released netlist by their function, and ``eco/saturation/layout.tcl`` makes the change on
``build/scene_convolver/final.odb``. The tile is not touched.

The function
------------

The patched RTL adds two registers. ``u_output.saturated`` is captured at E19, beside the output
register, when ``word_valid[18]`` is high and the shifted and rounded I or Q lies outside 12 bits.
``u_control.u_events.flags[3]`` is the sticky flag, set from that mark at E20 and cleared by a
write of 1 to bit 4 of ``EVENTS``, with the event winning, as for the other flags. Bit 4 of the
read data takes the flag when ``EVENTS`` is read. Synthesis of the patched RTL gives 8,398 cells
against release 1.0's 8,277, and the equivalence check compares the changed layout with it.

The released netlist names its registers but not its gates, so the nets are found by simulation:
random values on every register output, the gates evaluated from the kit's Liberty functions, and
each net compared with the function of a role on 8,192 vectors. Equivalence with the patched
synthesis then proves the choice.

.. list-table:: Nets found by function
   :header-rows: 1

   * - Role
     - Function
     - Nets (the one used first)
   * - ``high_i_n``, ``high_q_n``
     - not (above 2047 and ``word_valid[18]``)
     - ``_06999_``, ``_06977_``; ``_07131_``, ``_07098_``
   * - ``low_i_n``, ``low_q_n``
     - below -2048 or not ``word_valid[18]``
     - ``_06972_``, ``_06998_``; ``_07122_``, ``_07093_``
   * - ``valid_n``
     - not ``word_valid[18]``
     - ``_01173_``
   * - ``accept``, ``is_events``
     - control port in ACCEPT; address is ``EVENTS``
     - ``net1264``, ``_01136_``; ``_01155_``
   * - ``clear_now``
     - events request, not done, byte 0 strobed
     - ``_01701_``

Mapping
-------

.. list-table::
   :header-rows: 1

   * - Gate
     - Cell
     - Inputs and output
   * - Saturation mark register
     - new ``u_output.saturated$_DFF_PN0_`` (sg13g2_sdfrbpq_2)
     - D from the mark gate, clock leaf of ``m_axis_tvalid``'s register, ``rst_n`` leaf, scan
       enable leaf, scan input from ``odd_i[9]``; its output also feeds ``even_i[9]``'s scan input
   * - Mark: neither below
     - new ``eco_saturation_low`` (nor2)
     - ``low_i_n``, ``low_q_n``
   * - Mark: neither above
     - new ``eco_saturation_high`` (and2)
     - ``high_i_n``, ``high_q_n``
   * - Mark
     - new ``eco_saturation_mark`` (o21ai)
     - ``valid_n``, the two above
   * - Mark along the band and up the arm
     - ``buf_4`` of spare groups 8, 6, 4, 2 and 12
     - a chain from the mark register to group 15
   * - Clear of bit 4 (inverted)
     - group 15 ``nand2_2_0``
     - ``clear_now``, ``write_data[4]``
   * - Flag kept
     - group 15 ``mux2_2_0``
     - the flag where not cleared, else the tie
   * - Flag set or kept
     - group 15 ``inv_2_0``, ``inv_2_1``, ``nand2_2_1``
     - the mark from group 12, the kept flag
   * - Flag register
     - group 15 ``sdfrbpq_1_0``
     - its tree clock, ``rst_n`` leaf; scan input and enable stay tied
   * - ``EVENTS`` read
     - group 14 ``nand2_2_0``, ``nor2_2_0``, ``nand2_2_1``
     - ``accept``, ``is_events``, ``access_write``, ``core_ready``
   * - Read data bit 4
     - group 14 ``mux2_2_0``
     - the flag on an ``EVENTS`` read, else the register's old D net

The D pin of ``u_control.u_port.read_data[4]`` moves to the group 14 mux, and the scan input of
``u_output.even_i[9]`` to the mark register, which thereby joins scan chain 2 (418 flip-flops
against 417). The tie nets
``spare_02_low_1``, ``spare_04_low_1``, ``spare_06_low_1``, ``spare_08_low_1``,
``spare_12_low_1``, ``spare_14_low_0``, ``spare_14_low_1``, ``spare_15_low_0`` and
``spare_15_low_1`` lose the inputs that the change uses and keep their other loads.

What failed on the way
----------------------

The change was meant to be metal-only, with the mark made by spare group 8 and its flip-flop. That
group lies at (3537, 914) um, 570 to 880 um from the drivers of the saturation nets beside the
output stage at x = 3,870 um. Those nets arrive about 8.6 ns after the clock edge at slow, and the
mark register must capture them by 9.27 ns, so the wire to group 8 alone used up the margin. Three
attempts, each a full run of the script in the working copy before commit 96b5dee, with the mark in
spare group 8. The committed script still holds that mapping, and ``ECO_MARK=spares`` selects it
with attempt 2's choice of nets (rerun at commit 813b455: -0.437 and -1.270 ns again).

Attempt 4 takes the gates out of the mark path that the flip-flop can do itself. The spare
flip-flop has a scan multiplexer in front of it (Q takes SCD when SCE is high, else D), and it is on
no chain, so its scan pins are free. Spare group 8's nor2 of ``low_i_n`` and ``low_q_n`` drives SCE,
its nand2 of ``high_i_n`` and ``high_q_n`` drives SCD, and ``valid`` goes to D: when neither
component is below range the flip-flop takes the high side, and otherwise ``valid``. That leaves
one gate between each found net and the register, where attempts 1 to 3 had three or four.
``ECO_MARK=select`` selects it (run on the build of commit e19376a). The low side then met setup
(+0.129 ns through SCE). The high side did not, since ``high_q_n`` has only inverters of strength 1
as drivers and its 600 um branch takes 0.69 ns, and that branch's load also broke the output
register's own path (``m_axis_tdata[14]``, -0.187 ns). That second miss holds for any mapping of
the mark at group 8: the Q side's high saturation reaches the spares only through ``high_q_n`` or
its inverse, whose drivers are two strength-1 inverters with 0.48 and 0.56 ns of slack to the
output register, and a 600 um branch costs either of them more than that:

.. list-table:: Metal-only attempts, flow timing after the change at slow
   :header-rows: 1

   * - Attempt
     - What changed
     - Setup WNS
     - TNS
     - Worst path
   * - 1
     - nets with the driver nearest group 8
     - -0.592
     - -1.741
     - ``low_q_n`` by its inv_1: 0.57 ns to group 8
   * - 2
     - nets with the strongest driver (inv_2 where there is one)
     - -0.437
     - -1.270
     - ``high_q_n`` by an inv_1, 0.70 ns
   * - 3
     - as 2, with the changed nets routed on Metal4 and Metal5
     - -0.489
     - -1.511
     - the same, and 78 other nets moved by the router
   * - 4
     - as 2, with the flip-flop's scan multiplexer as the last gate
     - -0.289
     - -1.097
     - ``high_q_n`` by an inv_1, 0.69 ns, into the nand2 and SCD
   * - Final
     - the mark's register (a scan flip-flop) and three gates as new cells beside the output stage
     - +0.252
     - 0
     - the mark path itself

A fifth approach was judged on release 1.0's netlist without a layout run. The pair sum and the
shift hold from E18 to E20, so the flag could be set at E20 straight from the saturation of the
held sum, qualified by ``m_axis_tvalid``, over a two-cycle path to spare group 15, with no mark
register at all. That needs the saturation terms without ``word_valid[18]``, which is low at E20.
The net search finds no such net for I or Q (``find_nets: ungated above_i or its inverse: no
net``), because synthesis folded the valid term into the comparators' last gates. The inputs of
those gates carry the ungated terms, but they are driven by single-strength gates with 0.48 to
0.64 ns of slack to the output register. ``make eco-saturation-tap-load`` times the output
register at slow with 100 fF more on each of them, about what a 500 um branch to spare group 8 and
a spare's input add, each in a session of its own (build of commit e19376a):

.. code-block:: text

   tap load: _06975_ from _13538_/X (sg13g2_and2_1), slack 0.572 ns, with 100 fF more -0.117 ns, fails
   tap load: _06905_ from _13468_/Y (sg13g2_nor2_1), slack 0.576 ns, with 100 fF more -0.744 ns, fails
   tap load: _06967_ from _13530_/Y (sg13g2_nor4_1), slack 0.568 ns, with 100 fF more -1.810 ns, fails
   tap load: _06934_ from _13497_/Y (sg13g2_inv_1), slack 0.637 ns, with 100 fF more 0.089 ns

Seven of the eight taps break the output register's setup, and a buffer at the tap would be a new
cell. The approach therefore adds cells as well, and it was not built.

The final run adds four cells, so the target of a metal-only change is missed and stands in
``signoff/pending``. They go into room made by taking out the fill cells within 24 um, after
which the fill cells that they do not overlap go back as they were: seven fill cells are gone, two
new ones fill the gaps. The script also met two smaller faults: the spare cells carry dont_touch,
which it lifts for the edit, and a tie net whose every load the change takes would be left
driving nothing, so such a net goes and its tie cell stays as an unconnected spare (none in the
final run). A first final run made the mark register a plain flip-flop, and the floorplan and scan
check failed it (``scan/flops: 1664 scan flip-flops, 1 plain``). It is now a scan flip-flop on a
chain of the output stage, which cost 0.05 ns of the mark path's slack.

The frozen check names no tie net and no fill cell as a change, and it refuses an exception that
matches no change, so the tie nets and the seven fill cells are not in the configuration's
``except`` list. The list holds the four new cells, the fifteen spare cells used and
``read_data[4]`` and ``even_i[9]``, whose pins moved.

Routing and masks
-----------------

Only the changed nets were routed again: 19 new nets and 26 existing ones (45 by sign-off's count)
that gained or lost a pin (the found nets, two reset leaves, the clock and scan enable leaves of the
mark register, the chain link and the read data net). The router moved no other net, and the changed
nets are clean in the router's checks and the antenna check. ``eco/saturation/masks.py`` compares
the two GDS cell by cell. The changed layers are Metal1 to Metal5 and Via1 to Via4, from the
rerouted nets, and Activ, GatPoly, Cont, NWell, pSD and the cell outline layer, from the four new
cells, the seven fill cells taken out and the two put in. TopVia1, TopMetal1 and every other layer
are the same. The list is ``changed_masks.txt`` in the hand-off folder. The block carries no metal
fill of its own (the chip fills), so the refill after the change is that of the fill cells above.

Timing before and after
-----------------------

.. list-table:: Sign-off of the changed top (``signoff run signoff/scene_convolver_saturation.toml``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at slow
     - +0.514
     - +0.514
   * - Hold slack at fast
     - +0.067
     - +0.067
   * - Mark path (shift register to the mark register), flow timing at slow
     - (none)
     - +0.252
   * - Mark along the band to the flag, flow timing at slow
     - (none)
     - +3.857
   * - Flag clear path, flow timing: setup at slow, hold at fast (``write_data[4]`` to the flag)
     - (none)
     - +4.016, +0.217
   * - Power at full load, typical corner
     - 188.08 mW
     - 188.11 mW
   * - Static IR drop
     - 0.126%
     - 0.126%
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 96.7%, 85%
     - 100%, 100%, 96.7%, 85%
   * - Logic cells of the top, and over all levels (sign-off's count)
     - 8,113, 109,945
     - 8,192, 110,024
   * - Cells added, removed, moved, nets routed again (sign-off's frozen check)
     - (none)
     - 4, 0, 0, 45

Sign-off reads the older standard-cell Liberty and finds the mark path better than the flow does,
so its worst paths and both slacks stay those of release 1.0. The sign-off of the changed top
(``signoff run signoff/scene_convolver_saturation.toml --record``, 11.2 minutes) passed 30 checks,
among them DRC, LVS, antennas, grid, IR drop, routing, placement, structure, crossings, frozen,
equivalence with the patched synthesis, the RTL check, the bench with ``test=saturation`` on the
RTL and both netlists, coverage and mutants. Its verdict is SIGNOFF OPEN, since the goal of no
added cell stands in ``signoff/pending``:

.. code-block:: text

   OPEN  goals        5 of 6 items passed, 0 s
           fail cells_added: 4 (at most 0) [open: 4 new cells (the saturation mark's register and ...
   SIGNOFF OPEN scene_convolver_saturation (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The same holds for the release bars, which fail an open item.

Own checks on the changed top
-----------------------------

``make signoff`` runs the release's own checks on the changed top too, each in folders of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the changed top
   * - Floorplan and scan targets (``make eco-saturation-floorplan-check``)
     - 32 of 32; chains of 417, 417, 418 and 413 flip-flops
   * - Scan shift (``make eco-saturation-scan-sim``)
     - 4 chains, 14,823 flip-flops, every bit intact
   * - Block views against extracted timing (``make eco-saturation-model-check``)
     - 636 of 636 arcs at each corner and condition
   * - Reset assertion (``make eco-saturation-reset-timing``)
     - 10 of 10 at slow and at fast
   * - Four-state run of the patched bench (``make eco-saturation-xprop``)
     - passed
   * - Flat timing (``make eco-saturation-flat-timing``)
     - slow 11 of 11, fast 11 of 11

Flat and model-based timing agree on every path at both corners, and both agree with the change's
own timing run (fast setup 0.967 ns in all three). These figures come from the clean clone of
commit e19376a (`Release 1.1 from a clean clone`).

The first cut of release 1.1 (commit 0085bcd) missed the comparison with the change's own run at
fast: setup 1.040 ns flat against 0.967 ns in the run, 73 ps apart against a limit of 50 ps. Both
worst paths end at ``scan_out[0]``, whose functional budget counts from the register nearest the
mean clock arrival. The hand-off constraints, which the flat run reads, resolved that register in
a session with the slow corner alone, and the change's run in one with slow and fast together,
which takes the register nearest the mean at both. With the mark's register added, the slow-only
choice moved from ``u_control.u_loader.pchain_data[14]/CLK`` to ``u_output.m_axis_tdata[8]/CLK``,
whose clock comes 63 ps later at fast. In release 1.0 both sessions chose registers that agreed
within 10 ps.

The fix is in the change's hand-off alone: ``make`` writes its constraints with
``HANDOFF_REFERENCE=layout``, so they are resolved at slow and fast together, as the layout's own
runs are. The functional constraints now refer the ``clk`` budgets to
``u_feeder_2.x0_read[13]/CLK`` and the ``cfg_clk`` budgets to ``u_control.u_port.address[6]/CLK``.
Release 1.0's hand-off is still resolved at slow alone, and its files are the same byte for byte,
so that a rebuild of release 1.0 gives the constraints that were handed over. With several corners
loaded the timer writes the slow library's name on each driving cell, which a timer at another
corner cannot find (the first trial failed the fast flat run and the reset check on it), so the
hand-off takes the name out. Its own check reads both hand-off files cleanly at slow, typical and
fast.
