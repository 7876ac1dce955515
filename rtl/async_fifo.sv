// Asynchronous FIFO with Gray pointers.
// The storage is written in the write clock's domain and read through a mux
// whose select is the read pointer, so a word is read only after the write
// pointer that covers it has passed the synchronizers. Ready and valid are
// registered flags computed from the next pointer, which lets either side move
// one word per cycle. A side in reset only stops moving words. Its pointers and
// synchronizers are cleared separately, while the other side is also stopped.
module async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_clear,
  input  logic             write_open,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_clear,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready
);

  function automatic int address_width(int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int ADDRESS_BITS = address_width(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_DISTANCE = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0] storage [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    write_space;
  logic                    write_fire;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    read_fire;

  // Pointer crossings
  for (genvar i = 0; i < POINTER_BITS; i++) begin : pointer_sync
    sync_cell u_write_pointer_sync (
      .clk(read_clk),
      .rst(read_clear),
      .d(write_gray[i]),
      .q(write_gray_synced[i])
    );

    sync_cell u_read_pointer_sync (
      .clk(write_clk),
      .rst(write_clear),
      .d(read_gray[i]),
      .q(read_gray_synced[i])
    );
  end

  // Write side
  // write_open closes the port in the first cycle of a reset, before the
  // registered write_space has caught up.
  assign write_ready = write_space & write_open;
  assign write_fire = write_valid & write_ready;
  assign write_binary_next = write_binary + POINTER_BITS'(write_fire);
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      write_space <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_space <= !write_rst && (write_gray_next != (read_gray_synced ^ FULL_DISTANCE));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Read side
  assign read_fire = read_valid & read_ready;
  assign read_binary_next = read_binary + POINTER_BITS'(read_fire);
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      read_valid <= !read_rst && (read_gray_next != write_gray_synced);
    end
  end

  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
