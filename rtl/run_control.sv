// Sequences a test run: P + 1 shift phases of L cycles with a capture handshake
// between them. The counters run two cycles ahead of the chain pins, as the lead
// stage, so that the mask sequencer can read a mask word before its boundary.
// Two register stages then carry each lead cycle's actions to the pins, where
// capture_req is high exactly in the cycles between phases.
module run_control #(
  parameter int CAPTURE_ACK_MAX = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_reseed,
  input  logic [11:0] cfg_shift_length,
  input  logic [15:0] cfg_pattern_count,
  input  logic [15:0] cfg_interval_length,
  output logic        config_ok,

  input  logic        start,
  input  logic        abort,
  output logic        run_active,
  output logic [63:0] status_word,
  input  logic        fail,
  input  logic        schedule_error,

  input  logic        seed_available,
  input  logic [1:0]  seed_count,
  output logic        prpg_load,
  output logic        prpg_step,
  output logic        drive_shift,

  output logic        capture_req,
  input  logic        capture_ack,

  output logic        unload_shift,
  output logic        misr_clear,

  output logic        sequencer_setup,
  output logic [15:0] setup_pattern,
  input  logic        sequencer_ready,
  output logic        lead_unload,
  output logic [11:0] lead_count,

  output logic        compare_start,
  output logic [5:0]  compare_interval,
  input  logic        compare_done
);

  function automatic int count_width(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int GUARD_BITS = count_width(CAPTURE_ACK_MAX);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SHIFT,
    GAP,
    FINISH,
    STOP
  } state_t;

  state_t state;

  logic                  done;
  logic                  aborted;
  logic                  abort_pending;
  logic                  need_seed;
  logic                  preload_pending;
  logic                  stop_wait;
  logic                  final_started;

  // Phase position of the lead stage
  logic                  unloading;
  logic                  final_phase;
  logic [15:0]           drive_pattern;
  logic [15:0]           drive_offset;
  logic [5:0]            drive_interval;
  logic                  last_pattern;
  logic                  interval_full;
  logic                  drive_ends;
  logic                  unload_ends;
  logic [5:0]            unload_interval;

  // Capture handshake and the guard after reset
  logic                  ack_sampled;
  logic                  armed;
  logic                  acknowledged;
  logic [GUARD_BITS-1:0] guard_count;
  logic                  guard_done;

  // Lead-stage actions
  logic                  lead_last;
  logic                  lead_shift;
  logic                  lead_drive;
  logic                  lead_load;
  logic                  lead_compare;
  logic                  release_prepare;
  logic                  release_gap;
  logic                  waiting;

  // First pipeline stage
  logic                  unload_delayed;
  logic                  gap_delayed;
  logic                  compare_delayed;
  logic [5:0]            interval_delayed;

  assign lead_last = lead_count == cfg_shift_length;
  assign lead_shift = state == SHIFT;
  assign lead_unload = lead_shift & unloading;
  assign lead_compare = lead_unload & lead_last & unload_ends;
  assign drive_ends = last_pattern | interval_full;

  // The drive flops skip the run's last shift edge, so that chain_drive keeps
  // the last drive bit between runs.
  assign lead_drive = (lead_shift & ~(final_phase & lead_last)) | preload_pending;

  assign lead_load = (((state == PREPARE) & guard_done) | (state == GAP)) & need_seed & seed_available & ~abort_pending;
  assign release_prepare = (state == PREPARE) & guard_done & ~need_seed & ~preload_pending & ~abort_pending;
  assign release_gap = (state == GAP) & acknowledged & sequencer_ready & ~sequencer_setup & ~need_seed & ~preload_pending & ~abort_pending;

  // The pin stage runs two cycles behind the lead state, so after a one-cycle
  // phase its request, armed and sampled acknowledge still belong to the previous
  // handshake. gap_delayed shows that the pins have caught up with this gap.
  assign acknowledged = capture_req & armed & ack_sampled & gap_delayed;
  assign guard_done = guard_count == GUARD_BITS'(CAPTURE_ACK_MAX);

  assign waiting = ((state == PREPARE) & (~guard_done | (need_seed & ~seed_available)))
                 | ((state == GAP) & need_seed & ~seed_available);

  assign setup_pattern = drive_pattern;

  // Run sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      run_active <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      abort_pending <= 1'b0;
      need_seed <= 1'b0;
      preload_pending <= 1'b0;
      stop_wait <= 1'b0;
      final_started <= 1'b0;
      sequencer_setup <= 1'b0;
    end else begin
      sequencer_setup <= 1'b0;
      preload_pending <= lead_load;

      if (lead_load) begin
        need_seed <= 1'b0;
      end

      if (abort && run_active) begin
        abort_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            run_active <= 1'b1;
            done <= 1'b0;
            aborted <= 1'b0;
            abort_pending <= 1'b0;
            need_seed <= 1'b1;
            state <= PREPARE;
          end
        end

        PREPARE: begin
          if (abort_pending) begin
            stop_wait <= 1'b1;
            state <= STOP;
          end else if (release_prepare) begin
            state <= SHIFT;
          end
        end

        SHIFT: begin
          if (abort_pending) begin
            stop_wait <= 1'b1;
            state <= STOP;
          end else if (lead_last && final_phase) begin
            final_started <= 1'b0;
            state <= FINISH;
          end else if (lead_last) begin
            sequencer_setup <= 1'b1;
            state <= GAP;
          end
        end

        // The seed decision waits for the first gap cycle, when the registered
        // pattern compares have caught up with a one-cycle phase.
        GAP: begin
          if (sequencer_setup) begin
            need_seed <= cfg_reseed & drive_ends & ~last_pattern;
          end
          if (acknowledged && abort_pending) begin
            stop_wait <= 1'b1;
            state <= STOP;
          end else if (release_gap) begin
            state <= SHIFT;
          end
        end

        // A one-cycle last phase can enter here as the previous interval's
        // compare ends, so only a compare started from here ends the run.
        FINISH: begin
          if (compare_start) begin
            final_started <= 1'b1;
          end
          if (compare_done && final_started) begin
            run_active <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end

        // STOP, and any unused code, lasts two cycles so that the pipeline
        // stages drain to the pins.
        default: begin
          stop_wait <= 1'b0;
          if (!stop_wait) begin
            run_active <= 1'b0;
            aborted <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Lead counters
  always_ff @(posedge clk) begin
    if (rst || ((state == IDLE) && start)) begin
      lead_count <= '0;
      unloading <= 1'b0;
      final_phase <= 1'b0;
      drive_pattern <= '0;
      drive_offset <= '0;
      drive_interval <= '0;
      unload_ends <= 1'b0;
      unload_interval <= '0;
    end else if (release_gap) begin
      lead_count <= '0;
      unloading <= 1'b1;
      unload_ends <= drive_ends;
      unload_interval <= drive_interval;
      if (last_pattern) begin
        final_phase <= 1'b1;
      end else begin
        drive_pattern <= drive_pattern + 16'd1;
        if (drive_ends) begin
          drive_offset <= '0;
          drive_interval <= drive_interval + 6'd1;
        end else begin
          drive_offset <= drive_offset + 16'd1;
        end
      end
    end else if (lead_shift) begin
      lead_count <= lead_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    last_pattern <= (drive_pattern == cfg_pattern_count);
    interval_full <= (drive_offset == cfg_interval_length);
  end

  // Capture handshake
  // An acknowledge counts only after it has been seen low under the current
  // request, because the tile drops the previous one at the first shift edge.
  // The pin flop resets high, so that the guard counts only samples taken after
  // the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_sampled <= 1'b1;
      armed <= 1'b0;
      guard_count <= '0;
    end else begin
      ack_sampled <= capture_ack;
      armed <= capture_req & (armed | ~ack_sampled);
      if (!guard_done) begin
        guard_count <= ack_sampled ? '0 : guard_count + GUARD_BITS'(1);
      end
    end
  end

  // Pipeline from the lead stage to the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      drive_shift <= 1'b0;
      unload_delayed <= 1'b0;
      gap_delayed <= 1'b0;
      compare_delayed <= 1'b0;
      prpg_load <= 1'b0;
      unload_shift <= 1'b0;
      capture_req <= 1'b0;
      compare_start <= 1'b0;
    end else begin
      drive_shift <= lead_drive;
      unload_delayed <= lead_unload;
      gap_delayed <= state == GAP;
      compare_delayed <= lead_compare;
      prpg_load <= preload_pending;
      unload_shift <= unload_delayed;
      capture_req <= gap_delayed;
      compare_start <= compare_delayed;
    end
  end

  // The PRPG's own copy of the segments' drive enable
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      prpg_step <= 1'b0;
    end else begin
      prpg_step <= drive_shift;
    end
  end

  always_ff @(posedge clk) begin
    interval_delayed <= unload_interval;
    compare_interval <= interval_delayed;
  end

  // MISR clear, held through reset
  always_ff @(posedge clk) begin
    if (rst) begin
      misr_clear <= 1'b1;
    end else begin
      misr_clear <= start;
    end
  end

  // Start check and status
  always_ff @(posedge clk) begin
    if (rst) begin
      config_ok <= 1'b0;
      status_word <= '0;
    end else begin
      config_ok <= ({6'd0, cfg_pattern_count[15:6]} <= cfg_interval_length);
      status_word <= {42'd0, unload_interval, 2'd0, drive_interval, seed_count, waiting, aborted, schedule_error, fail, done, run_active};
    end
  end

endmodule
