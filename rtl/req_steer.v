// Opcode decode and steering of the buffer head.
// Coherence requests go to their bank on the broadcast request bus when the
// bank holds an in-flight credit. Configuration packets, unknown opcodes and
// coherence requests during BIST go instead to the divert register, which
// feeds the spine reply register. The head leaves in order, so a request that
// waits for its bank or for the reply register holds up everything behind it.
module req_steer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // buffer head
    input  wire        head_valid,
    input  wire [55:0] head_flit,
    output wire        head_pop,

    // request bus to the banks
    output reg  [3:0]  bank_req_valid,
    output reg  [1:0]  bank_req_op,
    output reg  [32:0] bank_req_addr,
    output reg  [3:0]  bank_req_core,
    output reg  [12:0] bank_req_tag,
    output reg         bank_req_inject,
    input  wire [3:0]  bank_req_credit,
    output wire        banks_idle,

    // configuration write
    output wire        cfg_write,
    output wire [3:0]  cfg_write_index,
    output wire [31:0] cfg_write_data,
    input  wire [3:0]  parity_inject,
    input  wire        bist_busy,

    // divert register
    output reg         divert_valid,
    output reg         divert_cfg,
    output reg  [3:0]  divert_rcore,
    output reg  [12:0] divert_tag,
    input  wire        reply_ready
);

    /* verilator lint_off UNUSEDPARAM */
    `include "dir_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    localparam [3:0] OP_RD = 4'h1;
    localparam [3:0] OP_EVICT = 4'h3;
    localparam [3:0] OP_CFG = 4'hF;

    // Head fields
    wire [3:0]  opcode = head_flit[55:52];
    wire [34:0] address = head_flit[51:17];
    wire [3:0]  core = head_flit[16:13];
    wire [12:0] tag = head_flit[12:0];
    wire [1:0]  bank = address[5:4];

    // Decode
    wire coherent = (opcode >= OP_RD) && (opcode <= OP_EVICT);
    wire configuration = (opcode == OP_CFG);
    wire to_bank = coherent && !bist_busy;

    // Per-bank credits
    reg [3:0] credit_pulse;
    reg [3:0] bank_credits [0:3];
    wire [3:0] credit_ready;
    wire [3:0] bank_full;

    // Issue
    wire divert_ready = !divert_valid || reply_ready;
    wire head_ready = to_bank ? credit_ready[bank] : divert_ready;

    assign head_pop = head_valid && head_ready;

    wire issue = head_pop && to_bank;
    wire divert = head_pop && !to_bank;

    // Credit counters
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pulse <= 4'd0;
        end else begin
            credit_pulse <= bank_req_credit;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_credit
            localparam [1:0] BANK = index;
            wire sent = issue && (bank == BANK);

            always @(posedge clk) begin
                if (!rst_n) begin
                    bank_credits[index] <= IFT_ENTRIES[3:0];
                end else begin
                    bank_credits[index] <= bank_credits[index] - {3'd0, sent} + {3'd0, credit_pulse[index]};
                end
            end

            assign credit_ready[index] = (bank_credits[index] != 4'd0);
            assign bank_full[index] = (bank_credits[index] == IFT_ENTRIES[3:0]);
        end
    endgenerate

    assign banks_idle = &bank_full;

    // Steering register
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_req_valid <= 4'd0;
        end else begin
            bank_req_valid <= {4{issue}} & (4'd1 << bank);
        end
    end

    wire bus_clk;
    wire bus_enable = issue || !rst_n;

    clock_gate u_bus_gate (
        .clk(clk),
        .enable(bus_enable),
        .test_enable(scan_en),
        .gated_clk(bus_clk)
    );

    always @(posedge bus_clk) begin
        if (!rst_n) begin
            bank_req_op <= 2'd0;
            bank_req_addr <= 33'd0;
            bank_req_core <= 4'd0;
            bank_req_tag <= 13'd0;
            bank_req_inject <= 1'b0;
        end else begin
            bank_req_op <= opcode[1:0];
            bank_req_addr <= {address[34:6], address[3:0]};
            bank_req_core <= core;
            bank_req_tag <= tag;
            bank_req_inject <= parity_inject[bank];
        end
    end

    // The bus register resets through its gate, which must be open in reset.
    always @* begin
        if (!rst_n) begin
            assert (bus_enable);
        end
    end

    // Configuration write, applied as the packet leaves the head
    assign cfg_write = divert && configuration && address[34];
    assign cfg_write_index = core;
    assign cfg_write_data = address[31:0];

    // Divert register
    always @(posedge clk) begin
        if (!rst_n) begin
            divert_valid <= 1'b0;
            divert_cfg <= 1'b0;
            divert_rcore <= 4'd0;
            divert_tag <= 13'd0;
        end else if (divert) begin
            divert_valid <= 1'b1;
            divert_cfg <= configuration;
            divert_rcore <= configuration ? core : {3'd0, !coherent};
            divert_tag <= tag;
        end else if (reply_ready) begin
            divert_valid <= 1'b0;
        end
    end

endmodule
