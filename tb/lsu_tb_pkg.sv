// Testbench types and shared state
package lsu_tb_pkg;

  import lsu_ref_model::*;

  typedef struct {
    int              id;
    int              thread;
    bit              store;
    int              size;
    logic [39:0]     address;
    logic [63:0]     data;
    int              tag;
    longint unsigned not_before;
  } request_t;

  // Repeatable generator, the same in every simulator
  class lsu_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in 0 .. limit - 1
    function int below(int limit);
      longint unsigned value;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // Run state
  longint unsigned edge_number = 0;
  longint unsigned pclk_edge_number = 0;
  int              bench_error_count = 0;
  bit              first_reset_done = 0;
  int              error_limit = 10;
  int              next_request_id = 1;
  lsu_reference    reference;
  lsu_random       random;
  int              run_seed = 1;

  // Tags in use, from the request's creation to its return
  bit tag_busy[THREADS][TAGS];

  longint unsigned accepted_edge[int];
  int              accepted_port[int];

  // Report a bench error
  function automatic void bench_error(string message);
    bench_error_count++;
    if (bench_error_count <= 40) begin
      $display("ERROR edge %0d: %s", edge_number, message);
    end
  endfunction

  function automatic int total_errors();
    return bench_error_count + lsu_ref_model::error_count;
  endfunction

  // Tags 0 to 31 for port 0 and 32 to 63 for port 1, so the two drivers never race for one
  int next_tag[THREADS][2];

  function automatic int allocate_tag(int thread, int port);
    for (int i = 0; i < TAGS / 2; i++) begin
      int tag;
      tag = port * (TAGS / 2) + (next_tag[thread][port] + i) % (TAGS / 2);
      if (!tag_busy[thread][tag]) begin
        tag_busy[thread][tag] = 1;
        next_tag[thread][port] = (tag + 1) % (TAGS / 2);
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void release_tag(int thread, int tag);
    tag_busy[thread][tag] = 0;
  endfunction

  function automatic request_t make_request(int port, int thread, bit store, int size, logic [39:0] address,
                                            logic [63:0] data);
    request_t request;
    request.id = next_request_id++;
    request.thread = thread;
    request.store = store;
    request.size = size;
    request.address = address;
    request.data = data;
    request.tag = 0;
    request.not_before = 0;
    if (!store) begin
      request.tag = allocate_tag(thread, port);
    end
    return request;
  endfunction

  // Requests waiting for a port, and the request each port holds
  class request_queue;
    request_t items[$];
    bit       holding;

    function bit idle();
      return !holding && items.size() == 0;
    endfunction
  endclass

  request_queue port_queue[2];

  // Random traffic for one or both ports
  class request_generator;
    int          thread_mask;
    int          load_percent;
    int          idle_percent;
    int          size_weight[4];
    logic [39:0] region_base;
    int          region_lines;
    logic [39:0] stride;
    bit          strided;
    int          fixed_bank;
    int          issued;
    bit          enabled;
    lsu_random   source;

    function new(int port = 0);
      source = new(longint'(run_seed) * 16 + longint'(port) + 3);
      thread_mask = 8'hFF;
      load_percent = 70;
      idle_percent = 0;
      size_weight = '{1, 1, 1, 1};
      region_base = 40'h0;
      region_lines = 256;
      stride = 40'h0;
      strided = 0;
      fixed_bank = -1;
      issued = 0;
      enabled = 1;
    endfunction

    function int pick_thread();
      int thread;
      for (int i = 0; i < 64; i++) begin
        thread = source.below(THREADS);
        if (thread_mask[thread]) begin
          return thread;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (thread_mask[t]) begin
          return t;
        end
      end
      return 0;
    endfunction

    function int pick_size();
      int total;
      int roll;
      total = size_weight[0] + size_weight[1] + size_weight[2] + size_weight[3];
      roll = source.below(total);
      for (int s = 0; s < 4; s++) begin
        if (roll < size_weight[s]) begin
          return s;
        end
        roll -= size_weight[s];
      end
      return 3;
    endfunction

    // Line address of a line of the region
    virtual function logic [39:0] line_address(int index);
      if (strided) begin
        return region_base + stride * 40'(index);
      end
      return region_base + 40'(index) * 40'd64;
    endfunction

    // Make the next request, or none for an idle cycle
    virtual function bit next(int port, output request_t request);
      int thread;
      int size;
      bit store;
      logic [39:0] address;
      if (!enabled || source.percent(idle_percent)) begin
        return 0;
      end
      thread = pick_thread();
      size = pick_size();
      store = !source.percent(load_percent);
      address = line_address(source.below(region_lines)) + 40'(source.below(64));
      address = address & ~((40'd1 << size) - 40'd1);
      if (fixed_bank >= 0) begin
        address[5:3] = 3'(fixed_bank);
      end
      request = make_request(port, thread, store, size, address, {source.next()});
      if (!store && request.tag < 0) begin
        request = make_request(port, thread, 1, size, address, {source.next()});
      end
      issued++;
      return 1;
    endfunction
  endclass

  // Random traffic on a range of sets, with one tag for every pass over them
  class set_range_generator extends request_generator;
    int first_set;
    int sets;

    function new(int port, int first, int count, int tags);
      super.new(port);
      source = new(longint'(run_seed) * 16 + longint'(port) + 13);
      first_set = first;
      sets = count;
      region_lines = count * tags;
    endfunction

    virtual function logic [39:0] line_address(int index);
      return region_base + 40'(index / sets) * 40'h2000 + 40'(first_set + index % sets) * 40'd64;
    endfunction
  endclass

  // Loads a thread has offered and not yet taken back from a return port
  function automatic int loads_outstanding(int thread);
    int count;
    count = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      count += tag_busy[thread][tag];
    end
    return count;
  endfunction

  // Thread scheduler with a miss-heavy mix: streaming threads load a new
  // line each time, the others hit a resident region. With a limit, a
  // thread at the limit is passed over for another one under it. One object
  // serves both ports and picks for port 0 before port 1, so that the picks
  // don't depend on which driver runs first.
  class miss_mix_generator extends request_generator;
    int              stream_mask;
    int              limit;
    logic [39:0]     hit_base;
    int              hit_sets;
    int              hit_ways;
    int              stream_first_set;
    int              stream_sets;
    int              stream_lines;
    int              stream_tag;
    int              passed_over;
    int              tag_waits;
    longint unsigned planned_edge;
    bit              planned_valid[2];
    request_t        planned[2];

    function new();
      super.new(0);
      stream_mask = 8'hC0;
      limit = 0;
      hit_base = 40'h6B_0000_0000;
      hit_sets = 64;
      hit_ways = 4;
      stream_first_set = 64;
      stream_sets = 64;
      stream_lines = 0;
      stream_tag = 27'h50_0000;
      passed_over = 0;
      tag_waits = 0;
      planned_edge = '1;
      planned_valid = '{0, 0};
    endfunction

    // Resident line k: ways are tags above the set field, sets from 0 up
    function logic [39:0] hit_line(int index);
      return hit_base + 40'(index / hit_sets) * 40'h2000 + 40'(index % hit_sets) * 40'd64;
    endfunction

    // Next line of a stream, never read before and outside the resident sets
    function logic [39:0] stream_line();
      logic [6:0] set;
      set = 7'(stream_first_set + stream_lines % stream_sets);
      stream_lines++;
      stream_tag++;
      return {27'(stream_tag), set, 6'd0};
    endfunction

    function int pick_under_limit();
      int eligible[$];
      for (int t = 0; t < THREADS; t++) begin
        if (loads_outstanding(t) < limit) begin
          eligible.push_back(t);
        end
      end
      if (eligible.size() == 0) begin
        return -1;
      end
      return eligible[source.below(eligible.size())];
    endfunction

    function bit pick(int port, output request_t request);
      int thread;
      int size;
      logic [39:0] address;
      thread = source.below(THREADS);
      if (limit > 0 && loads_outstanding(thread) >= limit) begin
        passed_over++;
        thread = pick_under_limit();
        if (thread < 0) begin
          return 0;
        end
      end
      if (stream_mask[thread]) begin
        size = 3;
        address = stream_line() + 40'(8 * source.below(8));
      end else begin
        size = pick_size();
        address = hit_line(source.below(hit_sets * hit_ways)) + 40'(source.below(64));
        address = address & ~((40'd1 << size) - 40'd1);
      end
      request = make_request(port, thread, 0, size, address, 64'h0);
      if (request.tag < 0) begin
        tag_waits++;
        return 0;
      end
      issued++;
      return 1;
    endfunction

    // Plan both ports at the first call of a cycle
    virtual function bit next(int port, output request_t request);
      if (planned_edge != edge_number) begin
        planned_edge = edge_number;
        for (int p = 0; p < 2; p++) begin
          planned_valid[p] = 0;
          if (enabled && !port_queue[p].holding && port_queue[p].items.size() == 0) begin
            planned_valid[p] = pick(p, planned[p]);
          end
        end
      end
      request = planned[port];
      next = planned_valid[port];
      planned_valid[port] = 0;
    endfunction
  endclass

  // Thread scheduler for the lines of one set: loads of the listed lines by
  // the threads of a mask, each thread kept below a limit of outstanding
  // loads, and the stores of one thread to one line. A fixed word gives
  // 8-byte loads of that word alone. Like the miss mix, one object plans
  // both ports at the first call of a cycle.
  class set_load_generator extends request_generator;
    logic [39:0]     lines[$];
    int              limit;
    int              port_mask;
    int              word;
    int              store_thread;
    logic [39:0]     store_line;
    int              store_percent;
    request_t        offered[$];
    longint unsigned planned_edge;
    bit              planned_valid[2];
    request_t        planned[2];

    function new();
      super.new(0);
      source = new(longint'(run_seed) * 16 + 5);
      limit = 4;
      port_mask = 3;
      word = -1;
      store_thread = -1;
      store_line = 40'h0;
      store_percent = 0;
      planned_edge = '1;
      planned_valid = '{0, 0};
    endfunction

    function bit pick(int port, output request_t request);
      int eligible[$];
      int thread;
      int size;
      logic [39:0] address;
      if (!port_mask[port] || source.percent(idle_percent)) begin
        return 0;
      end

      // Store of the storing thread, which no limit holds back
      if (store_thread >= 0 && source.percent(store_percent)) begin
        request = make_request(port, store_thread, 1, 3, store_line + 40'(8 * source.below(8)), {source.next()});
        return 1;
      end

      // Load of a thread under the limit
      for (int t = 0; t < THREADS; t++) begin
        if (thread_mask[t] && t != store_thread && loads_outstanding(t) < limit) begin
          eligible.push_back(t);
        end
      end
      if (eligible.size() == 0) begin
        return 0;
      end
      thread = eligible[source.below(eligible.size())];
      if (word >= 0) begin
        size = 3;
        address = lines[source.below(lines.size())] + 40'(8 * word);
      end else begin
        size = source.below(4);
        address = lines[source.below(lines.size())] + 40'(source.below(64));
        address = address & ~((40'd1 << size) - 40'd1);
      end
      request = make_request(port, thread, 0, size, address, 64'h0);
      if (request.tag < 0) begin
        return 0;
      end
      offered.push_back(request);
      return 1;
    endfunction

    // Plan both ports at the first call of a cycle
    virtual function bit next(int port, output request_t request);
      if (planned_edge != edge_number) begin
        planned_edge = edge_number;
        for (int p = 0; p < 2; p++) begin
          planned_valid[p] = 0;
          if (enabled && !port_queue[p].holding && port_queue[p].items.size() == 0) begin
            planned_valid[p] = pick(p, planned[p]);
          end
        end
      end
      request = planned[port];
      next = planned_valid[port];
      planned_valid[port] = 0;
    endfunction
  endclass

  request_generator generator[2];

  // Returned data by thread and tag, for tests that compare two loads
  logic [63:0]     returned_data[int];
  longint unsigned returned_edge[int];
  int              returned_port[int];

  // Directed requests and the cases they reached
  class bench_control;
    request_t sent[int];
    int       case_hits[string];
    int       next_line_tag;

    function new();
      next_line_tag = 27'h40000;
      port_queue[0] = new();
      port_queue[1] = new();
    endfunction

    function int send(int port, int thread, bit store, int size, logic [39:0] address,
                      logic [63:0] data, longint unsigned at, bit urgent = 0);
      request_t request;
      request = make_request(port, thread, store, size, address & ~((40'd1 << size) - 40'd1), data);
      request.not_before = at;
      if (!store && request.tag < 0) begin
        bench_error($sformatf("no free tag for thread %0d", thread));
        return 0;
      end
      sent[request.id] = request;
      if (urgent) begin
        port_queue[port].items.push_front(request);
      end else begin
        port_queue[port].items.push_back(request);
      end
      return request.id;
    endfunction

    function bit ports_idle();
      return port_queue[0].idle() && port_queue[1].idle();
    endfunction

    // A line in a set that no earlier step of the run used
    function logic [39:0] fresh_line(int set);
      next_line_tag++;
      return {27'(next_line_tag), 7'(set), 6'd0};
    endfunction

    // Count a case as reached when two requests were accepted together
    function void same_edge(string name, int first, int second);
      if (accepted_edge.exists(first) && accepted_edge.exists(second)
          && accepted_edge[first] == accepted_edge[second]) begin
        reached(name);
      end
    endfunction

    function void reached(string name);
      if (!case_hits.exists(name)) begin
        case_hits[name] = 0;
      end
      case_hits[name]++;
    endfunction

    function void require_case(string name);
      if (!case_hits.exists(name) || case_hits[name] == 0) begin
        bench_error($sformatf("case not reached: %s", name));
      end else begin
        $display("  case %s reached %0d times", name, case_hits[name]);
      end
    endfunction

    function logic [63:0] returned(int id);
      int key;
      key = sent[id].thread * TAGS + sent[id].tag;
      if (!returned_data.exists(key)) begin
        return 'x;
      end
      return returned_data[key];
    endfunction

    function bit returned_before(int first, int second);
      int first_key;
      int second_key;
      first_key = sent[first].thread * TAGS + sent[first].tag;
      second_key = sent[second].thread * TAGS + sent[second].tag;
      if (!returned_edge.exists(first_key) || !returned_edge.exists(second_key)) begin
        return 0;
      end
      return returned_edge[first_key] < returned_edge[second_key];
    endfunction
  endclass

  bench_control control;

endpackage
