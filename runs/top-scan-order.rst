Scan order on the legal placement
=================================

The chains are stitched by location on the first global placement. The repair after it and
detailed placement then move flip-flops, most of all the transport registers in the band, which
their placement regions pull towards their tiles. On the layout of 555e366 the top's chain 3
carried 20.1 mm of scan wire against 12.6 to 13.1 mm for the other three. The detailed placement
stage now walks each run of flip-flops between two chain elements again, on the legal places, with
the same walk as the stitch (``flow/common/scan_order.tcl``, with the walks shared in
``scan_walk.tcl``). A run keeps its flip-flops and its lockup latch, which moves beside the run's
new last flip-flop, and buffers that are left with no load go. Detailed placement then legalizes
the moved latches.

Scan wire is the sum of the distances between the centres of each chain element and the next,
which the stage logs. Hold buffers are the cells named ``hold*`` that the repairs put on the scan
connections, counted on the final database by the same chain walk.

.. list-table:: Scan wire (mm) and hold buffers on scan connections, final layout
   :header-rows: 1

   * - Chain
     - Top before
     - Top after
     - Tile before
     - Tile after
   * - 0
     - 13.13
     - 12.90
     - 10.46
     - 10.80
   * - 1
     - 12.61
     - 12.34
     - 10.25
     - 10.24
   * - 2
     - 13.11
     - 12.62
     - 10.33
     - 10.05
   * - 3
     - 20.07
     - 16.93
     - 10.13
     - 10.23
   * - All chains
     - 58.92
     - 54.79
     - 41.17
     - 41.32
   * - Hold buffers on scan connections
     - 91
     - 91
     - 16
     - 2

"Before" is the layout of 555e366, rebuilt from its commit in a scratch folder, "after" the
layout of 6a74684. The stage's own lines on the top:

.. code-block:: text

   scan: chain from scan_in[3], scan wire 19.82 mm before the new order, 16.71 mm after, buffers on scan connections 1 before, 1 after
   scan: new order on the legal placement, scan wire 59.21 mm before, 54.29 mm after, 7 buffers without loads removed

On the final layout chain 3 is 3.1 mm shorter than before, and the top's chains 4.1 mm in all.
Chain 3 is still about 4 mm longer
than the others, and that part is not an ordering fault: its strip of the band runs east to the
notch's far end, and the walk must come back west along the band to reach tile 0, since every
chain enters the tiles at the west. Giving the band's east part to all four chains would share
that return, which the strips by x don't do. The tile's order hardly changes, since its
flip-flops move little after global placement.

The repairs put 91 hold buffers on the top's scan connections, as many as before. A first build
of the new order, before the top's reset trees, had 114, since a neighbour's clock can be later
than the short wire to it. In the tile the count fell from 16 to 2. The top's shift-mode hold at
fast in sign-off went from +0.101 ns to +0.117 ns (scan data pins), and neither level has a
hold repair of its own in the shift mode. The functional repair covers these pins, since its
timer does not drop the scan data checks under ``scan_en`` = 0.
