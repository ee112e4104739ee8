Scene convolver specification
=============================

The scene convolver is the part of the radar target generator that makes the echo. The tester's RF
head hands it the sensor's chirp as complex baseband at 70 MS/s, and it returns the sum of up to 48
delayed, Doppler-shifted and scaled copies of that chirp, one for each scatterer of the scene. It
runs on one 140 MHz core clock, so a sample arrives every second cycle and every per-sample
resource serves two uses. A second speed grade runs the same layout at 150 MHz for a 75 MS/s
tester head (section Clocks and resets).

We build it as two levels on IHP SG13G2. The tile, ``scatter_tile``, holds the scatterer arithmetic
and is placed six times, ``u_tile_0`` to ``u_tile_5`` from west to east. The top,
``scene_convolver``, holds the input stage, the delay line, the six feeders, the scene tables and
their loader, the control port and the output stage. Ports, registers and the outcomes of
colliding requests are in `Scene convolver interface`.

Data flow
---------

A sample enters at the west edge and is written into three identical two-port SRAMs, the delay
line. In the same period each tile's feeder reads the sample that lies its programmed bulk delay
back, interpolates between it and the one before for the fractional delay, and sends the result
along the feeder band to its tile. Inside the tile the sample enters a 16-stage tap line. Each
scatterer picks one tap, turns it by its own Doppler phase and scales it by its gain. The tile adds
its scatterers' products to the partial sums arriving from the tile to the west and passes them
east. At the east end the output stage adds the two words of a period, shifts, rounds and
saturates the result to -2047 and 2047 in 12 bits and sends it out.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Value
   * - Tiles
     - 6
   * - Scatterers per tile (``SCATTERERS``)
     - 8, in 4 multiplier lanes of two scatterers each
   * - Scatterers per output sample
     - 48
   * - Bulk delay
     - 0 to 255 samples (3.6 us), plus a fraction in 1/64 sample and a tap of 0 to 15 samples
   * - Latency at zero programmed delay
     - 19 ``clk`` cycles (limit 21)

Arithmetic
----------

This section is the reference for the model. All values are integers in two's complement.
``rhu(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)``, rounding half up. ``x[k]`` is sample ``k`` as
numbered in `Scene convolver interface` (section Sample input), with ``x[k] = 0`` for ``k < 0``.

Feeder of tile ``t``, at period ``m``, with the bulk delay ``D`` and fraction ``f`` in force for
sample ``m`` (see Scene application below)::

    x0[m] = x[m - D]
    x1[m] = x0[m - 1]            (0 for the first period after rst_n)
    v_t[m] = x0[m] + rhu((x1[m] - x0[m]) * f, 6)        for I and Q alike

``x1`` is the previous period's read, whatever delay it was read with, which gives the swap
transient below. The result stays between ``x0`` and ``x1`` and fits 10 bits.

Scatterer ``s`` of tile ``t`` at sample ``n``, with the increment ``inc``, offset ``off``, gain
``g`` and tap ``k`` in force for sample ``n``::

    A[n]   = (A[n-1] + inc) mod 2^24                    (A[-1] = 0 after rst_n)
    theta  = (A[n] + off * 2^8) mod 2^24
    q      = theta[23:22],  i = theta[21:14]
    T[j]   = floor(255 * sin(2*pi*(j + 0.5) / 1024) + 0.5)      j = 0..255
    sin    = +T[i], +T[255-i], -T[i], -T[255-i]        for q = 0, 1, 2, 3
    cos    = +T[255-i], -T[i], -T[255-i], +T[i]        for q = 0, 1, 2, 3
    cI     = rhu(g * cos, 7),  cQ = rhu(g * sin, 7)     (10 bits, -508 to 508)
    p_I    = cI * v_I - cQ * v_Q
    p_Q    = cI * v_Q + cQ * v_I                        with v = v_t[n - k]

The table ``T`` holds 256 values from 1 to 255, a quarter wave sampled at the middle of each step,
so its four quadrants join without a repeated or missing point. ``sin`` and ``cos`` are 9-bit
signed values, and ``(cos, sin)`` is the unit vector at angle ``2*pi*(theta[23:14] + 0.5)/1024``
scaled by 255. ``v_t[m] = 0`` for ``m < 0`` (the tap line starts from zero).

Output ``n``::

    S      = sum over all tiles and scatterers of (p_I, p_Q)            (27 bits, exact)
    y      = sat12(rhe(S, shift))

``rhe(v, 0) = v``. For ``shift > 0``, ``rhe`` divides by ``2^shift`` and rounds to the nearest
integer, ties to the even one. ``sat12`` limits to -2047 and 2047, a range symmetric about zero
as a DAC with a symmetric code range needs (section Symmetric output range). With ``shift`` = 0 the output
is clipped as soon as the sum lies outside -2047 to 2047. The worst-case sum of 48 products is 24,969,216,
which needs 26 bits, so the 27-bit chain never overflows.

For example, a single scatterer with gain 255, tap 0, increment 0 and offset 0 sees ``theta`` = 0,
so ``q`` = 0, ``i`` = 0, ``sin`` = ``T[0]`` = 1 and ``cos`` = ``T[255]`` = 255, giving ``cI`` =
``rhu(65025, 7)`` = 508 and ``cQ`` = ``rhu(255, 7)`` = 2. An input sample (100, 0) at delay 0 then
gives the sum (50800, 200), and with shift 5 the output (1588, 6).

Symmetric output range
~~~~~~~~~~~~~~~~~~~~~~

The DAC takes a code range symmetric about zero, so both signs clip at 2047 and the code 0x800
never leaves the block. The output stage saturates each of I and Q straight to -2047 and 2047 in
the same cycle as the shift and rounding (E19), and the ports leave the output register directly.
A rounded value below -2047, -2048 included, gives 0x801, and the saturated mark beside the
register is set when the rounded value of I or Q lies above 2047 or below -2047.

The lower limit is one compare more than a limit of -2048, since an exact -2048 fits in 12 bits
but must still be clipped. It lies on the output register's data side, which had 0.55 ns of setup
slack at slow in release 2.0. The run record Release 3.0 revision gives the slack with the compare.
Release 2.1 made the same change in metal after the output register (`Releases`, section
Release 2.1), where the reset's assertion reached two of the ports too late.

Scene application
-----------------

A scene is applied at a chirp-start sample ``n_c`` (see `Scene convolver interface`, sections
Scene table and Loads). From sample ``n_c`` on, every field of the new scene is in force for
every sample:

- the feeders read sample ``n_c`` with the new bulk delay and interpolate it with the new fraction;
- each scatterer's accumulator adds the new increment for sample ``n_c``, and its phase, gain and
  tap are the new ones for output ``n_c``;
- the output shift is the new one for output ``n_c``.

The arithmetic above then gives the swap transient exactly. The tap line still holds samples that
the feeder read with the old delay, so a scatterer on tap ``k`` uses old-delay samples for its
first ``k`` outputs after the swap. If the new fraction is above zero, one more output is affected,
because ``x1`` of sample ``n_c`` was read with the old delay. Refilling the tap line would need
sixteen reads in one period, so we accept the transient. The accumulators are not cleared at a
swap. They run on across chirps, and only ``rst_n`` clears them.

Pipeline
--------

The core is a fixed pipeline driven by one token per period. Edges are counted from E0, the
``clk`` edge that captures the period's transfer into the input register (for a zero sample, the
edge that ends the period's first cycle). A period of three cycles only delays the next token, so
the schedule below holds for every period.

.. list-table:: Schedule of one sample, top level
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - Input register. During the following cycle the period logic decides accept, zero or drop,
       the chirp start, and whether the scene is applied.
   * - E1
     - Delay-line write on port A of all three copies at the write pointer. Applied bulk delays
       take effect.
   * - E2
     - Delay-line read on both ports of every copy at ``wp - D`` (port B for tile ``2j``, port A for
       tile ``2j + 1`` of copy ``j``). A read past the fill count gives zero.
   * - E3
     - Read register at the SRAM pins. Applied fractions take effect.
   * - E4
     - Interpolation register. ``x1`` register takes this period's ``x0``.
   * - E3 + t
     - Token register driving tile ``t``'s ``feed_valid`` and ``feed_start``.
   * - E5 + t
     - Transport register driving tile ``t``'s ``feed_data``. Tile ``t`` has ``t + 1`` of them.
   * - E9
     - Register driving tile 0's ``psum_in_valid``. ``psum_in`` of tile 0 is zero.
   * - E16
     - Output stage captures tile 5's even word.
   * - E17
     - Output stage captures tile 5's odd word.
   * - E18
     - Pair sum, 27 bits.
   * - E19
     - Shift, round, saturate to -2047 and 2047 into the output register. Applied output shift
       takes effect. The saturated mark is captured beside it.
   * - E20
     - ``EVENTS.SATURATED`` set from the saturated mark.

