Release 5.0 from a clean clone
==============================

Release 5.0 is commit cecbeb7. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff``, then ``make release`` and ``make power``,
at 8 threads. Both levels were built from the RTL to GDS, so nothing came from an earlier build.
The landing check ran on another clean clone of the same commit with an empty HOME, beside the
sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, hand-off sets, sign-off of ``scatter_tile`` and
       ``scene_convolver``, and every own check
     - 19 of 19 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (31), every goal met
     - 27 minutes
   * - ``make release``: ``--release`` on the tile and the top
     - SIGNOFF PASS for both (29 and 31 checks), exit 0
     - 16.7 minutes
   * - ``make power``: breakdown of both levels
     - tile 21.97 mW (mean of six instances, 21.12 to 22.73), block 165.45 mW, exit 0 (release 4.0: 22.19 and 166.72 mW)
     - 2.7 minutes
   * - ``.ci/run`` (landing check) on cecbeb7, empty HOME
     - 17 of 17 steps passed, exit 0
     - 12.5 minutes, beside the clean-clone ``make signoff``
   * - ``.ci/run`` on 892a05d (the release with its documents), empty HOME
     - 17 of 17 steps passed, exit 0
     - 13.3 minutes, alone

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults

The check lines and notes of the two release runs are in `signoff/scatter_tile-5.0.txt
<signoff/scatter_tile-5.0.txt>`__ and `signoff/scene_convolver-5.0.txt <signoff/scene_convolver-5.0.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks-5.0.txt <own_checks-5.0.txt>`__
(release 4.0's under the names ending in ``-4.0``). Both record checks passed, so the figures equal
those recorded in ``runs/signoff.csv`` from the build of the same scripts in the working folder.
``signoff/pending`` is empty.

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``7e8b9a6d058375f5cbaef24271947f0c83af13d870836428a72c1e0a93fc9e7d``
   * - ``scene_convolver.gds``
     - ``4c0b7e31c53c0cd8b10c7906ba61e0600f4dde06ce1168646c8f34e733126d22``

The build in the working folder, from the same scripts, gave the same two GDS byte for byte.

.. list-table:: Sign-off figures (release runs)
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
   * - Die area (goal)
     - 479,169 um2 (479,200)
     - 7,218,888 um2 (7,219,000)
   * - Power at full load (goal)
     - 21.56 mW (23.1)
     - 163.16 mW (170.3)
   * - Setup at slow, hold at fast
     - +0.136, +0.039 ns
     - +0.500, +0.102 ns
   * - The flow's own setup and hold after fill, kit's current Liberty (``make flow-slack``)
     - +0.010, +0.050 ns
     - +0.368, +0.092 ns
   * - Static IR drop
     - 0.289%
     - 0.119%
   * - Synthesized cells, logic cells
     - 17,386, 16,960
     - 8,348, 8,138
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 16 of 20

Not run as steps of ``make signoff``: the planted faults of the reset timing, flat timing, model
check and cell count checks (``make reset-timing-fault``, ``make reset-timing-flat-fault``,
``make flat-timing-fault``, ``make LEVEL-model-check-fault``,
``make scatter_tile-model-check-loads-fault``, ``make cell-count-fault``) and of the floorplan
check (``make floorplan-check-faults``, a step of the landing check). They ran on the working
folder's build of the same scripts (the same GDS) and caught their faults. The loads fault first
stopped there: the new tile view's load columns lie at 46.8 and 360 fF instead of 23.4 and 180 fF,
so its old column moved ``psum_out_i[18]`` (91.2 fF in the new top) by less than the limit. It
now moves the 360 fF column of ``psum_out_i[25]``, the most loaded output (110.9 fF), and is caught
by 0.259 ns (commit 36ebfd6). The pins checks' and the flow slack check's planted faults ran
in ``make signoff`` and were caught.
