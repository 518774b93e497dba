module qcc (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // front-end requests and responses
    input  wire         fe_req_valid,
    output wire         fe_req_ready,
    input  wire [63:0]  fe_req_data,
    output wire         fe_rsp_valid,
    input  wire         fe_rsp_ready,
    output wire [11:0]  fe_rsp_qid,
    output wire [7:0]   fe_rsp_tag,
    output wire [1:0]   fe_rsp_status,
    output wire [127:0] fe_rsp_data,

    // descriptors and completions
    output wire         fe_desc_valid,
    input  wire         fe_desc_ready,
    output wire [11:0]  fe_desc_qid,
    output wire [15:0]  fe_desc_slot,
    output wire [127:0] fe_desc_data,
    input  wire         fe_cpl_valid,
    output wire         fe_cpl_ready,
    input  wire [63:0]  fe_cpl_data,

    // notification
    output wire         ntf_valid,
    input  wire         ntf_ready,
    output wire [11:0]  ntf_qid,

    // DMA context port
    output wire         dma_ctx_req_valid,
    input  wire         dma_ctx_req_ready,
    output wire [1:0]   dma_ctx_req_op,
    output wire [11:0]  dma_ctx_req_qid,
    output wire [127:0] dma_ctx_req_data,
    input  wire         dma_ctx_rsp_valid,
    output wire         dma_ctx_rsp_ready,
    input  wire [1:0]   dma_ctx_rsp_op,
    input  wire [11:0]  dma_ctx_rsp_qid,
    input  wire [127:0] dma_ctx_rsp_data,

    // DMA descriptor port
    output wire         dma_pf_req_valid,
    input  wire         dma_pf_req_ready,
    output wire [11:0]  dma_pf_req_qid,
    output wire [14:0]  dma_pf_req_slot,
    output wire [4:0]   dma_pf_req_count,
    output wire         dma_pf_req_flush,
    input  wire         dma_pf_rsp_valid,
    output wire         dma_pf_rsp_ready,
    input  wire [127:0] dma_pf_rsp_data,
    input  wire         dma_pf_rsp_last,
    input  wire         dma_pf_rsp_flush,

    // DMA used-descriptor port
    output wire         dma_wb_valid,
    input  wire         dma_wb_ready,
    output wire [11:0]  dma_wb_qid,
    output wire [14:0]  dma_wb_slot,
    output wire [127:0] dma_wb_data,
    output wire         dma_wb_flush,
    input  wire         dma_wb_done_valid,
    output wire         dma_wb_done_ready,
    input  wire         dma_wb_done_flush,

    // AXI4-Lite registers
    input  wire         axil_awvalid,
    output wire         axil_awready,
    input  wire [11:0]  axil_awaddr,
    input  wire         axil_wvalid,
    output wire         axil_wready,
    input  wire [31:0]  axil_wdata,
    input  wire [3:0]   axil_wstrb,
    output wire         axil_bvalid,
    input  wire         axil_bready,
    output wire [1:0]   axil_bresp,
    input  wire         axil_arvalid,
    output wire         axil_arready,
    input  wire [11:0]  axil_araddr,
    output wire         axil_rvalid,
    input  wire         axil_rready,
    output wire [31:0]  axil_rdata,
    output wire [1:0]   axil_rresp,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo
);

    localparam PF_STREAMS = 16;

    // resets
    wire core_reset;
    wire reg_reset;

    qcc_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .rst      (core_reset)
    );

    qcc_reset_sync u_reg_reset (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .rst      (reg_reset)
    );

    // A memory test holds the functional logic as a core reset does.
    wire bist_active;
    wire bist_claim;
    wire rst = core_reset || bist_active;

    // memory test and TAP
    wire         bist_run_tck;
    wire         bist_run;
    wire         bist_done;
    wire [7:0]   bist_fail;
    wire [7:0]   bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire [127:0] bist_wdata;

    qcc_tap u_tap (
        .tck       (tck),
        .trst_n    (trst_n),
        .tms       (tms),
        .tdi       (tdi),
        .tdo       (tdo),
        .bist_run  (bist_run_tck),
        .bist_done (bist_done),
        .bist_fail (bist_fail)
    );

    qcc_sync u_bist_run_sync (
        .clk (core_clk),
        .in  (bist_run_tck),
        .out (bist_run)
    );

    wire [31:0]  tag_rdata;
    wire [127:0] way0_rdata;
    wire [127:0] way1_rdata;
    wire [127:0] way2_rdata;
    wire [127:0] way3_rdata;
    wire [127:0] desc0_rdata;
    wire [127:0] desc1_rdata;
    wire [63:0]  cpl_rdata;

    qcc_mbist u_mbist (
        .clk         (core_clk),
        .bist_run    (bist_run),
        .bist_active (bist_active),
        .bist_claim  (bist_claim),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .tag_rdata   (tag_rdata),
        .way0_rdata  (way0_rdata),
        .way1_rdata  (way1_rdata),
        .way2_rdata  (way2_rdata),
        .way3_rdata  (way3_rdata),
        .desc0_rdata (desc0_rdata),
        .desc1_rdata (desc1_rdata),
        .cpl_rdata   (cpl_rdata)
    );

    // registers
    wire       ev_op;
    wire       ev_hit;
    wire       ev_miss;
    wire       ev_evict;
    wire       ev_desc;
    wire       ev_cpl;
    wire       ev_wb;
    wire       ev_ntf;
    wire       ev_retry;
    wire       ev_kick_refused;
    wire       clear_busy;
    wire       clear_running;
    wire       ctl_pf_enable;
    wire       ctl_merge_enable;
    wire       ctl_ntf_enable;
    wire [7:0] ctl_merge_limit;
    wire [7:0] ctl_merge_timer;
    wire [4:0] ctl_pf_burst;
    wire [7:0] ctl_pf_poll;

    qcc_regs u_regs (
        .reg_clk          (reg_clk),
        .reg_rst          (reg_reset),
        .core_clk         (core_clk),
        .core_rst         (rst),
        .axil_awvalid     (axil_awvalid),
        .axil_awready     (axil_awready),
        .axil_awaddr      (axil_awaddr),
        .axil_wvalid      (axil_wvalid),
        .axil_wready      (axil_wready),
        .axil_wdata       (axil_wdata),
        .axil_wstrb       (axil_wstrb),
        .axil_bvalid      (axil_bvalid),
        .axil_bready      (axil_bready),
        .axil_bresp       (axil_bresp),
        .axil_arvalid     (axil_arvalid),
        .axil_arready     (axil_arready),
        .axil_araddr      (axil_araddr),
        .axil_rvalid      (axil_rvalid),
        .axil_rready      (axil_rready),
        .axil_rdata       (axil_rdata),
        .axil_rresp       (axil_rresp),
        .ev_op            (ev_op),
        .ev_hit           (ev_hit),
        .ev_miss          (ev_miss),
        .ev_evict         (ev_evict),
        .ev_desc          (ev_desc),
        .ev_cpl           (ev_cpl),
        .ev_wb            (ev_wb),
        .ev_ntf           (ev_ntf),
        .ev_retry         (ev_retry),
        .ev_kick_refused  (ev_kick_refused),
        .st_clear_busy    (clear_running),
        .st_bist_running  (bist_active),
        .st_core_reset    (core_reset),
        .ctl_pf_enable    (ctl_pf_enable),
        .ctl_merge_enable (ctl_merge_enable),
        .ctl_ntf_enable   (ctl_ntf_enable),
        .ctl_merge_limit  (ctl_merge_limit),
        .ctl_merge_timer  (ctl_merge_timer),
        .ctl_pf_burst     (ctl_pf_burst),
        .ctl_pf_poll      (ctl_pf_poll)
    );

    // front end
    wire         fe_op_valid;
    wire         fe_op_ready;
    wire [3:0]   fe_op_code;
    wire [11:0]  fe_op_qid;
    wire [63:0]  fe_op_arg;
    wire [7:0]   fe_op_tag;
    wire         fe_rsp_push;
    wire [149:0] fe_rsp_entry;
    wire         fe_rsp_taken;

    qcc_fe_port u_fe_port (
        .clk           (core_clk),
        .rst           (rst),
        .hold          (clear_busy),
        .fe_req_valid  (fe_req_valid),
        .fe_req_ready  (fe_req_ready),
        .fe_req_data   (fe_req_data),
        .fe_op_valid   (fe_op_valid),
        .fe_op_ready   (fe_op_ready),
        .fe_op_code    (fe_op_code),
        .fe_op_qid     (fe_op_qid),
        .fe_op_arg     (fe_op_arg),
        .fe_op_tag     (fe_op_tag),
        .rsp_push      (fe_rsp_push),
        .rsp_entry     (fe_rsp_entry),
        .rsp_taken     (fe_rsp_taken),
        .fe_rsp_valid  (fe_rsp_valid),
        .fe_rsp_ready  (fe_rsp_ready),
        .fe_rsp_qid    (fe_rsp_qid),
        .fe_rsp_tag    (fe_rsp_tag),
        .fe_rsp_status (fe_rsp_status),
        .fe_rsp_data   (fe_rsp_data)
    );

    // arbiter
    wire         miss_op_valid;
    wire         miss_op_ready;
    wire [3:0]   miss_op_code;
    wire [11:0]  miss_op_qid;
    wire [63:0]  miss_op_arg;
    wire [7:0]   miss_op_tag;
    wire [1:0]   miss_op_source;
    wire         miss_op_replay;
    wire         cpl_op_valid;
    wire         cpl_op_ready;
    wire [3:0]   cpl_op_code;
    wire [11:0]  cpl_op_qid;
    wire [63:0]  cpl_op_arg;
    wire [7:0]   cpl_op_tag;
    wire         pf_op_valid;
    wire         pf_op_ready;
    wire [3:0]   pf_op_code;
    wire [11:0]  pf_op_qid;
    wire [63:0]  pf_op_arg;
    wire [7:0]   pf_op_tag;
    wire         s3_valid;
    wire [3:0]   s3_code;
    wire [11:0]  s3_qid;
    wire [63:0]  s3_arg;
    wire [7:0]   s3_tag;
    wire [1:0]   s3_source;
    wire         s3_replay;
    wire         s3_finish;
    wire         s3_sendback;
    wire         s3_park;
    wire         s3_alloc;
    wire         s3_rearm;
    wire [1:0]   s3_entry;
    wire [1:0]   s3_way;
    wire         cpl_res_taken;
    wire         issue_valid;
    wire [3:0]   issue_code;
    wire [11:0]  issue_qid;
    wire [63:0]  issue_arg;
    wire [7:0]   issue_tag;
    wire [1:0]   issue_source;
    wire         issue_replay;

    qcc_arbiter u_arbiter (
        .clk            (core_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .hold           (clear_busy),
        .miss_op_valid  (miss_op_valid),
        .miss_op_ready  (miss_op_ready),
        .miss_op_code   (miss_op_code),
        .miss_op_qid    (miss_op_qid),
        .miss_op_arg    (miss_op_arg),
        .miss_op_tag    (miss_op_tag),
        .miss_op_source (miss_op_source),
        .miss_op_replay (miss_op_replay),
        .cpl_op_valid   (cpl_op_valid),
        .cpl_op_ready   (cpl_op_ready),
        .cpl_op_code    (cpl_op_code),
        .cpl_op_qid     (cpl_op_qid),
        .cpl_op_arg     (cpl_op_arg),
        .cpl_op_tag     (cpl_op_tag),
        .pf_op_valid    (pf_op_valid),
        .pf_op_ready    (pf_op_ready),
        .pf_op_code     (pf_op_code),
        .pf_op_qid      (pf_op_qid),
        .pf_op_arg      (pf_op_arg),
        .pf_op_tag      (pf_op_tag),
        .fe_op_valid    (fe_op_valid),
        .fe_op_ready    (fe_op_ready),
        .fe_op_code     (fe_op_code),
        .fe_op_qid      (fe_op_qid),
        .fe_op_arg      (fe_op_arg),
        .fe_op_tag      (fe_op_tag),
        .s3_valid       (s3_valid),
        .s3_code        (s3_code),
        .s3_qid         (s3_qid),
        .s3_arg         (s3_arg),
        .s3_tag         (s3_tag),
        .s3_source      (s3_source),
        .s3_replay      (s3_replay),
        .s3_finish      (s3_finish),
        .s3_sendback    (s3_sendback),
        .fe_rsp_taken   (fe_rsp_taken),
        .cpl_res_taken  (cpl_res_taken),
        .issue_valid    (issue_valid),
        .issue_code     (issue_code),
        .issue_qid      (issue_qid),
        .issue_arg      (issue_arg),
        .issue_tag      (issue_tag),
        .issue_source   (issue_source),
        .issue_replay   (issue_replay)
    );

    // lookup pipeline
    wire [3:0]   entry_active;
    wire [3:0]   entry_replaying;
    wire [47:0]  entry_qid;
    wire [7:0]   entry_way;
    wire         park_full;
    wire         evict_room;
    wire [127:0] fill_data;
    wire         fill_taken;
    wire         s2_valid;
    wire [11:0]  s2_qid;
    wire         evict_push;
    wire [11:0]  evict_qid;
    wire [127:0] evict_data;
    wire         tag_ce;
    wire         tag_we;
    wire [7:0]   tag_addr;
    wire [31:0]  tag_wdata;
    wire [3:0]   way_ce;
    wire [3:0]   way_we;
    wire [7:0]   way_addr;
    wire [127:0] way_wdata;
    wire [11:0]  pf_query_qid;
    wire         pf_query_served;
    wire         pf_query_closing;
    wire         pf_room;
    wire         pf_cancel_valid;
    wire         kick_valid;
    wire [11:0]  kick_qid;
    wire [127:0] kick_ctx;
    wire         kick_bind;
    wire         pf_res_valid;
    wire [7:0]   pf_res_tag;
    wire         cpl_res_valid;
    wire         cpl_res_ready;
    wire [11:0]  cpl_res_qid;
    wire [63:0]  cpl_res_arg;
    wire [7:0]   cpl_res_tag;
    wire [127:0] cpl_res_ctx;
    wire [15:0]  cpl_res_old_used;
    wire         writeback_busy;
    wire         notify_busy;

    qcc_lookup u_lookup (
        .clk              (core_clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .issue_valid      (issue_valid),
        .issue_code       (issue_code),
        .issue_qid        (issue_qid),
        .issue_arg        (issue_arg),
        .issue_tag        (issue_tag),
        .issue_source     (issue_source),
        .issue_replay     (issue_replay),
        .clear_busy       (clear_busy),
        .clear_running    (clear_running),
        .entry_active     (entry_active),
        .entry_replaying  (entry_replaying),
        .entry_qid        (entry_qid),
        .entry_way        (entry_way),
        .park_full        (park_full),
        .evict_room       (evict_room),
        .fill_data        (fill_data),
        .fill_taken       (fill_taken),
        .s2_valid         (s2_valid),
        .s2_qid           (s2_qid),
        .s3_valid         (s3_valid),
        .s3_code          (s3_code),
        .s3_qid           (s3_qid),
        .s3_arg           (s3_arg),
        .s3_tag           (s3_tag),
        .s3_source        (s3_source),
        .s3_replay        (s3_replay),
        .s3_finish        (s3_finish),
        .s3_sendback      (s3_sendback),
        .s3_park          (s3_park),
        .s3_alloc         (s3_alloc),
        .s3_rearm         (s3_rearm),
        .s3_entry         (s3_entry),
        .s3_way           (s3_way),
        .evict_push       (evict_push),
        .evict_qid        (evict_qid),
        .evict_data       (evict_data),
        .evict_taken      (ev_evict),
        .ctx_req_qid      (dma_ctx_req_qid),
        .tag_ce           (tag_ce),
        .tag_we           (tag_we),
        .tag_addr         (tag_addr),
        .tag_wdata        (tag_wdata),
        .tag_rdata        (tag_rdata),
        .way_ce           (way_ce),
        .way_we           (way_we),
        .way_addr         (way_addr),
        .way_wdata        (way_wdata),
        .way0_rdata       (way0_rdata),
        .way1_rdata       (way1_rdata),
        .way2_rdata       (way2_rdata),
        .way3_rdata       (way3_rdata),
        .fe_rsp_push      (fe_rsp_push),
        .fe_rsp_entry     (fe_rsp_entry),
        .pf_query_qid     (pf_query_qid),
        .pf_query_served  (pf_query_served),
        .pf_query_closing (pf_query_closing),
        .pf_room          (pf_room),
        .kick_valid       (kick_valid),
        .kick_qid         (kick_qid),
        .kick_ctx         (kick_ctx),
        .kick_bind        (kick_bind),
        .pf_res_valid     (pf_res_valid),
        .pf_res_tag       (pf_res_tag),
        .pf_cancel_valid  (pf_cancel_valid),
        .cpl_work_busy    (writeback_busy || notify_busy),
        .cpl_res_valid    (cpl_res_valid),
        .cpl_res_ready    (cpl_res_ready),
        .cpl_res_qid      (cpl_res_qid),
        .cpl_res_arg      (cpl_res_arg),
        .cpl_res_tag      (cpl_res_tag),
        .cpl_res_ctx      (cpl_res_ctx),
        .cpl_res_old_used (cpl_res_old_used),
        .cpl_res_taken    (cpl_res_taken),
        .ev_op            (ev_op),
        .ev_hit           (ev_hit),
        .ev_miss          (ev_miss),
        .ev_retry         (ev_retry),
        .ev_kick_refused  (ev_kick_refused)
    );

    // misses and the DMA context port
    wire        evt_req_valid;
    wire        evt_req_ready;
    wire [11:0] evt_req_qid;
    wire        evt_rsp_valid;
    wire [11:0] evt_rsp_qid;
    wire [17:0] evt_rsp_data;

    qcc_miss u_miss (
        .clk               (core_clk),
        .rst               (rst),
        .reg_rst           (reg_reset),
        .scan_en           (scan_en),
        .clear_busy        (clear_busy),
        .dma_ctx_req_valid (dma_ctx_req_valid),
        .dma_ctx_req_ready (dma_ctx_req_ready),
        .dma_ctx_req_op    (dma_ctx_req_op),
        .dma_ctx_req_qid   (dma_ctx_req_qid),
        .dma_ctx_req_data  (dma_ctx_req_data),
        .dma_ctx_rsp_valid (dma_ctx_rsp_valid),
        .dma_ctx_rsp_ready (dma_ctx_rsp_ready),
        .dma_ctx_rsp_op    (dma_ctx_rsp_op),
        .dma_ctx_rsp_qid   (dma_ctx_rsp_qid),
        .dma_ctx_rsp_data  (dma_ctx_rsp_data),
        .evt_req_valid     (evt_req_valid),
        .evt_req_ready     (evt_req_ready),
        .evt_req_qid       (evt_req_qid),
        .evt_rsp_valid     (evt_rsp_valid),
        .evt_rsp_qid       (evt_rsp_qid),
        .evt_rsp_data      (evt_rsp_data),
        .entry_active      (entry_active),
        .entry_replaying   (entry_replaying),
        .entry_qid         (entry_qid),
        .entry_way         (entry_way),
        .park_full         (park_full),
        .evict_room        (evict_room),
        .fill_data         (fill_data),
        .fill_taken        (fill_taken),
        .s2_valid          (s2_valid),
        .s2_qid            (s2_qid),
        .s3_valid          (s3_valid),
        .s3_code           (s3_code),
        .s3_qid            (s3_qid),
        .s3_arg            (s3_arg),
        .s3_tag            (s3_tag),
        .s3_source         (s3_source),
        .s3_replay         (s3_replay),
        .s3_finish         (s3_finish),
        .s3_park           (s3_park),
        .s3_alloc          (s3_alloc),
        .s3_rearm          (s3_rearm),
        .s3_entry          (s3_entry),
        .s3_way            (s3_way),
        .evict_push        (evict_push),
        .evict_qid         (evict_qid),
        .evict_data        (evict_data),
        .miss_op_valid     (miss_op_valid),
        .miss_op_ready     (miss_op_ready),
        .miss_op_code      (miss_op_code),
        .miss_op_qid       (miss_op_qid),
        .miss_op_arg       (miss_op_arg),
        .miss_op_tag       (miss_op_tag),
        .miss_op_source    (miss_op_source),
        .miss_op_replay    (miss_op_replay),
        .ev_evict          (ev_evict)
    );

    // prefetch
    wire         desc0_ce;
    wire         desc0_we;
    wire [7:0]   desc0_addr;
    wire [127:0] desc0_wdata;
    wire         desc1_ce;
    wire         desc1_we;
    wire [7:0]   desc1_addr;
    wire [127:0] desc1_wdata;
    wire [11:0]  cpl_query_qid;
    wire         cpl_query_hit;
    wire [5:0]   cpl_query_stream;
    wire         cpl_query_in_order;
    wire         pf_release_valid;
    wire [5:0]   pf_release_stream;

    qcc_prefetch #(
        .PF_STREAMS (PF_STREAMS)
    ) u_prefetch (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .ctl_pf_enable      (ctl_pf_enable),
        .ctl_pf_burst       (ctl_pf_burst),
        .ctl_pf_poll        (ctl_pf_poll),
        .ev_desc            (ev_desc),
        .kick_valid         (kick_valid),
        .kick_qid           (kick_qid),
        .kick_ctx           (kick_ctx),
        .kick_bind          (kick_bind),
        .pf_query_qid       (pf_query_qid),
        .pf_cancel_valid    (pf_cancel_valid),
        .pf_query_served    (pf_query_served),
        .pf_query_closing   (pf_query_closing),
        .pf_room            (pf_room),
        .pf_op_valid        (pf_op_valid),
        .pf_op_ready        (pf_op_ready),
        .pf_op_code         (pf_op_code),
        .pf_op_qid          (pf_op_qid),
        .pf_op_arg          (pf_op_arg),
        .pf_op_tag          (pf_op_tag),
        .pf_res_valid       (pf_res_valid),
        .pf_res_tag         (pf_res_tag),
        .cpl_query_qid      (cpl_query_qid),
        .cpl_query_hit      (cpl_query_hit),
        .cpl_query_stream   (cpl_query_stream),
        .cpl_query_in_order (cpl_query_in_order),
        .pf_release_valid   (pf_release_valid),
        .pf_release_stream  (pf_release_stream),
        .dma_pf_req_valid   (dma_pf_req_valid),
        .dma_pf_req_ready   (dma_pf_req_ready),
        .dma_pf_req_qid     (dma_pf_req_qid),
        .dma_pf_req_slot    (dma_pf_req_slot),
        .dma_pf_req_count   (dma_pf_req_count),
        .dma_pf_req_flush   (dma_pf_req_flush),
        .dma_pf_rsp_valid   (dma_pf_rsp_valid),
        .dma_pf_rsp_ready   (dma_pf_rsp_ready),
        .dma_pf_rsp_data    (dma_pf_rsp_data),
        .dma_pf_rsp_last    (dma_pf_rsp_last),
        .dma_pf_rsp_flush   (dma_pf_rsp_flush),
        .fe_desc_valid      (fe_desc_valid),
        .fe_desc_ready      (fe_desc_ready),
        .fe_desc_qid        (fe_desc_qid),
        .fe_desc_slot       (fe_desc_slot),
        .fe_desc_data       (fe_desc_data),
        .desc0_ce           (desc0_ce),
        .desc0_we           (desc0_we),
        .desc0_addr         (desc0_addr),
        .desc0_wdata        (desc0_wdata),
        .desc0_rdata        (desc0_rdata),
        .desc1_ce           (desc1_ce),
        .desc1_we           (desc1_we),
        .desc1_addr         (desc1_addr),
        .desc1_wdata        (desc1_wdata),
        .desc1_rdata        (desc1_rdata)
    );

    // write-back and notification
    wire        cpl_ce;
    wire        cpl_we;
    wire [6:0]  cpl_addr;
    wire [63:0] cpl_wdata;
    wire        store_valid;
    wire        store_ready;
    wire [11:0] store_qid;
    wire [17:0] store_event;
    wire        run_valid;
    wire        run_ready;
    wire [11:0] run_qid;
    wire [15:0] run_old_used;
    wire [15:0] run_new_used;
    wire [17:0] run_event;
    wire [15:0] run_ring_size;
    wire        run_stored;

    qcc_writeback #(
        .PF_STREAMS (PF_STREAMS)
    ) u_writeback (
        .clk                (core_clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .core_ready         (!clear_busy),
        .ctl_merge_enable   (ctl_merge_enable),
        .ctl_merge_limit    (ctl_merge_limit),
        .ctl_merge_timer    (ctl_merge_timer),
        .fe_cpl_valid       (fe_cpl_valid),
        .fe_cpl_ready       (fe_cpl_ready),
        .fe_cpl_data        (fe_cpl_data),
        .cpl_query_qid      (cpl_query_qid),
        .cpl_query_hit      (cpl_query_hit),
        .cpl_query_stream   (cpl_query_stream),
        .cpl_query_in_order (cpl_query_in_order),
        .pf_release_valid   (pf_release_valid),
        .pf_release_stream  (pf_release_stream),
        .work_qid           (s2_qid),
        .work_busy          (writeback_busy),
        .cpl_ce             (cpl_ce),
        .cpl_we             (cpl_we),
        .cpl_addr           (cpl_addr),
        .cpl_wdata          (cpl_wdata),
        .cpl_rdata          (cpl_rdata),
        .cpl_op_valid       (cpl_op_valid),
        .cpl_op_ready       (cpl_op_ready),
        .cpl_op_code        (cpl_op_code),
        .cpl_op_qid         (cpl_op_qid),
        .cpl_op_arg         (cpl_op_arg),
        .cpl_op_tag         (cpl_op_tag),
        .cpl_res_valid      (cpl_res_valid),
        .cpl_res_ready      (cpl_res_ready),
        .cpl_res_qid        (cpl_res_qid),
        .cpl_res_arg        (cpl_res_arg),
        .cpl_res_ctx        (cpl_res_ctx),
        .cpl_res_old_used   (cpl_res_old_used),
        .store_valid        (store_valid),
        .store_ready        (store_ready),
        .store_qid          (store_qid),
        .store_event        (store_event),
        .run_valid          (run_valid),
        .run_ready          (run_ready),
        .run_qid            (run_qid),
        .run_old_used       (run_old_used),
        .run_new_used       (run_new_used),
        .run_event          (run_event),
        .run_ring_size      (run_ring_size),
        .run_stored         (run_stored),
        .dma_wb_valid       (dma_wb_valid),
        .dma_wb_ready       (dma_wb_ready),
        .dma_wb_qid         (dma_wb_qid),
        .dma_wb_slot        (dma_wb_slot),
        .dma_wb_data        (dma_wb_data),
        .dma_wb_flush       (dma_wb_flush),
        .ev_cpl             (ev_cpl),
        .ev_wb              (ev_wb)
    );

    qcc_notify u_notify (
        .clk               (core_clk),
        .rst               (rst),
        .ctl_ntf_enable    (ctl_ntf_enable),
        .run_valid         (run_valid),
        .run_ready         (run_ready),
        .run_qid           (run_qid),
        .run_old_used      (run_old_used),
        .run_new_used      (run_new_used),
        .run_event         (run_event),
        .run_ring_size     (run_ring_size),
        .run_stored        (run_stored),
        .dma_wb_done_valid (dma_wb_done_valid),
        .dma_wb_done_ready (dma_wb_done_ready),
        .dma_wb_done_flush (dma_wb_done_flush),
        .evt_req_valid     (evt_req_valid),
        .evt_req_ready     (evt_req_ready),
        .evt_req_qid       (evt_req_qid),
        .evt_rsp_valid     (evt_rsp_valid),
        .evt_rsp_qid       (evt_rsp_qid),
        .evt_rsp_data      (evt_rsp_data),
        .store_valid       (store_valid),
        .store_ready       (store_ready),
        .store_qid         (store_qid),
        .store_event       (store_event),
        .ntf_valid         (ntf_valid),
        .ntf_ready         (ntf_ready),
        .ntf_qid           (ntf_qid),
        .work_qid          (s2_qid),
        .work_busy         (notify_busy),
        .ev_ntf            (ev_ntf)
    );

    // memories, index order as in BIST_STATUS
    qcc_sram_256x32 u_tag (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (tag_ce),
        .we         (tag_we),
        .addr       (tag_addr),
        .wdata      (tag_wdata),
        .rdata      (tag_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[0]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata[31:0])
    );

    qcc_sram_256x128 u_way0 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (way_ce[0]),
        .we         (way_we[0]),
        .addr       (way_addr),
        .wdata      (way_wdata),
        .rdata      (way0_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[1]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_256x128 u_way1 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (way_ce[1]),
        .we         (way_we[1]),
        .addr       (way_addr),
        .wdata      (way_wdata),
        .rdata      (way1_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[2]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_256x128 u_way2 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (way_ce[2]),
        .we         (way_we[2]),
        .addr       (way_addr),
        .wdata      (way_wdata),
        .rdata      (way2_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[3]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_256x128 u_way3 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (way_ce[3]),
        .we         (way_we[3]),
        .addr       (way_addr),
        .wdata      (way_wdata),
        .rdata      (way3_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[4]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_256x128 u_desc0 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (desc0_ce),
        .we         (desc0_we),
        .addr       (desc0_addr),
        .wdata      (desc0_wdata),
        .rdata      (desc0_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[5]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_256x128 u_desc1 (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (desc1_ce),
        .we         (desc1_we),
        .addr       (desc1_addr),
        .wdata      (desc1_wdata),
        .rdata      (desc1_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[6]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata)
    );

    qcc_sram_128x64 u_cpl (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .ce         (cpl_ce),
        .we         (cpl_we),
        .addr       (cpl_addr),
        .wdata      (cpl_wdata),
        .rdata      (cpl_rdata),
        .bist_claim (bist_claim),
        .bist_ce    (bist_ce[7]),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr[6:0]),
        .bist_wdata (bist_wdata[63:0])
    );

    // The flow stitches the scan chains and drives these outputs.
    assign scan_out = 16'd0;

endmodule
