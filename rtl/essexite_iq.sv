module essexite_iq #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic [3:0]  disp_valid,
  input  logic [7:0]  disp_class,
  input  logic [3:0]  disp_single,
  input  logic [39:0] disp_func,
  input  logic [3:0]  disp_dst_valid,
  input  logic [31:0] disp_dst,
  input  logic [3:0]  disp_src0_valid,
  input  logic [31:0] disp_src0,
  input  logic [3:0]  disp_src1_valid,
  input  logic [31:0] disp_src1,
  input  logic [79:0] disp_imm,
  input  logic [31:0] disp_rob,
  input  logic [23:0] disp_lsq,
  output logic [2:0]  disp_credit,
  output logic [3:0]  iss_valid,
  output logic [39:0] iss_func,
  output logic [3:0]  iss_dst_valid,
  output logic [31:0] iss_dst,
  output logic [3:0]  iss_src0_valid,
  output logic [31:0] iss_src0,
  output logic [3:0]  iss_src1_valid,
  output logic [31:0] iss_src1,
  output logic [79:0] iss_imm,
  output logic [31:0] iss_rob,
  output logic [23:0] iss_lsq,
  input  logic [1:0]  alu_tag_valid,
  input  logic [15:0] alu_tag,
  input  logic        fp_tag_valid,
  input  logic [7:0]  fp_tag,
  input  logic        ld_tag_valid,
  input  logic [7:0]  ld_tag,
  input  logic        flush_valid,
  input  logic [7:0]  flush_rob,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  // the chains are stitched into the netlist, so the RTL leaves scan_in unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // mode and counter events
  logic mode_ptr_en;
  logic mode_steer;
  logic [3:0] ev_relink;
  logic [3:0] ev_cam;
  logic ev_stall;

  // flush
  logic flush1_valid;
  logic [7:0] flush1_rob;
  logic flush2_valid;
  logic [7:0] flush2_rob;
  logic [ENTRIES-1:0] flush_kill;
  logic recovery;
  logic [7:0] walk_valid;
  logic [7:0][4:0] walk_row;
  logic [7:0][2:0] walk_slot;

  // entry state
  logic [ENTRIES-1:0] ent_free;
  logic [ENTRIES-1:0] ent_valid;
  logic [ENTRIES-1:0][7:0] ent_rob;
  logic [ENTRIES-1:0][1:0] ent_link_pointer;
  logic [ENTRIES-1:0][1:0][2:0] ent_link_slot;
  logic [ENTRIES-1:0][1:0][7:0] ent_link_reg;

  // scoreboard ports
  logic [7:0][7:0] d1_sb_raddr;
  logic [7:0] d1_sb_ready;
  logic [7:0][2:0] d1_sb_fill;
  logic [3:0] d1_sb_alloc_valid;
  logic [3:0][7:0] d1_sb_alloc_reg;
  logic [7:0] d1_sb_fill_valid;
  logic [7:0][4:0] d1_sb_fill_row;
  logic [7:0][2:0] d1_sb_fill_value;
  logic [3:0][7:0] w1_sb_raddr;
  logic [3:0][2:0] w1_sb_fill;

  // dispatch to entries and payload
  logic [3:0] d1_alloc_valid;
  logic [3:0][5:0] d1_alloc_idx;
  logic [3:0][1:0] d1_alloc_port;
  logic [3:0] d1_alloc_single;
  logic [3:0] d1_alloc_dst_valid;
  logic [3:0][7:0] d1_alloc_dst;
  logic [3:0][7:0] d1_alloc_rob;
  logic [3:0][70:0] d1_alloc_payload;
  logic [7:0] d1_link_valid;
  logic [7:0][5:0] d1_link_idx;
  logic [7:0] d1_link_side;
  logic [7:0] d1_link_ready;
  logic [7:0][1:0] d1_link_kind;
  logic [7:0][2:0] d1_link_slot;
  logic [7:0][7:0] d1_link_reg;

  // pointer appends and tag CAM
  logic [7:0] d1_app_valid;
  logic [7:0][4:0] d1_app_row;
  logic [7:0][4:0] d1_app_mask;
  logic [7:0][4:0][6:0] d1_app_ptr;
  logic [7:0] cam_free;
  logic [7:0] d1_cam_wr;
  logic [7:0][7:0] d1_cam_tag;
  logic [7:0][5:0] d1_cam_idx;
  logic [7:0] d1_cam_side;

  // pick and wakeup
  logic [3:0][ENTRIES-1:0] p_grant;
  logic [3:0] p_grant_any;
  logic [3:0] p_grant_kill;
  logic [1:0] p_lane_valid;
  logic [1:0][7:0] p_lane_reg;
  logic [1:0][7:0] p_lane_rob;
  logic [3:0] w1_lane_valid;
  logic [3:0][7:0] w1_lane_reg;
  logic [3:0] w2_lane_valid;
  logic [3:0][7:0] w2_lane_reg;
  logic [ENTRIES-1:0] w2_wake0;
  logic [ENTRIES-1:0] w2_wake1;
  logic hold_single;
  logic [3:0][70:0] p_read;

  iq_dispatch #(.ENTRIES(ENTRIES)) u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .disp_valid        (disp_valid),
    .disp_class        (disp_class),
    .disp_single       (disp_single),
    .disp_func         (disp_func),
    .disp_dst_valid    (disp_dst_valid),
    .disp_dst          (disp_dst),
    .disp_src0_valid   (disp_src0_valid),
    .disp_src0         (disp_src0),
    .disp_src1_valid   (disp_src1_valid),
    .disp_src1         (disp_src1),
    .disp_imm          (disp_imm),
    .disp_rob          (disp_rob),
    .disp_lsq          (disp_lsq),
    .disp_credit       (disp_credit),
    .mode_ptr_en       (mode_ptr_en),
    .mode_steer        (mode_steer),
    .recovery          (recovery),
    .flush1_valid      (flush1_valid),
    .flush1_rob        (flush1_rob),
    .flush_kill        (flush_kill),
    .ent_free          (ent_free),
    .d1_sb_raddr       (d1_sb_raddr),
    .d1_sb_ready       (d1_sb_ready),
    .d1_sb_fill        (d1_sb_fill),
    .d1_sb_alloc_valid (d1_sb_alloc_valid),
    .d1_sb_alloc_reg   (d1_sb_alloc_reg),
    .d1_sb_fill_valid  (d1_sb_fill_valid),
    .d1_sb_fill_row    (d1_sb_fill_row),
    .d1_sb_fill_value  (d1_sb_fill_value),
    .w2_lane_valid     (w2_lane_valid),
    .w2_lane_reg       (w2_lane_reg),
    .d1_alloc_valid    (d1_alloc_valid),
    .d1_alloc_idx      (d1_alloc_idx),
    .d1_alloc_port     (d1_alloc_port),
    .d1_alloc_single   (d1_alloc_single),
    .d1_alloc_dst_valid(d1_alloc_dst_valid),
    .d1_alloc_dst      (d1_alloc_dst),
    .d1_alloc_rob      (d1_alloc_rob),
    .d1_alloc_payload  (d1_alloc_payload),
    .d1_link_valid     (d1_link_valid),
    .d1_link_idx       (d1_link_idx),
    .d1_link_side      (d1_link_side),
    .d1_link_ready     (d1_link_ready),
    .d1_link_kind      (d1_link_kind),
    .d1_link_slot      (d1_link_slot),
    .d1_link_reg       (d1_link_reg),
    .d1_app_valid      (d1_app_valid),
    .d1_app_row        (d1_app_row),
    .d1_app_mask       (d1_app_mask),
    .d1_app_ptr        (d1_app_ptr),
    .cam_free          (cam_free),
    .d1_cam_wr         (d1_cam_wr),
    .d1_cam_tag        (d1_cam_tag),
    .d1_cam_idx        (d1_cam_idx),
    .d1_cam_side       (d1_cam_side),
    .ev_relink         (ev_relink),
    .ev_cam            (ev_cam),
    .ev_stall          (ev_stall),
    .scan_en           (scan_en)
  );

  iq_scoreboard u_scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .d1_raddr   (d1_sb_raddr),
    .d1_ready   (d1_sb_ready),
    .d1_fill    (d1_sb_fill),
    .w1_raddr   (w1_sb_raddr),
    .w1_fill    (w1_sb_fill),
    .alloc_valid(d1_sb_alloc_valid),
    .alloc_reg  (d1_sb_alloc_reg),
    .fill_valid (d1_sb_fill_valid),
    .fill_row   (d1_sb_fill_row),
    .fill_value (d1_sb_fill_value),
    .walk_valid (walk_valid),
    .walk_row   (walk_row),
    .walk_slot  (walk_slot),
    .lane_valid (w1_lane_valid),
    .lane_reg   (w1_lane_reg)
  );

  iq_wakeup #(.ENTRIES(ENTRIES)) u_wakeup (
    .clk              (clk),
    .rst_n            (rst_n),
    .alu_tag_valid    (alu_tag_valid),
    .alu_tag          (alu_tag),
    .fp_tag_valid     (fp_tag_valid),
    .fp_tag           (fp_tag),
    .ld_tag_valid     (ld_tag_valid),
    .ld_tag           (ld_tag),
    .p_lane_valid     (p_lane_valid),
    .p_lane_reg       (p_lane_reg),
    .p_lane_rob       (p_lane_rob),
    .flush1_valid     (flush1_valid),
    .flush1_rob       (flush1_rob),
    .flush2_valid     (flush2_valid),
    .flush2_rob       (flush2_rob),
    .flush_kill       (flush_kill),
    .d1_app_valid     (d1_app_valid),
    .d1_app_row       (d1_app_row),
    .d1_app_mask      (d1_app_mask),
    .d1_app_ptr       (d1_app_ptr),
    .d1_cam_wr        (d1_cam_wr),
    .d1_cam_tag       (d1_cam_tag),
    .d1_cam_idx       (d1_cam_idx),
    .d1_cam_side      (d1_cam_side),
    .cam_free         (cam_free),
    .d1_sb_alloc_valid(d1_sb_alloc_valid),
    .d1_sb_alloc_reg  (d1_sb_alloc_reg),
    .w1_lane_valid    (w1_lane_valid),
    .w1_lane_reg      (w1_lane_reg),
    .w2_lane_valid    (w2_lane_valid),
    .w2_lane_reg      (w2_lane_reg),
    .w1_sb_raddr      (w1_sb_raddr),
    .w1_sb_fill       (w1_sb_fill),
    .w2_wake0         (w2_wake0),
    .w2_wake1         (w2_wake1),
    .hold_single      (hold_single)
  );

  iq_entries #(.ENTRIES(ENTRIES)) u_entries (
    .clk               (clk),
    .rst_n             (rst_n),
    .d1_alloc_valid    (d1_alloc_valid),
    .d1_alloc_idx      (d1_alloc_idx),
    .d1_alloc_port     (d1_alloc_port),
    .d1_alloc_single   (d1_alloc_single),
    .d1_alloc_dst_valid(d1_alloc_dst_valid),
    .d1_alloc_dst      (d1_alloc_dst),
    .d1_alloc_rob      (d1_alloc_rob),
    .d1_link_valid     (d1_link_valid),
    .d1_link_idx       (d1_link_idx),
    .d1_link_side      (d1_link_side),
    .d1_link_ready     (d1_link_ready),
    .d1_link_kind      (d1_link_kind),
    .d1_link_slot      (d1_link_slot),
    .d1_link_reg       (d1_link_reg),
    .w2_wake0          (w2_wake0),
    .w2_wake1          (w2_wake1),
    .w2_lane_valid     (w2_lane_valid),
    .w2_lane_reg       (w2_lane_reg),
    .hold_single       (hold_single),
    .flush_kill        (flush_kill),
    .ent_free          (ent_free),
    .ent_valid         (ent_valid),
    .ent_rob           (ent_rob),
    .ent_link_pointer  (ent_link_pointer),
    .ent_link_slot     (ent_link_slot),
    .ent_link_reg      (ent_link_reg),
    .p_grant           (p_grant),
    .p_lane_valid      (p_lane_valid),
    .p_lane_reg        (p_lane_reg),
    .p_lane_rob        (p_lane_rob)
  );

  iq_flush #(.ENTRIES(ENTRIES)) u_flush (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush_valid     (flush_valid),
    .flush_rob       (flush_rob),
    .ent_valid       (ent_valid),
    .ent_rob         (ent_rob),
    .ent_link_pointer(ent_link_pointer),
    .ent_link_slot   (ent_link_slot),
    .ent_link_reg    (ent_link_reg),
    .flush1_valid    (flush1_valid),
    .flush1_rob      (flush1_rob),
    .flush2_valid    (flush2_valid),
    .flush2_rob      (flush2_rob),
    .flush_kill      (flush_kill),
    .recovery        (recovery),
    .walk_valid      (walk_valid),
    .walk_row        (walk_row),
    .walk_slot       (walk_slot)
  );

  iq_payload #(.ENTRIES(ENTRIES)) u_payload (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .d1_alloc_valid  (d1_alloc_valid),
    .d1_alloc_idx    (d1_alloc_idx),
    .d1_alloc_payload(d1_alloc_payload),
    .p_grant         (p_grant),
    .p_read          (p_read)
  );

  // a grant of an entry that the flush removes in this cycle is not issued
  for (genvar p = 0; p < 4; p++) begin : g_grant_any
    assign p_grant_any[p] = |p_grant[p];
    assign p_grant_kill[p] = |(p_grant[p] & flush_kill);
  end

  iq_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .p_grant_any   (p_grant_any),
    .p_grant_kill  (p_grant_kill),
    .p_read        (p_read),
    .iss_valid     (iss_valid),
    .iss_func      (iss_func),
    .iss_dst_valid (iss_dst_valid),
    .iss_dst       (iss_dst),
    .iss_src0_valid(iss_src0_valid),
    .iss_src0      (iss_src0),
    .iss_src1_valid(iss_src1_valid),
    .iss_src1      (iss_src1),
    .iss_imm       (iss_imm),
    .iss_rob       (iss_rob),
    .iss_lsq       (iss_lsq)
  );

  iq_regport u_regport (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ev_relink  (ev_relink),
    .ev_cam     (ev_cam),
    .ev_stall   (ev_stall),
    .mode_ptr_en(mode_ptr_en),
    .mode_steer (mode_steer)
  );

  assign scan_out = '0;

endmodule
