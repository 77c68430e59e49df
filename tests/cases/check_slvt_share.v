// ---------------------------------------------------------------------
// check_slvt_share.v
// Slice netlist with three SLVT cells of five
// ---------------------------------------------------------------------

module mqm_slice (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL u_inv0 (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inv1 (.A(b),
    .Y(n2));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R u_buf (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_L u_out (.A(n4),
    .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
