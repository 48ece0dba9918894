// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]   addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];

    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[,...] when NAME is part of this instance's path.
    // Separators and escapes of a flattened netlist are folded to dots, so that a name such as u_bank0.u_sram_p1
    // also matches there.
    reg         fault_on = 1'b0;
    reg [5:0]   fault_row = 6'd0;
    reg [255:0] fault_mask = 256'd0;
    reg         fault_value = 1'b0;

    initial begin
        string spec;
        string path;
        string item;
        string fields [4];
        int field;
        int start;
        bit mine;
        spec = "";
        path = "";
        item = "";
        field = 0;
        start = 0;
        mine = 1'b0;
        for (int i = 0; i < 4; i++)
            fields[i] = "";
        if ($value$plusargs("sram_fault=%s", spec)) begin
            item = $sformatf(".%m.");
            for (int i = 0; i < item.len(); i++)
                if (item.getc(i) == "/")
                    path = {path, "."};
                else if (item.getc(i) != "\\" && item.getc(i) != " ")
                    path = {path, string'(item.getc(i))};
            for (int i = 0; i <= spec.len(); i++) begin
                if (i == spec.len() || spec.getc(i) == ",") begin
                    item = spec.substr(start, i - 1);
                    start = i + 1;
                    field = 0;
                    for (int f = 0; f < 4; f++)
                        fields[f] = "";
                    for (int c = 0; c < item.len(); c++) begin
                        if (item.getc(c) == ":")
                            field = field + 1;
                        else if (field < 4)
                            fields[field] = {fields[field], string'(item.getc(c))};
                    end
                    mine = has_part(path, {".", fields[0], "."});
                    if (field != 3 || fields[3].atoi() > 1)
                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE", item);
                    else if (mine && (fields[1].atoi() > 63 || fields[2].atoi() > 255))
                        $error("sram_fault entry '%s' lies outside a 64x256 macro", item);
                    else if (mine) begin
                        fault_on = 1'b1;
                        fault_row = 6'(fields[1].atoi());
                        fault_mask = 256'd1 << fields[2].atoi();
                        fault_value = fields[3].atoi() == 1;
                        $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(), fault_value);
                    end
                end
            end
        end
    end

    function automatic bit has_part(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    // A write stores the word as given and leaves the output unchanged.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else if (fault_on && addr_in == fault_row)
                rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
