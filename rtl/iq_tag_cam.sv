module iq_tag_cam
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int LOOKUPS = 10
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [CAM_ENTRIES-1:0] d1_write,
  input  logic [CAM_ENTRIES-1:0][REG_W-1:0] d1_tag,
  input  logic [CAM_ENTRIES-1:0][IDX_W-1:0] d1_idx,
  input  logic [CAM_ENTRIES-1:0] d1_side,
  output logic [CAM_ENTRIES-1:0] free,

  input  logic [ENTRIES-1:0] flush_kill,

  input  logic [LOOKUPS-1:0] w1_live,
  input  logic [LOOKUPS-1:0][REG_W-1:0] w1_reg,
  input  logic [LANES-1:0] w2_lane_valid,
  input  logic [LANES-1:0][REG_W-1:0] w2_lane_reg,

  output logic [ENTRIES-1:0] w2_wake0,
  output logic [ENTRIES-1:0] w2_wake1
);

  localparam int SPAN = 2 ** IDX_W;

  logic [CAM_ENTRIES-1:0] valid_q;
  logic [CAM_ENTRIES-1:0] written_q;
  logic [CAM_ENTRIES-1:0][REG_W-1:0] tag_q;
  logic [CAM_ENTRIES-1:0][IDX_W-1:0] idx_q;
  logic [CAM_ENTRIES-1:0] side_q;
  logic [CAM_ENTRIES-1:0] w1_match;
  logic [CAM_ENTRIES-1:0] late;
  logic [CAM_ENTRIES-1:0] killed;
  logic [CAM_ENTRIES-1:0] w2_match_q;
  logic [SPAN-1:0] kill_span;

  assign free = ~valid_q;
  assign kill_span = SPAN'(flush_kill);

  // tags are compared with every lane candidate and the grants select late, off the lane choice.
  // An entry written in the cycle of its register's lane missed that lane, and is only freed,
  // since the entries set its consumer ready.
  always_comb begin
    for (int c = 0; c < CAM_ENTRIES; c++) begin
      w1_match[c] = 1'b0;
      late[c] = 1'b0;
      for (int i = 0; i < LOOKUPS; i++) begin
        w1_match[c] = w1_match[c] | (w1_live[i] & (w1_reg[i] == tag_q[c]));
      end
      for (int k = 0; k < LANES; k++) begin
        late[c] = late[c] | (w2_lane_valid[k] & (w2_lane_reg[k] == tag_q[c]));
      end
      w1_match[c] = w1_match[c] & valid_q[c];
      late[c] = late[c] & written_q[c];
      killed[c] = kill_span[idx_q[c]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      written_q <= '0;
      w2_match_q <= '0;
    end else begin
      valid_q <= d1_write | (valid_q & ~w1_match & ~late & ~killed);
      written_q <= d1_write;
      w2_match_q <= w1_match;
    end
  end

  // a matched entry is freed at the end of W1, but dispatch can rewrite it only at the end of W2,
  // so its index and side still hold for the wakeup below
  always_ff @(posedge clk) begin
    for (int c = 0; c < CAM_ENTRIES; c++) begin
      if (d1_write[c]) begin
        tag_q[c] <= d1_tag[c];
        idx_q[c] <= d1_idx[c];
        side_q[c] <= d1_side[c];
      end
    end
  end

  // consumer wakeup
  always_comb begin
    w2_wake0 = '0;
    w2_wake1 = '0;
    for (int c = 0; c < CAM_ENTRIES; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic hit;
        hit = w2_match_q[c] & (idx_q[c] == IDX_W'(e));
        w2_wake0[e] = w2_wake0[e] | (hit & ~side_q[c]);
        w2_wake1[e] = w2_wake1[e] | (hit & side_q[c]);
      end
    end
  end

endmodule
