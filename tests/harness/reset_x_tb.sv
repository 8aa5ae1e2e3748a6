`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.444444;
  localparam real CFG_HALF = 2.0;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         pr0_ready, pr1_ready, pkt_valid, csr_ack;
  logic [255:0] pkt_data;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;
  logic         csr_req = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // Every input but the resets and the register request sits at its idle
  // value from time zero, and nothing else is driven, so each state bit starts
  // and stays X until a reset reaches it. The request reads STATUS once after
  // each reset.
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
    .csr_req      (csr_req),
    .csr_write    (1'b0),
    .csr_addr     (6'd1),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // MONITORS
  int reset_cycles = 16;   // cfg_clk cycles with both resets low
  int run_cycles = 100;    // cfg_clk cycles after the release
  bit released = 1'b0;
  realtime release_time;

  int   samples [4];
  int   unknown [4];
  realtime first_unknown [4];
  realtime known_from [4];
  string names [4] = '{"pr0_ready", "pr1_ready", "pkt_valid", "csr_ack"};

  function automatic void sample(int index, logic value);
    if ($isunknown(value)) begin
      known_from[index] = -1.0;
      if (released) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end else if (known_from[index] < 0.0) begin
      known_from[index] = $realtime;
    end
    if (released)
      samples[index]++;
  endfunction

  always @(negedge clk) begin
    sample(0, pr0_ready);
    sample(1, pr1_ready);
    sample(2, pkt_valid);
  end

  always @(negedge cfg_clk)
    sample(3, csr_ack);

  function automatic int unknown_bits(logic [255:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        count++;
    return count;
  endfunction

  // A STATUS read requested in the first cfg_clk cycle after a reset pin
  // rises: the request is up before the next edge, and the data is taken when
  // csr_ack rises.
  int reads_failed = 0;

  task automatic read_status(string name);
    int cycles = 0;
    csr_req = 1'b1;
    while (csr_ack !== 1'b1 && cycles < 64) begin
      @(posedge cfg_clk);
      #(0.1);
      cycles++;
    end
    if (csr_ack !== 1'b1) begin
      $display("READ %s no_ack after %0d cfg_clk cycles FAIL", name, cycles);
      reads_failed++;
    end else begin
      $display("READ %s unknown_bits %0d of 32 bit3 %b after %0d cfg_clk cycles %s", name,
               unknown_bits({224'd0, csr_rdata}, 32), csr_rdata[3], cycles,
               $isunknown(csr_rdata) ? "FAIL" : "PASS");
      if ($isunknown(csr_rdata))
        reads_failed++;
    end
    csr_req = 1'b0;
    while (csr_ack !== 1'b0 && cycles < 128) begin
      @(posedge cfg_clk);
      #(0.1);
      cycles++;
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    for (int index = 0; index < 4; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      known_from[index] = -1.0;
    end

    // Both resets rise together, away from either clock's edge
    repeat (reset_cycles) @(posedge cfg_clk);
    #(1.3);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
    $display("RESET released at %.3f ns after %0d cfg_clk cycles", release_time, reset_cycles);
    read_status("after_both_resets");

    // Each domain's reset alone, for the minimum four cycles of its clock, with
    // a read at once after it
    repeat (8) @(posedge cfg_clk);
    @(posedge clk);
    #(0.2);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;
    read_status("after_core_reset");
    repeat (8) @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b1;
    read_status("after_configuration_reset");

    repeat (run_cycles) @(posedge cfg_clk);
    #(0.1);

    // REPORT
    failed = 0;
    for (int index = 0; index < 4; index++) begin
      string verdict;
      verdict = unknown[index] == 0 ? "PASS" : "FAIL";
      if (unknown[index] != 0)
        failed++;
      $display("CONTROL %s samples %0d unknown %0d first_unknown_ns %.3f known_from_ns %.3f %s",
               names[index], samples[index], unknown[index],
               unknown[index] != 0 ? first_unknown[index] : -1.0, known_from[index], verdict);
    end
    $display("FINAL pr0_ready %b pr1_ready %b pkt_valid %b csr_ack %b", pr0_ready, pr1_ready, pkt_valid, csr_ack);
    $display("DATA pkt_data unknown_bits %0d of 256", unknown_bits(pkt_data, 256));
    $display("DATA csr_rdata unknown_bits %0d of 32", unknown_bits({224'd0, csr_rdata}, 32));

    if (failed == 0 && reads_failed == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d control outputs unknown after reset, %0d STATUS reads with unknown bits",
               failed, reads_failed);
      $error("reset left a control output or read data unknown");
    end
    $finish;
  end

endmodule
