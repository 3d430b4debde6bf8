module iq_relink
  import iq_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          load,
  input  logic                          active,
  input  logic [SOURCES-1:0]            relink,
  input  logic [SOURCES-1:0][REG_W-1:0] load_reg,
  input  logic [GROUP-1:0][IDX_W-1:0]   load_idx,
  input  logic [ENTRIES-1:0]            flush_kill,
  output logic [SOURCES-1:0]            record_valid,
  output logic [SOURCES-1:0][REG_W-1:0] record_reg,
  output logic [GROUP-1:0][IDX_W-1:0]   record_idx,
  output logic                          pause,
  output logic                          pause_next
);

  // record j holds source j of the group
  logic [GROUP-1:0] killed;
  logic [SOURCES-1:0] valid_next;

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      killed[s] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        killed[s] = killed[s] | (flush_kill[e] & (record_idx[s] == IDX_W'(e)));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      if (load || active) begin
        valid_next[j] = relink[j];
      end else begin
        valid_next[j] = record_valid[j] & ~killed[j/2];
      end
    end
  end

  assign pause_next = |valid_next;

  // The pause is registered so that a cam shortage never stalls d1b in its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      pause <= 1'b0;
    end else begin
      record_valid <= valid_next;
      pause <= pause_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      record_reg <= load_reg;
      record_idx <= load_idx;
    end
  end

endmodule
