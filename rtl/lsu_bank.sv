// Data bank: two macros and the bank read register
module lsu_bank
  import lsu_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // One access a cycle, chosen by the arbiter
  input  logic                read_enable,
  input  logic [SET_BITS-1:0] read_set,
  input  logic [1:0]          read_way,
  input  logic                write_enable,
  input  logic [SET_BITS-1:0] write_set,
  input  logic [1:0]          write_way,
  input  logic [63:0]         write_data,

  output logic [63:0]         read_data
);

  logic [7:0]  address;
  logic        half;
  logic        enable;
  logic [63:0] word_way01;
  logic [63:0] word_way23;
  logic        half_q;
  logic        read_q;
  logic        register_clk;

  assign address = write_enable ? {write_set, write_way[0]} : {read_set, read_way[0]};
  assign half    = write_enable ? write_way[1] : read_way[1];
  assign enable  = read_enable | write_enable;

  lsu_sram_256x64 u_sram_way01 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (enable & ~half),
    .write_enable (write_enable & ~half),
    .address      (address),
    .write_data   (write_data),
    .read_data    (word_way01)
  );

  lsu_sram_256x64 u_sram_way23 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (enable & half),
    .write_enable (write_enable & half),
    .address      (address),
    .write_data   (write_data),
    .read_data    (word_way23)
  );

  // Select the way half into the bank read register. It loads only in the
  // cycle after a read, the one cycle in which its reader takes it.
  always_ff @(posedge clk) begin
    half_q <= half;
    read_q <= read_enable;
  end

  lsu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    read_data <= half_q ? word_way23 : word_way01;
  end

endmodule
