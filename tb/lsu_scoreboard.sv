// Scoreboard on the request and return ports
module lsu_scoreboard
  import lsu_tb_pkg::*;
  import lsu_ref_model::*;
(
  input logic        clk,
  input logic        rst_n,

  input logic        req0_valid,
  input logic        req0_ready,
  input logic [2:0]  req0_thread,
  input logic        req0_store,
  input logic [1:0]  req0_size,
  input logic [39:0] req0_addr,
  input logic [63:0] req0_wdata,
  input logic [5:0]  req0_tag,

  input logic        req1_valid,
  input logic        req1_ready,
  input logic [2:0]  req1_thread,
  input logic        req1_store,
  input logic [1:0]  req1_size,
  input logic [39:0] req1_addr,
  input logic [63:0] req1_wdata,
  input logic [5:0]  req1_tag,

  input logic        ret0_valid,
  input logic [63:0] ret0_data,
  input logic [2:0]  ret0_thread,
  input logic [5:0]  ret0_tag,

  input logic        ret1_valid,
  input logic [63:0] ret1_data,
  input logic [2:0]  ret1_thread,
  input logic [5:0]  ret1_tag
);

  timeunit 1ns;
  timeprecision 1ps;

  bit              armed = 0;
  int              edges_since_release = 0;
  bit              in_reset = 1;
  int              accepted[2] = '{0, 0};
  int              returned[2] = '{0, 0};
  int              accepted_stores = 0;
  int              accepted_loads = 0;
  int              latency_worst = 0;
  bit              check_latency = 0;
  int              latency_expected = 6;
  bit              check_return_port = 0;
  longint unsigned last_accept_edge[2];
  longint unsigned last_return_edge = 0;
  int              ready_low_edges[2] = '{0, 0};
  int              last_replay_port = -1;
  int              replay_turns = 0;

  // Reset of the clk domain, at once
  always @(negedge rst_n) begin
    int lost_threads[$];
    int lost_tags[$];
    in_reset = 1;
    edges_since_release = 0;
    last_replay_port = -1;
    if (reference != null) begin
      reference.reset_domain(lost_threads, lost_tags);
      foreach (lost_threads[i]) begin
        release_tag(lost_threads[i], lost_tags[i]);
      end
      if (armed) begin
        $display("edge %0d: clk reset asserted, %0d loads lost", edge_number, lost_threads.size());
      end
    end
  end

  // Flag an unknown control output
  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      bench_error($sformatf("%s is unknown", name));
    end
  endfunction

  function automatic void take_return(int port, logic [2:0] thread, logic [5:0] tag, logic [63:0] data);
    load_record load;
    if ($isunknown({thread, tag})) begin
      bench_error($sformatf("return port %0d has unknown thread or tag", port));
      return;
    end
    load = reference.take_return(port, int'(thread), int'(tag), data, edge_number);
    returned[port]++;
    last_return_edge = edge_number;
    if (load == null) begin
      return;
    end
    release_tag(load.thread, load.tag);
    returned_data[load.thread * TAGS + load.tag] = data;
    returned_edge[load.thread * TAGS + load.tag] = edge_number;
    returned_port[load.thread * TAGS + load.tag] = port;
    if (check_latency) begin
      int latency;
      latency = int'(edge_number - load.edge_number);
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency != latency_expected) begin
        bench_error($sformatf("uncontended hit of thread %0d tag %0d address %h accepted at edge %0d on port %0d returned after %0d edges, not %0d",
                              load.thread, load.tag, load.address, load.edge_number, load.port, latency, latency_expected));
      end
      if (check_return_port && load.port != port) begin
        bench_error($sformatf("uncontended hit from request port %0d returned on port %0d", load.port, port));
      end
    end
  endfunction

  function automatic void take_request(int port, logic [2:0] thread, logic store, logic [1:0] size,
                                       logic [39:0] address, logic [63:0] data, logic [5:0] tag);
    if ($isunknown({thread, store, size, address, tag})) begin
      bench_error($sformatf("request port %0d accepted with unknown fields", port));
      return;
    end
    reference.accept(port, int'(thread), store, int'(size), address, data, int'(tag), edge_number);
    accepted[port]++;
    last_accept_edge[port] = edge_number;
    if (store) begin
      accepted_stores++;
    end else begin
      accepted_loads++;
    end
  endfunction

  // Ready low on one port alone marks a replay in that port's slot. Replays
  // alternate between the ports, so two of them in a row on one port are an
  // error unless a cycle with both readys low, which can hide one, lies between.
  function automatic void check_replay_turn();
    int port;
    if (req0_ready === 1'b0 && req1_ready === 1'b0) begin
      last_replay_port = -1;
      return;
    end
    if (req0_ready === req1_ready) begin
      return;
    end
    port = (req0_ready === 1'b0) ? 0 : 1;
    if (port == last_replay_port) begin
      bench_error($sformatf("two replays in a row on port %0d; the ports take turns", port));
    end else if (last_replay_port >= 0) begin
      replay_turns++;
    end
    last_replay_port = port;
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (edges_since_release < 1000) begin
        edges_since_release++;
      end
    end

    if (armed) begin
      // Check control outputs for unknowns
      check_known("req0_ready", req0_ready);
      check_known("req1_ready", req1_ready);
      check_known("ret0_valid", ret0_valid);
      check_known("ret1_valid", ret1_valid);

      // Hold every port quiet while in reset
      if (in_reset) begin
        if (req0_ready !== 1'b0 || req1_ready !== 1'b0) begin
          bench_error($sformatf("request ready high while the clk domain is in reset (%b %b)",
                                req0_ready, req1_ready));
        end
        if (ret0_valid !== 1'b0 || ret1_valid !== 1'b0) begin
          bench_error("return valid high while the clk domain is in reset");
        end
      end else begin
        // Take returns before acceptances of the same edge
        if (ret0_valid === 1'b1) begin
          take_return(0, ret0_thread, ret0_tag, ret0_data);
        end
        if (ret1_valid === 1'b1) begin
          take_return(1, ret1_thread, ret1_tag, ret1_data);
        end
        if (req0_valid === 1'b1 && req0_ready === 1'b1) begin
          take_request(0, req0_thread, req0_store, req0_size, req0_addr, req0_wdata, req0_tag);
        end
        if (req1_valid === 1'b1 && req1_ready === 1'b1) begin
          take_request(1, req1_thread, req1_store, req1_size, req1_addr, req1_wdata, req1_tag);
        end
        if (req0_ready !== 1'b1) begin
          ready_low_edges[0]++;
        end
        if (req1_ready !== 1'b1) begin
          ready_low_edges[1]++;
        end
        check_replay_turn();
        reference.end_edge();
      end
    end

  end

  // Leave reset at the second edge with rst_n high; the flag changes half a cycle later so every reader sees it alike
  always @(negedge clk) begin
    if (rst_n === 1'b1 && edges_since_release >= 2) begin
      if (in_reset && armed) begin
        $display("edge %0d: clk domain leaves reset", edge_number);
      end
      in_reset = 0;
    end
  end

  function automatic bit quiet();
    return reference.outstanding_loads() == 0;
  endfunction

endmodule
