module iq_lane_select
  import iq_pkg::*;
#(
  parameter int SINGLES = 2,
  parameter int FRESH = 4,
  parameter int PRESELECTED = 4,
  localparam int CANDIDATES = SINGLES + FRESH + PRESELECTED
) (
  input  logic [CANDIDATES-1:0] cand_valid,
  input  logic [CANDIDATES-1:0][REG_W-1:0] cand_reg,
  input  logic presel_first,
  output logic [CANDIDATES-1:0] cand_grant,

  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][REG_W-1:0] lane_reg,
  output logic [LANES-1:0] lane_copy,
  output logic [LANES-1:0][CANDIDATES-1:0] lane_pick,

  output logic [BANKS-1:0] read_a,
  output logic [BANKS-1:0][$clog2(ROWS)-1:0] raddr_a,
  output logic [BANKS-1:0] read_b,
  output logic [BANKS-1:0][$clog2(ROWS)-1:0] raddr_b
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int FRESH_LO = SINGLES;
  localparam int PRESEL_LO = SINGLES + FRESH;
  localparam int SPAN = 2 ** $clog2(CANDIDATES);

  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0] second_in_bank;
  logic [CANDIDATES-1:0] bank_fit;
  logic [CANDIDATES-1:0][LANES-1:0] lanes_before;

  // Counts are thermometers: bit k is set when the count exceeds k. Sums saturate at LANES.
  function automatic logic [LANES-1:0] add_counts(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [LANES:0] a_at_least;
    logic [LANES:0] b_at_least;
    logic [LANES-1:0] sum;
    a_at_least = {a, 1'b1};
    b_at_least = {b, 1'b1};
    for (int k = 0; k < LANES; k++) begin
      sum[k] = 1'b0;
      for (int i = 0; i <= k + 1; i++) begin
        sum[k] = sum[k] | (a_at_least[i] & b_at_least[k+1-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [LANES-1:0] count_bits(input logic [CANDIDATES-1:0] bits);
    logic [SPAN-1:0][LANES-1:0] level;
    level = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      level[i][0] = bits[i];
    end
    for (int width = SPAN; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level[i] = add_counts(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // Priority order: single-cycle lanes, then fresh tags and preselected registers, whose order
  // is swapped during hold-back. The order is a precedence matrix rather than a reordering of the
  // candidates, so no multiplexer stands in front of the compares.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic j_fresh;
        logic j_presel;
        logic i_fresh;
        logic i_presel;
        i_fresh = (i >= FRESH_LO) && (i < PRESEL_LO);
        i_presel = i >= PRESEL_LO;
        j_fresh = (j >= FRESH_LO) && (j < PRESEL_LO);
        j_presel = j >= PRESEL_LO;
        if (j < SINGLES) begin
          ahead[i][j] = (i >= SINGLES) || (j < i);
        end else if (j_fresh && i_presel) begin
          ahead[i][j] = ~presel_first;
        end else if (j_presel && i_fresh) begin
          ahead[i][j] = presel_first;
        end else begin
          ahead[i][j] = (i >= SINGLES) && (j_fresh == i_fresh) && (j < i);
        end
      end
    end
  end

  // Within a bank the first two valid candidates fit whatever the other banks do, so the bank
  // limit needs no lane count, and the lane limit is a plain first four of the fitting ones.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [CANDIDATES-1:0] same;
      logic two_before;
      for (int j = 0; j < CANDIDATES; j++) begin
        same[j] = ahead[i][j] & cand_valid[j] & (cand_reg[j][BANK_W-1:0] == cand_reg[i][BANK_W-1:0]);
      end
      two_before = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        for (int m = j + 1; m < CANDIDATES; m++) begin
          two_before = two_before | (same[j] & same[m]);
        end
      end
      second_in_bank[i] = |same;
      bank_fit[i] = cand_valid[i] & ~two_before;
    end
  end

  // Lane limit and lane order. Each candidate counts the fitting candidates ahead of it, so the
  // hold-back order costs no multiplexer after the count.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [LANES:0] at_least;
      lanes_before[i] = count_bits(ahead[i] & bank_fit);
      at_least = {lanes_before[i], 1'b1};
      cand_grant[i] = bank_fit[i] & ~lanes_before[i][LANES-1];
      for (int k = 0; k < LANES; k++) begin
        lane_pick[k][i] = cand_grant[i] & at_least[k] & ~lanes_before[i][k];
      end
    end
  end

  // lanes
  always_comb begin
    lane_valid = '0;
    lane_reg = '0;
    lane_copy = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        lane_valid[k] = lane_valid[k] | lane_pick[k][i];
        lane_reg[k] = lane_reg[k] | ({REG_W{lane_pick[k][i]}} & cand_reg[i]);
        lane_copy[k] = lane_copy[k] | (lane_pick[k][i] & second_in_bank[i]);
      end
    end
  end

  // bank read ports: the first lane of a bank reads copy a, the second copy b
  always_comb begin
    read_a = '0;
    read_b = '0;
    raddr_a = '0;
    raddr_b = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        logic in_bank;
        logic pick_a;
        logic pick_b;
        in_bank = cand_grant[i] & (cand_reg[i][BANK_W-1:0] == BANK_W'(b));
        pick_a = in_bank & ~second_in_bank[i];
        pick_b = in_bank & second_in_bank[i];
        read_a[b] = read_a[b] | pick_a;
        read_b[b] = read_b[b] | pick_b;
        raddr_a[b] = raddr_a[b] | ({ROW_W{pick_a}} & cand_reg[i][REG_W-1:BANK_W]);
        raddr_b[b] = raddr_b[b] | ({ROW_W{pick_b}} & cand_reg[i][REG_W-1:BANK_W]);
      end
    end
  end

endmodule
