Integration notes
=================

``scene_convolver`` is a hard block for IHP SG13G2. Its L-shaped outline holds the six
``scatter_tile`` instances in the lower leg, the five SRAMs in the arm and the top's own cells in
the band between them. It comes in two speed grades from one layout and one GDS. The 140 MHz
grade runs ``clk`` at 140 MHz and ``cfg_clk`` at 70 MHz (mode ``func``), and the 150 MHz grade
runs them at 150 and 75 MHz (mode ``func_150``). Ports and registers are in `Scene convolver
interface`, and the floorplan, clocking and budgets in `Scene convolver specification` (sections
Floorplan, Clocks and resets, and Timing budgets).

The block also comes as a rectangular strip derivative for another chip, with the same module,
ports and function (section Strip derivative). The sections before that one describe the L.

Figures come from the build in which release 6.0's sign-off record was written (commit a4f3fff),
unless another release or run is named. Its sign-off passed both levels with every mode timed.
Release 6.0 is commit 0d831ba, whose clean-clone build gave the same two GDS byte for byte and
passed sign-off with the release bars (run record `Release 6.0 from a clean clone`). "Top sign-off" is the sign-off of ``scene_convolver``
and "tile sign-off" that of ``scatter_tile`` on that build, and "the fill stage" is the top's
clock tree report after fill (stage ``14_fill``) in the same build. Release 5.0's figures, where
they are compared, come from its build on a clean clone (commit cecbeb7). Release 6.0 keeps
release 5.0's outline and pins (section Release 6.0 against release 5.0).

Outline and obstructions
------------------------

The outline is a polygon with its origin at the south-west corner. The notch at the north-east
corner, 2,933.28 x 967.68 um, is left to the chip's control subsystem.

.. list-table:: Outline corners, counter-clockwise (final DEF and abstract)
   :header-rows: 1

   * - Corner
     - x (um)
     - y (um)
   * - South-west
     - 0
     - 0
   * - South-east
     - 3,913.44
     - 0
   * - East end of the notch
     - 3,913.44
     - 876.96
   * - Inner corner of the notch
     - 980.16
     - 876.96
   * - North end of the notch
     - 980.16
     - 1,844.64
   * - North-west
     - 0
     - 1,844.64

The bounding box is 3,913.44 x 1,844.64 um and the block covers 4.38 mm2 (release 4.0:
3,913.44 x 1,897.56 um and 4.59 mm2, the notch 52.92 um further north). The abstract
(``scene_convolver.lef``) gives the bounding box as its SIZE and the L as a polygon on the OVERLAP
layer, so a placer that reads the polygon can use the notch. Nothing is obstructed over the notch,
on any layer. Over the L the abstract blocks the following:

.. list-table:: Obstructions of the abstract over the L
   :header-rows: 1

   * - Layer
     - Blocked
   * - Metal1, Metal2, Metal5
     - everything
   * - Metal3
     - everything but the openings at the pins on the west, east and notch-west edges
   * - Metal4
     - everything but the openings at the five pins on the notch's south edge
   * - TopMetal1
     - everything but a 5.48 um opening over each supply strap
   * - TopMetal2
     - nothing

TopMetal2 is left free for the chip over the whole block, for its grid and for routes across it.
The block has no shape on TopMetal2 or TopVia2. The abstract asks for no halo. The placement
blockages inside the block (the channels between tiles and the gaps between back-to-back SRAMs)
are the block's own and are not in the abstract.

Pins
----

Every signal pin is a 0.2 x 0.72 um shape on the outline. Positions are pin centres from the
abstract.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Position (um)
     - Budget (from the mean clock arrival at the registers)
   * - ``s_axis_*`` (22 pins)
     - west, at the foot of the arm
     - Metal3
     - y 897.12 to 932.40, pitch 1.68
     - input 2.9 ns (ADC capture is adjacent)
   * - ``m_axis_*`` (26)
     - east, level with tile 5's partial-sum outputs
     - Metal3
     - y 377.16 to 419.16, pitch 1.68
     - output 3.2 ns (the DAC interface is across the die)
   * - ``s_axil_*`` (106)
     - notch's west edge, facing the controller
     - Metal3
     - y 1,603.56 to 1,735.86, pitch 1.26
     - input and output 7.1 ns
   * - ``rst_n``, ``cfg_rst_n``, ``clk``, ``cfg_clk``, ``scan_en``
     - notch's south edge
     - Metal4
     - x 1,917.60, 1,927.20, 1,936.80, 1,946.40, 1,956.00
     - resets 1.0 ns (section Resets)
   * - ``scan_in[3:0]``
     - west, in the arm
     - Metal3
     - y 1,666.98 to 1,672.02, pitch 1.68
     - 10 ns in shift
   * - ``scan_out[3:0]``
     - east
     - Metal3
     - y 573.72 to 578.76, pitch 1.68
     - 10 ns in shift

The budgets are the same in both grades. Every input is budgeted with a ``sg13g2_buf_4`` driver and
every output with a 10 fF load. The address bits ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``
reach nothing inside the block, since the control port ignores them (`Scene convolver interface`,
section Registers).

Power
-----

The block's supply pins are vertical TopMetal1 straps, and the chip's TopMetal2 grid should drop
onto every one of them. TopMetal2 runs horizontally in the kit, so its stripes cross all straps.
Sign-off took every strap as an ideal supply, and its drop figures hold only if each is joined.

