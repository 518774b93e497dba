// IEEE 1149.1 TAP that starts the memory test and reads its result. It runs on tck alone,
// reset by trst_n, and is kept off the scan chains. The controller and the shift stages
// change on the rising edge of tck, while the instruction, BIST_CTRL and tdo change on the
// falling edge, as the standard has it.
module qcc_tap (
    input  wire       tck,
    input  wire       trst_n,
    input  wire       tms,
    input  wire       tdi,
    output reg        tdo,
    output reg        bist_run,
    input  wire       bist_done,
    input  wire [7:0] bist_fail
);

    // controller states, coded as in the standard
    localparam EXIT2_DR         = 4'h0;
    localparam EXIT1_DR         = 4'h1;
    localparam SHIFT_DR         = 4'h2;
    localparam PAUSE_DR         = 4'h3;
    localparam SELECT_IR        = 4'h4;
    localparam UPDATE_DR        = 4'h5;
    localparam CAPTURE_DR       = 4'h6;
    localparam SELECT_DR        = 4'h7;
    localparam EXIT2_IR         = 4'h8;
    localparam EXIT1_IR         = 4'h9;
    localparam SHIFT_IR         = 4'hA;
    localparam PAUSE_IR         = 4'hB;
    localparam RUN_TEST_IDLE    = 4'hC;
    localparam UPDATE_IR        = 4'hD;
    localparam CAPTURE_IR       = 4'hE;
    localparam TEST_LOGIC_RESET = 4'hF;

    // instructions
    localparam IDCODE      = 4'b0001;
    localparam BIST_CTRL   = 4'b0010;
    localparam BIST_STATUS = 4'b0011;

    localparam [31:0] IDCODE_VALUE = 32'h0051C001;

    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'b0001;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    wire select_idcode = (instruction == IDCODE);
    wire select_control = (instruction == BIST_CTRL);
    wire select_status = (instruction == BIST_STATUS);
    wire select_bypass = !select_idcode && !select_control && !select_status;

    // Done comes from core_clk. The fail bits are not synchronized because the test
    // holds them still while done is high, so we take them only behind the synchronized done.
    wire done_sync;

    qcc_sync u_done_sync (
        .clk (tck),
        .in  (bist_done),
        .out (done_sync)
    );

    wire [7:0] fail_seen = bist_fail & {8{done_sync}};
    wire       pass = done_sync && (fail_seen == 8'd0);

    // data registers
    reg [31:0] idcode_shift;
    reg        control_shift;
    reg [9:0]  status_shift;
    reg        bypass_shift;

    wire capture = (state == CAPTURE_DR);
    wire shift = (state == SHIFT_DR);

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            idcode_shift  <= 32'd0;
            control_shift <= 1'b0;
            status_shift  <= 10'd0;
            bypass_shift  <= 1'b0;
        end else begin
            if (capture && select_idcode) begin
                idcode_shift <= IDCODE_VALUE;
            end else if (shift && select_idcode) begin
                idcode_shift <= {tdi, idcode_shift[31:1]};
            end

            if (capture && select_control) begin
                control_shift <= bist_run;
            end else if (shift && select_control) begin
                control_shift <= tdi;
            end

            if (capture && select_status) begin
                status_shift <= {fail_seen, pass, done_sync};
            end else if (shift && select_status) begin
                status_shift <= {tdi, status_shift[9:1]};
            end

            if (capture && select_bypass) begin
                bypass_shift <= 1'b0;
            end else if (shift && select_bypass) begin
                bypass_shift <= tdi;
            end
        end
    end

    // BIST_CTRL, cleared in Test-Logic-Reset so that a TMS reset also ends the test
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_run <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            bist_run <= 1'b0;
        end else if (state == UPDATE_DR && select_control) begin
            bist_run <= control_shift;
        end
    end

    // test data out on the falling edge
    reg data_out;

    always @(*) begin
        if (select_idcode) begin
            data_out = idcode_shift[0];
        end else if (select_control) begin
            data_out = control_shift;
        end else if (select_status) begin
            data_out = status_shift[0];
        end else begin
            data_out = bypass_shift;
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_out;
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
