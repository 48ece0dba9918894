// Shared-tier macro, 64 words of 256 bits
module sram_64x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wd,
    output wire [255:0] rd
);

    fakeram7_64x256 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wd),
        .rd_out(rd)
    );

endmodule
