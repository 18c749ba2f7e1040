module vcap_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .Y(test_mode_n),
    .A(test_mode)
  );

  AO22x2_ASAP7_75t_R u_select (
    .Y(clock),
    .A1(functional_clock),
    .A2(test_mode_n),
    .B1(test_clock),
    .B2(test_mode)
  );

endmodule
