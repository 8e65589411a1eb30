// List macro use in one tile column
module csl_list_check
  import csl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fill_enable,
  input  logic                 l2_valid,
  input  logic [511:0]         l2_data,
  input  logic                 l2_first,
  input  logic                 l2_last,
  input  logic [LIST_BITS-1:0] l2_list,
  input  logic [7:0]           l2_x,
  input  logic [7:0]           l2_y,
  input  logic [3:0]           work_ready,
  input  logic [3:0]           work_done,
  input  logic [3:0]           disp_valid
);

  logic                 l2_ready;
  logic [3:0]           open_allowed;
  logic [3:0]           chosen_pair;
  logic [3:0][1:0]      chosen_slot;
  logic                 open_window;
  logic [1:0]           target_tile;
  logic                 burst_busy;
  logic [1:0]           burst_tile;
  logic                 burst_pair;
  logic [1:0]           burst_slot;
  logic                 write_first;
  logic                 write_last;
  logic [LIST_BITS-1:0] list;
  logic [7:0]           x;
  logic [7:0]           y;
  logic [7:0]           bank_write;
  logic [5:0]           bank_address;
  logic [511:0]         bank_data;
  logic                 stall;
  logic                 error;
  logic [3:0]           work_valid;
  logic [3:0]           work_pair;
  logic [3:0][1:0]      work_slot;
  logic [3:0][LIST_USED_BITS-1:0] work_list;
  logic [3:0][7:0]      work_x;
  logic [3:0][7:0]      work_y;
  logic [3:0]           done_events;
  logic [3:0]           tile_busy;
  logic [3:0]           tile_busy_next;

  csl_fill u_fill (
    .clk          (clk),
    .rst_n        (rst_n),
    .fill_enable  (fill_enable),
    .l2_valid     (l2_valid),
    .l2_ready     (l2_ready),
    .l2_data      (l2_data),
    .l2_first     (l2_first),
    .l2_last      (l2_last),
    .l2_list      (l2_list),
    .l2_x         (l2_x),
    .l2_y         (l2_y),
    .open_allowed (open_allowed),
    .chosen_pair  (chosen_pair),
    .chosen_slot  (chosen_slot),
    .open_window  (open_window),
    .target_tile  (target_tile),
    .burst_busy   (burst_busy),
    .burst_tile   (burst_tile),
    .burst_pair   (burst_pair),
    .burst_slot   (burst_slot),
    .write_first  (write_first),
    .write_last   (write_last),
    .list         (list),
    .x            (x),
    .y            (y),
    .bank_write   (bank_write),
    .bank_address (bank_address),
    .bank_data    (bank_data),
    .stall        (stall),
    .error        (error)
  );

  csl_sched_column u_column (
    .clk            (clk),
    .rst_n          (rst_n),
    .open_window    (open_window),
    .target_tile    (target_tile),
    .burst_busy     (burst_busy),
    .burst_tile     (burst_tile),
    .burst_pair     (burst_pair),
    .burst_slot     (burst_slot),
    .write_first    (write_first),
    .write_last     (write_last),
    .list           (list),
    .x              (x),
    .y              (y),
    .open_allowed   (open_allowed),
    .chosen_pair    (chosen_pair),
    .chosen_slot    (chosen_slot),
    .work_valid     (work_valid),
    .work_ready     (work_ready),
    .work_pair      (work_pair),
    .work_slot      (work_slot),
    .work_list      (work_list),
    .work_x         (work_x),
    .work_y         (work_y),
    .work_done      (work_done),
    .disp_valid     (disp_valid),
    .done_events    (done_events),
    .tile_busy      (tile_busy),
    .tile_busy_next (tile_busy_next)
  );

  // start in reset
  logic [1:0] settle = 2'd0;

  always_ff @(posedge clk) begin
    if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  always_comb begin
    if (settle != 2'd3) begin
      assume (!rst_n);
    end
  end

  // Tiles answer each descriptor taken with one work_done, and lose them
  // all in their own reset, which follows rst_n by one cycle.
  logic             tile_reset_n;
  logic [3:0][3:0]  outstanding;

  always_ff @(posedge clk) begin
    tile_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      if (!tile_reset_n) begin
        outstanding[tile] <= 4'd0;
      end else begin
        outstanding[tile] <= outstanding[tile] + 4'(work_valid[tile] & work_ready[tile]) - 4'(work_done[tile]);
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      if (outstanding[tile] == 4'd0) begin
        assume (!work_done[tile]);
      end
    end
  end

  // A tile holds work_ready until it takes a descriptor or enters reset,
  // as the tile harness proves. The slot state's registered copies of
  // work_ready and of the transfer give the cycle before.
  for (genvar tile = 0; tile < 4; tile++) begin : g_ready
    always_comb begin
      if (settle == 2'd3 && u_column.g_tile[tile].u_state.ready_seen && !u_column.g_tile[tile].u_state.taken) begin
        assume (work_ready[tile]);
      end
    end
  end

`ifndef REREAD_CHECK
  // Each tile takes the list in the cycle after the macro was accessed
  logic list_enabled;

  always_ff @(posedge clk) begin
    list_enabled <= u_column.list_enable;
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_take
    always_comb begin
      if (settle == 2'd3 && u_column.g_tile[tile].u_state.in_flight[1]) begin
        assert (list_enabled);
      end
    end
  end
`else
  // Slot states for the induction. Each slot index of a tile is free, being
  // filled, or in the fill order between done_pointer and fill_pointer. The
  // entries from release_pointer on wait for their read, and the macro
  // holds a word written since their last read. One induction over all of
  // them did not finish in 20 minutes, so they are split into groups, each
  // the lemma of its own task: a group holds in every cycle in which all
  // groups held in every cycle before (all_held), with the groups of
  // earlier tasks as given. No task assumes a group of its own or of a
  // later task. Task reread then takes every group as given and proves
  // all_held and the assertion of the macro model.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0] group_ok;
  logic              all_held = 1'b1;

  // record whether every group held so far
  always_ff @(posedge clk) begin
    all_held <= all_held && group_ok == '1;
  end

  // macro and fill state
  logic [31:0] written;
  logic        accepted;
  logic [3:0]  position;
  logic [2:0]  burst_index;
  logic        pin_write;

  assign written = u_column.u_list.u_macro.written;
  assign accepted = u_fill.accepted;
  assign position = u_fill.position;
  assign burst_index = {burst_pair, burst_slot};
  assign pin_write = u_column.list_enable && u_column.list_write;

  // start-up count against the resets
  logic start_ok;

  always_comb begin
    start_ok = u_column.u_list.u_macro.settle == settle;
    if (settle != 2'd0) begin
      start_ok &= u_fill.reset_n == tile_reset_n && u_column.reset_n == tile_reset_n;
    end
    if (settle == 2'd1 || settle == 2'd2) begin
      start_ok &= !tile_reset_n;
    end
    if (settle == 2'd3) begin
      start_ok &= $countones(u_column.turn) == 1;
    end
  end

  // The fill decides a cycle ahead whether it takes the first beat of a
  // burst, from the slot state of the tile. Its ready registers are set
  // for a first beat only while the tile has a free slot in an available
  // pair, and a release is never granted to a tile that the fill may open,
  // so the registered choice of slot is still free when the beat is taken.
  logic [1:0] next_tile;
  logic       fill_ok;

  assign next_tile = u_fill.tile + 2'd1;

  always_comb begin
    fill_ok = 1'b1;
    if (settle == 2'd3 && pin_write) begin
      fill_ok &= position == 4'd1 && u_column.list_address == {burst_tile, burst_index};
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_idle && u_fill.at_first) begin
      fill_ok &= u_column.candidate[u_fill.tile];
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_valid && u_fill.ready && u_fill.at_last) begin
      fill_ok &= u_column.candidate[next_tile];
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_valid && !u_fill.ready && u_fill.at_first) begin
      fill_ok &= u_column.candidate[u_fill.tile];
    end
  end

  logic [3:0] counts_ok;
  logic [3:0] order_ok;
  logic [3:0] written_ok;
  logic [3:0] read_ok;

  for (genvar tile = 0; tile < 4; tile++) begin : g_slots
    logic [7:0]      free;
    logic [7:0][2:0] order;
    logic [3:0]      fill_pointer;
    logic [3:0]      release_pointer;
    logic [3:0]      done_pointer;
    logic [3:0]      waiting;
    logic [3:0]      held;
    logic [7:0]      live;
    logic [7:0]      waits;
    logic [7:0]      holds;
    logic            filling;
    logic            opening;
    logic [4:0]      granted_open;

    assign free = u_column.g_tile[tile].u_state.free;
    assign order = u_column.g_tile[tile].u_state.order;
    assign fill_pointer = u_column.g_tile[tile].u_state.fill_pointer;
    assign release_pointer = u_column.g_tile[tile].u_state.release_pointer;
    assign done_pointer = u_column.g_tile[tile].u_state.done_pointer;
    assign waiting = fill_pointer - release_pointer;
    assign held = release_pointer - done_pointer;
    assign filling = position != 4'd0 && burst_tile == 2'(tile);
    assign opening = accepted && position == 4'd0 && burst_tile == 2'(tile);

    // descriptors granted and not yet done
    assign granted_open = 5'(u_column.g_tile[tile].u_state.in_flight[0]) + 5'(u_column.g_tile[tile].u_state.in_flight[1])
                        + 5'(work_valid[tile]) + 5'(outstanding[tile]) + 5'(u_column.g_tile[tile].u_state.done_seen);

    // Mark the places of the fill order from done_pointer to fill_pointer,
    // split at release_pointer. Going by place rather than by distance from
    // a pointer keeps the solver off a rotation of the order.
    for (genvar p = 0; p < 8; p++) begin : g_place
      logic [2:0] after_release;
      logic [2:0] after_done;

      assign after_release = 3'(p) - release_pointer[2:0];
      assign after_done = 3'(p) - done_pointer[2:0];
      assign waits[p] = 4'(after_release) < waiting;
      assign holds[p] = 4'(after_done) < held;
      assign live[p] = waits[p] || holds[p];
    end

    // check the pointers against the descriptors and free slots
    always_comb begin
      counts_ok[tile] = 1'b1;
      if (settle != 2'd0) begin
        counts_ok[tile] &= u_column.g_tile[tile].u_state.reset_n == tile_reset_n;
      end
      if (settle == 2'd3) begin
        counts_ok[tile] &= 5'(waiting) + 5'(held) <= 5'd8;
        counts_ok[tile] &= 5'(held) == granted_open;
        counts_ok[tile] &= $countones({u_column.g_tile[tile].u_state.in_flight, work_valid[tile]}) <= 1;
        counts_ok[tile] &= 4'($countones(~free)) == waiting + held + 4'(filling);
      end
    end

    // check that the slots in the fill order are distinct and not free
    always_comb begin
      order_ok[tile] = 1'b1;
      if (settle == 2'd3) begin
        for (int p = 0; p < 8; p++) begin
          if (live[p]) begin
            order_ok[tile] &= !free[order[p]];
            if (filling) begin
              order_ok[tile] &= order[p] != burst_index;
            end
          end
          for (int q = p + 1; q < 8; q++) begin
            if (live[p] && live[q]) begin
              order_ok[tile] &= order[p] != order[q];
            end
          end
        end
        if (filling) begin
          order_ok[tile] &= !free[burst_index];
        end
        if (opening) begin
          order_ok[tile] &= free[burst_index];
        end
        if (u_fill.at_first && u_fill.ready && u_fill.tile == 2'(tile)) begin
          order_ok[tile] &= free[{chosen_pair[tile], chosen_slot[tile]}];
        end
      end
    end

    // check the released slots and the words waiting for a read
    always_comb begin
      written_ok[tile] = 1'b1;
      if (settle == 2'd3) begin
        // count the released slots of each pair
        for (int pair = 0; pair < 2; pair++) begin
          logic [7:0] in_pair;

          for (int p = 0; p < 8; p++) begin
            in_pair[p] = holds[p] && order[p][2] == 1'(pair);
          end
          written_ok[tile] &= u_column.g_tile[tile].u_state.unfinished[pair] == 2'($countones(in_pair));
        end
        // check that the slots waiting for a read hold a word written since
        for (int p = 0; p < 8; p++) begin
          if (waits[p]) begin
            written_ok[tile] &= written[{2'(tile), order[p]}];
          end
        end
        if (filling) begin
          written_ok[tile] &= written[{2'(tile), burst_index}] ||
                              (pin_write && u_column.list_address == {2'(tile), burst_index});
        end
      end
    end

    // check the read of the slot released in the cycle before
    always_comb begin
      read_ok[tile] = 1'b1;
      if (settle == 2'd3) begin
        read_ok[tile] &= u_column.g_tile[tile].u_state.in_flight[0] ==
                         (u_column.list_enable && !u_column.list_write && u_column.list_address[4:3] == 2'(tile));
        if (u_column.g_tile[tile].u_state.in_flight[0]) begin
          read_ok[tile] &= u_column.list_address[2:0] == order[3'(release_pointer) - 3'd1];
          read_ok[tile] &= held != 4'd0;
          read_ok[tile] &= written[u_column.list_address];
        end
        if (u_column.request_held[tile]) begin
          read_ok[tile] &= u_column.g_tile[tile].u_state.release_wait;
        end
      end
    end
  end

  // the assertion of the list macro model
  logic macro_ok;

  assign macro_ok = u_column.u_list.u_macro.settle != 2'd3 || !u_column.list_enable || u_column.list_write ||
                    written[u_column.list_address];

  // groups in the order of tasks reread_counts to reread_reads
  assign group_ok = {macro_ok && read_ok == '1, written_ok == '1, order_ok == '1, counts_ok == '1 && fill_ok && start_ok};

`ifdef REREAD_LEMMA
  // prove one group, given those of the earlier tasks
  always_comb begin
    if (all_held) begin
      for (int g = 0; g < `REREAD_LEMMA; g++) begin
        assume (group_ok[g]);
      end
      assert (group_ok[`REREAD_LEMMA]);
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
`endif

endmodule
