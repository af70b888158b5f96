// Clock gate checks

// Count one gated clock's rising edges in each clk cycle against the edges at
// which it should open. A gated edge comes only with a clk edge, so one clk
// cycle, from falling edge to falling edge, holds one gated edge or none.
module lsu_gate_pulse_check
  import lsu_tb_pkg::*;
#(
  parameter string KIND = "clock gate"
) (
  input logic clk,
  input logic open,
  input logic gated_clk
);

  logic sampled = 1'bx;
  int   pulses = 0;
  int   misses = 0;

  // Sample the enable as the latch holds it at the rising edge
  always @(posedge clk) begin
    sampled = open;
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // Compare once the clock is low again, from the first reset on
  always @(negedge clk) begin
    if (first_reset_done && (sampled === 1'b0 || sampled === 1'b1) && pulses != int'(sampled)) begin
      misses++;
      if (misses <= 3) begin
        bench_error($sformatf("%s %m: %0d gated edges in a cycle whose enable was %b", KIND, pulses, sampled));
        if (misses == 3) begin
          $display("  later cycles of %m not reported");
        end
      end else begin
        bench_error_count++;
      end
    end
    pulses = 0;
  end

endmodule

// Each data macro is clocked exactly in the cycles in which the bank reads or
// writes its way pair, and the bank read register in the cycle after a read.
// The way pair comes from the bank's own inputs, so a chip enable held high
// or a swapped half select is seen here even where the gate follows its pin.
module lsu_bank_gate_check (
  input logic       clk,
  input logic       scan_en,
  input logic       read_enable,
  input logic [1:0] read_way,
  input logic       write_enable,
  input logic [1:0] write_way,
  input logic       way01_clk,
  input logic       way23_clk,
  input logic       register_clk
);

  logic upper;
  logic access;
  logic read_before;

  assign upper  = write_enable ? write_way[1] : read_way[1];
  assign access = read_enable | write_enable;

  always @(posedge clk) begin
    read_before <= read_enable;
  end

  lsu_gate_pulse_check #(.KIND("way 0-1 macro clock")) u_way01 (
    .clk       (clk),
    .open      ((access & ~upper) | scan_en),
    .gated_clk (way01_clk)
  );

  lsu_gate_pulse_check #(.KIND("way 2-3 macro clock")) u_way23 (
    .clk       (clk),
    .open      ((access & upper) | scan_en),
    .gated_clk (way23_clk)
  );

  lsu_gate_pulse_check #(.KIND("bank read register clock")) u_register (
    .clk       (clk),
    .open      (read_before | scan_en),
    .gated_clk (register_clk)
  );

endmodule

// The binds reach inside the design, which the sign-off's bench may not do,
// so only the bench list of make bench and make bench-verilator holds this
// file, and design.json does not.

// Every gate against its own enable pins
bind lsu_clock_gate lsu_gate_pulse_check #(.KIND("clock gate")) u_pulse_check (
  .clk       (clk),
  .open      (enable | test_enable),
  .gated_clk (gated_clk)
);

// Every data macro's clock against its chip enable
bind lsu_sram_256x64 lsu_gate_pulse_check #(.KIND("data macro clock")) u_pulse_check (
  .clk       (clk),
  .open      (chip_enable | test_enable),
  .gated_clk (macro_clk)
);

// Both macros and the read register of every bank against the bank's accesses
bind lsu_bank lsu_bank_gate_check u_gate_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .read_enable  (read_enable),
  .read_way     (read_way),
  .write_enable (write_enable),
  .write_way    (write_way),
  .way01_clk    (u_sram_way01.macro_clk),
  .way23_clk    (u_sram_way23.macro_clk),
  .register_clk (register_clk)
);
