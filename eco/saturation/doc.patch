diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 16:35:38.334098890 +0000
+++ b/doc/interface.rst	2026-12-23 16:35:55.054179653 +0000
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
--- a/doc/specification.rst	2026-12-23 16:35:38.334244813 +0000
+++ b/doc/specification.rst	2026-12-23 16:35:52.423318855 +0000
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
