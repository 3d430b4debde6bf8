module iq_credit #(
  parameter int ENTRIES = 40,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             recovery,
  input  logic             pause,
  input  logic [DEPTH-1:1] behind,
  input  logic [3:0]       in_valid,
  input  logic [4:0]       killed,
  input  logic [6:0]       freed,
  output logic [2:0]       credit
);

  // credit shown in t is used on the pins in t+2
  logic [2:0] credit_last;
  logic [2:0] credit_due;

  // free entries less slots granted and not yet allocated
  logic [6:0] spare;

  // returned slots
  // Unused credit and slots killed in the dispatch queue are returned a cycle after they are known.
  logic [2:0] arrived;
  logic [2:0] unused;
  logic [4:0] killed_last;
  logic [6:0] returned;

  assign arrived = 3'(in_valid[0]) + 3'(in_valid[1]) + 3'(in_valid[2]) + 3'(in_valid[3]);
  assign returned = freed + 7'(killed_last) + 7'(unused);

  // groups granted and not yet taken by d1
  // The credit opens only in a cycle without recovery or relink pause, in which the head group
  // leaves. The count therefore takes the groups behind the head and needs neither the take
  // decision nor the flush kill. A grant due on the pins counts even if rename left it unused,
  // which keeps the pins off this path.
  logic [2:0] held;
  logic open;

  always_comb begin
    held = 3'(credit != '0) + 3'(credit_last != '0) + 3'(credit_due != '0);
    for (int p = 1; p < DEPTH; p++) begin
      held = held + 3'(behind[p]);
    end
  end

  assign open = ~recovery & ~pause & (held < 3'(DEPTH));

  // both outcomes precomputed
  logic [2:0] grant;
  logic [6:0] spare_kept;
  logic [6:0] spare_spent;
  logic [2:0] credit_next;
  logic [6:0] spare_next;

  assign grant = (spare >= 7'(4)) ? 3'd4 : spare[2:0];
  assign spare_kept = spare + returned;
  assign spare_spent = spare + returned - 7'(grant);
  assign credit_next = open ? grant : '0;
  assign spare_next = open ? spare_spent : spare_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      credit_last <= '0;
      credit_due <= '0;
      spare <= 7'(ENTRIES);
      unused <= '0;
      killed_last <= '0;
    end else begin
      credit <= credit_next;
      credit_last <= credit;
      credit_due <= credit_last;
      spare <= spare_next;
      unused <= credit_due - arrived;
      killed_last <= killed;
    end
  end

endmodule
