Reset assertion through the clear arcs
======================================

Both resets are active low and clear the block's flip-flops asynchronously, and the chip asserts
and releases each on an edge of its own clock. Sign-off times the release by recovery and removal.
When a reset asserts, its flip-flops change in the middle of a cycle, and a register that the reset
does not hold (one on the other clock, an SRAM pin, a receiver outside the block) must still meet
setup and hold at its next edge. Nothing timed that before this check.

``make reset-timing`` times each level at slow and fast with the clear and preset arcs switched on,
from its hand-off netlist, functional SDC and SPEF, as sign-off reads it. It takes the worst path
to every endpoint that starts at a reset port and passes a clear pin and its register's output.
Endpoints whose register the same reset holds in clear are listed but not judged, and the rest fail
on any negative slack. A path into an open lockup latch is followed on from the latch for setup,
with the time that the latch borrowed.

First run
---------

The first run timed the layout of 555e366, with a 3.0 ns reset budget and the reset trees that
repair had built.

.. list-table:: Worst slack of the judged endpoints, ns (``make reset-timing``, layout of 555e366)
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

The tile passes. ``rst_n`` holds all 2,193 of its flip-flops, so only the four lockup latches are
judged, and their 0.000 is the timer's way of showing borrowed time (2.205 of 3.418 ns at slow).
The 112 tile outputs that ``rst_n`` reaches miss the tile's output budgets by up to 4.721 ns
(``pchain_out_data[46]``), but the top found every one of their receivers held by the same reset.

The top fails setup because the resets reach their clears late. ``rst_n`` passes 19 buffers
(2.77 ns at slow) and ``cfg_rst_n`` 23 buffers (3.72 ns), both after the 3.0 ns input delay. Some
of the verdict lines at slow:

::

    FAIL  scene_convolver rst_n setup slow: worst -3.167 ns at m_axis_tdata[14], through u_output.m_axis_tdata[14]$_DFF_PN0_/RESET_B, 126 of 223 endpoints failing
    failing   setup by kind: 30 output ports, 58 RM_IHPSG13_2P_256x32_c2_bm_bist, 36 sg13g2_sdfrbpq_1, 2 RM_IHPSG13_1P_256x64_c2_bm_bist
    PASS  scene_convolver rst_n slow through 112 outputs of u_tile_5: 228 receivers, 0 not held
    FAIL  scene_convolver cfg_rst_n setup slow: worst -3.785 ns at u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_/D, through u_control.u_port.table_select$_DFFE_PN0P_/RESET_B, 339 of 377 endpoints failing
    failing   setup by kind: 72 sg13g2_sdfrbpq_1, 256 RM_IHPSG13_1P_256x64_c2_bm_bist, 11 output ports
    FAIL  scene_convolver rst_n setup fast: worst -0.890 ns at m_axis_tdata[14], through u_output.m_axis_tdata[14]$_DFF_PN0_/RESET_B, 26 of 223 endpoints failing

In the worst path, a ``cfg_clk`` flip-flop clears 9.5 ns after the ``cfg_clk`` edge at the clock
source, and the ``clk`` register that it feeds captures 7.142 ns after that edge (buffers left
out):

::

    Startpoint: cfg_rst_n (input port clocked by cfg_clk)
    Endpoint: u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
                                0.000    0.000   clock cfg_clk (rise edge)
                                2.299    2.299   clock network delay (propagated)
                                3.000    5.299 v input external delay
                       0.183    0.001    9.019 v u_control.u_port.table_select$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
         6    0.051    0.275    0.485    9.504 v u_control.u_port.table_select$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                       0.199    0.000   12.310 ^ u_control.u_tables.ram_address[0][0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                7.142    7.142   clock clk (rise edge)
                                1.953    9.095   clock network delay (propagated)
                                        -3.785   slack (VIOLATED)

.. list-table:: Failing endpoints at slow, by group (``make reset-timing``, layout of 555e366)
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

The timer reports every path whether or not the logic lets it act (an enable that is low in that
cycle would make a path harmless), and we took none of them as harmless.

Fix
---

The paths were short by the time the reset took to reach its clears, so we fixed the trees and the
budget and wrote no exception. Both changes were first built at commit c4974fd.

The top builds its own reset trees after global placement (``flow/scene_convolver/reset_tree.tcl``,
sourced by the repair stage). The placement's reset buffers are removed (266 on ``rst_n``, 20 on
``cfg_rst_n``), and each reset gets leaf buffers of eight clears, zone buffers of up to eight
leaves and a ``sg13g2_buf_16`` spine along the band, one buffer for each 800 um column. Repair may
still pad a single clear for hold, but it does not string the tree.

