// Request pipe: I, T, D, X and R stages
module lsu_pipe
  import lsu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_sync_n,

  // Request port
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [2:0]               req_thread,
  input  logic                     req_store,
  input  logic [1:0]               req_size,
  input  logic [39:0]              req_addr,
  input  logic [5:0]               req_tag,
  input  logic [7:0]               accept_older_stores,
  input  logic [2:0]               accept_store_index,
  output logic                     accepted,

  // Return port
  output logic                     ret_valid,
  output logic [63:0]              ret_data,
  output logic [2:0]               ret_thread,
  output logic [5:0]               ret_tag,

  // Slot owners and the ready rule
  input  logic                     replay_valid,
  input  request_t                 replay_request,
  input  logic                     replay_next,
  input  logic                     bubble_next,
  input  logic                     overflow_busy,
  input  logic                     store_room,
  input  logic [7:0]               store_release,

  // Stage contents
  output request_t                 i_request,
  output request_t                 t_request,

  // T stage lookups
  input  logic [3:0][TAG_BITS-1:0] t_tags,
  input  logic [3:0]               t_valid_ways,
  input  logic                     t_merge,
  input  logic [4:0]               t_merge_index,
  input  logic                     t_victim_busy,
  input  logic                     t_same_line_load,
  input  logic                     t_thread_overflow,
  input  logic                     t_older_load,
  input  logic                     grant,
  input  logic                     alloc_grant,
  input  logic                     alloc_refused,
  input  logic                     alloc_no_entry,
  input  logic [4:0]               alloc_index,
  input  logic [7:0]               forward_valid,
  input  logic [63:0]              forward_data,

  // T stage results
  output logic                     load_request,
  output logic                     load_read,
  output logic [1:0]               hit_way,
  output logic                     alloc_request,
  output outcome_t                 outcome,

  // Bank read registers
  input  logic [7:0][63:0]         bank_data
);

  request_t i_q;
  request_t t_q;
  logic     ready_q;

  // Ready from a flop, dropped at once by the reset. It resets high, so the
  // port is ready in the first cycle after the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~bubble_next & ~replay_next & ~overflow_busy & store_room;
    end
  end

  assign req_ready = ready_q & rst_sync_n;
  assign accepted  = req_valid & req_ready;

  // Injection: replay or bubble own the slot, else a new request
  request_t new_request;

  always_comb begin
    new_request              = '0;
    new_request.valid        = 1'b1;
    new_request.store        = req_store;
    new_request.source       = SOURCE_NEW;
    new_request.thread       = req_thread;
    new_request.size         = req_size;
    new_request.addr         = req_addr;
    new_request.tag          = req_tag;
    new_request.older_stores = accept_older_stores;
    new_request.store_index  = accept_store_index;
  end

  always_ff @(posedge clk) begin
    i_q              <= replay_valid ? replay_request : new_request;
    i_q.valid        <= rst_sync_n & (replay_valid | accepted);
    i_q.older_stores <= (replay_valid ? replay_request.older_stores : accept_older_stores) & ~store_release;
    t_q              <= i_q;
    t_q.valid        <= rst_sync_n & i_q.valid;
    t_q.older_stores <= i_q.older_stores & ~store_release;
  end

  assign i_request = i_q;
  assign t_request = t_q;

  // Tag compare
  logic       is_load;
  logic       is_store;
  logic [3:0] hit_vector;
  logic       tag_hit;
  logic       error_hit;
  logic       load_hit;
  logic [1:0] way;

  assign is_load  = t_q.valid & ~t_q.store;
  assign is_store = t_q.valid & t_q.store;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_vector[w] = t_valid_ways[w] & (t_tags[w] == t_q.addr[39:13]);
    end
    way = {hit_vector[3] | hit_vector[2], hit_vector[3] | hit_vector[1]};
  end

  // A replay after a failed fill completes as a hit but takes every byte
  // from forwarding, so it reads no bank. Were it to read, a same-word load
  // in the other pipe would share that read.
  assign tag_hit   = |hit_vector;
  assign error_hit = (t_q.source == SOURCE_REPLAY) & t_q.error;
  assign load_hit  = tag_hit | error_hit;
  assign load_read = tag_hit & ~error_hit;
  assign hit_way   = way;

  // Loads of one thread to one line keep their order
  logic order_block;

  always_comb begin
    case (t_q.source)
      SOURCE_NEW:      order_block = t_same_line_load | t_thread_overflow;
      SOURCE_OVERFLOW: order_block = t_same_line_load;
      default:         order_block = 1'b0;
    endcase
  end

  assign load_request = is_load;

  // Miss handling
  logic load_done;
  logic miss;
  logic merge;
  logic victim_wait;
  logic store_conflict;

  assign load_done      = is_load & load_hit & grant & ~order_block;
  assign store_conflict = is_store & t_older_load;
  assign miss           = (is_load & ~load_hit & ~order_block) | (is_store & ~tag_hit & ~store_conflict);
  assign merge          = miss & t_merge;
  assign victim_wait    = miss & ~merge & t_victim_busy;
  assign alloc_request  = miss & ~merge & ~victim_wait;

  always_comb begin
    outcome                 = '0;
    outcome.load_done       = load_done;
    outcome.load_wait       = is_load & ~load_done;
    outcome.wait_fill       = merge | alloc_grant;
    outcome.fill_index      = merge ? t_merge_index : alloc_index;
    outcome.wait_resource   = victim_wait | alloc_refused;
    outcome.no_entry        = alloc_refused & alloc_no_entry;
    outcome.store_way_known = is_store & tag_hit & ~store_conflict;
    outcome.store_way       = way;
    outcome.store_relookup  = is_store & (store_conflict | (alloc_request & ~alloc_grant & ~alloc_refused));
  end

  // D, X and R stages
  typedef struct packed {
    logic        valid;
    logic [2:0]  thread;
    logic [5:0]  tag;
    logic [1:0]  size;
    logic [2:0]  offset;
    logic [7:0]  forward_valid;
    logic [63:0] forward_data;
  } return_t;

  logic [2:0]  d_bank;
  logic [2:0]  x_bank;
  return_t     d_q;
  return_t     x_q;
  return_t     r_q;
  logic [63:0] r_word;

  always_ff @(posedge clk) begin
    d_q.valid         <= rst_sync_n & load_done;
    d_q.thread        <= t_q.thread;
    d_q.tag           <= t_q.tag;
    d_q.size          <= t_q.size;
    d_q.offset        <= t_q.addr[2:0];
    d_bank            <= t_q.addr[5:3];
    d_q.forward_valid <= forward_valid;
    d_q.forward_data  <= forward_data;
    x_q               <= d_q;
    x_q.valid         <= rst_sync_n & d_q.valid;
    x_bank            <= d_bank;
    r_q               <= x_q;
    r_q.valid         <= rst_sync_n & x_q.valid;
    r_word            <= bank_data[x_bank];
  end

  // Merge forwarded bytes, then align and extend
  logic [63:0] merged;
  logic [63:0] shifted;
  logic [63:0] size_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged[8*b +: 8] = r_q.forward_valid[b] ? r_q.forward_data[8*b +: 8] : r_word[8*b +: 8];
    end
    shifted = merged >> {r_q.offset, 3'd0};
    case (r_q.size)
      2'd0:    size_mask = 64'h0000_0000_0000_00ff;
      2'd1:    size_mask = 64'h0000_0000_0000_ffff;
      2'd2:    size_mask = 64'h0000_0000_ffff_ffff;
      default: size_mask = 64'hffff_ffff_ffff_ffff;
    endcase
  end

  logic ret_valid_q;

  always_ff @(posedge clk) begin
    ret_valid_q <= rst_sync_n & r_q.valid;
    ret_data    <= shifted & size_mask;
    ret_thread  <= r_q.thread;
    ret_tag     <= r_q.tag;
  end

  // Returns stop at once when the reset arrives
  assign ret_valid = ret_valid_q & rst_sync_n;

endmodule
