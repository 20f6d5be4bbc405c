--- a/model/cfe_model.py
+++ b/model/cfe_model.py
@@ -333,6 +333,11 @@
     def may_insert(self):
         return not self.shifted or is_idle_column(self.held)
 
+    def holds_frame(self):
+        """The held half is a data half or a start half."""
+        return (self.shifted and self.held[0][0] in ('S', 'D')
+                and all(character[0] == 'D' for character in self.held[1:]))
+
 
 def halves_of(block):
     characters = decode_block(block)
@@ -375,9 +380,20 @@
         self.realigner.reset()
         self.in_frame = False
 
-    def disable(self):
+    def leave_columns(self):
+        """The protocol in use is not 10GBASE-R. A port still shifted with a
+        frame open in the written stream, or with a held half that continues
+        one, owes one error block in place of the next stored block."""
+        if self.realigner.shifted and (self.in_frame or self.realigner.holds_frame()):
+            self.error_pending = True
+        self.realigner.reset()
+
+    def disable(self, protocol_left=False):
         """The port first sees ENABLE = 0. A frame left open, or an error
-        block pending after a drop, is owed one error block."""
+        block pending after a drop, is owed one error block. protocol_left
+        marks a change of the protocol in use in the same cycle."""
+        if protocol_left:
+            self.leave_columns()
         self.error_owed = self.in_frame or self.error_pending
         self.error_pending = False
         self.in_frame = False
@@ -441,7 +457,7 @@
             self.in_frame = False
             self.realigner.reset()
         if family != FAMILY_ETHERNET:
-            self.realigner.reset()
+            self.leave_columns()
         self.arrivals += 1
         if family == FAMILY_ETHERNET:
             outcome = self.arrive_columns(block)
@@ -486,7 +502,7 @@
 
     def free_slot(self, family):
         if family != FAMILY_ETHERNET:
-            self.realigner.reset()
+            self.leave_columns()
         if (self.adapt and family != FAMILY_NONE and self.gap.between_frames
                 and self.fill() <= self.low and self.realigner.may_insert()):
             self.write(IDLE_BLOCK)
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,6 +26,13 @@
 has room. The adapter works by the family decision, so an FC port deletes
 and inserts before its rate is decided.
 
+With ECO 4 (Release 1.5) a change of the protocol in use away from 10GBASE-R
+marks the frame that it cuts. A port that is still shifted in the first cycle
+of the new protocol, with a frame open in the written stream or with a data
+or start half held, owes one error block, which takes the place of the next
+stored block. It is the same error block as one already pending after a
+drop, and no event is counted for it.
+
 A 10GBASE-R port deletes idle columns and is then aligned or shifted.
 ``encode_characters`` in ``cfe_blocks.py`` is the pair encoder of the
 interface specification (section 3.5.2): it turns eight characters into the
@@ -357,7 +364,13 @@
 eco2_breaks      lock loss, disable, FORCE to 16GFC and core reset while shifted,
                  once with the held half in a frame and once in a gap, each
                  followed by a STATUS read and a mapper read in the first cycle
-                 after it: the outcomes of the table of simultaneous events
+                 after it: the outcomes of the table of simultaneous events.
+                 Then the protocol in use changed while shifted by the family
+                 decision (with and without a block arriving in the first FC
+                 cycle), by a FORCE write and by a FORCE_PROTO write inside a
+                 frame, and by both writes with a start held after T0: one error
+                 block in place of the next stored block. Aligned in a frame, or
+                 shifted in a gap, the change stores none
 eco2_fc          decided 32GFC ports (16GFC on ports 12 to 15) whose client stops
                  from cycle 614 of a window to cycle 410 of the next, or for three
                  whole windows: ``map_proto`` unchanged in every cycle; then, after
