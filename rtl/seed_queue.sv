// Queue of two whole PRPG seeds, emptied when a run is aborted
module seed_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [127:0] seed_data,
  input  logic         take,
  input  logic         flush,
  output logic         head_valid,
  output logic [127:0] head,
  output logic [1:0]   count
);

  localparam int GROUPS = 8;
  localparam int GROUP_WIDTH = 16;

  logic              tail_valid;
  logic              push;
  logic              head_load;
  logic              tail_load;
  logic [GROUPS-1:0] head_clock;
  logic [GROUPS-1:0] tail_clock;

  assign seed_ready = ~tail_valid;
  assign push = seed_valid & seed_ready;
  assign count = {1'b0, head_valid} + {1'b0, tail_valid};

  // The head takes the tail on a take, else a pushed seed when it is empty
  // or being taken. A take and a push never meet with the tail full.
  assign head_load = (take & tail_valid) | (push & (~head_valid | take));
  assign tail_load = push & head_valid & ~take;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end

      if (tail_load) begin
        tail_valid <= 1'b1;
      end else if (take) begin
        tail_valid <= 1'b0;
      end
    end
  end

  // Seed storage, gated in groups
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [GROUP_WIDTH-1:0] head_bits;
    logic [GROUP_WIDTH-1:0] tail_bits;

    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gated_clk(head_clock[g])
    );

    always_ff @(posedge head_clock[g]) begin
      if (tail_valid) begin
        head_bits <= tail_bits;
      end else begin
        head_bits <= seed_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    assign head[g*GROUP_WIDTH +: GROUP_WIDTH] = head_bits;

    clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_load),
      .test_enable(scan_en),
      .gated_clk(tail_clock[g])
    );

    always_ff @(posedge tail_clock[g]) begin
      tail_bits <= seed_data[g*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

endmodule