.. list-table:: Supply pins (abstract, and the IR check of top sign-off)
   :header-rows: 1

   * - Item
     - Value
   * - Layer and width
     - TopMetal1, 2.2 um
   * - Count
     - VDD 58, VSS 55
   * - Pitch
     - 79.44 um for each net, VDD and VSS alternating every 39.72 um (eight pairs to each tile
       pitch of 635.52 um). The main straps start with VSS at x 47.90 and VDD at x 87.62 (left
       edges).
   * - Arm, x 47.90 to 963.66
     - 24 straps from y 7.34 to 1,837.30
   * - Lower leg, x 1,001.18 to 3,902.94
     - 74 straps from y 7.34 to 875.32
   * - Short straps
     - a VDD and VSS pair west of tile 0 and in each of the five channels between tiles (y 7.34 to
       794.02), and three VDD pieces at x 25.44 in the arm's west column. The grid generator added
       them where no main strap crosses the rows.
   * - Strap ends
     - a few VSS straps reach 0.41 um further than the values above

The power at full load is the bench's sustained workload with all 48 scatterers, at the typical
corner (1.20 V, 25 C). Each rail carries the power divided by 1.2 V. Sign-off analysed the
150 MHz grade. ``make power`` breaks both levels down by group and by unit (run record `Release
4.0: power recovery at full load`), at either grade.

.. list-table:: Power at full load, typical corner
   :header-rows: 1

   * - Run
     - Grade
     - One tile
     - Block
     - Block current on each rail
   * - Tile and top sign-off
     - 150 MHz
     - 23.41 mW
     - 177.42 mW
     - 148 mA
   * - ``make power``
     - 150 MHz
     - 23.82 mW (mean of six)
     - 179.71 mW
     - 150 mA
   * - ``make power``
     - 140 MHz
     - 22.23 mW (mean of six)
     - 167.73 mW
     - 140 mA

At 150 MHz the six tiles take 140.46 mW of the block's 177.42 mW, the five SRAMs 17.40 mW and the
top's own cells 19.56 mW (top sign-off, where each tile counts with its own sign-off figure).
Release 5.0 took 163.16 mW at 140 MHz (21.56 mW a tile), release 4.0 164.32 mW and release 3.0
189.22 mW. These figures are estimates. The activity comes from a simulation without cell delays,
so glitch power is left out, the SRAMs count by their Liberty model, and only the typical corner
was analysed.

The specification splits the static drop limit of 3% per rail into 1.5% for the tile, measured
from its Metal5 stripes, and 1.5% for the top, measured from the TopMetal1 straps. Both levels
were analysed static at the 150 MHz workload, with ideal supplies at their own pins. The drop at
140 MHz was not analysed.

.. list-table:: Static IR drop at 1.2 V, 150 MHz workload
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``scatter_tile``
     - 1.5% (18 mV)
     - 0.237% (2.84 mV)
     - 0.273% (3.28 mV)
     - tile sign-off
   * - ``scene_convolver`` top
     - 1.5% (18 mV)
     - 0.130% (1.56 mV)
     - 0.142% (1.70 mV)
     - top sign-off
   * - Block, the two in series
     - 3% (36 mV)
     - 0.367% (4.40 mV)
     - 0.415% (4.98 mV)
     - sum of the two

The block uses about 14% of its 3% on VSS (release 5.0 at 140 MHz: 0.326% on VDD and 0.397% on
VSS). The drop in the chip's grid down to the TopMetal1 straps is not part of these figures.

Clocks
------

The block is timed at two functional grades on the same layout. Both clocks have their rising
edge at 0 and their falling edge at half the period, and the hand-off SDC of each grade holds the
same uncertainty (0.2 ns for setup, 0.05 ns for hold) and the same 5% on-chip variation.

.. list-table:: Clock periods and waveforms (hand-off SDC of the top)
   :header-rows: 1

   * - Grade
     - Mode
     - ``clk`` period, waveform (ns)
     - ``cfg_clk`` period, waveform (ns)
   * - 140 MHz
     - ``func``
     - 7.142, rise 0, fall 3.571
     - 14.284 (70 MHz), rise 0, fall 7.142
   * - 150 MHz
     - ``func_150``
     - 6.666, rise 0, fall 3.333
     - 13.332 (75 MHz), rise 0, fall 6.666
   * - Scan shift
     - ``shift``
     - 40.0 (25 MHz)
     - 40.0 (25 MHz)

At either grade ``clk`` and ``cfg_clk`` must come from one source, with ``cfg_clk`` being ``clk``
divided by two so that its rising edges fall on every second rising edge of ``clk``. Either phase
of the divider serves. The block times every transfer between the two clocks as a synchronous path
of one ``clk`` period and has no synchronizer, so a ``cfg_clk`` that drifts against ``clk`` breaks
the control port and the scene tables.

The two clock pins must be driven in phase. The margin is the worst hold slack between the two
clocks' registers at the fast corner, in one session with every corner on the final layout with
its extracted wires (``make scene_convolver-clock-phase``, which checks each grade). Hold does not
depend on the period, so both grades get the same margins.

.. list-table:: Clock phase margins at the pins (clock phase check, hold at fast)
   :header-rows: 1

   * - Release and grade
     - ``cfg_clk`` after ``clk``
     - ``cfg_clk`` before ``clk``
   * - Release 6.0, 140 MHz
     - 0.170 ns
     - 0.182 ns
   * - Release 6.0, 150 MHz
     - 0.170 ns
     - 0.182 ns
   * - Release 5.0, 140 MHz
     - 0.111 ns
     - 0.228 ns

So ``cfg_clk`` may reach its pin at most 0.17 ns after ``clk`` and at most 0.18 ns before it, beyond
the 0.05 ns hold uncertainty that the constraints already hold. The margin before ``clk`` is
smaller than release 5.0's 0.22 ns. Release 4.0 allowed 0.12 ns after and 0.14 ns before, its
first layout (commit ac77026) 0.25 and 0.26 ns, release 3.0 0.19 ns each way, release 1.0 0.16 ns
after and 0.18 ns before, and releases 2.0 and 2.1 0.13 ns after and 0.24 ns before.

