module pfe_clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  logic func_select;

  // kit cells, so that synthesis cannot add a consensus term that passes the scan clock in func mode
  INVx1_ASAP7_75t_L u_select_inverter (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clock_func),
    .A2(func_select),
    .B1(clock_test),
    .B2(test_mode),
    .Y (clock_out)
  );

endmodule
