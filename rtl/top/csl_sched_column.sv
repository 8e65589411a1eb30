// Scheduler of one tile column

module csl_sched_column
  import csl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // burst state from the fill
  input  logic             open_window,
  input  logic [1:0]       target_tile,
  input  logic             burst_busy,
  input  logic [1:0]       burst_tile,
  input  logic             burst_pair,
  input  logic [1:0]       burst_slot,
  input  logic             write_first,
  input  logic             write_last,
  input  logic [LIST_BITS-1:0] list,
  input  logic [7:0]       x,
  input  logic [7:0]       y,

  // pair choice to the fill
  output logic [3:0]       open_allowed,
  output logic [3:0]       chosen_pair,
  output logic [3:0][1:0]  chosen_slot,

  // tile work ports
  output logic [3:0]       work_valid,
  input  logic [3:0]       work_ready,
  output logic [3:0]       work_pair,
  output logic [3:0][1:0]  work_slot,
  output logic [3:0][LIST_USED_BITS-1:0] work_list,
  output logic [3:0][7:0]  work_x,
  output logic [3:0][7:0]  work_y,
  input  logic [3:0]       work_done,

  // status
  input  logic [3:0]       disp_valid,
  output logic [3:0]       done_events,
  output logic [3:0]       tile_busy,
  output logic [3:0]       tile_busy_next
);

  logic            reset_n;
  logic [3:0]      candidate;
  logic [3:0]      release_wait;
  logic [3:0]      head_pair;
  logic [3:0][1:0] head_slot;
  logic [3:0]      blocked;
  logic [3:0]      release_request;
  logic [3:0]      request_held;
  logic [3:0]      contender;
  logic [3:0]      turn;
  logic [3:0]      grant;
  logic            granted;
  logic            list_enable;
  logic            list_write;
  logic [4:0]      list_address;
  logic [4:0]      granted_address;
  logic [LIST_BITS-1:0] list_write_data;
  // bits 45:43 are reserved, stored and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LIST_BITS-1:0] list_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Keep this copy of the last reset stage, which synthesis would otherwise
  // merge with those of the other units.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  for (genvar tile = 0; tile < TILES_PER_COLUMN; tile++) begin : g_tile
    csl_slot_state u_state (
      .clk          (clk),
      .rst_n        (rst_n),
      .fill_open    (write_first & (burst_tile == 2'(tile))),
      .fill_close   (write_last & (burst_tile == 2'(tile))),
      .fill_active  (burst_busy & (burst_tile == 2'(tile))),
      .fill_pair    (burst_pair),
      .fill_slot    (burst_slot),
      .fill_x       (x),
      .fill_y       (y),
      .candidate    (candidate[tile]),
      .chosen_pair  (chosen_pair[tile]),
      .chosen_slot  (chosen_slot[tile]),
      .release_wait (release_wait[tile]),
      .head_pair    (head_pair[tile]),
      .head_slot    (head_slot[tile]),
      .grant        (grant[tile]),
      .list_data    (list_data[LIST_USED_BITS-1:0]),
      .work_valid   (work_valid[tile]),
      .work_ready   (work_ready[tile]),
      .work_pair    (work_pair[tile]),
      .work_slot    (work_slot[tile]),
      .work_list    (work_list[tile]),
      .work_x       (work_x[tile]),
      .work_y       (work_y[tile]),
      .work_done    (work_done[tile]),
      .disp_valid   (disp_valid[tile]),
      .done_event   (done_events[tile]),
      .busy         (tile_busy[tile]),
      .busy_next    (tile_busy_next[tile])
    );

    // A tile that waits for a release gets no new burst until the release
    // has gone, so that a burst opening never starves it.
    assign open_allowed[tile] = candidate[tile] & ~release_wait[tile];

    // hold a release while a burst opens on the tile or fills the head's pair
    assign blocked[tile] = (open_window & (target_tile == 2'(tile)))
                         | (burst_busy & (burst_tile == 2'(tile)) & (burst_pair == head_pair[tile]));

    assign release_request[tile] = release_wait[tile] & ~blocked[tile];
  end

  // Hold the release requests for a cycle, so that the grant starts from
  // registers. A request cannot become blocked in that cycle, because a
  // waiting release keeps the port from opening a burst to its tile and a
  // burst under way keeps its pair. The request of the tile granted now is
  // dropped, as it only clears in the cycle after the grant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_held <= 4'd0;
    end else begin
      request_held <= release_request & ~grant;
    end
  end

  // Release round-robin over the column, from the tile that holds the turn
  // (one-hot). The list write wins the macro.
  assign contender = write_first ? 4'd0 : request_held;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      grant[tile] = contender[tile];
      for (int ahead = 1; ahead < 4; ahead++) begin
        for (int other = 1; other <= ahead; other++) begin
          if (turn[(tile + 4 - ahead) % 4] && contender[(tile + 4 - other) % 4]) begin
            grant[tile] = 1'b0;
          end
        end
      end
    end
  end

  assign granted = |grant;

  // pass the turn to the tile after the one granted
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 4'b0001;
    end else if (granted) begin
      turn <= {grant[2:0], grant[3]};
    end
  end

  // address of the granted head
  always_comb begin
    granted_address = 5'd0;
    for (int tile = 0; tile < 4; tile++) begin
      granted_address = granted_address | ({5{grant[tile]}} & {2'(tile), head_pair[tile], head_slot[tile]});
    end
  end

  // Register the list macro's inputs, address {tile, pair, slot}, because
  // the macro sits away from the scheduler and its pins carry a 10% derate.
  // The write and the read both reach the macro one cycle later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_enable <= 1'b0;
      list_write <= 1'b0;
    end else begin
      list_enable <= write_first | granted;
      list_write <= write_first;
    end
  end

  always_ff @(posedge clk) begin
    list_address <= write_first ? {burst_tile, burst_pair, burst_slot} : granted_address;
    list_write_data <= list;
  end

  csl_list_ram u_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_address),
    .write_data (list_write_data),
    .read_data  (list_data)
  );

endmodule
