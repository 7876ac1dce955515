ECO of the fabric pins: fabric_rx_ready and fabric_tx_valid close on the synchronous
fabric reset with the port logic behind them, and the bench offers words as
fabric_rst_n falls

diff --git a/rtl/lbist_ctrl.sv b/rtl/lbist_ctrl.sv
index 5835166..838160b 100644
--- a/rtl/lbist_ctrl.sv
+++ b/rtl/lbist_ctrl.sv
@@ -38,13 +38,12 @@ module lbist_ctrl #(
   // Resets
   logic core_rst;
   logic fabric_rst;
-  logic fabric_port_open;
   logic core_fifo_rst;
   logic fabric_fifo_rst;
   logic core_fifo_clear;
   logic fabric_fifo_clear;
 
-  // Fabric port behind its pin gate
+  // Fabric port
   logic        rx_write_valid;
   logic        rx_write_ready;
   logic        tx_slot_valid;
@@ -146,7 +145,6 @@ module lbist_ctrl #(
     .fabric_rst_n(fabric_rst_n),
     .core_rst(core_rst),
     .fabric_rst(fabric_rst),
-    .fabric_port_open(fabric_port_open),
     .core_fifo_rst(core_fifo_rst),
     .fabric_fifo_rst(fabric_fifo_rst),
     .core_fifo_clear(core_fifo_clear),
@@ -216,10 +214,10 @@ module lbist_ctrl #(
     .tx_ready(fabric_tx_ready)
   );
 
