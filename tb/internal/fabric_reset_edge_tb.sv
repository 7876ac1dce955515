// fabric_rst_n falling just before a fabric_clk edge that takes a receive word
`timescale 1ns/1ps

// Every fabric_clk flop that fabric_rst_n does not clear itself, in one vector
`define FABRIC_STATE(top) { \
  top.u_rx_fifo.write_binary, \
  top.u_rx_fifo.write_gray, \
  top.u_rx_fifo.write_space, \
  top.u_rx_fifo.storage[0], \
  top.u_rx_fifo.storage[1], \
  top.u_rx_fifo.storage[2], \
  top.u_rx_fifo.storage[3], \
  top.u_rx_fifo.storage[4], \
  top.u_rx_fifo.storage[5], \
  top.u_rx_fifo.storage[6], \
  top.u_rx_fifo.storage[7], \
  top.u_rx_fifo.pointer_sync[0].u_read_pointer_sync.first_stage, \
  top.u_rx_fifo.pointer_sync[0].u_read_pointer_sync.q, \
  top.u_rx_fifo.pointer_sync[1].u_read_pointer_sync.first_stage, \
  top.u_rx_fifo.pointer_sync[1].u_read_pointer_sync.q, \
  top.u_rx_fifo.pointer_sync[2].u_read_pointer_sync.first_stage, \
  top.u_rx_fifo.pointer_sync[2].u_read_pointer_sync.q, \
  top.u_rx_fifo.pointer_sync[3].u_read_pointer_sync.first_stage, \
  top.u_rx_fifo.pointer_sync[3].u_read_pointer_sync.q, \
  top.u_rx_discard.packet_open, \
  top.u_rx_discard.discarding, \
  top.u_tx_fifo.read_binary, \
  top.u_tx_fifo.read_gray, \
  top.u_tx_fifo.read_valid, \
  top.u_tx_fifo.pointer_sync[0].u_write_pointer_sync.first_stage, \
  top.u_tx_fifo.pointer_sync[0].u_write_pointer_sync.q, \
  top.u_tx_fifo.pointer_sync[1].u_write_pointer_sync.first_stage, \
  top.u_tx_fifo.pointer_sync[1].u_write_pointer_sync.q, \
  top.u_tx_fifo.pointer_sync[2].u_write_pointer_sync.first_stage, \
  top.u_tx_fifo.pointer_sync[2].u_write_pointer_sync.q, \
  top.u_tx_fifo.pointer_sync[3].u_write_pointer_sync.first_stage, \
  top.u_tx_fifo.pointer_sync[3].u_write_pointer_sync.q, \
  top.u_tx_closer.slot_full, \
  top.u_tx_closer.tx_data, \
  top.u_tx_closer.tx_last, \
  top.u_tx_closer.packet_open, \
  top.u_tx_closer.close_pending, \
  top.u_reset_control.u_fabric_reset_sync.first_stage, \
  top.u_reset_control.u_fabric_reset_sync.q, \
  top.u_reset_control.u_core_reset_fabric_sync.first_stage, \
  top.u_reset_control.u_core_reset_fabric_sync.q, \
  top.u_reset_control.u_request_sync.first_stage, \
  top.u_reset_control.u_request_sync.q, \
  top.u_reset_control.request_history, \
  top.u_reset_control.fabric_hold, \
  top.u_reset_control.fabric_request, \
  top.u_reset_control.fabric_acknowledge \
}

