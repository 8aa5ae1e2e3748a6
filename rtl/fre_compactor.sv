// Flush engine that reads the touched atoms of the flushing box and sends them two per flit.
module fre_compactor #(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  flush_start,
  input  logic                  flush_box,
  input  logic [15:0]           flush_dest_id,
  output logic                  flush_done,

  input  logic [3:0][127:0]     bank_touch,
  output logic [3:0]            bank_flush_request,
  output logic [3:0][5:0]       bank_flush_word,
  output logic                  bank_flush_box,
  input  logic [3:0][95:0]      bank_rd_data,
  input  logic [3:0]            bank_rd_flush_valid,
  input  logic [3:0][5:0]       bank_rd_flush_word,

  output logic                  pkt_valid,
  input  logic                  pkt_ready,
  output logic [255:0]          pkt_data,
  output logic                  flit_sent
);

  localparam int STORE_DEPTH   = FIFO_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(FIFO_DEPTH + 1);
  localparam int PENDING_WIDTH = $clog2(2 * FIFO_DEPTH + 1);
  localparam int ATOM_WIDTH    = 104;  // {index, z, y, x}
  localparam int FLIT_WIDTH    = 228;  // pkt_data without the zero field

  // SLOT PARITY
  logic       parity_reg;
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (reset)
      parity_reg <= 1'b0;
    else
      parity_reg <= !parity_reg;
  end

  assign slot = {parity_reg, parity_reg, !parity_reg, !parity_reg};

  // FLUSH STATE
  logic        requesting_reg;
  logic        box_reg;
  logic [15:0] dest_id_reg;
  logic        last_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      requesting_reg <= 1'b0;
      box_reg <= 1'b0;
      dest_id_reg <= '0;
    end else if (flush_start) begin
      requesting_reg <= 1'b1;
      box_reg <= flush_box;
      dest_id_reg <= flush_dest_id;
    end else if (last_issue) begin
      requesting_reg <= 1'b0;
    end
  end

  // TOUCH SCAN
  // The scan result is a cycle old, which is still exact in a bank's own slot
  // because the bank clears the bit at issue and requests only every other cycle.
  logic             scan_box;
  logic [3:0][63:0] scan_bits;
  logic [3:0]       scan_any_next;
  logic [3:0]       scan_multi_next;
  logic [3:0][5:0]  scan_word_next;
  logic [3:0]       scan_any_reg;
  logic [3:0]       scan_multi_reg;
  logic [3:0][5:0]  scan_word_reg;

  assign scan_box = flush_start ? flush_box : box_reg;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scan_bits[k] = scan_box ? bank_touch[k][127:64] : bank_touch[k][63:0];
      scan_any_next[k] = |scan_bits[k];
      scan_multi_next[k] = |(scan_bits[k] & (scan_bits[k] - 64'd1));
      scan_word_next[k] = '0;
      for (int w = 63; w >= 0; w--) begin
        if (scan_bits[k][w])
          scan_word_next[k] = 6'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_any_reg <= '0;
      scan_multi_reg <= '0;
      scan_word_reg <= '0;
    end else begin
      scan_any_reg <= scan_any_next;
      scan_multi_reg <= scan_multi_next;
      scan_word_reg <= scan_word_next;
    end
  end

  // FLUSH REQUESTS
  logic [3:0]               requested_reg;
  logic [3:0]               remaining;
  logic [3:0]               left_after;
  logic                     credit_ok;
  logic [1:0]               request_count;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic [PENDING_WIDTH-1:0] pending_reg;
  logic [PENDING_WIDTH:0]   reserved_flits;

  // A request cycle is always charged two atoms, which also covers the empty
  // last flit of an untouched box.
  assign reserved_flits = ({1'b0, pending_reg} + (PENDING_WIDTH + 1)'(3)) >> 1;
  assign credit_ok = ((PENDING_WIDTH + 1)'(fifo_count) + reserved_flits) <= (PENDING_WIDTH + 1)'(FIFO_DEPTH);

  always_comb begin
    request_count = '0;
    for (int k = 0; k < 4; k++) begin
      bank_flush_request[k] = requesting_reg && slot[k] && scan_any_reg[k] && credit_ok;
      bank_flush_word[k] = scan_word_reg[k];
      remaining[k] = requested_reg[k] ? scan_multi_reg[k] : scan_any_reg[k];
      left_after[k] = bank_flush_request[k] ? scan_multi_reg[k] : remaining[k];
      request_count = request_count + {1'b0, bank_flush_request[k]};
    end
  end

  assign bank_flush_box = box_reg;
  assign last_issue = requesting_reg && credit_ok && !(|left_after);

  always_ff @(posedge clk) begin
    if (reset)
      requested_reg <= '0;
    else
      requested_reg <= bank_flush_request;
  end

  // READS IN FLIGHT
  // The last flag rides on the arrival that empties the bank pipelines, so it
  // does not depend on the bank latency.
  logic [2:0]               arrive_count;
  logic [PENDING_WIDTH-1:0] inflight_reg;
  logic [PENDING_WIDTH-1:0] inflight_next;
  logic                     last_pending_reg;
  logic                     last_known;
  logic                     mark_last;

  always_comb begin
    arrive_count = '0;
    for (int k = 0; k < 4; k++) begin
      arrive_count = arrive_count + {2'b0, bank_rd_flush_valid[k]};
    end
  end

  assign inflight_next = inflight_reg + PENDING_WIDTH'(request_count) - PENDING_WIDTH'(arrive_count);
  assign last_known = last_pending_reg || last_issue;
  assign mark_last = last_known && (inflight_next == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_reg <= '0;
      last_pending_reg <= 1'b0;
    end else begin
      inflight_reg <= inflight_next;
      last_pending_reg <= last_known && !mark_last;
    end
  end

  // ARRIVAL REGISTERS
  // Banks 0 and 2 share lane 0 and banks 1 and 3 share lane 1, since a pair of
  // banks reads in alternate cycles.
  logic [1:0]                 lane_valid_next;
  logic [1:0][ATOM_WIDTH-1:0] lane_atom_next;
  logic [1:0]                 lane_valid_reg;
  logic                       lane_last_reg;
  logic [1:0][ATOM_WIDTH-1:0] lane_atom_reg;
  logic [1:0]                 lane_clock;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_valid_next[lane] = bank_rd_flush_valid[lane] || bank_rd_flush_valid[lane + 2];
      lane_atom_next[lane][95:0] = ({96{bank_rd_flush_valid[lane]}} & bank_rd_data[lane])
                                 | ({96{bank_rd_flush_valid[lane + 2]}} & bank_rd_data[lane + 2]);
      if (bank_rd_flush_valid[lane + 2])
        lane_atom_next[lane][103:96] = {bank_rd_flush_word[lane + 2], 2'(lane + 2)};
      else
        lane_atom_next[lane][103:96] = {bank_rd_flush_word[lane], 2'(lane)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_reg <= '0;
      lane_last_reg <= 1'b0;
    end else begin
      lane_valid_reg <= lane_valid_next;
      lane_last_reg <= mark_last;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fre_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_valid_next[lane] | reset),
      .test_enable (test_enable),
      .gated_clock (lane_clock[lane])
    );

    logic [ATOM_WIDTH-1:0] atom_reg;

    always_ff @(posedge lane_clock[lane]) begin
      if (reset)
        atom_reg <= '0;
      else
        atom_reg <= lane_atom_next[lane];
    end

    assign lane_atom_reg[lane] = atom_reg;
  end

  // PACKING
  // Atoms pair up in arrival order with one atom held over. A last arrival
  // that meets a held atom and two new ones leaves a final flit for the next cycle.
  logic                  hold_valid_reg;
  logic [ATOM_WIDTH-1:0] hold_atom_reg;
  logic                  final_reg;
  logic                  hold_clock;
  logic [1:0]            atom_total;
  logic [ATOM_WIDTH-1:0] first_atom;
  logic [ATOM_WIDTH-1:0] second_atom;
  logic [ATOM_WIDTH-1:0] hold_atom_next;
  logic                  hold_valid_next;
  logic                  hold_load;
  logic                  final_next;
  logic                  flit_write;
  logic                  flit_last;
  logic                  first_valid;
  logic                  second_valid;
  logic [1:0]            flit_atoms;
  logic [FLIT_WIDTH-1:0] flit;

  assign atom_total = {1'b0, hold_valid_reg} + {1'b0, lane_valid_reg[0]} + {1'b0, lane_valid_reg[1]};

  always_comb begin
    if (hold_valid_reg)
      first_atom = hold_atom_reg;
    else if (lane_valid_reg[0])
      first_atom = lane_atom_reg[0];
    else
      first_atom = lane_atom_reg[1];

    if (hold_valid_reg && lane_valid_reg[0])
      second_atom = lane_atom_reg[0];
    else
      second_atom = lane_atom_reg[1];

    if (lane_valid_reg[0] && !lane_valid_reg[1])
      hold_atom_next = lane_atom_reg[0];
    else
      hold_atom_next = lane_atom_reg[1];
  end

  always_comb begin
    flit_write = 1'b0;
    flit_last = 1'b0;
    first_valid = 1'b0;
    second_valid = 1'b0;
    hold_load = 1'b0;
    hold_valid_next = hold_valid_reg;
    final_next = 1'b0;

    if (final_reg) begin
      flit_write = 1'b1;
      flit_last = 1'b1;
      first_valid = 1'b1;
      hold_valid_next = 1'b0;
    end else if (atom_total == 2'd3) begin
      flit_write = 1'b1;
      first_valid = 1'b1;
      second_valid = 1'b1;
      hold_load = 1'b1;
      hold_valid_next = 1'b1;
      final_next = lane_last_reg;
    end else if (atom_total == 2'd2) begin
      flit_write = 1'b1;
      flit_last = lane_last_reg;
      first_valid = 1'b1;
      second_valid = 1'b1;
      hold_valid_next = 1'b0;
    end else if (atom_total == 2'd1) begin
      if (lane_last_reg) begin
        flit_write = 1'b1;
        flit_last = 1'b1;
        first_valid = 1'b1;
        hold_valid_next = 1'b0;
      end else begin
        hold_load = !hold_valid_reg;
        hold_valid_next = 1'b1;
      end
    end else if (lane_last_reg) begin
      flit_write = 1'b1;
      flit_last = 1'b1;
    end
  end

  assign flit_atoms = {1'b0, first_valid} + {1'b0, second_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_reg <= 1'b0;
      final_reg <= 1'b0;
    end else begin
      hold_valid_reg <= hold_valid_next;
      final_reg <= final_next;
    end
  end

  fre_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load | reset),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset)
      hold_atom_reg <= '0;
    else
      hold_atom_reg <= hold_atom_next;
  end

  // FLIT FIELDS
  logic [ATOM_WIDTH-1:0] flit_atom0;
  logic [ATOM_WIDTH-1:0] flit_atom1;

  assign flit_atom0 = first_valid ? first_atom : '0;
  assign flit_atom1 = second_valid ? second_atom : '0;
  assign flit = {dest_id_reg, box_reg, flit_last, second_valid, first_valid,
                 flit_atom1[103:96], flit_atom0[103:96], flit_atom1[95:0], flit_atom0[95:0]};

  // ATOM ACCOUNTING
  always_ff @(posedge clk) begin
    if (reset)
      pending_reg <= '0;
    else
      pending_reg <= pending_reg + PENDING_WIDTH'(request_count) - PENDING_WIDTH'(flit_atoms);
  end

  // OUTPUT FIFO
  // The output register is the first of the FIFO_DEPTH entries. A flit goes
  // straight into it when the store is empty and the register is free. Its
  // data select uses the store count alone to keep pkt_ready off that path.
  logic [STORE_DEPTH-1:0][FLIT_WIDTH-1:0] store_reg;
  logic [STORE_DEPTH-1:0]                 store_clock;
  logic [POINTER_WIDTH-1:0]               write_pointer_reg;
  logic [POINTER_WIDTH-1:0]               read_pointer_reg;
  logic [COUNT_WIDTH-1:0]                 store_count_reg;
  logic                                   store_empty;
  logic                                   out_free;
  logic                                   store_pop;
  logic                                   store_push;
  logic                                   bypass;
  logic                                   out_load;
  logic                                   out_clock;
  logic                                   pkt_valid_reg;
  logic [FLIT_WIDTH-1:0]                  pkt_flit_reg;

  assign store_empty = store_count_reg == '0;
  assign out_free = !pkt_valid_reg || pkt_ready;
  assign store_pop = out_free && !store_empty;
  assign bypass = out_free && store_empty && flit_write;
  assign store_push = flit_write && !bypass;
  assign out_load = store_pop || bypass;
  assign fifo_count = store_count_reg + COUNT_WIDTH'(pkt_valid_reg);

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    fre_clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((store_push && (write_pointer_reg == POINTER_WIDTH'(e))) | reset),
      .test_enable (test_enable),
      .gated_clock (store_clock[e])
    );

    logic [FLIT_WIDTH-1:0] entry_reg;

    always_ff @(posedge store_clock[e]) begin
      if (reset)
        entry_reg <= '0;
      else
        entry_reg <= flit;
    end

    assign store_reg[e] = entry_reg;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_reg <= '0;
      read_pointer_reg <= '0;
      store_count_reg <= '0;
      pkt_valid_reg <= 1'b0;
    end else begin
      if (store_push) begin
        if (write_pointer_reg == POINTER_WIDTH'(STORE_DEPTH - 1))
          write_pointer_reg <= '0;
        else
          write_pointer_reg <= write_pointer_reg + 1'b1;
      end
      if (store_pop) begin
        if (read_pointer_reg == POINTER_WIDTH'(STORE_DEPTH - 1))
          read_pointer_reg <= '0;
        else
          read_pointer_reg <= read_pointer_reg + 1'b1;
      end
      store_count_reg <= store_count_reg + COUNT_WIDTH'(store_push) - COUNT_WIDTH'(store_pop);
      if (out_free)
        pkt_valid_reg <= !store_empty || flit_write;
    end
  end

  fre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | reset),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  // Pointer values past the last entry never occur; the loop gives them zero, not an unknown.
  logic [FLIT_WIDTH-1:0] store_head;

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++)
      if (read_pointer_reg == POINTER_WIDTH'(e))
        store_head = store_reg[e];
  end

  always_ff @(posedge out_clock) begin
    if (reset)
      pkt_flit_reg <= '0;
    else if (!store_empty)
      pkt_flit_reg <= store_head;
    else
      pkt_flit_reg <= flit;
  end

  assign pkt_valid = pkt_valid_reg;
  assign pkt_data = {pkt_flit_reg[227:212], 28'd0, pkt_flit_reg[211:0]};

  // EVENTS
  logic flush_done_reg;
  logic flit_sent_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_done_reg <= 1'b0;
      flit_sent_reg <= 1'b0;
    end else begin
      flush_done_reg <= flit_write && flit_last;
      flit_sent_reg <= pkt_valid_reg && pkt_ready;
    end
  end

  assign flush_done = flush_done_reg;
  assign flit_sent = flit_sent_reg;

endmodule
