module vcap_scan_out_gate (
  input  logic scan_en,
  input  logic scan_data,
  output logic scan_out
);

  AND2x2_ASAP7_75t_R u_gate (
    .Y(scan_out),
    .A(scan_en),
    .B(scan_data)
  );

endmodule
