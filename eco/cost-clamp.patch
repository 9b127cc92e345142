diff --git a/designs/cvb.json b/designs/cvb.json
index 4ecf16e..7c98aca 100644
--- a/designs/cvb.json
+++ b/designs/cvb.json
@@ -44,8 +44,7 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=backpressure +seed=1",
-      "+test=reset +seed=1",
-      "+test=stall_reset +seed=1",
+      "+test=reset,stall_reset +seed=1",
       "+test=config +seed=1",
       "+test=offset +seed=1",
       "+test=narrow +seed=1",
@@ -53,7 +52,8 @@
       "+test=malformed +seed=1",
       "+test=odd +seed=1",
       "+test=random +seed=1",
-      "+test=resets +seed=1"
+      "+test=resets +seed=1",
+      "+test=clamp +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/cvb_tile.json b/designs/cvb_tile.json
index e1555d9..3486f8c 100644
--- a/designs/cvb_tile.json
+++ b/designs/cvb_tile.json
@@ -45,8 +45,7 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=backpressure +seed=1",
-      "+test=reset +seed=1",
-      "+test=stall_reset +seed=1",
+      "+test=reset,stall_reset +seed=1",
       "+test=config +seed=1",
       "+test=offset +seed=1",
       "+test=narrow +seed=1",
@@ -54,7 +53,8 @@
       "+test=malformed +seed=1",
       "+test=odd +seed=1",
       "+test=random +seed=1",
-      "+test=resets +seed=1"
+      "+test=resets +seed=1",
+      "+test=clamp +seed=1"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/cvb_tile.sv b/rtl/cvb_tile.sv
index fd84968..ddf724b 100644
--- a/rtl/cvb_tile.sv
+++ b/rtl/cvb_tile.sv
@@ -303,9 +303,25 @@ module cvb_tile
     end
   end
 
+  // The clamp is symmetric, -127 .. 127. Each unit's cost register holds its
+  // cost saturated to -128 .. 127, and the word register gives 8'h81 for a
+  // cost of 8'h80: bit 0 of each cost is also set where the word loads that
+  // cost as 8'h80. The word's next value without that term is kept as a net.
+  (* keep *) logic [8*UNITS-1:0] word_next;
+  logic [UNITS-1:0] cost_floor;
+
+  assign word_next = word_enable ? costs : word_data;
+
+  for (genvar unit = 0; unit < UNITS; unit++) begin : g_floor
+    assign cost_floor[unit] = word_enable && costs[8*unit+:8] == 8'h80;
+
+    always_ff @(posedge clk) begin
+      word_data[8*unit+:8] <= {word_next[8*unit+1+:7], word_next[8*unit] | cost_floor[unit]};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (word_enable) begin
-      word_data <= costs;
       word_column <= cost_tags.column;
       word_group <= cost_tags.group;
       word_strip <= cost_tags.strip;
diff --git a/tb/cvb_model_pkg.sv b/tb/cvb_model_pkg.sv
index b760f84..82bd52a 100644
--- a/tb/cvb_model_pkg.sv
+++ b/tb/cvb_model_pkg.sv
@@ -50,8 +50,8 @@ package cvb_model_pkg;
 
     if (scaled > 127)
       scaled = 127;
-    if (scaled < -128)
-      scaled = -128;
+    if (scaled < -127)
+      scaled = -127;
     return scaled[7:0];
   endfunction
 
diff --git a/tb/cvb_tb.sv b/tb/cvb_tb.sv
index 10ac2bb..c590973 100644
--- a/tb/cvb_tb.sv
+++ b/tb/cvb_tb.sv
@@ -83,6 +83,10 @@ module cvb_tb;
   int received = 0;
   int first_beat_cycle[$];
 
+  // beats as taken, for a test that checks costs by value
+  bit keep_taken = 0;
+  logic [255:0] taken[$];
+
   function automatic logic [63:0] header(int kind, bit row_start, int length);
     logic [63:0] beat;
     beat = {32'h0, length[15:0], 7'h00, row_start, kind[7:0]};
@@ -194,6 +198,8 @@ module cvb_tb;
 
   task automatic take_beat();
     cost_beat_t want;
+    if (keep_taken)
+      taken.push_back(cost_data);
     if (expected.size() == 0) begin
       fail($sformatf("unexpected output beat (first %0b last %0b width %0d offset %0d)", cost_first, cost_last, cost_width, cost_offset));
       return;
@@ -750,29 +756,137 @@ module cvb_tb;
     run_stream(10 * strip_time(WIDTH_MAX));
   endtask
 
