// Register port, configuration registers and the configuration-side ends of the crossings.
module fre_csr (
  input  logic         cfg_clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [5:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  output logic         bundle_req,
  output logic [114:0] bundle_data,
  input  logic         bundle_ack,          // core clock

  output logic         counter_req,
  output logic [2:0]   counter_index,
  input  logic         counter_ack,         // core clock
  input  logic [31:0]  counter_snapshot,    // core clock, held while counter_ack is high

  input  logic         core_reset_status,   // core clock
  input  logic [9:0]   core_status          // core clock
);

  localparam logic [5:0] ADDR_CTRL       = 6'h00;
  localparam logic [5:0] ADDR_STATUS     = 6'h01;
  localparam logic [5:0] ADDR_DEST_ID0   = 6'h02;
  localparam logic [5:0] ADDR_DEST_ID1   = 6'h03;
  localparam logic [5:0] ADDR_BOX_SIZE0  = 6'h04;
  localparam logic [5:0] ADDR_BOX_SIZE1  = 6'h05;
  localparam logic [5:0] ADDR_TILE_COUNT = 6'h06;  // four registers, port * 2 + box
  localparam logic [5:0] ADDR_COUNTER    = 6'h10;  // five counters

  // SYNCHRONIZERS
  logic       bundle_ack_sync;
  logic       counter_ack_sync;
  logic       core_reset_status_sync;
  logic [9:0] status_sync;

  fre_sync u_bundle_ack_sync (
    .clk      (cfg_clk),
    .data_in  (bundle_ack),
    .data_out (bundle_ack_sync)
  );

  fre_sync u_counter_ack_sync (
    .clk      (cfg_clk),
    .data_in  (counter_ack),
    .data_out (counter_ack_sync)
  );

  fre_sync u_core_reset_status_sync (
    .clk      (cfg_clk),
    .data_in  (core_reset_status),
    .data_out (core_reset_status_sync)
  );

  fre_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk      (cfg_clk),
    .data_in  (core_status),
    .data_out (status_sync)
  );

  // ADDRESS DECODE
  typedef enum logic [1:0] {
    IDLE,
    COUNTER_READ,
    ACKNOWLEDGE
  } port_state_t;

  port_state_t state_reg;
  logic       access;
  logic       write_access;
  logic       read_access;
  logic       counter_address;
  logic [8:0] write_select;   // CTRL, DEST_ID0/1, BOX_SIZE0/1, TILE_COUNT x4

  assign access = csr_req && (state_reg == IDLE);
  assign write_access = access && csr_write;
  assign read_access = access && !csr_write;
  assign counter_address = (csr_addr >= ADDR_COUNTER) && (csr_addr <= ADDR_COUNTER + 6'd4);

  always_comb begin
    write_select = '0;
    write_select[0] = write_access && (csr_addr == ADDR_CTRL);
    for (int r = 0; r < 2; r++) begin
      write_select[1 + r] = write_access && (csr_addr == ADDR_DEST_ID0 + 6'(r));
      write_select[3 + r] = write_access && (csr_addr == ADDR_BOX_SIZE0 + 6'(r));
    end
    for (int r = 0; r < 4; r++) begin
      write_select[5 + r] = write_access && (csr_addr == ADDR_TILE_COUNT + 6'(r));
    end
  end

  // CONFIGURATION REGISTERS
  logic                  enable_reg;
  logic [1:0][15:0]      dest_id_reg;
  logic [1:0][8:0]       box_size_reg;
  logic [3:0][15:0]      tile_count_reg;
  logic [7:0]            register_clock;

  always_ff @(posedge cfg_clk) begin
    if (reset)
      enable_reg <= 1'b1;
    else if (write_select[0])
      enable_reg <= csr_wdata[0];
  end

  for (genvar r = 0; r < 2; r++) begin : g_box_registers
    fre_clock_gate u_dest_id_gate (
      .clk         (cfg_clk),
      .enable      (write_select[1 + r] | reset),
      .test_enable (test_enable),
      .gated_clock (register_clock[r])
    );

    logic [15:0] dest_id_value_reg;

    always_ff @(posedge register_clock[r]) begin
      if (reset)
        dest_id_value_reg <= '0;
      else
        dest_id_value_reg <= csr_wdata[15:0];
    end

    assign dest_id_reg[r] = dest_id_value_reg;

    fre_clock_gate u_box_size_gate (
      .clk         (cfg_clk),
      .enable      (write_select[3 + r] | reset),
      .test_enable (test_enable),
      .gated_clock (register_clock[2 + r])
    );

    logic [8:0] box_size_value_reg;

    always_ff @(posedge register_clock[2 + r]) begin
      if (reset)
        box_size_value_reg <= 9'd256;
      else
        box_size_value_reg <= csr_wdata[8:0];
    end

    assign box_size_reg[r] = box_size_value_reg;
  end

  for (genvar r = 0; r < 4; r++) begin : g_tile_count_registers
    fre_clock_gate u_tile_count_gate (
      .clk         (cfg_clk),
      .enable      (write_select[5 + r] | reset),
      .test_enable (test_enable),
      .gated_clock (register_clock[4 + r])
    );

    logic [15:0] tile_count_value_reg;

    always_ff @(posedge register_clock[4 + r]) begin
      if (reset)
        tile_count_value_reg <= 16'd1;
      else
        tile_count_value_reg <= csr_wdata[15:0];
    end

    assign tile_count_reg[r] = tile_count_value_reg;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (csr_addr)
      ADDR_CTRL:              read_value[0] = enable_reg;
      ADDR_STATUS:            read_value[11:0] = {status_sync[9:2], 2'b00, status_sync[1:0]};
      ADDR_DEST_ID0:          read_value[15:0] = dest_id_reg[0];
      ADDR_DEST_ID1:          read_value[15:0] = dest_id_reg[1];
      ADDR_BOX_SIZE0:         read_value[8:0] = box_size_reg[0];
      ADDR_BOX_SIZE1:         read_value[8:0] = box_size_reg[1];
      ADDR_TILE_COUNT:        read_value[15:0] = tile_count_reg[0];
      ADDR_TILE_COUNT + 6'd1: read_value[15:0] = tile_count_reg[1];
      ADDR_TILE_COUNT + 6'd2: read_value[15:0] = tile_count_reg[2];
      ADDR_TILE_COUNT + 6'd3: read_value[15:0] = tile_count_reg[3];
      default:                read_value = '0;
    endcase
  end

  // REGISTER PORT
  // Each request is served once. csr_ack stays high until csr_req is seen low,
  // so a slow host never gets a second access from one request.
  logic        csr_ack_reg;
  logic [31:0] csr_rdata_reg;
  logic        counter_req_reg;
  logic [2:0]  counter_index_reg;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      state_reg <= IDLE;
      csr_ack_reg <= 1'b0;
      csr_rdata_reg <= '0;
      counter_req_reg <= 1'b0;
    end else begin
      case (state_reg)
        IDLE: begin
          if (read_access && counter_address) begin
            state_reg <= COUNTER_READ;
          end else if (access) begin
            state_reg <= ACKNOWLEDGE;
            csr_ack_reg <= 1'b1;
            csr_rdata_reg <= csr_write ? '0 : read_value;
          end
        end
        COUNTER_READ: begin
          if (counter_req_reg && counter_ack_sync) begin
            state_reg <= ACKNOWLEDGE;
            csr_ack_reg <= 1'b1;
            csr_rdata_reg <= counter_snapshot;
            counter_req_reg <= 1'b0;
          end else if (!counter_req_reg && !counter_ack_sync) begin
            counter_req_reg <= 1'b1;
          end
        end
        default: begin
          if (!csr_req) begin
            state_reg <= IDLE;
            csr_ack_reg <= 1'b0;
            csr_rdata_reg <= '0;
          end
        end
      endcase
    end
  end

  // The index has no reset, so a configuration reset never changes it while
  // the core may still be sampling it. It loads only while counter_req is low.
  always_ff @(posedge cfg_clk) begin
    if (read_access && counter_address)
      counter_index_reg <= csr_addr[2:0];
  end

  assign csr_ack = csr_ack_reg;
  assign csr_rdata = csr_rdata_reg;
  assign counter_req = counter_req_reg;
  assign counter_index = counter_index_reg;

  // BUNDLE PUSH
  // A push is due after a write, after this side's reset and when the core's
  // reset status falls. A push also starts whenever the core reports no
  // configuration, which covers a core reset too short to be seen here.
  logic         push_due_reg;
  logic         core_reset_seen_reg;
  logic         core_reset_fall;
  logic         push_start;
  logic         bundle_req_reg;
  logic [114:0] bundle_reg;
  logic         bundle_clock;

  assign core_reset_fall = core_reset_seen_reg && !core_reset_status_sync;
  assign push_start = !bundle_req_reg && !bundle_ack_sync && (push_due_reg || status_sync[0]);

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      push_due_reg <= 1'b1;
      core_reset_seen_reg <= 1'b0;
      bundle_req_reg <= 1'b0;
    end else begin
      push_due_reg <= (push_due_reg && !push_start) || (|write_select) || core_reset_fall;
      core_reset_seen_reg <= core_reset_status_sync;
      if (push_start)
        bundle_req_reg <= 1'b1;
      else if (bundle_ack_sync)
        bundle_req_reg <= 1'b0;
    end
  end

  // The bundle loads only at the start of a push and has no reset, so it is
  // stable whenever the core may capture it.
  fre_clock_gate u_bundle_gate (
    .clk         (cfg_clk),
    .enable      (push_start && !reset),
    .test_enable (test_enable),
    .gated_clock (bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    bundle_reg <= {tile_count_reg[3], tile_count_reg[2], tile_count_reg[1], tile_count_reg[0],
                   box_size_reg[1], box_size_reg[0], dest_id_reg[1], dest_id_reg[0], enable_reg};
  end

  assign bundle_req = bundle_req_reg;
  assign bundle_data = bundle_reg;

endmodule
