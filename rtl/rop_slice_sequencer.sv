// Read sequencer of the slice. FETCH reads come from the fragment table: each
// cycle the oldest step of a released FETCH is selected into a pending
// register and issued in the next cycle, so the memory address leaves a flop,
// and a FETCH released by a retirement skips the select. A released BLEND is
// answered as soon as the response channel and the read queue have room, and
// its answer moves it from the table into the read queue, which frees its
// entry. A BLEND waiting for the sweep is answered without a move, and moves
// without a beat once the sweep releases it. The queue's reads go in order
// whenever no FETCH read takes the memory, so a FETCH never waits behind the
// reads of released BLENDs.
module rop_slice_sequencer
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block,
  input  logic        rsp_credit,
  input  logic        blend_return,

  input  logic [SLICE_ENTRIES-1:0]        release_entry,
  input  logic [6:0]                      retire_pixel,

  input  logic [SLICE_ENTRIES-1:0]        entry_released,
  input  logic [SLICE_ENTRIES-1:0]        entry_fetch,
  input  logic [SLICE_ENTRIES-1:0]        entry_urgent,
  input  logic [SLICE_ENTRIES-1:0]        entry_answer,
  input  logic [SLICE_ENTRIES-1:0]        entry_token,
  input  logic [SLICE_ENTRIES-1:0][3:0]   entry_reads,
  input  logic [SLICE_ENTRIES-1:0][6:0]   entry_pixel,
  input  logic [SLICE_ENTRIES-1:0][15:0]  entry_tag,
  input  logic [SLICE_ENTRIES-1:0][1:0]   entry_port,
  input  logic [SLICE_ENTRIES-1:0][63:0]  entry_color,
  input  logic [SLICE_ENTRIES-1:0][SLICE_ENTRIES-1:0] entry_older,

  output logic [SLICE_ENTRIES-1:0] advance,
  output logic [SLICE_ENTRIES-1:0] answered,
  output logic [SLICE_ENTRIES-1:0] read_done,
  output logic                     read_freed,

  output logic [3:0]  read_enable,
  output logic [6:0]  read_address,

  output logic        step_valid,
  output logic        step_response,
  output logic        step_answer,
  output logic        step_first,
  output logic        step_blend,
  output logic        step_write,
  output logic        step_last,
  output logic [1:0]  step_sample,
  output logic [6:0]  step_pixel,
  output logic [15:0] step_tag,
  output logic [1:0]  step_port,
  output logic [63:0] step_color
);

  // One slot more than the blend queue's latency from select to pop, so that
  // BLEND reads go on at one per cycle.
  localparam int BLEND_SLOTS = 5;
  localparam int QUEUE_BITS = $clog2(READ_QUEUE_DEPTH);

  logic [RSP_DEPTH-1:0]   response_credits;
  logic [BLEND_SLOTS-1:0] blend_slots;
  logic [RSP_DEPTH-1:0]   response_next;
  logic [BLEND_SLOTS-1:0] blend_next;
  logic response_available;
  logic blend_available;
  logic take_response;
  logic take_blend;

  logic [SLICE_ENTRIES-1:0][3:0] first_read;
  logic [SLICE_ENTRIES-1:0] eligible;
  logic [SLICE_ENTRIES-1:0] urgent_eligible;
  logic [SLICE_ENTRIES-1:0] first_urgent;
  logic [SLICE_ENTRIES-1:0] oldest_eligible;
  logic [SLICE_ENTRIES-1:0] pick;
  logic                     select_valid;
  logic                     select_enable;

  logic        pick_urgent;
  logic        pick_token;
  logic [6:0]  pick_pixel;
  logic [3:0]  pick_sample;

  logic                     pending_valid;
  logic                     pending_urgent;
  logic                     pending_token;
  logic [6:0]               pending_pixel;
  logic [3:0]               pending_sample;
  logic [SLICE_ENTRIES-1:0] pending_entry;
  logic                     pending_go;
  logic                     pending_clock;

  logic [SLICE_ENTRIES-1:0] fast_entry;
  logic [6:0]               fast_pixel;
  logic                     fast_valid;
  logic                     fast_token;
  logic [3:0]               fast_reads;
  logic [3:0]               fast_sample;
  logic                     fast_go;

  logic [SLICE_ENTRIES-1:0] answer_request;
  logic [SLICE_ENTRIES-1:0] answer_pick;
  logic                     answer_any;
  logic                     answer_waiting;
  logic                     answer_go;
  logic                     answer_beat;
  logic                     answer_move;

  logic [QUEUE_BITS:0]                       queue_count;
  logic                                      queue_room;
  logic                                      push_valid;
  logic [QUEUE_BITS-1:0]                     push_slot;
  logic [QUEUE_BITS-1:0]                     head_slot;
  logic [READ_QUEUE_DEPTH-1:0]               slot_valid;
  logic [READ_QUEUE_DEPTH-1:0][6:0]          slot_pixel;
  logic [READ_QUEUE_DEPTH-1:0][3:0]          slot_reads;
  logic [READ_QUEUE_DEPTH-1:0]               slot_token;
  logic [READ_QUEUE_DEPTH-1:0][63:0]         slot_color;
  logic [6:0]                                push_pixel;
  logic [3:0]                                push_reads;
  logic                                      push_token;
  logic [63:0]                               push_color;
  logic                                      head_valid;
  logic [3:0]                                head_reads;
  logic                                      head_token;
  logic [3:0]                                head_sample;
  logic                                      head_last;
  logic                                      queue_go;
  logic [63:0]                               blend_color;
  logic [6:0]                                blend_pixel;

  logic [3:0]               issue_sample;
  logic [1:0]               issue_index;
  logic                     issue_go;
  logic                     step_load;
  logic                     step_clock;
  logic [SLICE_ENTRIES-1:0] response_entry;

  // first read of a released FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_entry <= '0;
    end else begin
      fast_entry <= release_entry & entry_fetch;
    end
  end

  always_ff @(posedge clk) begin
    fast_pixel <= retire_pixel;
  end

  always_comb begin
    fast_token = 1'b0;
    fast_reads = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      fast_token = fast_token | (fast_entry[i] & entry_token[i]);
      fast_reads = fast_reads | ({4{fast_entry[i]}} & entry_reads[i]);
    end
  end

  assign fast_valid = |fast_entry;
  assign fast_sample = fast_reads & ~(fast_reads - 4'd1);
  assign fast_go = fast_valid & ~block & response_available;

  // table step issue, then a queue read when the memory is free
  assign pending_go = pending_valid & ~block & ~fast_go & response_available;
  assign queue_go = head_valid & ~block & ~fast_go & ~pending_go & blend_available;
  assign issue_go = fast_go | pending_go | queue_go;
  assign issue_sample = fast_go ? fast_sample : (pending_go ? pending_sample : head_sample);

  always_comb begin
    issue_index = 2'd0;
    for (int s = 0; s < SAMPLES; s++) begin
      if (issue_sample[s]) begin
        issue_index = 2'(s);
      end
    end
  end

  assign read_enable = issue_go ? issue_sample : 4'b0000;
  assign read_address = fast_go ? fast_pixel : (pending_go ? pending_pixel : slot_pixel[head_slot]);

  // Answers and moves, oldest first. A released BLEND moves into the read
  // queue and sends its beat if it still owes one. A waiting BLEND that owes
  // its beat sends it and stays.
  assign queue_room = queue_count != (QUEUE_BITS+1)'(READ_QUEUE_DEPTH);
  assign answer_request = (entry_answer & ~entry_released)
                          | (entry_released & ~entry_fetch & {SLICE_ENTRIES{queue_room}});

  rop_slice_age_select #(
    .ENTRIES(SLICE_ENTRIES)
  ) u_answer_pick (
    .candidate(answer_request),
    .older(entry_older),
    .oldest(answer_pick)
  );

  assign answer_any = |answer_request;
  assign answer_go = answer_any & response_available & ~fast_go & ~pending_go;
  assign answer_beat = |(answer_pick & entry_answer);
  assign answer_move = |(answer_pick & entry_released);
  assign answered = answer_go ? answer_pick : '0;
  assign read_done = answer_go ? (answer_pick & entry_released) : '0;
  // An entry goes back to the top's count with its beat. One answered ahead of
  // the sweep has gone back already when it moves.
  assign read_freed = answer_go & answer_beat;

  // The select sees the answers of the previous cycle, so the 32-entry OR
  // stays off its path. A stale bit only moves a FETCH read by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_waiting <= 1'b0;
    end else begin
      answer_waiting <= answer_any & ~answer_go;
    end
  end

  // Eligibility. Only FETCHes read from the table. One that has already
  // issued its first read lets pending answers go first. The entry of a
  // first read in flight is left out even when that read is blocked, which
  // keeps the block and credit terms off the select.
  always_comb begin
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      first_read[i] = entry_reads[i] & ~(entry_reads[i] - 4'd1);
      eligible[i] = entry_released[i] & entry_fetch[i] & ((|entry_reads[i]) | entry_token[i]) & ~fast_entry[i]
                    & response_available & (entry_urgent[i] | ~answer_waiting);
    end
  end

  assign urgent_eligible = eligible & entry_urgent;

  rop_slice_lowest #(
    .WIDTH(SLICE_ENTRIES)
  ) u_first_urgent (
    .request(urgent_eligible),
    .grant(first_urgent)
  );

  rop_slice_age_select #(
    .ENTRIES(SLICE_ENTRIES)
  ) u_oldest_eligible (
    .candidate(eligible),
    .older(entry_older),
    .oldest(oldest_eligible)
  );

  assign select_enable = ~pending_valid | pending_go;
  assign select_valid = (|eligible) & select_enable;
  assign pick = (|urgent_eligible) ? first_urgent : oldest_eligible;

  always_comb begin
    pick_urgent = 1'b0;
    pick_token = 1'b0;
    pick_sample = '0;
    pick_pixel = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      pick_urgent = pick_urgent | (pick[i] & entry_urgent[i]);
      pick_token = pick_token | (pick[i] & entry_token[i]);
      pick_sample = pick_sample | ({4{pick[i]}} & first_read[i]);
      pick_pixel = pick_pixel | ({7{pick[i]}} & entry_pixel[i]);
    end
  end

  assign advance = (select_valid ? pick : '0) | (fast_go ? fast_entry : '0);

  // pending register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (select_enable) begin
      pending_valid <= select_valid;
    end
  end

  rop_clock_gate u_pending_gate (
    .clk(clk),
    .enable(select_valid),
    .test_enable(scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_urgent <= pick_urgent;
    pending_token <= pick_token;
    pending_sample <= pick_sample;
    pending_pixel <= pick_pixel;
    pending_entry <= pick;
  end

  // Read queue. A moved BLEND's payload is taken from the table in the cycle
  // after its move, through the same select as its tag, and the count
  // includes that push so that a move never finds the queue full.
  assign head_valid = slot_valid[head_slot];
  assign head_reads = slot_reads[head_slot];
  assign head_token = slot_token[head_slot];
  assign head_sample = head_reads & ~(head_reads - 4'd1);
  assign head_last = (head_reads & (head_reads - 4'd1)) == 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      push_valid <= 1'b0;
      push_slot <= '0;
      head_slot <= '0;
      slot_valid <= '0;
    end else begin
      push_valid <= answer_go & answer_move;
      if (answer_go & answer_move & ~(queue_go & head_last)) begin
        queue_count <= queue_count + 1'b1;
      end else if (~(answer_go & answer_move) & queue_go & head_last) begin
        queue_count <= queue_count - 1'b1;
      end
      if (push_valid) begin
        slot_valid[push_slot] <= 1'b1;
        push_slot <= push_slot + 1'b1;
      end
      if (queue_go & head_last) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot <= head_slot + 1'b1;
      end
    end
  end

  // A push never meets the head's slot, since the count keeps one of them
  // empty or full. Only a push writes a slot's pixel and color, so each slot
  // has a clock gate in place of 71 hold muxes.
  for (genvar k = 0; k < READ_QUEUE_DEPTH; k++) begin : g_slot
    logic slot_clock;

    rop_clock_gate u_slot_gate (
      .clk(clk),
      .enable(push_valid && push_slot == QUEUE_BITS'(k)),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_pixel[k] <= push_pixel;
      slot_color[k] <= push_color;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      slot_reads[push_slot] <= push_reads;
      slot_token[push_slot] <= push_token;
    end
    if (queue_go) begin
      slot_reads[head_slot] <= head_reads & (head_reads - 4'd1);
      slot_token[head_slot] <= 1'b0;
    end
  end

  // credits
  assign take_response = fast_go | pending_go | (answer_go & answer_beat);
  assign take_blend = queue_go;

  // Credits and slots are counted in thermometer code, so that taking and
  // returning one is a shift and no adder follows the select.
  always_comb begin
    response_next = response_credits;
    if (take_response & ~rsp_credit) begin
      response_next = response_credits >> 1;
    end else if (rsp_credit & ~take_response) begin
      response_next = {response_credits[RSP_DEPTH-2:0], 1'b1};
    end
    blend_next = blend_slots;
    if (take_blend & ~blend_return) begin
      blend_next = blend_slots >> 1;
    end else if (blend_return & ~take_blend) begin
      blend_next = {blend_slots[BLEND_SLOTS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credits <= '1;
      blend_slots <= '1;
    end else begin
      response_credits <= response_next;
      blend_slots <= blend_next;
    end
  end

  assign response_available = response_credits[0];
  assign blend_available = blend_slots[0];

  // step register after the read issue
  assign step_load = issue_go | answer_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_response <= 1'b0;
      step_blend <= 1'b0;
    end else begin
      step_valid <= step_load;
      step_response <= take_response;
      step_blend <= queue_go;
    end
  end

  rop_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_load),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  // An empty FETCH answers with one zero beat, and a BLEND's only beat is its answer.
  always_ff @(posedge step_clock) begin
    step_answer <= (answer_go & answer_beat) | (fast_go & fast_token) | (pending_go & pending_token);
    step_first <= fast_go | (pending_go & pending_urgent);
    step_write <= ~head_token;
    step_last <= head_last;
    step_sample <= issue_index;
    response_entry <= answer_go ? answer_pick : (fast_go ? fast_entry : pending_entry);
    blend_pixel <= slot_pixel[head_slot];
    blend_color <= slot_color[head_slot];
  end

  // The payload of the picked entry is selected one cycle after the pick, so
  // the wide mux is off the select's path. A moved entry is freed by the pick
  // and written again at the earliest at the end of the next cycle.
  always_comb begin
    push_pixel = '0;
    push_reads = '0;
    push_token = 1'b0;
    push_color = '0;
    step_tag = '0;
    step_port = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      push_pixel = push_pixel | ({7{response_entry[i]}} & entry_pixel[i]);
      push_reads = push_reads | ({4{response_entry[i]}} & entry_reads[i]);
      push_token = push_token | (response_entry[i] & entry_token[i]);
      push_color = push_color | ({64{response_entry[i]}} & entry_color[i]);
      step_tag = step_tag | ({16{response_entry[i]}} & entry_tag[i]);
      step_port = step_port | ({2{response_entry[i]}} & entry_port[i]);
    end
  end

  assign step_pixel = blend_pixel;
  assign step_color = blend_color;

endmodule
