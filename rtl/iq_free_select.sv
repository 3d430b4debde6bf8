module iq_free_select
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ENTRIES-1:0]          free,
  input  logic [GROUP-1:0]            used,
  input  logic                        claim,
  output logic [GROUP-1:0][IDX_W-1:0] index,
  output logic [GROUP-1:0]            more
);

  // one-hot choice a slot
  logic [GROUP-1:0][ENTRIES-1:0] chosen;

  // Both outcomes are chosen from registers, with and without the entries of the group, and the
  // claim selects one at the end, which keeps the take decision off the count.
  logic [ENTRIES-1:0] claimed;
  logic [1:0][ENTRIES-1:0] available;

  always_comb begin
    claimed = '0;
    for (int s = 0; s < GROUP; s++) begin
      claimed = claimed | (used[s] ? chosen[s] : '0);
    end
  end

  assign available[0] = free;
  assign available[1] = free & ~claimed;

  // lowest available entries in slot order
  logic [1:0][ENTRIES-1:0][GROUP-1:0] count;
  logic [1:0][GROUP-1:0][ENTRIES-1:0] pick;
  logic [1:0][GROUP-1:0][IDX_W-1:0] pick_index;

  for (genvar k = 0; k < 2; k++) begin : g_outcome
    logic [ENTRIES-1:0][GROUP-1:0] below;

    iq_prefix_count #(
      .WIDTH(ENTRIES),
      .LIMIT(GROUP)
    ) u_count (
      .bits (available[k]),
      .count(count[k])
    );

    assign below = {count[k][ENTRIES-2:0], GROUP'(0)};

    // slot s takes the available entry with s available entries below it
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        pick[k][0][e] = available[k][e] & ~below[e][0];
        for (int s = 1; s < GROUP; s++) begin
          pick[k][s][e] = available[k][e] & below[e][s-1] & ~below[e][s];
        end
      end
    end

    always_comb begin
      for (int s = 0; s < GROUP; s++) begin
        pick_index[k][s] = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          pick_index[k][s] = pick_index[k][s] | (pick[k][s][e] ? IDX_W'(e) : '0);
        end
      end
    end
  end

  // The choice is made a cycle ahead, so an entry is offered a cycle after it shows free. Only
  // allocation makes an entry busy, so a chosen entry is still free when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more <= '0;
    end else begin
      more <= count[claim][ENTRIES-1];
    end
  end

  always_ff @(posedge clk) begin
    chosen <= pick[claim];
    index <= pick_index[claim];
  end

endmodule
