module wcb_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  // a kit cell keeps synthesis from rebuilding the clock path out of gates
  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
