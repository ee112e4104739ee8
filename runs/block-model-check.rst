Model check of the top's views
==============================

The chip times the scene convolver with its Liberty views at slow, typical and fast, which the
views stage writes from the routed top with its extracted parasitics, the tile's views and the
SRAMs' Liberty. We hold them to the limit that the tile's views already met, 50 ps or 3% of each
arc, whichever is larger, with the same script. ``make scene_convolver-model-check`` times the top
once from its hand-off netlist and SPEF and once from its own view in a wrapper with the same
ports, with ideal inputs (``views``) and again with an ``sg13g2_buf_4`` on every input
(``drivers``). It compares clock to output on both edges, and setup and hold at every input.

What the top needed
-------------------

The tile has one clock. The top has two, and the check took only ``clk``, so the control port had
no arcs of its own. Each clock now launches the inputs in turn, with the paths to the other clock's
registers cut, so that an input gets one arc for each clock that captures it (the scan inputs, for
example, are checked against ``cfg_clk``). The arc names carry the clock (``feed_start setup to
clk, input rise``).

The script removed the port budgets with ``unset_input_delay``, which removes nothing when no clock
is given, and relied on the zero delay set after it to replace each budget. With a second clock
that fails, because a delay with a reference pin can only be replaced by one of the same clock. The
script therefore takes each input's clock from its paths, replaces the budget by a zero delay of
that clock and adds zero delays of the other clocks.

The first run then failed 32 arcs at each corner, all "in the extracted scene_convolver only", at
``s_axil_araddr[1:0]`` and ``s_axil_awaddr[1:0]``. The control port ignores these address bits, so
their ports connect to nothing, yet the timer gives them a finite slack (-9.376 ns setup and
+2.020 ns hold at slow, with the budgets). An input that starts no timed path gets no arc, and the
log names it. These four are the only ones.

Results
-------

The first results were taken with the scripts of commit 33742aa on the layout of 555e366, without
a rebuild. Every arc of the top lay within its limit at every corner, 636 of 636 (284 clock to
output arcs and 176 each of setup and hold). The falling hold of ``s_axil_wvalid`` and
``s_axil_awvalid`` stood apart at every corner, with the view above the layout. At slow it used 79%
of its limit:

::

    PASS  s_axil_wvalid hold to cfg_clk, input fall            extracted  1.4509  view  1.4903  difference +0.0395  limit 0.0500
    PASS  s_axil_awvalid hold to cfg_clk, input fall           extracted  1.4579  view  1.4973  difference +0.0395  limit 0.0500
    PASS  s_axil_wdata[17] hold to cfg_clk, input fall         extracted  1.5080  view  1.5153  difference +0.0074  limit 0.0500

The view asks for the larger hold time, so it errs on the safe side. The layout of 6a74684, whose
views choose the budgets' reference pins on the extracted wires, brought this arc to 8.7 ps.

.. list-table:: Worst arc of each level, view against extracted, slow corner (``make LEVEL-model-check``)
   :header-rows: 1

   * - Level
     - Arcs within limit
     - Worst arc
     - Layout of 555e366
     - Layout of 6a74684
   * - ``scene_convolver``
     - 636 of 636
     - ``s_axil_wvalid`` hold to ``cfg_clk``, input fall
     - +39.5 ps (views), +39.4 ps (drivers)
     - +8.6 ps (views), +8.7 ps (drivers)
   * - ``scatter_tile``
     - 986 of 986
     - setup, input fall, with drivers
     - +18.2 ps (``feed_start``)
     - +17.8 ps (``feed_valid``)

At 555e366 the top's worst arc was 24.9 ps at typical and 16.1 ps at fast, on the same input. The
tile's reports after the script change matched those before it, arc by arc with the names mapped.
From the check's summary lines and slow report on the layout of 6a74684:

.. code-block:: text

   model check: slow drivers, 986 passed, 0 failed
   model check: slow drivers, 636 passed, 0 failed
   PASS  s_axil_wvalid hold to cfg_clk, input fall            extracted  2.0908  view  2.0995  difference +0.0087  limit 0.0627

Inputs that switch together
---------------------------

The account above of the 39.5 to 8.7 ps change does not hold. The reference pins do not enter
the view: a view of release 2.0's top written with other reference registers was byte for byte
the same. The arc comes from the layout tool, which writes the views and times the inputs of a
gate that carry one signal (here a write enable and its inverse on an ``sg13g2_a22oi_1``) as
switching together, 33 ps faster than the timers that read the view. Release 1.0's layout had the
same error, but another path stood 8.5 ps behind and set the arc. Release 2.0's top showed it in
full, 39.3 ps at slow. From release 2.1 the top's views are written with each input timed alone,
and the worst arc of release 2.0's top is 5.2 ps at slow (run record of the release 2.1 change,
section The top's model check). The tile's views, release 1.0's hand-off, are written as before.

Planted faults
--------------

``make scene_convolver-model-check-fault`` moves the rising setup table of ``s_axil_awvalid``, an
input on ``cfg_clk``, by 100 ps in a copy of the slow view. The check fails that arc alone:

::

    FAIL  s_axil_awvalid setup to cfg_clk, input rise          extracted -0.2001  view -0.1002  difference +0.0999  limit 0.0500
    model check: slow views, 635 passed, 1 failed
    model check fault: caught at s_axil_awvalid setup to cfg_clk, input rise

``make scatter_tile-model-check-fault`` fails the tile's ``feed_start`` setup, input rise, by the
same +0.0999 ns. Both faults were caught again on the layout of 6a74684.

What was run and what was not
-----------------------------

At 555e366 the four targets ran from a makefile that holds ``checks/timing.mk`` and the levels'
settings alone, because the Makefile would first have rebuilt both levels from synthesis. On the
layout of 6a74684 they ran in ``make signoff``.

Not covered:

- The top's extracted side times the tiles with their views, so this check judges what the top's
  view adds. The tile's views are held by the tile's check, and the flat run times the tiles from
  their own netlists.
- Why the view stood 39 ps above the layout on two inputs alone at 555e366 was not traced.
- The views' pulse width, minimum period and clock tree path arcs are not compared at either
  level. Neither level's view has a combinational arc.
- Outputs are loaded with the constraints' 10 fF only.
- Only the functional mode is compared.
- The four unread address bits have no arc on either side.
