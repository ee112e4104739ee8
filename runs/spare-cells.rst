Spare cells
===========

Neither level had spare cells, so a late logic fix would have needed a new placement. Both now
carry groups of eight (two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, one ``sg13g2_nor2_2``, one
``sg13g2_mux2_2``, one ``sg13g2_buf_4`` and one ``sg13g2_sdfrbpq_1``), placed by
``flow/common/spare_cells.tcl`` in the detailed placement stage, before the clock tree. The groups
sit on an even grid over the rows that standard cells may use, away from the tiles, SRAMs and
placement blockages, and their inputs are tied low by two ``sg13g2_tielo`` cells a group (eight
inputs each, the fanout limit). The flip-flop's clock pin is on ``clk``. The specification's Spare
cells section gives the names and counts.

From the stage logs of the layout of 6a74684:

.. code-block:: text

   spares: 192 cells in 24 groups (...), 48 tie cells, about 144 um apart       (scatter_tile)
   spares: 128 cells in 16 groups (...), 32 tie cells, about 202 um apart       (scene_convolver)
   clock tree: 14_fill slow 2217 flip-flops, ...                                (2193 + 24 spares)

.. list-table:: Before (layout of 555e366) and after (layout of 6a74684)
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Spare cells and their tie cells
     - 0
     - 192 and 48
     - 0
     - 128 and 32
   * - Placed cells without fill (final DEF)
     - 19,794
     - 20,069
     - 12,569
     - 12,739
   * - Cell area, sign-off (um2)
     - 310,353
     - 314,610
     - 208,533
     - 215,449
   * - Setup slack at slow, sign-off (ns)
     - +0.120
     - +0.125
     - +0.080
     - +0.514
   * - Hold slack, sign-off (ns)
     - +0.057
     - +0.040
     - +0.092
     - +0.067

The spares are 1.0% of the tile's placed cells and 1.0% of the top's. The other changes of the
same rebuild (the scan hop budgets, the scan order, the top's reset trees) moved the slack and
area figures too, so the table does not separate their effects. A first trial with the spares,
the scan order and the new scan budgets alone, before the reset trees, gave the top +0.127 ns and
+0.090 ns at sign-off.

Three things failed on the way. The first tie cells shared their names with their nets
(``spare_00_tie_0``), and the netlist that sign-off writes from the DEF could not be read back
(a cell and a signal of one name), so rtl, structure, equiv, crossings, power, ir and gatesim
stopped and parasitics counted 48 nets without parasitics. The nets are now named
``spare_GG_low_N``. The stage scripts that detailed placement sources were missing from its make
dependencies, so the renamed nets did not reach the layout until they were added. The own checks
counted the spare flip-flops as scan flip-flops on no chain, so the flow's chain check, the
floorplan check and the scan harness leave out ``spare_*``.

Sign-off's structure check names none of the spares (tied inputs, unconnected outputs), so no
``[[allow]]`` entry was needed, and equivalence with the synthesized netlist passes with them.
The gates and tie cells are marked do-not-touch, and the ECO stage also holds them and stops if a
repair changes one. Not checked: that every spare is reachable by a short metal-only change, which
only a trial change would show.
