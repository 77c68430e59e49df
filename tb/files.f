// ---------------------------------------------------------------------
// files.f
// Testbench sources
// ---------------------------------------------------------------------
+incdir+tb
tb/mqm_model.sv
tb/mqm_tb.sv
