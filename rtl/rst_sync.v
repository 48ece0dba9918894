// Two-flop synchronizer for the reset port
module rst_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    // Plain flops sample the port, so rst_n is ordinary data here and no
    // flop of the slice needs an asynchronous reset. Assertion therefore
    // needs a running clock, as the reset rules of the slice allow.
    reg stage_first;
    reg stage_second;

    always @(posedge clk) begin
        stage_first <= rst_n;
        stage_second <= stage_first;
    end

    assign rst_sync_n = stage_second;

endmodule
