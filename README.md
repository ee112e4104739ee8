# Scene convolver

The scene convolver is the echo generator of an automotive radar target generator. It takes the
radar sensor's chirp as 70 MS/s complex baseband over AXI4-Stream and returns the sum of 48
delayed, Doppler-shifted and scaled copies of it, one for each scatterer of a scene that the host
loads over AXI4-Lite. It is hardened on IHP SG13G2 at 140 MHz as two levels: `scatter_tile`, which
holds eight scatterers and is placed six times, and the top level `scene_convolver`, which holds
the delay line, the six feeders, the scene tables, the control port and the output stage.

<img src="doc/images/scene_convolver.png" width="480" alt="Routed scene_convolver">

The routed block (3.91 x 1.90 mm bounding box, L-shaped, notch at the north-east), drawn from the
layout of release 2.0 (commit c473133). The six tiles sit in the lower leg, the five SRAMs in
the arm. Release 2.1 changes only metal around the output stage at the east end, which the picture
does not show at this scale.

## Targets and results

Release 2.1: the tile, release 2.0's top and the changed top of release 2.1 pass the whole
sign-off (SIGNOFF PASS) with its release bars. One own check fails on the changed top and stands
open (reset assertion at two output ports, below). Every figure of the table comes from one build,
that of release 2.1 (commit 92f18c9) on a clean clone, unless the row names another run. The
tile is release 1.0's, byte for byte, and release 2.0's top is built byte for byte as released, so
their figures are those releases' as well. Where the changed top differs, the row says so.
"Sign-off" in the last column is the release run of each level (`make release`), whose report
excerpts are in [runs/signoff/](runs/signoff). The other runs named there are steps of `make
signoff`, benches of the sign-off run, or stage logs of the same build.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | 7.142 ns | setup slack +0.125 ns (tile), +0.547 ns (top, both releases) | sign-off of each level |
| Hold at slow and fast | 0 ns | +0.040 ns (tile), +0.088 ns (top, both releases) | sign-off of each level |
| Outline at RTL freeze (die area) | 511,800 um2 tile, 7,426,000 um2 top | 511,733 and 7,425,987 | sign-off goals, [runs](runs/frozen-outline.rst) |
| Latency at zero delay, every scatterer and tile | 21 cycles | 19 cycles | bench `test=workload` |
| Throughput | 2,000 cycles per 1,000 samples | 2,000 | bench `test=workload` |
| Tile clock insertion delay | 2.7 ns | 1.24 ns mean at slow | tile sign-off |
| Tile clock skew | 0.5 ns | 0.11 ns | tile sign-off |
| Block clock insertion delay, all registers | 4.6 ns | 2.42 to 2.66 ns at slow | top clock tree report after fill |
| Block clock skew, all registers | 0.8 ns | 0.23 ns | top clock tree report after fill |
| Spread of the tile clock pins | 0.15 ns | 0.111 ns | top clock tree report after fill |
| Tile starting utilization | 58% | 57.5% | tile floorplan, [runs](runs/tile-floorplan-scan-area.rst) |
| Channels between tiles | 30 um | 20.16 um | top floorplan check |
| Sample input, sample output, control port budgets | 2.9, 3.2, 7.1 ns | met (sdc and slack checks); the changed top's bits 0 and 12 keep 1.25 ns | top sign-off |
| Reset assertion through the clear arcs, slow and fast | 0 ns | met at every register, SRAM pin and port of release 2.0 (two lockup latches borrow time, 2.854 ns left); the changed top misses at `m_axis_tdata[0]` and `[12]`, -0.605 and -0.470 ns at slow, open | `make reset-timing`, `make eco-symmetric-reset-timing`, [runs](runs/reset-assertion-timing.rst) |
| Tile and block views against extracted timing | 50 ps or 3% | 986 of 986 arcs, 636 of 636 (worst 6.5 ps, both tops), at each corner | `make LEVEL-model-check`, [runs](runs/block-model-check.rst) |
| Tile views at the loads the block gives them (up to 103.5 fF) | 50 ps or 3% | 986 of 986 arcs at each corner (worst 2.3 ps) | `make scatter_tile-model-check`, build of commit 2239e48, [runs](runs/tile-model-loads.rst) |
| Flat timing against model-based timing | agrees | exactly on the paths both time, slow and fast, both tops | `make flat-timing`, [runs](runs/flat-timing.rst) |
| Static IR drop | 1.5% tile, 1.5% top | 0.27% (3.2 mV), 0.126% (1.5 mV) | sign-off of each level |
| Placed cells: tile about 18,000, top about 11,000, all about 119,000 | 1.5 x the locked plan | 20,069 (tile), 13,362 (top, both releases), 133,776 over all levels, standard cells without fill | `make cell-count`, [runs](runs/placed-cells.rst) |
| Of those: logic from synthesis (and rebuilt by repair), repair buffers and inverters, clock tree, reset and scan enable trees, lockup latches, tie, antenna diodes, spare with their ties | | tile 16,655 (256), 2,467, 427, 0, 4, 4, 16, 240; top 8,108 (27), 2,130, 728, 280, 12, 183, 376, 1,518 (36 of the spares in use in release 2.1) | `make cell-count`, [runs](runs/placed-cells.rst) |
| Fill cells, counted apart; taps | | 21,236 a tile, 46,858 at the top; the kit has no tap cell | `make cell-count` |
| Synthesized cells, and sign-off's logic cells | | 17,535 and 16,972 (tile), 8,409 and 8,192 (top), 110,024 over all levels by sign-off's count | synthesis, sign-off of each level |
| Coverage of lines and branches | 90% | 100%, 100% (both releases) | sign-off of each level |
| Mutants caught, all and control | 85%, 70% | tile 86.7%, 80%; top 96.7%, 85% (both releases) | sign-off of each level |
| Metal-only change: cells added, removed, moved, resized | 0 | 0, 0, 0, 0; Metal1 to Metal5 and Via1 to Via4 changed | changed top's sign-off, [runs](runs/release-2.1-change.rst) |

