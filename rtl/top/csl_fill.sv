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

  logic         ready;
  logic         accept;
  logic [3:0]   beat;
  logic [3:0]   beat_next;
  logic         burst_end;
  logic [1:0]   tile;
  logic [1:0]   tile_next;
  logic         ready_next;
  logic         accepted;
  logic [3:0]   position;
  logic [1:0]   accepted_tile;
  logic         pair;
  logic [1:0]   slot;
  logic [511:0] data;
  logic         first;
  logic         last;

  // hold ready low while the core logic is in reset
  assign l2_ready = ready & rst_n;
  assign accept = l2_valid & l2_ready;

  // count beats and bursts
  assign burst_end = accept & (beat == 4'd15);
  assign beat_next = accept ? beat + 4'd1 : beat;
  assign tile_next = burst_end ? tile + 2'd1 : tile;

  // keep ready high inside a burst, else offer it to the next tile
  assign ready_next = (beat_next != 4'd0) | (fill_enable & open_allowed[tile_next]);

  // port registers
  always_ff @(posedge clk) begin
    data <= l2_data;
    first <= l2_first;
    last <= l2_last;
    list <= l2_list;
    x <= l2_x;
    y <= l2_y;
  end

  // burst control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat <= 4'd0;
      tile <= 2'd0;
      accepted <= 1'b0;
      position <= 4'd0;
      accepted_tile <= 2'd0;
      pair <= 1'b0;
      slot <= 2'd0;
      stall <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= ready_next;
      beat <= beat_next;
      tile <= tile_next;
      accepted <= accept;
      position <= beat;
      accepted_tile <= tile;
      stall <= l2_valid & ~l2_ready;
      error <= accepted & ((first != (position == 4'd0)) | (last != (position == 4'd15)));
      if (beat == 4'd0) begin
        pair <= chosen_pair[tile];
        slot <= chosen_slot[tile];
      end
    end
  end

  // burst state to the scheduler
  assign open_window = ready & (beat == 4'd0);
  assign target_tile = tile;
  assign burst_busy = (beat != 4'd0) | accepted;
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
