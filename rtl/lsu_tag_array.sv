// Tag array of one request port
module lsu_tag_array
  import lsu_pkg::*;
(
  input  logic                      clk,

  // Lookup by set at the end of I
  input  logic                      read_enable,
  input  logic [SET_BITS-1:0]       read_set,
  output logic [3:0][TAG_BITS-1:0]  read_tags,

  // Fill writes both ways of one tag word
  input  logic                      write_enable,
  input  logic [SET_BITS-1:0]       write_set,
  input  logic                      write_half,
  input  logic [2*TAG_BITS-1:0]     write_word
);

  logic [SET_BITS-1:0] address;
  logic [63:0]         word_way01;
  logic [63:0]         word_way23;
  logic [63:0]         write_data;

  assign address    = write_enable ? write_set : read_set;
  assign write_data = {{(64 - 2 * TAG_BITS){1'b0}}, write_word};

  lsu_sram_128x64 u_sram_way01 (
    .clk          (clk),
    .chip_enable  (read_enable | (write_enable & ~write_half)),
    .write_enable (write_enable & ~write_half),
    .address      (address),
    .write_data   (write_data),
    .read_data    (word_way01)
  );

  lsu_sram_128x64 u_sram_way23 (
    .clk          (clk),
    .chip_enable  (read_enable | (write_enable & write_half)),
    .write_enable (write_enable & write_half),
    .address      (address),
    .write_data   (write_data),
    .read_data    (word_way23)
  );

  assign read_tags[0] = word_way01[TAG_BITS-1:0];
  assign read_tags[1] = word_way01[2*TAG_BITS-1:TAG_BITS];
  assign read_tags[2] = word_way23[TAG_BITS-1:0];
  assign read_tags[3] = word_way23[2*TAG_BITS-1:TAG_BITS];

endmodule
