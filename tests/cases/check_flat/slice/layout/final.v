// ---------------------------------------------------------------------
// final.v
// Slice with a long data path and a late flop
// ---------------------------------------------------------------------

module mqm_slice (clk,
    d_in,
    d_out);
 input clk;
 input d_in;
 output d_out;

 wire q_first;
 wire path0;
 wire path1;
 wire path2;
 wire path3;
 wire path4;
 wire path5;
 wire path6;
 wire path7;
 wire path8;
 wire path9;
 wire path10;
 wire path11;
 wire path12;
 wire path13;
 wire path14;
 wire path15;
 wire path16;
 wire path17;
 wire path18;
 wire path19;
 wire path20;
 wire path21;
 wire path22;
 wire path23;
 wire path24;
 wire path25;
 wire path26;
 wire path27;
 wire path28;
 wire path29;
 wire path30;
 wire path31;
 wire path32;
 wire path33;
 wire path34;
 wire path35;
 wire path36;
 wire path37;
 wire path38;
 wire path39;
 wire clock0;
 wire clock1;
 wire clock2;
 wire clock3;
 wire clock4;
 wire clock5;
 wire clock6;
 wire clock7;
 wire clock8;
 wire clock9;
 wire clock10;
 wire clock11;
 wire clock12;
 wire clock13;
 wire clock14;
 wire clock15;
 wire clock16;
 wire clock17;
 wire clock18;
 wire clock19;

 DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk),
    .D(d_in),
    .QN(q_first));
 INVx1_ASAP7_75t_R u_path0 (.A(q_first),
    .Y(path0));
 INVx1_ASAP7_75t_R u_path1 (.A(path0),
    .Y(path1));
 INVx1_ASAP7_75t_R u_path2 (.A(path1),
    .Y(path2));
 INVx1_ASAP7_75t_R u_path3 (.A(path2),
    .Y(path3));
 INVx1_ASAP7_75t_R u_path4 (.A(path3),
    .Y(path4));
 INVx1_ASAP7_75t_R u_path5 (.A(path4),
    .Y(path5));
 INVx1_ASAP7_75t_R u_path6 (.A(path5),
    .Y(path6));
 INVx1_ASAP7_75t_R u_path7 (.A(path6),
    .Y(path7));
 INVx1_ASAP7_75t_R u_path8 (.A(path7),
    .Y(path8));
 INVx1_ASAP7_75t_R u_path9 (.A(path8),
    .Y(path9));
 INVx1_ASAP7_75t_R u_path10 (.A(path9),
    .Y(path10));
 INVx1_ASAP7_75t_R u_path11 (.A(path10),
    .Y(path11));
 INVx1_ASAP7_75t_R u_path12 (.A(path11),
    .Y(path12));
 INVx1_ASAP7_75t_R u_path13 (.A(path12),
    .Y(path13));
 INVx1_ASAP7_75t_R u_path14 (.A(path13),
    .Y(path14));
 INVx1_ASAP7_75t_R u_path15 (.A(path14),
    .Y(path15));
 INVx1_ASAP7_75t_R u_path16 (.A(path15),
    .Y(path16));
 INVx1_ASAP7_75t_R u_path17 (.A(path16),
    .Y(path17));
 INVx1_ASAP7_75t_R u_path18 (.A(path17),
    .Y(path18));
 INVx1_ASAP7_75t_R u_path19 (.A(path18),
    .Y(path19));
 INVx1_ASAP7_75t_R u_path20 (.A(path19),
    .Y(path20));
 INVx1_ASAP7_75t_R u_path21 (.A(path20),
    .Y(path21));
 INVx1_ASAP7_75t_R u_path22 (.A(path21),
    .Y(path22));
 INVx1_ASAP7_75t_R u_path23 (.A(path22),
    .Y(path23));
 INVx1_ASAP7_75t_R u_path24 (.A(path23),
    .Y(path24));
 INVx1_ASAP7_75t_R u_path25 (.A(path24),
    .Y(path25));
 INVx1_ASAP7_75t_R u_path26 (.A(path25),
    .Y(path26));
 INVx1_ASAP7_75t_R u_path27 (.A(path26),
    .Y(path27));
 INVx1_ASAP7_75t_R u_path28 (.A(path27),
    .Y(path28));
 INVx1_ASAP7_75t_R u_path29 (.A(path28),
    .Y(path29));
 INVx1_ASAP7_75t_R u_path30 (.A(path29),
    .Y(path30));
 INVx1_ASAP7_75t_R u_path31 (.A(path30),
    .Y(path31));
 INVx1_ASAP7_75t_R u_path32 (.A(path31),
    .Y(path32));
 INVx1_ASAP7_75t_R u_path33 (.A(path32),
    .Y(path33));
 INVx1_ASAP7_75t_R u_path34 (.A(path33),
    .Y(path34));
 INVx1_ASAP7_75t_R u_path35 (.A(path34),
    .Y(path35));
 INVx1_ASAP7_75t_R u_path36 (.A(path35),
    .Y(path36));
 INVx1_ASAP7_75t_R u_path37 (.A(path36),
    .Y(path37));
 INVx1_ASAP7_75t_R u_path38 (.A(path37),
    .Y(path38));
 INVx1_ASAP7_75t_R u_path39 (.A(path38),
    .Y(path39));
 BUFx2_ASAP7_75t_R u_clock0 (.A(clk),
    .Y(clock0));
 BUFx2_ASAP7_75t_R u_clock1 (.A(clock0),
    .Y(clock1));
 BUFx2_ASAP7_75t_R u_clock2 (.A(clock1),
    .Y(clock2));
 BUFx2_ASAP7_75t_R u_clock3 (.A(clock2),
    .Y(clock3));
 BUFx2_ASAP7_75t_R u_clock4 (.A(clock3),
    .Y(clock4));
 BUFx2_ASAP7_75t_R u_clock5 (.A(clock4),
    .Y(clock5));
 BUFx2_ASAP7_75t_R u_clock6 (.A(clock5),
    .Y(clock6));
 BUFx2_ASAP7_75t_R u_clock7 (.A(clock6),
    .Y(clock7));
 BUFx2_ASAP7_75t_R u_clock8 (.A(clock7),
    .Y(clock8));
 BUFx2_ASAP7_75t_R u_clock9 (.A(clock8),
    .Y(clock9));
 BUFx2_ASAP7_75t_R u_clock10 (.A(clock9),
    .Y(clock10));
 BUFx2_ASAP7_75t_R u_clock11 (.A(clock10),
    .Y(clock11));
 BUFx2_ASAP7_75t_R u_clock12 (.A(clock11),
    .Y(clock12));
 BUFx2_ASAP7_75t_R u_clock13 (.A(clock12),
    .Y(clock13));
 BUFx2_ASAP7_75t_R u_clock14 (.A(clock13),
    .Y(clock14));
 BUFx2_ASAP7_75t_R u_clock15 (.A(clock14),
    .Y(clock15));
 BUFx2_ASAP7_75t_R u_clock16 (.A(clock15),
    .Y(clock16));
 BUFx2_ASAP7_75t_R u_clock17 (.A(clock16),
    .Y(clock17));
 BUFx2_ASAP7_75t_R u_clock18 (.A(clock17),
    .Y(clock18));
 BUFx2_ASAP7_75t_R u_clock19 (.A(clock18),
    .Y(clock19));
 DFFHQNx1_ASAP7_75t_R u_last (.CLK(clock19),
    .D(path39),
    .QN(d_out));
endmodule
