// Directory update: action, way choice, NRU, new rows and the response.
// We work out every tier operation and every way's candidate values in parallel from the
// read-data register and the lookup flags, and pick late with one-hot masks.
// A rejected request still takes its write slot, but with the write enable low.
// The write-data and response registers sit behind one clock gate, opened by a valid lookup.
module dir_update (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // request in the lookup stage
    input  wire                  look_valid,
    input  wire                  look_read,
    input  wire                  look_exclusive,
    input  wire                  look_evict,
    input  wire [32:0]           look_addr,
    input  wire [3:0]            look_core,
    input  wire [15:0]           look_core_mask,
    input  wire                  look_core_parity,
    input  wire [12:0]           look_tag,
    input  wire                  look_inject,
    input  wire                  private_tag_parity,
    input  wire                  shared_tag_parity,

    // rows and lookup flags
    input  wire [255:0]          private_row,
    input  wire [255:0]          shared_row,
    input  wire                  set_error,
    input  wire [7:0]            private_match,
    input  wire [7:0]            owner_is_core,
    input  wire [3:0]            shared_match,
    input  wire [3:0]            sharer_is_core,
    input  wire [3:0]            one_other_sharer,
    input  wire [3:0]            many_other_sharers,
    input  wire [3:0]            sharers_parity,

    // write and response stage
    output reg                   update_valid,
    output reg                   write_enable,
    output reg  [7:0]            write_set,
    output reg  [511:0]          write_data,
    output reg  [69:0]           response_flit,
    output reg                   parity_reject
);

    localparam GRANT_E = 3'd1;
    localparam GRANT_E_TRANSFER = 3'd2;
    localparam GRANT_E_DEMOTE = 3'd3;
    localparam GRANT_S = 3'd4;
    localparam GRANT_S_PROMOTE = 3'd5;
    localparam EVICT_ACK = 3'd6;
    localparam REJECT = 3'd7;
    localparam REASON_PARITY = 4'd2;

    wire [24:0] private_tag = {look_addr[32:12], look_addr[3:0]};
    wire [26:0] shared_tag = {look_addr[32:10], look_addr[3:0]};

    genvar k;
    genvar s;

    // way fields
    wire [7:0]   private_valid;
    wire [7:0]   private_nru;
    wire [31:0]  private_owner;
    wire [199:0] private_way_tag;
    wire [3:0]   shared_valid;
    wire [3:0]   shared_nru;
    wire [63:0]  shared_sharers;
    wire [107:0] shared_way_tag;

    generate
        for (k = 0; k < 8; k = k + 1) begin : private_field
            assign private_way_tag[25*k+24:25*k] = private_row[32*k+31:32*k+7];
            assign private_valid[k] = private_row[32*k+6];
            assign private_nru[k] = private_row[32*k+5];
            assign private_owner[4*k+3:4*k] = private_row[32*k+4:32*k+1];
        end

        for (s = 0; s < 4; s = s + 1) begin : shared_field
            assign shared_way_tag[27*s+26:27*s] = shared_row[64*s+45:64*s+19];
            assign shared_valid[s] = shared_row[64*s+18];
            assign shared_nru[s] = shared_row[64*s+17];
            assign shared_sharers[16*s+15:16*s] = shared_row[64*s+16:64*s+1];
        end
    endgenerate

    // lowest set bit
    function [7:0] first_of_eight;
        input [7:0] bits;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                first_of_eight[i] = bits[i] & ~seen;
                seen = seen | bits[i];
            end
        end
    endfunction

    function [3:0] first_of_four;
        input [3:0] bits;
        begin
            first_of_four[0] = bits[0];
            first_of_four[1] = bits[1] & ~bits[0];
            first_of_four[2] = bits[2] & ~|bits[1:0];
            first_of_four[3] = bits[3] & ~|bits[2:0];
        end
    endfunction

    // way choice, from the stored state alone
    wire       private_full = &private_valid;
    wire [7:0] private_choice;
    wire       shared_full = &shared_valid;
    wire [3:0] shared_choice;

    assign private_choice = !private_full ? first_of_eight(~private_valid) :
                            |(~private_nru) ? first_of_eight(~private_nru) : 8'd1;
    assign shared_choice = !shared_full ? first_of_four(~shared_valid) :
                           |(~shared_nru) ? first_of_four(~shared_nru) : 4'd1;

    // NRU saturation when a way is touched
    wire [7:0] private_quiet = ~private_valid | private_nru;
    wire [3:0] shared_quiet = ~shared_valid | shared_nru;
    wire [7:0] private_saturate;
    wire [3:0] shared_saturate;

    generate
        for (k = 0; k < 8; k = k + 1) begin : private_nru_rule
            assign private_saturate[k] = &(private_quiet | (8'd1 << k));
        end

        for (s = 0; s < 4; s = s + 1) begin : shared_nru_rule
            assign shared_saturate[s] = &(shared_quiet | (4'd1 << s));
        end
    endgenerate

    // victim and hit fields
    reg [24:0] victim_private_tag;
    reg [3:0]  victim_owner;
    reg [26:0] victim_shared_tag;
    reg [15:0] victim_sharers;
    reg [3:0]  hit_owner;
    reg [15:0] hit_sharers;
    integer    i;
    integer    j;

    always @* begin
        victim_private_tag = 25'd0;
        victim_owner = 4'd0;
        hit_owner = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            victim_private_tag = victim_private_tag | ({25{private_choice[i]}} & private_way_tag[25*i+:25]);
            victim_owner = victim_owner | ({4{private_choice[i]}} & private_owner[4*i+:4]);
            hit_owner = hit_owner | ({4{private_match[i]}} & private_owner[4*i+:4]);
        end
    end

    always @* begin
        victim_shared_tag = 27'd0;
        victim_sharers = 16'd0;
        hit_sharers = 16'd0;
        for (j = 0; j < 4; j = j + 1) begin
            victim_shared_tag = victim_shared_tag | ({27{shared_choice[j]}} & shared_way_tag[27*j+:27]);
            victim_sharers = victim_sharers | ({16{shared_choice[j]}} & shared_sharers[16*j+:16]);
            hit_sharers = hit_sharers | ({16{shared_match[j]}} & shared_sharers[16*j+:16]);
        end
    end

    // line state
    wire private_hit = |private_match;
    wire shared_hit = |shared_match;
    wire line_missing = ~private_hit & ~shared_hit;
    wire owned_by_core = |(private_match & owner_is_core);
    wire shared_with_core = |(shared_match & sharer_is_core);
    wire one_other = |(shared_match & one_other_sharer);
    wire many_others = |(shared_match & many_other_sharers);
    wire hit_sharers_parity = |(shared_match & sharers_parity);
    wire private_foreign = private_hit & ~owned_by_core;
    wire evict_demote = look_evict & shared_with_core & one_other;
    wire evict_remove = look_evict & shared_with_core & many_others;

    // tier operations
    wire private_allocate = (~look_evict & line_missing) | (look_exclusive & shared_hit) | evict_demote;
    wire private_touch = private_hit & ((look_read & owned_by_core) | look_exclusive);
    wire private_free = private_hit & ((look_read & ~owned_by_core) | (look_evict & owned_by_core));
    wire shared_allocate = look_read & private_foreign;
    wire shared_touch = look_read & shared_hit;
    wire shared_free = (look_exclusive & shared_hit) | evict_demote;

    wire [7:0] private_touch_mask = ({8{private_allocate}} & private_choice) | ({8{private_touch}} & private_match);
    wire [7:0] private_free_mask = {8{private_free}} & private_match;
    wire [3:0] shared_touch_mask = ({4{shared_allocate}} & shared_choice) | ({4{shared_touch}} & shared_match);
    wire [3:0] shared_free_mask = {4{shared_free}} & shared_match;
    wire [3:0] shared_remove_mask = {4{evict_remove}} & shared_match;

    // The saturation test of the chosen way needs no lookup, so only the hit term waits for the tag compare.
    wire private_clear = (private_allocate & |(private_choice & private_saturate)) |
                         (private_touch & |(private_match & private_saturate));
    wire shared_clear = (shared_allocate & |(shared_choice & shared_saturate)) |
                        (shared_touch & |(shared_match & shared_saturate));

    // remaining sharer after an eviction demotes the line
    wire [15:0] remaining_mask = hit_sharers & ~look_core_mask;
    reg  [3:0]  remaining_core;
    integer     b;

    always @* begin
        remaining_core = 4'd0;
        for (b = 0; b < 16; b = b + 1) begin
            remaining_core = remaining_core | ({4{remaining_mask[b]}} & b[3:0]);
        end
    end

    // touched private way
    wire [3:0]  new_owner = look_evict ? remaining_core : look_core;
    wire        new_owner_parity = look_evict ? ^remaining_core : look_core_parity;
    wire [31:0] private_touched = {private_tag, 1'b1, 1'b1, new_owner, private_tag_parity ^ new_owner_parity ^ look_inject};

    // touched shared way
    wire [15:0] owner_mask = 16'd1 << hit_owner;
    wire [15:0] new_sharers = shared_allocate ? (owner_mask | look_core_mask) : (hit_sharers | look_core_mask);
    wire        new_sharers_parity = ~shared_allocate & (hit_sharers_parity ^ ~shared_with_core);
    wire [63:0] shared_touched = {18'd0, shared_tag, 1'b1, 1'b1, new_sharers, shared_tag_parity ^ new_sharers_parity ^ look_inject};

    // new rows
    wire [255:0] private_next;
    wire [255:0] shared_next;

    generate
        for (k = 0; k < 8; k = k + 1) begin : private_write
            wire [31:0] way_data = private_row[32*k+31:32*k];
            wire        parity_kept = way_data[0] ^ look_inject;
            wire        parity_cleared = parity_kept ^ way_data[5];
            wire [31:0] kept = {way_data[31:6], way_data[5] & ~private_clear, way_data[4:1],
                                private_clear ? parity_cleared : parity_kept};

            assign private_next[32*k+31:32*k] = private_free_mask[k] ? {31'd0, look_inject} :
                                                private_touch_mask[k] ? private_touched : kept;
        end

        for (s = 0; s < 4; s = s + 1) begin : shared_write
            wire [63:0] way_data = shared_row[64*s+63:64*s];
            wire        parity_kept = way_data[0] ^ look_inject;
            wire        parity_cleared = parity_kept ^ way_data[17];
            wire [63:0] kept = {way_data[63:18], way_data[17] & ~shared_clear, way_data[16:1],
                                shared_clear ? parity_cleared : parity_kept};
            wire [63:0] removed = {way_data[63:17], way_data[16:1] & ~look_core_mask, ~parity_kept};

            assign shared_next[64*s+63:64*s] = shared_free_mask[s] ? {63'd0, look_inject} :
                                               shared_touch_mask[s] ? shared_touched :
                                               shared_remove_mask[s] ? removed : kept;
        end
    endgenerate

    // response
    wire private_victim = private_allocate & private_full;
    wire shared_victim = shared_allocate & shared_full;
    wire [32:0] private_victim_addr = {victim_private_tag[24:4], look_addr[11:4], victim_private_tag[3:0]};
    wire [32:0] shared_victim_addr = {victim_shared_tag[26:4], look_addr[9:4], victim_shared_tag[3:0]};
    reg  [2:0]  action;
    reg  [3:0]  result_core;
    reg  [15:0] snoop;
    reg  [32:0] victim_addr;

    always @* begin
        if (look_evict)
            action = EVICT_ACK;
        else if (shared_hit)
            action = look_read ? GRANT_S : GRANT_E_DEMOTE;
        else if (private_foreign)
            action = look_read ? GRANT_S_PROMOTE : GRANT_E_TRANSFER;
        else
            action = GRANT_E;

        if (private_victim)
            result_core = victim_owner;
        else if (private_foreign & ~look_evict)
            result_core = hit_owner;
        else
            result_core = 4'd0;

        if (shared_victim)
            snoop = victim_sharers;
        else if (look_exclusive & shared_hit)
            snoop = remaining_mask;
        else
            snoop = 16'd0;

        if (private_victim)
            victim_addr = private_victim_addr;
        else if (shared_victim)
            victim_addr = shared_victim_addr;
        else
            victim_addr = 33'd0;

        if (set_error) begin
            action = REJECT;
            result_core = REASON_PARITY;
            snoop = 16'd0;
            victim_addr = 33'd0;
        end
    end

    wire victim = ~set_error & (private_victim | shared_victim);

    // stage control
    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            write_enable <= 1'b0;
            parity_reject <= 1'b0;
        end else begin
            update_valid <= look_valid;
            write_enable <= look_valid & ~set_error;
            parity_reject <= look_valid & set_error;
        end
    end

    // write-data and response registers
    wire stage_enable = look_valid | ~rst_n;
    wire stage_clk;

    clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_enable),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            assert (stage_enable);
    end

    always @(posedge stage_clk) begin
        write_set <= look_addr[11:4];
        write_data <= {shared_next, private_next};
        response_flit <= {look_tag, victim, action, result_core, snoop, victim_addr};
    end

endmodule
