diff --git a/doc/specification.rst b/doc/specification.rst
index 7bc3b3d..10cc947 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -93,12 +93,21 @@ so every weight lies in 0 to 13. For each available neighbour::
 An unavailable neighbour gives a term of 0. The offset is ::
 
     sum = sum of the twelve terms              (-156 to 156)
-    bif = (sum * strength + 16) >> 5           (-73 to 73)
+    p   = sum * strength
+    bif = sgn(p) * ((|p| + 16) >> 5)           (-73 to 73)
 
-where ``strength`` (0 to 15) is the component's field of the bilateral
+which rounds half away from zero, so that a neighbourhood and its mirror image
+(every difference negated) get offsets of equal size and opposite sign. It
+equals ``(p + 15) >> 5`` for negative ``p`` and ``(p + 16) >> 5`` otherwise.
+``strength`` (0 to 15) is the component's field of the bilateral
 strength register. When the CTU's bilateral enable for the component is 0,
 ``bif`` is 0.
 
+Releases 1.0 and 1.0.1 round half towards plus infinity, ``bif = (p + 16) >>
+5`` for every ``p``, so that ``p = -16`` gives 0 where ``p = +16`` gives +1.
+Release 1.1 uses the rule above. The two differ only where ``p`` is negative
+and a multiple of 32 plus 16 (-16, -48, -80 and so on), by one.
+
 SAO offset
 ==========
 
diff --git a/model/ilf_model_pkg.sv b/model/ilf_model_pkg.sv
index 3bd5a74..9ffa4aa 100644
--- a/model/ilf_model_pkg.sv
+++ b/model/ilf_model_pkg.sv
@@ -547,12 +547,17 @@ package ilf_model_pkg;
       return sign(difference) * bilateral_weight(class_index, band, difference_index);
     endfunction
 
+    // half away from zero: sgn(p) * ((|p| + 16) >> 5)
+    static function int bilateral_round(int p);
+      return p < 0 ? -((16 - p) >>> 5) : (p + 16) >>> 5;
+    endfunction
+
     // neighbours in diamond order: class 0, class 1, class 2
     static function int bilateral_offset(int x, int neighbour[12], bit present[12], int qp, int strength);
       int sum = 0;
       for (int i = 0; i < 12; i++)
         if (present[i]) sum += bilateral_term(i / 4, qp >> 3, x, neighbour[i]);
-      return (sum * strength + 16) >>> 5;
+      return bilateral_round(sum * strength);
     endfunction
 
     static function int sao_edge_offset(int x, int p, int q, int offset[4]);
diff --git a/rtl/ilf_bilateral.sv b/rtl/ilf_bilateral.sv
index 3a17b62..cf9db68 100644
--- a/rtl/ilf_bilateral.sv
+++ b/rtl/ilf_bilateral.sv
@@ -86,13 +86,18 @@ module ilf_bilateral (
   end
 
   // third stage, strength and rounding
+  // Half rounds away from zero: 15 is added where the sum is negative and 16
+  // otherwise. A negative sum with a strength of 0 gives 15 >> 5 = 0.
   logic signed [13:0] widened;
   logic signed [13:0] product;
+  logic [4:0] rounding;
 
   assign widened = 14'(sum_second);
+  assign rounding = {~sum_second[8], {4{sum_second[8]}}};
   // shifted rows, one for each strength bit
   assign product = (widened & {14{strength[0]}}) + ((widened & {14{strength[1]}}) <<< 1)
-                 + ((widened & {14{strength[2]}}) <<< 2) + ((widened & {14{strength[3]}}) <<< 3) + 14'sd16;
+                 + ((widened & {14{strength[2]}}) <<< 2) + ((widened & {14{strength[3]}}) <<< 3)
+                 + 14'(rounding);
   assign offset = 8'(product >>> 5);
 
 endmodule
