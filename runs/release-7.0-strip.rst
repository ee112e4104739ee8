Release 7.0: the strip derivative
=================================

Release 7.0 adds ``scene_convolver_strip``, the top level of release 6.0 in a rectangle for a chip
slot of at most 5,000 x 1,000 um (specification, section Strip derivative). It takes release 6.0's
RTL, bench and tile unchanged and has a floorplan, macro and pin script of its own. This record
follows the strip from its first outline to the closed layout, and compares it with the L.

Every figure is from the working build of the commits named, all on the flow's own timing in
``func_150`` at slow (the flow reads the constraints at 6.666 ns) unless a row says otherwise.
"Sign-off" figures come from the strip's sign-off run on the closed layout (commit 68f3bb1).
The L's figures come from the same build, whose L and tile rebuilt release 6.0's GDS byte for byte
after every change to the shared flow (tile 806325da..., L c60ecd6b...).

First outline
-------------

The first outline (commit 1d28af9) was 4,845.60 x 982.80 um: the L's arm turned into an SRAM region
at the west end with the arm's channels, a 100 um east column to tile 0 and the L's 80 um output
strip, with the clocks and resets over the mean of the tile clock pins as in the L. The SRAM stack
(967.68 um) and not the tile row sets the height, so the band is 189 um tall, against 83 um in the
L.

Placement failed at the spare groups: ``no place of unit transport reaches its 280 unserved
registers``. A group whose place falls in a transport region moves up past it, and the L's regions
cover the lower half of the band, here 94 um. Moved so far, a group no longer reached the registers
it was placed for. The regions now keep the L's 42 um (``transport_region_height``), and the
strip placed with setup +0.026 ns and hold +0.024 ns. The tightest groups were the feeders
(+0.026 ns), the output stage (+0.242), the delay-line reads (+0.260) and the scene-table reads
(+0.477).

The tile clock pins
-------------------

Global routing then stopped the flow:

.. code-block:: text

   clock tree: 11_global_route slow block clock pins 2.011 to 2.195 ns, spread 0.184 ns, unshared trunk at most 1.648 ns (u_tile_2/clk and u_tile_3/clk)
   Error: global_route.tcl, 48 clock tree: slow block clock pin spread 0.184 ns over 0.15

The tree had met the spread at 0.036 ns on its own estimate. The strip's registers lie up to
3.7 mm from the root, against 2.8 mm in the L, so the tree is 0.7 ns deeper (3.33 ns mean at
slow, against 2.61), and the tiles, whose model adds 1.27 ns inside, need their pins at 2.0 ns
instead of 1.25. The tree builder gave each tile pin a branch of its own, padded with weak buffers
over up to 4.8 mm of trunk. Tile 1's path came 0.16 ns later on the global routes than on the
estimate, 10 to 40 ps at each of twelve stages of long trunk, while tiles 4 and 5 east of the root
moved by 0.02 ns. We tried four changes, judged at global route:

.. list-table:: Tile clock pin spread at slow (limit 0.15 ns)
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
     - Detailed route
   * - 1
     - first outline, clock over the tiles' mean
     - 0.036
     - 0.184
     - (stopped)
   * - 2
     - clocks at the die's middle, 0.24 ns less insertion (and a 120 um east column, a 100 um
       output strip)
     - 0.037
     - 0.209
     - (stopped)
   * - 3
     - and the clock routed on Metal4 and Metal5
     - 0.037
     - 0.120
     - 0.155 (stopped)
   * - 4
     - and the six tile pins on one buffer
     - 0.014
     - 0.067
     - 0.021
   * - 5
     - the same after ``rst_n`` moved; the tree builder copied the buffer
     - 0.050
     - 0.187
     - (stopped)
   * - 6
     - and the buffer may not be copied (``-no_gate_clones``)
     - 0.010
     - 0.075
     - 0.046

Clocks at the middle shortened the tree but not the tiles' padding. Routing the clock on Metal4
and Metal5, whose resistance is a quarter of Metal2's, took most of the estimate's error away. One
buffer for the six tile pins, in the band over the middle of the row, lets the tree builder delay
them on one shared way and build a short tree along the band behind it, so that the pins part
0.69 ns before they arrive instead of 1.5 ns. Left free, the tree builder copied that buffer into
two and hung the copies on branches that parted 1.5 ns before the pins (run 5), so the buffer is
now kept whole. On the closed layout the spread is 0.017 ns and the unshared trunk 0.520 ns.

The reset and the outline
-------------------------