The reset ports' input delay went from 3.0 to 1.0 ns, so the chip's reset controller must drive the
pins from a flip-flop beside them (integration notes, section Resets). The tile's reset pin keeps
its 3.0 ns budget.

Two trials failed on the way. With zones 400 um wide and the leaves left to repair, the top still
missed by 2.438 ns at ``m_axis_tdata[7]``, because repair had put slew buffers between the spine
buffers, a hold buffer after the root, and chains of ``sg13g2_buf_1`` under the zones. With the
spine, zone and root nets held as built, it missed only at delay-line SRAM 0 (-0.477 ns at
``A_WEN``). With 800 um columns, which halved the spine's hops to the west end, it passed.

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

The top's ``rst_n`` setup line at slow reads 0.000 at a lockup latch (borrowed time). The worst
endpoint that is not a latch is +0.123 ns at ``u_delay_line.u_copy_0.u_ram/A_WEN``, through
``u_input.input_cycle[0]``, in the check's report of every endpoint. From ``make reset-timing`` and
the repair stage's log on the layout of 6a74684:

::

    PASS  scene_convolver rst_n setup slow: worst 0.000 ns at scan_lockup_0_1/D, through u_transport.g_transport[2].stage[9]$_DFF_PN0_/RESET_B, 0 of 223 endpoints failing
    PASS  scene_convolver cfg_rst_n setup slow: worst 0.756 ns at u_control.u_loader.index[3]$_DFFE_PN0P_/D, through u_control.u_port.committed$_DFFE_PN0P_/RESET_B, 0 of 377 endpoints failing
    PASS  scene_convolver cfg_rst_n hold fast: worst 0.244 ns at scan_lockup_1_0/D, through u_control.u_port.write_data[8]$_DFFE_PN0P_/RESET_B, 0 of 373 endpoints failing
    reset tree: register_reset_root14, 266 buffers of placement removed, 5 columns, 26 zones, 199 leaves, 7 spine buffers
    reset tree: config_reset_root2604, 20 buffers of placement removed, 2 columns, 3 zones, 12 leaves, 2 spine buffers

The functional timing gained as well. In the build of c4974fd the flow's setup slack at slow after
fill rose from +0.072 to +0.323 ns, since the release paths (recovery) had been the worst.

``make reset-timing-fault`` times the tile at slow on a copy of its SDC in which ``rst_n`` arrives
6.0 ns after the edge instead of 3.0 ns. On the layout of 6a74684 the check fails and names the
path through the clear pin, so the target passes:

::

    FAIL  scatter_tile rst_n setup slow: worst -1.814 ns at scan_lockup_2/D, through u_param_chain.out_data[22]$_DFF_PN0_/RESET_B, 4 of 4 endpoints failing
    reset timing fault: caught at rst_n setup through a clear pin

Releases 2.0 and 2.1
--------------------

On release 2.0's top the worst ``rst_n`` setup endpoint at slow reads 0.000 ns at the lockup latch
``scan_lockup_1_1``: the clear of ``u_transport.g_transport[5].stage[16]`` reaches its D 0.341 ns
after the latch opens, the timer borrows that time, and 2.854 ns remain to the closing edge. At
fast the path arrives 1.345 ns before the latch opens and borrows nothing. Release 2.1's change
puts gates between the output register and bits 0 and 12 of ``m_axis_tdata``, and the check fails
there (run record of the release 2.1 change, sections Attempts and Reset assertion at the lockup
latches):

::

    FAIL  scene_convolver rst_n setup slow: worst -0.605 ns at m_axis_tdata[0], through u_output.m_axis_tdata[3]$_DFF_PN0_/RESET_B, 2 of 223 endpoints failing
    failing   setup   -0.470  m_axis_tdata[12]  (through u_output.m_axis_tdata[20]$_DFF_PN0_/RESET_B)

The repair's worst port and the check's
---------------------------------------

On the strip of release 7.0 the ECO stage's reset assertion repair ends at ``m_axis_tdata[2]``
+0.105 ns, and ``make reset-timing-strip`` reads ``m_axis_tdata[17]`` at +0.515 ns at slow in
``func_150``. We timed the same paths in both ways on the same layout (build of ea685e4) to find
where the 0.41 ns comes from. The two read their inputs as follows:

