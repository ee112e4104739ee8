Verification
============

The scene convolver is verified at its ports by one self-checking testbench, written from
`Scene convolver specification` and `Scene convolver interface`. A reference model computes every
output sample from the arithmetic of the specification (section Arithmetic) and follows the
scene tables, loads and flags as the interface states them. A scoreboard compares the output
stream with the model in every ``clk`` cycle, valid or not, and checks every control-port
response and read value. An AXI4-Lite master drives the control port and monitors its protocol,
and a stream driver sends samples, gaps, misplaced transfers and chirp starts. The tile is
verified through the same testbench, where it is placed six times.

Where the interface leaves an outcome open (a chirp start while a load may be finishing, a read
next to a swap, a request that meets a reset), the model accepts either outcome or keeps the
stimulus out of that window, and counts any stimulus that falls inside it unplanned as an error.
Resets are driven a quarter period after an edge of their own clock, at their minimum lengths
where a run tests them. Each run has a watchdog and ends with ``BENCH PASS`` only if no check
failed.

Runs
----

The runs are named by their plusargs. The bench check of sign-off, which builds the testbench
first and runs all eleven, took 92 s at eight threads in the last run, with ``test=control`` at
14,603 edges and ``test=saturation`` at 11,815.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``test=workload``
     - A sustained stream of 1,100 samples with all 48 scatterers (gains 64 to 255, delays up to
       255, taps up to 15), with six chirp starts and register reads in the traffic. It measures
       the throughput, and gives the activity and power window for sign-off. A staggered scene (tile
       ``t`` at delay 8t, scatterer ``s`` on tap ``s``) then takes one impulse, so that each of the
       48 scatterers gives one output, and each must come 19 cycles after its lag.
   * - ``test=limits``
     - Delays 0, 1, 254 and 255, fractions 0, 1, 32 and 63, taps 0 and 15, gain 255, the extreme
       increments and offsets, samples at -512 and 511, shifts 0, 1, 3 and 15. The run fails unless
       it has reached saturation high and low (above 2047 and below -2047), an interpolation tie
       and an output tie.
   * - ``test=input``
     - The input cases of `Scene convolver interface` (section Sample input): an odd gap, a back-to-back pair,
       transfers in the second and third cycle of a period, underruns, a chirp-start mark kept from
       a dropped transfer for an accepted or a zero sample, and transfers while ``rst_n`` is low.
   * - ``test=swap``
     - Swaps at delay 0 and tap 0, the transient with taps 0 and 15 and new fractions, a COMMIT
       on the cycle after a swap with a chirp start in its load, a chirp start as soon as
       ``LOADED`` shows, a missed swap and the delayed one, and a chirp start with nothing
       committed. Then a chirp start at every ``clk`` edge from 38 to 103 edges after the COMMIT
       response, from before the earliest end of a load to past its latest end (`Scene convolver
       interface`, section Loads), with the same scene in both tables.
   * - ``test=control``
     - Every register with its read-only and reserved bits, unmapped addresses, the table window
       with every byte strobe, writes whose address and data come apart, COMMIT written with 0, with
       its strobe low and twice, table reads during a load, a table write while committed, a write
       and a read of one register in the same cycle, and ``EVENTS`` clears against new events.
       Then every register and both halves of four table words at byte offsets 0 to 3 (reads,
       whole and strobed table writes, COMMIT, ``EVENTS`` clears and writes to the read-only
       registers), each against the aligned access. ``CORE_STATUS`` is read back to back across
       a load whose COMMIT is answered 7 edges after a swap, so that it waits for the quiet time,
       and across one long after a swap. It must show neither ``LOADING`` nor ``LOADED`` before
       the load starts, ``LOADING`` for its first 40 cycles, one of the two up to the latest end
       and ``LOADED`` after it, and never ``LOADING`` once ``LOADED`` has shown. Last, all four
       ``EVENTS`` flags are raised, and each must still be set after a ``cfg_rst_n`` of 2 cycles.
   * - ``test=core_reset``
     - ``rst_n`` alone: the output stays zero with nothing committed, a delay of 200 applied on
       the first sample after a reset shows no old word, core accesses answer SLVERR during the
       reset, roles survive it, and the core reloads the committed or the active table after it.
       Accesses meet the release edge and resets of 4 to 7 cycles. Last, a COMMIT is answered 1, 2
       and 3 edges after the chirp start that applies a reloaded scene, and must still load and swap.
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone: a write waiting through it, the core running on, a loaded scene that
       no later chirp start applies, a new commit with a missed swap, and a reset during a load.
   * - ``test=reset_sweep``
     - Resets at their minimum length: ``rst_n`` at 14 ``clk`` offsets from a table write and a
       table read, ``cfg_rst_n`` at 6 ``cfg_clk`` offsets, and both together at 4 offsets from a
       write. The core must take a scene afterwards.
   * - ``test=random +seed=1``, ``+seed=2``
     - 60,000 edges of random scenes, gaps, misplaced transfers, chirp starts, commits, table
       writes with random strobes, register accesses, ``EVENTS`` clears and short ``rst_n`` pulses.
       At least three swaps must happen. The clears take values 0 to 31, and the
       run fails unless it reads ``SATURATED`` both set and clear.
   * - ``test=saturation``
     - ``EVENTS.SATURATED`` and the output codes with one scatterer at delay 0 and a constant input.
       The range is -2047 to 2047, so a rounded -2048 leaves as -2047 and sets the flag. I and Q of
       both signs just inside and just outside it after rounding, at shift 5 (2047.5 rounds to 2048,
       and -2047.5 and -2048.5 to -2048, which leave as 2047 and -2047 and set the flag; -2046.5
       rounds to -2046 and -2047.47 to -2047, which set nothing) and at shift 0 (exactly 2047, 2048,
       -2047, -2048 and -2049), and far out of range. Then I and Q together, each group in a scene
       of its own: both at 2047, -2047, 2048 and -2048 and beyond at shift 0, both rounded to 2047,
       -2047, 2048 and -2048 at shift 5, and a clipped -2048 beside an exact 2047 or -2047, which
       shows the limit codes and sets the flag. Each case must show its code on the port and set the
       flag exactly when a part was clipped. The flag held through 200 clean samples, cleared by a
       write of 1 and left by writes of 0, with the byte strobe low or to other bits. A clear swept
       against the event from 4 edges before its acceptance to 8 after, which must change the
       outcome exactly once. ``EVENTS`` reads swept across the flag edge, which must be the edge
       after the saturated output. ``rst_n`` alone in saturating traffic clears the flag,
       ``cfg_rst_n`` alone keeps it, and an ``EVENTS`` read in the first cycle after each reset ends
       answers OKAY with the right value.