With the clocks and ``rst_n`` at the die's middle, the top's reset assertion repair left
``m_axis_tdata[9]`` at -0.267 ns by its own measure (the ECO stage's, at its 0.10 ns margin).
The path from the port runs 2.4 mm to the output strip, against 2.0 mm in the L. ``rst_n`` moved
over tile 3's reset pin, 1.6 mm from the strip, and the last run's repair ended at +0.105 ns.
``make reset-timing-strip`` measures +0.515 ns at ``m_axis_tdata[17]`` in ``func_150`` at slow
on the closed layout, and passes every register, SRAM pin and port in all three modes.

Global routing overflowed in three places of the first outline: the east column where the
feeder outputs rise to the band (9 tracks on 8 edges, at x 792), the output strip where the partial
sums come in (at x 4,766 to 4,838) and, once those were wider, the corner of delay-line copy 1.

.. list-table:: Global routing's end state (edges over the adjusted capacity)
   :header-rows: 1

   * - Run
     - Change
     - Die (um)
     - End state
     - Setup, hold (ns)
   * - 6
     - the clock runs above (east column 120 um and output strip 100 um since run 2)
     - 4,885.92 x 982.80
     - 4 edges, 4 tracks, at copy 1's east end
     - +0.167, +0.201
   * - 7
     - east column 140 um
     - 4,905.60 x 982.80
     - 1 edge, 1 track (x 792, y 605)
     - +0.180, +0.135
   * - 8
     - 8 um keep-out east of each SRAM
     - the same
     - 1 edge, 1 track, inside the feeder channel (x 497, y 583)
     - +0.028, +0.165
   * - 9
     - no keep-out, feeder channel 120 to 130 um
     - 4,905.60 x 994.14
     - 1 edge, 1 track (x 821, y 648)
     - +0.099, +0.123
   * - 10
     - Metal2 reserve 0.65 to 0.55
     - the same
     - 1 edge, 1 track, capacity 4 at copy 1's corner
     - +0.124, +0.099
   * - 11
     - and the keep-out again
     - the same
     - the same edge; reset repair -0.383 ns
     - +0.199, +0.067

Runs 8, 10 and 11 were taken back, since each moved the last track without clearing it, and the
keep-out cost the reset paths. Run 9 is the closed layout. Its last global route leaves one gcell
edge one track over the adjusted capacity, with free tracks, and detailed routing is clean
(0 violations, and 0 in sign-off's routing and DRC). ``make route-overflow`` fails on it, and
``signoff/pending`` lists it.

The congestion picture (``make scene_convolver_strip-congestion-image``, the stage's DEF routed
again globally under the heat map) shows the hot places along the delay-line copies' east ends and
around the foot, where every feeder output turns north to the band, and a band that carries little
east of tile 0:

.. image:: ../doc/images/scene_convolver_strip_congestion-7.0.png
   :width: 800

The closed layout
-----------------

.. list-table:: The strip at placement, global route and fill, flow timing at slow (ns)
   :header-rows: 1

   * - Group
     - Placement
     - Global route
     - Fill, 150 MHz
     - Fill, 140 MHz
   * - delay-line reads
     - +0.293
     - +0.452
     - +0.399
     - +0.875
   * - scene-table reads
     - +0.422
     - +0.516
     - +0.504
     - +0.980
   * - feeders
     - -0.018
     - +0.434
     - +0.099
     - +0.575
   * - transport
     - +1.819
     - +2.653
     - +2.601
     - +3.077
   * - feed into tiles
     - +2.244
     - +2.071
     - +1.846
     - +2.322
   * - chain hops
     - +0.830
     - +0.816
     - +0.850
     - +1.326
   * - output stage
     - +0.148
     - +0.385
     - +0.384
     - +0.860
   * - sample output
     - +2.665
     - +2.021
     - +2.132
     - +2.608
   * - loader
     - +0.783
     - +1.853
     - +0.962
     - +1.438
   * - control port
     - +2.812
     - +1.578
     - +1.576
     - +2.052

Placement is timed with ideal clocks, and its feeder path is repaired at the tree. Sign-off of the
strip passed every check but the record of its first run: setup +0.414 ns in ``func_150`` and
+0.807 ns in ``func`` at slow, hold +0.082 ns at fast, 177.80 mW at the 150 MHz workload, a static
drop of 0.175% (2.1 mV), no DRC or LVS fault.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 171 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  goals        14 of 14 items passed, 0 s
   figures: ... die_area_um2=4.8769e+06 ... wire_length_um=1.1583e+06 power_mw=177.8 period_ns=7.142 setup_slack_ns=0.41355 hold_slack_ns=0.081979

The strip against the L
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip
     - L
     - Run
   * - Outline (um)
     - 4,905.60 x 994.14 rectangle
     - 3,913.44 x 1,844.64 bounding box, L-shaped
     - floorplan
   * - Die area
     - 4.88 mm2
     - 4.38 mm2 (7.22 mm2 bounding box)
     - sign-off, specification
   * - Routed wire (sign-off), global route estimate
     - 1.158 m, 1.413 m
     - 1.059 m, 1.308 m
     - sign-off, stage log
   * - Copy 0, 1, 2 to their tiles' feed pins (um)
     - 916 and 1,552, 2,235 and 2,871, 3,638 and 4,273
     - 341 and 629, 1,548 and 2,184, 2,940 and 3,575
     - final layouts (specification)
   * - Clock insertion at slow, all registers; mean of the top's ``clk`` registers
     - 2.913 to 3.299 ns; 3.126 ns
     - 2.497 to 2.681 ns; 2.605 ns
     - fill stage
   * - Skew at slow and fast
     - 0.387, 0.133 ns
     - 0.184, 0.085 ns
     - fill stage
   * - Tile clock pins at slow, spread, unshared trunk
     - 1.742 to 1.760 ns, 0.017 ns, 0.520 ns
     - 1.237 to 1.274 ns, 0.037 ns, 1.056 ns
     - fill stage
   * - Clock phase margins, ``cfg_clk`` after and before ``clk``
     - 0.151 and 0.169 ns
     - 0.170 and 0.182 ns
     - clock phase checks
   * - Setup at slow, sign-off, 150 and 140 MHz
     - +0.414, +0.807 ns
     - +0.236, +0.706 ns
     - sign-off
   * - Setup and hold, flow, 150 and 140 MHz
     - +0.099 and +0.403, hold +0.019 ns
     - +0.032 and +0.406, hold +0.084 ns
     - ``make flow-slack``
   * - Slowest groups at 150 MHz, flow (delay-line reads, feeders, output stage)
     - +0.399, +0.099, +0.384 ns
     - +0.196, +0.032, +0.074 ns
     - fill stage
   * - Power, sign-off at 150 MHz; ``make power`` at 150 and 140 MHz
     - 177.80 mW; 180.12 and 168.11 mW
     - 177.42 mW; 179.71 and 167.73 mW
     - sign-off, ``make power-goals``
   * - Static drop at 150 MHz
     - 0.175% (2.1 mV)
     - 0.142% (1.7 mV)
     - sign-off
   * - Standard cells of the top (without fill)
     - 13,684
     - 13,695
     - ``make cell-count``
   * - Of those: synthesis logic, repair buffers, clock tree, reset and scan enable trees, diodes, spares
     - 7,922, 2,333, 718, 286, 373, 1,650
     - 8,026, 2,484, 743, 281, 375, 1,496
     - ``make cell-count``
   * - Fill cells
     - 80,062
     - 46,128
     - ``make cell-count``
   * - Global routing, first routes; end state
     - 11,776 tracks on 7,348 edges; 1 edge 1 track over
     - 13,377 tracks on 8,341 edges; 4 edges 6 tracks over
     - stage logs

The strip costs 0.50 mm2 (11%) over the L's own area and saves 2.34 mm2 (32%) of the bounding box
that a rectangular slot would have to keep for the L. The cost is the band: the SRAM stack is
979 um tall, the tile row and the L's band only 862 um, so 117 um of band over the tile row hold
nothing but fill (34,000 more fill cells). Every SRAM lies 575 to 923 um further from its tiles,
so there is 9% more wire and about 0.4 mW more power, and the clock tree is 0.5 ns deeper,
which the chip's tree must balance and which costs the clock phase margins 0.02 ns. The timing
did not suffer: the paths that set the L's grade (the SRAM reads, the feeders, the output stage)
have more slack in the strip, since its stack and output strip have room that the L's arm lacked,
and the tile pins, on one buffer, spread less than in the L. The top's own cell count is within
11 cells of the L's; the strip has more spare cells, since its registers spread along a longer
band.

What was not done or not checked
--------------------------------

* Global routing ends one track over the adjusted capacity on one edge (above).
* The outline keeps the L's channel sizes. The band has 117 um that it does not use, and a stack
  with shorter channels (the foot's logic could spill into the band's west end) or the SRAMs turned
  by 90 degrees could bring the height to the tile row's 877 um and the area under the L's. Neither
  was tried: turned SRAMs would need their Metal4 supply pins reached from TopMetal1 directly.
* The layout figures of this record are the flow's own. The strip's own checks (flat timing,
  reset timing, model check, clock phase, power, cell count, floorplan and pins) ran on the closed
  layout in the checks' build before ``make signoff`` ran them again (`Release 7.0 from a clean
  clone`).
