// Reference model of the queue context cache at its ports

package qcc_model_pkg;

  // front-end opcodes and status
  localparam bit [3:0] OP_READ = 4'd0;
  localparam bit [3:0] OP_INIT = 4'd1;
  localparam bit [3:0] OP_KICK = 4'd2;
  localparam bit [3:0] OP_SET_CHAIN = 4'd3;
  localparam bit [3:0] OP_INVALIDATE = 4'd4;

  localparam bit [1:0] ST_OK = 2'd0;
  localparam bit [1:0] ST_RETRY = 2'd1;
  localparam bit [1:0] ST_BAD_OP = 2'd2;

  // DMA context port ops
  localparam bit [1:0] CTX_FILL = 2'd0;
  localparam bit [1:0] CTX_EVICT = 2'd1;
  localparam bit [1:0] CTX_EVENT = 2'd2;
  localparam bit [1:0] CTX_FLUSH = 2'd3;

  // driver event flags
  localparam bit [1:0] EV_ENABLE = 2'd0;
  localparam bit [1:0] EV_DISABLE = 2'd1;
  localparam bit [1:0] EV_DESC = 2'd2;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_MERGE = 12'h008;
  localparam bit [11:0] REG_PREFETCH = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam bit [11:0] REG_OPS = 12'h020;
  localparam bit [11:0] REG_HITS = 12'h024;
  localparam bit [11:0] REG_MISSES = 12'h028;
  localparam bit [11:0] REG_EVICTIONS = 12'h02C;
  localparam bit [11:0] REG_DESCRIPTORS = 12'h030;
  localparam bit [11:0] REG_COMPLETIONS = 12'h034;
  localparam bit [11:0] REG_USED_WRITES = 12'h038;
  localparam bit [11:0] REG_NOTIFICATIONS = 12'h03C;
  localparam bit [11:0] REG_RETRIES = 12'h040;
  localparam bit [11:0] REG_KICKS_REFUSED = 12'h044;

  localparam bit [31:0] CTRL_RESET = 32'h0000_0007;
  localparam bit [31:0] MERGE_RESET = 32'h0080_0040;
  localparam bit [31:0] PREFETCH_RESET = 32'h0040_0008;

  // A control write may take four core cycles to reach the core, and a
  // decision started just before it keeps the old value, so both values
  // are accepted for a while.
  localparam int CONTROL_SETTLE = 16;

  // event word as in an EVENT response: flags, wrap, offset
  localparam bit [17:0] EVENT_AFTER_INIT = 18'h0_8000;

  longint core_cycle = 0;
  int error_count = 0;

  // +trace_qid=HEX prints what the model sees of one queue
  int trace_qid = -1;

  function automatic void trace(bit [11:0] qid, string text);
    if (int'(qid) == trace_qid)
      $display("trace %0d queue %h: %s", core_cycle, qid, text);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at core cycle %0d: %s", core_cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ring positions are {wrap, idx}
  function automatic int ring_of(bit [127:0] context_word);
    return int'(context_word[67:52]);
  endfunction

  function automatic int linear(bit [15:0] position, int ring);
    return position[15] ? int'(position[14:0]) : int'(position[14:0]) + ring;
  endfunction

  function automatic bit [15:0] advance(bit [15:0] position, longint count, int ring);
    longint value;
    if (ring == 0)
      return position;
    value = (longint'(linear(position, ring)) + count) % longint'(2 * ring);
    if (value < ring)
      return {1'b1, 15'(value)};
    return {1'b0, 15'(value - ring)};
  endfunction

  function automatic int distance(bit [15:0] from, bit [15:0] to, int ring);
    if (ring == 0)
      return 0;
    return (linear(to, ring) - linear(from, ring) + 4 * ring) % (2 * ring);
  endfunction

  function automatic bit notify_wanted(bit [17:0] event_word, bit [15:0] old_position, bit [15:0] new_position, int ring);
    case (event_word[17:16])
      EV_ENABLE: return 1;
      EV_DESC: return distance(old_position, event_word[15:0], ring) < distance(old_position, new_position, ring);
      default: return 0;
    endcase
  endfunction

  function automatic bit [127:0] init_context(bit [39:0] argument);
    bit [127:0] word;
    word = '0;
    word[15:0] = 16'h8000;
    word[31:16] = 16'h8000;
    word[49:32] = EVENT_AFTER_INIT;
    word[50] = argument[16];
    word[51] = 1'b1;
    word[67:52] = (argument[15:0] == 16'd0) ? 16'h8000 : argument[15:0];
    return word;
  endfunction

  function automatic string context_text(bit [127:0] word);
    return $sformatf("avail %0d/%0d used %0d/%0d event %0d/%0d/%0d in_order %0d enabled %0d ring %0d chain %0d+%0d rsvd %h",
                     word[14:0], word[15], word[30:16], word[31], word[46:32], word[47], word[49:48],
                     word[50], word[51], word[67:52], word[83:68], word[99:84], word[127:100]);
  endfunction

  function automatic bit [127:0] used_descriptor(bit [15:0] buffer, bit [26:0] length, bit wrap);
    bit [127:0] word;
    word = '0;
    word[95:64] = 32'(length);
    word[111:96] = buffer;
    word[112 + 7] = wrap;
    word[112 + 15] = wrap;
    word[112 + 1] = (length != 0);
    return word;
  endfunction

  typedef struct {
    bit [3:0] op;
    bit [7:0] tag;
    bit [39:0] argument;
  } request_t;

  typedef struct {
    bit [15:0] buffer;
    int count;
    bit [26:0] length;
    bit full;
    bit in_order;
    longint cycle;      // accepted on fe_cpl_
    int event_low;      // oldest event value the run may still see
  } completion_t;

  typedef struct {
    bit [15:0] old_position;
    bit [15:0] new_position;
    int ring;
    int count;
    longint done_cycle;
    bit optional;
    bit silent;         // written before an INIT or INVALIDATE of the queue answered OK
    int event_low;
  } run_t;

  typedef struct {
    longint cycle;
    int first_run;      // reads follow runs in order, so read k belongs to run k or later
    int last_run;
    bit answered;
    bit [17:0] value;
    int verdict;        // 0 no notification, 1 notification, 2 depends on the run
    bit plain;          // no run it covers can have been notified on its cached fields
  } event_read_t;

  typedef struct {
    longint cycle;
    bit [31:0] ctrl;
    bit [31:0] merge;
  } control_t;

  // expected state of one queue
  class qcc_queue;
    bit [11:0] qid;
    bit [127:0] word;               // exact fields; index and event fields are ranges below
    bit [15:0] avail_base;
    longint avail_low;
    longint delivered;
    bit [15:0] used_base;
    longint used_low;
    longint accepted;
    longint written;
    bit [17:0] events[$];
    int event_low;
    request_t requests[$];
    bit [127:0] posted[$];
    completion_t completions[$];
    run_t written_runs[$];
    run_t runs[$];
    event_read_t reads[$];
    int notifications;
    int run_sizes[$];
    bit obligation;
    longint closed_at = -1;
    int silent_reads = 0;

    function new(bit [11:0] id, bit [127:0] host_word);
      qid = id;
      load(host_word);
    endfunction

    function void load(bit [127:0] host_word);
      word = host_word;
      avail_base = host_word[15:0];
      avail_low = 0;
      delivered = 0;
      used_base = host_word[31:16];
      used_low = 0;
      accepted = 0;
      written = 0;
      events.delete();
      events.push_back(host_word[49:32]);
      event_low = 0;
      posted.delete();
      completions.delete();
    endfunction

    function int ring();
      return ring_of(word);
    endfunction

    function longint find_offset(bit [15:0] base, longint low, longint high, bit [15:0] position);
      longint offset;
      if (ring() == 0)
        return (position == base) ? low : -1;
      if (int'(position[14:0]) >= ring())
        return -1;
      offset = low + distance(advance(base, low, ring()), position, ring());
      return (offset <= high) ? offset : -1;
    endfunction

    function int find_event(bit [17:0] value);
      for (int i = event_low; i < events.size(); i++)
        if (events[i] == value)
          return i;
      return -1;
    endfunction

    // data against the exact fields and the ranges; whole compares every bit
    function bit fits(bit [127:0] exact, bit whole, bit [127:0] data, bit narrow);
      longint avail_offset;
      longint used_offset;
      int event_index;
      if (whole)
        return data == exact;
      if (data[127:50] != exact[127:50])
        return 0;
      avail_offset = find_offset(avail_base, avail_low, delivered, data[15:0]);
      used_offset = find_offset(used_base, used_low, accepted, data[31:16]);
      event_index = find_event(data[49:32]);
      if (avail_offset < 0 || used_offset < 0 || event_index < 0)
        return 0;
      if (narrow) begin
        avail_low = avail_offset;
        used_low = used_offset;
        event_low = event_index;
      end
      return 1;
    endfunction

    // Data after some prefix of the requests still in flight. Nothing is
    // narrowed, because a response from before the eviction may still come.
    function bit fits_prefix(bit [127:0] data);
      bit [127:0] exact;
      bit whole;
      exact = word;
      whole = 0;
      for (int k = 0; k <= requests.size(); k++) begin
        if (fits(exact, whole, data, 0))
          return 1;
        if (k < requests.size()) begin
          if (requests[k].op == OP_INIT) begin
            exact = init_context(requests[k].argument);
            whole = 1;
          end else if (requests[k].op == OP_SET_CHAIN) begin
            exact[83:68] = requests[k].argument[15:0];
            exact[99:84] = requests[k].argument[31:16];
          end
        end
      end
      return 0;
    endfunction

    function string expected_text(bit [127:0] exact);
      return $sformatf("ring %0d in_order %0d enabled %0d chain %0d+%0d, avail %0d..%0d from %h, used %0d..%0d from %h, %0d event values from %0d",
                       exact[67:52], exact[50], exact[51], exact[83:68], exact[99:84], avail_low, delivered, avail_base,
                       used_low, accepted, used_base, events.size(), event_low);
    endfunction
  endclass

  class qcc_model;
    bit [127:0] host_context[int];
    bit [17:0] driver_event[int];
    qcc_queue queues[int];
    bit kicked[int];
    bit closing[int];

    // smallest count the plan allows, until the prefetch run finds the real one
    int streams = 16;

    // queues served at once, by a stream or from the wait list
    int served_most = 23;

    bit [31:0] ctrl_now = CTRL_RESET;
    bit [31:0] ctrl_before = CTRL_RESET;
    bit [31:0] merge_now = MERGE_RESET;
    bit [31:0] merge_before = MERGE_RESET;
    bit [31:0] prefetch_now = PREFETCH_RESET;
    bit [31:0] prefetch_before = PREFETCH_RESET;
    longint control_changed = 0;

    // Every control value with the edge it was written at. Merging is
    // decided somewhere between a completion's transfer and its used write,
    // so those checks accept any value in force in between.
    control_t history[$];

    function new();
      remember_controls();
    endfunction

    // host side
    function bit [127:0] host_word(int qid);
      return host_context.exists(qid) ? host_context[qid] : '0;
    endfunction

    function bit [17:0] driver_word(int qid);
      return driver_event.exists(qid) ? driver_event[qid] : EVENT_AFTER_INIT;
    endfunction

    function void set_driver_event(int qid, bit [17:0] value);
      trace(12'(qid), $sformatf("driver sets flags %0d offset %0d/%0d", value[17:16], value[14:0], value[15]));
      driver_event[qid] = value;
      if (queues.exists(qid))
        queues[qid].obligation = 0;
    endfunction

    function qcc_queue get(int qid);
      if (!queues.exists(qid))
        queues[qid] = new(12'(qid), host_word(qid));
      return queues[qid];
    endfunction

    // Everything cached is dropped; the host copies stand.
    function void core_reset();
      queues.delete();
      kicked.delete();
      closing.delete();
    endfunction

    // Control values in force for a decision taken at a given edge. An
    // output may wait for ready long after its decision, so its checks use
    // the edge at which it was first offered.
    function bit settled(longint decided = core_cycle);
      return decided > control_changed + CONTROL_SETTLE;
    endfunction

    function int either(bit now, bit old_value, longint decided);
      if (now == old_value || settled(decided))
        return int'(now);
      return 2;
    endfunction

    function int prefetch_enable(longint decided = core_cycle);
      return either(ctrl_now[0], ctrl_before[0], decided);
    endfunction

    function int notify_enable(longint decided = core_cycle);
      return either(ctrl_now[2], ctrl_before[2], decided);
    endfunction

    function void remember_controls();
      control_t entry;
      entry.cycle = core_cycle;
      entry.ctrl = ctrl_now;
      entry.merge = merge_now;
      history.push_back(entry);
    endfunction

    // whether value i of the history may have been in force in [from, to]
    function bit in_force(int i, longint from, longint to);
      longint start;
      longint stop;
      start = history[i].cycle;
      stop = (i + 1 < history.size()) ? history[i + 1].cycle + 2 * CONTROL_SETTLE : to;
      return start <= to && stop >= from;
    endfunction

    function bit merge_possible(longint from, longint to);
      foreach (history[i])
        if (in_force(i, from, to) && history[i].ctrl[1] && history[i].merge[23:16] != 0)
          return 1;
      return 0;
    endfunction

    function int largest_limit(longint from, longint to);
      int largest;
      largest = limit_of(merge_now);
      foreach (history[i])
        if (in_force(i, from, to) && limit_of(history[i].merge) > largest)
          largest = limit_of(history[i].merge);
      return largest;
    endfunction

    function int limit_of(bit [31:0] value);
      return (value[7:0] == 0) ? 1 : int'(value[7:0]);
    endfunction

    function int burst_of(bit [31:0] value);
      return (value[4:0] == 0 || value[4:0] > 16) ? 16 : int'(value[4:0]);
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] mask;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      ctrl_before = ctrl_now;
      merge_before = merge_now;
      prefetch_before = prefetch_now;
      case ({address[11:2], 2'b00})
        REG_CTRL: ctrl_now = (ctrl_now & ~mask) | (data & mask);
        REG_MERGE: merge_now = (merge_now & ~mask) | (data & mask);
        REG_PREFETCH: prefetch_now = (prefetch_now & ~mask) | (data & mask);
        default: ;
      endcase
      control_changed = core_cycle;
      remember_controls();
      if (trace_qid >= 0)
        $display("trace %0d register %h written with %h", core_cycle, address, data);
    endfunction

    function void register_reset();
      ctrl_before = ctrl_now;
      merge_before = merge_now;
      prefetch_before = prefetch_now;
      ctrl_now = CTRL_RESET;
      merge_now = MERGE_RESET;
      prefetch_now = PREFETCH_RESET;
      control_changed = core_cycle;
      remember_controls();
    endfunction

    // front-end requests and responses
    function void request(bit [11:0] qid, bit [3:0] op, bit [7:0] tag, bit [39:0] argument);
      qcc_queue state;
      request_t entry;
      entry.op = op;
      entry.tag = tag;
      entry.argument = argument;
      state = get(qid);
      state.requests.push_back(entry);
      trace(qid, $sformatf("request op %0d tag %h argument %h", op, tag, argument));
      // Descriptors can come before a held-back KICK response, so binding is
      // taken from the request.
      if (op == OP_KICK)
        kicked[int'(qid)] = 1;
    endfunction

    function void response(bit [11:0] qid, bit [7:0] tag, bit [1:0] status, bit [127:0] data);
      qcc_queue state;
      request_t entry;
      bit [127:0] exact;
      int others;
      bit kick_later;
      state = get(qid);
      if (state.requests.size() == 0) begin
        fail($sformatf("fe_rsp for queue %h tag %h without a request in flight", qid, tag));
        return;
      end
      entry = state.requests.pop_front();
      trace(qid, $sformatf("response op %0d tag %h status %0d", entry.op, tag, status));
      if (entry.tag != tag)
        fail($sformatf("fe_rsp for queue %h has tag %h, but the oldest request in flight has tag %h", qid, tag, entry.tag));
      exact = state.word;
      case (entry.op)
        OP_INIT: begin
          // INIT of a queue that prefetch still serves, or whose completions
          // still have work in the block, is refused and has no effect
          if (status == ST_RETRY) begin
            closing[int'(qid)] = 1;
            return;
          end
          closing.delete(int'(qid));
          exact = init_context(entry.argument);
          if (status != ST_OK)
            fail($sformatf("INIT of queue %h answered status %0d", qid, status));
          // descriptors may come up to the OK, but none after it unless a
          // later KICK is already on its way
          kick_later = 0;
          foreach (state.requests[i])
            if (state.requests[i].op == OP_KICK)
              kick_later = 1;
          if (!kick_later)
            kicked.delete(int'(qid));
          if (data != exact)
            fail($sformatf("INIT of queue %h returned %s, expected %s", qid, context_text(data), context_text(exact)));
          close_work(state, "INIT");
          state.load(exact);
          return;
        end
        OP_SET_CHAIN: begin
          exact[83:68] = entry.argument[15:0];
          exact[99:84] = entry.argument[31:16];
          if (status != ST_OK)
            fail($sformatf("SET_CHAIN of queue %h answered status %0d", qid, status));
        end
        OP_INVALIDATE: begin
          if (status == ST_RETRY) begin
            closing[int'(qid)] = 1;
            return;
          end
          closing.delete(int'(qid));
          if (status != ST_OK)
            fail($sformatf("op %0d on queue %h answered status %0d", entry.op, qid, status));
          close_work(state, "INVALIDATE");
        end
        OP_READ: begin
          if (status != ST_OK)
            fail($sformatf("op %0d on queue %h answered status %0d", entry.op, qid, status));
        end
        OP_KICK: begin
          if (status == ST_RETRY) begin
            others = 0;
            foreach (kicked[id])
              if (id != int'(qid))
                others++;
            // a KICK between a refused INIT or INVALIDATE and its OK may be refused too
            if (others < streams && !closing.exists(int'(qid)))
              fail($sformatf("KICK of queue %h answered RETRY with only %0d other queues kicked", qid, others));
          end else if (status != ST_OK) begin
            fail($sformatf("KICK of queue %h answered status %0d", qid, status));
          end
        end
        default: begin
          if (status != ST_BAD_OP)
            fail($sformatf("reserved op %0d on queue %h answered status %0d, expected BAD_OP", entry.op, qid, status));
        end
      endcase
      if (!state.fits(exact, 0, data, 1))
        fail($sformatf("op %0d tag %h on queue %h returned %s; expected %s", entry.op, tag, qid, context_text(data), state.expected_text(exact)));
      state.word[99:68] = exact[99:68];
    endfunction

    // INIT or INVALIDATE answered OK. Every earlier completion must have its
    // used write by then, and every run whose write-done came before the OK
    // its decision, so that no used write, EVENT read or notification of
    // them follows. Write-dones and EVENT responses still owed are then
    // taken without a decision.
    function void close_work(qcc_queue state, string name);
      bit reads_open;
      if (state.completions.size() != 0)
        fail($sformatf("%s of queue %h answered OK while %0d of its completions had no used write", name, state.qid, state.completions.size()));
      if (state.obligation)
        fail($sformatf("%s of queue %h answered OK before the notification its driver asked for", name, state.qid));
      reads_open = 0;
      foreach (state.reads[k])
        if (!state.reads[k].answered) begin
          reads_open = 1;
          state.silent_reads++;
        end
      if (!reads_open)
        check_decisions(int'(state.qid), state);
      foreach (state.written_runs[i])
        state.written_runs[i].silent = 1;
      state.runs.delete();
      state.reads.delete();
      state.notifications = 0;
      state.closed_at = core_cycle;
    endfunction

    // DMA context port
    function void fill_data(bit [11:0] qid, bit [127:0] data);
      qcc_queue state;
      state = get(qid);
      if (!state.fits_prefix(data))
        fail($sformatf("FILL of queue %h returns the host copy %s, which lacks an update the model expects (%s): a dirty context was lost",
                       qid, context_text(data), state.expected_text(state.word)));
    endfunction

    function void evict(bit [11:0] qid, bit [127:0] data);
      qcc_queue state;
      state = get(qid);
      if (!state.fits_prefix(data))
        fail($sformatf("EVICT of queue %h carries %s; expected %s", qid, context_text(data), state.expected_text(state.word)));
      host_context[int'(qid)] = data;
    endfunction

    // host copy against the model, where no request of the queue is in flight
    function void check_host(bit [11:0] qid);
      qcc_queue state;
      state = get(qid);
      if (!state.fits(state.word, 0, host_word(qid), 0))
        fail($sformatf("host copy of queue %h is %s; expected %s", qid, context_text(host_word(qid)), state.expected_text(state.word)));
    endfunction

    // descriptors
    function void post(bit [11:0] qid, bit [127:0] descriptor);
      qcc_queue state;
      state = get(qid);
      state.posted.push_back(descriptor);
    endfunction

    function void clear_runs(bit [11:0] qid);
      qcc_queue state;
      state = get(qid);
      state.run_sizes.delete();
    endfunction

    function void prefetch_request(bit [11:0] qid, bit [14:0] slot, bit [4:0] count, longint presented);
      qcc_queue state;
      int ring;
      state = get(qid);
      ring = state.ring();
      trace(qid, $sformatf("descriptor read slot %0d count %0d", slot, count));
      if (!kicked.exists(int'(qid)))
        fail($sformatf("descriptor read for queue %h, which no KICK bound", qid));
      if (count == 0 || count > 16)
        fail($sformatf("descriptor read for queue %h with count %0d", qid, count));
      if (int'(slot) + int'(count) > ring)
        fail($sformatf("descriptor read for queue %h runs past the ring end: slot %0d count %0d ring %0d", qid, slot, count, ring));
      if (prefetch_now[4:0] == prefetch_before[4:0] || settled(presented))
        if (int'(count) > burst_of(prefetch_now))
          fail($sformatf("descriptor read for queue %h of %0d slots, offered at %0d, burst length is %0d since %0d", qid, count, presented, burst_of(prefetch_now), control_changed));
      if (prefetch_enable(presented) == 0)
        fail($sformatf("descriptor read for queue %h while prefetch is disabled", qid));
    endfunction

    function void descriptor(bit [11:0] qid, bit [15:0] slot, bit [127:0] data);
      qcc_queue state;
      bit [15:0] expected;
      state = get(qid);
      trace(qid, $sformatf("descriptor slot %0d wrap %0d", slot[14:0], slot[15]));
      expected = advance(state.avail_base, state.delivered, state.ring());
      if (!kicked.exists(int'(qid)))
        fail($sformatf("descriptor for queue %h, which no KICK bound", qid));
      if (slot != expected)
        fail($sformatf("descriptor for queue %h at slot %0d wrap %0d; expected slot %0d wrap %0d (delivered twice or skipped)",
                       qid, slot[14:0], slot[15], expected[14:0], expected[15]));
      if (state.posted.size() == 0) begin
        fail($sformatf("descriptor for queue %h at slot %0d was never made available", qid, slot[14:0]));
        return;
      end
      if (data != state.posted[0])
        fail($sformatf("descriptor for queue %h at slot %0d is %h; the driver posted %h", qid, slot[14:0], data, state.posted[0]));
      void'(state.posted.pop_front());
      state.delivered++;
    endfunction

    // completions and used descriptors
    function void completion(bit [63:0] data);
      qcc_queue state;
      completion_t entry;
      state = get(int'(data[11:0]));
      entry.buffer = data[27:12];
      entry.count = (data[35:28] == 0) ? 1 : int'(data[35:28]);
      entry.length = data[62:36];
      entry.full = data[63];
      entry.in_order = state.word[50];
      entry.event_low = state.event_low;
      entry.cycle = core_cycle;
      state.completions.push_back(entry);
      state.accepted += entry.count;
      trace(data[11:0], $sformatf("completion buffer %0d count %0d full %0d", entry.buffer, entry.count, entry.full));
    endfunction

    // returns the descriptors the run covers
    function int used_write(bit [11:0] qid, bit [14:0] slot, bit [127:0] data);
      qcc_queue state;
      bit [15:0] old_position;
      bit [15:0] new_position;
      int size;
      int sum;
      run_t run;
      state = get(qid);
      if (state.completions.size() == 0 && state.closed_at >= 0) begin
        fail($sformatf("used write for queue %h to slot %0d after its INIT or INVALIDATE was answered OK at cycle %0d, with no completion of the queue waiting",
                       qid, slot, state.closed_at));
        return 0;
      end
      old_position = advance(state.used_base, state.written, state.ring());
      if (slot != old_position[14:0])
        fail($sformatf("used write for queue %h to slot %0d; the used index is %0d", qid, slot, old_position[14:0]));
      size = 0;
      for (int k = 0; k < state.completions.size(); k++)
        if (state.completions[k].buffer == data[111:96] && 32'(state.completions[k].length) == data[95:64]) begin
          size = k + 1;
          break;
        end
      if (size == 0) begin
        fail($sformatf("used write for queue %h (buffer %0d length %0d) ends no run of the %0d completions waiting",
                       qid, data[111:96], data[95:64], state.completions.size()));
        return 0;
      end
      sum = 0;
      for (int k = 0; k < size - 1; k++) begin
        if (!state.completions[k].full)
          fail($sformatf("used write for queue %h merges a completion without full (buffer %0d) with later ones", qid, state.completions[k].buffer));
        sum += state.completions[k].count;
      end
      if (size > 1) begin
        if (!state.completions[0].in_order)
          fail($sformatf("used write for queue %h merges %0d completions of a queue without in_order", qid, size));
        if (!merge_possible(state.completions[0].cycle, core_cycle))
          fail($sformatf("used write for queue %h merges %0d completions while merging is disabled or the run timer is 0", qid, size));
        if (sum >= largest_limit(state.completions[0].cycle, core_cycle))
          fail($sformatf("used write for queue %h continues a run of %0d descriptors past the limit of %0d", qid, sum,
                         largest_limit(state.completions[0].cycle, core_cycle)));
      end
      sum += state.completions[size - 1].count;
      new_position = advance(old_position, sum, state.ring());
      if (data != used_descriptor(state.completions[size - 1].buffer, state.completions[size - 1].length, old_position[15]))
        fail($sformatf("used descriptor for queue %h is %h; expected %h", qid, data,
                       used_descriptor(state.completions[size - 1].buffer, state.completions[size - 1].length, old_position[15])));
      run.event_low = state.completions[0].event_low;
      for (int k = 0; k < size; k++)
        void'(state.completions.pop_front());
      state.written += sum;
      state.run_sizes.push_back(size);
      trace(qid, $sformatf("used write at slot %0d for %0d completions, %0d descriptors", slot, size, sum));
      run.old_position = old_position;
      run.new_position = new_position;
      run.ring = state.ring();
      run.count = sum;
      run.done_cycle = 0;
      run.optional = 0;
      state.written_runs.push_back(run);
      return sum;
    endfunction

    function int write_done(bit [11:0] qid);
      qcc_queue state;
      run_t run;
      int enable;
      state = get(qid);
      if (state.written_runs.size() == 0) begin
        fail($sformatf("write-done for queue %h without a used write", qid));
        return 0;
      end
      run = state.written_runs.pop_front();
      if (run.silent)
        return run.count;
      run.done_cycle = core_cycle;
      trace(qid, $sformatf("write-done of run %0d/%0d -> %0d/%0d, driver flags %0d offset %0d/%0d", run.old_position[14:0], run.old_position[15],
                           run.new_position[14:0], run.new_position[15], driver_word(qid)[17:16], driver_word(qid)[14:0], driver_word(qid)[15]));
      enable = notify_enable();
      if (enable != 0) begin
        run.optional = (enable == 2);
        state.runs.push_back(run);
      end
      if (enable == 1 && notify_wanted(driver_word(qid), run.old_position, run.new_position, run.ring))
        state.obligation = 1;
      return run.count;
    endfunction

    // The decision may use any event value cached since the run began.
    function bit cached_may_notify(qcc_queue state, run_t run, bit wanted);
      for (int i = run.event_low; i < state.events.size(); i++)
        if (notify_wanted(state.events[i], run.old_position, run.new_position, run.ring) == wanted)
          return 1;
      return 0;
    endfunction

    function int runs_done_by(qcc_queue state, longint cycle);
      int count;
      count = 0;
      foreach (state.runs[i])
        if (state.runs[i].done_cycle <= cycle)
          count++;
      return count;
    endfunction

    function void show_decisions(bit [11:0] qid);
      qcc_queue state;
      state = get(qid);
      for (int i = 0; i < state.events.size(); i++)
        $display("  queue %h cached event value %0d: flags %0d wrap %0d offset %0d", qid, i,
                 state.events[i][17:16], state.events[i][15], state.events[i][14:0]);
      foreach (state.runs[i])
        $display("  queue %h run %0d: %0d/%0d -> %0d/%0d ring %0d, write-done at %0d, events from %0d", qid, i,
                 state.runs[i].old_position[14:0], state.runs[i].old_position[15],
                 state.runs[i].new_position[14:0], state.runs[i].new_position[15],
                 state.runs[i].ring, state.runs[i].done_cycle, state.runs[i].event_low);
      foreach (state.reads[i])
        $display("  queue %h EVENT read %0d at %0d for runs %0d..%0d, found flags %0d wrap %0d offset %0d, verdict %0d", qid, i,
                 state.reads[i].cycle, state.reads[i].first_run, state.reads[i].last_run, state.reads[i].value[17:16],
                 state.reads[i].value[15], state.reads[i].value[14:0], state.reads[i].verdict);
      $display("  queue %h: %0d notifications", qid, state.notifications);
    endfunction

    // Reads follow the runs in order, one at a time for a queue, but
    // notifications wait for ntf_ready, so the model counts instead of
    // pairing each read and notification with its run.
    function void event_request(bit [11:0] qid, longint presented);
      qcc_queue state;
      event_read_t read;
      // Runs taken while notification was enabled still read after it clears.
      state = get(qid);
      trace(qid, "EVENT read");
      read.cycle = core_cycle;
      read.first_run = state.reads.size();
      read.last_run = runs_done_by(state, core_cycle - 1) - 1;
      read.answered = 0;
      read.verdict = 2;
      if (read.last_run < read.first_run) begin
        show_decisions(qid);
        if (state.closed_at >= 0 && state.runs.size() == 0)
          fail($sformatf("EVENT read for queue %h after its INIT or INVALIDATE was answered OK at cycle %0d, for no run written since",
                         qid, state.closed_at));
        else
          fail($sformatf("EVENT read for queue %h without a used write waiting for its decision", qid));
        return;
      end

      // A run notified on its cached fields may also read them afresh, so
      // only a read that none of its runs can have been notified for stands
      // for runs without a notification.
      read.plain = 1;
      for (int i = read.first_run; i <= read.last_run; i++)
        if (cached_may_notify(state, state.runs[i], 1))
          read.plain = 0;
      state.reads.push_back(read);
    endfunction

    function void event_data(bit [11:0] qid, bit [17:0] value);
      qcc_queue state;
      int yes;
      int no;
      state = get(qid);
      trace(qid, $sformatf("EVENT response flags %0d offset %0d/%0d", value[17:16], value[14:0], value[15]));
      if (state.silent_reads > 0) begin
        state.silent_reads--;
        return;
      end
      state.events.push_back(value);
      foreach (state.reads[k])
        if (!state.reads[k].answered) begin
          yes = 0;
          no = 0;
          for (int i = state.reads[k].first_run; i <= state.reads[k].last_run; i++)
            if (notify_wanted(value, state.runs[i].old_position, state.runs[i].new_position, state.runs[i].ring))
              yes++;
            else
              no++;
          state.reads[k].answered = 1;
          state.reads[k].value = value;
          state.reads[k].verdict = (yes == 0) ? 0 : (no == 0) ? 1 : 2;
          return;
        end
      fail($sformatf("EVENT response for queue %h without a read in flight", qid));
    endfunction

    // presented is the first edge at which ntf_valid was seen high; the run it
    // answers must have had its write-done at least two edges earlier
    function void notification(bit [11:0] qid, longint presented);
      qcc_queue state;
      int refused;
      state = get(qid);
      trace(qid, $sformatf("notification, valid from %0d", presented));
      state.obligation = 0;
      refused = 0;
      foreach (state.reads[k])
        if (state.reads[k].plain && state.reads[k].verdict == 0 && state.reads[k].cycle <= presented - 2)
          refused++;
      state.notifications++;
      if (state.notifications + refused > runs_done_by(state, presented - 2)) begin
        show_decisions(qid);
        if (state.closed_at >= 0 && runs_done_by(state, presented - 2) == 0)
          fail($sformatf("notification for queue %h (valid from cycle %0d) after its INIT or INVALIDATE was answered OK at cycle %0d, for no run written since",
                         qid, presented, state.closed_at));
        else
          fail($sformatf("notification for queue %h (valid from cycle %0d) has no write-done before it that asks for one", qid, presented));
      end
    endfunction

    function void check_decisions(int qid, qcc_queue state);
      int all_runs;
      int required;
      int yes;
      int no;
      all_runs = state.runs.size();
      required = 0;
      yes = 0;
      no = 0;
      foreach (state.runs[i])
        if (!state.runs[i].optional)
          required++;
      foreach (state.reads[k]) begin
        if (!state.reads[k].answered)
          fail($sformatf("queue %h: an EVENT read was never answered", qid));
        if (state.reads[k].plain && state.reads[k].verdict == 0)
          no++;
        if (state.reads[k].plain && state.reads[k].verdict == 1)
          yes++;
      end
      // Merged runs share one read and one notification, but each read
      // covers a run of its own and every run that needs a decision ends in
      // a read or a notification. A read that found the driver asking ends
      // in a notification. Reads that can have followed a notification on
      // the cached fields count in neither direction.
      if (state.notifications + no > all_runs || state.reads.size() > all_runs
          || (required > 0 && state.notifications + state.reads.size() == 0)
          || state.notifications < yes) begin
        show_decisions(12'(qid));
        fail($sformatf("queue %h: %0d runs (%0d required), %0d EVENT reads (%0d found no request, %0d a request) and %0d notifications do not add up",
                       qid, all_runs, required, state.reads.size(), no, yes, state.notifications));
      end
    endfunction

    // end of a phase, with every port quiet
    function void check_settled(bit expect_delivered);
      foreach (queues[id]) begin
        qcc_queue state = queues[id];
        if (state.requests.size() != 0)
          fail($sformatf("queue %h has %0d requests without a response", id, state.requests.size()));
        if (state.completions.size() != 0)
          fail($sformatf("queue %h has %0d completions that no used write covered", id, state.completions.size()));
        if (state.written_runs.size() != 0)
          fail($sformatf("queue %h has %0d used writes without a write-done", id, state.written_runs.size()));
        check_decisions(id, state);
        if (state.obligation)
          fail($sformatf("queue %h: a completion was left without the notification its driver asked for", id));
        if (expect_delivered && kicked.exists(id) && state.posted.size() != 0)
          fail($sformatf("queue %h: %0d posted descriptors were never delivered", id, state.posted.size()));
      end
    endfunction
  endclass

endpackage
