Tile: clock tree and routing
============================

The tile went from placement to GDS for the first time in commits 979c439 to f6e888c.

Chain-output hold. With the first tree (buffers every 160 um, 13 levels, 1.86 ns of insertion),
``pchain_out_data[2]`` missed hold by 0.023 ns after routing. A chain output has only the window
between its -0.10 ns hold budget and its 1.0 ns launch budget, and 5% derates on a long unshared
tree eat into it. Buffers every 250 um gave a 1.25 ns tree and closed it, together with a repair
on the global routes and hold margins of 0.10 ns at the tree and 0.08 ns at global route. The
router refuses a buffer distance under 40 rows (151 um).

Port buffers. A sign-off run on the first routed tile failed ``electrical/port_buffers`` (25
ports met logic with no buffer between, among them ``psum_in_i[0]`` and ``scan_out[0..3]``). The
tree stage now puts a buffer on every switching port and keeps it through repair.

.. list-table:: Stage results (commit f6e888c), slack in ns, extracted from detailed route on
   :header-rows: 1

   * - Stage
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
     - Notes
   * - Placement
     - +0.021
     - +0.696
     - +0.244
     - +0.011
     - 299,205 um2, 60%
   * - Clock tree
     - +0.003
     - +0.560
     - +0.341
     - +0.075
     - 415 clock buffers, 8 levels, 172 hold buffers
   * - Global route
     - -0.018
     - +0.575
     - +0.347
     - +0.075
     - overflow 298 before repair and 0 after, 15 antenna faults and 0 after 18 diodes
   * - Detailed route
     - +0.009
     - +0.585
     - +0.340
     - +0.043
     - 206 violations in the first passes, 0 at the end, 687 mm of wire
   * - Fill
     - +0.009
     - +0.585
     - +0.340
     - +0.043
     - 310,353 um2, 62.2% of the core

The tile's clock tree, measured at its 2,193 flip-flops after routing: insertion 1.163 to
1.280 ns at slow (limit 2.7 ns) and skew 0.117 ns (limit 0.5 ns), and at fast 0.473 to
0.510 ns and 0.037 ns. The flow's own extraction reads the routed slack lower than sign-off does (setup
+0.009 against +0.120 ns, hold +0.043 against +0.057 ns), so it errs on the safe side.
