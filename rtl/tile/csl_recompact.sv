// Wave buffer pool and closing-order queue
module csl_recompact
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  // counts of the footprint appended next
  input  logic                                    match_last,
  input  logic [MATERIALS-1:0][2:0]               match_count,

  // quads from the quad former
  input  logic                                    former_last,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] former_material,
  input  logic [COORD_BITS-1:0]                   former_x,
  input  logic [COORD_BITS-1:0]                   former_y,
  input  logic [MATERIALS-1:0]                    former_coarse,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      former_data,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] former_info,

  // state for the issue rule
  output logic [3:0]                              buffers_used,
  output logic [MATERIALS-1:0][2:0]               wave_fill,

  // oldest closed wave
  output logic                                    queue_valid,
  output logic [3:0]                              queue_buffer,
  output logic [3:0]                              queue_count,
  input  logic                                    queue_pop,

  // buffer contents for dispatch
  output logic [WAVE_BUFFERS-1:0][WAVE_QUADS-1:0][QUAD_BITS+QUAD_INFO_BITS:0] buffer_quad,
  output logic [WAVE_BUFFERS-1:0][MATERIAL_BITS+2*COORD_BITS-1:0]          buffer_header,
  input  logic                                    release_valid,
  input  logic [WAVE_BUFFERS-1:0]                 release_buffer
);

  localparam int ENTRY_BITS = QUAD_BITS + QUAD_INFO_BITS + 1;
  localparam int HEADER_BITS = MATERIAL_BITS + 2 * COORD_BITS;
  localparam int ROTATION = COARSE_PIXELS;
  localparam int PUSHES = 2 * MATERIALS;
  localparam int DEPTH = WAVE_BUFFERS;
  localparam int TAKEN_BITS = $clog2(MATERIALS + 1);

  function automatic logic [3:0] encode(logic [WAVE_BUFFERS-1:0] onehot);
    encode = '0;
    for (int b = 0; b < WAVE_BUFFERS; b++) begin
      encode = encode | ({4{onehot[b]}} & 4'(b));
    end
  endfunction

  // open wave of each material slot
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] open_buffer;

  // pool state
  logic [WAVE_BUFFERS-1:0]                free;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] candidate;

  // closing-order queue
  logic [DEPTH-1:0][3:0]                  queue_entry_buffer;
  logic [DEPTH-1:0][3:0]                  queue_entry_count;
  logic [3:0]                             queue_size;

  // append at the wave pointer
  logic [MATERIALS-1:0][3:0]              wave_end;
  logic [MATERIALS-1:0]                   spill;
  logic [MATERIALS-1:0]                   needs_buffer;
  logic [MATERIALS-1:0][TAKEN_BITS-1:0]   rank;
  logic [TAKEN_BITS-1:0]                  taken;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   first_write;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   second_write;
  logic [PUSHES-1:0]                      push_valid;
  logic [PUSHES-1:0][2:0]                 push_offset;
  logic [2:0]                             pushes;

  // Look ahead to the append of the next cycle. The footprint in the match
  // stage is appended one cycle later, so its flags, buffer ranks and queue
  // offsets are registered here and the append itself starts from flops.
  logic [MATERIALS-1:0][2:0]              pointer_next;
  logic [MATERIALS-1:0][3:0]              end_next;
  logic [MATERIALS-1:0]                   full_next;
  logic [MATERIALS-1:0]                   spill_next;
  logic [MATERIALS-1:0]                   needs_next;
  logic [MATERIALS-1:0][TAKEN_BITS-1:0]   rank_next;
  logic [TAKEN_BITS-1:0]                  taken_next;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   first_write_next;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   second_write_next;
  logic [PUSHES-1:0]                      push_valid_next;
  logic [PUSHES-1:0][2:0]                 push_offset_next;
  logic [2:0]                             pushes_next;

  always_comb begin
    taken_next = '0;
    for (int s = 0; s < MATERIALS; s++) begin
      pointer_next[s] = former_last ? 3'd0 : wave_end[s][2:0];
      end_next[s] = 4'(pointer_next[s]) + 4'(match_count[s]);
      full_next[s] = end_next[s] >= 4'(WAVE_QUADS);
      spill_next[s] = end_next[s] > 4'(WAVE_QUADS);
      needs_next[s] = (match_count[s] != 3'd0) & ((pointer_next[s] == 3'd0) | spill_next[s]);
      rank_next[s] = taken_next;
      taken_next = taken_next + TAKEN_BITS'(needs_next[s]);
      for (int j = 0; j < WAVE_QUADS; j++) begin
        first_write_next[s][j] = (4'(j) >= 4'(pointer_next[s])) & (4'(j) < end_next[s]);
        second_write_next[s][j] = 4'(j + WAVE_QUADS) < end_next[s];
      end
      push_valid_next[2*s] = full_next[s];
      push_valid_next[2*s+1] = match_last & (end_next[s][2:0] != 3'd0);
    end
    pushes_next = '0;
    for (int p = 0; p < PUSHES; p++) begin
      push_offset_next[p] = pushes_next;
      pushes_next = pushes_next + 3'(push_valid_next[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wave_fill <= '0;
      wave_end <= '0;
      spill <= '0;
      needs_buffer <= '0;
      rank <= '0;
      taken <= '0;
      first_write <= '0;
      second_write <= '0;
      push_valid <= '0;
      push_offset <= '0;
      pushes <= '0;
    end else begin
      wave_fill <= pointer_next;
      wave_end <= end_next;
      spill <= spill_next;
      needs_buffer <= needs_next;
      rank <= rank_next;
      taken <= taken_next;
      first_write <= first_write_next;
      second_write <= second_write_next;
      push_valid <= push_valid_next;
      push_offset <= push_offset_next;
      pushes <= pushes_next;
    end
  end

  // take pool buffers in slot order
  logic [MATERIALS-1:0]                   is_open;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] new_buffer;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] first_buffer;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] last_buffer;
  logic [MATERIALS-1:0][ROTATION-1:0][ENTRY_BITS-1:0] rotated;
  logic [WAVE_BUFFERS-1:0]                allocated;

  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      is_open[s] = wave_fill[s] != 3'd0;
      new_buffer[s] = '0;
      for (int r = 0; r < MATERIALS; r++) begin
        new_buffer[s] = new_buffer[s] | ({WAVE_BUFFERS{needs_buffer[s] & (rank[s] == TAKEN_BITS'(r))}} & candidate[r]);
      end
      first_buffer[s] = is_open[s] ? open_buffer[s] : new_buffer[s];
      last_buffer[s] = spill[s] ? new_buffer[s] : first_buffer[s];
    end
  end

  // rotate each slot's quads by the wave pointer, modulo four
  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      for (int m = 0; m < ROTATION; m++) begin
        rotated[s][m] = '0;
        for (int k = 0; k < ROTATION; k++) begin
          rotated[s][m] = rotated[s][m]
                        | ({ENTRY_BITS{wave_fill[s][1:0] == 2'((m - k) & (ROTATION - 1))}}
                           & {former_coarse[s], former_info[s][k], former_data[s][k]});
        end
      end
    end
  end

  // write the buffers, each position behind its own clock gate
  logic [WAVE_BUFFERS-1:0][MATERIALS-1:0]  owner;
  logic [WAVE_BUFFERS-1:0][WAVE_QUADS-1:0] write;
  logic [WAVE_BUFFERS-1:0][ROTATION-1:0][ENTRY_BITS-1:0] write_entry;
  logic [WAVE_BUFFERS-1:0][HEADER_BITS-1:0] write_header;

  always_comb begin
    for (int b = 0; b < WAVE_BUFFERS; b++) begin
      write[b] = '0;
      write_entry[b] = '0;
      write_header[b] = {{MATERIAL_BITS{1'b0}}, former_y, former_x};
      for (int s = 0; s < MATERIALS; s++) begin
        owner[b][s] = first_buffer[s][b] | new_buffer[s][b];
        write[b] = write[b]
                 | ({WAVE_QUADS{first_buffer[s][b]}} & first_write[s])
                 | ({WAVE_QUADS{new_buffer[s][b] & spill[s]}} & second_write[s]);
        write_entry[b] = write_entry[b] | ({(ROTATION * ENTRY_BITS){owner[b][s]}} & rotated[s]);
        write_header[b][HEADER_BITS-1 -: MATERIAL_BITS] = write_header[b][HEADER_BITS-1 -: MATERIAL_BITS]
                                                        | ({MATERIAL_BITS{owner[b][s]}} & former_material[s]);
      end
    end
  end

  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    for (genvar j = 0; j < WAVE_QUADS; j++) begin : g_position
      logic                  position_clk;
      logic [ENTRY_BITS-1:0] entry;

      csl_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[b][j]),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always_ff @(posedge position_clk) begin
        entry <= write_entry[b][j % ROTATION];
      end

      assign buffer_quad[b][j] = entry;

      // position 0 is written only when the buffer is taken from the pool
      if (j == 0) begin : g_header
        logic [HEADER_BITS-1:0] header;

        always_ff @(posedge position_clk) begin
          header <= write_header[b];
        end

        assign buffer_header[b] = header;
      end
    end
  end

  always_ff @(posedge clk) begin
    open_buffer <= last_buffer;
  end

  // Next candidates: those not taken, then the lowest free buffers that are
  // not candidates yet. Valid candidates always form a prefix of the list. A
  // buffer released in this cycle is offered from the cycle after next, which
  // the issue rule allows for.
  logic [WAVE_BUFFERS-1:0]                others;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] spare;
  logic [WAVE_BUFFERS-1:0][3:0]           seen;
  logic [TAKEN_BITS-1:0]                  offered;
  logic [MATERIALS:0][MATERIALS-1:0][WAVE_BUFFERS-1:0] merged;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] next_candidate;

  always_comb begin
    others = free;
    allocated = '0;
    offered = '0;
    for (int s = 0; s < MATERIALS; s++) begin
      others = others & ~candidate[s];
      allocated = allocated | new_buffer[s];
      offered = offered + TAKEN_BITS'(candidate[s] != '0);
    end
  end

  always_comb begin
    for (int b = 0; b < WAVE_BUFFERS; b++) begin
      seen[b] = 4'($countones(others & WAVE_BUFFERS'((1 << b) - 1)));
      for (int r = 0; r < MATERIALS; r++) begin
        spare[r][b] = others[b] & (seen[b] == 4'(r));
      end
    end
  end

  // prepare the list for every number of buffers taken in this cycle
  always_comb begin
    for (int t = 0; t <= MATERIALS; t++) begin
      for (int i = 0; i < MATERIALS; i++) begin
        merged[t][i] = '0;
        for (int a = 0; a < MATERIALS; a++) begin
          if (a == t + i) begin
            merged[t][i] = merged[t][i] | ({WAVE_BUFFERS{4'(a) < 4'(offered)}} & candidate[a]);
          end
        end
        for (int r = 0; r < MATERIALS; r++) begin
          merged[t][i] = merged[t][i]
                       | ({WAVE_BUFFERS{4'(offered) + 4'(r) == 4'(t + i)}} & spare[r]);
        end
      end
    end
  end

  always_comb begin
    next_candidate = '0;
    for (int t = 0; t <= MATERIALS; t++) begin
      next_candidate = next_candidate | ({(MATERIALS * WAVE_BUFFERS){taken == TAKEN_BITS'(t)}} & merged[t]);
    end
  end

  logic [3:0] used_after;

  assign used_after = buffers_used + 4'(taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
      buffers_used <= '0;
      for (int r = 0; r < MATERIALS; r++) begin
        candidate[r] <= WAVE_BUFFERS'(1) << r;
      end
    end else begin
      free <= (free & ~allocated) | ({WAVE_BUFFERS{release_valid}} & release_buffer);
      buffers_used <= release_valid ? used_after - 4'd1 : used_after;
      candidate <= next_candidate;
    end
  end

  // closing order: full wave, then end-of-pass wave, slot by slot
  logic [PUSHES-1:0][3:0]   push_buffer;
  logic [PUSHES-1:0][3:0]   push_count;
  logic [PUSHES-1:0][3:0]   push_place;
  logic [DEPTH:0]           arrive;
  logic [DEPTH:0][3:0]      arrive_buffer;
  logic [DEPTH:0][3:0]      arrive_count;

  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      push_buffer[2*s] = encode(open_buffer[s]);
      push_count[2*s] = 4'(WAVE_QUADS);
      push_buffer[2*s+1] = encode(last_buffer[s]);
      push_count[2*s+1] = 4'(wave_end[s][2:0]);
    end
    for (int p = 0; p < PUSHES; p++) begin
      push_place[p] = queue_size + 4'(push_offset[p]);
    end
  end

  // place of each arriving wave counted before a pop
  always_comb begin
    for (int i = 0; i <= DEPTH; i++) begin
      arrive[i] = 1'b0;
      arrive_buffer[i] = '0;
      arrive_count[i] = '0;
      for (int p = 0; p < PUSHES; p++) begin
        arrive[i] = arrive[i] | (push_valid[p] & (push_place[p] == 4'(i)));
        arrive_buffer[i] = arrive_buffer[i] | ({4{push_valid[p] & (push_place[p] == 4'(i))}} & push_buffer[p]);
        arrive_count[i] = arrive_count[i] | ({4{push_valid[p] & (push_place[p] == 4'(i))}} & push_count[p]);
      end
    end
  end

  // The pop arrives late from the dispatch port, so both outcomes are
  // prepared and the pop only selects between them.
  logic [DEPTH-1:0][3:0] stay_buffer;
  logic [DEPTH-1:0][3:0] stay_count;
  logic [DEPTH-1:0][3:0] shift_buffer;
  logic [DEPTH-1:0][3:0] shift_count;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stay_buffer[i] = arrive[i] ? arrive_buffer[i] : queue_entry_buffer[i];
      stay_count[i] = arrive[i] ? arrive_count[i] : queue_entry_count[i];
      if (i + 1 < DEPTH) begin
        shift_buffer[i] = arrive[i+1] ? arrive_buffer[i+1] : queue_entry_buffer[i+1];
        shift_count[i] = arrive[i+1] ? arrive_count[i+1] : queue_entry_count[i+1];
      end else begin
        shift_buffer[i] = arrive_buffer[i+1];
        shift_count[i] = arrive_count[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_entry_buffer <= queue_pop ? shift_buffer : stay_buffer;
    queue_entry_count <= queue_pop ? shift_count : stay_count;
  end

  logic [3:0] size_after;

  assign size_after = queue_size + 4'(pushes);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_size <= '0;
    end else begin
      queue_size <= queue_pop ? size_after - 4'd1 : size_after;
    end
  end

  assign queue_valid = queue_size != 4'd0;
  assign queue_buffer = queue_entry_buffer[0];
  assign queue_count = queue_entry_count[0];

endmodule
