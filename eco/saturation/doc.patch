diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 17:52:04.354779648 +0000
+++ b/doc/interface.rst	2026-12-23 17:52:04.360409206 +0000
@@ -165,8 +165,8 @@
      - ``EVENTS``
      - RW1C
      - yes
-     - 0 ``UNDERRUN``, 1 ``PHASE_ERROR``, 2 ``MISSED_SWAP``, 3 ``CORE_RESET``. Sticky. Writing 1
-       clears a flag.
+     - 0 ``UNDERRUN``, 1 ``PHASE_ERROR``, 2 ``MISSED_SWAP``, 3 ``CORE_RESET``, 4 ``SATURATED``
+       (release 1.1; reads 0 in release 1.0). Sticky. Writing 1 clears a flag.
    * - 0x010
      - ``CORE_STATUS``
      - RO
@@ -184,6 +184,14 @@
 ``CORE_RESET`` is set by ``rst_n`` and stays set until cleared. ``ACTIVE_TABLE`` is 0 after
 ``cfg_rst_n``.
 
+``SATURATED`` is new in release 1.1. It is set when an output sample (``m_axis_tvalid`` high) has
+its I or its Q saturated by the output stage, that is when the shifted and rounded value lies
+above 2047 or below -2048 and the port carries 2047 or -2048 in its place. A value of exactly 2047
+or -2048 after rounding is not saturated and sets nothing. The flag is set on the ``clk`` edge
+after the one that puts the saturated sample on ``m_axis``, so it can be read from that edge on.
+For example, a saturated sample whose ``m_axis_tvalid`` rises at edge 100 sets ``SATURATED`` at
+edge 101. A clear against the event follows the rule for every flag below.
+
 Scene table and records
 ~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -298,6 +306,7 @@
 tiles' accumulators, tap lines and active and shadow parameters, the loader, and the output shift.
 Outputs stay zero until a scene is applied. The SRAM contents are kept, and no word written
 before the reset ever reaches a tile. ``EVENTS`` reads 0 apart from ``CORE_RESET``, which is set.
+In release 1.1 this clears ``SATURATED`` too.
 The configuration state (``ACTIVE_TABLE``, ``COMMITTED``, ``SCENE_VALID``) survives. After release
 the core reloads the scene that is to run next: the committed table if ``COMMITTED`` is 1, else
 the active table if ``SCENE_VALID`` is 1, else nothing, so that a block whose host has never
@@ -306,8 +315,9 @@
 
 ``cfg_rst_n`` alone clears the control port, ``ACTIVE_TABLE`` (table 0 active), ``COMMITTED`` and
 ``SCENE_VALID``. The core goes on running the scene in its tiles, and ``EVENTS``, which lives in
-the core, keeps its flags. Any load or apply pending in the core is cancelled, and no later chirp
-start applies the shadow registers or swaps the tables until a new commit has been fully loaded.
+the core, keeps its flags, ``SATURATED`` among them in release 1.1. Any load or apply pending in
+the core is cancelled, and no later chirp start applies the shadow registers or swaps the tables
+until a new commit has been fully loaded.
 The one exception is a chirp-start sample whose decision falls in the first ``clk`` cycle after
 ``cfg_rst_n`` is asserted: its transfer was captured before the reset, and it may still apply a
 loaded scene. The roles are cleared all the same, so the host commits again after any
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-23 17:52:04.354822007 +0000
+++ b/doc/specification.rst	2026-12-23 17:52:04.360617516 +0000
@@ -149,7 +149,10 @@
    * - E18
      - Pair sum, 27 bits.
    * - E19
-     - Shift, round, saturate into the output register. Applied output shift takes effect.
+     - Shift, round, saturate into the output register. Applied output shift takes effect. In
+       release 1.1 the saturated mark is captured beside it.
+   * - E20
+     - Release 1.1: ``EVENTS.SATURATED`` set from the saturated mark.
 
 .. list-table:: Schedule inside a tile (V is the edge that captures ``feed_valid``)
    :header-rows: 1
diff -ruN a/doc/verification.rst b/doc/verification.rst
--- a/doc/verification.rst	2026-12-23 17:52:04.354847805 +0000
+++ b/doc/verification.rst	2026-12-23 17:52:09.789904557 +0000
@@ -21,7 +21,7 @@
 ----
 
 The runs are named by their plusargs. The bench check of sign-off, which builds the testbench
-first and runs all ten, took 105 s at three threads in the last run, since ``test=control`` grew
+first and runs all ten (eleven in release 1.1), took 105 s at three threads in the last run, since ``test=control`` grew
 to 14,603 edges with the checks of the three outcomes below.
 
 .. list-table::
@@ -80,7 +80,19 @@
    * - ``test=random +seed=1``, ``+seed=2``
      - 60,000 edges of random scenes, gaps, misplaced transfers, chirp starts, commits, table
        writes with random strobes, register accesses, ``EVENTS`` clears and short ``rst_n`` pulses.
-       At least three swaps must happen.
+       At least three swaps must happen. In release 1.1 the clears take values 0 to 31, and the
+       run fails unless it reads ``SATURATED`` both set and clear.
+   * - ``test=saturation`` (release 1.1)
+     - ``EVENTS.SATURATED`` with one scatterer at delay 0 and a constant input. I and Q of both
+       signs just inside and just outside 12 bits after rounding, at shift 5 (2047.5 rounds to
+       2048 and sets the flag, -2048.5 rounds to -2048 and does not) and at shift 0 (exactly 2047,
+       2048, -2048 and -2049), and far out of range. The flag held through 200 clean samples,
+       cleared by a write of 1 and left by writes of 0, with the byte strobe low or to other bits.
+       A clear swept against the event from 4 edges before its acceptance to 8 after, which must
+       change the outcome exactly once. ``EVENTS`` reads swept across the flag edge, which must be
+       the edge after the saturated output. ``rst_n`` alone in saturating traffic clears the flag,
+       ``cfg_rst_n`` alone keeps it, and an ``EVENTS`` read in the first cycle after each reset
+       ends answers OKAY with the right value.
 
 The sweep across the end of a load works because the outputs are the same whether a chirp start
 in the open window applies the loaded scene or misses it, when that scene equals the running
@@ -291,6 +303,8 @@
 
 - An ``EVENTS`` clear against an event of the same flag. The interface leaves the outcome free
   between the write's acceptance and its response, and the bench accepts either value there.
+  For ``SATURATED`` (release 1.1) this means that a design in which the clear wins on its own
+  edge also passes.
 - The settle time of a load, which the ports do not show. The bench checks the outcomes that
   `Scene convolver interface` gives for loads (section Loads), and ``CORE_STATUS`` across the
   quiet time and the load as far as a read's span allows (next item).
