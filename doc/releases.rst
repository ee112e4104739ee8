Releases
========

Release 8.0
-----------

Release 8.0 gives the strip derivative scene tables of 64 words (``RM_IHPSG13_1P_64x64_c2_bm_bist``)
in place of 256, so that it is no larger than the L's own area (specification, section Strip
derivative, Table depth). The depth is the top's parameter ``TABLE_WORDS``, 256 unless the define
``SCENE_TABLE_WORDS`` sets it, which the strip's design description does. The scene-table wrapper
chooses the macro, and the control port answers 0xA00 to 0xFFF as unmapped with 64 words. The
bench takes the same define, and the strip's runs add ``test=window``. The plan was reviewed
before the layout (`Design review`, section Review of the 64-word scene tables), and the strip's
run record is `Release 8.0: the strip with 64-word scene tables`.

The tile is release 6.0's, byte for byte. The L keeps its 256-word tables and its behaviour at every
address, but the wrapper's generate block renamed its two scene-table SRAM instances
(``u_control.u_tables.g_table[t].u_ram.u_ram`` is now
``u_control.u_tables.g_table[t].u_ram.g_words_256.u_ram``), and the GDS keeps instance names as
properties. So its GDS differs from release 6.0's in those two names alone: its final DEF is
release 6.0's but for them, ``make scene_convolver-equiv-release`` proves its synthesized netlist
equal to release 6.0's, register by register, and it is signed off again.

Release 8.0 is commit eb00858. The flow changes that came with it:

- synthesis, the equivalence reference and the simulator take the design file's defines, and the
  L's settings take the scene-table master from a level that names its own;
- the strip's outline: a 100 um west column, a band of 92 um and a 137 um feeder channel, with the
  transport regions over the band's lower half at both tops, as the L always had them;
- the reset assertion repair puts a buffer after the slowest gate without a stronger size of a
  register endpoint that still fails after sizing (the strip's control port read data);
- ``make faults`` runs every planted fault as one step of ``make signoff``, ``make
  scene_convolver-equiv-release`` holds the L's netlist to release 6.0's, ``make xprop-strip``
  runs the four-state bench at 64 words, and the hand-off manifests name the table depth.

None of these changes the L's layout beyond the two names, nor the tile's. Each was followed by a
rebuild of both whose final DEF was unchanged.

.. list-table:: Release 8.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac`` (release 6.0's)
   * - ``scene_convolver.gds``
     - ``b0277c00b517f815ae08e7f5c481ad42072ed3ad2308b92cb4751376f7991cb4`` (release 6.0's
       ``c60ecd6b...`` with the two SRAM names)
   * - ``scene_convolver.gds`` of the strip
     - ``98605b0b30a92eb96042bfd8ebd8c23614135f5a2fc032339f4344b2d4bc1d7e``

Signed off
~~~~~~~~~~

All three levels give SIGNOFF PASS in all three modes with every goal met: 29 checks on the tile,
31 on the L and 31 on the strip, and every own check passes, so ``signoff/pending`` is empty. We
ran ``make signoff`` and ``make release`` on a clean clone of commit eb00858 (run record `Release
8.0 from a clean clone`). ``make signoff`` passed all 30 of its steps in 64.2 minutes, its last,
``make faults``, catching 32 of 32 planted faults. ``make release`` gave SIGNOFF PASS with
``--release`` at all three levels in 27.6 minutes. The landing check passed with an
empty HOME on a second clean clone of the same commit (22 of 22 steps in 17.7 minutes, beside the
``make signoff`` run), and alone on e4dc285, the release with its documents (13.3 minutes). The
tile's and the L's figures are release 6.0's, since their layouts are.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scene_convolver_strip``
     - Run
   * - Outline, die area (goal; limit)
     - 4,925.76 x 888.30 um, 4,375,553 um2 (at most 4,376,000; the limit 4,380,000)
     - ``make release``
   * - Setup slack at slow, ``func`` and ``func_150``
     - +0.759, +0.361 ns
     - ``make release``
   * - Hold slack at fast, every mode
     - +0.088 ns
     - ``make release``
   * - The flow's own setup and hold slack, 140 and 150 MHz
     - +0.335 and +0.006 ns, hold +0.031 ns
     - ``make flow-slack``
   * - Power at full load at 150 MHz (goal); ``make power`` at 140 and 150 MHz (goals)
     - 177.15 mW (183.5); 167.46 mW (170.3) and 179.42 mW (183.5)
     - ``make release``, ``make power-goals``
   * - Static IR drop at the 150 MHz workload
     - 0.192% (2.3 mV)
     - ``make release``
   * - DRC, LVS, antennas, detailed routing
     - clean
     - ``make release``
   * - Global routing's end state
     - no gcell edge over the adjusted capacity
     - ``make route-overflow``
   * - Coverage, mutants caught (all, control)
     - 100%, 100%, 93.3%, 80%
     - ``make release``
   * - Own checks
     - floorplan and scan 69 of 69, scan shift of 13,433 flip-flops, the four-state run at 64
       words, views 636 of 636 and the tile's views at the strip's loads 986 of 986 at each corner,
       flat timing 107 of 107, reset assertion in all three modes (worst port +0.388 ns in
       ``func_150``), clock phase 0.162 and 0.146 ns, cell count 13,390, pins 169 against release
       2.0's form and the strip's own reference
     - ``make signoff``

Release 7.0's strip
~~~~~~~~~~~~~~~~~~~

Release 7.0's strip, with 256-word tables, is rebuilt from its release commit, whose design
description of the strip is the L's and whose scripts place the 256-word SRAMs:

.. code-block:: text

   git clone REPOSITORY scene_convolver_7_0
   cd scene_convolver_7_0
   git checkout 952a01d
   make strip-gds NUM_THREADS=8
   make signoff-scene_convolver_strip NUM_THREADS=8

The first make builds the tile too, and gives the strip's GDS of SHA-256 ``79b4dc05...`` (release
7.0, below). Its sign-off configuration reads the strip's limits of the time, so its lock check
fails on ``signoff/scene_convolver_strip.limits.toml``, whose die area limit release 8.0 lowered
(``signoff lock`` on a checkout of 952a01d gave LOCK FAIL naming that file alone), while every
other check runs as it did for release 7.0. The strip's build of that commit was not run again
for release 8.0.

What is not checked
~~~~~~~~~~~~~~~~~~~

Release 7.0's list stands, less the strip's global routing, which now ends with no edge over, and
the reset repair against the reset check, whose figures now name what each rests on (runs, Reset
assertion timing). In addition:

- the table depth is checked at 64 and 256 words only, the two values the design descriptions set;
  other values of ``TABLE_WORDS`` are not rejected at elaboration;
- the L's GDS is not byte for byte release 6.0's (the two SRAM names above);
- the strip's feeder group has +0.006 ns at 150 MHz on the flow's own timing, the smallest margin
  of any group (+0.361 ns at sign-off).

Release 7.0
-----------

Release 7.0 adds the strip derivative, ``scene_convolver_strip``: release 6.0's top level, RTL,
bench and tile in a rectangle of 4,905.60 x 994.14 um, for a chip slot of at most 5,000 x
1,000 um along its south edge (specification, section Strip derivative). The strip has a
floorplan, macro and pin script of its own and shares the rest of the L's flow. Its plan was
reviewed before the layout (`Design review`, section Review of the strip derivative), and its
run record is `Release 7.0: the strip derivative`. The L and the tile are unchanged: release 7.0
rebuilds release 6.0's GDS of both byte for byte.

Release 7.0 is commit 952a01d, and the strip's sign-off record was written at 9d8d00e, whose
layout scripts are the same. The flow changes that came with it:

- a level's files are named after its top module (the strip's are ``scene_convolver.*``), and the
  L and the strip share the tile row, the lookups and the band's top edge;
