Release 1.1 from a clean clone
==============================

Release 1.1 is commit 0085bcd. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff`` and then ``make release`` at 8 threads.
Both levels of release 1.0 were built from the RTL to GDS, and the release 1.1 change from the
patched sources and release 1.0's final database, so nothing came from an earlier build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels and of the change, hand-off sets, sign-off of
       ``scatter_tile``, ``scene_convolver`` and ``scene_convolver_saturation``, own checks on
       both tops
     - 18 of 19 steps passed, exit 2. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (31), SIGNOFF OPEN for ``scene_convolver_saturation`` (31 passed, the
       goal of no added cell open). ``eco-saturation-flat-timing`` failed
     - 40.6 minutes
   * - ``make release``: ``--release`` on the tile, the top and the changed top
     - SIGNOFF PASS for the tile and the top (29 and 31 checks). SIGNOFF FAIL for the changed top:
       31 passed, goals failed, since an open item fails the release bars. Exit 1
     - 25.2 minutes

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL scene_convolver_saturation (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The only failing item of the changed top is ``cells_added: 4 (at most 0)``. Its check lines and
notes are in `signoff/scene_convolver_saturation.txt <signoff/scene_convolver_saturation.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks.txt <own_checks.txt>`__. The
failing own check is the flat timing comparison at fast described in the run record `Release 1.1
change: the SATURATED flag` (flat 1.040 ns, the change's own run 0.967 ns). Flat and model-based
timing agree there, and every other own check passes on both tops.

The GDS of both release 1.0 levels equals release 1.0's byte for byte (SHA-256 in `Releases`), and
the GDS of the changed top equals that of the build of commit 3d17999, SHA-256
``b0c7fe7f362e0e484d558dd656b15191cbf142acc1be8a36af5a474b88055397``. The figures of the changed
top's release run equal those recorded in ``runs/signoff.csv`` (its record check passed, 18 of 18
items).

The landing check (``.ci/run``) passed on a clean clone of 0085bcd with an empty HOME, 18 of 18
steps in 15.0 minutes. Its new step, the bench, coverage and mutants of the changed top's
configuration, accounts for most of the seven minutes it grew by.
