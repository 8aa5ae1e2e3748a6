// Circular update queue of one bank, filled from the four update buses.
module fre_bank_queue #(
  parameter int DEPTH = 8,
  parameter int BANK  = 0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  input  logic [3:0]                     steer_valid,
  input  logic [3:0][1:0]                steer_bank,
  input  logic [3:0]                     steer_box,
  input  logic [3:0][5:0]                steer_word,
  input  logic [3:0][71:0]               steer_force,
  input  logic [3:0]                     steer_neg,

  input  logic [2:0]                     write_count,
  input  logic                           pop,
  output logic [$clog2(DEPTH+1)-1:0]     free_count,
  output logic                           head_valid,
  output logic                           head_box,
  output logic [5:0]                     head_word,
  output logic [71:0]                    head_force,
  output logic                           head_neg
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH   = 80;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  logic [3:0]               hit;
  logic [3:0][2:0]          offset;
  logic [3:0][ENTRY_WIDTH-1:0] bus_entry;
  logic [2:0]               hit_count;

  logic [DEPTH-1:0][3:0]    write_select;
  logic [DEPTH-1:0]         entry_write;
  logic [ENTRY_WIDTH-1:0]   entry_next [DEPTH];
  logic [ENTRY_WIDTH-1:0]   entry_data [DEPTH];
  logic [DEPTH-1:0]         entry_clock;

  logic [ENTRY_WIDTH-1:0]   head_entry;
  logic                     pop_head;

  function automatic logic [POINTER_WIDTH-1:0] wrap_add(
    input logic [POINTER_WIDTH-1:0] pointer,
    input logic [2:0]               step
  );
    logic [POINTER_WIDTH+2:0] sum;
    sum = {3'b000, pointer} + {{POINTER_WIDTH{1'b0}}, step};
    if (sum >= (POINTER_WIDTH+3)'(DEPTH))
      sum = sum - (POINTER_WIDTH+3)'(DEPTH);
    return sum[POINTER_WIDTH-1:0];
  endfunction

  // BUS MATCH
  always_comb begin
    for (int u = 0; u < 4; u++) begin
      hit[u] = steer_valid[u] && (steer_bank[u] == 2'(BANK));
      bus_entry[u] = {steer_neg[u], steer_box[u], steer_word[u], steer_force[u]};
    end
  end

  // Each bus takes the slot after those of the lower-numbered buses
  assign offset[0] = 3'd0;
  assign offset[1] = {2'b00, hit[0]};
  assign offset[2] = offset[1] + {2'b00, hit[1]};
  assign offset[3] = offset[2] + {2'b00, hit[2]};
  assign hit_count = offset[3] + {2'b00, hit[3]};

  // The admission's registered count of this bank's updates stands in for
  // hit_count on the pointer and free-count paths, which it shortens. The
  // check waits for a known reset, since a netlist-like start leaves every
  // flop unknown until the synchronizer has run.
  write_count_matches_buses : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    write_count == hit_count);

  // ENTRY WRITE SELECT
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int u = 0; u < 4; u++) begin
        write_select[e][u] = hit[u] && (wrap_add(write_pointer, offset[u]) == POINTER_WIDTH'(e));
      end
      entry_write[e] = |write_select[e];
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e] = '0;
      for (int u = 0; u < 4; u++) begin
        entry_next[e] = entry_next[e] | ({ENTRY_WIDTH{write_select[e][u]}} & bus_entry[u]);
      end
    end
  end

  // ENTRY STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry_reg;

    fre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e] | reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      if (reset)
        entry_reg <= '0;
      else
        entry_reg <= entry_next[e];
    end

    assign entry_data[e] = entry_reg;
  end

  // POINTERS AND FREE COUNT
  assign pop_head = pop && head_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= COUNT_WIDTH'(DEPTH);
    end else begin
      write_pointer <= wrap_add(write_pointer, write_count);
      read_pointer <= wrap_add(read_pointer, {2'b00, pop_head});
      free_count <= free_count + COUNT_WIDTH'(pop_head) - COUNT_WIDTH'(write_count);
    end
  end

  // HEAD
  assign head_valid = (free_count != COUNT_WIDTH'(DEPTH));
  assign head_entry = entry_data[read_pointer];
  assign head_neg = head_entry[79];
  assign head_box = head_entry[78];
  assign head_word = head_entry[77:72];
  assign head_force = head_entry[71:0];

endmodule
