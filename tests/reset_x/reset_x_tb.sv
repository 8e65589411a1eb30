// Four-state reset check of csl_top
`timescale 1ns/1ps
module reset_x_tb;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic [7:0] cycle_count;
  int cycles;
  int reset_cycles;
  int errors;

  // control outputs under check
  wire l2_0_ready;
  wire l2_1_ready;
  wire [7:0] disp_valid;
  wire [7:0] disp_last;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire axi_arready;
  wire axi_rvalid;

  // clk at 833 ps, aclk divided from it
  always #0.4165 clk = ~clk;
  always @(posedge clk)
    aclk <= ~aclk;

  csl_top dut (
    .clk(clk), .rst_n(rst_n), .aclk(aclk), .aresetn(aresetn),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(), .scan_tile_in(128'd0), .scan_tile_out(),
    .l2_0_valid(1'b0), .l2_0_ready(l2_0_ready), .l2_0_data(512'd0), .l2_0_first(1'b0), .l2_0_last(1'b0),
    .l2_0_list(46'd0), .l2_0_x(8'd0), .l2_0_y(8'd0),
    .l2_1_valid(1'b0), .l2_1_ready(l2_1_ready), .l2_1_data(512'd0), .l2_1_first(1'b0), .l2_1_last(1'b0),
    .l2_1_list(46'd0), .l2_1_x(8'd0), .l2_1_y(8'd0),
    .disp_0_valid(disp_valid[0]), .disp_0_ready(1'b1), .disp_0_data(), .disp_0_quad(), .disp_0_head(), .disp_0_last(disp_last[0]),
    .disp_1_valid(disp_valid[1]), .disp_1_ready(1'b1), .disp_1_data(), .disp_1_quad(), .disp_1_head(), .disp_1_last(disp_last[1]),
    .disp_2_valid(disp_valid[2]), .disp_2_ready(1'b1), .disp_2_data(), .disp_2_quad(), .disp_2_head(), .disp_2_last(disp_last[2]),
    .disp_3_valid(disp_valid[3]), .disp_3_ready(1'b1), .disp_3_data(), .disp_3_quad(), .disp_3_head(), .disp_3_last(disp_last[3]),
    .disp_4_valid(disp_valid[4]), .disp_4_ready(1'b1), .disp_4_data(), .disp_4_quad(), .disp_4_head(), .disp_4_last(disp_last[4]),
    .disp_5_valid(disp_valid[5]), .disp_5_ready(1'b1), .disp_5_data(), .disp_5_quad(), .disp_5_head(), .disp_5_last(disp_last[5]),
    .disp_6_valid(disp_valid[6]), .disp_6_ready(1'b1), .disp_6_data(), .disp_6_quad(), .disp_6_head(), .disp_6_last(disp_last[6]),
    .disp_7_valid(disp_valid[7]), .disp_7_ready(1'b1), .disp_7_data(), .disp_7_quad(), .disp_7_head(), .disp_7_last(disp_last[7]),
    .l1_0_in(512'd0), .l1_0_out(), .l1_1_in(512'd0), .l1_1_out(),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(8'd0), .axi_wvalid(1'b0), .axi_wready(axi_wready),
    .axi_wdata(32'd0), .axi_wstrb(4'd0), .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(8'd0), .axi_rvalid(axi_rvalid), .axi_rready(1'b1),
    .axi_rdata(), .axi_rresp()
  );

  wire [23:0] control = {l2_0_ready, l2_1_ready, disp_valid, disp_last, axi_awready, axi_wready, axi_bvalid,
                         axi_arready, axi_rvalid, 1'b0};

  initial begin
    // minimum reset lengths from the specification, or none for the failure demonstration
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 8;
    errors = 0;
    $display("reset_x: rst_n and aresetn low for %0d clk cycles", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // the clk logic leaves reset four cycles later; check from then on
    repeat (5) @(posedge clk);
    for (cycles = 0; cycles < 40; cycles++) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 5)
          $display("reset_x: cycle %0d after reset, unknown control output %b", cycles, control);
      end
    end
    if (errors == 0)
      $display("reset_x: PASS, no control output unknown for 40 cycles after reset");
    else
      $display("reset_x: FAIL, %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
