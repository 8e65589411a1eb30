// Wave storage bounds of the tile
module csl_tile_check
  import csl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [BANK_BITS-1:0]      id_data,
  input  logic                      work_valid,
  input  logic                      work_pair,
  input  logic [1:0]                work_slot,
  input  logic [LIST_USED_BITS-1:0] work_list,
  input  logic [COORD_BITS-1:0]     work_x,
  input  logic [COORD_BITS-1:0]     work_y,
  input  logic                      disp_ready,
  input  logic [L1_BITS-1:0]        l1_in
);

  logic [TILE_CHAINS-1:0]        scan_out;
  logic                          id_read;
  logic                          id_pair;
  logic [BANK_ADDR_BITS-1:0]     id_addr;
  logic                          work_ready;
  logic                          work_done;
  logic                          disp_valid;
  logic [BEAT_BITS-1:0]          disp_data;
  logic [2*QUAD_INFO_BITS-1:0]   disp_quad;
  logic [HEAD_BITS-1:0]          disp_head;
  logic                          disp_last;
  logic [L1_BITS-1:0]            l1_out;

  csl_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .id_read    (id_read),
    .id_pair    (id_pair),
    .id_addr    (id_addr),
    .id_data    (id_data),
    .work_valid (work_valid),
    .work_ready (work_ready),
    .work_pair  (work_pair),
    .work_slot  (work_slot),
    .work_list  (work_list),
    .work_x     (work_x),
    .work_y     (work_y),
    .work_done  (work_done),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .disp_quad  (disp_quad),
    .disp_head  (disp_head),
    .disp_last  (disp_last),
    .l1_in      (l1_in),
    .l1_out     (l1_out)
  );

  // start in reset
  logic [2:0] settle = 3'd0;

  always_ff @(posedge clk) begin
    if (settle != 3'd4) begin
      settle <= settle + 3'd1;
    end
  end

  always_comb begin
    if (settle < 3'd2) begin
      assume (!rst_n);
    end
  end

`ifdef COUNT_CHECK
  // at most four quads, none without a material
  for (genvar s = 0; s < MATERIALS; s++) begin : g_count
    always_comb begin
      assert (u_tile.u_match.count[s] <= 3'd4);
      if (!(u_tile.footprint_valid && u_tile.footprint_active[s])) begin
        assert (u_tile.u_match.count[s] == 3'd0);
      end
    end
  end
`else
  // The proof script cuts the match stage's counts free. They keep the two
  // facts that the issue rule relies on: at most four quads, and none for a
  // slot without a material or a cycle without a footprint.
  for (genvar s = 0; s < MATERIALS; s++) begin : g_count
    always_comb begin
      assume (u_tile.u_match.count[s] <= 3'd4);
      if (!(u_tile.footprint_valid && u_tile.footprint_active[s])) begin
        assume (u_tile.u_match.count[s] == 3'd0);
      end
    end
  end

`endif

  // Facts of the issue order are checked by task facts and taken as given
  // by task pool.
`ifdef FACTS_CHECK
`define TILE_FACT assert
`elsif POOL_CHECK
`define TILE_FACT assume
`endif

`ifdef TILE_FACT
  // No three consecutive appends hold two pass ends, which the queue proof
  // takes as given. Issued footprints carry consecutive numbers, so a
  // window of six stages holds one number 15 at most.
  logic       former_valid;
  logic       before_valid;
  logic [3:0] former_number;
  logic [3:0] before_number;
  logic       former_last_before;

  always_ff @(posedge clk) begin
    if (!u_tile.reset_n) begin
      former_valid <= 1'b0;
      before_valid <= 1'b0;
    end else begin
      former_valid <= u_tile.match_valid;
      before_valid <= former_valid;
    end
    former_number <= u_tile.match_number;
    before_number <= former_number;
    former_last_before <= u_tile.former_last;
  end

  // Once raised, work_ready stays high until a descriptor is taken or the
  // tile is reset. The list proof takes this as given.
  logic ready_waiting;

  always_ff @(posedge clk) begin
    ready_waiting <= u_tile.reset_n && work_ready && !work_valid;
  end

  always_comb begin
    if (settle == 3'd4 && ready_waiting) begin
      `TILE_FACT (work_ready);
    end
  end

  logic [5:0]      stage_valid;
  logic [5:0][3:0] stage_number;

  assign stage_valid = {u_tile.id_read, u_tile.read_valid, u_tile.footprint_valid, u_tile.match_valid,
                        former_valid, before_valid};
  assign stage_number = {u_tile.id_addr[3:0], u_tile.read_number, u_tile.footprint_number, u_tile.match_number,
                         former_number, before_number};

  always_comb begin
    if (settle == 3'd4) begin
      `TILE_FACT ($countones({u_tile.match_valid & u_tile.match_last, u_tile.former_last, former_last_before}) <= 1);

      // last flags against the numbers
      if (u_tile.id_read) begin
        `TILE_FACT (u_tile.u_issue.id_last == (u_tile.id_addr[3:0] == 4'd15));
      end
      if (u_tile.read_valid) begin
        `TILE_FACT (u_tile.read_last == (u_tile.read_number == 4'd15));
      end
      if (u_tile.footprint_valid) begin
        `TILE_FACT (u_tile.footprint_last == (u_tile.footprint_number == 4'd15));
      end
      if (u_tile.match_valid) begin
        `TILE_FACT (u_tile.match_last == (u_tile.match_number == 4'd15));
      end
      if (u_tile.former_last) begin
        `TILE_FACT (former_valid && former_number == 4'd15);
      end
      if (former_last_before) begin
        `TILE_FACT (before_number == 4'd15);
        `TILE_FACT (before_valid || !(u_tile.former_last || u_tile.match_valid));
      end

      // consecutive numbers between neighbouring valid stages
      for (int j = 0; j < 6; j++) begin
        for (int k = j + 1; k < 6; k++) begin
          if (stage_valid[j] && stage_valid[k] && (stage_valid & 6'(((1 << k) - 1) & ~((2 << j) - 1))) == '0) begin
            `TILE_FACT (stage_number[k] == stage_number[j] + 4'd1);
          end
        end
        if (stage_valid[j] && (stage_valid >> (j + 1)) == '0) begin
          `TILE_FACT (u_tile.u_issue.footprint == stage_number[j] + 4'd1);
        end
      end
    end
  end
`endif

`ifdef POOL_CHECK
  // Invariants for the pool assertion of csl_recompact: the buffer states
  // of the queue proof in csl_recompact_check, the places of the queue, and
  // the issue rule's reservations, which follow them. One induction over
  // all of them did not finish in 20 minutes, while each group alone takes
  // about a minute at most. Each group is therefore the lemma of its own
  // task: it holds in every cycle in which all groups held in every cycle
  // before (all_held), with the groups of earlier tasks as given. No task
  // assumes a group of its own or of a later task. Task pool then takes
  // every group as given and proves all_held and the pool assertion.
  localparam int GROUPS = 5;

  logic              settled;
  logic [GROUPS-1:0] group_ok;
  logic              all_held = 1'b1;

  assign settled = settle >= 3'd3 && u_tile.reset_n;

  // record whether every group held so far
  always_ff @(posedge clk) begin
    all_held <= all_held && group_ok == '1;
  end

  // release of the cycle before
  logic [WAVE_BUFFERS-1:0] released_before;

  always_ff @(posedge clk) begin
    if (!u_tile.reset_n) begin
      released_before <= '0;
    end else begin
      released_before <= u_tile.release_valid ? u_tile.release_buffer : '0;
    end
  end

  // buffers listed, open, queued and held
  logic [WAVE_BUFFERS-1:0] listed;
  logic [WAVE_BUFFERS-1:0] open_wave;
  logic [WAVE_BUFFERS-1:0] queued;
  logic [WAVE_BUFFERS-1:0] held;
  logic [3:0]              open_count;
  logic                    held_count;

  assign held_count = u_tile.u_dispatch.select_valid && !u_tile.u_recompact.popped;
  assign held = held_count ? u_tile.u_dispatch.select_buffer : '0;

  always_comb begin
    listed = '0;
    open_wave = '0;
    open_count = '0;
    queued = '0;
    for (int r = 0; r < MATERIALS; r++) begin
      listed = listed | u_tile.u_recompact.candidate[r] | u_tile.u_recompact.spare[r];
    end
    for (int s = 0; s < MATERIALS; s++) begin
      if (u_tile.wave_fill[s] != 3'd0) begin
        open_wave = open_wave | u_tile.u_recompact.first_buffer[s];
        open_count = open_count + 4'd1;
      end
    end
    for (int i = 0; i < WAVE_BUFFERS; i++) begin
      for (int b = 0; b < WAVE_BUFFERS; b++) begin
        if (4'(i) < u_tile.u_recompact.queue_size && u_tile.u_recompact.queue_entry_buffer[i] == 4'(b)) begin
          queued[b] = 1'b1;
        end
      end
    end
  end

  // start-up and reset state
  logic start_ok;

  always_comb begin
    // check the start-up count against the reset
    start_ok = settle <= 3'd4;
    if (settle == 3'd0) begin
      start_ok &= !u_tile.u_recompact.reset_seen;
    end
    if (settle == 3'd1 || settle == 3'd2) begin
      start_ok &= !u_tile.reset_n;
    end

    // Check the reset state in the cycle after the first reset. The facts
    // of the issue order are assumed only from the cycle after it.
    if (settle == 3'd3) begin
      start_ok &= u_tile.u_issue.planned_used == '0 && u_tile.u_issue.planned_lanes == '0;
      start_ok &= u_tile.u_issue.counted_worst == '0 && !u_tile.u_issue.counted_after;
      start_ok &= u_tile.u_issue.entry_valid == '0;
      start_ok &= !u_tile.id_read && !u_tile.read_valid && !u_tile.footprint_valid && !u_tile.match_valid;
      start_ok &= !u_tile.former_last && u_tile.match_count == '0 && u_tile.former_count == '0;
      start_ok &= u_tile.buffers_used == '0 && u_tile.wave_fill == '0 && released_before == '0;
    end
  end

  // candidate and spare lists
  logic [2*MATERIALS-1:0][WAVE_BUFFERS-1:0] list_entry;
  logic                                     lists_ok;

  assign list_entry = {u_tile.u_recompact.spare, u_tile.u_recompact.candidate};

  always_comb begin
    lists_ok = 1'b1;
    if (settled) begin
      for (int i = 0; i < 2 * MATERIALS; i++) begin
        lists_ok &= $countones(list_entry[i]) <= 1;
        for (int j = i + 1; j < 2 * MATERIALS; j++) begin
          lists_ok &= (list_entry[i] & list_entry[j]) == '0;
        end
      end

      // check that valid entries form a prefix
      for (int r = 0; r + 1 < MATERIALS; r++) begin
        if (u_tile.u_recompact.candidate[r] == '0) begin
          lists_ok &= u_tile.u_recompact.candidate[r+1] == '0;
        end
        if (u_tile.u_recompact.spare[r] == '0) begin
          lists_ok &= u_tile.u_recompact.spare[r+1] == '0;
        end
      end

      lists_ok &= (listed & ~u_tile.u_recompact.free) == '0;
      lists_ok &= (released_before & (listed | ~u_tile.u_recompact.free)) == '0;
    end
  end

  // buffers taken and open waves
  logic slots_ok;

  always_comb begin
    slots_ok = 1'b1;
    if (settled) begin
      for (int s = 0; s < MATERIALS; s++) begin
        slots_ok &= $countones(u_tile.u_recompact.new_buffer[s]) <= 1;
        slots_ok &= (u_tile.u_recompact.new_buffer[s] != '0) == u_tile.u_recompact.needs_buffer[s];
        if (u_tile.u_recompact.needs_buffer[s]) begin
          slots_ok &= u_tile.u_recompact.new_buffer[s] ==
                      u_tile.u_recompact.candidate[$countones(u_tile.u_recompact.needs_buffer & MATERIALS'((1 << s) - 1))];
        end
        if (u_tile.wave_fill[s] != 3'd0) begin
          slots_ok &= $countones(u_tile.u_recompact.first_buffer[s]) == 1;
          slots_ok &= (u_tile.u_recompact.first_buffer[s] & u_tile.u_recompact.free) == '0;
        end else begin
          slots_ok &= u_tile.u_recompact.first_buffer[s] == u_tile.u_recompact.new_buffer[s];
        end
        for (int t = s + 1; t < MATERIALS; t++) begin
          slots_ok &= (u_tile.u_recompact.new_buffer[s] & u_tile.u_recompact.new_buffer[t]) == '0;
          if (u_tile.wave_fill[s] != 3'd0 && u_tile.wave_fill[t] != 3'd0) begin
            slots_ok &= (u_tile.u_recompact.first_buffer[s] & u_tile.u_recompact.first_buffer[t]) == '0;
          end
        end
      end
    end
  end

  // look-ahead, push and pipeline registers
  logic pointers_ok;

  always_comb begin
    pointers_ok = 1'b1;
    if (settled) begin
      for (int s = 0; s < MATERIALS; s++) begin
        logic [2:0] end_low;

        // check the look-ahead registers against the wave pointer
        end_low = u_tile.u_recompact.wave_end[s][2:0];
        pointers_ok &= u_tile.u_recompact.wave_end[s] == 4'(u_tile.wave_fill[s]) + 4'(u_tile.former_count[s]);
        if (u_tile.u_recompact.push_valid[2*s]) begin
          pointers_ok &= end_low <= 3'd3;
          pointers_ok &= 4'(u_tile.wave_fill[s]) >= 4'd4 + 4'(end_low);
          pointers_ok &= u_tile.u_recompact.spill[s] == (end_low != 3'd0);
          pointers_ok &= u_tile.u_recompact.needs_buffer[s] == (end_low != 3'd0);
        end else begin
          pointers_ok &= end_low >= u_tile.wave_fill[s];
          pointers_ok &= end_low - u_tile.wave_fill[s] <= 3'd4;
          pointers_ok &= !u_tile.u_recompact.spill[s];
          pointers_ok &= u_tile.u_recompact.needs_buffer[s] ==
                         (end_low != u_tile.wave_fill[s] && u_tile.wave_fill[s] == 3'd0);
        end
        pointers_ok &= u_tile.u_recompact.push_valid[2*s+1] == (u_tile.former_last && end_low != 3'd0);

        // check the counts along the pipeline
        pointers_ok &= u_tile.match_count[s] <= 3'd4 && u_tile.former_count[s] <= 3'd4;
        if (!u_tile.match_valid) begin
          pointers_ok &= u_tile.match_count[s] == 3'd0;
        end
      end

      // check the push registers
      pointers_ok &= u_tile.u_recompact.pushes == 3'($countones(u_tile.u_recompact.push_valid));
      pointers_ok &= u_tile.u_recompact.taken == 2'($countones(u_tile.u_recompact.needs_buffer));
      for (int p = 0; p < 2 * MATERIALS; p++) begin
        pointers_ok &= u_tile.u_recompact.push_offset[p] ==
                       3'($countones(u_tile.u_recompact.push_valid & (2 * MATERIALS)'((1 << p) - 1)));
      end

      // check the pass ends along the pipeline
      pointers_ok &= u_tile.u_issue.after_former == u_tile.former_last;
      pointers_ok &= u_tile.u_issue.after_match == (u_tile.former_last | (u_tile.match_valid & u_tile.match_last));
      pointers_ok &= u_tile.u_issue.after_footprint ==
                     (u_tile.u_issue.after_match | (u_tile.footprint_valid & u_tile.footprint_last));
      pointers_ok &= u_tile.u_issue.after_read ==
                     (u_tile.u_issue.after_footprint | (u_tile.read_valid & u_tile.read_last));
    end
  end

  // queue and the wave held by the dispatch
  logic queue_ok;

  always_comb begin
    queue_ok = 1'b1;
    if (settled) begin
      queue_ok &= (queued & u_tile.u_recompact.free) == '0;
      queue_ok &= (queued & open_wave) == '0;
      if (u_tile.u_dispatch.select_valid) begin
        queue_ok &= $countones(u_tile.u_dispatch.select_buffer) == 1;
        queue_ok &= (u_tile.u_dispatch.select_buffer & u_tile.u_recompact.free) == '0;
      end
      if (u_tile.u_recompact.popped) begin
        queue_ok &= u_tile.u_dispatch.select_valid && u_tile.u_dispatch.select_beat == 2'd0;
        queue_ok &= u_tile.u_recompact.queue_size != 4'd0;
        queue_ok &= u_tile.u_dispatch.select_buffer == WAVE_BUFFERS'(1) << u_tile.u_recompact.queue_entry_buffer[0];
      end
      queue_ok &= (held & (queued | open_wave)) == '0;
    end
  end

  // buffers counted in use
  logic counts_ok;

  always_comb begin
    counts_ok = 1'b1;
    if (settled) begin
      counts_ok &= u_tile.buffers_used == u_tile.u_recompact.queue_size + 4'(held_count) + open_count;
      counts_ok &= u_tile.buffers_used + 4'($countones(u_tile.u_recompact.free)) == 4'(WAVE_BUFFERS);
    end
  end

  // Places of the queue. Each entry names a buffer, and no buffer is in
  // two places. The check goes by buffer, which the solver finds much
  // easier than the same fact for each pair of places.
  logic places_ok;

  always_comb begin
    places_ok = 1'b1;
    if (settled) begin
      for (int i = 0; i < WAVE_BUFFERS; i++) begin
        if (4'(i) < u_tile.u_recompact.queue_size) begin
          places_ok &= u_tile.u_recompact.queue_entry_buffer[i] < 4'(WAVE_BUFFERS);
        end
      end
      for (int b = 0; b < WAVE_BUFFERS; b++) begin
        logic [WAVE_BUFFERS-1:0] place;

        for (int i = 0; i < WAVE_BUFFERS; i++) begin
          place[i] = 4'(i) < u_tile.u_recompact.queue_size && u_tile.u_recompact.queue_entry_buffer[i] == 4'(b);
        end
        places_ok &= (place & (place - 1'b1)) == '0;
      end
    end
  end

  // Reservations of the issue rule per slot, in buffers beyond the open
  // wave. need covers the footprints issued and not yet appended,
  // with_candidate adds the candidate of this cycle, and corrected is the
  // issue decision's sum from the cycle before with the exact count of the
  // footprint in the match stage.
  logic [MATERIALS-1:0][2:0] need;
  logic [MATERIALS-1:0][2:0] with_candidate;
  logic [MATERIALS-1:0][2:0] corrected;
  logic [MATERIALS-1:0][2:0] need_before;
  logic [MATERIALS-1:0]      taken_before;

  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      logic [5:0] same_lanes;
      logic [5:0] next_lanes;
      logic [5:0] same_candidate;
      logic [5:0] next_candidate;
      logic       candidate_next;
      logic [5:0] planned_same;
      logic [5:0] planned_next;
      logic [5:0] excess;

      same_lanes = ((u_tile.wave_fill[s] == 3'd0) ? 6'd7 : 6'(u_tile.wave_fill[s] - 3'd1))
                 + 6'(u_tile.former_count[s])
                 + (u_tile.u_issue.after_former ? 6'd0 : 6'(u_tile.match_count[s]))
                 + {1'b0, 3'($countones({u_tile.footprint_valid & u_tile.footprint_active[s] & ~u_tile.u_issue.after_match,
                                         u_tile.read_valid & u_tile.read_active[s] & ~u_tile.u_issue.after_footprint,
                                         u_tile.id_read & u_tile.u_issue.id_active[s] & ~u_tile.u_issue.after_read})),
                    2'b00};
      next_lanes = 6'd7
                 + (u_tile.u_issue.after_former ? 6'(u_tile.match_count[s]) : 6'd0)
                 + {1'b0, 3'($countones({u_tile.footprint_valid & u_tile.footprint_active[s] & u_tile.u_issue.after_match,
                                         u_tile.read_valid & u_tile.read_active[s] & u_tile.u_issue.after_footprint,
                                         u_tile.id_read & u_tile.u_issue.id_active[s] & u_tile.u_issue.after_read})),
                    2'b00};
      candidate_next = u_tile.u_issue.after_id;
      same_candidate = same_lanes + ((u_tile.u_issue.pass_active[s] && !candidate_next) ? 6'd4 : 6'd0);
      next_candidate = next_lanes + ((u_tile.u_issue.pass_active[s] && candidate_next) ? 6'd4 : 6'd0);
      need[s] = 3'(same_lanes[5:3]) + 3'(next_lanes[5:3]);
      with_candidate[s] = 3'(same_candidate[5:3]) + 3'(next_candidate[5:3]);

      excess = u_tile.u_issue.counted_worst[s] ? 6'd4 - 6'(u_tile.match_count[s]) : 6'd0;
      planned_same = u_tile.u_issue.planned_lanes[u_tile.id_read][s][0]
                   - (u_tile.u_issue.counted_after ? 6'd0 : excess);
      planned_next = u_tile.u_issue.planned_lanes[u_tile.id_read][s][1]
                   - (u_tile.u_issue.counted_after ? excess : 6'd0);
      corrected[s] = 3'(planned_same[5:3]) + 3'(planned_next[5:3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!u_tile.reset_n) begin
      need_before <= '0;
      taken_before <= '0;
    end else begin
      need_before <= u_tile.u_issue.issue ? with_candidate : need;
      taken_before <= u_tile.u_recompact.needs_buffer;
    end
  end

  // sums over the slots
  logic [5:0] need_before_sum;
  logic [5:0] taken_sum;

  always_comb begin
    need_before_sum = '0;
    for (int s = 0; s < MATERIALS; s++) begin
      need_before_sum = need_before_sum + 6'(need_before[s]);
    end
    taken_sum = 6'($countones(taken_before));
  end

  logic reservations_ok;

  always_comb begin
    reservations_ok = 1'b1;
    if (settled) begin
      for (int s = 0; s < MATERIALS; s++) begin
        // check that the decision's sum is this cycle's reservation
        reservations_ok &= corrected[s] == 3'(taken_before[s]) + with_candidate[s];

        // check that an append and an exact count only lower it
        reservations_ok &= need[s] + 3'(taken_before[s]) <= need_before[s];

        // check that it covers the footprints being appended and counted
        reservations_ok &= need[s] >= 3'(u_tile.u_recompact.needs_buffer[s]) + 3'(u_tile.u_recompact.needs_next[s]);
      end
      reservations_ok &= u_tile.u_issue.planned_used + 4'(taken_sum) == u_tile.buffers_used;

      // The buffers in use after the last decision and the reservation that
      // it allowed fit the pool. The buffer released in the cycle before is
      // not yet on the lists, and no decision before it counted it as free.
      reservations_ok &= 6'(u_tile.buffers_used) + need_before_sum + 6'($countones(released_before)) <=
                         6'(WAVE_BUFFERS) + taken_sum;

      // The spare list is full, or every free buffer in neither list was
      // released in the cycle before.
      reservations_ok &= u_tile.u_recompact.spares == 2'(MATERIALS) ||
                         (u_tile.u_recompact.others & ~released_before) == '0;
    end
  end

  // the pool assertion of csl_recompact
  logic candidates_ok;

  always_comb begin
    candidates_ok = 1'b1;
    for (int s = 0; s < MATERIALS; s++) begin
      candidates_ok &= !u_tile.u_recompact.reset_seen || !u_tile.reset_n || !u_tile.u_recompact.needs_buffer[s] ||
                       u_tile.u_recompact.new_buffer[s] != '0;
    end
  end

  // groups in the order of tasks pool_buffers to pool_reservations
  assign group_ok = {reservations_ok && candidates_ok, places_ok, counts_ok, queue_ok,
                     slots_ok && pointers_ok && lists_ok && start_ok};

`ifdef POOL_LEMMA
  // prove one group, given those of the earlier tasks
  always_comb begin
    if (all_held) begin
      for (int g = 0; g < `POOL_LEMMA; g++) begin
        assume (group_ok[g]);
      end
      assert (group_ok[`POOL_LEMMA]);
    end
  end
`else
  // take every group as given, as proved by its task
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      if (all_held) begin
        assume (group_ok[g]);
      end
    end
    assert (all_held);
  end
`endif
`elsif COUNT_CHECK
`elsif FACTS_CHECK
`else
  // The closing-order queue never holds twelve waves, and the dispatch
  // never stages a buffer in a cycle in which one of its quads is written.
  // The buffer pool itself is checked by the assertion in csl_recompact.
  always_comb begin
    if (settle == 3'd4) begin
      assert (u_tile.u_recompact.queue_size <= 4'd11);
    end
  end

  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    always_comb begin
      if (settle == 3'd4) begin
        assert (!(u_tile.u_dispatch.step && u_tile.u_dispatch.select_buffer[b] &&
                  u_tile.u_recompact.g_buffer[b].write[MATERIALS] != '0));
      end
    end
  end

`endif

endmodule
