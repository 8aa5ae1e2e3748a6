// Two-entry skid buffer at one pair-result port.
module fre_input_stage (
  input  logic            clk,
  input  logic            reset,
  input  logic            config_loaded,
  input  logic            config_enable,
  input  logic            test_enable,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [8:0]      in_slot_i,
  input  logic [8:0]      in_slot_j,
  input  logic [23:0]     in_force_x,
  input  logic [23:0]     in_force_y,
  input  logic [23:0]     in_force_z,
  input  logic            in_tile_end,
  input  logic [1:0][8:0] config_box_size,  // [box]
  input  logic [1:0][8:0] box_size_next,    // [box], the size in force next cycle
  input  logic [1:0]      box_sampling,     // [box], the size follows the configuration copy
  output logic            head_valid,
  output logic [8:0]      head_slot_i,
  output logic [8:0]      head_slot_j,
  output logic [71:0]     head_force,       // {z, y, x}
  output logic            head_tile_end,
  output logic            head_in_range_i,
  output logic            head_in_range_j,
  output logic [3:0]      head_bank_hot_i,  // one-hot bank of slot i
  output logic [3:0]      head_bank_hot_j,  // one-hot bank of slot j
  output logic [1:0]      head_refs,        // [box], either slot in the box
  input  logic            pop,
  output logic            accept,           // one cycle after the handshake
  output logic            stall             // one cycle after a refused transfer
);

  // Both boxes are compared and the slot's box bit picks the result, so a
  // late slot from the port meets the size only in the last gate.
  function automatic logic below_size(logic [8:0] slot, logic [1:0][8:0] size);
    logic [1:0] below;
    for (int b = 0; b < 2; b++) begin
      below[b] = size[b][8] || (slot[7:0] < size[b][7:0]);
    end
    return below[slot[8]];
  endfunction

  // ENTRY STORAGE
  logic [1:0]        entry_valid;
  logic [1:0][8:0]   entry_slot_i;
  logic [1:0][8:0]   entry_slot_j;
  logic [1:0][71:0]  entry_force;
  logic [1:0]        entry_tile_end;
  logic [1:0][3:0]   entry_bank_hot_i;
  logic [1:0][3:0]   entry_bank_hot_j;
  logic [1:0][1:0]   entry_refs;
  logic [1:0]        entry_in_range_i;
  logic [1:0]        entry_in_range_j;
  logic              write_pointer;
  logic              read_pointer;
  logic              head_pointer;      // copy of read_pointer for the control fields

  logic              push;
  logic [1:0]        write_entry;
  logic [1:0]        entry_valid_next;

  assign push = in_valid && in_ready;

  // OCCUPANCY
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      write_entry[e] = push && (write_pointer == 1'(e));
      entry_valid_next[e] = write_entry[e] || (entry_valid[e] && !(pop && (read_pointer == 1'(e))));
    end
  end

  // Ready is a flop, so it only rises when an entry will be free and a
  // transfer in the next cycle is certain to find room.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_pointer <= 1'b0;
      in_ready <= 1'b0;
      accept <= 1'b0;
      stall <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      head_pointer <= head_pointer ^ pop;
      in_ready <= config_loaded && config_enable && !(&entry_valid_next);
      accept <= push;
      stall <= in_valid && !in_ready;
    end
  end

  // ENTRY DATA
  // Each entry has its own clock gate and loads only on a push into it.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic        entry_clock;
    logic [8:0]  slot_i_reg;
    logic [8:0]  slot_j_reg;
    logic [71:0] force_reg;
    logic        tile_end_reg;
    logic [3:0]  bank_hot_i_reg;
    logic [3:0]  bank_hot_j_reg;
    logic [1:0]  refs_reg;

    fre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[e] | reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    // Bank and box decodes are taken here, so admission starts from flops
    always_ff @(posedge entry_clock) begin
      if (reset) begin
        slot_i_reg <= '0;
        slot_j_reg <= '0;
        force_reg <= '0;
        tile_end_reg <= 1'b0;
        bank_hot_i_reg <= '0;
        bank_hot_j_reg <= '0;
        refs_reg <= '0;
      end else begin
        slot_i_reg <= in_slot_i;
        slot_j_reg <= in_slot_j;
        force_reg <= {in_force_z, in_force_y, in_force_x};
        tile_end_reg <= in_tile_end;
        bank_hot_i_reg <= 4'b0001 << in_slot_i[1:0];
        bank_hot_j_reg <= 4'b0001 << in_slot_j[1:0];
        refs_reg <= {in_slot_i[8] || in_slot_j[8], !in_slot_i[8] || !in_slot_j[8]};
      end
    end

    assign entry_slot_i[e] = slot_i_reg;
    assign entry_slot_j[e] = slot_j_reg;
    assign entry_force[e] = force_reg;
    assign entry_tile_end[e] = tile_end_reg;
    assign entry_bank_hot_i[e] = bank_hot_i_reg;
    assign entry_bank_hot_j[e] = bank_hot_j_reg;
    assign entry_refs[e] = refs_reg;
  end

  // RANGE FLAGS
  // A flag is its slot's check against the box size in force, worked out a
  // cycle ahead. A written entry is checked from the port against the next
  // size. A held entry keeps its flags while its box size is frozen and
  // follows the configuration copy while the box samples it, so a held pair
  // whose box goes idle is checked again against the new size.
  logic incoming_in_range_i;
  logic incoming_in_range_j;

  assign incoming_in_range_i = below_size(in_slot_i, box_size_next);
  assign incoming_in_range_j = below_size(in_slot_j, box_size_next);

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (reset) begin
        entry_in_range_i[e] <= 1'b0;
        entry_in_range_j[e] <= 1'b0;
      end else if (write_entry[e]) begin
        entry_in_range_i[e] <= incoming_in_range_i;
        entry_in_range_j[e] <= incoming_in_range_j;
      end else begin
        if (box_sampling[entry_slot_i[e][8]]) begin
          entry_in_range_i[e] <= below_size(entry_slot_i[e], config_box_size);
        end
        if (box_sampling[entry_slot_j[e][8]]) begin
          entry_in_range_j[e] <= below_size(entry_slot_j[e], config_box_size);
        end
      end
    end
  end

  // HEAD
  // The wide data fields hang on read_pointer and the admission fields on
  // head_pointer, so the data mux does not load the admission path.
  assign head_force = entry_force[read_pointer];
  assign head_slot_i = entry_slot_i[read_pointer];
  assign head_slot_j = entry_slot_j[read_pointer];

  assign head_valid = entry_valid[head_pointer];
  assign head_tile_end = entry_tile_end[head_pointer];
  assign head_in_range_i = entry_in_range_i[head_pointer];
  assign head_in_range_j = entry_in_range_j[head_pointer];
  assign head_bank_hot_i = entry_bank_hot_i[head_pointer];
  assign head_bank_hot_j = entry_bank_hot_j[head_pointer];
  assign head_refs = entry_refs[head_pointer];

endmodule
