// Directory slice: four banks and the spine between them
module dir_slice (
    input  wire        clk,
    input  wire        rst_n,

    // west edge
    input  wire        req_valid,
    input  wire [55:0] req_flit,
    output wire        req_credit,

    // east edge
    output wire        rsp_valid,
    output wire [71:0] rsp_flit,
    input  wire        rsp_credit,

    // scan
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0] scan_out
);

    // Reset pipeline
    wire rst_sync_n;
    reg  spine_rst_n;

    rst_sync u_rst_sync (
        .clk(clk),
        .rst_n(rst_n),
        .rst_sync_n(rst_sync_n)
    );

    always @(posedge clk) begin
        spine_rst_n <= rst_sync_n;
    end

    // Request path
    wire        head_valid;
    wire [55:0] head_flit;
    wire        head_pop;
    wire        sweep_done;

    req_ingress u_req_ingress (
        .clk(clk),
        .rst_n(spine_rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid),
        .req_flit(req_flit),
        .req_credit(req_credit),
        .head_valid(head_valid),
        .head_flit(head_flit),
        .head_pop(head_pop),
        .sweep_done(sweep_done)
    );

    wire [3:0]  bank_req_valid;
    wire [1:0]  bank_req_op;
    wire [32:0] bank_req_addr;
    wire [3:0]  bank_req_core;
    wire [12:0] bank_req_tag;
    wire        bank_req_inject;
    wire [3:0]  bank_req_credit;
    wire        banks_idle;
    wire        cfg_write;
    wire [3:0]  cfg_write_index;
    wire [31:0] cfg_write_data;
    wire [3:0]  parity_inject;
    wire        bist_running;
    wire        divert_valid;
    wire        divert_cfg;
    wire [3:0]  divert_rcore;
    wire [12:0] divert_tag;
    wire        reply_ready;

    req_steer u_req_steer (
        .clk(clk),
        .rst_n(spine_rst_n),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_flit(head_flit),
        .head_pop(head_pop),
        .bank_req_valid(bank_req_valid),
        .bank_req_op(bank_req_op),
        .bank_req_addr(bank_req_addr),
        .bank_req_core(bank_req_core),
        .bank_req_tag(bank_req_tag),
        .bank_req_inject(bank_req_inject),
        .bank_req_credit(bank_req_credit),
        .banks_idle(banks_idle),
        .cfg_write(cfg_write),
        .cfg_write_index(cfg_write_index),
        .cfg_write_data(cfg_write_data),
        .parity_inject(parity_inject),
        .bist_busy(bist_running),
        .divert_valid(divert_valid),
        .divert_cfg(divert_cfg),
        .divert_rcore(divert_rcore),
        .divert_tag(divert_tag),
        .reply_ready(reply_ready)
    );

    // Configuration registers
    wire [31:0] cfg_read_data;
    wire        bist_start;
    wire        bist_done;
    wire        bist_pass;
    wire [11:0] bist_fail;
    wire [15:0] bist_cycles;
    wire        diag_valid;
    wire [3:0]  diag_macro;
    wire [1:0]  diag_background;
    wire [2:0]  diag_element;
    wire [7:0]  diag_row;
    wire [3:0]  parity_error;

    cfg_decoder u_cfg_decoder (
        .clk(clk),
        .rst_n(spine_rst_n),
        .write_enable(cfg_write),
        .write_index(cfg_write_index),
        .write_data(cfg_write_data),
        .read_index(divert_rcore),
        .read_data(cfg_read_data),
        .bist_start(bist_start),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_fail),
        .bist_cycles(bist_cycles),
        .diag_valid(diag_valid),
        .diag_macro(diag_macro),
        .diag_background(diag_background),
        .diag_element(diag_element),
        .diag_row(diag_row),
        .parity_inject(parity_inject),
        .parity_error(parity_error)
    );

    // Memory BIST
    wire        bist_sel;
    wire        bist_ce;
    wire        bist_we;
    wire [7:0]  bist_addr;
    wire [1:0]  bist_bg;
    wire        bist_inv;
    wire        bist_cmp;
    wire        bist_clear;
    wire [11:0] bank_bist_fail;

    bist_ctrl u_bist_ctrl (
        .clk(clk),
        .rst_n(spine_rst_n),
        .start(bist_start),
        .banks_idle(banks_idle),
        .sweep_done(sweep_done),
        .running(bist_running),
        .done(bist_done),
        .pass(bist_pass),
        .fail(bist_fail),
        .cycles(bist_cycles),
        .diag_valid(diag_valid),
        .diag_macro(diag_macro),
        .diag_background(diag_background),
        .diag_element(diag_element),
        .diag_row(diag_row),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bank_fail(bank_bist_fail)
    );

    // Response path
    wire [3:0]   lane_valid;
    wire [279:0] lane_flit;
    wire [3:0]   lane_credit;

    rsp_arbiter u_rsp_arbiter (
        .clk(clk),
        .rst_n(spine_rst_n),
        .scan_en(scan_en),
        .lane_valid(lane_valid),
        .lane_flit(lane_flit),
        .lane_credit(lane_credit),
        .divert_valid(divert_valid),
        .divert_cfg(divert_cfg),
        .divert_rcore(divert_rcore),
        .divert_tag(divert_tag),
        .cfg_read_data(cfg_read_data),
        .reply_ready(reply_ready),
        .rsp_valid(rsp_valid),
        .rsp_flit(rsp_flit),
        .rsp_credit(rsp_credit)
    );

    // Banks
    dir_bank u_bank0 (
        .clk(clk),
        .rst_n(spine_rst_n),
        .req_valid(bank_req_valid[0]),
        .req_op(bank_req_op),
        .req_addr(bank_req_addr),
        .req_core(bank_req_core),
        .req_tag(bank_req_tag),
        .req_inject(bank_req_inject),
        .req_credit(bank_req_credit[0]),
        .rsp_valid(lane_valid[0]),
        .rsp_flit(lane_flit[69:0]),
        .lane_credit(lane_credit[0]),
        .parity_error(parity_error[0]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_fail(bank_bist_fail[2:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[6:0]),
        .scan_out(scan_out[6:0])
    );

    dir_bank u_bank1 (
        .clk(clk),
        .rst_n(spine_rst_n),
        .req_valid(bank_req_valid[1]),
        .req_op(bank_req_op),
        .req_addr(bank_req_addr),
        .req_core(bank_req_core),
        .req_tag(bank_req_tag),
        .req_inject(bank_req_inject),
        .req_credit(bank_req_credit[1]),
        .rsp_valid(lane_valid[1]),
        .rsp_flit(lane_flit[139:70]),
        .lane_credit(lane_credit[1]),
        .parity_error(parity_error[1]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_fail(bank_bist_fail[5:3]),
        .scan_en(scan_en),
        .scan_in(scan_in[13:7]),
        .scan_out(scan_out[13:7])
    );

    dir_bank u_bank2 (
        .clk(clk),
        .rst_n(spine_rst_n),
        .req_valid(bank_req_valid[2]),
        .req_op(bank_req_op),
        .req_addr(bank_req_addr),
        .req_core(bank_req_core),
        .req_tag(bank_req_tag),
        .req_inject(bank_req_inject),
        .req_credit(bank_req_credit[2]),
        .rsp_valid(lane_valid[2]),
        .rsp_flit(lane_flit[209:140]),
        .lane_credit(lane_credit[2]),
        .parity_error(parity_error[2]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_fail(bank_bist_fail[8:6]),
        .scan_en(scan_en),
        .scan_in(scan_in[20:14]),
        .scan_out(scan_out[20:14])
    );

    dir_bank u_bank3 (
        .clk(clk),
        .rst_n(spine_rst_n),
        .req_valid(bank_req_valid[3]),
        .req_op(bank_req_op),
        .req_addr(bank_req_addr),
        .req_core(bank_req_core),
        .req_tag(bank_req_tag),
        .req_inject(bank_req_inject),
        .req_credit(bank_req_credit[3]),
        .rsp_valid(lane_valid[3]),
        .rsp_flit(lane_flit[279:210]),
        .lane_credit(lane_credit[3]),
        .parity_error(parity_error[3]),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_fail(bank_bist_fail[11:9]),
        .scan_en(scan_en),
        .scan_in(scan_in[27:21]),
        .scan_out(scan_out[27:21])
    );

    // The spine chains are stitched by the flow after synthesis.
    assign scan_out[35:28] = 8'd0;

endmodule
