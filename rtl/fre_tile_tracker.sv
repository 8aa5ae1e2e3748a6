// Box state, tile counting, in-flight counting and flush start for both boxes.
module fre_tile_tracker #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [1:0][15:0]      config_dest_id,     // [box]
  input  logic [1:0][8:0]       config_box_size,    // [box]
  input  logic [1:0][1:0][15:0] config_tile_count,  // [port][box]

  input  logic [1:0]            admit,              // [port]
  input  logic [1:0][1:0]       admit_refs,         // [port][box]
  input  logic [1:0]            admit_tile_end,     // [port]
  input  logic [1:0]            order_violation,    // [port]
  output logic [1:0][8:0]       box_size,           // [box], the size in force
  output logic [1:0][1:0]       port_closed,        // [port][box]
  output logic [1:0][1:0]       one_left,           // [port][box], next tile end closes
  output logic [1:0][1:0]       tile_refs,          // [port][box]
  output logic [1:0]            order_blocked,      // [port]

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
  // one cycle late while their box is idle, and freeze when it opens. The
  // opening pair is thus checked against exactly the values the box keeps,
  // and the admission path starts at flops instead of a mux on box state.
  logic [1:0][1:0][15:0]           tiles_left;        // [port][box]
  logic [1:0][1:0]                 tiles_two_left;    // [port][box]
  logic [1:0][15:0]                dest_id;
  logic [1:0][INFLIGHT_WIDTH-1:0]  inflight;

  logic [1:0]            opening;
  logic [1:0]            finishing;
  logic [1:0]            box_idle_next;
  logic [1:0][1:0]       tile_done;            // [port][box]

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      opening[b] = !box_open[b] && ((admit[0] && admit_refs[0][b]) || (admit[1] && admit_refs[1][b]));
      finishing[b] = flush_done && box_flushing[b] && (flush_box == 1'(b));
      box_idle_next[b] = finishing[b] || !(box_open[b] || opening[b]);
      for (int p = 0; p < 2; p++) begin
        tile_done[p][b] = admit[p] && admit_tile_end[p] && (tile_refs[p][b] || admit_refs[p][b]) && !port_closed[p][b];
      end
    end
  end

  // TILE COUNTING AND BOX LIFE
  always_ff @(posedge clk) begin
    if (reset) begin
      box_open <= '0;
      port_closed <= '0;
      tile_refs <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        box_open[b] <= !box_idle_next[b];
        for (int p = 0; p < 2; p++) begin
          if (finishing[b]) begin
            port_closed[p][b] <= 1'b0;
          end else if (opening[b] && (tiles_left[p][b] == 16'd0)) begin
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
      tiles_left <= '0;
      one_left <= '0;
      tiles_two_left <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (box_idle_next[b]) begin
          box_size[b] <= config_box_size[b];
          dest_id[b] <= config_dest_id[b];
        end
        for (int p = 0; p < 2; p++) begin
          if (box_idle_next[b]) begin
            tiles_left[p][b] <= config_tile_count[p][b];
            one_left[p][b] <= config_tile_count[p][b] == 16'd1;
            tiles_two_left[p][b] <= config_tile_count[p][b] == 16'd2;
          end else if (tile_done[p][b]) begin
            tiles_left[p][b] <= tiles_left[p][b] - 16'd1;
            one_left[p][b] <= tiles_two_left[p][b];
            tiles_two_left[p][b] <= tiles_left[p][b] == 16'd3;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      order_blocked <= '0;
    end else begin
      order_blocked <= order_blocked | order_violation;
    end
  end

  // STATUS
  assign box_closed_port0 = port_closed[0];
  assign box_closed_port1 = port_closed[1];
  assign order_error = |order_blocked;

endmodule
