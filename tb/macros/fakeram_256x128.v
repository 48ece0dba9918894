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

  // Stuck cells that the testbench arms while it runs, entries 2s and 2s+1 for slot s. A cell is stuck from the
  // macro's read number from on, counted as macro_reads counts them, from 0 at the testbench's last clear.
  localparam int STUCK_ENTRIES = 2 * MACRO_SLOTS;

  bit [STUCK_ENTRIES-1:0] stuck_armed = '0;
  int stuck_row [STUCK_ENTRIES];
  int stuck_column [STUCK_ENTRIES];
  bit stuck_value [STUCK_ENTRIES];
  int stuck_from [STUCK_ENTRIES];

  function automatic void macro_stuck_arm(input int slot, input int row, input int column, input bit value,
                                          input int from);
    int entry;
    if (slot < 0 || slot >= MACRO_SLOTS)
      return;
    entry = stuck_armed[2 * slot] ? 2 * slot + 1 : 2 * slot;
    if (stuck_armed[entry])
      $error("macro slot %0d holds two stuck cells already", slot);
    stuck_armed[entry] = 1'b1;
    stuck_row[entry] = row;
    stuck_column[entry] = column;
    stuck_value[entry] = value;
    stuck_from[entry] = from;
  endfunction

  function automatic void macro_stuck_clear();
    stuck_armed = '0;
  endfunction

  // Called after macro_access has counted the read
  function automatic bit macro_stuck_now(input int entry, input int row);
    if (entry < 0 || entry >= STUCK_ENTRIES)
      return 1'b0;
    return stuck_armed[entry] && stuck_row[entry] == row && macro_reads[entry / 2] > stuck_from[entry];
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

    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[:FROM][,...] when the parts of NAME appear in this
    // instance's path. Separators and escapes of a flattened netlist are folded to dots, so that a name such as
    // u_bank0.u_sram_p1 also matches there. With FROM the cell is stuck from the macro's read number FROM on, as
    // macro_access_pkg counts reads, which needs a macro of the slice.
    reg         fault_on = 1'b0;
    reg [7:0]   fault_row = 8'd0;
    reg [127:0] fault_mask = 128'd0;
    reg         fault_value = 1'b0;
    int         fault_from = 0;

    // Index in the access counts, taken from the path as the stuck cell names are
    int         slot = -1;

    reg [127:0] word;

    initial begin
        string spec;
        string path;
        string item;
        string fields [5];
        int field;
        int start;
        bit mine;
        spec = "";
        path = "";
        item = "";
        field = 0;
        start = 0;
        mine = 1'b0;
        for (int i = 0; i < 5; i++)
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
                    for (int f = 0; f < 5; f++)
                        fields[f] = "";
                    for (int c = 0; c < item.len(); c++) begin
                        if (item.getc(c) == ":")
                            field = field + 1;
                        else if (field < 5)
                            fields[field] = {fields[field], string'(item.getc(c))};
                    end
                    mine = has_parts(path, fields[0]);
                    if ((field != 3 && field != 4) || fields[3].atoi() > 1)
                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE[:FROM]", item);
                    else if (mine && (fields[1].atoi() > 255 || fields[2].atoi() > 127))
                        $error("sram_fault entry '%s' lies outside a 256x128 macro", item);
                    else if (mine && fields[4].atoi() > 0 && slot < 0)
                        $error("sram_fault entry '%s' has a FROM, but the reads of this macro are not counted", item);
                    else if (mine) begin
                        fault_on = 1'b1;
                        fault_row = 8'(fields[1].atoi());
                        fault_mask = 128'd1 << fields[2].atoi();
                        fault_value = fields[3].atoi() == 1;
                        fault_from = fields[4].atoi();
                        if (field == 4)
                            $display("%s row %0d bit %0d stuck at %0d from read %0d", fields[0], fault_row,
                                     fields[2].atoi(), fault_value, fault_from);
                        else
                            $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(),
                                     fault_value);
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
            else begin
                word = mem[addr_in];
                if (fault_on && addr_in == fault_row && (fault_from == 0 || macro_reads[slot] > fault_from))
                    word = fault_value ? (word | fault_mask) : (word & ~fault_mask);
                for (int entry = 2 * slot; entry < 2 * slot + 2; entry++)
                    if (macro_stuck_now(entry, int'(addr_in)))
                        word[stuck_column[entry]] = stuck_value[entry];
                rd_out <= word;
            end
        end
    end

endmodule
