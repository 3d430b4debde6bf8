module iq_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  // only the mode bits are stored, because a counter write clears whatever the value
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [3:0]  ev_relink,
  input  logic [3:0]  ev_cam,
  input  logic        ev_stall,
  output logic        mode_ptr_en,
  output logic        mode_steer
);

  logic start;
  logic request;
  logic answer_armed;
  logic acknowledge;
  logic held_we;
  logic [3:0] held_addr;
  logic [2:0] held_wdata;
  logic [15:0] read_data;
  logic ack_sync;
  logic core_request;
  logic core_ack;
  logic [15:0] core_read_data;

  // request, started only once the previous acknowledge has been seen low
  assign start = reg_req & ~request & ~acknowledge & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge & ~reg_req) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata[2:0];
    end
  end

  // After a reg_clk reset the acknowledge of the cut access can still be in the synchronizer when the next
  // request starts. An answer is taken only after the synchronized acknowledge has been seen low under this request.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      answer_armed <= 1'b0;
    end else if (!request) begin
      answer_armed <= 1'b0;
    end else if (!ack_sync) begin
      answer_armed <= 1'b1;
    end
  end

  // acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      acknowledge <= 1'b0;
    end else if (request & answer_armed & ack_sync) begin
      acknowledge <= 1'b1;
    end else if (~request & ~ack_sync) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      read_data <= '0;
    end else if (request & answer_armed & ack_sync & ~acknowledge) begin
      read_data <= core_read_data;
    end
  end

  // gated with the reset so that reg_ack is low in the first cycle of reg_rst_n as well
  assign reg_ack = acknowledge & reg_rst_n;
  assign reg_rdata = {16'd0, read_data};

  // crossings
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (core_request)
  );

  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .d  (core_ack),
    .q  (ack_sync)
  );

  iq_regport_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (core_request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .acknowledge(core_ack),
    .read_data  (core_read_data),
    .ev_relink  (ev_relink),
    .ev_cam     (ev_cam),
    .ev_stall   (ev_stall),
    .mode_ptr_en(mode_ptr_en),
    .mode_steer (mode_steer)
  );

endmodule
