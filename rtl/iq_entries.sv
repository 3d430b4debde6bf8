module iq_entries
  import iq_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [GROUP-1:0]                       d1_alloc_valid,
  input  logic [GROUP-1:0][IDX_W-1:0]            d1_alloc_idx,
  input  logic [GROUP-1:0][1:0]                  d1_alloc_port,
  input  logic [GROUP-1:0]                       d1_alloc_single,
  input  logic [GROUP-1:0]                       d1_alloc_dst_valid,
  input  logic [GROUP-1:0][REG_W-1:0]            d1_alloc_dst,
  input  logic [GROUP-1:0][ROB_W-1:0]            d1_alloc_rob,

  input  logic [SOURCES-1:0]                     d1_link_valid,
  input  logic [SOURCES-1:0][IDX_W-1:0]          d1_link_idx,
  input  logic [SOURCES-1:0]                     d1_link_side,
  input  logic [SOURCES-1:0]                     d1_link_ready,
  input  logic [SOURCES-1:0]                     d1_link_late,
  input  logic [SOURCES-1:0][1:0]                d1_link_kind,
  input  logic [SOURCES-1:0][FILL_W-1:0]         d1_link_slot,
  input  logic [SOURCES-1:0][REG_W-1:0]          d1_link_reg,

  input  logic [ENTRIES-1:0]                     w2_wake0,
  input  logic [ENTRIES-1:0]                     w2_wake1,
  input  logic                                   hold_single,
  input  logic [ENTRIES-1:0]                     flush_kill,

  output logic [ENTRIES-1:0]                     ent_free,
  output logic [6:0]                             ent_freed_cnt,
  output logic [ENTRIES-1:0]                     ent_valid,
  output logic [ENTRIES-1:0][ROB_W-1:0]          ent_rob,
  output logic [ENTRIES-1:0][1:0][1:0]           ent_link_kind,
  output logic [ENTRIES-1:0][1:0][FILL_W-1:0]    ent_link_slot,
  output logic [ENTRIES-1:0][1:0][REG_W-1:0]     ent_link_reg,

  output logic [PORTS-1:0][ENTRIES-1:0]          p_grant,
  output logic [1:0]                             p_lane_valid,
  output logic [1:0][REG_W-1:0]                  p_lane_reg,
  output logic [1:0][ROB_W-1:0]                  p_lane_rob
);

  localparam int COUNTED = ENTRIES + PORTS;
  localparam int LEAVES = 64;

  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0][1:0]             port;
  logic [ENTRIES-1:0]                  single;
  logic [ENTRIES-1:0]                  dst_valid;
  logic [ENTRIES-1:0][REG_W-1:0]       dst;
  logic [ENTRIES-1:0][ROB_W-1:0]       rob;
  logic [ENTRIES-1:0][1:0]             ready;
  logic [ENTRIES-1:0][1:0]             late;
  logic [ENTRIES-1:0][1:0][1:0]        link_kind;
  logic [ENTRIES-1:0][1:0][FILL_W-1:0] link_slot;
  logic [ENTRIES-1:0][1:0][REG_W-1:0]  link_reg;

  logic [GROUP-1:0][ENTRIES-1:0]       alloc_hit;
  logic [ENTRIES-1:0]                  alloc_write;
  logic [ENTRIES-1:0][1:0]             alloc_port;
  logic [ENTRIES-1:0]                  alloc_single;
  logic [ENTRIES-1:0]                  alloc_dst_valid;
  logic [ENTRIES-1:0][REG_W-1:0]       alloc_dst;
  logic [ENTRIES-1:0][ROB_W-1:0]       alloc_rob;

  logic [SOURCES-1:0][ENTRIES-1:0][1:0] link_hit;
  logic [ENTRIES-1:0][1:0]             link_write;
  logic [ENTRIES-1:0][1:0]             link_ready;
  logic [ENTRIES-1:0][1:0]             link_late;
  logic [ENTRIES-1:0][1:0][1:0]        link_new_kind;
  logic [ENTRIES-1:0][1:0][FILL_W-1:0] link_new_slot;
  logic [ENTRIES-1:0][1:0][REG_W-1:0]  link_new_reg;

  logic [ENTRIES-1:0][1:0]             wake;
  logic [ENTRIES-1:0][ENTRIES-1:0]     older;
  logic [PORTS-1:0][ENTRIES-1:0]       request;
  logic [PORTS-1:0][ENTRIES-1:0]       grant;
  logic [ENTRIES-1:0]                  grant_any;
  logic [1:0]                          lane_valid;
  logic [1:0][REG_W-1:0]               lane_reg;
  logic [1:0][ROB_W-1:0]               lane_rob;
  logic [PORTS-1:0]                    grant_kept;
  logic [COUNTED-1:0]                  freed_bits;
  logic [2*LEAVES-2:0][6:0]            count_tree;

  // allocation decode
  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        alloc_hit[s][e] = d1_alloc_valid[s] && (d1_alloc_idx[s] == IDX_W'(e));
      end
    end
  end

  always_comb begin
    alloc_write = '0;
    alloc_port = '0;
    alloc_single = '0;
    alloc_dst_valid = '0;
    alloc_dst = '0;
    alloc_rob = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < GROUP; s++) begin
        alloc_write[e] = alloc_write[e] | alloc_hit[s][e];
        alloc_port[e] = alloc_port[e] | ({2{alloc_hit[s][e]}} & d1_alloc_port[s]);
        alloc_single[e] = alloc_single[e] | (alloc_hit[s][e] & d1_alloc_single[s]);
        alloc_dst_valid[e] = alloc_dst_valid[e] | (alloc_hit[s][e] & d1_alloc_dst_valid[s]);
        alloc_dst[e] = alloc_dst[e] | ({REG_W{alloc_hit[s][e]}} & d1_alloc_dst[s]);
        alloc_rob[e] = alloc_rob[e] | ({ROB_W{alloc_hit[s][e]}} & d1_alloc_rob[s]);
      end
    end
  end

  // link record decode
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int side = 0; side < 2; side++) begin
          link_hit[j][e][side] = d1_link_valid[j] && (d1_link_idx[j] == IDX_W'(e)) && (d1_link_side[j] == 1'(side));
        end
      end
    end
  end

  always_comb begin
    link_write = '0;
    link_ready = '0;
    link_late = '0;
    link_new_kind = '0;
    link_new_slot = '0;
    link_new_reg = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int side = 0; side < 2; side++) begin
        for (int j = 0; j < SOURCES; j++) begin
          link_write[e][side] = link_write[e][side] | link_hit[j][e][side];
          link_ready[e][side] = link_ready[e][side] | (link_hit[j][e][side] & d1_link_ready[j]);
          link_late[e][side] = link_late[e][side] | (link_hit[j][e][side] & d1_link_late[j]);
          link_new_kind[e][side] = link_new_kind[e][side] | ({2{link_hit[j][e][side]}} & d1_link_kind[j]);
          link_new_slot[e][side] = link_new_slot[e][side] | ({FILL_W{link_hit[j][e][side]}} & d1_link_slot[j]);
          link_new_reg[e][side] = link_new_reg[e][side] | ({REG_W{link_hit[j][e][side]}} & d1_link_reg[j]);
        end
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= alloc_write | (valid & ~grant_any & ~flush_kill);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_write[e]) begin
        port[e] <= alloc_port[e];
        single[e] <= alloc_single[e];
        dst_valid[e] <= alloc_dst_valid[e];
        dst[e] <= alloc_dst[e];
        rob[e] <= alloc_rob[e];
      end
    end
  end

  // source sides
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e][0] = w2_wake0[e];
      wake[e][1] = w2_wake1[e];
    end
  end

  // a side with no link record in its allocation cycle has no source, so it starts ready
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int side = 0; side < 2; side++) begin
        if (link_write[e][side]) begin
          ready[e][side] <= link_ready[e][side];
          link_kind[e][side] <= link_new_kind[e][side];
          link_slot[e][side] <= link_new_slot[e][side];
          link_reg[e][side] <= link_new_reg[e][side];
        end else if (alloc_write[e]) begin
          ready[e][side] <= 1'b1;
          link_kind[e][side] <= LINK_NONE;
        end else begin
          ready[e][side] <= ready[e][side] | late[e][side] | wake[e][side];
        end
        late[e][side] <= link_write[e][side] & link_late[e][side];
      end
    end
  end

  // age order and pickers
  iq_age_matrix #(
    .ENTRIES     (ENTRIES)
  ) u_age (
    .clk         (clk),
    .alloc_valid (d1_alloc_valid),
    .alloc_idx   (d1_alloc_idx),
    .older       (older)
  );

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        request[p][e] = valid[e] && (port[e] == 2'(p)) && ready[e][0] && ready[e][1] && !(hold_single && single[e] && (p < 2));
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    iq_picker #(
      .ENTRIES (ENTRIES)
    ) u_picker (
      .request (request[p]),
      .older   (older),
      .grant   (grant[p])
    );
  end

  always_comb begin
    grant_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_any = grant_any | grant[p];
    end
  end

  // single-cycle lane tags
  always_comb begin
    lane_valid = '0;
    lane_reg = '0;
    lane_rob = '0;
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane_valid[p] = lane_valid[p] | (grant[p][e] & single[e] & dst_valid[e]);
        lane_reg[p] = lane_reg[p] | ({REG_W{grant[p][e]}} & dst[e]);
        lane_rob[p] = lane_rob[p] | ({ROB_W{grant[p][e]}} & rob[e]);
      end
    end
  end

  // freed entry count
  // a port's grant is killed only when all of its requests are, since a flush removes the youngest
  // entries and the picker takes the oldest, so the count does not wait for the pick
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_kept[p] = |(request[p] & ~flush_kill);
    end
  end

  assign freed_bits = {grant_kept, flush_kill};

  always_comb begin
    count_tree = '0;
    for (int i = 0; i < COUNTED; i++) begin
      count_tree[LEAVES-1+i] = 7'(freed_bits[i]);
    end
    for (int n = LEAVES - 2; n >= 0; n--) begin
      count_tree[n] = count_tree[2*n+1] + count_tree[2*n+2];
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_grant <= '0;
      p_lane_valid <= '0;
      ent_freed_cnt <= '0;
    end else begin
      p_grant <= grant;
      p_lane_valid <= lane_valid;
      ent_freed_cnt <= count_tree[0];
    end
  end

  always_ff @(posedge clk) begin
    p_lane_reg <= lane_reg;
    p_lane_rob <= lane_rob;
  end

  assign ent_valid = valid;
  assign ent_free = ~valid;
  assign ent_rob = rob;
  assign ent_link_kind = link_kind;
  assign ent_link_slot = link_slot;
  assign ent_link_reg = link_reg;

endmodule