## Status

Release 2.1 gives the output a symmetric range, -2047 to 2047, by a metal-only change on release
2.0's routed top: 36 spare cells of the output stage's groups, no cell added, removed, moved or
resized, and the base layers of release 2.0 (specification, section Symmetric output range). Its
RTL, bench and document changes are patches in `eco/symmetric`, which make applies to a copy, so
main builds release 2.0 and then the change. Release 2.1 is commit 92f18c9. On a clean clone
of it `make signoff` passed 24 of its 25 steps in 43.9 minutes, with SIGNOFF PASS for `scatter_tile` (29 checks), release 2.0's `scene_convolver` (31) and the changed top `scene_convolver_symmetric` (32), and `make release` passed the release bars at all three levels in 26.7 minutes ([runs/release-2.1.rst](runs/release-2.1.rst)). The one failing step is the changed top's reset assertion timing: in the cycle
where `rst_n` asserts, bits 0 and 12 of `m_axis_tdata` settle up to 0.605 ns after their output
budget, since the gates after the output register need more time than the reset leaves, and a
metal-only change cannot give it. It stands in `signoff/pending`. Later commits change documents
only. The landing check passed on a clean clone of commit 038b3c9 (the release's sources with document edits) with an empty HOME, 18 of 18 steps in 18.3 minutes. The change's run record is [runs/release-2.1-change.rst](runs/release-2.1-change.rst),
with the findings on release 2.0 (clock pin margins, the model check's 39 ps, the lockup latches),
and the release, what it leaves unchecked and its known limitations are in [Releases](doc/releases.rst).
The change was reviewed before the layout ([Design review](doc/design_review.rst), section Review
of release 2.1).

Releases 1.0 (commit 16119ac), 1.1 (commit e19376a) and 2.0 (commit c473133) are rebuilt from
their own commits, as [Releases](doc/releases.rst) describes, and keep their SHA-256 there. Main
builds release 2.0's GDS byte for byte, but the top's Liberty views now time each gate input
alone, which took the top's model check from 39.3 to 5.2 ps at slow.

The RTL was frozen at commit 023e2f1 and changed once since, for the `SATURATED` flag of release
2.0. Release 2.1's change is a patch on a copy. What is not checked is listed in
[Verification](doc/verification.rst), section What is not checked, and the runs' records say what
each run left out.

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
| `make signoff` | `make views handoff`, then the sign-off of the tile, the top and the changed top of release 2.1, and the own checks on each: floorplan and scan targets, scan shift simulation, model accuracy of the views (the tile's also at the block's loads), flat timing, reset assertion timing, four-state run, placed cell count, clock pin phase margins, and the changed top's pins against release 2.0's |
| `make release` | the release bars of the sign-off command (`--release`), the tile, the top and the changed top, on the build that `make signoff` made |
| `make LEVEL-eco` | the ECO stage on the routed database of a level (it runs in every build) |
| `make eco-symmetric`, `make eco-symmetric-handoff` | release 2.1: the patched sources and their synthesis, the metal-only change on release 2.0's final top, its GDS, views and hand-off folder `build/handoff/scene_convolver_symmetric` with the changed masks and the change log |
| `make eco-symmetric-CHECK` | an own check on the changed top (`floorplan-check`, `scan-sim`, `model-check`, `flat-timing`, `reset-timing`, `xprop`, `cell-count`, `pins`, `clock-phase`) |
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
