module iq_top (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  wire [7:0] link;
  wire qn;
  iq_slice u_slice0 (.clk(clk_core), .d(d), .q(link[0]));
  iq_slice u_slice1 (.clk(clk_core), .d(link[0]), .q(link[1]));
  iq_slice u_slice2 (.clk(clk_core), .d(link[1]), .q(link[2]));
  iq_slice u_slice3 (.clk(clk_core), .d(link[2]), .q(link[3]));
  iq_slice u_slice4 (.clk(clk_core), .d(link[3]), .q(link[4]));
  iq_slice u_slice5 (.clk(clk_core), .d(link[4]), .q(link[5]));
  iq_slice u_slice6 (.clk(clk_core), .d(link[5]), .q(link[6]));
  iq_slice u_slice7 (.clk(clk_core), .d(link[6]), .q(link[7]));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_core), .D(link[7]), .QN(qn));
  INVx1_ASAP7_75t_R u_out (.A(qn), .Y(q));
endmodule
