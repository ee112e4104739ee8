Top level: clock tree, routing and sign-off
===========================================

The top went from placement to GDS for the first time in commits d823691 to 317c752, against the
routed tile's views, and through three whole sign-off runs.

Clock tree. The trunk runs along the feeder band to the six tile clock pins and the top's own
register groups, balanced against the tile model's clock latency (1.15 to 1.17 ns at slow). The
flow's own report counts the tiles' registers through that latency, since sign-off counts only
the top's own.

.. list-table:: Clock tree after fill (slow / fast), own report
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Block insertion delay, all registers
     - 2.050 to 2.293 / 0.859 to 0.933 ns
     - 4.6 ns
   * - Block skew
     - 0.243 / 0.074 ns
     - 0.8 ns
   * - Spread of the six tile clock pins
     - 0.065 / 0.013 ns
     - 0.15 ns
   * - Unshared trunk between neighbouring tiles (tiles 2 and 3)
     - 0.857 / 0.342 ns
     - 1.9 ns

Routing. Global routing had no overflow on any layer (Metal2 22%, Metal3 22%, Metal4 15%,
Metal5 5%). 376 diodes went beside the tiles' inputs and the cells the tiles drive, since the
tile's abstract carries no antenna areas. Detailed routing left 0 violations and 0 antenna
faults, and the stricter antenna deck of the kit found 0 markers in 31 rules on the top's GDS.

Sign-off. The first attempt stopped in every check on the final DEF
(``ODB-0167 cannot file VIA GENERATE rule in technology (viaTop1Array)``), since sign-off reads
the flow platform's technology LEF, whose via rule has another name. The final DEF now writes
its generated vias as plain shapes. Sign-off's legality check then failed on the placement
regions of the transport registers (``DPL-0008 Region placement check failed (126)``), which it
takes for fences, so the clock tree stage removes them once their registers are placed.

The first whole run (FAIL) then named these items:

::

    structure: 12 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
    structure: 8 unread inputs: s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], scan_in[0] and 3 more
    structure: 4 undriven nets and pins: input5161.A, input5162.A, input5163.A, input5164.A
    structure: 4 nets with drivers that can fight: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    equiv: 4 of 2310 macro inputs differ from the synthesised netlist: u_tile_0/scan_in[0], ...

The undriven pins and fighting drivers had one cause: the scan stitch moved the scan ports onto
nets of their own while the inner nets kept the ports' names, and a netlist written by name
joined them. The clock tree stage now gives those nets back their ports' names. The second
whole run left only what the configuration had to state: the lockup latches, the two address
bits that the control port ignores, and tile 0's scan inputs, which the stitch rewires and which
reach nothing with ``scan_en`` held. The third run, commit 7099d88, gave SIGNOFF PASS.

A rebuild then gave a different GDS file for the same layout, since the merge wrote the date into
the library header, and the top's check of its levels compares the tile's GDS with the one that
the tile's run saw. With the dates left out (commit 555e366) two builds give the same file, and
both levels were signed off again on it, with the same figures.

.. list-table:: Sign-off of the top (commit 7099d88)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow
     - +0.080 ns (scan hop from tile 4 to tile 5 in the functional mode)
   * - Hold slack, fast
     - +0.092 ns (scene-table SRAM address pin)
   * - Top's own clock latency and skew
     - 2.189 ns, 0.219 ns
   * - Static IR drop
     - 0.125% (1.5 mV)
   * - Power on the workload, tiles included
     - 186 mW
   * - Cells over all levels
     - 109,889
   * - DRC, LVS
     - 0, clean

The worst setup paths are the scan hops between tiles, timed in the functional mode because the
tile's Liberty model keeps its scan arcs. They launch on the falling edge from the tile's lockup
latch, and the tile's functional budgets of 2.0 ns on ``scan_out`` and 1.61 ns on ``scan_in`` add
up to more than the half period. The tile's later budgets follow the half period (run record Scan
hop budgets of the tile).
