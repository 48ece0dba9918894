// Directory bank partition
module dir_bank (
    input  wire        clk,
    input  wire        rst_n,

    // request bus from the spine
    input  wire        req_valid,
    input  wire [1:0]  req_op,
    input  wire [32:0] req_addr,
    input  wire [3:0]  req_core,
    input  wire [12:0] req_tag,
    input  wire        req_inject,
    output wire        req_credit,

    // response lane
    output wire        rsp_valid,
    output wire [69:0] rsp_flit,
    input  wire        lane_credit,
    output wire        parity_error,

    // memory BIST
    input  wire        bist_sel,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [7:0]  bist_addr,
    input  wire [1:0]  bist_bg,
    input  wire        bist_inv,
    input  wire        bist_cmp,
    input  wire        bist_clear,
    output wire [2:0]  bist_fail,

    // scan
    input  wire        scan_en,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

endmodule
