Model check of the top's views
==============================

The chip times the scene convolver with its Liberty views at slow, typical and fast. The views
stage writes them from the routed top with its extracted parasitics, the tile's views and the
SRAMs' Liberty. We now hold them to the limit that the tile's views already meet, 50 ps or 3% of
each arc, whichever is larger, with the same script. ``make scene_convolver-model-check`` times the
top once from its hand-off netlist and SPEF with those libraries, and once from its own view in a
wrapper with the same ports, with ideal inputs (``views``) and again with an ``sg13g2_buf_4`` on
every input (``drivers``), and compares clock to output on both edges, and setup and hold at every
input.

The runs were made with the scripts of commit 33742aa on the current build of both levels, the
layout signed off at commit 555e366, whose final databases have the content that their views and
hand-off files were written from. Nothing was rebuilt.

What the top needed
-------------------

The tile has one clock. The top has two, ``clk`` and ``cfg_clk``, and the check took the first
only, so the control port's inputs and outputs had no arcs of their own. Each clock now launches
the inputs in turn, with the paths to the other clock's registers cut, so that an input gets one
arc for each clock that captures it, as the view relates each check to one clock pin. The scan
inputs, for example, enter at ``cfg_clk`` flip-flops and are checked against ``cfg_clk``. Clock to
output arcs take the edge times of the clock that launches them. The arc names now carry the clock
(``feed_start setup to clk, input rise``).

The script used to remove the port budgets with ``unset_input_delay``, which removes nothing when
no clock is given. The zero delay set after it replaced each budget, because it was of the same
clock. With a second clock that no longer holds, since a delay with a reference pin can only be
replaced by one of the same clock (OpenSTA fails some time after such a delay is deleted). The
script now takes each input's clock from its paths, replaces the budget by a zero delay of that
clock and adds zero delays of the other clocks.

The first run then failed 32 arcs at each corner, all "in the extracted scene_convolver only", at
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``. The control port ignores these address bits, so
their ports connect to nothing, yet OpenSTA gives them a finite slack (-9.376 ns setup and
+2.020 ns hold at slow, with the budgets). An input that starts no timed path now has no arc, and
the log names it. These four are the only ones.

Results
-------

Every arc of the top lies within its limit at every corner, 636 of 636: 284 clock to output arcs
and 176 each of setup and hold. Worst arc of each run, view against extracted top, in ns:

.. list-table:: ``make scene_convolver-model-check``
   :header-rows: 1

   * - Corner
     - Inputs
     - Within limit
     - Worst arc
     - Extracted
     - View
     - Difference
     - Limit
   * - slow
     - views
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 1.4509
     - 1.4903
     - +0.0395
     - 0.0500
   * - slow
     - drivers
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 1.4534
     - 1.4928
     - +0.0394
     - 0.0500
   * - typical
     - views
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 0.8973
     - 0.9222
     - +0.0249
     - 0.0500
   * - typical
     - drivers
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 0.8980
     - 0.9229
     - +0.0249
     - 0.0500
   * - fast
     - views
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 0.6071
     - 0.6232
     - +0.0161
     - 0.0500
   * - fast
     - drivers
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - 0.6074
     - 0.6235
     - +0.0161
     - 0.0500

The falling hold of ``s_axil_wvalid`` and ``s_axil_awvalid`` stands apart at every corner. At slow
it uses 79% of its limit, and the next arc is 7.4 ps off:

::

    PASS  s_axil_wvalid hold to cfg_clk, input fall            extracted  1.4509  view  1.4903  difference +0.0395  limit 0.0500
    PASS  s_axil_awvalid hold to cfg_clk, input fall           extracted  1.4579  view  1.4973  difference +0.0395  limit 0.0500
    PASS  s_axil_wdata[17] hold to cfg_clk, input fall         extracted  1.5080  view  1.5153  difference +0.0074  limit 0.0500

The view asks for the larger hold time, so it errs on the safe side. The hold constraint is large
because the ``cfg_clk`` tree reaches the control port's registers 2.27 ns after the pin at slow,
against 0.59 ns of data path from ``s_axil_wvalid``. Why the view is 39 ps above the layout on
these two inputs alone was not traced. The other worst figures at slow are 5.4 ps for clock to
output (``m_axis_tdata[3]``, with drivers) and 5.0 ps for setup (``s_axil_wvalid`` falling).

The tile after the change
-------------------------

``make scatter_tile-model-check`` passes 986 of 986 arcs at every corner and condition, as before.
We compared its reports with those of the run before the change, arc by arc with the names mapped,
and every extracted and view figure is the same. The worst arc is still ``feed_start`` setup, input
fall, at slow with drivers (0.8529 ns extracted, 0.8711 ns view, +18.2 ps).

Planted faults
--------------

``make scene_convolver-model-check-fault`` moves the rising setup table of ``s_axil_awvalid``, an
input on ``cfg_clk``, by 100 ps in a copy of the slow view. The check fails that arc alone:

::

    model check: fault planted in build/timing_checks/model_check/scene_convolver/fault/scene_convolver_slow_fault.lib, rise_constraint of setup_rising at s_axil_awvalid moved by 0.1 ns
    FAIL  s_axil_awvalid setup to cfg_clk, input rise          extracted -0.2001  view -0.1002  difference +0.0999  limit 0.0500
    model check: slow views, 635 passed, 1 failed
    model check fault: caught at s_axil_awvalid setup to cfg_clk, input rise

``make scatter_tile-model-check-fault`` still fails the tile's ``feed_start`` setup, input rise, by
the same +0.0999 ns.

What was run and what was not
-----------------------------

The four targets ran from a makefile that holds ``checks/timing.mk`` and the levels' settings
alone, on the build in ``build/``. Through the Makefile, ``make`` would first have rebuilt both
levels from synthesis, because the checkout's flow scripts and settings had changed since that
build. Their outputs are in ``build/timing_checks/model_check/LEVEL``.

Not covered:

- The top's extracted side times the tiles with their views, so this check judges what the top's
  view adds. The tile's views are held by the tile's check, and the flat run times the tiles from
  their own netlists.
- The views' pulse width, minimum period and clock tree path arcs are not compared, at either
  level. Neither level's view has a combinational arc.
- Outputs are loaded with the constraints' 10 fF only.
- Only the functional mode is compared.
- The four unread address bits have no arc on either side.

On the rebuilt layout
---------------------

On the layout of commit 6a74684, whose views choose the budgets' reference pins on the extracted
wires, the top's worst arc is 8.7 ps off (``s_axil_wvalid`` hold to ``cfg_clk``, input fall, at
slow), down from 39.5 ps. All 636 arcs pass at every corner and condition, and the tile's 986 with
17.8 ps at worst (``feed_valid`` setup at slow, with input buffers). The planted fault is caught
at both levels:

.. code-block:: text

   model check: slow views, 636 passed, 0 failed
   model check fault: caught at s_axil_awvalid setup to cfg_clk, input rise