-  // fabric_rst_n closes the pins at once. The port logic behind them moves on
-  // the synchronous reset alone.
-  assign fabric_rx_ready = rx_write_ready & fabric_port_open;
-  assign fabric_tx_valid = tx_slot_valid & fabric_port_open;
+  // The pins close on the synchronous fabric reset together with the port
+  // logic behind them, so a word moves exactly when that logic takes it.
+  assign fabric_rx_ready = rx_write_ready;
+  assign fabric_tx_valid = tx_slot_valid;
 
   // Packets
   packet_engine u_packet_engine (
diff --git a/rtl/reset_control.sv b/rtl/reset_control.sv
index a2fdfe2..c379162 100644
--- a/rtl/reset_control.sv
+++ b/rtl/reset_control.sv
@@ -12,7 +12,6 @@ module reset_control (
   input  logic fabric_rst_n,
   output logic core_rst,
   output logic fabric_rst,
-  output logic fabric_port_open,
   output logic core_fifo_rst,
   output logic fabric_fifo_rst,
   output logic core_fifo_clear,
@@ -45,9 +44,9 @@ module reset_control (
 
   // The synchronous fabric reset is taken from this synchronizer rather than
   // from the pin, so that every pulse, however short, resets the logic behind
-  // the port. Its cleared output closes the two port pins at once and goes
-  // nowhere else, because an asynchronous edge on a pointer or storage enable
-  // could leave a register half updated.
+  // the port. Its cleared output feeds only the synchronizer after it, because
+  // an asynchronous edge on a port pin, pointer or storage enable would let
+  // the fabric and the port logic disagree on whether a word moved.
   reset_sync u_fabric_port_reset (
     .clk(fabric_clk),
     .rst_n(fabric_rst_n),
@@ -61,11 +60,6 @@ module reset_control (
     .q(fabric_reset_released)
   );
 
-  // Pin gate of fabric_rx_ready and fabric_tx_valid. Behind the pins the port
-  // logic closes on the synchronous reset, and after it the FIFO's ready and
-  // the closer's valid stay low on their own until the FIFOs are released.
-  assign fabric_port_open = fabric_port_released;
-
   // The fabric side sees a core reset directly, so that the receive port stops
   // within three fabric cycles instead of waiting for the handshake.
   sync_cell u_core_reset_fabric_sync (
diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index 9e38c70..a6b91be 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -211,6 +211,8 @@ package bench_pkg;
   class fabric_requests;
     int rx_gap_percent = 0;
     int tx_ready_percent = 100;
+    int sender_reset_delay = 0;
+    bit sender_ignores_reset = 0;
 
     stream_word_t send_queue [$];
     request_t waiting_requests [$];
diff --git a/tb/fabric_driver.sv b/tb/fabric_driver.sv
index 0fdda4b..c95c5c5 100644
--- a/tb/fabric_driver.sv
+++ b/tb/fabric_driver.sv
@@ -48,6 +48,18 @@ module fabric_driver
   int reset_quiet_edges = 0;
   bit previous_fabric_low = 0;
 
+  // Fabric reset at the pins
+  // A word may still move at the first edges after fabric_rst_n falls, and
+  // from the fourth edge on both pins must be low. Each block counts the
+  // edges since the fall itself, since the two run in no fixed order.
+  localparam int REACH_EDGES = 3;
+  localparam int SETTLED_EDGES = 100;
+  bit rx_fall_event = 0;
+  bit tx_fall_event = 0;
+  int rx_fall_edges = SETTLED_EDGES;
+  int tx_fall_edges = SETTLED_EDGES;
+  int sender_low_edges = 0;
+
   initial begin
     rx_data = '0;
     rx_last = 1'b0;
@@ -81,7 +93,22 @@ module fabric_driver
   endtask
 
   // Request stream
+  // The sender takes its own reset sender_reset_delay edges late, or not at
+  // all, and until then holds what it offers.
   always @(posedge fabric_clk) begin
+    bit in_reset;
+    bit sender_reset;
+
+    if (rx_fall_event)
+      rx_fall_edges = 1;
+    else if (rx_fall_edges < SETTLED_EDGES)
+      rx_fall_edges++;
+    rx_fall_event = 0;
+    in_reset = !fabric_rst_n || rx_fall_edges <= REACH_EDGES;
+    sender_low_edges = fabric_rst_n ? 0 : sender_low_edges + 1;
+    sender_reset = !fabric_rst_n && !requests.sender_ignores_reset
+                   && sender_low_edges > requests.sender_reset_delay;
+
     if (rx_valid && rx_ready) begin
       stream_word_t word;
 
@@ -96,7 +123,11 @@ module fabric_driver
             bench_error("fabric: request word with no packet record");
           end else begin
             current_request = requests.waiting_requests.pop_front();
-            requests.outstanding.push_back(current_request);
+
+            // Dropped or carried out, a request that moves in a fabric
+            // reset is never answered
+            if (!in_reset)
+              requests.outstanding.push_back(current_request);
           end
         end
         current_words.push_back(word);
@@ -107,7 +138,7 @@ module fabric_driver
       end
     end
 
-    if (!fabric_rst_n) begin
+    if (sender_reset) begin
       requests.send_queue.delete();
       requests.waiting_requests.delete();
       current_words.delete();
@@ -128,6 +159,7 @@ module fabric_driver
   always @(posedge fabric_clk) begin
     bit moved;
     bit fabric_low;
+    bit in_reset;
     bit core_low;
     bit reset_activity;
     stream_word_t word;
@@ -136,18 +168,24 @@ module fabric_driver
     word = {tx_last, tx_data};
     fabric_low = !fabric_rst_n;
     core_low = !core_rst_n;
+    if (tx_fall_event)
+      tx_fall_edges = 1;
+    else if (tx_fall_edges < SETTLED_EDGES)
+      tx_fall_edges++;
+    tx_fall_event = 0;
+    in_reset = fabric_low || tx_fall_edges <= REACH_EDGES;
     if (trace)
       $display("%0t fabric: rst %b%b rx %b%b %h tx %b%b %h", $time, core_rst_n, fabric_rst_n, rx_valid, rx_ready,
                {rx_last, rx_data}, tx_valid, tx_ready, word);
 
     // Fabric reset
-    if (checking && fabric_low) begin
+    if (checking && fabric_low && tx_fall_edges > REACH_EDGES) begin
       if (rx_ready)
-        bench_error("fabric: fabric_rx_ready high while fabric_rst_n is low");
+        bench_error($sformatf("fabric: fabric_rx_ready high at edge %0d after fabric_rst_n fell", tx_fall_edges));
       if (tx_valid)
-        bench_error("fabric: fabric_tx_valid high while fabric_rst_n is low");
+        bench_error($sformatf("fabric: fabric_tx_valid high at edge %0d after fabric_rst_n fell", tx_fall_edges));
     end
-    if (fabric_low && !previous_fabric_low) begin
+    if (tx_fall_edges == 1 || (fabric_low && !previous_fabric_low)) begin
       requests.forget_outstanding();
       current_words.delete();
       requests.in_response = 0;
@@ -192,7 +230,7 @@ module fabric_driver
 
     // A core reset leaves the handshake rule in force, since the port itself
     // is not reset and must hold what it offers.
-    reset_activity = fabric_low || reset_quiet_edges > 0;
+    reset_activity = in_reset || reset_quiet_edges > 0;
     if (fabric_low)
       reset_quiet_edges = 2;
     else if (reset_quiet_edges > 0)
@@ -208,7 +246,8 @@ module fabric_driver
     previous_tx_held = tx_valid && !tx_ready;
     previous_tx_word = word;
 
-    if (moved && checking && !fabric_low)
+    // A response word that moves in a fabric reset belongs to the abandoned response
+    if (moved && checking && !in_reset)
       response_word(word);
 
     tx_ready <= $urandom_range(99) < requests.tx_ready_percent;
@@ -285,6 +324,11 @@ module fabric_driver
     requests.store_response(response_request.id, response_status, requests.response_data);
   endfunction
 
+  always @(negedge fabric_rst_n) begin
+    rx_fall_event = 1;
+    tx_fall_event = 1;
+  end
+
   always @(negedge core_rst_n) begin
     core_reset_event = 1;
     if (requests != null)
diff --git a/tb/lbist_ctrl_tb.sv b/tb/lbist_ctrl_tb.sv
index 630d0bb..ad47964 100644
--- a/tb/lbist_ctrl_tb.sv
+++ b/tb/lbist_ctrl_tb.sv
@@ -845,6 +845,9 @@ module lbist_ctrl_tb;
     first_access_after_reset(64'h3C3, "both resets");
     requests.expect_register(REG_INTERVAL_LENGTH, 64'h0, "both resets");
     requests.expect_status('0, '1, "both resets");
+
+    // A word offered as fabric_rst_n falls
+    fabric_reset_offers();
   endtask
 
   // The tile acknowledges at the latest edge the contract allows, so the
@@ -925,6 +928,350 @@ module lbist_ctrl_tb;
                             u_tile.captures_in_run));
   endtask
 
+  // Word offered as fabric_rst_n falls, seen at the pins
+  bit offer_watch = 0;
+  bit offer_is_abort = 0;
+  stream_word_t offer_word = '0;
+  int offer_moves = 0;
+  int offer_move_edge = -1;
+  bit offer_move_in_reset = 0;
+  bit offer_fall_event = 0;
+  int edges_since_fall = 0;
+  bit ready_after_fall [8];
+
+  always @(negedge fabric_rst_n)
+    offer_fall_event = 1;
+
+  always @(posedge fabric_clk) begin
+    if (offer_fall_event)
+      edges_since_fall = 1;
+    else if (edges_since_fall > 0 && edges_since_fall < 100)
+      edges_since_fall++;
+    offer_fall_event = 0;
+    if (offer_watch && edges_since_fall > 0 && edges_since_fall < 8)
+      ready_after_fall[edges_since_fall] = fabric_rx_ready;
+
+    // The controller may stop the run once an abort has moved, so the tile
+    // stops checking it from that edge
+    if (offer_watch && fabric_rx_valid && fabric_rx_ready && {fabric_rx_last, fabric_rx_data} == offer_word) begin
+      offer_moves++;
+      offer_move_edge = edges_since_fall;
+      offer_move_in_reset = !fabric_rst_n || (edges_since_fall > 0 && edges_since_fall <= 3);
+      if (offer_is_abort)
+        u_tile.abort_sent();
+    end
+  end
+
+  int offer_outcomes [string];
+
+  function automatic realtime offer_fall_delay(int fall);
+    return (fall == 0) ? 0.2 : (fall == 1) ? FABRIC_PERIOD / 2.0 : FABRIC_PERIOD - 0.2;
+  endfunction
+
+  // The bench shows only its first 40 errors, and the tile's can use them up
+  function automatic void offer_error(string message);
+    bench_error(message);
+    if (error_count > 40)
+      $display("ERROR at %0t ps: %s", $time, message);
+  endfunction
+
+  // STATUS once the run has ended
+  task automatic read_status_when_idle(output bit [63:0] value, input string what);
+    for (int poll = 0; poll < 100; poll++) begin
+      requests.read_register(REG_STATUS, value);
+      if (!value[STATUS_ACTIVE])
+        return;
+      fabric_cycles(20);
+    end
+    bench_error($sformatf("%s: STATUS.active still set after 100 reads", what));
+  endtask
+
+  task automatic check_offered_run(run_plan plan, string what);
+    int cycles = 0;
+
+    while (!u_tile.run_complete() && cycles < 2000) begin
+      @(posedge core_clk);
+      cycles++;
+    end
+    if (!u_tile.run_complete())
+      bench_error($sformatf("%s: the tile did not see the last phase of the run", what));
+    else
+      requests.check_results(plan, what);
+  endtask
+
+  // Responses held back until the receive port stays closed
+  task automatic fill_receive_port(string what);
+    requests.tx_ready_percent = 0;
+    for (int read = 0; read < 64; read++) begin
+      longint sent = requests.words_sent;
+      int cycles = 0;
+      int closed = 0;
+
+      void'(requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK));
+      while (requests.words_sent == sent && cycles < 100) begin
+        @(posedge fabric_clk);
+        cycles++;
+      end
+      if (requests.words_sent == sent) begin
+        bench_error($sformatf("%s: a STATUS read was held at the pins while the port was filled", what));
+        return;
+      end
+      for (int cycle = 0; cycle < 12; cycle++) begin
+        @(posedge fabric_clk);
+        #0.1;
+        if (!fabric_rx_ready)
+          closed++;
+      end
+      if (closed == 12)
+        return;
+    end
+    bench_error($sformatf("%s: the receive port did not fill", what));
+  endtask
+
+  // One ABORT in a run, or one START with the controller idle and one seed
+  // queued, offered around a fabric reset. Valid rises at edge offer_edge
+  // counted from the fall, 0 being the edge before it. A sender that is
+  // reset holds the word for hold_edges edges in the reset, unless it has
+  // moved, and then drops it.
+  task automatic offer_trial(run_plan plan, bit start_word, int fall, int hold_edges, int offer_edge,
+                             bit sender_kept, bit port_full);
+    stream_word_t word = {1'b1, make_header(start_word ? OP_START : OP_ABORT)};
+    string group;
+    string what;
+    string outcome;
+    string movement;
+    string move_note;
+    string effect;
+    bit [63:0] status_before;
+    bit [63:0] status_after;
+    bit [63:0] data [$];
+    int id = 0;
+    int status_id;
+    int received;
+    int ready_low_edge = 0;
+    int errors_before = error_count;
+
+    error_mark = error_count;
+
+    // String literals of unequal length are padded in a conditional, so the
+    // name is built in steps
+    group = start_word ? "START" : "ABORT";
+    if (offer_edge == 0)
+      group = {group, " offered right after an edge"};
+    else if (offer_edge < 3)
+      group = {group, $sformatf(" offered at edge %0d in the reset", offer_edge)};
+    else
+      group = {group, " offered after the pins closed"};
+    if (port_full)
+      group = {group, " to a full port"};
+    if (sender_kept)
+      group = {group, ", sender not reset"};
+    else if (hold_edges == 1)
+      group = {group, ", sender holds it one edge"};
+    else
+      group = {group, $sformatf(", sender holds it %0d edges", hold_edges)};
+    what = $sformatf("%s, fall %0.2f ns after the edge", group, offer_fall_delay(fall));
+
+    // Run in progress, or idle with one seed
+    wait_fabric_idle();
+    requests.rx_gap_percent = 0;
+    requests.tx_ready_percent = 100;
+    u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
+    if (start_word) begin
+      requests.read_register(REG_STATUS, status_before);
+      if (status_before[7:6] == 0)
+        requests.write_seed(plan.seeds[0]);
+      requests.read_register(REG_STATUS, status_before);
+      if (status_before[STATUS_ACTIVE] || status_before[7:6] != 1)
+        offer_error($sformatf("%s: STATUS reads %h before the offer, not idle with one seed", what, status_before));
+    end else begin
+      requests.write_seed(plan.seeds[0]);
+      requests.simple_request(OP_START, STATUS_OK);
+      wait_tile_phase(2, 0, what);
+    end
+    if (port_full)
+      fill_receive_port(what);
+
+    // Offer, fall, release
+    offer_word = word;
+    offer_is_abort = !start_word;
+    offer_moves = 0;
+    offer_move_edge = -1;
+    offer_move_in_reset = 0;
+    edges_since_fall = 0;
+    foreach (ready_after_fall[k])
+      ready_after_fall[k] = 1'b1;
+    requests.sender_reset_delay = offer_edge + hold_edges - 1;
+    requests.sender_ignores_reset = sender_kept;
+    offer_watch = 1;
+    @(posedge fabric_clk);
+    if (offer_edge == 0) begin
+      #(FABRIC_PERIOD - 1.0);
+      id = requests.post_words('{word}, STATUS_OK);
+    end
+    @(posedge fabric_clk);
+    #(offer_fall_delay(fall));
+    fabric_rst_n = 1'b0;
+    if (!start_word && (u_tile.phase >= plan.pattern_count || u_tile.run_complete()))
+      offer_error($sformatf("%s: the run had reached its last phase at the fall, so nothing was tested", what));
+    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
+      if (edge_number == offer_edge) begin
+        #0.1;
+        id = requests.post_words('{word}, STATUS_OK);
+      end
+      @(posedge fabric_clk);
+    end
+    #0.9;
+    fabric_rst_n = 1'b1;
+    requests.sender_reset_delay = 0;
+    requests.sender_ignores_reset = 0;
+    requests.tx_ready_percent = 100;
+
+    // First access after the reset
+    status_id = requests.post(make_header(OP_REGISTER_READ, REG_STATUS), '{}, STATUS_OK);
+    requests.wait_response(status_id, received, data);
+    status_after = (data.size() > 0) ? data[0] : '0;
+
+    // Pins in the reset
+    for (int k = 7; k >= 1; k--)
+      if (!ready_after_fall[k])
+        ready_low_edge = k;
+    for (int k = 4; k < 7; k++)
+      if (ready_after_fall[k])
+        offer_error($sformatf("%s: fabric_rx_ready high at edge %0d after the fall", what, k));
+    if (fall < 2 && ready_after_fall[3])
+      offer_error($sformatf("%s: fabric_rx_ready still high at edge 3 after the fall", what));
+    if (offer_moves > 1)
+      offer_error($sformatf("%s: the word moved %0d times", what, offer_moves));
+    if (offer_edge >= 3 && !sender_kept && offer_moves != 0)
+      offer_error($sformatf("%s: the word moved at edge %0d after the fall, with the pins closed", what,
+                            offer_move_edge));
+    if (sender_kept && offer_moves != 1)
+      offer_error($sformatf("%s: the word of a sender that is not reset moved %0d times, not once", what,
+                            offer_moves));
+
+    // A word that moved after the reset is a request like any other
+    if (offer_moves == 1 && !offer_move_in_reset) begin
+      requests.wait_response(id, received, data);
+      if (received != STATUS_OK)
+        offer_error($sformatf("%s: the word moved once, after the reset, and was answered with status %0d", what,
+                              received));
+      movement = "moved after the reset";
+      move_note = $sformatf("moved at edge %0d, after the reset", offer_move_edge);
+    end else if (offer_moves == 1) begin
+      if (requests.arrived(id))
+        offer_error($sformatf("%s: the word moved in the reset and was answered", what));
+      movement = $sformatf("moved at edge %0d", offer_move_edge);
+      move_note = movement;
+    end else begin
+      movement = "did not move";
+      move_note = movement;
+    end
+
+    // Effect of an ABORT
+    if (!start_word) begin
+      bit [63:0] final_status;
+
+      read_status_when_idle(final_status, what);
+      if (final_status[STATUS_ABORTED] && !final_status[STATUS_DONE]) begin
+        effect = "run aborted";
+        if (offer_moves == 0)
+          offer_error($sformatf("%s: the ABORT never moved at the pins, yet the run was aborted (STATUS %h)", what,
+                                final_status));
+      end else if (!final_status[STATUS_ABORTED] && final_status[STATUS_DONE]) begin
+        effect = "run completed";
+        if (offer_moves == 1 && !offer_move_in_reset)
+          offer_error($sformatf("%s: the ABORT moved after the reset, yet the run completed (STATUS %h)", what,
+                                final_status));
+        if (offer_moves == 0)
+          check_offered_run(plan, what);
+      end else begin
+        effect = "run ended unexpectedly";
+        offer_error($sformatf("%s: STATUS reads %h after the run", what, final_status));
+      end
+      u_tile.disarm();
+      sent_seeds.delete();
+    end
+
+    // Effect of a START
+    if (start_word) begin
+      bit [63:0] later = status_after;
+
+      if (!status_after[STATUS_ACTIVE]) begin
+        core_cycles(100);
+        requests.read_register(REG_STATUS, later);
+      end
+      if (later[STATUS_ACTIVE]) begin
+        effect = "one run";
+        if (offer_moves == 0)
+          offer_error($sformatf("%s: the START never moved at the pins, yet a run started (STATUS %h)", what, later));
+        check_offered_run(plan, what);
+      end else begin
+        effect = "no run, seed kept";
+        if (later != status_before || status_after != status_before)
+          offer_error($sformatf("%s: STATUS reads %h before the START, %h and %h after it, with no run", what,
+                                status_before, status_after, later));
+        if (u_tile.captures_in_run != 0)
+          offer_error($sformatf("%s: capture_req rose with no run", what));
+        if (offer_moves == 1 && !offer_move_in_reset)
+          offer_error($sformatf("%s: the START moved after the reset and started no run", what));
+      end
+    end
+    offer_watch = 0;
+
+    offer_outcomes[{group, ": ", movement, ", ", effect}]++;
+    outcome = $sformatf("%s, %s, fabric_rx_ready low from edge %0d", move_note, effect, ready_low_edge);
+    if (error_count != errors_before)
+      outcome = {outcome, $sformatf(", %0d errors, the first: %s", error_count - errors_before,
+                                    first_error_after_mark)};
+    $display("%s: %s", what, outcome);
+  endtask
+
+  // Right after an edge to an open port and to a full one, at the first
+  // edge in the reset, and after the pins have closed
+  localparam int OFFER_EDGES [4] = '{0, 0, 1, 3};
+
+  task automatic fabric_reset_offers();
+    run_plan plan = new_plan(40, 20, 1, 0);
+
+    u_tile.ack_delay_min = 1;
+    u_tile.ack_delay_max = 4;
+    requests.rx_gap_percent = 0;
+    requests.tx_ready_percent = 100;
+    plan.compute();
+    requests.load_plan(plan, 0);
+
+    // Sender reset with the port
+    for (int start_word = 0; start_word < 2; start_word++)
+      for (int timing = 0; timing < 4; timing++)
+        for (int fall = 0; fall < 3; fall++)
+          for (int hold = 1; hold <= 2; hold++)
+            offer_trial(plan, start_word, fall, hold, OFFER_EDGES[timing], 0, timing == 1);
+
+    // Sender not reset
+    for (int start_word = 0; start_word < 2; start_word++)
+      for (int timing = 0; timing < 4; timing++)
+        for (int fall = 0; fall < 3; fall++)
+          if (timing != 1)
+            offer_trial(plan, start_word, fall, 1, OFFER_EDGES[timing], 1, 0);
+
+    // The seed kept through the offers
+    begin
+      bit [63:0] value;
+
+      requests.read_register(REG_STATUS, value);
+      if (value[7:6] != 0) begin
+        u_tile.arm(plan.shift_length, plan.pattern_count, plan.interval_length, plan.reseed, plan.unknowns);
+        requests.simple_request(OP_START, STATUS_OK);
+        check_offered_run(plan, "run from the seed kept through the offers");
+      end
+    end
+    u_tile.disarm();
+
+    foreach (offer_outcomes[outcome])
+      $display("offer outcomes: %s: %0d", outcome, offer_outcomes[outcome]);
+  endtask
+
   // Requests refused in a run, and abort
   task automatic test_busy();
     run_plan plan;