module fabric_reset_edge_tb;
  import bench_pkg::*;

  localparam realtime FABRIC_PERIOD = 2.5;
  // fabric_rst_n falls this long before the edge, and in the shadow as long after it
  localparam realtime EDGE_LEAD = 0.03;

  // Flops of the state vector, most significant first
  localparam int FIELDS = 47;
  localparam string FIELD_NAMES [FIELDS] = '{
    "u_rx_fifo.write_binary", "u_rx_fifo.write_gray", "u_rx_fifo.write_space",
    "u_rx_fifo.storage[0]", "u_rx_fifo.storage[1]", "u_rx_fifo.storage[2]", "u_rx_fifo.storage[3]",
    "u_rx_fifo.storage[4]", "u_rx_fifo.storage[5]", "u_rx_fifo.storage[6]", "u_rx_fifo.storage[7]",
    "u_rx_fifo read pointer sync 0 first", "u_rx_fifo read pointer sync 0", "u_rx_fifo read pointer sync 1 first",
    "u_rx_fifo read pointer sync 1", "u_rx_fifo read pointer sync 2 first", "u_rx_fifo read pointer sync 2",
    "u_rx_fifo read pointer sync 3 first", "u_rx_fifo read pointer sync 3",
    "u_rx_discard.packet_open", "u_rx_discard.discarding",
    "u_tx_fifo.read_binary", "u_tx_fifo.read_gray", "u_tx_fifo.read_valid",
    "u_tx_fifo write pointer sync 0 first", "u_tx_fifo write pointer sync 0", "u_tx_fifo write pointer sync 1 first",
    "u_tx_fifo write pointer sync 1", "u_tx_fifo write pointer sync 2 first", "u_tx_fifo write pointer sync 2",
    "u_tx_fifo write pointer sync 3 first", "u_tx_fifo write pointer sync 3",
    "u_tx_closer.slot_full", "u_tx_closer.tx_data", "u_tx_closer.tx_last", "u_tx_closer.packet_open",
    "u_tx_closer.close_pending",
    "u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.q",
    "u_core_reset_fabric_sync.first_stage", "u_core_reset_fabric_sync.q",
    "u_request_sync.first_stage", "u_request_sync.q",
    "u_reset_control.request_history", "u_reset_control.fabric_hold", "u_reset_control.fabric_request",
    "u_reset_control.fabric_acknowledge"
  };
  localparam int FIELD_WIDTHS [FIELDS] = '{
    4, 4, 1,
    65, 65, 65, 65, 65, 65, 65, 65,
    1, 1, 1, 1, 1, 1, 1, 1,
    1, 1,
    4, 4, 1,
    1, 1, 1, 1, 1, 1, 1, 1,
    1, 64, 1, 1, 1,
    1, 1, 1, 1, 1, 1,
    2, 1, 1, 1
  };

  function automatic int total_width();
    int sum = 0;
    foreach (FIELD_WIDTHS[f])
      sum += FIELD_WIDTHS[f];
    return sum;
  endfunction

  localparam int STATE_BITS = total_width();
  typedef bit [STATE_BITS-1:0] state_t;

  // A field with more split bits than this gets single-bit and random splits
  localparam int FULL_SPLIT_BITS = 6;
  localparam int RANDOM_SPLITS = 8;

  // Clocks and resets
  // shadow is a second controller with the same inputs, whose fabric_rst_n
  // falls just after the edge. Its flops give the values that the edge takes
  // when the fall comes too late for it.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic shadow_fabric_rst_n = 1'b0;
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

  // Controllers and their surroundings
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

  lbist_ctrl shadow (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (shadow_fabric_rst_n),
    .chain_drive     (),
    .chain_return    (chain_return),
    .capture_req     (),
    .capture_ack     (capture_ack),
    .fabric_rx_data  (fabric_rx_data),
    .fabric_rx_last  (fabric_rx_last),
    .fabric_rx_valid (fabric_rx_valid),
    .fabric_rx_ready (),
    .fabric_tx_data  (),
    .fabric_tx_last  (),
    .fabric_tx_valid (),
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

  // State vector access
  function automatic state_t dut_state();
    return `FABRIC_STATE(dut);
  endfunction

  function automatic state_t shadow_state();
    return `FABRIC_STATE(shadow);
  endfunction

  function automatic void set_dut_state(state_t value);
    `FABRIC_STATE(dut) = value;
  endfunction

  function automatic int field_low(int field);
    int low = STATE_BITS;
    for (int f = 0; f <= field; f++)
      low -= FIELD_WIDTHS[f];
    return low;
  endfunction

  function automatic state_t field_mask(int field);
    state_t mask = '0;
    for (int b = 0; b < FIELD_WIDTHS[field]; b++)
      mask[field_low(field) + b] = 1'b1;
    return mask;
  endfunction

  function automatic bit [64:0] field_value(state_t state, int field);
    return 65'(state >> field_low(field)) & ((65'(1) << FIELD_WIDTHS[field]) - 65'(1));
  endfunction

  // Waits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  function automatic seed_t random_seed();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Core and fabric reset of both controllers
  task automatic reset_both();
    @(posedge fabric_clk);
    #1.0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    shadow_fabric_rst_n = 1'b0;
    fabric_cycles(4);
    u_fabric.checking = 1;
    u_tile.checking = 1;
    #0.7;
    core_rst_n = 1'b1;
    fabric_cycles(3);
    #0.4;
    fabric_rst_n = 1'b1;
    shadow_fabric_rst_n = 1'b1;
    fabric_cycles(2);
  endtask

  task automatic wait_ids(int ids [$], string what);
    int received;
    bit [63:0] data [$];

    foreach (ids[i]) begin
      requests.wait_response(ids[i], received, data, 4000);
      if (stop_requested) begin
        bench_error($sformatf("%s: a response is missing", what));
        stop_requested = 0;
      end
    end
  endtask

  task automatic wait_run_end(string what);
    int cycles = 0;
    bit [63:0] value;

    while (!u_tile.run_complete() && u_tile.armed && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!u_tile.run_complete()) begin
      bench_error($sformatf("%s: the run did not reach the end of its last phase (tile phase %0d)", what,
                            u_tile.phase));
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

  function automatic run_plan new_plan();
    run_plan plan = new();
    plan.shift_length = 8;
    plan.pattern_count = 12;
    plan.interval_length = 12;
    plan.seeds.push_back(random_seed());
    plan.compute();
    return plan;
  endfunction

  // One fabric reset at the edge that offers a word, with the flops that the
  // edge splits set to the given choice
  state_t probe_split;
  state_t probe_fell;
  state_t probe_not_fell;

  // Receive words that the core side takes between the edge and the first
  // word after the reset. Only the word offered at the edge may be among them.
  bit read_watch = 0;
  bit [64:0] offered_word = '0;
  int words_after_edge = 0;

  always @(posedge core_clk) begin
    if (read_watch && dut.u_rx_fifo.read_valid && dut.u_rx_fifo.read_ready) begin
      words_after_edge++;
      if (dut.u_rx_fifo.read_data != offered_word || words_after_edge > 1)
        bench_error($sformatf("the core side took receive word %h after the reset edge (word %0d after it)",
                              dut.u_rx_fifo.read_data, words_after_edge));
    end
  end

  task automatic edge_trial(int number, state_t choice, string label, bit probe);
    int errors_before = error_count;
    string what = $sformatf("case %0d", number);
    run_plan plan;
    run_plan next_plan;
    int ids [$];
    longint base;
    int padding;
    state_t before_dut;
    state_t before_shadow;
    state_t fell;
    state_t not_fell;
    state_t split;
    bit [63:0] value;

    error_mark = error_count;
    reset_both();
    u_tile.ack_delay_min = 2;
    u_tile.ack_delay_max = 2;
    requests.rx_gap_percent = 0;
    requests.tx_ready_percent = 100;
    base = requests.words_sent;

    // Registers and the golden word of the run that the reset must leave alone
    plan = new_plan();
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_CONTROL), '{64'h0}, STATUS_OK));
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_SHIFT_LENGTH), '{64'(plan.shift_length - 1)},
                                STATUS_OK));
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_PATTERN_COUNT), '{64'(plan.pattern_count - 1)},
                                STATUS_OK));
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_INTERVAL_LENGTH),
                                '{64'(plan.interval_length - 1)}, STATUS_OK));
    ids.push_back(requests.post(make_header(OP_REGISTER_WRITE, REG_SCHEDULE_LENGTH), '{64'h0}, STATUS_OK));
    ids.push_back(requests.post_wide(OP_GOLDEN_WRITE, 0, plan.goldens[0], STATUS_OK));
    wait_ids(ids, what);

    // STATUS reads up to a multiple of 16 words, the last one an abort, so
    // that the next word goes in at pointer 0 and storage word 7 holds the abort
    ids.delete();
    padding = 16 - int'((requests.words_sent - base) % 16);
    for (int word = 0; word < padding - 1; word++)
      ids.push_back(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    ids.push_back(requests.post(make_header(OP_ABORT), '{}, STATUS_OK));
    wait_ids(ids, what);

    // Ring of seven words: a start with the seed queue empty, its seed and
    // three STATUS reads. The responses wait in the transmit FIFO.
    requests.tx_ready_percent = 0;
    fabric_cycles(2);
    u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, 0, plan.unknowns);
    void'(requests.post(make_header(OP_START), '{}, STATUS_OK));
    void'(requests.post_seed(plan.seeds[0]));
    for (int read = 0; read < 3; read++)
      void'(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
    begin
      int cycles = 0;
      while (u_tile.request_edges.size() < 1 && cycles < 1000) begin
        @(posedge core_clk);
        cycles++;
      end
    end
    if ((requests.words_sent - base) % 16 != 7 || u_tile.request_edges.size() < 1)
      bench_error($sformatf("%s: the ring was not taken before the reset (%0d words, run in phase %0d)", what,
                            (requests.words_sent - base) % 16, u_tile.phase));

    // The next test's seed write is offered at the edge, with the transmit
    // port ready at the same edge
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 2.0);
    next_plan = new_plan();
    void'(requests.post_seed(next_plan.seeds[0]));
    offered_word = {1'b0, make_header(OP_SEED_WRITE)};
    requests.tx_ready_percent = 100;
    @(posedge fabric_clk);
    #(FABRIC_PERIOD - EDGE_LEAD - 0.01);
    before_dut = dut_state();
    before_shadow = shadow_state();
    if (before_dut != before_shadow)
      bench_error($sformatf("%s: the two controllers differ before the edge", what));
    #0.01;
    words_after_edge = 0;
    read_watch = 1;
    fabric_rst_n = 1'b0;
    #(2 * EDGE_LEAD);
    shadow_fabric_rst_n = 1'b0;
    #0.02;

    // Split bits, then the choice
    fell = dut_state();
    not_fell = shadow_state();
    split = fell ^ not_fell;
    if (probe) begin
      probe_split = split;
      probe_fell = fell;
      probe_not_fell = not_fell;
    end else if (split != probe_split) begin
      bench_error($sformatf("%s: the edge splits other bits than in case 0", what));
    end
    set_dut_state(fell ^ (choice & split));

    // Fabric reset of three cycles, then a STATUS read at once
    fabric_cycles(3);
    #1.0;
    fabric_rst_n = 1'b1;
    shadow_fabric_rst_n = 1'b1;
    fork
      begin
        longint sent = requests.words_sent;
        while (requests.words_sent == sent)
          @(posedge fabric_clk);
        read_watch = 0;
      end
    join_none
    requests.read_register(REG_STATUS, value);
    if ((value & 64'hFF) != status_word(1, 0, 0, 0, 0, 0, 0, 0, 0))
      bench_error($sformatf("%s: STATUS after the reset reads %h, expected %h under mask FF", what, value,
                            status_word(1, 0, 0, 0, 0, 0, 0, 0, 0)));

    // The run goes on untouched
    wait_run_end({what, ", run through the reset"});
    requests.check_results(plan, {what, ", run through the reset"});

    // Next test
    next_plan.compute();
    u_tile.arm(next_plan.shift_length, next_plan.pattern_count, next_plan.interval_length, 0, next_plan.unknowns);
    ids.delete();
    ids.push_back(requests.post_wide(OP_GOLDEN_WRITE, 0, next_plan.goldens[0], STATUS_OK));
    ids.push_back(requests.post_seed(next_plan.seeds[0]));
    ids.push_back(requests.post(make_header(OP_START), '{}, STATUS_OK));
    wait_ids(ids, what);
    wait_run_end({what, ", next run"});
    requests.check_results(next_plan, {what, ", next run"});
    u_tile.disarm();

    $display("%s: %s: %0d receive words taken after the edge, %s", what, label, words_after_edge,
             (error_count == errors_before) ? "pass" :
             $sformatf("%0d errors, the first: %s", error_count - errors_before, first_error_after_mark));
  endtask

  // Choices
  // Case 0 keeps what the simulator gives (the fall seen by every flop) and
  // finds the split bits. Then every flop as if the fall came after the edge,
  // and for each field each mix of its split bits, with the other fields
  // either as if the fall came before or after the edge.
  state_t choices [$];
  string labels [$];

  function automatic void add_choice(state_t choice, string label);
    foreach (choices[c])
      if ((choices[c] & probe_split) == (choice & probe_split))
        return;
    choices.push_back(choice & probe_split);
    labels.push_back(label);
  endfunction

  function automatic void add_field_choices(int field);
    state_t mask = field_mask(field) & probe_split;
    int positions [$];
    state_t mixes [$];

    for (int b = 0; b < STATE_BITS; b++)
      if (mask[b])
        positions.push_back(b);
    if (positions.size() == 0)
      return;

    // Every mix of a few bits, else each bit alone either way and random mixes
    if (positions.size() <= FULL_SPLIT_BITS) begin
      for (int mix = 0; mix < (1 << positions.size()); mix++) begin
        state_t bits = '0;
        foreach (positions[p])
          bits[positions[p]] = mix[p];
        mixes.push_back(bits);
      end
    end else begin
      foreach (positions[p]) begin
        mixes.push_back(state_t'(1) << positions[p]);
        mixes.push_back(mask & ~(state_t'(1) << positions[p]));
      end
      for (int r = 0; r < RANDOM_SPLITS; r++) begin
        state_t bits = '0;
        foreach (positions[p])
          bits[positions[p]] = 1'($urandom());
        mixes.push_back(bits);
      end
    end

    foreach (mixes[m]) begin
      for (int others = 0; others < 2; others++) begin
        state_t choice = (others == 1) ? (~mask | mixes[m]) : mixes[m];
        string rest = (others == 1) ? "after" : "before";

        add_choice(choice, $sformatf("%s = %0h, the rest as if the fall came %s the edge", FIELD_NAMES[field],
                                     field_value(probe_fell ^ (choice & probe_split), field), rest));
      end
    end
  endfunction

  initial begin
    int failed = 0;
    int errors_before;

    requests = new();
    build_phase_shifter();
    build_flip_table();
    clear_sent_state();
    if ($bits(`FABRIC_STATE(dut)) != STATE_BITS)
      bench_error($sformatf("state vector has %0d bits, the field table %0d", $bits(`FABRIC_STATE(dut)),
                            STATE_BITS));

    errors_before = error_count;
    edge_trial(0, '0, "as the simulator takes it, the fall seen by every flop", 1);
    if (error_count != errors_before)
      failed++;
    for (int field = 0; field < FIELDS; field++)
      if ((field_mask(field) & probe_split) != '0)
        $display("split by the edge: %s, %0h with the fall, %0h without it", FIELD_NAMES[field],
                 field_value(probe_fell, field), field_value(probe_not_fell, field));

    choices.push_back('0);
    labels.push_back("");
    add_choice('1, "every flop as if the fall came after the edge");
    for (int field = 0; field < FIELDS; field++)
      add_field_choices(field);
    $display("%0d split bits, %0d cases", $countones(probe_split), choices.size());
    for (int c = 1; c < choices.size(); c++) begin
      errors_before = error_count;
      edge_trial(c, choices[c], labels[c], 0);
      if (error_count != errors_before)
        failed++;
    end
    $display("%0d of %0d cases failed", failed, choices.size());

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    bench_error("watchdog: still running after 2 ms");
    $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  end

endmodule
