// Ordering interlock of the slice. It keeps the outstanding count of each of
// the 128 pixels and a 36-entry fragment table whose entries are free, waiting
// or released, with their age order in a matrix of one bit per entry pair. Each
// cycle takes at most one retirement (a STORE's, else the blender's) or one
// SWEEP clear, either of which releases the oldest waiting entry of its pixel,
// and one admission that sees the state after that retirement. While a sweep
// runs, an admission to a pixel that it has not yet cleared waits for the
// clear, and a BLEND admitted so is answered at once while one of the
// AHEAD_ENTRIES entries beyond the clusters' 32 is free for it.
module rop_slice_interlock
  import rop_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        admit,
  input  logic        store,
  input  logic        sweep,
  input  logic        head_write,
  input  logic        head_fetch,
  input  logic [1:0]  head_port,
  input  logic [6:0]  head_pixel,
  input  logic [3:0]  head_mask,
  input  logic [15:0] head_tag,
  input  logic [63:0] head_color,

  input  logic        blend_retire,
  input  logic [6:0]  blend_pixel,

  input  logic [SLICE_ENTRIES-1:0] advance,
  input  logic [SLICE_ENTRIES-1:0] answered,
  input  logic [SLICE_ENTRIES-1:0] read_done,
  input  logic                     read_freed,

  output logic [SLICE_ENTRIES-1:0]        release_entry,
  output logic [6:0]                      retire_pixel,

  output logic [SLICE_ENTRIES-1:0]        entry_released,
  output logic [SLICE_ENTRIES-1:0]        entry_fetch,
  output logic [SLICE_ENTRIES-1:0]        entry_urgent,
  output logic [SLICE_ENTRIES-1:0]        entry_answer,
  output logic [SLICE_ENTRIES-1:0]        entry_token,
  output logic [SLICE_ENTRIES-1:0][3:0]   entry_reads,
  output logic [SLICE_ENTRIES-1:0][6:0]   entry_pixel,
  output logic [SLICE_ENTRIES-1:0][15:0]  entry_tag,
  output logic [SLICE_ENTRIES-1:0][1:0]   entry_port,
  output logic [SLICE_ENTRIES-1:0][63:0]  entry_color,
  output logic [SLICE_ENTRIES-1:0][SLICE_ENTRIES-1:0] entry_older,

  output logic [3:0]  store_write,

  output logic [1:0]  entry_credit,
  output logic        idle,
  output logic        store_drop
);

  localparam int COUNT_BITS = 6;

  logic [SLICE_ENTRIES-1:0] busy;
  logic [SLICE_ENTRIES-1:0] released;
  logic [SLICE_ENTRIES-1:0][3:0] remaining;

  logic [SLICE_ENTRIES-1:0] free_entry;
  logic [SLICE_ENTRIES-1:0] first_free;
  logic [SLICE_ENTRIES-1:0] allocate;
  logic                     release_now;
  logic                     head_cleared;
  logic                     sweep_running;
  logic [7:0]               clear_next;
  logic                     ahead;
  logic [SLICE_ENTRIES-1:0] early;
  logic [$clog2(AHEAD_ENTRIES+1)-1:0] ahead_count;

  logic [SLICE_ENTRIES-1:0] head_pixel_match;
  logic [SLICE_ENTRIES-1:0] blend_pixel_match;
  logic [SLICE_ENTRIES-1:0] store_match;
  logic [SLICE_ENTRIES-1:0] store_ends;
  logic                     store_hit;
  logic [3:0]               store_remaining;
  logic                     store_retire;

  logic                     retire_valid;
  logic [SLICE_ENTRIES-1:0] waiting_match;
  logic [SLICE_ENTRIES-1:0] oldest_waiting;
  logic                     store_freed;

  logic [PIXELS_PER_SLICE-1:0][COUNT_BITS-1:0] count;
  logic [PIXELS_PER_SLICE-1:0] count_zero;
  logic [PIXELS_PER_SLICE-1:0] count_one;
  logic [PIXELS_PER_SLICE-1:0] count_two;
  logic                        past_retire;
  logic [6:0]                  past_pixel;
  logic                        past_here;
  logic                        head_zero;
  logic                        head_one;
  logic [PIXELS_PER_SLICE-1:0] count_up;
  logic [PIXELS_PER_SLICE-1:0] count_down;

  // allocation
  assign free_entry = ~busy;

  rop_slice_lowest #(
    .WIDTH(SLICE_ENTRIES)
  ) u_first_free (
    .request(free_entry),
    .grant(first_free)
  );

  assign allocate = admit ? first_free : '0;

  // STORE match on pixel and tag
  always_comb begin
    store_remaining = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      head_pixel_match[i] = (entry_pixel[i] == head_pixel);
      blend_pixel_match[i] = (entry_pixel[i] == blend_pixel);
      store_match[i] = busy[i] & released[i] & entry_fetch[i] & head_pixel_match[i] & (entry_tag[i] == head_tag);
      store_ends[i] = ((remaining[i] & ~head_mask) == 4'b0000) | (head_mask == 4'b0000);
      store_remaining = store_remaining | (store_match[i] ? remaining[i] : 4'b0000);
    end
  end

  assign store_hit = store & |store_match;
  assign store_retire = store & |(store_match & store_ends);
  assign store_write = store_hit ? (head_mask & store_remaining) : 4'b0000;

  // Retirement and release of the oldest waiting entry. Both pixel compares
  // are made from registers, to keep the retirement's pixel select out of
  // the loop. A STORE or SWEEP at the head holds the blender, so the select
  // takes the head's pixel whenever the head claims the write ports.
  assign retire_valid = store_retire | blend_retire | sweep;
  assign retire_pixel = head_write ? head_pixel : blend_pixel;

  always_comb begin
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      waiting_match[i] = busy[i] & ~released[i] & (head_write ? head_pixel_match[i] : blend_pixel_match[i]);
    end
  end

  // Sweep progress. SWEEP 0 starts a sweep and SWEEP 127 ends it. The top sends
  // no ordered operation of the next tile ahead of SWEEP 0, so every admission
  // at or above clear_next belongs to the next tile and waits for its clear.
  assign sweep_running = ~clear_next[7];
  assign head_cleared = ~sweep_running | (head_pixel < clear_next[6:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_next <= 8'd128;
    end else if (sweep & (sweep_running | (head_pixel == '0))) begin
      clear_next <= {1'b0, head_pixel} + 8'd1;
    end
  end

  rop_slice_age_select #(
    .ENTRIES(SLICE_ENTRIES)
  ) u_oldest_waiting (
    .candidate(waiting_match),
    .older(entry_older),
    .oldest(oldest_waiting)
  );

  assign release_entry = retire_valid ? oldest_waiting : '0;

  // Admission bypass. A STORE and an admission never share a cycle, so only
  // the blender's retirement is looked at here, which keeps the STORE match
  // out of this path. The count of the previous cycle's retirement is not
  // decremented yet, so it is taken off here.
  assign past_here = past_retire & (past_pixel == head_pixel);
  assign head_zero = count_zero[head_pixel] | (count_one[head_pixel] & past_here);
  assign head_one = (count_one[head_pixel] & ~past_here) | (count_two[head_pixel] & past_here);
  // Answers ahead of the sweep. Each takes one of the AHEAD_ENTRIES entries,
  // which the top does not count, until it moves into the read queue, so the
  // 32 operations that the clusters may have outstanding always find entries.
  assign ahead = ~head_cleared & ~head_fetch & (ahead_count != AHEAD_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_count <= '0;
    end else if (admit & ahead & ~|(read_done & early)) begin
      ahead_count <= ahead_count + 1'b1;
    end else if (~(admit & ahead) & |(read_done & early)) begin
      ahead_count <= ahead_count - 1'b1;
    end
  end

  assign release_now = head_cleared & (head_zero | (head_one & blend_retire & (blend_pixel == head_pixel)));

  // entry state
  for (genvar i = 0; i < SLICE_ENTRIES; i++) begin : g_entry
    logic        payload_clock;
    logic        busy_q;
    logic        released_q;
    logic        urgent_q;
    logic        answer_q;
    logic        early_q;
    logic        token_q;
    logic [3:0]  reads_q;
    logic [3:0]  remaining_q;
    logic        fetch_q;
    logic [1:0]  port_q;
    logic [6:0]  pixel_q;
    logic [15:0] tag_q;
    logic [63:0] color_q;

    // Each entry steps its own read mask, so the sequencer's select is the only input.
    // A released BLEND owes its answer until the sequencer sends it. A BLEND that
    // is answered ahead of the sweep owes it from admission, so that it holds no
    // credit of its cluster while the sweep is behind it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_q <= 1'b0;
        released_q <= 1'b0;
        urgent_q <= 1'b0;
        answer_q <= 1'b0;
        early_q <= 1'b0;
        token_q <= 1'b0;
        reads_q <= 4'b0000;
        remaining_q <= 4'b0000;
      end else if (allocate[i]) begin
        busy_q <= 1'b1;
        released_q <= release_now;
        urgent_q <= 1'b0;
        answer_q <= (release_now & ~head_fetch) | ahead;
        early_q <= ahead;
        token_q <= (head_mask == 4'b0000);
        reads_q <= head_mask;
        remaining_q <= head_mask;
      end else begin
        if (release_entry[i]) begin
          released_q <= 1'b1;
          urgent_q <= fetch_q;
          answer_q <= answer_q | (~fetch_q & ~early_q);
        end
        if (advance[i]) begin
          urgent_q <= 1'b0;
          token_q <= 1'b0;
          reads_q <= reads_q & (reads_q - 4'd1);
        end
        if (answered[i]) begin
          answer_q <= 1'b0;
        end
        if (store & store_match[i]) begin
          remaining_q <= remaining_q & ~head_mask;
        end
        if (read_done[i] | (store_match[i] & store_ends[i] & store)) begin
          busy_q <= 1'b0;
        end
      end
    end

    // payload, written only on allocation
    rop_clock_gate u_payload_gate (
      .clk(clk),
      .enable(allocate[i]),
      .test_enable(scan_en),
      .gated_clk(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      fetch_q <= head_fetch;
      port_q <= head_port;
      pixel_q <= head_pixel;
      tag_q <= head_tag;
      color_q <= head_color;
    end

    assign busy[i] = busy_q;
    assign early[i] = early_q;
    assign released[i] = released_q;
    assign remaining[i] = remaining_q;
    assign entry_released[i] = busy_q & released_q;
    assign entry_fetch[i] = fetch_q;
    assign entry_urgent[i] = urgent_q;
    assign entry_answer[i] = answer_q;
    assign entry_token[i] = token_q;
    assign entry_reads[i] = reads_q;
    assign entry_pixel[i] = pixel_q;
    assign entry_tag[i] = tag_q;
    assign entry_port[i] = port_q;
    assign entry_color[i] = color_q;
  end

  // Age matrix. One flop per entry pair says whether the lower index is the
  // older; a new entry becomes younger than every other.
  for (genvar i = 0; i < SLICE_ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < SLICE_ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic lower_older;

        always_ff @(posedge clk) begin
          if (allocate[j]) begin
            lower_older <= 1'b1;
          end else if (allocate[i]) begin
            lower_older <= 1'b0;
          end
        end

        assign entry_older[j][i] = lower_older;
        assign entry_older[i][j] = ~lower_older;
      end else if (i == j) begin : g_self
        assign entry_older[i][i] = 1'b0;
      end
    end
  end

  // Outstanding counts. A retirement is decremented one cycle late, to keep
  // the STORE match out of the 128 count updates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      past_retire <= 1'b0;
    end else begin
      past_retire <= store_retire | blend_retire;
    end
  end

  always_ff @(posedge clk) begin
    past_pixel <= retire_pixel;
  end

  always_comb begin
    for (int p = 0; p < PIXELS_PER_SLICE; p++) begin
      count_up[p] = admit & (head_pixel == PIXEL_BITS'(p));
      count_down[p] = past_retire & (past_pixel == PIXEL_BITS'(p));
      count_zero[p] = (count[p] == '0);
      count_one[p] = (count[p] == COUNT_BITS'(1));
      count_two[p] = (count[p] == COUNT_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS_PER_SLICE; p++) begin
      if (!rst_n) begin
        count[p] <= '0;
      end else if (count_up[p] & ~count_down[p]) begin
        count[p] <= count[p] + 1'b1;
      end else if (count_down[p] & ~count_up[p]) begin
        count[p] <= count[p] - 1'b1;
      end
    end
  end

  // Status toward the top. An entry freed by a STORE is credited one cycle
  // later, to keep the STORE match out of the credit adder. The count of that
  // STORE's pixel reaches zero no earlier, so idle never leads the credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_freed <= 1'b0;
      entry_credit <= 2'd0;
      idle <= 1'b0;
      store_drop <= 1'b0;
    end else begin
      store_freed <= store_retire;
      entry_credit <= {1'b0, store_freed} + {1'b0, read_freed};
      idle <= (&count_zero) & ~admit & ~past_retire;
      store_drop <= store & ~|store_match;
    end
  end

endmodule
