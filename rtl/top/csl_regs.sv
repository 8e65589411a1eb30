// AXI4-Lite register block

module csl_regs
  import csl_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core side
  output logic        fill_enable,
  output logic        clear,
  input  logic [7:0]  tile_busy,
  input  logic        busy,
  input  logic        l2_error,
  input  logic [31:0] filled,
  input  logic [31:0] done,
  input  logic [31:0] waves,
  input  logic [31:0] stalls
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        reset_n;
  logic        write_ready;
  logic        read_ready;
  logic        write_fire;
  logic        read_fire;
  logic        write_valid_address;
  logic        read_valid_address;
  logic [2:0]  write_register;
  logic [2:0]  read_register;
  logic [31:0] scratch;
  logic [31:0] read_value;

  // register aresetn at the port
  always_ff @(posedge aclk) begin
    reset_n <= aresetn;
  end

  // decode
  assign write_fire = axi_awvalid & axi_wvalid & write_ready;
  assign read_fire = axi_arvalid & read_ready;
  assign write_valid_address = axi_awaddr[7:5] == 3'd0;
  assign read_valid_address = axi_araddr[7:5] == 3'd0;
  assign write_register = axi_awaddr[4:2];
  assign read_register = axi_araddr[4:2];

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  // The ready and response registers also take aresetn straight from the
  // port, so that no transfer is taken or offered from the edge at which
  // the block enters reset.
  always_ff @(posedge aclk) begin
    if (!aresetn || !reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~axi_bvalid & ~write_ready;
      read_ready <= axi_arvalid & ~axi_rvalid & ~read_ready;
    end
  end

  // write channel
  always_ff @(posedge aclk) begin
    if (!aresetn || !reset_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (write_fire) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= write_valid_address ? OKAY : SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // CTRL and SCRATCH
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      fill_enable <= 1'b1;
      clear <= 1'b0;
      scratch <= 32'd0;
    end else begin
      clear <= write_fire & write_valid_address & (write_register == 3'd0) & axi_wstrb[0] & axi_wdata[1];
      if (write_fire && write_valid_address && write_register == 3'd0 && axi_wstrb[0]) begin
        fill_enable <= axi_wdata[0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (write_fire && write_valid_address && write_register == 3'd7 && axi_wstrb[lane]) begin
          scratch[8*lane+:8] <= axi_wdata[8*lane+:8];
        end
      end
    end
  end

  // read multiplexer
  always_comb begin
    case (read_register)
      3'd0: read_value = {30'd0, 1'b0, fill_enable};
      3'd1: read_value = {16'd0, tile_busy, 6'd0, l2_error, busy};
      3'd2: read_value = filled;
      3'd3: read_value = done;
      3'd4: read_value = waves;
      3'd5: read_value = stalls;
      3'd6: read_value = ID_VALUE;
      default: read_value = scratch;
    endcase
  end

  // read channel
  always_ff @(posedge aclk) begin
    if (!aresetn || !reset_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
    end else begin
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= read_valid_address ? OKAY : SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read_fire) begin
      axi_rdata <= read_valid_address ? read_value : 32'd0;
    end
  end

endmodule
