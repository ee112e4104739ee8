Tile floorplan sized without the scan flip-flops
=================================================

The first full-size placement of the tile (commit cc06e9a) sized the core at 58% of the
synthesized cell area, 571.20 x 771.12 um. The scan swap after the floorplan then replaced 2,193
flip-flops by their scan twins and added about 32,000 um2, so the tile started at 65% instead of
58%, and ended at 68% after repair.

::

    floorplan: cell area 255041 um2, core 571.20 x 771.12 um (204 rows of 1190 sites), utilization 57.9%
    scan: 2076 sg13g2_dfrbpq_1 swapped for sg13g2_sdfrbpq_1
    scan: 117 sg13g2_dfrbpq_2 swapped for sg13g2_sdfrbpq_2

The plan's 58% counts scan (18,000 cells at 15.5 um2 each, scan included). From commit ab768d8 the
floorplan counted every flip-flop as its scan twin, and the frozen outline keeps the core it gave
(run record Frozen outline):

::

    floorplan: cell area 286873 um2 with scan, core 605.76 x 824.04 um (218 rows of 1262 sites), utilization 57.5%

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Start
     - Placed
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - Before (cc06e9a)
     - 571.20 x 771.12
     - 65% with scan
     - 68%
     - +0.134
     - +0.254 / +0.012
   * - After (ab768d8)
     - 605.76 x 824.04
     - 57.5%
     - 59.9%
     - +0.021
     - +0.244 / +0.011

Both are placed figures with ideal clocks, 5% derates and 0.2 ns setup uncertainty. The larger
core lost some setup slack to longer wires on the chain adder's path from ``psum_in_q`` to
``psum_out_q[26]``, and keeps the planned 600 x 810 um shape, which the top's floorplan is
built around.
