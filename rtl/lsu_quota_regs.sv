// Quota and status registers
module lsu_quota_regs #(
  parameter int MISS_ENTRIES = 12
) (
  input  logic           clk,
  input  logic           rst_sync_n,
  input  logic           request,
  input  logic           request_write,
  input  logic [7:0]     request_address,
  input  logic [31:0]    request_data,
  output logic           acknowledge,
  output logic [31:0]    acknowledge_data,
  output logic           acknowledge_error,
  output logic [8*5-1:0] quota,
  input  logic           read_error,
  input  logic [33:0]    read_error_line,
  input  logic           write_error
);

  localparam logic [4:0]  QUOTA_RESET = 5'(MISS_ENTRIES);
  localparam logic [31:0] QUOTA_MAX   = 32'(MISS_ENTRIES);

  logic        request_sync;
  logic        request_stale;
  logic        perform;
  logic        quota_hit;
  logic [2:0]  quota_index;
  logic        quota_legal;
  logic        status_hit;
  logic        address_low_hit;
  logic        address_high_hit;
  logic        config_hit;
  logic        access_error;
  logic        write_enable;
  logic [1:0]  status;
  logic [1:0]  status_clear;
  logic [33:0] error_line;
  logic [31:0] read_data;

  lsu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Decode the held address
  assign quota_hit        = request_address[7:5] == 3'b000 && request_address[1:0] == 2'b00;
  assign quota_index      = request_address[4:2];
  assign status_hit       = request_address == 8'h20;
  assign address_low_hit  = request_address == 8'h24;
  assign address_high_hit = request_address == 8'h28;
  assign config_hit       = request_address == 8'h2C;
  assign quota_legal      = request_data != 32'd0 && request_data <= QUOTA_MAX;

  // Check the access
  always_comb begin
    access_error = 1'b1;
    if (quota_hit) begin
      access_error = request_write && !quota_legal;
    end else if (status_hit) begin
      access_error = 1'b0;
    end else if (address_low_hit || address_high_hit || config_hit) begin
      access_error = request_write;
    end
  end

  // A request still high from before the reset is neither performed nor
  // answered. The APB side sees the reset itself, ends the access with an
  // error and drops the request, and an answer here could change the
  // acknowledge data while the APB side still sees the old acknowledge.
  assign perform      = request_sync && !acknowledge && !request_stale;
  assign write_enable = perform && request_write && !access_error;
  assign status_clear = (write_enable && status_hit) ? request_data[1:0] : 2'b00;

  // Select read data
  always_comb begin
    read_data = '0;
    if (request_write || access_error) begin
      read_data = '0;
    end else if (quota_hit) begin
      for (int thread = 0; thread < 8; thread++) begin
        if (quota_index == 3'(thread)) begin
          read_data[4:0] = quota[5*thread +: 5];
        end
      end
    end else if (status_hit) begin
      read_data[1:0] = status;
    end else if (address_low_hit) begin
      read_data[31:6] = error_line[25:0];
    end else if (address_high_hit) begin
      read_data[7:0] = error_line[33:26];
    end else if (config_hit) begin
      read_data[4:0] = QUOTA_RESET;
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acknowledge   <= 1'b0;
      request_stale <= 1'b1;
    end else begin
      if (!request_sync) begin
        request_stale <= 1'b0;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Keep the answer through a core reset. The pclk side can still see the
  // old acknowledge for two pclk edges after it falls, and must then take the
  // data that went with it, not a cleared word.
  always_ff @(posedge clk) begin
    if (perform && rst_sync_n) begin
      acknowledge_data  <= read_data;
      acknowledge_error <= access_error;
    end
  end

  // Quotas
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quota <= {8{QUOTA_RESET}};
    end else begin
      for (int thread = 0; thread < 8; thread++) begin
        if (write_enable && quota_hit && quota_index == 3'(thread)) begin
          quota[5*thread +: 5] <= request_data[4:0];
        end
      end
    end
  end

  // Sticky errors, where a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status     <= 2'b00;
      error_line <= '0;
    end else begin
      status[0] <= read_error || (status[0] && !status_clear[0]);
      status[1] <= write_error || (status[1] && !status_clear[1]);
      if (read_error && (!status[0] || status_clear[0])) begin
        error_line <= read_error_line;
      end
    end
  end

endmodule
