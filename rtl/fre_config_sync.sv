// Core-side ends of the configuration bundle, counter-read and status crossings.
module fre_config_sync (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic                  bundle_req,        // configuration clock
  input  logic [114:0]          bundle_data,       // configuration clock, held while bundle_req is high
  output logic                  bundle_ack,

  input  logic                  counter_req,       // configuration clock
  input  logic [2:0]            counter_index,     // configuration clock, held while counter_req is high
  output logic                  counter_ack,
  output logic [31:0]           counter_snapshot,
  input  logic [4:0][31:0]      counter_value,

  input  logic [1:0]            box_open,
  input  logic [1:0]            box_closed_port0,
  input  logic [1:0]            box_closed_port1,
  input  logic [1:0]            box_flushing,
  input  logic                  order_error,
  output logic                  core_reset_status,
  output logic [9:0]            core_status,       // STATUS bits 11:4 and 1:0

  output logic                  config_loaded,
  output logic                  config_enable,
  output logic [1:0][15:0]      config_dest_id,    // [box]
  output logic [1:0][8:0]       config_box_size,   // [box]
  output logic [1:0][1:0][15:0] config_tile_count  // [port][box]
);

  // BUNDLE CAPTURE
  logic         bundle_req_sync;
  logic         bundle_ack_reg;
  logic         capture;
  logic         config_loaded_reg;
  logic [114:0] config_reg;
  logic         config_clock;

  fre_sync u_bundle_req_sync (
    .clk      (clk),
    .data_in  (bundle_req),
    .data_out (bundle_req_sync)
  );

  assign capture = bundle_req_sync && !bundle_ack_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_ack_reg <= 1'b0;
      config_loaded_reg <= 1'b0;
    end else begin
      bundle_ack_reg <= bundle_req_sync;
      if (capture)
        config_loaded_reg <= 1'b1;
    end
  end

  fre_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (test_enable),
    .gated_clock (config_clock)
  );

  // The reset value is the register defaults, although nothing reads it before config_loaded
  always_ff @(posedge config_clock) begin
    if (reset)
      config_reg <= {{4{16'd1}}, {2{9'd256}}, {2{16'd0}}, 1'b1};
    else
      config_reg <= bundle_data;
  end

  assign bundle_ack = bundle_ack_reg;
  assign config_loaded = config_loaded_reg;
  assign config_enable = config_reg[0];
  assign config_dest_id[0] = config_reg[16:1];
  assign config_dest_id[1] = config_reg[32:17];
  assign config_box_size[0] = config_reg[41:33];
  assign config_box_size[1] = config_reg[50:42];
  assign config_tile_count[0][0] = config_reg[66:51];
  assign config_tile_count[0][1] = config_reg[82:67];
  assign config_tile_count[1][0] = config_reg[98:83];
  assign config_tile_count[1][1] = config_reg[114:99];

  // COUNTER SNAPSHOT
  logic        counter_req_sync;
  logic        counter_ack_reg;
  logic        snapshot_load;
  logic [31:0] snapshot_next;
  logic [31:0] snapshot_reg;
  logic        snapshot_clock;

  fre_sync u_counter_req_sync (
    .clk      (clk),
    .data_in  (counter_req),
    .data_out (counter_req_sync)
  );

  assign snapshot_load = counter_req_sync && !counter_ack_reg && !reset;

  always_ff @(posedge clk) begin
    if (reset)
      counter_ack_reg <= 1'b0;
    else
      counter_ack_reg <= counter_req_sync;
  end

  always_comb begin
    snapshot_next = '0;
    for (int n = 0; n < 5; n++) begin
      if (counter_index == 3'(n))
        snapshot_next = counter_value[n];
    end
  end

  // The snapshot loads only on a request and has no reset, so a core reset
  // never changes it while the configuration side may be sampling it.
  fre_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_reg <= snapshot_next;
  end

  assign counter_ack = counter_ack_reg;
  assign counter_snapshot = snapshot_reg;

  // STATUS SOURCES
  logic       core_reset_status_reg;
  logic [9:0] core_status_reg;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_status_reg <= 1'b1;
      core_status_reg <= 10'd1;
    end else begin
      core_reset_status_reg <= 1'b0;
      core_status_reg <= {box_flushing[1], box_closed_port1[1], box_closed_port0[1], box_open[1],
                          box_flushing[0], box_closed_port1[0], box_closed_port0[0], box_open[0],
                          order_error, !config_loaded_reg};
    end
  end

  assign core_reset_status = core_reset_status_reg;
  assign core_status = core_status_reg;

endmodule
