// Wave dispatch port
module csl_dispatch
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  // oldest closed wave
  input  logic                                    queue_valid,
  input  logic [3:0]                              queue_buffer,
  input  logic [3:0]                              queue_count,
  output logic                                    queue_pop,

  // buffer contents
  input  logic [WAVE_BUFFERS-1:0][WAVE_QUADS-1:0][QUAD_BITS+QUAD_INFO_BITS:0] buffer_quad,
  input  logic [WAVE_BUFFERS-1:0][MATERIAL_BITS+2*COORD_BITS-1:0]          buffer_header,
  output logic                                    release_valid,
  output logic [WAVE_BUFFERS-1:0]                 release_buffer,

  // dispatch port
  output logic                                    disp_valid,
  input  logic                                    disp_ready,
  output logic [BEAT_BITS-1:0]                    disp_data,
  output logic [2*QUAD_INFO_BITS-1:0]             disp_quad,
  output logic [HEAD_BITS-1:0]                    disp_head,
  output logic                                    disp_last
);

  localparam int BEATS = WAVE_QUADS / 2;
  localparam int HEADER_BITS = MATERIAL_BITS + 2 * COORD_BITS;
  localparam int COARSE_BIT = QUAD_BITS + QUAD_INFO_BITS;

  // wave being sent
  logic                    active;
  logic [WAVE_BUFFERS-1:0] wave_buffer;
  logic [3:0]              wave_count;
  logic [1:0]              beat;

  logic [WAVE_BUFFERS-1:0] head_buffer;
  logic [WAVE_BUFFERS-1:0] source_buffer;
  logic [3:0]              source_count;
  logic [1:0]              source_beat;
  logic                    source_valid;
  logic                    load;
  logic                    advance;

  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_head
    assign head_buffer[b] = queue_buffer == 4'(b);
  end

  assign source_valid = active | queue_valid;
  assign source_buffer = active ? wave_buffer : head_buffer;
  assign source_count = active ? wave_count : queue_count;
  assign source_beat = active ? beat : 2'd0;

  // the output registers move when empty or taken
  assign load = ~disp_valid | disp_ready;
  assign advance = load & source_valid;
  assign queue_pop = load & ~active & queue_valid;
  assign release_valid = load & active & (beat == 2'(BEATS - 1));
  assign release_buffer = wave_buffer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      beat <= '0;
    end else if (advance) begin
      active <= source_beat != 2'(BEATS - 1);
      beat <= source_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      wave_buffer <= head_buffer;
      wave_count <= queue_count;
    end
  end

  // read two quads and the header of the source buffer
  logic [WAVE_BUFFERS:0][1:0][QUAD_BITS+QUAD_INFO_BITS:0] pair_in;
  logic [WAVE_BUFFERS:0][HEADER_BITS-1:0]                 header_in;
  logic [WAVE_BUFFERS:0][WAVE_QUADS-1:0]                  coarse_in;
  logic [1:0]                                             live;
  logic [WAVE_QUADS-1:0]                                  coarse;

  assign pair_in[0] = '0;
  assign header_in[0] = '0;
  assign coarse_in[0] = '0;

  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    logic [BEATS:0][1:0][QUAD_BITS+QUAD_INFO_BITS:0] beat_in;
    logic [WAVE_QUADS-1:0]                          coarse_bits;

    assign beat_in[0] = '0;

    for (genvar t = 0; t < BEATS; t++) begin : g_beat
      assign beat_in[t+1] = beat_in[t]
                          | ({(2 * (QUAD_BITS + QUAD_INFO_BITS + 1)){source_buffer[b] & (source_beat == 2'(t))}}
                             & {buffer_quad[b][2*t+1], buffer_quad[b][2*t]});
    end

    for (genvar q = 0; q < WAVE_QUADS; q++) begin : g_coarse
      assign coarse_bits[q] = buffer_quad[b][q][COARSE_BIT];
    end

    assign pair_in[b+1] = pair_in[b] | beat_in[BEATS];
    assign header_in[b+1] = header_in[b] | ({HEADER_BITS{source_buffer[b]}} & buffer_header[b]);
    assign coarse_in[b+1] = coarse_in[b] | ({WAVE_QUADS{source_buffer[b]}} & coarse_bits);
  end

  // clear the quads and coarse flags past the wave's count
  for (genvar h = 0; h < 2; h++) begin : g_live
    assign live[h] = 4'({source_beat, 1'(h)}) < source_count;
  end

  for (genvar q = 0; q < WAVE_QUADS; q++) begin : g_count
    assign coarse[q] = coarse_in[WAVE_BUFFERS][q] & (4'(q) < source_count);
  end

  // send the beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_valid <= 1'b0;
      disp_last <= 1'b0;
    end else if (load) begin
      disp_valid <= source_valid;
      disp_last <= source_valid & (source_beat == 2'(BEATS - 1));
    end
  end

  // gate the beat registers so that disp_ready drives one enable
  logic beat_clk;

  csl_clock_gate u_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    disp_data <= {{QUAD_BITS{live[1]}} & pair_in[WAVE_BUFFERS][1][QUAD_BITS-1:0],
                  {QUAD_BITS{live[0]}} & pair_in[WAVE_BUFFERS][0][QUAD_BITS-1:0]};
    disp_quad <= {{QUAD_INFO_BITS{live[1]}} & pair_in[WAVE_BUFFERS][1][QUAD_BITS +: QUAD_INFO_BITS],
                  {QUAD_INFO_BITS{live[0]}} & pair_in[WAVE_BUFFERS][0][QUAD_BITS +: QUAD_INFO_BITS]};
    disp_head <= {coarse, source_count, header_in[WAVE_BUFFERS]};
  end

endmodule
