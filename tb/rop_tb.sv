// Self-checking top-level testbench of rop
module rop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rop_tb_pkg::*;

  // A loop is counted from the STORE's cycle to the first beat's, one less than the cycles that it spans.
  localparam int LOOP_BOUND = 14;
  localparam int LOOP_SETTLE = 6;
  localparam int WATCHDOG_CYCLES = 6000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CLEAR_SWEEP_CYCLES = 128;
  localparam int SWEEP_INDICES = 128;
  localparam int SWEEP_SPACING = 4;
  localparam int RESET_SYNC_EDGES = 2;
  // Edges from the first one with rst_n high to the first at which a fragment may be taken. The core logic leaves
  // its reset two edges later, the clear-only sweep's SWEEPs 0 to 127 go at most one every four cycles, and the
  // transfer comes at the earliest one edge after SWEEP 127. Every other pipeline stage is left out.
  localparam int CLEAR_SWEEP_MIN_CYCLES = RESET_SYNC_EDGES + SWEEP_SPACING * (SWEEP_INDICES - 1) + 1;
  localparam int SWEEP_FILL_CYCLES = 60;
  localparam int CREDITS = 8;
  localparam int FETCH_CREDITS = 4;
  localparam int FETCH_HOLD_CYCLES = 16;

  localparam logic [1:0] OP_BLEND = 2'd0;
  localparam logic [1:0] OP_FETCH = 2'd1;
  localparam logic [1:0] OP_STORE = 2'd2;
  localparam logic [1:0] OP_TILE_END = 2'd3;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_BLEND = 8'h04;
  localparam logic [7:0] ADDR_CONST_RG = 8'h08;
  localparam logic [7:0] ADDR_CONST_BA = 8'h0c;
  localparam logic [7:0] ADDR_CLEAR_RG = 8'h10;
  localparam logic [7:0] ADDR_CLEAR_BA = 8'h14;
  localparam logic [7:0] ADDR_STATUS = 8'h18;

  // run options
  string test_name = "";
  int seed = 1;
  real period_ns = 0.909;
  real high_ns = 0.454;
  real low_ns = 0.455;

  // stimulus settings of the run
  int gap_percent = 0;
  int fetch_stall_percent = 0;
  int wb_stall_percent = 0;
  int store_delay_max = 0;
  int axi_stall_percent = 0;
  bit loop_measure = 1'b1;
  int loop_minimum = 0;
  bit rule_off = 1'b0;

  // ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  wire reg_clk;
  logic frag_valid [4] = '{default: 1'b0};
  logic [95:0] frag_data [4] = '{default: '0};
  wire frag_ready [4];
  wire fetch_valid [4];
  logic fetch_ready [4] = '{default: 1'b1};
  wire [79:0] fetch_data [4];
  wire wb_valid;
  logic wb_ready = 1'b1;
  wire [127:0] wb_data;
  logic master_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic master_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic master_bready = 1'b0;
  logic master_arvalid = 1'b0;
  logic [7:0] axi_araddr = '0;
  logic master_rready = 1'b0;
  wire axi_awvalid = master_awvalid & axi_aresetn;
  wire axi_wvalid = master_wvalid & axi_aresetn;
  wire axi_bready = master_bready & axi_aresetn;
  wire axi_arvalid = master_arvalid & axi_aresetn;
  wire axi_rready = master_rready & axi_aresetn;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  rop dut (
    .clk(clk), .rst_n(rst_n), .axi_aresetn(axi_aresetn), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out), .reg_clk(reg_clk),
    .sc0_frag_valid(frag_valid[0]), .sc0_frag_ready(frag_ready[0]), .sc0_frag_data(frag_data[0]),
    .sc0_fetch_valid(fetch_valid[0]), .sc0_fetch_ready(fetch_ready[0]), .sc0_fetch_data(fetch_data[0]),
    .sc1_frag_valid(frag_valid[1]), .sc1_frag_ready(frag_ready[1]), .sc1_frag_data(frag_data[1]),
    .sc1_fetch_valid(fetch_valid[1]), .sc1_fetch_ready(fetch_ready[1]), .sc1_fetch_data(fetch_data[1]),
    .sc2_frag_valid(frag_valid[2]), .sc2_frag_ready(frag_ready[2]), .sc2_frag_data(frag_data[2]),
    .sc2_fetch_valid(fetch_valid[2]), .sc2_fetch_ready(fetch_ready[2]), .sc2_fetch_data(fetch_data[2]),
    .sc3_frag_valid(frag_valid[3]), .sc3_frag_ready(frag_ready[3]), .sc3_frag_data(frag_data[3]),
    .sc3_fetch_valid(fetch_valid[3]), .sc3_fetch_ready(fetch_ready[3]), .sc3_fetch_data(fetch_data[3]),
    .wb_valid(wb_valid), .wb_ready(wb_ready), .wb_data(wb_data),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp));

  // bookkeeping
  longint cycle = 0;
  int errors = 0;
  int max_errors = 10;
  bit judge = 1'b0;
  bit run_complete = 1'b0;
  longint last_progress = 0;
  // The streams are class objects because Verilator 5.046 turned a module variable passed as a function's inout
  // argument into a local of each caller, which restarted the stream at zero on every cycle.
  random_stream engine_random = new(32'h1);
  random_stream master_random = new(32'h2);
  random_stream director_random = new(32'h3);

  function automatic bit engine_chance(input int percent);
    return engine_random.chance(percent);
  endfunction

  function automatic bit master_chance(input int percent);
    return master_random.chance(percent);
  endfunction

  function automatic int director_range(input int low, input int high);
    return director_random.range(low, high);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors) finish_run();
  endfunction

  // figures
  longint first_accept_cycle = -1;
  longint last_wb_cycle = -1;
  longint blend_samples = 0;
  int loop_max = 0;
  int loop_count = 0;
  int loop_skipped = 0;
  int loop_case_bound = LOOP_BOUND;
  bit loop_directed = 1'b0;
  int case_loop_max = 0;
  int case_loop_count = 0;
  bit workload_figure = 1'b0;
  int opening_beats = 0;

  function automatic void finish_run();
    real rate;
    if (workload_figure && first_accept_cycle >= 0 && last_wb_cycle > first_accept_cycle) begin
      rate = real'(blend_samples) / real'(last_wb_cycle - first_accept_cycle + 1);
      $display("blend samples %0d from cycle %0d to cycle %0d", blend_samples, first_accept_cycle, last_wb_cycle);
      $display("FIGURE samples_per_cycle %0.2f", rate);
    end
    if (loop_measure && loop_count > 0) begin
      $display("measured %0d blend loops, %0d not measured because the next FETCH or an operation before it had not reached the unit",
               loop_count, loop_skipped);
      $display("FIGURE blend_loop_max %0d", loop_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && run_complete) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // clock
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // outputs sampled in the middle of each cycle
  logic sample_frag_ready [4] = '{default: 1'b0};
  logic sample_fetch_valid [4] = '{default: 1'b0};
  logic [79:0] sample_fetch_data [4] = '{default: '0};
  logic sample_wb_valid = 1'b0;
  logic [127:0] sample_wb_data = '0;
  logic sample_reg_clk = 1'b0;
  logic sample_awready = 1'b0;
  logic sample_wready = 1'b0;
  logic sample_bvalid = 1'b0;
  logic [1:0] sample_bresp = '0;
  logic sample_arready = 1'b0;
  logic sample_rvalid = 1'b0;
  logic [31:0] sample_rdata = '0;
  logic [1:0] sample_rresp = '0;
  int sample_axi_done = 0;
  int axi_done = 0;

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      sample_frag_ready[p] = frag_ready[p];
      sample_fetch_valid[p] = fetch_valid[p];
      sample_fetch_data[p] = fetch_data[p];
    end
    sample_wb_valid = wb_valid;
    sample_wb_data = wb_data;
    sample_reg_clk = reg_clk;
    sample_awready = axi_awready;
    sample_wready = axi_wready;
    sample_bvalid = axi_bvalid;
    sample_bresp = axi_bresp;
    sample_arready = axi_arready;
    sample_rvalid = axi_rvalid;
    sample_rdata = axi_rdata;
    sample_rresp = axi_rresp;
    sample_axi_done = axi_done;

    // AXI readies that the next rising edge of reg_clk would see during the AXI reset
    if (judge && !axi_aresetn && !reg_clk && (axi_awready || axi_wready || axi_arready))
      fail($sformatf("AXI ready asserted while axi_aresetn is low (awready %0b wready %0b arready %0b)",
                     axi_awready, axi_wready, axi_arready));
  end

  // reg_clk waveform: high phases of one clk period, no runt low phase
  realtime reg_rise_time = -1.0;
  realtime reg_fall_time = -1.0;

  always @(posedge reg_clk) begin
    if (judge && reg_fall_time >= 0.0 && ($realtime - reg_fall_time) < 0.99 * period_ns)
      fail($sformatf("reg_clk low phase of %0.3f ns is shorter than a clk period", $realtime - reg_fall_time));
    reg_rise_time = $realtime;
  end

  always @(negedge reg_clk) begin
    if (judge && reg_rise_time >= 0.0) begin
      if (($realtime - reg_rise_time) < 0.99 * period_ns || ($realtime - reg_rise_time) > 1.01 * period_ns)
        fail($sformatf("reg_clk high phase of %0.3f ns is not one clk period", $realtime - reg_rise_time));
    end
    reg_fall_time = $realtime;
  end

  // ---------------------------------------------------------------------------------------------
  // scenario of the current phase

  // ordered operations in tag order
  logic [1:0] op_kind [$];
  logic [1:0] op_port [$];
  logic [4:0] op_x [$];
  logic [4:0] op_y [$];
  logic [3:0] op_mask [$];
  logic [15:0] op_tag [$];
  logic [63:0] op_color [$];
  int op_beat_first [$];
  int op_beat_count [$];
  int op_tile [$];
  int op_next [$];
  int op_writes_left [$];
  int op_state [$];
  longint op_accept [$];
  longint op_loop_start [$];
  int op_beats_got [$];
  int op_gap [$];
  int op_after_store [$];
  int op_after_delay [$];
  int op_anchor [$];
  int op_anchor_delay [$];
  longint op_answer_cycle [$];
  longint op_done_cycle [$];
  bit op_capture [$];
  logic [63:0] beat_expected [$];

  // STOREs in file order
  int store_attached [$];
  logic [1:0] store_port [$];
  logic [15:0] store_tag [$];
  logic [4:0] store_x [$];
  logic [4:0] store_y [$];
  logic [3:0] store_mask [$];
  logic [63:0] store_color [$];
  int store_target [$];
  int store_next [$];
  int store_state [$];
  longint store_accept [$];
  int store_anchor [$];
  int store_anchor_delay [$];
  int store_answer_delay [$];

  // pairs of operations whose answers must come in this order
  int order_before [$];
  int order_after [$];

  // register writes, each belonging to the next TILE_END
  logic [7:0] write_addr [$];
  logic [31:0] write_data [$];
  logic [3:0] write_strobe [$];
  int write_previous_end [$];
  int write_end [$];
  int write_command [$];
  int write_next = 0;
  bit write_hold = 1'b0;
  int last_tile_end = -1;

  // writeback beats in order
  logic [127:0] wb_expected [$];
  int wb_tile [$];
  int wb_beat [$];
  int wb_position = 0;
  int tile_beat_count [$];
  longint block_cycle [$];
  longint tile_first_beat [$];
  longint tile_last_beat [$];

  // beats of operations whose expected data the bench decides after the fact
  int captured_op [$];
  logic [63:0] captured_color [$];

  // per port streams
  int port_ops [4][$];
  int port_op_position [4] = '{default: 0};
  int port_stores [4][$];
  int port_store_position [4] = '{default: 0};
  int presenting_kind [4] = '{default: 0};
  int presenting_index [4] = '{default: 0};
  int unanswered [4] = '{default: 0};
  int fetch_unanswered [4] = '{default: 0};

  // Ordered operations that count against a cluster's eight: taken and not answered, or a FETCH until
  // FETCH_HOLD_CYCLES after the STORE that retires it
  int outstanding [4] = '{default: 0};
  longint hold_end_cycle [$];
  int hold_end_port [$];
  int store_wait [4] = '{default: -1};
  int port_idle [4] = '{default: 0};
  int tag_op [65536];

  // scenario extras
  int stall_tile = -1;
  int stall_cycles = 0;
  int stall_left = 0;
  bit stall_armed = 1'b0;
  int expect_dropped = -1;
  int stores_unmatched = 0;
  int ops_answered = 0;
  int stores_done = 0;
  int writes_done = 0;
  bit phase_active = 1'b0;
  int fetch_remaining [$];
  int fetch_by_tag [65536];
  int pixel_last [1024];
  int tile_count = 0;

  function automatic void phase_clear();
    op_kind.delete(); op_port.delete(); op_x.delete(); op_y.delete(); op_mask.delete();
    op_tag.delete(); op_color.delete(); op_beat_first.delete(); op_beat_count.delete();
    op_tile.delete(); op_next.delete(); op_writes_left.delete(); op_state.delete();
    op_accept.delete(); op_loop_start.delete(); op_beats_got.delete(); beat_expected.delete();
    op_gap.delete(); op_after_store.delete(); op_after_delay.delete(); store_accept.delete();
    op_anchor.delete(); op_anchor_delay.delete(); op_answer_cycle.delete(); op_done_cycle.delete();
    op_capture.delete(); captured_op.delete(); captured_color.delete();
    store_anchor.delete(); store_anchor_delay.delete(); store_answer_delay.delete();
    order_before.delete(); order_after.delete();
    store_attached.delete(); store_port.delete(); store_tag.delete(); store_x.delete();
    store_y.delete(); store_mask.delete(); store_color.delete(); store_target.delete();
    store_next.delete(); store_state.delete();
    write_addr.delete(); write_data.delete(); write_strobe.delete(); write_previous_end.delete();
    write_end.delete(); write_command.delete();
    write_next = 0;
    last_tile_end = -1;
    wb_expected.delete(); wb_tile.delete(); wb_beat.delete();
    wb_position = 0;
    tile_beat_count.delete();
    block_cycle.delete();
    tile_first_beat.delete();
    tile_last_beat.delete();
    fetch_remaining.delete();
    for (int p = 0; p < 4; p++) begin
      port_ops[p].delete();
      port_stores[p].delete();
      port_op_position[p] = 0;
      port_store_position[p] = 0;
      presenting_kind[p] = 0;
      presenting_index[p] = 0;
      unanswered[p] = 0;
      fetch_unanswered[p] = 0;
      store_wait[p] = -1;
      port_idle[p] = 0;

      // only FETCHes of earlier phases that wait out their hold still count
      outstanding[p] = 0;
      foreach (hold_end_port[k]) if (hold_end_port[k] == p) outstanding[p]++;
    end
    for (int t = 0; t < 65536; t++) begin
      tag_op[t] = -1;
      fetch_by_tag[t] = -1;
    end
    for (int i = 0; i < 1024; i++) pixel_last[i] = -1;
    stall_tile = -1;
    stall_armed = 1'b0;
    stall_left = 0;
    expect_dropped = -1;
    stores_unmatched = 0;
    ops_answered = 0;
    stores_done = 0;
    writes_done = 0;
    tile_count = 0;
    opening_beats = 0;
    phase_active = 1'b0;
  endfunction

  function automatic int pixel_index(input logic [4:0] x, input logic [4:0] y);
    return {y[4:1], x[4:2]};
  endfunction

  // record builders for the file reader and for the bench's own cases
  function automatic int add_op(input logic [1:0] port, input logic [15:0] tag, input logic [1:0] kind,
                                input logic [4:0] x, input logic [4:0] y, input logic [3:0] mask,
                                input logic [63:0] color);
    int index;
    int pixel;
    index = op_kind.size();
    op_kind.push_back(kind);
    op_port.push_back(port);
    op_x.push_back(x);
    op_y.push_back(y);
    op_mask.push_back(mask);
    op_tag.push_back(tag);
    op_color.push_back(color);
    op_beat_first.push_back(beat_expected.size());
    op_beat_count.push_back(kind == OP_FETCH ? 0 : 1);
    op_tile.push_back(tile_count);
    op_next.push_back(-1);
    op_writes_left.push_back(0);
    op_state.push_back(0);
    op_accept.push_back(-1);
    op_loop_start.push_back(-1);
    op_beats_got.push_back(0);
    op_gap.push_back(0);
    op_after_store.push_back(-1);
    op_after_delay.push_back(0);
    op_anchor.push_back(-1);
    op_anchor_delay.push_back(0);
    op_answer_cycle.push_back(-1);
    op_done_cycle.push_back(-1);
    op_capture.push_back(1'b0);
    fetch_remaining.push_back(int'(mask));
    port_ops[port].push_back(index);
    if (kind == OP_BLEND) blend_samples += $countones(mask);
    if (kind == OP_TILE_END) begin
      for (int w = 0; w < write_end.size(); w++) begin
        if (write_end[w] < 0 && write_previous_end[w] == last_tile_end) begin
          write_end[w] = index;
          op_writes_left[index]++;
        end
      end
      last_tile_end = index;
      tile_count++;
      for (int i = 0; i < 1024; i++) pixel_last[i] = -1;
    end else begin
      pixel = int'(y) * 32 + int'(x);
      if (pixel_last[pixel] >= 0) op_next[pixel_last[pixel]] = index;
      pixel_last[pixel] = index;
    end
    if (kind == OP_FETCH) fetch_by_tag[tag] = index;
    return index;
  endfunction

  function automatic void add_beat(input logic [63:0] color);
    int index;
    index = op_kind.size() - 1;
    beat_expected.push_back(color);
    op_beat_count[index]++;
  endfunction

  // returns 1 when the STORE retires its FETCH
  function automatic bit add_store(input int attached, input logic [1:0] port, input logic [15:0] tag,
                                   input logic [4:0] x, input logic [4:0] y, input logic [3:0] mask,
                                   input logic [63:0] color);
    int index;
    int target;
    bit retires;
    index = store_port.size();
    target = fetch_by_tag[tag];
    retires = 1'b0;
    store_attached.push_back(attached);
    store_port.push_back(port);
    store_tag.push_back(tag);
    store_x.push_back(x);
    store_y.push_back(y);
    store_mask.push_back(mask);
    store_color.push_back(color);
    store_target.push_back(-1);
    store_next.push_back(-1);
    store_state.push_back(0);
    store_accept.push_back(-1);
    store_anchor.push_back(-1);
    store_anchor_delay.push_back(0);
    store_answer_delay.push_back(-1);
    port_stores[port].push_back(index);
    if (target >= 0 && op_x[target] == x && op_y[target] == y && fetch_remaining[target] >= 0) begin
      fetch_remaining[target] = fetch_remaining[target] & ~int'(mask);
      if (fetch_remaining[target] == 0 || mask == 0) begin
        fetch_remaining[target] = -1;
        store_target[index] = target;
        retires = 1'b1;
        if (op_next[target] >= 0) begin
          if (op_kind[op_next[target]] == OP_FETCH) store_next[index] = op_next[target];
        end
      end
    end else begin
      stores_unmatched++;
    end
    return retires;
  endfunction

  // a write belongs to the next TILE_END and is issued after the previous one is answered
  function automatic void add_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    write_addr.push_back(addr);
    write_data.push_back(data);
    write_strobe.push_back(strobe);
    write_previous_end.push_back(last_tile_end);
    write_end.push_back(-1);
    write_command.push_back(-1);
  endfunction

  function automatic void add_wb(input int tile, input int beat, input logic [127:0] data);
    wb_expected.push_back(data);
    wb_tile.push_back(tile);
    wb_beat.push_back(beat);
    while (tile_beat_count.size() <= tile) begin
      tile_beat_count.push_back(0);
      for (int q = 0; q < 128; q++) block_cycle.push_back(-1);
    end
    tile_beat_count[tile]++;
  endfunction

  // next op's link must be complete before a STORE's loop partner is known, so links are fixed here
  function automatic void phase_finish_links();
    for (int k = 0; k < op_kind.size(); k++)
      if (op_kind[k] == OP_FETCH && fetch_remaining[k] >= 0)
        fail($sformatf("bench scenario: FETCH tag %h has no STORE that retires it", op_tag[k]));
    for (int s = 0; s < store_target.size(); s++) begin
      if (store_target[s] >= 0 && store_next[s] < 0 && op_next[store_target[s]] >= 0)
        if (op_kind[op_next[store_target[s]]] == OP_FETCH) store_next[s] = op_next[store_target[s]];
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // scenario file reader

  function automatic bit read_scenario(input string name);
    int fd;
    string line;
    string word;
    logic [127:0] field [8];
    int count;
    int last_op;
    bit ignored;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", name));
      return 1'b0;
    end
    last_op = -1;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0) continue;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      case (line[0])
        "O": begin
          count = $sscanf(line, "O %h %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                          field[4], field[5], field[6]);
          if (count != 7) fail($sformatf("unreadable line in %s: %s", name, line));
          last_op = add_op(field[0][1:0], field[1][15:0], field[2][1:0], field[3][4:0], field[4][4:0],
                           field[5][3:0], field[6][63:0]);
          if (op_tag[last_op] != 16'(last_op))
            fail($sformatf("%s: tag %h out of sequence", name, op_tag[last_op]));
        end
        "A": begin
          count = $sscanf(line, "A %h %h %h", field[0], field[1], field[2]);
          if (count != 3 || last_op < 0 || op_tag[last_op] != field[1][15:0] || op_kind[last_op] != OP_FETCH)
            fail($sformatf("unreadable line in %s: %s", name, line));
          add_beat(field[2][63:0]);
        end
        "S": begin
          count = $sscanf(line, "S %h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                          field[4], field[5]);
          if (count != 6 || last_op < 0) fail($sformatf("unreadable line in %s: %s", name, line));
          ignored = add_store(last_op, field[0][1:0], field[1][15:0], field[2][4:0], field[3][4:0],
                              field[4][3:0], field[5][63:0]);
        end
        "L": begin
          count = $sscanf(line, "L %h %h", field[0], field[1]);
          if (count != 2) fail($sformatf("unreadable line in %s: %s", name, line));
          for (int i = 0; i < int'(field[1][15:0]); i++) begin
            logic [15:0] tag;
            tag = field[0][15:0] + 16'(i);
            last_op = add_op(tag[1:0], tag, OP_BLEND, {tag[5:3], tag[1:0]}, {tag[9:6], tag[2]}, 4'h0, 64'h0);
          end
        end
        "W": begin
          count = $sscanf(line, "W %h %h %h", field[0], field[1], field[2]);
          if (count != 3) fail($sformatf("unreadable line in %s: %s", name, line));
          add_write(field[0][7:0], field[1][31:0], field[2][3:0]);
        end
        "B": begin
          count = $sscanf(line, "B %h %h %h", field[0], field[1], field[2]);
          if (count != 3) fail($sformatf("unreadable line in %s: %s", name, line));
          add_wb(int'(field[0][7:0]), int'(field[1][11:0]), field[2]);
        end
        "H": begin
          count = $sscanf(line, "H %s %h %h", word, field[0], field[1]);
          if (count == 3 && word == "wb_stall") begin
            stall_tile = int'(field[0][7:0]);
            stall_cycles = int'(field[1][15:0]);
          end else begin
            fail($sformatf("unknown hint in %s: %s", name, line));
          end
        end
        "E": begin
          count = $sscanf(line, "E %h", field[0]);
          if (count != 1) fail($sformatf("unreadable line in %s: %s", name, line));
          expect_dropped = int'(field[0][0]);
        end
        default: fail($sformatf("unknown record in %s: %s", name, line));
      endcase
    end
    $fclose(fd);
    phase_finish_links();
    $display("read %s: %0d ordered operations, %0d STOREs, %0d writes, %0d writeback beats", name,
             op_kind.size(), store_port.size(), write_addr.size(), wb_expected.size());
    return op_kind.size() > 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // the bench's own tile model, for the cases it writes itself (blending disabled)

  tile_model model = new();
  int model_tag = 0;

  // tags restart only with a core reset, so the tag counter is left to the caller
  function automatic void model_reset(input bit clear_shadow);
    model.reset(clear_shadow);
  endfunction

  function automatic void gen_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    add_write(addr, data, strobe);
    model.write_register(addr, data, strobe);
  endfunction

  function automatic int gen_op(input logic [1:0] port, input logic [1:0] kind, input logic [4:0] x,
                                input logic [4:0] y, input logic [3:0] mask, input logic [63:0] color);
    int index;
    int beat;
    index = add_op(port, 16'(model_tag), kind, x, y, mask, color);
    model_tag++;
    if (kind == OP_FETCH) begin
      model.fetch(int'(y) * 32 + int'(x), mask);
      while (model.beats.size() > 0) add_beat(model.beats.pop_front());
    end
    if (kind == OP_BLEND) begin
      if (model.blend_enable) fail("bench model cannot blend");
      model.write_samples(int'(y) * 32 + int'(x), mask, color);
    end
    if (kind == OP_TILE_END) begin
      model.sweep();
      beat = 0;
      while (model.writeback.size() > 0) begin
        add_wb(tile_count - 1, beat, model.writeback.pop_front());
        beat++;
      end
    end
    return index;
  endfunction

  // a STORE of the last FETCH, or with another tag when it must be dropped
  function automatic bit gen_store(input logic [1:0] port, input logic [15:0] tag, input logic [4:0] x,
                                   input logic [4:0] y, input logic [3:0] mask, input logic [63:0] color);
    int target;
    logic [3:0] written;
    target = fetch_by_tag[tag];
    written = 4'h0;
    if (target >= 0 && op_x[target] == x && op_y[target] == y && fetch_remaining[target] >= 0)
      written = mask & 4'(fetch_remaining[target]);
    model.write_samples(int'(y) * 32 + int'(x), written, color);
    return add_store(op_kind.size() - 1, port, tag, x, y, mask, color);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master on reg_clk

  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_WRITE_READ = 2;

  int command_kind [$];
  logic [7:0] command_addr [$];
  logic [31:0] command_data [$];
  logic [3:0] command_strobe [$];
  logic [31:0] command_read_mask [$];
  logic [31:0] command_read_value [$];
  bit command_use_model [$];
  int command_response_delay [$];
  int command_aw_delay [$];
  int command_w_delay [$];
  realtime command_time [$];
  bit command_aborted [$];
  logic [31:0] command_result [$];
  longint command_write_cycle [$];
  logic [31:0] register_model [6] = '{32'h000000f0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  int axi_epoch = 0;
  realtime axi_epoch_time = 0.0;
  int master_epoch = 0;
  bit master_active = 1'b0;
  int master_command = 0;
  int master_edge = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit b_done = 1'b0;
  bit r_done = 1'b0;
  bit write_applied = 1'b0;
  int write_edge = 0;
  int b_edge = 0;
  int ar_edge = 0;
  int aw_wait = -1;
  int w_wait = -1;
  int response_wait = 0;
  logic [31:0] read_old = '0;
  logic [31:0] read_new = '0;
  bit b_pending = 1'b0;
  logic [1:0] b_hold_resp = '0;
  bit r_pending = 1'b0;
  logic [31:0] r_hold_data = '0;
  logic [1:0] r_hold_resp = '0;

  function automatic int axi_command(input int kind, input logic [7:0] addr, input logic [31:0] data,
                                     input logic [3:0] strobe);
    command_kind.push_back(kind);
    command_addr.push_back(addr);
    command_data.push_back(data);
    command_strobe.push_back(strobe);
    command_read_mask.push_back(32'hffffffff);
    command_read_value.push_back('0);
    command_use_model.push_back(1'b1);
    command_response_delay.push_back(0);
    command_aw_delay.push_back(0);
    command_w_delay.push_back(0);
    command_time.push_back($realtime);
    command_aborted.push_back(1'b0);
    command_result.push_back('0);
    command_write_cycle.push_back(-1);
    return command_kind.size() - 1;
  endfunction

  // Address bits [1:0] are ignored. No run accesses 0x19 to 0x1b, because the register map can be read as STATUS
  // or as SLVERR there.
  function automatic bit register_mapped(input logic [7:0] addr);
    return addr[7:2] <= 6'd6;
  endfunction

  function automatic logic [31:0] register_read_value(input logic [7:0] addr);
    if (addr[7:2] < 6'd6) return register_model[addr[4:2]];
    return 32'h0;
  endfunction

  always @(posedge reg_clk) begin
    master_edge++;

    // an AXI reset aborts the transfer and resets the registers
    if (axi_epoch != master_epoch && axi_epoch_time < $realtime) begin
      master_epoch = axi_epoch;
      if (master_active) begin
        command_aborted[master_command] = 1'b1;
        master_command++;
        axi_done = master_command;
      end
      master_active = 1'b0;
      b_pending = 1'b0;
      r_pending = 1'b0;
      register_model = '{32'h000000f0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    end

    if (!axi_aresetn) begin
      master_awvalid <= 1'b0;
      master_wvalid <= 1'b0;
      master_arvalid <= 1'b0;
      master_bready <= 1'b0;
      master_rready <= 1'b0;
    end else begin
      master_step();
    end
  end

  task automatic master_step();
    bit new_b_pending;
    bit new_r_pending;

    // response channel protocol
    if (judge && b_pending && (!sample_bvalid || sample_bresp != b_hold_resp))
      fail("axi_bvalid or axi_bresp changed before axi_bready");
    if (judge && r_pending && (!sample_rvalid || sample_rdata != r_hold_data || sample_rresp != r_hold_resp))
      fail("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
    new_b_pending = sample_bvalid && !master_bready;
    new_r_pending = sample_rvalid && !master_rready;
    b_hold_resp = sample_bresp;
    r_hold_data = sample_rdata;
    r_hold_resp = sample_rresp;

    if (master_active) begin
      int kind;
      logic [7:0] addr;
      kind = command_kind[master_command];
      addr = command_addr[master_command];

      // read address handshake sees the register before a write completing on the same edge
      if (master_arvalid && sample_arready) begin
        master_arvalid <= 1'b0;
        ar_done = 1'b1;
        ar_edge = master_edge;
        read_old = register_read_value(addr);
      end
      if (master_awvalid && sample_awready) begin
        master_awvalid <= 1'b0;
        aw_done = 1'b1;
      end
      if (master_wvalid && sample_wready) begin
        master_wvalid <= 1'b0;
        w_done = 1'b1;
      end
      if (aw_done && w_done && !write_applied) begin
        write_applied = 1'b1;
        write_edge = master_edge;
        command_write_cycle[master_command] = cycle;
        if (addr[7:2] < 6'd6)
          register_model[addr[4:2]] = strobe_merge(register_model[addr[4:2]], command_data[master_command],
                                                   command_strobe[master_command], {addr[7:2], 2'b00});
        read_new = register_read_value(addr);
      end
      if (kind == AXI_READ && ar_done) read_new = read_old;

      // responses
      if (judge && kind == AXI_READ && sample_bvalid) fail("AXI write response during a read");
      if (judge && kind == AXI_WRITE && sample_rvalid) fail("AXI read response during a write");
      if (master_bready && sample_bvalid) begin
        master_bready <= 1'b0;
        new_b_pending = 1'b0;
        if (kind == AXI_READ || b_done || !write_applied) begin
          fail($sformatf("unexpected AXI write response for address %h", addr));
        end else begin
          b_done = 1'b1;
          b_edge = master_edge;
          if (sample_bresp != (register_mapped(addr) ? 2'b00 : 2'b10))
            fail($sformatf("AXI write to %h: bresp %b, expected %b", addr, sample_bresp,
                           register_mapped(addr) ? 2'b00 : 2'b10));
        end
      end
      if (master_rready && sample_rvalid) begin
        master_rready <= 1'b0;
        new_r_pending = 1'b0;
        if (kind == AXI_WRITE || r_done || !ar_done) begin
          fail($sformatf("unexpected AXI read response for address %h", addr));
        end else begin
          logic [31:0] mask;
          bit old_ok;
          bit new_ok;
          r_done = 1'b1;
          command_result[master_command] = sample_rdata;
          mask = command_read_mask[master_command];
          if (sample_rresp != (register_mapped(addr) ? 2'b00 : 2'b10))
            fail($sformatf("AXI read of %h: rresp %b, expected %b", addr, sample_rresp,
                           register_mapped(addr) ? 2'b00 : 2'b10));
          if (command_use_model[master_command]) begin
            old_ok = (sample_rdata & mask) == (read_old & mask);
            new_ok = (sample_rdata & mask) == (read_new & mask);

            // a read accepted with or before the write returns the old value, after the response the new
            if (kind == AXI_WRITE_READ && write_applied && ar_edge > write_edge) begin
              if (!(new_ok || (old_ok && !(b_done && ar_edge > b_edge))))
                fail($sformatf("AXI read of %h after write: %h, expected %h", addr, sample_rdata, read_new));
            end else if (!old_ok) begin
              fail($sformatf("AXI read of %h: %h, expected %h (mask %h)", addr, sample_rdata, read_old, mask));
            end
          end else if ((sample_rdata & mask) != (command_read_value[master_command] & mask)) begin
            fail($sformatf("AXI read of %h: %h, expected %h (mask %h)", addr, sample_rdata,
                           command_read_value[master_command], mask));
          end
        end
      end

      // ready for the responses after the command's delay, then with random stalls
      if (response_wait > 0) begin
        response_wait--;
      end else begin
        if ((kind != AXI_READ) && !b_done) master_bready <= !master_chance(axi_stall_percent);
        if ((kind != AXI_WRITE) && !r_done) master_rready <= !master_chance(axi_stall_percent);
      end

      // delayed address or data phase
      if (aw_wait >= 0) begin
        if (aw_wait == 0) master_awvalid <= 1'b1;
        aw_wait--;
      end
      if (w_wait >= 0) begin
        if (w_wait == 0) master_wvalid <= 1'b1;
        w_wait--;
      end

      if ((kind == AXI_READ || (b_done && write_applied)) && (kind == AXI_WRITE || r_done)) begin
        master_active = 1'b0;
        master_command++;
        axi_done = master_command;
        last_progress = cycle;
      end
    end else begin
      if (sample_bvalid && judge) fail("AXI write response without a write");
      if (sample_rvalid && judge) fail("AXI read response without a read");
    end
    b_pending = new_b_pending;
    r_pending = new_r_pending;

    // start the next command
    if (!master_active && master_command < command_kind.size()) begin
      if (command_time[master_command] < $realtime) begin
        int kind;
        kind = command_kind[master_command];
        master_active = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        ar_done = 1'b0;
        b_done = 1'b0;
        r_done = 1'b0;
        write_applied = 1'b0;
        write_edge = 0;
        b_edge = 0;
        ar_edge = 0;
        read_old = register_read_value(command_addr[master_command]);
        read_new = read_old;
        response_wait = command_response_delay[master_command];
        aw_wait = -1;
        w_wait = -1;
        if (kind != AXI_WRITE) begin
          master_arvalid <= 1'b1;
          axi_araddr <= command_addr[master_command];
        end
        if (kind != AXI_READ) begin
          axi_awaddr <= command_addr[master_command];
          axi_wdata <= command_data[master_command];
          axi_wstrb <= command_strobe[master_command];
          if (command_aw_delay[master_command] == 0) master_awvalid <= 1'b1;
          else aw_wait = command_aw_delay[master_command] - 1;
          if (command_w_delay[master_command] == 0) master_wvalid <= 1'b1;
          else w_wait = command_w_delay[master_command] - 1;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // engine on clk: port drivers, answer, writeback and protocol checks

  int core_reset_request = 0;
  int axi_reset_request = 0;
  int core_reset_left = 0;
  int axi_reset_left = 0;
  bit core_reset_active = 1'b0;
  int core_reset_cycles = 0;
  int guard_left = 0;
  bit fetch_hold [4] = '{default: 1'b0};
  logic [79:0] fetch_hold_data [4] = '{default: '0};
  bit wb_hold = 1'b0;
  logic [127:0] wb_hold_data = '0;
  longint first_ready_cycle = -1;
  longint reset_release_cycle = -1;
  longint first_accept_after_reset = -1;
  bit ready_awaited = 1'b0;
  bit frag_hold [4] = '{default: 1'b0};
  logic [95:0] frag_hold_data [4] = '{default: '0};
  bit wb_block = 1'b0;
  bit fetch_block [4] = '{default: 1'b0};

  always @(posedge clk) engine_step();

  task automatic engine_step();
    bit accepted [4];
    bit asserting;
    asserting = 1'b0;

    // resets requested by the director
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) rst_n <= 1'b1;
    end else if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      asserting = 1'b1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (axi_reset_left > 0) begin
      axi_reset_left--;
      if (axi_reset_left == 0) axi_aresetn <= 1'b1;
    end else if (axi_reset_request > 0) begin
      axi_aresetn <= 1'b0;
      axi_reset_left = axi_reset_request;
      axi_reset_request = 0;
      axi_epoch++;
      axi_epoch_time = $realtime;
    end

    // core reset as applied during the last cycle
    if (!rst_n) begin
      if (!core_reset_active) begin
        core_reset_active = 1'b1;
        core_reset_cycles = 0;
        hold_end_cycle.delete();
        hold_end_port.delete();
        phase_clear();
        for (int p = 0; p < 4; p++) begin
          frag_hold[p] = 1'b0;
          fetch_hold[p] = 1'b0;
        end
        wb_hold = 1'b0;
      end
      core_reset_cycles++;
      if (judge) begin
        for (int p = 0; p < 4; p++) begin
          if (sample_frag_ready[p]) fail($sformatf("sc%0d_frag_ready asserted during the core reset", p));
          if (sample_fetch_valid[p]) fail($sformatf("sc%0d_fetch_valid asserted during the core reset", p));
        end
        if (sample_wb_valid) fail("wb_valid asserted during the core reset");
        if (core_reset_cycles >= 4 && sample_reg_clk) fail("reg_clk is not stopped low during the core reset");
      end
      for (int p = 0; p < 4; p++) frag_valid[p] <= 1'b0;
      last_progress = cycle;
      return;
    end
    if (core_reset_active) begin
      core_reset_active = 1'b0;
      guard_left = CLEAR_SWEEP_CYCLES;
      reset_release_cycle = cycle;
      first_ready_cycle = -1;
      first_accept_after_reset = -1;
      last_progress = cycle;
    end
    if (!judge) return;

    // ready during the clear sweep
    ready_awaited = first_ready_cycle < 0;
    for (int p = 0; p < 4; p++) begin
      if (sample_frag_ready[p] && guard_left > 0)
        fail($sformatf("sc%0d_frag_ready asserted %0d cycles after the core reset, before the clear sweep can end",
                       p, CLEAR_SWEEP_CYCLES - guard_left));
      if (sample_frag_ready[p] && first_ready_cycle < 0) first_ready_cycle = cycle;
    end
    if (guard_left > 0) guard_left--;

    // length of the clear-only sweep
    if (ready_awaited && first_ready_cycle >= 0 && reset_release_cycle >= 0) begin
      int ready_cycles;
      int ready_ports;
      ready_cycles = int'(first_ready_cycle - reset_release_cycle);
      ready_ports = 0;
      for (int p = 0; p < 4; p++) if (sample_frag_ready[p]) ready_ports |= 1 << p;
      $display("cycle %0d: clear sweep: fragment inputs ready %0d cycles after the core reset (sc3 to sc0 %b), at least %0d",
               cycle, ready_cycles, 4'(ready_ports), CLEAR_SWEEP_MIN_CYCLES);
      if (ready_cycles < CLEAR_SWEEP_MIN_CYCLES)
        fail($sformatf("clear sweep: fragment inputs ready %0d cycles after the core reset, fewer than %0d (%0d SWEEPs, one every %0d cycles)",
                       ready_cycles, CLEAR_SWEEP_MIN_CYCLES, SWEEP_INDICES, SWEEP_SPACING));
    end

    // own driver protocol
    for (int p = 0; p < 4; p++) begin
      if (frag_hold[p] && (!frag_valid[p] || frag_data[p] != frag_hold_data[p]))
        fail($sformatf("bench dropped or changed sc%0d_frag_data before ready", p));
    end

    // FETCHes whose hold after the STORE has passed
    while (hold_end_cycle.size() > 0 && hold_end_cycle[0] <= cycle) begin
      outstanding[hold_end_port[0]]--;
      void'(hold_end_cycle.pop_front());
      void'(hold_end_port.pop_front());
    end

    // fragment transfers
    for (int p = 0; p < 4; p++) begin
      accepted[p] = frag_valid[p] && sample_frag_ready[p];
      if (accepted[p]) begin
        last_progress = cycle;
        if (first_accept_after_reset < 0) first_accept_after_reset = cycle;
        if (presenting_kind[p] == 1) accept_op(presenting_index[p]);
        else if (presenting_kind[p] == 2) accept_store(presenting_index[p]);
        else fail("bench: transfer without an operation");
        presenting_kind[p] = 0;
      end
    end

    // fetch returns
    for (int p = 0; p < 4; p++) begin
      if (fetch_hold[p] && (!sample_fetch_valid[p] || sample_fetch_data[p] != fetch_hold_data[p]))
        fail($sformatf("sc%0d_fetch_valid or sc%0d_fetch_data changed before sc%0d_fetch_ready", p, p, p));
      if (sample_fetch_valid[p] && fetch_ready[p]) fetch_beat(p, sample_fetch_data[p]);
      fetch_hold[p] = sample_fetch_valid[p] && !fetch_ready[p];
      fetch_hold_data[p] = sample_fetch_data[p];
    end

    // writeback
    if (wb_hold && (!sample_wb_valid || sample_wb_data != wb_hold_data))
      fail("wb_valid or wb_data changed before wb_ready");
    if (sample_wb_valid && wb_position < wb_expected.size())
      mark_swept(wb_tile[wb_position], wb_beat[wb_position] / (tile_beat_count[wb_tile[wb_position]] / 128));
    if (sample_wb_valid && wb_ready) writeback_beat(sample_wb_data);
    wb_hold = sample_wb_valid && !wb_ready;
    wb_hold_data = sample_wb_data;

    // register writes of the scenario
    issue_writes();

    // next transfers
    for (int p = 0; p < 4; p++) begin
      if (presenting_kind[p] == 0) begin
        frag_valid[p] <= 1'b0;
        frag_hold[p] = 1'b0;
        choose_transfer(p);
      end else begin
        frag_hold[p] = 1'b1;
      end
    end

    // return and writeback readiness
    for (int p = 0; p < 4; p++) fetch_ready[p] <= !engine_chance(fetch_stall_percent) && !fetch_block[p];
    wb_ready <= writeback_ready() && !wb_block;

    // the clusters keep frag_valid low from the edge that asserts rst_n
    if (asserting) for (int p = 0; p < 4; p++) frag_valid[p] <= 1'b0;

    if (phase_active && !phase_done() && cycle - last_progress > WATCHDOG_CYCLES) begin
      watchdog_report();
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d operations answered, %0d of %0d writeback beats)",
                     WATCHDOG_CYCLES, ops_answered, op_kind.size(), wb_position, wb_expected.size()));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit of the run reached");
      finish_run();
    end
  endtask

  function automatic void watchdog_report();
    int shown;
    shown = 0;
    for (int k = 0; k < op_kind.size() && shown < 8; k++) begin
      if (op_state[k] != 3) begin
        $display("  waiting: tag %h %s port %0d at (%0d,%0d) mask %h, state %0d, beats %0d of %0d, writes left %0d",
                 op_tag[k], op_name(op_kind[k]), op_port[k], op_x[k], op_y[k], op_mask[k], op_state[k],
                 op_beats_got[k], op_beat_count[k], op_writes_left[k]);
        shown++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (port_store_position[p] < port_stores[p].size()) begin
        int index;
        index = port_stores[p][port_store_position[p]];
        $display("  port %0d next STORE: tag %h at (%0d,%0d) mask %h, after tag %h (state %0d)", p, store_tag[index],
                 store_x[index], store_y[index], store_mask[index], op_tag[store_attached[index]],
                 op_state[store_attached[index]]);
      end
      $display("  port %0d: %0d unanswered, %0d FETCHes unanswered, %0d outstanding, presenting %0d", p,
               unanswered[p], fetch_unanswered[p], outstanding[p], presenting_kind[p]);
    end
    $display("  STOREs sent %0d of %0d, writes issued %0d done %0d of %0d, AXI commands done %0d of %0d",
             stores_done, store_port.size(), write_next, writes_done, write_addr.size(), sample_axi_done,
             command_kind.size());
  endfunction

  function automatic bit phase_done();
    return ops_answered == op_kind.size() && stores_done == store_port.size()
        && wb_position == wb_expected.size() && writes_done == write_addr.size();
  endfunction

  function automatic void accept_op(input int index);
    op_state[index] = 2;
    op_accept[index] = cycle;
    if (first_accept_cycle < 0 && op_kind[index] == OP_BLEND) first_accept_cycle = cycle;
    if (tag_op[op_tag[index]] >= 0) fail($sformatf("bench: tag %h sent twice", op_tag[index]));
    tag_op[op_tag[index]] = index;
  endfunction

  // A loop counts when its next FETCH, and every operation between it and the retired FETCH that is not yet
  // answered, had reached the unit by the STORE: taken at its port, and its pixel index passed by the previous
  // tile's sweep, at least six cycles plus one per such operation before. The sweep is known to have passed an
  // index when a writeback beat of that block or later is valid, or when a FETCH of the next tile at that index or
  // later returns a beat. A BLEND of the next tile may be answered ahead of the sweep, so its answer shows nothing.
  function automatic bit loop_eligible(input int target, input int next);
    int pending;
    longint ready_cycle;
    if (!loop_measure) return 1'b0;
    pending = 0;
    for (int k = target + 1; k <= next; k++) if (op_state[k] != 3) pending++;
    for (int k = target + 1; k <= next; k++) begin
      if (op_state[k] == 3) continue;
      if (op_state[k] < 2) return 1'b0;
      ready_cycle = op_accept[k];
      if (op_tile[k] > 0) begin
        int slot;
        slot = (op_tile[k] - 1) * 128 + pixel_index(op_x[k], op_y[k]);
        if (slot >= block_cycle.size()) return 1'b0;
        if (block_cycle[slot] < 0) return 1'b0;
        if (block_cycle[slot] > ready_cycle) ready_cycle = block_cycle[slot];
      end
      if (ready_cycle > cycle - LOOP_SETTLE - pending) return 1'b0;
    end
    return 1'b1;
  endfunction

  // the sweep of a tile has passed every index up to this one
  function automatic void mark_swept(input int tile, input int index);
    for (int q = index; q >= 0; q--) begin
      if (tile * 128 + q >= block_cycle.size()) return;
      if (block_cycle[tile * 128 + q] >= 0) return;
      block_cycle[tile * 128 + q] = cycle;
    end
  endfunction

  function automatic void accept_store(input int index);
    store_state[index] = 2;
    store_accept[index] = cycle;
    stores_done++;
    if (store_next[index] >= 0) begin
      if (loop_directed || loop_eligible(store_target[index], store_next[index]))
        op_loop_start[store_next[index]] = cycle;
      else loop_skipped++;
    end
    if (store_target[index] >= 0) begin
      hold_end_cycle.push_back(cycle + FETCH_HOLD_CYCLES);
      hold_end_port.push_back(op_port[store_target[index]]);
    end
  endfunction

  function automatic void fetch_beat(input int port, input logic [79:0] data);
    int index;
    logic [63:0] expected;
    int count;
    last_progress = cycle;
    index = tag_op[data[79:64]];
    if (index < 0) begin
      fail($sformatf("sc%0d_fetch_data: beat with tag %h that has no operation waiting for an answer (color %h)",
                     port, data[79:64], data[63:0]));
      return;
    end
    if (op_port[index] != 2'(port)) begin
      fail($sformatf("sc%0d_fetch_data: beat of tag %h, which was sent on port %0d", port, data[79:64],
                     op_port[index]));
      return;
    end
    count = op_beat_count[index];
    expected = (op_kind[index] == OP_FETCH) ? beat_expected[op_beat_first[index] + op_beats_got[index]] : 64'h0;
    if (op_capture[index]) begin
      captured_op.push_back(index);
      captured_color.push_back(data[63:0]);
    end else if (data[63:0] != expected)
      fail($sformatf("sc%0d_fetch_data: tag %h (%s at %0d,%0d mask %h) beat %0d of %0d: expected %h, got %h",
                     port, data[79:64], op_name(op_kind[index]), op_x[index], op_y[index], op_mask[index],
                     op_beats_got[index], count, expected, data[63:0]));
    if (op_beats_got[index] == 0) op_answer_cycle[index] = cycle;
    if (op_beats_got[index] == 0 && op_loop_start[index] >= 0) begin
      int loop;
      loop = int'(cycle - op_loop_start[index]);
      loop_count++;
      if (loop > loop_max) loop_max = loop;
      case_loop_count++;
      if (loop > case_loop_max) case_loop_max = loop;
      if (loop > loop_case_bound)
        fail($sformatf("blend loop of %0d cycles (> %0d): STORE accepted at cycle %0d, first beat of FETCH tag %h at (%0d,%0d) on port %0d",
                       loop, loop_case_bound, op_loop_start[index], op_tag[index], op_x[index], op_y[index], port));
    end
    if (op_beats_got[index] == 0 && op_kind[index] == OP_FETCH && op_tile[index] > 0)
      mark_swept(op_tile[index] - 1, pixel_index(op_x[index], op_y[index]));
    op_beats_got[index]++;
    if (op_beats_got[index] == count) begin
      op_state[index] = 3;
      op_done_cycle[index] = cycle;
      tag_op[data[79:64]] = -1;
      unanswered[port]--;
      if (op_kind[index] == OP_FETCH) fetch_unanswered[port]--;
      else outstanding[port]--;
      ops_answered++;
    end
  endfunction

  function automatic string op_name(input logic [1:0] kind);
    case (kind)
      OP_BLEND: return "BLEND";
      OP_FETCH: return "FETCH";
      OP_STORE: return "STORE";
      default: return "TILE_END";
    endcase
  endfunction

  function automatic void writeback_beat(input logic [127:0] data);
    int tile;
    int beat;
    last_progress = cycle;
    last_wb_cycle = cycle;
    if (wb_position >= wb_expected.size()) begin
      fail($sformatf("wb_data: unexpected beat %h", data));
      return;
    end
    tile = wb_tile[wb_position];
    beat = wb_beat[wb_position];
    while (tile_first_beat.size() <= tile) begin
      tile_first_beat.push_back(-1);
      tile_last_beat.push_back(-1);
    end
    if (tile_first_beat[tile] < 0) tile_first_beat[tile] = cycle;
    tile_last_beat[tile] = cycle;
    if (data != wb_expected[wb_position])
      fail($sformatf("wb_data: tile %0d beat %0d: expected %h, got %h", tile, beat, wb_expected[wb_position], data));
    wb_position++;
  endfunction

  // the stall of a hint starts when the tile's first beat is valid
  function automatic logic writeback_ready();
    if (stall_tile >= 0 && wb_position < wb_expected.size()) begin
      if (!stall_armed && wb_tile[wb_position] == stall_tile && wb_beat[wb_position] == 0) begin
        stall_armed = 1'b1;
        stall_left = -1;
      end
    end
    if (stall_armed) begin
      if (stall_left < 0 && sample_wb_valid) stall_left = stall_cycles;
      if (stall_left == 0) begin
        stall_armed = 1'b0;
        stall_tile = -1;
      end else begin
        if (stall_left > 0) stall_left--;
        return 1'b0;
      end
    end
    return !engine_chance(wb_stall_percent);
  endfunction

  function automatic void issue_writes();
    while (write_next < write_addr.size() && !write_hold) begin
      if (write_previous_end[write_next] >= 0)
        if (op_state[write_previous_end[write_next]] != 3) break;
      write_command[write_next] = axi_command(AXI_WRITE, write_addr[write_next], write_data[write_next],
                                              write_strobe[write_next]);
      write_next++;
    end
    while (writes_done < write_next && write_command[writes_done] < sample_axi_done) begin
      if (command_aborted[write_command[writes_done]]) fail("scenario register write aborted");
      if (write_end[writes_done] >= 0) op_writes_left[write_end[writes_done]]--;
      writes_done++;
    end
  endfunction

  // a transfer timed from the acceptance of another operation at its port
  function automatic bit anchor_reached(input int anchor, input int delay);
    if (anchor < 0) return 1'b1;
    if (op_state[anchor] < 2) return 1'b0;
    return cycle + 1 >= op_accept[anchor] + delay;
  endfunction

  // a STORE sent a given number of cycles after its FETCH's last beat, when delay is not -1
  function automatic bit answer_reached(input int op, input int delay);
    if (delay < 0) return 1'b1;
    return cycle + 1 >= op_done_cycle[op] + delay;
  endfunction

  function automatic void choose_transfer(input int port);
    int position;
    int index;
    if (!phase_active) return;
    port_idle[port]++;
    if (engine_chance(gap_percent)) return;

    // STOREs go between ordered operations once their operation is answered
    position = port_store_position[port];
    if (position < port_stores[port].size()) begin
      index = port_stores[port][position];
      if (op_state[store_attached[index]] == 3 && anchor_reached(store_anchor[index], store_anchor_delay[index])
          && answer_reached(store_attached[index], store_answer_delay[index])) begin
        if (store_wait[port] < 0) store_wait[port] = store_delay_max > 0 ? int'(engine_random.next() % (store_delay_max + 1)) : 0;
        if (store_wait[port] == 0) begin
          store_wait[port] = -1;
          port_store_position[port]++;
          store_state[index] = 1;
          present(port, 2, index, {OP_STORE, store_tag[index], store_mask[index], store_y[index], store_x[index],
                                   store_color[index]});
          return;
        end
        store_wait[port]--;
      end
    end

    position = port_op_position[port];
    if (position >= port_ops[port].size()) return;
    index = port_ops[port][position];
    if (op_tile[index] > 0 && wb_position < opening_beats) return;
    if (unanswered[port] >= CREDITS) return;
    if (!rule_off && outstanding[port] >= CREDITS) return;
    if (op_kind[index] == OP_FETCH && fetch_unanswered[port] >= FETCH_CREDITS) return;
    if (op_kind[index] == OP_TILE_END && op_writes_left[index] > 0) return;
    if (port_idle[port] <= op_gap[index]) return;
    if (!anchor_reached(op_anchor[index], op_anchor_delay[index])) return;
    if (op_after_store[index] >= 0) begin
      if (store_state[op_after_store[index]] != 2) return;
      if (cycle < store_accept[op_after_store[index]] + op_after_delay[index]) return;
    end
    port_op_position[port]++;
    unanswered[port]++;
    outstanding[port]++;
    if (op_kind[index] == OP_FETCH) fetch_unanswered[port]++;
    op_state[index] = 1;
    present(port, 1, index, {op_kind[index], op_tag[index], op_mask[index], op_y[index], op_x[index], op_color[index]});
  endfunction

  function automatic void present(input int port, input int kind, input int index, input logic [95:0] data);
    port_idle[port] = 0;
    presenting_kind[port] = kind;
    presenting_index[port] = index;
    frag_valid[port] <= 1'b1;
    frag_data[port] <= data;
    frag_hold_data[port] = data;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // director tasks, run on the falling edge of clk

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_phase(input string what);
    longint start;
    start = cycle;
    while (!(phase_done() && master_command == command_kind.size())) begin
      @(negedge clk);
      if (cycle - start > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: %s did not finish", what));
        finish_run();
      end
    end
  endtask

  task automatic wait_answered(input int count);
    while (ops_answered < count && !phase_done()) @(negedge clk);
  endtask

  task automatic wait_in_flight();
    longint start;
    start = cycle;
    while (unanswered[0] + unanswered[1] + unanswered[2] + unanswered[3] == 0) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail("bench: no operation in flight for the reset");
        return;
      end
    end
  endtask

  task automatic wait_axi();
    while (sample_axi_done < command_kind.size()) @(negedge clk);
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    int id;
    id = axi_command(AXI_WRITE, addr, data, strobe);
    wait_axi();
  endtask

  task automatic axi_read(input logic [7:0] addr);
    int id;
    id = axi_command(AXI_READ, addr, 32'h0, 4'h0);
    wait_axi();
  endtask

  task automatic axi_read_expect(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask);
    int id;
    id = axi_command(AXI_READ, addr, 32'h0, 4'h0);
    command_use_model[id] = 1'b0;
    command_read_value[id] = value;
    command_read_mask[id] = mask;
    wait_axi();
  endtask

  task automatic check_status(input int dropped);
    if (dropped >= 0) axi_read_expect(ADDR_STATUS, 32'(dropped), 32'h1);
  endtask

  task automatic read_all_registers();
    for (int r = 0; r < 6; r++) axi_read(8'(r * 4));
  endtask

  task automatic run_file(input string name);
    phase_clear();
    if (!read_scenario(name)) finish_run();

    // The specification's rate is over four tiles of four layers. A scenario that opens with a TILE_END only
    // loads the state, so that tile's sweep and writeback finish before the measured tiles start, and the window
    // opens at the first BLEND accepted.
    opening_beats = 0;
    if (workload_figure && op_kind.size() > 0 && tile_beat_count.size() > 0)
      if (op_kind[0] == OP_TILE_END) opening_beats = tile_beat_count[0];
    phase_active = 1'b1;
    wait_phase(name);
    wait_cycles(100);
    check_status(expect_dropped);
    phase_active = 1'b0;
  endtask

  task automatic start_phase();
    phase_finish_links();
    phase_active = 1'b1;
  endtask

  // core reset of the minimum length, applied on the next rising edge of clk
  task automatic core_reset(input int length);
    core_reset_request = length;
    @(negedge clk);
    while (!rst_n) @(negedge clk);
  endtask

  task automatic power_up();
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_epoch++;
    axi_epoch_time = $realtime;
    repeat (2) @(negedge clk);
    judge = 1'b1;
    reg_rise_time = -1.0;
    reg_fall_time = -1.0;
    repeat (14) @(negedge clk);
    axi_aresetn = 1'b1;
    rst_n = 1'b1;
    model_reset(1'b1);
    @(negedge clk);
    while (core_reset_active || first_ready_cycle < 0) begin
      @(negedge clk);
      if (cycle > 5000) begin
        fail("no sc_frag_ready after the power-up reset");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // the bench's own model against the reference model's vectors (blending disabled only)

  task automatic check_model_vectors();
    int fd;
    string line;
    int count;
    int checked;
    logic [63:0] field [7];
    checked = 0;
    fd = $fopen("tests/cases/resolve_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/resolve_vectors.txt");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]);
      if (count != 6) continue;
      checked++;
      if (resolve_pixel(field[0][1:0], field[1], field[2], field[3], field[4]) != field[5])
        fail($sformatf("bench resolve model disagrees with resolve_vectors: %s", line));
    end
    $fclose(fd);
    fd = $fopen("tests/cases/blend_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/blend_vectors.txt");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                      field[6]);
      if (count != 7 || field[1][14]) continue;
      checked++;
      if (merge_write(field[0][1:0], field[2][3:0], pack_color(field[0][1:0], field[5]), field[4]) != field[6])
        fail($sformatf("bench pack model disagrees with blend_vectors: %s", line));
    end
    $fclose(fd);
    if (checked < 100) fail($sformatf("only %0d reference vectors for the bench model", checked));

    // example of the resolve arithmetic in the specification
    if (fp16_average(16'h3c00, 16'h3c00, 16'h3c00, 16'h140b) != 16'h3a00)
      fail($sformatf("bench resolve model gives %h for 3c00 3c00 3c00 140b, the specification 3a00",
                     fp16_average(16'h3c00, 16'h3c00, 16'h3c00, 16'h140b)));
  endtask

  // ---------------------------------------------------------------------------------------------
  // the bench's own cases

  function automatic logic [63:0] test_color(input int number);
    logic [31:0] value;
    value = 32'(number) * 32'h9e3779b1;
    // finite FP16 lanes, so that the RGBA16F resolve is exercised without NaN
    return {1'b0, value[4:0] % 5'd30, value[9:0], 1'b0, value[12:8] % 5'd30, value[21:12],
            1'b1, value[20:16] % 5'd30, value[31:22], 1'b0, value[28:24] % 5'd30, value[17:8]};
  endfunction

  // full state before the next TILE_END, with blending disabled
  function automatic void gen_state(input logic [1:0] format, input logic [3:0] write_mask, input logic [63:0] clear);
    gen_write(ADDR_CONTROL, {24'h0, write_mask, 2'b00, format}, 4'hf);
    gen_write(ADDR_BLEND, 32'h0, 4'hf);
    gen_write(ADDR_CONST_RG, clear[31:0] ^ 32'h1234, 4'hf);
    gen_write(ADDR_CONST_BA, clear[63:32] ^ 32'h5678, 4'hf);
    gen_write(ADDR_CLEAR_RG, clear[31:0], 4'hf);
    gen_write(ADDR_CLEAR_BA, clear[63:32], 4'hf);
  endfunction

  // a FETCH with its STOREs, the first one right after the answers
  function automatic int gen_fetch_store(input logic [1:0] port, input logic [4:0] x, input logic [4:0] y,
                                         input logic [3:0] mask, input logic [63:0] color);
    int index;
    bit ignored;
    index = gen_op(port, OP_FETCH, x, y, mask, 64'h0);
    ignored = gen_store(port, op_tag[index], x, y, mask, color);
    return index;
  endfunction

  // after a core reset: cleared tile, tag 0 and eight credits on every port
  function automatic void gen_after_reset(input int variant);
    int index;
    logic [4:0] fetch_x [16] = '{0, 31, 5, 30, 1, 2, 3, 0, 1, 2, 3, 16, 7, 12, 25, 9};
    logic [4:0] fetch_y [16] = '{0, 31, 1, 30, 0, 0, 0, 1, 1, 1, 1, 16, 9, 20, 3, 28};
    model_reset(1'b0);
    model_tag = 0;

    // The model writes these FETCHes' STOREs after every BLEND below, so a BLEND on a
    // FETCH's pixel would leave the model out of tag order.
    for (int i = 16; i < 32; i++) begin
      for (int f = 0; f < 16; f++) begin
        if (fetch_x[f] == 5'(8 + i) && fetch_y[f] == 5'(4 + variant)) begin
          fail($sformatf("gen_after_reset variant %0d puts a BLEND on the FETCH pixel (%0d, %0d)",
                         variant, fetch_x[f], fetch_y[f]));
        end
      end
    end

    for (int i = 0; i < 32; i++) begin
      int p;
      int k;
      p = i % 4;
      k = i / 4;
      if (k < 4) index = gen_op(2'(p), OP_FETCH, fetch_x[p * 4 + k], fetch_y[p * 4 + k], 4'hf, 64'h0);
      else index = gen_op(2'(p), OP_BLEND, 5'(8 + i), 5'(4 + variant), 4'(i), test_color(i + 100 * variant));
    end
    for (int i = 0; i < 16; i++) begin
      bit ignored;
      index = fetch_by_tag[16'((i / 4) * 4 + (i % 4))];
      ignored = add_store(index, op_port[index], op_tag[index], op_x[index], op_y[index], 4'hf,
                          test_color(200 + i));
    end

    // STOREs above were attached in bulk, so the tile model is written here in tag order
    for (int i = 0; i < 16; i++) begin
      index = fetch_by_tag[16'(i)];
      model.write_samples(int'(op_y[index]) * 32 + int'(op_x[index]), 4'hf, test_color(200 + i));
    end
    index = gen_op(2'd1, OP_FETCH, 5'd31, 5'd31, 4'hf, 64'h0);
    void'(gen_store(2'd1, op_tag[index], 5'd31, 5'd31, 4'h5, test_color(300)));
    void'(gen_store(2'd1, op_tag[index], 5'd31, 5'd31, 4'ha, test_color(301)));
    gen_state(2'd1, 4'hf, 64'h00ff_0080_0040_0011);
    index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    index = gen_op(2'd2, OP_FETCH, 5'd4, 5'd2, 4'hf, 64'h0);
    void'(gen_store(2'd2, op_tag[index], 5'd4, 5'd2, 4'h3, 64'h0012_0034_0056_0078));
    void'(gen_store(2'd2, op_tag[index], 5'd4, 5'd2, 4'hc, 64'h0021_0043_0065_0087));
    index = gen_op(2'd3, OP_BLEND, 5'd9, 5'd9, 4'hc, 64'h00aa_00bb_00cc_00dd);
    index = gen_op(2'd0, OP_FETCH, 5'd9, 5'd9, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[index], 5'd9, 5'd9, 4'h0, 64'h0));
    gen_state(2'd0, 4'hf, 64'h0);
    index = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
  endfunction

  // traffic of many BLENDs, FETCHes and STOREs over the whole tile
  function automatic void gen_traffic(input int count, input int salt);
    int index;
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      value = director_random.next();
      if (value[3:0] < 4) begin
        index = gen_op(value[5:4], OP_FETCH, value[12:8], value[17:13], value[21:18], 64'h0);
        if (value[22]) begin
          void'(gen_store(value[5:4], op_tag[index], value[12:8], value[17:13], value[26:23], test_color(salt + i)));
          void'(gen_store(value[5:4], op_tag[index], value[12:8], value[17:13], 4'hf, test_color(salt + i + 1)));
        end else begin
          void'(gen_store(value[5:4], op_tag[index], value[12:8], value[17:13], value[21:18], test_color(salt + i)));
        end
      end else begin
        index = gen_op(value[5:4], OP_BLEND, value[12:8], value[17:13], value[21:18], test_color(salt + i));
      end
    end
  endfunction

  // design review row 1: admissions on every cycle around a retirement at the same pixel
  function automatic void gen_admission_sweep();
    int first;
    int second;
    for (int d = 0; d < 24; d++) begin
      logic [4:0] x;
      logic [4:0] y;
      x = 5'(d % 32);
      y = 5'(2 + d / 32);
      first = gen_op(2'd0, OP_BLEND, x, y, d % 2 ? 4'hf : 4'h1, test_color(400 + d));
      second = gen_op(2'd0, OP_BLEND, x, y, 4'hf, test_color(500 + d));
      op_gap[second] = d;
    end
    for (int d = 0; d < 16; d++) begin
      logic [4:0] x;
      x = 5'(d);
      first = gen_fetch_store(2'd1, x, 5'd6, 4'hf, test_color(600 + d));
      second = gen_op(2'd2, d % 2 ? OP_FETCH : OP_BLEND, x, 5'd6, 4'hf, test_color(700 + d));
      op_after_store[second] = store_port.size() - 1;
      op_after_delay[second] = d;
      if (op_kind[second] == OP_FETCH) void'(gen_store(2'd2, op_tag[second], x, 5'd6, 4'hf, test_color(800 + d)));
    end
    for (int d = 0; d < 16; d++) first = gen_op(2'(d % 4), OP_FETCH, 5'(d), 5'd2 + 5'(d / 8), 4'hf, 64'h0);
    for (int d = 0; d < 16; d++) begin
      int fetch;
      fetch = op_kind.size() - 16 + d;
      void'(gen_store(2'(d % 4), op_tag[fetch], op_x[fetch], op_y[fetch], 4'h0, 64'h0));
    end
  endfunction

  // design review rows 4, 5, 8, 9, 11 and 12
  function automatic void gen_order_cases();
    int index;
    int first;

    // 4: every fragment in slice 0, from all ports
    for (int i = 0; i < 96; i++)
      index = gen_op(2'(i % 4), OP_BLEND, 5'(4 * (i % 8)), 5'(2 * ((i / 8) % 16)), 4'hf, test_color(900 + i));

    // 11: STOREs and FETCHes of all ports in one slice back to back
    for (int i = 0; i < 16; i++) index = gen_fetch_store(2'(i % 4), 5'(4 * (i % 8)), 5'(2 * (i / 8)), 4'hf, test_color(1000 + i));

    // 5: empty masks
    index = gen_op(2'd1, OP_BLEND, 5'd3, 5'd3, 4'h0, test_color(1100));
    index = gen_op(2'd2, OP_FETCH, 5'd3, 5'd3, 4'h0, 64'h0);
    void'(gen_store(2'd2, op_tag[index], 5'd3, 5'd3, 4'h0, 64'h0));
    index = gen_op(2'd3, OP_FETCH, 5'd3, 5'd3, 4'h0, 64'h0);
    void'(gen_store(2'd3, op_tag[index], 5'd3, 5'd3, 4'hf, test_color(1101)));
    index = gen_op(2'd0, OP_FETCH, 5'd3, 5'd3, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[index], 5'd3, 5'd3, 4'hf, test_color(1102)));

    // 12: partial STOREs with a different color per sample
    index = gen_op(2'd1, OP_FETCH, 5'd20, 5'd21, 4'hf, 64'h0);
    for (int s = 0; s < 4; s++) void'(gen_store(2'd1, op_tag[index], 5'd20, 5'd21, 4'(1 << s), test_color(1200 + s)));
    index = gen_op(2'd3, OP_FETCH, 5'd20, 5'd21, 4'hf, 64'h0);
    void'(gen_store(2'd3, op_tag[index], 5'd20, 5'd21, 4'h6, test_color(1210)));
    void'(gen_store(2'd3, op_tag[index], 5'd20, 5'd21, 4'h0, 64'h0));
    index = gen_op(2'd0, OP_FETCH, 5'd20, 5'd21, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[index], 5'd20, 5'd21, 4'hf, test_color(1220)));

    // 8: repeated STORE of port 0 while port 1's FETCH at the pixel is released
    first = gen_op(2'd0, OP_FETCH, 5'd11, 5'd12, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[first], 5'd11, 5'd12, 4'hf, test_color(1300)));
    index = gen_op(2'd1, OP_FETCH, 5'd11, 5'd12, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[first], 5'd11, 5'd12, 4'hf, test_color(1301)));
    void'(gen_store(2'd1, op_tag[index], 5'd11, 5'd12, 4'h3, test_color(1302)));
    void'(gen_store(2'd1, op_tag[index], 5'd11, 5'd12, 4'hc, test_color(1303)));
    index = gen_op(2'd2, OP_FETCH, 5'd11, 5'd12, 4'hf, 64'h0);
    void'(gen_store(2'd2, op_tag[index], 5'd11, 5'd12, 4'hf, test_color(1304)));

    // 9: every port's answers from every slice
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 8; s++) begin
        index = gen_op(2'(p), OP_FETCH, 5'(8 + s % 4), 5'(24 + 2 * p + s / 4), 4'hf, 64'h0);
        void'(gen_store(2'(p), op_tag[index], op_x[index], op_y[index], 4'hf, test_color(1400 + 8 * p + s)));
      end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // directed cases from the ordering models, each run as its own phase so that its timing is exact

  function automatic int timed_op(input logic [1:0] port, input logic [1:0] kind, input logic [4:0] x,
                                  input logic [4:0] y, input logic [3:0] mask, input logic [63:0] color,
                                  input int anchor, input int delay);
    int index;
    index = gen_op(port, kind, x, y, mask, color);
    op_anchor[index] = anchor;
    op_anchor_delay[index] = delay;
    return index;
  endfunction

  // STORE of the last FETCH, timed from an operation's acceptance when anchor is not -1
  function automatic void timed_store(input logic [1:0] port, input int fetch, input logic [3:0] mask,
                                      input logic [63:0] color, input int anchor, input int delay);
    void'(gen_store(port, op_tag[fetch], op_x[fetch], op_y[fetch], mask, color));
    store_anchor[store_port.size() - 1] = anchor;
    store_anchor_delay[store_port.size() - 1] = delay;
  endfunction

  task automatic run_timed_phase(input string what);
    start_phase();
    wait_phase(what);
    for (int k = 0; k < order_before.size(); k++)
      if (op_answer_cycle[order_before[k]] >= op_answer_cycle[order_after[k]])
        fail($sformatf("%s: tag %h answered at cycle %0d, not after the older tag %h at the same pixel (cycle %0d)",
                       what, op_tag[order_after[k]], op_answer_cycle[order_after[k]], op_tag[order_before[k]],
                       op_answer_cycle[order_before[k]]));
  endtask

  task automatic run_directed_cases();
    int first;
    int second;
    int third;
    int other;
    int number;
    int ahead_blends [$];
    int ahead_slices [$];
    int ahead_fetches [$];
    int ahead_checked [2] = '{2, 5};
    logic [4:0] x;
    logic [4:0] y;
    number = 0;

    // Interlock model counterexample (admission before the same cycle's retirement): an operation for the pixel
    // admitted 0 to 27 cycles after an empty BLEND, a full BLEND, or a full BLEND with an empty BLEND waiting
    // behind it, which puts admissions on every cycle from two before to two after each retirement
    for (int variant = 0; variant < 3; variant++) begin
      for (int d = 0; d < 28; d++) begin
        phase_clear();
        x = 5'(number % 32);
        y = 5'(8 + number / 32);
        number++;
        first = timed_op(2'd0, OP_BLEND, x, y, variant == 0 ? 4'h0 : 4'hf, test_color(3000 + number), -1, 0);
        if (variant == 2) other = timed_op(2'd2, OP_BLEND, x, y, 4'h0, 64'h0, first, 0);
        second = timed_op(2'd1, d % 3 == 2 ? OP_FETCH : OP_BLEND, x, y, 4'hf, test_color(3100 + number), first, d);
        if (op_kind[second] == OP_FETCH) timed_store(2'd1, second, 4'hf, test_color(3200 + number), -1, 0);
        run_timed_phase("admission around a BLEND's retirement");
      end
    end

    // Interlock model, a STORE's retirement: the next operation at the pixel taken from 8 cycles before to 8
    // cycles after the STORE that retires the released FETCH
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        phase_clear();
        x = 5'(number % 32);
        y = 5'(8 + number / 32);
        number++;
        first = timed_op(2'd0, OP_FETCH, x, y, 4'hf, 64'h0, -1, 0);
        timed_store(2'd0, first, 4'hf, test_color(3300 + number), first, 24);
        second = timed_op(2'd1, kind ? OP_FETCH : OP_BLEND, x, y, 4'hf, test_color(3400 + number), first,
                          24 + offset);
        if (kind) timed_store(2'd1, second, 4'hf, test_color(3500 + number), -1, 0);
        run_timed_phase("admission around a STORE's retirement");
      end
    end

    // Interlock model, retirement port: FETCH A released at P with an empty BLEND B waiting, A's STORE retires A
    // while a STORE retiring another pixel of the slice follows 0 to 2 cycles later and an operation for P is
    // taken from 3 cycles before to 4 cycles after A's STORE
    for (int follow = 0; follow < 3; follow++) begin
      for (int offset = -3; offset <= 4; offset++) begin
        phase_clear();
        x = 5'(number % 16);
        y = 5'(12 + number / 16);
        number++;
        first = timed_op(2'd0, OP_FETCH, x, y, 4'hf, 64'h0, -1, 0);
        timed_store(2'd0, first, 4'hf, test_color(3600 + number), first, 24);
        other = timed_op(2'd3, OP_FETCH, x + 5'd16, y, 4'hf, 64'h0, first, 0);
        timed_store(2'd3, other, 4'h5, test_color(3700 + number), first, 24 + follow);
        timed_store(2'd3, other, 4'ha, test_color(3800 + number), -1, 0);
        second = timed_op(2'd2, OP_BLEND, x, y, 4'h0, 64'h0, first, 1);
        third = timed_op(2'd1, OP_BLEND, x, y, 4'hf, test_color(3900 + number), first, 24 + offset);
        order_before.push_back(second);
        order_after.push_back(third);
        run_timed_phase("admission while two STOREs retire");
      end
    end

    // Message and interlock models, age order: operations waiting at one pixel are released oldest first, seen
    // in the answer order on one port and in the data a later FETCH reads
    for (int variant = 0; variant < 2; variant++) begin
      phase_clear();
      x = 5'(20 + variant);
      y = 5'd20;
      first = timed_op(2'd0, OP_BLEND, x, y, 4'hf, test_color(4000 + variant), -1, 0);
      if (variant == 0) begin
        second = timed_op(2'd1, OP_BLEND, x, y, 4'h0, 64'h0, first, 0);
        third = timed_op(2'd1, OP_BLEND, x, y, 4'h3, test_color(4010), first, 0);
        order_before.push_back(second);
        order_after.push_back(third);
        other = timed_op(2'd2, OP_BLEND, x, y, 4'hf, test_color(4011), first, 1);
        order_before.push_back(third);
        order_after.push_back(other);
        other = timed_op(2'd3, OP_FETCH, x, y, 4'hf, 64'h0, first, 1);
        timed_store(2'd3, other, 4'h0, 64'h0, -1, 0);
      end else begin
        second = timed_op(2'd1, OP_FETCH, x, y, 4'hf, 64'h0, first, 0);
        timed_store(2'd1, second, 4'h0, 64'h0, -1, 0);
        third = timed_op(2'd1, OP_BLEND, x, y, 4'hf, test_color(4020), first, 0);
        order_before.push_back(second);
        order_after.push_back(third);
        other = timed_op(2'd2, OP_FETCH, x, y, 4'hf, 64'h0, first, 1);
        timed_store(2'd2, other, 4'h0, 64'h0, -1, 0);
      end
      run_timed_phase("age order at one pixel");
    end

    // Message model, sweep guard: with the writeback held, the next tile's FETCHes at pixel index 127 stay
    // unanswered, while the BLEND there, the only one waiting for the sweep in slice 6, is answered ahead of it.
    // All of them then read the cleared pixel or their own write.
    phase_clear();
    for (int i = 0; i < 4; i++) first = gen_op(2'(i), OP_BLEND, 5'(28 + i), 5'd31, 4'hf, test_color(4100 + i));
    gen_state(2'd0, 4'hf, 64'h3c00_3800_3400_3000);
    wb_block = 1'b1;
    first = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    second = gen_op(2'd1, OP_FETCH, 5'd31, 5'd31, 4'hf, 64'h0);
    void'(gen_store(2'd1, op_tag[second], 5'd31, 5'd31, 4'h0, 64'h0));
    third = gen_op(2'd2, OP_BLEND, 5'd30, 5'd31, 4'hf, test_color(4110));
    other = gen_op(2'd3, OP_FETCH, 5'd30, 5'd31, 4'hf, 64'h0);
    void'(gen_store(2'd3, op_tag[other], 5'd30, 5'd31, 4'h0, 64'h0));
    start_phase();
    while (op_state[first] != 3) @(negedge clk);
    wait_cycles(300);
    if (op_state[second] < 2 || op_state[third] < 2 || op_state[other] < 2)
      fail("bench: an operation of the next tile was not taken while the writeback was held");
    if (op_beats_got[second] != 0 || op_beats_got[other] != 0)
      fail("a FETCH of the next tile at an index that the held sweep has not reached was answered");
    if (op_state[third] != 3)
      fail("the only BLEND waiting for the held sweep in slice 6 was not answered ahead of it");
    else
      $display("BLEND waiting for the held sweep answered %0d cycles after the TILE_END's answer",
               op_answer_cycle[third] - op_answer_cycle[first]);
    wb_block = 1'b0;
    wait_phase("operations behind the sweep");

    // Answers ahead of the sweep: six BLENDs of the next tile in slice 2 and four in slice 5, all at indices that
    // the held sweep has not reached. A slice answers at most four so, and each while fewer than four are, so
    // exactly the four oldest of each slice must be answered before the writeback moves. A FETCH behind each
    // BLEND of slice 2 then reads its color.
    phase_clear();
    gen_state(2'd0, 4'hf, 64'h3000_3400_3800_3c00);
    wb_block = 1'b1;
    first = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    ahead_blends.delete();
    ahead_slices.delete();
    for (int i = 0; i < 10; i++) begin
      int slice;
      int index;
      slice = (i < 8 && i % 2 == 1) ? 5 : 2;
      index = 127 - 7 * i;
      ahead_blends.push_back(gen_op(2'(i % 4), OP_BLEND, slice_x(slice, index), slice_y(slice, index), 4'hf,
                                    test_color(4300 + i)));
      ahead_slices.push_back(slice);
    end
    ahead_fetches.delete();
    foreach (ahead_blends[i]) begin
      if (ahead_slices[i] != 2) continue;
      other = gen_op(2'((i + 1) % 4), OP_FETCH, op_x[ahead_blends[i]], op_y[ahead_blends[i]], 4'hf, 64'h0);
      void'(gen_store(2'((i + 1) % 4), op_tag[other], op_x[other], op_y[other], 4'h0, 64'h0));
      ahead_fetches.push_back(other);
    end
    start_phase();
    while (op_state[first] != 3) @(negedge clk);
    wait_cycles(300);
    foreach (ahead_blends[i])
      if (op_state[ahead_blends[i]] < 2)
        fail("bench: a BLEND of the next tile was not taken while the writeback was held");
    foreach (ahead_fetches[i])
      if (op_beats_got[ahead_fetches[i]] != 0)
        fail($sformatf("FETCH tag %h at index %0d of slice 2 answered while the held sweep had not reached it",
                       op_tag[ahead_fetches[i]], pixel_index(op_x[ahead_fetches[i]], op_y[ahead_fetches[i]])));
    foreach (ahead_checked[c]) begin
      int s;
      int position;
      int answered;
      s = ahead_checked[c];
      position = 0;
      answered = 0;
      foreach (ahead_blends[i]) begin
        bit expected;
        string outcome;
        if (ahead_slices[i] != s) continue;
        expected = position < 4;
        outcome = expected ? "was not answered" : "was answered beyond the four allowed";
        if ((op_state[ahead_blends[i]] == 3) != expected)
          fail($sformatf("answers ahead of the sweep: BLEND tag %h, number %0d of slice %0d at index %0d, %s with the writeback held",
                         op_tag[ahead_blends[i]], position + 1, s,
                         pixel_index(op_x[ahead_blends[i]], op_y[ahead_blends[i]]), outcome));
        if (op_state[ahead_blends[i]] == 3) answered++;
        position++;
      end
      $display("slice %0d: %0d of its %0d BLENDs waiting for the held sweep answered ahead of it", s, answered,
               position);
    end
    wb_block = 1'b0;
    wait_phase("BLENDs answered ahead of the sweep");

    // Message model, TILE_END guard: a TILE_END that arrives while the sweep runs waits, and with it an operation
    // at a pixel index that the running sweep has already cleared
    phase_clear();
    gen_state(2'd1, 4'hf, 64'h0011_0022_0033_0044);
    wb_block = 1'b1;
    first = gen_op(2'd2, OP_TILE_END, 0, 0, 0, 0);
    gen_state(2'd0, 4'hf, 64'h0);
    second = gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0);
    third = gen_op(2'd0, OP_BLEND, 5'd0, 5'd0, 4'hf, test_color(4200));
    start_phase();
    while (op_state[first] != 3) @(negedge clk);
    wait_cycles(300);
    if (op_beats_got[second] != 0 || op_beats_got[third] != 0)
      fail("a TILE_END, or an operation after it, was answered while the previous sweep was held");
    wb_block = 1'b0;
    while (op_state[second] != 3) @(negedge clk);
    if (wb_position + 8 < tile_beat_count[0])
      fail($sformatf("TILE_END answered with %0d of the previous tile's %0d writeback beats taken", wb_position,
                     tile_beat_count[0]));
    wait_phase("TILE_END during a sweep");

    // the tile after the directed cases
    phase_clear();
    first = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("writeback after the directed cases");
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic run_order_own();
    int index;
    core_reset_request = RESET_CYCLES;
    axi_reset_request = AXI_RESET_CYCLES;
    @(negedge clk);
    while (!rst_n || !axi_aresetn || guard_left > 0) @(negedge clk);
    phase_clear();
    model_reset(1'b1);
    model_tag = 0;
    gen_admission_sweep();
    gen_order_cases();
    gen_state(2'd2, 4'hd, 64'h0003_0100_0200_0300);
    index = gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0);
    gen_admission_sweep();
    gen_state(2'd0, 4'hf, 64'h0);
    index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("order cases");
    wait_cycles(60);
    check_status(1);
    axi_write(ADDR_STATUS, 32'h0, 4'hf);
    check_status(1);
    axi_write(ADDR_STATUS, 32'h1, 4'hf);
    check_status(0);
  endtask

  // FP16 pixels with samples more than three exponents below the largest, whose low bits the resolve drops, so
  // every lane here resolves differently from an exactly rounded average
  task automatic run_resolve_own();
    int index;
    logic [4:0] pixel_x [3] = '{5'd10, 5'd11, 5'd23};
    logic [4:0] pixel_y [3] = '{5'd17, 5'd17, 5'd30};
    logic [63:0] samples [3][4] = '{
      '{64'h3c00_3c00_940b_3c00, 64'h0000_940b_bc00_3c00, 64'h0bff_3c00_bc00_3c00, 64'hbc00_3c00_bc00_140b},
      '{64'h8e25_c3cd_5efb_af54, 64'h2208_bf6e_dd33_163c, 64'ha12d_7302_2219_2efb, 64'h8aeb_f20f_5fc1_9213},
      '{64'h0fc4_1ce4_dc63_1b57, 64'h4115_0e91_f75f_a8bc, 64'hc144_8acc_f672_28ea, 64'h1a38_9ea4_7796_1161}};
    core_reset_request = RESET_CYCLES;
    axi_reset_request = AXI_RESET_CYCLES;
    @(negedge clk);
    while (!rst_n || !axi_aresetn || guard_left > 0) @(negedge clk);
    phase_clear();
    model_reset(1'b1);
    model_tag = 0;
    for (int p = 0; p < 3; p++)
      for (int s = 0; s < 4; s++)
        index = gen_op(2'((p + s) % 4), OP_BLEND, pixel_x[p], pixel_y[p], 4'(1 << s), samples[p][s]);
    index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("resolve cases");
  endtask

  // a core reset during traffic with a register write in flight, then during a writeback
  task automatic run_reset_core();
    int id;
    int write_id;
    int index;
    bit in_flight;
    logic [31:0] value;

    // design review rows 7 and 14: traffic, an AXI write held in flight, core reset of the minimum length
    gap_percent = 10;
    store_delay_max = 2;
    phase_clear();
    if (!read_scenario("tests/cases/scenario_order.txt")) finish_run();
    phase_active = 1'b1;
    wait_cycles(director_range(250, 450));
    while (unanswered[0] + unanswered[1] + unanswered[2] + unanswered[3] == 0) @(negedge clk);
    write_hold = 1'b1;
    wait_axi();
    value = 32'h5a5a_1234;
    write_id = axi_command(AXI_WRITE, ADDR_CONST_RG, value, 4'hf);
    command_response_delay[write_id] = 40;
    wait_cycles(8);
    in_flight = sample_axi_done <= write_id;
    if (!in_flight) fail("bench: the register write was not in flight at the core reset");
    $display("cycle %0d: core reset with %0d operations unanswered", cycle,
             unanswered[0] + unanswered[1] + unanswered[2] + unanswered[3]);
    core_reset(RESET_CYCLES);
    write_hold = 1'b0;

    // access in the first cycle: operations are presented from the first cycle after the reset
    phase_clear();
    id = axi_command(AXI_READ, ADDR_CONST_RG, 32'h0, 4'h0);
    command_use_model[id] = 1'b0;
    command_read_value[id] = value;
    gen_after_reset(0);
    start_phase();
    wait_phase("first phase after the core reset");
    if (command_aborted[write_id]) fail("register write in flight during the core reset did not complete");
    if (first_accept_after_reset != first_ready_cycle)
      fail($sformatf("first fragment after the core reset accepted at cycle %0d, ready first seen at cycle %0d",
                     first_accept_after_reset, first_ready_cycle));
    $display("cycle %0d: first phase after the core reset done, ready %0d cycles after the reset", cycle,
             first_ready_cycle - reset_release_cycle);

    // design review row 17: core reset during a writeback, then the next tile's beats count from 0
    phase_clear();
    model_reset(1'b0);
    gen_traffic(120, 2000);
    index = gen_op(2'd2, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    while (wb_position < 150) @(negedge clk);
    $display("cycle %0d: core reset at writeback beat %0d", cycle, wb_position);
    core_reset(RESET_CYCLES);
    phase_clear();
    gen_after_reset(1);
    start_phase();
    wait_phase("phase after the core reset during the writeback");
    wait_cycles(50);
  endtask

  // AXI reset alone in the middle of a scenario, registers restored before its next TILE_END
  task automatic run_reset_axi();
    int id;
    int end_index;
    logic [31:0] saved [6];
    gap_percent = 10;
    store_delay_max = 2;
    phase_clear();
    if (!read_scenario("tests/cases/scenario_tiles.txt")) finish_run();
    phase_active = 1'b1;
    end_index = -1;
    for (int k = 0; k < op_kind.size() && end_index < 0; k++) if (op_kind[k] == OP_TILE_END) end_index = k;
    if (end_index < 0) begin
      fail("scenario_tiles has no TILE_END");
      finish_run();
    end
    while (op_state[end_index] < 2) @(negedge clk);
    write_hold = 1'b1;
    while (op_state[end_index] != 3) @(negedge clk);
    wait_cycles(director_range(5, 60));
    wait_in_flight();
    wait_axi();
    saved = register_model;
    id = axi_command(AXI_READ, ADDR_CONTROL, 32'h0, 4'h0);
    command_response_delay[id] = 30;
    wait_cycles(director_range(6, 9));
    if (sample_axi_done > id) fail("bench: the register read was not in flight at the AXI reset");
    $display("cycle %0d: AXI reset with %0d operations answered", cycle, ops_answered);
    axi_reset_request = AXI_RESET_CYCLES;
    @(negedge clk);
    while (master_epoch != axi_epoch) @(negedge clk);

    // queued during the reset, so that it starts on the first edge of reg_clk after it
    read_all_registers_after_reset(expect_dropped == 0 ? 32'hfffffffd : 32'hfffffffc);
    wait_axi();
    for (int r = 0; r < 6; r++) axi_write(8'(4 * r), saved[r], 4'hf);
    write_hold = 1'b0;
    wait_phase("scenario_tiles");
    wait_cycles(100);

    // the AXI reset clears store_dropped, so only a scenario without drops is checked at its end
    if (expect_dropped == 0) check_status(0);
    else $display("note: final store_dropped not checked, the AXI reset cleared it");
  endtask

  task automatic read_all_registers_after_reset(input logic [31:0] status_mask);
    int id;
    for (int r = 0; r < 6; r++) begin
      id = axi_command(AXI_READ, 8'(4 * r), 32'h0, 4'h0);
      command_use_model[id] = 1'b0;
      command_read_value[id] = (r == 0) ? 32'h000000f0 : 32'h0;
    end
    id = axi_command(AXI_READ, ADDR_STATUS, 32'h0, 4'h0);
    command_use_model[id] = 1'b0;
    command_read_value[id] = 32'h0;
    command_read_mask[id] = status_mask;
  endtask

  // reset on the rising (phase 0) or falling (phase 1) edge of reg_clk
  task automatic wait_phase_edge(input int phase);
    @(negedge clk);
    while (sample_reg_clk != (phase == 1)) @(negedge clk);
  endtask

  task automatic run_reset_both();
    int id;
    int index;
    gap_percent = 20;
    fetch_stall_percent = 20;
    wb_stall_percent = 20;
    store_delay_max = 3;
    axi_stall_percent = 20;
    loop_measure = 1'b0;
    for (int event_number = 0; event_number < 2; event_number++) begin

      // random start state, with random stalls: a random length of a scenario file from power-up, then the
      // bench's own traffic, since the file's tags start at 0
      phase_clear();
      if (event_number == 0) begin
        if (!read_scenario("tests/cases/scenario_order.txt")) finish_run();
        phase_active = 1'b1;
      end else begin
        model_reset(1'b0);
        gen_state(2'(director_range(0, 2)), 4'(director_range(1, 15)), test_color(director_range(0, 1000)));
        index = gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0);
        gen_traffic(400, 5000);
        start_phase();
      end
      wait_answered(ops_answered + director_range(30, 300));
      wait_cycles(director_range(0, 40));
      wait_in_flight();
      wait_axi();
      id = axi_command(AXI_WRITE, ADDR_CLEAR_RG, director_random.next(), 4'hf);
      command_response_delay[id] = 30;
      wait_cycles(4);
      wait_phase_edge(event_number);
      $display("cycle %0d: both resets in phase %0d of reg_clk, %0d operations answered", cycle, event_number,
               ops_answered);
      core_reset_request = RESET_CYCLES;
      axi_reset_request = AXI_RESET_CYCLES;
      @(negedge clk);
      while (!rst_n || !axi_aresetn) @(negedge clk);

      // comes up clean: reset registers, cleared tile, tag 0
      read_all_registers_after_reset(32'hfffffffd);
      phase_clear();
      gen_after_reset(event_number);
      start_phase();
      wait_phase("phase after both resets");
      if (!command_aborted[id]) fail("register write in flight during both resets was not aborted by the master");
      check_status(0);
    end

    // AXI reset alone during a transfer, in both phases, while fragments use the current state
    for (int event_number = 0; event_number < 2; event_number++) begin
      phase_clear();
      model_reset(1'b0);
      gen_state(event_number ? 2'd2 : 2'd1, event_number ? 4'hb : 4'h7, 64'h0001_0155_0066_0301);
      index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
      gen_traffic(300, 3000 + event_number * 500);
      start_phase();
      wait_cycles(director_range(250, 400));
      wait_axi();
      id = axi_command(AXI_READ, ADDR_CONTROL, 32'h0, 4'h0);
      command_response_delay[id] = 30;
      wait_cycles(4);
      wait_phase_edge(event_number);
      $display("cycle %0d: AXI reset alone in phase %0d of reg_clk", cycle, event_number);
      axi_reset_request = AXI_RESET_CYCLES;
      @(negedge clk);
      while (master_epoch != axi_epoch) @(negedge clk);
      read_all_registers_after_reset(32'hfffffffc);
      wait_axi();
      for (int r = 0; r < 6; r++) model.shadow[r] = (r == 0) ? 32'h000000f0 : 32'h0;
      index = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
      index = gen_op(2'd2, OP_FETCH, 5'd7, 5'd7, 4'hf, 64'h0);
      void'(gen_store(2'd2, op_tag[index], 5'd7, 5'd7, 4'hf, test_color(77)));
      index = gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0);
      phase_finish_links();
      wait_phase("phase of the AXI reset");
    end
  endtask

  task automatic run_axi();
    int id;
    int index;
    logic [7:0] unmapped [5] = '{8'h1c, 8'h20, 8'h40, 8'h80, 8'hfc};
    axi_stall_percent = 30;

    // reset values and unmapped addresses
    wait_cycles(20);
    read_all_registers();
    axi_read_expect(ADDR_STATUS, 32'h0, 32'hffffffff);
    for (int i = 0; i < 5; i++) axi_read(unmapped[i]);
    for (int i = 0; i < 5; i++) axi_write(unmapped[i], 32'hffffffff, 4'hf);
    read_all_registers();

    // field widths and byte strobes
    for (int r = 0; r < 6; r++) axi_write(8'(4 * r), 32'hffffffff, 4'hf);
    read_all_registers();
    for (int r = 0; r < 6; r++) begin
      axi_write(8'(4 * r), 32'h0, 4'hf);
      for (int b = 0; b < 4; b++) begin
        axi_write(8'(4 * r), 32'ha5c3_9612 + 32'(r * 16 + b), 4'(1 << b));
        axi_read(8'(4 * r));
      end
      axi_write(8'(4 * r), 32'h0, 4'h0);
      axi_write(8'(4 * r), 32'h3cc3_5aa5, 4'h9);
      axi_read(8'(4 * r));
    end

    // address bits [1:0] are ignored
    axi_write(8'h05, 32'h0000_1234, 4'hf);
    axi_read(8'h06);
    axi_read(ADDR_BLEND);
    axi_write(8'h0b, 32'h5566_7788, 4'h6);
    axi_read(8'h09);

    // address before data, data before address
    id = axi_command(AXI_WRITE, ADDR_CONST_RG, 32'h1111_2222, 4'hf);
    command_w_delay[id] = 3;
    id = axi_command(AXI_WRITE, ADDR_CONST_BA, 32'h3333_4444, 4'hf);
    command_aw_delay[id] = 3;
    wait_axi();
    axi_read(ADDR_CONST_RG);
    axi_read(ADDR_CONST_BA);

    // read and write of one register in the same cycle
    for (int r = 0; r < 6; r++) begin
      id = axi_command(AXI_WRITE_READ, 8'(4 * r), 32'h0f0f_0f0f ^ 32'(r * 32'h0101_0101), 4'hf);
      wait_axi();
      axi_read(8'(4 * r));
    end

    // random transfers with stalls
    for (int i = 0; i < 40; i++) begin
      logic [31:0] value;
      value = director_random.next();
      if (value[0]) id = axi_command(AXI_WRITE, {3'b0, value[3:1] == 7 ? 3'd2 : value[3:1], 2'b00},
                                     director_random.next(), value[7:4]);
      else id = axi_command(AXI_READ, {3'b0, value[3:1], 2'b00}, 32'h0, 4'h0);
      command_aw_delay[id] = int'(value[9:8]);
      command_w_delay[id] = int'(value[11:10]);
      command_response_delay[id] = int'(value[13:12]);
      if (!value[0] && value[3:1] == 6) begin
        command_use_model[id] = 1'b0;
        command_read_mask[id] = 32'hfffffffc;
      end
    end
    wait_axi();

    // shadow registers reach the tile at TILE_END, STATUS flags
    phase_clear();
    model_reset(1'b0);
    gen_state(2'd1, 4'h5, 64'h0022_0011_00ff_0080);
    index = gen_op(2'd0, OP_FETCH, 5'd1, 5'd1, 4'hf, 64'h0);
    void'(gen_store(2'd0, op_tag[index], 5'd1, 5'd1, 4'hf, test_color(5)));
    index = gen_op(2'd1, OP_FETCH, 5'd1, 5'd1, 4'hf, 64'h0);
    void'(gen_store(2'd1, op_tag[index], 5'd1, 5'd1, 4'hf, test_color(6)));
    index = gen_op(2'd2, OP_TILE_END, 0, 0, 0, 0);
    index = gen_op(2'd3, OP_FETCH, 5'd1, 5'd1, 4'hf, 64'h0);
    void'(gen_store(2'd3, op_tag[index], 5'd1, 5'd1, 4'h3, 64'h00ff_00ee_00dd_00cc));
    void'(gen_store(2'd3, 16'h7777, 5'd2, 5'd2, 4'hf, 64'h0));
    void'(gen_store(2'd3, op_tag[index], 5'd1, 5'd1, 4'hc, 64'h0001_0002_0003_0004));
    start_phase();
    wait_phase("register phase");
    wait_cycles(60);
    check_status(1);
    axi_write(ADDR_STATUS, 32'h0, 4'hf);
    check_status(1);
    axi_write(ADDR_STATUS, 32'h1, 4'h1);
    check_status(0);

    // sweep_busy after the TILE_END answer, with the first writeback beat held back
    gen_state(2'd0, 4'hf, 64'h0);
    wb_block = 1'b1;
    index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    phase_finish_links();
    while (op_state[index] != 3) @(negedge clk);
    axi_read_expect(ADDR_STATUS, 32'h2, 32'h3);
    wb_block = 1'b0;
    wait_phase("sweep");
    wait_cycles(60);
    axi_read_expect(ADDR_STATUS, 32'h0, 32'hffffffff);
  endtask

  // ---------------------------------------------------------------------------------------------
  // unmatched STOREs around a TILE_END's release

  localparam int RELEASE_GAP = 60;
  localparam int RELEASE_SPREAD = 8;

  // One tile end: a FETCH at pixel index 0 or 127 of a slice with its STORE, the TILE_END taken RELEASE_GAP cycles
  // after the FETCH, when nothing is outstanding, and a FETCH of the next tile at the pixel, whose empty STORE leaves
  // the cleared pixel to the next writeback. Kinds 0 to 2 add an unmatched STORE at the pixel, taken offset cycles
  // after the TILE_END: 0 repeats the FETCH's STORE with another color, 1 has an empty mask and a tag that the phase
  // never uses, and 2 carries the TILE_END's own tag.
  function automatic void gen_release_tile(input int kind, input int offset, input int slice, input logic [1:0] port,
                                           input int salt, output int fetch, output int tile_end, output int stray);
    int next;
    logic [4:0] x;
    logic [4:0] y;
    x = slice_x(slice, kind == 2 ? 127 : 0);
    y = slice_y(slice, kind == 2 ? 127 : 0);
    fetch = gen_op(port, OP_FETCH, x, y, 4'hf, 64'h0);
    void'(gen_store(port, op_tag[fetch], x, y, 4'hf, test_color(salt)));

    stray = -1;
    if (kind >= 0) begin
      case (kind)
        0: void'(gen_store(port + 2'd2, op_tag[fetch], x, y, 4'hf, test_color(salt + 1)));
        1: void'(gen_store(port + 2'd2, op_tag[fetch] ^ 16'h8000, x, y, 4'h0, 64'h0));
        default: void'(gen_store(port + 2'd2, op_tag[fetch] + 16'd1, x, y, 4'hf, test_color(salt + 1)));
      endcase
      stray = store_port.size() - 1;
      store_anchor[stray] = fetch;
      store_anchor_delay[stray] = RELEASE_GAP + offset;
    end

    tile_end = timed_op(port + 2'd1, OP_TILE_END, 0, 0, 0, 0, fetch, RELEASE_GAP);
    if (stray >= 0 && kind == 2 && store_tag[stray] != op_tag[tile_end])
      fail("bench: the unmatched STORE does not carry the TILE_END's tag");
    next = gen_op(port + 2'd3, OP_FETCH, x, y, 4'hf, 64'h0);
    void'(gen_store(port + 2'd3, op_tag[next], x, y, 4'h0, 64'h0));
  endfunction

  // An unmatched STORE taken in every cycle from RELEASE_SPREAD cycles before the TILE_END to RELEASE_SPREAD cycles
  // after its answer, which holds the release with room on both sides, each cycle a tile end of its own. Three passes
  // give every cycle each kind of STORE, in slices of both rows. The STORE must be dropped and flagged, write nothing
  // to either tile, and leave the release, the answers and the sweep as they are. While its request credit is out the
  // release waits, and since the request round trip is the same for every slice of a row, STOREs taken in the same
  // cycle into two slices of one row must give the TILE_END's answer the same delay.
  task automatic run_release_stores();
    int fetch;
    int tile_end;
    int stray;
    int quiet;
    int kind;
    int number;
    int latest_held;
    int row;
    int latency;
    int row_latency [2][$];
    int row_slice [2][$];
    int held [$];
    int unheld [$];
    longint planned;
    string what;
    string after;
    string line;
    string row_name [2] = '{"bottom", "top"};

    // RGBA16F with a clear color that no STORE here writes
    phase_clear();
    gen_state(2'd0, 4'hf, 64'h3c00_3800_3400_3000);
    void'(gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0));
    start_phase();
    wait_phase("state for the release cases");

    // answer latency of the TILE_END without a STORE
    phase_clear();
    gen_release_tile(-1, 0, 0, 2'd0, 16000, fetch, tile_end, stray);
    run_timed_phase("TILE_END without an unmatched STORE");
    quiet = int'(op_answer_cycle[tile_end] - op_accept[tile_end]);
    wait_cycles(40);
    check_status(0);

    number = 0;
    latest_held = -RELEASE_SPREAD - 1;
    for (int r = 0; r < 2; r++)
      for (int k = 0; k <= quiet + 2 * RELEASE_SPREAD; k++) begin
        row_latency[r].push_back(-1);
        row_slice[r].push_back(-1);
      end
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = -RELEASE_SPREAD; offset <= quiet + RELEASE_SPREAD; offset++) begin
        int slice;
        kind = (offset + RELEASE_SPREAD + pass) % 3;
        slice = (offset + RELEASE_SPREAD + 3 * pass) % 8;
        phase_clear();
        gen_release_tile(kind, offset, slice, 2'(number), 16010 + 2 * number, fetch, tile_end, stray);
        number++;
        what = $sformatf("unmatched STORE of kind %0d taken %0d cycles after the TILE_END", kind, offset);
        run_timed_phase(what);

        // the STORE went in its planned cycle
        planned = op_accept[fetch] + RELEASE_GAP;
        if (op_accept[tile_end] != planned)
          fail($sformatf("bench: %s: TILE_END taken at cycle %0d, planned for %0d", what, op_accept[tile_end], planned));
        if (store_accept[stray] != planned + offset)
          fail($sformatf("bench: %s: STORE taken at cycle %0d, planned for %0d", what, store_accept[stray],
                         planned + offset));
        latency = int'(op_answer_cycle[tile_end] - op_accept[tile_end]);
        row = slice / 4;
        if (row_latency[row][offset + RELEASE_SPREAD] < 0) begin
          row_latency[row][offset + RELEASE_SPREAD] = latency;
          row_slice[row][offset + RELEASE_SPREAD] = slice;
        end else if (row_latency[row][offset + RELEASE_SPREAD] != latency) begin
          fail($sformatf("%s into slice %0d: TILE_END answered %0d cycles after it was taken, %0d with the STORE into slice %0d of the same row",
                         what, slice, latency, row_latency[row][offset + RELEASE_SPREAD],
                         row_slice[row][offset + RELEASE_SPREAD]));
        end
        if (latency > quiet) begin
          held.push_back(offset);
          if (offset > latest_held) latest_held = offset;
        end else if (store_accept[stray] < op_answer_cycle[tile_end]) begin
          unheld.push_back(offset);
        end

        wait_cycles(40);
        check_status(1);
        axi_write(ADDR_STATUS, 32'h1, 4'h1);
        check_status(0);
      end
    end

    // the last tile's cleared pixel is written back too
    phase_clear();
    void'(gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0));
    start_phase();
    wait_phase("writeback after the release cases");

    // A STORE taken before the answer, later than every one that held the release, reached the unit after the flags
    // were sampled.
    after = "";
    foreach (unheld[i]) if (unheld[i] > latest_held) after = {after, $sformatf(" %0d", unheld[i])};
    $display("%0d unmatched STOREs from %0d to %0d cycles after a TILE_END, whose answer came %0d cycles after it without one",
             number, -RELEASE_SPREAD, quiet + RELEASE_SPREAD, quiet);
    $display("the answer was held by %0d of them, the latest taken %0d cycles after the TILE_END; taken before the answer without holding it, after those:%s",
             held.size(), latest_held, after);
    for (int r = 0; r < 2; r++) begin
      line = "";
      foreach (row_latency[r][k]) line = {line, $sformatf(" %0d", row_latency[r][k])};
      $display("TILE_END answer latency with the STORE in the %s row, from offset %0d, -1 where none went there:%s",
               row_name[r], -RELEASE_SPREAD, line);
    end
    if (after == "") fail("bench: no unmatched STORE reached the unit between the sampled flags and the release");
  endtask

  // ---------------------------------------------------------------------------------------------
  // cases for blend corners, table entries and stalled fetch returns

  // both resets, then the reset state with a cleared tile and tag 0
  task automatic restart_unit();
    core_reset_request = RESET_CYCLES;
    axi_reset_request = AXI_RESET_CYCLES;
    @(negedge clk);
    while (!rst_n || !axi_aresetn || guard_left > 0) @(negedge clk);
    phase_clear();
    model_reset(1'b1);
    model_tag = 0;
  endtask

  // pixel of slice s at pixel index q
  function automatic logic [4:0] slice_x(input int s, input int q);
    return 5'(4 * (q % 8) + (s % 4));
  endfunction

  function automatic logic [4:0] slice_y(input int s, input int q);
    return 5'(2 * (q / 8) + s / 4);
  endfunction

  int row_slices [2] = '{3, 4};

  // blend state of the bench's FP16 model for the current tile
  logic [14:0] corner_state = '0;
  logic [63:0] corner_constant = '0;

  function automatic logic [14:0] blend_code(input logic [2:0] source_color, input logic [2:0] destination_color,
                                             input logic [2:0] source_alpha, input logic [2:0] destination_alpha,
                                             input logic [1:0] operation);
    return {1'b1, operation, destination_alpha, source_alpha, destination_color, source_color};
  endfunction

  function automatic void gen_blend_state(input logic [14:0] state, input logic [63:0] constant,
                                          input logic [63:0] clear);
    gen_write(ADDR_CONTROL, 32'h000000f0, 4'hf);
    gen_write(ADDR_BLEND, {17'h0, state}, 4'hf);
    gen_write(ADDR_CONST_RG, constant[31:0], 4'hf);
    gen_write(ADDR_CONST_BA, constant[63:32], 4'hf);
    gen_write(ADDR_CLEAR_RG, clear[31:0], 4'hf);
    gen_write(ADDR_CLEAR_BA, clear[63:32], 4'hf);
  endfunction

  function automatic void gen_blend_tile_end(input logic [1:0] port);
    void'(gen_op(port, OP_TILE_END, 0, 0, 0, 0));
    corner_state = model.shadow[1][14:0];
    corner_constant = {model.shadow[3], model.shadow[2]};
  endfunction

  // a BLEND that the bench's FP16 model blends
  function automatic int gen_fp16_blend(input logic [1:0] port, input logic [4:0] x, input logic [4:0] y,
                                        input logic [3:0] mask, input logic [63:0] color);
    int index;
    int pixel;
    if (model.format == 2'd1 || model.format == 2'd2) fail("bench model blends RGBA16F only");
    index = add_op(port, 16'(model_tag), OP_BLEND, x, y, mask, color);
    model_tag++;
    pixel = int'(y) * 32 + int'(x);
    for (int s = 0; s < 4; s++)
      if (mask[s])
        model.words[pixel][s] = merge_write(model.format, model.write_mask, model.words[pixel][s],
                                            fp16_blend(corner_state, corner_constant, color, model.words[pixel][s]));
    return index;
  endfunction

  // the bench's FP16 blend against the reference model's vectors
  task automatic check_blend_model();
    int fd;
    string line;
    int count;
    int checked;
    logic [63:0] field [7];
    checked = 0;
    fd = $fopen("tests/cases/blend_vectors.txt", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/blend_vectors.txt");
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%h %h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5],
                      field[6]);
      if (count != 7 || field[0][1:0] == 2'd1 || field[0][1:0] == 2'd2) continue;
      checked++;
      if (merge_write(field[0][1:0], field[2][3:0], field[5],
                      fp16_blend(field[1][14:0], field[3], field[4], field[5])) != field[6])
        fail($sformatf("bench FP16 blend disagrees with blend_vectors: %s", line));
    end
    $fclose(fd);
    if (checked < 1000) fail($sformatf("only %0d RGBA16F blend vectors for the bench model", checked));
  endtask

  // Significand whose low `shift` bits fall below the grid of a subnormal product, set to a rounding case:
  // a tie with an even or odd kept part, a tie with one more low bit, just below a tie, or left random.
  function automatic logic [10:0] rounding_significand(input int shift, input int pattern, input logic [31:0] value);
    logic [10:0] significand;
    logic [10:0] dropped;
    logic [10:0] half;
    significand = {1'b1, value[9:0]};
    dropped = 11'((1 << shift) - 1);
    half = 11'(1 << (shift - 1));
    case (pattern % 5)
      0: significand = (significand & ~dropped & ~11'(1 << shift)) | half;
      1: significand = (significand & ~dropped) | 11'(1 << shift) | half;
      2: significand = (significand & ~dropped) | half | ((shift > 1) ? 11'(1 << (value[15:12] % (shift - 1))) : 11'd0);
      3: significand = (significand & ~dropped) | (half - 11'd1);
      default: ;
    endcase
    significand[10] = 1'b1;
    return significand;
  endfunction

  // power of two 2^exponent, for exponent from -24 to 15
  function automatic logic [15:0] fp16_power(input int exponent);
    if (exponent >= -14) return {1'b0, 5'(exponent + 15), 10'd0};
    return {6'd0, 10'(1 << (exponent + 24))};
  endfunction

  // products that land in the subnormal range on a rounding case, source side: color times source alpha and
  // alpha times the constant 2^-14
  function automatic logic [63:0] subnormal_product_source(input int block);
    logic [31:0] value;
    logic [63:0] color;
    int power;
    int shift;
    int alpha_shift;
    logic [15:0] power_value;
    value = 32'(block + 1) * 32'h9e3779b1;
    color = '0;
    if (block % 2 == 0) begin
      power = 1 + int'(value[4:0]) % 24;
      power_value = fp16_power(-power);
      color[63:48] = {value[31], power_value[14:0]};
      for (int lane = 0; lane < 3; lane++) begin
        logic [31:0] lane_value;
        logic [10:0] significand;
        lane_value = value ^ (32'(lane + 1) * 32'h85ebca6b);
        shift = 1 + int'(lane_value[27:20]) % ((power < 10) ? power : 10);
        significand = rounding_significand(shift, block / 2 + lane, lane_value);
        color[lane*16 +: 16] = {lane_value[30], 5'(1 - shift + power), significand[9:0]};
      end
    end else begin
      logic [10:0] alpha;
      alpha_shift = int'(value[6:5]) % 5;
      shift = 1 + int'(value[11:8]) % 10;
      alpha = rounding_significand(shift, block / 2, value);
      color[63:48] = {value[31], 5'(15 - alpha_shift), alpha[9:0]};
      for (int lane = 0; lane < 3; lane++) begin
        int lane_shift;
        lane_shift = (lane == 0) ? shift : 1 + (shift + 3 * lane) % 10;
        power_value = fp16_power(-14 - lane_shift + alpha_shift);
        color[lane*16 +: 16] = {value[28 + lane], power_value[14:0]};
      end
    end
    return color;
  endfunction

  // values that FP16 arithmetic treats specially, and some ordinary ones
  function automatic logic [15:0] special_value(input int number);
    logic [15:0] values [32] = '{16'h0000, 16'h8000, 16'h0001, 16'h8001, 16'h03ff, 16'h83ff, 16'h0400, 16'h8400,
                                 16'h3800, 16'hb800, 16'h3bff, 16'hbbff, 16'h3c00, 16'hbc00, 16'h3c01, 16'h7bff,
                                 16'hfbff, 16'h7c00, 16'hfc00, 16'h7e00, 16'h7c01, 16'hfe00, 16'h7fff, 16'h0200,
                                 16'h1400, 16'h2e66, 16'ha0f0, 16'h5640, 16'h0010, 16'h8100, 16'h3555, 16'hc000};
    return values[number % 32];
  endfunction

  // one tile of BLENDs with full masks, each 4x2 block one color so that every slice blends every case
  function automatic void gen_corner_tile(input int kind);
    for (int block = 0; block < 128; block++) begin
      logic [63:0] color;
      logic [31:0] value;
      logic [15:0] alpha;
      value = 32'(block + 7 * kind) * 32'h9e3779b1;
      alpha = fp16_power(-1 - block % 24);
      case (kind)
        0: color = subnormal_product_source(block);
        1: color = {value[31], alpha[14:0], value[15:0] & 16'h7bff, special_value(block), special_value(block + 9)};
        default: color = {special_value(block + 27), special_value(block + 18), special_value(block + 9),
                          special_value(block)};
      endcase
      for (int k = 0; k < 8; k++)
        void'(gen_fp16_blend(2'((block * 8 + k) % 4), 5'(4 * (block % 8) + k % 4), 5'(2 * (block / 8) + k / 4), 4'hf,
                             color));
    end
  endfunction

  // Two BLENDs at every pixel. The first writes its color over the cleared pixel, and the second blends that color
  // with one minus its alpha, which is negative at every exponent from 15 to 30. Red and green are subnormal with
  // the leading one at every position.
  function automatic void gen_destination_tile();
    for (int pass = 0; pass < 2; pass++) begin
      for (int pixel = 0; pixel < 1024; pixel++) begin
        logic [31:0] value;
        logic [63:0] color;
        logic [9:0] red;
        logic [9:0] green;
        int red_top;
        int green_top;
        value = 32'(pixel + 1) * 32'h9e3779b1;
        green_top = pixel % 10;
        red_top = (pixel / 10) % 10;
        green = (10'(1) << green_top) | (value[9:0] & ((10'(1) << green_top) - 10'd1));
        red = (10'(1) << red_top) | (value[19:10] & ((10'(1) << red_top) - 10'd1));
        color = {1'b1, 5'(15 + pixel % 16), value[29:20], value[30], 5'(1 + value[4:0] % 29), value[14:5],
                 value[31], 5'd0, green, value[15], 5'd0, red};
        if (pass == 1) color = 64'h0;
        void'(gen_fp16_blend(2'(pixel % 4), 5'(pixel % 32), 5'(pixel / 32), 4'hf, color));
      end
    end
  endfunction

  // FP16 products rounded in the subnormal range on both sides, and constant colors that are infinite
  task automatic run_blend_corners();
    check_blend_model();
    restart_unit();

    // source products: color times source alpha, alpha times 2^-14
    gen_blend_state(blend_code(3'd2, 3'd0, 3'd6, 3'd0, 2'd0), 64'h0400_3c00_3c00_3c00, 64'h0);
    gen_blend_tile_end(2'd0);
    gen_corner_tile(0);

    // destination products: the clear color times source alpha, with a tie at a different shift in each channel
    gen_blend_state(blend_code(3'd0, 3'd2, 3'd0, 3'd2, 2'd0), 64'h0, 64'h2aa0_2a40_2900_2880);
    gen_blend_tile_end(2'd1);
    gen_corner_tile(1);

    // infinite constants as source factors
    gen_blend_state(blend_code(3'd6, 3'd0, 3'd6, 3'd0, 2'd0), 64'hfc00_7c00_fc00_7c00, 64'h3c00_3c00_3c00_3c00);
    gen_blend_tile_end(2'd2);
    gen_corner_tile(2);

    // infinite constants as destination factors and in one minus the constant, subtracted
    gen_blend_state(blend_code(3'd7, 3'd6, 3'd7, 3'd6, 2'd1), 64'h8000_0001_7c00_fc00, 64'h7bff_0400_9400_1400);
    gen_blend_tile_end(2'd3);
    gen_corner_tile(3);

    // one minus source alpha of zero, subnormal and special alphas
    gen_blend_state(blend_code(3'd3, 3'd2, 3'd3, 3'd3, 2'd0), 64'h0, 64'h3c00_0001_b800_3555);
    gen_blend_tile_end(2'd0);
    gen_corner_tile(4);

    // one minus negative destination alphas, subnormal destination colors
    gen_blend_state(blend_code(3'd1, 3'd5, 3'd1, 3'd5, 2'd0), 64'h0, 64'h0);
    gen_blend_tile_end(2'd1);
    gen_destination_tile();

    gen_state(2'd0, 4'hf, 64'h0);
    void'(gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0));
    start_phase();
    wait_phase("blend corners");
  endtask

  // Empty FETCHes and BLENDs released at admission while 0 to 29 other entries of a slice's table are held by
  // empty FETCHes that wait for their STOREs, so that the single step of an empty mask is taken with the table at
  // every fill level up to full. A chain of FETCHes at one pixel keeps nonzero data in the read path of the slice.
  // The held FETCHes take ports 0 to 3 in turn, so ports 2 and 3 keep one place of their eight for the chain and
  // the BLENDs. Their STOREs go on port 3, which has no other STORE to hold up.
  task automatic run_token_entries();
    int last;
    int held [$];
    restart_unit();
    loop_measure = 1'b0;
    for (int s = 0; s < 8; s++) begin
      phase_clear();
      held.delete();
      for (int j = 0; j < 30; j++) begin
        int index;
        index = gen_fetch_store(2'd2, slice_x(s, 127), slice_y(s, 127), 4'hf, test_color(6000 + 8 * j + s));
        index = gen_op(2'd3, OP_BLEND, slice_x(s, j), slice_y(s, j), 4'h0, test_color(6300 + 8 * j + s));
        last = gen_op(2'(j % 4), OP_FETCH, slice_x(s, 32 + j), slice_y(s, 32 + j), 4'h0, 64'h0);
        void'(gen_store(2'd3, op_tag[last], slice_x(s, 32 + j), slice_y(s, 32 + j), 4'h0, 64'h0));
        held.push_back(store_port.size() - 1);
      end
      foreach (held[i]) begin
        store_anchor[held[i]] = last;
        store_anchor_delay[held[i]] = 4;
      end
      start_phase();
      wait_phase("empty masks at every table entry");
    end
    phase_clear();
    gen_state(2'd0, 4'hf, 64'h0);
    last = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("writeback after the empty masks");
    loop_measure = 1'b1;
  endtask

  // Fetch returns held back while FETCHes and BLENDs of one slice per port are released, 20 beats per port, so
  // that the response credits of the slice run out. The later rounds read the earlier rounds' STOREs.
  task automatic run_held_returns();
    int last;
    for (int round = 0; round < 4; round++) begin
      phase_clear();
      for (int k = 0; k < 8; k++) begin
        for (int p = 0; p < 4; p++) begin
          int s;
          s = p + 4 * (round % 2);
          if (k % 2 == 0)
            last = gen_fetch_store(2'(p), slice_x(s, k / 2), slice_y(s, k / 2), 4'hf,
                                   test_color(7000 + 32 * round + 4 * k + p));
          else
            last = gen_op(2'(p), OP_BLEND, slice_x(s, 4 + k / 2), slice_y(s, 4 + k / 2), 4'hf,
                          test_color(7200 + 32 * round + 4 * k + p));
        end
      end
      for (int p = 0; p < 4; p++) fetch_block[p] = 1'b1;
      start_phase();
      while (op_state[last] < 2) @(negedge clk);
      wait_cycles(60);
      for (int p = 0; p < 4; p++) fetch_block[p] = 1'b0;
      wait_phase("fetch returns held back");
    end
  endtask

  // FETCHes released by retirements while every fetch return is held back, 16 in one slice, so that their first
  // reads wait together and then go out by priority. FETCH A[i] is followed at its pixel by FETCH B[i], and the
  // STOREs of A come while the returns are held. The groups are admitted as A[0..7], B[0..7], A[8..15],
  // B[8..15], so that B stands in entries 8 to 15 and 24 to 31 of the table. Each port sends the STOREs of
  // A[4..7], then of A[12..15] and A[8..11] newest first, and those of A[0..3] last, so that B[0..3] in entries 8 to
  // 11 are released last. Each port sends four of A and four of B, all eight that the cluster rule allows while A
  // waits for its STOREs, and each port's STOREs of A come before its STOREs of B.
  task automatic run_held_first_reads();
    for (int s = 0; s < 8; s++) begin
      int fetch_a [16];
      int fetch_b [16];
      int stores [$];
      stores.delete();
      phase_clear();
      for (int group = 0; group < 2; group++) begin
        for (int i = 8 * group; i < 8 * group + 8; i++)
          fetch_a[i] = gen_op(2'(i % 4), OP_FETCH, slice_x(s, i), slice_y(s, i), 4'hf, 64'h0);

        // the colors of A[0..3] enter the model here, ahead of B, and their STOREs are queued last
        for (int i = 8 * group + 7; i >= 8 * group; i--) begin
          if (i >= 4)
            stores.push_back(gen_store_of(2'(i % 4), fetch_a[i], 4'hf, test_color(8000 + 16 * s + i)));
          else
            model.write_samples(int'(slice_y(s, i)) * 32 + int'(slice_x(s, i)), 4'hf, test_color(8000 + 16 * s + i));
        end
        for (int i = 8 * group; i < 8 * group + 8; i++)
          fetch_b[i] = gen_op(2'((i + 1 + i / 8) % 4), OP_FETCH, slice_x(s, i), slice_y(s, i), 4'hf, 64'h0);
      end
      for (int i = 3; i >= 0; i--) begin
        void'(add_store(fetch_a[i], 2'(i % 4), op_tag[fetch_a[i]], slice_x(s, i), slice_y(s, i), 4'hf,
                        test_color(8000 + 16 * s + i)));
        stores.push_back(store_port.size() - 1);
      end
      for (int i = 0; i < 16; i++)
        void'(gen_store_of(2'((i + 1 + i / 8) % 4), fetch_b[i], 4'hf, test_color(8200 + 16 * s + i)));
      foreach (stores[k]) begin
        store_anchor[stores[k]] = fetch_b[15];
        store_anchor_delay[stores[k]] = 1000000;
      end
      start_phase();
      for (int i = 0; i < 16; i++) while (op_state[fetch_a[i]] != 3) @(negedge clk);
      while (op_state[fetch_b[15]] < 2) @(negedge clk);
      for (int p = 0; p < 4; p++) fetch_block[p] = 1'b1;
      wait_cycles(12);
      foreach (stores[k]) store_anchor_delay[stores[k]] = 0;
      foreach (stores[k]) while (store_state[stores[k]] != 2) @(negedge clk);
      wait_cycles(40);
      for (int p = 0; p < 4; p++) fetch_block[p] = 1'b0;
      wait_phase("first reads of FETCHes released together");
    end
  endtask

  // The same in one slice with an empty FETCH held in front, so that the FETCHes released while the returns are
  // held stand in entries 9 to 16 of the table. The beats of three other FETCHes fill the slice's response path
  // first and the STOREs come oldest first, so these FETCHes find no response credit at release and take their
  // first reads by priority once the returns flow again.
  task automatic run_held_first_reads_behind(input int s);
    int held;
    int filler;
    int fetch_a [8];
    int fetch_b [8];
    int stores [$];
    phase_clear();
    held = gen_op(2'd1, OP_FETCH, slice_x(s, 20), slice_y(s, 20), 4'h0, 64'h0);
    void'(gen_store(2'd1, op_tag[held], slice_x(s, 20), slice_y(s, 20), 4'h0, 64'h0));
    stores.push_back(store_port.size() - 1);
    for (int i = 0; i < 8; i++)
      fetch_a[i] = gen_op(2'd0, OP_FETCH, slice_x(s, i), slice_y(s, i), 4'hf, 64'h0);
    for (int i = 0; i < 8; i++) begin
      void'(gen_store(2'd0, op_tag[fetch_a[i]], slice_x(s, i), slice_y(s, i), 4'hf, test_color(8400 + i)));
      stores.push_back(store_port.size() - 1);
    end
    for (int i = 0; i < 8; i++)
      fetch_b[i] = gen_fetch_store(2'(1 + i / 4), slice_x(s, i), slice_y(s, i), 4'hf, test_color(8500 + i));

    // Beats that fill the slice's response path while the returns are held, twelve for one port, more than its
    // receive queue and both output registers take
    for (int i = 0; i < 3; i++)
      filler = gen_fetch_store(2'd3, slice_x(s, 24 + i), slice_y(s, 24 + i), 4'hf, test_color(8600 + i));

    foreach (stores[k]) begin
      store_anchor[stores[k]] = fetch_b[7];
      store_anchor_delay[stores[k]] = 1000000;
    end
    start_phase();
    for (int i = 0; i < 8; i++) while (op_state[fetch_a[i]] != 3) @(negedge clk);
    while (op_state[fetch_b[7]] < 2) @(negedge clk);
    for (int p = 0; p < 4; p++) fetch_block[p] = 1'b1;
    while (op_state[filler] < 2) @(negedge clk);
    wait_cycles(20);
    foreach (stores[k]) store_anchor_delay[stores[k]] = 0;
    while (store_state[stores[stores.size() - 1]] != 2) @(negedge clk);
    wait_cycles(40);
    for (int p = 0; p < 4; p++) fetch_block[p] = 1'b0;
    wait_phase("first reads by priority in the upper half of the table");
  endtask

  // A FETCH released by a retirement in slice 4 while the other three slices of the west half return beats of
  // FETCHes released at admission to the same port. Its first beat goes ahead of those beats, and no other first
  // beat or STORE competes with it, so the loop must keep to the top row's plan of twelve rows (11 cycles measured).
  task automatic run_loop_contention();
    int fetch_a;
    int fetch_b;
    int other;
    int west [3] = '{0, 1, 5};
    restart_unit();
    loop_case_bound = 11;
    for (int round = 0; round < 24; round++) begin
      logic [1:0] port;
      logic [1:0] other_port;
      phase_clear();
      port = 2'(round % 4);
      other_port = port + 2'd1;
      fetch_a = timed_op(other_port, OP_FETCH, slice_x(4, round), slice_y(4, round), 4'hf, 64'h0, -1, 0);
      timed_store(other_port, fetch_a, 4'hf, test_color(12000 + 2 * round), -1, 0);
      fetch_b = timed_op(port, OP_FETCH, slice_x(4, round), slice_y(4, round), 4'hf, 64'h0, -1, 0);
      timed_store(port, fetch_b, 4'hf, test_color(12001 + 2 * round), -1, 0);
      for (int k = 0; k < 3; k++) begin
        other = timed_op(port, OP_FETCH, slice_x(west[k], 40 + round), slice_y(west[k], 40 + round), 4'hf, 64'h0,
                         fetch_a, 6 + round);
        timed_store(port, other, 4'hf, test_color(12100 + 3 * round + k), -1, 0);
      end
      run_timed_phase("FETCH loop against plain beats at its port");
    end
    loop_case_bound = LOOP_BOUND;
  endtask

  // FETCH loops in slice 4 while the previous tile is swept, with 0 to 25 other entries of the slice's table held
  // by empty FETCHes, and once with the second FETCH admitted into an entry that a STORE has just freed. The held
  // FETCHes are spread over the ports as far as each port's other FETCHes leave room in its eight. Four
  // STOREs of a FETCH in slice 6 end in the cycle of the loop's STORE, so the SWEEP that they hold back reaches
  // slice 4 in the next cycle and takes the read that the released FETCH would have made then. That FETCH's first
  // beat meets plain beats of slices 0, 5 and 1 at its port, in three alignments with their round robin, and must
  // still go first, so that the loop keeps to the specification's bound. The loops start 170 cycles after the
  // TILE_END, when the sweep has passed every index that they use.
  task automatic run_loop_during_sweep();
    int tile_end;
    int fetch_a;
    int fetch_b;
    int stream;
    int other;
    int freed;
    int last;
    int held [$];
    int loops [$];
    int timed_stores [$];
    int west [3] = '{0, 5, 1};
    int loop;
    int longest;
    int measured;
    restart_unit();
    longest = 0;
    measured = 0;
    for (int variant = 0; variant <= 26; variant++) begin
      logic [1:0] port;
      logic [1:0] first_port;
      logic [1:0] stream_port;
      logic [1:0] held_port;
      bit reuse;
      int fill;
      phase_clear();
      held.delete();
      loops.delete();
      timed_stores.delete();
      reuse = variant == 26;
      fill = reuse ? 0 : variant;
      port = 2'(variant % 4);
      first_port = port + 2'd1;
      stream_port = port + 2'd2;
      held_port = port + 2'd3;
      tile_end = gen_op(held_port, OP_TILE_END, 0, 0, 0, 0);

      // Table entries held until the loops are done, eight on the TILE_END's port, seven on each port with one
      // loop FETCH per step, and three on the loop's port, where the second FETCH of the next step and the three
      // plain FETCHes take the rest.
      for (int k = 0; k < fill; k++) begin
        logic [1:0] fill_port;
        if (k < 21) fill_port = (k % 3 == 0) ? held_port : ((k % 3 == 1) ? first_port : stream_port);
        else fill_port = (k == 21) ? held_port : port;
        other = gen_op(fill_port, OP_FETCH, slice_x(4, 3 + k), slice_y(4, 3 + k), 4'h0, 64'h0);
        void'(gen_store(held_port, op_tag[other], slice_x(4, 3 + k), slice_y(4, 3 + k), 4'h0, 64'h0));
        held.push_back(store_port.size() - 1);
      end

      for (int align = 0; align < 3; align++) begin
        // an entry taken before the first FETCH and freed before the second
        if (reuse) begin
          other = timed_op(held_port, OP_FETCH, slice_x(4, 3 + align), slice_y(4, 3 + align), 4'h0, 64'h0,
                           tile_end, 156 + 60 * align);
          void'(gen_store(held_port, op_tag[other], slice_x(4, 3 + align), slice_y(4, 3 + align), 4'h0, 64'h0));
          freed = store_port.size() - 1;
        end

        fetch_a = timed_op(first_port, OP_FETCH, slice_x(4, align), slice_y(4, align), 4'hf, 64'h0, tile_end,
                           170 + 60 * align);
        timed_store(first_port, fetch_a, 4'hf, test_color(13000 + 8 * variant + 2 * align), fetch_a, 24);
        timed_stores.push_back(store_port.size() - 1);

        // one STORE per sample, the last in the cycle of the loop's STORE
        stream = timed_op(stream_port, OP_FETCH, slice_x(6, align), slice_y(6, align), 4'hf, 64'h0, fetch_a, 0);
        for (int s = 0; s < 4; s++) begin
          timed_store(stream_port, stream, 4'(1 << s), test_color(13300 + 16 * variant + 4 * align + s), fetch_a,
                      21 + s);
          timed_stores.push_back(store_port.size() - 1);
        end

        fetch_b = timed_op(port, OP_FETCH, slice_x(4, align), slice_y(4, align), 4'hf, 64'h0, reuse ? fetch_a : -1,
                           reuse ? 10 : 0);
        timed_store(port, fetch_b, 4'hf, test_color(13001 + 8 * variant + 2 * align), -1, 0);
        loops.push_back(fetch_b);
        if (reuse) begin
          store_anchor[freed] = fetch_a;
          store_anchor_delay[freed] = 4;
        end

        for (int k = 0; k < 3; k++) begin
          other = timed_op(port, OP_FETCH, slice_x(west[k], align), slice_y(west[k], align), 4'hf, 64'h0, fetch_a,
                           18 + align);
          timed_store(port, other, 4'hf, test_color(13600 + 16 * variant + 4 * align + k), -1, 0);
        end
        last = fetch_a;
      end
      foreach (held[i]) begin
        store_anchor[held[i]] = last;
        store_anchor_delay[held[i]] = 60;
      end
      run_timed_phase("FETCH loops during the previous tile's sweep");

      // The STOREs must be taken in the planned cycles, or the SWEEP is not held back to the loop's STORE.
      foreach (timed_stores[i]) begin
        int index;
        longint planned;
        index = timed_stores[i];
        planned = op_accept[store_anchor[index]] + store_anchor_delay[index];
        if (store_accept[index] != planned)
          fail($sformatf("bench: STORE of tag %h taken at cycle %0d, planned for cycle %0d", store_tag[index],
                         store_accept[index], planned));
      end

      // every loop is one that the bench can time
      foreach (loops[i]) begin
        if (op_loop_start[loops[i]] < 0) begin
          fail($sformatf("loop of FETCH tag %h during the sweep was not measured", op_tag[loops[i]]));
        end else begin
          loop = int'(op_answer_cycle[loops[i]] - op_loop_start[loops[i]]);
          if (loop > longest) longest = loop;
        end
      end
      measured += loops.size();
    end
    $display("%0d loops during a sweep, the longest %0d cycles", measured, longest);
  endtask

  // Port 0 holds its fetch returns while the answers of its BLENDs fill the response path of slice 4, whose table is
  // full. The BLENDs of port 1 were answered and their answers taken, so they must still read, write and free
  // their entries. That admits the next BLENDs of port 1 that wait for entries, and the BLEND after them in slice 0.
  // The 15 held FETCHes stand eight on port 2 and seven on port 3, beside the watched BLEND, and port 1 sends its
  // second eight as the answers of its first eight are taken, so that every port stays within its eight. The
  // second eight cannot be answered while port 0 holds its returns, so port 1 takes no held FETCH.
  task automatic run_held_port_entries();
    int held [$];
    int index;
    int watched;
    longint start;
    phase_clear();
    for (int k = 0; k < 15; k++) begin
      index = gen_op(2'(2 + k / 8), OP_FETCH, slice_x(4, k), slice_y(4, k), 4'h1, 64'h0);
      void'(gen_store(2'(2 + k / 8), op_tag[index], slice_x(4, k), slice_y(4, k), 4'h1, test_color(9000 + k)));
      held.push_back(store_port.size() - 1);
    end
    for (int k = 0; k < 8; k++)
      index = gen_op(2'd1, OP_BLEND, slice_x(4, 16 + k), slice_y(4, 16 + k), 4'hf, test_color(9100 + k));
    for (int k = 0; k < 8; k++)
      index = gen_op(2'd0, OP_BLEND, slice_x(4, 24 + k), slice_y(4, 24 + k), 4'hf, test_color(9200 + k));
    for (int k = 0; k < 8; k++)
      index = gen_op(2'd1, OP_BLEND, slice_x(4, 32 + k), slice_y(4, 32 + k), 4'hf, test_color(9300 + k));
    watched = gen_op(2'd3, OP_BLEND, slice_x(0, 0), slice_y(0, 0), 4'hf, test_color(9400));
    foreach (held[i]) begin
      store_anchor[held[i]] = watched;
      store_anchor_delay[held[i]] = 1000000;
    end
    fetch_block[0] = 1'b1;
    start_phase();
    start = cycle;
    while (op_state[watched] != 3 && cycle - start < 1000) @(negedge clk);
    if (op_state[watched] != 3)
      fail($sformatf("BLEND tag %h in slice 0 not answered in %0d cycles while port 0 held its fetch returns, behind BLENDs waiting for entries of slice 4",
                     op_tag[watched], cycle - start));
    fetch_block[0] = 1'b0;
    foreach (held[i]) store_anchor_delay[held[i]] = 0;
    gen_state(2'd0, 4'hf, 64'h0);
    index = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    phase_finish_links();
    wait_phase("BLENDs of a held port filling a slice's response path");
  endtask

  task automatic run_held_return_cases();
    restart_unit();
    loop_measure = 1'b0;
    run_held_returns();
    run_held_first_reads();
    run_held_first_reads_behind(2);
    run_held_first_reads_behind(7);
    run_held_port_entries();
    loop_measure = 1'b1;
  endtask

  // Admissions from two cycles before to two after a BLEND's retirement at the pixel, as in the directed cases, with
  // every delay in one slice of each row, because the rows see the retirement in different cycles
  task automatic run_row_admissions();
    int first;
    int second;
    int other;
    int number;
    restart_unit();
    foreach (row_slices[r]) begin
      number = 0;
      for (int variant = 0; variant < 3; variant++) begin
        for (int d = 0; d < 28; d++) begin
          logic [4:0] x;
          logic [4:0] y;
          phase_clear();
          x = slice_x(row_slices[r], number);
          y = slice_y(row_slices[r], number);
          number++;
          first = timed_op(2'd0, OP_BLEND, x, y, variant == 0 ? 4'h0 : 4'hf, test_color(10000 + number), -1, 0);
          if (variant == 2) other = timed_op(2'd2, OP_BLEND, x, y, 4'h0, 64'h0, first, 0);
          second = timed_op(2'd1, d % 3 == 2 ? OP_FETCH : OP_BLEND, x, y, 4'hf, test_color(10100 + number), first, d);
          if (op_kind[second] == OP_FETCH) timed_store(2'd1, second, 4'hf, test_color(10200 + number), -1, 0);
          run_timed_phase("admission around a BLEND's retirement in one slice");
        end
      end
    end
    phase_clear();
    first = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("writeback after the admissions in one slice");
  endtask

  // Core reset during a sweep held by the writeback, two cycles after unmatched STOREs for slice 4 were taken. The
  // unit must come up clean, with its credits and a cleared tile.
  task automatic run_reset_queued_requests();
    int index;
    longint start;
    phase_clear();
    model_reset(1'b0);
    for (int k = 0; k < 8; k++) index = gen_op(2'(k % 4), OP_BLEND, slice_x(4, 8 + k), slice_y(4, 8 + k), 4'hf,
                                               test_color(11000 + k));
    index = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    for (int k = 0; k < 8; k++)
      void'(gen_store(2'(k % 4), 16'hbe00 + 16'(k), slice_x(4, 40 + k), slice_y(4, 40 + k), 4'hf, test_color(11100 + k)));
    wb_block = 1'b1;
    start_phase();
    start = cycle;
    while (stores_done < store_port.size() && cycle - start < 2000) @(negedge clk);
    if (stores_done < store_port.size()) fail("bench: STOREs behind the held sweep were not taken");
    wait_cycles(2);
    $display("cycle %0d: core reset with the writeback held and %0d STOREs sent to slice 4", cycle, stores_done);
    core_reset(RESET_CYCLES);
    wb_block = 1'b0;
    phase_clear();
    gen_after_reset(2);
    start_phase();
    wait_phase("phase after the core reset with queued requests");
    wait_cycles(50);
  endtask

  // While a sweep waits for the held writeback and no ordered operation waits, SWEEPs go out to the last request
  // credit. Each slice of the top row then holds one at its head, stalled on resolve credits, and seven in its
  // buffer, all that its eight credits allow (the bottom row holds six). The writeback stays held.
  task automatic fill_request_buffers(input logic [1:0] port);
    int index;
    longint start;
    phase_clear();
    model_reset(1'b0);
    for (int s = 0; s < 8; s++) index = gen_op(2'(s % 4), OP_BLEND, slice_x(s, 20 + s), slice_y(s, 20 + s), 4'hf,
                                               test_color(11200 + s));
    index = gen_op(port, OP_TILE_END, 0, 0, 0, 0);
    wb_block = 1'b1;
    start_phase();
    start = cycle;
    while (!sample_wb_valid && cycle - start < 2000) @(negedge clk);
    if (!sample_wb_valid) fail("bench: the sweep offered no writeback beat");

    // the top row's buffers are full about 40 cycles after the first beat
    wait_cycles(SWEEP_FILL_CYCLES);
  endtask

  // Core reset with the request buffers at their fullest. The reset must empty the buffers, and an access in the
  // first cycle after it must find a cleared tile and eight credits on every port.
  task automatic run_reset_full_buffers();
    fill_request_buffers(2'd1);
    $display("cycle %0d: core reset %0d cycles after the held sweep's first writeback beat", cycle, SWEEP_FILL_CYCLES);
    core_reset(RESET_CYCLES);
    wb_block = 1'b0;

    phase_clear();
    gen_after_reset(3);
    start_phase();
    wait_phase("phase after the core reset with full request buffers");
    if (first_accept_after_reset != first_ready_cycle)
      fail($sformatf("first fragment after the core reset accepted at cycle %0d, ready first seen at cycle %0d",
                     first_accept_after_reset, first_ready_cycle));
    wait_cycles(50);
  endtask

  // Core reset while STOREs wait in the ports' STORE queues. Six FETCHes per port to slice 6 are answered first,
  // and then their STOREs are let go together, so that four ports send a STORE each cycle to a slice that takes
  // one. The reset falls once port 3 and two other ports hold their readies low with a STORE presented, so each of
  // them has a STORE queued. No STORE taken before the reset may write or be dropped after it, so
  // STATUS.store_dropped, cleared beforehand, must still read 0.
  task automatic run_reset_queued_stores();
    int fetches [$];
    int stores [$];
    int index;
    int taken [4];
    bit backed_up;
    longint start;

    gap_percent = 0;
    store_delay_max = 0;
    axi_write(ADDR_STATUS, 32'h1, 4'h1);
    check_dropped(1'b0, "before the STOREs queue");

    phase_clear();
    model_reset(1'b0);
    for (int i = 0; i < 24; i++) fetches.push_back(gen_op(2'(i % 4), OP_FETCH, slice_x(6, 80 + i), slice_y(6, 80 + i),
                                                          4'h1, 64'h0));
    foreach (fetches[i]) begin
      index = gen_store_of(op_port[fetches[i]], fetches[i], 4'h1, test_color(11300 + i));
      store_anchor[index] = fetches[i];
      store_anchor_delay[index] = HELD;
      stores.push_back(index);
    end
    start_phase();
    wait_answered(fetches.size());
    foreach (stores[i]) store_anchor_delay[stores[i]] = 0;

    // The slice grants one port per cycle, whose ready rises again, so at most three readies are low together.
    start = cycle;
    backed_up = 1'b0;
    while (!backed_up && cycle - start < 40) begin
      int held;
      @(negedge clk);
      held = 0;
      for (int p = 0; p < 4; p++) if (!frag_ready[p] && presenting_kind[p] == 2) held++;
      backed_up = held == 3 && !frag_ready[3] && presenting_kind[3] == 2;
    end
    if (!backed_up) fail("bench: the STORE queues did not back up before the core reset");
    for (int p = 0; p < 4; p++) taken[p] = 0;
    foreach (stores[i]) if (store_state[stores[i]] == 2) taken[store_port[stores[i]]]++;
    $display("cycle %0d: core reset with readies %0b%0b%0b%0b (sc3 to sc0) and STOREs to slice 6 taken %0d %0d %0d %0d",
             cycle, frag_ready[3], frag_ready[2], frag_ready[1], frag_ready[0], taken[3], taken[2], taken[1], taken[0]);
    core_reset(RESET_CYCLES);

    phase_clear();
    gen_after_reset(6);
    start_phase();
    wait_phase("phase after the core reset with queued STOREs");
    if (first_accept_after_reset != first_ready_cycle)
      fail($sformatf("first fragment after the core reset accepted at cycle %0d, ready first seen at cycle %0d",
                     first_accept_after_reset, first_ready_cycle));
    wait_cycles(50);
    check_dropped(1'b0, "after the core reset with queued STOREs");
  endtask

  // Left without an initial value, so that it shows the start state that the simulator gave every variable.
  logic [63:0] start_probe;

  // Both resets low at exactly the first RESET_CYCLES rising edges of clk. The AXI reset's minimum is the same eight
  // cycles, so both rise together. The first phase is set up before the release, so that its transfers are offered
  // from the first cycle after it.
  task automatic power_up_minimum();
    if (start_probe == 64'h0) fail("start state is all zeros, so +verilator+rand+reset+2 did not reach the simulator");
    else if (start_probe == '1) $display("start state: every variable at 1");
    else $display("start state: random (probe %h)", start_probe);

    // The resets fall 1 ps after time zero, because a change at time zero races with the start of the
    // synchronizers' always blocks and their asynchronous clear could miss it.
    #0.001;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    axi_epoch++;
    axi_epoch_time = $realtime;
    judge = 1'b1;
    reg_rise_time = -1.0;
    reg_fall_time = -1.0;
    repeat (RESET_CYCLES) @(negedge clk);
    if (core_reset_cycles != RESET_CYCLES)
      fail($sformatf("bench: power-up reset low at %0d rising edges of clk, not %0d", core_reset_cycles, RESET_CYCLES));
    $display("cycle %0d: both resets released after %0d rising edges of clk", cycle, core_reset_cycles);

    // comes up clean: reset registers, cleared tile, tag 0
    model_reset(1'b1);
    model_tag = 0;
    phase_clear();
    read_all_registers_after_reset(32'hfffffffd);
    gen_after_reset(4);
    start_phase();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // The start state of every flop comes from the simulator's seed. A second power-up cannot be made from the bench,
  // so each run covers one start state.
  task automatic run_powerup_random();
    int index;
    wait_phase("first phase after the power-up");
    if (first_accept_after_reset != first_ready_cycle)
      fail($sformatf("first fragment after the power-up accepted at cycle %0d, ready first seen at cycle %0d",
                     first_accept_after_reset, first_ready_cycle));
    $display("cycle %0d: first phase after the power-up done, ready %0d cycles after the reset", cycle,
             first_ready_cycle - reset_release_cycle);
    wait_cycles(60);
    check_drops();

    // traffic over the whole tile in two formats
    gap_percent = 10;
    wb_stall_percent = 10;
    store_delay_max = 2;
    phase_clear();
    model_reset(1'b0);
    gen_state(2'd1, 4'hf, 64'h0040_0030_0020_0010);
    index = gen_op(2'd2, OP_TILE_END, 0, 0, 0, 0);
    gen_traffic(300, 14000);
    gen_state(2'd0, 4'hf, 64'h0);
    index = gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("traffic after the power-up");
    gap_percent = 0;
    wb_stall_percent = 0;
    store_delay_max = 0;
    wait_cycles(60);
    check_drops();

    // every slice's request buffer filled to its credits, then drained
    fill_request_buffers(2'd0);
    $display("cycle %0d: writeback released with the request buffers full", cycle);
    wb_block = 1'b0;
    wait_phase("full request buffers after the power-up");

    // credits intact in every slice
    phase_clear();
    model_reset(1'b0);
    gen_traffic(200, 15000);
    index = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    start_phase();
    wait_phase("traffic after the full request buffers");
    wait_cycles(60);
    check_drops();
  endtask

  // ---------------------------------------------------------------------------------------------
  // STATUS.store_dropped across the resets, sweep pacing, a full fragment table and a release during an AXI reset

  localparam int SWEEP_SPAN = 512;
  localparam int HELD = 1000000;

  // a STORE of the given FETCH, which may stand anywhere in the port's queue
  function automatic int gen_store_of(input logic [1:0] port, input int fetch, input logic [3:0] mask,
                                      input logic [63:0] color);
    logic [3:0] written;
    written = 4'h0;
    if (fetch_remaining[fetch] >= 0) written = mask & 4'(fetch_remaining[fetch]);
    model.write_samples(int'(op_y[fetch]) * 32 + int'(op_x[fetch]), written, color);
    void'(add_store(fetch, port, op_tag[fetch], op_x[fetch], op_y[fetch], mask, color));
    return store_port.size() - 1;
  endfunction

  // a STORE that matches no FETCH, held until the director lets it go
  function automatic int gen_stray_store(input logic [1:0] port, input int slice, input int index, input int salt);
    int stray;
    void'(gen_store(port, 16'hf000 + 16'(salt), slice_x(slice, index), slice_y(slice, index), 4'hf,
                    test_color(salt)));
    stray = store_port.size() - 1;
    store_anchor[stray] = store_attached[stray];
    store_anchor_delay[stray] = HELD;
    return stray;
  endfunction

  task automatic read_status(output logic [31:0] value);
    int id;
    id = axi_command(AXI_READ, ADDR_STATUS, 32'h0, 4'h0);
    command_use_model[id] = 1'b0;
    command_read_mask[id] = 32'h0;
    wait_axi();
    value = command_result[id];
  endtask

  task automatic check_dropped(input bit expected, input string what);
    logic [31:0] value;
    read_status(value);
    if (value[0] != expected)
      fail($sformatf("%s: STATUS reads %h, store_dropped %0b expected", what, value, expected));
    else
      $display("cycle %0d: %s: store_dropped %0b", cycle, what, value[0]);
  endtask

  // one unmatched STORE after a BLEND, taken now, and its acceptance cycle
  task automatic drop_store(input int salt, output longint taken);
    int blend;
    int stray;
    phase_clear();
    blend = gen_op(2'd0, OP_BLEND, slice_x(2, salt % 64), slice_y(2, salt % 64), 4'hf, test_color(20000 + salt));
    stray = gen_stray_store(2'd1, 3, salt % 64, salt);
    start_phase();
    while (op_state[blend] != 3) @(negedge clk);
    store_anchor_delay[stray] = 0;
    wait_phase("unmatched STORE");
    taken = store_accept[stray];
  endtask

  // STATUS.store_dropped: set within 32 cycles, cleared by a write of 1 but not by a drop in the same cycle, kept
  // by a core reset alone and cleared by an AXI reset alone
  task automatic run_status_reset();
    longint taken;
    longint written;
    longint rise;
    int id;
    int offset;
    logic [31:0] value;
    int offsets [$];
    int results [$];
    string line;

    // set within 32 cycles of the STORE being taken
    drop_store(1, taken);
    while (cycle < taken + 31) @(negedge clk);
    check_dropped(1'b1, "read accepted 32 cycles after an unmatched STORE");
    axi_write(ADDR_STATUS, 32'h1, 4'h1);
    check_dropped(1'b0, "after a write of 1");

    // An unmatched STORE from about 40 cycles before to 4 cycles after a write of 1 is accepted. The order of drop and
    // clear inside is not seen at the ports, so a STORE taken with or after the write must leave the bit set, one
    // taken 33 or more cycles before must not, and no later STORE may give 0 where an earlier gave 1.
    for (int planned = -40; planned <= 4; planned++) begin
      int blend;
      int stray;
      phase_clear();
      blend = gen_op(2'd0, OP_BLEND, slice_x(2, 64 + planned), slice_y(2, 64 + planned), 4'hf,
                     test_color(20100 + planned));
      stray = gen_stray_store(2'd1, 3, 64 + planned, 200 + planned);
      start_phase();
      while (op_state[blend] != 3) @(negedge clk);

      // the write lands on a reg_clk edge, so alternate the phase to reach odd and even offsets
      wait_phase_edge(planned & 1);
      if (planned < 0) begin
        store_anchor_delay[stray] = 0;
        wait_cycles(-planned);
        id = axi_command(AXI_WRITE, ADDR_STATUS, 32'h1, 4'h1);
      end else begin
        id = axi_command(AXI_WRITE, ADDR_STATUS, 32'h1, 4'h1);
        wait_cycles(planned);
        store_anchor_delay[stray] = 0;
      end
      wait_phase("unmatched STORE around a write of 1");
      wait_cycles(40);
      read_status(value);
      offset = int'(store_accept[stray] - command_write_cycle[id]);
      offsets.push_back(offset);
      results.push_back(int'(value[0]));
      if (offset >= 0 && !value[0])
        fail($sformatf("unmatched STORE taken %0d cycles after a write of 1 to STATUS: store_dropped reads 0",
                       offset));
      if (offset <= -33 && value[0])
        fail($sformatf("unmatched STORE taken %0d cycles before a write of 1 to STATUS: store_dropped reads 1",
                       -offset));
      if (value[0]) axi_write(ADDR_STATUS, 32'h1, 4'h1);
    end
    line = "";
    foreach (offsets[i]) begin
      line = {line, $sformatf(" %0d:%0d", offsets[i], results[i])};
      foreach (offsets[j])
        if (offsets[j] > offsets[i] && results[i] == 1 && results[j] == 0)
          fail($sformatf("store_dropped set by a STORE taken %0d cycles from the write of 1, but not by one taken at %0d",
                         offsets[i], offsets[j]));
    end
    $display("store_dropped after a write of 1, by the STORE's cycle less the write's:%s", line);

    // input A: core reset alone
    drop_store(2, taken);
    while (cycle < taken + 60) @(negedge clk);
    check_dropped(1'b1, "60 cycles after an unmatched STORE");
    core_reset(RESET_CYCLES);
    model_tag = 0;
    wait_cycles(2);
    while (guard_left > 0 || first_ready_cycle < 0) @(negedge clk);
    check_dropped(1'b1, "after a core reset alone, once the fragment inputs are ready");
    axi_write(ADDR_STATUS, 32'h1, 4'h1);
    model_reset(1'b0);

    // input B: AXI reset alone
    drop_store(3, taken);
    while (cycle < taken + 60) @(negedge clk);
    check_dropped(1'b1, "60 cycles after an unmatched STORE");
    axi_reset_request = AXI_RESET_CYCLES;
    @(negedge clk);
    while (axi_aresetn) @(negedge clk);
    while (!axi_aresetn) @(negedge clk);
    rise = cycle;
    while (cycle < rise + 20) @(negedge clk);
    check_dropped(1'b0, "20 cycles after an AXI reset alone");
    for (int r = 0; r < 6; r++) model.shadow[r] = (r == 0) ? 32'h000000f0 : 32'h0;
  endtask

  // An unmatched STORE taken at the k-th rising edge of clk after axi_aresetn falls between two edges, with the AXI
  // reset held for eight cycles and reg_clk at either level at the fall. The drop must be flagged once the register
  // block is out of its reset, however early in the reset the STORE was taken.
  task automatic run_drop_in_axi_reset();
    int edges [16] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 20, 30};
    for (int phase = 0; phase < 2; phase++) begin
      string line;
      string lost;
      logic level;
      line = "";
      lost = "";
      foreach (edges[e]) begin
        int k;
        int salt;
        int blend;
        int stray;
        longint fall;
        logic [31:0] value;
        k = edges[e];
        salt = 400 + 32 * phase + e;
        phase_clear();
        blend = gen_op(2'd0, OP_BLEND, slice_x(2, e), slice_y(2, e), 4'hf, test_color(28000 + salt));
        stray = gen_stray_store(2'(k % 4), (k + phase) % 8, 64 + e, salt);
        start_phase();
        while (op_state[blend] != 3) @(negedge clk);

        // cleared flag, no sweep, idle register port
        axi_write(ADDR_STATUS, 32'h1, 4'h1);
        axi_read_expect(ADDR_STATUS, 32'h0, 32'hffffffff);
        wait_phase_edge(phase);

        // The reset changes a quarter period after the falling edge of clk, so that no edge of clk or reg_clk
        // coincides with it.
        fall = cycle + 1;
        while (store_state[stray] != 2 || cycle <= fall + AXI_RESET_CYCLES) begin
          if (cycle == fall + k - 2) store_anchor_delay[stray] = 0;
          if (cycle == fall) begin
            #(period_ns / 4);
            axi_aresetn = 1'b0;
            axi_epoch++;
            axi_epoch_time = $realtime;
            level = reg_clk;
          end
          if (cycle == fall + AXI_RESET_CYCLES) begin
            #(period_ns / 4);
            axi_aresetn = 1'b1;
          end
          @(negedge clk);
        end
        if (store_accept[stray] != fall + k)
          fail($sformatf("bench: unmatched STORE taken at edge %0d after axi_aresetn fell, planned %0d",
                         store_accept[stray] - fall, k));
        wait_phase("unmatched STORE during an AXI reset");
        while (cycle < store_accept[stray] + 60) @(negedge clk);
        read_status(value);
        for (int r = 0; r < 6; r++) model.shadow[r] = (r == 0) ? 32'h000000f0 : 32'h0;
        line = {line, $sformatf(" %0d:%0d", k, value[0])};
        if (!value[0]) lost = {lost, $sformatf(" %0d", k)};
      end
      $display("store_dropped 60 cycles after an unmatched STORE, by the STORE's edge after axi_aresetn fell with reg_clk %0b:%s",
               level, line);
      if (lost.len() > 0)
        fail($sformatf("unmatched STORE during an AXI reset (reg_clk %0b at the fall) not flagged, STORE at edges%s",
                       level, lost));
    end

    // a core reset alone leaves a cleared flag at 0
    axi_write(ADDR_STATUS, 32'h1, 4'h1);
    axi_read_expect(ADDR_STATUS, 32'h0, 32'h1);
    core_reset(RESET_CYCLES);
    model_tag = 0;
    wait_cycles(2);
    while (guard_left > 0 || first_ready_cycle < 0) @(negedge clk);
    check_dropped(1'b0, "cleared, then a core reset alone");
    model_reset(1'b0);
  endtask

  // Writeback spans: every tile's beats, from the first to the last, within the 512 cycles of its sweep, whether the
  // next tile is full, a single BLEND at index 127 or 0, or absent
  task automatic run_sweep_pace();
    string format_name [3] = '{"RGBA16F", "RGBA8", "RGB10A2"};
    string next_name [4] = '{"1024 BLENDs", "one BLEND at index 127", "one BLEND at index 0", "nothing"};
    logic [1:0] tile_format [4] = '{2'd0, 2'd2, 2'd0, 2'd0};
    int span;
    phase_clear();
    for (int i = 0; i < 1024; i++)
      void'(gen_op(2'(i % 4), OP_BLEND, 5'(i % 32), 5'(i / 32), 4'hf, test_color(21000 + i)));
    gen_state(2'd2, 4'hf, 64'h0003_0155_02aa_0100);
    void'(gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0));
    for (int i = 0; i < 1024; i++)
      void'(gen_op(2'(i % 4), OP_BLEND, 5'(i % 32), 5'(i / 32), 4'hf, test_color(22000 + i)));
    gen_state(2'd0, 4'hf, 64'h3c00_3800_3400_3000);
    void'(gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0));
    void'(gen_op(2'd2, OP_BLEND, slice_x(3, 127), slice_y(3, 127), 4'hf, test_color(23000)));
    gen_state(2'd0, 4'hf, 64'h0);
    void'(gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0));
    void'(gen_op(2'd0, OP_BLEND, slice_x(6, 0), slice_y(6, 0), 4'hf, test_color(23001)));
    void'(gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0));
    start_phase();
    wait_phase("tiles of full and single BLENDs");
    for (int t = 0; t < 4; t++) begin
      span = int'(tile_last_beat[t] - tile_first_beat[t]);
      $display("tile %0d in %s, %0d beats from cycle %0d to cycle %0d, span %0d cycles, followed by %s", t,
               format_name[tile_format[t]], tile_beat_count[t], tile_first_beat[t], tile_last_beat[t], span,
               next_name[t]);
      if (span > SWEEP_SPAN)
        fail($sformatf("tile %0d in %s followed by %s: writeback beats span %0d cycles, more than the sweep's %0d",
                       t, format_name[tile_format[t]], next_name[t], span, SWEEP_SPAN));
    end
  endtask

  // counting of directed loops, which are measured whatever loop_eligible says
  task automatic begin_loop_case();
    loop_directed = 1'b1;
    loop_case_bound = HELD;
    case_loop_max = 0;
    case_loop_count = 0;
  endtask

  // The collision cases are known to miss the bound, so they only print their counts, which go into
  // blend_loop_max for the loop-bound check to judge.
  task automatic end_loop_case(input string name, input int needed, input bit bound_fails_run);
    $display("loop case %s: %0d loops measured, worst count %0d (limit %0d)", name, case_loop_count, case_loop_max,
             LOOP_BOUND);
    if (case_loop_count < needed)
      fail($sformatf("loop case %s: %0d loops measured, %0d expected", name, case_loop_count, needed));
    if (bound_fails_run && case_loop_max > LOOP_BOUND)
      fail($sformatf("loop case %s: worst count %0d, more than %0d", name, case_loop_max, LOOP_BOUND));
    loop_directed = 1'b0;
    loop_case_bound = LOOP_BOUND;
  endtask

  // A stalled writeback during a sweep: a STORE and the FETCH that it releases at a swept index, an unmatched STORE
  // behind it, and a FETCH at a swept index with nothing waiting
  task automatic run_sweep_stall();
    int tile_end;
    int fetch_f;
    int fetch_g;
    int fetch_h;
    int store_f;
    int stray;
    int count;
    phase_clear();
    void'(gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0));
    start_phase();
    wait_phase("tile before the stalled sweep");

    // F answered at index 0, G waits behind it
    begin_loop_case();
    phase_clear();
    tile_end = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    fetch_f = gen_op(2'd2, OP_FETCH, slice_x(5, 0), slice_y(5, 0), 4'hf, 64'h0);
    store_f = gen_store_of(2'd2, fetch_f, 4'hf, test_color(23100));
    store_anchor[store_f] = fetch_f;
    store_anchor_delay[store_f] = HELD;
    stray = gen_stray_store(2'd0, 2, 9, 23101);
    fetch_g = gen_op(2'd3, OP_FETCH, slice_x(5, 0), slice_y(5, 0), 4'hf, 64'h0);
    void'(gen_store_of(2'd3, fetch_g, 4'hf, test_color(23102)));
    wb_block = 1'b1;
    start_phase();
    while (op_state[fetch_f] != 3) @(negedge clk);
    wait_cycles(150);
    store_anchor_delay[store_f] = 0;
    @(negedge clk);
    store_anchor_delay[stray] = 0;
    while (store_state[store_f] != 2 || store_state[stray] != 2) @(negedge clk);
    if (store_accept[stray] != store_accept[store_f] + 1)
      fail($sformatf("bench: unmatched STORE taken %0d cycles after F's STORE, planned 1",
                     store_accept[stray] - store_accept[store_f]));
    while (cycle < store_accept[store_f] + 39) @(negedge clk);
    check_dropped(1'b1, "read accepted 40 cycles after an unmatched STORE, writeback stalled");
    while (op_beats_got[fetch_g] == 0 && cycle < store_accept[store_f] + 300) @(negedge clk);
    wb_block = 1'b0;
    wait_phase("STOREs during a stalled sweep");
    count = int'(op_answer_cycle[fetch_g] - store_accept[store_f]);
    $display("G's first beat %0d cycles after F's STORE, writeback stalled", count);
    end_loop_case("sweep_stall", 1, 1'b1);
    check_dropped(1'b1, "after the stalled sweep");
    axi_write(ADDR_STATUS, 32'h1, 4'h1);

    // H at swept index 0 with nothing waiting
    phase_clear();
    tile_end = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
    fetch_h = gen_op(2'd1, OP_FETCH, slice_x(2, 0), slice_y(2, 0), 4'hf, 64'h0);
    op_anchor[fetch_h] = tile_end;
    op_anchor_delay[fetch_h] = HELD;
    void'(gen_store_of(2'd1, fetch_h, 4'hf, test_color(23103)));
    wb_block = 1'b1;
    start_phase();
    while (op_state[tile_end] != 3) @(negedge clk);
    wait_cycles(150);
    op_anchor_delay[fetch_h] = 0;
    while (op_state[fetch_h] < 2) @(negedge clk);
    while (op_beats_got[fetch_h] == 0 && cycle < op_accept[fetch_h] + 300) @(negedge clk);
    if (op_beats_got[fetch_h] == 0)
      fail("FETCH at swept index 0, writeback stalled: no beat in 300 cycles, the return waits for wb_ready");
    else
      $display("FETCH at swept index 0 answered %0d cycles after it was taken, writeback stalled",
               op_answer_cycle[fetch_h] - op_accept[fetch_h]);
    wb_block = 1'b0;
    wait_phase("FETCH during a stalled sweep");
  endtask

  // FETCH A and 30 more in one slice, all answered and waiting for their STOREs, which puts the four clusters at
  // their eight with B, the next FETCH at A's pixel. A's STORE is taken 40 cycles after B. With +rule_off the
  // clusters keep only the old limit of unanswered operations and the table holds 32 answered FETCHes before B.
  task automatic run_table_full();
    int slices [2] = '{2, 5};
    int others;
    begin_loop_case();
    others = rule_off ? 31 : 30;
    foreach (slices[r]) begin
      int s;
      int fetch_a;
      int fetch_b;
      int store_a;
      int index;
      int held [$];
      s = slices[r];
      phase_clear();
      fetch_a = gen_op(2'd0, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      store_a = gen_store_of(2'd0, fetch_a, 4'hf, test_color(24000 + r));
      for (int k = 0; k < others; k++) begin
        index = gen_op(2'((k + 1) % 4), OP_FETCH, slice_x(s, 1 + k), slice_y(s, 1 + k), 4'hf, 64'h0);
        held.push_back(gen_store_of(2'((k + 1) % 4), index, 4'hf, test_color(24100 + 32 * r + k)));
      end
      fetch_b = gen_op(2'd3, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      void'(gen_store_of(2'd3, fetch_b, 4'hf, test_color(24200 + r)));
      op_anchor[fetch_b] = fetch_a;
      op_anchor_delay[fetch_b] = HELD;
      store_anchor[store_a] = fetch_b;
      store_anchor_delay[store_a] = 40;
      foreach (held[i]) begin
        store_anchor[held[i]] = fetch_b;
        store_anchor_delay[held[i]] = 80;
      end
      start_phase();
      for (int k = 0; k < fetch_b; k++) while (op_state[k] != 3) @(negedge clk);
      op_anchor_delay[fetch_b] = 0;
      wait_phase("FETCH at a pixel with the fragment table full of answered FETCHes");
      if (store_accept[store_a] != op_accept[fetch_b] + 40)
        fail($sformatf("bench: A's STORE taken %0d cycles after B, planned 40", store_accept[store_a] - op_accept[fetch_b]));
      $display("slice %0d, %0d answered FETCHes before B: B's first beat %0d cycles after A's STORE", s, others + 1,
               op_answer_cycle[fetch_b] - store_accept[store_a]);
    end
    end_loop_case(rule_off ? "table_full with +rule_off" : "table_full", 2, 1'b1);
  endtask

  // FETCH A at pixel p of slice s, then BLENDs of the other three ports at other pixels of the slice, as fast as
  // their eight allow, so that released BLENDs fill the table and the last ones wait in the top for entries. B, the
  // next FETCH at p, is sent once every BLEND has been taken, and A's STORE 20 to 40 cycles after B. The case of 40
  // BLENDs is the short one, whose BLENDs are all admitted about when A's STORE comes. A TILE_END after B's STORE
  // writes back every BLEND.
  task automatic run_table_blends();
    int slices [6] = '{6, 1, 1, 6, 3, 4};
    int blends [6] = '{100, 100, 60, 60, 80, 40};
    int delays [6] = '{20, 20, 40, 40, 30, 20};
    foreach (slices[c]) begin
      int s;
      int p;
      logic [1:0] port;
      int fetch_a;
      int store_a;
      int fetch_b;
      int store_b;
      int tile_end;
      int first;
      longint last_answer;
      string name;
      s = slices[c];
      p = (37 * c) % 128;
      port = 2'(c % 4);
      name = $sformatf("table_blends in slice %0d, %0d BLENDs, A's STORE %0d cycles after B", s, blends[c], delays[c]);
      phase_clear();
      fetch_a = gen_op(port, OP_FETCH, slice_x(s, p), slice_y(s, p), 4'hf, 64'h0);
      store_a = gen_store_of(port, fetch_a, 4'hf, test_color(27000 + c));
      first = op_kind.size();
      for (int k = 0; k < blends[c]; k++) begin
        int q;
        q = (p + 1 + k) % 128;
        void'(gen_op(port + 2'(1 + k % 3), OP_BLEND, slice_x(s, q), slice_y(s, q), 4'hf,
                     test_color(27100 + 128 * c + k)));
      end
      fetch_b = gen_op(port, OP_FETCH, slice_x(s, p), slice_y(s, p), 4'hf, 64'h0);
      store_b = gen_store_of(port, fetch_b, 4'hf, test_color(27010 + c));
      tile_end = gen_op(port, OP_TILE_END, 0, 0, 0, 0);
      op_after_store[tile_end] = store_b;
      op_anchor[fetch_b] = fetch_a;
      op_anchor_delay[fetch_b] = HELD;
      store_anchor[store_a] = fetch_b;
      store_anchor_delay[store_a] = delays[c];
      begin_loop_case();
      start_phase();
      for (int k = first; k < fetch_b; k++) while (op_state[k] < 2) @(negedge clk);
      op_anchor_delay[fetch_b] = 0;
      wait_phase("FETCH at a pixel with the fragment table full of released BLENDs");
      if (store_accept[store_a] != op_accept[fetch_b] + delays[c])
        fail($sformatf("bench: A's STORE taken %0d cycles after B, planned %0d",
                       store_accept[store_a] - op_accept[fetch_b], delays[c]));
      last_answer = 0;
      for (int k = first; k < fetch_b; k++) if (op_answer_cycle[k] > last_answer) last_answer = op_answer_cycle[k];
      $display("slice %0d, %0d BLENDs, the last answered %0d cycles after B was taken: B's first beat %0d cycles after A's STORE",
               s, blends[c], last_answer - op_accept[fetch_b], op_answer_cycle[fetch_b] - store_accept[store_a]);
      end_loop_case(name, 1, 1'b1);
    end
  endtask

  // With the writeback held, so that the sweep stops after its first few SWEEPs, slice s takes four BLENDs of the
  // next tile that it answers ahead of the sweep, FETCH A at swept index 0, FETCH W at index 64 and 29 BLENDs at
  // indices 65 to 93 that wait for the sweep, and FETCH B behind A. The clusters then hold all 32 credits and the
  // slice 36 entries. A's STORE is taken 40 cycles after B. W stays unanswered until the writeback moves, so the
  // sweep has not reached index 64 and no waiting operation has left the table.
  task automatic run_table_ahead();
    int slices [2] = '{0, 5};
    int quota [4] = '{6, 7, 8, 8};
    begin_loop_case();
    foreach (slices[r]) begin
      int s;
      int tile_end;
      int fetch_a;
      int store_a;
      int fetch_w;
      int fetch_b;
      int store_b;
      int last_end;
      int ahead [$];
      int waiting [$];
      int left [4];
      int port;
      int answered_ahead;
      int still_waiting;
      int credits_held;
      int in_use;
      bit ready;
      longint start;
      s = slices[r];
      phase_clear();
      gen_state(2'd0, 4'hf, test_color(30000 + r));
      tile_end = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
      for (int i = 0; i < 4; i++)
        ahead.push_back(gen_op(2'(i), OP_BLEND, slice_x(s, 124 + i), slice_y(s, 124 + i), 4'hf,
                               test_color(30100 + 64 * r + i)));
      fetch_a = gen_op(2'd0, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      store_a = gen_store_of(2'd0, fetch_a, 4'hf, test_color(30002 + 8 * r));
      fetch_w = gen_op(2'd1, OP_FETCH, slice_x(s, 64), slice_y(s, 64), 4'hf, 64'h0);
      void'(gen_store_of(2'd1, fetch_w, 4'hf, test_color(30003 + 8 * r)));
      waiting.push_back(fetch_w);

      // each port's eight, with A and B on port 0 and W on port 1
      left = quota;
      port = 0;
      for (int k = 0; k < 29; k++) begin
        do port = (port + 1) % 4; while (left[port] == 0);
        left[port]--;
        waiting.push_back(gen_op(2'(port), OP_BLEND, slice_x(s, 65 + k), slice_y(s, 65 + k), 4'hf,
                                 test_color(30104 + 64 * r + k)));
      end
      fetch_b = gen_op(2'd0, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      store_b = gen_store_of(2'd0, fetch_b, 4'hf, test_color(30004 + 8 * r));
      last_end = gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0);
      op_after_store[last_end] = store_b;
      op_anchor[fetch_b] = fetch_a;
      op_anchor_delay[fetch_b] = HELD;
      store_anchor[store_a] = fetch_b;
      store_anchor_delay[store_a] = 40;
      wb_block = 1'b1;
      start_phase();

      // B once every other operation is taken and A and the four BLENDs are answered
      start = cycle;
      ready = 1'b0;
      while (!ready && cycle < start + 1000) begin
        @(negedge clk);
        ready = op_state[fetch_a] == 3;
        foreach (ahead[i]) ready &= op_state[ahead[i]] == 3;
        foreach (waiting[i]) ready &= op_state[waiting[i]] >= 2;
      end
      if (!ready) begin
        foreach (ahead[i])
          if (op_state[ahead[i]] != 3)
            fail($sformatf("table_ahead in slice %0d: BLEND tag %h, number %0d waiting for the held sweep, not answered ahead of it",
                           s, op_tag[ahead[i]], i + 1));
        foreach (waiting[i])
          if (op_state[waiting[i]] < 2)
            fail($sformatf("bench: table_ahead in slice %0d: %s tag %h not taken in 1000 cycles", s,
                           op_name(op_kind[waiting[i]]), op_tag[waiting[i]]));
      end
      op_anchor_delay[fetch_b] = 0;

      // entries in use when A's STORE is taken
      while (store_state[store_a] != 2) @(negedge clk);
      answered_ahead = 0;
      foreach (ahead[i]) if (op_state[ahead[i]] == 3) answered_ahead++;
      still_waiting = 0;
      foreach (waiting[i]) if (op_state[waiting[i]] == 2) still_waiting++;
      credits_held = 0;
      for (int p = 0; p < 4; p++) credits_held += outstanding[p];
      in_use = answered_ahead + still_waiting + int'(op_state[fetch_a] == 3) + int'(op_state[fetch_b] == 2);
      $display("table_ahead in slice %0d at A's STORE: %0d BLENDs answered ahead of the sweep, %0d operations waiting for it, A answered, B taken: %0d operations holding entries, the clusters at %0d of their 32 credits",
               s, answered_ahead, still_waiting, in_use, credits_held);
      if (in_use != 36 || credits_held != 32)
        fail($sformatf("bench: table_ahead in slice %0d: %0d operations holding entries and %0d credits held at A's STORE, planned 36 and 32",
                       s, in_use, credits_held));
      if (store_accept[store_a] != op_accept[fetch_b] + 40)
        fail($sformatf("bench: A's STORE taken %0d cycles after B, planned 40", store_accept[store_a] - op_accept[fetch_b]));

      while (op_beats_got[fetch_b] == 0 && cycle < store_accept[store_a] + 300) @(negedge clk);
      if (op_beats_got[fetch_b] == 0)
        fail($sformatf("table_ahead in slice %0d: FETCH B not answered in 300 cycles after A's STORE, with 36 operations holding entries",
                       s));
      else
        $display("table_ahead in slice %0d: B's first beat %0d cycles after A's STORE (limit %0d)", s,
                 op_answer_cycle[fetch_b] - store_accept[store_a], LOOP_BOUND);

      // still held until the writeback moves
      while (store_state[store_b] != 2 && cycle < store_accept[store_a] + 400) @(negedge clk);
      wait_cycles(40);
      if (op_state[fetch_w] == 3 || op_beats_got[fetch_w] > 0)
        fail($sformatf("table_ahead in slice %0d: FETCH W at index 64 answered while the writeback was held", s));
      foreach (waiting[i])
        if (waiting[i] != fetch_w && op_state[waiting[i]] == 3)
          fail($sformatf("table_ahead in slice %0d: BLEND tag %h at index %0d answered ahead of the held sweep beyond the four allowed",
                         s, op_tag[waiting[i]], pixel_index(op_x[waiting[i]], op_y[waiting[i]])));
      wb_block = 1'b0;
      wait_phase("36 entries in one slice during a held sweep");
      check_drops();
    end
    end_loop_case("table_ahead", 2, 1'b1);
  endtask

  // Every slice in turn gets 32 answered FETCHes, which take every entry of its fragment table, and each is retired
  // by two partial STOREs sent on another port. Right after they retire, 32 more FETCHes at the same pixels take
  // every entry again, read back both halves and are retired the same way with the halves swapped. The STOREs of a
  // fill are held until all its FETCHes are answered, so no entry is freed while the fill is admitted. A TILE_END
  // writes every slice back at the end.
  task automatic run_table_refill();
    longint start;
    start = cycle;
    phase_clear();
    for (int s = 0; s < 8; s++) begin
      for (int fill = 0; fill < 2; fill++) begin
        int fetches [32];
        for (int k = 0; k < 32; k++) begin
          int q;
          q = (5 * k + 16 * s) % 128;
          fetches[k] = gen_op(2'(k % 4), OP_FETCH, slice_x(s, q), slice_y(s, q), 4'hf, 64'h0);
        end
        for (int k = 0; k < 32; k++) begin
          logic [3:0] first_mask;
          logic [1:0] port;
          int store;
          first_mask = (k % 2 == 0) ? 4'b0011 : 4'b0110;
          if (fill == 1) first_mask = ~first_mask;
          port = 2'(k % 4 + 1 + fill);
          store = gen_store_of(port, fetches[k], first_mask, test_color(29000 + 256 * s + 128 * fill + 4 * k));
          store_anchor[store] = fetches[31];
          store_anchor_delay[store] = HELD;
          store = gen_store_of(port, fetches[k], ~first_mask, test_color(29001 + 256 * s + 128 * fill + 4 * k));
          store_anchor[store] = fetches[31];
          store_anchor_delay[store] = HELD;
        end
      end
    end
    void'(gen_op(2'd0, OP_TILE_END, 0, 0, 0, 0));
    start_phase();

    // release each fill's STOREs once its FETCHes are answered
    for (int s = 0; s < 8; s++) begin
      for (int fill = 0; fill < 2; fill++) begin
        int last;
        longint last_store;
        last = 64 * s + 32 * fill + 31;
        for (int k = last - 31; k <= last; k++) while (op_state[k] != 3) @(negedge clk);
        foreach (store_anchor[i]) if (store_anchor[i] == last) store_anchor_delay[i] = 0;
        if (fill == 1) continue;

        // STATUS.store_dropped is set within 32 cycles of a drop
        last_store = 0;
        foreach (store_anchor[i]) begin
          if (store_anchor[i] != last) continue;
          while (store_state[i] != 2) @(negedge clk);
          if (store_accept[i] > last_store) last_store = store_accept[i];
        end
        while (cycle < last_store + 40) @(negedge clk);
        check_dropped(1'b0, $sformatf("slice %0d, 32 FETCHes each retired by two partial STOREs", s));
      end
    end
    wait_phase("two fills of every fragment table, each FETCH retired by two partial STOREs");
    check_drops();
    $display("table_refill: %0d FETCHes and %0d STOREs in %0d cycles", op_kind.size() - 1, store_port.size(),
             cycle - start);
  endtask

  // shadow values that differ from the reset values in every register: RGBA8 with red and blue written, a blend
  // that keeps the destination through the constant alpha, and a clear color
  localparam logic [31:0] OLD_SHADOW [6] = '{32'h0000_0051, 32'h0000_4c08, 32'h0012_0034, 32'h00ff_0056,
                                             32'h0033_0022, 32'h0080_0011};
  localparam logic [63:0] RELEASE_STORE = 64'h0123_0045_0067_0089;
  localparam logic [63:0] RELEASE_BLEND = 64'h3c00_3555_b800_4200;

  // the two beats that a tile shows after the release: its cleared pixel, and that pixel after a STORE and a BLEND
  function automatic void release_expected(input bit old, output logic [63:0] cleared, output logic [63:0] final_word);
    logic [1:0] format;
    logic [3:0] write_mask;
    logic [63:0] clear;
    logic [63:0] word;
    format = old ? OLD_SHADOW[0][1:0] : 2'd0;
    write_mask = old ? OLD_SHADOW[0][7:4] : 4'hf;
    clear = old ? {OLD_SHADOW[5], OLD_SHADOW[4]} : 64'h0;
    word = pack_color(format, clear);
    cleared = word;
    word = merge_write(format, write_mask, word, RELEASE_STORE);
    if (!old) word = merge_write(format, write_mask, word, RELEASE_BLEND);
    final_word = word;
  endfunction

  // Kind 0 has no AXI reset and kind 1 one before the TILE_END, which must load the old and the reset values. Kind 2
  // puts the TILE_END's answer offset cycles after axi_aresetn falls.
  task automatic release_case(input int kind, input int offset, input int latency, output int measured,
                              output int chosen);
    int dummy;
    int tile_end;
    int fetch_first;
    int blend;
    int fetch_last;
    int release_at;
    int request_at;
    int base;
    longint fall;
    logic [63:0] expected [2][2];
    bit agrees [2];
    logic [4:0] x;
    logic [4:0] y;
    x = slice_x(0, 0);
    y = slice_y(0, 0);
    phase_clear();
    for (int r = 0; r < 6; r++) gen_write(8'(4 * r), OLD_SHADOW[r], 4'hf);
    dummy = gen_op(2'd0, OP_BLEND, slice_x(1, 9), slice_y(1, 9), 4'hf, test_color(25000 + offset));
    tile_end = gen_op(2'd1, OP_TILE_END, 0, 0, 0, 0);
    op_anchor[tile_end] = dummy;
    op_anchor_delay[tile_end] = HELD;
    fetch_first = gen_op(2'd2, OP_FETCH, x, y, 4'hf, 64'h0);
    op_capture[fetch_first] = 1'b1;
    void'(add_store(fetch_first, 2'd2, op_tag[fetch_first], x, y, 4'hf, RELEASE_STORE));
    blend = add_op(2'd3, 16'(model_tag), OP_BLEND, x, y, 4'hf, RELEASE_BLEND);
    model_tag++;
    fetch_last = gen_op(2'd0, OP_FETCH, x, y, 4'hf, 64'h0);
    op_capture[fetch_last] = 1'b1;
    void'(add_store(fetch_last, 2'd0, op_tag[fetch_last], x, y, 4'h0, 64'h0));
    start_phase();
    while (op_state[dummy] != 3 || writes_done < write_addr.size()) @(negedge clk);
    wait_axi();
    wait_cycles(4);

    // AXI reset before the TILE_END
    if (kind == 1) begin
      axi_reset_request = AXI_RESET_CYCLES;
      @(negedge clk);
      while (!axi_aresetn || master_epoch != axi_epoch) @(negedge clk);
      wait_cycles(4);
    end

    // TILE_END presented at release_at + 1 and taken one cycle later, axi_aresetn falling at request_at + 1
    base = int'(cycle);
    release_at = base + ((kind == 2 && offset - 1 - latency > 0) ? offset - 1 - latency : 0);
    request_at = release_at + 1 + latency - offset;
    fall = -1;
    while (op_state[tile_end] < 2) begin
      if (cycle == release_at) op_anchor_delay[tile_end] = 0;
      if (kind == 2 && cycle == request_at) begin
        axi_reset_request = AXI_RESET_CYCLES;
        fall = cycle + 1;
      end
      @(negedge clk);
    end
    while (kind == 2 && fall < 0) begin
      if (cycle == request_at) begin
        axi_reset_request = AXI_RESET_CYCLES;
        fall = cycle + 1;
      end
      @(negedge clk);
    end
    if (op_accept[tile_end] != release_at + 2)
      fail($sformatf("bench: TILE_END taken at cycle %0d, planned %0d", op_accept[tile_end], release_at + 2));
    while (op_state[fetch_last] != 3) @(negedge clk);
    if (kind == 2) while (!axi_aresetn || master_epoch != axi_epoch) @(negedge clk);
    measured = int'(op_answer_cycle[tile_end] - (kind == 2 ? fall : op_accept[tile_end]));

    // all old or all reset values
    for (int old = 0; old < 2; old++) begin
      release_expected(old == 1, expected[old][0], expected[old][1]);
      agrees[old] = captured_op.size() == 8;
      foreach (captured_op[i]) begin
        logic [1:0] format;
        format = old ? OLD_SHADOW[0][1:0] : 2'd0;
        if (captured_color[i] != unpack_word(format, expected[old][captured_op[i] == fetch_first ? 0 : 1]))
          agrees[old] = 1'b0;
      end
    end
    chosen = agrees[1] ? 1 : (agrees[0] ? 0 : -1);
    if (chosen < 0) begin
      foreach (captured_op[i])
        $display("  beat %0d of tag %h: %h", i, op_tag[captured_op[i]], captured_color[i]);
      fail($sformatf("TILE_END released around an AXI reset (kind %0d, offset %0d): the next tile matches neither the old nor the reset values",
                     kind, offset));
    end

    // the bench's tile follows the values that the release copied, and the next TILE_END loads the reset values
    if (kind == 0) for (int r = 0; r < 6; r++) gen_write(8'(4 * r), (r == 0) ? 32'h000000f0 : 32'h0, 4'hf);
    for (int r = 0; r < 6; r++) model.shadow[r] = (r == 0) ? 32'h000000f0 : 32'h0;
    model.format = (chosen == 1) ? OLD_SHADOW[0][1:0] : 2'd0;
    model.write_mask = (chosen == 1) ? OLD_SHADOW[0][7:4] : 4'hf;
    model.clear = (chosen == 1) ? {OLD_SHADOW[5], OLD_SHADOW[4]} : 64'h0;
    model.blend_enable = 1'b0;
    for (int i = 0; i < 1024; i++)
      for (int s = 0; s < 4; s++) model.words[i][s] = pack_color(model.format, model.clear);
    for (int s = 0; s < 4; s++)
      model.words[int'(y) * 32 + int'(x)][s] = expected[chosen == 1 ? 1 : 0][1];
    void'(gen_op(2'd3, OP_TILE_END, 0, 0, 0, 0));
    phase_finish_links();
    wait_phase("tile after a release around an AXI reset");
  endtask

  // A TILE_END released in each cycle around an AXI reset, after the shadow registers were written. In zero delay
  // the bits cannot go metastable, so this checks the cycle-level outcome only.
  task automatic run_release_axi_reset();
    int latency;
    int measured;
    int chosen;
    string line;
    string name [2] = '{"reset", "old"};
    // The answer's latency is taken from both calibration cases, since a release can wait longer after other work.
    release_case(0, 0, 0, latency, chosen);
    if (chosen != 1) fail("TILE_END without an AXI reset did not load the old shadow values");
    release_case(1, 0, 0, measured, chosen);
    if (chosen != 0) fail("TILE_END after an AXI reset did not load the reset values");
    $display("TILE_END answered %0d and %0d cycles after it was taken", latency, measured);
    if (measured < latency) latency = measured;
    line = "";
    for (int offset = -2; offset <= 10; offset++) begin
      release_case(2, offset, latency, measured, chosen);
      line = {line, $sformatf(" %0d:%s", measured, chosen >= 0 ? name[chosen] : "mixed")};
    end
    $display("values loaded by the TILE_END, by its answer's cycle less the cycle in which axi_aresetn fell:%s", line);
  endtask

  // ---------------------------------------------------------------------------------------------
  // loops at the ports that the budget leaves out

  // STOREs of four ports at one slice in one cycle, and three more STOREs 1 to 6 cycles later that release the other
  // FETCHes of B's port, so that B's first beat meets both waits
  task automatic run_loop_distributor();
    int slices [2] = '{1, 6};
    int number;
    begin_loop_case();
    number = 0;
    foreach (slices[r]) begin
      for (int last = 0; last < 4; last++) begin
        for (int k = 1; k <= 6; k++) begin
          int s;
          int first [4];
          int first_store [4];
          int other [3];
          int other_store [3];
          int waiting [3];
          int fetch_b;
          logic [1:0] port;
          s = slices[r];
          port = 2'(number % 4);
          number++;
          phase_clear();
          for (int q = 0; q < 4; q++) begin
            first[q] = gen_op(2'(q), OP_FETCH, slice_x(s, q), slice_y(s, q), 4'hf, 64'h0);
            first_store[q] = gen_store_of(2'(q), first[q], 4'hf, test_color(26000 + 16 * number + q));
          end
          for (int j = 0; j < 3; j++) begin
            other[j] = gen_op(port + 2'(1 + j), OP_FETCH, slice_x((s + 2 + j) % 8, 10), slice_y((s + 2 + j) % 8, 10),
                              4'hf, 64'h0);
            other_store[j] = gen_store_of(port + 2'(1 + j), other[j], 4'hf, test_color(26004 + 16 * number + j));
          end
          fetch_b = gen_op(port, OP_FETCH, slice_x(s, last), slice_y(s, last), 4'hf, 64'h0);
          void'(gen_store_of(port, fetch_b, 4'hf, test_color(26008 + 16 * number)));
          for (int j = 0; j < 3; j++) begin
            waiting[j] = gen_op(port, OP_FETCH, slice_x((s + 2 + j) % 8, 10), slice_y((s + 2 + j) % 8, 10), 4'hf,
                                64'h0);
            void'(gen_store_of(port, waiting[j], 4'hf, test_color(26009 + 16 * number + j)));
          end
          for (int q = 0; q < 4; q++) begin
            store_anchor[first_store[q]] = waiting[2];
            store_anchor_delay[first_store[q]] = 30;
          end
          for (int j = 0; j < 3; j++) begin
            store_anchor[other_store[j]] = waiting[2];
            store_anchor_delay[other_store[j]] = 30 + k;
          end
          run_timed_phase("STOREs meeting at the distributor and the port");
          for (int q = 0; q < 4; q++)
            if (store_accept[first_store[q]] != op_accept[waiting[2]] + 30)
              fail($sformatf("bench: STORE of port %0d taken %0d cycles after the anchor, planned 30", q,
                             store_accept[first_store[q]] - op_accept[waiting[2]]));
          for (int j = 0; j < 3; j++)
            if (store_accept[other_store[j]] != op_accept[waiting[2]] + 30 + k)
              fail($sformatf("bench: STORE in slice %0d taken %0d cycles after the anchor, planned %0d", (s + 2 + j) % 8,
                             store_accept[other_store[j]] - op_accept[waiting[2]], 30 + k));
        end
      end
    end
    end_loop_case("loop_distributor", 4 * number, 1'b0);
  endtask

  // FETCH B of port V behind A at a pixel of slice s, while port Q gets the beats of FETCHes released by the STOREs of
  // two or four others, the first in slice s. Each other STORE is taken 2 to 0 cycles before a reference cycle and
  // A's 0 to 3 cycles after it. A STORE goes on its FETCH's port, or on the next port free in its cycle.
  task automatic run_loop_port_beats();
    int slices [2] = '{1, 6};
    int number;
    begin_loop_case();
    number = 0;
    foreach (slices[r]) begin
      for (int count = 2; count <= 4; count += 2) begin
        for (int code = 0; code < 3 ** count; code++) begin
          int s;
          int offset [4];
          string times;
          string counts;
          s = slices[r];
          times = "";
          counts = "";
          for (int i = 0; i < count; i++) begin
            offset[i] = (code / 3 ** i) % 3 - 2;
            times = {times, $sformatf(" %0d", offset[i])};
          end
          for (int late = 0; late <= 3; late++) begin
            int fetch_a;
            int store_a;
            int fetch_b;
            int others [4];
            int other_store [4];
            int behind [4];
            logic [1:0] port_v;
            logic [1:0] port_q;
            logic [1:0] other_port [2];
            logic [1:0] sender [4];
            logic [5:0] busy [4];
            bit placed;
            port_v = 2'(number % 4);
            port_q = port_v + 2'd1;
            other_port = '{port_v + 2'd2, port_v + 2'd3};

            // ports of the STOREs
            busy = '{default: '0};
            busy[port_v][2 + late] = 1'b1;
            placed = 1'b1;
            for (int i = 0; i < count; i++) begin
              int k;
              k = 0;
              while (k < 3 && busy[other_port[i % 2] + 2'(k)][offset[i] + 2]) k++;
              sender[i] = other_port[i % 2] + 2'(k);
              placed &= !busy[sender[i]][offset[i] + 2];
              busy[sender[i]][offset[i] + 2] = 1'b1;
            end

            // Five STOREs in one cycle do not fit on four ports, so that timing is left out.
            if (!placed) begin
              counts = {counts, " -"};
              continue;
            end

            number++;
            phase_clear();
            fetch_a = gen_op(port_v, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
            for (int i = 0; i < count; i++)
              others[i] = gen_op(other_port[i % 2], OP_FETCH, slice_x((s + 2 * i) % 8, 5),
                                 slice_y((s + 2 * i) % 8, 5), 4'hf, 64'h0);
            for (int t = -2; t <= 0; t++)
              for (int i = 0; i < count; i++)
                if (offset[i] == t)
                  other_store[i] = gen_store_of(sender[i], others[i], 4'hf, test_color(27000 + 16 * number + i));
            store_a = gen_store_of(port_v, fetch_a, 4'hf, test_color(27008 + 16 * number));
            fetch_b = gen_op(port_v, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
            void'(gen_store_of(port_v, fetch_b, 4'hf, test_color(27009 + 16 * number)));
            for (int i = 0; i < count; i++) begin
              behind[i] = gen_op(port_q, OP_FETCH, op_x[others[i]], op_y[others[i]], 4'hf, 64'h0);
              void'(gen_store_of(port_q, behind[i], 4'hf, test_color(27010 + 16 * number + i)));
            end
            for (int i = 0; i < count; i++) begin
              store_anchor[other_store[i]] = behind[count - 1];
              store_anchor_delay[other_store[i]] = 32 + offset[i];
            end
            store_anchor[store_a] = behind[count - 1];
            store_anchor_delay[store_a] = 32 + late;
            run_timed_phase("FETCH loop while another port receives many beats");

            for (int i = 0; i < count; i++)
              if (store_accept[other_store[i]] != op_accept[behind[count - 1]] + 32 + offset[i])
                fail($sformatf("bench: STORE of another FETCH taken %0d cycles after the anchor, planned %0d",
                               store_accept[other_store[i]] - op_accept[behind[count - 1]], 32 + offset[i]));
            if (store_accept[store_a] != op_accept[behind[count - 1]] + 32 + late)
              fail($sformatf("bench: A's STORE taken %0d cycles after the anchor, planned %0d",
                             store_accept[store_a] - op_accept[behind[count - 1]], 32 + late));
            counts = {counts, $sformatf(" %0d", op_answer_cycle[fetch_b] - store_accept[store_a])};
          end
          $display("slice %0d, other STOREs at%s: B's first beat at count%s for A's STORE at 0 to 3", s, times,
                   counts);
        end
      end
    end
    end_loop_case("loop_port_beats", number, 1'b0);
  endtask

  // FETCH B of port V behind A, while port Q holds its fetch returns for 200 cycles with three FETCHes of the same
  // slice released, and A's STORE is taken 60 cycles after them
  task automatic run_loop_port_stall();
    int slices [2] = '{1, 6};
    begin_loop_case();
    foreach (slices[r]) begin
      int s;
      int fetch_a;
      int store_a;
      int fetch_b;
      int stalled [3];
      longint start;
      logic [1:0] port_v;
      logic [1:0] port_q;
      s = slices[r];
      port_v = 2'(r);
      port_q = port_v + 2'd1;
      phase_clear();
      fetch_a = gen_op(port_v, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      store_a = gen_store_of(port_v, fetch_a, 4'hf, test_color(28000 + r));
      fetch_b = gen_op(port_v, OP_FETCH, slice_x(s, 0), slice_y(s, 0), 4'hf, 64'h0);
      void'(gen_store_of(port_v, fetch_b, 4'hf, test_color(28002 + r)));
      for (int j = 0; j < 3; j++) begin
        stalled[j] = gen_op(port_q, OP_FETCH, slice_x(s, 1 + j), slice_y(s, 1 + j), 4'hf, 64'h0);
        op_anchor[stalled[j]] = fetch_a;
        op_anchor_delay[stalled[j]] = 30;
        void'(gen_store_of(port_q, stalled[j], 4'hf, test_color(28004 + 4 * r + j)));
      end
      store_anchor[store_a] = stalled[2];
      store_anchor_delay[store_a] = 60;
      start_phase();
      while (op_state[fetch_a] != 3) @(negedge clk);
      fetch_block[port_q] = 1'b1;
      start = cycle;
      while (cycle < start + 200) @(negedge clk);
      fetch_block[port_q] = 1'b0;
      wait_phase("FETCH loop while another port holds its fetch returns");
      $display("slice %0d: port %0d held its returns for 200 cycles, A's STORE taken %0d cycles after they stopped, B's first beat %0d cycles after it",
               s, port_q, store_accept[store_a] - start, op_answer_cycle[fetch_b] - store_accept[store_a]);
    end
    end_loop_case("loop_port_stall", 2, 1'b0);
  endtask

  // During a sweep, 16 pairs of FETCHes at pixels of indices 0 to 3 that the sweep has passed, the first of each
  // pair stored 20 to 24 cycles after its answer. Sixteen pairs hold the four clusters at their eight.
  task automatic run_loop_sweep_pairs();
    begin_loop_case();
    for (int round = 0; round < 3; round++) begin
      int tile_end;
      int first [16];
      int second [16];
      int pixels [$];
      int pick;
      phase_clear();
      tile_end = gen_op(2'(round), OP_TILE_END, 0, 0, 0, 0);
      for (int k = 0; k < 32; k++) pixels.push_back(k);
      for (int i = 0; i < 16; i++) begin
        int s;
        int q;
        pick = director_range(0, pixels.size() - 1);
        s = pixels[pick] % 8;
        q = pixels[pick] / 8;
        pixels.delete(pick);
        first[i] = gen_op(2'(i % 4), OP_FETCH, slice_x(s, q), slice_y(s, q), 4'hf, 64'h0);
        op_anchor[first[i]] = tile_end;
        op_anchor_delay[first[i]] = 40;
      end
      for (int i = 0; i < 16; i++) begin
        int stored;
        stored = gen_store_of(2'(i % 4), first[i], 4'hf, test_color(29000 + 32 * round + i));
        store_answer_delay[stored] = director_range(20, 24);
      end
      for (int i = 0; i < 16; i++) begin
        second[i] = gen_op(2'((i + 1 + i / 4) % 4), OP_FETCH, op_x[first[i]], op_y[first[i]], 4'hf, 64'h0);
        op_anchor[second[i]] = tile_end;
        op_anchor_delay[second[i]] = 40;
        void'(gen_store_of(2'((i + 1 + i / 4) % 4), second[i], 4'hf, test_color(29016 + 32 * round + i)));
      end
      run_timed_phase("pairs of FETCHes during a sweep");
    end
    end_loop_case("loop_sweep_pairs", 48, 1'b0);
  endtask

  // STATUS.store_dropped set exactly when the phase sent a STORE without its FETCH, then cleared
  task automatic check_drops();
    $display("cycle %0d: %0d STOREs sent without a FETCH to retire", cycle, stores_unmatched);
    check_status(stores_unmatched > 0 ? 1 : 0);
    if (stores_unmatched > 0) begin
      axi_write(ADDR_STATUS, 32'h1, 4'h1);
      check_status(0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // sustained rate with each layer's pixels in another order

  localparam real RATE_MINIMUM = 7.0;

  // pixel n of a layer: rows, columns, rows of 8x8 blocks each by rows, or Morton order with x in the even bits of n
  function automatic void layer_pixel(input string order, input int n, output logic [4:0] x, output logic [4:0] y);
    logic [9:0] code;
    code = 10'(n);
    case (order)
      "scanline": begin
        x = code[4:0];
        y = code[9:5];
      end
      "columns": begin
        x = code[9:5];
        y = code[4:0];
      end
      "blocks": begin
        x = {code[7:6], code[2:0]};
        y = {code[9:8], code[5:3]};
      end
      default: begin
        for (int b = 0; b < 5; b++) begin
          x[b] = code[2 * b];
          y[b] = code[2 * b + 1];
        end
      end
    endcase
  endfunction

  // FP16 color in [0, 1] with alpha of at least 1/4
  function automatic logic [63:0] opaque_color(input int number);
    logic [63:0] color;
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      value = (32'(number) * 32'd4 + 32'(lane) + 32'd1) * 32'h9e3779b1;
      value = value ^ (value >> 15);
      if (lane == 3) color[lane*16 +: 16] = 16'(32'h3400 + value % 32'h0801);
      else color[lane*16 +: 16] = 16'(32'h2000 + value % 32'h1c01);
    end
    return color;
  endfunction

  // The workload's four RGBA16F tiles of four full-coverage BLEND layers, alpha over, with every layer's pixels in
  // the given order and the n-th BLEND on port n mod 4. As in the workload, an opening TILE_END loads the state
  // and its tile is written back before the first BLEND goes out.
  task automatic run_order_rate(input string order);
    int blends;
    int samples;
    longint first;
    longint last;
    real rate;
    logic [4:0] x;
    logic [4:0] y;
    check_blend_model();
    phase_clear();
    gen_blend_state(blend_code(3'd2, 3'd3, 3'd1, 3'd3, 2'd0), 64'h0, 64'h3c00_3000_3000_3000);
    gen_blend_tile_end(2'd0);
    blends = 0;
    for (int tile = 0; tile < 4; tile++) begin
      for (int layer = 0; layer < 4; layer++) begin
        for (int n = 0; n < 1024; n++) begin
          layer_pixel(order, n, x, y);
          void'(gen_fp16_blend(2'(blends % 4), x, y, 4'hf, opaque_color(31000 + blends)));
          blends++;
        end
      end
      gen_blend_tile_end(2'(tile + 1));
    end
    opening_beats = tile_beat_count[0];
    start_phase();
    wait_phase($sformatf("four tiles of four BLEND layers in %s order", order));

    // window from the first measured BLEND taken to the last tile's last beat
    first = -1;
    samples = 0;
    for (int k = 0; k < op_kind.size(); k++) begin
      if (op_kind[k] != OP_BLEND) continue;
      samples += $countones(op_mask[k]);
      if (first < 0 || op_accept[k] < first) first = op_accept[k];
    end
    if (tile_last_beat.size() != 5 || first < 0 || tile_last_beat[4] <= first) begin
      fail($sformatf("order_rate %s: no measured window", order));
      return;
    end
    last = tile_last_beat[4];
    rate = real'(samples) / real'(last - first + 1);
    $display("order_rate %s: %0d blend samples from cycle %0d to cycle %0d, %0.2f samples per cycle", order, samples,
             first, last, rate);
    if (rate < RATE_MINIMUM)
      fail($sformatf("order_rate %s: %0.2f samples per cycle, less than %0.1f", order, rate, RATE_MINIMUM));
  endtask

  // stimulus settings of a run as it starts
  task automatic restore_settings();
    gap_percent = 0;
    fetch_stall_percent = 0;
    wb_stall_percent = 0;
    store_delay_max = 0;
    axi_stall_percent = 0;
    loop_measure = 1'b1;
    write_hold = 1'b0;
    wb_block = 1'b0;
    for (int p = 0; p < 4; p++) fetch_block[p] = 1'b0;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": begin
        string scenario_file;
        if (!$value$plusargs("scenario=%s", scenario_file)) scenario_file = "tests/cases/scenario_workload.txt";
        workload_figure = 1'b1;
        run_file(scenario_file);
      end
      "formats": begin
        run_file("tests/cases/scenario_formats.txt");
        run_resolve_own();
      end
      "order": begin
        gap_percent = 20;
        wb_stall_percent = 20;
        store_delay_max = 3;
        run_file("tests/cases/scenario_order.txt");
        gap_percent = 0;
        wb_stall_percent = 0;
        store_delay_max = 0;
        run_order_own();
        run_directed_cases();
        run_token_entries();
        run_row_admissions();
      end
      "random": begin
        gap_percent = 30;
        fetch_stall_percent = 30;
        wb_stall_percent = 30;
        store_delay_max = 4;
        axi_stall_percent = 30;
        loop_measure = 1'b0;
        run_file("tests/cases/scenario_random.txt");
      end
      "tiles": begin
        gap_percent = 10;
        wb_stall_percent = 10;
        store_delay_max = 2;
        run_file("tests/cases/scenario_tiles.txt");
        run_blend_corners();
      end
      "loop": begin
        loop_minimum = 8;
        run_file("tests/cases/scenario_loop.txt");
        run_loop_contention();
        run_loop_during_sweep();
        restart_unit();
        run_table_full();
        restart_unit();
        run_table_refill();
        restart_unit();
        run_table_blends();
        restart_unit();
        run_table_ahead();
        restart_unit();
        run_loop_distributor();
        restart_unit();
        run_loop_port_beats();
        restart_unit();
        run_loop_port_stall();
        restart_unit();
        run_loop_sweep_pairs();
      end
      "wbstall": begin
        loop_minimum = 1;
        run_file("tests/cases/scenario_wbstall.txt");
        run_held_return_cases();
      end
      "reset_core": begin
        run_reset_core();
        run_reset_queued_requests();
        run_reset_full_buffers();
        run_reset_queued_stores();
      end
      "reset_queued_stores": run_reset_queued_stores();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "axi": begin
        run_axi();
        run_release_stores();
      end
      "powerup_random": run_powerup_random();
      "status_reset": run_status_reset();
      "drop_in_axi_reset": run_drop_in_axi_reset();
      "sweep_pace": run_sweep_pace();
      "sweep_stall": run_sweep_stall();
      "table_full": run_table_full();
      "table_blends": run_table_blends();
      "table_ahead": run_table_ahead();
      "table_refill": run_table_refill();
      "release_axi_reset": run_release_axi_reset();
      "loop_distributor": run_loop_distributor();
      "loop_port_beats": run_loop_port_beats();
      "loop_port_stall": run_loop_port_stall();
      "loop_sweep_pairs": run_loop_sweep_pairs();
      "loop_during_sweep": run_loop_during_sweep();
      "order_rate_scanline": run_order_rate("scanline");
      "order_rate_columns": run_order_rate("columns");
      "order_rate_morton": run_order_rate("morton");
      "order_rate_blocks": run_order_rate("blocks");
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string file;
    string names;
    bit first;
    for (int p = 0; p < 4; p++) begin
      fetch_hold_data[p] = '0;
      frag_hold_data[p] = '0;
      presenting_kind[p] = 0;
      presenting_index[p] = 0;
      unanswered[p] = 0;
      fetch_unanswered[p] = 0;
      store_wait[p] = -1;
      port_idle[p] = 0;
      port_op_position[p] = 0;
      port_store_position[p] = 0;
    end
    phase_clear();
    model_reset(1'b1);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    rule_off = $test$plusargs("rule_off");
    engine_random.seed(32'h9e37_79b9 ^ 32'(seed));
    master_random.seed(32'h85eb_ca6b ^ (32'(seed) << 4));
    director_random.seed(32'hc2b2_ae35 ^ (32'(seed) << 8));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    check_model_vectors();
    if (test_name == "powerup_random") power_up_minimum();
    else power_up();
    // design review rows by run: 1, 4, 5, 8, 9, 11, 12 order; 2, 15 loop; 3 every run with fetch_ready high;
    // 6, 13 formats and tiles; 7 reset_core and reset_both; 8 axi; 10 workload; 12 random;
    // 14, 17 reset_core; 16 wbstall
    // A run may name several tests, separated by commas, each after a reset of both domains.
    names = test_name;
    first = 1'b1;
    while (names.len() > 0) begin
      int comma;
      string name;
      comma = -1;
      for (int c = 0; c < names.len() && comma < 0; c++) if (names[c] == ",") comma = c;
      name = (comma < 0) ? names : names.substr(0, comma - 1);
      names = (comma < 0) ? "" : names.substr(comma + 1, names.len() - 1);
      if (!first) begin
        restore_settings();
        wait_cycles(50);
        restart_unit();
      end
      first = 1'b0;
      $display("cycle %0d: test %s", cycle, name);
      run_test(name);
    end
    wait_cycles(50);
    if (loop_count < loop_minimum)
      fail($sformatf("only %0d blend loops measured, %0d needed", loop_count, loop_minimum));
    run_complete = 1'b1;
    finish_run();
  end

endmodule
