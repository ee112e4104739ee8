# Scene convolver

The scene convolver is the echo generator of an automotive radar target generator. It takes the
radar sensor's chirp as 70 MS/s complex baseband over AXI4-Stream and returns the sum of 48
delayed, Doppler-shifted and scaled copies of it, one for each scatterer of a scene that the host
loads over AXI4-Lite. It is hardened on IHP SG13G2 at 140 MHz as two levels: `scatter_tile`, which
holds eight scatterers and is placed six times, and the top level `scene_convolver`, which holds
the delay line, the six feeders, the scene tables, the control port and the output stage.

<img src="doc/images/scene_convolver.png" width="480" alt="Routed scene_convolver">

The routed block (3.91 x 1.90 mm bounding box, L-shaped, notch at the north-east), drawn from the
layout of commit 6a74684, which release 1.0 rebuilds byte for byte. The six tiles sit in the lower
leg, the five SRAMs in the arm.

## Targets and results

Release 1.0: both levels pass the whole sign-off (SIGNOFF PASS), with its release bars. Every figure
of the table comes from one build, that of release 1.0 (commit 16119ac) on a clean clone, unless the
row names another run. Release 1.1, which adds the `SATURATED` flag as a change on release 1.0's
routed top, is not signed off; its figures are under Status. "Sign-off" in the last column is
the release run of each level (`make release`), whose report excerpts are in
[runs/signoff/](runs/signoff). The other runs named there are steps of `make signoff`, benches
of the sign-off run, or stage logs of the same build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | 7.142 ns | setup slack +0.125 ns (tile), +0.514 ns (top) | sign-off of each level |
| Hold at slow and fast | 0 ns | +0.040 ns (tile), +0.067 ns (top) | sign-off of each level |
| Outline at RTL freeze (die area) | 511,800 um2 tile, 7,426,000 um2 top | 511,733 and 7,425,987 | sign-off goals, [runs](runs/frozen-outline.rst) |
| Latency at zero delay, every scatterer and tile | 21 cycles | 19 cycles | bench `test=workload` |
| Throughput | 2,000 cycles per 1,000 samples | 2,000 | bench `test=workload` |
| Tile clock insertion delay | 2.7 ns | 1.24 ns mean at slow | tile sign-off |
| Tile clock skew | 0.5 ns | 0.11 ns | tile sign-off |
| Block clock insertion delay, all registers | 4.6 ns | 2.63 to 2.81 ns at slow | top clock tree report after fill |
| Block clock skew, all registers | 0.8 ns | 0.19 ns | top clock tree report after fill |
| Spread of the tile clock pins | 0.15 ns | 0.065 ns | top clock tree report after fill |
| Tile starting utilization | 58% | 57.5% | tile floorplan, [runs](runs/tile-floorplan-scan-area.rst) |
| Channels between tiles | 30 um | 20.16 um | top floorplan check |
| Sample input, sample output, control port budgets | 2.9, 3.2, 7.1 ns | met (sdc and slack checks) | top sign-off |
| Reset assertion through the clear arcs, slow and fast | 0 ns | +0.123 ns worst (top, slow) | `make reset-timing`, [runs](runs/reset-assertion-timing.rst) |
| Tile and block views against extracted timing | 50 ps or 3% | 986 of 986 arcs (worst 17.8 ps), 636 of 636 (8.7 ps) | `make LEVEL-model-check`, [runs](runs/block-model-check.rst) |
| Tile views at the loads the block gives them (up to 103.5 fF) | 50 ps or 3% | 986 of 986 arcs at each corner (worst 2.3 ps) | `make scatter_tile-model-check`, build of commit 2239e48, [runs](runs/tile-model-loads.rst) |
| Flat timing against model-based timing | agrees | within 1 ps on the paths both time, slow and fast | `make flat-timing`, [runs](runs/flat-timing.rst) |
| Static IR drop | 1.5% tile, 1.5% top | 0.27% (3.2 mV), 0.126% (1.5 mV) | sign-off of each level |
| Placed cells: tile about 18,000, top about 11,000, all about 119,000 | 1.5 x the locked plan | 20,069 (tile), 12,728 (top), 133,142 over all levels, standard cells without fill | `make cell-count`, [runs](runs/placed-cells.rst) |
| Of those: logic from synthesis (and rebuilt by repair), repair buffers and inverters, clock tree, reset and scan enable trees, lockup latches, tie, antenna diodes, spare with their ties | | tile 16,655 (256), 2,467, 427, 0, 4, 4, 16, 240; top 7,941 (62), 2,079, 637, 260, 12, 1,201, 376, 160 | `make cell-count`, [runs](runs/placed-cells.rst) |
| Fill cells, counted apart; taps | | 21,236 a tile, 47,898 at the top; the kit has no tap cell | `make cell-count` |
| Synthesized cells, and sign-off's logic cells | | 17,535 and 16,972 (tile), 8,277 and 8,113 (top), 109,945 over all levels by sign-off's count | synthesis, sign-off of each level |
| Coverage of lines and branches | 90% | 100%, 100% | sign-off of each level |
| Mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 85% | sign-off of each level |

