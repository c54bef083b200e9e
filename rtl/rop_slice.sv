// One slice of the tile buffer, holding 128 pixels at four samples in four
// memories. Requests from the top pass the ordering interlock, released work
// is read sample by sample and either returned to the shader or blended and
// written back, and a sweep resolves and clears one pixel. Every port is
// registered on both sides, and the top paces the slice by credits.
module rop_slice
  import rop_pkg::*;
#(
  parameter int BLEND_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [1:0]  req_port,
  input  logic [6:0]  req_pixel,
  input  logic [3:0]  req_mask,
  input  logic [15:0] req_tag,
  input  logic [63:0] req_color,
  output logic        req_credit,
  output logic [1:0]  entry_credit,
  output logic        idle,
  output logic        store_drop,

  output logic        rsp_valid,
  output logic [1:0]  rsp_port,
  output logic [15:0] rsp_tag,
  output logic [63:0] rsp_color,
  output logic        rsp_first,
  input  logic        rsp_credit,

  output logic        rsv_valid,
  output logic [63:0] rsv_data,
  input  logic        rsv_credit,

  input  logic [1:0]  state_format,
  input  logic [14:0] state_blend,
  input  logic [3:0]  state_write_mask,
  input  logic [63:0] state_const,
  input  logic [63:0] state_clear,
  input  logic [1:0]  sweep_format
);

  logic        reset_n;
  logic        rsp_credit_in;
  logic        rsv_credit_in;
  logic [1:0]  format;
  logic [14:0] blend_state;
  logic [3:0]  write_mask;
  logic [63:0] const_color;
  logic [63:0] clear_color;
  logic [1:0]  resolve_format;

  logic        take_admit;
  logic        take_store;
  logic        take_sweep;
  logic        head_write;
  logic        head_fetch;
  logic [1:0]  head_port;
  logic [6:0]  head_pixel;
  logic [3:0]  head_mask;
  logic [15:0] head_tag;
  logic [63:0] head_color;
  logic        sweep_ready;
  logic        hold;

  logic [SLICE_ENTRIES-1:0]        entry_released;
  logic [SLICE_ENTRIES-1:0]        entry_fetch;
  logic [SLICE_ENTRIES-1:0]        entry_urgent;
  logic [SLICE_ENTRIES-1:0]        entry_answer;
  logic [SLICE_ENTRIES-1:0]        entry_token;
  logic [SLICE_ENTRIES-1:0][3:0]   entry_reads;
  logic [SLICE_ENTRIES-1:0][6:0]   entry_pixel;
  logic [SLICE_ENTRIES-1:0][15:0]  entry_tag;
  logic [SLICE_ENTRIES-1:0][1:0]   entry_port;
  logic [SLICE_ENTRIES-1:0][63:0]  entry_color;
  logic [SLICE_ENTRIES-1:0][SLICE_ENTRIES-1:0] entry_older;
  logic [3:0]  store_write;

  logic [SLICE_ENTRIES-1:0] release_entry;
  logic [6:0]               retire_pixel;
  logic [SLICE_ENTRIES-1:0] advance;
  logic [SLICE_ENTRIES-1:0] answered;
  logic [SLICE_ENTRIES-1:0] read_done;
  logic                     read_freed;
  logic [3:0]               read_enable;
  logic [6:0]               read_address;
  logic [SAMPLES-1:0][63:0] read_data;

  logic        step_valid;
  logic        step_response;
  logic        step_answer;
  logic        step_first;
  logic        step_blend;
  logic        step_write;
  logic        step_last;
  logic [1:0]  step_sample;
  logic [6:0]  step_pixel;
  logic [15:0] step_tag;
  logic [1:0]  step_port;
  logic [63:0] step_color;

  logic        data_blend;
  logic        data_write;
  logic        data_last;
  logic [1:0]  data_sample;
  logic [6:0]  data_pixel;
  logic [63:0] data_source;
  logic [63:0] data_color;
  logic        blend_return;

  logic        result_valid;
  logic        result_write;
  logic        result_last;
  logic [1:0]  result_sample;
  logic [6:0]  result_pixel;
  logic [63:0] result_color;

  logic [3:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_bits;

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'b0000;

  // input registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_credit_in <= 1'b0;
      rsv_credit_in <= 1'b0;
    end else begin
      rsp_credit_in <= rsp_credit;
      rsv_credit_in <= rsv_credit;
    end
  end

  always_ff @(posedge clk) begin
    format <= state_format;
    blend_state <= state_blend;
    write_mask <= state_write_mask;
    const_color <= state_const;
    clear_color <= state_clear;
    resolve_format <= sweep_format;
  end

  // request input
  rop_slice_request u_request (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_port(req_port),
    .req_pixel(req_pixel),
    .req_mask(req_mask),
    .req_tag(req_tag),
    .req_color(req_color),
    .req_credit(req_credit),
    .sweep_ready(sweep_ready),
    .take_admit(take_admit),
    .take_store(take_store),
    .take_sweep(take_sweep),
    .head_write(head_write),
    .head_fetch(head_fetch),
    .head_port(head_port),
    .head_pixel(head_pixel),
    .head_mask(head_mask),
    .head_tag(head_tag),
    .head_color(head_color)
  );

  // A STORE or a sweep takes the write ports, so the blender holds.
  assign hold = head_write;

  // interlock
  rop_slice_interlock u_interlock (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .admit(take_admit),
    .store(take_store),
    .sweep(take_sweep),
    .head_write(head_write),
    .head_fetch(head_fetch),
    .head_port(head_port),
    .head_pixel(head_pixel),
    .head_mask(head_mask),
    .head_tag(head_tag),
    .head_color(head_color),
    .blend_retire(result_valid & result_last),
    .blend_pixel(result_pixel),
    .advance(advance),
    .answered(answered),
    .read_done(read_done),
    .read_freed(read_freed),
    .release_entry(release_entry),
    .retire_pixel(retire_pixel),
    .entry_released(entry_released),
    .entry_fetch(entry_fetch),
    .entry_urgent(entry_urgent),
    .entry_answer(entry_answer),
    .entry_token(entry_token),
    .entry_reads(entry_reads),
    .entry_pixel(entry_pixel),
    .entry_tag(entry_tag),
    .entry_port(entry_port),
    .entry_color(entry_color),
    .entry_older(entry_older),
    .store_write(store_write),
    .entry_credit(entry_credit),
    .idle(idle),
    .store_drop(store_drop)
  );

  // read sequencer
  rop_slice_sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .block(take_sweep),
    .rsp_credit(rsp_credit_in),
    .blend_return(blend_return),
    .release_entry(release_entry),
    .retire_pixel(retire_pixel),
    .entry_released(entry_released),
    .entry_fetch(entry_fetch),
    .entry_urgent(entry_urgent),
    .entry_answer(entry_answer),
    .entry_token(entry_token),
    .entry_reads(entry_reads),
    .entry_pixel(entry_pixel),
    .entry_tag(entry_tag),
    .entry_port(entry_port),
    .entry_color(entry_color),
    .entry_older(entry_older),
    .advance(advance),
    .answered(answered),
    .read_done(read_done),
    .read_freed(read_freed),
    .read_enable(read_enable),
    .read_address(read_address),
    .step_valid(step_valid),
    .step_response(step_response),
    .step_answer(step_answer),
    .step_first(step_first),
    .step_blend(step_blend),
    .step_write(step_write),
    .step_last(step_last),
    .step_sample(step_sample),
    .step_pixel(step_pixel),
    .step_tag(step_tag),
    .step_port(step_port),
    .step_color(step_color)
  );

  // read data and response output
  rop_slice_response u_response (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .format(format),
    .read_data(read_data),
    .step_valid(step_valid),
    .step_response(step_response),
    .step_answer(step_answer),
    .step_first(step_first),
    .step_blend(step_blend),
    .step_write(step_write),
    .step_last(step_last),
    .step_sample(step_sample),
    .step_pixel(step_pixel),
    .step_tag(step_tag),
    .step_port(step_port),
    .step_color(step_color),
    .data_blend(data_blend),
    .data_write(data_write),
    .data_last(data_last),
    .data_sample(data_sample),
    .data_pixel(data_pixel),
    .data_source(data_source),
    .data_color(data_color),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_tag(rsp_tag),
    .rsp_color(rsp_color),
    .rsp_first(rsp_first)
  );

  // blend
  rop_slice_blend #(
    .BLEND_LANES(BLEND_LANES)
  ) u_blend (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .hold(hold),
    .format(format),
    .blend_state(blend_state),
    .const_color(const_color),
    .data_blend(data_blend),
    .data_write(data_write),
    .data_last(data_last),
    .data_sample(data_sample),
    .data_pixel(data_pixel),
    .data_source(data_source),
    .data_color(data_color),
    .blend_return(blend_return),
    .result_valid(result_valid),
    .result_write(result_write),
    .result_last(result_last),
    .result_sample(result_sample),
    .result_pixel(result_pixel),
    .result_color(result_color)
  );

  // pack and write
  rop_slice_write u_write (
    .format(format),
    .write_mask(write_mask),
    .clear_color(clear_color),
    .sweep(take_sweep),
    .store(take_store),
    .store_write(store_write),
    .head_pixel(head_pixel),
    .head_color(head_color),
    .result_valid(result_valid),
    .result_write(result_write),
    .result_sample(result_sample),
    .result_pixel(result_pixel),
    .result_color(result_color),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .write_bits(write_bits)
  );

  // resolve output
  rop_slice_resolve u_resolve (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .sweep_format(resolve_format),
    .sweep_read(take_sweep & head_mask[0]),
    .read_data(read_data),
    .rsv_credit(rsv_credit_in),
    .sweep_ready(sweep_ready),
    .rsv_valid(rsv_valid),
    .rsv_data(rsv_data)
  );

  // sample memories; a sweep reads all four while it clears them
  rop_sram u_sram0 (
    .clk(clk),
    .read_enable(read_enable[0] | (take_sweep & head_mask[0])),
    .read_address(take_sweep ? head_pixel : read_address),
    .read_data(read_data[0]),
    .write_enable(write_enable[0]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_bits)
  );

  rop_sram u_sram1 (
    .clk(clk),
    .read_enable(read_enable[1] | (take_sweep & head_mask[0])),
    .read_address(take_sweep ? head_pixel : read_address),
    .read_data(read_data[1]),
    .write_enable(write_enable[1]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_bits)
  );

  rop_sram u_sram2 (
    .clk(clk),
    .read_enable(read_enable[2] | (take_sweep & head_mask[0])),
    .read_address(take_sweep ? head_pixel : read_address),
    .read_data(read_data[2]),
    .write_enable(write_enable[2]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_bits)
  );

  rop_sram u_sram3 (
    .clk(clk),
    .read_enable(read_enable[3] | (take_sweep & head_mask[0])),
    .read_address(take_sweep ? head_pixel : read_address),
    .read_data(read_data[3]),
    .write_enable(write_enable[3]),
    .write_address(write_address),
    .write_data(write_data),
    .write_mask(write_bits)
  );

endmodule
