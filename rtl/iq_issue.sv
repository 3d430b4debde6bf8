module iq_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       p_grant_any,
  input  logic [3:0]       p_grant_kill,
  input  logic [3:0][70:0] p_read,
  output logic [3:0]       iss_valid,
  output logic [39:0]      iss_func,
  output logic [3:0]       iss_dst_valid,
  output logic [31:0]      iss_dst,
  output logic [3:0]       iss_src0_valid,
  output logic [31:0]      iss_src0,
  output logic [3:0]       iss_src1_valid,
  output logic [31:0]      iss_src1,
  output logic [79:0]      iss_imm,
  output logic [31:0]      iss_rob,
  output logic [23:0]      iss_lsq
);

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic port_clk;
    logic [70:0] issue_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        iss_valid[p] <= 1'b0;
      end else begin
        iss_valid[p] <= p_grant_any[p] & ~p_grant_kill[p];
      end
    end

    // the data opens on every grant, killed or not, so the gate enable stays off the kill
    clock_gate u_gate (
      .clk        (clk),
      .enable     (p_grant_any[p]),
      .test_enable(scan_en),
      .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
      issue_word <= p_read[p];
    end

    // field split
    assign iss_func[p*10 +: 10] = issue_word[70:61];
    assign iss_dst_valid[p] = issue_word[60];
    assign iss_dst[p*8 +: 8] = issue_word[59:52];
    assign iss_src0_valid[p] = issue_word[51];
    assign iss_src0[p*8 +: 8] = issue_word[50:43];
    assign iss_src1_valid[p] = issue_word[42];
    assign iss_src1[p*8 +: 8] = issue_word[41:34];
    assign iss_imm[p*20 +: 20] = issue_word[33:14];
    assign iss_rob[p*8 +: 8] = issue_word[13:6];
    assign iss_lsq[p*6 +: 6] = issue_word[5:0];
  end

endmodule
