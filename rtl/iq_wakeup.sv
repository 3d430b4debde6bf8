module iq_wakeup
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] alu_tag_valid,
  input  logic [2*REG_W-1:0] alu_tag,
  input  logic fp_tag_valid,
  input  logic [REG_W-1:0] fp_tag,
  input  logic ld_tag_valid,
  input  logic [REG_W-1:0] ld_tag,

  input  logic [1:0] p_lane_valid,
  input  logic [1:0][REG_W-1:0] p_lane_reg,
  input  logic [1:0][ROB_W-1:0] p_lane_rob,

  input  logic flush1_valid,
  input  logic [ROB_W-1:0] flush1_rob,
  input  logic flush2_valid,
  input  logic [ROB_W-1:0] flush2_rob,
  input  logic [ENTRIES-1:0] flush_kill,

  input  logic [BANKS-1:0] d1_app_valid,
  input  logic [BANKS-1:0][$clog2(ROWS)-1:0] d1_app_row,
  input  logic [BANKS-1:0][SLOTS-1:0] d1_app_mask,
  input  logic [BANKS-1:0][SLOTS-1:0][PTR_W-1:0] d1_app_ptr,

  input  logic [CAM_ENTRIES-1:0] d1_cam_wr,
  input  logic [CAM_ENTRIES-1:0][REG_W-1:0] d1_cam_tag,
  input  logic [CAM_ENTRIES-1:0][IDX_W-1:0] d1_cam_idx,
  input  logic [CAM_ENTRIES-1:0] d1_cam_side,
  output logic [CAM_ENTRIES-1:0] cam_free,

  input  logic [GROUP-1:0] d1_sb_alloc_valid,
  input  logic [GROUP-1:0][REG_W-1:0] d1_sb_alloc_reg,

  output logic [LANES-1:0] w1_lane_valid,
  output logic [LANES-1:0][REG_W-1:0] w1_lane_reg,
  output logic [LANES-1:0][REG_W-1:0] w1_sb_raddr,
  input  logic [LANES-1:0][FILL_W-1:0] w1_sb_fill,

  output logic [LANES-1:0] w2_lane_valid,
  output logic [LANES-1:0][REG_W-1:0] w2_lane_reg,
  output logic [ENTRIES-1:0] w2_wake0,
  output logic [ENTRIES-1:0] w2_wake1,
  output logic hold_single
);

  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = $clog2(ROWS);
  localparam int SINGLES = 2;
  localparam int FRESH = 4;
  localparam int CANDIDATES = SINGLES + FRESH + LANES;
  localparam int ROW_USED = SLOTS * PTR_W;

  // fresh completion tags: alu0, alu1, fp, ld
  logic [FRESH-1:0] fresh_valid_q;
  logic [FRESH-1:0][REG_W-1:0] fresh_reg_q;
  logic [FRESH-1:0][BANKS-1:0] fresh_bank_q;
  logic [FRESH-1:0][REG_W-1:0] fresh_pins;

  assign fresh_pins = {ld_tag, fp_tag, alu_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid_q <= '0;
    end else begin
      fresh_valid_q <= {ld_tag_valid, fp_tag_valid, alu_tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    fresh_reg_q <= fresh_pins;
    for (int i = 0; i < FRESH; i++) begin
      fresh_bank_q[i] <= BANKS'(1) << fresh_pins[i][BANK_W-1:0];
    end
  end

  // a single-cycle lane whose uop a flush removed keeps its place in the lane choice but performs
  // nothing, which keeps the age compare off the lane choice
  logic [SINGLES-1:0] single_drop;
  logic [SINGLES-1:0][BANKS-1:0] single_bank;

  always_comb begin
    for (int i = 0; i < SINGLES; i++) begin
      single_drop[i] = (flush1_valid & younger(p_lane_rob[i], flush1_rob))
                     | (flush2_valid & younger(p_lane_rob[i], flush2_rob));
      single_bank[i] = BANKS'(1) << p_lane_reg[i][BANK_W-1:0];
    end
  end

  // candidates: single-cycle lanes, fresh tags, preselected registers
  logic [LANES-1:0] presel_valid;
  logic [LANES-1:0][REG_W-1:0] presel_reg;
  logic [LANES-1:0][BANKS-1:0] presel_bank;
  logic [LANES-1:0] presel_drop;
  logic [CANDIDATES-1:0] cand_valid;
  logic [CANDIDATES-1:0][REG_W-1:0] cand_reg;
  logic [CANDIDATES-1:0][BANKS-1:0] cand_bank;
  logic [CANDIDATES-1:0] cand_drop;
  logic [CANDIDATES-1:0] cand_append;
  logic [BANKS-1:0] write_cancel;
  logic [FRESH-1:0] fresh_grant;
  logic [LANES-1:0] presel_grant;
  logic [LANES-1:0] lane_copy;
  logic [LANES-1:0][BANKS-1:0] lane_bank;
  logic [LANES-1:0] lane_append;
  logic [CANDIDATES-1:0] cand_live;
  logic [BANKS-1:0] read_a;
  logic [BANKS-1:0] read_b;
  logic [BANKS-1:0][ROW_W-1:0] raddr_a;
  logic [BANKS-1:0][ROW_W-1:0] raddr_b;

  assign cand_valid = {presel_valid, fresh_valid_q, p_lane_valid};
  assign cand_reg = {presel_reg, fresh_reg_q, p_lane_reg};
  assign cand_bank = {presel_bank, fresh_bank_q, single_bank};
  assign cand_drop = {presel_drop, {FRESH{1'b0}}, single_drop};

  iq_lane_select #(
    .SINGLES(SINGLES),
    .FRESH(FRESH),
    .PRESELECTED(LANES)
  ) u_lane_select (
    .cand_valid(cand_valid),
    .cand_reg(cand_reg),
    .cand_bank(cand_bank),
    .cand_drop(cand_drop),
    .cand_append(cand_append),
    .presel_first(hold_single),
    .fresh_grant(fresh_grant),
    .presel_grant(presel_grant),
    .lane_valid(w1_lane_valid),
    .lane_reg(w1_lane_reg),
    .lane_copy(lane_copy),
    .lane_bank(lane_bank),
    .lane_append(lane_append),
    .cand_live(cand_live),
    .write_cancel(write_cancel),
    .read_a(read_a),
    .raddr_a(raddr_a),
    .read_b(read_b),
    .raddr_b(raddr_b)
  );

  // pending bits, preselection and hold-back
  iq_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .w1_set_valid(fresh_valid_q & ~fresh_grant),
    .w1_set_reg(fresh_reg_q),
    .w1_presel_grant(presel_grant),
    .d1_clear_valid(d1_sb_alloc_valid),
    .d1_clear_reg(d1_sb_alloc_reg),
    .presel_valid(presel_valid),
    .presel_reg(presel_reg),
    .presel_bank(presel_bank),
    .presel_drop(presel_drop),
    .hold_single(hold_single)
  );

  // D2 append registers
  logic [BANKS-1:0] d2_valid;
  logic [BANKS-1:0][ROW_W-1:0] d2_row;
  logic [BANKS-1:0][SLOTS-1:0] d2_mask;
  logic [BANKS-1:0][SLOTS-1:0][PTR_W-1:0] d2_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= '0;
    end else begin
      d2_valid <= d1_app_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_row <= d1_app_row;
    d2_mask <= d1_app_mask;
    d2_ptr <= d1_app_ptr;
  end

  // an append to a row that a lane reads in this cycle is not written, and the lane takes the
  // appended pointers into W2 instead, so no macro is read and written at one row in one cycle
  logic [BANKS-1:0] bank_wen;
  logic [BANKS-1:0][WORD_W-1:0] bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0] bank_wmask;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [ROW_W-1:0] row;
      logic valid;
      row = '0;
      valid = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        row = row | ({ROW_W{cand_bank[i][b]}} & d2_row[b]);
        valid = valid | (cand_bank[i][b] & d2_valid[b]);
      end
      cand_append[i] = valid & (row == cand_reg[i][REG_W-1:BANK_W]);
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wen[b] = d2_valid[b] & ~write_cancel[b];
      bank_wdata[b] = {{(WORD_W-ROW_USED){1'b0}}, d2_ptr[b]};
      bank_wmask[b] = {{(WORD_W-ROW_USED){1'b1}}, {ROW_USED{1'b0}}};
      for (int s = 0; s < SLOTS; s++) begin
        bank_wmask[b][s*PTR_W +: PTR_W] = {PTR_W{d2_mask[b][s]}};
      end
    end
  end

  // pointer table, two copies a bank
  logic [BANKS-1:0][1:0][WORD_W-1:0] macro_rdata;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ptr_ram u_copy_a (
      .clk(clk),
      .ren(read_a[b]),
      .raddr(raddr_a[b]),
      .rdata(macro_rdata[b][0]),
      .wen(bank_wen[b]),
      .waddr(d2_row[b]),
      .wdata(bank_wdata[b]),
      .wmask(bank_wmask[b])
    );

    ptr_ram u_copy_b (
      .clk(clk),
      .ren(read_b[b]),
      .raddr(raddr_b[b]),
      .rdata(macro_rdata[b][1]),
      .wen(bank_wen[b]),
      .waddr(d2_row[b]),
      .wdata(bank_wdata[b]),
      .wmask(bank_wmask[b])
    );
  end

  // W2 lane registers, with the appended pointers of a cancelled write
  logic [LANES-1:0][SLOTS-1:0] lane_cancel_mask;
  logic [LANES-1:0][SLOTS-1:0][PTR_W-1:0] lane_cancel_ptr;
  logic [LANES-1:0] w2_copy;
  logic [LANES-1:0][BANKS-1:0] w2_bank;
  logic [LANES-1:0][SLOTS-1:0] w2_cancel_mask;
  logic [LANES-1:0][SLOTS-1:0][PTR_W-1:0] w2_cancel_ptr;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [SLOTS-1:0] mask;
      mask = '0;
      lane_cancel_ptr[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        mask = mask | ({SLOTS{lane_bank[k][b]}} & d2_mask[b]);
        lane_cancel_ptr[k] = lane_cancel_ptr[k] | ({SLOTS*PTR_W{lane_bank[k][b]}} & d2_ptr[b]);
      end
      lane_cancel_mask[k] = {SLOTS{lane_append[k]}} & mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_lane_valid <= '0;
    end else begin
      w2_lane_valid <= w1_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    w2_lane_reg <= w1_lane_reg;
    w2_copy <= lane_copy;
    w2_bank <= lane_bank;
    w2_cancel_mask <= lane_cancel_mask;
    w2_cancel_ptr <= lane_cancel_ptr;
  end

  // the fill count is read in W2, away from the lane choice, so it already counts the appends that
  // dispatch made in the lane's W1 cycle after the row was read. Those slots, now in the D2
  // registers, are left out here, and the entries wake their consumers from the lane.
  assign w1_sb_raddr = w2_lane_reg;

  logic [LANES-1:0][SLOTS-1:0] w2_late_mask;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic valid;
      logic [ROW_W-1:0] row;
      logic [SLOTS-1:0] mask;
      valid = 1'b0;
      row = '0;
      mask = '0;
      for (int b = 0; b < BANKS; b++) begin
        valid = valid | (w2_bank[k][b] & d2_valid[b]);
        row = row | ({ROW_W{w2_bank[k][b]}} & d2_row[b]);
        mask = mask | ({SLOTS{w2_bank[k][b]}} & d2_mask[b]);
      end
      w2_late_mask[k] = {SLOTS{valid & (row == w2_lane_reg[k][REG_W-1:BANK_W])}} & mask;
    end
  end

  // W2 decode of the slots below the fill count, none for a register that reads ready
  logic [ENTRIES-1:0] row_wake0;
  logic [ENTRIES-1:0] row_wake1;
  logic [LANES-1:0] performed;

  always_comb begin
    row_wake0 = '0;
    row_wake1 = '0;
    for (int k = 0; k < LANES; k++) begin
      logic [WORD_W-1:0] word;
      performed[k] = &w1_sb_fill[k][FILL_W-1:1];
      word = '0;
      for (int b = 0; b < BANKS; b++) begin
        word = word | ({WORD_W{w2_bank[k][b] & ~w2_copy[k]}} & macro_rdata[b][0]);
        word = word | ({WORD_W{w2_bank[k][b] & w2_copy[k]}} & macro_rdata[b][1]);
      end
      for (int s = 0; s < SLOTS; s++) begin
        logic slot_on;
        logic [PTR_W-1:0] pointer;
        slot_on = w2_lane_valid[k] & (FILL_W'(s) < w1_sb_fill[k]) & ~performed[k] & ~w2_late_mask[k][s];
        pointer = w2_cancel_mask[k][s] ? w2_cancel_ptr[k][s] : word[s*PTR_W +: PTR_W];
        for (int e = 0; e < ENTRIES; e++) begin
          logic hit;
          hit = slot_on & (pointer[PTR_W-1:1] == IDX_W'(e));
          row_wake0[e] = row_wake0[e] | (hit & ~pointer[0]);
          row_wake1[e] = row_wake1[e] | (hit & pointer[0]);
        end
      end
    end
  end

  // tag CAM
  logic [ENTRIES-1:0] cam_wake0;
  logic [ENTRIES-1:0] cam_wake1;

  iq_tag_cam #(
    .ENTRIES(ENTRIES),
    .LOOKUPS(CANDIDATES)
  ) u_tag_cam (
    .clk(clk),
    .rst_n(rst_n),
    .d1_write(d1_cam_wr),
    .d1_tag(d1_cam_tag),
    .d1_idx(d1_cam_idx),
    .d1_side(d1_cam_side),
    .free(cam_free),
    .flush_kill(flush_kill),
    .w1_live(cand_live),
    .w1_reg(cand_reg),
    .w2_lane_valid(w2_lane_valid),
    .w2_lane_reg(w2_lane_reg),
    .w2_wake0(cam_wake0),
    .w2_wake1(cam_wake1)
  );

  assign w2_wake0 = row_wake0 | cam_wake0;
  assign w2_wake1 = row_wake1 | cam_wake1;

endmodule
