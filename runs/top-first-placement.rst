Top level: first placements
===========================

The first placements of the top, with the tile's abstract from its placed layout, decided the
band, the side columns, the transport regions and the reset fan-out. They were run with a
private copy of the stage scripts before the top ran from make (commits 8cf7c06 to e76a8f3), and
then from make (commit 021552d).

Transport registers. Without placement regions, global placement left tile 5's last transport
register 700 um short of its feed pins. Regions covering the whole band then let detailed
placement move other cells by up to 1,528 um, and setup fell to -2.16 ns. Regions in the lower
half of the band only, stage ``k`` over tile ``k`` and the last stage over the tile's feed pins,
kept both in hand.

Side column. A 40 um west column beside the SRAMs overflowed in global routing (capacity 10 and
usage 15 a cell), so it was widened to 80 um, and the output strip from 70 to 80 um.

Reset fan-out. With the reset shared between the top's registers and the tile pins, the tile
pins were 17 buffers deep and the recovery check at ``u_tile_5/rst_n`` missed by 1.07 ns. Three
fixed buffers beside the port now split the load: one for the top's registers, two for the tile
row. The recovery slack became +0.06 ns.

.. list-table:: Placed top, ideal clocks (commit 021552d, from make)
   :header-rows: 1

   * - Tile views from
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - Placed tile
     - +0.067
     - +0.152
     - +1.086
     - +0.019
   * - Routed tile
     - +0.299
     - +0.062
     - +1.082
     - +0.031

TNS was 0 in every case. With the routed tile's views the worst setup path is the scan hop into
the next tile's ``scan_in[3]``, which the tile's timing model times in the functional mode, and the
worst functional path is the reset recovery at +0.433 ns. Hold is set by the SRAM inputs.
