// Case netlist for flow/eco_patch.py: registers with the flop-type suffixes that Yosys gives
module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire qa;
  wire qb;
  wire qy;
  DFFHQNx1_ASAP7_75t_L \ra$_SDFFE_PP0P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L \rb$_DFF_P_  (.CLK(clk), .D(b), .QN(qb));
  AND2x2_ASAP7_75t_L g1 (.A(qa), .B(qb), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \ry$_DFF_P_  (.CLK(clk), .D(n1), .QN(qy));
  INVx1_ASAP7_75t_L g2 (.A(qy), .Y(y));
endmodule
