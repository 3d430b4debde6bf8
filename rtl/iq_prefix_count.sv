module iq_prefix_count #(
  parameter int WIDTH = 8,
  parameter int LIMIT = 4
) (
  input  logic [WIDTH-1:0]            bits,
  output logic [WIDTH-1:0][LIMIT-1:0] count
);

  // count[i][m] is set when bits[i:0] holds more than m ones
  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  function automatic logic [LIMIT-1:0] add(input logic [LIMIT-1:0] low, input logic [LIMIT-1:0] high);
    logic [LIMIT-1:0] sum;
    for (int m = 0; m < LIMIT; m++) begin
      sum[m] = low[m] | high[m];
      for (int a = 0; a < m; a++) begin
        sum[m] = sum[m] | (low[a] & high[m-1-a]);
      end
    end
    return sum;
  endfunction

  // sklansky prefix network
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      count[i] = LIMIT'(bits[i]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          count[i] = add(count[((i >> level) << level) - 1], count[i]);
        end
      end
    end
  end

endmodule
