// Footprint register stage
module csl_footprint
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // bank word and the pass state of its read
  input  logic [BANK_BITS-1:0]                    id_data,
  input  logic                                    read_valid,
  input  logic                                    read_last,
  input  logic [3:0]                              read_number,
  input  logic [MATERIALS-1:0]                    read_active,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] read_material,
  input  logic [COORD_BITS-1:0]                   read_x,
  input  logic [COORD_BITS-1:0]                   read_y,

  output logic [BANK_BITS-1:0]                    footprint_data,
  output logic                                    footprint_valid,
  output logic                                    footprint_last,
  output logic [3:0]                              footprint_number,
  output logic [MATERIALS-1:0]                    footprint_active,
  output logic [MATERIALS-1:0][MATERIAL_BITS-1:0] footprint_material,
  output logic [COORD_BITS-1:0]                   footprint_x,
  output logic [COORD_BITS-1:0]                   footprint_y
);

  // capture the bank word with no logic in front
  always_ff @(posedge clk) begin
    footprint_data <= id_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      footprint_valid <= 1'b0;
    end else begin
      footprint_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    footprint_last <= read_last;
    footprint_number <= read_number;
    footprint_active <= read_active;
    footprint_material <= read_material;
    footprint_x <= read_x;
    footprint_y <= read_y;
  end

endmodule
