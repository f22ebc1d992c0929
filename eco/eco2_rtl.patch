ECO 2 on the three-lane derivative: a write to a read-only register (ID,
STATUS, ESTIMATES, DROPPED) completes without an error and changes nothing,
and ID reads 0x50580004. Applied after the derivative's patches.

diff -ruN a/rtl/pxe_apb.sv b/rtl/pxe_apb.sv
--- a/rtl/pxe_apb.sv
+++ b/rtl/pxe_apb.sv
@@ -47,7 +47,7 @@
   localparam logic [11:0] ADDR_ESTIMATES   = 12'h024;
   localparam logic [11:0] ADDR_DROPPED     = 12'h028;
 
-  localparam logic [31:0] BLOCK_ID         = 32'h5058_0003;
+  localparam logic [31:0] BLOCK_ID         = 32'h5058_0004;
 
   localparam int CONFIG_WIDTH = 88;
   localparam int STATUS_WIDTH = 35;
@@ -101,9 +101,11 @@
   assign value_error    = (hit_bins && !bins_in_range) || (hit_paths && !paths_in_range)
                        || (hit_guard && !guard_in_range);
 
-  assign access_error = !hit_any || (apb_pwrite && (read_only || value_error));
+  // A write to a read-only register completes without an error and
+  // changes nothing (ECO 2): it is no error, and write_ok leaves it out
+  assign access_error = !hit_any || (apb_pwrite && !read_only && value_error);
 
-  assign write_ok = access && apb_pready && apb_pwrite && !access_error;
+  assign write_ok = access && apb_pready && apb_pwrite && !access_error && !read_only;
 
   // --------------------------------------------------------------------
   // Configuration registers
