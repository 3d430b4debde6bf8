module iq_payload #(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  // payload flops carry no reset, since entry validity is kept with the entry state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [3:0]                d1_alloc_valid,
  input  logic [3:0][5:0]           d1_alloc_idx,
  input  logic [3:0][70:0]          d1_alloc_payload,
  input  logic [3:0][ENTRIES-1:0]   p_grant,
  output logic [3:0][70:0]          p_read
);

  logic [ENTRIES-1:0][70:0] payload;

  // write ports
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0] write_hit;
    logic [70:0] write_data;
    logic [70:0] stored;
    logic entry_clk;

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign write_hit[s] = d1_alloc_valid[s] & (d1_alloc_idx[s] == 6'(e));
    end

    // the four slots always name different entries, so the select is an AND-OR
    always_comb begin
      write_data = '0;
      for (int s = 0; s < 4; s++) begin
        write_data = write_data | ({71{write_hit[s]}} & d1_alloc_payload[s]);
      end
    end

    clock_gate u_gate (
      .clk        (clk),
      .enable     (|write_hit),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign payload[e] = stored;
  end

  // read ports, a flat AND-OR of the one-hot grant of this cycle
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      p_read[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        p_read[p] = p_read[p] | ({71{p_grant[p][e]}} & payload[e]);
      end
    end
  end

endmodule
