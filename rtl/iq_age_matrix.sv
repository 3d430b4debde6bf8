module iq_age_matrix
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                            clk,
  input  logic [GROUP-1:0]                alloc_valid,
  input  logic [GROUP-1:0][IDX_W-1:0]     alloc_idx,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older
);

  logic [GROUP-1:0][ENTRIES-1:0] alloc_hit;
  logic [GROUP-1:0][ENTRIES-1:0] alloc_after;
  logic [ENTRIES-1:0]            alloc_any;

  // allocation decode, and for each slot the entries written by a later slot
  always_comb begin
    alloc_any = '0;
    for (int s = 0; s < GROUP; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        alloc_hit[s][e] = alloc_valid[s] && (alloc_idx[s] == IDX_W'(e));
      end
      alloc_any = alloc_any | alloc_hit[s];
    end
    alloc_after[GROUP-1] = '0;
    for (int s = GROUP - 2; s >= 0; s--) begin
      alloc_after[s] = alloc_after[s+1] | alloc_hit[s+1];
    end
  end

  // one flop a pair i < j, set while entry i is older than entry j
  // there is no reset, because a pair is written whenever either of its entries is allocated
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic pair_older;
      logic later_slot;

      always_comb begin
        later_slot = 1'b0;
        for (int s = 0; s < GROUP - 1; s++) begin
          later_slot = later_slot | (alloc_hit[s][i] & alloc_after[s][j]);
        end
      end

      always_ff @(posedge clk) begin
        if (alloc_any[i]) begin
          pair_older <= later_slot;
        end else if (alloc_any[j]) begin
          pair_older <= 1'b1;
        end
      end

      assign older[i][j] = pair_older;
      assign older[j][i] = !pair_older;
    end
  end

endmodule
