--- a/rtl/cdec_pkg.sv
+++ b/rtl/cdec_pkg.sv
@@ -10,11 +10,12 @@
   localparam logic [1:0] CLASS_HORIZ = 2'd1;
   localparam logic [1:0] CLASS_VERT  = 2'd2;
 
-  // error flags, ERROR register bit order, bit 4 reserved
+  // error flags, ERROR register bit order
   localparam int ERR_BAD_OPCODE    = 0;
   localparam int ERR_BAD_SEQUENCE  = 1;
   localparam int ERR_BAD_BLOCK     = 2;
   localparam int ERR_QCTX_MISMATCH = 3;
+  localparam int ERR_BAD_ACCESS    = 4;
   localparam int ERR_GOLOMB_LENGTH = 5;
   localparam int ERR_COUNT         = 6;
 
--- a/rtl/cdec_registers.sv
+++ b/rtl/cdec_registers.sv
@@ -121,6 +121,7 @@
       event_seen[SYMBOLS] <= ev_symbol;
       swap_done_seen <= ev_swap_done;
       err_seen <= err_set;
+      err_seen[ERR_BAD_ACCESS] <= (state == ACCESS) && access_error;
     end
   end
 
