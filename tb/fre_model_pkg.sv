package fre_model_pkg;

  // PAIR AND CONFIGURATION TYPES

  typedef struct packed {
    logic [8:0]  slot_i;
    logic [8:0]  slot_j;
    logic [23:0] force_x;
    logic [23:0] force_y;
    logic [23:0] force_z;
    logic        tile_end;
  } pair_t;

  typedef struct packed {
    logic                  enable;
    logic [1:0][15:0]      dest_id;        // [box]
    logic [1:0][8:0]       box_size;       // [box]
    logic [1:0][1:0][15:0] tile_count;     // [port][box]
  } config_t;

  function automatic config_t reset_config();
    config_t value;
    value.enable = 1'b1;
    for (int box = 0; box < 2; box++) begin
      value.dest_id[box] = 16'h0;
      value.box_size[box] = 9'd256;
      for (int port = 0; port < 2; port++)
        value.tile_count[port][box] = 16'd1;
    end
    return value;
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical across simulators and seeds.

  class fre_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // ONE ROUND OF ONE BOX

  class fre_round;
    int          box;
    int          number;
    logic [15:0] dest_id;
    logic [8:0]  box_size;
    logic [15:0] tile_count [2];
    bit          closed [2];
    logic [95:0] sum [256];                // {z, y, x}
    bit          touched [256];
    bit          delivered [256];
    int          touched_count;
    int          delivered_count;
    int          close_cycle;

    function new(int box_index, int round_number, config_t settings);
      box = box_index;
      number = round_number;
      dest_id = settings.dest_id[box_index];
      box_size = settings.box_size[box_index];
      for (int port = 0; port < 2; port++) begin
        tile_count[port] = settings.tile_count[port][box_index];
        closed[port] = (tile_count[port] == 0);
      end
      for (int atom = 0; atom < 256; atom++) begin
        sum[atom] = '0;
        touched[atom] = 0;
        delivered[atom] = 0;
      end
      touched_count = 0;
      delivered_count = 0;
      close_cycle = -1;
    endfunction

    function bit both_closed();
      return closed[0] && closed[1];
    endfunction
  endclass

  // MODEL

  class fre_model;
    config_t     core_config;
    fre_round    rounds [2][$];            // unflushed rounds per box, oldest first
    int          next_number [2];
    int          current_round [2][2];     // [port][box]
    int          tiles_seen [2][2];        // [port][box]
    bit          tile_referenced [2][2];    // [port][box]
    pair_t       held_pairs [2][$];         // [port], from the first held pair on
    int          flush_box;
    bit          order_violation;
    bit          allow_order_violation;

    longint unsigned pairs_accepted;
    longint unsigned flits_sent;
    longint unsigned flushes;
    longint unsigned range_errors;
    longint unsigned rounds_flushed;
    int          full_flushes;

    int          cycle;
    int          errors;
    int          max_reports;
    string       name;

    function new();
      core_config = reset_config();
      errors = 0;
      max_reports = 40;
      cycle = 0;
      allow_order_violation = 0;
      rounds_flushed = 0;
      full_flushes = 0;
      name = "model";
      reset();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_reports)
        $display("ERROR cycle %0d %s: %s", cycle, name, text);
    endfunction

    // core reset discards every round and every count
    function void reset();
      for (int box = 0; box < 2; box++) begin
        rounds[box].delete();
        next_number[box] = 0;
        for (int port = 0; port < 2; port++) begin
          current_round[port][box] = 0;
          tiles_seen[port][box] = 0;
          tile_referenced[port][box] = 0;
        end
      end
      held_pairs[0].delete();
      held_pairs[1].delete();
      flush_box = -1;
      order_violation = 0;
      pairs_accepted = 0;
      flits_sent = 0;
      flushes = 0;
      range_errors = 0;
    endfunction

    function void set_config(config_t settings);
      core_config = settings;
    endfunction

    function fre_round find_round(int box, int number);
      foreach (rounds[box][index])
        if (rounds[box][index].number == number)
          return rounds[box][index];
      return null;
    endfunction

    // skip rounds that a zero tile count closed for this port at their opening
    function void advance_port(int port, int box);
      fre_round round;
      forever begin
        round = find_round(box, current_round[port][box]);
        if (round == null || !round.closed[port])
          return;
        current_round[port][box]++;
        tiles_seen[port][box] = 0;
      end
    endfunction

    function fre_round open_round(int box);
      fre_round round;
      round = new(box, next_number[box], core_config);
      next_number[box]++;
      rounds[box].push_back(round);
      for (int port = 0; port < 2; port++)
        advance_port(port, box);
      return round;
    endfunction

    // round of box that a pair on port belongs to, opened on first reference
    function fre_round port_round(int port, int box);
      fre_round round;
      round = find_round(box, current_round[port][box]);
      while (round == null) begin
        if (current_round[port][box] < next_number[box]) begin
          error($sformatf("port %0d box %0d round %0d already flushed", port, box, current_round[port][box]));
          return null;
        end
        void'(open_round(box));
        round = find_round(box, current_round[port][box]);
      end
      if (round.tile_count[port] == 0)
        error($sformatf("stimulus: port %0d references box %0d whose tile count for it is zero", port, box));
      return round;
    endfunction

    function void accumulate(fre_round round, logic [7:0] atom, pair_t pair, bit negate);
      logic [31:0] component [3];
      logic [23:0] force_value [3];
      force_value[0] = pair.force_x;
      force_value[1] = pair.force_y;
      force_value[2] = pair.force_z;
      if ({1'b0, atom} >= round.box_size) begin
        range_errors++;
        return;
      end
      for (int axis = 0; axis < 3; axis++) begin
        component[axis] = {{8{force_value[axis][23]}}, force_value[axis]};
        if (negate)
          component[axis] = -component[axis];
        round.sum[atom][axis*32 +: 32] = round.sum[atom][axis*32 +: 32] + component[axis];
      end
      if (!round.touched[atom]) begin
        round.touched[atom] = 1;
        round.touched_count++;
      end
    endfunction

    // The port has closed the open round of the box and waits for its flush.
    function bit holds_box(int port, int box);
      advance_port(port, box);
      return rounds[box].size() > 0 && rounds[box][0].number < current_round[port][box];
    endfunction

    function bit holds(int port, pair_t pair);
      return holds_box(port, pair.slot_i[8]) || holds_box(port, pair.slot_j[8]);
    endfunction

    // held for a box that the other port has not closed yet
    function bit held_alone(int port);
      pair_t pair;
      int box;
      if (held_pairs[port].size() == 0)
        return 0;
      pair = held_pairs[port][0];
      for (int slot = 0; slot < 2; slot++) begin
        box = (slot == 0) ? pair.slot_i[8] : pair.slot_j[8];
        if (holds_box(port, box) && !rounds[box][0].closed[1 - port])
          return 1;
      end
      return 0;
    endfunction

    // Both heads held alone can never move again, which is the order error.
    function void check_deadlock();
      if (order_violation || !held_alone(0) || !held_alone(1))
        return;
      order_violation = 1;
      if (!allow_order_violation)
        error("stimulus: each port holds a pair for a box only it has closed");
    endfunction

    // pairs behind a flush that has just finished
    function void release_held();
      bit moved;
      do begin
        moved = 0;
        for (int port = 0; port < 2; port++)
          while (held_pairs[port].size() > 0 && !holds(port, held_pairs[port][0])) begin
            admit(port, held_pairs[port].pop_front());
            moved = 1;
          end
      end while (moved);
      check_deadlock();
    endfunction

    // A pair taken on port (handshake at the coming edge). A pair for a box
    // that its port has closed waits, with every later pair of the port,
    // until that box's flush is over.
    function void accept(int port, pair_t pair);
      pairs_accepted++;
      if (held_pairs[port].size() > 0 || holds(port, pair)) begin
        held_pairs[port].push_back(pair);
        check_deadlock();
        return;
      end
      admit(port, pair);
    endfunction

    function void admit(int port, pair_t pair);
      fre_round round_i;
      fre_round round_j;
      fre_round round;
      bit closes [2];
      bit referenced [2];
      int box_i;
      int box_j;
      int count;

      box_i = pair.slot_i[8];
      box_j = pair.slot_j[8];

      // closing decision before the pair takes effect; a held pair opens nothing
      referenced[0] = tile_referenced[port][0];
      referenced[1] = tile_referenced[port][1];
      referenced[box_i] = 1;
      referenced[box_j] = 1;
      for (int box = 0; box < 2; box++) begin
        closes[box] = 0;
        if (pair.tile_end && referenced[box]) begin
          round = find_round(box, current_round[port][box]);
          count = (round != null) ? round.tile_count[port] : core_config.tile_count[port][box];
          closes[box] = (tiles_seen[port][box] + 1 == count);
        end
      end

      round_i = port_round(port, box_i);
      round_j = port_round(port, box_j);
      if (round_i == null || round_j == null)
        return;
      accumulate(round_i, pair.slot_i[7:0], pair, 1'b0);
      accumulate(round_j, pair.slot_j[7:0], pair, 1'b1);
      tile_referenced[port][box_i] = 1;
      tile_referenced[port][box_j] = 1;

      if (pair.tile_end) begin
        for (int box = 0; box < 2; box++) begin
          if (!tile_referenced[port][box])
            continue;
          round = find_round(box, current_round[port][box]);
          if (round == null) begin
            error($sformatf("port %0d box %0d tile end with no open round", port, box));
            continue;
          end
          tiles_seen[port][box]++;
          if (tiles_seen[port][box] > round.tile_count[port])
            error($sformatf("stimulus: port %0d box %0d tile count overrun", port, box));
          if (closes[box]) begin
            round.closed[port] = 1;
            if (round.both_closed())
              round.close_cycle = cycle;
            current_round[port][box]++;
            tiles_seen[port][box] = 0;
            advance_port(port, box);
          end
          tile_referenced[port][box] = 0;
        end
      end
    endfunction

    // a flit taken on the packet port (handshake at the coming edge)
    function void take_flit(logic [255:0] flit);
      fre_round round;
      int box;
      bit last;
      bit valid [2];
      logic [7:0] atom;
      logic [95:0] data;

      flits_sent++;
      box = flit[211];
      last = flit[210];
      valid[0] = flit[208];
      valid[1] = flit[209];

      if (flush_box >= 0 && box != flush_box) begin
        error($sformatf("flit of box %0d inside the flush of box %0d", box, flush_box));
        return;
      end
      if (rounds[box].size() == 0) begin
        error($sformatf("flit of box %0d with no open round: %h", box, flit));
        return;
      end
      round = rounds[box][0];
      if (!round.both_closed()) begin
        error($sformatf("flit of box %0d round %0d before both ports closed it (closed %0d%0d)", box, round.number, round.closed[0], round.closed[1]));
        return;
      end
      flush_box = box;

      if (flit[239:212] != 0)
        error($sformatf("flit reserved bits not zero: %h", flit[239:212]));
      if (flit[255:240] !== round.dest_id)
        error($sformatf("flit destination %h, expected %h (box %0d round %0d)", flit[255:240], round.dest_id, box, round.number));
      if (valid[1] && !valid[0])
        error("flit with atom 1 valid and atom 0 not");
      if (!last && !(valid[0] && valid[1]))
        error("flit before the last one not full");

      for (int slot = 0; slot < 2; slot++) begin
        atom = flit[192 + slot*8 +: 8];
        data = flit[slot*96 +: 96];
        if (!valid[slot]) begin
          if (atom != 0 || data != 0)
            error($sformatf("invalid atom %0d fields not zero: index %h data %h", slot, atom, data));
          continue;
        end
        if (!round.touched[atom]) begin
          error($sformatf("box %0d round %0d atom %0d sent but never touched", box, round.number, atom));
          continue;
        end
        if (round.delivered[atom]) begin
          error($sformatf("box %0d round %0d atom %0d sent twice", box, round.number, atom));
          continue;
        end
        round.delivered[atom] = 1;
        round.delivered_count++;
        if (data !== round.sum[atom])
          error($sformatf("box %0d round %0d atom %0d sum z %h y %h x %h, expected z %h y %h x %h", box, round.number, atom,
                          data[95:64], data[63:32], data[31:0],
                          round.sum[atom][95:64], round.sum[atom][63:32], round.sum[atom][31:0]));
      end

      if (last) begin
        if (round.delivered_count != round.touched_count) begin
          error($sformatf("box %0d round %0d flush ended with %0d of %0d atoms", box, round.number, round.delivered_count, round.touched_count));
          for (int index = 0; index < 256; index++)
            if (round.touched[index] && !round.delivered[index] && errors <= max_reports)
              $display("  missing atom %0d", index);
        end
        if (round.touched_count == 256)
          full_flushes++;
        void'(rounds[box].pop_front());
        flush_box = -1;
        flushes++;
        rounds_flushed++;
        release_held();
      end
    endfunction

    // every round ever opened has left
    function bit idle();
      return rounds[0].size() == 0 && rounds[1].size() == 0 && held_pairs[0].size() == 0 && held_pairs[1].size() == 0;
    endfunction

    // rounds closed by both ports and still waiting for their flush
    function int closed_waiting();
      int count;
      count = 0;
      for (int box = 0; box < 2; box++)
        foreach (rounds[box][index])
          if (rounds[box][index].both_closed())
            count++;
      return count;
    endfunction

    function int held_count();
      return held_pairs[0].size() + held_pairs[1].size();
    endfunction

    // STATUS in a quiet state (nothing in flight, no flush running)
    function logic [31:0] quiet_status();
      logic [31:0] value;
      fre_round round;
      value = '0;
      value[1] = order_violation;
      for (int box = 0; box < 2; box++) begin
        if (rounds[box].size() == 0)
          continue;
        round = rounds[box][0];
        value[4 + box*4] = 1'b1;
        value[5 + box*4] = round.closed[0];
        value[6 + box*4] = round.closed[1];
      end
      return value;
    endfunction

    function string describe();
      string text;
      text = "";
      for (int box = 0; box < 2; box++)
        foreach (rounds[box][index])
          text = {text, $sformatf(" box%0d.round%0d(closed %0d%0d touched %0d sent %0d)", box, rounds[box][index].number,
                                   rounds[box][index].closed[0], rounds[box][index].closed[1],
                                   rounds[box][index].touched_count, rounds[box][index].delivered_count)};
      for (int port = 0; port < 2; port++)
        if (held_pairs[port].size() > 0)
          text = {text, $sformatf(" port%0d.held(%0d)", port, held_pairs[port].size())};
      return text;
    endfunction

    // range check against the size of the port's round of the slot's box,
    // or the size that box will sample when this pair opens it
    function bit in_range(int port, logic [8:0] slot);
      fre_round round;
      int box;
      box = slot[8];
      round = find_round(box, current_round[port][box]);
      if (round == null)
        return {1'b0, slot[7:0]} < core_config.box_size[box];
      return {1'b0, slot[7:0]} < round.box_size;
    endfunction
  endclass

  // ADMISSION
  // Cycle model of both skid buffers, the admission rule, the steering
  // register and the bank queues, so prN_ready can be predicted exactly. It
  // holds only while no pair is held and no flush runs, because a flush read
  // takes its bank's queue pop for that cycle.

  typedef logic [3:0][2:0] need_t;         // [bank], in-range updates of one pair

  function automatic need_t pair_need(pair_t pair, bit in_range_i, bit in_range_j);
    need_t need;
    need = '0;
    if (in_range_i)
      need[pair.slot_i[1:0]] += 3'd1;
    if (in_range_j)
      need[pair.slot_j[1:0]] += 3'd1;
    return need;
  endfunction

  class fre_admission;
    int          depth;                    // queue entries per bank
    need_t       waiting [2][$];           // pairs in the skid buffers, oldest first
    int          free_count [4];           // queue free counts after the edge
    int          steer_count [4];          // steering register updates per bank
    int          priority_port;
    bit          ready [2];                // prN_ready after the edge
    int          refused_by_one [4][5][5]; // [bank][steering updates][requested updates]
    int          fitted_exactly [4][5][5];
    string       expected;                 // ready and state at the first wrong prediction

    function new(int queue_depth);
      depth = queue_depth;
      for (int bank = 0; bank < 4; bank++)
        for (int steer = 0; steer <= 4; steer++)
          for (int request = 0; request <= 4; request++) begin
            refused_by_one[bank][steer][request] = 0;
            fitted_exactly[bank][steer][request] = 0;
          end
    endfunction

    // empty skid buffers, queues and steering register, priority at port 0
    function void start();
      for (int port = 0; port < 2; port++) begin
        waiting[port].delete();
        ready[port] = 1;
      end
      for (int bank = 0; bank < 4; bank++) begin
        free_count[bank] = depth;
        steer_count[bank] = 0;
      end
      priority_port = 0;
    endfunction

    // ready seen between two edges, against the state after the first
    function bit ready_matches(logic ready0, logic ready1);
      if (ready0 === logic'(ready[0]) && ready1 === logic'(ready[1]))
        return 1;
      expected = $sformatf("depth %0d expects %b%b with free %0d %0d %0d %0d, steering %0d %0d %0d %0d, buffered %0d %0d, priority %0d",
                           depth, ready[1], ready[0], free_count[0], free_count[1], free_count[2], free_count[3],
                           steer_count[0], steer_count[1], steer_count[2], steer_count[3],
                           waiting[0].size(), waiting[1].size(), priority_port);
      return 0;
    endfunction

    // a request of updates to one bank that fits exactly or misses by one
    function void note_boundary(int bank, int request);
      int space;
      if (request == 0)
        return;
      space = free_count[bank] - steer_count[bank];
      if (space == request)
        fitted_exactly[bank][steer_count[bank]][request]++;
      else if (space == request - 1)
        refused_by_one[bank][steer_count[bank]][request]++;
    endfunction

    // one clk edge: admission from the heads, queue writes and pops, then
    // the pairs that this edge takes at the ports
    function void step(bit transfer [2], need_t incoming [2]);
      bit    head [2];
      need_t need [2];
      bit    fit_alone [2];
      bit    fit_both;
      bit    alone [2];
      bit    both;
      bit    go [2];
      int    space;

      for (int port = 0; port < 2; port++) begin
        head[port] = waiting[port].size() > 0;
        need[port] = head[port] ? waiting[port][0] : '0;
        fit_alone[port] = 1;
      end
      fit_both = 1;
      for (int bank = 0; bank < 4; bank++) begin
        space = free_count[bank] - steer_count[bank];
        for (int port = 0; port < 2; port++) begin
          if (need[port][bank] > space)
            fit_alone[port] = 0;
          if (head[port])
            note_boundary(bank, need[port][bank]);
        end
        if (need[0][bank] + need[1][bank] > space)
          fit_both = 0;
        if (head[0] && head[1] && need[0][bank] != 0 && need[1][bank] != 0)
          note_boundary(bank, need[0][bank] + need[1][bank]);
      end

      both = head[0] && head[1] && fit_both;
      for (int port = 0; port < 2; port++)
        alone[port] = head[port] && fit_alone[port];
      for (int port = 0; port < 2; port++)
        go[port] = both || (alone[port] && (priority_port == port || !alone[1 - port]));
      if (!both && alone[priority_port])
        priority_port = 1 - priority_port;

      // a queue pops its head every cycle, and takes last cycle's admissions
      for (int bank = 0; bank < 4; bank++) begin
        free_count[bank] += (free_count[bank] != depth) - steer_count[bank];
        steer_count[bank] = (go[0] ? need[0][bank] : 0) + (go[1] ? need[1][bank] : 0);
      end

      for (int port = 0; port < 2; port++) begin
        if (go[port])
          void'(waiting[port].pop_front());
        if (transfer[port])
          waiting[port].push_back(incoming[port]);
        ready[port] = waiting[port].size() < 2;
      end
    endfunction

    // boundaries reached per bank, out of the 20 steering and request pairs
    function string boundaries();
      string text;
      int refused;
      int fitted;
      text = "";
      for (int bank = 0; bank < 4; bank++) begin
        refused = 0;
        fitted = 0;
        for (int steer = 0; steer <= 4; steer++)
          for (int request = 1; request <= 4; request++) begin
            refused += (refused_by_one[bank][steer][request] > 0);
            fitted += (fitted_exactly[bank][steer][request] > 0);
          end
        text = {text, $sformatf(" bank %0d refused %0d fitted %0d;", bank, refused, fitted)};
      end
      return text;
    endfunction
  endclass

  // The bench cannot read QUEUE_DEPTH, so every accepted depth is modelled
  // and each is dropped at its first wrong prediction. The first fill from
  // empty queues leaves only the true depth.
  class fre_admission_check;
    fre_admission candidates [$];
    bit           active;
    int           errors;
    int           cycle;

    function new();
      active = 0;
      errors = 0;
      cycle = 0;
    endfunction

    function void start();
      fre_admission candidate;
      candidates.delete();
      for (int depth = 4; depth <= 16; depth++) begin
        candidate = new(depth);
        candidate.start();
        candidates.push_back(candidate);
      end
      active = 1;
    endfunction

    function void step(logic ready0, logic ready1, bit transfer [2], need_t incoming [2]);
      fre_admission survivors [$];
      cycle++;
      foreach (candidates[index])
        if (candidates[index].ready_matches(ready0, ready1))
          survivors.push_back(candidates[index]);
      if (survivors.size() == 0) begin
        errors++;
        $display("ERROR admission step %0d: pair ready %b%b breaks the admission rule", cycle, ready1, ready0);
        foreach (candidates[index])
          $display("  %s", candidates[index].expected);
        active = 0;
        return;
      end
      candidates = survivors;
      foreach (candidates[index])
        candidates[index].step(transfer, incoming);
    endfunction

    function string summary();
      string text;
      text = "queue depth";
      foreach (candidates[index])
        text = {text, $sformatf(" %0d", candidates[index].depth)};
      if (candidates.size() > 0)
        text = {text, ", space boundaries reached:", candidates[0].boundaries()};
      return text;
    endfunction
  endclass

endpackage
