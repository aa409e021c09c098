module mxu_cluster (a,
    y);
 input a;
 output [0:0] y;

 INVx1_ASAP7_75t_R u_inverter (.A(a),
    .Y(y[0]));
endmodule
