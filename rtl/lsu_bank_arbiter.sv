// Bank arbitration at T
module lsu_bank_arbiter
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_sync_n,

  // Loads at T
  input  logic [1:0]                     load_request,
  input  logic [1:0][2:0]                load_bank,
  input  logic                           same_word,
  input  logic                           same_thread,
  input  logic                           one_replay,
  input  logic                           pipe0_older,
  input  logic [1:0][SET_BITS-1:0]       load_set,
  input  logic [1:0]                     load_read,
  input  logic [1:0][1:0]                load_way,
  output logic [1:0]                     grant,

  // Store drain
  input  logic                           drain_write,
  input  logic [2:0]                     drain_write_bank,
  input  logic [SET_BITS-1:0]            drain_write_set,
  input  logic [1:0]                     drain_write_way,
  input  logic [63:0]                    drain_write_data,
  input  logic                           drain_read_request,
  input  logic                           drain_urgent,
  input  logic [2:0]                     drain_read_bank,
  input  logic [SET_BITS-1:0]            drain_read_set,
  input  logic [1:0]                     drain_read_way,
  output logic                           drain_read_grant,

  // Fill beats and victim bubbles
  input  logic                           beat_write,
  input  logic [1:0]                     beat_pair,
  input  logic [SET_BITS-1:0]            beat_set,
  input  logic [1:0]                     beat_way,
  input  logic [127:0]                   beat_data,
  input  logic                           evict_read,
  input  logic [SET_BITS-1:0]            evict_set,
  input  logic [1:0]                     evict_way,

  // Bank controls
  output logic [7:0]                     bank_read,
  output logic [7:0][SET_BITS-1:0]       bank_read_set,
  output logic [7:0][1:0]                bank_read_way,
  output logic [7:0]                     bank_write,
  output logic [7:0][SET_BITS-1:0]       bank_write_set,
  output logic [7:0][1:0]                bank_write_way,
  output logic [7:0][63:0]               bank_write_data
);

  logic       conflict;
  logic       winner;
  logic       priority_q;
  logic [1:0] write_blocked;
  logic [1:0] load_in_drain_bank;

  // Pipe grants: drain and fill writes first, then age or alternation. A
  // replayed load is older than a new one, so it wins across threads too.
  assign conflict = load_request[0] & load_request[1] & (load_bank[0] == load_bank[1]) & ~same_word;
  assign winner   = (same_thread | one_replay) ? ~pipe0_older : priority_q;

  for (genvar p = 0; p < 2; p++) begin : g_grant
    assign load_in_drain_bank[p] = load_request[p] & (load_bank[p] == drain_read_bank);

    // An urgent drain read takes the bank like a write
    assign write_blocked[p] = (drain_write & (drain_write_bank == load_bank[p]))
                              | (beat_write & (beat_pair == load_bank[p][2:1]))
                              | (drain_read_request & drain_urgent & (drain_read_bank == load_bank[p]));
    assign grant[p] = load_request[p] & ~write_blocked[p] & ~(conflict & (winner != 1'(p)));
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      priority_q <= 1'b0;
    end else if (conflict && !same_thread && !one_replay) begin
      priority_q <= ~priority_q;
    end
  end

  // Drain read into a bank that no write or read-out uses, and no load unless
  // the drain has waited long enough
  assign drain_read_grant = drain_read_request & ~evict_read
                            & ~(beat_write & (beat_pair == drain_read_bank[2:1]))
                            & ~(drain_write & (drain_write_bank == drain_read_bank))
                            & (drain_urgent | ~|load_in_drain_bank);

  // Per-bank address and data
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic pipe0_read;
    logic pipe1_read;
    logic drain_read;
    logic drain_here;
    logic beat_here;

    assign pipe0_read = grant[0] & load_read[0] & (load_bank[0] == 3'(b));
    assign pipe1_read = grant[1] & load_read[1] & (load_bank[1] == 3'(b));
    assign drain_read = drain_read_grant & (drain_read_bank == 3'(b));
    assign drain_here = drain_write & (drain_write_bank == 3'(b));
    assign beat_here  = beat_write & (beat_pair == 2'(b / 2));

    always_comb begin
      bank_write[b]      = beat_here | drain_here;
      bank_write_set[b]  = beat_here ? beat_set : drain_write_set;
      bank_write_way[b]  = beat_here ? beat_way : drain_write_way;
      bank_write_data[b] = beat_here ? beat_data[64*(b%2) +: 64] : drain_write_data;

      bank_read[b] = evict_read | pipe0_read | pipe1_read | drain_read;
      if (evict_read) begin
        bank_read_set[b] = evict_set;
        bank_read_way[b] = evict_way;
      end else if (pipe0_read) begin
        bank_read_set[b] = load_set[0];
        bank_read_way[b] = load_way[0];
      end else if (pipe1_read) begin
        bank_read_set[b] = load_set[1];
        bank_read_way[b] = load_way[1];
      end else begin
        bank_read_set[b] = drain_read_set;
        bank_read_way[b] = drain_read_way;
      end
    end
  end

endmodule
