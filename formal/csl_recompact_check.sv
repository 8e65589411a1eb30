// Closing-order queue and buffer states
module csl_recompact_check
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    match_valid,
  input  logic                                    match_last,
  input  logic [MATERIALS-1:0][2:0]               match_count,
  input  logic [BANK_BITS-1:0]                    match_data,
  input  logic [3:0]                              match_number,
  input  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] match_material,
  input  logic [COORD_BITS-1:0]                   match_x,
  input  logic [COORD_BITS-1:0]                   match_y,
  input  logic [MATERIALS-1:0][PIXELS-1:0]        match_pixels,
  input  logic [MATERIALS-1:0][COARSE_PIXELS-1:0] match_covered,
  input  logic [MATERIALS-1:0]                    match_coarse,
  input  logic                                    disp_ready
);

  localparam int DEPTH_LAST = WAVE_BUFFERS - 1;

  // quad former and wave storage as wired in the tile
  logic                                    former_last;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] former_material;
  logic [COORD_BITS-1:0]                   former_x;
  logic [COORD_BITS-1:0]                   former_y;
  logic [MATERIALS-1:0][2:0]               former_count;
  logic [MATERIALS-1:0]                    former_coarse;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_BITS-1:0]      former_data;
  logic [MATERIALS-1:0][COARSE_PIXELS-1:0][QUAD_INFO_BITS-1:0] former_info;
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
  logic                                    disp_valid;
  logic [BEAT_BITS-1:0]                    disp_data;
  logic [2*QUAD_INFO_BITS-1:0]             disp_quad;
  logic [HEAD_BITS-1:0]                    disp_head;
  logic                                    disp_last;

  csl_quad_former u_quad_former (
    .clk             (clk),
    .reset_n         (reset_n),
    .match_data      (match_data),
    .match_valid     (match_valid),
    .match_last      (match_last),
    .match_number    (match_number),
    .match_material  (match_material),
    .match_x         (match_x),
    .match_y         (match_y),
    .match_pixels    (match_pixels),
    .match_covered   (match_covered),
    .match_coarse    (match_coarse),
    .match_count     (match_count),
    .append_rotation (append_rotation),
    .former_last     (former_last),
    .former_material (former_material),
    .former_x        (former_x),
    .former_y        (former_y),
    .former_count    (former_count),
    .former_coarse   (former_coarse),
    .former_data     (former_data),
    .former_info     (former_info)
  );

  csl_recompact u_recompact (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .match_last      (match_valid & match_last),
    .match_count     (match_count),
    .former_last     (former_last),
    .former_material (former_material),
    .former_x        (former_x),
    .former_y        (former_y),
    .former_coarse   (former_coarse),
    .former_data     (former_data),
    .former_info     (former_info),
    .append_rotation (append_rotation),
    .buffers_used    (buffers_used),
    .wave_fill       (wave_fill),
    .queue_valid     (queue_valid),
    .queue_buffer    (queue_buffer),
    .queue_count     (queue_count),
    .queue_pop       (queue_pop),
    .buffer_quad     (buffer_quad),
    .buffer_header   (buffer_header),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer)
  );

  csl_dispatch u_dispatch (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .queue_valid   (queue_valid),
    .queue_buffer  (queue_buffer),
    .queue_count   (queue_count),
    .queue_pop     (queue_pop),
    .buffer_quad   (buffer_quad),
    .buffer_header (buffer_header),
    .release_valid (release_valid),
    .release_buffer(release_buffer),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .disp_quad     (disp_quad),
    .disp_head     (disp_head),
    .disp_last     (disp_last)
  );

  // start in reset
  logic [1:0] settle = 2'd0;

  always_ff @(posedge clk) begin
    if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  always_comb begin
    if (settle < 2'd2) begin
      assume (!reset_n);
    end
  end

  // checks and the neighbouring facts apply after the first reset
  logic settled;

  assign settled = settle[1] && reset_n;

  // Facts of the tile, each checked as an assertion by the tile harness
  // (tasks count, facts and prove): the match stage counts at most four
  // quads, no three consecutive appends hold two pass ends, and the pool
  // has a candidate for every buffer taken.
  logic former_last_before;

  always_ff @(posedge clk) begin
    former_last_before <= former_last;
  end

  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      assume (match_count[s] <= 3'd4);
    end
    assume ($countones({match_valid & match_last, former_last, former_last_before}) <= 1);
  end

  for (genvar s = 0; s < MATERIALS; s++) begin : g_pool
    always_comb begin
      if (settled && u_recompact.needs_buffer[s]) begin
        assume (u_recompact.new_buffer[s] != '0);
      end
    end
  end

  // Buffer states for the induction. Every buffer in use is the open
  // wave of one slot, a wave in the queue or the wave held by the
  // dispatch, and buffers_used counts exactly those.
  logic [WAVE_BUFFERS-1:0] listed;
  logic [WAVE_BUFFERS-1:0] offered_set;
  logic [WAVE_BUFFERS-1:0] open_wave;
  logic [WAVE_BUFFERS-1:0] queued;
  logic [WAVE_BUFFERS-1:0] held;
  logic [3:0]              open_count;
  logic                    held_count;

  assign held_count = u_dispatch.select_valid && !u_recompact.popped;
  assign held = held_count ? u_dispatch.select_buffer : '0;

  always_comb begin
    listed = '0;
    offered_set = '0;
    open_wave = '0;
    open_count = '0;
    queued = '0;
    for (int r = 0; r < MATERIALS; r++) begin
      offered_set = offered_set | u_recompact.candidate[r];
      listed = listed | u_recompact.candidate[r] | u_recompact.spare[r];
    end
    for (int s = 0; s < MATERIALS; s++) begin
      if (wave_fill[s] != 3'd0) begin
        open_wave = open_wave | u_recompact.first_buffer[s];
        open_count = open_count + 4'd1;
      end
    end
    for (int i = 0; i < WAVE_BUFFERS; i++) begin
      for (int b = 0; b < WAVE_BUFFERS; b++) begin
        if (4'(i) < u_recompact.queue_size && u_recompact.queue_entry_buffer[i] == 4'(b)) begin
          queued[b] = 1'b1;
        end
      end
    end
  end

  // candidate and spare lists
  logic [2*MATERIALS-1:0][WAVE_BUFFERS-1:0] list_entry;

  for (genvar r = 0; r < MATERIALS; r++) begin : g_list
    assign list_entry[r] = u_recompact.candidate[r];
    assign list_entry[MATERIALS+r] = u_recompact.spare[r];

    always_comb begin
      if (settled) begin
        assert ($countones(u_recompact.candidate[r]) <= 1);
        assert ($countones(u_recompact.spare[r]) <= 1);
      end
    end

    // valid entries form a prefix
    if (r + 1 < MATERIALS) begin : g_prefix
      always_comb begin
        if (settled && u_recompact.candidate[r] == '0) begin
          assert (u_recompact.candidate[r+1] == '0);
        end
        if (settled && u_recompact.spare[r] == '0) begin
          assert (u_recompact.spare[r+1] == '0);
        end
      end
    end
  end

  always_comb begin
    if (settled) begin
      for (int i = 0; i < 2 * MATERIALS; i++) begin
        for (int j = i + 1; j < 2 * MATERIALS; j++) begin
          assert ((list_entry[i] & list_entry[j]) == '0);
        end
      end
      assert ((listed & ~u_recompact.free) == '0);
    end
  end

  // buffers taken and open waves
  for (genvar s = 0; s < MATERIALS; s++) begin : g_slot
    always_comb begin
      if (settled) begin
        assert ($countones(u_recompact.new_buffer[s]) <= 1);
        assert ((u_recompact.new_buffer[s] != '0) == u_recompact.needs_buffer[s]);
        if (u_recompact.needs_buffer[s]) begin
          assert (u_recompact.new_buffer[s] ==
                  u_recompact.candidate[$countones(u_recompact.needs_buffer & MATERIALS'((1 << s) - 1))]);
        end
        if (wave_fill[s] != 3'd0) begin
          assert ($countones(u_recompact.first_buffer[s]) == 1);
          assert ((u_recompact.first_buffer[s] & u_recompact.free) == '0);
        end else begin
          assert (u_recompact.first_buffer[s] == u_recompact.new_buffer[s]);
        end
        for (int t = s + 1; t < MATERIALS; t++) begin
          assert ((u_recompact.new_buffer[s] & u_recompact.new_buffer[t]) == '0);
          if (wave_fill[s] != 3'd0 && wave_fill[t] != 3'd0) begin
            assert ((u_recompact.first_buffer[s] & u_recompact.first_buffer[t]) == '0);
          end
        end
      end
    end
  end

  // waves in the queue and the wave held by the dispatch
  always_comb begin
    if (settled) begin
      for (int i = 0; i < WAVE_BUFFERS; i++) begin
        if (4'(i) < u_recompact.queue_size) begin
          assert (u_recompact.queue_entry_buffer[i] < 4'(WAVE_BUFFERS));
          for (int j = i + 1; j < WAVE_BUFFERS; j++) begin
            if (4'(j) < u_recompact.queue_size) begin
              assert (u_recompact.queue_entry_buffer[i] != u_recompact.queue_entry_buffer[j]);
            end
          end
        end
      end
      assert ((queued & u_recompact.free) == '0);
      assert ((queued & open_wave) == '0);
      if (u_dispatch.select_valid) begin
        assert ($countones(u_dispatch.select_buffer) == 1);
        assert ((u_dispatch.select_buffer & u_recompact.free) == '0);
      end
      if (u_recompact.popped) begin
        assert (u_dispatch.select_valid);
        assert (u_dispatch.select_beat == 2'd0);
        assert (u_recompact.queue_size != 4'd0);
        assert (u_dispatch.select_buffer == WAVE_BUFFERS'(1) << u_recompact.queue_entry_buffer[0]);
      end
      assert ((held & (queued | open_wave)) == '0);
      assert (u_recompact.buffers_used == u_recompact.queue_size + 4'(held_count) + open_count);
      assert (u_recompact.buffers_used + 4'($countones(u_recompact.free)) == 4'(WAVE_BUFFERS));
    end
  end

  // Look-ahead registers against the wave pointers. A full wave ends at
  // most three quads into the next buffer, because a footprint adds at
  // most four quads to a pointer below eight.
  for (genvar s = 0; s < MATERIALS; s++) begin : g_pointer
    logic [2:0] end_low;
    logic       full;
    logic       closing;

    assign end_low = u_recompact.wave_end[s][2:0];
    assign full = u_recompact.push_valid[2*s];
    assign closing = u_recompact.push_valid[2*s+1];

    always_comb begin
      if (settled) begin
        if (full) begin
          assert (end_low <= 3'd3);
          assert (4'(wave_fill[s]) >= 4'd4 + 4'(end_low));
          assert (u_recompact.spill[s] == (end_low != 3'd0));
          assert (u_recompact.needs_buffer[s] == (end_low != 3'd0));
        end else begin
          assert (end_low >= wave_fill[s]);
          assert (end_low - wave_fill[s] <= 3'd4);
          assert (!u_recompact.spill[s]);
          assert (u_recompact.needs_buffer[s] == (end_low != wave_fill[s] && wave_fill[s] == 3'd0));
        end
        assert (closing == (former_last && end_low != 3'd0));
      end
    end
  end

  always_comb begin
    if (settled) begin
      assert (u_recompact.pushes == 3'($countones(u_recompact.push_valid)));
      assert (u_recompact.taken == 2'($countones(u_recompact.needs_buffer)));
      for (int p = 0; p < 2 * MATERIALS; p++) begin
        assert (u_recompact.push_offset[p] == 3'($countones(u_recompact.push_valid & (2 * MATERIALS)'((1 << p) - 1))));
      end
    end
  end

  // Recent history of the queue. With the dispatch idle the queue holds
  // only the waves closed in the cycle before, and a slot closes at most
  // three waves in three appends.
  logic [WAVE_BUFFERS-1:0] released_before;
  logic [3:0]              pushes_before;
  logic [3:0]              pushes_earlier;
  logic [MATERIALS-1:0]    full_before;
  logic [MATERIALS-1:0]    last_before;
  logic [MATERIALS-1:0]    full_earlier;
  logic [MATERIALS-1:0]    last_earlier;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released_before <= '0;
      pushes_before <= '0;
      pushes_earlier <= '0;
      full_before <= '0;
      last_before <= '0;
      full_earlier <= '0;
      last_earlier <= '0;
    end else begin
      released_before <= release_valid ? release_buffer : '0;
      pushes_before <= 4'(u_recompact.pushes);
      pushes_earlier <= pushes_before;
      for (int s = 0; s < MATERIALS; s++) begin
        full_before[s] <= u_recompact.push_valid[2*s];
        last_before[s] <= u_recompact.push_valid[2*s+1];
      end
      full_earlier <= full_before;
      last_earlier <= last_before;
    end
  end

  always_comb begin
    if (settled) begin
      assert ((released_before & (listed | ~u_recompact.free)) == '0);
      assert (pushes_before == 4'($countones({full_before, last_before})));
      assert (pushes_earlier == 4'($countones({full_earlier, last_earlier})));
      if (!u_dispatch.select_valid) begin
        assert (u_recompact.queue_size == pushes_before);
      end
      if (u_recompact.popped && released_before == '0) begin
        assert (u_recompact.queue_size == pushes_before + pushes_earlier);
      end
      for (int s = 0; s < MATERIALS; s++) begin
        if (full_before[s]) begin
          assert (wave_fill[s] <= 3'd3);
        end
        if (last_before[s]) begin
          assert (wave_fill[s] == 3'd0 && !former_last && former_last_before);
        end
        if (full_earlier[s]) begin
          assert (!full_before[s]);
        end
        if (last_earlier[s]) begin
          assert (!full_before[s] && !last_before[s] && wave_fill[s] <= 3'd4 && !former_last);
        end
      end
    end
  end

  // The queue never holds twelve waves, and no wave arrives at place 11.
  // A wave at place 11 needs twelve closed waves at once, one of them
  // already taken by the dispatch.
  always_comb begin
    if (settled) begin
      assert (u_recompact.queue_size <= 4'd11);
      assert (!u_recompact.arrive[DEPTH_LAST]);
    end
  end

  // the dispatch never stages a buffer in a cycle in which it is written
  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    always_comb begin
      if (settled) begin
        assert (!(u_dispatch.step && u_dispatch.select_buffer[b] &&
                  u_recompact.g_buffer[b].write[MATERIALS] != '0));
      end
    end
  end

endmodule
