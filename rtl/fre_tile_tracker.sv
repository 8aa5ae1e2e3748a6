// Box state, tile counting, in-flight counting and flush start for both boxes.
module fre_tile_tracker #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [1:0][15:0]      config_dest_id,     // [box]
  input  logic [1:0][8:0]       config_box_size,    // [box]
  input  logic [1:0][1:0][15:0] config_tile_count,  // [port][box]
  input  logic                  bundle_ack,         // rises at the edge that loads the configuration copy

  input  logic [1:0]            admit,              // [port]
  input  logic [1:0][1:0]       admit_refs,         // [port][box]
  input  logic [1:0]            admit_tile_end,     // [port]
  input  logic [1:0]            held_alone,         // [port], head held for a box only this port has closed
  output logic [1:0][8:0]       box_size_next,      // [box], the size in force next cycle
  output logic [1:0]            box_sampling,       // [box], the size follows the configuration copy
  output logic [1:0]            open_wait,          // [box], may not open this cycle
  output logic [1:0][1:0]       port_closed,        // [port][box]

  input  logic [3:0]            steer_valid,
  input  logic [3:0]            steer_box,
  input  logic [3:0]            commit_valid,       // [bank]
  input  logic [3:0]            commit_box,         // [bank]

  output logic                  flush_start,
  output logic                  flush_box,
  output logic [15:0]           flush_dest_id,
  input  logic                  flush_done,

  output logic [1:0]            box_open,
  output logic [1:0]            box_closed_port0,
  output logic [1:0]            box_closed_port1,
  output logic [1:0]            box_flushing,
  output logic                  order_error
);

  // Covers the steering register, every queue entry and four pipeline
  // stages per bank, with room to spare.
  localparam int INFLIGHT_WIDTH = $clog2(4 * QUEUE_DEPTH + 32);

  // BOX STATE
  // The size, destination and tile registers follow the configuration copy
  // while their box is idle and freeze once it is open. The skid buffers
  // check ranges a cycle ahead, against the size that the register will hold
  // in the next cycle.
  logic [1:0][8:0]                 box_size;
  logic [1:0][15:0]                dest_id;
  logic [1:0][1:0][15:0]           tiles_left;        // [port][box]
  logic [1:0][1:0]                 tile_refs;         // [port][box]
  logic [1:0][1:0]                 one_left;          // [port][box], next tile end closes
  logic [1:0][1:0]                 tile_pending;      // [port][box]
  logic [1:0][1:0]                 tiles_none_left;   // [port][box]
  logic [1:0][1:0]                 tiles_two_left;    // [port][box]
  logic [1:0][1:0]                 tiles_three_left;  // [port][box], from the count and the pending tile
  logic [1:0][INFLIGHT_WIDTH-1:0]  inflight;

  logic [1:0]            opening;
  logic [1:0]            finishing;
  logic [1:0]            sampling;
  logic [1:0][1:0]       tile_ending;          // [port][box], the head's tile end would count
  logic [1:0][1:0]       tile_done;            // [port][box]

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      opening[b] = !box_open[b] && ((admit[0] && admit_refs[0][b]) || (admit[1] && admit_refs[1][b]));
      finishing[b] = flush_done && box_flushing[b] && (flush_box == 1'(b));
      sampling[b] = !box_open[b] || finishing[b];
      box_size_next[b] = sampling[b] ? config_box_size[b] : box_size[b];
      for (int p = 0; p < 2; p++) begin
        tile_ending[p][b] = admit_tile_end[p] && (tile_refs[p][b] || admit_refs[p][b]) && !port_closed[p][b];
        tile_done[p][b] = admit[p] && tile_ending[p][b];
      end
    end
  end

  assign box_sampling = sampling;

  // OPENING WAIT
  // An opening pair was range checked a cycle ahead and its tile rules read
  // the tile registers, both from the configuration copy of the cycle before.
  // So no box opens in the cycle after the copy loads a bundle. The core side
  // of the bundle handshake raises its acknowledge at the edge that loads the
  // copy, so that cycle is the one in which the acknowledge has just risen.
  logic bundle_ack_seen;
  logic config_fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_ack_seen <= 1'b0;
    end else begin
      bundle_ack_seen <= bundle_ack;
    end
  end

  assign config_fresh = bundle_ack && !bundle_ack_seen;
  assign open_wait = {2{config_fresh}} & ~box_open;

  // TILE COUNTING AND BOX LIFE
  always_ff @(posedge clk) begin
    if (reset) begin
      box_open <= '0;
      port_closed <= '0;
      tile_refs <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        box_open[b] <= !finishing[b] && (box_open[b] || opening[b]);
        for (int p = 0; p < 2; p++) begin
          if (finishing[b]) begin
            port_closed[p][b] <= 1'b0;
          end else if (opening[b] && tiles_none_left[p][b]) begin
            port_closed[p][b] <= 1'b1;
          end else if (tile_done[p][b] && one_left[p][b]) begin
            port_closed[p][b] <= 1'b1;
          end
          if (finishing[b]) begin
            tile_refs[p][b] <= 1'b0;
          end else if (admit[p]) begin
            tile_refs[p][b] <= !admit_tile_end[p] && (tile_refs[p][b] || admit_refs[p][b]);
          end
        end
      end
    end
  end

  // SAMPLED VALUES
  always_ff @(posedge clk) begin
    if (reset) begin
      box_size <= '0;
      dest_id <= '0;
    end else begin
      box_size <= box_size_next;
      for (int b = 0; b < 2; b++) begin
        if (sampling[b]) begin
          dest_id[b] <= config_dest_id[b];
        end
      end
    end
  end

  // TILES LEFT
  // The count takes an admitted tile end one cycle late (tile_pending), so
  // the admission result reaches only the few flags that admission reads.
  // The flags always describe the count less the pending tile.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        tiles_three_left[p][b] = tile_pending[p][b] ? (tiles_left[p][b] == 16'd4) : (tiles_left[p][b] == 16'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tiles_left <= '0;
      tile_pending <= '0;
      tiles_none_left <= '0;
      one_left <= '0;
      tiles_two_left <= '0;
    end else begin
      tile_pending <= tile_done;
      for (int b = 0; b < 2; b++) begin
        for (int p = 0; p < 2; p++) begin
          if (sampling[b]) begin
            tiles_left[p][b] <= config_tile_count[p][b];
          end else begin
            tiles_left[p][b] <= tiles_left[p][b] - 16'(tile_pending[p][b]);
          end
          if (tile_done[p][b]) begin
            tiles_none_left[p][b] <= one_left[p][b];
            one_left[p][b] <= tiles_two_left[p][b];
            tiles_two_left[p][b] <= tiles_three_left[p][b];
          end else if (sampling[b]) begin
            tiles_none_left[p][b] <= config_tile_count[p][b] == 16'd0;
            one_left[p][b] <= config_tile_count[p][b] == 16'd1;
            tiles_two_left[p][b] <= config_tile_count[p][b] == 16'd2;
          end
        end
      end
    end
  end

  // IN-FLIGHT COUNT
  // Updates count from the cycle after they leave the steering register, and
  // the flush check adds the register's own contents to cover that gap.
  logic [1:0][2:0] steer_entries;
  logic [1:0][2:0] commit_entries;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      steer_entries[b] = '0;
      commit_entries[b] = '0;
      for (int u = 0; u < 4; u++) begin
        steer_entries[b] = steer_entries[b] + 3'(steer_valid[u] && (steer_box[u] == 1'(b)));
        commit_entries[b] = commit_entries[b] + 3'(commit_valid[u] && (commit_box[u] == 1'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        inflight[b] <= inflight[b] + INFLIGHT_WIDTH'(steer_entries[b]) - INFLIGHT_WIDTH'(commit_entries[b]);
      end
    end
  end

  // FLUSH START
  logic [1:0] flush_ready;
  logic       flush_pick;
  logic       flush_go;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      flush_ready[b] = box_open[b] && port_closed[0][b] && port_closed[1][b] && (inflight[b] == '0) && (steer_entries[b] == '0);
    end
    flush_go = !box_flushing[0] && !box_flushing[1] && (flush_ready[0] || flush_ready[1]);
    flush_pick = !flush_ready[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      box_flushing <= '0;
      flush_start <= 1'b0;
      flush_box <= 1'b0;
      flush_dest_id <= '0;
    end else begin
      flush_start <= flush_go;
      if (flush_go) begin
        box_flushing[flush_pick] <= 1'b1;
        flush_box <= flush_pick;
        flush_dest_id <= dest_id[flush_pick];
      end else if (flush_done) begin
        box_flushing[flush_box] <= 1'b0;
      end
    end
  end

  // ORDER ERROR
  // Each port's head waits for a box that the other port must still close,
  // so neither box can flush again until a core reset.
  logic order_error_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_error_reg <= 1'b0;
    end else if (&held_alone) begin
      order_error_reg <= 1'b1;
    end
  end

  // STATUS
  assign box_closed_port0 = port_closed[0];
  assign box_closed_port1 = port_closed[1];
  assign order_error = order_error_reg;

endmodule
