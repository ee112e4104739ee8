Reset assertion through the clear arcs
======================================

Both resets are active low and clear the block's flip-flops asynchronously. The chip asserts
and releases each on an edge of its own clock, first budgeted at 3.0 ns after it at most and now
at 1.0 ns (see Fix below). Sign-off times the
release by recovery and removal, and until now nothing timed the assertion. When a reset
asserts, its flip-flops change in the middle of a cycle, and a register that the reset does
not hold (one on the other clock, an SRAM pin, a receiver outside the block) must still meet
setup and hold at its next edge.

``make reset-timing`` times this with OpenSTA, at slow and fast, with the clear and preset
arcs switched on (``sta_preset_clear_arcs_enabled``). Each level is read as sign-off reads it,
from its hand-off netlist, functional SDC and SPEF, the top with the tile's view and the SRAM
Liberty of the corner. The check takes the worst path to every endpoint that starts at a reset
port and passes a clear pin and its register's output. An endpoint is not judged when the same
reset holds its register in clear (found by simulating the reset asserted as a constant),
when it is a clock gate that clocks only such registers, or when it is a tile input that
reaches only such registers inside the tile. The rest are judged against the SDC, and any
negative slack fails the check. A path into an open lockup latch is followed on from the latch
for setup, with the time that the latch borrowed.

First run
---------

The first run timed the layout of 555e366, with the 3.0 ns reset budget and the reset trees that
repair had built.

.. list-table:: Worst slack of the judged endpoints, ns (``make reset-timing``)
   :header-rows: 1

   * - Level
     - Reset
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
     - Failing at slow
   * - ``scatter_tile``
     - ``rst_n``
     - 0.000
     - 0.000
     - +1.544
     - +0.580
     - 0 of 4
   * - ``scene_convolver``
     - ``rst_n``
     - -3.167
     - -0.890
     - +1.459
     - +0.553
     - 126 of 223
   * - ``scene_convolver``
     - ``cfg_rst_n``
     - -3.785
     - +0.952
     - +2.530
     - +0.963
     - 339 of 377

