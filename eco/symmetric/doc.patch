diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -92,7 +92,8 @@
      - Description
    * - ``m_axis_tdata``
      - 24
-     - I in bits 11:0, Q in bits 23:12, two's complement. Zero while ``m_axis_tvalid`` is low.
+     - I in bits 11:0, Q in bits 23:12, two's complement from -2047 to 2047 (the code 0x800 never
+       appears). Zero while ``m_axis_tvalid`` is low.
    * - ``m_axis_tvalid``
      - 1
      - High for one cycle per period, 19 cycles after the edge that captured the period's transfer
@@ -185,11 +186,12 @@
 ``cfg_rst_n``.
 
 ``SATURATED`` is set when an output sample (``m_axis_tvalid`` high) has
-its I or its Q saturated by the output stage, that is when the shifted and rounded value lies
-above 2047 or below -2048 and the port carries 2047 or -2048 in its place. A value of exactly 2047
-or -2048 after rounding is not saturated and sets nothing. The flag is set on the ``clk`` edge
+its I or its Q clipped by the output stage, that is when the shifted and rounded value lies
+above 2047 or below -2047 and the port carries 2047 or -2047 in its place. The range is symmetric,
+so an exact -2048 after rounding is clipped to -2047 and sets the flag, while a value of exactly
+2047 or -2047 is not clipped and sets nothing. The flag is set on the ``clk`` edge
 after the one that puts the saturated sample on ``m_axis``, so it can be read from that edge on.
-For example, a saturated sample whose ``m_axis_tvalid`` rises at edge 100 sets ``SATURATED`` at
+For example, a clipped sample whose ``m_axis_tvalid`` rises at edge 100 sets ``SATURATED`` at
 edge 101. A clear against the event follows the rule for every flag below.
 
 Scene table and records
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -82,8 +82,9 @@
     y      = sat12(rhe(S, shift))
 
 ``rhe(v, 0) = v``. For ``shift > 0``, ``rhe`` divides by ``2^shift`` and rounds to the nearest
-integer, ties to the even one. ``sat12`` limits to -2048 and 2047. With ``shift`` = 0 the output
-saturates as soon as the sum leaves 12 bits. The worst-case sum of 48 products is 24,969,216,
+integer, ties to the even one. ``sat12`` limits to -2047 and 2047, a range symmetric about zero
+as a DAC with a symmetric code range needs (section Symmetric output range). With ``shift`` = 0 the output
+is clipped as soon as the sum lies outside -2047 to 2047. The worst-case sum of 48 products is 24,969,216,
 which needs 26 bits, so the 27-bit chain never overflows.
 
 For example, a single scatterer with gain 255, tap 0, increment 0 and offset 0 sees ``theta`` = 0,
@@ -149,10 +150,11 @@
    * - E18
      - Pair sum, 27 bits.
    * - E19
-     - Shift, round, saturate into the output register. Applied output shift takes effect. The
-       saturated mark is captured beside it.
+     - Shift, round, saturate to -2048 and 2047 into the output register. Applied output shift
+       takes effect. The saturated mark is captured beside it. Gates after the register turn a
+       -2048 into -2047 on the port.
    * - E20
-     - ``EVENTS.SATURATED`` set from the saturated mark.
+     - ``EVENTS.SATURATED`` set from the saturated mark, or from a -2048 in the output register.
 
 .. list-table:: Schedule inside a tile (V is the edge that captures ``feed_valid``)
    :header-rows: 1
@@ -599,6 +601,70 @@
 registers to the centre of the nearest group of its own on the placed design, and fails above
 90 um, or where a group's input pin lies more than 30 um from its centre.
 
