// Completion merging, staging and used-descriptor write-back.
// Completions of an in-order queue that is bound to a prefetch stream are
// merged into that stream's open run, and every other completion is a run of
// its own. Closed runs pass through a FIFO in the completion staging macro,
// become CPL_ADVANCE operations, and each result is turned into one used
// descriptor on dma_wb_ and one entry for the notification unit.
module qcc_writeback #(
    parameter PF_STREAMS  = 32,
    parameter CPL_CREDITS = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         core_ready,

    input  wire         ctl_merge_enable,
    input  wire [7:0]   ctl_merge_limit,
    input  wire [7:0]   ctl_merge_timer,

    input  wire         fe_cpl_valid,
    output wire         fe_cpl_ready,
    input  wire [63:0]  fe_cpl_data,

    output wire [11:0]  cpl_query_qid,
    input  wire         cpl_query_hit,
    input  wire [5:0]   cpl_query_stream,
    input  wire         cpl_query_in_order,
    input  wire         pf_release_valid,
    input  wire [5:0]   pf_release_stream,

    input  wire [11:0]  work_qid,
    output reg          work_busy,

    output wire         cpl_ce,
    output wire         cpl_we,
    output wire [6:0]   cpl_addr,
    output wire [63:0]  cpl_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  cpl_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          cpl_op_valid,
    input  wire         cpl_op_ready,
    output reg  [3:0]   cpl_op_code,
    output reg  [11:0]  cpl_op_qid,
    output reg  [63:0]  cpl_op_arg,
    output wire [7:0]   cpl_op_tag,

    input  wire         cpl_res_valid,
    output wire         cpl_res_ready,
    input  wire [11:0]  cpl_res_qid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  cpl_res_arg,
    input  wire [127:0] cpl_res_ctx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]  cpl_res_old_used,

    input  wire         store_valid,
    output wire         store_ready,
    input  wire [11:0]  store_qid,
    input  wire [17:0]  store_event,

    output wire         run_valid,
    input  wire         run_ready,
    output wire [11:0]  run_qid,
    output wire [15:0]  run_old_used,
    output wire [15:0]  run_new_used,
    output wire [17:0]  run_event,
    output wire [15:0]  run_ring_size,
    output wire         run_stored,

    output wire         dma_wb_valid,
    input  wire         dma_wb_ready,
    output wire [11:0]  dma_wb_qid,
    output wire [14:0]  dma_wb_slot,
    output wire [127:0] dma_wb_data,
    output wire         dma_wb_flush,

    output reg          ev_cpl,
    output reg          ev_wb
);

    localparam CREDIT_WIDTH = $clog2(CPL_CREDITS + 1);

    // control registers
    reg       merge_enable;
    reg [7:0] merge_limit;
    reg [7:0] merge_timer;

    always @(posedge clk) begin
        merge_enable <= ctl_merge_enable;
        merge_limit  <= ctl_merge_limit;
        merge_timer  <= ctl_merge_timer;
    end

    // completion pin register
    wire        pin_valid;
    wire        pin_ready;
    wire [63:0] pin_data;

    // The pin buffer is held in reset until the core has cleared its tags.
    qcc_skid #(.WIDTH(64)) u_cpl_pin (
        .clk       (clk),
        .rst       (rst || !core_ready),
        .in_valid  (fe_cpl_valid),
        .in_ready  (fe_cpl_ready),
        .in_data   (fe_cpl_data),
        .out_valid (pin_valid),
        .out_ready (pin_ready),
        .out_data  (pin_data)
    );

    always @(posedge clk) begin
        ev_cpl <= !rst && fe_cpl_valid && fe_cpl_ready;
    end

    assign cpl_query_qid = pin_data[11:0];

    // queue of the pin register's second entry, for the work query
    // The skid fills its second entry only while fe_cpl_ready is high, and
    // fe_cpl_ready stays low while that entry is held.
    reg [11:0] pin_spare_qid;

    always @(posedge clk) begin
        if (fe_cpl_ready) begin
            pin_spare_qid <= fe_cpl_data[11:0];
        end
    end

    // merge stage
    reg                  merge_valid;
    reg [11:0]           merge_qid;
    reg [15:0]           merge_id;
    reg [7:0]            merge_count;
    reg [26:0]           merge_len;
    reg                  merge_full;
    reg                  merge_in_order;
    reg                  merge_stale;
    reg [PF_STREAMS-1:0] merge_select;

    reg                  previous_release_valid;
    reg [5:0]            previous_release_stream;

    // run slots
    reg [PF_STREAMS-1:0]    run_open;
    reg [PF_STREAMS-1:0]    run_closed;
    reg [PF_STREAMS-1:0]    run_urgent;
    reg [7:0]               run_timer [0:PF_STREAMS-1];
    wire [63*PF_STREAMS-1:0] run_record;
    wire [PF_STREAMS-1:0]   run_load;
    wire [PF_STREAMS-1:0]   run_start;
    wire [PF_STREAMS-1:0]   run_clear;

    // slot of the merging completion
    reg       slot_open;
    reg       slot_closed;
    reg [7:0] slot_count;

    always @(*) begin
        slot_open   = |(merge_select & run_open);
        slot_closed = |(merge_select & run_closed);
        slot_count  = 8'd0;
        for (int i = 0; i < PF_STREAMS; i = i + 1) begin
            slot_count = slot_count | (run_record[63*i+28 +: 8] & {8{merge_select[i]}});
        end
    end

    // release bookkeeping
    wire [PF_STREAMS-1:0] release_select;
    wire [PF_STREAMS-1:0] previous_release_select;

    genvar g;
    generate
        for (g = 0; g < PF_STREAMS; g = g + 1) begin : g_release
            assign release_select[g] = pf_release_valid && (pf_release_stream == g[5:0]);
            assign previous_release_select[g] = previous_release_valid && (previous_release_stream == g[5:0]);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            previous_release_valid <= 1'b0;
        end else begin
            previous_release_valid <= pf_release_valid;
        end
        previous_release_stream <= pf_release_stream;
    end

    wire stale = merge_stale || |(merge_select & (release_select | previous_release_select));

    // closed runs waiting for the staging write
    wire [PF_STREAMS-1:0] closed_runs = run_open & run_closed;
    wire                  urgent_any = |run_urgent;
    wire                  drain_pending = |closed_runs;
    wire [PF_STREAMS-1:0] drain_vector = urgent_any ? run_urgent : closed_runs;
    wire [PF_STREAMS-1:0] drain_select = drain_vector & (~drain_vector + 1'b1);

    wire emit_free;

    // Closed runs, released ones first, take the staging write ahead of the
    // merge stage, because they hold older completions. A completion that
    // only appends to a run or opens one goes on beside the drain. One that
    // finds its own run closed by the timer writes that run itself, so the
    // drain leaves the write to it unless a released run is waiting.
    wire merge_ready = merge_valid && !pf_release_valid;
    wire drain_now = drain_pending && emit_free && (urgent_any || !(merge_ready && slot_closed));

    // merge decision
    wire [8:0] run_sum = {1'b0, slot_count} + {1'b0, merge_count};
    wire       timer_zero = (merge_timer == 8'd0);
    wire       mergeable = merge_in_order && merge_enable && !stale && (|merge_select);
    wire       fits = slot_open && !slot_closed && (run_sum <= {1'b0, merge_limit});
    wire       append_close = !merge_full || timer_zero || (run_sum == {1'b0, merge_limit});
    wire       alone_close = !merge_full || timer_zero || (merge_count >= merge_limit);

    wire act_flush_first = (!mergeable && slot_open) || (mergeable && !fits && slot_open && alone_close);
    wire act_single = (!mergeable && !slot_open) || (mergeable && !fits && !slot_open && alone_close);
    wire act_append = mergeable && fits && !append_close;
    wire act_append_close = mergeable && fits && append_close;
    wire act_replace = mergeable && !fits && slot_open && !alone_close;
    wire act_open = mergeable && !fits && !slot_open && !alone_close;

    wire act_emit = act_flush_first || act_replace || act_single || act_append_close;
    wire merge_go = merge_ready && (!act_emit || (emit_free && !drain_now));
    wire merge_take = merge_go && !act_flush_first;
    assign pin_ready = !merge_valid || merge_take;

    always @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else if (pin_ready) begin
            merge_valid <= pin_valid;
        end
    end

    always @(posedge clk) begin
        if (pin_ready) begin
            merge_qid      <= pin_data[11:0];
            merge_id       <= pin_data[27:12];
            merge_count    <= (pin_data[35:28] == 8'd0) ? 8'd1 : pin_data[35:28];
            merge_len      <= pin_data[62:36];
            merge_full     <= pin_data[63];
            merge_in_order <= cpl_query_in_order;
            merge_stale    <= 1'b0;
            for (int i = 0; i < PF_STREAMS; i = i + 1) begin
                merge_select[i] <= cpl_query_hit && (cpl_query_stream == i[5:0]);
            end
        end else begin
            merge_stale <= stale;
        end
    end

    // slot updates
    wire [7:0]  load_count = fits ? run_sum[7:0] : merge_count;
    wire [62:0] load_record = {merge_len, load_count, merge_id, merge_qid};
    wire        emit_from_slot = drain_now || (merge_go && (act_flush_first || act_replace));
    wire [PF_STREAMS-1:0] slot_select = drain_now ? drain_select : merge_select;

    assign run_load = merge_select & {PF_STREAMS{merge_go && (act_append || act_replace || act_open)}};
    assign run_start = merge_select & {PF_STREAMS{merge_go && (act_replace || act_open)}};
    assign run_clear = (slot_select & {PF_STREAMS{emit_from_slot}})
                     | (merge_select & {PF_STREAMS{merge_go && act_append_close}});

    generate
        for (g = 0; g < PF_STREAMS; g = g + 1) begin : g_slot
            wire        slot_clk;
            reg  [62:0] record;

            qcc_clock_gate u_gate (
                .clk         (clk),
                .enable      (run_load[g]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                record <= load_record;
            end

            assign run_record[63*g +: 63] = record;

            wire expire = run_open[g] && !run_closed[g] && (run_timer[g][7:1] == 7'd0);

            always @(posedge clk) begin
                if (rst) begin
                    run_open[g]   <= 1'b0;
                    run_closed[g] <= 1'b0;
                    run_urgent[g] <= 1'b0;
                end else if (run_start[g]) begin
                    run_open[g]   <= 1'b1;
                    run_closed[g] <= 1'b0;
                    run_urgent[g] <= 1'b0;
                end else if (run_clear[g]) begin
                    run_open[g]   <= 1'b0;
                    run_closed[g] <= 1'b0;
                    run_urgent[g] <= 1'b0;
                end else if (run_open[g] && release_select[g]) begin
                    run_closed[g] <= 1'b1;
                    run_urgent[g] <= 1'b1;
                end else if (expire) begin
                    run_closed[g] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (run_start[g]) begin
                    run_timer[g] <= merge_timer;
                end else if (run_open[g] && !run_closed[g]) begin
                    run_timer[g] <= run_timer[g] - 8'd1;
                end
            end
        end
    endgenerate

    // run record selection
    reg [62:0] slot_record;

    always @(*) begin
        slot_record = 63'd0;
        for (int i = 0; i < PF_STREAMS; i = i + 1) begin
            slot_record = slot_record | (run_record[63*i +: 63] & {63{slot_select[i]}});
        end
    end

    wire [7:0]  emit_count = act_append_close ? run_sum[7:0] : merge_count;
    wire [62:0] merge_record = {merge_len, emit_count, merge_id, merge_qid};
    wire        emit_load = drain_now || (merge_go && act_emit);

    // staging write register
    reg        emit_valid;
    reg [62:0] emit_record;

    always @(posedge clk) begin
        if (emit_load) begin
            emit_record <= emit_from_slot ? slot_record : merge_record;
        end
    end

    // staging FIFO in the macro
    reg  [7:0] stage_count;
    reg  [6:0] stage_write_pointer;
    reg  [6:0] stage_read_pointer;
    reg        read_pending;
    wire [1:0] advance_count;
    wire       read_space = (advance_count == 2'd0) || ((advance_count == 2'd1) && !read_pending);

    wire want_write = emit_valid && !stage_count[7];
    wire want_read = (stage_count != 8'd0) && read_space;
    // Writes go first so that the merge stage never waits on the port.
    // Reads catch up in the cycles between writes, or once the FIFO is full.
    wire do_write = want_write;
    wire do_read = want_read && !do_write;

    assign emit_free = !emit_valid || do_write;

    always @(posedge clk) begin
        if (rst) begin
            emit_valid <= 1'b0;
        end else if (emit_load) begin
            emit_valid <= 1'b1;
        end else if (do_write) begin
            emit_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_count         <= 8'd0;
            stage_write_pointer <= 7'd0;
            stage_read_pointer  <= 7'd0;
            read_pending        <= 1'b0;
        end else begin
            if (do_write) begin
                stage_write_pointer <= stage_write_pointer + 7'd1;
                stage_count         <= stage_count + 8'd1;
            end
            if (do_read) begin
                stage_read_pointer <= stage_read_pointer + 7'd1;
                stage_count        <= stage_count - 8'd1;
            end
            read_pending <= do_read;
        end
    end

    assign cpl_ce = do_write || do_read;
    assign cpl_we = do_write;
    assign cpl_addr = do_write ? stage_write_pointer : stage_read_pointer;
    assign cpl_wdata = {1'b0, emit_record};

    // queue IDs of the staged runs
    // The staging macro cannot be searched, so each run's queue ID is also
    // kept in flops from its staging write until it is read back.
    localparam STAGE_DEPTH = 128;

    reg [STAGE_DEPTH-1:0] staged_live;
    reg [6:0]             read_index;
    wire [STAGE_DEPTH-1:0] staged_match;

    generate
        for (g = 0; g < STAGE_DEPTH; g = g + 1) begin : g_staged
            wire       staged_clk;
            reg [11:0] staged_qid;

            qcc_clock_gate u_gate (
                .clk         (clk),
                .enable      (do_write && (stage_write_pointer == g[6:0])),
                .test_enable (scan_en),
                .gated_clk   (staged_clk)
            );

            always @(posedge staged_clk) begin
                staged_qid <= emit_record[11:0];
            end

            assign staged_match[g] = staged_live[g] && (staged_qid == work_qid);
        end
    endgenerate

    always @(posedge clk) begin
        if (do_read) begin
            read_index <= stage_read_pointer;
        end
    end

    // A write may reuse the slot read in the cycle before, so setting wins.
    always @(posedge clk) begin
        for (int i = 0; i < STAGE_DEPTH; i = i + 1) begin
            if (rst) begin
                staged_live[i] <= 1'b0;
            end else if (do_write && (stage_write_pointer == i[6:0])) begin
                staged_live[i] <= 1'b1;
            end else if (read_pending && (read_index == i[6:0])) begin
                staged_live[i] <= 1'b0;
            end
        end
    end

    // runs read back from the macro
    wire        advance_valid;
    wire        advance_ready;
    wire [62:0] advance_record;

    /* verilator lint_off PINCONNECTEMPTY */
    qcc_fifo #(.WIDTH(63), .DEPTH(2), .COUNT_WIDTH(2)) u_advance (
        .clk        (clk),
        .rst        (rst),
        .push_valid (read_pending),
        .push_ready (),
        .push_data  (cpl_rdata[62:0]),
        .pop_valid  (advance_valid),
        .pop_ready  (advance_ready),
        .pop_data   (advance_record),
        .count      (advance_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // queue of the second run in the read-back FIFO, for the work query
    reg [11:0] advance_tail_qid;

    always @(posedge clk) begin
        if (read_pending) begin
            advance_tail_qid <= cpl_rdata[11:0];
        end
    end

    // operation source
    reg [CREDIT_WIDTH-1:0] credits_used;

    wire op_free = !cpl_op_valid || cpl_op_ready;
    wire credit_free = (credits_used != CPL_CREDITS[CREDIT_WIDTH-1:0]);
    wire take_store = op_free && store_valid;
    wire take_advance = op_free && !store_valid && advance_valid && credit_free;
    wire result_take = cpl_res_valid && cpl_res_ready;

    assign store_ready = op_free;
    assign advance_ready = take_advance;
    assign cpl_op_tag = 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            cpl_op_valid <= 1'b0;
        end else if (op_free) begin
            cpl_op_valid <= take_store || take_advance;
        end
    end

    always @(posedge clk) begin
        if (take_store) begin
            cpl_op_code <= 4'd10;
            cpl_op_qid  <= store_qid;
            cpl_op_arg  <= {46'd0, store_event};
        end else if (take_advance) begin
            cpl_op_code <= 4'd9;
            cpl_op_qid  <= advance_record[11:0];
            cpl_op_arg  <= {13'd0, advance_record[62:36], advance_record[27:12], advance_record[35:28]};
        end
    end

    // The core never has to send a CPL_ADVANCE back for a full result queue,
    // because at most CPL_CREDITS of them are out. An EVENT_STORE queued behind
    // a sent-back CPL_ADVANCE could otherwise deadlock with the notify unit.
    always @(posedge clk) begin
        if (rst) begin
            credits_used <= {CREDIT_WIDTH{1'b0}};
        end else if (take_advance && !result_take) begin
            credits_used <= credits_used + 1'b1;
        end else if (!take_advance && result_take) begin
            credits_used <= credits_used - 1'b1;
        end
    end

    // CPL_ADVANCE operations out at the core
    // An EVENT_STORE issued while a CPL_ADVANCE of its queue is out lands
    // after it, so the event flags in that result are marked as old. Both
    // are entered a cycle after the operation register takes them, from
    // that register, to keep them off the pipeline's ready path.
    reg                   advance_issued;
    reg                   store_issued;

    always @(posedge clk) begin
        if (rst) begin
            advance_issued <= 1'b0;
            store_issued   <= 1'b0;
        end else begin
            advance_issued <= take_advance;
            store_issued   <= take_store;
        end
    end

    reg [CPL_CREDITS-1:0] flight_live;
    reg [CPL_CREDITS-1:0] flight_stored;
    reg [11:0]            flight_qid [0:CPL_CREDITS-1];
    reg [CPL_CREDITS-1:0] flight_insert;
    reg [CPL_CREDITS-1:0] flight_remove;
    reg                   flight_result_stored;

    always @(*) begin
        flight_insert = {CPL_CREDITS{1'b0}};
        flight_remove = {CPL_CREDITS{1'b0}};
        flight_result_stored = 1'b0;
        for (int f = CPL_CREDITS - 1; f >= 0; f = f - 1) begin
            if (!flight_live[f]) begin
                flight_insert = {CPL_CREDITS{1'b0}};
                flight_insert[f] = advance_issued;
            end
            if (flight_live[f] && (flight_qid[f] == cpl_res_qid)) begin
                flight_remove = {CPL_CREDITS{1'b0}};
                flight_remove[f] = result_take;
                flight_result_stored = flight_result_stored || flight_stored[f];
            end
        end
    end

    always @(posedge clk) begin
        for (int f = 0; f < CPL_CREDITS; f = f + 1) begin
            if (rst) begin
                flight_live[f] <= 1'b0;
            end else if (flight_insert[f]) begin
                flight_live[f]   <= 1'b1;
                flight_stored[f] <= 1'b0;
                flight_qid[f]    <= cpl_op_qid;
            end else begin
                if (flight_remove[f]) begin
                    flight_live[f] <= 1'b0;
                end
                if (store_issued && (flight_qid[f] == cpl_op_qid)) begin
                    flight_stored[f] <= 1'b1;
                end
            end
        end
    end

    // result stage
    reg        result_valid;
    reg [11:0] result_qid;
    reg [15:0] result_old_used;
    reg [15:0] result_new_used;
    reg [17:0] result_event;
    reg [15:0] result_ring_size;
    reg [15:0] result_id;
    reg [26:0] result_len;
    reg        result_write;
    reg        result_stored;
    reg        flush_pending;

    wire wb_in_ready;
    wire result_move = result_valid && wb_in_ready && run_ready && !flush_pending;

    assign cpl_res_ready = !result_valid || result_move;

    always @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else if (cpl_res_ready) begin
            result_valid <= cpl_res_valid;
        end
    end

    always @(posedge clk) begin
        if (cpl_res_ready) begin
            result_qid       <= cpl_res_qid;
            result_old_used  <= cpl_res_old_used;
            result_new_used  <= cpl_res_ctx[31:16];
            result_event     <= cpl_res_ctx[49:32];
            result_ring_size <= cpl_res_ctx[67:52];
            result_id        <= cpl_res_arg[23:8];
            result_len       <= cpl_res_arg[50:24];
            result_write     <= |cpl_res_arg[50:24];
        end
    end

    always @(posedge clk) begin
        if (cpl_res_ready) begin
            result_stored <= flight_result_stored || (store_issued && (cpl_op_qid == cpl_res_qid));
        end else if (store_issued && (cpl_op_qid == result_qid)) begin
            result_stored <= 1'b1;
        end
    end

    // flush marker after reset
    always @(posedge clk) begin
        if (rst) begin
            flush_pending <= 1'b1;
        end else if (wb_in_ready) begin
            flush_pending <= 1'b0;
        end
    end

    assign run_valid = result_valid && wb_in_ready && !flush_pending;
    assign run_qid = result_qid;
    assign run_old_used = result_old_used;
    assign run_new_used = result_new_used;
    assign run_event = result_event;
    assign run_ring_size = result_ring_size;
    assign run_stored = result_stored;

    // completion work of the queue in S2
    reg slot_match;
    reg flight_match;

    always @(*) begin
        slot_match = 1'b0;
        for (int i = 0; i < PF_STREAMS; i = i + 1) begin
            slot_match = slot_match || (run_open[i] && (run_record[63*i +: 12] == work_qid));
        end
        flight_match = 1'b0;
        for (int f = 0; f < CPL_CREDITS; f = f + 1) begin
            flight_match = flight_match || (flight_live[f] && (flight_qid[f] == work_qid));
        end
    end

    always @(posedge clk) begin
        work_busy <= (pin_valid && (pin_data[11:0] == work_qid))
                  || (pin_valid && !fe_cpl_ready && (pin_spare_qid == work_qid))
                  || (merge_valid && (merge_qid == work_qid))
                  || slot_match
                  || (emit_valid && (emit_record[11:0] == work_qid))
                  || (|staged_match)
                  || (advance_valid && (advance_record[11:0] == work_qid))
                  || ((advance_count == 2'd2) && (advance_tail_qid == work_qid))
                  || (cpl_op_valid && (cpl_op_qid == work_qid))
                  || flight_match
                  || (result_valid && (result_qid == work_qid));
    end

    // used-descriptor pin register
    wire        wb_out_valid;
    wire [72:0] wb_out;
    wire [72:0] wb_in = flush_pending
                      ? {1'b1, 72'd0}
                      : {1'b0, result_qid, result_old_used, result_write, result_id, result_len};

    qcc_skid #(.WIDTH(73)) u_wb_pin (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (flush_pending || result_move),
        .in_ready  (wb_in_ready),
        .in_data   (wb_in),
        .out_valid (wb_out_valid),
        .out_ready (dma_wb_ready),
        .out_data  (wb_out)
    );

    wire        wb_wrap = wb_out[59];
    wire        wb_write = wb_out[43];

    assign dma_wb_valid = wb_out_valid;
    assign dma_wb_flush = wb_out[72];
    assign dma_wb_qid = wb_out[71:60];
    assign dma_wb_slot = wb_out[58:44];
    assign dma_wb_data = {wb_wrap, 7'd0, wb_wrap, 5'd0, wb_write, 1'b0, wb_out[42:27], 5'd0, wb_out[26:0], 64'd0};

    always @(posedge clk) begin
        ev_wb <= !rst && wb_out_valid && dma_wb_ready && !wb_out[72];
    end

endmodule
