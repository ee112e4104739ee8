Flat timing against sign-off at the top
=======================================

The top level is timed at the slow corner by three runs on the layout of commit 555e366. Sign-off
reads +0.080 ns of setup slack, the flow's own report after fill +0.024 ns, and ``make
flat-timing`` +0.027 ns flat (each tile from its netlist and SPEF) and +0.024 ns on the tile views.
All of them find their worst path on the same scan hop, so we compared that path term by term and
then changed one input of the model-based session of the check at a time until it gave the sign-off
figure.

Worst setup path at slow
------------------------

The hop runs on chain 3 from tile 4 to tile 5 in the functional mode. It leaves tile 4's lockup
latch ``scan_lockup_3`` on the falling edge of ``clk`` and ends on the scan data pin of tile 5's
first chain flip-flop at the next rising edge, half a period later. With ``scan_en`` held low that
pin is not read, but the project keeps the hop timed with the budgets of the tile's constraints.
The flat check reports it so (``slow-flat.log`` of the check)::

    Startpoint: u_tile_4/scan_lockup_3 (negative level-sensitive latch clocked by clk)
    Endpoint: u_tile_5/u_param_chain.shadow[97]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
       3.571    3.571   clock clk (fall edge)
       2.339    5.910   clock network delay (propagated)
       0.651    6.561 ^ u_tile_4/scan_lockup_3/Q (sg13g2_dllrq_1)
       0.502    7.063 ^ u_tile_4/output3760/X (sg13g2_buf_1)
       0.766    7.829 ^ u_tile_5/hold3616/X (sg13g2_dlygate4sd3_1)
       0.606    8.435 ^ u_tile_5/hold3617/X (sg13g2_dlygate4sd3_1)
       0.231    8.666 ^ u_tile_5/hold4517/X (sg13g2_dlygate4sd1_1)
       2.026    9.168   clock network delay (propagated)
      -0.200    8.968   clock uncertainty
       0.044    9.012   clock reconvergence pessimism
      -0.318    8.694   library setup time
                0.027   slack (MET)

Sign-off times the same hop through the tile views (``setup.rpt`` of its functional run at
slow)::

    Startpoint: u_tile_4 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile_5 (rising edge-triggered flip-flop clocked by clk)
                        0.0555    0.0022    4.7045 v u_tile_4/clk (scatter_tile)
         1   61.4694    0.3904    2.3552    7.0598 ^ u_tile_4/scan_out[3] (scatter_tile)
                        0.0633    0.0019    8.0863 ^ u_tile_5/clk (scatter_tile)
                                 -0.2000    7.8863   clock uncertainty
                                  0.0474    7.9336   clock reconvergence pessimism
                                 -0.7929    7.1408   library setup time
                                            0.0804   slack (MET)

The model-based session of the check reads the same hop at +0.024 ns, 3 ps below its flat figure.
The tile part of the path (clock pin to ``scan_out[3]``, setup at ``scan_in[3]``) comes from the
same view in both runs and agrees within 1.5 ps. The gap lies in the clock tree of the top:

.. list-table:: The hop on the tile views, ns (sessions set up as the model-based run of the check)
   :header-rows: 1

   * - Term
     - Check
     - Platform library
     - Platform library, sign-off's SPEF
     - Sign-off
   * - Launch at ``u_tile_4/clk`` (falling edge at 3.571)
     - 4.713
     - 4.684
     - 4.704
     - 4.705
   * - Tile 4, ``clk`` to ``scan_out[3]``
     - 2.356
     - 2.356
     - 2.355
     - 2.355
   * - Capture at ``u_tile_5/clk`` (rising edge at 7.142)
     - 8.045
     - 8.074
     - 8.086
     - 8.086
   * - Reconvergence credit
     - 0.044
     - 0.046
     - 0.047
     - 0.047
   * - Tile 5, setup at ``scan_in[3]``
     - 0.794
     - 0.793
     - 0.793
     - 0.793
   * - Slack (uncertainty 0.200 in each)
     - +0.024
     - +0.086
     - +0.080
     - +0.080

Cause
-----

The runs read different Liberty files for the standard cells. The flow, the tile views and the
check use the files of the kit (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). Sign-off reads
the copy in the flow platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The newer
files give every input pin a range of capacitance around its nominal value (pin ``A`` of
``sg13g2_inv_8`` rises at 18.0 to 24.3 fF around 21.6 fF), and the timer takes the top of the range
on late paths and the bottom on early ones. The older copy gives both ends the nominal value. In
the trunk the launching branch therefore drives heavier loads and the capturing branch lighter
ones. The root buffer ``clkbuf_0_clk`` drives 106.2 fF on the launching path and 82.7 fF on the
capturing one with the kit's files, and 94.9 and 97.5 fF with the platform's. Tile 4's clock pin
arrives 29 ps later and tile 5's 29 ps earlier, which with 2 ps of reconvergence credit and 2 ps of
tile arcs makes 62 ps. A copy of the kit's file with the ranges deleted gave the platform file's
slack at each of the 12,550 endpoints within 0.4 ps, at slow and at fast, so the delay tables,
which also changed between the revisions, play no part.

