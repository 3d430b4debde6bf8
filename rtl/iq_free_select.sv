module iq_free_select
  import iq_pkg::*;
#(
  parameter int ENTRIES = 40
) (
  input  logic                        clk,
  input  logic [ENTRIES-1:0]          free,
  input  logic [GROUP-1:0]            used,
  input  logic                        refresh,
  output logic [GROUP-1:0][IDX_W-1:0] index
);

  // one-hot choice a slot
  logic [GROUP-1:0][ENTRIES-1:0] chosen;

  // entries of the head group
  logic [ENTRIES-1:0] claimed;
  logic [ENTRIES-1:0] available;

  always_comb begin
    claimed = '0;
    for (int s = 0; s < GROUP; s++) begin
      claimed = claimed | (used[s] ? chosen[s] : '0);
    end
  end

  assign available = free & ~claimed;

  // lowest free entries in slot order
  logic [ENTRIES-2:0][GROUP-1:0] count;
  logic [ENTRIES-1:0][GROUP-1:0] below;
  logic [GROUP-1:0][ENTRIES-1:0] pick;

  iq_prefix_count #(
    .WIDTH(ENTRIES - 1),
    .LIMIT(GROUP)
  ) u_count (
    .bits (available[ENTRIES-2:0]),
    .count(count)
  );

  assign below = {count, GROUP'(0)};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pick[0][e] = available[e] & ~below[e][0];
      for (int s = 1; s < GROUP; s++) begin
        pick[s][e] = available[e] & below[e][s-1] & ~below[e][s];
      end
    end
  end

  // A group that waits at the head keeps its entries, which keeps the take decision off this loop.
  always_ff @(posedge clk) begin
    if (refresh) begin
      chosen <= pick;
    end
  end

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      index[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        index[s] = index[s] | (chosen[s][e] ? IDX_W'(e) : '0);
      end
    end
  end

endmodule
