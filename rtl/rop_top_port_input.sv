// Input side of one shader port. Every accepted operation sits one cycle in the
// input register and then moves on: an ordered operation into the eight-entry
// ordered queue, a STORE to the distributor or, if it is not granted at once,
// into a two-entry STORE queue. The ready flop counts the STOREs ahead, so the
// input register never holds and an ordered operation never stops the input.
module rop_top_port_input
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [95:0] frag_data,
  output logic        ordered_valid,
  output logic [95:0] ordered_data,
  input  logic        ordered_pop,
  output logic        store_valid,
  output logic [93:0] store_data,
  input  logic        store_grant
);

  logic        input_valid;
  logic [95:0] input_data;
  logic        input_store;
  logic        accept;
  logic        accept_store;
  logic        ordered_push;
  logic [3:0]  ordered_count;
  logic        queue_valid;
  logic [93:0] queue_data;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  stores_next;

  // input register
  assign accept = frag_valid && frag_ready;
  assign accept_store = accept && (frag_data[FD_OP +: 2] == OP_STORE);
  assign input_store = input_data[FD_OP +: 2] == OP_STORE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= frag_data;
  end

  // ordered queue
  assign ordered_push = input_valid && !input_store;

  rop_top_fifo #(
    .WIDTH(96),
    .DEPTH(PORT_FIFO_DEPTH)
  ) u_ordered_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(ordered_push),
    .push(ordered_push),
    .push_data(input_data),
    .pop(ordered_pop),
    .head_valid(ordered_valid),
    .head_data(ordered_data),
    .count(ordered_count)
  );

  // A shader cluster holds at most eight ordered operations, so this queue cannot overflow.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ordered_push || ordered_pop || (ordered_count != 4'(PORT_FIFO_DEPTH)));
    end
  end

  // STORE path, the input register bypasses an empty queue
  assign store_valid = queue_valid || (input_valid && input_store);
  assign store_data = queue_valid ? queue_data : input_data[93:0];
  assign queue_pop = queue_valid && store_grant;
  assign queue_push = input_valid && input_store && (queue_valid || !store_grant);

  rop_top_fifo #(
    .WIDTH(94),
    .DEPTH(2)
  ) u_store_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(input_valid && input_store),
    .push(queue_push),
    .push_data(input_data[93:0]),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .count(queue_count)
  );

  // ready for the next cycle
  assign stores_next = 3'(queue_count) + 3'(queue_push) - 3'(queue_pop) + 3'(accept_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frag_ready <= 1'b0;
    end else begin
      frag_ready <= enable && (stores_next <= 3'd1);
    end
  end

endmodule
