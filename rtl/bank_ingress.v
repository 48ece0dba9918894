// Bank input registers at the partition pins
module bank_ingress (
    input  wire        clk,
    input  wire        rst_n,
    output reg         rst_n_q,

    // request bus
    input  wire        req_valid,
    input  wire [1:0]  req_op,
    input  wire [32:0] req_addr,
    input  wire [3:0]  req_core,
    input  wire [12:0] req_tag,
    input  wire        req_inject,
    output reg         request_valid,
    output reg  [1:0]  request_op,
    output reg  [32:0] request_addr,
    output reg  [3:0]  request_core,
    output reg  [12:0] request_tag,
    output reg         request_inject,

    // response lane credit
    input  wire        lane_credit,
    output reg         lane_credit_q,

    // memory BIST
    input  wire        bist_sel,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [1:0]  bist_bg,
    input  wire        bist_inv,
    input  wire        bist_cmp,
    input  wire        bist_clear,
    output reg         bist_sel_q,
    output reg         bist_ce_q,
    output reg         bist_we_q,
    output reg  [7:0]  bist_addr_q,
    output reg  [1:0]  bist_bg_q,
    output reg         bist_inv_q,
    output reg         bist_cmp_q,
    output reg         bist_clear_q
);

    // The reset pin is registered once here and this register resets the whole bank.
    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // control
    always @(posedge clk) begin
        if (!rst_n_q) begin
            request_valid <= 1'b0;
            lane_credit_q <= 1'b0;
            bist_sel_q <= 1'b0;
            bist_ce_q <= 1'b0;
            bist_cmp_q <= 1'b0;
            bist_clear_q <= 1'b0;
        end else begin
            request_valid <= req_valid;
            lane_credit_q <= lane_credit;
            bist_sel_q <= bist_sel;
            bist_ce_q <= bist_ce;
            bist_cmp_q <= bist_cmp;
            bist_clear_q <= bist_clear;
        end
    end

    // data
    always @(posedge clk) begin
        request_op <= req_op;
        request_addr <= req_addr;
        request_core <= req_core;
        request_tag <= req_tag;
        request_inject <= req_inject;
        bist_we_q <= bist_we;
        bist_addr_q <= bist_addr;
        bist_bg_q <= bist_bg;
        bist_inv_q <= bist_inv;
    end

endmodule
