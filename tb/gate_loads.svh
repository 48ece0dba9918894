`ifndef GATE_LOADS_SVH
`define GATE_LOADS_SVH
// Load counts of the collars' read-data registers and the banks' response payload registers

package gate_loads_pkg;
  import dir_ref_pkg::*;

  // Read-data gates take the macro's slot 3b+m, payload gates follow at MACROS+b
  localparam int GATES = MACROS + BANKS;

  int gate_loads [GATES] = '{default: 0};
  int gate_copies [GATES] = '{default: 0};
  int requests_at_clear = 0;
  bit announced = 1'b0;

  // Requests that reach a bank, each of which the bank answers once
  function automatic int bank_requests();
    int count;
    count = 0;
    for (int i = 0; i <= OUT_REJECT_PARITY; i++)
      count = count + outcome_count[i];
    return count;
  endfunction

  function automatic void gate_loads_clear();
    for (int i = 0; i < GATES; i++)
      gate_loads[i] = 0;
    requests_at_clear = bank_requests();
  endfunction

  // Compared with the model's macro reads and bank requests since the clear. Empty when they agree.
  function automatic string gate_loads_mismatch();
    string names [3];
    string message;
    int found;
    int payload;
    int expected;
    names[0] = "P0";
    names[1] = "P1";
    names[2] = "S";
    found = 0;
    for (int i = 0; i < GATES; i++)
      if (gate_copies[i] > 0)
        found = found + 1;

    // Only the load bench places monitors, and it asks for the comparison with +gate_loads
    if (found == 0 && !$test$plusargs("gate_loads"))
      return "";
    if (!announced)
      $display("clock gate loads compared at %0d of %0d gates", found, GATES);
    announced = 1'b1;

    for (int i = 0; i < GATES; i++)
      if (gate_copies[i] != 1)
        return $sformatf("%0d of %0d read-data and payload gates of the banks found, gate %0d %0d times", found,
                         GATES, i, gate_copies[i]);

    message = "";
    for (int m = 0; m < MACROS; m++)
      if (gate_loads[m] != expected_reads[m])
        message = {message, $sformatf(" bank %0d %s read data loaded %0d times for %0d reads;", m / 3,
                                      names[m % 3], gate_loads[m], expected_reads[m])};
    payload = 0;
    for (int b = 0; b < BANKS; b++)
      payload = payload + gate_loads[MACROS + b];
    expected = bank_requests() - requests_at_clear;
    if (payload != expected)
      message = {message, $sformatf(" response payloads loaded %0d, %0d, %0d and %0d times in banks 0 to 3",
                                    gate_loads[MACROS], gate_loads[MACROS + 1], gate_loads[MACROS + 2],
                                    gate_loads[MACROS + 3]), $sformatf(" for %0d requests;", expected)};
    if (message != "")
      return {"clock gate loads since the first request credit:", message};
    return "";
  endfunction
endpackage
`endif
