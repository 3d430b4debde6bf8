module slvt_over_limit (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));
 AND2x2_ASAP7_75t_SL u_and (.A(a), .B(n3), .Y());
endmodule
