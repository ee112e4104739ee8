# Scene convolver

The scene convolver is the echo generator of an automotive radar target generator. It takes the
radar sensor's chirp as 70 MS/s complex baseband over AXI4-Stream and returns the sum of 48
delayed, Doppler-shifted and scaled copies of it, one for each scatterer of a scene that the host
loads over AXI4-Lite. It is hardened on IHP SG13G2 at 140 MHz, with a 150 MHz speed grade timed
on the same layout, as two levels: `scatter_tile`, which holds eight scatterers and is placed six
times, and the top level `scene_convolver`, which holds the delay line, the six feeders, the scene
tables, the control port and the output stage. The top comes in two outlines from one RTL and one
tile: the L (level `scene_convolver`) and the strip derivative (level `scene_convolver_strip`), a
rectangle for a chip slot of at most 5,000 x 1,000 um along the die's south edge, whose scene
tables hold 64 words instead of 256 (the top's parameter `TABLE_WORDS`, set by a define in the
strip's design description).

<img src="doc/images/scene_convolver.png" width="400" alt="Routed scene_convolver, the L"> <img src="doc/images/scene_convolver_strip.png" width="480" alt="Routed scene_convolver_strip">

Left, the L (3.91 x 1.84 mm bounding box, notch at the north-east), drawn from the layout of
release 6.0 (commit 0d831ba), which release 8.0 rebuilds with two SRAM instances renamed: the six
tiles sit in the lower leg, the five SRAMs in the arm. Right, the strip (4.93 x 0.89 mm), drawn
from the layout of release 8.0 (commit ecc3679): the SRAM stack at the west end, the tiles in the
L's row east of it.

## Targets and results

### The L and the tile (release 6.0, rebuilt by release 8.0)

Release 6.0: both levels pass the whole sign-off (SIGNOFF PASS) in all three modes, `func`
(140 MHz), `func_150` (150 MHz) and `shift`, with every goal met, every own check passes, and
`signoff/pending` is empty. Every figure of the table comes from one build, that of release 6.0
(commit 0d831ba) on a clean clone, unless the row names another run. Release 8.0's clean clone
(commit eb00858) rebuilt both with the same figures: the tile's GDS byte for byte, the L's with its
two scene-table SRAM instances renamed. "Sign-off" in the last
column is the release run of each level (`make release`), whose report excerpts are in
[runs/signoff/](runs/signoff) (release 8.0's). The other runs named there are steps of `make signoff`, `make
power`, benches of the sign-off run, or stage logs of the same build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Tile outline (die area) | 479,200 um2 (511,800 at RTL freeze) | 479,169 um2, 615.36 x 778.68 um (release 5.0's) | tile sign-off |
| Block outline (bounding box of the L) | 7,219,000 um2 (7,426,000 at RTL freeze) | 7,218,888 um2, 3,913.44 x 1,844.64 um (release 5.0's) | top sign-off |
| Block area (the L) | | 4,380,412 um2, 4.38 mm2 | specification, section Sizes |
| Tile starting utilization | 58% (57.5 to 58.5%) | 58.1% | tile floorplan, `make scatter_tile-floorplan-check` |
| Core clock at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty, 140 MHz (`func`) | 7.142 ns | setup slack +0.164 ns (tile), +0.706 ns (top) | sign-off of each level |
| The same, 150 MHz (`func_150`, `cfg_clk` 13.332 ns) | 6.666 ns | setup slack +0.141 ns (tile), +0.236 ns (top); release 5.0's layout missed by 0.175 ns | sign-off of each level, [runs](runs/release-6.0-grade.rst) |
| Hold at slow and fast, every mode | 0 ns | +0.046 ns (tile), +0.095 ns (top) | sign-off of each level |
| The flow's own setup and hold slack at the kit's current standard-cell Liberty, 140 MHz | zero or above | setup +0.024 ns, hold +0.017 ns (tile), +0.406 and +0.084 ns (top) | `make flow-slack` |
| The same, 150 MHz | zero or above | setup +0.024 ns, hold +0.017 ns (tile), +0.032 and +0.084 ns (top) | `make flow-slack` |
| Power at full load, 150 MHz, tile (typical corner, the bench's sustained workload at 6.666 ns) | 24.2 mW | 23.41 mW | tile sign-off; `make power` 23.82 mW (mean of six instances, 22.91 to 24.64) |
| Power at full load, 150 MHz, block with six tiles and five SRAMs | 183.5 mW | 177.42 mW | top sign-off; `make power` 179.71 mW |
| Power at full load, 140 MHz (workload at 7.142 ns), tile and block | 23.1 mW, 170.3 mW | 22.23 mW (mean of six, 21.39 to 23.00), 167.73 mW (release 5.0 21.97 and 165.45) | `make power-goals` |
| Latency at zero delay, every scatterer and tile | 21 cycles | 19 cycles | bench `test=workload` |
| Throughput | 2,000 cycles per 1,000 samples | 2,000 | bench `test=workload` |
| Tile clock insertion delay | 2.7 ns | 1.34 ns mean at slow | tile sign-off |
| Tile clock skew | 0.5 ns | 0.14 ns | tile sign-off |
| Block clock insertion delay, all registers | 4.6 ns | 2.50 to 2.68 ns at slow | top clock tree report after fill |
| Block clock skew, all registers | 0.8 ns | 0.18 ns | top clock tree report after fill |
| Spread of the tile clock pins | 0.15 ns | 0.037 ns | top clock tree report after fill |
| Clock phase margin between `clk` and `cfg_clk`, both grades | stated | 0.170 ns (`clk` to `cfg_clk`) and 0.182 ns at 140 and at 150 MHz, both set by hold at fast (release 5.0 0.111 and 0.228) | `make scene_convolver-clock-phase` |
| Channels between tiles | 30 um | 20.16 um | top floorplan check |
| Sample input, sample output, control port budgets, both functional modes | 2.9, 3.2, 7.1 ns | met (sdc and slack checks) | top sign-off |
| Reset assertion through the clear arcs, slow, typical and fast, all three modes, levels and the block flat | 0 ns | met at every register, SRAM pin and port (worst port `m_axis_tdata[3]`, +0.099 ns in `func_150` and +0.575 ns in `func` at slow) | `make reset-timing` |
| Tile and block views against extracted timing | 50 ps or 3% | 986 of 986 arcs, 636 of 636, at each corner | `make LEVEL-model-check` |
| Tile views at the loads the block gives them | 50 ps or 3% | 986 of 986 arcs at each corner | `make scatter_tile-model-check` |
| Flat timing against model-based timing, slow, typical and fast, all three modes | agrees | exactly on the paths both time; scan hops and lockup latches met | `make flat-timing` |
| Pins: names, directions, layers, shapes, sides and order against release 1.0's tile and release 2.0's top, positions against release 5.0's reference, the tile's south x positions and chain offsets | the same | tile 251 pins, 25 south pins at release 1.0's x, 112 chain pairs at one offset; top 169 pins | `make scatter_tile-pins`, `make scene_convolver-pins` |
| Tile spare distance, every register to its nearest spare group, Manhattan | 140 um | 138.2 um | `make scatter_tile-floorplan-check` |
| Static IR drop, at the 150 MHz workload | 1.5% tile, 1.5% top | 0.273% (3.3 mV), 0.142% (1.7 mV) | sign-off of each level |
| Placed cells: tile about 18,000, top about 11,000, all about 119,000 | 1.5 x the locked plan | 20,385 (tile), 13,695 (top), 136,005 over all levels, standard cells without fill | `make cell-count`, [runs](runs/placed-cells.rst) |
| Of those: logic from synthesis (and rebuilt by repair), repair buffers and inverters, clock tree, reset and scan enable trees, lockup latches, tie, antenna diodes, spare with their ties | | tile 16,466 (499), 2,744, 415, 0, 4, 3, 14, 240; top 8,026 (98), 2,484, 743, 281, 12, 180, 375, 1,496 | `make cell-count` |
| Fill cells, counted apart; taps | | 20,094 a tile, 46,128 at the top; the kit has no tap cell | `make cell-count` |
| Synthesized cells, and sign-off's logic cells | | 17,453 and 17,163 (tile), 8,356 and 8,138 (top), 111,116 over all levels by sign-off's count | synthesis, sign-off of each level |
| Coverage of lines and branches | 90% | 100%, 100% | sign-off of each level |
| Mutants caught, all and control | 85%, 70%; release 5.0's 90% and 90% (tile), 93.3% and 80% (top) | tile 90%, 90%; top 93.3%, 80% (release 3.0 96.7%, 85%) | sign-off of each level |

### Strip derivative (release 8.0)

The strip is the same top level with the same tile and RTL in a rectangle, with scene tables of 64
words instead of 256 (host window 0x800 to 0x9FF). It passes the whole sign-off (SIGNOFF PASS) in
all three modes with every goal met, and every own check of it passes, its global routing among
them. Figures come from the clean-clone build of release 8.0 (commit eb00858). The rows of the
L's table above that the strip shares (latency, throughput, tile views, pins' form) hold for it as
well.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Outline in the chip's slot (die area) | 5,000 x 1,000 um; at most 4,380,000 um2 (the L's own area), 4,376,000 derived (specification, section Strip derivative) | 4,925.76 x 888.30 um, 4,375,553 um2 (release 7.0: 4,905.60 x 994.14 um) | strip sign-off, `make scene_convolver_strip-floorplan-check` |
| Setup at slow, 5% OCV, 0.2 ns uncertainty, 140 and 150 MHz | 0 ns | +0.759 ns (`func`), +0.361 ns (`func_150`) | strip sign-off |
| Hold at slow and fast, every mode | 0 ns | +0.088 ns | strip sign-off |
| The flow's own setup and hold slack, 140 and 150 MHz | zero or above | setup +0.335 and +0.006 ns, hold +0.031 ns | `make flow-slack` |
| Power at full load, 150 MHz (sign-off) and 140 MHz (`make power-goals`) | 183.5 mW, 170.3 mW | 177.15 mW, 167.46 mW (179.42 mW at 150 MHz by `make power`) | strip sign-off, `make power-goals` |
| Static IR drop at the 150 MHz workload | 1.5% | 0.192% (2.3 mV, VSS) | strip sign-off |
| Block clock insertion delay and skew, all registers | 4.6 ns, 0.8 ns | 3.05 to 3.37 ns, 0.33 ns at slow | clock tree report after fill |
| Spread of the tile clock pins, unshared trunk | 0.15 ns, 1.9 ns | 0.019 ns, 0.660 ns | clock tree report after fill |
| Clock phase margin between `clk` and `cfg_clk`, both grades | stated | 0.162 ns (`cfg_clk` after `clk`) and 0.146 ns before | `make scene_convolver_strip-clock-phase` |
| Channels between tiles | 30 um | 20.16 um | strip floorplan check |
| Global routing, detailed routing | no overflow, clean | no gcell edge over the adjusted capacity (release 7.0: one edge one track over); detailed routing clean | `make route-overflow`, strip sign-off |
| Reset assertion, all three modes, every corner | 0 ns | met (worst port `m_axis_tdata[21]`, +0.388 ns in `func_150` at slow) | `make reset-timing-strip` |
| Strip's views against extracted timing; the tile's views at the strip's loads | 50 ps or 3% | 636 of 636 arcs, 986 of 986, at each corner | `make scene_convolver_strip-model-check`, `make scatter_tile-model-check-strip-loads` |
| Flat timing, slow, typical and fast, all three modes | agrees | 107 of 107 items | `make flat-timing-strip` |
| Pins: form against release 2.0's top, sides and order of the strip's plan, positions against the strip's own reference | the same | 169 pins; those that moved from release 7.0 are in the integration notes | `make scene_convolver_strip-pins`, `make strip-pins-moves` |
| Placed cells of the top, and over all levels | about 11,000; 119,000 | 13,390; 135,700 | `make cell-count` |
| Scan shift, four-state run | every chain; no unknown control output | 13,433 flip-flops in 4 chains; `test=core_reset` passes at 64 words | `make scene_convolver_strip-scan-sim`, `make xprop-strip` |
| Coverage; mutants caught, all and control | 90%; 93.3%, 80% (release 7.0's) | 100%, 100%; 93.3%, 80% | strip sign-off |

## Status

Release 8.0 gives the strip derivative scene tables of 64 words (`RM_IHPSG13_1P_64x64_c2_bm_bist`),
which bring it to the L's own area: 4,375,553 um2 against release 7.0's 4,876,853 um2 (run record
[runs/release-8.0-strip.rst](runs/release-8.0-strip.rst)). A scene uses words 0 to 54, so the
smaller tables hold every scene, and the host window shrinks to 0x800 to 0x9FF. The table depth is
the top's parameter `TABLE_WORDS`, set by a define in the strip's design description, and the
bench takes its depth from the same define. The plan was reviewed before the layout ([Design
review](doc/design_review.rst), section Review of the 64-word scene tables). The tile is release
6.0's. The L keeps its 256-word tables, its behaviour and its layout, but the wrapper's generate
block renamed its two scene-table SRAM instances, so its GDS differs from release 6.0's in those two
instance names alone; `make scene_convolver-equiv-release` proves its netlist equal to release
6.0's, and it is signed off again. The strip's global routing now ends with no edge over the
adjusted capacity, so `signoff/pending` is empty. Release 8.0 is commit eb00858. On a clean clone of it `make signoff` passed all 30 of its steps in
64.2 minutes, with SIGNOFF PASS for `scatter_tile`, `scene_convolver` and `scene_convolver_strip`
in all three modes, every goal met, every own check passing and 32 of 32 planted faults caught
(`make faults`), and `make release` passed the release bars at all three levels in 27.6 minutes
([runs/release-8.0.rst](runs/release-8.0.rst)). The landing check passed with an empty HOME on a
second clean clone of eb00858 (22 of 22 steps in 17.7 minutes, beside the `make signoff` run),
and alone on e4dc285, the release with its documents (22 of 22 in 13.3 minutes).
How the strip compares with release 7.0's and with the L is in its run record, section The strip
against release 7.0's and the L.

Release 7.0 added the strip derivative `scene_convolver_strip` (run record
[runs/release-7.0-strip.rst](runs/release-7.0-strip.rst)), with release 6.0's RTL, bench and tile
and 256-word tables in a rectangle of 4,905.60 x 994.14 um. Release 7.0 is commit 952a01d, and
its strip is rebuilt from that commit ([Releases](doc/releases.rst)). On its clean clone `make
signoff` passed 35 of 36 steps; the one that failed was the strip's global routing, one track over
on one gcell edge.

Release 6.0 adds the 150 MHz speed grade on release 5.0's outline, pins and RTL. The chip runs the
block at 150 MHz behind a 75 MS/s tester head, and at 140 MHz behind the 70 MS/s head, from one GDS.
The functional constraints of both levels take the period as a variable, the sign-off
configurations time `func`, `func_150` and `shift` on the one layout of each level, and the flow
closes against 6.666 ns. Release 5.0's layout missed the grade at both levels, so both were laid out
again from synthesis (run record [runs/release-6.0-grade.rst](runs/release-6.0-grade.rst)). No RTL
change was needed. The plan of the grade was reviewed before the layout ([Design
review](doc/design_review.rst), section Review of the 150 MHz grade). The flow changes that came
with it: the tile's spare groups now sit on the specification's grid and are fixed once legal, the
spare flip-flops are held after the clock tree, the top's reset assertion repair also sizes the
driver of each clear, and each stage's timing report gives the slack of the level's path groups.

Release 6.0 is commit 0d831ba. On a clean clone of it `make signoff` passed all 23 steps
in 32.7 minutes, with SIGNOFF PASS for `scatter_tile` (29 checks) and `scene_convolver` (31),
and `make release` passed the release bars at both levels in 18.4 minutes
([runs/release-6.0.rst](runs/release-6.0.rst)). `signoff/pending` is empty. One condition of
release 4.0 still stands: the top's mutant rates are 93.3% and 80%, below release 3.0's 96.7% and
85%, and the locked bench cannot take a better test (`Verification`, section Results). The
landing check passed with an empty HOME on a clean clone of 44d7e3c, the release with its
documents (17 of 17 steps in 13.1 minutes, alone), and on a4f3fff (13.7 minutes beside a sign-off
run). The release, what it leaves unchecked and its known limitations
are in [Releases](doc/releases.rst).

Releases 1.0 (commit 16119ac), 1.1 (commit e19376a), 2.0 (commit c473133), 2.1 (commit
92f18c9), 3.0 (commit 9c88189), 4.0 (commit a20222b) and 5.0 (commit cecbeb7) are rebuilt from
their own commits, as [Releases](doc/releases.rst) describes, and keep their SHA-256 there.
Commits older than release 3.0 fail sign-off's lock check on their bench files, and those older
than release 6.0 on the `func_150` entries and outline goals of the locked limits.

The RTL was frozen at commit 023e2f1 and changed three times since: for the `SATURATED` flag of
release 2.0, the symmetric range of release 3.0, and the power recovery of release 4.0. What is
not checked is listed in [Verification](doc/verification.rst), section What is not checked, and
the runs' records say what each run left out.

## Building and testing

The landing check is `bash .ci/run`. It runs the benches, coverage and mutants of every level
under the sign-off command (the two tops side by side), the four-state run at both table depths,
the tile's flow through placement with its
guards and equivalence check, the tile's scan shift simulation, early sign-off of every level,
the placement of the top and of its strip derivative (`scene_convolver_strip`), the floorplan
checks, and ends with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make tile-place`, `make top-place`, `make strip-place` | synthesis to detailed placement of a level |
| `make views` | every level to GDS, with LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under `build/LEVEL/views` and `build/LEVEL/handoff` |
| `make handoff` | one folder a level, `build/handoff/LEVEL`, with GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three corners, self-contained SDC of the three modes (`func`, `func_150`, `shift`; each read alone by the timer first) and a manifest of checksums and the commit |
| `make signoff` | `make views handoff`, then the sign-off of the tile, the top and the strip, and the own checks: floorplan and scan targets, scan shift simulation, model accuracy of the views (the tile's also at the loads of the top and of the strip), flat timing and reset assertion timing at every corner and in all three modes, four-state run at both table depths, the L's synthesized netlist against release 6.0's (`make scene_convolver-equiv-release`), placed cell count, clock pin phase margins at both grades, the pins of every level against their form and position references, the flow's own slack after fill at every level and both grades, the power goals of both grades, the end state of the strip's global routing (`make route-overflow`), and last `make faults` |
| `make power` | power of every level at full load at both grades (the workload at 7.142 and at 6.666 ns), by group and by unit with each unit's clock gating efficiency, from the bench's workload run on the final netlists (`POWER_STAGE=10_cts` for the layout after the clock tree); `build/power/final/summary.txt`, and the strip with its own tiles' run in `build/power/final/scene_convolver_strip/summary.txt`; `make power-goals` holds both grades to their goals, the strip to the top's |
| `make release` | the release bars of the sign-off command (`--release`), the tile, the top and the strip, on the build that `make signoff` made |
| `make LEVEL-eco` | the ECO stage on the routed database of a level (it runs in every build; at the top it also repairs reset assertion paths, at the tile it centres the chain outputs between their budgets) |
| `make faults` | every planted fault of the project at every level, each of which must end caught: the flow's guards, equivalence, scan shift and four-state faults, and those of the own checks and the hand-off SDC (`make reset-timing-fault`, `make reset-timing-flat-fault`, `make reset-timing-strip-flat-fault`, `make flat-timing-fault`, `make flat-timing-strip-fault`, `make LEVEL-model-check-fault`, `make scatter_tile-model-check-loads-fault`, `make scatter_tile-model-check-strip-loads-fault`, `make cell-count-fault`, `make LEVEL-pins-fault`, `make flow-slack-fault`, `make route-overflow-fault`, `make power-goals-fault`, `make LEVEL-clock-phase-fault` for the top and the strip, `make floorplan-check-faults`, `make handoff-sdc-fault`, `make scene_convolver-equiv-release-fault`), which also run alone |
| `make pins-references`, `make scene_convolver_strip-pins-reference`, `make pins-moves`, `make strip-pins-moves` | write the pins checks' position references from the build (the L's and tile's of release 5.0, the strip's own), and the rows of the integration notes' tables of the pins that moved (the L's from release 4.0 to 5.0, the strip's from release 7.0 to 8.0) |
| `make LEVEL-floorplan-check` | the placed level against its floorplan and scan targets (at both tops also the spare groups of each unit on the placed and the routed layout, and the strip's outline against its slot, at the tile the spare distance on the routed tile); `make floorplan-check-faults` shows the check failing on planted faults |
| `make LEVEL-congestion-image` | a picture of the level's routing congestion at global route |

`build/` holds every product. The flow's tools, their versions and which one runs each step are in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` is a required tool, installed
on the machine. Only its SIGNOFF PASS counts as signed off.

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline, floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and outcomes
- [Integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst)
- [Verification](doc/verification.rst)
- [Releases](doc/releases.rst)
- [Runs](runs/README.rst)
