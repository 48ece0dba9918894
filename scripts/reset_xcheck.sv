`timescale 1ns/1ps

// Four-state reset check of a dir_bank or dir_slice, RTL or netlist
module reset_xcheck;

    parameter LEVEL = "dir_bank";
    parameter CHAINS = 7;

    // Power-up cycles with rst_n unknown, then the minimum reset
    localparam LEAD_CYCLES = 3;
    localparam RESET_CYCLES = 4;

    // After rst_n rises the spine stays in reset for three more edges, and
    // the slice ignores req_valid and rsp_credit until then.
    localparam IGNORED_CYCLES = 3;

    // Rising edges from the first one that samples rst_n low to the first
    // reset edge of a stage: two synchronizer flops and the spine register,
    // and one more register in each bank.
    localparam FIRST_LOW_EDGE = LEAD_CYCLES + 1;
    localparam SPINE_DELAY = 3;
    localparam BANK_DELAY = (LEVEL == "dir_slice") ? 4 : 1;

    localparam SWEEP_LIMIT = 400;
    localparam DRAIN_CYCLES = 40;

    reg     clk = 1'b0;
    integer cycle = 0;
    reg     checking = 1'b0;
    integer unknowns = 0;
    integer responses = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk)
        cycle = cycle + 1;

    // Ports of both levels
    reg         rst_n = 1'bx;
    reg         scan_en = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
    wire [CHAINS-1:0] scan_out;

    reg         req_valid = 1'bx;
    reg  [55:0] req_flit = {56{1'bx}};
    wire        req_credit;
    wire        rsp_valid;
    wire [71:0] rsp_flit;
    reg         rsp_credit = 1'bx;

    reg  [1:0]  req_op = 2'bxx;
    reg  [32:0] req_addr = {33{1'bx}};
    reg  [3:0]  req_core = 4'bxxxx;
    reg  [12:0] req_tag = {13{1'bx}};
    reg         req_inject = 1'bx;
    reg         lane_credit = 1'bx;
    wire        parity_error;
    reg         bist_sel = 1'bx;
    reg         bist_ce = 1'bx;
    reg         bist_we = 1'bx;
    reg  [7:0]  bist_addr = 8'hxx;
    reg  [1:0]  bist_bg = 2'bxx;
    reg         bist_inv = 1'bx;
    reg         bist_cmp = 1'bx;
    reg         bist_clear = 1'bx;
    wire [2:0]  bist_fail;

    generate
        if (LEVEL == "dir_slice") begin : level
            dir_slice dut (
                .clk(clk),
                .rst_n(rst_n),
                .req_valid(req_valid),
                .req_flit(req_flit),
                .req_credit(req_credit),
                .rsp_valid(rsp_valid),
                .rsp_flit(rsp_flit),
                .rsp_credit(rsp_credit),
                .scan_en(scan_en),
                .scan_in(scan_in),
                .scan_out(scan_out)
            );

            assign parity_error = 1'b0;
            assign bist_fail = 3'd0;
        end else begin : level
            dir_bank dut (
                .clk(clk),
                .rst_n(rst_n),
                .req_valid(req_valid),
                .req_op(req_op),
                .req_addr(req_addr),
                .req_core(req_core),
                .req_tag(req_tag),
                .req_inject(req_inject),
                .req_credit(req_credit),
                .rsp_valid(rsp_valid),
                .rsp_flit(rsp_flit[69:0]),
                .lane_credit(lane_credit),
                .parity_error(parity_error),
                .bist_sel(bist_sel),
                .bist_ce(bist_ce),
                .bist_we(bist_we),
                .bist_addr(bist_addr),
                .bist_bg(bist_bg),
                .bist_inv(bist_inv),
                .bist_cmp(bist_cmp),
                .bist_clear(bist_clear),
                .bist_fail(bist_fail),
                .scan_en(scan_en),
                .scan_in(scan_in),
                .scan_out()
            );

            assign rsp_flit[71:70] = 2'd0;
            assign scan_out = {CHAINS{1'b0}};
        end
    endgenerate

    // Output checks
    // Outputs are sampled on the falling edge. The first cycle in which a
    // signal is unknown is printed at once, and the count at the end.
    localparam SIGNALS = 6;

    integer unknown_count [0:SIGNALS-1];
    integer first_unknown [0:SIGNALS-1];
    integer last_unknown [0:SIGNALS-1];
    integer index;

    function [8*12-1:0] signal_name(input integer signal);
        case (signal)
            0: signal_name = "req_credit";
            1: signal_name = "rsp_valid";
            2: signal_name = "rsp_flit";
            3: signal_name = "scan_out";
            4: signal_name = "parity_error";
            default: signal_name = "bist_fail";
        endcase
    endfunction

    initial begin
        for (index = 0; index < SIGNALS; index = index + 1)
            unknown_count[index] = 0;
    end

    task note_unknown(input integer signal, input [71:0] value);
        begin
            if (unknown_count[signal] == 0) begin
                first_unknown[signal] = cycle;
                if (signal == 2)
                    $display("X %0s in cycle %0d: %h", signal_name(signal), cycle, value);
                else if (signal == 3)
                    $display("X %0s in cycle %0d: %b", signal_name(signal), cycle, value[CHAINS-1:0]);
                else
                    $display("X %0s in cycle %0d", signal_name(signal), cycle);
            end
            unknown_count[signal] = unknown_count[signal] + 1;
            last_unknown[signal] = cycle;
            unknowns = unknowns + 1;
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (^req_credit === 1'bx)
                note_unknown(0, req_credit);
            if (^rsp_valid === 1'bx)
                note_unknown(1, rsp_valid);
            if (rsp_valid === 1'b1 && ^rsp_flit === 1'bx)
                note_unknown(2, rsp_flit);
            if (^parity_error === 1'bx)
                note_unknown(4, parity_error);
            if (^bist_fail === 1'bx)
                note_unknown(5, bist_fail);
            if (rsp_valid === 1'b1)
                responses = responses + 1;
        end
    end

    // Clock gates
    // Every gate hands its latch to gate_fault at each rising edge. A
    // gate must be open at every edge on which its own stage is in reset, and
    // known at every edge after that. An unknown gated clock would look like
    // a rising edge to a behavioural register in Icarus, which could then
    // take its reset value while the real register never sees an edge.
    integer gate_faults = 0;

    function automatic bit in_bank(input string path);
        string part;
        for (int i = 0; i + 9 <= path.len(); i++) begin
            part = path.substr(i, i + 8);
            if (part == ".u_bank0." || part == ".u_bank1." || part == ".u_bank2." || part == ".u_bank3.")
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic string gate_fault(input bit bank_gate, input logic open);
        int edge_number;
        int first;
        // Rising edges come at 0.5 ns, 1.5 ns and so on.
        edge_number = $rtoi($realtime) + 1;
        first = FIRST_LOW_EDGE + ((LEVEL == "dir_bank" || bank_gate) ? BANK_DELAY : SPINE_DELAY);
        gate_fault = "";
        if (edge_number >= first && edge_number < first + RESET_CYCLES && open !== 1'b1)
            gate_fault = $sformatf("is not open at rising edge %0d, in reset", edge_number);
        else if (edge_number >= first + RESET_CYCLES && open === 1'bx)
            gate_fault = $sformatf("is unknown at rising edge %0d, after reset", edge_number);
        if (gate_fault != "")
            gate_faults = gate_faults + 1;
    endfunction

    // Requests
    task slice_request(input [3:0] opcode, input [34:0] address, input [3:0] core, input [12:0] tag);
        begin
            req_valid = 1'b1;
            req_flit = {opcode, address, core, tag};
            @(negedge clk);
            req_valid = 1'b0;
            req_flit = {56{1'bx}};
        end
    endtask

    task bank_request(input [1:0] opcode, input [34:0] address, input [3:0] core, input [12:0] tag);
        begin
            req_valid = 1'b1;
            req_op = opcode;
            req_addr = {address[34:6], address[3:0]};
            req_core = core;
            req_tag = tag;
            req_inject = 1'b0;
            @(negedge clk);
            req_valid = 1'b0;
            req_op = 2'bxx;
            req_addr = {33{1'bx}};
            req_core = 4'bxxxx;
            req_tag = {13{1'bx}};
            req_inject = 1'bx;
        end
    endtask

    integer count;
    integer expected_responses;

    initial begin
        // Power-up, then rst_n low for the minimum
        repeat (LEAD_CYCLES) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        checking = 1'b1;
        rst_n = 1'b1;
        $display("rst_n low in cycles %0d to %0d, checks from cycle %0d", cycle - RESET_CYCLES, cycle - 1, cycle);

        if (LEVEL == "dir_slice") begin
            repeat (IGNORED_CYCLES) @(negedge clk);
            req_valid = 1'b0;
            rsp_credit = 1'b0;

            // The sweep ends with the first credit pulse. Credits then come
            // one a cycle, and each lets one request in the cycle after it.
            count = 0;
            while (req_credit !== 1'b1 && count < SWEEP_LIMIT) begin
                @(negedge clk);
                count = count + 1;
            end
            if (req_credit !== 1'b1)
                $display("no request credit within %0d cycles of reset", SWEEP_LIMIT);
            $display("first request credit in cycle %0d", cycle);
            @(negedge clk);

            // An ID read and a read to every bank
            slice_request(4'hF, 35'd0, 4'd0, 13'd1);
            for (count = 0; count < 4; count = count + 1)
                slice_request(4'h1, {29'h1234, count[1:0], 4'h5}, count[3:0], 13'd16 + count);
            expected_responses = 5;
        end else begin
            // The spine's reset sweep: bist_sel for four cycles, then 256 writes of zeros
            req_valid = 1'b0;
            lane_credit = 1'b0;
            bist_sel = 1'b1;
            bist_ce = 1'b0;
            bist_we = 1'b0;
            bist_addr = 8'd0;
            bist_bg = 2'd0;
            bist_inv = 1'b0;
            bist_cmp = 1'b0;
            bist_clear = 1'b0;
            repeat (4) @(negedge clk);
            for (count = 0; count < 256; count = count + 1) begin
                bist_ce = 1'b1;
                bist_we = 1'b1;
                bist_addr = count[7:0];
                @(negedge clk);
            end
            bist_sel = 1'b0;
            bist_ce = 1'b0;
            bist_we = 1'b0;
            $display("sweep ends in cycle %0d", cycle);

            repeat (4) @(negedge clk);
            bank_request(2'd1, {29'h1234, 2'd0, 4'h6}, 4'd3, 13'd7);
            expected_responses = 1;
        end

        repeat (DRAIN_CYCLES) @(negedge clk);
        // scan_out is defined only in shift, so an unknown bit here is
        // printed and not counted.
        if (^scan_out === 1'bx)
            $display("X scan_out at the end, not counted: %b", scan_out);
        for (index = 0; index < SIGNALS; index = index + 1) begin
            if (unknown_count[index] > 0)
                $display("X %0s in %0d cycles, cycle %0d to %0d", signal_name(index),
                         unknown_count[index], first_unknown[index], last_unknown[index]);
        end
        $display("reset xcheck simulation done: %0d unknowns, %0d gate faults, %0d responses of %0d",
                 unknowns, gate_faults, responses, expected_responses);
        $finish;
    end

endmodule
