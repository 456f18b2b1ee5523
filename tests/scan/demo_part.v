module demo_part (clk,
    scan_en,
    d,
    scan_in,
    scan_out,
    q);
 input clk;
 input scan_en;
 input [1:0] d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output q;

 wire si_0;
 wire \u_low/q0 ;
 wire \u_low/q1 ;
 wire \u_low/q1_n ;
 wire q2;
 wire d1;
 wire gated_clk;
 wire gated_clk_buf;
 wire q3;
 wire q3_buf;
 wire q4;
 wire se_buf;
 wire spare_0_low;

 BUFx2_ASAP7_75t_R scan_buf_0 (.A(scan_in[0]),
    .Y(si_0));
 BUFx4_ASAP7_75t_R se_buf_0 (.A(scan_en),
    .Y(se_buf));
 SDFHx1_ASAP7_75t_R \u_low/f0$_DFF_P_  (.CLK(clk),
    .D(d[0]),
    .QN(\u_low/q0 ),
    .SE(se_buf),
    .SI(si_0));
 NAND2xp5_ASAP7_75t_R \u_low/_01_  (.A(\u_low/q0 ),
    .B(d[1]),
    .Y(d1));
 SDFHx2_ASAP7_75t_L \u_low/f1$_DFF_P_  (.CLK(clk),
    .D(d1),
    .QN(\u_low/q1 ),
    .SE(se_buf),
    .SI(\u_low/q0 ));
 INVx1_ASAP7_75t_R \u_low/_02_  (.A(\u_low/q1 ),
    .Y(\u_low/q1_n ));
 SDFHx1_ASAP7_75t_SL \u_low/f2$_DFF_P_  (.CLK(clk),
    .D(\u_low/q1_n ),
    .QN(q2),
    .SE(scan_en),
    .SI(\u_low/q1_n ));
 ICGx1_ASAP7_75t_R \u_gate/u_icg  (.CLK(clk),
    .ENA(d[0]),
    .GCLK(gated_clk),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(gated_clk),
    .Y(gated_clk_buf));
 SDFHx1_ASAP7_75t_R \f3$_DFF_P_  (.CLK(gated_clk_buf),
    .D(q2),
    .QN(q3),
    .SE(se_buf),
    .SI(scan_in[1]));
 HB1xp67_ASAP7_75t_R hold_0 (.A(q3),
    .Y(q3_buf));
 SDFHx1_ASAP7_75t_R \f4$_DFF_P_  (.CLK(gated_clk),
    .D(q3),
    .QN(q4),
    .SE(se_buf),
    .SI(q3_buf));
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));
 SDFHx1_ASAP7_75t_R spare_0_sdfhx1_0 (.CLK(clk),
    .D(spare_0_low),
    .SE(spare_0_low),
    .SI(spare_0_low));
 assign scan_out[0] = q2;
 assign scan_out[1] = q4;
 assign q = q4;
endmodule
