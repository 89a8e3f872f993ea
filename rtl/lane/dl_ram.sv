// ============================================================================
// dl_ram.sv : dual-clock simple dual-port block RAM
// ============================================================================

module dl_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4096,
  localparam int AW   = $clog2(DEPTH)
) (
  input  logic             clk_write,
  input  logic             write_enable,
  input  logic [AW-1:0]    write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             clk_read,
  input  logic             read_enable,
  input  logic [AW-1:0]    read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk_write)
    if (write_enable) memory[write_address] <= write_data;

  always_ff @(posedge clk_read)
    if (read_enable) read_data <= memory[read_address];

endmodule
