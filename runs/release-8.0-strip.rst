Release 8.0: the strip with 64-word scene tables
================================================

Release 8.0 gives ``scene_convolver_strip`` scene tables of 64 words (specification, section Strip
derivative, Table depth). The SRAM stack was what set the height of release 7.0's strip, and the
two tables give back 108.84 um of it. This record follows the strip from its first outline with
the smaller tables to the closed layout, and compares it with release 7.0's strip and with the L.

Every figure is from the working build of the commits named, on the flow's own timing in
``func_150`` at slow (the flow reads the constraints at 6.666 ns) unless a row says otherwise.
Sign-off figures come from the strip's sign-off run on the closed layout (the build of commit
1f71a7f, whose layout is that of ecc3679 and of release 8.0, eb00858: the clean clone of release
8.0 gave the same GDS).
Release 7.0's figures are those of its clean clone (952a01d), and the L's come from the same
build as the strip's.

First outline
-------------

With the 64-word tables and release 7.0's channels the die came to 4,905.60 x 880.74 um
(4,320,558 um2). The stack was still the taller by one row, so the band over the tiles shrank from
200.34 um to 86.94 um, about the L's 90.72 um. The strip placed and routed globally with timing to
spare (setup +0.001 ns placed, +0.134 ns at global route), but global routing ended three tracks
over the adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   violation type: Horizontal congestion   bbox = (1015.2000, 813.6000) - (1022.4000, 820.8000)
   violation type: Vertical congestion     bbox = (79.2000, 504.0000) - (86.4000, 511.2000)
   violation type: Vertical congestion     bbox = (1008.0000, 777.6000) - (1015.2000, 784.8000)

Two edges lay at the band's west end, beside tile 0's north-west corner, and carried the feeder
buses (``u_feeder_2`` to ``u_feeder_5``, ``feed_sample``) that rise out of the east column and
turn east into the first transport stage. In release 7.0 the band was over twice as tall, and
these buses had room to spread. The third lay in the west column beside copy 1's corner, among the
control port's write data and address on their way from the north edge to the configuration
channel. The congestion picture showed both columns and the band's west end hot, and a band that
carries little east of tile 0.

Three changes
-------------

The die was 59,442 um2 under the limit of 4,380,000 um2. We spent it where the overflow was and
judged each change at global route:

.. list-table:: The strip's outline runs with 64-word tables, at slow in ``func_150``
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - Setup placed, global route (ns)
     - Global routing's end state
   * - 1
     - release 7.0's channels (commit 33216d4)
     - 4,905.60 x 880.74
     - +0.001, +0.134
     - 3 edges, 3 tracks
   * - 2
     - west column 80 to 100 um, band 80 to 92 um (94.50 um snapped)
     - 4,925.76 x 888.30
     - -0.377, +0.275
     - 2 edges, 2 tracks, both at the band's bottom over tile 0's west end
   * - 3
     - transport regions back to the L's half of the band (47.25 um) from release 7.0's 42 um
     - the same
     - -0.466, +0.118
     - 1 edge, 1 track, at copy 1's corner above the feeder channel's east end
   * - 4
     - feeder channel 130 to 137 um, the two rows that the stack had left under the band
       (commit 0783c81)
     - the same
     - -0.360, +0.075
     - none

Run 2 cleared the west column and the edge beside tile 0's corner. The two edges left lay in the
band's lowest rows, where the buses entered the transport regions, which release 7.0 had cut to
42 um for its 200 um band. With the band back to the L's height, the L's rule of the lower half
let the buses enter over more rows, and run 3 cleared the band. The track left over was release
7.0's last one, at copy 1's corner, where the read data of copies 1 and 2 (``x0_read``) turns from
the top of the feeder channel into the east column. Run 2 had made the band, not the stack, set
the height, so the stack had two rows to spare, and the feeder channel took them in run 4. Global
routing then ended with no edge over:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 10779 tracks on 6557 gcell edges, 4659 edges short of tracks.
   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 16. Rerouting them with the nets around the congestion, in up to 3 passes.
   PASS  scene_convolver_strip: global routing ended with no edge over the adjusted capacity

Placement is timed with ideal clocks. Its worst paths in runs 2 to 4 are the feeders (-0.360 ns in
run 4), which the tree repairs, as in release 7.0.

The worst paths of the new tables and the configuration channel
----------------------------------------------------------------

