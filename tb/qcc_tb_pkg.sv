// Host memory, driver rings and common settings of the qcc testbench

package qcc_tb_pkg;
  import qcc_model_pkg::*;

  // xorshift, so that a run repeats whatever the simulator seeds
  class qcc_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  typedef struct {
    bit [15:0] buffer;
    int count;
    longint last;        // linear position just past the chain
  } chain_t;

  qcc_model model;
  qcc_random rng;

  // ring memory, keyed by queue and slot
  bit [127:0] ring_memory[int];

  function automatic int ring_key(bit [11:0] qid, bit [14:0] slot);
    return int'(qid) * 32768 + int'(slot);
  endfunction

  function automatic bit [11:0] ring_key_qid(int key);
    return 12'(key / 32768);
  endfunction

  function automatic bit [14:0] ring_key_slot(int key);
    return 15'(key % 32768);
  endfunction

  function automatic bit [127:0] ring_read(bit [11:0] qid, bit [14:0] slot);
    return ring_memory.exists(ring_key(qid, slot)) ? ring_memory[ring_key(qid, slot)] : '0;
  endfunction

  // The driver of one queue and the front end's view of it
  class qcc_ring;
    bit [11:0] qid;
    int ring;
    bit [15:0] base;
    longint posted;
    longint reclaimed;
    longint delivered;
    bit [15:0] next_buffer;
    chain_t chains[$];

    // posting and completion habits
    bit auto_post;
    bit auto_complete;
    int chain_min;
    int chain_max;
    int post_percent;
    longint post_limit;
    int full_percent;
    int zero_count_percent;
    int zero_length_percent;
    int complete_delay;

    // kicks
    int kick_interval;
    bit kick_wanted;
    bit kick_in_flight;
    bit kick_refused;
    bit kick_on_refusal;
    longint kick_not_before;
    longint first_kick_answer;
    longint last_delivery;
    int keep_ahead;

    function new(bit [11:0] id, int size, bit [15:0] start);
      qid = id;
      ring = size;
      base = start;
      posted = 0;
      reclaimed = 0;
      delivered = 0;
      next_buffer = 16'(int'(id) * 97);
      auto_post = 0;
      auto_complete = 1;
      chain_min = 1;
      chain_max = 1;
      post_percent = 100;
      post_limit = -1;
      full_percent = 100;
      zero_count_percent = 0;
      zero_length_percent = 5;
      complete_delay = 4;
      kick_interval = 0;
      kick_wanted = 0;
      kick_in_flight = 0;
      kick_refused = 0;
      kick_on_refusal = 1;
      kick_not_before = 0;
      first_kick_answer = -1;
      last_delivery = -1;
      keep_ahead = 0;
      for (int slot = 0; slot < size; slot++)
        ring_memory.delete(ring_key(id, 15'(slot)));
    endfunction

    function longint free_slots();
      return longint'(ring) - (posted - reclaimed);
    endfunction

    // Writes a chain into the ring with AVAIL equal to the wrap counter of
    // each slot and USED its inverse; only the last descriptor lacks NEXT.
    function bit post_chain(int count);
      bit [15:0] position;
      bit [127:0] word;
      bit [15:0] flags;
      chain_t chain;
      if (count < 1 || count > free_slots())
        return 0;
      chain.buffer = next_buffer;
      chain.count = count;
      for (int i = 0; i < count; i++) begin
        position = advance(base, posted, ring);
        flags = '0;
        flags[0] = (i < count - 1);
        flags[1] = posted[0];
        flags[7] = position[15];
        flags[15] = !position[15];
        word = {flags, next_buffer, 32'(512 + (posted % 4096) * 8), 8'hA0, 4'h0, qid, 40'(posted)};
        ring_memory[ring_key(qid, position[14:0])] = word;
        model.post(qid, word);
        posted++;
      end
      chain.last = posted;
      chains.push_back(chain);
      next_buffer++;
      kick_wanted = 1;
      return 1;
    endfunction

    // completion for the oldest chain the front end has received whole
    function bit completed(output bit [63:0] word);
      chain_t chain;
      bit [26:0] length;
      bit full;
      word = '0;
      if (chains.size() == 0 || chains[0].last > delivered)
        return 0;
      chain = chains.pop_front();
      length = rng.chance(zero_length_percent) ? 27'd0 : 27'(rng.next());
      full = rng.chance(full_percent);
      word[11:0] = qid;
      word[27:12] = chain.buffer;
      word[35:28] = (chain.count == 1 && rng.chance(zero_count_percent)) ? 8'd0 : 8'(chain.count);
      word[62:36] = length;
      word[63] = full;
      return 1;
    endfunction

  endclass

  qcc_ring rings[int];

  // TAP instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_CTRL = 4'b0010;
  localparam bit [3:0] IR_BIST_STATUS = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // reset generation; responses of an older epoch are stale
  int epoch = 0;
  bit core_in_reset = 0;

  // port counts since the last counter clear or core reset
  int count_fills;
  int count_evictions;
  int count_event_reads;
  int count_descriptors;
  int count_completions;
  int count_used_writes;
  int count_notifications;
  int count_refused;

  function automatic void clear_counts();
    count_fills = 0;
    count_evictions = 0;
    count_event_reads = 0;
    count_descriptors = 0;
    count_completions = 0;
    count_used_writes = 0;
    count_notifications = 0;
    count_refused = 0;
  endfunction

  // An uncontended hit raises fe_rsp_valid five or six cycles after its
  // transfer, depending on the phase of the read slot (Interface, Front-end
  // responses); six cycles is the limit.
  localparam int HIT_LATENCY_MIN = 5;
  localparam int HIT_LATENCY_LIMIT = 6;

  // Turns on fe_desc_. A descriptor waits from its accepted dma_pf_rsp_ beat
  // until it first shows on fe_desc_, and meanwhile every other queue may
  // show up at most DESC_TURNS_MOST times.
  localparam int DESC_TURNS_MOST = 8;
  int desc_ahead[int];
  int desc_waiting[int];
  int desc_turns[int][int];
  int desc_turns_most = 0;

  function automatic void desc_clear();
    desc_ahead.delete();
    desc_waiting.delete();
    desc_turns.delete();
  endfunction

  // returns whether the beat is the queue's next descriptor, still unread
  function automatic bit desc_beat(int qid, bit [127:0] data);
    qcc_queue state;
    int ahead;
    state = model.get(qid);
    ahead = desc_ahead.exists(qid) ? desc_ahead[qid] : 0;
    if (ahead >= state.posted.size() || state.posted[ahead] != data)
      return 0;
    desc_ahead[qid] = ahead + 1;
    if (!desc_waiting.exists(qid) || desc_waiting[qid] == 0) begin
      desc_waiting[qid] = 0;
      desc_turns.delete(qid);
    end
    desc_waiting[qid]++;
    return 1;
  endfunction

  function automatic void desc_shown(int qid);
    int turns;
    if (desc_waiting.exists(qid) && desc_waiting[qid] > 0)
      desc_waiting[qid]--;
    desc_turns.delete(qid);
    foreach (desc_waiting[other])
      if (other != qid && desc_waiting[other] > 0) begin
        turns = (desc_turns.exists(other) && desc_turns[other].exists(qid)) ? desc_turns[other][qid] + 1 : 1;
        desc_turns[other][qid] = turns;
        if (turns > desc_turns_most)
          desc_turns_most = turns;
        if (turns > DESC_TURNS_MOST)
          fail($sformatf("queue %h showed up on fe_desc_ %0d times while queue %h had a descriptor waiting", qid, turns, other));
      end
  endfunction

  function automatic void desc_taken(int qid);
    if (desc_ahead.exists(qid) && desc_ahead[qid] > 0)
      desc_ahead[qid]--;
  endfunction

  // handshake habits, in percent of cycles
  int fe_req_valid_percent = 100;
  int fe_rsp_ready_percent = 100;
  int fe_desc_ready_percent = 100;
  int fe_cpl_valid_percent = 100;
  int ntf_ready_percent = 100;
  int ctx_req_ready_percent = 100;
  int ctx_rsp_valid_percent = 100;
  int pf_req_ready_percent = 100;
  int pf_rsp_valid_percent = 100;
  int wb_ready_percent = 100;
  int wb_done_valid_percent = 100;
  bit fe_desc_hold = 0;

  // DMA engine latencies in core cycles
  int ctx_latency_min = 8;
  int ctx_latency_max = 30;
  bit ctx_reorder = 1;
  bit ctx_hold = 0;
  int pf_latency_min = 24;
  int pf_latency_max = 24;
  int wb_done_latency_min = 6;
  int wb_done_latency_max = 20;

  // notification unit limits
  localparam int EVENT_ENTRIES = 4;
  localparam int DONE_READY_LOW_MOST = 8;

  // EVENT reads answer after these latencies instead when the maximum is set
  int event_latency_min = 0;
  int event_latency_max = 0;

  function automatic void calm_ports();
    fe_req_valid_percent = 100;
    fe_rsp_ready_percent = 100;
    fe_desc_ready_percent = 100;
    fe_cpl_valid_percent = 100;
    ntf_ready_percent = 100;
    ctx_req_ready_percent = 100;
    ctx_rsp_valid_percent = 100;
    pf_req_ready_percent = 100;
    pf_rsp_valid_percent = 100;
    wb_ready_percent = 100;
    wb_done_valid_percent = 100;
    fe_desc_hold = 0;
    ctx_hold = 0;
  endfunction

endpackage
