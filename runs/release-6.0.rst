Release 6.0 from a clean clone
==============================

Release 6.0 is commit 0d831ba. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff``, then ``make release`` and ``make power``,
at 8 threads. Both levels were built from the RTL to GDS, so nothing came from an earlier build.
Commit 0d831ba differs from a4f3fff, where the sign-off record was written, only in the release
name of the hand-off manifests and in three renamed report excerpts. The landing check ran on
another clean clone, of a4f3fff, with an empty HOME, beside a first clean-clone sign-off run of
a4f3fff that we stopped to take in the manifest fix.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, hand-off sets, sign-off of ``scatter_tile`` and
       ``scene_convolver`` in all three modes, and every own check
     - 23 of 23 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (31), every goal met
     - 32.7 minutes
   * - ``make release``: ``--release`` on the tile and the top
     - SIGNOFF PASS for both (29 and 31 checks), exit 0
     - 18.4 minutes
   * - ``make power``: breakdown of both levels at both grades
     - ran inside ``make signoff``, whose ``power-goals`` step builds it; afterwards ``make power``
       found everything up to date, exit 0
     - part of ``make signoff``
   * - ``.ci/run`` (landing check) on a4f3fff, empty HOME
     - 17 of 17 steps passed, exit 0
     - 13.7 minutes, beside the clean-clone ``make signoff`` of a4f3fff
   * - ``.ci/run`` on 44d7e3c (the release with its documents), empty HOME
     - 17 of 17 steps passed, exit 0
     - 13.1 minutes, alone

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults

The check lines and notes of the two release runs are in `signoff/scatter_tile-6.0.txt
<signoff/scatter_tile-6.0.txt>`__ and `signoff/scene_convolver-6.0.txt <signoff/scene_convolver-6.0.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks-6.0.txt <own_checks-6.0.txt>`__
(release 5.0's under the names ending in ``-5.0``). Both record checks passed, so the figures equal
those recorded in ``runs/signoff.csv`` from the build of the same scripts in the working folder.
``signoff/pending`` is empty.

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac``
   * - ``scene_convolver.gds``
     - ``c60ecd6b356db9c981e41a4ab17ac6a61954b80a33e9ae7db3505a7fd03aca55``

The build in the working folder, from the same layout scripts, gave the same two GDS byte for
byte.

.. list-table:: Sign-off figures (release runs)
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
   * - Die area (goal)
     - 479,169 um2 (479,200)
     - 7,218,888 um2 (7,219,000)
   * - Power at full load at 150 MHz (goal)
     - 23.41 mW (24.2)
     - 177.42 mW (183.5)
   * - Setup at slow in ``func``, ``func_150`` and ``shift``
     - +0.164, +0.141, +9.064 ns
     - +0.706, +0.236, +9.135 ns
   * - Hold at fast in ``func`` and ``func_150``, and in ``shift``
     - +0.078, +0.046 ns
     - +0.095, +0.095 ns
   * - The flow's own setup and hold after fill at 140 and 150 MHz, kit's current Liberty
       (``make flow-slack``)
     - +0.024, +0.017 ns at both
     - +0.406, +0.084 ns and +0.032, +0.084 ns
   * - Static IR drop at the 150 MHz workload
     - 0.273%
     - 0.142%
   * - Synthesized cells, logic cells
     - 17,453, 17,163
     - 8,356, 8,138
   * - Mutants caught, all and control
     - 90%, 90%
     - 93.3%, 80%

Power by ``make power`` at both grades (the tile is the mean of its six instances):

.. list-table::
   :header-rows: 1

   * - Grade
     - ``scatter_tile`` (goal)
     - ``scene_convolver`` (goal)
   * - 140 MHz, workload at 7.142 ns
     - 22.231 mW, 21.385 to 22.999 (23.1)
     - 167.729 mW (170.3)
   * - 150 MHz, workload at 6.666 ns
     - 23.819 mW, 22.912 to 24.642 (24.2)
     - 179.711 mW (183.5)

``make power-goals`` passed all four. Release 5.0's ``make power`` gave 21.97 and 165.45 mW at
140 MHz.

Not run as steps of ``make signoff``: the planted faults of the reset timing, flat timing, model
check, cell count and hand-off SDC checks (``make reset-timing-fault``,
``make reset-timing-flat-fault``, ``make flat-timing-fault``, ``make LEVEL-model-check-fault``,
``make scatter_tile-model-check-loads-fault``, ``make cell-count-fault``,
``make handoff-sdc-fault``). They ran on the working folder's build of the same layout scripts (the same GDS) and caught
every planted fault, the reset, flat timing and reset flat faults in ``func_150`` too. The planted faults of the floorplan, pins, flow slack,
power goals and clock phase checks ran in ``make signoff`` and were caught.