At global route of run 4 the scene-table reads have +0.435 ns at 6.666 ns. The worst runs from
table 0's ``A_DOUT[17]`` (5.47 ns after its clock pin, at a clock slew of 0.11 ns) through two
inverters to its word register, whose clock comes through the table's read gate 0.43 ns before
the macro's. Its setup of 0.32 ns, below the budget's 0.46 ns, leaves the path its slack. The
clock slews at the SRAM clock pins are 0.11 to 0.12 ns at slow, under the 0.35 ns at which the
budget takes the delay-line macro's 5.5 ns (design review, R44).

.. code-block:: text

     2    0.02    0.08    0.16    3.35 ^ clkbuf_leaf_63_clk/X (sg13g2_buf_2)
                  0.11    0.00    3.35 ^ u_control.u_tables.g_table[0].u_ram.g_words_64.u_ram/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
     1    0.01    0.07    5.47    8.82 ^ u_control.u_tables.g_table[0].u_ram.g_words_64.u_ram/A_DOUT[17] (RM_IHPSG13_1P_64x64_c2_bm_bist)
     1    0.01    0.04    0.06    8.89 v rebuffer9437/Y (sg13g2_inv_2)
     1    0.03    0.06    0.07    8.96 ^ rebuffer9438/Y (sg13g2_inv_4)
                  0.06    0.00    8.96 ^ u_control.u_tables.g_table[0].word[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                  0.43   slack (MET)

The table inputs hold by +0.118 ns at fast, the loader has +2.19 ns and the control port +2.58 ns
(their worst setup paths at slow, from the same session). The configuration channel is 90 um as
in release 7.0, and its logic, the loader and the table control, fits it at the same density.

The closed layout
-----------------

Detailed routing and the ECO stage left no violation. The reset check then failed one path of the
closed layout:

.. code-block:: text

   FAIL  scene_convolver_strip rst_n setup slow func_150: worst -0.114 ns at u_control.u_port.read_data[2]$_DFFE_PN0P_/D, through u_control.u_events.core_ready$_DFF_PN0_/RESET_B, 3 of 219 endpoints failing
        1    0.091    1.193    1.011   15.372 ^ _07794_/Y (sg13g2_a22oi_1)

``rst_n`` clears ``CORE_READY``, and the control port's read data mux carries it to a ``cfg_clk``
register within one ``clk`` period. The mux gate, an ``sg13g2_a22oi_1``, drives 91 fF, the wire from
the table control in the configuration channel up the west column to the control port's registers,
and the kit has no stronger size of it, so the ECO stage's reset repair, which only sizes cells,
passed it by. The repair now puts a buffer after such a gate for a register endpoint that still
fails after sizing (commit ecc3679), and keeps it only where the path's slack rises. It buffered
three gates of the control port's read data, and the check passes in every mode and corner, with
the worst port ``m_axis_tdata[21]`` at +0.388 ns in ``func_150``. The L's final DEF and GDS did
not change, since no register endpoint of the L fails there.

.. list-table:: The strip at placement, global route and fill, flow timing at slow (ns)
   :header-rows: 1

   * - Group
     - Placement
     - Global route
     - Fill, 150 MHz
     - Fill, 140 MHz
   * - delay-line reads
     - +0.204
     - +0.316
     - +0.314
     - +0.790
   * - scene-table reads
     - +0.419
     - +0.435
     - +0.449
     - +0.925
   * - delay-line inputs
     - +3.640
     - +3.349
     - +3.177
     - +3.653
   * - scene-table inputs
     - +3.936
     - +3.010
     - +3.150
     - +3.626
   * - input stage
     - +1.805
     - +1.110
     - +1.207
     - +1.683
   * - feeders
     - -0.360
     - +0.237
     - +0.006
     - +0.482
   * - transport
     - +1.495
     - +2.341
     - +2.403
     - +2.879
   * - feed into tiles
     - +2.536
     - +2.050
     - +2.034
     - +2.510
   * - chain hops
     - +1.117
     - +0.816
     - +0.858
     - +1.334
   * - output stage
     - +0.452
     - +0.375
     - +0.325
     - +0.801
   * - sample output
     - +2.691
     - +1.596
     - +1.996
     - +2.472
   * - loader
     - +1.430
     - +2.199
     - +1.156
     - +1.632
   * - control port
     - +2.706
     - +1.805
     - +1.814
     - +2.290

Placement is timed with ideal clocks, and its feeder path is repaired at the tree. The feeders
are the tightest group at 150 MHz, +0.006 ns after fill on the flow's own timing: the feeder's
output register in the feeder channel and the first transport register over tile 0 lie up to
1.9 mm apart (+0.099 ns in release 7.0, +0.032 ns in the L).

Sign-off of the closed layout passed every check (commit 1f71a7f's build, recorded with
``--record``): setup +0.361 ns in ``func_150`` and +0.759 ns in ``func`` at slow, hold +0.088 ns at
fast, 177.15 mW at the 150 MHz workload, a static drop of 0.192% (2.3 mV), no DRC or LVS fault.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 374 s
   PASS  ir           2 of 2 items passed, 541 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... die_area_um2=4.3756e+06 ... wire_length_um=1.1405e+06 power_mw=177.15 period_ns=7.142 setup_slack_ns=0.36102 hold_slack_ns=0.088218
   SIGNOFF PASS scene_convolver_strip: 30 passed; not applicable: frozen, rebuilt, faults, record

The bench at two depths
-----------------------

The bench takes the table depth from the same define as the top (``SCENE_TABLE_WORDS``, 256
without it), and the strip's design description adds ``test=window`` as its twelfth run
(`Verification`, section Table depth). The L's eleven runs keep release 6.0's tests and checks: a
probe that hashed every port at both ``clk`` edges gave the same hash and log for each of them on
release 6.0's RTL and bench and on this bench with the present RTL. ``git diff 0d831ba -- tb/``
holds these hunks, each for the reason given:

.. list-table::
   :header-rows: 1

   * - File, hunk
     - Change
     - Why it had to change
   * - ``scene_model.sv`` @@ -9
     - ``TABLE_WORDS`` from ``SCENE_TABLE_WORDS``, else 256
     - the one place where the bench learns the depth
   * - ``scene_model.sv`` @@ -83, -141, -266
     - the model's tables and the copies of them are ``TABLE_WORDS`` long
     - the model's tables must have the build's depth
   * - ``scene_scoreboard.sv`` @@ -187
     - a table address is mapped only below word ``TABLE_WORDS``
     - SLVERR is the expected answer above the strip's window; with 256 words the result is the old one
   * - ``scene_convolver_tb.sv`` @@ -294
     - ``window_word`` (a word modulo the depth) and ``unmapped_address`` (on from 0xA00 after 0x7FC)
     - both give the old values with 256 words, and keep the strip's fixed words and unmapped draws in range
   * - ``scene_convolver_tb.sv`` @@ -957, -981
     - words 99 to 104 of the offsets test wrapped into the window
     - they lay above the strip's window
   * - ``scene_convolver_tb.sv`` @@ -1276
     - ``test=control``'s table loops end at ``TABLE_WORDS``, its strobe words 70 to 73 and split-write words 80 to 83 are wrapped
     - the strip's ``test=control`` failed at 0xA18
   * - ``scene_convolver_tb.sv`` @@ -1661
     - ``test=window`` and its tasks
     - the strip's new run; no run of the L calls them
   * - ``scene_convolver_tb.sv`` @@ -1693, -1706
     - ``test=random`` draws its table words below ``TABLE_WORDS``, and its unmapped reads also from 0xA00 up with 64 words
     - the strip's random runs failed at 0xA60 and 0xC6C
   * - ``scene_convolver_tb.sv`` @@ -2205
     - ``window`` in the test dispatcher
     - to start the new run

Both tops keep release 7.0's rates: 100% of lines and branches, and 28 of 30 and 16 of 20 mutants
caught at each depth. The survivors are the same six at both, all listed in `Verification`
(section Results), so no new survivor needed a test. No mutant of the draw fell in the window's
decode. Six faults planted by hand in copies of the RTL (the decode's mask empty, only bit 6 or
only bit 7 of it, writes decoded without it, writes above the window that reach the table but
answer SLVERR, and the 64-word SRAM without address bit 5) each failed ``test=window`` and the
strip's ``test=random +seed=1``. Those copies are not kept.

The strip against release 7.0's and the L
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, release 8.0
     - Strip, release 7.0
     - L
     - Run
   * - Outline (um)
     - 4,925.76 x 888.30 rectangle
     - 4,905.60 x 994.14 rectangle
     - 3,913.44 x 1,844.64 bounding box, L-shaped
     - floorplan
   * - Die area
     - 4.38 mm2 (4,375,553 um2)
     - 4.88 mm2 (4,876,853 um2)
     - 4.38 mm2 (4,380,412 um2; 7.22 mm2 bounding box)
     - sign-off, specification
   * - Routed wire (sign-off), global route estimate
     - 1.141 m, 1.393 m
     - 1.158 m, 1.413 m
     - 1.059 m, 1.308 m
     - sign-off, stage log
   * - Copy 0, 1, 2 to their tiles' feed pins (um)
     - 811 and 1,446, 2,341 and 2,976, 3,751 and 4,387
     - 916 and 1,552, 2,235 and 2,871, 3,638 and 4,273
     - 341 and 629, 1,548 and 2,184, 2,940 and 3,575
     - final layouts
   * - AXI4-Lite pins to the mean of the control port's registers (um)
     - 243
     - 322
     - 75
     - final layouts
   * - Clock insertion at slow, all registers; mean of the top's ``clk`` registers
     - 3.046 to 3.373 ns; 3.228 ns
     - 2.913 to 3.299 ns; 3.126 ns
     - 2.497 to 2.681 ns; 2.605 ns
     - fill stage
   * - Skew at slow and fast
     - 0.327, 0.078 ns
     - 0.387, 0.133 ns
     - 0.184, 0.085 ns
     - fill stage
   * - Tile clock pins at slow, spread, unshared trunk
     - 1.907 to 1.927 ns, 0.019 ns, 0.660 ns
     - 1.742 to 1.760 ns, 0.017 ns, 0.520 ns
     - 1.237 to 1.274 ns, 0.037 ns, 1.056 ns
     - fill stage
   * - Clock phase margins, ``cfg_clk`` after and before ``clk``
     - 0.162 and 0.146 ns
     - 0.151 and 0.169 ns
     - 0.170 and 0.182 ns
     - clock phase checks
   * - Setup at slow, sign-off, 150 and 140 MHz
     - +0.361, +0.759 ns
     - +0.414, +0.807 ns
     - +0.236, +0.706 ns
     - sign-off
   * - Setup and hold, flow, 150 and 140 MHz
     - +0.006 and +0.335, hold +0.031 ns
     - +0.099 and +0.403, hold +0.019 ns
     - +0.032 and +0.406, hold +0.084 ns
     - ``make flow-slack``
   * - Group delay-line reads, flow, 150 and 140 MHz (ns)
     - +0.314, +0.790
     - +0.399, +0.875
     - +0.196, +0.672
     - fill stage
   * - Group scene-table reads, flow, 150 and 140 MHz (ns)
     - +0.449, +0.925
     - +0.504, +0.980
     - +0.336, +0.812
     - fill stage
   * - Group delay-line inputs, flow, 150 and 140 MHz (ns)
     - +3.177, +3.653
     - +3.012, +3.488
     - +2.748, +3.224
     - fill stage
   * - Group scene-table inputs, flow, 150 and 140 MHz (ns)
     - +3.150, +3.626
     - +3.418, +3.894
     - +3.499, +3.975
     - fill stage
   * - Group input stage, flow, 150 and 140 MHz (ns)
     - +1.207, +1.683
     - +0.714, +1.190
     - +0.786, +1.262
     - fill stage
   * - Group feeders, flow, 150 and 140 MHz (ns)
     - +0.006, +0.482
     - +0.099, +0.575
     - +0.032, +0.508
     - fill stage
   * - Group transport, flow, 150 and 140 MHz (ns)
     - +2.403, +2.879
     - +2.601, +3.077
     - +3.033, +3.509
     - fill stage
   * - Group feed into tiles, flow, 150 and 140 MHz (ns)
     - +2.034, +2.510
     - +1.846, +2.322
     - +2.251, +2.727
     - fill stage
   * - Group chain hops, flow, 150 and 140 MHz (ns)
     - +0.858, +1.334
     - +0.850, +1.326
     - +0.825, +1.301
     - fill stage
   * - Group output stage, flow, 150 and 140 MHz (ns)
     - +0.325, +0.801
     - +0.384, +0.860
     - +0.074, +0.550
     - fill stage
   * - Group sample output, flow, 150 and 140 MHz (ns)
     - +1.996, +2.472
     - +2.132, +2.608
     - +2.081, +2.557
     - fill stage
   * - Group loader, flow, 150 and 140 MHz (ns)
     - +1.156, +1.632
     - +0.962, +1.438
     - +1.248, +1.724
     - fill stage
   * - Group control port, flow, 150 and 140 MHz (ns)
     - +1.814, +2.290
     - +1.576, +2.052
     - +1.542, +2.018
     - fill stage
   * - Power, sign-off at 150 MHz; ``make power`` at 150 and 140 MHz
     - 177.15 mW; 179.42 and 167.46 mW
     - 177.80 mW; 180.12 and 168.11 mW
     - 177.42 mW; 179.71 and 167.73 mW
     - sign-off, ``make power-goals``
   * - Static drop at 150 MHz
     - 0.192% (2.3 mV)
     - 0.175% (2.1 mV)
     - 0.142% (1.7 mV)
     - sign-off
   * - Standard cells of the top (without fill)
     - 13,390
     - 13,684
     - 13,695
     - ``make cell-count``
   * - Of those: synthesis logic, repair buffers, clock tree, reset and scan enable trees, diodes, spares
     - 8,041, 2,114, 695, 283, 359, 1,639
     - 7,922, 2,333, 718, 286, 373, 1,650
     - 8,026, 2,484, 743, 281, 375, 1,496
     - ``make cell-count``
   * - Fill cells
     - 51,667
     - 80,062
     - 46,128
     - ``make cell-count``
   * - Scene-table SRAMs
     - 2 x 50,489 um2 (784.48 x 64.36 um)
     - 2 x 93,181 um2 (784.48 x 118.78 um)
     - 2 x 93,181 um2
     - Liberty, LEF
   * - Global routing, first routes; end state
     - 10,779 tracks on 6,557 edges; none over
     - 11,776 tracks on 7,348 edges; 1 edge 1 track over
     - 13,377 tracks on 8,341 edges; 4 edges 6 tracks over
     - stage logs

The smaller tables saved 113 um of stack, and with it 501,300 um2 of die (10.3%), which brings the
strip to the L's own area: 4,375,553 um2 against the L's 4,380,412 um2, and 39% less than the L's
bounding box. Of that, 59,000 um2 went back into the west column and the band, where the shorter
strip overflowed first, and 28,400 fill cells went. The scene-table reads did not move (+0.449 ns
against +0.504 ns at 150 MHz), since the 64-word macro's timing is the 256-word one's, and the
copies' pins lie at other heights against the tiles' feed pins (12, 272 and 411 um apart
against 118, 166 and 298 um), so copy 0 is 105 um nearer to tiles 0 and 1 and copies 1 and 2 are
105 to 114 um further from theirs.

What they cost: the feeders and the band have less room. The feeder group at 150 MHz fell from
+0.099 to +0.006 ns, the smallest margin of any group at either top, since the band is less than
half as tall and the buses from the feeder channel climb further to reach it. The clock tree is
about 0.1 ns deeper at slow (3.23 ns mean against 3.13 ns), because the tile clock pins now sit at
1.91 ns against 1.75 ns, and the phase margin before ``clk`` is 0.023 ns smaller (0.146 ns). Power
fell by 0.64 mW (0.4%) at sign-off, 0.46 mW of it in the clock network, whose nets are shorter on
the lower die; the macros' figure, the tiles and SRAMs together, moved by 0.02 mW. The window of the
host shrank to 64 words, which a chip's software must follow, and the L's two SRAM instance names
moved with the wrapper's generate block.


What was not done or not checked
--------------------------------

* The L's GDS is not byte for byte release 6.0's: the wrapper's generate block renamed its two
  scene-table SRAM instances, and the GDS keeps instance names as properties. Its final DEF is
  release 6.0's but for those two names, and ``make scene_convolver-equiv-release`` proves its
  netlist equal to release 6.0's (1,719 registers and clock gates paired, the two SRAMs renamed).
* The feeders' +0.006 ns at 150 MHz is the flow's own figure after fill; sign-off, on extracted
  parasitics, gives the strip +0.361 ns. No margin was held on the flow's figure.
* The reset repair's new buffering acts only on register endpoints that still fail after sizing.
  Port endpoints are left to sizing, because the repair's timer reads their budgets lower than the
  reset check does (runs, Reset assertion timing).
* The layout figures of this record are the flow's own. The strip's own checks (flat timing,
  reset timing, model check, clock phase, power, cell count, floorplan, pins and route overflow)
  ran on the closed layout in the working build before ``make signoff`` ran them again (`Release
  8.0 from a clean clone`).
