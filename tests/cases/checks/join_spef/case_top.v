// Hand-written top of the SPEF join case, with two instances of case_slice
module case_top (clk, in_a, out_y, out_z);
  input clk;
  input in_a;
  output out_y;
  output out_z;

  wire shared;
  wire side;
  wire q0;
  wire q1;
  wire spare0;

  BUFx2_ASAP7_75t_R drive_buf (.A(in_a), .Y(shared));
  BUFx2_ASAP7_75t_R side_buf (.A(in_a), .Y(side));
  case_slice \g_slice[0].u_slice  (.clk(clk), .d_in({side, shared}), .q_out(q0), .spare_out(spare0));
  case_slice \g_slice[1].u_slice  (.clk(clk), .d_in({side, shared}), .q_out(q1), .spare_out());
  DFFHQNx1_ASAP7_75t_R \capture$reg  (.CLK(clk), .D(q0), .QN(out_y));
  BUFx2_ASAP7_75t_R z_buf (.A(q1), .Y(out_z));
endmodule
