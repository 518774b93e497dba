// March C- memory test of all eight macros at once. While bist_run is high we take the
// macros (bist_active) and run the march {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
// up r0} with an all-zero background and then with a 0101 background, one operation a cycle.
// Read data is compared in the cycle after the read, and the result reaches a sticky fail
// bit per macro one cycle later. The 128-word completion macro sits out addresses 128 to 255.
module qcc_mbist (
    input  wire         clk,
    input  wire         bist_run,
    output reg          bist_active,
    output wire         bist_claim,
    output reg          bist_done,
    output reg  [7:0]   bist_fail,

    // shared memory-test port, bit i of bist_ce for macro i
    output wire [7:0]   bist_ce,
    output reg          bist_we,
    output reg  [7:0]   bist_addr,
    output wire [127:0] bist_wdata,

    input  wire [31:0]  tag_rdata,
    input  wire [127:0] way0_rdata,
    input  wire [127:0] way1_rdata,
    input  wire [127:0] way2_rdata,
    input  wire [127:0] way3_rdata,
    input  wire [127:0] desc0_rdata,
    input  wire [127:0] desc1_rdata,
    input  wire [63:0]  cpl_rdata
);

    localparam GROUP = 16;

    // march position
    reg       running;
    reg       background;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;

    wire element_down = (element == 3'd3) || (element == 3'd4);
    wire two_ops = (element != 3'd0) && (element != 3'd5);
    wire op_write = (element == 3'd0) || second;
    wire op_value = second ? (element == 3'd1) || (element == 3'd3) : (element == 3'd2) || (element == 3'd4);
    wire address_last = element_down ? (address == 8'd0) : (address == 8'd255);
    wire step_address = !two_ops || second;
    wire step_element = step_address && address_last;
    wire march_last = step_element && (element == 3'd5) && background;
    wire next_down = (element == 3'd2) || (element == 3'd3);

    // next value of bist_active, which each memory wrapper registers for its own select
    assign bist_claim = bist_run;

    // The core reset does not reach the controller, so it neither restarts the march nor
    // clears the result, and bist_active keeps the functional logic held through it. At
    // power-up trst_n clears bist_run, which clears bist_active three core cycles later.
    (* keep *)
    always @(posedge clk) begin
        if (!bist_run) begin
            bist_active <= 1'b0;
            running     <= 1'b0;
        end else if (!bist_active) begin
            bist_active <= 1'b1;
            running     <= 1'b1;
            background  <= 1'b0;
            element     <= 3'd0;
            address     <= 8'd0;
            second      <= 1'b0;
        end else if (running) begin
            second <= !step_address;

            if (march_last) begin
                running <= 1'b0;
            end else if (step_element && (element == 3'd5)) begin
                background <= 1'b1;
                element    <= 3'd0;
                address    <= 8'd0;
            end else if (step_element) begin
                element <= element + 3'd1;
                address <= next_down ? 8'd255 : 8'd0;
            end else if (step_address && element_down) begin
                address <= address - 8'd1;
            end else if (step_address) begin
                address <= address + 8'd1;
            end
        end
    end

    // memory-test port
    reg main_ce;
    reg cpl_ce;
    reg data_even;
    reg data_odd;
    reg read_main;
    reg read_cpl;

    assign bist_ce = {cpl_ce, {7{main_ce}}};
    assign bist_wdata = {64{data_odd, data_even}};

    always @(posedge clk) begin
        main_ce   <= running;
        cpl_ce    <= running && !address[7];
        bist_we   <= running && op_write;
        bist_addr <= address;
        data_even <= op_value ^ background;
        data_odd  <= op_value;
        read_main <= running && !op_write;
        read_cpl  <= running && !op_write && !address[7];
    end

    // Expected word in the cycle the read data is out of the macros
    reg expect_even;
    reg expect_odd;
    reg compare_main;
    reg compare_cpl;

    wire [127:0] expected = {64{expect_odd, expect_even}};

    always @(posedge clk) begin
        expect_even  <= data_even;
        expect_odd   <= data_odd;
        compare_main <= read_main;
        compare_cpl  <= read_cpl;
    end

    // Partial compare, 16 bits a group. The groups are ORed in the next cycle to keep
    // the macro output, the XOR and the whole reduction out of one 1.2 ns cycle.
    reg [1:0]  tag_mismatch;
    reg [7:0]  way0_mismatch;
    reg [7:0]  way1_mismatch;
    reg [7:0]  way2_mismatch;
    reg [7:0]  way3_mismatch;
    reg [7:0]  desc0_mismatch;
    reg [7:0]  desc1_mismatch;
    reg [3:0]  cpl_mismatch;
    reg        check_main;
    reg        check_cpl;

    wire [31:0]  tag_difference = tag_rdata ^ expected[31:0];
    wire [127:0] way0_difference = way0_rdata ^ expected;
    wire [127:0] way1_difference = way1_rdata ^ expected;
    wire [127:0] way2_difference = way2_rdata ^ expected;
    wire [127:0] way3_difference = way3_rdata ^ expected;
    wire [127:0] desc0_difference = desc0_rdata ^ expected;
    wire [127:0] desc1_difference = desc1_rdata ^ expected;
    wire [63:0]  cpl_difference = cpl_rdata ^ expected[63:0];

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : wide_group
            always @(posedge clk) begin
                way0_mismatch[g]  <= |way0_difference[g*GROUP +: GROUP];
                way1_mismatch[g]  <= |way1_difference[g*GROUP +: GROUP];
                way2_mismatch[g]  <= |way2_difference[g*GROUP +: GROUP];
                way3_mismatch[g]  <= |way3_difference[g*GROUP +: GROUP];
                desc0_mismatch[g] <= |desc0_difference[g*GROUP +: GROUP];
                desc1_mismatch[g] <= |desc1_difference[g*GROUP +: GROUP];
            end
        end

        for (g = 0; g < 4; g = g + 1) begin : cpl_group
            always @(posedge clk) begin
                cpl_mismatch[g] <= |cpl_difference[g*GROUP +: GROUP];
            end
        end

        for (g = 0; g < 2; g = g + 1) begin : tag_group
            always @(posedge clk) begin
                tag_mismatch[g] <= |tag_difference[g*GROUP +: GROUP];
            end
        end
    endgenerate

    always @(posedge clk) begin
        check_main <= compare_main;
        check_cpl  <= compare_cpl;
    end

    // Sticky fail. It changes only at the start of a test and during the march, because the
    // TAP reads it unsynchronized behind a done that can stay high in the tck domain for two
    // tck cycles after bist_run drops it.
    wire [7:0] mismatch = {
        |cpl_mismatch,
        |desc1_mismatch,
        |desc0_mismatch,
        |way3_mismatch,
        |way2_mismatch,
        |way1_mismatch,
        |way0_mismatch,
        |tag_mismatch
    };

    wire [7:0] check = {check_cpl, {7{check_main}}};

    always @(posedge clk) begin
        if (bist_run && !bist_active) begin
            bist_fail <= 8'd0;
        end else begin
            bist_fail <= bist_fail | (mismatch & check);
        end
    end

    // Done after the last compare has reached the fail bits
    reg [2:0] finish;

    always @(posedge clk) begin
        if (!bist_run) begin
            finish    <= 3'd0;
            bist_done <= 1'b0;
        end else begin
            finish    <= {finish[1:0], running && march_last};
            bist_done <= bist_done || finish[2];
        end
    end

endmodule
