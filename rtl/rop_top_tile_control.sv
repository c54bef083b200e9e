// Tile controller. After a core reset it runs one clear-only sweep with the
// reset state before the ports open. A TILE_END admitted by the merge is held
// until every entry credit is back and every slice is idle, as seen one cycle
// earlier through a register; its release sends the answer beat, moves the
// current format to the sweep format and the shadow registers to the current
// state, and starts the sweep of indices 0 to 127, at most one every four
// cycles and each only when every slice will have the resolve credits to take
// it at once. Ordered operations go on once SWEEP 0 is out. The sweep ends once
// its samples are resolved.
module rop_top_tile_control
  import rop_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tile_end_admit,
  input  logic [1:0]            tile_end_port,
  input  logic [TAG_BITS-1:0]   tile_end_tag,
  input  logic [SLICES-1:0]     entries_returned,
  input  logic [SLICES-1:0]     requests_returned,
  input  logic [SLICES-1:0]     slice_idle,
  output logic                  sweep_request,
  output logic                  sweep_due,
  output logic [PIXEL_BITS-1:0] sweep_index,
  output logic                  sweep_resolve,
  input  logic                  sweep_issue,
  output logic                  ordered_open,
  output logic                  tile_end_open,
  input  logic                  resolve_pair,
  input  logic                  resolve_empty,
  output logic [PORTS-1:0]      answer_valid,
  output logic [TAG_BITS-1:0]   answer_tag,
  input  logic [PORTS-1:0]      answer_taken,
  input  logic [1:0]            shadow_format,
  input  logic [3:0]            shadow_write_mask,
  input  logic [14:0]           shadow_blend,
  input  logic [63:0]           shadow_const,
  input  logic [63:0]           shadow_clear,
  output logic [1:0]            state_format,
  output logic [3:0]            state_write_mask,
  output logic [14:0]           state_blend,
  output logic [63:0]           state_const,
  output logic [63:0]           state_clear,
  output logic [1:0]            sweep_format,
  output logic                  ready,
  output logic                  sweep_busy
);

  typedef enum logic [2:0] {
    START,
    IDLE,
    HELD,
    SWEEP,
    DRAIN
  } phase_t;

  localparam int TILE_PAIRS = PIXELS_PER_SLICE * SLICES / 2;
  localparam int SWEEPS_AHEAD = RSV_DEPTH / SAMPLES + 1;
  localparam int RELEASE_DELAY = 3;

  // Synthesis keeps the phase and the held port as written, so that the
  // netlist's registers match the RTL's one for one.
  (* fsm_encoding = "none" *) phase_t phase;
  logic [7:0]  sent;
  logic [1:0]  spacing;
  logic [9:0]  pairs;
  logic        all_returned;
  logic        held_returned;
  logic        release_tile;
  logic        drained;
  logic        all_sent;
  logic [2:0]  sweeps_allowed;
  logic [RELEASE_DELAY-1:0] pixel_released;
  logic [9:0]  pairs_next;
  (* fsm_encoding = "none" *) logic [1:0] held_port;
  logic [TAG_BITS-1:0] held_tag;

  assign all_returned = (&entries_returned) && (&requests_returned) && (&slice_idle);

  // The release takes the flags through a register, to keep the AND over the band
  // out of the state copy. They are sampled only in HELD, when every ordered
  // operation sent has taken its credits. From then on only a STORE can clear a
  // flag, and with every entry back it matches no FETCH, so it is dropped and
  // flagged and reaches its slice ahead of the first SWEEP.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_returned <= 1'b0;
    end else begin
      held_returned <= (phase == HELD) && all_returned;
    end
  end

  assign release_tile = (phase == HELD) && held_returned && (answer_valid == '0);
  assign drained = sweep_resolve ? ((pairs == 10'(TILE_PAIRS)) && resolve_empty) : all_returned;

  // sent stops at 128, so its top bit marks the last SWEEP
  assign all_sent = sent[7];
  assign sweep_due = (phase == SWEEP) && !all_sent && (spacing == 2'd0);
  assign sweep_request = sweep_due && (!sweep_resolve || (sweeps_allowed != 3'd0));
  assign pairs_next = pairs + 10'(resolve_pair);

  // resolve credits of the slices
  // A slice takes a SWEEP only once the credits of its previous pixel are all in its count, and it holds one
  // pixel besides the RSV_DEPTH samples of the top's buffer, so SWEEP i may go when the resolve has taken
  // pixel i - 4 in every slice. The last pair of an index is taken in cycle c and its fourth credit is counted
  // in the slice at c + 6 (c + 7 in the top row), just when a SWEEP sent at c + 4 reaches the request head, so
  // the release passes three registers and no SWEEP waits at a head, whatever the writeback does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_released <= '0;
      sweeps_allowed <= 3'(SWEEPS_AHEAD);
    end else begin
      pixel_released <= {pixel_released[RELEASE_DELAY-2:0], resolve_pair && (pairs[1:0] == 2'd3)};
      sweeps_allowed <= sweeps_allowed - 3'(sweep_issue && sweep_resolve) + 3'(pixel_released[RELEASE_DELAY-1]);
    end
  end

  assign sweep_index = sent[6:0];
  // The slices hold an operation of the next tile until the sweep has cleared its
  // pixel, but they learn of the sweep from SWEEP 0, so nothing goes ahead of it.
  assign ordered_open = (phase != HELD) && !((phase == SWEEP) && (sent == 8'd0));
  assign tile_end_open = phase == IDLE;
  assign sweep_busy = (phase == START) || (phase == SWEEP) || (phase == DRAIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= START;
      sent <= '0;
      spacing <= '0;
      pairs <= '0;
      sweep_resolve <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (sweep_issue) begin
        sent <= sent + 8'd1;
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      pairs <= pairs_next;

      case (phase)
        START: begin
          if (all_returned) begin
            phase <= SWEEP;
          end
        end
        IDLE: begin
          if (tile_end_admit) begin
            phase <= HELD;
          end
        end
        HELD: begin
          if (release_tile) begin
            phase <= SWEEP;
            sent <= '0;
            pairs <= '0;
            sweep_resolve <= 1'b1;
          end
        end
        SWEEP: begin
          if (all_sent) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            phase <= IDLE;
            ready <= 1'b1;
          end
        end
        default: begin
          phase <= START;
        end
      endcase
    end
  end

  // held TILE_END and its answer
  always_ff @(posedge clk) begin
    if (tile_end_admit) begin
      held_port <= tile_end_port;
      held_tag <= tile_end_tag;
    end
    if (release_tile) begin
      answer_tag <= held_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= (answer_valid & ~answer_taken)
                      | ({PORTS{release_tile}} & (PORTS'(1) << held_port));
    end
  end

  // current and sweep state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_format <= FMT_RGBA16F;
      state_write_mask <= 4'hF;
      state_blend <= '0;
      state_const <= '0;
      state_clear <= '0;
      sweep_format <= FMT_RGBA16F;
    end else if (release_tile) begin
      sweep_format <= state_format;
      state_format <= shadow_format;
      state_write_mask <= shadow_write_mask;
      state_blend <= shadow_blend;
      state_const <= shadow_const;
      state_clear <= shadow_clear;
    end
  end

endmodule
