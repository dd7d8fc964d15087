reverse_bits (FillOrder 2) in each code extractor, for release 1.4's ECO.
make eco-source applies this to a copy of the frozen RTL; rtl/ stays as release 1.3 built it.

diff --git a/rtl/lzwd_extractor.sv b/rtl/lzwd_extractor.sv
index 5dfd6c9..696c758 100644
--- a/rtl/lzwd_extractor.sv
+++ b/rtl/lzwd_extractor.sv
@@ -95,8 +95,10 @@ module lzwd_extractor (
   logic        left_small;
   logic        pending_lsb_first;
   logic        pending_early_change;
+  logic        pending_reverse_bits;
   logic        lsb_first;
   logic        early_change;
+  logic        reverse_bits;
   logic        ending;
 
   logic [7:0]  fresh_first;
@@ -196,16 +198,20 @@ module lzwd_extractor (
     if (rst) begin
       pending_lsb_first    <= 1'b0;
       pending_early_change <= 1'b1;
+      pending_reverse_bits <= 1'b0;
       lsb_first            <= 1'b0;
       early_change         <= 1'b1;
+      reverse_bits         <= 1'b0;
     end else begin
       if (config_pop) begin
         pending_lsb_first    <= buf_data[0];
         pending_early_change <= buf_data[1];
+        pending_reverse_bits <= buf_data[2];
       end
       if (job_start) begin
         lsb_first    <= pending_lsb_first;
         early_change <= pending_early_change;
+        reverse_bits <= pending_reverse_bits;
       end
     end
   end
@@ -328,9 +334,14 @@ module lzwd_extractor (
   assign pair_accept  = pair_valid & decoding & !discard & (window_count <= 3'd4);
 
   // Bytes of a most-significant-bit-first job enter the window bit reversed,
-  // so both bit orders fill it least significant bit first.
-  assign window_byte0 = lsb_first ? pair_byte0 : {<<{pair_byte0}};
-  assign window_byte1 = lsb_first ? pair_byte1 : {<<{pair_byte1}};
+  // so both bit orders fill it least significant bit first. A job with
+  // reverse_bits set (FillOrder 2) reverses each byte first, so a byte
+  // enters as received when the two settings differ.
+  logic window_direct;
+
+  assign window_direct = lsb_first ^ reverse_bits;
+  assign window_byte0  = window_direct ? pair_byte0 : {<<{pair_byte0}};
+  assign window_byte1  = window_direct ? pair_byte1 : {<<{pair_byte1}};
 
   // field at the bit offset, then the code bits in order
   assign window_bits = {window[2], window[1], window[0]};
