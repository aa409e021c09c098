// Test input of merge_gate_copies.tcl: one clock gate and two copies of it,
// each driving two registers. The first copy's clock comes through two
// buffers and its enable through two inverters; the second copy's enable
// comes from a copy of the gate's OR, one of whose inputs is buffered.
// Written for the project's test.
module top (clk, a, b, te, d, q);
  input clk, a, b, te;
  input [5:0] d;
  output [5:0] q;
  wire g0, g1, g2, c1, c2, e0, e1, e2, e3, bb;
  BUFx2_ASAP7_75t_R b1 (.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_R b2 (.A(c1), .Y(c2));
  OR2x2_ASAP7_75t_R o1 (.A(a), .B(b), .Y(e0));
  BUFx2_ASAP7_75t_R b3 (.A(b), .Y(bb));
  OR2x4_ASAP7_75t_R o2 (.A(a), .B(bb), .Y(e3));
  INVx1_ASAP7_75t_R i1 (.A(e0), .Y(e1));
  INVx2_ASAP7_75t_R i2 (.A(e1), .Y(e2));
  ICGx1_ASAP7_75t_R \u_a.u_icg  (.CLK(clk), .ENA(e0), .SE(te), .GCLK(g0));
  ICGx1_ASAP7_75t_R clone_1_u_a_u_icg (.CLK(c2), .ENA(e2), .SE(te), .GCLK(g1));
  ICGx2_ASAP7_75t_R clone_2_u_a_u_icg (.CLK(clk), .ENA(e3), .SE(te), .GCLK(g2));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(g0), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(g0), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(g1), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(g1), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(g2), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(g2), .D(d[5]), .QN(q[5]));
endmodule