-  initial begin
-    string test;
-    int seed;
+  // clamp test pixels
+  // Every right pixel of the row is the same, so a left group gives the same
+  // sum at every disparity whose right column is not left of column 0, and
+  // each case reaches every unit of every tile.
+  localparam logic [31:0] CLAMP_RIGHT_GROUP = 32'h0101_8080;
+
+  // left group whose sum with CLAMP_RIGHT_GROUP (channels -128, -128, 1, 1)
+  // is the given sum, for -32512 to 32767
+  function automatic logic [31:0] clamp_left_group(int sum);
+    int high;
+    int low;
+    int channels[4];
+    high = -(sum >>> 7);
+    low = sum + 128 * high;
+    channels[0] = high / 2;
+    channels[1] = high - channels[0];
+    channels[2] = low / 2;
+    channels[3] = low - channels[2];
+    return {channels[3][7:0], channels[2][7:0], channels[1][7:0], channels[0][7:0]};
+  endfunction
 
-    if (!$value$plusargs("test=%s", test))
-      test = "workload";
-    if ($value$plusargs("seed=%d", seed))
-      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
-    $display("cvb_tb: test %s, UNITS %0d, period %0.3f ns", test, UNITS, period_ns);
+  task automatic add_pixel(pixel_t pixel);
+    for (int j = 0; j < 4; j++)
+      stream.push_back(pixel[64 * j +: 64]);
+  endtask
 
