Release 6.0: the 150 MHz grade
==============================

Release 6.0 closes a second speed grade, 150 MHz on ``clk`` (6.666 ns) and 75 MHz on ``cfg_clk``,
on release 5.0's outline, pins and RTL. Both grades are timed on one layout: the mode ``func``
keeps 140 MHz, the new mode ``func_150`` has the shorter periods, and ``shift`` is unchanged. The
functional constraints of each level now take the period as a variable and compute the chain,
scan-hop and ``cfg_clk`` figures from it, and the flow reads them at 6.666 ns (specification,
sections Clocks and resets and Timing budgets).

Every figure below is from the working build of commit a4f3fff, whose sign-off runs were recorded
there, unless a row names another run. Release 5.0's figures are from its clean-clone build
(commit cecbeb7). Its timing in ``func_150`` comes from two runs on that same build: sign-off's
timing group alone with today's configuration (``signoff run --only timing -D build=...``), and a
session that read its routed levels with today's flow scripts and wrote the stage timing and path
group reports at both periods. "Flow" figures are the flow's own, at the kit's current
standard-cell Liberty, and "sign-off" figures use the platform's Liberty that sign-off reads.

Release 5.0's layout at 6.666 ns
--------------------------------

Release 5.0's layout does not meet the new grade. Sign-off's timing in ``func_150`` failed at both
levels:

.. code-block:: text

   scatter_tile     fail setup/func_150/slow_1p08V_125C: -0.17537 ns (at least 0), psum_in_q[0] to psum_out_q[25]$_DFF_PN0_/D; 11 of 3912 endpoints miss
   scene_convolver  fail min_period/func_150/slow_1p08V_125C: -0.38944 ns (at least 0), u_tile_0/clk; 6 of 6 endpoints miss

The top's setup slack in ``func_150`` was +0.024 ns, but its tiles' views gave a minimum period of
7.06 ns. At the flow's Liberty the tile had -0.466 ns (chain adder and chain inputs), -0.389 ns
on the phase add and -0.352 ns on the complex multiply, and the top -0.108 ns in its output stage
and -0.062 ns in the feeders. So both levels were laid out again, from synthesis, against
``func_150``.

The tile
--------

The first placement of the new flow met setup at 6.666 ns in every path group, so no RTL change
was needed. At global placement, with ideal clocks, the tightest groups were the chain adder and
the chain inputs (+0.258 ns), the gain multiply (+0.279 ns) and the phase add (+0.308 ns). Hold
failed only where it always does before repair (chain and feed inputs, tap line and parameter
chain, down to -0.472 ns). After the repair and the tree, setup at slow was +0.030 ns at detailed
placement and +0.022 ns at global route.

.. list-table:: Tile at global route (``logs/11_global_route.log``)
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 6.0
   * - Overflow of the first routes
     - 343 tracks on 247 gcell edges
     - 365 tracks on 260 gcell edges
   * - Overflow at the end
     - 0
     - 0
   * - Demand on Metal2, Metal3, Metal4
     - 45.2%, 38.6%, 25.4%
     - 44.4%, 40.0%, 24.4%
   * - Tightest area
     - 111% at (144.0, 144.0), 1.0% of the die above 100%
     - 106% at (244.8, 43.2), 0.6% of the die above 100%
   * - Wire length of the global routes
     - 1,027,253 um
     - 1,027,722 um

The first routed tile (commit 7d75e2f) failed one check of its own. The tile's floorplan check now
holds the spare distance of 140 um on the routed tile, and a register lay 212.7 um from its
nearest spare group. The spare script had spaced its grid at 139.5 um both ways, not the
specification's 151.44 x 128.52 um, and the legalizer of the tree stage had moved the spare cells
by up to 190 um. The groups now sit on the specification's grid of four columns by six rows and
are fixed once legal, and the worst register lies 138.2 um from a group (commit ca8b6ee).

The top
-------

The top's first placement met setup in every group. The tightest were the delay-line reads and the
feeders (+0.126 ns) and the output stage (+0.213 ns). Global routing ended with 5 tracks over the
adjusted capacity on 4 gcell edges of Metal2 and Metal4, all of them with free tracks left
(release 5.0 ended at 0), and detailed routing finished with no violation. We let that stand,
since the excess is against the routing adjustment and not against the tracks.

Two faults were found at the top and fixed in the flow:

* **Reset assertion at 6.666 ns.** The reset timing check in ``func_150`` failed at slow on four
  sample outputs, worst ``m_axis_tdata[2]`` at -0.106 ns. The path runs from ``rst_n`` through the
  reset tree and a drive-1 repair buffer (``fanout3877``, 0.272 ns with a 0.208 ns slew) into the
  output register's clear, then through the output buffer and two hold buffers to the port. The
  repair sized only cells after the clear, so it could not reach the slow slew at the clear. It now
  also sizes the cell that drives the clear, and the worst port became ``m_axis_tdata[3]`` at
  +0.099 ns in ``func_150`` (commits 00bcdf5 and fbb4194).
* **A spare flip-flop resized.** In one build the repairs after the tree sized
  ``spare_29_sdfrbpq_1_0`` to drive 2, and the cell count put it in no class. The spare
  flip-flops are left free for the tree builder, which stops on a register that it may not touch.
  They are now held once the tree is built, and the reset repair skips every spare (commit
  fbb4194).

