Placed cells by class
=====================

The scene convolver places six copies of the hardened ``scatter_tile`` and five SRAMs in its top,
``scene_convolver``. ``make cell-count`` counts the placed cells of each level from its final DEF
and writes the tables to ``$(BUILD)/cell_count/cell_count.txt``. The script,
``checks/cell_count.tcl``, reads the COMPONENTS section of ``final.def`` as text, the instances of
``synth.v`` and the class of each master from the kit's cell and SRAM LEF and the tile's LEF view.
Over all levels the tile is counted once for each of its instances at the top. The counts below
come from the release 1.0 build (commit 16119ac). Its final DEF and netlist of both levels are
byte for byte equal to those of the clean-clone build of that commit.

How a cell gets its class
-------------------------

Each cell is judged by its instance name and its master together, and a cell that no rule takes
fails the count with its name. The rules, in the order they apply:

- Fill: a master of LEF class ``CORE SPACER`` (fill and decap) named ``FILLER_*``, as the fill
  stage names them. The levels use fill cells only.
- Antenna diodes: ``CORE ANTENNACELL`` named ``diode_*`` (the top's diodes at the tiles' pins and
  at the cells that tiles drive) or ``ANTENNA_*`` (antenna repair on the global routes).
- Tap and well cells: a master of class ``CORE WELLTAP`` or ``ENDCAP``. The kit's cell LEF has
  none, so the class is empty at both levels.
- Macros: class ``BLOCK``, with the same name and master in the synthesized netlist.
- Spare cells: ``spare_GG_KIND_N`` with master ``sg13g2_KIND``. Their own ``spare_GG_tie_N``
  tie-low cells count with them and are shown on a line of their own.
- Tie cells: any other ``sg13g2_tielo`` or ``sg13g2_tiehi``. The tie fanout repair gives every
  tied pin its own tie cell and names it after its load (``u_tile_0_12``), so the name says nothing
  here. The tie-high cells of the scan lockup latches' clears count here too.
- Clock tree: ``clkbuf_*`` with a buffer or inverter master.
- Buffers and inverters of repair: ``rebuffer``, ``hold``, ``fanout``, ``load_slew``, ``input`` and
  ``output`` with a number, on a buffer, inverter or delay cell. The last two are the port buffers.
- Logic rebuilt by repair: ``remapN``, on a combinational cell. These cells replace synthesized
  gates whose names are gone.
- Reset and scan enable trees: the buffers that the top's own scripts insert
  (``register_reset_*``, ``config_reset_*``, ``tile_reset_*``, ``scan_enable_port``).
- Scan lockup latches: ``scan_lockup_N`` and ``scan_lockup_N_S`` on a latch.
- Logic from synthesis: a name from ``synth.v`` on a master of the same function. The drive
  strength may differ (resizing), and a flip-flop may have become its scan version
  (``sg13g2_dfrbpq_2`` to ``sg13g2_sdfrbpq_1``). A cell that the DEF marks ``SOURCE TIMING``,
  made by repair, is never taken as synthesized logic.

The last two classes and the rebuilt logic were not in the list of classes we started from. They
are cells that the flow adds for reasons other than timing or electrical repair, and putting them
into a neighbouring class would have hidden them.

Counts
------

From ``build/cell_count/cell_count.txt``:

.. code-block:: text

   scatter_tile: build/scatter_tile/final.def, 17535 instances in synth.v
   Standard cells                        20,069
   scene_convolver: build/scene_convolver/final.def, 8288 instances in synth.v
   Standard cells                                 12,728
   All levels: scene_convolver with 6 scatter_tile instances; macros are the top's
   Class                                          scatter_tile  scatter_tile x 6  scene_convolver  All levels
   Standard cells                                       20,069           120,414           12,728     133,142
   PASS  every placed cell is in a class

