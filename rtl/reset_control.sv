// Reset synchronization and the FIFO reset handshake between the two clocks.
// Each reset port is synchronized in its own domain and used there as a
// synchronous reset. A reset of either domain holds both sides of both FIFOs
// through a four-phase handshake in which the core side requests and the fabric
// side acknowledges. A side clears its pointers only while the other side is
// held, so neither side ever sees a pointer jump while it is moving words, and
// the core side releases first, then the fabric side.
module reset_control (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  output logic core_rst,
  output logic fabric_rst,
  output logic fabric_port_open,
  output logic core_fifo_rst,
  output logic fabric_fifo_rst,
  output logic core_fifo_clear,
  output logic fabric_fifo_clear
);

  logic core_reset_released;
  logic fabric_port_released;
  logic fabric_reset_released;
  logic core_reset_released_fabric;
  logic core_hold;
  logic core_request;
  logic core_releasing;
  logic core_request_fabric;
  logic fabric_hold;
  logic fabric_request;
  logic fabric_acknowledge;
  logic fabric_request_core;
  logic fabric_acknowledge_core;
  logic core_rst_fabric;
  logic [1:0] request_history;

  // Port resets
  sync_cell u_core_reset_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(core_rst_n),
    .q(core_reset_released)
  );

  // The synchronous fabric reset is taken from this synchronizer rather than
  // from the pin, so that every pulse, however short, resets the logic behind
  // the port. Its cleared output closes the two port pins at once and goes
  // nowhere else, because an asynchronous edge on a pointer or storage enable
  // could leave a register half updated.
  reset_sync u_fabric_port_reset (
    .clk(fabric_clk),
    .rst_n(fabric_rst_n),
    .released(fabric_port_released)
  );

  sync_cell u_fabric_reset_sync (
    .clk(fabric_clk),
    .rst(1'b0),
    .d(fabric_port_released),
    .q(fabric_reset_released)
  );

  // Pin gate of fabric_rx_ready and fabric_tx_valid. Behind the pins the port
  // logic closes on the synchronous reset, and after it the FIFO's ready and
  // the closer's valid stay low on their own until the FIFOs are released.
  assign fabric_port_open = fabric_port_released;

  // The fabric side sees a core reset directly, so that the receive port stops
  // within three fabric cycles instead of waiting for the handshake.
  sync_cell u_core_reset_fabric_sync (
    .clk(fabric_clk),
    .rst(1'b0),
    .d(core_rst_n),
    .q(core_reset_released_fabric)
  );

  assign core_rst = ~core_reset_released;
  assign fabric_rst = ~fabric_reset_released;
  assign core_rst_fabric = ~core_reset_released_fabric;

  // Handshake crossings
  // A fabric reset clears the acknowledge and the fabric's view of the request,
  // so that the handshake starts from a known state after power-up.
  sync_cell u_acknowledge_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(fabric_acknowledge),
    .q(fabric_acknowledge_core)
  );

  sync_cell u_fabric_request_sync (
    .clk(core_clk),
    .rst(1'b0),
    .d(fabric_request),
    .q(fabric_request_core)
  );

  sync_cell u_request_sync (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(core_request),
    .q(core_request_fabric)
  );

  // Core side: run, hold, request, release
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_hold <= 1'b1;
      core_releasing <= 1'b0;
      core_request <= core_request | ~fabric_acknowledge_core;
    end else if (core_request) begin
      if (fabric_acknowledge_core) begin
        core_hold <= 1'b0;
        core_request <= 1'b0;
        core_releasing <= 1'b1;
      end
    end else if (core_hold) begin
      if (!fabric_acknowledge_core) begin
        core_request <= 1'b1;
      end
    end else if (core_releasing) begin
      if (!fabric_acknowledge_core) begin
        core_releasing <= 1'b0;
      end
    end else if (fabric_request_core) begin
      core_hold <= 1'b1;
    end
  end

  assign core_fifo_rst = core_rst | core_hold;
  assign core_fifo_clear = core_request & fabric_acknowledge_core;

  // A fabric reset drops the acknowledge even while the core still requests.
  // The core may still take that acknowledge and drop its request up to two core
  // cycles later, so after a fabric reset the fabric answers a request only once
  // it has seen it at three consecutive edges. That cannot happen inside those two
  // core cycles as long as the fabric clock is not faster than the core clock.
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[0], core_request_fabric};
    end
  end

  // Fabric side: run, reset, acknowledge
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      fabric_hold <= 1'b1;
      fabric_request <= 1'b1;
      fabric_acknowledge <= 1'b0;
    end else if (fabric_acknowledge) begin
      if (!core_request_fabric) begin
        fabric_hold <= 1'b0;
        fabric_acknowledge <= 1'b0;
      end
    end else if (fabric_hold) begin
      if (core_request_fabric && (request_history == 2'b11)) begin
        fabric_request <= 1'b0;
        fabric_acknowledge <= 1'b1;
      end
    end else if (core_rst_fabric) begin
      fabric_hold <= 1'b1;
      fabric_request <= 1'b1;
    end else if (core_request_fabric) begin
      fabric_hold <= 1'b1;
      fabric_acknowledge <= 1'b1;
    end
  end

  assign fabric_fifo_rst = fabric_rst | core_rst_fabric | fabric_hold;
  assign fabric_fifo_clear = fabric_acknowledge;

endmodule
