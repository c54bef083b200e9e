// Two-entry output register. It accepts a push whenever its second entry is
// free, which depends on its own flops only, so the consumer's ready reaches no
// further than the head's load. Both entries load on gated clocks. An entry
// loads whenever it may take a push, whether or not one comes, because a push
// is decided late by the arbiters and a clock gate's enable must be ready
// about a clock gate's lead before the registers' edge. An entry that loads
// without a push stays invalid.
module rop_top_pipe #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;

  assign space = !tail_valid;
  assign head_load = pop || !head_valid;
  assign tail_load = head_valid && !tail_valid && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid || push;
      tail_valid <= 1'b0;
    end else if (push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  rop_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  rop_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : push_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

endmodule
