// Tile model: 1,024 chains behind a clock controller that follows the capture
// handshake contract. It checks the controller's side of that contract cycle by
// cycle and every drive bit against the bench's own PRPG and phase shifter.
`timescale 1ns/1ps

module tile_model
  import bench_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic [CHAINS-1:0] chain_drive,
  output logic [CHAINS-1:0] chain_return,
  input  logic              capture_req,
  output logic              capture_ack
);

  typedef enum int {SHIFTING, CAPTURING, ACKNOWLEDGED} handshake_t;

  // Chains
  // Position j of every chain is cells[(head - j) mod length], so a shift
  // writes one word and moves the head.
  chain_word_t cells [MAX_SHIFT_LENGTH];
  int head = 0;
  int length = 8;

  // Handshake
  bit checking = 0;
  handshake_t handshake = SHIFTING;
  int ack_countdown = 0;
  int ack_delay_min = 1;
  int ack_delay_max = 4;
  int late_ack_delay = 0;
  bit reset_since_request = 0;
  longint edge_index = 0;
  longint last_ack_high_edge = -1000;
  int reset_edges = 0;
  longint reset_edge_index = 0;
  bit reset_seen = 0;
  bit previous_request = 0;
  bit previous_reset_low = 0;

  // Handshake timing of the run
  longint request_seen_edge = 0;
  longint delayed_ack_edge = 0;
  longint request_edges [$];
  realtime request_times [$];
  int shortest_request = 0;
  int immediate_acks = 0;

  // Run being checked
  bit armed = 0;
  bit aborting = 0;
  bit finished = 0;
  bit guard_required = 0;
  int run_length = 1;
  int run_patterns = 1;
  int run_interval = 1;
  bit run_reseed = 0;
  int phase = 0;
  int shift_count = 0;
  seed_t prpg_state = '0;
  chain_word_t last_drive = '0;
  unknown_cell_t run_unknowns [$];
  int captures_in_run = 0;
  int phases_checked = 0;
  int seed_loads = 0;
  longint guard_margin = 0;

  // Throughput
  realtime edge_time [2 * MAX_SHIFT_LENGTH];
  realtime phase_first_time = 0;
  realtime shift_time_total = 0;
  longint shift_edges_total = 0;
  realtime run_end_time = 0;

  initial begin
    chain_return = '0;
    capture_ack = 1'b0;
    for (int position = 0; position < MAX_SHIFT_LENGTH; position++)
      cells[position] = '0;
    for (int edge_number = 0; edge_number < 2 * MAX_SHIFT_LENGTH; edge_number++)
      edge_time[edge_number] = 0;
  end

  function automatic void tile_error(string message);
    if (checking)
      bench_error({"tile: ", message});
  endfunction

  function automatic chain_word_t random_word();
    chain_word_t word;
    for (int part = 0; part < CHAINS / 32; part++)
      word[32 * part +: 32] = $urandom();
    return word;
  endfunction

  function automatic int position_index(int position);
    return (head - position + length) % length;
  endfunction

  function automatic int next_ack_delay();
    return ack_delay_min + $urandom_range(ack_delay_max - ack_delay_min);
  endfunction

  // Test control
  task automatic arm(int shift_length, int patterns, int interval_length, bit reseed, unknown_cell_t unknowns [$]);
    length = shift_length;
    head = 0;
    for (int position = 0; position < length; position++)
      cells[position] = random_word();
    run_length = shift_length;
    run_patterns = patterns;
    run_interval = interval_length;
    run_reseed = reseed;
    run_unknowns = unknowns;
    phase = 0;
    shift_count = 0;
    captures_in_run = 0;
    phases_checked = 0;
    seed_loads = 0;
    shortest_request = 0;
    immediate_acks = 0;
    request_edges.delete();
    request_times.delete();
    finished = 0;
    aborting = 0;
    armed = 1;
  endtask

  task automatic abort_sent();
    aborting = 1;
  endtask

  task automatic disarm();
    armed = 0;
    aborting = 0;
    finished = 0;
  endtask

  function automatic bit run_complete();
    return armed && finished;
  endfunction

  function automatic bit holding();
    return handshake == ACKNOWLEDGED;
  endfunction

  function automatic bit waiting_for_ack();
    return handshake == CAPTURING;
  endfunction

  function automatic bit handshake_idle();
    return handshake == SHIFTING && !capture_ack;
  endfunction

  function automatic bit unloading();
    return armed && !aborting && phase >= 1 && !finished;
  endfunction

  // Seeds, in the order the controller must load them
  function automatic void load_seed(string where);
    if (sent_seeds.size() == 0) begin
      tile_error($sformatf("%s started with no seed written", where));
      prpg_state = '0;
    end else begin
      prpg_state = sent_seeds.pop_front();
    end
    seed_loads++;
  endfunction

  // Phase 0 is found backwards from its capture request, because the tile
  // keeps shifting between runs and cannot see where a run starts.
  function automatic void check_first_phase();
    longint first_edge = edge_index - run_length;

    load_seed("phase 0");
    for (int cycle = 0; cycle < run_length; cycle++) begin
      chain_word_t expected = phase_shift(prpg_state);
      chain_word_t actual = cells[position_index(run_length - 1 - cycle)];

      prpg_state = prpg_step(prpg_state);
      if (actual != expected)
        tile_error($sformatf("drive bit %0d of phase 0 differs on %0d chains (first chain %0d)",
                              cycle, $countones(actual ^ expected), first_set(actual ^ expected)));
    end
    phases_checked++;

    shift_edges_total += run_length;
    shift_time_total += edge_time[(edge_index - 1) % (2 * MAX_SHIFT_LENGTH)]
                        - edge_time[first_edge % (2 * MAX_SHIFT_LENGTH)] + edge_period();

    // The guard is checked one cycle short, since where the controller
    // starts counting low cycles is not fixed to the edge.
    if (guard_required) begin
      guard_margin = first_edge - last_ack_high_edge;
      if (first_edge - last_ack_high_edge < CAPTURE_ACK_MAX - 1)
        tile_error($sformatf("phase 0 started %0d cycles after capture_ack was last high, not %0d",
                              first_edge - last_ack_high_edge, CAPTURE_ACK_MAX));
      guard_required = 0;
    end
  endfunction

  function automatic int first_set(chain_word_t word);
    for (int chain = 0; chain < CHAINS; chain++)
      if (word[chain])
        return chain;
    return -1;
  endfunction

  function automatic realtime edge_period();
    return edge_time[edge_index % (2 * MAX_SHIFT_LENGTH)] - edge_time[(edge_index - 1) % (2 * MAX_SHIFT_LENGTH)];
  endfunction

  // Capture rule
  function automatic void apply_capture(int capture);
    chain_word_t first_old = cells[position_index(0)];

    for (int position = 0; position < length; position++) begin
      chain_word_t next_old = (position + 1 < length) ? cells[position_index(position + 1)] : first_old;

      cells[position_index(position)] = cells[position_index(position)] ^ next_old ^ capture_flip(position, capture);
    end
  endfunction

  function automatic void insert_unknowns(int pattern);
    foreach (run_unknowns[u]) begin
      if (run_unknowns[u].pattern == pattern) begin
        int index = position_index(length - 1 - run_unknowns[u].cycle);

        cells[index][run_unknowns[u].chain] = 1'($urandom());
      end
    end
  endfunction

  // Shift edge of an armed run
  function automatic void check_shift();
    if (!armed || aborting)
      return;

    if (finished) begin
      if (chain_drive != last_drive)
        tile_error("chain_drive changed after the last phase of the run");
      return;
    end

    if (phase == 0)
      return;

    if (shift_count == 0) begin
      phase_first_time = edge_time[edge_index % (2 * MAX_SHIFT_LENGTH)];
      if (run_reseed && phase < run_patterns && phase % run_interval == 0)
        load_seed($sformatf("phase %0d", phase));
    end

    if (shift_count >= run_length) begin
      tile_error($sformatf("phase %0d has more than %0d shift edges", phase, run_length));
      return;
    end

    begin
      chain_word_t expected = phase_shift(prpg_state);

      prpg_state = prpg_step(prpg_state);
      if (chain_drive != expected)
        tile_error($sformatf("drive bit %0d of phase %0d differs on %0d chains (first chain %0d)",
                              shift_count, phase, $countones(chain_drive ^ expected),
                              first_set(chain_drive ^ expected)));
      if (shift_count == run_length - 1)
        last_drive = expected;
    end

    shift_count++;
    if (shift_count == run_length) begin
      phases_checked++;
      shift_edges_total += run_length;
      shift_time_total += edge_time[edge_index % (2 * MAX_SHIFT_LENGTH)] - phase_first_time + edge_period();
      if (phase == run_patterns) begin
        finished = 1;
        run_end_time = $realtime;
      end
    end
  endfunction

  // The controller may still raise a request in the cycles before a core
  // reset reaches it
  function automatic bit in_reset_window();
    return reset_edges >= 1 && reset_edges <= 3;
  endfunction

  // Request seen high at an edge where the tile was shifting
  function automatic void begin_capture();
    captures_in_run++;
    if (!armed && in_reset_window()) begin
      apply_capture(phase);
    end else if (!armed) begin
      tile_error("capture_req raised with no run started");
    end else if (finished) begin
      tile_error("capture_req raised after the last phase");
    end else if (!aborting) begin
      if (phase == 0)
        check_first_phase();
      else if (shift_count != run_length)
        tile_error($sformatf("capture_req raised after %0d shift edges of phase %0d, not %0d",
                              shift_count, phase, run_length));
      apply_capture(phase);
      insert_unknowns(phase);
    end
    phase++;
    shift_count = 0;
  endfunction

  // Clock controller
  always @(posedge core_clk) begin
    bit request;
    bit shift;
    bit reset_low;

    request = capture_req;
    edge_index++;
    edge_time[edge_index % (2 * MAX_SHIFT_LENGTH)] = $realtime;
    shift = 0;

    if (capture_ack)
      last_ack_high_edge = edge_index;

    // Core reset
    // A reset aborts the run, and capture_req must be low from the third
    // edge after the reset is seen until a new run could raise it.
    reset_low = !core_rst_n;
    if (reset_seen || (reset_low && !previous_reset_low)) begin
      reset_since_request = 1;
      guard_required = 1;
      clear_sent_state();
      disarm();
      reset_edges = 1;
      reset_edge_index = edge_index;
    end else if (reset_edges > 0) begin
      reset_edges++;
      if (!reset_low && reset_edges > CAPTURE_ACK_MAX)
        reset_edges = 0;
    end
    reset_seen = 0;
    previous_reset_low = reset_low;
    if (reset_edges >= 4 && request)
      tile_error("capture_req still high 3 cycles into a core reset");

    case (handshake)
      SHIFTING: begin
        if (!request) begin
          shift = 1;
        end else begin
          if (!in_reset_window())
            reset_since_request = 0;
          begin_capture();
          request_seen_edge = edge_index;
          request_edges.push_back(edge_index);
          request_times.push_back($realtime);
          if (late_ack_delay > 0) begin
            ack_countdown = late_ack_delay;
            late_ack_delay = 0;
          end else begin
            ack_countdown = next_ack_delay();
          end
          if (ack_countdown <= 1) begin
            capture_ack <= 1'b1;
            handshake = ACKNOWLEDGED;
            immediate_acks++;
          end else begin
            ack_countdown--;
            handshake = CAPTURING;
          end
        end
      end

      CAPTURING: begin
        if (!request) begin
          if (!reset_since_request)
            tile_error("capture_req fell before capture_ack rose");
          shift = 1;
        end else if (!previous_request) begin
          tile_error("capture_req raised again before the previous request was acknowledged");
        end
        ack_countdown--;
        if (ack_countdown <= 0) begin
          capture_ack <= 1'b1;
          handshake = ACKNOWLEDGED;
          delayed_ack_edge = edge_index + 1;
        end
      end

      ACKNOWLEDGED: begin
        if (!request) begin
          capture_ack <= 1'b0;
          handshake = SHIFTING;
          shift = 1;
          if (shortest_request == 0 || edge_index - request_seen_edge < shortest_request)
            shortest_request = int'(edge_index - request_seen_edge);
        end
      end
    endcase

    if (shift) begin
      check_shift();
      head = (head + 1) % length;
      cells[head] = chain_drive;
    end

    previous_request = request;
    chain_return <= unloading() ? cells[(head + 1) % length] : random_word();
  end

  // A reset pulse between two edges is still seen
  always @(negedge core_rst_n)
    reset_seen = 1;

endmodule
