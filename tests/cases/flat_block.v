module iq_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_R r (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R u_inv (.A(qn), .Y(q));
endmodule
