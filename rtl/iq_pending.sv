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

  output logic [LANES-1:0] presel_valid,
  output logic [LANES-1:0][REG_W-1:0] presel_reg,
  output logic [LANES-1:0][BANKS-1:0] presel_bank,
  output logic [LANES-1:0] presel_drop,
  output logic hold_single
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int HALF = 2 ** (REG_W / 2);
  localparam int TICK_W = 5;

  logic [REGS-1:0] pending_q;
  logic [REGS-1:0] pending_d;
  logic [REGS-1:0] mark_q;
  logic [REGS-1:0] mark_d;
  logic [REGS-1:0] old_q;
  logic [REGS-1:0] old_d;
  logic [TICK_W-1:0] tick_count_q;
  logic tick;

  logic [BANKS-1:0][ROW_W-1:0] row_ptr_q;
  logic [BANKS-1:0][ROW_W-1:0] row_ptr_d;
  logic [BANK_W-1:0] bank_ptr_q;
  logic [BANKS-1:0] taken_q;
  logic [BANKS-1:0] taken_d;
  logic [BANKS-1:0][ROW_W-1:0] pick_row;
  logic [BANKS-1:0] pick_valid;
  logic [LANES-1:0] presel_valid_d;
  logic [LANES-1:0][REG_W-1:0] presel_reg_d;
  logic [LANES-1:0][BANKS-1:0] presel_bank_d;

  // lowest set position
  function automatic logic [ROW_W-1:0] lowest(input logic [ROWS-1:0] bits);
    logic [ROW_W-1:0] position;
    position = '0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        position = ROW_W'(i);
      end
    end
    return position;
  endfunction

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

  function automatic logic [LANES-1:0] count_banks(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0][LANES-1:0] level;
    for (int i = 0; i < BANKS; i++) begin
      level[i] = {{(LANES-1){1'b0}}, bits[i]};
    end
    for (int width = BANKS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        level[i] = add_counts(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // a bank's pointer names the row it took last. Taken in the previous cycle, that row is in W1
  // now and is left out of the next pick.
  logic [BANKS-1:0][ROWS-1:0] flight;
  logic [BANKS-1:0] granted;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      flight[b] = {ROWS{taken_q[b]}} & (ROWS'(1) << row_ptr_q[b]);
      granted[b] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        granted[b] = granted[b] | (presel_bank[k][b] & w1_presel_grant[k]);
      end
    end
  end

  // a preselected register that dispatch allocates in this cycle or allocated in the previous one has a
  // new producer, so its lane must perform nothing. Left alone, the lane would wake the new producer's
  // consumers of the same group through the entries' and the CAM's late compare. An earlier allocation
  // clears the pending bit before the pick.
  logic [GROUP-1:0] clear_q;
  logic [GROUP-1:0][REG_W-1:0] clear_reg_q;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      presel_drop[k] = 1'b0;
      for (int g = 0; g < GROUP; g++) begin
        presel_drop[k] = presel_drop[k] | (clear_q[g] & (clear_reg_q[g] == presel_reg[k]));
        presel_drop[k] = presel_drop[k] | (d1_clear_valid[g] & (d1_clear_reg[g] == presel_reg[k]));
      end
    end
  end

  // register decoders split the register number into halves, so each register needs a two-input
  // gate a port instead of a full compare
  logic [LANES-1:0][HALF-1:0] set_high;
  logic [LANES-1:0][HALF-1:0] set_low;
  logic [GROUP-1:0][HALF-1:0] clear_high;
  logic [GROUP-1:0][HALF-1:0] clear_low;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      set_high[k] = {HALF{w1_set_valid[k]}} & (HALF'(1) << w1_set_reg[k][REG_W-1:REG_W/2]);
      set_low[k] = HALF'(1) << w1_set_reg[k][REG_W/2-1:0];
    end
    for (int k = 0; k < GROUP; k++) begin
      clear_high[k] = {HALF{d1_clear_valid[k]}} & (HALF'(1) << d1_clear_reg[k][REG_W-1:REG_W/2]);
      clear_low[k] = HALF'(1) << d1_clear_reg[k][REG_W/2-1:0];
    end
  end

  // pending bits, stored by bank: bit b*ROWS+row is register {row, b}
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int R = row * BANKS + b;
      localparam int I = b * ROWS + row;
      logic set_hit;
      logic clear_hit;

      always_comb begin
        set_hit = 1'b0;
        clear_hit = flight[b][row] & granted[b];
        for (int k = 0; k < LANES; k++) begin
          set_hit = set_hit | (set_high[k][R / HALF] & set_low[k][R % HALF]);
        end
        for (int k = 0; k < GROUP; k++) begin
          clear_hit = clear_hit | (clear_high[k][R / HALF] & clear_low[k][R % HALF]);
        end
        pending_d[I] = ~clear_hit & (set_hit | pending_q[I]);
      end
    end
  end

  // hold-back
  // mark is pending without a break since the last tick, old was also pending at the tick before
  assign tick = &tick_count_q;
  assign mark_d = tick ? pending_q : (mark_q & pending_q);
  assign old_d = tick ? (pending_q & mark_q) : (old_q & pending_q);

  // one pick a bank: the first pending row after the bank's pointer, wrapping around
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ROWS-1:0] rows;
      logic [ROWS-1:0] after;
      rows = pending_q[b*ROWS +: ROWS] & ~flight[b];
      after = rows & ~((ROWS'(2) << row_ptr_q[b]) - ROWS'(1));
      pick_valid[b] = |rows;
      pick_row[b] = |after ? lowest(after) : lowest(rows);
    end
  end

  // the first four banks with a pick, counted from a bank pointer that turns every cycle, fill the
  // slots in that order. A bank's pointer moves to its pick only if a slot took it.
  always_comb begin
    presel_valid_d = '0;
    presel_reg_d = '0;
    presel_bank_d = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [BANKS-1:0] earlier;
      logic [LANES-1:0] count;
      logic [LANES:0] at_least;
      for (int a = 0; a < BANKS; a++) begin
        earlier[a] = pick_valid[a] & (BANK_W'(a - int'(bank_ptr_q)) < BANK_W'(b - int'(bank_ptr_q)));
      end
      count = count_banks(earlier);
      at_least = {count, 1'b1};
      for (int k = 0; k < LANES; k++) begin
        logic take;
        take = pick_valid[b] & at_least[k] & ~count[k];
        presel_valid_d[k] = presel_valid_d[k] | take;
        presel_reg_d[k] = presel_reg_d[k] | ({REG_W{take}} & {pick_row[b], BANK_W'(b)});
        presel_bank_d[k][b] = take;
      end
      taken_d[b] = pick_valid[b] & ~count[LANES-1];
      row_ptr_d[b] = taken_d[b] ? pick_row[b] : row_ptr_q[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      mark_q <= '0;
      old_q <= '0;
      hold_single <= 1'b0;
      tick_count_q <= '0;
      presel_valid <= '0;
      presel_bank <= '0;
      clear_q <= '0;
      taken_q <= '0;
      bank_ptr_q <= '0;
      row_ptr_q <= '1;
    end else begin
      pending_q <= pending_d;
      mark_q <= mark_d;
      old_q <= old_d;
      hold_single <= |old_d;
      tick_count_q <= tick_count_q + TICK_W'(1);
      presel_valid <= presel_valid_d;
      presel_bank <= presel_bank_d;
      clear_q <= d1_clear_valid;
      taken_q <= taken_d;
      bank_ptr_q <= bank_ptr_q + BANK_W'(1);
      row_ptr_q <= row_ptr_d;
    end
  end

  always_ff @(posedge clk) begin
    presel_reg <= presel_reg_d;
    clear_reg_q <= d1_clear_reg;
  end

endmodule
