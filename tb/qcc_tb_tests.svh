// Runs of the qcc testbench, included in module qcc_tb

  function automatic bit [17:0] event_word(bit [1:0] flags, bit wrap, int offset);
    return {flags, wrap, 15'(offset)};
  endfunction

  task automatic post(input int qid, input int count);
    longint limit;
    limit = core_cycle + 20000;
    while (!rings[qid].post_chain(count)) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h never had room for a chain of %0d", qid, count));
    end
  endtask

  task automatic expect_evicted(input bit [11:0] expected[$]);
    if (dma.evicted != expected) begin
      $display("evicted queues: %p, expected %p", dma.evicted, expected);
      fail("the evicted queues are not the least recently used dirty ones");
    end
  endtask

  task automatic expect_runs(input int qid, input int expected[$]);
    if (model.get(qid).run_sizes != expected) begin
      $display("runs of queue %h: %p, expected %p", qid, model.get(qid).run_sizes, expected);
      fail($sformatf("completions of queue %h were merged into the wrong runs", qid));
    end
    model.clear_runs(12'(qid));
  endtask

  // completes the next chains of a queue by hand, full as the pattern says
  task automatic complete_chains(input int qid, input int count, input bit [31:0] full);
    bit [63:0] word;
    for (int i = 0; i < count; i++) begin
      if (!rings[qid].completed(word))
        fail($sformatf("queue %h has no received chain to complete", qid));
      word[63] = full[i];
      fe.complete(word, 0);
    end
  endtask

  task automatic wait_fills(input int count);
    longint limit;
    limit = core_cycle + 2000;
    while (count_fills < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("the expected FILL requests were not sent");
    end
  endtask

  // background traffic
  bit traffic_on = 0;
  bit traffic_events = 0;
  bit traffic_hits = 0;
  int traffic_percent = 30;
  int context_queues[$];
  int stream_queues[$];

  function automatic void traffic_op();
    int qid;
    int choice;
    bit [39:0] argument;
    argument = {8'(rng.next()), rng.next()};
    choice = rng.range(0, 99);
    if (stream_queues.size() == 0 || (context_queues.size() > 0 && rng.chance(70))) begin
      qid = context_queues[rng.range(0, context_queues.size() - 1)];
      if (choice < 40)
        void'(fe.send(OP_READ, 12'(qid), argument, 0));
      else if (choice < 75)
        void'(fe.send(OP_SET_CHAIN, 12'(qid), argument, 0));
      else if (choice < 85)
        void'(fe.send(OP_INVALIDATE, 12'(qid), argument, 0));
      else if (choice < 94)
        void'(fe.send(OP_INIT, 12'(qid), argument, 0));
      else
        void'(fe.send(4'(rng.range(5, 15)), 12'(qid), argument, 0));
    end else begin
      qid = stream_queues[rng.range(0, stream_queues.size() - 1)];
      if (choice < 55)
        void'(fe.send(OP_READ, 12'(qid), argument, 0));
      else if (choice < 90)
        void'(fe.send(OP_SET_CHAIN, 12'(qid), argument, 0));
      else
        void'(fe.send(OP_INVALIDATE, 12'(qid), argument, 0));
    end
  endfunction

  // the driver moves its event suppression while used writes are in flight
  function automatic void flip_event();
    int qid;
    int ring;
    bit [15:0] used;
    int choice;
    qid = stream_queues[rng.range(0, stream_queues.size() - 1)];
    ring = rings[qid].ring;
    used = advance(rings[qid].base, rings[qid].reclaimed, ring);
    choice = rng.range(0, 99);
    if (choice < 30)
      model.set_driver_event(qid, event_word(EV_ENABLE, 1, 0));
    else if (choice < 60)
      model.set_driver_event(qid, event_word(EV_DISABLE, 1, 0));
    else
      model.set_driver_event(qid, {EV_DESC, advance(used, rng.range(0, 6), ring)});
  endfunction

  always @(posedge core_clk) begin
    if (traffic_on && !core_in_reset && fe.pending.size() < 4 && rng.chance(traffic_percent))
      traffic_op();
    if (traffic_on && traffic_events && !core_in_reset && stream_queues.size() > 0 && rng.chance(3))
      flip_event();
    if (traffic_hits && fe.pending.size() < 3)
      void'(fe.send(OP_READ, 12'(context_queues[rng.range(0, context_queues.size() - 1)]), '0, 0));
  end

  function automatic void stream_habits(int qid);
    rings[qid].auto_post = 1;
    rings[qid].chain_min = 1;
    rings[qid].chain_max = (rings[qid].ring < 4) ? rings[qid].ring : 4;
    rings[qid].post_percent = 10;
    rings[qid].full_percent = 85;
    rings[qid].zero_count_percent = 20;
  endfunction

  task automatic setup_stream(input int qid, input int ring, input bit in_order);
    init_queue(qid, ring, in_order);
    stream_habits(qid);
    stream_queues.push_back(qid);
  endtask

  task automatic setup_traffic(input int context_count, input int set_count, input int stream_count);
    int sets;
    sets = set_count;
    context_queues.delete();
    stream_queues.delete();
    if (sets * 12 < context_count)
      sets = (context_count + 11) / 12;
    for (int i = 0; i < context_count; i++)
      context_queues.push_back(((i / sets) << 8) | (8'h90 + i % sets));
    for (int i = 0; i < stream_count; i++)
      setup_stream(12'h5A0 + i * 3, 16 << (i % 4), i % 3 != 2);
    fe.auto_enable = 1;
  endtask

  // stop making work, let everything in flight finish, then check
  task automatic drain();
    traffic_on = 0;
    traffic_hits = 0;
    foreach (rings[id])
      rings[id].auto_post = 0;
    wait_answers();
    wait_quiet(600);
    model.check_settled(1);
  endtask

  // hits
  task automatic test_hits();
    int queues[8];
    int qid;
    int choice;
    bit [7:0] tag;
    watchdog_cycles = 30000;
    queues = '{12'h021, 12'h121, 12'h221, 12'h321, 12'h0A2, 12'h1B3, 12'h2C4, 12'h3D5};
    foreach (queues[i])
      init_queue(queues[i], 8 << i, i % 2);
    wait_quiet(40);

    // uncontended hits, in both slot phases
    for (int i = 0; i < 16; i++) begin
      wait_quiet(12 + i % 5);
      tag = fe.send((i % 3 == 2) ? OP_SET_CHAIN : OP_READ, 12'(queues[i % 8]), 40'(i * 7), 1);
      wait_answer(tag);
    end
    if (!fe.phase_seen[0] || !fe.phase_seen[1])
      fail("uncontended hits were not seen in both slot phases");
    $display("FIGURE hit_latency_min %0d", fe.latency_min);
    $display("FIGURE hit_latency_max %0d", fe.latency_max);

    // back to back on one queue
    void'(fe.send(OP_SET_CHAIN, 12'(queues[0]), 40'h0_0003_0011, 0));
    void'(fe.send(OP_READ, 12'(queues[0]), '0, 0));
    void'(fe.send(OP_SET_CHAIN, 12'(queues[0]), 40'h0_0004_0012, 0));
    void'(fe.send(OP_SET_CHAIN, 12'(queues[0]), 40'h0_0005_0013, 0));
    void'(fe.send(OP_READ, 12'(queues[0]), '0, 0));
    void'(fe.send(OP_KICK, 12'(queues[1]), '0, 0));
    void'(fe.send(OP_READ, 12'(queues[1]), '0, 0));
    wait_answers();

    // back to back on one set
    for (int i = 0; i < 4; i++)
      void'(fe.send(OP_SET_CHAIN, 12'(queues[i]), 40'(32'h0100_0020 + i), 0));
    for (int i = 0; i < 4; i++)
      void'(fe.send(OP_READ, 12'(queues[3 - i]), '0, 0));
    wait_answers();

    // INIT of a cached queue; ring size 0 stands for 32,768
    void'(fe.send(OP_INIT, 12'(queues[4]), 40'h1_0000, 0));
    void'(fe.send(OP_READ, 12'(queues[4]), '0, 0));
    wait_answers();

    // reserved opcodes
    for (int code = 5; code < 16; code++)
      void'(fe.send(4'(code), 12'(queues[code % 8]), {8'(rng.next()), rng.next()}, 0));
    wait_answers();

    // hits under response back-pressure
    fe_rsp_ready_percent = 40;
    fe_req_valid_percent = 80;
    for (int i = 0; i < 300; i++) begin
      qid = queues[rng.range(0, 7)];
      choice = rng.range(0, 9);
      if (choice < 5)
        void'(fe.send(OP_READ, 12'(qid), '0, 0));
      else if (choice < 9)
        void'(fe.send(OP_SET_CHAIN, 12'(qid), {8'(rng.next()), rng.next()}, 0));
      else
        void'(fe.send(4'(rng.range(5, 15)), 12'(qid), '0, 0));
      while (fe.pending.size() > 6)
        @(posedge core_clk);
    end
    wait_answers();
    calm_ports();

    hits_beside_flood('h0F3, queues[0]);
  endtask

  // misses
  task automatic test_misses();
    bit [7:0] tag;
    bit [7:0] hit;
    bit [7:0] parked[$];
    bit [31:0] value;
    int fills;
    int queues[$];
    watchdog_cycles = 60000;

    // least recently used dirty victim
    for (int way = 0; way < 4; way++)
      op(OP_SET_CHAIN, way * 256 + 'h40, 40'(way + 1));
    for (int way = 0; way < 4; way++)
      op(OP_READ, way * 256 + 'h40, '0);
    wait_quiet(30);
    dma.evicted.delete();
    op(OP_READ, 'h440, '0);
    wait_quiet(30);
    expect_evicted('{12'h040});
    op(OP_READ, 'h440, '0);
    op(OP_READ, 'h540, '0);
    wait_quiet(30);
    expect_evicted('{12'h040, 12'h140});
    model.check_host(12'h040);
    model.check_host(12'h140);

    // clean victims are dropped
    for (int way = 0; way < 4; way++)
      op(OP_READ, way * 256 + 'h41, '0);
    dma.evicted.delete();
    op(OP_READ, 'h441, '0);
    wait_quiet(30);
    expect_evicted('{});

    // INVALIDATE writes back only a dirty context
    op(OP_INVALIDATE, 'h240, '0);
    wait_quiet(30);
    expect_evicted('{12'h240});
    model.check_host(12'h240);
    op(OP_INVALIDATE, 'h141, '0);
    wait_quiet(30);
    expect_evicted('{12'h240});
    fills = count_fills;
    op(OP_READ, 'h240, '0);
    op(OP_READ, 'h141, '0);
    if (count_fills != fills + 2)
      fail("an invalidated queue was not filled again");

    // hit under miss
    ctx_hold = 1;
    tag = fe.send(OP_READ, 12'h050, '0, 0);
    hit = fe.send(OP_READ, 12'h440, '0, 0);
    for (int i = 0; i < 200 && !fe.answered[hit]; i++)
      @(posedge core_clk);
    if (!fe.answered[hit])
      fail("a hit waited behind a miss on another queue");
    if (fe.answered[tag])
      fail("a miss was answered while its fill was held");
    ctx_hold = 0;
    wait_answer(tag);

    // four misses in one set, operations parked behind them, and one sent back
    ctx_hold = 1;
    for (int way = 0; way < 4; way++)
      parked.push_back(fe.send(OP_READ, 12'(way * 256 + 'h60), '0, 0));
    parked.push_back(fe.send(OP_SET_CHAIN, 12'h160, 40'h0_0007_0009, 0));
    parked.push_back(fe.send(OP_SET_CHAIN, 12'h460, 40'h0_0008_000A, 0));
    parked.push_back(fe.send(OP_READ, 12'h460, '0, 0));
    parked.push_back(fe.send(OP_SET_CHAIN, 12'h460, 40'h0_0009_000B, 0));
    parked.push_back(fe.send(OP_READ, 12'h460, '0, 0));
    cycles(150);
    foreach (parked[i])
      if (fe.answered[parked[i]])
        fail("an operation behind a held fill was answered");
    ctx_hold = 0;
    wait_answers();
    reg_read(REG_RETRIES, value);
    if (value == 0)
      fail("no operation was counted as sent back while all ways of a set waited for fills");

    // all four miss entries taken; the fifth miss must not be overtaken
    ctx_hold = 1;
    for (int set = 0; set < 4; set++)
      void'(fe.send(OP_READ, 12'('h070 + set), '0, 0));
    void'(fe.send(OP_SET_CHAIN, 12'h074, 40'h0_000A_0001, 0));
    void'(fe.send(OP_SET_CHAIN, 12'h074, 40'h0_000B_0002, 0));
    void'(fe.send(OP_READ, 12'h074, '0, 0));
    cycles(100);
    ctx_hold = 0;
    wait_answers();

    // stale victim: three ways wait for fills, a hit on the fourth, then a
    // miss in the same set that can only pick the fourth
    for (int way = 0; way < 3; way++)
      op(OP_READ, way * 256 + 'h43, '0);
    op(OP_SET_CHAIN, 'h343, 40'h0_0001_0001);
    wait_quiet(30);
    dma.evicted.delete();
    ctx_hold = 1;
    fills = count_fills;
    for (int way = 4; way < 7; way++)
      void'(fe.send(OP_READ, 12'(way * 256 + 'h43), '0, 0));
    wait_fills(fills + 3);
    cycles(10);
    void'(fe.send(OP_SET_CHAIN, 12'h343, 40'h0_00AA_00BB, 0));
    void'(fe.send(OP_READ, 12'h743, '0, 0));
    cycles(60);
    ctx_hold = 0;
    wait_answers();
    wait_quiet(30);
    expect_evicted('{12'h343});
    model.check_host(12'h343);
    op(OP_READ, 'h343, '0);

    // random misses with responses out of order
    ctx_latency_min = 4;
    ctx_latency_max = 80;
    fe_rsp_ready_percent = 70;
    for (int set = 0; set < 4; set++)
      for (int way = 0; way < 8; way++)
        queues.push_back((way << 8) | (8'h80 + set));
    context_queues = queues;
    for (int i = 0; i < 500; i++) begin
      traffic_op();
      while (fe.pending.size() > 8)
        @(posedge core_clk);
    end
    wait_answers();
    calm_ports();
    foreach (queues[i])
      void'(fe.send(OP_INVALIDATE, 12'(queues[i]), '0, 0));
    wait_answers();
    wait_quiet(50);
    foreach (queues[i])
      model.check_host(12'(queues[i]));

    test_save_races();
    test_kick_release();
    test_invalidate_write_back();
  endtask

  // INVALIDATE and its write-back, seen at the ports. A context dropped by an
  // INVALIDATE answered OK can only be evicted again after a new FILL, so an
  // EVICT before that is the write-back of the INVALIDATE itself. A later
  // request of the queue can miss and fill while the response waits for
  // fe_rsp_ready, so a FILL from the edge the response was first shown on
  // leaves the queue unwatched.
  bit [3:0] request_op[256];
  longint invalidate_answer[256];
  longint evict_seen[int];
  longint fill_seen[int];
  longint invalidate_ok[int];
  longint response_shown = -1;

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      invalidate_ok.delete();
      response_shown = -1;
    end else begin
      if (fe_req_valid && fe_req_ready)
        request_op[fe_req_data[23:16]] = fe_req_data[3:0];
      if (dma_ctx_req_valid && dma_ctx_req_ready && dma_ctx_req_op == CTX_FILL) begin
        fill_seen[int'(dma_ctx_req_qid)] = core_cycle;
        invalidate_ok.delete(int'(dma_ctx_req_qid));
      end
      if (dma_ctx_req_valid && dma_ctx_req_ready && dma_ctx_req_op == CTX_EVICT) begin
        evict_seen[int'(dma_ctx_req_qid)] = core_cycle;
        if (invalidate_ok.exists(int'(dma_ctx_req_qid)))
          fail($sformatf("EVICT of queue %h transferred %0d cycles after its INVALIDATE was answered OK",
                         dma_ctx_req_qid, core_cycle - invalidate_ok[int'(dma_ctx_req_qid)]));
      end
      if (fe_rsp_valid && response_shown < 0)
        response_shown = core_cycle;
      if (fe_rsp_valid && fe_rsp_ready) begin
        if (request_op[fe_rsp_tag] == OP_INVALIDATE) begin
          invalidate_answer[fe_rsp_tag] = core_cycle;
          if (fe_rsp_status == ST_OK && !(fill_seen.exists(int'(fe_rsp_qid)) && fill_seen[int'(fe_rsp_qid)] >= response_shown))
            invalidate_ok[int'(fe_rsp_qid)] = core_cycle;
        end
        response_shown = -1;
      end
    end
  end

  // INVALIDATE of a dirty queue while dma_ctx_req_ready is held low for 40
  // cycles, for a queue that prefetch serves (answered RETRY), for one it
  // does not (answered OK), and with a core reset 5 cycles after the OK.
  task automatic test_invalidate_write_back();
    bit [7:0] tag;
    bit [127:0] word;
    int evictions;
    int refusals;

    // served queue: RETRY still writes back
    init_queue('h0CA, 64, 1);
    rings['h0CA].kick_on_refusal = 0;
    rings['h0CA].auto_complete = 0;
    hold_in_stream('h0CA);
    evictions = count_evictions;
    ctx_req_ready_percent = 0;
    tag = fe.send(OP_INVALIDATE, 12'h0CA, '0, 0);
    cycles(40);
    ctx_req_ready_percent = 100;
    wait_answer(tag);
    if (fe.answer_status[tag] != ST_RETRY)
      fail($sformatf("INVALIDATE of queue 0CA answered %0d while its stream held descriptors", fe.answer_status[tag]));
    if (count_evictions != evictions + 1 || evict_seen['h0CA] > invalidate_answer[tag])
      fail($sformatf("INVALIDATE of queue 0CA answered RETRY at cycle %0d, before the EVICT of its dirty context", invalidate_answer[tag]));
    fe_desc_hold = 0;
    wait_delivered('h0CA, 3);
    op_repeated(OP_INVALIDATE, 'h0CA, '0, refusals);
    wait_quiet(100);
    model.check_host(12'h0CA);

    // queue not served: the OK waits for the EVICT
    op(OP_SET_CHAIN, 'h0C8, 40'h0_0021_0C80);
    wait_quiet(30);
    evictions = count_evictions;
    ctx_req_ready_percent = 0;
    tag = fe.send(OP_INVALIDATE, 12'h0C8, '0, 0);
    cycles(40);
    ctx_req_ready_percent = 100;
    wait_answer(tag);
    wait_quiet(30);
    if (count_evictions != evictions + 1)
      fail("INVALIDATE of dirty queue 0C8 sent no EVICT");
    $display("INVALIDATE with dma_ctx_req_ready held for 40 cycles: answered OK %0d cycles after its EVICT", invalidate_answer[tag] - evict_seen['h0C8]);
    model.check_host(12'h0C8);

    // A core reset 5 cycles after the OK must find the write-back done. An
    // OK within the 40 cycles keeps the port held up to the reset.
    op(OP_SET_CHAIN, 'h0C9, 40'h0_0022_0C90);
    wait_quiet(30);
    ctx_req_ready_percent = 0;
    tag = fe.send(OP_INVALIDATE, 12'h0C9, '0, 0);
    for (int i = 0; i < 40 && !fe.answered[tag]; i++)
      @(posedge core_clk);
    if (!fe.answered[tag]) begin
      ctx_req_ready_percent = 100;
      wait_answer(tag);
    end
    cycles(5);
    core_reset_begin();
    ctx_req_ready_percent = 100;
    cycles(8);
    core_reset_end();
    wait_ready();
    word = model.host_word(12'h0C9);
    if (word[99:68] != 32'h0022_0C90)
      fail($sformatf("queue 0C9: the host copy holds chain %0d+%0d after an INVALIDATE answered OK and a core reset 5 cycles later, not 3216+34",
                     word[83:68], word[99:84]));
    op(OP_READ, 'h0C9, '0);
  endtask

  // INIT and INVALIDATE are refused while prefetch serves the queue
  task automatic op_repeated(input bit [3:0] code, input int qid, input bit [39:0] argument, output int refusals);
    bit [127:0] data;
    bit [1:0] status;
    refusals = 0;
    for (int attempt = 0; attempt < 400; attempt++) begin
      do_op(code, qid, argument, data, status);
      if (status == ST_OK)
        return;
      if (status != ST_RETRY)
        fail($sformatf("op %0d on queue %h answered %0d", code, qid, status));
      refusals++;
      cycles(10);
    end
    fail($sformatf("op %0d on queue %h refused 400 times", code, qid));
  endtask

  // Completions of a queue without in_order, one run each, take every issue
  // slot that no aged request claims, so a PF_SAVE waits its full five
  // slots. The queue needs 400 descriptors delivered beforehand.
  task automatic flood_prepare(input int qid);
    init_queue(qid, 512, 0);
    rings[qid].auto_complete = 0;
    for (int k = 0; k < 400; k++)
      post(qid, 1);
    kick(qid);
    wait_delivered(qid, 400);
  endtask

  // Completions of a flood queue are offered in most issue slots while
  // READs of a cached queue come one at a time. A front-end request that
  // has been passed over in three issue slots takes the next one that no
  // replay claims (Interface, Operations and order), and no replay is
  // pending here, so each READ raises fe_rsp_valid at most three slots
  // of two cycles after the six-cycle hit limit.
  localparam int FLOOD_READ_LIMIT = HIT_LATENCY_LIMIT + 2 * 3;

  task automatic hits_beside_flood(input int flood, input int qid);
    bit [7:0] tag;
    int latency;
    int most;
    int waited;
    flood_prepare(flood);
    complete_chains(flood, 400, '1);
    cycles(40);
    most = 0;
    waited = 0;
    for (int i = 0; i < 16; i++) begin
      tag = fe.send(OP_READ, 12'(qid), '0, 0);
      wait_answer(tag);
      latency = fe.answer_latency[tag];
      if (latency > FLOOD_READ_LIMIT)
        fail($sformatf("a READ of queue %h beside a completion flood raised fe_rsp_valid %0d cycles after its transfer, limit %0d",
                       12'(qid), latency, FLOOD_READ_LIMIT));
      if (latency > most)
        most = latency;
      if (latency > HIT_LATENCY_LIMIT)
        waited++;
      cycles(1 + i % 2);
    end
    if (fe.completions.size() == 0)
      fail("the completion flood had ended before the last READ beside it was answered");
    if (waited == 0)
      fail("no READ beside the completion flood waited longer than an uncontended hit");
    $display("READs beside a completion flood: %0d of 16 waited longer than an uncontended hit, at most %0d cycles",
             waited, most);
    wait_reclaimed(flood, 400);
    wait_quiet(200);
  endtask

  // the stream of a queue delivers three descriptors, then starts its empty poll
  task automatic release_begin(input int qid, input int flood);
    int reads;
    longint limit;
    for (int k = 0; k < 3; k++)
      post(qid, 1);
    kick(qid);
    wait_delivered(qid, rings[qid].posted);
    reads = dma.reads_ended.exists(qid) ? dma.reads_ended[qid] : 0;
    complete_chains(flood, 400, '1);
    limit = core_cycle + 2000;
    while (dma.reads_ended[qid] <= reads || dma.read_found[qid] != 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: no empty poll after its descriptors", qid));
    end
  endtask

  // the stream of a queue has read three descriptors that the front end
  // does not take yet
  task automatic hold_in_stream(input int qid);
    int reads;
    longint limit;
    fe_desc_hold = 1;
    reads = dma.reads_ended.exists(qid) ? dma.reads_ended[qid] : 0;
    for (int k = 0; k < 3; k++)
      post(qid, 1);
    kick(qid);
    limit = core_cycle + 2000;
    while (!dma.reads_ended.exists(qid) || dma.reads_ended[qid] <= reads) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: its stream read nothing", qid));
    end
    if (dma.read_found[qid] != 3)
      fail($sformatf("queue %h: its stream read %0d descriptors, not 3", qid, dma.read_found[qid]));
  endtask

  // the context still holds the position of the KICK, so the PF_SAVE is late
  task automatic expect_save_pending(input int qid);
    bit [127:0] data;
    bit [1:0] status;
    do_op(OP_READ, qid, '0, data, status);
    if (data[15:0] != rings[qid].base)
      fail($sformatf("queue %h: the PF_SAVE had finished before the race was set up (avail %0d/%0d)", qid, data[14:0], data[15]));
  endtask

  // KICK, INIT and INVALIDATE between a release and its late PF_SAVE
  task automatic test_save_races();
    bit [7:0] tag;
    bit [127:0] data;
    bit [1:0] status;
    int refusals;
    int fills;
    bit [15:0] saved;
    wb_done_latency_min = 2;
    wb_done_latency_max = 4;
    ctx_latency_min = 8;
    ctx_latency_max = 30;
    reg_write(REG_PREFETCH, {8'h00, 8'd255, 8'h00, 8'd8});

    // A KICK just after the release decision keeps the stream bound and
    // makes it poll again, and the two new descriptors follow the first
    // three. A lost KICK leaves them behind, and a binding from the context
    // before the save delivers the first three twice. The PF_SAVE issues
    // within five slots despite the flood, so the KICK may also come after
    // it, and either order must deliver the same.
    flood_prepare('h0D0);
    init_queue('h0D1, 64, 1);
    release_begin('h0D1, 'h0D0);
    post('h0D1, 1);
    post('h0D1, 1);
    tag = fe.send(OP_KICK, 12'h0D1, '0, 0);
    wait_answer(tag);
    if (fe.answer_status[tag] != ST_OK)
      fail($sformatf("a KICK during the release of queue 0D1 was answered %0d", fe.answer_status[tag]));
    wait_delivered('h0D1, 5);
    wait_reclaimed('h0D0, 400);
    wait_quiet(600);
    expect_saved('h0D1);

    // INIT of a queue whose stream holds descriptors is refused, and the
    // PF_SAVE waits until they are taken. A KICK meanwhile is refused with
    // no effect, and no save lands on the fresh context after the OK.
    // The front end never completes the three descriptors: the INIT repeat
    // follows their transfer at once to meet the PF_SAVE, which it may only
    // do with no completion outstanding, and the INIT drops the old ring.
    init_queue('h0D3, 64, 1);
    rings['h0D3].kick_on_refusal = 0;
    rings['h0D3].auto_complete = 0;
    hold_in_stream('h0D3);
    do_op(OP_INIT, 'h0D3, {23'd0, 1'b1, 16'd64}, data, status);
    if (status != ST_RETRY)
      fail($sformatf("INIT of queue 0D3 answered %0d while its stream held descriptors", status));
    expect_save_pending('h0D3);
    do_op(OP_KICK, 'h0D3, '0, data, status);
    if (status != ST_RETRY)
      fail($sformatf("a KICK of queue 0D3 during its release for INIT was answered %0d", status));
    cycles(200);
    expect_save_pending('h0D3);
    fe_desc_hold = 0;
    wait_delivered('h0D3, 3);
    op_repeated(OP_INIT, 'h0D3, {23'd0, 1'b1, 16'd64}, refusals);
    rings['h0D3] = new(12'h0D3, 64, 16'h8000);
    op(OP_READ, 'h0D3, '0);
    wait_quiet(600);
    op(OP_READ, 'h0D3, '0);
    $display("INIT refused %0d more times after the descriptors were taken", refusals);
    post('h0D3, 1);
    post('h0D3, 1);
    kick('h0D3);
    wait_delivered('h0D3, 2);

    // The same for INVALIDATE, whose repeat must write back the saved
    // position. The front end completes the three descriptors only after the
    // repeat is answered OK, for the same reason as above.
    init_queue('h0D5, 64, 1);
    rings['h0D5].kick_on_refusal = 0;
    rings['h0D5].auto_complete = 0;
    hold_in_stream('h0D5);
    do_op(OP_INVALIDATE, 'h0D5, '0, data, status);
    if (status != ST_RETRY)
      fail($sformatf("INVALIDATE of queue 0D5 answered %0d while its stream held descriptors", status));
    expect_save_pending('h0D5);
    do_op(OP_KICK, 'h0D5, '0, data, status);
    if (status != ST_RETRY)
      fail($sformatf("a KICK of queue 0D5 during its release for INVALIDATE was answered %0d", status));
    fe_desc_hold = 0;
    wait_delivered('h0D5, 3);
    saved = advance(rings['h0D5].base, rings['h0D5].delivered, 64);
    op_repeated(OP_INVALIDATE, 'h0D5, '0, refusals);
    fills = count_fills;
    wait_quiet(600);
    data = model.host_word('h0D5);
    if (data[15:0] != saved)
      fail($sformatf("queue 0D5: the host copy after INVALIDATE holds avail %0d/%0d, not the saved %0d/%0d",
                     data[14:0], data[15], saved[14:0], saved[15]));
    if (count_fills != fills)
      fail("queue 0D5 was filled again after INVALIDATE without a request");

    // completions of the invalidated queue fill it again
    complete_chains('h0D5, 3, '1);
    wait_reclaimed('h0D5, 3);
    op(OP_READ, 'h0D5, '0);
    $display("INVALIDATE refused %0d more times after the descriptors were taken", refusals);
    reg_write(REG_PREFETCH, PREFETCH_RESET);
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;
  endtask

  // KICK against a release, at every offset after the transfer that starts it
  localparam int SWEEP_OFFSETS = 40;

  // release_sweep holds
  localparam int HOLD_NONE = 0;
  localparam int HOLD_BEFORE_SAVE = 1;
  localparam int HOLD_IN_SAVE = 2;

  // where a KICK met the release
  localparam int MET_IN_SAVE = 0;
  localparam int MET_BEFORE_SAVE = 1;
  localparam int MET_AFTER_SAVE = 2;

  function automatic int reads_of(int qid);
    return dma.reads_ended.exists(qid) ? dma.reads_ended[qid] : 0;
  endfunction

  // the next empty poll once the queue has ended more than reads reads
  task automatic wait_empty_poll(input int qid, input int reads);
    longint limit;
    limit = core_cycle + 2000;
    while (!dma.reads_ended.exists(qid) || dma.reads_ended[qid] <= reads || dma.read_found[qid] != 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: no empty poll", qid));
    end
  endtask

  // With dma_pf_req_ready low, the reads of four queues kicked back to back
  // fill the request port and the issue pipeline behind it. No PF_SAVE can
  // then be picked, or leave that pipeline, until the port takes a request.
  task automatic stall_issue(input int helpers[$]);
    pf_req_ready_percent = 0;
    foreach (helpers[i])
      void'(fe.send(OP_KICK, 12'(helpers[i]), '0, 0));
    wait_answers();
    cycles(12);
  endtask

  // Each round starts with one descriptor of the queue waiting on fe_desc_
  // after an empty poll. Its transfer starts the release, and the KICK
  // follows offset cycles later with two new descriptors in the ring, which
  // must then be delivered from the position the stream had reached.
  task automatic release_sweep(input int qid, input int hold, input int helpers[$], output int met[$]);
    bit [7:0] tag;
    bit [15:0] saved;
    bit [127:0] data;
    bit [1:0] status;
    int reads;
    longint delivered;
    longint offset_seen;
    met.delete();
    init_queue(qid, 256, 1);
    rings[qid].auto_complete = 0;
    fe.desc_budget = 2;
    for (int k = 0; k < 3; k++)
      post(qid, 1);
    kick(qid);
    reads = reads_of(qid);
    wait_delivered(qid, 2);

    for (int offset = 0; offset <= SWEEP_OFFSETS; offset++) begin
      wait_empty_poll(qid, reads);
      if (hold != HOLD_NONE)
        stall_issue(helpers);
      post(qid, 1);
      post(qid, 1);
      delivered = rings[qid].delivered;
      saved = advance(rings[qid].base, delivered + 1, rings[qid].ring);

      // Step 0 is the edge before the transfer, because fe_desc_ready,
      // fe_req_valid and dma_pf_req_ready change on the falling edge after
      // the lines below. The port takes one request on step 4, when the
      // release is already waiting, so its PF_SAVE is picked and then caught
      // behind the reads still in the issue pipeline.
      for (int step = 0; step <= offset || step <= 4; step++) begin
        @(posedge core_clk);
        if (step == 0)
          fe.desc_budget = 1;
        if (step == offset)
          tag = fe.send(OP_KICK, 12'(qid), '0, 0);
        if (hold == HOLD_IN_SAVE && step == 3)
          pf_req_ready_percent = 100;
        if (hold == HOLD_IN_SAVE && step == 4)
          pf_req_ready_percent = 0;
      end
      wait_answer(tag);
      reads = reads_of(qid);
      if (rings[qid].delivered != delivered + 1)
        fail($sformatf("queue %h: %0d descriptors delivered around the KICK, expected %0d", qid, rings[qid].delivered, delivered + 1));
      offset_seen = fe.sent_cycle[tag] - rings[qid].last_delivery;
      if (offset_seen != offset)
        fail($sformatf("queue %h: KICK transferred %0d cycles after the last descriptor, not %0d", qid, offset_seen, offset));
      if (fe.answer_status[tag] != ST_OK)
        fail($sformatf("queue %h: KICK %0d cycles into the release answered %0d", qid, offset, fe.answer_status[tag]));
      if (hold != HOLD_NONE) begin
        cycles(20);
        pf_req_ready_percent = 100;
      end
      cycles(10);
      do_op(OP_READ, qid, '0, data, status);

      // The KICK returns the saved position only when it came after the
      // PF_SAVE. Otherwise the READ shows whether the PF_SAVE ran with the
      // stream kept bound, or the KICK ended the release before its pick.
      if (fe.answer[tag][15:0] == saved)
        met.push_back(MET_AFTER_SAVE);
      else if (data[15:0] == saved)
        met.push_back(MET_IN_SAVE);
      else
        met.push_back(MET_BEFORE_SAVE);

      fe.desc_budget = 1;
      wait_delivered(qid, delivered + 2);
    end

    fe.desc_budget = -1;
    wait_delivered(qid, rings[qid].posted);
    wait_quiet(300);
    expect_saved(qid);
  endtask

  function automatic int last_in_window(int met[$]);
    last_in_window = -1;
    foreach (met[offset])
      if (met[offset] != MET_AFTER_SAVE)
        last_in_window = offset;
  endfunction

  function automatic string met_text(int met[$]);
    int count[3];
    count = '{0, 0, 0};
    foreach (met[offset])
      count[met[offset]]++;
    return $sformatf("%0d during the PF_SAVE, %0d before it, %0d after it, last in the window at %0d cycles",
                     count[MET_IN_SAVE], count[MET_BEFORE_SAVE], count[MET_AFTER_SAVE], last_in_window(met));
  endfunction

  // The release starts with the transfer of the last descriptor, and its
  // PF_SAVE issues within five slots of being offered, so KICKs from 0 to
  // SWEEP_OFFSETS cycles after that transfer reach the pipeline on both sides
  // of the save. The held sweeps keep the save from finishing over the whole
  // range, once before it is picked and once after.
  task automatic test_kick_release();
    int helpers[$];
    int met[$];
    reg_write(REG_PREFETCH, {8'h00, 8'd16, 8'h00, 8'd8});
    pf_latency_min = 8;
    pf_latency_max = 8;
    for (int i = 0; i < 4; i++) begin
      helpers.push_back('h0E4 + i);
      init_queue(helpers[$], 64, 1);
    end

    release_sweep('h0E1, HOLD_NONE, helpers, met);
    $display("KICK after the last descriptor: %s", met_text(met));
    if (last_in_window(met) < 0)
      fail("no KICK of the sweep met the release before its PF_SAVE finished");
    if (last_in_window(met) > SWEEP_OFFSETS - 16)
      fail($sformatf("a KICK %0d cycles into the release met it before its PF_SAVE finished, too close to the end of the sweep",
                     last_in_window(met)));

    release_sweep('h0E2, HOLD_BEFORE_SAVE, helpers, met);
    $display("KICK after the last descriptor, save not picked: %s", met_text(met));
    foreach (met[offset])
      if (met[offset] != MET_BEFORE_SAVE)
        fail($sformatf("queue 0E2: a KICK %0d cycles into the release did not find it waiting for its PF_SAVE to be picked", offset));

    release_sweep('h0E3, HOLD_IN_SAVE, helpers, met);
    $display("KICK after the last descriptor, save held after its pick: %s", met_text(met));
    foreach (met[offset])
      if (met[offset] != MET_IN_SAVE)
        fail($sformatf("queue 0E3: a KICK %0d cycles into the release did not find its PF_SAVE held", offset));
    reg_write(REG_PREFETCH, PREFETCH_RESET);
    pf_latency_min = 24;
    pf_latency_max = 24;
  endtask

  // ring arithmetic, chains and merging
  task automatic test_ring();
    watchdog_cycles = 80000;

    // ring of one descriptor: the wrap counter flips on every step
    init_queue('h101, 1, 1);
    for (int step = 1; step <= 6; step++) begin
      post('h101, 1);
      kick('h101);
      wait_delivered('h101, step);
      wait_reclaimed('h101, step);
    end
    op(OP_READ, 'h101, '0);

    // largest ring, across its end
    preload_queue('h102, 32768, {1'b1, 15'd32760}, 1, EVENT_AFTER_INIT);
    for (int i = 0; i < 5; i++)
      post('h102, (i % 2 == 0) ? 1 : 3);
    kick('h102);
    wait_delivered('h102, 9);
    wait_reclaimed('h102, 9);
    op(OP_READ, 'h102, '0);

    // chains of 1, 3 and 255 across a wrap, in order and not
    for (int in_order = 1; in_order >= 0; in_order--) begin
      int qid;
      qid = 'h103 + (1 - in_order);
      preload_queue(qid, 512, {1'b1, 15'd300}, in_order[0], EVENT_AFTER_INIT);
      post(qid, 255);
      post(qid, 3);
      post(qid, 1);
      kick(qid);
      wait_delivered(qid, 259);
      wait_reclaimed(qid, 259);
      post(qid, 255);
      post(qid, 1);
      post(qid, 3);
      kick(qid);
      wait_delivered(qid, 518);
      wait_reclaimed(qid, 518);
      op(OP_READ, qid, '0);
    end

    // runs close on the descriptor limit and on the timer
    reg_write(REG_MERGE, {8'h00, 8'd200, 8'h00, 8'd8});
    init_queue('h105, 64, 1);
    rings['h105].auto_complete = 0;
    for (int i = 0; i < 48; i++)
      post('h105, 1);
    fe.desc_budget = 20;
    kick('h105);
    wait_delivered('h105, 20);
    model.clear_runs(12'h105);
    complete_chains('h105, 20, '1);
    wait_reclaimed('h105, 20);
    expect_runs('h105, '{8, 8, 4});

    // a completion without full ends its run
    fe.desc_budget = 4;
    wait_delivered('h105, 24);
    complete_chains('h105, 4, 32'b1101);
    wait_reclaimed('h105, 24);
    expect_runs('h105, '{2, 2});

    // merging disabled
    reg_write(REG_CTRL, 32'h5);
    cycles(20);
    fe.desc_budget = 4;
    wait_delivered('h105, 28);
    complete_chains('h105, 4, '1);
    wait_reclaimed('h105, 28);
    expect_runs('h105, '{1, 1, 1, 1});
    reg_write(REG_CTRL, 32'h7);

    // run timer 0
    reg_write(REG_MERGE, {8'h00, 8'd0, 8'h00, 8'd8});
    cycles(20);
    fe.desc_budget = 4;
    wait_delivered('h105, 32);
    complete_chains('h105, 4, '1);
    wait_reclaimed('h105, 32);
    expect_runs('h105, '{1, 1, 1, 1});

    // descriptor count 0 is taken as 1
    reg_write(REG_MERGE, {8'h00, 8'd200, 8'h00, 8'd8});
    cycles(20);
    rings['h105].zero_count_percent = 100;
    fe.desc_budget = 4;
    wait_delivered('h105, 36);
    complete_chains('h105, 4, '1);
    wait_reclaimed('h105, 36);
    expect_runs('h105, '{4});
    rings['h105].zero_count_percent = 0;

    // merging disabled, then enabled again on the same binding
    reg_write(REG_CTRL, 32'h5);
    cycles(20);
    fe.desc_budget = 4;
    wait_delivered('h105, 40);
    complete_chains('h105, 4, '1);
    wait_reclaimed('h105, 40);
    expect_runs('h105, '{1, 1, 1, 1});
    reg_write(REG_CTRL, 32'h7);
    cycles(20);
    fe.desc_budget = 3;
    wait_delivered('h105, 43);
    complete_chains('h105, 3, '1);
    wait_reclaimed('h105, 43);
    expect_runs('h105, '{3});
    fe.desc_budget = -1;
    wait_delivered('h105, 48);
    complete_chains('h105, 5, '1);
    wait_reclaimed('h105, 48);
    op(OP_READ, 'h105, '0);

    // a queue without in_order never merges
    init_queue('h106, 64, 0);
    rings['h106].auto_complete = 0;
    for (int i = 0; i < 6; i++)
      post('h106, 1 + i % 2);
    kick('h106);
    wait_delivered('h106, 9);
    model.clear_runs(12'h106);
    complete_chains('h106, 6, '1);
    wait_reclaimed('h106, 9);
    expect_runs('h106, '{1, 1, 1, 1, 1, 1});
    reg_write(REG_MERGE, MERGE_RESET);
    op(OP_READ, 'h106, '0);
    test_closing_work();
    test_closing_beside_runs();
    test_closing_idle();
    test_closing_staged();
  endtask

  // INIT and INVALIDATE of a queue whose completion work is still inside the
  // block may be refused, and once answered OK nothing of that work follows
  // on any port. The queues are released and hold no in_order, so every
  // completion is a run of its own.
  task automatic closing_setup(input int qid);
    rings[qid].auto_complete = 0;
    rings[qid].kick_on_refusal = 0;
    post(qid, 1);
    kick(qid);
    wait_delivered(qid, 1);
    wait_quiet(300);
  endtask

  task automatic test_closing_work();
    bit [127:0] data;
    bit [1:0] status;
    int refusals;
    int writes;
    int fills;
    longint limit;

    // Used write held at dma_wb_. The front end sees the completion in
    // used_idx, waits 1,000 cycles more and sends INIT.
    init_queue('h1C0, 64, 0);
    closing_setup('h1C0);
    wb_ready_percent = 0;
    complete_chains('h1C0, 1, '1);
    limit = core_cycle + 2000;
    do begin
      cycles(100);
      do_op(OP_READ, 'h1C0, '0, data, status);
      if (core_cycle > limit)
        fail("queue 1C0: the completion never reached used_idx");
    end while (data[31:16] == 16'h8000);
    cycles(1000);
    do_op(OP_INIT, 'h1C0, {23'd0, 1'b0, 16'd64}, data, status);
    if (status != ST_RETRY)
      fail($sformatf("INIT of queue 1C0 answered %0d while its used write waited at dma_wb_", status));
    wb_ready_percent = 100;
    op_repeated(OP_INIT, 'h1C0, {23'd0, 1'b0, 16'd64}, refusals);
    $display("INIT of queue 1C0 refused %0d more times after dma_wb_ready rose", refusals);
    rings['h1C0] = new(12'h1C0, 64, 16'h8000);
    wait_quiet(300);
    op(OP_READ, 'h1C0, '0);

    // Write-done held, with the cached flags at DISABLE and the driver at
    // ENABLE, so that the run still owes an EVENT read and a notification.
    preload_queue('h1C1, 64, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    model.set_driver_event('h1C1, event_word(EV_ENABLE, 1, 0));
    closing_setup('h1C1);
    wb_done_valid_percent = 0;
    writes = count_used_writes;
    complete_chains('h1C1, 1, '1);
    limit = core_cycle + 2000;
    while (count_used_writes == writes) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("queue 1C1: no used write");
    end
    cycles(200);
    do_op(OP_INVALIDATE, 'h1C1, '0, data, status);
    wb_done_valid_percent = 100;
    if (status == ST_RETRY)
      op_repeated(OP_INVALIDATE, 'h1C1, '0, refusals);

    // The context is not cached now, so a late CPL_ADVANCE or EVENT_STORE
    // would show as a FILL.
    fills = count_fills;
    wait_quiet(300);
    if (count_fills != fills)
      fail("queue 1C1 was filled after its INVALIDATE was answered OK, with no request of the queue since");
    model.check_host(12'h1C1);
  endtask

  // cycles with fe_cpl_ready low
  longint cpl_ready_low = 0;

  always @(posedge core_clk)
    if (!fe_cpl_ready)
      cpl_ready_low++;

  // Eight queues without in_order close a run with each completion while
  // INIT and INVALIDATE go to eight idle queues that nothing serves. The busy
  // queues take qid[3:0] 0 to 7 and the idle ones 8 to 15, so no staged run
  // shares a low nibble with a request. A request that saw fe_cpl_ready high
  // from its send to its answer must then be answered OK at the first try.
  task automatic test_closing_beside_runs();
    int busy[$];
    int idle[$];
    bit [3:0] code;
    bit [127:0] data;
    bit [1:0] status;
    longint low_before;
    longint runs_before;
    int counted;
    int skipped;

    for (int i = 0; i < 8; i++) begin
      busy.push_back('h1D0 + i);
      init_queue(busy[$], 64, 0);
      rings[busy[$]].auto_post = 1;
      rings[busy[$]].post_percent = 4;
      rings[busy[$]].complete_delay = 2;
      idle.push_back('h1E8 + i);
      init_queue(idle[$], 64, 0);
      rings[idle[$]].kick_on_refusal = 0;
    end
    fe.auto_enable = 1;
    cycles(300);

    // INIT and INVALIDATE in turn
    counted = 0;
    skipped = 0;
    runs_before = count_used_writes;
    for (int round = 0; round < 6; round++)
      foreach (idle[i]) begin
        code = (round % 2 == 0) ? OP_INIT : OP_INVALIDATE;
        low_before = cpl_ready_low;
        do_op(code, idle[i], {23'd0, 1'b0, 16'd64}, data, status);
        if (cpl_ready_low != low_before) begin
          skipped++;
        end else begin
          counted++;
          if (status != ST_OK)
            fail($sformatf("op %0d on idle queue %h answered %0d with fe_cpl_ready high throughout, while only other queues closed runs",
                           code, 12'(idle[i]), status));
        end
      end
    $display("closing beside runs: %0d requests judged, %0d with fe_cpl_ready low, %0d runs written meanwhile",
             counted, skipped, count_used_writes - runs_before);
    if (counted < 24)
      fail($sformatf("only %0d of 48 closing requests saw fe_cpl_ready high throughout", counted));

    drain();
    fe.auto_enable = 0;
  endtask

  // completions of the busy queues not yet sent, or sent and still in the block
  function automatic int busy_work(int busy[2]);
    int left;
    left = fe.completions.size();
    foreach (busy[i])
      left += model.get(busy[i]).completions.size() + model.get(busy[i]).written_runs.size();
    return left;
  endfunction

  // An INIT or INVALIDATE of an idle queue, repeated 20 to 100 cycles after
  // each RETRY for up to 2,000 cycles. The queue was never kicked and never
  // had a completion, so whatever the busy queues do, it must be answered OK
  // at its first try.
  task automatic close_idle(input bit [3:0] code, input int qid, input int busy[2], input bit cpl_low);
    bit [127:0] data;
    bit [1:0] status;
    string name;
    int tries;
    longint first;
    longint low_before;
    longint limit;

    name = (code == OP_INIT) ? "INIT" : "INVALIDATE";
    cycles(rng.range(20, 100));
    first = core_cycle;
    low_before = cpl_ready_low;
    tries = 0;
    do begin
      if (tries > 0)
        cycles(rng.range(20, 100));
      // send while slow write-dones hold fe_cpl_ready low
      limit = core_cycle + 500;
      while (cpl_low && fe_cpl_ready && fe.completions.size() > 0) begin
        @(posedge core_clk);
        if (core_cycle > limit)
          fail($sformatf("fe_cpl_ready stayed high for 500 cycles before the %s of queue %h", name, 12'(qid)));
      end
      do_op(code, qid, {23'd0, 1'b0, 16'd64}, data, status);
      tries++;
      if (status != ST_OK && status != ST_RETRY)
        fail($sformatf("%s of idle queue %h answered %0d", name, 12'(qid), status));
    end while (status == ST_RETRY && core_cycle - first < 2000);

    $display("%s of idle queue %h beside runs of %h and %h: tries %0d, cycles %0d, fe_cpl_ready low in %0d of them",
             name, 12'(qid), 12'(busy[0]), 12'(busy[1]), tries, core_cycle - first, cpl_ready_low - low_before);
    if (status != ST_OK)
      fail($sformatf("%s of idle queue %h answered RETRY at all %0d tries over %0d cycles while queues %h and %h closed runs",
                     name, 12'(qid), tries, core_cycle - first, 12'(busy[0]), 12'(busy[1])));
    else if (tries > 1)
      fail($sformatf("%s of idle queue %h answered OK only at try %0d, %0d cycles after the first, while queues %h and %h closed runs",
                     name, 12'(qid), tries, core_cycle - first, 12'(busy[0]), 12'(busy[1])));
    else if (busy_work(busy) == 0)
      fail($sformatf("queues %h and %h had no completion left in the block when the %s of queue %h was answered",
                     12'(busy[0]), 12'(busy[1]), name, 12'(qid)));
  endtask

  // Completions alternate between the busy queues, one run each, spaced by
  // gaps drawn from the range given. The idle queues are cached by an INIT
  // first and are then each closed by an INIT and an INVALIDATE.
  task automatic close_beside_traffic(input int busy[2], input int idle[2], input int count, input int gap_min, input int gap_max,
                                      input bit cpl_low);
    bit [63:0] word;
    int delay;
    int writes;
    longint limit;

    // no KICK after a RETRY, so that the queues stay idle
    foreach (idle[i]) begin
      init_queue(idle[i], 64, 0);
      rings[idle[i]].kick_on_refusal = 0;
    end
    wait_quiet(100);

    delay = 0;
    for (int k = 0; k < count; k++) begin
      if (!rings[busy[k % 2]].completed(word))
        fail($sformatf("queue %h has no received chain to complete", 12'(busy[k % 2])));
      word[63] = 1;
      delay += rng.range(gap_min, gap_max);
      fe.complete(word, delay);
    end

    // traffic under way
    writes = count_used_writes;
    limit = core_cycle + 2000;
    while (count_used_writes - writes < 20) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queues %h and %h wrote %0d runs in 2000 cycles", 12'(busy[0]), 12'(busy[1]), count_used_writes - writes));
    end

    foreach (idle[i]) begin
      close_idle(OP_INIT, idle[i], busy, cpl_low);
      close_idle(OP_INVALIDATE, idle[i], busy, cpl_low);
    end

    wait_quiet(600);
    model.check_settled(1);
  endtask

  // Two queues with qid[3:0] 3 and no in_order close a run with every
  // completion. First the runs come every 3 to 6 cycles with quick
  // write-dones, beside idle queues 023 (same low nibble) and 024. Then they
  // come back to back with write-dones 100 to 200 cycles late, so that
  // fe_cpl_ready is low most of the time, beside idle queues 024 and 0A5.
  task automatic test_closing_idle();
    int busy[2];

    busy = '{'h013, 'h113};
    foreach (busy[i]) begin
      init_queue(busy[i], 1024, 0);
      rings[busy[i]].auto_complete = 0;
      for (int k = 0; k < 560; k++)
        post(busy[i], 1);
      kick(busy[i]);
    end
    foreach (busy[i])
      wait_delivered(busy[i], 560);
    wait_quiet(300);

    wb_done_latency_min = 2;
    wb_done_latency_max = 10;
    close_beside_traffic(busy, '{'h023, 'h024}, 800, 3, 6, 0);

    wb_done_latency_min = 100;
    wb_done_latency_max = 200;
    close_beside_traffic(busy, '{'h024, 'h0A5}, 320, 0, 0, 1);
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;
  endtask

  // INIT to the even entries of the list and INVALIDATE to the odd ones, all
  // sent at once, each answered as expected
  task automatic close_queues(input int queues[$], input bit [39:0] argument, input bit [1:0] expected, input string when);
    bit [7:0] tags[$];
    bit [3:0] code;
    foreach (queues[i]) begin
      code = (i % 2 == 0) ? OP_INIT : OP_INVALIDATE;
      tags.push_back(fe.send(code, 12'(queues[i]), argument, 0));
    end
    wait_answers();
    foreach (queues[i]) begin
      if (fe.answer_status[tags[i]] != expected)
        fail($sformatf("%s of queue %h answered %0d %s", (i % 2 == 0) ? "INIT" : "INVALIDATE", 12'(queues[i]),
                       fe.answer_status[tags[i]], when));
      if (i % 2 == 0 && fe.answer_status[tags[i]] == ST_OK)
        rings[queues[i]] = new(12'(queues[i]), int'(argument[15:0]), 16'h8000);
    end
  endtask

  // One completion on each of 150 queues without in_order, one run each,
  // while dma_wb_ready is held low. The runs fill the staging macro, the
  // four CPL_ADVANCE credits and every register on the way, so each queue
  // whose completion was taken waits in a different place, and each must be
  // refused. Once the runs have drained, each must be answered OK at once.
  task automatic test_closing_staged();
    int queues[$];
    int taken[$];
    bit [7:0] tags[$];
    bit [39:0] argument;
    longint started;
    longint limit;
    int low;

    started = core_cycle;
    argument = {23'd0, 1'b0, 16'd16};
    for (int i = 0; i < 150; i++)
      queues.push_back('h600 + i);

    // INIT all at once, then one chain each, with short polls
    foreach (queues[i]) begin
      rings[queues[i]] = new(12'(queues[i]), 16, 16'h8000);
      rings[queues[i]].auto_complete = 0;
      rings[queues[i]].kick_on_refusal = 0;
      tags.push_back(fe.send(OP_INIT, 12'(queues[i]), argument, 0));
    end
    wait_answers();
    foreach (tags[i])
      if (fe.answer_status[tags[i]] != ST_OK)
        fail($sformatf("INIT of new queue %h answered %0d", 12'(queues[i]), fe.answer_status[tags[i]]));
    reg_write(REG_PREFETCH, {8'h00, 8'd8, 8'h00, 8'd8});
    foreach (queues[i]) begin
      post(queues[i], 1);
      kick(queues[i]);
    end
    foreach (queues[i])
      wait_delivered(queues[i], 1);
    wait_quiet(300);
    reg_write(REG_PREFETCH, PREFETCH_RESET);
    $display("closing staged runs: %0d queues set up in %0d cycles", queues.size(), core_cycle - started);

    // completions with dma_wb_ready low
    started = core_cycle;
    wb_ready_percent = 0;
    foreach (queues[i])
      complete_chains(queues[i], 1, '1);
    low = 0;
    limit = core_cycle + 5000;
    while (low < 400) begin
      @(posedge core_clk);
      low = fe_cpl_ready ? 0 : low + 1;
      if (core_cycle > limit)
        fail("fe_cpl_ready never stayed low for 400 cycles with dma_wb_ready held low");
    end
    if (fe.completions.size() == 0)
      fail($sformatf("all %0d completions were taken with dma_wb_ready held low, so the block may not be full", queues.size()));
    foreach (queues[i])
      if (model.get(queues[i]).completions.size() > 0)
        taken.push_back(queues[i]);
    $display("closing staged runs: %0d of %0d completions taken with dma_wb_ready low", taken.size(), queues.size());
    if (taken.size() < 132)
      fail($sformatf("only %0d completions taken with dma_wb_ready low, fewer than the 128 staged runs and 4 credits", taken.size()));

    close_queues(taken, argument, ST_RETRY, "while its completion waited inside with dma_wb_ready low");

    // drain, then each queue is idle
    wb_ready_percent = 100;
    wait_quiet(600);
    model.check_settled(1);
    close_queues(taken, argument, ST_OK, "after every run had drained and the ports were quiet");
    wait_quiet(100);
    $display("closing staged runs: filled, refused, drained and closed in %0d cycles", core_cycle - started);
  endtask

  // prefetch streams
  task automatic expect_saved(input int qid);
    bit [127:0] data;
    bit [1:0] status;
    bit [15:0] expected;
    do_op(OP_READ, qid, '0, data, status);
    expected = advance(rings[qid].base, rings[qid].delivered, rings[qid].ring);
    if (data[15:0] != expected)
      fail($sformatf("queue %h: released stream saved avail %0d/%0d, but %0d descriptors reached the front end (%0d/%0d)",
                     qid, data[14:0], data[15], rings[qid].delivered, expected[14:0], expected[15]));
  endtask

  // queue whose driver never runs dry
  task automatic steady_queue(input int qid, input int ring);
    init_queue(qid, ring, 1);
    rings[qid].auto_complete = 0;
    rings[qid].auto_post = 1;
    rings[qid].keep_ahead = 64;
    rings[qid].kick_interval = 100;
  endtask

  // drivers stop posting, and every posted descriptor is delivered
  task automatic drain_queues(input int queues[$]);
    foreach (queues[i])
      rings[queues[i]].auto_post = 0;
    foreach (queues[i])
      wait_delivered(queues[i], rings[queues[i]].posted);
    fe.auto_enable = 0;
    wait_answers();
    wait_quiet(400);
  endtask

  // More queues than streams, with drivers that never run dry, and two
  // queues whose drivers post one batch. Every queue must be served within
  // the service bound, and the batches must be delivered whole although
  // their streams may be released by force.
  task automatic prefetch_service();
    int steady[$];
    int batches[$];
    int served;
    longint bound;
    longint since;
    longint longest;
    longint stop;
    int refused;
    bit [127:0] data;
    bit [1:0] status;
    for (int i = 0; i < 21; i++) begin
      steady.push_back('h700 + i * 5);
      steady_queue(steady[$], 4096);
    end
    for (int i = 0; i < 2; i++) begin
      batches.push_back('h780 + i * 5);
      init_queue(batches[$], 1024, 1);
      rings[batches[$]].auto_complete = 0;
      rings[batches[$]].auto_post = 1;
      rings[batches[$]].post_limit = 600 + i * 77;
      rings[batches[$]].post_percent = 100;
    end
    served = steady.size() + batches.size();
    dma.read_span_most = 0;
    refused = count_refused;
    fe.auto_enable = 1;

    // B = (max(Q, 16) - 14) * (L + 640), with L the longest read so far
    longest = 0;
    stop = core_cycle + 30000;
    while (core_cycle < stop) begin
      @(posedge core_clk);
      if (count_refused != refused)
        fail($sformatf("a KICK was answered RETRY with %0d queues kicked, all of which can be served", served));
      bound = longint'(served - 14) * longint'(dma.read_span_most + 640);
      foreach (steady[i]) begin
        since = (rings[steady[i]].last_delivery >= 0) ? rings[steady[i]].last_delivery : rings[steady[i]].first_kick_answer;
        if (since >= 0 && core_cycle - since > longest)
          longest = core_cycle - since;
        if (since >= 0 && core_cycle - since > bound)
          fail($sformatf("queue %h: no descriptor for %0d cycles, against a bound of %0d for %0d queues and reads of up to %0d cycles",
                         steady[i], core_cycle - since, bound, served, dma.read_span_most));
      end
    end
    $display("prefetch service: longest wait %0d cycles, bound %0d, reads of up to %0d cycles", longest, bound, dma.read_span_most);

    // Streams are released by force in turn while queues wait, so over this
    // many bounds every queue has been released and has saved its position
    // at least once.
    foreach (steady[i]) begin
      do_op(OP_READ, steady[i], '0, data, status);
      if (data[15:0] == rings[steady[i]].base)
        fail($sformatf("queue %h never saved its position in %0d cycles with %0d queues served", steady[i], 30000, served));
    end

    // INIT of a served queue is refused and ends its service, and a repeat
    // L + 640 cycles later is taken
    rings[steady[0]].auto_post = 0;
    rings[steady[0]].kick_on_refusal = 0;
    do_op(OP_INIT, steady[0], {23'd0, 1'b1, 16'd4096}, data, status);
    if (status != ST_RETRY)
      fail($sformatf("INIT of queue %h answered %0d while prefetch served it", steady[0], status));
    cycles(dma.read_span_most + 640);
    do_op(OP_INIT, steady[0], {23'd0, 1'b1, 16'd4096}, data, status);
    if (status != ST_OK)
      fail($sformatf("INIT of queue %h answered %0d, repeated %0d cycles after it was refused", steady[0], status, dma.read_span_most + 640));
    rings[steady[0]] = new(12'(steady[0]), 4096, 16'h8000);
    op(OP_READ, steady[0], '0);
    steady.delete(0);

    foreach (rings[id])
      rings[id].auto_post = 0;
    foreach (batches[i])
      wait_delivered(batches[i], rings[batches[i]].posted);
    foreach (steady[i])
      wait_delivered(steady[i], rings[steady[i]].posted);
    fe.auto_enable = 0;
    wait_answers();
    wait_quiet(400);
  endtask

  // 23 queues are served at once, and a 24th KICK is refused until one
  // of them is released
  task automatic prefetch_served_most();
    bit [127:0] data;
    bit [1:0] status;
    fe_desc_hold = 1;
    for (int i = 0; i <= model.served_most; i++) begin
      init_queue('h7A0 + i, 64, 1);
      rings['h7A0 + i].auto_complete = 0;
      post('h7A0 + i, 3);
      do_op(OP_KICK, 'h7A0 + i, '0, data, status);
      if (status != ((i < model.served_most) ? ST_OK : ST_RETRY))
        fail($sformatf("KICK of queue %h answered %0d with %0d queues served", 'h7A0 + i, status, i));
    end
    fe_desc_hold = 0;
    for (int i = 0; i < model.served_most; i++)
      wait_delivered('h7A0 + i, 3);
    wait_quiet(400);
    kick('h7A0 + model.served_most);
    wait_delivered('h7A0 + model.served_most, 3);
    wait_quiet(400);
  endtask

  // cycles with a beat held back on dma_pf_rsp_ while aligned streams drain
  localparam int ALIGNED_TRANSFERS = 2048;

  // The prefetch run starts with a core reset taken once four descriptors
  // of one queue, two in each bank, have passed through the three-entry
  // write buffers (Specification, Write buffer), so the reset meets both
  // buffers part-way round. Every later step compares each descriptor with
  // the ring, where a buffer that does not start again from its first
  // entry shows as descriptors lost or taken from another queue.
  task automatic prefetch_after_reset();
    init_queue('h7F1, 64, 1);
    rings['h7F1].auto_complete = 0;
    for (int k = 0; k < 4; k++)
      post('h7F1, 1);
    kick('h7F1);
    wait_delivered('h7F1, 4);
    wait_quiet(100);
    core_reset_begin();
    cycles(8);
    core_reset_end();
    wait_ready();
    rings.delete('h7F1);
  endtask

  bit aligned_watch = 0;
  int aligned_held = 0;

  always @(posedge core_clk)
    if (aligned_watch && dma_pf_rsp_valid && !dma_pf_rsp_ready)
      aligned_held++;

  // Sixteen streams hold their full 32 descriptors from rings that start at
  // slot 0, so every next slot is in bank 0 and each round of the delivery
  // pick reads that bank sixteen times while its refills wait in the write
  // buffer. A stream's local slot pointer is cleared only by a core reset and
  // moves with each delivery, so this must run first after the reset.
  task automatic prefetch_aligned();
    int queues[$];
    int released;
    longint window;
    longint limit;
    bit full;
    fe_desc_hold = 1;
    for (int i = 0; i < 16; i++) begin
      queues.push_back('h200 + i * 3);
      steady_queue(queues[$], 1024);
    end
    fe.auto_enable = 1;
    limit = core_cycle + 3000;
    do begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("the aligned streams never all held 32 descriptors");
      full = 1;
      foreach (queues[i])
        if (!desc_ahead.exists(queues[i]) || desc_ahead[queues[i]] != 32)
          full = 0;
    end while (!full);

    released = fe.descriptor_transfers.size();
    aligned_held = 0;
    aligned_watch = 1;
    fe_desc_hold = 0;
    limit = core_cycle + 20000;
    while (fe.descriptor_transfers.size() < released + ALIGNED_TRANSFERS) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("descriptors stopped with sixteen aligned streams");
    end
    aligned_watch = 0;
    window = fe.descriptor_transfers[released + ALIGNED_TRANSFERS - 1] - fe.descriptor_transfers[released] + 1;
    $display("aligned streams: dma_pf_rsp_ready low under a waiting beat in %0d of %0d cycles", aligned_held, window);
    $display("FIGURE aligned_desc_cycles %0.4f", real'(window) / real'(ALIGNED_TRANSFERS));
    if (aligned_held == 0)
      fail("sixteen aligned streams never held dma_pf_rsp_ready low, so no descriptor was held back");

    drain_queues(queues);
    foreach (queues[i])
      if (rings[queues[i]].delivered != rings[queues[i]].posted)
        fail($sformatf("queue %h: %0d of %0d descriptors delivered", queues[i], rings[queues[i]].delivered, rings[queues[i]].posted));
  endtask

  // first read of each queue and slot while the turn check watches
  localparam int TURN_WINDOW = 8000;
  bit turn_watch = 0;
  longint turn_reads[int];

  always @(posedge core_clk)
    if (turn_watch && dma_pf_req_valid && dma_pf_req_ready && !dma_pf_req_flush
        && !turn_reads.exists(ring_key(dma_pf_req_qid, dma_pf_req_slot)))
      turn_reads[ring_key(dma_pf_req_qid, dma_pf_req_slot)] = core_cycle;

  // Sixteen streams and seventeen queues that never run dry, so exactly one
  // queue waits and each forced release hands its stream to the queue
  // released before it. With streams taken in turn by stream number, the
  // queues then come back in an order that repeats every 17, whatever the
  // first mapping of queues to streams.
  task automatic prefetch_force_turns();
    int queues[$];
    bit [15:0] saved[int];
    int saves[$];
    int returns[longint];
    int order[$];
    longint stop;
    longint last_sweep;
    bit [127:0] data;
    bit [1:0] status;
    for (int i = 0; i < 17; i++) begin
      queues.push_back('h400 + i * 3);
      steady_queue(queues[$], 4096);
      saved[queues[$]] = rings[queues[$]].base;
    end
    turn_reads.delete();
    turn_watch = 1;
    fe.auto_enable = 1;

    // READs sweep the queues for new saves
    stop = core_cycle + TURN_WINDOW;
    do begin
      last_sweep = core_cycle;
      foreach (queues[i]) begin
        do_op(OP_READ, queues[i], '0, data, status);
        if (data[15:0] != saved[queues[i]]) begin
          saved[queues[i]] = data[15:0];
          saves.push_back(ring_key(12'(queues[i]), data[14:0]));
        end
      end
    end while (core_cycle < stop);
    cycles(1000);
    turn_watch = 0;

    // A READ returns the position of the last PF_SAVE, and the next binding
    // of the queue reads first from exactly that slot, which no earlier read
    // of the queue covered. Returns are kept up to the start of the last
    // sweep, which saw every save made before it.
    foreach (saves[i])
      if (!turn_reads.exists(saves[i]))
        fail($sformatf("queue %h saved slot %0d but never read from it again", ring_key_qid(saves[i]), ring_key_slot(saves[i])));
      else if (turn_reads[saves[i]] < last_sweep)
        returns[turn_reads[saves[i]]] = ring_key_qid(saves[i]);
    foreach (returns[cycle])
      order.push_back(returns[cycle]);

    $display("forced releases: %0d returns seen in %0d cycles", order.size(), TURN_WINDOW);

    // A stream still in its first burst is passed over, which can happen
    // in the first round only, so the first two rounds are not compared.
    if (order.size() < 4 * 17)
      fail($sformatf("only %0d forced releases came back in %0d cycles, too few to check their turns", order.size(), TURN_WINDOW));
    for (int k = 2 * 17; k < order.size(); k++)
      if (order[k] != order[k - 17]) begin
        fail($sformatf("return %0d of %0d went to queue %h, but 17 returns earlier it went to queue %h, so the streams were not released in turn",
                       k, order.size(), 12'(order[k]), 12'(order[k - 17])));
        break;
      end

    drain_queues(queues);
  endtask

  task automatic test_prefetch();
    int queues[$];
    int streams;
    bit [127:0] data;
    bit [1:0] status;
    bit [31:0] value;
    bit [15:0] saved[int];
    int budgets[3];
    int counted;
    longint clear_from;
    longint window;
    longint requests;
    longint limit;
    watchdog_cycles = 100000;

    prefetch_after_reset();
    prefetch_aligned();
    prefetch_service();
    prefetch_force_turns();
    prefetch_served_most();

    // Bind 16 queues and keep a 17th ready. Post counts that are not
    // multiples of eight, so that a stream whose in-flight count goes wrong
    // stays bound. A queue left without a stream waits on the list and reads
    // nothing, which gives the stream count.
    fe_desc_hold = 1;
    dma.read_queues.delete();
    for (int i = 0; i < 17; i++) begin
      queues.push_back(12'h300 + i * 7);
      init_queue(queues[$], 256, 1);
      rings[queues[$]].auto_complete = 0;
      for (int k = 0; k < 41 + (queues.size() * 5) % 14; k++)
        post(queues[$], 1);
      if (i < 16) begin
        do_op(OP_KICK, queues[$], '0, data, status);
        if (status != ST_OK)
          fail($sformatf("KICK of queue %h answered %0d with %0d queues served", queues[$], status, i));
      end
    end
    cycles(1500);
    streams = dma.read_queues.size();
    $display("FIGURE prefetch_streams %0d", streams);
    if (streams != 16)
      fail($sformatf("%0d of 16 kicked queues read descriptors, not 16", streams));
    model.streams = streams;

    // One descriptor every cycle from streams whose next slots are all even,
    // with a counter clear in the middle of the flow.
    fe.descriptor_transfers.delete();
    fe_desc_hold = 0;
    cycles(150);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    clear_from = response_seen;
    limit = core_cycle + 10000;
    while (fe.descriptor_transfers.size() < streams * 32) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("descriptors stopped");
    end
    window = fe.descriptor_transfers[streams * 32 - 1] - fe.descriptor_transfers[0] + 1;
    $display("FIGURE prefetch_desc_cycles %0.4f", real'(window) / real'(streams * 32));
    if (window != streams * 32)
      fail($sformatf("%0d descriptors took %0d cycles with every stream busy", streams * 32, window));
    for (int i = 0; i < streams; i++)
      wait_delivered(queues[i], rings[queues[i]].posted);

    // every stream released at its exact position
    wait_quiet(300);
    for (int i = 0; i < streams; i++) begin
      expect_saved(queues[i]);
      saved[queues[i]] = advance(rings[queues[i]].base, rings[queues[i]].delivered, rings[queues[i]].ring);
    end

    // The clear reaches the core one cycle after bvalid rises and wins over
    // the transfers that show in the same cycle, so DESCRIPTORS holds exactly
    // the transfers from the edge where bvalid is first seen high.
    counted = 0;
    foreach (fe.descriptor_transfers[i])
      if (fe.descriptor_transfers[i] >= clear_from)
        counted++;
    reg_read(REG_DESCRIPTORS, value);
    if (value != counted)
      fail($sformatf("DESCRIPTORS reads %0d after a clear in the middle of the flow; %0d transfers followed the write response",
                     value, counted));

    // Every stream is bound again and the front end takes only part of the
    // descriptors. A stream with descriptors still on the way saves nothing.
    budgets = '{7, 23, 38};
    foreach (budgets[round]) begin
      fe_desc_hold = 1;
      for (int i = 0; i < streams; i++) begin
        for (int k = 0; k < 2 + (i + round) % 5; k++)
          post(queues[i], 1);
        do_op(OP_KICK, queues[i], '0, data, status);
        if (status != ST_OK)
          fail($sformatf("KICK of queue %h refused with every stream released", queues[i]));
      end
      cycles(300);
      fe.desc_budget = budgets[round];
      fe_desc_hold = 0;
      while (fe.desc_budget != 0)
        @(posedge core_clk);
      cycles(500);
      for (int i = 0; i < streams; i++)
        if (rings[queues[i]].delivered < rings[queues[i]].posted) begin
          do_op(OP_READ, queues[i], '0, data, status);
          if (data[15:0] != saved[queues[i]])
            fail($sformatf("queue %h saved avail %0d/%0d with %0d of %0d descriptors transferred", queues[i],
                           data[14:0], data[15], rings[queues[i]].delivered, rings[queues[i]].posted));
        end
      fe.desc_budget = -1;
      for (int i = 0; i < streams; i++)
        wait_delivered(queues[i], rings[queues[i]].posted);
      wait_quiet(300);
      for (int i = 0; i < streams; i++) begin
        expect_saved(queues[i]);
        saved[queues[i]] = advance(rings[queues[i]].base, rings[queues[i]].delivered, rings[queues[i]].ring);
      end
    end

    // the queue left out is served once kicked
    kick(queues[streams]);
    wait_delivered(queues[streams], rings[queues[streams]].posted);

    // release after an empty poll and rebinding from the saved position
    init_queue('h3F0, 16, 1);
    for (int k = 0; k < 5; k++)
      post('h3F0, 1);
    kick('h3F0);
    wait_delivered('h3F0, 5);
    wait_quiet(400);
    do_op(OP_READ, 'h3F0, '0, data, status);
    if (data[15:0] != advance(16'h8000, 5, 16))
      fail($sformatf("a released stream saved avail %0d/%0d, not 5/1", data[14:0], data[15]));
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 3 + round * 2; k++)
        post('h3F0, 1);
      kick('h3F0);
      wait_delivered('h3F0, rings['h3F0].posted);
      if (round % 2 == 1)
        wait_quiet(300);
    end
    wait_quiet(400);
    do_op(OP_READ, 'h3F0, '0, data, status);
    if (data[15:0] != advance(16'h8000, rings['h3F0].posted, 16))
      fail($sformatf("a released stream saved avail %0d/%0d after %0d descriptors", data[14:0], data[15], rings['h3F0].posted));

    // a stream whose descriptors wait on fe_desc_ready stays bound and saves nothing
    init_queue('h3F4, 32, 1);
    rings['h3F4].auto_complete = 0;
    for (int k = 0; k < 6; k++)
      post('h3F4, 1);
    fe.desc_budget = 2;
    kick('h3F4);
    wait_delivered('h3F4, 2);
    cycles(600);
    do_op(OP_READ, 'h3F4, '0, data, status);
    if (data[15:0] != 16'h8000)
      fail($sformatf("a stream saved avail %0d/%0d with %0d of 6 descriptors delivered",
                     data[14:0], data[15], rings['h3F4].delivered));
    fe.desc_budget = -1;
    wait_delivered('h3F4, 6);

    // a KICK on a bound queue makes it poll at once
    reg_write(REG_PREFETCH, {8'h00, 8'd255, 8'h00, 8'd8});
    init_queue('h3F1, 64, 1);
    fe_desc_hold = 1;
    post('h3F1, 1);
    post('h3F1, 1);
    kick('h3F1);
    cycles(150);
    requests = dma.descriptor_requests;
    post('h3F1, 1);
    post('h3F1, 1);
    kick('h3F1);
    limit = core_cycle + 100;
    while (dma.descriptor_requests == requests && core_cycle < limit)
      @(posedge core_clk);
    if (dma.descriptor_requests == requests)
      fail("a KICK on a bound queue did not make its stream poll at once");
    fe_desc_hold = 0;
    wait_delivered('h3F1, 4);
    reg_write(REG_PREFETCH, PREFETCH_RESET);

    // prefetch disabled: no burst starts
    reg_write(REG_CTRL, 32'h6);
    cycles(20);
    init_queue('h3F2, 32, 1);
    for (int k = 0; k < 4; k++)
      post('h3F2, 1);
    op(OP_KICK, 'h3F2, '0);
    cycles(300);
    if (rings['h3F2].delivered != 0)
      fail("descriptors were delivered with prefetch disabled");
    reg_write(REG_CTRL, 32'h7);
    cycles(20);
    kick('h3F2);
    wait_delivered('h3F2, 4);

    // shorter bursts
    reg_write(REG_PREFETCH, {8'h00, 8'd64, 8'h00, 8'd4});
    cycles(20);
    init_queue('h3F3, 64, 1);
    for (int k = 0; k < 40; k++)
      post('h3F3, 1);
    kick('h3F3);
    wait_delivered('h3F3, 40);
    reg_write(REG_PREFETCH, PREFETCH_RESET);
  endtask

  // notification; a run notified on its cached fields may read them once more
  task automatic notify_step(input int qid, input int chain, input int notes, input int reads, input int reads_more = 0);
    int notes_before;
    int reads_before;
    notes_before = count_notifications;
    reads_before = count_event_reads;
    post(qid, chain);
    kick(qid);
    wait_reclaimed(qid, rings[qid].posted);
    wait_quiet(120);
    if (count_notifications - notes_before != notes || count_event_reads - reads_before < reads
        || count_event_reads - reads_before > reads + reads_more)
      fail($sformatf("queue %h: %0d notifications and %0d EVENT reads, expected %0d and %0d to %0d",
                     qid, count_notifications - notes_before, count_event_reads - reads_before, notes, reads, reads + reads_more));
  endtask

  task automatic expect_done_timing();
    if (dma.done_low_excess > 0)
      fail($sformatf("dma_wb_done_ready was low for %0d cycles up to cycle %0d with ntf_ready high, more than %0d",
                     dma.done_low_excess, dma.done_low_excess_at, DONE_READY_LOW_MOST));
  endtask

  // the first queue waits for EVENT reads, the others must not wait with it
  task automatic expect_done_waits(input int first, input int count);
    for (int qid = first + 1; qid < first + count; qid++)
      if (dma.done_wait_longest.exists(qid) && dma.done_wait_longest[qid] > DONE_READY_LOW_MOST)
        fail($sformatf("a write-done of queue %h waited %0d cycles for dma_wb_done_ready behind the EVENT reads of queue %h",
                       qid, dma.done_wait_longest[qid], first));
    if (dma.done_wait_longest.exists(first) && dma.done_wait_longest[first] > DONE_READY_LOW_MOST)
      fail($sformatf("a write-done of queue %h waited %0d cycles for dma_wb_done_ready behind its own EVENT read",
                     first, dma.done_wait_longest[first]));
    expect_done_timing();
  endtask

  task automatic test_notify();
    int qid;
    int notes_before;
    int reads_before;
    longint limit;
    watchdog_cycles = 80000;

    // cached ENABLE notifies at once
    init_queue('h401, 32, 0);
    model.set_driver_event('h401, event_word(EV_DISABLE, 1, 0));
    notify_step('h401, 1, 1, 0, 1);

    // cached DISABLE reads the driver and keeps what it finds
    preload_queue('h402, 32, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    notify_step('h402, 1, 0, 1);
    model.set_driver_event('h402, event_word(EV_ENABLE, 1, 0));
    notify_step('h402, 1, 1, 1);
    model.set_driver_event('h402, event_word(EV_DISABLE, 1, 0));
    notify_step('h402, 1, 1, 0, 1);

    // DESC: notify once the used index passes the event offset
    preload_queue('h403, 32, 16'h8000, 0, event_word(EV_DESC, 1, 2));
    notify_step('h403, 1, 0, 1);
    notify_step('h403, 1, 0, 1);
    notify_step('h403, 1, 1, 0, 1);
    model.set_driver_event('h403, event_word(EV_DESC, 0, 1));
    notify_step('h403, 1, 0, 1);
    notify_step('h403, 30, 1, 0, 1);

    // Seven queues need EVENT reads at once. Slow EVENT responses keep the
    // early reads in flight while the later write-dones arrive, and every
    // driver asks, so each run must end in a notification. Runs that find all
    // four entries taken notify without a read.
    ctx_latency_min = 150;
    ctx_latency_max = 200;
    for (int i = 0; i < 7; i++) begin
      qid = 'h430 + i;
      preload_queue(qid, 32, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
      model.set_driver_event(qid, event_word(EV_ENABLE, 1, 0));
      rings[qid].auto_complete = 0;
      post(qid, 1);
      kick(qid);
    end
    for (int i = 0; i < 7; i++)
      wait_delivered('h430 + i, 1);
    wait_quiet(40);
    notes_before = count_notifications;
    reads_before = count_event_reads;
    dma.event_reads_most = 0;
    dma.done_low_excess = 0;
    dma.done_timing = 1;
    for (int i = 0; i < 7; i++)
      complete_chains('h430 + i, 1, '1);
    for (int i = 0; i < 7; i++)
      wait_reclaimed('h430 + i, 1);
    wait_quiet(120);
    dma.done_timing = 0;
    if (count_notifications - notes_before != 7 || count_event_reads - reads_before < 4
        || count_event_reads - reads_before > 7)
      fail($sformatf("seven queues waiting for EVENT reads at once gave %0d notifications and %0d EVENT reads, expected 7 and 4 to 7",
                     count_notifications - notes_before, count_event_reads - reads_before));
    if (dma.event_reads_most != EVENT_ENTRIES)
      fail($sformatf("seven queues waiting for EVENT reads had at most %0d outstanding at once, not %0d",
                     dma.event_reads_most, EVENT_ENTRIES));
    expect_done_timing();
    ctx_latency_min = 8;
    ctx_latency_max = 30;

    // One queue without in_order closes a run every few cycles, its cached
    // and driver flags are DISABLE, and every EVENT read takes 120 cycles or
    // more. Its later runs join the entry that waits, so no write-done of
    // that queue or of the three others should wait for dma_wb_done_ready.
    event_latency_min = 120;
    event_latency_max = 160;
    context_queues.delete();
    stream_queues.delete();
    preload_queue('h440, 256, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    rings['h440].auto_post = 1;
    rings['h440].post_percent = 15;
    rings['h440].complete_delay = 2;
    for (int i = 1; i < 4; i++) begin
      qid = 'h440 + i;
      init_queue(qid, 64, i % 2);
      rings[qid].auto_post = 1;
      rings[qid].post_percent = 20;
    end
    dma.done_wait_longest.delete();
    dma.done_low_excess = 0;
    dma.done_timing = 1;
    reads_before = count_event_reads;
    fe.auto_enable = 1;
    cycles(3000);
    $display("queue 440: %0d runs and %0d EVENT reads in 3000 cycles", rings['h440].reclaimed, count_event_reads - reads_before);
    expect_done_waits('h440, 4);
    if (rings['h440].reclaimed < 200)
      fail($sformatf("queue 440 closed only %0d runs in 3000 cycles", rings['h440].reclaimed));
    drain();
    dma.done_timing = 0;
    fe.auto_enable = 0;
    expect_done_waits('h440, 4);

    // The same with reads of six other queues of its set, which keep
    // evicting the context of queue 460. Its CPL_ADVANCE and event stores
    // then miss and replay behind slow fills while its EVENT reads wait, the
    // state in which a decision that waits to store its value can hang the
    // write-done path.
    ctx_latency_min = 40;
    ctx_latency_max = 80;
    preload_queue('h460, 256, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    rings['h460].auto_post = 1;
    rings['h460].post_percent = 20;
    rings['h460].complete_delay = 2;
    init_queue('h461, 64, 0);
    rings['h461].auto_post = 1;
    rings['h461].post_percent = 20;
    context_queues.delete();
    for (int tag = 0; tag < 7; tag++)
      if (tag != 4)
        context_queues.push_back(tag * 256 + 'h60);
    reads_before = count_event_reads;
    dma.done_wait_longest.delete();
    dma.done_low_excess = 0;
    dma.done_timing = 1;
    fe.auto_enable = 1;
    traffic_hits = 1;
    cycles(4000);
    $display("queue 460: %0d runs and %0d EVENT reads, %0d fills", rings['h460].reclaimed, count_event_reads - reads_before, count_fills);
    drain();
    dma.done_timing = 0;
    fe.auto_enable = 0;
    expect_done_waits('h460, 2);
    ctx_latency_min = 8;
    ctx_latency_max = 30;
    event_latency_min = 0;
    event_latency_max = 0;

    // Runs of one queue merge into its entry while a slow EVENT read is out,
    // and two rounds on a ring of four add up past the ring size. The entry
    // must then notify although the driver still says DISABLE.
    event_latency_min = 1500;
    event_latency_max = 1600;
    preload_queue('h450, 4, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    notes_before = count_notifications;
    reads_before = count_event_reads;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 4; k++)
        post('h450, 1);
      kick('h450);
      wait_reclaimed('h450, rings['h450].posted);
    end
    cycles(1700);
    wait_quiet(120);
    if (count_notifications - notes_before != 1 || count_event_reads - reads_before != 1)
      fail($sformatf("queue 450: runs merged past the ring size gave %0d notifications and %0d EVENT reads, expected 1 and 1",
                     count_notifications - notes_before, count_event_reads - reads_before));

    // The enable goes with each write-done. Runs merged while it was set
    // and decided after it clears still notify when the read asks.
    preload_queue('h451, 32, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    model.set_driver_event('h451, event_word(EV_ENABLE, 1, 0));
    notes_before = count_notifications;
    reads_before = count_event_reads;
    for (int k = 0; k < 3; k++)
      post('h451, 1);
    kick('h451);
    wait_reclaimed('h451, 3);
    limit = core_cycle + 400;
    while (count_event_reads == reads_before && core_cycle < limit)
      @(posedge core_clk);
    cycles(20);
    if (count_event_reads - reads_before != 1 || count_notifications != notes_before)
      fail($sformatf("queue 451: %0d EVENT reads and %0d notifications before the enable cleared, expected 1 and 0",
                     count_event_reads - reads_before, count_notifications - notes_before));
    reg_write(REG_CTRL, 32'h3);
    cycles(1700);
    wait_quiet(120);
    if (count_notifications - notes_before != 1 || count_event_reads - reads_before != 1)
      fail($sformatf("queue 451: the read answered after the enable cleared gave %0d notifications and %0d EVENT reads, expected 1 and 1",
                     count_notifications - notes_before, count_event_reads - reads_before));
    reg_write(REG_CTRL, 32'h7);
    cycles(20);
    event_latency_min = 0;
    event_latency_max = 0;

    // notification disabled
    reg_write(REG_CTRL, 32'h3);
    cycles(20);
    notify_step('h401, 1, 0, 0);
    preload_queue('h404, 32, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
    notify_step('h404, 1, 0, 0);
    reg_write(REG_CTRL, 32'h7);
    cycles(20);

    // the driver moves its flags while used writes are in flight
    reg_write(REG_MERGE, {8'h00, 8'd16, 8'h00, 8'd4});
    wb_done_latency_min = 60;
    wb_done_latency_max = 250;
    ntf_ready_percent = 60;
    context_queues.delete();
    stream_queues.delete();
    for (int i = 0; i < 6; i++) begin
      qid = 'h410 + i;
      preload_queue(qid, 64, 16'h8000, i % 2, (i % 3 == 0) ? event_word(EV_DISABLE, 1, 0) : event_word(EV_DESC, 1, 3));
      rings[qid].auto_post = 1;
      rings[qid].chain_max = 3;
      rings[qid].post_percent = 8;
      rings[qid].full_percent = 80;
      stream_queues.push_back(qid);
    end
    fe.auto_enable = 1;
    for (int flip = 0; flip < 120; flip++) begin
      cycles(rng.range(10, 60));
      flip_event();
    end
    drain();
    calm_ports();
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;
    reg_write(REG_MERGE, MERGE_RESET);
    test_enable_refresh();
    test_closing_event_read();
    test_enable_after_store();
    test_store_beside_run();
  endtask

  // Two queues set up by INIT, so with ENABLE cached, close single runs
  // while their drivers hold ENABLE, and then ask for no notification
  // (DISABLE, and DESC at a slot no run reaches). The cached ENABLE may
  // stand for one more run at most.
  task automatic test_enable_refresh();
    int queues[2];
    int notes[2];
    int reads[2];
    fe.auto_enable = 0;
    queues = '{'h480, 'h481};
    foreach (queues[i]) begin
      init_queue(queues[i], 64, 0);
      model.set_driver_event(queues[i], event_word(EV_ENABLE, 1, 0));
    end
    for (int round = 0; round < 20; round++) begin
      if (round == 4) begin
        foreach (queues[i]) begin
          notes[i] = model.get(queues[i]).notifications;
          reads[i] = model.get(queues[i]).reads.size();
          if (notes[i] != 4)
            fail($sformatf("queue %h: %0d of 4 runs notified while its driver held ENABLE", 12'(queues[i]), notes[i]));
        end
        model.set_driver_event('h480, event_word(EV_DISABLE, 1, 0));
        model.set_driver_event('h481, event_word(EV_DESC, 1, 40));
      end
      foreach (queues[i])
        post(queues[i], 1);
      foreach (queues[i])
        kick(queues[i]);
      foreach (queues[i])
        wait_reclaimed(queues[i], rings[queues[i]].posted);
      cycles(150);
    end
    wait_quiet(120);
    foreach (queues[i]) begin
      notes[i] = model.get(queues[i]).notifications - notes[i];
      reads[i] = model.get(queues[i]).reads.size() - reads[i];
      $display("queue %h: %0d of 16 runs notified and %0d EVENT reads after the driver asked for no notification", 12'(queues[i]), notes[i], reads[i]);
      if (notes[i] > 1) begin
        fail($sformatf("queue %h: %0d of 16 runs notified after the driver asked for no notification, more than the one the cached ENABLE may give",
                       12'(queues[i]), notes[i]));
        return;
      end
    end
  endtask

  // The last work of four released queues is an EVENT read each, whose
  // responses the DMA engine holds back, so every event entry is taken. INIT
  // and INVALIDATE of those queues are refused while a response is held. The
  // drivers ask for a notification before the responses go out one queue at
  // a time, so each OK must follow its queue's notification, and no
  // EVENT_STORE or notification of the queue may follow it.
  task automatic test_closing_event_read();
    bit [127:0] data;
    bit [1:0] status;
    bit [39:0] argument;
    bit [3:0] code[4];
    int queues[4];
    int reads;
    int notes;
    int refusals;
    int fills;
    longint limit;

    argument = {23'd0, 1'b0, 16'd32};
    foreach (queues[i]) begin
      queues[i] = 'h4C0 + i;
      code[i] = (i % 2 == 0) ? OP_INIT : OP_INVALIDATE;
      preload_queue(queues[i], 32, 16'h8000, 0, event_word(EV_DISABLE, 1, 0));
      rings[queues[i]].auto_complete = 0;
      rings[queues[i]].kick_on_refusal = 0;
      post(queues[i], 1);
      kick(queues[i]);
    end
    foreach (queues[i])
      wait_delivered(queues[i], 1);
    wait_quiet(300);

    // one run each, decided by reads that stay out
    reads = count_event_reads;
    notes = count_notifications;
    foreach (queues[i]) begin
      dma.event_held[queues[i]] = 1;
      complete_chains(queues[i], 1, '1);
    end
    limit = core_cycle + 2000;
    while (count_event_reads - reads < 4) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("%0d of 4 EVENT reads after one run on each of queues 4C0 to 4C3", count_event_reads - reads));
    end
    for (int attempt = 0; attempt < 3; attempt++) begin
      cycles(100);
      foreach (queues[i]) begin
        do_op(code[i], queues[i], argument, data, status);
        if (status != ST_RETRY)
          fail($sformatf("op %0d on queue %h answered %0d while the EVENT response of its run was held back",
                         code[i], 12'(queues[i]), status));
      end
    end

    // one response at a time, each asking for a notification
    foreach (queues[i]) begin
      model.set_driver_event(queues[i], event_word(EV_ENABLE, 1, 0));
      dma.event_held.delete(queues[i]);
      op_repeated(code[i], queues[i], argument, refusals);
      if (count_notifications - notes != i + 1)
        fail($sformatf("queue %h: op %0d answered OK before its notification", 12'(queues[i]), code[i]));
      if (code[i] == OP_INIT)
        rings[queues[i]] = new(12'(queues[i]), 32, 16'h8000);
    end

    // A late EVENT_STORE fills a queue again after INVALIDATE and changes the
    // event fields after INIT.
    fills = count_fills;
    cycles(200);
    if (count_fills != fills)
      fail("a queue was filled after its INIT or INVALIDATE was answered OK, with no request of it since");
    foreach (queues[i])
      op(OP_READ, queues[i], '0);
    wait_quiet(200);
    if (count_notifications - notes != 4)
      fail($sformatf("%0d notifications for four runs on queues 4C0 to 4C3", count_notifications - notes));
  endtask

  // event fields at rest
  // No EVENT_STORE of the queue's runs may follow an INVALIDATE answered OK,
  // so the context that the OK returns holds the last value stored. The READ
  // after it fills the queue from the EVICT the INVALIDATE sent.
  task automatic expect_event_at_rest(input int qid, input bit [17:0] expected);
    bit [127:0] data;
    bit [1:0] status;
    int refusals;

    refusals = 0;
    do_op(OP_INVALIDATE, qid, '0, data, status);
    while (status == ST_RETRY && refusals < 400) begin
      refusals++;
      cycles(10);
      do_op(OP_INVALIDATE, qid, '0, data, status);
    end
    if (status != ST_OK)
      fail($sformatf("queue %h: INVALIDATE answered %0d after %0d refusals", 12'(qid), status, refusals));
    if (data[49:32] != expected)
      fail($sformatf("queue %h: INVALIDATE answered OK after %0d refusals with event fields %h, not the last value read, %h",
                     12'(qid), refusals, data[49:32], expected));
    do_op(OP_READ, qid, '0, data, status);
    if (data[49:32] != expected)
      fail($sformatf("queue %h: READ after INVALIDATE returns event fields %h, not the last value read, %h",
                     12'(qid), data[49:32], expected));
  endtask

  // Two runs of a queue set up by INIT are notified on the cached ENABLE
  // while the driver holds DISABLE. The first run's refresh read is held
  // until the second run's CPL_ADVANCE has read the cached ENABLE, and is
  // then answered DISABLE, which is stored. The driver goes back to ENABLE
  // before the second run's write-done, which comes 400 cycles after its
  // used write, so its refresh read returns ENABLE while the context holds
  // DISABLE. That ENABLE must be stored too, and READ must return it.
  // With behind set, that many single runs of the helper queue are written
  // after the store, and wait for their write-dones behind the second run.
  // second_write returns the number of used writes up to the second run's.
  task automatic enable_after_store(input int qid, input int helper, input int behind, output int second_write);
    bit [127:0] data;
    bit [1:0] status;
    bit [17:0] disable_word;
    bit [17:0] enable_word;
    int writes;
    longint stored;
    longint limit;

    disable_word = event_word(EV_DISABLE, 1, 7);
    enable_word = event_word(EV_ENABLE, 1, 9);
    init_queue(qid, 64, 0);
    rings[qid].auto_complete = 0;
    rings[qid].kick_on_refusal = 0;
    model.set_driver_event(qid, disable_word);
    post(qid, 1);
    post(qid, 1);
    kick(qid);
    wait_delivered(qid, 2);
    wait_quiet(300);

    // first run, its refresh read held
    dma.event_held[qid] = 1;
    complete_chains(qid, 1, '1);
    limit = core_cycle + 2000;
    while (model.get(qid).reads.size() == 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: the run notified on the cached ENABLE sent no EVENT read", 12'(qid)));
    end

    // second run, its write-done late
    writes = count_used_writes;
    wb_done_latency_min = 400;
    wb_done_latency_max = 400;
    complete_chains(qid, 1, '1);
    limit = core_cycle + 2000;
    while (count_used_writes == writes) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: the second run wrote no used descriptor", 12'(qid)));
    end
    second_write = count_used_writes;
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;

    // DISABLE read and stored, then the driver back at ENABLE
    dma.event_held.delete(qid);
    limit = core_cycle + 2000;
    while (!model.get(qid).reads[0].answered) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: the first EVENT read was never answered", 12'(qid)));
    end
    stored = core_cycle;
    cycles(50);
    do_op(OP_READ, qid, '0, data, status);
    if (data[49:32] != disable_word)
      fail($sformatf("queue %h: READ returns event fields %h %0d cycles after an EVENT read returned %h",
                     12'(qid), data[49:32], core_cycle - stored, disable_word));

    // runs of the helper queue behind the second run
    writes = count_used_writes;
    complete_chains(helper, behind, '1);
    limit = core_cycle + 2000;
    while (count_used_writes - writes < behind) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: %0d of %0d runs written behind the second run of queue %h",
                       12'(helper), count_used_writes - writes, behind, 12'(qid)));
    end
    if (rings[qid].reclaimed != 1)
      fail($sformatf("queue %h: the second run's write-done came before the driver went back to ENABLE", 12'(qid)));
    model.set_driver_event(qid, enable_word);

    // refresh read of the second run
    limit = core_cycle + 2000;
    while (model.get(qid).reads.size() < 2 || !model.get(qid).reads[1].answered) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: %0d EVENT reads after two runs notified on the cached ENABLE, or the second unanswered; expected 2",
                       12'(qid), model.get(qid).reads.size()));
    end
    stored = core_cycle;
    cycles(300);
    do_op(OP_READ, qid, '0, data, status);
    $display("queue %h: EVENT reads returned %h then %h with %0d runs behind the second; READ %0d cycles after the second returns %h",
             12'(qid), disable_word, enable_word, behind, core_cycle - stored, data[49:32]);
    if (data[49:32] != enable_word)
      fail($sformatf("queue %h: READ returns event fields %h %0d cycles after the last EVENT read returned %h, which was not stored over the %h stored before it",
                     12'(qid), data[49:32], core_cycle - stored, enable_word, disable_word));
    expect_event_at_rest(qid, enable_word);
    wait_quiet(200);
  endtask

  // The pass alone, then twice more on fresh queues with six runs of queue
  // 4E0 behind the second run. Single runs of 4E0 between those two passes
  // put the second runs four used writes apart modulo the eight write-dones
  // the block holds, so that each half of that buffer has one.
  task automatic test_enable_after_store();
    int helper;
    int first;
    int second;
    int shift;
    int used;
    longint started;

    enable_after_store('h4D3, 0, 0, first);

    started = core_cycle;
    helper = 'h4E0;
    init_queue(helper, 128, 0);
    rings[helper].auto_complete = 0;
    for (int i = 0; i < 110; i++)
      post(helper, 1);
    kick(helper);
    wait_delivered(helper, 110);
    wait_quiet(300);

    // The second run takes each of the eight places of the write-done buffer once.
    enable_after_store('h4D4, helper, 6, first);
    used = 6;
    for (int k = 1; k < 8; k++) begin
      shift = (k - (count_used_writes + 2 - first) % 8 + 8) % 8;
      complete_chains(helper, shift, '1);
      used += shift;
      wait_reclaimed(helper, used);
      wait_quiet(200);

      enable_after_store('h4D4 + k, helper, 6, second);
      used += 6;
      if ((second - first) % 8 != k)
        fail($sformatf("the second runs of queues 4D4 and %h were used writes %0d and %0d, not %0d apart modulo 8",
                       12'('h4D4 + k), first, second, k));
    end
    $display("ENABLE after store behind other runs: the second run at each of 8 buffer places from used write %0d, %0d cycles",
             first, core_cycle - started);
  endtask

  // As in enable_after_store, but the first run's EVENT response is let go
  // offset cycles after the second run's completion is offered, so that the
  // DISABLE is stored while the second run is on its way from the
  // completion port to the write-done buffer. The completion is offered on
  // an edge of the given parity, because read slots come every second cycle.
  // The transfers of that response and of the second run's used write are
  // counted from the completion's.
  task automatic store_beside_run(input int qid, input int offset, input int parity, output int response_at, output int write_at);
    bit [17:0] disable_word;
    bit [17:0] enable_word;
    bit [63:0] word;
    longint let_go;
    longint taken;
    longint limit;

    disable_word = event_word(EV_DISABLE, 1, 7);
    enable_word = event_word(EV_ENABLE, 1, 9);
    init_queue(qid, 64, 0);
    rings[qid].auto_complete = 0;
    rings[qid].kick_on_refusal = 0;
    model.set_driver_event(qid, disable_word);
    post(qid, 1);
    post(qid, 1);
    kick(qid);
    wait_delivered(qid, 2);
    wait_quiet(40);

    // first run, its refresh read held
    dma.event_held[qid] = 1;
    complete_chains(qid, 1, '1);
    limit = core_cycle + 2000;
    while (model.get(qid).reads.size() == 0) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: the run notified on the cached ENABLE sent no EVENT read", 12'(qid)));
    end
    cycles(20);

    // second run, offered 20 cycles on, and the response let go beside it
    wb_done_latency_min = 100;
    wb_done_latency_max = 100;
    if (core_cycle % 2 != parity)
      @(posedge core_clk);
    if (!rings[qid].completed(word))
      fail($sformatf("queue %h has no second chain to complete", 12'(qid)));
    word[63] = 1;
    fe.complete(word, 20);
    let_go = core_cycle + 20 + offset;
    taken = -1;
    response_at = -1000;
    write_at = -1000;
    limit = core_cycle + 2000;
    while (response_at == -1000 || write_at == -1000) begin
      @(posedge core_clk);
      if (core_cycle == let_go)
        dma.event_held.delete(qid);
      if (taken < 0 && fe_cpl_valid && fe_cpl_ready)
        taken = core_cycle;
      if (dma_ctx_rsp_valid && dma_ctx_rsp_ready && dma_ctx_rsp_op == CTX_EVENT && dma_ctx_rsp_qid == 12'(qid))
        response_at = int'(core_cycle);
      if (dma_wb_valid && dma_wb_ready && !dma_wb_flush && dma_wb_qid == 12'(qid))
        write_at = int'(core_cycle);
      if (core_cycle > limit)
        fail($sformatf("queue %h: no EVENT response of the first run or no used write of the second", 12'(qid)));
    end
    response_at -= int'(taken);
    write_at -= int'(taken);

    // The DMA model may take the used write on this very edge, so the
    // write-done latency is put back two edges later.
    limit = core_cycle + 100;
    while (!model.get(qid).reads[0].answered || core_cycle < taken + write_at + 2) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: the first EVENT read was never answered", 12'(qid)));
    end
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;
    if (model.get(qid).reads[0].value != disable_word)
      fail($sformatf("queue %h: the first EVENT read returned %h, expected %h", 12'(qid), model.get(qid).reads[0].value, disable_word));
    if (rings[qid].reclaimed != 1)
      fail($sformatf("queue %h: the second run's write-done came before the driver went back to ENABLE", 12'(qid)));
    model.set_driver_event(qid, enable_word);

    // refresh or decision read of the second run
    limit = core_cycle + 2000;
    while (model.get(qid).reads.size() < 2 || !model.get(qid).reads[1].answered) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: %0d EVENT reads after two runs, or the second unanswered; expected 2",
                       12'(qid), model.get(qid).reads.size()));
    end
    expect_event_at_rest(qid, enable_word);
    wait_quiet(40);
  endtask

  // The first run's EVENT response is let go one cycle later in each step,
  // from before the second run's CPL_ADVANCE is issued to after its used
  // write, with the second run's completion on either read-slot phase. The
  // used write leaves a fixed time after the run leaves the result register,
  // so the distance from the response to it gives where the run was when the
  // DISABLE was stored. With the response 11 cycles ahead, the store meets
  // the run as its result is loaded, at 10 as it leaves the result register,
  // at 9 and 8 in the second and third decision stages, and from 7 in the
  // write-done buffer. From 12 cycles ahead, its CPL_ADVANCE is out at the
  // core, and from 17 it has not been issued.
  task automatic test_store_beside_run();
    int qid;
    int response_at;
    int write_at;
    int distance;
    int steps[int];
    longint started;
    string text;

    started = core_cycle;
    watchdog_cycles = core_cycle + 40000;
    for (int offset = -5; offset <= 9; offset++)
      for (int parity = 0; parity < 2; parity++) begin
        qid = 'h520 + 2 * offset + parity;
        store_beside_run(qid, offset, parity, response_at, write_at);
        distance = write_at - response_at;
        steps[distance]++;
        $display("queue %h: EVENT response of the first run %0d cycles and used write of the second %0d cycles after its completion",
                 12'(qid), response_at, write_at);
      end

    text = "";
    foreach (steps[d])
      text = {text, $sformatf(" %0d:%0d", d, steps[d])};
    $display("ENABLE after a store beside the second run: steps by cycles from EVENT response to used write%s, %0d cycles",
             text, core_cycle - started);
    for (distance = 7; distance <= 12; distance++)
      if (!steps.exists(distance))
        fail($sformatf("no step of the sweep put the EVENT response %0d cycles ahead of the second run's used write", distance));
    if (!steps.last(distance) || distance < 17)
      fail($sformatf("no step of the sweep put the EVENT response 17 or more cycles ahead of the second run's used write; the most was %0d", distance));
  endtask

  // registers
  task automatic check_counters();
    bit [31:0] value;
    reg_expect(REG_MISSES, '1, count_fills);
    reg_expect(REG_EVICTIONS, '1, count_evictions);
    reg_expect(REG_DESCRIPTORS, '1, count_descriptors);
    reg_expect(REG_COMPLETIONS, '1, count_completions);
    reg_expect(REG_USED_WRITES, '1, count_used_writes);
    reg_expect(REG_NOTIFICATIONS, '1, count_notifications);
    reg_expect(REG_KICKS_REFUSED, '1, count_refused);
  endtask

  task automatic test_regs();
    bit [31:0] value;
    bit [31:0] ops;
    bit [31:0] hits;
    bit [1:0] response;
    longint accepted;
    bit [11:0] unmapped[5];
    bit [11:0] controls[3];
    bit [31:0] spare[3];
    watchdog_cycles = 40000;

    // identity and reset values
    reg_expect(REG_ID, '1, 32'h5143_0100);
    reg_expect(12'h003, '1, 32'h5143_0100);
    reg_expect(REG_CTRL, 32'h0000_0007, CTRL_RESET);
    reg_expect(REG_MERGE, 32'h00FF_00FF, MERGE_RESET);
    reg_expect(REG_PREFETCH, 32'h00FF_001F, PREFETCH_RESET);
    reg_expect(REG_STATUS, 32'h0000_0007, 32'h0);
    reg_expect(REG_COUNTER_CLEAR, '1, 32'h0);
    for (int address = REG_OPS; address <= REG_KICKS_REFUSED; address += 4)
      reg_expect(12'(address), '1, 32'h0);

    // spare bits read zero, at reset and after writes of all ones
    controls = '{REG_CTRL, REG_MERGE, REG_PREFETCH};
    spare = '{32'hFFFF_FFF8, 32'hFF00_FF00, 32'hFF00_FFE0};
    foreach (controls[i])
      reg_expect(controls[i], spare[i], 32'h0);
    foreach (controls[i]) begin
      reg_write(controls[i], 32'hFFFF_FFFF);
      reg_expect(controls[i], spare[i], 32'h0);
    end
    reg_write(REG_MERGE, MERGE_RESET);
    reg_write(REG_PREFETCH, PREFETCH_RESET);

    // unmapped addresses answer SLVERR and read zero
    unmapped = '{12'h018, 12'h01C, 12'h048, 12'h100, 12'hFFC};
    foreach (unmapped[i]) begin
      axil.read(unmapped[i], value, response, accepted);
      if (response != 2'd2 || value != 0)
        fail($sformatf("read of unmapped %h answered %0d with %h", unmapped[i], response, value));
      axil.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, response);
      if (response != 2'd2)
        fail($sformatf("write of unmapped %h answered %0d", unmapped[i], response));
    end

    // byte strobes and either channel first
    axil.write(REG_MERGE, 32'h1234_5678, 4'b0101, 1, response);
    if (response != 0)
      fail("MERGE write answered an error");
    reg_expect(REG_MERGE, 32'h00FF_00FF, 32'h0034_0078);
    axil.write(REG_PREFETCH, 32'h0030_0010, 4'b1111, 2, response);
    reg_expect(REG_PREFETCH, 32'h00FF_001F, 32'h0030_0010);
    axil.write(REG_CTRL, 32'h0000_0000, 4'b0001, 0, response);
    reg_expect(REG_CTRL, 32'h7, 32'h0);
    axil.write(REG_CTRL, 32'hFFFF_FFFF, 4'b1110, 1, response);
    reg_expect(REG_CTRL, 32'h7, 32'h0);
    axil.write(REG_CTRL, 32'h0000_0007, 4'b0001, 2, response);
    reg_expect(REG_CTRL, 32'h7, 32'h7);
    reg_write(REG_MERGE, MERGE_RESET);
    reg_write(REG_PREFETCH, PREFETCH_RESET);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, '1, 32'h5143_0100);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h7, 32'h0);
    reg_write(REG_OPS, 32'hFFFF_FFFF);
    reg_expect(REG_OPS, '1, 32'h0);

    // hits alone move OPS and HITS one for one
    for (int i = 0; i < 4; i++)
      init_queue('h0E0 + i, 16, 1);
    wait_quiet(40);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    clear_counts();
    cycles(10);
    for (int address = REG_OPS; address <= REG_KICKS_REFUSED; address += 4)
      reg_expect(12'(address), '1, 32'h0);
    for (int i = 0; i < 10; i++)
      op(i % 2 ? OP_SET_CHAIN : OP_READ, 'h0E0 + i % 4, 40'(i));
    wait_quiet(40);
    reg_expect(REG_OPS, '1, 32'd10);
    reg_expect(REG_HITS, '1, 32'd10);
    reg_write(REG_COUNTER_CLEAR, 32'h0);
    cycles(10);
    reg_expect(REG_OPS, '1, 32'd10);

    // every counter against what crossed the ports
    for (int way = 0; way < 6; way++)
      op(OP_SET_CHAIN, way * 256 + 'hE8, 40'(way));
    setup_stream('h0F0, 32, 1);
    setup_stream('h0F1, 16, 0);
    fe.auto_enable = 1;
    rings['h0F0].post_percent = 30;
    rings['h0F1].post_percent = 30;
    model.set_driver_event('h0F1, event_word(EV_DISABLE, 1, 0));
    cycles(3000);
    drain();
    check_counters();
    reg_read(REG_OPS, ops);
    reg_read(REG_HITS, hits);
    if (hits < 10 || hits > ops || ops < 10 + count_fills)
      fail($sformatf("OPS %0d and HITS %0d do not fit the traffic", ops, hits));
    if (count_descriptors == 0 || count_used_writes == 0 || count_notifications == 0 || count_evictions == 0)
      fail("the counter check saw no traffic on some port");

    // clearing, with the byte strobes ignored
    axil.write(REG_COUNTER_CLEAR, 32'h1, 4'b0000, 1, response);
    if (response != 0)
      fail("COUNTER_CLEAR write answered an error");
    clear_counts();
    cycles(10);
    for (int address = REG_OPS; address <= REG_KICKS_REFUSED; address += 4)
      reg_expect(12'(address), '1, 32'h0);
  endtask

  // memory test
  task automatic bist_start(output longint started);
    bit [3:0] ir;
    bit [63:0] captured;
    jtag.shift_ir(IR_BIST_CTRL, ir);
    jtag.shift_dr(64'h1, 1, captured, started);
    if (captured[0] != 0)
      fail("BIST_CTRL captured 1 before the memory test was started");
    epoch++;
    model.core_reset();
    fe.core_reset();
    dma.core_reset();
    hold_from = started + 30;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    clearing = 0;

    // The test takes hold through TCK and a synchronizer; anything offered
    // before that would be lost with the state the test drops.
    while (core_cycle < hold_from)
      @(posedge core_clk);
  endtask

  task automatic functional_release(input longint released);
    hold_until = released;
    ready_not_before = released + 256;
    clearing = 1;
  endtask

  task automatic expect_idcode_selected_after_reset();
    jtag.go_idle();
    expect_idcode();
  endtask

  task automatic expect_idcode();
    bit [63:0] captured;
    longint updated;
    jtag.shift_dr('0, 32, captured, updated);
    if (captured[31:0] != 32'h0051_C001)
      fail($sformatf("IDCODE reads %h", captured[31:0]));
  endtask

  localparam longint BIST_MIN_CYCLES = 2 * 10 * 256;

  task automatic test_bist();
    bit [63:0] captured;
    bit [3:0] ir;
    longint started;
    longint updated;
    longint elapsed;
    bit [7:0] tag;
    watchdog_cycles = 150000;
    jtag.go_idle();

    // IDCODE after reset, BYPASS and an unused code
    expect_idcode();
    jtag.shift_ir(IR_IDCODE, ir);
    if (ir != 4'b0001)
      fail($sformatf("instruction register captured %b", ir));
    expect_idcode();
    for (int i = 0; i < 3; i++) begin
      jtag.shift_ir((i == 0) ? IR_BYPASS : (i == 1) ? 4'b0101 : 4'b1000, ir);
      jtag.shift_dr(64'hB5C3, 16, captured, updated);
      if (captured[0] != 0 || captured[15:1] != 15'h35C3)
        fail($sformatf("BYPASS shifted out %h", captured[15:0]));
    end

    // pauses in both shifts, and captures with nothing shifted
    jtag.shift_paused(1, IR_IDCODE, 4, 1, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("instruction register captured %b across a pause", captured[3:0]));
    jtag.shift_paused(0, '0, 32, 10, captured);
    if (captured[31:0] != 32'h0051_C001)
      fail($sformatf("IDCODE reads %h across a pause", captured[31:0]));
    jtag.skip_shift(0);
    jtag.skip_shift(1);
    expect_idcode();

    // state the memory test will drop
    init_queue('h011, 16, 1);
    op(OP_SET_CHAIN, 'h011, 40'h0_0042_0042);
    wait_quiet(40);

    // run it, with a request waiting at the port
    bist_start(started);
    tag = fe.send(OP_READ, 12'h011, '0, 0);
    cycles(300);
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    jtag.shift_ir(IR_BIST_STATUS, ir);
    captured = '0;
    while (!captured[0] && core_cycle - started < 60000)
      jtag.shift_dr('0, 10, captured, updated);
    elapsed = updated - started;
    $display("FIGURE bist_cycles %0d", elapsed);
    if (!captured[0])
      fail("the memory test was not done after 60,000 core cycles");
    if (elapsed >= 50000)
      fail($sformatf("the memory test took up to %0d core cycles", elapsed));

    // March C- is ten accesses a word for each background, and a single-port
    // macro takes one access a cycle, so the 256-word macros need 5,120 cycles.
    if (jtag.captured_at - started < BIST_MIN_CYCLES)
      fail($sformatf("the memory test was done %0d core cycles after it started, too soon for a March C- of 2 x 10 x 256 accesses",
                     jtag.captured_at - started));
    if (!captured[1] || captured[9:2] != 0)
      fail($sformatf("the memory test reports status %b", captured[9:0]));
    if (fe.answered[tag])
      fail("a request was answered during the memory test");

    // clearing BIST_CTRL brings the block back as after a core reset
    // the clear acts on the falling edge in Update-DR, so the release
    // counts from there
    jtag.shift_ir(IR_BIST_CTRL, ir);
    jtag.shift_dr_stop(64'h0, 1, captured, updated);
    functional_release(updated);
    jtag.restart_tck();
    if (captured[0] != 1)
      fail("BIST_CTRL did not capture 1 while the memory test ran");
    wait_answer(tag);
    wait_ready();
    op(OP_READ, 'h011, '0);

    // Test-Logic-Reset reached through TMS also ends a memory test
    op(OP_SET_CHAIN, 'h011, 40'h0_0043_0043);
    wait_quiet(40);
    bist_start(started);
    tag = fe.send(OP_READ, 12'h011, '0, 0);
    cycles(2000);
    functional_release(core_cycle);
    jtag.go_idle();
    wait_answer(tag);
    wait_ready();
    jtag.shift_ir(IR_BIST_CTRL, ir);
    jtag.shift_dr(64'h0, 1, captured, updated);
    if (captured[0] != 0)
      fail("Test-Logic-Reset left BIST_CTRL set");
    expect_idcode_selected_after_reset();
  endtask

  // resets of each domain alone
  task automatic test_resets();
    int stale;
    bit [127:0] word;
    bit [31:0] value;
    bit [1:0] response;
    bit [63:0] captured;
    bit ignored;
    longint accepted;
    longint started;
    bit [7:0] tag;
    watchdog_cycles = 150000;
    ctx_latency_min = 20;
    ctx_latency_max = 150;
    wb_done_latency_max = 60;
    setup_traffic(16, 4, 6);
    traffic_events = 1;
    traffic_on = 1;
    reg_write(REG_MERGE, 32'h0018_0010);
    cycles(2500);

    // core reset with a fill, descriptor reads and write-dones still in flight
    stale = context_queues[0];
    traffic_on = 0;
    fe.auto_enable = 0;
    foreach (rings[id])
      rings[id].auto_post = 0;
    wait_answers();
    op(OP_INVALIDATE, stale, '0);
    tag = fe.send(OP_READ, 12'(stale), '0, 0);
    while (dma.outstanding(CTX_FILL, 12'(stale)) == 0)
      @(posedge core_clk);
    core_reset_begin();
    word = model.host_word(12'(stale));
    word[83:68] = word[83:68] ^ 16'h5A5A;
    model.host_context[stale] = word;
    cycles(6);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reg_expect(REG_OPS, '1, 32'h0);
    reg_expect(REG_MERGE, 32'h00FF_00FF, 32'h0018_0010);
    tag = fe.send(OP_READ, 12'(stale), '0, 0);
    core_reset_end();
    cycles(40);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    wait_answer(tag);
    wait_ready();

    // A second reset before the first FLUSH is answered: that response
    // comes back after the second reset and must not end the new wait.
    dma.flush_hold = 1;
    core_reset_begin();
    cycles(8);
    core_reset_end();
    while (!dma.context_flush_open)
      @(posedge core_clk);
    cycles(20);
    core_reset_begin();
    cycles(8);
    core_reset_end();
    while (!dma.context_flush_open)
      @(posedge core_clk);
    tag = fe.send(OP_READ, 12'(context_queues[2]), '0, 0);
    cycles(600);
    if (fe.answered[tag])
      fail("a miss was answered while the FLUSH response was still held");
    dma.flush_hold = 0;
    wait_answer(tag);
    wait_ready();

    // streams start again from fresh rings
    foreach (stream_queues[i]) begin
      init_queue(stream_queues[i], rings[stream_queues[i]].ring, i % 3 != 2);
      stream_habits(stream_queues[i]);
    end
    fe.auto_enable = 1;
    traffic_on = 1;
    cycles(2000);

    // register reset, with a read in the first cycle after it
    reg_write(REG_CTRL, 32'h3);
    cycles(300);
    @(posedge reg_clk);
    #(period_ns * 0.5);
    reg_rst_n = 0;
    model.register_reset();
    repeat (5)
      @(posedge reg_clk);
    axil.register_in_reset = 1;
    repeat (6)
      @(posedge reg_clk);
    axil.register_in_reset = 0;
    #(period_ns * 0.5);
    reg_rst_n = 1;
    axil.read(REG_CTRL, value, response, accepted);
    if (response != 0 || value[2:0] != 3'h7)
      fail($sformatf("CTRL reads %h after a register reset", value));
    reg_expect(REG_MERGE, 32'h00FF_00FF, MERGE_RESET);
    reg_expect(REG_PREFETCH, 32'h00FF_001F, PREFETCH_RESET);
    cycles(1500);

    // TAP reset in the middle of an instruction shift
    jtag.go_idle();
    jtag.step(1, 0, ignored);
    jtag.step(1, 0, ignored);
    jtag.step(0, 0, ignored);
    jtag.step(0, 0, ignored);
    jtag.step(0, 1, ignored, 1);
    jtag.step(0, 0, ignored, 1);
    #3.0;
    trst_n = 0;
    #45.0;
    trst_n = 1;
    jtag.step(0, 0, ignored);
    expect_idcode();
    cycles(1000);
    drain();

    // TAP reset ends a running memory test
    bist_start(started);
    tag = fe.send(OP_READ, 12'(context_queues[1]), '0, 0);
    cycles(3000);
    @(negedge tck);
    #3.0;
    trst_n = 0;
    functional_release(core_cycle);
    #45.0;
    trst_n = 1;
    wait_answer(tag);
    wait_ready();
    jtag.step(0, 0, ignored);
    expect_idcode();
  endtask

  // random back-pressure on every port
  task automatic test_backpressure();
    watchdog_cycles = 80000;
    setup_traffic(24, 6, 8);
    traffic_events = 1;
    traffic_percent = 50;
    ctx_latency_min = 4;
    ctx_latency_max = 60;
    fe_req_valid_percent = 70;
    fe_rsp_ready_percent = 35;
    fe_desc_ready_percent = 45;
    fe_cpl_valid_percent = 70;
    ntf_ready_percent = 35;
    ctx_req_ready_percent = 40;
    ctx_rsp_valid_percent = 60;
    pf_req_ready_percent = 45;
    pf_rsp_valid_percent = 70;
    wb_ready_percent = 35;
    wb_done_valid_percent = 50;
    traffic_on = 1;
    cycles(12000);
    drain();
    calm_ports();
  endtask

  // a random mix, with the habits drawn from the seed
  task automatic test_random();
    watchdog_cycles = 80000;
    setup_traffic(rng.range(8, 40), rng.range(2, 8), rng.range(2, 12));
    traffic_events = 1;
    traffic_percent = rng.range(20, 70);
    ctx_latency_min = rng.range(1, 20);
    ctx_latency_max = ctx_latency_min + rng.range(0, 100);
    ctx_reorder = rng.chance(80);
    pf_latency_min = rng.range(2, 30);
    pf_latency_max = pf_latency_min + rng.range(0, 20);
    wb_done_latency_min = rng.range(1, 30);
    wb_done_latency_max = wb_done_latency_min + rng.range(0, 150);
    fe_req_valid_percent = rng.range(40, 100);
    fe_rsp_ready_percent = rng.range(30, 100);
    fe_desc_ready_percent = rng.range(30, 100);
    fe_cpl_valid_percent = rng.range(40, 100);
    ntf_ready_percent = rng.range(30, 100);
    ctx_req_ready_percent = rng.range(30, 100);
    ctx_rsp_valid_percent = rng.range(40, 100);
    pf_req_ready_percent = rng.range(30, 100);
    pf_rsp_valid_percent = rng.range(40, 100);
    wb_ready_percent = rng.range(30, 100);
    wb_done_valid_percent = rng.range(40, 100);
    traffic_on = 1;
    for (int phase = 0; phase < 6; phase++) begin
      cycles(2000);
      case (rng.range(0, 3))
        0: reg_write(REG_MERGE, {8'h00, 8'(rng.range(0, 200)), 8'h00, 8'(rng.range(0, 64))});
        1: reg_write(REG_PREFETCH, {8'h00, 8'(rng.range(1, 128)), 8'h00, 8'(rng.range(0, 20))});
        2: reg_write(REG_CTRL, {29'h0, rng.chance(80), rng.chance(70), 1'b1});
        default: ;
      endcase
    end
    reg_write(REG_CTRL, CTRL_RESET);
    drain();
    calm_ports();
  endtask

  // completions offered on fe_cpl_ and not taken, while cpl_watch is set
  bit cpl_watch = 0;
  int cpl_refused = 0;

  always @(posedge core_clk)
    if (cpl_watch && fe_cpl_valid && !fe_cpl_ready)
      cpl_refused++;

  // Sustained workload at the throughput target: 16 in-order queues bound to
  // streams, one-descriptor chains with a completion each, and MERGE at its
  // reset value, so that the run timer closes runs of about eight.
  task automatic test_workload();
    bit [31:0] ops_start;
    bit [31:0] ops_end;
    bit [1:0] response;
    longint start_cycle;
    longint end_cycle;
    int descriptors;
    int completions;
    int used_writes;
    real op_cycles;
    real desc_cycles;
    real cpl_cycles;
    real merge_factor;
    int qid;
    watchdog_cycles = 60000;
    pf_latency_min = 24;
    pf_latency_max = 24;
    wb_done_latency_min = 10;
    wb_done_latency_max = 20;
    context_queues.delete();
    stream_queues.delete();
    for (int i = 0; i < 8; i++) begin
      context_queues.push_back('h6F0 + i);
      init_queue('h6F0 + i, 64, 0);
    end
    for (int i = 0; i < 16; i++) begin
      qid = 'h600 + i * 9;
      init_queue(qid, (i % 2 == 0) ? 64 : 1024, 1);
      rings[qid].auto_post = 1;
      rings[qid].chain_min = 1;
      rings[qid].chain_max = 1;
      rings[qid].post_percent = 100;
      rings[qid].full_percent = 100;
      rings[qid].complete_delay = 0;
      rings[qid].kick_interval = 200;
      stream_queues.push_back(qid);
    end
    fe.auto_enable = 1;
    traffic_hits = 1;
    cycles(2000);

    axil.read(REG_OPS, ops_start, response, start_cycle);
    $display("FIGURE workload_start_ns %0.1f", real'(start_cycle) * period_ns);
    completions = count_completions;
    used_writes = count_used_writes;
    cpl_refused = 0;
    cpl_watch = 1;
    cycles(6000);
    axil.read(REG_OPS, ops_end, response, end_cycle);
    cpl_watch = 0;
    $display("FIGURE workload_end_ns %0.1f", real'(end_cycle) * period_ns);
    completions = count_completions - completions;
    used_writes = count_used_writes - used_writes;
    descriptors = 0;
    foreach (fe.descriptor_transfers[i])
      if (fe.descriptor_transfers[i] >= start_cycle && fe.descriptor_transfers[i] < end_cycle)
        descriptors++;
    if (ops_end == ops_start || descriptors == 0 || completions == 0 || used_writes == 0)
      fail("the workload window saw no operations, descriptors, completions or used writes");
    op_cycles = real'(end_cycle - start_cycle) / real'(ops_end - ops_start);
    desc_cycles = real'(end_cycle - start_cycle) / real'(descriptors);
    cpl_cycles = real'(end_cycle - start_cycle) / real'(completions);
    merge_factor = real'(completions) / real'(used_writes);
    $display("FIGURE op_cycles %0.4f", op_cycles);
    $display("FIGURE desc_cycles %0.4f", desc_cycles);
    $display("workload: a completion every %0.4f cycles, %0.2f completions a run, fe_cpl_ready low under a waiting completion in %0d cycles",
             cpl_cycles, merge_factor, cpl_refused);
    if (merge_factor < 3.0)
      fail($sformatf("the workload merged %0.2f completions a run, fewer than three", merge_factor));
    if (cpl_refused != 0)
      fail($sformatf("fe_cpl_ready was low under a waiting completion in %0d of %0d cycles, at one completion a cycle from 16 bound in-order queues",
                     cpl_refused, end_cycle - start_cycle));
    // the goal reads the figure as printed, to four places
    if (desc_cycles >= 1.00005)
      fail($sformatf("the workload delivered a descriptor every %0.4f cycles, not every cycle", desc_cycles));

    // every descriptor is completed and written back
    drain();
    foreach (stream_queues[i])
      if (rings[stream_queues[i]].reclaimed != rings[stream_queues[i]].posted)
        fail($sformatf("queue %h: used writes cover %0d of %0d descriptors", stream_queues[i],
                       rings[stream_queues[i]].reclaimed, rings[stream_queues[i]].posted));

    workload_completions();
    wb_done_latency_min = 6;
    wb_done_latency_max = 20;
  endtask

  // One completion every cycle, round robin over 16 in-order queues whose
  // streams stay bound, so that each run collects eight completions and is
  // closed by its timer. The drivers keep their rings supplied, and each
  // queue holds about 25 received chains before the window opens.
  task automatic workload_completions();
    int queues[$];
    int turn;
    int offered;
    longint stop;
    bit [63:0] word;
    foreach (stream_queues[i]) begin
      queues.push_back('h610 + i * 9);
      init_queue(queues[$], 1024, 1);
      rings[queues[$]].auto_complete = 0;
      rings[queues[$]].auto_post = 1;
      rings[queues[$]].keep_ahead = 48;
      rings[queues[$]].kick_interval = 200;
    end
    cycles(400);

    turn = 0;
    offered = 0;
    cpl_refused = 0;
    cpl_watch = 1;
    stop = core_cycle + 2000;
    while (core_cycle < stop) begin
      @(posedge core_clk);
      for (int tries = 0; tries < queues.size(); tries++) begin
        turn = (turn + 1) % queues.size();
        if (rings[queues[turn]].completed(word)) begin
          fe.complete(word, 0);
          offered++;
          break;
        end
      end
    end
    cpl_watch = 0;
    $display("round-robin completions: %0d offered in 2000 cycles, fe_cpl_ready low under a waiting completion in %0d cycles",
             offered, cpl_refused);
    if (cpl_refused != 0)
      fail($sformatf("fe_cpl_ready was low under a waiting completion in %0d of 2000 cycles, with one completion a cycle round robin over 16 bound in-order queues",
                     cpl_refused));

    foreach (queues[i])
      rings[queues[i]].auto_post = 0;
    foreach (queues[i]) begin
      wait_delivered(queues[i], rings[queues[i]].posted);
      while (rings[queues[i]].completed(word))
        fe.complete(word, 0);
    end
    drain();
  endtask
