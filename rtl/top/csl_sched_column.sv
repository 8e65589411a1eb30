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
  output logic [3:0]       tile_busy
);

  logic [3:0]      candidate;
  logic [3:0]      release_wait;
  logic [3:0]      head_pair;
  logic [3:0][1:0] head_slot;
  logic [3:0]      blocked;
  logic [3:0]      release_request;
  logic [3:0]      grant;
  logic [1:0]      grant_tile;
  logic [1:0]      turn;
  logic [1:0]      step_tile;
  logic            granted;
  logic            list_enable;
  logic [4:0]      list_address;
  // bits 45:43 are reserved, stored and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LIST_BITS-1:0] list_data;
  /* verilator lint_on UNUSEDSIGNAL */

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
      .busy         (tile_busy[tile])
    );

    // A tile that waits for a release gets no new burst until the release
    // has gone, so that a burst opening never starves it.
    assign open_allowed[tile] = candidate[tile] & ~release_wait[tile];

    // hold a release while a burst opens on the tile or fills the head's pair
    assign blocked[tile] = (open_window & (target_tile == 2'(tile)))
                         | (burst_busy & (burst_tile == 2'(tile)) & (burst_pair == head_pair[tile]));

    // the list write wins the macro
    assign release_request[tile] = release_wait[tile] & ~blocked[tile] & ~write_first;
  end

  // round-robin release over the column
  always_comb begin
    grant = 4'd0;
    grant_tile = turn;
    granted = 1'b0;
    for (int step = 0; step < 4; step++) begin
      step_tile = turn + 2'(step);
      if (!granted && release_request[step_tile]) begin
        grant[step_tile] = 1'b1;
        grant_tile = step_tile;
        granted = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (granted) begin
      turn <= grant_tile + 2'd1;
    end
  end

  // list macro, address {tile, pair, slot}
  assign list_enable = write_first | granted;
  assign list_address = write_first ? {burst_tile, burst_pair, burst_slot} : {grant_tile, head_pair[grant_tile], head_slot[grant_tile]};

  csl_list_ram u_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (write_first),
    .address    (list_address),
    .write_data (list),
    .read_data  (list_data)
  );

endmodule
