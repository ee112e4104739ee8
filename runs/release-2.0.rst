Release 2.0 from a clean clone
==============================

Release 2.0 is commit c473133. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff`` and then ``make release`` at 8 threads
with an empty HOME. Both levels were built from the RTL to GDS, so nothing came from an earlier
build. The machine also ran the release bars on the working build for the first half of the
``make signoff`` run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, hand-off sets, sign-off of ``scatter_tile`` and
       ``scene_convolver``, own checks on both levels
     - 12 of 12 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (30 checks)
     - 24 minutes
   * - ``make release``: ``--release`` on the tile, then the top
     - SIGNOFF PASS for both, 29 and 31 checks, exit 0
     - 13.3 minutes

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults

The check lines and notes of both release runs are in `signoff/scatter_tile-2.0.txt
<signoff/scatter_tile-2.0.txt>`__ and `signoff/scene_convolver-2.0.txt <signoff/scene_convolver-2.0.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks-2.0.txt <own_checks-2.0.txt>`__: both
floorplan checks (27 and 49 items, the spare distance of every unit among them), both scan shifts
(2,193 and 14,962 flip-flops), both model checks, the cell count, flat timing (11 and 11 items at
slow and fast), reset timing and the four-state run. The top's record check passed (18 of 18
items), so its figures equal those renewed at commit f7f325f: setup +0.547 ns at slow, hold
+0.088 ns at fast, 189.39 mW.

.. list-table:: GDS of the clean clone
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``ae5c4778b8268aa650cb5e22923c877a26050512a60c9191dffc8ce87b31a6a2``, release 1.0's
   * - ``scene_convolver.gds``
     - ``0202606d65ccc49f405e25f876fb2a942980fd09004baf942b52cf925e19c8e7``, the same as the
       build of commit b2f7e27, whose final DEF also matches byte for byte

Later commits change documents only. The landing check (``.ci/run``) passed on a clean clone of
commit 7b221eb, which differs from c473133 in documents only, with an empty HOME: 17 of 17 steps
in 10.8 minutes, beside the ``make release`` run. It now runs the benches, coverage and mutants
of the two levels alone, and the floorplan check's planted faults after the top's placement, since
one of them is on the top.

Releases 1.0 and 1.1 rebuilt
----------------------------

After release 2.0 left main, a clean clone of commit e19376a (release 1.1) was built the same way
with an empty HOME at 8 threads. ``make signoff`` passed 19 of 19 steps in 34 minutes: SIGNOFF
PASS for release 1.0's ``scatter_tile`` (29 checks) and ``scene_convolver`` (31), SIGNOFF OPEN for
``scene_convolver_saturation`` (31 passed, the goal of no added cell open), and every own check on
both tops. The three GDS have the SHA-256 of `Releases`: ``ae5c4778...`` (tile), ``f2cfa376...``
(release 1.0's top) and ``b0c7fe7f...`` (release 1.1's top). ``make release`` was not run on this
clone.
