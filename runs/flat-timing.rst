Flat timing against sign-off at the top
=======================================

On the layout of commit 555e366 the top's setup slack at slow read differently in three runs.
Sign-off gave +0.080 ns, the flow's report after fill +0.024 ns, and ``make flat-timing`` +0.027 ns
flat (each tile from its netlist and SPEF) and +0.024 ns on the tile views. All of them found their
worst path on the same scan hop, so we compared that path term by term and then changed one input
of the model-based session at a time until it gave the sign-off figure.

Worst setup path at slow
------------------------

The hop runs on chain 3 from tile 4's lockup latch ``scan_lockup_3``, which opens on the falling
edge of ``clk``, to the scan data pin of tile 5's first chain flip-flop at the next rising edge.
The functional mode times it with the budgets of the tile's constraints. The flat check reported it
so (``slow-flat.log``, some lines left out)::

    Startpoint: u_tile_4/scan_lockup_3 (negative level-sensitive latch clocked by clk)
    Endpoint: u_tile_5/u_param_chain.shadow[97]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
       3.571    3.571   clock clk (fall edge)
       2.339    5.910   clock network delay (propagated)
       0.651    6.561 ^ u_tile_4/scan_lockup_3/Q (sg13g2_dllrq_1)
       2.026    9.168   clock network delay (propagated)
      -0.318    8.694   library setup time
                0.027   slack (MET)

Sign-off timed the same hop through the tile views (``setup.rpt`` of its functional run at
slow)::

    Startpoint: u_tile_4 (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_tile_5 (rising edge-triggered flip-flop clocked by clk)
                        0.0555    0.0022    4.7045 v u_tile_4/clk (scatter_tile)
         1   61.4694    0.3904    2.3552    7.0598 ^ u_tile_4/scan_out[3] (scatter_tile)
                        0.0633    0.0019    8.0863 ^ u_tile_5/clk (scatter_tile)
                                            0.0804   slack (MET)

The tile's part of the path comes from the same view in both runs and agrees within 1.5 ps. The
gap lies in the top's clock tree:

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
check use the kit's files (revision 0.1.4), and sign-off reads the older copy in the flow platform
(revision 0.1.3). The newer files give every input pin a range of capacitance around its nominal
value (pin ``A`` of ``sg13g2_inv_8`` rises at 18.0 to 24.3 fF around 21.6 fF), and the timer takes
the top of the range on late paths and the bottom on early ones. The root buffer ``clkbuf_0_clk``
therefore drives 106.2 fF on the launching path and 82.7 fF on the capturing one with the kit's
files, against 94.9 and 97.5 fF with the platform's. Tile 4's clock pin arrives 29 ps later and
tile 5's 29 ps earlier, which with 2 ps of reconvergence credit and 2 ps of tile arcs makes 62 ps.
A copy of the kit's file with the ranges deleted gave the platform file's slack at each of the
12,550 endpoints within 0.4 ps, at slow and at fast, so the delay tables play no part.

The rest is small. The sign-off SPEF holds 2% less capacitance in all and longer wire delays into
the tile clock pins, which costs this hop 6 ps. The constraints treat the path alike (the session
gave +0.0805 ns with the hand-off SDC and with the project's), and the two timers differ by 0.1 ps.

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

At fast the runs picked different worst hold paths. The check found a scan data pin of the top
(``u_transport.valid_e1`` to ``u_feeder_3.x0_read[18]``, +0.081 ns) and sign-off the address of
scene-table SRAM 1 (``A_ADDR[6]``, +0.0924 ns). The capacitance ranges explain this as well. The
scan path goes to +0.108 ns with the platform's library and to +0.112 ns with the sign-off SPEF on
top, and the SRAM path from +0.088 to +0.095 ns and then +0.092 ns, which is sign-off's figure.

We take the check's figures as those of the chip, because the chip is made of the kit's cells and
the kit's current files bound each input's capacitance. On this layout that is +0.024 ns of setup
at slow (+0.027 ns flat) and +0.081 ns of hold at fast. Sign-off's +0.080 and +0.092 ns are 56 and
11 ps too good and stand as what sign-off measured. Both sets are positive, so no path had to be
fixed. Of the hop's 2.76 ns of data delay, 1.6 ns lay in three hold delay cells on tile 5's
``scan_in[3]``, which the scan hop budgets later removed (run record Scan hop budgets of the tile).

Reference pins of the hand-off SDC
----------------------------------

The specification counts the port budgets from the mean clock arrival at the registers, and the
hand-off SDC names the register nearest that mean as reference pin. At 555e366 the hand-off stage
read the constraints before the extracted wires, so it chose on a tree without wires (mean
1.65 ns). Its pin for ``clk``, ``u_feeder_2.read_address[0]``, arrives 53 ps before the mean on the
extracted tree (2.100 against 2.153 ns at slow). With the extracted parasitics read first, the same
session chose ``u_output.sum_i[10]`` for ``clk`` and ``u_control.u_port.write_data[9]`` for
``cfg_clk``. On that SDC the check's setup and hold WNS stayed the same, and port paths moved by
-0.05 to +0.26 ns at slow:

.. list-table:: Port slack with the reference pins chosen on the extracted wires, ns
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``rst_n`` recovery into tile 0, slow
     - +0.625
     - +0.576
   * - ``scan_out`` budget, setup at fast
     - +0.943
     - +1.003

The ``m_axis`` outputs gained most, 0.21 ns of it as reconvergence credit, since the new reference
register shares their clock branch. The layout of 6a74684 took this fix. Its hand-off, views, ECO
and fill stages read the extracted wires before the constraints.

On the layout of 6a74684
------------------------

The scan hop is no longer the worst path there, since its budgets follow the half period and the
reset trees moved the release paths. ``make flat-timing`` in ``make signoff`` on that layout
(``slow-flat.log`` and ``fast-flat.log``):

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
     - +0.514, +0.067

The check's last comparison first held the whole flat WNS against the top's own run. Once the
top's paths rose above those inside the tiles, which the top's run can't see, that line failed at
-0.053 ns with no fault behind it, so it compares the paths that both time, as the model-based
comparison already did. The flat WNS must still be positive on its own line.

What was run and what was not
-----------------------------

At 555e366 the check's recipe was run by hand on a scratch tree (``build/flat_analysis``), with the
fill log copied under the stage name that the check reads. It gave 22 passed and 0 failed. On the
build of that commit the check stopped on the missing log and failed, as it must. ``make
flat-timing`` was not run there, because it would first have rebuilt the tile. The comparison
sessions each wrote the worst slack of every endpoint, which we compared with sign-off's slack
list. Sign-off was not run again for this record.

Not checked: output ports read up to 0.085 ns better in sign-off than in the session with its own
library, SPEF and reference pins. Their slack is 0.3 ns or more in every run, and the cause was not
traced. The typical corner and the shift mode were not compared. The tile's own gap at 555e366
(+0.009 ns in its flow against +0.120 ns at sign-off) was not taken apart, except that the
platform's library alone gives +0.040 ns on the tile's hand-off netlist, SPEF and SDC.
