Release 2.1 from a clean clone
==============================

Release 2.1 is commit 92f18c9. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff`` and then ``make release`` at 8 threads
with an empty HOME. Both levels were built from the RTL to GDS and the change was made again on the
new top, so nothing came from an earlier build. The landing check ran beside the first half of the
``make signoff`` run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, the change on the top, hand-off sets, sign-off of
       ``scatter_tile``, ``scene_convolver`` and ``scene_convolver_symmetric``, own checks on all
       three
     - 24 of 25 steps passed, exit 2. SIGNOFF PASS for ``scatter_tile`` (29 checks),
       ``scene_convolver`` (31) and ``scene_convolver_symmetric`` (32). ``eco-symmetric-reset-timing``
       failed, as listed in ``signoff/pending``
     - 43.9 minutes
   * - ``make release``: ``--release`` on the tile, the top, and the changed top
     - SIGNOFF PASS for all three (29, 31 and 32 checks), exit 0
     - 26.7 minutes

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS scene_convolver_symmetric: 32 passed; not applicable: rebuilt, faults

The check lines and notes of the three release runs are in `signoff/scatter_tile-2.1.txt
<signoff/scatter_tile-2.1.txt>`__, `signoff/scene_convolver-2.1.txt <signoff/scene_convolver-2.1.txt>`__ and
`signoff/scene_convolver_symmetric.txt <signoff/scene_convolver_symmetric.txt>`__, and the own
checks' summary lines of ``make signoff`` in `own_checks-2.1.txt <own_checks-2.1.txt>`__ (release 2.0's in
`own_checks-2.0.txt <own_checks-2.0.txt>`__). On the changed top: floorplan and scan targets 49 of
49, scan shift through 14,962 flip-flops, views 636 of 636 arcs at each corner, the tile's views
at its loads 986 of 986, flat timing 11 and 11 items, the four-state run on the patched RTL and
bench, the cell count, the LEF pins and Liberty pin lists against release 2.0's and the planted
fault of that comparison, and the clock phase margins. Its reset timing fails at two ports:

::

    FAIL  scene_convolver rst_n setup slow: worst -0.605 ns at m_axis_tdata[0], through u_output.m_axis_tdata[3]$_DFF_PN0_/RESET_B, 2 of 223 endpoints failing
    failing   setup   -0.470  m_axis_tdata[12]  (through u_output.m_axis_tdata[20]$_DFF_PN0_/RESET_B)
    reset timing: scene_convolver slow, 9 passed, 1 failed

Release 2.0's levels passed every own check, as at their release, and their record checks passed
(18 of 18 items each), so their figures equal the recorded ones.

.. list-table:: GDS of the clean clone
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``, release 1.0's
   * - ``scene_convolver.gds``
     - ``0202606d65ccc49f405e25f876fb2a942980fd09004baf942b52cf925e19c8e7``, release 2.0's
   * - ``scene_convolver.gds`` of release 2.1 (``build/scene_convolver/eco_symmetric``)
     - ``ec1e9c2e898895193bbb8ea597d39783e634c3952f552ac9b5e20d01d04bb650``, the same as the
       working build of commit 71a192a

The landing check (``.ci/run``) passed on a clean clone of commit 525f53b with an empty HOME, 18 of
18 steps in 17.9 minutes, beside this ``make signoff`` run. Commit 525f53b differs from 92f18c9 by
the own check of the tile's views at the changed top's loads and by documents, none of which the
landing check runs. The landing check now also runs the lock, design, bench, coverage and mutant
checks of the changed top's configuration on the patched copy. It passed again on a clean clone
of commit 038b3c9, which differs from 92f18c9 in documents only, 18 of 18 steps in 18.3 minutes
with nothing else running.
