diff -ruN a/model/halibut_model_pkg.sv b/model/halibut_model_pkg.sv
--- a/model/halibut_model_pkg.sv
+++ b/model/halibut_model_pkg.sv
@@ -167,6 +167,31 @@
     in_sector = (dy >= 0) && (beam16 >= 0) && (beam16 <= BEAM_COORD_MAX) && (sample16 <= SAMPLE_COORD_MAX);
   endfunction
 
+  // ring-side STATUS flags
+  // Bits 7:3 of STATUS are kept in the ring domain, with IGNORED in bit 3 and zeros
+  // above it. Bits 2:0 follow the core and are left to the bench.
+  logic status_ignored = 1'b0;
+
+  function automatic bit register_writable(input logic [7:0] address);
+    return (address >= 8'h01 && address <= 8'h16) || (address >= 8'h20 && address <= 8'h2F);
+  endfunction
+
+  function automatic void reset_ring_flags();
+    status_ignored = 1'b0;
+  endfunction
+
+  // a write that the ring node executes
+  function automatic void ring_write_flags(input logic [7:0] address);
+    if (!register_writable(address)) status_ignored = 1'b1;
+  endfunction
+
+  // bits 7:3 returned by an executed read of STATUS, which then clears IGNORED
+  function automatic logic [4:0] read_status_flags();
+    logic [4:0] flags = {4'b0000, status_ignored};
+    status_ignored = 1'b0;
+    return flags;
+  endfunction
+
   // bank contents of the four partitions
   logic [63:0] bank_memory [NUM_PARTITIONS][4][BANK_WORDS];
 
