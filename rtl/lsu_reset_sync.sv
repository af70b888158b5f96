// Reset synchronizer
module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;
  logic from_pin;
  logic from_stages;

  // Assert with the pin, release two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the pin in test mode, so that scan controls the reset. The select
  // is built from kit gates in which test_mode low forces the pin's term to
  // zero; case analysis then cuts the pin's path in functional mode, which
  // a mapped multiplexer with a consensus term does not allow.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AND2x2_ASAP7_75t_L u_from_pin (
    .A (rst_n),
    .B (test_mode),
    .Y (from_pin)
  );

  AND2x2_ASAP7_75t_L u_from_stages (
    .A (second_stage),
    .B (test_mode_n),
    .Y (from_stages)
  );

  OR2x2_ASAP7_75t_L u_select (
    .A (from_pin),
    .B (from_stages),
    .Y (rst_sync_n)
  );

endmodule
