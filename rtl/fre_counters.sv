// Event counters read through the register port.
module fre_counters (
  input  logic            clk,
  input  logic            reset,

  input  logic            pr0_accept,
  input  logic            pr1_accept,
  input  logic            stall,
  input  logic [2:0]      range_error_count,
  input  logic            flit_sent,
  input  logic            flush_done,

  output logic [4:0][31:0] counter_value   // register index minus 0x10
);

  logic [31:0] pairs_accepted_reg;
  logic [31:0] flits_sent_reg;
  logic [31:0] flushes_reg;
  logic [31:0] range_errors_reg;
  logic [31:0] stall_cycles_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs_accepted_reg <= '0;
      flits_sent_reg <= '0;
      flushes_reg <= '0;
      range_errors_reg <= '0;
      stall_cycles_reg <= '0;
    end else begin
      pairs_accepted_reg <= pairs_accepted_reg + 32'(pr0_accept) + 32'(pr1_accept);
      flits_sent_reg <= flits_sent_reg + 32'(flit_sent);
      flushes_reg <= flushes_reg + 32'(flush_done);
      range_errors_reg <= range_errors_reg + 32'(range_error_count);
      stall_cycles_reg <= stall_cycles_reg + 32'(stall);
    end
  end

  assign counter_value[0] = pairs_accepted_reg;
  assign counter_value[1] = flits_sent_reg;
  assign counter_value[2] = flushes_reg;
  assign counter_value[3] = range_errors_reg;
  assign counter_value[4] = stall_cycles_reg;

endmodule
