// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.556;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int CLK_SETTLE = 8;
  localparam int PCLK_SETTLE = 4;
  localparam int CLK_CYCLES = 400;
  localparam int CLK_OUTPUTS = 9;
  localparam int PCLK_OUTPUTS = 2;
  localparam int OUTPUTS = CLK_OUTPUTS + PCLK_OUTPUTS;

  // Ports of the netlist
  logic          clk;
  logic          rst_n;
  logic          req0_valid;
  logic          req0_ready;
  logic [2:0]    req0_thread;
  logic          req0_store;
  logic [1:0]    req0_size;
  logic [39:0]   req0_addr;
  logic [63:0]   req0_wdata;
  logic [5:0]    req0_tag;
  logic          req1_valid;
  logic          req1_ready;
  logic [2:0]    req1_thread;
  logic          req1_store;
  logic [1:0]    req1_size;
  logic [39:0]   req1_addr;
  logic [63:0]   req1_wdata;
  logic [5:0]    req1_tag;
  logic          ret0_valid;
  logic [63:0]   ret0_data;
  logic [2:0]    ret0_thread;
  logic [5:0]    ret0_tag;
  logic          ret1_valid;
  logic [63:0]   ret1_data;
  logic [2:0]    ret1_thread;
  logic [5:0]    ret1_tag;
  logic          m_axi_arvalid;
  logic          m_axi_arready;
  logic [3:0]    m_axi_arid;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_rvalid;
  logic          m_axi_rready;
  logic [3:0]    m_axi_rid;
  logic [127:0]  m_axi_rdata;
  logic [1:0]    m_axi_rresp;
  logic          m_axi_rlast;
  logic          m_axi_awvalid;
  logic          m_axi_awready;
  logic          m_axi_awid;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_wvalid;
  logic          m_axi_wready;
  logic [127:0]  m_axi_wdata;
  logic [15:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_bvalid;
  logic          m_axi_bready;
  logic          m_axi_bid;
  logic [1:0]    m_axi_bresp;
  logic          pclk;
  logic          presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [7:0]    apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          test_mode;
  logic          scan_en;
  logic [16:0]   scan_in;
  logic [16:0]   scan_out;

  lsu dut (.*);

  // Control outputs, clk domain first. Payloads, apb_prdata and scan_out are
  // data, qualified by a valid, an APB completion or shift mode, and may stay
  // unknown while idle.
  string names [OUTPUTS] = '{"req0_ready", "req1_ready", "ret0_valid", "ret1_valid", "m_axi_arvalid",
                             "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
                             "apb_pready", "apb_pslverr"};
  logic [CLK_OUTPUTS-1:0] clk_outputs;
  logic [PCLK_OUTPUTS-1:0] pclk_outputs;
  assign clk_outputs = {m_axi_bready, m_axi_wvalid, m_axi_awvalid, m_axi_rready, m_axi_arvalid,
                        ret1_valid, ret0_valid, req1_ready, req0_ready};
  assign pclk_outputs = {apb_pslverr, apb_pready};

  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int checked [OUTPUTS];
  bit released;
  int clk_cycle;
  int pclk_cycle;

  // Names of the control outputs that are unknown now
  function automatic string unknown_names();
    string text = "";
    logic [OUTPUTS-1:0] values = {pclk_outputs, clk_outputs};
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        text = {text, " ", names[index]};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Count cycles after the release, and note unknown outputs
  always @(negedge clk) begin
    if (released) begin
      clk_cycle++;
      if (clk_cycle > CLK_SETTLE) begin
        for (int index = 0; index < CLK_OUTPUTS; index++) begin
          checked[index]++;
          if ($isunknown(clk_outputs[index])) begin
            if (unknown[index] == 0) begin
              first_unknown[index] = clk_cycle;
            end
            unknown[index]++;
          end
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      pclk_cycle++;
      if (pclk_cycle > PCLK_SETTLE) begin
        for (int index = 0; index < PCLK_OUTPUTS; index++) begin
          checked[CLK_OUTPUTS + index]++;
          if ($isunknown(pclk_outputs[index])) begin
            if (unknown[CLK_OUTPUTS + index] == 0) begin
              first_unknown[CLK_OUTPUTS + index] = pclk_cycle;
            end
            unknown[CLK_OUTPUTS + index]++;
          end
        end
      end
    end
  end

  initial begin
    int passed;
    int failed;
    int unknown_now;

    // Functional mode, both resets asserted, idle inputs
    {rst_n, presetn} = 2'b00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {req0_valid, req0_thread, req0_store, req0_size, req0_addr, req0_wdata, req0_tag} = '0;
    {req1_valid, req1_thread, req1_store, req1_size, req1_addr, req1_wdata, req1_tag} = '0;
    {m_axi_rvalid, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = '0;
    {m_axi_bvalid, m_axi_bid, m_axi_bresp} = '0;
    {m_axi_arready, m_axi_awready, m_axi_wready} = 3'b111;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    released = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
      checked[index] = 0;
    end
    $display("xcheck: both resets asserted for %0d pclk cycles, scan_en and test_mode low", RESET_PCLK_CYCLES);

    // Show the start state, before any clock edge, and the state at the end of reset
    #0.1;
    $display("xcheck: at %0.1f ns %0d scan outputs and these control outputs unknown:%s", $realtime,
             $countbits(scan_out, 1'bx, 1'bz), unknown_names());
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    $display("xcheck: at %0.1f ns, in reset, these control outputs unknown:%s", $realtime, unknown_names());

    // Release both resets between clock edges
    @(negedge pclk);
    {rst_n, presetn} = 2'b11;
    released = 1'b1;
    $display("xcheck: resets released at %0.3f ns, outputs checked from clk cycle %0d and pclk cycle %0d",
             $realtime, CLK_SETTLE + 1, PCLK_SETTLE + 1);

    // Run idle
    while (clk_cycle < CLK_CYCLES) begin
      @(posedge clk);
      if (clk_cycle % 100 == 0 && clk_cycle > 0) begin
        unknown_now = $countbits({clk_outputs, pclk_outputs}, 1'bx, 1'bz);
        $display("xcheck: clk cycle %0d of %0d, %0d control outputs unknown now", clk_cycle, CLK_CYCLES,
                 unknown_now);
      end
    end
    @(negedge clk);

    // Report each output
    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0) begin
        failed++;
        $display("xcheck: %-14s never sampled, FAIL", names[index]);
      end else if (unknown[index] == 0) begin
        passed++;
        $display("xcheck: %-14s known in all %0d %s cycles, pass", names[index], checked[index],
                 index < CLK_OUTPUTS ? "clk" : "pclk");
      end else begin
        failed++;
        $display("xcheck: %-14s unknown in %0d of %0d %s cycles, first at cycle %0d after release, FAIL",
                 names[index], unknown[index], checked[index], index < CLK_OUTPUTS ? "clk" : "pclk",
                 first_unknown[index]);
      end
    end
    $display("xcheck: scan_out is test data and not checked, %0d of 17 bits unknown at the end",
             $countbits(scan_out, 1'bx, 1'bz));
    if (failed != 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