The rest is small. Both extractions scale capacitance by 1.12 at slow (``rcx_capacitance_scale`` in
the settings, and the note of sign-off on the rules), but the sign-off SPEF holds 2% less
capacitance in all and longer wire delays into the tile clock pins (2.2 ps against 0.3 ps), which
costs this hop 6 ps. At the top the extraction of the flow is therefore not what keeps its figures
below those of sign-off. The constraints treat the path alike: the same 0.2 ns uncertainty, 5%
derates and propagated clocks, and the session gave +0.0805 ns with the hand-off SDC and with the
project constraints. The two timers differ by 0.1 ps.

.. list-table:: Worst slack, ns, on the layout of commit 555e366
   :header-rows: 1

   * - Run
     - Cell library
     - Top SPEF
     - Constraints
     - Setup, slow
     - Hold, fast
   * - ``make flat-timing``, flat
     - kit
     - flow's
     - hand-off
     - +0.027
     - +0.081
   * - ``make flat-timing``, tile views
     - kit
     - flow's
     - hand-off
     - +0.024
     - +0.081
   * - Flow's report after fill
     - kit
     - flow's
     - project's
     - +0.024
     - +0.081
   * - Session on the tile views
     - kit without ranges
     - flow's
     - hand-off
     - +0.086
     - +0.095
   * - Session on the tile views
     - platform
     - flow's
     - hand-off
     - +0.086
     - +0.095
   * - Session on the tile views
     - kit
     - sign-off's
     - hand-off
     - +0.014
     - +0.069
   * - Session on the tile views
     - platform
     - sign-off's
     - hand-off
     - +0.080
     - +0.092
   * - Session on the tile views
     - platform
     - sign-off's
     - project's
     - +0.080
     - not run
   * - Flat session
     - platform
     - flow's
     - hand-off
     - +0.125
     - not run
   * - Sign-off
     - platform
     - sign-off's
     - project's
     - +0.080
     - +0.092

Hold at fast
------------

Here the runs pick different worst paths. The check finds a scan data pin of the top, from
``u_transport.valid_e1`` to ``u_feeder_3.x0_read[18]`` (+0.081 ns, flat and on the views alike).
Sign-off finds the address of scene-table SRAM 1::

    Startpoint: u_control.u_tables.ram_address[1][6]$_DFFE_PN0P_
    Endpoint: u_control.u_tables.g_table[1].u_ram.u_ram
         1    3.4700    0.0240    0.2469    1.2820 ^ hold5041/X (sg13g2_dlygate4sd3_1)
                        0.0467    0.0002    1.3362 ^ u_control.u_tables.g_table[1].u_ram.u_ram/A_ADDR[6] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                  0.0500    1.0156   clock uncertainty
                                 -0.0864    0.9292   clock reconvergence pessimism
                                  0.3145    1.2437   library hold time
                                            0.0924   slack (MET)

The capacitance ranges explain this as well. The scan path goes from +0.081 to +0.108 ns with the
platform's library and to +0.112 ns with the sign-off SPEF on top, which is the sign-off reading.
The SRAM path goes from +0.088 to +0.095 ns and then +0.092 ns, exactly sign-off's.

Which figure holds for the chip
-------------------------------

