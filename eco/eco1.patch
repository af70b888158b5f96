--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=miss",
       "+test=evict",
       "+test=full",
-      "+test=axi_error",
+      "+test=axi_error +stray",
       "+test=reset_core",
       "+test=reset_apb",
       "+test=random +seed=1",
--- a/rtl/lsu_miss_table.sv
+++ b/rtl/lsu_miss_table.sv
@@ -154,6 +154,20 @@
 
   assign r_id_known = 32'(r_id_q[IW-1:0]) < N;
 
+  // A beat counts only for an entry that awaits it: valid, its read address
+  // sent and fewer than four beats in. Any other beat is taken from the bus
+  // and dropped here, before it reaches a bank or an entry. The drain start
+  // still sees every beat, because the ID check would lengthen its path, so
+  // a dropped beat can defer a drain into its bank pair by a cycle.
+  logic [N-1:0] entry_awaiting;
+  logic         r_accept;
+
+  for (genvar e = 0; e < N; e++) begin : g_awaiting
+    assign entry_awaiting[e] = entry_valid[e] & entry_ar_sent[e] & ~entry_beats[e][2];
+  end
+
+  assign r_accept = r_valid_q & (r_id_known ? entry_awaiting[r_id_q[IW-1:0]] : 1'b0);
+
   assign r_pair         = r_id_known ? entry_beats[r_id_q[IW-1:0]][1:0] : '0;
   assign beat_next      = r_valid_q;
   assign beat_next_pair = r_pair;
@@ -163,7 +177,7 @@
       beat1_valid <= 1'b0;
       beat2_valid <= 1'b0;
     end else begin
-      beat1_valid <= r_valid_q;
+      beat1_valid <= r_accept;
       beat2_valid <= beat1_valid;
     end
     beat1_pair <= r_pair;
@@ -612,7 +626,7 @@
     // the allocation happens. Only valid waits for the late decision.
     assign fresh    = ~entry_valid[e] & (free_index == 5'(e));
     assign allocate = alloc_valid & fresh;
-    assign beat     = r_valid_q & (32'(r_id_q) == e);
+    assign beat     = r_accept & (32'(r_id_q) == e);
     assign entry_can_free[e] = entry_valid[e] & ~entry_open[e] & entry_filled[e] & ~bound_q[e];
     assign entry_free_now[e] = entry_can_free[e] & (freeing_index == 5'(e));
 
--- a/tb/lsu_l2_model.sv
+++ b/tb/lsu_l2_model.sv
@@ -86,6 +86,15 @@
   bit  held_lines[longint unsigned];
   int  last_beat_gap = 0;
 
+  // Stray beats, which name no read that the unit awaits
+  int  entries = 12;
+  int  stray_percent = 0;
+  int  fifth_percent = 0;
+  bit  stray_unknown = 0;
+  bit  stray_idle = 0;
+  bit  unit_idle = 0;
+  int  stale_ids[$];
+
   // Statistics
   int              ar_count[longint unsigned];
   int              aw_count[longint unsigned];
@@ -101,14 +110,33 @@
   int              writes_peak = 0;
   int              read_errors = 0;
   int              write_errors = 0;
+  int              stray_unknown_count = 0;
+  int              stray_idle_count = 0;
+  int              stray_stale_count = 0;
+  int              stray_fifth_count = 0;
+  int              stray_between_count = 0;
+  int              stray_channel_idle_count = 0;
+  int              stray_held_count = 0;
+  bit [15:0]       ids_since_reset = '0;
 
   read_t           reads[$];
   write_t          writes[$];
   logic [128:0]    early_beats[$];
   bit              error_filled[longint unsigned];
 
+  typedef enum int {STRAY_NONE, STRAY_UNKNOWN, STRAY_IDLE, STRAY_FIFTH} stray_kind_t;
+
   // Channel state
   int              beat_read = -1;
+  stray_kind_t     beat_stray = STRAY_NONE;
+  bit              beat_stale = 0;
+  bit              beat_between = 0;
+  bit              beat_channel_idle = 0;
+  bit              beat_held = 0;
+  int              fifth_id = 0;
+  int              fifth_left = 0;
+  int              fifth_sent = 0;
+  longint unsigned fifth_edge = 0;
   int              response_write = -1;
   bit              ar_waiting = 0;
   bit              aw_waiting = 0;
@@ -148,6 +176,9 @@
     writes.delete();
     early_beats.delete();
     beat_read = -1;
+    beat_stray = STRAY_NONE;
+    fifth_left = 0;
+    ids_since_reset = '0;
     response_write = -1;
     ar_waiting = 0;
     aw_waiting = 0;
@@ -215,6 +246,7 @@
     ar_count[line]++;
     ar_edge[line] = edge_number;
     ar_id[line] = int'(arid);
+    ids_since_reset[arid] = 1'b1;
     reads_total++;
     reads.push_back(read);
     if (reads.size() > reads_peak) begin
@@ -345,6 +377,59 @@
     return candidates[own.below(candidates.size())];
   endfunction
 
+  // Pick a stray beat for the next edge, or -1. An ID below entries is sent
+  // only while arready is held low under another ID's AR, or while the bench
+  // sends nothing that can miss, because no new AR can appear at that edge.
+  function automatic int pick_stray(bit ar_held);
+    int candidates[$];
+    int id;
+    bit idle_open;
+    if (stray_percent == 0 && fifth_left == 0) begin
+      return -1;
+    end
+
+    // Repeat the ID of a read right after its fourth beat. The entry can't
+    // issue a new AR within two edges, since its fill is not yet written.
+    if (fifth_left > 0) begin
+      if (edge_number == fifth_edge + longint'(fifth_sent) && (fifth_sent < 2 || ar_held)) begin
+        fifth_left--;
+        fifth_sent++;
+        beat_stray = STRAY_FIFTH;
+        return fifth_id;
+      end
+      fifth_left = 0;
+    end
+
+    if (stray_percent == 0 || !own.percent(stray_percent)) begin
+      return -1;
+    end
+    idle_open = stray_idle && (ar_held || unit_idle);
+    if (!stray_unknown && !idle_open) begin
+      return -1;
+    end
+    if (stray_unknown && (!idle_open || own.percent(40))) begin
+      beat_stray = STRAY_UNKNOWN;
+      return own.range(entries, (1 << ID_WIDTH) - 1);
+    end
+    for (int i = 0; i < entries; i++) begin
+      if (!read_id_busy(i) && !(arvalid === 1'b1 && int'(arid) == i)) begin
+        candidates.push_back(i);
+      end
+    end
+    if (candidates.size() == 0) begin
+      return -1;
+    end
+    id = candidates[own.below(candidates.size())];
+    beat_stray = STRAY_IDLE;
+    beat_stale = 0;
+    foreach (stale_ids[i]) begin
+      if (stale_ids[i] == id && !ids_since_reset[id]) begin
+        beat_stale = 1;
+      end
+    end
+    return id;
+  endfunction
+
   function automatic int pick_response();
     if (hold_writes) begin
       return -1;
@@ -417,6 +502,12 @@
         end
         if (reads[beat_read].beats_sent == 4) begin
           read_done_edge[reads[beat_read].line] = edge_number;
+          if (fifth_percent > 0 && own.percent(fifth_percent)) begin
+            fifth_id = reads[beat_read].id;
+            fifth_left = own.range(1, 3);
+            fifth_sent = 0;
+            fifth_edge = edge_number;
+          end
           if (reads[beat_read].error) begin
             reference.read_error_done(reads[beat_read].line, edge_number);
           end
@@ -424,6 +515,20 @@
         end
         beat_read = -1;
       end
+      if (r_fire && beat_stray != STRAY_NONE) begin
+        case (beat_stray)
+          STRAY_UNKNOWN: stray_unknown_count++;
+          STRAY_IDLE: begin
+            stray_idle_count++;
+            stray_stale_count += beat_stale;
+            stray_held_count += beat_held;
+          end
+          default: stray_fifth_count++;
+        endcase
+        stray_between_count += beat_between;
+        stray_channel_idle_count += beat_channel_idle;
+        beat_stray = STRAY_NONE;
+      end
       if (b_fire && response_write >= 0) begin
         write_response_edge[writes[response_write].line] = edge_number;
         writes.delete(response_write);
@@ -440,10 +545,30 @@
       end
       complete_writes();
 
-      // Next read beat
+      // Next read beat, or a stray beat in its place
       if (!(rvalid === 1'b1 && !r_fire)) begin
-        beat_read = pick_read();
-        if (beat_read >= 0) begin
+        int stray_id;
+        bit ar_held;
+        ar_held = ar_ready_percent == 0 && arvalid === 1'b1 && arready === 1'b0;
+        stray_id = pick_stray(ar_held);
+        beat_read = -1;
+        if (stray_id < 0) begin
+          beat_read = pick_read();
+        end
+        if (stray_id >= 0) begin
+          beat_between = 0;
+          beat_channel_idle = 1;
+          foreach (reads[i]) begin
+            beat_between = beat_between || reads[i].beats_sent > 0;
+            beat_channel_idle = beat_channel_idle && reads[i].ready_edge > edge_number;
+          end
+          beat_held = ar_held;
+          rvalid <= 1'b1;
+          rid <= ID_WIDTH'(stray_id);
+          rdata <= {own.next(), own.next()};
+          rresp <= 2'(own.below(4));
+          rlast <= 1'(own.below(2));
+        end else if (beat_read >= 0) begin
           rvalid <= 1'b1;
           rid <= ID_WIDTH'(reads[beat_read].id);
           rdata <= reads[beat_read].data[128 * reads[beat_read].beats_sent +: 128];
--- a/tb/lsu_tb.sv
+++ b/tb/lsu_tb.sv
@@ -3859,6 +3859,195 @@
     l2_fast();
   endtask
 
+  // Load every word of each line, a few lines at a time
+  task automatic read_back(longint unsigned lines[$]);
+    foreach (lines[i]) begin
+      for (int word = 0; word < 8; word++) begin
+        void'(load(word % 2, (i + word) % THREADS, 3, 40'(lines[i]) + 40'(8 * word)));
+      end
+      if (i % 8 == 7) begin
+        wait_quiet(3000, 0);
+      end
+    end
+    wait_quiet(3000, 2);
+  endtask
+
+  // Read beats that name no read the unit awaits, in mid-traffic
+  task automatic run_stray();
+    longint unsigned stale_lines[int];
+    longint unsigned resident[$];
+    longint unsigned others[$];
+    int              sets[$];
+    int              stale_left;
+    int              backlog_peak;
+    int              dropped;
+    set_range_generator traffic[2];
+
+    // Lose twelve issued reads to a clk reset, which leaves their entries idle
+    // with an AR sent and no beat in
+    phase("stray: twelve reads outstanding and held, then a clk reset under them");
+    u_l2.entries = MISS_ENTRIES;
+    u_l2.hold_reads = 1;
+    for (int i = 0; i < MISS_ENTRIES; i++) begin
+      void'(load(i % 2, i % THREADS, 3, control.fresh_line(20 + i), edge_number + 1 + longint'(i / 2)));
+    end
+    for (int waited = 0; waited < 400 && u_l2.reads_outstanding() < MISS_ENTRIES; waited++) begin
+      @(posedge clk);
+    end
+    if (u_l2.reads_outstanding() != MISS_ENTRIES) begin
+      bench_error($sformatf("%0d of %0d reads outstanding before the reset", u_l2.reads_outstanding(), MISS_ENTRIES));
+    end
+    foreach (u_l2.reads[i]) begin
+      stale_lines[u_l2.reads[i].id] = u_l2.reads[i].line;
+      u_l2.stale_ids.push_back(u_l2.reads[i].id);
+    end
+    core_reset_assert();
+    cycles(3);
+    u_l2.hold_reads = 0;
+    core_reset_release(0);
+    cycles(3);
+
+    // Fill set 0, which a beat with an unknown ID would write, and the lost
+    // reads' sets, which their idle entries would write. One set at a time
+    // leaves most of those entries unused.
+    phase("fill all four ways of set 0 and of the twelve sets of the lost reads");
+    sets.push_back(0);
+    foreach (stale_lines[id]) begin
+      sets.push_back(int'(stale_lines[id][12:6]));
+    end
+    foreach (sets[k]) begin
+      logic [39:0] lines[4];
+      for (int way = 0; way < 4; way++) begin
+        lines[way] = control.fresh_line(sets[k]);
+        resident.push_back(longint'(lines[way]));
+        void'(load(way % 2, (k + way) % THREADS, 3, lines[way] + 40'(8 * way), edge_number + 1));
+      end
+      wait_quiet(800, 2);
+      void'(store(0, k % THREADS, 3, lines[0] + 40'd8, random_data(), edge_number + 1));
+      void'(store(1, (k + 1) % THREADS, 2, lines[2] + 40'd20, random_data(), edge_number + 1));
+    end
+    wait_quiet(800, 10);
+    stale_left = 0;
+    foreach (stale_lines[id]) begin
+      stale_left += !u_l2.ids_since_reset[id];
+    end
+
+    phase($sformatf("stray beats of every ID while only hits run, %0d entries still idle since the reset",
+                    stale_left));
+    // Change the L2 settings between edges, away from the L2's own sampling
+    @(negedge clk);
+    u_l2.stray_unknown = 1;
+    u_l2.stray_idle = 1;
+    u_l2.unit_idle = 1;
+    u_l2.stray_percent = 50;
+    @(posedge clk);
+    for (int i = 0; i < 240; i++) begin
+      int port;
+      port = random.below(2);
+      if (random.percent(60) && port_queue[port].items.size() < 2) begin
+        void'(load(port, random.below(THREADS), random.below(4),
+                   40'(resident[random.below(resident.size())]) + 40'(random.below(64))));
+      end
+      @(posedge clk);
+    end
+    @(negedge clk);
+    u_l2.stray_percent = 0;
+    u_l2.unit_idle = 0;
+    wait_quiet(800, 5);
+    read_back(resident);
+
+    phase("traffic on sets 64 to 127 with unknown IDs and beats after the fourth");
+    foreach (traffic[p]) begin
+      traffic[p] = new(p, 64, 64, 6);
+      traffic[p].region_base = {27'h55000, 13'd0};
+      traffic[p].load_percent = 65;
+      traffic[p].idle_percent = 15;
+      generator[p] = traffic[p];
+    end
+    @(negedge clk);
+    u_l2.interleave = 1;
+    u_l2.read_delay_min = 3;
+    u_l2.read_delay_max = 30;
+    u_l2.beat_gap_percent = 20;
+    u_l2.stray_percent = 15;
+    u_l2.fifth_percent = 50;
+    @(posedge clk);
+    stream(1);
+    cycles(600);
+
+    phase("AR held for tens of cycles at a time, with stray beats of IDs that have no read outstanding");
+    backlog_peak = 0;
+    for (int round = 0; round < 8; round++) begin
+      int ars_before;
+      @(negedge clk);
+      u_l2.ar_ready_percent = 0;
+      cycles(60 + random.below(60));
+      @(negedge clk);
+      ars_before = u_l2.reads_total;
+      u_l2.ar_ready_percent = 100;
+      cycles(16);
+      @(negedge clk);
+      if (u_l2.reads_total - ars_before > backlog_peak) begin
+        backlog_peak = u_l2.reads_total - ars_before;
+      end
+      cycles(30 + random.below(60));
+    end
+    stream(0);
+    wait_quiet(5000, 20);
+
+    phase("read back every line of the case");
+    foreach (reference.lines[line]) begin
+      bit listed;
+      listed = 0;
+      foreach (resident[i]) begin
+        listed = listed || resident[i] == line;
+      end
+      if (!listed) begin
+        others.push_back(line);
+      end
+    end
+    read_back(resident);
+    read_back(others);
+    others.delete();
+    foreach (stale_lines[id]) begin
+      others.push_back(stale_lines[id]);
+    end
+    read_back(others);
+    @(negedge clk);
+    u_l2.stray_percent = 0;
+    u_l2.fifth_percent = 0;
+    u_l2.stray_unknown = 0;
+    u_l2.stray_idle = 0;
+    l2_fast();
+    wait_quiet(1000, 10);
+
+    phase("no error recorded from the stray beats' responses");
+    apb_check(STATUS, 32'h0);
+    apb_check(ERROR_ADDRESS_LOW, 32'h0);
+    apb_check(ERROR_ADDRESS_HIGH, 32'h0);
+
+    dropped = u_l2.stray_unknown_count + u_l2.stray_idle_count + u_l2.stray_fifth_count;
+    $display("FIGURE stray_beats_dropped %0d", dropped);
+    $display("FIGURE stray_beats_unknown_id %0d", u_l2.stray_unknown_count);
+    $display("FIGURE stray_beats_idle_id %0d", u_l2.stray_idle_count);
+    $display("FIGURE stray_beats_reset_entry %0d", u_l2.stray_stale_count);
+    $display("FIGURE stray_beats_fifth %0d", u_l2.stray_fifth_count);
+    $display("FIGURE stray_beats_between_beats %0d", u_l2.stray_between_count);
+    $display("FIGURE stray_beats_idle_channel %0d", u_l2.stray_channel_idle_count);
+    $display("FIGURE stray_beats_idle_id_ar_held %0d", u_l2.stray_held_count);
+    $display("FIGURE stray_ar_backlog_peak %0d", backlog_peak);
+
+    // Check that every kind of stray beat was driven
+    if (u_l2.stray_unknown_count == 0 || u_l2.stray_idle_count == 0 || u_l2.stray_fifth_count == 0
+        || u_l2.stray_stale_count == 0 || u_l2.stray_held_count == 0 || u_l2.stray_between_count == 0
+        || u_l2.stray_channel_idle_count == 0) begin
+      bench_error("a kind of stray beat was never driven");
+    end
+    if (backlog_peak < 2) begin
+      bench_error($sformatf("at most %0d AR after a hold; no entries waited behind the held AR", backlog_peak));
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -3892,10 +4081,20 @@
       "reset_apb":  run_reset_apb();
       "random":     run_random();
       "hazard":     run_hazard();
+      "stray":      run_stray();
       default: begin
         bench_error($sformatf("unknown test %s", test_name));
       end
     endcase
+
+    // Follow any other run with the stray case
+    if ($test$plusargs("stray") && test_name != "stray") begin
+      stream(0);
+      phase("drain before the stray case");
+      wait_quiet(5000, 100);
+      check_visible();
+      run_stray();
+    end
     finish_run();
   end
 
--- a/tb/lsu_tb_pkg.sv
+++ b/tb/lsu_tb_pkg.sv
@@ -174,7 +174,7 @@
     endfunction
 
     // Line address of a line of the region
-    function logic [39:0] line_address(int index);
+    virtual function logic [39:0] line_address(int index);
       if (strided) begin
         return region_base + stride * 40'(index);
       end
@@ -207,6 +207,24 @@
     endfunction
   endclass
 
+  // Random traffic on a range of sets, with one tag for every pass over them
+  class set_range_generator extends request_generator;
+    int first_set;
+    int sets;
+
+    function new(int port, int first, int count, int tags);
+      super.new(port);
+      source = new(longint'(run_seed) * 16 + longint'(port) + 13);
+      first_set = first;
+      sets = count;
+      region_lines = count * tags;
+    endfunction
+
+    virtual function logic [39:0] line_address(int index);
+      return region_base + 40'(index / sets) * 40'h2000 + 40'(first_set + index % sets) * 40'd64;
+    endfunction
+  endclass
+
   // Loads a thread has offered and not yet taken back from a return port
   function automatic int loads_outstanding(int thread);
     int count;
