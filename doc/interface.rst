Scene convolver interface
=========================

The scene convolver takes a sample stream in and gives one out on ``clk``, and the host loads its
scenes through an AXI4-Lite port on ``cfg_clk``. Each level has four scan chains. Below is what is
seen at the ports of ``scene_convolver`` and ``scatter_tile`` and in the control registers, fully
enough to build a testbench from. The arithmetic and the pipeline are in `Scene convolver
specification` (sections Arithmetic and Pipeline).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 140 MHz (7.142 ns), or 150 MHz (6.666 ns) in the faster speed grade.
   * - ``cfg_clk``
     - Configuration clock, 70 MHz (14.284 ns), or 75 MHz (13.332 ns) in the faster grade, divided by
       two from the source of ``clk``. Its rising edges coincide with every second rising edge of
       ``clk``.
   * - ``rst_n``
     - Core reset, active low, asserted and released on a rising edge of ``clk``. Minimum low time
       4 ``clk`` cycles.
   * - ``cfg_rst_n``
     - Configuration reset, active low, asserted and released on a rising edge of ``cfg_clk``.
       Minimum low time 2 ``cfg_clk`` cycles.

The minimum lengths cover the longest transfer between the two clocks. A ``rst_n`` pulse of
4 ``clk`` cycles is seen by at least one ``cfg_clk`` edge, so a control-port access that is
waiting for the core is answered. A ``cfg_rst_n`` pulse of 2 ``cfg_clk`` cycles is seen by at least
three ``clk`` edges, so the core drops a pending commit.

