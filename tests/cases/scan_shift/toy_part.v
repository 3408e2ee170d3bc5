module toy_part (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire a0_q;
 wire a1_q;
 wire a2_q;
 wire b0_q;
 wire b1_q;
 wire in_buffered;
 wire mix;

 TIELOx1_ASAP7_75t_L tie_low (.L(enable));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[0]),
    .Y(in_buffered));
 SDFHx1_ASAP7_75t_L a0 (.CLK(clk),
    .D(data_in),
    .QN(a0_q),
    .SE(scan_en),
    .SI(in_buffered));
 SDFHx1_ASAP7_75t_L a1 (.CLK(clk),
    .D(a0_q),
    .QN(a1_q),
    .SE(scan_en),
    .SI(a0_q));
 SDFHx1_ASAP7_75t_L a2 (.CLK(clk),
    .D(mix),
    .QN(a2_q),
    .SE(scan_en),
    .SI(a1_q));
 INVx1_ASAP7_75t_L out_inverter_0 (.A(a2_q),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L b0 (.CLK(gated_clk),
    .D(a2_q),
    .QN(b0_q),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b1 (.CLK(gated_clk),
    .D(mix),
    .QN(b1_q),
    .SE(scan_en),
    .SI(b0_q));
 NAND2xp33_ASAP7_75t_L logic_gate (.A(a1_q),
    .B(b1_q),
    .Y(mix));
 INVxp67_ASAP7_75t_L out_inverter_1 (.A(b1_q),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_L data_buffer (.A(mix),
    .Y(data_out));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
