`timescale 1ns/1ps

// Memory BIST of a dir_slice netlist, started and read back through configuration packets
module bist_netlist;

    localparam int REQUEST_CREDITS = 8;
    localparam int RESET_CYCLES = 8;
    localparam int BIST_LIMIT = 12000;
    localparam int WATCHDOG_CYCLES = 20000;

    localparam logic [3:0] OP_CFG = 4'hF;
    localparam logic [3:0] REG_ID = 4'd0;
    localparam logic [3:0] REG_BIST_CTRL = 4'd1;
    localparam logic [3:0] REG_BIST_STATUS = 4'd2;
    localparam logic [3:0] REG_BIST_FAIL = 4'd3;
    localparam logic [3:0] REG_BIST_CYCLES = 4'd4;
    localparam logic [3:0] REG_BIST_DIAG = 4'd8;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        req_valid = 1'b0;
    logic [55:0] req_flit = 56'd0;
    logic        rsp_credit = 1'b0;
    wire         req_credit;
    wire         rsp_valid;
    wire  [71:0] rsp_flit;
    wire  [35:0] scan_out;

    dir_slice dut (
        .clk(clk),
        .rst_n(rst_n),
        .req_valid(req_valid),
        .req_flit(req_flit),
        .req_credit(req_credit),
        .rsp_valid(rsp_valid),
        .rsp_flit(rsp_flit),
        .rsp_credit(rsp_credit),
        .scan_en(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    always #0.5 clk = ~clk;

    // Release 1.2 adds BIST_DIAG, which a second run must clear and record again.
    bit          diag_mode = 1'b0;
    int          bist_runs = 1;

    // Mesh stop and home agent
    int          cycle = 0;
    int          credits = 0;
    bit          credit_owed = 1'b0;
    logic [55:0] send_queue [$];
    int          outstanding = 0;
    logic [12:0] next_tag = 13'd0;
    int          sent_cycle [8192];
    logic [3:0]  sent_index [8192];

    // Replies
    int          start_cycle = -1;
    int          done_cycle = -1;
    int          running_polls = 0;
    logic [31:0] last_value [16];
    int          reply_count [16];

    // BIST_DIAG replies of one run, each value with its count of repeats
    string       diag_trace = "";
    logic [31:0] trace_value = 32'd0;
    int          trace_count = 0;

    task automatic stop(input string message);
        $display("bist error: %s", message);
        $finish;
    endtask

    function automatic logic [12:0] cfg_send(input logic [3:0] index, input bit write, input logic [31:0] data);
        logic [12:0] tag;
        tag = next_tag;
        next_tag = next_tag + 13'd1;
        send_queue.push_back({OP_CFG, write, 2'b00, data, index, tag});
        outstanding = outstanding + 1;
        return tag;
    endfunction

    function automatic void flush_trace();
        if (trace_count > 0)
            diag_trace = {diag_trace, $sformatf(" %08h:%0d", trace_value, trace_count)};
        trace_count = 0;
    endfunction

    task automatic take_reply();
        logic [3:0]  index;
        logic [31:0] value;
        index = rsp_flit[54:51];
        value = rsp_flit[31:0];
        if (rsp_flit[57:55] != 3'd0 || rsp_flit[58] || rsp_flit[50:35] != 16'd0 || rsp_flit[34:32] != 3'd0 ||
                sent_cycle[rsp_flit[71:59]] < 0 || sent_index[rsp_flit[71:59]] != index)
            stop($sformatf("reply %018h answers no configuration packet sent", rsp_flit));
        sent_cycle[rsp_flit[71:59]] = -1;
        outstanding = outstanding - 1;
        last_value[index] = value;
        reply_count[index] = reply_count[index] + 1;
        case (index)
            REG_BIST_STATUS: begin
                if (value[0] && start_cycle >= 0)
                    running_polls = running_polls + 1;
                if (value[1] && done_cycle < 0 && running_polls > 0)
                    done_cycle = cycle;
            end
            REG_BIST_DIAG: begin
                if (trace_count > 0 && value == trace_value) begin
                    trace_count = trace_count + 1;
                end else begin
                    flush_trace();
                    trace_value = value;
                    trace_count = 1;
                end
            end
            default: ;
        endcase
    endtask

    // One cycle: drive, then sample, as a mesh stop and a prompt home agent
    always @(negedge clk) begin
        cycle = cycle + 1;
        req_valid = 1'b0;
        rsp_credit = credit_owed;
        credit_owed = 1'b0;
        if (rst_n && credits > 0 && send_queue.size() > 0) begin
            req_flit = send_queue.pop_front();
            req_valid = 1'b1;
            credits = credits - 1;
            sent_cycle[req_flit[12:0]] = cycle;
            sent_index[req_flit[12:0]] = req_flit[16:13];
            if (req_flit[16:13] == REG_BIST_CTRL && req_flit[51])
                start_cycle = cycle;
        end

        if (rst_n && req_credit)
            credits = credits + 1;
        if (rst_n && rsp_valid) begin
            credit_owed = 1'b1;
            take_reply();
        end
        if (credits > REQUEST_CREDITS)
            stop($sformatf("the mesh stop holds %0d request credits", credits));
        if (cycle > WATCHDOG_CYCLES * bist_runs)
            stop("watchdog, the run did not end");
    end

    task automatic wait_replies(input int limit);
        int start;
        start = cycle;
        while (send_queue.size() > 0 || outstanding > 0) begin
            @(posedge clk);
            if (cycle - start > limit)
                stop($sformatf("%0d configuration replies missing", outstanding));
        end
    endtask

    logic [12:0] tag;
    string fault_spec;

    initial begin
        for (int i = 0; i < 8192; i++)
            sent_cycle[i] = -1;
        for (int i = 0; i < 16; i++) begin
            last_value[i] = 32'd0;
            reply_count[i] = 0;
        end
        if (!$value$plusargs("sram_fault=%s", fault_spec))
            fault_spec = "none";
        $display("bist run, faults: %s", fault_spec);
        diag_mode = $test$plusargs("bist_diag");
        bist_runs = diag_mode ? 2 : 1;

        // Reset, then the reset sweep and the request credits
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        while (credits < REQUEST_CREDITS) begin
            @(posedge clk);
            if (cycle > 2000)
                stop($sformatf("only %0d request credits after reset", credits));
        end

        tag = cfg_send(REG_ID, 1'b0, 32'd0);
        if (diag_mode)
            tag = cfg_send(REG_BIST_DIAG, 1'b0, 32'd0);
        wait_replies(100);
        $display("bist id %08h", last_value[REG_ID]);
        if (diag_mode)
            $display("bist diag after reset %08h", last_value[REG_BIST_DIAG]);

        for (int run = 1; run <= bist_runs; run++) begin
            start_cycle = -1;
            done_cycle = -1;
            running_polls = 0;
            reply_count[REG_BIST_STATUS] = 0;
            diag_trace = "";
            trace_count = 0;

            // Start, then poll the status every other cycle until done
            // A done counts only after the run was seen running, because a
            // second run's first polls can still show the first run's done.
            // BIST_DIAG is polled from then on too, after the start has
            // cleared the previous run's record.
            tag = cfg_send(REG_BIST_CTRL, 1'b1, 32'd1);
            while (done_cycle < 0) begin
                @(posedge clk);
                if (start_cycle >= 0 && cycle - start_cycle > BIST_LIMIT)
                    stop($sformatf("BIST not done %0d cycles after the start", BIST_LIMIT));
                if (cycle % 2 == 0)
                    tag = cfg_send(REG_BIST_STATUS, 1'b0, 32'd0);
                else if (diag_mode && running_polls > 0 && cycle % 8 == 1)
                    tag = cfg_send(REG_BIST_DIAG, 1'b0, 32'd0);
            end
            wait_replies(100);

            // Final values
            // BIST_FAIL is loaded only at done, so it is read once at the end.
            tag = cfg_send(REG_BIST_FAIL, 1'b0, 32'd0);
            tag = cfg_send(REG_BIST_CYCLES, 1'b0, 32'd0);
            tag = cfg_send(REG_BIST_STATUS, 1'b0, 32'd0);
            if (diag_mode)
                tag = cfg_send(REG_BIST_DIAG, 1'b0, 32'd0);
            wait_replies(100);
            flush_trace();

            $display("bist %0d start in cycle %0d, done seen %0d cycles later, %0d of %0d polls running", run,
                     start_cycle, done_cycle - start_cycle, running_polls, reply_count[REG_BIST_STATUS]);
            $display("bist %0d result status %08h fail %08h cycles %08h", run, last_value[REG_BIST_STATUS],
                     last_value[REG_BIST_FAIL], last_value[REG_BIST_CYCLES]);
            if (diag_mode)
                $display("bist %0d diag %08h polls%s", run, last_value[REG_BIST_DIAG], diag_trace);
        end
        $display("bist driver done");
        $finish;
    end

endmodule
