// Two-flop synchronizer for level signals entering a clock domain.
module fre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= data_in;
    stage2_reg <= stage1_reg;
  end

  assign data_out = stage2_reg;

endmodule
