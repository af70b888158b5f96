// APB master for the register tests
module lsu_apb_driver
  import lsu_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        check_enable,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [7:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  lsu_random own = new(64'd17);

  int  accesses = 0;
  int  errors_seen = 0;
  int  wait_worst = 0;
  int  last_waits = 0;
  int  wait_limit = 16;
  bit  busy = 0;
  bit  in_reset = 1;
  int  edges_since_release = 0;
  bit  clk_reset_seen = 0;
  realtime complete_time = 0;
  longint unsigned complete_edge = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  always @(negedge presetn) begin
    in_reset = 1;
    edges_since_release = 0;
  end

  // Check the slave's outputs
  always @(posedge pclk) begin
    if (presetn === 1'b1 && edges_since_release < 1000) begin
      edges_since_release++;
    end
    if (check_enable) begin
      if (in_reset) begin
        if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0) begin
          bench_error($sformatf("APB outputs not low in reset: pready %b pslverr %b prdata %h", pready, pslverr, prdata));
        end
      end else begin
        if ($isunknown(pready)) begin
          bench_error("apb_pready is unknown");
        end
        if (!(psel === 1'b1 && penable === 1'b1 && pready === 1'b1 && pwrite === 1'b0 && pslverr === 1'b0)
            && prdata !== 32'h0) begin
          bench_error($sformatf("apb_prdata is %h outside a completing read", prdata));
        end
      end
    end
    if (presetn === 1'b1 && edges_since_release >= 2) begin
      in_reset = 0;
    end
  end

  // One access; the setup phase starts at the next falling edge of pclk
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int waits;
    busy = 1;
    clk_reset_seen = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : {own.next()};
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    read_data = '0;
    error = 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        break;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        complete_time = $realtime;
        complete_edge = pclk_edge_number;
        break;
      end
      waits++;
      if (waits > 64) begin
        bench_error($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    last_waits = waits;
    if (waits > wait_worst) begin
      wait_worst = waits;
    end
    if (waits <= 64 && waits + 1 > wait_limit && !clk_reset_seen && presetn === 1'b1) begin
      bench_error($sformatf("APB access to %h completed %0d pclk cycles after its setup phase", address, waits + 1));
    end
    accesses++;
    if (error) begin
      errors_seen++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'(own.below(2));
    paddr = 8'(own.below(256));
    pwdata = {own.next()};
    busy = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output bit error);
    access(1'b0, address, 32'h0, data, error);
  endtask

endmodule
