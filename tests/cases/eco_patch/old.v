// Case netlist for flow/eco_patch.py: one register fed by an AND of two others
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire qa;
  wire qb;
  wire qy;
  DFFHQNx1_ASAP7_75t_L ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L rb (.CLK(clk), .D(b), .QN(qb));
  AND2x2_ASAP7_75t_L g1 (.A(qa), .B(qb), .Y(n1));
  DFFHQNx1_ASAP7_75t_L ry (.CLK(clk), .D(n1), .QN(qy));
  INVx1_ASAP7_75t_L g2 (.A(qy), .Y(y));
endmodule
