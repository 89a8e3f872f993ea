// ============================================================================
// reg_slice.sv : registered valid/ready stage with a skid entry
// ============================================================================

module reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!skid_valid) begin
      if (!out_valid || out_ready) out_valid  <= in_valid;
      else if (in_valid)           skid_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid  <= 1'b1;
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      if (!out_valid || out_ready) out_data  <= in_data;
      else if (in_valid)           skid_data <= in_data;
    end else if (out_ready) begin
      out_data <= skid_data;
    end
  end

endmodule
