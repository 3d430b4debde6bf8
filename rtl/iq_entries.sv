module iq_entries
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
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
  input  logic [SOURCES-1:0][1:0]                d1_link_kind,
  input  logic [SOURCES-1:0][FILL_W-1:0]         d1_link_slot,
  input  logic [SOURCES-1:0][REG_W-1:0]          d1_link_reg,

  input  logic [ENTRIES-1:0]                     w2_wake0,
  input  logic [ENTRIES-1:0]                     w2_wake1,
  input  logic [LANES-1:0]                       w2_lane_valid,
  input  logic [LANES-1:0][REG_W-1:0]            w2_lane_reg,
  input  logic                                   hold_single,
  input  logic [ENTRIES-1:0]                     flush_kill,

  output logic [ENTRIES-1:0]                     ent_free,
  output logic [ENTRIES-1:0]                     ent_valid,
  output logic [ENTRIES-1:0][ROB_W-1:0]          ent_rob,
  output logic [ENTRIES-1:0][1:0]                ent_link_pointer,
  output logic [ENTRIES-1:0][1:0][FILL_W-1:0]    ent_link_slot,
  output logic [ENTRIES-1:0][1:0][REG_W-1:0]     ent_link_reg,

  output logic [PORTS-1:0][ENTRIES-1:0]          p_grant,
  output logic [1:0]                             p_lane_valid,
  output logic [1:0][REG_W-1:0]                  p_lane_reg,
  output logic [1:0][ROB_W-1:0]                  p_lane_rob
);

  localparam int SIDE_W = 1 + FILL_W;

  logic [ENTRIES-1:0][PORTS-1:0]       on_port;
  logic [ENTRIES-1:0]                  single;
  logic [ENTRIES-1:0]                  dst_valid;
  logic [ENTRIES-1:0][REG_W-1:0]       dst;
  logic [ENTRIES-1:0][ROB_W-1:0]       rob;
  logic [ENTRIES-1:0][1:0]             ready;
  logic [ENTRIES-1:0][1:0]             pointer;
  logic [ENTRIES-1:0][1:0][FILL_W-1:0] slot;
  logic [ENTRIES-1:0][1:0][REG_W-1:0]  source;

  // allocation decode
  logic [GROUP-1:0][ENTRIES-1:0] alloc_hit;
  logic [ENTRIES-1:0]            alloc_write;

  always_comb begin
    alloc_write = '0;
    for (int s = 0; s < GROUP; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        alloc_hit[s][e] = d1_alloc_valid[s] && (d1_alloc_idx[s] == IDX_W'(e));
      end
      alloc_write = alloc_write | alloc_hit[s];
    end
  end

  // entry fields
  // the four slots always name different entries, so each select is an AND-OR
  logic [ENTRIES-1:0][PORTS-1:0] alloc_port;
  logic [ENTRIES-1:0]            alloc_single;
  logic [ENTRIES-1:0]            alloc_dst_valid;
  logic [ENTRIES-1:0][REG_W-1:0] alloc_dst;
  logic [ENTRIES-1:0][ROB_W-1:0] alloc_rob;

  always_comb begin
    alloc_port = '0;
    alloc_single = '0;
    alloc_dst_valid = '0;
    alloc_dst = '0;
    alloc_rob = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < GROUP; s++) begin
        for (int p = 0; p < PORTS; p++) begin
          alloc_port[e][p] = alloc_port[e][p] | (alloc_hit[s][e] & (d1_alloc_port[s] == 2'(p)));
        end
        alloc_single[e] = alloc_single[e] | (alloc_hit[s][e] & d1_alloc_single[s]);
        alloc_dst_valid[e] = alloc_dst_valid[e] | (alloc_hit[s][e] & d1_alloc_dst_valid[s]);
        alloc_dst[e] = alloc_dst[e] | ({REG_W{alloc_hit[s][e]}} & d1_alloc_dst[s]);
        alloc_rob[e] = alloc_rob[e] | ({ROB_W{alloc_hit[s][e]}} & d1_alloc_rob[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc_write[e]) begin
        single[e] <= alloc_single[e];
        dst_valid[e] <= alloc_dst_valid[e];
        dst[e] <= alloc_dst[e];
        rob[e] <= alloc_rob[e];
      end
    end
  end

  // link records
  // A record resolves a source as ready, or as waiting on a pointer, a cam entry or the relink buffer. Only the
  // pointer case matters to the entry, for the truncation walk. A record of a group names the entry of its own
  // slot, and a relink record any side. The early index decode selects the side, and the late valid bit only
  // enables the write and gates the data, so an idle record that names a busy side changes nothing.
  logic [SOURCES-1:0]                   record_ready;
  logic [SOURCES-1:0][SIDE_W-1:0]       record_link;
  logic [SOURCES-1:0][ENTRIES-1:0][1:0] record_at;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      record_ready[j] = d1_link_valid[j] & d1_link_ready[j];
      record_link[j] = {SIDE_W{d1_link_valid[j]}} & {d1_link_kind[j] == LINK_POINTER, d1_link_slot[j]};
      for (int e = 0; e < ENTRIES; e++) begin
        for (int k = 0; k < 2; k++) begin
          record_at[j][e][k] = (d1_link_idx[j] == IDX_W'(e)) && (d1_link_side[j] == 1'(k));
        end
      end
    end
  end

  // an allocated side without a valid record has no source, so it starts ready
  logic [ENTRIES-1:0][1:0]              side_write;
  logic [ENTRIES-1:0][1:0]              side_ready;
  logic [ENTRIES-1:0][1:0][SIDE_W-1:0]  side_link;
  logic [ENTRIES-1:0][1:0][REG_W-1:0]   side_source;

  always_comb begin
    side_ready = '0;
    side_link = '0;
    side_source = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        side_write[e][k] = alloc_write[e];
        for (int j = 0; j < SOURCES; j++) begin
          side_write[e][k] = side_write[e][k] | (record_at[j][e][k] & d1_link_valid[j]);
          side_ready[e][k] = side_ready[e][k] | (record_at[j][e][k] & record_ready[j]);
          side_link[e][k] = side_link[e][k] | ({SIDE_W{record_at[j][e][k]}} & record_link[j]);
        end
        for (int s = 0; s < GROUP; s++) begin
          side_ready[e][k] = side_ready[e][k] | (alloc_hit[s][e] & ~d1_link_valid[2*s+k]);
          side_source[e][k] = side_source[e][k] | ({REG_W{alloc_hit[s][e]}} & d1_link_reg[2*s+k]);
        end
      end
    end
  end

  // fresh sides
  // A source classified in this cycle does not see the lanes of this cycle, so its record is kept for one cycle
  // and compared with them as w2 lanes. A source whose producer is an earlier slot of its own group is left out,
  // because a lane of that register in the allocation cycle belongs to its previous producer.
  logic [SOURCES-1:0] intra;
  logic [SOURCES-1:0] waiting;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      intra[j] = 1'b0;
      for (int i = 0; i < j / 2; i++) begin
        intra[j] = intra[j] | (d1_alloc_valid[i] & d1_alloc_dst_valid[i] & (d1_alloc_dst[i] == d1_link_reg[j]));
      end
      waiting[j] = d1_link_valid[j] & ~d1_link_ready[j] & ~intra[j];
    end
  end

  logic [SOURCES-1:0]              fresh_valid;
  logic [SOURCES-1:0][IDX_W-1:0]   fresh_idx;
  logic [SOURCES-1:0]              fresh_side;
  logic [SOURCES-1:0][REG_W-1:0]   fresh_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_valid <= '0;
    end else begin
      fresh_valid <= waiting;
    end
  end

  always_ff @(posedge clk) begin
    fresh_idx <= d1_link_idx;
    fresh_side <= d1_link_side;
    fresh_reg <= d1_link_reg;
  end

  logic [SOURCES-1:0]      fresh_match;
  logic [ENTRIES-1:0][1:0] fresh_ready;

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      fresh_match[j] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        fresh_match[j] = fresh_match[j] | (w2_lane_valid[l] & (w2_lane_reg[l] == fresh_reg[j]));
      end
      fresh_match[j] = fresh_match[j] & fresh_valid[j];
    end
  end

  always_comb begin
    fresh_ready = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        for (int j = 0; j < SOURCES; j++) begin
          fresh_ready[e][k] = fresh_ready[e][k] | (fresh_match[j] & (fresh_idx[j] == IDX_W'(e)) & (fresh_side[j] == 1'(k)));
        end
      end
    end
  end

  // source sides
  // a relink record names a side that its group wrote with the same register, so only groups write the register
  logic [ENTRIES-1:0][1:0] wake;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e][0] = w2_wake0[e] | fresh_ready[e][0];
      wake[e][1] = w2_wake1[e] | fresh_ready[e][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 2; k++) begin
        if (side_write[e][k]) begin
          ready[e][k] <= side_ready[e][k];
          {pointer[e][k], slot[e][k]} <= side_link[e][k];
        end else begin
          ready[e][k] <= ready[e][k] | wake[e][k];
        end
        if (alloc_write[e]) begin
          source[e][k] <= side_source[e][k];
        end
      end
    end
  end

  // pickers
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [PORTS-1:0][ENTRIES-1:0]   request;
  logic [PORTS-1:0][ENTRIES-1:0]   grant;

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
        request[p][e] = on_port[e][p] & ready[e][0] & ready[e][1];
        if ((2'(p) == PORT_ALU0) || (2'(p) == PORT_ALU1)) begin
          request[p][e] = request[p][e] & ~(hold_single & single[e]);
        end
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

  assign p_grant = grant;

  // valid, one flop a port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      on_port <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int p = 0; p < PORTS; p++) begin
          on_port[e][p] <= alloc_write[e] ? alloc_port[e][p] : on_port[e][p] & ~grant[p][e] & ~flush_kill[e];
        end
      end
    end
  end

  // single-cycle lane tags
  localparam logic [1:0][1:0] LANE_PORT = {PORT_ALU1, PORT_ALU0};

  logic [1:0]            lane_valid;
  logic [1:0][REG_W-1:0] lane_reg;
  logic [1:0][ROB_W-1:0] lane_rob;

  always_comb begin
    lane_valid = '0;
    lane_reg = '0;
    lane_rob = '0;
    for (int l = 0; l < 2; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        lane_valid[l] = lane_valid[l] | (grant[LANE_PORT[l]][e] & single[e] & dst_valid[e]);
        lane_reg[l] = lane_reg[l] | ({REG_W{grant[LANE_PORT[l]][e]}} & dst[e]);
        lane_rob[l] = lane_rob[l] | ({ROB_W{grant[LANE_PORT[l]][e]}} & rob[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_lane_valid <= '0;
    end else begin
      p_lane_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    p_lane_reg <= lane_reg;
    p_lane_rob <= lane_rob;
  end

  // outputs
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ent_valid[e] = |on_port[e];
    end
  end

  assign ent_free = ~ent_valid;
  assign ent_rob = rob;
  assign ent_link_pointer = pointer;
  assign ent_link_slot = slot;
  assign ent_link_reg = source;

endmodule
