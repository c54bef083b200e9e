// Holds each STORE drop in the core domain for two cycles, so that the
// register domain, whose clock edges fall on alternate core edges, sees it.
// The sticky STATUS bit itself is in the register block.
module rop_top_status
  import rop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] store_drop,
  output logic              drop_seen
);

  logic drop_recent;
  logic drop_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_recent <= 1'b0;
      drop_previous <= 1'b0;
    end else begin
      drop_recent <= store_drop != '0;
      drop_previous <= drop_recent;
    end
  end

  assign drop_seen = drop_recent || drop_previous;

endmodule
