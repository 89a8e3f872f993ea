// ============================================================================
// dl_fifo.sv : small show-ahead FIFO in distributed RAM
// ============================================================================

module dl_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [AW:0]      count
);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW-1:0]    write_pointer;
  logic [AW-1:0]    read_pointer;
  logic             write;
  logic             read;
  logic [AW:0]      count_next;

  // The write is not gated by full, since every user stops on a registered
  // room flag with margin. A gated write needs a LUT beside the RAM, which
  // may be placed far from both the push and the flags, and the push then
  // goes out to it and back within one cycle.
  assign write      = push;
  assign read       = pop && !empty;
  assign count_next = count + {{AW{1'b0}}, write} - {{AW{1'b0}}, read};

  always_ff @(posedge clk)
    if (write) memory[write_pointer] <= push_data;

  // Flags are registered so that a pop decision never waits on a pointer
  // compare.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      empty         <= 1'b1;
      full          <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (read)  read_pointer  <= read_pointer + 1'b1;
      count <= count_next;
      empty <= count_next == '0;
      full  <= count_next == (AW+1)'(DEPTH);

      // Margins and pops, simulation only
`ifndef SYNTHESIS
      if (push && full && !read) $error("push into a full queue");
      if (pop && empty)          $error("pop from an empty queue");
`endif
    end
  end

  assign head = memory[read_pointer];

endmodule
