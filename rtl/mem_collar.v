// Memory collar: functional or BIST source for one macro, its read-data register and the BIST compare.
// The select is the registered bist_sel of the bank, which the mbist timing mode holds by case analysis.
// A BIST operation registered at the pins at edge t reaches the macro at t+1, the read-data register at t+2
// and the fail flag at t+3. The compare reads the functional read-data register, so each macro output feeds one flop.
module mem_collar #(
    parameter WIDTH = 128,
    parameter ADDR_BITS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // functional source
    input  wire                 func_ce,
    input  wire                 func_we,
    input  wire [ADDR_BITS-1:0] func_addr,
    input  wire [WIDTH-1:0]     func_wd,
    output reg  [WIDTH-1:0]     read_data,

    // BIST source
    input  wire                 bist_sel,
    input  wire                 bist_ce,
    input  wire                 bist_we,
    input  wire [7:0]           bist_addr,
    input  wire [1:0]           bist_bg,
    input  wire                 bist_inv,
    input  wire                 bist_cmp,
    input  wire                 bist_clear,
    output reg                  bist_fail,

    // macro pins
    output wire                 mem_ce,
    output wire                 mem_we,
    output wire [ADDR_BITS-1:0] mem_addr,
    output wire [WIDTH-1:0]     mem_wd,
    input  wire [WIDTH-1:0]     mem_rd
);

    // A smaller macro sees only the low rows, so that no march element visits one of its words twice.
    wire row_in_range;

    generate
        if (ADDR_BITS < 8) begin : short_macro
            assign row_in_range = (bist_addr[7:ADDR_BITS] == {(8-ADDR_BITS){1'b0}});
        end else begin : full_macro
            assign row_in_range = 1'b1;
        end
    endgenerate

    // background, even and odd columns
    function pattern_bit;
        input [1:0] background;
        input       invert;
        input       row_odd;
        input       column_odd;
        begin
            case (background)
                2'd0: pattern_bit = invert;
                2'd1: pattern_bit = column_odd ^ row_odd ^ invert;
                2'd2: pattern_bit = column_odd ^ invert;
                default: pattern_bit = row_odd ^ invert;
            endcase
        end
    endfunction

    wire [1:0] pattern_pair = {pattern_bit(bist_bg, bist_inv, bist_addr[0], 1'b1),
                               pattern_bit(bist_bg, bist_inv, bist_addr[0], 1'b0)};

    // macro input mux
    assign mem_ce = ~scan_en & (bist_sel ? (bist_ce & row_in_range) : func_ce);
    assign mem_we = bist_sel ? bist_we : func_we;
    assign mem_addr = bist_sel ? bist_addr[ADDR_BITS-1:0] : func_addr;
    assign mem_wd = bist_sel ? {(WIDTH/2){pattern_pair}} : func_wd;

    // read-data register
    reg read_pending;

    always @(posedge clk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= mem_ce & ~mem_we;
    end

    wire read_enable = read_pending | ~rst_n;
    wire read_clk;

    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_enable),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            assert (read_enable);
    end

    always @(posedge read_clk) begin
        read_data <= mem_rd;
    end

    // compare pipeline
    reg       compare_macro;
    reg       compare_data;
    reg [1:0] expected_macro;
    reg [1:0] expected_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_macro <= 1'b0;
            compare_data <= 1'b0;
        end else begin
            compare_macro <= bist_sel & bist_cmp & mem_ce & ~mem_we;
            compare_data <= compare_macro;
        end
    end

    always @(posedge clk) begin
        expected_macro <= pattern_pair;
        expected_data <= expected_macro;
    end

    wire mismatch = |(read_data ^ {(WIDTH/2){expected_data}});

    // sticky fail flag
    always @(posedge clk) begin
        if (!rst_n)
            bist_fail <= 1'b0;
        else if (bist_clear)
            bist_fail <= 1'b0;
        else if (compare_data & mismatch)
            bist_fail <= 1'b1;
    end

endmodule
