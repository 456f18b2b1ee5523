module demo_top (clk,
    hclk,
    hresetn,
    rst_n,
    scan_en,
    d,
    scan_in,
    scan_out,
    q);
 input clk;
 input hclk;
 input hresetn;
 input rst_n;
 input scan_en;
 input [1:0] d;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output q;

 wire part_q;
 wire part_in_0;
 wire part_out_1;
 wire \u_core_reset_sync/stage1 ;
 wire core_rst_n;
 wire t0;
 wire t1;
 wire \u_start_sync/stage1 ;
 wire start;
 wire h0;
 wire h0_n;
 wire hclk_n;
 wire hclk_buf;

 BUFx2_ASAP7_75t_R part_in_buf (.A(scan_in[0]),
    .Y(part_in_0));
 demo_part u_part (.clk(clk),
    .scan_en(scan_en),
    .d({d[1],
    d[0]}),
    .scan_in({scan_in[1],
    part_in_0}),
    .scan_out({part_out_1,
    scan_out[0]}),
    .q(part_q));
 BUFx3_ASAP7_75t_R part_out_buf (.A(part_out_1),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync/stage1$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(\u_core_reset_sync/stage1 ));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync/sync_rst_n$_DFF_P_  (.CLK(clk),
    .D(\u_core_reset_sync/stage1 ),
    .QN(core_rst_n));
 SDFHx1_ASAP7_75t_R \t0$_DFF_P_  (.CLK(clk),
    .D(core_rst_n),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \t1$_DFF_P_  (.CLK(clk),
    .D(part_q),
    .QN(t1),
    .SE(scan_en),
    .SI(t0));
 BUFx2_ASAP7_75t_R out_buf_2 (.A(t1),
    .Y(scan_out[2]));
 INVx2_ASAP7_75t_R hclk_inv_0 (.A(hclk),
    .Y(hclk_n));
 INVx2_ASAP7_75t_R hclk_inv_1 (.A(hclk_n),
    .Y(hclk_buf));
 SDFHx1_ASAP7_75t_R \u_start_sync/stage1$_DFF_P_  (.CLK(hclk_buf),
    .D(t1),
    .QN(\u_start_sync/stage1 ),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_start_sync/sync_out$_DFF_P_  (.CLK(hclk_buf),
    .D(\u_start_sync/stage1 ),
    .QN(start),
    .SE(scan_en),
    .SI(\u_start_sync/stage1 ));
 INVx1_ASAP7_75t_R chain_inv_3 (.A(start),
    .Y(h0_n));
 SDFHx3_ASAP7_75t_R \h0$_DFF_P_  (.CLK(hclk),
    .D(hresetn),
    .QN(h0),
    .SE(scan_en),
    .SI(h0_n));
 assign scan_out[3] = h0;
 assign q = h0;
endmodule
