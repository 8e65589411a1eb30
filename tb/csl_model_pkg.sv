// Greenfinch-CSL reference model
package csl_model_pkg;

  import csl_pkg::MATERIALS;

  // screen tile as 256 words, word 16*f + i is pixel i of footprint f
  typedef logic [255:0][31:0] screen_t;

  typedef struct packed {
    logic [32:0]       head;
    logic [3:0][19:0]  quad;
    logic [3:0][255:0] data;
  } wave_t;

  typedef wave_t wave_q_t[$];

  // pixel of a footprint for lane l of coarse pixel c
  function automatic int coarse_lane_pixel(int c, int l);
    return (2 * (c / 2) + l / 2) * 4 + 2 * (c % 2) + l % 2;
  endfunction

  // material k of a list entry
  function automatic logic [4:0] list_material(logic [45:0] list, int k);
    return list[5 * k + 3 +: 5];
  endfunction

  function automatic int list_count(logic [45:0] list);
    return int'(list[2:0]) + 1;
  endfunction

  function automatic logic [32:0] wave_head(logic [4:0] material, logic [7:0] x, logic [7:0] y,
                                            int count, logic [7:0] coarse);
    logic [32:0] head;
    head = '0;
    head[4:0] = material;
    head[12:5] = x;
    head[20:13] = y;
    head[24:21] = 4'(count);
    head[32:25] = coarse;
    return head;
  endfunction

  // form the quads of one footprint for one material
  function automatic int footprint_quads(input logic [15:0][31:0] pixels, input logic [4:0] material,
                                         input int footprint, output logic [3:0][127:0] data,
                                         output logic [3:0][9:0] info, output logic [3:0] coarse);
    logic [3:0][3:0] match;
    logic [3:0] covered;
    logic [3:0] uniform;
    int count;

    data = '0;
    info = '0;
    coarse = '0;

    // match, cover and uniformity per coarse pixel
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 4; l++)
        match[c][l] = pixels[coarse_lane_pixel(c, l)][31:27] == material;
      covered[c] = |match[c];
      uniform[c] = 1'b1;
      for (int l = 1; l < 4; l++)
        if (pixels[coarse_lane_pixel(c, l)] != pixels[coarse_lane_pixel(c, 0)])
          uniform[c] = 1'b0;
    end

    if (covered == 4'b0)
      return 0;

    // one coarse quad when every covered coarse pixel is uniform
    if ((covered & ~uniform) == 4'b0) begin
      for (int c = 0; c < 4; c++)
        data[0][32 * c +: 32] = pixels[coarse_lane_pixel(c, 0)];
      info[0] = {covered, 4'(footprint), 2'd0};
      coarse[0] = 1'b1;
      return 1;
    end

    // otherwise one fine quad per covered coarse pixel
    count = 0;
    for (int c = 0; c < 4; c++) begin
      if (covered[c]) begin
        for (int l = 0; l < 4; l++)
          data[count][32 * l +: 32] = pixels[coarse_lane_pixel(c, l)];
        info[count] = {match[c], 4'(footprint), 2'(c)};
        count++;
      end
    end
    return count;
  endfunction

  function automatic wave_t close_wave(logic [7:0][127:0] data, logic [7:0][9:0] info, logic [7:0] coarse,
                                       int count, logic [4:0] material, logic [7:0] x, logic [7:0] y);
    wave_t wave;
    wave.head = wave_head(material, x, y, count, coarse);
    for (int b = 0; b < 4; b++) begin
      wave.data[b] = {data[2 * b + 1], data[2 * b]};
      wave.quad[b] = {info[2 * b + 1], info[2 * b]};
    end
    return wave;
  endfunction

  // waves of one screen tile in send order
  function automatic wave_q_t screen_tile_waves(screen_t words, logic [45:0] list, logic [7:0] x,
                                                logic [7:0] y);
    wave_q_t waves;
    int materials;
    materials = list_count(list);

    for (int first = 0; first < materials; first += MATERIALS) begin
      logic [MATERIALS-1:0][7:0][127:0] open_data;
      logic [MATERIALS-1:0][7:0][9:0] open_info;
      logic [MATERIALS-1:0][7:0] open_coarse;
      int open_count[MATERIALS];
      int slots;

      slots = materials - first;
      if (slots > MATERIALS)
        slots = MATERIALS;
      open_data = '0;
      open_info = '0;
      open_coarse = '0;
      for (int s = 0; s < MATERIALS; s++)
        open_count[s] = 0;

      for (int f = 0; f < 16; f++) begin
        for (int s = 0; s < slots; s++) begin
          logic [4:0] material;
          logic [3:0][127:0] quad_data;
          logic [3:0][9:0] quad_info;
          logic [3:0] quad_coarse;
          int quads;

          material = list_material(list, first + s);
          quads = footprint_quads(words[16 * f +: 16], material, f, quad_data, quad_info, quad_coarse);

          // append in coarse-pixel order, close a full wave at once
          for (int q = 0; q < quads; q++) begin
            open_data[s][open_count[s]] = quad_data[q];
            open_info[s][open_count[s]] = quad_info[q];
            open_coarse[s][open_count[s]] = quad_coarse[q];
            open_count[s]++;
            if (open_count[s] == 8) begin
              waves.push_back(close_wave(open_data[s], open_info[s], open_coarse[s], 8, material, x, y));
              open_data[s] = '0;
              open_info[s] = '0;
              open_coarse[s] = '0;
              open_count[s] = 0;
            end
          end

          // close the open wave at the end of the pass
          if (f == 15 && open_count[s] > 0)
            waves.push_back(close_wave(open_data[s], open_info[s], open_coarse[s], open_count[s], material,
                                       x, y));
        end
      end
    end
    return waves;
  endfunction

endpackage
