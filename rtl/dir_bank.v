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
    input  wire [6:0]  scan_in,
    output wire [6:0]  scan_out
);

    `include "dir_params.vh"

    // pin registers
    wire        rst_n_q;
    wire        request_valid;
    wire [1:0]  request_op;
    wire [32:0] request_addr;
    wire [3:0]  request_core;
    wire [12:0] request_tag;
    wire        request_inject;
    wire        lane_credit_q;
    wire        bist_sel_q;
    wire        bist_ce_q;
    wire        bist_we_q;
    wire [7:0]  bist_addr_q;
    wire [1:0]  bist_bg_q;
    wire        bist_inv_q;
    wire        bist_cmp_q;
    wire        bist_clear_q;

    bank_ingress u_ingress (
        .clk(clk),
        .rst_n(rst_n),
        .rst_n_q(rst_n_q),
        .req_valid(req_valid),
        .req_op(req_op),
        .req_addr(req_addr),
        .req_core(req_core),
        .req_tag(req_tag),
        .req_inject(req_inject),
        .request_valid(request_valid),
        .request_op(request_op),
        .request_addr(request_addr),
        .request_core(request_core),
        .request_tag(request_tag),
        .request_inject(request_inject),
        .lane_credit(lane_credit),
        .lane_credit_q(lane_credit_q),
        .bist_sel(bist_sel),
        .bist_ce(bist_ce),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_bg(bist_bg),
        .bist_inv(bist_inv),
        .bist_cmp(bist_cmp),
        .bist_clear(bist_clear),
        .bist_sel_q(bist_sel_q),
        .bist_ce_q(bist_ce_q),
        .bist_we_q(bist_we_q),
        .bist_addr_q(bist_addr_q),
        .bist_bg_q(bist_bg_q),
        .bist_inv_q(bist_inv_q),
        .bist_cmp_q(bist_cmp_q),
        .bist_clear_q(bist_clear_q)
    );

    // in-flight table
    wire                  park;
    wire                  waiting_valid;
    wire [1:0]            waiting_op;
    wire [32:0]           waiting_addr;
    wire [3:0]            waiting_core;
    wire [12:0]           waiting_tag;
    wire                  waiting_inject;
    wire                  issue_waiting;
    wire                  issue_entering;
    wire                  update_valid;
    wire                  write_enable;
    wire [7:0]            write_set;
    wire [511:0]          write_data;

    inflight_table #(
        .ENTRIES(IFT_ENTRIES)
    ) u_ift (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .request_valid(request_valid),
        .request_op(request_op),
        .request_addr(request_addr),
        .request_core(request_core),
        .request_tag(request_tag),
        .request_inject(request_inject),
        .park(park),
        .waiting_valid(waiting_valid),
        .waiting_op(waiting_op),
        .waiting_addr(waiting_addr),
        .waiting_core(waiting_core),
        .waiting_tag(waiting_tag),
        .waiting_inject(waiting_inject),
        .issue_waiting(issue_waiting),
        .issue_entering(issue_entering)
    );

    // issue
    wire                  func_ce;
    wire                  func_we;
    wire [7:0]            func_addr;
    wire                  look_valid;
    wire                  look_read;
    wire                  look_exclusive;
    wire                  look_evict;
    wire [32:0]           look_addr;
    wire [3:0]            look_core;
    wire [15:0]           look_core_mask;
    wire                  look_core_parity;
    wire [12:0]           look_tag;
    wire                  look_inject;
    wire                  private_tag_parity;
    wire                  shared_tag_parity;

    bank_issue #(
        .LANE_CREDITS(LANE_CREDITS)
    ) u_issue (
        .clk(clk),
        .rst_n(rst_n_q),
        .request_valid(request_valid),
        .request_op(request_op),
        .request_addr(request_addr),
        .request_core(request_core),
        .request_tag(request_tag),
        .request_inject(request_inject),
        .park(park),
        .waiting_valid(waiting_valid),
        .waiting_op(waiting_op),
        .waiting_addr(waiting_addr),
        .waiting_core(waiting_core),
        .waiting_tag(waiting_tag),
        .waiting_inject(waiting_inject),
        .issue_waiting(issue_waiting),
        .issue_entering(issue_entering),
        .lane_credit(lane_credit_q),
        .update_valid(update_valid),
        .write_enable(write_enable),
        .write_set(write_set),
        .func_ce(func_ce),
        .func_we(func_we),
        .func_addr(func_addr),
        .look_valid(look_valid),
        .look_read(look_read),
        .look_exclusive(look_exclusive),
        .look_evict(look_evict),
        .look_addr(look_addr),
        .look_core(look_core),
        .look_core_mask(look_core_mask),
        .look_core_parity(look_core_parity),
        .look_tag(look_tag),
        .look_inject(look_inject),
        .private_tag_parity(private_tag_parity),
        .shared_tag_parity(shared_tag_parity)
    );

    // collars and macros
    wire [127:0] p0_rd;
    wire [127:0] p1_rd;
    wire [255:0] s_rd;
    wire [127:0] p0_row;
    wire [127:0] p1_row;
    wire [255:0] shared_row;
    wire         p0_ce;
    wire         p0_we;
    wire [7:0]   p0_addr;
    wire [127:0] p0_wd;
    wire         p1_ce;
    wire         p1_we;
    wire [7:0]   p1_addr;
    wire [127:0] p1_wd;
    wire         s_ce;
    wire         s_we;
    wire [5:0]   s_addr;
    wire [255:0] s_wd;

    mem_collar #(
        .WIDTH(128),
        .ADDR_BITS(8)
    ) u_collar_p0 (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .func_ce(func_ce),
        .func_we(func_we),
        .func_addr(func_addr),
        .func_wd(write_data[127:0]),
        .read_data(p0_row),
        .bist_sel(bist_sel_q),
        .bist_ce(bist_ce_q),
        .bist_we(bist_we_q),
        .bist_addr(bist_addr_q),
        .bist_bg(bist_bg_q),
        .bist_inv(bist_inv_q),
        .bist_cmp(bist_cmp_q),
        .bist_clear(bist_clear_q),
        .bist_fail(bist_fail[0]),
        .mem_ce(p0_ce),
        .mem_we(p0_we),
        .mem_addr(p0_addr),
        .mem_wd(p0_wd),
        .mem_rd(p0_rd)
    );

    sram_256x128 u_sram_p0 (
        .clk(clk),
        .ce(p0_ce),
        .we(p0_we),
        .addr(p0_addr),
        .wd(p0_wd),
        .rd(p0_rd)
    );

    mem_collar #(
        .WIDTH(128),
        .ADDR_BITS(8)
    ) u_collar_p1 (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .func_ce(func_ce),
        .func_we(func_we),
        .func_addr(func_addr),
        .func_wd(write_data[255:128]),
        .read_data(p1_row),
        .bist_sel(bist_sel_q),
        .bist_ce(bist_ce_q),
        .bist_we(bist_we_q),
        .bist_addr(bist_addr_q),
        .bist_bg(bist_bg_q),
        .bist_inv(bist_inv_q),
        .bist_cmp(bist_cmp_q),
        .bist_clear(bist_clear_q),
        .bist_fail(bist_fail[1]),
        .mem_ce(p1_ce),
        .mem_we(p1_we),
        .mem_addr(p1_addr),
        .mem_wd(p1_wd),
        .mem_rd(p1_rd)
    );

    sram_256x128 u_sram_p1 (
        .clk(clk),
        .ce(p1_ce),
        .we(p1_we),
        .addr(p1_addr),
        .wd(p1_wd),
        .rd(p1_rd)
    );

    // The shared macro is addressed by the shared set, the low six bits of the private set.
    mem_collar #(
        .WIDTH(256),
        .ADDR_BITS(6)
    ) u_collar_s (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .func_ce(func_ce),
        .func_we(func_we),
        .func_addr(func_addr[5:0]),
        .func_wd(write_data[511:256]),
        .read_data(shared_row),
        .bist_sel(bist_sel_q),
        .bist_ce(bist_ce_q),
        .bist_we(bist_we_q),
        .bist_addr(bist_addr_q),
        .bist_bg(bist_bg_q),
        .bist_inv(bist_inv_q),
        .bist_cmp(bist_cmp_q),
        .bist_clear(bist_clear_q),
        .bist_fail(bist_fail[2]),
        .mem_ce(s_ce),
        .mem_we(s_we),
        .mem_addr(s_addr),
        .mem_wd(s_wd),
        .mem_rd(s_rd)
    );

    sram_64x256 u_sram_s (
        .clk(clk),
        .ce(s_ce),
        .we(s_we),
        .addr(s_addr),
        .wd(s_wd),
        .rd(s_rd)
    );

    // lookup and update
    wire [255:0] private_row = {p1_row, p0_row};
    wire         set_error;
    wire [7:0]   private_match;
    wire [7:0]   owner_is_core;
    wire [3:0]   shared_match;
    wire [3:0]   sharer_is_core;
    wire [3:0]   one_other_sharer;
    wire [3:0]   many_other_sharers;
    wire [3:0]   sharers_parity;

    dir_lookup u_lookup (
        .private_row(private_row),
        .shared_row(shared_row),
        .private_tag({look_addr[32:12], look_addr[3:0]}),
        .shared_tag({look_addr[32:10], look_addr[3:0]}),
        .core(look_core),
        .core_mask(look_core_mask),
        .set_error(set_error),
        .private_match(private_match),
        .owner_is_core(owner_is_core),
        .shared_match(shared_match),
        .sharer_is_core(sharer_is_core),
        .one_other_sharer(one_other_sharer),
        .many_other_sharers(many_other_sharers),
        .sharers_parity(sharers_parity)
    );

    wire [69:0] response_flit;
    wire        parity_reject;

    dir_update u_update (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .look_valid(look_valid),
        .look_read(look_read),
        .look_exclusive(look_exclusive),
        .look_evict(look_evict),
        .look_addr(look_addr),
        .look_core(look_core),
        .look_core_mask(look_core_mask),
        .look_core_parity(look_core_parity),
        .look_tag(look_tag),
        .look_inject(look_inject),
        .private_tag_parity(private_tag_parity),
        .shared_tag_parity(shared_tag_parity),
        .private_row(private_row),
        .shared_row(shared_row),
        .set_error(set_error),
        .private_match(private_match),
        .owner_is_core(owner_is_core),
        .shared_match(shared_match),
        .sharer_is_core(sharer_is_core),
        .one_other_sharer(one_other_sharer),
        .many_other_sharers(many_other_sharers),
        .sharers_parity(sharers_parity),
        .update_valid(update_valid),
        .write_enable(write_enable),
        .write_set(write_set),
        .write_data(write_data),
        .response_flit(response_flit),
        .parity_reject(parity_reject)
    );

    // response pins
    bank_egress u_egress (
        .clk(clk),
        .rst_n(rst_n_q),
        .scan_en(scan_en),
        .update_valid(update_valid),
        .response_flit(response_flit),
        .parity_reject(parity_reject),
        .rsp_valid(rsp_valid),
        .rsp_flit(rsp_flit),
        .parity_error(parity_error),
        .req_credit(req_credit)
    );

    // Scan chains are stitched after synthesis.
    wire scan_in_unused = ^scan_in;

    assign scan_out = {BANK_CHAINS{1'b0}};

endmodule
