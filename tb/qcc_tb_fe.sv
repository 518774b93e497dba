// Front-end neighbour of the qcc testbench

module qcc_tb_fe (
  input  logic         clk,
  output logic         fe_req_valid,
  input  logic         fe_req_ready,
  output logic [63:0]  fe_req_data,
  input  logic         fe_rsp_valid,
  output logic         fe_rsp_ready,
  input  logic [11:0]  fe_rsp_qid,
  input  logic [7:0]   fe_rsp_tag,
  input  logic [1:0]   fe_rsp_status,
  input  logic [127:0] fe_rsp_data,
  input  logic         fe_desc_valid,
  output logic         fe_desc_ready,
  input  logic [11:0]  fe_desc_qid,
  input  logic [15:0]  fe_desc_slot,
  input  logic [127:0] fe_desc_data,
  output logic         fe_cpl_valid,
  input  logic         fe_cpl_ready,
  output logic [63:0]  fe_cpl_data,
  input  logic         ntf_valid,
  output logic         ntf_ready,
  input  logic [11:0]  ntf_qid
);
  import qcc_model_pkg::*;
  import qcc_tb_pkg::*;

  typedef struct {
    bit [3:0] op;
    bit [11:0] qid;
    bit [39:0] argument;
    bit [7:0] tag;
    bit isolated;
  } item_t;

  typedef struct {
    bit [63:0] word;
    longint due;
  } completion_item_t;

  item_t pending[$];
  completion_item_t completions[$];
  bit [7:0] next_tag = 0;
  int in_flight = 0;

  // An INIT or INVALIDATE waits in settling while a completion of its queue
  // is offered on fe_cpl_, with later requests of that queue behind it. The
  // queue's completions are held back from its send to its answer.
  item_t settling[$];
  int closing_sent[int];
  int closing_taken[int];
  int cpl_offered = 0;
  bit auto_enable = 0;
  int desc_budget = -1;

  longint sent_cycle[256];
  bit sent_isolated[256];
  bit answered[256];
  bit [127:0] answer[256];
  bit [1:0] answer_status[256];

  // cycles from the transfer of each request to the rise of its fe_rsp_valid
  int answer_latency[256];

  int latency_min = 1000;
  int latency_max = 0;

  // first edge at which the item now offered was seen
  longint response_since = -1;
  longint notify_since = -1;
  longint descriptor_transfers[$];
  bit sent_kick[256];
  bit [3:0] sent_op[256];
  bit repeat_kick[256];
  bit phase_seen[2];

  bit fe_req_sent = 0;
  bit fe_cpl_sent = 0;
  bit rsp_waiting = 0;
  bit [255:0] rsp_held = '0;
  bit desc_held_back = 0;
  bit [255:0] desc_held = '0;
  bit ntf_waiting = 0;
  bit [255:0] ntf_held = '0;

  initial begin
    fe_req_valid = 0;
    fe_req_data = '0;
    fe_rsp_ready = 0;
    fe_desc_ready = 0;
    fe_cpl_valid = 0;
    fe_cpl_data = '0;
    ntf_ready = 0;
    for (int i = 0; i < 256; i++) begin
      sent_cycle[i] = 0;
      sent_isolated[i] = 0;
      answered[i] = 1;
      answer[i] = '0;
      answer_status[i] = '0;
      answer_latency[i] = 0;
      sent_kick[i] = 0;
      repeat_kick[i] = 0;
    end
    phase_seen[0] = 0;
    phase_seen[1] = 0;
  end

  function automatic bit [7:0] send(bit [3:0] op, bit [11:0] qid, bit [39:0] argument, bit isolated);
    item_t item;

    // A request that waits to settle keeps its tag while later sends go
    // round the 256 tags, so those skip every tag still in use.
    for (int tries = 0; tries < 256 && tag_in_use(next_tag); tries++)
      next_tag++;

    item.op = op;
    item.qid = qid;
    item.argument = argument;
    item.tag = next_tag;
    item.isolated = isolated;
    answered[next_tag] = 0;
    sent_kick[next_tag] = 0;
    sent_op[next_tag] = op;
    repeat_kick[next_tag] = 0;
    next_tag++;
    if (closes(op))
      count_up(closing_sent, qid);
    if ((closes(op) && queue_busy(qid)) || waits_behind(qid))
      settling.push_back(item);
    else
      pending.push_back(item);
    return item.tag;
  endfunction

  function automatic bit tag_in_use(bit [7:0] tag);
    if (!answered[tag])
      return 1;
    foreach (pending[i])
      if (pending[i].tag == tag)
        return 1;
    foreach (settling[i])
      if (settling[i].tag == tag)
        return 1;
    return 0;
  endfunction

  function automatic bit closes(bit [3:0] op);
    return op == OP_INIT || op == OP_INVALIDATE;
  endfunction

  function automatic bit queue_busy(bit [11:0] qid);
    return fe_cpl_valid && fe_cpl_data[11:0] == qid;
  endfunction

  function automatic bit waits_behind(bit [11:0] qid);
    foreach (settling[i])
      if (settling[i].qid == qid)
        return 1;
    return 0;
  endfunction

  function automatic bit held(bit [11:0] qid);
    return closing_sent.exists(int'(qid)) && closing_sent[int'(qid)] > 0;
  endfunction

  function automatic void count_up(ref int count[int], input bit [11:0] qid);
    count[int'(qid)] = count.exists(int'(qid)) ? count[int'(qid)] + 1 : 1;
  endfunction

  function automatic void count_down(ref int count[int], input bit [11:0] qid);
    if (count.exists(int'(qid)) && count[int'(qid)] > 0)
      count[int'(qid)]--;
  endfunction

  // requests whose queue has settled go on, in order for each queue
  function automatic void settle();
    item_t waiting[$];
    bit blocked[int];
    foreach (settling[i])
      if (blocked.exists(int'(settling[i].qid)) || (closes(settling[i].op) && queue_busy(settling[i].qid))) begin
        blocked[int'(settling[i].qid)] = 1;
        waiting.push_back(settling[i]);
      end else begin
        pending.push_back(settling[i]);
      end
    settling = waiting;
  endfunction

  // oldest completion due whose queue has no INIT or INVALIDATE on the way
  function automatic int next_completion();
    foreach (completions[i]) begin
      if (completions[i].due > core_cycle)
        return -1;
      if (!held(completions[i].word[11:0]))
        return i;
    end
    return -1;
  endfunction

  function automatic void complete(bit [63:0] word, int delay);
    completion_item_t item;
    item.word = word;
    item.due = core_cycle + delay;
    if (completions.size() > 0 && completions[$].due > item.due)
      item.due = completions[$].due;
    completions.push_back(item);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && settling.size() == 0 && in_flight == 0 && completions.size() == 0;
  endfunction

  // A core reset loses what the block held; requests not yet taken stay offered.
  function automatic void core_reset();
    in_flight = 0;
    completions.delete();
    cpl_offered = 0;
    closing_taken.delete();
    closing_sent.delete();
    foreach (pending[i])
      if (closes(pending[i].op))
        count_up(closing_sent, pending[i].qid);
    foreach (settling[i])
      if (closes(settling[i].op))
        count_up(closing_sent, settling[i].qid);
    for (int i = 0; i < 256; i++)
      answered[i] = 1;
    response_since = -1;
    notify_since = -1;
    rsp_waiting = 0;
    desc_held_back = 0;
    ntf_waiting = 0;
    desc_clear();
    foreach (rings[id])
      rings[id].kick_in_flight = 0;
  endfunction

  function automatic void check_held(string port, bit valid, bit ready, bit was_waiting, bit [255:0] payload, bit [255:0] held);
    if (core_in_reset)
      return;
    if (was_waiting && !valid)
      fail($sformatf("%s valid fell before its transfer", port));
    else if (was_waiting && payload != held)
      fail($sformatf("%s payload changed while waiting for ready", port));
  endfunction

  // drive on the falling edge
  always @(negedge clk) begin
    int next;
    if (!fe_req_valid || fe_req_sent) begin
      if (pending.size() > 0 && rng.chance(fe_req_valid_percent)) begin
        fe_req_valid <= 1;
        fe_req_data <= {pending[0].argument, pending[0].tag, pending[0].qid, pending[0].op};
      end else begin
        fe_req_valid <= 0;
      end
    end
    fe_rsp_ready <= !core_in_reset && rng.chance(fe_rsp_ready_percent);
    fe_desc_ready <= !core_in_reset && !fe_desc_hold && desc_budget != 0 && rng.chance(fe_desc_ready_percent);
    ntf_ready <= !core_in_reset && rng.chance(ntf_ready_percent);
    if (!fe_cpl_valid || fe_cpl_sent) begin
      next = next_completion();
      if (next >= 0 && rng.chance(fe_cpl_valid_percent)) begin
        fe_cpl_valid <= 1;
        fe_cpl_data <= completions[next].word;
        cpl_offered = next;
      end else begin
        fe_cpl_valid <= 0;
      end
    end
  end

  // observe on the rising edge
  always @(posedge clk) begin
    bit [7:0] tag;
    bit [7:0] kick_tag;
    int latency;
    bit [63:0] word;

    // a valid offered before or during a reset starts no wait
    if (core_in_reset) begin
      response_since = -1;
      notify_since = -1;
    end

    fe_req_sent <= 0;
    // taken just as a reset began: lost with it
    if (fe_req_valid && fe_req_ready && core_in_reset) begin
      answered[fe_req_data[23:16]] = 1;
      if (closes(fe_req_data[3:0]))
        count_down(closing_sent, fe_req_data[15:4]);
      void'(pending.pop_front());
      fe_req_sent <= 1;
    end else if (fe_req_valid && fe_req_ready) begin
      tag = fe_req_data[23:16];
      if (closes(fe_req_data[3:0])) begin
        if (fe_cpl_valid && fe_cpl_data[11:0] == fe_req_data[15:4])
          fail($sformatf("op %0d on queue %h sent while a completion of the queue is offered", fe_req_data[3:0], fe_req_data[15:4]));
        count_up(closing_taken, fe_req_data[15:4]);
      end
      model.request(fe_req_data[15:4], fe_req_data[3:0], tag, fe_req_data[63:24]);
      sent_cycle[tag] = core_cycle;
      sent_isolated[tag] = pending[0].isolated;
      void'(pending.pop_front());
      in_flight++;
      fe_req_sent <= 1;
    end

    // Notifications go first, so that one transferred on the edge of an INIT
    // or INVALIDATE answer counts before it.
    check_held("ntf", ntf_valid, ntf_ready, ntf_waiting, 256'(ntf_qid), ntf_held);
    if (ntf_valid && notify_since < 0)
      notify_since = core_cycle;
    ntf_waiting = ntf_valid && !ntf_ready;
    ntf_held = 256'(ntf_qid);
    if (ntf_valid && ntf_ready) begin
      model.notification(ntf_qid, notify_since);
      count_notifications++;
      notify_since = -1;
    end

    // responses
    check_held("fe_rsp", fe_rsp_valid, fe_rsp_ready, rsp_waiting,
               256'({fe_rsp_qid, fe_rsp_tag, fe_rsp_status, fe_rsp_data}), rsp_held);
    if (fe_rsp_valid && response_since < 0)
      response_since = core_cycle;
    rsp_waiting = fe_rsp_valid && !fe_rsp_ready;
    rsp_held = 256'({fe_rsp_qid, fe_rsp_tag, fe_rsp_status, fe_rsp_data});
    if (fe_rsp_valid && fe_rsp_ready) begin
      tag = fe_rsp_tag;
      model.response(fe_rsp_qid, tag, fe_rsp_status, fe_rsp_data);
      latency = int'(response_since - sent_cycle[tag]) - 1;
      answer_latency[tag] = latency;
      if (sent_isolated[tag]) begin
        if (latency < HIT_LATENCY_MIN || latency > HIT_LATENCY_LIMIT)
          fail($sformatf("uncontended hit on queue %h (tag %h) raised fe_rsp_valid %0d cycles after its transfer", fe_rsp_qid, tag, latency));
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        phase_seen[sent_cycle[tag][0]] = 1;
      end
      answered[tag] = 1;
      answer[tag] = fe_rsp_data;
      answer_status[tag] = fe_rsp_status;
      in_flight--;
      if (closes(sent_op[tag])) begin
        count_down(closing_sent, fe_rsp_qid);
        count_down(closing_taken, fe_rsp_qid);
      end
      response_since = -1;
      if (fe_rsp_status == ST_RETRY)
        count_refused++;
      if (rings.exists(int'(fe_rsp_qid))) begin
        if (sent_op[tag] == OP_KICK && rings[int'(fe_rsp_qid)].first_kick_answer < 0)
          rings[int'(fe_rsp_qid)].first_kick_answer = core_cycle;

        // A refused INIT or INVALIDATE ends the prefetch service of its
        // queue, so its driver kicks again, even after it has stopped
        // posting. Without the automatic drivers the KICK goes out at once
        // and is repeated while the release refuses it.
        if ((sent_op[tag] == OP_INIT || sent_op[tag] == OP_INVALIDATE || repeat_kick[tag])
            && fe_rsp_status == ST_RETRY && rings[int'(fe_rsp_qid)].kick_on_refusal) begin
          if (auto_enable) begin
            rings[int'(fe_rsp_qid)].kick_wanted = 1;
            rings[int'(fe_rsp_qid)].kick_refused = 1;
          end else begin
            kick_tag = send(OP_KICK, fe_rsp_qid, '0, 0);
            repeat_kick[kick_tag] = 1;
          end
        end
      end

      // an automatic KICK is repeated until it binds
      if (sent_kick[tag] && rings.exists(int'(fe_rsp_qid))) begin
        rings[int'(fe_rsp_qid)].kick_in_flight = 0;
        if (fe_rsp_status == ST_RETRY) begin
          rings[int'(fe_rsp_qid)].kick_wanted = 1;
          rings[int'(fe_rsp_qid)].kick_not_before = core_cycle + 40;
        end else begin
          rings[int'(fe_rsp_qid)].kick_refused = 0;
        end
      end
    end

    // descriptors
    check_held("fe_desc", fe_desc_valid, fe_desc_ready, desc_held_back, 256'({fe_desc_qid, fe_desc_slot, fe_desc_data}), desc_held);
    if (fe_desc_valid && !desc_held_back && !core_in_reset)
      desc_shown(int'(fe_desc_qid));
    desc_held_back = fe_desc_valid && !fe_desc_ready;
    desc_held = 256'({fe_desc_qid, fe_desc_slot, fe_desc_data});
    if (fe_desc_valid && fe_desc_ready) begin
      desc_taken(int'(fe_desc_qid));
      model.descriptor(fe_desc_qid, fe_desc_slot, fe_desc_data);
      count_descriptors++;
      if (desc_budget > 0)
        desc_budget--;
      descriptor_transfers.push_back(core_cycle);
      if (!rings.exists(int'(fe_desc_qid))) begin
        fail($sformatf("descriptor for queue %h, which has no driver", fe_desc_qid));
      end else begin
        rings[int'(fe_desc_qid)].delivered++;
        rings[int'(fe_desc_qid)].last_delivery = core_cycle;
        if (rings[int'(fe_desc_qid)].auto_complete)
          while (rings[int'(fe_desc_qid)].completed(word))
            complete(word, rng.range(0, rings[int'(fe_desc_qid)].complete_delay));
      end
    end

    // completions
    fe_cpl_sent <= 0;
    if (fe_cpl_valid && fe_cpl_ready) begin
      if (!core_in_reset) begin
        if (closing_taken.exists(int'(fe_cpl_data[11:0])) && closing_taken[int'(fe_cpl_data[11:0])] > 0)
          fail($sformatf("completion of queue %h sent while an INIT or INVALIDATE of the queue is in flight", fe_cpl_data[11:0]));
        model.completion(fe_cpl_data);
        count_completions++;
      end
      if (cpl_offered < completions.size())
        completions.delete(cpl_offered);
      fe_cpl_sent <= 1;
    end

    if (settling.size() > 0)
      settle();
  end

  // automatic drivers: post when the ring has room, kick after posting
  always @(posedge clk) begin
    bit [7:0] tag;
    qcc_ring ring;
    if (auto_enable)
      foreach (rings[id]) begin
        ring = rings[id];
        if (ring.auto_post && ring.keep_ahead > 0) begin
          if (ring.posted - ring.delivered < ring.keep_ahead)
            void'(ring.post_chain(1));
        end else if (ring.auto_post && (ring.post_limit < 0 || ring.posted < ring.post_limit) && rng.chance(ring.post_percent)) begin
          void'(ring.post_chain(rng.range(ring.chain_min, ring.chain_max)));
        end
        if ((ring.auto_post || ring.kick_refused) && ring.kick_wanted && !ring.kick_in_flight && core_cycle >= ring.kick_not_before) begin
          tag = send(OP_KICK, ring.qid, '0, 0);
          sent_kick[tag] = 1;
          ring.kick_wanted = 0;
          ring.kick_in_flight = 1;
          ring.kick_not_before = core_cycle + ring.kick_interval;
        end
      end
  end

endmodule
