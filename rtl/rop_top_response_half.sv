// One half of the response crossbar, serving four slices. Each slice's beats
// land in a receive queue of RSP_DEPTH entries, and a beat that finds its queue
// empty is offered to the arbiters in the cycle it arrives, so the queue and the
// crossbar register take one cycle together. Per port an arbiter takes first
// beats ahead of the rest, round robin within each class, into a two-entry
// output register. Every beat that leaves returns one response credit.
module rop_top_response_half
  import rop_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        rsp_valid,
  input  logic [7:0]        rsp_port,
  input  logic [63:0]       rsp_tag,
  input  logic [255:0]      rsp_color,
  input  logic [3:0]        rsp_first,
  output logic [3:0]        rsp_credit,
  output logic [PORTS-1:0]  out_valid,
  output logic [PORTS-1:0]  out_first,
  output logic [PORTS*80-1:0] out_data,
  input  logic [PORTS-1:0]  out_pop
);

  localparam int WIDTH = 83;

  logic [3:0]       head_valid;
  logic [WIDTH-1:0] head_data [4];
  logic [3:0]       head_pop;
  logic [3:0]       offer_valid;
  logic [WIDTH-1:0] offer_data [4];
  logic [3:0]       taken;
  logic [3:0]       grant [PORTS];

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant_onehot;
    grant_onehot = '0;
    for (int k = 1; k <= 4; k++) begin
      if (grant_onehot == '0 && request[2'(last + 2'(k))]) begin
        grant_onehot[2'(last + 2'(k))] = 1'b1;
      end
    end
    return grant_onehot;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (onehot[k]) begin
        index = index | 2'(k);
      end
    end
    return index;
  endfunction

  // receive queues, one per slice
  for (genvar s = 0; s < 4; s++) begin : g_receive
    logic [$clog2(RSP_DEPTH+1)-1:0] count_unused;
    logic [WIDTH-1:0] incoming;
    logic             push;

    assign incoming = {rsp_first[s], rsp_port[s*2 +: 2], rsp_tag[s*16 +: 16], rsp_color[s*64 +: 64]};
    assign offer_valid[s] = head_valid[s] || rsp_valid[s];
    assign offer_data[s] = head_data[s] | (incoming & {WIDTH{!head_valid[s]}});
    assign head_pop[s] = taken[s] && head_valid[s];
    assign push = rsp_valid[s] && (head_valid[s] || !taken[s]);

    rop_top_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(RSP_DEPTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(rsp_valid[s]),
      .push(push),
      .push_data(incoming),
      .pop(head_pop[s]),
      .head_valid(head_valid[s]),
      .head_data(head_data[s]),
      .count(count_unused)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_credit[s] <= 1'b0;
      end else begin
        rsp_credit[s] <= taken[s];
      end
    end
  end

  // per port arbiter and output register
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [3:0]  request;
    logic [3:0]  first;
    logic [3:0]  eligible;
    logic [1:0]  last;
    logic        space;
    logic        take;
    logic        push_first;
    logic [79:0] push_data;

    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[s] = offer_valid[s] && (offer_data[s][81:80] == 2'(p));
      assign first[s] = request[s] && offer_data[s][82];
    end

    assign eligible = (first != '0) ? first : request;
    assign grant[p] = space ? round_robin(eligible, last) : '0;
    assign take = grant[p] != '0;

    always_comb begin
      push_first = 1'b0;
      push_data = '0;
      for (int s = 0; s < 4; s++) begin
        if (grant[p][s]) begin
          push_first = push_first | offer_data[s][82];
          push_data = push_data | offer_data[s][79:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last <= 2'd3;
      end else if (take) begin
        last <= encode(grant[p]);
      end
    end

    rop_top_ring_pipe #(
      .WIDTH(81)
    ) u_output (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(take),
      .push_data({push_first, push_data}),
      .space(space),
      .pop(out_pop[p]),
      .head_valid(out_valid[p]),
      .head_data({out_first[p], out_data[p*80 +: 80]})
    );
  end

  // each offered beat goes to one port only
  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      taken = taken | grant[p];
    end
  end

endmodule
