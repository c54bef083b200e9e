// Queue with clock-gated storage entries. A push writes the entry under the
// write pointer on its own gated clock, so the entries need no input select,
// and the head is read by an AND-OR over the entries with a one-hot read
// pointer. The head reads zero while the queue is empty, so a caller can OR a
// bypass into it. A push into an empty queue is at the head in the next cycle.
// The entry under the write pointer loads whenever write is high, which must
// hold in every cycle with a push and may hold without one. A caller whose
// push is decided late passes its early valid as write, so that the clock
// gates' enables do not wait for the decision.
module rop_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count_pushed;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] entry [DEPTH];

  assign head_valid = count != '0;

  // The pop comes late, from the merge or an arbiter.
  assign count_pushed = count + COUNT_BITS'(push);

  // one-hot pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write && write_select[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

  // A write without a push must find the entry under the write pointer free.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || write);
      assert (!write || push || count != COUNT_BITS'(DEPTH));
    end
  end

  // head
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry[i] & {WIDTH{read_select[i] && head_valid}});
    end
  end

endmodule
