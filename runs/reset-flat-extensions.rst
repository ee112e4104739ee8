Reset assertion and flat timing at every corner and mode
========================================================

Until now the reset check timed each level at slow and fast in the functional mode, and for the
112 tile outputs that ``rst_n`` reaches it only confirmed at the top that every receiver is held
by the same reset, since the tile's view has no arc from ``rst_n`` to an output. Flat timing ran
at slow and fast in the functional mode. Both checks now run at slow, typical and fast, in the
functional mode and in the shift mode (each level's shift SDC from its hand-off), and the reset
check has a third session that times the paths leaving a tile flat.

The flat session reads the top's netlist and SPEF with each tile's netlist and SPEF under its
instance, as the flat timing check does, and runs in the same timer for the same reason: a net
that crosses a tile boundary has three SPEF pieces. We took it over a view with reset arcs, which
sign-off's timing of the top would also read without knowing that the receivers are held, and
over adding up the tile's and the top's sessions, which would time the crossing wire against the
tile's output load model and lose the clock reconvergence between the tiles. The session takes
the worst path to each endpoint from ``rst_n`` through a clear pin inside a tile and out through
a tile output, with the inputs of a gate timed together and alone. It also follows the tiles'
lockup latches, which drive the scan outputs, for setup. As a cross-check, every receiver of a
tile output that a cleared register drives must be reached by one of these paths. The flat timing
check gained verdicts, on the flat run alone, for the 20 scan hops between tiles and the 36
lockup latches.

Runs
----

All figures come from the build of the previous release's top (the layout of commit 92f18c9),
with the tile of the same build, since the new top was still being laid out. Both checks passed
at every corner and mode. Some of the verdict lines:

.. code-block:: text

   PASS  scene_convolver flat rst_n setup slow: 679 paths out of the tiles by 648 tile outputs to 679 receivers, every one held by rst_n
   PASS  scene_convolver flat rst_n hold fast shift: 655 paths out of the tiles by 648 tile outputs to 655 receivers, every one held by rst_n
   PASS  scatter_tile rst_n setup slow shift: worst 14.185 ns at scan_lockup_2/D, through u_param_chain.out_data[22]$_DFF_PN0_/RESET_B, 0 of 4 endpoints failing
   PASS  scene_convolver rst_n setup typical: worst 0.892 ns at scan_lockup_0_1/D, through u_transport.g_transport[2].stage[9]$_DFF_PN0_/RESET_B, 0 of 223 endpoints failing
   PASS  scene_convolver cfg_rst_n hold fast shift: worst 0.244 ns at scan_lockup_1_0/D, through u_control.u_port.write_data[8]$_DFFE_PN0P_/RESET_B, 0 of 373 endpoints failing
   PASS  typical setup WNS of the paths that both runs time: flat 0.756 ns, model-based 0.756 ns, difference -0.000 ns (endpoints inside the tiles 2.124 ns)
   PASS  slow shift 20 scan hops between tiles: setup worst 18.054 ns at u_tile_1/scan_in[2], hold worst 20.375 ns at u_tile_3/scan_in[0], inputs together and alone
   PASS  fast shift 36 lockup latches: setup worst 9.406 ns at scan_lockup_0, hold worst 0.108 ns at scan_lockup_0, inputs together and alone
   PASS  slow shift 1670 crossings of tile pins within 50 ps of the model-based run, 0 beyond

Each tile has 108 outputs driven from registers that ``rst_n`` clears, and its four scan
outputs are reached through the lockup latches. The held receivers are listed with their slack.
The worst would miss setup by 3.155 ns at slow (``u_tile_1/psum_out_i[23]``, fed from
``u_tile_0``'s partial sum) and has +0.268 ns at typical. The top's receivers of ``u_tile_5``, the
output stage's registers, would pass even if they were not held (+1.311 ns at slow).

.. list-table:: Worst slack of the judged endpoints, ns (setup, hold)
   :header-rows: 1

   * - Session
     - Slow
     - Typical
     - Fast
     - Slow, shift
     - Typical, shift
     - Fast, shift
   * - ``scatter_tile``, ``rst_n``
     - 0.000, +1.612
     - 0.000, +0.969
     - 0.000, +0.608
     - +14.185, +1.612
     - +15.191, +0.969
     - +15.738, +0.608
   * - ``scene_convolver``, ``rst_n``
     - 0.000, +1.021
     - +0.892, +0.650
     - +1.109, +0.438
     - +9.153, +1.021
     - +9.377, +0.650
     - +9.538, +0.438
   * - ``scene_convolver``, ``cfg_rst_n``
     - +0.756, +0.633
     - +2.771, +0.388
     - +3.898, +0.244
     - +17.324, +0.633
     - +17.877, +0.388
     - +18.160, +0.244
   * - Flat, ``rst_n`` out of the tiles
     - all held
     - all held
     - all held
     - all held
     - all held
     - all held
   * - Flat timing, whole block
     - +0.270, +0.280
     - +0.756, +0.146
     - +0.977, +0.050
     - +8.853, +0.280
     - +9.185, +0.146
     - +9.406, +0.050

The 0.000 entries are lockup latches that borrow time, as in the run record Reset assertion
through the clear arcs. In the shift mode hold is the same as in the functional mode, since it
doesn't depend on the period, and flat and model-based timing agree within 13 ps at every tile
pin in both modes.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Fault
     - Failing line
   * - ``reset-timing-fault``
     - Tile's constraints with ``rst_n`` at 6.0 ns, typical
     - ``FAIL  scatter_tile rst_n setup typical: worst -0.762 ns at scan_lockup_2/D``
   * - ``reset-timing-fault``
     - Tile's shift constraints with ``rst_n`` at 38.0 ns, slow
     - ``FAIL  scatter_tile rst_n setup slow shift: worst -0.956 ns at scan_lockup_2/D``
   * - ``reset-timing-flat-fault``
     - Top's constraints with ``rst_n`` at 3.0 ns, and the top's receivers of ``u_tile_5``
       taken as not held, slow
     - ``FAIL  scene_convolver flat rst_n setup slow: worst -0.689 ns at u_output.even_i[3]$_DFF_PN0_/D,
       through u_tile_5/psum_out_i[3]$_DFF_PN0_/RESET_B, 54 of 114 endpoints failing``
   * - ``flat-timing-fault``
     - Top's constraints with ``clk`` at 6.0 ns, typical
     - ``FAIL  typical setup flat WNS -3.981 ns``
   * - ``flat-timing-fault``
     - Top's shift constraints with ``clk`` falling at 39 of 40 ns, slow
     - ``FAIL  slow shift 20 scan hops between tiles: setup worst -0.946 ns at u_tile_1/scan_in[2]``

The existing faults still fail as before (``rst_n`` at 6.0 ns at slow, -1.814 ns, and ``clk`` at
6.0 ns at slow, -5.440 ns). The flat reset fault needs the late reset because the not-held
setting alone passes. With the late reset and the receivers held, the same session passes, which
the target checks first.

Time
----

.. list-table:: Minutes on this build, each target alone
   :header-rows: 1

   * - Target
     - Before
     - After
   * - ``make reset-timing``
     - 0.5
     - 1.7
   * - ``make flat-timing``
     - 0.1
     - 0.3
   * - ``make reset-timing-fault``
     - not timed
     - 0.4
   * - ``make reset-timing-flat-fault``
     - (none)
     - 0.1
   * - ``make flat-timing-fault``
     - not timed
     - 0.2

The figures before are those of the previous commit's checks on the same build. ``make signoff``
runs the first two, so it grows by about 1.4 minutes. The fault targets are not in it.

On the way
----------

The first flat session stopped on paths whose point objects had gone stale after some hundred
paths, so the session takes each path's pins from the path itself. The cross-check of receivers
first failed on 185 antenna diodes at the tile inputs, which no path ends at. Cells without an
output are now left out of the receivers, as the held test already counted them held.

The first ``make reset-timing`` in this build folder was given only the top's hand-off and views
as up to date. The tile's flow scripts were newer than its build, so make re-ran the tile's
synthesis and stages 2 to 11 before the run was stopped. The tile's routed database, views and
hand-off files, which both checks read, were not rewritten, and every later run marked them up
to date as well. The tile's intermediate databases and logs in that folder no longer belong to
the routed tile.

Not run or not checked: ``make signoff`` as a whole, and sign-off itself. Neither check compares
the typical corner or the shift mode with the top's own layout run, which times neither.
