--- a/model/dir_ref.sv
+++ b/model/dir_ref.sv
@@ -26,7 +26,7 @@
   localparam logic [3:0] REASON_OPCODE = 4'd1;
   localparam logic [3:0] REASON_PARITY = 4'd2;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
 
   // BIST schedule counted from the entry of the starting write. No compare can fail before the w0 element has
   // written every row, so BIST_FAIL reads 0 until then.
@@ -34,11 +34,19 @@
   localparam int BIST_SWEEP_END = 10496;
   localparam int BIST_DONE_LATEST = 10520;
 
+  // A failing read takes place 0 to 16 cycles after its place in the march schedule, counted from the starting
+  // write, and its result reaches BIST_DIAG within the 256 cycles of the sweep. We allow 48 cycles more for a
+  // drain, so a read of BIST_DIAG that enters 320 cycles after the scheduled read must show the record. One that
+  // enters 8 cycles before it must still show 0.
+  localparam int BIST_DIAG_SETTLED = 320;
+  localparam int BIST_DIAG_EARLY = 8;
+
   // How a response is checked
   localparam int CHECK_EXACT = 0;
   localparam int CHECK_BIST_STATUS = 1;
   localparam int CHECK_BIST_CYCLES = 2;
   localparam int CHECK_BIST_FAIL = 3;
+  localparam int CHECK_BIST_DIAG = 4;
 
   // Outcomes, counted for coverage and the migration share
   localparam int OUT_MISS = 0;
@@ -98,9 +106,24 @@
   logic bist_cycles_known = 1'b0;
   logic [15:0] bist_cycles = 16'd0;
 
-  // Macros with a stuck cell in this run, as BIST_FAIL bits; a reset does not repair them
+  // Macros that fail in this run, as BIST_FAIL bits; a reset does not repair them
   logic [11:0] bist_faults = 12'd0;
 
+  // Stuck cells in the macros: macro 3b+m, row, bit and value, and the macro's read number from which the cell is
+  // stuck, counted from the last reset as the macro models count them. A fixed cell (from +sram_fault) stays.
+  localparam int STUCK_CELLS = 32;
+  int cell_count = 0;
+  int cell_macro [STUCK_CELLS];
+  int cell_row [STUCK_CELLS];
+  int cell_column [STUCK_CELLS];
+  logic cell_value [STUCK_CELLS];
+  int cell_from [STUCK_CELLS];
+  logic cell_fixed [STUCK_CELLS];
+
+  // BIST_DIAG of the last accepted start, and the cycles from the march's start to the failing read
+  logic [31:0] bist_diag = 32'd0;
+  int bist_diag_offset = 0;
+
   // Macro accesses expected since the last reset, macro 3b+m of bank b as in BIST_FAIL.
   // Rows are summed, so that an access to a wrong row shows too.
   localparam int MACROS = 12;
@@ -111,6 +134,9 @@
   int expected_read_rows [MACROS];
   int expected_write_rows [MACROS];
 
+  // Reads of each macro before the march of the last accepted start
+  int bist_base_reads [MACROS];
+
   // Requests that the stimulus must never send, with the reason
   int misuse_count = 0;
   string misuse_message = "";
@@ -126,7 +152,7 @@
     bist_faults = macros;
   endfunction
 
-  // BIST_STATUS once done: pass only when no macro has a stuck cell
+  // BIST_STATUS once done: pass only when no macro failed
   function automatic logic [31:0] bist_done_status();
     return bist_faults == 12'd0 ? 32'd6 : 32'd2;
   endfunction
@@ -136,6 +162,108 @@
     return macro % 3 == 2 ? SHARED_SETS : PRIVATE_SETS;
   endfunction
 
