module iq_dispatch
  import iq_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [3:0]                             disp_valid,
  input  logic [7:0]                             disp_class,
  input  logic [3:0]                             disp_single,
  input  logic [39:0]                            disp_func,
  input  logic [3:0]                             disp_dst_valid,
  input  logic [31:0]                            disp_dst,
  input  logic [3:0]                             disp_src0_valid,
  input  logic [31:0]                            disp_src0,
  input  logic [3:0]                             disp_src1_valid,
  input  logic [31:0]                            disp_src1,
  input  logic [79:0]                            disp_imm,
  input  logic [31:0]                            disp_rob,
  input  logic [23:0]                            disp_lsq,
  output logic [2:0]                             disp_credit,
  input  logic                                   mode_ptr_en,
  input  logic                                   mode_steer,
  input  logic                                   recovery,
  input  logic                                   flush1_valid,
  input  logic [ROB_W-1:0]                       flush1_rob,
  input  logic [ENTRIES-1:0]                     flush_kill,
  input  logic [ENTRIES-1:0]                     ent_free,
  input  logic [6:0]                             ent_freed_cnt,
  output logic [SOURCES-1:0][REG_W-1:0]          d1_sb_raddr,
  input  logic [SOURCES-1:0]                     d1_sb_ready,
  input  logic [SOURCES-1:0][FILL_W-1:0]         d1_sb_fill,
  output logic [GROUP-1:0]                       d1_sb_alloc_valid,
  output logic [GROUP-1:0][REG_W-1:0]            d1_sb_alloc_reg,
  output logic [BANKS-1:0]                       d1_sb_fill_valid,
  output logic [BANKS-1:0][4:0]                  d1_sb_fill_row,
  output logic [BANKS-1:0][FILL_W-1:0]           d1_sb_fill_value,
  input  logic [LANES-1:0]                       w1_lane_valid,
  input  logic [LANES-1:0][REG_W-1:0]            w1_lane_reg,
  output logic [GROUP-1:0]                       d0_head_dst_valid,
  output logic [GROUP-1:0][REG_W-1:0]            d0_head_dst,
  output logic [GROUP-1:0]                       d1_alloc_valid,
  output logic [GROUP-1:0][IDX_W-1:0]            d1_alloc_idx,
  output logic [GROUP-1:0][1:0]                  d1_alloc_port,
  output logic [GROUP-1:0]                       d1_alloc_single,
  output logic [GROUP-1:0]                       d1_alloc_dst_valid,
  output logic [GROUP-1:0][REG_W-1:0]            d1_alloc_dst,
  output logic [GROUP-1:0][ROB_W-1:0]            d1_alloc_rob,
  output logic [GROUP-1:0][PAYLOAD_W-1:0]        d1_alloc_payload,
  output logic [SOURCES-1:0]                     d1_link_valid,
  output logic [SOURCES-1:0][IDX_W-1:0]          d1_link_idx,
  output logic [SOURCES-1:0]                     d1_link_side,
  output logic [SOURCES-1:0]                     d1_link_ready,
  output logic [SOURCES-1:0]                     d1_link_late,
  output logic [SOURCES-1:0][1:0]                d1_link_kind,
  output logic [SOURCES-1:0][FILL_W-1:0]         d1_link_slot,
  output logic [SOURCES-1:0][REG_W-1:0]          d1_link_reg,
  output logic [BANKS-1:0]                       d1_app_valid,
  output logic [BANKS-1:0][4:0]                  d1_app_row,
  output logic [BANKS-1:0][SLOTS-1:0]            d1_app_mask,
  output logic [BANKS-1:0][SLOTS-1:0][PTR_W-1:0] d1_app_ptr,
  input  logic [CAM_ENTRIES-1:0]                 cam_free,
  output logic [CAM_ENTRIES-1:0]                 d1_cam_wr,
  output logic [CAM_ENTRIES-1:0][REG_W-1:0]      d1_cam_tag,
  output logic [CAM_ENTRIES-1:0][IDX_W-1:0]      d1_cam_idx,
  output logic [CAM_ENTRIES-1:0]                 d1_cam_side,
  output logic [3:0]                             ev_relink,
  output logic [3:0]                             ev_cam,
  output logic                                   ev_stall,
  input  logic                                   scan_en
);

  // slot word {class, single, payload}
  localparam int SLOT_W = PAYLOAD_W + 3;

  logic [GROUP-1:0][SLOT_W-1:0] pin_slot;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      pin_slot[s] = {disp_class[2*s +: 2], disp_single[s], disp_func[10*s +: 10], disp_dst_valid[s], disp_dst[8*s +: 8], disp_src0_valid[s], disp_src0[8*s +: 8], disp_src1_valid[s], disp_src1[8*s +: 8], disp_imm[20*s +: 20], disp_rob[8*s +: 8], disp_lsq[6*s +: 6]};
    end
  end

  // dispatch queue
  logic take;
  logic [GROUP-1:0] head_valid;
  logic [GROUP-1:0][SLOT_W-1:0] head_slot;
  logic [3:1] behind;
  logic [4:0] killed_count;

  iq_dispatch_queue #(
    .WIDTH(SLOT_W),
    .DEPTH(4)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (disp_valid),
    .in_slot      (pin_slot),
    .pop          (take),
    .flush_valid  (flush1_valid),
    .flush_rob    (flush1_rob),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .behind       (behind),
    .killed_count (killed_count)
  );

  // head fields
  logic [GROUP-1:0][1:0] head_class;
  logic [GROUP-1:0] head_single;
  logic [GROUP-1:0][PAYLOAD_W-1:0] head_payload;
  logic [GROUP-1:0] head_dst_valid;
  logic [GROUP-1:0][REG_W-1:0] head_dst;
  logic [SOURCES-1:0] head_src_valid;
  logic [SOURCES-1:0][REG_W-1:0] head_src;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      head_class[s] = head_slot[s][PAYLOAD_W+1 +: 2];
      head_single[s] = head_slot[s][PAYLOAD_W];
      head_payload[s] = head_slot[s][PAYLOAD_W-1:0];
      head_dst_valid[s] = head_valid[s] & head_payload[s][60];
      head_dst[s] = head_payload[s][59:52];
      head_src_valid[2*s] = head_valid[s] & head_payload[s][51];
      head_src[2*s] = head_payload[s][50:43];
      head_src_valid[2*s+1] = head_valid[s] & head_payload[s][42];
      head_src[2*s+1] = head_payload[s][41:34];
    end
  end

  // take decision
  logic pause;
  logic relinking;
  logic head_any;

  assign head_any = |head_valid;
  assign take = head_any & ~recovery & ~pause;
  assign relinking = pause & ~recovery;

  // entries for the head group
  logic [GROUP-1:0][IDX_W-1:0] alloc_idx;

  iq_free_select #(
    .ENTRIES(ENTRIES)
  ) u_free_select (
    .clk    (clk),
    .free   (ent_free),
    .used   (head_valid),
    .refresh(take | ~head_any),
    .index  (alloc_idx)
  );

  // alu steering
  logic toggle;
  logic [GROUP-1:0] alu;
  logic [GROUP-1:0] alu_before;
  logic [GROUP-1:0][1:0] port;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      alu[s] = head_valid[s] & (head_class[s] == CLASS_ALU);
    end
    for (int s = 0; s < GROUP; s++) begin
      alu_before[s] = ^(alu & GROUP'((1 << s) - 1));
      if (head_class[s] == CLASS_LS) begin
        port[s] = PORT_LS;
      end else if (head_class[s] == CLASS_FP) begin
        port[s] = PORT_FP;
      end else if (mode_steer) begin
        port[s] = 2'(s % 2);
      end else begin
        port[s] = {1'b0, toggle ^ alu_before[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (take && !mode_steer) begin
      toggle <= toggle ^ (^alu);
    end
  end

  // allocation
  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      d1_alloc_valid[s] = take & head_valid[s];
      d1_sb_alloc_valid[s] = take & head_dst_valid[s];
      d0_head_dst_valid[s] = head_dst_valid[s];
    end
  end

  assign d1_alloc_idx = alloc_idx;
  assign d1_alloc_port = port;
  assign d1_alloc_single = head_single;
  assign d1_alloc_dst_valid = head_dst_valid;
  assign d1_alloc_dst = head_dst;
  assign d1_alloc_payload = head_payload;
  assign d1_sb_alloc_reg = head_dst;
  assign d0_head_dst = head_dst;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      d1_alloc_rob[s] = head_payload[s][13:6];
    end
  end

  // sources of the group, or the relink records during a pause
  logic [SOURCES-1:0] record_valid;
  logic [SOURCES-1:0][REG_W-1:0] record_reg;
  logic [GROUP-1:0][IDX_W-1:0] record_idx;
  logic [SOURCES-1:0] exists;
  logic [SOURCES-1:0][REG_W-1:0] source;
  logic [SOURCES-1:0][IDX_W-1:0] source_idx;

  // Classification runs every cycle and only its writes wait for the take decision, which keeps
  // recovery off the d1 paths.
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      exists[j] = pause ? record_valid[j] : head_src_valid[j];
      source[j] = pause ? record_reg[j] : head_src[j];
      source_idx[j] = pause ? record_idx[j/2] : alloc_idx[j/2];
    end
  end

  assign d1_sb_raddr = source;

  // classification, appends and cam allocation
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0] late;
  logic [SOURCES-1:0][1:0] kind;
  logic [SOURCES-1:0][FILL_W-1:0] slot;
  logic [SOURCES-1:0] relink;
  logic [3:0] cam_count;
  logic [3:0] relink_count;
  logic [BANKS-1:0] app_valid;
  logic [CAM_ENTRIES-1:0] cam_wr;

  iq_link u_link (
    .group       (~pause),
    .ptr_en      (mode_ptr_en),
    .exists      (exists),
    .src         (source),
    .idx         (source_idx),
    .dst_valid   (head_dst_valid),
    .dst         (head_dst),
    .sb_ready    (d1_sb_ready),
    .sb_fill     (d1_sb_fill),
    .lane_valid  (w1_lane_valid),
    .lane_reg    (w1_lane_reg),
    .cam_free    (cam_free),
    .ready       (ready),
    .late        (late),
    .kind        (kind),
    .slot        (slot),
    .relink      (relink),
    .cam_count   (cam_count),
    .relink_count(relink_count),
    .app_valid   (app_valid),
    .app_row     (d1_app_row),
    .app_mask    (d1_app_mask),
    .app_ptr     (d1_app_ptr),
    .fill_value  (d1_sb_fill_value),
    .cam_wr      (cam_wr),
    .cam_tag     (d1_cam_tag),
    .cam_idx     (d1_cam_idx),
    .cam_side    (d1_cam_side)
  );

  assign d1_app_valid = (take | relinking) ? app_valid : '0;
  assign d1_cam_wr = (take | relinking) ? cam_wr : '0;
  assign d1_sb_fill_valid = d1_app_valid;
  assign d1_sb_fill_row = d1_app_row;

  // link records
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      d1_link_valid[j] = (take & head_valid[j/2]) | (relinking & record_valid[j] & ~relink[j]);
      d1_link_side[j] = 1'(j % 2);
    end
  end

  assign d1_link_idx = source_idx;
  assign d1_link_ready = ready;
  assign d1_link_late = late;
  assign d1_link_kind = kind;
  assign d1_link_slot = slot;
  assign d1_link_reg = source;

  // relink buffer
  iq_relink #(
    .ENTRIES(ENTRIES)
  ) u_relink (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (take),
    .active      (relinking),
    .relink      (relink),
    .load_reg    (head_src),
    .load_idx    (alloc_idx),
    .flush_kill  (flush_kill),
    .record_valid(record_valid),
    .record_reg  (record_reg),
    .record_idx  (record_idx),
    .pause       (pause)
  );

  // credits
  iq_credit #(
    .ENTRIES(ENTRIES),
    .DEPTH  (4)
  ) u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .recovery     (recovery),
    .pause        (pause),
    .behind       (behind),
    .in_valid     (disp_valid),
    .killed       (killed_count),
    .freed        (ent_freed_cnt),
    .credit       (disp_credit)
  );

  // counter events
  // A source is counted once when it enters the relink buffer, not again while it waits there.
  assign ev_relink = take ? relink_count : '0;
  assign ev_cam = (take | relinking) ? cam_count : '0;
  assign ev_stall = head_any & ~take;

endmodule
