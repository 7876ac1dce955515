// Logic self-test controller of one compute tile: PRPG and phase shifter onto
// 1,024 scan chains, masked compaction into MISRs, a golden compare after each
// interval, and a packet interface to the test fabric. The chain datapath is
// split into eight segments of 128 chains in pin order, each over its own mask
// macro, and everything but the fabric side of the two FIFOs runs on core_clk.
module lbist_ctrl #(
  parameter int MISR_COUNT = 16,
  parameter int SCAN_CHAINS = 27,
  parameter int CAPTURE_ACK_MAX = 64
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  output logic [1023:0]          chain_drive,
  input  logic [1023:0]          chain_return,
  output logic                   capture_req,
  input  logic                   capture_ack,

  input  logic [63:0]            fabric_rx_data,
  input  logic                   fabric_rx_last,
  input  logic                   fabric_rx_valid,
  output logic                   fabric_rx_ready,
  output logic [63:0]            fabric_tx_data,
  output logic                   fabric_tx_last,
  output logic                   fabric_tx_valid,
  input  logic                   fabric_tx_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SEGMENTS = 8;
  localparam int GOLDEN_MACROS = MISR_COUNT / 4;

  // Resets
  logic core_rst;
  logic fabric_rst;
  logic fabric_port_open;
  logic core_fifo_rst;
  logic fabric_fifo_rst;
  logic core_fifo_clear;
  logic fabric_fifo_clear;

  // Fabric port behind its pin gate
  logic        rx_write_valid;
  logic        rx_write_ready;
  logic        tx_slot_valid;

  // Receive and transmit streams on the core side
  logic [63:0] rx_data;
  logic        rx_last;
  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] tx_data;
  logic        tx_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_port_data;
  logic        tx_port_last;
  logic        tx_port_valid;
  logic        tx_port_ready;

  // Configuration and commands
  logic         cfg_reseed;
  logic [11:0]  cfg_shift_length;
  logic [15:0]  cfg_pattern_count;
  logic [15:0]  cfg_interval_length;
  logic [8:0]   cfg_schedule_length;
  logic         config_ok;
  logic         start;
  logic         abort;
  logic         run_active;
  logic [63:0]  status_word;
  logic [15:0]  fail_vector;
  logic [6:0]   first_fail;

  // Memory loads from the packet engine
  logic         seed_valid;
  logic         seed_ready;
  logic [127:0] seed_data;
  logic         sched_write;
  logic [7:0]   sched_address;
  logic [63:0]  sched_data;
  logic [7:0]   mask_write;
  logic [7:0]   mask_address;
  logic [127:0] mask_data;
  logic [3:0]   golden_write;
  logic [5:0]   golden_address;
  logic [255:0] golden_data;
  logic [3:0]   signature_select;
  logic [63:0]  signature_word;
  logic [3:0]   log_select;
  logic [63:0]  log_word;

  // Run control
  logic         seed_available;
  logic [127:0] seed_head;
  logic [1:0]   seed_count;
  logic         prpg_load;
  logic         prpg_step;
  logic         drive_shift;
  logic         unload_shift;
  logic         misr_clear;
  logic         sequencer_setup;
  logic [15:0]  setup_pattern;
  logic         sequencer_ready;
  logic         lead_unload;
  logic [11:0]  lead_count;
  logic         compare_start;
  logic [5:0]   compare_interval;
  logic         compare_done;
  logic         schedule_error;

  // Mask sequencer
  logic         schedule_read;
  logic [7:0]   schedule_read_address;
  logic [63:0]  schedule_read_data;
  logic         mask_read;
  logic [7:0]   mask_read_address;
  logic         window;
  logic         block;

  // Chain datapath
  logic [127:0]                prpg_state;
  logic [1023:0]               drive_data;
  logic [1023:0]               mask_words;
  logic [1023:0]               masked_return;
  logic [SEGMENTS-1:0]         misr_enable;
  logic [SEGMENTS-1:0]         segment_misr_clear;
  logic [MISR_COUNT*64-1:0]    signatures;
  logic                        golden_read;
  logic [5:0]                  golden_read_address;
  logic [MISR_COUNT*64-1:0]    golden_read_data;

  // The flow stitches the scan chains into these ports.
  assign scan_out = '0;

  // Resets and fabric crossings
  reset_control u_reset_control (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .core_rst(core_rst),
    .fabric_rst(fabric_rst),
    .fabric_port_open(fabric_port_open),
    .core_fifo_rst(core_fifo_rst),
    .fabric_fifo_rst(fabric_fifo_rst),
    .core_fifo_clear(core_fifo_clear),
    .fabric_fifo_clear(fabric_fifo_clear)
  );

  rx_discard u_rx_discard (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .fifo_rst(fabric_fifo_rst),
    .port_valid(fabric_rx_valid),
    .port_last(fabric_rx_last),
    .port_ready(rx_write_ready),
    .write_valid(rx_write_valid)
  );

  async_fifo #(
    .WIDTH(65),
    .DEPTH(8)
  ) u_rx_fifo (
    .write_clk(fabric_clk),
    .write_rst(fabric_fifo_rst),
    .write_clear(fabric_fifo_clear),
    .write_open(~fabric_rst),
    .write_data({fabric_rx_last, fabric_rx_data}),
    .write_valid(rx_write_valid),
    .write_ready(rx_write_ready),
    .read_clk(core_clk),
    .read_rst(core_fifo_rst),
    .read_clear(core_fifo_clear),
    .read_data({rx_last, rx_data}),
    .read_valid(rx_valid),
    .read_ready(rx_ready)
  );

  async_fifo #(
    .WIDTH(65),
    .DEPTH(8)
  ) u_tx_fifo (
    .write_clk(core_clk),
    .write_rst(core_fifo_rst),
    .write_clear(core_fifo_clear),
    .write_open(1'b1),
    .write_data({tx_last, tx_data}),
    .write_valid(tx_valid),
    .write_ready(tx_ready),
    .read_clk(fabric_clk),
    .read_rst(fabric_fifo_rst),
    .read_clear(fabric_fifo_clear),
    .read_data({tx_port_last, tx_port_data}),
    .read_valid(tx_port_valid),
    .read_ready(tx_port_ready)
  );

  tx_closer u_tx_closer (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .fifo_rst(fabric_fifo_rst),
    .port_open(~fabric_rst),
    .word_data(tx_port_data),
    .word_last(tx_port_last),
    .word_valid(tx_port_valid),
    .word_ready(tx_port_ready),
    .tx_data(fabric_tx_data),
    .tx_last(fabric_tx_last),
    .tx_valid(tx_slot_valid),
    .tx_ready(fabric_tx_ready)
  );

  // fabric_rst_n closes the pins at once. The port logic behind them moves on
  // the synchronous reset alone.
  assign fabric_rx_ready = rx_write_ready & fabric_port_open;
  assign fabric_tx_valid = tx_slot_valid & fabric_port_open;

  // Packets
  packet_engine u_packet_engine (
    .clk(core_clk),
    .rst(core_rst),
    .fifo_rst(core_fifo_rst),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .cfg_reseed(cfg_reseed),
    .cfg_shift_length(cfg_shift_length),
    .cfg_pattern_count(cfg_pattern_count),
    .cfg_interval_length(cfg_interval_length),
    .cfg_schedule_length(cfg_schedule_length),
    .run_active(run_active),
    .status_word(status_word),
    .fail_vector(fail_vector),
    .first_fail(first_fail),
    .config_ok(config_ok),
    .start(start),
    .abort(abort),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .sched_write(sched_write),
    .sched_address(sched_address),
    .sched_data(sched_data),
    .mask_write(mask_write),
    .mask_address(mask_address),
    .mask_data(mask_data),
    .golden_write(golden_write),
    .golden_address(golden_address),
    .golden_data(golden_data),
    .signature_select(signature_select),
    .signature_word(signature_word),
    .log_select(log_select),
    .log_word(log_word)
  );

  seed_queue u_seed_queue (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .take(prpg_load),
    .flush(abort),
    .head_valid(seed_available),
    .head(seed_head),
    .count(seed_count)
  );

  // Run sequence and capture handshake
  run_control #(
    .CAPTURE_ACK_MAX(CAPTURE_ACK_MAX)
  ) u_run_control (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_reseed(cfg_reseed),
    .cfg_shift_length(cfg_shift_length),
    .cfg_pattern_count(cfg_pattern_count),
    .cfg_interval_length(cfg_interval_length),
    .config_ok(config_ok),
    .start(start),
    .abort(abort),
    .run_active(run_active),
    .status_word(status_word),
    .fail(fail_vector != '0),
    .schedule_error(schedule_error),
    .seed_available(seed_available),
    .seed_count(seed_count),
    .prpg_load(prpg_load),
    .prpg_step(prpg_step),
    .drive_shift(drive_shift),
    .capture_req(capture_req),
    .capture_ack(capture_ack),
    .unload_shift(unload_shift),
    .misr_clear(misr_clear),
    .sequencer_setup(sequencer_setup),
    .setup_pattern(setup_pattern),
    .sequencer_ready(sequencer_ready),
    .lead_unload(lead_unload),
    .lead_count(lead_count),
    .compare_start(compare_start),
    .compare_interval(compare_interval),
    .compare_done(compare_done)
  );

  // Drive side
  prpg u_prpg (
    .clk(core_clk),
    .scan_en(scan_en),
    .load(prpg_load),
    .step(prpg_step),
    .seed(seed_head),
    .state(prpg_state)
  );

  phase_shifter u_phase_shifter (
    .state(prpg_state),
    .drive_data(drive_data)
  );

  // Mask schedule and mask memories
  mask_sequencer u_mask_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .cfg_shift_length(cfg_shift_length),
    .cfg_schedule_length(cfg_schedule_length),
    .run_active(run_active),
    .run_start(start),
    .setup(sequencer_setup),
    .setup_pattern(setup_pattern),
    .ready(sequencer_ready),
    .lead_unload(lead_unload),
    .lead_count(lead_count),
    .schedule_read(schedule_read),
    .schedule_address(schedule_read_address),
    .schedule_data(schedule_read_data),
    .mask_read(mask_read),
    .mask_address(mask_read_address),
    .window(window),
    .block(block),
    .schedule_error(schedule_error)
  );

  sram_schedule u_schedule_ram (
    .clk(core_clk),
    .read_enable(schedule_read),
    .read_address(schedule_read_address),
    .write_enable(sched_write),
    .write_address(sched_address),
    .write_data(sched_data),
    .read_data(schedule_read_data)
  );

  for (genvar k = 0; k < SEGMENTS; k++) begin : mask_bank
    sram_mask u_mask_ram (
      .clk(core_clk),
      .read_enable(mask_read),
      .read_address(mask_read_address),
      .write_enable(mask_write[k]),
      .write_address(mask_address),
      .write_data(mask_data),
      .read_data(mask_words[k*128 +: 128])
    );
  end

  // Chain segments in pin order
  for (genvar k = 0; k < SEGMENTS; k++) begin : segment
    chain_segment u_segment (
      .clk(core_clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .drive_shift(drive_shift),
      .drive_data(drive_data[k*128 +: 128]),
      .chain_drive(chain_drive[k*128 +: 128]),
      .chain_return(chain_return[k*128 +: 128]),
      .mask_load(mask_read),
      .mask_word(mask_words[k*128 +: 128]),
      .window(window),
      .block(block),
      .masked_return(masked_return[k*128 +: 128]),
      .unload_shift(unload_shift),
      .clear(misr_clear),
      .misr_enable(misr_enable[k]),
      .misr_clear(segment_misr_clear[k])
    );
  end

  // MISRs, each fed by the segment that holds its chains
  for (genvar m = 0; m < MISR_COUNT; m++) begin : misr_unit
    localparam int SEGMENT = m * SEGMENTS / MISR_COUNT;

    logic [63:0] misr_data;

    if (MISR_COUNT == 16) begin : direct
      assign misr_data = masked_return[m*64 +: 64];
    end else begin : folded
      for (genvar i = 0; i < 64; i++) begin : pair
        assign misr_data[i] = masked_return[m*128 + 2*i] ^ masked_return[m*128 + 2*i + 1];
      end
    end

    misr u_misr (
      .clk(core_clk),
      .scan_en(scan_en),
      .enable(misr_enable[SEGMENT]),
      .clear(segment_misr_clear[SEGMENT]),
      .data(misr_data),
      .signature(signatures[m*64 +: 64])
    );
  end

  // Golden memories and compare
  for (genvar q = 0; q < GOLDEN_MACROS; q++) begin : golden_bank
    sram_golden u_golden_ram (
      .clk(core_clk),
      .read_enable(golden_read),
      .read_address(golden_read_address),
      .write_enable(golden_write[q]),
      .write_address(golden_address),
      .write_data(golden_data),
      .read_data(golden_read_data[q*256 +: 256])
    );
  end

  signature_compare #(
    .MISR_COUNT(MISR_COUNT)
  ) u_signature_compare (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(start),
    .compare_start(compare_start),
    .compare_interval(compare_interval),
    .compare_done(compare_done),
    .golden_read(golden_read),
    .golden_address(golden_read_address),
    .golden_data(golden_read_data),
    .signatures(signatures),
    .fail_vector(fail_vector),
    .first_fail(first_fail),
    .signature_select(signature_select),
    .signature_word(signature_word),
    .log_select(log_select),
    .log_word(log_word)
  );

endmodule
