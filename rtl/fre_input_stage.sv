// Two-entry skid buffer at one pair-result port.
module fre_input_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_loaded,
  input  logic        config_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_slot_i,
  input  logic [8:0]  in_slot_j,
  input  logic [23:0] in_force_x,
  input  logic [23:0] in_force_y,
  input  logic [23:0] in_force_z,
  input  logic        in_tile_end,
  output logic        head_valid,
  output logic [8:0]  head_slot_i,
  output logic [8:0]  head_slot_j,
  output logic [71:0] head_force,   // {z, y, x}
  output logic        head_tile_end,
  input  logic        pop,
  output logic        accept,       // one cycle after the handshake
  output logic        stall         // one cycle after a refused transfer
);

  // ENTRY STORAGE
  logic        spare_valid;
  logic [8:0]  spare_slot_i;
  logic [8:0]  spare_slot_j;
  logic [71:0] spare_force;
  logic        spare_tile_end;

  logic        handshake;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign handshake = in_valid && in_ready;

  // OCCUPANCY
  always_comb begin
    if (head_valid) begin
      head_valid_next = spare_valid || !pop || handshake;
    end else begin
      head_valid_next = handshake;
    end
    if (spare_valid) begin
      spare_valid_next = !pop;
    end else begin
      spare_valid_next = head_valid && !pop && handshake;
    end
  end

  // Ready is a flop, so it only rises when the spare entry will be empty and
  // a transfer in the next cycle is certain to find room.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
      accept <= 1'b0;
      stall <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= config_loaded && config_enable && !spare_valid_next;
      accept <= handshake;
      stall <= in_valid && !in_ready;
    end
  end

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (reset) begin
      head_slot_i <= '0;
      head_slot_j <= '0;
      head_force <= '0;
      head_tile_end <= 1'b0;
    end else if (pop || !head_valid) begin
      if (spare_valid) begin
        head_slot_i <= spare_slot_i;
        head_slot_j <= spare_slot_j;
        head_force <= spare_force;
        head_tile_end <= spare_tile_end;
      end else begin
        head_slot_i <= in_slot_i;
        head_slot_j <= in_slot_j;
        head_force <= {in_force_z, in_force_y, in_force_x};
        head_tile_end <= in_tile_end;
      end
    end
  end

  // SPARE ENTRY
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_slot_i <= '0;
      spare_slot_j <= '0;
      spare_force <= '0;
      spare_tile_end <= 1'b0;
    end else if (!spare_valid) begin
      spare_slot_i <= in_slot_i;
      spare_slot_j <= in_slot_j;
      spare_force <= {in_force_z, in_force_y, in_force_x};
      spare_tile_end <= in_tile_end;
    end
  end

endmodule
