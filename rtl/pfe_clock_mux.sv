module pfe_clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  // test_mode is static while either clock runs, so the select needs no glitch protection
  assign clock_out = test_mode ? clock_test : clock_func;

endmodule
