// Reset synchronizer turning an asynchronous active-low reset into a synchronous active-high one.
module fre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // Plain flops fed by the raw reset, since the scan flops have no asynchronous reset
  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= reset_n_in;
    stage2_reg <= stage1_reg;
  end

  assign reset_out = !stage2_reg;

endmodule
