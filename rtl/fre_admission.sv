// Pair splitter, whole-pair admission and steering register for both ports.
module fre_admission #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                                        clk,
  input  logic                                        reset,

  input  logic                                        head0_valid,
  input  logic [8:0]                                  head0_slot_i,
  input  logic [8:0]                                  head0_slot_j,
  input  logic [71:0]                                 head0_force,
  input  logic                                        head0_tile_end,
  output logic                                        pop0,
  input  logic                                        head1_valid,
  input  logic [8:0]                                  head1_slot_i,
  input  logic [8:0]                                  head1_slot_j,
  input  logic [71:0]                                 head1_force,
  input  logic                                        head1_tile_end,
  output logic                                        pop1,

  input  logic [3:0][$clog2(QUEUE_DEPTH + 1) - 1:0]   queue_free_count,

  input  logic [1:0][8:0]                             box_size,       // [box], the size in force
  input  logic [1:0][1:0]                             port_closed,    // [port][box]
  input  logic [1:0][1:0]                             one_left,       // [port][box], next tile end closes
  input  logic [1:0][1:0]                             tile_refs,      // [port][box]
  input  logic [1:0]                                  order_blocked,  // [port]
  output logic [1:0]                                  admit,          // [port]
  output logic [1:0][1:0]                             admit_refs,     // [port][box]
  output logic [1:0]                                  admit_tile_end, // [port]
  output logic [1:0]                                  order_violation, // [port]

  output logic [3:0]                                  steer_valid,
  output logic [3:0][1:0]                             steer_bank,
  output logic [3:0]                                  steer_box,
  output logic [3:0][5:0]                             steer_word,
  output logic [3:0][71:0]                            steer_force,
  output logic [3:0]                                  steer_neg,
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

  // BOX REFERENCES AND RANGE CHECK
  logic [1:0][1:0] refs;       // [port][box]
  logic [1:0][1:0] below_i;    // [port][box]
  logic [1:0][1:0] below_j;    // [port][box]
  logic [1:0]      in_range_i;
  logic [1:0]      in_range_j;

  // Both boxes are compared in parallel and the slot's box bit picks the
  // result, which keeps the size mux off the admission path.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        refs[p][b] = (head_slot_i[p][8] == 1'(b)) || (head_slot_j[p][8] == 1'(b));
        below_i[p][b] = box_size[b][8] || (head_slot_i[p][7:0] < box_size[b][7:0]);
        below_j[p][b] = box_size[b][8] || (head_slot_j[p][7:0] < box_size[b][7:0]);
      end
      in_range_i[p] = below_i[p][head_slot_i[p][8]];
      in_range_j[p] = below_j[p][head_slot_j[p][8]];
    end
  end

  // QUEUE SPACE
  // Space is free count less the steering entries for the bank. It is kept
  // as a thermometer (space_at_least) built from free count thresholds and
  // the entry count, in parallel rather than through a subtractor.
  logic [3:0][3:0]             steer_hit;        // [bus][bank], one-hot bank of each bus
  logic [3:0][4:0]             entries_at_least; // [bank][entries]
  logic [3:0][QUEUE_DEPTH+4:0] free_at_least;    // [bank][slots]
  logic [3:0][4:1]             space_at_least;   // [bank][updates]

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [3:0] hits;
      for (int u = 0; u < 4; u++) begin
        hits[u] = steer_valid[u] && steer_hit[u][k];
      end
      entries_at_least[k][0] = 1'b1;
      entries_at_least[k][1] = |hits;
      entries_at_least[k][2] = (hits[0] && (hits[1] || hits[2] || hits[3])) || (hits[1] && (hits[2] || hits[3])) || (hits[2] && hits[3]);
      entries_at_least[k][3] = (hits[0] && hits[1] && (hits[2] || hits[3])) || (hits[2] && hits[3] && (hits[0] || hits[1]));
      entries_at_least[k][4] = &hits;
      for (int m = 0; m <= QUEUE_DEPTH + 4; m++) begin
        free_at_least[k][m] = (m <= QUEUE_DEPTH) && (queue_free_count[k] >= FREE_WIDTH'(m));
      end
      for (int n = 1; n <= 4; n++) begin
        space_at_least[k][n] = 1'b1;
        for (int c = 0; c <= 4; c++) begin
          if (entries_at_least[k][c] && !free_at_least[k][c + n]) begin
            space_at_least[k][n] = 1'b0;
          end
        end
      end
    end
  end

  // NEED PER BANK
  logic [1:0][3:0] need_one;   // [port][bank], at least one update
  logic [1:0][3:0] need_two;   // [port][bank], both updates

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 4; k++) begin
        need_one[p][k] = (in_range_i[p] && (head_slot_i[p][1:0] == 2'(k))) || (in_range_j[p] && (head_slot_j[p][1:0] == 2'(k)));
        need_two[p][k] = in_range_i[p] && (head_slot_i[p][1:0] == 2'(k)) && in_range_j[p] && (head_slot_j[p][1:0] == 2'(k));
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
  logic [1:0]      closed_hold;
  logic [1:0][1:0] closes;          // [port][box], a tile end that would close the box
  logic [1:0]      breaks_order;
  logic            port0_eligible;
  logic [1:0]      port0_closed_after;
  logic [1:0]      admissible;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      closed_hold[p] = |(refs[p] & port_closed[p]);
      for (int b = 0; b < 2; b++) begin
        closes[p][b] = head_tile_end[p] && (tile_refs[p][b] || refs[p][b]) && one_left[p][b] && !port_closed[p][b];
      end
    end

    breaks_order[0] = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (closes[0][b] && !closes[0][1 - b] && !port_closed[0][1 - b] && port_closed[1][1 - b] && !port_closed[1][b]) begin
        breaks_order[0] = 1'b1;
      end
    end

    // Port 1 is checked against port 0 as if port 0's pair went first, so
    // when both heads close different boxes in one cycle port 1 offends.
    port0_eligible = head_valid[0] && !closed_hold[0] && !order_blocked[0] && !breaks_order[0];
    for (int b = 0; b < 2; b++) begin
      port0_closed_after[b] = port_closed[0][b] || (port0_eligible && closes[0][b]);
    end
    breaks_order[1] = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (closes[1][b] && !closes[1][1 - b] && !port_closed[1][1 - b] && port0_closed_after[1 - b] && !port0_closed_after[b]) begin
        breaks_order[1] = 1'b1;
      end
    end

    for (int p = 0; p < 2; p++) begin
      order_violation[p] = head_valid[p] && !closed_hold[p] && !order_blocked[p] && breaks_order[p];
      admissible[p] = head_valid[p] && !closed_hold[p] && !order_blocked[p] && !breaks_order[p];
    end
  end

  // PRIORITY
  logic       priority_port;
  logic       priority_next;
  logic [1:0] alone;
  logic [1:0] go;

  assign alone = admissible & fit_alone;

  always_comb begin
    go = 2'b00;
    priority_next = priority_port;
    if (admissible[0] && admissible[1] && fit_both) begin
      go = 2'b11;
    end else if (alone[priority_port]) begin
      go[priority_port] = 1'b1;
      priority_next = !priority_port;
    end else if (alone[!priority_port]) begin
      go[!priority_port] = 1'b1;
    end
  end

  assign pop0 = go[0];
  assign pop1 = go[1];
  assign admit = go;
  assign admit_refs = refs;
  assign admit_tile_end = head_tile_end;

  // STEERING REGISTER
  // Bus 2p carries slot i of port p and bus 2p+1 its slot j. Only the valid
  // bits depend on the admission result, the fields follow the heads.
  logic [3:0] range_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_port <= 1'b0;
      steer_valid <= '0;
      steer_bank <= '0;
      steer_hit <= '0;
      steer_box <= '0;
      steer_word <= '0;
      steer_force <= '0;
      range_drop <= '0;
    end else begin
      priority_port <= priority_next;
      for (int p = 0; p < 2; p++) begin
        steer_valid[2 * p] <= go[p] && in_range_i[p];
        steer_valid[2 * p + 1] <= go[p] && in_range_j[p];
        steer_bank[2 * p] <= head_slot_i[p][1:0];
        steer_bank[2 * p + 1] <= head_slot_j[p][1:0];
        steer_hit[2 * p] <= 4'b0001 << head_slot_i[p][1:0];
        steer_hit[2 * p + 1] <= 4'b0001 << head_slot_j[p][1:0];
        steer_box[2 * p] <= head_slot_i[p][8];
        steer_box[2 * p + 1] <= head_slot_j[p][8];
        steer_word[2 * p] <= head_slot_i[p][7:2];
        steer_word[2 * p + 1] <= head_slot_j[p][7:2];
        steer_force[2 * p] <= head_force[p];
        steer_force[2 * p + 1] <= head_force[p];
        range_drop[2 * p] <= go[p] && !in_range_i[p];
        range_drop[2 * p + 1] <= go[p] && !in_range_j[p];
      end
    end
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
