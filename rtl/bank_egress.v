// Response, parity error and request credit registers at the partition pins
module bank_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        update_valid,
    input  wire [69:0] response_flit,
    input  wire        parity_reject,

    output reg         rsp_valid,
    output reg  [69:0] rsp_flit,
    output reg         parity_error,
    output reg         req_credit
);

    // Every write that lands frees one in-flight entry, so the credit pulse follows the write stage.
    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            parity_error <= 1'b0;
            req_credit <= 1'b0;
        end else begin
            rsp_valid <= update_valid;
            parity_error <= parity_reject;
            req_credit <= update_valid;
        end
    end

    // response payload
    wire payload_enable = update_valid | ~rst_n;
    wire payload_clk;

    clock_gate u_payload_gate (
        .clk(clk),
        .enable(payload_enable),
        .test_enable(scan_en),
        .gated_clk(payload_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            assert (payload_enable);
    end

    always @(posedge payload_clk) begin
        rsp_flit <= response_flit;
    end

endmodule
