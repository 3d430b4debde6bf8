module iq_dispatch_queue
  import iq_pkg::*;
#(
  parameter int WIDTH = PAYLOAD_W + 3,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [GROUP-1:0]            in_valid,
  input  logic [GROUP-1:0][WIDTH-1:0] in_slot,
  input  logic                        pop,
  input  logic                        flush_valid,
  input  logic [ROB_W-1:0]            flush_rob,
  output logic [GROUP-1:0]            head_kept,
  output logic [GROUP-1:0][WIDTH-1:0] head_slot,
  output logic [DEPTH-1:0]            occupied
);

  // rob field of the payload word
  localparam int ROB_LSB = 6;

  logic [DEPTH-1:0][GROUP-1:0] valid;
  logic [DEPTH-1:0][GROUP-1:0][WIDTH-1:0] slot;

  // flush kill
  // A flush removes the younger end of the queue, so a position is emptied when its slot 0 is killed.
  logic [DEPTH-1:0][GROUP-1:0] kill;
  logic [DEPTH-1:0][GROUP-1:0] kept;
  logic [DEPTH-1:0] emptied;
  logic [DEPTH-1:0] survives;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      for (int s = 0; s < GROUP; s++) begin
        kill[p][s] = flush_valid & valid[p][s] & younger(slot[p][s][ROB_LSB +: ROB_W], flush_rob);
        kept[p][s] = valid[p][s] & ~kill[p][s];
      end
      occupied[p] = valid[p][0];
      emptied[p] = kill[p][0];
      survives[p] = kept[p][0];
    end
  end

  // occupancy after the pop, without and with the kill
  logic arrive;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] holding;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] take_pins;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0][GROUP-1:0] valid_next;
  logic [DEPTH-1:0][GROUP-1:0][WIDTH-1:0] slot_next;

  assign arrive = |in_valid;

  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (p == DEPTH - 1) begin
        remaining[p] = ~pop & occupied[p];
        holding[p] = ~pop & survives[p];
      end else begin
        remaining[p] = pop ? occupied[p+1] : occupied[p];
        holding[p] = pop ? survives[p+1] : survives[p];
      end
    end
  end

  // The data multiplexers load the pins into every free or emptied position, and only the first
  // of them gets valid bits and a clock. This keeps the flush compare and the pins off the wide select.
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (p == 0) begin
        first_free[p] = ~holding[p];
      end else begin
        first_free[p] = ~holding[p] & holding[p-1];
      end
      take_pins[p] = ~remaining[p] | emptied[p];
      if (p == DEPTH - 1) begin
        slot_next[p] = in_slot;
        valid_next[p] = first_free[p] ? in_valid : (pop ? '0 : kept[p]);
      end else begin
        slot_next[p] = take_pins[p] ? in_slot : slot[p+1];
        valid_next[p] = first_free[p] ? in_valid : (pop ? kept[p+1] : kept[p]);
      end
    end
  end

  // load enables
  always_comb begin
    for (int p = 0; p < DEPTH; p++) begin
      if (p == 0) begin
        load[p] = take_pins[p] | (pop & occupied[p+1]);
      end else if (p == DEPTH - 1) begin
        load[p] = first_free[p] & arrive;
      end else begin
        load[p] = (first_free[p] & arrive) | (pop & occupied[p+1]);
      end
    end
  end

  // slot valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // d0 register
  logic [GROUP-1:0][WIDTH-1:0] d0;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      d0 <= slot_next[0];
    end
  end

  assign slot[0] = d0;

  // skid buffer positions
  for (genvar p = 1; p < DEPTH; p++) begin : g_skid
    logic gated_clk;
    logic [GROUP-1:0][WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[p]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= slot_next[p];
    end

    assign slot[p] = stored;
  end

  assign head_kept = kept[0];
  assign head_slot = slot[0];

endmodule
