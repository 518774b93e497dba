// Prefetch enable and memory-test control runs of qcc_tb

  // Three queues post 120 of their 128 slots and kick once. The prefetch
  // enable is cleared after the first eight descriptors and set again later,
  // and every descriptor must still arrive in order without another KICK.
  task automatic prefetch_enable_resume();
    int queues[$];
    int latency_min;
    int latency_max;
    int off_cycles;
    longint total;
    longint enabled;
    longint limit;
    string counts;
    wait_quiet(300);
    latency_min = pf_latency_min;
    latency_max = pf_latency_max;
    pf_latency_min = 60;
    pf_latency_max = 120;

    for (int i = 0; i < 3; i++) begin
      queues.push_back('h3D0 + i * 5);
      init_queue(queues[$], 128, 1);
      rings[queues[$]].auto_complete = 0;
      for (int k = 0; k < 120; k++)
        post(queues[$], 1);
    end
    foreach (queues[i])
      kick(queues[i]);

    // enable cleared after eight descriptors
    limit = core_cycle + 2000;
    do begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail("three kicked queues did not deliver eight descriptors");
      total = 0;
      foreach (queues[i])
        total += rings[queues[i]].delivered;
    end while (total < 8);
    reg_write(REG_CTRL, 32'h6);
    off_cycles = rng.range(300, 1500);
    cycles(off_cycles);
    counts = "";
    foreach (queues[i])
      counts = {counts, $sformatf(" %0d", rings[queues[i]].delivered)};
    $display("prefetch enable cleared for %0d cycles, with%s of 120 descriptors delivered", off_cycles, counts);

    // set again, with no KICK
    reg_write(REG_CTRL, 32'h7);
    enabled = response_seen;
    limit = core_cycle + 6000;
    foreach (queues[i])
      while (rings[queues[i]].delivered < 120) begin
        @(posedge core_clk);
        if (core_cycle > limit)
          fail($sformatf("queue %h: %0d of 120 descriptors delivered %0d cycles after the prefetch enable was set again, with no KICK since it was cleared",
                         queues[i], rings[queues[i]].delivered, core_cycle - enabled));
      end
    $display("prefetch enable set again: all 360 descriptors delivered %0d cycles later", core_cycle - enabled);

    wait_quiet(300);
    foreach (queues[i])
      expect_saved(queues[i]);
    pf_latency_min = latency_min;
    pf_latency_max = latency_max;
  endtask

  // memory test control
  localparam int BIST_HOLD_CYCLES = 20;

  function automatic bit core_held();
    return !fe_req_ready && !fe_cpl_ready && !dma_ctx_rsp_ready && !dma_pf_rsp_ready && !dma_wb_done_ready;
  endfunction

  // Sampled on the falling core edge, so that a port that comes alive is
  // named here before the general hold check sees it.
  bit bist_watch = 0;
  int reset_length = 0;
  longint reset_released = 0;

  always @(negedge core_clk)
    if (bist_watch) begin
      if (fe_req_ready || fe_cpl_ready || dma_ctx_rsp_ready || dma_pf_rsp_ready || dma_wb_done_ready)
        fail($sformatf("ready high on a core port (fe_req %b fe_cpl %b dma_ctx_rsp %b dma_pf_rsp %b dma_wb_done %b) %0d cycles after a %0d-cycle core reset with the memory test done and BIST_CTRL at 1",
                       fe_req_ready, fe_cpl_ready, dma_ctx_rsp_ready, dma_pf_rsp_ready, dma_wb_done_ready,
                       core_cycle - reset_released, reset_length));
      if (fe_rsp_valid || fe_desc_valid || ntf_valid || dma_ctx_req_valid || dma_pf_req_valid || dma_wb_valid)
        fail($sformatf("a core output valid high %0d cycles after a %0d-cycle core reset with the memory test done and BIST_CTRL at 1",
                       core_cycle - reset_released, reset_length));
    end

  // BIST_CTRL is written with TCK stopped low after its falling edge in
  // Update-DR, first to 1 and then to 0. Both must take effect without a
  // further TCK edge.
  task automatic bist_update_edge();
    bit [63:0] captured;
    bit [3:0] ir;
    longint stopped;
    longint held;
    longint limit;
    wait_quiet(40);

    // set
    jtag.shift_ir(IR_BIST_CTRL, ir);
    jtag.shift_dr_stop(64'h1, 1, captured, stopped);
    if (captured[0] != 0)
      fail("BIST_CTRL captured 1 before the memory test was started");
    epoch++;
    model.core_reset();
    fe.core_reset();
    dma.core_reset();
    clearing = 0;
    held = -1;
    while (core_cycle < stopped + BIST_HOLD_CYCLES) begin
      @(negedge core_clk);
      if (held < 0 && core_held())
        held = core_cycle;
    end
    if (!core_held())
      fail($sformatf("BIST_CTRL written 1 and TCK stopped low after its falling edge in Update-DR: the core is not held %0d core cycles later",
                     BIST_HOLD_CYCLES));
    hold_from = core_cycle + 1;
    hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    cycles(100);
    reg_expect(REG_STATUS, 32'h2, 32'h2);
    $display("BIST_CTRL set on the falling TCK edge: core held %0d core cycles later", held - stopped);
    jtag.restart_tck();

    // clear
    jtag.shift_dr_stop(64'h0, 1, captured, stopped);
    if (captured[0] != 1)
      fail("BIST_CTRL did not capture 1 while the memory test ran");
    functional_release(stopped);
    limit = stopped + 256 + 200;
    while (!fe_req_ready) begin
      @(posedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("BIST_CTRL written 0 and TCK stopped low after its falling edge in Update-DR: fe_req_ready still low %0d core cycles later",
                       core_cycle - stopped));
    end
    $display("BIST_CTRL cleared on the falling TCK edge: fe_req_ready high %0d core cycles later", core_cycle - stopped);
    jtag.restart_tck();
    wait_ready();
    op(OP_READ, 'h011, '0);
  endtask

  // A core reset after the memory test is done must keep its result and
  // keep the functional logic held while BIST_CTRL stays 1.
  task automatic bist_reset_after_done();
    bit [63:0] captured;
    bit [3:0] ir;
    longint started;
    longint updated;
    longint released;
    int lengths[2];
    bit [7:0] tag;
    wait_quiet(40);
    bist_start(started);
    tag = fe.send(OP_READ, 12'h011, '0, 0);
    jtag.shift_ir(IR_BIST_STATUS, ir);
    captured = '0;
    while (!captured[0] && core_cycle - started < 60000)
      jtag.shift_dr('0, 10, captured, updated);
    if (captured[9:0] != 10'h003)
      fail($sformatf("the memory test reports status %b", captured[9:0]));

    lengths = '{4, 20};
    foreach (lengths[i]) begin
      reset_length = lengths[i];
      reset_released = 64'h7FFF_FFFF_FFFF_FFFF;
      bist_watch = 1;
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 0;
      core_in_reset = 1;
      cycles(lengths[i] - 1);
      @(posedge core_clk);
      #(period_ns * 0.6);
      core_rst_n = 1;
      core_in_reset = 0;
      released = core_cycle;
      reset_released = released;

      jtag.shift_dr('0, 10, captured, updated);
      if (captured[9:0] != 10'h003)
        fail($sformatf("BIST_STATUS reads %b %0d core cycles after a %0d-cycle core reset with the memory test done and BIST_CTRL at 1",
                       captured[9:0], jtag.captured_at - released, lengths[i]));
      cycles(300);
      $display("core reset of %0d cycles after the memory test: BIST_STATUS %b captured %0d core cycles after it, core held",
               lengths[i], captured[9:0], jtag.captured_at - released);
    end
    if (fe.answered[tag])
      fail("a request was answered while BIST_CTRL stayed 1");

    // The core is released a few cycles after the falling edge in
    // Update-DR, before a whole scan returns, so the hold check ends there.
    bist_watch = 0;
    jtag.shift_ir(IR_BIST_CTRL, ir);
    jtag.shift_dr_stop(64'h0, 1, captured, released);
    functional_release(released);
    jtag.restart_tck();
    if (captured[0] != 1)
      fail("BIST_CTRL did not capture 1 across a core reset");
    wait_answer(tag);
    wait_ready();
  endtask
