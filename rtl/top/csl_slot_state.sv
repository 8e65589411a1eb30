// Slot state and work port of one tile

module csl_slot_state
  import csl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // fill of this tile
  input  logic        fill_open,
  input  logic        fill_close,
  input  logic        fill_active,
  input  logic        fill_pair,
  input  logic [1:0]  fill_slot,
  input  logic [7:0]  fill_x,
  input  logic [7:0]  fill_y,

  // pair choice for the next burst
  output logic        candidate,
  output logic        chosen_pair,
  output logic [1:0]  chosen_slot,

  // release
  output logic        release_wait,
  output logic        head_pair,
  output logic [1:0]  head_slot,
  input  logic        grant,
  input  logic [LIST_USED_BITS-1:0] list_data,

  // tile work port
  output logic        work_valid,
  input  logic        work_ready,
  output logic        work_pair,
  output logic [1:0]  work_slot,
  output logic [LIST_USED_BITS-1:0] work_list,
  output logic [7:0]  work_x,
  output logic [7:0]  work_y,
  input  logic        work_done,

  // status
  input  logic        disp_valid,
  output logic        done_event,
  output logic        busy,
  output logic        busy_next
);

  // The last waves of a descriptor close four cycles after work_done and
  // raise disp_valid later still, so busy is held over that gap.
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // slot index is {pair, slot}
  logic             reset_n;
  logic [7:0]       free;
  logic [7:0][2:0]  order;
  logic [3:0]       fill_pointer;
  logic [3:0]       release_pointer;
  logic [3:0]       done_pointer;
  logic [1:0][1:0]  unfinished;
  logic [7:0][15:0] coordinates;
  logic             ready_seen;
  logic             taken;
  logic [1:0]       in_flight;
  logic             done_seen;
  logic [2:0]       drain;
  logic [1:0]       available;
  logic [2:0]       free_count [2];
  logic [2:0]       chosen_free;
  logic             pair_choice;
  logic [1:0]       slot_choice;
  logic             request;
  logic [2:0]       head;
  logic [2:0]       done_index;
  logic [2:0]       fill_index;
  logic [15:0]      head_coordinates;

  // Keep this copy of the last reset stage, which synthesis would otherwise
  // merge with those of the other units.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // find the candidate pairs
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign available[pair] = (|free[4*pair+:4]) & (unfinished[pair] == 2'd0);
    assign free_count[pair] = 3'(free[4*pair]) + 3'(free[4*pair+1]) + 3'(free[4*pair+2]) + 3'(free[4*pair+3]);
  end

  // take the pair with fewer free slots, pair 0 on a tie
  assign candidate = |available;
  assign pair_choice = available[1] & (~available[0] | (free_count[1] < free_count[0]));
  assign chosen_free = pair_choice ? free[6:4] : free[2:0];

  // take its lowest free slot
  assign slot_choice[0] = ~chosen_free[0] & (chosen_free[1] | ~chosen_free[2]);
  assign slot_choice[1] = ~chosen_free[0] & ~chosen_free[1];

  // Register the choice. The fill takes it with the first beat, one cycle
  // after it was made, and it is still valid then, because in that cycle a
  // slot or pair of this tile can only become free. A waiting release holds
  // the port off the tile, and the last burst into it ended long before.
  always_ff @(posedge clk) begin
    chosen_pair <= pair_choice;
    chosen_slot <= slot_choice;
  end

  // ask for a release when the tile wants work
  assign request = ready_seen & ~work_valid & ~taken & ~|in_flight;
  assign release_wait = request & (fill_pointer != release_pointer);
  assign head = order[release_pointer[2:0]];
  assign head_pair = head[2];
  assign head_slot = head[1:0];
  assign head_coordinates = coordinates[head];
  assign done_index = order[done_pointer[2:0]];
  assign fill_index = {fill_pair, fill_slot};

  // slot and pair state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= 8'hff;
      fill_pointer <= 4'd0;
      release_pointer <= 4'd0;
      done_pointer <= 4'd0;
      unfinished <= '0;
    end else begin
      if (fill_close) begin
        fill_pointer <= fill_pointer + 4'd1;
      end
      if (grant) begin
        release_pointer <= release_pointer + 4'd1;
      end
      if (done_seen) begin
        done_pointer <= done_pointer + 4'd1;
      end
      for (int pair = 0; pair < 2; pair++) begin
        unfinished[pair] <= unfinished[pair] + 2'(grant && head_pair == 1'(pair)) - 2'(done_seen && done_index[2] == 1'(pair));
      end
      for (int index = 0; index < 8; index++) begin
        if (fill_open && fill_index == 3'(index)) begin
          free[index] <= 1'b0;
        end else if (done_seen && done_index == 3'(index)) begin
          free[index] <= 1'b1;
        end
      end
    end
  end

  // fill order and coordinates
  always_ff @(posedge clk) begin
    if (fill_close) begin
      order[fill_pointer[2:0]] <= fill_index;
    end
    for (int index = 0; index < 8; index++) begin
      if (fill_open && fill_index == 3'(index)) begin
        coordinates[index] <= {fill_y, fill_x};
      end
    end
  end

  // work handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_seen <= 1'b0;
      taken <= 1'b0;
      in_flight <= 2'd0;
      done_seen <= 1'b0;
      work_valid <= 1'b0;
    end else begin
      ready_seen <= work_ready;
      taken <= work_valid & work_ready;
      in_flight <= {in_flight[0], grant};
      done_seen <= work_done;
      if (in_flight[1]) begin
        work_valid <= 1'b1;
      end else if (work_ready) begin
        work_valid <= 1'b0;
      end
    end
  end

  // Follow the head while no descriptor is on its way, so that the grant
  // needs no load enable. The list comes two cycles after the grant, because
  // the list macro takes its address from a register.
  always_ff @(posedge clk) begin
    if (!work_valid && in_flight == 2'd0) begin
      work_pair <= head_pair;
      work_slot <= head_slot;
      work_x <= head_coordinates[7:0];
      work_y <= head_coordinates[15:8];
    end
    if (in_flight[1]) begin
      work_list <= list_data;
    end
  end

  // tile busy
  assign busy_next = reset_n & (~&free | fill_active | work_valid | (|in_flight) | done_seen | (drain != 3'd0) | disp_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= 3'd0;
    end else if (done_seen) begin
      drain <= DRAIN_CYCLES;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

  assign done_event = done_seen;

endmodule
