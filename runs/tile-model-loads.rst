Model check of the tile at the top's loads
==========================================

The tile's Liberty views at slow, typical and fast are held to its extracted layout, every boundary
arc within 50 ps or 3%, by ``make scatter_tile-model-check``. Until now that check loaded every
output with the 10 fF of the tile's constraints. In the block the outputs drive more. A chain
output of tiles 0 to 4 sees a short wire of about 2 fF into the next tile, whose view gives its
chain inputs up to 93.5 fF at slow. The partial sums and scan outputs of tile 5 run on long wires
to the top's logic, up to 94.0 fF of wire at slow. Most of these loads lie between the
view's load points at 23.4 or 39 fF and the one at 180 fF, which the 10 fF run never reached.

A third condition, ``loads``, now times the tile with each output at its load in the top. For each
corner, ``checks/block_loads.tcl`` reads the top's hand-off netlist with that corner's Liberty
(cells, SRAMs, tile views) and then parses the top's hand-off SPEF of the same corner. For each
output of ``u_tile_0`` to ``u_tile_5`` it adds the total capacitance of the net that the pin drives
(scaled by the file's ``*C_UNIT``, which the flow sets to 1.12 pF at slow and 0.88 pF at fast) and
the largest Liberty capacitance of each receiving pin, and keeps the largest over the six
instances. The model check sets these loads on the outputs after the constraints, before the
extracted parasitics, with inputs ideal as in ``views``. The script fails on a missing SPEF, a
file without a capacitance unit or cut off inside a net, an instance set other than the six, a
loaded pin in no SPEF net or with another receiver count than the netlist, a receiver without
Liberty, an output on a top port, and an output loaded at no instance. The model check fails on
an output without a load line. The 53 chain outputs of ``u_tile_5`` connect to nothing, and the
log lists them. After ``read_spef`` the timer's own net capacitances agreed with the script's to
within 0.2 fF at every corner, with the script the larger.

.. list-table:: Largest load of each output group, fF (wire and receiving pins)
   :header-rows: 1

   * - Output
     - Instance
     - Slow
     - Typical
     - Fast
   * - ``psum_out_i[18]``
     - ``u_tile_5``
     - 103.5 (94.0 and 9.5)
     - 93.6
     - 83.9
   * - ``psum_out_q[22]``
     - ``u_tile_0``
     - 94.1 (1.8 and 92.2)
     - 84.3
     - 74.6
   * - ``psum_out_valid``
     - ``u_tile_0``
     - 79.3
     - 71.1
     - 63.0
   * - ``pchain_out_data[1]``
     - ``u_tile_4``
     - 68.0
     - 61.0
     - 54.0
   * - ``scan_out[0]``
     - ``u_tile_5``
     - 53.8 (48.9 and 4.8)
     - 48.6
     - 43.6
   * - ``pchain_out_valid``
     - ``u_tile_0``
     - 8.3
     - 7.7
     - 7.1

The smallest of the 112 loads is ``pchain_out_data[47]`` at 5.0 fF (slow). All 986 arcs pass at
every corner under the real loads. The loads move clock to output by up to +430 ps at slow
(``psum_out_i[18]``, rise, late, 1.989 to 2.420 ns), and the view follows within 0.4 ps. The
output delay is close to linear in the load between the table points, so the wide gap from 23.4
to 180 fF costs little. Nothing in the views or their characterization had to change.

.. list-table:: Worst arc by ratio to its limit, view against extracted (``make scatter_tile-model-check``)
   :header-rows: 1

   * - Corner
     - 10 fF (``views``)
     - 10 fF with input buffers (``drivers``)
     - Top's loads (``loads``)
   * - slow
     - +1.6 ps, ``scan_out[2]`` clock fall to rise, late
     - +17.8 ps, ``feed_valid`` setup, input fall
     - +2.3 ps, ``pchain_out_data[0]`` clock rise to fall, late
   * - typical
     - +2.1 ps, ``psum_in_q[25]`` setup, input rise
     - +15.0 ps, ``feed_valid`` setup, input fall
     - +2.1 ps, ``psum_in_q[25]`` setup (outputs +1.4 ps)
   * - fast
     - +2.6 ps, ``psum_in_q[25]`` setup, input rise
     - +13.8 ps, ``feed_valid`` setup, input fall
     - +2.6 ps, ``psum_in_q[25]`` setup (outputs +1.0 ps)

From the run's log:

.. code-block:: text

   block loads: slow, 112 outputs of scatter_tile over 6 instances, 103.5 fF (psum_out_i[18] at u_tile_5) to 5.0 fF (pchain_out_data[47] at u_tile_0), in ...
   PASS  pchain_out_data[0] clk rise to output fall, late     extracted  2.1187  view  2.1210  difference +0.0023  limit 0.0636
   model check: slow loads, 986 passed, 0 failed

Planted fault
-------------

``make scatter_tile-model-check-loads-fault`` moves the 180 fF column of the first rising delay
table of ``psum_out_i[18]`` by 300 ps in a copy of the slow view. The 10 fF run passes the copy,
and the loads run fails that arc alone:

::

    model check: slow views, 986 passed, 0 failed
    model check: slow loads, 985 passed, 1 failed
    FAIL  psum_out_i[18] clk rise to output rise, late         extracted  2.4198  view  2.5430  difference +0.1232  limit 0.0726

A shift of 100 ps gave only +15 ps, because the view's second rising arc of that output takes over
as the later one.

The loads script was seen to fail on copies of the slow SPEF without the driving pin of
``u_tile_5/psum_out_i[18]``, without one of its receivers, without the unit line and cut off at
9 MB, and on a list of five instances. With the top's SPEFs missing, the target reported "the
loads of scatter_tile were not read" at each corner and failed, while ``views`` and ``drivers``
passed. A load file without ``scan_out[2]`` stopped the model check. ``make scatter_tile-model-check-fault`` still fails ``feed_start`` setup by
+0.0999 ns with the rewritten fault code, and ``make scene_convolver-model-check`` still passes 636
of 636 at each corner.

What was run and what was not
-----------------------------

The figures come from the shared release build (its hand-off manifests name commit 2239e48 with the
top settings change of 085c2b4) and the scripts of commit a6e7ed1. The targets ran from a makefile
that holds ``checks/timing.mk`` and the levels' settings alone, at 4 threads, because ``make -n``
on the Makefile listed every layout stage of both levels. ``make scatter_tile-model-check`` took
70 s, of which ``loads`` took about 10 s a corner (3 s for reading the loads and 7 s for the two
timer sessions). The fault target took 16 s. During the first pass the top's hand-off stage was
written again in the shared build (same content), and the top's check failed one session on a
SPEF read mid-write. The second pass is the one recorded, and the loads script now fails on a SPEF
that ends inside a net.

Not covered:

- Each output takes its largest load for early and late arcs alike. The smallest load of an
  output over the instances is not checked, apart from the 10 fF run.
- The load is a lumped capacitance. The resistance of the top's long wires from ``u_tile_5``
  shields part of it, which the top times as its own wire delay.
- Coupling capacitance counts as grounded, and crosstalk is not considered.
- ``loads`` keeps the inputs ideal, so input buffers and real loads are not combined.
- Only the functional mode is compared, and the top's SPEFs of the three corners are one
  extraction scaled by the unit.
