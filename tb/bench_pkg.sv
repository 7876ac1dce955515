// Constants, reference models and common state of the lbist_ctrl testbench
`timescale 1ns/1ps

package bench_pkg;

  localparam int CHAINS = 1024;
  localparam int MISR_COUNT = 16;
  localparam int MISR_WIDTH = 64;
  localparam int MAX_SHIFT_LENGTH = 4096;
  localparam int MAX_INTERVALS = 64;
  localparam int SCHEDULE_DEPTH = 256;
  localparam int CAPTURE_ACK_MAX = 64;

  typedef bit [CHAINS-1:0] chain_word_t;
  typedef bit [127:0] seed_t;
  typedef bit [64:0] stream_word_t;

  typedef struct {
    int pattern;
    int chain;
    int cycle;
  } unknown_cell_t;

  // Opcodes
  localparam bit [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam bit [7:0] OP_REGISTER_READ = 8'h02;
  localparam bit [7:0] OP_SEED_WRITE = 8'h03;
  localparam bit [7:0] OP_SCHEDULE_WRITE = 8'h04;
  localparam bit [7:0] OP_MASK_WRITE = 8'h05;
  localparam bit [7:0] OP_GOLDEN_WRITE = 8'h06;
  localparam bit [7:0] OP_SIGNATURE_READ = 8'h07;
  localparam bit [7:0] OP_LOG_READ = 8'h08;
  localparam bit [7:0] OP_START = 8'h09;
  localparam bit [7:0] OP_ABORT = 8'h0A;

  // Response status codes
  localparam int STATUS_OK = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_LENGTH = 2;
  localparam int STATUS_OPCODE = 3;
  localparam int STATUS_ADDRESS = 4;
  localparam int STATUS_CONFIG = 5;
  localparam int STATUS_FULL = 6;
  localparam int STATUS_ANY = -1;

  localparam bit [63:0] RESET_CLOSING_WORD = 64'h0000_000F_0000_00FF;

  // Register addresses
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_SHIFT_LENGTH = 8'h01;
  localparam bit [7:0] REG_PATTERN_COUNT = 8'h02;
  localparam bit [7:0] REG_INTERVAL_LENGTH = 8'h03;
  localparam bit [7:0] REG_SCHEDULE_LENGTH = 8'h04;
  localparam bit [7:0] REG_STATUS = 8'h08;
  localparam bit [7:0] REG_FAIL_VECTOR = 8'h09;
  localparam bit [7:0] REG_FIRST_FAIL = 8'h0A;

  // STATUS fields
  localparam int STATUS_ACTIVE = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_FAIL = 2;
  localparam int STATUS_SCHEDULE_ERROR = 3;
  localparam int STATUS_ABORTED = 4;
  localparam int STATUS_WAITING = 5;

  // Error reporting
  // A test that cannot go on sets stop_requested, and the bench ends at once.
  int error_count = 0;
  bit stop_requested = 0;
  string first_error = "";

  // First error after a mark, for a test of many cases
  int error_mark = 0;
  string first_error_after_mark = "";

  function automatic void bench_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count == error_mark + 1)
      first_error_after_mark = message;
    if (error_count <= 40)
      $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  // Packet headers and response lengths
  function automatic bit [63:0] make_header(bit [7:0] opcode, bit [7:0] target = 8'h00, bit [15:0] index = 16'h0000);
    return {32'h0, index, target, opcode};
  endfunction

  function automatic int response_words(bit [7:0] opcode, int status);
    if (status != STATUS_OK)
      return 0;
    case (opcode)
      OP_REGISTER_READ: return 1;
      OP_SIGNATURE_READ, OP_LOG_READ: return 16;
      default: return 0;
    endcase
  endfunction

  // PRPG and MISR steps
  localparam seed_t PRPG_TAPS = (seed_t'(1) << 29) | (seed_t'(1) << 27) | (seed_t'(1) << 2) | seed_t'(1);

  function automatic seed_t prpg_step(seed_t state);
    return {state[126:0], 1'b0} ^ (state[127] ? PRPG_TAPS : seed_t'(0));
  endfunction

  function automatic bit [63:0] misr_step(bit [63:0] value, bit [63:0] data);
    return {value[62:0], 1'b0} ^ (value[63] ? 64'h1B : 64'h0) ^ data;
  endfunction

  // Phase shifter
  // The table is spread into sixteen byte-indexed lookups, so that one drive
  // word costs sixteen wide XORs instead of 3,072 single-bit selects.
  `include "phase_shifter_taps.svh"

  chain_word_t spread_table [16][256];

  function automatic void build_phase_shifter();
    chain_word_t column [128];

    for (int bit_index = 0; bit_index < 128; bit_index++)
      column[bit_index] = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [20:0] taps = chain_taps(chain);

      for (int tap = 0; tap < 3; tap++)
        column[taps[7 * tap +: 7]][chain] ^= 1'b1;
    end

    for (int chunk = 0; chunk < 16; chunk++) begin
      for (int value = 0; value < 256; value++) begin
        chain_word_t word = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (value[bit_index])
            word ^= column[8 * chunk + bit_index];
        spread_table[chunk][value] = word;
      end
    end
  endfunction

  function automatic chain_word_t phase_shift(seed_t state);
    chain_word_t word = '0;
    for (int chunk = 0; chunk < 16; chunk++)
      word ^= spread_table[chunk][state[8 * chunk +: 8]];
    return word;
  endfunction

  // Capture rule of the bench's tile
  // Flip word r has bit c set when (c + r) mod 7 is 0, so position j of
  // capture n uses flip word (3j + 5n) mod 7.
  chain_word_t flip_table [7];

  function automatic void build_flip_table();
    for (int residue = 0; residue < 7; residue++) begin
      chain_word_t word = '0;
      for (int chain = 0; chain < CHAINS; chain++)
        word[chain] = ((chain + residue) % 7) == 0;
      flip_table[residue] = word;
    end
  endfunction

  function automatic chain_word_t capture_flip(int position, int capture);
    return flip_table[(3 * position + 5 * capture) % 7];
  endfunction

  // Requests as the controller took them
  // Seeds whose write packet the controller's port has taken, oldest first.
  // The tile model takes them in the order the controller must load them.
  seed_t sent_seeds [$];
  bit [63:0] sent_registers [8];

  function automatic void clear_sent_state();
    sent_seeds.delete();
    for (int address = 0; address < 8; address++)
      sent_registers[address] = '0;
  endfunction

  // STATUS
  function automatic bit [63:0] status_word(bit active, bit done, bit fail, bit schedule_error, bit aborted,
                                            bit waiting, int seeds, int drive_interval, int unload_interval);
    bit [63:0] word = '0;
    word[STATUS_ACTIVE] = active;
    word[STATUS_DONE] = done;
    word[STATUS_FAIL] = fail;
    word[STATUS_SCHEDULE_ERROR] = schedule_error;
    word[STATUS_ABORTED] = aborted;
    word[STATUS_WAITING] = waiting;
    word[7:6] = 2'(seeds);
    word[13:8] = 6'(drive_interval);
    word[21:16] = 6'(unload_interval);
    return word;
  endfunction

  function automatic bit [63:0] payload_of(chain_word_t word, int index);
    return word[64 * index +: 64];
  endfunction

  // Request and response traffic
  // The fabric driver moves the words, and tests post packets and take their
  // responses here. Methods of a class are compiled once, where a module's
  // tasks would be copied into every test that calls them.
  typedef struct {
    int id;
    bit [63:0] header;
    int status;
  } request_t;

  typedef class run_plan;

  class fabric_requests;
    int rx_gap_percent = 0;
    int tx_ready_percent = 100;

    stream_word_t send_queue [$];
    request_t waiting_requests [$];
    request_t outstanding [$];
    int next_id = 1;
    longint words_sent = 0;
    longint hold_at = -1;

    bit in_response = 0;
    bit [63:0] response_data [$];
    bit response_done [int];
    int response_status_by_id [int];
    bit [63:0] response_words_by_id [int][$];
    longint closing_words = 0;
    longint core_reset_events = 0;
    longint core_resets_settled = 0;

    function int post_words(stream_word_t words [$], int status);
      request_t request;

      request.id = next_id++;
      request.header = words[0][63:0];
      request.status = status;
      waiting_requests.push_back(request);
      foreach (words[w])
        send_queue.push_back(words[w]);
      return request.id;
    endfunction

    function int post(bit [63:0] header, bit [63:0] payload [$], int status);
      stream_word_t words [$];

      words.push_back({payload.size() == 0, header});
      foreach (payload[w])
        words.push_back({w == payload.size() - 1, payload[w]});
      return post_words(words, status);
    endfunction

    function bit arrived(int id);
      return response_done.exists(id);
    endfunction

    task wait_response(int id, output int status, output bit [63:0] data [$], input int timeout_ns = 20000);
      int waited = 0;

      while (!response_done.exists(id) && waited < timeout_ns) begin
        #1;
        waited++;
      end
      take_response(id, status, data);
    endtask

    function void take_response(int id, output int status, output bit [63:0] data [$]);
      if (!response_done.exists(id)) begin
        bench_error($sformatf("fabric: no response to request %0d", id));
        stop_requested = 1;
        status = -2;
        data.delete();
        return;
      end
      status = response_status_by_id[id];
      data = response_words_by_id[id];
      response_done.delete(id);
      response_status_by_id.delete(id);
      response_words_by_id.delete(id);
    endfunction

    function void store_response(int id, int status, bit [63:0] data [$]);
      if (id != 0) begin
        response_done[id] = 1;
        response_status_by_id[id] = status;
        response_words_by_id[id] = data;
      end
    endfunction

    function bit idle();
      return send_queue.size() == 0 && outstanding.size() == 0 && waiting_requests.size() == 0 && !in_response;
    endfunction

    function void forget_outstanding();
      outstanding.delete();
    endfunction

    // Register and memory access
    task transact(bit [63:0] header, bit [63:0] payload [$], int status, output bit [63:0] data [$]);
      int id;
      int received;

      id = post(header, payload, status);
      wait_response(id, received, data);
    endtask

    task write_register(bit [7:0] address, bit [63:0] value, int status = STATUS_OK);
      bit [63:0] data [$];
      transact(make_header(OP_REGISTER_WRITE, address), '{value}, status, data);
    endtask

    task read_register(bit [7:0] address, output bit [63:0] value, input int status = STATUS_OK);
      bit [63:0] data [$];
      transact(make_header(OP_REGISTER_READ, address), '{}, status, data);
      value = (data.size() > 0) ? data[0] : '0;
    endtask

    task expect_register(bit [7:0] address, bit [63:0] expected, string what);
      bit [63:0] value;
      read_register(address, value);
      if (value !== expected)
        bench_error($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, value, expected));
    endtask

    function int post_seed(seed_t seed);
      return post(make_header(OP_SEED_WRITE), '{seed[63:0], seed[127:64]}, STATUS_OK);
    endfunction

    task write_seed(seed_t seed);
      bit [63:0] data [$];
      transact(make_header(OP_SEED_WRITE), '{seed[63:0], seed[127:64]}, STATUS_OK, data);
    endtask

    // A full queue refuses a seed at once, so the fabric writes one only
    // when STATUS shows a free place. Only the fabric adds seeds, so the
    // place is still free when the write arrives.
    task write_seed_when_room(seed_t seed, int polls = 2000);
      bit [63:0] value;

      for (int poll = 0; poll < polls; poll++) begin
        read_register(REG_STATUS, value);
        if (value[7:6] < 2) begin
          write_seed(seed);
          return;
        end
      end
      bench_error($sformatf("seed queue still full after %0d STATUS reads", polls));
    endtask

    task write_schedule(int index, bit [63:0] entry, int status = STATUS_OK);
      bit [63:0] data [$];
      transact(make_header(OP_SCHEDULE_WRITE, 8'h00, 16'(index)), '{entry}, status, data);
    endtask

    function int post_wide(bit [7:0] opcode, int index, chain_word_t word, int status);
      bit [63:0] payload [$];
      for (int w = 0; w < 16; w++)
        payload.push_back(payload_of(word, w));
      return post(make_header(opcode, 8'h00, 16'(index)), payload, status);
    endfunction

    task write_wide(bit [7:0] opcode, int index, chain_word_t word, int status = STATUS_OK);
      int id;
      int received;
      bit [63:0] data [$];

      id = post_wide(opcode, index, word, status);
      wait_response(id, received, data);
    endtask

    task read_wide(bit [7:0] opcode, output chain_word_t word, input int status = STATUS_OK);
      bit [63:0] data [$];
      transact(make_header(opcode), '{}, status, data);
      word = '0;
      foreach (data[w])
        if (w < 16)
          word[64 * w +: 64] = data[w];
    endtask

    task simple_request(bit [7:0] opcode, int status, bit [7:0] target = 8'h00);
      bit [63:0] data [$];
      transact(make_header(opcode, target), '{}, status, data);
    endtask

    // Reset values
    task check_reset_values(string what);
      chain_word_t word;

      expect_register(REG_CONTROL, '0, what);
      expect_register(REG_SHIFT_LENGTH, '0, what);
      expect_register(REG_PATTERN_COUNT, '0, what);
      expect_register(REG_INTERVAL_LENGTH, '0, what);
      expect_register(REG_SCHEDULE_LENGTH, '0, what);
      expect_register(REG_STATUS, '0, what);
      expect_register(REG_FAIL_VECTOR, '0, what);
      expect_register(REG_FIRST_FAIL, '0, what);
      read_wide(OP_SIGNATURE_READ, word);
      if (word != '0)
        bench_error($sformatf("%s: MISRs not cleared", what));
      read_wide(OP_LOG_READ, word);
      if (word != '0)
        bench_error($sformatf("%s: log not cleared", what));
    endtask

    task expect_status(bit [63:0] expected, bit [63:0] care, string what);
      bit [63:0] value;
      read_register(REG_STATUS, value);
      if ((value & care) !== (expected & care))
        bench_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, care));
    endtask

    task load_plan(run_plan plan, int seeds_now = 2, int schedule_written = -1);
      int entries = (schedule_written < 0) ? plan.valid_entries() : schedule_written;

      write_register(REG_CONTROL, 64'(plan.reseed));
      write_register(REG_SHIFT_LENGTH, 64'(plan.shift_length - 1));
      write_register(REG_PATTERN_COUNT, 64'(plan.pattern_count - 1));
      write_register(REG_INTERVAL_LENGTH, 64'(plan.interval_length - 1));
      write_register(REG_SCHEDULE_LENGTH, plan.schedule_length);
      for (int index = 0; index < entries; index++)
        write_schedule(index, plan.schedule[index]);
      for (int pointer = 0; pointer < SCHEDULE_DEPTH; pointer++)
        if (plan.mask_used[pointer])
          write_wide(OP_MASK_WRITE, pointer, plan.masks[pointer]);
      write_goldens(plan);
      for (int seed = 0; seed < seeds_now && seed < plan.seeds.size(); seed++)
        write_seed(plan.seeds[seed]);
    endtask

    task write_goldens(run_plan plan);
      int ids [$];
      for (int interval = 0; interval < plan.goldens.size(); interval++)
        ids.push_back(post_wide(OP_GOLDEN_WRITE, interval, plan.goldens[interval], STATUS_OK));
      foreach (ids[i]) begin
        int received;
        bit [63:0] data [$];
        wait_response(ids[i], received, data);
      end
    endtask

    // A schedule error blocks every chain from some cycle of the interval given,
    // so that interval and every later one fail in all MISRs.
    task check_results(run_plan plan, string what, int error_interval = -1);
      int last = plan.interval_count() - 1;
      bit [63:0] expected_first;
      chain_word_t word;
      chain_word_t expected_log;

      plan.compare_goldens();
      if (error_interval >= 0) begin
        for (int interval = 0; interval <= last; interval++)
          plan.mismatch[interval] = (interval >= error_interval) ? 16'hFFFF : 16'h0000;
        plan.fail_vector = 16'hFFFF;
        plan.first_fail = error_interval;
      end

      expect_status(status_word(0, 1, plan.fail_vector != 0, error_interval >= 0, 0, 0, sent_seeds.size(), last,
                                last),
                    64'h3F_3FFF, what);
      expect_register(REG_FAIL_VECTOR, 64'(plan.fail_vector), what);
      expected_first = (plan.first_fail >= 0) ? (64'h100 | 64'(plan.first_fail)) : 64'h0;
      expect_register(REG_FIRST_FAIL, expected_first, what);

      if (error_interval < 0) begin
        read_wide(OP_SIGNATURE_READ, word);
        for (int m = 0; m < MISR_COUNT; m++)
          if (word[64 * m +: 64] != plan.signatures[last][64 * m +: 64])
            bench_error($sformatf("%s: MISR %0d reads %h, expected %h", what, m, word[64 * m +: 64],
                                  plan.signatures[last][64 * m +: 64]));
      end

      expected_log = '0;
      for (int interval = 0; interval <= last; interval++)
        expected_log[16 * interval +: 16] = plan.mismatch[interval];
      read_wide(OP_LOG_READ, word);
      for (int w = 0; w < 16; w++)
        if (word[64 * w +: 64] != expected_log[64 * w +: 64])
          bench_error($sformatf("%s: log word %0d reads %h, expected %h", what, w, word[64 * w +: 64],
                                expected_log[64 * w +: 64]));
      $display("%s: %0d patterns of %0d cycles in %0d intervals checked", what, plan.pattern_count,
               plan.shift_length, plan.interval_count());
    endtask
  endclass

  fabric_requests requests;

  // Schedule entries
  function automatic bit [63:0] schedule_entry(int first_pattern, int last_pattern, int start_cycle,
                                               int end_cycle, int pointer);
    return {pointer[7:0], end_cycle[11:0], start_cycle[11:0], last_pattern[15:0], first_pattern[15:0]};
  endfunction

  // Reference run
  // A run plan holds what a test writes into the controller and computes,
  // from the interface specification alone, the signature after every interval.
  class run_plan;
    int shift_length = 1;
    int pattern_count = 1;
    int interval_length = 1;
    bit reseed = 0;
    seed_t seeds [$];
    bit [63:0] schedule [SCHEDULE_DEPTH];
    bit [63:0] schedule_length = 0;
    chain_word_t masks [SCHEDULE_DEPTH];
    bit mask_used [SCHEDULE_DEPTH];
    unknown_cell_t unknowns [$];

    chain_word_t signatures [$];
    chain_word_t goldens [$];
    bit [15:0] mismatch [MAX_INTERVALS];
    bit [15:0] fail_vector;
    int first_fail;

    function new();
      for (int index = 0; index < SCHEDULE_DEPTH; index++) begin
        schedule[index] = '0;
        masks[index] = '0;
        mask_used[index] = 0;
      end
      fail_vector = '0;
      first_fail = -1;
      for (int interval = 0; interval < MAX_INTERVALS; interval++)
        mismatch[interval] = '0;
    endfunction

    function int interval_count();
      return (pattern_count + interval_length - 1) / interval_length;
    endfunction

    function int seeds_needed();
      return reseed ? interval_count() : 1;
    endfunction

    function int valid_entries();
      return (schedule_length > SCHEDULE_DEPTH) ? SCHEDULE_DEPTH : int'(schedule_length);
    endfunction

    function void add_window(int entry, int first_pattern, int last_pattern, int start_cycle, int end_cycle,
                             int pointer);
      schedule[entry] = schedule_entry(first_pattern, last_pattern, start_cycle, end_cycle, pointer);
    endfunction

    function void set_mask(int pointer, chain_word_t word);
      masks[pointer] = word;
      mask_used[pointer] = 1;
    endfunction

    // Block word of every unload cycle of one pattern
    function void block_words(int pattern, ref chain_word_t block [MAX_SHIFT_LENGTH]);
      int entries = valid_entries();
      int index = 0;

      for (int cycle = 0; cycle < shift_length; cycle++)
        block[cycle] = '0;

      while (index < entries) begin
        int first_pattern = schedule[index][15:0];
        int last_pattern = schedule[index][31:16];
        int group_end = index;

        while (group_end + 1 < entries && schedule[group_end + 1][31:0] == schedule[index][31:0])
          group_end++;

        if (pattern >= first_pattern && pattern <= last_pattern) begin
          for (int entry = index; entry <= group_end; entry++) begin
            int start_cycle = schedule[entry][43:32];
            int end_cycle = schedule[entry][55:44];
            int pointer = schedule[entry][63:56];

            for (int cycle = start_cycle; cycle <= end_cycle && cycle < shift_length; cycle++)
              block[cycle] |= masks[pointer];
          end
        end
        index = group_end + 1;
      end
    endfunction

    // Expected signatures, interval by interval
    function void compute();
      chain_word_t drive [MAX_SHIFT_LENGTH];
      chain_word_t captured [MAX_SHIFT_LENGTH];
      chain_word_t block [MAX_SHIFT_LENGTH];
      bit [63:0] misr [MISR_COUNT];
      seed_t state;
      int seed_index = 0;
      int length = shift_length;

      signatures.delete();
      for (int m = 0; m < MISR_COUNT; m++)
        misr[m] = '0;
      if (seeds.size() < seeds_needed()) begin
        bench_error($sformatf("plan has %0d seeds and needs %0d", seeds.size(), seeds_needed()));
        return;
      end
      state = seeds[0];

      for (int phase = 0; phase <= pattern_count; phase++) begin
        if (reseed && phase > 0 && phase < pattern_count && phase % interval_length == 0) begin
          seed_index++;
          state = seeds[seed_index];
        end
        for (int cycle = 0; cycle < length; cycle++) begin
          drive[cycle] = phase_shift(state);
          state = prpg_step(state);
        end

        // Unload of the previous pattern
        if (phase > 0) begin
          int pattern = phase - 1;

          block_words(pattern, block);
          foreach (unknowns[u])
            if (unknowns[u].pattern == pattern && !block[unknowns[u].cycle][unknowns[u].chain])
              bench_error($sformatf("plan leaves unknown cell (%0d, %0d, %0d) unmasked",
                                    unknowns[u].pattern, unknowns[u].chain, unknowns[u].cycle));
          for (int cycle = 0; cycle < length; cycle++) begin
            chain_word_t masked = captured[length - 1 - cycle] & ~block[cycle];

            for (int m = 0; m < MISR_COUNT; m++)
              misr[m] = misr_step(misr[m], masked[MISR_WIDTH * m +: MISR_WIDTH]);
          end
          if (pattern == pattern_count - 1 || (pattern + 1) % interval_length == 0) begin
            chain_word_t signature;

            for (int m = 0; m < MISR_COUNT; m++)
              signature[MISR_WIDTH * m +: MISR_WIDTH] = misr[m];
            signatures.push_back(signature);
          end
        end

        // Capture of the pattern just loaded
        if (phase < pattern_count) begin
          for (int position = 0; position < length; position++)
            captured[position] = drive[length - 1 - position] ^ drive[length - 1 - ((position + 1) % length)]
                                 ^ capture_flip(position, phase);
        end
      end

      goldens = signatures;
    endfunction

    // Log and fail registers from the goldens actually written
    function void compare_goldens();
      fail_vector = '0;
      first_fail = -1;
      for (int interval = 0; interval < MAX_INTERVALS; interval++)
        mismatch[interval] = '0;
      for (int interval = 0; interval < signatures.size(); interval++) begin
        for (int m = 0; m < MISR_COUNT; m++)
          mismatch[interval][m] = signatures[interval][MISR_WIDTH * m +: MISR_WIDTH]
                                  != goldens[interval][MISR_WIDTH * m +: MISR_WIDTH];
        fail_vector |= mismatch[interval];
        if (mismatch[interval] != 0 && first_fail < 0)
          first_fail = interval;
      end
    endfunction
  endclass

endpackage
