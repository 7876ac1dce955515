// Transmit port register that closes a response cut short by a core reset.
// It tracks whether the last word loaded for the port ended a packet. When the
// FIFO is reset with a packet open, the word already at the port is held until
// it moves, and then one RESET word with last set closes the packet before any
// new word is taken. A fabric reset drops the open packet without a closing word.
module tx_closer (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,
  input  logic        port_open,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        word_valid,
  output logic        word_ready,
  output logic [63:0] tx_data,
  output logic        tx_last,
  output logic        tx_valid,
  input  logic        tx_ready
);

  localparam logic [63:0] CLOSING_WORD = 64'h0000_000F_0000_00FF;

  logic slot_full;
  logic moved;
  logic packet_open;
  logic close_pending;
  logic close_needed;
  logic slot_free;

  // A fabric reset closes the slot in its first cycle. The word at the port
  // is then dropped with the rest of the response.
  assign tx_valid = slot_full & port_open;
  assign moved = tx_valid & tx_ready;
  assign slot_free = ~slot_full | moved;
  assign close_needed = packet_open & (fifo_rst | close_pending);
  assign word_ready = slot_free & ~close_needed & ~fifo_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 1'b0;
      tx_last <= 1'b0;
      packet_open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      close_pending <= close_needed;

      if (slot_free && close_needed) begin
        tx_data <= CLOSING_WORD;
        tx_last <= 1'b1;
        slot_full <= 1'b1;
        packet_open <= 1'b0;
        close_pending <= 1'b0;
      end else if (word_valid && word_ready) begin
        tx_data <= word_data;
        tx_last <= word_last;
        slot_full <= 1'b1;
        packet_open <= ~word_last;
      end else if (moved) begin
        slot_full <= 1'b0;
      end
    end
  end

endmodule
