// In-flight table: one entry per accepted request, from entry until its write lands.
// An entering request is compared on the shared set index with the tail entry of every set in flight.
// On a match it parks behind that entry and waits until its write lands, which keeps one set in order.
// Entries that are neither issued nor parked wait for a read slot, and the oldest of them goes first.
module inflight_table #(
    parameter ENTRIES = 8
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // entering request
    input  wire                  request_valid,
    input  wire [1:0]            request_op,
    input  wire [32:0]           request_addr,
    input  wire [3:0]            request_core,
    input  wire [12:0]           request_tag,
    input  wire                  request_inject,
    output wire                  park,

    // oldest entry that may issue
    output wire                  waiting_valid,
    output wire [1:0]            waiting_op,
    output wire [32:0]           waiting_addr,
    output wire [3:0]            waiting_core,
    output wire [12:0]           waiting_tag,
    output wire                  waiting_inject,

    // issue
    input  wire                  issue_waiting,
    input  wire                  issue_entering
);

    wire [ENTRIES-1:0] live;
    wire [ENTRIES-1:0] eligible;
    wire [ENTRIES-1:0] match;
    wire [ENTRIES-1:0] oldest;
    reg  [ENTRIES-1:0] free_mask;
    wire [ENTRIES*53-1:0] payloads;
    reg                seen;
    integer            i;
    integer            m;

    // lowest free entry
    always @* begin
        seen = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            free_mask[i] = ~live[i] & ~seen;
            seen = seen | ~live[i];
        end
    end

    // Each entry in the read pipeline is followed by a one-hot mask per stage, so that the
    // entry whose write lands at the coming edge is known straight from a register.
    reg [ENTRIES-1:0] read_stage;
    reg [ENTRIES-1:0] lookup_stage;
    reg [ENTRIES-1:0] landing;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_stage <= {ENTRIES{1'b0}};
            lookup_stage <= {ENTRIES{1'b0}};
            landing <= {ENTRIES{1'b0}};
        end else begin
            read_stage <= ({ENTRIES{issue_entering}} & free_mask) | ({ENTRIES{issue_waiting}} & oldest);
            lookup_stage <= read_stage;
            landing <= lookup_stage;
        end
    end

    wire [ENTRIES-1:0] allocate = {ENTRIES{request_valid}} & free_mask;

    // Age bits change only when some entry is allocated, so they share one gate,
    // held open in reset as every gate is.
    wire age_enable = (|allocate) | ~rst_n;
    wire age_clk;

    clock_gate u_age_gate (
        .clk(clk),
        .enable(age_enable),
        .test_enable(scan_en),
        .gated_clk(age_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            assert (age_enable);
    end

    assign park = |match;
    assign waiting_valid = |eligible;

    // entries
    genvar n;

    generate
        for (n = 0; n < ENTRIES; n = n + 1) begin : entry
            reg               valid;
            reg               issued;
            reg               parked;
            reg               tail;
            reg [ENTRIES-1:0] ahead;
            reg [ENTRIES-1:0] older;
            reg [1:0]         op;
            reg [32:0]        addr;
            reg [3:0]         core;
            reg [12:0]        tag;
            reg               inject;

            assign live[n] = valid;
            assign eligible[n] = valid & ~issued & ~parked;

            // An entry whose write lands at this edge is left out, because a request parked
            // behind it would miss the landing and wait forever.
            assign match[n] = valid & tail & ~landing[n] & (addr[9:4] == request_addr[9:4]);
            assign oldest[n] = eligible[n] & ~|(older & eligible);
            assign payloads[53*n+52:53*n] = {inject, tag, core, addr, op};

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    issued <= 1'b0;
                    parked <= 1'b0;
                    tail <= 1'b0;
                end else if (allocate[n]) begin
                    valid <= 1'b1;
                    issued <= issue_entering;
                    parked <= park;
                    tail <= 1'b1;
                end else begin
                    if (landing[n])
                        valid <= 1'b0;
                    if (issue_waiting & oldest[n])
                        issued <= 1'b1;
                    if (|(ahead & landing))
                        parked <= 1'b0;
                    if (request_valid & match[n])
                        tail <= 1'b0;
                end
            end

            // Age and predecessor bits have no reset, because they are read only while the entry
            // is live. The predecessor bits load with the payload.
            always @(posedge age_clk) begin
                if (allocate[n])
                    older <= live;
                else
                    older <= older & ~allocate;
            end

            // payload
            wire payload_enable = allocate[n] | ~rst_n;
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
                ahead <= match;
                op <= request_op;
                addr <= request_addr;
                core <= request_core;
                tag <= request_tag;
                inject <= request_inject;
            end
        end
    endgenerate

    // oldest waiting entry
    reg [52:0] waiting_payload;

    always @* begin
        waiting_payload = 53'd0;
        for (m = 0; m < ENTRIES; m = m + 1) begin
            waiting_payload = waiting_payload | ({53{oldest[m]}} & payloads[53*m+:53]);
        end
    end

    assign waiting_op = waiting_payload[1:0];
    assign waiting_addr = waiting_payload[34:2];
    assign waiting_core = waiting_payload[38:35];
    assign waiting_tag = waiting_payload[51:39];
    assign waiting_inject = waiting_payload[52];

    // The spine sends a request only while it holds a credit for a free entry.
    // The rule holds once a reset has reached this bank's reset register,
    // which takes its reset one edge after the spine's; before that a
    // power-up state can show any request and any table.
    reg reset_reached;

    initial reset_reached = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_reached <= 1'b1;
        if (reset_reached && rst_n && request_valid)
            assert (|free_mask);
    end

endmodule
