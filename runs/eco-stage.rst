ECO stage on the routed layout
==============================

The stage ``13_eco`` runs between detailed routing and fill on each level. It times the routed
database at slow and fast on its own extraction and counts the endpoints under the setup or hold
margin and the pins over a slew, capacitance or fanout limit. A layout with none of them goes on as
a plain copy. Otherwise the stage repairs hold, then setup, on the extracted parasitics, legalizes
only the new, resized and moved cells, routes again the nets whose pins changed or moved, and
checks routing, antennas, wiring and the scan chains as the routing stage does. Every change goes
to ``reports/13_eco.changes.txt``. Spare cells are held under dont_touch, and the stage stops if
they or the clock tree change. The margins are settings of the level, all 0 in these runs.

Trials
------

The trials ran with 4 threads on copies of the layout of commit 555e366, each in its own folder
under ``build/eco_dev``. On the routed tile (setup +0.009 ns at slow, hold +0.043 ns at fast) and
the routed top (+0.024 and +0.081 ns) the stage found nothing and wrote ``13_eco.odb`` byte for
byte equal to ``12_route.odb``:

::

    timing: 13_eco_before slow setup WNS 0.009 ns, TNS 0.000 ns, hold WNS 0.340 ns
    eco: before 0 endpoints under the setup margin, 0 under the hold margin, 0 slew, 0 capacitance and 0 fanout violations
    eco: nothing to repair

To give the stage work, three layouts were built from the placed databases with the repairs after
the clock tree and on the global routes turned off by margins of -10 ns. Case A turned off setup
and hold repair on the tile, case B only hold repair, and case C both on the top. Case D is the
routed tile timed against scan port budgets of half a period (``scan_in`` input delay 2.961 to
5.181 ns, ``scan_out`` output delay up to 2.371 ns), where the hold padding for the old budgets
left four scan inputs up to 0.633 ns short of setup.

.. list-table:: ECO results, before and after (setup at slow and hold at fast in ns, endpoints under the margin at either corner)
   :header-rows: 1

   * - Case
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Endpoints setup / hold
     - Cells added, resized, moved, removed
     - Nets routed again (more moved by the router)
     - Cell area (um2)
     - Run time
   * - A: tile, no repair after the tree
     - -0.393 to -0.008
     - -2.561 to -0.008
     - -0.038 to +0.002
     - 14 / 7 to 1 / 0
     - 13, 19, 0, 0
     - 70 (6)
     - 307,933 to 308,058
     - 4.5 s
   * - B: tile, no hold repair after the tree
     - +0.180 to +0.123
     - 0 to 0
     - -0.040 to +0.009
     - 0 / 8 to 0 / 0
     - 9, 1, 0, 0
     - 20 (2)
     - 308,559 to 308,648
     - 4.3 s
   * - C: top, no repair after the tree
     - +0.019 to +0.019
     - 0 to 0
     - -0.080 to +0.008
     - 0 / 98 to 0 / 0
     - 67, 17, 1, 0
     - 161 (27)
     - 3,748,527 to 3,749,128
     - 3.9 s
   * - D: routed tile, scan budgets of half a period
     - -0.633 to +0.009
     - -1.983 to 0
     - +0.056 to +0.056
     - 4 / 0 to 0 / 0
     - 0, 6, 0, 0
     - 10 (0)
     - 310,353 to 310,299
     - 3.8 s

No case had a slew, capacitance or fanout violation, and every case ended with 0 routing
violations, 0 antenna violations, 0 wiring faults and whole scan chains. The top's area counts the
tiles. Case A's log:

::

    eco: before 14 endpoints under the setup margin, 7 under the hold margin, 0 slew, 0 capacitance and 0 fanout violations
    timing: 13_eco slow setup WNS -0.008 ns, TNS -0.008 ns, hold WNS 0.234 ns
    timing: 13_eco fast setup WNS 0.608 ns, TNS 0.000 ns, hold WNS 0.002 ns
    eco: after 1 endpoints under the setup margin, 0 under the hold margin, 0 slew, 0 capacitance and 0 fanout violations
    eco: 13 cells added, 19 resized, 0 moved, 0 removed, 70 nets routed again, 6 more moved by the router, see build/eco_dev/norepair/reports/13_eco.changes.txt

The endpoint left in case A is ``pchain_out_data[1]``, 8 ps short before and after. Its flip-flop
drives 0.10 pF of wire to the output buffer 370 um away, and a larger buffer there reads worse
(-0.012 ns with ``sg13g2_buf_2``, -0.049 ns with ``sg13g2_buf_4``). On routed wires the repair
sizes cells and adds hold cells but splits no net, so such a path needs the repair after the tree,
which the flow runs. Case B, run again with 9 spare cells added, gave the same figures and left
the spares as they came in. On the top the repair moved one tie cell by 0.48 um, which the change
log lists.

What failed on the way. With setup repaired first, the setup repair was taken back whole because
it cost hold slack while hold still failed, and case A kept its -0.393 ns, so hold comes first.
Hold repair at a margin of exactly 0 also padded ends that met hold narrowly. In case A it put two
buffers ahead of the output buffers of chain outputs with 0.2 ns of setup slack, and five
endpoints ended up to 9 ps short with 167 cells added. Case D ended 7 ps short on two chain
outputs, and the top took 333 cells. The hold repair therefore aims 1 ps under the margin. A hold
margin of 0.03 ns took 200 cells in case A and 95 in case B, left case A 13 ps short on five
endpoints and case B with four endpoints under that margin (+0.024 ns at worst). Setup aims of
0.01 and 0.05 ns resized more cells in case A (23 and 29) and gained nothing. The margins stay
at 0.

Each guard of the stage was seen to fail once on a bad input in a scratch folder. A repair that
also resized a spare cell stopped the stage with ``eco: the repair changed spare cells``, one that
resized two clock buffers with ``eco: the repair changed the clock tree``, and settings without
``eco_hold_margin`` with ``eco: the settings have no eco_hold_margin``. None of them wrote
``13_eco.odb``. A repair that moved an unchanged cell by one site went through, with the cell
listed as moved and legalized.

Not run or left open. Sign-off was run on none of the repaired trial layouts, and no views or
hand-off files were written from them. On the top, the level's rule of a diode beside every cell
that a tile drives is not applied to new cells. In case C one new cell takes an input from a tile
and 29 drive tile inputs, and the routing checks do not see the tiles' gate areas. The stage makes
one round of repair, and a miss that the round leaves is reported, not retried.

In the build
------------

The stage runs in every build of both levels. On the layout of commit 6a74684 the tile came out of
routing 3 ps short at one chain output against its launch budget, and the stage closed it:

.. code-block:: text

   timing: 13_eco_before slow setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.334 ns
   eco: before 1 endpoints under the setup margin, 0 under the hold margin, 0 slew, 0 capacitance and 0 fanout violations
   timing: 13_eco slow setup WNS 0.004 ns, TNS 0.000 ns, hold WNS 0.334 ns
   eco: 0 cells added, 1 resized, 0 moved, 0 removed, 2 nets routed again, 0 more moved by the router, see build/scatter_tile/reports/13_eco.changes.txt

The change log names ``resized hold4577 sg13g2_dlygate4sd1_1 sg13g2_buf_1`` and the rerouted nets
``net4214`` and ``pchain_out_data[23]``. Hold at fast stayed at +0.045 ns. The top found nothing to
repair, and its stage output is a copy of the routed database. Both levels then passed sign-off on
this layout (runs table, sign-off rows).
