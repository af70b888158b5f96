// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 17;
  localparam int WALK = 17;
  localparam real PERIOD_NS = 10.0;

  // Ports of the stitched netlist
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

  // Chain lengths and inversion parities from the netlist
  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int early [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int seed;

  // Next bit of a xorshift sequence
  function automatic bit next_bit(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Build each chain's pattern: a walking one, a walking zero, then random
  // bits that fill the whole chain
  task automatic build_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ chain;
      pattern[chain].delete();
      for (int index = 0; index < WALK; index++) begin
        pattern[chain].push_back(index == WALK / 2);
      end
      for (int index = 0; index < WALK; index++) begin
        pattern[chain].push_back(index != WALK / 2);
      end
      for (int index = 0; index < length[chain]; index++) begin
        pattern[chain].push_back(next_bit(state));
      end
    end
  endtask

  initial begin
    int passed;
    int failed;
    int total;
    int offset;
    logic expected;
    logic observed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_parity_%0d=%%d", chain), parity[chain])) begin
        $error("scan: no length or parity given for chain %0d", chain);
        $display("0 passed, %0d failed", CHAINS);
        $finish;
      end
    end
    build_patterns();

    // Shift mode with both resets released
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pattern[chain].size() + length[chain] > total) begin
        total = pattern[chain].size() + length[chain];
      end
      mismatches[chain] = 0;
      early[chain] = 0;
      first_mismatch[chain] = -1;
    end
    {clk, pclk} = 2'b00;
    {rst_n, presetn} = 2'b11;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    {req0_valid, req0_thread, req0_store, req0_size, req0_addr, req0_wdata, req0_tag} = '0;
    {req1_valid, req1_thread, req1_store, req1_size, req1_addr, req1_wdata, req1_tag} = '0;
    {m_axi_arready, m_axi_rvalid, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} = '0;
    {m_axi_awready, m_axi_wready, m_axi_bvalid, m_axi_bid, m_axi_bresp} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    $display("scan: shifting %0d cycles at %0.1f ns on clk and pclk, seed %0d", total, PERIOD_NS, seed);

    // Shift: the bit applied in cycle c leaves the chain after the edge of
    // cycle c + length - 1
    for (cycles = 0; cycles < total; cycles++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycles < pattern[chain].size() ? pattern[chain][cycles] : 1'b0;
      end
      #(PERIOD_NS / 2);
      {clk, pclk} = 2'b11;
      #(PERIOD_NS / 2);
      {clk, pclk} = 2'b00;
      for (int chain = 0; chain < CHAINS; chain++) begin
        offset = cycles - length[chain] + 1;
        observed = scan_out[chain];
        if (offset < 0) begin
          // Cells start unknown, so a known value here means a shorter chain
          if (!$isunknown(observed)) begin
            early[chain]++;
          end
        end else if (offset < pattern[chain].size()) begin
          expected = pattern[chain][offset] ^ parity[chain];
          if (observed !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycles;
            end
            mismatches[chain]++;
          end
        end
      end
      if ((cycles + 1) % 500 == 0) begin
        $display("scan: cycle %0d of %0d", cycles + 1, total);
      end
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && early[chain] == 0) begin
        passed++;
        $display("scan: chain %2d length %4d inversions %s: %0d bits out in order, pass", chain,
                 length[chain], parity[chain] ? "odd " : "even", pattern[chain].size());
      end else begin
        failed++;
        $display("scan: chain %2d length %4d inversions %s: %0d of %0d bits wrong from cycle %0d, %0d known before the first bit, FAIL",
                 chain, length[chain], parity[chain] ? "odd " : "even", mismatches[chain],
                 pattern[chain].size(), first_mismatch[chain], early[chain]);
      end
    end
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
