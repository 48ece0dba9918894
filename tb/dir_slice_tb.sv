// Self-checking top-level testbench of dir_slice
`timescale 1ns/1ps
`include "gate_loads.svh"

module dir_slice_tb;
  import dir_ref_pkg::*;
  import macro_access_pkg::*;
  import gate_loads_pkg::*;

  localparam int REQUEST_CREDITS = 8;
  localparam int RESPONSE_CREDITS = 16;
  localparam int RESET_SWEEP = 256;
  localparam int LATENCY_NOMINAL = 9;
  localparam int LATENCY_LIMIT = 11;
  localparam int CFG_LATENCY = 4;
  localparam int BIST_LIMIT = 12000;
  localparam int TAGS = 8192;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int MAX_ERRORS = 20;

  localparam int HA_PROMPT = 0;
  localparam int HA_HOLD = 1;
  localparam int HA_RANDOM = 2;

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_ONE_BANK = 2;
  localparam int GEN_TWO_BANKS = 3;
  localparam int GEN_RANDOM = 4;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_BIST_CTRL = 4'd1;
  localparam logic [3:0] REG_BIST_STATUS = 4'd2;
  localparam logic [3:0] REG_BIST_FAIL = 4'd3;
  localparam logic [3:0] REG_BIST_CYCLES = 4'd4;
  localparam logic [3:0] REG_PARITY_INJECT = 4'd5;
  localparam logic [3:0] REG_PARITY_STATUS = 4'd6;
  localparam logic [3:0] REG_SCRATCH = 4'd7;
  localparam logic [3:0] REG_BIST_DIAG = 4'd8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [55:0] req_flit = 56'd0;
  logic rsp_credit = 1'b0;
  wire req_credit;
  wire rsp_valid;
  wire [71:0] rsp_flit;
  wire [35:0] scan_out;

  dir_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // Run options
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [3:0] slice_id = 4'd0;

  // Run state
  int cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;
  int watchdog_cycles = WATCHDOG_CYCLES;

  // Reset and the ports' judgement
  logic rst_level = 1'b0;
  bit reset_seen = 1'b0;
  bit garbage_enable = 1'b0;
  int fall_cycle = 0;
  int rise_cycle = 0;
  int judge_from = 0;
  int resets = 0;

  // Mesh stop
  logic [55:0] send_queue [$];
  int credits = 0;
  int credit_pulses = 0;
  int first_credit_cycle = -1;
  int last_credit_cycle = -1;
  int sent_total = 0;
  int sent_since_reset = 0;

  // The one flit that a run may send without a credit, which the slice must drop
  bit drop_armed = 1'b0;
  logic [55:0] drop_flit = 56'd0;
  int drop_cycle = -1;

  // Home agent
  int ha_mode = HA_PROMPT;
  int ha_percent = 100;
  bit ha_grant = 1'b0;
  int ha_grant_cycle = -1;
  int ha_occupancy = 0;
  int ha_pulses = 0;
  bit ha_pulse_now = 1'b0;
  bit ha_pulse_prev = 1'b0;
  int rsp_received = 0;
  int last_rsp_cycle = 0;

  // Scoreboard, indexed by tag
  bit tag_busy [TAGS];
  bit tag_sent [TAGS];
  logic [55:0] sent_flit [TAGS];
  logic [71:0] expected [TAGS];
  int check_kind [TAGS];
  int sent_cycle [TAGS];
  int seen_cycle [TAGS];
  logic [71:0] seen_flit [TAGS];
  int tag_set [TAGS];
  int tag_order [TAGS];
  logic [12:0] next_tag = 13'd0;
  int outstanding = 0;

  // Same-set order and busy sets
  int set_busy [256];
  int set_sent_order [256];
  int set_done_order [256];

  // The spine's replies and rejects still to leave, in entry order
  logic [12:0] spine_queue [$];
  int spine_ordered = 0;

  // The last response to leave, and runs of spine responses
  bit departed_spine = 1'b0;
  int departed_cycle = -1;
  logic [71:0] departed_flit = 72'd0;
  int spine_run = 0;
  int spine_run_longest = 0;

  // Bank responses held back behind full lanes
  bit backlog_tag [TAGS];
  int backlog_left = 0;

  // Macro accesses, counted from the bank's reset on and compared whenever nothing is in flight
  bit access_counting = 1'b0;
  bit access_failed = 1'b0;
  int access_checks = 0;

  // The east output register between responses
  logic [71:0] last_rsp_flit = 72'd0;

  // Latency and BIST observations
  int max_latency = 0;
  int max_cfg_latency = 0;
  int bist_done_cycle = -1;
  int bist_running_entry = -1;
  int bist_cycles_seen = -1;
  string fault_spec = "";
  logic [11:0] fault_bits = 12'd0;
  bit faulty_private_row [4][256];
  bit faulty_shared_row [4][64];

  // Stimulus generator
  int gen_mode = GEN_OFF;
  int gen_offer_percent = 100;
  int gen_unknown_percent = 0;
  int gen_cfg_percent = 0;
  int gen_bank_a = 0;
  int gen_bank_b = 1;
  int gen_bank_a_percent = 0;
  bit gen_toggle = 1'b0;
  logic [34:0] pool [256];
  int pool_size [4];
  logic [3:0] core_list [16];
  int core_count = 16;
  int unknown_next = 0;

  // Measurement window
  bit window_open = 1'b0;
  int window_sent = 0;
  int window_coherence = 0;
  int window_migrations = 0;

  // Random numbers
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int urand(input int range);
    return int'(random32() % 32'(range));
  endfunction

  // Reporting
  task automatic end_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      end_run();
    end
  endtask

  task automatic fatal(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
    end_run();
  endtask

  function automatic string describe(input logic [71:0] flit);
    return $sformatf("tag %0d victim %0d action %0d rcore %0d snoop %04h vaddr %09h", flit[71:59], flit[58],
                     flit[57:55], flit[54:51], flit[50:35], flit[34:0]);
  endfunction

  function automatic string describe_request(input logic [55:0] flit);
    return $sformatf("op %0h addr %09h core %0d tag %0d", flit[55:52], flit[51:17], flit[16:13], flit[12:0]);
  endfunction

  // Configuration replies and busy or unknown-opcode rejects, which the spine forms without a bank
  function automatic bit spine_response(input logic [71:0] flit);
    return flit[57:55] == ACT_CFG ||
           (flit[57:55] == ACT_REJECT && (flit[54:51] == REASON_BUSY || flit[54:51] == REASON_OPCODE));
  endfunction

  // Scoreboard housekeeping
  task automatic clear_scoreboard();
    for (int i = 0; i < TAGS; i++) begin
      tag_busy[i] = 1'b0;
      tag_sent[i] = 1'b0;
      sent_flit[i] = 56'd0;
      expected[i] = 72'd0;
      check_kind[i] = CHECK_EXACT;
      sent_cycle[i] = 0;
      seen_cycle[i] = -1;
      seen_flit[i] = 72'd0;
      tag_set[i] = -1;
      tag_order[i] = 0;
      backlog_tag[i] = 1'b0;
    end
    for (int i = 0; i < 256; i++) begin
      set_busy[i] = 0;
      set_sent_order[i] = 0;
      set_done_order[i] = 0;
    end
    outstanding = 0;
    send_queue.delete();
    spine_queue.delete();
    spine_run = 0;
    backlog_left = 0;
  endtask

  // A reset of the slice also resets the mesh stop, the home agent and the model
  task automatic on_reset_fall();
    fall_cycle = cycle;
    judge_from = cycle + 4;
    rise_cycle = cycle + 1000000;
    reset_seen = 1'b1;
    resets = resets + 1;
    clear_scoreboard();
    credits = 0;
    credit_pulses = 0;
    first_credit_cycle = -1;
    sent_since_reset = 0;
    rsp_received = 0;
    ha_occupancy = 0;
    ha_pulses = 0;
    ha_pulse_prev = 1'b0;
    ha_grant = 1'b0;
    gen_mode = GEN_OFF;
    access_counting = 1'b0;
    model_reset();
  endtask

  // Request flits
  function automatic logic [55:0] make_flit(input logic [3:0] opcode, input logic [34:0] addr, input logic [3:0] core,
                                            input logic [12:0] tag);
    return {opcode, addr, core, tag};
  endfunction

  function automatic logic [34:0] make_addr(input int bank, input int set, input logic [20:0] high);
    return {high, 8'(set), 2'(bank), slice_id};
  endfunction

  function automatic logic [12:0] alloc_tag();
    logic [12:0] tag;
    int tries;
    tries = 0;
    while (tag_busy[next_tag] && tries < TAGS) begin
      next_tag = next_tag + 13'd1;
      tries = tries + 1;
    end
    tag = next_tag;
    next_tag = next_tag + 13'd1;
    tag_busy[tag] = 1'b1;
    outstanding = outstanding + 1;
    return tag;
  endfunction

  function automatic logic [12:0] send(input logic [3:0] opcode, input logic [34:0] addr, input logic [3:0] core);
    logic [12:0] tag;
    tag = alloc_tag();
    send_queue.push_back(make_flit(opcode, addr, core, tag));
    return tag;
  endfunction

  function automatic logic [12:0] cfg_read(input logic [3:0] index);
    return send(OP_CFG, {3'b000, random32()}, index);
  endfunction

  function automatic logic [12:0] cfg_write(input logic [3:0] index, input logic [31:0] data);
    return send(OP_CFG, {3'b100, data}, index);
  endfunction

  // Stimulus choices
  function automatic logic [3:0] unknown_opcode(input int index);
    return index == 0 ? 4'h0 : 4'(index + 3);
  endfunction

  function automatic logic [3:0] random_core();
    return core_list[urand(core_count)];
  endfunction

  function automatic logic [3:0] other_core(input logic [3:0] core);
    logic [3:0] choice;
    choice = random_core();
    while (choice == core)
      choice = random_core();
    return choice;
  endfunction

  function automatic logic [3:0] random_sharer(input logic [15:0] sharers);
    logic [3:0] choice;
    choice = 4'(urand(16));
    while (!sharers[choice])
      choice = choice + 4'd1;
    return choice;
  endfunction

  function automatic logic [3:0] random_outsider(input logic [15:0] sharers);
    logic [3:0] choice;
    for (int i = 0; i < 32; i++) begin
      choice = random_core();
      if (!sharers[choice])
        return choice;
    end
    return random_core();
  endfunction

  // Most requests of the throughput runs move a line between the tiers
  task automatic migration_op(input logic [34:0] addr, output logic [3:0] opcode, output logic [3:0] core);
    int state;
    logic [3:0] owner;
    logic [15:0] sharers;
    int choice;
    model_line_state(addr, state, owner, sharers);
    choice = urand(100);
    if (state == LINE_UNTRACKED) begin
      opcode = choice < 70 ? OP_RD : OP_RDX;
      core = random_core();
    end else if (state == LINE_PRIVATE) begin
      opcode = choice < 85 ? OP_RD : (choice < 95 ? OP_RDX : OP_EVICT);
      core = opcode == OP_EVICT ? owner : other_core(owner);
    end else if (choice < 10) begin
      opcode = OP_RD;
      core = random_outsider(sharers);
    end else if (popcount16(sharers) == 2 && choice < 55) begin
      opcode = OP_EVICT;
      core = random_sharer(sharers);
    end else begin
      opcode = OP_RDX;
      core = random_core();
    end
  endtask

  task automatic random_op(input logic [34:0] addr, output logic [3:0] opcode, output logic [3:0] core);
    int state;
    logic [3:0] owner;
    logic [15:0] sharers;
    int choice;
    model_line_state(addr, state, owner, sharers);
    choice = urand(100);
    core = random_core();
    if (choice < 45) begin
      opcode = OP_RD;
    end else if (choice < 65) begin
      opcode = OP_RDX;
    end else begin
      opcode = OP_EVICT;
      if (state == LINE_PRIVATE && urand(100) < 70)
        core = owner;
      else if (state == LINE_SHARED && urand(100) < 70)
        core = random_sharer(sharers);
    end
  endtask

  // A pool line of the bank whose set has nothing in flight, or -1
  function automatic int free_line(input int bank);
    int start;
    int index;
    logic [34:0] addr;
    if (pool_size[bank] == 0)
      return -1;
    start = urand(pool_size[bank]);
    for (int i = 0; i < pool_size[bank]; i++) begin
      index = bank * 64 + (start + i) % pool_size[bank];
      addr = pool[index];
      if (set_busy[bank * 64 + int'(addr[11:6])] == 0)
        return index;
    end
    return -1;
  endfunction

  task automatic migration_request(input int bank, output logic [55:0] flit, output bit ok);
    int index;
    logic [3:0] opcode;
    logic [3:0] core;
    index = free_line(bank);
    for (int b = 1; b < 4 && index < 0 && gen_mode == GEN_WORKLOAD; b++)
      index = free_line((bank + b) % 4);
    ok = index >= 0;
    flit = 56'd0;
    if (ok) begin
      migration_op(pool[index], opcode, core);
      flit = make_flit(opcode, pool[index], core, alloc_tag());
    end
  endtask

  task automatic generate_flit(output logic [55:0] flit, output bit ok);
    int bank;
    int index;
    logic [3:0] opcode;
    logic [3:0] core;
    ok = 1'b0;
    flit = 56'd0;
    if (urand(100) >= gen_offer_percent)
      return;
    case (gen_mode)
      GEN_WORKLOAD: migration_request(urand(4), flit, ok);
      GEN_ONE_BANK: migration_request(gen_bank_a, flit, ok);
      GEN_TWO_BANKS: begin
        gen_toggle = !gen_toggle;
        migration_request(gen_toggle ? gen_bank_a : gen_bank_b, flit, ok);
      end
      GEN_RANDOM: begin
        ok = 1'b1;
        if (urand(100) < gen_unknown_percent) begin
          unknown_next = (unknown_next + 1) % 12;
          flit = make_flit(unknown_opcode(unknown_next), 35'({random32(), random32()}), 4'(urand(16)), alloc_tag());
        end else if (urand(100) < gen_cfg_percent) begin
          flit = make_flit(OP_CFG, {3'b000, random32()}, urand(2) == 0 ? REG_SCRATCH : REG_ID, alloc_tag());
        end else begin
          if (urand(100) < gen_bank_a_percent)
            bank = gen_bank_a;
          else
            bank = urand(4);
          if (pool_size[bank] == 0)
            bank = gen_bank_a;
          index = bank * 64 + urand(pool_size[bank]);
          random_op(pool[index], opcode, core);
          flit = make_flit(opcode, pool[index], core, alloc_tag());
        end
      end
      default: ok = 1'b0;
    endcase
  endtask

  // Pools of lines
  task automatic clear_pools();
    for (int i = 0; i < 256; i++)
      pool[i] = 35'd0;
    for (int b = 0; b < 4; b++)
      pool_size[b] = 0;
  endtask

  // One line in each of 32 shared sets of every bank, so that no line ever parks or evicts
  task automatic build_spread_pool();
    clear_pools();
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 32; i++)
        pool[b * 64 + i] = make_addr(b, urand(4) * 64 + 2 * i + urand(2), 21'(random32()));
      pool_size[b] = 32;
    end
  endtask

  // A shared set that holds a stuck cell in any of the private sets that the pool takes from it
  function automatic bit faulty_set(input int bank, input int set, input int private_sets);
    bit faulty;
    faulty = faulty_shared_row[bank][set];
    for (int p = 0; p < private_sets; p++)
      faulty = faulty || faulty_private_row[bank][(p % 4) * 64 + set];
    return faulty;
  endfunction

  // Lines that collide: per bank, a few shared sets, a few private sets in each, a few tags in each
  task automatic build_collision_pool(input int bank_mask, input int shared_sets, input int private_sets,
                                      input int tags);
    int set;
    int count;
    clear_pools();
    for (int b = 0; b < 4; b++) begin
      if (bank_mask[b]) begin
        count = 0;
        for (int s = 0; s < shared_sets; s++) begin
          set = urand(64);
          while (faulty_set(b, set, private_sets))
            set = urand(64);
          for (int p = 0; p < private_sets; p++)
            for (int t = 0; t < tags && count < 64; t++) begin
              pool[b * 64 + count] = make_addr(b, ((set / 64 + p) % 4) * 64 + set % 64, 21'(random32()));
              count = count + 1;
            end
        end
        pool_size[b] = count;
      end
    end
  endtask

  task automatic use_cores(input int count);
    int swap;
    logic [3:0] temp;
    for (int i = 0; i < 16; i++)
      core_list[i] = 4'(i);
    for (int i = 15; i > 0; i--) begin
      swap = urand(i + 1);
      temp = core_list[i];
      core_list[i] = core_list[swap];
      core_list[swap] = temp;
    end
    core_count = count;
  endtask

  // West port, one flit in this cycle
  task automatic send_flit_now(input logic [55:0] flit);
    logic [71:0] response;
    int kind;
    int outcome;
    logic [12:0] tag;
    int set;
    tag = flit[12:0];
    if (credits <= 0)
      fatal("testbench error: request flit without a request credit");
    if (!tag_busy[tag] || tag_sent[tag])
      fatal($sformatf("testbench sent tag %0d twice", tag));
    model_request(flit, cycle, response, kind, outcome);
    if (misuse_count != 0)
      fatal({"testbench error: ", misuse_message});
    req_valid = 1'b1;
    req_flit = flit;
    credits = credits - 1;
    sent_total = sent_total + 1;
    sent_since_reset = sent_since_reset + 1;
    tag_sent[tag] = 1'b1;
    sent_flit[tag] = flit;
    expected[tag] = response;
    check_kind[tag] = kind;
    sent_cycle[tag] = cycle;
    seen_cycle[tag] = -1;
    tag_set[tag] = -1;
    if (spine_response(response))
      spine_queue.push_back(tag);
    if (flit[55:52] == OP_RD || flit[55:52] == OP_RDX || flit[55:52] == OP_EVICT) begin
      set = shared_row(flit[51:17]);
      set_busy[set] = set_busy[set] + 1;
      if (outcome != OUT_REJECT_BUSY) begin
        tag_set[tag] = set;
        tag_order[tag] = set_sent_order[set];
        set_sent_order[set] = set_sent_order[set] + 1;
      end
    end
    if (window_open) begin
      window_sent = window_sent + 1;
      if (outcome <= OUT_REJECT_PARITY)
        window_coherence = window_coherence + 1;
      if (outcome == OUT_PROMOTE || outcome == OUT_PROMOTE_VICTIM || outcome == OUT_DEMOTE_RDX ||
          outcome == OUT_DEMOTE_RDX_VICTIM || outcome == OUT_DEMOTE_EVICT || outcome == OUT_DEMOTE_EVICT_VICTIM)
        window_migrations = window_migrations + 1;
    end
  endtask

  // Inputs of this cycle
  task automatic drive_inputs();
    logic [55:0] flit;
    bit ok;
    bit pulse;

    req_valid = 1'b0;
    req_flit = 56'({random32(), random32()});
    rsp_credit = 1'b0;
    ha_pulse_now = 1'b0;

    if (rst_level == 1'b0 && (rst_n == 1'b1 || !reset_seen))
      on_reset_fall();
    if (rst_level == 1'b1 && rst_n == 1'b0)
      rise_cycle = cycle;
    rst_n = rst_level;

    // Reset and its pipeline ignore both inputs, which we exercise here
    if (!reset_seen || rst_level == 1'b0 || cycle <= rise_cycle + 1) begin
      if (garbage_enable && reset_seen) begin
        req_valid = random32() % 2 == 0;
        rsp_credit = random32() % 2 == 0;
      end
      return;
    end

    if (drop_armed) begin
      if (credits != 0)
        fatal("testbench error: the flit to be dropped was armed while the mesh stop holds a credit");
      req_valid = 1'b1;
      req_flit = drop_flit;
      drop_armed = 1'b0;
      drop_cycle = cycle;
      sent_total = sent_total + 1;
    end else if (credits > 0) begin
      if (send_queue.size() > 0) begin
        flit = send_queue.pop_front();
        send_flit_now(flit);
      end else if (gen_mode != GEN_OFF) begin
        generate_flit(flit, ok);
        if (ok)
          send_flit_now(flit);
      end
    end

    pulse = 1'b0;
    if (ha_grant) begin
      if (ha_occupancy == 0)
        fatal("testbench error: credit grant with an empty response buffer");
      pulse = 1'b1;
      ha_grant = 1'b0;
      ha_grant_cycle = cycle;
    end else if (ha_occupancy > 0) begin
      if (ha_mode == HA_PROMPT)
        pulse = 1'b1;
      else if (ha_mode == HA_RANDOM)
        pulse = urand(100) < ha_percent;
    end
    if (pulse) begin
      rsp_credit = 1'b1;
      ha_occupancy = ha_occupancy - 1;
      ha_pulses = ha_pulses + 1;
      ha_pulse_now = 1'b1;
    end
  endtask

  // One response
  task automatic check_response();
    logic [12:0] tag;
    logic [12:0] head;
    int latency;
    logic [31:0] value;
    int set;
    int place;

    tag = rsp_flit[71:59];
    if (drop_cycle >= 0 && tag == drop_flit[12:0] && !tag_sent[tag]) begin
      fail({"response to the flit that was sent without a credit into a full buffer: ", describe(rsp_flit)});
      return;
    end
    if (!tag_sent[tag]) begin
      fail({"response with no request outstanding: ", describe(rsp_flit)});
      return;
    end
    latency = cycle - sent_cycle[tag];
    value = rsp_flit[31:0];
    case (check_kind[tag])
      CHECK_BIST_STATUS: begin
        if (rsp_flit[71:32] !== expected[tag][71:32] || (value !== 32'd1 && value !== bist_done_status()))
          fail({"BIST_STATUS reply ", describe(rsp_flit), $sformatf(", 1 or %0d expected", bist_done_status())});
        else if (value == bist_done_status() && bist_done_cycle < 0) begin
          bist_done_cycle = cycle;
          model_bist_done();
        end
      end
      CHECK_BIST_FAIL: begin
        if (rsp_flit[71:32] !== expected[tag][71:32] || (value & ~{20'd0, bist_faults}) != 32'd0)
          fail({"BIST_FAIL reply ", describe(rsp_flit), $sformatf(" during BIST, only bits of %03h expected",
                                                                  bist_faults)});
      end
      CHECK_BIST_DIAG: check_diag_reply(tag);
      CHECK_BIST_CYCLES: begin
        if (rsp_flit[71:32] !== expected[tag][71:32] || value[31:16] !== 16'd0)
          fail({"BIST_CYCLES reply ", describe(rsp_flit)});
        else if (bist_cycles_seen < 0 && bist_done_cycle >= 0)
          bist_cycles_seen = int'(value);
      end
      default: begin
        if (rsp_flit !== expected[tag])
          fail($sformatf("response to %s sent in cycle %0d\n  expected %s\n  seen     %s",
                         describe_request(sent_flit[tag]), sent_cycle[tag], describe(expected[tag]),
                         describe(rsp_flit)));
      end
    endcase

    // Configuration replies and the spine's rejects leave in entry order
    if (spine_response(expected[tag])) begin
      head = spine_queue.size() > 0 ? spine_queue[0] : tag;
      if (head != tag)
        fail({$sformatf("%s entered in cycle %0d and left in cycle %0d, ", describe_request(sent_flit[tag]),
                        sent_cycle[tag], cycle),
              $sformatf("ahead of %s, which entered in cycle %0d", describe_request(sent_flit[head]),
                        sent_cycle[head])});
      place = 0;
      while (place < spine_queue.size() && spine_queue[place] != tag)
        place = place + 1;
      if (place < spine_queue.size())
        spine_queue.delete(place);
      spine_ordered = spine_ordered + 1;
      spine_run = spine_run + 1;
      if (spine_run > spine_run_longest)
        spine_run_longest = spine_run;
    end else begin
      spine_run = 0;
    end
    departed_spine = spine_response(expected[tag]);
    departed_cycle = cycle;
    departed_flit = rsp_flit;
    if (backlog_tag[tag]) begin
      backlog_tag[tag] = 1'b0;
      backlog_left = backlog_left - 1;
    end

    // Same-set order within a bank
    set = tag_set[tag];
    if (set >= 0) begin
      if (tag_order[tag] != set_done_order[set])
        fail($sformatf("response to %s leaves out of order in its set", describe_request(sent_flit[tag])));
      set_done_order[set] = set_done_order[set] + 1;
    end
    if (sent_flit[tag][55:52] == OP_RD || sent_flit[tag][55:52] == OP_RDX || sent_flit[tag][55:52] == OP_EVICT) begin
      set = shared_row(sent_flit[tag][51:17]);
      set_busy[set] = set_busy[set] - 1;
    end

    if (expected[tag][57:55] != ACT_CFG && expected[tag][57:55] != ACT_REJECT && latency > max_latency)
      max_latency = latency;
    if (expected[tag][57:55] == ACT_CFG && latency > max_cfg_latency)
      max_cfg_latency = latency;

    if (expected[tag][57:51] == {ACT_CFG, REG_BIST_STATUS} && value === 32'd1 && sent_cycle[tag] > bist_running_entry)
      bist_running_entry = sent_cycle[tag];

    seen_cycle[tag] = cycle;
    seen_flit[tag] = rsp_flit;
    tag_sent[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    outstanding = outstanding - 1;
  endtask

  // Outputs of this cycle
  task automatic sample_outputs();
    int usable;
    logic [71:0] previous_flit;
    previous_flit = last_rsp_flit;
    last_rsp_flit = rsp_flit;
    if (!reset_seen || cycle < judge_from)
      return;

    // The spine's reset stage clears the output register until three cycles after rst_n rises
    if (rsp_valid === 1'b0 && rsp_flit !== previous_flit && !(rsp_flit === 72'd0 && cycle <= rise_cycle + 3))
      fail({"rsp_flit changed while rsp_valid was low, from ", describe(previous_flit), " to ",
            describe(rsp_flit)});

    if (req_credit !== 1'b0 && req_credit !== 1'b1)
      fail("req_credit is unknown");
    if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1)
      fail("rsp_valid is unknown");

    if (req_credit === 1'b1) begin
      if (rst_level == 1'b0)
        fail("req_credit pulse during reset");
      else if (cycle < rise_cycle + RESET_SWEEP)
        fail($sformatf("req_credit pulse %0d cycles after reset, before the reset sweep could end", cycle - rise_cycle));
      credits = credits + 1;
      credit_pulses = credit_pulses + 1;
      last_credit_cycle = cycle;
      if (credit_pulses == 1)
        first_credit_cycle = cycle;
      if (credit_pulses == REQUEST_CREDITS && sent_since_reset == 0 &&
          cycle != first_credit_cycle + REQUEST_CREDITS - 1)
        fail($sformatf("the %0d request credits after reset took %0d cycles", REQUEST_CREDITS,
                       cycle - first_credit_cycle + 1));
      if (credits > REQUEST_CREDITS)
        fail($sformatf("the mesh stop holds %0d request credits", credits));
    end

    if (rsp_valid === 1'b1) begin
      usable = RESPONSE_CREDITS - rsp_received + ha_pulses - int'(ha_pulse_now) - int'(ha_pulse_prev);
      if (rst_level == 1'b0)
        fail("rsp_valid during reset");
      if (usable <= 0)
        fail({"response without a response credit: ", describe(rsp_flit)});
      rsp_received = rsp_received + 1;
      ha_occupancy = ha_occupancy + 1;
      last_rsp_cycle = cycle;
      if ((^rsp_flit) === 1'bx)
        fail("rsp_flit is unknown while rsp_valid is high");
      else
        check_response();
    end
  endtask

  // Macro accesses against the model. Two cycles after rst_n rises the bank's reset stage is asserted and the
  // sweep has not begun, so the counts start there; a request caught by the reset may have accessed its
  // rows before. The sweep's last write lands in the cycle of the first credit pulse.
  function automatic bit access_settled();
    return access_counting && first_credit_cycle >= 0 && cycle > first_credit_cycle && outstanding == 0 &&
           send_queue.size() == 0 && !drop_armed && !bist_running;
  endfunction

  task automatic check_macro_access();
    string names [3];
    string loads;
    names[0] = "P0";
    names[1] = "P1";
    names[2] = "S";
    access_checks = access_checks + 1;
    for (int m = 0; m < MACROS; m++)
      if (macro_reads[m] != expected_reads[m] || macro_writes[m] != expected_writes[m] ||
          macro_read_rows[m] != expected_read_rows[m] || macro_write_rows[m] != expected_write_rows[m]) begin
        fail({$sformatf("bank %0d macro %s since reset: %0d reads, %0d writes, row sums %0d and %0d", m / 3,
                        names[m % 3], macro_reads[m], macro_writes[m], macro_read_rows[m], macro_write_rows[m]),
              $sformatf(", expected %0d, %0d, %0d and %0d", expected_reads[m], expected_writes[m],
                        expected_read_rows[m], expected_write_rows[m])});
        access_failed = 1'b1;
      end
    loads = gate_loads_mismatch();
    if (loads != "") begin
      fail(loads);
      access_failed = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (!finishing) begin
      cycle = cycle + 1;
      drive_inputs();
      sample_outputs();
      if (reset_seen && rst_level == 1'b1 && cycle == rise_cycle + 2) begin
        macro_access_clear();
        access_counting = 1'b1;
      end
      if (cycle == first_credit_cycle)
        gate_loads_clear();
      // The next rising edge sees the spine register in reset
      if (reset_seen && rst_level == 1'b0 && cycle == fall_cycle + 3)
        $asserton;
      if (access_settled() && !access_failed)
        check_macro_access();
      ha_pulse_prev = ha_pulse_now;
      if (cycle > watchdog_cycles)
        fatal("watchdog: the run did not end");
    end
  end

  // BIST_FAIL bits of the macros that +sram_fault names (u_bankB.u_sram_p0, _p1 or _s, then :ROW:BIT:VALUE)
  task automatic faulty_macros(input string spec, output logic [11:0] bits);
    string name;
    string row;
    int start;
    int position;
    int bank;
    int macro;
    bits = 12'd0;
    start = 0;
    for (int i = 0; i <= spec.len(); i++)
      if (i == spec.len() || spec.getc(i) == ",") begin
        name = "";
        row = "";
        position = start;
        while (position < i && spec.getc(position) != ":") begin
          name = {name, string'(spec.getc(position))};
          position = position + 1;
        end
        position = position + 1;
        while (position < i && spec.getc(position) != ":") begin
          row = {row, string'(spec.getc(position))};
          position = position + 1;
        end
        start = i + 1;
        bank = int'(name.getc(6)) - int'("0");
        macro = -1;
        if (name.len() >= 16 && name.substr(0, 5) == "u_bank" && name.substr(7, 14) == ".u_sram_" &&
            bank >= 0 && bank < 4) begin
          if (name.substr(15, name.len() - 1) == "p0")
            macro = 0;
          else if (name.substr(15, name.len() - 1) == "p1")
            macro = 1;
          else if (name.substr(15, name.len() - 1) == "s")
            macro = 2;
        end
        if (macro < 0)
          fatal({"+sram_fault names no macro of the slice: ", name});
        bits[3 * bank + macro] = 1'b1;
        if (macro == 2)
          faulty_shared_row[bank][row.atoi() % 64] = 1'b1;
        else
          faulty_private_row[bank][row.atoi() % 256] = 1'b1;
      end
  endtask

  // Test steps
  task automatic tick(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target - 1)
      tick(1);
  endtask

  task automatic wait_credits(input int count);
    int start;
    start = cycle;
    while (credits < count) begin
      tick(1);
      if (cycle - start > 2000)
        fatal($sformatf("request credits stay at %0d", credits));
    end
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (send_queue.size() > 0 || outstanding > 0) begin
      tick(1);
      if (cycle - start > 4000)
        fatal($sformatf("%0d requests still without a response", outstanding));
    end
  endtask

  task automatic wait_quiet();
    wait_idle();
    tick(12);
    wait_credits(REQUEST_CREDITS);
  endtask

  task automatic wait_response(input logic [12:0] tag);
    int start;
    start = cycle;
    while (tag_busy[tag]) begin
      tick(1);
      if (cycle - start > 4000)
        fatal($sformatf("no response for tag %0d", tag));
    end
  endtask

  task automatic reset_slice(input int low_cycles);
    rst_level = 1'b0;
    tick(low_cycles);
    rst_level = 1'b1;
  endtask

  task automatic start_slice();
    reset_slice(8);
    wait_credits(REQUEST_CREDITS);
  endtask

  task automatic expect_latency(input logic [12:0] tag, input int latency, input string what);
    if (seen_cycle[tag] - sent_cycle[tag] != latency)
      fail($sformatf("%s: %s answered after %0d cycles, %0d expected", what, describe_request(sent_flit[tag]),
                     seen_cycle[tag] - sent_cycle[tag], latency));
  endtask

  task automatic require_outcome(input int outcome, input string name);
    if (outcome_count[outcome] == 0)
      fail({"the run never produced the case: ", name});
  endtask

  task automatic print_outcomes();
    $display("outcomes: miss %0d/%0d hit %0d promote %0d/%0d add %0d transfer %0d demote-rdx %0d/%0d",
             outcome_count[OUT_MISS], outcome_count[OUT_MISS_VICTIM], outcome_count[OUT_HIT],
             outcome_count[OUT_PROMOTE], outcome_count[OUT_PROMOTE_VICTIM], outcome_count[OUT_ADD_SHARER],
             outcome_count[OUT_TRANSFER], outcome_count[OUT_DEMOTE_RDX], outcome_count[OUT_DEMOTE_RDX_VICTIM]);
    $display("outcomes: evict %0d demote-evict %0d/%0d drop-sharer %0d evict-none %0d parity %0d busy %0d opcode %0d cfg %0d",
             outcome_count[OUT_EVICT_PRIVATE], outcome_count[OUT_DEMOTE_EVICT],
             outcome_count[OUT_DEMOTE_EVICT_VICTIM], outcome_count[OUT_EVICT_SHARER], outcome_count[OUT_EVICT_NONE],
             outcome_count[OUT_REJECT_PARITY], outcome_count[OUT_REJECT_BUSY], outcome_count[OUT_REJECT_OPCODE],
             outcome_count[OUT_CFG]);
  endtask

  // Drain, look for late or extra responses, and give the verdict
  task automatic finish_run();
    gen_mode = GEN_OFF;
    ha_mode = HA_PROMPT;
    wait_idle();
    tick(40);
    if (credits != REQUEST_CREDITS)
      fail($sformatf("the mesh stop ends with %0d request credits", credits));
    if (!access_settled())
      fail("macro accesses cannot be compared at the end of the run");
    else if (!access_failed)
      check_macro_access();
    $display("macro accesses compared in %0d cycles", access_checks);
    $display("spine replies and rejects in entry order: %0d", spine_ordered);
    print_outcomes();
    $display("cycles %0d, requests %0d, largest coherence latency %0d", cycle, sent_total, max_latency);
    finishing = 1'b1;
    end_run();
  endtask

  // Sends one request per cycle while credits allow and measures the accepted rate
  task automatic measure_rate(input int warmup, input int window, output int per_kcycle);
    int start;
    tick(warmup);
    window_sent = 0;
    window_coherence = 0;
    window_migrations = 0;
    start = cycle;
    window_open = 1'b1;
    tick(window);
    window_open = 1'b0;
    per_kcycle = (window_sent * 1000 + (cycle - start) / 2) / (cycle - start);
  endtask

  // Runs
  task automatic test_workload();
    int rate;
    int share;
    start_slice();
    build_spread_pool();
    use_cores(16);
    gen_mode = GEN_WORKLOAD;
    measure_rate(300, 2000, rate);
    gen_mode = GEN_OFF;
    share = window_coherence == 0 ? 0 : (window_migrations * 100 + window_coherence / 2) / window_coherence;
    $display("migration share %0d%% (%0d of %0d requests)", share, window_migrations, window_coherence);
    $display("FIGURE requests_per_kcycle %0d", rate);
    if (share < 50)
      fail("fewer than half of the requests promote or demote");
    if (rate < 1000)
      fail($sformatf("%0d requests per kcycle spread over the banks, 1000 expected", rate));
  endtask

  task automatic test_one_bank();
    int rate;
    start_slice();
    build_spread_pool();
    use_cores(16);
    gen_bank_a = urand(4);
    gen_mode = GEN_ONE_BANK;
    measure_rate(300, 2000, rate);
    gen_mode = GEN_OFF;
    $display("bank %0d alone: %0d requests per kcycle", gen_bank_a, rate);
    if (rate < 495)
      fail($sformatf("one bank takes %0d requests per kcycle, 500 expected", rate));
  endtask

  task automatic test_two_banks();
    int rate;
    start_slice();
    build_spread_pool();
    use_cores(16);
    gen_bank_a = urand(4);
    gen_bank_b = (gen_bank_a + 1 + urand(3)) % 4;
    gen_mode = GEN_TWO_BANKS;
    measure_rate(300, 2000, rate);
    gen_mode = GEN_OFF;
    $display("banks %0d and %0d alternating: %0d requests per kcycle", gen_bank_a, gen_bank_b, rate);
    if (rate < 1000)
      fail($sformatf("two alternating banks take %0d requests per kcycle, 1000 expected", rate));
  endtask

  task automatic test_latency();
    logic [12:0] first;
    logic [12:0] second;
    logic [55:0] flit;
    bit ok;
    int largest;

    start_slice();
    build_spread_pool();
    use_cores(16);

    // Single requests on an idle slice
    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < 4; bank++) begin
        wait_quiet();
        migration_request(bank, flit, ok);
        send_queue.push_back(flit);
        wait_response(flit[12:0]);
        expect_latency(flit[12:0], LATENCY_NOMINAL, "single request");
      end

    // A second request 1 to 8 cycles after a first one, over every pair of banks
    for (int first_bank = 0; first_bank < 4; first_bank++)
      for (int second_bank = 0; second_bank < 4; second_bank++)
        for (int offset = 1; offset <= 8; offset++) begin
          wait_quiet();
          migration_request(first_bank, flit, ok);
          first = flit[12:0];
          send_queue.push_back(flit);
          tick(offset);
          migration_request(second_bank, flit, ok);
          second = flit[12:0];
          send_queue.push_back(flit);
          wait_response(first);
          wait_response(second);
          if (sent_cycle[second] != sent_cycle[first] + offset)
            fatal("testbench error: request pair not sent in the planned cycles");
          expect_latency(first, LATENCY_NOMINAL, "first of a pair");
          if (seen_cycle[second] - sent_cycle[second] > LATENCY_LIMIT)
            fail($sformatf("%s answered after %0d cycles, %0d cycles after a request to bank %0d",
                           describe_request(sent_flit[second]), seen_cycle[second] - sent_cycle[second], offset,
                           first_bank));
        end

    // Configuration reads, alone and behind a coherence request
    for (int offset = 0; offset <= 8; offset++) begin
      wait_quiet();
      first = 13'd0;
      if (offset > 0) begin
        migration_request(urand(4), flit, ok);
        first = flit[12:0];
        send_queue.push_back(flit);
        tick(offset);
      end
      second = cfg_read(REG_ID);
      wait_response(second);
      if (offset > 0)
        wait_response(first);
      expect_latency(second, CFG_LATENCY, "configuration read");
      if (offset > 0 && seen_cycle[first] - sent_cycle[first] > LATENCY_LIMIT)
        fail($sformatf("%s answered after %0d cycles", describe_request(sent_flit[first]),
                       seen_cycle[first] - sent_cycle[first]));
    end

    largest = max_latency;
    $display("configuration read latency %0d cycles", max_cfg_latency);
    $display("FIGURE latency_cycles %0d", largest);
  endtask

  // Polls BIST_STATUS every other cycle until it shows done
  task automatic await_bist(input int start);
    logic [12:0] tag;
    while (bist_done_cycle < 0) begin
      tick(1);
      if (bist_done_cycle >= 0)
        break;
      if (cycle - start > BIST_LIMIT)
        fatal("BIST is not done within its limit");
      if (cycle % 2 == 0)
        tag = cfg_read(REG_BIST_STATUS);
    end
  endtask

  // BIST_CYCLES against the schedule and against what the port showed
  task automatic check_bist_cycles(input int start);
    int lower;
    int upper;
    if (bist_cycles_seen < 0)
      fatal("BIST_CYCLES was not read after done");
    model_set_bist_cycles(16'(bist_cycles_seen));
    lower = bist_running_entry - start - 2;
    upper = bist_done_cycle - start + 2;
    $display("BIST done seen in cycle %0d after the start, BIST_CYCLES %0d, last running poll at %0d",
             bist_done_cycle - start, bist_cycles_seen, bist_running_entry - start);
    if (bist_cycles_seen < lower || bist_cycles_seen > upper)
      fail($sformatf("BIST_CYCLES %0d is outside %0d to %0d seen at the port", bist_cycles_seen, lower, upper));
    if (bist_cycles_seen < BIST_SWEEP_END || bist_cycles_seen > BIST_DONE_LATEST)
      fail($sformatf("BIST_CYCLES %0d is outside %0d to %0d", bist_cycles_seen, BIST_SWEEP_END, BIST_DONE_LATEST));
  endtask

  task automatic test_bist();
    logic [34:0] private_lines [4];
    logic [34:0] bad_line;
    logic [34:0] drain_line;
    logic [12:0] tag;
    logic [12:0] start_tag;
    logic [12:0] tags [5];
    int start;

    start_slice();
    use_cores(16);

    // Lines that BIST must leave untracked
    for (int b = 0; b < 4; b++) begin
      private_lines[b] = make_addr(b, urand(256), 21'(random32()));
      tag = send(OP_RD, private_lines[b], 4'd1);
    end
    bad_line = make_addr(2, urand(256), 21'(random32()));
    tag = cfg_write(REG_PARITY_INJECT, 32'h4);
    tag = send(OP_RD, bad_line, 4'd3);
    tag = cfg_write(REG_PARITY_INJECT, 32'h0);
    tag = send(OP_RD, bad_line, 4'd4);
    wait_quiet();
    if (seen_flit[tag][57:55] != ACT_REJECT)
      fatal("testbench error: parity injection before BIST did not take");

    // Three same-set requests to bank 0 just ahead of the starting write
    drain_line = make_addr(0, urand(256), 21'(random32()));
    tags[0] = send(OP_RD, drain_line, 4'd4);
    tags[1] = send(OP_RD, drain_line, 4'd5);
    tags[2] = send(OP_RD, make_addr(0, (int'(drain_line[13:6]) + 64) % 256, 21'(random32())), 4'd6);
    start_tag = cfg_write(REG_BIST_CTRL, 32'h1);
    tags[3] = send(OP_RDX, private_lines[1], 4'd7);
    tags[4] = cfg_read(REG_BIST_STATUS);
    wait_idle();
    start = sent_cycle[start_tag];
    if (sent_cycle[tags[0]] != start - 3 || sent_cycle[tags[2]] != start - 1 || sent_cycle[tags[3]] != start + 1)
      fatal("testbench error: BIST start sequence not sent in consecutive cycles");

    // Polls, an ignored second start, and busy requests up to the end of the sweep
    for (int i = 1; i <= 20; i++) begin
      wait_until(start + 500 * i);
      tag = cfg_read(REG_BIST_STATUS);
      if (i == 6)
        tag = cfg_write(REG_BIST_CTRL, 32'h1);
      if (i == 10)
        tag = send(OP_RD, private_lines[2], 4'd8);
    end
    wait_until(start + 10300);
    tag = send(OP_RDX, private_lines[3], 4'd9);
    wait_until(start + 10400);
    tag = cfg_read(REG_BIST_CYCLES);
    wait_until(start + 10490);
    tag = send(OP_RD, private_lines[0], 4'd10);

    await_bist(start);

    // Served again in the first cycle after done, on an empty directory
    tag = send(OP_RD, private_lines[0], 4'd11);
    tick(1);
    if (sent_cycle[tag] != bist_done_cycle + 1)
      fatal("testbench error: the request after BIST done was not sent in the next cycle");
    tag = send(OP_RD, bad_line, 4'd12);
    for (int b = 1; b < 4; b++)
      tag = send(OP_RD, private_lines[b], 4'd13);
    tag = cfg_read(REG_BIST_FAIL);
    tag = cfg_read(REG_BIST_CYCLES);
    wait_idle();
    check_bist_cycles(start);
    $display("FIGURE bist_cycles %0d", bist_cycles_seen);

    // Status holds, and traffic goes on normally
    tag = cfg_read(REG_BIST_STATUS);
    tag = cfg_read(REG_BIST_CYCLES);
    tag = cfg_read(REG_PARITY_STATUS);
    build_collision_pool(15, 2, 2, 3);
    use_cores(6);
    gen_mode = GEN_RANDOM;
    tick(300);
    gen_mode = GEN_OFF;
    bist_diag_runs();
    bist_under_load();
  endtask

  // BIST started behind a backed-up bank, with busy requests in every free slot
  localparam int BIST_LOAD_READS = 30;
  localparam int BIST_LOAD_POLL = 500;

  task automatic bist_under_load();
    logic [12:0] reads [BIST_LOAD_READS];
    bit answered [BIST_LOAD_READS];
    logic [12:0] start_tag;
    logic [12:0] tag;
    int start;
    int next_poll;
    int drained;
    int missing;
    int first_missing;

    watchdog_cycles = cycle + WATCHDOG_CYCLES;
    bist_done_cycle = -1;
    bist_running_entry = -1;
    bist_cycles_seen = -1;
    ha_mode = HA_PROMPT;
    start_slice();
    use_cores(16);

    // One private set each in bank 0, and the starting write right behind them
    for (int i = 0; i < BIST_LOAD_READS; i++) begin
      reads[i] = send(OP_RD, make_addr(0, i, 21'(random32())), 4'd1);
      answered[i] = 1'b0;
    end
    start_tag = cfg_write(REG_BIST_CTRL, 32'h1);

    // The read tags are freed on their responses and may come back in the stream, so each answer is taken
    // in the cycle it arrives, ahead of the next send.
    start = -1;
    next_poll = 0;
    drained = -1;
    while (start < 0 || cycle + 1 < start + BIST_SWEEP_END) begin
      for (int i = 0; i < BIST_LOAD_READS; i++)
        if (!answered[i] && !tag_sent[reads[i]] && !tag_busy[reads[i]]) begin
          answered[i] = 1'b1;
          drained = seen_cycle[reads[i]];
          if (seen_flit[reads[i]][57:55] == ACT_REJECT)
            fail({"read ahead of the BIST start rejected: ", describe(seen_flit[reads[i]])});
        end
      if (start < 0 && send_queue.size() == 0) begin
        start = sent_cycle[start_tag];
        next_poll = start + BIST_LOAD_POLL;
      end
      if (start >= 0 && send_queue.size() == 0 && credits > 0) begin
        if (cycle + 1 >= next_poll) begin
          tag = cfg_read(REG_BIST_STATUS);
          next_poll = next_poll + BIST_LOAD_POLL;
        end else begin
          tag = send(OP_RD, make_addr(1 + urand(3), urand(256), 21'(random32())), random_core());
        end
      end
      tick(1);
    end

    // Every read ahead of the start has left before the sweep's end
    missing = 0;
    first_missing = 0;
    for (int i = 0; i < BIST_LOAD_READS; i++)
      if (!answered[i]) begin
        if (missing == 0)
          first_missing = i;
        missing = missing + 1;
      end
    if (missing > 0)
      fail($sformatf("%0d of the %0d reads ahead of the BIST start have no response %0d cycles after it, the first %s",
                     missing, BIST_LOAD_READS, cycle - start, describe_request(sent_flit[reads[first_missing]])));

    // Unknown opcodes fill the slots between the status reads until done
    gen_offer_percent = 100;
    gen_unknown_percent = 100;
    gen_cfg_percent = 0;
    gen_mode = GEN_RANDOM;
    await_bist(start);
    gen_mode = GEN_OFF;
    gen_unknown_percent = 0;

    // BIST_CYCLES counts from the cycle before the start leaves the request buffer, which bank 0 holds back
    // here, so the idle slice's bounds do not apply. Requests are served again.
    tag = cfg_read(REG_BIST_CYCLES);
    for (int b = 0; b < BANKS; b++)
      tag = send(OP_RD, make_addr(b, urand(256), 21'(random32())), random_core());
    wait_idle();
    if (bist_cycles_seen < 0)
      fatal("BIST_CYCLES was not read after done");
    $display("BIST under load: reads drained %0d cycles after the start, done seen after %0d, BIST_CYCLES %0d",
             drained - start, bist_done_cycle - start, bist_cycles_seen);
    if (bist_cycles_seen < BIST_SWEEP_END || bist_cycles_seen > bist_done_cycle - start + 2)
      fail($sformatf("BIST_CYCLES %0d is outside %0d to %0d", bist_cycles_seen, BIST_SWEEP_END,
                     bist_done_cycle - start + 2));
    model_set_bist_cycles(16'(bist_cycles_seen));
  endtask

  // BIST over macros with stuck cells, twice. No coherence request may reach the directory afterwards,
  // because the rows of a faulty macro can read wrong once BIST has written them.
  task automatic bist_with_faults();
    logic [12:0] tag;
    logic [12:0] start_tag;
    logic [34:0] line;
    int start;

    line = make_addr(urand(4), urand(256), 21'(random32()));
    $display("stuck cells in BIST_FAIL bits %03h", bist_faults);

    // The second start must clear the flags that the first one left
    for (int round = 0; round < 2; round++) begin
      bist_done_cycle = -1;
      bist_running_entry = -1;
      bist_cycles_seen = -1;
      start_tag = cfg_write(REG_BIST_CTRL, 32'h1);
      tag = cfg_read(REG_BIST_FAIL);
      tag = cfg_read(REG_BIST_STATUS);
      tag = send(OP_RD, line, random_core());
      wait_idle();
      start = sent_cycle[start_tag];

      for (int i = 1; i <= 20; i++) begin
        wait_until(start + 500 * i);
        tag = cfg_read(REG_BIST_FAIL);
        tag = cfg_read(REG_BIST_STATUS);
        tag = cfg_read(REG_BIST_DIAG);
      end
      await_bist(start);

      tag = cfg_read(REG_BIST_DIAG);
      tag = cfg_read(REG_BIST_FAIL);
      tag = cfg_read(REG_BIST_STATUS);
      tag = cfg_read(REG_BIST_CYCLES);
      wait_idle();
      check_bist_cycles(start);
    end
  endtask

  // Reads to every bank while the home agent frees nothing, so that every response credit is used and the
  // rest of the reads wait behind the full lanes
  localparam int FILL_READS = 14;

  task automatic fill_lanes(input int first);
    logic [12:0] tag;
    int start;
    int received;

    // Every credit back at the slice
    ha_mode = HA_PROMPT;
    wait_idle();
    while (ha_occupancy > 0)
      tick(1);
    tick(2);

    ha_mode = HA_HOLD;
    received = rsp_received;
    for (int i = first; i < first + FILL_READS; i++)
      for (int b = 0; b < 4; b++) begin
        tag = send(OP_RD, pool[b * 64 + i % pool_size[b]], random_core());
        backlog_tag[tag] = 1'b1;
        backlog_left = backlog_left + 1;
      end
    while (send_queue.size() > 0)
      tick(1);

    // Everything has left the request buffer and the east port has gone quiet
    wait_credits(REQUEST_CREDITS);
    start = cycle;
    while (cycle - last_rsp_cycle < 40) begin
      tick(1);
      if (cycle - start > 1000)
        fatal("responses keep flowing without credits");
    end
    if (rsp_received - received != RESPONSE_CREDITS)
      fail($sformatf("%0d responses left with %0d credits", rsp_received - received, RESPONSE_CREDITS));
  endtask

  // One response credit, and the response that takes it
  localparam int CREDIT_WAIT = 200;

  task automatic release_one();
    int received;
    int start;
    received = rsp_received;
    ha_grant = 1'b1;
    start = cycle;
    while (rsp_received == received) begin
      tick(1);
      if (cycle - start > CREDIT_WAIT)
        fatal({$sformatf("no response took the credit of cycle %0d within %0d cycles, ", ha_grant_cycle, CREDIT_WAIT),
               $sformatf("with %0d bank responses and %0d spine responses waiting", backlog_left, spine_queue.size())});
    end
  endtask

  // Configuration packets and unknown opcodes mixed, queued behind the full lanes
  localparam int SPINE_BURST = 12;

  task automatic spine_burst();
    logic [12:0] tag;
    for (int i = 0; i < SPINE_BURST; i++)
      if (urand(2) == 0)
        tag = send(unknown_opcode(urand(12)), pool[urand(4) * 64 + urand(32)], random_core());
      else
        case (urand(4))
          0: tag = cfg_read(REG_ID);
          1: tag = cfg_write(REG_SCRATCH, random32());
          2: tag = cfg_read(REG_SCRATCH);
          default: tag = cfg_read(4'(9 + urand(7)));
        endcase
  endtask

  task automatic spine_order_behind_lanes();
    int start;
    int ordered;

    // Released one credit at a time
    fill_lanes(FILL_READS);
    ordered = spine_ordered;
    spine_burst();
    tick(30);
    while (send_queue.size() > 0 || spine_queue.size() > 0) begin
      release_one();
      tick(urand(4));
    end

    // Released in random bursts, bank responses included
    spine_burst();
    spine_burst();
    tick(30);
    ha_mode = HA_RANDOM;
    ha_percent = 50;
    start = cycle;
    while (send_queue.size() > 0 || spine_queue.size() > 0) begin
      tick(1);
      if (cycle - start > 2000)
        fatal($sformatf("%0d configuration replies and rejects still waiting", spine_queue.size()));
    end
    ha_mode = HA_PROMPT;
    wait_idle();
    $display("configuration replies and rejects behind full lanes: %0d", spine_ordered - ordered);
  endtask

  // Unknown opcodes in every cycle with a request credit, against lanes that stay full
  localparam int TURN_CREDITS = 24;

  function automatic string departure(input bit spine, input logic [71:0] flit, input int when);
    string kind;
    if (spine)
      kind = "reject";
    else
      kind = "bank response";
    return $sformatf("%s %s in cycle %0d", kind, describe(flit), when);
  endfunction

  task automatic rejects_behind_lanes();
    bit previous_spine;
    int previous_cycle;
    logic [71:0] previous_flit;
    int backlog;
    int release_cycle;
    int deadline;
    int drained;
    int rejects;
    int longest;
    int held;
    int turns_start;
    int missed;
    string first_miss;

    fill_lanes(2 * FILL_READS);
    if (departed_spine)
      fatal("testbench error: the lanes were filled behind a spine response");
    previous_spine = departed_spine;
    previous_cycle = departed_cycle;
    previous_flit = departed_flit;
    gen_offer_percent = 100;
    gen_unknown_percent = 100;
    gen_cfg_percent = 0;
    gen_mode = GEN_RANDOM;
    tick(30);
    turns_start = cycle + 1;

    // One credit at a time, so that bank responses and rejects both wait at every credit. The last response
    // was a bank's, so a reject leaves first and the two take turns from then on.
    missed = 0;
    first_miss = "";
    for (int i = 0; i < TURN_CREDITS; i++) begin
      if (backlog_left == 0 || spine_queue.size() < 2)
        fatal($sformatf("testbench error: %0d bank responses and %0d rejects waiting", backlog_left,
                        spine_queue.size()));
      release_one();
      if (departed_spine == previous_spine) begin
        if (missed == 0)
          first_miss = {departure(departed_spine, departed_flit, departed_cycle), " right after ",
                        departure(previous_spine, previous_flit, previous_cycle)};
        missed = missed + 1;
      end
      previous_spine = departed_spine;
      previous_cycle = departed_cycle;
      previous_flit = departed_flit;
      tick(4 + urand(5));
    end
    if (missed > 0)
      fail({"one credit at a time with bank responses and rejects waiting, ",
            $sformatf("%0d of %0d responses out of turn, the first: ", missed, TURN_CREDITS), first_miss});
    $display("rejects against full lanes: %0d credits one at a time from cycle %0d to %0d, %0d out of turn",
             TURN_CREDITS, turns_start, departed_cycle, missed);

    // Every credit back at once. Each bank response can have at most one reject ahead of it, so the backlog
    // needs two slots a response from the first usable credit, two cycles after the first pulse. A response
    // that is still in its bank when its lane frees may take one latency limit more.
    backlog = backlog_left;
    rejects = spine_ordered;
    spine_run = 0;
    spine_run_longest = 0;
    ha_mode = HA_PROMPT;
    release_cycle = cycle + 1;
    deadline = release_cycle + 2 + 2 * backlog + LATENCY_LIMIT - 1;
    while (backlog_left > 0 && cycle < deadline)
      tick(1);
    drained = cycle - release_cycle;
    rejects = spine_ordered - rejects;
    longest = spine_run_longest;
    held = backlog_left;
    if (held > 0)
      fail($sformatf("%0d of %0d bank responses still held %0d cycles after the credits came back, %0d allowed",
                     held, backlog, drained, deadline - release_cycle));
    gen_mode = GEN_OFF;
    gen_unknown_percent = 0;
    wait_idle();
    $display("rejects against full lanes: %0d of %0d bank responses out after %0d cycles, %0d allowed",
             backlog - held, backlog, drained, deadline - release_cycle);
    $display("rejects against full lanes: %0d rejects meanwhile, at most %0d in a row", rejects, longest);
  endtask

  task automatic test_cfg_lanes_full();
    logic [12:0] tag;
    logic [12:0] burst [4];

    start_slice();
    build_spread_pool();
    use_cores(16);
    fill_lanes(0);

    // Each configuration reply takes the next credit, two cycles after its pulse
    for (int i = 0; i < 3; i++) begin
      case (i)
        0: tag = cfg_read(REG_ID);
        1: tag = cfg_write(REG_SCRATCH, random32());
        default: tag = cfg_read(REG_SCRATCH);
      endcase
      tick(15 + urand(10));
      if (!tag_busy[tag])
        fail("configuration reply left without a credit");
      ha_grant = 1'b1;
      tick(1);
      wait_response(tag);
      if (seen_cycle[tag] != ha_grant_cycle + 2)
        fail($sformatf("configuration reply %0d cycles after the credit pulse, 2 expected",
                       seen_cycle[tag] - ha_grant_cycle));
      tick(5);
    end

    // Replies queued behind one another in the spine, released one credit at a time
    burst[0] = cfg_read(REG_ID);
    burst[1] = send(unknown_opcode(urand(12)), pool[urand(32)], random_core());
    burst[2] = cfg_write(REG_SCRATCH, random32());
    burst[3] = cfg_read(REG_SCRATCH);
    tick(20 + urand(10));
    for (int i = 0; i < 4; i++) begin
      if (!tag_busy[burst[i]])
        fail("configuration reply left without a credit");
      ha_grant = 1'b1;
      tick(1);
      wait_response(burst[i]);
      tick(urand(4));
    end

    // Release slowly, then promptly
    ha_mode = HA_RANDOM;
    ha_percent = 40;
    tick(60);
    ha_mode = HA_PROMPT;
    wait_idle();

    spine_order_behind_lanes();
    rejects_behind_lanes();
  endtask

  // Every bank at random, with collisions and a slow home agent, then BIST on the macros that +sram_fault
  // names. The collision pool keeps clear of their faulty rows.
  task automatic test_mixed();
    int rate;
    start_slice();
    build_collision_pool(15, 4, 2, 3);
    use_cores(10);
    gen_mode = GEN_RANDOM;
    gen_cfg_percent = 2;
    gen_offer_percent = 90;
    ha_mode = HA_RANDOM;
    ha_percent = 70;
    measure_rate(200, 3000, rate);
    gen_mode = GEN_OFF;
    $display("random banks with collisions: %0d requests per kcycle", rate);
    if (bist_faults != 12'd0) begin
      ha_mode = HA_PROMPT;
      wait_idle();
      bist_with_faults();
    end
  endtask

  task automatic test_credits_withheld();
    logic [12:0] tag;
    logic [34:0] held;
    logic [3:0] holder;
    int bank;
    int start;
    start_slice();
    build_spread_pool();
    use_cores(16);

    // Bank 0 gets more requests than its in-flight table holds while no response can leave
    ha_mode = HA_HOLD;
    for (int i = 0; i < 12; i++)
      tag = send(i % 3 == 0 ? OP_RDX : OP_RD, pool[i], random_core());
    for (int i = 0; i < 12; i++)
      tag = send(OP_RD, pool[64 * (1 + i % 3) + i], random_core());
    tick(200);
    if (rsp_received != RESPONSE_CREDITS)
      fail($sformatf("%0d responses left with %0d credits", rsp_received, RESPONSE_CREDITS));
    ha_mode = HA_RANDOM;
    ha_percent = 30;
    tick(100);

    // Traffic against a slow home agent, then a stop, then release
    build_collision_pool(15, 3, 2, 3);
    use_cores(8);
    gen_mode = GEN_RANDOM;
    gen_bank_a = 0;
    gen_bank_a_percent = 50;
    tick(600);
    ha_mode = HA_HOLD;
    tick(200);
    ha_mode = HA_RANDOM;
    ha_percent = 10;
    tick(300);
    ha_mode = HA_PROMPT;
    tick(300);
    gen_mode = GEN_OFF;
    wait_quiet();

    // A line whose owner the dropped flit would change
    bank = urand(4);
    held = make_addr((bank + 1) % 4, urand(256), 21'(random32()));
    holder = random_core();
    tag = send(OP_RD, held, holder);
    wait_idle();

    // Back up one bank until the request buffer is full and the mesh stop has no credit
    ha_mode = HA_HOLD;
    for (int i = 0; i < 64; i++)
      tag = send(OP_RD, make_addr(bank, urand(256), 21'(random32())), random_core());
    start = cycle;
    while (credits != 0 || cycle - last_credit_cycle < 40) begin
      tick(1);
      if (cycle - start > 2000)
        fatal("the request buffer never filled");
    end
    if (send_queue.size() == 0)
      fatal("testbench error: every request was taken before the buffer filled");

    // One flit without a credit, which must vanish
    drop_flit = make_flit(OP_RDX, held, other_core(holder), alloc_tag());
    outstanding = outstanding - 1;
    drop_armed = 1'b1;
    tick(30);
    if (last_credit_cycle > drop_cycle)
      fail("request credit returned while the buffer was full");
    ha_mode = HA_PROMPT;
    wait_idle();
    tag = send(OP_RD, held, holder);
    wait_idle();
    $display("flit without a credit sent in cycle %0d into a full buffer", drop_cycle);
  endtask

  // Directed sequences, one set each, sent side by side so that no set waits for another
  localparam int SWEEPS = 32;
  localparam int SWEEP_STEPS = 128;
  logic [42:0] sweep_step [SWEEPS][SWEEP_STEPS];
  int sweep_length [SWEEPS];

  task automatic add_step(input int sweep, input logic [3:0] opcode, input logic [34:0] addr, input logic [3:0] core);
    if (sweep_length[sweep] == SWEEP_STEPS)
      fatal("testbench error: sweep too long");
    sweep_step[sweep][sweep_length[sweep]] = {opcode, addr, core};
    sweep_length[sweep] = sweep_length[sweep] + 1;
  endtask

  task automatic clear_sweeps();
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      sweep_length[sweep] = 0;
      for (int index = 0; index < SWEEP_STEPS; index++)
        sweep_step[sweep][index] = 43'd0;
    end
  endtask

  task automatic send_sweeps();
    logic [12:0] tag;
    logic [42:0] step;
    for (int index = 0; index < SWEEP_STEPS; index++)
      for (int sweep = 0; sweep < SWEEPS; sweep++)
        if (index < sweep_length[sweep]) begin
          step = sweep_step[sweep][index];
          tag = send(step[42:39], step[38:4], step[3:0]);
        end
    clear_sweeps();
  endtask

  // A new line of the set whose way will hold the given parity bit while its valid and nru bits are set
  function automatic logic [34:0] parity_line(input int bank, input int set, input bit shared, input bit holders,
                                              input bit parity);
    logic [34:0] addr;
    bit sum;
    addr = make_addr(bank, set, 21'(random32()));
    sum = shared ? ^shared_tag_of(addr) : ^private_tag_of(addr);
    if ((sum ^ holders) != parity)
      addr[14] = !addr[14];
    return addr;
  endfunction

  // Fills an empty private set, then touches every way last once, so that each way clears the nru bits
  // of the other seven, and reads the set again. Every way holds the same parity bit when it is cleared.
  task automatic private_nru_sweep(input int sweep, input int bank, input int set, input bit parity);
    logic [34:0] lines [8];
    logic [3:0] owners [8];
    for (int way = 0; way < 8; way++) begin
      owners[way] = 4'(urand(16));
      lines[way] = parity_line(bank, set, 1'b0, ^owners[way], parity);
      add_step(sweep, OP_RD, lines[way], owners[way]);
    end
    for (int last = 0; last < 8; last++) begin
      for (int way = 0; way < 8; way++)
        if (way != last)
          add_step(sweep, OP_RD, lines[way], owners[way]);
      add_step(sweep, OP_RD, lines[last], owners[last]);
    end
    add_step(sweep, OP_RDX, lines[urand(8)], 4'(urand(16)));
  endtask

  // Fills an empty private set and evicts its ways in order 0 to 7 by eight misses
  task automatic private_victim_sweep(input int sweep, input int bank, input int set, input logic [31:0] owners);
    for (int way = 0; way < 8; way++)
      add_step(sweep, OP_RD, make_addr(bank, set, 21'(random32())), owners[4 * way +: 4]);
    for (int way = 0; way < 8; way++)
      add_step(sweep, OP_RD, make_addr(bank, set, 21'(random32())), 4'(urand(16)));
  endtask

  // Same as the private sweep, over the four ways of an empty shared set
  task automatic shared_nru_sweep(input int sweep, input int bank, input int set, input bit parity);
    logic [34:0] lines [4];
    logic [3:0] first [4];
    logic [3:0] second;
    for (int way = 0; way < 4; way++) begin
      first[way] = 4'(urand(16));
      second = first[way] + 4'(1 + urand(15));
      lines[way] = parity_line(bank, urand(4) * 64 + set, 1'b1, 1'b0, parity);
      add_step(sweep, OP_RD, lines[way], first[way]);
      add_step(sweep, OP_RD, lines[way], second);
    end
    for (int last = 0; last < 4; last++) begin
      for (int way = 0; way < 4; way++)
        if (way != last)
          add_step(sweep, OP_RD, lines[way], first[way]);
      add_step(sweep, OP_RD, lines[last], first[last]);
    end
    add_step(sweep, OP_RD, lines[urand(4)], 4'(urand(16)));
  endtask

  // Fills an empty shared set with the given sharers and evicts its ways in order 0 to 3 by four promotions
  task automatic shared_victim_sweep(input int sweep, input int bank, input int set, input logic [63:0] sharers);
    logic [34:0] line;
    logic [3:0] first;
    logic [3:0] second;
    for (int way = 0; way < 4; way++) begin
      line = make_addr(bank, urand(4) * 64 + set, 21'(random32()));
      for (int core = 0; core < 16; core++)
        if (sharers[16 * way + core])
          add_step(sweep, OP_RD, line, 4'(core));
    end
    for (int way = 0; way < 4; way++) begin
      line = make_addr(bank, urand(4) * 64 + set, 21'(random32()));
      first = 4'(urand(16));
      second = first + 4'(1 + urand(15));
      add_step(sweep, OP_RD, line, first);
      add_step(sweep, OP_RD, line, second);
    end
  endtask

  // Sharer sets of two to fourteen cores, so that the complement is one too
  function automatic logic [15:0] random_sharers();
    logic [15:0] sharers;
    sharers = 16'(random32());
    while (popcount16(sharers) < 2 || popcount16(sharers) > 14)
      sharers = 16'(random32());
    return sharers;
  endfunction

  // NRU clears with every way as the toucher and victims from every way, in both tiers of every bank.
  // Owners and sharers come in complementary pairs, so that each bit of a victim field is seen both ways.
  task automatic nru_sweeps();
    int order [64];
    int swap;
    int temp;
    logic [31:0] owners;
    logic [63:0] sharers;
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < 64; i++)
        order[i] = i;
      for (int i = 63; i > 0; i--) begin
        swap = urand(i + 1);
        temp = order[i];
        order[i] = order[swap];
        order[swap] = temp;
      end
      owners = random32();
      for (int way = 0; way < 4; way++)
        sharers[16 * way +: 16] = random_sharers();
      private_nru_sweep(8 * bank, bank, urand(4) * 64 + order[0], 1'b1);
      private_nru_sweep(8 * bank + 1, bank, urand(4) * 64 + order[1], 1'b0);
      private_victim_sweep(8 * bank + 2, bank, urand(4) * 64 + order[2], owners);
      private_victim_sweep(8 * bank + 3, bank, urand(4) * 64 + order[3], ~owners);
      shared_nru_sweep(8 * bank + 4, bank, order[4], 1'b1);
      shared_nru_sweep(8 * bank + 5, bank, order[5], 1'b0);
      shared_victim_sweep(8 * bank + 6, bank, order[6], sharers);
      shared_victim_sweep(8 * bank + 7, bank, order[7], ~sharers);
    end
    send_sweeps();
    wait_idle();
  endtask

  // Collisions in one bank, with victims in both tiers
  task automatic test_collisions();
    logic [12:0] tag;
    logic [34:0] lines [12];
    logic [34:0] shared_lines [6];
    logic [34:0] moving;
    int bank;
    int set;

    start_slice();
    use_cores(16);
    nru_sweeps();

    bank = urand(4);
    set = urand(64);
    for (int i = 0; i < 12; i++)
      lines[i] = make_addr(bank, set, 21'(random32()));
    for (int i = 0; i < 6; i++)
      shared_lines[i] = make_addr(bank, ((i % 3) + 1) * 64 + set, 21'(random32()));

    // Nine and more lines in one private set
    for (int i = 0; i < 8; i++)
      tag = send(OP_RD, lines[i], 4'(i));
    tag = send(OP_RD, lines[3], 4'd3);
    tag = send(OP_RDX, lines[5], 4'd5);
    tag = send(OP_RD, lines[8], 4'd8);
    tag = send(OP_RD, lines[9], 4'd9);
    tag = send(OP_RDX, lines[2], 4'd10);

    // Six shared lines in one shared set
    for (int i = 0; i < 6; i++) begin
      tag = send(OP_RD, shared_lines[i], 4'd10);
      tag = send(OP_RD, shared_lines[i], 4'd11);
    end
    tag = send(OP_RD, shared_lines[5], 4'd12);
    tag = send(OP_EVICT, shared_lines[5], 4'd10);

    // Demotion into a full private set, by RDX and by EVICT
    moving = make_addr(bank, set, 21'(random32()));
    tag = send(OP_RD, moving, 4'd1);
    tag = send(OP_RD, moving, 4'd2);
    tag = send(OP_RD, lines[10], 4'd3);
    tag = send(OP_RDX, moving, 4'd4);
    moving = make_addr(bank, set, 21'(random32()));
    tag = send(OP_RD, moving, 4'd5);
    tag = send(OP_RD, moving, 4'd6);
    tag = send(OP_RD, lines[11], 4'd7);
    tag = send(OP_EVICT, moving, 4'd5);
    wait_idle();

    // Random traffic over a few sets, in bursts
    build_collision_pool(1 << bank, 2, 3, 4);
    for (int b = 0; b < 4; b++)
      if (b != bank) begin
        for (int i = 0; i < 8; i++)
          pool[b * 64 + i] = make_addr(b, urand(4) * 64 + i, 21'(random32()));
        pool_size[b] = 8;
      end
    use_cores(7);
    gen_mode = GEN_RANDOM;
    gen_bank_a = bank;
    gen_bank_a_percent = 70;
    ha_mode = HA_RANDOM;
    ha_percent = 70;
    for (int burst = 0; burst < 16; burst++) begin
      gen_offer_percent = 100;
      tick(150);
      gen_offer_percent = 20;
      tick(50);
    end
    gen_mode = GEN_OFF;
    wait_idle();

    require_outcome(OUT_MISS_VICTIM, "miss with a private victim");
    require_outcome(OUT_PROMOTE_VICTIM, "promotion with a shared victim");
    require_outcome(OUT_DEMOTE_RDX_VICTIM, "demotion by RDX with a private victim");
    require_outcome(OUT_DEMOTE_EVICT_VICTIM, "demotion by EVICT with a private victim");
    require_outcome(OUT_TRANSFER, "ownership transfer");
    require_outcome(OUT_ADD_SHARER, "added sharer");
    require_outcome(OUT_EVICT_SHARER, "dropped sharer");
    require_outcome(OUT_EVICT_PRIVATE, "private eviction");
    require_outcome(OUT_EVICT_NONE, "eviction of a line not held");
    require_outcome(OUT_HIT, "hit by the owner");
  endtask

  // A private set whose shared set holds no line of the spread pool
  function automatic int unused_set(input int bank);
    logic [34:0] neighbour;
    neighbour = pool[bank * 64 + urand(32)];
    return urand(4) * 64 + int'(neighbour[11:6] ^ 6'd1);
  endfunction

  task automatic test_parity();
    logic [12:0] tag;
    logic [34:0] first_line;
    logic [34:0] promoted;
    logic [34:0] neighbour;
    logic [34:0] bad_lines [4];
    int first_bank;
    int second_bank;
    int set;

    start_slice();
    build_spread_pool();
    use_cores(16);
    first_bank = urand(4);
    second_bank = (first_bank + 1 + urand(3)) % 4;

    // Background traffic first
    for (int i = 0; i < 16; i++)
      tag = send(OP_RD, pool[(i % 4) * 64 + i], random_core());
    wait_idle();

    // An allocation that writes bad parity, then requests to its private set
    set = unused_set(first_bank);
    first_line = make_addr(first_bank, set, 21'(random32()));
    tag = cfg_write(REG_PARITY_INJECT, 32'(1 << first_bank));
    tag = send(OP_RD, first_line, 4'd1);
    tag = cfg_write(REG_PARITY_INJECT, 32'd0);
    tag = send(OP_RD, first_line, 4'd2);
    tag = send(OP_RDX, make_addr(first_bank, set, 21'(random32())), 4'd3);

    // A promotion that writes bad parity into both tiers, then a neighbour in the same shared set
    set = unused_set(second_bank);
    promoted = make_addr(second_bank, set, 21'(random32()));
    neighbour = make_addr(second_bank, (set + 64) % 256, 21'(random32()));
    tag = send(OP_RD, promoted, 4'd4);
    tag = cfg_write(REG_PARITY_INJECT, 32'(1 << second_bank));
    tag = send(OP_RD, promoted, 4'd5);
    tag = cfg_write(REG_PARITY_INJECT, 32'd0);
    tag = send(OP_RD, neighbour, 4'd6);
    tag = send(OP_EVICT, promoted, 4'd4);

    // Other sets of both banks are unaffected
    for (int i = 16; i < 32; i++)
      tag = send(i % 2 == 0 ? OP_RD : OP_RDX, pool[(i % 2 == 0 ? first_bank : second_bank) * 64 + i], random_core());
    wait_idle();
    tag = cfg_read(REG_PARITY_STATUS);
    tag = cfg_write(REG_PARITY_STATUS, random32());
    tag = cfg_read(REG_PARITY_STATUS);
    wait_idle();

    // The count holds at 255
    bad_lines[0] = first_line;
    bad_lines[1] = promoted;
    bad_lines[2] = neighbour;
    bad_lines[3] = make_addr(second_bank, (set + 128) % 256, 21'(random32()));
    for (int i = 0; i < 260; i++)
      tag = send(OP_RD + 4'(i % 3), bad_lines[i % 4], random_core());
    for (int i = 0; i < 16; i++)
      tag = send(OP_RD, pool[urand(4) * 64 + 16 + i], random_core());
    wait_idle();
    tag = cfg_read(REG_PARITY_STATUS);
    tag = cfg_write(REG_PARITY_STATUS, 32'd0);
    tag = cfg_read(REG_PARITY_STATUS);

    // The register itself
    tag = cfg_write(REG_PARITY_INJECT, 32'hFFFF_FFFF);
    tag = cfg_read(REG_PARITY_INJECT);
    tag = cfg_write(REG_PARITY_INJECT, 32'd0);
    tag = cfg_read(REG_PARITY_INJECT);
    wait_idle();

    // Bad sets stay bad
    for (int i = 0; i < 4; i++)
      tag = send(OP_RDX, bad_lines[i], random_core());
    wait_idle();
    require_outcome(OUT_REJECT_PARITY, "parity rejection");
  endtask

  task automatic test_opcodes();
    logic [12:0] tag;
    logic [31:0] data;

    start_slice();
    build_collision_pool(15, 4, 2, 3);
    use_cores(8);

    // Every unknown opcode once, on lines that are in use
    for (int i = 0; i < 12; i++) begin
      tag = send(OP_RD, pool[(i % 4) * 64 + i], random_core());
      tag = send(unknown_opcode(i), pool[(i % 4) * 64 + i], random_core());
    end
    wait_idle();

    // Unknown opcodes mixed into traffic
    gen_mode = GEN_RANDOM;
    gen_unknown_percent = 15;
    gen_cfg_percent = 3;
    tick(800);
    gen_mode = GEN_OFF;
    wait_idle();

    // Every register: read, write, read
    for (int index = 0; index < 16; index++) begin
      data = random32();
      if (index == int'(REG_BIST_CTRL))
        data[0] = 1'b0;
      tag = cfg_read(4'(index));
      tag = cfg_write(4'(index), data);
      tag = cfg_read(4'(index));
      if (index == int'(REG_PARITY_INJECT)) begin
        tag = cfg_write(4'(index), 32'd0);
        tag = cfg_read(4'(index));
      end
    end
    tag = cfg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    tag = cfg_read(REG_SCRATCH);
    tag = cfg_write(REG_SCRATCH, 32'h0000_0000);
    tag = cfg_read(REG_SCRATCH);
    tag = cfg_write(REG_SCRATCH, random32());
    wait_idle();

    // More traffic, with the registers read in between
    gen_mode = GEN_RANDOM;
    gen_cfg_percent = 5;
    tick(600);
    gen_mode = GEN_OFF;
    require_outcome(OUT_REJECT_OPCODE, "unknown opcode");
    reject_stream();
  endtask

  // Bank responses among unknown opcodes, which the spine rejects. A read can wait for the other three reads
  // and for one reject ahead of each of the four, which adds two cycles a bank to the latency limit.
  localparam int REJECT_STREAM_CYCLES = 2000;
  localparam int REJECT_STREAM_LATENCY = LATENCY_LIMIT + 2 * BANKS;

  task automatic reject_stream();
    logic [12:0] reads [BANKS];
    bit answered [BANKS];
    bit late [BANKS];
    int latency [BANKS];
    int start;
    int responses;
    int rejects;

    wait_idle();
    ha_mode = HA_PROMPT;
    start_slice();
    use_cores(8);

    // One read to each bank, then an unknown opcode in every cycle with a credit
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = send(OP_RD, make_addr(b, urand(256), 21'(random32())), random_core());
      answered[b] = 1'b0;
      late[b] = 1'b0;
      latency[b] = -1;
    end
    gen_offer_percent = 100;
    gen_unknown_percent = 100;
    gen_cfg_percent = 0;
    gen_mode = GEN_RANDOM;
    start = cycle;
    responses = rsp_received;
    while (cycle - start < REJECT_STREAM_CYCLES) begin
      tick(1);
      for (int b = 0; b < BANKS; b++)
        if (!answered[b] && tag_sent[reads[b]]) begin
          if (cycle - sent_cycle[reads[b]] >= REJECT_STREAM_LATENCY && !late[b]) begin
            late[b] = 1'b1;
            fail($sformatf("%s has no response %0d cycles after it entered, with unknown opcodes behind it",
                           describe_request(sent_flit[reads[b]]), cycle - sent_cycle[reads[b]]));
          end
        end else if (!answered[b] && !tag_busy[reads[b]]) begin
          answered[b] = 1'b1;
          latency[b] = seen_cycle[reads[b]] - sent_cycle[reads[b]];
          if (latency[b] > REJECT_STREAM_LATENCY && !late[b])
            fail($sformatf("%s answered after %0d cycles among unknown opcodes, %0d allowed",
                           describe_request(sent_flit[reads[b]]), latency[b], REJECT_STREAM_LATENCY));
        end
    end
    gen_mode = GEN_OFF;
    gen_unknown_percent = 0;
    rejects = rsp_received - responses;
    for (int b = 0; b < BANKS; b++)
      if (answered[b])
        rejects = rejects - 1;

    // The rejects go on at least every other cycle meanwhile
    if (rejects < REJECT_STREAM_CYCLES / 2)
      fail($sformatf("%0d rejects left in the %0d cycles of unknown opcodes", rejects, REJECT_STREAM_CYCLES));
    wait_idle();
    for (int b = 0; b < BANKS; b++)
      if (!answered[b])
        latency[b] = seen_cycle[reads[b]] - sent_cycle[reads[b]];
    $display("unknown opcodes for %0d cycles: %0d rejects left, the reads answered after %0d, %0d, %0d and %0d cycles",
             REJECT_STREAM_CYCLES, rejects, latency[0], latency[1], latency[2], latency[3]);
  endtask

  // A line that is tracked and has nothing in flight
  task automatic settled_private_line(output logic [34:0] addr, output logic [3:0] holder, output bit ok);
    int state;
    logic [3:0] owner;
    logic [15:0] sharers;
    ok = 1'b0;
    addr = pool[urand(4) * 64];
    holder = 4'd0;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < pool_size[b]; i++) begin
        model_line_state(pool[b * 64 + i], state, owner, sharers);
        if (!ok && state == LINE_PRIVATE && set_busy[shared_row(pool[b * 64 + i])] == 0 &&
            model_parity_state(pool[b * 64 + i]) == PARITY_GOOD) begin
          ok = 1'b1;
          addr = pool[b * 64 + i];
          holder = owner;
        end
      end
  endtask

  // The first request after a reset enters in the cycle after the first credit pulse
  task automatic first_request_after_reset(input logic [34:0] addr, input logic [3:0] core);
    logic [12:0] tag;
    int start;
    start = cycle;
    while (credits == 0) begin
      tick(1);
      if (cycle - start > 2000)
        fatal("no request credit after reset");
    end
    tag = send(OP_RD, addr, core);
    wait_response(tag);
    if (sent_cycle[tag] != first_credit_cycle + 1)
      fatal("testbench error: first request after reset not sent in the first allowed cycle");
    $display("reset %0d: rst_n low in cycles %0d to %0d, first credit in cycle %0d, first request in cycle %0d",
             resets, fall_cycle, rise_cycle - 1, first_credit_cycle, sent_cycle[tag]);
  endtask

  task automatic test_reset();
    logic [12:0] tag;
    logic [34:0] known;
    logic [3:0] holder;
    bit ok;

    // From the power-up state, with both inputs toggling under reset
    tick(5 + urand(40));
    garbage_enable = 1'b1;
    build_collision_pool(15, 4, 2, 2);
    use_cores(8);
    reset_slice(4);
    first_request_after_reset(pool[0], 4'd1);
    wait_credits(REQUEST_CREDITS);

    // Sixteen responses leave without a credit pulse, and no more
    ha_mode = HA_HOLD;
    for (int i = 0; i < 24; i++)
      tag = send(OP_RD, pool[(i % 4) * 64 + i % 8], random_core());
    tick(150);
    if (rsp_received != RESPONSE_CREDITS)
      fail($sformatf("%0d responses left after reset with %0d credits", rsp_received, RESPONSE_CREDITS));
    ha_mode = HA_PROMPT;
    wait_idle();

    // Resets in mid-traffic, of the minimum length and longer
    for (int round = 0; round < 4; round++) begin
      tag = cfg_write(REG_SCRATCH, random32());
      gen_mode = GEN_RANDOM;
      gen_cfg_percent = 2;
      ha_mode = round == 2 ? HA_RANDOM : HA_PROMPT;
      ha_percent = 30;
      tick(100 + urand(300));
      settled_private_line(known, holder, ok);
      reset_slice(round % 2 == 0 ? 4 : 5 + urand(30));
      ha_mode = HA_PROMPT;

      // Another core reads the line, which would promote it had it survived the reset
      first_request_after_reset(known, holder ^ 4'd1);
      tag = cfg_read(REG_SCRATCH);
      tag = cfg_read(REG_PARITY_INJECT);
      wait_idle();
    end

    // A reset while BIST runs
    tag = cfg_write(REG_BIST_CTRL, 32'h1);
    tick(300 + urand(200));
    reset_slice(4);
    wait_credits(1);
    tag = cfg_read(REG_BIST_STATUS);
    tag = cfg_read(REG_BIST_CYCLES);
    for (int i = 0; i < 8; i++)
      tag = send(OP_RD, pool[(i % 4) * 64 + i], random_core());
    wait_idle();
    gen_mode = GEN_RANDOM;
    tick(300);
    gen_mode = GEN_OFF;
  endtask

  // The spine's reset register and both synchronizer stages have no reset and can power up at 1, so the design's
  // assertions would judge a random state. They stay off until rst_n is held low for a fourth cycle, which is when
  // the spine register has taken the reset.
  initial begin
    $assertoff;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8; i++)
      random_state[31:0] = random32();
    slice_id = 4'(urand(16));
    for (int i = 0; i < 16; i++)
      core_list[i] = 4'(i);
    clear_pools();
    clear_scoreboard();
    clear_sweeps();
    for (int b = 0; b < 4; b++) begin
      for (int row = 0; row < 256; row++)
        faulty_private_row[b][row] = 1'b0;
      for (int row = 0; row < 64; row++)
        faulty_shared_row[b][row] = 1'b0;
    end
    if ($value$plusargs("sram_fault=%s", fault_spec)) begin
      faulty_macros(fault_spec, fault_bits);
      model_set_bist_faults(fault_bits);
    end
    model_reset();
    model_clear_counts();
    $display("test %s, seed %0d, slice %0d, clock %0.3f ns", test_name, seed, slice_id, period_ns);

    // The reset run starts from whatever state the slice powers up in
    if (test_name == "reset") begin
      rst_level = 1'b1;
      rst_n = 1'b1;
    end

    fork
      forever #(period_ns / 2.0) clk = !clk;
    join_none

    if (test_name == "workload")
      test_workload();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "one_bank")
      test_one_bank();
    else if (test_name == "two_banks")
      test_two_banks();
    else if (test_name == "cfg_lanes_full")
      test_cfg_lanes_full();
    else if (test_name == "credits_withheld")
      test_credits_withheld();
    else if (test_name == "collisions")
      test_collisions();
    else if (test_name == "parity")
      test_parity();
    else if (test_name == "opcodes")
      test_opcodes();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "mixed")
      test_mixed();
    else
      fatal({"unknown test ", test_name});
    finish_run();
  end

  `include "bist_diag.svh"

endmodule
