diff --git a/design.json b/design.json
index 7bb196b..70a1d1a 100644
--- a/design.json
+++ b/design.json
@@ -52,6 +52,7 @@
   "bench": {
     "top": "xfb_tb",
     "files": [
+      "sim/macros/xfb_macro_pkg.sv",
       "tb/xfb_model_pkg.sv",
       "tb/xfb_vertex_source.sv",
       "tb/xfb_axi_memory.sv",
diff --git a/sim/macros/fakeram7_64x256.sv b/sim/macros/fakeram7_64x256.sv
index 690bd12..905f6d4 100644
--- a/sim/macros/fakeram7_64x256.sv
+++ b/sim/macros/fakeram7_64x256.sv
@@ -7,22 +7,28 @@ module fakeram7_64x256 (
   input  logic         ce_in
 );
 
-  // bit 200 of word 41 sticks at 0 in every instance when +sram_fault lists fakeram7_64x256
-  // among names separated by commas
-  localparam logic [5:0] FAULT_ADDRESS = 6'd41;
+  // With +sram_fault listing fakeram7_64x256 among names separated by commas, bit 200
+  // sticks at 0 in one word of every instance: the first word in macros of even number,
+  // the last in those of odd number.
   localparam int FAULT_BIT = 200;
 
   logic [255:0] memory [64];
   logic [255:0] stuck_mask;
-  string        fault_macros;
+  int           fault_address;
 
   initial begin
+    int number;
     stuck_mask = '1;
-    if ($value$plusargs("sram_fault=%s", fault_macros)) begin
-      fault_macros = {",", fault_macros, ","};
-      for (int i = 0; i + 17 <= fault_macros.len(); i++)
-        if (fault_macros.substr(i, i + 16) == ",fakeram7_64x256,")
-          stuck_mask[FAULT_BIT] = 1'b0;
+    fault_address = -1;
+    if (xfb_macro_pkg::fault_listed("fakeram7_64x256")) begin
+      number = xfb_macro_pkg::macro_number($sformatf("%m"));
+      if (number == xfb_macro_pkg::NO_MACRO) begin
+        $error("%m: no macro number in the instance path, so no word for the fault");
+      end else begin
+        fault_address = xfb_macro_pkg::fault_word(number, 64);
+        xfb_macro_pkg::fault_words[number] = fault_address;
+        stuck_mask[FAULT_BIT] = 1'b0;
+      end
     end
   end
 
@@ -34,17 +40,35 @@ module fakeram7_64x256 (
         memory[word] <= 'x;
       end
     end else if (ce_in) begin
-      rd_out <= (addr_in == FAULT_ADDRESS) ? memory[addr_in] & stuck_mask : memory[addr_in];
+      rd_out <= (int'(addr_in) == fault_address) ? memory[addr_in] & stuck_mask : memory[addr_in];
       if (we_in) begin
         memory[addr_in] <= wd_in;
       end
     end
   end
 
+  // The interface keeps the SRAM contents through a core reset on the promise that no word
+  // is read before it is written again. The bench counts the resets that have acted.
+  bit written_since_reset [64];
+  int resets_seen = 0;
+
+  always @(posedge clk)
+    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
+      if (xfb_macro_pkg::core_resets != resets_seen) begin
+        resets_seen = xfb_macro_pkg::core_resets;
+        written_since_reset = '{default: 1'b0};
+      end
+      if (we_in)
+        written_since_reset[addr_in] = 1'b1;
+      else if (resets_seen != 0 && !written_since_reset[addr_in])
+        $error("%m: word %0d read after a core reset before it was written", addr_in);
+    end
+
   // gated clock edges against accesses
   xfb_macro_clock_count u_clock_count (
     .clk   (clk),
-    .ce_in (ce_in)
+    .ce_in (ce_in),
+    .we_in (we_in)
   );
 
 endmodule
diff --git a/sim/macros/fakeram_32x46.sv b/sim/macros/fakeram_32x46.sv
index c04a961..c6d9924 100644
--- a/sim/macros/fakeram_32x46.sv
+++ b/sim/macros/fakeram_32x46.sv
@@ -7,22 +7,28 @@ module fakeram_32x46 (
   input  logic        ce_in
 );
 
-  // bit 17 of word 9 sticks at 0 in every instance when +sram_fault lists fakeram_32x46
-  // among names separated by commas
-  localparam logic [4:0] FAULT_ADDRESS = 5'd9;
+  // With +sram_fault listing fakeram_32x46 among names separated by commas, bit 17
+  // sticks at 0 in one word of every instance: the first word in macros of even number,
+  // the last in those of odd number.
   localparam int FAULT_BIT = 17;
 
   logic [45:0] memory [32];
   logic [45:0] stuck_mask;
-  string       fault_macros;
+  int          fault_address;
 
   initial begin
+    int number;
     stuck_mask = '1;
-    if ($value$plusargs("sram_fault=%s", fault_macros)) begin
-      fault_macros = {",", fault_macros, ","};
-      for (int i = 0; i + 15 <= fault_macros.len(); i++)
-        if (fault_macros.substr(i, i + 14) == ",fakeram_32x46,")
-          stuck_mask[FAULT_BIT] = 1'b0;
+    fault_address = -1;
+    if (xfb_macro_pkg::fault_listed("fakeram_32x46")) begin
+      number = xfb_macro_pkg::macro_number($sformatf("%m"));
+      if (number == xfb_macro_pkg::NO_MACRO) begin
+        $error("%m: no macro number in the instance path, so no word for the fault");
+      end else begin
+        fault_address = xfb_macro_pkg::fault_word(number, 32);
+        xfb_macro_pkg::fault_words[number] = fault_address;
+        stuck_mask[FAULT_BIT] = 1'b0;
+      end
     end
   end
 
@@ -34,17 +40,35 @@ module fakeram_32x46 (
         memory[word] <= 'x;
       end
     end else if (ce_in) begin
-      rd_out <= (addr_in == FAULT_ADDRESS) ? memory[addr_in] & stuck_mask : memory[addr_in];
+      rd_out <= (int'(addr_in) == fault_address) ? memory[addr_in] & stuck_mask : memory[addr_in];
       if (we_in) begin
         memory[addr_in] <= wd_in;
       end
     end
   end
 
+  // The interface keeps the SRAM contents through a core reset on the promise that no word
+  // is read before it is written again. The bench counts the resets that have acted.
+  bit written_since_reset [32];
+  int resets_seen = 0;
+
+  always @(posedge clk)
+    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
+      if (xfb_macro_pkg::core_resets != resets_seen) begin
+        resets_seen = xfb_macro_pkg::core_resets;
+        written_since_reset = '{default: 1'b0};
+      end
+      if (we_in)
+        written_since_reset[addr_in] = 1'b1;
+      else if (resets_seen != 0 && !written_since_reset[addr_in])
+        $error("%m: word %0d read after a core reset before it was written", addr_in);
+    end
+
   // gated clock edges against accesses
   xfb_macro_clock_count u_clock_count (
     .clk   (clk),
-    .ce_in (ce_in)
+    .ce_in (ce_in),
+    .we_in (we_in)
   );
 
 endmodule
diff --git a/sim/macros/xfb_macro_clock_count.sv b/sim/macros/xfb_macro_clock_count.sv
index e5f42f7..ad5824d 100644
--- a/sim/macros/xfb_macro_clock_count.sv
+++ b/sim/macros/xfb_macro_clock_count.sv
@@ -2,15 +2,24 @@
 // with an access. +macro_clock_counts prints the counts for the access rates, after the
 // bench's last line; more edges without an access than the few of a random start before
 // reset acts mean a gate enable stuck on, and fail the run. Scan runs, which clock the
-// macro in every shift cycle, name +macro_idle_edges.
+// macro in every shift cycle, name +macro_idle_edges. Reads and writes are also counted
+// in xfb_macro_pkg under the macro's number.
 module xfb_macro_clock_count (
   input logic clk,
-  input logic ce_in
+  input logic ce_in,
+  input logic we_in
 );
 
   localparam longint IDLE_EDGES_ALLOWED = 16;
   longint gated_edges = 0;
   longint accesses = 0;
+  int     number;
+
+  initial begin
+    number = xfb_macro_pkg::macro_number($sformatf("%m"));
+    if (number != xfb_macro_pkg::NO_MACRO)
+      xfb_macro_pkg::models[number]++;
+  end
 
   always @(posedge clk) begin
     gated_edges <= gated_edges + 1;
@@ -18,6 +27,14 @@ module xfb_macro_clock_count (
       accesses <= accesses + 1;
   end
 
+  always @(posedge clk)
+    if (ce_in === 1'b1 && number != xfb_macro_pkg::NO_MACRO) begin
+      if (we_in === 1'b1)
+        xfb_macro_pkg::writes[number]++;
+      else
+        xfb_macro_pkg::reads[number]++;
+    end
+
   final begin
     if ($test$plusargs("macro_clock_counts"))
       $display("MACRO-CLOCK %m: %0d gated edges, %0d accesses", gated_edges, accesses);
diff --git a/sim/macros/xfb_macro_pkg.sv b/sim/macros/xfb_macro_pkg.sv
new file mode 100644
index 0000000..95342bb
--- /dev/null
+++ b/sim/macros/xfb_macro_pkg.sv
@@ -0,0 +1,67 @@
+// The SRAM models write their access counts here and the testbench reads them, because
+// the bench may not reach into the design. Macros are numbered as the BIST numbers them.
+package xfb_macro_pkg;
+
+  localparam int MACROS = 10;
+  localparam int NO_MACRO = -1;
+
+  // accesses since the start of simulation, by macro number
+  longint reads [MACROS] = '{default: 0};
+  longint writes [MACROS] = '{default: 0};
+  int     models [MACROS] = '{default: 0};
+
+  // core resets that have acted, counted by the bench
+  int     core_resets = 0;
+
+  // the word that +sram_fault makes faulty in each macro, or -1
+  int     fault_words [MACROS] = '{default: -1};
+
+  function automatic int find(string text, string pattern, int from = 0);
+    for (int i = from; i + pattern.len() <= text.len(); i++)
+      if (text.substr(i, i + pattern.len() - 1) == pattern)
+        return i;
+    return -1;
+  endfunction
+
+  // the first digit after a generate block's name, which a netlist may have escaped
+  function automatic int index_after(string text, string name);
+    int at;
+    at = find(text, name);
+    if (at < 0)
+      return -1;
+    for (int i = at + name.len(); i < text.len(); i++)
+      if (text[i] >= "0" && text[i] <= "9")
+        return text[i] - "0";
+    return -1;
+  endfunction
+
+  function automatic int macro_number(string path);
+    int stream;
+    int bank;
+    stream = index_after(path, "g_stream");
+    bank = index_after(path, "g_bank");
+    if (find(path, "u_vertex_cache") >= 0 && stream >= 0 && stream < 4)
+      return stream;
+    if (find(path, "u_primitive_buffer") >= 0 && stream >= 0 && stream < 4)
+      return 4 + stream;
+    if (find(path, "u_descriptor_bank") >= 0 && bank >= 0 && bank < 2)
+      return 8 + bank;
+    return NO_MACRO;
+  endfunction
+
+  // Of each kind, macros with even numbers take the fault at their first word and those
+  // with odd numbers at their last, so that one fault run shows both ends of the address
+  // range in every bit of the fail map.
+  function automatic int fault_word(int number, int words);
+    return (number % 2 == 0) ? 0 : words - 1;
+  endfunction
+
+  // true when +sram_fault lists the kind among names separated by commas
+  function automatic bit fault_listed(string kind);
+    string listed;
+    if (!$value$plusargs("sram_fault=%s", listed))
+      return 1'b0;
+    return find({",", listed, ","}, {",", kind, ","}) >= 0;
+  endfunction
+
+endpackage
diff --git a/tb/xfb_model_pkg.sv b/tb/xfb_model_pkg.sv
index 5fa931d..11e9f82 100644
--- a/tb/xfb_model_pkg.sv
+++ b/tb/xfb_model_pkg.sv
@@ -145,6 +145,19 @@ package xfb_model_pkg;
     int               triangle_serial;
     logic [255:0]     image [logic [47:0]];
 
+    // Vertex caches. Every beat is written into its stream's cache. v[k] is read from the
+    // cache only if a later beat of the stream reached the stripe register before the
+    // splitter took v[k]. That moment is not seen at the ports, so a vertex counts as held in
+    // the stripe register only when no later beat of its stream came before its triangle's
+    // first W beat, or before the block was next found idle.
+    longint           cache_writes [STREAMS];
+    longint           cache_vertices [STREAMS];
+    longint           stripe_held [STREAMS];
+    int               newest_triangle [STREAMS];
+    bit               newest_open [STREAMS];
+    bit [STREAMS-1:0] held_pending [int];
+    longint           later_beat [int];
+
     // statistics
     int vertices_kept;
     int vertices_dropped;
@@ -179,6 +192,15 @@ package xfb_model_pkg;
         response_error_count[s] = 0;
         expected[s].delete();
       end
+      for (int s = 0; s < STREAMS; s++) begin
+        cache_writes[s] = 0;
+        cache_vertices[s] = 0;
+        stripe_held[s] = 0;
+        newest_triangle[s] = -1;
+        newest_open[s] = 0;
+      end
+      held_pending.delete();
+      later_beat.delete();
       link_error_count = 0;
       link_error = 0;
       patch_sequence = 0;
@@ -250,6 +272,7 @@ package xfb_model_pkg;
         first_restart = restart;
         first_patch_start = patch_start;
       end
+      stripe_beat(beat_stream(beat_index), cycle);
       vertex_data[beat_stream(beat_index)] = data;
       beat_index++;
       last = stream_count();
@@ -268,18 +291,27 @@ package xfb_model_pkg;
     endfunction
 
     function void close_vertex(longint cycle);
+      int committed = -1;
       if (first_restart || restart_pending) begin
         position = 0;
         restart_pending = 0;
       end
       if (first_patch_start)
         patch_sequence++;
-      if (position >= 2)
+      if (position >= 2) begin
         close_triangle(cycle);
+        if (triangles[triangle_serial - 1].committed) begin
+          committed = triangle_serial - 1;
+          held_pending[committed] = stream_enable;
+        end
+      end
       for (int s = 0; s < STREAMS; s++)
         if (stream_enable[s]) begin
           trailing[s][0] = trailing[s][1];
           trailing[s][1] = vertex_data[s];
+          cache_vertices[s]++;
+          newest_triangle[s] = committed;
+          newest_open[s] = 1;
         end
       position++;
       vertices_kept++;
@@ -330,6 +362,47 @@ package xfb_model_pkg;
       triangle_serial++;
     endfunction
 
+    // a beat that replaces the stream's newest vertex in its stripe register
+    function void stripe_beat(int stream, longint cycle);
+      cache_writes[stream]++;
+      if (newest_open[stream]) begin
+        newest_open[stream] = 0;
+        if (newest_triangle[stream] >= 0)
+          later_beat[newest_triangle[stream] * STREAMS + stream] = cycle;
+      end
+    endfunction
+
+    // The splitters took the closing vertex before the triangle's first W beat, so each
+    // stream whose later beat came no earlier than that beat held the vertex in its stripe
+    // register.
+    function void stripe_written(int triangle, longint cycle);
+      if (!held_pending.exists(triangle))
+        return;
+      for (int s = 0; s < STREAMS; s++)
+        if (held_pending[triangle][s]) begin
+          int key;
+          key = triangle * STREAMS + s;
+          if (!later_beat.exists(key) || later_beat[key] >= cycle) begin
+            stripe_held[s]++;
+            if (newest_triangle[s] == triangle)
+              newest_open[s] = 0;
+          end
+          later_beat.delete(key);
+        end
+      held_pending.delete(triangle);
+    endfunction
+
+    // STATUS.IDLE read as 1: every splitter has taken its stream's newest vertex
+    function void stripe_idle();
+      for (int s = 0; s < STREAMS; s++)
+        if (newest_open[s]) begin
+          stripe_held[s]++;
+          newest_open[s] = 0;
+        end
+      held_pending.delete();
+      later_beat.delete();
+    endfunction
+
     function void write_response(int stream, logic [1:0] bresp);
       if (bresp[1])
         response_error_count[stream] = saturating_increment(response_error_count[stream]);
@@ -343,8 +416,10 @@ package xfb_model_pkg;
       if (expected[beat.stream].size() == 0)
         return $sformatf("stream %0d: unexpected write at %h", beat.stream, beat.address);
       item = expected[beat.stream].pop_front();
-      if (triangles.exists(item.triangle) && triangles[item.triangle].first_write_cycle < 0)
+      if (triangles.exists(item.triangle) && triangles[item.triangle].first_write_cycle < 0) begin
         triangles[item.triangle].first_write_cycle = beat.cycle;
+        stripe_written(item.triangle, beat.cycle);
+      end
       if (beat.address != item.address)
         return $sformatf("stream %0d triangle %0d: address %h, expected %h", beat.stream,
                          item.triangle, beat.address, item.address);
diff --git a/tb/xfb_tb.sv b/tb/xfb_tb.sv
index e0e6f46..174a2b6 100644
--- a/tb/xfb_tb.sv
+++ b/tb/xfb_tb.sv
@@ -246,6 +246,8 @@ module xfb_tb;
   longint   last_traffic = -1;
   logic [255:0] data_mask = '1;
   ahb_response_t response_scratch;
+  longint   cache_reads_before [STREAMS];
+  longint   cache_writes_before [STREAMS];
 
   // scoreboard
   function automatic void check_writes();
@@ -295,6 +297,12 @@ module xfb_tb;
     end
   end
 
+  // resets that have acted, for the macro models' check that no word is read before it is
+  // written again
+  always @(posedge core_clk)
+    if (!core_rst_n && core_low_edges == RESET_SETTLE_CYCLES)
+      xfb_macro_pkg::core_resets++;
+
   assert property (@(posedge core_clk) core_low_edges >= RESET_SETTLE_CYCLES |-> !vin_ready)
   else bench_error($sformatf("cycle %0d: vin_ready high in core reset", core_cycle));
 
@@ -625,8 +633,10 @@ module xfb_tb;
       check_writes();
       for (int poll = 0; poll < 200; poll++) begin
         read_register(STATUS_ADDRESS, status, 1'b0);
-        if (status[0])
+        if (status[0]) begin
+          model.stripe_idle();
           break;
+        end
         if (poll == 199)
           bench_error($sformatf("cycle %0d: STATUS.IDLE not set after the traffic (%h)", core_cycle,
                                 status));
@@ -647,6 +657,43 @@ module xfb_tb;
       check_memory();
     endtask
 
+    // vertex cache accesses that the macro models count, from the end of the run's reset
+    function automatic void cache_baseline();
+      for (int s = 0; s < STREAMS; s++) begin
+        cache_reads_before[s] = xfb_macro_pkg::reads[s];
+        cache_writes_before[s] = xfb_macro_pkg::writes[s];
+      end
+    endfunction
+
+    // every beat written into its stream's cache once, and no read for a vertex that was
+    // held in the stripe register
+    function automatic void check_vertex_caches(string run);
+      longint held = 0;
+      for (int s = 0; s < STREAMS; s++) begin
+        longint reads;
+        longint writes;
+        longint allowed;
+        if (xfb_macro_pkg::models[s] != 1) begin
+          bench_error($sformatf("%s: no access counts from the model of vertex cache %0d", run, s));
+          continue;
+        end
+        reads = xfb_macro_pkg::reads[s] - cache_reads_before[s];
+        writes = xfb_macro_pkg::writes[s] - cache_writes_before[s];
+        allowed = model.cache_vertices[s] - model.stripe_held[s];
+        held += model.stripe_held[s];
+        $display("%s: vertex cache %0d, %0d writes, %0d reads, %0d vertices, %0d held in the stripe register",
+                 run, s, writes, reads, model.cache_vertices[s], model.stripe_held[s]);
+        if (writes != model.cache_writes[s])
+          bench_error($sformatf("%s: vertex cache %0d written %0d times for %0d beats", run, s, writes,
+                                model.cache_writes[s]));
+        if (reads > allowed)
+          bench_error($sformatf("%s: vertex cache %0d read %0d times, at most %0d expected (%0d vertices, %0d held in the stripe register)",
+                                run, s, reads, allowed, model.cache_vertices[s], model.stripe_held[s]));
+      end
+      if (held == 0)
+        bench_error($sformatf("%s: no vertex held in a stripe register, so no cache read was checked", run));
+    endfunction
+
     // figures
     function automatic int largest_latency(int first_triangle, int last_triangle,
                                            output int measured, output int worst);
@@ -707,6 +754,7 @@ module xfb_tb;
       int  measured;
       real rate;
       reset_all();
+      cache_baseline();
       configure(4'hF);
       u_memory.response_latency = 120;
       first_triangle = model.triangle_serial;
@@ -722,6 +770,7 @@ module xfb_tb;
         bench_error("workload: no steady-state window");
       assert (rate <= 12.0)
       else bench_error($sformatf("workload: %0.3f cycles per triangle, goal 12.0", rate));
+      check_vertex_caches("workload");
       check_quiet();
     endtask
 
@@ -733,6 +782,7 @@ module xfb_tb;
       int         worst;
       int         last_triangle;
       reset_all();
+      cache_baseline();
       u_memory.response_latency = 16;
       first_triangle = model.triangle_serial;
 
@@ -783,6 +833,7 @@ module xfb_tb;
         bench_error("latency: no triangle measured");
       assert (largest <= 12)
       else bench_error($sformatf("latency: %0d cycles, goal 12", largest));
+      check_vertex_caches("latency");
       check_quiet();
     endtask
 
@@ -1382,18 +1433,79 @@ module xfb_tb;
         bench_error($sformatf("BIST: done %0d cycles after the start, limit 16384", waited));
     endtask
 
-    // the fault run makes every macro faulty
+    // The fault run makes every macro faulty, each kind at its first word in some macros
+    // and at its last in the others, so every bit of the map stands for one of the two ends.
     function automatic void check_bist_result(bit faulty);
-      if (faulty && (bist_fail !== 1'b1 || bist_fail_map !== 10'h3FF))
-        bench_error($sformatf("BIST: fail %0d map %b, expected 1 and 1111111111", bist_fail,
-                              bist_fail_map));
-      if (!faulty && (bist_fail !== 1'b0 || bist_fail_map !== 10'h000))
-        bench_error($sformatf("BIST: fail %0d map %b on good macros", bist_fail, bist_fail_map));
+      logic [9:0] expected;
+      expected = faulty ? planted_faults() : 10'h000;
+      if (faulty) begin
+        if (expected !== 10'h3FF)
+          bench_error($sformatf("BIST: faults planted in macros %b, expected all ten", expected));
+        if (!fault_planted(0, 7, 0) || !fault_planted(0, 7, 63) || !fault_planted(8, 9, 0) ||
+            !fault_planted(8, 9, 31))
+          bench_error("BIST: the faults do not cover the first and last word of both macro kinds");
+      end
+      for (int i = 0; i < 10; i++)
+        if (bist_fail_map[i] !== expected[i])
+          bench_error($sformatf("BIST: map %b, expected %b; macro %0d has its fault at word %0d",
+                                bist_fail_map, expected, i, xfb_macro_pkg::fault_words[i]));
+      if (bist_fail !== (|expected))
+        bench_error($sformatf("BIST: fail %b with map %b", bist_fail, bist_fail_map));
       model.bist_done = 1'b1;
-      model.bist_fail = faulty;
-      model.bist_fail_map = faulty ? 10'h3FF : 10'h000;
+      model.bist_fail = |expected;
+      model.bist_fail_map = expected;
+    endfunction
+
+    // Built here and not in place under if (faulty), where Verilator folded the map to zero.
+    function automatic logic [9:0] planted_faults();
+      logic [9:0] planted;
+      for (int i = 0; i < 10; i++)
+        planted[i] = xfb_macro_pkg::fault_words[i] >= 0;
+      return planted;
     endfunction
 
+    function automatic bit fault_planted(int first, int last, int word);
+      for (int i = first; i <= last; i++)
+        if (xfb_macro_pkg::fault_words[i] == word)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function automatic void check_bist_cleared(string when);
+      if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_fail_map !== 10'h000)
+        bench_error($sformatf("BIST: done %b, fail %b, map %b %s", bist_done, bist_fail,
+                              bist_fail_map, when));
+    endfunction
+
+    // A core reset clears the results of a run that found faults, and stops a run that has
+    // already found some, which then never finishes. bist_mode stays set through the resets.
+    task automatic bist_against_reset(int cycles);
+      int finished;
+      bist_mode_request = 1'b1;
+      repeat (8) @(posedge core_clk);
+      bist_run(finished);
+      check_bist_result(1'b1);
+      check_register(STATUS_ADDRESS);
+      core_reset();
+      check_bist_cleared("after a core reset");
+      check_register(STATUS_ADDRESS);
+
+      // a quarter of a run in, the first two macros have been found faulty
+      @(posedge core_clk);
+      bist_start_request = 1'b1;
+      repeat (6) @(posedge core_clk);
+      bist_start_request = 1'b0;
+      repeat (cycles / 4) @(posedge core_clk);
+      core_reset();
+      check_bist_cleared("after a core reset in a run");
+      check_register(STATUS_ADDRESS);
+      repeat (cycles) @(posedge core_clk);
+      check_bist_cleared("a run's length after a core reset in it");
+      check_register(STATUS_ADDRESS);
+      bist_mode_request = 1'b0;
+      repeat (8) @(posedge core_clk);
+    endtask
+
     task automatic run_bist(bit faulty);
       logic [31:0] rdata;
       int          cycles;
@@ -1480,6 +1592,11 @@ module xfb_tb;
       quiet = 1'b0;
       wait_drained();
       check_quiet();
+
+      if (faulty) begin
+        disable_block();
+        bist_against_reset(cycles);
+      end
     endtask
 
     task automatic wait_fabric_edge(longint target);
