// Netlist of the small slice of the boundary cases: req[0] is read by
// in_buf, spare[0] by no cell
module mqm_slice (rsp, req, spare);
  output [0:0] rsp;
  input [0:0] req;
  input [0:0] spare;
  BUFx2_ASAP7_75t_R in_buf (.A(req[0]), .Y(n1));
  BUFx2_ASAP7_75t_R out_buf (.A(n1), .Y(rsp[0]));
endmodule
