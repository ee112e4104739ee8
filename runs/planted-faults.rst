Planted faults
==============

``make faults`` runs every planted fault of the project at every level and requires each target to
end with its line that the fault was caught. Before it, ``make signoff`` ran nine of these targets
as steps of its own, and the rest (the strip's model check, the tile at the strip's loads, flat
timing, the flat reset fault, the cell count, the hand-off SDC, equivalence, the scan shifts, the
four-state run and the guards of the tops) ran only by hand or in the landing check. Both runs
below used a copy of the build of release 7.0's layouts (commit 952a01d, whose inputs match
ea685e4) in a new worktree, at 4 threads. Its L and strip had been laid out again there with a
log line added to the reset repair, to the same final DEF and GDS.

First run
---------

The first run had the target and the changed cell count fault, and failed two of 31 targets:

::

    === scene_convolver-guards
    guard open_grid: FAIL, grid went through
    6 passed, 1 failed
    === scene_convolver-guards NOT CAUGHT
    === scene_convolver_strip-guards
    guard open_grid: FAIL, grid went through
    === scene_convolver_strip-guards NOT CAUGHT
    faults: 29 caught, 2 not caught or not run, of 31 steps

The open grid guard takes the connection between the Metal1 rails and the straps out of a copy of
the level's grid script and expects the grid stage to stop. It looked for a connection to Metal4,
which only the tile has. The tops join their rails to TopMetal1, so the copy was the grid itself
and the stage went through. The guard now takes out the connection whose lower layer is Metal1,
and both grid guards stop when their edit finds nothing to change.

The run also laid out the tile twice, the L twice and the strip once, synthesized both tops
again and ran the power analysis again, although no input had changed. The layouts came out the same (final DEF and
GDS equal to the copy's), but the run took 8 min 54 s. The Makefile declared ``.SECONDARY:``
without prerequisites, which makes every target secondary, and GNU make 4.4.1 then took a content
stamp whose rule it had looked up before reading its date for an intermediate file. It compared
the file behind the stamp with the stage's output instead of the stamp, so a source file newer
than the build (any new checkout) or a stage run again with the same result made every later
stage run again. ``make -d`` gave the reason as unknown, and ``make -p`` listed 131 stamps as
intermediate. The Makefile now declares ``.NOTINTERMEDIATE:`` instead, and on a fresh copy of the
release build ``make scatter_tile-equiv-fault`` then wrote only the equivalence netlist, where it
had synthesized the tile and run its first five stages again, and the equivalence and scan shift
faults of both tops wrote only their netlists.

Second run
----------

With both fixes all 31 targets were caught, and no stage of the layout ran:

.. list-table:: ``make faults`` on the copy of the release 7.0 build
   :header-rows: 1

   * - Run
     - Caught
     - Not caught
     - Layout stages run again
     - Time
   * - First
     - 29
     - 2 (the guards of both tops)
     - tile twice, L twice, strip once, power analysis
     - 8 min 54 s
   * - Second
     - 31
     - 0
     - none
     - 4 min 42 s

::

    === cell-count-fault
    FAIL  scatter_tile: 2 cells in no class: stray_15513 (no rule for the name, master sg13g2_inv_1), clkbuf_0__00001_ (clock name with master sg13g2_nand2_1)
    cell count fault: caught, stray_15513 and clkbuf_0__00001_ of scatter_tile named and nothing else
    ...
    === power-goals-fault
    fault scene_convolver_strip no_summary: caught
    faults: 31 caught, 0 not caught or not run, of 31 steps

What was not run
----------------

- ``make signoff`` with ``make faults`` as its last step, on a clean clone.
- ``make -n`` still lists every stage, because a content stamp's recipe runs on every call and a
  dry run takes it as changed. Whether a stage would run shows only in a real run.
- Rules that read a file's date rather than its stamp (the top's floorplan against the tile's views,
  the power analysis against the level's scripts and the final database) still run again after a
  new checkout. The layouts do not change by it.
