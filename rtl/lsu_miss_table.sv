// Miss table
module lsu_miss_table
  import lsu_pkg::*;
#(
  parameter int MISS_ENTRIES = 12,
  parameter int ID_WIDTH = $clog2(MISS_ENTRIES)
) (
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          scan_en,

  // Line match at I
  input  logic [1:0][LINE_BITS-1:0]     lookup_line,
  input  logic [1:0][LINE_BITS-1:0]     t_line,
  output logic [1:0]                    t_merge,
  output logic [1:0][4:0]               t_merge_index,
  output logic [1:0]                    t_victim_busy,

  // Allocation at T
  input  logic [1:0]                    alloc_request,
  input  logic [1:0][2:0]               alloc_thread,
  input  logic [1:0]                    alloc_new,
  input  logic [1:0]                    alloc_head_store,
  input  logic                          pipe0_older,
  input  logic [1:0][3:0]               t_valid_ways,
  input  logic [1:0][3:0]               t_dirty_ways,
  input  logic [1:0][3:0]               t_pinned,
  input  logic [1:0][3:0]               t_started_pinned,
  input  logic [1:0][3:0][TAG_BITS-1:0] t_tags,
  input  logic                          no_entry_waiters,
  input  logic [8*5-1:0]                quota,
  output logic [1:0]                    alloc_grant,
  output logic [1:0]                    alloc_refused,
  output logic [1:0]                    alloc_no_entry,
  output logic [4:0]                    alloc_index,
  output logic                          alloc_valid,
  output logic [SET_BITS-1:0]           alloc_set,
  output logic [1:0]                    alloc_way,

  // Bubbles
  output logic                          bubble_next,
  output logic                          bubble_pending,
  output logic                          tag_write,
  output logic [SET_BITS-1:0]           tag_write_set,
  output logic                          tag_write_half,
  output logic [2*TAG_BITS-1:0]         tag_write_word,
  output logic                          fill_valid_set,
  output logic [SET_BITS-1:0]           fill_set,
  output logic [1:0]                    fill_way,
  output logic                          wake_valid,
  output logic [4:0]                    wake_index,
  output logic                          wake_error,
  output logic                          fill_t_valid,
  output logic                          fill_t_error,
  output logic [4:0]                    fill_t_index,
  output logic [1:0]                    fill_t_way,
  output logic                          beat_write,
  output logic [1:0]                    beat_pair,
  output logic [SET_BITS-1:0]           beat_set,
  output logic [1:0]                    beat_way,
  output logic [127:0]                  beat_data,
  output logic                          beat_next,
  output logic [1:0]                    beat_next_pair,
  output logic                          evict_t_valid,
  output logic [SET_BITS-1:0]           evict_t_set,
  output logic [1:0]                    evict_t_way,

  // Write-back buffers
  input  logic [1:0]                    writeback_free,
  output logic                          writeback_reserve,
  output logic                          writeback_reserve_index,
  output logic                          writeback_capture,
  output logic                          writeback_discard,
  output logic                          writeback_capture_index,
  output logic [LINE_BITS-1:0]          writeback_capture_line,

  // Load-buffer bindings
  input  logic [MISS_ENTRIES-1:0]       bound,
  output logic                          entry_freed,

  // Read error report
  output logic                          read_error,
  output logic [LINE_BITS-1:0]          read_error_line,

  // AXI read address and data
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [ID_WIDTH-1:0]           m_axi_arid,
  output logic [39:0]                   m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready,
  input  logic [ID_WIDTH-1:0]           m_axi_rid,
  input  logic [127:0]                  m_axi_rdata,
  input  logic [1:0]                    m_axi_rresp,
  input  logic                          m_axi_rlast
);

  localparam int N = MISS_ENTRIES;
  localparam int IW = $clog2(MISS_ENTRIES);

  // Entry state
  logic [N-1:0]                 entry_valid;
  logic [N-1:0]                 entry_open;
  logic [N-1:0]                 entry_fill_scheduled;
  logic [N-1:0]                 entry_filled;
  logic [N-1:0]                 entry_ar_sent;
  logic [N-1:0][2:0]            entry_beats;
  logic [N-1:0]                 entry_error;
  logic [N-1:0]                 entry_victim_dirty;
  logic [N-1:0]                 entry_victim_read;
  logic [N-1:0]                 entry_evict_scheduled;
  logic [N-1:0]                 entry_victim_lost;
  logic [N-1:0][LINE_BITS-1:0]  entry_line;
  logic [N-1:0][1:0]            entry_way;
  logic [N-1:0][TAG_BITS-1:0]   entry_neighbour_tag;
  logic [N-1:0][TAG_BITS-1:0]   entry_victim_tag;
  logic [N-1:0][2:0]            entry_owner;
  logic [7:0][4:0]              owned_count;
  logic [7:0]                   lfsr;

  // Read channel registered at the pins
  logic                         r_valid_q;
  logic [ID_WIDTH-1:0]          r_id_q;
  logic [127:0]                 r_data_q;
  logic                         r_error_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid;
    end
    r_id_q    <= m_axi_rid;
    r_data_q  <= m_axi_rdata;
    r_error_q <= m_axi_rresp[1];
  end

  assign m_axi_rready = rst_sync_n;

  // Beats go straight into the reserved way, two banks each, two cycles after
  // the pin register, so that a drain start can see them coming
  logic [1:0]          r_pair;
  logic                beat1_valid;
  logic [1:0]          beat1_pair;
  logic [SET_BITS-1:0] beat1_set;
  logic [1:0]          beat1_way;
  logic [127:0]        beat1_data;
  logic                beat2_valid;

  // Read back zero for an index past the last entry (an unknown read ID)
  logic r_id_known;

  assign r_id_known = 32'(r_id_q[IW-1:0]) < N;

  // A beat counts only for an entry that awaits it: valid, its read address
  // sent and fewer than four beats in. Any other beat is taken from the bus
  // and dropped here, before it reaches a bank or an entry. The drain start
  // still sees every beat, because the ID check would lengthen its path, so
  // a dropped beat can defer a drain into its bank pair by a cycle.
  logic [N-1:0] entry_awaiting;
  logic         r_accept;

  for (genvar e = 0; e < N; e++) begin : g_awaiting
    assign entry_awaiting[e] = entry_valid[e] & entry_ar_sent[e] & ~entry_beats[e][2];
  end

  assign r_accept = r_valid_q & (r_id_known ? entry_awaiting[r_id_q[IW-1:0]] : 1'b0);

  assign r_pair         = r_id_known ? entry_beats[r_id_q[IW-1:0]][1:0] : '0;
  assign beat_next      = r_valid_q;
  assign beat_next_pair = r_pair;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat1_valid <= 1'b0;
      beat2_valid <= 1'b0;
    end else begin
      beat1_valid <= r_accept;
      beat2_valid <= beat1_valid;
    end
    beat1_pair <= r_pair;
    beat1_set  <= r_id_known ? entry_line[r_id_q[IW-1:0]][SET_BITS-1:0] : '0;
    beat1_way  <= r_id_known ? entry_way[r_id_q[IW-1:0]] : '0;
    beat_pair  <= beat1_pair;
    beat_set   <= beat1_set;
    beat_way   <= beat1_way;
  end

  // Beat data through gated clocks, loaded only behind a beat
  logic beat1_clk;
  logic beat_clk;

  lsu_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (r_valid_q),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  lsu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat1_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1_data <= r_data_q;
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= beat1_data;
  end

  assign beat_write = beat2_valid;

  // Line match at I, registered for T
  logic [1:0]      merge_q;
  logic [1:0][4:0] merge_index_q;
  logic [1:0]      victim_q;

  for (genvar p = 0; p < 2; p++) begin : g_lookup
    logic [N-1:0] match;
    logic [N-1:0] victim_match;
    logic [4:0]   match_index;

    always_comb begin
      match_index = '0;
      for (int e = 0; e < N; e++) begin
        match[e] = entry_valid[e] & entry_open[e] & (entry_line[e] == lookup_line[p]);
        victim_match[e] = entry_valid[e] & entry_victim_dirty[e] & ~entry_victim_read[e]
                          & (entry_line[e][SET_BITS-1:0] == lookup_line[p][SET_BITS-1:0])
                          & (entry_victim_tag[e] == lookup_line[p][LINE_BITS-1:SET_BITS]);
        if (match[e]) begin
          match_index = match_index | 5'(e);
        end
      end
    end

    always_ff @(posedge clk) begin
      merge_q[p]       <= |match;
      merge_index_q[p] <= match_index;
      victim_q[p]      <= |victim_match;
    end
  end

  // Previous allocation, for the bypass at T
  logic                 previous_valid;
  logic [LINE_BITS-1:0] previous_line;
  logic [4:0]           previous_index;
  logic                 previous_victim_dirty;
  logic [TAG_BITS-1:0]  previous_victim_tag;
  logic [2:0]           previous_owner;
  logic                 previous_half;

  for (genvar p = 0; p < 2; p++) begin : g_bypass
    logic same_line;
    logic same_victim;

    assign same_line   = previous_valid & (previous_line == t_line[p]);
    assign same_victim = previous_valid & previous_victim_dirty
                         & (previous_line[SET_BITS-1:0] == t_line[p][SET_BITS-1:0])
                         & (previous_victim_tag == t_line[p][LINE_BITS-1:SET_BITS]);
    assign t_merge[p]       = merge_q[p] | same_line;
    assign t_merge_index[p] = same_line ? previous_index : merge_index_q[p];
    assign t_victim_busy[p] = victim_q[p] | same_victim;
  end

  // Free entry and quota
  logic [N-1:0] free_vector;
  logic         free_any;
  logic [4:0]   free_index;
  logic [7:0]   under_quota;

  always_comb begin
    free_vector = ~entry_valid;
    free_any    = |free_vector;
    free_index  = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        free_index = 5'(e);
      end
    end
    for (int t = 0; t < 8; t++) begin
      under_quota[t] = (owned_count[t] + {4'd0, previous_valid & (previous_owner == 3'(t))}) < quota[5*t +: 5];
    end
  end

  // Victim choice for each pipe. Tag words with a fill outstanding are found
  // at I. An entry freed since then still counts, which only delays a choice.
  logic [1:0]      can_allocate;
  logic [1:0][1:0] victim_way;

  // First way of a mask at or after a random start
  function automatic logic [1:0] random_way(input logic [3:0] mask, input logic [1:0] start);
    logic [3:0] rotated;
    logic [1:0] offset;
    rotated = (mask >> start) | (mask << (3'd4 - {1'b0, start}));
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
    random_way = offset + start;
  endfunction

  logic [1:0][TAG_BITS-1:0] victim_tag;
  logic [1:0][TAG_BITS-1:0] neighbour_tag;

  for (genvar p = 0; p < 2; p++) begin : g_victim
    logic [1:0] reserved_q;
    logic [1:0] reserved_half;
    logic [3:0] eligible;
    logic [3:0] invalid_ways;
    logic [3:0] unpinned_ways;

    always_ff @(posedge clk) begin
      reserved_q <= '0;
      for (int e = 0; e < N; e++) begin
        if (entry_valid[e] && entry_line[e][SET_BITS-1:0] == lookup_line[p][SET_BITS-1:0]) begin
          reserved_q[entry_way[e][1]] <= 1'b1;
        end
      end
    end

    always_comb begin
      reserved_half = reserved_q;
      if (previous_valid && previous_line[SET_BITS-1:0] == t_line[p][SET_BITS-1:0]) begin
        reserved_half[previous_half] = 1'b1;
      end
      for (int w = 0; w < 4; w++) begin
        eligible[w] = ~reserved_half[w/2] & ~t_started_pinned[p][w]
                      & (~t_pinned[p][w] | alloc_head_store[p]);
      end
      invalid_ways  = eligible & ~t_valid_ways[p];
      unpinned_ways = eligible & ~t_pinned[p];

      // Prefer an invalid way, then one that no store holds
      if (|invalid_ways) begin
        victim_way[p] = random_way(invalid_ways, lfsr[1:0]);
      end else if (|unpinned_ways) begin
        victim_way[p] = random_way(unpinned_ways, lfsr[1:0]);
      end else begin
        victim_way[p] = random_way(eligible, lfsr[1:0]);
      end
      victim_tag[p]    = t_tags[p][victim_way[p]];
      neighbour_tag[p] = t_tags[p][victim_way[p] ^ 2'd1];

      can_allocate[p]   = (|eligible) & free_any & under_quota[alloc_thread[p]]
                          & ~(alloc_new[p] & no_entry_waiters);
      alloc_no_entry[p] = ~free_any | (alloc_new[p] & no_entry_waiters);
    end
  end

  // One allocation a cycle, the older request first
  logic [1:0] wants;
  logic       chosen;

  assign wants          = alloc_request & can_allocate;
  assign chosen         = (wants == 2'b11) ? ~pipe0_older : wants[1];
  assign alloc_grant[0] = wants[0] & ~chosen;
  assign alloc_grant[1] = wants[1] & chosen;
  assign alloc_refused  = alloc_request & ~can_allocate;
  assign alloc_valid    = |wants;
  assign alloc_index    = free_index;
  assign alloc_set      = t_line[chosen][SET_BITS-1:0];
  assign alloc_way      = victim_way[chosen];

  logic                 new_victim_dirty;
  logic [TAG_BITS-1:0]  new_victim_tag;
  logic [TAG_BITS-1:0]  new_neighbour_tag;

  assign new_victim_dirty  = t_valid_ways[chosen][alloc_way] & t_dirty_ways[chosen][alloc_way];
  assign new_victim_tag    = victim_tag[chosen];
  assign new_neighbour_tag = neighbour_tag[chosen];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      lfsr           <= 8'h5a;
      previous_valid <= 1'b0;
    end else begin
      lfsr           <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
      previous_valid <= alloc_valid;
    end
    previous_line         <= t_line[chosen];
    previous_index        <= free_index;
    previous_victim_dirty <= new_victim_dirty;
    previous_victim_tag   <= new_victim_tag;
    previous_owner        <= alloc_thread[chosen];
    previous_half         <= alloc_way[1];
  end

  // First entry at or after a pointer, else the first entry
  function automatic logic [4:0] first_from(input logic [N-1:0] vector, input logic [4:0] pointer);
    logic [N-1:0] at_or_after;
    for (int e = 0; e < N; e++) begin
      at_or_after[e] = vector[e] & (5'(e) >= pointer);
    end
    first_from = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (at_or_after != '0 ? at_or_after[e] : vector[e]) begin
        first_from = 5'(e);
      end
    end
  endfunction

  // Bubble choice: victim read-outs first, then fills. Read-outs take turns,
  // so that one can't wait for a write-back buffer forever.
  logic [N-1:0] evict_ready;
  logic [N-1:0] fill_ready;
  logic         evict_any;
  logic         fill_any;
  logic [4:0]   evict_index;
  logic [4:0]   fill_index;
  logic         free_buffer;
  logic [4:0]   evict_pointer;

  always_comb begin
    free_buffer = writeback_free[0] ? 1'b0 : 1'b1;
    fill_index  = '0;
    for (int e = 0; e < N; e++) begin
      evict_ready[e] = entry_valid[e] & entry_victim_dirty[e] & ~entry_victim_read[e]
                       & ~entry_evict_scheduled[e] & (|writeback_free);
      fill_ready[e]  = entry_valid[e] & entry_open[e] & ~entry_fill_scheduled[e] & (entry_beats[e] == 3'd4);
    end
    for (int e = N - 1; e >= 0; e--) begin
      if (fill_ready[e]) begin
        fill_index = 5'(e);
      end
    end
    evict_index = first_from(evict_ready, evict_pointer);
    evict_any   = |evict_ready;
    fill_any    = |fill_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      evict_pointer <= '0;
    end else if (evict_any) begin
      evict_pointer <= evict_index + 5'd1;
    end
  end

  assign bubble_next             = evict_any | fill_any;
  assign writeback_reserve       = evict_any;
  assign writeback_reserve_index = free_buffer;

  // Bubble pipeline: pending, I, T, then the read-out's D and X
  logic       pending_valid;
  logic       pending_evict;
  logic [4:0] pending_index;
  logic       pending_buffer;
  logic       i_valid;
  logic       i_evict;
  logic [4:0] i_index;
  logic       i_buffer;
  logic [LINE_BITS-1:0] i_line;
  logic [1:0]           i_way;
  logic                 i_error;
  logic [TAG_BITS-1:0]  i_neighbour_tag;
  logic       t_valid;
  logic       t_evict;
  logic [4:0] t_index;
  logic       t_buffer;
  logic [SET_BITS-1:0] t_set;
  logic [1:0]          t_way;
  logic                t_error;
  logic       d_evict;
  logic       d_lost;
  logic       x_lost;
  logic       d_buffer;
  logic [4:0] d_index;
  logic       x_evict;
  logic       x_buffer;
  logic [4:0] x_index;
  logic       pending_known;
  logic       x_known;

  assign pending_known = 32'(pending_index[IW-1:0]) < N;
  assign x_known       = 32'(x_index[IW-1:0]) < N;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending_valid <= 1'b0;
      i_valid       <= 1'b0;
      t_valid       <= 1'b0;
      d_evict       <= 1'b0;
      x_evict       <= 1'b0;
      d_lost        <= 1'b0;
      x_lost        <= 1'b0;
    end else begin
      pending_valid <= bubble_next;
      i_valid       <= pending_valid;
      t_valid       <= i_valid;
      d_evict       <= t_valid & t_evict;
      x_evict       <= d_evict;
      d_lost        <= beat2_valid;
      x_lost        <= d_lost;
    end
    pending_evict  <= evict_any;
    pending_index  <= evict_any ? evict_index : fill_index;
    pending_buffer <= free_buffer;
    i_evict         <= pending_evict;
    i_index         <= pending_index;
    i_line          <= pending_known ? entry_line[pending_index[IW-1:0]] : '0;
    i_way           <= pending_known ? entry_way[pending_index[IW-1:0]] : '0;
    i_error         <= pending_known ? entry_error[pending_index[IW-1:0]] : 1'b0;
    i_neighbour_tag <= pending_known ? entry_neighbour_tag[pending_index[IW-1:0]] : '0;
    i_buffer       <= pending_buffer;
    t_evict        <= i_evict;
    t_index        <= i_index;
    t_buffer       <= i_buffer;
    t_set          <= i_line[SET_BITS-1:0];
    t_way          <= i_way;
    t_error        <= i_error;
    d_buffer       <= t_buffer;
    d_index        <= t_index;
    x_buffer       <= d_buffer;
    x_index        <= d_index;
  end

  assign bubble_pending = pending_valid;

  // Fill in the bubble's I cycle: tag word, valid bit, wake list. The entry's
  // fields were copied in the pending cycle, when all beats are in.
  logic i_fill;

  assign i_fill = i_valid & ~i_evict;

  assign tag_write       = i_fill & ~i_error;
  assign tag_write_set   = i_line[SET_BITS-1:0];
  assign tag_write_half  = i_way[1];
  assign tag_write_word  = i_way[0] ? {i_line[LINE_BITS-1:SET_BITS], i_neighbour_tag}
                                    : {i_neighbour_tag, i_line[LINE_BITS-1:SET_BITS]};
  assign fill_valid_set  = i_fill & ~i_error;
  assign fill_set        = i_line[SET_BITS-1:0];
  assign fill_way        = i_way;
  assign wake_valid      = i_fill;
  assign wake_index      = i_index;
  assign wake_error      = i_error;
  assign read_error      = i_fill & i_error;
  assign read_error_line = i_line;

  // Way for waiting stores, and the victim read, in the bubble's T cycle.
  // Set and way come from flops, because the read-out drives all sixteen
  // data macros.
  assign fill_t_valid  = t_valid & ~t_evict;
  assign fill_t_error  = t_error;
  assign fill_t_index  = t_index;
  assign fill_t_way    = t_way;
  assign evict_t_valid = t_valid & t_evict;
  assign evict_t_set   = t_set;
  assign evict_t_way   = t_way;

  // Victim read-out reaches the write-back buffer from the bank read registers.
  // A beat write in the read-out's slot spoils two words, so the read-out is
  // dropped and scheduled again.
  assign writeback_capture       = x_evict;
  assign writeback_discard       = x_lost;
  assign writeback_capture_index = x_buffer;
  assign writeback_capture_line  = x_known ? {entry_victim_tag[x_index[IW-1:0]], entry_line[x_index[IW-1:0]][SET_BITS-1:0]} : '0;

  // Read address issue, ready entries in turn
  logic [N-1:0] ar_ready;
  logic         ar_any;
  logic [4:0]   ar_index;
  logic [4:0]   ar_pointer;
  logic         ar_load;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      ar_ready[e] = entry_valid[e] & ~entry_ar_sent[e] & (~entry_victim_dirty[e] | entry_victim_read[e]);
    end
    ar_index = first_from(ar_ready, ar_pointer);
    ar_any   = |ar_ready;
  end

  // Hold new reads while a dropped read-out waits to be redone. Only the beats
  // already asked for can then spoil it again, so it is redone within a
  // bounded number of tries.
  logic ar_valid_q;
  logic readout_redo;

  assign readout_redo = |(entry_valid & entry_victim_lost & ~entry_victim_read);
  assign ar_load      = ar_any & ~readout_redo & (~ar_valid_q | m_axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_pointer <= '0;
    end else if (ar_load) begin
      ar_pointer <= ar_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (m_axi_arready) begin
      ar_valid_q <= 1'b0;
    end
    if (ar_load) begin
      m_axi_arid   <= ID_WIDTH'(ar_index);
      m_axi_araddr <= {entry_line[ar_index[IW-1:0]], 6'd0};
    end
  end

  assign m_axi_arvalid = ar_valid_q & rst_sync_n;
  assign m_axi_arlen   = 8'd3;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;

  // Take the bindings a cycle late. An entry gets its last binding before its
  // fill's T cycle, and a stale one only delays the free.
  logic [N-1:0] bound_q;

  always_ff @(posedge clk) begin
    bound_q <= bound;
  end

  // Entry updates, one free a cycle
  logic [N-1:0] entry_can_free;
  logic [N-1:0] entry_free_now;
  logic [4:0]   freeing_index;

  always_comb begin
    freeing_index = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (entry_can_free[e]) begin
        freeing_index = 5'(e);
      end
    end
  end

  assign entry_freed = |entry_can_free;

  for (genvar e = 0; e < N; e++) begin : g_entry
    logic allocate;
    logic fresh;
    logic beat;

    // The next free entry takes this cycle's allocation fields whether or not
    // the allocation happens. Only valid waits for the late decision.
    assign fresh    = ~entry_valid[e] & (free_index == 5'(e));
    assign allocate = alloc_valid & fresh;
    assign beat     = r_accept & (32'(r_id_q) == e);
    assign entry_can_free[e] = entry_valid[e] & ~entry_open[e] & entry_filled[e] & ~bound_q[e];
    assign entry_free_now[e] = entry_can_free[e] & (freeing_index == 5'(e));

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
      end else if (entry_free_now[e]) begin
        entry_valid[e] <= 1'b0;
      end

      if (fresh) begin
        entry_open[e]            <= 1'b1;
        entry_fill_scheduled[e]  <= 1'b0;
        entry_filled[e]          <= 1'b0;
        entry_ar_sent[e]         <= 1'b0;
        entry_beats[e]           <= 3'd0;
        entry_error[e]           <= 1'b0;
        entry_victim_dirty[e]    <= new_victim_dirty;
        entry_victim_read[e]     <= 1'b0;
        entry_evict_scheduled[e] <= 1'b0;
        entry_victim_lost[e]     <= 1'b0;
        entry_line[e]            <= t_line[chosen];
        entry_way[e]             <= alloc_way;
        entry_neighbour_tag[e]   <= new_neighbour_tag;
        entry_victim_tag[e]      <= new_victim_tag;
        entry_owner[e]           <= alloc_thread[chosen];
      end else begin
        if (ar_load && ar_index == 5'(e)) begin
          entry_ar_sent[e] <= 1'b1;
        end
        if (beat) begin
          entry_beats[e] <= entry_beats[e] + 3'd1;
          entry_error[e] <= entry_error[e] | r_error_q;
        end
        if (!evict_any && fill_any && fill_index == 5'(e)) begin
          entry_fill_scheduled[e] <= 1'b1;
        end
        if (evict_any && evict_index == 5'(e)) begin
          entry_evict_scheduled[e] <= 1'b1;
        end
        // Leave the line match after the bubble's I cycle, also after a read
        // error, so that a later miss allocates again and reads the line again
        if (i_fill && i_index == 5'(e)) begin
          entry_open[e] <= 1'b0;
        end
        if (t_valid && !t_evict && t_index == 5'(e)) begin
          entry_filled[e] <= 1'b1;
        end
        if (x_evict && x_index == 5'(e)) begin
          entry_victim_read[e]     <= ~x_lost;
          entry_evict_scheduled[e] <= ~x_lost;
          entry_victim_lost[e]     <= x_lost;
        end
      end
    end
  end

  // Count each thread's entries a cycle after the allocation. The quota check
  // adds that allocation itself.
  logic [2:0] freeing_owner;

  assign freeing_owner = entry_owner[freeing_index[IW-1:0]];

  for (genvar t = 0; t < 8; t++) begin : g_owned
    logic increment;
    logic decrement;

    assign increment = previous_valid & (previous_owner == 3'(t));
    assign decrement = entry_freed & (freeing_owner == 3'(t));

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        owned_count[t] <= '0;
      end else if (increment && !decrement) begin
        owned_count[t] <= owned_count[t] + 5'd1;
      end else if (decrement && !increment) begin
        owned_count[t] <= owned_count[t] - 5'd1;
      end
    end
  end

endmodule