The top's path groups after fill, setup at slow at the flow's Liberty (``reports/14_fill.paths.txt``
and ``14_fill_func.paths.txt``; release 5.0 from the session on its build):

.. list-table:: Top path groups, setup at slow (ns)
   :header-rows: 1

   * - Group
     - Release 5.0, 140 MHz
     - Release 5.0 at 150 MHz
     - Release 6.0, 140 MHz
     - Release 6.0, 150 MHz
   * - Delay-line reads
     - +0.479
     - +0.003
     - +0.672
     - +0.196
   * - Scene-table reads
     - +0.484
     - +0.008
     - +0.812
     - +0.336
   * - Feeders
     - +0.414
     - -0.062
     - +0.508
     - +0.032
   * - Transport
     - +3.293
     - +2.817
     - +3.509
     - +3.033
   * - Feed into the tiles
     - +2.488
     - +2.012
     - +2.727
     - +2.251
   * - Chain hops between tiles
     - +0.540
     - +0.064
     - +1.301
     - +0.825
   * - Output stage
     - +0.368
     - -0.108
     - +0.550
     - +0.074
   * - Sample output port
     - +2.200
     - +1.724
     - +2.557
     - +2.081

At 140 MHz the SRAM reads have 0.19 to 0.33 ns more than in release 5.0, since the layout was
closed against the shorter period. The worst read in ``func_150``,
+0.196 ns, leaves about the margin that the specification's budget gives. The tightest top path
is now a feeder's interpolation, from ``u_feeder_2.x0_read[11]`` to ``feed_sample[19]``.

Before and after
----------------

.. list-table:: Release 5.0 (cecbeb7, clean clone) and release 6.0 (a4f3fff)
   :header-rows: 1

   * - Figure
     - Tile, 5.0
     - Tile, 6.0
     - Top, 5.0
     - Top, 6.0
   * - Sign-off setup at slow, ``func`` / ``func_150`` (ns)
     - +0.136 / -0.175
     - +0.164 / +0.141
     - +0.500 / +0.024 (minimum period -0.389)
     - +0.706 / +0.236
   * - Sign-off hold at fast, ``func`` and ``func_150`` / ``shift`` (ns)
     - +0.103 / +0.039
     - +0.078 / +0.046
     - +0.102 / +0.102
     - +0.095 / +0.095
   * - Flow setup at slow, ``func`` / ``func_150`` (ns)
     - +0.010 / -0.466
     - +0.024 / +0.024
     - +0.368 / -0.108
     - +0.406 / +0.032
   * - Flow hold at fast (ns)
     - +0.050
     - +0.017
     - +0.092
     - +0.084
   * - Placed cells (standard cells without fill)
     - 20,029
     - 20,385
     - 13,386
     - 13,695
   * - Of those, repair buffers and inverters
     - 2,563
     - 2,744
     - 2,217
     - 2,484
   * - Cell area (um2)
     - 299,371
     - 303,956
     - 232,889
     - 236,353
   * - Utilization of the core
     - 64.1%
     - 65.1%
     - 50.2%
     - 50.3%
   * - Wire length (um)
     - 709,834
     - 714,376
     - 1,042,524
     - 1,058,501
   * - Clock insertion at slow, skew
     - 1.12 ns, 0.12 ns
     - 1.34 ns, 0.14 ns
     - 2.34 to 2.54 ns, 0.20 ns
     - 2.52 to 2.68 ns, 0.16 ns
   * - Sign-off power at full load (typical)
     - 21.56 mW at 140 MHz
     - 23.41 mW at 150 MHz
     - 163.16 mW at 140 MHz
     - 177.42 mW at 150 MHz
   * - Static IR drop
     - 0.289%
     - 0.273%
     - 0.119%
     - 0.142%

The tile's setup slack at the flow's Liberty was +0.010 ns in release 5.0, on ``rst_n`` recovery.
In release 6.0 the worst path is a chain output at +0.024 ns, the same in both grades, since a
chain output's budget is the period less 1.2 ns. ``rst_n`` recovery has +0.901 ns in ``func_150``.
The extra cells are repair buffers (1,873 named ``rebuffer`` in the tile) and the tile's
clock tree is 0.2 ns deeper, which the top's balance absorbs (tile clock pins 1.237 to 1.274 ns at
slow, spread 0.037 ns, unshared trunk 1.056 ns).

What failed on the way
----------------------

* Release 5.0's layout at 6.666 ns (above), which the grade needed laid out again.
* The tile's spare distance on the first routed tile, 212.7 um against 140 um.
* The top's reset assertion at 6.666 ns, -0.106 ns at ``m_axis_tdata[2]``.
* A spare flip-flop resized by the repairs after the top's tree.
* Two own checks measured the wrong grade after the flow moved to 6.666 ns. Flat timing compared
  ``func`` at 7.142 ns with the fill report at 6.666 ns and failed. The clock phase check measured
  ``func`` at the flow's 6.666 ns and passed. Both now set each mode's period, and both
  ``make power`` and the checks stop on a hand-off SDC or a report whose period is not its mode's.
  ``make power`` had read the constraints at 6.666 ns against a 7.142 ns run, which put the block
  at 170.6 mW instead of 167.1 mW at 140 MHz.

Not checked
-----------

The top's global routing ended 5 tracks over the adjusted capacity (above). The specification's
stage slacks at first placement come from a scratch session on commit 7d75e2f's database, and
release 5.0's path groups from a session on its build; neither is a step of ``make signoff``.
