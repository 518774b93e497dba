// Lookup pipeline. An operation issued in a read slot reads the tag word and all four ways (S1),
// compares tags, decides hit, miss, park or send-back and picks the way (S2), applies its update
// (S3), and writes the way, the tag word and its result in the following write slot (S4). Issue is
// at most every second cycle, so the only stale read is that of the operation exactly two cycles
// ahead. S2 decides from registered values whether that operation's result register replaces the
// read, and S3 closes the forwarding loop in one cycle: result, 2:1 select, increment, result.
module qcc_lookup (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // issue (S1)
    input  wire         issue_valid,
    input  wire [3:0]   issue_code,
    input  wire [11:0]  issue_qid,
    input  wire [63:0]  issue_arg,
    input  wire [7:0]   issue_tag,
    input  wire [1:0]   issue_source,
    input  wire         issue_replay,
    output reg          clear_busy,
    output wire         clear_running,

    // miss state, read in S2
    input  wire [3:0]   entry_active,
    input  wire [3:0]   entry_replaying,
    input  wire [47:0]  entry_qid,
    input  wire [7:0]   entry_way,
    input  wire         park_full,
    input  wire         evict_room,
    input  wire [127:0] fill_data,
    output wire         fill_taken,
    output reg          s2_valid,
    output reg  [11:0]  s2_qid,

    // outcome (S3)
    output reg          s3_valid,
    output reg  [3:0]   s3_code,
    output reg  [11:0]  s3_qid,
    output reg  [63:0]  s3_arg,
    output reg  [7:0]   s3_tag,
    output reg  [1:0]   s3_source,
    output reg          s3_replay,
    output reg          s3_finish,
    output reg          s3_sendback,
    output reg          s3_park,
    output reg          s3_alloc,
    output reg          s3_rearm,
    output reg  [1:0]   s3_entry,
    output reg  [1:0]   s3_way,

    // eviction (S4) and its transfer on dma_ctx_req_
    output wire         evict_push,
    output wire [11:0]  evict_qid,
    output wire [127:0] evict_data,
    input  wire         evict_taken,
    input  wire [11:0]  ctx_req_qid,

    // tag macro
    output wire         tag_ce,
    output wire         tag_we,
    output wire [7:0]   tag_addr,
    output wire [31:0]  tag_wdata,
    input  wire [31:0]  tag_rdata,

    // way macros
    output wire [3:0]   way_ce,
    output wire [3:0]   way_we,
    output wire [7:0]   way_addr,
    output wire [127:0] way_wdata,
    input  wire [127:0] way0_rdata,
    input  wire [127:0] way1_rdata,
    input  wire [127:0] way2_rdata,
    input  wire [127:0] way3_rdata,

    // front-end responses
    output wire         fe_rsp_push,
    output wire [149:0] fe_rsp_entry,

    // prefetch
    output wire [11:0]  pf_query_qid,
    input  wire         pf_query_served,
    input  wire         pf_query_closing,
    input  wire         pf_room,
    output wire         kick_valid,
    output wire [11:0]  kick_qid,
    output wire [127:0] kick_ctx,
    output wire         kick_bind,
    output wire         pf_res_valid,
    output wire [7:0]   pf_res_tag,
    output wire         pf_cancel_valid,

    // completion work of the queue in S2, registered in the units
    input  wire         cpl_work_busy,

    // completion results
    output wire         cpl_res_valid,
    input  wire         cpl_res_ready,
    output wire [11:0]  cpl_res_qid,
    output wire [63:0]  cpl_res_arg,
    output wire [7:0]   cpl_res_tag,
    output wire [127:0] cpl_res_ctx,
    output wire [15:0]  cpl_res_old_used,
    output reg          cpl_res_taken,

    // counter events
    output wire         ev_op,
    output wire         ev_hit,
    output wire         ev_miss,
    output wire         ev_retry,
    output wire         ev_kick_refused
);

    localparam SOURCE_MISS = 2'd0;
    localparam SOURCE_CPL  = 2'd1;
    localparam SOURCE_PF   = 2'd2;
    localparam SOURCE_FE   = 2'd3;

    localparam OP_INIT        = 4'd1;
    localparam OP_KICK        = 4'd2;
    localparam OP_SET_CHAIN   = 4'd3;
    localparam OP_INVALIDATE  = 4'd4;
    localparam OP_PF_SAVE     = 4'd8;
    localparam OP_CPL_ADVANCE = 4'd9;
    localparam OP_EVENT_STORE = 4'd10;
    localparam OP_PF_BIND     = 4'd11;

    localparam STATUS_OK    = 2'd0;
    localparam STATUS_RETRY = 2'd1;
    localparam STATUS_BAD   = 2'd2;

    integer i;

    // LRU ages: the touched way becomes 0 and every way no older than it ages by one.
    // Equal ages only occur after the tag clear and sort themselves out on use.
    function [7:0] touch_ages;
        input [7:0] ages;
        input [1:0] way;
        integer k;
        reg [1:0] touched_age;
        begin
            touched_age = ages[2*way +: 2];
            touch_ages = ages;
            for (k = 0; k < 4; k = k + 1) begin
                if (k[1:0] == way) begin
                    touch_ages[2*k +: 2] = 2'd0;
                end else if (ages[2*k +: 2] <= touched_age && ages[2*k +: 2] != 2'd3) begin
                    touch_ages[2*k +: 2] = ages[2*k +: 2] + 2'd1;
                end
            end
        end
    endfunction

    function [3:0] lowest_one;
        input [3:0] bits;
        begin
            lowest_one = bits & (~bits + 4'd1);
        end
    endfunction

    function [1:0] encode_way;
        input [3:0] one_hot;
        integer k;
        begin
            encode_way = 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                encode_way = encode_way | (one_hot[k] ? k[1:0] : 2'd0);
            end
        end
    endfunction

    // S3 and S4 registers used by the forwarding paths
    reg [31:0]  s3_tag_word;
    reg         s3_tag_write;
    reg         s4_valid;
    reg [11:0]  s4_qid;
    reg [31:0]  s4_tag_word;
    reg         s4_tag_write;
    reg [1:0]   s4_way;
    reg         s4_way_write;
    reg         s4_forward_ok;
    reg [127:0] result;

    // tag clear after reset and memory test
    reg [7:0] clear_index;

    always @(posedge clk) begin
        if (rst) begin
            clear_busy  <= 1'b1;
            clear_index <= 8'd0;
        end else if (clear_busy) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255) begin
                clear_busy <= 1'b0;
            end
        end
    end

    assign clear_running = clear_busy && !rst;

    // S1 issue and read
    wire set_ahead = s3_valid && s3_tag_write && (s3_qid[7:0] == issue_qid[7:0]);

    reg [3:0]  s2_code;
    reg [63:0] s2_arg;
    reg [7:0]  s2_tag;
    reg [1:0]  s2_source;
    reg        s2_replay;
    reg        s2_tag_forward;

    wire s2_clock;

    qcc_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= issue_valid;
        end
    end

    always @(posedge s2_clock) begin
        s2_code        <= issue_code;
        s2_qid         <= issue_qid;
        s2_arg         <= issue_arg;
        s2_tag         <= issue_tag;
        s2_source      <= issue_source;
        s2_replay      <= issue_replay;
        s2_tag_forward <= set_ahead;
    end

    // S2 operation decode
    wire s2_from_fe     = (s2_source == SOURCE_FE);
    wire s2_fill        = (s2_source == SOURCE_MISS);
    wire s2_init        = s2_from_fe && (s2_code == OP_INIT);
    wire s2_kick        = s2_from_fe && (s2_code == OP_KICK);
    wire s2_set_chain   = s2_from_fe && (s2_code == OP_SET_CHAIN);
    wire s2_invalidate  = s2_from_fe && (s2_code == OP_INVALIDATE);
    wire s2_bad         = s2_from_fe && (s2_code > OP_INVALIDATE);
    wire s2_pf_save     = (s2_source == SOURCE_PF) && (s2_code == OP_PF_SAVE);
    wire s2_pf_bind     = (s2_source == SOURCE_PF) && (s2_code == OP_PF_BIND);
    wire s2_cpl_advance = (s2_source == SOURCE_CPL) && (s2_code == OP_CPL_ADVANCE);
    wire s2_event_store = (s2_source == SOURCE_CPL) && (s2_code == OP_EVENT_STORE);
    wire s2_modifies    = s2_init || s2_set_chain || s2_pf_save || s2_cpl_advance || s2_event_store;

    // S2 set state, forwarded from the operation ahead
    wire [31:0] tag_word = s2_tag_forward ? s4_tag_word : tag_rdata;
    wire [7:0]  ages = tag_word[31:24];

    reg [3:0] way_valid;
    reg [3:0] way_dirty;
    reg [3:0] hit_ways;
    reg [3:0] age_three;
    reg [3:0] age_two;
    reg [3:0] age_one;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            way_valid[i] = tag_word[6*i + 4];
            way_dirty[i] = tag_word[6*i + 5];
            hit_ways[i]  = tag_word[6*i + 4] && (tag_word[6*i +: 4] == s2_qid[11:8]);
            age_three[i] = (ages[2*i +: 2] == 2'd3);
            age_two[i]   = (ages[2*i +: 2] == 2'd2);
            age_one[i]   = (ages[2*i +: 2] == 2'd1);
        end
    end

    // S2 miss entry compare
    reg [3:0] queue_match;
    reg [3:0] pending_ways;

    always @(*) begin
        pending_ways = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            queue_match[i] = entry_active[i] && (entry_qid[12*i +: 12] == s2_qid);
            if (entry_active[i] && (entry_qid[12*i +: 8] == s2_qid[7:0])) begin
                pending_ways[entry_way[2*i +: 2]] = 1'b1;
            end
        end
    end

    wire       queue_parked = |queue_match;
    wire       entry_replay_match = |(queue_match & entry_replaying);
    wire [1:0] match_entry = encode_way(queue_match);
    wire [1:0] match_way = entry_way[2*match_entry +: 2];
    wire       free_entry = !(&entry_active);

    // S2 hit
    wire       hit = |hit_ways;
    wire [1:0] hit_way = encode_way(hit_ways);
    wire       hit_dirty = |(hit_ways & way_dirty);

    // S2 victim: an invalid way first, then the oldest, never a way that waits for a fill
    wire [3:0] eligible = ~pending_ways;
    wire [3:0] invalid_ways = eligible & ~way_valid;
    wire [3:0] oldest_ways = (|(eligible & age_three)) ? (eligible & age_three) :
                             (|(eligible & age_two))   ? (eligible & age_two) :
                             (|(eligible & age_one))   ? (eligible & age_one) :
                                                         eligible;
    wire [3:0] victim_ways = lowest_one((|invalid_ways) ? invalid_ways : oldest_ways);
    wire [1:0] victim_way = encode_way(victim_ways);
    wire       victim_dirty = |(victim_ways & way_valid & way_dirty);
    wire [3:0] victim_tag = tag_word[6*victim_way +: 4];

    // S2 decision
    // One INVALIDATE response at a time waits for its EVICT, so a second
    // INVALIDATE that writes back is sent back like one without eviction room.
    wire evict_for_invalidate = s2_invalidate && hit_dirty;
    wire held_busy;
    wire evict_blocked = !evict_room || held_busy;

    reg finish;
    reg sendback;
    reg park;
    reg alloc;
    reg rearm;

    always @(*) begin
        finish   = 1'b0;
        sendback = 1'b0;
        park     = 1'b0;
        alloc    = 1'b0;
        rearm    = 1'b0;
        if (s2_fill) begin
            finish = 1'b1;
        end else if (s2_replay) begin
            // A replay whose entry was re-armed stays parked, in place
            if (entry_replay_match && hit) begin
                finish = !(evict_for_invalidate && evict_blocked);
            end else if (entry_replay_match) begin
                rearm = 1'b1;
            end
        end else if (queue_parked) begin
            park     = !park_full;
            sendback = park_full;
        end else if (hit) begin
            finish   = !(evict_for_invalidate && evict_blocked);
            sendback = evict_for_invalidate && evict_blocked;
        end else if (!free_entry || !(|eligible) || park_full || (victim_dirty && !evict_room)) begin
            sendback = 1'b1;
        end else begin
            alloc = 1'b1;
        end
    end

    // S2 new tag word
    wire [1:0] touched_way = s2_fill ? match_way : hit_way;
    reg  [31:0] next_tag_word;

    // The way fields are written at constant offsets. Yosys turns a variable +: write into a
    // select with a negative offset, and Verilator reads that select of the netlist as zero.
    always @(*) begin
        next_tag_word = tag_word;
        if (s2_fill) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (match_way == i[1:0]) begin
                    next_tag_word[6*i +: 6] = {2'b01, s2_qid[11:8]};
                end
            end
            next_tag_word[31:24] = touch_ages(ages, touched_way);
        end else if (alloc) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (victim_way == i[1:0]) begin
                    next_tag_word[6*i +: 6] = {2'b00, s2_qid[11:8]};
                end
            end
        end else if (finish && s2_invalidate) begin
            next_tag_word[6*hit_way + 4] = 1'b0;
            next_tag_word[6*hit_way + 5] = 1'b0;
        end else if (finish) begin
            next_tag_word[6*hit_way + 5] = way_dirty[hit_way] || s2_modifies;
            next_tag_word[31:24] = touch_ages(ages, touched_way);
        end
    end

    // S2 forwarding, decided from registered values beside the macro read
    wire       forward_same_queue = s4_valid && s4_forward_ok && (s4_qid == s2_qid);
    wire       forward_set = s2_tag_forward && s4_forward_ok;
    wire [3:0] victim_stale = {4{forward_set}} & (4'd1 << s4_way);

    // S2 context select, one-hot over ways, fill and INIT; the result register joins in S3
    wire       init_hit = s2_init && hit;
    wire       select_fill = s2_fill;
    wire       select_init = init_hit;
    wire       select_result = !s2_fill && (hit ? (!s2_init && forward_same_queue) : |(victim_ways & victim_stale));
    wire [3:0] select_way = {4{!s2_fill && !init_hit}}
                            & (hit ? (hit_ways & ~{4{forward_same_queue}}) : (victim_ways & ~victim_stale));

    wire [15:0]  init_ring_size = (s2_arg[15:0] == 16'd0) ? 16'h8000 : s2_arg[15:0];
    wire [127:0] init_ctx = {28'd0, 16'd0, 16'd0, init_ring_size, 1'b1, s2_arg[16],
                             2'b00, 1'b1, 15'd0, 1'b1, 15'd0, 1'b1, 15'd0};

    // A missing INIT still carries its victim towards the eviction buffer.
    wire [127:0] s2_ctx = ({128{select_way[0]}} & way0_rdata)
                        | ({128{select_way[1]}} & way1_rdata)
                        | ({128{select_way[2]}} & way2_rdata)
                        | ({128{select_way[3]}} & way3_rdata)
                        | ({128{select_fill}} & fill_data)
                        | ({128{select_init}} & init_ctx);

    assign fill_taken = s2_valid && s2_fill;

    // The arbiter keeps a sent-back completion operation in its retry register,
    // where the work query cannot see it, so its queue is kept here too.
    reg        cpl_retry_valid;
    reg [11:0] cpl_retry_qid;

    wire s3_cpl_port = s3_valid && !s3_replay && (s3_source == SOURCE_CPL);

    always @(posedge clk) begin
        if (rst) begin
            cpl_retry_valid <= 1'b0;
        end else if (s3_cpl_port) begin
            cpl_retry_valid <= s3_sendback;
        end
    end

    always @(posedge clk) begin
        if (s3_cpl_port && s3_sendback) begin
            cpl_retry_qid <= s3_qid;
        end
    end

    // Miss entries holding a parked completion operation, kept until the entry
    // is freed. A parked EVENT_STORE can sit behind an INIT or INVALIDATE of
    // its queue and replay after it.
    reg [3:0] entry_cpl;

    wire [3:0] park_entry = s3_alloc ? lowest_one(~entry_active) : (4'd1 << s3_entry);
    wire       s3_cpl_parks = s3_valid && (s3_park || s3_alloc) && (s3_source == SOURCE_CPL);

    always @(posedge clk) begin
        if (rst) begin
            entry_cpl <= 4'd0;
        end else begin
            entry_cpl <= (entry_cpl & entry_active) | ({4{s3_cpl_parks}} & park_entry);
        end
    end

    // S2 to S3
    reg [127:0] s3_ctx;
    reg         s3_use_result;
    reg         s3_from_fe;
    reg         s3_fill;
    reg         s3_kick;
    reg         s3_init;
    reg         s3_bad;
    reg         s3_invalidate;
    reg         s3_pf_save;
    reg         s3_pf_bind;
    reg         s3_cpl_advance;
    reg         s3_set_avail;
    reg         s3_advance_used;
    reg         s3_set_event;
    reg         s3_set_chain;
    reg         s3_way_write;
    reg         s3_evict;
    reg [11:0]  s3_evict_qid;
    reg         s3_retry_busy;
    reg         s3_parked_busy;

    wire s3_clock;

    qcc_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge s3_clock) begin
        s3_code         <= s2_code;
        s3_qid          <= s2_qid;
        s3_arg          <= s2_arg;
        s3_tag          <= s2_tag;
        s3_source       <= s2_source;
        s3_replay       <= s2_replay;
        s3_finish       <= finish;
        s3_sendback     <= sendback;
        s3_park         <= park;
        s3_alloc        <= alloc;
        s3_rearm        <= rearm;
        s3_entry        <= match_entry;
        s3_way          <= s2_fill ? match_way : (hit ? hit_way : victim_way);
        s3_tag_word     <= next_tag_word;
        s3_tag_write    <= finish || alloc;
        s3_ctx          <= s2_ctx;
        s3_use_result   <= select_result;
        s3_from_fe      <= s2_from_fe;
        s3_fill         <= s2_fill;
        s3_kick         <= s2_kick;
        s3_init         <= s2_init;
        s3_bad          <= s2_bad;
        s3_invalidate   <= s2_invalidate;
        s3_pf_save      <= s2_pf_save;
        s3_pf_bind      <= s2_pf_bind;
        s3_cpl_advance  <= s2_cpl_advance;
        s3_set_avail    <= finish && s2_pf_save;
        s3_advance_used <= finish && s2_cpl_advance;
        s3_set_event    <= finish && s2_event_store;
        s3_set_chain    <= finish && s2_set_chain;
        s3_way_write    <= finish && (s2_fill || s2_modifies);
        s3_evict        <= (finish && evict_for_invalidate) || (alloc && victim_dirty);
        s3_evict_qid    <= hit ? s2_qid : {victim_tag, s2_qid[7:0]};
        s3_retry_busy   <= cpl_retry_valid && (cpl_retry_qid == s2_qid);
        s3_parked_busy  <= |(queue_match & entry_cpl);
    end

    // S3 forwarding select and update
    wire [127:0] update_in = s3_use_result ? result : s3_ctx;
    wire [127:0] update_out;
    wire [15:0]  old_used;

    qcc_ctx_update u_update (
        .ctx_in       (update_in),
        .arg          (s3_arg[31:0]),
        .set_avail    (s3_set_avail),
        .advance_used (s3_advance_used),
        .set_event    (s3_set_event),
        .set_chain    (s3_set_chain),
        .ctx_out      (update_out),
        .old_used     (old_used)
    );

    assign pf_query_qid = s3_qid;

    wire kick_granted = (pf_query_served || pf_room) && !pf_query_closing;

    // INIT and INVALIDATE of a queue that prefetch still serves are answered
    // RETRY and end that service. INIT must not write its context, or a
    // later PF_SAVE would land on top of it. INVALIDATE goes ahead, since
    // its repeat writes back whatever the PF_SAVE leaves. The same holds
    // while completion work of the queue is still in the block.
    wire pf_blocked = s3_finish && (s3_init || s3_invalidate) && pf_query_served;
    wire work_blocked = s3_finish && (s3_init || s3_invalidate) && (cpl_work_busy || s3_retry_busy || s3_parked_busy);
    wire init_blocked = (pf_blocked || work_blocked) && s3_init;

    // S3 to S4, the result register
    reg [7:0]  s4_tag;
    reg [63:0] s4_arg;
    reg [15:0] s4_old_used;
    reg [1:0]  s4_status;
    reg        s4_fe_response;
    reg        s4_cpl_result;
    reg        s4_pf_result;
    reg        s4_kick;
    reg        s4_kick_bind;
    reg        s4_kick_refused;
    reg        s4_pf_cancel;
    reg        s4_evict;
    reg [11:0] s4_evict_qid;
    reg        s4_count_op;
    reg        s4_count_hit;

    wire s4_clock;

    qcc_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clock)
    );

    always @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always @(posedge s4_clock) begin
        result          <= update_out;
        s4_qid          <= s3_qid;
        s4_tag          <= s3_tag;
        s4_arg          <= s3_arg;
        s4_old_used     <= old_used;
        s4_status       <= s3_bad ? STATUS_BAD : (((s3_kick && !kick_granted) || pf_blocked || work_blocked) ? STATUS_RETRY : STATUS_OK);
        s4_fe_response  <= s3_finish && s3_from_fe;
        s4_cpl_result   <= s3_finish && s3_cpl_advance;
        s4_pf_result    <= s3_finish && (s3_pf_save || s3_pf_bind);
        s4_kick         <= s3_finish && s3_kick && kick_granted;
        s4_kick_bind    <= !pf_query_served;
        s4_kick_refused <= s3_finish && s3_kick && !kick_granted;
        s4_pf_cancel    <= pf_blocked;
        s4_way          <= s3_way;
        s4_way_write    <= s3_way_write && !init_blocked;
        s4_tag_word     <= s3_tag_word;
        s4_tag_write    <= s3_tag_write;
        s4_forward_ok   <= s3_finish && !s3_invalidate && !init_blocked;
        s4_evict        <= s3_evict;
        s4_evict_qid    <= s3_evict_qid;
        s4_count_op     <= s3_finish && !s3_fill;
        s4_count_hit    <= s3_finish && !s3_fill && !s3_replay;
    end

    // S4 write slot
    wire tag_write_now = s4_valid && s4_tag_write;
    wire way_write_now = s4_valid && s4_way_write;
    wire clear_write = clear_busy && !rst;

    assign tag_ce    = clear_write || tag_write_now || issue_valid;
    assign tag_we    = clear_write || tag_write_now;
    assign tag_addr  = clear_write ? clear_index : (tag_write_now ? s4_qid[7:0] : issue_qid[7:0]);
    assign tag_wdata = clear_write ? 32'd0 : s4_tag_word;

    reg [3:0] way_write_select;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            way_write_select[i] = way_write_now && (s4_way == i[1:0]);
        end
    end

    assign way_ce    = way_write_select | {4{issue_valid}};
    assign way_we    = way_write_select;
    assign way_addr  = way_write_now ? s4_qid[7:0] : issue_qid[7:0];
    assign way_wdata = result;

    // S4 results
    assign evict_push = s4_valid && s4_evict;
    assign evict_qid  = s4_evict_qid;
    assign evict_data = result;

    // An INVALIDATE that writes back is answered once its EVICT has been
    // transferred on dma_ctx_req_, so that a core reset after the response
    // cannot lose the context. The response waits in the held register and
    // goes out in a cycle without a response from S4.
    wire        hold_load = s4_valid && s4_fe_response && s4_evict;
    reg         held_valid;
    reg         held_sent;
    reg [149:0] held_entry;
    reg [11:0]  taken_qid;

    wire held_clock;

    qcc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
    );

    always @(posedge held_clock) begin
        held_entry <= {s4_qid, s4_tag, s4_status, result};
    end

    always @(posedge clk) begin
        taken_qid <= ctx_req_qid;
    end

    wire held_push = held_valid && held_sent && !(s4_valid && s4_fe_response);
    wire held_out = evict_taken && (taken_qid == held_entry[149:138]);

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            held_sent  <= 1'b0;
        end else if (hold_load) begin
            held_valid <= 1'b1;
            held_sent  <= 1'b0;
        end else if (held_push) begin
            held_valid <= 1'b0;
            held_sent  <= 1'b0;
        end else if (held_valid && held_out) begin
            held_sent <= 1'b1;
        end
    end

    assign held_busy = held_valid || hold_load;

    assign fe_rsp_push  = (s4_valid && s4_fe_response && !s4_evict) || held_push;
    assign fe_rsp_entry = held_push ? held_entry : {s4_qid, s4_tag, s4_status, result};

    assign kick_valid = s4_valid && s4_kick;
    assign kick_qid   = s4_qid;
    assign kick_ctx   = result;
    assign kick_bind  = s4_kick_bind;

    assign pf_res_valid = s4_valid && s4_pf_result;
    assign pf_res_tag   = s4_tag;

    assign pf_cancel_valid = s4_valid && s4_pf_cancel;

    // completion result queue, entries reserved at issue
    wire         cpl_push_ready;
    wire [227:0] cpl_pop_data;

    qcc_fifo #(
        .WIDTH       (228),
        .DEPTH       (4),
        .COUNT_WIDTH (3)
    ) u_cpl_results (
        .clk        (clk),
        .rst        (rst),
        .push_valid (s4_valid && s4_cpl_result),
        .push_ready (cpl_push_ready),
        .push_data  ({s4_qid, s4_arg, s4_tag, result, s4_old_used}),
        .pop_valid  (cpl_res_valid),
        .pop_ready  (cpl_res_ready),
        .pop_data   (cpl_pop_data),
        .count      ()
    );

    assign cpl_res_qid      = cpl_pop_data[227:216];
    assign cpl_res_arg      = cpl_pop_data[215:152];
    assign cpl_res_tag      = cpl_pop_data[151:144];
    assign cpl_res_ctx      = cpl_pop_data[143:16];
    assign cpl_res_old_used = cpl_pop_data[15:0];

    always @(posedge clk) begin
        if (rst) begin
            cpl_res_taken <= 1'b0;
        end else begin
            cpl_res_taken <= cpl_res_valid && cpl_res_ready;
        end
    end

    // counter events
    assign ev_op           = s4_valid && s4_count_op;
    assign ev_hit          = s4_valid && s4_count_hit;
    assign ev_miss         = s3_valid && (s3_alloc || s3_rearm);
    assign ev_retry        = s3_valid && s3_sendback;
    assign ev_kick_refused = s4_valid && s4_kick_refused;

    // Reads and writes share the macros by slot, and results never wait.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(issue_valid && (tag_write_now || way_write_now || clear_write)));
            assert (!(s4_valid && s4_cpl_result && !cpl_push_ready));
        end
    end

endmodule
