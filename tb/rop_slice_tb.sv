// Self-checking testbench of rop_slice at its own ports
module rop_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // channel depths and sizes of the interface
  localparam int REQ_DEPTH = 8;
  localparam int RSP_DEPTH = 6;
  localparam int RSV_DEPTH = 12;
  localparam int ENTRIES = 32;
  localparam int AHEAD_BLENDS = 4;
  localparam int PIXELS = 128;
  localparam int SAMPLES = 4;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int HOLD_WINDOW_CYCLES = 40;
  localparam int SILENCE_CYCLES = 50;
  localparam int WAIT_LIMIT_CYCLES = 2000;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam longint CYCLE_LIMIT = 200000;
  localparam int MAX_OPERATIONS = 8192;
  localparam int HELD_LIMIT = 16;

  localparam logic [1:0] REQ_BLEND = 2'd0;
  localparam logic [1:0] REQ_FETCH = 2'd1;
  localparam logic [1:0] REQ_STORE = 2'd2;
  localparam logic [1:0] REQ_SWEEP = 2'd3;

  localparam logic [2:0] F_ONE = 3'd1;

  typedef struct packed {
    logic [1:0]  op;
    logic [1:0]  port;
    logic [6:0]  pixel;
    logic [3:0]  mask;
    logic [15:0] tag;
    logic [63:0] color;
  } request_t;

  typedef struct packed {
    request_t request;
    longint   due;
  } planned_store_t;

  // run options
  string test_name = "";
  int seed = 1;
  int max_errors = 10;
  real period_ns = 0.909;
  real high_ns = 0.454;
  real low_ns = 0.455;

  // stimulus settings of the run
  int tiles = 2;
  int operations_per_tile = 120;
  int hold_percent = 0;
  int ahead_percent = 0;
  int sweep_operation_percent = 30;
  int unswept_percent = 0;
  int gap_percent = 10;
  int hot_percent = 40;
  int store_delay_max = 4;
  int rsp_stall_percent = 0;
  int rsp_credit_percent = 80;
  int rsv_credit_percent = 80;
  int drop_percent = 4;
  int empty_percent = 10;
  int format_choice = 0;
  bit reset_test = 1'b0;
  bit ahead_test = 1'b0;
  int formats_list [$];

  // ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic req_valid = 1'b0;
  logic [1:0] req_op = '0;
  logic [1:0] req_port = '0;
  logic [6:0] req_pixel = '0;
  logic [3:0] req_mask = '0;
  logic [15:0] req_tag = '0;
  logic [63:0] req_color = '0;
  wire req_credit;
  wire [1:0] entry_credit;
  wire idle;
  wire store_drop;
  wire rsp_valid;
  wire [1:0] rsp_port;
  wire [15:0] rsp_tag;
  wire [63:0] rsp_color;
  wire rsp_first;
  logic rsp_credit = 1'b0;
  wire rsv_valid;
  wire [63:0] rsv_data;
  logic rsv_credit = 1'b0;
  logic [1:0] state_format = '0;
  logic [14:0] state_blend = '0;
  logic [3:0] state_write_mask = 4'hf;
  logic [63:0] state_const = '0;
  logic [63:0] state_clear = '0;
  logic [1:0] sweep_format = '0;

`define ROP_SLICE_TB_PORTS \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), \
    .req_valid(req_valid), .req_op(req_op), .req_port(req_port), .req_pixel(req_pixel), \
    .req_mask(req_mask), .req_tag(req_tag), .req_color(req_color), .req_credit(req_credit), \
    .entry_credit(entry_credit), .idle(idle), .store_drop(store_drop), \
    .rsp_valid(rsp_valid), .rsp_port(rsp_port), .rsp_tag(rsp_tag), .rsp_color(rsp_color), \
    .rsp_first(rsp_first), .rsp_credit(rsp_credit), \
    .rsv_valid(rsv_valid), .rsv_data(rsv_data), .rsv_credit(rsv_credit), \
    .state_format(state_format), .state_blend(state_blend), .state_write_mask(state_write_mask), \
    .state_const(state_const), .state_clear(state_clear), .sweep_format(sweep_format)

  // Two-lane builds of this bench define ROP_SLICE_TB_LANES, since sign-off's
  // own build overrides no parameter.
`ifdef ROP_SLICE_TB_LANES
  rop_slice #(.BLEND_LANES(`ROP_SLICE_TB_LANES)) dut (`ROP_SLICE_TB_PORTS);
`else
  rop_slice dut (`ROP_SLICE_TB_PORTS);
