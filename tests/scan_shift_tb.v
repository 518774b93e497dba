// Scan shift through every chain of the qcc netlist
`timescale 1ns/1ps

module qcc_scan_shift_tb;

    localparam integer CHAINS = 16;
    localparam integer MAX_LENGTH = 2048;
    localparam integer SHIFT_CYCLES = MAX_LENGTH + 1024;
    localparam real HALF_PERIOD = 5.0;

    // One tester clock drives both trees, as in the shift constraints.
    reg tester_clock = 1'b0;
    always #(HALF_PERIOD) tester_clock = !tester_clock;

    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        tdo;

    // Functional inputs and resets are held low, the TAP in reset. Functional outputs
    // are left open.
    /* verilator lint_off PINMISSING */
    qcc dut (
        .core_clk          (tester_clock),
        .reg_clk           (tester_clock),
        .core_rst_n        (1'b0),
        .reg_rst_n         (1'b0),
        .fe_req_valid      (1'b0),
        .fe_req_data       (64'd0),
        .fe_rsp_ready      (1'b0),
        .fe_desc_ready     (1'b0),
        .fe_cpl_valid      (1'b0),
        .fe_cpl_data       (64'd0),
        .ntf_ready         (1'b0),
        .dma_ctx_req_ready (1'b0),
        .dma_ctx_rsp_valid (1'b0),
        .dma_ctx_rsp_op    (2'd0),
        .dma_ctx_rsp_qid   (12'd0),
        .dma_ctx_rsp_data  (128'd0),
        .dma_pf_req_ready  (1'b0),
        .dma_pf_rsp_valid  (1'b0),
        .dma_pf_rsp_data   (128'd0),
        .dma_pf_rsp_last   (1'b0),
        .dma_pf_rsp_flush  (1'b0),
        .dma_wb_ready      (1'b0),
        .dma_wb_done_valid (1'b0),
        .dma_wb_done_flush (1'b0),
        .axil_awvalid      (1'b0),
        .axil_awaddr       (12'd0),
        .axil_wvalid       (1'b0),
        .axil_wdata        (32'd0),
        .axil_wstrb        (4'd0),
        .axil_bready       (1'b0),
        .axil_arvalid      (1'b0),
        .axil_araddr       (12'd0),
        .axil_rready       (1'b0),
        .scan_en           (1'b1),
        .test_mode         (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .tck               (1'b0),
        .trst_n            (1'b0),
        .tms               (1'b0),
        .tdi               (1'b0),
        .tdo               (tdo)
    );
    /* verilator lint_on PINMISSING */

    // patterns
    // Each chain gets its own xorshift stream, so a chain that picks up another chain's
    // data can be told from one that is stuck.
    reg [SHIFT_CYCLES-1:0] shifted_in [0:CHAINS-1];
    reg [SHIFT_CYCLES-1:0] shifted_out [0:CHAINS-1];

    function [31:0] xorshift(input [31:0] value);
        reg [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    initial begin
        reg [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 * (chain + 1);
            for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
                state = xorshift(state);
                shifted_in[chain][cycle] = state[31];
            end
        end
    end

    // shift
    // scan_out is sampled and scan_in driven on the falling edge, half a cycle away from
    // the shifting edge. A bit driven in cycle t therefore shows at scan_out in cycle
    // t + length.
    initial begin
        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            @(negedge tester_clock);
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifted_out[chain][cycle] = scan_out[chain];
                scan_in[chain] = shifted_in[chain][cycle];
            end
        end
        report;
        $finish;
    end

    // A stream matches at a delay when every bit after it equals the input bit that many
    // cycles earlier, all with one polarity.
    task automatic find_delay(input int in_chain, input int out_chain, output int found, output reg inverting);
        reg polarity;
        reg matched;
        begin
            found = -1;
            inverting = 1'b0;
            for (int delay = 0; delay <= MAX_LENGTH && found < 0; delay++) begin
                polarity = shifted_out[out_chain][delay] ^ shifted_in[in_chain][0];
                matched = 1'b1;
                for (int index = delay; index < SHIFT_CYCLES && matched; index++)
                    matched = shifted_out[out_chain][index] == (shifted_in[in_chain][index - delay] ^ polarity);
                if (matched) begin
                    found = delay;
                    inverting = polarity;
                end
            end
        end
    endtask

    // What a broken chain delivers once even the longest chain would have loaded.
    function automatic string describe_stream(int out_chain);
        int ones = 0;
        begin
            for (int index = MAX_LENGTH; index < SHIFT_CYCLES; index++)
                ones += shifted_out[out_chain][index];
            if (ones == 0)
                describe_stream = "stuck at 0";
            else if (ones == SHIFT_CYCLES - MAX_LENGTH)
                describe_stream = "stuck at 1";
            else
                describe_stream = "matches no delay of any scan_in";
        end
    endfunction

    task automatic report;
        int length;
        int other_length;
        int shortest = MAX_LENGTH + 1;
        int longest = -1;
        int failures = 0;
        reg inverting;
        reg other_inverting;
        string failed = "";
        string inverted = "";
        string note;
        begin
            $display("scan_shift: chain length scan_out result");
            for (int chain = 0; chain < CHAINS; chain++) begin
                find_delay(chain, chain, length, inverting);
                if (length > 0) begin
                    if (length < shortest) shortest = length;
                    if (length > longest) longest = length;
                    if (inverting) inverted = $sformatf("%s %0d", inverted, chain);
                    $display("scan_shift: %5d %6d %8s pass", chain, length, inverting ? "inverted" : "true");
                end else begin
                    failures++;
                    failed = $sformatf("%s %0d", failed, chain);
                    if (length == 0)
                        note = "passes scan_in straight through";
                    else
                        note = describe_stream(chain);
                    for (int other = 0; other < CHAINS; other++) begin
                        if (other == chain) continue;
                        find_delay(other, chain, other_length, other_inverting);
                        if (other_length >= 0) begin
                            note = $sformatf("carries scan_in[%0d] after %0d cycles", other, other_length);
                            break;
                        end
                    end
                    $display("scan_shift: %5d %6s %8s FAIL, %s", chain, "-", "-", note);
                end
            end

            if (failures == 0) begin
                if (inverted == "") inverted = " none";
                $display("scan_shift: inverted chains:%s", inverted);
                $display("scan_shift: PASS, %0d chains, lengths %0d to %0d", CHAINS, shortest, longest);
            end else begin
                if (failures > 1)
                    failed = {"chains", failed};
                else
                    failed = {"chain", failed};
                $display("scan_shift: FAIL, %0d of %0d chains do not shift, %s", failures, CHAINS, failed);
            end
        end
    endtask

endmodule
