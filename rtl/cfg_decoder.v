// Configuration registers
module cfg_decoder (
    input  wire        clk,
    input  wire        rst_n,

    // write from the buffer head
    input  wire        write_enable,
    input  wire [3:0]  write_index,
    input  wire [31:0] write_data,

    // read for the reply register
    input  wire [3:0]  read_index,
    output reg  [31:0] read_data,

    // BIST
    output wire        bist_start,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire [11:0] bist_fail,
    input  wire [15:0] bist_cycles,
    input  wire        diag_valid,
    input  wire [3:0]  diag_macro,
    input  wire [1:0]  diag_background,
    input  wire [2:0]  diag_element,
    input  wire [7:0]  diag_row,

    // parity
    output reg  [3:0]  parity_inject,
    input  wire [3:0]  parity_error
);

    localparam [3:0] INDEX_ID = 4'd0;
    localparam [3:0] INDEX_BIST_CTRL = 4'd1;
    localparam [3:0] INDEX_BIST_STATUS = 4'd2;
    localparam [3:0] INDEX_BIST_FAIL = 4'd3;
    localparam [3:0] INDEX_BIST_CYCLES = 4'd4;
    localparam [3:0] INDEX_PARITY_INJECT = 4'd5;
    localparam [3:0] INDEX_PARITY_STATUS = 4'd6;
    localparam [3:0] INDEX_SCRATCH = 4'd7;
    localparam [3:0] INDEX_BIST_DIAG = 4'd8;

    localparam [31:0] ID_VALUE = 32'h4C44_0102;

    assign bist_start = write_enable && (write_index == INDEX_BIST_CTRL) && write_data[0];

    wire write_inject = write_enable && (write_index == INDEX_PARITY_INJECT);
    wire write_status = write_enable && (write_index == INDEX_PARITY_STATUS);
    wire write_scratch = write_enable && (write_index == INDEX_SCRATCH);

    // Parity error pulses from the banks
    reg [3:0] error_pulse;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_pulse <= 4'd0;
        end else begin
            error_pulse <= parity_error;
        end
    end

    // Error count, held at 255
    reg [3:0] error_banks;
    reg [7:0] error_count;

    wire [2:0] new_errors = {2'd0, error_pulse[0]} + {2'd0, error_pulse[1]} + {2'd0, error_pulse[2]} + {2'd0, error_pulse[3]};
    wire [7:0] count_base = write_status ? 8'd0 : error_count;
    wire [8:0] count_sum = {1'b0, count_base} + {6'd0, new_errors};

    // A clear keeps the errors of its own cycle, to avoid losing them.
    always @(posedge clk) begin
        if (!rst_n) begin
            error_banks <= 4'd0;
            error_count <= 8'd0;
        end else begin
            error_banks <= (write_status ? 4'd0 : error_banks) | error_pulse;
            error_count <= count_sum[8] ? 8'd255 : count_sum[7:0];
        end
    end

    // Writable registers
    reg [31:0] scratch;

    always @(posedge clk) begin
        if (!rst_n) begin
            parity_inject <= 4'd0;
            scratch <= 32'd0;
        end else begin
            if (write_inject) begin
                parity_inject <= write_data[3:0];
            end
            if (write_scratch) begin
                scratch <= write_data;
            end
        end
    end

    // Read mux
    always @* begin
        case (read_index)
            INDEX_ID: read_data = ID_VALUE;
            INDEX_BIST_STATUS: read_data = {29'd0, bist_pass, bist_done, bist_running};
            INDEX_BIST_FAIL: read_data = {20'd0, bist_fail};
            INDEX_BIST_CYCLES: read_data = {16'd0, bist_cycles};
            INDEX_PARITY_INJECT: read_data = {28'd0, parity_inject};
            INDEX_PARITY_STATUS: read_data = {16'd0, error_count, 4'd0, error_banks};
            INDEX_SCRATCH: read_data = scratch;
            INDEX_BIST_DIAG: read_data = diag_valid ? {1'b1, 11'd0, diag_macro, 2'd0, diag_background, 1'b0, diag_element, diag_row} : 32'd0;
            default: read_data = 32'd0;
        endcase
    end

endmodule
