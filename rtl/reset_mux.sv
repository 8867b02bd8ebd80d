module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  sg13g2_mux2_2 mux (
    .A0(rst_func_n),
    .A1(rst_test_n),
    .S(select_test),
    .X(rst_out_n)
  );

endmodule