+  // March C- over backgrounds 0 to 3. Elements 1, 3 and 5 read the background and 2 and 4 its inverse, 3 and 4
+  // with descending rows. Bit i of row a holds 0, i[0] ^ a[0], i[0] or a[0].
+  function automatic logic march_expected(input int background, input int element, input int row, input int column);
+    logic data;
+    case (background)
+      0: data = 1'b0;
+      1: data = 1'(column ^ row);
+      2: data = 1'(column);
+      default: data = 1'(row);
+    endcase
+    return data ^ (element == 2 || element == 4);
+  endfunction
+
+  function automatic int march_step(input int element, input int row, input int rows);
+    return element == 3 || element == 4 ? rows - 1 - row : row;
+  endfunction
+
+  // Index of a march read among the reads of one macro; macro S is read only at rows 0 to 63
+  function automatic int march_read_index(input int macro, input int background, input int element, input int row);
+    int rows;
+    rows = macro_rows(macro);
+    return (5 * background + element - 1) * rows + march_step(element, row, rows);
+  endfunction
+
+  // Cycles from the march's first write to a read: w0 takes 256 cycles, r/w elements 512 and the final r0 256
+  function automatic int march_read_cycle(input int background, input int element, input int row);
+    int step;
+    step = march_step(element, row, PRIVATE_SETS);
+    if (element == 5)
+      return 2560 * background + 2304 + step;
+    return 2560 * background + 256 + 512 * (element - 1) + 2 * step;
+  endfunction
+
+  function automatic logic cell_fails(input int entry, input int background, input int element, input int row);
+    int macro;
+    macro = cell_macro[entry];
+    if (cell_row[entry] != row || row >= macro_rows(macro))
+      return 1'b0;
+    if (bist_base_reads[macro] + march_read_index(macro, background, element, row) < cell_from[entry])
+      return 1'b0;
+    return cell_value[entry] != march_expected(background, element, row, cell_column[entry]);
+  endfunction
+
+  // BIST_FAIL and BIST_DIAG of the run that has started, compare by compare in march order
+  function automatic void bist_predict();
+    int row;
+    int lowest;
+    bist_faults = 12'd0;
+    bist_diag = 32'd0;
+    bist_diag_offset = 0;
+    for (int background = 0; background < 4; background++)
+      for (int element = 1; element <= 5; element++)
+        for (int step = 0; step < PRIVATE_SETS; step++) begin
+          row = march_step(element, step, PRIVATE_SETS);
+          lowest = MACROS;
+          for (int entry = 0; entry < cell_count; entry++)
+            if (cell_fails(entry, background, element, row)) begin
+              bist_faults[cell_macro[entry]] = 1'b1;
+              if (cell_macro[entry] < lowest)
+                lowest = cell_macro[entry];
+            end
+          if (lowest < MACROS && !bist_diag[31]) begin
+            bist_diag = {1'b1, 11'd0, 4'(lowest), 2'd0, 2'(background), 1'b0, 3'(element), 8'(row)};
+            bist_diag_offset = march_read_cycle(background, element, row);
+          end
+        end
+  endfunction
+
+  // Cells armed while BIST runs must come before the march's first read, and bist_predict after them
+  function automatic void model_arm_stuck(input int macro, input int row, input int column, input logic value,
+                                          input int from, input logic fixed);
+    if (cell_count == STUCK_CELLS) begin
+      misuse("too many stuck cells");
+      return;
+    end
+    cell_macro[cell_count] = macro;
+    cell_row[cell_count] = row;
+    cell_column[cell_count] = column;
+    cell_value[cell_count] = value;
+    cell_from[cell_count] = from;
+    cell_fixed[cell_count] = fixed;
+    cell_count = cell_count + 1;
+  endfunction
+
+  function automatic void model_clear_stuck();
+    int kept;
+    kept = 0;
+    for (int entry = 0; entry < cell_count; entry++)
+      if (cell_fixed[entry]) begin
+        cell_macro[kept] = cell_macro[entry];
+        cell_row[kept] = cell_row[entry];
+        cell_column[kept] = cell_column[entry];
+        cell_value[kept] = cell_value[entry];
+        cell_from[kept] = cell_from[entry];
+        cell_fixed[kept] = 1'b1;
+        kept = kept + 1;
+      end
+    cell_count = kept;
+    if (bist_running)
+      bist_predict();
+  endfunction
+
   function automatic void expect_access(input int macro, input bit write, input int count, input int rows);
     if (write) begin
       expected_writes[macro] = expected_writes[macro] + count;
@@ -209,6 +337,8 @@
     bist_start_cycle = 0;
     bist_cycles_known = 1'b0;
     bist_cycles = 16'd0;
+    bist_diag = 32'd0;
+    bist_diag_offset = 0;
     for (int m = 0; m < MACROS; m++) begin
       expected_reads[m] = 0;
       expected_writes[m] = 0;
@@ -575,6 +705,9 @@
             bist_start_cycle = cycle;
             bist_cycles_known = 1'b0;
             clear_directory();
+            for (int m = 0; m < MACROS; m++)
+              bist_base_reads[m] = expected_reads[m];
+            bist_predict();
           end else if (cycle >= bist_start_cycle + BIST_SWEEP_END) begin
             misuse("BIST start write while BIST may have ended");
           end
@@ -617,6 +750,15 @@
           scratch = data;
         value = scratch;
       end
