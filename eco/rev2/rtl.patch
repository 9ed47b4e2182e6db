diff -ru a/rtl/trs_ahb_regs.sv b/rtl/trs_ahb_regs.sv
--- a/rtl/trs_ahb_regs.sv
+++ b/rtl/trs_ahb_regs.sv
@@ -63,7 +63,7 @@
   localparam logic [9:0] IDX_EVENTS  = 10'h008;
   localparam logic [9:0] IDX_CLEAR   = 10'h009;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5452_5302;
 
   localparam config_t CONFIG_RESET = '{
     k0:       12'h400,
diff -ru a/rtl/trs_merger.sv b/rtl/trs_merger.sv
--- a/rtl/trs_merger.sv
+++ b/rtl/trs_merger.sv
@@ -38,6 +38,7 @@
   logic [LANES-1:0] rr_mask;
   logic [15:0]      events;
   logic [15:0]      seeds_sent;
+  logic             truncated;
 
   logic [LANES-1:0] head_seed;
   logic [LANES-1:0] head_mark;
@@ -105,7 +106,9 @@
   logic        trailer_accept;
 
   assign dropped = events[0] ? drop_count1 : drop_count0;
-  assign trailer = {1'b1, (dropped != 16'd0), 14'd0, first_event + events, seeds_sent, dropped};
+  // Revision 2: bit 61 tells that the event sent more seeds than the seed
+  // count can hold.
+  assign trailer = {1'b1, (dropped != 16'd0), truncated, 13'd0, first_event + events, seeds_sent, dropped};
 
   always_comb begin
     seed_word = '0;
@@ -123,6 +126,7 @@
       seeds_sent      <= 16'd0;
       event_done      <= 1'b0;
       event_done_half <= 1'b0;
+      truncated       <= 1'b0;
     end else begin
       event_done <= trailer_load;
       if (trailer_load) begin
@@ -134,6 +138,13 @@
       end else if (seed_accept && (seeds_sent != 16'hffff)) begin
         seeds_sent <= seeds_sent + 1'b1;
       end
+      // set by a seed taken while the count stands at its top, cleared
+      // with the count when the trailer is taken
+      if (trailer_accept) begin
+        truncated <= 1'b0;
+      end else if (seed_accept && (seeds_sent == 16'hffff)) begin
+        truncated <= 1'b1;
+      end
     end
   end
 
