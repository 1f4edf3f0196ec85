module slvt_heavy (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire x;
  wire y;
  wire z;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(x));
  INVx2_ASAP7_75t_SL u_inv (.A(x), .Y(y));
  XOR2x1_ASAP7_75t_R u_xor (.A(y), .B(a), .Y(z));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(z), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