The constraints of the specification (section Timing budgets, and the clocks, derates and port
budgets of the top's SDC and sign-off configuration) are applied the same way by both runs, so they
do not decide between the figures. The cell data does. The chip is made of the kit's cells, and the
current files of the kit bound each input's capacitance, which the older copy leaves at its nominal
value. We therefore take the figures of the check as those of the chip: +0.024 ns of setup slack at
slow (+0.027 ns flat) and +0.081 ns of hold at fast. The sign-off figures of +0.080 and +0.092 ns
are 56 and 11 ps too good, and stand as what sign-off measured. Both sets are positive, so no path
fails and none has to be fixed. The hop from tile 4 to tile 5 keeps 24 ps. Of its 2.76 ns of data
delay, 1.6 ns lies in three hold delay cells on tile 5's ``scan_in[3]``, which is where more margin
would come from.

Reference pins of the hand-off SDC
----------------------------------

One difference of constraints came up on the way, and it moves port slack but no WNS. The
specification counts the port budgets from the mean clock arrival at the registers, and the
hand-off SDC, which the check reads, names the register nearest that mean as reference pin. The
hand-off stage reads the constraints before any wire of the final layout, so the choice is made on
a tree without wires, whose mean is 1.65 ns. It gives ``u_feeder_2.read_address[0]`` for ``clk``,
which on the extracted tree arrives 53 ps before the mean (2.100 against 2.153 ns at slow). With
the extracted parasitics read first, the same session chose ``u_output.sum_i[10]`` for ``clk`` and
``u_control.u_port.write_data[9]`` for ``cfg_clk``, and wrote an SDC that differs from the current
one in those pins only. On that SDC the sessions of the check keep their setup WNS at slow
(+0.024 ns) and hold WNS at fast (+0.081 ns). Port paths move by -0.05 to +0.26 ns at slow. The
``rst_n`` recovery into tile 0 goes from +0.625 to +0.576 ns, and the ``m_axis`` outputs gain most,
0.21 ns of it as reconvergence credit, since the new reference register shares their clock branch
in the output stage. Setup at fast, a ``scan_out`` budget, goes from +0.943 to +1.003 ns.

The hand-off stage should follow the specification here. In ``flow/common/handoff.tcl``, call
``read_extracted_parasitics $build/parasitics/handoff`` right after ``load_stage $build/final.odb
[list slow]`` and before ``read_constraints``, in both modes. The stage reports after routing read
the constraints before the extracted wires in the same way (``flow/common/fill.tcl``), so their
``timing:`` lines share the choice. A change there was not tried.

What was run
------------

The check's recipe was run by hand on a scratch tree in ``build/flat_analysis``, with the top's
hand-off folder and the tile's build linked and the fill log copied with its stage named
``14_fill``, because the check now reads that line and the build still holds ``13_fill``. It gave
22 passed and 0 failed, with the figures above. On ``build/scene_convolver`` itself the check stops
on the missing ``14_fill.log`` and fails, as it must. ``make flat-timing`` itself was not run,
since ``make -n`` showed that it would first rebuild the tile from synthesis in ``build/``. The
comparison sessions were set up as the model-based and flat runs of the check, with one of the cell
library, the top's SPEF and the constraints swapped at a time, and each wrote the worst slack of
every endpoint, which we compared with the slack list of the sign-off timing run. Sign-off was not
run again, and its reports of the run at commit 555e366 were read.

Not checked: output ports read up to 0.085 ns better in sign-off than in the session with its own
library, SPEF and reference pins. Their slack is 0.3 ns or more in every run, and the cause was not
traced. The typical corner and the shift mode were not compared. The tile's own gap (+0.009 ns in
its flow against +0.120 ns at sign-off) was not taken apart, except that the platform's library
alone gives +0.040 ns on the tile's hand-off netlist, SPEF and SDC.

On the rebuilt layout
---------------------

The layout of commit 6a74684 took the fix above: the hand-off, view, ECO and fill stages all read
the extracted wires before the constraints. The scan hop is no longer the worst path (its budgets
now follow the half period, run record Scan hop budgets of the tile), and the reset trees moved
the release paths. ``make flat-timing`` on that build:

.. code-block:: text

   PASS  slow setup WNS of the paths that both runs time: flat 0.424 ns, model-based 0.424 ns, difference -0.000 ns (endpoints inside the tiles 0.270 ns)
   PASS  slow setup WNS of the paths that both time, flat 0.424 ns, the top's own run 0.421 ns, difference +0.003 ns
   PASS  fast hold WNS of the paths that both runs time: flat 0.050 ns, model-based 0.050 ns, difference +0.000 ns (endpoints inside the tiles 0.093 ns)

.. list-table:: Setup WNS at slow and hold WNS at fast, ns
   :header-rows: 1

   * - Run
     - Layout of 555e366
     - Layout of 6a74684
   * - Top's fill stage (kit library)
     - +0.024, +0.081
     - +0.421, +0.050
   * - Flat, paths that both runs time
     - +0.027, +0.081
     - +0.424, +0.050
   * - Flat, endpoints inside the tiles
     - not the worst
     - +0.270, +0.093
   * - Sign-off of the top (platform library)
     - +0.080, +0.092
     - see runs/signoff.csv

The check's last comparison used to hold the whole flat WNS against the top's own run. Once the
top's paths rose above those inside the tiles, which the top's run can't see, that line failed at
-0.053 ns for a reason that is no fault, so it now compares the paths that both time, as the
model-based comparison already did. The flat WNS itself must still be positive on its own line.
