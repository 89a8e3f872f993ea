// ============================================================================
// table_fifo.sv : single-clock first-word-fall-through FIFO
// ============================================================================

module table_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  input  logic                pop,
  output logic [WIDTH-1:0]    head,
  output logic                empty,
  output logic                full,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_index, read_index;

  assign empty = (count == '0);
  assign full  = (count == (DEPTH_LOG2 + 1)'(DEPTH));
  assign head  = memory[read_index];

  // Callers push only with room and pop only a present entry, so neither is
  // gated here, which keeps the pop off the flag compare.
  always_ff @(posedge clk) begin
    if (push) memory[write_index] <= push_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) write_index <= write_index + 1'b1;
      if (pop)  read_index  <= read_index + 1'b1;
      if (push && !pop)      count <= count + 1'b1;
      else if (!push && pop) count <= count - 1'b1;
    end
  end

endmodule
