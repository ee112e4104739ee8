# Scene convolver

The scene convolver is the echo generator of an automotive radar target generator. It takes the
radar sensor's chirp as 70 MS/s complex baseband over AXI4-Stream and returns the sum of 48
delayed, Doppler-shifted and scaled copies of it, one for each scatterer of a scene that the host
loads over AXI4-Lite. It is hardened on IHP SG13G2 at 140 MHz as two levels: `scatter_tile`, which
holds eight scatterers and is placed six times, and the top level `scene_convolver`, which holds
the delay line, the six feeders, the scene tables, the control port and the output stage.

<img src="doc/images/scene_convolver.png" width="480" alt="Routed scene_convolver">

The routed block (3.91 x 1.90 mm bounding box, L-shaped, notch at the north-east), drawn from the
layout of release 3.0 (commit 9c88189). The six tiles sit in the lower leg, the five SRAMs
in the arm.

## Targets and results

Release 3.0: both levels pass the whole sign-off (SIGNOFF PASS) with its release bars, every own
check passes, and nothing is pending. Every figure of the table comes from one build, that of
release 3.0 (commit 9c88189) on a clean clone, unless the row names another run. The tile
is release 1.0's, byte for byte, so its figures are that release's as well. "Sign-off" in the
last column is the release run of each level (`make release`), whose report excerpts are in
[runs/signoff/](runs/signoff). The other runs named there are steps of `make signoff`, benches of
the sign-off run, or stage logs of the same build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | 7.142 ns | setup slack +0.125 ns (tile), +0.468 ns (top) | sign-off of each level |
| Hold at slow and fast | 0 ns | +0.040 ns (tile), +0.101 ns (top) | sign-off of each level |
| Outline at RTL freeze (die area) | 511,800 um2 tile, 7,426,000 um2 top | 511,733 and 7,425,987 | sign-off goals, [runs](runs/frozen-outline.rst) |
| Latency at zero delay, every scatterer and tile | 21 cycles | 19 cycles | bench `test=workload` |
| Throughput | 2,000 cycles per 1,000 samples | 2,000 | bench `test=workload` |
| Tile clock insertion delay | 2.7 ns | 1.24 ns mean at slow | tile sign-off |
| Tile clock skew | 0.5 ns | 0.11 ns | tile sign-off |
| Block clock insertion delay, all registers | 4.6 ns | 2.58 to 2.96 ns at slow | top clock tree report after fill |
| Block clock skew, all registers | 0.8 ns | 0.39 ns | top clock tree report after fill |
| Spread of the tile clock pins | 0.15 ns | 0.033 ns | top clock tree report after fill |
| Tile starting utilization | 58% | 57.5% | tile floorplan, [runs](runs/tile-floorplan-scan-area.rst) |
| Channels between tiles | 30 um | 20.16 um | top floorplan check |
| Sample input, sample output, control port budgets | 2.9, 3.2, 7.1 ns | met (sdc and slack checks) | top sign-off |
| Reset assertion through the clear arcs, slow, typical and fast, both modes, levels and the block flat | 0 ns | met at every register, SRAM pin and port (worst port `m_axis_tdata[0]` +0.522 ns at slow; a lockup latch borrows 0.098 ns and keeps 3.194 ns); 679 paths out of the tiles, every receiver held | `make reset-timing`, [runs](runs/release-3.0-revision.rst) |
| Tile and block views against extracted timing | 50 ps or 3% | 986 of 986 arcs, 636 of 636 (worst 4.3 ps), at each corner | `make LEVEL-model-check`, [runs](runs/block-model-check.rst) |
| Tile views at the loads the block gives them (up to 110.2 fF) | 50 ps or 3% | 986 of 986 arcs at each corner (worst 2.6 ps) | `make scatter_tile-model-check`, [runs](runs/tile-model-loads.rst) |
| Flat timing against model-based timing, slow, typical and fast, both modes | agrees | exactly on the paths both time; scan hops and lockup latches met | `make flat-timing`, [runs](runs/reset-flat-extensions.rst) |
| Top's LEF pins and Liberty pin lists against release 2.0's | the same | 169 pins with their shapes, 167 signal pins at each corner; bits 0 and 12 of `m_axis_tdata` 3.728 and 3.616 ns clock to output among 3.526 to 3.891 | `make scene_convolver-pins` |
| Static IR drop | 1.5% tile, 1.5% top | 0.27% (3.2 mV), 0.162% (1.9 mV) | sign-off of each level |
| Placed cells: tile about 18,000, top about 11,000, all about 119,000 | 1.5 x the locked plan | 20,069 (tile), 13,111 (top), 133,525 over all levels, standard cells without fill | `make cell-count`, [runs](runs/placed-cells.rst) |
| Of those: logic from synthesis (and rebuilt by repair), repair buffers and inverters, clock tree, reset and scan enable trees, lockup latches, tie, antenna diodes, spare with their ties | | tile 16,655 (256), 2,467, 427, 0, 4, 4, 16, 240; top 8,007 (59), 2,094, 660, 278, 12, 184, 376, 1,441 | `make cell-count`, [runs](runs/placed-cells.rst) |
| Fill cells, counted apart; taps | | 21,236 a tile, 47,114 at the top; the kit has no tap cell | `make cell-count` |
| Synthesized cells, and sign-off's logic cells | | 17,535 and 16,972 (tile), 8,363 and 8,116 (top), 109,948 over all levels by sign-off's count | synthesis, sign-off of each level |
| Coverage of lines and branches | 90% | 100%, 100% | sign-off of each level |
| Mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 85% | sign-off of each level |

