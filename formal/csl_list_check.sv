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
  // Slot states for the induction. Each slot index of a tile is free,
  // being filled, or in the fill order between done_pointer and
  // fill_pointer. The entries from release_pointer on wait for their read,
  // and the macro holds a word written since their last read.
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

  always_comb begin
    assert (u_column.u_list.u_macro.settle == settle);
    if (settle != 2'd0) begin
      assert (u_fill.reset_n == tile_reset_n && u_column.reset_n == tile_reset_n);
    end
    if (settle == 2'd1 || settle == 2'd2) begin
      assert (!tile_reset_n);
    end
    if (settle == 2'd3) begin
      assert ($countones(u_column.turn) == 1);
    end
  end

  // The fill decides a cycle ahead whether it takes the first beat of a
  // burst, from the slot state of the tile. Its ready registers are set
  // for a first beat only while the tile has a free slot in an available
  // pair, and a release is never granted to a tile that the fill may open,
  // so the registered choice of slot is still free when the beat is taken.
  logic [1:0] next_tile;

  assign next_tile = u_fill.tile + 2'd1;

  always_comb begin
    if (settle == 2'd3 && pin_write) begin
      assert (position == 4'd1 && u_column.list_address == {burst_tile, burst_index});
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_idle && u_fill.at_first) begin
      assert (u_column.candidate[u_fill.tile]);
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_valid && u_fill.ready && u_fill.at_last) begin
      assert (u_column.candidate[next_tile]);
    end
    if (settle == 2'd3 && tile_reset_n && u_fill.ready_valid && !u_fill.ready && u_fill.at_first) begin
      assert (u_column.candidate[u_fill.tile]);
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_slots
    logic [7:0]      free;
    logic [7:0][2:0] order;
    logic [3:0]      fill_pointer;
    logic [3:0]      release_pointer;
    logic [3:0]      done_pointer;
    logic [3:0]      waiting;
    logic [3:0]      held;
    logic [7:0]      waiting_slot;
    logic [7:0]      held_slot;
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

    always_comb begin
      waiting_slot = '0;
      held_slot = '0;
      for (int k = 0; k < 8; k++) begin
        if (4'(k) < waiting) begin
          waiting_slot[order[3'(release_pointer) + 3'(k)]] = 1'b1;
        end
        if (4'(k) < held) begin
          held_slot[order[3'(done_pointer) + 3'(k)]] = 1'b1;
        end
      end
    end

    always_comb begin
      if (settle != 2'd0) begin
        assert (u_column.g_tile[tile].u_state.reset_n == tile_reset_n);
      end
      if (settle == 2'd3) begin
        assert (5'(waiting) + 5'(held) <= 5'd8);
        assert (5'(held) == granted_open);
        assert ($countones({u_column.g_tile[tile].u_state.in_flight, work_valid[tile]}) <= 1);
        for (int pair = 0; pair < 2; pair++) begin
          assert (u_column.g_tile[tile].u_state.unfinished[pair] == 2'($countones(held_slot[4*pair +: 4])));
        end
        assert (4'($countones(~free)) == waiting + held + 4'(filling));
        assert ((waiting_slot & held_slot) == '0);
        assert ((waiting_slot & free) == '0);
        assert ((held_slot & free) == '0);
        for (int k = 0; k < 8; k++) begin
          for (int j = k + 1; j < 8; j++) begin
            if (4'(j) < waiting) begin
              assert (order[3'(release_pointer) + 3'(k)] != order[3'(release_pointer) + 3'(j)]);
            end
            if (4'(j) < held) begin
              assert (order[3'(done_pointer) + 3'(k)] != order[3'(done_pointer) + 3'(j)]);
            end
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (waiting_slot[i]) begin
            assert (written[{2'(tile), 3'(i)}]);
          end
        end
        if (filling) begin
          assert (!free[burst_index]);
          assert (!waiting_slot[burst_index] && !held_slot[burst_index]);
          assert (written[{2'(tile), burst_index}] || (pin_write && u_column.list_address == {2'(tile), burst_index}));
        end
        if (opening) begin
          assert (free[burst_index]);
        end
        // the read of the slot released in the cycle before
        assert (u_column.g_tile[tile].u_state.in_flight[0] ==
                (u_column.list_enable && !u_column.list_write && u_column.list_address[4:3] == 2'(tile)));
        if (u_column.g_tile[tile].u_state.in_flight[0]) begin
          assert (u_column.list_address[2:0] == order[3'(release_pointer) - 3'd1]);
          assert (held != 4'd0);
          assert (written[u_column.list_address]);
        end
        if (u_column.request_held[tile]) begin
          assert (u_column.g_tile[tile].u_state.release_wait);
        end
        if (u_fill.at_first && u_fill.ready && u_fill.tile == 2'(tile)) begin
          assert (free[{chosen_pair[tile], chosen_slot[tile]}]);
        end
      end
    end
  end
`endif

endmodule
