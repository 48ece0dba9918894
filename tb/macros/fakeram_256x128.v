`ifndef MACRO_ACCESS_PKG
`define MACRO_ACCESS_PKG
// Chip enables that the macro models count for the testbench, macro 3b+m of bank b.
// Both models carry the same copy, because each is listed on its own for the sign-off and the project checks.
package macro_access_pkg;

  localparam int MACRO_SLOTS = 12;

  int macro_reads [MACRO_SLOTS];
  int macro_writes [MACRO_SLOTS];
  int macro_read_rows [MACRO_SLOTS];
  int macro_write_rows [MACRO_SLOTS];

  function automatic void macro_access(input int slot, input bit write, input int row);
    if (slot < 0 || slot >= MACRO_SLOTS)
      return;
    if (write) begin
      macro_writes[slot] = macro_writes[slot] + 1;
      macro_write_rows[slot] = macro_write_rows[slot] + row;
    end else begin
      macro_reads[slot] = macro_reads[slot] + 1;
      macro_read_rows[slot] = macro_read_rows[slot] + row;
    end
  endfunction

  function automatic void macro_access_clear();
    for (int i = 0; i < MACRO_SLOTS; i++) begin
      macro_reads[i] = 0;
      macro_writes[i] = 0;
      macro_read_rows[i] = 0;
      macro_write_rows[i] = 0;
    end
  endfunction

endpackage
`endif

// Simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    import macro_access_pkg::*;

    reg [127:0] mem [0:255];

    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[,...] when the parts of NAME appear in this instance's path.
    // Separators and escapes of a flattened netlist are folded to dots, so that a name such as u_bank0.u_sram_p1
    // also matches there.
    reg         fault_on = 1'b0;
    reg [7:0]   fault_row = 8'd0;
    reg [127:0] fault_mask = 128'd0;
    reg         fault_value = 1'b0;

    // Index in the access counts, taken from the path as the stuck cell names are
    int         slot = -1;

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
        item = $sformatf(".%m.");
        for (int i = 0; i < item.len(); i++)
            if (item.getc(i) == "/")
                path = {path, "."};
            else if (item.getc(i) != "\\" && item.getc(i) != " ")
                path = {path, string'(item.getc(i))};

        // Outside the slice the slot stays unset and nothing is counted.
        for (int b = 0; b < 4; b++)
            for (int m = 0; m < 2; m++)
                if (has_parts(path, $sformatf("u_bank%0d.u_sram_p%0d", b, m)))
                    slot = 3 * b + m;

        if ($value$plusargs("sram_fault=%s", spec)) begin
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
                    mine = has_parts(path, fields[0]);
                    if (field != 3 || fields[3].atoi() > 1)
                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE", item);
                    else if (mine && (fields[1].atoi() > 255 || fields[2].atoi() > 127))
                        $error("sram_fault entry '%s' lies outside a 256x128 macro", item);
                    else if (mine) begin
                        fault_on = 1'b1;
                        fault_row = 8'(fields[1].atoi());
                        fault_mask = 128'd1 << fields[2].atoi();
                        fault_value = fields[3].atoi() == 1;
                        $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(), fault_value);
                    end
                end
            end
        end
    end

    // Each dot-separated part of the name must appear in the path, in order.
    // A flattened netlist renames the macro instance (u_sram_p0 can become
    // u_u_sram_p0.u_macro), so a part may sit inside a longer path name.
    function automatic bit has_parts(input string text, input string name);
        string part;
        int from;
        int found;
        part = "";
        from = 0;
        for (int i = 0; i <= name.len(); i++) begin
            if (i == name.len() || name.getc(i) == ".") begin
                found = -1;
                for (int j = from; j + part.len() <= text.len() && found < 0; j++)
                    if (text.substr(j, j + part.len() - 1) == part)
                        found = j;
                if (found < 0)
                    return 1'b0;
                from = found + part.len();
                part = "";
            end else
                part = {part, string'(name.getc(i))};
        end
        return 1'b1;
    endfunction

    // A write stores the word as given and leaves the output unchanged.
    always @(posedge clk) begin
        if (ce_in) begin
            macro_access(slot, we_in, int'(addr_in));
            if (we_in)
                mem[addr_in] <= wd_in;
            else if (fault_on && addr_in == fault_row)
                rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
