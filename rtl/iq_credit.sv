module iq_credit
  import iq_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             recovery,
  input  logic             pause,
  input  logic [DEPTH-1:0] occupied,
  input  logic             pop,
  output logic [2:0]       credit
);

  // credit shown in t is used on the pins in t+2
  logic [2:0] credit_last;
  logic [2:0] credit_due;

  // groups granted and not yet popped from the queue
  // A grant due on the pins counts even if rename left it unused, which keeps the pins off this path.
  logic [2:0] held;
  logic head_stays;
  logic open;

  assign head_stays = occupied[0] & ~pop;

  always_comb begin
    held = 3'(credit != '0) + 3'(credit_last != '0) + 3'(credit_due != '0);
    held = held + 3'(head_stays);
    for (int p = 1; p < DEPTH; p++) begin
      held = held + 3'(occupied[p]);
    end
  end

  assign open = ~recovery & ~pause & (held < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_last <= '0;
      credit_due <= '0;
    end else begin
      credit <= open ? 3'(GROUP) : '0;
      credit_last <= credit;
      credit_due <= credit_last;
    end
  end

endmodule
