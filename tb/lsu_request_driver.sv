// Request port driver
module lsu_request_driver
  import lsu_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [2:0]  thread,
  output logic        store,
  output logic [1:0]  size,
  output logic [39:0] address,
  output logic [63:0] data,
  output logic [5:0]  tag
);

  timeunit 1ns;
  timeprecision 1ps;

  lsu_random own = new(64'd11);

  request_t current;
  bit       holding = 0;
  bit       stream = 0;
  int       withdraw_percent = 0;
  int       accepted_count = 0;
  int       accepted_stores = 0;
  bit       last_ready = 0;

  initial begin
    valid = 1'b0;
    thread = '0;
    store = 1'b0;
    size = '0;
    address = '0;
    data = '0;
    tag = '0;
  end

  // Record the handshake
  always @(posedge clk) begin
    last_ready = (ready === 1'b1);
    if (holding && valid === 1'b1 && ready === 1'b1) begin
      accepted_edge[current.id] = edge_number;
      accepted_port[current.id] = PORT;
      accepted_count++;
      if (current.store) begin
        accepted_stores++;
      end
      holding = 0;
      port_queue[PORT].holding = 0;
    end
  end

  // Present the next request half a cycle later
  always @(negedge clk) begin
    if (holding && !last_ready && withdraw_percent > 0 && own.percent(withdraw_percent)) begin
      if (!current.store) begin
        release_tag(current.thread, current.tag);
      end
      holding = 0;
    end
    if (!holding) begin
      if (port_queue[PORT].items.size() > 0) begin
        if (port_queue[PORT].items[0].not_before <= edge_number) begin
          current = port_queue[PORT].items.pop_front();
          holding = 1;
        end
      end else if (stream && generator[PORT] != null) begin
        if (generator[PORT].next(PORT, current)) begin
          holding = 1;
        end
      end
    end
    port_queue[PORT].holding = holding;
    if (holding) begin
      valid <= 1'b1;
      thread <= 3'(current.thread);
      store <= current.store;
      size <= 2'(current.size);
      address <= current.address;
      data <= current.data;
      tag <= 6'(current.tag);
    end else begin
      valid <= 1'b0;
      thread <= 3'(own.below(8));
      store <= 1'(own.below(2));
      size <= 2'(own.below(4));
      address <= {own.next()};
      data <= {own.next()};
      tag <= 6'(own.below(64));
    end
  end

endmodule