## Status

Release 3.0 puts the symmetric output range of release 2.1, -2047 to 2047 in each half of
`m_axis_tdata`, into the output stage's arithmetic, so every port leaves its register again
(specification, section Symmetric output range). The top is laid out again from synthesis with
release 2.0's outline, pins, pin order, clock structure, port budgets and spare plan, and the
tile is release 1.0's. Release 2.1's reset assertion miss at bits 0 and 12 is gone: those ports
keep +0.522 and +0.635 ns at slow. Release 3.0 is commit 9c88189. On a clean clone of it
`make signoff` passed all 15 steps in 24.9 minutes, with SIGNOFF PASS for
`scatter_tile` (29 checks) and `scene_convolver` (31), and `make release` passed the release
bars at both levels in 15.4 minutes ([runs/release-3.0.rst](runs/release-3.0.rst)).
`signoff/pending` is empty. The landing check passed on a clean clone of 9c88189 with an empty HOME, 17 of 17 steps in
10.3 minutes, and alone on a clean clone of ac3472c (document edits) in 13.0 minutes. Later
commits change documents only. The revision's run record is
[runs/release-3.0-revision.rst](runs/release-3.0-revision.rst), with the output stage's slack and
the reset assertion before and after and what stopped on the way, and the release, what it
leaves unchecked and its known limitations are in [Releases](doc/releases.rst). The changed plan
was reviewed before the layout ([Design review](doc/design_review.rst), section Release 3.0).

Releases 1.0 (commit 16119ac), 1.1 (commit e19376a), 2.0 (commit c473133) and 2.1 (commit
92f18c9) are rebuilt from their own commits, as [Releases](doc/releases.rst) describes, and keep
their SHA-256 there.

The RTL was frozen at commit 023e2f1 and changed twice since, for the `SATURATED` flag of release
2.0 and the symmetric range of release 3.0. What is not checked is listed in
[Verification](doc/verification.rst), section What is not checked, and the runs' records say
what each run left out.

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
| `make signoff` | `make views handoff`, then the sign-off of the tile and the top, and the own checks: floorplan and scan targets, scan shift simulation, model accuracy of the views (the tile's also at the block's loads), flat timing and reset assertion timing at every corner and in both modes, four-state run, placed cell count, clock pin phase margins, and the top's pins against release 2.0's |
| `make release` | the release bars of the sign-off command (`--release`), the tile and the top, on the build that `make signoff` made |
| `make LEVEL-eco` | the ECO stage on the routed database of a level (it runs in every build; at the top it also repairs reset assertion paths) |
| `make reset-timing-fault`, `make reset-timing-flat-fault`, `make flat-timing-fault`, `make scene_convolver-pins-fault` | own checks seen to fail on planted faults |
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
