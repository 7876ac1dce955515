// Receive port filter that discards the rest of a request cut by a core reset.
// A core reset does not reset the fabric's sender, which may be inside a packet
// when the receive FIFO opens again. The filter tracks whether the last word
// accepted at the port lacked last, and when the FIFO leaves a reset with such a
// packet open, the words up to and including the next one with last are accepted
// at the port and never written into the FIFO.
module rx_discard (
  input  logic clk,
  input  logic rst,
  input  logic fifo_rst,
  input  logic port_valid,
  input  logic port_last,
  input  logic port_ready,
  output logic write_valid
);

  logic accept;
  logic packet_open;
  logic packet_open_next;
  logic discarding;

  assign accept = port_valid & port_ready;
  assign packet_open_next = accept ? ~port_last : packet_open;
  assign write_valid = port_valid & ~discarding;

  // Only a fabric reset clears the flags, because only it resets the sender.
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      discarding <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      if (fifo_rst) begin
        discarding <= packet_open_next;
      end else if (accept && port_last) begin
        discarding <= 1'b0;
      end
    end
  end

endmodule
