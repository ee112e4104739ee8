Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. A
second reading of the plan followed later. Each row gives the failing case as it was shown, its
severity, the fix now in the specification, and the bench run or timing run that covers it. Bench
runs are named by their plusargs (``test=swap`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Transport registers gated by the period phase add two cycles a stage, so tile 2 meets the
       chain a whole sample late.
     - high
     - Plain one-cycle transport pipeline, never gated. Each tile takes its phase from
       ``feed_valid``.
     - ``test=workload`` (latency equal for every scatterer and tile)
   * - O2
     - Swap applied at the sample's arrival while its coefficient had already started: the first
       chirp sample got the new gain with the old phase.
     - medium
     - ``feed_start`` leads the data by two cycles, and each field is applied at the stage where the
       chirp-start sample first uses it.
     - ``test=swap`` (delay 0, tap 0, offset, increment and gain changed)
   * - O3
     - The tap line holds old-delay samples after a delay change, for more than one output.
     - medium
     - The transient is stated exactly and follows from the model's arithmetic.
     - ``test=swap`` (taps 0 and 15 with a fraction)
   * - O4
     - A commit right after a swap moved the chain before tile 5 had copied its shadows.
     - low
     - No load starts until 16 cycles after a swap.
     - ``test=swap`` (commit on the cycle after a swap)
   * - O5
     - The output shift changed about nine samples before the new scene's output.
     - low
     - The shift is a scene field and changes at the chirp-start sample's output.
     - ``test=swap`` (two scenes with different shifts)
   * - L1
     - One odd-length input gap shut the input out for good.
     - high
     - A transfer in a period's second cycle is dropped and stretches the period to three cycles.
     - ``test=input`` (odd gap, back-to-back pair)
   * - L2
     - A core reset alone accepted a commit and moved the table roles under the host.
     - high
     - Roles and commit are configuration state. Core accesses get SLVERR while ``rst_n`` is low.
       The core reloads after ``rst_n`` and sets ``CORE_RESET``.
     - ``test=core_reset`` (``rst_n`` between table writes, commit during ``rst_n``)
   * - L3
     - A chirp start soon after reset read delay-line words never written.
     - medium
     - A fill count since ``rst_n``. Reads past it give zero.
     - ``test=core_reset`` (swap on the first sample at delay 200, no unknown output)
   * - L4
     - The output shift and its scene could take effect at different chirp starts.
     - medium
     - The shift is stored with the scene (word 54).
     - ``test=swap``, as O5
   * - L5
     - An asynchronous reset assertion made clock transfers asynchronous during a reset of one
       domain.
     - medium
     - Resets are asserted and released on their own clock's edge, both edges are timed, and the
       integration notes require it.
     - Release by recovery and removal at sign-off, assertion by our reset timing check through the
       clear arcs (C2). The bench drives resets on clock edges.
   * - L6
     - At bulk delay 0 the transient reached the chirp-start sample itself.
     - low
     - Replaced by the second review's case 5: with the pointer switched for the chirp-start
       sample's own read, bulk delay 0 needs no exception.
     - ``test=swap``
   * - B1
     - The tile's grid had no layer crossing the Metal1 rails.
     - high
     - Vertical Metal4 straps between the rails and the Metal5 stripes.
     - Tile grid and IR checks, and the floorplan check in CI (layers)
   * - B2
     - Chain hops between tiles had no hold budget, and the launch budget left nothing for
       uncertainty and OCV.
     - high
     - Hop budgets from the mean register arrival, with uncertainty, pin spread and unshared OCV
       taken off first. Each tile pads its own chain inputs. Lockup latches at the tiles' scan
       outputs.
     - Tile timing with those budgets, and flat timing across the hierarchy
   * - B3
     - The SRAM input hold was understated.
     - low
     - Budget 1.4 ns at slow and 0.65 ns at fast, and keep edges sharp.
     - Hold at slow and fast in sign-off timing
   * - B4
     - 7.1 ns in and 7.1 ns out leave no time for a combinational path through the control port.
     - low
     - Every control-port output comes from a register.
     - Sign-off timing of the control port

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up the loader reloaded the never-written active table, and the first chirp start
       applied random parameters.
     - high
     - ``SCENE_VALID`` in the ``cfg_clk`` domain, set by the first swap. After ``rst_n`` the active
       table is reloaded only when it is set.
     - ``test=core_reset`` (no commit ever, chirp starts, output stays zero)
   * - R2
     - A chirp start on a transfer in a period's second cycle was lost with the transfer, so the
       whole chirp ran with the old scene.
     - high
     - The mark of a dropped transfer goes to the next period's sample. The tile tokens lead the
       data by a fixed two cycles whatever the period length.
     - ``test=input`` (chirp start on a dropped transfer)
   * - R3
     - ``cfg_rst_n`` left a finished load pending in the core, so a later chirp start could swap
       the tables under the host.
     - medium
     - ``cfg_rst_n`` cancels any load or apply pending in the core.
     - ``test=cfg_reset``
   * - R4
     - The chain-hop budget left out OCV on the unshared part of the top's clock trunk (up to
       0.19 ns).
     - medium
     - 0.19 ns taken off the hop budget, and the top's unshared trunk is limited to 1.9 ns.
     - Tile timing with the budgets, and flat timing across the hierarchy
   * - R5
     - The stated swap transient was one output longer than the pointer switch gives.
     - low
     - Stated as tap outputs, or tap + 1 with a fraction above zero, with no exception at bulk
       delay 0.
     - ``test=swap``, against the model

Findings after layout
---------------------

Two faults of the plan's budgets were found on the layout, by the top's worst path and by our own
reset timing check, and the plan was fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tile's functional scan budgets (2.0 ns out, 1.61 ns in) were the chain hop's, but the
       scan hop leaves a lockup latch on the falling edge and has half a period. The tile passed
       and the top's hop from tile 4 to tile 5 was its worst path (+0.080 ns, sign-off of 555e366).
     - medium
     - Scan hop budgets from the half period: 2.371 ns on ``scan_out``, 5.181 ns (hold 2.961 ns)
       on ``scan_in``.
     - Sign-off of both levels, and run record Scan hop budgets of the tile
   * - C2
     - The reset assertion was not timed. Timed, it missed by up to 3.8 ns at the top (layout of
       555e366). A 3.0 ns port budget and repair's deep reset trees cleared registers late in the
       cycle, so a ``cfg_rst_n`` alone could upset ``clk`` registers and the scene-table SRAMs.
     - high
     - Reset trees of the top's own after global placement, and a 1.0 ns reset budget that the
       integration notes require of the chip.
     - ``make reset-timing`` at slow and fast, part of ``make signoff``


Review of release 2.0
---------------------

Release 2.0 changes the plan of the top: the ``SATURATED`` flag in the RTL, spare groups placed by
unit with their flip-flops on the chains, and shared tie cells. The changed plan was reviewed
before the layout by one reader who had only the requirements and the changed plan. No high
fault was found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spare distance was derived as 139 um of branch at 1.15 ps per um, but that figure holds
       a part that does not grow with length (the spare's pin), and the check measured to the
       group's centre while the branch ends at a pin up to about 12 um beyond it. A register 135
       um from a group could need a 147 um branch (0.169 ns against 0.16 ns). Nothing held the
       25 um margin for legalization.
     - medium
     - The pin's 23 ps is taken off first, which leaves 123 um of branch at 1.11 ps per um,
       split into 90 um from a register to its group's centre and 30 um from the centre to
       the group's farthest input pin. Groups are placed within 75 um on a legal placement,
       their cells in three rows around the place. The check fails on either limit.
     - ``make scene_convolver-floorplan-check`` (``spares/UNIT``, ``spares/extent``), and
       ``make floorplan-check-faults`` (output stage's groups moved away)
   * - R2
     - A unit's registers were counted as served by a group of another unit, so a control port
       register near a loader group would have only a ``clk`` flip-flop on ``rst_n`` within
       reach. The script checked a register's unit by name only, not its clock.
     - medium
     - Only a unit's own groups serve it, in the placement and in the check. The placement
       stops on a register whose clock or reset is not its unit's. The specification names the
       control port as the holder of every ``cfg_clk`` register.
     - Placement of the top (``flow/common/spare_units.tcl``) and the floorplan check
   * - R3
     - The interface gave no outcome for an ``EVENTS`` read against an event: a flag set at edge
       101 and a read accepted at 100 could return either value, and the bench could not tell
       which is right.
     - medium
     - Interface, Outcomes where requests meet: a flag set before the read's acceptance always
       shows, one set on or after the edge of the response never does, one in between may or
       may not.
     - ``test=saturation`` (read sweep across the flag edge)
   * - R4
     - ``cfg_rst_n`` asserted while an ``EVENTS`` clear is in flight: the core may already have
       cleared the flag, though the interface said ``cfg_rst_n`` keeps every flag.
     - low
     - Interface, Effects of each reset alone: an access in progress gets no response, and
       whether a write among them took effect is not defined.
     - None. The outcome is free, so no bench run judges it.
   * - R5
     - The plan said a shared tie net adds no antenna risk because the tie's output is a
       diffusion. That holds only once the wire joins the diffusion, and a long Metal2 run from
       a far SRAM pin is checked before that.
     - low
     - The claim is gone. Tie nets are routed and checked for antennas like every other net, and
       the router's antenna repair covers them.
     - Sign-off's antenna check of the top
   * - R6
     - Tie sharing grouped the loads of each tie master, and the spare groups' tie cells are in
       place by then, so sharing could take a spare's input off its group's tie.
     - low
     - Sharing leaves spare cells, their tie nets and the lockup latches' ties alone.
     - The repair log (``ties: ... left alone``) and the spare cell count by class
   * - R7
     - The plan did not say whether the spare flip-flops' clears join the reset trees. Left on a
       net that repair buffers, a used spare would clear late, the fault of C2.
     - low
     - The groups are placed before the reset trees are built, so each spare clear is a leaf of
       its tree.
     - ``make reset-timing`` on the top

Review of release 2.1
---------------------

Release 2.1 gives the output a symmetric range by a metal-only change on release 2.0's routed top
(specification, section Symmetric output range). The change, its gates, where they sit and its
frozen table were reviewed before the layout work by one reader who had only the requirements and
the changed plan. The reader checked every gate against its pins and every code of each half, and
found no high fault. The targets named below are those of commit 92f18c9, where the change lives.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8
     - In groups 128 and 130 every load of tie cell 0 moves to the new gates. Left unconnected,
       those tie cells change in the netlist like the listed cells, and the frozen table did not
       name them.
     - medium
     - The two tie cells keep their nets, so they stay in the netlist as they were. The frozen
       table keeps the netlist and names every other changed cell.
     - Sign-off's frozen check and its goal of no removed cell on the changed top
   * - R9
     - The plan came with no bench change. A rounded -2048 gives 0x800 and no flag in release
       2.0's model, so the bench either fails on the new output or never makes the case.
     - medium
     - A bench patch beside the RTL patch: the model clips to -2047, and ``test=saturation`` has
       cases at 2048, 2047, -2047, -2048 and beyond, on I alone, Q alone and both. Equivalence
       compares the changed layout with the patched RTL.
     - ``test=saturation`` and the random runs on the patched RTL
       (``make bench-scene_convolver_symmetric``), sign-off's ``equiv`` and ``rtl`` checks
   * - R10
     - The gate table left three constant inputs unnamed (``B1`` of the NOR-wired o21ai in groups
       128 and 130, and the 1 of I's multiplexer in group 128). On a tie, I code 0x802 would leave
       as 0x803 and set the flag. "That OR" in group 128 could be read as Q's.
     - low
     - The table names the source of each 1 and of I's ``b[9] | b[10]``.
     - Sign-off's ``equiv`` and ``rtl`` checks
   * - R11
     - The plan said both halves are five or six gates deep. I is six and Q four, and the flag's
       input is nine and seven.
     - low
     - Corrected.
     - Sign-off's timing of the changed top
   * - R12
     - Arithmetic still said that with shift 0 the output saturates once the sum leaves 12 bits,
       but -2048 fits and is now clipped.
     - low
     - Reworded to the range -2047 to 2047.
     - None. A text fix.
   * - R13
     - Reset assertion now reaches bits 0 and 12 of the ports through up to six more gates, which
       the port budget may not hold. The review raised it as open, and the check on the first
       layout showed it failing by 1.135 ns.
     - medium
     - None that a metal-only change can make. The ports of bit 0 are driven by spare buffers in
       place of their delay cells, which took 0.53 ns off, but the reset still reaches them up to
       0.605 ns late. The miss is listed as open.
     - ``make eco-symmetric-reset-timing`` (fails, listed in ``signoff/pending``)

Release 3.0
-----------

Release 3.0 takes release 2.1's function into the output stage's arithmetic and lays out the top
again from synthesis (specification, section Symmetric output range). The changed plan was
reviewed before the layout work by one reader who had only the requirements and the plan. The
reader modelled the stage's rounding and clipping bit for bit on about 987,000 sums, every shift
from 0 to 15 around the limits among them, found them as specified, and found no high fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The plan gave the throughput as 2,000 outputs per 1,000 samples. The port gives one
       output per period, so 1,000 accepted samples give 1,000 outputs in 2,000 ``clk`` cycles.
     - medium
     - Corrected: 2,000 ``clk`` cycles per 1,000 samples, one output per sample, as the bench
       measures it.
     - The sustained workload run (``bench_cycles_per_kilosample``)
   * - R15
     - If the floorplan sized its regions from the new synthesis, a region one row or site
       larger would move the outline and the pins, and nothing would see it before the hand-off.
     - medium
     - None needed. The outline, regions and pins follow from the tile's and SRAMs' sizes and
       fixed channel widths in the floorplan script, not from the synthesized area, and the
       first floorplan gave release 2.0's 3,913.44 x 1,897.56 um with the notch at (980.16,
       929.88).
     - ``make scene_convolver-pins`` against release 2.0's pin list, in ``make signoff``
   * - R16
     - Release 2.0's +0.131 ns at ``m_axis_tdata[20]`` does not carry over to a new reset tree.
       Of the 2.742 ns between the reset's 1.0 ns budget and the port's 3.2 ns, release 2.0
       used 2.611 ns.
     - medium
     - The reset assertion check runs on the new layout at every port, SRAM pin and register
       the reset does not hold, and the layout's ECO stage now repairs these paths.
     - ``make reset-timing`` in ``make signoff``
   * - R17
     - The release 2.1 figures did not add up: 0.57 ns left for gates that need 0.9 ns would
       miss by 0.33 ns, not 0.605 and 0.470 ns.
     - low
     - The 0.9 ns was a lower bound for Q's four gate levels. With their wires the gates took
       about 1.18 ns for bit 0 (I, six gates) and 1.04 ns for bit 12 (Q), which gives the
       misses. The release notes say so.
     - The run record of the release 2.1 change
   * - R18
     - Reset assertion at typical and in the shift mode cannot find a late clear that the slow
       functional run passes. The early side needs the fast corner.
     - low
     - The check already times hold at fast. The typical and shift runs are kept because they
       time what neither slow nor fast covers (the shift mode's scan paths and lockup latches,
       and the typical views), and their results are stated as such.
     - ``make reset-timing`` at slow, typical and fast, functional and shift
   * - R19
     - A check of reset paths that leave a tile can find no path and still pass, because the
       tile's view has no arc from its reset to an output.
     - medium
     - The paths are timed flat, through the tiles' netlists and parasitics, and the check
       states how many it found and fails when it finds none.
     - ``make reset-timing``, and its planted fault in which a receiver is taken as not held

Release 4.0
-----------

Release 4.0 recovers power at full load without changing the function, the latency, the ports or
the outlines (specification, section Power). The power plan was reviewed before the layout work by
one reader who had only the requirements and the plan. The reader traced the tap line across
reset, swaps, three-cycle and empty periods and scan, the transport gating at each stage against
the edge schedule, and the widths of the retimed multiply at their extremes, and found them as
planned. The reader found no high fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The transport gates take their enables from the token registers of the next tile's feed
       pins, one tile pitch away, and stage 5's from ``valid_e9`` at tile 0's west edge, more than
       3,000 um from stage 5. The enables are new one-cycle paths into clock-gate checks.
     - medium
     - None needed in the function. The enables are timed as clock-gating setup and hold at
       every corner, and the layout meets them. Giving each stage an enable register of its own
       would add six flip-flops that synthesis would merge back into the tokens.
     - Sign-off timing of the top (setup and hold in both modes), the run record of the recovery
   * - R21
     - The plan's savings were counted at 7 uW a register bit for the retimed multiply, while
       only the 4.4 uW at the clock pin is surely saved. With 1.14 mW for it the block would reach
       only 170.9 to 172.1 mW against its goal of 170.3 mW, and the block goal is the one that
       limits.
     - medium
     - Each change was measured after the clock tree with the workload's activity before the
       layout went on. The retimed multiply saved 3.05 mW a tile there: 1.26 mW at the lanes'
       clock pins, 1.07 mW of the lanes' own register and logic power, and 0.69 mW of clock tree
       leaves that no longer exist.
     - ``make power POWER_STAGE=10_cts`` on each change, the run record of the recovery
   * - R22
     - The plan did not say that ``rst_n`` clears the tap line's pointer and entries. With an
       unknown pointer every entry's gate would be unknown and the output would stay unknown.
     - low
     - Stated in the specification. The RTL clears the pointer and all sixteen entries.
     - The four-state run (``make xprop``)
   * - R23
     - The plan said both retimings keep every register's value, while the complex sums are now
       registered one edge earlier, and the latency table still named two multiply stages.
     - low
     - Reworded: ``psum_out`` and everything after it keep their values, and the latency row
       names the stages as they are.
     - ``test=workload`` (latency 19 for every scatterer and tile)

Release 5.0
-----------

Release 5.0 returns the area that release 4.0 freed: the tile goes from 218 to 204 rows and the
block's lower leg shortens with it (specification, sections Floorplan and Sizes). The plan was
reviewed before the layout by one reader who had only the requirements and the plan. The reader
recomputed the outline (271,215 um2 at 58% is 204.2 rows, 204 give 58.06%, 206 would give
57.498%), the block's bounding box, notch and L area, the 52.92 um shift of the band, arm, notch
and SRAMs, the chain pin spans on the lower edges (136.08, 131.04 and 30.24 um, every pin on a
track, inputs and outputs at one offset), the chain and scan hop budgets, which the outline does
not touch, and the top's straps, which still cross every tile stripe and keep out of the channels.
The routing demand at global route (34.6% against release 1.0's 31.9%) matches the 6.4% smaller
core. The reader found no high or medium fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - Release 4.0's power plan gave about 22.5 mW a tile and 168 mW for the block, while its own
       savings from release 3.0's 25.95 and 190.46 mW give 22.85 and 170.76 mW, which meets the
       block goal of 170.3 mW on sign-off's figures by only about 0.7 mW.
     - low
     - The specification states the figures that follow from the savings and the margin, beside
       the measured 21.76 and 164.32 mW of release 4.0.
     - Sign-off power of both levels in release 4.0 and 5.0
   * - R25
     - The tile kept release 1.0's spare plan "since its layout is that release's", which no
       longer holds. On 204 rows the grid is 151.44 x 128.52 um and a register can lie 140 um from
       a group, a branch of about 0.18 ns from a drive-1 cell, more than the 0.16 ns that the
       top's rule allows.
     - low
     - The specification gives the grid for 204 rows and records 140 um as the tile's own spare
       distance, so a metal-only change in the tile is timed against its path. The top's rule
       would need 63 groups, about 500 cells more.
     - ``make scatter_tile-floorplan-check`` on the routed tile (``spares/routed``, 138.2 um),
       and ``make floorplan-check-faults`` (the corner group moved to the centre)
   * - R26
     - The plan gave the tile's Metal5 stripes as 2.2 um every 50.4 um from y 12.6, with 15 VDD
       and 16 VSS, and 17 of each on 218 rows. An even interleave of the two nets gives 17 and 16
       there, so the counts did not follow from the stated grid.
     - low
     - The specification gives the stripes' places as built (VSS from y 15.28, VDD 4.4 um above)
       and why the top pair loses its VDD stripe on 204 rows.
     - The pins check of the tile's LEF against release 5.0's reference, sign-off IR drop

Review of the 150 MHz grade
---------------------------

The plan of the 150 MHz grade (mode ``func_150``, ``clk`` at 6.666 ns on release 5.0's outline)
was reviewed by one reader who had only the requirements and the plan, with the
constraints and sign-off configurations that implement its budgets. The chain hop (4.86 ns inside
the receiving tile, 5.466 ns of output delay), the scan hop (1.523 ns inside, 2.133 and 4.943 ns
at the ports, 2.723 ns for hold), the port budgets, the one-period transfers between ``clk`` and
``cfg_clk`` and the scaled power figures recompute as planned, and the tile's port budgets in
sign-off match its constraints in each mode.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - The reset assertion is timed by no check at 6.666 ns. ``make reset-timing`` runs the modes
       ``func`` and ``shift`` from the hand-off's ``func`` constraints, written at 7.142 ns, and
       sign-off times only recovery and removal. Release 5.0 passed with +0.438 ns at
       ``m_axis_tdata[1]`` and +0.129 ns at delay-line SRAM 0's ``A_MEN`` at slow. Each of these
       paths has one ``clk`` period, so at 6.666 ns they have 0.476 ns less, -0.038 and -0.347 ns,
       and the check would still pass. A ``cfg_rst_n`` assertion into a ``clk`` register also has
       one ``clk`` period.
     - high
     - The plan states that the assertion is timed in every functional mode. The reset timing
       check takes ``func_150`` from the hand-off's ``func_150`` constraints at every corner, and
       its planted late reset is run in that mode too.
     - ``make reset-timing`` in ``func_150`` at slow, typical and fast, and
       ``make reset-timing-fault``
   * - R28
     - Flat timing is not run at 6.666 ns, and its functional run compares two grades.
       ``make flat-timing`` times ``func`` from the hand-off's constraints at 7.142 ns and holds
       the setup WNS at slow and fast within 0.050 ns of the ``14_fill`` line of the top's log,
       which fill now writes at 6.666 ns (7.142 ns is ``14_fill_func``). Every setup path has at
       least 0.238 ns more at 7.142 ns (half a period), so the two WNS differ by at least that
       much (``scan_out[0]``, +0.345 against +0.107 ns) and the check fails on every build of the
       grade. Meanwhile the 20 scan hops and 36 lockup latches, which the flat run alone judges,
       are never timed at the half period of 3.333 ns.
     - high
     - The plan names flat timing among the checks of both grades. The flat check runs
       ``func_150`` from the hand-off's ``func_150`` constraints and compares it with ``14_fill``,
       and compares ``func`` with ``14_fill_func``.
     - ``make flat-timing`` in ``func`` and ``func_150`` at slow and fast, and
       ``make flat-timing-fault``
   * - R29
     - Sign-off measures power in ``func_150`` only, "since the 140 MHz grade takes less", but at
       the block the 140 MHz goal is the tighter one. 183.5 mW at 150 MHz scales to
       183.5 x 140 / 150 = 171.3 mW at 140 MHz, above release 4.0's 170.3 mW, so a block at
       183.0 mW in ``func_150`` passes sign-off and takes about 170.8 mW at 140 MHz (more, since
       leakage and idle SRAM power do not scale). The plan's own 5% for repair on release 5.0's
       163.16 mW gives 171.3 mW at 140 MHz as well. At the tile 24.2 mW scales to 22.6 mW, below
       23.1 mW, so there the 150 MHz goal binds.
     - medium
     - The plan states that the 140 MHz goals of 23.1 and 170.3 mW still hold, measured at
       7.142 ns by ``make power-goals``, and that at the block the 140 MHz goal is the binding
       one (it corresponds to 182.5 mW at 150 MHz).
     - ``make power-goals`` (both grades), sign-off power in ``func_150``
   * - R30
     - The SRAM read budget puts no bound or sign on the skew between the macro's clock pin and
       its read register, and leaves out OCV on their unshared clock paths. At the plan's own upper
       figures, 6.666 - 5.5 x 1.05 - 0.2 - 0.46 (setup) = 0.231 ns is all that is left for the
       wire, the skew and that OCV. A register clock 0.23 ns ahead of the macro's, as on the worst
       read, leaves +0.001 ns before any wire, so that read closes only because its
       clock-to-output lies below 5.5 ns.
     - low
     - The plan gives the skew limit that follows from the sum (the read register's clock no more
       than 0.2 ns before the macro's, counted with OCV on the unshared branch). No check holds
       the skew alone, since sign-off's setup check judges each read path whole, and the stage
       reports give the read groups' slack.
     - Sign-off timing in ``func_150`` at slow, the SRAM read group of the flow's stage reports

Review of the strip derivative
------------------------------

The plan of the strip derivative (specification, section Strip derivative) was reviewed by one
reader who had only the requirements and the plan. The stack, the SRAM positions, the pin spans on
the west and east edges, the strap positions, the chain hop and the port budgets recompute as
planned at both periods. The reader found ten faults, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The SRAM read budget was given as about 0.8 ns at 6.666 ns. The plan's own figures give
       6.666 - 5.5 x 1.05 - 0.2 - 0.46 = 0.23 ns (0.71 ns at 7.142 ns), and the strip's tree
       reaches the stack from up to 3.4 mm, while the plan says nothing of the skew between a read
       register and its macro.
     - high
     - The plan gives 0.23 and 0.71 ns and keeps the L's limit of 0.2 ns on the read register's
       clock before its macro's. The read groups are reported at every stage.
     - Sign-off timing in ``func_150`` at slow, the read groups of the strip's stage reports
   * - R32
     - The reset assertion had no budget in the strip. ``rst_n`` over tile 3 is about 2.2 mm from
       the output registers, against 2.266 ns from the port to ``m_axis``; tile 0's reset pin is
       2.1 mm away against the tile's 3.0 ns input budget; the SRAM stack's clears are up to
       4.2 mm away, and ``cfg_rst_n``'s loads all lie 2.4 mm from its pin.
     - high
     - The plan gives the assertion windows of each class of load at both periods (2.266 and
       2.742 ns to ``m_axis``, 2.0 ns of spine to the tiles, one ``clk`` period less 1.0 ns into
       the stack). ``cfg_rst_n`` stays with the clocks, and the check decides.
     - ``make scene_convolver_strip-reset-timing`` in all three modes at every corner, sign-off's
       recovery and removal
   * - R33
     - The width did not add up: the output strip was counted as 100 um plus the margin, which
       gives 4,912.96 um and an area over the goal, and the regions table let the band overlap
       the output strip.
     - medium
     - The output strip is 100 um to the die's edge, margin included (92.64 um of core), as the
       L's 80 um was; the band ends at tile 5's east edge.
     - Floorplan check of the strip (outline width against the script's derivation)
   * - R34
     - The ``clk`` and ``cfg_clk`` trees share no buffer in the strip and reach the control port
       after about 3 ns each, so OCV alone on their unshared paths is about 0.3 ns, and the plan
       gave no phase margin.
     - medium
     - The plan and the integration notes state the phase margins at both grades from the
       clock phase check.
     - ``make scene_convolver_strip-clock-phase`` and its planted fault
   * - R35
     - The 106 control port pins at 1.44 um span 151 um and do not fit over the 80 um west column,
       and a Metal3 pin on the north edge cannot be reached through the abstract's Metal4
       obstruction.
     - medium
     - The plan gives their span (x 20.16 to 171.36). The pins keep the L's Metal3 shapes, which
       the requirements fix, and the integration notes tell the chip to reach them by a Metal3
       stub across the edge.
     - Pins check of the strip (form against release 2.0's top), integration notes
   * - R36
     - The registers of the top that feed tile 0's chain inputs and take tile 5's outputs are not
       on the tiles' clock buffer, so the 0.15 ns spread that the tiles' chain budgets rest on
       does not bound them, only the 0.8 ns skew.
     - medium
     - No change of design. The top times those paths with propagated clocks against the tile's
       model, so their margin is sign-off's slack, and the plan says so.
     - Sign-off timing of the strip (chain hop group of the stage reports), flat timing
   * - R37
     - The plan claimed the 0.15 ns spread of the tile clock pins without a figure after its two
       clock changes; tiles 0 and 5 hang 1.6 mm to either side of the buffer.
     - medium
     - The plan gives the spread after each stage (0.010, 0.03 to 0.07 and 0.017 ns).
     - Clock tree reports of each stage, which fail the stage over 0.15 ns
   * - R38
     - The control port's place and distance disagreed between the regions table (configuration
       channel), the distances (322 um) and the text (up to 1 mm), and the cfg_clk budget inside
       the block was misquoted as 7.1 ns.
     - low
     - The control port's registers lie up the west column; 6.032 ns (150 MHz) and 6.984 ns
       (140 MHz) are left inside.
     - Sign-off timing of the control port group
   * - R39
     - Copy 0 to tile 1 is 923 um longer than in the L, not at most 700, and the first transport
       stage spans up to 1.8 mm, not 1.2.
     - low
     - Both figures corrected; the stage still keeps over 4 ns of its cycle.
     - Transport and feeder groups of the strip's stage reports
   * - R40
     - The L's band is 83.16 um of core (90.72 um with the margin), not 80.
     - low
     - The plan gives both the band's setting (80 um) and its snapped height.
     - Specification, section Strip derivative

Review of the 64-word scene tables
----------------------------------

The plan of release 8.0 (specification, sections Scene tables and loader and Strip derivative, and
the interface's Table depth) was reviewed by one reader who had only the requirements and the
plan. The window's decode at words 63 and 64, the refused accesses against loads and resets, the
stack and die arithmetic, the row snapping, the pin spans and the budget sums recompute as planned.
The reader found eight faults, and the plan was fixed for each, or the row says why not.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - Telling the builds apart by a read at 0xA00 misleads when ``rst_n`` pulses around the read:
       the 256-word build then answers SLVERR as well, and software takes it for the 64-word
       build. The probe also rests on an error response.
     - medium
     - The interface brackets the read by the sticky ``CORE_RESET`` flag (clear it, read 0xA00,
       read ``EVENTS``, start again if that read answers SLVERR or the flag is set) and says that
       the host's bus must take SLVERR as an answer. A constant status bit was not added, because
       the release changes no RTL beyond the table depth, the wrapper and the window.
     - ``test=window`` of the strip (SLVERR at 0xA00 with the core out of reset, while ``rst_n``
       is low and in the reload after it); the L's ``test=control`` reads words 64 to 255 with OKAY
   * - R42
     - No test of the 64-word build: the L's bench reaches neither ``g_words_64`` nor the window
       mask, so a mask of 0x80 (0xA00 writes word 0) or 0x40 (0xC00 writes word 0) would survive.
     - medium
     - The strip's sign-off runs its bench, coverage and mutants with the define, and the bench
       takes the depth from its own define, never from the design. Its runs write and read at
       0xA00, 0xC00, 0xE00 and 0xFFC and read words 0 to 63 back unchanged, with ``COMMITTED`` at
       0 and 1, during a load, while ``rst_n`` is low and right after each reset.
     - ``test=window`` of the strip (0xA00 right after word 63, also in one cycle with a write of
       it, 0xFFC, 0xFFF, every fifth word above the window, the alias of every used scene word,
       during a committed load, while ``rst_n`` is low and in the reload after it), its coverage
       and mutants
   * - R43
     - ``TABLE_WORDS`` values other than 64 and 256 are not defined, and a strip built without the
       define is the L.
     - low
     - The plan names 64 and 256 as the only values. Without the define the strip's floorplan
       finds no 64-word SRAM to place and stops, and its bench, which takes 64 from its own
       define, fails on the L's window.
     - Strip floorplan stage, strip bench runs
   * - R44
     - The 64-word macro's clock-to-output is 5.04 to 5.46 ns over the Liberty table, not 5.15 to
       5.40, and the read budget's 5.5 ns holds only up to 0.35 ns of clock slew; at the table's
       last slew it is 5.57 ns, which leaves 0.16 ns.
     - low
     - Range corrected. The budget stays at the 0.35 ns slew, and the plan gives the clock slew
       at the SRAM clock pins: 0.11 to 0.12 ns at slow on release 8.0's global routes.
     - Read groups of the strip's stage and sign-off reports
   * - R45
     - The plan quoted the L's band as 80 um (it is 90.72 um), and the strip's clock, phase and
       distance figures were release 7.0's, on the 994.14 um die.
     - low
     - The band's setting and snapped height are given against the L's 90.72 um, and every
       figure of the strip section is measured again on release 8.0's layout.
     - Specification, section Strip derivative; runs, Release 8.0 strip
   * - R46
     - The L's SRAM names in the plan are the old ones, and nothing shows that the L rebuilt from
       the new RTL is release 6.0's.
     - low
     - Names updated. ``make scene_convolver-equiv-release`` proves the L's netlist equal to
       release 6.0's, register by register, with the two SRAMs renamed, its final DEF is 6.0's
       but for those two names, and the L is signed off again.
     - ``scene_convolver-equiv-release`` and its fault, clean-clone ``make signoff``
   * - R47
     - At 4 scatterers a tile the plan's load of 48 beats would fill a 24-stage chain with the
       wrong records.
     - low
     - The plan now says that the loader sends ``SCATTERERS`` records a tile, at 8t + s with s
       below ``SCATTERERS``, as it does. The design is built at 8 only.
     - Not run at 4 (no build at 4)
   * - R48
     - The plan did not say that the strip departs from the requirements' 256 x 64 tables, its
       window example held only with ``COMMITTED`` at 0 and ``CORE_READY`` at 1, and the
       interface put ``scan_out`` on the L's lower leg alone.
     - low
     - The departure and its reason, the example's conditions and the strip's east edge are
       stated.
     - Specification, interface