-    // reset from random state, no input offered
-    // The design's assertions are gated by its reset copies, which start
-    // at random in a gate-level run, so they are switched on only once the
-    // reset has reached every register.
-    $assertoff;
-    repeat (10)
-      step();
-    $asserton;
-    reset_next = 1'b1;
-    input_enable = 1;
-    repeat (10)
-      step();
+  task automatic test_clamp();
+    int scales[4] = '{1, 1, 255, 255};
+    int shifts[4] = '{0, 1, 8, 0};
+    int widths[4] = '{64, 8, 8, 7};
+
+    // group sums and their costs, Q in the comments
+    int sums[4][16] = '{
+      '{126, 127, 128, 255, 32767, 0, -1, -126, -127, -128, -129, -255, -256, -384, -32512, -30000},
+      '{251, 252, 253, 254, 255, 256, -251, -252, -253, -254, -255, -256, -257, -258, -259, -32512},
+      '{126, 127, 128, 129, 0, 1, -1, -126, -127, -128, -129, -130, -131, 32767, -32512, -20000},
+      '{0, 1, -1, 2, -2, 100, -100, 128, -128, 257, -257, 16384, -16384, -12345, 32767, -32512}
+    };
+    logic [7:0] costs[4][16] = '{
+      // Q = S
+      '{8'h7e, 8'h7f, 8'h7f, 8'h7f, 8'h7f, 8'h00, 8'hff, 8'h82,
+        8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81},
+      // Q = 126, 126, 127, 127, 128, 128, -125, -126, -126, -127, -127, -128, -128, -129, -129, -16256
+      '{8'h7e, 8'h7e, 8'h7f, 8'h7f, 8'h7f, 8'h7f, 8'h83, 8'h82,
+        8'h82, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h81},
+      // Q = 126, 127, 128, 128, 0, 1, -1, -126, -127, -127, -128, -129, -130, 32639, -32385, -19922
+      '{8'h7e, 8'h7f, 8'h7f, 8'h7f, 8'h00, 8'h01, 8'hff, 8'h82,
+        8'h81, 8'h81, 8'h81, 8'h81, 8'h81, 8'h7f, 8'h81, 8'h81},
+      // Q = 255 S
+      '{8'h00, 8'h7f, 8'h81, 8'h7f, 8'h81, 8'h7f, 8'h81, 8'h7f,
+        8'h81, 8'h7f, 8'h81, 8'h7f, 8'h81, 8'h81, 8'h7f, 8'h81}
+    };
+
+    pixel_t right;
+    pixel_t left;
+    int xs[4];
+    int beat;
+    int pairs;
+    int column;
+    int disparity;
+    int group;
+    int block;
+    int number;
+    logic [7:0] want;
+    logic [7:0] cost;
+    int checked;
+    int high_costs;
+    int low_costs;
+
+    // one row of four strips, each with its own configuration
+    right = {8{CLAMP_RIGHT_GROUP}};
+    new_stream();
+    for (int k = 0; k < 4; k++) begin
+      xs[k] = (k == 0) ? 0 : xs[k - 1] + widths[k - 1];
+      add_config(scales[k], shifts[k], widths[k], 0);
+      stream.push_back(header(2, k == 0, 4 * widths[k]));
+      for (int i = 0; i < widths[k]; i++) begin
+        for (int g = 0; g < GROUPS; g++)
+          left[32 * g +: 32] = clamp_left_group(sums[k][(k + 8 * i + g) % 16]);
+        add_pixel(left);
+      end
+      strips_added++;
+      stream.push_back(header(3, 1'b0, 4 * widths[k]));
+      repeat (widths[k])
+        add_pixel(right);
+    end
+    start_model();
+    taken.delete();
+    keep_taken = 1;
+    run_stream(8 * strip_time(WIDTH_MAX));
+    keep_taken = 0;
+
+    // every cost by value, in the output order of the interface manual
+    beat = 0;
+    checked = 0;
+    high_costs = 0;
+    low_costs = 0;
+    for (int k = 0; k < 4; k++) begin
+      pairs = (widths[k] + 1) / 2;
+      for (int n = 0; n < BLOCKS * GROUPS * pairs; n++) begin
+        if (beat >= taken.size()) begin
+          fail($sformatf("clamp: %0d output beats taken, expected more", taken.size()));
+          return;
+        end
+        block = n / (GROUPS * pairs);
+        group = (n / pairs) % GROUPS;
+        for (int byte_index = 0; byte_index < 32; byte_index++) begin
+          column = 2 * (n % pairs) + byte_index / 16;
+          disparity = 16 * block + byte_index % 16;
+          number = (k + 8 * column + group) % 16;
+          if (column >= widths[k] || xs[k] + column - disparity < 0)
+            want = 8'h00;
+          else
+            want = costs[k][number];
+          cost = taken[beat][8 * byte_index +: 8];
+          if (cost !== want)
+            fail($sformatf("clamp: strip %0d column %0d group %0d disparity %0d, sum %0d, scale %0d, shift %0d: cost %h, expected %h",
+                           k, column, group, disparity, sums[k][number], scales[k], shifts[k], cost, want));
+          checked++;
+          high_costs += (want == 8'h7f);
+          low_costs += (want == 8'h81);
+        end
+        beat++;
+      end
+    end
+    if (beat != taken.size())
+      fail($sformatf("clamp: %0d output beats taken, expected %0d", taken.size(), beat));
+    $display("clamp: %0d costs checked by value, %0d of them 8'h7f and %0d 8'h81", checked, high_costs, low_costs);
+  endtask
 
+  task automatic run_test(string test);
     case (test)
       "workload": test_workload();
       "backpressure": test_backpressure();
@@ -786,8 +900,73 @@ module cvb_tb;
       "odd": test_odd();
       "random": test_random();
       "resets": test_resets();
+      "clamp": test_clamp();
       default: fail({"unknown test ", test});
     endcase
+  endtask
+
+  // reset, then release with input enabled
+  task automatic start_test(int unsigned random_start);
+    random_state = random_start;
+    reset_next = 1'b0;
+    input_enable = 0;
+    repeat (10)
+      step();
+    reset_next = 1'b1;
+    input_enable = 1;
+    repeat (10)
+      step();
+  endtask
+
+  initial begin
+    string tests;
+    string names[$];
+    int seed;
+    int unsigned random_start;
+    int name_start;
+
+    if (!$value$plusargs("test=%s", tests))
+      tests = "workload";
+    random_start = random_state;
+    if ($value$plusargs("seed=%d", seed))
+      random_start = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
+    $display("cvb_tb: test %s, UNITS %0d, period %0.3f ns", tests, UNITS, period_ns);
+
+    // Sign-off takes at most twelve bench runs, so a run may name several
+    // tests, separated by commas. Each test starts as it would alone, after a
+    // reset and from the seed's random state.
+    name_start = 0;
+    for (int k = 0; k <= tests.len(); k++)
+      if (k == tests.len() || tests[k] == ",") begin
+        names.push_back(tests.substr(name_start, k - 1));
+        name_start = k + 1;
+      end
+
+    // reset from random state, no input offered
+    // The design's assertions are gated by its reset copies, which start
+    // at random in a gate-level run, so they are switched on only once the
+    // reset has reached every register.
+    $assertoff;
+    random_state = random_start;
+    repeat (10)
+      step();
+    $asserton;
+    reset_next = 1'b1;
+    input_enable = 1;
+    repeat (10)
+      step();
+
+    foreach (names[k]) begin
+      if (k > 0) begin
+        $display("cycle %0d: test %s", cycle, names[k]);
+        gap_percent = 0;
+        ready_percent = 100;
+        ready_low = 0;
+        header_noise = 0;
+        start_test(random_start);
+      end
+      run_test(names[k]);
+    end
     finish_bench();
   end
 