The chip balances its tree against the block's insertion delay, from each clock pin to the
registers. The tree is the same for both grades. The range counts the tiles' registers through
the tile's timing model, and the means are over the top's own flip-flops (its 136 spare
flip-flops among them). Inside the block the ``cfg_clk`` registers are clocked 0.021 ns after the
mean of the top's ``clk`` registers at slow and 0.017 ns after it at fast (release 5.0: 0.021 and
0.014 ns after). The top's own ``clk`` registers are clocked 2.518 to 2.681 ns after the pin at
slow (release 5.0: 2.34 to 2.54 ns). The tree reaches the six tile clock pins at 1.237 to 1.274 ns
at slow, a spread of 0.037 ns (release 5.0: 1.21 to 1.32 ns), and the tile's timing model adds
1.254 to 1.275 ns inside, so the earliest tile register is clocked at 2.497 ns.

.. list-table:: Insertion delay from the clock pins (ns)
   :header-rows: 1

   * - Corner
     - ``clk``, all registers
     - ``clk``, mean
     - ``cfg_clk`` (mean)
     - Sign-off means, ``clk`` and ``cfg_clk``
     - Run
   * - Slow, 1.08 V, 125 C
     - 2.497 to 2.681
     - 2.605
     - 2.621 to 2.631 (2.626)
     - 2.639, 2.641
     - fill stage
   * - Typical, 1.20 V, 25 C
     - (not run)
     - (not run)
     - (not run)
     - 1.664, 1.658
     - sign-off
   * - Fast, 1.32 V, -40 C
     - 1.029 to 1.115
     - 1.078
     - 1.094 to 1.097 (1.095)
     - 1.122, 1.125
     - fill stage

The sign-off means come from top sign-off's own timing run and read up to 0.05 ns later. They are
the same in ``func`` and ``func_150``. Release 6.0's tree is about 0.2 ns deeper at slow than
release 5.0's (mean 2.605 against 2.416 ns). The tile was laid out again at 6.666 ns and its own
tree is 0.2 ns deeper (1.34 ns against 1.12 ns at slow, tile sign-off), and the top's tree
balances against it (run record `Release 6.0: the 150 MHz grade`, section Before and after).
Release 5.0's tree had already been about 0.2 ns deeper than release 4.0's, because on the lower
outline the tree builder, left to choose its cells, kept to buffers alone, and the top's settings
now name buffers and inverters for it (run record `Release 5.0: area recovery`).

The Liberty view of each corner gives both pins' insertion delay as minimum and maximum clock
tree paths, for a tree builder that reads them.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and drive asynchronous clears inside the block. The chip
must assert and release each of them with a flip-flop of its own clock, and the pin must change
within 1.0 ns of the mean clock arrival at the block's registers. The constraints give both reset
pins an input delay of 1.0 ns at most and 0.0 ns at least. A reset controller meets this when its
last flip-flop on each clock sits beside the block's reset pins on the notch's south edge. Inside
the block each reset drives a buffer tree of its own (`Scene convolver specification`, section
Clocks and resets).

The release is timed by recovery and removal in sign-off. The assertion is timed through the
flip-flops' clear arcs by the project's reset timing check (`Verification`, section Timing checks
of our own). Every register, SRAM pin and port that a reset reaches through a clear pin, and that
the same reset does not hold in clear, must meet setup and hold in the cycle in which the reset
asserts. A reset asserted at any other time, or later than its budget, could clear a register of
one clock inside the capture window of the other, which no timing report would show.

.. list-table:: Reset assertion, worst slack of the judged endpoints in ns (reset timing check)
   :header-rows: 1

   * - Level
     - Reset
     - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``scatter_tile``
     - ``rst_n``
     - ``func`` and ``func_150``
     - 0.000 (latch)
     - 0.000 (latch)
     - 0.000 (latch)
     - +1.711
     - +1.034
     - +0.650
   * - ``scene_convolver`` top
     - ``rst_n``
     - ``func``
     - +0.059
     - +0.936
     - +1.087
     - +0.999
     - +0.590
     - +0.345
   * - ``scene_convolver`` top
     - ``rst_n``
     - ``func_150``
     - 0.000 (latch)
     - +0.698
     - +0.849
     - +0.999
     - +0.590
     - +0.345
   * - ``scene_convolver`` top
     - ``cfg_rst_n``
     - ``func``
     - +1.429
     - +3.154
     - +4.112
     - +0.615
     - +0.374
     - +0.233
   * - ``scene_convolver`` top
     - ``cfg_rst_n``
     - ``func_150``
     - +0.953
     - +2.678
     - +3.636
     - +0.615
     - +0.374
     - +0.233

The tile's ``rst_n`` holds all its flip-flops, so only its four lockup latches are judged, and 0.000
is how the timer shows a latch that borrows time (release 3.0's ``scan_lockup_2`` borrowed 2.244 of
the 3.430 ns it may, at slow). At the top in ``func_150``, the lockup latches ahead of the tiles
read 0.000 at slow for the same reason: the clear of a transport flip-flop reaches their D after
they open. In ``func`` the worst of them (``scan_lockup_1_1``) has +0.059 ns. The ports have at
least +0.575 ns at slow in ``func`` and +0.099 ns in ``func_150``, both at ``m_axis_tdata[3]``
(release 5.0: +0.438 ns at ``m_axis_tdata[1]``, 140 MHz). They leave the output registers directly,
through port buffers that hold repair sized or padded for the ports' hold budget. The ECO stage's
reset repair sizes the cell that drives each output register's clear, and keeps a resize only where
the path's slack rises (run records `Release 5.0: area recovery`, section Reset assertion repair,
and `Release 6.0: the 150 MHz grade`, section The top). In the shift mode every setup slack is above
9 ns and the hold slacks equal the functional modes'.

The 112 outputs of each tile that ``rst_n`` reaches feed only receivers that the same reset holds.
The check times these paths in a flat session with the tiles' netlists and parasitics, finds 679
of them (655 for hold) to 679 receivers, and confirms that the reset holds every one, at every
corner and in all three modes. Minimum low times are 4 ``clk`` cycles for ``rst_n`` and 2
``cfg_clk`` cycles for ``cfg_rst_n``. The effect of each reset alone is in `Scene convolver
interface`, section Effects of each reset alone.