The tile passes. ``rst_n`` holds all 2,193 of its flip-flops, so the only endpoints judged are
the four lockup latches, which at slow borrow 2.205 ns of the 3.418 ns that they can (the
0.000 slack is the timer's way of showing borrowed time). The tile's 112 outputs that ``rst_n`` reaches
miss the tile's output budgets by up to 4.721 ns (``pchain_out_data[46]``), and these go to the
top, which found every one of their receivers held: the next tile's inputs, and after the last
tile the output stage's flip-flops, its clock gate and the diodes on those nets. Hold passes
everywhere.

The top fails setup. The resets reach their flip-flops late: ``rst_n`` passes 19 buffers, 2.77
ns at slow, and ``cfg_rst_n`` 23 buffers, 3.72 ns, after the 3.0 ns input delay. In the worst
path below, a ``cfg_clk`` flip-flop clears 9.5 ns after the ``cfg_clk`` edge at the clock
source, and the ``clk`` register that it feeds captures on the next ``clk`` edge, 7.142 ns after
that source edge.

The verdict lines of the four sessions (the lines for tiles 0 to 4, like tile 5's, left out):

::

    PASS  scatter_tile rst_n setup slow: worst 0.000 ns at scan_lockup_3/D, through u_param_chain.out_data[35]$_DFF_PN0_/RESET_B, 0 of 4 endpoints failing
    PASS  scatter_tile rst_n hold slow: worst 1.544 ns at scan_lockup_1/D, through g_lane[3].u_lane.product_iq[11]$_DFF_PN0_/RESET_B, 0 of 4 endpoints failing
    reset timing: scatter_tile rst_n reaches 112 outputs, worst setup -4.721 ns against the budget at pchain_out_data[46], judged at the level above
    FAIL  scene_convolver rst_n setup slow: worst -3.167 ns at m_axis_tdata[14], through u_output.m_axis_tdata[14]$_DFF_PN0_/RESET_B, 126 of 223 endpoints failing
    failing   setup by kind: 30 output ports, 58 RM_IHPSG13_2P_256x32_c2_bm_bist, 36 sg13g2_sdfrbpq_1, 2 RM_IHPSG13_1P_256x64_c2_bm_bist
    PASS  scene_convolver rst_n hold slow: worst 1.459 ns at u_delay_line.u_copy_1.u_ram/A_ADDR[6], through u_feeder_3.read_address[6]$_DFF_PN0_/RESET_B, 0 of 219 endpoints failing
    PASS  scene_convolver rst_n slow through 112 outputs of u_tile_5: 228 receivers, 0 not held
    FAIL  scene_convolver cfg_rst_n setup slow: worst -3.785 ns at u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_/D, through u_control.u_port.table_select$_DFFE_PN0P_/RESET_B, 339 of 377 endpoints failing
    failing   setup by kind: 72 sg13g2_sdfrbpq_1, 256 RM_IHPSG13_1P_256x64_c2_bm_bist, 11 output ports
    PASS  scene_convolver cfg_rst_n hold slow: worst 2.530 ns at scan_lockup_3_0/D, through u_control.u_port.write_data[6]$_DFFE_PN0P_/RESET_B, 0 of 373 endpoints failing
    PASS  scatter_tile rst_n setup fast: worst 0.000 ns at scan_lockup_3/D, through u_param_chain.out_data[35]$_DFF_PN0_/RESET_B, 0 of 4 endpoints failing
    PASS  scatter_tile rst_n hold fast: worst 0.580 ns at scan_lockup_1/D, through g_lane[3].u_lane.product_iq[11]$_DFF_PN0_/RESET_B, 0 of 4 endpoints failing
    FAIL  scene_convolver rst_n setup fast: worst -0.890 ns at m_axis_tdata[14], through u_output.m_axis_tdata[14]$_DFF_PN0_/RESET_B, 26 of 223 endpoints failing
    PASS  scene_convolver rst_n hold fast: worst 0.553 ns at u_delay_line.u_copy_2.u_ram/B_ADDR[7], through u_feeder_4.read_address[7]$_DFF_PN0_/RESET_B, 0 of 219 endpoints failing
    PASS  scene_convolver cfg_rst_n setup fast: worst 0.952 ns at u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_/D, through u_control.u_port.table_select$_DFFE_PN0P_/RESET_B, 0 of 377 endpoints failing
    PASS  scene_convolver cfg_rst_n hold fast: worst 0.963 ns at scan_lockup_3_0/D, through u_control.u_port.write_data[6]$_DFFE_PN0P_/RESET_B, 0 of 373 endpoints failing

The worst ``cfg_rst_n`` path, from the log (buffers left out):

::

    Startpoint: cfg_rst_n (input port clocked by cfg_clk)
    Endpoint: u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
                                0.000    0.000   clock cfg_clk (rise edge)
                                2.299    2.299   clock network delay (propagated)
                                3.000    5.299 v input external delay
         1    0.004    0.029    0.005    5.303 v cfg_rst_n (in)
                       0.183    0.001    9.019 v u_control.u_port.table_select$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
         6    0.051    0.275    0.485    9.504 v u_control.u_port.table_select$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.199    0.000   12.310 ^ u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        12.310   data arrival time
                                7.142    7.142   clock clk (rise edge)
                                1.953    9.095   clock network delay (propagated)
                               -0.200    8.895   clock uncertainty
                               -0.370    8.525   library setup time
                                        -3.785   slack (VIOLATED)

.. list-table:: Failing endpoints at slow, by group (``make reset-timing``)
   :header-rows: 1

   * - Reset
     - Endpoints
     - Count
     - Worst (ns)
   * - ``rst_n``
     - Output stream ``m_axis_*`` against its 3.2 ns budget
     - 26
     - -3.167
   * - ``rst_n``
     - Delay-line SRAM pins, enables included (``u_copy_0`` ``A_MEN``)
     - 58
     - -2.246
   * - ``rst_n``
     - ``scan_out``, through the output strip's lockup latches
     - 4
     - -1.771
   * - ``rst_n``
     - Control port registers on ``cfg_clk`` (``read_data[1]``, launched on the ``clk`` edge between two ``cfg_clk`` edges)
     - 36
     - -1.098
   * - ``rst_n``
     - Scene-table SRAM ``A_WEN`` and ``A_MEN``
     - 2
     - -0.174
   * - ``cfg_rst_n``
     - ``clk`` registers of the control block (table addresses, host read data, loader, ``EVENTS`` flags)
     - 72
     - -3.785
   * - ``cfg_rst_n``
     - Scene-table SRAM ``A_DIN`` and ``A_BM``
     - 256
     - -2.593
   * - ``cfg_rst_n``
     - ``s_axil_rdata`` against its 7.1 ns budget
     - 11
     - -0.568

These are the timer's figures for every path, whether or not the logic lets it act: an enable
that is low in that cycle, or a write that can't be under way, would make a path harmless,
and the check does not know that. We took none of them as harmless.

Fix
---

The paths were short by the time the reset took to reach its clears, so the fix was there, and no
exception was written. Two changes, first built at commit c4974fd:

- The top builds its own reset trees after global placement (``flow/scene_convolver/reset_tree.tcl``,
  sourced by the repair stage). The placement's reset buffers go (266 on ``rst_n``, 20 on
  ``cfg_rst_n``), and each reset gets leaf buffers of eight clears, zone buffers of up to eight
  leaves and a ``sg13g2_buf_16`` spine along the band, one buffer for each 800 um column. Repair
  may still pad a single clear for hold, but no longer strings the tree.
- The reset ports' input delay went from 3.0 to 1.0 ns: the chip's reset controller must drive
  the pins from a flip-flop beside them (integration notes, section Resets). The tile's reset pin
  keeps its 3.0 ns budget.

A first trial with zones 400 um wide and the leaves left to repair still missed by 2.438 ns at
``m_axis_tdata[7]``: repair had put slew buffers between the spine buffers, a hold buffer after
the root, and chains of ``sg13g2_buf_1`` under the zones. With the spine, zone and root nets held
as built it missed only at the delay-line SRAM 0 (-0.477 ns at ``A_WEN``), and with 800 um columns,
which halved the spine's hops to the west end, it passed.

.. list-table:: Worst slack of the judged endpoints, ns, before (layout of 555e366) and after (layout of 6a74684)
   :header-rows: 1

   * - Level and reset
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - ``scatter_tile``, ``rst_n``
     - 0.000, 0.000
     - 0.000, 0.000
     - +1.544, +1.612
     - +0.580, +0.608
   * - ``scene_convolver``, ``rst_n``
     - -3.167, +0.123
     - -0.890, +1.109
     - +1.459, +1.021
     - +0.553, +0.438
   * - ``scene_convolver``, ``cfg_rst_n``
     - -3.785, +0.756
     - +0.952, +3.898
     - +2.530, +0.633
     - +0.963, +0.244

The top's ``rst_n`` setup line at slow reads 0.000 at a lockup latch (borrowed time); the worst
endpoint that is not a latch is +0.123 ns at ``u_delay_line.u_copy_0.u_ram/A_WEN``, through
``u_input.input_cycle[0]``. From ``make reset-timing`` on the layout of 6a74684:

::

    PASS  scene_convolver rst_n setup slow: worst 0.000 ns at scan_lockup_0_1/D, through u_transport.g_transport[2].stage[9]$_DFF_PN0_/RESET_B, 0 of 223 endpoints failing
    PASS  scene_convolver cfg_rst_n setup slow: worst 0.756 ns at u_control.u_loader.index[3]$_DFFE_PN0P_/D, through u_control.u_port.committed$_DFFE_PN0P_/RESET_B, 0 of 377 endpoints failing
    PASS  scene_convolver rst_n setup fast: worst 1.109 ns at scan_out[0], through latch scan_lockup_0, 0 of 223 endpoints failing
    PASS  scene_convolver cfg_rst_n hold fast: worst 0.244 ns at scan_lockup_1_0/D, through u_control.u_port.write_data[8]$_DFFE_PN0P_/RESET_B, 0 of 373 endpoints failing
    reset tree: register_reset_root14, 266 buffers of placement removed, 5 columns, 26 zones, 199 leaves, 7 spine buffers
    reset tree: config_reset_root2604, 20 buffers of placement removed, 2 columns, 3 zones, 12 leaves, 2 spine buffers

The functional timing gained as well: in the build of c4974fd the flow's setup slack at slow
after fill rose from +0.072 to +0.323 ns, since the release paths (recovery) had been the worst.

Fault run
---------

``make reset-timing-fault`` times the tile at slow on a copy of its SDC in which ``rst_n``
arrives 6.0 ns after the edge instead of 3.0 ns. On the layout of 6a74684 the check fails and names the path through
the clear pin, so the target passes:

::

    FAIL  scatter_tile rst_n setup slow: worst -1.814 ns at scan_lockup_2/D, through u_param_chain.out_data[22]$_DFF_PN0_/RESET_B, 4 of 4 endpoints failing
    reset timing fault: caught at rst_n setup through a clear pin

What is covered and what is not
-------------------------------

- The tile's view carries no reset assertion arc. Its ``rst_n`` pin has only the recovery and
  removal checks (a rising constraint against ``clk``), and no arc leads from ``rst_n`` to an
  output, so the top's timer can't see a path that starts at ``rst_n``, clears a tile register
  and leaves the tile. The tile's session lists the outputs that such paths reach, and the top's
  session checks only that every receiver of them is held. It does not time them. This holds
  today only because each receiver is held. The views are written without the clear arcs. The
  timer's ``write_timing_model``, run by hand on the routed tile at slow with them switched on,
  wrote 108 combinational arcs from ``rst_n`` to outputs, but a view with those arcs would bring
  the same paths into sign-off's own timing of the top, where nothing tells it that the
  receivers are held.
- Endpoints held by the same reset are listed with their slack in
  ``build/timing_checks/reset_timing/LEVEL_CORNER.report`` but not judged (worst -4.809 ns at
  ``u_output.m_axis_tdata[21]`` D in the top at slow).
- Paths through a latch are followed for setup only, and one latch deep. The latch's paths
  onward are all of its paths, so they are judged with the latest input, which may not be the
  reset.
- Not run: the typical corner, the shift mode, and the minimum pulse width of the clear pins,
  which sign-off checks.
