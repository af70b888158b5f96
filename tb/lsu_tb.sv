// Load-store unit testbench
module lsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_model::*;
  import lsu_tb_pkg::*;

  localparam int MISS_ENTRIES = 12;
  localparam int ID_WIDTH = $clog2(MISS_ENTRIES);

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  period_ns = 1.111;
  int   period_ps = 1111;
  int   high_ps = 555;
  int   low_ps = 556;
  bit   armed = 0;

  // Request and return ports
  logic        req0_valid, req0_ready, req0_store;
  logic [2:0]  req0_thread;
  logic [1:0]  req0_size;
  logic [39:0] req0_addr;
  logic [63:0] req0_wdata;
  logic [5:0]  req0_tag;
  logic        req1_valid, req1_ready, req1_store;
  logic [2:0]  req1_thread;
  logic [1:0]  req1_size;
  logic [39:0] req1_addr;
  logic [63:0] req1_wdata;
  logic [5:0]  req1_tag;
  logic        ret0_valid, ret1_valid;
  logic [63:0] ret0_data, ret1_data;
  logic [2:0]  ret0_thread, ret1_thread;
  logic [5:0]  ret0_tag, ret1_tag;

  // AXI
  logic                arvalid, arready, rvalid, rready, rlast;
  logic [ID_WIDTH-1:0] arid, rid;
  logic [39:0]         araddr, awaddr;
  logic [7:0]          arlen, awlen;
  logic [2:0]          arsize, awsize;
  logic [1:0]          arburst, awburst, rresp, bresp;
  logic [127:0]        rdata, wdata;
  logic                awvalid, awready, awid, wvalid, wready, wlast, bvalid, bready, bid;
  logic [15:0]         wstrb;

  // APB and test
  logic        psel, penable, pwrite, pready, pslverr;
  logic [7:0]  paddr;
  logic [31:0] pwdata, prdata;
  logic [16:0] scan_out;

  lsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_thread    (req0_thread),
    .req0_store     (req0_store),
    .req0_size      (req0_size),
    .req0_addr      (req0_addr),
    .req0_wdata     (req0_wdata),
    .req0_tag       (req0_tag),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_thread    (req1_thread),
    .req1_store     (req1_store),
    .req1_size      (req1_size),
    .req1_addr      (req1_addr),
    .req1_wdata     (req1_wdata),
    .req1_tag       (req1_tag),
    .ret0_valid     (ret0_valid),
    .ret0_data      (ret0_data),
    .ret0_thread    (ret0_thread),
    .ret0_tag       (ret0_tag),
    .ret1_valid     (ret1_valid),
    .ret1_data      (ret1_data),
    .ret1_thread    (ret1_thread),
    .ret1_tag       (ret1_tag),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_arid     (arid),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arsize   (arsize),
    .m_axi_arburst  (arburst),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .m_axi_rid      (rid),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_awvalid  (awvalid),
    .m_axi_awready  (awready),
    .m_axi_awid     (awid),
    .m_axi_awaddr   (awaddr),
    .m_axi_awlen    (awlen),
    .m_axi_awsize   (awsize),
    .m_axi_awburst  (awburst),
    .m_axi_wvalid   (wvalid),
    .m_axi_wready   (wready),
    .m_axi_wdata    (wdata),
    .m_axi_wstrb    (wstrb),
    .m_axi_wlast    (wlast),
    .m_axi_bvalid   (bvalid),
    .m_axi_bready   (bready),
    .m_axi_bid      (bid),
    .m_axi_bresp    (bresp),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  lsu_request_driver #(.PORT(0)) u_driver0 (
    .clk     (clk),
    .valid   (req0_valid),
    .ready   (req0_ready),
    .thread  (req0_thread),
    .store   (req0_store),
    .size    (req0_size),
    .address (req0_addr),
    .data    (req0_wdata),
    .tag     (req0_tag)
  );

  lsu_request_driver #(.PORT(1)) u_driver1 (
    .clk     (clk),
    .valid   (req1_valid),
    .ready   (req1_ready),
    .thread  (req1_thread),
    .store   (req1_store),
    .size    (req1_size),
    .address (req1_addr),
    .data    (req1_wdata),
    .tag     (req1_tag)
  );

  lsu_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req0_valid),
    .req0_ready  (req0_ready),
    .req0_thread (req0_thread),
    .req0_store  (req0_store),
    .req0_size   (req0_size),
    .req0_addr   (req0_addr),
    .req0_wdata  (req0_wdata),
    .req0_tag    (req0_tag),
    .req1_valid  (req1_valid),
    .req1_ready  (req1_ready),
    .req1_thread (req1_thread),
    .req1_store  (req1_store),
    .req1_size   (req1_size),
    .req1_addr   (req1_addr),
    .req1_wdata  (req1_wdata),
    .req1_tag    (req1_tag),
    .ret0_valid  (ret0_valid),
    .ret0_data   (ret0_data),
    .ret0_thread (ret0_thread),
    .ret0_tag    (ret0_tag),
    .ret1_valid  (ret1_valid),
    .ret1_data   (ret1_data),
    .ret1_thread (ret1_thread),
    .ret1_tag    (ret1_tag)
  );

  lsu_l2_model #(.ID_WIDTH(ID_WIDTH)) u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .check_enable (armed && !u_scoreboard.in_reset),
    .arvalid      (arvalid),
    .arready      (arready),
    .arid         (arid),
    .araddr       (araddr),
    .arlen        (arlen),
    .arsize       (arsize),
    .arburst      (arburst),
    .rvalid       (rvalid),
    .rready       (rready),
    .rid          (rid),
    .rdata        (rdata),
    .rresp        (rresp),
    .rlast        (rlast),
    .awvalid      (awvalid),
    .awready      (awready),
    .awid         (awid),
    .awaddr       (awaddr),
    .awlen        (awlen),
    .awsize       (awsize),
    .awburst      (awburst),
    .wvalid       (wvalid),
    .wready       (wready),
    .wdata        (wdata),
    .wstrb        (wstrb),
    .wlast        (wlast),
    .bvalid       (bvalid),
    .bready       (bready),
    .bid          (bid),
    .bresp        (bresp)
  );

  lsu_apb_driver u_apb (
    .pclk         (pclk),
    .presetn      (presetn),
    .check_enable (armed),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr)
  );

  // Register addresses
  localparam logic [7:0] STATUS = 8'h20;
  localparam logic [7:0] ERROR_ADDRESS_LOW = 8'h24;
  localparam logic [7:0] ERROR_ADDRESS_HIGH = 8'h28;
  localparam logic [7:0] CONFIG = 8'h2C;

  string           test_name = "latency";
  int              seed = 1;
  longint unsigned edge_limit = 60000;

  // Generate clk from the period plusarg
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ps = int'(period_ns * 1000.0);
    end
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps * 1ps);
      edge_number = edge_number + 1;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Generate pclk, 10 ns, with an offset so its edges drift against clk
  initial begin
    #3.217ns;
    forever begin
      pclk_edge_number = pclk_edge_number + 1;
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // Stop a run that hangs or fails repeatedly
  always @(posedge clk) begin
    if (edge_number > edge_limit) begin
      $display("ERROR edge %0d: watchdog, the run did not finish", edge_number);
      reference.list_outstanding(edge_number);
      $display("BENCH FAIL");
      $finish;
    end
    if (total_errors() >= error_limit) begin
      $display("edge %0d: stopping after %0d errors", edge_number, total_errors());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Hold the AXI port quiet while the clk domain is in reset
  always @(posedge clk) begin
    if (armed && u_scoreboard.in_reset) begin
      if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0) begin
        bench_error($sformatf("AXI not quiet in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                              arvalid, awvalid, wvalid, rready, bready));
      end
    end
  end

  // Check the fixed AXI fields in every cycle. The scan outputs carry the
  // last flip-flop of each chain once the chains are stitched, so they are
  // not judged in operation.
  always @(posedge clk) begin
    if (armed && !u_scoreboard.in_reset) begin
      if (arlen !== 8'd3 || arsize !== 3'd4 || arburst !== 2'd1 || awlen !== 8'd3 || awsize !== 3'd4
          || awburst !== 2'd1 || wstrb !== 16'hFFFF) begin
        bench_error($sformatf("fixed AXI fields changed: arlen %h arsize %h arburst %h awlen %h awsize %h awburst %h wstrb %h",
                              arlen, arsize, arburst, awlen, awsize, awburst, wstrb));
      end
    end
  end

  always @(negedge rst_n) begin
    u_apb.clk_reset_seen = 1;
  end

  // Count pclk edges since rst_n fell
  int core_reset_pclk_edges = 0;

  always @(posedge pclk) begin
    if (rst_n === 1'b0) begin
      core_reset_pclk_edges++;
    end else begin
      core_reset_pclk_edges = 0;
    end
  end

  // Helpers
  function automatic logic [63:0] random_data();
    return {random.next()};
  endfunction

  function automatic int load(int port, int thread, int size, logic [39:0] address, longint unsigned at = 0);
    return control.send(port, thread, 0, size, address, 64'h0, at);
  endfunction

  function automatic int store(int port, int thread, int size, logic [39:0] address, logic [63:0] data,
                               longint unsigned at = 0);
    return control.send(port, thread, 1, size, address, data, at);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic phase(string name);
    $display("edge %0d (%0.1f ns): %s", edge_number, $realtime, name);
  endtask

  function automatic bit quiet();
    return control.ports_idle() && reference.outstanding_loads() == 0 && u_l2.idle();
  endfunction

  // Wait until every request is accepted, every load returned and the L2 idle
  task automatic wait_quiet(int limit = 3000, int settle = 20);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("not quiet after %0d edges: %0d loads outstanding, ports idle %b, L2 reads %0d writes %0d",
                              limit, reference.outstanding_loads(), control.ports_idle(),
                              u_l2.reads_outstanding(), u_l2.writes_outstanding()));
        reference.list_outstanding(edge_number);
        return;
      end
    end
    cycles(settle);
  endtask

  function automatic bit load_outstanding(int id);
    return reference.outstanding.exists(control.sent[id].thread * TAGS + control.sent[id].tag);
  endfunction

  task automatic wait_accepted(int id, int limit = 2000);
    int waited;
    waited = 0;
    while (!accepted_edge.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("request %0d not accepted after %0d edges", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_read(longint unsigned line, int limit = 2000);
    int waited;
    waited = 0;
    while (!u_l2.ar_count.exists(line)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no AR for line %h after %0d edges", line, limit));
        return;
      end
    end
  endtask




  function automatic void expect_reads(longint unsigned line, int count, string what);
    int seen;
    seen = u_l2.ar_count.exists(line) ? u_l2.ar_count[line] : 0;
    if (seen != count) begin
      bench_error($sformatf("%s: line %h read %0d times, expected %0d", what, line, seen, count));
    end
  endfunction


  task automatic apb_write(logic [7:0] address, logic [31:0] data, bit expect_error);
    bit error;
    u_apb.write_register(address, data, error);
    if (error != expect_error) begin
      bench_error($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_check(logic [7:0] address, logic [31:0] expected, bit expect_error = 0);
    bit error;
    logic [31:0] data;
    u_apb.read_register(address, data, error);
    if (error != expect_error) begin
      bench_error($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    end else if (!error && data !== expected) begin
      bench_error($sformatf("APB read of %h returned %h, expected %h", address, data, expected));
    end
  endtask

  task automatic set_quota(int thread, int quota);
    apb_write(8'(4 * thread), 32'(quota), 0);
  endtask

  // Load every line of a region once and wait for all returns
  task automatic warm(logic [39:0] base, int lines, int limit = 8000);
    for (int i = 0; i < lines; i++) begin
      void'(load(i % 2, (i / 2) % THREADS, 3, base + 40'(64 * i) + 40'(8 * (i % 8))));
    end
    wait_quiet(limit);
  endtask

  task automatic warm_line(logic [39:0] line, int thread);
    void'(load(0, thread, 3, line));
  endtask

  // Start the clock domains
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    cycles(8);
    #(period_ps * 0.4ps);
    rst_n = 1'b1;
    @(posedge pclk);
    #3.1ns;
    presetn = 1'b1;
    while (u_scoreboard.in_reset || u_apb.in_reset) begin
      @(posedge clk);
    end
    armed = 1;
    first_reset_done = 1;
    u_scoreboard.armed = 1;
    phase("out of reset");
  endtask

  // Assert rst_n between clock edges and check the ports at once
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ps * 0.37ps);
    rst_n = 1'b0;
    #10ps;
    if (req0_ready !== 1'b0 || req1_ready !== 1'b0 || ret0_valid !== 1'b0 || ret1_valid !== 1'b0) begin
      bench_error($sformatf("request or return ports not low 10 ps after rst_n fell: ready %b %b valid %b %b",
                            req0_ready, req1_ready, ret0_valid, ret1_valid));
    end
    if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0) begin
      bench_error($sformatf("AXI not low 10 ps after rst_n fell: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                            arvalid, awvalid, wvalid, rready, bready));
    end
  endtask

  // Release rst_n between edges and check the first cycle after reset
  task automatic core_reset_release(bit expect_offers);
    @(posedge clk);
    #(period_ps * 0.41ps);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (req0_ready !== 1'b0 || req1_ready !== 1'b0) begin
      bench_error("ready high before the clk domain left reset");
    end
    @(posedge clk);
    if (req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
      bench_error($sformatf("ready not high in the first cycle after reset: %b %b", req0_ready, req1_ready));
    end
    if (expect_offers) begin
      if (req0_valid === 1'b1 && req1_valid === 1'b1 && req0_ready === 1'b1 && req1_ready === 1'b1) begin
        control.reached("request accepted in the first cycle after reset");
      end
    end
  endtask

  function automatic void stream(bit on);
    u_driver0.stream = on;
    u_driver1.stream = on;
  endfunction

  function automatic void l2_fast();
    u_l2.ar_ready_percent = 100;
    u_l2.aw_ready_percent = 100;
    u_l2.w_ready_percent = 100;
    u_l2.read_delay_min = 4;
    u_l2.read_delay_max = 12;
    u_l2.beat_gap_percent = 0;
    u_l2.interleave = 0;
    u_l2.hold_reads = 0;
    u_l2.hold_writes = 0;
    u_l2.write_delay_min = 2;
    u_l2.write_delay_max = 8;
    u_l2.error_beat = 2;
    u_l2.error_data_random = 0;
  endfunction

  // Check that every sampled stored word shows its newest value once idle
  task automatic check_visible();
    longint unsigned words[$];
    int ids[$];
    reference.stored_words(48, words);
    if (words.size() == 0) begin
      return;
    end
    phase($sformatf("newest values of %0d stored words", words.size()));
    foreach (words[i]) begin
      ids.push_back(load(i % 2, random.below(THREADS), 3, 40'(words[i]), edge_number + 1 + longint'(i / 2)));
    end
    wait_quiet(3000, 2);
    foreach (ids[i]) begin
      logic [63:0] data;
      data = control.returned(ids[i]);
      for (int b = 0; b < 8; b++) begin
        if (reference.newest_known(40'(words[i]) + 40'(b))
            && data[8 * b +: 8] !== reference.newest_byte(40'(words[i]) + 40'(b))) begin
          bench_error($sformatf("word %h byte %0d reads %h 100 cycles after the last store, newest is %h",
                                words[i], b, data[8 * b +: 8], reference.newest_byte(40'(words[i]) + 40'(b))));
          break;
        end
      end
    end
  endtask

  // Drain and check that nothing is left
  task automatic finish_run();
    stream(0);
    phase("drain");
    wait_quiet(5000, 100);
    check_visible();
    if (reference.outstanding_loads() != 0) begin
      bench_error($sformatf("%0d loads never returned", reference.outstanding_loads()));
    end
    if (!u_l2.idle()) begin
      bench_error($sformatf("L2 still has %0d reads and %0d writes outstanding",
                            u_l2.reads_outstanding(), u_l2.writes_outstanding()));
    end
    @(posedge clk);
    if (req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
      bench_error($sformatf("ready not high once idle: %b %b", req0_ready, req1_ready));
    end
    $display("accepted %0d loads and %0d stores, returned %0d (%0d after read errors, %0d of them maybe from a good read, %0d unchecked after write errors); L2 reads %0d writes %0d; write-backs checked %0d; APB accesses %0d; replay turns %0d",
             u_scoreboard.accepted_loads, u_scoreboard.accepted_stores, reference.loads_returned,
             reference.loads_after_error, reference.loads_either, reference.loads_unchecked, u_l2.reads_total, u_l2.writes_total, reference.write_backs_checked,
             u_apb.accesses, u_scoreboard.replay_turns);
    if (reference.stores_doubtful > 0) begin
      $display("%0d stores accepted near a failed fill, %0d returned bytes left unchecked behind them",
               reference.stores_doubtful, reference.bytes_unchecked);
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  // Sustained workload on a resident 16 KB region
  task automatic run_workload();
    logic [39:0]     base;
    int              accepted_start;
    int              accepted_end;
    longint unsigned start_edge;
    real             start_ns;
    real             end_ns;
    int              window;
    int              figure;
    window = 4000;
    base = 40'hA5_5A30_0000;
    phase("warm-up: load every line of the 16 KB region");
    warm(base, 256);
    foreach (generator[p]) begin
      generator[p].region_base = base;
      generator[p].region_lines = 256;
      generator[p].load_percent = 70;
      generator[p].idle_percent = 0;
    end
    phase("workload: both ports every cycle");
    stream(1);
    cycles(300);
    accepted_start = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    start_edge = edge_number;
    start_ns = $realtime;
    cycles(window);
    accepted_end = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    end_ns = $realtime;
    stream(0);
    figure = (accepted_end - accepted_start) * 1000 / window;
    phase($sformatf("window edges %0d to %0d: %0d requests accepted", start_edge, edge_number,
                    accepted_end - accepted_start));
    $display("FIGURE accesses_per_kcycle %0d", figure);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    if (figure < 1700) begin
      $display("note: %0d accesses per 1,000 cycles is below the specification's 1,700", figure);
    end
  endtask

  // Uncontended hit latency
  task automatic run_latency();
    logic [39:0] base;
    int          first;
    int          second;
    base = 40'h3C_1200_0000;
    phase("warm-up: 32 lines");
    warm(base, 32);
    cycles(40);
    u_scoreboard.check_latency = 1;
    u_scoreboard.check_return_port = 1;
    u_scoreboard.latency_expected = 6;
    phase("one load at a time");
    for (int i = 0; i < 24; i++) begin
      int size;
      size = random.below(4);
      void'(load(i % 2, i % THREADS, size, base + 40'(64 * random.below(32)) + 40'(random.below(64))));
      wait_quiet(100, 3);
    end
    phase("one load per port per cycle, different banks");
    for (int i = 0; i < 24; i++) begin
      int bank;
      int other;
      bank = random.below(8);
      other = (bank + 1 + random.below(7)) % 8;
      first = load(0, random.below(THREADS), 3, base + 40'(64 * random.below(32)) + 40'(8 * bank), edge_number + 1);
      second = load(1, random.below(THREADS), random.below(4),
                    base + 40'(64 * random.below(32)) + 40'(8 * other + random.below(8)), edge_number + 1);
      wait_quiet(100, 3);
      control.same_edge("pair of hits in different banks", first, second);
    end
    phase("back-to-back loads on both ports, different banks");
    for (int i = 0; i < 16; i++) begin
      first = load(0, i % THREADS, 3, base + 40'(64 * i) + 40'(8 * (i % 4)), edge_number + 1);
      second = load(1, (i + 3) % THREADS, 2, base + 40'(64 * (i + 8)) + 40'(8 * (4 + i % 4)), edge_number + 1);
    end
    wait_quiet(200, 3);
    u_scoreboard.check_latency = 0;
    control.require_case("pair of hits in different banks");
    $display("FIGURE uncontended_hit_latency_cycles %0d", u_scoreboard.latency_worst);
    if (u_scoreboard.latency_worst > 6) begin
      bench_error($sformatf("uncontended hit latency %0d exceeds the specification's 6 cycles",
                            u_scoreboard.latency_worst));
    end
  endtask

  // Bank conflicts and same-word loads against a polling store
  task automatic run_conflict();
    logic [39:0] base;
    logic [39:0] word;
    int          first;
    int          second;
    base = 40'h11_2200_0000;
    phase("warm-up");
    warm(base, 64);
    cycles(20);

    phase("same thread, different words of one bank");
    for (int i = 0; i < 16; i++) begin
      int bank;
      int thread;
      bank = random.below(8);
      thread = random.below(THREADS);
      first = load(0, thread, 3, base + 40'(64 * i) + 40'(8 * bank), edge_number + 1);
      second = load(1, thread, 3, base + 40'(64 * (i + 16)) + 40'(8 * bank), edge_number + 1);
      wait_quiet(200, 2);
      control.same_edge("same-thread bank conflict", first, second);
      if (accepted_edge.exists(first) && accepted_edge.exists(second) && accepted_edge[first] == accepted_edge[second]
          && !control.returned_before(first, second)) begin
        bench_error("port 1 load was not later than the older port 0 load of its thread in a bank conflict");
      end
    end

    phase("different threads, different words of one bank");
    for (int i = 0; i < 24; i++) begin
      int bank;
      bank = random.below(8);
      first = load(0, i % 4, 3, base + 40'(64 * (i + 2)) + 40'(8 * bank), edge_number + 1);
      second = load(1, 4 + i % 4, random.below(4), base + 40'(64 * (i + 30)) + 40'(8 * bank), edge_number + 1);
      if (i % 3 == 0) begin
        void'(load(0, i % 4, 3, base + 40'(64 * (i + 5)) + 40'(8 * bank), edge_number + 2));
        void'(load(1, 4 + i % 4, 3, base + 40'(64 * (i + 7)) + 40'(8 * bank), edge_number + 2));
      end
      wait_quiet(200, 2);
      control.same_edge("cross-thread bank conflict", first, second);
    end

    phase("same word, same thread, both ports, against a polling store");
    word = base + 40'(64 * 40) + 40'(8 * 5);
    for (int round = 0; round < 40; round++) begin
      longint unsigned at;
      at = edge_number + 1;
      first = load(0, 3, 3, word, at);
      second = load(1, 3, 3, word, at);
      void'(store(0, 5, 3, word, {32'(round), 32'hC0FFEE00 + 32'(round)}, at + 1));
      void'(load(1, 3, 2, word + 40'd4, at + 1));
      void'(load(0, 3, 3, word, at + 2));
      void'(load(1, 3, 3, word, at + 2));
      if (round % 4 == 3) begin
        void'(load(0, 6, 3, word + 40'd64, at + 2));
      end
      wait_quiet(300, random.below(3));
      control.same_edge("same-word same-thread pair", first, second);
      if (accepted_edge.exists(first) && accepted_edge.exists(second) && accepted_edge[first] == accepted_edge[second]
          && control.returned(first) !== control.returned(second)) begin
        bench_error($sformatf("two loads of word %h by thread 3 in one cycle returned %h and %h",
                              word, control.returned(first), control.returned(second)));
      end
    end
    wait_quiet(400, 5);

    phase("same word, different threads, both ports");
    for (int i = 0; i < 16; i++) begin
      word = base + 40'(64 * random.below(64)) + 40'(8 * random.below(8));
      first = load(0, i % THREADS, 3, word, edge_number + 1);
      second = load(1, (i + 1) % THREADS, 3, word, edge_number + 1);
      wait_quiet(200, 2);
      control.same_edge("same-word cross-thread pair", first, second);
      if (accepted_edge.exists(first) && accepted_edge.exists(second) && accepted_edge[first] == accepted_edge[second]
          && control.returned(first) !== control.returned(second)) begin
        bench_error($sformatf("two loads of word %h in one cycle returned %h and %h", word, control.returned(first), control.returned(second)));
      end
    end

    phase("same-line loads of one thread around a fill, against another thread's stores");
    for (int i = 0; i < 8; i++) begin
      logic [39:0] line;
      longint unsigned at;
      line = control.fresh_line(70 + i);
      at = edge_number + 1;
      void'(load(0, 2, 3, line, at));
      void'(load(1, 2, 3, line + 40'd8, at + 1));
      void'(store(0, 6, 3, line, random_data(), at + 2 + i));
      void'(load(1, 2, 3, line, at + 3 + i));
      void'(load(0, 2, 3, line, at + 8 + i));
      void'(store(1, 6, 3, line, random_data(), at + 12));
      void'(load(0, 2, 3, line, at + 14));
      wait_quiet(400, 2);
    end

    control.require_case("same-thread bank conflict");
    control.require_case("cross-thread bank conflict");
    control.require_case("same-word same-thread pair");
    control.require_case("same-word cross-thread pair");
  endtask

  // Store-to-load forwarding, drains and the store-buffer ready rule
  task automatic run_forward();
    logic [39:0] base;
    logic [39:0] word;
    int          stored;
    int          first;
    int          second;
    base = 40'h07_7700_0000;
    phase("warm-up");
    warm(base, 64);
    cycles(20);

    phase("forwarding of every store size, load size and overlap");
    for (int store_size = 0; store_size < 4; store_size++) begin
      for (int load_size = 0; load_size < 4; load_size++) begin
        for (int timing = 0; timing < 3; timing++) begin
          int thread;
          int store_offset;
          int load_offset;
          longint unsigned at;
          thread = random.below(THREADS);
          word = base + 40'(64 * random.below(64)) + 40'(8 * random.below(8));
          store_offset = random.below(8) & ~((1 << store_size) - 1);
          load_offset = random.below(8) & ~((1 << load_size) - 1);
          at = edge_number + 1;
          case (timing)
            // store on port 0, load on port 1 in the same cycle
            0: begin
              first = store(0, thread, store_size, word + 40'(store_offset), random_data(), at);
              second = load(1, thread, load_size, word + 40'(load_offset), at);
            end
            // load on the next cycle, same port
            1: begin
              first = store(1, thread, store_size, word + 40'(store_offset), random_data(), at);
              second = load(1, thread, load_size, word + 40'(load_offset), at + 1);
            end
            // two stores, then a load of the other port
            default: begin
              void'(store(0, thread, 3, word, random_data(), at));
              first = store(1, thread, store_size, word + 40'(store_offset), random_data(), at);
              second = load(0, thread, load_size, word + 40'(load_offset), at + 1);
            end
          endcase
          wait_quiet(200, 1);
          if (timing == 0) begin
            control.same_edge("store on port 0 and load on port 1 together", first, second);
          end
        end
      end
    end

    phase("load on port 0 with a same-thread store on port 1");
    for (int i = 0; i < 8; i++) begin
      word = base + 40'(64 * random.below(64)) + 40'(8 * random.below(8));
      first = load(0, i, 3, word, edge_number + 1);
      second = store(1, i, 3, word, random_data(), edge_number + 1);
      wait_quiet(200, 1);
      control.same_edge("older load and younger store together", first, second);
    end

    phase("forwarding while the store waits for its line");
    u_l2.read_delay_min = 30;
    u_l2.read_delay_max = 40;
    for (int i = 0; i < 6; i++) begin
      logic [39:0] line;
      longint unsigned at;
      line = control.fresh_line(20 + i);
      at = edge_number + 1;
      void'(store(i % 2, 4, random.below(4), line + 40'(8 * i), random_data(), at));
      void'(load(1 - i % 2, 4, 3, line + 40'(8 * i), at + 1));
      void'(load(i % 2, 4, 0, line + 40'(8 * i + 1), at + 3));
      void'(load(i % 2, 5, 3, line + 40'(8 * i), at + 4));
    end
    wait_quiet(1000, 5);
    l2_fast();

    forward_behind_miss(base);

    phase("loads of a word while its store drains, with the bank busy");
    for (int delay = 0; delay < 8; delay++) begin
      longint unsigned at;
      word = base + 40'(64 * (8 + delay)) + 40'(8 * (delay % 8));
      at = edge_number + 1;
      void'(store(0, 1, random.below(4), word + 40'(random.below(2)), random_data(), at));
      for (int k = 0; k < 10; k++) begin
        void'(load(1, 2, 3, base + 40'(64 * (30 + k)) + 40'(8 * (delay % 8)), at + 1 + k));
        if (k == delay) begin
          void'(load(0, 1, 3, word, at + 1 + k));
        end else if (k % 3 == 0) begin
          void'(load(0, 6, 3, word, at + 1 + k));
        end
      end
      wait_quiet(300, 2);
    end

    phase("nearly full store buffer, stores held behind their misses");
    u_l2.hold_reads = 1;
    stored = u_scoreboard.accepted_stores;
    for (int i = 0; i < 14; i++) begin
      logic [39:0] line;
      line = control.fresh_line(40 + i);
      void'(store(i % 2, i % 4, 3, line + 40'(8 * (i % 8)), random_data(), edge_number + 1));
    end
    cycles(60);
    stored = u_scoreboard.accepted_stores - stored;
    phase($sformatf("%0d stores accepted while no line could fill", stored));
    if (stored > 8) begin
      bench_error($sformatf("%0d stores accepted with none able to drain; the store buffer has eight entries", stored));
    end else if (stored < 8) begin
      bench_error($sformatf("only %0d stores accepted before ready fell; the ready rule keeps two entries free after acceptance, so eight fit", stored));
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 20);

    phase("read back of the stored lines by other threads");
    foreach (control.sent[id]) begin
      if (control.sent[id].store && control.sent[id].address[39:13] > 27'h40000) begin
        void'(load(id % 2, (control.sent[id].thread + 1) % THREADS, 3, control.sent[id].address & ~40'h7));
      end
    end
    wait_quiet(3000, 5);

    control.require_case("store on port 0 and load on port 1 together");
    message_passing(base);

    control.require_case("older load and younger store together");
    control.require_case("flag seen by a polling thread");
    control.require_case("hit forwarded behind another thread's miss");
  endtask

  // A hit load forwards from its own thread's store, which waits behind
  // another thread's store whose fill is held at the L2. Stores drain in
  // acceptance order, so both stay buffered. The head store holds the
  // complement of the forwarded bytes, so that any head byte that leaks in
  // shows. A third store in each round moves the head through all eight
  // entries, because the forwarding pick is built for each entry.
  task automatic forward_behind_miss(logic [39:0] base);
    phase("warm-up for forwarding behind another thread's miss");
    for (int round = 0; round < 8; round++) begin
      warm_line(base + 40'(64 * (32 + round)), round % THREADS);
      warm_line(base + 40'(64 * (44 + round)), (round + 1) % THREADS);
    end
    wait_quiet(1000, 20);

    for (int load_port = 0; load_port < 2; load_port++) begin
      phase($sformatf("hit forwarded behind another thread's miss, loads on port %0d", load_port));
      for (int round = 0; round < 8; round++) begin
        logic [39:0]     head_line;
        logic [39:0]     word;
        logic [63:0]     pattern;
        int              store_port;
        int              stored;
        int              same;
        int              wide;
        int              narrow;
        longint unsigned at;
        store_port = round % 2;
        head_line = control.fresh_line(56 + round);
        word = base + 40'(64 * (32 + round)) + 40'(8 * round);
        pattern = 64'h1234_5678_9ABC_DEF0 ^ {8{8'(16 * load_port + 37 * round)}};
        u_l2.hold_reads = 1;

        // Draining store, then the head store of thread 3 that misses
        at = edge_number + 1;
        void'(store(store_port, 1, 3, base + 40'(64 * (44 + round)) + 40'(8 * round), random_data(), at));
        void'(store(store_port, 3, 3, head_line + 40'(8 * round), ~pattern, at + 1));
        wait_read(longint'(head_line));

        // Store of thread 2 to the cached word, then its loads
        at = edge_number + 20;
        same = 0;
        stored = store(store_port, 2, 3, word, pattern, at);
        if (store_port == 0 && load_port == 1) begin
          same = load(1, 2, 0, word + 40'(1), at);
        end
        wide = load(load_port, 2, 3, word, at + 2);
        narrow = load(load_port, 2, 1, word + 40'(4), at + 3);

        // Wait for the returns with the head's fill still held
        wait_accepted(wide, 100);
        wait_accepted(narrow, 100);
        for (int waited = 0; load_outstanding(wide) || load_outstanding(narrow) || (same != 0 && load_outstanding(same));
             waited++) begin
          if (waited > 300) begin
            bench_error("loads behind another thread's held miss did not return");
            break;
          end
          @(posedge clk);
        end

        // Check each value against the thread's own buffered store
        if (control.returned(wide) !== pattern) begin
          bench_error($sformatf("round %0d: load on port %0d returned %h, its thread's buffered store wrote %h",
                                round, load_port, control.returned(wide), pattern));
        end else if (control.returned(narrow) !== {48'h0, pattern[47:32]}) begin
          bench_error($sformatf("round %0d: half-word load on port %0d returned %h, its thread's buffered store wrote %h",
                                round, load_port, control.returned(narrow), pattern[47:32]));
        end else if (same != 0 && control.returned(same) !== {56'h0, pattern[15:8]}) begin
          bench_error($sformatf("round %0d: byte load on port 1 beside its store returned %h, the store wrote %h",
                                round, control.returned(same), pattern[15:8]));
        end else if (u_l2.reads_outstanding() > 0) begin
          control.reached("hit forwarded behind another thread's miss");
        end
        if (same != 0) begin
          control.same_edge("store on port 0 and load on port 1 together", stored, same);
        end

        // Release the fill and let the stores drain
        u_l2.hold_reads = 0;
        wait_quiet(1000, 5);
      end
    end
  endtask

  // One thread polls a flag with a load in every cycle while another stores
  // data and then the flag, both sub-word stores in the polled bank. The
  // interface states no bound on visibility, so the bench takes 2,000 cycles.
  localparam int VISIBILITY_BOUND = 2000;

  task automatic message_passing(logic [39:0] base);
    for (int trial = 0; trial < 4; trial++) begin
      logic [39:0]     flag;
      logic [39:0]     data;
      logic [31:0]     value;
      longint unsigned stored_edge;
      int              flag_store;
      int              polls[$];
      int              seen;
      int              read_back;
      flag = base + 40'(64 * (50 + trial)) + 40'(8 * (trial % 8)) + 40'(4 * (trial % 2));
      data = base + 40'(64 * (58 + trial)) + 40'(8 * (trial % 8));
      value = 32'hF1A60000 + 32'(trial);
      phase($sformatf("message passing %0d: thread 1 polls the flag at %h in every cycle", trial, flag));
      void'(store(1, 2, 2, data, {32'h0, 32'hDA7A0000 + 32'(trial)}, edge_number + 20));
      flag_store = store(1, 2, 2, flag, {32'h0, value}, edge_number + 21);
      seen = 0;
      stored_edge = 0;
      while (!seen) begin
        polls.push_back(load(0, 1, 2, flag, edge_number + 1));
        @(posedge clk);
        if (stored_edge == 0 && accepted_edge.exists(flag_store)) begin
          stored_edge = accepted_edge[flag_store];
        end
        while (polls.size() > 0 && accepted_edge.exists(polls[0]) && !load_outstanding(polls[0])) begin
          if (control.returned(polls[0]) == {32'h0, value}) begin
            seen = 1;
          end
          void'(polls.pop_front());
        end
        if (stored_edge != 0 && edge_number > stored_edge + VISIBILITY_BOUND) begin
          bench_error($sformatf("flag store accepted at edge %0d not seen by the polling thread after %0d cycles",
                                stored_edge, VISIBILITY_BOUND));
          break;
        end
      end
      if (seen) begin
        control.reached("flag seen by a polling thread");
        phase($sformatf("flag seen %0d cycles after its store was accepted", edge_number - stored_edge));
      end
      read_back = load(0, 1, 2, data, edge_number + 1);
      wait_quiet(1000, 2);
      if (seen && control.returned(read_back) !== {32'h0, 32'hDA7A0000 + 32'(trial)}) begin
        bench_error($sformatf("data read %h after the flag was seen", control.returned(read_back)));
      end
    end
  endtask

  // Misses, merging, out-of-order fills and allocation races
  task automatic run_miss();
    logic [39:0] line;
    logic [39:0] lines[$];
    int          first;
    int          second;

    phase("merging misses of four threads");
    for (int i = 0; i < 4; i++) begin
      longint unsigned at;
      line = control.fresh_line(3 + i);
      at = edge_number + 1;
      for (int t = 0; t < 4; t++) begin
        void'(load(t % 2, t + i, 3, line + 40'(8 * t), at + t / 2));
      end
      wait_quiet(500, 2);
      expect_reads(line, 1, "merged misses");
    end

    phase("out-of-order fills with interleaved beats");
    u_l2.interleave = 1;
    u_l2.read_delay_min = 3;
    u_l2.read_delay_max = 40;
    u_l2.beat_gap_percent = 30;
    for (int i = 0; i < 14; i++) begin
      line = control.fresh_line(10 + i);
      lines.push_back(line);
      void'(load(i % 2, i % THREADS, random.below(4), line + 40'(random.below(64)), edge_number + 1 + i / 2));
    end
    wait_quiet(2000, 2);
    foreach (lines[i]) begin
      expect_reads(lines[i], 1, "out-of-order fill");
    end
    l2_fast();

    phase("loads of one line on consecutive cycles (one AR)");
    for (int i = 0; i < 12; i++) begin
      longint unsigned at;
      line = control.fresh_line(30 + i);
      at = edge_number + 1;
      case (i % 4)
        0: begin
          first = load(0, 1, 3, line, at);
          second = load(0, 2, 3, line + 40'd8, at + 1);
        end
        1: begin
          first = load(0, 1, 3, line, at);
          second = load(1, 1, 3, line + 40'd16, at + 1);
        end
        2: begin
          first = load(1, 3, 3, line, at);
          second = load(0, 4, 3, line + 40'd24, at + 1);
        end
        default: begin
          first = load(0, 5, 3, line, at);
          second = load(1, 6, 3, line + 40'd32, at);
        end
      endcase
      wait_quiet(500, 2);
      expect_reads(line, 1, "loads of one line on consecutive cycles");
      if (accepted_edge.exists(first) && accepted_edge.exists(second)) begin
        if (i % 4 == 3 && accepted_edge[second] == accepted_edge[first]) begin
          control.reached("two misses to one line in one cycle");
        end else if (accepted_edge[second] == accepted_edge[first] + 1) begin
          control.reached("misses to one line on consecutive cycles");
        end
      end
    end

    phase("two misses to one set, one cycle and one cycle apart");
    for (int i = 0; i < 8; i++) begin
      int set;
      logic [39:0] resident[$];
      longint unsigned at;
      logic [39:0] other;
      set = 50 + i;
      resident.delete();
      for (int way = 0; way < 3; way++) begin
        resident.push_back(control.fresh_line(set));
        void'(store(way % 2, 7, 3, resident[way] + 40'(8 * way), random_data(), edge_number + 1));
      end
      wait_quiet(500, 20);
      line = control.fresh_line(set);
      other = control.fresh_line(set);
      at = edge_number + 1;
      first = load(0, i % 4, 3, line, at);
      second = load(1, 4 + i % 4, 3, other, at + i % 2);
      void'(store(0, i % 4, 3, line + 40'd8, random_data(), at + 2));
      void'(store(1, 4 + i % 4, 3, other + 40'd16, random_data(), at + 2));
      wait_quiet(800, 10);
      if (i % 2 == 0) begin
        control.same_edge("two misses to one set in one cycle", first, second);
      end else if (accepted_edge.exists(first) && accepted_edge.exists(second)
                   && accepted_edge[second] == accepted_edge[first] + 1) begin
        control.reached("two misses to one set one cycle apart");
      end
      foreach (resident[k]) begin
        void'(load(k % 2, 7, 3, resident[k] + 40'(8 * k)));
        void'(load(k % 2, 3, 3, resident[k] + 40'(8 * k)));
      end
      void'(load(0, i % 4, 3, line + 40'd8));
      void'(load(1, 4 + i % 4, 3, other + 40'd16));
      void'(load(0, 2, 3, other + 40'd16));
      wait_quiet(800, 5);
    end

    phase("two misses in one cycle for the last free entry");
    u_l2.hold_reads = 1;
    for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
      void'(load(i % 2, i % THREADS, 3, control.fresh_line(80 + i), edge_number + 1 + i / 2));
    end
    cycles(30);
    if (u_l2.reads_outstanding() != MISS_ENTRIES - 1) begin
      bench_error($sformatf("%0d reads outstanding, expected %0d", u_l2.reads_outstanding(), MISS_ENTRIES - 1));
    end
    first = load(0, 0, 3, control.fresh_line(100), edge_number + 1);
    second = load(1, 1, 3, control.fresh_line(101), edge_number + 1);
    cycles(30);
    control.same_edge("two misses for the last free entry", first, second);
    if (u_l2.reads_outstanding() != MISS_ENTRIES) begin
      bench_error($sformatf("%0d reads outstanding with the table full, expected %0d", u_l2.reads_outstanding(), MISS_ENTRIES));
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 5);

    phase("two misses in one cycle for a thread's last quota slot");
    set_quota(4, 3);
    u_l2.hold_reads = 1;
    u_l2.reads_peak = 0;
    void'(load(0, 4, 3, control.fresh_line(110), edge_number + 1));
    void'(load(1, 4, 3, control.fresh_line(111), edge_number + 1));
    cycles(20);
    first = load(0, 4, 3, control.fresh_line(112), edge_number + 1);
    second = load(1, 4, 3, control.fresh_line(113), edge_number + 1);
    cycles(40);
    control.same_edge("two misses for the last quota slot", first, second);
    if (u_l2.reads_peak != 3) begin
      bench_error($sformatf("thread 4 with quota 3 had %0d reads outstanding", u_l2.reads_peak));
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 5);
    set_quota(4, MISS_ENTRIES);

    phase("loads of a filling line around the fill");
    for (int offset = -3; offset <= 8; offset++) begin
      longint unsigned release_edge;
      line = control.fresh_line(120 - (offset + 3) % 8);
      u_l2.held_lines[longint'(line)] = 1;
      void'(load(0, 1, 3, line, edge_number + 1));
      wait_read(longint'(line));
      cycles(4);
      @(negedge clk);
      u_l2.held_lines[longint'(line)] = 0;
      release_edge = edge_number;
      void'(load(offset % 2 == 0 ? 1 : 0, 2, 3, line + 40'd16, release_edge + 4 + longint'(offset)));
      void'(store(offset % 2 == 0 ? 0 : 1, 3, 3, line + 40'd24, random_data(), release_edge + 4 + longint'(offset)));
      void'(load(offset % 2 == 0 ? 0 : 1, 3, 3, line + 40'd24, release_edge + 6 + longint'(offset)));
      wait_quiet(500, 2);
      expect_reads(longint'(line), 1, "load around the fill");
    end

    control.require_case("two misses to one line in one cycle");
    control.require_case("misses to one line on consecutive cycles");
    control.require_case("two misses to one set in one cycle");
    control.require_case("two misses to one set one cycle apart");
    control.require_case("two misses for the last free entry");
    control.require_case("two misses for the last quota slot");
  endtask

  // Dirty evictions, victim reloads and delayed write responses
  task automatic run_evict();
    logic [39:0] line;
    logic [39:0] resident[$];
    int          set;

    phase("dirty evictions");
    for (int i = 0; i < 4; i++) begin
      set = 5 + i;
      resident.delete();
      for (int way = 0; way < 6; way++) begin
        resident.push_back(control.fresh_line(set));
        void'(store(way % 2, way % 3, 3, resident[way] + 40'(8 * way), random_data(), edge_number + 1));
        void'(store(way % 2, way % 3, 0, resident[way] + 40'(8 * way + 3), random_data(), edge_number + 2));
        cycles(2);
      end
      wait_quiet(1500, 10);
      foreach (resident[k]) begin
        void'(load(k % 2, k % 3, 3, resident[k] + 40'(8 * k)));
        void'(load(k % 2, 7, 3, resident[k] + 40'(8 * k)));
      end
      wait_quiet(1500, 10);
    end
    if (u_l2.writes_total == 0) begin
      bench_error("no write-back seen after six dirty lines in one set");
    end

    phase("load of the victim line one to three cycles after the allocating miss, from every miss-table entry");
    u_l2.write_delay_min = 40;
    u_l2.write_delay_max = 40;
    for (int delay = 1; delay <= 3; delay++) begin
      for (int trial = 0; trial < MISS_ENTRIES; trial++) begin
        longint unsigned at;
        int first;
        int probes[2];
        int probed[2];
        int written;
        logic [39:0] fillers[$];
        set = 64 + 12 * (delay - 1) + trial;
        resident.delete();
        for (int way = 0; way < 4; way++) begin
          resident.push_back(control.fresh_line(set));
          void'(store(way % 2, 1, 3, resident[way] + 40'(8 * way), random_data(), edge_number + 1));
        end
        wait_quiet(800, 80);

        // Hold reads in other sets so that the miss below takes a later entry
        for (int k = 0; k < trial; k++) begin
          fillers.push_back(control.fresh_line(100 + (set + k) % 28));
          u_l2.held_lines[longint'(fillers[k])] = 1;
          void'(load(k % 2, k % 6 == 0 ? 0 : 2 + k % 6, 3, fillers[k], edge_number + 1 + longint'(k / 2)));
        end
        cycles(trial / 2 + 12);
        line = control.fresh_line(set);
        at = edge_number + 1;
        first = load(trial % 2, 2, 3, line, at);
        probed[0] = random.below(4);
        probed[1] = (probed[0] + 1 + random.below(3)) % 4;
        for (int k = 0; k < 2; k++) begin
          probes[k] = load(k, 1, 3, resident[probed[k]] + 40'(8 * probed[k]), at + longint'(delay));
        end

        // Load every resident line again after the fill and before the write response
        for (int way = 0; way < 4; way++) begin
          void'(load(way % 2, 1, 3, resident[way] + 40'(8 * way), at + 24 + longint'(way / 2)));
        end
        cycles(60);
        foreach (fillers[k]) begin
          u_l2.held_lines[longint'(fillers[k])] = 0;
        end
        wait_quiet(1500, 5);

        // Every way of the set held a dirty line, so the miss wrote one back
        written = 0;
        foreach (resident[k]) begin
          if (u_l2.aw_count.exists(longint'(resident[k]))) begin
            written++;
          end
        end
        if (written == 0) begin
          bench_error($sformatf("a miss to set %0d, whose four ways held dirty lines, wrote none back", set));
        end else if (u_l2.ar_id.exists(longint'(line))) begin
          control.reached($sformatf("dirty eviction from entry %0d", u_l2.ar_id[longint'(line)]));
        end
        for (int k = 0; k < 2; k++) begin
          if (accepted_edge.exists(first) && accepted_edge.exists(probes[k])
              && accepted_edge[probes[k]] == accepted_edge[first] + longint'(delay)
              && u_l2.aw_count.exists(longint'(resident[probed[k]]))) begin
            control.reached($sformatf("victim reload %0d cycles after the allocating miss", delay));
          end
        end
      end
    end
    l2_fast();

    phase("write responses held past a second write-back");
    u_l2.hold_writes = 1;
    u_l2.writes_peak = 0;
    resident.delete();
    for (int i = 0; i < 3; i++) begin
      set = 40 + i;
      for (int way = 0; way < 4; way++) begin
        line = control.fresh_line(set);
        resident.push_back(line);
        void'(store(way % 2, 3 + i, 3, line + 40'(8 * i), random_data(), edge_number + 1));
      end
    end
    wait_quiet(1500, 20);
    for (int i = 0; i < 3; i++) begin
      void'(load(i % 2, 5, 3, control.fresh_line(40 + i), edge_number + 1 + i));
      void'(load(i % 2, 5, 3, control.fresh_line(40 + i), edge_number + 2 + i));
    end
    cycles(80);
    if (u_l2.writes_outstanding() != 2) begin
      bench_error($sformatf("%0d writes outstanding with responses held, expected two", u_l2.writes_outstanding()));
    end else begin
      control.reached("two write-backs outstanding");
    end
    u_l2.hold_writes = 0;
    if (u_l2.writes.size() > 0) begin
      u_l2.held_lines[u_l2.writes[0].line] = 1;
    end
    cycles(30);
    u_l2.held_lines.delete();
    wait_quiet(2000, 10);
    foreach (resident[k]) begin
      void'(load(k % 2, 3 + k / 4, 3, resident[k] + 40'(8 * (k / 4))));
    end
    wait_quiet(2000, 10);

    phase("write IDs with a reused miss entry");
    u_l2.write_delay_min = 60;
    u_l2.write_delay_max = 90;
    for (int i = 0; i < 4; i++) begin
      set = 60 + i;
      for (int way = 0; way < 5; way++) begin
        line = control.fresh_line(set);
        void'(store(way % 2, 6, 3, line, random_data(), edge_number + 1));
        cycles(3);
      end
    end
    wait_quiet(3000, 10);
    l2_fast();

    every_set_and_way();

    control.require_case("victim reload 1 cycles after the allocating miss");
    control.require_case("victim reload 2 cycles after the allocating miss");
    control.require_case("victim reload 3 cycles after the allocating miss");
    control.require_case("two write-backs outstanding");
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      control.require_case($sformatf("dirty eviction from entry %0d", entry));
    end
  endtask

  // Valid and dirty bits of every set and way. Each round starts from an empty
  // cache, fills every set with four clean lines, stores to every line of the
  // sets of one parity and then evicts every set. A line that no store wrote
  // must never be written back, which the reference model checks. The L2 holds
  // the last beat of each fill back, and when the third beat of a fill has been
  // sent, every line that the set has held is loaded: a victim way still marked
  // valid would return the new line's first beats.
  logic [39:0] set_lines[128][$];
  int          probe_set[longint unsigned];
  bit          probing = 0;
  int          probes_sent = 0;

  task automatic probe_fills();
    while (probing) begin
      longint unsigned due[$];
      @(posedge clk);
      foreach (probe_set[line]) begin
        if (u_l2.beats_seen.exists(line) && u_l2.beats_seen[line] >= 3) begin
          due.push_back(line);
        end
      end
      foreach (due[i]) begin
        int set;
        set = probe_set[due[i]];
        probe_set.delete(due[i]);
        foreach (set_lines[set][k]) begin
          void'(control.send((probes_sent / THREADS) % 2, probes_sent % THREADS, 0, 3, set_lines[set][k], 64'h0,
                             edge_number + 1, 1));
          probes_sent++;
        end
      end
    end
  endtask

  task automatic every_set_and_way();
    for (int round = 0; round < 2; round++) begin
      int serial;
      phase($sformatf("sets round %0d: clk reset for an empty cache", round));
      wait_quiet(3000, 5);
      core_reset_assert();
      cycles(3);
      core_reset_release(0);
      cycles(3);
      l2_fast();
      foreach (set_lines[set]) begin
        set_lines[set].delete();
      end

      phase("fill every set with four clean lines");
      serial = 0;
      for (int k = 0; k < 4; k++) begin
        for (int set = 0; set < 128; set++) begin
          logic [39:0] line;
          line = control.fresh_line(set);
          set_lines[set].push_back(line);
          void'(load(serial % 2, serial % THREADS, 3, line, edge_number + 1));
          serial++;
        end
        wait_quiet(4000, 5);
      end

      phase($sformatf("store to every line of the sets with %s parity", round == 0 ? "odd" : "even"));
      for (int set = 0; set < 128; set++) begin
        if ($countones(7'(set)) % 2 == (round == 0 ? 1 : 0)) begin
          foreach (set_lines[set][k]) begin
            void'(store(k % 2, k, 3, set_lines[set][k] + 40'(8 * ((set + k) % 8)), random_data(), edge_number + 1));
          end
        end
      end
      wait_quiet(3000, 20);

      phase("evict every set four times, loading each line of the set while the fill is open");
      u_l2.read_delay_min = 2;
      u_l2.read_delay_max = 6;
      u_l2.interleave = 1;
      u_l2.last_beat_gap = 10;
      probing = 1;
      fork
        probe_fills();
      join_none
      for (int k = 0; k < 4; k++) begin
        for (int set = 0; set < 128; set++) begin
          logic [39:0] line;
          line = control.fresh_line(set);
          probe_set[longint'(line)] = set;
          void'(load(set % 2, set % 4, 3, line, edge_number + 1));
          set_lines[set].push_back(line);
          if (set % 16 == 15) begin
            while (port_queue[0].items.size() + port_queue[1].items.size() > 8) begin
              @(posedge clk);
            end
          end
        end
      end
      wait_quiet(8000, 20);
      probing = 0;
      probe_set.delete();
      u_l2.last_beat_gap = 0;
      l2_fast();
      phase($sformatf("%0d probe loads sent", probes_sent));
    end
  endtask

  // Full miss table, quotas, full load buffers and each wait reason
  task automatic run_full();
    logic [39:0] base;
    logic [39:0] line;
    logic [39:0] resident[$];
    int          returned_before;
    base = 40'h19_0000_0000;
    phase("warm-up");
    warm(base, 64);

    phase("full miss table with hits going on");
    u_l2.hold_reads = 1;
    for (int i = 0; i < 20; i++) begin
      void'(load(i % 2, i % THREADS, 3, control.fresh_line(64 + i), edge_number + 1 + i / 2));
    end
    cycles(40);
    if (u_l2.reads_outstanding() != MISS_ENTRIES) begin
      bench_error($sformatf("%0d reads outstanding with 20 misses held, expected %0d", u_l2.reads_outstanding(), MISS_ENTRIES));
    end
    returned_before = reference.loads_returned;
    for (int i = 0; i < 16; i++) begin
      void'(load(i % 2, i % THREADS, random.below(4), base + 40'(64 * i) + 40'(random.below(64)), edge_number + 1));
    end
    cycles(60);
    if (reference.loads_returned - returned_before != 16) begin
      bench_error($sformatf("%0d of 16 hits returned while the miss table was full", reference.loads_returned - returned_before));
    end else begin
      control.reached("hits with the table full");
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 5);

    phase("thread quota through APB");
    set_quota(5, 2);
    apb_check(8'h14, 32'd2);
    u_l2.hold_reads = 1;
    u_l2.reads_peak = 0;
    for (int i = 0; i < 6; i++) begin
      void'(load(i % 2, 5, 3, control.fresh_line(90 + i), edge_number + 1 + i));
    end
    cycles(60);
    if (u_l2.reads_peak > 2) begin
      bench_error($sformatf("thread 5 with quota 2 had %0d reads outstanding", u_l2.reads_peak));
    end else if (u_l2.reads_peak < 2) begin
      $display("note: thread 5 with quota 2 had only %0d read outstanding", u_l2.reads_peak);
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 5);
    set_quota(5, MISS_ENTRIES);

    phase("full load buffers with bank conflicts and fills");
    u_l2.interleave = 1;
    u_l2.read_delay_min = 2;
    u_l2.read_delay_max = 30;
    u_l2.beat_gap_percent = 20;
    generator[0].region_base = base;
    generator[0].region_lines = 64;
    generator[0].thread_mask = 8'h0F;
    generator[0].load_percent = 90;
    generator[0].fixed_bank = 2;
    generator[1].region_base = 40'h19_8000_0000;
    generator[1].region_lines = 2048;
    generator[1].thread_mask = 8'hF0;
    generator[1].load_percent = 95;
    generator[1].fixed_bank = 2;
    stream(1);
    cycles(800);
    stream(0);
    wait_quiet(3000, 10);
    generator[0] = new(0);
    generator[1] = new(1);
    l2_fast();

    phase("five stores from two threads to one set with the table full");
    resident.delete();
    for (int way = 0; way < 4; way++) begin
      resident.push_back(control.fresh_line(33));
      void'(load(way % 2, 0, 3, resident[way]));
    end
    wait_quiet(500, 20);
    u_l2.hold_reads = 1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      void'(load(i % 2, i % 4, 3, control.fresh_line(100 + i % 20), edge_number + 1 + i / 2));
    end
    cycles(30);
    line = control.fresh_line(33);
    void'(store(0, 6, 3, line, random_data(), edge_number + 1));
    for (int way = 0; way < 4; way++) begin
      void'(store(way % 2, 7, 3, resident[way] + 40'(8 * way), random_data(), edge_number + 2 + way / 2));
    end
    cycles(60);
    u_l2.hold_reads = 0;
    wait_quiet(2000, 20);
    void'(load(0, 6, 3, line));
    foreach (resident[k]) begin
      void'(load(k % 2, 7, 3, resident[k] + 40'(8 * k)));
      void'(load(k % 2, 1, 3, resident[k] + 40'(8 * k)));
    end
    wait_quiet(2000, 5);

    phase("wait for a way: four fills in one set, then a fifth miss");
    u_l2.hold_reads = 1;
    for (int i = 0; i < 5; i++) begin
      void'(load(i % 2, i, 3, control.fresh_line(44), edge_number + 1 + i));
    end
    cycles(40);
    if (u_l2.reads_outstanding() > 4) begin
      bench_error($sformatf("%0d reads outstanding for one set of four ways", u_l2.reads_outstanding()));
    end
    u_l2.hold_reads = 0;
    wait_quiet(2000, 5);

    phase("wait for a write response: a load of the victim while its B is held");
    resident.delete();
    for (int way = 0; way < 4; way++) begin
      resident.push_back(control.fresh_line(45));
      void'(store(way % 2, 2, 3, resident[way], random_data(), edge_number + 1));
    end
    wait_quiet(800, 30);
    u_l2.hold_writes = 1;
    void'(load(0, 3, 3, control.fresh_line(45), edge_number + 1));
    cycles(30);
    foreach (resident[k]) begin
      void'(load(k % 2, 2, 3, resident[k], edge_number + 1));
    end
    cycles(60);
    if (u_l2.writes_outstanding() == 0) begin
      bench_error("no write-back outstanding after a miss to a set of four dirty lines");
    end else begin
      control.reached("load waiting for a write response");
    end
    u_l2.hold_writes = 0;
    wait_quiet(2000, 5);

    queued_load_before_store(base);
    queue_seen_at_issue(base);
    placed_load_seen_at_issue(base);

    control.require_case("hits with the table full");
    control.require_case("load waiting for a write response");
    control.require_case("younger store behind a queued load");
    control.require_case("load behind a load entering the queue");
    control.require_case("load behind a load placed at T");
  endtask

  // Fill a thread's four load-buffer entries with loads of held lines
  task automatic fill_load_buffer(int thread, ref logic [39:0] held[4]);
    int last;
    for (int k = 0; k < 4; k++) begin
      held[k] = control.fresh_line(16 + 8 * k + thread);
      u_l2.held_lines[longint'(held[k])] = 1;
      last = load(k % 2, thread, 3, held[k], edge_number + 1 + longint'(k / 2));
    end
    wait_accepted(last, 200);
    cycles(8);
  endtask

  task automatic release_lines(ref logic [39:0] held[4]);
    for (int k = 0; k < 4; k++) begin
      u_l2.held_lines[longint'(held[k])] = 0;
    end
  endtask

  // A load waits in the shared queue behind an older load of its line, and a
  // younger store of its thread to the same word must not drain before it.
  // The number of loads queued ahead varies, so the load takes every queue
  // position, and the store looks up on either port.
  task automatic queued_load_before_store(logic [39:0] base);
    logic [39:0] held[4];
    logic [39:0] word;
    for (int trial = 0; trial < 3 * THREADS; trial++) begin
      int thread;
      int variant;
      int queued;
      int younger;
      longint unsigned at;
      thread = trial % THREADS;
      variant = trial % 3;
      phase($sformatf("store of thread %0d behind its queued load of the same word, variant %0d", thread, variant));
      fill_load_buffer(thread, held);
      word = base + 40'(64 * (40 + trial % 16)) + 40'(8 * (trial % 8));
      at = edge_number + 1;
      void'(load(0, thread, 3, held[0] + 40'd8, at));
      if ((trial / 3) % 2 == 1) begin
        void'(load(1, thread, 3, held[1] + 40'd8, at));
      end
      queued = load(0, thread, 3, word, at + 1);
      case (variant)
        0:       younger = store(0, thread, 3, word, random_data(), at + 2);
        1:       younger = store(1, thread, 3, word, random_data(), at + 2);
        default: younger = store(1, thread, 3, word, random_data(), at + 1);
      endcase
      cycles(60);
      if (accepted_edge.exists(younger) && load_outstanding(queued)) begin
        control.reached("younger store behind a queued load");
      end
      release_lines(held);
      wait_quiet(1000, 5);
    end
  endtask

  // A load loses its bank and is placed in its thread's buffer while a younger
  // load of its thread to the same word is at I on port 0. The younger load
  // must wait behind it, so another thread's store that drains in between
  // can't reach the older load alone.
  task automatic placed_load_seen_at_issue(logic [39:0] base);
    for (int trial = 0; trial < 3 * THREADS; trial++) begin
      int thread;
      int bank;
      int older;
      int younger;
      logic [39:0] word;
      longint unsigned at;
      thread = trial % THREADS;
      bank = trial % 8;
      phase($sformatf("thread %0d: load at I behind a load placed at T, store offset %0d", thread, trial / THREADS - 2));
      word = base + 40'(64 * (20 + trial % 16)) + 40'(8 * bank);
      at = edge_number + 3;
      void'(store(1, (thread + 3) % THREADS, 3, word, random_data(), at + longint'(trial / THREADS) - 2));
      void'(load(0, thread, 3, base + 40'(64 * (2 + trial % 8)) + 40'(8 * bank), at));
      older = load(1, thread, 3, word, at);
      younger = load(0, thread, 3, word, at + 1);
      wait_quiet(500, 2);
      if (accepted_edge.exists(older) && accepted_edge.exists(younger)
          && accepted_edge[younger] == accepted_edge[older] + 1) begin
        control.reached("load behind a load placed at T");
      end
    end
  endtask

  // A load enters the queue at T while a younger load of its thread to the
  // same word is at I on port 0. The younger load must wait behind it while
  // another thread's store to the word drains.
  task automatic queue_seen_at_issue(logic [39:0] base);
    logic [39:0] held[4];
    for (int trial = 0; trial < THREADS; trial++) begin
      int thread;
      int bank;
      int older;
      int younger;
      logic [39:0] word;
      longint unsigned at;
      thread = trial;
      bank = trial % 8;
      phase($sformatf("thread %0d: load at I behind a load entering the queue", thread));
      fill_load_buffer(thread, held);
      word = base + 40'(64 * (20 + trial)) + 40'(8 * bank);
      at = edge_number + 1;
      void'(load(0, thread, 3, base + 40'(64 * (10 + trial)) + 40'(8 * bank), at));
      older = load(1, thread, 3, word, at);
      younger = load(0, thread, 3, word, at + 1);
      void'(store(1, (thread + 3) % THREADS, 3, word, random_data(), at + 1));
      cycles(60);
      if (accepted_edge.exists(older) && accepted_edge.exists(younger)
          && accepted_edge[younger] == accepted_edge[older] + 1) begin
        control.reached("load behind a load entering the queue");
      end
      release_lines(held);
      wait_quiet(1000, 5);
    end
  endtask

  // Read and write error responses
  task automatic run_axi_error();
    logic [39:0] errored;
    logic [39:0] clean;
    logic [39:0] second;
    logic [39:0] dirty;
    int          set;
    int          merged[3];
    int          failed;
    errored = {27'h7ABCD, 7'd9, 6'd0};
    clean = {27'h7ABCE, 7'd10, 6'd0};
    second = {27'h6F00F, 7'd11, 6'd0};
    dirty = {27'h5E001, 7'd12, 6'd0};

    error_beside_other_thread();

    phase("read error under three merged loads");
    apb_check(STATUS, 32'h0);
    u_l2.read_error_lines[longint'(errored)] = 1;
    merged[0] = load(0, 0, 3, errored, edge_number + 1);
    merged[1] = load(1, 1, 2, errored + 40'd12, edge_number + 2);
    merged[2] = load(0, 2, 0, errored + 40'd33, edge_number + 3);
    wait_quiet(800, 5);
    foreach (merged[i]) begin
      expect_error_zero("axi_error", merged[i]);
    end
    apb_check(STATUS, 32'h1);
    apb_check(ERROR_ADDRESS_LOW, {errored[31:6], 6'd0});
    apb_check(ERROR_ADDRESS_HIGH, {24'd0, errored[39:32]});

    phase("store to the errored line, then eviction of its set");
    void'(store(0, 3, 3, errored + 40'd8, random_data(), edge_number + 1));
    void'(load(1, 3, 3, errored + 40'd8, edge_number + 3));
    wait_quiet(800, 5);
    set = int'(errored[12:6]);
    for (int way = 0; way < 5; way++) begin
      line_store_and_load(control.fresh_line(set), way);
    end
    wait_quiet(2000, 5);
    void'(load(0, 4, 3, errored + 40'd8));
    wait_quiet(800, 5);
    if (u_l2.ar_count[longint'(errored)] < 2) begin
      bench_error("line with a read error was not read again");
    end

    phase("second error while STATUS is set, and a clean re-read");
    u_l2.read_error_lines[longint'(clean)] = 1;
    failed = load(1, 5, 3, clean);
    wait_quiet(800, 5);
    expect_error_zero("axi_error", failed);
    apb_check(ERROR_ADDRESS_LOW, {errored[31:6], 6'd0});
    apb_check(ERROR_ADDRESS_HIGH, {24'd0, errored[39:32]});
    void'(load(0, 6, 3, clean + 40'd8));
    void'(load(1, 6, 1, clean + 40'd50));
    wait_quiet(800, 5);
    expect_reads(longint'(clean), 2, "re-read after a read error");

    phase("clear STATUS and capture a new error address");
    apb_write(STATUS, 32'h1, 0);
    apb_check(STATUS, 32'h0);
    u_l2.read_error_lines[longint'(second)] = 1;
    failed = load(0, 7, 3, second);
    wait_quiet(800, 5);
    expect_error_zero("axi_error", failed);
    apb_check(STATUS, 32'h1);
    apb_check(ERROR_ADDRESS_LOW, {second[31:6], 6'd0});
    apb_check(ERROR_ADDRESS_HIGH, {24'd0, second[39:32]});

    phase("write error on a dirty victim, and a miss waiting for that B");
    void'(load(0, 1, 3, dirty));
    void'(store(1, 1, 3, dirty + 40'd16, random_data(), edge_number + 2));
    wait_quiet(800, 5);
    u_l2.write_error_lines[longint'(dirty)] = 1;
    u_l2.write_delay_min = 30;
    u_l2.write_delay_max = 30;
    set = int'(dirty[12:6]);
    for (int way = 0; way < 24 && !u_l2.aw_count.exists(longint'(dirty)); way++) begin
      void'(load(way % 2, 2, 3, control.fresh_line(set), edge_number + 1));
      wait_quiet(800, 2);
    end
    for (int k = 0; k < 6; k++) begin
      void'(load(k % 2, 1, 3, dirty + 40'd16, edge_number + 1 + k));
    end
    wait_quiet(3000, 5);
    l2_fast();
    if (u_l2.write_errors == 0) begin
      bench_error("the dirty line with a write error was never written back");
    end
    apb_check(STATUS, 32'h3);
    apb_write(STATUS, 32'h2, 0);
    apb_check(STATUS, 32'h1);
    apb_write(STATUS, 32'h1, 0);
    apb_check(STATUS, 32'h0);

    errors_in_every_slot();
  endtask

  // A load after a failed fill with no older store of its thread buffered
  // returns zero
  function automatic void expect_error_zero(string name, int id);
    expect_value(name, id, 64'h0, "zero after the failed fill, since no older store of the thread is buffered");
  endfunction

  // Another thread writes every way of a set, then a load misses there and
  // its fill fails. Four fills into an empty set each take an invalid way, so
  // all four ways, way 0 among them, hold thread 1's data when the miss
  // chooses its victim. Way 0 keeps that data through the failed fill
  // unless it is the victim itself, which the LFSR decides, so three sets
  // are tried. In the third, a store of the load's thread waits for the same
  // fill and is discarded, so it gives nothing.
  task automatic error_beside_other_thread();
    logic [39:0] lines[3][4];
    logic [39:0] missed[3];
    int          near[3];
    int          far[3];
    int          again;
    phase("read error in sets whose four ways hold another thread's lines");
    apb_check(STATUS, 32'h0);

    // Fill each set with four lines of thread 1, one at a time
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 4; k++) begin
        lines[s][k] = control.fresh_line(40 + s);
        for (int w = 0; w < 8; w++) begin
          void'(store(w % 2, 1, 3, lines[s][k] + 40'(8 * w), owner_word(k, w), edge_number + 1));
        end
        wait_quiet(800, 20);
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 4; k++) begin
        void'(load(k % 2, 1, 3, lines[s][k] + 40'd16, edge_number + 1));
      end
    end
    wait_quiet(800, 5);
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 4; k++) begin
        expect_reads(longint'(lines[s][k]), 1, "thread 1's lines stay resident");
      end
    end

    // Miss in each set to a line whose read fails
    for (int s = 0; s < 3; s++) begin
      missed[s] = control.fresh_line(40 + s);
      u_l2.read_error_lines[longint'(missed[s])] = 1;
      phase($sformatf("set %0d: thread 2 misses to line %h, whose read fails", 40 + s, missed[s]));
      if (s == 2) begin
        void'(store(0, 2, 2, missed[s] + 40'd16, 64'hD15C_A4DE_D15C_A4DE, edge_number + 1));
      end
      near[s] = load(1, 2, 3, missed[s] + 40'd16, edge_number + 1);
      far[s] = load(0, 3, 1, missed[s] + 40'd42, edge_number + 3);
      wait_quiet(800, 5);
      if (s == 0) begin
        apb_check(STATUS, 32'h1);
        apb_check(ERROR_ADDRESS_LOW, {missed[s][31:6], 6'd0});
        apb_check(ERROR_ADDRESS_HIGH, {24'd0, missed[s][39:32]});
      end
      expect_reads(longint'(missed[s]), 1, "one read of the failing line");
      expect_other_thread_zero(near[s], lines[s], s == 2 ? "the older store of the thread waited for the failed fill and is discarded"
                                                          : "no older store of the thread is buffered");
      expect_other_thread_zero(far[s], lines[s], "no older store of the thread is buffered");
    end

    // The discarded store never writes
    phase("the store that waited for the failed fill is discarded");
    again = load(0, 2, 3, missed[2] + 40'd16, edge_number + 1);
    wait_quiet(800, 5);
    expect_value("error_beside_other_thread", again, l2_word(missed[2] + 40'd16),
                 "the L2's data, since the store that waited for the failed fill is discarded");
    apb_check(STATUS, 32'h1);
    apb_write(STATUS, 32'h1, 0);
  endtask

  // Word w of thread 1's line k, every byte distinct from the other lines' and nonzero
  function automatic logic [63:0] owner_word(int k, int w);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = {1'b1, 3'(w), 2'(k), 2'(b)};
    end
    return word;
  endfunction

  // Zero after the failed fill; name the data if it is thread 1's line or the failed read's
  function automatic void expect_other_thread_zero(int id, logic [39:0] lines[4], string why);
    string       reason;
    logic [39:0] address;
    logic [63:0] mask;
    address = control.sent[id].address;
    mask = ~(64'hFFFF_FFFF_FFFF_FFFF << (8 << control.sent[id].size));
    reason = $sformatf("zero after the failed fill, since %s", why);
    if (has_returned(id)) begin
      for (int k = 0; k < 4; k++) begin
        if (control.returned(id) === ((owner_word(k, int'(address[5:3])) >> (8 * address[2:0])) & mask)) begin
          reason = $sformatf("%s; it returned thread 1's data of line %h", reason, lines[k]);
        end
      end
      if (control.returned(id) === ((l2_word(address) >> (8 * address[2:0])) & mask)) begin
        reason = $sformatf("%s; it returned the failed read's data", reason);
      end
    end
    expect_value("error_beside_other_thread", id, 64'h0, reason);
  endfunction

  // Every load-buffer slot of every thread waits for a fill that returns a read
  // error. The L2 keeps failing these lines, so a load that reads its line
  // again instead of returning after the failed fill never returns.
  task automatic errors_in_every_slot();
    logic [39:0] failing[4];
    int          last;
    int          waiting[$];
    phase("loads in every load-buffer slot wait for fills with read errors");
    for (int k = 0; k < 4; k++) begin
      failing[k] = control.fresh_line(100 + k);
      u_l2.read_error_lines[longint'(failing[k])] = 1000;
      u_l2.held_lines[longint'(failing[k])] = 1;
    end
    for (int i = 0; i < 4 * THREADS; i++) begin
      int thread;
      int slot;
      thread = i / 4;
      slot = i % 4;
      last = load(i % 2, thread, 3, failing[slot] + 40'(8 * (thread % 8)), edge_number + 1 + longint'(i / 2));
      waiting.push_back(last);
    end
    wait_accepted(last, 200);
    cycles(20);
    if (u_l2.reads_outstanding() != 4) begin
      bench_error($sformatf("%0d reads outstanding for four failing lines, expected four", u_l2.reads_outstanding()));
    end
    for (int k = 0; k < 4; k++) begin
      u_l2.held_lines[longint'(failing[k])] = 0;
    end
    wait_quiet(1500, 5);
    foreach (waiting[i]) begin
      expect_error_zero("errors_in_every_slot", waiting[i]);
    end
    for (int k = 0; k < 4; k++) begin
      expect_reads(longint'(failing[k]), 1, "loads waiting for a failed fill");
      u_l2.read_error_lines[longint'(failing[k])] = 0;
    end
    apb_check(STATUS, 32'h1);
    apb_write(STATUS, 32'h1, 0);
  endtask

  task automatic line_store_and_load(logic [39:0] line, int index);
    void'(store(index % 2, 5, 3, line + 40'(8 * (index % 8)), random_data(), edge_number + 1));
    void'(load(1 - index % 2, 5, 3, line + 40'(8 * (index % 8)), edge_number + 2));
    cycles(2);
  endtask

  // Background APB reads of CONFIG across a clk reset
  bit apb_polling = 0;
  int apb_poll_errors = 0;
  int apb_poll_normal = 0;

  task automatic poll_config();
    bit error;
    logic [31:0] data;
    while (apb_polling) begin
      bit within_reset;
      within_reset = core_reset_pclk_edges >= 4;
      u_apb.read_register(CONFIG, data, error);
      within_reset = within_reset && rst_n === 1'b0;
      if (error) begin
        apb_poll_errors++;
      end else begin
        apb_poll_normal++;
        if (data !== 32'(MISS_ENTRIES)) begin
          bench_error($sformatf("CONFIG read %h", data));
        end
      end
      if (within_reset && (!error || u_apb.last_waits != 0)) begin
        bench_error($sformatf("APB read during the clk reset: pslverr %b after %0d wait cycles, expected PSLVERR at once",
                              error, u_apb.last_waits));
      end
      repeat (random.below(3)) @(posedge pclk);
    end
  endtask

  // Reset of the clk domain alone in mid-traffic
  task automatic run_reset_core();
    logic [39:0] base;
    logic [39:0] errored;
    int          errors_before;
    int          normal_before;
    base = 40'h33_0000_0000;
    errored = {27'h4D00F, 7'd77, 6'd0};

    phase("set a quota and an error before the reset");
    set_quota(2, 3);
    apb_check(8'h08, 32'd3);
    u_l2.read_error_lines[longint'(errored)] = 1;
    void'(load(0, 0, 3, errored));
    wait_quiet(800, 5);
    apb_check(STATUS, 32'h1);

    phase("traffic with misses and write-backs");
    warm(base, 32);
    foreach (generator[p]) begin
      generator[p].region_base = base;
      generator[p].region_lines = 160;
      generator[p].load_percent = 60;
      generator[p].idle_percent = 10;
    end
    u_l2.read_delay_min = 2;
    u_l2.read_delay_max = 20;
    u_l2.interleave = 1;
    stream(1);
    cycles(400);

    phase("assert rst_n between edges with requests offered and AR, AW and W waiting");
    u_l2.ar_ready_percent = 0;
    u_l2.aw_ready_percent = 0;
    u_l2.w_ready_percent = 0;
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk);
      if (arvalid === 1'b1 && (req0_ready === 1'b1 || req1_ready === 1'b1)) begin
        break;
      end
    end
    if (arvalid === 1'b1 && (req0_ready === 1'b1 || req1_ready === 1'b1)) begin
      control.reached("reset with AR waiting and a port ready");
    end
    if (awvalid === 1'b1) begin
      control.reached("reset with AW waiting");
    end
    normal_before = apb_poll_normal;
    core_reset_assert();
    l2_fast();
    u_l2.read_delay_min = 2;
    u_l2.read_delay_max = 20;
    u_l2.interleave = 1;
    repeat (4) @(posedge pclk);
    apb_polling = 1;
    fork
      poll_config();
    join_none
    if (req0_valid !== 1'b1 && req1_valid !== 1'b1) begin
      bench_error("no request offered during the reset");
    end
    cycles(200);
    errors_before = apb_poll_errors;
    phase("release rst_n between edges");
    core_reset_release(1);
    cycles(300);
    apb_polling = 0;
    while (u_apb.busy) begin
      @(posedge pclk);
    end
    stream(0);
    wait_quiet(3000, 10);
    if (errors_before == 0) begin
      bench_error("no APB access completed with PSLVERR during the clk reset");
    end else begin
      control.reached("APB error during the clk reset");
    end
    if (apb_poll_normal <= normal_before) begin
      bench_error("no APB read completed normally after the clk reset");
    end

    phase("registers after the reset");
    apb_check(8'h08, 32'(MISS_ENTRIES));
    apb_check(STATUS, 32'h0);
    apb_check(ERROR_ADDRESS_LOW, 32'h0);
    apb_check(ERROR_ADDRESS_HIGH, 32'h0);

    phase("quota back to MISS_ENTRIES: four misses of thread 2 outstanding");
    u_l2.hold_reads = 1;
    u_l2.reads_peak = 0;
    for (int i = 0; i < 4; i++) begin
      void'(load(i % 2, 2, 3, control.fresh_line(90 + i), edge_number + 1 + i));
    end
    cycles(40);
    if (u_l2.reads_peak != 4) begin
      bench_error($sformatf("thread 2 had %0d of 4 misses outstanding after the reset", u_l2.reads_peak));
    end
    u_l2.hold_reads = 0;
    wait_quiet(1000, 5);

    phase("reads after the reset start from the L2 copy");
    for (int i = 0; i < 32; i++) begin
      void'(load(i % 2, i % THREADS, 3, base + 40'(64 * i)));
    end
    wait_quiet(2000, 5);
    reset_during_returns(base);
    reset_during_apb_write();

    control.require_case("request accepted in the first cycle after reset");
    control.require_case("APB error during the clk reset");
    control.require_case("reset with both return ports valid");
  endtask

  // Assert rst_n between edges while both return ports carry a load
  task automatic reset_during_returns(logic [39:0] base);
    for (int trial = 0; trial < 3; trial++) begin
      int waited;
      phase($sformatf("assert rst_n while both return ports are valid, trial %0d", trial));
      warm(base, 8);
      cycles(10);
      void'(load(0, 1 + trial, 3, base + 40'(64 * trial), edge_number + 1));
      void'(load(1, 4 + trial, 3, base + 40'(64 * (trial + 4)) + 40'd8, edge_number + 1));
      waited = 0;
      while (!(ret0_valid === 1'b1 && ret1_valid === 1'b1) && waited < 40) begin
        @(posedge clk);
        #(period_ps * 0.1ps);
        waited++;
      end
      if (waited >= 40) begin
        bench_error("two uncontended hits accepted together did not return together");
        wait_quiet(200, 2);
        continue;
      end
      #(period_ps * 0.27ps);
      rst_n = 1'b0;
      #10ps;
      if (ret0_valid !== 1'b0 || ret1_valid !== 1'b0) begin
        bench_error($sformatf("return valids %b %b 10 ps after rst_n fell", ret0_valid, ret1_valid));
      end else begin
        control.reached("reset with both return ports valid");
      end
      cycles(4);
      core_reset_release(0);
      cycles(4);
    end
    wait_quiet(500, 5);
  endtask

  // An APB write whose request is still high across a short clk reset is not
  // performed after it, and one performed before it is undone
  task automatic reset_during_apb_write();
    real delays[4];
    delays = '{0.7, 2.9, 4.6, 7.3};
    foreach (delays[i]) begin
      phase($sformatf("QUOTA[3] write with rst_n pulsed %0.1f ns after its setup edge", delays[i]));

      // Leave the handshake idle, so that the request rises at the setup edge
      repeat (6) @(posedge pclk);
      fork
        begin
          bit pending_error;
          u_apb.write_register(8'h0C, 32'd5, pending_error);
          $display("edge %0d: the write pending across the reset completed with pslverr %b", edge_number, pending_error);
        end
      join_none
      @(posedge pclk iff psel === 1'b1);
      #(delays[i] * 1ns);
      rst_n = 1'b0;
      #(period_ps * 2.6ps);
      rst_n = 1'b1;
      while (u_apb.busy) begin
        @(posedge pclk);
      end
      repeat (4) @(posedge pclk);
      apb_check(8'h0C, 32'(MISS_ENTRIES));
    end
  endtask

  bit          pclk_error;
  logic [31:0] pclk_data;

  // Reset of the pclk domain alone, and every register
  task automatic run_reset_apb();
    logic [39:0] base;
    bit          error;
    logic [31:0] data;
    int          accepted_before;
    logic [7:0]  unmapped[9];
    base = 40'h44_0000_0000;
    unmapped = '{8'h30, 8'h34, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h23, 8'h2D};

    phase("register reset values");
    for (int t = 0; t < THREADS; t++) begin
      apb_check(8'(4 * t), 32'(MISS_ENTRIES));
    end
    apb_check(STATUS, 32'h0);
    apb_check(ERROR_ADDRESS_LOW, 32'h0);
    apb_check(ERROR_ADDRESS_HIGH, 32'h0);
    apb_check(CONFIG, 32'(MISS_ENTRIES));

    phase("quota writes and reads");
    for (int t = 0; t < THREADS; t++) begin
      apb_write(8'(4 * t), 32'(t + 1), 0);
    end
    for (int t = 0; t < THREADS; t++) begin
      apb_check(8'(4 * t), 32'(t + 1));
    end
    apb_write(8'h1C, 32'(MISS_ENTRIES), 0);
    apb_check(8'h1C, 32'(MISS_ENTRIES));

    phase("illegal writes and unmapped addresses");
    apb_write(8'h04, 32'd0, 1);
    apb_write(8'h04, 32'(MISS_ENTRIES + 1), 1);
    apb_write(8'h04, 32'h8000_0002, 1);
    apb_write(8'h04, 32'h0000_0022, 1);
    apb_check(8'h04, 32'd2);
    apb_write(ERROR_ADDRESS_LOW, 32'hFFFF_FFC0, 1);
    apb_write(ERROR_ADDRESS_HIGH, 32'h0000_00FF, 1);
    apb_write(CONFIG, 32'h0000_0003, 1);
    apb_check(ERROR_ADDRESS_LOW, 32'h0);
    apb_check(ERROR_ADDRESS_HIGH, 32'h0);
    apb_check(CONFIG, 32'(MISS_ENTRIES));
    apb_write(STATUS, 32'hFFFF_FFFF, 0);
    apb_check(STATUS, 32'h0);
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, 1);
      apb_write(unmapped[i], 32'h5, 1);
    end
    for (int t = 0; t < THREADS; t++) begin
      apb_check(8'(4 * t), t == 7 ? 32'(MISS_ENTRIES) : 32'(t + 1));
    end

    phase("traffic through a pclk reset");
    warm(base, 32);
    foreach (generator[p]) begin
      generator[p].region_base = base;
      generator[p].region_lines = 64;
      generator[p].load_percent = 70;
    end
    stream(1);
    cycles(100);
    fork
      begin
        bit abandoned_error;
        u_apb.write_register(8'h0C, 32'd5, abandoned_error);
      end
    join_none
    @(posedge pclk);
    @(posedge pclk);
    #2.3ns;
    presetn = 1'b0;
    accepted_before = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    repeat (6) @(posedge pclk);
    if (u_scoreboard.accepted[0] + u_scoreboard.accepted[1] == accepted_before) begin
      bench_error("no request accepted while the pclk domain was in reset");
    end else begin
      control.reached("requests accepted during the pclk reset");
    end
    while (u_apb.busy) begin
      @(posedge pclk);
    end
    #3.7ns;
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    phase("APB access in the first cycle after the pclk reset");
    u_apb.read_register(8'h0C, data, error);
    if (error || (data !== 32'd4 && data !== 32'd5)) begin
      bench_error($sformatf("QUOTA[3] read %h with pslverr %b after the pclk reset", data, error));
    end else begin
      control.reached("APB access in the first cycle after the pclk reset");
    end
    apb_write(8'h0C, 32'd4, 0);
    apb_check(8'h0C, 32'd4);
    cycles(100);
    stream(0);
    wait_quiet(2000, 5);
    for (int t = 0; t < THREADS; t++) begin
      set_quota(t, MISS_ENTRIES);
    end
    presetn_in_access();
    presetn_in_rejected_access();
    control.require_case("requests accepted during the pclk reset");
    control.require_case("APB access in the first cycle after the pclk reset");
  endtask

  // The pclk domain enters reset as soon as presetn falls
  task automatic check_apb_quiet();
    #10ps;
    if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0) begin
      bench_error($sformatf("APB outputs 10 ps after presetn fell: pready %b pslverr %b prdata %h",
                            pready, pslverr, prdata));
    end
  endtask

  // Assert presetn between pclk edges in each cycle of an access. The driver
  // checks that the APB outputs are low at every edge while presetn is low.
  task automatic presetn_in_access();
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        phase($sformatf("presetn asserted %0d pclk cycles after the setup edge of a %s", cycle,
                        half == 0 ? "read" : "write"));
        fork
          begin
            bit          abandoned_error;
            logic [31:0] abandoned_data;
            if (half == 0) begin
              u_apb.read_register(CONFIG, abandoned_data, abandoned_error);
            end else begin
              u_apb.write_register(8'h18, 32'd7, abandoned_error);
            end
          end
        join_none
        @(posedge pclk iff psel === 1'b1);
        repeat (cycle) @(posedge pclk);
        #(half == 0 ? 2.6ns : 7.4ns);
        presetn = 1'b0;
        check_apb_quiet();
        repeat (3) @(posedge pclk);
        while (u_apb.busy) begin
          @(posedge pclk);
        end
        #3.3ns;
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        apb_check(CONFIG, 32'(MISS_ENTRIES));
      end
    end
    u_apb.read_register(8'h18, pclk_data, pclk_error);
    if (pclk_error || (pclk_data !== 32'd7 && pclk_data !== 32'(MISS_ENTRIES))) begin
      bench_error($sformatf("QUOTA[6] reads %h with pslverr %b after abandoned writes of 7", pclk_data, pclk_error));
    end
    set_quota(6, MISS_ENTRIES);
  endtask

  // Start an access while the clk domain is in reset and assert presetn before
  // its first edge: the access would be rejected at that edge, but the pclk
  // domain is already in reset, so the outputs stay low
  task automatic presetn_in_rejected_access();
    phase("presetn asserted in the setup phase of an access during a clk reset");
    core_reset_assert();
    repeat (5) @(posedge pclk);
    for (int trial = 0; trial < 3; trial++) begin
      fork
        begin
          bit          abandoned_error;
          logic [31:0] abandoned_data;
          u_apb.read_register(CONFIG, abandoned_data, abandoned_error);
        end
      join_none
      wait (psel === 1'b1);
      #(0.8ns + trial * 1.7ns);
      presetn = 1'b0;
      check_apb_quiet();
      repeat (3) @(posedge pclk);
      while (u_apb.busy) begin
        @(posedge pclk);
      end
      #2.1ns;
      presetn = 1'b1;
      repeat (3) @(posedge pclk);
    end
    core_reset_release(0);
    repeat (4) @(posedge pclk);
    apb_check(CONFIG, 32'(MISS_ENTRIES));
  endtask

  // Directed cases of the ordering, read-error, reset and load-buffer
  // rules. Every case starts from an empty unit after a clk reset, so that
  // one that fails leaves nothing behind for the next. +case=NAME runs one
  // case alone.
  string hazard_case = "";
  int    case_errors = 0;

  function automatic bit case_selected(string name);
    return hazard_case == "" || hazard_case == name;
  endfunction

  // Count a case error; a sweep stops after three
  function automatic void case_error(string message);
    case_errors++;
    bench_error(message);
  endfunction

  function automatic bit case_stopped();
    return case_errors >= 3;
  endfunction

  // Drop the requests that the ports have not taken, then reset the clk domain
  task automatic fresh_unit(string name);
    phase($sformatf("case %s: clk reset for an empty unit", name));
    stream(0);
    for (int p = 0; p < 2; p++) begin
      foreach (port_queue[p].items[i]) begin
        if (!port_queue[p].items[i].store) begin
          release_tag(port_queue[p].items[i].thread, port_queue[p].items[i].tag);
        end
      end
      port_queue[p].items.delete();
    end
    if (u_driver0.holding && !u_driver0.current.store) begin
      release_tag(u_driver0.current.thread, u_driver0.current.tag);
    end
    if (u_driver1.holding && !u_driver1.current.store) begin
      release_tag(u_driver1.current.thread, u_driver1.current.tag);
    end
    u_driver0.holding = 0;
    u_driver1.holding = 0;
    port_queue[0].holding = 0;
    port_queue[1].holding = 0;
    core_reset_assert();
    cycles(3);
    u_l2.held_lines.delete();
    u_l2.read_error_lines.delete();
    core_reset_release(0);
    cycles(3);
    l2_fast();
    case_errors = 0;
  endtask

  // The L2's copy of a word
  function automatic logic [63:0] l2_word(logic [39:0] address);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = reference.l2_byte({address[39:3], 3'(b)});
    end
    return word;
  endfunction

  // Newest value of a word in the reference
  function automatic logic [63:0] newest_word(logic [39:0] address);
    logic [63:0] word;
    for (int b = 0; b < 8; b++) begin
      word[8 * b +: 8] = reference.newest_byte({address[39:3], 3'(b)});
    end
    return word;
  endfunction

  // Position of a value in a list of the word's values, or -1
  function automatic int rank_of(logic [63:0] value, logic [63:0] values[$]);
    foreach (values[i]) begin
      if (value === values[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit has_returned(int id);
    int key;
    if (!accepted_edge.exists(id)) begin
      return 0;
    end
    key = control.sent[id].thread * TAGS + control.sent[id].tag;
    return returned_edge.exists(key) && returned_edge[key] > accepted_edge[id];
  endfunction

  // Check the value of a returned load
  function automatic void expect_value(string name, int id, logic [63:0] expected, string reason);
    if (!has_returned(id)) begin
      case_error($sformatf("%s: load of %h did not return (%s)", name, control.sent[id].address, edge_text(id)));
    end else if (control.returned(id) !== expected) begin
      case_error($sformatf("%s: load of %h by thread %0d returned %h, not %h: %s (%s)", name,
                           control.sent[id].address, control.sent[id].thread, control.returned(id), expected,
                           reason, edge_text(id)));
    end
  endfunction

  // The first request was accepted before the second, or beside it on port 0
  function automatic bit accepted_in_order(int first, int second);
    if (!accepted_edge.exists(first) || !accepted_edge.exists(second)) begin
      return 0;
    end
    return accepted_edge[first] < accepted_edge[second]
           || (accepted_edge[first] == accepted_edge[second] && accepted_port[first] == 0
               && accepted_port[second] == 1);
  endfunction

  // Edges from acceptance to the return, or -1
  function automatic int latency_of(int id);
    if (!has_returned(id)) begin
      return -1;
    end
    return int'(returned_edge[control.sent[id].thread * TAGS + control.sent[id].tag] - accepted_edge[id]);
  endfunction

  function automatic string edge_text(int id);
    if (!accepted_edge.exists(id)) begin
      return "not accepted";
    end
    if (!has_returned(id)) begin
      return $sformatf("accepted at edge %0d, not returned", accepted_edge[id]);
    end
    return $sformatf("accepted at edge %0d, returned %h after %0d edges", accepted_edge[id],
                     control.returned(id), latency_of(id));
  endfunction

  // Let a held read go at the falling edge after a given edge. Its beats
  // then arrive back to back from the second edge on.
  task automatic release_after(logic [39:0] line, longint unsigned at);
    while (edge_number < at) begin
      @(posedge clk);
    end
    @(negedge clk);
    u_l2.held_lines[line_of(line)] = 0;
  endtask

  // Handshake edge of the beat of a filled line that carries a word's bank
  // pair, or 0
  function automatic longint unsigned beat_edge(logic [39:0] filled, logic [39:0] address);
    longint unsigned line;
    int pair;
    line = line_of(filled);
    pair = int'(address[5:4]);
    if (!u_l2.beat_edges.exists(line) || u_l2.beat_edges[line].size() <= pair) begin
      return 0;
    end
    return u_l2.beat_edges[line][pair];
  endfunction

  // A beat taken at edge e is written into its banks between edges e + 2 and
  // e + 3, the T cycle of a load accepted at edge e + 1
  function automatic bit t_meets_beat(int id, logic [39:0] filled, logic [39:0] address);
    return accepted_edge.exists(id) && beat_edge(filled, address) != 0
           && accepted_edge[id] == beat_edge(filled, address) + 1;
  endfunction

  // Wait for the bubble of a line's fill. Both readys are low in its pending
  // cycle, which follows the returned edge. The bubble's I cycle comes next
  // and ends at the returned edge + 2.
  task automatic wait_bubble(logic [39:0] line, output longint unsigned pending_edge);
    int waited;
    pending_edge = 0;
    waited = 0;
    while (!(u_l2.beats_seen.exists(line_of(line)) && u_l2.beats_seen[line_of(line)] == 4)) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        case_error($sformatf("fill of line %h not complete after %0d edges", line, waited));
        return;
      end
    end
    waited = 0;
    forever begin
      @(negedge clk);
      if (req0_ready === 1'b0 && req1_ready === 1'b0) begin
        pending_edge = edge_number;
        return;
      end
      waited++;
      if (waited > 40) begin
        case_error($sformatf("no cycle with both readys low within 40 cycles of the last beat of line %h", line));
        return;
      end
    end
  endtask

  // S1 case a: the older load loses its bank to a fill beat at T, and the
  // younger load of its thread and word reaches T one cycle later. The third
  // sweep repeats the first with thread 6, so that the thread compare at I
  // sees a thread number with bit 1 set.
  task automatic order_fail_ahead();
    int trial;
    trial = 0;
    for (int variant = 0; variant < 3 && !case_stopped(); variant++) begin
      for (int offset = -3; offset <= 2 && !case_stopped(); offset++) begin
        logic [39:0] x;
        logic [39:0] y;
        logic [63:0] values[$];
        longint unsigned release_edge;
        longint unsigned accept_edge;
        int bank;
        int older;
        int younger;
        int written;
        int older_rank;
        int younger_rank;
        int thread;
        thread = variant == 2 ? 6 : 0;
        bank = variant == 1 ? 2 + trial % 2 : 1;
        x = control.fresh_line(3 + 5 * trial) + 40'(8 * bank);
        y = control.fresh_line(3 + 5 * trial);
        phase($sformatf("order_fail_ahead: thread %0d, older load on port %0d, T cycle %0d from the beat write in its bank",
                        thread, variant == 1 ? 0 : 1, offset));
        void'(load(0, 2, 3, x));
        wait_quiet(500, 2);
        values = '{l2_word(x), random_data()};
        u_l2.read_delay_min = 1;
        u_l2.read_delay_max = 1;
        u_l2.held_lines[longint'(y)] = 1;
        void'(load(1, 1, 3, y + 40'(8 * (7 - bank)), edge_number + 1));
        wait_read(longint'(y));
        cycles(2);
        release_edge = edge_number + 4;
        accept_edge = release_edge + 2 + longint'(bank / 2) + 1 + longint'(offset);
        if (variant != 1) begin
          older = load(1, thread, 3, x, accept_edge - 1);
          younger = load(0, thread, 3, x, accept_edge);
          written = store(1, 1, 3, x, values[1], accept_edge);
        end else begin
          older = load(0, thread, 3, x, accept_edge - 1);
          younger = load(1, thread, 3, x, accept_edge);
          written = store(0, 1, 3, x, values[1], accept_edge);
        end
        release_after(y, release_edge);
        wait_quiet(800, 2);
        phase($sformatf("  beat at edge %0d; older %s; younger %s", beat_edge(y, x), edge_text(older), edge_text(younger)));
        if (t_meets_beat(older, y, x)) begin
          control.reached("order_fail_ahead: older load at T in a beat write");
        end
        older_rank = rank_of(control.returned(older), values);
        younger_rank = rank_of(control.returned(younger), values);
        if (!has_returned(older) || !has_returned(younger)) begin
          case_error($sformatf("order_fail_ahead: a load of %h did not return (older %s, younger %s)",
                               x, edge_text(older), edge_text(younger)));
        end else if (older_rank > younger_rank) begin
          case_error($sformatf("order_fail_ahead: thread %0d's older load of %h returned the store's value and the younger one the old value (older %s, younger %s, store accepted at edge %0d, beat at edge %0d)",
                               thread, x, edge_text(older), edge_text(younger), accepted_edge[written], beat_edge(y, x)));
        end
        u_l2.read_delay_min = 4;
        u_l2.read_delay_max = 12;
        trial++;
      end
    end
    if (!case_stopped()) control.require_case("order_fail_ahead: older load at T in a beat write");
  endtask

  // S1 case b: two loads of one thread and word miss together, and the
  // thread's next load and another thread's two stores come before the fill.
  // The second sweep sends the two stores just after the fill instead, so
  // that their drains meet the woken loads' replays.
  task automatic order_same_cycle();
    for (int trial = 0; trial < 19 && !case_stopped(); trial++) begin
      logic [39:0] y;
      logic [63:0] values[$];
      longint unsigned base;
      longint unsigned pending;
      int after;
      int first;
      int second;
      int third;
      int ranks[3];
      after = trial - 11;
      y = control.fresh_line(20 + trial) + 40'(8 * (trial % 8));
      if (after < 0) begin
        phase($sformatf("order_same_cycle: stores before the fill, fill released %0d cycles after the third request", trial));
      end else begin
        phase($sformatf("order_same_cycle: stores %0d cycles after the fill's bubble", after));
      end
      values = '{l2_word(y), random_data(), random_data()};
      u_l2.read_delay_min = 1;
      u_l2.read_delay_max = 1;
      u_l2.held_lines[line_of(y)] = 1;
      base = edge_number + 2;
      first = load(0, 1, 3, y, base);
      second = load(1, 1, 3, y, base);
      if (after < 0) begin
        void'(store(1, 0, 3, y, values[1], base + 3));
        third = load(1, 1, 3, y, base + 4);
        void'(store(1, 0, 3, y, values[2], base + 6));
        release_after(y, base + 4 + longint'(trial));
      end else begin
        third = load(1, 1, 3, y, base + 4);
        release_after(y, base + 6);
        wait_bubble(y, pending);
        void'(store(0, 0, 3, y, values[1], pending + longint'(after)));
        void'(store(1, 0, 3, y, values[2], pending + longint'(after)));
      end
      wait_quiet(800, 2);
      phase($sformatf("  port 0 %s; port 1 %s; third %s", edge_text(first), edge_text(second), edge_text(third)));
      control.same_edge("order_same_cycle: both loads accepted together", first, second);
      ranks[0] = rank_of(control.returned(first), values);
      ranks[1] = rank_of(control.returned(second), values);
      ranks[2] = rank_of(control.returned(third), values);
      if (ranks[0] != ranks[1]) begin
        control.reached("order_same_cycle: a store between the two loads' reads");
      end
      if (!has_returned(first) || !has_returned(second) || !has_returned(third)) begin
        case_error($sformatf("order_same_cycle: a load of %h did not return (%s; %s; %s)", y,
                             edge_text(first), edge_text(second), edge_text(third)));
      end else if (ranks[0] > ranks[1] || ranks[2] < ranks[0] || ranks[2] < ranks[1]) begin
        case_error($sformatf("order_same_cycle: thread 1's loads of %h out of program order: port 0 %s; port 1 %s; third %s (values %h, %h, %h)",
                             y, edge_text(first), edge_text(second), edge_text(third),
                             values[0], values[1], values[2]));
      end
      u_l2.read_delay_min = 4;
      u_l2.read_delay_max = 12;
    end
    if (!case_stopped()) control.require_case("order_same_cycle: both loads accepted together");
    if (!case_stopped()) control.require_case("order_same_cycle: a store between the two loads' reads");
  endtask

  // S1 case c: a load loses its bank to a fill beat, and the next request of
  // its thread is a store to the same word
  task automatic order_store_behind();
    int trial;
    trial = 0;
    for (int variant = 0; variant < 2 && !case_stopped(); variant++) begin
      for (int offset = -3; offset <= 2 && !case_stopped(); offset++) begin
        logic [39:0] x;
        logic [39:0] y;
        logic [63:0] old;
        longint unsigned release_edge;
        longint unsigned accept_edge;
        int bank;
        int loaded;
        bank = (trial * 3) % 8;
        x = control.fresh_line(40 + 3 * trial) + 40'(8 * bank);
        y = control.fresh_line(40 + 3 * trial);
        phase($sformatf("order_store_behind: store on port %0d, load's T cycle %0d from the beat write in its bank",
                        variant == 0 ? 1 : 0, offset));
        void'(load(0, 2, 3, x));
        wait_quiet(500, 2);
        old = l2_word(x);
        u_l2.read_delay_min = 1;
        u_l2.read_delay_max = 1;
        u_l2.held_lines[longint'(y)] = 1;
        void'(load(1, 0, 3, y + 40'(8 * ((bank + 4) % 8)), edge_number + 1));
        wait_read(longint'(y));
        cycles(2);
        release_edge = edge_number + 4;
        accept_edge = release_edge + 2 + longint'(bank / 2) + 1 + longint'(offset);
        loaded = load(1, 1, 3, x, accept_edge - 1);
        void'(store(variant == 0 ? 1 : 0, 1, 3, x, random_data(), accept_edge));
        release_after(y, release_edge);
        wait_quiet(800, 2);
        if (t_meets_beat(loaded, y, x)) begin
          control.reached("order_store_behind: load at T in a beat write");
        end
        if (!has_returned(loaded)) begin
          case_error($sformatf("order_store_behind: load of %h did not return (%s)", x, edge_text(loaded)));
        end else if (control.returned(loaded) !== old) begin
          case_error($sformatf("order_store_behind: thread 1's load of %h returned %h, not the old value %h, so it took its own younger store (%s, beat at edge %0d)",
                               x, control.returned(loaded), old, edge_text(loaded), beat_edge(y, x)));
        end
        u_l2.read_delay_min = 4;
        u_l2.read_delay_max = 12;
        trial++;
      end
    end
    if (!case_stopped()) control.require_case("order_store_behind: load at T in a beat write");
  endtask

  // S1 case d: a load waits after losing its bank to a drain write, and the
  // next load of its thread and word is accepted around the cycle in which
  // the first one's replay enters I
  task automatic order_record_clear();
    for (int port = 1; port >= 0 && !case_stopped(); port--) begin
      logic [39:0] x;
      x = control.fresh_line(60 + port) + 40'(8 * (3 + port));
      void'(load(0, 2, 3, x));
      wait_quiet(500, 2);
      for (int ahead = 1; ahead <= 5 && !case_stopped(); ahead++) begin
        for (int gap = 3; gap <= 7 && !case_stopped(); gap++) begin
          logic [63:0] values[$];
          longint unsigned base;
          int first;
          int second;
          int first_rank;
          int second_rank;
          phase($sformatf("order_record_clear: first load %0d cycles after the store, second on port %0d %0d cycles later",
                          ahead, port, port == 1 ? gap : gap - 1));
          values = '{newest_word(x), random_data()};
          base = edge_number + 2;
          void'(store(1, 0, 3, x, values[1], base));
          first = load(1, 1, 3, x, base + longint'(ahead));
          second = load(port, 1, 3, x, base + longint'(ahead) + longint'(port == 1 ? gap : gap - 1));
          wait_quiet(400, 2);
          if (latency_of(first) > 6) begin
            control.reached("order_record_clear: first load delayed at T");
          end
          first_rank = rank_of(control.returned(first), values);
          second_rank = rank_of(control.returned(second), values);
          if (!has_returned(first) || !has_returned(second)) begin
            case_error($sformatf("order_record_clear: thread 1's loads of %h did not both return (first %s, second %s)",
                                 x, edge_text(first), edge_text(second)));
          end else if (first_rank > second_rank) begin
            case_error($sformatf("order_record_clear: thread 1's first load of %h returned a newer value than the second (first %s, second %s)",
                                 x, edge_text(first), edge_text(second)));
          end
          @(posedge clk);
          if (req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
            case_error($sformatf("order_record_clear: readys %b %b once the loads of %h were done",
                                 req0_ready, req1_ready, x));
          end
        end
      end
    end
    if (!case_stopped()) control.require_case("order_record_clear: first load delayed at T");
  endtask

  // An older load loses its bank to an earlier store's drain write at T, the
  // younger load of its thread and word reaches T a cycle later, and then
  // the head store writes 1 into the word, which held 0
  task automatic order_drain_ahead();
    logic [39:0] word;
    logic [39:0] other;
    word = control.fresh_line(70) + 40'd40;
    other = control.fresh_line(71) + 40'd40;
    void'(store(0, 3, 3, word, 64'h0));
    void'(load(1, 4, 3, other));
    wait_quiet(500, 2);
    for (int variant = 0; variant < 2 && !case_stopped(); variant++) begin
      for (int behind = 0; behind <= 3 && !case_stopped(); behind++) begin
        for (int ahead = 1; ahead <= 5 && !case_stopped(); ahead++) begin
          longint unsigned base;
          int older_port;
          int younger_port;
          int older;
          int younger;
          older_port = variant;
          younger_port = 0;
          if (older_port == 1 && behind >= ahead) begin
            continue;
          end
          phase($sformatf("order_drain_ahead: store of 1 %0d cycles behind the earlier store, older load on port %0d %0d cycles after it",
                          behind, older_port, ahead));
          base = edge_number + 2;
          void'(store(0, 2, 3, other, random_data(), base));
          void'(store(1, 1, 3, word, 64'h1, base + longint'(behind)));
          older = load(older_port, 0, 3, word, base + longint'(ahead));
          younger = load(younger_port, 0, 3, word, base + longint'(ahead) + 1);
          wait_quiet(400, 2);
          if (latency_of(older) > 6) begin
            control.reached("order_drain_ahead: older load delayed at T");
          end
          if (!accepted_in_order(older, younger)) begin
            case_error($sformatf("order_drain_ahead: the loads were not accepted in the planned order (older %s, younger %s)",
                                 edge_text(older), edge_text(younger)));
          end else if (!has_returned(older) || !has_returned(younger)) begin
            case_error($sformatf("order_drain_ahead: thread 0's loads of %h did not both return (older %s, younger %s)",
                                 word, edge_text(older), edge_text(younger)));
          end else if (control.returned(older) === 64'h1 && control.returned(younger) === 64'h0) begin
            case_error($sformatf("order_drain_ahead: thread 0's older load of %h returned 1 and the younger 0 (older %s, younger %s)",
                                 word, edge_text(older), edge_text(younger)));
          end
          void'(store(0, 3, 3, word, 64'h0));
          wait_quiet(300, 2);
        end
      end
    end
    if (!case_stopped()) control.require_case("order_drain_ahead: older load delayed at T");
  endtask

  // S2, loads: a load of a line whose fill failed, accepted 0 to 6 cycles
  // after the edge that ends the failed fill's bubble I cycle
  task automatic error_rejoin_load();
    for (int offset = 0; offset <= 6 && !case_stopped(); offset++) begin
      logic [39:0] y;
      longint unsigned pending;
      int failed;
      int later;
      y = control.fresh_line(80 + offset);
      phase($sformatf("error_rejoin_load: load accepted %0d cycles after the failed fill's bubble", offset));
      u_l2.read_delay_min = 1;
      u_l2.read_delay_max = 1;
      u_l2.read_error_lines[longint'(y)] = 1;
      u_l2.held_lines[longint'(y)] = 1;
      failed = load(1, 0, 3, y + 40'd8, edge_number + 1);
      wait_read(longint'(y));
      cycles(2);
      release_after(y, edge_number + 1);
      wait_bubble(y, pending);
      if (pending == 0) begin
        continue;
      end
      later = load(1, 1, 3, y + 40'(8 * (offset % 8)), pending + 1 + longint'(offset));
      wait_quiet(600, 2);
      if (accepted_edge.exists(later) && accepted_edge[later] == pending + 2 + longint'(offset)) begin
        control.reached($sformatf("error_rejoin_load: load %0d cycles after the bubble", offset));
      end
      if (!has_returned(failed)) begin
        case_error($sformatf("error_rejoin_load: the load that joined the failed fill of %h did not return (%s)",
                             y, edge_text(failed)));
      end
      if (!has_returned(later)) begin
        case_error($sformatf("error_rejoin_load: load of %h accepted after the failed fill did not return (%s)",
                             y, edge_text(later)));
      end else if (control.returned(later) !== l2_word(y + 40'(8 * (offset % 8)))) begin
        case_error($sformatf("error_rejoin_load: load of %h after the failed fill returned %h, not the L2's %h (%s)",
                             y, control.returned(later), l2_word(y + 40'(8 * (offset % 8))), edge_text(later)));
      end
      expect_reads(longint'(y), 2, "error_rejoin_load: a read again after the failed fill");
      u_l2.read_delay_min = 4;
      u_l2.read_delay_max = 12;
    end
    apb_check(STATUS, 32'h1);
    for (int offset = 0; offset <= 6; offset++) begin
      if (!case_stopped()) control.require_case($sformatf("error_rejoin_load: load %0d cycles after the bubble", offset));
    end
  endtask

  // S2, stores: the store that allocated the failed entry is discarded, so
  // its thread's later load returns the L2's data, and a line of the set that
  // may take the freed entry keeps the L2's data
  task automatic error_rejoin_store();
    for (int offset = 0; offset <= 6 && !case_stopped(); offset++) begin
      logic [39:0] x;
      logic [39:0] y;
      logic [39:0] z;
      longint unsigned pending;
      int set;
      int later;
      int other;
      int third;
      int check;
      set = 90 + offset;
      x = control.fresh_line(set);
      y = control.fresh_line(set) + 40'(8 * ((offset + 2) % 8));
      z = control.fresh_line(set) + 40'(8 * ((offset + 5) % 8));
      phase($sformatf("error_rejoin_store: load accepted %0d cycles after the failed fill's bubble", offset));
      void'(load(0, 1, 3, x));
      wait_quiet(500, 2);
      u_l2.read_delay_min = 1;
      u_l2.read_delay_max = 1;
      u_l2.read_error_lines[line_of(y)] = 1;
      u_l2.held_lines[line_of(y)] = 1;
      void'(load(0, 1, 3, x, edge_number + 1));
      void'(store(1, 0, 3, y, random_data(), edge_number + 1));
      wait_read(line_of(y));
      cycles(2);
      release_after(y, edge_number + 1);
      wait_bubble(y, pending);
      if (pending == 0) begin
        continue;
      end
      later = load(1, 0, 3, y, pending + 1 + longint'(offset));
      third = load(1, 1, 3, z, pending + 5 + longint'(offset));
      wait_quiet(800, 2);
      if (accepted_edge.exists(later) && accepted_edge[later] == pending + 2 + longint'(offset)) begin
        control.reached($sformatf("error_rejoin_store: load %0d cycles after the bubble", offset));
      end
      expect_value("error_rejoin_store", later, l2_word(y),
                   "the L2's data, since the store that waited for the failed fill is discarded");
      expect_value("error_rejoin_store", third, l2_word(z), "the L2's data of another line of the set");
      expect_reads(line_of(y), 2, "error_rejoin_store: a read again after the failed fill");

      // Nothing of the discarded store may reach the cache
      other = load(0, 2, 3, y, edge_number + 1);
      check = load(1, 3, 3, z, edge_number + 1);
      wait_quiet(400, 2);
      expect_value("error_rejoin_store", other, l2_word(y), "the L2's data, since the discarded store never writes");
      expect_value("error_rejoin_store", check, l2_word(z), "the L2's data of another line of the set");
      u_l2.read_delay_min = 4;
      u_l2.read_delay_max = 12;
    end
    apb_check(STATUS, 32'h1);
    for (int offset = 0; offset <= 6; offset++) begin
      if (!case_stopped()) control.require_case($sformatf("error_rejoin_store: load %0d cycles after the bubble", offset));
    end
  endtask

  // Every read of one line fails. A store to it must leave the store buffer
  // without a write, so that other threads' traffic goes on.
  task automatic error_store_unmapped();
    logic [39:0] base;
    logic [39:0] x;
    int accepted_before;
    int accepted_after;
    int stored;
    int later;
    base = 40'h2B_0000_0000;
    x = {27'h55AA1, 7'd101, 6'd0};
    phase("error_store_unmapped: traffic of threads 1 to 7 while every read of one line fails");
    warm(base, 32);
    u_l2.read_error_lines[longint'(x)] = 1000000;
    foreach (generator[p]) begin
      generator[p] = new(p);
      generator[p].region_base = base;
      generator[p].region_lines = 32;
      generator[p].thread_mask = 8'hFE;
      generator[p].load_percent = 60;
      generator[p].idle_percent = 30;
    end
    stream(1);
    cycles(100);
    stored = store(0, 0, 3, x + 40'd16, random_data(), edge_number + 1);
    void'(store(1, 0, 0, x + 40'd33, random_data(), edge_number + 3));
    cycles(50);
    accepted_before = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    cycles(400);
    accepted_after = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    stream(0);
    phase($sformatf("error_store_unmapped: %0d requests accepted in 400 cycles after the stores to the failing line",
                    accepted_after - accepted_before));
    if (accepted_after - accepted_before < 200) begin
      case_error($sformatf("error_store_unmapped: only %0d requests accepted in 400 cycles while a store to a failing line was buffered",
                           accepted_after - accepted_before));
    end
    wait_quiet(1500, 5);
    @(posedge clk);
    if (req0_ready !== 1'b1 || req1_ready !== 1'b1) begin
      case_error($sformatf("error_store_unmapped: readys %b %b once idle", req0_ready, req1_ready));
    end
    apb_check(STATUS, 32'h1);
    apb_check(ERROR_ADDRESS_LOW, {x[31:6], 6'd0});
    apb_check(ERROR_ADDRESS_HIGH, {24'd0, x[39:32]});

    phase("error_store_unmapped: a later load of the failing line returns");
    later = load(0, 0, 3, x + 40'd16, edge_number + 1);
    wait_quiet(800, 5);
    if (!has_returned(later)) begin
      case_error($sformatf("error_store_unmapped: load of the failing line did not return (%s)", edge_text(later)));
    end
    u_l2.read_error_lines[longint'(x)] = 0;
    generator[0] = new(0);
    generator[1] = new(1);
  endtask

  // A fill of line E fails, and while its woken loads replay a store to E
  // waits behind a head store that misses. A miss to line Z of the set then
  // takes a way, and the store to E must never reach Z.
  // The woken loads' replays take port slots, so a store can miss its
  // planned edge. Each offset not yet reached is tried again on the other
  // port, and the offset is counted as it happened. Five of the seven must
  // be reached, since the unit may hold both readys low in a given cycle.
  task automatic error_store_live();
    int reached_count;
    for (int trial = 0; trial < 14 && !case_stopped(); trial++) begin
      int offset;
      int port;
      logic [39:0] failing;
      logic [39:0] z;
      logic [39:0] head;
      logic [63:0] value;
      longint unsigned pending;
      int set;
      int late;
      int loaded;
      offset = trial % 7;
      port = 1 - (trial / 7) % 2;
      if (control.case_hits.exists($sformatf("error_store_live: store %0d cycles after the bubble", offset))) begin
        continue;
      end
      set = (100 + trial) % 128;
      failing = control.fresh_line(set);
      z = control.fresh_line(set);
      head = control.fresh_line(set + 10);
      value = random_data();
      phase($sformatf("error_store_live: store to the failed line on port %0d %0d cycles after its bubble", port, offset));
      u_l2.read_error_lines[longint'(failing)] = 1;
      u_l2.held_lines[longint'(head)] = 1;
      void'(store(0, 5, 3, head + 40'd8, random_data(), edge_number + 1));
      void'(load(0, 2, 3, failing, edge_number + 3));
      void'(load(1, 3, 3, failing + 40'd16, edge_number + 3));
      void'(load(0, 4, 2, failing + 40'd40, edge_number + 4));
      wait_read(longint'(failing));
      wait_bubble(failing, pending);
      if (pending == 0) begin
        continue;
      end
      late = store(port, 1, 3, failing + 40'(8 * offset), value, pending + 1 + longint'(offset));
      loaded = load(1 - port, 6, 3, z + 40'(8 * offset), pending + 3 + longint'(offset));
      cycles(80);
      if (accepted_edge.exists(late) && accepted_edge[late] >= pending + 2 && accepted_edge[late] <= pending + 8) begin
        control.reached($sformatf("error_store_live: store %0d cycles after the bubble", accepted_edge[late] - pending - 2));
      end
      u_l2.held_lines[longint'(head)] = 0;
      wait_quiet(800, 5);
      expect_value("error_store_live", loaded, l2_word(z + 40'(8 * offset)),
                   "the L2's data of the line that took a way after the failed fill");

      // Read both lines back, then evict the set so that a dirty Z is written back
      for (int k = 0; k < 8; k++) begin
        void'(load(k % 2, 7, 3, z + 40'(8 * k)));
      end
      loaded = load(0, 1, 3, failing + 40'(8 * offset));
      wait_quiet(600, 5);
      expect_value("error_store_live", loaded, value,
                   $sformatf("its thread's store, accepted after the failed fill's bubble (%s)", edge_text(late)));
      for (int k = 0; k < 5; k++) begin
        void'(load(k % 2, 6, 3, control.fresh_line(set)));
        wait_quiet(400, 2);
      end
      for (int k = 0; k < 8; k++) begin
        void'(load(k % 2, 7, 3, z + 40'(8 * k)));
      end
      wait_quiet(600, 5);
    end
    reached_count = 0;
    for (int offset = 0; offset <= 6; offset++) begin
      if (control.case_hits.exists($sformatf("error_store_live: store %0d cycles after the bubble", offset))) begin
        reached_count++;
      end
    end
    phase($sformatf("error_store_live: stores accepted at %0d of the offsets 0 to 6 after the bubble", reached_count));
    if (!case_stopped() && reached_count < 5) begin
      case_error($sformatf("error_store_live: stores accepted at only %0d of the offsets 0 to 6 after the bubble", reached_count));
    end
  endtask

  // H1: a load that joined a failed fill returns the bytes of an older store
  // of its own thread that is still buffered, and zero for the rest. Thread 0
  // is at its quota of one, with a held read, so its store to line X waits in
  // the store buffer without joining a fill. Thread 1's load then allocates
  // the read of X, which fails, and thread 0's load of the store's word joins
  // it. The waiting store looks up again on the 16-cycle tick, and joins the
  // failed fill if the tick falls while that fill is read, so each trial
  // starts at another phase of the tick. Once the held read goes, a store
  // still waiting reads X again and writes, so a later load of another thread
  // tells which trials kept the store. Both outcomes have exact values.
  task automatic error_forward_store();
    longint unsigned start;
    int kept;
    int discarded;

    // Let the APB side see the clk domain out of reset first
    cycles(60);
    set_quota(0, 1);
    start = edge_number;
    kept = 0;
    discarded = 0;
    for (int trial = 0; trial < 16 && !case_stopped(); trial++) begin
      logic [39:0] held;
      logic [39:0] failing;
      logic [63:0] value;
      logic [63:0] old;
      logic [63:0] written;
      int joined;
      int other;
      int later;
      held = control.fresh_line(20 + trial);
      failing = control.fresh_line(40 + trial);
      old = l2_word(failing + 40'd8);
      value = random_data();
      if (value[31:0] == old[31:0]) begin
        value = ~value;
      end
      written = {old[63:32], value[31:0]};
      u_l2.read_delay_min = 1;
      u_l2.read_delay_max = 1;

      // Take thread 0's one quota slot with a held read
      u_l2.held_lines[longint'(held)] = 1;
      u_l2.read_error_lines[longint'(failing)] = 1;
      void'(load(0, 0, 3, held + 40'd8, edge_number + 1));
      wait_read(longint'(held));
      cycles(4);
      while ((edge_number - start) % 16 != longint'(trial)) begin
        @(posedge clk);
      end
      phase($sformatf("error_forward_store: trial %0d, store to %h at edge %0d of 16", trial, failing + 40'd8, trial));

      // Store, another thread's miss and the joining load
      void'(store(0, 0, 2, failing + 40'd8, value, edge_number + 1));
      other = load(1, 1, 3, failing + 40'd16, edge_number + 3);
      joined = load(0, 0, 3, failing + 40'd8, edge_number + 4);
      wait_read(longint'(failing));
      for (int k = 0; k < 200 && !(has_returned(joined) && has_returned(other)); k++) begin
        @(posedge clk);
      end
      expect_reads(longint'(failing), 1, "error_forward_store: one read before the held read goes");

      // Let the held read go, then read the word from another thread
      u_l2.held_lines[longint'(held)] = 0;
      wait_quiet(800, 40);
      later = load(1, 2, 3, failing + 40'd8, edge_number + 1);
      wait_quiet(400, 2);
      expect_value("error_forward_store", other, 64'h0, "zero after the failed fill, since thread 1 has no buffered store");
      if (has_returned(later) && has_returned(joined)) begin
        phase($sformatf("  thread 2 reads %h after the new read, and the joining load returned %h",
                        control.returned(later), control.returned(joined)));
      end
      if (!has_returned(later)) begin
        case_error($sformatf("error_forward_store: load of %h did not return (%s)", failing + 40'd8, edge_text(later)));
      end else if (control.returned(later) === written) begin
        kept++;
        control.reached("error_forward_store: the store stays buffered through the failed fill");
        expect_value("error_forward_store", joined, {32'h0, value[31:0]},
                     "the buffered store's bytes and zero, since the store did not wait for the failed fill");
      end else if (control.returned(later) === old) begin
        discarded++;
        expect_value("error_forward_store", joined, 64'h0,
                     "zero, since the store joined the failed fill on the tick and was discarded");
      end else begin
        case_error($sformatf("error_forward_store: thread 2's load of %h returned %h, neither the store's %h nor the L2's %h",
                             failing + 40'd8, control.returned(later), written, old));
      end
      u_l2.read_delay_min = 4;
      u_l2.read_delay_max = 12;
    end
    phase($sformatf("error_forward_store: the store stayed buffered in %0d trials and joined the failed fill in %0d",
                    kept, discarded));
    if (!case_stopped()) control.require_case("error_forward_store: the store stays buffered through the failed fill");
  endtask

  // Bound on every access of the parked-load cases, counted from the release
  // of the held reads: four L2 round trips of up to 30 cycles (12 cycles of
  // delay, four beats, the bubble, AR issue) and four 16-cycle ticks, one
  // for each recheck that the cases need, rounded up
  localparam int PARKED_BOUND = 200;

  task automatic wait_parked(string name, int ids[$], longint unsigned start);
    longint unsigned last;
    wait_quiet(1000, 2);
    last = 0;
    foreach (ids[i]) begin
      if (!has_returned(ids[i])) begin
        case_error($sformatf("%s: load of %h did not return (%s)", name, control.sent[ids[i]].address,
                             edge_text(ids[i])));
      end else begin
        longint unsigned returned_at;
        returned_at = accepted_edge[ids[i]] + longint'(latency_of(ids[i]));
        if (returned_at > last) begin
          last = returned_at;
        end
      end
    end
    phase($sformatf("%s: last return %0d cycles after the release, bound %0d", name, last - start, PARKED_BOUND));
    if (last > start + PARKED_BOUND) begin
      case_error($sformatf("%s: last return %0d cycles after the release, over the bound of %0d", name,
                           last - start, PARKED_BOUND));
    end
  endtask

  // Load parked in the wait queue behind four loads that wait for a way of a
  // set whose ways younger stores hold, while the head store's line is held
  task automatic parked_load();
    logic [39:0] resident[4];
    logic [39:0] others[4];
    logic [39:0] x;
    logic [63:0] value;
    longint unsigned base;
    longint unsigned start;
    int ids[$];
    int parked;
    bit queue_seen;
    phase("parked_load: four lines of a set resident, stores to them behind a store that misses");
    for (int k = 0; k < 4; k++) begin
      resident[k] = control.fresh_line(30);
      others[k] = control.fresh_line(30);
      void'(load(k % 2, 3, 3, resident[k]));
    end
    wait_quiet(500, 2);
    x = control.fresh_line(31);
    value = random_data();
    u_l2.read_delay_min = 10;
    u_l2.read_delay_max = 10;
    u_l2.held_lines[longint'(x)] = 1;
    base = edge_number + 2;
    void'(store(0, 0, 3, x + 40'd8, value, base));
    for (int k = 0; k < 4; k++) begin
      void'(store(k % 2, 0, 3, resident[k] + 40'(8 * k), random_data(), base + 1 + longint'(k / 2)));
    end
    for (int k = 0; k < 4; k++) begin
      ids.push_back(load(k % 2, 0, 3, others[k] + 40'(8 * k), base + 4 + longint'(k / 2)));
    end
    parked = load(0, 0, 3, x + 40'd8, base + 7);
    ids.push_back(parked);
    wait_accepted(parked, 200);
    queue_seen = 0;
    for (int k = 0; k < 30; k++) begin
      @(negedge clk);
      if (req0_ready === 1'b0 && req1_ready === 1'b0) begin
        queue_seen = 1;
      end
    end
    if (queue_seen) begin
      control.reached("parked_load: both readys low with the load in the wait queue");
    end
    cycles(10);
    start = edge_number;
    u_l2.held_lines[longint'(x)] = 0;
    wait_parked("parked_load", ids, start);
    expect_value("parked_load", parked, value, "the parked load's thread's older store");
    for (int k = 0; k < 4; k++) begin
      void'(load(k % 2, 5, 3, resident[k] + 40'(8 * k)));
    end
    void'(load(0, 5, 3, x + 40'd8));
    wait_quiet(400, 2);
    if (!case_stopped()) control.require_case("parked_load: both readys low with the load in the wait queue");
  endtask

  // The parked load is older than the head store to its line, so only the
  // tick moves it: thread 0's four entries wait for a way that younger
  // stores hold, after first waiting for a free miss-table entry
  task automatic parked_load_tick();
    logic [39:0] resident[4];
    logic [39:0] others[4];
    logic [39:0] held[$];
    logic [39:0] x;
    logic [63:0] old;
    longint unsigned base;
    longint unsigned start;
    int ids[$];
    int parked;
    bit queue_seen;
    phase("parked_load_tick: four lines of a set resident, miss table full");
    for (int k = 0; k < 4; k++) begin
      resident[k] = control.fresh_line(34);
      others[k] = control.fresh_line(34);
      void'(load(k % 2, 3, 3, resident[k]));
    end
    wait_quiet(500, 2);
    x = control.fresh_line(35);
    old = l2_word(x + 40'd8);
    u_l2.read_delay_min = 10;
    u_l2.read_delay_max = 10;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      held.push_back(control.fresh_line(36 + i));
      u_l2.held_lines[longint'(held[i])] = 1;
      void'(load(i % 2, 4 + i % 4, 3, held[i], edge_number + 1 + longint'(i / 2)));
    end
    cycles(30);
    if (u_l2.reads_outstanding() != MISS_ENTRIES) begin
      case_error($sformatf("parked_load_tick: %0d reads outstanding, expected %0d", u_l2.reads_outstanding(), MISS_ENTRIES));
    end
    base = edge_number + 2;
    for (int k = 0; k < 4; k++) begin
      ids.push_back(load(k % 2, 0, 3, others[k] + 40'(8 * k), base + longint'(k / 2)));
    end
    parked = load(0, 0, 3, x + 40'd8, base + 4);
    ids.push_back(parked);
    void'(store(1, 0, 3, x + 40'd8, random_data(), base + 4));
    for (int k = 0; k < 4; k++) begin
      void'(store(k % 2, 2, 3, resident[k] + 40'(8 * k), random_data(), base + 5 + longint'(k / 2)));
    end
    wait_accepted(parked, 200);
    queue_seen = 0;
    for (int k = 0; k < 30; k++) begin
      @(negedge clk);
      if (req0_ready === 1'b0 && req1_ready === 1'b0) begin
        queue_seen = 1;
      end
    end
    if (queue_seen) begin
      control.reached("parked_load_tick: both readys low with the load in the wait queue");
    end
    start = edge_number;
    foreach (held[i]) begin
      u_l2.held_lines[longint'(held[i])] = 0;
    end
    wait_parked("parked_load_tick", ids, start);
    expect_value("parked_load_tick", parked, old, "the old value, since the store to the word is younger");
    for (int k = 0; k < 4; k++) begin
      void'(load(k % 2, 5, 3, resident[k] + 40'(8 * k)));
    end
    void'(load(0, 5, 3, x + 40'd8));
    wait_quiet(400, 2);
    if (!case_stopped()) control.require_case("parked_load_tick: both readys low with the load in the wait queue");
  endtask

  // Keep rst_n's edges at least 100 ps away from a clk edge, where the unit
  // and the bench could take either side
  realtime last_clk_rise = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  task automatic away_from_clk();
    realtime phase_ps;
    phase_ps = ($realtime - last_clk_rise) / 1ps;
    if (phase_ps < 100.0 || phase_ps > real'(period_ps) - 100.0) begin
      #200ps;
    end
  endtask

  // A 3 ns clk reset between two pclk edges while an APB access waits for
  // the clk side's acknowledge. An access that fails must complete at the
  // second or third pclk edge after rst_n falls, and one that the clk side
  // answered first within three.
  task automatic apb_core_pulse();
    real offsets[4];
    offsets = '{0.8, 2.5, 4.2, 5.9};
    for (int trial = 0; trial < 12; trial++) begin
      int cycle;
      bit write;
      bit done;
      bit pending_error;
      realtime fall;
      longint unsigned fall_edge;
      longint unsigned edges;
      cycle = trial / 4;
      write = trial % 2;
      phase($sformatf("apb_core_pulse: QUOTA[3] %s, rst_n low for 3 ns from %0.1f ns into pclk cycle %0d of the access",
                      write ? "write" : "read", offsets[trial % 4], cycle));
      repeat (4) @(posedge pclk);
      fork
        begin
          logic [31:0] pending_data;
          if (write) begin
            u_apb.write_register(8'h0C, 32'd5, pending_error);
          end else begin
            u_apb.read_register(8'h0C, pending_data, pending_error);
            if (!pending_error && pending_data !== 32'(MISS_ENTRIES)) begin
              case_error($sformatf("apb_core_pulse: QUOTA[3] read %h without PSLVERR across the pulse", pending_data));
            end
          end
        end
      join_none
      @(posedge pclk iff psel === 1'b1);
      repeat (cycle) @(posedge pclk);
      #(offsets[trial % 4] * 1ns);
      away_from_clk();
      fall = $realtime;
      fall_edge = pclk_edge_number;
      rst_n = 1'b0;
      #3ns;
      away_from_clk();
      rst_n = 1'b1;
      done = 0;
      for (int k = 0; k < 20 && !done; k++) begin
        @(posedge pclk);
        done = !u_apb.busy;
      end
      if (!done) begin
        case_error("apb_core_pulse: the access did not complete within 20 pclk cycles of the pulse");
        while (u_apb.busy) begin
          @(posedge pclk);
        end
      end else if (u_apb.complete_time < fall) begin
        phase("apb_core_pulse: the access completed before the pulse");
      end else begin
        edges = u_apb.complete_edge - fall_edge;
        control.reached("apb_core_pulse: access completes after the pulse");
        phase($sformatf("apb_core_pulse: completed with pslverr %b at the pclk edge %0d after rst_n fell (%0.1f ns)",
                        pending_error, edges, (u_apb.complete_time - fall) / 1ns));
        if (pending_error && edges < 2) begin
          case_error($sformatf("apb_core_pulse: the access completed with pslverr 1 at the pclk edge %0d after rst_n fell, earlier than the second",
                               edges));
        end
        if (edges > 3) begin
          case_error($sformatf("apb_core_pulse: the access completed with pslverr %b at the pclk edge %0d after rst_n fell, later than the third",
                               pending_error, edges));
        end
      end

      // The next access after the clk domain has left reset and the pclk
      // side has had its four edges to learn of it
      while (u_scoreboard.in_reset) begin
        @(posedge clk);
      end
      repeat (4) @(posedge pclk);
      apb_check(8'h0C, 32'(MISS_ENTRIES));
    end
    if (!case_stopped()) control.require_case("apb_core_pulse: access completes after the pulse");
  endtask

  // Store to four new lines of a set, so that every way holds a dirty line.
  // Two of the stores wait for a tag word while the first two fills are
  // outstanding, so wait for all four reads before the L2 goes idle.
  task automatic dirty_set(int set, ref logic [39:0] lines[4]);
    int waited;
    bit all_read;
    for (int k = 0; k < 4; k++) begin
      lines[k] = control.fresh_line(set);
      void'(store(k % 2, 2, 3, lines[k] + 40'(8 * k), random_data(), edge_number + 1 + longint'(k)));
    end
    all_read = 0;
    waited = 0;
    while (!all_read && waited < 400) begin
      @(posedge clk);
      waited++;
      all_read = 1;
      for (int k = 0; k < 4; k++) begin
        all_read = all_read && u_l2.ar_count.exists(longint'(lines[k]));
      end
    end
    if (!all_read) begin
      case_error($sformatf("four stores to set %0d did not read their lines within 400 edges", set));
    end
    wait_quiet(800, 40);
  endtask

  // Reset the clk domain between the trials of a case, keeping its error count
  task automatic fresh_trial(string name);
    int errors;
    errors = case_errors;
    fresh_unit(name);
    case_errors = errors;
  endtask

  // A load waits at the first place of the wait queue, behind its thread's
  // four loads of held lines, and a younger store of its thread to the same
  // word looks up on port 1 or port 0 a cycle later. The store joins the held
  // fill and must not drain before the queued load has read the word.
  task automatic queued_load_store();
    for (int port = 1; port >= 0 && !case_stopped(); port--) begin
      logic [39:0] held[4];
      logic [39:0] word;
      logic [63:0] old;
      longint unsigned at;
      int queued;
      int younger;
      if (port == 0) begin
        fresh_trial("queued_load_store");
      end
      phase($sformatf("queued_load_store: thread 5's store on port %0d behind its load in the first queue place", port));
      fill_load_buffer(5, held);
      word = held[0] + 40'd24;
      old = l2_word(word);
      at = edge_number + 1;
      queued = load(0, 5, 3, word, at);
      younger = store(port, 5, 3, word, random_data(), at + 1);
      cycles(40);
      if (accepted_edge.exists(queued) && accepted_edge.exists(younger)
          && accepted_edge[younger] == accepted_edge[queued] + 1 && load_outstanding(queued)) begin
        control.reached($sformatf("queued_load_store: store on port %0d a cycle after the queued load", port));
      end
      release_lines(held);
      wait_quiet(1000, 5);
      expect_value("queued_load_store", queued, old, "the old value, since the store of its thread is younger");
    end
    for (int port = 0; port < 2; port++) begin
      if (!case_stopped()) control.require_case($sformatf("queued_load_store: store on port %0d a cycle after the queued load", port));
    end
  endtask

  // A store waits for a fill whose read fails, one place behind the head
  // store, whose line is held. Two places behind it, a store of thread 3,
  // which is at its quota of one entry, looks up again on every tick. The
  // store of the failed fill is discarded: its line is not read again until
  // a later load misses on it, and that load returns the L2's data.
  task automatic discard_behind_lookup();
    for (int trial = 0; trial < 2 && !case_stopped(); trial++) begin
      logic [39:0] head;
      logic [39:0] failing;
      logic [39:0] owned;
      logic [39:0] waiting;
      logic [63:0] old;
      longint unsigned pending;
      longint unsigned at;
      int later;
      int set;
      if (trial > 0) begin
        fresh_trial("discard_behind_lookup");
      end
      set = 110 + 4 * trial;
      head = control.fresh_line(set);
      failing = control.fresh_line(set + 1);
      owned = control.fresh_line(set + 2);
      waiting = control.fresh_line(set + 3);
      old = l2_word(failing + 40'd8);
      phase($sformatf("discard_behind_lookup: trial %0d, failing line %h second in the store buffer", trial, failing));

      // Give the pclk side its edges to learn that the clk reset has ended
      repeat (4) @(posedge pclk);
      set_quota(3, 1);
      u_l2.held_lines[longint'(head)] = 1;
      u_l2.held_lines[longint'(owned)] = 1;
      u_l2.held_lines[longint'(failing)] = 1;
      u_l2.read_error_lines[longint'(failing)] = 1;
      void'(load(0, 3, 3, owned, edge_number + 1));
      wait_read(longint'(owned));
      at = edge_number + 2;
      void'(store(0, 0, 3, head + 40'd8, random_data(), at));
      void'(store(1, 1, 3, failing + 40'd8, random_data(), at));
      void'(store(0, 2, 3, head + 40'd16, random_data(), at + 1 + longint'(trial)));
      void'(store(1, 3, 3, waiting + 40'd8, random_data(), at + 1 + longint'(trial)));
      wait_read(longint'(failing));
      cycles(40);
      release_after(failing, edge_number);
      wait_bubble(failing, pending);
      cycles(70);
      if (u_l2.ar_count.exists(longint'(waiting))) begin
        case_error($sformatf("discard_behind_lookup: thread 3 read line %h beyond its quota of one", waiting));
      end
      expect_reads(longint'(failing), 1, "discard_behind_lookup: the discarded store's line read before any later access");
      control.reached("discard_behind_lookup: four stores buffered across the failed fill");
      u_l2.held_lines[longint'(head)] = 0;
      u_l2.held_lines[longint'(owned)] = 0;
      wait_quiet(1000, 20);
      set_quota(3, MISS_ENTRIES);
      later = load(0, 5, 3, failing + 40'd8, edge_number + 1);
      wait_quiet(600, 5);
      expect_value("discard_behind_lookup", later, old, "the L2's data, since the store that waited for the failed fill is discarded");
      apb_write(STATUS, 32'h1, 0);
    end
    if (!case_stopped()) control.require_case("discard_behind_lookup: four stores buffered across the failed fill");
  endtask

  // Each way of a set holds a dirty line. A miss in the set evicts one of
  // them, and its fill is held. Once that write-back has had its B response,
  // a load of the written-back line has nothing to wait for: an entry is
  // free and the set's other tag word has ways. It allocates at its lookup,
  // so its read follows within 16 edges, time for the read-out of its own
  // dirty victim. Held reads of threads 0, 1 and 3 move the evicting miss
  // across the entries (its AR ID), and the load comes on either port.
  task automatic victim_reload_after_write();
    int reached_count;
    reached_count = 0;
    for (int trial = 0; trial < 2 * (MISS_ENTRIES - 1) && !case_stopped(); trial++) begin
      logic [39:0] lines[4];
      logic [39:0] held[$];
      logic [39:0] filling;
      logic [39:0] victim;
      int aw_before[4];
      int waited;
      int reload;
      int entry;
      int port;
      int set;
      bit found;
      entry = trial / 2;
      port = trial % 2;
      set = 50 + trial;
      phase($sformatf("victim_reload_after_write: evicting miss in entry %0d, load of the victim on port %0d", entry, port));
      dirty_set(set, lines);
      for (int k = 0; k < 4; k++) begin
        aw_before[k] = u_l2.aw_count.exists(longint'(lines[k])) ? u_l2.aw_count[longint'(lines[k])] : 0;
      end
      for (int i = 0; i < entry; i++) begin
        held.push_back(control.fresh_line(90 + i));
        u_l2.held_lines[longint'(held[i])] = 1;
        void'(load(i % 2, (i % 3) == 2 ? 3 : i % 3, 3, held[i], edge_number + 1 + longint'(i / 2)));
      end
      cycles(20);
      filling = control.fresh_line(set);
      u_l2.held_lines[longint'(filling)] = 1;
      void'(load(1 - port, 4, 3, filling, edge_number + 1));
      found = 0;
      waited = 0;
      victim = '0;
      while (!found && waited < 300) begin
        @(posedge clk);
        waited++;
        for (int k = 0; k < 4; k++) begin
          if (u_l2.aw_count.exists(longint'(lines[k])) && u_l2.aw_count[longint'(lines[k])] > aw_before[k]
              && u_l2.writes_outstanding() == 0 && u_l2.ar_count.exists(longint'(filling))) begin
            found = 1;
            victim = lines[k];
          end
        end
      end
      if (!found) begin
        case_error($sformatf("victim_reload_after_write: no write-back answered and no read of %h within 300 edges", filling));
      end else begin
        if (u_l2.ar_id[longint'(filling)] != entry) begin
          phase($sformatf("  note: the evicting miss took entry %0d", u_l2.ar_id[longint'(filling)]));
        end
        cycles(2);
        reload = load(port, 5, 3, victim + 40'd8, edge_number + 1);
        waited = 0;
        while (!(u_l2.ar_count.exists(longint'(victim)) && u_l2.ar_count[longint'(victim)] > 1) && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (!accepted_edge.exists(reload) || u_l2.ar_count[longint'(victim)] < 2) begin
          case_error($sformatf("victim_reload_after_write: no read of the written-back line %h while the fill of %h is held (%s)",
                               victim, filling, edge_text(reload)));
        end else begin
          phase($sformatf("  load of %h accepted at edge %0d, its read at edge %0d, B at edge %0d", victim + 40'd8,
                          accepted_edge[reload], u_l2.ar_edge[longint'(victim)],
                          u_l2.write_response_edge[longint'(victim)]));
          reached_count++;
          if (u_l2.ar_edge[longint'(victim)] > accepted_edge[reload] + 16) begin
            case_error($sformatf("victim_reload_after_write: read of %h %0d edges after the load that missed on it, which had nothing to wait for (B at edge %0d, fill of %h held in entry %0d)",
                                 victim, u_l2.ar_edge[longint'(victim)] - accepted_edge[reload],
                                 u_l2.write_response_edge[longint'(victim)], filling, u_l2.ar_id[longint'(filling)]));
          end
        end
      end
      u_l2.held_lines[longint'(filling)] = 0;
      foreach (held[i]) begin
        u_l2.held_lines[longint'(held[i])] = 0;
      end
      wait_quiet(800, 5);
    end
    if (reached_count == 2 * (MISS_ENTRIES - 1)) begin
      control.reached("victim_reload_after_write: load of a written-back line after its B response");
    end
    if (!case_stopped()) control.require_case("victim_reload_after_write: load of a written-back line after its B response");
  endtask

  // A dirty victim is read out in a bubble, and a fill beat written in the
  // read cycle spoils the read-out, which is then redone. No read may be
  // issued while the spoiled read-out waits, so a miss that became ready for
  // AR meanwhile is read only after the redo, which the victim's write-back
  // follows. Entries 0 to 8 hold reads, 9 and 10 allocate while the L2 holds
  // arready low, and the evicting miss takes entry 11. The sweep moves the
  // spoiling beats across the read-out's cycles.
  longint unsigned write_address_edge[longint unsigned];
  longint unsigned both_low[$];

  always @(posedge clk) begin
    if (awvalid === 1'b1 && awready === 1'b1) begin
      write_address_edge[line_of(awaddr)] = edge_number;
    end
  end

  always @(negedge clk) begin
    if (req0_ready === 1'b0 && req1_ready === 1'b0 && both_low.size() < 16) begin
      both_low.push_back(edge_number);
    end
  end

  task automatic spoiled_readout();
    int spoiled;
    spoiled = 0;
    for (int offset = -2; offset <= 2 && !case_stopped(); offset++) begin
      logic [39:0] lines[4];
      logic [39:0] held[$];
      logic [39:0] first;
      logic [39:0] second;
      logic [39:0] evicting;
      longint unsigned accepted_at;
      longint unsigned pending;
      longint unsigned write_edge;
      int aw_before[4];
      int missed;
      int set;
      if (offset > -2) begin
        fresh_trial("spoiled_readout");
      end
      set = 22 + offset;
      phase($sformatf("spoiled_readout: beats from %0d edges after the read-out's pending cycle", offset));
      dirty_set(set, lines);
      for (int k = 0; k < 4; k++) begin
        aw_before[k] = u_l2.aw_count.exists(longint'(lines[k])) ? u_l2.aw_count[longint'(lines[k])] : 0;
      end
      for (int i = 0; i < MISS_ENTRIES - 3; i++) begin
        held.push_back(control.fresh_line(30 + i));
        u_l2.held_lines[longint'(held[i])] = 1;
        void'(load(i % 2, (i % 3) == 2 ? 3 : i % 3, 3, held[i], edge_number + 1 + longint'(i / 2)));
      end
      cycles(30);
      u_l2.ar_ready_percent = 0;
      cycles(2);
      first = control.fresh_line(40);
      second = control.fresh_line(41);
      void'(load(0, 6, 3, first, edge_number + 1));
      void'(load(0, 6, 3, second, edge_number + 3));
      cycles(20);
      evicting = control.fresh_line(set);
      missed = load(0, 4, 3, evicting, edge_number + 1);
      wait_accepted(missed, 100);
      accepted_at = edge_number;
      both_low.delete();
      release_after(held[0], accepted_at + 1 + longint'(offset));
      while (edge_number < accepted_at + 7) begin
        @(posedge clk);
      end
      u_l2.ar_ready_percent = 100;
      cycles(60);
      write_edge = 0;
      for (int k = 0; k < 4; k++) begin
        if (u_l2.aw_count.exists(longint'(lines[k])) && u_l2.aw_count[longint'(lines[k])] > aw_before[k]) begin
          write_edge = write_address_edge[longint'(lines[k])];
        end
      end
      phase($sformatf("  evicting miss accepted at edge %0d (entry %0d), beats at %p, both readys low at %p, reads at %0d and %0d, write-back at %0d",
                      accepted_at, u_l2.ar_id.exists(longint'(evicting)) ? u_l2.ar_id[longint'(evicting)] : -1,
                      u_l2.beat_edges[line_of(held[0])], both_low,
                      u_l2.ar_edge.exists(longint'(first)) ? u_l2.ar_edge[longint'(first)] : 0,
                      u_l2.ar_edge.exists(longint'(second)) ? u_l2.ar_edge[longint'(second)] : 0, write_edge));

      // A beat taken at the edge that starts the bubble's ready-low cycle is
      // written in the read-out's read cycle. The redone read-out reaches the
      // write-back buffer one or two edges before its AW, so a read more than
      // two edges ahead of that AW went out while the read-out waited.
      pending = 0;
      foreach (both_low[i]) begin
        if (pending == 0 && both_low[i] >= accepted_at + 2) begin
          pending = both_low[i];
        end
      end
      foreach (u_l2.beat_edges[line_of(held[0])][i]) begin
        if (pending != 0 && u_l2.beat_edges[line_of(held[0])][i] == pending) begin
          spoiled++;
          control.reached("spoiled_readout: beat written in the read-out's read cycle");
          if (!u_l2.ar_edge.exists(longint'(second)) || write_edge == 0) begin
            case_error($sformatf("spoiled_readout: no read of %h or no write-back of the victim after the spoiled read-out", second));
          end else if (u_l2.ar_edge[longint'(second)] + 2 < write_edge) begin
            case_error($sformatf("spoiled_readout: read of %h at edge %0d while the read-out spoiled by the beat at edge %0d waited to be redone (write-back at edge %0d)",
                                 second, u_l2.ar_edge[longint'(second)], pending, write_edge));
          end
        end
      end
      foreach (held[i]) begin
        u_l2.held_lines[longint'(held[i])] = 0;
      end
      wait_quiet(1000, 5);
    end
    phase($sformatf("spoiled_readout: %0d of 5 read-outs spoiled", spoiled));
    if (!case_stopped()) control.require_case("spoiled_readout: beat written in the read-out's read cycle");
  endtask

  // The miss table is full of held reads. Thread 6 has two loads that join
  // held fills and a third that waits for a free entry. One held read is
  // released, and a miss of thread 1 to a new line is accepted 0 to 15
  // cycles after that fill's bubble. While the load waits for a free entry,
  // new misses must not allocate. A miss that allocates at its first lookup
  // has its read within 6 edges of its acceptance, and one that waited
  // first needs at least 8, so a read that fast, ahead of the waiting
  // load's, breaks the rule.
  task automatic no_entry_order();
    int fast;
    fast = 0;
    for (int offset = 0; offset < 16 && !case_stopped(); offset++) begin
      logic [39:0] held[$];
      logic [39:0] waiting;
      logic [39:0] fresh;
      longint unsigned pending;
      int waiter;
      int missed;
      if (offset > 0) begin
        fresh_trial("no_entry_order");
      end
      phase($sformatf("no_entry_order: new miss %0d cycles after the bubble that frees an entry", offset));
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        held.push_back(control.fresh_line(60 + i));
        u_l2.held_lines[longint'(held[i])] = 1;
        void'(load(i % 2, i % 4, 3, held[i], edge_number + 1 + longint'(i / 2)));
      end
      cycles(20);
      void'(load(0, 6, 3, held[1] + 40'd8, edge_number + 1));
      void'(load(1, 6, 3, held[2] + 40'd8, edge_number + 1));
      waiting = control.fresh_line(80);
      waiter = load(0, 6, 3, waiting, edge_number + 2);
      cycles(20);
      if (u_l2.reads_outstanding() != MISS_ENTRIES || u_l2.ar_count.exists(longint'(waiting))) begin
        case_error($sformatf("no_entry_order: %0d reads outstanding, expected %0d, and line %h %s",
                             u_l2.reads_outstanding(), MISS_ENTRIES, waiting,
                             u_l2.ar_count.exists(longint'(waiting)) ? "read" : "not read"));
      end
      release_after(held[0], edge_number);
      wait_bubble(held[0], pending);
      fresh = control.fresh_line(81);
      missed = load(1, 1, 3, fresh, pending + longint'(offset));
      cycles(40);
      if (u_l2.ar_count.exists(longint'(fresh)) && accepted_edge.exists(missed)) begin
        longint unsigned fresh_read;
        fresh_read = u_l2.ar_edge[longint'(fresh)];
        phase($sformatf("  new miss accepted at edge %0d, read at edge %0d; waiting load read %s", accepted_edge[missed],
                        fresh_read, u_l2.ar_count.exists(longint'(waiting)) ? $sformatf("at edge %0d", u_l2.ar_edge[longint'(waiting)]) : "not yet"));
        if (fresh_read <= accepted_edge[missed] + 6) begin
          fast++;
          if (!u_l2.ar_count.exists(longint'(waiting)) || u_l2.ar_edge[longint'(waiting)] > fresh_read) begin
            case_error($sformatf("no_entry_order: thread 1's new miss to %h, accepted at edge %0d, allocated at its first lookup (read at edge %0d) while thread 6's load of %h waited for a free entry (%s)",
                                 fresh, accepted_edge[missed], fresh_read, waiting, edge_text(waiter)));
          end
        end
      end
      if (accepted_edge.exists(missed) && accepted_edge.exists(waiter) && !u_l2.ar_count.exists(longint'(waiting))
          && load_outstanding(waiter)) begin
        control.reached("no_entry_order: new miss while a load waits for a free entry");
      end
      foreach (held[i]) begin
        u_l2.held_lines[longint'(held[i])] = 0;
      end
      wait_quiet(1000, 5);
    end
    phase($sformatf("no_entry_order: %0d new misses read within 6 edges of acceptance", fast));
    if (!case_stopped()) control.require_case("no_entry_order: new miss while a load waits for a free entry");
  endtask

  // The miss table is full of held reads of threads 4 to 7, with thread 2 in
  // place of thread 6 when thread 6 waits. A load of thread 0, 3 or 6 waits
  // for a free entry behind none to three loads of its thread that joined
  // held fills, so that it waits in each place of its thread's load buffer,
  // and no other load waits for an entry. One held read is released, and a
  // miss of thread 1 to a new line is accepted 0 to 11 cycles after that
  // fill's bubble. The release moves by a cycle from
  // trial to trial, so that it meets each phase of the 16-cycle tick on which
  // waiting loads are tried again. The freed entry must go to an access that
  // was already waiting: the waiting load, or the new miss once it has been
  // refused and waits too. A new miss read within 6 edges of its acceptance
  // allocated at its first lookup, which breaks the rule if the waiting load
  // was not read before it. The waiting and new lines are held as well, so
  // exactly one of them is read until the other held reads go.
  task automatic no_entry_handover();
    int waiter_threads[3];
    int trials;
    int raced;
    waiter_threads = '{0, 3, 6};
    trials = 0;
    raced = 0;
    foreach (waiter_threads[w]) begin
      for (int place = 0; place < 4 && !case_stopped(); place++) begin
        for (int offset = 0; offset < 12 && !case_stopped(); offset++) begin
          logic [39:0] held[$];
          logic [39:0] waiting;
          logic [39:0] fresh;
          longint unsigned pending;
          int thread;
          int reads_before;
          int waiter;
          int missed;
          int last;
          thread = waiter_threads[w];
          if (trials > 0) begin
            fresh_trial("no_entry_handover");
          end
          trials++;
          phase($sformatf("no_entry_handover: thread %0d's load waits in place %0d, new miss %0d cycles after the bubble",
                          thread, place, offset));

          // Fill the table with held reads of other threads
          for (int i = 0; i < MISS_ENTRIES; i++) begin
            held.push_back(control.fresh_line(100 + i));
            u_l2.held_lines[longint'(held[i])] = 1;
            last = load(i % 2, 4 + i % 4 == thread ? 2 : 4 + i % 4, 3, held[i], edge_number + 1 + longint'(i / 2));
          end
          wait_accepted(last, 200);
          cycles(20);

          // Join held fills, then miss on a new line
          for (int k = 0; k < place; k++) begin
            void'(load(k % 2, thread, 3, held[1 + k] + 40'(8 * (k + 1)), edge_number + 1));
            cycles(2);
          end
          waiting = control.fresh_line(120);
          held.push_back(waiting);
          u_l2.held_lines[longint'(waiting)] = 1;
          waiter = load(place % 2, thread, 3, waiting, edge_number + 1);
          cycles(20);
          if (u_l2.reads_outstanding() != MISS_ENTRIES || u_l2.ar_count.exists(longint'(waiting))
              || !accepted_edge.exists(waiter)) begin
            case_error($sformatf("no_entry_handover: %0d reads outstanding, expected %0d, and thread %0d's load of %h %s",
                                 u_l2.reads_outstanding(), MISS_ENTRIES, thread, waiting,
                                 u_l2.ar_count.exists(longint'(waiting)) ? "read" : edge_text(waiter)));
          end

          // Free one entry and offer a new miss around the free
          cycles((trials - 1) % 16);
          reads_before = u_l2.reads_total;
          release_after(held[0], edge_number);
          wait_bubble(held[0], pending);
          fresh = control.fresh_line(121);
          held.push_back(fresh);
          u_l2.held_lines[longint'(fresh)] = 1;
          missed = load(offset % 2, 1, 3, fresh, pending + longint'(offset));
          cycles(40);

          // Check which access took the freed entry
          if (!accepted_edge.exists(missed)) begin
            case_error($sformatf("no_entry_handover: new miss to %h not accepted", fresh));
          end else if (u_l2.ar_count.exists(longint'(fresh))
                       && u_l2.ar_edge[longint'(fresh)] <= accepted_edge[missed] + 6
                       && (!u_l2.ar_count.exists(longint'(waiting))
                           || u_l2.ar_edge[longint'(waiting)] > u_l2.ar_edge[longint'(fresh)])) begin
            case_error($sformatf("no_entry_handover: thread 1's new miss to %h, accepted at edge %0d, allocated at its first lookup (read at edge %0d) while thread %0d's load of %h waited for a free entry in place %0d (%s)",
                                 fresh, accepted_edge[missed], u_l2.ar_edge[longint'(fresh)], thread, waiting,
                                 place, edge_text(waiter)));
          end else if (u_l2.reads_total - reads_before != 1
                       || u_l2.ar_count.exists(longint'(waiting)) == u_l2.ar_count.exists(longint'(fresh))) begin
            case_error($sformatf("no_entry_handover: %0d reads after one entry was freed (waiting line %h %s, new line %h %s), expected one of the two",
                                 u_l2.reads_total - reads_before, waiting,
                                 u_l2.ar_count.exists(longint'(waiting)) ? "read" : "not read", fresh,
                                 u_l2.ar_count.exists(longint'(fresh)) ? "read" : "not read"));
          end else begin
            phase($sformatf("  new miss accepted at edge %0d; freed entry read for the %s line at edge %0d",
                            accepted_edge[missed], u_l2.ar_count.exists(longint'(waiting)) ? "waiting" : "new",
                            u_l2.ar_count.exists(longint'(waiting)) ? u_l2.ar_edge[longint'(waiting)]
                                                                   : u_l2.ar_edge[longint'(fresh)]));
          end
          if (accepted_edge.exists(missed)
              && (!u_l2.ar_count.exists(longint'(waiting)) || u_l2.ar_edge[longint'(waiting)] > accepted_edge[missed])) begin
            raced++;
            control.reached($sformatf("no_entry_handover: new miss while the load in place %0d waits for a free entry", place));
          end

          foreach (held[i]) begin
            u_l2.held_lines[longint'(held[i])] = 0;
          end
          wait_quiet(1000, 5);
        end
      end
    end
    phase($sformatf("no_entry_handover: %0d of %0d new misses accepted before the waiting load's read", raced, trials));
    for (int place = 0; place < 4 && !case_stopped(); place++) begin
      control.require_case($sformatf("no_entry_handover: new miss while the load in place %0d waits for a free entry", place));
    end
  endtask

  // Miss-mix counters. With loads alone no store-buffer cause lowers ready,
  // so both readys are low only for a fill's bubble, one cycle a fill, or
  // while the wait queue holds a load. Both-low cycles beyond the fills
  // whose last beat has arrived are wait-queue cycles.
  localparam logic [7:0] MIX_STREAM_THREADS = 8'hC0;

  bit              mix_counting = 0;
  int              mix_hit_accepted = 0;
  int              mix_stream_accepted = 0;
  int              mix_both_low = 0;
  int              mix_one_low = 0;
  int              mix_fills = 0;
  int              mix_excess = 0;
  longint unsigned mix_first_excess = 0;
  int              mix_over_limit = 0;
  int              mix_limit = 0;

  always @(posedge clk) begin
    if (mix_counting && !u_scoreboard.in_reset) begin
      if (rvalid === 1'b1 && rready === 1'b1 && rlast === 1'b1) begin
        mix_fills++;
      end
      if (req0_ready === 1'b0 && req1_ready === 1'b0) begin
        mix_both_low++;
      end else if (req0_ready !== req1_ready) begin
        mix_one_low++;
      end
      if (req0_valid === 1'b1 && req0_ready === 1'b1) begin
        if (MIX_STREAM_THREADS[req0_thread]) begin
          mix_stream_accepted++;
        end else begin
          mix_hit_accepted++;
        end
      end
      if (req1_valid === 1'b1 && req1_ready === 1'b1) begin
        if (MIX_STREAM_THREADS[req1_thread]) begin
          mix_stream_accepted++;
        end else begin
          mix_hit_accepted++;
        end
      end
      if (mix_both_low - mix_fills > mix_excess) begin
        if (mix_excess == 0) begin
          mix_first_excess = edge_number;
        end
        mix_excess = mix_both_low - mix_fills;
      end
      if (mix_limit > 0) begin
        for (int t = 0; t < THREADS; t++) begin
          if (loads_outstanding(t) > mix_limit) begin
            mix_over_limit++;
          end
        end
      end
    end
  end

  // One scheduler setting of the miss mix: 200 cycles to settle, then a
  // measured window, then drain
  task automatic miss_mix_window(int limit, string name, output int figure, output int excess);
    miss_mix_generator mix;
    int              window;
    int              hit_start;
    int              stream_start;
    int              both_start;
    int              fills_start;
    int              one_start;
    window = 3000;
    u_l2.read_delay_min = 20;
    u_l2.read_delay_max = 30;
    mix = new();
    mix.limit = limit;
    mix.stream_mask = MIX_STREAM_THREADS;
    generator[0] = mix;
    generator[1] = mix;
    mix_hit_accepted = 0;
    mix_stream_accepted = 0;
    mix_both_low = 0;
    mix_one_low = 0;
    mix_fills = 0;
    mix_excess = 0;
    mix_over_limit = 0;
    mix_limit = limit;
    mix_counting = 1;
    phase($sformatf("miss_mix %s: threads 6 and 7 stream misses, threads 0 to 5 hit", name));
    stream(1);
    cycles(200);
    hit_start = mix_hit_accepted;
    stream_start = mix_stream_accepted;
    both_start = mix_both_low;
    fills_start = mix_fills;
    one_start = mix_one_low;
    cycles(window);
    stream(0);
    figure = (mix_hit_accepted - hit_start) * 1000 / window;
    phase($sformatf("miss_mix %s: window of %0d cycles: %0d hit and %0d streaming requests accepted, %0d fills, both readys low %0d cycles, one ready low %0d",
                    name, window, mix_hit_accepted - hit_start, mix_stream_accepted - stream_start,
                    mix_fills - fills_start, mix_both_low - both_start, mix_one_low - one_start));
    wait_quiet(3000, 20);
    mix_counting = 0;
    excess = mix_excess;
    phase($sformatf("miss_mix %s: %0d both-low cycles beyond the fills in the whole run%s; %0d picks passed over, %0d for want of a tag",
                    name, excess, excess > 0 ? $sformatf(", first at edge %0d", mix_first_excess) : "",
                    mix.passed_over, mix.tag_waits));
    generator[0] = new(0);
    generator[1] = new(1);
    l2_fast();
  endtask

  // Two threads stream loads to absent lines while six hit, with the
  // scheduler keeping each thread at four loads outstanding or not. Under
  // the limit no load can find its thread's four load-buffer entries in
  // use, so the wait queue stays empty and ready never falls for it.
  task automatic miss_mix();
    miss_mix_generator layout;
    int limited;
    int unlimited;
    int excess;
    layout = new();
    phase("miss_mix: load the resident region, all four ways of sets 0 to 63");
    for (int i = 0; i < layout.hit_sets * layout.hit_ways; i++) begin
      void'(load(i % 2, (i / 2) % THREADS, 3, layout.hit_line(i) + 40'(8 * (i % 8))));
    end
    wait_quiet(8000, 20);

    miss_mix_window(4, "at most four loads a thread", limited, excess);
    $display("FIGURE miss_mix_hit_accesses_per_kcycle_limited %0d", limited);
    if (excess > 0) begin
      case_error($sformatf("miss_mix: with at most four loads outstanding a thread, both readys were low %0d cycles beyond the fill bubbles, first at edge %0d",
                           excess, mix_first_excess));
    end
    if (mix_over_limit > 0) begin
      case_error($sformatf("miss_mix: the scheduler let a thread past four loads outstanding in %0d thread-cycles",
                           mix_over_limit));
    end

    miss_mix_window(0, "without a limit", unlimited, excess);
    $display("FIGURE miss_mix_hit_accesses_per_kcycle_unlimited %0d", unlimited);
    if (excess > 0) begin
      control.reached("miss_mix: wait queue holding both ports without the limit");
    end
    if (!case_stopped()) control.require_case("miss_mix: wait queue holding both ports without the limit");
  endtask

  // Track the last edge with a transfer on any port
  localparam int STALL_EDGES = 300;

  bit              stall_watch = 0;
  longint unsigned transfer_edge = 0;

  always @(posedge clk) begin
    if (stall_watch && ((req0_valid === 1'b1 && req0_ready === 1'b1) || (req1_valid === 1'b1 && req1_ready === 1'b1)
        || ret0_valid === 1'b1 || ret1_valid === 1'b1 || (arvalid === 1'b1 && arready === 1'b1)
        || (rvalid === 1'b1 && rready === 1'b1) || (awvalid === 1'b1 && awready === 1'b1)
        || (wvalid === 1'b1 && wready === 1'b1) || (bvalid === 1'b1 && bready === 1'b1))) begin
      transfer_edge = edge_number;
    end
  end

  function automatic bit stalled_now();
    return edge_number >= transfer_edge + STALL_EDGES && !quiet();
  endfunction

  // Offer the generators' traffic for a number of edges, if any, then drain.
  // A unit that makes no transfer on any port for STALL_EDGES edges while
  // work is left has stopped, and the case fails at once instead of at the
  // watchdog.
  task automatic traffic_until_stall(string name, int length, output bit stalled);
    longint unsigned start;
    int accepted_start;
    int returned_start;
    start = edge_number;
    accepted_start = u_scoreboard.accepted[0] + u_scoreboard.accepted[1];
    returned_start = reference.loads_returned;
    transfer_edge = edge_number;
    stall_watch = 1;
    stalled = 0;
    stream(length > 0);
    while (edge_number < start + longint'(length) && !stalled) begin
      @(posedge clk);
      stalled = stalled_now();
      if ((edge_number - start) % 500 == 0) begin
        phase($sformatf("%s: %0d edges, %0d requests accepted, %0d loads returned, %0d outstanding", name,
                        edge_number - start, u_scoreboard.accepted[0] + u_scoreboard.accepted[1] - accepted_start,
                        reference.loads_returned - returned_start, reference.outstanding_loads()));
      end
    end
    stream(0);
    while (!quiet() && !stalled) begin
      @(posedge clk);
      stalled = stalled_now();
    end
    stall_watch = 0;
    if (stalled) begin
      string counts;
      counts = "";
      for (int t = 0; t < THREADS; t++) begin
        counts = {counts, $sformatf(" %0d", reference.outstanding_loads_of(t))};
      end
      case_error($sformatf("%s: the unit stopped: no transfer on any port for %0d edges since edge %0d, %0d loads outstanding (by thread:%s), readys %b %b, L2 reads %0d and writes %0d outstanding",
                           name, edge_number - transfer_edge, transfer_edge, reference.outstanding_loads(), counts,
                           req0_ready, req1_ready, u_l2.reads_outstanding(), u_l2.writes_outstanding()));
    end else begin
      phase($sformatf("%s: drained at edge %0d, %0d requests accepted and %0d loads returned in all", name,
                      edge_number, u_scoreboard.accepted[0] + u_scoreboard.accepted[1] - accepted_start,
                      reference.loads_returned - returned_start));
    end
  endtask

  // Loads of many lines of one set, under the four-load rule. Fills of the
  // set hold both of its tag words until their woken loads have replayed,
  // and every other miss to the set is refused until then, so a woken load
  // must not be passed over for ever by refused loads of its thread. The
  // first input builds that state: threads 4 and 6 join the two fills with
  // their fourth loads, behind three refused ones. The second input is
  // random traffic of eight threads on twelve lines of a set, and the third
  // adds one thread's stores to the set, which fill the store buffer if the
  // set stops.
  task automatic woken_load_starved();
    for (int input_index = 0; input_index < 3 && !case_stopped(); input_index++) begin
      set_load_generator traffic;
      logic [39:0] lines[$];
      bit stalled;
      int set;
      if (input_index > 0) begin
        fresh_trial("woken_load_starved");
      end
      set = 20 + 40 * input_index;
      for (int k = 0; k < (input_index == 2 ? 8 : 12); k++) begin
        lines.push_back(control.fresh_line(set));
      end
      u_l2.read_delay_min = 20;
      u_l2.read_delay_max = 20;

      if (input_index == 0) begin
        int last;
        phase($sformatf("woken_load_starved: threads 4 and 6 join the two fills of set %0d behind three refused loads each", set));

        // Take both tag words of the set with two held fills
        u_l2.held_lines[line_of(lines[0])] = 1;
        u_l2.held_lines[line_of(lines[1])] = 1;
        void'(load(0, 0, 3, lines[0], edge_number + 1));
        void'(load(1, 1, 3, lines[1], edge_number + 1));
        wait_read(lines[0]);
        wait_read(lines[1]);

        // Queue refused loads of the other ten lines, then the two joining loads
        for (int t = 0; t < THREADS; t++) begin
          int count;
          count = (t == 0 || t == 1 || t == 4 || t == 6) ? 3 : 4;
          for (int k = 0; k < count; k++) begin
            void'(load(t % 2, t, 3, lines[2 + (t + 3 * k) % 10] + 40'(8 * k), edge_number + 1));
          end
        end
        void'(load(0, 4, 3, lines[0] + 40'd24, edge_number + 1));
        last = load(0, 6, 3, lines[1] + 40'd24, edge_number + 1);
        wait_accepted(last, 200);
        cycles(20);
        if (u_l2.reads_outstanding() != 2) begin
          case_error($sformatf("woken_load_starved: %0d reads outstanding with both tag words of set %0d taken, expected two",
                               u_l2.reads_outstanding(), set));
        end
        u_l2.held_lines.delete();
        traffic_until_stall("woken_load_starved", 0, stalled);
      end else begin
        // Offer random traffic on the set
        traffic = new();
        traffic.idle_percent = 30;
        traffic.lines = lines;
        if (input_index == 1) begin
          phase($sformatf("woken_load_starved: eight threads load twelve lines of set %0d, fills 20 cycles after AR", set));
        end else begin
          phase($sformatf("woken_load_starved: thread 0 stores to a line of set %0d, threads 1 to 7 load eight others, fills 5 to 80 cycles after AR",
                          set));
          traffic.thread_mask = 8'hFE;
          traffic.store_thread = 0;
          traffic.store_line = control.fresh_line(set);
          traffic.store_percent = 15;
          u_l2.read_delay_min = 5;
          u_l2.read_delay_max = 80;
        end
        generator[0] = traffic;
        generator[1] = traffic;
        traffic_until_stall("woken_load_starved", 800, stalled);
        generator[0] = new(0);
        generator[1] = new(1);
      end
      l2_fast();
    end
  endtask

  // Thread 0's loads of lines P and Q leave load-buffer entries 0 and 1 with
  // miss entries 0 and 1 as their last fill waits. Then its load of Y takes
  // miss entry 0, and its next load waits in load-buffer entry 1 without a
  // fill wait: behind the load of Y for Y's word 1, or for its quota for a
  // line Z. Thread 1's miss to X takes miss entry 1, and X's read fails. The
  // waiting load never waited for X, so it returns its own line's data.
  task automatic error_stale_fill();
    for (int variant = 0; variant < 2 && !case_stopped(); variant++) begin
      logic [39:0] p;
      logic [39:0] q;
      logic [39:0] x;
      logic [39:0] y;
      logic [39:0] waited;
      string       reason;
      longint unsigned base;
      longint unsigned at;
      int older;
      int waiting;
      int failed;
      int first[2];
      if (variant > 0) begin
        fresh_trial("error_stale_fill");
      end
      p = control.fresh_line(10 + variant);
      q = control.fresh_line(12 + variant);
      y = control.fresh_line(14 + variant);
      x = control.fresh_line(16 + variant);
      if (variant == 0) begin
        waited = y + 40'd8;
        reason = "behind the older load of Y";
      end else begin
        waited = control.fresh_line(18 + variant) + 40'd8;
        reason = "for its quota of one entry";
      end
      phase($sformatf("error_stale_fill: thread 0's second load waits %s while thread 1's read of %h fails", reason, x));

      // Leave entries 0 and 1 with the fill waits of P and Q
      u_l2.read_delay_min = 6;
      u_l2.read_delay_max = 6;
      base = edge_number + 2;
      first[0] = load(0, 0, 3, p, base - 1);
      first[1] = load(1, 0, 3, q, base - 1);
      wait_quiet(400, 2);
      at = base + 75;
      if (variant == 1) begin
        repeat (4) @(posedge pclk);
        set_quota(0, 1);
        at = edge_number + 1;
      end

      // Hold Y, and fail X's read after 10 cycles
      u_l2.read_delay_min = 10;
      u_l2.read_delay_max = 10;
      u_l2.error_beat = 0;
      u_l2.held_lines[line_of(y)] = 1;
      u_l2.read_error_lines[line_of(x)] = 1;
      older = load(0, 0, 3, y, at);
      waiting = load(0, 0, 3, waited, at + 1);
      failed = load(1, 1, 3, x, at + 2);
      release_after(y, at + 64);
      wait_quiet(600, 2);
      phase($sformatf("  P, Q, Y and X read by entries %0d, %0d, %0d and %0d; Y's loads %s and %s; X's load %s",
                      u_l2.ar_id[line_of(p)], u_l2.ar_id[line_of(q)], u_l2.ar_id[line_of(y)], u_l2.ar_id[line_of(x)],
                      edge_text(older), edge_text(waiting), edge_text(failed)));
      if (u_l2.ar_id[line_of(q)] == 1 && u_l2.ar_id[line_of(x)] == 1 && u_l2.ar_id[line_of(y)] == 0
          && accepted_in_order(first[0], first[1]) && accepted_edge.exists(older) && accepted_edge.exists(waiting)
          && accepted_edge.exists(failed) && accepted_edge[older] + 1 == accepted_edge[waiting]
          && accepted_edge[waiting] + 1 == accepted_edge[failed]) begin
        control.reached($sformatf("error_stale_fill: variant %0d with the planned entries and edges", variant));
      end
      expect_value("error_stale_fill", older, l2_word(y), "Y's word 0, read after the failed fill of X");
      expect_value("error_stale_fill", failed, 64'h0, "zero after the failed fill, since thread 1 has no buffered store");
      expect_value("error_stale_fill", waiting, l2_word(waited),
                   $sformatf("the L2's word, since the load waited %s and not for the failed fill of X", reason));
      if (variant == 1) begin
        set_quota(0, MISS_ENTRIES);
      end
      l2_fast();
    end
    for (int variant = 0; variant < 2; variant++) begin
      if (!case_stopped()) control.require_case($sformatf("error_stale_fill: variant %0d with the planned entries and edges", variant));
    end
  endtask

  // Record the edges at which a replay took port 0's slot while port 1 was ready
  bit replay_slot_watch = 0;
  bit replay_slot_edge[longint unsigned];

  always @(posedge clk) begin
    if (replay_slot_watch && req0_ready === 1'b0 && req1_ready === 1'b1) begin
      replay_slot_edge[edge_number] = 1;
    end
  end

  // Set s holds four lines. Threads 1 to 6 load word w of a line X of the
  // set, whose read fails, each behind three loads of its own that wait for
  // fills of lines G0 to G2 in other sets. Those fills end just before X's,
  // so the loads woken by the failed fill replay late, after thread 7 has
  // read X again and X is back in a way of the set. Thread 0 then loads word
  // w on port 1 as fast as the four-load rule lets it, beside those replays.
  // A woken load takes all its bytes from forwarding, so a hit of the same
  // word beside it must still read X's own way. The failed read returns
  // random data, so that no way holds X's word from the failed fill.
  task automatic error_shared_read();
    int beside;
    beside = 0;
    for (int trial = 0; trial < 6 && !case_stopped(); trial++) begin
      set_load_generator scheduler;
      logic [39:0] resident[4];
      logic [39:0] held[3];
      logic [39:0] x;
      logic [63:0] expected;
      longint unsigned pending;
      longint unsigned refilled;
      int woken[$];
      int hits[$];
      int set;
      int word;
      int wrong;
      int again;
      if (trial > 0) begin
        fresh_trial("error_shared_read");
      end
      set = 70 + trial;
      word = (3 * trial) % 8;
      phase($sformatf("error_shared_read: trial %0d, four lines of set %0d resident, word %0d", trial, set, word));
      for (int k = 0; k < 4; k++) begin
        resident[k] = control.fresh_line(set);
        void'(load(k % 2, 7, 3, resident[k] + 40'(8 * word)));
        wait_quiet(300, 2);
      end

      // Load the held lines, then X, into load-buffer entries 0 to 3
      x = control.fresh_line(set);
      expected = l2_word(x + 40'(8 * word));
      u_l2.read_delay_min = 1;
      u_l2.read_delay_max = 1;
      u_l2.read_error_lines[line_of(x)] = 1;
      u_l2.error_data_random = 1;
      u_l2.held_lines[line_of(x)] = 1;
      for (int k = 0; k < 3; k++) begin
        held[k] = control.fresh_line(set + 10 + k);
        u_l2.held_lines[line_of(held[k])] = 1;
        for (int t = 1; t < 7; t++) begin
          void'(load(t % 2, t, 3, held[k] + 40'(8 * t), edge_number + 1));
        end
      end
      for (int t = 1; t < 7; t++) begin
        woken.push_back(load(t % 2, t, 3, x + 40'(8 * word), edge_number + 1));
      end
      wait_accepted(woken[woken.size() - 1], 200);
      cycles(10);

      // End the fills of G0 to G2 back to back, then the failed fill of X
      for (int k = 0; k < 3; k++) begin
        release_after(held[k], edge_number + longint'(k == 0 ? 0 : 4));
      end
      release_after(x, edge_number + 4);
      wait_bubble(x, pending);

      // Read X again for thread 7, then start thread 0 after the new fill's last beat
      again = load(1, 7, 3, x + 40'(8 * ((word + 1) % 8)), edge_number + 1);
      for (int waited = 0; !(u_l2.ar_count[line_of(x)] == 2 && u_l2.beats_seen[line_of(x)] == 4); waited++) begin
        if (waited > 200) begin
          case_error($sformatf("error_shared_read: no second read of %h within 200 edges of the failed fill (%s)",
                               x, edge_text(again)));
          break;
        end
        @(posedge clk);
      end
      refilled = edge_number;
      @(posedge clk);
      scheduler = new();
      scheduler.lines.push_back(x);
      scheduler.thread_mask = 8'h01;
      scheduler.port_mask = 2;
      scheduler.word = word;
      generator[0] = scheduler;
      generator[1] = scheduler;
      replay_slot_edge.delete();
      replay_slot_watch = 1;
      stream(1);
      cycles(30);
      stream(0);
      wait_quiet(600, 2);
      replay_slot_watch = 0;
      generator[0] = new(0);
      generator[1] = new(1);

      // Check thread 0's loads for X's word and the woken loads for zero
      wrong = 0;
      foreach (scheduler.offered[i]) begin
        string reason;
        int id;
        id = scheduler.offered[i].id;
        control.sent[id] = scheduler.offered[i];
        hits.push_back(id);
        if (accepted_edge.exists(id) && replay_slot_edge.exists(accepted_edge[id])) begin
          beside++;
          control.reached("error_shared_read: thread 0's load accepted beside a replay in port 0's slot");
        end
        reason = "X's word, since the load was accepted after X was read again";
        if (has_returned(id) && control.returned(id) !== expected) begin
          wrong++;
          for (int k = 0; k < 4; k++) begin
            if (control.returned(id) === l2_word(resident[k] + 40'(8 * word))) begin
              reason = $sformatf("%s; it returned the word of resident line %h", reason, resident[k]);
            end
          end
          if (replay_slot_edge.exists(accepted_edge[id])) begin
            reason = $sformatf("%s; it was accepted beside a replay in port 0's slot", reason);
          end
        end
        expect_value("error_shared_read", id, expected, reason);
      end
      foreach (woken[i]) begin
        expect_value("error_shared_read", woken[i], 64'h0, "zero after the failed fill, since no older store of the thread is buffered");
      end
      expect_value("error_shared_read", again, l2_word(x + 40'(8 * ((word + 1) % 8))), "the L2's data from the second read");
      phase($sformatf("  failed fill's bubble at edge %0d, second fill's last beat at edge %0d; %0d of thread 0's %0d loads wrong",
                      pending, refilled, wrong, hits.size()));
      l2_fast();
    end
    phase($sformatf("error_shared_read: %0d of thread 0's loads accepted beside a replay in port 0's slot", beside));
    if (!case_stopped()) control.require_case("error_shared_read: thread 0's load accepted beside a replay in port 0's slot");
  endtask

  task automatic run_hazard();
    string names[$];
    void'($value$plusargs("case=%s", hazard_case));
    error_limit = 40;
    names = '{"order_fail_ahead", "order_same_cycle", "order_store_behind", "order_record_clear",
              "order_drain_ahead", "error_rejoin_load", "error_rejoin_store", "error_store_unmapped",
              "error_store_live", "parked_load", "parked_load_tick", "queued_load_store",
              "discard_behind_lookup", "victim_reload_after_write", "spoiled_readout", "no_entry_order",
              "no_entry_handover", "miss_mix", "error_forward_store", "woken_load_starved",
              "error_stale_fill", "error_shared_read", "apb_core_pulse"};
    if (hazard_case != "") begin
      bit known;
      known = 0;
      foreach (names[i]) begin
        known = known || names[i] == hazard_case;
      end
      if (!known) begin
        bench_error($sformatf("unknown case %s", hazard_case));
        return;
      end
    end
    foreach (names[i]) begin
      if (!case_selected(names[i])) begin
        continue;
      end
      fresh_unit(names[i]);
      case (names[i])
        "order_fail_ahead":     order_fail_ahead();
        "order_same_cycle":     order_same_cycle();
        "order_store_behind":   order_store_behind();
        "order_record_clear":   order_record_clear();
        "order_drain_ahead":    order_drain_ahead();
        "error_rejoin_load":    error_rejoin_load();
        "error_rejoin_store":   error_rejoin_store();
        "error_store_unmapped": error_store_unmapped();
        "error_store_live":     error_store_live();
        "parked_load":          parked_load();
        "parked_load_tick":     parked_load_tick();
        "queued_load_store":    queued_load_store();
        "discard_behind_lookup": discard_behind_lookup();
        "victim_reload_after_write": victim_reload_after_write();
        "spoiled_readout":      spoiled_readout();
        "no_entry_order":       no_entry_order();
        "no_entry_handover":    no_entry_handover();
        "miss_mix":             miss_mix();
        "error_forward_store":  error_forward_store();
        "woken_load_starved":   woken_load_starved();
        "error_stale_fill":     error_stale_fill();
        "error_shared_read":    error_shared_read();
        default:                apb_core_pulse();
      endcase
      phase($sformatf("case %s: %0d errors", names[i], case_errors));
    end
    fresh_unit("end");
  endtask

  // Background quota changes for the random run
  bit quota_changes = 0;
  bit quota_pause = 0;
  bit quota_paused = 0;

  task automatic change_quotas();
    while (quota_changes) begin
      int thread;
      if (quota_pause) begin
        quota_paused = 1;
        @(posedge pclk);
        continue;
      end
      quota_paused = 0;
      thread = random.below(THREADS);
      if (random.percent(10)) begin
        bit error;
        u_apb.write_register(8'(4 * thread), 32'(MISS_ENTRIES + 1 + random.below(40)), error);
        if (!error) begin
          bench_error("out-of-range quota write completed without PSLVERR");
        end
      end else begin
        apb_write(8'(4 * thread), 32'(random.range(1, MISS_ENTRIES)), 0);
      end
      repeat (random.range(5, 40)) @(posedge pclk);
    end
    quota_paused = 1;
  endtask

  task automatic pause_quotas();
    quota_pause = 1;
    while (!quota_paused) begin
      @(posedge pclk);
    end
  endtask

  // Long random mix
  task automatic run_random();
    logic [39:0] base;
    base = 40'h5C_0000_0000;
    phase("warm-up");
    warm(base, 64);
    quota_changes = 1;
    fork
      change_quotas();
    join_none
    for (int round = 0; round < 16; round++) begin
      foreach (generator[p]) begin
        generator[p] = new(p);
        generator[p].thread_mask = random.percent(30) ? random.range(1, 255) : 8'hFF;
        generator[p].load_percent = random.range(40, 90);
        generator[p].idle_percent = random.range(0, 60);
        generator[p].size_weight = '{random.range(0, 3), random.range(0, 3), random.range(0, 3), random.range(1, 3)};
        if (random.percent(50)) begin
          generator[p].region_base = base;
          generator[p].region_lines = random.range(16, 600);
        end else begin
          generator[p].strided = 1;
          generator[p].region_base = base + 40'(64 * random.below(128));
          generator[p].stride = 40'h2000;
          generator[p].region_lines = random.range(3, 12);
        end
        if (random.percent(25)) begin
          generator[p].fixed_bank = random.below(8);
        end
      end
      u_driver0.withdraw_percent = random.percent(50) ? 10 : 0;
      u_driver1.withdraw_percent = random.percent(50) ? 10 : 0;
      u_l2.ar_ready_percent = random.range(40, 100);
      u_l2.aw_ready_percent = random.range(40, 100);
      u_l2.w_ready_percent = random.range(40, 100);
      u_l2.read_delay_min = random.range(1, 10);
      u_l2.read_delay_max = u_l2.read_delay_min + random.range(0, 50);
      u_l2.write_delay_min = random.range(1, 10);
      u_l2.write_delay_max = u_l2.write_delay_min + random.range(0, 80);
      u_l2.beat_gap_percent = random.range(0, 40);
      u_l2.interleave = random.percent(60);
      phase($sformatf("round %0d: loads %0d%%/%0d%%, idle %0d%%/%0d%%, read delay %0d..%0d",
                      round, generator[0].load_percent, generator[1].load_percent,
                      generator[0].idle_percent, generator[1].idle_percent,
                      u_l2.read_delay_min, u_l2.read_delay_max));
      stream(1);
      cycles(1500);
      if (round == 3) begin
        phase("pclk reset in mid-traffic");
        pause_quotas();
        #1.9ns;
        presetn = 1'b0;
        repeat (4) @(posedge pclk);
        #4.4ns;
        presetn = 1'b1;
        repeat (3) @(posedge pclk);
        quota_pause = 0;
      end
      if (round == 9) begin
        phase("clk reset in mid-traffic");
        pause_quotas();
        core_reset_assert();
        cycles(30);
        core_reset_release(0);
        repeat (4) @(posedge pclk);
        quota_pause = 0;
      end
      if (round % 2 == 1) begin
        stream(0);
        wait_quiet(5000, 10);
      end
    end
    stream(0);
    pause_quotas();
    quota_changes = 0;
    for (int t = 0; t < THREADS; t++) begin
      set_quota(t, MISS_ENTRIES);
    end
    u_driver0.withdraw_percent = 0;
    u_driver1.withdraw_percent = 0;
    l2_fast();
  endtask

  // Load every word of each line, a few lines at a time
  task automatic read_back(longint unsigned lines[$]);
    foreach (lines[i]) begin
      for (int word = 0; word < 8; word++) begin
        void'(load(word % 2, (i + word) % THREADS, 3, 40'(lines[i]) + 40'(8 * word)));
      end
      if (i % 8 == 7) begin
        wait_quiet(3000, 0);
      end
    end
    wait_quiet(3000, 2);
  endtask

  // Read beats that name no read the unit awaits, in mid-traffic
  task automatic run_stray();
    longint unsigned stale_lines[int];
    longint unsigned resident[$];
    longint unsigned others[$];
    int              sets[$];
    int              stale_left;
    int              backlog_peak;
    int              dropped;
    set_range_generator traffic[2];

    // Lose twelve issued reads to a clk reset, which leaves their entries idle
    // with an AR sent and no beat in
    phase("stray: twelve reads outstanding and held, then a clk reset under them");
    u_l2.entries = MISS_ENTRIES;
    u_l2.hold_reads = 1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      void'(load(i % 2, i % THREADS, 3, control.fresh_line(20 + i), edge_number + 1 + longint'(i / 2)));
    end
    for (int waited = 0; waited < 400 && u_l2.reads_outstanding() < MISS_ENTRIES; waited++) begin
      @(posedge clk);
    end
    if (u_l2.reads_outstanding() != MISS_ENTRIES) begin
      bench_error($sformatf("%0d of %0d reads outstanding before the reset", u_l2.reads_outstanding(), MISS_ENTRIES));
    end
    foreach (u_l2.reads[i]) begin
      stale_lines[u_l2.reads[i].id] = u_l2.reads[i].line;
      u_l2.stale_ids.push_back(u_l2.reads[i].id);
    end
    core_reset_assert();
    cycles(3);
    u_l2.hold_reads = 0;
    core_reset_release(0);
    cycles(3);

    // Fill set 0, which a beat with an unknown ID would write, and the lost
    // reads' sets, which their idle entries would write. One set at a time
    // leaves most of those entries unused.
    phase("fill all four ways of set 0 and of the twelve sets of the lost reads");
    sets.push_back(0);
    foreach (stale_lines[id]) begin
      sets.push_back(int'(stale_lines[id][12:6]));
    end
    foreach (sets[k]) begin
      logic [39:0] lines[4];
      for (int way = 0; way < 4; way++) begin
        lines[way] = control.fresh_line(sets[k]);
        resident.push_back(longint'(lines[way]));
        void'(load(way % 2, (k + way) % THREADS, 3, lines[way] + 40'(8 * way), edge_number + 1));
      end
      wait_quiet(800, 2);
      void'(store(0, k % THREADS, 3, lines[0] + 40'd8, random_data(), edge_number + 1));
      void'(store(1, (k + 1) % THREADS, 2, lines[2] + 40'd20, random_data(), edge_number + 1));
    end
    wait_quiet(800, 10);
    stale_left = 0;
    foreach (stale_lines[id]) begin
      stale_left += !u_l2.ids_since_reset[id];
    end

    phase($sformatf("stray beats of every ID while only hits run, %0d entries still idle since the reset",
                    stale_left));
    // Change the L2 settings between edges, away from the L2's own sampling
    @(negedge clk);
    u_l2.stray_unknown = 1;
    u_l2.stray_idle = 1;
    u_l2.unit_idle = 1;
    u_l2.stray_percent = 50;
    @(posedge clk);
    for (int i = 0; i < 240; i++) begin
      int port;
      port = random.below(2);
      if (random.percent(60) && port_queue[port].items.size() < 2) begin
        void'(load(port, random.below(THREADS), random.below(4),
                   40'(resident[random.below(resident.size())]) + 40'(random.below(64))));
      end
      @(posedge clk);
    end
    @(negedge clk);
    u_l2.stray_percent = 0;
    u_l2.unit_idle = 0;
    wait_quiet(800, 5);
    read_back(resident);

    phase("traffic on sets 64 to 127 with unknown IDs and beats after the fourth");
    foreach (traffic[p]) begin
      traffic[p] = new(p, 64, 64, 6);
      traffic[p].region_base = {27'h55000, 13'd0};
      traffic[p].load_percent = 65;
      traffic[p].idle_percent = 15;
      generator[p] = traffic[p];
    end
    @(negedge clk);
    u_l2.interleave = 1;
    u_l2.read_delay_min = 3;
    u_l2.read_delay_max = 30;
    u_l2.beat_gap_percent = 20;
    u_l2.stray_percent = 15;
    u_l2.fifth_percent = 50;
    @(posedge clk);
    stream(1);
    cycles(600);

    phase("AR held for tens of cycles at a time, with stray beats of IDs that have no read outstanding");
    backlog_peak = 0;
    for (int round = 0; round < 8; round++) begin
      int ars_before;
      @(negedge clk);
      u_l2.ar_ready_percent = 0;
      cycles(60 + random.below(60));
      @(negedge clk);
      ars_before = u_l2.reads_total;
      u_l2.ar_ready_percent = 100;
      cycles(16);
      @(negedge clk);
      if (u_l2.reads_total - ars_before > backlog_peak) begin
        backlog_peak = u_l2.reads_total - ars_before;
      end
      cycles(30 + random.below(60));
    end
    stream(0);
    wait_quiet(5000, 20);

    phase("read back every line of the case");
    foreach (reference.lines[line]) begin
      bit listed;
      listed = 0;
      foreach (resident[i]) begin
        listed = listed || resident[i] == line;
      end
      if (!listed) begin
        others.push_back(line);
      end
    end
    read_back(resident);
    read_back(others);
    others.delete();
    foreach (stale_lines[id]) begin
      others.push_back(stale_lines[id]);
    end
    read_back(others);
    @(negedge clk);
    u_l2.stray_percent = 0;
    u_l2.fifth_percent = 0;
    u_l2.stray_unknown = 0;
    u_l2.stray_idle = 0;
    l2_fast();
    wait_quiet(1000, 10);

    phase("no error recorded from the stray beats' responses");
    apb_check(STATUS, 32'h0);
    apb_check(ERROR_ADDRESS_LOW, 32'h0);
    apb_check(ERROR_ADDRESS_HIGH, 32'h0);

    dropped = u_l2.stray_unknown_count + u_l2.stray_idle_count + u_l2.stray_fifth_count;
    $display("FIGURE stray_beats_dropped %0d", dropped);
    $display("FIGURE stray_beats_unknown_id %0d", u_l2.stray_unknown_count);
    $display("FIGURE stray_beats_idle_id %0d", u_l2.stray_idle_count);
    $display("FIGURE stray_beats_reset_entry %0d", u_l2.stray_stale_count);
    $display("FIGURE stray_beats_fifth %0d", u_l2.stray_fifth_count);
    $display("FIGURE stray_beats_between_beats %0d", u_l2.stray_between_count);
    $display("FIGURE stray_beats_idle_channel %0d", u_l2.stray_channel_idle_count);
    $display("FIGURE stray_beats_idle_id_ar_held %0d", u_l2.stray_held_count);
    $display("FIGURE stray_ar_backlog_peak %0d", backlog_peak);

    // Check that every kind of stray beat was driven
    if (u_l2.stray_unknown_count == 0 || u_l2.stray_idle_count == 0 || u_l2.stray_fifth_count == 0
        || u_l2.stray_stale_count == 0 || u_l2.stray_held_count == 0 || u_l2.stray_between_count == 0
        || u_l2.stray_channel_idle_count == 0) begin
      bench_error("a kind of stray beat was never driven");
    end
    if (backlog_peak < 2) begin
      bench_error($sformatf("at most %0d AR after a hold; no entries waited behind the held AR", backlog_peak));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    random = new(longint'(seed));
    u_driver0.own = new(longint'(seed) * 16 + 7);
    u_driver1.own = new(longint'(seed) * 16 + 8);
    u_l2.own = new(longint'(seed) * 16 + 9);
    u_apb.own = new(longint'(seed) * 16 + 10);
    reference = new();
    generator[0] = new(0);
    generator[1] = new(1);
    control = new();
    if (test_name == "random") begin
      edge_limit = 120000;
    end else if (test_name == "evict") begin
      edge_limit = 90000;
    end else if (test_name == "hazard") begin
      edge_limit = 75000;
    end
    $display("run %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);
    start_up();
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "conflict":   run_conflict();
      "forward":    run_forward();
      "miss":       run_miss();
      "evict":      run_evict();
      "full":       run_full();
      "axi_error":  run_axi_error();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "random":     run_random();
      "hazard":     run_hazard();
      "stray":      run_stray();
      default: begin
        bench_error($sformatf("unknown test %s", test_name));
      end
    endcase

    // Follow any other run with the stray case
    if ($test$plusargs("stray") && test_name != "stray") begin
      stream(0);
      phase("drain before the stray case");
      wait_quiet(5000, 100);
      check_visible();
      run_stray();
    end
    finish_run();
  end

endmodule
