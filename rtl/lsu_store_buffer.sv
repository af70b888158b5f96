// Store buffer, forwarding and drain
module lsu_store_buffer
  import lsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_sync_n,
  input  logic                             scan_en,

  // Acceptance at the ports
  input  logic [1:0]                       accept_store,
  input  logic [1:0][2:0]                  req_thread,
  input  logic [1:0][1:0]                  req_size,
  input  logic [1:0][39:0]                 req_addr,
  input  logic [1:0][63:0]                 req_wdata,
  output logic [1:0][7:0]                  accept_older_stores,
  output logic [1:0][2:0]                  accept_store_index,
  output logic                             store_room,

  // Forwarding: match at I, bytes at T
  input  request_t [1:0]                   i_request,
  input  request_t [1:0]                   t_request,
  output logic [1:0][7:0]                  forward_valid,
  output logic [1:0][63:0]                 forward_data,
  output logic [1:0][3:0]                  t_pinned,
  output logic [1:0][3:0]                  t_started_pinned,

  // Lookup results at T
  input  outcome_t [1:0]                   outcome,
  input  logic [1:0][LOAD_SLOTS-1:0]       t_block_slots,
  input  logic [1:0][OVERFLOW_ENTRIES-1:0] t_block_overflow,

  // Events
  input  logic                             fill_t_valid,
  input  logic                             fill_t_error,
  input  logic [4:0]                       fill_t_index,
  input  logic [1:0]                       fill_t_way,
  input  logic                             alloc_valid,
  input  logic [SET_BITS-1:0]              alloc_set,
  input  logic [1:0]                       alloc_way,
  input  logic                             resource_event,
  input  logic                             tick,
  input  logic [THREADS*LOAD_SLOTS-1:0]    slot_freed,
  input  logic                             overflow_pop,
  input  logic [2:0]                       overflow_pop_slot,
  input  logic                             overflow_move,
  input  logic [1:0]                       overflow_move_slot,

  // Lookups again through a pipe
  output logic                             lookup_valid,
  output request_t                         lookup_request,
  input  logic                             lookup_taken,

  // Drain
  input  logic [1:0]                       replay_valid,
  input  request_t                         replay_request,
  input  logic                             bubble_pending,
  input  logic                             beat_next,
  input  logic [1:0]                       beat_next_pair,
  output logic                             drain_read_request,
  output logic                             drain_urgent,
  output logic [2:0]                       drain_read_bank,
  output logic [SET_BITS-1:0]              drain_read_set,
  output logic [1:0]                       drain_read_way,
  input  logic                             drain_read_grant,
  output logic                             drain_write,
  output logic [2:0]                       drain_write_bank,
  output logic [SET_BITS-1:0]              drain_write_set,
  output logic [1:0]                       drain_write_way,
  output logic [63:0]                      drain_write_data,
  input  logic [7:0][63:0]                 bank_data,
  output logic [7:0]                       release_entry,
  output logic [2:0]                       next_to_start
);

  localparam int E = STORE_ENTRIES;

  typedef enum logic [2:0] {
    STATE_LOOKUP   = 3'd0,
    STATE_WAY      = 3'd1,
    STATE_PENDING  = 3'd2,
    STATE_WAIT     = 3'd3,
    STATE_NEED     = 3'd4,
    STATE_INFLIGHT = 3'd5,
    STATE_DISCARD  = 3'd6
  } store_state_t;

  logic [E-1:0]                        valid;
  store_state_t [E-1:0]                state;
  logic [E-1:0][1:0]                   way;
  logic [E-1:0][4:0]                   pending_index;
  logic [E-1:0][LOAD_SLOTS-1:0]        blocked_slots;
  logic [E-1:0][OVERFLOW_ENTRIES-1:0]  blocked_overflow;
  logic [E-1:0]                        started;
  logic [E-1:0][2:0]                   thread;
  logic [E-1:0][39:3]                  addr;
  logic [E-1:0][7:0]                   bytes;
  logic [E-1:0][63:0]                  data;
  logic [2:0]                          head;
  logic [2:0]                          start;
  logic [2:0]                          tail;
  logic [3:0]                          count;

  // Entry indices for this cycle's stores
  logic [1:0] accepted_count;
  logic [2:0] tail_next;

  assign accepted_count        = {1'b0, accept_store[0]} + {1'b0, accept_store[1]};
  assign tail_next             = tail + 3'd1;
  assign accept_store_index[0] = tail;
  assign accept_store_index[1] = accept_store[0] ? tail_next : tail;

  // Store bytes moved to their lanes, once for each port
  logic [1:0][7:0]  port_bytes;
  logic [1:0][63:0] port_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_bytes[p] = byte_enables(req_size[p], req_addr[p][2:0]);
      port_data[p]  = req_wdata[p] << {req_addr[p][2:0], 3'd0};
    end
  end

  // Older stores of the same thread, seen by a load accepted now
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < E; j++) begin
        accept_older_stores[p][j] = valid[j] & (thread[j] == req_thread[p]) & ~release_entry[j];
      end
    end
    if (accept_store[0] && req_thread[0] == req_thread[1]) begin
      accept_older_stores[1][tail] = 1'b1;
    end
  end

  // Two free entries after this cycle's changes keep both ports open. The
  // free count is compared for each number of acceptances, and the late port
  // valids only choose among the results.
  logic [3:0] free_now;
  logic [2:0] room_for;

  assign free_now    = 4'(E) - count + {3'd0, |release_entry};
  assign room_for[0] = free_now >= 4'd2;
  assign room_for[1] = free_now >= 4'd3;
  assign room_for[2] = free_now >= 4'd4;

  always_comb begin
    case (accept_store)
      2'b00:   store_room = room_for[0];
      2'b11:   store_room = room_for[2];
      default: store_room = room_for[1];
    endcase
  end

  // Word match at I, without discarded stores. A load at I in the cycle in
  // which a store is discarded still matches it, but the store's line has just
  // failed to fill, so that load misses at T and replays.
  logic [1:0][E-1:0] match_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int j = 0; j < E; j++) begin
        match_q[p][j] <= valid[j] & (state[j] != STATE_DISCARD) & (addr[j] == i_request[p].addr[39:3]);
      end
    end
  end

  // Entries younger than each entry, in age order from the head. They depend
  // on the head alone, so they settle while the writers are formed.
  logic [E-1:0][E-1:0] younger;
  logic [E-1:0]        head_select;

  always_comb begin
    for (int j = 0; j < E; j++) begin
      head_select[j] = head == 3'(j);
      for (int k = 0; k < E; k++) begin
        younger[j][k] = 3'(k - head) > 3'(j - head);
      end
    end
  end

  // A load replayed after its line's fill failed. It takes every byte from
  // the forwarding path: its own thread's older stores where they write, and
  // zero elsewhere (interface specification, AXI error responses).
  logic [1:0] t_error;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      t_error[p] = (t_request[p].source == SOURCE_REPLAY) & t_request[p].error;
    end
  end

  // Youngest older store for each byte at T, picked one-hot. With no writer
  // the head's byte is taken, as a rotate by the head would give, except for
  // a load after a failed fill, which takes zero. A rotate, priority pick and
  // add of the head ahead of the data mux missed 1 GHz on the path from head
  // and match_q into the pipes' D registers.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        logic [E-1:0] writers;
        logic [E-1:0] pick;
        for (int j = 0; j < E; j++) begin
          writers[j] = match_q[p][j] & t_request[p].older_stores[j] & bytes[j][b];
        end
        for (int j = 0; j < E; j++) begin
          pick[j] = (writers[j] & ~|(writers & younger[j])) | (~|writers & ~t_error[p] & head_select[j]);
        end
        forward_valid[p][b]       = |writers | t_error[p];
        forward_data[p][8*b +: 8] = '0;
        for (int j = 0; j < E; j++) begin
          forward_data[p][8*b +: 8] |= {8{pick[j]}} & data[j][8*b +: 8];
        end
      end
    end
  end

  // Ways held by buffered stores, in the set at T
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      t_pinned[p]         = '0;
      t_started_pinned[p] = '0;
      for (int j = 0; j < E; j++) begin
        if (valid[j] && state[j] == STATE_WAY && addr[j][12:6] == t_request[p].addr[12:6]) begin
          t_pinned[p][way[j]] = 1'b1;
          if (started[j]) begin
            t_started_pinned[p][way[j]] = 1'b1;
          end
        end
      end
    end
  end

  // Oldest store that must look up again, chosen a cycle ahead. The one
  // taken in this cycle is left out, since its state changes at the edge.
  // Both choices are made, with and without the current one, so that
  // lookup_taken only selects between them.
  logic [2:0] lookup_index;
  logic [7:0] need_all;
  logic [7:0] need_rest;
  logic [2:0] oldest_all;
  logic [2:0] oldest_rest;

  // Age order of the entries starts at the head
  function automatic logic [7:0] by_age(input logic [7:0] vector, input logic [2:0] first);
    by_age = (vector >> first) | (vector << (4'd8 - {1'b0, first}));
  endfunction

  function automatic logic [2:0] oldest(input logic [7:0] vector, input logic [2:0] first);
    logic [7:0] ordered;
    ordered = by_age(vector, first);
    oldest  = '0;
    for (int r = E - 1; r >= 0; r--) begin
      if (ordered[r]) begin
        oldest = 3'(r);
      end
    end
  endfunction

  always_comb begin
    for (int j = 0; j < E; j++) begin
      need_all[j]  = valid[j] & (state[j] == STATE_NEED);
      need_rest[j] = need_all[j] & (lookup_index != 3'(j));
    end
    oldest_all  = oldest(need_all, head);
    oldest_rest = oldest(need_rest, head);
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_taken ? |need_rest : |need_all;
    end
    lookup_index <= lookup_taken ? oldest_rest + head : oldest_all + head;
  end

  always_comb begin
    lookup_request             = '0;
    lookup_request.valid       = 1'b1;
    lookup_request.store       = 1'b1;
    lookup_request.source      = SOURCE_LOOKUP;
    lookup_request.thread      = thread[lookup_index];
    lookup_request.addr        = {addr[lookup_index], 3'd0};
    lookup_request.store_index = lookup_index;
  end

  // Drain start for the oldest store not yet started
  logic       candidate;
  logic       discard_start;
  logic       full;
  logic       in_flight;
  logic       drain_start;
  logic       stage1_valid;
  logic       stage1_discard;
  logic [2:0] stage1_index;
  logic       stage2_valid;
  logic       stage2_discard;
  logic [2:0] stage2_index;

  // Victim chosen in the last cycle. A store that found that way at T in the
  // same cycle looks up again, and must not start draining meanwhile.
  logic                last_alloc;
  logic [SET_BITS-1:0] last_alloc_set;
  logic [1:0]          last_alloc_way;

  always_ff @(posedge clk) begin
    last_alloc     <= rst_sync_n & alloc_valid;
    last_alloc_set <= alloc_set;
    last_alloc_way <= alloc_way;
  end

  // Form each entry's drain terms side by side and pick them by a one-hot
  // start. The start pointer then drives one AND-OR level after the compares,
  // in place of the muxes ahead of them, which at 1 GHz left the drain start
  // 90 ps short into started, the banks' enables and the load queue.
  logic [E-1:0] start_select;
  logic [E-1:0] entry_candidate;
  logic [E-1:0] entry_discard;
  logic [E-1:0] entry_full;
  logic [E-1:0] entry_in_flight;
  logic [E-1:0] entry_replay_bank;

  // A fill beat two cycles ahead owns its banks in the drain's write slot
  always_comb begin
    for (int j = 0; j < E; j++) begin
      start_select[j]      = start == 3'(j);
      entry_candidate[j]   = valid[j] & (state[j] == STATE_WAY) & ~started[j]
                             & (blocked_slots[j] == '0) & (blocked_overflow[j] == '0)
                             & ~(beat_next & (beat_next_pair == addr[j][5:4]))
                             & ~(last_alloc & (last_alloc_set == addr[j][12:6]) & (last_alloc_way == way[j]));
      entry_discard[j]     = valid[j] & (state[j] == STATE_DISCARD) & ~started[j];
      entry_full[j]        = bytes[j] == 8'hff;
      entry_in_flight[j]   = (stage1_valid & (addr[stage1_index] == addr[j]))
                             | (stage2_valid & (addr[stage2_index] == addr[j]));
      entry_replay_bank[j] = replay_request.addr[5:3] == addr[j][5:3];
    end
  end

  assign candidate = |(start_select & entry_candidate) & ~bubble_pending;
  assign full      = |(start_select & entry_full);
  assign in_flight = |(start_select & entry_in_flight);

  // The start entry's bank, set and way
  logic [2:0]          start_bank;
  logic [SET_BITS-1:0] start_set;
  logic [1:0]          start_way;

  always_comb begin
    start_bank = '0;
    start_set  = '0;
    start_way  = '0;
    for (int j = 0; j < E; j++) begin
      start_bank |= {3{start_select[j]}} & addr[j][5:3];
      start_set  |= {SET_BITS{start_select[j]}} & addr[j][12:6];
      start_way  |= {2{start_select[j]}} & way[j];
    end
  end

  // A store whose fill had a read error leaves in its turn and writes nothing.
  // It holds no way and waits for no older load, because none of it is written.
  assign discard_start = |(start_select & entry_discard);

  // A replayed load staged now reaches T in this start's write slot, so the
  // start waits for it, as its read waits for loads at T. After two such
  // cycles the drain is urgent and takes its bank from the loads, which
  // replay, so a stream of loads can't hold the drain back.
  logic       replay_in_bank;
  logic       replay_hold;
  logic [1:0] wait_count;

  assign replay_in_bank = (|replay_valid) & ~replay_request.store & |(start_select & entry_replay_bank);
  assign replay_hold    = replay_in_bank & ~drain_urgent;
  assign drain_urgent   = wait_count == 2'd2;

  assign drain_read_request = candidate & ~full & ~in_flight & ~replay_hold;
  assign drain_read_bank    = start_bank;
  assign drain_read_set     = start_set;
  assign drain_read_way     = start_way;
  assign drain_start        = discard_start | (candidate & ~replay_hold & (full | drain_read_grant));
  assign next_to_start      = start;

  // Count the cycles that the store ready to start has waited
  always_ff @(posedge clk) begin
    if (!rst_sync_n || drain_start) begin
      wait_count <= '0;
    end else if (candidate && !drain_urgent) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  logic [2:0]          stage1_bank;
  logic [SET_BITS-1:0] stage1_set;
  logic [1:0]          stage1_way;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= drain_start;
      stage2_valid <= stage1_valid;
    end
    stage1_discard   <= discard_start;
    stage2_discard   <= stage1_discard;
    stage1_index     <= start;
    stage1_bank      <= start_bank;
    stage1_set       <= start_set;
    stage1_way       <= start_way;
    stage2_index     <= stage1_index;
    drain_write_bank <= stage1_bank;
    drain_write_set  <= stage1_set;
    drain_write_way  <= stage1_way;
  end

  // Merge and write in the fixed slot
  logic [63:0] merged;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged[8*b +: 8] = bytes[stage2_index][b] ? data[stage2_index][8*b +: 8]
                                                : bank_data[drain_write_bank][8*b +: 8];
    end
  end

  assign drain_write      = stage2_valid & ~stage2_discard;
  assign drain_write_data = merged;

  always_comb begin
    release_entry = '0;
    if (stage2_valid) begin
      release_entry[stage2_index] = 1'b1;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      head  <= '0;
      start <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      tail  <= tail + 3'(accepted_count);
      count <= count + {2'd0, accepted_count} - {3'd0, stage2_valid};
      if (drain_start) begin
        start <= start + 3'd1;
      end
      if (stage2_valid) begin
        head <= head + 3'd1;
      end
    end
  end

  // Entry updates
  for (genvar j = 0; j < E; j++) begin : g_entry
    logic [1:0] accepted_here;
    logic [1:0] looked_up;
    logic       pipe;
    logic       gated_clk;
    logic [3:0] thread_slots_freed;

    // Older loads of the thread to this line hold the drain. Every lookup
    // takes a fresh list, since the query leaves out younger loads.
    logic                        lookup_now;
    logic [LOAD_SLOTS-1:0]       next_blocked_slots;
    logic [OVERFLOW_ENTRIES-1:0] current_overflow;
    logic [OVERFLOW_ENTRIES-1:0] next_blocked_overflow;

    always_comb begin
      lookup_now          = |looked_up;
      next_blocked_slots    = (lookup_now ? t_block_slots[pipe] : blocked_slots[j]) & ~thread_slots_freed;
      current_overflow      = lookup_now ? t_block_overflow[pipe] : blocked_overflow[j];
      next_blocked_overflow = current_overflow;
      if (overflow_move && current_overflow[overflow_pop_slot]) begin
        next_blocked_slots[overflow_move_slot] = 1'b1;
      end
      if (overflow_pop) begin
        next_blocked_overflow[overflow_pop_slot] = 1'b0;
      end
    end

    always_comb begin
      accepted_here[0] = accept_store[0] & (tail == 3'(j));
      accepted_here[1] = accept_store[1] & (accept_store[0] ? (tail_next == 3'(j)) : (tail == 3'(j)));
      for (int p = 0; p < 2; p++) begin
        looked_up[p] = t_request[p].valid & t_request[p].store & (t_request[p].store_index == 3'(j));
      end
      pipe               = looked_up[1];
      thread_slots_freed = slot_freed[4*thread[j] +: 4];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        valid[j] <= 1'b0;
      end else if (|accepted_here) begin
        valid[j] <= 1'b1;
      end else if (release_entry[j]) begin
        valid[j] <= 1'b0;
      end

      // Hold a free entry, or one that frees now, ready for a store. Taking the
      // port valids out of this choice shortens the path from the request pins.
      if (!valid[j] || release_entry[j]) begin
        state[j]   <= STATE_LOOKUP;
        started[j] <= 1'b0;
      end else begin
        if (|looked_up) begin
          if (outcome[pipe].store_way_known) begin
            state[j] <= STATE_WAY;
          end else if (outcome[pipe].store_relookup) begin
            state[j] <= STATE_NEED;
          end else if (outcome[pipe].wait_fill) begin
            state[j] <= STATE_PENDING;
          end else begin
            state[j] <= (resource_event || tick) ? STATE_NEED : STATE_WAIT;
          end
        end else if (state[j] == STATE_PENDING && fill_t_valid && pending_index[j] == fill_t_index) begin
          state[j] <= fill_t_error ? STATE_DISCARD : STATE_WAY;
        end else if (state[j] == STATE_WAIT && (resource_event || tick)) begin
          state[j] <= STATE_NEED;
        end else if (state[j] == STATE_WAY && !started[j] && last_alloc
                     && addr[j][12:6] == last_alloc_set && way[j] == last_alloc_way) begin
          state[j] <= STATE_NEED;
        end else if (state[j] == STATE_NEED && lookup_taken && lookup_index == 3'(j)) begin
          state[j] <= STATE_INFLIGHT;
        end
        if (drain_start && start == 3'(j)) begin
          started[j] <= 1'b1;
        end
      end

      // Way, fill entry and blocking loads come with lookups, never with acceptance
      if (|looked_up) begin
        way[j]           <= outcome[pipe].store_way;
        pending_index[j] <= outcome[pipe].fill_index;
      end else if (state[j] == STATE_PENDING && fill_t_valid && pending_index[j] == fill_t_index) begin
        way[j] <= fill_t_way;
      end
      blocked_slots[j]    <= next_blocked_slots;
      blocked_overflow[j] <= next_blocked_overflow;
    end

    // Payload through a gated clock
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|accepted_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [2:0]  payload_thread;
    logic [39:3] payload_addr;
    logic [7:0]  payload_bytes;
    logic [63:0] payload_data;

    // Select by port 0's hit alone, which is the shorter term
    always_ff @(posedge gated_clk) begin
      payload_thread <= accepted_here[0] ? req_thread[0] : req_thread[1];
      payload_addr   <= accepted_here[0] ? req_addr[0][39:3] : req_addr[1][39:3];
      payload_bytes  <= port_bytes[~accepted_here[0]];
      payload_data   <= port_data[~accepted_here[0]];
    end

    assign thread[j] = payload_thread;
    assign addr[j]   = payload_addr;
    assign bytes[j]  = payload_bytes;
    assign data[j]   = payload_data;
  end

endmodule
