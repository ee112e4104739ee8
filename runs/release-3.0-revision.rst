Release 3.0: the symmetric range in the output stage
====================================================

Release 2.1 gave the output its symmetric range with gates after the output register, and the
reset's assertion then reached bits 0 and 12 of ``m_axis_tdata`` 0.605 and 0.470 ns after their
output budget at slow. No metal-only change could meet that (run record of the release 2.1
change). Release 3.0 folds the same function into the output stage's arithmetic and lays the top
out again from synthesis with release 2.0's scripts and settings. The tile is release 1.0's. The
figures below come from the ``make signoff`` build of commit b6bc874 (15 of 15 steps, 22.2
minutes), unless a row names another run. The clean-clone runs of the release commit are in
`Release 3.0 from a clean clone`.

The RTL change
--------------

In ``rtl/output_stage.sv`` the saturation of ``scale()`` clips a rounded value below -2047 to
0x801, where it clipped below -2048 to 0x800, and ``out_of_range()`` compares against -2047. The
ports leave the output register directly, as in release 2.0. The bench, model and documents took
release 2.1's patched text, and ``eco/symmetric`` left main with its make rules and sign-off
configuration. The sign-off command's bench checks (``make bench-scene_convolver``) passed 15 of
15 runs, with lines and branches at 100% (835 and 456) and mutants at 29 of 30 and 17 of 20,
release 2.0's rates with its survivors (10, 93, 98 and 101). Five broken copies of the output
stage each fail the bench (`Verification`, section Symmetric output range). Synthesis gives 8,363
cells against release 2.0's 8,409.

The output stage's slack
------------------------

The extra compare lies on the output register's data side, which had the least slack of the
stage in release 2.0. We timed the 25 output registers' data pins at slow with 5% OCV and 0.2 ns
uncertainty, in a short session of the layout tool on each stage's database (placement with its
estimated wires, the final layout with the hand-off SPEF). The session was run by hand and is not
part of the flow.

.. list-table:: Worst setup slack at the output registers' data pins, slow (ns)
   :header-rows: 1

   * - Stage
     - Release 2.0 (build of 92f18c9)
     - Release 3.0
   * - Placement (ideal clocks)
     - +0.899 (``m_axis_tdata[21]``)
     - +0.808 (``m_axis_tdata[16]``)
   * - Final layout, extracted
     - +0.541 (``saturated``)
     - +0.383 (``m_axis_tdata[3]``)
   * - Sign-off, whole top
     - +0.547
     - +0.468

The compare costs about 0.1 to 0.16 ns, and the output register now holds the top's worst path in
the layout tool's timing (+0.383 ns, equal to the final stage's WNS). Sign-off reads +0.468 ns for
the whole top.

Reset assertion
---------------

``make reset-timing`` passes at every register, SRAM pin and port of the new top at slow, typical
and fast, in both modes. The ports leave their registers directly again, so the reset reaches
them through the tree and the clear arc alone.

.. list-table:: Reset assertion at the ports, setup slack at slow (ns)
   :header-rows: 1

   * - Port
     - Release 2.0 (build of 92f18c9)
     - Release 2.1
     - Release 3.0
   * - ``m_axis_tdata[0]``
     - +0.382
     - -0.605
     - +0.522
   * - ``m_axis_tdata[12]``
     - +0.166
     - -0.470
     - +0.635
   * - ``m_axis_tdata[20]``
     - +0.209
     - +0.131
     - +0.929
   * - Worst port
     - ``m_axis_tdata[12]``, +0.166
     - ``m_axis_tdata[0]``, -0.605
     - ``m_axis_tdata[0]``, +0.522

Release 2.0's own record gives +0.131 ns at ``m_axis_tdata[20]`` as its worst port, as does the
changed top of release 2.1. The build of 92f18c9 has release 2.0's GDS but reads other port
figures (up to 80 ps apart), since its hand-off constraints were written by later scripts and
refer the port budgets to the register chosen at slow alone, where release 2.1's constraints take
the register of the layout's own timing. Release 3.0's hand-off chooses at slow alone.

What failed on the way
----------------------

Three stages stopped on the first build of the new RTL, and each led to a fix in the flow.

- The ECO stage found 133 slew violations, all on the scan enable of the 131 spare flip-flops
  (3.38 ns against 2.51 ns) and on ``scan_en`` itself, and the repair that buffered them changed
  spare cells' nets, which the stage refuses. The spare groups are made on the port's own net,
  which otherwise drives only the port buffer. In release 2.0 timing repair happened to rebuffer
  that net. The top's repair hook now moves the spares' enables behind the port buffer, where
  repair buffers them with the others (``spares: 131 scan enables moved behind the port
  buffer``).
