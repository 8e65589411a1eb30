// Coarse and fine quad forming
module csl_quad_former
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  input  logic [BANK_BITS-1:0]                    match_data,
  input  logic                                    match_valid,
  input  logic                                    match_last,
  input  logic [3:0]                              match_number,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] match_material,
  input  logic [COORD_BITS-1:0]                   match_x,
  input  logic [COORD_BITS-1:0]                   match_y,
  input  logic [MATERIALS-1:0][PIXELS-1:0]        match_pixels,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] match_covered,
  input  logic [MATERIALS-1:0]                    match_coarse,
  input  logic [MATERIALS-1:0][2:0]               match_count,

  // wave pointer modulo four at which each slot's quads will be appended
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] append_rotation,

  output logic                                    former_last,
  output logic [MATERIALS-1:0][MATERIAL_BITS-1:0] former_material,
  output logic [COORD_BITS-1:0]                   former_x,
  output logic [COORD_BITS-1:0]                   former_y,
  output logic [MATERIALS-1:0][2:0]               former_count,
  output logic [MATERIALS-1:0]                    former_coarse,
  output logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      former_data,
  output logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] former_info
);

  localparam int LANES = QUAD_BITS / WORD_BITS;

  // pixel index of lane l of coarse pixel c
  function automatic int pixel_of(int c, int l);
    return 8 * (c / 2) + 2 * (c % 2) + 4 * (l / 2) + (l % 2);
  endfunction

  logic [PIXELS-1:0][WORD_BITS-1:0] word;

  // quads before compaction, one per coarse pixel
  logic [COARSE_PIXELS-1:0][QUAD_BITS-1:0]      fine_data;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] fine_info;
  logic [QUAD_BITS-1:0]                         coarse_data;
  logic [MATERIALS-1:0][QUAD_INFO_BITS-1:0]     coarse_info;

  // compacted and rotated quads
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][COARSE_PIXELS-1:0] select;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      quad_data;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] quad_info;

  assign word = match_data;

  // gather the lanes of each coarse pixel
  for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_gather
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign fine_data[c][WORD_BITS*l +: WORD_BITS] = word[pixel_of(c, l)];
    end
    assign coarse_data[WORD_BITS*c +: WORD_BITS] = word[pixel_of(c, 0)];
  end

  for (genvar s = 0; s < MATERIALS; s++) begin : g_slot
    for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_info
      for (genvar l = 0; l < LANES; l++) begin : g_mask
        assign fine_info[s][c][6 + l] = match_pixels[s][pixel_of(c, l)];
      end
      assign fine_info[s][c][5:2] = match_number;
      assign fine_info[s][c][1:0] = 2'(c);
    end

    assign coarse_info[s] = {match_covered[s], match_number, 2'b00};

    // Place the k-th covered coarse pixel in quad k, and rotate quad k to
    // position (pointer + k) mod 4 of its wave. Rotating here keeps the
    // pointer off the wave buffer write path.
    logic [COARSE_PIXELS-1:0] rotation;

    assign rotation = append_rotation[s];

    for (genvar k = 0; k < COARSE_PIXELS; k++) begin : g_quad
      for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_source
        if (c >= k) begin : g_reach
          assign select[s][k][c] = ~match_coarse[s]
                                 & match_covered[s][c]
                                 & ($countones(match_covered[s] & COARSE_PIXELS'((1 << c) - 1)) == k);
        end else begin : g_short
          assign select[s][k][c] = 1'b0;
        end
      end
    end

    for (genvar m = 0; m < COARSE_PIXELS; m++) begin : g_position
      logic [COARSE_PIXELS-1:0]                     source;
      logic                                         coarse_here;
      logic [COARSE_PIXELS-1:0][QUAD_BITS-1:0]      taken_data;
      logic [COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] taken_info;

      for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_source
        logic [COARSE_PIXELS-1:0] by_rank;

        for (genvar k = 0; k < COARSE_PIXELS; k++) begin : g_rank
          assign by_rank[k] = select[s][k][c] & rotation[(m - k) & (COARSE_PIXELS - 1)];
        end

        assign source[c] = by_rank != '0;
        assign taken_data[c] = {QUAD_BITS{source[c]}} & fine_data[c];
        assign taken_info[c] = {QUAD_INFO_BITS{source[c]}} & fine_info[s][c];
      end

      assign coarse_here = match_coarse[s] & rotation[m];

      assign quad_data[s][m] = taken_data[0] | taken_data[1] | taken_data[2] | taken_data[3]
                             | ({QUAD_BITS{coarse_here}} & coarse_data);
      assign quad_info[s][m] = taken_info[0] | taken_info[1] | taken_info[2] | taken_info[3]
                             | ({QUAD_INFO_BITS{coarse_here}} & coarse_info[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      former_last <= 1'b0;
      former_count <= '0;
    end else begin
      former_last <= match_valid & match_last;
      former_count <= match_count;
    end
  end

  always_ff @(posedge clk) begin
    former_material <= match_material;
    former_x <= match_x;
    former_y <= match_y;
    former_coarse <= match_coarse;
    former_data <= quad_data;
    former_info <= quad_info;
  end

endmodule
