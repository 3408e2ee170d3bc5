module vt_top (a,
    y);
 input a;
 output [1:0] y;

 wire n1;

 INVx1_ASAP7_75t_SL u_top_slvt (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_L u_top_lvt (.A(n1),
    .Y(y[0]));
 vt_part u_part0 (.a(a),
    .y(y[1]));
 vt_part u_part1 (.a(a),
    .y());
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module vt_part (a,
    y);
 input a;
 output y;

 wire n1;

 INVx1_ASAP7_75t_SL u_slvt (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_L u_lvt (.A(n1),
    .Y(y));
endmodule