.. list-table:: Schedule inside a tile (V is the edge that captures ``feed_valid``)
   :header-rows: 1

   * - Edge
     - Even scatterers
     - Odd scatterers
   * - V
     - ``feed_valid`` and ``feed_start`` registered
     -
   * - V + 1
     - Phase: accumulator plus increment, plus offset (new increment and offset taken straight from
       the shadow registers when applying)
     -
   * - V + 2
     - Sine and cosine from the quarter-wave table. Tap line takes in the sample. Gain and tap
       take the shadow values when applying
     - Phase
   * - V + 3
     - Gain product and rounding. Tap select
     - Table
   * - V + 4
     - Four 10 x 10 products and the complex sums of each lane
     - Gain, tap select
   * - V + 5
     - Sum of the four lanes
     - Products and complex sums
   * - V + 6
     - Lane total plus ``psum_in`` into ``psum_out``
     - Sum of the four lanes
   * - V + 7
     -
     - Lane total plus ``psum_in`` into ``psum_out``

The coefficient does not depend on the sample, so its stages run ahead of the sample and add no
latency. Each field is applied at the stage where the chirp-start sample first uses it. An odd
scatterer's earlier sample still finishes with the old field, because its stage runs one cycle
before the new one is loaded.

We judged each stage of the tile at 6.666 ns on the global placement of commit 7d75e2f's flow
(ideal clocks, estimated wires) and again after repair and detailed placement, in a scratch
session. The table gives each stage's worst setup slack at slow and the cells on that path between
its registers, buffers and inverters included.

.. list-table:: Tile stages at 150 MHz, first placement
   :header-rows: 1

   * - Stage (edge, RTL register)
     - Cells
     - Slack at global placement
     - Slack after repair
   * - Phase add (V + 1, ``phase``)
     - 29
     - +0.308
     - +0.262
   * - Quarter-wave table (V + 2, ``sine``, ``cosine``)
     - 16
     - +0.970
     - +0.902
   * - Gain multiply and rounding (V + 3, ``coef_i``, ``coef_q``)
     - 25
     - +0.279
     - +0.219
   * - Tap select (V + 3, ``sample_i``, ``sample_q``)
     - 16
     - +1.081
     - +0.836
   * - Complex multiply and sums (V + 4, ``sum_i``, ``sum_q``)
     - 30
     - +0.339
     - +0.256
   * - Lane sum (V + 5, ``lanes_total_i``, ``lanes_total_q``)
     - 24
     - +0.413
     - +0.323
   * - Chain adder from ``psum_in`` (V + 6, ``psum_out_i``, ``psum_out_q``)
     - 29
     - +0.258
     - +0.030

Every stage closes at the first placement, so the RTL stays as it is. The worst phase and gain
paths start at the step registers that choose the even or odd scatterer, whose fan-out adds four
or five buffers and inverters. The chain adder is tightest after repair because its input budget
shrinks with the period (its path from ``lanes_total`` keeps +1.261 ns). On the routed tile the
complex multiply is the tightest stage inside, at +0.144 ns.

.. list-table:: Latency at zero programmed delay
   :header-rows: 1

   * - Step
     - Cycles
   * - Delay-line write, read, read register
     - 3
   * - Interpolation, first transport register
     - 2
   * - Tile input, tap select, products with complex sums, lane total, chain add
     - 5
   * - Six chain hops (five between tiles, one into the output stage)
     - 6
   * - Second word, pair add, shift and round into the output register
     - 3
   * - Total (limit 21)
     - 19

The same count holds for every scatterer and tile, because tile ``t``'s sample arrives ``t``
cycles after tile 0's and its sum joins the chain as the chain passes. The two spare cycles are
kept for a second interpolation stage or one more transport register.

Feeder transport. The transport registers are a one-cycle pipeline, so odd tiles run on the
opposite phase to even tiles, and each takes its own phase from ``feed_valid``. A sample changes
once a period, so transport stage ``k`` (loaded at E5 + k) is clocked only at that edge. Its gate
opens on the token register loaded at E4 + k, the one driving tile ``k + 1``'s ``feed_valid``
(``valid_e9`` for stage 5). The feeders load their samples at E4 behind tile 0's token, so every
stage takes each sample exactly one cycle after the stage before it, as an ungated stage would.
Gating all stages by one period phase instead would add two cycles a stage and break the
alignment between tiles.

Delay line. Port A writes on one edge of each period and both ports read on the other, so a read
never meets a write in the same cycle, and with delay 255 the oldest word is read one cycle before
it is overwritten. Bits 31:20 are masked and never written. A saturating fill count holds the
number of samples written since ``rst_n``, and a read whose delay is not below it returns zero, so
words written before power-up or before a core reset never reach a tile.

Scene tables and loader
-----------------------

The two single-port SRAMs of 64-bit words run on ``clk``. They hold 256 words in the L and 64 in the
strip derivative (see Strip derivative, Table depth). Host accesses from the control port are
requests from the ``cfg_clk`` domain that the ``clk`` domain carries out, with the loader first
when both want the same SRAM. The table roles, ``COMMITTED`` and ``SCENE_VALID`` live in the
``cfg_clk`` domain, so they survive ``rst_n``.

