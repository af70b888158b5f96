// Write-back buffers
module lsu_writeback
  import lsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_sync_n,
  input  logic                      scan_en,

  // Reservation and capture from the miss table
  input  logic                      reserve,
  input  logic                      reserve_index,
  input  logic                      capture,
  input  logic                      capture_discard,
  input  logic                      capture_index,
  input  logic [LINE_BITS-1:0]      capture_line,
  input  logic [7:0][63:0]          capture_data,
  output logic [1:0]                free,
  output logic                      freed,
  output logic                      write_error,

  // Lines still being written, checked at T
  input  logic [1:0][LINE_BITS-1:0] t_line,
  output logic [1:0]                t_busy,

  // AXI write channels
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic                      m_axi_awid,
  output logic [39:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic [2:0]                m_axi_awsize,
  output logic [1:0]                m_axi_awburst,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  output logic [127:0]              m_axi_wdata,
  output logic [15:0]               m_axi_wstrb,
  output logic                      m_axi_wlast,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic                      m_axi_bid,
  input  logic [1:0]                m_axi_bresp
);

  logic [1:0]                 busy;
  logic [1:0]                 captured;
  logic [1:0]                 sent;
  logic [1:0][LINE_BITS-1:0]  line;
  logic [1:0][3:0][127:0]     data;

  // Response channel registered at the pins
  logic b_valid_q;
  logic b_id_q;
  logic b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid;
    end
    b_id_q    <= m_axi_bid;
    b_error_q <= m_axi_bresp[1];
  end

  assign m_axi_bready = rst_sync_n;
  assign write_error  = b_valid_q & b_error_q;
  assign freed        = b_valid_q;
  assign free         = ~busy;

  // Transfer in progress
  logic       active;
  logic       active_index;
  logic       aw_done;
  logic [2:0] beats_loaded;
  logic       aw_valid_q;
  logic       w_valid_q;
  logic       start;
  logic       start_index;
  logic       load_beat;
  logic       finished;

  assign start_index = (captured[0] & ~sent[0]) ? 1'b0 : 1'b1;
  assign start       = ~active & |(captured & ~sent);
  assign load_beat   = active & (beats_loaded != 3'd4) & (~w_valid_q | m_axi_wready);
  assign finished    = active & aw_done & (beats_loaded == 3'd4) & (~w_valid_q | m_axi_wready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      active     <= 1'b0;
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end else begin
      if (start) begin
        active     <= 1'b1;
        aw_valid_q <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end
      if (aw_valid_q && m_axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      if (load_beat) begin
        w_valid_q <= 1'b1;
      end else if (m_axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end

    if (start) begin
      active_index <= start_index;
      aw_done      <= 1'b0;
      beats_loaded <= 3'd0;
      m_axi_awid   <= start_index;
      m_axi_awaddr <= {line[start_index], 6'd0};
    end else begin
      if (aw_valid_q && m_axi_awready) begin
        aw_done <= 1'b1;
      end
      if (load_beat) begin
        beats_loaded <= beats_loaded + 3'd1;
      end
    end

    if (load_beat) begin
      m_axi_wdata <= data[active_index][beats_loaded[1:0]];
      m_axi_wlast <= beats_loaded == 3'd3;
    end
  end

  assign m_axi_awvalid = aw_valid_q & rst_sync_n;
  assign m_axi_awlen   = 8'd3;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wvalid  = w_valid_q & rst_sync_n;
  assign m_axi_wstrb   = 16'hffff;

  // Buffer state
  for (genvar w = 0; w < 2; w++) begin : g_buffer
    logic gated_clk;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        busy[w]     <= 1'b0;
        captured[w] <= 1'b0;
        sent[w]     <= 1'b0;
      end else begin
        if (reserve && reserve_index == 1'(w)) begin
          busy[w] <= 1'b1;
        end else if ((b_valid_q && b_id_q == 1'(w)) || (capture && capture_discard && capture_index == 1'(w))) begin
          busy[w] <= 1'b0;
        end
        if (capture && !capture_discard && capture_index == 1'(w)) begin
          captured[w] <= 1'b1;
          sent[w]     <= 1'b0;
        end else if (b_valid_q && b_id_q == 1'(w)) begin
          captured[w] <= 1'b0;
        end
        if (finished && active_index == 1'(w)) begin
          sent[w] <= 1'b1;
        end
      end
      if (capture && capture_index == 1'(w)) begin
        line[w] <= capture_line;
      end
    end

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && !capture_discard && capture_index == 1'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [511:0] buffer_data;

    always_ff @(posedge gated_clk) begin
      buffer_data <= capture_data;
    end

    assign data[w] = buffer_data;
  end

  // Line match for the read-after-write rule
  for (genvar p = 0; p < 2; p++) begin : g_match
    assign t_busy[p] = (captured[0] & (line[0] == t_line[p])) | (captured[1] & (line[1] == t_line[p]));
  end

endmodule
