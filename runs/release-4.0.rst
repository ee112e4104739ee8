Release 4.0 from a clean clone
==============================

Release 4.0 is commit ac77026. We cloned it into an empty folder beside the project, linked
``build/`` to an empty folder, and ran ``make signoff``, then ``make release`` and ``make power``,
at 8 threads. Both levels were built from the RTL to GDS, so nothing came from an earlier build.
The landing check ran on a clean clone of 41f13eb, whose code is that of the release (the later
commits record the sign-off figures and change documents), with an empty HOME, beside a sign-off
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Duration
   * - ``make signoff``: build of both levels, hand-off sets, sign-off of ``scatter_tile`` and
       ``scene_convolver``, and every own check
     - 16 of 16 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks) and
       ``scene_convolver`` (31), both power goals met
     - 28.9 minutes
   * - ``make release``: ``--release`` on the tile and the top
     - SIGNOFF PASS for both (29 and 31 checks), exit 0
     - 19.4 minutes
   * - ``make power``: breakdown of both levels
     - tile 22.19 mW (mean of six instances, 21.32 to 22.95), block 167.51 mW, exit 0
     - 3.2 minutes
   * - ``.ci/run`` (landing check) on 41f13eb, empty HOME
     - 17 of 17 steps passed, exit 0
     - 13.0 minutes, beside the sign-off record run

The verdict lines of ``make release``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults

The check lines and notes of the two release runs are in `signoff/scatter_tile.txt
<signoff/scatter_tile.txt>`__ and `signoff/scene_convolver.txt <signoff/scene_convolver.txt>`__,
and the own checks' summary lines of ``make signoff`` in `own_checks.txt <own_checks.txt>`__
(release 3.0's under the names ending in ``-3.0``). Both record checks passed, so the figures
equal those recorded in ``runs/signoff.csv`` from the build of the same scripts in the working
folder. ``signoff/pending`` holds one row of the project's own, the tile's timing at the kit's
current Liberty (-0.005 ns).

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``73147dae5fbd99fcbc8aa972b72e79b60d31edac153ed927e253a122caee580d``
   * - ``scene_convolver.gds``
     - ``1945e0486edebbd1be91fac26249851b207c45d044a2d74c58247a96f417aa7e``

The build in the working folder, from the same scripts, gave the same two GDS byte for byte.

.. list-table:: Sign-off figures (release runs)
   :header-rows: 1

   * - Figure
     - ``scatter_tile``
     - ``scene_convolver``
   * - Power at full load (goal)
     - 21.76 mW (23.1)
     - 165.13 mW (170.3)
   * - Setup at slow, hold at fast
     - +0.089, +0.044 ns
     - +0.565, +0.105 ns
   * - Static IR drop
     - 0.223%
     - 0.138%
   * - Synthesized cells, logic cells
     - 17,386, 16,960
     - 8,287, 8,091
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 16 of 20

Not run: the planted faults of the reset timing, flat timing and cell count checks (``make
reset-timing-fault``, ``make reset-timing-flat-fault``, ``make flat-timing-fault``, ``make
cell-count-fault``), which are not steps of ``make signoff``. The pins check's planted fault
ran and was caught.
