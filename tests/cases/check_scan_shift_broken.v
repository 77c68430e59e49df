// ---------------------------------------------------------------------
// check_scan_shift_broken.v
// Slice netlist whose chain 2 takes its input from a gate
// ---------------------------------------------------------------------

module mqm_slice (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain1_q0;
 wire chain1_q1;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_gate;
 wire chain3_q0;
 wire chain3_q1;

 SDFHx1_ASAP7_75t_R u_flop0_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R u_flop0_1 (.CLK(clk),
    .D(scan_en),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 BUFx2_ASAP7_75t_R u_out0 (.A(chain0_q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_flop1_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R u_flop1_1 (.CLK(clk),
    .D(scan_en),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 BUFx2_ASAP7_75t_R u_out1 (.A(chain1_q1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R u_flop2_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 AND2x2_ASAP7_75t_R u_gate2 (.A(scan_en),
    .B(test_mode),
    .Y(chain2_gate));
 SDFHx1_ASAP7_75t_R u_flop2_1 (.CLK(clk),
    .D(scan_en),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_gate));
 BUFx2_ASAP7_75t_R u_out2 (.A(chain2_q1),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R u_flop3_0 (.CLK(clk),
    .D(scan_en),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R u_flop3_1 (.CLK(clk),
    .D(scan_en),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
 BUFx2_ASAP7_75t_R u_out3 (.A(chain3_q1),
    .Y(scan_out[3]));
endmodule
