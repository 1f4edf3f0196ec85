module offlist (clk, d, en, q);
  input clk;
  input d;
  input en;
  output q;
  wire d_gated;
  wire d_latched;
  wire q_n;

  NAND2x1_ASAP7_75t_R u_gate (.A(d), .B(en), .Y(d_gated));
  DHLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(d_gated), .Q(d_latched));
  NAND2xp5_ASAP7_75t_R u_half (.A(d_latched), .B(en), .Y(q_n));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(q_n), .QN(q));
endmodule