Sample input (AXI4-Stream, ``clk``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tdata``
     - 20
     - I in bits 9:0, Q in bits 19:10, two's complement.
   * - ``s_axis_tvalid``
     - 1
     - A transfer happens in every cycle in which it is high. There is no TREADY.
   * - ``s_axis_tuser``
     - 1
     - Chirp start, valid with ``s_axis_tvalid``.

The core works in sample periods of two ``clk`` cycles. After ``rst_n`` is released the input is
idle until the first transfer, which is accepted and starts period 0. From then on periods follow
each other without gaps, and each period yields exactly one sample, numbered 0, 1, 2 and so on.

.. list-table:: Input cases
   :header-rows: 1

   * - Case
     - Outcome
   * - Transfer in the first cycle of a period
     - Accepted as the period's sample.
   * - No transfer in the first cycle of a period
     - The period's sample is zero (I = Q = 0). Sticky flag ``UNDERRUN`` is set.
   * - Transfer in the second cycle of a period
     - Dropped. ``PHASE_ERROR`` is set, and the period gets a third cycle, so the next period starts
       one cycle later than usual.
   * - Transfer in the third cycle of a period
     - Dropped. ``PHASE_ERROR`` is set. The period is not stretched again.
   * - Dropped transfer with ``s_axis_tuser`` high
     - The chirp-start mark is kept and given to the sample of the next period (accepted or zero).
   * - Any transfer while ``rst_n`` is low
     - Ignored. No flag is set.

A sample is a chirp start when its transfer had ``s_axis_tuser`` high or when it carries a kept mark.
For example, with transfers in cycles 0, 2, 4 and then 7, 9, 11, period 3 (cycles 6 and 7) has no
transfer in cycle 6, so sample 3 is zero and ``UNDERRUN`` is set. The transfer in cycle 7 is
dropped, ``PHASE_ERROR`` is set, period 3 runs to cycle 8, and the transfers in cycles 9 and 11 are
accepted as samples 4 and 5. With transfers in cycles 0, 2, 4, 5, 7, the transfer in cycle 5 is
dropped and the one in cycle 7 is accepted as sample 3.

Sample output (AXI4-Stream, ``clk``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tdata``
     - 24
     - I in bits 11:0, Q in bits 23:12, two's complement from -2047 to 2047 (the code 0x800 never
       appears). Zero while ``m_axis_tvalid`` is low.
   * - ``m_axis_tvalid``
     - 1
     - High for one cycle per period, 19 cycles after the edge that captured the period's transfer
       (or, for a zero sample, the edge that ended the period's first cycle).
   * - ``m_axis_tuser``
     - 1
     - High with the output of a chirp-start sample. Low while ``m_axis_tvalid`` is low.

Output ``n`` is the convolution result for sample ``n`` given in the specification, section
Arithmetic. The latency of 19 cycles is the same for every scatterer, tile and programmed delay
(the programmed delay adds whole periods on top). There is no TREADY, and the outputs are never
stalled. While ``rst_n`` is low, ``m_axis_tvalid`` and ``m_axis_tuser`` are low.

Control port (AXI4-Lite, ``cfg_clk``)
-------------------------------------

Ports: ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
``s_axil_rready``. There is no protection signal. Responses are OKAY (0) or SLVERR (2).

The slave serves one transaction at a time. A write is accepted when both ``s_axil_awvalid`` and
``s_axil_wvalid`` are high. ``s_axil_awready`` and ``s_axil_wready`` are then high together for one
cycle. A read is accepted with ``s_axil_arready`` high for one cycle. Each ready is low in every
other cycle. When a write and a read are waiting in the same cycle, the write is accepted first,
and the read is accepted only after the write's response has been given (``s_axil_bvalid``
high). A read of a register written by the
preceding write therefore returns the new value. Each response is held until its ready is high.
Every output of the port comes straight from a register, and no input reaches an output in the
same cycle.

While ``cfg_rst_n`` is low, the port accepts nothing and all its valid and ready outputs are low.
While ``CORE_READY`` is 0, that is while ``rst_n`` is low and on the first ``clk`` edge after its
release, accesses marked "core" below are accepted and answered with SLVERR (reads return 0), and
have no effect. An access that is waiting for the core when ``rst_n`` is asserted is answered
with SLVERR. Whether such a write took effect is not defined.

Registers
~~~~~~~~~

Byte addresses, of which bits 1:0 are ignored. A write to a read-only register is answered OKAY
and has no effect, as has a write with the byte's strobe low. Unmapped addresses answer SLVERR.
Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Core
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - no
     - 31:16 = 0x5343, 15:8 = scatterers per tile (8), 7:0 = tiles (6).
   * - 0x004
     - ``STATUS``
     - RO
     - no
     - 0 ``ACTIVE_TABLE`` (table holding the running scene), 1 ``COMMITTED``, 2 ``SCENE_VALID``,
       3 ``CORE_READY``, cleared when ``rst_n`` is asserted and set on the first ``clk`` edge after
       its release. Other bits 0.
   * - 0x008
     - ``COMMIT``
     - RW
     - yes
     - 0 ``COMMIT``: write 1 to commit the inactive table. Reads as ``COMMITTED``. Writing 0, or 1
       while already committed, has no effect.
   * - 0x00C
     - ``EVENTS``
     - RW1C
     - yes
     - 0 ``UNDERRUN``, 1 ``PHASE_ERROR``, 2 ``MISSED_SWAP``, 3 ``CORE_RESET``, 4 ``SATURATED``
       (from release 1.1 on; reads 0 in release 1.0). Sticky. Writing 1 clears a flag.
   * - 0x010
     - ``CORE_STATUS``
     - RO
     - yes
     - 0 ``STREAMING`` (periods running), 1 ``LOADING`` (from a load's first table read to its
       end), 2 ``LOADED`` (scene in the tiles' shadow registers, waiting for a chirp start). A
       commit that waits for the quiet time after an application shows neither.
   * - 0x800 to 0xFFF (0x800 to 0x9FF with 64-word tables)
     - ``TABLE``
     - RW
     - yes
     - Table window. Word ``i`` (0 to 255, or 0 to 63) of the inactive table: low half at
       0x800 + 8i, high half at 0x804 + 8i. The strobes mask the bytes written.

``CORE_RESET`` is set by ``rst_n`` and stays set until cleared. ``ACTIVE_TABLE`` is 0 after
``cfg_rst_n``.

``SATURATED`` is set when an output sample (``m_axis_tvalid`` high) has
its I or its Q clipped by the output stage, that is when the shifted and rounded value lies
above 2047 or below -2047 and the port carries 2047 or -2047 in its place. The range is symmetric,
so an exact -2048 after rounding is clipped to -2047 and sets the flag, while a value of exactly
2047 or -2047 is not clipped and sets nothing. The flag is set on the ``clk`` edge
after the one that puts the saturated sample on ``m_axis``, so it can be read from that edge on.
For example, a clipped sample whose ``m_axis_tvalid`` rises at edge 100 sets ``SATURATED`` at
edge 101. A clear against the event follows the rule for every flag below.

``UNDERRUN`` and ``MISSED_SWAP`` are set on the ``clk`` edge after the one that captured the
period's transfer (for a zero sample, the edge that ended the period's first cycle), and
``PHASE_ERROR`` on the edge after the one that captured the dropped transfer.

Scene table and records
~~~~~~~~~~~~~~~~~~~~~~~

Two tables of 64-bit words hold two scenes. One is active (its scene runs in the core) and
the host writes the other, the inactive one, through the window. ``COMMIT`` hands the inactive table
to the core. The core loads it into shadow registers and applies it at the next chirp start. The
tables swap roles, ``COMMITTED`` clears and ``SCENE_VALID`` is set on the ``cfg_clk`` edge 2 or 3
``clk`` cycles after the edge that captured the chirp-start sample (for a zero sample, the edge
that ended the period's first cycle).

.. list-table:: Record layout (``t`` tile 0 to 5, ``s`` scatterer 0 to 7)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 8t + s
     - 23:0
     - Doppler increment, added to the phase accumulator once per period (two's complement,
       modulo 2^24)
   * - 8t + s
     - 47:32
     - Phase offset, added to accumulator bits 23:8
   * - 8t + s
     - 55:48
     - Gain, unsigned
   * - 8t + s
     - 59:56
     - Tap, 0 to 15
   * - 48 + t
     - 7:0
     - Bulk delay of tile ``t``'s feeder, 0 to 255 samples
   * - 48 + t
     - 13:8
     - Fraction of tile ``t``'s feeder, in 1/64 of a sample
   * - 54
     - 3:0
     - Output shift, 0 to 15

Other bits and words are stored and read back but not used.

Table depth
~~~~~~~~~~~

A scene needs words 0 to 54. The top is built with tables of 256 words (the L) or of 64 words (the
strip derivative), set by the top's parameter ``TABLE_WORDS``, and the two builds differ only in
the window:

.. list-table::
   :header-rows: 1

   * - Build
     - Window
     - 0xA00 to 0xFFF
   * - 256-word tables
     - words 0 to 255 at 0x800 to 0xFFF
     - table words 64 to 255, stored and read back
   * - 64-word tables
     - words 0 to 63 at 0x800 to 0x9FF
     - unmapped: SLVERR at once, no effect, read data 0, also while ``rst_n`` is low

With 64-word tables an access from 0xA00 up is answered as at any unmapped address. It does not
wait for the core, so it is answered in the same number of cycles whether or not the core is
loading or in reset, and it touches neither table. For example, with ``CORE_READY`` at 1 and
``COMMITTED`` at 0, a write of the high half of word 63 at 0x9FC followed by a write at 0xA00 gives
OKAY and then SLVERR, and only word 63 changes. With ``COMMITTED`` at 1 or ``CORE_READY`` at 0 the
write at 0x9FC gets SLVERR too, as every table write does then.

``ID`` reads the same in both builds. Software tells them apart by a read at 0xA00 while the core
is out of reset: the 256-word build answers OKAY (word 64), the 64-word build SLVERR. A pulse of
``rst_n`` during the read would make the 256-word build answer SLVERR as well, so the read is
bracketed by the sticky ``CORE_RESET`` flag:

#. write 0x8 to ``EVENTS`` to clear ``CORE_RESET``, and wait for ``CORE_READY`` in ``STATUS``;
#. read 0xA00;
#. read ``EVENTS``. If the read answers SLVERR or ``CORE_RESET`` is set, start again. Otherwise
   OKAY at 0xA00 means 256 words and SLVERR means 64.

The host's bus must take SLVERR as an answer and not as a fault, which every unmapped address
needs as well.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while ``COMMITTED`` is 1
     - SLVERR, not written.
   * - Table write or read while ``rst_n`` is low
     - SLVERR, no effect, read data 0.
   * - Table read while the core loads the committed table (which is the inactive one)
     - The read waits until the load has finished its reads of that table, and returns the stored
       word. Reads are never refused for this reason. The response comes at most 100 ``clk``
       cycles after the read's acceptance.
   * - Table write against a load
     - Cannot meet. The core loads only the committed table, which refuses writes, or after
       ``rst_n`` the active table, which the window never reaches.
   * - Table access or ``COMMIT`` against a swap
     - Judged by the roles and ``COMMITTED`` as they stand before the edge that accepts it. An
       access accepted up to and on the edge on which the roles change sees the old roles: a table
       read returns the word of the table being applied, a table write is refused with SLVERR, and
       a ``COMMIT`` is answered OKAY with no effect. One accepted after that edge acts on the new
       inactive table.
   * - ``COMMIT`` while ``rst_n`` is low
     - SLVERR, not committed.
   * - Write and read of one register in the same cycle
     - The write is served first, and the read returns the written value.
   * - ``EVENTS`` clear against an event of the same flag
     - The clear acts on one ``clk`` edge between the write's acceptance and its response, and an
       event on that edge leaves the flag set. Seen from the port, an event between acceptance
       and response may or may not be cleared, and an event after the response always shows.
   * - Read of a register against a change of it (``STATUS``, ``COMMIT``, ``EVENTS``,
       ``CORE_STATUS``)
     - The read returns the value before the edge that accepts it, which is also the edge on which
       its response starts. A change on an earlier edge always shows, and a change on that edge or
       later never does.
   * - Chirp start while a load is pending and not finished
     - No swap. ``MISSED_SWAP`` is set. The scene is applied at the first chirp start after the
       load has finished. A load is pending from the response to its ``COMMIT`` write, or from the
       release of ``rst_n`` for a reload, until a chirp start applies it, the quiet time included.
   * - Chirp start with no load pending
     - Nothing is applied. No flag.

Loads
~~~~~

A load starts at the latest of: the response to the ``COMMIT`` write, the release of ``rst_n``,
and the end of the quiet time, 16 ``clk`` cycles after the previous application of a scene, with
or without a swap of roles. ``rst_n`` ends the quiet time. A load takes at least 40 and at most
100 ``clk`` cycles, and ``CORE_STATUS.LOADED`` shows its end. A chirp start accepted 100 cycles or
more after the load started therefore applies the scene, and one accepted within 40 cycles of the
start cannot.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan enable, high while the chains shift. It must be low in normal operation, and it
       changes only while both clocks are stopped, since no mode times it.
   * - ``scan_in``
     - 4
     - Chain inputs, on the west edge.
   * - ``scan_out``
     - 4
     - Chain outputs, on the east end of the lower leg (on the east edge of the strip derivative),
       each from a lockup latch.

In shift both clocks run at 25 MHz. The chains, their lengths and their timing are in the
integration notes (section Scan).

Effects of each reset alone
---------------------------

``rst_n`` alone clears the core: the input stage (the next transfer after release starts period
0 again), the delay-line pointers and fill count, the feeders' active and shadow delays, the
tiles' accumulators, tap lines and active and shadow parameters, the loader, and the output shift.
Outputs stay zero until a scene is applied. The SRAM contents are kept, and no word written
before the reset ever reaches a tile. ``EVENTS`` reads 0 apart from ``CORE_RESET``, which is set,
so ``SATURATED`` is cleared too.
The configuration state (``ACTIVE_TABLE``, ``COMMITTED``, ``SCENE_VALID``) survives. After release
the core reloads the scene that is to run next: the committed table if ``COMMITTED`` is 1, else
the active table if ``SCENE_VALID`` is 1, else nothing, so that a block whose host has never
committed a scene keeps its output at zero. A reloaded active table is applied at the next chirp
start without a swap of roles. A ``COMMIT`` before that ends the reload, and the committed table is
loaded instead and applied with a swap. If ``rst_n`` is asserted after the edge that captured a
chirp-start sample that applies a committed scene and before the edge on which the roles change,
the swap is lost: the roles, ``COMMITTED`` and ``SCENE_VALID`` stay as they were, and the
committed table is reloaded.

``cfg_rst_n`` alone clears the control port, ``ACTIVE_TABLE`` (table 0 active), ``COMMITTED`` and
``SCENE_VALID``. The core goes on running the scene in its tiles, and ``EVENTS``, which lives in
the core, keeps its flags, ``SATURATED`` among them. An access in progress when ``cfg_rst_n`` is
asserted gets no response, and whether a write among them took effect in the core (an ``EVENTS``
clear, for example) is not defined. Any load or apply pending in
the core is cancelled, and no later chirp start applies the shadow registers or swaps the tables
until a new commit has been fully loaded.
The one exception is a chirp-start sample whose decision falls in the first ``clk`` cycle after
``cfg_rst_n`` is asserted: its transfer was captured before the reset, and it may still apply a
loaded scene, or set ``MISSED_SWAP`` if a load was in progress. The roles are cleared all the
same, so the host commits again after any ``cfg_rst_n``.

scatter_tile ports
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Edge (R0)
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - 1
     - south
     - Core clock, reset (asynchronous clear), scan enable.
   * - ``feed_data``
     - 20
     - south
     - Interpolated sample for this tile, I in 9:0, Q in 19:10.
   * - ``feed_valid``
     - 1
     - south
     - High once per period, two cycles before ``feed_data`` carries that period's sample.
   * - ``feed_start``
     - 1
     - south
     - High with ``feed_valid`` of a chirp-start sample at which the scene in the shadow registers
       is applied.
   * - ``psum_in_i``, ``psum_in_q``
     - 27 each
     - west
     - Partial sums from the tile to the west (zero at tile 0).
   * - ``psum_in_valid``
     - 1
     - west
     - Marks the first (even) word of a period.
   * - ``pchain_in_data``
     - 52
     - west
     - Parameter record: increment 51:28, offset 27:12, gain 11:4, tap 3:0.
   * - ``pchain_in_valid``
     - 1
     - west
     - Shift strobe of the parameter chain.
   * - ``scan_in``
     - 4
     - west
     - Scan chain inputs.
   * - ``psum_out_i``, ``psum_out_q``, ``psum_out_valid``
     - 27, 27, 1
     - east
     - ``psum_in`` plus this tile's products, one cycle later.
   * - ``pchain_out_data``, ``pchain_out_valid``
     - 52, 1
     - east
     - Parameter chain output.
   * - ``scan_out``
     - 4
     - east
     - Scan chain outputs.

East-edge outputs sit at the same offsets and in the same bit order as the matching west-edge
inputs. Every chain output comes straight from a flip-flop, and every chain input ends in a
flip-flop in the same cycle.

Tile timing. When ``feed_valid`` is high in the cycle ending at edge V, ``feed_data`` carries that
sample in the cycle ending at V + 2, ``psum_in_valid`` and the even word arrive in the cycle ending
at V + 6, and the odd word in the next cycle. The tile registers ``psum_out`` one cycle after each
word arrives. Tile ``t`` runs one cycle after tile ``t - 1``.

Parameter chain. Each tile holds eight 52-bit shadow registers ``sh[0..7]`` and an output
register. In a cycle with ``pchain_in_valid`` high, ``sh[0]`` takes ``pchain_in_data``, each
``sh[i]`` takes ``sh[i-1]``, and the output register takes ``sh[7]``. ``pchain_out_valid`` is
``pchain_in_valid`` one cycle later. ``sh[s]`` holds scatterer ``s``. The next tile shifts one
cycle later and takes the output register, which therefore holds a copy of the value that the next
tile's ``sh[0]`` takes, not a stage of its own. Seen from the loader the six tiles form one shift
register of 48 stages, and a load sends 48 beats: the records of tile 5 (scatterer 7 first), then
tile 4, and so on to tile 0 (scatterer 0 last).
