// West input register, request buffer and request credit return.
// Every flit is registered at the port and then offered to req_steer as the
// buffer head. An empty buffer is bypassed, so a flit sampled at one edge can
// leave at the next. A flit that cannot leave at once is written into the
// buffer, and every flit that leaves returns one credit to the mesh stop.
module req_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // west port
    input  wire        req_valid,
    input  wire [55:0] req_flit,
    output reg         req_credit,

    // buffer head
    output wire        head_valid,
    output wire [55:0] head_flit,
    input  wire        head_pop,

    // end of the reset sweep
    input  wire        sweep_done
);

    /* verilator lint_off UNUSEDPARAM */
    `include "dir_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    // West input register
    reg        input_valid;
    reg [55:0] input_flit;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= req_valid;
        end
    end

    always @(posedge clk) begin
        input_flit <= req_flit;
    end

    // Buffer pointers
    reg [2:0] write_pointer;

    // The read pointer is kept one-hot to avoid a wide fanout tree, because
    // it selects 56 bits of every entry.
    reg [REQ_BUFFER_DEPTH-1:0] read_select;
    reg [3:0] fill;

    wire buffer_empty = (fill == 4'd0);
    wire buffer_full = (fill == REQ_BUFFER_DEPTH[3:0]);

    // A flit sent without a credit is dropped rather than written over the
    // oldest entry. This can happen in the cycles between rst_n falling and
    // the synchronized reset reaching this register.
    wire push = input_valid && !(buffer_empty && head_pop) && !buffer_full;
    wire pop_buffer = head_pop && !buffer_empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_select <= {{(REQ_BUFFER_DEPTH-1){1'b0}}, 1'b1};
            fill <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop_buffer) begin
                read_select <= {read_select[REQ_BUFFER_DEPTH-2:0], read_select[REQ_BUFFER_DEPTH-1]};
            end
            fill <= fill + {3'd0, push} - {3'd0, pop_buffer};
        end
    end

    // Buffer entries
    wire [56*REQ_BUFFER_DEPTH-1:0] entries;
    reg  [55:0] buffer_head;
    integer slot;

    always @* begin
        buffer_head = 56'd0;
        for (slot = 0; slot < REQ_BUFFER_DEPTH; slot = slot + 1) begin
            if (read_select[slot]) begin
                buffer_head = buffer_head | entries[56*slot +: 56];
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < REQ_BUFFER_DEPTH; index = index + 1) begin : gen_entry
            localparam [2:0] SLOT = index;
            reg  [55:0] entry;
            wire entry_clk;
            wire entry_load = push && (write_pointer == SLOT);

            clock_gate u_gate (
                .clk(clk),
                .enable(entry_load || !rst_n),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= input_flit;
            end

            assign entries[56*index +: 56] = entry;
        end
    endgenerate

    // Head with bypass
    assign head_valid = input_valid || !buffer_empty;
    assign head_flit = buffer_empty ? input_flit : buffer_head;

    // Credit return
    // The slice owes the mesh stop the whole buffer after reset and one credit
    // for every flit that leaves. Pulses wait for the end of the reset sweep.
    reg [3:0] credits_owed;
    wire credit_pulse = sweep_done && (credits_owed != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= REQ_BUFFER_DEPTH[3:0];
            req_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {3'd0, head_pop} - {3'd0, credit_pulse};
            req_credit <= credit_pulse;
        end
    end

endmodule
