// Response lanes, spine reply register and the east output register.
// Each bank writes its responses into its own lane FIFO, which its lane
// credits keep from overflowing. A waiting configuration reply goes ahead of
// the lanes. A waiting reject (busy or unknown opcode) and a non-empty lane
// take turns, so no stream of rejects holds a bank's responses back, and the
// non-empty lanes take turns among themselves. Nothing leaves without a
// response credit, and every lane pop returns a lane credit to its bank.
module rsp_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // bank response lanes, bank b in bits [70b+69:70b]
    input  wire [3:0]   lane_valid,
    input  wire [279:0] lane_flit,
    output reg  [3:0]   lane_credit,

    // divert register and configuration read data
    input  wire         divert_valid,
    input  wire         divert_cfg,
    input  wire [3:0]   divert_rcore,
    input  wire [12:0]  divert_tag,
    input  wire [31:0]  cfg_read_data,
    output wire         reply_ready,

    // east port
    output reg          rsp_valid,
    output reg  [71:0]  rsp_flit,
    input  wire         rsp_credit
);

    /* verilator lint_off UNUSEDPARAM */
    `include "dir_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [2:0] ACTION_CFG = 3'd0;
    localparam [2:0] ACTION_REJECT = 3'd7;
    localparam [2:0] LAST_SLOT = LANE_CREDITS - 1;

    // Response credits
    reg       credit_pulse;
    reg [4:0] credits;

    wire credit_ready = (credits != 5'd0) || credit_pulse;

    // Spine reply register
    reg        reply_valid;
    reg        reply_cfg;
    reg [71:0] reply_flit;

    // Turn between the rejects and the lanes: set when a reject leaves while a
    // lane waits, cleared when a lane pops.
    wire [3:0] lane_ready;
    reg        lane_turn;

    wire reply_first = reply_valid && (reply_cfg || !lane_turn || (lane_ready == 4'd0));
    wire reply_send = reply_first && credit_ready;

    assign reply_ready = !reply_valid || reply_send;

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
            reply_cfg <= 1'b0;
            reply_flit <= 72'd0;
        end else if (divert_valid && reply_ready) begin
            reply_valid <= 1'b1;
            reply_cfg <= divert_cfg;
            reply_flit <= {divert_tag, 1'b0, divert_cfg ? ACTION_CFG : ACTION_REJECT, divert_rcore, 16'd0, 3'd0, divert_cfg ? cfg_read_data : 32'd0};
        end else if (reply_send) begin
            reply_valid <= 1'b0;
        end
    end

    // Lane FIFOs
    wire [287:0] lane_head;
    reg  [3:0]   lane_grant;
    wire [3:0]   lane_pop = lane_grant & {4{credit_ready && !reply_first}};

    always @(posedge clk) begin
        if (!rst_n) begin
            lane_turn <= 1'b0;
        end else if (lane_pop != 4'd0) begin
            lane_turn <= 1'b0;
        end else if (reply_send && !reply_cfg && (lane_ready != 4'd0)) begin
            lane_turn <= 1'b1;
        end
    end

    genvar lane;
    genvar slot;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            localparam [1:0] BANK = lane;

            reg [2:0]  write_pointer;
            reg [LANE_CREDITS-1:0] read_select;
            reg [2:0]  fill;
            wire [70*LANE_CREDITS-1:0] entries;
            reg  [69:0] head;
            integer entry_index;

            always @* begin
                head = 70'd0;
                for (entry_index = 0; entry_index < LANE_CREDITS; entry_index = entry_index + 1) begin
                    if (read_select[entry_index]) begin
                        head = head | entries[70*entry_index +: 70];
                    end
                end
            end

            wire        push = lane_valid[lane];
            wire        pop = lane_pop[lane];

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_pointer <= 3'd0;
                    read_select <= {{(LANE_CREDITS-1){1'b0}}, 1'b1};
                    fill <= 3'd0;
                end else begin
                    if (push) begin
                        write_pointer <= (write_pointer == LAST_SLOT) ? 3'd0 : write_pointer + 3'd1;
                    end
                    if (pop) begin
                        read_select <= {read_select[LANE_CREDITS-2:0], read_select[LANE_CREDITS-1]};
                    end
                    fill <= fill + {2'd0, push} - {2'd0, pop};
                end
            end

            // The entries take the bank pins straight into D, because the
            // lane wires from the far banks leave no room for a mux.
            for (slot = 0; slot < LANE_CREDITS; slot = slot + 1) begin : gen_entry
                localparam [2:0] SLOT = slot;
                reg  [69:0] entry;
                wire entry_clk;

                clock_gate u_gate (
                    .clk(clk),
                    .enable((push && (write_pointer == SLOT)) || !rst_n),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= lane_flit[70*lane +: 70];
                end

                assign entries[70*slot +: 70] = entry;
            end

            // Rebuild the 72-bit flit and put the bank back into vaddr[5:4]
            // of a victim.
            assign lane_head[72*lane +: 72] = {head[69:33], head[32:4], head[56] ? BANK : 2'd0, head[3:0]};
            assign lane_ready[lane] = (fill != 3'd0);

            always @(posedge clk) begin
                if (rst_n && push) begin
                    assert (fill != LANE_CREDITS[2:0]);
                end
            end
        end
    endgenerate

    // Round robin over the lanes
    reg [1:0] last_lane;

    integer step;
    reg [1:0] candidate;

    always @* begin
        lane_grant = 4'd0;
        for (step = 1; step <= 4; step = step + 1) begin
            candidate = last_lane + step[1:0];
            if (lane_ready[candidate] && (lane_grant == 4'd0)) begin
                lane_grant[candidate] = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_lane <= 2'd0;
        end else if (lane_pop != 4'd0) begin
            last_lane <= {lane_pop[3] || lane_pop[2], lane_pop[3] || lane_pop[1]};
        end
    end

    // East output register
    wire send = reply_send || (lane_pop != 4'd0);

    reg [71:0] selected;
    integer index;

    always @* begin
        selected = reply_first ? reply_flit : 72'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (lane_grant[index] && !reply_first) begin
                selected = selected | lane_head[72*index +: 72];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= send;
        end
    end

    wire output_clk;
    wire output_enable = send || !rst_n;

    clock_gate u_output_gate (
        .clk(clk),
        .enable(output_enable),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        if (!rst_n) begin
            rsp_flit <= 72'd0;
        end else begin
            rsp_flit <= selected;
        end
    end

    // The output register resets through its gate, which must be open in
    // reset.
    always @* begin
        if (!rst_n) begin
            assert (output_enable);
        end
    end

    // Credit count and lane credit return
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 1'b0;
            credits <= RSP_CREDITS[4:0];
            lane_credit <= 4'd0;
        end else begin
            credit_pulse <= rsp_credit;
            credits <= credits + {4'd0, credit_pulse} - {4'd0, send};
            lane_credit <= lane_pop;
        end
    end

endmodule
