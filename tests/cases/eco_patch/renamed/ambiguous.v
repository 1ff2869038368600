// Case netlist for flow/eco_patch.py: rb could be either of two new registers
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire qa;
  wire qb;
  wire qc;
  wire qy;
  DFFHQNx1_ASAP7_75t_L \ra$_SDFFE_PP0P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L \rb[0]$_DFF_P_  (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_L \rb$_DFFE_PP_  (.CLK(clk), .D(b), .QN(qc));
  AND2x2_ASAP7_75t_L g1 (.A(qa), .B(qb), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \ry$_DFF_P_  (.CLK(clk), .D(n1), .QN(qy));
  INVx1_ASAP7_75t_L g2 (.A(qy), .Y(y));
endmodule