The host should not start the sample stream until ``CORE_STATUS.LOADED`` shows that a scene is
waiting, or until it has decided to run with a zero output.

Scan
----

The block has four chains from ``scan_in[3:0]`` on the west edge to ``scan_out[3:0]`` on the east
edge. Each runs through the control channel's ``cfg_clk`` flip-flops, a lockup latch, the ``clk``
flip-flops of the arm and the band, a lockup latch, the six tiles (each tile's part ends in a
lockup latch of its own), the output strip and a last lockup latch.

.. list-table:: Flip-flops in each chain (release 5.0 build, scan check and shift simulation)
   :header-rows: 1

   * - Chain
     - Top (``cfg_clk``, ``clk`` and the output strip)
     - Each tile
     - Total
     - Lockup latches
   * - 0, 1, 2
     - 452 (25, 380 and 47)
     - 485
     - 3,362
     - 9
   * - 3
     - 446 (22, 378 and 46)
     - 482
     - 3,338
     - 9

The chains hold 13,424 flip-flops (release 5.0 build) and 36 lockup latches, 12 in the top and 4 in each tile (top and
tile sign-off, listed latches). Detailed placement orders each chain again on the legal placement,
and the counts above are those of the placed layout. The top's 136 spare flip-flops are on the
chains, among the flip-flops of their clock. The tile's spare flip-flops are on no chain. The
shift simulation of the placed netlist passed on all four chains (`Verification`, section Scan
shift).

Shift runs at 25 MHz on both clock pins, driven from one edge. The shift constraints give the
tester 10 ns outside the block on ``scan_in`` and ``scan_out``. Every chain leaves through a
lockup latch, so ``scan_out`` changes after the falling edge of ``clk``. Top sign-off of the shift
mode leaves 9.135 ns of setup slack at slow and 0.095 ns of hold slack at fast (release 5.0:
9.167 and 0.102 ns). A load of the longest chain takes 3,362 shift cycles, 134.5 us.

``scan_en`` is held constant in every mode by case analysis, so its net to the scan flip-flops and
clock gates is not timed. The tester should switch it with the clocks stopped. No capture patterns
have been generated for the block, so its fault coverage is not known.

Memory test
-----------

