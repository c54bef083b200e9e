// Bad input for the scan chain trace: scan_in[0] feeds a D pin besides the
// chain's SI pin, so the function-mode exception on scan_in would hide a path.
module scan_in_to_d (
  input  clk,
  input  scan_en,
  input  d,
  input  [0:0] scan_in,
  output [0:0] scan_out,
  output q
);

  wire chain_q;

  SDFHx1_ASAP7_75t_R chain_flop (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(chain_q));
  DFFHQNx1_ASAP7_75t_R stray_flop (.CLK(clk), .D(scan_in[0]), .QN(q));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(chain_q), .Y(scan_out[0]));

endmodule
