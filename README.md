# Scene convolver

The scene convolver is the echo generator of an automotive radar target generator. It takes the
radar sensor's chirp as 70 MS/s complex baseband over AXI4-Stream and returns the sum of 48
delayed, Doppler-shifted and scaled copies of it, one for each scatterer of a scene that the host
loads over AXI4-Lite. It is hardened on IHP SG13G2 at 140 MHz as two levels: `scatter_tile`, which
holds eight scatterers and is placed six times, and the top level `scene_convolver`, which holds
the delay line, the six feeders, the scene tables, the control port and the output stage.

<img src="doc/images/scene_convolver.png" width="480" alt="Routed scene_convolver">

The routed block (3.91 x 1.90 mm bounding box, L-shaped, notch at the north-east), drawn from the
layout of release 4.0 (commit a20222b). The six tiles sit in the lower leg, the five SRAMs
in the arm.

## Targets and results

Release 4.0: both levels pass the whole sign-off (SIGNOFF PASS) with both power goals met, every
own check passes, and `signoff/pending` is empty. One condition of the release is not met: the
top's mutant rates fell below release 3.0's (below). Every figure of the table comes from one
build, that of release 4.0 (commit a20222b) on a clean clone, unless the row names another run. "Sign-off" in the last column is the release run of each level (`make
release`), whose report excerpts are in [runs/signoff/](runs/signoff). The other runs named there
are steps of `make signoff`, `make power`, benches of the sign-off run, or stage logs of the same
build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Power at full load, tile (typical corner, the bench's sustained workload) | 23.1 mW (release 3.0's 25.70 less 10%) | 21.76 mW | tile sign-off; `make power` 22.19 mW (mean of six instances) |
| Power at full load, block with six tiles and five SRAMs | 170.3 mW (release 3.0's 189.22 less 10%) | 164.32 mW | top sign-off; `make power` 166.72 mW |
| Core clock at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | 7.142 ns | setup slack +0.134 ns (tile), +0.462 ns (top) | sign-off of each level |
| The flow's own setup and hold slack at the kit's current standard-cell Liberty | positive | setup +0.035 ns, hold +0.036 ns (tile; release 3.0 +0.004 setup), +0.311 and +0.079 ns (top) | `make flow-slack`, [runs](runs/release-4.0-recovery.rst) |
| Hold at slow and fast | 0 ns | +0.044 ns (tile), +0.090 ns (top) | sign-off of each level |
| Outline at RTL freeze (die area) | 511,800 um2 tile, 7,426,000 um2 top | 511,733 and 7,425,987 | sign-off goals, [runs](runs/frozen-outline.rst) |
| Latency at zero delay, every scatterer and tile | 21 cycles | 19 cycles | bench `test=workload` |
| Throughput | 2,000 cycles per 1,000 samples | 2,000 | bench `test=workload` |
| Tile clock insertion delay | 2.7 ns | 1.14 ns mean at slow | tile sign-off |
| Tile clock skew | 0.5 ns | 0.13 ns | tile sign-off |
| Block clock insertion delay, all registers | 4.6 ns | 2.09 to 2.31 ns at slow | top clock tree report after fill |
| Block clock skew, all registers | 0.8 ns | 0.22 ns | top clock tree report after fill |
| Spread of the tile clock pins | 0.15 ns | 0.056 ns | top clock tree report after fill |
| Tile starting utilization | 58% | 54.3% (release 3.0 57.5%) | tile floorplan |
| Channels between tiles | 30 um | 20.16 um | top floorplan check |
| Sample input, sample output, control port budgets | 2.9, 3.2, 7.1 ns | met (sdc and slack checks) | top sign-off |
| Reset assertion through the clear arcs, slow, typical and fast, both modes, levels and the block flat | 0 ns | met at every register, SRAM pin and port (worst port `m_axis_tdata[14]` +0.350 ns at slow); 679 paths out of the tiles, every receiver held | `make reset-timing` |
| Tile and block views against extracted timing | 50 ps or 3% | 986 of 986 arcs, 636 of 636, at each corner | `make LEVEL-model-check`, [runs](runs/block-model-check.rst) |
| Tile views at the loads the block gives them | 50 ps or 3% | 986 of 986 arcs at each corner | `make scatter_tile-model-check`, [runs](runs/tile-model-loads.rst) |
| Flat timing against model-based timing, slow, typical and fast, both modes | agrees | exactly on the paths both time; scan hops and lockup latches met | `make flat-timing` |
| LEF pins and Liberty pin lists: the tile against release 1.0's, the top against release 2.0's | the same | tile 251 pins with their shapes, 249 signal pins; top 169 pins, 167 signal pins, at each corner | `make scatter_tile-pins`, `make scene_convolver-pins` |
| Static IR drop | 1.5% tile, 1.5% top | 0.225% (2.7 mV), 0.148% (1.8 mV) | sign-off of each level |
| Placed cells: tile about 18,000, top about 11,000, all about 119,000 | 1.5 x the locked plan | 20,283 (tile), 13,312 (top), 135,010 over all levels, standard cells without fill | `make cell-count`, [runs](runs/placed-cells.rst) |
| Of those: logic from synthesis (and rebuilt by repair), repair buffers and inverters, clock tree, reset and scan enable trees, lockup latches, tie, antenna diodes, spare with their ties | | tile 16,604 (180), 2,833, 408, 0, 4, 4, 10, 240; top 7,972 (55), 2,088, 782, 281, 12, 184, 376, 1,562 | `make cell-count` |
| Fill cells, counted apart; taps | | 22,142 a tile, 46,876 at the top; the kit has no tap cell | `make cell-count` |
| Synthesized cells, and sign-off's logic cells | | 17,386 and 16,960 (tile), 8,292 and 8,098 (top), 109,858 over all levels by sign-off's count | synthesis, sign-off of each level |
| Coverage of lines and branches | 90% | 100%, 100% | sign-off of each level |
| Mutants caught, all and control | 85%, 70% | tile 90%, 90%; top 93.3%, 80% (release 3.0 96.7%, 85%) | sign-off of each level |

## Status

Release 4.0 recovers power at full load: the tile takes 21.76 mW (release 3.0 25.70 mW, 15%
less) and the block 164.32 mW (189.22 mW, 13% less), by sign-off's own figures. `make power`
found the clock pins of registers clocked every cycle to be the largest term, and the release
removes clock edges that the function does not use: the tile's tap line holds its samples in
place and writes one entry a period, each lane sums its complex products before their register
with one lane total a tile, and the top's transport stages are clocked only when their sample
changes (specification, section Power). Function, latency, throughput, outlines and pins are
release 3.0's, with the bench locked to release 3.0's. Both levels were laid out again.

Release 4.0 is commit a20222b. On a clean clone of it `make signoff` passed all 18 steps in 29.5
minutes, with SIGNOFF PASS for `scatter_tile` (29 checks) and `scene_convolver` (31), and
`make release` passed the release bars at both levels in 17.6 minutes
([runs/release-4.0.rst](runs/release-4.0.rst)). `signoff/pending` is empty. A first layout of the
release (commit ac77026) left the tile's own timing at the kit's current Liberty at -0.005 ns on
its chain outputs. The tile's ECO stage now centres those outputs between their setup and hold
budgets, which gives +0.035 ns, and `make flow-slack` holds both levels' flow slack at zero or
above. One condition of the release is not met: the top's mutant rates fell to 93.3% and 80%
under a new draw, below release 3.0's 96.7% and 85%, and the locked bench cannot take a better
test (`Verification`, section Results). The landing check passed with an empty HOME on clean
clones of a20222b (17 of 17 steps in 12.2 minutes beside a sign-off run) and of 0844414, the
release with its documents (11.4 minutes alone). The revision's run record is
[runs/release-4.0-recovery.rst](runs/release-4.0-recovery.rst), with the breakdown before and
after, each change's saving, the timing margins and what failed on the way. The release, what it
leaves unchecked and its known limitations are in [Releases](doc/releases.rst). The power plan was
reviewed before the layout ([Design review](doc/design_review.rst), section Release 4.0).

Releases 1.0 (commit 16119ac), 1.1 (commit e19376a), 2.0 (commit c473133), 2.1 (commit
92f18c9) and 3.0 (commit 9c88189) are rebuilt from their own commits, as
[Releases](doc/releases.rst) describes, and keep their SHA-256 there. Commits older than release
3.0 fail sign-off's lock check on their bench files.

The RTL was frozen at commit 023e2f1 and changed three times since: for the `SATURATED` flag of
release 2.0, the symmetric range of release 3.0, and the power recovery of release 4.0. What is
not checked is listed in [Verification](doc/verification.rst), section What is not checked, and
the runs' records say what each run left out.

## Building and testing

The landing check is `bash .ci/run`. It runs the benches, coverage and mutants of both levels
under the sign-off command, the four-state run, the tile's flow through placement with its
guards and equivalence check, the tile's scan shift simulation, early sign-off of both levels,
the top's placement and the floorplan checks, and ends with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make tile-place`, `make top-place` | synthesis to detailed placement of a level |
| `make views` | both levels to GDS, with LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under `build/LEVEL/views` and `build/LEVEL/handoff` |
| `make handoff` | one folder a level, `build/handoff/LEVEL`, with GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three corners, self-contained SDC of both modes (each read alone by the timer first) and a manifest of checksums and the commit |
| `make signoff` | `make views handoff`, then the sign-off of the tile and the top, and the own checks: floorplan and scan targets, scan shift simulation, model accuracy of the views (the tile's also at the block's loads), flat timing and reset assertion timing at every corner and in both modes, four-state run, placed cell count, clock pin phase margins, the pins of the tile against release 1.0's and of the top against release 2.0's, and the flow's own slack after fill at both levels |
| `make power` | power of both levels at full load, by group and by unit with each unit's clock gating efficiency, from the bench's workload run on the final netlists (`POWER_STAGE=10_cts` for the layout after the clock tree); `build/power/final/summary.txt` |
| `make release` | the release bars of the sign-off command (`--release`), the tile and the top, on the build that `make signoff` made |
| `make LEVEL-eco` | the ECO stage on the routed database of a level (it runs in every build; at the top it also repairs reset assertion paths, at the tile it centres the chain outputs between their budgets) |
| `make reset-timing-fault`, `make reset-timing-flat-fault`, `make flat-timing-fault`, `make cell-count-fault`, `make scene_convolver-pins-fault`, `make flow-slack-fault` | own checks seen to fail on planted faults |
| `make LEVEL-floorplan-check` | the placed level against its floorplan and scan targets (at the top also the spare distance of each unit); `make floorplan-check-faults` shows the check failing on planted faults |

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
