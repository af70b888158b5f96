// Load-store unit types
package lsu_pkg;

  localparam int THREADS = 8;
  localparam int LOAD_SLOTS = 4;
  localparam int STORE_ENTRIES = 8;
  localparam int OVERFLOW_ENTRIES = 8;
  localparam int TAG_BITS = 27;
  localparam int SET_BITS = 7;
  localparam int LINE_BITS = 34;

  // Where a request entered the pipe from
  typedef enum logic [1:0] {
    SOURCE_NEW      = 2'd0,
    SOURCE_REPLAY   = 2'd1,
    SOURCE_OVERFLOW = 2'd2,
    SOURCE_LOOKUP   = 2'd3
  } source_t;

  // Request in the I and T stages
  typedef struct packed {
    logic        valid;
    logic        store;
    source_t     source;
    logic [2:0]  thread;
    logic [1:0]  size;
    logic [39:0] addr;
    logic [5:0]  tag;
    logic [7:0]  older_stores;
    logic [2:0]  store_index;
    logic [1:0]  slot;
    logic        error;
  } request_t;

  // Outcome of a request at T, as seen by the buffers
  typedef struct packed {
    logic       load_done;
    logic       load_wait;
    logic       wait_fill;
    logic [4:0] fill_index;
    logic       wait_resource;
    logic       no_entry;
    logic       store_way_known;
    logic [1:0] store_way;
    logic       store_relookup;
  } outcome_t;

  // Byte enables of an aligned access
  function automatic logic [7:0] byte_enables(input logic [1:0] size, input logic [2:0] offset);
    logic [7:0] base;
    case (size)
      2'd0:    base = 8'h01;
      2'd1:    base = 8'h03;
      2'd2:    base = 8'h0f;
      default: base = 8'hff;
    endcase
    byte_enables = base << offset;
  endfunction

endpackage
