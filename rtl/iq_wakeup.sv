module iq_wakeup
  import iq_pkg::*;
#(
  parameter int ENTRIES = 40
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

  input  logic [GROUP-1:0] d0_head_dst_valid,
  input  logic [GROUP-1:0][REG_W-1:0] d0_head_dst,

  output logic [LANES-1:0] w1_lane_valid,
  output logic [LANES-1:0][REG_W-1:0] w1_lane_reg,
  output logic [LANES-1:0][REG_W-1:0] w1_sb_raddr,
  input  logic [LANES-1:0][FILL_W-1:0] w1_sb_fill,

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid_q <= '0;
    end else begin
      fresh_valid_q <= {ld_tag_valid, fp_tag_valid, alu_tag_valid};
    end
  end

  always_ff @(posedge clk) begin
    fresh_reg_q <= {ld_tag, fp_tag, alu_tag};
  end

  // single-cycle lanes, dropped when a flush removes their uop
  logic [SINGLES-1:0] single_valid;

  always_comb begin
    for (int i = 0; i < SINGLES; i++) begin
      single_valid[i] = p_lane_valid[i]
                      & ~(flush1_valid & younger(p_lane_rob[i], flush1_rob))
                      & ~(flush2_valid & younger(p_lane_rob[i], flush2_rob));
    end
  end

  // candidates: single-cycle lanes, fresh tags, preselected registers
  logic [LANES-1:0] presel_valid;
  logic [LANES-1:0][REG_W-1:0] presel_reg;
  logic [CANDIDATES-1:0] cand_valid;
  logic [CANDIDATES-1:0][REG_W-1:0] cand_reg;
  logic [CANDIDATES-1:0] cand_grant;
  logic [LANES-1:0] lane_copy;
  logic [LANES-1:0][CANDIDATES-1:0] lane_pick;
  logic [BANKS-1:0] read_a;
  logic [BANKS-1:0] read_b;
  logic [BANKS-1:0][ROW_W-1:0] raddr_a;
  logic [BANKS-1:0][ROW_W-1:0] raddr_b;

  assign cand_valid = {presel_valid, fresh_valid_q, single_valid};
  assign cand_reg = {presel_reg, fresh_reg_q, p_lane_reg};

  iq_lane_select #(
    .SINGLES(SINGLES),
    .FRESH(FRESH),
    .PRESELECTED(LANES)
  ) u_lane_select (
    .cand_valid(cand_valid),
    .cand_reg(cand_reg),
    .presel_first(hold_single),
    .cand_grant(cand_grant),
    .lane_valid(w1_lane_valid),
    .lane_reg(w1_lane_reg),
    .lane_copy(lane_copy),
    .lane_pick(lane_pick),
    .read_a(read_a),
    .raddr_a(raddr_a),
    .read_b(read_b),
    .raddr_b(raddr_b)
  );

  // pending bits, preselection and hold-back
  iq_pending u_pending (
    .clk(clk),
    .rst_n(rst_n),
    .w1_set_valid(fresh_valid_q & ~cand_grant[SINGLES+FRESH-1:SINGLES]),
    .w1_set_reg(fresh_reg_q),
    .w1_presel_grant(cand_grant[CANDIDATES-1:SINGLES+FRESH]),
    .d1_clear_valid(d1_sb_alloc_valid),
    .d1_clear_reg(d1_sb_alloc_reg),
    .d0_head_dst_valid(d0_head_dst_valid),
    .d0_head_dst(d0_head_dst),
    .presel_valid(presel_valid),
    .presel_reg(presel_reg),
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

  // An append to the row that a lane reads in this cycle is not written: the lane takes the
  // appended pointers into W2 instead, so the macro never sees a read and a write of one row.
  // The row compare is made for every candidate, ahead of the lane choice.
  logic [CANDIDATES-1:0] cand_append;
  logic [CANDIDATES-1:0][SLOTS-1:0] cand_append_mask;
  logic [BANKS-1:0] d2_cancel;
  logic [BANKS-1:0] bank_wen;
  logic [BANKS-1:0][WORD_W-1:0] bank_wdata;
  logic [BANKS-1:0][WORD_W-1:0] bank_wmask;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [BANK_W-1:0] bank;
      bank = cand_reg[i][BANK_W-1:0];
      cand_append[i] = d2_valid[bank] & (d2_row[bank] == cand_reg[i][REG_W-1:BANK_W]);
      cand_append_mask[i] = {SLOTS{cand_append[i]}} & d2_mask[bank];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      d2_cancel[b] = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        d2_cancel[b] = d2_cancel[b] | (cand_grant[i] & cand_append[i] & (cand_reg[i][BANK_W-1:0] == BANK_W'(b)));
      end
      bank_wen[b] = d2_valid[b] & ~d2_cancel[b];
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

  // W2 lane registers
  logic [LANES-1:0][SLOTS-1:0] lane_cancel_mask;
  logic [LANES-1:0][SLOTS-1:0][PTR_W-1:0] lane_cancel_ptr;
  logic [LANES-1:0] w2_valid;
  logic [LANES-1:0][REG_W-1:0] w2_reg;
  logic [LANES-1:0] w2_copy;
  logic [LANES-1:0][SLOTS-1:0] w2_cancel_mask;
  logic [LANES-1:0][SLOTS-1:0][PTR_W-1:0] w2_cancel_ptr;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_cancel_mask[k] = '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        lane_cancel_mask[k] = lane_cancel_mask[k] | ({SLOTS{lane_pick[k][i]}} & cand_append_mask[i]);
      end
      lane_cancel_ptr[k] = d2_ptr[w1_lane_reg[k][BANK_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= '0;
    end else begin
      w2_valid <= w1_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    w2_reg <= w1_lane_reg;
    w2_copy <= lane_copy;
    w2_cancel_mask <= lane_cancel_mask;
    w2_cancel_ptr <= lane_cancel_ptr;
  end

  // The fill count is read in W2 rather than in W1, which keeps the 256-way read off the lane
  // choice. Nothing appends to a register in the cycle of its lane (dispatch bypasses it), so the
  // count is the same, except that a walk or an allocation in that cycle may have lowered it.
  assign w1_sb_raddr = w2_reg;

  // W2 decode of the slots below the fill count
  logic [ENTRIES-1:0] row_wake0;
  logic [ENTRIES-1:0] row_wake1;

  always_comb begin
    row_wake0 = '0;
    row_wake1 = '0;
    for (int k = 0; k < LANES; k++) begin
      logic [WORD_W-1:0] word;
      word = macro_rdata[w2_reg[k][BANK_W-1:0]][w2_copy[k]];
      for (int s = 0; s < SLOTS; s++) begin
        logic slot_on;
        logic [PTR_W-1:0] pointer;
        slot_on = w2_valid[k] & (FILL_W'(s) < w1_sb_fill[k]);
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
    .w1_grant(cand_grant),
    .w1_reg(cand_reg),
    .w2_wake0(cam_wake0),
    .w2_wake1(cam_wake1)
  );

  assign w2_wake0 = row_wake0 | cam_wake0;
  assign w2_wake1 = row_wake1 | cam_wake1;

endmodule
