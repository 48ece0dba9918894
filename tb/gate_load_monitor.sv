// Clock gate monitors of the load bench, which is the slice bench with this file added
`timescale 1ns/1ps

// One copy sits in every clock gate cell and counts the rising edges of its gated clock
module gate_load_monitor (
  input wire gated_clk
);
  import dir_ref_pkg::*;
  import gate_loads_pkg::*;

  int slot = -1;

  // Every dot-separated part of the name must appear in the path, in order
  function automatic bit path_has(input string path, input string name);
    string part;
    int from;
    int found;
    part = "";
    from = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name.getc(i) == ".") begin
        found = -1;
        for (int j = from; j + part.len() <= path.len() && found < 0; j++)
          if (path.substr(j, j + part.len() - 1) == part)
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

  function automatic int gate_slot(input string path);
    string names [3];
    names[0] = "u_collar_p0";
    names[1] = "u_collar_p1";
    names[2] = "u_collar_s";
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 3; m++)
        if (path_has(path, $sformatf("u_bank%0d.%s.u_read_gate", b, names[m])))
          return 3 * b + m;
      if (path_has(path, $sformatf("u_bank%0d.u_egress.u_payload_gate", b)))
        return MACROS + b;
    end
    return -1;
  endfunction

  // Escapes and separators of a flattened netlist are folded to dots
  initial begin
    string name;
    string path;
    name = $sformatf("%m");
    path = "";
    for (int i = 0; i < name.len(); i++)
      if (name.getc(i) == "/")
        path = {path, "."};
      else if (name.getc(i) != "\\" && name.getc(i) != " ")
        path = {path, string'(name.getc(i))};
    slot = gate_slot(path);
    if (slot >= 0)
      gate_copies[slot] = gate_copies[slot] + 1;
  end

  always @(posedge gated_clk)
    if (slot >= 0)
      gate_loads[slot] = gate_loads[slot] + 1;
endmodule

bind ICGx1_ASAP7_75t_R gate_load_monitor gate_load_monitor (.gated_clk(GCLK));
