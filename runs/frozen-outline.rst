Frozen outline
==============

At RTL freeze the outline of both levels joined the locked goals as die_area_um2: at most
511,800 um2 for the tile (615.36 x 831.60 um) and 7,426,000 um2 for the top (the bounding box of
the L, 3,913.44 x 1,897.56 um). The tile's floorplan used to size the core from the synthesized
cell area at 58%, so any change in area, the spare cells included, would have moved the outline
and with it the top's floorplan. The tile's settings now give the frozen core (218 rows of 1262
sites, ``frozen_core``), and the floorplan script takes it in place of the computed size. The top's
outline comes from the tile and SRAM sizes, so it stays as long as the tile does.

.. list-table:: die_area_um2, sign-off goals
   :header-rows: 1

   * - Level
     - Goal
     - Layout of 555e366
     - Rebuilt layout
   * - ``scatter_tile``
     - at most 511,800
     - 511,733
     - 511,733
   * - ``scene_convolver``
     - at most 7,426,000
     - 7,425,987
     - 7,425,987

Both sign-off runs of the layout of 6a74684 report ``PASS  goals  1 of 1 items passed``. The tile's
floorplan line is unchanged:

.. code-block:: text

   floorplan: cell area 286873 um2 with scan, core 605.76 x 824.04 um (218 rows of 1262 sites), utilization 57.5%

The starting utilization is still 57.5%, since the synthesized netlist did not change. The spare
cells and the repairs raise the tile's final utilization from 62% to 63%.
