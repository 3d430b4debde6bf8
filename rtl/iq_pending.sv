module iq_pending
  import iq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] w1_set_valid,
  input  logic [LANES-1:0][REG_W-1:0] w1_set_reg,
  input  logic [LANES-1:0] w1_presel_grant,

  input  logic [GROUP-1:0] d1_clear_valid,
  input  logic [GROUP-1:0][REG_W-1:0] d1_clear_reg,
  input  logic [GROUP-1:0] d0_head_dst_valid,
  input  logic [GROUP-1:0][REG_W-1:0] d0_head_dst,

  output logic [LANES-1:0] presel_valid,
  output logic [LANES-1:0][REG_W-1:0] presel_reg,
  output logic hold_single
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int HALF = 2 ** (REG_W / 2);
  localparam int TICK_W = 3;
  localparam int SEARCH = 2 * ROWS;
  localparam int SEARCH_W = $clog2(SEARCH);

  logic [REGS-1:0] pending_q;
  logic [REGS-1:0] pending_d;
  logic [REGS-1:0] mark_q;
  logic [REGS-1:0] mark_d;
  logic [REGS-1:0] old_q;
  logic [REGS-1:0] old_d;
  logic [TICK_W-1:0] tick_count_q;
  logic tick;
  logic hold_d;

  logic [BANKS-1:0][ROW_W-1:0] row_ptr_q;
  logic [BANKS-1:0][ROW_W-1:0] row_ptr_d;
  logic [BANK_W-1:0] bank_ptr_q;
  logic [BANKS-1:0] bank_first_valid;
  logic [BANKS-1:0] bank_second_valid;
  logic [BANKS-1:0][ROW_W-1:0] bank_first_row;
  logic [BANKS-1:0][ROW_W-1:0] bank_second_row;
  logic [BANKS-1:0] pick_first_valid_q;
  logic [BANKS-1:0] pick_second_valid_q;
  logic [BANKS-1:0][ROW_W-1:0] pick_first_row_q;
  logic [BANKS-1:0][ROW_W-1:0] pick_second_row_q;

  logic [LANES-1:0] presel_valid_q;
  logic [LANES-1:0] presel_valid_d;
  logic [LANES-1:0][REG_W-1:0] presel_reg_d;
  logic [1:0][BANKS-1:0] taken_first_q;
  logic [BANKS-1:0] taken_first_d;
  logic [1:0][BANKS-1:0] taken_second_q;
  logic [BANKS-1:0] taken_second_d;
  logic [1:0][BANKS-1:0][ROW_W-1:0] taken_first_row_q;
  logic [1:0][BANKS-1:0][ROW_W-1:0] taken_second_row_q;
  logic [GROUP-1:0] head_last_valid_q;
  logic [GROUP-1:0][REG_W-1:0] head_last_dst_q;
  logic [GROUP-1:0] head_older_valid_q;
  logic [GROUP-1:0][REG_W-1:0] head_older_dst_q;

  // The two lowest set positions of the search order (rows at or after the pointer, then the rows
  // before it), by a tree whose nodes keep the count up to two and the two lowest positions.
  function automatic logic [2*SEARCH_W+1:0] lowest_two(input logic [SEARCH-1:0] order);
    logic [SEARCH-1:0] one;
    logic [SEARCH-1:0] two;
    logic [SEARCH-1:0][SEARCH_W-1:0] first;
    logic [SEARCH-1:0][SEARCH_W-1:0] second;
    for (int i = 0; i < SEARCH; i++) begin
      one[i] = order[i];
      two[i] = 1'b0;
      first[i] = SEARCH_W'(i);
      second[i] = SEARCH_W'(i);
    end
    for (int width = SEARCH; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        second[i] = two[2*i] ? second[2*i] : (one[2*i] ? first[2*i+1] : second[2*i+1]);
        first[i] = one[2*i] ? first[2*i] : first[2*i+1];
        two[i] = two[2*i] | two[2*i+1] | (one[2*i] & one[2*i+1]);
        one[i] = one[2*i] | one[2*i+1];
      end
    end
    return {two[0], second[0], one[0], first[0]};
  endfunction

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

  function automatic logic [LANES-1:0] sum_counts(input logic [BANKS-1:0][LANES-1:0] terms);
    logic [BANKS-1:0][LANES-1:0] level;
    level = terms;
    for (int width = BANKS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level[i] = add_counts(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // row of bank b preselected in this cycle or in the previous one
  function automatic logic taken(input int b, input logic [ROW_W-1:0] row);
    logic hit;
    hit = 1'b0;
    for (int age = 0; age < 2; age++) begin
      hit = hit | (taken_first_q[age][b] & (taken_first_row_q[age][b] == row));
      hit = hit | (taken_second_q[age][b] & (taken_second_row_q[age][b] == row));
    end
    return hit;
  endfunction

  // Register decoders are split into the high and low halves of the register number, so each
  // register needs a two-input gate a port instead of a full compare.
  logic [LANES-1:0][HALF-1:0] set_high;
  logic [LANES-1:0][HALF-1:0] set_low;
  logic [LANES-1:0][HALF-1:0] grant_high;
  logic [LANES-1:0][HALF-1:0] grant_low;
  logic [GROUP-1:0][HALF-1:0] clear_high;
  logic [GROUP-1:0][HALF-1:0] clear_low;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      set_high[k] = {HALF{w1_set_valid[k]}} & (HALF'(1) << w1_set_reg[k][REG_W-1:REG_W/2]);
      set_low[k] = HALF'(1) << w1_set_reg[k][REG_W/2-1:0];
      grant_high[k] = {HALF{presel_valid[k] & w1_presel_grant[k]}} & (HALF'(1) << presel_reg[k][REG_W-1:REG_W/2]);
      grant_low[k] = HALF'(1) << presel_reg[k][REG_W/2-1:0];
    end
    for (int k = 0; k < GROUP; k++) begin
      clear_high[k] = {HALF{d1_clear_valid[k]}} & (HALF'(1) << d1_clear_reg[k][REG_W-1:REG_W/2]);
      clear_low[k] = HALF'(1) << d1_clear_reg[k][REG_W/2-1:0];
    end
  end

  // pending bits
  for (genvar r = 0; r < REGS; r++) begin : g_reg
    logic set_hit;
    logic grant_hit;
    logic clear_hit;

    always_comb begin
      set_hit = 1'b0;
      grant_hit = 1'b0;
      clear_hit = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        set_hit = set_hit | (set_high[k][r / HALF] & set_low[k][r % HALF]);
        grant_hit = grant_hit | (grant_high[k][r / HALF] & grant_low[k][r % HALF]);
      end
      for (int k = 0; k < GROUP; k++) begin
        clear_hit = clear_hit | (clear_high[k][r / HALF] & clear_low[k][r % HALF]);
      end
      pending_d[r] = ~clear_hit & (set_hit | (pending_q[r] & ~grant_hit));
    end
  end

  // hold-back
  // mark: pending without a break since the last tick; old: also pending at the tick before
  assign tick = &tick_count_q;
  assign mark_d = tick ? pending_q : (mark_q & pending_q);
  assign old_d = tick ? (pending_q & mark_q) : (old_q & pending_q);
  assign hold_d = tick ? |(pending_q & mark_q) : |(old_q & pending_q);

  // first preselection stage: two rows a bank from the bank's pointer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ROWS-1:0] rows;
      logic [ROWS-1:0] from_ptr;
      logic [2*SEARCH_W+1:0] found;
      for (int row = 0; row < ROWS; row++) begin
        rows[row] = pending_q[row * BANKS + b];
      end
      from_ptr = ~((ROWS'(1) << row_ptr_q[b]) - ROWS'(1));
      found = lowest_two({rows & ~from_ptr, rows & from_ptr});
      bank_first_valid[b] = found[SEARCH_W];
      bank_first_row[b] = found[ROW_W-1:0];
      bank_second_valid[b] = found[2*SEARCH_W+1];
      bank_second_row[b] = found[SEARCH_W+1 +: ROW_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_first_valid_q <= '0;
      pick_second_valid_q <= '0;
    end else begin
      pick_first_valid_q <= bank_first_valid;
      pick_second_valid_q <= bank_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_first_row_q <= bank_first_row;
    pick_second_row_q <= bank_second_row;
  end

  // Second stage: the first four across the banks, from the rotating bank pointer. A pick was
  // pending a cycle ago, but the grant of a register preselected then or now clears it, so picks
  // that match either preselection are dropped.
  logic [BANKS-1:0] cand_first_valid;
  logic [BANKS-1:0] cand_second_valid;
  logic [BANKS-1:0][ROW_W-1:0] cand_first_row;
  logic [BANKS-1:0][LANES-1:0] bank_before;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic keep_first;
      logic keep_second;
      keep_first = pick_first_valid_q[b] & ~taken(b, pick_first_row_q[b]);
      keep_second = pick_second_valid_q[b] & ~taken(b, pick_second_row_q[b]);
      cand_first_valid[b] = keep_first | keep_second;
      cand_second_valid[b] = keep_first & keep_second;
      cand_first_row[b] = keep_first ? pick_first_row_q[b] : pick_second_row_q[b];
    end
  end

  // candidates of the banks ahead of each bank in the rotation
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [BANK_W-1:0] place;
      logic [BANKS-1:0][LANES-1:0] terms;
      place = BANK_W'(b) - bank_ptr_q;
      for (int a = 0; a < BANKS; a++) begin
        logic [BANK_W-1:0] other;
        other = BANK_W'(a) - bank_ptr_q;
        terms[a] = '0;
        if (other < place) begin
          terms[a][0] = cand_first_valid[a];
          terms[a][1] = cand_second_valid[a];
        end
      end
      bank_before[b] = sum_counts(terms);
    end
  end

  // slots and pointers
  always_comb begin
    presel_valid_d = '0;
    presel_reg_d = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES:0] at_least;
      at_least = {bank_before[b], 1'b1};
      for (int k = 0; k < LANES; k++) begin
        logic take_first;
        logic take_second;
        take_first = cand_first_valid[b] & at_least[k] & ~bank_before[b][k];
        take_second = (k > 0) && cand_second_valid[b] && at_least[k-1] && !bank_before[b][k-1];
        presel_valid_d[k] = presel_valid_d[k] | take_first | take_second;
        presel_reg_d[k] = presel_reg_d[k] | ({REG_W{take_first}} & {cand_first_row[b], BANK_W'(b)});
        presel_reg_d[k] = presel_reg_d[k] | ({REG_W{take_second}} & {pick_second_row_q[b], BANK_W'(b)});
      end
      taken_first_d[b] = cand_first_valid[b] & ~bank_before[b][LANES-1];
      taken_second_d[b] = cand_second_valid[b] & ~bank_before[b][LANES-2];
      row_ptr_d[b] = row_ptr_q[b];
      if (taken_second_d[b]) begin
        row_ptr_d[b] = pick_second_row_q[b] + ROW_W'(1);
      end else if (taken_first_d[b]) begin
        row_ptr_d[b] = cand_first_row[b] + ROW_W'(1);
      end
    end
  end

  // A preselected register that dispatch allocated as a destination in one of the two previous
  // cycles is dropped: its pending bit is already clear and its lane would mark the new value ready.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic allocated;
      allocated = 1'b0;
      for (int g = 0; g < GROUP; g++) begin
        allocated = allocated | (head_last_valid_q[g] & (head_last_dst_q[g] == presel_reg[k]));
        allocated = allocated | (head_older_valid_q[g] & (head_older_dst_q[g] == presel_reg[k]));
      end
      presel_valid[k] = presel_valid_q[k] & ~allocated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      mark_q <= '0;
      old_q <= '0;
      hold_single <= 1'b0;
      tick_count_q <= '0;
      presel_valid_q <= '0;
      taken_first_q <= '0;
      taken_second_q <= '0;
      head_last_valid_q <= '0;
      head_older_valid_q <= '0;
      bank_ptr_q <= '0;
      row_ptr_q <= '0;
    end else begin
      pending_q <= pending_d;
      mark_q <= mark_d;
      old_q <= old_d;
      hold_single <= hold_d;
      tick_count_q <= tick_count_q + TICK_W'(1);
      presel_valid_q <= presel_valid_d;
      taken_first_q <= {taken_first_q[0], taken_first_d};
      taken_second_q <= {taken_second_q[0], taken_second_d};
      head_last_valid_q <= d0_head_dst_valid;
      head_older_valid_q <= head_last_valid_q;
      bank_ptr_q <= bank_ptr_q + BANK_W'(1);
      row_ptr_q <= row_ptr_d;
    end
  end

  always_ff @(posedge clk) begin
    presel_reg <= presel_reg_d;
    taken_first_row_q <= {taken_first_row_q[0], cand_first_row};
    taken_second_row_q <= {taken_second_row_q[0], pick_second_row_q};
    head_last_dst_q <= d0_head_dst;
    head_older_dst_q <= head_last_dst_q;
  end

endmodule
