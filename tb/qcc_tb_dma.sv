// DMA engine and host memory of the qcc testbench

module qcc_tb_dma (
  input  logic         clk,
  input  logic         dma_ctx_req_valid,
  output logic         dma_ctx_req_ready,
  input  logic [1:0]   dma_ctx_req_op,
  input  logic [11:0]  dma_ctx_req_qid,
  input  logic [127:0] dma_ctx_req_data,
  output logic         dma_ctx_rsp_valid,
  input  logic         dma_ctx_rsp_ready,
  output logic [1:0]   dma_ctx_rsp_op,
  output logic [11:0]  dma_ctx_rsp_qid,
  output logic [127:0] dma_ctx_rsp_data,
  input  logic         dma_pf_req_valid,
  output logic         dma_pf_req_ready,
  input  logic [11:0]  dma_pf_req_qid,
  input  logic [14:0]  dma_pf_req_slot,
  input  logic [4:0]   dma_pf_req_count,
  input  logic         dma_pf_req_flush,
  output logic         dma_pf_rsp_valid,
  input  logic         dma_pf_rsp_ready,
  output logic [127:0] dma_pf_rsp_data,
  output logic         dma_pf_rsp_last,
  output logic         dma_pf_rsp_flush,
  input  logic         dma_wb_valid,
  output logic         dma_wb_ready,
  input  logic [11:0]  dma_wb_qid,
  input  logic [14:0]  dma_wb_slot,
  input  logic [127:0] dma_wb_data,
  input  logic         dma_wb_flush,
  output logic         dma_wb_done_valid,
  input  logic         dma_wb_done_ready,
  output logic         dma_wb_done_flush
);
  import qcc_model_pkg::*;
  import qcc_tb_pkg::*;

  typedef struct {
    bit [1:0] op;
    bit [11:0] qid;
    bit [127:0] data;
    longint due;
    int epoch;
  } context_entry_t;

  typedef struct {
    bit [11:0] qid;
    bit [14:0] slot;
    int count;
    bit flush;
    longint due;
    int beat;
    int accepted;
    bit dead;
    longint taken;
    int epoch;
  } read_t;

  typedef struct {
    bit [11:0] qid;
    bit flush;
    longint due;
    int epoch;
  } done_t;

  context_entry_t context_waiting[$];
  context_entry_t context_offered;
  bit context_offering = 0;
  read_t reads[$];
  done_t dones[$];

  // After a core reset each port owes a flush marker and then stays silent
  // until the marker's response is back.
  bit context_flush_due = 0;
  bit read_flush_due = 0;
  bit write_flush_due = 0;
  bit context_flush_open = 0;
  bit read_flush_open = 0;
  bit write_flush_open = 0;
  bit flush_hold = 0;              // holds the FLUSH response of the current reset
  int flush_token = -1;
  longint descriptor_requests = 0;
  int read_span_most = 0;
  bit read_queues[int];

  // reads ended for each queue, and the descriptors the last one accepted
  int reads_ended[int];
  int read_found[int];
  bit [11:0] evicted[$];

  // EVENT reads in flight
  int event_reads_open = 0;
  int event_reads_most = 0;

  // EVENT responses of these queues wait
  bit event_held[int];

  // wait of each write-done from dma_wb_done_valid to its transfer
  longint done_since = -1;
  int done_wait_longest[int];

  // Stretches of dma_wb_done_ready low, measured while done_timing is set
  // and ntf_ready is held high. No write-done waits for an EVENT response,
  // so the longest stretch over the limit is kept for the run to judge.
  bit done_timing = 0;
  int done_low = 0;
  int done_low_excess = 0;
  longint done_low_excess_at = 0;

  bit ctx_rsp_sent = 0;
  bit pf_rsp_sent = 0;
  bit done_sent = 0;

  // first edge at which the request now offered was seen
  longint ctx_since = -1;
  longint pf_since = -1;

  bit ctx_waiting = 0;
  bit [255:0] ctx_held = '0;
  bit pf_waiting = 0;
  bit [255:0] pf_held = '0;
  bit wb_waiting = 0;
  bit [255:0] wb_held = '0;

  initial begin
    dma_ctx_req_ready = 0;
    dma_ctx_rsp_valid = 0;
    dma_ctx_rsp_op = '0;
    dma_ctx_rsp_qid = '0;
    dma_ctx_rsp_data = '0;
    dma_pf_req_ready = 0;
    dma_pf_rsp_valid = 0;
    dma_pf_rsp_data = '0;
    dma_pf_rsp_last = 0;
    dma_pf_rsp_flush = 0;
    dma_wb_ready = 0;
    dma_wb_done_valid = 0;
    dma_wb_done_flush = 0;
  end

  function automatic void core_reset();
    context_flush_due = 1;
    read_flush_due = 1;
    write_flush_due = 1;
    context_flush_open = 0;
    read_flush_open = 0;
    write_flush_open = 0;
    ctx_waiting = 0;
    pf_waiting = 0;
    wb_waiting = 0;
    event_reads_open = 0;
    done_since = -1;
    done_low = 0;
  endfunction

  function automatic bit idle();
    return context_waiting.size() == 0 && !context_offering && reads.size() == 0 && dones.size() == 0;
  endfunction

  function automatic bit flushes_done();
    return !context_flush_due && !read_flush_due && !write_flush_due
           && !context_flush_open && !read_flush_open && !write_flush_open;
  endfunction

  function automatic int outstanding(bit [1:0] op, bit [11:0] qid);
    int found;
    found = 0;
    foreach (context_waiting[i])
      if (context_waiting[i].epoch == epoch && context_waiting[i].op == op && context_waiting[i].qid == qid)
        found++;
    if (context_offering && context_offered.epoch == epoch && context_offered.op == op && context_offered.qid == qid)
      found++;
    return found;
  endfunction

  function automatic void check_held(string port, bit valid, bit was_waiting, bit [255:0] payload, bit [255:0] held);
    if (core_in_reset)
      return;
    if (was_waiting && !valid)
      fail($sformatf("%s valid fell before its transfer", port));
    else if (was_waiting && payload != held)
      fail($sformatf("%s payload changed while waiting for ready", port));
  endfunction

  function automatic void flush_marker(string port, bit is_flush, ref bit due, ref bit open);
    if (due && !is_flush)
      fail($sformatf("%s carried a request after a core reset before its flush marker", port));
    else if (!due && is_flush)
      fail($sformatf("%s carried a flush marker without a core reset", port));
    else if (open && !is_flush)
      fail($sformatf("%s carried a request before the response to its flush marker", port));
    if (is_flush)
      open = 1;
    due = 0;
  endfunction

  // context requests
  function automatic void take_context_request();
    context_entry_t entry;
    entry.op = dma_ctx_req_op;
    entry.qid = dma_ctx_req_qid;
    entry.data = '0;
    entry.due = core_cycle + rng.range(ctx_latency_min, ctx_latency_max);
    entry.epoch = epoch;
    trace(dma_ctx_req_qid, $sformatf("context request op %0d", dma_ctx_req_op));
    flush_marker("dma_ctx_req", dma_ctx_req_op == CTX_FLUSH, context_flush_due, context_flush_open);
    if (dma_ctx_req_op == CTX_FLUSH) begin
      // the token counts FLUSH requests and survives a core reset alone
      if (flush_token >= 0 && int'(dma_ctx_req_qid) != (flush_token + 1) % 4096)
        fail($sformatf("FLUSH token %0d follows token %0d", dma_ctx_req_qid, flush_token));
      flush_token = int'(dma_ctx_req_qid);
    end
    if (dma_ctx_req_op != CTX_EVICT && dma_ctx_req_data != 0)
      fail($sformatf("dma_ctx_req op %0d for queue %h carries non-zero data", dma_ctx_req_op, dma_ctx_req_qid));
    case (dma_ctx_req_op)
      CTX_FILL: begin
        if (outstanding(CTX_FILL, dma_ctx_req_qid) != 0)
          fail($sformatf("second FILL for queue %h while one is outstanding", dma_ctx_req_qid));
        if (outstanding(CTX_EVICT, dma_ctx_req_qid) != 0)
          fail($sformatf("FILL for queue %h before the response to its EVICT", dma_ctx_req_qid));
        entry.data = model.host_word(dma_ctx_req_qid);
        count_fills++;
      end
      CTX_EVICT: begin
        if (outstanding(CTX_EVICT, dma_ctx_req_qid) != 0)
          fail($sformatf("second EVICT for queue %h while one is outstanding", dma_ctx_req_qid));
        model.evict(dma_ctx_req_qid, dma_ctx_req_data);
        evicted.push_back(dma_ctx_req_qid);
        count_evictions++;
      end
      CTX_EVENT: begin
        if (outstanding(CTX_EVENT, dma_ctx_req_qid) != 0)
          fail($sformatf("second EVENT read for queue %h while one is outstanding", dma_ctx_req_qid));
        model.event_request(dma_ctx_req_qid, ctx_since);
        count_event_reads++;
        event_reads_open++;
        if (event_reads_open > event_reads_most)
          event_reads_most = event_reads_open;
        if (event_reads_open > EVENT_ENTRIES)
          fail($sformatf("%0d EVENT reads outstanding at once, more than the %0d event entries", event_reads_open, EVENT_ENTRIES));
        if (event_latency_max > 0)
          entry.due = core_cycle + rng.range(event_latency_min, event_latency_max);
      end
      default: ;
    endcase
    context_waiting.push_back(entry);
  endfunction

  // Responses go out of order, but a FLUSH answers after all that came
  // before it, and nothing sent after a FLUSH answers ahead of it.
  function automatic int pick_context_response();
    int choices[$];
    for (int i = 0; i < context_waiting.size(); i++) begin
      if (context_waiting[i].op == CTX_FLUSH) begin
        if (i == 0 && context_waiting[i].due <= core_cycle && !(flush_hold && context_waiting[i].epoch == epoch))
          choices.push_back(i);
        break;
      end
      if (context_waiting[i].due <= core_cycle && !ctx_hold
          && !(context_waiting[i].op == CTX_EVENT && event_held.exists(int'(context_waiting[i].qid))))
        choices.push_back(i);
      if (!ctx_reorder)
        break;
    end
    if (choices.size() == 0)
      return -1;
    return choices[rng.range(0, choices.size() - 1)];
  endfunction

  // descriptor reads
  function automatic void take_read_request();
    read_t read;
    read.qid = dma_pf_req_qid;
    read.slot = dma_pf_req_slot;
    read.count = int'(dma_pf_req_count);
    read.flush = dma_pf_req_flush;
    read.due = core_cycle + rng.range(pf_latency_min, pf_latency_max);
    read.beat = 0;
    read.accepted = 0;
    read.dead = 0;
    read.taken = core_cycle;
    read.epoch = epoch;
    flush_marker("dma_pf_req", dma_pf_req_flush, read_flush_due, read_flush_open);
    if (dma_pf_req_flush) begin
      if (dma_pf_req_qid != 0 || dma_pf_req_slot != 0 || dma_pf_req_count != 0)
        fail("dma_pf_req flush marker with non-zero fields");
    end else begin
      model.prefetch_request(dma_pf_req_qid, dma_pf_req_slot, dma_pf_req_count, pf_since);
      descriptor_requests++;
      read_queues[int'(dma_pf_req_qid)] = 1;
    end
    reads.push_back(read);
  endfunction

  // used writes
  function automatic void take_used_write();
    done_t done;
    done.qid = dma_wb_qid;
    done.flush = dma_wb_flush;
    done.due = core_cycle + rng.range(wb_done_latency_min, wb_done_latency_max);
    done.epoch = epoch;
    flush_marker("dma_wb", dma_wb_flush, write_flush_due, write_flush_open);
    if (dma_wb_flush) begin
      if (dma_wb_qid != 0 || dma_wb_slot != 0 || dma_wb_data != 0)
        fail("dma_wb flush marker with non-zero fields");
    end else begin
      void'(model.used_write(dma_wb_qid, dma_wb_slot, dma_wb_data));
      ring_memory[ring_key(dma_wb_qid, dma_wb_slot)] = dma_wb_data;
      count_used_writes++;
    end
    dones.push_back(done);
  endfunction

  // drive on the falling edge
  always @(negedge clk) begin
    int index;
    dma_ctx_req_ready <= !core_in_reset && rng.chance(ctx_req_ready_percent);
    dma_pf_req_ready <= !core_in_reset && rng.chance(pf_req_ready_percent);
    dma_wb_ready <= !core_in_reset && rng.chance(wb_ready_percent);

    if (!dma_ctx_rsp_valid || ctx_rsp_sent) begin
      dma_ctx_rsp_valid <= 0;
      context_offering = 0;
      index = pick_context_response();
      if (index >= 0 && rng.chance(ctx_rsp_valid_percent)) begin
        context_offered = context_waiting[index];
        context_waiting.delete(index);
        context_offering = 1;
        dma_ctx_rsp_valid <= 1;
        dma_ctx_rsp_op <= context_offered.op;
        dma_ctx_rsp_qid <= context_offered.qid;
        case (context_offered.op)
          CTX_FILL: dma_ctx_rsp_data <= context_offered.data;
          CTX_EVENT: dma_ctx_rsp_data <= 128'(model.driver_word(context_offered.qid));
          default: dma_ctx_rsp_data <= {rng.next(), rng.next(), rng.next(), rng.next()};
        endcase
      end
    end

    if (!dma_pf_rsp_valid || pf_rsp_sent) begin
      dma_pf_rsp_valid <= 0;
      if (reads.size() > 0 && reads[0].due <= core_cycle && rng.chance(pf_rsp_valid_percent)) begin
        dma_pf_rsp_valid <= 1;
        dma_pf_rsp_flush <= reads[0].flush;
        if (reads[0].flush) begin
          dma_pf_rsp_data <= '0;
          dma_pf_rsp_last <= 1;
        end else begin
          dma_pf_rsp_data <= ring_read(reads[0].qid, 15'(int'(reads[0].slot) + reads[0].beat));
          dma_pf_rsp_last <= (reads[0].beat == reads[0].count - 1);
        end
      end
    end

    if (!dma_wb_done_valid || done_sent) begin
      dma_wb_done_valid <= 0;
      if (dones.size() > 0 && dones[0].due <= core_cycle && rng.chance(wb_done_valid_percent)) begin
        dma_wb_done_valid <= 1;
        dma_wb_done_flush <= dones[0].flush;
      end
    end
  end

  // observe on the rising edge
  always @(posedge clk) begin
    done_t done;
    int count;

    check_held("dma_ctx_req", dma_ctx_req_valid, ctx_waiting, 256'({dma_ctx_req_op, dma_ctx_req_qid, dma_ctx_req_data}), ctx_held);
    if (dma_ctx_req_valid && !ctx_waiting)
      ctx_since = core_cycle;
    ctx_waiting = dma_ctx_req_valid && !dma_ctx_req_ready;
    ctx_held = 256'({dma_ctx_req_op, dma_ctx_req_qid, dma_ctx_req_data});
    if (dma_ctx_req_valid && dma_ctx_req_ready)
      take_context_request();

    check_held("dma_pf_req", dma_pf_req_valid, pf_waiting,
               256'({dma_pf_req_qid, dma_pf_req_slot, dma_pf_req_count, dma_pf_req_flush}), pf_held);
    if (dma_pf_req_valid && !pf_waiting)
      pf_since = core_cycle;
    pf_waiting = dma_pf_req_valid && !dma_pf_req_ready;
    pf_held = 256'({dma_pf_req_qid, dma_pf_req_slot, dma_pf_req_count, dma_pf_req_flush});
    if (dma_pf_req_valid && dma_pf_req_ready)
      take_read_request();

    check_held("dma_wb", dma_wb_valid, wb_waiting, 256'({dma_wb_qid, dma_wb_slot, dma_wb_data, dma_wb_flush}), wb_held);
    wb_waiting = dma_wb_valid && !dma_wb_ready;
    wb_held = 256'({dma_wb_qid, dma_wb_slot, dma_wb_data, dma_wb_flush});
    if (dma_wb_valid && dma_wb_ready)
      take_used_write();

    ctx_rsp_sent <= 0;
    if (dma_ctx_rsp_valid && dma_ctx_rsp_ready) begin
      ctx_rsp_sent <= 1;
      trace(context_offered.qid, $sformatf("context response op %0d%s", context_offered.op, (context_offered.epoch == epoch) ? "" : ", stale"));
      if (context_offered.epoch == epoch)
        case (context_offered.op)
          CTX_FILL: model.fill_data(context_offered.qid, context_offered.data);
          CTX_EVENT: begin
            model.event_data(context_offered.qid, dma_ctx_rsp_data[17:0]);
            event_reads_open--;
          end
          CTX_FLUSH: context_flush_open = 0;
          default: ;
        endcase
    end

    pf_rsp_sent <= 0;
    if (dma_pf_rsp_valid && dma_pf_rsp_ready) begin
      pf_rsp_sent <= 1;
      if (!reads[0].flush && reads[0].epoch == epoch && !core_in_reset) begin
        if (reads[0].dead || !desc_beat(int'(reads[0].qid), dma_pf_rsp_data))
          reads[0].dead = 1;
        else
          reads[0].accepted++;
        if (dma_pf_rsp_last) begin
          if (core_cycle - reads[0].taken > read_span_most)
            read_span_most = int'(core_cycle - reads[0].taken);
          reads_ended[int'(reads[0].qid)] = reads_ended.exists(int'(reads[0].qid)) ? reads_ended[int'(reads[0].qid)] + 1 : 1;
          read_found[int'(reads[0].qid)] = reads[0].accepted;
        end
      end
      reads[0].beat++;
      if (reads[0].flush || reads[0].beat == reads[0].count) begin
        // Flush beats carry no token, so an older one also ends the wait.
        if (reads[0].flush && !core_in_reset)
          read_flush_open = 0;
        void'(reads.pop_front());
      end
    end

    if (dma_wb_done_valid && done_since < 0 && !core_in_reset)
      done_since = core_cycle;

    if (done_timing && !core_in_reset && !write_flush_open && !dma_wb_done_ready) begin
      done_low++;
      if (done_low > DONE_READY_LOW_MOST && ntf_ready_percent == 100 && done_low > done_low_excess) begin
        done_low_excess = done_low;
        done_low_excess_at = core_cycle;
      end
    end else begin
      done_low = 0;
    end

    done_sent <= 0;
    if (dma_wb_done_valid && dma_wb_done_ready) begin
      done_sent <= 1;
      done = dones.pop_front();
      if (done_since >= 0 && !done.flush && done.epoch == epoch)
        if (!done_wait_longest.exists(int'(done.qid)) || core_cycle - done_since > done_wait_longest[int'(done.qid)])
          done_wait_longest[int'(done.qid)] = int'(core_cycle - done_since);
      done_since = -1;
      if (done.flush) begin
        if (!core_in_reset)
          write_flush_open = 0;
      end else if (done.epoch == epoch) begin
        count = model.write_done(done.qid);
        if (rings.exists(int'(done.qid)))
          rings[int'(done.qid)].reclaimed += count;
      end
    end
  end

endmodule
