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

  input  logic [7:0] walk_valid,
  input  logic [7:0][REG_W-1:0] walk_reg,
  input  logic [7:0][FILL_W-1:0] walk_slot,

  input  logic [LANES-1:0] lane_valid,
  input  logic [LANES-1:0][REG_W-1:0] lane_reg
);

  localparam int WALKS = 8;
  localparam int HALF = 2 ** (REG_W / 2);

  logic [REGS-1:0] ready_q;
  logic [REGS-1:0] ready_d;
  logic [REGS-1:0][FILL_W-1:0] fill_q;
  logic [REGS-1:0][FILL_W-1:0] fill_d;
  logic [WALKS-1:0] walk_lowest;

  // read ports
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      d1_ready[j] = ready_q[d1_raddr[j]];
      d1_fill[j] = fill_q[d1_raddr[j]];
    end
    for (int k = 0; k < LANES; k++) begin
      w1_fill[k] = fill_q[w1_raddr[k]];
    end
  end

  // Walk ports that name one register are reduced to the one with the lowest slot first, so that
  // each register sees at most one walk value and needs a single compare against its fill.
  always_comb begin
    for (int k = 0; k < WALKS; k++) begin
      walk_lowest[k] = walk_valid[k];
      for (int m = 0; m < WALKS; m++) begin
        if (m != k && walk_valid[m] && walk_reg[m] == walk_reg[k]) begin
          if (walk_slot[m] < walk_slot[k] || (walk_slot[m] == walk_slot[k] && m < k)) begin
            walk_lowest[k] = 1'b0;
          end
        end
      end
    end
  end

  // Register decoders are split into the high and low halves of the register number, so each
  // register needs a two-input gate a port instead of a full compare.
  logic [GROUP-1:0][HALF-1:0] alloc_high;
  logic [GROUP-1:0][HALF-1:0] alloc_low;
  logic [LANES-1:0][HALF-1:0] lane_high;
  logic [LANES-1:0][HALF-1:0] lane_low;
  logic [WALKS-1:0][HALF-1:0] walk_high;
  logic [WALKS-1:0][HALF-1:0] walk_low;

  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      alloc_high[k] = {HALF{alloc_valid[k]}} & (HALF'(1) << alloc_reg[k][REG_W-1:REG_W/2]);
      alloc_low[k] = HALF'(1) << alloc_reg[k][REG_W/2-1:0];
    end
    for (int k = 0; k < LANES; k++) begin
      lane_high[k] = {HALF{lane_valid[k]}} & (HALF'(1) << lane_reg[k][REG_W-1:REG_W/2]);
      lane_low[k] = HALF'(1) << lane_reg[k][REG_W/2-1:0];
    end
    for (int k = 0; k < WALKS; k++) begin
      walk_high[k] = {HALF{walk_lowest[k]}} & (HALF'(1) << walk_reg[k][REG_W-1:REG_W/2]);
      walk_low[k] = HALF'(1) << walk_reg[k][REG_W/2-1:0];
    end
  end

  // next state
  for (genvar r = 0; r < REGS; r++) begin : g_reg
    logic alloc_hit;
    logic lane_hit;
    logic append_hit;
    logic walk_hit;
    logic [FILL_W-1:0] walk_to;

    always_comb begin
      alloc_hit = 1'b0;
      for (int k = 0; k < GROUP; k++) begin
        alloc_hit = alloc_hit | (alloc_high[k][r / HALF] & alloc_low[k][r % HALF]);
      end

      lane_hit = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane_hit = lane_hit | (lane_high[k][r / HALF] & lane_low[k][r % HALF]);
      end

      append_hit = fill_valid[r % BANKS] & (fill_row[r % BANKS] == $clog2(ROWS)'(r / BANKS));

      walk_hit = 1'b0;
      walk_to = '0;
      for (int k = 0; k < WALKS; k++) begin
        logic hit;
        hit = walk_high[k][r / HALF] & walk_low[k][r % HALF];
        walk_hit = walk_hit | hit;
        walk_to = walk_to | ({FILL_W{hit}} & walk_slot[k]);
      end

      ready_d[r] = ready_q[r];
      if (lane_hit) begin
        ready_d[r] = 1'b1;
      end
      if (alloc_hit) begin
        ready_d[r] = 1'b0;
      end

      fill_d[r] = fill_q[r];
      if (walk_hit && walk_to < fill_q[r]) begin
        fill_d[r] = walk_to;
      end
      if (alloc_hit) begin
        fill_d[r] = '0;
      end
      if (append_hit) begin
        fill_d[r] = fill_value[r % BANKS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '1;
      fill_q <= '0;
    end else begin
      ready_q <= ready_d;
      fill_q <= fill_d;
    end
  end

endmodule