The five SRAMs, three ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the delay line and two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` for the scene tables, have their BIST ports tied off in their
wrappers (BIST enable low, every BIST input zero). The block has no memory BIST and no direct test
access to the macros. In production they can be tested through the functional paths:

- Scene tables. The host writes and reads back every bit of the inactive table through the table
  window at 0x800 to 0xFFF, with any pattern and every byte strobe (`Scene convolver interface`,
  sections Registers, and Scene table and records). After a commit and a swap at a chirp start
  the other table is the inactive one, so both tables can be tested over AXI4-Lite.
- Delay line. Every sample is written into all three copies, and tile ``2j`` reads copy ``j`` on
  port B and tile ``2j + 1`` on port A. The host cannot read the delay line, but a scene with one
  scatterer on one tile (gain 255, tap 0, zero increment and offset, fraction 0, output shift 7,
  every other gain 0) returns each input sample, scaled, at the programmed delay, and the
  reference model gives the expected output. At any one delay the write pointer passes every word
  within 256 samples, once the fill count has passed the delay. Longer delays test longer
  retention. Six such scenes, one for each tile, cover both ports of all three copies. Bits 31:20
  of each word are never written, and cannot be tested.

No march test of the SRAMs has been written or run. The benches use the tables and the delay line
only as far as the interface cases need.

Scan does not test the SRAM arrays. It also leaves the shadow logic around each macro untested:
the cells between the flip-flops and the SRAM inputs (address, data, enables and bit masks, with
their hold buffers) have no load but the macro, so scan cannot observe them, and in capture the
SRAM outputs are not controlled, so the read registers at the data outputs capture unknown values.
The functional tests above cover these paths together with the arrays.

Antennas
--------

The abstract carries antenna figures on every pin that reaches a cell, so the chip's router can
check its own wires to the block:

- Gate area on 92 of the 96 inputs, 0.109 to 4.352 um2 (``rst_n`` the largest), with the maximum
  area ratios. The four unread address bits carry no antenna figure at all.
- Diffusion area on all 71 outputs, 0.632 to 2.827 um2.
- Partial metal area on 161 of the 167 signal pins (all but the four unread bits and the two
  resets), up to 6.909 um2 on Metal3 (``s_axil_wdata[9]``). ``clk`` carries the largest, 8.456 um2
  on Metal4 and 25.21 um2 on Metal5 (release 5.0: up to 8.733 um2 on Metal3).

The block puts no diode at its own ports, so a long chip wire to an input may need a diode on the
chip's side. Inside, the top placed 375 diodes before global routing (its global route log): 262
just outside the tiles' input pins and 113 beside the top's cells that the tiles drive. The 560
chain-hop inputs between neighbouring tiles have about 20 um of Metal3 and no diode. Top sign-off
found no net that breaks an antenna rule, and neither did the tile's.

Metal fill and density
----------------------

Neither level carries metal fill. The fill stage places filler cells in the row gaps only, and the
GDS has no fill shapes. Sign-off ran the kit's KLayout deck (862 rules on the top) without its
density rules, since neither sign-off configuration turns them on, and both levels' DRC reports
"density was not checked". The top's DRC also took the tiles (checked at tile sign-off) and the
kit's SRAMs as black boxes.

The chip must therefore fill the block, on Metal1 to TopMetal1 inside the L, and check density on
the chip. Fill adds wire capacitance that no timing or extraction of the block included. The
block's smallest setup slack at slow is +0.141 ns inside the tile (tile sign-off, ``func_150``;
+0.164 ns in ``func``), and +0.236 ns at the top (top sign-off, ``func_150``; +0.706 ns in
``func``), so the filled layout should be timed again at the grade that the chip uses.

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells for a late logic fix by a metal-only change. A spare cell is named
``spare_GG_KIND_N`` (``spare_07_nand2_2_1`` is the second NAND gate of group 7), a tie cell
``spare_GG_tie_N``, and the tie cell's net ``spare_GG_low_N``. The gates, the tie cells and their
nets are marked do-not-touch, so no repair or later stage removes them or moves them off their
inputs. The flip-flops are marked only once the clock tree is built, because the tree builder
stops at a register it may not touch, and from then on no repair resizes them. The outputs of the
gates are left open.

.. list-table:: Spare cells (placement log of each level, final DEF)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Placement
   * - ``scatter_tile`` (each of the six instances)
     - 24
     - 192
     - 48
     - even grid over the core, four columns 151.44 um apart and six rows 128.52 um apart
   * - ``scene_convolver`` top
     - 136
     - 1,224
     - 272
     - by unit, every register within 90 um of a group of its unit

The tile keeps release 1.0's groups of eight: two inverters (``sg13g2_inv_2``), two NAND gates
(``sg13g2_nand2_2``), a NOR gate (``sg13g2_nor2_2``), a multiplexer (``sg13g2_mux2_2``), a buffer
(``sg13g2_buf_4``) and a scan flip-flop (``sg13g2_sdfrbpq_1``) with every input tied low, so it
is held in reset and on no chain. A tile change that uses it connects ``RESET_B`` to a reset or
high net as well.

The top's groups of nine add an and-or-invert gate (``sg13g2_o21ai_1``) to that mix. They are
placed unit by unit (specification, section Spare cells): input stage, delay line, each feeder,
the feeder transport, scene tables, loader, event flags, control port and output stage. The
floorplan and scan check reports the distance for each unit. The top's spare flip-flop has its
``D`` tied low, its clock and ``RESET_B`` on its unit's clock and reset tree (``cfg_clk`` and
``cfg_rst_n`` in the control port, ``clk`` and ``rst_n`` elsewhere), and ``SCE`` and ``SCD`` on
the scan enable tree and a chain. A change that uses it moves only ``D``, and the top stays full scan.
The gate inputs are tied low, eight to a tie cell.

A metal-only change picks a group of the unit it changes, with the kind of cell it needs. Each
input that the fix uses is disconnected from its tie net and connected to the new net, and the
output is connected to the logic it drives. Only the changed nets are routed again, on the level's
own routing layers (Metal2 to Metal5 in the top, Metal2 to Metal4 in the tile), and the cells and
base layers stay as they are. Unused inputs stay on their tie net. The level is then extracted,
timed and signed off again, and the GDS and views are released anew. The flow's ECO stage
(``13_eco``) is a timing repair, not a metal-only change. It may resize or add cells, and it holds
every spare cell as it is. At the top it also repairs reset assertion paths, which stock repair
does not time. At the tile it pads the scan enable pins for the shift mode's hold and centres the
chain outputs between their setup and hold budgets (specification, section Timing budgets). In
the release 6.0 build it resized 59 cells at the top and added none, and found nothing to repair
in the tile (``13_eco.changes.txt``). In release 5.0 it had added 2 cells and resized 10 at the
top, and at the tile it had added 59, resized 67 and removed 53.

Every instance of the tile holds the same 24 groups at the same places, since the tile is one
master. A register of the tile can lie 140 um from the nearest group, so a tile change is timed
against its own path (`Scene convolver specification`, section Spare cells). A change in the tile changes that master, so all six instances get it and use the same
spare cells, and the top's GDS is merged and signed off again with it. The outline, the pins and
the TopMetal1 straps do not move, so the chip's floorplan and TopMetal2 grid stay. The chip's fill
must be redone where the block's metal changed.

Strip derivative
----------------

``scene_convolver_strip`` is the same block in a rectangle, for a chip that keeps a slot of at most
5,000 x 1,000 um along its south edge for it. It is built from the same RTL and tile, with scene
tables of 64 words instead of 256, and its views name the module ``scene_convolver``, as the L's
do, with the same ports. The two differ at the control port only in the table window: words 0 to
255 at 0x800 to 0xFFF in the L, words 0 to 63 at 0x800 to 0x9FF in the strip, where 0xA00 to 0xFFF
answer SLVERR as unmapped addresses (interface, section Table depth). A scene uses words 0 to 54,
so the same scene runs on both.

A chip takes one of the two hand-off folders, ``build/handoff/scene_convolver`` (the L) or
``build/handoff/scene_convolver_strip`` (the strip), never both. The file names inside are the
same, and the strip's manifest names its table depth. The chip's software must follow the window
of the folder it took. Software that is to run on both tells them apart by the read at 0xA00 that
the interface describes. Everything in the sections above holds for the strip but the outline, the
pin positions, the supply straps' positions, the clock insertion and phase margins, and the power
figures, which this section gives. Its figures come from release 8.0's build (commit ecc3679).

Outline
~~~~~~~

The strip is a rectangle of 4,925.76 x 888.30 um (4.38 mm2) with its origin at the south-west
corner, the abstract's SIZE. The SRAM stack fills the west end up to x 1,032.48, the six tiles lie
east of it along the south edge, the band above them, and the output strip at the east end. The
abstract blocks Metal1 to TopMetal1 over the whole die, with openings only at the pins and over
the supply straps, as the L's does, and leaves TopMetal2 free. Release 7.0's strip, with 256-word
tables, was 4,905.60 x 994.14 um.

Pins
~~~~

.. list-table:: Pins of the strip by side (abstract, pin centres)
   :header-rows: 1

   * - Side
     - Pins
     - Layer, shape (x by y)
     - Position (um)
   * - West
     - ``s_axis_*`` (22)
     - Metal3, 0.72 x 0.2
     - y 825.72 to 861.00, pitch 1.68
   * - West
     - ``scan_in[3:0]``
     - Metal3, 0.72 x 0.2
     - y 114.66 to 119.70, pitch 1.68
   * - East
     - ``m_axis_*`` (26)
     - Metal3, 0.72 x 0.2
     - y 377.16 to 419.16, pitch 1.68
   * - East
     - ``scan_out[3:0]``
     - Metal3, 0.72 x 0.2
     - y 573.72 to 578.76, pitch 1.68
   * - North
     - ``s_axil_*`` (106), in the L's order
     - Metal3, 0.72 x 0.2
     - x 20.16 to 171.36, pitch 1.44
   * - North
     - ``cfg_rst_n``, ``clk``, ``cfg_clk``, ``scan_en``
     - Metal4, 0.2 x 0.72
     - x 2,448.48, 2,458.08, 2,467.68, 2,477.28
   * - North
     - ``rst_n``
     - Metal4, 0.2 x 0.72
     - x 3,256.80

The control port's pins keep the L's Metal3 shapes on the north edge, 0.72 um along it and 0.2 um
deep. Metal3 runs horizontally, and the abstract blocks Metal4 over them, so the chip must reach
each by a Metal3 stub across the edge, against the layer's direction, or move the controller's
interface logic next to them. The budgets of every port are the L's, in both grades.

Every pin keeps its side and order from release 7.0. The north edge came down with the die, the
west column grew by 20 um and the configuration channel moved down with the smaller tables, so
the pins moved as follows (``make strip-pins-moves``):

.. list-table:: Pins that moved from release 7.0's strip (centres, um)
   :header-rows: 1

   * - Pins
     - Side
     - Release 7.0 (x, y)
     - Release 8.0 (x, y)
     - Moved by (x, y)
   * - ``m_axis_tvalid`` to ``scan_out[3]`` (30 pins)
     - east
     - 4,905.24, 377.16 to 4,905.24, 578.76
     - 4,925.40, 377.16 to 4,925.40, 578.76
     - 20.16, 0.00
   * - ``s_axil_awvalid`` to ``s_axil_rdata[31]`` (106 pins)
     - north
     - 20.16, 994.04 to 171.36, 994.04
     - 20.16, 888.20 to 171.36, 888.20
     - 0.00, -105.84
   * - ``cfg_rst_n`` to ``scan_en`` (4 pins)
     - north
     - 2,438.40, 993.78 to 2,467.20, 993.78
     - 2,448.48, 887.94 to 2,477.28, 887.94
     - 10.08, -105.84
   * - ``rst_n``
     - north
     - 3,236.64, 993.78
     - 3,256.80, 887.94
     - 20.16, -105.84
   * - ``scan_in[0]`` to ``scan_in[3]`` (4 pins)
     - west
     - 0.36, 170.10 to 0.36, 175.14
     - 0.36, 114.66 to 0.36, 119.70
     - 0.00, -55.44
   * - ``s_axis_tvalid`` to ``s_axis_tdata[19]`` (22 pins)
     - west
     - 0.36, 931.56 to 0.36, 966.84
     - 0.36, 825.72 to 0.36, 861.00
     - 0.00, -105.84

Clocks and power
~~~~~~~~~~~~~~~~

The periods, waveforms, uncertainty and OCV are the L's. The tree is deeper, since the strip's
registers lie up to 3.4 mm from the clock pins.

.. list-table:: Insertion delay of the strip from the clock pins (ns)
   :header-rows: 1

   * - Corner
     - ``clk``, all registers
     - ``clk``, mean of the top's registers
     - ``cfg_clk`` (mean)
     - Sign-off means, ``clk`` and ``cfg_clk``
   * - Slow, 1.08 V, 125 C
     - 3.128 to 3.373
     - 3.228
     - 3.046 to 3.060 (3.054)
     - 3.262, 3.095
   * - Fast, 1.32 V, -40 C
     - 1.249 to 1.328
     - 1.292
     - 1.278 to 1.281 (1.280)
     - 1.342, 1.334

The six tile clock pins are reached at 1.907 to 1.927 ns at slow. The clock phase margins are the
same at both grades: ``cfg_clk`` may reach its pin at most 0.162 ns after ``clk`` and at most
0.146 ns before it (``make scene_convolver_strip-clock-phase``, against 0.170 and 0.182 ns for
the L), so the chip must hold the two clocks about 0.04 ns closer than for the L.

The supply pins are TopMetal1 straps as in the L, 2.2 um wide, VDD and VSS alternating every
39.72 um and centred on each tile, 67 VDD and 67 VSS straps over the whole height. The chip's
TopMetal2 grid should drop onto every one.

.. list-table:: Power and static drop of the strip, typical corner, the bench's workload
   :header-rows: 1

   * - Run
     - Grade
     - Block
     - Against the L
   * - Strip sign-off
     - 150 MHz
     - 177.15 mW (148 mA on each rail)
     - 177.42 mW
   * - ``make power``
     - 150 MHz
     - 179.42 mW
     - 179.71 mW
   * - ``make power``
     - 140 MHz
     - 167.46 mW
     - 167.73 mW

The static drop at the 150 MHz workload is 0.130% (1.56 mV) on VDD, at tile 0, and 0.192%
(2.30 mV) on VSS, at the east end of the output strip, against the top's share of 1.5%. With the
tile's 0.273% the block uses 0.465% of its 3% on VSS. As for the L, these are estimates from a
simulation without cell delays at the typical corner.

Release 6.0 against release 5.0
-------------------------------

Release 6.0 adds the 150 MHz grade. It is timed as a second functional mode, ``func_150``, with its
own hand-off SDC (``LEVEL_func_150.sdc``) beside ``func`` at 140 MHz, and one GDS serves both grades
(section Hand-off views). The function at the ports, the latency, the throughput in clock cycles and
the port budgets are release 5.0's. The outline, the notch, the TopMetal1 straps and every pin's
name, layer, shape and position are unchanged, as the release 6.0 abstract shows, so the chip's
floorplan and TopMetal2 grid stay.

Both levels were laid out again from synthesis against 6.666 ns, so the chip takes both hand-off
sets anew and redoes its fill over the block. At 150 MHz the block takes more power and its static
drop is higher (section Power). The clock tree is about 0.2 ns deeper at slow, because the tile's
own tree is (section Clocks). ``cfg_clk`` may now reach its pin 0.17 ns after ``clk`` and 0.18 ns
before it, against 0.11 and 0.22 ns in release 5.0, so the chip must hold it closer on the early
side. The spare groups were placed again (136 groups at the top), so a change prepared for release
5.0's groups does not apply.

.. list-table:: Release 5.0 (commit cecbeb7) and release 6.0 (commit 0d831ba)
   :header-rows: 1

   * - Figure
     - Release 5.0
     - Release 6.0
     - Run
   * - Functional modes
     - ``func`` (140 MHz)
     - ``func`` (140 MHz), ``func_150`` (150 MHz)
     - hand-off SDC
   * - Outline, notch, pins and their positions
     - bounding box 3,913.44 x 1,844.64 um
     - the same
     - abstract
   * - Power at full load, typical corner
     - 163.16 mW at 140 MHz
     - 177.42 mW at 150 MHz
     - top sign-off
   * - Static IR drop of the block, VDD and VSS
     - 0.326% and 0.397% at 140 MHz
     - 0.367% and 0.415% at 150 MHz
     - sum of both sign-offs
   * - ``clk`` insertion at slow, top's own registers (mean)
     - 2.34 to 2.54 ns (2.416 ns)
     - 2.518 to 2.681 ns (2.605 ns)
     - fill stage
   * - Tile clock pins at slow
     - 1.21 to 1.32 ns
     - 1.237 to 1.274 ns
     - fill stage
   * - Tile insertion delay at slow
     - 1.12 ns
     - 1.34 ns
     - tile sign-off
   * - ``cfg_clk`` at its pin, after and before ``clk``
     - 0.111 and 0.228 ns
     - 0.170 and 0.182 ns at both grades
     - clock phase check
   * - Setup slack at slow, top
     - +0.500 ns in ``func``
     - +0.706 ns in ``func``, +0.236 ns in ``func_150``
     - top sign-off

Release 5.0 against release 4.0
-------------------------------

Release 5.0 keeps the function at the ports, the latency, the throughput, the port budgets and the
pins' names, directions, layers, shapes, sides and order, but the block is smaller. Each tile is
615.36 x 778.68 um (release 4.0: 615.36 x 831.60 um), so the lower leg is 52.92 um lower, and the
band, the arm and the notch move south with it. The notch keeps its 2,933.28 x 967.68 um and its
west edge at x 980.16 um, and its south edge moves from y 929.88 to 876.96 um. The bounding box is
3,913.44 x 1,844.64 um and the L 4.38 mm2 (section Outline and obstructions). The chip's
floorplan therefore moves the control subsystem 52.92 um south, or returns that strip to the chip.

Every signal pin moved in y, none in x. The pins on the notch's south edge, among them the
clocks, keep their x positions. The sample output and ``scan_out`` follow tile 5's chain pins,
which are centred on the lower tile's height, so they moved less. The table below comes from
``make pins-moves`` (pin centres from the two releases' abstracts, in um):

.. list-table:: Top pins that moved
   :header-rows: 1

   * - Pins
     - Side
     - Release 4.0 (x, y)
     - Release 5.0 (x, y)
     - Moved by (x, y)
   * - m_axis_tvalid to m_axis_tdata[23] (26 pins)
     - east
     - 3913.08, 403.62 to 3913.08, 445.62
     - 3913.08, 377.16 to 3913.08, 419.16
     - 0.00, -26.46
   * - scan_out[0] to scan_out[3] (4 pins)
     - east
     - 3913.08, 613.62 to 3913.08, 618.66
     - 3913.08, 573.72 to 3913.08, 578.76
     - 0.00, -39.90
   * - rst_n to scan_en (5 pins)
     - notch south
     - 1917.60, 929.52 to 1956.00, 929.52
     - 1917.60, 876.60 to 1956.00, 876.60
     - 0.00, -52.92
   * - s_axil_awvalid to s_axil_rdata[31] (106 pins)
     - notch west
     - 979.80, 1656.48 to 979.80, 1788.78
     - 979.80, 1603.56 to 979.80, 1735.86
     - 0.00, -52.92
   * - s_axis_tvalid to scan_in[3] (26 pins)
     - west
     - 0.36, 950.04 to 0.36, 1724.94
     - 0.36, 897.12 to 0.36, 1672.02
     - 0.00, -52.92

The TopMetal1 straps keep their x positions, and their ends in the lower leg and the arm move
52.92 um south with the edges. Both levels were laid out again, so the chip takes both hand-off
sets anew and redoes its fill over the block. The tile's views changed (its chain ports sit at
new heights, its insertion delay is 1.12 ns instead of 1.14 ns at slow), and the top's tree is
deeper (section Clocks). The spare groups were placed again (136 groups at the top), so a change
prepared for release 4.0's groups does not apply.

Release 4.0 against release 3.0
-------------------------------

Release 4.0 keeps the function at the ports, the latency of 19 cycles, the throughput, the
outlines, the pins and their order, and the port budgets of release 3.0. Both levels were laid out
again. The tile's LEF pins with their shapes and its Liberty pin lists are release 1.0's
(``make scatter_tile-pins``), and the top's are release 2.0's (``make scene_convolver-pins``), but
the timing inside both views changed, so the chip takes both hand-off sets anew and redoes its
fill over the block. The block takes 164.3 mW at full load against 189.22 mW. The tile's
clock insertion delay fell from 1.24 to 1.14 ns at slow, and the top's tree moved with it
(section Clocks). The spare groups were placed again (142 groups), so a change prepared for
release 3.0's groups does not apply. Views or GDS taken from the first layout of release 4.0
(commit ac77026) are replaced too: its tile views differ in the chain outputs' arcs, and its top
in the clock tree, the spare groups and ``m_axis_tdata``'s clock to output.

Release 3.0 against release 2.0
-------------------------------

Release 3.0 rebuilds the top from its RTL, in which the output stage now saturates to -2047 and
2047 itself (`Scene convolver specification`, section Symmetric output range). The function at
the ports is release 2.1's: ``m_axis_tdata`` carries -2047 to 2047 in each half, 0x800 never
appears, and a value below -2047 leaves as -2047 and sets ``EVENTS.SATURATED``. Every bit of
``m_axis_tdata`` leaves its register directly again, so bits 0 and 12 have the clock-to-output
delay of the other bits (3.728 and 3.616 ns at slow, the other bits 3.526 to 3.891 ns), and the
reset's assertion reaches every port in time (section Resets).

The tile is release 1.0's, byte for byte, so its views stay as they were. The top keeps release
2.0's outline, pins, pin order, TopMetal1 straps, clock structure and port budgets, and its LEF
pins with their shapes and its Liberty pin lists at each corner are release 2.0's
(``make scene_convolver-pins``). All of its layers changed, so the chip takes the whole hand-off
set of the top anew and redoes its fill over the block. The insertion delays moved (section
Clocks): the top's ``clk`` registers are clocked about 0.34 ns later at slow than in release
2.0, and ``cfg_clk`` may now differ from ``clk`` by 0.19 ns either way at the pins. The spare
groups were placed again on the new placement (131 groups), so a change prepared for release 2.0's
groups does not apply. Releases 2.0 and 2.1 are superseded.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 (commit 92f18c9, superseded by release 3.0) changed release 2.0's top in metal alone,
from spare cells around the output stage: Metal1 to Metal5 and Via1 to Via4 changed, and every
base layer stayed. It gave the ports release 3.0's function, but bits 0 and 12 of
``m_axis_tdata`` came through gates after the output register, about 0.9 ns later than the other
bits, and in the cycle where ``rst_n`` asserted they could settle up to 0.605 ns after the output
budget. Its hand-off folder, ``build/handoff/scene_convolver_symmetric`` at that commit, added the
list of changed masks and the change log.

A functional test of the symmetric range, for release 2.1 and 3.0 alike, after reset: a scene
with output shift 0 whose output lies below -2047 (for example one scatterer with gain 255, tap
0, increment 0 and offset 180 degrees on a constant input sample of (100, 0), which gives about
-50,800 before clipping) must read -2047 (0x801) in the I half of the port and set ``EVENTS``
bit 4.

Release 2.0 against release 1.0
-------------------------------

Release 2.0 rebuilds the top from its RTL, which now holds the ``SATURATED`` flag (`Scene
convolver interface`, section Registers). The tile is release 1.0's, so its views stay as they
were. The top keeps release 1.0's outline, pins, pin order, TopMetal1 straps, clock structure and
port budgets, and its LEF pins and Liberty pin list are the same. All of its layers changed, so
the chip takes the whole hand-off set of the top anew, and its fill must be redone over the
block. The top's tie cells are shared (1,201 in release 1.0, 183 now), at most eight loads within
20 um, and the top holds 138 spare groups instead of 16. The test of the flag is functional:
after reset, a scene that saturates the output (for example output shift 0 and a full-scale input
at full gain) and a read of ``EVENTS`` that returns bit 4 set, then a write of 1 and a read that
returns it clear. Release 1.1, the same flag as a change on release 1.0's layout, is superseded.

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/LEVEL``
(``build/handoff/scatter_tile``, ``build/handoff/scene_convolver`` and
``build/handoff/scene_convolver_strip``): the GDS, the abstract (LEF),
Liberty at the slow, typical and fast corners, the Verilog netlist and a netlist with supply pins,
SPEF at each corner, and the SDC of each mode. One GDS and one set of views serve both grades, and
only the SDC differs. An SDC is copied only when it stands alone, sourcing no script and naming no
file, and reads without a warning in a plain timer session with the level's netlist and Liberty at
every corner. The folder's ``manifest.txt`` lists every file with its content, size and SHA-256, the
commit that was checked out and the tracked files that differed from it, so each copy can be checked
against it.

The strip's folder names its files after its module, ``scene_convolver``, like the L's, and its
manifest names the level and the module.

.. list-table:: Hand-off SDC of each level (``LEVEL`` is ``scene_convolver`` or ``scatter_tile``)
   :header-rows: 1

   * - File
     - Mode
     - Use it for
   * - ``LEVEL_func.sdc``
     - ``func``
     - the 140 MHz grade
   * - ``LEVEL_func_150.sdc``
     - ``func_150``
     - the 150 MHz grade
   * - ``LEVEL_shift.sdc``
     - ``shift``
     - scan shift at 25 MHz, with either grade

A chip that is built for both grades times the block with both functional SDCs. The top's two
functional SDCs differ only in the two clock periods, since its port budgets are fixed times. In
the tile's SDC the chain outputs and the scan hops between neighbouring tiles take their budgets
from the period (`Scene convolver specification`, section Timing budgets). A chain output's budget
is the period less 1.2 ns.

.. list-table:: Tile budgets that follow from the period (hand-off SDC of the tile, ns)
   :header-rows: 1

   * - Budget
     - ``func``, 7.142
     - ``func_150``, 6.666
   * - Chain outputs, output delay
     - 5.942
     - 5.466
   * - ``scan_out``, output delay
     - 2.371
     - 2.133
   * - ``scan_in``, maximum input delay
     - 5.181
     - 4.943
   * - ``scan_in``, minimum input delay
     - 2.961
     - 2.723
