// Event suppression and MSI-X requests.
// Every used write is checked against the cached event fields while its
// write-done is on the way. On the write-done it either notifies, or takes the
// event entry of its queue, which reads the driver's event suppression
// structure and decides for every run merged into it. A run that finds no entry
// notifies at once, and an entry whose runs reach a ring's worth of descriptors
// notifies without comparing. A run notified on the cached fields also takes a
// free entry that reads the driver's flags again, and each value read goes back
// into the context unless it is the ENABLE already cached there.
module qcc_notify #(
    parameter PENDING_DEPTH = 8,
    parameter EVENT_ENTRIES = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        ctl_ntf_enable,

    input  wire        run_valid,
    output wire        run_ready,
    input  wire [11:0] run_qid,
    input  wire [15:0] run_old_used,
    input  wire [15:0] run_new_used,
    input  wire [17:0] run_event,
    input  wire [15:0] run_ring_size,
    input  wire        run_stored,

    input  wire        dma_wb_done_valid,
    output wire        dma_wb_done_ready,
    input  wire        dma_wb_done_flush,

    output reg         evt_req_valid,
    input  wire        evt_req_ready,
    output reg  [11:0] evt_req_qid,
    input  wire        evt_rsp_valid,
    input  wire [11:0] evt_rsp_qid,
    input  wire [17:0] evt_rsp_data,

    output reg         store_valid,
    input  wire        store_ready,
    output reg  [11:0] store_qid,
    output reg  [17:0] store_event,

    output wire        ntf_valid,
    input  wire        ntf_ready,
    output wire [11:0] ntf_qid,

    input  wire [11:0] work_qid,
    output reg         work_busy,

    output reg         ev_ntf
);

    localparam PENDING_COUNT_WIDTH = $clog2(PENDING_DEPTH + 1);
    localparam PENDING_POINTER_WIDTH = (PENDING_DEPTH > 1) ? $clog2(PENDING_DEPTH) : 1;
    localparam INDEX_WIDTH = (EVENT_ENTRIES > 1) ? $clog2(EVENT_ENTRIES) : 1;

    localparam [2:0] ENTRY_FREE    = 3'd0;
    localparam [2:0] ENTRY_WAIT    = 3'd1;
    localparam [2:0] ENTRY_SENT    = 3'd2;
    localparam [2:0] ENTRY_READY   = 3'd3;
    localparam [2:0] ENTRY_BUSY    = 3'd4;
    localparam [2:0] ENTRY_DECIDED = 3'd5;

    reg ntf_enable;

    always @(posedge clk) begin
        ntf_enable <= ctl_ntf_enable;
    end

    // event table
    reg [2:0]  entry_state     [0:EVENT_ENTRIES-1];
    reg [11:0] entry_qid       [0:EVENT_ENTRIES-1];
    reg [15:0] entry_old       [0:EVENT_ENTRIES-1];
    reg [15:0] entry_new       [0:EVENT_ENTRIES-1];
    reg [15:0] entry_ring_size [0:EVENT_ENTRIES-1];
    reg [15:0] entry_sent_new  [0:EVENT_ENTRIES-1];
    reg [17:0] entry_event     [0:EVENT_ENTRIES-1];
    reg        entry_notify    [0:EVENT_ENTRIES-1];
    reg        entry_joined    [0:EVENT_ENTRIES-1];
    reg [15:0] entry_room      [0:EVENT_ENTRIES-1];
    reg        entry_wide      [0:EVENT_ENTRIES-1];
    reg        entry_filled    [0:EVENT_ENTRIES-1];
    reg        entry_sent_filled [0:EVENT_ENTRIES-1];
    reg        entry_enabled   [0:EVENT_ENTRIES-1];

    // first entry in each state
    reg                   ready_found;
    reg [INDEX_WIDTH-1:0] ready_index;
    reg                   wait_found;
    reg [INDEX_WIDTH-1:0] wait_index;
    reg                   decided_found;
    reg [INDEX_WIDTH-1:0] decided_index;
    reg                   free_found;
    reg [INDEX_WIDTH-1:0] free_index;

    always @(*) begin
        ready_found   = 1'b0;
        ready_index   = {INDEX_WIDTH{1'b0}};
        wait_found    = 1'b0;
        wait_index    = {INDEX_WIDTH{1'b0}};
        decided_found = 1'b0;
        decided_index = {INDEX_WIDTH{1'b0}};
        free_found    = 1'b0;
        free_index    = {INDEX_WIDTH{1'b0}};
        for (int e = EVENT_ENTRIES - 1; e >= 0; e = e - 1) begin
            if (entry_state[e] == ENTRY_READY) begin
                ready_found = 1'b1;
                ready_index = e[INDEX_WIDTH-1:0];
            end
            if (entry_state[e] == ENTRY_WAIT) begin
                wait_found = 1'b1;
                wait_index = e[INDEX_WIDTH-1:0];
            end
            if (entry_state[e] == ENTRY_DECIDED) begin
                decided_found = 1'b1;
                decided_index = e[INDEX_WIDTH-1:0];
            end
            if (entry_state[e] == ENTRY_FREE) begin
                free_found = 1'b1;
                free_index = e[INDEX_WIDTH-1:0];
            end
        end
    end

    // decision pipeline
    reg [PENDING_COUNT_WIDTH-1:0] pending_reserved;

    wire fresh_insert = ready_found;
    wire pending_room = (pending_reserved != PENDING_DEPTH[PENDING_COUNT_WIDTH-1:0]);
    wire run_take = run_valid && run_ready;

    assign run_ready = pending_room && !fresh_insert;

    // inputs straight from the write-back result register or a table entry
    // An EVENT_STORE issued after a run's CPL_ADVANCE changes the context
    // under the run's cached flags, so such a run never skips its store.
    // Runs are marked in the cycle after the store is taken, while the
    // store register still holds it, to keep the marks off the pipeline's
    // ready path.
    reg store_take;

    always @(posedge clk) begin
        if (rst) begin
            store_take <= 1'b0;
        end else begin
            store_take <= store_valid && store_ready;
        end
    end
    wire store_enable = (store_event[17:16] == 2'd0);

    wire                   first_valid = fresh_insert || run_take;
    wire                   first_fresh = fresh_insert;
    wire [INDEX_WIDTH-1:0] first_index = ready_index;
    wire [11:0]            first_qid = fresh_insert ? entry_qid[ready_index] : run_qid;
    wire [1:0]             first_flags = fresh_insert ? entry_event[ready_index][17:16] : run_event[17:16];
    wire [15:0]            first_ring_size = fresh_insert ? entry_ring_size[ready_index] : run_ring_size;
    wire [15:0]            first_old = fresh_insert ? entry_old[ready_index] : run_old_used;
    wire [15:0]            first_new = fresh_insert ? entry_sent_new[ready_index] : run_new_used;
    wire [15:0]            first_event = fresh_insert ? entry_event[ready_index][15:0] : run_event[15:0];
    wire                   first_stored = run_stored || (store_take && (store_qid == run_qid));

    // linear positions
    wire [15:0] first_linear_old = first_old[15] ? {1'b0, first_old[14:0]} : first_old[14:0] + first_ring_size;
    wire [15:0] first_linear_new = first_new[15] ? {1'b0, first_new[14:0]} : first_new[14:0] + first_ring_size;
    wire [15:0] first_linear_event = first_event[15] ? {1'b0, first_event[14:0]} : first_event[14:0] + first_ring_size;

    reg                   second_valid;
    reg                   second_fresh;
    reg [INDEX_WIDTH-1:0] second_index;
    reg [11:0]            second_qid;
    reg [1:0]             second_flags;
    reg [15:0]            second_ring_size;
    reg [15:0]            second_old;
    reg [15:0]            second_new;
    reg [15:0]            second_linear_old;
    reg [15:0]            second_linear_new;
    reg [15:0]            second_linear_event;
    reg                   second_stored;

    always @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    always @(posedge clk) begin
        second_fresh        <= first_fresh;
        second_index        <= first_index;
        second_qid          <= first_qid;
        second_flags        <= first_flags;
        second_ring_size    <= first_ring_size;
        second_old          <= first_old;
        second_new          <= first_new;
        second_linear_old   <= first_linear_old;
        second_linear_new   <= first_linear_new;
        second_linear_event <= first_linear_event;
        second_stored       <= first_stored;
    end

    // distances modulo twice the ring size
    // For a ring of 32,768 the modulus is 2^16 and the correction vanishes.
    wire [15:0] double_ring = {second_ring_size[14:0], 1'b0};
    wire [16:0] event_difference = {1'b0, second_linear_event} - {1'b0, second_linear_old};
    wire [16:0] new_difference = {1'b0, second_linear_new} - {1'b0, second_linear_old};
    wire [15:0] event_wrapped = event_difference[15:0] + double_ring;
    wire [15:0] new_wrapped = new_difference[15:0] + double_ring;
    wire [15:0] event_distance = event_difference[16] ? event_wrapped : event_difference[15:0];
    wire [15:0] new_distance = new_difference[16] ? new_wrapped : new_difference[15:0];

    reg                   third_valid;
    reg                   third_fresh;
    reg [INDEX_WIDTH-1:0] third_index;
    reg [11:0]            third_qid;
    reg [1:0]             third_flags;
    reg [15:0]            third_ring_size;
    reg [15:0]            third_old;
    reg [15:0]            third_new;
    reg [15:0]            third_event_distance;
    reg [15:0]            third_new_distance;
    reg                   third_stored;

    always @(posedge clk) begin
        if (rst) begin
            third_valid <= 1'b0;
        end else begin
            third_valid <= second_valid;
        end
    end

    always @(posedge clk) begin
        third_fresh          <= second_fresh;
        third_index          <= second_index;
        third_qid            <= second_qid;
        third_flags          <= second_flags;
        third_ring_size      <= second_ring_size;
        third_old            <= second_old;
        third_new            <= second_new;
        third_event_distance <= event_distance;
        third_new_distance   <= new_distance;
        third_stored         <= second_stored || (store_take && (store_qid == second_qid));
    end

    // ENABLE, or DESC with the event position inside the run
    wire crossed = (third_event_distance < third_new_distance);
    wire third_notify = (third_flags == 2'd0) || ((third_flags == 2'd2) && crossed);
    wire pending_push = third_valid && !third_fresh;
    wire third_enabled = (third_flags == 2'd0) && !third_stored && !(store_take && (store_qid == third_qid));

    // entries waiting for their write-done
    wire        pending_valid;
    wire        pending_pop;
    wire [77:0] pending_head;

    /* verilator lint_off PINCONNECTEMPTY */
    qcc_fifo #(.WIDTH(78), .DEPTH(PENDING_DEPTH), .COUNT_WIDTH(PENDING_COUNT_WIDTH)) u_pending (
        .clk        (clk),
        .rst        (rst),
        .push_valid (pending_push),
        .push_ready (),
        .push_data  ({third_enabled, third_new_distance, third_qid, third_notify, third_old, third_new, third_ring_size}),
        .pop_valid  (pending_valid),
        .pop_ready  (pending_pop),
        .pop_data   (pending_head),
        .count      ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge clk) begin
        if (rst) begin
            pending_reserved <= {PENDING_COUNT_WIDTH{1'b0}};
        end else if (run_take && !pending_pop) begin
            pending_reserved <= pending_reserved + 1'b1;
        end else if (!run_take && pending_pop) begin
            pending_reserved <= pending_reserved - 1'b1;
        end
    end

    wire        head_cached = pending_head[77];
    wire [15:0] head_length = pending_head[76:61];
    wire [11:0] head_qid = pending_head[60:49];
    wire        head_notify = pending_head[48];
    wire [15:0] head_old = pending_head[47:32];
    wire [15:0] head_new = pending_head[31:16];
    wire [15:0] head_ring_size = pending_head[15:0];

    // queue IDs of the pending entries, for the work query
    reg [PENDING_DEPTH-1:0]         pending_live;
    reg [PENDING_DEPTH-1:0]         pending_stored;
    reg [11:0]                      pending_qid [0:PENDING_DEPTH-1];
    reg [PENDING_POINTER_WIDTH-1:0] pending_write;
    reg [PENDING_POINTER_WIDTH-1:0] pending_read;

    always @(posedge clk) begin
        if (rst) begin
            pending_live  <= {PENDING_DEPTH{1'b0}};
            pending_write <= {PENDING_POINTER_WIDTH{1'b0}};
            pending_read  <= {PENDING_POINTER_WIDTH{1'b0}};
        end else begin
            if (pending_pop) begin
                pending_live[pending_read] <= 1'b0;
                pending_read <= pending_read + 1'b1;
            end
            if (pending_push) begin
                pending_live[pending_write] <= 1'b1;
                pending_write <= pending_write + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (pending_push) begin
            pending_qid[pending_write] <= third_qid;
        end
    end

    always @(posedge clk) begin
        for (int i = 0; i < PENDING_DEPTH; i = i + 1) begin
            if (pending_push && (pending_write == i[PENDING_POINTER_WIDTH-1:0])) begin
                pending_stored[i] <= 1'b0;
            end else if (store_take && pending_live[i] && (pending_qid[i] == store_qid)) begin
                pending_stored[i] <= 1'b1;
            end
        end
    end

    wire head_enabled = head_cached && !pending_stored[pending_read];

    // write-done pin register
    // The enable travels with each write-done, so a change only applies to
    // write-dones that arrive after it. Entries already taken finish normally.
    wire done_valid;
    wire done_flush;
    wire done_enable;
    wire done_pop;

    qcc_skid #(.WIDTH(2)) u_done_pin (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (dma_wb_done_valid),
        .in_ready  (dma_wb_done_ready),
        .in_data   ({ntf_enable, dma_wb_done_flush}),
        .out_valid (done_valid),
        .out_ready (done_pop),
        .out_data  ({done_enable, done_flush})
    );

    // Write-dones of writes sent before the reset are dropped up to the
    // flush marker's own write-done.
    reg discard;

    always @(posedge clk) begin
        if (rst) begin
            discard <= 1'b1;
        end else if (done_valid && done_flush) begin
            discard <= 1'b0;
        end
    end

    // table lookup for the head entry
    reg                   head_match;
    reg [INDEX_WIDTH-1:0] head_index;

    always @(*) begin
        head_match = 1'b0;
        head_index = {INDEX_WIDTH{1'b0}};
        for (int e = EVENT_ENTRIES - 1; e >= 0; e = e - 1) begin
            if ((entry_state[e] != ENTRY_FREE) && (entry_qid[e] == head_qid)) begin
                head_match = 1'b1;
                head_index = e[INDEX_WIDTH-1:0];
            end
        end
    end

    // finished entries notify and pass the fresh value on
    // An entry finishes only while the store register is empty. Replacing a
    // waiting store would leave a stale value in the context, and a stale
    // ENABLE costs a notification before it is read again.
    wire ntf_in_ready;
    wire decided_notify = entry_notify[decided_index];
    wire finish = decided_found && !store_valid && (!decided_notify || ntf_in_ready);
    wire finish_ntf = finish && decided_notify;
    wire store_skip = entry_enabled[decided_index] && (entry_event[decided_index][17:16] == 2'd0);
    wire store_load = finish && !store_skip;

    // pairing of write-dones with entries
    // A run that needs a read but finds every entry taken by other queues
    // notifies at once. Holding its write-done instead stalls every queue for
    // a whole EVENT round trip. A run notified on the cached fields takes a
    // free entry too, with an empty span, so that the driver's flags are read
    // again and a stale ENABLE does not last.
    wire pair = done_valid && !done_flush && !discard && pending_valid;
    wire pair_entry = head_match || free_found;
    wire pair_ntf = pair && done_enable && (head_notify || !pair_entry);
    wire pair_event = pair && done_enable && !head_notify && pair_entry;
    wire pair_ntf_ok = ntf_in_ready && !finish_ntf;
    wire pair_done = pair && (!pair_ntf || pair_ntf_ok);

    assign pending_pop = pair_done;
    assign done_pop = pair_done || (done_valid && (discard || done_flush));

    wire pair_merge = pair_done && pair_event && head_match;
    wire pair_allocate = pair_done && done_enable && !head_match && free_found;

    // event request and response registers
    wire                   request_want = wait_found;
    wire                   request_load = (!evt_req_valid || evt_req_ready) && request_want;
    reg                    response_valid;
    reg [11:0]             response_qid;
    reg [17:0]             response_data;

    always @(posedge clk) begin
        if (rst) begin
            evt_req_valid <= 1'b0;
        end else if (!evt_req_valid || evt_req_ready) begin
            evt_req_valid <= request_want;
        end
    end

    always @(posedge clk) begin
        if (request_load) begin
            evt_req_qid <= entry_qid[wait_index];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= evt_rsp_valid;
        end
        response_qid  <= evt_rsp_qid;
        response_data <= evt_rsp_data;
    end

    // room left before the merged span covers the whole ring
    wire [16:0] merge_room = {1'b0, entry_room[head_index]} - {1'b0, head_length};
    wire [15:0] allocate_room = head_ring_size - head_length;

    // table update
    // A read covers the span up to entry_sent_new. A run merged once the read
    // may have gone out is past that span and sets entry_joined. Distances are
    // only exact below twice the ring size, so once the runs of an entry reach
    // the ring size (entry_wide) its next decision notifies. A span without a
    // run (entry_sent_filled clear) never notifies.
    always @(posedge clk) begin
        for (int e = 0; e < EVENT_ENTRIES; e = e + 1) begin
            if (rst) begin
                entry_state[e]  <= ENTRY_FREE;
                entry_joined[e] <= 1'b0;
            end else if (pair_allocate && (free_index == e[INDEX_WIDTH-1:0])) begin
                entry_state[e]     <= ENTRY_WAIT;
                entry_qid[e]       <= head_qid;
                entry_old[e]       <= head_notify ? head_new : head_old;
                entry_new[e]       <= head_new;
                entry_ring_size[e] <= head_ring_size;
                entry_joined[e]    <= 1'b0;
                entry_filled[e]    <= !head_notify;
                entry_enabled[e]   <= (store_take && (store_qid == head_qid)) ? store_enable : head_enabled;
                entry_room[e]      <= head_notify ? head_ring_size : allocate_room;
                entry_wide[e]      <= !head_notify && (allocate_room == 16'd0);
            end else begin
                if (store_take && (entry_state[e] != ENTRY_FREE) && (entry_qid[e] == store_qid)) begin
                    entry_enabled[e] <= store_enable;
                end
                if (request_load && (wait_index == e[INDEX_WIDTH-1:0])) begin
                    entry_state[e]       <= ENTRY_SENT;
                    entry_sent_new[e]    <= entry_new[e];
                    entry_sent_filled[e] <= entry_filled[e];
                    entry_joined[e]      <= 1'b0;
                end
                if (response_valid && (entry_state[e] == ENTRY_SENT) && (entry_qid[e] == response_qid)) begin
                    entry_state[e] <= ENTRY_READY;
                    entry_event[e] <= response_data;
                end
                if (fresh_insert && (ready_index == e[INDEX_WIDTH-1:0])) begin
                    entry_state[e] <= ENTRY_BUSY;
                end
                if (third_valid && third_fresh && (third_index == e[INDEX_WIDTH-1:0])) begin
                    entry_state[e]  <= ENTRY_DECIDED;
                    entry_notify[e] <= (third_notify || entry_wide[e]) && entry_sent_filled[e];
                end

                // merged runs
                if (pair_merge && (head_index == e[INDEX_WIDTH-1:0])) begin
                    entry_new[e]  <= head_new;
                    entry_room[e] <= merge_room[15:0];
                    if (merge_room[16] || (merge_room[15:0] == 16'd0)) begin
                        entry_wide[e] <= 1'b1;
                    end
                    if ((entry_state[e] != ENTRY_WAIT) || (request_load && (wait_index == e[INDEX_WIDTH-1:0]))) begin
                        entry_joined[e] <= 1'b1;
                    end else begin
                        entry_filled[e] <= 1'b1;
                    end
                end

                // A notification stands for every merged run, a run merged in
                // this very cycle included. Without one, runs past the covered
                // span are read again.
                if (finish && (decided_index == e[INDEX_WIDTH-1:0])) begin
                    entry_old[e]     <= entry_sent_new[e];
                    entry_enabled[e] <= (entry_event[e][17:16] == 2'd0);
                    if (decided_notify) begin
                        entry_state[e] <= ENTRY_FREE;
                    end else if (entry_joined[e] || (pair_merge && (head_index == e[INDEX_WIDTH-1:0]))) begin
                        entry_state[e]  <= ENTRY_WAIT;
                        entry_joined[e] <= 1'b0;
                        entry_filled[e] <= 1'b1;
                    end else begin
                        entry_state[e] <= ENTRY_FREE;
                    end
                end
            end
        end
    end

    // event store towards the pipeline
    // A value is not stored when it and the cached flags are both ENABLE,
    // which keeps the reads after cached notifications from costing issue slots.
    always @(posedge clk) begin
        if (rst) begin
            store_valid <= 1'b0;
        end else if (store_load) begin
            store_valid <= 1'b1;
        end else if (store_ready) begin
            store_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (store_load) begin
            store_qid   <= entry_qid[decided_index];
            store_event <= entry_event[decided_index];
        end
    end

    // notification pin register
    wire [11:0] ntf_in_qid = finish_ntf ? entry_qid[decided_index] : head_qid;

    qcc_skid #(.WIDTH(12)) u_ntf_pin (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (finish_ntf || (pair_ntf && pair_ntf_ok)),
        .in_ready  (ntf_in_ready),
        .in_data   (ntf_in_qid),
        .out_valid (ntf_valid),
        .out_ready (ntf_ready),
        .out_data  (ntf_qid)
    );

    always @(posedge clk) begin
        ev_ntf <= !rst && ntf_valid && ntf_ready;
    end

    // second entry of the notification pin register, for the work query
    reg [11:0] ntf_spare_qid;

    always @(posedge clk) begin
        if (ntf_in_ready) begin
            ntf_spare_qid <= ntf_in_qid;
        end
    end

    // completion work of the queue in S2
    reg entry_match;
    reg pending_match;

    always @(*) begin
        entry_match = 1'b0;
        for (int e = 0; e < EVENT_ENTRIES; e = e + 1) begin
            entry_match = entry_match || ((entry_state[e] != ENTRY_FREE) && (entry_qid[e] == work_qid));
        end
        pending_match = 1'b0;
        for (int i = 0; i < PENDING_DEPTH; i = i + 1) begin
            pending_match = pending_match || (pending_live[i] && (pending_qid[i] == work_qid));
        end
    end

    always @(posedge clk) begin
        work_busy <= entry_match
                  || pending_match
                  || (second_valid && (second_qid == work_qid))
                  || (third_valid && (third_qid == work_qid))
                  || (store_valid && (store_qid == work_qid))
                  || (ntf_valid && (ntf_qid == work_qid))
                  || (ntf_valid && !ntf_in_ready && (ntf_spare_qid == work_qid));
    end

endmodule
