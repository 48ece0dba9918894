`timescale 1ns/1ps

// Scan shift testbench for a dir_bank or dir_slice netlist
module scan_flush;

    parameter LEVEL = "dir_bank";
    parameter CHAINS = 7;
    parameter CYCLES = 1000;

    localparam HEADER = 11;
    localparam PATTERN = HEADER + 32;

    reg               clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    always #5 clk = ~clk;

    // Everything but the clock and the chains is held still, with scan_en
    // high for the whole run.
    generate
        if (LEVEL == "dir_slice") begin : level
            dir_slice dut (
                .clk(clk),
                .rst_n(1'b0),
                .req_valid(1'b0),
                .req_flit(56'd0),
                .req_credit(),
                .rsp_valid(),
                .rsp_flit(),
                .rsp_credit(1'b0),
                .scan_en(1'b1),
                .scan_in(scan_in),
                .scan_out(scan_out)
            );
        end else begin : level
            dir_bank dut (
                .clk(clk),
                .rst_n(1'b0),
                .req_valid(1'b0),
                .req_op(2'd0),
                .req_addr(33'd0),
                .req_core(4'd0),
                .req_tag(13'd0),
                .req_inject(1'b0),
                .req_credit(),
                .rsp_valid(),
                .rsp_flit(),
                .lane_credit(1'b0),
                .parity_error(),
                .bist_sel(1'b0),
                .bist_ce(1'b0),
                .bist_we(1'b0),
                .bist_addr(8'd0),
                .bist_bg(2'd0),
                .bist_inv(1'b0),
                .bist_cmp(1'b0),
                .bist_clear(1'b0),
                .bist_fail(),
                .scan_en(1'b1),
                .scan_in(scan_in),
                .scan_out(scan_out)
            );
        end
    endgenerate

    // Pattern of one chain: the marker 1110, six bits of the chain number, a
    // 0, then 0011 eight times and zeros after it. The chain number keeps two swapped
    // chains apart, and the marker fixes the cycle in which the pattern leaves.
    function pattern_bit(input integer chain, input integer position);
        reg [HEADER-1:0] header;
        begin
            header = {4'b1110, chain[5:0], 1'b0};
            if (position < HEADER)
                pattern_bit = header[HEADER-1-position];
            else if (position < PATTERN)
                pattern_bit = ((position - HEADER) % 4) >= 2;
            else
                pattern_bit = 1'b0;
        end
    endfunction

    reg     observed [0:CHAINS-1][0:CYCLES];
    integer chain;
    integer cycle;
    integer delay;
    integer position;
    integer polarity;
    integer found_delay;
    integer found_polarity;
    reg     match;

    // Shift
    // scan_in changes on the falling edge, as from the test controller, and
    // scan_out is sampled there too. The sample after n rising edges holds
    // pattern bit n - L of a chain of L flops.
    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            scan_in[chain] = pattern_bit(chain, 0);

        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern_bit(chain, cycle);
            end
        end

        // Find each pattern
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found_delay = -1;
            found_polarity = 0;
            for (delay = 1; delay + PATTERN - 1 <= CYCLES && found_delay < 0; delay = delay + 1) begin
                for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
                    match = 1'b1;
                    for (position = 0; position < PATTERN; position = position + 1) begin
                        if (observed[chain][delay + position] !== (pattern_bit(chain, position) ^ polarity[0]))
                            match = 1'b0;
                    end
                    if (match) begin
                        found_delay = delay;
                        found_polarity = polarity;
                    end
                end
            end
            if (found_delay < 0)
                $display("measured chain %0d none", chain);
            else
                $display("measured chain %0d %0d %0d", chain, found_delay, found_polarity);
        end

        $display("scan flush simulation done");
        $finish;
    end

endmodule
