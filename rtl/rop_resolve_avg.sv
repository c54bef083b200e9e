// Average of the four samples of one pixel, per channel, in four stages. Stage 1 only registers
// the selected samples. Stage 2 aligns each FP16 significand with three guard bits to the largest
// exponent of its channel, drops the bits shifted out and adds the four in ones' complement into a
// carry-save pair, stage 3 completes the sum and counts its leading zeros, and stage 4 normalizes,
// rounds once to nearest even and applies NaN and infinity. UNORM channels share the adder and give
// (sum + 2) >> 2.
module rop_resolve_avg
  import rop_pkg::*;
#(
  parameter int META_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 in_valid,
  input  logic                 in_expected,
  input  logic [META_BITS-1:0] in_meta,
  input  logic [1:0]           format,
  input  logic [63:0]          sample0,
  input  logic [63:0]          sample1,
  input  logic [63:0]          sample2,
  input  logic [63:0]          sample3,
  output logic                 out_valid,
  output logic [META_BITS-1:0] out_meta,
  output logic [63:0]          out_color
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */

  logic [3:0] valid;
  logic [META_BITS-1:0] meta_captured;
  logic [META_BITS-1:0] meta_summed;
  logic [META_BITS-1:0] meta_counted;
  logic [3:0] stage_enable;
  logic [3:0] stage_clk;
  logic [63:0] captured [4];

  // Stage 1 opens on in_expected, a superset of in_valid that the caller
  // derives from registers, so that the clock gate's enable does not wait for
  // in_valid. A stage 1 loaded without in_valid is never taken on, since
  // valid[0] follows in_valid.
  assign stage_enable = {valid[2:0], in_expected} & {4{!hold}};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    rop_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (!hold) begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    meta_captured <= in_meta;
  end

  always_ff @(posedge stage_clk[1]) begin
    meta_summed <= meta_captured;
  end

  always_ff @(posedge stage_clk[2]) begin
    meta_counted <= meta_summed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_meta <= '0;
    end else if (!hold && valid[2]) begin
      out_meta <= meta_counted;
    end
  end

  assign out_valid = valid[3] && !hold;

  // stage 1, the selected samples
  always_ff @(posedge stage_clk[0]) begin
    captured[0] <= sample0;
    captured[1] <= sample1;
    captured[2] <= sample2;
    captured[3] <= sample3;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel

    // format decode registers
    logic floating;
    logic ten_bit;

    always_ff @(posedge stage_clk[0]) begin
      floating <= (format != FMT_RGBA8) && (format != FMT_RGB10A2);
      ten_bit <= format == FMT_RGB10A2;
    end

    logic [9:0] field_mask;

    always_comb begin
      if (floating) begin
        field_mask = 10'h3FF;
      end else if (ten_bit) begin
        field_mask = (channel == 3) ? 10'h003 : 10'h3FF;
      end else begin
        field_mask = 10'h0FF;
      end
    end

    // sample fields
    logic [4:0] exponent [4];
    logic [13:0] significand [4];
    logic [3:0] negative;
    logic [3:0] nan_samples;
    logic [3:0] infinite_samples;
    logic [3:0] negative_zero_samples;

    // A UNORM value takes the place of the FP16 fraction with exponent 1, so it is summed
    // unshifted, eight times over, and the normalization leaves it where it is.
    for (genvar i = 0; i < 4; i++) begin : g_sample
      logic [15:0] lane;
      logic [4:0] exponent_field;

      assign lane = captured[i][16*channel+:16];
      assign exponent_field = lane[14:10] & {5{floating}};
      assign exponent[i] = (exponent_field == 5'd0) ? 5'd1 : exponent_field;
      assign significand[i] = {exponent_field != 5'd0, lane[9:0] & field_mask, 3'b000};
      assign negative[i] = floating && lane[15];
      assign nan_samples[i] = (exponent_field == 5'h1F) && (lane[9:0] != 10'd0);
      assign infinite_samples[i] = (exponent_field == 5'h1F) && (lane[9:0] == 10'd0);
      assign negative_zero_samples[i] = floating && (lane == 16'h8000);
    end

    // Largest exponent from the six pairwise compares, the lowest sample winning a tie
    logic [3:0] greater [4];
    logic [3:0] largest_one_hot;
    logic [4:0] largest;

    for (genvar i = 0; i < 4; i++) begin : g_largest
      for (genvar j = 0; j < 4; j++) begin : g_other
        if (j < i) begin : g_before
          assign greater[i][j] = exponent[i] > exponent[j];
        end else if (j > i) begin : g_after
          assign greater[i][j] = !greater[j][i];
        end else begin : g_self
          assign greater[i][j] = 1'b1;
        end
      end

      assign largest_one_hot[i] = greater[i] == 4'hF;
    end

    always_comb begin
      largest = '0;
      for (int j = 0; j < 4; j++) begin
        largest = largest | (exponent[j] & {5{largest_one_hot[j]}});
      end
    end

    // alignment, negative operands inverted
    logic [16:0] operands [4];

    for (genvar i = 0; i < 4; i++) begin : g_align
      logic [4:0] distance;
      logic [13:0] aligned;

      assign distance = largest - exponent[i];
      assign aligned = significand[i] >> distance;
      assign operands[i] = {3'd0, aligned} ^ {17{negative[i]}};
    end

    // Carry-save sum in ones' complement, so a negative operand is only inverted and the carry out
    // of the top bit wraps around to bit 0.
    logic [16:0] sum1;
    logic [16:0] majority1;
    logic [16:0] carry1;
    logic [16:0] sum2;
    logic [16:0] majority2;
    logic [16:0] carry2;

    assign sum1 = operands[0] ^ operands[1] ^ operands[2];
    assign majority1 = (operands[0] & operands[1]) | (operands[0] & operands[2]) | (operands[1] & operands[2]);
    assign carry1 = {majority1[15:0], majority1[16]};
    assign sum2 = sum1 ^ carry1 ^ operands[3];
    assign majority2 = (sum1 & carry1) | (sum1 & operands[3]) | (carry1 & operands[3]);
    assign carry2 = {majority2[15:0], majority2[16]};

    // special values
    logic positive_infinity;
    logic negative_infinity;

    assign positive_infinity = (infinite_samples & ~negative) != 4'd0;
    assign negative_infinity = (infinite_samples & negative) != 4'd0;

    logic [16:0] partial_sum;
    logic [16:0] partial_carry;
    logic [4:0] sum_exponent;
    logic floating_summed;
    logic nan_summed;
    logic infinite_summed;
    logic infinite_negative_summed;
    logic all_negative_zero_summed;

    always_ff @(posedge stage_clk[1]) begin
      partial_sum <= sum2;
      partial_carry <= carry2;
      sum_exponent <= largest;
      floating_summed <= floating;
      nan_summed <= (nan_samples != 4'd0) || (positive_infinity && negative_infinity);
      infinite_summed <= positive_infinity || negative_infinity;
      infinite_negative_summed <= negative_infinity;
      all_negative_zero_summed <= negative_zero_samples == 4'hF;
    end

    // End-around carry add. The carry out of the top bit enters every bit through its group
    // propagate.
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    logic [16:0] group_generate;
    logic [15:0] group_propagate;
    logic [16:0] carries;
    logic [16:0] total;
    logic [15:0] magnitude;
    logic [15:1] limited;
    logic [3:0] leading_zeros;

    assign generate_bits = partial_sum & partial_carry;
    assign propagate_bits = partial_sum ^ partial_carry;
    assign group_generate[0] = generate_bits[0];
    assign group_propagate[0] = propagate_bits[0];

    for (genvar i = 1; i < 17; i++) begin : g_prefix
      assign group_generate[i] = generate_bits[i] | (propagate_bits[i] & group_generate[i-1]);
    end

    for (genvar i = 1; i < 16; i++) begin : g_propagate
      assign group_propagate[i] = propagate_bits[i] & group_propagate[i-1];
    end

    assign carries = {group_generate[15:0] | (group_propagate[15:0] & {16{group_generate[16]}}), group_generate[16]};
    assign total = propagate_bits ^ carries;
    assign magnitude = total[15:0] ^ {16{total[16]}};

    // A sentinel one at the place of exponent 1 stops the count there, below which the result is
    // subnormal.
    assign limited = magnitude[15:1] | (15'h4000 >> (sum_exponent - 5'd1));

    // An all-zero input counts 15, which is harmless because the magnitude is then zero.
    always_comb begin
      leading_zeros = 4'd15;
      for (int i = 1; i < 16; i++) begin
        if (limited[i]) begin
          leading_zeros = 4'(15 - i);
        end
      end
    end

    logic [15:0] magnitude_counted;
    logic [3:0] shift;
    logic [4:0] count_exponent;
    logic floating_counted;
    logic sign;
    logic nan_counted;
    logic infinite_counted;

    always_ff @(posedge stage_clk[2]) begin
      magnitude_counted <= magnitude;
      shift <= leading_zeros;
      count_exponent <= sum_exponent;
      floating_counted <= floating_summed;
      nan_counted <= nan_summed;
      infinite_counted <= infinite_summed;
      if (infinite_summed) begin
        sign <= infinite_negative_summed;
      end else if (magnitude == 16'd0) begin
        sign <= all_negative_zero_summed;
      end else begin
        sign <= total[16];
      end
    end

    // normalize, UNORM rounds half up
    logic [15:0] normalized;
    logic [14:0] packed_value;
    logic guard;
    logic sticky;
    logic [14:0] rounded;
    logic [15:0] result;

    assign normalized = magnitude_counted << shift;
    assign packed_value = {(normalized[15] ? (count_exponent - 5'(shift)) : 5'd0), normalized[14:5]};
    assign guard = normalized[4];
    assign sticky = (normalized[3:0] != 4'd0) || !floating_counted;
    assign rounded = packed_value + {14'd0, guard & (sticky | packed_value[0])};

    always_comb begin
      if (nan_counted) begin
        result = 16'h7E00;
      end else if (infinite_counted) begin
        result = {sign, 15'h7C00};
      end else begin
        result = {sign, rounded};
      end
    end

    always_ff @(posedge stage_clk[3]) begin
      out_color[16*channel+:16] <= result;
    end

  end

endmodule
