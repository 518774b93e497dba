// Self-checking testbench of qcc
//
// runs
//   +test=hits
//   +test=misses
//   +test=ring
//   +test=prefetch
//   +test=notify
//   +test=regs
//   +test=bist
//   +test=resets
//   +test=backpressure
//   +test=workload
//   +seed=N

module qcc_tb;
  import qcc_model_pkg::*;
  import qcc_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.176;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic tck = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic trst_n = 0;

  logic         fe_req_valid;
  logic         fe_req_ready;
  logic [63:0]  fe_req_data;
  logic         fe_rsp_valid;
  logic         fe_rsp_ready;
  logic [11:0]  fe_rsp_qid;
  logic [7:0]   fe_rsp_tag;
  logic [1:0]   fe_rsp_status;
  logic [127:0] fe_rsp_data;
  logic         fe_desc_valid;
  logic         fe_desc_ready;
  logic [11:0]  fe_desc_qid;
  logic [15:0]  fe_desc_slot;
  logic [127:0] fe_desc_data;
  logic         fe_cpl_valid;
  logic         fe_cpl_ready;
  logic [63:0]  fe_cpl_data;
  logic         ntf_valid;
  logic         ntf_ready;
  logic [11:0]  ntf_qid;
  logic         dma_ctx_req_valid;
  logic         dma_ctx_req_ready;
  logic [1:0]   dma_ctx_req_op;
  logic [11:0]  dma_ctx_req_qid;
  logic [127:0] dma_ctx_req_data;
  logic         dma_ctx_rsp_valid;
  logic         dma_ctx_rsp_ready;
  logic [1:0]   dma_ctx_rsp_op;
  logic [11:0]  dma_ctx_rsp_qid;
  logic [127:0] dma_ctx_rsp_data;
  logic         dma_pf_req_valid;
  logic         dma_pf_req_ready;
  logic [11:0]  dma_pf_req_qid;
  logic [14:0]  dma_pf_req_slot;
  logic [4:0]   dma_pf_req_count;
  logic         dma_pf_req_flush;
  logic         dma_pf_rsp_valid;
  logic         dma_pf_rsp_ready;
  logic [127:0] dma_pf_rsp_data;
  logic         dma_pf_rsp_last;
  logic         dma_pf_rsp_flush;
  logic         dma_wb_valid;
  logic         dma_wb_ready;
  logic [11:0]  dma_wb_qid;
  logic [14:0]  dma_wb_slot;
  logic [127:0] dma_wb_data;
  logic         dma_wb_flush;
  logic         dma_wb_done_valid;
  logic         dma_wb_done_ready;
  logic         dma_wb_done_flush;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [15:0]  scan_out;
  logic         tms;
  logic         tdi;
  logic         tdo;

  qcc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .fe_req_valid(fe_req_valid),
    .fe_req_ready(fe_req_ready),
    .fe_req_data(fe_req_data),
    .fe_rsp_valid(fe_rsp_valid),
    .fe_rsp_ready(fe_rsp_ready),
    .fe_rsp_qid(fe_rsp_qid),
    .fe_rsp_tag(fe_rsp_tag),
    .fe_rsp_status(fe_rsp_status),
    .fe_rsp_data(fe_rsp_data),
    .fe_desc_valid(fe_desc_valid),
    .fe_desc_ready(fe_desc_ready),
    .fe_desc_qid(fe_desc_qid),
    .fe_desc_slot(fe_desc_slot),
    .fe_desc_data(fe_desc_data),
    .fe_cpl_valid(fe_cpl_valid),
    .fe_cpl_ready(fe_cpl_ready),
    .fe_cpl_data(fe_cpl_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_qid(ntf_qid),
    .dma_ctx_req_valid(dma_ctx_req_valid),
    .dma_ctx_req_ready(dma_ctx_req_ready),
    .dma_ctx_req_op(dma_ctx_req_op),
    .dma_ctx_req_qid(dma_ctx_req_qid),
    .dma_ctx_req_data(dma_ctx_req_data),
    .dma_ctx_rsp_valid(dma_ctx_rsp_valid),
    .dma_ctx_rsp_ready(dma_ctx_rsp_ready),
    .dma_ctx_rsp_op(dma_ctx_rsp_op),
    .dma_ctx_rsp_qid(dma_ctx_rsp_qid),
    .dma_ctx_rsp_data(dma_ctx_rsp_data),
    .dma_pf_req_valid(dma_pf_req_valid),
    .dma_pf_req_ready(dma_pf_req_ready),
    .dma_pf_req_qid(dma_pf_req_qid),
    .dma_pf_req_slot(dma_pf_req_slot),
    .dma_pf_req_count(dma_pf_req_count),
    .dma_pf_req_flush(dma_pf_req_flush),
    .dma_pf_rsp_valid(dma_pf_rsp_valid),
    .dma_pf_rsp_ready(dma_pf_rsp_ready),
    .dma_pf_rsp_data(dma_pf_rsp_data),
    .dma_pf_rsp_last(dma_pf_rsp_last),
    .dma_pf_rsp_flush(dma_pf_rsp_flush),
    .dma_wb_valid(dma_wb_valid),
    .dma_wb_ready(dma_wb_ready),
    .dma_wb_qid(dma_wb_qid),
    .dma_wb_slot(dma_wb_slot),
    .dma_wb_data(dma_wb_data),
    .dma_wb_flush(dma_wb_flush),
    .dma_wb_done_valid(dma_wb_done_valid),
    .dma_wb_done_ready(dma_wb_done_ready),
    .dma_wb_done_flush(dma_wb_done_flush),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  qcc_tb_fe fe (
    .clk(core_clk),
    .fe_req_valid(fe_req_valid),
    .fe_req_ready(fe_req_ready),
    .fe_req_data(fe_req_data),
    .fe_rsp_valid(fe_rsp_valid),
    .fe_rsp_ready(fe_rsp_ready),
    .fe_rsp_qid(fe_rsp_qid),
    .fe_rsp_tag(fe_rsp_tag),
    .fe_rsp_status(fe_rsp_status),
    .fe_rsp_data(fe_rsp_data),
    .fe_desc_valid(fe_desc_valid),
    .fe_desc_ready(fe_desc_ready),
    .fe_desc_qid(fe_desc_qid),
    .fe_desc_slot(fe_desc_slot),
    .fe_desc_data(fe_desc_data),
    .fe_cpl_valid(fe_cpl_valid),
    .fe_cpl_ready(fe_cpl_ready),
    .fe_cpl_data(fe_cpl_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_qid(ntf_qid)
  );

  qcc_tb_dma dma (
    .clk(core_clk),
    .dma_ctx_req_valid(dma_ctx_req_valid),
    .dma_ctx_req_ready(dma_ctx_req_ready),
    .dma_ctx_req_op(dma_ctx_req_op),
    .dma_ctx_req_qid(dma_ctx_req_qid),
    .dma_ctx_req_data(dma_ctx_req_data),
    .dma_ctx_rsp_valid(dma_ctx_rsp_valid),
    .dma_ctx_rsp_ready(dma_ctx_rsp_ready),
    .dma_ctx_rsp_op(dma_ctx_rsp_op),
    .dma_ctx_rsp_qid(dma_ctx_rsp_qid),
    .dma_ctx_rsp_data(dma_ctx_rsp_data),
    .dma_pf_req_valid(dma_pf_req_valid),
    .dma_pf_req_ready(dma_pf_req_ready),
    .dma_pf_req_qid(dma_pf_req_qid),
    .dma_pf_req_slot(dma_pf_req_slot),
    .dma_pf_req_count(dma_pf_req_count),
    .dma_pf_req_flush(dma_pf_req_flush),
    .dma_pf_rsp_valid(dma_pf_rsp_valid),
    .dma_pf_rsp_ready(dma_pf_rsp_ready),
    .dma_pf_rsp_data(dma_pf_rsp_data),
    .dma_pf_rsp_last(dma_pf_rsp_last),
    .dma_pf_rsp_flush(dma_pf_rsp_flush),
    .dma_wb_valid(dma_wb_valid),
    .dma_wb_ready(dma_wb_ready),
    .dma_wb_qid(dma_wb_qid),
    .dma_wb_slot(dma_wb_slot),
    .dma_wb_data(dma_wb_data),
    .dma_wb_flush(dma_wb_flush),
    .dma_wb_done_valid(dma_wb_done_valid),
    .dma_wb_done_ready(dma_wb_done_ready),
    .dma_wb_done_flush(dma_wb_done_flush)
  );

  qcc_tb_axil axil (
    .clk(reg_clk),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  qcc_tb_jtag jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Both clocks change in one process, so that reg_clk rises exactly with
  // every second core_clk edge and the two domains stay synchronous.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      core_cycle++;
      core_clk = 1;
      reg_clk = !reg_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #7.3;
    forever begin
      #10.0;
      tck = !tck && !jtag.tck_stopped;
    end
  end

  // watchdog
  longint watchdog_cycles = 100000;

  always @(posedge core_clk)
    if (core_cycle > watchdog_cycles) begin
      $display("front end: %0d requests waiting, %0d for their queue to settle, %0d in flight, %0d completions waiting, fe_req_ready %b clearing %b",
               fe.pending.size(), fe.settling.size(), fe.in_flight, fe.completions.size(), fe_req_ready, clearing);
      $display("dma: %0d context, %0d read and %0d write-done entries waiting; flushes owed %b%b%b",
               dma.context_waiting.size() + dma.context_offering, dma.reads.size(), dma.dones.size(),
               dma.context_flush_due, dma.read_flush_due, dma.write_flush_due);
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    end

  // reset and memory-test windows
  longint hold_from = 0;
  longint hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
  bit clearing = 0;
  longint ready_not_before = 0;
  longint quiet_cycles = 0;

  always @(posedge core_clk) begin
    bit busy;
    if (core_cycle >= hold_from && core_cycle <= hold_until) begin
      if (fe_req_ready || fe_cpl_ready || dma_ctx_rsp_ready || dma_pf_rsp_ready || dma_wb_done_ready)
        fail("a core port is ready while the logic behind it is held in reset");
      if (fe_rsp_valid || fe_desc_valid || ntf_valid || dma_ctx_req_valid || dma_pf_req_valid || dma_wb_valid)
        fail("a core output valid is high while the block is held in reset");
    end else if (clearing) begin
      if (fe_rsp_valid || fe_desc_valid || ntf_valid)
        fail("a front-end output valid rose before the tag clear ended");
      if ((dma_ctx_req_valid && dma_ctx_req_op != CTX_FLUSH) || (dma_pf_req_valid && !dma_pf_req_flush) || (dma_wb_valid && !dma_wb_flush))
        fail("a DMA request other than a flush marker before the tag clear ended");
      if ((fe_req_ready || fe_cpl_ready) && core_cycle < ready_not_before)
        fail($sformatf("fe_req_ready or fe_cpl_ready rose %0d cycles after the reset, before 256 sets could be cleared",
                       core_cycle - (ready_not_before - 256)));
      if (fe_req_ready)
        clearing = 0;
    end

    busy = fe_req_valid || fe_rsp_valid || fe_desc_valid || fe_cpl_valid || ntf_valid || dma_ctx_req_valid
           || dma_ctx_rsp_valid || dma_pf_req_valid || dma_pf_rsp_valid || dma_wb_valid || dma_wb_done_valid
           || !fe.idle() || !dma.idle();
    quiet_cycles = busy ? 0 : quiet_cycles + 1;
  end

  // first core edge at which the latest write response is seen
  longint response_seen = 0;
  bit response_before = 0;

  always @(posedge core_clk) begin
    if (axil_bvalid && !response_before)
      response_seen = core_cycle;
    response_before = axil_bvalid;
  end

  // helpers
  task automatic cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int count);
    longint limit;
    limit = core_cycle + 20000;
    while (quiet_cycles < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("ports never went quiet");
    end
  endtask

  task automatic wait_answers();
    while (fe.pending.size() != 0 || fe.settling.size() != 0 || fe.in_flight != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_answer(input bit [7:0] tag);
    while (!fe.answered[tag])
      @(posedge core_clk);
  endtask

  task automatic do_op(input bit [3:0] op, input int qid, input bit [39:0] argument, output bit [127:0] data, output bit [1:0] status);
    bit [7:0] tag;
    tag = fe.send(op, 12'(qid), argument, 0);
    wait_answer(tag);
    data = fe.answer[tag];
    status = fe.answer_status[tag];
  endtask

  task automatic op(input bit [3:0] code, input int qid, input bit [39:0] argument);
    bit [127:0] data;
    bit [1:0] status;
    do_op(code, qid, argument, data, status);
  endtask

  task automatic kick(input int qid);
    bit [127:0] data;
    bit [1:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      do_op(OP_KICK, qid, '0, data, status);
      if (status == ST_OK)
        return;
      cycles(50);
    end
    fail($sformatf("KICK of queue %h never bound a stream", qid));
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    longint accepted;
    axil.read(address, data, response, accepted);
    if (response != 2'd0)
      fail($sformatf("register read of %h answered %0d", address, response));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [1:0] response;
    axil.write(address, data, 4'hF, 0, response);
    if (response != 2'd0)
      fail($sformatf("register write of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic init_queue(input int qid, input int ring, input bit in_order);
    op(OP_INIT, qid, {23'd0, in_order, 16'(ring)});
    rings[qid] = new(12'(qid), ring, 16'h8000);
  endtask

  // a context the host holds before the block ever sees the queue
  task automatic preload_queue(input int qid, input int ring, input bit [15:0] position, input bit in_order, input bit [17:0] event_word);
    bit [127:0] word;
    word = '0;
    word[15:0] = position;
    word[31:16] = position;
    word[49:32] = event_word;
    word[50] = in_order;
    word[51] = 1;
    word[67:52] = 16'(ring);
    model.host_context[qid] = word;
    model.queues.delete(qid);
    model.set_driver_event(qid, event_word);
    rings[qid] = new(12'(qid), ring, position);
  endtask

  task automatic wait_delivered(input int qid, input longint count);
    longint limit;
    limit = core_cycle + 20000;
    while (rings[qid].delivered < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: %0d of %0d descriptors delivered", qid, rings[qid].delivered, count));
    end
  endtask

  task automatic wait_reclaimed(input int qid, input longint count);
    longint limit;
    limit = core_cycle + 20000;
    while (rings[qid].reclaimed < count) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("queue %h: used writes cover %0d of %0d descriptors", qid, rings[qid].reclaimed, count));
    end
  endtask

  // resets
  task automatic core_reset_begin();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 0;
    core_in_reset = 1;
    epoch++;
    model.core_reset();
    fe.core_reset();
    dma.core_reset();
    clear_counts();

    // The reset takes effect within three edges and the pin registers
    // follow one edge later.
    hold_from = core_cycle + 1 + 4;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    clearing = 0;
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n = 1;
    hold_until = core_cycle + 2;
    ready_not_before = core_cycle + 1 + 256;
    clearing = 1;
    core_in_reset = 0;
  endtask

  task automatic wait_ready();
    longint limit;
    limit = core_cycle + 3000;
    while (!fe_req_ready || clearing) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("fe_req_ready never rose after the reset");
    end
    while (!dma.flushes_done()) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("the flush markers were not all sent and answered after the reset");
    end
  endtask

  // Flops may start from any value, so no output is judged before the
  // resets have acted. That takes three edges of each clock, and the pin
  // registers follow one edge later.
  task automatic power_on();
    core_rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    core_in_reset = 1;
    dma.core_reset();
    hold_from = 5;
    repeat (5)
      @(posedge reg_clk);
    axil.register_in_reset = 1;
    axil.judging = 1;
    while (core_cycle < 12)
      @(posedge core_clk);
    axil.register_in_reset = 0;
    #(period_ns * 0.4);
    reg_rst_n = 1;
    trst_n = 1;
    core_reset_end();
    wait_ready();
  endtask

  task automatic finish_run();
    wait_quiet(600);
    model.check_settled(1);
    if (!dma.flushes_done())
      fail("a flush marker after a reset is missing");
    $display("fe_desc_ turns: at most %0d of one queue while another waited", desc_turns_most);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  `include "qcc_tb_tests.svh"
  `include "qcc_tb_tests_control.svh"

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    model = new();
    if (!$value$plusargs("trace_qid=%h", trace_qid))
      trace_qid = -1;
    clear_counts();
    power_on();
    case (test)
      "hits": test_hits();
      "misses": test_misses();
      "ring": test_ring();
      "prefetch": begin
        test_prefetch();
        prefetch_enable_resume();
      end
      "notify": test_notify();
      "regs": test_regs();
      "bist": begin
        test_bist();
        bist_update_edge();
        bist_reset_after_done();
      end
      "resets": test_resets();
      "backpressure": test_backpressure();
      "workload": test_workload();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
