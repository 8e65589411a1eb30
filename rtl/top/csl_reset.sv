// Core reset pipeline

module csl_reset (
  input  logic clk,
  input  logic rst_n,
  output logic unit_rst_n
);

  logic [2:0] stage;

  // Every unit, the tiles included, registers unit_rst_n once more in its
  // own flop, so the whole core leaves reset on one edge without a single
  // flop driving all of it.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign unit_rst_n = stage[2];

endmodule
