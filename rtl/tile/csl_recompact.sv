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

  // quads from the quad former, rotated to their wave positions
  input  logic                                    former_last,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] former_material,
  input  logic [COORD_BITS-1:0]                   former_x,
  input  logic [COORD_BITS-1:0]                   former_y,
  input  logic [MATERIALS-1:0]                    former_coarse,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      former_data,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] former_info,

  // wave pointer of the footprint appended next, modulo four and one-hot
  output logic [MATERIALS-1:0][COARSE_PIXELS-1:0] append_rotation,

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
  localparam int PUSHES = 2 * MATERIALS;
  localparam int DEPTH = WAVE_BUFFERS;
  localparam int TAKEN_BITS = $clog2(MATERIALS + 1);

  // pool state
  logic [WAVE_BUFFERS-1:0]                free;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] candidate;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] spare;

  // closing-order queue
  logic [DEPTH-1:0][3:0]                  queue_entry_buffer;
  logic [DEPTH-1:0][3:0]                  queue_entry_count;
  logic [3:0]                             queue_size;

  // append at the wave pointer
  logic [MATERIALS-1:0][3:0]              wave_end;
  logic [MATERIALS-1:0]                   spill;
  logic [MATERIALS-1:0]                   needs_buffer;
  logic [TAKEN_BITS-1:0]                  taken;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] new_buffer;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] first_buffer;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] last_buffer;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] owner;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   first_write;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   second_write;
  logic [PUSHES-1:0]                      push_valid;
  logic [PUSHES-1:0][2:0]                 push_offset;
  logic [2:0]                             pushes;

  // Look ahead to the append of the next cycle. The footprint in the match
  // stage is appended one cycle later, so its flags, buffers, write masks
  // and queue offsets are registered here and the append itself starts from
  // flops. New buffers come from the candidate list of the next cycle.
  logic [MATERIALS-1:0][2:0]              pointer_next;
  logic [MATERIALS-1:0][3:0]              end_next;
  logic [MATERIALS-1:0]                   spill_next;
  logic [MATERIALS-1:0]                   needs_next;
  logic [MATERIALS-1:0][TAKEN_BITS-1:0]   rank_next;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   first_write_next;
  logic [MATERIALS-1:0][WAVE_QUADS-1:0]   second_write_next;
  logic [PUSHES-1:0]                      push_valid_next;
  logic [PUSHES-1:0][2:0]                 push_offset_next;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] new_buffer_next;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] first_buffer_next;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] next_candidate;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] rotation_next;

  for (genvar s = 0; s < MATERIALS; s++) begin : g_ahead
    assign pointer_next[s] = former_last ? 3'd0 : wave_end[s][2:0];
    assign end_next[s] = 4'(pointer_next[s]) + 4'(match_count[s]);
    assign spill_next[s] = end_next[s] > 4'(WAVE_QUADS);
    assign needs_next[s] = (match_count[s] != 3'd0) & ((pointer_next[s] == 3'd0) | spill_next[s]);
    assign rank_next[s] = TAKEN_BITS'($countones(needs_next & MATERIALS'((1 << s) - 1)));
    assign push_valid_next[2*s] = end_next[s] >= 4'(WAVE_QUADS);
    assign push_valid_next[2*s+1] = match_last & (end_next[s][2:0] != 3'd0);

    // positions below the wave end and not below the pointer
    logic [2*WAVE_QUADS-1:0] below_end;
    logic [WAVE_QUADS-1:0]   below_pointer;

    assign below_end = (2*WAVE_QUADS)'((1 << end_next[s]) - 1);
    assign below_pointer = WAVE_QUADS'((1 << pointer_next[s]) - 1);
    assign first_write_next[s] = below_end[WAVE_QUADS-1:0] & ~below_pointer;
    assign second_write_next[s] = below_end[2*WAVE_QUADS-1:WAVE_QUADS];

    // The footprint behind this one starts where this one ends, or at zero
    // after the last footprint of a pass. Its rotation is registered here,
    // a cycle before the quad former uses it.
    for (genvar m = 0; m < COARSE_PIXELS; m++) begin : g_rotation
      assign rotation_next[s][m] = match_last ? (m == 0) : (end_next[s][1:0] == 2'(m));
    end

    // take the candidate of this slot's rank, or go on in the open wave
    logic [MATERIALS:0][WAVE_BUFFERS-1:0] choice;

    assign choice[0] = '0;

    for (genvar r = 0; r < MATERIALS; r++) begin : g_rank
      assign choice[r+1] = choice[r] | ({WAVE_BUFFERS{rank_next[s] == TAKEN_BITS'(r)}} & next_candidate[r]);
    end

    assign new_buffer_next[s] = {WAVE_BUFFERS{needs_next[s]}} & choice[MATERIALS];
    assign first_buffer_next[s] = (pointer_next[s] != 3'd0) ? last_buffer[s] : new_buffer_next[s];
  end

  for (genvar p = 0; p < PUSHES; p++) begin : g_push_offset
    assign push_offset_next[p] = 3'($countones(push_valid_next & PUSHES'((1 << p) - 1)));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wave_fill <= '0;
      wave_end <= '0;
      spill <= '0;
      needs_buffer <= '0;
      new_buffer <= '0;
      first_buffer <= '0;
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
      new_buffer <= new_buffer_next;
      first_buffer <= first_buffer_next;
      taken <= TAKEN_BITS'($countones(needs_next));
      first_write <= first_write_next;
      second_write <= second_write_next;
      push_valid <= push_valid_next;
      push_offset <= push_offset_next;
      pushes <= 3'($countones(push_valid_next));
    end
  end

  // register the data selects of the next append
  always_ff @(posedge clk) begin
    for (int s = 0; s < MATERIALS; s++) begin
      owner[s] <= first_buffer_next[s] | new_buffer_next[s];
    end
    append_rotation <= rotation_next;
  end

  // Check the buffer lists only once the tile has been through a reset.
  // Before it they hold no defined value, and a simulation that starts
  // from all ones fails at the first edge. Only the check reads this
  // register, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // buffers of this cycle's append
  for (genvar s = 0; s < MATERIALS; s++) begin : g_take
    assign last_buffer[s] = spill[s] ? new_buffer[s] : first_buffer[s];

    // the issue rule guarantees a candidate for every buffer taken
    always_ff @(posedge clk) begin
      assert (!reset_seen || !reset_n || !needs_buffer[s] || new_buffer[s] != '0);
    end
  end

  // write the buffers, each position behind its own clock gate
  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    logic [MATERIALS:0][WAVE_QUADS-1:0]             write;
    logic [MATERIALS:0][COARSE_PIXELS-1:0][ENTRY_BITS-1:0] entry_in;
    logic [MATERIALS:0][MATERIAL_BITS-1:0]          material_in;

    assign write[0] = '0;
    assign entry_in[0] = '0;
    assign material_in[0] = '0;

    for (genvar s = 0; s < MATERIALS; s++) begin : g_slot
      logic [COARSE_PIXELS-1:0][ENTRY_BITS-1:0] quads;

      for (genvar m = 0; m < COARSE_PIXELS; m++) begin : g_quad
        assign quads[m] = {former_coarse[s], former_info[s][m], former_data[s][m]};
      end

      assign write[s+1] = write[s]
                        | ({WAVE_QUADS{first_buffer[s][b]}} & first_write[s])
                        | ({WAVE_QUADS{new_buffer[s][b] & spill[s]}} & second_write[s]);
      assign entry_in[s+1] = entry_in[s] | ({(COARSE_PIXELS * ENTRY_BITS){owner[s][b]}} & quads);
      assign material_in[s+1] = material_in[s] | ({MATERIAL_BITS{owner[s][b]}} & former_material[s]);
    end

    for (genvar j = 0; j < WAVE_QUADS; j++) begin : g_position
      logic                  position_clk;
      logic [ENTRY_BITS-1:0] entry;

      csl_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[MATERIALS][j]),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
      );

      always_ff @(posedge position_clk) begin
        entry <= entry_in[MATERIALS][j % COARSE_PIXELS];
      end

      assign buffer_quad[b][j] = entry;

      // position 0 is written only when the buffer is taken from the pool
      if (j == 0) begin : g_header
        logic [HEADER_BITS-1:0] header;

        always_ff @(posedge position_clk) begin
          header <= {former_y, former_x, material_in[MATERIALS]};
        end

        assign buffer_header[b] = header;
      end
    end
  end

  // Buffers are taken from a short candidate list, refilled from a spare
  // list, which in turn is refilled by a search of the free buffers that are
  // in neither list. Valid entries always form a prefix of each list. A
  // released buffer reaches the candidates two cycles later at the
  // earliest, which the issue rule allows for.
  logic [WAVE_BUFFERS-1:0]                allocated;
  logic [WAVE_BUFFERS-1:0]                others;
  logic [TAKEN_BITS-1:0]                  offered;
  logic [TAKEN_BITS-1:0]                  spares;
  logic [TAKEN_BITS-1:0]                  remaining;
  logic [TAKEN_BITS-1:0]                  promoted;
  logic [MATERIALS-1:0]                   offered_flag;
  logic [MATERIALS-1:0]                   spare_flag;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] found;
  logic [MATERIALS-1:0][WAVE_BUFFERS-1:0] next_spare;

  always_comb begin
    others = free;
    allocated = '0;
    for (int r = 0; r < MATERIALS; r++) begin
      others = others & ~candidate[r] & ~spare[r];
      allocated = allocated | new_buffer[r];
      offered_flag[r] = candidate[r] != '0;
      spare_flag[r] = spare[r] != '0;
    end
  end

  assign offered = TAKEN_BITS'($countones(offered_flag));
  assign spares = TAKEN_BITS'($countones(spare_flag));
  assign remaining = offered - taken;
  assign promoted = (4'(remaining) + 4'(spares) >= 4'(MATERIALS)) ? TAKEN_BITS'(MATERIALS) - remaining : spares;

  // search the lowest free buffers in neither list
  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_search
    logic [3:0] seen;

    assign seen = 4'($countones(others & WAVE_BUFFERS'((1 << b) - 1)));

    for (genvar r = 0; r < MATERIALS; r++) begin : g_rank
      assign found[r][b] = others[b] & (seen == 4'(r));
    end
  end

  // shift both lists by what was taken
  for (genvar i = 0; i < MATERIALS; i++) begin : g_list
    logic [MATERIALS:0][WAVE_BUFFERS-1:0] candidate_in;
    logic [MATERIALS:0][WAVE_BUFFERS-1:0] spare_in;

    assign candidate_in[0] = '0;
    assign spare_in[0] = '0;

    for (genvar a = 0; a < MATERIALS; a++) begin : g_entry
      assign candidate_in[a+1] = candidate_in[a]
                               | ({WAVE_BUFFERS{4'(taken) + 4'(i) == 4'(a)}} & candidate[a])
                               | ({WAVE_BUFFERS{4'(taken) + 4'(i) == 4'(offered) + 4'(a)}} & spare[a]);
      assign spare_in[a+1] = spare_in[a]
                           | ({WAVE_BUFFERS{4'(promoted) + 4'(i) == 4'(a)}} & spare[a])
                           | ({WAVE_BUFFERS{4'(promoted) + 4'(i) == 4'(spares) + 4'(a)}} & found[a]);
    end

    assign next_candidate[i] = candidate_in[MATERIALS];
    assign next_spare[i] = spare_in[MATERIALS];
  end

  logic [3:0] used_after;

  assign used_after = buffers_used + 4'(taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
      buffers_used <= '0;
      for (int r = 0; r < MATERIALS; r++) begin
        candidate[r] <= WAVE_BUFFERS'(1) << r;
        spare[r] <= WAVE_BUFFERS'(1) << (MATERIALS + r);
      end
    end else begin
      free <= (free & ~allocated) | ({WAVE_BUFFERS{release_valid}} & release_buffer);
      buffers_used <= release_valid ? used_after - 4'd1 : used_after;
      candidate <= next_candidate;
      spare <= next_spare;
    end
  end

  // closing order: full wave, then end-of-pass wave, slot by slot
  logic [PUSHES-1:0][WAVE_BUFFERS-1:0] push_onehot;
  logic [PUSHES-1:0][3:0]              push_buffer;
  logic [PUSHES-1:0][3:0]              push_count;
  logic [PUSHES-1:0][3:0]              push_place;

  for (genvar s = 0; s < MATERIALS; s++) begin : g_close
    assign push_onehot[2*s] = first_buffer[s];
    assign push_count[2*s] = 4'(WAVE_QUADS);
    assign push_onehot[2*s+1] = last_buffer[s];
    assign push_count[2*s+1] = 4'(wave_end[s][2:0]);
  end

  for (genvar p = 0; p < PUSHES; p++) begin : g_push
    logic [WAVE_BUFFERS:0][3:0] code;

    assign code[0] = '0;

    for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_encode
      assign code[b+1] = code[b] | ({4{push_onehot[p][b]}} & 4'(b));
    end

    assign push_buffer[p] = code[WAVE_BUFFERS];
    assign push_place[p] = queue_size + 4'(push_offset[p]);
  end

  // place of each arriving wave counted before a pop
  logic [DEPTH-1:0]    arrive;
  logic [DEPTH:0][3:0] arrive_buffer;
  logic [DEPTH:0][3:0] arrive_count;

  for (genvar i = 0; i <= DEPTH; i++) begin : g_arrive
    logic [PUSHES-1:0]        lands;
    logic [PUSHES:0][3:0]     buffer_in;
    logic [PUSHES:0][3:0]     count_in;

    assign buffer_in[0] = '0;
    assign count_in[0] = '0;

    for (genvar p = 0; p < PUSHES; p++) begin : g_push
      assign lands[p] = push_valid[p] & (push_place[p] == 4'(i));
      assign buffer_in[p+1] = buffer_in[p] | ({4{lands[p]}} & push_buffer[p]);
      assign count_in[p+1] = count_in[p] | ({4{lands[p]}} & push_count[p]);
    end

    if (i < DEPTH) begin : g_flag
      assign arrive[i] = lands != '0;
    end

    assign arrive_buffer[i] = buffer_in[PUSHES];
    assign arrive_count[i] = count_in[PUSHES];
  end

  // The pop depends on disp_ready, so it is registered and the queue moves
  // one cycle later. The dispatch port reads the queue again only after
  // the three remaining beats of the wave that it took.
  logic popped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      popped <= 1'b0;
    end else begin
      popped <= queue_pop;
    end
  end

  logic [DEPTH-1:0][3:0] stay_buffer;
  logic [DEPTH-1:0][3:0] stay_count;
  logic [DEPTH-1:0][3:0] shift_buffer;
  logic [DEPTH-1:0][3:0] shift_count;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign stay_buffer[i] = arrive[i] ? arrive_buffer[i] : queue_entry_buffer[i];
    assign stay_count[i] = arrive[i] ? arrive_count[i] : queue_entry_count[i];

    if (i + 1 < DEPTH) begin : g_inner
      assign shift_buffer[i] = arrive[i+1] ? arrive_buffer[i+1] : queue_entry_buffer[i+1];
      assign shift_count[i] = arrive[i+1] ? arrive_count[i+1] : queue_entry_count[i+1];
    end else begin : g_tail
      assign shift_buffer[i] = arrive_buffer[i+1];
      assign shift_count[i] = arrive_count[i+1];
    end
  end

  always_ff @(posedge clk) begin
    queue_entry_buffer <= popped ? shift_buffer : stay_buffer;
    queue_entry_count <= popped ? shift_count : stay_count;
  end

  logic [3:0] size_after;

  assign size_after = queue_size + 4'(pushes);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_size <= '0;
    end else begin
      queue_size <= popped ? size_after - 4'd1 : size_after;
    end
  end

  assign queue_valid = queue_size != 4'd0;
  assign queue_buffer = queue_entry_buffer[0];
  assign queue_count = queue_entry_count[0];

endmodule
