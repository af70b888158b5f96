// Per-thread load buffers, overflow queue and replay choice
module lsu_load_buffer
  import lsu_pkg::*;
#(
  parameter int MISS_ENTRIES = 12
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  // Queries at I and T
  input  request_t [1:0]                i_request,
  input  request_t [1:0]                t_request,
  input  logic                          pair_same_line,
  output logic [1:0]                    t_same_line_load,
  output logic [1:0]                    t_thread_overflow,
  output logic [1:0][LOAD_SLOTS-1:0]    t_store_block_slots,
  output logic [1:0][OVERFLOW_ENTRIES-1:0] t_store_block_overflow,

  // Outcomes at T
  input  outcome_t [1:0]                outcome,

  // Events
  input  logic                          wake_valid,
  input  logic [4:0]                    wake_index,
  input  logic                          wake_error,
  input  logic                          resource_event,
  input  logic [7:0]                    store_release,
  output logic                          tick,

  // Replay choice
  input  logic                          bubble_next,
  input  logic                          lookup_valid,
  input  request_t                      lookup_request,
  output logic                          lookup_taken,
  output logic [1:0]                    replay_next,
  output logic [1:0]                    replay_valid,
  output request_t                      replay_request,

  // State for the other units
  output logic [MISS_ENTRIES-1:0]       bound,
  output logic                          no_entry_waiters,
  output logic                          overflow_busy,
  output logic [THREADS*LOAD_SLOTS-1:0] slot_freed,
  output logic                          overflow_pop,
  output logic [2:0]                    overflow_pop_slot,
  output logic                          overflow_move,
  output logic [1:0]                    overflow_move_slot
);

  localparam int SLOTS = THREADS * LOAD_SLOTS;

  // Load-buffer entries
  logic [SLOTS-1:0]        valid;
  logic [SLOTS-1:0]        inflight;
  logic [SLOTS-1:0]        wait_fill;
  logic [SLOTS-1:0][4:0]   fill_index;
  logic [SLOTS-1:0]        is_bound;
  logic [SLOTS-1:0]        wait_resource;
  logic [SLOTS-1:0]        no_entry;
  logic [SLOTS-1:0][3:0]   depends;
  logic [SLOTS-1:0]        error;
  logic [THREADS-1:0][LOAD_SLOTS-1:0][39:0] addr;
  logic [THREADS-1:0][LOAD_SLOTS-1:0][1:0]  size;
  logic [THREADS-1:0][LOAD_SLOTS-1:0][5:0]  tag;
  logic [THREADS-1:0][LOAD_SLOTS-1:0][7:0]  older_stores;

  // Overflow queue
  localparam int Q = OVERFLOW_ENTRIES;

  logic [Q-1:0]            queue_valid;
  logic [Q-1:0][2:0]       queue_thread;
  logic [Q-1:0][39:0]      queue_addr;
  logic [Q-1:0][1:0]       queue_size;
  logic [Q-1:0][5:0]       queue_tag;
  logic [Q-1:0][7:0]       queue_older_stores;
  logic [2:0]              queue_head;
  logic [2:0]              queue_tail;
  logic                    queue_kick;
  logic                    queue_inflight;
  logic [THREADS-1:0]      thread_overflow;

  always_comb begin
    thread_overflow = '0;
    for (int q = 0; q < Q; q++) begin
      if (queue_valid[q]) begin
        thread_overflow[queue_thread[q]] = 1'b1;
      end
    end
  end

  // Free-running tick for waits on resources
  logic [3:0] tick_count;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign tick = tick_count == 4'd15;

  // Same-line loads of the thread, compared at I. Loads placed at the last
  // edge are not in that compare, so T checks them itself.
  logic [1:0][LOAD_SLOTS-1:0] same_line;
  logic [1:0][LOAD_SLOTS-1:0] free_slots;
  logic [1:0][LOAD_SLOTS-1:0] same_line_q;
  logic [1:0]                 placed_valid;
  logic [1:0][1:0]            placed_slot;
  logic [1:0]                 pushed;

  for (genvar p = 0; p < 2; p++) begin : g_query
    logic [LOAD_SLOTS-1:0]       i_valid;
    logic [LOAD_SLOTS-1:0][39:0] i_addr;
    logic [2:0]                  thread;
    logic [LINE_BITS-1:0]        line;
    logic [LOAD_SLOTS-1:0]       thread_valid;
    logic [LOAD_SLOTS-1:0][7:0]  thread_older_stores;

    assign i_valid = valid[4*i_request[p].thread +: 4];
    assign i_addr  = addr[i_request[p].thread];

    // Compare with the loads at T now, which may be placed or queued at this
    // edge. A queue entry that leaves meanwhile still counts, which is safe.
    logic [1:0] after_t_q;
    logic [1:0] thread_after_t_q;
    logic       overflow_q;

    always_ff @(posedge clk) begin
      for (int k = 0; k < LOAD_SLOTS; k++) begin
        same_line_q[p][k] <= i_valid[k] & (i_addr[k][39:6] == i_request[p].addr[39:6]);
      end
      for (int q = 0; q < 2; q++) begin
        thread_after_t_q[q] <= t_request[q].thread == i_request[p].thread;
        after_t_q[q]        <= (t_request[q].thread == i_request[p].thread)
                               & (t_request[q].addr[39:6] == i_request[p].addr[39:6]);
      end
      overflow_q <= thread_overflow[i_request[p].thread];
    end

    assign thread              = t_request[p].thread;
    assign line                = t_request[p].addr[39:6];
    assign thread_valid        = valid[4*thread +: 4];
    assign thread_older_stores = older_stores[thread];

    always_comb begin
      for (int k = 0; k < LOAD_SLOTS; k++) begin
        same_line[p][k] = same_line_q[p][k] & thread_valid[k];
        for (int q = 0; q < 2; q++) begin
          if (placed_valid[q] && after_t_q[q] && placed_slot[q] == 2'(k)) begin
            same_line[p][k] = 1'b1;
          end
        end
        free_slots[p][k] = ~thread_valid[k];
        t_store_block_slots[p][k] = same_line[p][k] & ~thread_older_stores[k][t_request[p].store_index];
      end
      for (int q = 0; q < Q; q++) begin
        t_store_block_overflow[p][q] = queue_valid[q] & (queue_thread[q] == thread)
                                       & (queue_addr[q][39:6] == line)
                                       & ~queue_older_stores[q][t_request[p].store_index];
      end
    end

    assign t_same_line_load[p]  = |same_line[p];
    assign t_thread_overflow[p] = overflow_q | |(pushed & thread_after_t_q);
  end

  // Placement of loads that wait
  logic [1:0]      is_new;
  logic [1:0]      is_replay;
  logic [1:0]      is_queued;
  logic [1:0]      waits;
  logic [1:0]      push;
  logic [1:0]      insert;
  logic [1:0][1:0] insert_slot;
  logic [1:0][3:0] insert_depends;
  logic [1:0][3:0] usable;
  logic            same_thread;

  function automatic logic [1:0] first_slot(input logic [3:0] mask);
    if (mask[0]) begin
      first_slot = 2'd0;
    end else if (mask[1]) begin
      first_slot = 2'd1;
    end else if (mask[2]) begin
      first_slot = 2'd2;
    end else begin
      first_slot = 2'd3;
    end
  endfunction

  // First set bit at or after start, wrapping round
  function automatic logic [1:0] next_slot(input logic [3:0] mask, input logic [1:0] start);
    logic [7:0] doubled;

    doubled   = {mask, mask} >> start;
    next_slot = start + first_slot(doubled[3:0]);
  endfunction

  assign same_thread = t_request[0].thread == t_request[1].thread;

  // Choose slots from early signals. Only valid waits for the outcome.
  logic [1:0] can_place;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      is_new[p]    = t_request[p].valid & ~t_request[p].store & (t_request[p].source == SOURCE_NEW);
      is_replay[p] = t_request[p].valid & ~t_request[p].store & (t_request[p].source == SOURCE_REPLAY);
      is_queued[p] = t_request[p].valid & ~t_request[p].store & (t_request[p].source == SOURCE_OVERFLOW);
      waits[p]     = outcome[p].load_wait;
    end

    usable[0]      = free_slots[0];
    insert_slot[0] = first_slot(usable[0]);
    can_place[0]   = (is_new[0] | is_queued[0]) & |usable[0];
    usable[1]      = free_slots[1];
    if (can_place[0] && same_thread) begin
      usable[1][insert_slot[0]] = 1'b0;
    end
    insert_slot[1] = first_slot(usable[1]);
    can_place[1]   = (is_new[1] | is_queued[1]) & |usable[1];

    push[0]   = is_new[0] & waits[0] & (t_thread_overflow[0] | ~|usable[0]);
    insert[0] = can_place[0] & waits[0] & ~push[0];
    push[1]   = is_new[1] & waits[1] & (t_thread_overflow[1] | (push[0] & same_thread) | ~|usable[1]);
    insert[1] = can_place[1] & waits[1] & ~push[1];

    // A dependence on a slot that stays empty is dropped a cycle later
    insert_depends[0] = same_line[0];
    insert_depends[1] = same_line[1];
    if (can_place[0] && is_new[0] && is_new[1] && same_thread && pair_same_line) begin
      insert_depends[1][insert_slot[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      placed_valid <= '0;
      pushed       <= '0;
    end else begin
      placed_valid <= insert;
      pushed       <= push;
    end
    for (int p = 0; p < 2; p++) begin
      placed_slot[p] <= insert_slot[p];
    end
  end

  // Replay choice: overflow head, then load buffers and store lookups in turn.
  // Threads and the slots of each thread are taken round-robin, because a
  // load that a fill has woken must not wait behind slots that are refused
  // again and again; its miss entry frees only after its replay.
  logic [THREADS-1:0] thread_ready;
  logic [SLOTS-1:0]   ready;
  logic [2:0]         round_robin;
  logic [2:0]         chosen_thread;
  logic [1:0]         chosen_slot;
  logic               lookup_turn;
  logic               target;
  logic               take_queue;
  logic               take_load;
  logic               take_lookup;
  logic               any_ready;
  logic [THREADS-1:0] at_or_after;
  logic [THREADS-1:0][1:0] slot_pointer;
  logic [THREADS-1:0][1:0] thread_slot;

  // Ready loads, registered. A ready load leaves that state only by being
  // picked, so the last pick is masked and the rest is exact.
  logic [SLOTS-1:0] ready_q;
  logic [SLOTS-1:0] picked_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_q[i] <= rst_sync_n & valid[i] & ~inflight[i] & ~wait_fill[i] & ~wait_resource[i]
                    & (depends[i] == 4'd0);
    end
  end

  always_comb begin
    ready = ready_q & ~picked_q;
    for (int t = 0; t < THREADS; t++) begin
      thread_ready[t] = |ready[4*t +: 4];
      thread_slot[t]  = next_slot(ready[4*t +: 4], slot_pointer[t]);
    end
    any_ready = |thread_ready;

    // First thread with a ready load at or after the round-robin pointer
    at_or_after = thread_ready & ~((8'd1 << round_robin) - 8'd1);
    chosen_thread = '0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (at_or_after != '0 ? at_or_after[t] : thread_ready[t]) begin
        chosen_thread = 3'(t);
      end
    end
    chosen_slot = thread_slot[chosen_thread];

    take_queue  = ~bubble_next & queue_valid[queue_head] & queue_kick & ~queue_inflight;
    take_load   = ~bubble_next & ~take_queue & any_ready & (~lookup_turn | ~lookup_valid);
    take_lookup = ~bubble_next & ~take_queue & lookup_valid & (lookup_turn | ~any_ready);
  end

  assign lookup_taken   = take_lookup;
  assign replay_next[0] = (take_queue | take_load | take_lookup) & ~target;
  assign replay_next[1] = (take_queue | take_load | take_lookup) & target;

  // Staged request, injected at the next edge
  request_t staged;
  logic     staged_valid;
  logic     staged_target;
  request_t chosen;

  always_comb begin
    chosen = '0;
    if (take_queue) begin
      chosen.valid        = 1'b1;
      chosen.source       = SOURCE_OVERFLOW;
      chosen.thread       = queue_thread[queue_head];
      chosen.size         = queue_size[queue_head];
      chosen.addr         = queue_addr[queue_head];
      chosen.tag          = queue_tag[queue_head];
      chosen.older_stores = queue_older_stores[queue_head];
    end else if (take_load) begin
      chosen.valid        = 1'b1;
      chosen.source       = SOURCE_REPLAY;
      chosen.thread       = chosen_thread;
      chosen.size         = size[chosen_thread][chosen_slot];
      chosen.addr         = addr[chosen_thread][chosen_slot];
      chosen.tag          = tag[chosen_thread][chosen_slot];
      chosen.older_stores = older_stores[chosen_thread][chosen_slot];
      chosen.slot         = chosen_slot;
      chosen.error        = error[4*chosen_thread + chosen_slot];
    end else begin
      chosen = lookup_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      staged_valid <= 1'b0;
      round_robin  <= '0;
      slot_pointer <= '0;
      lookup_turn  <= 1'b0;
      target       <= 1'b0;
    end else begin
      staged_valid <= take_queue | take_load | take_lookup;
      if (take_load) begin
        round_robin                 <= chosen_thread + 3'd1;
        slot_pointer[chosen_thread] <= chosen_slot + 2'd1;
      end
      if (take_load && lookup_valid) begin
        lookup_turn <= 1'b1;
      end else if (take_lookup) begin
        lookup_turn <= 1'b0;
      end
      if (take_queue || take_load || take_lookup) begin
        target <= ~target;
      end
    end
    staged_target             <= target;
    staged                    <= chosen;
    staged.older_stores       <= chosen.older_stores & ~store_release;
  end

  assign replay_valid[0] = staged_valid & ~staged_target;
  assign replay_valid[1] = staged_valid & staged_target;
  assign replay_request  = staged;

  // Load-buffer entry updates
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] picks;

  always_ff @(posedge clk) begin
    picked_q <= picks;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int         T      = i / LOAD_SLOTS;
    localparam int         K      = i % LOAD_SLOTS;
    localparam logic [2:0] THREAD = 3'(T);
    localparam logic [1:0] SLOT   = 2'(K);

    logic [1:0] targeted;
    logic [1:0] inserted_by;
    logic [1:0] updated_by;
    logic       written;
    logic       pick;
    logic       source_pipe;
    logic       gated_clk;
    logic       woken;
    logic [3:0] thread_freed;
    logic [3:0] thread_valid;

    always_comb begin
      for (int p = 0; p < 2; p++) begin
        targeted[p]    = can_place[p] & (t_request[p].thread == THREAD) & (insert_slot[p] == SLOT);
        inserted_by[p] = targeted[p] & insert[p];
        updated_by[p]  = is_replay[p] & (t_request[p].thread == THREAD) & (t_request[p].slot == SLOT);
      end
      written      = |targeted | |updated_by;
      source_pipe  = targeted[1] | updated_by[1];
      pick         = take_load & (chosen_thread == THREAD) & (chosen_slot == SLOT);
      picks[i]     = pick;
      freed[i]     = |(updated_by & {outcome[1].load_done, outcome[0].load_done});
      woken        = wake_valid & (wake_index == outcome[source_pipe].fill_index);
      thread_freed = slot_freed[4*T +: 4];
      thread_valid = valid[4*T +: 4];
    end

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        valid[i]    <= 1'b0;
        inflight[i] <= 1'b0;
      end else begin
        if (|inserted_by) begin
          valid[i] <= 1'b1;
        end else if (freed[i]) begin
          valid[i] <= 1'b0;
        end
        if (pick) begin
          inflight[i] <= 1'b1;
        end else if (written) begin
          inflight[i] <= 1'b0;
        end
      end

      // Fields follow the pipe that aims at the slot. An empty slot ignores them.
      if (written) begin
        wait_fill[i]     <= outcome[source_pipe].wait_fill & ~woken;
        wait_resource[i] <= outcome[source_pipe].wait_resource & ~resource_event;
        no_entry[i]      <= outcome[source_pipe].no_entry;
        if (outcome[source_pipe].wait_fill) begin
          fill_index[i] <= outcome[source_pipe].fill_index;
          is_bound[i]   <= 1'b1;
          error[i]      <= woken & wake_error;
        end else if (|targeted) begin
          is_bound[i] <= 1'b0;
          error[i]    <= 1'b0;
        end
      end else begin
        // Only a load that waits for this fill takes its error. The index
        // of an earlier wait stays in the slot after that wait has ended.
        if (wait_fill[i] && wake_valid && wake_index == fill_index[i]) begin
          wait_fill[i] <= 1'b0;
          error[i]     <= wake_error;
        end
        if (resource_event || tick) begin
          wait_resource[i] <= 1'b0;
        end
      end
      if (|targeted) begin
        depends[i]         <= insert_depends[source_pipe] & ~thread_freed;
        older_stores[T][K] <= t_request[source_pipe].older_stores & ~store_release;
      end else begin
        depends[i]         <= depends[i] & ~thread_freed & thread_valid;
        older_stores[T][K] <= older_stores[T][K] & ~store_release;
      end
    end

    // Payload through a gated clock
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|targeted),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [39:0] payload_addr;
    logic [1:0]  payload_size;
    logic [5:0]  payload_tag;

    always_ff @(posedge gated_clk) begin
      payload_addr <= t_request[source_pipe].addr;
      payload_size <= t_request[source_pipe].size;
      payload_tag  <= t_request[source_pipe].tag;
    end

    assign addr[T][K] = payload_addr;
    assign size[T][K] = payload_size;
    assign tag[T][K]  = payload_tag;
  end

  assign slot_freed = freed;

  // Bindings to miss-table entries, and waiters for a free entry
  always_comb begin
    bound = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (valid[i] && is_bound[i]) begin
        bound[fill_index[i][$clog2(MISS_ENTRIES)-1:0]] = 1'b1;
      end
    end
  end

  // Count a load refused for want of an entry until its replay is judged
  // again, not only while it waits for an event. The event that frees an
  // entry also ends its wait, and a new miss in the cycles before its
  // replay reaches T would otherwise take the entry.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      no_entry_waiters <= 1'b0;
    end else begin
      no_entry_waiters <= |(valid & no_entry);
    end
  end

  // Overflow queue updates
  logic       queue_done;
  logic       queue_stays;
  logic       queue_pipe;
  logic [2:0] push_first;
  logic [2:0] push_second;

  always_comb begin
    queue_pipe  = is_queued[1];
    queue_done  = (is_queued[0] & (outcome[0].load_done | insert[0]))
                  | (is_queued[1] & (outcome[1].load_done | insert[1]));
    queue_stays = (is_queued[0] | is_queued[1]) & ~queue_done;
    push_first  = queue_tail;
    push_second = push[0] ? queue_tail + 3'd1 : queue_tail;
  end

  assign overflow_busy      = |queue_valid | |push;
  assign overflow_pop       = queue_done;
  assign overflow_pop_slot  = queue_head;
  assign overflow_move      = is_queued[queue_pipe] & insert[queue_pipe];
  assign overflow_move_slot = insert_slot[queue_pipe];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      queue_valid    <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_kick     <= 1'b0;
      queue_inflight <= 1'b0;
    end else begin
      if (queue_done) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 3'd1;
      end
      if (push[0]) begin
        queue_valid[push_first] <= 1'b1;
      end
      if (push[1]) begin
        queue_valid[push_second] <= 1'b1;
      end
      if (push[0] && push[1]) begin
        queue_tail <= queue_tail + 3'd2;
      end else if (push[0] || push[1]) begin
        queue_tail <= queue_tail + 3'd1;
      end

      // Kick the head when its thread has room, or on the tick
      if (take_queue) begin
        queue_inflight <= 1'b1;
        queue_kick     <= 1'b0;
      end else if (queue_done || queue_stays) begin
        queue_inflight <= 1'b0;
      end else if (!queue_inflight && queue_valid[queue_head]
                   && (tick || ~&valid[4*queue_thread[queue_head] +: 4])) begin
        queue_kick <= 1'b1;
      end
    end

    for (int q = 0; q < Q; q++) begin
      queue_older_stores[q] <= queue_older_stores[q] & ~store_release;
    end
    if (push[0]) begin
      queue_thread[push_first]       <= t_request[0].thread;
      queue_addr[push_first]         <= t_request[0].addr;
      queue_size[push_first]         <= t_request[0].size;
      queue_tag[push_first]          <= t_request[0].tag;
      queue_older_stores[push_first] <= t_request[0].older_stores & ~store_release;
    end
    if (push[1]) begin
      queue_thread[push_second]       <= t_request[1].thread;
      queue_addr[push_second]         <= t_request[1].addr;
      queue_size[push_second]         <= t_request[1].size;
      queue_tag[push_second]          <= t_request[1].tag;
      queue_older_stores[push_second] <= t_request[1].older_stores & ~store_release;
    end
  end

endmodule
