module unloaded_top (a,
    b,
    c,
    y);
 input a;
 input b;
 input c;
 output [1:0] y;

 wire n1;
 wire n2;
 wire carry;
 wire [1:0] word;

 unloaded_unit u_unit (.a(a),
    .y(n1),
    .spare(n2));
 INVx1_ASAP7_75t_L u_spare (.A(n2),
    .Y());
 assign y[1] = n2;
 FAx1_ASAP7_75t_L u_sum (.A(n1),
    .B(b),
    .CI(c),
    .CON(carry),
    .SN(word[0]));
 RAM u_ram (.addr(word[0]),
    .rd_out({word[1], y[0]}));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module unloaded_unit (a,
    y,
    spare);
 input a;
 output y;
 output spare;

 INVx1_ASAP7_75t_L u_first (.A(a),
    .Y(y));
 INVx1_ASAP7_75t_L u_second (.A(a),
    .Y(spare));
endmodule
