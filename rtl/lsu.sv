// Load-store unit top
module lsu #(
  parameter int MISS_ENTRIES = 12,
  parameter int READ_ID_WIDTH = $clog2(MISS_ENTRIES)
) (
  // Core clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // Request port 0
  input  logic                     req0_valid,
  output logic                     req0_ready,
  input  logic [2:0]               req0_thread,
  input  logic                     req0_store,
  input  logic [1:0]               req0_size,
  input  logic [39:0]              req0_addr,
  input  logic [63:0]              req0_wdata,
  input  logic [5:0]               req0_tag,

  // Request port 1
  input  logic                     req1_valid,
  output logic                     req1_ready,
  input  logic [2:0]               req1_thread,
  input  logic                     req1_store,
  input  logic [1:0]               req1_size,
  input  logic [39:0]              req1_addr,
  input  logic [63:0]              req1_wdata,
  input  logic [5:0]               req1_tag,

  // Return port 0
  output logic                     ret0_valid,
  output logic [63:0]              ret0_data,
  output logic [2:0]               ret0_thread,
  output logic [5:0]               ret0_tag,

  // Return port 1
  output logic                     ret1_valid,
  output logic [63:0]              ret1_data,
  output logic [2:0]               ret1_thread,
  output logic [5:0]               ret1_tag,

  // AXI4 read address
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  output logic [READ_ID_WIDTH-1:0] m_axi_arid,
  output logic [39:0]              m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,

  // AXI4 read data
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  input  logic [READ_ID_WIDTH-1:0] m_axi_rid,
  input  logic [127:0]             m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,

  // AXI4 write address
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic                     m_axi_awid,
  output logic [39:0]              m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,

  // AXI4 write data
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [127:0]             m_axi_wdata,
  output logic [15:0]              m_axi_wstrb,
  output logic                     m_axi_wlast,

  // AXI4 write response
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic                     m_axi_bid,
  input  logic [1:0]               m_axi_bresp,

  // APB slave
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [7:0]               apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [16:0]              scan_in,
  output logic [16:0]              scan_out
);

  import lsu_pkg::*;

  // Reset synchronizer of the core clock
  logic rst_sync_n;

  lsu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Port bundles
  logic [1:0]       req_valid;
  logic [1:0]       req_ready;
  logic [1:0][2:0]  req_thread;
  logic [1:0]       req_store;
  logic [1:0][1:0]  req_size;
  logic [1:0][39:0] req_addr;
  logic [1:0][63:0] req_wdata;
  logic [1:0][5:0]  req_tag;
  logic [1:0]       ret_valid;
  logic [1:0][63:0] ret_data;
  logic [1:0][2:0]  ret_thread;
  logic [1:0][5:0]  ret_tag;

  assign req_valid  = {req1_valid, req0_valid};
  assign req_thread = {req1_thread, req0_thread};
  assign req_store  = {req1_store, req0_store};
  assign req_size   = {req1_size, req0_size};
  assign req_addr   = {req1_addr, req0_addr};
  assign req_wdata  = {req1_wdata, req0_wdata};
  assign req_tag    = {req1_tag, req0_tag};
  assign req0_ready  = req_ready[0];
  assign req1_ready  = req_ready[1];
  assign ret0_valid  = ret_valid[0];
  assign ret0_data   = ret_data[0];
  assign ret0_thread = ret_thread[0];
  assign ret0_tag    = ret_tag[0];
  assign ret1_valid  = ret_valid[1];
  assign ret1_data   = ret_data[1];
  assign ret1_thread = ret_thread[1];
  assign ret1_tag    = ret_tag[1];

  // Interconnect
  request_t [1:0]                   i_request;
  request_t [1:0]                   t_request;
  outcome_t [1:0]                   outcome;
  logic [1:0]                       accepted;
  logic [1:0][7:0]                  accept_older_stores;
  logic [1:0][2:0]                  accept_store_index;
  logic                             store_room;
  logic [1:0][3:0][TAG_BITS-1:0]    t_tags;
  logic [1:0][3:0]                  t_valid_ways;
  logic [1:0][3:0]                  t_dirty_ways;
  logic [1:0]                       t_merge;
  logic [1:0][4:0]                  t_merge_index;
  logic [1:0]                       table_victim_busy;
  logic [1:0]                       writeback_busy;
  logic [1:0]                       t_same_line_load;
  logic [1:0]                       t_thread_overflow;
  logic [1:0][LOAD_SLOTS-1:0]       t_block_slots;
  logic [1:0][OVERFLOW_ENTRIES-1:0] t_block_overflow;
  logic [1:0]                       t_older_load;
  logic [1:0][3:0]                  t_pinned;
  logic [1:0][3:0]                  t_started_pinned;
  logic [1:0]                       grant;
  logic [1:0]                       load_request;
  logic [1:0]                       load_read;
  logic [1:0][1:0]                  hit_way;
  logic [1:0]                       alloc_request;
  logic [1:0]                       alloc_grant;
  logic [1:0]                       alloc_refused;
  logic [1:0]                       alloc_no_entry;
  logic [4:0]                       alloc_index;
  logic                             alloc_valid;
  logic [SET_BITS-1:0]              alloc_set;
  logic [1:0]                       alloc_way;
  logic [1:0][7:0]                  forward_valid;
  logic [1:0][63:0]                 forward_data;
  logic [1:0]                       replay_next;
  logic [1:0]                       replay_valid;
  request_t                         replay_request;
  logic                             overflow_busy;
  logic [7:0]                       store_release;
  logic [7:0][63:0]                 bank_data;
  logic [2:0]                       next_to_start;

  // Pair facts between the pipes, compared at I
  logic pair_same_word;
  logic pair_same_line;
  logic same_thread;
  logic one_replay;
  logic pipe0_older;

  always_ff @(posedge clk) begin
    pair_same_word <= i_request[0].valid & ~i_request[0].store & i_request[1].valid & ~i_request[1].store
                      & (i_request[0].addr[39:3] == i_request[1].addr[39:3]);
    pair_same_line <= i_request[0].addr[39:6] == i_request[1].addr[39:6];
  end

  // Port 0 is older unless port 1 holds a request accepted earlier
  assign same_thread = t_request[0].thread == t_request[1].thread;
  assign pipe0_older = (t_request[0].source != SOURCE_NEW) | (t_request[1].source == SOURCE_NEW);
  assign one_replay  = (t_request[0].source == SOURCE_NEW) != (t_request[1].source == SOURCE_NEW);

  // A store looks up again when an older load of its thread and line is in
  // the other pipe, since that load may fail and wait after the lookup
  assign t_older_load[0] = load_request[1] & same_thread & pair_same_line & ~pipe0_older;
  assign t_older_load[1] = load_request[0] & same_thread & pair_same_line & pipe0_older;

  // Miss table outputs
  logic                      bubble_next;
  logic                      bubble_pending;
  logic                      tag_write;
  logic [SET_BITS-1:0]       tag_write_set;
  logic                      tag_write_half;
  logic [2*TAG_BITS-1:0]     tag_write_word;
  logic                      fill_valid_set;
  logic [SET_BITS-1:0]       fill_set;
  logic [1:0]                fill_way;
  logic                      wake_valid;
  logic [4:0]                wake_index;
  logic                      wake_error;
  logic                      fill_t_valid;
  logic                      fill_t_error;
  logic [4:0]                fill_t_index;
  logic [1:0]                fill_t_way;
  logic                      beat_write;
  logic [1:0]                beat_pair;
  logic [SET_BITS-1:0]       beat_set;
  logic [1:0]                beat_way;
  logic [127:0]              beat_data;
  logic                      beat_next;
  logic [1:0]                beat_next_pair;
  logic                      evict_t_valid;
  logic [SET_BITS-1:0]       evict_t_set;
  logic [1:0]                evict_t_way;
  logic [1:0]                writeback_free;
  logic                      writeback_reserve;
  logic                      writeback_reserve_index;
  logic                      writeback_capture;
  logic                      writeback_discard;
  logic                      writeback_capture_index;
  logic [LINE_BITS-1:0]      writeback_capture_line;
  logic [MISS_ENTRIES-1:0]   bound;
  logic                      entry_freed;
  logic                      writeback_freed;
  logic                      read_error;
  logic [LINE_BITS-1:0]      read_error_line;
  logic                      write_error;
  logic                      no_entry_waiters;
  logic [8*5-1:0]            quota;
  logic                      resource_event;
  logic                      tick;

  assign resource_event = entry_freed | writeback_freed;

  // Request pipes and their tag arrays
  logic [1:0][LINE_BITS-1:0] lookup_line;
  logic [1:0][LINE_BITS-1:0] t_line;
  logic [1:0]                alloc_new;
  logic [1:0]                alloc_head_store;
  logic [1:0][2:0]           alloc_thread;

  for (genvar p = 0; p < 2; p++) begin : g_pipe
    assign lookup_line[p]      = i_request[p].addr[39:6];
    assign t_line[p]           = t_request[p].addr[39:6];
    assign alloc_new[p]        = t_request[p].source == SOURCE_NEW;
    assign alloc_head_store[p] = t_request[p].store & (t_request[p].store_index == next_to_start);
    assign alloc_thread[p]     = t_request[p].thread;

    lsu_pipe u_pipe (
      .clk                 (clk),
      .rst_sync_n          (rst_sync_n),
      .req_valid           (req_valid[p]),
      .req_ready           (req_ready[p]),
      .req_thread          (req_thread[p]),
      .req_store           (req_store[p]),
      .req_size            (req_size[p]),
      .req_addr            (req_addr[p]),
      .req_tag             (req_tag[p]),
      .accept_older_stores (accept_older_stores[p]),
      .accept_store_index  (accept_store_index[p]),
      .accepted            (accepted[p]),
      .ret_valid           (ret_valid[p]),
      .ret_data            (ret_data[p]),
      .ret_thread          (ret_thread[p]),
      .ret_tag             (ret_tag[p]),
      .replay_valid        (replay_valid[p]),
      .replay_request      (replay_request),
      .replay_next         (replay_next[p]),
      .bubble_next         (bubble_next),
      .overflow_busy       (overflow_busy),
      .store_room          (store_room),
      .store_release       (store_release),
      .i_request           (i_request[p]),
      .t_request           (t_request[p]),
      .t_tags              (t_tags[p]),
      .t_valid_ways        (t_valid_ways[p]),
      .t_merge             (t_merge[p]),
      .t_merge_index       (t_merge_index[p]),
      .t_victim_busy       (table_victim_busy[p] | writeback_busy[p]),
      .t_same_line_load    (t_same_line_load[p]),
      .t_thread_overflow   (t_thread_overflow[p]),
      .t_older_load  (t_older_load[p]),
      .grant               (grant[p]),
      .alloc_grant         (alloc_grant[p]),
      .alloc_refused       (alloc_refused[p]),
      .alloc_no_entry      (alloc_no_entry[p]),
      .alloc_index         (alloc_index),
      .forward_valid       (forward_valid[p]),
      .forward_data        (forward_data[p]),
      .load_request        (load_request[p]),
      .load_read           (load_read[p]),
      .hit_way             (hit_way[p]),
      .alloc_request       (alloc_request[p]),
      .outcome             (outcome[p]),
      .bank_data           (bank_data)
    );
  end

  lsu_tag_array u_tag_array0 (
    .clk          (clk),
    .read_enable  (i_request[0].valid),
    .read_set     (i_request[0].addr[12:6]),
    .read_tags    (t_tags[0]),
    .write_enable (tag_write),
    .write_set    (tag_write_set),
    .write_half   (tag_write_half),
    .write_word   (tag_write_word)
  );

  lsu_tag_array u_tag_array1 (
    .clk          (clk),
    .read_enable  (i_request[1].valid),
    .read_set     (i_request[1].addr[12:6]),
    .read_tags    (t_tags[1]),
    .write_enable (tag_write),
    .write_set    (tag_write_set),
    .write_half   (tag_write_half),
    .write_word   (tag_write_word)
  );

  // Valid and dirty bits
  logic                drain_write;
  logic [2:0]          drain_write_bank;
  logic [SET_BITS-1:0] drain_write_set;
  logic [1:0]          drain_write_way;
  logic [63:0]         drain_write_data;
  logic                drain_read_request;
  logic                drain_urgent;
  logic [2:0]          drain_read_bank;
  logic [SET_BITS-1:0] drain_read_set;
  logic [1:0]          drain_read_way;
  logic                drain_read_grant;

  lsu_line_state u_line_state (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .read_set    ({i_request[1].addr[12:6], i_request[0].addr[12:6]}),
    .read_valid  (t_valid_ways),
    .read_dirty  (t_dirty_ways),
    .clear       (alloc_valid),
    .clear_set   (alloc_set),
    .clear_way   (alloc_way),
    .install     (fill_valid_set),
    .install_set (fill_set),
    .install_way (fill_way),
    .mark_dirty  (drain_write),
    .mark_set    (drain_write_set),
    .mark_way    (drain_write_way)
  );

  // Miss table
  lsu_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .ID_WIDTH     (READ_ID_WIDTH)
  ) u_miss_table (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .rst_sync_n              (rst_sync_n),
    .lookup_line             (lookup_line),
    .t_line                  (t_line),
    .t_merge                 (t_merge),
    .t_merge_index           (t_merge_index),
    .t_victim_busy           (table_victim_busy),
    .alloc_request           (alloc_request),
    .alloc_thread            (alloc_thread),
    .alloc_new               (alloc_new),
    .alloc_head_store        (alloc_head_store),
    .pipe0_older             (pipe0_older),
    .t_valid_ways            (t_valid_ways),
    .t_dirty_ways            (t_dirty_ways),
    .t_pinned                (t_pinned),
    .t_started_pinned        (t_started_pinned),
    .t_tags                  (t_tags),
    .no_entry_waiters        (no_entry_waiters),
    .quota                   (quota),
    .alloc_grant             (alloc_grant),
    .alloc_refused           (alloc_refused),
    .alloc_no_entry          (alloc_no_entry),
    .alloc_index             (alloc_index),
    .alloc_valid             (alloc_valid),
    .alloc_set               (alloc_set),
    .alloc_way               (alloc_way),
    .bubble_next             (bubble_next),
    .bubble_pending          (bubble_pending),
    .tag_write               (tag_write),
    .tag_write_set           (tag_write_set),
    .tag_write_half          (tag_write_half),
    .tag_write_word          (tag_write_word),
    .fill_valid_set          (fill_valid_set),
    .fill_set                (fill_set),
    .fill_way                (fill_way),
    .wake_valid              (wake_valid),
    .wake_index              (wake_index),
    .wake_error              (wake_error),
    .fill_t_valid            (fill_t_valid),
    .fill_t_error            (fill_t_error),
    .fill_t_index            (fill_t_index),
    .fill_t_way              (fill_t_way),
    .beat_write              (beat_write),
    .beat_pair               (beat_pair),
    .beat_set                (beat_set),
    .beat_way                (beat_way),
    .beat_data               (beat_data),
    .beat_next               (beat_next),
    .beat_next_pair          (beat_next_pair),
    .evict_t_valid           (evict_t_valid),
    .evict_t_set             (evict_t_set),
    .evict_t_way             (evict_t_way),
    .writeback_free          (writeback_free),
    .writeback_reserve       (writeback_reserve),
    .writeback_reserve_index (writeback_reserve_index),
    .writeback_capture       (writeback_capture),
    .writeback_discard       (writeback_discard),
    .writeback_capture_index (writeback_capture_index),
    .writeback_capture_line  (writeback_capture_line),
    .bound                   (bound),
    .entry_freed             (entry_freed),
    .read_error              (read_error),
    .read_error_line         (read_error_line),
    .m_axi_arvalid           (m_axi_arvalid),
    .m_axi_arready           (m_axi_arready),
    .m_axi_arid              (m_axi_arid),
    .m_axi_araddr            (m_axi_araddr),
    .m_axi_arlen             (m_axi_arlen),
    .m_axi_arsize            (m_axi_arsize),
    .m_axi_arburst           (m_axi_arburst),
    .m_axi_rvalid            (m_axi_rvalid),
    .m_axi_rready            (m_axi_rready),
    .m_axi_rid               (m_axi_rid),
    .m_axi_rdata             (m_axi_rdata),
    .m_axi_rresp             (m_axi_rresp),
    .m_axi_rlast             (m_axi_rlast)
  );

  // Write-back buffers
  lsu_writeback u_writeback (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .reserve        (writeback_reserve),
    .reserve_index  (writeback_reserve_index),
    .capture        (writeback_capture),
    .capture_discard (writeback_discard),
    .capture_index  (writeback_capture_index),
    .capture_line   (writeback_capture_line),
    .capture_data   (bank_data),
    .free           (writeback_free),
    .freed          (writeback_freed),
    .write_error    (write_error),
    .t_line         (t_line),
    .t_busy         (writeback_busy),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp)
  );

  // Load buffers and replay choice
  logic                             lookup_valid;
  request_t                         lookup_request;
  logic                             lookup_taken;
  logic [THREADS*LOAD_SLOTS-1:0]    slot_freed;
  logic                             overflow_pop;
  logic [2:0]                       overflow_pop_slot;
  logic                             overflow_move;
  logic [1:0]                       overflow_move_slot;

  lsu_load_buffer #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_load_buffer (
    .clk                    (clk),
    .rst_sync_n             (rst_sync_n),
    .scan_en                (scan_en),
    .i_request              (i_request),
    .t_request              (t_request),
    .pair_same_line         (pair_same_line),
    .t_same_line_load       (t_same_line_load),
    .t_thread_overflow      (t_thread_overflow),
    .t_store_block_slots    (t_block_slots),
    .t_store_block_overflow (t_block_overflow),
    .outcome                (outcome),
    .wake_valid             (wake_valid),
    .wake_index             (wake_index),
    .wake_error             (wake_error),
    .resource_event         (resource_event),
    .store_release          (store_release),
    .tick                   (tick),
    .bubble_next            (bubble_next),
    .lookup_valid           (lookup_valid),
    .lookup_request         (lookup_request),
    .lookup_taken           (lookup_taken),
    .replay_next            (replay_next),
    .replay_valid           (replay_valid),
    .replay_request         (replay_request),
    .bound                  (bound),
    .no_entry_waiters       (no_entry_waiters),
    .overflow_busy          (overflow_busy),
    .slot_freed             (slot_freed),
    .overflow_pop           (overflow_pop),
    .overflow_pop_slot      (overflow_pop_slot),
    .overflow_move          (overflow_move),
    .overflow_move_slot     (overflow_move_slot)
  );

  // Store buffer
  logic [1:0] accept_store;

  assign accept_store = accepted & req_store;

  lsu_store_buffer u_store_buffer (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
    .accept_store        (accept_store),
    .req_thread          (req_thread),
    .req_size            (req_size),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .accept_older_stores (accept_older_stores),
    .accept_store_index  (accept_store_index),
    .store_room          (store_room),
    .i_request           (i_request),
    .t_request           (t_request),
    .forward_valid       (forward_valid),
    .forward_data        (forward_data),
    .t_pinned            (t_pinned),
    .t_started_pinned    (t_started_pinned),
    .outcome             (outcome),
    .t_block_slots       (t_block_slots),
    .t_block_overflow    (t_block_overflow),
    .fill_t_valid        (fill_t_valid),
    .fill_t_error        (fill_t_error),
    .fill_t_index        (fill_t_index),
    .fill_t_way          (fill_t_way),
    .alloc_valid         (alloc_valid),
    .alloc_set           (alloc_set),
    .alloc_way           (alloc_way),
    .resource_event      (resource_event),
    .tick                (tick),
    .slot_freed          (slot_freed),
    .overflow_pop        (overflow_pop),
    .overflow_pop_slot   (overflow_pop_slot),
    .overflow_move       (overflow_move),
    .overflow_move_slot  (overflow_move_slot),
    .lookup_valid        (lookup_valid),
    .lookup_request      (lookup_request),
    .lookup_taken        (lookup_taken),
    .replay_valid        (replay_valid),
    .replay_request      (replay_request),
    .bubble_pending      (bubble_pending),
    .beat_next           (beat_next),
    .beat_next_pair      (beat_next_pair),
    .drain_read_request  (drain_read_request),
    .drain_urgent        (drain_urgent),
    .drain_read_bank     (drain_read_bank),
    .drain_read_set      (drain_read_set),
    .drain_read_way      (drain_read_way),
    .drain_read_grant    (drain_read_grant),
    .drain_write         (drain_write),
    .drain_write_bank    (drain_write_bank),
    .drain_write_set     (drain_write_set),
    .drain_write_way     (drain_write_way),
    .drain_write_data    (drain_write_data),
    .bank_data           (bank_data),
    .release_entry       (store_release),
    .next_to_start       (next_to_start)
  );

  // Bank arbitration and the eight banks
  logic [7:0]                 bank_read;
  logic [7:0][SET_BITS-1:0]   bank_read_set;
  logic [7:0][1:0]            bank_read_way;
  logic [7:0]                 bank_write;
  logic [7:0][SET_BITS-1:0]   bank_write_set;
  logic [7:0][1:0]            bank_write_way;
  logic [7:0][63:0]           bank_write_data;

  lsu_bank_arbiter u_bank_arbiter (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .load_request       (load_request),
    .load_bank          ({t_request[1].addr[5:3], t_request[0].addr[5:3]}),
    .same_word          (pair_same_word),
    .same_thread        (same_thread),
    .one_replay         (one_replay),
    .pipe0_older        (pipe0_older),
    .load_set           ({t_request[1].addr[12:6], t_request[0].addr[12:6]}),
    .load_read          (load_read),
    .load_way           (hit_way),
    .grant              (grant),
    .drain_write        (drain_write),
    .drain_write_bank   (drain_write_bank),
    .drain_write_set    (drain_write_set),
    .drain_write_way    (drain_write_way),
    .drain_write_data   (drain_write_data),
    .drain_read_request (drain_read_request),
    .drain_urgent       (drain_urgent),
    .drain_read_bank    (drain_read_bank),
    .drain_read_set     (drain_read_set),
    .drain_read_way     (drain_read_way),
    .drain_read_grant   (drain_read_grant),
    .beat_write         (beat_write),
    .beat_pair          (beat_pair),
    .beat_set           (beat_set),
    .beat_way           (beat_way),
    .beat_data          (beat_data),
    .evict_read         (evict_t_valid),
    .evict_set          (evict_t_set),
    .evict_way          (evict_t_way),
    .bank_read          (bank_read),
    .bank_read_set      (bank_read_set),
    .bank_read_way      (bank_read_way),
    .bank_write         (bank_write),
    .bank_write_set     (bank_write_set),
    .bank_write_way     (bank_write_way),
    .bank_write_data    (bank_write_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    lsu_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (bank_read[b]),
      .read_set     (bank_read_set[b]),
      .read_way     (bank_read_way[b]),
      .write_enable (bank_write[b]),
      .write_set    (bank_write_set[b]),
      .write_way    (bank_write_way[b]),
      .write_data   (bank_write_data[b]),
      .read_data    (bank_data[b])
    );
  end

  // APB slave and the registers on the core clock
  logic       request;
  logic       request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic       acknowledge;
  logic [31:0] acknowledge_data;
  logic       acknowledge_error;

  lsu_apb_regs #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_apb_regs (
    .pclk              (pclk),
    .presetn           (presetn),
    .test_mode         (test_mode),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_in_reset_n   (rst_sync_n),
    .core_reset_pin_n  (rst_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error)
  );

  lsu_quota_regs #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_quota_regs (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .quota             (quota),
    .read_error        (read_error),
    .read_error_line   (read_error_line),
    .write_error       (write_error)
  );

endmodule
