// Pixel match and coarse coverage
module csl_match
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  input  logic [BANK_BITS-1:0]                    footprint_data,
  input  logic                                    footprint_valid,
  input  logic                                    footprint_last,
  input  logic [3:0]                              footprint_number,
  input  logic [MATERIALS-1:0]                    footprint_active,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] footprint_material,
  input  logic [COORD_BITS-1:0]                   footprint_x,
  input  logic [COORD_BITS-1:0]                   footprint_y,

  output logic [BANK_BITS-1:0]                    match_data,
  output logic                                    match_valid,
  output logic                                    match_last,
  output logic [3:0]                              match_number,
  output logic [MATERIALS-1:0][MATERIAL_BITS-1:0] match_material,
  output logic [COORD_BITS-1:0]                   match_x,
  output logic [COORD_BITS-1:0]                   match_y,
  output logic [MATERIALS-1:0][PIXELS-1:0]        match_pixels,
  output logic [MATERIALS-1:0][COARSE_PIXELS-1:0] match_covered,
  output logic [MATERIALS-1:0]                    match_coarse,
  output logic [MATERIALS-1:0][2:0]               match_count
);

  // pixel index of lane l of coarse pixel c
  function automatic int pixel_of(int c, int l);
    return 8 * (c / 2) + 2 * (c % 2) + 4 * (l / 2) + (l % 2);
  endfunction

  logic [PIXELS-1:0][WORD_BITS-1:0]        word;
  logic [COARSE_PIXELS-1:0]                uniform;
  logic [MATERIALS-1:0][PIXELS-1:0]        pixels;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] covered;
  logic [MATERIALS-1:0]                    coarse;
  logic [MATERIALS-1:0][2:0]               count;

  assign word = footprint_data;

  // compare the four words of each coarse pixel
  for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_uniform
    assign uniform[c] = (word[pixel_of(c, 0)] == word[pixel_of(c, 1)])
                      & (word[pixel_of(c, 0)] == word[pixel_of(c, 2)])
                      & (word[pixel_of(c, 0)] == word[pixel_of(c, 3)]);
  end

  // match each pixel against the materials of the pass
  for (genvar s = 0; s < MATERIALS; s++) begin : g_slot
    for (genvar i = 0; i < PIXELS; i++) begin : g_pixel
      assign pixels[s][i] = footprint_valid
                          & footprint_active[s]
                          & (word[i][MATERIAL_LSB +: MATERIAL_BITS] == footprint_material[s]);
    end

    for (genvar c = 0; c < COARSE_PIXELS; c++) begin : g_coarse
      assign covered[s][c] = pixels[s][pixel_of(c, 0)]
                           | pixels[s][pixel_of(c, 1)]
                           | pixels[s][pixel_of(c, 2)]
                           | pixels[s][pixel_of(c, 3)];
    end

    assign coarse[s] = (covered[s] != '0) & ((covered[s] & ~uniform) == '0);
    assign count[s] = coarse[s] ? 3'd1 : 3'($countones(covered[s]));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      match_valid <= 1'b0;
      match_count <= '0;
    end else begin
      match_valid <= footprint_valid;
      match_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    match_data <= footprint_data;
    match_last <= footprint_last;
    match_number <= footprint_number;
    match_material <= footprint_material;
    match_x <= footprint_x;
    match_y <= footprint_y;
    match_pixels <= pixels;
    match_covered <= covered;
    match_coarse <= coarse;
  end

endmodule
