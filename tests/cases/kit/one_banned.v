// Banned-cell count case: one banned cell, u_bad (NAND2xp33_ASAP7_75t_L).
// Written by scripts/make_banned_netlist.py, not edited by hand.
module banned_case (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire n1;
  wire n2;
  wire qn;

  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  NAND2xp33_ASAP7_75t_L u_bad (.A(n1), .B(b), .Y(n2));
  SDFHx1_ASAP7_75t_L \u_flop$_DFF_P_  (.CLK(clk), .D(n2), .SE(1'b0), .SI(1'b0), .QN(qn));
  INVx1_ASAP7_75t_SL u_inverter (.A(qn), .Y(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
