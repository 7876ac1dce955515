// Test fabric: drives request packets, takes response packets, and checks both
// streams' handshake, the response framing and the ports' behaviour in reset.
`timescale 1ns/1ps

module fabric_driver
  import bench_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  output logic [63:0] rx_data,
  output logic        rx_last,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  input  logic        tx_valid,
  output logic        tx_ready
);

  bit checking = 0;
  bit trace = 0;

  initial
    trace = $test$plusargs("trace_fabric");

  // Request being sent
  request_t current_request = '{id: 0, header: '0, status: STATUS_ANY};
  stream_word_t current_words [$];

  // Response being taken
  request_t response_request = '{id: 0, header: '0, status: STATUS_ANY};
  int response_expected = 0;
  int response_status = 0;
  bit [63:0] response_header = '0;

  // Handshake and reset tracking
  bit previous_tx_held = 0;
  stream_word_t previous_tx_word = '0;
  bit core_reset_event = 0;
  bit previous_core_low = 0;
  int core_reset_edges = 0;
  bit core_reset_sampled = 0;
  bit ready_fell = 0;
  bit closing = 0;
  stream_word_t held_at_closing = '1;
  bit held_word_moved = 0;
  int reset_quiet_edges = 0;
  bit previous_fabric_low = 0;

  initial begin
    rx_data = '0;
    rx_last = 1'b0;
    rx_valid = 1'b0;
    tx_ready = 1'b0;
  end

  // Requests that the controller takes are also recorded as the bench's own
  // copy of its seed queue and registers.
  function automatic void record_packet(request_t request, stream_word_t words [$]);
    bit [7:0] opcode = words[0][7:0];
    bit [7:0] target = words[0][15:8];

    if (request.status != STATUS_OK)
      return;
    if (opcode == OP_SEED_WRITE && words.size() == 3)
      sent_seeds.push_back({words[2][63:0], words[1][63:0]});
    if (opcode == OP_REGISTER_WRITE && words.size() == 2 && target < 8)
      sent_registers[target] = words[1][63:0];
  endfunction

  // The first queued word offered at once between edges, as a fabric that
  // has just left its reset may. The request stream below holds it until it
  // moves.
  task automatic offer_now();
    if (requests.send_queue.size() > 0 && !rx_valid) begin
      rx_valid <= 1'b1;
      rx_data <= requests.send_queue[0][63:0];
      rx_last <= requests.send_queue[0][64];
    end
  endtask

  // Request stream
  always @(posedge fabric_clk) begin
    if (rx_valid && rx_ready) begin
      stream_word_t word;

      word = {rx_last, rx_data};
      requests.words_sent++;
      if (requests.send_queue.size() == 0 || requests.send_queue[0] != word) begin
        bench_error("fabric: request word moved that the fabric no longer offers");
      end else begin
        void'(requests.send_queue.pop_front());
        if (current_words.size() == 0) begin
          if (requests.waiting_requests.size() == 0) begin
            bench_error("fabric: request word with no packet record");
          end else begin
            current_request = requests.waiting_requests.pop_front();
            requests.outstanding.push_back(current_request);
          end
        end
        current_words.push_back(word);
        if (word[64]) begin
          record_packet(current_request, current_words);
          current_words.delete();
        end
      end
    end

    if (!fabric_rst_n) begin
      requests.send_queue.delete();
      requests.waiting_requests.delete();
      current_words.delete();
      rx_valid <= 1'b0;
    end else if (rx_valid && !rx_ready && requests.send_queue.size() > 0) begin
      rx_valid <= 1'b1;
    end else if (requests.send_queue.size() > 0 && requests.words_sent != requests.hold_at
                 && $urandom_range(99) >= requests.rx_gap_percent) begin
      rx_valid <= 1'b1;
      rx_data <= requests.send_queue[0][63:0];
      rx_last <= requests.send_queue[0][64];
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // Response stream
  always @(posedge fabric_clk) begin
    bit moved;
    bit fabric_low;
    bit core_low;
    bit reset_activity;
    stream_word_t word;

    moved = tx_valid && tx_ready;
    word = {tx_last, tx_data};
    fabric_low = !fabric_rst_n;
    core_low = !core_rst_n;
    if (trace)
      $display("%0t fabric: rst %b%b rx %b%b %h tx %b%b %h", $time, core_rst_n, fabric_rst_n, rx_valid, rx_ready,
               {rx_last, rx_data}, tx_valid, tx_ready, word);

    // Fabric reset
    if (checking && fabric_low) begin
      if (rx_ready)
        bench_error("fabric: fabric_rx_ready high while fabric_rst_n is low");
      if (tx_valid)
        bench_error("fabric: fabric_tx_valid high while fabric_rst_n is low");
    end
    if (fabric_low && !previous_fabric_low) begin
      requests.forget_outstanding();
      current_words.delete();
      requests.in_response = 0;
    end
    previous_fabric_low = fabric_low;

    // Core reset
    // The receive port must stop within 3 fabric cycles of seeing the reset,
    // and from then on only the closing word of a cut response may leave.
    if (core_reset_event || (core_low && !previous_core_low)) begin
      core_reset_edges = 1;
      core_reset_sampled = core_low;
      ready_fell = 0;
      closing = 0;
    end else if (core_reset_edges > 0) begin
      core_reset_edges++;
      core_reset_sampled |= core_low;
    end
    core_reset_event = 0;
    previous_core_low = core_low;

    if (core_reset_edges > 0 && !closing) begin
      if (!rx_ready)
        ready_fell = 1;
      if ((core_reset_sampled && core_reset_edges == 4) || core_reset_edges == 9) begin
        if (!ready_fell && checking)
          bench_error($sformatf("fabric: fabric_rx_ready still high %0d fabric cycles after a core reset",
                                core_reset_edges - 1));
        closing = 1;
        held_at_closing = tx_valid ? word : '1;
        held_word_moved = 0;
        requests.core_resets_settled = requests.core_reset_events;
        requests.forget_outstanding();
      end
    end
    if (closing && core_low && rx_ready && checking)
      bench_error("fabric: fabric_rx_ready high during a core reset");
    if (closing && !core_low && !fabric_low && !requests.in_response)
      core_reset_edges = 0;
    if (core_reset_edges == 0)
      closing = 0;

    // A core reset leaves the handshake rule in force, since the port itself
    // is not reset and must hold what it offers.
    reset_activity = fabric_low || reset_quiet_edges > 0;
    if (fabric_low)
      reset_quiet_edges = 2;
    else if (reset_quiet_edges > 0)
      reset_quiet_edges--;

    // Valid held until the word moves
    if (checking && previous_tx_held && !reset_activity) begin
      if (!tx_valid)
        bench_error("fabric: fabric_tx_valid fell before the word moved");
      else if (word != previous_tx_word)
        bench_error("fabric: response word changed while waiting for fabric_tx_ready");
    end
    previous_tx_held = tx_valid && !tx_ready;
    previous_tx_word = word;

    if (moved && checking && !fabric_low)
      response_word(word);

    tx_ready <= $urandom_range(99) < requests.tx_ready_percent;
  end

  // Response framing
  function automatic void response_word(stream_word_t word);
    if (requests.in_response && core_reset_edges > 0 && word == {1'b1, RESET_CLOSING_WORD}) begin
      requests.in_response = 0;
      requests.closing_words++;
      return;
    end

    // After a core reset the word already offered must still be held until
    // it moves, and then only the closing word may follow.
    if (closing && requests.in_response && word == held_at_closing && !held_word_moved) begin
      held_word_moved = 1;
    end else if (closing && requests.in_response) begin
      bench_error($sformatf("fabric: response cut by a core reset continued with %h, not the closing word", word));
      requests.in_response = 0;
      return;
    end

    if (closing && core_rst_n == 1'b0 && !requests.in_response) begin
      bench_error($sformatf("fabric: response word %h during a core reset", word));
      return;
    end

    if (!requests.in_response) begin
      if (word[63:36] != 0)
        bench_error($sformatf("fabric: response header %h has bits 63:36 set", word[63:0]));
      if (requests.outstanding.size() == 0) begin
        bench_error($sformatf("fabric: response header %h with no request outstanding", word[63:0]));
        response_request = '{id: 0, header: word[63:0], status: STATUS_ANY};
      end else begin
        response_request = requests.outstanding.pop_front();
        if (word[31:0] != response_request.header[31:0])
          bench_error($sformatf("fabric: response header %h does not echo request %h", word[63:0],
                                response_request.header));
        if (response_request.status != STATUS_ANY && word[35:32] != response_request.status)
          bench_error($sformatf("fabric: request %h answered with status %0d, expected %0d",
                                response_request.header, word[35:32], response_request.status));
      end
      response_header = word[63:0];
      response_status = word[35:32];
      response_expected = response_words(word[7:0], word[35:32]);
      requests.response_data.delete();
      if (response_expected == 0) begin
        if (!word[64])
          bench_error($sformatf("fabric: response header %h without data lacks last", word[63:0]));
        finish_response();
      end else begin
        if (word[64])
          bench_error($sformatf("fabric: response header %h has last before its data", word[63:0]));
        requests.in_response = 1;
      end
    end else begin
      requests.response_data.push_back(word[63:0]);
      if (requests.response_data.size() == response_expected) begin
        if (!word[64])
          bench_error($sformatf("fabric: response to %h has no last on its final word", response_header));
        requests.in_response = 0;
        finish_response();
      end else if (word[64]) begin
        bench_error($sformatf("fabric: response to %h ends after %0d of %0d data words", response_header,
                              requests.response_data.size(), response_expected));
        requests.in_response = 0;
        finish_response();
      end
    end
  endfunction

  function automatic void finish_response();
    requests.store_response(response_request.id, response_status, requests.response_data);
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_event = 1;
    if (requests != null)
      requests.core_reset_events++;
  end

endmodule
