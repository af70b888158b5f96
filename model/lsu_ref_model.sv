// Reference model of the load-store unit
package lsu_ref_model;

  localparam int THREADS = 8;
  localparam int TAGS = 64;
  localparam int LINE_BYTES = 64;

  int error_count = 0;
  int note_limit = 40;

  // Report a mismatch
  function automatic void model_error(string message);
    error_count++;
    if (error_count <= note_limit) begin
      $display("ERROR model: %s", message);
    end
  endfunction

  // Initial L2 byte, a fixed hash of the address
  function automatic logic [7:0] l2_initial_byte(logic [39:0] address);
    logic [63:0] mix;
    mix = {24'h0, address} ^ 64'h5DEECE66D1234567;
    mix = mix * 64'h9E3779B97F4A7C15;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    return mix[7:0];
  endfunction

  function automatic longint unsigned line_of(logic [39:0] address);
    return longint'(address[39:6]) << 6;
  endfunction

  typedef struct {
    longint unsigned order;
    longint unsigned edge_number;
    int              thread;
    logic [7:0]      value;
    int              serial;
    bit              doubtful;
  } store_entry;

  // Read-error window after the last beat of a failed fill, in cycles. An
  // access accepted before the failed fill's bubble may join it, and the
  // bubble follows the last beat by a few cycles unless other bubbles go
  // first.
  localparam int ERROR_WINDOW = 32;

  // One read of a line, from its AR to its last beat
  typedef struct {
    longint unsigned request_edge;
    longint unsigned done_edge;
    bit              done;
    bit              failed;
  } fill_record;

  // Where a returned load can have taken its data from
  typedef enum int {FROM_LINE, FROM_ERROR, FROM_EITHER} load_origin_t;

  // Stores accepted after a store that is still buffered, at most. The
  // buffer has eight entries and releases them in order.
  localparam int STORE_ENTRIES = 8;

  // Values of one byte since the unit first read it
  class byte_history;
    logic [7:0] base;
    store_entry stores[$];

    function logic [7:0] value_at(int index);
      if (index == 0) begin
        return base;
      end
      return stores[index - 1].value;
    endfunction
  endclass

  // Value range a returned load took for one byte
  typedef struct {
    longint unsigned order;
    int              first_index;
    int              last_index;
  } seen_entry;

  class seen_list;
    seen_entry entries[$];
  endclass

  class load_record;
    int              port;
    int              thread;
    int              tag;
    int              size;
    logic [39:0]     address;
    longint unsigned order;
    longint unsigned edge_number;
    longint unsigned horizon;
  endclass

  class line_record;
    longint unsigned store_sequences[$];
    fill_record      fills[$];
    bit              unchecked;
    bit              stored;
    bit              write_error;
    bit              error_open;
    longint unsigned error_window_end;
    bit              written_back;
    longint unsigned cut_first;
    longint unsigned cut_last;
  endclass

  // Reference of every returned value and every written-back line
  class lsu_reference;
    logic [511:0]    l2_lines[longint unsigned];
    byte_history     histories[longint unsigned];
    seen_list        seen[longint unsigned];
    load_record      outstanding[int];
    line_record      lines[longint unsigned];
    longint unsigned horizon[THREADS];
    longint unsigned horizon_pending[THREADS];
    longint unsigned next_sequence;
    longint unsigned last_store_edge;
    longint unsigned store_edges[$];
    int              epoch;
    int              loads_accepted;
    int              stores_accepted;
    int              loads_returned;
    int              loads_unchecked;
    int              loads_after_error;
    int              loads_either;
    int              bytes_unchecked;
    int              stores_doubtful;
    int              write_backs_checked;

    function new();
      next_sequence = 1;
      epoch = 0;
      foreach (horizon[t]) begin
        horizon[t] = 0;
        horizon_pending[t] = 0;
      end
    endfunction

    // L2 image
    function logic [7:0] l2_byte(logic [39:0] address);
      longint unsigned line;
      line = line_of(address);
      if (l2_lines.exists(line)) begin
        return l2_lines[line][8 * address[5:0] +: 8];
      end
      return l2_initial_byte(address);
    endfunction

    function logic [511:0] l2_line(longint unsigned line);
      logic [511:0] data;
      if (l2_lines.exists(line)) begin
        return l2_lines[line];
      end
      for (int i = 0; i < LINE_BYTES; i++) begin
        data[8 * i +: 8] = l2_initial_byte(40'(line + i));
      end
      return data;
    endfunction

    function void l2_write(longint unsigned line, logic [511:0] data);
      l2_lines[line] = data;
    endfunction

    function line_record line_state(longint unsigned line);
      if (!lines.exists(line)) begin
        lines[line] = new();
      end
      return lines[line];
    endfunction

    function byte_history history(logic [39:0] address);
      longint unsigned key;
      key = longint'(address);
      if (!histories.exists(key)) begin
        histories[key] = new();
        histories[key].base = l2_byte(address);
      end
      return histories[key];
    endfunction

    function int key_of(int thread, int tag);
      return thread * TAGS + tag;
    endfunction

    function longint unsigned seen_key(int thread, logic [39:0] address);
      return (longint'(thread) << 40) | longint'(address);
    endfunction

    // Record an accepted request
    function void accept(int port, int thread, bit store, int size, logic [39:0] address,
                         logic [63:0] data, int tag, longint unsigned edge_number);
      longint unsigned order;
      line_record line;
      order = next_sequence++;
      line = line_state(line_of(address));
      if (store) begin
        stores_accepted++;
        line.stored = 1;
        line.store_sequences.push_back(order);
        last_store_edge = edge_number;
        store_edges.push_back(edge_number);
        for (int i = 0; i < (1 << size); i++) begin
          store_entry entry;
          byte_history bytes;
          bytes = history(address + 40'(i));
          entry.order = order;
          entry.edge_number = edge_number;
          entry.thread = thread;
          entry.value = data[8 * i +: 8];
          entry.serial = stores_accepted;
          entry.doubtful = line.error_open || edge_number <= line.error_window_end;
          bytes.stores.push_back(entry);
        end
        if (line.error_open || edge_number <= line.error_window_end) begin
          stores_doubtful++;
        end
      end else begin
        load_record load;
        int key;
        key = key_of(thread, tag);
        if (outstanding.exists(key)) begin
          model_error($sformatf("edge %0d: thread %0d tag %0d accepted again while outstanding",
                                edge_number, thread, tag));
        end
        load = new();
        load.port = port;
        load.thread = thread;
        load.tag = tag;
        load.size = size;
        load.address = address;
        load.order = order;
        load.edge_number = edge_number;
        load.horizon = horizon[thread];
        outstanding[key] = load;
        loads_accepted++;
      end
    endfunction

    // Check a returned load; returns the load's record, or null
    function load_record take_return(int port, int thread, int tag, logic [63:0] data,
                                     longint unsigned edge_number);
      load_record      load;
      line_record      line;
      load_origin_t    source;
      longint unsigned known_edge;
      string           mismatches;
      int              key;
      key = key_of(thread, tag);
      if (!outstanding.exists(key)) begin
        model_error($sformatf("edge %0d: return on port %0d for thread %0d tag %0d with no load outstanding",
                              edge_number, port, thread, tag));
        return null;
      end
      load = outstanding[key];
      outstanding.delete(key);
      loads_returned++;
      line = line_state(line_of(load.address));
      if (line.write_error) begin
        loads_unchecked++;
        return load;
      end
      if ($isunknown(data)) begin
        model_error($sformatf("edge %0d: load #%0d thread %0d tag %0d address %h returned unknown bits %h",
                              edge_number, load.order, thread, tag, load.address, data));
        return load;
      end
      if (load.size < 3 && (data >> (8 << load.size)) != 0) begin
        model_error($sformatf("edge %0d: load #%0d thread %0d tag %0d size %0d address %h not zero-extended: %h",
                              edge_number, load.order, thread, tag, load.size, load.address, data));
      end
      source = load_source(load, line, edge_number, known_edge);
      if (source == FROM_LINE) begin
        for (int i = 0; i < (1 << load.size); i++) begin
          check_byte(load, load.address + 40'(i), data[8 * i +: 8], edge_number);
        end
        return load;
      end

      // Report a load after a failed fill once, with every wrong byte
      loads_after_error++;
      loads_either += source == FROM_EITHER;
      mismatches = "";
      for (int i = 0; i < (1 << load.size); i++) begin
        string allowed;
        if (!check_error_byte(load, load.address + 40'(i), data[8 * i +: 8], edge_number, known_edge,
                              source == FROM_EITHER, allowed)) begin
          mismatches = {mismatches, $sformatf(" [%0d] %h, allowed%s;", i, data[8 * i +: 8], allowed)};
        end
      end
      if (mismatches != "") begin
        model_error($sformatf("edge %0d: load #%0d port %0d thread %0d tag %0d size %0d address %h (accepted at edge %0d) after a failed fill returned %h; bytes:%s",
                              edge_number, load.order, load.port, load.thread, load.tag, load.size,
                              load.address, load.edge_number, data, mismatches));
      end
      return load;
    endfunction

    // Decide from the line's reads whether a load waited for a failed fill.
    // It may have if a failed fill ended after its acceptance, or up to the
    // window before it, and before its return. It may have read the line
    // instead if the last read of the line issued by its acceptance was good,
    // or a good read issued later ended before its return. The load's replay
    // after a failed fill comes no earlier than known_edge.
    function load_origin_t load_source(load_record load, line_record line, longint unsigned edge_number,
                                       output longint unsigned known_edge);
      bit              installed;
      bit              refilled;
      bit              failed;
      longint unsigned first_done;
      installed = 0;
      refilled = 0;
      failed = 0;
      first_done = 0;
      foreach (line.fills[i]) begin
        if (line.fills[i].request_edge <= load.edge_number) begin
          installed = !line.fills[i].failed;
        end
        if (!line.fills[i].done || line.fills[i].done_edge >= edge_number) begin
          continue;
        end
        if (!line.fills[i].failed && line.fills[i].request_edge > load.edge_number) begin
          refilled = 1;
        end
        if (line.fills[i].failed && load.edge_number <= line.fills[i].done_edge + ERROR_WINDOW) begin
          if (!failed || line.fills[i].done_edge < first_done) begin
            first_done = line.fills[i].done_edge;
          end
          failed = 1;
        end
      end
      known_edge = first_done > load.edge_number ? first_done : load.edge_number;
      if (!failed) begin
        return FROM_LINE;
      end
      return (installed || refilled) ? FROM_EITHER : FROM_ERROR;
    endfunction

    // Stores accepted up to and including an edge
    function int stores_by(longint unsigned edge_number);
      int count;
      count = store_edges.size();
      while (count > 0 && store_edges[count - 1] > edge_number) begin
        count--;
      end
      return count;
    endfunction

    // Values a byte may take in a load after a failed fill: zero, or the
    // youngest older store of the load's thread that is still buffered and
    // not discarded. The ports don't show when a store drains, so a store
    // counts as buffered until eight later stores were accepted by the
    // replay. They don't show either which doubtful store joined a failed
    // fill, so behind a doubtful store the next older one of the thread is
    // allowed too.
    function void error_values(load_record load, logic [39:0] address, longint unsigned known_edge,
                               ref logic [7:0] values[$]);
      byte_history bytes;
      int          known;
      values.push_back(8'h00);
      if (!histories.exists(longint'(address))) begin
        return;
      end
      bytes = histories[longint'(address)];
      known = stores_by(known_edge);
      for (int j = bytes.stores.size() - 1; j >= 0; j--) begin
        if (bytes.stores[j].thread != load.thread || bytes.stores[j].order > load.order) begin
          continue;
        end
        if (known - bytes.stores[j].serial >= STORE_ENTRIES) begin
          break;
        end
        values.push_back(bytes.stores[j].value);
        if (!bytes.stores[j].doubtful) begin
          break;
        end
      end
    endfunction

    // Check a byte of a load that waited, or may have waited, for a failed
    // fill, and list the allowed values. Such a load sets no bound for later
    // loads.
    function bit check_error_byte(load_record load, logic [39:0] address, logic [7:0] value,
                                  longint unsigned edge_number, longint unsigned known_edge, bit either,
                                  output string allowed);
      logic [7:0] values[$];
      int         lowest;
      int         highest;
      allowed = "";
      error_values(load, address, known_edge, values);
      foreach (values[k]) begin
        if (values[k] == value) begin
          return 1;
        end
        allowed = {allowed, $sformatf(" %h", values[k])};
      end
      if (either) begin
        byte_history bytes;
        if (!byte_bounds(load, address, edge_number, lowest, highest)) begin
          bytes_unchecked++;
          return 1;
        end
        bytes = history(address);
        for (int j = lowest; j <= highest; j++) begin
          if (bytes.value_at(j) == value) begin
            return 1;
          end
        end
        for (int j = lowest; j <= highest && j < lowest + 6; j++) begin
          allowed = {allowed, $sformatf(" %h", bytes.value_at(j))};
        end
      end
      return 0;
    endfunction

    // History indices that a byte of a load may take. Returns 0 while a
    // doubtful store could still decide the value, that is unless a later
    // store that is kept bounds the load from below. The bench can't tell
    // whether a store near a failed fill joined it and was discarded.
    function bit byte_bounds(load_record load, logic [39:0] address, longint unsigned edge_number,
                             output int lowest, output int highest);
      byte_history bytes;
      seen_list list;
      longint unsigned key;
      int count;
      int last_doubtful;
      bit settled;
      bytes = history(address);
      count = bytes.stores.size();

      // Bound by stores accepted before the return edge
      highest = 0;
      for (int j = 0; j < count; j++) begin
        if (bytes.stores[j].edge_number < edge_number) begin
          highest = j + 1;
        end
      end

      // Exclude younger stores of the load's own thread
      for (int j = 0; j < count; j++) begin
        if (bytes.stores[j].thread == load.thread && bytes.stores[j].order > load.order) begin
          if (j < highest) begin
            highest = j;
          end
          break;
        end
      end

      // Youngest older store of the own thread, and stores seen through other threads
      lowest = 0;
      for (int j = 0; j < count; j++) begin
        if (bytes.stores[j].order < load.order && bytes.stores[j].thread == load.thread) begin
          lowest = j + 1;
        end
        if (bytes.stores[j].order <= load.horizon && j + 1 > lowest) begin
          lowest = j + 1;
        end
      end

      // Leave the byte to doubtful stores
      last_doubtful = 0;
      for (int j = 0; j < count && j < highest; j++) begin
        if (bytes.stores[j].doubtful) begin
          last_doubtful = j + 1;
        end
      end
      settled = last_doubtful == 0;
      for (int j = last_doubtful; j < lowest; j++) begin
        if (!bytes.stores[j].doubtful) begin
          settled = 1;
        end
      end
      if (!settled) begin
        return 0;
      end

      // Program order against returned loads of the thread
      key = seen_key(load.thread, address);
      if (seen.exists(key)) begin
        list = seen[key];
        foreach (list.entries[k]) begin
          if (list.entries[k].order < load.order && list.entries[k].first_index > lowest) begin
            lowest = list.entries[k].first_index;
          end
          if (list.entries[k].order > load.order && list.entries[k].last_index < highest) begin
            highest = list.entries[k].last_index;
          end
        end
      end
      return 1;
    endfunction

    function void check_byte(load_record load, logic [39:0] address, logic [7:0] value,
                             longint unsigned edge_number);
      byte_history bytes;
      seen_list list;
      longint unsigned key;
      int count;
      int lowest;
      int highest;
      int earliest;
      int latest;
      string candidates;
      if (!byte_bounds(load, address, edge_number, lowest, highest)) begin
        bytes_unchecked++;
        return;
      end
      bytes = history(address);
      count = bytes.stores.size();

      earliest = -1;
      latest = -1;
      for (int j = lowest; j <= highest; j++) begin
        if (bytes.value_at(j) == value) begin
          if (earliest < 0) begin
            earliest = j;
          end
          latest = j;
        end
      end

      if (earliest < 0) begin
        candidates = "";
        for (int j = lowest; j <= highest && j < lowest + 6; j++) begin
          candidates = {candidates, $sformatf(" %h", bytes.value_at(j))};
        end
        // One literal format, since some simulators misread a concatenated one
        model_error($sformatf("edge %0d: load #%0d port %0d thread %0d tag %0d size %0d address %h (accepted at edge %0d) byte %h returned %h, allowed:%s (history %0d..%0d of %0d, newest %h)",
                              edge_number, load.order, load.port, load.thread, load.tag, load.size,
                              load.address, load.edge_number, address, value, candidates,
                              lowest, highest, count, bytes.value_at(count)));
        return;
      end

      key = seen_key(load.thread, address);
      if (!seen.exists(key)) begin
        seen[key] = new();
      end
      list = seen[key];
      begin
        seen_entry entry;
        entry.order = load.order;
        entry.first_index = earliest;
        entry.last_index = latest;
        list.entries.push_back(entry);
      end

      // A value from another thread's store widens what the thread has seen
      if (earliest > 0 && bytes.stores[earliest - 1].thread != load.thread) begin
        if (bytes.stores[earliest - 1].order > horizon_pending[load.thread]) begin
          horizon_pending[load.thread] = bytes.stores[earliest - 1].order;
        end
      end
    endfunction

    // Apply what loads saw in this edge to loads accepted later
    function void end_edge();
      foreach (horizon[t]) begin
        if (horizon_pending[t] > horizon[t]) begin
          horizon[t] = horizon_pending[t];
        end
      end
    endfunction

    // Value of a byte after every store up to a given one. Bit 8 is clear
    // where a doubtful store is the last to write the byte, whose value is
    // then not known. A flag bit is used because two-state simulators have
    // no unknown value.
    function logic [8:0] value_at_cut(logic [39:0] address, longint unsigned cut);
      byte_history bytes;
      logic [8:0] value;
      if (!histories.exists(longint'(address))) begin
        return {1'b1, l2_byte(address)};
      end
      bytes = histories[longint'(address)];
      value = {1'b1, bytes.base};
      foreach (bytes.stores[j]) begin
        if (bytes.stores[j].order <= cut) begin
          value = {!bytes.stores[j].doubtful, bytes.stores[j].value};
        end
      end
      return value;
    endfunction

    // Check a written-back line against the store order
    function void check_write_back(longint unsigned line, logic [511:0] data,
                                   longint unsigned edge_number);
      line_record state;
      longint unsigned cuts[$];
      longint unsigned first_cut;
      longint unsigned last_cut;
      bit found;
      state = line_state(line);
      write_backs_checked++;
      if (!state.stored) begin
        model_error($sformatf("edge %0d: write-back of line %h, which no store has written; a clean victim is dropped",
                              edge_number, line));
        return;
      end
      if (state.unchecked) begin
        return;
      end
      cuts.push_back(0);
      foreach (state.store_sequences[k]) begin
        cuts.push_back(state.store_sequences[k]);
      end
      found = 0;
      foreach (cuts[c]) begin
        bit match;
        match = 1;
        for (int i = 0; i < LINE_BYTES; i++) begin
          logic [8:0] expected;
          expected = value_at_cut(40'(line + i), cuts[c]);
          if (expected[8] && data[8 * i +: 8] !== expected[7:0]) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          if (!found) begin
            first_cut = cuts[c];
          end
          last_cut = cuts[c];
          found = 1;
        end
      end
      if (!found) begin
        string bytes;
        longint unsigned newest;
        newest = cuts[cuts.size() - 1];
        bytes = "";
        for (int i = 0; i < LINE_BYTES; i++) begin
          logic [8:0] expected;
          expected = value_at_cut(40'(line + i), newest);
          if (expected[8] && data[8 * i +: 8] !== expected[7:0]) begin
            bytes = {bytes, $sformatf(" [%0d] %h/%h", i, data[8 * i +: 8], expected[7:0])};
          end
        end
        model_error($sformatf("edge %0d: write-back of line %h matches no prefix of its %0d stores; bytes against all stores (written/expected):%s",
                              edge_number, line, cuts.size() - 1, bytes));
        return;
      end
      if (state.written_back && last_cut < state.cut_first) begin
        model_error($sformatf("edge %0d: write-back of line %h lost stores written back before (store #%0d, before #%0d)",
                              edge_number, line, last_cut, state.cut_first));
      end
      state.written_back = 1;
      state.cut_first = first_cut;
      state.cut_last = last_cut;
    endfunction

    // Read error on a line, known when its read is accepted. Write-backs and
    // newest values of the line are not judged until a read of it succeeds.
    // Every store to the line that may still be buffered may wait for this
    // fill and be discarded, and so may every store to it accepted until the
    // window after the last beat has passed.
    function void read_error(longint unsigned line, longint unsigned edge_number);
      line_record state;
      fill_record fill;
      state = line_state(line);
      fill.request_edge = edge_number;
      fill.done_edge = 0;
      fill.done = 0;
      fill.failed = 1;
      state.fills.push_back(fill);
      state.unchecked = 1;
      state.error_open = 1;
      for (int i = 0; i < LINE_BYTES; i++) begin
        longint unsigned key;
        key = line + longint'(i);
        if (histories.exists(key)) begin
          foreach (histories[key].stores[j]) begin
            if (histories[key].stores[j].serial + STORE_ENTRIES >= stores_accepted) begin
              histories[key].stores[j].doubtful = 1;
            end
          end
        end
      end
    endfunction

    // Last beat of a failed fill
    function void read_error_done(longint unsigned line, longint unsigned edge_number);
      line_record state;
      state = line_state(line);
      state.error_open = 0;
      state.error_window_end = edge_number + ERROR_WINDOW;
      fill_done(state, edge_number);
    endfunction

    // Last beat of a good fill
    function void read_filled(longint unsigned line, longint unsigned edge_number);
      fill_done(line_state(line), edge_number);
    endfunction

    // Close the line's open read
    function void fill_done(line_record state, longint unsigned edge_number);
      for (int i = state.fills.size() - 1; i >= 0; i--) begin
        if (!state.fills[i].done) begin
          state.fills[i].done = 1;
          state.fills[i].done_edge = edge_number;
          return;
        end
      end
    endfunction

    // Write error on a line: the L2 copy is undefined
    function void write_error(longint unsigned line);
      line_record state;
      state = line_state(line);
      state.unchecked = 1;
      state.write_error = 1;
    endfunction

    // A successful read of a line, accepted. After a read error, a line that
    // no store wrote starts again from the L2 copy, and a stored line keeps
    // its history with the doubtful stores marked.
    function void read_again(longint unsigned line, longint unsigned edge_number);
      line_record state;
      fill_record fill;
      state = line_state(line);
      fill.request_edge = edge_number;
      fill.done_edge = 0;
      fill.done = 0;
      fill.failed = 0;
      state.fills.push_back(fill);
      if (!state.unchecked || state.write_error) begin
        return;
      end
      if (!state.stored) begin
        for (int i = 0; i < LINE_BYTES; i++) begin
          histories.delete(longint'(line + i));
          for (int t = 0; t < THREADS; t++) begin
            seen.delete(seen_key(t, 40'(line + i)));
          end
        end
      end
      state.unchecked = 0;
    endfunction

    function bit line_checked(longint unsigned line);
      if (!lines.exists(line)) begin
        return 1;
      end
      return !lines[line].unchecked;
    endfunction

    // Reset of the clk domain: every outstanding load is lost
    function void reset_domain(ref int lost_threads[$], ref int lost_tags[$]);
      foreach (outstanding[key]) begin
        lost_threads.push_back(outstanding[key].thread);
        lost_tags.push_back(outstanding[key].tag);
      end
      outstanding.delete();
      histories.delete();
      seen.delete();
      lines.delete();
      foreach (horizon[t]) begin
        horizon[t] = 0;
        horizon_pending[t] = 0;
      end
      epoch++;
    endfunction

    function int outstanding_loads();
      return outstanding.size();
    endfunction

    function int outstanding_loads_of(int thread);
      int count;
      count = 0;
      foreach (outstanding[key]) begin
        if (outstanding[key].thread == thread) begin
          count++;
        end
      end
      return count;
    endfunction

    // Newest value of a byte, for tests that wait for a store to show
    function logic [7:0] newest_byte(logic [39:0] address);
      logic [8:0] value;
      value = value_at_cut(address, next_sequence);
      return value[7:0];
    endfunction

    // The newest value of a byte is known: no doubtful store is the last to write it
    function bit newest_known(logic [39:0] address);
      logic [8:0] value;
      value = value_at_cut(address, next_sequence);
      return value[8];
    endfunction

    // Words that stores wrote, a sample of at most a given count
    function void stored_words(int limit, ref longint unsigned words[$]);
      longint unsigned all[$];
      longint unsigned last;
      int step;
      last = '1;
      foreach (histories[address]) begin
        longint unsigned word;
        word = address & ~longint'(7);
        if (histories[address].stores.size() > 0 && word != last && line_checked(word & ~longint'(63))) begin
          all.push_back(word);
          last = word;
        end
      end
      step = all.size() / limit + 1;
      for (int i = 0; i < all.size(); i += step) begin
        words.push_back(all[i]);
      end
    endfunction

    function void list_outstanding(longint unsigned edge_number);
      foreach (outstanding[key]) begin
        $display("  outstanding at edge %0d: load #%0d port %0d thread %0d tag %0d address %h accepted at edge %0d",
                 edge_number, outstanding[key].order, outstanding[key].port, outstanding[key].thread,
                 outstanding[key].tag, outstanding[key].address, outstanding[key].edge_number);
      end
    endfunction
  endclass

endpackage
