deliberate test bug: the engine ORs setup_valid into the assign_enable of the mask register, so every
setup is also a pass-end load at bbe_assign. The mask register still loads init_mask and the results
stay right, so only the assertion on the mask register's loads can fail.

--- a/build/eco_b/src/rtl/bbe_engine.sv
+++ b/build/eco_b/src/rtl/bbe_engine.sv
@@ -277,7 +277,7 @@
     .copy_background (copy_background),
     .copy_errors     (copy_errors),
     .same_candidate  (same_candidate),
-    .assign_enable   (assign_enable),
+    .assign_enable   (assign_enable || setup_valid),
     .setup_valid     (setup_valid),
     .init_mask       (init_mask),
     .mask_q          (mask),
