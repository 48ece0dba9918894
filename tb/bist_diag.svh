// BIST failure record: BIST runs over stuck cells armed in the macro models while the slice runs

  localparam int DIAG_RUNS = 7;
  localparam int DIAG_POLL = 250;

  int diag_early_records = 0;

  // Stuck cells that +sram_fault names, for the model
  function automatic int macro_number(input string name);
    string kinds [3];
    kinds[0] = "p0";
    kinds[1] = "p1";
    kinds[2] = "s";
    for (int b = 0; b < 4; b++)
      for (int m = 0; m < 3; m++)
        if (name == $sformatf("u_bank%0d.u_sram_%s", b, kinds[m]))
          return 3 * b + m;
    return -1;
  endfunction

  task automatic arm_named_cells(input string spec);
    string fields [5];
    int field;
    int macro;
    field = 0;
    for (int f = 0; f < 5; f++)
      fields[f] = "";
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec.getc(i) == ",") begin
        macro = macro_number(fields[0]);
        if (macro < 0 || field < 3 || field > 4)
          fatal({"+sram_fault entry not understood: ", fields[0]});
        model_arm_stuck(macro, fields[1].atoi(), fields[2].atoi(), fields[3].atoi() == 1,
                        field == 4 ? fields[4].atoi() : 0, 1'b1);
        field = 0;
        for (int f = 0; f < 5; f++)
          fields[f] = "";
      end else if (spec.getc(i) == ":") begin
        field = field + 1;
      end else if (field < 5) begin
        fields[field] = {fields[field], string'(spec.getc(i))};
      end
    end
  endtask

  initial begin : named_cells
    string spec;
    if ($value$plusargs("sram_fault=%s", spec))
      arm_named_cells(spec);
  end

  // A BIST_DIAG read during a run shows 0 or the record
  task automatic check_diag_reply(input logic [12:0] tag);
    if (rsp_flit[71:32] !== expected[tag][71:32] || (rsp_flit[31:0] !== 32'd0 && rsp_flit !== expected[tag]))
      fail({"BIST_DIAG reply ", describe(rsp_flit), $sformatf(" during BIST, 0 or %08h expected",
                                                             expected[tag][31:0])});
    else if (rsp_flit[31:0] !== 32'd0)
      diag_early_records = diag_early_records + 1;
  endtask

  // Arms a cell in its macro model and in the model. The cell is stuck from the given read of the macro in the
  // march on, so it must be armed after the starting write has entered and before the march reads.
  task automatic arm_cell(input int macro, input int row, input int column, input logic value, input int read);
    if (!bist_running || cycle > bist_start_cycle + BIST_FIRST_COMPARE - 16)
      fatal("testbench error: stuck cell armed outside the start of a BIST run");
    macro_stuck_arm(macro, row, column, value, bist_base_reads[macro] + read);
    model_arm_stuck(macro, row, column, value, bist_base_reads[macro] + read, 1'b0);
  endtask

  task automatic stick(input int macro, input int row, input int column, input logic value, input int read);
    arm_cell(macro, row, column, value, read);
    $display("  macro %0d row %0d bit %0d stuck at %0d from march read %0d", macro, row, column, value, read);
  endtask

  // A cell that appears at the given read of the march, stuck at the value that makes that read fail
  task automatic stick_at(input int macro, input int row, input int column, input int background, input int element);
    stick(macro, row, column, !march_expected(background, element, row, column),
          march_read_index(macro, background, element, row));
  endtask

  // A sentinel sticks at the value that its read expects, so it fails only at a later read of its row. If its
  // macro writes and compares a wrong background there, it fails at that read, ahead of the run's record. Each
  // macro gets a pair, one in an even and one in an odd column.
  task automatic sentinels(input logic [11:0] skip, input int background, input int element, input int first_row,
                           input int row_step, input bit private_only);
    int row;
    int column;
    for (int m = 0; m < MACROS; m++)
      if (!skip[m] && !(private_only && m % 3 == 2)) begin
        row = first_row + row_step * m;
        for (int pair = 0; pair < 2; pair++) begin
          column = (14 * m + 2 * background + pair) % 128;
          arm_cell(m, row, column, march_expected(background, element, row, column),
                   march_read_index(m, background, element, row));
        end
      end
    $display("  sentinels for background %0d, element %0d in macros %03h", background, element,
             ~skip & (private_only ? 12'h6DB : 12'hFFF));
  endtask

  task automatic unstick();
    macro_stuck_clear();
    model_clear_stuck();
  endtask

  task automatic arm_run(input int run);
    case (run)
      // The example of the specification, and a later failure of a lower-numbered macro
      0: begin
        stick(4, 37, 5, 1'b1, 0);
        stick(0, 200, 64, 1'b0, 0);
        sentinels(12'h011, 0, 1, 12, 2, 1'b0);
      end

      // Two macros fail in the same compare, and the lower number is recorded
      1: begin
        stick(9, 63, 127, 1'b0, 0);
        stick(5, 63, 255, 1'b0, 0);
        sentinels(12'h220, 0, 2, 20, 3, 1'b0);
      end

      // Descending rows: row 200 is compared just ahead of row 199, whose macro has the lower number. Macro S
      // reads its rows after the record here, so its sentinels would come too late.
      2: begin
        stick_at(6, 200, 3, 1, 3);
        stick_at(3, 199, 3, 1, 3);
        sentinels(12'h048, 1, 3, 201, 4, 1'b1);
      end

      // The cell appears at the start of element 3, which reads the value that it sticks at
      3: begin
        stick(1, 64, 0, 1'b0, march_read_index(1, 2, 3, 255));
        stick_at(11, 0, 255, 3, 1);
        sentinels(12'h802, 2, 4, 65, 9, 1'b1);
      end

      // The last read of the march, and a cell that appears after the last read of its row
      4: begin
        stick_at(9, 255, 77, 3, 5);
        stick(2, 10, 9, 1'b1, march_read_index(2, 3, 5, 10) + 1);
        sentinels(12'h204, 3, 5, 12, 1, 1'b0);
      end

      5: stick(8, 0, 128, 1'b1, 0);
      6: stick(10, 0, 127, 1'b0, 0);
      default: fatal("testbench error: no such BIST run");
    endcase
  endtask

  // Runs 5 and 6 are cut short by a reset once their record has settled
  task automatic diag_run(input int run);
    logic [12:0] tag;
    logic [12:0] start_tag;
    int start;
    int times [$];
    bit partial;

    partial = run >= 5;
    watchdog_cycles = cycle + WATCHDOG_CYCLES;
    bist_done_cycle = -1;
    bist_running_entry = -1;
    bist_cycles_seen = -1;
    diag_early_records = 0;

    // Requests ahead of the start, whose reads count before the march
    for (int i = 0; i < 3; i++)
      tag = send(OP_RD, make_addr(run % 4, urand(256), 21'(random32())), random_core());
    start_tag = cfg_write(REG_BIST_CTRL, 32'h1);
    if (run == 0)
      tag = cfg_write(REG_BIST_CTRL, 32'h1);
    tag = cfg_read(REG_BIST_DIAG);
    tag = cfg_read(REG_BIST_FAIL);
    while (!tag_sent[start_tag])
      tick(1);
    start = sent_cycle[start_tag];
    $display("BIST run %0d started in cycle %0d", run, start);
    arm_run(run);
    bist_predict();
    if (run == 0 && bist_diag !== 32'h8004_0125)
      fatal($sformatf("testbench error: the model records %08h for the example of the specification", bist_diag));
    $display("  BIST_DIAG %08h expected, %0d cycles into the march, BIST_FAIL %03h", bist_diag, bist_diag_offset,
             bist_faults);

    // Reads on both sides of the record's window, and through the sweep of the run that records the last read
    for (int at = DIAG_POLL; at < BIST_SWEEP_END - 256; at += DIAG_POLL)
      times.push_back(at);
    if (bist_diag[31])
      times.push_back(bist_diag_offset - BIST_DIAG_EARLY - 4);
    if (bist_diag[31] && bist_diag_offset + BIST_DIAG_SETTLED + 2 < BIST_SWEEP_END)
      times.push_back(bist_diag_offset + BIST_DIAG_SETTLED + 2);
    if (run == 0)
      times.push_back(10300);
    if (run == 4)
      for (int at = BIST_SWEEP_END - 300; at < BIST_SWEEP_END - 4; at += 6)
        times.push_back(at);
    times.sort();

    // Polls, with ignored starts in the march and in the sweep, one of them just after the last read
    foreach (times[i]) begin
      if (partial && times[i] > bist_diag_offset + BIST_DIAG_SETTLED + 2)
        break;
      wait_until(start + times[i]);
      tag = cfg_read(REG_BIST_DIAG);
      if (times[i] % 1000 == 0) begin
        tag = cfg_read(REG_BIST_FAIL);
        tag = cfg_read(REG_BIST_STATUS);
      end
      if ((run == 0 && (times[i] == 5000 || times[i] == 10300)) || (run == 4 && times[i] == BIST_SWEEP_END - 234))
        tag = cfg_write(REG_BIST_CTRL, 32'h1);
    end
    if (run == 4 && diag_early_records == 0)
      fail("the record of the last read did not arrive during the sweep");

    // A reset clears the record in the middle of a run
    if (partial) begin
      wait_idle();
      reset_slice(4);
      unstick();
      wait_credits(REQUEST_CREDITS);
      tag = cfg_read(REG_BIST_DIAG);
      tag = cfg_read(REG_BIST_STATUS);
      tag = cfg_read(REG_BIST_FAIL);
      tag = cfg_read(REG_BIST_CYCLES);
      wait_idle();
      return;
    end

    await_bist(start);
    $display("  BIST_DIAG showed the record in %0d reads before done", diag_early_records);

    // The record after done, a write that it ignores, and the reserved registers
    tag = cfg_read(REG_BIST_DIAG);
    tag = cfg_read(REG_BIST_FAIL);
    tag = cfg_read(REG_BIST_STATUS);
    tag = cfg_read(REG_BIST_CYCLES);
    tag = cfg_write(REG_BIST_DIAG, random32());
    tag = cfg_read(4'(9 + run));
    tag = cfg_read(4'(15 - run));
    wait_idle();
    check_bist_cycles(start);

    // The record holds through traffic once the cells are gone
    unstick();
    for (int i = 0; i < 8; i++)
      tag = send(i % 3 == 0 ? OP_RDX : OP_RD, make_addr(i % 4, urand(256), 21'(random32())), random_core());
    tag = cfg_read(REG_BIST_DIAG);
    tag = cfg_read(REG_BIST_FAIL);
    wait_idle();
  endtask

  task automatic bist_diag_runs();
    logic [12:0] tag;

    // The clean run before leaves no record
    tag = cfg_read(REG_BIST_DIAG);
    for (int run = 0; run < DIAG_RUNS; run++) begin
      diag_run(run);

      // A reset clears a final record too
      if (run == 4) begin
        reset_slice(4);
        wait_credits(REQUEST_CREDITS);
        tag = cfg_read(REG_BIST_DIAG);
        tag = cfg_read(REG_BIST_FAIL);
        tag = cfg_read(REG_BIST_STATUS);
        wait_idle();
      end
    end
  endtask
