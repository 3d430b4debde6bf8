module iq_flush
  import iq_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush_valid,
  input  logic [ROB_W-1:0]                    flush_rob,

  input  logic [ENTRIES-1:0]                  ent_valid,
  input  logic [ENTRIES-1:0][ROB_W-1:0]       ent_rob,
  input  logic [ENTRIES-1:0][1:0][1:0]        ent_link_kind,
  input  logic [ENTRIES-1:0][1:0][FILL_W-1:0] ent_link_slot,
  input  logic [ENTRIES-1:0][1:0][REG_W-1:0]  ent_link_reg,

  output logic                                flush1_valid,
  output logic [ROB_W-1:0]                    flush1_rob,
  output logic                                flush2_valid,
  output logic [ROB_W-1:0]                    flush2_rob,
  output logic [ENTRIES-1:0]                  flush_kill,
  output logic                                recovery,

  output logic [SOURCES-1:0]                  walk_valid,
  output logic [SOURCES-1:0][REG_W-1:0]       walk_reg,
  output logic [SOURCES-1:0][FILL_W-1:0]      walk_slot
);

  localparam int WALK_ENTRIES = SOURCES / 2;

  logic [ENTRIES-1:0][1:0]              walk_side;
  logic [ENTRIES-1:0][1:0]              walk_side_next;
  logic [WALK_ENTRIES-1:0][ENTRIES-1:0] walk_pick;
  logic [WALK_ENTRIES-1:0][ENTRIES-1:0] walk_pick_next;
  logic [ENTRIES-1:0]                   walk_taken;
  logic [ENTRIES-1:0]                   walk_entry_next;
  logic [ENTRIES-1:0][3:0]              rank;

  // thermometer counts saturating at four: bit k is set when the count exceeds k
  function automatic logic [3:0] count_merge(input logic [3:0] low, input logic [3:0] high);
    logic [4:0] low_at_least;
    logic [4:0] high_at_least;
    logic [3:0] merged;
    low_at_least = {low, 1'b1};
    high_at_least = {high, 1'b1};
    merged = '0;
    for (int k = 1; k <= 4; k++) begin
      for (int i = 0; i <= k; i++) begin
        merged[k-1] = merged[k-1] | (low_at_least[i] & high_at_least[k-i]);
      end
    end
    return merged;
  endfunction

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

  // walk vector
  always_comb begin
    walk_taken = '0;
    for (int k = 0; k < WALK_ENTRIES; k++) begin
      walk_taken = walk_taken | walk_pick[k];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int side = 0; side < 2; side++) begin
        walk_side_next[e][side] = (walk_side[e][side] & ~walk_taken[e]) | (flush_kill[e] & (ent_link_kind[e][side] == LINK_POINTER));
      end
      walk_entry_next[e] = |walk_side_next[e];
    end
  end

  // rank of each entry among the entries left to walk, by a parallel prefix
  for (genvar l = 0; l <= IDX_W; l++) begin : g_level
    logic [ENTRIES-1:0][3:0] counts;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      if (l == 0) begin : g_leaf
        assign counts[e] = {3'b000, walk_entry_next[e]};
      end else if (((e >> (l - 1)) & 1) == 1) begin : g_join
        assign counts[e] = count_merge(g_level[l-1].counts[((e >> (l - 1)) << (l - 1)) - 1], g_level[l-1].counts[e]);
      end else begin : g_pass
        assign counts[e] = g_level[l-1].counts[e];
      end
    end
  end

  always_comb begin
    rank[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      rank[e] = g_level[IDX_W].counts[e-1];
    end
  end

  // the four lowest entries are chosen a cycle ahead, so that the walk records reach the scoreboard from flops
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      walk_pick_next[0][e] = walk_entry_next[e] & ~rank[e][0];
      for (int k = 1; k < WALK_ENTRIES; k++) begin
        walk_pick_next[k][e] = walk_entry_next[e] & rank[e][k-1] & ~rank[e][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_side <= '0;
      walk_pick <= '0;
    end else begin
      walk_side <= walk_side_next;
      walk_pick <= walk_pick_next;
    end
  end

  // walk records, two sides an entry
  always_comb begin
    walk_valid = '0;
    walk_reg = '0;
    walk_slot = '0;
    for (int k = 0; k < WALK_ENTRIES; k++) begin
      for (int side = 0; side < 2; side++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          walk_valid[2*k+side] = walk_valid[2*k+side] | (walk_pick[k][e] & walk_side[e][side]);
          walk_reg[2*k+side] = walk_reg[2*k+side] | ({REG_W{walk_pick[k][e]}} & ent_link_reg[e][side]);
          walk_slot[2*k+side] = walk_slot[2*k+side] | ({FILL_W{walk_pick[k][e]}} & ent_link_slot[e][side]);
        end
      end
    end
  end

  assign recovery = flush1_valid | (|walk_side);

endmodule