.. list-table:: Placed cells of the release 1.0 build (commit 16119ac)
   :header-rows: 1

   * - Class
     - ``scatter_tile``
     - ``scene_convolver``
     - All levels (six tiles and the top)
   * - Logic from synthesis
     - 16,655
     - 7,941
     - 107,871
   * - Logic rebuilt by repair
     - 256
     - 62
     - 1,598
   * - Buffers and inverters of repair
     - 2,467
     - 2,079
     - 16,881
   * - Clock tree buffers
     - 427
     - 637
     - 3,199
   * - Reset and scan enable trees
     - 0
     - 260
     - 260
   * - Scan lockup latches
     - 4
     - 12
     - 36
   * - Tie cells
     - 4
     - 1,201
     - 1,225
   * - Tap and well cells (none in the kit)
     - 0
     - 0
     - 0
   * - Antenna diodes
     - 16
     - 376
     - 472
   * - Spare cells with their tie cells
     - 240 (192 and 48)
     - 160 (128 and 32)
     - 1,600 (1,280 and 320)
   * - **Standard cells**
     - **20,069**
     - **12,728**
     - **133,142**
   * - Fill
     - 21,236
     - 47,898
     - 175,314
   * - Standard cells with fill
     - 41,305
     - 60,626
     - 308,456
   * - Macros, counted apart
     - 0
     - 11 (5 SRAMs, 6 tiles)
     - 11

Of the buffers and inverters of repair, 517 in the tile and 677 at the top are named ``hold``,
1,729 and 1,059 ``rebuffer``, 78 and 185 ``fanout`` or ``load_slew``, and 143 and 158 are port
buffers. Of the logic from synthesis, 2,193 tile cells and 1,664 top cells are scan flip-flops,
and 150 and 83 other cells were resized under their names. The flow removed 880 of the tile's
17,535 synthesized cells and 336 of the top's 8,277 standard cells, most of them buffers and
inverters. The scan stitch took out the cells that fed only the RTL's constant scan outputs (381
and 293 cells by the stage logs, the stitch's own tie cell among them), and repair the rest. Of the top's tie cells,
1,082 tie SRAM pins, 108 the first tile's partial-sum inputs, 10 the lockup latches' clears and one
the input of a repair buffer.

Against the plan and the README
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - All levels
   * - Planned
     - about 18,000
     - about 11,000
     - about 119,000
   * - Synthesized standard cells (``synth.v``)
     - 17,535
     - 8,277
     - 113,487
   * - Logic cells, sign-off report
     - 16,972
     - 8,113
     - 109,945
   * - Placed standard cells, without fill (this count)
     - 20,069 (+11.5% on the plan)
     - 12,728 (+15.7%)
     - 133,142 (+11.9%)

The placed counts lie within the goal of 1.5 times the plan at every level (27,000, 16,500 and
178,500). The README's cell row gives the synthesized figures for the tile and top next to the
sign-off report's figure over all levels, 109,945, which is six times 16,972 plus 8,113. The
synthesized figures give 113,487 over all levels instead.

What is uncertain
-----------------

- The split of the repair's buffers is taken from the names alone. ``rebuffer`` cells come from
  setup repair and may also come from electrical repair, and 22 of the tile's port buffers and 72
  of the top's are delay cells, which most likely hold repair made of them under their names. The
  lines under that class therefore show names, not the repair that made each cell.
- 23 of the top's 62 rebuilt cells were already in the placed DEF. We did not find out whether they
  come from the repair stage or from timing-driven placement.
- Buffers, inverters, delay cells and latches are known by the kit's master names, not from the
  Liberty functions, and the scan version of a flip-flop by the kit's ``sdf`` prefix.
- The sign-off report counts logic cells by rules of its own. This count does not reproduce its
  16,972 and 8,113, and the plan's figures do not say which cells they include.
- ``make cell-count-fault`` renames one synthesized cell of the tile and gives one clock tree
  buffer a NAND master, in a copy of the DEF. The count failed and named both cells. The target
  now also requires that these two are the only failures, and fails when a level named in
  ``CELL_COUNT_FAULT_EXTRA`` gets an unplanted cell renamed (`Verification`, section Planted
  faults).
