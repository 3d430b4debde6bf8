module iq_dispatch
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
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
  output logic [SOURCES-1:0][REG_W-1:0]          d1_sb_raddr,
  input  logic [SOURCES-1:0]                     d1_sb_ready,
  input  logic [SOURCES-1:0][FILL_W-1:0]         d1_sb_fill,
  output logic [GROUP-1:0]                       d1_sb_alloc_valid,
  output logic [GROUP-1:0][REG_W-1:0]            d1_sb_alloc_reg,
  output logic [BANKS-1:0]                       d1_sb_fill_valid,
  output logic [BANKS-1:0][4:0]                  d1_sb_fill_row,
  output logic [BANKS-1:0][FILL_W-1:0]           d1_sb_fill_value,
  input  logic [LANES-1:0]                       w2_lane_valid,
  input  logic [LANES-1:0][REG_W-1:0]            w2_lane_reg,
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
  logic load_group;
  logic [GROUP-1:0] head_kept;
  logic [GROUP-1:0][SLOT_W-1:0] head_slot;
  logic [3:0] occupied;

  iq_dispatch_queue #(
    .WIDTH(SLOT_W),
    .DEPTH(4)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (disp_valid),
    .in_slot    (pin_slot),
    .pop        (load_group),
    .flush_valid(flush1_valid),
    .flush_rob  (flush1_rob),
    .head_kept  (head_kept),
    .head_slot  (head_slot),
    .occupied   (occupied)
  );

  logic [SOURCES-1:0][REG_W-1:0] head_src;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      head_src[2*s] = head_slot[s][50:43];
      head_src[2*s+1] = head_slot[s][41:34];
    end
  end

  // d1b group register
  logic [GROUP-1:0] group_valid;
  logic [GROUP-1:0] group_valid_next;
  logic [GROUP-1:0][SLOT_W-1:0] group_slot;
  logic [GROUP-1:0] group_kill;
  logic group_any;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      group_kill[s] = flush1_valid & younger(group_slot[s][13:6], flush1_rob);
    end
  end

  assign group_any = |group_valid;
  assign group_valid_next = load_group ? head_kept : (group_valid & ~group_kill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= group_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_group) begin
      group_slot <= head_slot;
    end
  end

  // group fields
  logic [GROUP-1:0][1:0] group_class;
  logic [GROUP-1:0] group_single;
  logic [GROUP-1:0][PAYLOAD_W-1:0] group_payload;
  logic [GROUP-1:0] group_dst_valid;
  logic [GROUP-1:0][REG_W-1:0] group_dst;
  logic [SOURCES-1:0] group_src_valid;
  logic [SOURCES-1:0][REG_W-1:0] group_src;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      group_class[s] = group_slot[s][PAYLOAD_W+1 +: 2];
      group_single[s] = group_slot[s][PAYLOAD_W];
      group_payload[s] = group_slot[s][PAYLOAD_W-1:0];
      group_dst_valid[s] = group_valid[s] & group_payload[s][60];
      group_dst[s] = group_payload[s][59:52];
      group_src_valid[2*s] = group_valid[s] & group_payload[s][51];
      group_src[2*s] = group_payload[s][50:43];
      group_src_valid[2*s+1] = group_valid[s] & group_payload[s][42];
      group_src[2*s+1] = group_payload[s][41:34];
    end
  end

  // relink buffer
  logic take;
  logic relinking;
  logic pause;
  logic pause_next;
  logic [SOURCES-1:0] relink;
  logic [SOURCES-1:0] record_valid;
  logic [SOURCES-1:0][REG_W-1:0] record_reg;
  logic [GROUP-1:0][IDX_W-1:0] record_idx;
  logic [GROUP-1:0][IDX_W-1:0] alloc_idx;

  iq_relink #(
    .ENTRIES(ENTRIES)
  ) u_relink (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (take),
    .active      (relinking),
    .relink      (relink),
    .load_reg    (group_src),
    .load_idx    (alloc_idx),
    .flush_kill  (flush_kill),
    .record_valid(record_valid),
    .record_reg  (record_reg),
    .record_idx  (record_idx),
    .pause       (pause),
    .pause_next  (pause_next)
  );

  // free entries for the group
  // Recovery is left out of the claim. A group held in recovery only withholds its chosen entries
  // from the next choice, and recovery ends with a read anyway.
  logic [GROUP-1:0] more;
  logic enough;
  logic ready_to_take;

  iq_free_select #(
    .ENTRIES(ENTRIES)
  ) u_free_select (
    .clk  (clk),
    .rst_n(rst_n),
    .free (ent_free),
    .used (group_valid),
    .claim(ready_to_take),
    .index(alloc_idx),
    .more (more)
  );

  assign enough = &(~group_valid | more);

  // take decision
  // The scoreboard read is fresh when it was made in the previous cycle outside recovery, for the
  // records during a relink pause and for the group otherwise.
  logic group_fresh;
  logic record_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_fresh <= 1'b0;
      record_fresh <= 1'b0;
    end else begin
      group_fresh <= ~recovery & ~pause;
      record_fresh <= ~recovery & pause;
    end
  end

  assign ready_to_take = group_any & group_fresh & enough & ~pause;
  assign take = ready_to_take & ~recovery;
  assign relinking = pause & record_fresh & ~recovery;
  assign load_group = ~group_any | take;

  // d1a scoreboard read
  // The address is chosen by registers of its own, ahead of the 256-way read. A relink pause reads
  // the records, since no group goes before the buffer is empty. A held group is read again only when
  // its read is stale; a group that stays fresh but is not taken keeps its corrected status instead,
  // which equals a read made in this cycle, so the take decision never reaches the address.
  logic read_record;
  logic read_held;
  logic read_head;
  logic keep_status;
  logic [SOURCES-1:0] now_ready;
  logic [SOURCES-1:0][FILL_W-1:0] now_fill;
  logic [SOURCES-1:0] read_ready;
  logic [SOURCES-1:0][FILL_W-1:0] read_fill;

  logic stale_next;

  assign stale_next = (|group_valid_next) & (recovery | pause);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_record <= 1'b0;
      read_held <= 1'b0;
      read_head <= 1'b1;
    end else begin
      read_record <= pause_next;
      read_held <= ~pause_next & stale_next;
      read_head <= ~pause_next & ~stale_next;
    end
  end

  assign keep_status = group_any & group_fresh & ~pause & ~take;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      d1_sb_raddr[j] = ({REG_W{read_record}} & record_reg[j]) | ({REG_W{read_held}} & group_src[j]) | ({REG_W{read_head}} & head_src[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (keep_status) begin
      read_ready <= now_ready;
      read_fill <= now_fill;
    end else begin
      read_ready <= d1_sb_ready;
      read_fill <= d1_sb_fill;
    end
  end

  // scoreboard writes of the previous cycle
  logic [GROUP-1:0] prev_alloc_valid;
  logic [GROUP-1:0][REG_W-1:0] prev_alloc_reg;
  logic [BANKS-1:0] prev_fill_valid;
  logic [BANKS-1:0][4:0] prev_fill_row;
  logic [BANKS-1:0][FILL_W-1:0] prev_fill_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_alloc_valid <= '0;
      prev_fill_valid <= '0;
    end else begin
      prev_alloc_valid <= d1_sb_alloc_valid;
      prev_fill_valid <= d1_sb_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    prev_alloc_reg <= d1_sb_alloc_reg;
    prev_fill_row <= d1_sb_fill_row;
    prev_fill_value <= d1_sb_fill_value;
  end

  // alu steering
  logic toggle;
  logic [GROUP-1:0] alu;
  logic [GROUP-1:0] alu_before;
  logic [GROUP-1:0][1:0] port;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      alu[s] = group_valid[s] & (group_class[s] == CLASS_ALU);
    end
    for (int s = 0; s < GROUP; s++) begin
      alu_before[s] = ^(alu & GROUP'((1 << s) - 1));
      if (group_class[s] == CLASS_LS) begin
        port[s] = PORT_LS;
      end else if (group_class[s] == CLASS_FP) begin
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
      d1_alloc_valid[s] = take & group_valid[s];
      d1_sb_alloc_valid[s] = take & group_dst_valid[s];
      d1_alloc_rob[s] = group_payload[s][13:6];
    end
  end

  assign d1_alloc_idx = alloc_idx;
  assign d1_alloc_port = port;
  assign d1_alloc_single = group_single;
  assign d1_alloc_dst_valid = group_dst_valid;
  assign d1_alloc_dst = group_dst;
  assign d1_alloc_payload = group_payload;
  assign d1_sb_alloc_reg = group_dst;

  // sources of the group, or the relink records during a pause
  logic [SOURCES-1:0] exists;
  logic [SOURCES-1:0][REG_W-1:0] source;
  logic [SOURCES-1:0][IDX_W-1:0] source_idx;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      exists[j] = pause ? record_valid[j] : group_src_valid[j];
      source[j] = pause ? record_reg[j] : group_src[j];
      source_idx[j] = pause ? record_idx[j/2] : alloc_idx[j/2];
    end
  end

  // classification, appends and cam allocation
  logic [SOURCES-1:0] ready;
  logic [SOURCES-1:0][1:0] kind;
  logic [SOURCES-1:0][FILL_W-1:0] slot;
  logic [3:0] cam_count;
  logic [3:0] relink_count;
  logic [BANKS-1:0] app_valid;
  logic [CAM_ENTRIES-1:0] cam_wr;

  iq_link u_link (
    .group           (~pause),
    .ptr_en          (mode_ptr_en),
    .exists          (exists),
    .src             (source),
    .idx             (source_idx),
    .dst_valid       (group_dst_valid),
    .dst             (group_dst),
    .sb_ready        (read_ready),
    .sb_fill         (read_fill),
    .prev_alloc_valid(prev_alloc_valid),
    .prev_alloc_reg  (prev_alloc_reg),
    .prev_fill_valid (prev_fill_valid),
    .prev_fill_row   (prev_fill_row),
    .prev_fill_value (prev_fill_value),
    .lane_valid      (w2_lane_valid),
    .lane_reg        (w2_lane_reg),
    .cam_free        (cam_free),
    .now_ready       (now_ready),
    .now_fill        (now_fill),
    .ready           (ready),
    .kind            (kind),
    .slot            (slot),
    .relink          (relink),
    .cam_count       (cam_count),
    .relink_count    (relink_count),
    .app_valid       (app_valid),
    .app_row         (d1_app_row),
    .app_mask        (d1_app_mask),
    .app_ptr         (d1_app_ptr),
    .fill_value      (d1_sb_fill_value),
    .cam_wr          (cam_wr),
    .cam_tag         (d1_cam_tag),
    .cam_idx         (d1_cam_idx),
    .cam_side        (d1_cam_side)
  );

  assign d1_app_valid = (take | relinking) ? app_valid : '0;
  assign d1_cam_wr = (take | relinking) ? cam_wr : '0;
  assign d1_sb_fill_valid = d1_app_valid;
  assign d1_sb_fill_row = d1_app_row;

  // link records
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      d1_link_valid[j] = (take & group_valid[j/2]) | (relinking & record_valid[j] & ~relink[j]);
      d1_link_side[j] = 1'(j % 2);
    end
  end

  assign d1_link_idx = source_idx;
  assign d1_link_ready = ready;
  assign d1_link_kind = kind;
  assign d1_link_slot = slot;
  assign d1_link_reg = source;

  // credits
  iq_credit #(
    .DEPTH(4)
  ) u_credit (
    .clk     (clk),
    .rst_n   (rst_n),
    .recovery(recovery),
    .pause   (pause),
    .occupied(occupied),
    .pop     (load_group),
    .credit  (disp_credit)
  );

  // counter events
  // A source is counted once when it enters the relink buffer, not again while it waits there.
  assign ev_relink = take ? relink_count : '0;
  assign ev_cam = (take | relinking) ? cam_count : '0;
  assign ev_stall = group_any & ~take;

endmodule
