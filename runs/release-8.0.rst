Release 8.0 from a clean clone
==============================

Release 8.0 is commit eb00858. We cloned it into an empty folder beside the project, linked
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
       ``scene_convolver`` and ``scene_convolver_strip`` in all three modes, every own check, and
       last ``make faults``
     - 30 of 30 steps passed, exit 0. SIGNOFF PASS for ``scatter_tile`` (29 checks),
       ``scene_convolver`` (31) and ``scene_convolver_strip`` (31), every goal met; 32 of 32
       planted faults caught
     - 64.2 minutes
   * - ``make release``: ``--release`` on the tile, the L and the strip
     - SIGNOFF PASS for all three (29, 31 and 31 checks), exit 0
     - 27.6 minutes
   * - ``.ci/run`` (landing check) on eb00858, empty HOME
     - 22 of 22 steps passed, exit 0
     - 17.7 minutes, beside the clean-clone ``make signoff``
   * - ``.ci/run`` on e4dc285 (the release with its documents), empty HOME
     - 22 of 22 steps passed, exit 0
     - 13.3 minutes, alone

The verdict lines of ``make signoff``::

    SIGNOFF PASS scatter_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS scene_convolver: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS scene_convolver_strip: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  scene_convolver_strip: global routing ended with no edge over the adjusted capacity
    faults: 32 caught, 0 not caught or not run, of 32 steps
    30 passed, 0 failed

The check lines and notes of the three release runs are in `signoff/scatter_tile.txt
<signoff/scatter_tile.txt>`__, `signoff/scene_convolver.txt <signoff/scene_convolver.txt>`__ and
`signoff/scene_convolver_strip.txt <signoff/scene_convolver_strip.txt>`__, and the own checks'
summary lines of ``make signoff`` in `own_checks.txt <own_checks.txt>`__ (release 7.0's under the
names ending in ``-7.0``). The record checks of all three passed, so the figures equal those
recorded in ``runs/signoff.csv``.

.. list-table:: GDS of the clean-clone build
   :header-rows: 1

   * - File
     - SHA-256
   * - ``scatter_tile.gds``
     - ``806325da1b3aca7d6d586145f02b98bbe9b703e786972f677ad0c56f838376ac``, release 6.0's
   * - ``scene_convolver.gds`` (the L)
     - ``b0277c00b517f815ae08e7f5c481ad42072ed3ad2308b92cb4751376f7991cb4``
   * - ``scene_convolver.gds`` (the strip)
     - ``98605b0b30a92eb96042bfd8ebd8c23614135f5a2fc032339f4344b2d4bc1d7e``

The build in the working folder gave the same three GDS byte for byte. The tile's is release
6.0's. The L's is release 6.0's but for the names of its two scene-table SRAM instances, which the
GDS keeps as instance properties; its DEF equals release 6.0's once the two names are mapped back,
and ``make scene_convolver-equiv-release`` passed in the run above:

.. code-block:: text

   equiv: PASS, synthesized netlist equal to build/scene_convolver/release_6.0/synth.v in 0.3 s, 1719 registers and clock gates paired
     renamed: u_control.u_tables.g_table[1].u_ram.u_ram is u_control.u_tables.g_table[1].u_ram.g_words_256.u_ram
     renamed: u_control.u_tables.g_table[0].u_ram.u_ram is u_control.u_tables.g_table[0].u_ram.g_words_256.u_ram

.. list-table:: Sign-off figures of the strip (clean-clone ``make signoff``)
   :header-rows: 1

   * - Figure
     - ``scene_convolver_strip``
   * - Die area (goal; limit)
     - 4,375,553 um2 (4,376,000; 4,380,000)
   * - Power at full load at 150 MHz (goal)
     - 177.15 mW (183.5)
   * - Setup at slow in ``func``, ``func_150`` and ``shift``
     - +0.759, +0.361, +9.188 ns
   * - Hold at fast in every mode
     - +0.088 ns
   * - The flow's own setup and hold after fill at 140 and 150 MHz (``make flow-slack``)
     - +0.335 and +0.006 ns, hold +0.031 ns at both
   * - Static IR drop at the 150 MHz workload
     - 0.192% (VSS), 0.130% (VDD)
   * - Synthesized cells, logic cells over all levels, placed cells of the top and over all levels
     - 8,322, 111,133, 13,390, 135,700
   * - Coverage, mutants caught (all, control)
     - 100%, 100%, 28 of 30, 16 of 20
   * - Own checks
     - floorplan and scan 69 of 69, scan shift of 13,433 flip-flops, the four-state run at 64 words,
       views 636 of 636 and the tile's views at the strip's loads 986 of 986 at each corner, flat
       timing 107 of 107, reset assertion in all three modes (worst port +0.388 ns in
       ``func_150``), clock phase 0.162 and 0.146 ns, power 167.46 and 179.42 mW, pins 169,
       global routing with no edge over

The tile's and the L's figures are release 6.0's, as their layouts are, and their checks passed
as before (L: setup +0.236 ns in ``func_150``, 177.42 mW).

What was not run: the strip's build of release 7.0's commit (952a01d), which `Releases` describes
how to rebuild; release 7.0's clean-clone record stands for it.
