// APB slave
module lsu_apb_regs #(
  parameter int MISS_ENTRIES = 12
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset_n,
  input  logic        core_reset_pin_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data,
  input  logic        acknowledge_error
);

  // A transfer starts on psel alone, so penable is not read. MISS_ENTRIES
  // only keeps the parameter list equal to the clk side's.

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    COMPLETE,
    RELEASE
  } state_t;

  logic   presetn_sync;
  logic   core_pin_running;
  logic   core_domain_running;
  logic   core_running_async;
  logic   core_running;
  logic   core_running_previous;
  logic   core_ready;
  logic   acknowledge_sync;
  logic   start;
  logic   reject;
  logic   pready_register;
  logic   pslverr_register;
  logic [31:0] prdata_register;
  state_t state;

  // Reset and crossings
  lsu_reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (presetn_sync)
  );

  lsu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset_n),
    .q   (core_domain_running)
  );

  // Catch a core reset pulse that the clk domain's copy above can miss, since
  // that reset can start and end between two pclk edges
  lsu_reset_sync u_core_pin_sync (
    .clk        (pclk),
    .rst_n      (core_reset_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_pin_running)
  );

  // Take the core as in reset while either copy says so, because the clk
  // domain can leave its reset after the pin copy has been released
  assign core_running_async = core_pin_running && core_domain_running;

  // Sample the flag in one flip-flop before the state machine uses it. The
  // pin copy falls with rst_n at any time, and read directly it could reach
  // the state and output registers on different sides of one edge.
  always_ff @(posedge pclk) begin
    core_running <= core_running_async;
  end

  lsu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Start only after the clk domain has run for two samples, so that an
  // acknowledge raised for a request left over from its reset is seen first.
  assign core_ready = core_running && core_running_previous;
  assign reject     = apb_psel && !core_running;
  assign start      = apb_psel && core_ready && !acknowledge_sync;

  // Gate the outputs with the reset synchronizer, which asserts with presetn,
  // so that no transfer completes on the edge where the reset arrives and
  // the outputs are low at once
  assign apb_pready  = pready_register && presetn_sync;
  assign apb_pslverr = pslverr_register && presetn_sync;
  assign apb_prdata  = presetn_sync ? prdata_register : '0;

  // Access sequence
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      state                 <= IDLE;
      request               <= 1'b0;
      pready_register       <= 1'b0;
      pslverr_register      <= 1'b0;
      prdata_register       <= '0;
      core_running_previous <= 1'b0;
    end else begin
      core_running_previous <= core_running;
      case (state)
        IDLE: begin
          if (reject) begin
            pready_register <= 1'b1;
            pslverr_register <= 1'b1;
            prdata_register  <= '0;
            state       <= COMPLETE;
          end else if (start) begin
            request <= 1'b1;
            state   <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (!core_running) begin
            request     <= 1'b0;
            pready_register <= 1'b1;
            pslverr_register <= 1'b1;
            prdata_register  <= '0;
            state       <= COMPLETE;
          end else if (acknowledge_sync) begin
            request     <= 1'b0;
            pready_register <= 1'b1;
            pslverr_register <= acknowledge_error;
            prdata_register  <= (request_write || acknowledge_error) ? '0 : acknowledge_data;
            state       <= COMPLETE;
          end
        end
        // Hold the request low until the next access
        COMPLETE: begin
          request <= 1'b0;
          pready_register <= 1'b0;
          pslverr_register <= 1'b0;
          prdata_register  <= '0;
          state       <= RELEASE;
        end
        default: begin
          request <= 1'b0;
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the access while the request is high. These registers have no
  // reset so that a request dropped by a pclk reset keeps its address and
  // data for the clk side, which may already have seen it rise.
  always_ff @(posedge pclk) begin
    if (state == IDLE && start) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr;
      request_data    <= apb_pwdata;
    end
  end

endmodule
