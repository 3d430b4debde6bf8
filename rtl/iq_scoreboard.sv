module iq_scoreboard
  import iq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [SOURCES-1:0][REG_W-1:0] d1_raddr,
  output logic [SOURCES-1:0] d1_ready,
  output logic [SOURCES-1:0][FILL_W-1:0] d1_fill,

  input  logic [LANES-1:0][REG_W-1:0] w1_raddr,
  output logic [LANES-1:0][FILL_W-1:0] w1_fill,

  input  logic [GROUP-1:0] alloc_valid,
  input  logic [GROUP-1:0][REG_W-1:0] alloc_reg,

  input  logic [BANKS-1:0] fill_valid,
  input  logic [BANKS-1:0][$clog2(ROWS)-1:0] fill_row,
  input  logic [BANKS-1:0][FILL_W-1:0] fill_value,

  input  logic [BANKS-1:0] walk_valid,
  input  logic [BANKS-1:0][$clog2(ROWS)-1:0] walk_row,
  input  logic [BANKS-1:0][FILL_W-1:0] walk_slot,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][REG_W-1:0] lane_reg
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int HALF = 2 ** (REG_W / 2);
  localparam int PAIRS = REGS / 2;
  localparam logic [FILL_W-1:0] READY = '1;

  // a register holds its fill count (0 to 5) while it waits and READY once performed
  logic [REGS-1:0][FILL_W-1:0] state_q;
  logic [REGS-1:0][FILL_W-1:0] state_d;

  // lanes are registered here and mark their registers one cycle later, which keeps the decode off
  // the lane choice. Reads see them at once through a bypass. A lane whose register was allocated
  // in its own cycle is dropped, because the allocation wins.
  logic [LANES-1:0] lane_q;
  logic [LANES-1:0][REG_W-1:0] lane_reg_q;
  logic [GROUP-1:0] alloc_q;
  logic [GROUP-1:0][REG_W-1:0] alloc_reg_q;
  logic [LANES-1:0] lane_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
      alloc_q <= '0;
    end else begin
      lane_q <= lane_valid;
      alloc_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_reg_q <= lane_reg;
    alloc_reg_q <= alloc_reg;
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic allocated;
      allocated = 1'b0;
      for (int g = 0; g < GROUP; g++) begin
        allocated = allocated | (alloc_q[g] & (alloc_reg_q[g] == lane_reg_q[k]));
      end
      lane_live[k] = lane_q[k] & ~allocated;
    end
  end

  // a read picks a pair of registers one-hot by the upper seven address bits and one of the pair by
  // the lowest, which synthesizes smaller than an indexed read
  function automatic logic [FILL_W-1:0] read(input logic [REGS-1:0][FILL_W-1:0] state, input logic [REG_W-1:0] address);
    logic [PAIRS-1:0] pair;
    logic [FILL_W-1:0] data;
    pair = PAIRS'(1) << address[REG_W-1:1];
    data = '0;
    for (int p = 0; p < PAIRS; p++) begin
      logic [FILL_W-1:0] half;
      half = address[0] ? state[2*p+1] : state[2*p];
      data = data | ({FILL_W{pair[p]}} & half);
    end
    return data;
  endfunction

  // read ports
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      logic [FILL_W-1:0] code;
      logic bypass;
      code = read(state_q, d1_raddr[j]);
      bypass = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        bypass = bypass | (lane_live[k] & (lane_reg_q[k] == d1_raddr[j]));
      end
      d1_ready[j] = (&code[FILL_W-1:1]) | bypass;
      d1_fill[j] = code;
    end
    for (int k = 0; k < LANES; k++) begin
      w1_fill[k] = read(state_q, w1_raddr[k]);
    end
  end

  // one row write a bank. Dispatch writes fill counts and the flush walk lowers them, never in one
  // cycle, and the walk reads the row's count here to write only a lower one. A performed register
  // keeps READY under a row write, as a separate ready bit would.
  logic [BANKS-1:0] port_valid;
  logic [BANKS-1:0][ROWS-1:0] port_hit;
  logic [BANKS-1:0][FILL_W-1:0] port_value;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [FILL_W-1:0] walk_code;
      logic [ROW_W-1:0] row;
      logic lower;
      walk_code = state_q[{walk_row[b], BANK_W'(b)}];
      lower = walk_valid[b] & (walk_slot[b] < walk_code);
      port_valid[b] = fill_valid[b] | lower;
      row = fill_valid[b] ? fill_row[b] : walk_row[b];
      port_value[b] = fill_valid[b] ? fill_value[b] : walk_slot[b];
      port_hit[b] = {ROWS{port_valid[b]}} & (ROWS'(1) << row);
    end
  end

  // register decoders split the register number into halves, so each register needs a two-input
  // gate a port instead of a full compare
  logic [GROUP-1:0][HALF-1:0] alloc_high;
  logic [GROUP-1:0][HALF-1:0] alloc_low;
  logic [LANES-1:0][HALF-1:0] lane_high;
  logic [LANES-1:0][HALF-1:0] lane_low;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      alloc_high[k] = {HALF{alloc_valid[k]}} & (HALF'(1) << alloc_reg[k][REG_W-1:REG_W/2]);
      alloc_low[k] = HALF'(1) << alloc_reg[k][REG_W/2-1:0];
    end
    for (int k = 0; k < LANES; k++) begin
      lane_high[k] = {HALF{lane_live[k]}} & (HALF'(1) << lane_reg_q[k][REG_W-1:REG_W/2]);
      lane_low[k] = HALF'(1) << lane_reg_q[k][REG_W/2-1:0];
    end
  end

  // next state: allocation, then lane, then the row write
  for (genvar r = 0; r < REGS; r++) begin : g_reg
    localparam int BANK = r % BANKS;
    localparam int ROW = r / BANKS;
    logic alloc_hit;
    logic lane_hit;

    always_comb begin
      alloc_hit = 1'b0;
      for (int k = 0; k < GROUP; k++) begin
        alloc_hit = alloc_hit | (alloc_high[k][r / HALF] & alloc_low[k][r % HALF]);
      end

      lane_hit = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane_hit = lane_hit | (lane_high[k][r / HALF] & lane_low[k][r % HALF]);
      end

      state_d[r] = state_q[r];
      if (port_hit[BANK][ROW] && !(&state_q[r][FILL_W-1:1])) begin
        state_d[r] = port_value[BANK];
      end
      if (lane_hit) begin
        state_d[r] = READY;
      end
      if (alloc_hit) begin
        state_d[r] = port_hit[BANK][ROW] & fill_valid[BANK] ? port_value[BANK] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= {REGS{READY}};
    end else begin
      state_q <= state_d;
    end
  end

endmodule
