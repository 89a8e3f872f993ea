// ============================================================================
// table_fifo.sv : single-clock FIFO with registered head and flags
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
  output logic                more,
  output logic                full,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // The head sits in its own register in front of the memory, so a reader
  // sees flip-flops only. A push into an empty FIFO goes straight to the head
  // and shows there in the next cycle, as it would through the memory.
  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_index, read_index;
  logic [DEPTH_LOG2:0]   stored;
  logic                  stored_any, head_valid;
  logic                  load, load_push, memory_write, memory_read;

  assign load         = !head_valid || pop;
  assign load_push    = load && !stored_any && push;
  assign memory_write = push && !load_push;
  assign memory_read  = load && stored_any;

  assign empty = !head_valid;

  // Callers push only with room and pop only a present entry, so neither is
  // gated here, which keeps the pop off the flag compare.
  always_ff @(posedge clk) begin
    if (memory_write) memory[write_index] <= push_data;
    if (load)         head <= stored_any ? memory[read_index] : push_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      stored_any  <= 1'b0;
      head_valid  <= 1'b0;
      count       <= '0;
      more        <= 1'b0;
      full        <= 1'b0;
    end else begin
      if (memory_write) write_index <= write_index + 1'b1;
      if (memory_read)  read_index  <= read_index + 1'b1;

      // Memory behind the head
      if (memory_write && !memory_read) begin
        stored     <= stored + 1'b1;
        stored_any <= 1'b1;
      end else if (!memory_write && memory_read) begin
        stored     <= stored - 1'b1;
        stored_any <= (stored != (DEPTH_LOG2 + 1)'(1));
      end

      head_valid <= stored_any || push || (head_valid && !pop);

      // Occupancy and its flags
      if (push && !pop) begin
        count <= count + 1'b1;
        more  <= (count != '0);
        full  <= (count == (DEPTH_LOG2 + 1)'(DEPTH - 1));
      end else if (!push && pop) begin
        count <= count - 1'b1;
        more  <= (count > (DEPTH_LOG2 + 1)'(2));
        full  <= 1'b0;
      end
    end
  end

endmodule
