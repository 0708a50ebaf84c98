Release 1.1: the isolation test subtracts the pileup rounded to nearest, half up.
The build applies this to a copy of rtl/ with patch -p1.

--- a/rtl/isolation_lane.sv
+++ b/rtl/isolation_lane.sv
@@ -42,6 +42,7 @@
   localparam int PRODUCT_BITS = CORE_BITS + THRESHOLD_BITS;
   localparam int SCALED_BITS = ANNULUS_BITS + (1 << SHIFT_BITS) - 1;
   localparam int PILEUP_BITS = MEDIAN_BITS + AREA_BITS - 5;
+  localparam int PILEUP_HALF = 1 << 4;
 
   typedef struct packed {
     logic [ROW_BITS-1:0]                    row;
@@ -377,7 +378,9 @@
         scale_ready <= 1'b0;
         result_ready <= 1'b0;
       end else begin
-        pileup <= PILEUP_BITS'(pileup_full >> 5);
+        // Rounded to nearest, half up. The largest sum, 65,041, still fits
+        // the product's 16 bits.
+        pileup <= PILEUP_BITS'((pileup_full + (MEDIAN_BITS + AREA_BITS)'(PILEUP_HALF)) >> 5);
         remainder <= {1'b0, annulus_sum} - (ANNULUS_BITS + 1)'(pileup);
         product <= core_et * threshold;
         scaled <= SCALED_BITS'(remainder[ANNULUS_BITS-1:0]) << settings_shift;
