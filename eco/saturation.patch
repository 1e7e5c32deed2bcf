--- a/rtl/bcs_lane.sv
+++ b/rtl/bcs_lane.sv
@@ -84,14 +84,17 @@
   // --------------------------------------------------------------------------
   // Saturate
   // --------------------------------------------------------------------------
+  // Symmetric range [-31, +31]: the code -32 never leaves the lane, so every
+  // weight word has a representable negation. A rounded value of -32 or
+  // below gives -31 (6'h21).
   logic [5:0] saturated_i;
   logic [5:0] saturated_q;
 
   always_comb begin
     if (rounded_i > 9'sd31)
       saturated_i = 6'h1f;
-    else if (rounded_i < -9'sd32)
-      saturated_i = 6'h20;
+    else if (rounded_i < -9'sd31)
+      saturated_i = 6'h21;
     else
       saturated_i = rounded_i[5:0];
   end
@@ -99,8 +102,8 @@
   always_comb begin
     if (rounded_q > 9'sd31)
       saturated_q = 6'h1f;
-    else if (rounded_q < -9'sd32)
-      saturated_q = 6'h20;
+    else if (rounded_q < -9'sd31)
+      saturated_q = 6'h21;
     else
       saturated_q = rounded_q[5:0];
   end
--- a/tb/bcs_ref_pkg.sv
+++ b/tb/bcs_ref_pkg.sv
@@ -31,11 +31,12 @@
   // ==========================================================================
   // Lane arithmetic
   // ==========================================================================
+  // Symmetric range [-31, +31]: -32 and everything below it give -31
   function automatic logic [5:0] saturate6(longint value);
     if (value > 31)
       return 6'sd31;
-    if (value < -32)
-      return -6'sd32;
+    if (value < -31)
+      return -6'sd31;
     return value[5:0];
   endfunction
 
--- a/tb/bcs_top_tb.sv
+++ b/tb/bcs_top_tb.sv
@@ -261,6 +261,10 @@
   longint       last_strobe;
   int           lane_phase_seen;
 
+  // weight fields held against the code -32
+  bit           minus32_forbidden;
+  int           fields_checked;
+
   // reset bookkeeping
   int           core_reset_count;
   int           axi_reset_count;
@@ -312,6 +316,8 @@
     max_sweep        = 0;
     last_strobe      = NONE;
     lane_phase_seen  = -1;
+    minus32_forbidden = 0;
+    fields_checked    = 0;
   endfunction
 
   // a core reset cuts every frame in flight and drops every command
@@ -424,8 +430,37 @@
     return "CRC";
   endfunction
 
+  // every I and Q field of the 16 weight words, as received
+  function automatic void minus32_check(int p);
+    for (int c = 0; c < CHIPS; c++) begin
+      int    count;
+      string first;
+      count = 0;
+      for (int k = 0; k < ROWS; k++) begin
+        logic [11:0] word;
+        word = cur_seen[p][c][199 - 12 * k -: 12];
+        fields_checked += 2;
+        if (word[11:6] === 6'b100000) begin
+          if (count == 0)
+            first = $sformatf("yI of word %0d", k);
+          count++;
+        end
+        if (word[5:0] === 6'b100000) begin
+          if (count == 0)
+            first = $sformatf("yQ of word %0d", k);
+          count++;
+        end
+      end
+      if (count > 0)
+        fail($sformatf("panel %0d chip %0d frame at edge %0d: %0d weight fields hold 6'b100000 (-32), the first %s",
+                       p, c, cur_start[p], count, first));
+    end
+  endfunction
+
   function automatic void frame_compare(int p);
     frames_checked++;
+    if (minus32_forbidden)
+      minus32_check(p);
     if (!cur_known[p])
       return;
     for (int c = 0; c < CHIPS; c++) begin
@@ -3563,6 +3598,237 @@
       check_all_registers();
     endtask
 
+    // --------------------------------------------------------------------------
+    // Saturation of yI and yQ to [-31, +31]
+    // --------------------------------------------------------------------------
+    // Rounded values by case: 0 at -32, 1 below -32, 2 at -31, 3 at +31,
+    // 4 above +31, -1 any other
+    function automatic int saturation_case(longint value);
+      if (value == -32)
+        return 0;
+      if (value < -32)
+        return 1;
+      if (value == -31)
+        return 2;
+      if (value == 31)
+        return 3;
+      if (value > 31)
+        return 4;
+      return -1;
+    endfunction
+
+    // rounded I and Q ahead of the saturation
+    function automatic void rounded_pair(logic [15:0] weight, logic [23:0] corr, int backoff,
+                                         output longint value_i, output longint value_q);
+      longint wi;
+      longint wq;
+      longint gi;
+      longint gq;
+      wi = longint'($signed(weight[15:8]));
+      wq = longint'($signed(weight[7:0]));
+      gi = longint'($signed(corr[23:12]));
+      gq = longint'($signed(corr[11:0]));
+      value_i = round_shift(wi * gi - wq * gq, backoff);
+      value_q = round_shift(wi * gq + wq * gi, backoff);
+    endfunction
+
+    function automatic int case_value(int index, int backoff);
+      case (index)
+        0:       return -32;
+        1:       return rand_range(-63, -33);
+        2:       return -31;
+        3:       return 31;
+        default: return (backoff == 0) ? rand_range(32, 63) : 32;
+      endcase
+    endfunction
+
+    // components within 8 of full scale, so that backoff 2 can reach +-32
+    function automatic logic [11:0] full_scale_value();
+      return rand32() % 2 ? 12'(rand_range(2040, 2047)) : 12'(-rand_range(2040, 2048));
+    endfunction
+
+    // A weight whose product with corr rounds to the targets. The search
+    // starts from w = p / g and takes a random hit within 3 of it. A target
+    // of FREE leaves its field open.
+    localparam int FREE = 1000;
+
+    function automatic bit weight_for(logic [23:0] corr, int backoff, int target_i, int target_q,
+                                      output logic [15:0] weight);
+      real    scale;
+      real    gi;
+      real    gq;
+      real    norm;
+      real    pi;
+      real    pq;
+      int     center_i;
+      int     center_q;
+      int     hits;
+      longint value_i;
+      longint value_q;
+      scale    = real'(longint'(1) << (12 + backoff));
+      gi       = real'($signed(corr[23:12]));
+      gq       = real'($signed(corr[11:0]));
+      norm     = gi * gi + gq * gq;
+      pi       = (target_i == FREE) ? 0.0 : real'(target_i) * scale;
+      pq       = (target_q == FREE) ? 0.0 : real'(target_q) * scale;
+      center_i = int'((pi * gi + pq * gq) / norm);
+      center_q = int'((pq * gi - pi * gq) / norm);
+      hits     = 0;
+      weight   = '0;
+      for (int wi = center_i - 3; wi <= center_i + 3; wi++)
+        for (int wq = center_q - 3; wq <= center_q + 3; wq++) begin
+          logic [15:0] candidate;
+          if (wi < -128 || wi > 127 || wq < -128 || wq > 127)
+            continue;
+          candidate = {8'(wi), 8'(wq)};
+          rounded_pair(candidate, corr, backoff, value_i, value_q);
+          if ((target_i == FREE || value_i == longint'(target_i)) &&
+              (target_q == FREE || value_q == longint'(target_q))) begin
+            hits++;
+            if (rand_range(1, hits) == 1)
+              weight = candidate;
+          end
+        end
+      return hits > 0;
+    endfunction
+
+    // Every lane of every panel gets each case in I and in Q: all 25 pairs
+    // of I and Q cases at backoff 0, and at backoff 2 each case in one field
+    // of every chip with the other field open. A product rounds to at least
+    // -32 at backoff 2, so the case below -32 is driven and counted at
+    // backoff 0 only. Both sweeps use one calibration set of full-scale
+    // corrections.
+    task automatic test_saturation();
+      // The lane count is the specification's, not read from bcs_lane_pkg,
+      // because a netlist run has no such package.
+      localparam int LANES        = 4;
+      localparam int CASES        = 5;
+      localparam int BACKOFFS [2] = '{0, 2};
+      localparam int EXTREMES [4] = '{0, 2, 3, 4};
+      string         case_names [CASES];
+      int            beams [PANELS][2];
+      logic [23:0]   corr  [PANELS][ROWS][CHIPS];
+      int            hits  [PANELS][LANES][2][2][CASES];
+      int            frames_before;
+      int            fewest;
+
+      case_names = '{"-32", "below -32", "-31", "+31", "above +31"};
+      setup_panels(250);
+
+      // corrections of the active set
+      for (int p = 0; p < PANELS; p++)
+        for (int k = 0; k < ROWS; k++) begin
+          for (int c = 0; c < CHIPS; c++)
+            corr[p][k][c] = {full_scale_value(), full_scale_value()};
+          for (int j = 0; j < 4; j++)
+            write64(a_calstore(p, 4 * (16 * int'(model.cal_set) + k) + j),
+                    {8'h00, corr[p][k][2 * j + 1], 8'h00, corr[p][k][2 * j]});
+        end
+
+      // one beam per backoff; entry n = 8k + c is the i-th of lane n % LANES
+      for (int p = 0; p < PANELS; p++) begin
+        beams[p][0] = rand_range(0, 15);
+        beams[p][1] = rand_range(16, 31);
+        for (int s = 0; s < 2; s++)
+          for (int w = 0; w < 32; w++) begin
+            logic [63:0] word;
+            for (int h = 0; h < 4; h++) begin
+              int          c;
+              int          k;
+              int          i;
+              int          target_i;
+              int          target_q;
+              logic [15:0] weight;
+              c = 4 * (w % 2) + h;
+              k = w / 2;
+              i = (8 * k + c) / LANES;
+              if (s == 0) begin
+                target_i = case_value(i % CASES, 0);
+                target_q = case_value((i + i / CASES) % CASES, 0);
+              end else begin
+                int index;
+                index    = EXTREMES[(k + c) % 4];
+                target_i = ((k + c) % 8 < 4) ? case_value(index, 2) : FREE;
+                target_q = ((k + c) % 8 >= 4) ? case_value(index, 2) : FREE;
+              end
+              if (!weight_for(corr[p][k][c], BACKOFFS[s], target_i, target_q, weight))
+                fail($sformatf("bench: no weight for I %0d and Q %0d at backoff %0d, correction %06h",
+                               target_i, target_q, BACKOFFS[s], corr[p][k][c]));
+              word[16 * h +: 16] = weight;
+            end
+            write64(a_codebook(p, 32 * beams[p][s] + w), word);
+          end
+      end
+
+      // symbol 0 sweeps at backoff 0, symbol 1 at backoff 2
+      write64(a_sched(0, 0), {entry_field(1, beams[3][0], BACKOFFS[0]), entry_field(1, beams[2][0], BACKOFFS[0]),
+                              entry_field(1, beams[1][0], BACKOFFS[0]), entry_field(1, beams[0][0], BACKOFFS[0])});
+      write64(a_sched(0, 1), {entry_field(1, beams[3][1], BACKOFFS[1]), entry_field(1, beams[2][1], BACKOFFS[1]),
+                              entry_field(1, beams[1][1], BACKOFFS[1]), entry_field(1, beams[0][1], BACKOFFS[1])});
+      for (int a = 2; a < 14; a++)
+        write64(a_sched(0, a), 64'h0);
+      write32(A_CTRL, RUN);
+
+      minus32_forbidden = 1;
+      frames_before     = frames_checked;
+      tu_begin();
+      for (int s = 0; s < 2; s++) begin
+        tu_step(10'd0);
+        if (strobe_sweeps != PANELS)
+          fail($sformatf("bench: %0d of %0d panels took the sweep at backoff %0d", strobe_sweeps, PANELS,
+                         BACKOFFS[s]));
+      end
+      wait_frames_done();
+      minus32_forbidden = 0;
+      if (frames_checked - frames_before != 2 * PANELS)
+        fail($sformatf("bench: %0d frames compared, expected %0d", frames_checked - frames_before,
+                       2 * PANELS));
+      if (fields_checked != 2 * PANELS * CHIPS * ROWS * 2)
+        fail($sformatf("bench: %0d weight fields held against -32, expected %0d", fields_checked,
+                       2 * PANELS * CHIPS * ROWS * 2));
+
+      // cases driven into the frames just compared, by lane, backoff and field
+      for (int p = 0; p < PANELS; p++)
+        for (int s = 0; s < 2; s++)
+          for (int k = 0; k < ROWS; k++)
+            for (int c = 0; c < CHIPS; c++) begin
+              logic [15:0] weight;
+              logic [23:0] correction;
+              bit          known;
+              longint      value_i;
+              longint      value_q;
+              int          lane;
+              int          index;
+              weight     = model.codebook[p][32 * beams[p][s] + 2 * k + c / 4][16 * (c % 4) +: 16];
+              correction = model.correction(p, k, c, known);
+              lane       = (8 * k + c) % LANES;
+              rounded_pair(weight, correction, BACKOFFS[s], value_i, value_q);
+              index = saturation_case(value_i);
+              if (index >= 0)
+                hits[p][lane][s][0][index]++;
+              index = saturation_case(value_q);
+              if (index >= 0)
+                hits[p][lane][s][1][index]++;
+            end
+
+      fewest = 1 << 30;
+      for (int p = 0; p < PANELS; p++)
+        for (int lane = 0; lane < LANES; lane++)
+          for (int s = 0; s < 2; s++)
+            for (int f = 0; f < 2; f++)
+              for (int index = 0; index < CASES; index++) begin
+                if (index == 1 && BACKOFFS[s] == 2)
+                  continue;
+                if (hits[p][lane][s][f][index] == 0)
+                  fail($sformatf("panel %0d lane %0d backoff %0d: no rounded %s of %s", p, lane,
+                                 BACKOFFS[s], f == 0 ? "yI" : "yQ", case_names[index]));
+                if (hits[p][lane][s][f][index] < fewest)
+                  fewest = hits[p][lane][s][f][index];
+              end
+      $display("saturation: %0d weight fields held against -32, fewest hits of a case on one lane %0d",
+               fields_checked, fewest);
+    endtask
+
   endclass
 
   bcs_tests tests;
@@ -3649,6 +3915,7 @@
       "lanephase":   tests.test_lanephase();
       "collisions":  tests.test_collisions();
       "resets":      tests.test_resets();
+      "saturation":  tests.test_saturation();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     tests.wait_frames_done();