- the clock tree stage takes the level's own options of the tree builder (the strip keeps its tile
  clock buffer whole), and global routing and the ECO stage the level's own clock layers (the
  strip routes its clock on Metal4 and Metal5);
- the floorplan check holds the spare groups of both tops on the routed layout as well as the
  placed one, and the strip's outline to its slot and to its script's derivation;
- every own check of the L also runs on the strip, and ``make route-overflow`` holds the strip's
  global routing; ``make LEVEL-congestion-image`` draws a level's congestion at global route.

None of these changes the L's or the tile's layout. Each was followed by a rebuild of both whose
final DEF, and so GDS, was unchanged.

.. list-table:: Release 7.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac`` (release 6.0's)
   * - ``scene_convolver.gds``
     - ``c60ecd6b356db9c981e41a4ab17ac6a61954b80a33e9ae7db3505a7fd03aca55`` (release 6.0's)
   * - ``scene_convolver.gds`` of the strip
     - ``79b4dc053916f9bb468daaa7755af4a7e42d5d76a8b294804485d01ff3ad3475``

Signed off
~~~~~~~~~~

All three levels give SIGNOFF PASS in all three modes with every goal met: 29 checks on the tile,
31 on the L and 31 on the strip. We ran ``make signoff`` and ``make release`` on a clean clone of
commit 952a01d (run record `Release 7.0 from a clean clone`). ``make signoff`` passed 35 of its 36
steps in 59.1 minutes. The one that failed is ``route-overflow``, the strip's global routing one
track over the adjusted capacity on one gcell edge, which ``signoff/pending`` lists, so the strip
is not signed off on that item. ``make release`` gave SIGNOFF PASS with ``--release`` at all three levels in 26.1 minutes. The landing check passed with an empty HOME on a
second clean clone of the same commit (21 of 21 steps in 16.8 minutes, beside the ``make signoff``
run), and on b3347b0, the release with its documents (13.9 minutes, alone). The L's and the tile's figures are release 6.0's, since their GDS are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scene_convolver_strip``
     - Run
   * - Outline, die area (goal)
     - 4,905.60 x 994.14 um, 4,876,853 um2 (at most 4,877,000; the slot 5,000,000)
     - ``make release``
   * - Setup slack at slow, ``func`` and ``func_150``
     - +0.807, +0.414 ns
     - ``make release``
   * - Hold slack at fast, every mode
     - +0.082 ns
     - ``make release``
   * - The flow's own setup and hold slack, 140 and 150 MHz
     - +0.403 and +0.099 ns, hold +0.019 ns
     - ``make flow-slack``
   * - Power at full load at 150 MHz (goal); ``make power`` at 140 and 150 MHz (goals)
     - 177.80 mW (183.5); 168.11 mW (170.3) and 180.12 mW (183.5)
     - ``make release``, ``make power-goals``
   * - Static IR drop at the 150 MHz workload
     - 0.175% (2.1 mV)
     - ``make release``
   * - DRC, LVS, antennas, detailed routing
     - clean
     - ``make release``
   * - Global routing's end state
     - 1 gcell edge 1 track over the adjusted capacity, free tracks remaining
     - ``make route-overflow`` (fails, ``signoff/pending``)
   * - Coverage, mutants caught (all, control)
     - 100%, 100%, 93.3%, 80%
     - ``make release``
   * - Own checks
     - floorplan and scan 69 of 69 (outline against the slot and the script, utilization 16.2%,
       spare groups placed and routed), scan shift of 13,438 flip-flops, views 636 of 636 and the
       tile's views at the strip's loads 986 of 986 at each corner, flat timing 107 of 107, reset
       assertion in all three modes (worst port +0.515 ns in ``func_150``), clock phase 0.151 and
       0.169 ns, cell count 13,684, pins 169 against release 2.0's form and the strip's own
       reference; ``route-overflow`` failed
     - ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

Release 6.0's list stands, less the top's spare groups on the routed layout, which the floorplan
check now holds at both tops. The strip's clock trees and its reset assertion are judged by the
same checks as the L's; where the spare cells stand between placement and the tree is not held
(`Verification`, section What is not checked). The layout's own reset repair and the reset check
measure different worst ports, because the layout tool takes the output budgets' reference
register early at capture (`Verification`, section Timing checks of our own).

Known limitations
~~~~~~~~~~~~~~~~~

- The strip's global routing ends one track over the adjusted capacity on one gcell edge, at the
  east end of delay-line copy 1 over the feeder channel. Four attempts moved it without clearing
  it (run record, section The reset and the outline).
- The strip is 0.50 mm2 (11%) larger than the L's own area, because its SRAM stack is 117 um
  taller than the tile row and the L's band, and the band carries nothing in that height. Shorter
  channels or turned SRAMs were not tried.
- The strip's clock tree is 0.5 ns deeper than the L's, and its clock phase margins are 0.151 and
  0.169 ns (the L's 0.170 and 0.182 ns).
- The control port's pins lie on the north edge as Metal3 shapes, which the chip reaches by a
  Metal3 stub across the edge (integration notes, section Strip derivative).
- Those of release 6.0.

Release 6.0
-----------

Release 6.0 adds a speed grade of 150 MHz (``clk`` 6.666 ns, ``cfg_clk`` 13.332 ns) on release
5.0's outline, notch, pins, RTL and function. Both grades are timed on the one layout of each
level: the mode ``func`` at 140 MHz stays the first, ``func_150`` is the new grade, and ``shift``
is unchanged. The functional constraints take the period as a variable and compute the chain,
scan-hop and ``cfg_clk`` figures from it, and the flow closes against 6.666 ns. Release 5.0's
layout missed the grade at both levels, so both were laid out again from synthesis. No RTL change
was needed. The run record is `Release 6.0: the 150 MHz grade`, and the review of the plan is in
`Design review`, section Review of the 150 MHz grade.

Release 6.0 is commit 0d831ba, and its sign-off record was written at a4f3fff, whose layout
scripts are the same. The flow changes that came with it: the tile's spare groups sit on
the specification's grid of four columns by six rows and are fixed once legal, the spare
flip-flops are held once the clock tree is built, the top's reset assertion repair also sizes the
cell that drives each clear, each stage's timing report gives the slack of the level's path
groups, and ``make power`` and the own timing checks run both functional modes.

.. list-table:: Release 6.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac``
   * - ``scene_convolver.gds``
     - ``c60ecd6b356db9c981e41a4ab17ac6a61954b80a33e9ae7db3505a7fd03aca55``

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS in all three modes with every goal met, 29 checks passed on the tile
and 31 on the top. We ran ``make signoff`` and ``make release`` on a clean clone of commit
0d831ba, in 32.7 and 18.4 minutes (run record `Release 6.0 from a clean clone`): all
23 steps of ``make signoff`` passed, every own check among them, and ``make release``
gave SIGNOFF PASS with ``--release`` at both levels. ``signoff/pending`` is empty. Every figure
below comes from that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
     - Run
   * - Outline, die area (goal)
     - 615.36 x 778.68 um, 479,169 um2 (at most 479,200)
     - 3,913.44 x 1,844.64 um, 7,218,888 um2 (at most 7,219,000), the L 4,380,412 um2
     - ``make release``
   * - Setup slack at slow, ``func`` and ``func_150``
     - +0.164, +0.141 ns
     - +0.706, +0.236 ns
     - ``make release``
   * - Hold slack at fast, every mode
     - +0.046 ns
     - +0.095 ns
     - ``make release``
   * - The flow's own setup and hold slack at the kit's current Liberty, 140 and 150 MHz
     - +0.024 and +0.017 ns at both grades
     - +0.406 and +0.084 ns at 140 MHz, +0.032 and +0.084 ns at 150 MHz
     - ``make flow-slack``
   * - Power at full load at 150 MHz, typical corner (goal)
     - 23.41 mW (at most 24.2)
     - 177.42 mW (at most 183.5), tiles and SRAMs included
     - ``make release``
   * - Power by ``make power`` at 140 and 150 MHz (mean of six tiles; goals 23.1 and 24.2 mW,
       170.3 and 183.5 mW)
     - 22.23 mW at 140 MHz, 23.82 mW at 150 MHz
     - 167.73 mW at 140 MHz, 179.71 mW at 150 MHz
     - ``make power-goals``
   * - Static IR drop at the 150 MHz workload
     - 0.273% (3.3 mV)
     - 0.142% (1.7 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - 19 cycles, 2,000 cycles per 1,000 samples
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 90%, 90%
     - 100%, 100%, 93.3%, 80%
     - ``make release``
   * - Pins: form against release 1.0's tile and release 2.0's top, positions against release
       5.0's reference
     - unchanged: 251 pins, 25 south pins at release 1.0's x, 112 chain pairs at one offset
     - unchanged: 169 pins
     - ``make LEVEL-pins`` and their planted faults
   * - Own checks
     - floorplan and scan 29 of 29 (spare distance 138.2 um of 140), scan shift of 1,937
       flip-flops, views 986 of 986 at each
       corner and at the top's loads
     - floorplan and scan 49 of 49, scan shift of 13,424 flip-flops, views 636 of 636, flat timing
       and reset assertion in all three modes (worst port +0.099 ns in ``func_150``), four-state
       run, clock phase (0.170 and 0.182 ns at both grades), cell count
     - ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

Release 5.0's list stands, less the tile's spare distance, which the tile's floorplan check now
holds on the routed tile. The top's spare groups are held to their limits on the placed top only,
and on the routed top one group's extent was 43.8 um against 30 um in a build of commit 7d75e2f
(`Verification`, section What is not checked). The stage slacks of the specification at first
placement come from a scratch session, not from a step of ``make signoff``.

Known limitations
~~~~~~~~~~~~~~~~~

- The top's global routing ended 5 tracks over the adjusted capacity on 4 gcell edges, all with
  free tracks, and detailed routing finished clean (release 5.0 ended at 0).
- The tile's flow setup slack at the kit's current Liberty is +0.024 ns at both grades, on a chain
  output, whose budget does not follow the period.
- The worst SRAM read in ``func_150`` has +0.196 ns at the flow's Liberty, about the margin that
  the specification's budget leaves, so a faster grade needs a change to the read path.
- The top's mutant rates are 93.3% and 80%, below release 3.0's 96.7% and 85%, with the bench
  locked.
- Those of release 5.0, except the clock phase margins and the tile's flow slack, which changed
  as above.

Release 5.0
-----------

Release 5.0 returns to the chip the area that release 4.0 freed, with release 4.0's RTL,
function, latency, throughput, port budgets and power goals. The tile has 204 rows instead of
218, 615.36 x 778.68 um, and starts at 58.1% of its core. The block's lower leg is 52.92 um lower,
and the band, the arm and the notch move south with it, so the bounding box is 3,913.44 x
1,844.64 um and the L 4.38 mm2 (specification, sections Floorplan and Sizes). Both levels were laid
out again from synthesis with release 4.0's settings, ECO stages, port balancing, clock structure,
spare plan and shared ties. The pins keep their names, directions, layers, shapes, sides and order,
and their positions follow the new outlines (`Integration notes`, section Release 5.0 against
release 4.0). The run record is `Release 5.0: area recovery`, and the review of the plan is in
`Design review`, section Release 5.0.

Release 5.0 is commit cecbeb7. Two flow changes came with it: the top's clock tree names its cells,
buffers and inverters, since the tree builder left free kept to buffers alone on the new outline
and missed the unshared trunk's limit, and the top's reset assertion repair keeps a change only
where the repaired path's slack rises. The pins checks compare the form of each level's pins with
release 1.0's tile and release 2.0's top, and their positions with release 5.0's build.

.. list-table:: Release 5.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``7e8b9a6d058375f5cbaef24271947f0c83af13d870836428a72c1e0a93fc9e7d``
   * - ``scene_convolver.gds``
     - ``4c0b7e31c53c0cd8b10c7906ba61e0600f4dde06ce1168646c8f34e733126d22``

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS with every goal met, 29 checks passed on the tile and 31 on the top.
We ran ``make signoff`` and ``make release`` on a clean clone of commit cecbeb7, in
27 and 16.7 minutes (run record `Release 5.0 from a clean clone`): all
19 steps of ``make signoff`` passed, every own check among them, and ``make release``
gave SIGNOFF PASS with ``--release`` at both levels. ``signoff/pending`` is empty. Every figure
below comes from that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
     - Run
   * - Outline, die area (goal)
     - 615.36 x 778.68 um, 479,169 um2 (at most 479,200; release 4.0 511,733)
     - 3,913.44 x 1,844.64 um, 7,218,888 um2 (at most 7,219,000; release 4.0 7,425,987), the L
       4,380,412 um2
     - ``make release``
   * - Starting utilization
     - 58.1% (57.5 to 58.5%; release 4.0 54.3%)
     - drawn by its script
     - ``make scatter_tile-floorplan-check``
   * - Power at full load, typical corner (goal)
     - 21.56 mW (at most 23.1)
     - 163.16 mW (at most 170.3), tiles and SRAMs included
     - ``make release``
   * - Power by ``make power`` (mean of six tiles)
     - 21.97 mW
     - 165.45 mW
     - ``make power``
   * - Setup slack at slow, hold slack at fast
     - +0.136, +0.039 ns
     - +0.500, +0.102 ns
     - ``make release``
   * - The flow's own setup and hold slack at the kit's current Liberty
     - +0.010, +0.050 ns (release 4.0 +0.035 setup)
     - +0.368, +0.092 ns
     - ``make flow-slack``
   * - Static IR drop
     - 0.289% (3.5 mV)
     - 0.119% (1.4 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - 19 cycles, 2,000 cycles per 1,000 samples
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 90%, 90%
     - 100%, 100%, 93.3%, 80%
     - ``make release``
   * - Pins: form against release 1.0's tile and release 2.0's top, positions against release
       5.0's reference
     - 251 pins, 249 signal pins, 25 south pins at release 1.0's x, 112 chain pairs at one offset
     - 169 pins, 167 signal pins
     - ``make LEVEL-pins`` and their planted faults
   * - Own checks
     - floorplan and scan 28 of 28, scan shift of 1,937 flip-flops, views 986 of 986 at each
       corner and at the top's loads
     - floorplan and scan 49 of 49 (spare groups within 19.6 um), scan shift of 13,424
       flip-flops, views 636 of 636, flat timing, reset assertion (worst port +0.438 ns),
       four-state run, clock phase (0.111 and 0.228 ns), cell count
     - ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

Release 4.0's list stands (below). In addition, the pins' new positions are held only to release
5.0's own build, and the tile's spare distance of 140 um is held by no check (`Verification`,
sections Pins of the hand-off views and What is not checked).

Known limitations
~~~~~~~~~~~~~~~~~

- The top's mutant rates are 93.3% and 80%, as in release 4.0, below release 3.0's 96.7% and 85%,
  with the bench locked.
- The clock phase margin between ``clk`` and ``cfg_clk`` is 0.111 ns from ``clk`` to ``cfg_clk``
  and 0.228 ns the other way (release 4.0: 0.120 and 0.144 ns).
- The flow's setup slack at the kit's current Liberty is +0.010 ns at the tile, less than release
  4.0's +0.035 ns.
- The top's clock tree is about 0.2 ns deeper at slow than release 4.0's (registers 2.28 to 2.54
  ns, tile clock pins spread over 0.109 ns of the 0.15 ns allowed).
- Both levels' views and GDS changed, so the chip takes both hand-off sets anew and moves the
  control subsystem, or returns the strip, with the notch.
- Those of release 4.0.

Release 4.0
-----------

This section describes release 4.0 as it stands at its own commit. Release 5.0 supersedes it.

Release 4.0 recovers power at full load in both levels, with the function, latency, throughput,
ports, outlines and pins of release 3.0. The tile changes for the first time since release 1.0.
Its tap line holds its samples in place and writes one entry a period, and each lane sums its
complex products before their register, with one lane total a tile before ``psum_out``. At the
top each transport stage is clocked only at the edge that takes its new sample. Both levels were
laid out again from synthesis with their earlier floorplans, pins, clock structure, spare plan
and shared ties (specification, section Power). The run record is `Release 4.0: power recovery
at full load`, and the review of the power plan is in `Design review`, section Release 4.0.

Release 4.0 is commit a20222b. Five flow changes came with it: the reset assertion repair
shortens a hold repair's delay cell before it upsizes anything, the tile's ECO repairs the hold of
the scan enable pins in the shift mode and centres the chain outputs between their setup and hold
budgets, the tile's hold margins after the tree and on the routes are lower, and the top's spare
groups go into places cleared for them and are held there until detailed placement is done. A
first layout of the release, commit ac77026, passed sign-off at both levels but missed the
release's own target on the tile's flow timing (-0.005 ns) and is replaced by this one (run
record `Release 4.0: power recovery at full load`, section Timing margins).

.. list-table:: Release 4.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``a77b3d221ecd5c8c1a875b6179d9b80d4b4a1157a7dd8926faac7037069ed9fe``
   * - ``scene_convolver.gds``
     - ``2ab52b749c5d394ff2558945cfc3b126f749784370f596f3d60e16a14df340ee``

The first layout's GDS had ``73147dae...`` (tile) and ``1945e048...`` (top).

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS with both power goals met, 29 checks passed on the tile and 31 on the
top. We ran ``make signoff`` and ``make release`` on a clean clone of commit a20222b, in 29.5
and 17.6 minutes (run record `Release 4.0 from a clean clone`): all 18 steps of ``make
signoff`` passed, every own check among them, and ``make release`` gave SIGNOFF PASS with
``--release`` at both levels. ``signoff/pending`` is empty. Every figure below comes from that
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
     - Run
   * - Power at full load, typical corner (goal)
     - 21.76 mW (at most 23.1; release 3.0 25.70)
     - 164.32 mW (at most 170.3; release 3.0 189.22), tiles and SRAMs included
     - ``make release``
   * - Power by ``make power`` (mean of six tiles)
     - 22.19 mW (release 3.0 25.95)
     - 166.72 mW (release 3.0 190.46)
     - ``make power``
   * - Setup slack at slow, hold slack at fast
     - +0.134, +0.044 ns
     - +0.462, +0.090 ns
     - ``make release``
   * - The flow's own setup and hold slack at the kit's current Liberty
     - +0.035, +0.036 ns (release 3.0 +0.004 setup)
     - +0.311, +0.079 ns (release 3.0 +0.436 setup)
     - ``make flow-slack``
   * - Static IR drop
     - 0.225% (2.7 mV)
     - 0.148% (1.8 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - 19 cycles, 2,000 cycles per 1,000 samples
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 90%, 90%
     - 100%, 100%, 93.3%, 80%
     - ``make release``
   * - LEF pins and Liberty pin lists
     - release 1.0's (251 pins, 249 signal pins)
     - release 2.0's (169 pins, 167 signal pins)
     - ``make LEVEL-pins``
   * - Own checks
     - floorplan and scan 27 of 27, scan shift of 1,937 flip-flops, views 986 of 986 at each corner and at the top's loads, pins
     - floorplan and scan 49 of 49 (spare groups within 21.1 um), scan shift of 13,430 flip-flops, views 636 of 636, flat timing, reset assertion (worst port +0.350 ns), four-state run, clock phase (0.120 and 0.144 ns), cell count, pins and their planted fault
     - ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

Release 3.0's list stands (below). In addition, release 4.0's RTL is not compared with release
3.0's by a sequential proof: the gated transport, the tap line and the retimed multiply are judged
by the locked bench, the mutants and each netlist's equivalence with its own RTL (`Verification`,
section What is not checked).

Known limitations
~~~~~~~~~~~~~~~~~

- The top's mutant rates are 93.3% and 80%, below release 3.0's 96.7% and 85%, with the bench
  locked. The two new kinds of survivor are argued in `Verification`, section Results.
- The clock phase margin between ``clk`` and ``cfg_clk`` is 0.120 and 0.144 ns, less than release
  3.0's 0.19 ns each way (`Integration notes`, section Clocks).
- The tile's views changed, so the chip takes both levels' hand-off sets anew.
- Those of release 3.0, except the ring in a tie net, which this layout does not have.

Release 3.0
-----------

Release 3.0 is a base-layer revision of the top level ``scene_convolver``. It keeps release 2.1's
function, -2047 to 2047 in each half of ``m_axis_tdata`` with a value below -2047 leaving as
-2047 and setting ``EVENTS.SATURATED`` (`Scene convolver interface`, section Registers), but the
output stage now saturates to that range itself, so every port leaves its register directly, as
in release 2.0. The top is rebuilt from synthesis with release 2.0's scripts and settings: its
outline, pins and pin order, clock structure, port budgets and spare plan are release 2.0's, and
its LEF pins and Liberty pin lists are the same. The tile ``scatter_tile`` is release 1.0's, byte
for byte. The run record is `Release 3.0: the symmetric range in the output stage`, and the review
of the changed plan is in `Design review`, section Release 3.0.

Release 3.0 is commit 9c88189. Three flow changes came with it, each found on the first
build: the top's spare flip-flops take their scan enable from the port buffer's tree, a ring in a
routed wire is listed and let stand, and the top's ECO stage repairs reset assertion paths.

.. list-table:: Release 3.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds`` (release 1.0's)
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``
   * - ``scene_convolver.gds``
     - ``277a6ef786a9f1ab807b1fc94ee8b637d77c37cdc1eb88d39c2a64ae4965e718``

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS with ``--release``, with nothing open (29 checks passed on the tile,
31 on the top), and ``signoff/pending`` is empty. We ran ``make signoff`` and ``make release`` on
a clean clone of commit 9c88189, in 24.9 and 15.4 minutes (run record
`Release 3.0 from a clean clone`): all 15 steps of ``make signoff`` passed, every own check among
them. Every figure below comes from that build. The tile's figures are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scene_convolver``
     - Run
   * - Setup slack at slow, hold slack at fast
     - +0.468, +0.101 ns
     - ``make release``
   * - Clock insertion delay at slow and skew, all registers
     - 2.58 to 2.96 ns, 0.39 ns
     - fill stage
   * - Logic cells, and cells over all levels
     - 8,116, and 109,948 over all levels
     - ``make release``
   * - Placed standard cells without fill (spare and tie cells among them)
     - 13,111 (1,441 spare with their ties, 184 tie)
     - ``make cell-count``
   * - Power at full load, typical corner
     - 189.22 mW, tiles and SRAMs included
     - ``make release``
   * - Static IR drop
     - 0.162% (1.9 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 96.7%, 85%
     - ``make release``
   * - Views against extracted timing, 50 ps or 3%
     - 636 of 636 arcs at each corner (the tile's 986 also at the top's loads)
     - ``make LEVEL-model-check``
   * - LEF pins and Liberty pin lists against release 2.0's
     - the same 169 pins and 167 signal pins
     - ``make scene_convolver-pins``
   * - Flat timing against timing by the tile views, slow, typical and fast, both modes
     - agree on every path both time
     - ``make flat-timing``
   * - Reset assertion through the clear arcs, slow, typical and fast, both modes
     - met at every register, SRAM pin and port (worst port +0.522 ns); 679 paths out of the
       tiles, every receiver held
     - ``make reset-timing``
   * - Scan shift through every chain
     - 4 chains, 14,955 flip-flops (131 spare flip-flops among them)
     - ``make scene_convolver-scan-sim``
   * - Floorplan and scan targets, spare distance by unit
     - 49 of 49
     - ``make scene_convolver-floorplan-check``
   * - No control output unknown after reset, four-state
     - passed
     - ``make xprop``
   * - Clock pin phase margins (hold at fast)
     - 0.193 ns ``clk`` to ``cfg_clk``, 0.193 ns back
     - ``make scene_convolver-clock-phase``

What is not checked
~~~~~~~~~~~~~~~~~~~

The sign-off command leaves out what it left out for release 2.0 (below), with 111 of 7,375
compare points of the top resting on 20,000 random cycles. A stricter copy of the kit's antenna deck, run by hand on the top's GDS of
the release build, found no marker. Our own checks now
cover reset assertion paths that leave a tile, and reset assertion and flat timing at the typical
corner and in the shift mode. What they still leave out is in `Verification`, section What is
not checked: endpoints that a reset holds are listed but not judged, paths through a latch are
followed one latch deep for setup, and flat timing at typical and in the shift mode is compared
with the tile views only. The output registers' slack before and after the change was read in a
session run by hand (run record, section The output stage's slack).

Known limitations
~~~~~~~~~~~~~~~~~

- Those of release 2.0, except the port timing of release 2.1.
- The router left a ring in the wire of one tie net (``net4475``) at two neighbouring pins of
  delay-line SRAM 0. It joins nothing new and opens nothing, and sign-off's routing and LVS
  checks pass it.
- The ``cfg_clk`` registers are clocked 0.32 ns before the mean of the top's ``clk`` registers at
  slow, where release 2.0's were 0.09 ns after (`Integration notes`, section Clocks). The phase
  margin between the two clock pins is 0.19 ns each way.
- The spare groups were placed again, so no change prepared on release 2.0's groups applies.

Release 2.1
-----------

This section describes release 2.1 as it stands at its own commit, where the files and targets
that it names are. Release 3.0 supersedes it.

Release 2.1 gives the output a symmetric range, -2047 to 2047 in each half of ``m_axis_tdata``:
a value below -2047 now leaves as -2047 and sets ``EVENTS.SATURATED`` (`Scene convolver
interface`, section Registers). It is a metal-only change on release 2.0's routed top, made by
``eco/symmetric/layout.tcl`` from 36 spare cells of the output stage's groups, with no cell added,
removed, moved or resized. Metal1 to Metal5 and Via1 to Via4 changed, and every base layer is
release 2.0's. The RTL, bench and document changes are the patches in ``eco/symmetric``, which make
applies to a copy of the sources, so main still builds release 2.0's layout. The tile is release
1.0's. The run record is `Release 2.1 change: the symmetric output range`, and the review of the
change is in `Design review`, section Review of release 2.1.

Release 2.1 is commit 92f18c9. Its sign-off configuration is
``signoff/scene_convolver_symmetric.toml``, which includes the top's locked limits, freezes
release 2.0's final top but for the listed spare cells and connections, and has goals of no cell
added, removed, moved or resized. The hand-off set of the changed top is
``build/handoff/scene_convolver_symmetric``.

.. list-table:: Release 2.1 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds`` (release 1.0's)
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``
   * - ``scene_convolver.gds`` of release 2.1
     - ``ec1e9c2e898895193bbb8ea597d39783e634c3952f552ac9b5e20d01d04bb650``
   * - ``scene_convolver.gds`` of release 2.0, which main still builds
     - ``0202606d65ccc49f405e25f876fb2a942980fd09004baf942b52cf925e19c8e7``

Signed off
~~~~~~~~~~

The changed top gives SIGNOFF PASS with ``--release`` (32 checks), as do the tile (29) and
release 2.0's top (31). We ran ``make signoff`` and ``make release`` on a clean clone of commit
92f18c9 (run record `Release 2.1 from a clean clone`). ``make signoff`` passed 24 of its 25 steps
in 43.9 minutes, with SIGNOFF PASS for all three levels, and ``make release`` gave SIGNOFF PASS
with ``--release`` for all three in 26.7 minutes. One own check fails on the changed top, reset assertion timing, which stands open in ``signoff/pending``: in the cycle
where ``rst_n`` asserts, bits 0 and 12 of ``m_axis_tdata`` settle 0.605 and 0.470 ns after their
3.2 ns output budget at slow. A metal-only change cannot meet it (run record, section Attempts).
Figures of the changed top from that build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 top
     - Run
   * - Setup slack at slow, hold slack at fast
     - +0.547, +0.088 ns (the change's own paths +1.253 ns and more)
     - ``make release``
   * - Frozen against release 2.0's final top
     - base layers, netlist but for 37 listed changes, placement, clock tree, ports, pins, pin
       order, outline; 0 cells added, removed, moved or resized
     - ``make release``
   * - Power at full load, static IR drop
     - 189.46 mW, 0.126%
     - ``make release``
   * - DRC, LVS, antennas, routing, equivalence with the patched RTL
     - clean, proved
     - ``make release``
   * - Latency, throughput, coverage, mutants (all, control)
     - 19 cycles, 2,000, 100% and 100%, 96.7% and 85%
     - ``make release`` (patched bench)
   * - Views against extracted timing
     - 636 of 636 arcs at each corner, worst 6.5 ps
     - ``make eco-symmetric-model-check``
   * - LEF pins and Liberty pin lists against release 2.0's
     - the same 169 pins and 167 signal pins
     - ``make eco-symmetric-pins``
   * - Flat timing against timing by the tile views
     - agree on every path both time, slow and fast
     - ``make eco-symmetric-flat-timing``
   * - Reset assertion through the clear arcs
     - missed at ``m_axis_tdata[0]`` and ``[12]`` (-0.605 and -0.470 ns at slow), met elsewhere
     - ``make eco-symmetric-reset-timing`` (open)
   * - Scan shift, floorplan and scan targets, four-state run, cell count
     - 14,962 flip-flops; 49 of 49; passed; 13,362 placed cells, 36 of the spares in use
     - ``make eco-symmetric-scan-sim``, ``-floorplan-check``, ``-xprop``, ``-cell-count``
   * - Clock pin phase margins (hold at fast)
     - 0.130 ns ``clk`` to ``cfg_clk``, 0.242 ns back
     - ``make eco-symmetric-clock-phase``

What is not checked
~~~~~~~~~~~~~~~~~~~

Everything that release 2.0 leaves out, and in addition:

- The reset assertion miss above stands open.
- The new gates' glitches at the port between edges are not judged. Static timing covers the
  settled value.
- The spare cost figures of the record come from one change, on nets with 2 ns of slack.

Known limitations
~~~~~~~~~~~~~~~~~

- Those of release 2.0.
- Bits 0 and 12 of ``m_axis_tdata`` leave about 0.9 ns later than the other bits (1.25 ns of
  the output budget left), and late in the cycle where ``rst_n`` asserts.
- The delay cells that drove those two ports stay in place with their outputs open.
- The output register still saturates to -2048. A later base-layer revision would put the
  symmetric range into the output stage's arithmetic, as the patched RTL does not.

Release 2.0
-----------

This section describes release 2.0 as it stands at its own commit. Release 3.0 supersedes it.

Release 2.0 is a base-layer revision of the top level ``scene_convolver``. The ``SATURATED``
flag of ``EVENTS``, which release 1.1 added as a change on release 1.0's layout, is now part of
the RTL (`Scene convolver interface`, section Registers). The top is rebuilt from synthesis with
spare cells placed by unit, so that a later metal-only change finds a group within 90 um of any
register, and with shared tie cells. The tile ``scatter_tile`` is release 1.0's, byte for byte.
The top's outline, pins and pin order, clock structure and port budgets are those of release 1.0.
The run record is `Release 2.0: base-layer revision of the top`, and the review of the changed
plan is in `Design review`, section Review of release 2.0.

Release 2.0 is commit c473133. Its layout is that of commit b2f7e27, whose build gave the same
GDS, and the top's recorded sign-off figures were renewed at commit f7f325f.

.. list-table:: Release 2.0 GDS
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds`` (release 1.0's)
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``
   * - ``scene_convolver.gds``
     - ``0202606d65ccc49f405e25f876fb2a942980fd09004baf942b52cf925e19c8e7``

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS with ``--release``, with nothing open (29 checks passed on the tile,
31 on the top). We ran ``make signoff`` and ``make release`` on a clean clone of commit c473133,
in 24 and 13.3 minutes (run record `Release 2.0 from a clean clone`): all 12 steps of ``make
signoff`` passed, every own check among them. Every figure below comes from that build.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
     - Run
   * - Setup slack at slow (functional mode, the worse of the two)
     - +0.125
     - +0.547
     - ``make release``
   * - Hold slack, slow and fast, both modes
     - +0.040 (shift, fast)
     - +0.088 (functional, fast)
     - ``make release``
   * - Clock insertion delay at slow and skew
     - 1.24 ns, 0.107 ns
     - 2.66 ns, 0.202 ns (own registers)
     - ``make release``
   * - Logic cells, and cells over all levels
     - 16,972
     - 8,192, and 110,024 over all levels
     - ``make release``
   * - Placed standard cells without fill (spare and tie cells among them)
     - 20,069 (240)
     - 13,362 (1,518 spare, 183 tie)
     - ``make cell-count``
   * - Power at full load, typical corner
     - 25.7 mW
     - 189.39 mW, tiles and SRAMs included
     - ``make release``
   * - Static IR drop
     - 0.27% (3.2 mV)
     - 0.126% (1.5 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - the same
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 86.7%, 80%
     - 100%, 100%, 96.7%, 85%
     - ``make release``
   * - Views against extracted timing, 50 ps or 3%
     - 986 of 986 arcs at each corner
     - 636 of 636 arcs at each corner
     - ``make LEVEL-model-check``
   * - Flat timing against timing by the tile views
     - (none)
     - agree on every path both time, slow and fast
     - ``make flat-timing``
   * - Reset assertion through the clear arcs, slow and fast
     - met
     - met
     - ``make reset-timing``
   * - Scan shift through every chain
     - 4 chains, 2,193 flip-flops
     - 4 chains, 14,962 flip-flops (138 spare flip-flops among them)
     - ``make LEVEL-scan-sim``
   * - Floorplan and scan targets, spare distance by unit
     - 27 of 27
     - 49 of 49, largest distance 79.9 um (limit 90)
     - ``make LEVEL-floorplan-check``
   * - No control output unknown after reset, four-state
     - (none)
     - passed
     - ``make xprop``

What is not checked
~~~~~~~~~~~~~~~~~~~

Everything that release 1.0 leaves out (below), and in addition:

- No metal-only change was built on the new spares, so their reach is argued from the distances
  and one release 1.1 measurement, not shown on a layout. Release 2.1 has since built one and
  measured it.
- The comparison of the top's LEF pins and Liberty pin list with release 1.0's was a script run
  by hand (run record, section Pins and views against release 1.0). They agree.
- An event on the clearing edge of an ``EVENTS`` clear, and a write in progress when
  ``cfg_rst_n`` is asserted: the interface leaves both outcomes free, so the bench judges neither.

Known limitations
~~~~~~~~~~~~~~~~~

- Those of release 1.0 below, except the last: the top's spare cells now lie within 90 um of
  every register of their unit.
- New cells of a later ECO at the top still get no diode beside the tile inputs.
- The spare groups add 1,518 cells to the top (11% of its placed cells), most of them tie-held
  gates that draw only leakage.

Rebuilding releases 1.0 to 5.0
------------------------------

Main builds release 6.0 only. Each earlier release is rebuilt from its own commit, whose RTL,
scripts and sign-off configurations are those of the release:

.. code-block:: text

   git clone REPOSITORY scene_convolver_5_0
   cd scene_convolver_5_0
   git checkout cecbeb7
   make signoff NUM_THREADS=8
   make release NUM_THREADS=8

The testbench is locked from release 4.0 on, to release 3.0's ``tb/``, and sign-off's lock check
compares the checkout's bench files with the locked ones. The commits of releases 3.0 and 4.0
have those files and pass it. A commit older than release 3.0 has an earlier bench, so its sign-off fails the
lock check on its bench files, while every other check runs as it did for that release. The
locked limits gained the mode ``func_150`` and release 5.0's outline goals with release 6.0, so
every commit before release 6.0, release 5.0's cecbeb7 among them, also fails the lock check on
its two ``signoff/*.limits.toml`` files (``signoff lock`` on a checkout of cecbeb7 gave LOCK FAIL
naming exactly those two), while its other checks are those of its release.

.. list-table:: Commits that rebuild each release
   :header-rows: 1

   * - Commit
     - Builds
     - Clean-clone record
   * - cecbeb7
     - release 5.0
     - `Release 5.0 from a clean clone`: 27 and 16.7 minutes
   * - a20222b
     - release 4.0 (its pins check compares both levels' pins, positions included, with release
       1.0's tile and release 2.0's top)
     - `Release 4.0 from a clean clone`: 29.5 and 17.6 minutes
   * - 9c88189
     - release 3.0 (the tile is release 1.0's)
     - `Release 3.0 from a clean clone`: 24.9 and 15.4 minutes
   * - 92f18c9
     - release 2.0's tile and top, and the release 2.1 change on that top (``eco/symmetric``,
       ``signoff/scene_convolver_symmetric.toml``)
     - `Release 2.1 from a clean clone`: 43.9 and 26.7 minutes
   * - c473133
     - release 2.0, with its hand-off set as released (92f18c9 builds the same GDS, but its top's
       Liberty views time each gate input alone)
     - `Release 2.0 from a clean clone`: 24 and 13.3 minutes
   * - e19376a
     - release 1.0's tile and top, and the release 1.1 change on that top (``eco/saturation``,
       ``signoff/scene_convolver_saturation.toml``)
     - `Release 1.1 from a clean clone`: 38 and 25.0 minutes
   * - 16119ac
     - release 1.0
     - `Release 1.0 from a clean clone`: 17.3 and 10.7 minutes

The minutes are those of ``make signoff`` and ``make release`` on 15 cores. The thread count is
part of the recipe, since the layout tools repeat a run exactly only at a fixed count. Each
build's GDS must match the SHA-256 below. The clean-clone build of 92f18c9 is the record for
releases 2.0 and 2.1, and during the release 2.0 work a clean clone of e19376a was rebuilt this
way and matched releases 1.0 and 1.1 (run record `Release 2.0 from a clean clone`, section
Releases 1.0 and 1.1 rebuilt).

.. list-table:: GDS of the earlier releases
   :header-rows: 1

   * - File
     - Release
     - SHA-256
   * - ``scatter_tile.gds``
     - 1.0 to 3.0
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``
   * - ``scene_convolver.gds``
     - 1.0
     - ``f2cfa3762fb575e75a5b5c830bf2fc17e27a447d0bbe9cbe79040403b6689caa``
   * - ``scene_convolver.gds``
     - 1.1
     - ``b0c7fe7f362e0e484d558dd656b15191cbf142acc1be8a36af5a474b88055397``
   * - ``scene_convolver.gds``
     - 2.0
     - ``0202606d65ccc49f405e25f876fb2a942980fd09004baf942b52cf925e19c8e7``
   * - ``scene_convolver.gds``
     - 2.1
     - ``ec1e9c2e898895193bbb8ea597d39783e634c3952f552ac9b5e20d01d04bb650``
   * - ``scene_convolver.gds``
     - 3.0
     - ``277a6ef786a9f1ab807b1fc94ee8b637d77c37cdc1eb88d39c2a64ae4965e718``
   * - ``scatter_tile.gds``
     - 4.0
     - ``a77b3d221ecd5c8c1a875b6179d9b80d4b4a1157a7dd8926faac7037069ed9fe``
   * - ``scene_convolver.gds``
     - 4.0
     - ``2ab52b749c5d394ff2558945cfc3b126f749784370f596f3d60e16a14df340ee``
   * - ``scatter_tile.gds``
     - 5.0
     - ``7e8b9a6d058375f5cbaef24271947f0c83af13d870836428a72c1e0a93fc9e7d``
   * - ``scene_convolver.gds``
     - 5.0
     - ``4c0b7e31c53c0cd8b10c7906ba61e0600f4dde06ce1168646c8f34e733126d22``

Release 1.1
-----------

This section describes release 1.1 as it stands at its own commit, where the files and targets
that it names are. Release 2.0 supersedes it.

Release 1.1 is commit e19376a. It adds the sticky ``SATURATED`` flag as bit 4 of ``EVENTS``, set on the ``clk`` edge
after an output sample whose I or Q the output stage saturated. It is a change on release 1.0's
routed and filled top level. The tile, the RTL in ``rtl/``, the bench in ``tb/`` and the
scripts of release 1.0 stay as they were, and ``make`` still builds release 1.0 byte for byte. Two
hand-off scripts gained an option that only the change uses (the corners at which the constraints
are resolved, and the manifest's title), and release 1.0's hand-off files are unchanged. The
change's RTL, bench and document edits are the patches in ``eco/saturation/``, which ``make
eco-saturation-src`` applies to a copy in ``build/eco/saturation/src``, and the layout change is
``eco/saturation/layout.tcl`` on release 1.0's ``final.odb``. The interface and specification of
release 1.1 are the patched copies; they mark what is new in 1.1. The run record is `Release 1.1
change: the SATURATED flag`.

The change was meant to be metal-only, from the spare cells. The saturation mark has to be
captured on the same edge as the output register, and the nearest spare group lies 600 um from the
output stage, so four metal-only attempts missed setup by 0.29 to 0.59 ns. A fifth approach, the
flag set one edge later straight from the held pair sum, would have loaded the output register's
inner nets past their slack (down to -1.81 ns) and was not built. The mark's register and
three gates are therefore new cells beside the output stage, in room taken from seven fill cells,
and the rest (five buffers along the band and up the arm, the flag and its set and clear, the read
path) is made from 15 spare cells of groups 2, 4, 6, 8, 12, 14 and 15. The configuration's goal
of no added cell is missed and stands in ``signoff/pending``.

``make signoff`` builds both releases and runs the sign-off of ``scatter_tile``,
``scene_convolver`` and ``scene_convolver_saturation`` and the own checks on both tops. ``make
release`` runs the release bars on all three. The changed top's hand-off folder is
``build/handoff/scene_convolver_saturation``, with the list of changed masks and the change log.
Its constraints refer the port budgets to the register nearest the mean clock arrival at slow and
fast together, while release 1.0's chose at slow alone. The budgets are the same.

A first cut of release 1.1, commit 0085bcd, had the same layout and GDS, but its hand-off
constraints chose the reference register at slow alone. With the mark's register added that
choice fell on a register 63 ps off the mean at fast, and flat timing of the changed top missed
its comparison with the change's own run there by 23 ps over the limit. Commit e19376a replaces it.

.. list-table:: Release 1.1 GDS (``scatter_tile.gds`` is release 1.0's)
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scene_convolver.gds`` of release 1.1
     - ``b0c7fe7f362e0e484d558dd656b15191cbf142acc1be8a36af5a474b88055397``

Sign-off
~~~~~~~~

The tile's sign-off stands for both tops. The changed top passes every check of the sign-off
command but the goal of no added cell, so its verdict is SIGNOFF OPEN, and its release bars fail on
that open item alone. Release 1.1 is therefore not signed off. We ran ``make signoff`` and ``make
release`` on a clean clone of commit e19376a, in 38 and 25.0 minutes (run record
`Release 1.1 from a clean clone`): all 19 steps of ``make signoff`` passed, and the release bars
passed on the tile and the top and failed on the changed top's open goal. The figures below come
from that build and equal those of the sign-off run recorded in ``runs/signoff.csv`` (commit
813b455).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Run
   * - Setup slack at slow, hold slack at fast
     - +0.514, +0.067 (release 1.0's worst paths)
     - sign-off of ``scene_convolver_saturation``
   * - The change's own paths, flow timing: mark path, mark to flag, flag clear (setup, hold)
     - +0.252, +3.857, +4.016 and +0.217
     - ``make eco-saturation``
   * - Cells added, removed, moved, nets routed again
     - 4, 0, 0, 45
     - sign-off, frozen check
   * - Logic cells, over all levels
     - 8,192, 110,024
     - sign-off
   * - Power at full load, static IR drop
     - 188.11 mW, 0.126%
     - sign-off
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 96.7%, 85%
     - sign-off (eleven bench runs with ``test=saturation``)
   * - DRC, LVS, antennas, routing, equivalence with the patched RTL's synthesis
     - clean, equal
     - sign-off
   * - Changed masks
     - Metal1 to Metal5, Via1 to Via4, and Activ, GatPoly, Cont, NWell, pSD at the new cells
     - ``changed_masks.txt``
   * - Own checks on the changed top: floorplan and scan, scan shift, block views, flat timing,
       reset assertion, four-state run
     - all pass; flat, model-based and the change's own timing agree exactly (fast setup
       0.967 ns)
     - ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

Everything that release 1.0 leaves out, and in addition:

- The flag's register is a spare scan flip-flop left off the chains, so scan leaves the flag, its
  set and clear gates, the five buffers and the flag input of the read multiplexer untested
  (`Integration notes`, section Release 1.1 change).
- An event on the clearing edge of a ``SATURATED`` clear: the port allows either outcome, so the
  bench would pass a design in which the clear wins.
- The frozen check names no tie net and no fill cell, so the tie nets that the spare inputs left and
  the fill cells at the new cells are listed in the run record, not in the check.

Known limitations
~~~~~~~~~~~~~~~~~

- Not metal-only: the base layers change at the output stage, and the chip's fill must be redone
  over the block.
- The top's spare groups are too far from the output stage for a path that ends on the output
  register's edge. A later change there will meet the same limit.
- The hand-off constraints of release 1.1 name other reference registers than release 1.0's, so
  the chip must take them with the changed top's netlist and parasitics, not keep release 1.0's.

Release 1.0
-----------

This section describes release 1.0 as it stands at its own commit.

Release 1.0 hands the scene convolver to chip integration: the top level ``scene_convolver`` on
IHP SG13G2 at 140 MHz, with six instances of the hardened ``scatter_tile`` (eight scatterers
each, 48 in all), the five SRAMs of the delay line and the scene tables, and the views of both
levels. Release 1.0 is commit 16119ac, which added this record, and its RTL is the one frozen at
commit 023e2f1. The layout that it builds equals that of commit 6a74684 byte for byte.

``make signoff`` builds both levels from a clean checkout to GDS, writes the hand-off set and runs
the sign-off of both levels and our own checks. ``make release`` then runs the sign-off command
again with its release bars (``--release``), the tile first, since the top's check of its levels
reads the tile's run. The hand-off set of each level is in ``build/handoff/LEVEL``. It holds the
GDS, the abstract LEF, Liberty at slow, typical and fast, the netlist with and without supplies,
SPEF at the three extraction corners, the SDC of the functional and the shift mode, and a
manifest with the SHA-256 of each file and the commit it was built from.

The release GDS, as ``make`` builds it from commit 16119ac or any later commit that keeps its
sources and scripts, has these SHA-256 sums, so that a rebuild can be compared without this
repository's history:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``
   * - ``scene_convolver.gds``
     - ``f2cfa3762fb575e75a5b5c830bf2fc17e27a447d0bbe9cbe79040403b6689caa``

Signed off
~~~~~~~~~~

Both levels give SIGNOFF PASS with ``--release``, with nothing open (29 checks passed on the
tile, 31 on the top). We ran ``make signoff`` and ``make release`` on a clean clone of commit
16119ac, in 17.3 and 10.7 minutes, and every figure below comes from that build, from the two
release runs unless another step is named. The run record is `Release 1.0 from a clean clone`,
with the verdict lines and each check's notes. Slack is in ns, with 5% OCV derates and 0.2 ns
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
     - Run
   * - Setup slack at slow (functional mode, the worse of the two)
     - +0.125
     - +0.514
     - ``make release``
   * - Hold slack, slow and fast, both modes
     - +0.040 (shift, fast)
     - +0.067 (functional, fast)
     - ``make release``
   * - Clock insertion delay at slow and skew
     - 1.24 ns, 0.107 ns
     - 2.77 ns, 0.180 ns (own registers)
     - ``make release``
   * - Logic cells, and cells over all levels
     - 16,972
     - 8,113, and 109,945 over all levels
     - ``make release``
   * - Cell area, die area (um2)
     - 314,610, 511,733
     - 215,449, 7,425,987
     - ``make release``
   * - Power at full load, typical corner
     - 25.7 mW
     - 188.08 mW, tiles and SRAMs included
     - ``make release``
   * - Static IR drop
     - 0.27% (3.2 mV)
     - 0.126% (1.5 mV)
     - ``make release``
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - ``make release``
   * - Latency at zero delay, throughput
     - 19 cycles, 2,000 cycles per 1,000 samples
     - the same
     - ``make release`` (bench ``test=workload``)
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100%, 100%, 86.7%, 80%
     - 100%, 100%, 96.7%, 85%
     - ``make release``
   * - Views against extracted timing, 50 ps or 3%
     - 986 of 986 arcs at each corner
     - 636 of 636 arcs at each corner
     - ``make LEVEL-model-check`` in ``make signoff``
   * - Flat timing against timing by the tile views
     - (none)
     - agree on every path both time, slow and fast
     - ``make flat-timing`` in ``make signoff``
   * - Reset assertion through the clear arcs, slow and fast
     - met
     - met, +0.123 ns worst
     - ``make reset-timing`` in ``make signoff``
   * - Scan shift through every chain
     - 4 chains, 2,193 flip-flops
     - 4 chains, 14,822 flip-flops
     - ``make LEVEL-scan-sim`` in ``make signoff``
   * - Floorplan and scan targets
     - 27 of 27
     - 32 of 32
     - ``make LEVEL-floorplan-check`` in ``make signoff``
   * - No control output unknown after reset, four-state
     - (none)
     - passed
     - ``make xprop`` in ``make signoff``

What is not checked
~~~~~~~~~~~~~~~~~~~

The sign-off command states what each check leaves out. For this release it left out the
following:

- Metal and Activ density. Fill is left to the chip (`Integration notes`, section Metal fill and
  density).
- The kit's extra DRC rules, which the release bars do not run on a design of over 10,000 cells.
- Some LEF58_ENCLOSURE rules, which the router's own checker skips. Nets with a non-default rule
  were held to the LEF's spacing, not to the rule's.
- The inside of the SRAMs and, at the top, the inside of the tiles in DRC and LVS. The tiles pass
  both in their own run.
- The scan outputs in the equivalence checks, which compare with ``scan_en`` at 0 only. The scan
  shift simulation stands in for the chains.
- A full proof of the RTL against the netlist: 275 of 6,687 compare points of the tile and 110 of
  7,369 of the top rest on 20,000 random cycles.
- Glitch power, since activity comes from a simulation without cell delays. IR drop is static,
  with ideal supplies at the pins.
- The SPEF corners: the kit's extraction rules are nominal, and the command takes 1.12 and 0.88
  times their capacitance as the maximum and minimum.
- The shift mode in the crossings check, which shifts scan chains only.

A stricter copy of the kit's antenna deck, run by hand on both GDS of the release build, found no
marker. Our own checks leave out reset assertion paths that leave a tile (only the receivers' reset
is checked), reset assertion at the typical corner and in the shift mode, and flat timing at the
typical corner and in the shift mode. `Verification` (section What is not checked) lists the rest,
the surviving mutants among them.

Not done
~~~~~~~~

- Tie sharing. Repair gives each tied SRAM and tile pin a tie cell of its own, 1,201 at the top
  (`Placed cells by class`). Sharing ties within a short distance and the cell's fan-out limit
  would change the released layout, which the ECO of release 1.1 starts from, so it was left out.

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off times the cells with the flow platform's older copy of the kit's standard-cell
  Liberty, which has no pin-capacitance ranges. The kit's current files read 40 to 60 ps slower
  on the worst paths. The flow and our own checks use the kit's files, and the tile's slack
  against its port budgets is only +0.004 ns there.
- The reset input budget is 1.0 ns, against 3.0 ns in the first plan, and ``clk`` and
  ``cfg_clk`` may differ by about 0.16 ns at the block's pins. Both are requirements on the chip
  (`Integration notes`, sections Clocks and Resets).
- The SRAMs' BIST ports are tied off. The tables are tested over AXI4-Lite and the delay line
  through a scene of one scatterer (`Integration notes`, section Memory test).
- A metal-only change with the spare cells has not been tried. New cells of a later ECO at the
  top get no diode beside the tile inputs.
