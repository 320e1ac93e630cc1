--- a/rtl/inula_pma.sv
+++ b/rtl/inula_pma.sv
@@ -41,7 +41,7 @@
         .sync_rst_n (compute_rst_n)
     );
 
-    assign test_enable = scan_en | test_mode;
+    assign test_enable = scan_en;
 
     // Chains are stitched in the layout.
     assign scan_out = '0;
--- a/rtl/pma_tile.sv
+++ b/rtl/pma_tile.sv
@@ -25,7 +25,7 @@
 
     logic test_enable;
 
-    assign test_enable = scan_en | test_mode;
+    assign test_enable = scan_en;
 
     // Chains are stitched in the layout.
     assign scan_out = '0;
