// Ordered merge of the four ports' queue heads. It holds the next expected order
// tag and offers the head carrying it, and in the same cycle the head carrying
// the tag after it if that one comes from another port and goes to another
// slice. Both checks run per port in parallel with the tag compares, so the
// offer is a short AND-OR behind the heads' registers. A slice that a STORE
// takes in this cycle, or every slice while a SWEEP is ready, is blocked, and an
// offer to it, and any second offer behind it, stays at its queue head. The
// block reaches only the pops and the expected tag, so the offers do not wait
// for the STORE arbitration.
module rop_top_merge
  import rop_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PORTS-1:0]     head_valid,
  input  logic [PORTS*96-1:0]  head_data,
  output logic [PORTS-1:0]     head_pop,
  input  logic [SLICES-1:0]    slice_open,
  input  logic                 ordered_open,
  input  logic                 tile_end_open,
  output logic [1:0]           admit_valid,
  output logic [3:0]           admit_port,
  output logic [5:0]           admit_slice,
  output logic [191:0]         admit_data,
  input  logic [SLICES-1:0]    slice_blocked,
  output logic                 tile_end_admit,
  output logic [1:0]           tile_end_port,
  output logic [TAG_BITS-1:0]  tile_end_tag
);

  logic [TAG_BITS-1:0] expected;
  logic [TAG_BITS-1:0] expected_next;
  logic [PORTS-1:0]    match_first;
  logic [PORTS-1:0]    match_second;
  logic [PORTS-1:0]    tile_end;
  logic [PORTS-1:0]    port_open;
  logic [2:0]          port_slice [PORTS];
  logic [PORTS-1:0]    first_ordered;
  logic [PORTS-1:0]    first_tile_end;
  logic [PORTS-1:0]    second_ok;
  logic                admit_first_ordered;
  logic                admit_second;
  logic [PORTS-1:0]    second_offer;
  logic                first_blocked;
  logic                second_blocked;
  logic                first_done;
  logic                second_done;
  logic [95:0]         first_data;
  logic [95:0]         second_data;
  logic [2:0]          first_slice;
  logic [2:0]          second_slice;
  logic [1:0]          first_port;
  logic [1:0]          second_port;

  // per port checks
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [1:0]          x;
    logic                y;
    logic [TAG_BITS-1:0] tag;

    assign x = head_data[p*96 + FD_X +: 2];
    assign y = head_data[p*96 + FD_Y];
    assign tag = head_data[p*96 + FD_TAG +: TAG_BITS];
    assign port_slice[p] = {y, x};
    assign match_first[p] = head_valid[p] && (tag == expected);
    assign match_second[p] = head_valid[p] && (tag == expected_next);
    assign tile_end[p] = head_data[p*96 + FD_OP +: 2] == OP_TILE_END;
    assign port_open[p] = ordered_open && slice_open[port_slice[p]];
    assign first_ordered[p] = match_first[p] && !tile_end[p] && port_open[p];
    assign first_tile_end[p] = match_first[p] && tile_end[p] && tile_end_open;
    assign second_ok[p] = match_second[p] && !tile_end[p] && port_open[p];
  end

  // head selection, at most one port carries each tag
  always_comb begin
    first_data = '0;
    second_data = '0;
    first_port = '0;
    second_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (match_first[p]) begin
        first_data = first_data | head_data[p*96 +: 96];
        first_port = first_port | 2'(p);
      end
      if (match_second[p]) begin
        second_data = second_data | head_data[p*96 +: 96];
        second_port = second_port | 2'(p);
      end
    end
  end

  assign first_slice = {first_data[FD_Y], first_data[FD_X +: 2]};
  assign second_slice = {second_data[FD_Y], second_data[FD_X +: 2]};
  assign admit_first_ordered = |first_ordered;
  assign admit_second = admit_first_ordered && (|second_ok) && (second_slice != first_slice);

  // Pops. A TILE_END goes to no slice and is never blocked. The slice compares come
  // from the heads, so the block, which arrives late, passes only two gates.
  assign first_blocked = slice_blocked[first_slice];
  assign second_blocked = first_blocked || slice_blocked[second_slice];

  for (genvar p = 0; p < PORTS; p++) begin : g_pop
    assign second_offer[p] = second_ok[p] && admit_first_ordered && (port_slice[p] != first_slice);
    assign head_pop[p] = (first_ordered[p] && !first_blocked) || first_tile_end[p]
                         || (second_offer[p] && !first_blocked && !slice_blocked[port_slice[p]]);
  end

  assign first_done = (admit_first_ordered && !first_blocked) || (first_tile_end != '0);
  assign second_done = admit_second && !second_blocked;

  // admissions toward the distributor
  assign admit_valid = {admit_second, admit_first_ordered};
  assign admit_port = {second_port, first_port};
  assign admit_slice = {second_slice, first_slice};
  assign admit_data = {second_data, first_data};

  assign tile_end_admit = |first_tile_end;
  assign tile_end_port = first_port;
  assign tile_end_tag = first_data[FD_TAG +: TAG_BITS];

  // expected tag, modulo 2^16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      expected_next <= 16'd1;
    end else if (second_done) begin
      expected <= expected + 16'd2;
      expected_next <= expected_next + 16'd2;
    end else if (first_done) begin
      expected <= expected_next;
      expected_next <= expected_next + 16'd1;
    end
  end

endmodule
