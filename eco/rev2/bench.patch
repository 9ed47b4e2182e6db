diff -ru a/formal/merger_trailer.sby b/formal/merger_trailer.sby
--- a/formal/merger_trailer.sby
+++ b/formal/merger_trailer.sby
@@ -1,16 +1,29 @@
 # ============================================================================
-# merger_trailer.sby : merger takes no mark while the trailer is due
+# merger_trailer.sby : merger takes no mark while the trailer is due, and
+#                      the trailer counts the event's seeds (revision 2)
 # ============================================================================
 
+# prove: from reset, by induction, every property in every cycle.
+# any_count: 12 cycles from any state whose seed count and truncated bit
+# agree with the seeds taken, so that the count's top and the bit are
+# reached; a wrong set or clear of the bit fails here within a few cycles.
+
+[tasks]
+prove
+any_count
+
 [options]
-mode prove
-depth 8
+prove: mode prove
+prove: depth 8
+any_count: mode bmc
+any_count: depth 12
 
 [engines]
 smtbmc yices
 
 [script]
-read_slang --top trs_merger trs_pkg.sv trs_merger.sv merger_trailer.sv
+prove: read_slang --top trs_merger trs_pkg.sv trs_merger.sv merger_trailer.sv
+any_count: read_slang -D ANY_COUNT --top trs_merger trs_pkg.sv trs_merger.sv merger_trailer.sv
 prep -top trs_merger
 
 [files]
diff -ru a/formal/merger_trailer.sv b/formal/merger_trailer.sv
--- a/formal/merger_trailer.sv
+++ b/formal/merger_trailer.sv
@@ -1,21 +1,62 @@
 // ============================================================================
-// merger_trailer.sv : no window end while the trailer is due
+// merger_trailer.sv : no window end while the trailer is due; the trailer's
+//                     seed count and truncated bit (revision 2)
 // ============================================================================
 
 module merger_trailer_props
   import trs_pkg::*;
 (
-  input logic             clk,
-  input logic             rst_n,
-  input logic             trailer_due,
-  input logic [LANES-1:0] mark_seen,
-  input logic [LANES-1:0] marks_now
+  input logic                   clk,
+  input logic                   rst_n,
+  input logic                   trailer_due,
+  input logic [LANES-1:0]       mark_seen,
+  input logic [LANES-1:0]       marks_now,
+  input logic [LANES-1:0]       sf_valid,
+  input logic [LANES-1:0]       sf_mark,
+  input logic [LANES-1:0][63:0] sf_data,
+  input logic                   out_seed_valid,
+  input logic [63:0]            out_seed_data,
+  input logic                   seed_accept,
+  input logic                   trailer_accept,
+  input logic [15:0]            seeds_sent,
+  input logic                   truncated
 );
 
-  // start in reset
   logic started = 1'b0;
 
   always_ff @(posedge clk) started <= 1'b1;
