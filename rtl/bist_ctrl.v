// Memory BIST sequencer for the twelve macros.
// After reset we sweep zeros through every row and then let the request
// credits go out. A start write drains the banks, clears their fail flags and
// runs March C- over four backgrounds, one operation a cycle, followed by the
// same sweep. The operations go to every bank at once on registered pins.
module bist_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    // control and status
    input  wire        start,
    input  wire        banks_idle,
    output reg         sweep_done,
    output reg         running,
    output reg         done,
    output wire        pass,
    output reg  [11:0] fail,
    output reg  [15:0] cycles,

    // bank BIST pins
    output reg         bist_sel,
    output reg         bist_ce,
    output reg         bist_we,
    output reg  [7:0]  bist_addr,
    output reg  [1:0]  bist_bg,
    output reg         bist_inv,
    output reg         bist_cmp,
    output reg         bist_clear,
    input  wire [11:0] bank_fail
);

    localparam [2:0] STATE_WAIT = 3'd0;
    localparam [2:0] STATE_SWEEP = 3'd1;
    localparam [2:0] STATE_IDLE = 3'd2;
    localparam [2:0] STATE_DRAIN = 3'd3;
    localparam [2:0] STATE_CLEAR = 3'd4;
    localparam [2:0] STATE_MARCH = 3'd5;
    localparam [2:0] STATE_FINISH = 3'd6;

    reg [2:0] state;
    reg [1:0] hold_count;
    reg       after_march;

    // March position
    reg [1:0] background;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;

    // Operation at the current position
    wire element_pair = (element != 3'd0) && (element != 3'd5);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire op_write = (element == 3'd0) || second;
    wire write_one = (element == 3'd1) || (element == 3'd3);
    wire read_one = (element == 3'd2) || (element == 3'd4);
    wire op_invert = (write_one && second) || (read_one && !second);

    wire word_done = !element_pair || second;
    wire last_word = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_done = word_done && last_word;
    wire march_done = element_done && (element == 3'd5) && (background == 2'd3);

    // Sequencer
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_WAIT;
            hold_count <= 2'd0;
            after_march <= 1'b0;
            background <= 2'd0;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
        end else begin
            case (state)
                STATE_WAIT: begin
                    hold_count <= hold_count + 2'd1;
                    if (hold_count == 2'd3) begin
                        state <= STATE_SWEEP;
                    end
                end

                STATE_SWEEP: begin
                    address <= address + 8'd1;
                    hold_count <= 2'd0;
                    if (address == 8'd255) begin
                        state <= after_march ? STATE_FINISH : STATE_IDLE;
                    end
                end

                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_DRAIN;
                    end
                end

                STATE_DRAIN: begin
                    if (banks_idle) begin
                        state <= STATE_CLEAR;
                    end
                end

                STATE_CLEAR: begin
                    state <= STATE_MARCH;
                    after_march <= 1'b0;
                    background <= 2'd0;
                    element <= 3'd0;
                    address <= 8'd0;
                    second <= 1'b0;
                end

                STATE_MARCH: begin
                    second <= !word_done;
                    if (word_done && !last_word) begin
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                    if (element_done) begin
                        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    end
                    if (element_done && (element == 3'd5)) begin
                        background <= background + 2'd1;
                    end
                    if (march_done) begin
                        state <= STATE_SWEEP;
                        after_march <= 1'b1;
                    end
                end

                STATE_FINISH: begin
                    hold_count <= hold_count + 2'd1;
                    if (hold_count == 2'd1) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Status
    wire begin_run = (state == STATE_IDLE) && start;
    wire end_run = (state == STATE_FINISH) && (hold_count == 2'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            fail <= 12'd0;
            cycles <= 16'd0;
        end else begin
            if ((state == STATE_SWEEP) && (address == 8'd255)) begin
                sweep_done <= 1'b1;
            end

            // The count starts at 2 because the starting write takes effect
            // two edges after it was sampled at the west port.
            if (begin_run) begin
                cycles <= 16'd2;
            end else if (running) begin
                cycles <= cycles + 16'd1;
            end

            if (begin_run) begin
                running <= 1'b1;
                done <= 1'b0;
                fail <= 12'd0;
            end else if (end_run) begin
                running <= 1'b0;
                done <= 1'b1;
                fail <= bank_fail;
            end
        end
    end

    assign pass = done && (fail == 12'd0);

    // Bank pins
    wire marching = (state == STATE_MARCH);
    wire sweeping = (state == STATE_SWEEP);

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_sel <= 1'b0;
            bist_ce <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= 8'd0;
            bist_bg <= 2'd0;
            bist_inv <= 1'b0;
            bist_cmp <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_sel <= (state != STATE_IDLE) && (state != STATE_DRAIN);
            bist_ce <= marching || sweeping;
            bist_we <= sweeping || (marching && op_write);
            bist_addr <= address;
            bist_bg <= marching ? background : 2'd0;
            bist_inv <= marching && op_invert;
            bist_cmp <= marching && !op_write;
            bist_clear <= (state == STATE_CLEAR);
        end
    end

endmodule
