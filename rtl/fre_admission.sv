// Pair splitter, whole-pair admission and steering register for both ports.
module fre_admission #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        test_enable,

  input  logic                                        head0_valid,
  input  logic [8:0]                                  head0_slot_i,
  input  logic [8:0]                                  head0_slot_j,
  input  logic [71:0]                                 head0_force,
  input  logic                                        head0_tile_end,
  input  logic                                        head0_in_range_i,
  input  logic                                        head0_in_range_j,
  input  logic [3:0]                                  head0_bank_hot_i,
  input  logic [3:0]                                  head0_bank_hot_j,
  input  logic [1:0]                                  head0_refs,
  output logic                                        pop0,
  input  logic                                        head1_valid,
  input  logic [8:0]                                  head1_slot_i,
  input  logic [8:0]                                  head1_slot_j,
  input  logic [71:0]                                 head1_force,
  input  logic                                        head1_tile_end,
  input  logic                                        head1_in_range_i,
  input  logic                                        head1_in_range_j,
  input  logic [3:0]                                  head1_bank_hot_i,
  input  logic [3:0]                                  head1_bank_hot_j,
  input  logic [1:0]                                  head1_refs,
  output logic                                        pop1,

  input  logic [3:0][$clog2(QUEUE_DEPTH + 1) - 1:0]   queue_free_count,

  input  logic [1:0][1:0]                             port_closed,    // [port][box]
  input  logic [1:0]                                  open_wait,      // [box], may not open this cycle
  output logic [1:0]                                  admit,          // [port]
  output logic [1:0][1:0]                             admit_refs,     // [port][box]
  output logic [1:0]                                  admit_tile_end, // [port]
  output logic [1:0]                                  held_alone,     // [port], held for a box only this port has closed

  output logic [3:0]                                  steer_valid,
  output logic [3:0][1:0]                             steer_bank,
  output logic [3:0]                                  steer_box,
  output logic [3:0][5:0]                             steer_word,
  output logic [3:0][71:0]                            steer_force,
  output logic [3:0]                                  steer_neg,
  output logic [3:0][2:0]                             steer_bank_count, // [bank], valid updates on the buses
  output logic [2:0]                                  range_error_count
);

  localparam int FREE_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // HEADS BY PORT
  logic [1:0]       head_valid;
  logic [1:0][8:0]  head_slot_i;
  logic [1:0][8:0]  head_slot_j;
  logic [1:0][71:0] head_force;
  logic [1:0]       head_tile_end;

  assign head_valid = {head1_valid, head0_valid};
  assign head_slot_i = {head1_slot_i, head0_slot_i};
  assign head_slot_j = {head1_slot_j, head0_slot_j};
  assign head_force = {head1_force, head0_force};
  assign head_tile_end = {head1_tile_end, head0_tile_end};

  // BOX REFERENCES AND RANGE FLAGS
  logic [1:0][1:0] refs;         // [port][box]
  logic [1:0]      in_range_i;
  logic [1:0]      in_range_j;
  logic [1:0][3:0] bank_hot_i;   // [port][bank]
  logic [1:0][3:0] bank_hot_j;   // [port][bank]

  assign refs = {head1_refs, head0_refs};
  assign in_range_i = {head1_in_range_i, head0_in_range_i};
  assign in_range_j = {head1_in_range_j, head0_in_range_j};
  assign bank_hot_i = {head1_bank_hot_i, head0_bank_hot_i};
  assign bank_hot_j = {head1_bank_hot_j, head0_bank_hot_j};

  // NEED PER BANK
  logic [1:0][3:0] need_one;   // [port][bank], at least one update
  logic [1:0][3:0] need_two;   // [port][bank], both updates

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        need_one[p][k] = (in_range_i[p] && bank_hot_i[p][k]) || (in_range_j[p] && bank_hot_j[p][k]);
        need_two[p][k] = in_range_i[p] && bank_hot_i[p][k] && in_range_j[p] && bank_hot_j[p][k];
      end
    end
  end

  // QUEUE SPACE
  // Space is the free count less the updates for the bank in the steering
  // register. Both are kept as thresholds (at least m), the entries in a
  // register of their own, so the space needs no subtractor.
  logic [3:0][4:1]             steer_at_least;   // [bank][updates], valid steering updates
  logic [3:0][QUEUE_DEPTH+4:0] free_at_least;    // [bank][slots]
  logic [3:0][4:1]             space_at_least;   // [bank][updates]

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m <= QUEUE_DEPTH + 4; m++) begin
        free_at_least[k][m] = (m <= QUEUE_DEPTH) && (queue_free_count[k] >= FREE_WIDTH'(m));
      end
      for (int n = 1; n <= 4; n++) begin
        space_at_least[k][n] = free_at_least[k][n];
        for (int c = 1; c <= 4; c++) begin
          if (steer_at_least[k][c] && !free_at_least[k][c + n]) begin
            space_at_least[k][n] = 1'b0;
          end
        end
      end
    end
  end

  // FIT
  logic [1:0] fit_alone;
  logic       fit_both;

  always_comb begin
    fit_alone = 2'b11;
    fit_both = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 2; p++) begin
        if ((need_one[p][k] && !space_at_least[k][1]) || (need_two[p][k] && !space_at_least[k][2])) begin
          fit_alone[p] = 1'b0;
        end
      end
      if ((need_one[0][k] || need_one[1][k]) && !space_at_least[k][1]) begin
        fit_both = 1'b0;
      end
      if ((need_two[0][k] || need_two[1][k] || (need_one[0][k] && need_one[1][k])) && !space_at_least[k][2]) begin
        fit_both = 1'b0;
      end
      if (((need_two[0][k] && need_one[1][k]) || (need_one[0][k] && need_two[1][k])) && !space_at_least[k][3]) begin
        fit_both = 1'b0;
      end
      if (need_two[0][k] && need_two[1][k] && !space_at_least[k][4]) begin
        fit_both = 1'b0;
      end
    end
  end

  // HOLD RULES
  logic [1:0] closed_hold;
  logic [1:0] open_hold;
  logic [1:0] admissible;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      closed_hold[p] = |(refs[p] & port_closed[p]);
      open_hold[p] = |(refs[p] & open_wait);
      held_alone[p] = head_valid[p] && |(refs[p] & port_closed[p] & ~port_closed[1 - p]);
      admissible[p] = head_valid[p] && !closed_hold[p] && !open_hold[p];
    end
  end

  // PRIORITY
  logic       priority_port;
  logic       priority_next;
  logic [1:0] alone;
  logic [1:0] go;

  assign alone = admissible & fit_alone;

  // Unless both go, the priority port goes when it fits alone, and the
  // other port only when the priority port cannot go.
  always_comb begin
    logic both;
    both = admissible[0] && admissible[1] && fit_both;
    for (int p = 0; p < 2; p++) begin
      go[p] = both || (alone[p] && ((priority_port == 1'(p)) || !alone[1 - p]));
    end
    priority_next = priority_port ^ (!both && alone[priority_port]);
  end

  assign pop0 = go[0];
  assign pop1 = go[1];
  assign admit = go;
  assign admit_refs = refs;
  assign admit_tile_end = head_tile_end;

  // STEERING REGISTER
  // Bus 2p carries slot i of port p and bus 2p+1 its slot j. Only the valid
  // bits and the bank thresholds depend on the admission result.
  logic [3:0]      range_drop;
  logic [3:0][4:1] steer_at_least_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      steer_at_least_next[k][1] = (go[0] && need_one[0][k]) || (go[1] && need_one[1][k]);
      steer_at_least_next[k][2] = (go[0] && need_two[0][k]) || (go[1] && need_two[1][k]) ||
                                  (go[0] && go[1] && need_one[0][k] && need_one[1][k]);
      steer_at_least_next[k][3] = go[0] && go[1] && ((need_two[0][k] && need_one[1][k]) || (need_one[0][k] && need_two[1][k]));
      steer_at_least_next[k][4] = go[0] && go[1] && need_two[0][k] && need_two[1][k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_port <= 1'b0;
      steer_valid <= '0;
      steer_at_least <= '0;
      steer_bank_count <= '0;
      range_drop <= '0;
    end else begin
      priority_port <= priority_next;
      steer_at_least <= steer_at_least_next;
      for (int k = 0; k < 4; k++)
        steer_bank_count[k] <= 3'(steer_at_least_next[k][1]) + 3'(steer_at_least_next[k][2]) + 3'(steer_at_least_next[k][3]) + 3'(steer_at_least_next[k][4]);
      for (int p = 0; p < 2; p++) begin
        steer_valid[2 * p] <= go[p] && in_range_i[p];
        steer_valid[2 * p + 1] <= go[p] && in_range_j[p];
        range_drop[2 * p] <= go[p] && !in_range_i[p];
        range_drop[2 * p + 1] <= go[p] && !in_range_j[p];
      end
    end
  end

  // The fields of a port's two buses load from its head whenever the head is
  // valid, admitted or not, behind one clock gate.
  for (genvar p = 0; p < 2; p++) begin : g_steer
    logic             steer_clock;
    logic [1:0][1:0]  bank_reg;    // [slot]
    logic [1:0]       box_reg;     // [slot]
    logic [1:0][5:0]  word_reg;    // [slot]
    logic [1:0][71:0] force_reg;   // [slot]

    fre_clock_gate u_steer_gate (
      .clk         (clk),
      .enable      (head_valid[p] | reset),
      .test_enable (test_enable),
      .gated_clock (steer_clock)
    );

    always_ff @(posedge steer_clock) begin
      if (reset) begin
        bank_reg <= '0;
        box_reg <= '0;
        word_reg <= '0;
        force_reg <= '0;
      end else begin
        bank_reg <= {head_slot_j[p][1:0], head_slot_i[p][1:0]};
        box_reg <= {head_slot_j[p][8], head_slot_i[p][8]};
        word_reg <= {head_slot_j[p][7:2], head_slot_i[p][7:2]};
        force_reg <= {head_force[p], head_force[p]};
      end
    end

    assign steer_bank[2 * p +: 2] = bank_reg;
    assign steer_box[2 * p +: 2] = box_reg;
    assign steer_word[2 * p +: 2] = word_reg;
    assign steer_force[2 * p +: 2] = force_reg;
  end

  assign steer_neg = 4'b1010;

  // RANGE ERRORS
  always_comb begin
    range_error_count = '0;
    for (int u = 0; u < 4; u++) begin
      range_error_count = range_error_count + 3'(range_drop[u]);
    end
  end

endmodule