The sweep across the end of a load works because the outputs are the same whether a chirp start
in the open window applies the loaded scene or misses it, when that scene equals the running
one. The bench reads ``STATUS`` after each chirp start and lets the model follow what the port
shows. In the present design, chirp starts up to 64 edges after the COMMIT response miss the swap,
and from 65 on they apply it.

Table depth
~~~~~~~~~~~

The bench takes the depth of the scene tables from the define that sets the top's ``TABLE_WORDS``
(``SCENE_TABLE_WORDS``, 256 without it). The model's two tables, the scoreboard's decode (a table
access at word ``TABLE_WORDS`` or above is unmapped and must answer SLVERR) and the stimulus follow
it. ``test=control`` wraps its fixed table words (70 to 73, 80 to 83, 99 to 104) into the window,
and ``test=random`` draws its table words within the window and its unmapped reads from 0xA00 to
0xFFF as well as below the window. One kind of its writes, made at any time with random strobes,
ranges over 0x800 to 0xFFF in both builds, so in the strip three in four of them land above the
window and must be refused.

Without the define the L's eleven runs drive the ports exactly as release 6.0's bench did. We
checked this by hand with a probe bound to the top that hashes every port at both ``clk`` edges:
each run gives the same hash and the same log on release 6.0's RTL and bench (commit 0d831ba) and
on this bench with the present RTL.

The strip's design description adds a twelfth run, ``test=window``. It writes every word of both
tables through the 64-word window and reads both halves back. Every access above the window must
answer SLVERR, with read data 0, in exactly the edges of an access at 0x014, and leave every table
word as it was, which the window's read-back checks. These accesses come right after an access of
word 63 (0x9FC, then 0xA00 and 0xA04, and a write of 0x9FC with a read of 0xA00 in one cycle), at
0xFF8, 0xFFC and 0xFFF, at every fifth word from 64 on, and at the three aliases of each used scene
word. Four more fall inside the load of a commit, between its latest start and its earliest end
(the run prints their edges), four while ``rst_n`` is low and four inside the reload of the
committed table after it. Two complete scenes go through the window, one into each table, and
each is committed, applied and compared with the model for 300 samples.

Copies of the RTL with a planted fault in the window, run once under the sign-off command's bench
check, all fail ``test=window`` and the strip's ``test=random +seed=1``: the decode without its
mask (0xA00 to 0xFFF fold onto the window), with only bit 6 or only bit 7 of the mask, writes
decoded without the mask, writes above the window that reach the table but answer SLVERR, and
the 64-word SRAM without address bit 5. In the copy whose writes reach the table, each such write
also answers 2 edges later than an unmapped access, which the edge count catches on its own.

.. list-table:: Bench, coverage and mutants at both depths (clean-clone ``make signoff`` of release 8.0, commit eb00858)
   :header-rows: 1

   * - Top
     - Runs
     - Lines, branches
     - Mutants, all draws
     - Mutants, control draws
   * - ``scene_convolver`` (256 words)
     - 11 pass
     - 100% (838 of 838), 100% (460 of 460)
     - 28 of 30 (bar 26), 3 proved equivalent
     - 16 of 20 (bar 14), 2 proved equivalent
   * - ``scene_convolver_strip`` (64 words)
     - 12 pass
     - 100% (838 of 838), 100% (460 of 460)
     - 28 of 30 (bar 26), 3 proved equivalent
     - 16 of 20 (bar 14), 2 proved equivalent

All runs of a top together take under 5 seconds of simulation.
Both hold release 7.0's rates of 93.3% and 80%. The survivors at both depths are the six listed
below under Results (top 9, 14, 93, 94, 99 and 102; the strip's draw numbers the transport's
``feed_start`` 15). No mutant of this draw falls in the window's decode, which the planted faults
above cover instead.

Results
-------

.. list-table:: Coverage and mutants, every run of each level
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all draws
     - Mutants, control draws
   * - ``scene_convolver``
     - 100% (838 of 838)
     - 100% (460 of 460)
     - 28 of 30 caught (bar 26), 3 proved equivalent
     - 16 of 20 caught (bar 14), 2 proved equivalent
   * - ``scene_convolver_strip``
     - 100% (838 of 838)
     - 100% (460 of 460)
     - 28 of 30 caught (bar 26), 3 proved equivalent
     - 16 of 20 caught (bar 14), 2 proved equivalent
   * - ``scatter_tile``
     - 100% (396 of 396)
     - 100% (299 of 299)
     - 27 of 30 caught (bar 26), 1 proved equivalent
     - 18 of 20 caught (bar 14)

