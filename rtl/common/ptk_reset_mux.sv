// Test-mode select of a retimed reset, on the kit's multiplexer cell so that synthesis keeps it.
module ptk_reset_mux (
  input  logic test_mode,
  input  logic test_rst_n,     // the port reset, taken while test_mode is high
  input  logic func_rst_n,     // retimed reset, taken otherwise
  output logic rst_n
);

  // An inferred select was merged with the reset synchronizer's own bypass into gates through
  // which the port reset reached the retimed reset's loads with test_mode low, so the
  // crossing check saw those loads as synchronizer stages. The test input takes the port
  // reset itself, as the synchronizer's bypass would give it.
  sg13g2_mux2_1 u_cell (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
