// L1 return bus slice
module csl_l1_slice
  import csl_pkg::*;
(
  input  logic               clk,
  input  logic [L1_BITS-1:0] slice_in,
  output logic [L1_BITS-1:0] slice_out
);

  always_ff @(posedge clk) begin
    slice_out <= slice_in;
  end

endmodule
