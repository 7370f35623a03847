Interface revision B: an element whose exponent field is 31 (infinity or NaN) is over the
threshold whatever THRESHOLD holds. Applied with patch -p1 to a copy of the frozen RTL.

--- a/rtl/outlier_select.sv
+++ b/rtl/outlier_select.sv
@@ -70,10 +70,11 @@
     beat_flagged <= flagged[16*beat_index +: 16];
   end
 
-  // compare with the threshold
+  // compare with the threshold; infinity and NaN are over any threshold
+  // (interface revision B)
   always_comb begin
     for (int i = 0; i < 16; i++) begin
-      over[i] = element[i][14:0] > threshold;
+      over[i] = element[i][14:0] > threshold || element[i][14:10] == 5'd31;
       field[i] = (element[i][14:10] == 5'd0) ? 5'd1 : element[i][14:10];
     end
   end
