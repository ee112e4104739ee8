Release 3.0 from a clean clone
==============================

Release 3.0 is commit 9c88189. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff`` and then ``make release`` at 8 threads.
Both levels were built from the RTL to GDS, so nothing came from an earlier build. The landing
check ran at the same time on a second clone of the same commit, with an empty HOME.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, hand-off sets, sign-off of ``scatter_tile`` and
       ``scene_convolver``, and every own check
     - 15 of 15 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (31)
     - 24.9 minutes
   * - ``make release``: ``--release`` on the tile and the top
     - SIGNOFF PASS for both (29 and 31 checks), exit 0
     - 15.4 minutes
   * - ``.ci/run`` (landing check), empty HOME
     - 17 of 17 steps passed, exit 0
     - 10.3 minutes, beside ``make signoff``

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults

The check lines and notes of the two release runs are in `signoff/scatter_tile-3.0.txt
<signoff/scatter_tile-3.0.txt>`__ and `signoff/scene_convolver-3.0.txt <signoff/scene_convolver-3.0.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks-3.0.txt <own_checks-3.0.txt>`__
(release 2.1's build in `own_checks-2.1.txt <own_checks-2.1.txt>`__, its sign-off excerpts as
``signoff/*-2.1.txt``). Both record checks passed (18 of 18 items each), so the figures equal
those recorded in ``runs/signoff.csv`` from the build of b6bc874: setup +0.468 ns at slow and hold
+0.101 ns at fast on the top, and the tile's figures of release 1.0. ``signoff/pending`` is empty.

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2`` (release 1.0's)
   * - ``scene_convolver.gds``
     - ``277a6ef786a9f1ab807b1fc94ee8b637d77c37cdc1eb88d39c2a64ae4965e718``

The build of b6bc874 in the working folder gave the same top GDS. The README's layout picture is
drawn from the clean-clone build (``make scene_convolver-final-image``, scaled to 640 pixels).

Own checks on the top: floorplan and scan targets 49 of 49 (largest spare distance 81.6 um),
scan shift through 14,955 flip-flops, views 636 of 636 arcs at each corner, the tile's views at
the top's loads 986 of 986 (up to 110.2 fF), flat timing at three corners in both modes (13, 11,
11, 11, 13 and 11 items), reset assertion at three corners in both modes on both levels and flat
(679 paths out of the tiles, every receiver held), the four-state run, the cell count, the LEF
pins and Liberty pin lists against release 2.0's with the planted fault of that comparison, and
the clock phase margins (0.193 ns each way at fast).

The planted faults of the extended checks were run on the b6bc874 build, not in ``make signoff``:
``make reset-timing-fault`` (slow, typical and shift), ``make reset-timing-flat-fault`` and
``make flat-timing-fault`` each failed the check as intended. A stricter copy of the kit's antenna
deck (the one that counts a driver joined only by a higher metal as no diode) ran by hand on the
clean-clone top GDS and found no marker.

The landing check also passed alone on a clean clone of ac3472c (the release with document edits)
with an empty HOME, 17 of 17 steps in 13.0 minutes.

Not run here: the extra DRC rules, which the release bars do not run at this size, and the
rebuild of the earlier releases, whose record is release 2.1's clean-clone build of 92f18c9.
