// Equivalence miter of rop_top_ring_pipe against rop_top_pipe
module pipe_miter (
  input logic       rst_n,
  input logic       push,
  input logic [3:0] push_data,
  input logic       pop
);

  logic       clk = 1'b0;
  logic       started = 1'b0;
  logic       reset_edge = 1'b1;
  logic       reference_space;
  logic       reference_head_valid;
  logic [3:0] reference_head_data;
  logic       space;
  logic       head_valid;
  logic [3:0] head_data;

  // One design cycle is two solver steps. The inputs change only while clk is
  // low, so every flop samples them as a synchronous input.
  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  always @($global_clock) begin
    if (clk) begin
      assume ($stable(rst_n));
      assume ($stable(push));
      assume ($stable(push_data));
      assume ($stable(pop));
    end
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @(posedge clk) begin
    reset_edge <= !rst_n;
  end

  // Both designs see the same inputs. Scan enable is held low, since in shift
  // mode the entries load scan data in either design.
  rop_top_pipe #(
    .WIDTH(4)
  ) u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .space(reference_space),
    .pop(pop),
    .head_valid(reference_head_valid),
    .head_data(reference_head_data)
  );

  rop_top_ring_pipe #(
    .WIDTH(4)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(push),
    .push_data(push_data),
    .space(space),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data)
  );

  // Ports equal in every step from the first edge
  // The head data are equal whenever the head is valid. They are also equal
  // while it is empty, except in the cycle after a reset edge, where the
  // reference design's head took data chosen by its state before the reset.
  always @($global_clock) begin
    if (started) begin
      assert (space == reference_space);
      assert (head_valid == reference_head_valid);
      if (head_valid) begin
        assert (head_data == reference_head_data);
      end
      if (!reset_edge) begin
        assert (head_data == reference_head_data);
      end
    end
  end

  // Traces that the assumptions must allow
  always @($global_clock) begin
    if (started && rst_n) begin
      cover (!space && pop && !clk);
      cover (head_valid && space && push && pop && !clk);
      cover (!reset_edge && !head_valid && head_data == 4'hA);
    end
  end

endmodule
