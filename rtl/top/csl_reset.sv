// Core reset pipeline

module csl_reset (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  output logic core_rst_n
);

  logic [3:0] stage;

  // The tiles register tile_rst_n once more, so the top's own logic takes
  // the fourth stage and both leave reset on the same edge.
  always_ff @(posedge clk) begin
    stage <= {stage[2:0], rst_n};
  end

  assign tile_rst_n = stage[2];
  assign core_rst_n = stage[3];

endmodule
