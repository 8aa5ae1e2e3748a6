// Force reduction engine top level.
module fre #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         pr0_valid,
  output logic         pr0_ready,
  input  logic [8:0]   pr0_slot_i,
  input  logic [8:0]   pr0_slot_j,
  input  logic [23:0]  pr0_force_x,
  input  logic [23:0]  pr0_force_y,
  input  logic [23:0]  pr0_force_z,
  input  logic         pr0_tile_end,

  input  logic         pr1_valid,
  output logic         pr1_ready,
  input  logic [8:0]   pr1_slot_i,
  input  logic [8:0]   pr1_slot_j,
  input  logic [23:0]  pr1_force_x,
  input  logic [23:0]  pr1_force_y,
  input  logic [23:0]  pr1_force_z,
  input  logic         pr1_tile_end,

  output logic         pkt_valid,
  input  logic         pkt_ready,
  output logic [255:0] pkt_data,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FREE_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // RESETS
  logic core_reset;
  logic cfg_reset;

  fre_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  fre_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset_out  (cfg_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // CONFIGURATION COPY
  logic                  config_loaded;
  logic                  config_enable;
  logic [1:0][15:0]      config_dest_id;
  logic [1:0][8:0]       config_box_size;
  logic [1:0][1:0][15:0] config_tile_count;

  // BOX STATE FOR THE FRONT END
  logic [1:0][8:0] box_size_next;
  logic [1:0]      box_sampling;
  logic [1:0]      open_wait;
  logic            bundle_ack;

  // INPUT STAGES
  logic        head0_valid;
  logic [8:0]  head0_slot_i;
  logic [8:0]  head0_slot_j;
  logic [71:0] head0_force;
  logic        head0_tile_end;
  logic        head0_in_range_i;
  logic        head0_in_range_j;
  logic [3:0]  head0_bank_hot_i;
  logic [3:0]  head0_bank_hot_j;
  logic [1:0]  head0_refs;
  logic        pop0;
  logic        pr0_accept;
  logic        pr0_stall;
  logic        head1_valid;
  logic [8:0]  head1_slot_i;
  logic [8:0]  head1_slot_j;
  logic [71:0] head1_force;
  logic        head1_tile_end;
  logic        head1_in_range_i;
  logic        head1_in_range_j;
  logic [3:0]  head1_bank_hot_i;
  logic [3:0]  head1_bank_hot_j;
  logic [1:0]  head1_refs;
  logic        pop1;
  logic        pr1_accept;
  logic        pr1_stall;

  fre_input_stage u_input0 (
    .clk             (clk),
    .reset           (core_reset),
    .config_loaded   (config_loaded),
    .config_enable   (config_enable),
    .test_enable     (scan_en),
    .in_valid        (pr0_valid),
    .in_ready        (pr0_ready),
    .in_slot_i       (pr0_slot_i),
    .in_slot_j       (pr0_slot_j),
    .in_force_x      (pr0_force_x),
    .in_force_y      (pr0_force_y),
    .in_force_z      (pr0_force_z),
    .in_tile_end     (pr0_tile_end),
    .config_box_size (config_box_size),
    .box_size_next   (box_size_next),
    .box_sampling    (box_sampling),
    .head_valid      (head0_valid),
    .head_slot_i     (head0_slot_i),
    .head_slot_j     (head0_slot_j),
    .head_force      (head0_force),
    .head_tile_end   (head0_tile_end),
    .head_in_range_i (head0_in_range_i),
    .head_in_range_j (head0_in_range_j),
    .head_bank_hot_i (head0_bank_hot_i),
    .head_bank_hot_j (head0_bank_hot_j),
    .head_refs       (head0_refs),
    .pop             (pop0),
    .accept          (pr0_accept),
    .stall           (pr0_stall)
  );

  fre_input_stage u_input1 (
    .clk             (clk),
    .reset           (core_reset),
    .config_loaded   (config_loaded),
    .config_enable   (config_enable),
    .test_enable     (scan_en),
    .in_valid        (pr1_valid),
    .in_ready        (pr1_ready),
    .in_slot_i       (pr1_slot_i),
    .in_slot_j       (pr1_slot_j),
    .in_force_x      (pr1_force_x),
    .in_force_y      (pr1_force_y),
    .in_force_z      (pr1_force_z),
    .in_tile_end     (pr1_tile_end),
    .config_box_size (config_box_size),
    .box_size_next   (box_size_next),
    .box_sampling    (box_sampling),
    .head_valid      (head1_valid),
    .head_slot_i     (head1_slot_i),
    .head_slot_j     (head1_slot_j),
    .head_force      (head1_force),
    .head_tile_end   (head1_tile_end),
    .head_in_range_i (head1_in_range_i),
    .head_in_range_j (head1_in_range_j),
    .head_bank_hot_i (head1_bank_hot_i),
    .head_bank_hot_j (head1_bank_hot_j),
    .head_refs       (head1_refs),
    .pop             (pop1),
    .accept          (pr1_accept),
    .stall           (pr1_stall)
  );

  // ADMISSION
  logic [3:0][FREE_WIDTH-1:0] queue_free_count;
  logic [1:0][1:0]            port_closed;
  logic [1:0]                 admit;
  logic [1:0][1:0]            admit_refs;
  logic [1:0]                 admit_tile_end;
  logic [1:0]                 held_alone;
  logic [3:0]                 steer_valid;
  logic [3:0][1:0]            steer_bank;
  logic [3:0]                 steer_box;
  logic [3:0][5:0]            steer_word;
  logic [3:0][71:0]           steer_force;
  logic [3:0]                 steer_neg;
  logic [3:0][2:0]            steer_bank_count;
  logic [2:0]                 range_error_count;

  fre_admission #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_admission (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .head0_valid       (head0_valid),
    .head0_slot_i      (head0_slot_i),
    .head0_slot_j      (head0_slot_j),
    .head0_force       (head0_force),
    .head0_tile_end    (head0_tile_end),
    .head0_in_range_i  (head0_in_range_i),
    .head0_in_range_j  (head0_in_range_j),
    .head0_bank_hot_i  (head0_bank_hot_i),
    .head0_bank_hot_j  (head0_bank_hot_j),
    .head0_refs        (head0_refs),
    .pop0              (pop0),
    .head1_valid       (head1_valid),
    .head1_slot_i      (head1_slot_i),
    .head1_slot_j      (head1_slot_j),
    .head1_force       (head1_force),
    .head1_tile_end    (head1_tile_end),
    .head1_in_range_i  (head1_in_range_i),
    .head1_in_range_j  (head1_in_range_j),
    .head1_bank_hot_i  (head1_bank_hot_i),
    .head1_bank_hot_j  (head1_bank_hot_j),
    .head1_refs        (head1_refs),
    .pop1              (pop1),
    .queue_free_count  (queue_free_count),
    .port_closed       (port_closed),
    .open_wait         (open_wait),
    .admit             (admit),
    .admit_refs        (admit_refs),
    .admit_tile_end    (admit_tile_end),
    .held_alone        (held_alone),
    .steer_valid       (steer_valid),
    .steer_bank        (steer_bank),
    .steer_box         (steer_box),
    .steer_word        (steer_word),
    .steer_force       (steer_force),
    .steer_neg         (steer_neg),
    .steer_bank_count  (steer_bank_count),
    .range_error_count (range_error_count)
  );

  // TILE TRACKER
  logic [3:0]  commit_valid;
  logic [3:0]  commit_box;
  logic        flush_start;
  logic        flush_box;
  logic [15:0] flush_dest_id;
  logic        flush_done;
  logic [1:0]  box_open;
  logic [1:0]  box_closed_port0;
  logic [1:0]  box_closed_port1;
  logic [1:0]  box_flushing;
  logic        order_error;

  fre_tile_tracker #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tracker (
    .clk               (clk),
    .reset             (core_reset),
    .config_dest_id    (config_dest_id),
    .config_box_size   (config_box_size),
    .config_tile_count (config_tile_count),
    .bundle_ack        (bundle_ack),
    .admit             (admit),
    .admit_refs        (admit_refs),
    .admit_tile_end    (admit_tile_end),
    .held_alone        (held_alone),
    .box_size_next     (box_size_next),
    .box_sampling      (box_sampling),
    .open_wait         (open_wait),
    .port_closed       (port_closed),
    .steer_valid       (steer_valid),
    .steer_box         (steer_box),
    .commit_valid      (commit_valid),
    .commit_box        (commit_box),
    .flush_start       (flush_start),
    .flush_box         (flush_box),
    .flush_dest_id     (flush_dest_id),
    .flush_done        (flush_done),
    .box_open          (box_open),
    .box_closed_port0  (box_closed_port0),
    .box_closed_port1  (box_closed_port1),
    .box_flushing      (box_flushing),
    .order_error       (order_error)
  );

  // BANKS
  logic [3:0]        bank_flush_request;
  logic [3:0][5:0]   bank_flush_word;
  logic              bank_flush_box;
  logic [3:0][127:0] bank_touch;
  logic [3:0][95:0]  bank_rd_data;
  logic [3:0]        bank_rd_flush_valid;
  logic [3:0][5:0]   bank_rd_flush_word;

  fre_bank #(
    .BANK  (0),
    .DEPTH (QUEUE_DEPTH)
  ) u_bank0 (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .steer_valid      (steer_valid),
    .steer_bank       (steer_bank),
    .steer_box        (steer_box),
    .steer_word       (steer_word),
    .steer_force      (steer_force),
    .steer_neg        (steer_neg),
    .steer_bank_count (steer_bank_count[0]),
    .queue_free_count (queue_free_count[0]),
    .flush_request    (bank_flush_request[0]),
    .flush_word       (bank_flush_word[0]),
    .flush_box        (bank_flush_box),
    .touch            (bank_touch[0]),
    .rd_data          (bank_rd_data[0]),
    .rd_flush_valid   (bank_rd_flush_valid[0]),
    .rd_flush_word    (bank_rd_flush_word[0]),
    .rd_flush_box     (),
    .commit_valid     (commit_valid[0]),
    .commit_box       (commit_box[0])
  );

  fre_bank #(
    .BANK  (1),
    .DEPTH (QUEUE_DEPTH)
  ) u_bank1 (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .steer_valid      (steer_valid),
    .steer_bank       (steer_bank),
    .steer_box        (steer_box),
    .steer_word       (steer_word),
    .steer_force      (steer_force),
    .steer_neg        (steer_neg),
    .steer_bank_count (steer_bank_count[1]),
    .queue_free_count (queue_free_count[1]),
    .flush_request    (bank_flush_request[1]),
    .flush_word       (bank_flush_word[1]),
    .flush_box        (bank_flush_box),
    .touch            (bank_touch[1]),
    .rd_data          (bank_rd_data[1]),
    .rd_flush_valid   (bank_rd_flush_valid[1]),
    .rd_flush_word    (bank_rd_flush_word[1]),
    .rd_flush_box     (),
    .commit_valid     (commit_valid[1]),
    .commit_box       (commit_box[1])
  );

  fre_bank #(
    .BANK  (2),
    .DEPTH (QUEUE_DEPTH)
  ) u_bank2 (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .steer_valid      (steer_valid),
    .steer_bank       (steer_bank),
    .steer_box        (steer_box),
    .steer_word       (steer_word),
    .steer_force      (steer_force),
    .steer_neg        (steer_neg),
    .steer_bank_count (steer_bank_count[2]),
    .queue_free_count (queue_free_count[2]),
    .flush_request    (bank_flush_request[2]),
    .flush_word       (bank_flush_word[2]),
    .flush_box        (bank_flush_box),
    .touch            (bank_touch[2]),
    .rd_data          (bank_rd_data[2]),
    .rd_flush_valid   (bank_rd_flush_valid[2]),
    .rd_flush_word    (bank_rd_flush_word[2]),
    .rd_flush_box     (),
    .commit_valid     (commit_valid[2]),
    .commit_box       (commit_box[2])
  );

  fre_bank #(
    .BANK  (3),
    .DEPTH (QUEUE_DEPTH)
  ) u_bank3 (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .steer_valid      (steer_valid),
    .steer_bank       (steer_bank),
    .steer_box        (steer_box),
    .steer_word       (steer_word),
    .steer_force      (steer_force),
    .steer_neg        (steer_neg),
    .steer_bank_count (steer_bank_count[3]),
    .queue_free_count (queue_free_count[3]),
    .flush_request    (bank_flush_request[3]),
    .flush_word       (bank_flush_word[3]),
    .flush_box        (bank_flush_box),
    .touch            (bank_touch[3]),
    .rd_data          (bank_rd_data[3]),
    .rd_flush_valid   (bank_rd_flush_valid[3]),
    .rd_flush_word    (bank_rd_flush_word[3]),
    .rd_flush_box     (),
    .commit_valid     (commit_valid[3]),
    .commit_box       (commit_box[3])
  );

  // COMPACTOR
  logic flit_sent;

  fre_compactor u_compactor (
    .clk                 (clk),
    .reset               (core_reset),
    .test_enable         (scan_en),
    .flush_start         (flush_start),
    .flush_box           (flush_box),
    .flush_dest_id       (flush_dest_id),
    .flush_done          (flush_done),
    .bank_touch          (bank_touch),
    .bank_flush_request  (bank_flush_request),
    .bank_flush_word     (bank_flush_word),
    .bank_flush_box      (bank_flush_box),
    .bank_rd_data        (bank_rd_data),
    .bank_rd_flush_valid (bank_rd_flush_valid),
    .bank_rd_flush_word  (bank_rd_flush_word),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .flit_sent           (flit_sent)
  );

  // COUNTERS
  logic [4:0][31:0] counter_value;

  fre_counters u_counters (
    .clk               (clk),
    .reset             (core_reset),
    .pr0_accept        (pr0_accept),
    .pr1_accept        (pr1_accept),
    .stall             (pr0_stall | pr1_stall),
    .range_error_count (range_error_count),
    .flit_sent         (flit_sent),
    .flush_done        (flush_done),
    .counter_value     (counter_value)
  );

  // CLOCK DOMAIN CROSSINGS
  logic         bundle_req;
  logic [114:0] bundle_data;
  logic         counter_req;
  logic [2:0]   counter_index;
  logic         counter_ack;
  logic [31:0]  counter_snapshot;
  logic         core_reset_status;
  logic [9:0]   core_status;

  fre_config_sync u_config_sync (
    .clk               (clk),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .bundle_req        (bundle_req),
    .bundle_data       (bundle_data),
    .bundle_ack        (bundle_ack),
    .counter_req       (counter_req),
    .counter_index     (counter_index),
    .counter_ack       (counter_ack),
    .counter_snapshot  (counter_snapshot),
    .counter_value     (counter_value),
    .box_open          (box_open),
    .box_closed_port0  (box_closed_port0),
    .box_closed_port1  (box_closed_port1),
    .box_flushing      (box_flushing),
    .order_error       (order_error),
    .core_reset_status (core_reset_status),
    .core_status       (core_status),
    .config_loaded     (config_loaded),
    .config_enable     (config_enable),
    .config_dest_id    (config_dest_id),
    .config_box_size   (config_box_size),
    .config_tile_count (config_tile_count)
  );

  fre_csr u_csr (
    .cfg_clk           (cfg_clk),
    .reset             (cfg_reset),
    .test_enable       (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .bundle_req        (bundle_req),
    .bundle_data       (bundle_data),
    .bundle_ack        (bundle_ack),
    .counter_req       (counter_req),
    .counter_index     (counter_index),
    .counter_ack       (counter_ack),
    .counter_snapshot  (counter_snapshot),
    .core_reset_status (core_reset_status),
    .core_status       (core_status)
  );

endmodule
