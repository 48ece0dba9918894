// Memory BIST sequencer for the twelve macros.
// After reset we sweep zeros through every row and then let the request
// credits go out. A start write drains the banks, clears their fail flags and
// runs March C- over four backgrounds, one operation a cycle, followed by the
// same sweep. The operations go to every bank at once on registered pins.
// The march position of each read travels along a six-stage trail, so that
// the first fail flag to rise in a run is recorded with the read that set it.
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

    // first failing compare
    output wire        diag_valid,
    output reg  [3:0]  diag_macro,
    output reg  [1:0]  diag_background,
    output reg  [2:0]  diag_element,
    output reg  [7:0]  diag_row,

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

    // Failing-read trail
    // A read leaves here at edge t and its compare sets the bank's fail flag
    // at t+4 (pins, bank pins, macro, read data, flag). The flags come late
    // in the cycle from the banks, so they are registered here at t+5 and
    // meet the sixth stage. The last read's flag arrives during the sweep,
    // when the position registers already hold other values.
    wire read_now = marching && !op_write;

    reg [5:0]  trail_read;
    reg [11:0] trail_background;
    reg [17:0] trail_element;
    reg [47:0] trail_row;
    reg [11:0] fail_seen;

    always @(posedge clk) begin
        if (!rst_n)
            trail_read <= 6'd0;
        else
            trail_read <= {trail_read[4:0], read_now};
    end

    always @(posedge clk) begin
        trail_background <= {trail_background[9:0], background};
        trail_element <= {trail_element[14:0], element};
        trail_row <= {trail_row[39:0], address};
    end

    always @(posedge clk) begin
        if (!rst_n)
            fail_seen <= 12'd0;
        else
            fail_seen <= bank_fail;
    end

    // Lowest failing macro
    reg [3:0] lowest_fail;
    integer   macro;

    always @* begin
        lowest_fail = 4'd0;
        for (macro = 11; macro >= 0; macro = macro - 1) begin
            if (fail_seen[macro])
                lowest_fail = macro[3:0];
        end
    end

    // Failure record
    // The flags are cleared before the first read of a run reaches the end of
    // the trail, so a flag seen with a trailing read and no record yet was set
    // by that read. Flags left from the previous run are never taken.
    // The record is cleared in the clear state and hidden from the drain on,
    // which reads exactly as a clear by the accepted start. A clear at the
    // start itself would hang the record on the configuration write path.
    reg  record_valid;
    wire record_fail = trail_read[5] && (fail_seen != 12'd0) && !record_valid;
    wire record_hidden = (state == STATE_DRAIN) || (state == STATE_CLEAR);

    always @(posedge clk) begin
        if (!rst_n || (state == STATE_CLEAR))
            record_valid <= 1'b0;
        else if (record_fail)
            record_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (record_fail) begin
            diag_macro <= lowest_fail;
            diag_background <= trail_background[11:10];
            diag_element <= trail_element[17:15];
            diag_row <= trail_row[47:40];
        end
    end

    assign diag_valid = record_valid && !record_hidden;

endmodule
