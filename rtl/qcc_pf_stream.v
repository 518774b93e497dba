// One prefetch stream: binding, slot counters and poll state
module qcc_pf_stream #(
    parameter SLOTS = 16,
    parameter POINTER_WIDTH = 4,
    parameter HELD_WIDTH = 5,
    parameter FLIGHT_WIDTH = 3
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,
    input  wire                     enable,
    input  wire                     tick,

    // binding
    input  wire                     bind_start,
    input  wire [11:0]              bind_qid,
    input  wire [14:0]              bind_last,
    input  wire                     bind_in_order,
    input  wire [15:0]              bind_position,
    input  wire                     kick,

    // bursts
    input  wire                     burst_start,
    input  wire                     burst_end,
    input  wire                     burst_dead,
    input  wire                     burst_empty,
    input  wire                     accept,

    // release
    input  wire                     save_start,
    input  wire                     save_done,
    input  wire                     force_leave,
    input  wire                     cancel,

    // delivery
    input  wire                     deliver_pick,
    input  wire                     deliver_step,
    input  wire [15:0]              step_position,
    input  wire                     deliver_done,

    output reg                      bound,
    output reg                      saving,
    output reg                      leaving,
    output reg                      relist,
    output reg                      settled,
    output wire                     unbind,
    output reg  [11:0]              qid,
    output reg  [14:0]              last,
    output reg                      in_order,
    output reg  [15:0]              position,
    output reg  [POINTER_WIDTH-1:0] read_pointer,
    output reg  [HELD_WIDTH-1:0]    held,
    output reg                      deliver_request,
    output wire                     burst_request,
    output wire                     save_request
);

    localparam [HELD_WIDTH-1:0] FULL_COUNT = SLOTS[HELD_WIDTH-1:0];
    localparam [POINTER_WIDTH-1:0] LAST_SLOT = FULL_COUNT[POINTER_WIDTH-1:0] - 1'b1;

    reg       busy;
    reg       kicked;
    reg       empty;
    reg [1:0] wait_count;
    reg [FLIGHT_WIDTH-1:0] in_flight;

    // requests to the issue arbiter
    wire idle = bound && !busy && !saving;
    wire drained = (held == {HELD_WIDTH{1'b0}});
    wire full = (held == FULL_COUNT);

    // held drops at the pick, but the save must also wait for descriptors
    // between the bank and the pins, so that a READ after it never shows a
    // slot still waiting on fe_desc_ready. in_flight covers that stretch.
    wire transferred = drained && (in_flight == {FLIGHT_WIDTH{1'b0}});

    // The enable only stops new bursts. A stream stays bound while it is
    // clear and goes on from its position once it is set, because the
    // driver will not kick again for descriptors it has already posted.
    assign save_request = idle && transferred && (empty || leaving);
    assign burst_request = idle && enable && !leaving && (wait_count == 2'd0) && !full && !(empty && drained);

    // A kick must win over the end of a burst or save in the same cycle,
    // because the burst may have read the ring before the driver wrote it.
    wire kick_seen = kicked || kick;

    assign unbind = save_done && (leaving || !kick_seen);

    // flags
    always @(posedge clk) begin
        if (rst) begin
            bound      <= 1'b0;
            leaving    <= 1'b0;
            relist     <= 1'b0;
            settled    <= 1'b0;
            busy       <= 1'b0;
            saving     <= 1'b0;
            kicked     <= 1'b0;
            empty      <= 1'b0;
            wait_count <= 2'd0;
        end else begin
            if (bind_start) begin
                bound <= 1'b1;
            end else if (unbind) begin
                bound <= 1'b0;
            end

            // A leaving stream keeps no KICK for itself. The KICK sends the
            // queue to the wait list instead, so that a forced release
            // always frees the stream.
            if (bind_start) begin
                leaving <= 1'b0;
                relist  <= 1'b0;
            end else if (cancel) begin
                leaving <= 1'b1;
                relist  <= 1'b0;
            end else if (force_leave) begin
                leaving <= 1'b1;
                relist  <= 1'b1;
            end else if (kick && leaving) begin
                relist  <= 1'b1;
            end

            if (bind_start) begin
                settled <= 1'b0;
            end else if (burst_end) begin
                settled <= 1'b1;
            end

            if (burst_start) begin
                busy <= 1'b1;
            end else if (burst_end) begin
                busy <= 1'b0;
            end

            if (save_start) begin
                saving <= 1'b1;
            end else if (save_done) begin
                saving <= 1'b0;
            end

            if (kick) begin
                kicked <= 1'b1;
            end else if (bind_start || burst_start || save_start) begin
                kicked <= 1'b0;
            end

            if (bind_start || kick) begin
                empty      <= 1'b0;
                wait_count <= 2'd0;
            end else if (burst_end) begin
                empty      <= burst_empty && !kicked;
                wait_count <= (burst_dead && !kicked) ? 2'd2 : 2'd0;
            end else if (tick && wait_count != 2'd0) begin
                wait_count <= wait_count - 2'd1;
            end
        end
    end

    // held and in-flight descriptors, read pointer
    wire held_several = (held > {{(HELD_WIDTH-1){1'b0}}, 1'b1});

    always @(posedge clk) begin
        if (rst) begin
            held            <= {HELD_WIDTH{1'b0}};
            in_flight       <= {FLIGHT_WIDTH{1'b0}};
            deliver_request <= 1'b0;
            read_pointer    <= {POINTER_WIDTH{1'b0}};
        end else begin
            held <= held + {{(HELD_WIDTH-1){1'b0}}, accept} - {{(HELD_WIDTH-1){1'b0}}, deliver_pick};
            in_flight <= in_flight + {{(FLIGHT_WIDTH-1){1'b0}}, deliver_pick} - {{(FLIGHT_WIDTH-1){1'b0}}, deliver_done};
            deliver_request <= accept || (deliver_pick ? held_several : deliver_request);
            if (deliver_step) begin
                read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
        end
    end

    // queue fields, loaded at bind_start
    wire bind_clk;

    qcc_clock_gate u_bind_gate (
        .clk         (clk),
        .enable      (bind_start),
        .test_enable (scan_en),
        .gated_clk   (bind_clk)
    );

    always @(posedge bind_clk) begin
        qid      <= bind_qid;
        last     <= bind_last;
        in_order <= bind_in_order;
    end

    // next slot to deliver
    wire position_clk;

    qcc_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (bind_start || deliver_step),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk) begin
        position <= bind_start ? bind_position : step_position;
    end

endmodule
