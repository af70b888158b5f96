// L2 model on the AXI4 master port
module lsu_l2_model
  import lsu_tb_pkg::*;
  import lsu_ref_model::*;
#(
  parameter int ID_WIDTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                check_enable,

  input  logic                arvalid,
  output logic                arready,
  input  logic [ID_WIDTH-1:0] arid,
  input  logic [39:0]         araddr,
  input  logic [7:0]          arlen,
  input  logic [2:0]          arsize,
  input  logic [1:0]          arburst,

  output logic                rvalid,
  input  logic                rready,
  output logic [ID_WIDTH-1:0] rid,
  output logic [127:0]        rdata,
  output logic [1:0]          rresp,
  output logic                rlast,

  input  logic                awvalid,
  output logic                awready,
  input  logic                awid,
  input  logic [39:0]         awaddr,
  input  logic [7:0]          awlen,
  input  logic [2:0]          awsize,
  input  logic [1:0]          awburst,

  input  logic                wvalid,
  output logic                wready,
  input  logic [127:0]        wdata,
  input  logic [15:0]         wstrb,
  input  logic                wlast,

  output logic                bvalid,
  input  logic                bready,
  output logic                bid,
  output logic [1:0]          bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  lsu_random own = new(64'd13);

  typedef struct {
    int              id;
    longint unsigned line;
    logic [511:0]    data;
    int              beats_sent;
    longint unsigned ready_edge;
    longint unsigned third_beat_edge;
    bit              error;
  } read_t;

  typedef struct {
    int              id;
    longint unsigned line;
    logic [511:0]    data;
    int              beats;
    longint unsigned response_edge;
    bit              complete;
    bit              error;
  } write_t;

  // Settings
  int  ar_ready_percent = 100;
  int  aw_ready_percent = 100;
  int  w_ready_percent = 100;
  int  read_delay_min = 4;
  int  read_delay_max = 12;
  int  beat_gap_percent = 0;
  bit  interleave = 0;
  bit  hold_reads = 0;
  int  write_delay_min = 2;
  int  write_delay_max = 8;
  bit  hold_writes = 0;
  int  read_error_lines[longint unsigned];
  int  write_error_lines[longint unsigned];
  bit  held_lines[longint unsigned];
  int  last_beat_gap = 0;
  int  error_beat = 2;
  bit  error_data_random = 0;

  // Stray beats, which name no read that the unit awaits
  int  entries = 12;
  int  stray_percent = 0;
  int  fifth_percent = 0;
  bit  stray_unknown = 0;
  bit  stray_idle = 0;
  bit  unit_idle = 0;
  int  stale_ids[$];

  // Statistics
  int              ar_count[longint unsigned];
  int              aw_count[longint unsigned];
  longint unsigned read_done_edge[longint unsigned];
  longint unsigned write_response_edge[longint unsigned];
  longint unsigned ar_edge[longint unsigned];
  int              beats_seen[longint unsigned];
  longint unsigned beat_edges[longint unsigned][$];
  int              ar_id[longint unsigned];
  int              reads_total = 0;
  int              writes_total = 0;
  int              reads_peak = 0;
  int              writes_peak = 0;
  int              read_errors = 0;
  int              write_errors = 0;
  int              stray_unknown_count = 0;
  int              stray_idle_count = 0;
  int              stray_stale_count = 0;
  int              stray_fifth_count = 0;
  int              stray_between_count = 0;
  int              stray_channel_idle_count = 0;
  int              stray_held_count = 0;
  bit [15:0]       ids_since_reset = '0;

  read_t           reads[$];
  write_t          writes[$];
  logic [128:0]    early_beats[$];
  bit              error_filled[longint unsigned];

  typedef enum int {STRAY_NONE, STRAY_UNKNOWN, STRAY_IDLE, STRAY_FIFTH} stray_kind_t;

  // Channel state
  int              beat_read = -1;
  stray_kind_t     beat_stray = STRAY_NONE;
  bit              beat_stale = 0;
  bit              beat_between = 0;
  bit              beat_channel_idle = 0;
  bit              beat_held = 0;
  int              fifth_id = 0;
  int              fifth_left = 0;
  int              fifth_sent = 0;
  longint unsigned fifth_edge = 0;
  int              response_write = -1;
  bit              ar_waiting = 0;
  bit              aw_waiting = 0;
  bit              w_waiting = 0;
  logic [ID_WIDTH+52:0] ar_saved;
  logic [53:0]     aw_saved;
  logic [144:0]    w_saved;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = 1'b0;
    bresp = '0;
  end

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && early_beats.size() == 0;
  endfunction

  function automatic int reads_outstanding();
    return reads.size();
  endfunction

  function automatic int writes_outstanding();
    return writes.size();
  endfunction

  function automatic void clear_state();
    reads.delete();
    writes.delete();
    early_beats.delete();
    beat_read = -1;
    beat_stray = STRAY_NONE;
    fifth_left = 0;
    ids_since_reset = '0;
    response_write = -1;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endfunction

  function automatic bit read_id_busy(int id);
    foreach (reads[i]) begin
      if (reads[i].id == id) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Accept a read address
  function automatic void take_read();
    read_t read;
    longint unsigned line;
    if ($isunknown({arid, araddr, arlen, arsize, arburst})) begin
      bench_error("AR accepted with unknown fields");
      return;
    end
    line = line_of(araddr);
    if (arlen != 8'd3 || arsize != 3'd4 || arburst != 2'd1 || araddr[5:0] != 6'd0) begin
      bench_error($sformatf("AR address %h len %0d size %0d burst %0d is not a four-beat INCR line read",
                            araddr, arlen, arsize, arburst));
    end
    if (read_id_busy(int'(arid))) begin
      bench_error($sformatf("AR ID %0d reused while its read is outstanding", arid));
    end
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        bench_error($sformatf("second AR for line %h while the first is outstanding", line));
      end
    end
    foreach (writes[i]) begin
      if (writes[i].line == line) begin
        bench_error($sformatf("AR for line %h while its write-back (ID %0d) has no B response yet",
                              line, writes[i].id));
      end
    end
    read.id = int'(arid);
    read.line = line;
    read.data = reference.l2_line(line);
    read.beats_sent = 0;
    read.third_beat_edge = 0;
    beats_seen[line] = 0;
    beat_edges[line] = {};
    read.ready_edge = edge_number + longint'(own.range(read_delay_min, read_delay_max));
    read.error = 0;
    if (read_error_lines.exists(line) && read_error_lines[line] > 0) begin
      read_error_lines[line]--;
      read.error = 1;
      if (error_data_random) begin
        for (int k = 0; k < 8; k++) begin
          read.data[64 * k +: 64] = own.next();
        end
      end
      read_errors++;
      error_filled[line] = 1;
      reference.read_error(line, edge_number);
    end else begin
      error_filled[line] = 0;
      reference.read_again(line, edge_number);
    end
    if (!ar_count.exists(line)) begin
      ar_count[line] = 0;
    end
    ar_count[line]++;
    ar_edge[line] = edge_number;
    ar_id[line] = int'(arid);
    ids_since_reset[arid] = 1'b1;
    reads_total++;
    reads.push_back(read);
    if (reads.size() > reads_peak) begin
      reads_peak = reads.size();
    end
  endfunction

  // Accept a write address
  function automatic void take_write_address();
    write_t write;
    longint unsigned line;
    if ($isunknown({awid, awaddr, awlen, awsize, awburst})) begin
      bench_error("AW accepted with unknown fields");
      return;
    end
    line = line_of(awaddr);
    if (awlen != 8'd3 || awsize != 3'd4 || awburst != 2'd1 || awaddr[5:0] != 6'd0) begin
      bench_error($sformatf("AW address %h len %0d size %0d burst %0d is not a four-beat INCR line write",
                            awaddr, awlen, awsize, awburst));
    end
    foreach (writes[i]) begin
      if (writes[i].id == int'(awid)) begin
        bench_error($sformatf("AW ID %0d reused while write of line %h has no B response", awid, writes[i].line));
      end
    end
    foreach (reads[i]) begin
      if (reads[i].line == line) begin
        bench_error($sformatf("write-back of line %h while a read of it (ID %0d) is outstanding", line, reads[i].id));
      end
    end
    if (error_filled.exists(line) && error_filled[line]) begin
      bench_error($sformatf("write-back of line %h whose last fill had a read error", line));
    end
    write.id = int'(awid);
    write.line = line;
    write.data = '0;
    write.beats = 0;
    write.response_edge = 0;
    write.complete = 0;
    write.error = 0;
    while (early_beats.size() > 0 && write.beats < 4) begin
      logic [128:0] beat;
      beat = early_beats.pop_front();
      write.data[128 * write.beats +: 128] = beat[127:0];
      if (beat[128] != (write.beats == 3)) begin
        bench_error($sformatf("WLAST is %b on beat %0d of the write of line %h", beat[128], write.beats, line));
      end
      write.beats++;
    end
    if (!aw_count.exists(line)) begin
      aw_count[line] = 0;
    end
    aw_count[line]++;
    writes_total++;
    writes.push_back(write);
    if (writes.size() > writes_peak) begin
      writes_peak = writes.size();
    end
  endfunction

  // Accept a write beat
  function automatic void take_write_beat();
    if ($isunknown({wdata, wstrb, wlast})) begin
      bench_error("W beat accepted with unknown data, strobes or WLAST");
    end
    if (wstrb !== 16'hFFFF) begin
      bench_error($sformatf("W beat with strobes %h", wstrb));
    end
    foreach (writes[i]) begin
      if (writes[i].beats < 4) begin
        writes[i].data[128 * writes[i].beats +: 128] = wdata;
        if (wlast !== (writes[i].beats == 3)) begin
          bench_error($sformatf("WLAST is %b on beat %0d of the write of line %h", wlast, writes[i].beats, writes[i].line));
        end
        writes[i].beats++;
        return;
      end
    end
    early_beats.push_back({wlast, wdata});
    if (early_beats.size() > 4) begin
      bench_error("more than four W beats ahead of their AW");
    end
  endfunction

  // Commit complete writes and schedule their responses
  function automatic void complete_writes();
    foreach (writes[i]) begin
      if (!writes[i].complete && writes[i].beats == 4) begin
        longint unsigned line;
        line = writes[i].line;
        writes[i].complete = 1;
        writes[i].response_edge = edge_number + longint'(own.range(write_delay_min, write_delay_max));
        if (write_error_lines.exists(line) && write_error_lines[line] > 0) begin
          write_error_lines[line]--;
          writes[i].error = 1;
          write_errors++;
          reference.check_write_back(line, writes[i].data, edge_number);
          reference.write_error(line);
        end else begin
          reference.check_write_back(line, writes[i].data, edge_number);
          reference.l2_write(line, writes[i].data);
        end
      end
    end
  endfunction

  // Choose the next read beat
  function automatic int pick_read();
    int candidates[$];
    if (hold_reads || own.percent(beat_gap_percent)) begin
      return -1;
    end
    foreach (reads[i]) begin
      bit gap_open;
      gap_open = reads[i].beats_sent != 3 || edge_number >= reads[i].third_beat_edge + longint'(last_beat_gap);
      if (reads[i].ready_edge <= edge_number && !(held_lines.exists(reads[i].line) && held_lines[reads[i].line])) begin
        if (!interleave && reads[i].beats_sent > 0) begin
          return gap_open ? i : -1;
        end
        if (gap_open) begin
          candidates.push_back(i);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[own.below(candidates.size())];
  endfunction

  // Pick a stray beat for the next edge, or -1. An ID below entries is sent
  // only while arready is held low under another ID's AR, or while the bench
  // sends nothing that can miss, because no new AR can appear at that edge.
  function automatic int pick_stray(bit ar_held);
    int candidates[$];
    int id;
    bit idle_open;
    if (stray_percent == 0 && fifth_left == 0) begin
      return -1;
    end

    // Repeat the ID of a read right after its fourth beat. The entry can't
    // issue a new AR within two edges, since its fill is not yet written.
    if (fifth_left > 0) begin
      if (edge_number == fifth_edge + longint'(fifth_sent) && (fifth_sent < 2 || ar_held)) begin
        fifth_left--;
        fifth_sent++;
        beat_stray = STRAY_FIFTH;
        return fifth_id;
      end
      fifth_left = 0;
    end

    if (stray_percent == 0 || !own.percent(stray_percent)) begin
      return -1;
    end
    idle_open = stray_idle && (ar_held || unit_idle);
    if (!stray_unknown && !idle_open) begin
      return -1;
    end
    if (stray_unknown && (!idle_open || own.percent(40))) begin
      beat_stray = STRAY_UNKNOWN;
      return own.range(entries, (1 << ID_WIDTH) - 1);
    end
    for (int i = 0; i < entries; i++) begin
      if (!read_id_busy(i) && !(arvalid === 1'b1 && int'(arid) == i)) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    id = candidates[own.below(candidates.size())];
    beat_stray = STRAY_IDLE;
    beat_stale = 0;
    foreach (stale_ids[i]) begin
      if (stale_ids[i] == id && !ids_since_reset[id]) begin
        beat_stale = 1;
      end
    end
    return id;
  endfunction

  function automatic int pick_response();
    if (hold_writes) begin
      return -1;
    end
    foreach (writes[i]) begin
      if (writes[i].complete && writes[i].response_edge <= edge_number
          && !(held_lines.exists(writes[i].line) && held_lines[writes[i].line])) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      clear_state();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      bit ar_fire;
      bit r_fire;
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      ar_fire = arvalid === 1'b1 && arready === 1'b1;
      r_fire = rvalid === 1'b1 && rready === 1'b1;
      aw_fire = awvalid === 1'b1 && awready === 1'b1;
      w_fire = wvalid === 1'b1 && wready === 1'b1;
      b_fire = bvalid === 1'b1 && bready === 1'b1;

      if (check_enable) begin
        // Check valids and readys of the unit
        if ($isunknown({arvalid, awvalid, wvalid, rready, bready})) begin
          bench_error($sformatf("AXI control output unknown: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                                arvalid, awvalid, wvalid, rready, bready));
        end
        if (rready !== 1'b1 || bready !== 1'b1) begin
          bench_error($sformatf("rready %b bready %b low out of reset", rready, bready));
        end

        // Hold valid and payload until the handshake
        if (ar_waiting && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== ar_saved)) begin
          bench_error("AR valid or payload changed before arready");
        end
        if (aw_waiting && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== aw_saved)) begin
          bench_error("AW valid or payload changed before awready");
        end
        if (w_waiting && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== w_saved)) begin
          bench_error("W valid or payload changed before wready");
        end
      end
      ar_waiting = arvalid === 1'b1 && arready !== 1'b1;
      ar_saved = {arid, araddr, arlen, arsize, arburst};
      aw_waiting = awvalid === 1'b1 && awready !== 1'b1;
      aw_saved = {awid, awaddr, awlen, awsize, awburst};
      w_waiting = wvalid === 1'b1 && wready !== 1'b1;
      w_saved = {wdata, wstrb, wlast};

      // Handshakes of this edge
      if (r_fire && beat_read >= 0) begin
        reads[beat_read].beats_sent++;
        beats_seen[reads[beat_read].line] = reads[beat_read].beats_sent;
        beat_edges[reads[beat_read].line].push_back(edge_number);
        if (reads[beat_read].beats_sent == 3) begin
          reads[beat_read].third_beat_edge = edge_number;
        end
        if (reads[beat_read].beats_sent == 4) begin
          read_done_edge[reads[beat_read].line] = edge_number;
          if (fifth_percent > 0 && own.percent(fifth_percent)) begin
            fifth_id = reads[beat_read].id;
            fifth_left = own.range(1, 3);
            fifth_sent = 0;
            fifth_edge = edge_number;
          end
          if (reads[beat_read].error) begin
            reference.read_error_done(reads[beat_read].line, edge_number);
          end else begin
            reference.read_filled(reads[beat_read].line, edge_number);
          end
          reads.delete(beat_read);
        end
        beat_read = -1;
      end
      if (r_fire && beat_stray != STRAY_NONE) begin
        case (beat_stray)
          STRAY_UNKNOWN: stray_unknown_count++;
          STRAY_IDLE: begin
            stray_idle_count++;
            stray_stale_count += beat_stale;
            stray_held_count += beat_held;
          end
          default: stray_fifth_count++;
        endcase
        stray_between_count += beat_between;
        stray_channel_idle_count += beat_channel_idle;
        beat_stray = STRAY_NONE;
      end
      if (b_fire && response_write >= 0) begin
        write_response_edge[writes[response_write].line] = edge_number;
        writes.delete(response_write);
        response_write = -1;
      end
      if (ar_fire) begin
        take_read();
      end
      if (aw_fire) begin
        take_write_address();
      end
      if (w_fire) begin
        take_write_beat();
      end
      complete_writes();

      // Next read beat, or a stray beat in its place
      if (!(rvalid === 1'b1 && !r_fire)) begin
        int stray_id;
        bit ar_held;
        ar_held = ar_ready_percent == 0 && arvalid === 1'b1 && arready === 1'b0;
        stray_id = pick_stray(ar_held);
        beat_read = -1;
        if (stray_id < 0) begin
          beat_read = pick_read();
        end
        if (stray_id >= 0) begin
          beat_between = 0;
          beat_channel_idle = 1;
          foreach (reads[i]) begin
            beat_between = beat_between || reads[i].beats_sent > 0;
            beat_channel_idle = beat_channel_idle && reads[i].ready_edge > edge_number;
          end
          beat_held = ar_held;
          rvalid <= 1'b1;
          rid <= ID_WIDTH'(stray_id);
          rdata <= {own.next(), own.next()};
          rresp <= 2'(own.below(4));
          rlast <= 1'(own.below(2));
        end else if (beat_read >= 0) begin
          rvalid <= 1'b1;
          rid <= ID_WIDTH'(reads[beat_read].id);
          rdata <= reads[beat_read].data[128 * reads[beat_read].beats_sent +: 128];
          rresp <= (reads[beat_read].error && reads[beat_read].beats_sent == error_beat) ? 2'b10 : 2'b00;
          rlast <= reads[beat_read].beats_sent == 3;
        end else begin
          rvalid <= 1'b0;
          rid <= ID_WIDTH'(own.below(1 << ID_WIDTH));
          rdata <= {own.next(), own.next()};
          rresp <= 2'(own.below(4));
          rlast <= 1'(own.below(2));
        end
      end

      // Next write response
      if (!(bvalid === 1'b1 && !b_fire)) begin
        response_write = pick_response();
        if (response_write >= 0) begin
          bvalid <= 1'b1;
          bid <= 1'(writes[response_write].id);
          bresp <= writes[response_write].error ? 2'b10 : 2'b00;
        end else begin
          bvalid <= 1'b0;
          bid <= 1'(own.below(2));
          bresp <= 2'(own.below(4));
        end
      end

      arready <= own.percent(ar_ready_percent);
      awready <= own.percent(aw_ready_percent);
      wready <= own.percent(w_ready_percent);
    end
  end

endmodule
