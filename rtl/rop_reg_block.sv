// AXI4-Lite slave on the register clock with the shadow registers and STATUS.
// It accepts one write and one read at a time. A write takes effect on the
// edge on which its later half is accepted, and a read samples the registers
// on the edge on which its address is accepted, so both on one edge read the
// old value. The flops reset from flop_rst_n, whose assertion is synchronized
// to clk, so that every shadow bit takes the reset on one edge; the handshakes
// and responses are masked by rst_n from the moment the reset is applied.
module rop_reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flop_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        drop_seen,
  input  logic        sweep_busy,
  output logic [1:0]  shadow_format,
  output logic [3:0]  shadow_write_mask,
  output logic [14:0] shadow_blend,
  output logic [63:0] shadow_const,
  output logic [63:0] shadow_clear
);

  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_BLEND = 6'h01;
  localparam logic [5:0] ADDR_CONST_RG = 6'h02;
  localparam logic [5:0] ADDR_CONST_BA = 6'h03;
  localparam logic [5:0] ADDR_CLEAR_RG = 6'h04;
  localparam logic [5:0] ADDR_CLEAR_BA = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h06;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_held;
  logic [5:0]  address_word;
  logic        data_held;
  logic [31:0] data;
  logic [3:0]  strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_bits;
  logic        read;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        write_mapped;
  logic        byte_address_unused;
  logic        b_valid;
  logic [1:0]  b_resp;
  logic        r_valid;
  logic [1:0]  r_resp;
  logic        active;
  logic        status_clear;
  logic        store_dropped;

  // responses, held by the reset until their flops have seen a clock edge
  assign active = rst_n && flop_rst_n;
  assign axi_bvalid = b_valid && active;
  assign axi_bresp = b_resp & {2{active}};
  assign axi_rvalid = r_valid && active;
  assign axi_rresp = r_resp & {2{active}};

  // handshakes
  assign axi_awready = active && !address_held && !axi_bvalid;
  assign axi_wready = active && !data_held && !axi_bvalid;
  assign axi_arready = active && !axi_rvalid;
  assign address_accept = axi_awvalid && axi_awready;
  assign data_accept = axi_wvalid && axi_wready;
  assign read = axi_arvalid && axi_arready;
  assign write = (address_held || address_accept) && (data_held || data_accept);

  assign write_word = address_held ? address_word : axi_awaddr[7:2];
  assign write_data = data_held ? data : axi_wdata;
  assign write_strobe = data_held ? strobe : axi_wstrb;
  assign byte_address_unused = ^{axi_awaddr[1:0], axi_araddr[1:0]};
  assign write_mapped = write_word <= ADDR_STATUS;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign write_bits[b*8 +: 8] = {8{write_strobe[b]}};
  end

  always_ff @(posedge clk) begin
    if (!flop_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
    end else begin
      if (write) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        b_valid <= 1'b1;
        b_resp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else begin
        if (address_accept) begin
          address_held <= 1'b1;
        end
        if (data_accept) begin
          data_held <= 1'b1;
        end
        if (b_valid && axi_bready) begin
          b_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_accept) begin
      address_word <= axi_awaddr[7:2];
    end
    if (data_accept) begin
      data <= axi_wdata;
      strobe <= axi_wstrb;
    end
  end

  // shadow registers
  always_ff @(posedge clk) begin
    if (!flop_rst_n) begin
      shadow_format <= 2'd0;
      shadow_write_mask <= 4'hF;
      shadow_blend <= '0;
      shadow_const <= '0;
      shadow_clear <= '0;
    end else begin
      if (write) begin
        case (write_word)
          ADDR_CONTROL: begin
            if (write_strobe[0]) begin
              shadow_format <= write_data[1:0];
              shadow_write_mask <= write_data[7:4];
            end
          end
          ADDR_BLEND: begin
            shadow_blend <= (shadow_blend & ~write_bits[14:0]) | (write_data[14:0] & write_bits[14:0]);
          end
          ADDR_CONST_RG: begin
            shadow_const[31:0] <= (shadow_const[31:0] & ~write_bits) | (write_data & write_bits);
          end
          ADDR_CONST_BA: begin
            shadow_const[63:32] <= (shadow_const[63:32] & ~write_bits) | (write_data & write_bits);
          end
          ADDR_CLEAR_RG: begin
            shadow_clear[31:0] <= (shadow_clear[31:0] & ~write_bits) | (write_data & write_bits);
          end
          ADDR_CLEAR_BA: begin
            shadow_clear[63:32] <= (shadow_clear[63:32] & ~write_bits) | (write_data & write_bits);
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS.store_dropped, set by a drop in the same cycle as a clear
  assign status_clear = write && (write_word == ADDR_STATUS) && write_strobe[0] && write_data[0];

  always_ff @(posedge clk) begin
    if (!flop_rst_n) begin
      store_dropped <= 1'b0;
    end else begin
      store_dropped <= (store_dropped && !status_clear) || drop_seen;
    end
  end

  // read data
  always_comb begin
    read_mapped = 1'b1;
    read_data = '0;
    case (axi_araddr[7:2])
      ADDR_CONTROL: read_data = {24'd0, shadow_write_mask, 2'd0, shadow_format};
      ADDR_BLEND: read_data = {17'd0, shadow_blend};
      ADDR_CONST_RG: read_data = shadow_const[31:0];
      ADDR_CONST_BA: read_data = shadow_const[63:32];
      ADDR_CLEAR_RG: read_data = shadow_clear[31:0];
      ADDR_CLEAR_BA: read_data = shadow_clear[63:32];
      ADDR_STATUS: read_data = {30'd0, sweep_busy, store_dropped};
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!flop_rst_n) begin
      r_valid <= 1'b0;
      axi_rdata <= '0;
      r_resp <= RESP_OKAY;
    end else if (read) begin
      r_valid <= 1'b1;
      axi_rdata <= read_data;
      r_resp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      r_valid <= 1'b0;
    end
  end

endmodule
