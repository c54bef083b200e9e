// Top level of the blend and tile-buffer unit. Four shader ports feed ordered
// queues and a STORE path, the merge admits ordered operations in tag order and
// the distributor sends them and the STOREs to eight slices over credited
// request channels. Responses come back through a two-half crossbar to the
// fetch-return ports, and sweep samples through the resolve to the writeback.
module rop
  import rop_pkg::*;
(
  input  logic         clk,
  // The raw reset also feeds the divider's synchronizer and masks the port handshakes.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         axi_aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  output logic         reg_clk,

  input  logic         sc0_frag_valid,
  output logic         sc0_frag_ready,
  input  logic [95:0]  sc0_frag_data,
  output logic         sc0_fetch_valid,
  input  logic         sc0_fetch_ready,
  output logic [79:0]  sc0_fetch_data,

  input  logic         sc1_frag_valid,
  output logic         sc1_frag_ready,
  input  logic [95:0]  sc1_frag_data,
  output logic         sc1_fetch_valid,
  input  logic         sc1_fetch_ready,
  output logic [79:0]  sc1_fetch_data,

  input  logic         sc2_frag_valid,
  output logic         sc2_frag_ready,
  input  logic [95:0]  sc2_frag_data,
  output logic         sc2_fetch_valid,
  input  logic         sc2_fetch_ready,
  output logic [79:0]  sc2_fetch_data,

  input  logic         sc3_frag_valid,
  output logic         sc3_frag_ready,
  input  logic [95:0]  sc3_frag_data,
  output logic         sc3_fetch_valid,
  input  logic         sc3_fetch_ready,
  output logic [79:0]  sc3_fetch_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [127:0] wb_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  localparam int STATE_BITS = 2 + 15 + 4 + 64 + 64 + 2;
  localparam int REQUEST_BITS = 2 + 2 + 7 + 4 + 16 + 64;
  localparam int RESPONSE_BITS = 2 + 16 + 64 + 1 + 64;

  // clocks and resets
  logic divider_run;
  logic clk_divided;
  logic clk_reg;
  logic core_rst_n;
  logic reg_rst_n;
  logic reg_flop_rst_n;

  rop_sync u_divider_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(rst_n),
    .data_out(divider_run)
  );

  rop_clock_div u_clock_div (
    .clk(clk),
    .run(divider_run),
    .clk_divided(clk_divided)
  );

  rop_clock_mux u_clock_mux (
    .clk(clk),
    .clk_divided(clk_divided),
    .test_mode(test_mode),
    .clk_out(clk_reg)
  );

  assign reg_clk = clk_reg;

  rop_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n_sync(core_rst_n)
  );

  rop_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_n_async(axi_aresetn),
    .rst_n_sync(reg_rst_n)
  );

  // The register block's flops take the register reset through two more
  // flops on clk_reg, so that its assertion, which is asynchronous at
  // reg_rst_n, reaches every shadow bit on one edge.
  rop_sync u_reg_flop_reset (
    .clk(clk_reg),
    .rst_n(1'b1),
    .data_in(reg_rst_n),
    .data_out(reg_flop_rst_n)
  );

  // register block
  logic        drop_seen;
  logic        sweep_busy;
  logic [1:0]  shadow_format;
  logic [3:0]  shadow_write_mask;
  logic [14:0] shadow_blend;
  logic [63:0] shadow_const;
  logic [63:0] shadow_clear;

  rop_reg_block u_reg_block (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .flop_rst_n(reg_flop_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .drop_seen(drop_seen),
    .sweep_busy(sweep_busy),
    .shadow_format(shadow_format),
    .shadow_write_mask(shadow_write_mask),
    .shadow_blend(shadow_blend),
    .shadow_const(shadow_const),
    .shadow_clear(shadow_clear)
  );

  // port inputs
  logic [PORTS-1:0]    frag_valid;
  logic [PORTS-1:0]    frag_ready;
  logic [PORTS*96-1:0] frag_data;
  logic [PORTS-1:0]    ordered_valid;
  logic [PORTS*96-1:0] ordered_data;
  logic [PORTS-1:0]    ordered_pop;
  logic [PORTS-1:0]    store_valid;
  logic [PORTS*94-1:0] store_data;
  logic [PORTS-1:0]    store_grant;
  logic                ports_enabled;

  assign frag_valid = {sc3_frag_valid, sc2_frag_valid, sc1_frag_valid, sc0_frag_valid};
  assign frag_data = {sc3_frag_data, sc2_frag_data, sc1_frag_data, sc0_frag_data};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rop_top_port_input u_input (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(ports_enabled),
      .frag_valid(frag_valid[p]),
      .frag_ready(frag_ready[p]),
      .frag_data(frag_data[p*96 +: 96]),
      .ordered_valid(ordered_valid[p]),
      .ordered_data(ordered_data[p*96 +: 96]),
      .ordered_pop(ordered_pop[p]),
      .store_valid(store_valid[p]),
      .store_data(store_data[p*94 +: 94]),
      .store_grant(store_grant[p])
    );
  end

  // The ready flops have a synchronous reset and fall only on the first edge after
  // rst_n falls, so the raw rst_n masks them until then.
  assign sc0_frag_ready = frag_ready[0] && rst_n;
  assign sc1_frag_ready = frag_ready[1] && rst_n;
  assign sc2_frag_ready = frag_ready[2] && rst_n;
  assign sc3_frag_ready = frag_ready[3] && rst_n;

  // merge, tile control and distributor
  logic [SLICES-1:0]     slice_open;
  logic                  ordered_open;
  logic                  tile_end_open;
  logic [1:0]            admit_valid;
  logic [3:0]            admit_port;
  logic [5:0]            admit_slice;
  logic [191:0]          admit_data;
  logic [1:0]            admit_taken;
  logic                  tile_end_admit;
  logic [1:0]            tile_end_port;
  logic [TAG_BITS-1:0]   tile_end_tag;
  logic                  sweep_request;
  logic                  sweep_due;
  logic [SLICES-1:0]     slice_blocked;
  logic [PIXEL_BITS-1:0] sweep_index;
  logic                  sweep_resolve;
  logic                  sweep_issue;
  logic [SLICES-1:0]     received_request_credit;
  logic [SLICES*2-1:0]   received_entry_credit;
  logic [SLICES-1:0]     received_idle;
  logic [SLICES-1:0]     received_store_drop;
  logic [SLICES-1:0]     requests_returned;
  logic [SLICES-1:0]     entries_returned;
  logic                  resolve_pair;
  logic                  resolve_empty;
  logic [PORTS-1:0]      answer_valid;
  logic [TAG_BITS-1:0]   answer_tag;
  logic [PORTS-1:0]      answer_taken;
  logic [1:0]            state_format;
  logic [3:0]            state_write_mask;
  logic [14:0]           state_blend;
  logic [63:0]           state_const;
  logic [63:0]           state_clear;
  logic [1:0]            sweep_format;
  logic [SLICES-1:0]     req_valid;
  logic [SLICES*2-1:0]   req_op;
  logic [SLICES*2-1:0]   req_port;
  logic [SLICES*7-1:0]   req_pixel;
  logic [SLICES*4-1:0]   req_mask;
  logic [SLICES*16-1:0]  req_tag;
  logic [SLICES*64-1:0]  req_color;

  rop_top_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(ordered_valid),
    .head_data(ordered_data),
    .head_pop(ordered_pop),
    .slice_open(slice_open),
    .ordered_open(ordered_open),
    .tile_end_open(tile_end_open),
    .admit_valid(admit_valid),
    .admit_port(admit_port),
    .admit_slice(admit_slice),
    .admit_data(admit_data),
    .slice_blocked(slice_blocked),
    .tile_end_admit(tile_end_admit),
    .tile_end_port(tile_end_port),
    .tile_end_tag(tile_end_tag)
  );

  rop_top_tile_control u_tile_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .tile_end_admit(tile_end_admit),
    .tile_end_port(tile_end_port),
    .tile_end_tag(tile_end_tag),
    .entries_returned(entries_returned),
    .requests_returned(requests_returned),
    .slice_idle(received_idle),
    .sweep_request(sweep_request),
    .sweep_due(sweep_due),
    .sweep_index(sweep_index),
    .sweep_resolve(sweep_resolve),
    .sweep_issue(sweep_issue),
    .ordered_open(ordered_open),
    .tile_end_open(tile_end_open),
    .resolve_pair(resolve_pair),
    .resolve_empty(resolve_empty),
    .answer_valid(answer_valid),
    .answer_tag(answer_tag),
    .answer_taken(answer_taken),
    .shadow_format(shadow_format),
    .shadow_write_mask(shadow_write_mask),
    .shadow_blend(shadow_blend),
    .shadow_const(shadow_const),
    .shadow_clear(shadow_clear),
    .state_format(state_format),
    .state_write_mask(state_write_mask),
    .state_blend(state_blend),
    .state_const(state_const),
    .state_clear(state_clear),
    .sweep_format(sweep_format),
    .ready(ports_enabled),
    .sweep_busy(sweep_busy)
  );

  rop_top_distributor u_distributor (
    .clk(clk),
    .rst_n(core_rst_n),
    .store_valid(store_valid),
    .store_data(store_data),
    .store_grant(store_grant),
    .slice_open(slice_open),
    .slice_blocked(slice_blocked),
    .admit_valid(admit_valid),
    .admit_port(admit_port),
    .admit_slice(admit_slice),
    .admit_data(admit_data),
    .admit_taken(admit_taken),
    .sweep_request(sweep_request),
    .sweep_due(sweep_due),
    .sweep_index(sweep_index),
    .sweep_resolve(sweep_resolve),
    .sweep_issue(sweep_issue),
    .request_credit(received_request_credit),
    .entry_credit(received_entry_credit),
    .requests_returned(requests_returned),
    .entries_returned(entries_returned),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_port(req_port),
    .req_pixel(req_pixel),
    .req_mask(req_mask),
    .req_tag(req_tag),
    .req_color(req_color)
  );

  // The merge decides its pops per port from slice_blocked, and the distributor its
  // sends from the same flags, so the two must agree.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert ($countones(ordered_pop) == $countones({tile_end_admit, admit_taken}));
    end
  end

  rop_top_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .store_drop(received_store_drop),
    .register_active(reg_flop_rst_n),
    .drop_seen(drop_seen)
  );

  // slices and their channels
  logic [SLICES-1:0]    rsp_credit;
  logic [SLICES-1:0]    rsv_credit;
  logic [SLICES-1:0]    received_rsp_valid;
  logic [SLICES*2-1:0]  received_rsp_port;
  logic [SLICES*16-1:0] received_rsp_tag;
  logic [SLICES*64-1:0] received_rsp_color;
  logic [SLICES-1:0]    received_rsp_first;
  logic [SLICES-1:0]    received_rsv_valid;
  logic [SLICES*64-1:0] received_rsv_data;
  logic [SLICES*4-1:0]  slice_scan_out;

  // Tile state toward the slices. It changes only at a TILE_END release, and
  // every pair of neighbouring slices takes it through a stage of its own. The
  // top row gets it one cycle ahead of its requests, which pass a repeater, and
  // the bottom row together with them. The slice registers the state once more,
  // so either is in time for the first SWEEP.
  logic [STATE_BITS-1:0]          tile_state;
  logic [STATE_BITS*SLICES/2-1:0] pair_state;

  assign tile_state = {sweep_format, state_clear, state_const, state_write_mask, state_blend, state_format};

  for (genvar p = 0; p < SLICES / 2; p++) begin : g_pair
    rop_top_state_stage #(
      .WIDTH(STATE_BITS)
    ) u_state_stage (
      .clk(clk),
      .state_in(tile_state),
      .state_out(pair_state[p*STATE_BITS +: STATE_BITS])
    );
  end

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic                     slice_rst_n;
    logic [2:0]               forward_control;
    logic [REQUEST_BITS-1:0]  forward_data;
    logic [STATE_BITS-1:0]    slice_state;
    logic                     in_req_valid;
    logic                     in_rsp_credit;
    logic                     in_rsv_credit;
    logic [1:0]               in_req_op;
    logic [1:0]               in_req_port;
    logic [6:0]               in_req_pixel;
    logic [3:0]               in_req_mask;
    logic [15:0]              in_req_tag;
    logic [63:0]              in_req_color;
    logic [1:0]               in_state_format;
    logic [14:0]              in_state_blend;
    logic [3:0]               in_state_write_mask;
    logic [63:0]              in_state_const;
    logic [63:0]              in_state_clear;
    logic [1:0]               in_sweep_format;
    logic                     out_req_credit;
    logic [1:0]               out_entry_credit;
    logic                     out_idle;
    logic                     out_store_drop;
    logic                     out_rsp_valid;
    logic [1:0]               out_rsp_port;
    logic [15:0]              out_rsp_tag;
    logic [63:0]              out_rsp_color;
    logic                     out_rsp_first;
    logic                     out_rsv_valid;
    logic [63:0]              out_rsv_data;
    logic [2:0]               request_control;
    logic [REQUEST_BITS-1:0]  request_data;
    logic [6:0]               response_control;
    logic [RESPONSE_BITS-1:0] response_data;
    logic [6:0]               backward_control;
    logic [RESPONSE_BITS-1:0] backward_data;

    rop_top_reset_stage u_reset_stage (
      .clk(clk),
      .rst_n(core_rst_n),
      .slice_rst_n(slice_rst_n)
    );

    assign request_control = {rsv_credit[i], rsp_credit[i], req_valid[i]};
    assign request_data = {req_color[i*64 +: 64], req_tag[i*16 +: 16], req_mask[i*4 +: 4], req_pixel[i*7 +: 7],
                           req_port[i*2 +: 2], req_op[i*2 +: 2]};
    assign response_control = {out_store_drop, out_idle, out_entry_credit, out_req_credit, out_rsv_valid,
                               out_rsp_valid};
    assign response_data = {out_rsv_data, out_rsp_first, out_rsp_color, out_rsp_tag, out_rsp_port};

    if (i < SLICES / 2) begin : g_bottom_row
      // Requests go straight from the band. Responses are registered at the
      // band's edge, because the resolve buffer's clock-gate enables and the
      // response arbiters sit in the middle of the band, up to 300 um away.
      assign forward_control = request_control;
      assign forward_data = request_data;

      rop_top_channel_stage #(
        .CONTROL_WIDTH(7),
        .DATA_WIDTH(RESPONSE_BITS)
      ) u_response_receiver (
        .clk(clk),
        .rst_n(core_rst_n),
        .control_in(response_control),
        .data_in(response_data),
        .control_out(backward_control),
        .data_out(backward_data)
      );
    end else begin : g_top_row
      // request and response channels, repeaters halfway
      rop_top_channel_stage #(
        .CONTROL_WIDTH(3),
        .DATA_WIDTH(REQUEST_BITS)
      ) u_request_repeater (
        .clk(clk),
        .rst_n(core_rst_n),
        .control_in(request_control),
        .data_in(request_data),
        .control_out(forward_control),
        .data_out(forward_data)
      );

      rop_top_channel_stage #(
        .CONTROL_WIDTH(7),
        .DATA_WIDTH(RESPONSE_BITS)
      ) u_response_repeater (
        .clk(clk),
        .rst_n(core_rst_n),
        .control_in(response_control),
        .data_in(response_data),
        .control_out(backward_control),
        .data_out(backward_data)
      );

    end

    assign slice_state = pair_state[(i/2)*STATE_BITS +: STATE_BITS];

    assign {in_rsv_credit, in_rsp_credit, in_req_valid} = forward_control;
    assign {in_req_color, in_req_tag, in_req_mask, in_req_pixel, in_req_port, in_req_op} = forward_data;
    assign {in_sweep_format, in_state_clear, in_state_const, in_state_write_mask, in_state_blend,
            in_state_format} = slice_state;

    rop_slice u_slice (
      .clk(clk),
      .rst_n(slice_rst_n),
      .scan_en(scan_en),
      .scan_in(scan_in[i*4 +: 4]),
      .scan_out(slice_scan_out[i*4 +: 4]),
      .req_valid(in_req_valid),
      .req_op(in_req_op),
      .req_port(in_req_port),
      .req_pixel(in_req_pixel),
      .req_mask(in_req_mask),
      .req_tag(in_req_tag),
      .req_color(in_req_color),
      .req_credit(out_req_credit),
      .entry_credit(out_entry_credit),
      .idle(out_idle),
      .store_drop(out_store_drop),
      .rsp_valid(out_rsp_valid),
      .rsp_port(out_rsp_port),
      .rsp_tag(out_rsp_tag),
      .rsp_color(out_rsp_color),
      .rsp_first(out_rsp_first),
      .rsp_credit(in_rsp_credit),
      .rsv_valid(out_rsv_valid),
      .rsv_data(out_rsv_data),
      .rsv_credit(in_rsv_credit),
      .state_format(in_state_format),
      .state_blend(in_state_blend),
      .state_write_mask(in_state_write_mask),
      .state_const(in_state_const),
      .state_clear(in_state_clear),
      .sweep_format(in_sweep_format)
    );

    assign received_rsp_valid[i] = backward_control[0];
    assign received_rsv_valid[i] = backward_control[1];
    assign {received_rsv_data[i*64 +: 64], received_rsp_first[i], received_rsp_color[i*64 +: 64],
            received_rsp_tag[i*16 +: 16], received_rsp_port[i*2 +: 2]} = backward_data;

    // credit and status receivers
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        received_request_credit[i] <= 1'b0;
        received_entry_credit[i*2 +: 2] <= '0;
        received_idle[i] <= 1'b0;
        received_store_drop[i] <= 1'b0;
      end else begin
        received_request_credit[i] <= backward_control[2];
        received_entry_credit[i*2 +: 2] <= backward_control[4:3];
        received_idle[i] <= backward_control[5];
        received_store_drop[i] <= backward_control[6];
      end
    end
  end

  // response crossbar in a west and an east half
  // The west half takes slices 0, 1, 4 and 5 and the east half slices 2, 3, 6
  // and 7, so that only each port's bus from the far half crosses the midline.
  logic [PORTS-1:0]    half_valid [2];
  logic [PORTS-1:0]    half_first [2];
  logic [PORTS*80-1:0] half_data [2];
  logic [PORTS-1:0]    half_pop [2];
  logic [PORTS-1:0]    fetch_valid;
  logic [PORTS-1:0]    fetch_ready;
  logic [PORTS*80-1:0] fetch_data;

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int BOTTOM = 2 * h;
    localparam int TOP = 4 + 2 * h;
    logic [3:0] half_credit;

    rop_top_response_half u_half (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .rsp_valid({received_rsp_valid[TOP +: 2], received_rsp_valid[BOTTOM +: 2]}),
      .rsp_port({received_rsp_port[TOP*2 +: 4], received_rsp_port[BOTTOM*2 +: 4]}),
      .rsp_tag({received_rsp_tag[TOP*16 +: 32], received_rsp_tag[BOTTOM*16 +: 32]}),
      .rsp_color({received_rsp_color[TOP*64 +: 128], received_rsp_color[BOTTOM*64 +: 128]}),
      .rsp_first({received_rsp_first[TOP +: 2], received_rsp_first[BOTTOM +: 2]}),
      .rsp_credit(half_credit),
      .out_valid(half_valid[h]),
      .out_first(half_first[h]),
      .out_data(half_data[h]),
      .out_pop(half_pop[h])
    );

    assign rsp_credit[BOTTOM +: 2] = half_credit[1:0];
    assign rsp_credit[TOP +: 2] = half_credit[3:2];
  end

  assign fetch_ready = {sc3_fetch_ready, sc2_fetch_ready, sc1_fetch_ready, sc0_fetch_ready};

  for (genvar p = 0; p < PORTS; p++) begin : g_fetch
    logic [1:0] pop;

    rop_top_response_port u_output (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .half_valid({half_valid[1][p], half_valid[0][p]}),
      .half_first({half_first[1][p], half_first[0][p]}),
      .half_data({half_data[1][p*80 +: 80], half_data[0][p*80 +: 80]}),
      .half_pop(pop),
      .answer_valid(answer_valid[p]),
      .answer_tag(answer_tag),
      .answer_taken(answer_taken[p]),
      .fetch_valid(fetch_valid[p]),
      .fetch_ready(fetch_ready[p]),
      .fetch_data(fetch_data[p*80 +: 80])
    );

    assign half_pop[0][p] = pop[0];
    assign half_pop[1][p] = pop[1];
  end

  // Like the readies, the valids are masked by the raw rst_n until their flops reset.
  assign sc0_fetch_valid = fetch_valid[0] && rst_n;
  assign sc1_fetch_valid = fetch_valid[1] && rst_n;
  assign sc2_fetch_valid = fetch_valid[2] && rst_n;
  assign sc3_fetch_valid = fetch_valid[3] && rst_n;
  assign sc0_fetch_data = fetch_data[79:0];
  assign sc1_fetch_data = fetch_data[159:80];
  assign sc2_fetch_data = fetch_data[239:160];
  assign sc3_fetch_data = fetch_data[319:240];

  // resolve and writeback
  logic wb_valid_registered;

  rop_top_resolve u_resolve (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rsv_valid(received_rsv_valid),
    .rsv_data(received_rsv_data),
    .rsv_credit(rsv_credit),
    .sweep_format(sweep_format),
    .pair_issue(resolve_pair),
    .empty(resolve_empty),
    .wb_valid(wb_valid_registered),
    .wb_ready(wb_ready),
    .wb_data(wb_data)
  );

  assign wb_valid = wb_valid_registered && rst_n;

  // Scan: the slices' chains run on bits 0 to 31, four a slice. The top's
  // own four chains, on bits 32 to 35, are stitched in the layout flow.
  logic scan_unused;

  assign scan_unused = ^scan_in[35:32];
  assign scan_out[31:0] = slice_scan_out;
  assign scan_out[35:32] = '0;

endmodule
