Runs
====

One row for each run that decided something. Slack is the worst at the slow corner for setup and
at the fast corner for hold, in ns, with 5% derates and 0.2 ns setup uncertainty. Placed figures
use ideal clocks. Area is standard-cell area without fill. ``runs/signoff.csv`` holds the figures
of the last recorded sign-off run, which its record check compares against, for the two levels
that main builds. The changed tops of releases 1.1 and 2.1 are configurations that are no longer
in main, so their rows say so; they rebuild from their release commits (`Releases`, section
Rebuilding releases 1.0 to 3.0).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `Tile size choice <tile-size-choice.rst>`_
     - tile
     - a7dc565
     - synthesis
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - 197,912 (6 scatterers), 255,248 (8)
   * - `Floorplan without scan area <tile-floorplan-scan-area.rst>`_
     - tile
     - cc06e9a
     - detailed placement
     - +0.134
     - 0
     - +0.012
     - not run
     - not run
     - 299,443
   * - `Floorplan with scan area <tile-floorplan-scan-area.rst>`_
     - tile
     - ab768d8
     - detailed placement
     - +0.021
     - 0
     - +0.011
     - not run
     - not run
     - 299,205
   * - `First placements of the top <top-first-placement.rst>`_
     - top
     - 021552d
     - detailed placement
     - +0.067
     - 0
     - +0.019
     - not run
     - not run
     - 195,000 (own cells)
   * - `Clock tree and routing <tile-clock-tree-route.rst>`_
     - tile
     - f6e888c
     - fill
     - +0.009
     - 0
     - +0.043
     - 0
     - 0
     - 310,353
   * - Sign-off (report excerpt not kept)
     - tile
     - 25ef9a2, again at 555e366
     - GDS, SIGNOFF PASS
     - +0.120
     - 0
     - +0.057
     - 0
     - 0
     - 310,353
   * - `Top clock tree, routing, sign-off <top-route-signoff.rst>`_
     - top
     - 7099d88, again at 555e366
     - GDS, SIGNOFF PASS
     - +0.080
     - 0
     - +0.092
     - 0
     - 0
     - 208,533 (own cells)
   * - `Frozen outline <frozen-outline.rst>`_
     - both
     - 6a74684
     - sign-off goals
     - see sign-off rows
     - 0
     - see sign-off rows
     - 0
     - 0
     - see sign-off rows
   * - `Scan hop budgets of the tile <scan-hop-budget.rst>`_
     - both
     - 6a74684
     - sign-off
     - +0.514 (top)
     - 0
     - +0.067
     - 0
     - 0
     - see sign-off rows
   * - `Spare cells <spare-cells.rst>`_
     - both
     - 6a74684
     - sign-off
     - +0.125, +0.514
     - 0
     - +0.040, +0.067
     - 0
     - 0
     - 314,610 (tile), 215,449 (top own cells)
   * - `Scan order on the legal placement <top-scan-order.rst>`_
     - both
     - 6a74684
     - fill
     - +0.004, +0.421 (flow)
     - 0
     - +0.045, +0.050 (flow)
     - 0
     - 0
     - see sign-off rows
   * - `ECO stage <eco-stage.rst>`_
     - tile
     - 7f7eb30 (trials), 6a74684
     - ECO, fill
     - -0.003 to +0.004 (flow)
     - 0
     - +0.045
     - 0
     - 0
     - see sign-off rows
   * - `Flat timing against sign-off <flat-timing.rst>`_
     - top
     - 555e366, 6a74684
     - flat timing
     - +0.424 (paths both time)
     - 0
     - +0.050
     - not run
     - not run
     - (none)
   * - `Reset assertion through the clear arcs <reset-assertion-timing.rst>`_
     - both
     - 555e366, c4974fd, 6a74684
     - reset timing
     - -3.785, then +0.123
     - 0
     - +0.244
     - not run
     - not run
     - (none)
   * - `Model check of the top's views <block-model-check.rst>`_
     - top
     - 555e366, 6a74684
     - model check
     - (none)
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Release 1.0 from a clean clone <release-1.0.rst>`_
     - both
     - 16119ac
     - GDS, ``make signoff`` and ``make release``
     - +0.125, +0.514
     - 0
     - +0.040, +0.067
     - 0
     - 0
     - 314,610 (tile), 215,449 (top own cells)
   * - Release sign-off, `report excerpt <signoff/scatter_tile-1.0.txt>`__
     - tile
     - 16119ac
     - GDS, SIGNOFF PASS
     - +0.125
     - 0
     - +0.040
     - 0
     - 0
     - 314,610
   * - Release sign-off, `report excerpt <signoff/scene_convolver-1.0.txt>`__
     - top
     - 16119ac
     - GDS, SIGNOFF PASS
     - +0.514
     - 0
     - +0.067
     - 0
     - 0
     - 215,449 (own cells)
   * - `Placed cells by class <placed-cells.rst>`_
     - both
     - 16119ac (build)
     - cell count of the final DEF
     - (none)
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Tile model check at the top's loads <tile-model-loads.rst>`_
     - tile
     - a6e7ed1 (build of 2239e48)
     - model check
     - (none)
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Release 1.1 change, metal-only attempts 1 to 3 <eco-saturation.rst>`_
     - changed top (release 1.1, a configuration no longer in main)
     - working copy before 96b5dee
     - change on the routed top, flow timing
     - -0.592, -0.437, -0.489
     - -1.741, -1.270, -1.511
     - +0.050
     - 0
     - 0
     - (none)
   * - `Release 1.1 change <eco-saturation.rst>`_, sign-off of the changed top
     - changed top (release 1.1, a configuration no longer in main)
     - 3d17999
     - GDS, SIGNOFF OPEN (4 cells added)
     - +0.514
     - 0
     - +0.067
     - 0
     - 0
     - 215,540 (own cells)
   * - `Release 1.1 change, metal-only attempt 4 <eco-saturation.rst>`_ (the spare flip-flop's scan multiplexer as the last gate)
     - changed top (release 1.1, a configuration no longer in main)
     - e19376a (build)
     - change on the routed top, flow timing
     - -0.289
     - -1.097
     - +0.050
     - 0
     - 0
     - (none)
   * - `Release 1.1 change, fifth approach <eco-saturation.rst>`_ (output register with 100 fF on each tap)
     - changed top (release 1.1, a configuration no longer in main)
     - e19376a (build)
     - timing of release 1.0's netlist and slow parasitics
     - -1.810 (worst of 8 taps, 7 fail)
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Release 1.1 first cut from a clean clone <release-1.1.rst>`_ (flat timing missed at fast)
     - top (release 1.1, a configuration no longer in main)
     - 0085bcd
     - GDS, SIGNOFF OPEN; release bars fail (4 cells added)
     - +0.514
     - 0
     - +0.067
     - 0
     - 0
     - 215,540 (own cells)
   * - `Release 1.1 from a clean clone <release-1.1.rst>`_, `report excerpt <signoff/scene_convolver_saturation.txt>`__
     - top (release 1.1, a configuration no longer in main)
     - e19376a
     - GDS, SIGNOFF OPEN; release bars fail (4 cells added)
     - +0.514
     - 0
     - +0.067
     - 0
     - 0
     - 215,540 (own cells)
   * - `Tie sharing at the top <tie-share.rst>`_ (trial, global route stopped on the tile clock pin spread)
     - top
     - 626a612
     - global route
     - +0.307 (cts)
     - 0
     - +0.100 (cts)
     - 2 edges
     - not run
     - (none)
   * - `Release 2.0 revision <release-2.0-revision.rst>`_, spare groups within 85 um of the global placement
     - top (release 2.0)
     - working copy before b2f7e27
     - detailed placement; floorplan check fails (transport 133.3 um, extent 26.1 um)
     - +0.225
     - 0
     - +0.025
     - not run
     - not run
     - (none)
   * - `Release 2.0 revision <release-2.0-revision.rst>`_, each spare cell on its nearest free site
     - top (release 2.0)
     - working copy before b2f7e27
     - detailed placement; floorplan check fails (extent 59.2 um, 118 groups)
     - +0.710
     - 0
     - -0.001
     - not run
     - not run
     - (none)
   * - `Release 2.0 revision <release-2.0-revision.rst>`_
     - top (release 2.0)
     - b2f7e27
     - GDS, SIGNOFF FAIL on the record check alone; renewed with ``--record``
     - +0.547
     - 0
     - +0.088
     - 0
     - 0
     - 231,728 (own cells)
   * - `Release 2.0 from a clean clone <release-2.0.rst>`_, `report excerpts <signoff/scene_convolver-2.0.txt>`__
     - both (release 2.0)
     - c473133
     - GDS, SIGNOFF PASS at both levels with ``--release``
     - +0.547
     - 0
     - +0.088
     - 0
     - 0
     - 231,728 (own cells)
   * - `Release 2.1 change <release-2.1-change.rst>`_, first layout (delay cells before the ports)
     - changed top (release 2.1, a configuration no longer in main)
     - b28e060
     - metal-only change, routed; reset assertion at two ports -1.135 ns, flat timing 58 ps apart
     - +0.348 (change's own run)
     - 0
     - +0.083
     - 0
     - 0
     - 231,728 (own cells)
   * - `Release 2.1 change <release-2.1-change.rst>`_, spare buffers at the ports
     - changed top (release 2.1, a configuration no longer in main)
     - 71a192a
     - metal-only change, routed; reset assertion at two ports -0.605 ns (open)
     - +0.344 (change's own run)
     - 0
     - +0.083
     - 0
     - 0
     - 231,728 (own cells)
   * - `Release 2.1 change <release-2.1-change.rst>`_, first whole sign-off of the changed top
     - changed top (release 2.1, a configuration no longer in main)
     - c61524c
     - GDS, SIGNOFF PASS (31 checks), recorded with ``--record``
     - +0.547
     - 0
     - +0.088
     - 0
     - 0
     - 231,728 (own cells)
   * - `Release 2.1 from a clean clone <release-2.1.rst>`_, `report excerpts <signoff/scene_convolver_symmetric.txt>`__
     - all three (release 2.1, whose changed top is a configuration no longer in main)
     - 92f18c9
     - GDS, SIGNOFF PASS at all three levels with ``--release``; own reset timing of the changed top open
     - +0.547
     - 0
     - +0.088
     - 0
     - 0
     - 231,728 (own cells)
   * - `Reset assertion and flat timing at every corner and mode <reset-flat-extensions.rst>`_
     - both, and the block flat
     - layout of 92f18c9
     - reset timing, flat timing
     - +0.270 (flat, slow)
     - 0
     - +0.050
     - not run
     - not run
     - (none)
   * - `Release 3.0 revision <release-3.0-revision.rst>`_, first build (ECO stage stopped on the spares' scan enable slew)
     - top (release 3.0)
     - de0a92f
     - placement, +0.830 at the output registers; routed, ECO stopped (133 slew violations)
     - +0.353 (routed)
     - 0
     - +0.076
     - 0
     - 0
     - (none)
   * - `Release 3.0 revision <release-3.0-revision.rst>`_, reset assertion failing
     - top (release 3.0)
     - c5063ad
     - GDS; reset assertion -0.126 ns at delay-line SRAM 0's ``A_WEN``
     - +0.383 (fill stage)
     - 0
     - +0.064
     - 0
     - 0
     - (none)
   * - `Release 3.0 revision <release-3.0-revision.rst>`_, `make signoff`
     - both (release 3.0)
     - b6bc874
     - GDS, SIGNOFF PASS at both levels, 15 of 15 steps; recorded with ``--record``
     - +0.468
     - 0
     - +0.101
     - 0
     - 0
     - 229,249 (own cells)
   * - `Release 3.0 from a clean clone <release-3.0.rst>`_, `report excerpts <signoff/scene_convolver-3.0.txt>`__
     - both (release 3.0)
     - 9c88189
     - GDS, SIGNOFF PASS at both levels with ``--release``, every own check passed
     - +0.468
     - 0
     - +0.101
     - 0
     - 0
     - 229,249 (own cells)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, breakdown of release 3.0 (``make power``)
     - both (release 3.0)
     - 848e361
     - power breakdown on release 3.0's layout: tile 25.95 mW, block 190.46 mW
     - +0.468
     - 0
     - +0.101
     - 0
     - 0
     - 229,249 (own cells)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, changes after the clock tree (``make power POWER_STAGE=10_cts``)
     - both
     - 90edf49 with 8d944ab's RTL in part, 8d944ab, 4eb7211
     - clock tree: tile 26.23, 25.22, 22.17, 22.13 mW; block 192.33, 186.94, 168.48, 167.53 mW
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, first top (ECO stopped: the repair moved a spare cell)
     - top
     - 4eb7211
     - routed, ECO stopped; reset assertion -0.101 ns at ``m_axis_tdata[19]``
     - +0.436 (before the ECO)
     - 0
     - +0.069
     - 0
     - 0
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, tile with release 3.0's margins
     - tile
     - 9ff6e4e
     - GDS; the flow's setup -0.035 ns at the chain outputs
     - -0.035 (flow)
     - -0.048
     - +0.034
     - 0
     - 0
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, tile sign-off failing hold in shift
     - tile
     - ac44179
     - sign-off slack failed: -0.0067 ns at ``u_tap_line.entries[240]/SCE``, shift, fast
     - +0.000 (flow)
     - 0
     - -0.0067 (shift)
     - 0
     - 0
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, top clock tree over its unshared trunk
     - top
     - 3d19971
     - clock tree stopped: 2.106 ns of unshared trunk (limit 1.9)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, landing check failing the spare extent
     - both
     - e724773
     - top placement; floorplan and scan check failed: a spare group's input 31.6 um from its centre (limit 30)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, sign-off record of the first layout
     - both
     - ac77026
     - GDS, SIGNOFF PASS at both levels, power 21.76 and 165.13 mW; recorded with ``--record``
     - +0.565 (top), +0.089 (tile)
     - 0
     - +0.105, +0.044
     - 0
     - 0
     - 234,930 (top's own cells), 301,600 (tile)
   * - `Release 4.0 from a clean clone <release-4.0.rst>`_, first layout, `report excerpts <signoff/scene_convolver-4.0-first.txt>`__
     - both
     - ac77026
     - GDS, SIGNOFF PASS at both levels with ``--release``; the tile's flow setup -0.005 ns in ``signoff/pending``
     - +0.565 (top), +0.089 (tile)
     - 0
     - +0.105, +0.044
     - 0
     - 0
     - 234,930 (top's own cells), 301,600 (tile)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, chain outputs centred between their budgets
     - tile
     - 34eec37
     - GDS; the flow's setup +0.035 ns, hold +0.036 ns at the kit's current Liberty
     - +0.035 (flow)
     - 0
     - +0.036 (flow)
     - 0
     - 0
     - 301,450
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, sign-off record of the centred tile and its first top
     - both
     - 910592a
     - GDS, SIGNOFF PASS at both levels, power 21.76 and 165.23 mW; recorded with ``--record``
     - +0.467 (top), +0.134 (tile)
     - 0
     - +0.093, +0.044
     - 0
     - 0
     - 235,959 (top's own cells), 301,450 (tile)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, landing check failing the spare extent again
     - top
     - 910592a
     - top placement; floorplan and scan check failed: a spare group's input 51.0 um from its centre (limit 30), a ``feeder_3`` register 91.3 um from its groups (limit 90)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
   * - `Release 4.0 recovery <release-4.0-recovery.rst>`_, sign-off record of the top with cleared spare places
     - top (release 4.0)
     - a20222b
     - GDS, SIGNOFF PASS, power 164.32 mW; recorded with ``--record``
     - +0.462
     - 0
     - +0.090
     - 0
     - 0
     - 230,135 (top's own cells)
   * - `Release 4.0 from a clean clone <release-4.0.rst>`_, `report excerpts <signoff/scene_convolver-4.0.txt>`__
     - both (release 4.0)
     - a20222b
     - GDS, SIGNOFF PASS at both levels with ``--release``, every own check passed
     - +0.462 (top), +0.134 (tile)
     - 0
     - +0.090, +0.044
     - 0
     - 0
     - 230,135 (top's own cells), 301,450 (tile)
   * - `Release 5.0 recovery <release-5.0-recovery.rst>`_, tile on 204 rows at global route
     - tile
     - 73a460d
     - global route, no overflow at the end (343 tracks in the first routes), tightest area 111%
     - +0.013
     - 0
     - +0.043
     - 0
     - not run
     - 299,345
   * - `Release 5.0 recovery <release-5.0-recovery.rst>`_, top clock tree with buffers only
     - top
     - 73a460d
     - clock tree stage stopped: tile clock pins 2.02 to 2.06 ns, unshared trunk 2.053 ns over 1.9
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
   * - `Release 5.0 recovery <release-5.0-recovery.rst>`_, top with release 4.0's reset assertion repair
     - top
     - 4bf72f0
     - fill; the repair's estimate took the worst port from -0.024 to -0.122 ns
     - +0.367
     - 0
     - +0.092
     - 0
     - 0
     - 3,583,201 (with the tiles and SRAMs)
   * - `Release 5.0 recovery <release-5.0-recovery.rst>`_, sign-off record of both levels
     - both
     - cecbeb7
     - GDS, SIGNOFF PASS at both levels, power 21.56 and 163.16 mW; recorded with ``--record``
     - +0.500 (top), +0.136 (tile)
     - 0
     - +0.102, +0.039
     - 0
     - 0
     - 232,889 (top's own cells), 299,371 (tile)
   * - `Release 5.0 from a clean clone <release-5.0.rst>`_, `report excerpts <signoff/scene_convolver-5.0.txt>`__
     - both (release 5.0)
     - cecbeb7
     - GDS, SIGNOFF PASS at both levels with ``--release``, every own check passed
     - +0.500 (top), +0.136 (tile)
     - 0
     - +0.102, +0.039
     - 0
     - 0
     - 232,889 (top's own cells), 299,371 (tile)
   * - `Release 6.0 grade <release-6.0-grade.rst>`_, release 5.0's layout timed in ``func_150``
     - both (release 5.0)
     - cecbeb7 layout, a4f3fff configuration
     - sign-off timing only: tile setup -0.175 (sign-off), -0.466 (flow); top minimum period of the
       tile views -0.389
     - -0.175 (tile), +0.024 (top)
     - (not read)
     - +0.039, +0.102
     - (none)
     - (none)
     - (none)
   * - `Release 6.0 grade <release-6.0-grade.rst>`_, first tile at 6.666 ns
     - tile
     - 7d75e2f
     - GDS; spare distance 212.7 um against 140 in the floorplan check
     - +0.047 (flow)
     - 0
     - +0.032 (flow)
     - 0 (365 tracks in the first routes)
     - not run
     - 304,021
   * - `Release 6.0 grade <release-6.0-grade.rst>`_, top with the reset repair after the clear only
     - top
     - ca8b6ee
     - GDS; reset assertion in ``func_150`` -0.106 ns at ``m_axis_tdata[2]``
     - +0.105 (flow)
     - 0
     - +0.032 (flow)
     - 5 tracks over the adjusted capacity
     - not run
     - (not read)
   * - `Release 6.0 grade <release-6.0-grade.rst>`_, sign-off record of both levels
     - both
     - a4f3fff
     - GDS, SIGNOFF PASS at both levels in all three modes, power at 150 MHz 23.41 and 177.42 mW;
       recorded with ``--record``
     - +0.236 (top), +0.141 (tile), in ``func_150``
     - 0
     - +0.095, +0.046
     - 5 tracks over the adjusted capacity (top), 0 (tile)
     - 0
     - 236,353 (top's own cells), 303,956 (tile)
   * - `Release 7.0 strip <release-7.0-strip.rst>`_, first outline (4,845.60 x 982.80 um)
     - strip
     - 1d28af9
     - detailed placement, after the transport regions were cut to 42 um; global route stopped at
       a tile clock pin spread of 0.184 ns
     - +0.026 (flow, placed)
     - 0
     - +0.024 (flow)
     - 9 tracks on 8 edges over the adjusted capacity
     - not run
     - (not read)
   * - `Release 7.0 strip <release-7.0-strip.rst>`_, clock on Metal4 and Metal5, each tile pin on its own branch
     - strip
     - working tree of 1f075c0
     - detailed route, stopped at a tile clock pin spread of 0.155 ns (0.120 at global route)
     - -0.030 (flow, global route)
     - (not read)
     - +0.192 (flow)
     - (not read)
     - 0
     - (not read)
   * - `Release 7.0 strip <release-7.0-strip.rst>`_, one buffer for the tile pins, copied by the tree builder
     - strip
     - working tree of 1f075c0
     - global route, stopped at a tile clock pin spread of 0.187 ns
     - -0.041 (flow, tree)
     - -0.041
     - +0.178 (flow)
     - (not read)
     - not run
     - (not read)
   * - `Release 7.0 strip <release-7.0-strip.rst>`_, closed layout (4,905.60 x 994.14 um)
     - strip
     - 1f075c0
     - GDS; sign-off passed every check but its record; one edge one track over at global route
     - +0.099 (flow), +0.414 (sign-off), in ``func_150``
     - 0
     - +0.019 (flow), +0.082 (sign-off)
     - 1 track on 1 edge over the adjusted capacity
     - 0
     - 238,002 (top's own cells)
   * - `Reset assertion through the clear arcs <reset-assertion-timing.rst>`_, the strip's repair against the check
     - strip
     - ea685e4 (build of 952a01d)
     - reset timing
     - +0.105 (repair), +0.515 (check), worst port in ``func_150``
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Planted faults <planted-faults.rst>`_
     - all
     - b4bafab (build of 952a01d)
     - ``make faults``: 29 of 31, then 31 of 31
     - (none)
     - (none)
     - (none)
     - not run
     - not run
     - (none)
   * - `Release 8.0 strip <release-8.0-strip.rst>`_, 64-word tables in release 7.0's channels (4,905.60 x 880.74 um)
     - strip
     - 33216d4
     - global route
     - +0.001 (flow, placed), +0.134 (global route)
     - 0
     - +0.263 (flow, global route)
     - 3 tracks on 3 edges over the adjusted capacity
     - not run
     - (not read)
   * - `Release 8.0 strip <release-8.0-strip.rst>`_, west column 100 um and band 92 um (4,925.76 x 888.30 um)
     - strip
     - working tree of 33216d4
     - global route
     - -0.377 (flow, placed), +0.275 (global route)
     - -1.066 (placed)
     - +0.189 (flow, global route)
     - 2 tracks on 2 edges
     - not run
     - (not read)
   * - `Release 8.0 strip <release-8.0-strip.rst>`_, transport regions over the band's lower half
     - strip
     - working tree of 33216d4
     - global route
     - -0.466 (flow, placed), +0.118 (global route)
     - -1.519 (placed)
     - +0.214 (flow, global route)
     - 1 track on 1 edge
     - not run
     - (not read)
   * - `Release 8.0 strip <release-8.0-strip.rst>`_, feeder channel 137 um, closed layout
     - strip
     - 0783c81 (layout), ecc3679 (reset repair), 1f71a7f (sign-off record)
     - GDS; sign-off passed every check
     - +0.006 (flow), +0.361 (sign-off), in ``func_150``
     - 0
     - +0.031 (flow), +0.088 (sign-off)
     - none over the adjusted capacity
     - 0
     - 233,250 (cell area, sign-off)
