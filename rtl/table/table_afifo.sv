// ============================================================================
// table_afifo.sv : dual-clock FIFO with registered flags and output
// ============================================================================

module table_afifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  output logic [DEPTH_LOG2:0] wr_free,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic                rd_valid,
  output logic [WIDTH-1:0]    rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // Flags are registered from pointers a cycle old, so two places are held
  // back and the free count can only be low, never high.
  localparam int SPARE = 2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [DEPTH_LOG2:0] wr_ptr, wr_gray, rd_gray_sync, rd_limit, rd_gray;
  logic [DEPTH_LOG2:0] left;
  logic                over;

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) rd_to_wr (
    .clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(rd_gray_sync)
  );

  // The read pointer is kept with the usable depth already added, so the room
  // left takes one subtraction. It runs below zero by at most the two held
  // back places, which wrap to values above the usable depth.
  assign left = rd_limit - wr_ptr;
  assign over = (left == '0) || (left > (DEPTH_LOG2 + 1)'(DEPTH - SPARE));

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr      <= '0;
      wr_gray     <= '0;
      rd_limit    <= (DEPTH_LOG2 + 1)'(DEPTH - SPARE);
      wr_full     <= 1'b1;
      wr_free     <= '0;
    end else begin
      if (wr_en && !wr_full) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
      end
      rd_limit    <= from_gray(rd_gray_sync) + (DEPTH_LOG2 + 1)'(DEPTH - SPARE);
      wr_full     <= over;
      wr_free     <= over ? '0 : left;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [DEPTH_LOG2:0] rd_ptr, wr_gray_sync, rd_gray_next;
  logic                load, stored;

  sync_2ff #(.WIDTH(DEPTH_LOG2 + 1)) wr_to_rd (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_sync)
  );

  // Whether the memory holds an entry is registered with the pointers, so
  // the load that fans out to the output register starts from flip-flops.
  // The compare is made on Gray codes, with the code of the next read
  // pointer kept in a register of its own.
  assign load = stored && (!rd_valid || rd_en);

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr       <= '0;
      rd_gray      <= '0;
      rd_gray_next <= to_gray((DEPTH_LOG2 + 1)'(1));
      stored       <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      stored <= load ? (rd_gray_next != wr_gray_sync) : (rd_gray != wr_gray_sync);
      if (load) begin
        rd_ptr       <= rd_ptr + 1'b1;
        rd_gray      <= rd_gray_next;
        rd_gray_next <= to_gray(rd_ptr + (DEPTH_LOG2 + 1)'(2));
        rd_valid     <= 1'b1;
      end else if (rd_en) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) rd_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];
  end

endmodule
