// Read slot, lane credits and the functional macro port.
// Every read at edge c owns edge c+3 for its write, so no read issues while the write stage is valid.
// A read also takes a lane credit, which the spine returns once the response has left the lane.
// The issued request is carried through the issue and lookup stages, where its decode is prepared.
module bank_issue #(
    parameter LANE_CREDITS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,

    // entering request
    input  wire                  request_valid,
    input  wire [1:0]            request_op,
    input  wire [32:0]           request_addr,
    input  wire [3:0]            request_core,
    input  wire [12:0]           request_tag,
    input  wire                  request_inject,
    input  wire                  park,

    // oldest waiting entry
    input  wire                  waiting_valid,
    input  wire [1:0]            waiting_op,
    input  wire [32:0]           waiting_addr,
    input  wire [3:0]            waiting_core,
    input  wire [12:0]           waiting_tag,
    input  wire                  waiting_inject,
    output wire                  issue_waiting,
    output wire                  issue_entering,

    // credits and write stage
    input  wire                  lane_credit,
    input  wire                  update_valid,
    input  wire                  write_enable,
    input  wire [7:0]            write_set,

    // functional macro port
    output wire                  func_ce,
    output wire                  func_we,
    output wire [7:0]            func_addr,

    // lookup stage
    output reg                   look_valid,
    output reg                   look_read,
    output reg                   look_exclusive,
    output reg                   look_evict,
    output reg  [32:0]           look_addr,
    output reg  [3:0]            look_core,
    output reg  [15:0]           look_core_mask,
    output reg                   look_core_parity,
    output reg  [12:0]           look_tag,
    output reg                   look_inject,
    output reg                   private_tag_parity,
    output reg                   shared_tag_parity
);

    localparam CREDIT_BITS = (LANE_CREDITS > 7) ? 4 : 3;

    reg [CREDIT_BITS-1:0] lane_credits;

    // read slot
    wire read_allowed = ~update_valid & (lane_credits != {CREDIT_BITS{1'b0}});
    wire issue = issue_waiting | issue_entering;

    assign issue_waiting = read_allowed & waiting_valid;
    assign issue_entering = read_allowed & ~waiting_valid & request_valid & ~park;

    // macro port
    wire [7:0] read_set = waiting_valid ? waiting_addr[11:4] : request_addr[11:4];

    assign func_ce = (update_valid & write_enable) | issue;
    assign func_we = update_valid;
    assign func_addr = update_valid ? write_set : read_set;

    // lane credits
    always @(posedge clk) begin
        if (!rst_n)
            lane_credits <= LANE_CREDITS[CREDIT_BITS-1:0];
        else
            lane_credits <= lane_credits - {{(CREDIT_BITS-1){1'b0}}, issue} + {{(CREDIT_BITS-1){1'b0}}, lane_credit};
    end

    // issue stage
    reg                  issue_valid;
    reg [1:0]            issue_op;
    reg [32:0]           issue_addr;
    reg [3:0]            issue_core;
    reg [12:0]           issue_tag;
    reg                  issue_inject;

    always @(posedge clk) begin
        if (!rst_n)
            issue_valid <= 1'b0;
        else
            issue_valid <= issue;
    end

    always @(posedge clk) begin
        issue_op <= waiting_valid ? waiting_op : request_op;
        issue_addr <= waiting_valid ? waiting_addr : request_addr;
        issue_core <= waiting_valid ? waiting_core : request_core;
        issue_tag <= waiting_valid ? waiting_tag : request_tag;
        issue_inject <= waiting_valid ? waiting_inject : request_inject;
    end

    // lookup stage
    always @(posedge clk) begin
        if (!rst_n)
            look_valid <= 1'b0;
        else
            look_valid <= issue_valid;
    end

    // Opcode 0 never reaches a bank, and it is decoded as RD here.
    always @(posedge clk) begin
        look_read <= (issue_op != 2'd2) & (issue_op != 2'd3);
        look_exclusive <= (issue_op == 2'd2);
        look_evict <= (issue_op == 2'd3);
        look_addr <= issue_addr;
        look_core <= issue_core;
        look_core_mask <= 16'd1 << issue_core;
        look_core_parity <= ^issue_core;
        look_tag <= issue_tag;
        look_inject <= issue_inject;
        private_tag_parity <= ^{issue_addr[32:12], issue_addr[3:0]};
        shared_tag_parity <= ^{issue_addr[32:10], issue_addr[3:0]};
    end

endmodule