- The router closed a ring in the wire of a tie net (``net4475``) through two neighbouring pins
  of delay-line SRAM 0, ``A_DIN[28]`` and ``A_BIST_DIN[28]``, which it reached both from below and
  by a strap between them, and the stage's wiring check stopped. Routing the net again, with
  other seeds, and the router's own ring repair all drew the same ring. A ring joins nothing new
  and opens nothing, and sign-off's routing and LVS checks pass it, so the routed stages now list
  rings and let them stand, while any other wiring fault still stops them.
- ``make reset-timing`` failed at slow: -0.126 ns at delay-line SRAM 0's ``A_WEN``, through the
  clear of ``u_input.input_cycle[1]`` and nine gates, two of them ``sg13g2_inv_1`` driving 0.06
  and 0.12 pF (0.65 ns each). Release 2.0 had +0.701 ns there in the same check. Stock repair does
  not time the clear arcs, so it never saw the path. The top's ECO stage now repairs such paths
  with the arcs on: the gate with the longest stage between the clear and a free endpoint is made
  one size stronger until every path keeps 0.10 ns. One inverter, ``rebuffer1507`` from
  ``sg13g2_inv_1`` to ``inv_4``, gave +0.200 ns. A first margin of 0.05 ns left +0.030 ns once
  the cell was routed again.

::

    eco: 2 reset assertion paths under 0.10 ns, worst -0.130 ns at u_delay_line.u_copy_0.u_ram/A_WEN
    eco: reset assertion to u_delay_line.u_copy_0.u_ram/A_WEN (-0.130 ns): rebuffer1507 sg13g2_inv_1 to sg13g2_inv_2
    eco: reset assertion to u_delay_line.u_copy_0.u_ram/A_REN (0.070 ns): rebuffer1507 sg13g2_inv_2 to sg13g2_inv_4
    eco: after 0 endpoints under the setup margin, 0 under the hold margin, 0 slew, 0 capacitance and 0 fanout violations
    eco: 0 reset assertion paths under 0.10 ns

The tile's stages ran again with each of these script changes and gave release 1.0's GDS byte for
byte (SHA-256 ae5c4778...).

The new layout
--------------

The floorplan gave release 2.0's outline (3,913.44 x 1,897.56 um, notch at 980.16 and 929.88 um),
pins and pin order, since they follow from the tile's and SRAMs' sizes and the fixed channel
widths. ``make scene_convolver-pins`` finds the same 169 LEF pins with their shapes and order,
and the same 167 signal pins in each Liberty corner, as release 2.0's hand-off. The spare groups
are placed again by unit on the new placement: 131 groups (release 2.0: 138), every register
within 90 um of a group of its unit, none in use. Tie sharing took 1,411 tie loads to 446 cells.

.. list-table:: Release 2.0 and release 3.0 tops
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
     - Run
   * - Setup slack at slow, hold slack at fast
     - +0.547, +0.088 ns
     - +0.468, +0.101 ns
     - top sign-off
   * - Placed standard cells (spare, tie)
     - 13,362 (1,518, 183)
     - 13,111 (1,441, 184)
     - ``make cell-count``
   * - Views against extracted timing, worst
     - 636 of 636, 5.2 ps
     - 636 of 636, 4.3 ps
     - ``make scene_convolver-model-check``
   * - Clock pin phase margins at fast
     - 0.130 ns ``clk`` to ``cfg_clk``, 0.242 ns back
     - 0.193 ns both ways
     - ``make scene_convolver-clock-phase``
   * - ``m_axis_tdata`` clock to output at slow, bits 0 and 12 among the rest
     - 3.731 and 3.667 ns in 3.510 to 3.768 (release 2.1: 4.583 and 4.525)
     - 3.728 and 3.616 ns in 3.526 to 3.891
     - ``make scene_convolver-pins``
   * - Power at full load
     - 189.39 mW
     - 189.22 mW
     - top sign-off

The clock-to-output figure is the larger of the first entries (least slew and load) of each bit's
rise and fall tables in the slow view. The release 2.0 figures of that row and of the clock phase
come from the build of 92f18c9.

Not checked
-----------

The output registers' slack at placement and on the final layout comes from the hand-run session
above, not from a committed script. Sign-off's own slack check covers the whole top. The ring
that the router left on the tie net stays in the layout, and only sign-off's routing and LVS
checks and our wiring check's listing judge it.
