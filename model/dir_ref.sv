// Reference model of the directory slice, as seen at its ports
`timescale 1ns/1ps
package dir_ref_pkg;

  localparam int BANKS = 4;
  localparam int PRIVATE_SETS = 256;
  localparam int PRIVATE_WAYS = 8;
  localparam int SHARED_SETS = 64;
  localparam int SHARED_WAYS = 4;

  localparam logic [3:0] OP_RD = 4'h1;
  localparam logic [3:0] OP_RDX = 4'h2;
  localparam logic [3:0] OP_EVICT = 4'h3;
  localparam logic [3:0] OP_CFG = 4'hF;

  localparam logic [2:0] ACT_CFG = 3'd0;
  localparam logic [2:0] ACT_GRANT_E = 3'd1;
  localparam logic [2:0] ACT_TRANSFER = 3'd2;
  localparam logic [2:0] ACT_DEMOTE = 3'd3;
  localparam logic [2:0] ACT_GRANT_S = 3'd4;
  localparam logic [2:0] ACT_PROMOTE = 3'd5;
  localparam logic [2:0] ACT_EVICT_ACK = 3'd6;
  localparam logic [2:0] ACT_REJECT = 3'd7;

  localparam logic [3:0] REASON_BUSY = 4'd0;
  localparam logic [3:0] REASON_OPCODE = 4'd1;
  localparam logic [3:0] REASON_PARITY = 4'd2;

  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;

  // BIST schedule counted from the entry of the starting write. No compare can fail before the w0 element has
  // written every row, so BIST_FAIL reads 0 until then.
  localparam int BIST_FIRST_COMPARE = 256;
  localparam int BIST_SWEEP_END = 10496;
  localparam int BIST_DONE_LATEST = 10520;

  // A failing read takes place 0 to 16 cycles after its place in the march schedule, counted from the starting
  // write, and its result reaches BIST_DIAG within the 256 cycles of the sweep. We allow 48 cycles more for a
  // drain, so a read of BIST_DIAG that enters 320 cycles after the scheduled read must show the record. One that
  // enters 8 cycles before it must still show 0.
  localparam int BIST_DIAG_SETTLED = 320;
  localparam int BIST_DIAG_EARLY = 8;

  // How a response is checked
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_BIST_STATUS = 1;
  localparam int CHECK_BIST_CYCLES = 2;
  localparam int CHECK_BIST_FAIL = 3;
  localparam int CHECK_BIST_DIAG = 4;

  // Outcomes, counted for coverage and the migration share
  localparam int OUT_MISS = 0;
  localparam int OUT_MISS_VICTIM = 1;
  localparam int OUT_HIT = 2;
  localparam int OUT_PROMOTE = 3;
  localparam int OUT_PROMOTE_VICTIM = 4;
  localparam int OUT_ADD_SHARER = 5;
  localparam int OUT_TRANSFER = 6;
  localparam int OUT_DEMOTE_RDX = 7;
  localparam int OUT_DEMOTE_RDX_VICTIM = 8;
  localparam int OUT_EVICT_PRIVATE = 9;
  localparam int OUT_DEMOTE_EVICT = 10;
  localparam int OUT_DEMOTE_EVICT_VICTIM = 11;
  localparam int OUT_EVICT_SHARER = 12;
  localparam int OUT_EVICT_NONE = 13;
  localparam int OUT_REJECT_PARITY = 14;
  localparam int OUT_REJECT_BUSY = 15;
  localparam int OUT_REJECT_OPCODE = 16;
  localparam int OUT_CFG = 17;
  localparam int OUTCOMES = 18;

  // Parity state of a row group
  localparam logic [1:0] PARITY_GOOD = 2'd0;
  localparam logic [1:0] PARITY_BAD = 2'd1;
  localparam logic [1:0] PARITY_UNKNOWN = 2'd2;

  // Line states reported to the stimulus
  localparam int LINE_UNTRACKED = 0;
  localparam int LINE_PRIVATE = 1;
  localparam int LINE_SHARED = 2;

  // Private tier
  logic [24:0] private_tag [BANKS*PRIVATE_SETS*PRIVATE_WAYS];
  logic private_valid [BANKS*PRIVATE_SETS*PRIVATE_WAYS];
  logic private_nru [BANKS*PRIVATE_SETS*PRIVATE_WAYS];
  logic [3:0] private_owner [BANKS*PRIVATE_SETS*PRIVATE_WAYS];
  logic [1:0] private_parity [BANKS*PRIVATE_SETS];

  // Shared tier
  logic [26:0] shared_tag [BANKS*SHARED_SETS*SHARED_WAYS];
  logic shared_valid [BANKS*SHARED_SETS*SHARED_WAYS];
  logic shared_nru [BANKS*SHARED_SETS*SHARED_WAYS];
  logic [15:0] shared_sharers [BANKS*SHARED_SETS*SHARED_WAYS];
  logic [1:0] shared_parity [BANKS*SHARED_SETS];

  // Configuration registers
  logic [31:0] scratch = 32'd0;
  logic [3:0] parity_inject = 4'd0;
  logic [3:0] parity_banks = 4'd0;
  logic [7:0] parity_count = 8'd0;

  // BIST state
  logic bist_started = 1'b0;
  logic bist_running = 1'b0;
  int bist_start_cycle = 0;
  logic bist_cycles_known = 1'b0;
  logic [15:0] bist_cycles = 16'd0;

  // Macros that fail in this run, as BIST_FAIL bits; a reset does not repair them
  logic [11:0] bist_faults = 12'd0;

  // Stuck cells in the macros: macro 3b+m, row, bit and value, and the macro's read number from which the cell is
  // stuck, counted from the last reset as the macro models count them. A fixed cell (from +sram_fault) stays.
  localparam int STUCK_CELLS = 32;
  int cell_count = 0;
  int cell_macro [STUCK_CELLS];
  int cell_row [STUCK_CELLS];
  int cell_column [STUCK_CELLS];
  logic cell_value [STUCK_CELLS];
  int cell_from [STUCK_CELLS];
  logic cell_fixed [STUCK_CELLS];

  // BIST_DIAG of the last accepted start, and the cycles from the march's start to the failing read
  logic [31:0] bist_diag = 32'd0;
  int bist_diag_offset = 0;

  // Macro accesses expected since the last reset, macro 3b+m of bank b as in BIST_FAIL.
  // Rows are summed, so that an access to a wrong row shows too.
  localparam int MACROS = 12;
  localparam int MARCH_PASSES = 20;

  int expected_reads [MACROS];
  int expected_writes [MACROS];
  int expected_read_rows [MACROS];
  int expected_write_rows [MACROS];

  // Reads of each macro before the march of the last accepted start
  int bist_base_reads [MACROS];

  // Requests that the stimulus must never send, with the reason
  int misuse_count = 0;
  string misuse_message = "";

  int outcome_count [OUTCOMES];

  function automatic void misuse(input string message);
    misuse_count = misuse_count + 1;
    misuse_message = message;
  endfunction

  function automatic void model_set_bist_faults(input logic [11:0] macros);
    bist_faults = macros;
  endfunction

  // BIST_STATUS once done: pass only when no macro failed
  function automatic logic [31:0] bist_done_status();
    return bist_faults == 12'd0 ? 32'd6 : 32'd2;
  endfunction

  // Macro accesses
  function automatic int macro_rows(input int macro);
    return macro % 3 == 2 ? SHARED_SETS : PRIVATE_SETS;
  endfunction

  // March C- over backgrounds 0 to 3. Elements 1, 3 and 5 read the background and 2 and 4 its inverse, 3 and 4
  // with descending rows. Bit i of row a holds 0, i[0] ^ a[0], i[0] or a[0].
  function automatic logic march_expected(input int background, input int element, input int row, input int column);
    logic data;
    case (background)
      0: data = 1'b0;
      1: data = 1'(column ^ row);
      2: data = 1'(column);
      default: data = 1'(row);
    endcase
    return data ^ (element == 2 || element == 4);
  endfunction

  function automatic int march_step(input int element, input int row, input int rows);
    return element == 3 || element == 4 ? rows - 1 - row : row;
  endfunction

  // Index of a march read among the reads of one macro; macro S is read only at rows 0 to 63
  function automatic int march_read_index(input int macro, input int background, input int element, input int row);
    int rows;
    rows = macro_rows(macro);
    return (5 * background + element - 1) * rows + march_step(element, row, rows);
  endfunction

  // Cycles from the march's first write to a read: w0 takes 256 cycles, r/w elements 512 and the final r0 256
  function automatic int march_read_cycle(input int background, input int element, input int row);
    int step;
    step = march_step(element, row, PRIVATE_SETS);
    if (element == 5)
      return 2560 * background + 2304 + step;
    return 2560 * background + 256 + 512 * (element - 1) + 2 * step;
  endfunction

  function automatic logic cell_fails(input int entry, input int background, input int element, input int row);
    int macro;
    macro = cell_macro[entry];
    if (cell_row[entry] != row || row >= macro_rows(macro))
      return 1'b0;
    if (bist_base_reads[macro] + march_read_index(macro, background, element, row) < cell_from[entry])
      return 1'b0;
    return cell_value[entry] != march_expected(background, element, row, cell_column[entry]);
  endfunction

  // BIST_FAIL and BIST_DIAG of the run that has started, compare by compare in march order
  function automatic void bist_predict();
    int row;
    int lowest;
    bist_faults = 12'd0;
    bist_diag = 32'd0;
    bist_diag_offset = 0;
    for (int background = 0; background < 4; background++)
      for (int element = 1; element <= 5; element++)
        for (int step = 0; step < PRIVATE_SETS; step++) begin
          row = march_step(element, step, PRIVATE_SETS);
          lowest = MACROS;
          for (int entry = 0; entry < cell_count; entry++)
            if (cell_fails(entry, background, element, row)) begin
              bist_faults[cell_macro[entry]] = 1'b1;
              if (cell_macro[entry] < lowest)
                lowest = cell_macro[entry];
            end
          if (lowest < MACROS && !bist_diag[31]) begin
            bist_diag = {1'b1, 11'd0, 4'(lowest), 2'd0, 2'(background), 1'b0, 3'(element), 8'(row)};
            bist_diag_offset = march_read_cycle(background, element, row);
          end
        end
  endfunction

  // Cells armed while BIST runs must come before the march's first read, and bist_predict after them
  function automatic void model_arm_stuck(input int macro, input int row, input int column, input logic value,
                                          input int from, input logic fixed);
    if (cell_count == STUCK_CELLS) begin
      misuse("too many stuck cells");
      return;
    end
    cell_macro[cell_count] = macro;
    cell_row[cell_count] = row;
    cell_column[cell_count] = column;
    cell_value[cell_count] = value;
    cell_from[cell_count] = from;
    cell_fixed[cell_count] = fixed;
    cell_count = cell_count + 1;
  endfunction

  function automatic void model_clear_stuck();
    int kept;
    kept = 0;
    for (int entry = 0; entry < cell_count; entry++)
      if (cell_fixed[entry]) begin
        cell_macro[kept] = cell_macro[entry];
        cell_row[kept] = cell_row[entry];
        cell_column[kept] = cell_column[entry];
        cell_value[kept] = cell_value[entry];
        cell_from[kept] = cell_from[entry];
        cell_fixed[kept] = 1'b1;
        kept = kept + 1;
      end
    cell_count = kept;
    if (bist_running)
      bist_predict();
  endfunction

  function automatic void expect_access(input int macro, input bit write, input int count, input int rows);
    if (write) begin
      expected_writes[macro] = expected_writes[macro] + count;
      expected_write_rows[macro] = expected_write_rows[macro] + rows;
    end else begin
      expected_reads[macro] = expected_reads[macro] + count;
      expected_read_rows[macro] = expected_read_rows[macro] + rows;
    end
  endfunction

  // One write of zeros into every row of every macro
  function automatic void expect_sweep();
    int rows;
    for (int m = 0; m < MACROS; m++) begin
      rows = macro_rows(m);
      expect_access(m, 1'b1, rows, rows * (rows - 1) / 2);
    end
  endfunction

  // March C- reads and writes every row five times for each of the four backgrounds, and the sweep follows
  function automatic void expect_bist();
    int rows;
    for (int m = 0; m < MACROS; m++) begin
      rows = macro_rows(m);
      expect_access(m, 1'b0, MARCH_PASSES * rows, MARCH_PASSES * rows * (rows - 1) / 2);
      expect_access(m, 1'b1, MARCH_PASSES * rows, MARCH_PASSES * rows * (rows - 1) / 2);
    end
    expect_sweep();
  endfunction

  // A request reads its rows in the three macros of its bank, and writes them back unless it is rejected
  function automatic void expect_request(input logic [34:0] addr, input bit write);
    int bank;
    int row;
    bank = bank_of(addr);
    for (int m = 0; m < 3; m++) begin
      row = m == 2 ? int'(addr[11:6]) : int'(addr[13:6]);
      expect_access(3 * bank + m, 1'b0, 1, row);
      if (write)
        expect_access(3 * bank + m, 1'b1, 1, row);
    end
  endfunction

  function automatic void clear_directory();
    for (int i = 0; i < BANKS*PRIVATE_SETS*PRIVATE_WAYS; i++) begin
      private_tag[i] = 25'd0;
      private_valid[i] = 1'b0;
      private_nru[i] = 1'b0;
      private_owner[i] = 4'd0;
    end
    for (int i = 0; i < BANKS*SHARED_SETS*SHARED_WAYS; i++) begin
      shared_tag[i] = 27'd0;
      shared_valid[i] = 1'b0;
      shared_nru[i] = 1'b0;
      shared_sharers[i] = 16'd0;
    end
    for (int i = 0; i < BANKS*PRIVATE_SETS; i++)
      private_parity[i] = PARITY_GOOD;
    for (int i = 0; i < BANKS*SHARED_SETS; i++)
      shared_parity[i] = PARITY_GOOD;
  endfunction

  function automatic void model_reset();
    clear_directory();
    scratch = 32'd0;
    parity_inject = 4'd0;
    parity_banks = 4'd0;
    parity_count = 8'd0;
    bist_started = 1'b0;
    bist_running = 1'b0;
    bist_start_cycle = 0;
    bist_cycles_known = 1'b0;
    bist_cycles = 16'd0;
    bist_diag = 32'd0;
    bist_diag_offset = 0;
    for (int m = 0; m < MACROS; m++) begin
      expected_reads[m] = 0;
      expected_writes[m] = 0;
      expected_read_rows[m] = 0;
      expected_write_rows[m] = 0;
    end
    expect_sweep();
  endfunction

  function automatic void model_clear_counts();
    for (int i = 0; i < OUTCOMES; i++)
      outcome_count[i] = 0;
    misuse_count = 0;
    misuse_message = "";
  endfunction

  function automatic int popcount16(input logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count = count + int'(value[i]);
    return count;
  endfunction

  // Address fields
  function automatic int bank_of(input logic [34:0] addr);
    return int'(addr[5:4]);
  endfunction

  function automatic int private_row(input logic [34:0] addr);
    return int'(addr[5:4]) * PRIVATE_SETS + int'(addr[13:6]);
  endfunction

  function automatic int shared_row(input logic [34:0] addr);
    return int'(addr[5:4]) * SHARED_SETS + int'(addr[11:6]);
  endfunction

  function automatic logic [24:0] private_tag_of(input logic [34:0] addr);
    return {addr[34:14], addr[3:0]};
  endfunction

  function automatic logic [26:0] shared_tag_of(input logic [34:0] addr);
    return {addr[34:12], addr[3:0]};
  endfunction

  function automatic logic [34:0] private_line(input int row, input logic [24:0] tag);
    logic [7:0] set;
    logic [1:0] bank;
    set = 8'(row % PRIVATE_SETS);
    bank = 2'(row / PRIVATE_SETS);
    return {tag[24:4], set, bank, tag[3:0]};
  endfunction

  function automatic logic [34:0] shared_line(input int row, input logic [26:0] tag);
    logic [5:0] set;
    logic [1:0] bank;
    set = 6'(row % SHARED_SETS);
    bank = 2'(row / SHARED_SETS);
    return {tag[26:4], set, bank, tag[3:0]};
  endfunction

  // Way choice and NRU
  function automatic void private_touch(input int row, input int way);
    int base;
    logic all_set;
    base = row * PRIVATE_WAYS;
    private_nru[base + way] = 1'b1;
    all_set = 1'b1;
    for (int w = 0; w < PRIVATE_WAYS; w++)
      if (w != way && private_valid[base + w] && !private_nru[base + w])
        all_set = 1'b0;
    if (all_set)
      for (int w = 0; w < PRIVATE_WAYS; w++)
        if (w != way)
          private_nru[base + w] = 1'b0;
  endfunction

  function automatic void shared_touch(input int row, input int way);
    int base;
    logic all_set;
    base = row * SHARED_WAYS;
    shared_nru[base + way] = 1'b1;
    all_set = 1'b1;
    for (int w = 0; w < SHARED_WAYS; w++)
      if (w != way && shared_valid[base + w] && !shared_nru[base + w])
        all_set = 1'b0;
    if (all_set)
      for (int w = 0; w < SHARED_WAYS; w++)
        if (w != way)
          shared_nru[base + w] = 1'b0;
  endfunction

  function automatic int choose_way(input int ways, input logic [7:0] valid, input logic [7:0] nru);
    for (int w = 0; w < ways; w++)
      if (!valid[w])
        return w;
    for (int w = 0; w < ways; w++)
      if (!nru[w])
        return w;
    return 0;
  endfunction

  function automatic void private_free(input int row, input int way);
    int index;
    index = row * PRIVATE_WAYS + way;
    private_tag[index] = 25'd0;
    private_valid[index] = 1'b0;
    private_nru[index] = 1'b0;
    private_owner[index] = 4'd0;
  endfunction

  function automatic void shared_free(input int row, input int way);
    int index;
    index = row * SHARED_WAYS + way;
    shared_tag[index] = 27'd0;
    shared_valid[index] = 1'b0;
    shared_nru[index] = 1'b0;
    shared_sharers[index] = 16'd0;
  endfunction

  task automatic private_allocate(input int row, input logic [24:0] tag, input logic [3:0] owner,
                                           output logic victim, output logic [34:0] victim_addr,
                                           output logic [3:0] victim_owner);
    logic [7:0] valid;
    logic [7:0] nru;
    int base;
    int way;
    base = row * PRIVATE_WAYS;
    for (int w = 0; w < PRIVATE_WAYS; w++) begin
      valid[w] = private_valid[base + w];
      nru[w] = private_nru[base + w];
    end
    way = choose_way(PRIVATE_WAYS, valid, nru);
    victim = private_valid[base + way];
    victim_addr = victim ? private_line(row, private_tag[base + way]) : 35'd0;
    victim_owner = victim ? private_owner[base + way] : 4'd0;
    private_tag[base + way] = tag;
    private_valid[base + way] = 1'b1;
    private_nru[base + way] = 1'b0;
    private_owner[base + way] = owner;
    private_touch(row, way);
  endtask

  task automatic shared_allocate(input int row, input logic [26:0] tag, input logic [15:0] sharers,
                                          output logic victim, output logic [34:0] victim_addr,
                                          output logic [15:0] victim_sharers);
    logic [7:0] valid;
    logic [7:0] nru;
    int base;
    int way;
    base = row * SHARED_WAYS;
    valid = 8'd0;
    nru = 8'd0;
    for (int w = 0; w < SHARED_WAYS; w++) begin
      valid[w] = shared_valid[base + w];
      nru[w] = shared_nru[base + w];
    end
    way = choose_way(SHARED_WAYS, valid, nru);
    victim = shared_valid[base + way];
    victim_addr = victim ? shared_line(row, shared_tag[base + way]) : 35'd0;
    victim_sharers = victim ? shared_sharers[base + way] : 16'd0;
    shared_tag[base + way] = tag;
    shared_valid[base + way] = 1'b1;
    shared_nru[base + way] = 1'b0;
    shared_sharers[base + way] = sharers;
    shared_touch(row, way);
  endtask

  // Row images, to see which rows a request changed
  function automatic logic [255:0] private_image(input int row);
    logic [255:0] image;
    int base;
    base = row * PRIVATE_WAYS;
    for (int w = 0; w < PRIVATE_WAYS; w++)
      image[32*w +: 32] = {private_tag[base + w], private_valid[base + w], private_nru[base + w],
                           private_owner[base + w], 1'b0};
    return image;
  endfunction

  function automatic logic [255:0] shared_image(input int row);
    logic [255:0] image;
    int base;
    base = row * SHARED_WAYS;
    for (int w = 0; w < SHARED_WAYS; w++)
      image[64*w +: 64] = {18'd0, shared_tag[base + w], shared_valid[base + w], shared_nru[base + w],
                           shared_sharers[base + w], 1'b0};
    return image;
  endfunction

  // Injected parity marks the rows that the request wrote. A row that the
  // request left unchanged may or may not have been rewritten, so its state
  // becomes unknown and the stimulus must not probe it before the next reset.
  function automatic logic [1:0] injected_state(input logic [1:0] parity_state, input logic changed);
    if (parity_state == PARITY_BAD || changed)
      return PARITY_BAD;
    return PARITY_UNKNOWN;
  endfunction

  function automatic logic [71:0] pack_response(input logic [12:0] tag, input logic victim, input logic [2:0] action,
                                                input logic [3:0] rcore, input logic [15:0] snoop,
                                                input logic [34:0] vaddr);
    return {tag, victim, action, rcore, snoop, vaddr};
  endfunction

  task automatic coherence_request(input logic [3:0] opcode, input logic [34:0] addr, input logic [3:0] core,
                                            input logic [12:0] tag, output logic [71:0] response,
                                            output int outcome);
    int bank;
    int prow;
    int srow;
    logic [24:0] ptag;
    logic [26:0] stag;
    int private_way;
    int shared_way;
    logic [3:0] owner;
    logic [15:0] sharers;
    logic victim;
    logic [34:0] victim_addr;
    logic [3:0] victim_owner;
    logic [15:0] victim_sharers;
    logic [255:0] private_before;
    logic [255:0] shared_before;
    logic [3:0] other;

    bank = bank_of(addr);
    prow = private_row(addr);
    srow = shared_row(addr);
    ptag = private_tag_of(addr);
    stag = shared_tag_of(addr);
    response = pack_response(tag, 1'b0, ACT_EVICT_ACK, 4'd0, 16'd0, 35'd0);
    victim = 1'b0;
    victim_addr = 35'd0;
    victim_owner = 4'd0;
    victim_sharers = 16'd0;

    // Parity errors in either tier
    expect_request(addr, private_parity[prow] != PARITY_BAD && shared_parity[srow] != PARITY_BAD);
    if (private_parity[prow] == PARITY_BAD || shared_parity[srow] == PARITY_BAD) begin
      parity_banks[bank] = 1'b1;
      if (parity_count != 8'd255)
        parity_count = parity_count + 8'd1;
      if (parity_inject[bank]) begin
        if (private_parity[prow] != PARITY_BAD)
          private_parity[prow] = PARITY_UNKNOWN;
        if (shared_parity[srow] != PARITY_BAD)
          shared_parity[srow] = PARITY_UNKNOWN;
      end
      response = pack_response(tag, 1'b0, ACT_REJECT, REASON_PARITY, 16'd0, 35'd0);
      outcome = OUT_REJECT_PARITY;
      return;
    end
    if (private_parity[prow] == PARITY_UNKNOWN || shared_parity[srow] == PARITY_UNKNOWN)
      misuse($sformatf("request to bank %0d private set %0d whose parity is undetermined", bank, addr[13:6]));

    private_before = private_image(prow);
    shared_before = shared_image(srow);

    // Lookup in both tiers
    private_way = -1;
    shared_way = -1;
    for (int w = 0; w < PRIVATE_WAYS; w++)
      if (private_valid[prow*PRIVATE_WAYS + w] && private_tag[prow*PRIVATE_WAYS + w] == ptag)
        private_way = w;
    for (int w = 0; w < SHARED_WAYS; w++)
      if (shared_valid[srow*SHARED_WAYS + w] && shared_tag[srow*SHARED_WAYS + w] == stag)
        shared_way = w;
    if (private_way >= 0 && shared_way >= 0)
      misuse("model holds a line in both tiers");
    owner = private_way >= 0 ? private_owner[prow*PRIVATE_WAYS + private_way] : 4'd0;
    sharers = shared_way >= 0 ? shared_sharers[srow*SHARED_WAYS + shared_way] : 16'd0;

    case (opcode)
      OP_RD: begin
        if (private_way >= 0 && owner == core) begin
          private_touch(prow, private_way);
          response = pack_response(tag, 1'b0, ACT_GRANT_E, 4'd0, 16'd0, 35'd0);
          outcome = OUT_HIT;
        end else if (private_way >= 0) begin
          private_free(prow, private_way);
          shared_allocate(srow, stag, (16'd1 << owner) | (16'd1 << core), victim, victim_addr, victim_sharers);
          response = pack_response(tag, victim, ACT_PROMOTE, owner, victim_sharers, victim_addr);
          outcome = victim ? OUT_PROMOTE_VICTIM : OUT_PROMOTE;
        end else if (shared_way >= 0) begin
          shared_sharers[srow*SHARED_WAYS + shared_way] = sharers | (16'd1 << core);
          shared_touch(srow, shared_way);
          response = pack_response(tag, 1'b0, ACT_GRANT_S, 4'd0, 16'd0, 35'd0);
          outcome = OUT_ADD_SHARER;
        end else begin
          private_allocate(prow, ptag, core, victim, victim_addr, victim_owner);
          response = pack_response(tag, victim, ACT_GRANT_E, victim_owner, 16'd0, victim_addr);
          outcome = victim ? OUT_MISS_VICTIM : OUT_MISS;
        end
      end

      OP_RDX: begin
        if (private_way >= 0 && owner == core) begin
          private_touch(prow, private_way);
          response = pack_response(tag, 1'b0, ACT_GRANT_E, 4'd0, 16'd0, 35'd0);
          outcome = OUT_HIT;
        end else if (private_way >= 0) begin
          private_owner[prow*PRIVATE_WAYS + private_way] = core;
          private_touch(prow, private_way);
          response = pack_response(tag, 1'b0, ACT_TRANSFER, owner, 16'd0, 35'd0);
          outcome = OUT_TRANSFER;
        end else if (shared_way >= 0) begin
          shared_free(srow, shared_way);
          private_allocate(prow, ptag, core, victim, victim_addr, victim_owner);
          response = pack_response(tag, victim, ACT_DEMOTE, victim_owner, sharers & ~(16'd1 << core), victim_addr);
          outcome = victim ? OUT_DEMOTE_RDX_VICTIM : OUT_DEMOTE_RDX;
        end else begin
          private_allocate(prow, ptag, core, victim, victim_addr, victim_owner);
          response = pack_response(tag, victim, ACT_GRANT_E, victim_owner, 16'd0, victim_addr);
          outcome = victim ? OUT_MISS_VICTIM : OUT_MISS;
        end
      end

      default: begin
        if (private_way >= 0 && owner == core) begin
          private_free(prow, private_way);
          outcome = OUT_EVICT_PRIVATE;
        end else if (shared_way >= 0 && sharers[core] && popcount16(sharers) == 2) begin
          other = 4'd0;
          for (int c = 0; c < 16; c++)
            if (sharers[c] && c != int'(core))
              other = 4'(c);
          shared_free(srow, shared_way);
          private_allocate(prow, ptag, other, victim, victim_addr, victim_owner);
          response = pack_response(tag, victim, ACT_EVICT_ACK, victim_owner, 16'd0, victim_addr);
          outcome = victim ? OUT_DEMOTE_EVICT_VICTIM : OUT_DEMOTE_EVICT;
        end else if (shared_way >= 0 && sharers[core]) begin
          // Dropping a sharer is not a touch: NRU bits stay as they are
          shared_sharers[srow*SHARED_WAYS + shared_way] = sharers & ~(16'd1 << core);
          outcome = OUT_EVICT_SHARER;
        end else begin
          outcome = OUT_EVICT_NONE;
        end
      end
    endcase

    // Parity injection
    if (parity_inject[bank]) begin
      private_parity[prow] = injected_state(private_parity[prow], private_image(prow) != private_before);
      shared_parity[srow] = injected_state(shared_parity[srow], shared_image(srow) != shared_before);
    end
  endtask

  task automatic config_request(input logic [34:0] addr, input logic [3:0] index, input logic [12:0] tag,
                                         input int cycle, output logic [71:0] response, output int check);
    logic write;
    logic [31:0] data;
    logic [31:0] value;

    write = addr[34];
    data = addr[31:0];
    value = 32'd0;
    check = CHECK_EXACT;
    case (index)
      4'd0: value = ID_VALUE;
      4'd1: begin
        if (write && data[0]) begin
          if (!bist_running) begin
            bist_started = 1'b1;
            bist_running = 1'b1;
            bist_start_cycle = cycle;
            bist_cycles_known = 1'b0;
            clear_directory();
            for (int m = 0; m < MACROS; m++)
              bist_base_reads[m] = expected_reads[m];
            bist_predict();
          end else if (cycle >= bist_start_cycle + BIST_SWEEP_END) begin
            misuse("BIST start write while BIST may have ended");
          end
        end
      end
      4'd2: begin
        if (bist_running && cycle >= bist_start_cycle + BIST_SWEEP_END)
          check = CHECK_BIST_STATUS;
        else if (bist_running)
          value = 32'd1;
        else if (bist_started)
          value = bist_done_status();
      end
      4'd3: begin
        if (bist_running && cycle >= bist_start_cycle + BIST_FIRST_COMPARE)
          check = CHECK_BIST_FAIL;
        else if (bist_started && !bist_running)
          value = {20'd0, bist_faults};
      end
      4'd4: begin
        if (bist_running || (bist_started && !bist_cycles_known))
          check = CHECK_BIST_CYCLES;
        else
          value = {16'd0, bist_cycles};
      end
      4'd5: begin
        if (write)
          parity_inject = data[3:0];
        value = {28'd0, parity_inject};
      end
      4'd6: begin
        if (write) begin
          parity_banks = 4'd0;
          parity_count = 8'd0;
        end
        value = {16'd0, parity_count, 4'd0, parity_banks};
      end
      4'd7: begin
        if (write)
          scratch = data;
        value = scratch;
      end
      4'd8: begin
        value = bist_diag;
        if (bist_running && bist_diag[31]) begin
          if (cycle + BIST_DIAG_EARLY <= bist_start_cycle + bist_diag_offset)
            value = 32'd0;
          else if (cycle < bist_start_cycle + bist_diag_offset + BIST_DIAG_SETTLED)
            check = CHECK_BIST_DIAG;
        end
      end
      default: value = 32'd0;
    endcase
    response = pack_response(tag, 1'b0, ACT_CFG, index, 16'd0, {3'd0, value});
  endtask

  // One request as it enters on the west port, in entry order
  task automatic model_request(input logic [55:0] flit, input int cycle, output logic [71:0] response,
                                        output int check, output int outcome);
    logic [3:0] opcode;
    logic [34:0] addr;
    logic [3:0] core;
    logic [12:0] tag;

    opcode = flit[55:52];
    addr = flit[51:17];
    core = flit[16:13];
    tag = flit[12:0];
    check = CHECK_EXACT;
    if (opcode == OP_CFG) begin
      config_request(addr, core, tag, cycle, response, check);
      outcome = OUT_CFG;
    end else if (opcode == OP_RD || opcode == OP_RDX || opcode == OP_EVICT) begin
      if (bist_running) begin
        if (cycle >= bist_start_cycle + BIST_SWEEP_END)
          misuse("coherence request while BIST may have ended");
        response = pack_response(tag, 1'b0, ACT_REJECT, REASON_BUSY, 16'd0, 35'd0);
        outcome = OUT_REJECT_BUSY;
      end else begin
        coherence_request(opcode, addr, core, tag, response, outcome);
      end
    end else begin
      response = pack_response(tag, 1'b0, ACT_REJECT, REASON_OPCODE, 16'd0, 35'd0);
      outcome = OUT_REJECT_OPCODE;
    end
    outcome_count[outcome] = outcome_count[outcome] + 1;
  endtask

  // The stimulus has seen BIST done in a status reply
  function automatic void model_bist_done();
    if (bist_running)
      expect_bist();
    bist_running = 1'b0;
  endfunction

  function automatic void model_set_bist_cycles(input logic [15:0] value);
    bist_cycles = value;
    bist_cycles_known = 1'b1;
  endfunction

  task automatic model_line_state(input logic [34:0] addr, output int state, output logic [3:0] owner,
                                           output logic [15:0] sharers);
    int prow;
    int srow;
    state = LINE_UNTRACKED;
    owner = 4'd0;
    sharers = 16'd0;
    prow = private_row(addr);
    srow = shared_row(addr);
    for (int w = 0; w < PRIVATE_WAYS; w++)
      if (private_valid[prow*PRIVATE_WAYS + w] && private_tag[prow*PRIVATE_WAYS + w] == private_tag_of(addr)) begin
        state = LINE_PRIVATE;
        owner = private_owner[prow*PRIVATE_WAYS + w];
      end
    for (int w = 0; w < SHARED_WAYS; w++)
      if (shared_valid[srow*SHARED_WAYS + w] && shared_tag[srow*SHARED_WAYS + w] == shared_tag_of(addr)) begin
        state = LINE_SHARED;
        sharers = shared_sharers[srow*SHARED_WAYS + w];
      end
  endtask

  function automatic logic [1:0] model_parity_state(input logic [34:0] addr);
    logic [1:0] state;
    state = private_parity[private_row(addr)];
    if (shared_parity[shared_row(addr)] == PARITY_BAD)
      state = PARITY_BAD;
    else if (state == PARITY_GOOD)
      state = shared_parity[shared_row(addr)];
    return state;
  endfunction

endpackage