A load reads word 54 (shift), words 48 to 53 (feeder records, into the feeders' shadow registers)
and the scatterer records, ``SCATTERERS`` a tile at words 8t + s with s below ``SCATTERERS`` (48
at the design's value of 8), which it sends down the parameter chain, last tile first (see the
interface, section scatter_tile ports). When the chain has settled, the load is finished. At the next chirp start the core applies
the scene. It marks the chirp-start token so that each stage copies its shadow values as the
sample passes (``feed_start`` for the tiles), and reports the swap to the ``cfg_clk`` domain,
which toggles ``ACTIVE_TABLE`` (only for a committed table), clears ``COMMITTED`` and sets
``SCENE_VALID``. After each application, with or without a swap of roles, the loader starts no
new load for 16 cycles (the quiet time in the interface, section Loads), by when tile 5 has copied
its shadows (11 cycles after the decision).

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` come from one source, and ``cfg_clk``'s rising edges fall on every second
rising edge of ``clk``. Both are defined on their ports and timed together, so every transfer
between them is a synchronous path of one ``clk`` period, and the block has no asynchronous
crossing. Signals passed from ``clk`` to ``cfg_clk`` are held for two ``clk`` cycles, so exactly one
``cfg_clk`` edge sees them.

Release 6.0 adds a speed grade of 150 MHz, timed as the mode ``func_150`` on the same layout as the
140 MHz mode ``func``, with periods of 6.666 ns on ``clk`` and 13.332 ns on ``cfg_clk``. A sample
still arrives every second ``clk`` cycle (75 MS/s), and a transfer between ``clk`` and ``cfg_clk``
still has one ``clk`` period, now 6.666 ns. The shift mode is the same for both grades. The
functional constraints of each level take the period as a parameter and compute from it every budget
that depends on it (section Timing budgets). The flow reads them at 6.666 ns, so the layout is
closed against the faster grade, and its last stage reports both. Sign-off times all three modes,
and our own flat timing, reset assertion timing and clock phase checks run in both functional
modes, each from the hand-off constraints of its mode. The RTL is the same for both
grades. We change it only for a path that placement, sizing and the clock tree cannot close.

Both resets are asserted and released on an edge of their own clock by the chip's reset
controller. They drive the flip-flops' asynchronous clears directly, and both edges are timed. The
release is timed by recovery and removal in sign-off. The assertion is timed through the clear
arcs by our own reset timing check, in both functional modes and in shift: a register cleared in mid-cycle must not upset a register that
the same reset does not hold, an SRAM input or a port in that cycle. A reset that could be asserted
at any time would make every transfer between the clocks asynchronous while one domain is in
reset, so the integration notes make this a requirement on the chip. Minimum lengths and the
effect of each reset alone are in `Scene convolver interface`.

An assertion has to clear the registers early in the cycle, so that what they feed settles before
the next edge. At the top each reset therefore has a tree of its own, built on the global
placement: leaf buffers of eight clears each, zone buffers of up to eight leaves, and a spine of
``sg13g2_buf_16`` along the band, one buffer for each 800 um column of zones. The reset ports get
an input delay of 1.0 ns, which the chip meets with its reset controller's last flip-flop beside
the block's reset pins. With the earlier 3.0 ns and trees left to repair (19 buffers deep on
``rst_n`` and 23 on ``cfg_rst_n``), the assertion missed setup by up to 3.8 ns at slow (run record
Reset assertion through the clear arcs, layout of 555e366).

Clock gating and scan
---------------------

Clock gates are instances of one wrapper around ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Registers that change once per period (accumulators, feeder registers) are gated by
the period token, shadow registers by the chain strobe, and active parameters by their apply
strobes. The tap line holds its sixteen samples in place and writes each new one into the entry
after the newest, so each entry has a gate of its own and is clocked once in sixteen periods. A
lane finds tap ``k`` in entry ``newest - k`` (modulo 16). Each transport stage is gated by the
token beside it (section Pipeline).

Scan is full. Flip-flops are swapped for scan flip-flops after the floorplan and stitched by
location after the first global placement. Detailed placement moves them again, so each run of
flip-flops between two chain elements is walked once more on the legal placement. Each tile has four chains from ``scan_in`` on its west
edge to ``scan_out`` on its east edge, each leaving through a lockup latch so that the hop to the
next tile has half a cycle of hold margin in shift. The block's four chains run from ``scan_in``
through the arm, the six tiles and the output stage to ``scan_out``. Flip-flops of ``clk`` and
``cfg_clk`` never share a chain segment without a lockup latch. Scan shift runs at 25 MHz on
every clock. At the top the spare flip-flops are on the chains too (section Spare cells).

Power
-----

Power is judged at full load, on the testbench's sustained workload (all 48 scatterers, a
sample every period), at the typical corner. ``make power`` simulates that workload on the
netlists of both levels, writes the activity of its window, and reports each level by group and
by unit in OpenROAD's power analysis, the one that sign-off's power figure uses. The tile's figure
is the mean of its six instances. It measures both speed grades, the bench at its default period
of 7.142 ns in the mode ``func`` and at ``+period_ns=6.666`` in ``func_150``, and reads the
constraints at the same period, since the analysis takes the clock's activity from them.
Release 3.0 gave the following (``make power`` at commit 848e361 on release 3.0's layout,
sign-off's own figures beside them).

.. list-table:: Release 3.0 at full load
   :header-rows: 1

   * - Level
     - ``make power``
     - Sign-off
     - Largest terms
   * - ``scatter_tile``
     - 25.95 mW
     - 25.70 mW
     - clock pins of ungated lane registers 3.96 mW, lane logic, clock tree 3.12 mW, tap line 1.66 mW
   * - ``scene_convolver``
     - 190.46 mW
     - 189.22 mW
     - tiles 155.68 mW, delay-line SRAMs 16.21 mW, clock tree 5.75 mW, feeders 4.40 mW,
       transport 3.92 mW

A register bit costs most at its clock pin. At 140 MHz one ungated flip-flop takes about 4.4 uW
at the clock pin alone, and about 7 uW with its own switching, so the power follows the number of
register bits that are clocked every cycle. The changes below remove clock edges that the
function does not use, largest first. The ports, the latency of 19 cycles, the throughput and
every result stay as they are.

.. list-table:: Changes and their expected savings
   :header-rows: 1

   * - Change
     - Where
     - Cause in the breakdown
     - Expected saving
   * - The tap line holds its samples in place and writes one entry a period
     - ``tile_tap_line``, tap select in ``tile_lane``
     - 320 tap bits clocked every period, 0.77 mW at the clock pins, and the tap multiplexers' 16
       inputs all changing every period
     - 1.3 mW a tile
   * - The complex products are summed before their register, and the four lanes' sums are added
       once a tile before ``psum_out``
     - ``tile_lane``, ``scatter_tile``
     - 464 register bits a tile at full rate (four 19-bit products and two 20-bit sums a lane)
       where 204 carry the same values at the same edges (two 20-bit sums a lane and two 22-bit
       lane totals)
     - 1.8 mW a tile
   * - Each transport stage is clocked only at the edge that takes its new sample
     - ``feed_transport``
     - 420 transport bits clocked every cycle, 2.16 mW at the clock pins, for samples that change
       every second cycle
     - 1.1 mW at the top

The retimed multiply registers each lane's complex sums one edge earlier (V + 4) and the lane
total at V + 5, so ``psum_out`` and everything after it keep their values at every edge, and the
latency stays 19 cycles. The complex sum is formed from the four 19-bit products exactly as
before (at most 508 x 512 each, within 19 bits), and the lane total of four 20-bit sums fits 22
bits, so ``psum_out`` takes the same modulo-2^27 sum. ``rst_n`` clears the tap line's pointer and
all sixteen entries, so every tap reads zero until a sample is written, as the shifting line
did. From release 3.0's ``make power`` figures (25.95 mW a tile, 190.46 mW for the block) the
three savings give 22.85 mW a tile and 170.76 mW for the block, against goals of 23.1 mW and
170.3 mW on sign-off's figures (ten percent below release 3.0's). Sign-off read 1.24 mW below
``make power`` at the block in release 3.0, so the plan met the block's goal by only about 0.7 mW.
The changes came out larger than planned: release 4.0's sign-off gave 21.76 mW and 164.32 mW. Smaller leaf buffers and power recovery in the repair were planned
as a fourth change and not made, because the tile's timing at the kit's current Liberty had no
margin to give.

Left as they are: the delay-line SRAMs, which already enable each port only for its access (one
write and two reads a period; an idle port costs 0.3 pJ an edge against 26 to 33 pJ an access);
the scene tables and loader (0.5 mW); the control port (0.3 mW); the spare flip-flops, which stay
on their units' clocks for later changes; and the feeders, whose registers are gated by the
period token already.

At 150 MHz every clocked bit switches 150/140 times as often. Release 5.0's sign-off gave 21.56 mW
a tile and 163.16 mW for the block at 140 MHz, which scale to 23.10 and 174.81 mW. The goals of
the 150 MHz grade add about 5% for the repair of a layout closed at the shorter period: 24.2 mW a
tile and 183.5 mW for the block, judged in ``func_150`` on the sustained workload at 6.666 ns.
Sign-off measures power in that grade. Release 4.0's goals at 140 MHz, 23.1 mW a tile and
170.3 mW for the block, still hold, and ``make power-goals`` measures both grades on the workload
at its own period. At the block the 140 MHz goal is the one that binds, since 170.3 mW corresponds
to 182.5 mW at 150 MHz. At the tile the 150 MHz goal binds (24.2 mW is 22.6 mW at 140 MHz).

Timing budgets
--------------

The SRAMs' clock-to-output is 5.25 to 5.5 ns at the slow corner, so each read register sits at the
macro's pins with nothing between them. Their input hold reaches 1.4 ns at the slow corner with
slow edges and 0.65 ns at the fast corner, so we expect hold repair on their inputs and keep the
edges there sharp.

The read registers are the feeders' ``x0_read`` registers, in the feeder regions beside the
delay-line copies, and the scene tables' word registers beside the table SRAMs. On the routed top
every one lies within 38 um of an SRAM's outline. At 150 MHz a read has little room. The 5.5 ns grow
by 5% OCV to 5.78 ns and by the setup uncertainty to 5.98 ns, which leaves 6.666 - 5.98 = 0.69 ns
for the wire, the read register's setup (0.32 to 0.46 ns for these scan flip-flops at slow) and the
skew between the macro's clock pin and the register's. At 160 MHz the same sum leaves 6.25 - 5.98 =
0.27 ns, less than the setup alone, so such a grade would need a change to the read path. On the
routed top of commit 7d75e2f's flow (scratch session, extracted wires) the worst read,
``u_delay_line.u_copy_1.u_ram`` to ``u_feeder_3.x0_read[10]``, has +0.223 ns with its register's
clock 0.23 ns earlier than the macro's. At the upper figures of the sum, 6.666 - 5.78 - 0.2 - 0.46
leaves 0.23 ns for the wire, the skew and OCV on the two clock branches that the macro and the
register do not share, so a read register's clock may run at most 0.2 ns before its macro's, OCV
counted. Sign-off's setup check in ``func_150`` at slow judges each read path whole, and every
stage's timing report gives the slack of the delay-line and scene-table reads as path groups of
their own.

A chain hop (``psum`` and ``pchain``) runs from a flip-flop in one tile to a flip-flop in the next,
with no cell of the top between them. We budget it from the mean clock arrival at the tile's
registers:

.. list-table:: Chain hop, setup (ns, ``clk`` period 7.142 and 6.666 ns)
   :header-rows: 1

   * - Term
     - 140 MHz
     - 150 MHz
   * - Launching tile, clock to output pin
     - 1.00
     - 1.00
   * - Setup uncertainty
     - 0.20
     - 0.20
   * - Spread of the six tile clock pins, held by the top
     - 0.15
     - 0.15
   * - 5% OCV on the two tile trees, which the tiles do not share (2 x 5% of 2.7 ns)
     - 0.27
     - 0.27
   * - 5% OCV on the unshared part of the top's trunk (2 x 5% of 4.6 - 2.7 ns)
     - 0.19
     - 0.19
   * - Receiving tile, input pin to flip-flop (period less 1.81)
     - 5.33
     - 4.86

The tile's constraints therefore set an output delay of the period less 1.2 ns on chain outputs
(7.142 - 1.0 - 0.2 = 5.94 ns at 140 MHz, 6.666 - 1.0 - 0.2 = 5.466 ns at 150 MHz) and an input
delay of 1.61 ns on chain inputs in both grades. Both figures are computed from the period in the
tile's constraints. For hold, the launching tile promises that its outputs change no
earlier than 0.10 ns after the mean arrival (output delay -0.10 ns), and the same 0.61 ns of spread
and OCV runs the other way, so chain inputs get an input delay of -0.51 ns and the receiving tile
pads its own inputs. The hold budgets do not depend on the period. The top must keep the spread
of the tile clock pins within 0.15 ns and the unshared trunk within 1.9 ns. The feeder stream
comes from a top register right above the feed pins and ends in a tile input register, so it gets
an input delay of 3.0 ns and the same -0.51 ns for hold.

A chain output therefore has a window. Its path must reach the pin within 1.0 ns of the mean
arrival at slow and no sooner than 0.15 ns after it at fast, with the register's own place in the
tree and OCV on both sides. The window does not move with the period, so a chain output has the
same slack in both grades (+0.047 ns at ``psum_out_q[16]`` after fill in commit 7d75e2f's flow).
Hold repair meets the fast end a whole buffer at a time, and a buffer
costs about two and a half times as much at slow as it adds at fast, so a padded path can end far
above its hold margin and below its setup margin. The tile's ECO stage then centres each chain
output: a pad is made faster or taken out while that raises the smaller of the path's two slacks
and no other hold check falls below it. In release 4.0 this took the worst chain output from
-0.005 to +0.035 ns of setup at the kit's current Liberty, with +0.036 ns of hold left at fast.

The scan hop between tiles has only half a period. It leaves the launching tile's lockup latch,
which opens at the falling edge, and ends at the first flip-flop of the next tile on the following
rising edge. The functional mode times it as well, because the tile's timing model keeps its scan
arcs, so we budget it from the same terms:

.. list-table:: Scan hop, setup (ns, half of the ``clk`` period, 3.571 and 3.333 ns)
   :header-rows: 1

   * - Term
     - 140 MHz
     - 150 MHz
   * - Launching tile, falling edge to output pin through the lockup latch
     - 1.00
     - 1.00
   * - Setup uncertainty
     - 0.20
     - 0.20
   * - Spread of the six tile clock pins
     - 0.15
     - 0.15
   * - 5% OCV on the two tile trees
     - 0.27
     - 0.27
   * - 5% OCV on the unshared part of the top's trunk
     - 0.19
     - 0.19
   * - Receiving tile, input pin to flip-flop
     - 1.761
     - 1.523

In the functional mode the tile's constraints therefore set an output delay of 2.371 ns on
``scan_out`` (7.142 - 3.571 - 1.0 - 0.2) and an input delay of 5.181 ns on ``scan_in``
(3.571 + 1.0 + 0.61). A scan input changes no earlier than the falling edge less the same 0.61 ns,
so its hold budget is an input delay of 2.961 ns, and the tile needs no padding there. At 150 MHz
the same sums give 6.666 - 3.333 - 1.0 - 0.2 = 2.133 ns on ``scan_out``, 3.333 + 1.0 + 0.61 =
4.943 ns on ``scan_in`` and 3.333 - 0.61 = 2.723 ns for hold. The earlier
budgets (2.0 ns out, 1.61 ns in) added up to more than the half period, so the tile could pass
while the top failed. In the shift mode the scan ports keep a quarter of the 40 ns period outside,
and the chain ports keep the budgets of 140 MHz.

Every control-port output comes from a register, and no input reaches an output in the same cycle,
since the budgets of 7.1 ns in and 7.1 ns out leave no time for it. The block's port budgets are
the requirements': 2.9 ns on the sample input, 3.2 ns on the sample output and 7.1 ns on the control
port, counted from the mean clock arrival at the registers. The top's resets get 1.0 ns (section
Clocks and resets), and the tile's reset pin 3.0 ns, which the top's spine to the tiles meets.
These budgets stay the same in both grades, so the faster grade takes its time from the inside,
which keeps the period less the budget and the setup uncertainty of 0.2 ns (the ``cfg_clk``
period for the control port):

.. list-table:: Port budgets, what they leave inside, and slack at 150 MHz (ns)
   :header-rows: 1

   * - Ports
     - Outside
     - Inside at 140 / 150 MHz
     - Slack
   * - Sample input (``s_axis_*``)
     - 2.9
     - 4.042 / 3.566
     - +0.943
   * - Sample output (``m_axis_*``)
     - 3.2
     - 3.742 / 3.266
     - +2.049
   * - Control port (``s_axil_*``, on ``cfg_clk``), in and out
     - 7.1
     - 6.984 / 6.032
     - +3.959, +5.181
   * - Block ``rst_n``, recovery
     - 1.0
     - 5.942 / 5.466
     - +2.832
   * - Block ``scan_out`` in the functional modes, from the falling edge
     - 2.0
     - 1.371 / 1.133
     - +0.107
   * - Tile ``feed_*``
     - 3.0
     - 3.942 / 3.466
     - +0.102
   * - Tile ``rst_n``, recovery
     - 3.0
     - 3.942 / 3.466
     - +0.378

The slacks of the resets and of the block's ``scan_out`` are the flows' own after fill at commit
7d75e2f, the others come from scratch sessions on the same routed layouts. The top reaches the
tiles' feed pins with at least +2.103 ns. Its worst setup path at 150 MHz is ``scan_out[0]``
(+0.345 ns at 140 MHz). The tile's worst ``rst_n`` recovery, at ``u_param_chain.shadow[370]``
through 12 buffers, has +0.854 ns at 140 MHz on the same layout, against +0.010 ns in release
5.0's tile, where it was the worst path. Removal has +0.063 ns in the tile and +0.119 ns at the
top, at fast. The static IR drop
limit of 3% per rail is split as 1.5% (18 mV) for the tile and 1.5% for the top.

Floorplan
---------

The block is an L with the notch at its north-east corner, where the chip's control subsystem sits.
The plan's first sizes (a 3,800 x 820 um lower leg, a 120 um band and a 1,000 x 1,110 um arm) were
replaced by the sizes below, which the floorplan scripts compute from the masters' sizes and the
synthesized areas. Release 5.0 gave the tile a lower outline (see Sizes), and the top's script
derives everything above the tiles from the tile's height, so the band, the arm and the notch move
south by 52.92 um and keep their sizes.

.. list-table:: Block outline
   :header-rows: 1

   * - Item
     - Size or position (um)
     - Release 4.0
   * - Die, bounding box
     - 3,913.44 x 1,844.64, origin at the south-west corner
     - 3,913.44 x 1,897.56
   * - Notch (2,933.28 x 967.68)
     - x from 980.16 to 3,913.44, y from 876.96 to 1,844.64
     - y from 929.88 to 1,897.56
   * - Block area
     - 4.38 mm2 (4,380,412 um2)
     - 4.59 mm2
   * - Tiles
     - six 615.36 x 778.68 tiles, all MX, at y 7.56 and x 40.32 + 635.52 k
     - 615.36 x 831.60
   * - Channels between tiles
     - 20.16, covered by placement blockages, so no cell of the top lies in them
     -
   * - Channel west of tile 0
     - 40.32
     -
   * - Feeder band
     - the rows between the tiles' north edge (y 786.24) and the notch, full width, turning
       under the arm
     - from y 839.16
   * - Arm
     - x from 0 to 980.16, y from 876.96 to 1,844.64
     - y from 929.88 to 1,897.56

.. list-table:: SRAMs in the arm, from south to north (x = 87.84 for all)
   :header-rows: 1

   * - Instance
     - y (um)
     - Release 4.0
     - Orientation
     - Pins face
   * - ``u_delay_line.u_copy_0.u_ram``
     - 952.56
     - 1,005.48
     - R0
     - the input stage and the feeders of tiles 0 and 1 at the arm's foot
   * - ``u_delay_line.u_copy_1.u_ram``
     - 1,099.98
     - 1,152.90
     - MX
     - the feeder channel
   * - ``u_delay_line.u_copy_2.u_ram``
     - 1,357.02
     - 1,409.94
     - R0
     - the feeder channel
   * - ``u_control.u_tables.g_table[0].u_ram.g_words_256.u_ram``
     - 1,504.44
     - 1,557.36
     - MX
     - the control channel, with the control port and the loader
   * - ``u_control.u_tables.g_table[1].u_ram.g_words_256.u_ram``
     - 1,716.12
     - 1,769.04
     - R0
     - the control channel

The channel sizes come from synthesis: each region gets its modules' cell area times 1.4 (for scan
and repair) at 60% density. The side columns beside the SRAMs carry the feeder wires, since the
SRAMs block Metal1 to Metal4 over their whole area. A 40 um west column overflowed in global
routing (15 wires on 10 tracks a cell), so it was widened to 80 um. The transport registers of
tile ``t`` are held by placement regions in the lower half of the band, stage ``k`` over tile
``k`` and the last stage over tile ``t``'s feed pins. The sample input is on the west edge at the
arm's foot, the output on the east edge level with tile 5's ``psum_out`` pins, the control port on
the notch's west edge, and the clocks and resets on the notch's south edge, with ``clk`` at the
mean x of the six tile clock pins. Every pin of the top therefore moves with the outline except
along the notch's south edge, where the clock pins keep their x positions. The integration notes
list the old and new positions.

The tile is a rectangle, legal in R0 and MX, 615.36 x 778.68 um with a 605.76 x 771.12 um core of
204 rows of 1262 sites. Sizes gives the derivation. Chain ports sit on the west and east edges at
identical offsets on Metal3, six tracks (2.52 um) apart, and the feeder stream, clock, reset and
scan enable on the south edge on Metal2, at release 1.0's x positions. The chain groups keep their
place relative to the tile's height:

.. list-table:: Chain pin offsets from the tile's south edge (R0, pin centres, um)
   :header-rows: 1

   * - Group
     - Placed at
     - Release 5.0
     - Release 1.0 to 4.0
   * - ``psum_*_i[0]`` to ``psum_*_q[26]``, ``psum_*_valid``
     - centred on half the height
     - 320.04 to 456.12
     - 346.50 to 482.58
   * - ``pchain_*_data[0]`` to ``[51]``, ``pchain_*_valid``
     - from 0.70 of the height
     - 545.16 to 676.20
     - 582.12 to 713.16
   * - ``scan_*[0]`` to ``[3]``, 24 tracks apart
     - from 0.25 of the height
     - 194.88 to 225.12
     - 207.90 to 238.14

The tile routes signals on Metal2 to Metal4. Its grid is the Metal1 rails, vertical Metal4 straps
that cross them (a 1.6 um pair every 120 um from x 30, five pairs as before, about 4% of the Metal4
tracks), and horizontal Metal5 stripes that are its supply pins. The stripes come in pairs every
50.4 um, VSS from y 15.28 and VDD 4.4 um above it (2.2 um wide, 2.2 um apart). A pair whose VDD
stripe would be centred above the core's top edge keeps only its VSS stripe, so the 204-row tile
has 15 VDD and 16 VSS stripes, against 17 of each on 218 rows, where the top pair fitted. The
tile's static drop was 0.225% (2.7 mV) in release 4.0 against its share of 1.5%. The same current
over 15 VDD stripes instead of 17 raises the drop per stripe by about 13%, which leaves the share
far from reach. Release 5.0's sign-off measured 0.207% on VDD and 0.289% (3.5 mV) on VSS, against
release 4.0's 0.268% and 0.226%. The worst point moves with the placement of the strongest
drivers between stripes more than with the stripe count. Metal1 and Metal5 are both horizontal,
so without the Metal4 straps most rails would reach no stripe. The top routes Metal1 to Metal5. Its
grid is the Metal1 rails and TopMetal1 straps (2.2 um, VDD and VSS every 79.44 um, eight pairs a
tile pitch, centred on each tile so that no strap lands in a channel), joined to the tiles' Metal5
stripes by vias only, and a Metal5 macro grid over each SRAM's Metal4 supply pins. TopMetal2
belongs to the chip.

Scan chains run, each of the four, from ``scan_in`` on the west edge through the ``cfg_clk``
flip-flops of the control channel, a lockup latch, the ``clk`` flip-flops of the arm and band, a
lockup latch, the six tiles, the output strip's flip-flops and a last lockup latch to ``scan_out``
on the east edge.

Spare cells
-----------

Both levels carry spare cells for a late logic fix by a metal-only change. Every spare is named
``spare_GG_KIND_N`` (group ``GG``, for example ``spare_07_nand2_2_1``) and its tie cells
``spare_GG_tie_N``, so a change can list them all as ``spare_*``. The gates and tie cells are
marked do-not-touch, so no repair or later stage moves them off their inputs. The flip-flops are
left free, because the tree builder stops on a register it may not touch. Spares are counted
apart from the design's cells.

The tile has 24 groups of eight (two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, an
``sg13g2_nor2_2``, an ``sg13g2_mux2_2``, an ``sg13g2_buf_4`` and an ``sg13g2_sdfrbpq_1``) on an
even grid over its core, four columns by six rows, placed after detailed placement's first pass.
Once legal they are fixed in place (placement status FIRM) for the rest of the flow. Do-not-touch
alone kept no repair from sizing them but let the legalizer of the tree stage move them, by 55 um
at the median and up to 190 um in the first layout at 6.666 ns (commit 7d75e2f), which put a register 213 um from its
nearest group.
Every input is tied low by the group's tie cells, eight inputs each, which also holds the
flip-flop in reset, and the flip-flops are on no chain. On the 204-row core of release 5.0 the
groups lie 151.44 um apart in x and 128.52 um in y (137.34 um on 218 rows), so no register is
more than 140 um from a group's centre, Manhattan (144 um before). That is the tile's own spare
distance, and the floorplan and scan check holds it on the routed tile. Every register of the tile,
spare flip-flops and lockup latches aside, must lie within 140 um, Manhattan, of the centre of its
nearest group, where a group's centre is the mean of its cells' centres, and all 24 groups must be
there. The distance is looser than the top's 90 um, whose 123 um branch costs 0.16 ns at slow: a
140 um branch from a drive-1 cell costs about 0.18 ns, so a metal-only change in the tile must be
timed against the path's own slack. Meeting the top's rule would take 63 groups, about 500 cells
more in a core sized at 58%, and we keep the 24.

Spare distance at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare gate is only of use where a branch from the net it must tap reaches it within that net's
slack. The release 1.1 change (run record Release 1.1 change: the SATURATED flag) shows what such a
branch costs. The nets it had to tap are driven by strength-1 inverters with 0.48 and 0.56 ns of
slack at slow, and a branch of about 600 um from one of them to a spare input took 0.69 ns. Part
of that does not grow with length: the spare's input pin, at most 5.4 fF in the group below,
costs 23 ps on an ``sg13g2_inv_1`` at slow (4.3 ps per fF in its delay table). The rest, 0.67 ns,
is 1.11 ps per um of branch, set by the driver's resistance and the wire's capacitance. We let a
branch from a strength-1 driver cost at most a third of the smaller slack, 0.16 ns, which leaves
(160 - 23) / 1.11 = 123 um of branch.

A branch runs from the tapped net, near a register, to the input pin that the change uses, and
that pin lies near the group's centre. We split the 123 um into 90 um from any register of the
top to the centre of the nearest group of its own unit, centre to centre and Manhattan, and 30 um
from a group's centre to its farthest input pin. Both are limits of the floorplan and scan check.
The second follows from what detailed placement makes of a group of eleven cells (44.6 um of
row) in the crowded rows of the arm: up to 29.7 um with all cells placed at one point, and 22.8
um with the cells in three rows around it. Groups are placed 15 um inside the first limit (75 um), because detailed
placement moves both the registers and the group's cells after the groups are placed. The flow
adds no group after detailed placement, so a placement that breaks either limit fails the check
and is fixed in the placement settings. The check holds both limits again on the routed top, since
the repairs after the clock tree place the cells once more.

Release 2.1's change measured the plan on release 2.0's routed top. It tapped 24 output register
bits from five groups of the output stage, every register within 88.3 um of its group's centre,
and the tapped nets grew by 1.6 to 88.5 um, within the 123 um. The cost of a tap followed the
length less closely than the derivation assumes: from nothing to 4.7 times the predicted 23 ps
plus 1.11 ps per um (median 1.4 times), and 163 ps at most, for a 10 um branch, against the 160 ps
allowed. The router routes a tapped net again as a whole, and a new route can load the driver more
than the added branch alone. Those nets had 2 ns of slack. On a net with the 0.48 ns of the
derivation, the worst tap would have left 0.32 ns, so we keep the limits but take the third of the
slack as a planning figure, not a bound (run record of the release 2.1 change, section The spare
plan measured).

Groups by unit at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's registers lie in units that a change is likely to touch one at a time, and some units are
long and thin (the transport pipeline runs 3.3 mm along the band). So the groups are placed unit by
unit, from each unit's own registers on the first global placement, and every unit gets groups
inside its own region. The first global placement is made legal first, because legalization
moves the registers of the crowded transport regions over the band by up to 130 um. For each
unit, the script then takes the registers that no group of the unit yet serves, places a group
at the register that has the most of them within 75 um, and repeats until every register of the
unit is served. A group of another unit does not count, because its flip-flop may run on another
clock or reset. A place inside a placement region moves two rows above it, since the region's
members fill it, and the group's cells go in three rows centred on the place. The count follows
from the distance and the unit's shape, not from a grid. The units are:

.. list-table:: Units of the top for spare placement
   :header-rows: 1

   * - Unit
     - Registers
     - Clock and reset of its spare flip-flops
   * - Input stage
     - ``u_input``
     - ``clk``, ``rst_n``
   * - Delay line
     - ``u_delay_line``
     - ``clk``, ``rst_n``
   * - Feeder of tile ``t`` (six units)
     - ``u_feeder_t``
     - ``clk``, ``rst_n``
   * - Feeder transport
     - ``u_transport``
     - ``clk``, ``rst_n``
   * - Scene tables
     - ``u_control.u_tables``
     - ``clk``, ``rst_n``
   * - Loader
     - ``u_control.u_loader``
     - ``clk``, ``rst_n``
   * - Event flags
     - ``u_control.u_events``
     - ``clk``, ``rst_n``
   * - Control port
     - ``u_control.u_port``
     - ``cfg_clk``, ``cfg_rst_n``
   * - Output stage
     - ``u_output``
     - ``clk``, ``rst_n``

Every flip-flop of the top belongs to exactly one unit, and the placement script stops on one that
belongs to none, or on one whose clock or reset is not its unit's. The control port holds every
``cfg_clk`` register of the top, the configuration state (``ACTIVE_TABLE``, ``COMMITTED``,
``SCENE_VALID``) among them.

Each group at the top holds nine cells. The mix comes from the release 1.1 mapping, which needed at
one place at most a sticky flag (a flip-flop, two NAND gates, a multiplexer and two inverters), and
at another a mark of two levels of and-or logic (a NOR, an and-or-invert and a flip-flop):

.. list-table:: A spare group of the top
   :header-rows: 1

   * - Cells
     - Master
     - Reason
   * - 2
     - ``sg13g2_inv_2``
     - polarity, and an AND from a NAND
   * - 2
     - ``sg13g2_nand2_2``
     - set and clear terms, an enable
   * - 1
     - ``sg13g2_nor2_2``
     - an OR of two low-active terms
   * - 1
     - ``sg13g2_o21ai_1``
     - a two-level term in one gate (the kit has no stronger one)
   * - 1
     - ``sg13g2_mux2_2``
     - a kept value, or a new source on a read path
   * - 1
     - ``sg13g2_buf_4``
     - a strong driver for a branch to a far unit, one a group, so that a long connection runs
       from group to group
   * - 1
     - ``sg13g2_sdfrbpq_1``
     - a register

The gate inputs and each flip-flop's data input are tied low, eight inputs to a tie cell. The
flip-flop is clocked by its unit's clock and cleared by its unit's reset, so a change that uses
it connects only its data pin. It is a scan flip-flop on a chain, with its scan enable on
``scan_en``, so a change that uses it keeps the top full scan: scan stitching takes it like any
other flip-flop of its clock, and the chain checks and the scan shift simulation count it. The
groups are placed before scan stitching and before the reset trees are built, on the first global
placement, so each spare clear is a leaf of its reset's tree like any other. Each group's place
is cleared first: a box of three whole rows, a site wider each side than the group's widest row,
is blocked while the placed cells are made legal again, and the group's cells then go into it.
The groups are held there until detailed placement is done, so that the repair buffers around
them make room. Put among the placed cells instead, the groups of release 4.0's final top spread
to 51 um where the output registers crowd the east edge; in their cleared places the farthest
input lies 21.1 um from its centre (19.6 um on release 5.0's top, with 136 groups).

The floorplan and scan check reports, for each unit, the largest distance from one of its
registers to the centre of the nearest group of its own on the placed design, and fails above
90 um, or where a group's input pin lies more than 30 um from its centre.

Tie cells
---------

Repair ties constant inputs with one tie cell for each load, which at the top gave 1,201 tie cells
in release 1.0, 1,082 of them on SRAM pins (unused mask bits, the BIST inputs and the delay pins).
From release 2.0 the top shares them. After repair, the loads of each tie master are grouped, and
one tie cell serves each group: at most eight loads, the Liberty's fan-out limit, all within a set
distance of the kept cell, and their pins and an estimate of the wire within the tie cell's
capacitance limit (0.3 pF). The distance, 20 um, comes from the pins' spread along the SRAM edges:
eight tied-low pins of the 256x64 SRAM (two a bit, bits 11.24 um apart) lie within 19.67 um of
their centre. The spare groups keep their own tie cells, and the lockup latches theirs. A kept
tie cell is marked do-not-touch, since the later repairs would split it again. The shared wires
are routed and checked for antennas like every other net, and the router's antenna repair
covers them. The tile keeps one tie cell a load, as in release 1.0.

Sizes
-----

``SCATTERERS`` was set after the first synthesis of the tile to bring it nearest its planned
18,000 cells. Both counts come from the same synthesis run with no timing target (area only), on
the slow library:

.. list-table::
   :header-rows: 1

   * - ``SCATTERERS``
     - Lanes
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 6
     - 3
     - 13,381
     - 1,753
     - 197,912
   * - 8
     - 4
     - 17,450
     - 2,193
     - 255,248

We chose 8, which gives 48 scatterers per output sample. The tile's core at 58% utilization is
then about 440,000 um2 before scan, close to the planned 600 x 810 um.

Tile outline
~~~~~~~~~~~~

The tile's core is held at 58% of the synthesized cell area, with every flip-flop counted as the
scan flip-flop that replaces it, since placement, the clock tree and repair add 15 to 20% on top.
Release 1.0 sized it so from 286,873 um2, which gave 218 rows of 1262 sites (57.5%). Release 4.0
removed clock edges and registers that the function does not use, and its synthesis gives
271,215 um2, which left that core at 54.3%. Release 5.0 takes the difference out of the tile's
height and keeps its width, because a narrower tile would also narrow the notch:

* core area at 58%: 271,215 / 0.58 = 467,612 um2;
* at the core width of 605.76 um (1262 sites of 0.48 um): 771.94 um, or 204.2 rows of 3.78 um;
* an even row count, so that the mirrored tile keeps its rows: 204 rows, 771.12 um, giving 58.06%
  (202 rows would give 58.64%, 206 rows 57.50%);
* with the margins of 4.80 um and 3.78 um: a 615.36 x 778.68 um die, 479,169 um2.

The top follows. Its lower leg is 52.92 um lower (14 rows), nothing else changes size, and the L's
bounding box becomes 3,913.44 x 1,844.64 um (7,218,888 um2). The notch keeps its 2,933.28 x
967.68 um, so the L covers 4,380,412 um2, against 4,587,511 in release 4.0. The sign-off goals on
the die area are 479,200 um2 for the tile and 7,219,000 um2 for the block, and the floorplan check
holds the tile's starting utilization between 57.5% and 58.5%.

.. list-table:: Outlines by release
   :header-rows: 1

   * - Level
     - Release 1.0 to 4.0
     - Release 5.0
   * - Tile die (um)
     - 615.36 x 831.60, 511,733 um2
     - 615.36 x 778.68, 479,169 um2
   * - Tile core
     - 218 rows, 605.76 x 824.04 um
     - 204 rows, 605.76 x 771.12 um
   * - Tile starting utilization
     - 57.5% (release 1.0), 54.3% (release 4.0)
     - 58.1%
   * - Block bounding box (um)
     - 3,913.44 x 1,897.56, 7,425,987 um2
     - 3,913.44 x 1,844.64, 7,218,888 um2
   * - Block area (the L)
     - 4,587,511 um2
     - 4,380,412 um2

Routing demand rises with the density, since the same nets now cross 6% less area. We judged the
floorplan at global route, where the three tiles compare as below. Release 1.0's figures come from
its tile rebuilt at its own commit's flow. Demand is the share of the Metal2 to Metal4 tracks that
the global routes use after the layer adjustments, and the tightest area is the worst 28.8 um
square against what detailed routing can fill.

.. list-table:: Tile at global route
   :header-rows: 1

   * - Release
     - Rows
     - Utilization after repair
     - Demand, Metal2 / Metal3 / Metal4
     - First overflow
     - Tightest area
     - Die above 100%
   * - 1.0
     - 218
     - 63.0%
     - 31.9%: 42.5 / 34.5 / 24.4%
     - 305 tracks on 238 edges
     - 101%
     - 0.2%
   * - 4.0
     - 218
     - 60.3%
     - 32.2%: 42.0 / 34.7 / 25.0%
     - 397 tracks on 297 edges
     - 114%
     - 2.1%
   * - 5.0
     - 204
     - 64.1%
     - 34.6%: 45.2 / 38.6 / 25.4%
     - 343 tracks on 247 edges
     - 111%
     - 1.0%

Every run ended its global routing with no overflow. The total wire length stays at 1.02 to
1.03 m, so the 204-row tile carries release 1.0's wiring on 6% fewer tracks, and Metal2, where
pin access lies, stays under half full. The run record Release 5.0 area recovery gives the
figures of each stage.

Strip derivative
----------------

The strip, ``scene_convolver_strip``, is the same top level in a rectangle, for a chip whose
floorplan keeps a slot of at most 5,000 x 1,000 um along its south edge for the block, with the RF
head's interface to the west, the DAC's to the east and the control subsystem to the north. It
takes the RTL, the sizing parameter and the hardened tile of release 6.0, with scene tables of 64
words in place of 256, so its module is ``scene_convolver`` and its views can stand in for the
L's where the chip's software keeps to the smaller table window. Only the table depth, the
floorplan, the SRAM and pin placement and a few clock and routing settings are its own.

Table depth
~~~~~~~~~~~

A scene uses words 0 to 54 of its table: the scatterer records at 8t + s (0 to 47 at the sizing
parameter's largest value of 8, which the design uses), the feeder records at 48 to 53 and the
output shift at 54. The sizing parameter may range from 4 to 8, and the records keep their
addresses at every value (at 4 a scene uses words 8t to 8t + 3), so no scene reaches past word 54,
and 64 words hold every scene that 256 do. The requirements name two 256 x 64 SRAMs for the scene
tables. The strip departs from that because 201 of the 256 words are never read, and their 113 um
of SRAM stack set the strip's height in release 7.0.

The top has a parameter ``TABLE_WORDS``, 256 by default, which the strip's design description sets
to 64 through the define ``SCENE_TABLE_WORDS``. Two places read it:

* the scene-table wrapper instantiates ``RM_IHPSG13_1P_64x64_c2_bm_bist`` for 64 words and
  ``RM_IHPSG13_1P_256x64_c2_bm_bist`` for 256, each in a generate block of its own
  (``g_words_64``, ``g_words_256``), and takes address bits 5:0 for the smaller macro;
* the control port's decode leaves 0xA00 to 0xFFF unmapped with 64 words, through a mask of the
  word address bits above the window (0xC0 for 64 words, empty for 256).

Everything else stays as it is. The table address stays 8 bits wide up to the wrapper, and the
loader still reads words 54, 48 to 53 and 0 to 47 (Scene tables and loader). Bits 7 and 6 of the
SRAM address registers load nothing in the strip, and synthesis removes them. An unmapped access
is refused in the control port before any request reaches the ``clk`` domain, so a refused access
at 0xA00 or above can neither race a load nor touch a table, whether the core runs, loads or is in
reset (interface, section Table depth). The window's last word is 63 (0x9F8 and 0x9FC), and the
first refused address is 0xA00.

The 64-word macro is 784.48 x 64.36 um against 784.48 x 118.78 um, with the same pins in the same
places along its long edge. Its slow-corner clock-to-output is 5.04 to 5.46 ns over the Liberty
table's slews and loads, at most 4.4 ps more than the 256-word macro's, and its input setup and
hold times are the same to 1 ps at slow and fast (address hold up to 1.38 ns at slow and 0.64 ns
at fast), so the SRAM read budget below and the hold repair at its inputs stay as derived for the
larger macro. The budget's 5.5 ns is the delay-line macro's clock-to-output at a clock slew of
0.35 ns. The tree drives the SRAM clock pins with sharper edges than that (see Distances and
budgets), and the read groups of the stage and sign-off reports are the measure. Its
``VDDARRAY!`` pins are 18.9 um tall against 73.3 um, and the grid's Metal5 straps over each SRAM
still reach them: the grid stage reports every supply pin connected.

The generate block moves the L's two SRAM instance names, from
``u_control.u_tables.g_table[t].u_ram.u_ram`` to ``u_control.u_tables.g_table[t].u_ram.g_words_256.u_ram``.
Nothing else in the L's netlist moves, and its layout is release 6.0's except for those two names,
which its GDS keeps as instance properties (see Release 8.0 in the releases).

Outline
~~~~~~~

We sized the strip the way the L was sized, from the masters and from synthesis at the L's
densities. The tile row is the L's lower leg, and the L's arm turns into an SRAM region at the west
end, whose channels keep the arm's sizes and width, so that each holds the same logic at the same
density (see Floorplan):

* tile row: six tiles of 615.36 um at a pitch of 635.52 um (20.16 um channels), 3,792.96 um;
* SRAM region: a 100 um west column, the 784.48 um of the scene-table SRAMs and a 140 um east
  column between the SRAMs and tile 0, from the core's west edge at 7.68 um, so the SRAMs start
  at x 108.00 and tile 0 at x 1,032.48;
* output strip of 100 um from tile 5's east edge to the die's edge, its 7.68 um margin included
  (92.64 um of core once the width is snapped to the sites), as the L's 80 um;
* tile row and band: the tiles' 778.68 um and a band of 92 um (94.50 um once snapped to the
  3.78 um rows), against the L's 90.72 um;
* SRAM stack, from the south: scene table 1 (64.36 um), a 90 um configuration channel, scene
  table 0, a 10 um gap, delay-line copy 2 (136.97 um), a 137 um feeder channel, copy 1, a 10 um
  gap, copy 0 and an 80 um foot, each edge snapped up to the rows, 873.18 um in all.

The tiles and band set the height: 873.18 um of core and 7.56 um margins give 888.30 um. The width
is 4,925.76 um. The die is 4,375,553 um2 (4.38 mm2), which is the strip's goal on
``die_area_um2`` (4,376,000 um2), under the specification's limit of 4,380,000 um2 for the strip,
which is the L's own area (4,380,412 um2), and 39% less than the L's bounding box (7.22 mm2), which
a rectangular slot would have to keep for the L. The 256-word tables of release 7.0 made the
stack 113.40 um taller and the die 994.14 um tall (4.88 mm2), with 117 um of band that nothing
needed.

The 64-word tables first gave a die of 4,905.60 x 880.74 um (4,320,558 um2), with the release 7.0
channels, an 80 um west column and a band of 86.94 um that the stack set. Global routing ended
three tracks over on three edges there: at the band's west end and beside tile 0's north-west
corner, where every feeder bus rises out of the east column and turns east into the transport
regions, and in the west column, which carries the control port's buses from the north edge down
to the configuration channel. We spent the 59,000 um2 under the limit on those places: 20 um more
west column and 7.56 um more band. The transport regions went back to the L's rule (the lower half
of the band) from the 42 um that release 7.0's taller band needed, so that the buses enter them
over more rows, and the feeder channel took the two rows that the stack then had left below the
band, which cleared the last track over at copy 1's corner (runs, Release 8.0 strip).

Three sizes differ from the L's. Global routing overflowed the east column at 100 um, where the
feeder outputs rise to the band and the parameter chain leaves the loader for tile 0, and again at
120 um, in release 7.0. It overflowed the output strip at the L's 80 um, where the partial sums
come in beside the sample output's buffers. The feeder channel is 137 um against the L's 120 um,
for the track that stayed over at copy 1's corner in release 7.0.

Floorplan
~~~~~~~~~

.. list-table:: Regions of the strip
   :header-rows: 1

   * - Region
     - Contents
     - x (um)
     - y (um)
   * - SRAM region
     - the five SRAMs, the input stage and feeders 0 and 1 in the foot, feeders 2 to 5 in the
       feeder channel, the loader and table control in the configuration channel, and the control
       port, which the placer puts up the west column towards its pins
     - 0 to 1,032.48
     - 0 to 888.30
   * - Tile row
     - ``u_tile_0`` to ``u_tile_5``, all MX so that their feed pins face the band, with placement
       blockages over the channels
     - 1,032.48 + 635.52 k
     - 7.56 to 786.24
   * - Feeder band
     - transport registers in placement regions over the band's lower half, the reset spine,
       the tiles' clock buffer and the clock trunk
     - 1,032.48 to 4,825.44
     - 786.24 to 880.74
   * - Output strip
     - output stage, scan outputs' lockup latches
     - 4,825.44 to 4,925.76
     - 0 to 888.30

.. list-table:: SRAMs of the strip, from south to north (x = 108.00 for all)
   :header-rows: 1

   * - Instance
     - y (um)
     - Orientation
     - Pins face
   * - ``u_control.u_tables.g_table[1].u_ram.g_words_64.u_ram``
     - 7.56
     - MX
     - the configuration channel
   * - ``u_control.u_tables.g_table[0].u_ram.g_words_64.u_ram``
     - 162.54
     - R0
     - the configuration channel
   * - ``u_delay_line.u_copy_2.u_ram``
     - 238.14
     - MX
     - the feeder channel
   * - ``u_delay_line.u_copy_1.u_ram``
     - 514.08
     - R0
     - the feeder channel
   * - ``u_delay_line.u_copy_0.u_ram``
     - 661.50
     - MX
     - the foot, with the input stage and the feeders of tiles 0 and 1

The stack runs the other way from the L's, so each SRAM is mirrored against its place there. The
foot lies at the top, level with the band's west end, because copy 0 serves the two tiles nearest
the stack. The configuration channel lies at the bottom (y 71.92 to 162.54), where it overlaps tile
0's parameter chain inputs (y 110 to 241 in the MX tile), which the loader drives. Back-to-back SRAM edges carry
placement blockages, as in the L.

Pins
~~~~

Every pin keeps the L's name, direction, layer and shape. Sides and order follow the strip's data
flow:

.. list-table:: Pins of the strip by side
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Placed at
   * - West
     - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tdata[0]`` to ``[19]``, 1.68 um apart
     - Metal3
     - centred on the foot, between copy 0 and the core's north edge
   * - West
     - ``scan_in[0]`` to ``[3]``
     - Metal3
     - centred on the configuration channel
   * - East
     - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tdata[0]`` to ``[23]``, 1.68 um apart
     - Metal3
     - centred on tile 5's ``psum_out`` pins (y 398.2)
   * - East
     - ``scan_out[0]`` to ``[3]``
     - Metal3
     - centred on tile 5's scan outputs
   * - North
     - the 106 AXI4-Lite ports in the L's order, 1.44 um apart
     - Metal3 (0.72 x 0.2 um, as in the L)
     - x 20.16 to 171.36, over the west column and the stack's west end
   * - North
     - ``cfg_rst_n``, ``clk``, ``cfg_clk``, ``scan_en``, 9.6 um apart
     - Metal4
     - centred on the die's middle (``clk`` at x 2,448.00)
   * - North
     - ``rst_n``
     - Metal4
     - over tile 3's reset pin (x 3,236.64)

The control port's pins keep the L's Metal3 shapes, 0.72 um along the north edge and 0.2 um deep.
Metal3 runs horizontally, and the abstract blocks Metal4 over the die but at Metal4 pins, so the
chip reaches each of them by a short Metal3 stub across the edge, against the layer's direction
(integration notes, section Strip derivative). ``rst_n`` stands apart from the clocks because its assertion reaches ``m_axis``
through the output stage's clears within one cycle. From the die's middle, 2.4 mm from the output
strip, repair left the sample output 0.27 ns short at 6.666 ns. Over tile 3 it is 1.6 mm away
(2.0 mm in the L).

Supply grid
~~~~~~~~~~~

The grid is the L's script unchanged: Metal1 rails, TopMetal1 straps of 2.2 um in pairs every
79.44 um, eight pairs a tile pitch and centred on each tile, so that no strap lands in a channel,
joined to the tiles' Metal5 stripes by vias only, and a Metal5 macro grid over each SRAM's Metal4
supply pins. The straps continue at the same pitch over the SRAM region and the output strip. The
TopMetal1 straps are the block's supply pins. The static drop must stay within the top's share of
1.5% (18 mV).

Clock tree
~~~~~~~~~~

The tree starts at ``clk`` on the north edge at the die's middle, so that it reaches the SRAM
stack and the output strip equally far, up to 3.4 mm (2.8 mm in the L). On release 8.0's final
layout the top's ``clk`` registers are reached at 3.13 to 3.37 ns at slow (3.23 ns on the mean).
Its limits are the L's: 4.6 ns of
insertion and 0.8 ns of skew at all registers, the tiles' counted through their model, 0.15 ns of
spread at the six tile clock pins and 1.9 ns of trunk that two neighbouring tiles do not share.

The tiles' model puts their registers 1.27 ns behind the clock pin, so the tree builder delays the
tile pins to about 1.9 ns (1.907 to 1.927 ns at slow on the final layout, 1.75 ns in release 7.0),
against 1.25 ns in the L. With each tile pin on a branch of its own,
as in the L, those branches were padded over up to 3 mm, and after global routing the pins spread
by 0.18 to 0.21 ns. Two changes hold the spread:

* the six tile clock pins hang on one buffer (``tile_clock_root``) in the band over the middle of
  the row, which the tree builder delays as a whole and may not copy, so that the tiles share the
  way to it and a short tree along the band follows it;
* the clock nets are routed on Metal4 and Metal5, where the routed delays stayed within 0.07 ns of
  the tree builder's estimate; on Metal2 to Metal5 the branch towards the SRAM stack came out up to
  0.2 ns slower.

The two trees share no buffer, and each reaches the control port after about 3 ns, so the
``clk``/``cfg_clk`` phase margin is measured on the final layout, at both grades: ``cfg_clk`` may
reach its pin 0.162 ns after ``clk`` and 0.146 ns before it (0.151 and 0.169 ns in release 7.0,
0.170 and 0.182 ns in the L), both set by hold, and the integration notes state them.

Distances and budgets
~~~~~~~~~~~~~~~~~~~~~

The distances are Manhattan, between the centres of a delay-line copy's signal pins and of a
tile's feed pins, and between tile 5's ``psum_out`` pins and the ``m_axis`` pins, on the final
layouts of release 8.0 (the strip) and release 6.0 (the L).

.. list-table:: Distances in the strip and in the L (um)
   :header-rows: 1

   * - Way
     - Strip
     - L
   * - Copy 0 to tile 0 / tile 1
     - 811 / 1,446
     - 341 / 629
   * - Copy 1 to tile 2 / tile 3
     - 2,341 / 2,976
     - 1,548 / 2,184
   * - Copy 2 to tile 4 / tile 5
     - 3,751 / 4,387
     - 2,940 / 3,575
   * - Tile 5's ``psum_out`` to ``m_axis``
     - 100
     - 80
   * - AXI4-Lite pins to the control port's registers
     - 243
     - 75

Every way from an SRAM to a tile is 470 to 817 um longer than in the L, because tile 0 starts
east of the whole stack instead of under the arm. The pipeline takes that up without a new
register, since every stage that the distance touches has a budget of a whole cycle. The budgets
below are at slow, at 6.666 ns and, in parentheses, at 7.142 ns, with the 0.2 ns uncertainty:

* SRAM reads: each read register sits at its macro's pins, as in the L, so the read budget does not
  depend on the floorplan. The period less the SRAM's clock-to-output with OCV (5.5 x 1.05 ns),
  the uncertainty and the register's setup (up to 0.46 ns) leaves 0.23 ns (0.71 ns) for the wire,
  the skew and the OCV of the unshared clock branches. As in the L, the read register's clock may
  come at most 0.2 ns before its macro's (Timing budgets). The strip's tree reaches the stack from
  2.4 to 3.4 mm, so the read groups of each stage report are the figures to watch.
* Feeder transport: a stage spans one tile pitch (635.52 um) along the band. The feeder's output
  register and the first transport register over tile 0 are up to 1.9 mm apart, from the feeder
  channel's west end up the east column to the far end of tile 0's region, against about 0.5 mm in
  the L. At about 0.7 ns a millimetre of buffered wire that costs 1.34 ns, and the stage keeps over
  4 ns of its cycle (the transport group has +2.40 ns after fill at 6.666 ns).
* Output stage: tile 5's chain outputs meet the output stage in the output strip, so the pair add,
  shift and rounding and the 3.2 ns output budget are as in the L.
* Control channel: the AXI4-Lite budgets of 7.1 ns leave 6.032 ns (6.984 ns at 14.284 ns) of each
  ``cfg_clk`` period inside the block, on each side of the control port's registers. The pins are
  at the north edge over the west column, and the placer pulls those registers up the column
  towards them (243 um from the pins' centre on the final layout), while the loader and the table
  control stay in the configuration channel. The control port's read data therefore crosses the
  column's height from the table control, and the reset repair buffers the weakest of its gates
  (see Reset assertion below).
* Reset assertion: ``rst_n`` arrives 1.0 ns after the mean clock arrival, so its clears must change
  ``m_axis`` within 6.666 - 0.2 - 1.0 - 3.2 = 2.266 ns (2.742 ns), over about 2.2 mm from the
  pin to the output registers. The tiles' ``rst_n`` pins have 3.0 ns of input budget, so the
  spine has 2.0 ns to reach tile 0's pin, 2.1 mm away (1.8 mm at most in the L). The clears in the
  SRAM stack, up to 4.2 mm away, must let every register, SRAM pin and ``cfg_clk`` capture that the
  reset does not hold meet setup within one ``clk`` period less the 1.0 ns. ``cfg_rst_n`` stays
  with the clocks at the die's middle, 2.4 mm from its loads at the west end, and every path of
  its assertion into the ``clk`` domain has one ``clk`` period too. The reset timing check holds
  all of these in every mode and corner. On release 8.0's layout its worst port is
  ``m_axis_tdata[21]`` at +0.388 ns in ``func_150``, after the reset repair put a buffer behind
  three gates of the control port's read data, which carry ``CORE_READY`` up the west column.
* Chain hops: the hop budget holds no wire, and nothing lies between two tiles, as in the L. The
  registers of the top that feed tile 0's chain inputs (the loader and the ``psum_in_valid``
  stage) and that take tile 5's outputs (the output stage) are on the main tree, within the 0.8 ns
  of skew, not on the tiles' buffer. The top times those paths with propagated clocks against the
  tile's model, so their margin is the sign-off slack, not a derived budget.

The tile clock pins spread by 0.009 ns after the tree, 0.040 ns at global routing and 0.019 ns on
the final layout of release 8.0, whose stage reports give the figure after each stage.

The spare groups of the strip follow the top's rule (90 um to every register, 30 um from a group's
centre to its inputs), and the floorplan check holds both on the placed and on the routed strip and
L. Scan chains run as in the L, from ``scan_in`` through the control port's ``cfg_clk``
flip-flops, the stack and band, the six tiles and the output strip to ``scan_out``.

RTL freeze
----------

The RTL was frozen at commit 023e2f1, after both levels had reached GDS and been through a whole
sign-off run. From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit, and the benches' coverage is part of every landing check.
