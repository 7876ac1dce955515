// Request decoder, configuration registers and response generator.
// A request is taken one word per cycle from the receive FIFO. The header is
// registered and decoded in the next cycle, payload words are staged and written
// to the memories as soon as a macro's part is complete, and the request is
// executed once its last word has been checked. Exactly one response follows
// each request, in order, through the transmit FIFO. While the FIFOs are held in
// reset, a request whose last word has been taken is still carried out and only
// its response is dropped, and any other request or response is abandoned.
module packet_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_rst,

  input  logic [63:0]  rx_data,
  input  logic         rx_last,
  input  logic         rx_valid,
  output logic         rx_ready,

  output logic [63:0]  tx_data,
  output logic         tx_last,
  output logic         tx_valid,
  input  logic         tx_ready,

  output logic         cfg_reseed,
  output logic [11:0]  cfg_shift_length,
  output logic [15:0]  cfg_pattern_count,
  output logic [15:0]  cfg_interval_length,
  output logic [8:0]   cfg_schedule_length,

  input  logic         run_active,
  input  logic [63:0]  status_word,
  input  logic [15:0]  fail_vector,
  input  logic [6:0]   first_fail,
  input  logic         config_ok,
  output logic         start,
  output logic         abort,

  output logic         seed_valid,
  input  logic         seed_ready,
  output logic [127:0] seed_data,

  output logic         sched_write,
  output logic [7:0]   sched_address,
  output logic [63:0]  sched_data,

  output logic [7:0]   mask_write,
  output logic [7:0]   mask_address,
  output logic [127:0] mask_data,

  output logic [3:0]   golden_write,
  output logic [5:0]   golden_address,
  output logic [255:0] golden_data,

  output logic [3:0]   signature_select,
  input  logic [63:0]  signature_word,
  output logic [3:0]   log_select,
  input  logic [63:0]  log_word
);

  // Opcodes
  localparam logic [7:0] OP_REGISTER_WRITE = 8'h01;
  localparam logic [7:0] OP_REGISTER_READ = 8'h02;
  localparam logic [7:0] OP_SEED_WRITE = 8'h03;
  localparam logic [7:0] OP_SCHEDULE_WRITE = 8'h04;
  localparam logic [7:0] OP_MASK_WRITE = 8'h05;
  localparam logic [7:0] OP_GOLDEN_WRITE = 8'h06;
  localparam logic [7:0] OP_SIGNATURE_READ = 8'h07;
  localparam logic [7:0] OP_LOG_READ = 8'h08;
  localparam logic [7:0] OP_START = 8'h09;
  localparam logic [7:0] OP_ABORT = 8'h0A;

  // Status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_LENGTH = 4'd2;
  localparam logic [3:0] STATUS_OPCODE = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;
  localparam logic [3:0] STATUS_CONFIG = 4'd5;
  localparam logic [3:0] STATUS_FULL = 4'd6;

  // Register addresses
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SHIFT_LENGTH = 8'h01;
  localparam logic [7:0] REG_PATTERN_COUNT = 8'h02;
  localparam logic [7:0] REG_INTERVAL_LENGTH = 8'h03;
  localparam logic [7:0] REG_SCHEDULE_LENGTH = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_FAIL_VECTOR = 8'h09;
  localparam logic [7:0] REG_FIRST_FAIL = 8'h0A;

  typedef enum logic [3:0] {
    HEADER,
    DECODE,
    PAYLOAD,
    DRAIN,
    EXECUTE,
    SEED,
    ABORT_WAIT,
    RESPOND,
    DATA
  } state_t;

  state_t state;

  logic [7:0]  opcode;
  logic [7:0]  target;
  logic [15:0] index;
  logic        header_last;
  logic [3:0]  status;

  logic        known_opcode;
  logic        busy_opcode;
  logic        writable_target;
  logic        readable_target;
  logic [4:0]  payload_words;

  logic        busy;
  logic        address_error;
  logic        pair_staging;
  logic [3:0]  final_count;
  logic [3:0]  word_count;
  logic        final_word;
  logic        accept;
  logic        words_pending;
  logic        response_dropped;

  logic [63:0] stage [4];
  logic [1:0]  stage_select;

  logic        response_has_data;
  logic [63:0] read_value;
  logic [3:0]  data_index;
  logic        data_settled;
  logic        tx_slot_free;

  logic        control_reseed;
  logic [8:0]  schedule_length;

  // Header decode
  always_comb begin
    known_opcode = 1'b1;
    busy_opcode = 1'b1;
    payload_words = 5'd0;
    case (opcode)
      OP_REGISTER_WRITE: payload_words = 5'd1;
      OP_REGISTER_READ: busy_opcode = 1'b0;
      OP_SEED_WRITE: begin
        busy_opcode = 1'b0;
        payload_words = 5'd2;
      end
      OP_SCHEDULE_WRITE: payload_words = 5'd1;
      OP_MASK_WRITE: payload_words = 5'd16;
      OP_GOLDEN_WRITE: payload_words = 5'd16;
      OP_SIGNATURE_READ, OP_LOG_READ, OP_START: known_opcode = 1'b1;
      OP_ABORT: busy_opcode = 1'b0;
      default: begin
        known_opcode = 1'b0;
        busy_opcode = 1'b0;
      end
    endcase
  end

  assign writable_target = target <= REG_SCHEDULE_LENGTH;
  assign readable_target = writable_target | (target == REG_STATUS) | (target == REG_FAIL_VECTOR) | (target == REG_FIRST_FAIL);

  assign rx_ready = ~fifo_rst & ((state == HEADER) | (state == PAYLOAD) | (state == DRAIN));
  assign words_pending = (state == HEADER) | (state == PAYLOAD) | (state == DRAIN) | ((state == DECODE) & ~header_last);
  assign accept = rx_valid & rx_ready;
  assign tx_slot_free = ~tx_valid | tx_ready;
  assign stage_select = pair_staging ? {1'b0, word_count[0]} : word_count[1:0];

  // Request sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      tx_valid <= 1'b0;
      seed_valid <= 1'b0;
      start <= 1'b0;
      abort <= 1'b0;
      sched_write <= 1'b0;
      mask_write <= '0;
      golden_write <= '0;
      response_dropped <= 1'b0;
    end else begin
      start <= 1'b0;
      abort <= 1'b0;
      sched_write <= 1'b0;
      mask_write <= '0;
      golden_write <= '0;

      if (tx_valid && tx_ready) begin
        tx_valid <= 1'b0;
      end

      case (state)
        DECODE: begin
          busy <= busy_opcode & run_active;
          address_error <= ((opcode == OP_REGISTER_WRITE) & ~writable_target) | ((opcode == OP_REGISTER_READ) & ~readable_target);
          pair_staging <= opcode == OP_MASK_WRITE;
          final_count <= 4'(payload_words - 5'd1);
          final_word <= payload_words == 5'd1;
          word_count <= '0;
          status <= STATUS_OK;
          if (!known_opcode) begin
            status <= STATUS_OPCODE;
            if (header_last) begin
              state <= RESPOND;
            end else begin
              state <= DRAIN;
            end
          end else if (payload_words == 5'd0) begin
            if (header_last) begin
              state <= EXECUTE;
            end else begin
              status <= STATUS_LENGTH;
              state <= DRAIN;
            end
          end else if (header_last) begin
            status <= STATUS_LENGTH;
            state <= RESPOND;
          end else begin
            state <= PAYLOAD;
          end
        end

        // Memory writes go out as soon as a macro's words are staged, and only
        // when the word's last flag is the one the length calls for.
        PAYLOAD: begin
          if (accept) begin
            stage[stage_select] <= rx_data;
            word_count <= word_count + 4'd1;
            final_word <= (word_count + 4'd1) == final_count;
            if ((rx_last == final_word) && !busy) begin
              if ((opcode == OP_MASK_WRITE) && word_count[0]) begin
                mask_write <= 8'b1 << word_count[3:1];
              end
              if ((opcode == OP_GOLDEN_WRITE) && (word_count[1:0] == 2'd3)) begin
                golden_write <= 4'b1 << word_count[3:2];
              end
            end
            if (rx_last && final_word) begin
              state <= EXECUTE;
            end else if (rx_last) begin
              status <= STATUS_LENGTH;
              state <= RESPOND;
            end else if (final_word) begin
              status <= STATUS_LENGTH;
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (accept && rx_last) begin
            state <= RESPOND;
          end
        end

        EXECUTE: begin
          state <= RESPOND;
          case (opcode)
            OP_REGISTER_WRITE: begin
              if (address_error) begin
                status <= STATUS_ADDRESS;
              end else if (busy) begin
                status <= STATUS_BUSY;
              end
            end
            OP_REGISTER_READ: begin
              if (address_error) begin
                status <= STATUS_ADDRESS;
              end
            end
            OP_SEED_WRITE: begin
              seed_valid <= 1'b1;
              state <= SEED;
            end
            OP_SCHEDULE_WRITE: begin
              if (busy) begin
                status <= STATUS_BUSY;
              end else begin
                sched_write <= 1'b1;
              end
            end
            OP_START: begin
              if (busy) begin
                status <= STATUS_BUSY;
              end else if (!config_ok) begin
                status <= STATUS_CONFIG;
              end else begin
                start <= 1'b1;
              end
            end
            OP_ABORT: begin
              if (run_active) begin
                abort <= 1'b1;
                state <= ABORT_WAIT;
              end
            end
            default: begin
              if (busy) begin
                status <= STATUS_BUSY;
              end
            end
          endcase
        end

        // A seed never waits for a place, so that it cannot hold up the
        // requests behind it.
        SEED: begin
          seed_valid <= 1'b0;
          if (!seed_ready) begin
            status <= STATUS_FULL;
          end
          state <= RESPOND;
        end

        // The run side takes the abort pulse at the end of its cycle, so
        // run_active is looked at only once the pulse is over.
        ABORT_WAIT: begin
          if (!abort && !run_active) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_dropped) begin
            state <= HEADER;
          end else if (tx_slot_free) begin
            tx_data <= {28'd0, status, index, target, opcode};
            tx_last <= ~response_has_data;
            tx_valid <= 1'b1;
            data_index <= '0;
            data_settled <= 1'b0;
            if (response_has_data) begin
              state <= DATA;
            end else begin
              state <= HEADER;
            end
          end
        end

        // A selected signature or log word is valid one cycle after its select,
        // so each word takes two cycles.
        DATA: begin
          data_settled <= 1'b1;
          if (tx_slot_free && data_settled) begin
            tx_valid <= 1'b1;
            data_settled <= 1'b0;
            data_index <= data_index + 4'd1;
            case (opcode)
              OP_SIGNATURE_READ: begin
                tx_data <= signature_word;
                tx_last <= data_index == 4'd15;
                if (data_index == 4'd15) begin
                  state <= HEADER;
                end
              end
              OP_LOG_READ: begin
                tx_data <= log_word;
                tx_last <= data_index == 4'd15;
                if (data_index == 4'd15) begin
                  state <= HEADER;
                end
              end
              default: begin
                tx_data <= read_value;
                tx_last <= 1'b1;
                state <= HEADER;
              end
            endcase
          end
        end

        // Header, and any unused state code
        default: begin
          if (accept) begin
            opcode <= rx_data[7:0];
            target <= rx_data[15:8];
            index <= rx_data[31:16];
            header_last <= rx_last;
            response_dropped <= 1'b0;
            state <= DECODE;
          end
        end
      endcase

      // FIFO reset
      if (fifo_rst) begin
        tx_valid <= 1'b0;
        response_dropped <= 1'b1;
        if (words_pending || (state == RESPOND) || (state == DATA)) begin
          state <= HEADER;
        end
      end
    end
  end

  assign response_has_data = (status == STATUS_OK) & ((opcode == OP_REGISTER_READ) | (opcode == OP_SIGNATURE_READ) | (opcode == OP_LOG_READ));

  assign signature_select = data_index;
  assign log_select = data_index;

  // Register file
  always_ff @(posedge clk) begin
    if (rst) begin
      control_reseed <= 1'b0;
      cfg_shift_length <= '0;
      cfg_pattern_count <= '0;
      cfg_interval_length <= '0;
      schedule_length <= '0;
    end else if ((state == EXECUTE) && (opcode == OP_REGISTER_WRITE) && !address_error && !busy) begin
      case (target)
        REG_CONTROL: control_reseed <= stage[0][0];
        REG_SHIFT_LENGTH: cfg_shift_length <= stage[0][11:0];
        REG_PATTERN_COUNT: cfg_pattern_count <= stage[0][15:0];
        REG_INTERVAL_LENGTH: cfg_interval_length <= stage[0][15:0];
        default: schedule_length <= stage[0][8:0];
      endcase
    end
  end

  assign cfg_reseed = control_reseed;
  assign cfg_schedule_length = schedule_length[8] ? 9'd256 : schedule_length;

  // Register read
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      case (target)
        REG_CONTROL: read_value <= {63'd0, control_reseed};
        REG_SHIFT_LENGTH: read_value <= {52'd0, cfg_shift_length};
        REG_PATTERN_COUNT: read_value <= {48'd0, cfg_pattern_count};
        REG_INTERVAL_LENGTH: read_value <= {48'd0, cfg_interval_length};
        REG_SCHEDULE_LENGTH: read_value <= {55'd0, schedule_length};
        REG_STATUS: read_value <= status_word;
        REG_FAIL_VECTOR: read_value <= {48'd0, fail_vector};
        default: read_value <= {55'd0, first_fail[6], 2'd0, first_fail[5:0]};
      endcase
    end
  end

  // Memory write data
  assign seed_data = {stage[1], stage[0]};
  assign sched_address = index[7:0];
  assign sched_data = stage[0];
  assign mask_address = index[7:0];
  assign mask_data = {stage[1], stage[0]};
  assign golden_address = index[5:0];
  assign golden_data = {stage[3], stage[2], stage[1], stage[0]};

endmodule
