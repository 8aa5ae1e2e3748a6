`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         pr0_ready, pr1_ready, pkt_valid, csr_ack;
  logic [255:0] pkt_data;
  logic [31:0]  csr_rdata;

  // Both clocks run in phase at the shift rate. Functional inputs sit at
  // their idle values, which the scan multiplexers ignore.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) cfg_clk = ~cfg_clk;

  fre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .pr0_valid    (1'b0),
    .pr0_ready    (pr0_ready),
    .pr0_slot_i   (9'd0),
    .pr0_slot_j   (9'd0),
    .pr0_force_x  (24'd0),
    .pr0_force_y  (24'd0),
    .pr0_force_z  (24'd0),
    .pr0_tile_end (1'b0),
    .pr1_valid    (1'b0),
    .pr1_ready    (pr1_ready),
    .pr1_slot_i   (9'd0),
    .pr1_slot_j   (9'd0),
    .pr1_force_x  (24'd0),
    .pr1_force_y  (24'd0),
    .pr1_force_z  (24'd0),
    .pr1_tile_end (1'b0),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (1'b1),
    .pkt_data     (pkt_data),
    .csr_req      (1'b0),
    .csr_write    (1'b0),
    .csr_addr     (6'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN SETTINGS
  int length [CHAINS];
  int extra = 50;
  int pattern_length [CHAINS];
  int last_edge;

  // PATTERNS
  // One 32-bit xorshift stream a chain, each with its own seed, so a chain
  // that picks up a neighbour's data fails as surely as a broken one.
  bit pattern [CHAINS][$];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // RESULTS
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int first_known [CHAINS];

  initial begin
    bit [31:0] state;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
    end
    void'($value$plusargs("extra=%d", extra));

    last_edge = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_length[chain] = length[chain] + extra;
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int bit_index = 0; bit_index < pattern_length[chain]; bit_index++) begin
        state = xorshift(state);
        pattern[chain].push_back(state[31]);
      end
      if (length[chain] + pattern_length[chain] > last_edge)
        last_edge = length[chain] + pattern_length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
    end

    // SHIFT
    // Edge e loads the bit driven before it (index e - 1). The bit that
    // entered on edge 1 reaches scan_out on edge L, through L inverting flops.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_count;
        index = edge_count - length[chain];
        if (index >= 0 && index < pattern_length[chain]) begin
          expected = pattern[chain][index] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edge_count;
          end
        end
        scan_in[chain] = edge_count < pattern_length[chain] ? pattern[chain][edge_count] : 1'b0;
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = (mismatches[chain] == 0 && compared[chain] == pattern_length[chain]) ? "PASS" : "FAIL";
      if (verdict == "FAIL")
        failed++;
      $display("CHAIN %0d length %0d parity %s compared %0d mismatches %0d first_mismatch %0d first_known %0d %s",
               chain, length[chain], length[chain][0] ? "inverting" : "true", compared[chain],
               mismatches[chain], first_mismatch[chain], first_known[chain], verdict);
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, last_edge);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
