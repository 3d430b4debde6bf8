`timescale 1ns/1ps

module reset_x_tb;

  `include "essexite_iq_ports.svh"

  // clocks
  realtime half_period;
  realtime period_ns;

  initial begin
    period_ns = 1.066667;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #5 reg_clk = ~reg_clk;
  end

  // a reset has acted once an edge of its clock has sampled it low
  bit core_acted;
  bit reg_acted;
  int cycle;
  int reg_cycle;
  int unknown;
  int issued;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_acted <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_acted <= 1'b1;
  end

  // outputs are read in the middle of each cycle of their own clock
  always @(negedge clk) begin
    cycle++;
    if (core_acted && ($isunknown(disp_credit) || $isunknown(iss_valid))) begin
      if (unknown < 8) begin
        $display("clk cycle %0d: disp_credit %b, iss_valid %b", cycle, disp_credit, iss_valid);
      end
      unknown++;
    end else if (core_acted) begin
      issued += $countones(iss_valid);
    end
  end

  always @(negedge reg_clk) begin
    reg_cycle++;
    if (reg_acted && ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata)))) begin
      if (unknown < 8) begin
        $display("reg_clk cycle %0d: reg_ack %b, reg_rdata %h", reg_cycle, reg_ack, reg_rdata);
      end
      unknown++;
    end
  end

  // dispatch: ALU uops without sources, within the credit driven two cycles before
  int credit_at [4];
  int next_register;

  task automatic dispatch(int groups);
    for (int t = 0; t < groups; t++) begin
      int credit;
      @(negedge clk);
      credit_at[t & 3] = int'(disp_credit);
      credit = t >= 2 ? credit_at[(t - 2) & 3] : 0;
      disp_valid = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot < credit) begin
          disp_valid[slot] = 1'b1;
          disp_class[slot*2 +: 2] = 2'd0;
          disp_single[slot] = 1'b1;
          disp_dst_valid[slot] = 1'b1;
          disp_dst[slot*8 +: 8] = 8'(next_register);
          disp_rob[slot*8 +: 8] = 8'(next_register);
          next_register++;
        end
      end
    end
    @(negedge clk);
    disp_valid = '0;
  endtask

  // one read of the register port
  task automatic register_read(logic [3:0] address);
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    hold_inputs_low();

    // power-up: both resets for five reg_clk cycles
    repeat (5) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // idle, a burst of dispatch groups, a register read, idle
    repeat (16) @(negedge clk);
    dispatch(24);
    register_read(4'd0);
    repeat (64) @(negedge clk);

    if (!core_acted || !reg_acted) begin
      $error("RESET FAIL: a reset never acted");
    end else if (unknown > 0) begin
      $error("RESET FAIL: %0d cycles with an unknown control output", unknown);
    end else begin
      $display("RESET PASS: %0d clk and %0d reg_clk cycles, %0d uops dispatched, %0d issued", cycle, reg_cycle,
               next_register, issued);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("RESET FAIL: time limit");
    $finish;
  end

endmodule
