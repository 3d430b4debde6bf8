module iq_link
  import iq_pkg::*;
(
  input  logic                                       group,
  input  logic                                       ptr_en,
  input  logic [SOURCES-1:0]                         exists,
  input  logic [SOURCES-1:0][REG_W-1:0]              src,
  input  logic [SOURCES-1:0][IDX_W-1:0]              idx,
  input  logic [GROUP-1:0]                           dst_valid,
  input  logic [GROUP-1:0][REG_W-1:0]                dst,
  input  logic [SOURCES-1:0]                         sb_ready,
  input  logic [SOURCES-1:0][FILL_W-1:0]             sb_fill,
  input  logic [GROUP-1:0]                           prev_alloc_valid,
  input  logic [GROUP-1:0][REG_W-1:0]                prev_alloc_reg,
  input  logic [BANKS-1:0]                           prev_fill_valid,
  input  logic [BANKS-1:0][4:0]                      prev_fill_row,
  input  logic [BANKS-1:0][FILL_W-1:0]               prev_fill_value,
  input  logic [LANES-1:0]                           lane_valid,
  input  logic [LANES-1:0][REG_W-1:0]                lane_reg,
  input  logic [CAM_ENTRIES-1:0]                     cam_free,
  output logic [SOURCES-1:0]                         now_ready,
  output logic [SOURCES-1:0][FILL_W-1:0]             now_fill,
  output logic [SOURCES-1:0]                         ready,
  output logic [SOURCES-1:0][1:0]                    kind,
  output logic [SOURCES-1:0][FILL_W-1:0]             slot,
  output logic [SOURCES-1:0]                         relink,
  output logic [3:0]                                 cam_count,
  output logic [3:0]                                 relink_count,
  output logic [BANKS-1:0]                           app_valid,
  output logic [BANKS-1:0][4:0]                      app_row,
  output logic [BANKS-1:0][SLOTS-1:0]                app_mask,
  output logic [BANKS-1:0][SLOTS-1:0][PTR_W-1:0]     app_ptr,
  output logic [BANKS-1:0][FILL_W-1:0]               fill_value,
  output logic [CAM_ENTRIES-1:0]                     cam_wr,
  output logic [CAM_ENTRIES-1:0][REG_W-1:0]          cam_tag,
  output logic [CAM_ENTRIES-1:0][IDX_W-1:0]          cam_idx,
  output logic [CAM_ENTRIES-1:0]                     cam_side
);

  // intra-group producer, the latest earlier writer
  logic [SOURCES-1:0][GROUP-1:0] writer;
  logic [SOURCES-1:0][GROUP-1:0] producer;
  logic [SOURCES-1:0] intra;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      for (int i = 0; i < GROUP; i++) begin
        writer[j][i] = group & (i < j / 2) & dst_valid[i] & (dst[i] == src[j]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      for (int i = 0; i < GROUP; i++) begin
        producer[j][i] = writer[j][i] & ~|(writer[j] >> (i + 1));
      end
      intra[j] = |writer[j];
    end
  end

  // sources of one register and producer
  logic [SOURCES-1:0][SOURCES-1:0] same_key;
  logic [SOURCES-1:0][SOURCES-1:0] same_bank;
  logic [SOURCES-1:0][3:0] older;
  logic [SOURCES-1:0][3:0] sharing;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      older[j] = '0;
      sharing[j] = '0;
      for (int i = 0; i < SOURCES; i++) begin
        same_bank[j][i] = src[i][2:0] == src[j][2:0];
        same_key[j][i] = (src[i] == src[j]) & (producer[i] == producer[j]);
        sharing[j] = sharing[j] + 4'(exists[i] & same_key[j][i]);
        if (i < j) begin
          older[j] = older[j] + 4'(exists[i] & same_key[j][i]);
        end
      end
    end
  end

  // scoreboard read of the previous cycle brought up to date
  // The previous cycle's allocations, fill writes and lanes are applied in the scoreboard's own
  // priority, so the result equals a read made in this cycle.
  logic [SOURCES-1:0] alloc_hit;
  logic [SOURCES-1:0] lane_hit;
  logic [SOURCES-1:0] fill_hit;
  logic [SOURCES-1:0][FILL_W-1:0] fill_new;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      alloc_hit[j] = 1'b0;
      for (int k = 0; k < GROUP; k++) begin
        alloc_hit[j] = alloc_hit[j] | (prev_alloc_valid[k] & (prev_alloc_reg[k] == src[j]));
      end
      lane_hit[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        lane_hit[j] = lane_hit[j] | (lane_valid[l] & (lane_reg[l] == src[j]));
      end
      fill_hit[j] = prev_fill_valid[src[j][2:0]] & (prev_fill_row[src[j][2:0]] == src[j][7:3]);
      fill_new[j] = prev_fill_value[src[j][2:0]];
      now_ready[j] = ~alloc_hit[j] & (lane_hit[j] | sb_ready[j]);
      if (fill_hit[j]) begin
        now_fill[j] = fill_new[j];
      end else if (alloc_hit[j]) begin
        now_fill[j] = '0;
      end else begin
        now_fill[j] = sb_fill[j];
      end
    end
  end

  // classification
  logic [SOURCES-1:0] link;
  logic [SOURCES-1:0][FILL_W-1:0] base;
  logic [SOURCES-1:0][3:0] room;
  logic [SOURCES-1:0][3:0] filled;
  logic [SOURCES-1:0] full;
  logic [SOURCES-1:0][FILL_W-1:0] fill_after;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      link[j] = exists[j] & (intra[j] | ~now_ready[j]);
      ready[j] = ~exists[j] | (~intra[j] & now_ready[j]);
      base[j] = intra[j] ? '0 : now_fill[j];
      room[j] = (older[j] >= 4'(SLOTS)) ? '0 : 4'(SLOTS) - older[j];
      full[j] = 4'(base[j]) >= room[j];
      slot[j] = base[j] + older[j][FILL_W-1:0];
      filled[j] = 4'(base[j]) + sharing[j];
      fill_after[j] = (filled[j] >= 4'(SLOTS)) ? FILL_W'(SLOTS) : filled[j][FILL_W-1:0];
    end
  end

  // bank write port arbitration
  // Sources of one register and producer link alike, so a register keeps its bank port unless a
  // source of another register in that bank links ahead of its first source.
  logic [SOURCES-1:0][SOURCES-1:0] key_hit;
  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0] conflict;
  logic [SOURCES-1:0] pointer;
  logic [SOURCES-1:0] cam_need;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      for (int i = 0; i < SOURCES; i++) begin
        key_hit[j][i] = exists[i] & same_key[j][i];
      end
      for (int i = 0; i < SOURCES; i++) begin
        ahead[j][i] = (i < j) & same_bank[j][i] & ~|(key_hit[j] & SOURCES'((2 << i) - 1));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      conflict[j] = |(link & ahead[j]);
      pointer[j] = link[j] & ptr_en & ~conflict[j] & ~full[j];
      cam_need[j] = link[j] & ~pointer[j];
    end
  end

  // pointer appends, one row a bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      app_valid[b] = 1'b0;
      app_row[b] = '0;
      app_mask[b] = '0;
      app_ptr[b] = '0;
      fill_value[b] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (pointer[j] && (src[j][2:0] == 3'(b))) begin
          app_valid[b] = 1'b1;
          app_row[b] = app_row[b] | src[j][7:3];
          fill_value[b] = fill_value[b] | fill_after[j];
          for (int s = 0; s < SLOTS; s++) begin
            if (slot[j] == FILL_W'(s)) begin
              app_mask[b][s] = 1'b1;
              app_ptr[b][s] = app_ptr[b][s] | {idx[j], 1'(j % 2)};
            end
          end
        end
      end
    end
  end

  // cam allocation, lowest free entry first
  logic [SOURCES-1:0][CAM_ENTRIES-1:0] need_rank;
  logic [CAM_ENTRIES-1:0][CAM_ENTRIES-1:0] free_rank;
  logic [CAM_ENTRIES-1:0] need_total;
  logic [CAM_ENTRIES-1:0] free_total;

  iq_prefix_count #(
    .WIDTH(SOURCES),
    .LIMIT(CAM_ENTRIES)
  ) u_need_rank (
    .bits (cam_need),
    .count(need_rank)
  );

  iq_prefix_count #(
    .WIDTH(CAM_ENTRIES),
    .LIMIT(CAM_ENTRIES)
  ) u_free_rank (
    .bits (cam_free),
    .count(free_rank)
  );

  assign need_total = need_rank[SOURCES-1];
  assign free_total = free_rank[CAM_ENTRIES-1];

  function automatic logic [CAM_ENTRIES-1:0] step(input logic [CAM_ENTRIES-1:0] rank);
    return rank & ~(rank >> 1);
  endfunction

  logic [CAM_ENTRIES-1:0][SOURCES-1:0] select;

  always_comb begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      for (int j = 0; j < SOURCES; j++) begin
        select[e][j] = cam_free[e] & cam_need[j] & |(step(need_rank[j]) & step(free_rank[e]));
      end
    end
  end

  // the entry of free rank k is written when k or more sources need one
  always_comb begin
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      cam_wr[e] = cam_free[e] & |(step(free_rank[e]) & need_total);
      cam_tag[e] = '0;
      cam_idx[e] = '0;
      cam_side[e] = 1'b0;
      for (int j = 0; j < SOURCES; j++) begin
        cam_tag[e] = cam_tag[e] | (select[e][j] ? src[j] : '0);
        cam_idx[e] = cam_idx[e] | (select[e][j] ? idx[j] : '0);
        cam_side[e] = cam_side[e] | (select[e][j] & 1'(j % 2));
      end
    end
  end

  // overflow to the relink buffer
  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      relink[j] = cam_need[j] & |(need_rank[j] & ~free_total);
      if (pointer[j]) begin
        kind[j] = LINK_POINTER;
      end else if (relink[j]) begin
        kind[j] = LINK_RELINK;
      end else if (cam_need[j]) begin
        kind[j] = LINK_CAM;
      end else begin
        kind[j] = LINK_NONE;
      end
    end
  end

  logic [CAM_ENTRIES-1:0] taken_total;
  logic [CAM_ENTRIES-1:0] short_total;

  assign taken_total = need_total & free_total;
  assign short_total = need_total & ~free_total;

  always_comb begin
    cam_count = '0;
    relink_count = '0;
    for (int m = 0; m < CAM_ENTRIES; m++) begin
      cam_count = cam_count + 4'(taken_total[m]);
      relink_count = relink_count + 4'(short_total[m]);
    end
  end

endmodule
