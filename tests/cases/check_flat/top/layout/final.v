// ---------------------------------------------------------------------
// final.v
// Top with eight slices in one chain
// ---------------------------------------------------------------------

module mqm_top (clk,
    d_in,
    d_out);
 input clk;
 input d_in;
 output d_out;

 wire clk_root;
 wire q_in;
 wire divided;
 wire axi_q;
 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;
 wire link6;
 wire link7;

 BUFx12_ASAP7_75t_R u_root (.A(clk),
    .Y(clk_root));
 DFFHQNx1_ASAP7_75t_R u_input (.CLK(clk_root),
    .D(d_in),
    .QN(q_in));
 DFFHQNx1_ASAP7_75t_R u_divider (.CLK(clk_root),
    .D(divided),
    .QN(divided));
 DFFHQNx1_ASAP7_75t_R u_axi (.CLK(divided),
    .D(q_in),
    .QN(axi_q));
 mqm_slice u_slice0 (.clk(clk_root),
    .d_in(axi_q),
    .d_out(link0));
 mqm_slice u_slice1 (.clk(clk_root),
    .d_in(link0),
    .d_out(link1));
 mqm_slice u_slice2 (.clk(clk_root),
    .d_in(link1),
    .d_out(link2));
 mqm_slice u_slice3 (.clk(clk_root),
    .d_in(link2),
    .d_out(link3));
 mqm_slice u_slice4 (.clk(clk_root),
    .d_in(link3),
    .d_out(link4));
 mqm_slice u_slice5 (.clk(clk_root),
    .d_in(link4),
    .d_out(link5));
 mqm_slice u_slice6 (.clk(clk_root),
    .d_in(link5),
    .d_out(link6));
 mqm_slice u_slice7 (.clk(clk_root),
    .d_in(link6),
    .d_out(link7));
 BUFx2_ASAP7_75t_R u_output (.A(link7),
    .Y(d_out));
endmodule
