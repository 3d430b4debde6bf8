module iq_flush
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush_valid,
  input  logic [ROB_W-1:0]                    flush_rob,

  input  logic [ENTRIES-1:0]                  ent_valid,
  input  logic [ENTRIES-1:0][ROB_W-1:0]       ent_rob,
  input  logic [ENTRIES-1:0][1:0]             ent_link_pointer,
  input  logic [ENTRIES-1:0][1:0][FILL_W-1:0] ent_link_slot,
  input  logic [ENTRIES-1:0][1:0][REG_W-1:0]  ent_link_reg,

  output logic                                flush1_valid,
  output logic [ROB_W-1:0]                    flush1_rob,
  output logic                                flush2_valid,
  output logic [ROB_W-1:0]                    flush2_rob,
  output logic [ENTRIES-1:0]                  flush_kill,
  output logic                                recovery,

  output logic [BANKS-1:0]                    walk_valid,
  output logic [BANKS-1:0][$clog2(ROWS)-1:0]  walk_row,
  output logic [BANKS-1:0][FILL_W-1:0]        walk_slot
);

  localparam int SIDES = 2 * ENTRIES;
  localparam int ROW_W = $clog2(ROWS);
  localparam int BANK_W = REG_W - ROW_W;

  // flush stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush1_valid <= 1'b0;
      flush2_valid <= 1'b0;
    end else begin
      flush1_valid <= flush_valid;
      flush2_valid <= flush1_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush1_rob <= flush_rob;
    flush2_rob <= flush1_rob;
  end

  // kill vector
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      flush_kill[e] = flush1_valid && ent_valid[e] && younger(ent_rob[e], flush1_rob);
    end
  end

  // sides left to walk, side 2e+k for side k of entry e
  logic [SIDES-1:0]               walk_side;
  logic [SIDES-1:0]               walk_taken;
  logic [SIDES-1:0][ROW_W-1:0]    side_row;
  logic [SIDES-1:0][FILL_W-1:0]   side_slot;
  logic [SIDES-1:0][BANK_W-1:0]   side_bank;
  logic [SIDES-1:0]               side_killed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        side_row[2*e+k] = ent_link_reg[e][k][REG_W-1:BANK_W];
        side_bank[2*e+k] = ent_link_reg[e][k][BANK_W-1:0];
        side_slot[2*e+k] = ent_link_slot[e][k];
        side_killed[2*e+k] = flush_kill[e] & ent_link_pointer[e][k];
      end
    end
  end

  // walk_busy is kept in a flop of its own, because recovery stops D1b in the same cycle
  logic [SIDES-1:0] walk_side_next;
  logic             walk_busy;

  assign walk_side_next = (walk_side & ~walk_taken) | side_killed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_side <= '0;
      walk_busy <= 1'b0;
    end else begin
      walk_side <= walk_side_next;
      walk_busy <= |walk_side_next;
    end
  end

  // each bank takes its lowest side
  logic [BANKS-1:0][SIDES-1:0] bank_side;
  logic [BANKS-1:0][SIDES-1:0] bank_first;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SIDES; i++) begin
        bank_side[b][i] = walk_side[i] & (side_bank[i] == BANK_W'(b));
        bank_first[b][i] = bank_side[b][i] & ~|(bank_side[b] & SIDES'((SIDES'(1) << i) - 1));
      end
    end
  end

  always_comb begin
    walk_taken = '0;
    walk_row = '0;
    walk_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      walk_valid[b] = |bank_side[b];
      walk_taken = walk_taken | bank_first[b];
      for (int i = 0; i < SIDES; i++) begin
        walk_row[b] = walk_row[b] | ({ROW_W{bank_first[b][i]}} & side_row[i]);
        walk_slot[b] = walk_slot[b] | ({FILL_W{bank_first[b][i]}} & side_slot[i]);
      end
    end
  end

  assign recovery = flush1_valid | walk_busy;

endmodule