+Symmetric output range
+~~~~~~~~~~~~~~~~~~~~~~
+
+Release 2.1 clips both signs at 2047. It was made as a metal-only change on release 2.0's routed
+top, so the output register, which the base layers fix, still saturates to -2048 and 2047, and the
+new gates come after it. For each of I and Q, with ``b`` the register's 12 bits::
+
+    A       = b[11] & ~b[10] & ... & ~b[1]           (the code is 0x800 or 0x801)
+    port[0] = b[0] | A                                (0x800 leaves as 0x801)
+    minimum = A & ~b[0]                               (the code is 0x800)
+
+and the flag's input becomes ``saturated | minimum_I | minimum_Q``. The register holds 0x800 both
+for a value below -2048 and for an exact -2048, and it holds 0 while ``m_axis_tvalid`` is low, so
+the port stays zero then. Only bit 0 of each half changes on the port, and the flag still rises
+on the edge after the output (E20), since the gates feed the flag register's input.
+
+The gates are spares of the output stage's own groups. Five of them lie around the output
+registers, and group 127 lies on the flag's existing path, 160 um north of the I register, where
+the mark's net already runs to the inverter that it drives. A ``sg13g2_o21ai_1`` with ``B1`` at 1
+serves as a NOR, and a ``sg13g2_mux2_2`` with its select also on its 1 input as an OR. The 1
+comes from an inverter whose input stays on its tie cell, one in group 126 for I and one in group
+123 for Q. With ``z(j,k) = ~(b[j] | b[k])``:
+
+.. list-table:: Spare gates of the symmetric range
+   :header-rows: 1
+
+   * - Group (centre, um)
+     - Gates
+   * - 126 (3895, 594)
+     - I: the 1 for groups 126 and 130, ``~b[0]``, ``z(3,4)``, ``z(5,6)``, ``h1 = b[3] | ... | b[6]``
+       (NAND of the two), ``r = h1 | h2``, ``~minimum`` (NAND of ``port[0]`` and ``~b[0]``)
+   * - 130 (3845, 596)
+     - I: ``z(7,8)``, ``z(1,2)``, ``h2 = b[1] | b[2] | b[7] | b[8]``, ``b[9] | b[10]`` (NAND of two
+       inverters)
+   * - 128 (3848, 497)
+     - Q: ``z(5,8)``, ``z(2,7)``, ``h1``, ``b[9] | b[10]``. I: ``h3 = ~b[11] | b[9] | b[10]``, a
+       multiplexer on I's ``b[11]`` between group 123's 1 and I's ``b[9] | b[10]`` from group 130
+   * - 123 (3860, 445)
+     - Q: the 1 for groups 123 and 128, ``~b[0]``, ``z(1,3)``, ``z(4,6)``, ``h2``, ``h3``
+   * - 125 (3869, 362)
+     - Q: ``r = h1 | h2``, ``port[0] = ~((r | h3) & ~b[0])`` (``sg13g2_o21ai_1``) and ``~minimum``.
+       I: ``A = ~(r | h3)`` (NOR), its inverse, and ``port[0]`` (NAND with ``~b[0]``)
+   * - 127 (3873, 799)
+     - ``minimum_I | minimum_Q`` (NAND of the two ``~minimum``), and its OR with the mark
+
+From the register to the port, I passes six gates and Q four, and the port budget left 2.1 ns of
+their paths unused at slow in release 2.0 (1.25 ns is left with the gates). The flag's input is nine gates from I's register and
+seven from Q's, on a path that had 4.0 ns to spare. Every tapped register lies within 90 um of
+the centre of the group that taps it. The mark lies 295 um from group 127, but its net already
+ran past that group to the inverter.
+
+The change uses 36 spare cells and no spare flip-flop. Two of them are the buffers of groups 125
+and 123, which drive the ports of bit 0 of I and Q. Hold repair had put a delay cell before each
+of those ports, and the new gates now give that delay, so the delay cells keep their inputs with
+their outputs left open. The mark's first inverter on its path to ``EVENTS`` takes its input from
+the new OR. Every other cell, fill included, keeps its master, its place and its connections. The
+tie cells of groups 128 and 130 whose loads all move keep their nets, so they stay in the netlist
+as they were.
+
+When ``rst_n`` asserts, the register's bits clear 1.9 ns after the pin, and their new gates then
+reach bits 0 and 12 of the port up to 0.605 ns after the 3.2 ns output budget at slow. No
+metal-only change meets that, since the gates need more time than the reset leaves (run record of
+the release 2.1 change). ``m_axis_tvalid`` falls in time.
+
 Tie cells
 ---------
 
Only in b/doc: specification.rst.orig
diff -ru a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -21,8 +21,8 @@
 ----
 
 The runs are named by their plusargs. The bench check of sign-off, which builds the testbench
-first and runs all eleven, took 105 s at three threads in the last run, since ``test=control`` grew
-to 14,603 edges with the checks of the three outcomes below.
+first and runs all eleven, took 92 s at eight threads in the last run, with ``test=control`` at
+14,603 edges and ``test=saturation`` at 11,815.
 
 .. list-table::
    :header-rows: 1
