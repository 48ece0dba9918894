// Tag match, holder tests and parity check over the twelve ways of one set
module dir_lookup (
    input  wire [255:0] private_row,
    input  wire [255:0] shared_row,
    input  wire [24:0]  private_tag,
    input  wire [26:0]  shared_tag,
    input  wire [3:0]   core,
    input  wire [15:0]  core_mask,

    output wire         set_error,
    output wire [7:0]   private_match,
    output wire [7:0]   owner_is_core,
    output wire [3:0]   shared_match,
    output wire [3:0]   sharer_is_core,
    output wire [3:0]   one_other_sharer,
    output wire [3:0]   many_other_sharers,
    output wire [3:0]   sharers_parity
);

    wire [7:0] private_error;
    wire [3:0] shared_error;

    genvar k;
    genvar s;

    // private ways
    generate
        for (k = 0; k < 8; k = k + 1) begin : private_way
            wire [31:0] way = private_row[32*k+31:32*k];

            assign private_error[k] = ^way;
            assign private_match[k] = way[6] & (way[31:7] == private_tag);
            assign owner_is_core[k] = (way[4:1] == core);
        end
    endgenerate

    // shared ways
    generate
        for (s = 0; s < 4; s = s + 1) begin : shared_way
            wire [63:0] way = shared_row[64*s+63:64*s];
            wire [15:0] sharers = way[16:1];
            wire [15:0] others = sharers & ~core_mask;
            reg         seen;
            reg         repeated;
            integer     i;

            assign shared_error[s] = ^way;
            assign shared_match[s] = way[18] & (way[45:19] == shared_tag);
            assign sharer_is_core[s] = |(sharers & core_mask);
            assign sharers_parity[s] = ^sharers;

            // count the other sharers up to two
            always @* begin
                seen = 1'b0;
                repeated = 1'b0;
                for (i = 0; i < 16; i = i + 1) begin
                    repeated = repeated | (seen & others[i]);
                    seen = seen | others[i];
                end
            end

            assign one_other_sharer[s] = seen & ~repeated;
            assign many_other_sharers[s] = repeated;
        end
    endgenerate

    assign set_error = |{private_error, shared_error};

endmodule
