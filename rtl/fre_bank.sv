// Accumulator bank: update queue, read-modify-write pipeline with forwarding, touch bits and two SRAMs.
module fre_bank #(
  parameter int BANK  = 0,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  input  logic [3:0]                 steer_valid,
  input  logic [3:0][1:0]            steer_bank,
  input  logic [3:0]                 steer_box,
  input  logic [3:0][5:0]            steer_word,
  input  logic [3:0][71:0]           steer_force,
  input  logic [3:0]                 steer_neg,
  input  logic [2:0]                 steer_bank_count,
  output logic [$clog2(DEPTH+1)-1:0] queue_free_count,

  input  logic                       flush_request,
  input  logic [5:0]                 flush_word,
  input  logic                       flush_box,

  output logic [127:0]               touch,
  output logic [95:0]                rd_data,
  output logic                       rd_flush_valid,
  output logic [5:0]                 rd_flush_word,
  output logic                       rd_flush_box,

  output logic                       commit_valid,
  output logic                       commit_box
);

  localparam int SELECT_SUM  = 0;
  localparam int SELECT_FWD1 = 1;
  localparam int SELECT_FWD2 = 2;
  localparam int SELECT_RD   = 3;

  // QUEUE
  logic        head_valid;
  logic        head_box;
  logic [5:0]  head_word;
  logic [71:0] head_force;
  logic        head_neg;
  logic        issue_accumulate;
  logic [6:0]  head_address;

  assign issue_accumulate = head_valid && !flush_request;
  assign head_address = {head_box, head_word};

  fre_bank_queue #(
    .DEPTH (DEPTH),
    .BANK  (BANK)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .steer_valid (steer_valid),
    .steer_bank  (steer_bank),
    .steer_box   (steer_box),
    .steer_word  (steer_word),
    .steer_force (steer_force),
    .steer_neg   (steer_neg),
    .write_count (steer_bank_count),
    .pop         (issue_accumulate),
    .free_count  (queue_free_count),
    .head_valid  (head_valid),
    .head_box    (head_box),
    .head_word   (head_word),
    .head_force  (head_force),
    .head_neg    (head_neg)
  );

  // TOUCH BITS
  logic [127:0] touch_reg;
  logic [6:0]   flush_address;

  assign flush_address = {flush_box, flush_word};

  always_ff @(posedge clk) begin
    if (reset)
      touch_reg <= '0;
    else if (flush_request)
      touch_reg[flush_address] <= 1'b0;
    else if (issue_accumulate)
      touch_reg[head_address] <= 1'b1;
  end

  assign touch = touch_reg;

  // ISSUE STAGE
  // A flush request takes the read port over the queue head in its own cycle.
  logic        issue_accumulate_reg;
  logic        issue_flush_reg;
  logic        issue_read_enable_reg;
  logic [6:0]  issue_address_reg;
  logic        issue_touched_reg;
  logic [71:0] issue_force_reg;
  logic        issue_neg_reg;
  logic        issue_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_accumulate_reg <= 1'b0;
      issue_flush_reg <= 1'b0;
      issue_read_enable_reg <= 1'b0;
      issue_address_reg <= '0;
      issue_touched_reg <= 1'b0;
    end else begin
      issue_accumulate_reg <= issue_accumulate;
      issue_flush_reg <= flush_request;
      issue_read_enable_reg <= issue_accumulate | flush_request;
      issue_address_reg <= flush_request ? flush_address : head_address;
      issue_touched_reg <= touch_reg[head_address];
    end
  end

  // The gate opens on any queue head, so the flush request stays off the enable path
  fre_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (head_valid | reset),
    .test_enable (test_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      issue_force_reg <= '0;
      issue_neg_reg <= 1'b0;
    end else begin
      issue_force_reg <= head_force;
      issue_neg_reg <= head_neg;
    end
  end

  // READ STAGE
  logic        read_accumulate_reg;
  logic        read_flush_reg;
  logic        read_enable_reg;
  logic [6:0]  read_address_reg;
  logic        read_touched_reg;
  logic [95:0] read_addend_reg;
  logic [95:0] addend;
  logic        read_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_accumulate_reg <= 1'b0;
      read_flush_reg <= 1'b0;
      read_enable_reg <= 1'b0;
      read_address_reg <= '0;
      read_touched_reg <= 1'b0;
    end else begin
      read_accumulate_reg <= issue_accumulate_reg;
      read_flush_reg <= issue_flush_reg;
      read_enable_reg <= issue_read_enable_reg;
      read_address_reg <= issue_address_reg;
      read_touched_reg <= issue_touched_reg;
    end
  end

  // Negate in 32 bits, because the negation of -2^23 does not fit in 24
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      addend[32*c +: 32] = ({{8{issue_force_reg[24*c+23]}}, issue_force_reg[24*c +: 24]} ^ {32{issue_neg_reg}}) + {31'b0, issue_neg_reg};
    end
  end

  fre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_accumulate_reg | reset),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset)
      read_addend_reg <= '0;
    else
      read_addend_reg <= addend;
  end

  // FORWARD SELECT
  // Matches are taken one stage ahead of the adder, youngest first.
  logic       match_sum;
  logic       match_fwd1;
  logic       match_fwd2;
  logic [3:0] select_next;

  logic        data_accumulate_reg;
  logic        data_flush_reg;
  logic [6:0]  data_address_reg;
  logic [3:0]  select_reg;
  logic        sum_valid_reg;
  logic [6:0]  sum_address_reg;
  logic        fwd1_valid_reg;
  logic [6:0]  fwd1_address_reg;

  assign match_sum = data_accumulate_reg && (data_address_reg == read_address_reg);
  assign match_fwd1 = sum_valid_reg && (sum_address_reg == read_address_reg);
  assign match_fwd2 = fwd1_valid_reg && (fwd1_address_reg == read_address_reg);

  assign select_next[SELECT_SUM] = match_sum;
  assign select_next[SELECT_FWD1] = !match_sum && match_fwd1;
  assign select_next[SELECT_FWD2] = !match_sum && !match_fwd1 && match_fwd2;
  assign select_next[SELECT_RD] = !match_sum && !match_fwd1 && !match_fwd2 && read_touched_reg;

  // DATA STAGE
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic [95:0] rd_data_reg;
  logic [95:0] data_addend_reg;
  logic        rd_clock;
  logic        data_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_accumulate_reg <= 1'b0;
      data_flush_reg <= 1'b0;
      data_address_reg <= '0;
      select_reg <= '0;
    end else begin
      data_accumulate_reg <= read_accumulate_reg;
      data_flush_reg <= read_flush_reg;
      data_address_reg <= read_address_reg;
      select_reg <= select_next;
    end
  end

  fre_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (read_enable_reg | reset),
    .test_enable (test_enable),
    .gated_clock (rd_clock)
  );

  always_ff @(posedge rd_clock) begin
    if (reset)
      rd_data_reg <= '0;
    else
      rd_data_reg <= {high_read_data[31:0], low_read_data};
  end

  fre_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_accumulate_reg | reset),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (reset)
      data_addend_reg <= '0;
    else
      data_addend_reg <= read_addend_reg;
  end

  assign rd_data = rd_data_reg;
  assign rd_flush_valid = data_flush_reg;
  assign rd_flush_word = data_address_reg[5:0];
  assign rd_flush_box = data_address_reg[6];

  // ACCUMULATE
  logic [95:0] sum_reg;
  logic [95:0] fwd1_reg;
  logic [95:0] fwd2_reg;
  logic [95:0] accumulator;
  logic [95:0] sum_next;
  logic        sum_clock;

  assign accumulator = ({96{select_reg[SELECT_SUM]}} & sum_reg)
                     | ({96{select_reg[SELECT_FWD1]}} & fwd1_reg)
                     | ({96{select_reg[SELECT_FWD2]}} & fwd2_reg)
                     | ({96{select_reg[SELECT_RD]}} & rd_data_reg);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum_next[32*c +: 32] = accumulator[32*c +: 32] + data_addend_reg[32*c +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid_reg <= 1'b0;
      sum_address_reg <= '0;
    end else begin
      sum_valid_reg <= data_accumulate_reg;
      sum_address_reg <= data_address_reg;
    end
  end

  fre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (data_accumulate_reg | reset),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (reset)
      sum_reg <= '0;
    else
      sum_reg <= sum_next;
  end

  assign commit_valid = sum_valid_reg;
  assign commit_box = sum_address_reg[6];

  // FORWARD REGISTERS
  // Valid bits and tags shift every cycle, so a stale sum never matches after a pause.
  logic fwd1_clock;
  logic fwd2_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      fwd1_valid_reg <= 1'b0;
      fwd1_address_reg <= '0;
    end else begin
      fwd1_valid_reg <= sum_valid_reg;
      fwd1_address_reg <= sum_address_reg;
    end
  end

  fre_clock_gate u_fwd1_gate (
    .clk         (clk),
    .enable      (sum_valid_reg | reset),
    .test_enable (test_enable),
    .gated_clock (fwd1_clock)
  );

  always_ff @(posedge fwd1_clock) begin
    if (reset)
      fwd1_reg <= '0;
    else
      fwd1_reg <= sum_reg;
  end

  fre_clock_gate u_fwd2_gate (
    .clk         (clk),
    .enable      (fwd1_valid_reg | reset),
    .test_enable (test_enable),
    .gated_clock (fwd2_clock)
  );

  always_ff @(posedge fwd2_clock) begin
    if (reset)
      fwd2_reg <= '0;
    else
      fwd2_reg <= fwd1_reg;
  end

  // SRAMS
  // Low macro holds {y, x}; high macro holds z with its upper half masked off.
  fre_sram u_sram_low (
    .clk           (clk),
    .read_enable   (issue_read_enable_reg),
    .read_address  (issue_address_reg),
    .read_data     (low_read_data),
    .write_enable  (sum_valid_reg),
    .write_address (sum_address_reg),
    .write_data    (sum_reg[63:0]),
    .write_mask    ({64{1'b1}})
  );

  fre_sram u_sram_high (
    .clk           (clk),
    .read_enable   (issue_read_enable_reg),
    .read_address  (issue_address_reg),
    .read_data     (high_read_data),
    .write_enable  (sum_valid_reg),
    .write_address (sum_address_reg),
    .write_data    ({32'b0, sum_reg[95:64]}),
    .write_mask    ({32'b0, {32{1'b1}}})
  );

  // COMMIT BOUND
  // A reset inside the window clears the pipeline, so those cycles are left out.
  commit_four_edges_after_issue : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    ($past(issue_accumulate_reg, 3) && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3))
    |-> (sum_valid_reg && (sum_address_reg == $past(issue_address_reg, 3)))
  );

  head_issued_next_cycle : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (head_valid && !flush_request) |=> (issue_accumulate_reg && (issue_address_reg == $past(head_address)))
  );

endmodule
