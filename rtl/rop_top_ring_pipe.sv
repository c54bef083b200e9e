// Two-entry output register built as a ring of two entries. Its ports behave
// exactly as rop_top_pipe's: it accepts a push whenever at most one entry is
// valid, which depends on its own flops only. Pushes and pops move only the
// valid flags and the read pointer, and head_data is the entry that the read
// pointer selects, so a mux stands between the entries and head_data.
module rop_top_ring_pipe #(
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
  logic             read;
  logic [1:0]       free;
  logic [WIDTH-1:0] entry_data [2];

  assign space = !tail_valid;

  // occupancy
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

  // read pointer
  // A pop while the register is empty turns the pointer too, which is harmless
  // because both entries are free then and load the same push_data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read <= 1'b0;
    end else if (pop) begin
      read <= !read;
    end
  end

  // entries
  // A free entry loads push_data on every edge, whether or not a push comes, so
  // its clock gate's enable comes from the valid flags and the read pointer and
  // never from push or pop. The arbiters decide those late, and an enable that
  // took pop missed setup by 290 ps in top-route-3.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign free[i] = (read == 1'(i)) ? !head_valid : !tail_valid;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .enable(free[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry_data[i] = value;
  end

  // head
  assign head_data = read ? entry_data[1] : entry_data[0];

endmodule