## Status

Release 1.1 adds the sticky `SATURATED` flag (bit 4 of `EVENTS`) as a change on release 1.0's
routed top level, with the tile unchanged. It is not signed off. The sign-off of the changed top
(`signoff/scene_convolver_saturation.toml`) passes 31 checks, with DRC, LVS, timing (setup +0.514
ns, hold +0.067 ns), equivalence with the patched RTL and the bench's new `test=saturation`, but
gives SIGNOFF OPEN: the change was to be metal-only, and it adds four cells beside the output
stage, because the nearest spare group is 600 um away. Four metal-only attempts missed setup by
0.29 to 0.59 ns, and a fifth approach would have overloaded the output register's inner nets. The
miss stands in [signoff/pending](signoff/pending). Every own check passes on the changed top.
Release 1.1 is commit e19376a, which replaces a first cut (0085bcd) whose hand-off constraints
made flat timing disagree with the change's own run at fast. On a clean clone of e19376a `make
signoff` passed all 19 steps in 38 minutes (SIGNOFF PASS for both release 1.0 levels, SIGNOFF OPEN
for the changed top), and `make release` passed the release bars on the tile and the top and
failed the changed top on its open goal, in 25.0 minutes
([runs/release-1.1.rst](runs/release-1.1.rst)). The figures here come from that build. The
landing check passed on a clean clone of the same commit with an empty HOME, 18 of 18 steps in
16.9 minutes (beside the `make signoff` run). The change's run record is [runs/eco-saturation.rst](runs/eco-saturation.rst), and
the release record [Releases](doc/releases.rst). The patches of release 1.1 (RTL, bench, interface
and specification) are in [eco/saturation](eco/saturation); `make eco-saturation-src` applies them
to a copy of the sources in `build/eco/saturation/src`.

Release 1.0 is commit 16119ac, and both levels are signed off on its build. `make signoff` on a
clean clone of that commit rebuilt both levels from the RTL and passed all eleven steps in 17.3
minutes: SIGNOFF PASS for `scatter_tile` (29 checks) and `scene_convolver` (31 checks), and the
nine own checks (excerpt in [runs/own_checks.txt](runs/own_checks.txt)). `make release` on the same
build then passed the release bars at both levels with nothing open, in 10.7 minutes. The run is
recorded in [runs/release-1.0.rst](runs/release-1.0.rst), and the release, what it leaves
unchecked and its known limitations in [Releases](doc/releases.rst). Later commits leave its RTL
and layout as they are (the bench gained checks): `make` still builds its GDS byte for byte, and
the release record gives their SHA-256.

The RTL is frozen at commit 023e2f1. Since release 1.0 the bench checks three outcomes of the
interface that it did not (address bits 1:0 ignored, `CORE_STATUS` while a commit waits for the
quiet time, `EVENTS` through `cfg_rst_n`), the tile's views are checked at the loads that the block
gives them, and a script counts the placed cells by class. What is not checked is listed in
[Verification](doc/verification.rst), section What is not checked, and the runs' records say what
each run left out.

## Building and testing

The landing check is `bash .ci/run`. It runs the benches, coverage and mutants of both levels and
of the release 1.1 top under the sign-off command, the four-state run, the tile's flow through placement with its
guards and equivalence check, the tile's scan shift simulation, early sign-off of both levels,
the top's placement and the floorplan checks, and ends with a count of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make tile-place`, `make top-place` | synthesis to detailed placement of a level |
| `make views` | both levels to GDS, with LEF, Liberty (slow, typical, fast), netlist, SPEF and SDC under `build/LEVEL/views` and `build/LEVEL/handoff` |
| `make handoff` | one folder a level, `build/handoff/LEVEL` (and `build/handoff/scene_convolver_saturation` for release 1.1), with GDS, LEF, Liberty at three corners, netlists with and without supplies, SPEF at three corners, self-contained SDC of both modes (each read alone by the timer first) and a manifest of checksums and the commit |
| `make signoff` | `make views handoff`, then the sign-off of the tile, the top and the release 1.1 top, and the own checks on each: floorplan and scan targets, scan shift simulation, model accuracy of the views (the tile's also at the block's loads), flat timing, reset assertion timing, four-state run, placed cell count |
| `make release` | the release bars of the sign-off command (`--release`), the tile, the top and the release 1.1 top, on the build that `make signoff` made |
| `make eco-saturation-handoff` | release 1.1: patched sources, synthesis of the patched RTL, the change on release 1.0's routed top, its GDS, views and hand-off folder `build/handoff/scene_convolver_saturation` with the changed masks |
| `make eco-saturation-tap-load` | release 1.1's fifth approach, judged on release 1.0's netlist: the output register's slack at slow with 100 fF more on each inner comparator net that it would tap (not part of `make signoff`) |
| `make LEVEL-eco` | the ECO stage on the routed database of a level (it runs in every build) |
| `make scatter_tile-floorplan-check` | the placed tile against its floorplan and scan targets |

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
