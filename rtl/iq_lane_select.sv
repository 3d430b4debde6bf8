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
  input  logic [CANDIDATES-1:0][BANKS-1:0] cand_bank,
  input  logic [CANDIDATES-1:0] cand_drop,
  input  logic [CANDIDATES-1:0] cand_append,
  input  logic presel_first,
  output logic [FRESH-1:0] fresh_grant,
  output logic [PRESELECTED-1:0] presel_grant,

  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0][REG_W-1:0] lane_reg,
  output logic [LANES-1:0] lane_copy,
  output logic [LANES-1:0][BANKS-1:0] lane_bank,
  output logic [LANES-1:0] lane_append,
  output logic [CANDIDATES-1:0] cand_live,

  output logic [BANKS-1:0] write_cancel,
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
  logic [CANDIDATES-1:0] one_before;
  logic [CANDIDATES-1:0] two_before;
  logic [CANDIDATES-1:0] fit;
  logic [CANDIDATES-1:0][LANES-1:0] lanes_before;
  logic [CANDIDATES-1:0] room;
  logic [CANDIDATES-1:0] cand_grant;

  // counts are thermometers: bit k is set when the count exceeds k, and sums saturate at LANES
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

  // priority: single-cycle lanes, then fresh tags and preselected registers, swapped during
  // hold-back. The order is a precedence matrix, so no multiplexer stands before the compares.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic i_fresh;
        logic i_presel;
        logic j_fresh;
        logic j_presel;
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

  // a candidate behind two valid ones of its bank, or behind four that fit, gets no lane. Any
  // candidate refused a lane is behind every granted one, so valid ones can be counted in place
  // of granted ones. Preselected registers never share a bank.
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [CANDIDATES-1:0] same;
      for (int j = 0; j < CANDIDATES; j++) begin
        same[j] = ahead[i][j] & cand_valid[j] & |(cand_bank[j] & cand_bank[i]);
        if (i >= PRESEL_LO && j >= PRESEL_LO) begin
          same[j] = 1'b0;
        end
      end
      one_before[i] = |same;
      two_before[i] = 1'b0;
      for (int j = 0; j < CANDIDATES; j++) begin
        for (int m = j + 1; m < CANDIDATES; m++) begin
          two_before[i] = two_before[i] | (same[j] & same[m]);
        end
      end
      fit[i] = cand_valid[i] & ~two_before[i];
    end
  end

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      lanes_before[i] = count_bits(ahead[i] & fit);
      room[i] = ~lanes_before[i][LANES-1];
      cand_grant[i] = fit[i] & room[i];
    end
  end

  assign fresh_grant = cand_grant[PRESEL_LO-1:FRESH_LO];
  assign presel_grant = cand_grant[CANDIDATES-1:PRESEL_LO];

  // the read addresses are the rows of the first and second valid candidates of each bank and
  // need no lane count, which only the read enables and the write cancel wait for. A dropped
  // candidate keeps its place and reads nothing.
  always_comb begin
    read_a = '0;
    read_b = '0;
    raddr_a = '0;
    raddr_b = '0;
    write_cancel = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        logic first;
        logic second;
        first = cand_valid[i] & cand_bank[i][b] & ~one_before[i];
        second = cand_valid[i] & cand_bank[i][b] & one_before[i] & ~two_before[i];
        read_a[b] = read_a[b] | (first & room[i] & ~cand_drop[i]);
        read_b[b] = read_b[b] | (second & room[i] & ~cand_drop[i]);
        raddr_a[b] = raddr_a[b] | ({ROW_W{first}} & cand_reg[i][REG_W-1:BANK_W]);
        raddr_b[b] = raddr_b[b] | ({ROW_W{second}} & cand_reg[i][REG_W-1:BANK_W]);
        write_cancel[b] = write_cancel[b] | (cand_bank[i][b] & cand_append[i] & ~cand_drop[i] & cand_grant[i]);
      end
    end
  end

  // lanes, in the order of the grants
  always_comb begin
    lane_valid = '0;
    lane_reg = '0;
    lane_copy = '0;
    lane_bank = '0;
    lane_append = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        logic [LANES:0] at_least;
        logic pick;
        at_least = {lanes_before[i], 1'b1};
        pick = cand_grant[i] & at_least[k] & ~lanes_before[i][k] & ~cand_drop[i];
        lane_valid[k] = lane_valid[k] | pick;
        lane_reg[k] = lane_reg[k] | ({REG_W{pick}} & cand_reg[i]);
        lane_copy[k] = lane_copy[k] | (pick & one_before[i]);
        lane_bank[k] = lane_bank[k] | ({BANKS{pick}} & cand_bank[i]);
        lane_append[k] = lane_append[k] | (pick & cand_append[i]);
      end
    end
  end

  assign cand_live = cand_grant & ~cand_drop;

endmodule
