// Holds each STORE drop in the core domain until the register block has taken
// it. The register domain's clock edges fall on alternate core edges, and its
// flops may be in their AXI reset when the drop arrives, so the drop stays
// until the register block has been out of reset for six core cycles in a row.
// That is longer than the two clk_reg edges that an AXI reset takes to reach
// the block's flops, so a drop that arrives after axi_aresetn has fallen
// outlasts the reset. The sticky STATUS bit itself is in the register block.
module rop_top_status
  import rop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] store_drop,
  input  logic              register_active,
  output logic              drop_seen
);

  localparam int TAKE_CYCLES = 6;

  logic       drop_held;
  logic [2:0] active_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_held <= 1'b0;
      active_cycles <= '0;
    end else if (store_drop != '0) begin
      drop_held <= 1'b1;
      active_cycles <= '0;
    end else if (drop_held && register_active) begin
      drop_held <= active_cycles != 3'(TAKE_CYCLES - 1);
      active_cycles <= active_cycles + 1'b1;
    end else begin
      active_cycles <= '0;
    end
  end

  assign drop_seen = drop_held;

endmodule