@@ -39,7 +39,8 @@
    * - ``test=limits``
      - Delays 0, 1, 254 and 255, fractions 0, 1, 32 and 63, taps 0 and 15, gain 255, the extreme
        increments and offsets, samples at -512 and 511, shifts 0, 1, 3 and 15. The run fails unless
-       it has reached saturation high and low, an interpolation tie and an output tie.
+       it has reached saturation high and low (above 2047 and below -2047), an interpolation tie
+       and an output tie.
    * - ``test=input``
      - The input cases of `Scene convolver interface` (section Sample input): an odd gap, a back-to-back pair,
        transfers in the second and third cycle of a period, underruns, a chirp-start mark kept from
@@ -83,16 +84,22 @@
        At least three swaps must happen. The clears take values 0 to 31, and the
        run fails unless it reads ``SATURATED`` both set and clear.
    * - ``test=saturation``
-     - ``EVENTS.SATURATED`` with one scatterer at delay 0 and a constant input. I and Q of both
-       signs just inside and just outside 12 bits after rounding, at shift 5 (2047.5 rounds to
-       2048 and sets the flag, -2048.5 rounds to -2048 and does not) and at shift 0 (exactly 2047,
-       2048, -2048 and -2049), and far out of range. The flag held through 200 clean samples,
-       cleared by a write of 1 and left by writes of 0, with the byte strobe low or to other bits.
-       A clear swept against the event from 4 edges before its acceptance to 8 after, which must
-       change the outcome exactly once. ``EVENTS`` reads swept across the flag edge, which must be
-       the edge after the saturated output. ``rst_n`` alone in saturating traffic clears the flag,
-       ``cfg_rst_n`` alone keeps it, and an ``EVENTS`` read in the first cycle after each reset
-       ends answers OKAY with the right value.
+     - ``EVENTS.SATURATED`` and the output codes with one scatterer at delay 0 and a constant input.
+       The range is -2047 to 2047, so a rounded -2048 leaves as -2047 and sets the flag. I and Q of
+       both signs just inside and just outside it after rounding, at shift 5 (2047.5 rounds to 2048,
+       and -2047.5 and -2048.5 to -2048, which leave as 2047 and -2047 and set the flag; -2046.5
+       rounds to -2046 and -2047.47 to -2047, which set nothing) and at shift 0 (exactly 2047, 2048,
+       -2047, -2048 and -2049), and far out of range. Then I and Q together, each group in a scene
+       of its own: both at 2047, -2047, 2048 and -2048 and beyond at shift 0, both rounded to 2047,
+       -2047, 2048 and -2048 at shift 5, and a clipped -2048 beside an exact 2047 or -2047, which
+       shows the limit codes and sets the flag. Each case must show its code on the port and set the
+       flag exactly when a part was clipped. The flag held through 200 clean samples, cleared by a
+       write of 1 and left by writes of 0, with the byte strobe low or to other bits. A clear swept
+       against the event from 4 edges before its acceptance to 8 after, which must change the
+       outcome exactly once. ``EVENTS`` reads swept across the flag edge, which must be the edge
+       after the saturated output. ``rst_n`` alone in saturating traffic clears the flag,
+       ``cfg_rst_n`` alone keeps it, and an ``EVENTS`` read in the first cycle after each reset ends
+       answers OKAY with the right value.
 
 The sweep across the end of a load works because the outputs are the same whether a chirp start
 in the open window applies the loaded scene or misses it, when that scene equals the running
@@ -112,8 +119,8 @@
      - Mutants, all draws
      - Mutants, control draws
    * - ``scene_convolver``
-     - 100% (823 of 823)
-     - 100% (456 of 456)
+     - 100% (837 of 837)
+     - 100% (458 of 458)
      - 29 of 30 caught (bar 26), 4 proved equivalent, 3 set aside
      - 17 of 20 caught (bar 14), 2 proved equivalent, 1 set aside
    * - ``scatter_tile``
@@ -137,7 +144,7 @@
    * - Level, no.
      - Mutant
      - Why no test shows it
-   * - top 10, 101; tile 23, 25, 90, 94, 100, 101
+   * - top 11, 101; tile 23, 25, 90, 94, 100, 101
      - Never reset: ``out_valid`` of a tile's parameter chain, the loader's ``pchain_valid``,
        ``sum_q`` and ``phase`` of a lane, ``apply_phase``, ``odd_phase_step`` and
        ``even_phase_step`` of a tile
