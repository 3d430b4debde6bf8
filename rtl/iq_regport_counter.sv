module iq_regport_counter #(
  parameter int EVENT_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               freeze,
  input  logic [EVENT_W-1:0] events,
  output logic [15:0]        count
);

  logic [EVENT_W-1:0] pending;
  logic [16:0] sum;
  logic count_clk;

  // events are registered before the adder to keep it off the dispatch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear | freeze) begin
      pending <= '0;
    end else begin
      pending <= events;
    end
  end

  // saturating add
  assign sum = {1'b0, count} + 17'(pending);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (clear | (|pending) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