+      4'd8: begin
+        value = bist_diag;
+        if (bist_running && bist_diag[31]) begin
+          if (cycle + BIST_DIAG_EARLY <= bist_start_cycle + bist_diag_offset)
+            value = 32'd0;
+          else if (cycle < bist_start_cycle + bist_diag_offset + BIST_DIAG_SETTLED)
+            check = CHECK_BIST_DIAG;
+        end
+      end
       default: value = 32'd0;
     endcase
     response = pack_response(tag, 1'b0, ACT_CFG, index, 16'd0, {3'd0, value});
--- a/tb/bist_diag.svh
+++ b/tb/bist_diag.svh
@@ -0,0 +1,269 @@
+// BIST failure record: BIST runs over stuck cells armed in the macro models while the slice runs
+
+  localparam int DIAG_RUNS = 7;
+  localparam int DIAG_POLL = 250;
+
+  int diag_early_records = 0;
+
+  // Stuck cells that +sram_fault names, for the model
+  function automatic int macro_number(input string name);
+    string kinds [3];
+    kinds[0] = "p0";
+    kinds[1] = "p1";
+    kinds[2] = "s";
+    for (int b = 0; b < 4; b++)
+      for (int m = 0; m < 3; m++)
+        if (name == $sformatf("u_bank%0d.u_sram_%s", b, kinds[m]))
+          return 3 * b + m;
+    return -1;
+  endfunction
+
+  task automatic arm_named_cells(input string spec);
+    string fields [5];
+    int field;
+    int macro;
+    field = 0;
+    for (int f = 0; f < 5; f++)
+      fields[f] = "";
+    for (int i = 0; i <= spec.len(); i++) begin
+      if (i == spec.len() || spec.getc(i) == ",") begin
+        macro = macro_number(fields[0]);
+        if (macro < 0 || field < 3 || field > 4)
+          fatal({"+sram_fault entry not understood: ", fields[0]});
+        model_arm_stuck(macro, fields[1].atoi(), fields[2].atoi(), fields[3].atoi() == 1,
+                        field == 4 ? fields[4].atoi() : 0, 1'b1);
+        field = 0;
+        for (int f = 0; f < 5; f++)
+          fields[f] = "";
+      end else if (spec.getc(i) == ":") begin
+        field = field + 1;
+      end else if (field < 5) begin
+        fields[field] = {fields[field], string'(spec.getc(i))};
+      end
+    end
+  endtask
+
+  initial begin : named_cells
+    string spec;
+    if ($value$plusargs("sram_fault=%s", spec))
+      arm_named_cells(spec);
+  end
+
+  // A BIST_DIAG read during a run shows 0 or the record
+  task automatic check_diag_reply(input logic [12:0] tag);
+    if (rsp_flit[71:32] !== expected[tag][71:32] || (rsp_flit[31:0] !== 32'd0 && rsp_flit !== expected[tag]))
+      fail({"BIST_DIAG reply ", describe(rsp_flit), $sformatf(" during BIST, 0 or %08h expected",
+                                                             expected[tag][31:0])});
+    else if (rsp_flit[31:0] !== 32'd0)
+      diag_early_records = diag_early_records + 1;
+  endtask
+
+  // Arms a cell in its macro model and in the model. The cell is stuck from the given read of the macro in the
+  // march on, so it must be armed after the starting write has entered and before the march reads.
+  task automatic arm_cell(input int macro, input int row, input int column, input logic value, input int read);
+    if (!bist_running || cycle > bist_start_cycle + BIST_FIRST_COMPARE - 16)
+      fatal("testbench error: stuck cell armed outside the start of a BIST run");
+    macro_stuck_arm(macro, row, column, value, bist_base_reads[macro] + read);
+    model_arm_stuck(macro, row, column, value, bist_base_reads[macro] + read, 1'b0);
+  endtask
+
+  task automatic stick(input int macro, input int row, input int column, input logic value, input int read);
+    arm_cell(macro, row, column, value, read);
+    $display("  macro %0d row %0d bit %0d stuck at %0d from march read %0d", macro, row, column, value, read);
+  endtask
+
+  // A cell that appears at the given read of the march, stuck at the value that makes that read fail
+  task automatic stick_at(input int macro, input int row, input int column, input int background, input int element);
+    stick(macro, row, column, !march_expected(background, element, row, column),
+          march_read_index(macro, background, element, row));
+  endtask
+
+  // A sentinel sticks at the value that its read expects, so it fails only at a later read of its row. If its
+  // macro writes and compares a wrong background there, it fails at that read, ahead of the run's record. Each
+  // macro gets a pair, one in an even and one in an odd column.
+  task automatic sentinels(input logic [11:0] skip, input int background, input int element, input int first_row,
+                           input int row_step, input bit private_only);
+    int row;
+    int column;
+    for (int m = 0; m < MACROS; m++)
+      if (!skip[m] && !(private_only && m % 3 == 2)) begin
+        row = first_row + row_step * m;
+        for (int pair = 0; pair < 2; pair++) begin
+          column = (14 * m + 2 * background + pair) % 128;
+          arm_cell(m, row, column, march_expected(background, element, row, column),
+                   march_read_index(m, background, element, row));
+        end
+      end
+    $display("  sentinels for background %0d, element %0d in macros %03h", background, element,
+             ~skip & (private_only ? 12'h6DB : 12'hFFF));
+  endtask
+
+  task automatic unstick();
+    macro_stuck_clear();
+    model_clear_stuck();
+  endtask
+
+  task automatic arm_run(input int run);
+    case (run)
+      // The example of the specification, and a later failure of a lower-numbered macro
+      0: begin
+        stick(4, 37, 5, 1'b1, 0);
+        stick(0, 200, 64, 1'b0, 0);
+        sentinels(12'h011, 0, 1, 12, 2, 1'b0);
+      end
+
+      // Two macros fail in the same compare, and the lower number is recorded
+      1: begin
+        stick(9, 63, 127, 1'b0, 0);
+        stick(5, 63, 255, 1'b0, 0);
+        sentinels(12'h220, 0, 2, 20, 3, 1'b0);
+      end
+
+      // Descending rows: row 200 is compared just ahead of row 199, whose macro has the lower number. Macro S
+      // reads its rows after the record here, so its sentinels would come too late.
+      2: begin
+        stick_at(6, 200, 3, 1, 3);
+        stick_at(3, 199, 3, 1, 3);
+        sentinels(12'h048, 1, 3, 201, 4, 1'b1);
+      end
+
+      // The cell appears at the start of element 3, which reads the value that it sticks at
+      3: begin
+        stick(1, 64, 0, 1'b0, march_read_index(1, 2, 3, 255));
+        stick_at(11, 0, 255, 3, 1);
+        sentinels(12'h802, 2, 4, 65, 9, 1'b1);
+      end
+
+      // The last read of the march, and a cell that appears after the last read of its row
+      4: begin
+        stick_at(9, 255, 77, 3, 5);
+        stick(2, 10, 9, 1'b1, march_read_index(2, 3, 5, 10) + 1);
+        sentinels(12'h204, 3, 5, 12, 1, 1'b0);
+      end
+
+      5: stick(8, 0, 128, 1'b1, 0);
+      6: stick(10, 0, 127, 1'b0, 0);
+      default: fatal("testbench error: no such BIST run");
+    endcase
+  endtask
+
+  // Runs 5 and 6 are cut short by a reset once their record has settled
+  task automatic diag_run(input int run);
+    logic [12:0] tag;
+    logic [12:0] start_tag;
+    int start;
+    int times [$];
+    bit partial;
+
+    partial = run >= 5;
+    watchdog_cycles = cycle + WATCHDOG_CYCLES;
+    bist_done_cycle = -1;
+    bist_running_entry = -1;
+    bist_cycles_seen = -1;
+    diag_early_records = 0;
+
+    // Requests ahead of the start, whose reads count before the march
+    for (int i = 0; i < 3; i++)
+      tag = send(OP_RD, make_addr(run % 4, urand(256), 21'(random32())), random_core());
+    start_tag = cfg_write(REG_BIST_CTRL, 32'h1);
+    if (run == 0)
+      tag = cfg_write(REG_BIST_CTRL, 32'h1);
+    tag = cfg_read(REG_BIST_DIAG);
+    tag = cfg_read(REG_BIST_FAIL);
+    while (!tag_sent[start_tag])
+      tick(1);
+    start = sent_cycle[start_tag];
+    $display("BIST run %0d started in cycle %0d", run, start);
+    arm_run(run);
+    bist_predict();
+    if (run == 0 && bist_diag !== 32'h8004_0125)
+      fatal($sformatf("testbench error: the model records %08h for the example of the specification", bist_diag));
+    $display("  BIST_DIAG %08h expected, %0d cycles into the march, BIST_FAIL %03h", bist_diag, bist_diag_offset,
+             bist_faults);
+
+    // Reads on both sides of the record's window, and through the sweep of the run that records the last read
+    for (int at = DIAG_POLL; at < BIST_SWEEP_END - 256; at += DIAG_POLL)
+      times.push_back(at);
+    if (bist_diag[31])
+      times.push_back(bist_diag_offset - BIST_DIAG_EARLY - 4);
+    if (bist_diag[31] && bist_diag_offset + BIST_DIAG_SETTLED + 2 < BIST_SWEEP_END)
+      times.push_back(bist_diag_offset + BIST_DIAG_SETTLED + 2);
+    if (run == 0)
+      times.push_back(10300);
+    if (run == 4)
+      for (int at = BIST_SWEEP_END - 300; at < BIST_SWEEP_END - 4; at += 6)
+        times.push_back(at);
+    times.sort();
+
+    // Polls, with ignored starts in the march and in the sweep, one of them just after the last read
+    foreach (times[i]) begin
+      if (partial && times[i] > bist_diag_offset + BIST_DIAG_SETTLED + 2)
+        break;
+      wait_until(start + times[i]);
+      tag = cfg_read(REG_BIST_DIAG);
+      if (times[i] % 1000 == 0) begin
+        tag = cfg_read(REG_BIST_FAIL);
+        tag = cfg_read(REG_BIST_STATUS);
+      end
+      if ((run == 0 && (times[i] == 5000 || times[i] == 10300)) || (run == 4 && times[i] == BIST_SWEEP_END - 234))
+        tag = cfg_write(REG_BIST_CTRL, 32'h1);
+    end
+    if (run == 4 && diag_early_records == 0)
+      fail("the record of the last read did not arrive during the sweep");
+
+    // A reset clears the record in the middle of a run
+    if (partial) begin
+      wait_idle();
+      reset_slice(4);
+      unstick();
+      wait_credits(REQUEST_CREDITS);
+      tag = cfg_read(REG_BIST_DIAG);
+      tag = cfg_read(REG_BIST_STATUS);
+      tag = cfg_read(REG_BIST_FAIL);
+      tag = cfg_read(REG_BIST_CYCLES);
+      wait_idle();
+      return;
+    end
+
+    await_bist(start);
+    $display("  BIST_DIAG showed the record in %0d reads before done", diag_early_records);
+
+    // The record after done, a write that it ignores, and the reserved registers
+    tag = cfg_read(REG_BIST_DIAG);
+    tag = cfg_read(REG_BIST_FAIL);
+    tag = cfg_read(REG_BIST_STATUS);
+    tag = cfg_read(REG_BIST_CYCLES);
+    tag = cfg_write(REG_BIST_DIAG, random32());
+    tag = cfg_read(4'(9 + run));
+    tag = cfg_read(4'(15 - run));
+    wait_idle();
+    check_bist_cycles(start);
+
+    // The record holds through traffic once the cells are gone
+    unstick();
+    for (int i = 0; i < 8; i++)
+      tag = send(i % 3 == 0 ? OP_RDX : OP_RD, make_addr(i % 4, urand(256), 21'(random32())), random_core());
+    tag = cfg_read(REG_BIST_DIAG);
+    tag = cfg_read(REG_BIST_FAIL);
+    wait_idle();
+  endtask
+
+  task automatic bist_diag_runs();
+    logic [12:0] tag;
+
+    // The clean run before leaves no record
+    tag = cfg_read(REG_BIST_DIAG);
+    for (int run = 0; run < DIAG_RUNS; run++) begin
+      diag_run(run);
+
+      // A reset clears a final record too
+      if (run == 4) begin
+        reset_slice(4);
+        wait_credits(REQUEST_CREDITS);
+        tag = cfg_read(REG_BIST_DIAG);
+        tag = cfg_read(REG_BIST_FAIL);
+        tag = cfg_read(REG_BIST_STATUS);
+        wait_idle();
+      end
+    end
+  endtask
--- a/tb/dir_slice_tb.sv
+++ b/tb/dir_slice_tb.sv
@@ -36,6 +36,7 @@
   localparam logic [3:0] REG_PARITY_INJECT = 4'd5;
   localparam logic [3:0] REG_PARITY_STATUS = 4'd6;
   localparam logic [3:0] REG_SCRATCH = 4'd7;
+  localparam logic [3:0] REG_BIST_DIAG = 4'd8;
 
   // Ports
   logic clk = 1'b0;
@@ -73,6 +74,7 @@
   int cycle = 0;
   int errors = 0;
   bit finishing = 1'b0;
+  int watchdog_cycles = WATCHDOG_CYCLES;
 
   // Reset and the ports' judgement
   logic rst_level = 1'b0;
@@ -660,6 +662,7 @@
           fail({"BIST_FAIL reply ", describe(rsp_flit), $sformatf(" during BIST, only bits of %03h expected",
                                                                   bist_faults)});
       end
+      CHECK_BIST_DIAG: check_diag_reply(tag);
       CHECK_BIST_CYCLES: begin
         if (rsp_flit[71:32] !== expected[tag][71:32] || value[31:16] !== 16'd0)
           fail({"BIST_CYCLES reply ", describe(rsp_flit)});
@@ -802,7 +805,7 @@
       if (access_settled() && !access_failed)
         check_macro_access();
       ha_pulse_prev = ha_pulse_now;
-      if (cycle > WATCHDOG_CYCLES)
+      if (cycle > watchdog_cycles)
         fatal("watchdog: the run did not end");
     end
   end
@@ -1194,6 +1197,7 @@
     gen_mode = GEN_RANDOM;
     tick(300);
     gen_mode = GEN_OFF;
+    bist_diag_runs();
   endtask
 
   // BIST over macros with stuck cells, twice. No coherence request may reach the directory afterwards,
@@ -1223,9 +1227,11 @@
         wait_until(start + 500 * i);
         tag = cfg_read(REG_BIST_FAIL);
         tag = cfg_read(REG_BIST_STATUS);
+        tag = cfg_read(REG_BIST_DIAG);
       end
       await_bist(start);
 
+      tag = cfg_read(REG_BIST_DIAG);
       tag = cfg_read(REG_BIST_FAIL);
       tag = cfg_read(REG_BIST_STATUS);
       tag = cfg_read(REG_BIST_CYCLES);
@@ -1946,4 +1952,6 @@
     finish_run();
   end
 
+  `include "bist_diag.svh"
+
 endmodule
--- a/tb/macros/fakeram7_64x256.v
+++ b/tb/macros/fakeram7_64x256.v
@@ -32,6 +32,42 @@
     end
   endfunction
 
+  // Stuck cells that the testbench arms while it runs, entries 2s and 2s+1 for slot s. A cell is stuck from the
+  // macro's read number from on, counted as macro_reads counts them, from 0 at the testbench's last clear.
+  localparam int STUCK_ENTRIES = 2 * MACRO_SLOTS;
+
+  bit [STUCK_ENTRIES-1:0] stuck_armed = '0;
+  int stuck_row [STUCK_ENTRIES];
+  int stuck_column [STUCK_ENTRIES];
+  bit stuck_value [STUCK_ENTRIES];
+  int stuck_from [STUCK_ENTRIES];
+
+  function automatic void macro_stuck_arm(input int slot, input int row, input int column, input bit value,
+                                          input int from);
+    int entry;
+    if (slot < 0 || slot >= MACRO_SLOTS)
+      return;
+    entry = stuck_armed[2 * slot] ? 2 * slot + 1 : 2 * slot;
+    if (stuck_armed[entry])
+      $error("macro slot %0d holds two stuck cells already", slot);
+    stuck_armed[entry] = 1'b1;
+    stuck_row[entry] = row;
+    stuck_column[entry] = column;
+    stuck_value[entry] = value;
+    stuck_from[entry] = from;
+  endfunction
+
+  function automatic void macro_stuck_clear();
+    stuck_armed = '0;
+  endfunction
+
+  // Called after macro_access has counted the read
+  function automatic bit macro_stuck_now(input int entry, input int row);
+    if (entry < 0 || entry >= STUCK_ENTRIES)
+      return 1'b0;
+    return stuck_armed[entry] && stuck_row[entry] == row && macro_reads[entry / 2] > stuck_from[entry];
+  endfunction
+
 endpackage
 `endif
 
@@ -49,22 +85,26 @@
 
     reg [255:0] mem [0:63];
 
-    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[,...] when the parts of NAME appear in this instance's path.
-    // Separators and escapes of a flattened netlist are folded to dots, so that a name such as u_bank0.u_sram_p1
-    // also matches there.
+    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[:FROM][,...] when the parts of NAME appear in this
+    // instance's path. Separators and escapes of a flattened netlist are folded to dots, so that a name such as
+    // u_bank0.u_sram_p1 also matches there. With FROM the cell is stuck from the macro's read number FROM on, as
+    // macro_access_pkg counts reads, which needs a macro of the slice.
     reg         fault_on = 1'b0;
     reg [5:0]   fault_row = 6'd0;
     reg [255:0] fault_mask = 256'd0;
     reg         fault_value = 1'b0;
+    int         fault_from = 0;
 
     // Index in the access counts, taken from the path as the stuck cell names are
     int         slot = -1;
 
+    reg [255:0] word;
+
     initial begin
         string spec;
         string path;
         string item;
-        string fields [4];
+        string fields [5];
         int field;
         int start;
         bit mine;
@@ -74,7 +114,7 @@
         field = 0;
         start = 0;
         mine = 1'b0;
-        for (int i = 0; i < 4; i++)
+        for (int i = 0; i < 5; i++)
             fields[i] = "";
         item = $sformatf(".%m.");
         for (int i = 0; i < item.len(); i++)
@@ -94,25 +134,33 @@
                     item = spec.substr(start, i - 1);
                     start = i + 1;
                     field = 0;
-                    for (int f = 0; f < 4; f++)
+                    for (int f = 0; f < 5; f++)
                         fields[f] = "";
                     for (int c = 0; c < item.len(); c++) begin
                         if (item.getc(c) == ":")
                             field = field + 1;
-                        else if (field < 4)
+                        else if (field < 5)
                             fields[field] = {fields[field], string'(item.getc(c))};
                     end
                     mine = has_parts(path, fields[0]);
-                    if (field != 3 || fields[3].atoi() > 1)
-                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE", item);
+                    if ((field != 3 && field != 4) || fields[3].atoi() > 1)
+                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE[:FROM]", item);
                     else if (mine && (fields[1].atoi() > 63 || fields[2].atoi() > 255))
                         $error("sram_fault entry '%s' lies outside a 64x256 macro", item);
+                    else if (mine && fields[4].atoi() > 0 && slot < 0)
+                        $error("sram_fault entry '%s' has a FROM, but the reads of this macro are not counted", item);
                     else if (mine) begin
                         fault_on = 1'b1;
                         fault_row = 6'(fields[1].atoi());
                         fault_mask = 256'd1 << fields[2].atoi();
                         fault_value = fields[3].atoi() == 1;
-                        $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(), fault_value);
+                        fault_from = fields[4].atoi();
+                        if (field == 4)
+                            $display("%s row %0d bit %0d stuck at %0d from read %0d", fields[0], fault_row,
+                                     fields[2].atoi(), fault_value, fault_from);
+                        else
+                            $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(),
+                                     fault_value);
                     end
                 end
             end
@@ -150,10 +198,15 @@
             macro_access(slot, we_in, int'(addr_in));
             if (we_in)
                 mem[addr_in] <= wd_in;
-            else if (fault_on && addr_in == fault_row)
-                rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
-            else
-                rd_out <= mem[addr_in];
+            else begin
+                word = mem[addr_in];
+                if (fault_on && addr_in == fault_row && (fault_from == 0 || macro_reads[slot] > fault_from))
+                    word = fault_value ? (word | fault_mask) : (word & ~fault_mask);
+                for (int entry = 2 * slot; entry < 2 * slot + 2; entry++)
+                    if (macro_stuck_now(entry, int'(addr_in)))
+                        word[stuck_column[entry]] = stuck_value[entry];
+                rd_out <= word;
+            end
         end
     end
 
--- a/tb/macros/fakeram_256x128.v
+++ b/tb/macros/fakeram_256x128.v
@@ -32,6 +32,42 @@
     end
   endfunction
 
+  // Stuck cells that the testbench arms while it runs, entries 2s and 2s+1 for slot s. A cell is stuck from the
+  // macro's read number from on, counted as macro_reads counts them, from 0 at the testbench's last clear.
+  localparam int STUCK_ENTRIES = 2 * MACRO_SLOTS;
+
+  bit [STUCK_ENTRIES-1:0] stuck_armed = '0;
+  int stuck_row [STUCK_ENTRIES];
+  int stuck_column [STUCK_ENTRIES];
+  bit stuck_value [STUCK_ENTRIES];
+  int stuck_from [STUCK_ENTRIES];
+
+  function automatic void macro_stuck_arm(input int slot, input int row, input int column, input bit value,
+                                          input int from);
+    int entry;
+    if (slot < 0 || slot >= MACRO_SLOTS)
+      return;
+    entry = stuck_armed[2 * slot] ? 2 * slot + 1 : 2 * slot;
+    if (stuck_armed[entry])
+      $error("macro slot %0d holds two stuck cells already", slot);
+    stuck_armed[entry] = 1'b1;
+    stuck_row[entry] = row;
+    stuck_column[entry] = column;
+    stuck_value[entry] = value;
+    stuck_from[entry] = from;
+  endfunction
+
+  function automatic void macro_stuck_clear();
+    stuck_armed = '0;
+  endfunction
+
+  // Called after macro_access has counted the read
+  function automatic bit macro_stuck_now(input int entry, input int row);
+    if (entry < 0 || entry >= STUCK_ENTRIES)
+      return 1'b0;
+    return stuck_armed[entry] && stuck_row[entry] == row && macro_reads[entry / 2] > stuck_from[entry];
+  endfunction
+
 endpackage
 `endif
 
@@ -49,22 +85,26 @@
 
     reg [127:0] mem [0:255];
 
-    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[,...] when the parts of NAME appear in this instance's path.
-    // Separators and escapes of a flattened netlist are folded to dots, so that a name such as u_bank0.u_sram_p1
-    // also matches there.
+    // Stuck cell, armed by +sram_fault=NAME:ROW:BIT:VALUE[:FROM][,...] when the parts of NAME appear in this
+    // instance's path. Separators and escapes of a flattened netlist are folded to dots, so that a name such as
+    // u_bank0.u_sram_p1 also matches there. With FROM the cell is stuck from the macro's read number FROM on, as
+    // macro_access_pkg counts reads, which needs a macro of the slice.
     reg         fault_on = 1'b0;
     reg [7:0]   fault_row = 8'd0;
     reg [127:0] fault_mask = 128'd0;
     reg         fault_value = 1'b0;
+    int         fault_from = 0;
 
     // Index in the access counts, taken from the path as the stuck cell names are
     int         slot = -1;
 
+    reg [127:0] word;
+
     initial begin
         string spec;
         string path;
         string item;
-        string fields [4];
+        string fields [5];
         int field;
         int start;
         bit mine;
@@ -74,7 +114,7 @@
         field = 0;
         start = 0;
         mine = 1'b0;
-        for (int i = 0; i < 4; i++)
+        for (int i = 0; i < 5; i++)
             fields[i] = "";
         item = $sformatf(".%m.");
         for (int i = 0; i < item.len(); i++)
@@ -95,25 +135,33 @@
                     item = spec.substr(start, i - 1);
                     start = i + 1;
                     field = 0;
-                    for (int f = 0; f < 4; f++)
+                    for (int f = 0; f < 5; f++)
                         fields[f] = "";
                     for (int c = 0; c < item.len(); c++) begin
                         if (item.getc(c) == ":")
                             field = field + 1;
-                        else if (field < 4)
+                        else if (field < 5)
                             fields[field] = {fields[field], string'(item.getc(c))};
                     end
                     mine = has_parts(path, fields[0]);
-                    if (field != 3 || fields[3].atoi() > 1)
-                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE", item);
+                    if ((field != 3 && field != 4) || fields[3].atoi() > 1)
+                        $error("sram_fault entry '%s' is not NAME:ROW:BIT:VALUE[:FROM]", item);
                     else if (mine && (fields[1].atoi() > 255 || fields[2].atoi() > 127))
                         $error("sram_fault entry '%s' lies outside a 256x128 macro", item);
+                    else if (mine && fields[4].atoi() > 0 && slot < 0)
+                        $error("sram_fault entry '%s' has a FROM, but the reads of this macro are not counted", item);
                     else if (mine) begin
                         fault_on = 1'b1;
                         fault_row = 8'(fields[1].atoi());
                         fault_mask = 128'd1 << fields[2].atoi();
                         fault_value = fields[3].atoi() == 1;
-                        $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(), fault_value);
+                        fault_from = fields[4].atoi();
+                        if (field == 4)
+                            $display("%s row %0d bit %0d stuck at %0d from read %0d", fields[0], fault_row,
+                                     fields[2].atoi(), fault_value, fault_from);
+                        else
+                            $display("%s row %0d bit %0d stuck at %0d", fields[0], fault_row, fields[2].atoi(),
+                                     fault_value);
                     end
                 end
             end
@@ -151,10 +199,15 @@
             macro_access(slot, we_in, int'(addr_in));
             if (we_in)
                 mem[addr_in] <= wd_in;
-            else if (fault_on && addr_in == fault_row)
-                rd_out <= fault_value ? (mem[addr_in] | fault_mask) : (mem[addr_in] & ~fault_mask);
-            else
-                rd_out <= mem[addr_in];
+            else begin
+                word = mem[addr_in];
+                if (fault_on && addr_in == fault_row && (fault_from == 0 || macro_reads[slot] > fault_from))
+                    word = fault_value ? (word | fault_mask) : (word & ~fault_mask);
+                for (int entry = 2 * slot; entry < 2 * slot + 2; entry++)
+                    if (macro_stuck_now(entry, int'(addr_in)))
+                        word[stuck_column[entry]] = stuck_value[entry];
+                rd_out <= word;
+            end
         end
     end
 
