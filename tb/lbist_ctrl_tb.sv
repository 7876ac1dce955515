// Self-checking top-level testbench of lbist_ctrl, one test per +test=NAME
`timescale 1ns/1ps

module lbist_ctrl_tb;
  import bench_pkg::*;

  localparam realtime FABRIC_PERIOD = 2.5;

  // Shortest fabric_rst_n that the interface allows, in fabric_clk cycles.
  // +fabric_reset_cycles=N drives the shortest resets with N cycles instead,
  // to show that the bench fails on a shorter reset.
  localparam int FABRIC_RESET_CYCLES = 3;
  int fabric_reset_cycles = FABRIC_RESET_CYCLES;

  initial
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  realtime core_period = 1.111;
  realtime core_high = 0.555;

  initial begin
    real period_ns;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
    end
  end

  // Controller and its surroundings
  logic [CHAINS-1:0] chain_drive;
  logic [CHAINS-1:0] chain_return;
  logic capture_req;
  logic capture_ack;
  logic [63:0] fabric_rx_data;
  logic fabric_rx_last;
  logic fabric_rx_valid;
  logic fabric_rx_ready;
  logic [63:0] fabric_tx_data;
  logic fabric_tx_last;
  logic fabric_tx_valid;
  logic fabric_tx_ready;

  lbist_ctrl dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .chain_drive     (chain_drive),
    .chain_return    (chain_return),
    .capture_req     (capture_req),
    .capture_ack     (capture_ack),
    .fabric_rx_data  (fabric_rx_data),
    .fabric_rx_last  (fabric_rx_last),
    .fabric_rx_valid (fabric_rx_valid),
    .fabric_rx_ready (fabric_rx_ready),
    .fabric_tx_data  (fabric_tx_data),
    .fabric_tx_last  (fabric_tx_last),
    .fabric_tx_valid (fabric_tx_valid),
    .fabric_tx_ready (fabric_tx_ready),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  tile_model u_tile (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .chain_drive  (chain_drive),
    .chain_return (chain_return),
    .capture_req  (capture_req),
    .capture_ack  (capture_ack)
  );

  fabric_driver u_fabric (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_rst_n   (core_rst_n),
    .rx_data      (fabric_rx_data),
    .rx_last      (fabric_rx_last),
    .rx_valid     (fabric_rx_valid),
    .rx_ready     (fabric_rx_ready),
    .tx_data      (fabric_tx_data),
    .tx_last      (fabric_tx_last),
    .tx_valid     (fabric_tx_valid),
    .tx_ready     (fabric_tx_ready)
  );

  // Random data
  function automatic seed_t random_seed();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic chain_word_t random_word();
    chain_word_t word;
    for (int part = 0; part < CHAINS / 32; part++)
      word[32 * part +: 32] = $urandom();
    return word;
  endfunction

  // A mask with about percent/100 of its chains blocked
  function automatic chain_word_t random_mask(int percent);
    chain_word_t word;
    for (int chain = 0; chain < CHAINS; chain++)
      word[chain] = $urandom_range(99) < percent;
    return word;
  endfunction

  function automatic int blocked_chain(chain_word_t mask);
    int chain;
    do
      chain = $urandom_range(CHAINS - 1);
    while (!mask[chain]);
    return chain;
  endfunction

  function automatic unknown_cell_t unknown_cell(int pattern, int chain, int cycle);
    unknown_cell_t unknown;
    unknown.pattern = pattern;
    unknown.chain = chain;
    unknown.cycle = cycle;
    return unknown;
  endfunction

  // Waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_fabric_idle(int timeout_cycles = 20000);
    int cycles = 0;
    while (!requests.idle() && cycles < timeout_cycles) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (!requests.idle())
      bench_error("fabric traffic did not drain");
  endtask

  // Resets
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_cycles(4);
    u_fabric.checking = 1;
    u_tile.checking = 1;
    fabric_cycles(8);
    #0.7;
    core_rst_n = 1'b1;
    fabric_cycles(3);
    #0.4;
    fabric_rst_n = 1'b1;
    fabric_cycles(2);
  endtask

  // Core reset low for about the given number of core cycles, starting just
  // before a fabric edge so that the fabric side samples it.
  task automatic pulse_core_reset(int cycles, bit sampled = 1);
    @(posedge fabric_clk);
    if (sampled)
      #(FABRIC_PERIOD - 0.4);
    else
      #0.4;
    core_rst_n = 1'b0;
    #(core_period * cycles);
    core_rst_n = 1'b1;
  endtask

  // Every fabric reset at least as long as the interface allows
  realtime fabric_reset_fall = 0;

  always @(negedge fabric_rst_n)
    fabric_reset_fall = $realtime;

  always @(posedge fabric_rst_n)
    if ($realtime - fabric_reset_fall < FABRIC_PERIOD * FABRIC_RESET_CYCLES - 0.001)
      bench_error($sformatf("fabric_rst_n low for %0.3f ns, shorter than %0d fabric_clk cycles",
                            $realtime - fabric_reset_fall, FABRIC_RESET_CYCLES));

  task automatic pulse_fabric_reset(int cycles);
    @(posedge fabric_clk);
    #0.9;
    fabric_rst_n = 1'b0;
    #(FABRIC_PERIOD * cycles);
    fabric_rst_n = 1'b1;
  endtask

  // Until the ports have settled after the latest core reset
  task automatic wait_core_reset_settled();
    int cycles = 0;
    while ((requests.core_resets_settled != requests.core_reset_events || !core_rst_n) && cycles < 1000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (cycles >= 1000)
      bench_error("core reset did not settle at the fabric ports");
  endtask

  // Runs
  task automatic start_run(run_plan plan);
    u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
    requests.simple_request(OP_START, STATUS_OK);
  endtask

  task automatic wait_run_end(string what, int timeout_cycles = 200000);
    int cycles = 0;
    bit [63:0] value;

    while (!u_tile.run_complete() && u_tile.armed && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!u_tile.run_complete()) begin
      bench_error($sformatf("%s: the run did not reach the end of its last phase (tile phase %0d)", what,
                            u_tile.phase));
      stop_requested = 1;
      return;
    end
    for (int poll = 0; poll < 40; poll++) begin
      requests.read_register(REG_STATUS, value);
      if (!value[STATUS_ACTIVE])
        return;
      fabric_cycles(10);
    end
    bench_error($sformatf("%s: STATUS.active still set after the last phase", what));
  endtask

  task automatic run_and_check(run_plan plan, string what, int seeds_now = 2);
    plan.compute();
    requests.load_plan(plan, seeds_now);
    start_run(plan);
    for (int seed = seeds_now; seed < plan.seeds_needed(); seed++)
      requests.write_seed_when_room(plan.seeds[seed]);
    wait_run_end(what);
    requests.check_results(plan, what);
  endtask

  // Abort, which also empties the seed queue
  task automatic abort_run();
    int id;
    int received;
    bit [63:0] data [$];

    id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
    u_tile.abort_sent();
    requests.wait_response(id, received, data);
    u_tile.disarm();
    sent_seeds.delete();
  endtask

  // A plan with random seeds and no schedule
  function automatic run_plan new_plan(int shift_length, int pattern_count, int interval_length, bit reseed);
    run_plan plan = new();
    plan.shift_length = shift_length;
    plan.pattern_count = pattern_count;
    plan.interval_length = interval_length;
    plan.reseed = reseed;
    for (int seed = 0; seed < plan.seeds_needed(); seed++)
      plan.seeds.push_back(random_seed());
    return plan;
  endfunction

  // Registers, errors, rewritten memory entries, and random returns in phase 0
  task automatic test_registers();
    run_plan plan;
    chain_word_t mask_a;
    chain_word_t mask_b;
    bit [7:0] unknown_addresses [6] = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h10, 8'hFF};
    bit [7:0] unknown_opcodes [6] = '{8'h00, 8'h0B, 8'h0C, 8'h7F, 8'h80, 8'hFF};
    seed_t queued_seeds [2];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 6;
    requests.rx_gap_percent = 20;
    requests.tx_ready_percent = 70;
    power_on_reset();
    requests.check_reset_values("after power-on reset");

    // Field widths
    requests.write_register(REG_CONTROL, '1);
    requests.write_register(REG_SHIFT_LENGTH, '1);
    requests.write_register(REG_PATTERN_COUNT, '1);
    requests.write_register(REG_INTERVAL_LENGTH, '1);
    requests.write_register(REG_SCHEDULE_LENGTH, '1);
    requests.expect_register(REG_CONTROL, 64'h1, "all-ones write");
    requests.expect_register(REG_SHIFT_LENGTH, 64'hFFF, "all-ones write");
    requests.expect_register(REG_PATTERN_COUNT, 64'hFFFF, "all-ones write");
    requests.expect_register(REG_INTERVAL_LENGTH, 64'hFFFF, "all-ones write");
    requests.expect_register(REG_SCHEDULE_LENGTH, 64'h1FF, "all-ones write");

    // Distinct values, so that a write to the wrong register shows
    requests.write_register(REG_CONTROL, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'h5A3);
    requests.write_register(REG_PATTERN_COUNT, 64'h2C4B);
    requests.write_register(REG_INTERVAL_LENGTH, 64'h0317);
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0A6);

    // Read-only and unknown registers
    requests.write_register(REG_STATUS, '1, STATUS_ADDRESS);
    requests.write_register(REG_FAIL_VECTOR, '1, STATUS_ADDRESS);
    requests.write_register(REG_FIRST_FAIL, '1, STATUS_ADDRESS);
    foreach (unknown_addresses[a]) begin
      bit [63:0] value;
      requests.write_register(unknown_addresses[a], '1, STATUS_ADDRESS);
      requests.read_register(unknown_addresses[a], value, STATUS_ADDRESS);
    end
    requests.expect_register(REG_CONTROL, 64'h0, "after refused writes");
    requests.expect_register(REG_SHIFT_LENGTH, 64'h5A3, "after refused writes");
    requests.expect_register(REG_PATTERN_COUNT, 64'h2C4B, "after refused writes");
    requests.expect_register(REG_INTERVAL_LENGTH, 64'h0317, "after refused writes");
    requests.expect_register(REG_SCHEDULE_LENGTH, 64'h0A6, "after refused writes");
    requests.expect_register(REG_STATUS, 64'h0, "after refused writes");
    requests.expect_register(REG_FAIL_VECTOR, 64'h0, "after refused writes");
    requests.expect_register(REG_FIRST_FAIL, 64'h0, "after refused writes");

    // Unknown opcodes
    foreach (unknown_opcodes[o])
      requests.simple_request(unknown_opcodes[o], STATUS_OPCODE);

    // A third seed with no run to take one
    queued_seeds[0] = random_seed();
    queued_seeds[1] = random_seed();
    requests.write_seed(queued_seeds[0]);
    requests.write_seed(queued_seeds[1]);
    void'(requests.post(make_header(OP_SEED_WRITE), '{64'h1, 64'h2}, STATUS_FULL));
    requests.expect_status(status_word(0, 0, 0, 0, 0, 0, 2, 0, 0), '1, "after a refused seed");

    // More than 64 intervals
    requests.write_register(REG_PATTERN_COUNT, 64'd64);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd0);
    requests.simple_request(OP_START, STATUS_CONFIG);
    requests.write_register(REG_PATTERN_COUNT, 64'd129);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd1);
    requests.simple_request(OP_START, STATUS_CONFIG);
    requests.expect_status(status_word(0, 0, 0, 0, 0, 0, 2, 0, 0), '1, "after refused starts");

    // Exactly 64 intervals are accepted, and the run is then aborted
    begin
      unknown_cell_t no_unknowns [$];
      int id;
      int received;
      bit [63:0] data [$];

      requests.write_register(REG_SHIFT_LENGTH, 64'd3);
      requests.write_register(REG_PATTERN_COUNT, 64'd127);
      requests.write_register(REG_SCHEDULE_LENGTH, 64'd0);
      u_tile.arm(4, 128, 2, 0, no_unknowns);
      requests.simple_request(OP_START, STATUS_OK);
      id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(id, received, data);
      u_tile.disarm();
      sent_seeds.delete();
      requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFB, "after a run of 64 intervals");
    end

    // Every memory entry of the run is first written with other data
    plan = new_plan(13, 5, 2, 0);
    mask_a = random_mask(50);
    mask_b = random_mask(50);
    plan.set_mask(4, mask_a);
    plan.set_mask(9, mask_b);
    plan.add_window(0, 1, 2, 3, 7, 4);
    plan.add_window(1, 1, 2, 9, 12, 9);
    plan.schedule_length = 2;
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(mask_a), 3));
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(mask_a), 7));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(mask_b), 12));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(mask_b), 9));
    plan.compute();
    requests.write_wide(OP_MASK_WRITE, 4, '1);
    requests.write_wide(OP_MASK_WRITE, 9, ~mask_b);
    requests.write_schedule(1, schedule_entry(0, 4, 0, 12, 4));
    requests.write_wide(OP_GOLDEN_WRITE, 1, random_word());
    requests.write_wide(OP_GOLDEN_WRITE, 2, ~plan.goldens[2]);
    requests.load_plan(plan, 1);
    start_run(plan);
    wait_run_end("first run");
    requests.check_results(plan, "first run");

    // A second run restarts the MISRs and the log
    plan.seeds[0] = random_seed();
    plan.compute();
    requests.write_goldens(plan);
    requests.write_seed(plan.seeds[0]);
    start_run(plan);
    wait_run_end("second run");
    requests.check_results(plan, "second run");
  endtask

  // One-pattern intervals with reseeding, seeds written early and late
  task automatic test_reseed();
    run_plan plan;
    int ids [$];
    int received;
    bit [63:0] data [$];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 3;
    requests.rx_gap_percent = 10;
    requests.tx_ready_percent = 80;
    power_on_reset();

    plan = new_plan(16, 10, 1, 1);
    plan.set_mask(2, random_mask(30));
    plan.add_window(0, 3, 5, 4, 9, 2);
    plan.schedule_length = 1;
    plan.compute();
    requests.load_plan(plan, 2);
    start_run(plan);

    // Seed 2 fits once the start has taken seed 0, and seed 3 goes in when
    // interval 1 has taken seed 1
    ids.push_back(requests.post_seed(plan.seeds[2]));
    requests.wait_response(ids[0], received, data);
    requests.write_seed_when_room(plan.seeds[3]);

    // Late seeds: the run waits between phases with capture_req high
    for (int seed = 4; seed < 10; seed++) begin
      if (seed % 2 == 0) begin
        int cycles = 0;
        while (!(u_tile.phase == seed && u_tile.holding()) && cycles < 20000) begin
          @(posedge core_clk);
          cycles++;
        end
        core_cycles(40);
        if (!(u_tile.phase == seed && u_tile.holding()))
          bench_error($sformatf("run did not wait for seed %0d with capture_req high", seed));
        requests.expect_status(status_word(1, 0, 0, 0, 0, 1, 0, seed - 1, seed - 2), 64'h3F_3FFF,
                      $sformatf("waiting for seed %0d", seed));
        core_cycles(20);
      end
      requests.write_seed_when_room(plan.seeds[seed]);
    end
    wait_run_end("one-pattern intervals");
    requests.check_results(plan, "one-pattern intervals");

    // Longer phases, a slow tile, and a last interval of one pattern
    u_tile.ack_delay_min = 5;
    u_tile.ack_delay_max = 20;
    plan = new_plan(37, 7, 3, 1);
    plan.set_mask(5, random_mask(40));
    plan.add_window(0, 2, 4, 30, 36, 5);
    plan.schedule_length = 1;
    plan.compute();
    requests.load_plan(plan, 1);
    start_run(plan);
    for (int seed = 1; seed < 3; seed++) begin
      int cycles = 0;
      while (!(u_tile.phase == 3 * seed && u_tile.holding()) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      core_cycles(30);
      requests.write_seed(plan.seeds[seed]);
    end

    // Two surplus seeds fill the queue, and a third is refused
    ids.delete();
    ids.push_back(requests.post_seed(random_seed()));
    ids.push_back(requests.post_seed(random_seed()));
    ids.push_back(requests.post(make_header(OP_SEED_WRITE), '{64'h3, 64'h4}, STATUS_FULL));
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    wait_run_end("three-pattern intervals");
    requests.check_results(plan, "three-pattern intervals");
  endtask

  // Traffic in both directions cut by a reset
  int cut_response_id;
  int cut_request_id;

  task automatic start_cut_traffic(int index);
    longint sent;
    int cycles = 0;

    cut_response_id = requests.post(make_header(OP_SIGNATURE_READ), '{}, STATUS_ANY);
    while (!(requests.in_response && requests.response_data.size() >= 3) && cycles < 5000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (!requests.in_response)
      bench_error("signature response did not start");
    sent = requests.words_sent;
    cut_request_id = requests.post_wide(OP_MASK_WRITE, index, random_word(), STATUS_ANY);
    cycles = 0;
    while (requests.words_sent < sent + 5 && cycles < 300) begin
      @(posedge fabric_clk);
      cycles++;
    end
  endtask

  task automatic first_access_after_reset(bit [63:0] value, string what);
    bit [63:0] data [$];
    int id;
    int received;

    id = requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{value}, STATUS_OK);
    requests.wait_response(id, received, data);
    requests.expect_register(REG_SHIFT_LENGTH, value & 64'hFFF, what);
    if (requests.arrived(cut_response_id) || requests.arrived(cut_request_id))
      bench_error($sformatf("%s: a request cut by the reset was answered", what));
  endtask

  // Core resets in mid-traffic and mid-handshake
  task automatic test_core_reset();
    run_plan plan;
    unknown_cell_t no_unknowns [$];
    longint closed;

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 4;
    power_on_reset();
    requests.write_register(REG_CONTROL, 64'h1);

    // One-cycle and long resets, both seen by the fabric clock, and a short
    // one that falls between two fabric edges
    for (int round = 0; round < 3; round++) begin
      int cycles = (round == 1) ? 40 : 1;
      string what = (round == 0) ? "one-cycle core reset" : (round == 1) ? "long core reset" :
                    "core reset between fabric edges";

      requests.rx_gap_percent = 30;
      requests.tx_ready_percent = 15;
      requests.write_register(REG_PATTERN_COUNT, 64'h77);
      requests.write_seed(random_seed());
      start_cut_traffic(6);
      closed = requests.closing_words;

      // The fabric is not reset, so it finishes the cut mask write, and the
      // port discards the rest of it
      pulse_core_reset(cycles, round != 2);
      wait_core_reset_settled();
      requests.tx_ready_percent = 60;
      first_access_after_reset(64'h100 + round, what);
      if (requests.closing_words != closed + 1)
        bench_error($sformatf("%s: %0d closing words for the cut response, expected 1", what,
                              requests.closing_words - closed));
      requests.expect_register(REG_CONTROL, 64'h0, what);
      requests.expect_register(REG_PATTERN_COUNT, 64'h0, what);
      requests.expect_status('0, '1, what);
      requests.write_register(REG_CONTROL, 64'h1);
    end

    // Two core resets in quick succession, the second while the first is
    // still being released at the fabric side
    for (int gap = 1; gap <= 20; gap++) begin
      pulse_core_reset(1);
      core_cycles(gap);
      #0.2;
      core_rst_n = 1'b0;
      core_cycles(1);
      core_rst_n = 1'b1;
      wait_core_reset_settled();
      first_access_after_reset(64'h400 + gap, $sformatf("core resets %0d cycles apart", gap));
    end

    // A core reset in the middle of a failing run clears its results
    requests.rx_gap_percent = 10;
    requests.tx_ready_percent = 90;
    plan = new_plan(6, 12, 2, 0);
    plan.compute();
    plan.goldens[0][64 * 5] ^= 1'b1;
    plan.goldens[1][64 * 9 + 3] ^= 1'b1;
    requests.load_plan(plan, 1);
    requests.write_seed(random_seed());
    start_run(plan);
    begin
      int cycles = 0;
      while (!(u_tile.phase == 6 && u_tile.shift_count == 3) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    #0.3;
    core_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b1;
    wait_core_reset_settled();
    requests.check_reset_values("after a core reset in a failing run");

    // A core reset while the tile still owes an acknowledge. The goldens of
    // the run after it are written first, since the memories survive the reset.
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    plan = new_plan(5, 20, 5, 0);
    plan.compute();
    requests.write_goldens(plan);
    requests.write_register(REG_SHIFT_LENGTH, 64'd7);
    requests.write_register(REG_PATTERN_COUNT, 64'd3);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd1);
    requests.write_seed(random_seed());
    u_tile.arm(8, 4, 2, 0, no_unknowns);
    u_tile.late_ack_delay = CAPTURE_ACK_MAX;
    requests.simple_request(OP_START, STATUS_OK);
    begin
      int cycles = 0;
      while (!u_tile.waiting_for_ack() && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    core_cycles(2);
    #0.2;
    core_rst_n = 1'b0;
    core_cycles(3);
    core_rst_n = 1'b1;
    wait_core_reset_settled();

    // The start arrives before the late acknowledge, and phase 0 must wait
    // until capture_ack has been low for CAPTURE_ACK_MAX cycles.
    begin
      int ids [$];
      int received;
      bit [63:0] data [$];

      ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{64'(plan.shift_length - 1)},
                                  STATUS_OK));
      ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_PATTERN_COUNT), '{64'(plan.pattern_count - 1)},
                                  STATUS_OK));
      ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_INTERVAL_LENGTH),
                                  '{64'(plan.interval_length - 1)}, STATUS_OK));
      ids.push_back(requests.post_seed(plan.seeds[0]));
      u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
      ids.push_back(requests.post(make_header(OP_START), '{}, STATUS_OK));
      ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
      foreach (ids[i])
        requests.wait_response(ids[i], received, data);
      if (data.size() != 1 || data[0][STATUS_ACTIVE] != 1'b1 || data[0][STATUS_DONE] != 1'b0)
        bench_error("run after a core reset is not active");
      if (data.size() == 1 && !data[0][STATUS_WAITING])
        bench_error("run waiting for the capture guard does not show STATUS.waiting");
    end
    wait_run_end("run after a late acknowledge");
    $display("run after a late acknowledge: phase 0 began %0d cycles after capture_ack was last high",
             u_tile.guard_margin);
    requests.check_results(plan, "run after a late acknowledge");
  endtask

  // Fabric resets of the shortest length allowed
  // A fabric that leaves its reset offers a register read at once and holds
  // it until it moves. The read must be answered, and the first response
  // word that moves after fabric_rst_n rises must be the header of its
  // response, even with responses waiting at the transmit port at the fall.
  bit release_watch = 0;
  bit release_moved = 0;
  stream_word_t release_first_word = '0;

  always @(posedge fabric_clk)
    if (release_watch && fabric_rst_n && !release_moved && fabric_tx_valid && fabric_tx_ready) begin
      release_moved = 1;
      release_first_word = {fabric_tx_last, fabric_tx_data};
    end

  task automatic shortest_reset_trial(realtime fall_delay, bit responses_waiting, bit [63:0] value);
    bit [63:0] header = make_header(OP_REGISTER_READ, REG_INTERVAL_LENGTH);
    stream_word_t expected_first = {1'b0, 28'h0, 4'(STATUS_OK), header[31:0]};
    string what;
    bit [63:0] data [$];
    int id;
    int received;
    int cycles = 0;

    what = $sformatf("%0d-cycle fabric reset %0.2f ns after an edge", fabric_reset_cycles, fall_delay);
    if (responses_waiting)
      what = {what, ", responses waiting"};
    wait_fabric_idle();
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    requests.write_register(REG_INTERVAL_LENGTH, value);

    // Four two-word STATUS responses held back, then taken at random
    if (responses_waiting) begin
      requests.tx_ready_percent = 0;
      for (int read = 0; read < 4; read++)
        void'(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
      while ((requests.send_queue.size() > 0 || !fabric_tx_valid) && cycles < 200) begin
        @(posedge fabric_clk);
        cycles++;
      end
      fabric_cycles(20);
      requests.tx_ready_percent = 50;
      fabric_cycles(2);
    end

    // Reset, then the read from the first cycle after it
    @(posedge fabric_clk);
    #(fall_delay);
    if (responses_waiting && !fabric_tx_valid)
      bench_error($sformatf("%s: no response word at the transmit port at the fall, so nothing was tested", what));
    fabric_rst_n = 1'b0;
    #(FABRIC_PERIOD * fabric_reset_cycles);
    fabric_rst_n = 1'b1;
    release_moved = 0;
    release_watch = 1;
    id = requests.post(header, '{}, STATUS_OK);
    u_fabric.offer_now();
    cycles = 0;
    while (!requests.arrived(id) && cycles < 2000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    release_watch = 0;
    requests.tx_ready_percent = 100;

    if (release_moved && release_first_word != expected_first)
      bench_error($sformatf("%s: the first response word after fabric_rst_n rose is %h, not the header %h",
                            what, release_first_word, expected_first));
    if (!requests.arrived(id)) begin
      bench_error($sformatf("%s: the read offered as fabric_rst_n rose was not answered in 2000 fabric cycles",
                            what));
      return;
    end
    requests.take_response(id, received, data);
    if (data.size() != 1 || data[0] != value)
      bench_error($sformatf("%s: the read offered as fabric_rst_n rose returned %h, expected %h", what,
                            (data.size() > 0) ? data[0] : '0, value));
  endtask

  task automatic shortest_fabric_resets();
    realtime fall_delays [5] = '{0.1, 0.6, 1.25, 1.9, 2.4};

    foreach (fall_delays[fall])
      for (int waiting = 0; waiting < 2; waiting++)
        shortest_reset_trial(fall_delays[fall], waiting, 64'(8'h30 + 2 * fall + waiting));
    $display("shortest fabric resets: %0d-cycle resets at %0d phases, idle and with responses waiting",
             fabric_reset_cycles, $size(fall_delays));
  endtask

  // Fabric resets in mid-traffic and during a run
  task automatic test_fabric_reset();
    run_plan plan;
    longint closed;
    seed_t kept_seed = random_seed();

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 4;
    power_on_reset();

    // The core domain has been reset alone before the fabric resets below
    pulse_core_reset(4);
    wait_core_reset_settled();
    requests.write_register(REG_INTERVAL_LENGTH, 64'h2A);
    requests.write_seed(kept_seed);

    for (int round = 0; round < 2; round++) begin
      string what = (round == 0) ? "shortest fabric reset" : "long fabric reset";

      requests.rx_gap_percent = 30;
      requests.tx_ready_percent = 15;
      closed = requests.closing_words;
      start_cut_traffic(11);
      pulse_fabric_reset((round == 0) ? fabric_reset_cycles : 30);
      requests.tx_ready_percent = 60;
      first_access_after_reset(64'h200 + round, what);
      if (requests.closing_words != closed)
        bench_error($sformatf("%s: a closing word was sent", what));
      requests.expect_register(REG_INTERVAL_LENGTH, 64'h2A, what);
      requests.expect_status(status_word(0, 0, 0, 0, 0, 0, 1, 0, 0), 64'hFF, what);
    end

    // The run goes on through fabric resets
    requests.rx_gap_percent = 10;
    requests.tx_ready_percent = 80;
    plan = new_plan(24, 12, 4, 0);
    plan.seeds[0] = kept_seed;
    plan.set_mask(1, random_mask(50));
    plan.add_window(0, 5, 7, 0, 23, 1);
    plan.schedule_length = 1;
    plan.compute();
    requests.load_plan(plan, 0);
    start_run(plan);
    begin
      int cycles = 0;
      while (u_tile.phase < 3 && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    pulse_fabric_reset(fabric_reset_cycles);
    begin
      int cycles = 0;
      while (u_tile.phase < 7 && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    void'(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    pulse_fabric_reset(20);
    wait_run_end("run through fabric resets");
    requests.check_results(plan, "run through fabric resets");

    // An abort that the core side has taken, reset before its response
    abort_before_fabric_reset();

    // The shortest fabric resets, at five phases of fabric_clk
    shortest_fabric_resets();

    // A fabric reset while a core reset is still being released
    for (int gap = 1; gap <= 16; gap++) begin
      pulse_core_reset(1);
      core_cycles(gap);
      #0.3;
      fabric_rst_n = 1'b0;
      #(FABRIC_PERIOD * fabric_reset_cycles);
      fabric_rst_n = 1'b1;
      wait_core_reset_settled();
      first_access_after_reset(64'h500 + gap, $sformatf("fabric reset %0d cycles after a core reset", gap));
    end

    // Both resets at once act as a core reset
    fabric_cycles(1);
    #0.6;
    fabric_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b0;
    fabric_cycles(6);
    fabric_rst_n = 1'b1;
    core_cycles(4);
    core_rst_n = 1'b1;
    first_access_after_reset(64'h3C3, "both resets");
    requests.expect_register(REG_INTERVAL_LENGTH, 64'h0, "both resets");
    requests.expect_status('0, '1, "both resets");
  endtask

  // The tile acknowledges at the latest edge the contract allows, so the
  // abort waits in the core for the handshake to end while the fabric is
  // reset. The abort must still stop the run and empty the seed queue, and
  // its response must be dropped, so the first response after the reset is
  // the one to the next request.
  task automatic abort_before_fabric_reset();
    string what = "abort taken before a fabric reset";
    run_plan plan;
    int abort_id;
    int status_id;
    int received;
    int cycles = 0;
    longint sent;
    bit [63:0] data [$];
    bit [63:0] expected;

    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    plan = new_plan(10, 6, 2, 0);
    plan.compute();
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'(plan.shift_length - 1));
    requests.write_register(REG_PATTERN_COUNT, 64'(plan.pattern_count - 1));
    requests.write_register(REG_INTERVAL_LENGTH, 64'(plan.interval_length - 1));
    requests.write_seed(plan.seeds[0]);
    requests.write_seed(random_seed());
    u_tile.late_ack_delay = CAPTURE_ACK_MAX;
    start_run(plan);
    while (!u_tile.waiting_for_ack() && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!u_tile.waiting_for_ack())
      bench_error($sformatf("%s: the run never reached its first capture handshake", what));

    // Abort moves at the port
    sent = requests.words_sent;
    abort_id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
    u_tile.abort_sent();
    cycles = 0;
    while (requests.words_sent == sent && cycles < 100) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (requests.words_sent == sent)
      bench_error($sformatf("%s: the abort was not accepted", what));

    // Fabric reset before the acknowledge
    // Eight fabric cycles are about 18 core cycles, far more than the receive
    // FIFO needs to hand the abort to the core, and the acknowledge is still
    // about 40 core cycles away.
    fabric_cycles(8);
    if (!u_tile.waiting_for_ack())
      bench_error($sformatf("%s: the acknowledge came before the fabric reset, so nothing was tested", what));
    pulse_fabric_reset(fabric_reset_cycles);
    status_id = requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK);
    requests.wait_response(status_id, received, data);

    // Effect kept, response dropped
    if (requests.arrived(abort_id))
      bench_error($sformatf("%s: the abort was answered after the fabric reset", what));
    if (!u_tile.handshake_idle() || capture_req)
      bench_error($sformatf("%s: STATUS was answered with the capture handshake open", what));
    expected = status_word(0, 0, 0, 0, 1, 0, 0, 0, 0);
    if (data.size() != 1 || (data[0] & 64'hFF) != expected)
      bench_error($sformatf("%s: STATUS after the reset reads %h, expected %h under mask FF", what,
                            (data.size() > 0) ? data[0] : '0, expected));
    if (u_tile.phase != 1)
      bench_error($sformatf("%s: the tile is in phase %0d, so the run went on after the abort", what,
                            u_tile.phase));
    u_tile.disarm();
    sent_seeds.delete();
    core_cycles(100);
    if (u_tile.captures_in_run != 1)
      bench_error($sformatf("%s: %0d capture requests in the aborted run, expected 1", what,
                            u_tile.captures_in_run));
  endtask

  // Requests refused in a run, and abort
  task automatic test_busy();
    run_plan plan;
    chain_word_t word;
    bit [63:0] data [$];
    int ids [$];
    int statuses [$];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 8;
    requests.rx_gap_percent = 10;
    requests.tx_ready_percent = 80;
    power_on_reset();

    plan = new_plan(20, 30, 5, 0);
    plan.set_mask(7, random_mask(50));
    plan.add_window(0, 2, 9, 5, 14, 7);
    plan.schedule_length = 1;
    plan.compute();
    requests.load_plan(plan, 1);
    start_run(plan);

    // Refused while the run is active
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{64'h3}, STATUS_BUSY));
    ids.push_back(requests.post(make_header(OP_SCHEDULE_WRITE), '{schedule_entry(0, 29, 0, 19, 7)}, STATUS_BUSY));
    ids.push_back(requests.post_wide(OP_MASK_WRITE, 7, '1, STATUS_BUSY));
    ids.push_back(requests.post_wide(OP_GOLDEN_WRITE, 2, random_word(), STATUS_BUSY));
    ids.push_back(requests.post(make_header(OP_SIGNATURE_READ), '{}, STATUS_BUSY));
    ids.push_back(requests.post(make_header(OP_LOG_READ), '{}, STATUS_BUSY));
    ids.push_back(requests.post(make_header(OP_START), '{}, STATUS_BUSY));
    ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_SHIFT_LENGTH), '{}, STATUS_OK));
    ids.push_back(requests.post_seed(random_seed()));
    foreach (ids[i]) begin
      int received;
      requests.wait_response(ids[i], received, data);
      if (i == 7 && data.size() == 1 && (data[0] & 64'h3F) != 64'h01)
        bench_error($sformatf("STATUS in a run reads %h", data[0]));
      if (i == 8 && data.size() == 1 && data[0] != 64'd19)
        bench_error($sformatf("SHIFT_LENGTH in a run reads %h", data[0]));
    end
    if (u_tile.run_complete())
      bench_error("run ended before the refused requests were answered");
    wait_run_end("run with refused requests");
    requests.check_results(plan, "run with refused requests");

    // Abort with no run changes nothing. The interface also says that abort
    // empties the seed queue, so the seed count is not judged here, and the
    // bench takes whichever count STATUS shows.
    requests.simple_request(OP_ABORT, STATUS_OK);
    requests.expect_status(status_word(0, 1, 0, 0, 0, 0, 0, 0, 0), 64'h3F, "abort with no run");
    begin
      bit [63:0] value;

      requests.read_register(REG_STATUS, value);
      if (value[7:6] == 0)
        sent_seeds.delete();
      else if (value[7:6] != sent_seeds.size())
        bench_error($sformatf("abort with no run: STATUS shows %0d seeds, %0d were queued", value[7:6],
                              sent_seeds.size()));
    end

    // Abort while the run waits for a seed before phase 0
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'd3);
    requests.write_register(REG_PATTERN_COUNT, 64'd1);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd0);
    begin
      unknown_cell_t no_unknowns [$];
      int id;
      int received;

      while (sent_seeds.size() > 0) begin
        u_tile.arm(4, 2, 1, 0, no_unknowns);
        requests.simple_request(OP_START, STATUS_OK);
        wait_run_end("run that empties the seed queue");
      end
      u_tile.arm(4, 2, 1, 0, no_unknowns);
      requests.simple_request(OP_START, STATUS_OK);
      requests.expect_status(status_word(1, 0, 0, 0, 0, 1, 0, 0, 0), 64'hFF, "run waiting for its first seed");
      core_cycles(50);
      if (u_tile.captures_in_run != 0)
        bench_error("run without a seed raised capture_req");
      id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(id, received, data);
      u_tile.disarm();
      sent_seeds.delete();
      requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFF, "after abort before phase 0");
    end

    // Abort in the middle of a phase
    plan = new_plan(12, 8, 4, 0);
    plan.compute();
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'(plan.shift_length - 1));
    requests.write_register(REG_PATTERN_COUNT, 64'(plan.pattern_count - 1));
    requests.write_register(REG_INTERVAL_LENGTH, 64'(plan.interval_length - 1));
    requests.write_seed(plan.seeds[0]);
    start_run(plan);
    begin
      int cycles = 0;
      int received;
      int id;

      while (!(u_tile.phase == 2 && u_tile.shift_count == 5) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(id, received, data);
      if (!u_tile.handshake_idle() || capture_req)
        bench_error("abort in a phase answered with a capture handshake open");
      u_tile.disarm();
      sent_seeds.delete();
    end
    requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFF, "after abort in a phase");

    // Abort during a capture handshake
    u_tile.ack_delay_min = 40;
    u_tile.ack_delay_max = 40;
    plan = new_plan(10, 8, 4, 0);
    plan.compute();
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_goldens(plan);
    requests.write_register(REG_SHIFT_LENGTH, 64'(plan.shift_length - 1));
    requests.write_register(REG_PATTERN_COUNT, 64'(plan.pattern_count - 1));
    requests.write_register(REG_INTERVAL_LENGTH, 64'(plan.interval_length - 1));
    requests.write_seed(plan.seeds[0]);
    start_run(plan);
    begin
      int cycles = 0;
      int received;
      int id;

      while (!(u_tile.phase == 3 && u_tile.waiting_for_ack()) && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (!u_tile.waiting_for_ack())
        bench_error("run before the abort never reached a capture handshake");
      id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(id, received, data);
      if (!u_tile.handshake_idle() || capture_req)
        bench_error("abort answered before the capture handshake ended");
      u_tile.disarm();
      sent_seeds.delete();
    end
    requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'h3F, "after abort");
    core_cycles(300);

    // A good run after the abort
    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 8;
    plan = new_plan(9, 6, 2, 1);
    plan.set_mask(7, random_mask(50));
    plan.add_window(0, 0, 5, 0, 3, 7);
    plan.schedule_length = 1;
    run_and_check(plan, "run after abort");
  endtask

  // Windows with gaps, back to back, at minimum spacing and at the last cycle
  task automatic test_windows();
    run_plan plan;
    chain_word_t masks [10];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 5;
    requests.rx_gap_percent = 15;
    requests.tx_ready_percent = 75;
    power_on_reset();

    plan = new_plan(24, 6, 2, 0);
    for (int pointer = 1; pointer < 10; pointer++) begin
      masks[pointer] = random_mask(40);
      plan.set_mask(pointer, masks[pointer]);
    end
    plan.add_window(0, 0, 1, 2, 5, 1);
    plan.add_window(1, 0, 1, 9, 12, 2);
    plan.add_window(2, 0, 1, 20, 23, 3);
    plan.add_window(3, 2, 2, 0, 3, 4);
    plan.add_window(4, 2, 2, 4, 7, 5);
    plan.add_window(5, 2, 2, 8, 11, 6);
    plan.add_window(6, 2, 2, 12, 23, 7);
    plan.add_window(7, 3, 4, 1, 2, 1);
    plan.add_window(8, 3, 4, 5, 5, 8);
    plan.add_window(9, 3, 4, 9, 10, 2);
    plan.add_window(10, 3, 4, 13, 16, 3);
    plan.add_window(11, 3, 4, 17, 23, 9);
    plan.schedule_length = 12;
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(masks[1]), 2));
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(masks[3]), 23));
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[2]), 12));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[4]), 3));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[5]), 4));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[6]), 11));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[7]), 23));
    plan.unknowns.push_back(unknown_cell(3, blocked_chain(masks[8]), 5));
    plan.unknowns.push_back(unknown_cell(4, blocked_chain(masks[1]), 1));
    plan.unknowns.push_back(unknown_cell(4, blocked_chain(masks[9]), 23));
    run_and_check(plan, "windows of 24-cycle phases");

    // Short phases: a window over the whole phase, one on its last cycle and one on its first
    plan = new_plan(5, 4, 4, 0);
    masks[1] = random_mask(60);
    masks[2] = random_mask(60);
    plan.set_mask(1, masks[1]);
    plan.set_mask(2, masks[2]);
    plan.add_window(0, 1, 1, 0, 4, 1);
    plan.add_window(1, 2, 2, 4, 4, 2);
    plan.add_window(2, 3, 3, 0, 0, 1);
    plan.schedule_length = 3;
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[1]), 0));
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[1]), 4));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[2]), 4));
    plan.unknowns.push_back(unknown_cell(3, blocked_chain(masks[1]), 0));
    run_and_check(plan, "windows of 5-cycle phases");

    // The longest phase, with a window on its last cycle
    plan = new_plan(MAX_SHIFT_LENGTH, 2, 1, 1);
    masks[1] = random_mask(50);
    masks[2] = random_mask(50);
    plan.set_mask(1, masks[1]);
    plan.set_mask(2, masks[2]);
    plan.add_window(0, 0, 1, 0, 3, 1);
    plan.add_window(1, 0, 1, 4000, MAX_SHIFT_LENGTH - 1, 2);
    plan.schedule_length = 2;
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(masks[2]), MAX_SHIFT_LENGTH - 1));
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[1]), 0));
    run_and_check(plan, "windows of 4,096-cycle phases");

    // Phases of one cycle, where the acknowledge of one capture is still
    // high when the next request rises
    plan = new_plan(1, 12, 3, 1);
    plan.set_mask(1, masks[1]);
    plan.set_mask(2, masks[2]);
    plan.add_window(0, 2, 5, 0, 0, 1);
    plan.add_window(1, 9, 9, 0, 0, 2);
    plan.schedule_length = 2;
    plan.unknowns.push_back(unknown_cell(3, blocked_chain(masks[1]), 0));
    plan.unknowns.push_back(unknown_cell(9, blocked_chain(masks[2]), 0));
    run_and_check(plan, "windows of 1-cycle phases");

    // A group whose last window ends on the last cycle, and the next group
    // from the first cycle of the next pattern
    plan = new_plan(64, 4, 2, 0);
    plan.set_mask(1, masks[1]);
    plan.set_mask(2, masks[2]);
    for (int window = 0; window < 16; window++)
      plan.add_window(window, 0, 1, 4 * window, 4 * window + 1 + 2 * (window / 15), 1 + window % 2);
    plan.add_window(16, 2, 2, 0, 0, 1);
    plan.add_window(17, 3, 3, 0, 63, 2);
    plan.schedule_length = 18;
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[2]), 63));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[1]), 0));
    run_and_check(plan, "windows in every fourth cycle");

    // More than 2,048 patterns, with a group near the end
    plan = new_plan(1, 2100, 35, 0);
    plan.set_mask(1, masks[1]);
    plan.add_window(0, 2090, 2095, 0, 0, 1);
    plan.schedule_length = 1;
    plan.unknowns.push_back(unknown_cell(2093, blocked_chain(masks[1]), 0));
    run_and_check(plan, "2,100 patterns");

    // A run of one pattern
    plan = new_plan(7, 1, 1, 0);
    plan.set_mask(1, masks[1]);
    plan.add_window(0, 0, 0, 2, 6, 1);
    plan.schedule_length = 1;
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(masks[1]), 6));
    run_and_check(plan, "one pattern");
  endtask

  // Schedule length, a run past the last group, and a schedule error
  task automatic test_schedule();
    run_plan plan;
    chain_word_t masks [13];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 5;
    requests.rx_gap_percent = 15;
    requests.tx_ready_percent = 75;
    power_on_reset();

    // Entries beyond SCHEDULE_LENGTH hold garbage
    plan = new_plan(16, 9, 3, 0);
    for (int pointer = 10; pointer < 13; pointer++) begin
      masks[pointer] = random_mask(50);
      plan.set_mask(pointer, masks[pointer]);
    end
    plan.add_window(0, 1, 2, 2, 6, 10);
    plan.add_window(1, 1, 2, 8, 15, 11);
    plan.add_window(2, 4, 4, 0, 3, 12);
    plan.schedule_length = 3;
    for (int index = 3; index < 10; index++)
      plan.schedule[index] = {$urandom(), $urandom()};
    plan.unknowns.push_back(unknown_cell(1, blocked_chain(masks[10]), 6));
    plan.unknowns.push_back(unknown_cell(2, blocked_chain(masks[11]), 15));
    plan.unknowns.push_back(unknown_cell(4, blocked_chain(masks[12]), 0));
    plan.compute();
    requests.load_plan(plan, 1, 10);
    start_run(plan);
    wait_run_end("partly written schedule");
    requests.check_results(plan, "partly written schedule");

    // No valid entry at all
    plan.schedule_length = 0;
    plan.unknowns.delete();
    plan.seeds[0] = random_seed();
    plan.compute();
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_goldens(plan);
    requests.write_seed(plan.seeds[0]);
    start_run(plan);
    wait_run_end("empty schedule");
    requests.check_results(plan, "empty schedule");

    // Every entry in use, SCHEDULE_LENGTH above 256, and a new group at every pattern
    plan = new_plan(2, 257, 5, 0);
    for (int pointer = 10; pointer < 13; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    for (int entry = 0; entry < SCHEDULE_DEPTH; entry++)
      plan.add_window(entry, entry, entry, entry % 2, entry % 2, 10 + entry % 3);
    plan.schedule_length = 64'h1FF;
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(masks[10]), 0));
    plan.unknowns.push_back(unknown_cell(128, blocked_chain(masks[12]), 0));
    plan.unknowns.push_back(unknown_cell(255, blocked_chain(masks[10]), 1));
    run_and_check(plan, "full schedule", 1);

    // The third window of a group starts 2 cycles after the second
    plan = new_plan(16, 9, 3, 0);
    for (int pointer = 10; pointer < 13; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    plan.add_window(0, 3, 4, 2, 4, 10);
    plan.add_window(1, 3, 4, 8, 9, 11);
    plan.add_window(2, 3, 4, 10, 12, 12);
    plan.add_window(3, 3, 4, 13, 14, 10);
    plan.add_window(4, 3, 4, 15, 15, 11);
    plan.add_window(5, 6, 6, 0, 5, 10);
    plan.schedule_length = 6;
    plan.compute();
    requests.load_plan(plan, 1);
    start_run(plan);
    wait_run_end("schedule error");
    requests.check_results(plan, "schedule error", 1);

    // A group whose first pattern lies above its last
    plan = new_plan(16, 9, 3, 0);
    for (int pointer = 10; pointer < 13; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    plan.add_window(0, 2, 2, 2, 5, 10);
    plan.add_window(1, 5, 4, 0, 3, 11);
    plan.add_window(2, 7, 7, 0, 3, 12);
    plan.schedule_length = 3;
    plan.compute();
    requests.load_plan(plan, 1);
    start_run(plan);
    wait_run_end("reversed pattern range");
    requests.check_results(plan, "reversed pattern range", 1);

    // In 3,200-cycle phases, a window that starts inside the previous one
    plan = new_plan(3200, 2, 1, 0);
    for (int pointer = 10; pointer < 13; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    plan.add_window(0, 1, 1, 2000, 3000, 10);
    plan.add_window(1, 1, 1, 2100, 2200, 11);
    plan.schedule_length = 2;
    plan.compute();
    requests.load_plan(plan, 1);
    start_run(plan);
    wait_run_end("overlapping windows");
    requests.check_results(plan, "overlapping windows", 1);

    // The next start clears the error
    plan = new_plan(16, 9, 3, 0);
    for (int pointer = 10; pointer < 13; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    plan.add_window(0, 3, 4, 2, 4, 10);
    plan.add_window(1, 3, 4, 8, 9, 11);
    plan.add_window(2, 3, 4, 12, 14, 12);
    plan.add_window(3, 6, 6, 0, 5, 10);
    plan.schedule_length = 4;
    run_and_check(plan, "run after a schedule error", 1);
  endtask

  // Packets whose length disagrees with last, and a golden mismatch
  task automatic test_length();
    run_plan plan;
    chain_word_t mask;
    chain_word_t corrupt;
    stream_word_t words [$];
    int id;
    int received;
    bit [63:0] data [$];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 5;
    requests.rx_gap_percent = 50;
    requests.tx_ready_percent = 25;
    power_on_reset();
    requests.write_register(REG_SHIFT_LENGTH, 64'h0B);

    // A mask write whose last comes after six payload words
    words.delete();
    words.push_back({1'b0, make_header(OP_MASK_WRITE, 8'h00, 16'd3)});
    for (int w = 0; w < 6; w++)
      words.push_back({w == 5, 64'(w)});
    id = requests.post_words(words, STATUS_LENGTH);
    requests.expect_register(REG_SHIFT_LENGTH, 64'h0B, "after a short mask write");

    // A register write with no payload
    id = requests.post_words('{{1'b1, make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH)}}, STATUS_LENGTH);
    requests.expect_register(REG_SHIFT_LENGTH, 64'h0B, "after a register write without payload");

    // A register read followed by a word, then last
    id = requests.post_words('{{1'b0, make_header(OP_REGISTER_READ, REG_SHIFT_LENGTH)},
                               {1'b1, 64'h0000_0000_0000_0109}}, STATUS_LENGTH);
    requests.expect_register(REG_SHIFT_LENGTH, 64'h0B, "after a register read with payload");

    // A mask write whose final word lacks last, ended by the next word with last
    words.delete();
    words.push_back({1'b0, make_header(OP_MASK_WRITE, 8'h00, 16'd3)});
    for (int w = 0; w < 16; w++)
      words.push_back({1'b0, 64'hFFFF_FFFF_FFFF_FFFF});
    words.push_back({1'b0, make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH)});
    words.push_back({1'b1, 64'h0000_0000_0000_0077});
    id = requests.post_words(words, STATUS_LENGTH);
    requests.expect_register(REG_SHIFT_LENGTH, 64'h0B, "after a mask write without last");

    // Short golden, seed and start packets
    words.delete();
    words.push_back({1'b0, make_header(OP_GOLDEN_WRITE, 8'h00, 16'd1)});
    for (int w = 0; w < 9; w++)
      words.push_back({w == 8, 64'(w)});
    id = requests.post_words(words, STATUS_LENGTH);
    id = requests.post_words('{{1'b0, make_header(OP_SEED_WRITE)}, {1'b1, 64'h1234}}, STATUS_LENGTH);
    id = requests.post_words('{{1'b0, make_header(OP_START)}, {1'b1, 64'h0}}, STATUS_LENGTH);
    requests.expect_status('0, '1, "after short packets");

    // An unknown opcode with payload words gets one OPCODE response
    id = requests.post_words('{{1'b0, make_header(8'h3C)}, {1'b0, 64'h1}, {1'b1, 64'h2}}, STATUS_OPCODE);
    requests.expect_status('0, '1, "after an unknown opcode with payload");

    // Responses pile up while the fabric holds fabric_tx_ready low
    begin
      int ids [$];
      chain_word_t word;

      requests.tx_ready_percent = 0;
      for (int read = 0; read < 4; read++)
        ids.push_back(requests.post(make_header(OP_LOG_READ), '{}, STATUS_OK));
      ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_SHIFT_LENGTH), '{}, STATUS_OK));
      fabric_cycles(200);
      requests.tx_ready_percent = 25;
      foreach (ids[i])
        requests.wait_response(ids[i], received, data);
      if (data.size() != 1 || data[0] != 64'h0B)
        bench_error("register read behind held responses returned the wrong value");
    end

    // The words are rewritten whole, and one golden word is wrong in two MISRs
    plan = new_plan(12, 6, 2, 0);
    mask = random_mask(50);
    plan.set_mask(3, mask);
    plan.add_window(0, 0, 5, 0, 5, 3);
    plan.schedule_length = 1;
    plan.unknowns.push_back(unknown_cell(0, blocked_chain(mask), 5));
    plan.unknowns.push_back(unknown_cell(5, blocked_chain(mask), 0));
    plan.compute();
    corrupt = plan.goldens[1];
    corrupt[64 * 3 + 17] ^= 1'b1;
    corrupt[64 * 12 + 63] ^= 1'b1;
    plan.goldens[1] = corrupt;
    requests.load_plan(plan, 1);
    start_run(plan);
    wait_run_end("golden mismatch");
    requests.check_results(plan, "golden mismatch");
    if (plan.fail_vector != 16'h1008 || plan.first_fail != 1)
      bench_error("golden mismatch plan is not the intended one");
  endtask

  // Until the tile has seen a given shift of a given phase
  task automatic wait_tile_phase(int phase, int shift_count, string what);
    int cycles = 0;

    while (!(u_tile.phase > phase || (u_tile.phase == phase && u_tile.shift_count >= shift_count))
           && cycles < 50000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 50000)
      bench_error($sformatf("%s: the tile never reached shift %0d of phase %0d", what, shift_count, phase));
  endtask

  task automatic check_prompt(realtime begin_time, int limit_cycles, string what);
    int cycles = int'(($realtime - begin_time) / core_period);

    $display("%s: answered after %0d core cycles", what, cycles);
    if (cycles > limit_cycles)
      bench_error($sformatf("%s: answered after %0d core cycles, not within %0d", what, cycles, limit_cycles));
  endtask

  task automatic expect_signatures(run_plan plan, bit [63:0] data [$], string what);
    int last = plan.signatures.size() - 1;

    if (data.size() != MISR_COUNT) begin
      bench_error($sformatf("%s: signature read returned %0d words", what, data.size()));
      return;
    end
    for (int m = 0; m < MISR_COUNT; m++)
      if (data[m] != plan.signatures[last][64 * m +: 64])
        bench_error($sformatf("%s: MISR %0d reads %h, expected %h", what, m, data[m],
                              plan.signatures[last][64 * m +: 64]));
  endtask

  // Refused seeds, abort with seeds queued, and surplus seeds
  task automatic test_seed_queue();
    run_plan plan;
    int ids [$];
    int received;
    bit [63:0] data [$];
    int full_id;
    realtime begin_time;

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 4;
    requests.rx_gap_percent = 10;
    requests.tx_ready_percent = 80;
    power_on_reset();

    // A third seed before the first start is refused, and the packets
    // behind it are decoded at once
    plan = new_plan(30, 8, 4, 1);
    plan.set_mask(3, random_mask(40));
    plan.add_window(0, 1, 6, 5, 20, 3);
    plan.schedule_length = 1;
    plan.compute();
    requests.load_plan(plan, 0);
    begin_time = $realtime;
    ids.push_back(requests.post_seed(plan.seeds[0]));
    ids.push_back(requests.post_seed(plan.seeds[1]));
    ids.push_back(requests.post(make_header(OP_SEED_WRITE), '{64'h5, 64'h6}, STATUS_FULL));
    ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    check_prompt(begin_time, 300, "three seeds and a STATUS read before a start");
    if (data.size() != 1 || data[0][7:6] != 2)
      bench_error($sformatf("STATUS after three seed writes reads %h, expected 2 seeds",
                            (data.size() > 0) ? data[0] : '0));
    start_run(plan);
    wait_run_end("run after a refused third seed");
    requests.check_results(plan, "run after a refused third seed");

    // Abort of a reseeding run with two seeds queued
    plan = new_plan(80, 12, 3, 1);
    plan.compute();
    requests.load_plan(plan, 2);
    start_run(plan);
    requests.write_seed_when_room(plan.seeds[2]);
    wait_tile_phase(2, 5, "reseeding run to abort");
    requests.expect_status(status_word(1, 0, 0, 0, 0, 0, 2, 0, 0), 64'hC1, "before abort with two seeds queued");
    abort_run();
    requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFF, "after abort with two seeds queued");

    // The next run starts from the seed written after the abort
    plan = new_plan(80, 12, 3, 1);
    plan.compute();
    requests.write_goldens(plan);
    requests.write_seed(plan.seeds[0]);
    start_run(plan);
    requests.expect_status(status_word(1, 0, 0, 0, 0, 0, 0, 0, 0), 64'hC1, "run started after the abort");
    for (int seed = 1; seed < plan.seeds_needed(); seed++)
      requests.write_seed_when_room(plan.seeds[seed]);
    wait_run_end("run after an abort with seeds queued");
    requests.check_results(plan, "run after an abort with seeds queued");

    // With the queue full in a reseeding run, a seed is refused at once and
    // an abort behind it is answered long before the next seed is taken
    plan = new_plan(200, 16, 8, 1);
    plan.compute();
    requests.load_plan(plan, 2);
    start_run(plan);
    requests.write_seed_when_room(random_seed());
    wait_tile_phase(2, 50, "reseeding run with a full queue");
    begin_time = $realtime;
    full_id = requests.post(make_header(OP_SEED_WRITE), '{64'h7, 64'h8}, STATUS_FULL);
    abort_run();
    requests.wait_response(full_id, received, data);
    check_prompt(begin_time, 300, "seed to a full queue and abort in a reseeding run");
    if (u_tile.phase >= 8)
      bench_error($sformatf("abort behind a refused seed answered in phase %0d, after interval 1 took a seed",
                            u_tile.phase));
    requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFF, "after abort behind a refused seed");

    // A surplus seed at the end of a run does not block the result reads
    plan = new_plan(20, 6, 3, 1);
    plan.compute();
    requests.load_plan(plan, 2);
    start_run(plan);
    requests.write_seed_when_room(random_seed());
    wait_tile_phase(4, 1, "run with surplus seeds");
    requests.write_seed_when_room(random_seed());
    wait_tile_phase(6, 2, "last phase with the queue full");
    begin_time = $realtime;
    ids.delete();
    ids.push_back(requests.post(make_header(OP_SEED_WRITE), '{64'h9, 64'hA}, STATUS_FULL));
    ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    check_prompt(begin_time, 300, "surplus seed in the last phase");
    wait_run_end("run with surplus seeds");
    begin_time = $realtime;
    ids.delete();
    ids.push_back(requests.post(make_header(OP_SEED_WRITE), '{64'hB, 64'hC}, STATUS_FULL));
    ids.push_back(requests.post(make_header(OP_SIGNATURE_READ), '{}, STATUS_OK));
    ids.push_back(requests.post(make_header(OP_LOG_READ), '{}, STATUS_OK));
    requests.wait_response(ids[0], received, data);
    requests.wait_response(ids[1], received, data);
    expect_signatures(plan, data, "signature read behind a surplus seed");
    requests.wait_response(ids[2], received, data);
    check_prompt(begin_time, 300, "surplus seed and result reads after a run");
    requests.check_results(plan, "run with surplus seeds");

    abort_end_sweep();
  endtask

  // Random data on every return bit that a plan blocks in the given cycles
  function automatic void add_blocked_unknowns(run_plan plan, int last_cycle);
    chain_word_t block [MAX_SHIFT_LENGTH];

    for (int pattern = 0; pattern < plan.pattern_count; pattern++) begin
      plan.block_words(pattern, block);
      for (int cycle = 0; cycle <= last_cycle && cycle < plan.shift_length; cycle++)
        for (int chain = 0; chain < CHAINS; chain++)
          if (block[cycle][chain])
            plan.unknowns.push_back(unknown_cell(pattern, chain, cycle));
    end
  endfunction

  // The fastest tile the contract allows, and a late acknowledge after a core reset
  task automatic test_handshake();
    run_plan plan;
    chain_word_t masks [4];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 1;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    power_on_reset();

    // Windows that open or close at unload bits 0 and 1, one group a pattern,
    // since two windows of one group must start at least 4 cycles apart
    plan = new_plan(8, 8, 2, 0);
    for (int pointer = 1; pointer < 4; pointer++) begin
      masks[pointer] = random_mask(50);
      plan.set_mask(pointer, masks[pointer]);
    end
    plan.add_window(0, 0, 0, 0, 0, 1);
    plan.add_window(1, 1, 1, 1, 5, 2);
    plan.add_window(2, 2, 2, 0, 0, 2);
    plan.add_window(3, 2, 2, 4, 5, 3);
    plan.add_window(4, 3, 3, 1, 1, 1);
    plan.add_window(5, 3, 3, 5, 7, 3);
    plan.add_window(6, 4, 5, 0, 0, 3);
    plan.add_window(7, 4, 5, 4, 7, 1);
    plan.add_window(8, 6, 6, 1, 5, 1);
    plan.add_window(9, 7, 7, 0, 7, 2);
    plan.schedule_length = 10;
    add_blocked_unknowns(plan, 7);
    run_and_check(plan, "fastest tile, 8-cycle phases");
    $display("fastest tile: %0d of %0d acknowledges at the first edge, capture_req high before %0d edges at least",
             u_tile.immediate_acks, u_tile.captures_in_run, u_tile.shortest_request);
    if (u_tile.immediate_acks != plan.pattern_count || u_tile.phases_checked != plan.pattern_count + 1)
      bench_error($sformatf("fastest tile: %0d immediate acknowledges and %0d phases checked, expected %0d and %0d",
                            u_tile.immediate_acks, u_tile.phases_checked, plan.pattern_count,
                            plan.pattern_count + 1));

    // Two-cycle phases, where bit 1 is also the last bit
    plan = new_plan(2, 6, 3, 0);
    for (int pointer = 1; pointer < 4; pointer++)
      plan.set_mask(pointer, masks[pointer]);
    plan.add_window(0, 0, 0, 0, 0, 1);
    plan.add_window(1, 1, 1, 1, 1, 2);
    plan.add_window(2, 2, 2, 0, 1, 3);
    plan.add_window(3, 3, 3, 0, 0, 2);
    plan.add_window(4, 4, 4, 1, 1, 1);
    plan.schedule_length = 5;
    add_blocked_unknowns(plan, 1);
    run_and_check(plan, "fastest tile, 2-cycle phases");

    // A late acknowledge after a core reset. With registers at their reset
    // values the next run needs only a seed and a start, so the start
    // arrives before an acknowledge at the latest edge the contract allows.
    // The port opens about 40 cycles after a core reset, so a run that also
    // needs register writes starts only around the time of the acknowledge.
    plan = new_plan(1, 1, 1, 0);
    plan.compute();
    requests.write_goldens(plan);
    late_ack_after_reset(plan, CAPTURE_ACK_MAX - 1, 1);

    plan = new_plan(6, 4, 1, 0);
    plan.compute();
    requests.write_goldens(plan);
    late_ack_after_reset(plan, 50, 0);

    abort_sweeps();
  endtask

  // A core reset 2 cycles after a request that the tile answers ack_delay
  // cycles late, and a run set up and started at once after the reset
  task automatic late_ack_after_reset(run_plan plan, int ack_delay, bit start_before_ack);
    unknown_cell_t no_unknowns [$];
    string what = $sformatf("run after a %0d-cycle late acknowledge", ack_delay);
    int cycles = 0;
    int ids [$];
    int start_id;
    int status_id;
    int received;
    bit [63:0] data [$];
    longint request_edge;
    longint release_edge;
    longint start_edge;

    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'd7);
    requests.write_register(REG_PATTERN_COUNT, 64'd3);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd0);
    requests.write_seed(random_seed());
    u_tile.arm(8, 4, 1, 0, no_unknowns);
    u_tile.late_ack_delay = ack_delay;
    requests.simple_request(OP_START, STATUS_OK);
    while (!u_tile.waiting_for_ack() && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    request_edge = u_tile.request_seen_edge;

    core_cycles(1);
    #0.2;
    core_rst_n = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
    release_edge = u_tile.edge_index;

    // The words are offered once the port has closed, and move when it opens
    cycles = 0;
    while (fabric_rx_ready && cycles < 20) begin
      @(posedge fabric_clk);
      cycles++;
    end
    u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
    if (plan.shift_length != 1)
      ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{64'(plan.shift_length - 1)},
                                  STATUS_OK));
    if (plan.pattern_count != 1)
      ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_PATTERN_COUNT), '{64'(plan.pattern_count - 1)},
                                  STATUS_OK));
    ids.push_back(requests.post_seed(plan.seeds[0]));
    start_id = requests.post(make_header(OP_START), '{}, STATUS_OK);
    status_id = requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK);
    requests.wait_response(start_id, received, data);
    start_edge = u_tile.edge_index;
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    requests.wait_response(status_id, received, data);
    if (data.size() != 1 || !data[0][STATUS_ACTIVE] || !data[0][STATUS_WAITING])
      bench_error($sformatf("%s: STATUS during the capture guard reads %h, expected active and waiting", what,
                            (data.size() > 0) ? data[0] : '0));
    wait_run_end(what);

    $display("%s: request at edge %0d, reset released at %0d, start answered at %0d", what, request_edge,
             release_edge, start_edge);
    $display("%s: late acknowledge high at edge %0d, phase 0 began %0d cycles after it", what,
             u_tile.delayed_ack_edge, u_tile.guard_margin);
    if (u_tile.delayed_ack_edge != request_edge + ack_delay)
      bench_error($sformatf("%s: the late acknowledge was high at edge %0d, not %0d", what, u_tile.delayed_ack_edge,
                            request_edge + ack_delay));
    if (start_before_ack && start_edge >= u_tile.delayed_ack_edge)
      bench_error($sformatf("%s: the start was answered after the late acknowledge, so the guard was not tested",
                            what));
    requests.check_results(plan, what);
  endtask

  // Capture handshake monitor
  // A request counts as acknowledged only once capture_ack has been seen low
  // and then high under it, so an acknowledge left high by the previous
  // request never lets it fall.
  bit handshake_monitor = 0;
  bit monitor_request = 0;
  bit monitor_ack_low = 0;
  bit monitor_acknowledged = 0;

  always @(posedge core_clk) begin
    if (handshake_monitor) begin
      if (capture_req && !monitor_request) begin
        monitor_ack_low = !capture_ack;
        monitor_acknowledged = 0;
      end else if (capture_req) begin
        if (!capture_ack)
          monitor_ack_low = 1;
        else if (monitor_ack_low)
          monitor_acknowledged = 1;
      end else if (monitor_request && !monitor_acknowledged) begin
        bench_error("capture_req fell with no capture_ack raised for its request");
      end
    end
    monitor_request = capture_req;
  end

  // Abort at the receive port
  realtime fabric_edge_time = 0;
  realtime abort_move_time = 0;

  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
    if (fabric_rx_valid && fabric_rx_ready && fabric_rx_last && fabric_rx_data == make_header(OP_ABORT))
      abort_move_time = $realtime;
  end

  function automatic bit same_time(realtime first, realtime second);
    return (first > second ? first - second : second - first) < 0.01;
  endfunction

  // Abort swept over the gaps after phases 2 and 3
  // The tile answers every request 20 edges late. The abort word can only
  // move at a fabric edge, which falls in some core cycles and not in others,
  // so each point also stretches the acknowledge of phase 1's request by 0 to
  // 8 edges to slide the core timeline against the fabric clock. Point k then
  // moves the abort exactly SWEEP_FIRST_OFFSET + k core cycles after phase 2's
  // request. The first run only measures the timeline.
  localparam int SWEEP_ACK_DELAY = 20;
  localparam int SWEEP_POINTS = 48;
  localparam int SWEEP_FIRST_OFFSET = -8;

  task automatic abort_sweep(int shift_length);
    string what = $sformatf("abort sweep with %0d-cycle phases", shift_length);
    unknown_cell_t no_unknowns [$];
    int timeline = -1;
    bit offset_hit [SWEEP_POINTS];
    int lowest = 1000;
    int highest = -1000;
    int received;
    bit [63:0] data [$];

    u_tile.ack_delay_min = SWEEP_ACK_DELAY;
    u_tile.ack_delay_max = SWEEP_ACK_DELAY;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    requests.write_register(REG_SCHEDULE_LENGTH, 64'h0);
    requests.write_register(REG_CONTROL, 64'h0);
    requests.write_register(REG_SHIFT_LENGTH, 64'(shift_length - 1));
    requests.write_register(REG_PATTERN_COUNT, 64'd5);
    requests.write_register(REG_INTERVAL_LENGTH, 64'd0);
    foreach (offset_hit[i])
      offset_hit[i] = 0;
    handshake_monitor = 1;

    for (int point = -1; point < SWEEP_POINTS && !stop_requested; point++) begin
      int target = SWEEP_FIRST_OFFSET + point;
      int stretch = 0;
      int cycles = 0;
      int ids [$];
      int abort_id;
      realtime move_edge = 0;
      realtime best_margin = 0;
      realtime predicted = 0;
      realtime first_time;

      // A run started at once after the previous abort
      u_tile.arm(shift_length, 6, 1, 0, no_unknowns);
      ids.push_back(requests.post_seed(random_seed()));
      ids.push_back(requests.post(make_header(OP_START), '{}, STATUS_OK));
      foreach (ids[i])
        requests.wait_response(ids[i], received, data);
      while (u_tile.request_edges.size() < 1 && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (u_tile.request_edges.size() < 1) begin
        bench_error($sformatf("%s: point %0d never raised phase 0's request", what, point));
        stop_requested = 1;
        break;
      end
      first_time = u_tile.request_times[0];

      // Stretch and fabric edge for this point
      if (timeline >= 0) begin
        for (int shift = 0; shift < 9; shift++) begin
          realtime request_time = first_time + (2 * SWEEP_ACK_DELAY + shift + timeline) * core_period;
          realtime low = request_time + (target - 1) * core_period;
          realtime high = request_time + target * core_period;
          realtime edge_at = fabric_edge_time + FABRIC_PERIOD * $ceil((low - fabric_edge_time) / FABRIC_PERIOD);
          realtime margin;

          if (edge_at <= low)
            edge_at += FABRIC_PERIOD;
          margin = (edge_at - low < high - edge_at) ? edge_at - low : high - edge_at;
          if (edge_at < high && margin > best_margin) begin
            best_margin = margin;
            stretch = shift;
            move_edge = edge_at;
            predicted = request_time;
          end
        end
        if (best_margin == 0)
          bench_error($sformatf("%s: no fabric edge reaches offset %0d", what, target));
      end
      u_tile.late_ack_delay = SWEEP_ACK_DELAY + stretch;

      if (timeline < 0) begin
        cycles = 0;
        while (u_tile.request_edges.size() < 3 && cycles < 2000) begin
          @(posedge core_clk);
          cycles++;
        end
        if (u_tile.request_edges.size() < 3) begin
          bench_error($sformatf("%s: the first run never raised phase 2's request", what));
          stop_requested = 1;
          break;
        end
        timeline = int'(u_tile.request_edges[2] - u_tile.request_edges[0]) - 2 * SWEEP_ACK_DELAY;
      end else if (move_edge - 1.5 * FABRIC_PERIOD > $realtime) begin
        #(move_edge - 1.5 * FABRIC_PERIOD - $realtime);
      end
      abort_id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(abort_id, received, data);
      if (capture_req || !u_tile.handshake_idle())
        bench_error($sformatf("%s: point %0d answered the abort with the capture handshake open", what, point));

      // Where the abort moved against phase 2's request
      if (point >= 0) begin
        int offset = int'($ceil((abort_move_time - predicted) / core_period - 0.001));

        if (!same_time(abort_move_time, move_edge) || offset != target)
          bench_error($sformatf("%s: point %0d moved the abort %0d cycles after phase 2's request, not %0d", what,
                                point, offset, target));
        else
          offset_hit[point] = 1;
        if (u_tile.request_edges.size() >= 3 && !same_time(u_tile.request_times[2], predicted))
          bench_error($sformatf("%s: point %0d raised phase 2's request at %0.3f ns, not at %0.3f ns", what, point,
                                u_tile.request_times[2], predicted));
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end

      // The run has stopped. Its golden words are stale, so STATUS.fail is
      // not judged.
      u_tile.disarm();
      sent_seeds.delete();
      requests.expect_status(status_word(0, 0, 0, 0, 1, 0, 0, 0, 0), 64'hFB, $sformatf("%s, point %0d", what, point));
    end

    handshake_monitor = 0;
    foreach (offset_hit[i])
      if (!offset_hit[i])
        bench_error($sformatf("%s: no abort moved %0d cycles after phase 2's request", what, SWEEP_FIRST_OFFSET + i));
    $display("%s: %0d points, the abort moved %0d to %0d core cycles after phase 2's request", what, SWEEP_POINTS,
             lowest, highest);
  endtask

  // Abort around the release of a phase of 1, 2 and 5 cycles
  task automatic abort_sweeps();
    abort_sweep(1);
    abort_sweep(2);
    abort_sweep(5);
  endtask

  task automatic test_abort_sweep();
    power_on_reset();
    abort_sweeps();
  endtask

  // Abort swept over the end of a run
  // A run of two patterns without reseeding takes its seed, and the seed of
  // the next run is written behind it. Trial k then moves the abort exactly
  // END_FIRST_OFFSET + k core cycles after the run's last shift edge, placed
  // against the fabric clock by stretching the acknowledge of phase 1's
  // request, as in the abort sweep. The first trial runs to its end and only
  // measures the timeline. A trial's run starts from the seed that the
  // previous abort left, or from a fresh one if the abort emptied the queue.
  // An abort takes about seven core cycles from the pins to the run control,
  // and the last compare ends about six cycles after the last shift edge, so
  // the last trials find the controller idle.
  localparam int END_SHIFT_LENGTH = 18;
  localparam int END_ACK_DELAY = 30;
  localparam int END_FIRST_OFFSET = -15;
  localparam int END_LAST_OFFSET = 6;
  localparam int END_TRIALS = END_LAST_OFFSET - END_FIRST_OFFSET + 1;

  task automatic abort_end_sweep();
    string what = "abort at the end of a run";
    unknown_cell_t no_unknowns [$];
    run_plan plan;
    int request_gap = -1;
    int timeline = -1;
    bit offset_hit [END_TRIALS];
    string outcomes = "";
    int stopped_count = 0;
    int done_count = 0;
    bit last_done = 0;
    int received;
    bit [63:0] data [$];

    u_tile.ack_delay_min = END_ACK_DELAY;
    u_tile.ack_delay_max = END_ACK_DELAY;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    power_on_reset();
    sent_seeds.delete();

    plan = new_plan(END_SHIFT_LENGTH, 2, 1, 0);
    plan.compute();
    requests.load_plan(plan, 1);
    foreach (offset_hit[i])
      offset_hit[i] = 0;
    handshake_monitor = 1;

    for (int trial = -1; trial < END_TRIALS && !stop_requested; trial++) begin
      string point = $sformatf("%s, trial %0d", what, trial);
      int target = END_FIRST_OFFSET + trial;
      int stretch = 0;
      int cycles = 0;
      int seed_id;
      int abort_id;
      realtime move_edge = 0;
      realtime best_margin = 0;
      realtime predicted = 0;
      realtime first_time;
      bit [63:0] value;
      bit stopped;
      bit done;

      // One seed queued at the start
      if (sent_seeds.size() == 0)
        requests.write_seed(random_seed());
      if (sent_seeds.size() != 1)
        bench_error($sformatf("%s: %0d seeds queued at the start, expected 1", point, sent_seeds.size()));
      u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, no_unknowns);
      requests.simple_request(OP_START, STATUS_OK);
      while (u_tile.request_edges.size() < 1 && cycles < 2000) begin
        @(posedge core_clk);
        cycles++;
      end
      if (u_tile.request_edges.size() < 1) begin
        bench_error($sformatf("%s: the run never raised phase 0's request", point));
        stop_requested = 1;
        break;
      end
      first_time = u_tile.request_times[0];

      // Stretch and fabric edge for this trial
      if (timeline >= 0) begin
        for (int shift = 0; shift < 9; shift++) begin
          realtime end_time = first_time + (timeline + shift) * core_period;
          realtime low = end_time + (target - 1) * core_period;
          realtime high = end_time + target * core_period;
          realtime edge_at = fabric_edge_time + FABRIC_PERIOD * $ceil((low - fabric_edge_time) / FABRIC_PERIOD);
          realtime margin;

          if (edge_at <= low)
            edge_at += FABRIC_PERIOD;
          margin = (edge_at - low < high - edge_at) ? edge_at - low : high - edge_at;
          if (edge_at < high && margin > best_margin) begin
            best_margin = margin;
            stretch = shift;
            move_edge = edge_at;
            predicted = end_time;
          end
        end
        if (best_margin == 0)
          bench_error($sformatf("%s: no fabric edge reaches offset %0d", point, target));
      end
      u_tile.late_ack_delay = END_ACK_DELAY + stretch;

      // Seed of the next run, taken while this run is active
      seed_id = requests.post_seed(random_seed());
      requests.wait_response(seed_id, received, data);
      if (received != STATUS_OK)
        bench_error($sformatf("%s: seed for the next run answered with status %0d", point, received));
      requests.expect_status(status_word(1, 0, 0, 0, 0, 0, 1, 0, 0), 64'hFB,
                             $sformatf("%s, seed for the next run queued", point));

      // The first trial runs to its end
      if (timeline < 0) begin
        wait_run_end(point);
        if (u_tile.request_edges.size() < 2) begin
          bench_error($sformatf("%s: the first run raised %0d requests", point, u_tile.request_edges.size()));
          stop_requested = 1;
          break;
        end
        request_gap = int'(u_tile.request_edges[1] - u_tile.request_edges[0]);
        timeline = int'((u_tile.run_end_time - first_time) / core_period);
        requests.check_results(plan, point);
        u_tile.disarm();
        continue;
      end

      if ($realtime > move_edge - 1.5 * FABRIC_PERIOD)
        bench_error($sformatf("%s: the seed write was answered after the abort was due", point));
      else
        #(move_edge - 1.5 * FABRIC_PERIOD - $realtime);
      abort_move_time = 0;
      abort_id = requests.post(make_header(OP_ABORT), '{}, STATUS_OK);
      u_tile.abort_sent();
      requests.wait_response(abort_id, received, data);
      if (capture_req || !u_tile.handshake_idle())
        bench_error($sformatf("%s: the abort was answered with the capture handshake open", point));

      // Where the abort moved against the last shift edge
      begin
        int offset = int'($ceil((abort_move_time - predicted) / core_period - 0.001));

        if (!same_time(abort_move_time, move_edge) || offset != target)
          bench_error($sformatf("%s: the abort moved %0d cycles after the last shift edge, not %0d", point, offset,
                                target));
        else
          offset_hit[trial] = 1;
        if (u_tile.request_edges.size() < 2
            || !same_time(u_tile.request_times[1], first_time + request_gap * core_period))
          bench_error($sformatf("%s: phase 1's request was not raised %0d cycles after phase 0's", point,
                                request_gap));
      end
      u_tile.disarm();
      u_tile.late_ack_delay = 0;

      // Stopped with the queue emptied, or done with the seed kept. The
      // golden words belong to the first run only, so STATUS.fail is not judged.
      requests.read_register(REG_STATUS, value);
      stopped = value[STATUS_ABORTED] && !value[STATUS_DONE] && value[7:6] == 0;
      done = value[STATUS_DONE] && !value[STATUS_ABORTED] && value[7:6] == 1;
      if (value[STATUS_ACTIVE] || value[STATUS_WAITING] || value[STATUS_SCHEDULE_ERROR] || !(stopped || done))
        bench_error($sformatf("%s: abort %0d cycles after the last shift edge leaves STATUS %h, %s", point, target,
                              value, "neither aborted with no seed queued nor done with 1 seed queued"));
      if (value[7:6] == 0)
        sent_seeds.delete();
      outcomes = {outcomes, stopped ? "a" : done ? "d" : "x"};
      stopped_count += stopped;
      done_count += done;
      last_done = done;
    end

    handshake_monitor = 0;
    foreach (offset_hit[i])
      if (!offset_hit[i])
        bench_error($sformatf("%s: no abort moved %0d cycles after the last shift edge", what, END_FIRST_OFFSET + i));
    if (stopped_count == 0 || done_count == 0)
      bench_error($sformatf("%s: %0d trials stopped the run and %0d found it done, so one outcome was never met", what,
                            stopped_count, done_count));
    if (!last_done)
      bench_error($sformatf("%s: the abort %0d cycles after the last shift edge did not find the run done", what,
                            END_LAST_OFFSET));
    $display("%s: %0d trials, last shift edge %0d cycles after phase 0's request", what, END_TRIALS,
             timeline);
    $display("%s: outcomes from offset %0d on: %s (a aborted, d done, x neither)", what, END_FIRST_OFFSET, outcomes);
  endtask

  task automatic test_abort_end();
    abort_end_sweep();
  endtask

  // A core reset with the fabric in the middle of a request. The fabric is
  // not reset, so it holds the next word valid and finishes the packet.
  task automatic core_reset_mid_packet(stream_word_t words [$], int accepted, bit [63:0] value, string what);
    longint sent = requests.words_sent;
    int cycles = 0;
    bit [63:0] data [$];
    int id;
    int received;

    requests.hold_at = sent + accepted;
    void'(requests.post_words(words, STATUS_ANY));
    while (requests.words_sent < sent + accepted && cycles < 2000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    fabric_cycles(8);
    if (requests.words_sent != sent + accepted)
      bench_error($sformatf("%s: %0d words taken before the reset, expected %0d", what,
                            requests.words_sent - sent, accepted));

    @(posedge fabric_clk);
    #(FABRIC_PERIOD - 0.4);
    core_rst_n = 1'b0;
    cycles = 0;
    while (fabric_rx_ready && cycles < 20) begin
      @(posedge fabric_clk);
      cycles++;
    end
    requests.hold_at = -1;
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_core_reset_settled();
    cycles = 0;
    while (requests.words_sent < sent + words.size() && cycles < 2000) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (requests.words_sent != sent + words.size())
      bench_error($sformatf("%s: the rest of the packet was not taken after the reset", what));

    id = requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{value}, STATUS_OK);
    requests.wait_response(id, received, data);
    requests.expect_register(REG_SHIFT_LENGTH, value & 64'hFFF, what);
    requests.expect_register(REG_CONTROL, 64'h0, what);
    requests.expect_register(REG_PATTERN_COUNT, 64'h0, what);
    requests.expect_status('0, '1, what);
    core_cycles(100);
    if (capture_req)
      bench_error($sformatf("%s: capture_req raised after the reset", what));
  endtask

  // Resets of one domain in the middle of a packet
  task automatic test_packet_resets();
    run_plan plan;
    stream_word_t words [$];
    longint sent;
    int cut_id;
    int id;
    int received;
    bit [63:0] data [$];

    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 4;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    power_on_reset();

    // Golden write cut after 15 payload words, the last word a start
    words.delete();
    words.push_back({1'b0, make_header(OP_GOLDEN_WRITE, 8'h00, 16'd33)});
    for (int w = 0; w < 15; w++)
      words.push_back({1'b0, 64'(w + 1)});
    words.push_back({1'b1, make_header(OP_START)});
    core_reset_mid_packet(words, 16, 64'h0611, "core reset after 15 golden payload words");

    // Golden write cut after 14 payload words, the last two a register write
    words.delete();
    words.push_back({1'b0, make_header(OP_GOLDEN_WRITE, 8'h00, 16'd34)});
    for (int w = 0; w < 14; w++)
      words.push_back({1'b0, 64'(w + 1)});
    words.push_back({1'b0, make_header(OP_REGISTER_WRITE, REG_CONTROL)});
    words.push_back({1'b1, 64'h1});
    core_reset_mid_packet(words, 15, 64'h0622, "core reset after 14 golden payload words");

    // Register write cut after its header, the payload word a start
    words.delete();
    words.push_back({1'b0, make_header(OP_REGISTER_WRITE, REG_PATTERN_COUNT)});
    words.push_back({1'b1, make_header(OP_START)});
    core_reset_mid_packet(words, 1, 64'h0633, "core reset after a register write header");

    // A clean core reset, so that the fabric reset cases below start from
    // reset values whatever happened above
    pulse_core_reset(4);
    wait_core_reset_settled();
    wait_fabric_idle();

    // A run whose results the cut responses below carry
    plan = new_plan(10, 6, 2, 0);
    plan.set_mask(4, random_mask(30));
    plan.add_window(0, 1, 4, 2, 6, 4);
    plan.schedule_length = 1;
    run_and_check(plan, "run before the fabric resets", 1);

    // Fabric resets with a signature and a log read partly sent. The
    // signature response is held by fabric_tx_ready after three data words,
    // so that the rest of it fills the transmit FIFO and waits in the
    // controller. The log response is cut while it flows.
    for (int round = 0; round < 2; round++) begin
      bit [7:0] opcode = (round == 0) ? OP_SIGNATURE_READ : OP_LOG_READ;
      string what = (round == 0) ? "fabric reset in a held signature response" : "fabric reset in a log response";
      int cycles = 0;

      cut_id = requests.post(make_header(opcode), '{}, STATUS_ANY);
      while (!(requests.in_response && requests.response_data.size() >= ((round == 0) ? 3 : 8)) && cycles < 2000) begin
        @(posedge fabric_clk);
        cycles++;
      end
      if (!requests.in_response)
        bench_error($sformatf("%s: the response did not start", what));
      if (round == 0) begin
        requests.tx_ready_percent = 0;
        fabric_cycles(20);
      end
      #0.9;
      fabric_rst_n = 1'b0;
      #(FABRIC_PERIOD * fabric_reset_cycles);
      fabric_rst_n = 1'b1;
      requests.tx_ready_percent = 100;
      id = requests.post(make_header(OP_REGISTER_READ, REG_SHIFT_LENGTH), '{}, STATUS_OK);
      requests.wait_response(id, received, data);
      if (data.size() != 1 || data[0] != 64'(plan.shift_length - 1))
        bench_error($sformatf("%s: register read after it returned the wrong data", what));
      if (requests.arrived(cut_id))
        bench_error($sformatf("%s: the cut response was completed", what));
    end
    requests.check_results(plan, "results after fabric resets in responses");

    // Fabric reset after the core side has taken 15 payload words of a
    // golden write. The next packet, a start, must be decoded as a header.
    plan.seeds[0] = random_seed();
    plan.compute();
    requests.write_goldens(plan);
    requests.write_seed(plan.seeds[0]);
    words.delete();
    words.push_back({1'b0, make_header(OP_GOLDEN_WRITE, 8'h00, 16'd35)});
    for (int w = 0; w < 16; w++)
      words.push_back({w == 15, 64'(w + 1)});
    sent = requests.words_sent;
    requests.hold_at = sent + 16;
    cut_id = requests.post_words(words, STATUS_ANY);
    begin
      int cycles = 0;
      while (requests.words_sent < sent + 16 && cycles < 2000) begin
        @(posedge fabric_clk);
        cycles++;
      end
    end
    fabric_cycles(10);
    @(posedge fabric_clk);
    #0.9;
    fabric_rst_n = 1'b0;
    requests.hold_at = -1;
    #(FABRIC_PERIOD * fabric_reset_cycles);
    fabric_rst_n = 1'b1;
    u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
    id = requests.post(make_header(OP_START), '{}, STATUS_OK);
    requests.wait_response(id, received, data);
    if (requests.arrived(cut_id))
      bench_error("golden write cut by a fabric reset was answered");
    wait_run_end("run started after a fabric reset in a golden write");
    requests.expect_register(REG_SHIFT_LENGTH, 64'(plan.shift_length - 1), "after a fabric reset in a golden write");
    requests.check_results(plan, "run started after a fabric reset in a golden write");
  endtask

  // Sustained workload from the reference model's vector files
  task automatic test_workload();
    string directory = "tb/vectors";
    bit [67:0] request_lines [65536];
    bit [39:0] unknown_lines [16384];
    bit [63:0] expected_lines [33];
    stream_word_t packets [$][$];
    stream_word_t words [$];
    unknown_cell_t unknowns [$];
    run_plan plan;
    int start_packet = -1;
    int ids [$];
    int received;
    bit [63:0] data [$];
    chain_word_t word;
    realtime begin_time;

    void'($value$plusargs("vectors=%s", directory));
    foreach (request_lines[i])
      request_lines[i] = '1;
    foreach (unknown_lines[i])
      unknown_lines[i] = '1;
    foreach (expected_lines[i])
      expected_lines[i] = '1;
    $readmemh({directory, "/workload_requests.hex"}, request_lines);
    $readmemh({directory, "/workload_unknown.hex"}, unknown_lines);
    $readmemh({directory, "/workload_expected.hex"}, expected_lines);

    // Packets
    for (int line = 0; line < 65536 && !request_lines[line][67]; line++) begin
      words.push_back(request_lines[line][64:0]);
      if (request_lines[line][64]) begin
        packets.push_back(words);
        if (words[0][7:0] == OP_START)
          start_packet = packets.size() - 1;
        words.delete();
      end
    end
    if (words.size() != 0)
      bench_error("workload requests end inside a packet");
    if (start_packet < 0) begin
      bench_error("workload requests hold no start packet");
      return;
    end
    for (int line = 0; line < 16384 && unknown_lines[line] != 40'hFF_FFFF_FFFF; line++)
      unknowns.push_back(unknown_cell(unknown_lines[line][39:24], unknown_lines[line][23:12],
                                      unknown_lines[line][11:0]));
    if (expected_lines[32] == '1)
      bench_error("workload expected file is short");

    // The bench's own model of the same run
    plan = new();
    foreach (packets[p]) begin
      bit [7:0] opcode = packets[p][0][7:0];
      bit [7:0] target = packets[p][0][15:8];
      int index = packets[p][0][31:16];
      chain_word_t wide = '0;

      for (int w = 1; w < packets[p].size() && w <= 16; w++)
        wide[64 * (w - 1) +: 64] = packets[p][w][63:0];
      case (opcode)
        OP_REGISTER_WRITE: begin
          case (target)
            REG_CONTROL: plan.reseed = packets[p][1][0];
            REG_SHIFT_LENGTH: plan.shift_length = packets[p][1][11:0] + 1;
            REG_PATTERN_COUNT: plan.pattern_count = packets[p][1][15:0] + 1;
            REG_INTERVAL_LENGTH: plan.interval_length = packets[p][1][15:0] + 1;
            REG_SCHEDULE_LENGTH: plan.schedule_length = 64'(packets[p][1][8:0]);
            default: ;
          endcase
        end
        OP_SEED_WRITE: plan.seeds.push_back({packets[p][2][63:0], packets[p][1][63:0]});
        OP_SCHEDULE_WRITE: plan.schedule[index[7:0]] = packets[p][1][63:0];
        OP_MASK_WRITE: plan.set_mask(index[7:0], wide);
        default: ;
      endcase
    end
    plan.unknowns = unknowns;
    plan.compute();
    foreach (packets[p]) begin
      if (packets[p][0][7:0] == OP_GOLDEN_WRITE) begin
        chain_word_t golden = '0;
        int interval = packets[p][0][21:16];

        for (int w = 1; w <= 16; w++)
          golden[64 * (w - 1) +: 64] = packets[p][w][63:0];
        if (interval < plan.signatures.size() && golden != plan.signatures[interval])
          bench_error($sformatf("workload: golden word %0d of the vectors differs from the bench's model", interval));
      end
    end
    for (int m = 0; m < MISR_COUNT; m++)
      if (plan.signatures.size() > 0 && expected_lines[m] != plan.signatures[$][64 * m +: 64])
        bench_error($sformatf("workload: expected MISR %0d of the vectors differs from the bench's model", m));

    // Requests, then the run
    u_tile.ack_delay_min = 1;
    u_tile.ack_delay_max = 2;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    power_on_reset();
    for (int p = 0; p < start_packet; p++)
      ids.push_back(requests.post_words(packets[p], STATUS_OK));
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    ids.delete();

    u_tile.arm(sent_registers[REG_SHIFT_LENGTH][11:0] + 1, sent_registers[REG_PATTERN_COUNT][15:0] + 1,
               sent_registers[REG_INTERVAL_LENGTH][15:0] + 1, sent_registers[REG_CONTROL][0], unknowns);
    begin_time = $realtime;
    for (int p = start_packet; p < packets.size(); p++) begin
      if (p > start_packet && packets[p][0][7:0] == OP_SEED_WRITE && packets[p].size() == 3) begin
        foreach (ids[i])
          requests.wait_response(ids[i], received, data);
        ids.delete();
        requests.write_seed_when_room({packets[p][2][63:0], packets[p][1][63:0]});
      end else begin
        ids.push_back(requests.post_words(packets[p], STATUS_OK));
      end
    end
    foreach (ids[i])
      requests.wait_response(ids[i], received, data);
    wait_run_end("workload");

    // Results against the vectors
    requests.read_wide(OP_SIGNATURE_READ, word);
    for (int m = 0; m < MISR_COUNT; m++)
      if (word[64 * m +: 64] != expected_lines[m])
        bench_error($sformatf("workload: MISR %0d reads %h, expected %h", m, word[64 * m +: 64], expected_lines[m]));
    requests.read_wide(OP_LOG_READ, word);
    for (int w = 0; w < 16; w++)
      if (word[64 * w +: 64] != expected_lines[16 + w])
        bench_error($sformatf("workload: log word %0d reads %h, expected %h", w, word[64 * w +: 64],
                              expected_lines[16 + w]));
    requests.expect_register(REG_FIRST_FAIL, 64'(expected_lines[32][63:32]), "workload");
    requests.expect_register(REG_FAIL_VECTOR, 64'(expected_lines[32][31:0]), "workload");
    requests.expect_status(status_word(0, 1, expected_lines[32][31:0] != 0, 0, 0, 0, 0, 0, 0), 64'h3F, "workload");

    if (u_tile.shift_time_total > 0)
      $display("FIGURE shift_gbps %0.1f", 1024.0 * real'(u_tile.shift_edges_total) / u_tile.shift_time_total);
    $display("FIGURE cycles %0d", longint'((u_tile.run_end_time - begin_time) / core_period));
    $display("FIGURE run_start_ns %0.1f", begin_time);
    $display("FIGURE run_end_ns %0.1f", u_tile.run_end_time);
    $display("workload: %0d shift edges in %0d phases, %0d unknown cells", u_tile.shift_edges_total,
             u_tile.phases_checked, unknowns.size());
  endtask

  // Verdict
  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  endtask

  string test_name = "";
  realtime watchdog_ns = 200000.0;

  initial begin
    requests = new();
    build_phase_shifter();
    build_flip_table();
    clear_sent_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);

    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reseed": test_reseed();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "busy": test_busy();
      "windows": test_windows();
      "schedule": test_schedule();
      "length": test_length();
      "seed_queue": test_seed_queue();
      "handshake": test_handshake();
      "abort_sweep": test_abort_sweep();
      "abort_end": test_abort_end();
      "packet_resets": test_packet_resets();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    wait_fabric_idle();
    finish_bench();
  end

  // Watchdog, and the end of a test that cannot go on
  initial begin
    while (!stop_requested && $realtime < watchdog_ns)
      #100;
    if (!stop_requested)
      bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

endmodule