.. list-table:: What each side times
   :header-rows: 1

   * - Setting
     - Reset repair (``flow/scene_convolver/reset_repair.tcl`` in the ECO stage)
     - Reset check (``checks/reset_timing.tcl``)
   * - Timer
     - the layout tool's
     - OpenSTA, as in sign-off
   * - Layout
     - ``12_route``, with the repair's cells resized in place, before the hold and setup repair
       and the new routes of the ECO stage
     - the final layout (hand-off netlist)
   * - Parasitics
     - extracted from ``12_route`` with the kit's rules (capacitance x1.12 at slow, x0.88 at
       fast); a resized cell keeps its nets' extracted wires
     - the hand-off SPEF, extracted from the final layout with the same rules and scales
   * - Corners
     - slow and fast in one session, the worst of the two (slow)
     - slow, typical and fast, one session each
   * - Mode and ``clk`` period
     - ``constraints/scene_convolver_func.sdc`` at the ``func_150`` period, 6.666 ns
     - the hand-off ``scene_convolver_func_150.sdc``, 6.666 ns
   * - Derates and clocks
     - 0.95 early and 1.05 late on cells and wires, propagated clocks
     - the same, from the hand-off SDC
   * - ``rst_n`` input delay
     - 1.0 ns after ``clk`` at a reference register chosen in the session at slow and fast
       (``u_control.u_loader.quiet[1]``)
     - 1.0 ns after ``clk`` at the hand-off's reference register, chosen at slow
       (``u_control.u_loader.pchain_data[18]``)
   * - Reference register of the 3.2 ns output budget
     - its early arrival, 2.915 ns at slow
     - its late arrival, 3.343 ns at slow, as at launch

The last row is the difference. A path from ``rst_n`` to ``m_axis_*`` runs from port to port, so
both ends count from the clock at the reference register, and neither timer gives clock
reconvergence credit between two ports. The layout tool takes that register late at launch and
early at capture, and so counts the derated spread of one clock path twice (0.43 ns at slow).
OpenSTA takes it on the path's own side at both ends (late in setup, early in hold), which
cancels.

.. list-table:: Worst reset assertion port at slow, ns
   :header-rows: 1

   * - Level
     - Measure
     - Port
     - Slack
   * - strip
     - repair's log, after the repair
     - ``m_axis_tdata[2]``
     - +0.105
   * - strip
     - repair's timing on the final layout
     - ``m_axis_tdata[17]``
     - +0.090
   * - strip
     - the same session without derates
     - ``m_axis_tdata[17]``
     - +0.486
   * - strip
     - ``make reset-timing-strip``, ``func_150``
     - ``m_axis_tdata[17]``
     - +0.515
   * - L
     - repair's log, after the repair
     - ``m_axis_tdata[3]``
     - -0.244
   * - L
     - repair's timing on the final layout
     - ``m_axis_tdata[3]``
     - -0.279
   * - L
     - ``make reset-timing``, ``func_150``
     - ``m_axis_tdata[3]``
     - +0.099

The later steps of the ECO stage and fill move the strip's ports by 15 ps, and the reference
registers differ by 3 ps. Both figures are right for the timer that gives them. The check's is the
one that a release reports, since it reads the port budgets as sign-off does. The repair's is
pessimistic by the reference register's spread, so it sizes more than the check needs. We left the
repair as it is, because the L runs it too and must keep its layout. The same difference applies to
every output budget in the flow's own timing reports, less the reconvergence credit that a path from
a register gets there (``m_axis_tdata[17]`` from its register: +2.132 ns in the layout tool, +2.503
ns in OpenSTA).

Each session of the check now names what it reads, and gives the worst port of each reset and
check beside its verdict lines:

::

    reset timing: scene_convolver_strip slow func_150 measured on the hand-off netlist, scene_convolver_func_150.sdc (clk 6.666 ns, propagated clocks and its derates) and the extracted parasitics scene_convolver_slow.spef, with each port budget's reference register on the path's own side at both ends
    reset timing: rst_n setup slow func_150 worst port 0.515 ns at m_axis_tdata[17]

What is not covered
-------------------

- The tile's view carries no reset assertion arc, so the top's timer can't see a path that starts
  at ``rst_n``, clears a tile register and leaves the tile. The top's session checks only that
  every receiver of those outputs is held, and does not time them. A view written by hand from
  the routed tile at slow with the clear arcs on had 108 arcs from ``rst_n`` to outputs, but such
  a view would bring the same paths into sign-off's timing of the top, where nothing tells it
  that the receivers are held.
- Endpoints held by the same reset are listed with their slack but not judged (worst -4.809 ns at
  ``u_output.m_axis_tdata[21]`` D in the top at slow).
- Paths through a latch are followed for setup only, and one latch deep. They are judged with the
  latch's latest input, which may not be the reset.
- Not run: the typical corner, the shift mode, and the minimum pulse width of the clear pins,
  which sign-off checks.
