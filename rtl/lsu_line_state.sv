// Valid and dirty bits
module lsu_line_state
  import lsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,

  // Read by set at I, delivered at T
  input  logic [1:0][SET_BITS-1:0] read_set,
  output logic [1:0][3:0]          read_valid,
  output logic [1:0][3:0]          read_dirty,

  // Victim cleared at allocation
  input  logic                     clear,
  input  logic [SET_BITS-1:0]      clear_set,
  input  logic [1:0]               clear_way,

  // Fill installs a clean line
  input  logic                     install,
  input  logic [SET_BITS-1:0]      install_set,
  input  logic [1:0]               install_way,

  // Store drain write
  input  logic                     mark_dirty,
  input  logic [SET_BITS-1:0]      mark_set,
  input  logic [1:0]               mark_way
);

  logic [127:0][3:0] valid;
  logic [127:0][3:0] dirty;

  // Clears are written a cycle after the allocation, from a register
  logic                pending_clear;
  logic [SET_BITS-1:0] pending_clear_set;
  logic [1:0]          pending_clear_way;

  always_ff @(posedge clk) begin
    pending_clear     <= rst_sync_n & clear;
    pending_clear_set <= clear_set;
    pending_clear_way <= clear_way;
  end

  for (genvar s = 0; s < 128; s++) begin : g_set
    for (genvar w = 0; w < 4; w++) begin : g_way
      logic clear_this;
      logic install_this;
      logic mark_this;

      assign clear_this   = pending_clear & (pending_clear_set == 7'(s)) & (pending_clear_way == 2'(w));
      assign install_this = install & (install_set == 7'(s)) & (install_way == 2'(w));
      assign mark_this    = mark_dirty & (mark_set == 7'(s)) & (mark_way == 2'(w));

      always_ff @(posedge clk) begin
        if (!rst_sync_n) begin
          valid[s][w] <= 1'b0;
        end else if (clear_this) begin
          valid[s][w] <= 1'b0;
        end else if (install_this) begin
          valid[s][w] <= 1'b1;
        end
        if (clear_this || install_this) begin
          dirty[s][w] <= 1'b0;
        end else if (mark_this) begin
          dirty[s][w] <= 1'b1;
        end
      end
    end
  end

  // Clears and the dirty mark that the read at I did not see: the clear being
  // written now, the one chosen in the last cycle, and last cycle's mark
  logic                last_clear;
  logic [SET_BITS-1:0] last_clear_set;
  logic [1:0]          last_clear_way;
  logic                last_mark;
  logic [SET_BITS-1:0] last_mark_set;
  logic [1:0]          last_mark_way;

  always_ff @(posedge clk) begin
    last_clear     <= rst_sync_n & pending_clear;
    last_clear_set <= pending_clear_set;
    last_clear_way <= pending_clear_way;
    last_mark      <= rst_sync_n & mark_dirty;
    last_mark_set  <= mark_set;
    last_mark_way  <= mark_way;
  end

  for (genvar p = 0; p < 2; p++) begin : g_read
    logic [SET_BITS-1:0] set_q;
    logic [3:0]          valid_q;
    logic [3:0]          dirty_q;
    logic [3:0]          cleared;
    logic [3:0]          marked;

    always_ff @(posedge clk) begin
      set_q   <= read_set[p];
      valid_q <= valid[read_set[p]];
      dirty_q <= dirty[read_set[p]];
    end

    always_comb begin
      cleared = '0;
      marked  = '0;
      if (last_clear && last_clear_set == set_q) begin
        cleared[last_clear_way] = 1'b1;
      end
      if (pending_clear && pending_clear_set == set_q) begin
        cleared[pending_clear_way] = 1'b1;
      end
      if (last_mark && last_mark_set == set_q) begin
        marked[last_mark_way] = 1'b1;
      end
    end

    assign read_valid[p] = valid_q & ~cleared;
    assign read_dirty[p] = (dirty_q | marked) & ~cleared;
  end

endmodule