+
+  // The lanes send seeds with bit 63 low (specification, seed format).
+  always_comb
+    for (int i = 0; i < LANES; i++)
+      assume (!(sf_valid[i] && !sf_mark[i] && sf_data[i][63]));
+
+  // Seeds accepted since the last trailer was accepted, held at 65536: the
+  // trailer's seed count is this number held at 65535, and its truncated
+  // bit tells that the number passed 65535.
+  logic [16:0] taken;
+  logic [15:0] taken_count;
+  logic        taken_over;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      taken <= '0;
+    end else if (trailer_accept) begin
+      taken <= '0;
+    end else if (seed_accept && !taken[16]) begin
+      taken <= taken + 1'b1;
+    end
+  end
+
+  assign taken_over  = taken[16];
+  assign taken_count = taken_over ? 16'hffff : taken[15:0];
+
+  // a trailer in the output register
+  logic trailer_out;
+  assign trailer_out = out_seed_valid && out_seed_data[63];
+
+`ifndef ANY_COUNT
+  // The proof: from reset, every property below holds in every cycle.
   always_comb if (!started) assume (!rst_n);
 
   a_marks_clear : assert property (@(posedge clk) disable iff (!rst_n)
@@ -23,6 +64,32 @@
   a_no_window_end : assert property (@(posedge clk) disable iff (!rst_n)
     !(trailer_due && (&marks_now)));
 
+  // the merger's count and flag against the seeds taken
+  a_count_kept : assert property (@(posedge clk) disable iff (!rst_n)
+    seeds_sent == taken_count);
+  a_truncated_kept : assert property (@(posedge clk) disable iff (!rst_n)
+    truncated == taken_over);
+`else
+  // Deep states in few cycles: the run starts in any state whose count
+  // and flag agree with the seeds taken, so a count near or past its top
+  // is reached at once. A trailer in the output register at the start
+  // agrees with them too.
+  always_comb if (!started) begin
+    assume (seeds_sent == taken_count);
+    assume (truncated == taken_over);
+    assume (!trailer_out || ((out_seed_data[61] == taken_over) && (out_seed_data[31:16] == taken_count)
+                             && (out_seed_data[60:48] == '0)));
+  end
+`endif
+
+  // the trailer word at the port
+  a_trailer_truncated : assert property (@(posedge clk) disable iff (!rst_n)
+    !trailer_out || (out_seed_data[61] == taken_over));
+  a_trailer_count : assert property (@(posedge clk) disable iff (!rst_n)
+    !trailer_out || (out_seed_data[31:16] == taken_count));
+  a_trailer_reserved : assert property (@(posedge clk) disable iff (!rst_n)
+    !trailer_out || (out_seed_data[60:48] == '0));
+
 endmodule
 
 bind trs_merger merger_trailer_props u_props (.*);
diff -ru a/model/trs_model.py b/model/trs_model.py
--- a/model/trs_model.py
+++ b/model/trs_model.py
@@ -196,8 +196,10 @@
             | (pair.z0 & 0xFFF) << 20 | inner.phi << 8 | pair.dphi & 0xFF)
 
 
+# Bit 61 (revision 2) tells that the event sent more seeds than the seed
+# count holds; revision 1 keeps it zero.
 def trailer_word(number, seeds, dropped):
-    return (1 << 63 | int(dropped > 0) << 62 | (number & 0xFFFF) << 32
+    return (1 << 63 | int(dropped > 0) << 62 | int(seeds > 0xFFFF) << 61 | (number & 0xFFFF) << 32
             | min(seeds, 0xFFFF) << 16 | min(dropped, 0xFFFF))
 
 
@@ -937,6 +939,59 @@
                             Event([], [Window((0, 15), (0, 3), (0, 15), (0, 3))])]
 
 
+# ============================================================================
+# Seed counts at the top of the trailer field
+# ============================================================================
+
+# A window of one group of hits gives inner x second x layer-3 seeds: every
+# pair is a doublet (K0 = K1 = K2 = 0) and every layer-3 hit of the group
+# lies in the predicted window of every doublet. The group sits in layer-1
+# and layer-2 phi bin 9 and layer-3 phi bin 19, around phi 2496, and the
+# window is repeated to reach the event's seed count.
+COUNT_PHI = 2496
+COUNT_PHI_BIN = COUNT_PHI >> 8
+SEED_COUNT_TOP = 0xFFFF
+
+
+def count_group(rng, phi, inner_count, layer3_low, layer3_high, second_z):
+    inner = [offset_hit(rng, 0, phi, 512, 40, 300) for _ in range(inner_count)]
+    second = [offset_hit(rng, 1, phi, second_z, 2, 3)]
+    layer3 = ([offset_hit(rng, 2, phi, second_z - 21, 6, 19) for _ in range(layer3_low)]
+              + [offset_hit(rng, 2, phi, second_z + 21, 6, 19) for _ in range(layer3_high)])
+    return inner, second, layer3
+
+
+def count_event(rng, config, phi, inner_count, layer3_low, layer3_high, second_z, windows, seeds):
+    inner, second, layer3 = count_group(rng, phi, inner_count, layer3_low, layer3_high, second_z)
+    phi_bin = phi >> 8
+    window = Window((phi_bin, phi_bin), (z_bin(512),) * 2, (phi_bin, phi_bin),
+                    (z_bin(second_z - 3), z_bin(second_z + 3)))
+    event = Event(shuffled(rng, inner + second + layer3), [window] * windows)
+    got = run_event(config, event, 0).total("seeds")
+    if got != seeds:
+        raise AssertionError(f"a seed count event gives {got} seeds, want {seeds}")
+    return event
+
+
+# 257 windows of 15 inner hits, one second-layer hit at the z bin edge and
+# 17 layer-3 hits in the two z bins on either side of it: 255 seeds a
+# window, 65,535 in all, so the count reaches its top with the last seed.
+def seeds_65535_case():
+    rng = random.Random(47)
+    config = STRAIGHT_CONFIG
+    return config, [count_event(rng, config, COUNT_PHI, 15, 9, 8, 0, 257, SEED_COUNT_TOP)]
+
+
+# 256 windows of 16 inner hits, one second-layer hit and 16 layer-3 hits in
+# one bin: 256 seeds a window, 65,536 in all, one past the count's top.
+# The next event has one such window, 256 seeds.
+def seeds_65536_case():
+    rng = random.Random(53)
+    config = STRAIGHT_CONFIG
+    return config, [count_event(rng, config, COUNT_PHI, 16, 0, 16, 512, 256, SEED_COUNT_TOP + 1),
+                    count_event(rng, config, COUNT_PHI - 1280, 16, 0, 16, 512, 1, 256)]
+
+
 CASES = {
     "reference": reference_case,
     "full_occupancy": full_occupancy_case,
@@ -953,6 +1008,8 @@
     "dense_lanes": dense_lanes_case,
     "busy_banks": busy_banks_case,
     "no_region": no_region_case,
+    "seeds_65535": seeds_65535_case,
+    "seeds_65536": seeds_65536_case,
 }
 
 
@@ -1166,6 +1223,12 @@
                 window has an empty z range on layer 1, on layer 2 or on both, over
                 bins that hold doublets and their layer-3 hits. These three send a
                 trailer with no seeds, and each drops one hit of a full bin.
+seeds_65535     One event of 65,535 seeds, 255 in each of 257 windows, so the seed
+                count of the trailer reaches 65,535 with the event's last seed and
+                the truncated bit stays clear (revision 2).
+seeds_65536     An event of 65,536 seeds, 256 in each of 256 windows, whose trailer
+                shows 65,535 seeds with the truncated bit set, and a next event of
+                256 seeds whose trailer has it clear again (revision 2).
 =============== =====================================================================
 
 4 Reference event
@@ -1217,6 +1280,23 @@
 written in an order that makes successive predictions of every lane fall in
 banks 0, 7, 1, 6, 2, 5, 3 and 4, which alternates between the two halves of
 the layer-3 banks and between their low and high ends.
+
+7 Seed-count events
+===================
+
+The seed count of the trailer holds 65,535, and in revision 2 trailer bit 61
+tells an event that sent more seeds. The cases seeds_65535 and seeds_65536
+take K0 = K1 = K2 = 0, DPHI_MAX 127, ZLUM -2048 to 2047, PHI_TOL 16 and
+Z_TOL 64, so every pair is a doublet and each prediction lies on the
+layer-2 hit. A window is repeated over one group of hits in layer-1 and
+layer-2 phi bin 9 and layer-3 phi bin 19. In seeds_65535 a group has 15
+inner hits, one second-layer hit at the edge between z bins 1 and 2, and
+17 layer-3 hits on both sides of that edge (255 seeds a window, 257
+windows). In seeds_65536 a group has 16 inner hits, one second-layer hit
+and 16 layer-3 hits in one bin (256 seeds a window, 256 windows); its
+second event has one window of such a group in phi bin 4. Each doublet
+reads one or two layer-3 bins and every read gives a seed, so the seed port
+is the bottleneck and each event takes about one cycle a seed.
 """
 
 
@@ -1314,12 +1394,24 @@
     check(outcomes, "event with no hits", hit_beats(Event([], [])), [0x1C0000000C0000000])
 
 
+def selftest_truncated(outcomes):
+    check(outcomes, "65,535 seeds leave the truncated bit clear", trailer_word(9, 65535, 0), 0x80000009FFFF0000)
+    check(outcomes, "65,536 seeds set the truncated bit", trailer_word(9, 65536, 0), 0xA0000009FFFF0000)
+    check(outcomes, "truncated and overflow together", trailer_word(65545, 70000, 70000), 0xE0000009FFFFFFFF)
+    for name, trailers in (("seeds_65535", [0x80000000FFFF0000]),
+                           ("seeds_65536", [0xA0000000FFFF0000, 0x8000000101000000])):
+        config, events = CASES[name]()
+        words = [word for result in run_case(config, events) for kind, word in result.entries if kind == TRAILER]
+        check(outcomes, f"{name} trailers", words, trailers)
+
+
 def selftest_command(arguments):
     outcomes = []
     selftest_arithmetic(outcomes)
     selftest_edges(outcomes)
     selftest_seed(outcomes)
     selftest_full_bin(outcomes)
+    selftest_truncated(outcomes)
     failed = [(label, value, expected) for label, value, expected in outcomes if value != expected]
     for label, value, expected in failed:
         print(f"FAIL {label}: got {value!r}, expected {expected!r}")
diff -ru a/tb/tb_trs_pkg.sv b/tb/tb_trs_pkg.sv
--- a/tb/tb_trs_pkg.sv
+++ b/tb/tb_trs_pkg.sv
@@ -362,7 +362,8 @@
     endfunction
 
     // Replaces the expected words by the rules' seeds under another
-    // configuration; the trailer keeps its drop count and flag.
+    // configuration; the trailer keeps its drop count and flag, and takes
+    // the seed count and truncated bit of the new seeds.
     function void reseed(tb_config_t c);
       logic [63:0] seeds[$];
       cfg = c;
@@ -377,6 +378,7 @@
         window_end.push_back(seed_word.size());
       end
       trailer[31:16] = (seed_word.size() > 65535) ? 16'hffff : 16'(seed_word.size());
+      trailer[61]    = (seed_word.size() > 65535);
       restart();
     endfunction
 
@@ -406,7 +408,8 @@
             return $sformatf("window %0d: seed %h by the rules, %h in expect.mem", wi, mine[i], theirs[i]);
       end
       if (!trailer_known) return "no trailer in expect.mem";
-      t = {1'b1, dropped != 0, 14'd0, trailer[47:32],
+      // bit 61: more seeds than the seed count holds
+      t = {1'b1, dropped != 0, seed_word.size() > 65535, 13'd0, trailer[47:32],
            (seed_word.size() > 65535) ? 16'hffff : 16'(seed_word.size()),
            (dropped > 65535) ? 16'hffff : 16'(dropped)};
       if (t != trailer) return $sformatf("trailer %h by the rules, %h in expect.mem", t, trailer);
diff -ru a/tb/tb_woodbridge_trs.sv b/tb/tb_woodbridge_trs.sv
--- a/tb/tb_woodbridge_trs.sv
+++ b/tb/tb_woodbridge_trs.sv
@@ -38,7 +38,8 @@
   localparam int ST_OFF        = 2;
   localparam int ST_RESTARTING = 3;
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_5301;
+  // revision 2; revision 1 reads 32'h5452_5301
+  localparam logic [31:0] ID_VALUE = 32'h5452_5302;
   localparam logic [31:0] CONFIG0_RESET = 32'h0400_0400;
   localparam logic [31:0] CONFIG1_RESET = 32'h0040_0400;
   localparam logic [31:0] CONFIG2_RESET = 32'h00C8_0F38;
@@ -1838,17 +1839,33 @@
   endtask
 
   // ---------------------------------------------------------------- overflow
+  // Cases that drop hits run twice, the second time with gaps. A case with
+  // an event whose seed count reaches 65535 runs once at full rate; its
+  // trailers show the count and the truncated bit (61) of each event.
   task automatic test_overflow();
     int flagged;
+    int full_counts;
+    reg_check(REG_ID, ID_VALUE, '1, "ID");
     if (case_list.size() == 0) case_list.push_back("overflow");
     foreach (case_list[c]) begin
       open_case(case_list[c]);
       flagged = 0;
-      for (int k = 0; k < proto[0].size(); k++) if (proto[0][k].trailer[62]) flagged++;
-      if (flagged == 0) fail($sformatf("case %s flags no event", case_list[c]));
+      full_counts = 0;
+      for (int k = 0; k < proto[0].size(); k++) begin
+        if (proto[0][k].trailer[62]) flagged++;
+        if (proto[0][k].trailer[31:16] == 16'hffff) full_counts++;
+      end
+      if (flagged == 0 && full_counts == 0)
+        fail($sformatf("case %s flags no event and fills no seed count", case_list[c]));
       set_traffic(0, 0, 100);
       push_case();
       wait_idle(case_list[c]);
+      if (full_counts != 0) begin
+        for (int k = 0; k < proto[0].size(); k++)
+          note($sformatf("case %s event %0d: %0d seeds, trailer %h", case_list[c], k,
+                         proto[0][k].seed_word.size(), proto[0][k].trailer));
+        continue;
+      end
       set_traffic(20, 20, 60);
       push_case();
       wait_idle({case_list[c], " with gaps"});
