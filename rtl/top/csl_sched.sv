// Scheduler

module csl_sched
  import csl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // burst state from the fills, index is the column
  input  logic [1:0]       open_window,
  input  logic [1:0][1:0]  target_tile,
  input  logic [1:0]       burst_busy,
  input  logic [1:0][1:0]  burst_tile,
  input  logic [1:0]       burst_pair,
  input  logic [1:0][1:0]  burst_slot,
  input  logic [1:0]       write_first,
  input  logic [1:0]       write_last,
  input  logic [1:0][LIST_BITS-1:0] list,
  input  logic [1:0][7:0]  x,
  input  logic [1:0][7:0]  y,
  input  logic [1:0]       stall_events,
  input  logic [1:0]       error_events,

  // pair choice to the fills
  output logic [1:0][3:0]       open_allowed,
  output logic [1:0][3:0]       chosen_pair,
  output logic [1:0][3:0][1:0]  chosen_slot,

  // tile work ports, index is the tile
  output logic [7:0]       work_valid,
  input  logic [7:0]       work_ready,
  output logic [7:0]       work_pair,
  output logic [7:0][1:0]  work_slot,
  output logic [7:0][LIST_USED_BITS-1:0] work_list,
  output logic [7:0][7:0]  work_x,
  output logic [7:0][7:0]  work_y,
  input  logic [7:0]       work_done,

  // dispatch handshakes seen at the top ports
  input  logic [7:0]       disp_valid,
  input  logic [7:0]       disp_ready,
  input  logic [7:0]       disp_last,

  // status
  output logic [7:0]       tile_busy,
  output logic             busy,
  output logic             l2_error,
  output logic [31:0]      filled,
  output logic [31:0]      done,
  output logic [31:0]      waves,
  output logic [31:0]      stalls
);

  logic [7:0] done_events;
  logic [7:0] tile_busy_next;

  for (genvar column = 0; column < 2; column++) begin : g_column
    csl_sched_column u_column (
      .clk          (clk),
      .rst_n        (rst_n),
      .open_window  (open_window[column]),
      .target_tile  (target_tile[column]),
      .burst_busy   (burst_busy[column]),
      .burst_tile   (burst_tile[column]),
      .burst_pair   (burst_pair[column]),
      .burst_slot   (burst_slot[column]),
      .write_first  (write_first[column]),
      .write_last   (write_last[column]),
      .list         (list[column]),
      .x            (x[column]),
      .y            (y[column]),
      .open_allowed (open_allowed[column]),
      .chosen_pair  (chosen_pair[column]),
      .chosen_slot  (chosen_slot[column]),
      .work_valid   (work_valid[4*column+:4]),
      .work_ready   (work_ready[4*column+:4]),
      .work_pair    (work_pair[4*column+:4]),
      .work_slot    (work_slot[4*column+:4]),
      .work_list    (work_list[4*column+:4]),
      .work_x       (work_x[4*column+:4]),
      .work_y       (work_y[4*column+:4]),
      .work_done    (work_done[4*column+:4]),
      .disp_valid   (disp_valid[4*column+:4]),
      .done_events  (done_events[4*column+:4]),
      .tile_busy    (tile_busy[4*column+:4]),
      .tile_busy_next (tile_busy_next[4*column+:4])
    );
  end

  // any tile busy, registered for the register block
  always_ff @(posedge clk) begin
    busy <= |tile_busy_next;
  end

  csl_counters u_counters (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .filled_events (write_last),
    .done_events   (done_events),
    .stall_events  (stall_events),
    .error_events  (error_events),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_last     (disp_last),
    .filled        (filled),
    .done          (done),
    .waves         (waves),
    .stalls        (stalls),
    .l2_error      (l2_error)
  );

endmodule