`endif

  // bookkeeping
  longint cycle = 0;
  longint last_progress = 0;
  longint last_send_cycle = 0;
  int errors = 0;
  bit judging = 1'b0;
  bit silence = 1'b0;
  bit run_complete = 1'b0;
  logic [31:0] random_state = 32'h1;

  // credits held by the bench as the top
  int req_credits = REQ_DEPTH;
  int entry_credits = ENTRIES;
  bit entry_excess = 1'b0;
  int rsp_outstanding = 0;
  int rsp_owed = 0;
  bit rsp_stalled = 1'b0;
  int rsp_stall_left = 0;
  int rsv_outstanding = 0;
  int rsv_owed = 0;
  bit rsv_hold = 1'b0;
  int rsv_pixel_samples = 0;
  int rsv_pixel_credits = 0;

  // event counts
  longint requests_sent = 0;
  longint credits_received = 0;
  longint beats_received = 0;
  longint resolve_received = 0;
  int resolving_pushed = 0;
  int pixels_credited = 0;
  int drops_expected = 0;
  int drops_seen = 0;
  int unanswered = 0;
  int fetches_open = 0;
  int fetch_holding = 0;
  int idle_run = 0;
  int buffer_fills = 0;
  int first_required = 0;
  int first_forbidden = 0;
  int held_sent = 0;
  int ahead_seen = 0;
  int ahead_latency = 0;
  int ahead_cases = 0;
  bit quiet = 1'b0;

  // stimulus queues; STOREs go first, as the top sends them
  request_t store_queue [$];
  bit stores_held = 1'b0;
  request_t order_queue [$];
  planned_store_t store_plan [$];
  logic [15:0] next_tag = '0;
  int hot_pixels [4];

  // reference model of the pixels and of the ordered operations
  logic [63:0] stored [PIXELS][SAMPLES];
  bit known [PIXELS];
  bit fresh [PIXELS];
  bit touched [PIXELS];
  int pixel_queue [PIXELS][$];
  logic [63:0] resolve_expected [$];
  int resolve_pixel [$];

  // sweep state of the slice, from SWEEP 0 to the end of SWEEP 127
  bit sweep_running = 1'b0;
  int sweep_next = 0;
  int held_open = 0;
  int blends_unreleased = 0;
  int held_blends_unreleased = 0;
  int blends_unanswered = 0;
  int ahead_open = 0;

  int operations = 0;
  logic [1:0] operation_op [MAX_OPERATIONS];
  logic [1:0] operation_port [MAX_OPERATIONS];
  logic [6:0] operation_pixel [MAX_OPERATIONS];
  logic [3:0] operation_mask [MAX_OPERATIONS];
  logic [15:0] operation_tag [MAX_OPERATIONS];
  logic [63:0] operation_color [MAX_OPERATIONS];
  logic [3:0] operation_remaining [MAX_OPERATIONS];
  bit operation_released [MAX_OPERATIONS];
  bit operation_answered [MAX_OPERATIONS];
  bit operation_held [MAX_OPERATIONS];
  bit operation_ahead [MAX_OPERATIONS];
  longint operation_sent [MAX_OPERATIONS];
  int operation_first [MAX_OPERATIONS];
  int operation_beats [MAX_OPERATIONS];
  int operation_seen [MAX_OPERATIONS];
  logic [63:0] operation_beat [MAX_OPERATIONS][SAMPLES];
  int tag_owner [65536];
  bit tag_answered [65536];

  // random numbers
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [63:0] random_color();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [3:0] random_mask();
    if (chance(empty_percent)) return 4'b0000;
    return 4'(pick(1, 15));
  endfunction

  // errors
  function automatic void fail(input string message);
    errors++;
    if (errors <= max_errors) $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors == max_errors) $display("BENCH FAIL too many errors, later ones not printed");
  endfunction

  function automatic void stop_run(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    finish_run();
  endfunction

  function automatic void finish_run();
    $display("requests %0d, credits %0d, response beats %0d, resolve samples %0d, drops %0d of %0d expected",
             requests_sent, credits_received, beats_received, resolve_received, drops_seen, drops_expected);
    $display("request buffer filled behind a waiting SWEEP %0d times, rsp_first checked on %0d FETCHes released by a retirement and %0d released at admission",
             buffer_fills, first_required, first_forbidden);
    $display("%0d operations held for the sweep, %0d BLENDs answered ahead of it, at most %0d cycles after they were sent, %0d directed sweeps ahead",
             held_sent, ahead_seen, ahead_latency, ahead_cases);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && run_complete) begin
      $display("BENCH PASS");
    end else begin
      if (!run_complete) $display("BENCH FAIL run did not complete");
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // formats and packing
  function automatic int channel_width(input logic [1:0] format, input int channel);
    case (format)
      2'd1: return 8;
      2'd2: return (channel == 3) ? 2 : 10;
      default: return 16;
    endcase
  endfunction

  function automatic int channel_offset(input logic [1:0] format, input int channel);
    case (format)
      2'd1: return 8 * channel;
      2'd2: return 10 * channel;
      default: return 16 * channel;
    endcase
  endfunction

  function automatic logic [63:0] pack_color(input logic [63:0] color, input logic [1:0] format);
    logic [63:0] word = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < channel_width(format, c); b++) begin
        word[channel_offset(format, c) + b] = color[16 * c + b];
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] unpack_word(input logic [63:0] word, input logic [1:0] format);
    logic [63:0] color = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < channel_width(format, c); b++) begin
        color[16 * c + b] = word[channel_offset(format, c) + b];
      end
    end
    return color;
  endfunction

  function automatic logic [63:0] channel_bits(input logic [1:0] format, input logic [3:0] write_mask);
    logic [63:0] bits = '0;
    for (int c = 0; c < 4; c++) begin
      if (write_mask[c]) begin
        for (int b = 0; b < channel_width(format, c); b++) begin
          bits[channel_offset(format, c) + b] = 1'b1;
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [63:0] masked_write(input logic [63:0] old_word, input logic [63:0] color);
    logic [63:0] bits;
    bits = channel_bits(state_format, state_write_mask);
    return (old_word & ~bits) | (pack_color(color, state_format) & bits);
  endfunction

  // Enabled blending is used only on UNORM formats with the factors ZERO and
  // ONE, where every result is exact: a product is the channel or zero, a sum
  // saturates and a difference clamps at zero.
  function automatic logic [63:0] blend_result(input logic [63:0] source, input logic [63:0] destination);
    logic [63:0] result = source;
    if (state_blend[14]) begin
      for (int c = 0; c < 4; c++) begin
        int width = channel_width(state_format, c);
        int top = (1 << width) - 1;
        int s = int'(source[16 * c +: 16]) & top;
        int d = int'(destination[16 * c +: 16]) & top;
        logic [2:0] source_factor = (c == 3) ? state_blend[8:6] : state_blend[2:0];
        logic [2:0] destination_factor = (c == 3) ? state_blend[11:9] : state_blend[5:3];
        int term_s = (source_factor == F_ONE) ? s : 0;
        int term_d = (destination_factor == F_ONE) ? d : 0;
        int value;
        case (state_blend[13:12])
          2'd1: value = (term_s > term_d) ? term_s - term_d : 0;
          2'd2: value = (term_d > term_s) ? term_d - term_s : 0;
          default: value = (term_s + term_d > top) ? top : term_s + term_d;
        endcase
        result[16 * c +: 16] = 16'(value);
      end
    end
    return result;
  endfunction

  function automatic bit waits_for_sweep(input int pixel);
    return sweep_running && pixel >= sweep_next;
  endfunction

  // model: an operation reaches the head of its pixel, which the sweep has cleared
  function automatic void advance(input int pixel);
    if (waits_for_sweep(pixel)) return;
    while (pixel_queue[pixel].size() > 0) begin
      int id = pixel_queue[pixel][0];
      if (operation_released[id]) return;
      operation_released[id] = 1'b1;
      if (operation_held[id]) held_open--;
      if (!known[pixel]) fail($sformatf("bench: pixel %0d read before the bench cleared it", pixel));
      if (operation_op[id] == REQ_BLEND) begin
        blends_unreleased--;
        if (operation_held[id]) held_blends_unreleased--;
        if (operation_ahead[id]) ahead_open--;
        for (int s = 0; s < SAMPLES; s++) begin
          if (operation_mask[id][s]) begin
            stored[pixel][s] = masked_write(stored[pixel][s],
                                            blend_result(operation_color[id], unpack_word(stored[pixel][s], state_format)));
          end
        end
        void'(pixel_queue[pixel].pop_front());
      end else begin
        operation_beats[id] = 0;
        for (int s = 0; s < SAMPLES; s++) begin
          if (operation_mask[id][s]) begin
            operation_beat[id][operation_beats[id]] = unpack_word(stored[pixel][s], state_format);
            operation_beats[id]++;
          end
        end
        if (operation_mask[id] == 4'b0000) begin
          operation_beat[id][0] = '0;
          operation_beats[id] = 1;
        end
        return;
      end
    end
  endfunction

  // model: a STORE matches the released FETCH at the head of its pixel
  function automatic void model_store(input request_t request);
    int pixel = int'(request.pixel);
    int id = -1;
    if (pixel_queue[pixel].size() > 0) id = pixel_queue[pixel][0];
    if (id < 0 || operation_op[id] != REQ_FETCH || !operation_released[id] || operation_tag[id] != request.tag) begin
      drops_expected++;
      return;
    end
    for (int s = 0; s < SAMPLES; s++) begin
      if (request.mask[s] && operation_remaining[id][s]) begin
        stored[pixel][s] = masked_write(stored[pixel][s], request.color);
      end
    end
    operation_remaining[id] = operation_remaining[id] & ~request.mask;
    if (operation_remaining[id] == 4'b0000 || request.mask == 4'b0000) begin
      void'(pixel_queue[pixel].pop_front());
      fetches_open--;
      if (operation_seen[id] > 0) fetch_holding--;
      advance(pixel);
    end
  endfunction

  // model: the effect of each request, in the order sent
  function automatic void model_send(input request_t request);
    int pixel = int'(request.pixel);
    int id;
    case (request.op)
      REQ_BLEND, REQ_FETCH: begin
        if (operations >= MAX_OPERATIONS) begin
          fail("bench: too many operations for its tables");
          return;
        end
        id = operations;
        operations++;
        operation_op[id] = request.op;
        operation_port[id] = request.port;
        operation_pixel[id] = request.pixel;
        operation_mask[id] = request.mask;
        operation_tag[id] = request.tag;
        operation_color[id] = request.color;
        operation_remaining[id] = request.mask;
        operation_released[id] = 1'b0;
        operation_answered[id] = 1'b0;
        operation_held[id] = waits_for_sweep(pixel);
        operation_ahead[id] = 1'b0;
        operation_sent[id] = cycle;
        operation_seen[id] = 0;
        operation_beats[id] = 0;
        // A FETCH behind an unretired operation can only be released by a
        // retirement, and one at a pixel untouched since the slice was seen
        // idle is released at its admission. For a FETCH that its SWEEP
        // releases, rsp_first is left free.
        operation_first[id] = -1;
        if (request.op == REQ_FETCH) begin
          if (pixel_queue[pixel].size() > 0) operation_first[id] = 1;
          else if (fresh[pixel] && !operation_held[id]) operation_first[id] = 0;
          fetches_open++;
        end else begin
          blends_unreleased++;
          blends_unanswered++;
          if (operation_held[id]) held_blends_unreleased++;
        end
        if (operation_held[id]) begin
          held_open++;
          held_sent++;
        end else begin
          touched[pixel] = 1'b1;
        end
        if (tag_owner[request.tag] >= 0) fail($sformatf("bench: tag %h reused", request.tag));
        tag_owner[request.tag] = id;
        tag_answered[request.tag] = 1'b0;
        unanswered++;
        fresh[pixel] = 1'b0;
        pixel_queue[pixel].push_back(id);
        advance(pixel);
      end
      REQ_STORE: model_store(request);
      default: begin
        // Only operations held for this SWEEP may be at its pixel.
        if (touched[pixel]) begin
          fail($sformatf("bench: SWEEP of pixel %0d sent after work there that it does not hold", pixel));
        end
        if (sweep_running && pixel != sweep_next) begin
          fail($sformatf("bench: SWEEP %0d sent while SWEEP %0d is due", pixel, sweep_next));
        end
        if (request.mask[0]) begin
          if (!known[pixel]) fail($sformatf("bench: resolving SWEEP of uncleared pixel %0d", pixel));
          for (int s = 0; s < SAMPLES; s++) begin
            resolve_expected.push_back(unpack_word(stored[pixel][s], sweep_format));
            resolve_pixel.push_back(pixel);
          end
        end
        for (int s = 0; s < SAMPLES; s++) begin
          stored[pixel][s] = pack_color(state_clear, state_format);
        end
        known[pixel] = 1'b1;

        // SWEEP 0 starts a sweep and SWEEP 127 ends it. Any other SWEEP
        // outside a sweep clears or resolves its pixel and holds nothing.
        if (pixel == 0 || sweep_running) begin
          sweep_running = (pixel != PIXELS - 1);
          sweep_next = pixel + 1;
        end
        advance(pixel);
      end
    endcase
  endfunction

  // STOREs for an answered FETCH: whole, per sample, partial then empty, or
  // with a STORE at another pixel or a repeat that must be dropped
  function automatic void plan_stores(input int id);
    request_t store;
    longint due = cycle + longint'(pick(0, store_delay_max));
    logic [3:0] left = operation_mask[id];
    int style = pick(0, 99);
    store.op = REQ_STORE;
    store.pixel = operation_pixel[id];
    store.tag = operation_tag[id];
    if (chance(drop_percent * 2)) begin
      store.port = 2'(pick(0, 3));
      store.pixel = 7'(int'(operation_pixel[id]) + pick(1, PIXELS - 1));
      store.mask = 4'hf;
      store.color = random_color();
      store_plan.push_back('{store, due});
      store.pixel = operation_pixel[id];
    end
    if (left == 4'b0000 || style < 40) begin
      store.port = 2'(pick(0, 3));
      store.mask = (left == 4'b0000) ? 4'(pick(0, 15)) : ((style < 20) ? left : (left | 4'(pick(0, 15))));
      store.color = random_color();
      store_plan.push_back('{store, due});
    end else if (style < 75) begin
      for (int s = 0; s < SAMPLES; s++) begin
        if (left[s]) begin
          if (chance(15)) begin
            store.port = 2'(pick(0, 3));
            store.mask = ~left & 4'(pick(1, 15));
            store.color = random_color();
            if (store.mask != 4'b0000) store_plan.push_back('{store, due});
          end
          store.port = 2'(pick(0, 3));
          store.mask = 4'b0001 << s;
          store.color = random_color();
          due = due + longint'(pick(0, 2));
          store_plan.push_back('{store, due});
          left[s] = 1'b0;
        end
      end
    end else begin
      store.port = 2'(pick(0, 3));
      store.mask = left & 4'(pick(0, 15));
      store.color = random_color();
      store_plan.push_back('{store, due});
      store.mask = 4'b0000;
      store.color = random_color();
      store_plan.push_back('{store, due + 1});
    end
    if (chance(drop_percent * 2)) begin
      store.mask = 4'(pick(0, 15));
      store.color = random_color();
      store_plan.push_back('{store, due + 2});
    end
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

  // Outputs are sampled and inputs driven at the falling edge, half a cycle
  // away from every capture in the slice.
  task automatic observe();
    int id;
    int n;
    int limit;

    // request and entry credits
    if (req_credit) begin
      last_progress = cycle;
      credits_received++;
      if (req_credits >= REQ_DEPTH) fail("surplus req_credit: every request credit is already back");
      else req_credits++;
    end
    if (entry_credit != 2'd0) begin
      last_progress = cycle;
      if (entry_credit == 2'd3) fail("entry_credit of 3, above the two entries that one cycle can give back");
      entry_credits += int'(entry_credit);
      if (entry_credits > ENTRIES) begin
        fail($sformatf("surplus entry_credit: %0d entries free of %0d", entry_credits, ENTRIES));
        entry_credits = ENTRIES;
      end
    end

    // An entry comes back for each FETCH retired and each BLEND answered.
    // Unreleased BLENDs can have answered only ahead of the sweep, at most
    // four at a time.
    limit = ENTRIES - fetches_open - blends_unreleased +
            ((held_blends_unreleased < AHEAD_BLENDS) ? held_blends_unreleased : AHEAD_BLENDS);
    if (entry_credits > limit && !entry_excess) begin
      fail($sformatf("%0d entry credits back, at most %0d with %0d FETCHes open and %0d BLENDs unreleased, %0d of them held for the sweep",
                     entry_credits, limit, fetches_open, blends_unreleased, held_blends_unreleased));
    end
    entry_excess = (entry_credits > limit);

    // dropped STOREs
    if (store_drop) begin
      last_progress = cycle;
      drops_seen++;
      if (drops_seen > drops_expected) fail("store_drop pulse for a STORE that matched its FETCH");
    end

    // response beats
    if (rsp_valid) begin
      last_progress = cycle;
      beats_received++;
      if (rsp_outstanding >= RSP_DEPTH) fail($sformatf("response beat beyond the %0d response credits", RSP_DEPTH));
      rsp_outstanding++;
      rsp_owed++;
      id = tag_owner[rsp_tag];
      if (id < 0) begin
        fail($sformatf("response beat with tag %h, which no operation sent has", rsp_tag));
      end else if (operation_answered[id]) begin
        fail($sformatf("extra response beat for tag %h after its answer", rsp_tag));
      end else begin
        if (rsp_port != operation_port[id]) begin
          fail($sformatf("beat of tag %h on port %0d, sent for port %0d", rsp_tag, rsp_port, operation_port[id]));
        end
        if (operation_op[id] == REQ_BLEND) begin
          if (rsp_color != 64'd0) fail($sformatf("BLEND %h answered with color %h", rsp_tag, rsp_color));
          if (rsp_first) fail($sformatf("rsp_first on the answer of BLEND %h", rsp_tag));
          if (!operation_released[id]) begin
            if (!operation_held[id]) begin
              fail($sformatf("BLEND %h at pixel %0d answered before its release, not held for the sweep",
                             rsp_tag, operation_pixel[id]));
            end
            operation_ahead[id] = 1'b1;
            ahead_open++;
            ahead_seen++;
            if (int'(cycle - operation_sent[id]) > ahead_latency) ahead_latency = int'(cycle - operation_sent[id]);
            if (ahead_open > AHEAD_BLENDS) begin
              fail($sformatf("BLEND %h at pixel %0d is answered ahead of the sweep with %0d others unreleased",
                             rsp_tag, operation_pixel[id], ahead_open - 1));
            end
          end
          operation_answered[id] = 1'b1;
          tag_answered[rsp_tag] = 1'b1;
          unanswered--;
          blends_unanswered--;
        end else begin
          n = operation_seen[id];
          if (!operation_released[id] && operation_held[id]) begin
            fail($sformatf("FETCH %h at pixel %0d answered before the SWEEP of its index or the operation ahead of it",
                           rsp_tag, operation_pixel[id]));
          end else if (!operation_released[id]) begin
            fail($sformatf("FETCH %h at pixel %0d answered before the operation ahead of it retired",
                           rsp_tag, operation_pixel[id]));
          end else if (rsp_color !== operation_beat[id][n]) begin
            fail($sformatf("FETCH %h at pixel %0d beat %0d: color %h, expected %h",
                           rsp_tag, operation_pixel[id], n, rsp_color, operation_beat[id][n]));
          end
          if (n == 0) begin
            if (operation_first[id] == 1) first_required++;
            if (operation_first[id] == 0) first_forbidden++;
            if (operation_first[id] == 1 && !rsp_first) begin
              fail($sformatf("FETCH %h released by a retirement without rsp_first", rsp_tag));
            end
            if (operation_first[id] == 0 && rsp_first) begin
              fail($sformatf("rsp_first on FETCH %h, released at its admission", rsp_tag));
            end
            fetch_holding++;
          end else if (rsp_first) begin
            fail($sformatf("rsp_first on beat %0d of FETCH %h", n, rsp_tag));
          end
          operation_seen[id]++;
          if (operation_seen[id] >= operation_beats[id]) begin
            operation_answered[id] = 1'b1;
            tag_answered[rsp_tag] = 1'b1;
            unanswered--;
            plan_stores(id);
          end
        end
      end
    end

    // resolve samples
    if (rsv_valid) begin
      last_progress = cycle;
      resolve_received++;
      if (rsv_outstanding >= RSV_DEPTH) fail($sformatf("resolve sample beyond the %0d resolve credits", RSV_DEPTH));
      rsv_outstanding++;
      if (resolve_expected.size() == 0) begin
        fail($sformatf("resolve sample %h with no resolving SWEEP outstanding", rsv_data));
      end else begin
        logic [63:0] expected = resolve_expected.pop_front();
        int pixel = resolve_pixel.pop_front();
        if (rsv_data !== expected) begin
          fail($sformatf("resolve sample %0d of pixel %0d: %h, expected %h", rsv_pixel_samples, pixel, rsv_data, expected));
        end
      end
      rsv_pixel_samples++;
      if (rsv_pixel_samples == SAMPLES) begin
        rsv_pixel_samples = 0;
        rsv_owed += SAMPLES;
      end
    end

    // A FETCH that has sent a beat and waits for its STORE keeps its pixel's
    // count above zero.
    if (fetch_holding > 0 && idle) fail($sformatf("idle high while %0d answered FETCHes wait for STOREs", fetch_holding));

    if (silence && (req_credit || entry_credit != 2'd0 || store_drop || rsp_valid || rsv_valid)) begin
      fail("slice output active with no request outstanding");
    end
  endtask

  // credit returns of the top's response and resolve buffers
  task automatic return_credits();
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
    end else if (rsp_stall_percent > 0 && !rsv_hold && chance(rsp_stall_percent)) begin
      rsp_stall_left = pick(10, 60);
    end
    rsp_stalled = (rsp_stall_left > 0);
    if (rsp_owed > 0 && !rsp_stalled && chance(rsp_credit_percent)) begin
      rsp_credit = 1'b1;
      rsp_owed--;
      rsp_outstanding--;
    end else begin
      rsp_credit = 1'b0;
    end

    if (rsv_owed > 0 && !rsv_hold && chance(rsv_credit_percent)) begin
      rsv_credit = 1'b1;
      rsv_owed--;
      rsv_outstanding--;
      rsv_pixel_credits++;
      if (rsv_pixel_credits == SAMPLES) begin
        rsv_pixel_credits = 0;
        pixels_credited++;
      end
    end else begin
      rsv_credit = 1'b0;
    end
  endtask

  // one request per cycle, STOREs first, BLEND and FETCH only with a free entry
  task automatic send_request();
    request_t request;
    bit have = 1'b0;

    for (int i = 0; i < store_plan.size(); i++) begin
      if (store_plan[i].due <= cycle) begin
        store_queue.push_back(store_plan[i].request);
        store_plan.delete(i);
        i--;
      end
    end

    if (req_credits > 0 && !chance(gap_percent)) begin
      if (store_queue.size() > 0 && !stores_held) begin
        request = store_queue.pop_front();
        have = 1'b1;
      end else if (order_queue.size() > 0) begin
        request = order_queue[0];
        if (request.op == REQ_SWEEP || entry_credits > 0) begin
          void'(order_queue.pop_front());
          have = 1'b1;
        end
      end
    end

    if (have) begin
      req_valid = 1'b1;
      req_op = request.op;
      req_port = request.port;
      req_pixel = request.pixel;
      req_mask = request.mask;
      req_tag = request.tag;
      req_color = request.color;
      req_credits--;
      if (request.op == REQ_BLEND || request.op == REQ_FETCH) entry_credits--;
      requests_sent++;
      last_send_cycle = cycle;
      last_progress = cycle;
      model_send(request);
    end else begin
      // The fields of an idle channel carry noise.
      req_valid = 1'b0;
      {req_op, req_port, req_pixel, req_mask, req_tag} = 31'(next_random());
      req_color = random_color();
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n || !judging) begin
      req_valid = 1'b0;
      rsp_credit = 1'b0;
      rsv_credit = 1'b0;
      idle_run = 0;
      quiet = 1'b0;
    end else begin
      observe();
      return_credits();
      send_request();

      // A quiet point: every credit is back, nothing is sent or owed, and
      // idle has held, so every count in the slice is zero.
      if (idle && req_credits == REQ_DEPTH && entry_credits == ENTRIES && unanswered == 0 && fetches_open == 0 &&
          held_open == 0 && cycle - last_send_cycle > 3 && store_queue.size() == 0 && order_queue.size() == 0 &&
          store_plan.size() == 0 && resolve_expected.size() == 0 && rsv_owed == 0 && rsv_outstanding == 0 &&
          rsp_owed == 0 && rsp_outstanding == 0) begin
        idle_run++;
      end else begin
        idle_run = 0;
      end
      quiet = (idle_run >= 3);
      if (quiet) begin
        for (int p = 0; p < PIXELS; p++) begin
          fresh[p] = 1'b1;
          touched[p] = 1'b0;
        end
      end

      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        stop_run($sformatf("watchdog: nothing moved for %0d cycles (%0d requests queued, %0d unanswered, %0d credits held)",
                           WATCHDOG_CYCLES, store_queue.size() + order_queue.size(), unanswered, req_credits));
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      stop_run("watchdog: cycle limit reached");
    end
  end

  // Stimulus steps are taken at the rising edge, and the inputs of the
  // slice change only at the falling edge.
  task automatic step();
    @(posedge clk);
  endtask

  function automatic void clear_bench();
    store_queue.delete();
    order_queue.delete();
    store_plan.delete();
    resolve_expected.delete();
    resolve_pixel.delete();
    for (int p = 0; p < PIXELS; p++) begin
      pixel_queue[p].delete();
      known[p] = 1'b0;
      fresh[p] = 1'b1;
      touched[p] = 1'b0;
    end
    sweep_running = 1'b0;
    sweep_next = 0;
    held_open = 0;
    blends_unreleased = 0;
    held_blends_unreleased = 0;
    blends_unanswered = 0;
    ahead_open = 0;
    stores_held = 1'b0;
    for (int id = 0; id < operations; id++) begin
      tag_owner[operation_tag[id]] = -1;
    end
    req_credits = REQ_DEPTH;
    entry_credits = ENTRIES;
    entry_excess = 1'b0;
    rsp_outstanding = 0;
    rsp_owed = 0;
    rsp_stall_left = 0;
    rsv_outstanding = 0;
    rsv_owed = 0;
    rsv_hold = 1'b0;
    rsv_pixel_samples = 0;
    rsv_pixel_credits = 0;
    resolving_pushed = 0;
    pixels_credited = 0;
    drops_expected = drops_seen;
    unanswered = 0;
    fetches_open = 0;
    fetch_holding = 0;
  endfunction

  // Core reset of the given length, then silence at every output. The
  // inputs change at the falling edge, so rst_n is low at exactly that many
  // rising edges.
  task automatic apply_reset(input int length);
    @(negedge clk);
    judging = 1'b0;
    rst_n = 1'b0;
    repeat (length) step();
    @(negedge clk);
    clear_bench();
    rst_n = 1'b1;
    judging = 1'b1;
    silence = 1'b1;
    last_progress = cycle;
    repeat (RESET_SETTLE_CYCLES + 8) step();
    silence = 1'b0;
    if (!idle) fail("idle low after a core reset");
  endtask

  task automatic wait_for_quiet(input string where);
    int waited = 0;
    while (!quiet) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) begin
        stop_run($sformatf("%s: the slice never became quiet (idle %0b, request credits %0d of %0d, entry credits %0d of %0d, %0d unanswered, %0d FETCHes open, %0d resolve samples due)",
                           where, idle, req_credits, REQ_DEPTH, entry_credits, ENTRIES, unanswered, fetches_open,
                           resolve_expected.size()));
      end
    end
  endtask

  task automatic wait_for_room();
    while (order_queue.size() >= 4) step();
  endtask

  // tile state, set only while the slice is quiet
  task automatic new_state(input int tile);
    logic [1:0] format;
    logic [14:0] blend;
    if (formats_list.size() > 0) format = 2'(formats_list[tile % formats_list.size()]);
    else if (format_choice >= 0) format = 2'(format_choice);
    else format = 2'(pick(0, 3));
    blend = 15'(next_random());
    if ((format == 2'd1 || format == 2'd2) && chance(60)) begin
      blend[2:0] = 3'(pick(0, 1));
      blend[5:3] = 3'(pick(0, 1));
      blend[8:6] = 3'(pick(0, 1));
      blend[11:9] = 3'(pick(0, 1));
      blend[14] = 1'b1;
    end else begin
      blend[14] = 1'b0;
    end
    @(negedge clk);
    sweep_format = state_format;
    state_format = format;
    state_blend = blend;
    state_write_mask = chance(70) ? 4'hf : 4'(next_random());
    state_const = random_color();
    state_clear = random_color();
    for (int i = 0; i < 4; i++) hot_pixels[i] = pick(0, PIXELS - 1);
    repeat (3) step();
  endtask

  function automatic int pick_pixel(input int limit);
    int candidates [$];
    for (int i = 0; i < 4; i++) begin
      if (hot_pixels[i] <= limit) candidates.push_back(hot_pixels[i]);
    end
    if (candidates.size() > 0 && chance(hot_percent)) return candidates[pick(0, candidates.size() - 1)];
    return pick(0, limit);
  endfunction

  function automatic void push_ordered(input logic [1:0] op, input int pixel, input logic [3:0] mask);
    request_t request;
    request.op = op;
    request.port = 2'(pick(0, 3));
    request.pixel = 7'(pixel);
    request.mask = mask;
    request.color = random_color();
    if (op == REQ_SWEEP) begin
      if (mask[0]) resolving_pushed++;
      request.tag = '0;
      request.port = '0;
      request.color = '0;
    end else begin
      request.tag = next_tag;
      next_tag = next_tag + 16'd1;
    end
    order_queue.push_back(request);
  endfunction

  // a STORE whose tag no operation of the run carries
  function automatic void push_unmatched_store(input int pixel);
    request_t request;
    request.op = REQ_STORE;
    request.port = 2'(pick(0, 3));
    request.pixel = 7'(pixel);
    request.mask = 4'(pick(0, 15));
    request.tag = next_tag + 16'h8000;
    request.color = random_color();
    store_queue.push_back(request);
  endfunction

  function automatic void push_random_operation(input int limit);
    int pixel = pick_pixel(limit);
    int kind = pick(0, 99);
    if (kind < drop_percent) push_unmatched_store(pixel);
    else if (kind < 50) push_ordered(REQ_BLEND, pixel, random_mask());
    else push_ordered(REQ_FETCH, pixel, random_mask());
  endfunction

  // an operation of the next tile at a pixel that the sweep has not reached
  function automatic void push_unswept_operation(input int low);
    int candidates [$];
    int pixel;
    for (int i = 0; i < 4; i++) begin
      if (hot_pixels[i] >= low) candidates.push_back(hot_pixels[i]);
    end
    if (candidates.size() > 0 && chance(hot_percent)) pixel = candidates[pick(0, candidates.size() - 1)];
    else pixel = pick(low, PIXELS - 1);
    push_ordered(chance(50) ? REQ_BLEND : REQ_FETCH, pixel, random_mask());
  endfunction

  // An ordered operation goes into the queue only with an entry credit for
  // it, so that it never stops the SWEEPs behind it.
  function automatic bit entry_for_next();
    int queued = 0;
    foreach (order_queue[i]) begin
      if (order_queue[i].op != REQ_SWEEP) queued++;
    end
    return entry_credits > queued;
  endfunction

  task automatic traffic(input int count);
    for (int i = 0; i < count; i++) begin
      wait_for_room();
      push_random_operation(PIXELS - 1);
      if (chance(gap_percent)) step();
    end
  endtask

  // clear-only sweep of every pixel, as after a core reset
  task automatic clear_sweep();
    for (int i = 0; i < PIXELS; i++) begin
      wait_for_room();
      push_ordered(REQ_SWEEP, i, 4'b0000);
    end
  endtask

  // Resolving SWEEPs while the resolve credits are withheld: four are taken,
  // the fifth waits at the head of the request buffer, and the requests
  // behind it fill the buffer until the credits return.
  task automatic fill_behind_sweep(input int first);
    int waited = 0;
    logic [15:0] fetch_tag;
    longint credits_before;
    longint samples_before;

    while (rsv_outstanding > 0 || rsv_owed > 0 || resolve_expected.size() > 0 || order_queue.size() > 0) step();
    repeat (6) step();
    rsv_hold = 1'b1;
    rsp_stall_left = 0;
    samples_before = resolve_received;

    push_ordered(REQ_SWEEP, first, 4'b0001);
    fetch_tag = next_tag;
    push_ordered(REQ_FETCH, first, 4'(pick(1, 15)));
    for (int i = 1; i <= 4; i++) push_ordered(REQ_SWEEP, first + i, 4'b0001);

    // The FETCH's STOREs join the queue behind the waiting SWEEP. A FETCH
    // that is never answered stops everything, which the watchdog reports.
    while (!tag_answered[fetch_tag] || store_plan.size() > 0) step();

    push_ordered(REQ_BLEND, first, random_mask());
    push_ordered(REQ_FETCH, first + 4, 4'(pick(1, 15)));
    push_unmatched_store(first + 1);
    push_ordered(REQ_SWEEP, first + 5, chance(70) ? 4'b0001 : 4'b0000);
    push_ordered(REQ_FETCH, first, 4'(pick(1, 15)));
    push_ordered(REQ_BLEND, first + 4, random_mask());
    push_ordered(REQ_FETCH, first + pick(0, 5), random_mask());
    push_ordered(REQ_BLEND, first + pick(0, 5), random_mask());
    push_ordered(REQ_FETCH, first + pick(0, 5), random_mask());

    // The fourth SWEEP is taken once the third pixel's last beats can leave,
    // so the window opens after all twelve samples and its credit.
    waited = 0;
    while (req_credits > 0 || resolve_received - samples_before < RSV_DEPTH) begin
      step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("request buffer not filled behind a waiting SWEEP (%0d request credits held, %0d resolve samples)",
                       req_credits, resolve_received - samples_before));
        break;
      end
    end
    repeat (4) step();

    credits_before = credits_received;
    repeat (HOLD_WINDOW_CYCLES) step();
    if (credits_received != credits_before) begin
      fail($sformatf("%0d requests taken while a resolving SWEEP waited for resolve credits",
                     credits_received - credits_before));
    end
    if (resolve_received - samples_before != RSV_DEPTH) begin
      fail($sformatf("%0d resolve samples sent on %0d credits while four SWEEPs were taken",
                     resolve_received - samples_before, RSV_DEPTH));
    end
    buffer_fills++;
    rsv_hold = 1'b0;
  endtask

  // The sweep of a tile end, with the next tile's operations at swept pixels
  // and, in a sweep without a hold, some ahead of it.
  task automatic sweep(input bit hold, input bit paced, input int operation_percent,
                       input int unswept_operation_percent, input bit reset_in_hold);
    int hold_at = hold ? pick(0, PIXELS - 7) : -1;
    int i = 0;
    while (i < PIXELS) begin
      if (i == hold_at) begin
        fill_behind_sweep(i);
        if (reset_in_hold) return;
        i += 6;
        continue;
      end
      wait_for_room();
      if (paced) begin
        while (resolving_pushed - pixels_credited >= 4) step();
      end
      push_ordered(REQ_SWEEP, i, 4'b0001);
      if (chance(operation_percent)) push_random_operation(i);
      if (hold_at < 0 && i < PIXELS - 1 && chance(unswept_operation_percent) &&
          held_open + order_queue.size() < HELD_LIMIT && entry_for_next()) begin
        push_unswept_operation(i + 1);
      end
      step();
      i++;
    end
  endtask

  function automatic logic [15:0] push_tagged(input logic [1:0] op, input int pixel, input logic [3:0] mask);
    logic [15:0] tag = next_tag;
    push_ordered(op, pixel, mask);
    return tag;
  endfunction

  task automatic wait_sent(input string where);
    int waited = 0;
    while (order_queue.size() > 0) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) stop_run($sformatf("%s: %0d requests never sent", where, order_queue.size()));
    end
  endtask

  task automatic wait_answered(input logic [15:0] tag, input string what);
    int waited = 0;
    while (!tag_answered[tag]) begin
      step();
      waited++;
      if (waited > WAIT_LIMIT_CYCLES) stop_run($sformatf("%s %h never answered", what, tag));
    end
  endtask

  task automatic send_sweep(input int pixel, input logic [3:0] mask);
    if (mask[0]) begin
      while (resolving_pushed - pixels_credited >= 4) step();
    end
    push_ordered(REQ_SWEEP, pixel, mask);
  endtask

  // With nothing moving, every entry of a retired FETCH or answered BLEND is back.
  function automatic void check_entries(input string where);
    int expected = ENTRIES - fetches_open - blends_unanswered;
    if (entry_credits != expected) begin
      fail($sformatf("%s: %0d entry credits back, expected %0d with %0d FETCHes open and %0d BLENDs unanswered",
                     where, entry_credits, expected, fetches_open, blends_unanswered));
    end
  endfunction

  // The first AHEAD_BLENDS of a round of held BLENDs are answered ahead of
  // the sweep, and the others wait for their release.
  function automatic void check_ahead(input logic [15:0] tags [$], input string where);
    for (int k = 0; k < tags.size(); k++) begin
      if (k < AHEAD_BLENDS && !tag_answered[tags[k]]) begin
        fail($sformatf("%s: held BLEND %0d of %0d (tag %h) not answered ahead of the sweep",
                       where, k + 1, tags.size(), tags[k]));
      end
      if (k >= AHEAD_BLENDS && tag_answered[tags[k]]) begin
        fail($sformatf("%s: held BLEND %0d of %0d (tag %h) answered ahead of the sweep",
                       where, k + 1, tags.size(), tags[k]));
      end
    end
  endfunction

  // A full sweep with the next tile's operations ahead of it. Seven BLENDs
  // and four FETCHes wait first, then the table is filled to its 36 entries.
  // At pixel P a BLEND answered ahead, FETCH A, BLEND B and FETCH C must
  // leave in that order after SWEEP P, and at pixel Q FETCH D and then
  // FETCH E after SWEEP Q.
  task automatic sweep_ahead(input bit resolving);
    logic [3:0] sweep_mask = {3'b000, resolving};
    int pixel_p = pick(8, 16);
    int pixel_q = pixel_p + 1;
    int pixel_y = pixel_p + 4;
    int pixel_low = pixel_p + 8;
    int high [3];
    logic [15:0] round [$];
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    logic [15:0] tag_c;
    logic [15:0] tag_d;
    logic [15:0] tag_e;
    logic [15:0] tag_f;
    logic [15:0] tag_g;
    int filled = 0;
    string where;

    ahead_cases++;
    if (resolving) where = "resolving sweep ahead";
    else where = "clear-only sweep ahead";
    for (int i = 0; i < 3; i++) high[i] = pick(64, PIXELS - 1);

    // BLENDs overwrite whole samples, so each FETCH shows which BLEND went before it
    @(negedge clk);
    state_blend[14] = 1'b0;
    state_write_mask = 4'hf;
    repeat (3) step();

    // first round, sent right behind SWEEP 0
    send_sweep(0, sweep_mask);
    round.push_back(push_tagged(REQ_BLEND, pixel_p, 4'hf));
    tag_a = push_tagged(REQ_FETCH, pixel_p, 4'(pick(1, 15)));
    round.push_back(push_tagged(REQ_BLEND, pixel_y, random_mask()));
    tag_d = push_tagged(REQ_FETCH, pixel_q, 4'(pick(1, 15)));
    round.push_back(push_tagged(REQ_BLEND, pixel_y + 1, random_mask()));
    round.push_back(push_tagged(REQ_BLEND, pixel_y + 2, 4'b0000));
    tag_b = push_tagged(REQ_BLEND, pixel_p, 4'hf);
    round.push_back(tag_b);
    tag_e = push_tagged(REQ_FETCH, pixel_q, random_mask());
    round.push_back(push_tagged(REQ_BLEND, high[0], random_mask()));
    tag_c = push_tagged(REQ_FETCH, pixel_p, 4'(pick(1, 15)));
    round.push_back(push_tagged(REQ_BLEND, high[1], random_mask()));
    wait_sent(where);
    repeat (HOLD_WINDOW_CYCLES) step();
    check_ahead(round, {where, ", first round"});
    check_entries({where, ", first round"});
    if (idle) fail($sformatf("%s: idle high with %0d operations held for the sweep", where, held_open));

    // every entry taken, the four ahead and the 32 that the top counts
    tag_f = push_tagged(REQ_FETCH, pixel_low, 4'(pick(1, 15)));
    tag_g = push_tagged(REQ_BLEND, pixel_low + 1, random_mask());
    wait_sent(where);
    while (entry_credits > 0) begin
      int pixel = chance(60) ? high[pick(0, 2)] : pick(64, PIXELS - 1);
      push_ordered(chance(50) ? REQ_BLEND : REQ_FETCH, pixel, random_mask());
      wait_sent(where);
      filled++;
      if (filled > ENTRIES + AHEAD_BLENDS) begin
        fail($sformatf("%s: entry credits keep coming back with %0d operations held", where, held_open));
        break;
      end
    end
    repeat (HOLD_WINDOW_CYCLES) step();
    if (req_credits != REQ_DEPTH) begin
      fail($sformatf("%s: %0d requests left in the request buffer with %0d operations held",
                     where, REQ_DEPTH - req_credits, held_open));
    end
    if (unanswered != held_open - AHEAD_BLENDS) begin
      fail($sformatf("%s: %0d of %0d held operations answered, expected %0d",
                     where, held_open - unanswered, held_open, AHEAD_BLENDS));
    end
    check_entries({where, ", table full"});
    if (idle) fail($sformatf("%s: idle high with %0d operations held for the sweep", where, held_open));

    // SWEEPs up to Q with the STOREs held back: only the oldest can leave each pixel
    stores_held = 1'b1;
    for (int i = 1; i <= pixel_q; i++) send_sweep(i, sweep_mask);
    wait_sent(where);
    repeat (HOLD_WINDOW_CYCLES) step();
    if (!tag_answered[tag_a]) fail($sformatf("%s: FETCH A %h at pixel %0d not answered after SWEEP %0d", where, tag_a, pixel_p, pixel_p));
    if (!tag_answered[tag_d]) fail($sformatf("%s: FETCH D %h at pixel %0d not answered after SWEEP %0d", where, tag_d, pixel_q, pixel_q));
    if (tag_answered[tag_b]) fail($sformatf("%s: BLEND B %h answered while FETCH A ahead of it waits for its STORE", where, tag_b));
    if (operation_seen[tag_owner[tag_c]] > 0) fail($sformatf("%s: FETCH C %h answered ahead of FETCH A's STORE", where, tag_c));
    if (operation_seen[tag_owner[tag_e]] > 0) fail($sformatf("%s: FETCH E %h answered ahead of FETCH D's STORE", where, tag_e));
    stores_held = 1'b0;
    wait_answered(tag_b, "BLEND B");
    wait_answered(tag_c, "FETCH C");
    wait_answered(tag_e, "FETCH E");

    // The first round's low pixels are swept, and their BLENDs answered
    // ahead leave the table, so four more can be answered ahead.
    for (int i = pixel_q + 1; i <= pixel_low + 1; i++) send_sweep(i, sweep_mask);
    wait_sent(where);
    wait_answered(tag_f, "FETCH");
    wait_answered(tag_g, "BLEND");
    while (store_plan.size() > 0 || store_queue.size() > 0) step();
    repeat (HOLD_WINDOW_CYCLES) step();
    check_entries({where, ", first round swept"});
    round.delete();
    for (int k = 0; k < AHEAD_BLENDS + 2; k++) begin
      round.push_back(push_tagged(REQ_BLEND, pick(64, PIXELS - 1), random_mask()));
    end
    wait_sent(where);
    repeat (HOLD_WINDOW_CYCLES) step();
    check_ahead(round, {where, ", second round"});
    check_entries({where, ", second round"});

    // rest of the sweep, with operations at swept pixels and ahead
    for (int i = pixel_low + 2; i < PIXELS; i++) begin
      send_sweep(i, sweep_mask);
      if (chance(sweep_operation_percent) && entry_for_next()) push_random_operation(i);
      if (i < PIXELS - 1 && chance(unswept_percent) && entry_for_next()) push_unswept_operation(i + 1);
      step();
    end
    wait_sent(where);
  endtask

  task automatic end_tile(input int tile);
    wait_for_quiet($sformatf("end of tile %0d", tile));
    new_state(tile + 1);
  endtask

  // Final readback of every pixel through the resolve, then silence. A quiet
  // point needs every credit back and every operation answered, so reaching
  // it is the end check of the credits.
  task automatic finish_checks();
    wait_for_quiet("last tile");
    @(negedge clk);
    sweep_format = state_format;
    repeat (3) step();
    sweep(1'b0, 1'b1, 0, 0, 1'b0);
    wait_for_quiet("readback sweep");
    silence = 1'b1;
    repeat (SILENCE_CYCLES) begin
      step();
      if (!idle) fail("idle low with nothing outstanding");
    end
    silence = 1'b0;
    if (drops_seen != drops_expected) fail($sformatf("%0d store_drop pulses, expected %0d", drops_seen, drops_expected));
  endtask

  task automatic run_tiles(input int count, input bit reset_in_first_hold);
    for (int tile = 0; tile < count; tile++) begin
      traffic(operations_per_tile);
      end_tile(tile);
      if (reset_in_first_hold && tile == 0) begin
        sweep(1'b1, 1'b1, sweep_operation_percent, 0, 1'b1);
        repeat (pick(0, 12)) step();
        return;
      end
      sweep(chance(hold_percent), !chance(ahead_percent), sweep_operation_percent, unswept_percent, 1'b0);
    end
  endtask

  // test selection
  initial begin
    for (int t = 0; t < 65536; t++) tag_owner[t] = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h85ebca6b);
    void'(next_random());
    next_tag = 16'(next_random());

    case (test_name)
      "basic": begin
        tiles = 2;
        unswept_percent = 20;
        format_choice = 0;
      end
      "queue": begin
        tiles = 3;
        operations_per_tile = 100;
        hold_percent = 100;
        format_choice = -1;
      end
      "formats": begin
        tiles = 6;
        operations_per_tile = 80;
        hold_percent = 50;
        unswept_percent = 20;
        formats_list = '{1, 2, 0, 3, 2, 1, 0};
      end
      "random": begin
        tiles = 4;
        operations_per_tile = pick(60, 160);
        hold_percent = 50;
        ahead_percent = 50;
        sweep_operation_percent = pick(10, 60);
        unswept_percent = pick(0, 40);
        gap_percent = pick(0, 30);
        hot_percent = pick(0, 80);
        store_delay_max = pick(0, 20);
        rsp_stall_percent = 2;
        rsp_credit_percent = pick(30, 100);
        rsv_credit_percent = pick(30, 100);
        format_choice = -1;
      end
      "reset": begin
        tiles = 2;
        operations_per_tile = 80;
        hold_percent = 100;
        format_choice = -1;
        reset_test = 1'b1;
      end
      "sweep_ahead": begin
        operations_per_tile = 80;
        unswept_percent = 30;
        rsp_credit_percent = 100;
        store_delay_max = 4;
        format_choice = -1;
        ahead_test = 1'b1;
      end
      default: begin
        stop_run($sformatf("unknown test %s", test_name));
      end
    endcase

    if (format_choice >= 0) state_format = 2'(format_choice);
    else state_format = 2'(pick(0, 3));
    state_clear = random_color();
    for (int i = 0; i < 4; i++) hot_pixels[i] = pick(0, PIXELS - 1);
    apply_reset(RESET_CYCLES);
    clear_sweep();

    if (reset_test) begin
      // A core reset of the minimum length while the request buffer is full
      run_tiles(1, 1'b1);
      apply_reset(RESET_CYCLES);
      clear_sweep();
    end
    if (ahead_test) begin
      traffic(operations_per_tile);
      end_tile(0);
      sweep_ahead(1'b1);
      traffic(operations_per_tile);
      end_tile(1);
      sweep_ahead(1'b0);
      traffic(operations_per_tile);
    end else begin
      run_tiles(tiles, 1'b0);
    end
    finish_checks();
    run_complete = 1'b1;
    finish_run();
  end

endmodule