These are release 8.0's figures (``make signoff`` on a clean clone of commit eb00858). The top's
rates are release 4.0's to 7.0's, at both table depths; the tile's RTL has not changed since
release 4.0. Sign-off draws its mutants from the RTL, so a changed RTL gets a new draw. Release
3.0 caught 29 of 30 and 17 of 20 at the top and 26 of 30 and 16 of 20 at the tile. The tile's
rates rose to 90% and 90%. The top's fell to 93.3% and 80%, below release 3.0's 96.7% and 85%,
and the bench was locked from release 4.0 to 7.0, so it could not take a better test. The two new
kinds of survivor at the top are listed below with the others (top 14 and 94). Release 8.0's bench
is no longer locked, and its draws at both depths leave the same six survivors as before, each
explained below, so none needed a new test.

The top's draw caught 28 of 30 before the last run of ``test=core_reset`` was added. That run
catches a mutant that sets ``await_clear`` in the loader after any apply, even one of a reloaded
scene. A COMMIT answered on the edge that ends the decision cycle of that apply then never loads.

The remaining survivors are below. For each we found no behaviour at the ports, within the
interface and with resets at their minimum lengths on their own clock's edge, that could show
it.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 30 62

   * - Level, no.
     - Mutant
     - Why no test shows it
   * - top 9, 102; tile 25, 26, 90, 107
     - Never reset: ``out_valid`` of a tile's parameter chain, the loader's ``pchain_valid``,
       ``sum_q`` and ``phase`` of a lane, ``apply_phase`` of a tile
     - Each is clocked by the plain ``clk`` and takes a register that ``rst_n`` clears (the
       previous chain strobe, the read tag, the products, the phase inputs, ``feed_start``,
       ``even_phase_step``, ``feed_valid``). A reset of at least 4 cycles gives it at least 4 edges
       of a cleared input, so it is zero at release. In the first cycle of the reset, before its
       first edge, it can only reach registers that the reset holds cleared.
   * - tile 18
     - Never reset: ``tap_even``
     - Clocked by the apply gate, so they keep their value through ``rst_n``. The tap only selects
       the sample multiplied by the same scatterer's coefficient, and the gain register, which the
       reset clears, loads on the same gated edge from the same record. Until then the gain is zero,
       and so is the product.
   * - top 93
     - ``read_pending`` of a scene table also set after a write
     - The read register then also loads after a write. The SRAM is written with its read enable
       low, so its output keeps the last word read, which the register already holds (after
       ``rst_n`` has cleared it, the word read before the reset). The loader and the host read
       sample the register only in the cycle after their own read has loaded it. Beats still in
       flight when a COMMIT restarts a reload take the other table's register, but the new load
       overwrites everything they reach before anything can apply it.
   * - top 14
     - Never reset: ``feed_start`` of the transport
     - A 4-cycle ``rst_n`` clears the first four token registers but can leave the last two with
       their old value, so tiles 4 and 5 may apply once in the first cycles after the reset. They
       then copy their shadow records into their active ones, and ``rst_n`` has cleared both, so
       nothing changes.
   * - top 94
     - Never reset: ``newest`` of a tile's tap line
     - The tap line is read relative to ``newest``, so an unknown start only rotates where the
       samples are kept. ``rst_n`` clears all sixteen entries, so every tap reads zero until a
       sample is written, wherever ``newest`` starts. The mutant is equivalent at the ports.
   * - top 99
     - ``index == 0`` of the loader's settle state stuck at 1, so the settle count of a load ends
       at once (release 3.0's top 98)
     - ``LOADED`` shows 8 cycles early. Tile 5 copies its shadows at E10 of the chirp-start sample
       (`Scene convolver specification`, section Pipeline), and its last record arrives nine cycles
       after the loader's last read. With the mutant the earliest chirp start that can apply is
       captured one cycle after that read, so tile 5 still copies complete records, with one cycle
       to spare. With this mutant the sweep in ``test=swap`` passes, and the first chirp start that
       applies moves from 65 to 57 edges after the COMMIT response, both inside the 40 to 100 cycles
       of `Scene convolver interface` (section Loads).

Four-state run
--------------

Verilator, which runs the bench for sign-off, has two states. ``make xprop`` runs ``test=core_reset``
in the four-state simulator with the kit's SRAM models and a model of the clock gate cell of our
own. The bench checks on every falling ``clk`` edge, once both resets have been asserted, that
``m_axis_tvalid``, ``m_axis_tuser`` and every valid, ready and response output of the control
port is 0 or 1, and that ``m_axis_tdata`` is while ``m_axis_tvalid`` is high. The scoreboard's
exact comparison of the output stream also fails on any unknown bit. The run passes, and the
other nine runs, started by hand in the same way, pass as well.

``make xprop-fault`` removes the reset of the control port's read response valid in a copy of the
RTL. The same run then fails from the first edge::

    ERROR edge 1: unknown control output: tvalid 0 tuser 0 awready 0 wready 0 bvalid 0 bresp 00 arready 0 rvalid x rresp 00

``make xprop-strip`` runs the same test on the strip's design description, with its 64-word
tables, and is a step of ``make signoff``. On release 8.0 both targets pass, and so do all eleven runs of the L and all twelve of
the strip started by hand, ``test=window`` among them. ``make xprop-fault`` with the strip's design
description catches the planted reset fault in the same way.

Scan shift
----------

``make scatter_tile-scan-sim`` simulates the netlist of the placed tile (stage ``9_place``) with
the kit's cell models and no delays. It holds ``scan_en`` high and the reset inactive, and shifts
a random pattern into all four chains at 25 MHz. The flip-flops start unknown, so the first known
bit at ``scan_out`` gives each chain's length, and from there the pattern must come out unchanged.
The lengths must add up to the scan flip-flops of the netlist, so that no flip-flop is left out.
The harness is generated from the netlist and the design file, so the same target runs the top.

.. list-table:: Scan shift of the placed tile (release 5.0 build)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Bits compared
     - Result
   * - 0, 1, 2
     - 485 each
     - 1,708 each
     - intact
   * - 3
     - 482
     - 1,711
     - intact
   * - Total
     - 1,937 of 1,937
     -
     - pass

Release 3.0's tile had 2,193 (chains of 549 and 546); release 4.0's retimed lanes and tap line
hold 256 fewer, and release 5.0's tile has release 4.0's netlist.
The netlist of the routed tile (stage ``final``), run by hand in the same way, gives the same
lengths and passes. ``make scatter_tile-scan-sim-fault`` ties the first scan data pin of a copy of
the netlist low. On release 1.0's tile, chain 2 then showed a length of 312 with 1,077 of 2,137 bits wrong, the chains
accounted for 1,956 flip-flops, and the target saw the shift fail. The landing check runs the
target on every landing, and it passed on release 5.0's code (clean clone of cecbeb7).

The top's chains pass through the six tiles. ``make scene_convolver-scan-sim`` shifts the placed
top's netlist with the tile's placed netlist in each instance, so every chain runs from
``scan_in`` through the top's ``cfg_clk`` and ``clk`` segments, the tiles and the output strip to
``scan_out``.

.. list-table:: Scan shift of the placed block (release 5.0 build)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Bits compared
     - Result
   * - 0, 1, 2
     - 3,362 each
     - 10,318 each
     - intact
   * - 3
     - 3,338
     - 10,342
     - intact
   * - Total
     - 13,424 of 13,424
     -
     - pass

Floorplan and scan check
------------------------

``make scatter_tile-floorplan-check``, ``make scene_convolver-floorplan-check`` and ``make
scene_convolver_strip-floorplan-check`` hold each placed level and the flow's settings to the
level's targets (``checks/LEVEL.targets.tcl``), one line an
item. They check the utilization of the free core, the starting utilization or the script that
draws the outline, the edge of every pin group and the offset of each chain output against its
input, the routing layers, the layers of the power grid and of the supply pins, and the scan
flip-flops, the scan enable and the chains, each traced from its scan output back to its scan
input. At the top they also check the macro orientations, the channels between tiles and their
blockages, the segments of each chain, and the spare groups of each unit (specification, section
Spare distance at the top), on the placed and on the routed top. The strip's check also holds its
outline to the slot (at most 5,000 x 1,000 um) and to the width and height that its floorplan
script derives, which it runs up to the outline, and its utilization to at least 10% of the free
core, the L's 15% scaled by the ratio of the two free cores.

The tile's spare distance is measured on the routed tile (stage ``final``), because the repairs
after the clock tree place the cells again. The check takes every register of the tile, finds the
centre of its nearest spare group, and fails above 140 um, Manhattan, or where the routed tile
holds fewer than its 24 groups (specification, section Spare cells).

``make floorplan-check-faults`` plants one fault in a copy of a database and requires the check to
fail on the item that the fault concerns:

.. list-table::
   :header-rows: 1

   * - Fault
     - Database
     - Item that must fail
   * - A tile output pin one row above its input
     - placed tile
     - ``offsets/psum_in_*``
   * - A scan flip-flop taken off its chain
     - placed tile
     - ``scan/stitched``
   * - Release 4.0's starting utilization
     - placed tile
     - ``start_utilization``
   * - The spare group nearest the core's south-west corner moved onto the group nearest its
       centre
     - routed tile
     - ``spares/routed``
   * - The output stage's spare groups moved 300 um west
     - placed and routed L, placed and routed strip
     - ``spares/output``, ``routed/spares/output``
   * - One gate of a spare group moved 40 um out of it
     - routed L and routed strip
     - the group's extent under ``routed/spares``
   * - The strip's die 10 um wider, and 10 um taller
     - placed strip
     - ``outline/width``, ``outline/height``
   * - Four rows in five cut from the strip
     - placed strip
     - ``utilization``

The target is a step of the landing check and of ``make faults``. A group lost inside the core
is not a good fault on the tile, since on the specification's grid its neighbours still reach
every point of its area within 140 um, so the fault takes a corner group.

The first 6.666 ns layout (a build of commit 7d75e2f with this check) failed the spare distance::

    FAIL  spares/routed: 24 groups (24 in the settings), 1937 registers, largest distance 212.7 um at u_tap_line.entries\[15\]$_DFF_PN0_, group 01 (at most 140.0)

There were two causes. The placement script spaced its grid at the square root of the row area
per group, 139.5 um both ways, so its four columns stopped 117.5 um short of the east edge, where
the specification's grid of 151.44 x 128.52 um leaves 75.72 um. The clock tree stage then moved
the spare cells when its repair placed the cells again, by 55 um at the median and up to 190 um.
The placement script now takes the grid's columns and rows from the settings (``spare_grid``),
and the groups are fixed in place once legal. The tile then passes all 29 items, and the planted
fault fails::

    PASS  spares/routed: 24 groups (24 in the settings), 1937 registers, largest distance 138.2 um at lanes_total_i\[4\]$_DFF_PN0_, group 09 (at most 140.0)
    FAIL  spares/routed: 24 groups (24 in the settings), 1937 registers, largest distance 232.0 um at g_lane\[0\].u_lane.sample_i\[4\]$_DFF_PN0_, group 04 (at most 140.0)

The limit leaves little margin. Even on an exact grid a register in a corner of the core can lie
139.98 um from the nearest centre, less only the half width of the cell.

Timing checks of our own
------------------------

Sign-off times each level alone, the top against the tile's Liberty views. Four scripts of our
own cover the rest, and ``make signoff`` runs all of them. The figures below come from these checks
in the clean-clone ``make signoff`` of release 1.0 (commit 16119ac), unless a paragraph names
another build.

``make scatter_tile-model-check`` and ``make scene_convolver-model-check`` time each routed level
at slow, typical and fast, once from its netlist and extracted parasitics and once from its view
in a wrapper with the same ports, and compare every boundary arc (clock to output on both edges,
setup and hold at every input, for each clock that captures it), with ideal inputs and again with
an ``sg13g2_buf_4`` on every input. All 986 arcs of the tile lie within 50 ps or 3%, the worst
17.8 ps off (``feed_valid`` setup at slow, with the buffers), and all 636 of the top, the worst
8.7 ps off (``s_axil_wvalid`` hold at slow). A copy of a slow view with one arc 100 ps off fails
at each level (``make LEVEL-model-check-fault``). The tile's check also runs with each output
loaded as the block loads it, its largest extracted load over the six instances (up to 103.5 fF
at slow), read from the top's SPEF at run time. All 986 arcs pass there too, the worst 2.3 ps off
(run record Model check of the tile at the top's loads), and a copy of the slow view with one load
column moved passes at 10 fF and fails at the block's loads
(``make scatter_tile-model-check-loads-fault``). The model check reads the functional constraints
once, at the flow's period of 6.666 ns, for both functional modes. Its arcs don't depend on the
period, because the setup arc is taken as the period less the slack and every other arc from the
clock edge. Read at 7.142 ns instead, the extracted arcs of both levels at slow (with the input
buffers) moved by at most 5 fs on the first layout of the grade (commit 7d75e2f).

The top's 136 spare flip-flops are on the chains, and the harness counts a spare flip-flop whose
scan data pin is on a chain rather than on its group's tie net. The shift above is that of
release 5.0's placed top (clean-clone build of commit cecbeb7). The same build's model checks
passed all 636 arcs of the top and all 986 of the tile at each corner, the tile's also at the
top's loads. Release 2.0's
layout gave 39.3 ps there before the top's views were written with each input of a gate timed
alone (run record of the release 2.1 change, section The top's model check).

``make flat-timing`` times the whole block flat, the top's netlist and parasitics with each tile's
read under its instance, at slow, typical and fast, in both functional modes (``func`` at 140 MHz
and ``func_150`` at 150 MHz) and in the shift mode (the hand-off's shift SDC, with both clocks at
40 ns and ``scan_en`` held at 1). Each mode reads its own hand-off SDC. The two functional ones
are written from one source file, so a run stops when its file's ``clk`` period is not that of
its mode. Each flat run is compared with the same run on the tile views, and at slow and fast in
both functional modes also with the top's own last stage, since the layout times no other corner
or mode. The fill stage reports the 150 MHz grade as ``14_fill`` and the 140 MHz one as
``14_fill_func``, and each mode is held against its own line. On the paths that
both time, flat and model-based WNS agree within 1 ps (setup +0.383 ns at slow, hold +0.069 ns
at fast, release 3.0 build), and the worst path through each of the 835 tile pins within 50 ps.
Flat, the paths inside the tiles read +0.270 ns at slow, which no model-based run sees. The flat run alone also
judges the 20 scan hops between tiles and the 36 lockup latches of the tiles and the top, by the
worst path into, through or out of each, with the inputs of a gate timed together and alone.
In ``make signoff`` on a clean clone of release 6.0 (commit 0d831ba) ``func_150`` passes at every
corner, with flat and model-based setup WNS of +0.032 ns at slow (``func`` +0.407 ns), equal to the
top's own run, and all 1,670 crossings within 50 ps in every mode and corner. A copy of the constraints with ``clk``
at 6.0 ns fails at slow and at typical, and a copy of the ``func_150`` constraints with ``clk`` at
6.0 ns fails at slow (``make flat-timing-fault``).

The tile's views are written from the functional constraints, but they still carry the scan
ports' arcs (setup and hold of ``scan_in``, and ``scan_out`` from the falling ``clk`` edge, where
the tile's lockup latch opens). So in the shift mode the model-based run times every tile pin as
the flat run does, and all 1,670 crossings agree within 50 ps at each corner, as in the
functional mode (within 13 ps on release 2.0's layout). What the model-based side can't compare there is
the time that a tile's lockup latch borrows (the view gives it a fixed falling edge) and the paths
inside the tiles, and there is no run of the top's own to compare with. The flat run therefore
judges the whole block in the shift mode against zero, and the scan hops and lockup latches
above: on the release 3.0 build the hops have at least +18.147 ns of setup and +20.108 ns of
hold. A copy
of the shift constraints in which ``clk`` falls at 39 ns of its 40 ns leaves the lockup latches
1 ns to reach the next tile, and fails at ``u_tile_1/scan_in[2]`` (-0.946 ns at slow).

``make reset-timing`` times each reset's assertion through the registers' clear arcs at slow,
typical and fast, in both functional modes and the shift mode, on both levels and on the block
flat. Like flat timing, it stops when a hand-off SDC's ``clk`` period is not that of its mode.
Every register, SRAM pin and port that a reset reaches through a clear pin must meet setup and
hold in that cycle, unless the same reset holds it in clear. In the release 5.0 build the top
passes with +0.438 ns at slow at its worst port, ``m_axis_tdata[1]`` (release 4.0: +0.350 ns at
``m_axis_tdata[14]``; release 3.0: +0.522 ns), and with +0.129 ns at delay-line SRAM 0's
``A_MEN``. The ECO stage's repair of these paths keeps a change only where the repaired path's
slack rises (run record `Release 5.0: area recovery`). The tile, whose reset
holds all its flip-flops, judges only its lockup latches. In ``make signoff`` on a clean clone of
release 6.0 (commit 0d831ba) ``func_150`` passes at every corner and session. The period shows in
the assertion of ``cfg_rst_n``, whose worst setup at slow falls from +1.429 ns in ``func`` to
+0.953 ns, at ``u_control.u_tables.ram_address[0][1]``, and at the sample outputs, whose worst
(``m_axis_tdata[3]``) falls from +0.575 ns to +0.099 ns. A copy of the tile's constraints with
the reset 6.0 ns late fails at slow and at typical, and at slow in ``func_150`` (-2.090 ns), and
one of its shift constraints with the reset at 38.0 ns fails in the shift mode
(``make reset-timing-fault``). The run record Reset assertion through the clear arcs has the
first run, which failed by up to 3.8 ns, and the fix. On release 5.0's final build (working
folder, the same GDS as the clean clone) the planted faults of the four timing checks and of the
cell count caught their faults, as on release 4.0's. The flat reset
fault's own test first stopped there: the check failed the late reset as it should, with paths
from ``u_tile_5``'s clear pins to the output stage among the failing ones, but its worst path
passed the tile's lockup latch, and the test had looked at the worst path only. It now looks for
such a path among the failing paths (commit 7205277).

The ECO stage's reset assertion repair reads the same ports lower than the check. On release
7.0's strip its log ends at ``m_axis_tdata[2]`` +0.105 ns, where the check gives
``m_axis_tdata[17]`` +0.515 ns at slow in ``func_150``. Both read routed wires extracted by the
same rules, the functional constraints at 6.666 ns with their derates and propagated clocks,
and ``rst_n`` 1.0 ns after a reference register's clock. The repair times ``12_route`` in the
layout tool at slow and fast together, and takes the reference register's early arrival for the
3.2 ns output budget at capture. The check times the final hand-off netlist and SPEF in OpenSTA at
each corner alone, and takes the same register's late arrival at both ends, as sign-off does.
The repair is therefore pessimistic by that register's derated spread, 0.43 ns at slow. Timed
the repair's way, the final strip reads +0.090 ns at ``m_axis_tdata[17]``. The check's figure is
the result. Each of its sessions now names the netlist, SDC with its ``clk`` period and SPEF that
it reads, and gives the worst port of each reset and check (run record Reset assertion through
the clear arcs, section The repair's worst port and the check's).

The tile's view has no arc from ``rst_n`` to an output, so the top's own session can only confirm
that every receiver of the 112 tile outputs that ``rst_n`` reaches is held by it. The flat
session times those paths. It reads the block as the flat timing check does and takes every path
from ``rst_n`` through a clear pin inside a tile and out through one of the tile's outputs, to a
receiver at the top or in another tile. Receivers that ``rst_n`` holds are listed, the rest must
meet setup and hold, and every receiver of a tile output that a cleared register drives must have
such a path. A tile's four scan outputs come from its lockup latches, which the reset doesn't
clear, so they are followed from the latches for setup. On the release 3.0 build it finds 679
setup and 655 hold paths by 648 tile outputs, and all their receivers are held, at each corner
and in both modes, as on release 2.0's layout. ``make reset-timing-flat-fault`` takes the top's
receivers of ``u_tile_5``'s outputs as not held. Those paths pass on their own, so the target
also moves ``rst_n`` to 3.0 ns in a copy of the top's constraints. That copy passes with the
receivers held and fails without, at the output stage through a clear pin of ``u_tile_5``
(release 3.0: -0.769 ns at the even word's clock gate enable; release 2.0: -0.689 ns at
``u_output.even_i[3]``). The target runs in both functional modes, and on the first layout of the
grade (commit 7d75e2f) failed at ``u_output.even_i[19]`` by -0.284 ns in ``func`` and by
-0.760 ns in ``func_150``. The run record Reset assertion and flat timing at every corner and mode
has these runs.

``make scene_convolver-clock-phase`` measures the phase margin between the ``clk`` and ``cfg_clk``
pins that the integration notes give, in one session with every corner on the final layout with
its extracted wires, and reads the functional constraints once at each grade's period. A late
``cfg_clk`` uses up the hold slack of ``clk`` to ``cfg_clk`` and the setup slack of ``cfg_clk``
to ``clk``, and an early one the other two, so the margin of each way is the least of its two
slacks over the three corners. Each mode has a verdict line, which passes when neither margin is
negative. Hold between the clocks does not depend on the period, but setup does, so the grades
differ only where setup is the smaller. In ``make signoff`` on a clean clone of release 6.0
(commit 0d831ba) both grades give 0.170 ns after ``clk`` and 0.182 ns before it, both from hold at
fast, while the setup of ``cfg_clk`` to ``clk`` at slow falls from +2.929 ns at 140 MHz to
+2.453 ns at 150 MHz. With ``cfg_clk`` 0.3 ns late (a source latency set in the session) both
verdicts fail at the hold of ``clk`` to ``cfg_clk`` at fast, -0.130 ns
(``make scene_convolver-clock-phase-fault``).

The strip derivative gets the same checks on its own layout, each with the L's planted fault:
``make scene_convolver_strip-model-check`` (its views, 636 arcs at each corner),
``make scatter_tile-model-check-strip-loads`` (the tile's views at the loads that the strip gives
them, up to 144.7 fF on ``u_tile_0``'s ``pchain_out_data[0]`` at slow, 986 arcs at each corner),
``make flat-timing-strip`` (every corner and mode, 107 items), ``make reset-timing-strip`` (all
three modes at every corner, with the tile's sessions run again in its own folder) and
``make scene_convolver_strip-clock-phase`` (both grades). ``make route-overflow`` reads the end
state of the strip's global routing from its stage log and fails on any gcell edge over the
adjusted capacity; it is seen to fail on a copy of the tile's log with such a line added and on
one without its global route (``make route-overflow-fault``). The figures are those of release
7.0's clean-clone run (`Release 7.0 from a clean clone`).

Symmetric output range
----------------------

The model clips to -2047 and 2047, and ``test=saturation`` checks the port code of every case, I
and Q alone and together, at 2047, -2047, 2048, -2048 and beyond (the bench changes were written
from the changed specification and interface by another author than the RTL change). Each of these
copies of the output stage fails the bench with a message that names the case: release 2.0's stage,
one whose port still gives -2048 (the flag changed), one whose flag misses an exact -2048 (the port
changed), one in which 2047 sets the flag, and one whose Q half still gives -2048. The first, the
second and the last fail all eleven runs. The two flag faults fail ``test=saturation`` alone
(``EVENTS`` read 0x00 where 0x10 was due, and 0x10 where 0x00 was), so only that run catches them.
These five copies were run once under the sign-off command's bench check, with the RTL of commit
b6bc874 changed in ``rtl/output_stage.sv`` only.

Pins of the hand-off views
--------------------------

``make scatter_tile-pins`` and ``make scene_convolver-pins`` read each level's hand-off LEF and
Liberty views and compare them with two references written by the same script
(``checks/view_pins.py``). The form reference is that of the release whose pins the level keeps,
release 1.0's tile and release 2.0's top: the same pins in the same order, each with its
direction and use, each signal shape on the same layer with the same width and height, on the same
side of the outline and in the same order along that side, each supply pin with stripes of the
same layer, width and direction, and the same signal pins with their directions at each Liberty
corner. The position reference is written from release 5.0's build by ``make pins-references``,
and every shape and the outline must equal it. On the tile, the 25 south pins must also keep
release 1.0's x positions, and each of the 112 west pins must have its east twin at the same
offset and layer. Each part is seen to fail on a planted fault (``make scatter_tile-pins-fault``,
``make scene_convolver-pins-fault``): a pin moved to Metal4, a chain
output one track above its input, a south pin one track east, a shape 0.1 um wider, a pin one
track along its edge, a pin moved past its neighbour and an input turned into an output in the
slow view. Release 5.0 passes all of them. Positions that the outlines moved are held only to
release 5.0's own build, so a wrong position in that build would be written into the reference.
The specification's pin offsets and the integration notes' table of moved pins were read against
it by hand.

Power at both speed grades
--------------------------

``make power`` runs the workload on the final netlists of both levels at each speed grade, at the
bench's default period of 7.142 ns for the mode ``func`` and with ``+period_ns=6.666`` for
``func_150``, and analyses each run with the constraints read at its own period. The analysis
takes the clock's activity from the constraints, not from the simulation, so the two periods must
agree. With the 7.142 ns activity and the constraints at 6.666 ns, the block read 170.61 mW
instead of 167.06 mW on the first layout of the grade (commit 7d75e2f), the difference lying in the clock network and the SRAMs. ``make power-goals`` then holds each level
at each grade to its goal and prints every figure with PASS or FAIL. The tile's figure is the mean
of its six instances, and a figure that is missing or not a number fails. ``make signoff`` on a
clean clone of release 6.0 (commit 0d831ba) gives the following.

.. list-table:: Power at full load by speed grade (typical corner)
   :header-rows: 1

   * - Level
     - Mode
     - Figure
     - Goal
     - Result
   * - ``scatter_tile``, mean of six (21.39 to 23.00 mW)
     - ``func``, 140 MHz
     - 22.231 mW
     - 23.1 mW
     - pass
   * - ``scene_convolver``
     - ``func``, 140 MHz
     - 167.729 mW
     - 170.3 mW
     - pass
   * - ``scatter_tile``, mean of six (22.91 to 24.64 mW)
     - ``func_150``, 150 MHz
     - 23.819 mW
     - 24.2 mW
     - pass
   * - ``scene_convolver``
     - ``func_150``, 150 MHz
     - 179.711 mW
     - 183.5 mW
     - pass

The 150 MHz goals are sign-off's own, and sign-off judges them on its own run of the workload.
The 140 MHz goals are release 4.0's and are held by this check alone. Both grades take 1.9
minutes at four threads, since the sessions of each tile instance run side by side.
``make power-goals-fault`` writes copies of the summary with every figure set to its goal, which
must pass, and with one figure 1 uW above its goal, one removed, one written as ``n/a`` and no
file at all. Each of these must fail on the line of the planted figure, or of the summary where
the file is missing, and the copies with one changed figure on no other line. Both targets
passed in the same ``make signoff``, and the fault caught all four::

    FAIL  func_150  scatter_tile       24.201 mW  goal 24.2 mW
    FAIL  func      scene_convolver  no figure  goal 170.3 mW

Planted faults
--------------

Every check that we wrote is seen to fail on a bad input of its own, and ``make faults`` runs all
of these planted faults at every level, 31 targets in all:

- the flow's guards of each level (``make LEVEL-guards``), seven bad inputs that must each stop
  their stage,
- the equivalence and scan shift faults of each level and the four-state run's fault,
- the floorplan check's faults, the model check's at each level, the tile's at the L's and the
  strip's loads, flat timing and reset timing at both tops, the flat reset fault at both tops and
  the clock phase fault at both tops,
- the cell count's, the pins' at each level, the flow slack's, the route overflow's, the hand-off
  SDC's and the power goals'.

Each target runs on its own and must end with its line that the fault was caught. One that is not
caught, or can't run, fails ``make faults``, which goes on with the others and ends with the
count. ``make signoff`` runs it as its last step. On the build of release 7.0's layouts with the
scripts of this change, all 31 were caught in 4 min 42 s at 4 threads:

::

    === power-goals-fault
    ...
    fault scene_convolver_strip no_summary: caught
    faults: 31 caught, 0 not caught or not run, of 31 steps

``make cell-count-fault`` renames one synthesized cell of the tile and gives one clock tree buffer
a NAND master, in a copy of the tile's DEF, and passes only when the count then fails on these two
cells alone: one failure line, for the tile, with exactly two cells in no class. A level named in
``CELL_COUNT_FAULT_EXTRA`` gets one more synthesized cell renamed, which must fail the target. With
the strip named it failed:

::

    FAIL  scatter_tile: 2 cells in no class: stray_15513 (no rule for the name, master sg13g2_inv_1), clkbuf_0__00001_ (clock name with master sg13g2_nand2_1)
    FAIL  scene_convolver_strip: 1 cells in no class: unplanted_07676 (no rule for the name, master sg13g2_inv_1)
    cell count fault: the count failed on more than the planted cells

The first run of ``make faults`` found the open grid guard of both tops going through, since it
took out a connection from the rails to Metal4 and the tops join their rails to TopMetal1. The
guard now takes out the rails' connection whatever the strap layer. The run record Planted faults
has that run.

What is not checked
-------------------

- An ``EVENTS`` clear against an event of the same flag. The interface leaves the outcome free
  between the write's acceptance and its response, and the bench accepts either value there.
  For ``SATURATED`` this means that a design in which the clear wins on its own
  edge also passes.
- The settle time of a load, which the ports do not show. The bench checks the outcomes that
  `Scene convolver interface` gives for loads (section Loads), and ``CORE_STATUS`` across the
  quiet time and the load as far as a read's span allows (next item).
- The edge on which a ``CORE_STATUS`` read samples the core, which the interface does not fix.
  ``test=control`` bounds it from the read's presentation (or the response of the COMMIT served
  just before it) to the edge before its response, 4 to 6 edges, and judges a read only where
  that whole span lies in one window. One read fits in the quiet time after a COMMIT answered
  7 edges after a swap, and the rise of ``LOADING`` and its change to ``LOADED`` are seen only to
  within the 6 edges between reads. The run takes a load's start as its first table read, and the
  end of the quiet time as 16 or 17 edges after the edge that captured the chirp start.
- The surviving mutants above.
- Where the spare cells of a top stand between the placed and the routed layout. The floorplan
  check holds both ends, and on release 7.0 the L's farthest group input lies 20.7 um from its
  centre routed (18.1 placed) and the strip's 20.8 um (16.2). Nothing in the flow holds the top's
  spare cells at the clock tree stage, and an early build of the strip (commit 1d28af9) had 298
  of them moved there, one flip-flop by 139.6 um, which the routed check would have failed.
- The strip's global routing ends one track over the adjusted capacity on one gcell edge, and
  ``make route-overflow`` fails on it (``signoff/pending``). The L's ends 6 tracks over on 4 edges,
  which no check holds, since the L has no such target.
- That release 4.0's RTL equals release 3.0's at every port for every input. The gated transport,
  the tap line held in place and the retimed multiply are judged by the locked bench, the mutants
  and the equivalence of each netlist with its own RTL, not by a sequential comparison of the two
  releases' RTL.
- Power beyond the workload's window and the typical corner. ``make power`` and sign-off count no
  glitch, and they simulate different random scenes from the same seed (`Tools`, section Power).
- Reset assertion endpoints that the same reset holds are listed with their slack but not
  judged, at both levels and in the flat session, because no value can upset them while the
  reset is asserted. Paths through a latch are followed for setup only and one latch deep, with
  the time that the latch's latest input borrows, which may not be the reset's.
- Spare cells: that each can serve a metal-only change. Release 2.1's change used 36 of release
  2.0's output-stage spares, and its record measured their reach there (run record of the
  release 2.1 change, section The spare plan measured). Release 3.0's groups were placed again by
  the same rules and none is in use, so they are held by their distance to every register of
  their unit only (specification, section Spare distance at the top).
- The model check loads each tile output with 10 fF and with its largest load in the block, as a
  lumped capacitance. The smallest load of an output is covered by the 10 fF run only, the
  resistance of the longest chain wires is left out, and only the functional mode is checked
  (run record Model check of the tile at the top's loads).
- Flat timing at typical and in the shift mode is compared with the tile views only, since the
  top's own run times the functional modes at slow and fast alone. In the shift mode the views
  give a tile's lockup latch a fixed falling edge, so time borrowed there is seen in the flat run
  alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Cycles per 1,000 output samples (``cycles_per_kilosample``)
     - 2,000
     - ``test=workload``
   * - Latency at zero programmed delay, each of the 48 scatterers (``latency_cycles``)
     - 19 cycles
     - ``test=workload``
   * - Power window (``workload_start_ns`` to ``workload_end_ns``)
     - 7,363 to 23,924 ns
     - ``test=workload``
   * - First chirp start after the COMMIT response that applies the loaded scene
     - 65 edges
     - ``test=swap``
   * - Coverage and mutants
     - see Results
     - every run of the level
