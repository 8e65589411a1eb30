// L2 fill port of one tile column

module csl_fill
  import csl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fill_enable,

  // L2 port
  input  logic              l2_valid,
  output logic              l2_ready,
  input  logic [511:0]      l2_data,
  input  logic              l2_first,
  input  logic              l2_last,
  input  logic [LIST_BITS-1:0] l2_list,
  input  logic [7:0]        l2_x,
  input  logic [7:0]        l2_y,

  // pair choice of each tile in the column
  input  logic [3:0]        open_allowed,
  input  logic [3:0]        chosen_pair,
  input  logic [3:0][1:0]   chosen_slot,

  // burst state
  output logic              open_window,
  output logic [1:0]        target_tile,
  output logic              burst_busy,
  output logic [1:0]        burst_tile,
  output logic              burst_pair,
  output logic [1:0]        burst_slot,
  output logic              write_first,
  output logic              write_last,
  output logic [LIST_BITS-1:0] list,
  output logic [7:0]        x,
  output logic [7:0]        y,

  // bank write bus, enable bit 2*tile+pair
  output logic [7:0]        bank_write,
  output logic [5:0]        bank_address,
  output logic [511:0]      bank_data,

  // events
  output logic              stall,
  output logic              error
);

  logic         reset_n;
  logic         ready;
  logic         port_ready;
  logic         accept;
  logic         accepted;
  logic [3:0]   position;
  logic [1:0]   accepted_tile;
  logic         at_first;
  logic         at_last;
  logic [1:0]   tile;
  logic         ready_idle;
  logic         ready_taken;
  logic         ready_valid;
  logic         ready_next;
  logic         pair;
  logic [1:0]   slot;
  logic [511:0] data;
  logic         first;
  logic         last;

  // Keep this copy of the last reset stage, which synthesis would otherwise
  // merge with those of the other units.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Place of the port in its burst. Only accepted, stall and the two ready
  // registers see l2_valid, which arrives late from across the die. The
  // count of beats is kept one cycle behind, in position, and corrected with
  // accepted.
  assign accept = l2_valid & ready;
  assign at_first = accepted ? position == 4'd15 : position == 4'd0;
  assign at_last = accepted ? position == 4'd14 : position == 4'd15;
  assign tile = accepted_tile + 2'(accepted & (position == 4'd15));

  // Form ready for both outcomes of the beat from registers only, so that
  // l2_valid just selects one. Inside a burst ready stays high, after its
  // last beat it is offered to the next tile.
  assign ready_idle = ~at_first | (fill_enable & open_allowed[tile]);
  assign ready_taken = ~at_last | (fill_enable & open_allowed[tile + 2'd1]);
  assign ready_valid = ready ? ready_taken : ready_idle;
  assign ready_next = l2_valid ? ready_valid : ready_idle;

  // port registers
  always_ff @(posedge clk) begin
    data <= l2_data;
    first <= l2_first;
    last <= l2_last;
    list <= l2_list;
    x <= l2_x;
    y <= l2_y;
  end

  // The ready registers take the reset one stage early as well, so that
  // l2_ready is low from the edge at which the rest of the fill enters reset
  // and stays low until the edge after it leaves it. l2_ready has its own
  // copy, kept apart in synthesis, so that it can be placed at the pin.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  assign l2_ready = port_ready;

  // burst control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 1'b0;
      stall <= 1'b0;
      position <= 4'd0;
      accepted_tile <= 2'd0;
      pair <= 1'b0;
      slot <= 2'd0;
      error <= 1'b0;
    end else begin
      accepted <= accept;
      stall <= l2_valid & ~ready;
      position <= position + 4'(accepted);
      accepted_tile <= tile;
      error <= accepted & ((first != (position == 4'd0)) | (last != (position == 4'd15)));
      if (at_first) begin
        pair <= chosen_pair[tile];
        slot <= chosen_slot[tile];
      end
    end
  end

  // burst state to the scheduler
  assign open_window = ready & at_first;
  assign target_tile = tile;
  assign burst_busy = ~at_first | accepted;
  assign burst_tile = accepted_tile;
  assign burst_pair = pair;
  assign burst_slot = slot;
  assign write_first = accepted & (position == 4'd0);
  assign write_last = accepted & (position == 4'd15);

  // bank write bus, one cycle after the beat is accepted
  for (genvar index = 0; index < 8; index++) begin : g_write
    assign bank_write[index] = accepted & (accepted_tile == 2'(index / 2)) & (pair == 1'(index % 2));
  end

  assign bank_address = {slot, position};
  assign bank_data = data;

endmodule
