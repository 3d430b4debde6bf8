module iq_regport_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        held_we,
  input  logic [3:0]  held_addr,
  input  logic [2:0]  held_wdata,
  output logic        acknowledge,
  output logic [15:0] read_data,
  input  logic [3:0]  ev_relink,
  input  logic [3:0]  ev_cam,
  input  logic        ev_stall,
  output logic        mode_ptr_en,
  output logic        mode_steer
);

  localparam logic [3:0] ADDR_MODE = 4'd0;
  localparam logic [3:0] ADDR_OVERFLOW = 4'd1;
  localparam logic [3:0] ADDR_CONFLICT = 4'd2;
  localparam logic [3:0] ADDR_STALL = 4'd3;

  logic access;
  logic write;
  logic [2:0] mode;
  logic [15:0] overflow;
  logic [15:0] conflict;
  logic [15:0] stall;
  logic [15:0] selected;

  // access and acknowledge
  assign access = request & ~acknowledge & rst_n;
  assign write = access & held_we;

  // a raised acknowledge is held through a core reset while the request is up, to avoid a short pulse on reg_clk
  always_ff @(posedge clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
    end else if (rst_n) begin
      acknowledge <= 1'b1;
    end
  end

  // read data, held until the next access
  always_comb begin
    case (held_addr)
      ADDR_MODE: selected = {13'd0, mode};
      ADDR_OVERFLOW: selected = overflow;
      ADDR_CONFLICT: selected = conflict;
      ADDR_STALL: selected = stall;
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= selected;
    end
  end

  // mode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 3'b001;
    end else if (write & (held_addr == ADDR_MODE)) begin
      mode <= held_wdata;
    end
  end

  assign mode_ptr_en = mode[0];
  assign mode_steer = mode[1];

  // counters
  iq_regport_counter #(.EVENT_W(4)) u_overflow (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write & (held_addr == ADDR_OVERFLOW)),
    .freeze (mode[2]),
    .events (ev_relink),
    .count  (overflow)
  );

  iq_regport_counter #(.EVENT_W(4)) u_conflict (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write & (held_addr == ADDR_CONFLICT)),
    .freeze (mode[2]),
    .events (ev_cam),
    .count  (conflict)
  );

  iq_regport_counter #(.EVENT_W(1)) u_stall (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .clear  (write & (held_addr == ADDR_STALL)),
    .freeze (mode[2]),
    .events (ev_stall),
    .count  (stall)
  );

endmodule
