Scan hop budgets of the tile
============================

The top's worst setup path on the layout of 555e366 was the scan hop from tile 4 to tile 5 in the
functional mode, at +0.080 ns. The hop leaves tile 4's lockup latch, which opens on the falling
edge, and ends at tile 5's first flip-flop on the next rising edge, so it has half a period. The
top times it because the tile's Liberty model keeps the scan arcs. The tile's own budgets, 2.0 ns of
output delay on ``scan_out`` and 1.61 ns of input delay on ``scan_in``, were copied from the chain
hop, which has a whole period. Together they left the tile 1.371 ns after the falling edge to reach
its pin and 5.33 ns from ``scan_in`` to the flip-flop, so the tile passed its own sign-off while the
hop added up to more than the half period. In tile 5 the slack was spent on hold padding that the
chain hop's -0.51 ns hold budget asked for: three delay cells, 1.6 ns, on ``scan_in[3]``.

The budgets now come from the half-period hop (specification, Timing budgets): 1.0 ns for the
launching tile after the falling edge, then uncertainty, pin spread and unshared OCV (0.81 ns), and
1.761 ns for the receiving tile. In the functional mode the tile's constraints and its sign-off
configuration set 2.371 ns on ``scan_out`` and 5.181 ns on ``scan_in``. The hold budget on
``scan_in`` is 2.961 ns, the falling edge less the same spread and OCV, so the tile pads nothing
there. The tile was hardened again with these budgets (together with its spare cells, see `Spare
cells <spare-cells.rst>`_), and then the top.

The first placement with the new budgets but the old repair read -0.059 ns at ``scan_in[3]`` into
``u_param_chain.shadow[97]``, because the hold padding of the old budget was still in place. The
whole flow from synthesis removed it: the repair after global placement no longer pads the scan
inputs, and the routed tile met the new budgets with nothing left for the ECO stage to repair.

.. list-table:: Scan hop slack at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Path
     - Layout of 555e366
     - After
   * - Top, worst scan hop between tiles (``u_tile_4/scan_out[3]`` to ``u_tile_5/scan_in[3]``)
     - +0.080
     - +1.641 (worst hop, ``u_tile_0`` to ``u_tile_1``)
   * - Top, into the first tile (``scan_lockup_2_1`` to ``u_tile_0/scan_in[2]``)
     - not among the worst
     - +1.321
   * - Top, worst setup path of the block (after also the reset trees)
     - +0.080 (the scan hop above)
     - +0.514 (chain hop ``u_tile_0`` to ``u_tile_1``, ``psum``)
   * - Tile, worst ``scan_out`` against its budget (``scan_lockup_3`` to ``scan_out[3]``)
     - budget 2.0 ns
     - +0.366 against 2.371 ns

The figures after come from the sign-off runs of both levels on the layout of 6a74684 (report
lines below), the ones before from the sign-off of 555e366. In sign-off's per-endpoint slack list of the
top (``timing/func/slow_1p08V_125C/sta.tsv``):

.. code-block:: text

   slack  max  setup  0  1.320914  u_tile_0/scan_in[2]  scan_lockup_2_1/Q
   slack  max  setup  0  1.640732  u_tile_1/scan_in[2]  u_tile_0/scan_out[2]
   slack  max  setup  0  0.514396  u_tile_1/psum_in_q[6]  u_tile_0/psum_out_q[6]

Before, in the same list of 555e366:

.. code-block:: text

   slack  max  setup  0  0.080401  u_tile_5/scan_in[3]  u_tile_4/scan_out[3]

The tile's sign-off does not time ``scan_in`` to the scan data pins in the functional mode, since
``scan_en`` is held at 0 there, so the receiving tile's 1.761 ns is met only as the top sees it
through the model. The flow's own timing does time it, and met it after the repair.
