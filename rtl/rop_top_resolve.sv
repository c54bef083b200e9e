// Resolve and writeback. Each slice's sweep samples land in a buffer of three
// pixels of four samples, whose pops return the slice's resolve credits. Once
// both pixels of the next pair (slices 0 and 1, 2 and 3, 4 and 5, 6 and 7) are
// complete, or complete in this cycle, two averaging units take them in one
// cycle. Their results are packed in the sweep format and sent as one 128-bit
// beat per pair in RGBA16F, or one per two pairs in the 32-bit formats, from a
// two-entry register at the pins.
module rop_top_resolve
  import rop_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SLICES-1:0]      rsv_valid,
  input  logic [SLICES*64-1:0]   rsv_data,
  output logic [SLICES-1:0]      rsv_credit,
  input  logic [1:0]             sweep_format,
  output logic                   pair_issue,
  output logic                   empty,
  output logic                   wb_valid,
  input  logic                   wb_ready,
  output logic [127:0]           wb_data
);

  localparam int PIXEL_SLOTS = RSV_DEPTH / SAMPLES;
  localparam int ENTRY_BITS = $clog2(RSV_DEPTH);
  localparam int SLOT_BITS = ENTRY_BITS - 2;
  localparam int CREDIT_BITS = $clog2(RSV_DEPTH + 1);

  logic [1:0]   pair;
  logic [SLICES-1:0] pixel_ready;
  logic [SLICES-1:0] last_arriving;
  logic [SLICES-1:0] pixel_expected;
  logic         pair_expected;
  logic [255:0] pixel_samples [SLICES];
  logic [SLICES-1:0] pair_hit;
  logic [SLICES-1:0] consume;
  logic [SLICES-1:0] credit_now;
  logic         hold;
  logic [255:0] samples_even;
  logic [255:0] samples_odd;
  logic         result_valid;
  logic         result_second;
  logic         result_second_unused;
  logic         result_odd_valid_unused;
  logic [63:0]  result_even;
  logic [63:0]  result_odd;
  logic [63:0]  word_even;
  logic [63:0]  word_odd;
  logic [63:0]  mask_even_unused;
  logic [63:0]  mask_odd_unused;
  logic         narrow;
  logic         result_take;
  logic         push;
  logic [127:0] push_data;
  logic [63:0]  low_half;
  logic         low_valid;
  logic         space;
  logic [3:0]   in_flight;

  // sample buffers per slice, RSV_DEPTH samples in pixels of four
  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic [63:0]               entry [RSV_DEPTH];
    logic [ENTRY_BITS-1:0]     write_pointer;
    logic [PIXEL_SLOTS-1:0]    full;
    logic [SLOT_BITS-1:0]      read_slot;
    logic [CREDIT_BITS-1:0]    pending;
    logic [RSV_DEPTH-1:0]      entry_clk;

    for (genvar e = 0; e < RSV_DEPTH; e++) begin : g_entry
      logic [63:0] value;

      rop_clock_gate u_entry_gate (
        .clk(clk),
        .enable(rsv_valid[s] && (write_pointer == ENTRY_BITS'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        value <= rsv_data[s*64 +: 64];
      end

      assign entry[e] = value;
    end

    // the first credit of a consumed pixel leaves in the cycle after the consumption
    assign credit_now[s] = consume[s] || (pending != '0);

    // A pixel is ready in the cycle that its last sample arrives, which is then taken from the
    // channel. That cycle lets the last pair of an index go twelve cycles after its SWEEP, which
    // the tile control's pacing needs for one SWEEP every four cycles.
    assign pair_hit[s] = pair == 2'(s / 2);
    assign last_arriving[s] = rsv_valid[s] && (write_pointer == {read_slot, 2'd3});
    assign pixel_ready[s] = full[read_slot] || last_arriving[s];
    // the same from registers alone: the pixel is complete or lacks only its last sample
    assign pixel_expected[s] = full[read_slot] || (write_pointer == {read_slot, 2'd3});

    // AND-OR select over slices and slots, the pair and read slot are one-hot
    always_comb begin
      pixel_samples[s] = '0;
      for (int slot = 0; slot < PIXEL_SLOTS; slot++) begin
        if (pair_hit[s] && (read_slot == SLOT_BITS'(slot))) begin
          pixel_samples[s] = pixel_samples[s] | {full[slot] ? entry[slot*SAMPLES + 3] : rsv_data[s*64 +: 64],
                                                 entry[slot*SAMPLES + 2], entry[slot*SAMPLES + 1],
                                                 entry[slot*SAMPLES]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        full <= '0;
        read_slot <= '0;
        pending <= '0;
        rsv_credit[s] <= 1'b0;
      end else begin
        if (rsv_valid[s]) begin
          write_pointer <= (write_pointer == ENTRY_BITS'(RSV_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
          if (write_pointer[1:0] == 2'd3) begin
            full[write_pointer[ENTRY_BITS-1:2]] <= 1'b1;
          end
        end
        // a pixel taken as its last sample arrives is never marked full
        if (consume[s]) begin
          full[read_slot] <= 1'b0;
          read_slot <= (read_slot == SLOT_BITS'(PIXEL_SLOTS - 1)) ? '0 : read_slot + 1'b1;
        end
        pending <= pending + (consume[s] ? CREDIT_BITS'(SAMPLES) : '0) - CREDIT_BITS'(credit_now[s]);
        rsv_credit[s] <= credit_now[s];
      end
    end
  end

  // pair issue in sweep order
  assign hold = !space;
  assign pair_issue = pixel_ready[2*pair] && pixel_ready[2*pair+1] && !hold;
  // pair_issue implies pair_expected, which opens the averaging units' first stage
  assign pair_expected = pixel_expected[2*pair] && pixel_expected[2*pair+1] && !hold;
  assign samples_even = pixel_samples[0] | pixel_samples[2] | pixel_samples[4] | pixel_samples[6];
  assign samples_odd = pixel_samples[1] | pixel_samples[3] | pixel_samples[5] | pixel_samples[7];

  always_comb begin
    consume = '0;
    consume[2*pair] = pair_issue;
    consume[2*pair+1] = pair_issue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else if (pair_issue) begin
      pair <= pair + 2'd1;
    end
  end

  // averaging, two pixels per cycle
  rop_resolve_avg #(
    .META_BITS(1)
  ) u_resolve_even (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .in_valid(pair_issue),
    .in_expected(pair_expected),
    .in_meta(pair[0]),
    .format(sweep_format),
    .sample0(samples_even[63:0]),
    .sample1(samples_even[127:64]),
    .sample2(samples_even[191:128]),
    .sample3(samples_even[255:192]),
    .out_valid(result_valid),
    .out_meta(result_second),
    .out_color(result_even)
  );

  rop_resolve_avg #(
    .META_BITS(1)
  ) u_resolve_odd (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hold(hold),
    .in_valid(pair_issue),
    .in_expected(pair_expected),
    .in_meta(pair[0]),
    .format(sweep_format),
    .sample0(samples_odd[63:0]),
    .sample1(samples_odd[127:64]),
    .sample2(samples_odd[191:128]),
    .sample3(samples_odd[255:192]),
    .out_valid(result_odd_valid_unused),
    .out_meta(result_second_unused),
    .out_color(result_odd)
  );

  // packing in the sweep format
  rop_pack u_pack_even (
    .format(sweep_format),
    .color(result_even),
    .write_mask(4'hF),
    .word(word_even),
    .bit_mask(mask_even_unused)
  );

  rop_pack u_pack_odd (
    .format(sweep_format),
    .color(result_odd),
    .write_mask(4'hF),
    .word(word_odd),
    .bit_mask(mask_odd_unused)
  );

  // beat assembly
  assign narrow = (sweep_format == FMT_RGBA8) || (sweep_format == FMT_RGB10A2);
  assign result_take = result_valid && !hold;
  assign push = result_take && (!narrow || result_second);
  assign push_data = narrow ? {word_odd[31:0], word_even[31:0], low_half} : {word_odd, word_even};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else if (result_take && narrow) begin
      low_valid <= !result_second;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take && narrow && !result_second) begin
      low_half <= {word_odd[31:0], word_even[31:0]};
    end
  end

  // writeback register with one entry behind it
  rop_top_pipe #(
    .WIDTH(128)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(push_data),
    .space(space),
    .pop(wb_valid && wb_ready),
    .head_valid(wb_valid),
    .head_data(wb_data)
  );

  // pairs inside the averaging units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(pair_issue) - 4'(result_take);
    end
  end

  assign empty = (in_flight == '0) && !wb_valid && space && !low_valid;

endmodule
