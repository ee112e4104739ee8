Release 7.0 from a clean clone
==============================

Release 7.0 is commit 952a01d. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff`` and then ``make release``, at 8 threads.
The three levels were built from the RTL to GDS, so nothing came from an earlier build. The
landing check ran on a second clean clone of the same commit, with an empty HOME, beside the
clean-clone ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of the three levels, hand-off sets, sign-off of ``scatter_tile``,
       ``scene_convolver`` and ``scene_convolver_strip`` in all three modes, and every own check
     - 35 of 36 steps passed, exit 2. SIGNOFF PASS for ``scatter_tile`` (29 checks),
       ``scene_convolver`` (31) and ``scene_convolver_strip`` (31), every goal met. The step that
       failed is ``route-overflow``, the strip's global routing one track over on one gcell edge,
       which ``signoff/pending`` lists
     - 59.1 minutes
   * - ``make release``: ``--release`` on the tile, the L and the strip
     - SIGNOFF PASS for all three (29, 31 and 31 checks), exit 0
     - 26.1 minutes
   * - ``.ci/run`` (landing check) on 952a01d, empty HOME
     - 21 of 21 steps passed, exit 0
     - 16.8 minutes, beside the clean-clone ``make signoff``
   * - ``.ci/run`` on b3347b0 (the release with its documents), empty HOME
     - 21 of 21 steps passed, exit 0
     - 13.9 minutes, alone

The verdict lines of ``make signoff``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS scene_convolver_strip: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL  scene_convolver_strip: global routing ended with 1 gcell edges over the adjusted capacity by 1 tracks
    35 passed, 1 failed

The check lines and notes of the three release runs are in `signoff/scatter_tile.txt
<signoff/scatter_tile.txt>`__, `signoff/scene_convolver.txt <signoff/scene_convolver.txt>`__ and
`signoff/scene_convolver_strip.txt <signoff/scene_convolver_strip.txt>`__, and the own checks'
summary lines of ``make signoff`` in `own_checks.txt <own_checks.txt>`__ (release 6.0's under the
names ending in ``-6.0``). The record checks of all three passed, so the figures equal those
recorded in ``runs/signoff.csv``.

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac``, release 6.0's
   * - ``scene_convolver.gds`` (the L)
     - ``c60ecd6b356db9c981e41a4ab17ac6a61954b80a33e9ae7db3505a7fd03aca55``, release 6.0's
   * - ``scene_convolver.gds`` (the strip)
     - ``79b4dc053916f9bb468daaa7755af4a7e42d5d76a8b294804485d01ff3ad3475``

The build in the working folder, from the same layout scripts, gave the same three GDS byte for
byte. The tile's and the L's equal release 6.0's, so release 7.0 moves neither.

.. list-table:: Sign-off figures of the strip (release run)
   :header-rows: 1

   * - Figure
     - ``scene_convolver_strip``
   * - Die area (goal)
     - 4,876,853 um2 (4,877,000; the slot 5,000,000)
   * - Power at full load at 150 MHz (goal)
     - 177.80 mW (183.5)
   * - Setup at slow in ``func``, ``func_150`` and ``shift``
     - +0.807, +0.414, +9.236 ns
   * - Hold at fast in every mode
     - +0.082 ns
   * - The flow's own setup and hold after fill at 140 and 150 MHz (``make flow-slack``)
     - +0.403 and +0.099 ns, hold +0.019 ns at both
   * - Static IR drop at the 150 MHz workload
     - 0.175% (VSS), 0.130% (VDD)
   * - Synthesized cells, logic cells, placed cells
     - 8,356, 8,138, 13,684
   * - Mutants caught, all and control
     - 93.3%, 80%

The tile's and the L's release figures are release 6.0's (`Release 6.0 from a clean clone`).
``make power-goals`` passed all eight goals: the strip took 168.114 mW at 140 MHz and
180.123 mW at 150 MHz, the L 167.729 and 179.711 mW, and the tile 22.23 and 23.82 mW on average
in both.

Not run as steps of ``make signoff``: the planted faults of the reset timing, flat timing, model
check, cell count and hand-off SDC checks, at both tops (``make reset-timing-fault``,
``make reset-timing-flat-fault``, ``make reset-timing-strip-flat-fault``,
``make flat-timing-fault``, ``make flat-timing-strip-fault``, ``make LEVEL-model-check-fault``,
``make scatter_tile-model-check-loads-fault``, ``make scatter_tile-model-check-strip-loads-fault``,
``make cell-count-fault``, ``make handoff-sdc-fault``). The strip's, the cell count's and the
hand-off SDC's ran afterwards on the clean-clone build and caught every planted fault, the model
check at ``s_axil_awvalid``, the tile's loads at ``psum_out_i[25]`` under the strip's loads, flat
timing at slow, typical, ``func_150`` and a scan hop in ``shift``, and the reset flat fault through
``u_tile_5``'s clears in ``func`` and ``func_150``. The L's and the tile's, whose targets the
strip's now share, gave release 6.0's verdicts on another build of the same scripts. The planted faults of the floorplan, pins, flow slack, power goals, clock phase
and route overflow checks ran in ``make signoff`` and were caught.
