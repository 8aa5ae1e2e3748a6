`timescale 1ns/1ps

module fre_tb;
  import fre_model_pkg::*;

  // CLOCKS AND RESETS

  real  period_ns;
  real  cfg_period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic rst_n_request;
  logic cfg_rst_n_request;

  initial begin
    clk = 1'b0;
    period_ns = 0.888889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    cfg_period_ns = 4.0;
    #1.3;
    forever begin
      #(cfg_period_ns / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // DESIGN UNDER TEST

  logic         pr0_valid;
  logic         pr0_ready;
  logic [8:0]   pr0_slot_i;
  logic [8:0]   pr0_slot_j;
  logic [23:0]  pr0_force_x;
  logic [23:0]  pr0_force_y;
  logic [23:0]  pr0_force_z;
  logic         pr0_tile_end;
  logic         pr1_valid;
  logic         pr1_ready;
  logic [8:0]   pr1_slot_i;
  logic [8:0]   pr1_slot_j;
  logic [23:0]  pr1_force_x;
  logic [23:0]  pr1_force_y;
  logic [23:0]  pr1_force_z;
  logic         pr1_tile_end;
  logic         pkt_valid;
  logic         pkt_ready;
  logic [255:0] pkt_data;
  logic         csr_req;
  logic         csr_write;
  logic [5:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  fre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .pr0_valid    (pr0_valid),
    .pr0_ready    (pr0_ready),
    .pr0_slot_i   (pr0_slot_i),
    .pr0_slot_j   (pr0_slot_j),
    .pr0_force_x  (pr0_force_x),
    .pr0_force_y  (pr0_force_y),
    .pr0_force_z  (pr0_force_z),
    .pr0_tile_end (pr0_tile_end),
    .pr1_valid    (pr1_valid),
    .pr1_ready    (pr1_ready),
    .pr1_slot_i   (pr1_slot_i),
    .pr1_slot_j   (pr1_slot_j),
    .pr1_force_x  (pr1_force_x),
    .pr1_force_y  (pr1_force_y),
    .pr1_force_z  (pr1_force_z),
    .pr1_tile_end (pr1_tile_end),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_data     (pkt_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REGISTER MAP

  localparam logic [5:0] CTRL             = 6'h00;
  localparam logic [5:0] STATUS           = 6'h01;
  localparam logic [5:0] DEST_ID0         = 6'h02;
  localparam logic [5:0] DEST_ID1         = 6'h03;
  localparam logic [5:0] BOX_SIZE0        = 6'h04;
  localparam logic [5:0] BOX_SIZE1        = 6'h05;
  localparam logic [5:0] TILE_COUNT_P0_B0 = 6'h06;
  localparam logic [5:0] TILE_COUNT_P0_B1 = 6'h07;
  localparam logic [5:0] TILE_COUNT_P1_B0 = 6'h08;
  localparam logic [5:0] TILE_COUNT_P1_B1 = 6'h09;
  localparam logic [5:0] PAIRS_ACCEPTED   = 6'h10;
  localparam logic [5:0] FLITS_SENT       = 6'h11;
  localparam logic [5:0] FLUSHES          = 6'h12;
  localparam logic [5:0] RANGE_ERRORS     = 6'h13;
  localparam logic [5:0] STALL_CYCLES     = 6'h14;

  function automatic logic [31:0] register_mask(logic [5:0] addr);
    case (addr)
      CTRL:                                   return 32'h0000_0001;
      DEST_ID0, DEST_ID1:                     return 32'h0000_FFFF;
      BOX_SIZE0, BOX_SIZE1:                   return 32'h0000_01FF;
      TILE_COUNT_P0_B0, TILE_COUNT_P0_B1,
      TILE_COUNT_P1_B0, TILE_COUNT_P1_B1:     return 32'h0000_FFFF;
      default:                                return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(logic [5:0] addr);
    return addr <= TILE_COUNT_P1_B1 && addr != STATUS;
  endfunction

  function automatic bit is_counter(logic [5:0] addr);
    return addr >= PAIRS_ACCEPTED && addr <= STALL_CYCLES;
  endfunction

  // cfg-side register values as the host has written them
  config_t host_config;

  function automatic logic [31:0] host_register(logic [5:0] addr);
    case (addr)
      CTRL:             return {31'h0, host_config.enable};
      DEST_ID0:         return {16'h0, host_config.dest_id[0]};
      DEST_ID1:         return {16'h0, host_config.dest_id[1]};
      BOX_SIZE0:        return {23'h0, host_config.box_size[0]};
      BOX_SIZE1:        return {23'h0, host_config.box_size[1]};
      TILE_COUNT_P0_B0: return {16'h0, host_config.tile_count[0][0]};
      TILE_COUNT_P0_B1: return {16'h0, host_config.tile_count[0][1]};
      TILE_COUNT_P1_B0: return {16'h0, host_config.tile_count[1][0]};
      TILE_COUNT_P1_B1: return {16'h0, host_config.tile_count[1][1]};
      default:          return 32'h0;
    endcase
  endfunction

  function automatic void host_write(logic [5:0] addr, logic [31:0] data);
    case (addr)
      CTRL:             host_config.enable = data[0];
      DEST_ID0:         host_config.dest_id[0] = data[15:0];
      DEST_ID1:         host_config.dest_id[1] = data[15:0];
      BOX_SIZE0:        host_config.box_size[0] = data[8:0];
      BOX_SIZE1:        host_config.box_size[1] = data[8:0];
      TILE_COUNT_P0_B0: host_config.tile_count[0][0] = data[15:0];
      TILE_COUNT_P0_B1: host_config.tile_count[0][1] = data[15:0];
      TILE_COUNT_P1_B0: host_config.tile_count[1][0] = data[15:0];
      TILE_COUNT_P1_B1: host_config.tile_count[1][1] = data[15:0];
      default:          ;
    endcase
  endfunction

  // BENCH STATE

  fre_model  model;
  fre_random random;
  fre_random junk_random;              // idle data and pkt_ready, kept apart from the stimulus
  fre_admission_check admission;
  string     test_name;
  int        seed;
  int        errors;
  int        register_writes;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  typedef struct {
    pair_t pair;
    int    gap;                        // idle cycles before the pair is offered
    int    generation;
  } stimulus_t;

  int        stimulus_generation;

  stimulus_t port_queue [2][$];
  stimulus_t port_next [2];
  bit        port_has_next [2];
  int        port_wait [2];
  bit        port_offered [2];
  int        port_generation [2];
  pair_t     port_pair [2];
  bit        port_transfer [2];
  int        last_accept_cycle [2];
  int        first_accept_cycle;
  int        final_accept_cycle;
  longint    total_accepted;
  longint    accepted_in_flush;        // pairs taken while flits of a flush were leaving

  int        cycle;
  int        core_low_edges;
  int        core_high_edges;
  int        core_releases;
  int        release_cycle;
  bit        core_checks;
  longint    stall_low;
  longint    stall_high;

  int        ready_mode;               // 0 high, 1 random stretches, 2 random cycles, 3 low, 4 counted flits
  int        ready_stretch;
  int        ready_budget;             // flits still to take in mode 4
  bit        flit_held;
  logic [255:0] flit_held_data;
  int        flit_cycles [$];
  int        flit_boxes [$];
  bit        log_flits;
  int        flits_total;
  logic [15:0] flit_ids [$];

  int        cfg_cycle;
  realtime   cfg_rise_time;
  int        cfg_low_edges;
  int        cfg_high_edges;
  bit        cfg_checks;

  // PAIR PORTS AND PACKET PORT (all driving and sampling on the falling edge)
  // Inputs change on the falling edge and outputs only on the rising one, so
  // whatever is seen here is exactly what the next rising edge will use.

  function automatic pair_t junk_pair();
    pair_t value;
    value.slot_i = junk_random.next();
    value.slot_j = junk_random.next();
    value.force_x = junk_random.next();
    value.force_y = junk_random.next();
    value.force_z = junk_random.next();
    value.tile_end = junk_random.next();
    return value;
  endfunction

  function automatic bit decide_packet_ready();
    case (ready_mode)
      1: begin
        if (ready_stretch == 0)
          ready_stretch = pkt_ready ? -junk_random.range(1, 20) : junk_random.range(1, 20);
        if (ready_stretch > 0) begin
          ready_stretch--;
          return 1'b1;
        end
        ready_stretch++;
        return 1'b0;
      end
      2:       return junk_random.next() & 1;
      3:       return 1'b0;
      4: begin
        if (ready_budget == 0 || pkt_valid !== 1'b1)
          return 1'b0;
        ready_budget--;
        return 1'b1;
      end
      default: return 1'b1;
    endcase
  endfunction

  task automatic core_step();
    bit released;
    bit in_reset;
    bit stall;
    pair_t shown;
    need_t incoming [2];

    cycle++;
    model.cycle = cycle;

    released = !rst_n && rst_n_request;
    rst_n = rst_n_request;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 4)
      core_checks = 1;

    // model and counters restart with the core
    if (released) begin
      model.reset();
      stall_low = 0;
      stall_high = 0;
      core_releases++;
      release_cycle = cycle;
      flit_held = 0;
      for (int port = 0; port < 2; port++)
        if (port_generation[port] != stimulus_generation)
          port_offered[port] = 0;
    end

    // reset outputs
    in_reset = (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges <= 3);
    if (core_checks && in_reset) begin
      if (pr0_ready !== 1'b0 || pr1_ready !== 1'b0)
        fail($sformatf("pair ready %b%b while the core is in reset", pr1_ready, pr0_ready));
      if (pkt_valid !== 1'b0)
        fail("pkt_valid high while the core is in reset");
    end
    if (core_checks && !in_reset && rst_n) begin
      if ($isunknown({pr0_ready, pr1_ready, pkt_valid}))
        fail("unknown value on a control output");
    end

    // pair ports
    for (int port = 0; port < 2; port++) begin
      if (port_offered[port] && port_transfer[port])
        port_offered[port] = 0;
      port_transfer[port] = 0;
      if (!port_offered[port] && !port_has_next[port] && port_queue[port].size() > 0) begin
        port_next[port] = port_queue[port].pop_front();
        port_has_next[port] = 1;
        port_wait[port] = port_next[port].gap;
      end
      if (!port_offered[port] && port_has_next[port]) begin
        if (port_wait[port] > 0)
          port_wait[port]--;
        else begin
          port_offered[port] = 1;
          port_has_next[port] = 0;
          port_pair[port] = port_next[port].pair;
          port_generation[port] = port_next[port].generation;
        end
      end
    end

    shown = port_offered[0] ? port_pair[0] : junk_pair();
    pr0_valid = port_offered[0];
    {pr0_slot_i, pr0_slot_j, pr0_force_x, pr0_force_y, pr0_force_z, pr0_tile_end} = shown;
    shown = port_offered[1] ? port_pair[1] : junk_pair();
    pr1_valid = port_offered[1];
    {pr1_slot_i, pr1_slot_j, pr1_force_x, pr1_force_y, pr1_force_z, pr1_tile_end} = shown;

    if (core_checks) begin
      port_transfer[0] = port_offered[0] && pr0_ready === 1'b1;
      port_transfer[1] = port_offered[1] && pr1_ready === 1'b1;
      for (int port = 0; port < 2; port++) begin
        incoming[port] = '0;
        if (port_transfer[port]) begin
          incoming[port] = pair_need(port_pair[port], model.in_range(port, port_pair[port].slot_i),
                                     model.in_range(port, port_pair[port].slot_j));
          model.accept(port, port_pair[port]);
          last_accept_cycle[port] = cycle;
          if (total_accepted == 0)
            first_accept_cycle = cycle;
          if (model.flush_box >= 0)
            accepted_in_flush++;
          final_accept_cycle = cycle;
          total_accepted++;
        end
      end
      if (admission.active)
        admission.step(pr0_ready, pr1_ready, port_transfer, incoming);
      stall = (port_offered[0] && pr0_ready !== 1'b1) || (port_offered[1] && pr1_ready !== 1'b1);
      if (stall && rst_n && core_high_edges >= 2)
        stall_high++;
      if (stall && rst_n && core_high_edges >= 4)
        stall_low++;
    end

    // packet port
    pkt_ready = decide_packet_ready();
    if (core_checks && !in_reset && rst_n && flit_held) begin
      if (pkt_valid !== 1'b1)
        fail("pkt_valid fell before its flit was taken");
      else if (pkt_data !== flit_held_data)
        fail($sformatf("pkt_data changed while held: %h -> %h", flit_held_data, pkt_data));
    end
    flit_held = 0;
    if (core_checks && !in_reset && pkt_valid === 1'b1) begin
      if (pkt_ready) begin
        model.take_flit(pkt_data);
        flits_total++;
        if (log_flits) begin
          flit_cycles.push_back(cycle);
          flit_boxes.push_back(pkt_data[211]);
          flit_ids.push_back(pkt_data[255:240]);
        end
      end
      else begin
        flit_held = 1;
        flit_held_data = pkt_data;
      end
    end

    record_counters();
  endtask

  always @(negedge clk)
    if (model != null)
      core_step();

  // REGISTER PORT

  typedef struct {
    bit          write;
    logic [5:0]  addr;
    logic [31:0] wdata;
    int          id;
  } csr_request_t;

  csr_request_t csr_queue [$];
  csr_request_t csr_current;
  int           csr_state;             // 0 idle, 1 waiting for ack, 3 holding the request, 2 waiting for ack to fall
  int           csr_hold;
  int           csr_issued;
  int           csr_completed;
  int           csr_wait;
  int           csr_gap;
  bit           csr_random_gaps;
  bit           csr_counter_blocked;   // a counter read may not finish now
  logic [31:0]  csr_result [int];
  longint       csr_low [int];
  longint       csr_high [int];
  int           csr_start_release;
  logic [31:0]  csr_held_rdata;
  logic         csr_ack_before;
  int           counter_reads;         // completed since the configuration reset

  function automatic longint counter_low(logic [5:0] addr);
    case (addr)
      PAIRS_ACCEPTED: return model.pairs_accepted;
      FLITS_SENT:     return model.flits_sent;
      FLUSHES:        return model.flushes;
      RANGE_ERRORS:   return 0;
      STALL_CYCLES:   return stall_low;
      default:        return 0;
    endcase
  endfunction

  function automatic longint counter_high(logic [5:0] addr);
    case (addr)
      PAIRS_ACCEPTED: return model.pairs_accepted;
      FLITS_SENT:     return model.flits_sent;
      // held pairs may be admitted, and close and flush a round, before the
      // flush they wait for has sent its last flit
      FLUSHES:        return model.flushes + model.closed_waiting() + model.held_count();
      RANGE_ERRORS:   return model.range_errors + 2 * model.held_count();
      STALL_CYCLES:   return stall_high;
      default:        return 0;
    endcase
  endfunction

  // counter bounds by core cycle
  typedef struct {
    realtime          stamp;
    logic [4:0][63:0] high;            // register index minus 0x10
  } counter_record_t;

  counter_record_t counter_history [$];

  function automatic void record_counters();
    counter_record_t entry;
    entry.stamp = $realtime;
    for (int index = 0; index < 5; index++)
      entry.high[index] = counter_high(6'(PAIRS_ACCEPTED + index));
    counter_history.push_back(entry);
    if (counter_history.size() > 64)
      void'(counter_history.pop_front());
  endfunction

  // The core takes the snapshot at least two cfg_clk periods before csr_ack
  // rises, so a read may not exceed the model's count at that time.
  function automatic longint counter_high_before(logic [5:0] addr, realtime limit);
    if (!is_counter(addr))
      return counter_high(addr);
    for (int index = counter_history.size() - 1; index >= 0; index--)
      if (counter_history[index].stamp <= limit)
        return longint'(counter_history[index].high[addr - PAIRS_ACCEPTED]);
    return counter_high(addr);
  endfunction

  // the host keeps the request up for 0 to 2 cycles after it sees the ack
  function automatic void csr_drop_request();
    csr_req = 1'b0;
    csr_write = junk_random.next();
    csr_addr = junk_random.next();
    csr_wdata = junk_random.next();
    csr_state = 2;
  endfunction

  function automatic void csr_start();
    csr_current = csr_queue.pop_front();
    csr_req = 1'b1;
    csr_write = csr_current.write;
    csr_addr = csr_current.addr;
    csr_wdata = csr_current.write ? csr_current.wdata : junk_random.next();
    csr_state = 1;
    csr_wait = 0;
    csr_low[csr_current.id] = counter_low(csr_current.addr);
    csr_start_release = core_releases;
  endfunction

  task automatic cfg_step();
    bit released;
    bit in_reset;
    bit rising;

    cfg_cycle++;
    released = !cfg_rst_n && cfg_rst_n_request;
    cfg_rst_n = cfg_rst_n_request;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end
    else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (cfg_low_edges >= 4)
      cfg_checks = 1;
    if (released) begin
      host_config = reset_config();
      counter_reads = 0;
    end

    in_reset = (!cfg_rst_n && cfg_low_edges >= 4) || (cfg_rst_n && cfg_high_edges <= 3);
    rising = csr_ack === 1'b1 && csr_ack_before !== 1'b1;

    if (cfg_checks) begin
      if (in_reset && csr_ack !== 1'b0)
        fail("csr_ack high while the configuration side is in reset");
      if (!in_reset && csr_ack === 1'b0 && csr_rdata !== 32'h0)
        fail($sformatf("csr_rdata %h while csr_ack is low", csr_rdata));
      if (!in_reset && $isunknown(csr_ack))
        fail("csr_ack unknown");
      if (!in_reset && rising && csr_state != 1)
        fail($sformatf("csr_ack rose with no request outstanding (state %0d, last address %h)", csr_state, csr_addr));
      if (!in_reset && csr_state >= 2 && csr_ack === 1'b1 && csr_rdata !== csr_held_rdata && !csr_current.write)
        fail("csr_rdata changed while csr_ack was high");
    end
    csr_ack_before = csr_ack;

    if (cfg_checks && cfg_rst_n) begin
      case (csr_state)
        1: begin
          if (csr_ack === 1'b1) begin
            if (is_counter(csr_current.addr) && csr_counter_blocked)
              fail($sformatf("counter read %h finished while the core was in reset", csr_current.addr));
            if (!csr_current.write && is_counter(csr_current.addr))
              counter_reads++;
            if (!csr_current.write && csr_current.addr == STATUS && csr_rdata[1] === 1'b1 && !model.allow_order_violation)
              fail("STATUS shows the order error");
            csr_result[csr_current.id] = csr_rdata;
            csr_held_rdata = csr_rdata;
            csr_high[csr_current.id] = counter_high_before(csr_current.addr, cfg_rise_time - 2.0 * cfg_period_ns);
            if (csr_start_release != core_releases)
              csr_low[csr_current.id] = 0;
            csr_hold = junk_random.range(0, 2);
            if (csr_hold == 0)
              csr_drop_request();
            else
              csr_state = 3;
          end
          else begin
            csr_wait++;
            if (csr_wait == 3000)
              fail($sformatf("no csr_ack for address %h after %0d cycles", csr_current.addr, csr_wait));
          end
        end
        3: begin
          if (csr_ack !== 1'b1)
            fail($sformatf("csr_ack fell while csr_req was still high (address %h)", csr_current.addr));
          csr_hold--;
          if (csr_hold == 0)
            csr_drop_request();
        end
        2: begin
          if (csr_ack === 1'b0) begin
            if (csr_current.write) begin
              host_write(csr_current.addr, csr_current.wdata);
              register_writes++;
            end
            csr_completed = csr_current.id;
            csr_state = 0;
            csr_gap = csr_random_gaps ? junk_random.range(0, 3) : 0;
          end
        end
        default: ;
      endcase
      if (csr_state == 0 && csr_queue.size() > 0) begin
        if (csr_gap > 0)
          csr_gap--;
        else
          csr_start();
      end
    end
  endtask

  always @(negedge cfg_clk)
    if (model != null)
      cfg_step();

  always @(posedge cfg_clk)
    cfg_rise_time = $realtime;

  // REGISTER ACCESS TASKS

  function automatic int csr_post(bit write, logic [5:0] addr, logic [31:0] wdata);
    csr_request_t request;
    csr_issued++;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.id = csr_issued;
    csr_queue.push_back(request);
    return csr_issued;
  endfunction

  task automatic csr_wait_for(int id);
    while (csr_completed < id)
      @(posedge cfg_clk);
  endtask

  task automatic csr_write_register(logic [5:0] addr, logic [31:0] data);
    csr_wait_for(csr_post(1, addr, data));
  endtask

  task automatic csr_read_register(logic [5:0] addr, output logic [31:0] data);
    int id;
    id = csr_post(0, addr, 32'h0);
    csr_wait_for(id);
    data = csr_result[id];
  endtask

  task automatic expect_register(logic [5:0] addr, logic [31:0] expected, string where);
    logic [31:0] value;
    csr_read_register(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", where, addr, value, expected));
  endtask

  // read every configuration register against the host's copy
  task automatic expect_all_registers(string where);
    int ids [$];
    logic [5:0] addr;
    for (int index = 0; index <= 9; index++)
      if (index != STATUS)
        ids.push_back(csr_post(0, 6'(index), 32'h0));
    csr_wait_for(ids[$]);
    foreach (ids[index]) begin
      addr = (index == 0) ? 6'h0 : 6'(index + 1);
      if (csr_result[ids[index]] !== host_register(addr))
        fail($sformatf("%s: register %h reads %h, expected %h", where, addr, csr_result[ids[index]], host_register(addr)));
    end
  endtask

  // a counter read while traffic runs lies between the model at the request
  // and at the latest snapshot time
  task automatic expect_counter_live(logic [5:0] addr, string where);
    int id;
    longint value;
    id = csr_post(0, addr, 32'h0);
    csr_wait_for(id);
    value = csr_result[id];
    if (value < (csr_low[id] & 64'hFFFF_FFFF) || value > (csr_high[id] & 64'hFFFF_FFFF))
      fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", where, addr, value, csr_low[id], csr_high[id]));
  endtask

  task automatic expect_counters(string where);
    expect_register(PAIRS_ACCEPTED, model.pairs_accepted[31:0], where);
    expect_register(FLITS_SENT, model.flits_sent[31:0], where);
    expect_register(FLUSHES, model.flushes[31:0], where);
    expect_register(RANGE_ERRORS, model.range_errors[31:0], where);
    expect_counter_live(STALL_CYCLES, where);
  endtask

  // configuration reaches the core through the bundle push
  task automatic settle_config();
    repeat (40)
      @(posedge cfg_clk);
    @(posedge clk);
    model.set_config(host_config);
  endtask

  task automatic write_config(config_t settings);
    if (settings.enable != host_config.enable)
      csr_write_register(CTRL, {31'h0, settings.enable});
    for (int box = 0; box < 2; box++) begin
      if (settings.dest_id[box] != host_config.dest_id[box])
        csr_write_register(6'(DEST_ID0 + box), {16'h0, settings.dest_id[box]});
      if (settings.box_size[box] != host_config.box_size[box])
        csr_write_register(6'(BOX_SIZE0 + box), {23'h0, settings.box_size[box]});
    end
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++)
        if (settings.tile_count[port][box] != host_config.tile_count[port][box])
          csr_write_register(6'(TILE_COUNT_P0_B0 + port*2 + box), {16'h0, settings.tile_count[port][box]});
    settle_config();
  endtask

  // STIMULUS

  function automatic pair_t make_pair(int box_i, int atom_i, int box_j, int atom_j, bit tile_end);
    pair_t pair;
    pair.slot_i = {1'(box_i), 8'(atom_i)};
    pair.slot_j = {1'(box_j), 8'(atom_j)};
    pair.force_x = random.next();
    pair.force_y = random.next();
    pair.force_z = random.next();
    pair.tile_end = tile_end;
    return pair;
  endfunction

  task automatic send(int port, pair_t pair, int gap = 0);
    stimulus_t item;
    item.pair = pair;
    item.gap = gap;
    item.generation = stimulus_generation;
    port_queue[port].push_back(item);
  endtask

  // a tile of random pairs inside one box, or across both when box is 2
  task automatic send_tile(int port, int box, int pairs, int atoms = 256, int gap = 0);
    int box_i;
    int box_j;
    for (int index = 0; index < pairs; index++) begin
      box_i = (box == 2) ? random.below(2) : box;
      box_j = (box == 2) ? 1 - box_i : box;
      send(port, make_pair(box_i, random.below(atoms), box_j, random.below(atoms), index == pairs - 1), index == 0 ? gap : 0);
    end
  endtask

  // a tile that touches every atom of the box, in random order
  task automatic send_full_tile(int port, int box, int extra, bit tile_end);
    int order [256];
    int pairs;
    for (int index = 0; index < 256; index++)
      order[index] = index;
    for (int index = 255; index > 0; index--) begin
      int other;
      int value;
      other = random.below(index + 1);
      value = order[index];
      order[index] = order[other];
      order[other] = value;
    end
    pairs = 128 + extra;
    for (int index = 0; index < pairs; index++) begin
      if (index < 128)
        send(port, make_pair(box, order[2*index], box, order[2*index + 1], tile_end && index == pairs - 1));
      else
        send(port, make_pair(box, random.below(256), box, random.below(256), tile_end && index == pairs - 1));
    end
  endtask

  function automatic bit ports_empty();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 &&
           !port_has_next[0] && !port_has_next[1] && !port_offered[0] && !port_offered[1];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ports_empty(int limit, string where);
    int waited;
    waited = 0;
    while (!ports_empty() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ports_empty())
      fail($sformatf("%s: pairs still waiting at the ports after %0d cycles (%0d, %0d queued)", where, limit,
                     port_queue[0].size(), port_queue[1].size()));
  endtask

  // every closed round has left and nothing else comes out
  task automatic drain(string where, int limit = 20000);
    int waited;
    wait_ports_empty(limit, where);
    waited = 0;
    while ((model.closed_waiting() > 0 || model.flush_box >= 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (model.closed_waiting() > 0 || model.flush_box >= 0)
      fail($sformatf("%s: flushes missing after %0d cycles:%s", where, limit, model.describe()));
    wait_cycles(60);
  endtask

  task automatic expect_status(logic [31:0] expected, string where);
    logic [31:0] value;
    csr_read_register(STATUS, value);
    if (value !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h", where, value, expected));
  endtask

  task automatic final_checks(string where);
    drain(where);
    if (!model.idle())
      fail($sformatf("%s: rounds left open:%s", where, model.describe()));
    expect_status(model.quiet_status(), where);
    expect_counters(where);
  endtask

  // RESET SEQUENCES

  task automatic wait_ready(int limit, string where);
    int waited;
    waited = 0;
    while (!(pr0_ready === 1'b1 && pr1_ready === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(pr0_ready === 1'b1 && pr1_ready === 1'b1))
      fail($sformatf("%s: pair ports not ready %0d cycles after reset", where, limit));
  endtask

  task automatic start_up();
    wait_cycles(16);
    repeat (8)
      @(posedge cfg_clk);
    cfg_rst_n_request = 1'b1;
    repeat (2)
      @(posedge cfg_clk);
    @(posedge clk);
    rst_n_request = 1'b1;
    wait_ready(1000, "start-up");
    model.set_config(host_config);
  endtask

  // core reset in mid-traffic, with the ports offering pairs throughout
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    rst_n_request = 1'b0;
    wait_cycles(low_cycles);
  endtask

  // the queued pairs are offered from the first cycle after the release
  task automatic release_core_reset();
    @(posedge clk);
    rst_n_request = 1'b1;
  endtask

  // pairs queued from here on belong to the stream after the coming release
  task automatic clear_ports();
    stimulus_generation++;
    for (int port = 0; port < 2; port++) begin
      port_queue[port].delete();
      port_has_next[port] = 0;
    end
  endtask

  // READY BOUND AFTER A CORE RESET ALONE

  bit      release_checks;             // set by the reset runs
  bit      release_pending;
  int      release_count;
  realtime core_fall_time;
  realtime core_rise_time;
  realtime enable_write_time = -1.0e9;
  realtime cfg_reset_time = -1.0e9;
  realtime release_fastest;
  realtime release_slowest;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1)
      cfg_reset_time = $realtime;
    if (csr_req === 1'b1 && csr_write === 1'b1 && csr_addr == CTRL)
      enable_write_time = $realtime;
  end

  // CTRL.enable at 1 in the core's copy before rst_n falls, and neither it
  // nor the configuration side touched until the ports are ready
  function automatic bit release_qualifies();
    realtime quiet_from;
    quiet_from = core_fall_time - 32.0 * cfg_period_ns;
    return host_config.enable == 1'b1 && enable_write_time < quiet_from && cfg_reset_time < quiet_from;
  endfunction

  function automatic realtime release_earliest();
    return 3.0 * period_ns;
  endfunction

  function automatic realtime release_latest();
    realtime latest;
    latest = 4.0 * cfg_period_ns + 9.0 * period_ns - (core_rise_time - core_fall_time);
    return latest > 5.0 * period_ns ? latest : 5.0 * period_ns;
  endfunction

  function automatic void release_outside(bit ready, realtime elapsed);
    string state;
    string text;
    state = ready ? "ready" : "not ready";
    text = $sformatf("core reset release: ports %s %.3f ns after rst_n rose (low %.3f ns), bound %.3f to %.3f ns",
                     state, elapsed, core_rise_time - core_fall_time, release_earliest(), release_latest());
    fail(text);
    $error("%s", text);
  endfunction

  // A new fall before the ports are ready ends the measurement, and it fails
  // only if the bound had already passed.
  always @(negedge rst_n) begin
    if (release_pending && $realtime - core_rise_time > release_latest())
      release_outside(0, $realtime - core_rise_time);
    release_pending = 0;
    core_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    release_pending = release_checks && release_qualifies();
  end

  always @(pr0_ready or pr1_ready) begin
    realtime elapsed;
    if (release_pending && release_qualifies() && pr0_ready === 1'b1 && pr1_ready === 1'b1) begin
      release_pending = 0;
      elapsed = $realtime - core_rise_time;
      if (elapsed < release_earliest() || elapsed > release_latest())
        release_outside(1, elapsed);
      else begin
        $display("core release %0d: ports ready %.3f ns after rst_n rose, low %.3f ns, bound %.3f to %.3f ns",
                 release_count, elapsed, core_rise_time - core_fall_time, release_earliest(), release_latest());
        if (release_count == 0 || elapsed < release_fastest)
          release_fastest = elapsed;
        if (release_count == 0 || elapsed > release_slowest)
          release_slowest = elapsed;
        release_count++;
      end
    end
  end

  always @(negedge clk) begin
    if (release_pending && !release_qualifies())
      release_pending = 0;
    if (release_pending && $realtime - core_rise_time > release_latest()) begin
      release_outside(0, $realtime - core_rise_time);
      release_pending = 0;
    end
  end

  task automatic report_releases(string where, int expected);
    $display("%s: %0d core releases checked, ports ready %.3f to %.3f ns after rst_n rose", where, release_count,
             release_fastest, release_slowest);
    if (release_count != expected)
      fail($sformatf("%s: %0d core releases met the ready bound, %0d expected", where, release_count, expected));
  endtask

  // TESTS

  function automatic config_t tile_config(int count);
    config_t settings;
    settings = host_config;
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++)
        settings.tile_count[port][box] = 16'(count);
    return settings;
  endfunction

  // both ports valid every cycle, staggered rounds so that one box flushes
  // while the other accumulates
  task automatic test_workload();
    config_t settings;
    int sequence_boxes [$];
    int tiles_per_round;
    int rounds;
    int tile_pairs;
    int box0_left;
    int box1_left;
    real figure;

    tiles_per_round = 4;
    rounds = 4;
    tile_pairs = 400;
    settings = tile_config(tiles_per_round);
    settings.dest_id[0] = 16'h1A2B;
    settings.dest_id[1] = 16'h3C4D;
    write_config(settings);

    box0_left = tiles_per_round * rounds;
    box1_left = tiles_per_round * rounds;
    sequence_boxes.push_back(0);
    sequence_boxes.push_back(0);
    box0_left -= 2;
    while (box0_left > 0 || box1_left > 0) begin
      if (box1_left > 0) begin
        sequence_boxes.push_back(1);
        box1_left--;
      end
      if (box0_left > 0) begin
        sequence_boxes.push_back(0);
        box0_left--;
      end
    end
    total_accepted = 0;
    accepted_in_flush = 0;
    for (int port = 0; port < 2; port++)
      foreach (sequence_boxes[index])
        send_tile(port, sequence_boxes[index], tile_pairs);

    drain("workload", 60000);
    figure = real'(total_accepted) / real'(final_accept_cycle - first_accept_cycle + 1);
    $display("workload: %0d pairs from cycle %0d to %0d, %0d rounds flushed (%0d full)", total_accepted,
             first_accept_cycle, final_accept_cycle, model.rounds_flushed, model.full_flushes);
    $display("workload: %0d pairs taken while a flush was leaving", accepted_in_flush);
    $display("FIGURE sustained_pairs_per_cycle %.3f", figure);
    if (model.rounds_flushed != 2 * rounds)
      fail($sformatf("workload: %0d rounds flushed, expected %0d", model.rounds_flushed, 2 * rounds));
    final_checks("workload");
  endtask

  function automatic int bank_atom(int bank);
    return 4 * random.below(64) + bank;
  endfunction

  // A pair with both (B), one (O) or none (N) of its updates in the bank.
  // The other updates go to fixed banks, so an opening runs the same way
  // whatever the random atoms.
  function automatic pair_t bank_pair(int box, int bank, byte kind);
    case (kind)
      "B":     return make_pair(box, bank_atom(bank), box, bank_atom(bank), 0);
      "O":     if (random.below(2))
                 return make_pair(box, bank_atom(bank), box, bank_atom((bank + 2) % 4), 0);
               else
                 return make_pair(box, bank_atom((bank + 2) % 4), box, bank_atom(bank), 0);
      default: return make_pair(box, bank_atom((bank + 1) % 4), box, bank_atom((bank + 3) % 4), 0);
    endcase
  endfunction

  typedef struct {
    int    prefill;                    // pairs per port with both updates in the bank
    int    gap;                        // idle cycles after the prefill has been taken
    string port0;
    string port1;
  } opening_t;

  // One port's share of an opening: a letter per pair, a dot per idle cycle.
  // Two pairs for other banks follow, so an admission a cycle early or late
  // still shows in prN_ready.
  task automatic send_opening(int port, int box, int bank, string text);
    int gap;
    gap = 0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ".")
        gap++;
      else begin
        send(port, bank_pair(box, bank, text[index]), gap);
        gap = 0;
      end
    end
    send(port, bank_pair(box, bank, "N"));
    send(port, bank_pair(box, bank, "N"));
  endtask

  // same-atom updates close together, both ports on one atom, i equal to j,
  // the most negative force and sums that wrap
  task automatic test_hazards();
    int atom;
    int other;
    int bank;
    int length;
    opening_t openings [10];
    string kinds;
    pair_t pair;
    config_t settings;

    settings = host_config;
    settings.dest_id[0] = 16'h00A0;
    settings.dest_id[1] = 16'h00B1;
    write_config(settings);

    // Openings after a prefill of the bank's queue and an idle gap, one
    // string per port. At queue depths 8 and 16 they bring each of the
    // admission's space comparisons to the fill level at which it alone
    // decides, and a pair follows that shows the decision in prN_ready. A
    // request of one update meets the space exactly only when a flush read
    // has taken the queue's pop, so those comparisons are left out.
    openings = '{'{10, 7, "NBOBOO", "OBOO.O"}, '{7, 8, "B", "BBOBB"}, '{7, 9, "BBB.O", "BOOBB"},
                 '{7, 9, "O.BB", "NNBBNB"}, '{7, 9, "OO", "BBB"}, '{9, 6, "OO", ".BON"},
                 '{9, 8, "BOO", "OBO"}, '{8, 9, "NOBO", "BOBBB"}, '{11, 9, "OBNBO", "BBOO"},
                 '{0, 20, "BBO", "BBN"}};
    kinds = "BBOON";

    // no pair is held and no flush overlaps a pair here, so every prN_ready
    // follows from the admission rule
    admission.start();

    for (int box = 0; box < 2; box++) begin
      // distances 1 to 4 from one port
      for (int repeat_index = 0; repeat_index < 12; repeat_index++) begin
        atom = random.below(256);
        for (int gap = 0; gap < 4; gap++) begin
          other = (atom + 4 * random.range(1, 63)) % 256;
          send(0, make_pair(box, atom, box, other, 0), 20);
          send(0, make_pair(box, atom, box, (other + 4) % 256, 0), gap);
          send(0, make_pair(box, (other + 4) % 256, box, atom, 0), gap);
          send(0, make_pair(box, atom, box, atom, 0), gap);
        end
      end
      wait_ports_empty(5000, "hazards distances");

      // both ports on one atom in one cycle
      for (int repeat_index = 0; repeat_index < 40; repeat_index++) begin
        atom = random.below(256);
        other = random.below(256);
        send(0, make_pair(box, atom, box, other, 0), 6);
        send(1, make_pair(box, atom, box, other, 0), 6);
        send(0, make_pair(box, other, box, atom, 0), 0);
        send(1, make_pair(box, atom, box, atom, 0), 0);
      end
      wait_ports_empty(5000, "hazards same cycle");

      // extreme forces and wrapping sums
      atom = random.below(256);
      other = random.below(256);
      for (int index = 0; index < 700; index++) begin
        pair = make_pair(box, atom, box, other, 0);
        pair.force_x = 24'h800000;
        pair.force_y = 24'h7FFFFF;
        if (index % 3 == 0)
          pair.force_z = 24'h800000;
        send(index % 2, pair);
      end

      // hot atoms from both ports at full rate
      for (int index = 0; index < 600; index++) begin
        send(0, make_pair(box, 4 * random.below(3), box, 1 + 4 * random.below(2), 0));
        send(1, make_pair(box, 4 * random.below(3), box, 4 * random.below(2), 0));
      end

      // queues held full: both ports on one bank, then each on its own
      for (bank = 0; bank < 4; bank++)
        for (int index = 0; index < 60; index++)
          for (int port = 0; port < 2; port++)
            send(port, make_pair(box, bank_atom(bank), box, bank_atom(bank), 0));
      for (int shift = 1; shift < 4; shift++)
        for (bank = 0; bank < 4; bank++)
          for (int index = 0; index < 12; index++) begin
            send(0, make_pair(box, bank_atom(bank), box, bank_atom(bank), 0));
            send(1, make_pair(box, bank_atom((bank + shift) % 4), box, bank_atom((bank + shift) % 4), 0));
          end
      wait_ports_empty(5000, "hazards full queues");

      // openings, both ports starting together
      for (bank = 0; bank < 4; bank++)
        foreach (openings[index]) begin
          for (int count = 0; count < openings[index].prefill; count++)
            for (int port = 0; port < 2; port++)
              send(port, bank_pair(box, bank, "B"));
          wait_ports_empty(500, "hazards prefill");
          wait_cycles(openings[index].gap);
          send_opening(0, box, bank, openings[index].port0);
          send_opening(1, box, bank, openings[index].port1);
          wait_ports_empty(500, "hazards openings");
          wait_cycles(40);
        end

      // random bursts into partly drained queues
      for (int burst = 0; burst < 60; burst++) begin
        wait_cycles(random.below(20));
        bank = random.below(4);
        for (int port = 0; port < 2; port++) begin
          length = random.range(2, 8);
          for (int index = 0; index < length; index++)
            send(port, bank_pair(box, bank, kinds[random.below(5)]), (index == 0) ? random.below(2) : (random.below(4) == 0));
        end
        wait_ports_empty(500, "hazards bursts");
      end

      send(0, make_pair(box, 0, box, 0, 1));
      send(1, make_pair(box, 4, box, 8, 1));
      drain("hazards");
    end
    $display("hazards: admission model %s", admission.summary());
    final_checks("hazards");
  endtask

  // back-to-back rounds of one box with the other idle, on the same atoms
  task automatic test_rounds();
    config_t settings;
    int pairs;

    for (int box = 0; box < 2; box++) begin
      // one port carries the box, the other has a zero tile count
      settings = host_config;
      settings.dest_id[box] = 16'h0100 + 16'(box);
      settings.tile_count[box][box] = 1;
      settings.tile_count[1 - box][box] = 0;
      write_config(settings);
      for (int round = 0; round < 24; round++) begin
        pairs = random.range(0, 6);
        for (int index = 0; index < pairs; index++)
          send(box, make_pair(box, 4 * random.below(4), box, 4 * random.below(4) + random.below(2), 0));
        send(box, make_pair(box, 4, box, 8, 0));
        send(box, make_pair(box, 12, box, 4, 0));
        send(box, make_pair(box, 8, box, 12, 1));
      end
      drain("rounds back to back");

      // same atoms again after idle gaps of 1 to 40 cycles
      for (int round = 0; round < 12; round++) begin
        send(box, make_pair(box, 4, box, 8, 0), random.range(1, 40));
        send(box, make_pair(box, 12, box, 4, 0), random.below(3));
        send(box, make_pair(box, 8, box, 12, 1), random.below(3));
      end
      drain("rounds with gaps");
    end

    // both ports, short rounds of box 0 with box 1 idle
    settings = tile_config(1);
    write_config(settings);
    for (int round = 0; round < 16; round++) begin
      send_tile(0, 0, random.range(1, 12), 16);
      send_tile(1, 0, random.range(1, 12), 16);
    end
    drain("rounds both ports");

    reopen_behind_waiting_flits();
    final_checks("rounds");
  endtask

  // Box 0 reopens with a new DEST_ID0 while the last six flits of its
  // previous flush still wait at the packet port. Those flits keep the old
  // ID, and the next round's flits, whose flush starts behind them, carry
  // the new one.
  task automatic reopen_behind_waiting_flits();
    config_t settings;
    logic [31:0] value;
    int old_id_flits;
    int new_id_flits;

    settings = tile_config(1);
    settings.dest_id[0] = 16'h0005;
    settings.dest_id[1] = 16'h0007;
    write_config(settings);

    // first round: 22 atoms, 11 flits, none taken
    ready_mode = 4;
    ready_budget = 0;
    flit_ids.delete();
    log_flits = 1;
    for (int index = 0; index < 10; index++)
      send(0, make_pair(0, 2 * index, 0, 2 * index + 1, index == 9));
    send(1, make_pair(0, 20, 0, 21, 1));
    wait_ports_empty(200, "reopen first round");
    wait_cycles(100);
    expect_status(32'h0000_00F0, "reopen first flush held");

    // the new ID reaches the core while the flush is held
    settings.dest_id[0] = 16'h0009;
    write_config(settings);

    // the opening pairs of the second round wait for the flush
    send(0, make_pair(0, 40, 0, 41, 1));
    send(1, make_pair(0, 42, 0, 43, 1));
    wait_ports_empty(200, "reopen second round");
    wait_cycles(50);
    expect_status(32'h0000_00F0, "reopen pairs held");

    // five flits leave, the last six enter the buffer and the flush finishes
    ready_budget = 5;
    wait_cycles(200);
    if (flit_ids.size() != 5)
      fail($sformatf("reopen: %0d flits taken, expected 5", flit_ids.size()));
    csr_read_register(FLUSHES, value);
    if (value != model.flushes + 1)
      fail($sformatf("reopen: FLUSHES reads %0d with six flits waiting, expected %0d", value, model.flushes + 1));
    // the second round has opened, closed and started its flush behind them
    expect_status(32'h0000_00F0, "reopen second flush behind waiting flits");
    if (pkt_valid !== 1'b1)
      fail("reopen: no flit waiting at the packet port");

    ready_mode = 0;
    drain("reopen");
    log_flits = 0;
    old_id_flits = 0;
    new_id_flits = 0;
    foreach (flit_ids[index]) begin
      if (flit_ids[index] == 16'h0005)
        old_id_flits++;
      else if (flit_ids[index] == 16'h0009)
        new_id_flits++;
      if ((index < 11) != (flit_ids[index] == 16'h0005))
        fail($sformatf("reopen: flit %0d carries destination %h", index, flit_ids[index]));
    end
    if (old_id_flits != 11 || new_id_flits != 2)
      fail($sformatf("reopen: %0d flits with ID 0005 and %0d with 0009, expected 11 and 2", old_id_flits, new_id_flits));
  endtask

  // full-box flushes with pkt_ready low in random stretches
  task automatic test_stalls();
    config_t settings;
    settings = tile_config(2);
    settings.dest_id[0] = 16'hBEEF;
    settings.dest_id[1] = 16'hCAFE;
    write_config(settings);
    ready_mode = 1;
    for (int round = 0; round < 3; round++) begin
      for (int box = 0; box < 2; box++) begin
        send_full_tile(0, box, 40, 1);
        send_tile(1, box, 150);
        send_tile(0, box, 150);
        send_full_tile(1, box, 20, 1);
      end
    end
    drain("stalls");
    if (model.full_flushes < 6)
      fail($sformatf("stalls: %0d full flushes, expected 6", model.full_flushes));
    ready_mode = 2;
    for (int box = 0; box < 2; box++) begin
      send_full_tile(0, box, 0, 1);
      send_tile(0, box, 100);
      send_tile(1, box, 60);
      send_tile(1, box, 60);
    end
    drain("stalls random");

    // a flush held back by the packet port shows in STATUS
    ready_mode = 3;
    for (int tile = 0; tile < 2; tile++) begin
      send_tile(0, 1, 40);
      send_tile(1, 1, 40);
    end
    wait_ports_empty(2000, "stalls held flush");
    wait_cycles(100);
    expect_status(32'h0000_0F00, "stalls held flush");
    ready_mode = 0;
    final_checks("stalls");
  endtask

  // one full box with pkt_ready high: 128 flits on consecutive cycles
  task automatic measure_full_flush(int box, bit same_cycle, string where);
    int close_cycle;
    int first;
    send_full_tile(0, box, 30, 0);
    send_tile(1, box, 60, 256, 0);
    port_queue[1][port_queue[1].size() - 1].pair.tile_end = 0;
    wait_ports_empty(3000, where);
    wait_cycles(40);
    flit_cycles.delete();
    log_flits = 1;
    if (same_cycle) begin
      send(0, make_pair(box, random.below(256), box, random.below(256), 1), 3);
      send(1, make_pair(box, random.below(256), box, random.below(256), 1), 3);
    end
    else begin
      send(0, make_pair(box, random.below(256), box, random.below(256), 1));
      wait_ports_empty(100, where);
      wait_cycles(30);
      send(1, make_pair(box, random.below(256), box, random.below(256), 1));
    end
    wait_ports_empty(100, where);
    close_cycle = (last_accept_cycle[0] > last_accept_cycle[1]) ? last_accept_cycle[0] : last_accept_cycle[1];
    wait_cycles(300);
    log_flits = 0;
    if (flit_cycles.size() != 128) begin
      fail($sformatf("%s: %0d flits, expected 128", where, flit_cycles.size()));
      return;
    end
    first = flit_cycles[0];
    $display("%s: closing pair taken at cycle %0d, flits at cycles %0d to %0d (first after %0d cycles)", where,
             close_cycle, first, flit_cycles[127], first - close_cycle);
    if (first - close_cycle > 24)
      fail($sformatf("%s: first flit %0d cycles after the closing pair, limit 24", where, first - close_cycle));
    if (flit_cycles[127] - first != 127)
      fail($sformatf("%s: 128 flits took %0d cycles", where, flit_cycles[127] - first + 1));
  endtask

  task automatic test_fullflush();
    config_t settings;
    settings = host_config;
    settings.dest_id[0] = 16'h0F0F;
    settings.dest_id[1] = 16'hF0F0;
    write_config(settings);
    measure_full_flush(0, 0, "fullflush box 0");
    measure_full_flush(1, 1, "fullflush box 1");
    measure_full_flush(0, 1, "fullflush box 0 again");
    if (model.full_flushes != 3)
      fail($sformatf("fullflush: %0d full flushes, expected 3", model.full_flushes));

    // both boxes ready in one cycle, box 0 goes first
    send_tile(0, 2, 60);
    send_tile(1, 2, 60);
    port_queue[0][port_queue[0].size() - 1].pair.tile_end = 0;
    port_queue[1][port_queue[1].size() - 1].pair.tile_end = 0;
    wait_ports_empty(3000, "fullflush both boxes");
    wait_cycles(40);
    flit_boxes.delete();
    log_flits = 1;
    send(0, make_pair(0, 0, 1, 1, 1), 3);
    send(1, make_pair(0, 2, 1, 3, 1), 3);
    wait_ports_empty(100, "fullflush both boxes");
    if (last_accept_cycle[0] != last_accept_cycle[1])
      fail("fullflush: closing pairs not taken in one cycle");
    drain("fullflush both boxes");
    log_flits = 0;
    if (flit_boxes.size() == 0 || flit_boxes[0] != 0)
      fail("fullflush: box 1 flushed first although both boxes were ready together");

    // odd and small atom counts
    for (int atoms = 1; atoms <= 5; atoms++) begin
      for (int index = 0; index < atoms; index++)
        send(0, make_pair(1, 50 + index, 1, 50 + index, index == atoms - 1));
      send(1, make_pair(1, 50, 1, 50, 1));
    end
    final_checks("fullflush");
  endtask

  // unequal tile counts, tiles across both boxes, zero tile counts
  task automatic test_tiles();
    config_t settings;

    settings = host_config;
    settings.tile_count[0][0] = 3;
    settings.tile_count[1][0] = 2;
    settings.tile_count[0][1] = 2;
    settings.tile_count[1][1] = 3;
    settings.dest_id[0] = 16'h7001;
    settings.dest_id[1] = 16'h7002;
    write_config(settings);

    // port 0: box 0, both, box 0 (closes 0), box 1 (closes 1)
    // port 1: both, box 0 (closes 0), box 1, box 1 (closes 1)
    send_tile(0, 0, 200);
    send_tile(0, 2, 150);
    send_tile(1, 2, 180);
    wait_ports_empty(3000, "tiles first half");
    wait_cycles(40);
    expect_status(model.quiet_status(), "tiles before any close");
    send_tile(0, 0, 120);
    wait_ports_empty(3000, "tiles port 0 closes box 0");
    wait_cycles(40);
    expect_status(model.quiet_status(), "tiles box 0 closed by port 0 only");
    send_tile(1, 0, 120);
    send_tile(1, 1, 100);
    send_tile(0, 1, 100);
    wait_ports_empty(3000, "tiles second half");
    wait_cycles(300);
    expect_status(model.quiet_status(), "tiles box 1 closed by port 0 only");
    send_tile(1, 1, 90);
    drain("tiles unequal");
    if (!model.idle())
      fail($sformatf("tiles: rounds left open:%s", model.describe()));

    // two rounds per box with the counts swapped
    settings.tile_count[0][0] = 1;
    settings.tile_count[1][0] = 4;
    settings.tile_count[0][1] = 3;
    settings.tile_count[1][1] = 1;
    write_config(settings);
    for (int round = 0; round < 2; round++) begin
      send_tile(0, 2, 150);
      send_tile(0, 1, 150);
      send_tile(0, 1, 150);
      send_tile(1, 0, 80);
      send_tile(1, 0, 80);
      send_tile(1, 0, 80);
      send_tile(1, 2, 80);
    end
    drain("tiles swapped");

    // port 1 has no tiles for box 1, so box 1 closes on port 0 alone
    settings = tile_config(1);
    settings.tile_count[1][1] = 0;
    write_config(settings);
    for (int round = 0; round < 3; round++) begin
      send_tile(0, 1, 200);
      send_tile(0, 0, 200);
      send_tile(1, 0, 150, 256, 30);
    end
    drain("tiles zero count port 1");

    // port 0 has no tiles for box 0
    settings = tile_config(1);
    settings.tile_count[0][0] = 0;
    settings.tile_count[1][1] = 2;
    write_config(settings);
    for (int round = 0; round < 2; round++) begin
      send_tile(1, 0, 150);
      send_tile(1, 1, 100);
      send_tile(1, 1, 100);
      send_tile(0, 1, 150, 256, 30);
    end
    final_checks("tiles");
  endtask

  // out-of-range indices on ordinary and tile-end pairs
  task automatic test_range();
    config_t settings;
    logic [31:0] value;

    settings = host_config;
    settings.box_size[0] = 150;
    settings.box_size[1] = 200;
    settings.dest_id[0] = 16'h5150;
    settings.dest_id[1] = 16'h5200;
    write_config(settings);
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < 2; port++) begin
        send_tile(port, 0, 300);
        port_queue[port][port_queue[port].size() - 1].pair.slot_i = {1'b0, 8'(random.range(150, 255))};
        port_queue[port][port_queue[port].size() - 1].pair.slot_j = {1'b0, 8'(random.range(150, 255))};
        send_tile(port, 1, 300);
        port_queue[port][port_queue[port].size() - 1].pair.slot_i = {1'b1, 8'(random.range(200, 255))};
      end
    end
    drain("range sizes 150 and 200");
    expect_register(RANGE_ERRORS, model.range_errors[31:0], "range sizes 150 and 200");

    // a round with nothing in range sends one empty flit
    settings.box_size[1] = 1;
    write_config(settings);
    send(0, make_pair(1, 10, 1, 200, 0));
    send(0, make_pair(1, 255, 1, 1, 1));
    send(1, make_pair(1, 2, 1, 3, 1));
    drain("range empty box");
    send(0, make_pair(1, 0, 1, 5, 1));
    send(1, make_pair(1, 9, 1, 0, 1));
    drain("range size 1");

    // the opening pair is checked against the size it opens with
    settings.box_size[0] = 9'd100;
    settings.box_size[1] = 9'd256;
    write_config(settings);
    send(0, make_pair(0, 120, 0, 99, 0));
    send(0, make_pair(0, 100, 0, 0, 1));
    send(1, make_pair(0, 101, 0, 98, 1), 5);
    drain("range opening pair");

    // sizes above 256 drop nothing
    settings.box_size[0] = 9'd300;
    settings.box_size[1] = 9'd511;
    write_config(settings);
    send_tile(0, 2, 300);
    send_tile(1, 2, 300);
    drain("range large sizes");
    csr_read_register(RANGE_ERRORS, value);
    $display("range: %0d updates dropped", value);
    final_checks("range");
  endtask

  // a core reset clears the order error, then a normal round
  task automatic recover_from_deadlock(string where);
    pulse_core_reset(20);
    clear_ports();
    model.allow_order_violation = 0;
    send_tile(0, 0, 100);
    send_tile(0, 1, 100);
    send_tile(1, 1, 100);
    send_tile(1, 0, 100);
    release_core_reset();
    wait_ready(1000, where);
    drain(where);
    expect_status(32'h0, where);
    expect_counters(where);
  endtask

  // both ports stopped, no flit, STATUS with both boxes open and the error
  task automatic expect_deadlock(logic [31:0] expected, string where);
    int accepted;
    int flits;
    wait_cycles(300);
    accepted = total_accepted;
    flits = flits_total;
    wait_cycles(300);
    if (total_accepted != accepted || flits_total != flits)
      fail($sformatf("%s: traffic still moving", where));
    if (port_queue[0].size() == 0 || port_queue[1].size() == 0)
      fail($sformatf("%s: a port did not stop", where));
    if (!model.order_violation)
      fail($sformatf("%s: the model saw no deadlock", where));
    expect_status(expected, where);
    expect_counters(where);
  endtask

  // one port waits for a box that the other has still to close, no error
  task automatic expect_waiting(logic [31:0] expected, string where);
    int accepted;
    wait_cycles(300);
    accepted = total_accepted;
    wait_cycles(200);
    if (total_accepted != accepted)
      fail($sformatf("%s: pairs taken while a port should wait", where));
    expect_status(expected, where);
  endtask

  // the ports may close the boxes in any order, and only a pair held on
  // each port for a box that the other port has not closed stops traffic
  task automatic test_order();
    config_t settings;

    settings = tile_config(1);
    settings.dest_id[0] = 16'h0D00;
    settings.dest_id[1] = 16'h0D01;
    write_config(settings);

    // opposite orders
    send_tile(0, 0, 60);
    send_tile(1, 1, 60);
    wait_ports_empty(1000, "order opposite");
    wait_cycles(60);
    expect_status(32'h0000_0530, "order opposite, each box closed once");
    send_tile(0, 1, 60);
    send_tile(1, 0, 60);
    drain("order opposite");
    expect_status(32'h0, "order opposite");

    // opposite orders at full rate, and with the closing pairs in one cycle
    for (int round = 0; round < 3; round++) begin
      send_tile(0, 0, 40 + random.below(20));
      send_tile(0, 1, 40 + random.below(20));
      send_tile(1, 1, 40 + random.below(20));
      send_tile(1, 0, 40 + random.below(20));
    end
    drain("order full rate");
    send(0, make_pair(0, 5, 0, 6, 1), 4);
    send(1, make_pair(1, 7, 1, 8, 1), 4);
    wait_ports_empty(100, "order same cycle");
    if (last_accept_cycle[0] != last_accept_cycle[1])
      fail("order: the two closing pairs were not taken in one cycle");
    wait_cycles(60);
    expect_status(32'h0000_0530, "order same cycle");
    send(0, make_pair(1, 9, 1, 10, 1));
    send(1, make_pair(0, 11, 0, 12, 1));
    drain("order same cycle");
    expect_status(32'h0, "order same cycle");

    // port 0 waits for box 0 while port 1 is idle, then while port 1 closes
    // box 1 and, last, box 0
    send_tile(0, 0, 30);
    send_tile(0, 0, 30);
    send_tile(0, 1, 30);
    expect_waiting(32'h0000_0030, "order port 0 waits, port 1 idle");
    send_tile(1, 1, 30);
    expect_waiting(32'h0000_0530, "order port 0 waits, port 1 closed box 1");
    send_tile(1, 0, 30);
    send_tile(1, 0, 30);
    drain("order port 0 waits");

    // each port waits for a box that both have closed, behind a flush
    // held by the packet port
    ready_mode = 3;
    send_tile(0, 1, 40);
    send_tile(1, 1, 40);
    send_tile(0, 0, 30);
    send_tile(1, 0, 30);
    send_tile(0, 0, 20);
    send_tile(1, 1, 20);
    expect_waiting(32'h0000_0F70, "order both wait for boxes closed twice");
    ready_mode = 0;
    send_tile(0, 1, 20);
    send_tile(1, 0, 20);
    drain("order both wait for boxes closed twice");

    // port 0 waits for box 0, which both have closed, and port 1 for box 1,
    // which only port 1 has closed
    ready_mode = 3;
    send_tile(0, 0, 40);
    send_tile(1, 0, 40);
    send_tile(1, 1, 30);
    send_tile(0, 0, 20);
    send_tile(1, 1, 20);
    expect_waiting(32'h0000_05F0, "order one waits alone");
    ready_mode = 0;
    send_tile(0, 1, 20);
    send_tile(0, 1, 20);
    send_tile(1, 0, 20);
    drain("order one waits alone");
    expect_status(32'h0, "order without deadlock");

    // each port opens the next round of the box that it alone has closed
    model.allow_order_violation = 1;
    send_tile(0, 0, 50);
    send_tile(0, 0, 20);
    send_tile(1, 1, 50);
    send_tile(1, 1, 20);
    expect_deadlock(32'h0000_0532, "order deadlock");
    recover_from_deadlock("order recovery 1");

    // the same with the waiting pairs across both boxes, closing in one cycle
    model.allow_order_violation = 1;
    send(0, make_pair(1, 20, 1, 21, 1), 4);
    send(1, make_pair(0, 22, 0, 23, 1), 4);
    send(0, make_pair(1, 24, 0, 25, 0));
    send(1, make_pair(1, 26, 0, 27, 0));
    send_tile(0, 0, 10);
    send_tile(1, 1, 10);
    expect_deadlock(32'h0000_0352, "order deadlock across boxes");
    recover_from_deadlock("order recovery 2");
    final_checks("order");
  endtask

  // register port: back-to-back requests, read-back, counters, one ack each
  task automatic test_csr();
    config_t settings;
    logic [31:0] values [10];
    int ids [$];
    int accepted;

    // reset values
    expect_all_registers("csr reset values");
    expect_status(32'h0, "csr reset status");
    expect_counters("csr reset counters");

    // random values, written back to back, read back to back
    for (int pass = 0; pass < 3; pass++) begin
      ids.delete();
      for (int addr = 0; addr <= 9; addr++) begin
        values[addr] = random.next();
        if (addr == CTRL)
          values[addr][0] = 1'b1;
        if (addr != STATUS)
          ids.push_back(csr_post(1, 6'(addr), values[addr]));
      end
      csr_wait_for(ids[$]);
      expect_all_registers("csr read-back");
    end

    // read-only and unmapped addresses
    csr_random_gaps = 1;
    for (int addr = 10; addr < 64; addr++) begin
      if (addr >= 16 && addr <= 20)
        continue;
      csr_write_register(6'(addr), random.next());
      expect_register(6'(addr), 32'h0, "csr unmapped");
    end
    for (int addr = 1; addr <= 20; addr++)
      if (addr == 1 || (addr >= 16 && addr <= 20))
        csr_write_register(6'(addr), 32'hFFFF_FFFF);
    expect_status(32'h0, "csr status after write");
    expect_counters("csr counters after write");
    expect_all_registers("csr after read-only writes");
    csr_random_gaps = 0;

    // a round whose registers change while it runs
    settings = tile_config(2);
    settings.enable = 1'b1;
    settings.box_size[0] = 9'd256;
    settings.box_size[1] = 9'd256;
    settings.dest_id[0] = 16'h1111;
    settings.dest_id[1] = 16'h2222;
    write_config(settings);
    send_tile(0, 0, 300);
    send_tile(1, 0, 300);
    send_tile(0, 1, 300);
    send_tile(1, 1, 300);
    wait_cycles(100);
    expect_counter_live(PAIRS_ACCEPTED, "csr live pairs");
    expect_counter_live(STALL_CYCLES, "csr live stalls");
    expect_counter_live(FLITS_SENT, "csr live flits");
    wait_ports_empty(3000, "csr first tiles");
    settings.dest_id[0] = 16'h3333;
    settings.dest_id[1] = 16'h4444;
    settings.box_size[0] = 9'd100;
    settings.tile_count[0][1] = 1;
    settings.tile_count[1][1] = 3;
    write_config(settings);
    expect_status(model.quiet_status(), "csr mid-round");
    send_tile(0, 0, 200);
    send_tile(1, 0, 200);
    send_tile(0, 1, 200);
    send_tile(1, 1, 200);
    // next rounds see the new values
    send_tile(0, 0, 200);
    send_tile(0, 0, 200);
    send_tile(1, 0, 200);
    send_tile(1, 0, 200);
    send_tile(0, 1, 200);
    send_tile(1, 1, 100);
    send_tile(1, 1, 100);
    send_tile(1, 1, 100);
    wait_cycles(200);
    expect_counter_live(PAIRS_ACCEPTED, "csr live pairs");
    expect_counter_live(FLUSHES, "csr live flushes");
    expect_counter_live(RANGE_ERRORS, "csr live range errors");
    drain("csr rounds");

    // disable stops the ports, enable resumes them
    settings = tile_config(1);
    settings.box_size[0] = 9'd256;
    write_config(settings);
    send_tile(0, 0, 400);
    send_tile(1, 0, 400);
    wait_cycles(100);
    csr_write_register(CTRL, 32'h0);
    wait_cycles(100);
    accepted = total_accepted;
    wait_cycles(200);
    if (total_accepted != accepted)
      fail("csr: pairs taken while CTRL.enable is 0");
    expect_counter_live(STALL_CYCLES, "csr stalls while disabled");
    expect_register(CTRL, 32'h0, "csr disabled");
    csr_write_register(CTRL, 32'h1);
    drain("csr enable");

    // back-to-back counter reads
    ids.delete();
    for (int index = 0; index < 10; index++)
      ids.push_back(csr_post(0, 6'(PAIRS_ACCEPTED + index % 5), 32'h0));
    csr_wait_for(ids[$]);
    if (csr_result[ids[0]] !== model.pairs_accepted[31:0] || csr_result[ids[5]] !== model.pairs_accepted[31:0])
      fail($sformatf("csr: back-to-back PAIRS_ACCEPTED %0d %0d, expected %0d", csr_result[ids[0]], csr_result[ids[5]], model.pairs_accepted));
    if (csr_result[ids[1]] !== model.flits_sent[31:0] || csr_result[ids[6]] !== model.flits_sent[31:0])
      fail("csr: back-to-back FLITS_SENT mismatch");
    final_checks("csr");
  endtask

  // core reset alone, after an odd and an even number of register writes
  task automatic test_core_reset();
    config_t settings;
    int id;

    release_checks = 1;
    settings = tile_config(2);
    settings.dest_id[0] = 16'h0C00;
    write_config(settings);
    $display("core_reset: %0d register writes before the first reset", register_writes);
    if (register_writes % 2 != 1)
      fail("core_reset: bench expected an odd write count");

    // mid-traffic, ports offering from the first cycle after the release
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++)
        send_tile(port, box, 400);
    wait_cycles(300);
    pulse_core_reset(8);
    clear_ports();
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++) begin
        send_tile(port, box, 200);
        send_tile(port, box, 200);
      end
    release_core_reset();
    wait_ready(1000, "core reset after odd writes");
    $display("core_reset: ports ready %0d cycles after the release", cycle - release_cycle);
    drain("core reset after odd writes");
    expect_counters("core reset after odd writes");

    // one more write makes the count even
    settings.dest_id[1] = 16'h0C11;
    write_config(settings);
    $display("core_reset: %0d register writes before the second reset", register_writes);
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++)
        send_tile(port, box, 400);
    wait_cycles(250);
    pulse_core_reset(30);
    expect_status(32'h1, "core reset status");
    csr_counter_blocked = 1;
    id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
    wait_cycles(150);
    if (csr_completed >= id)
      fail("core_reset: counter read finished during core reset");
    clear_ports();
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++) begin
        send_tile(port, box, 200);
        send_tile(port, box, 200);
      end
    release_core_reset();
    @(posedge cfg_clk);
    csr_counter_blocked = 0;
    csr_wait_for(id);
    if (csr_result[id] > csr_high[id])
      fail($sformatf("core_reset: counter read across reset gave %0d, at most %0d expected", csr_result[id], csr_high[id]));
    wait_ready(1000, "core reset after even writes");
    drain("core reset after even writes");
    expect_counters("core reset after even writes");

    // counter reads that meet a core reset, after odd and even read counts
    counter_read_in_reset(1, "counter read in reset, odd count");
    counter_read_in_reset(0, "counter read in reset, even count");
    for (int offset = 0; offset < 18; offset += 2)
      counter_read_before_reset(offset, $sformatf("counter read %0d cycles before reset", offset));

    // a third reset while idle, then short tiles
    pulse_core_reset(5);
    clear_ports();
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++) begin
        send_tile(port, box, 3);
        send_tile(port, box, 2);
      end
    release_core_reset();
    wait_ready(1000, "core reset while idle");
    drain("core reset while idle");

    // registers written while the core is held in reset reach it afterwards
    pulse_core_reset(20);
    clear_ports();
    settings.dest_id[0] = 16'h0DD0;
    settings.dest_id[1] = 16'h0DD1;
    settings.box_size[0] = 9'd180;
    settings.tile_count[1][1] = 3;
    write_config(settings);
    release_core_reset();
    wait_ready(1000, "core reset with writes");
    settle_config();
    for (int box = 0; box < 2; box++) begin
      send_tile(0, box, 150);
      send_tile(0, box, 150);
      send_tile(1, box, 100);
      send_tile(1, box, 100);
    end
    send_tile(1, 1, 100);
    report_releases("core_reset", 15);
    final_checks("core_reset");
  endtask


  // The specification bounds no counter read, so a read that waits for the
  // core gets the 32 cfg_clk cycles that it allows for the bundle after a
  // reset. The handshake itself needs about six.
  localparam int COUNTER_READ_BOUND = 32;

  // a short round on both boxes, so that PAIRS_ACCEPTED is not zero
  task automatic counter_traffic(string where);
    for (int port = 0; port < 2; port++)
      for (int box = 0; box < 2; box++) begin
        send_tile(port, box, 3);
        send_tile(port, box, 2);
      end
    drain(where);
    if (model.pairs_accepted == 0)
      fail($sformatf("%s: no pairs before the reset", where));
  endtask

  task automatic wait_counter_result(int id, int release_cfg_cycle, string where);
    while (!csr_result.exists(id) && cfg_cycle - release_cfg_cycle < COUNTER_READ_BOUND)
      @(posedge cfg_clk);
    if (!csr_result.exists(id))
      fail($sformatf("%s: no csr_ack %0d cfg_clk cycles after the core reset ended", where, COUNTER_READ_BOUND));
    csr_wait_for(id);
  endtask

  // A read started while the core is in reset is answered only after it,
  // with the cleared counter. After an odd number of reads a toggling
  // request would find the core's reset copy already answering.
  task automatic counter_read_in_reset(int parity, string where);
    int id;
    int released_at;

    counter_traffic(where);
    expect_register(PAIRS_ACCEPTED, model.pairs_accepted[31:0], where);
    if (counter_reads % 2 != parity)
      expect_register(FLUSHES, model.flushes[31:0], where);
    if (counter_reads % 2 != parity)
      fail($sformatf("%s: %0d counter reads, bench expected the other parity", where, counter_reads));

    pulse_core_reset(8);
    csr_counter_blocked = 1;
    id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
    wait_cycles(150);
    if (csr_req !== 1'b1 || csr_result.exists(id))
      fail($sformatf("%s: counter read not waiting during the core reset", where));
    release_core_reset();
    @(negedge clk);
    released_at = cfg_cycle;
    csr_counter_blocked = 0;
    wait_counter_result(id, released_at, where);
    if (csr_result[id] !== 32'h0)
      fail($sformatf("%s: PAIRS_ACCEPTED reads %0d after the core reset, expected 0", where, csr_result[id]));
    wait_ready(1000, where);
    expect_counters(where);
  endtask

  // A read whose request is up when rst_n falls returns the count from
  // before the reset or the cleared one, and never hangs.
  task automatic counter_read_before_reset(int offset, string where);
    int id;
    int released_at;
    longint old_count;

    counter_traffic(where);
    old_count = model.pairs_accepted;
    id = csr_post(0, PAIRS_ACCEPTED, 32'h0);
    while (csr_req !== 1'b1)
      @(posedge clk);
    wait_cycles(offset);
    pulse_core_reset(12);
    release_core_reset();
    @(negedge clk);
    released_at = cfg_cycle;
    wait_counter_result(id, released_at, where);
    if (csr_result[id] !== 32'h0 && csr_result[id] !== old_count[31:0])
      fail($sformatf("%s: PAIRS_ACCEPTED reads %0d, expected %0d or 0", where, csr_result[id], old_count));
    wait_ready(1000, where);
  endtask

  // After rst_n rises the core holds a bundle within 32 cfg_clk cycles
  // (128 ns, 144 clk cycles), and prN_ready is a flop loaded from the
  // core's configuration copy, so both ports are ready 146 cycles after the
  // edge that first samples rst_n high.
  localparam int SHORT_RESET_READY_BOUND = 146;

  // A round on both boxes that depends on every configured value: unequal
  // tile counts, indices above the box sizes and the two destination IDs.
  task automatic configured_round(string where);
    send_tile(0, 0, 3, 160);
    send_tile(0, 0, 2, 160);
    send_tile(1, 0, 4, 160);
    send_tile(0, 1, 2, 256);
    send_tile(1, 1, 2, 256);
    send_tile(1, 1, 3, 256);
    send_tile(1, 1, 1, 256);
    drain(where);
    if (!model.idle())
      fail($sformatf("%s: rounds left open:%s", where, model.describe()));
  endtask

  // Core resets of three clk cycles, shorter than one cfg_clk period, with
  // the falling edge of rst_n in each ninth of the cfg_clk period.
  task automatic test_short_reset();
    config_t settings;
    real phases [$];
    real phase;
    real widest;
    int released_at;
    int ready_after;
    int waited;

    release_checks = 1;
    settings = host_config;
    settings.dest_id[0] = 16'h0A53;
    settings.dest_id[1] = 16'h0B35;
    settings.box_size[0] = 9'd120;
    settings.box_size[1] = 9'd200;
    settings.tile_count[0][0] = 2;
    settings.tile_count[1][0] = 1;
    settings.tile_count[0][1] = 1;
    settings.tile_count[1][1] = 3;
    write_config(settings);
    configured_round("short reset before");

    for (int pulse = 0; pulse < 9; pulse++) begin
      // with a flush's flits left at the packet port on odd pulses
      if (pulse % 2 == 1) begin
        ready_mode = 3;
        send(0, make_pair(0, 1, 0, 2, 1));
        send(0, make_pair(0, 5, 0, 6, 1));
        send(1, make_pair(0, 3, 0, 4, 1));
        wait_ports_empty(100, "short reset flits");
        wait_cycles(40);
        if (pkt_valid !== 1'b1)
          fail("short reset: no flit waiting before the reset");
      end

      // rst_n falls on the negedge after the posedge picked here
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        phase = $realtime + period_ns / 2.0 - cfg_rise_time;
        if (phase >= cfg_period_ns)
          phase -= cfg_period_ns;
      end while (int'($floor(phase * 9.0 / cfg_period_ns)) != pulse && waited < 2000);
      phases.push_back(phase);
      rst_n_request = 1'b0;
      wait_cycles(3);
      rst_n_request = 1'b1;

      // From the edge that takes the reset values until the bundle is back.
      // The bench's negedge step runs first, so the checks wait a little.
      @(negedge clk);
      #0.01;
      released_at = cycle;
      ready_after = -1;
      while (cycle - released_at <= SHORT_RESET_READY_BOUND) begin
        if (pr0_ready === 1'b1 && pr1_ready === 1'b1) begin
          ready_after = cycle - released_at;
          break;
        end
        if (pr0_ready !== 1'b0 || pr1_ready !== 1'b0 || pkt_valid !== 1'b0)
          fail($sformatf("short reset %0d: pair ready %b%b, pkt_valid %b before the bundle is back", pulse,
                         pr1_ready, pr0_ready, pkt_valid));
        @(negedge clk);
        #0.01;
      end
      $display("short reset %0d: rst_n fell %.3f ns after a cfg_clk edge, ports ready after %0d cycles", pulse, phase, ready_after);
      if (ready_after < 0) begin
        fail($sformatf("short reset %0d: pair ports not ready within %0d cycles", pulse, SHORT_RESET_READY_BOUND));
        wait_ready(3000, "short reset");
      end
      ready_mode = 0;

      // nothing written since the configuration above
      configured_round($sformatf("short reset %0d", pulse));
    end

    // the nine phases cover the cfg_clk period
    phases.sort();
    widest = phases[0] + 4.0 - phases[$];
    for (int index = 1; index < phases.size(); index++)
      if (phases[index] - phases[index - 1] > widest)
        widest = phases[index] - phases[index - 1];
    if (widest > 2.0 * cfg_period_ns / 9.0)
      fail($sformatf("short reset: phases leave a gap of %.3f ns", widest));
    report_releases("short_reset", 9);
    final_checks("short_reset");
  endtask

  // configuration reset alone, with rounds in flight
  task automatic test_cfg_reset();
    config_t settings;
    int id;

    settings = tile_config(2);
    settings.dest_id[0] = 16'hA5A5;
    settings.dest_id[1] = 16'h5A5A;
    settings.box_size[0] = 9'd200;
    write_config(settings);
    // both boxes open before the reset
    for (int port = 0; port < 2; port++) begin
      send_tile(port, 2, 600);
      send_tile(port, 0, 500);
      send_tile(port, 1, 500);
    end
    wait_cycles(200);

    // reset, with a read queued for the first cycle after it
    @(posedge cfg_clk);
    cfg_rst_n_request = 1'b0;
    repeat (6)
      @(posedge cfg_clk);
    id = csr_post(0, CTRL, 32'h0);
    cfg_rst_n_request = 1'b1;
    csr_wait_for(id);
    if (csr_result[id] !== 32'h1)
      fail($sformatf("cfg_reset: CTRL reads %h in the first access after reset", csr_result[id]));
    expect_all_registers("cfg_reset read-back");
    settle_config();
    if (port_queue[0].size() == 0 || port_queue[1].size() == 0)
      fail("cfg_reset: traffic finished before the reset settled");

    // later rounds run on reset values
    for (int port = 0; port < 2; port++) begin
      send_tile(port, 0, 300);
      send_tile(port, 1, 300);
    end
    drain("cfg_reset traffic");

    // reset while idle, then a write in the first cycle after it
    @(posedge cfg_clk);
    cfg_rst_n_request = 1'b0;
    repeat (3)
      @(posedge cfg_clk);
    id = csr_post(1, DEST_ID1, 32'h0000_6789);
    cfg_rst_n_request = 1'b1;
    csr_wait_for(id);
    expect_all_registers("cfg_reset write after reset");
    settle_config();
    for (int port = 0; port < 2; port++)
      send_tile(port, 1, 200);
    final_checks("cfg_reset");
  endtask

  // WATCHDOG AND MAIN SEQUENCE

  initial begin
    real limit_ns;
    limit_ns = 80000.0;
    #(limit_ns);
    $display("ERROR watchdog: run stopped at %0.1f ns, cycle %0d, register port state %0d, %0d and %0d pairs queued, model:%s",
             $realtime, cycle, csr_state, port_queue[0].size(), port_queue[1].size(), model.describe());
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (model != null && model.errors + admission.errors + errors > 40) begin
      $display("BENCH FAIL (too many errors)");
      $finish;
    end
  end

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rst_n_request = 1'b0;
    cfg_rst_n_request = 1'b0;
    pr0_valid = 1'b0;
    pr1_valid = 1'b0;
    {pr0_slot_i, pr0_slot_j, pr0_force_x, pr0_force_y, pr0_force_z, pr0_tile_end} = '0;
    {pr1_slot_i, pr1_slot_j, pr1_force_x, pr1_force_y, pr1_force_z, pr1_tile_end} = '0;
    pkt_ready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    cfg_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_releases = 0;
    core_checks = 0;
    cfg_low_edges = 0;
    cfg_high_edges = 0;
    cfg_checks = 0;
    stall_low = 0;
    stall_high = 0;
    ready_mode = 0;
    ready_stretch = 0;
    flit_held = 0;
    log_flits = 0;
    flits_total = 0;
    total_accepted = 0;
    accepted_in_flush = 0;
    first_accept_cycle = 0;
    final_accept_cycle = 0;
    register_writes = 0;
    csr_state = 0;
    csr_hold = 0;
    csr_issued = 0;
    csr_completed = 0;
    csr_gap = 0;
    csr_random_gaps = 0;
    csr_counter_blocked = 0;
    csr_ack_before = 1'b0;
    counter_reads = 0;
    ready_budget = 0;
    release_cycle = 0;
    stimulus_generation = 0;
    for (int port = 0; port < 2; port++) begin
      port_has_next[port] = 0;
      port_offered[port] = 0;
      port_transfer[port] = 0;
      port_wait[port] = 0;
      port_generation[port] = 0;
      last_accept_cycle[port] = 0;
    end
    host_config = reset_config();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    junk_random = new(64'(seed) + 64'd77);
    random = new({32'(seed), 32'h0}
                 ^ {8'(test_name.len()), test_name.len() > 0 ? 8'(test_name[0]) : 8'h0,
                    test_name.len() > 1 ? 8'(test_name[1]) : 8'h0, test_name.len() > 2 ? 8'(test_name[2]) : 8'h0, 32'h0});
    model = new();
    admission = new();
    $display("test %s seed %0d clock %0.6f ns", test_name, seed, period_ns);

    start_up();
    case (test_name)
      "workload":   test_workload();
      "hazards":    test_hazards();
      "rounds":     test_rounds();
      "stalls":     test_stalls();
      "fullflush":  test_fullflush();
      "tiles":      test_tiles();
      "range":      test_range();
      "order":      test_order();
      "csr":        test_csr();
      "core_reset": test_core_reset();
      "cfg_reset":  test_cfg_reset();
      "short_reset": test_short_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d pairs, %0d flits, %0d rounds flushed, %0d cycles", test_name, total_accepted, flits_total,
             model.rounds_flushed, cycle);
    if (errors + model.errors + admission.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + model.errors + admission.errors);
    $finish;
  end

endmodule
