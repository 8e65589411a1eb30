// Greenfinch-CSL shading tile
module csl_tile
  import csl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,

  output logic                   id_read,
  output logic                   id_pair,
  output logic [BANK_ADDR_BITS-1:0] id_addr,
  input  logic [BANK_BITS-1:0]   id_data,

  input  logic                   work_valid,
  output logic                   work_ready,
  input  logic                   work_pair,
  input  logic [1:0]             work_slot,
  input  logic [LIST_USED_BITS-1:0] work_list,
  input  logic [COORD_BITS-1:0]  work_x,
  input  logic [COORD_BITS-1:0]  work_y,
  output logic                   work_done,

  output logic                   disp_valid,
  input  logic                   disp_ready,
  output logic [BEAT_BITS-1:0]   disp_data,
  output logic [2*QUAD_INFO_BITS-1:0] disp_quad,
  output logic [HEAD_BITS-1:0]   disp_head,
  output logic                   disp_last,

  input  logic [L1_BITS-1:0]     l1_in,
  output logic [L1_BITS-1:0]     l1_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // register the reset once at the tile boundary
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // bank read stage
  logic                                    read_valid;
  logic                                    read_last;
  logic [3:0]                              read_number;
  logic [MATERIALS-1:0]                    read_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] read_material;
  logic [COORD_BITS-1:0]                   read_x;
  logic [COORD_BITS-1:0]                   read_y;

  // footprint register stage
  logic [BANK_BITS-1:0]                    footprint_data;
  logic                                    footprint_valid;
  logic                                    footprint_last;
  logic [3:0]                              footprint_number;
  logic [MATERIALS-1:0]                    footprint_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] footprint_material;
  logic [COORD_BITS-1:0]                   footprint_x;
  logic [COORD_BITS-1:0]                   footprint_y;

  // match stage
  logic [BANK_BITS-1:0]                    match_data;
  logic                                    match_valid;
  logic                                    match_last;
  logic [3:0]                              match_number;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] match_material;
  logic [COORD_BITS-1:0]                   match_x;
  logic [COORD_BITS-1:0]                   match_y;
  logic [MATERIALS-1:0][PIXELS-1:0]        match_pixels;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] match_covered;
  logic [MATERIALS-1:0]                    match_coarse;
  logic [MATERIALS-1:0][2:0]               match_count;

  // quad former stage
  logic                                    former_last;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] former_material;
  logic [COORD_BITS-1:0]                   former_x;
  logic [COORD_BITS-1:0]                   former_y;
  logic [MATERIALS-1:0][2:0]               former_count;
  logic [MATERIALS-1:0]                    former_coarse;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      former_data;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] former_info;

  // wave storage
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] append_rotation;
  logic [3:0]                              buffers_used;
  logic [MATERIALS-1:0][2:0]               wave_fill;
  logic                                    queue_valid;
  logic [3:0]                              queue_buffer;
  logic [3:0]                              queue_count;
  logic                                    queue_pop;
  logic [WAVE_BUFFERS-1:0][WAVE_QUADS-1:0][QUAD_BITS+QUAD_INFO_BITS:0] buffer_quad;
  logic [WAVE_BUFFERS-1:0][MATERIAL_BITS+2*COORD_BITS-1:0]          buffer_header;
  logic                                    release_valid;
  logic [WAVE_BUFFERS-1:0]                 release_buffer;

  csl_issue u_issue (
    .clk                (clk),
    .reset_n            (reset_n),
    .work_valid         (work_valid),
    .work_ready         (work_ready),
    .work_pair          (work_pair),
    .work_slot          (work_slot),
    .work_list          (work_list),
    .work_x             (work_x),
    .work_y             (work_y),
    .work_done          (work_done),
    .id_read            (id_read),
    .id_pair            (id_pair),
    .id_addr            (id_addr),
    .read_valid         (read_valid),
    .read_last          (read_last),
    .read_number        (read_number),
    .read_active        (read_active),
    .read_material      (read_material),
    .read_x             (read_x),
    .read_y             (read_y),
    .footprint_valid    (footprint_valid),
    .footprint_last     (footprint_last),
    .footprint_active   (footprint_active),
    .match_valid        (match_valid),
    .match_last         (match_last),
    .match_count        (match_count),
    .former_count       (former_count),
    .buffers_used       (buffers_used),
    .wave_fill          (wave_fill),
    .release_valid      (release_valid)
  );

  csl_footprint u_footprint (
    .clk                (clk),
    .reset_n            (reset_n),
    .id_data            (id_data),
    .read_valid         (read_valid),
    .read_last          (read_last),
    .read_number        (read_number),
    .read_active        (read_active),
    .read_material      (read_material),
    .read_x             (read_x),
    .read_y             (read_y),
    .footprint_data     (footprint_data),
    .footprint_valid    (footprint_valid),
    .footprint_last     (footprint_last),
    .footprint_number   (footprint_number),
    .footprint_active   (footprint_active),
    .footprint_material (footprint_material),
    .footprint_x        (footprint_x),
    .footprint_y        (footprint_y)
  );

  csl_match u_match (
    .clk                (clk),
    .reset_n            (reset_n),
    .footprint_data     (footprint_data),
    .footprint_valid    (footprint_valid),
    .footprint_last     (footprint_last),
    .footprint_number   (footprint_number),
    .footprint_active   (footprint_active),
    .footprint_material (footprint_material),
    .footprint_x        (footprint_x),
    .footprint_y        (footprint_y),
    .match_data         (match_data),
    .match_valid        (match_valid),
    .match_last         (match_last),
    .match_number       (match_number),
    .match_material     (match_material),
    .match_x            (match_x),
    .match_y            (match_y),
    .match_pixels       (match_pixels),
    .match_covered      (match_covered),
    .match_coarse       (match_coarse),
    .match_count        (match_count)
  );

  csl_quad_former u_quad_former (
    .clk                (clk),
    .reset_n            (reset_n),
    .match_data         (match_data),
    .match_valid        (match_valid),
    .match_last         (match_last),
    .match_number       (match_number),
    .match_material     (match_material),
    .match_x            (match_x),
    .match_y            (match_y),
    .match_pixels       (match_pixels),
    .match_covered      (match_covered),
    .match_coarse       (match_coarse),
    .match_count        (match_count),
    .append_rotation    (append_rotation),
    .former_last        (former_last),
    .former_material    (former_material),
    .former_x           (former_x),
    .former_y           (former_y),
    .former_count       (former_count),
    .former_coarse      (former_coarse),
    .former_data        (former_data),
    .former_info        (former_info)
  );

  csl_recompact u_recompact (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .match_last         (match_valid & match_last),
    .match_count        (match_count),
    .former_last        (former_last),
    .former_material    (former_material),
    .former_x           (former_x),
    .former_y           (former_y),
    .former_coarse      (former_coarse),
    .former_data        (former_data),
    .former_info        (former_info),
    .append_rotation    (append_rotation),
    .buffers_used       (buffers_used),
    .wave_fill          (wave_fill),
    .queue_valid        (queue_valid),
    .queue_buffer       (queue_buffer),
    .queue_count        (queue_count),
    .queue_pop          (queue_pop),
    .buffer_quad        (buffer_quad),
    .buffer_header      (buffer_header),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer)
  );

  csl_dispatch u_dispatch (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid),
    .queue_buffer       (queue_buffer),
    .queue_count        (queue_count),
    .queue_pop          (queue_pop),
    .buffer_quad        (buffer_quad),
    .buffer_header      (buffer_header),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .disp_valid         (disp_valid),
    .disp_ready         (disp_ready),
    .disp_data          (disp_data),
    .disp_quad          (disp_quad),
    .disp_head          (disp_head),
    .disp_last          (disp_last)
  );

  csl_l1_slice u_l1_slice (
    .clk                (clk),
    .slice_in           (l1_in),
    .slice_out          (l1_out)
  );

endmodule
