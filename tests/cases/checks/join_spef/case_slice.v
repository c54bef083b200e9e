// Hand-written partition of the SPEF join case, flat like the routed slice
module case_slice (clk, d_in, q_out, spare_out);
  input clk;
  input [1:0] d_in;
  output q_out;
  output spare_out;

  wire \u_in/n0 ;
  wire n1;
  wire q_int;

  BUFx2_ASAP7_75t_R \u_in/buf_0  (.A(d_in[0]), .Y(\u_in/n0 ));
  BUFx2_ASAP7_75t_R buf_1 (.A(d_in[1]), .Y(n1));
  DFFHQNx1_ASAP7_75t_R \state$reg  (.CLK(clk), .D(\u_in/n0 ), .QN(q_int));
  BUFx2_ASAP7_75t_R out_buf (.A(q_int), .Y(q_out));
  BUFx2_ASAP7_75t_R spare_buf (.A(n1), .Y(spare_out));
endmodule
