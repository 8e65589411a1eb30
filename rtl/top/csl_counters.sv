// Event counters

module csl_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // events, each registered once after its edge
  input  logic [1:0]  filled_events,
  input  logic [7:0]  done_events,
  input  logic [1:0]  stall_events,
  input  logic [1:0]  error_events,

  // dispatch handshakes at the top ports
  input  logic [7:0]  disp_valid,
  input  logic [7:0]  disp_ready,
  input  logic [7:0]  disp_last,

  // totals, straight from their registers
  output logic [31:0] filled,
  output logic [31:0] done,
  output logic [31:0] waves,
  output logic [31:0] stalls,
  output logic        l2_error
);

  logic        reset_n;
  logic        clear_seen;
  logic        clear_now;
  logic        zero;
  logic        zero_held;
  logic [7:0]  wave_taken;
  logic [3:0]  done_count;
  logic [2:0]  wave_west;
  logic [2:0]  wave_east;
  logic [2:0]  wave_east_held;
  logic [3:0][3:0]  counts;
  logic [3:0][3:0]  counts_held;
  logic [3:0][31:0] totals;
  logic [3:0][27:0] high_next;

  // Keep this copy of the last reset stage, which synthesis would otherwise
  // merge with those of the other units.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Clear one cycle after the rising edge of CLEAR. This drops the events
  // that are registered in the cycle in which the clear takes effect.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_seen <= 1'b0;
      clear_now <= 1'b0;
    end else begin
      clear_seen <= clear;
      clear_now <= clear & ~clear_seen;
    end
  end

  assign zero = !reset_n || clear_now;

  // Register each dispatch port's last-beat handshake, without a reset, so
  // that these registers can sit at the dispatch pins. No wave is taken while
  // the tiles are in reset.
  always_ff @(posedge clk) begin
    wave_taken <= disp_valid & disp_ready & disp_last;
  end

  // add up the events of one cycle, the waves by die half
  always_comb begin
    done_count = 4'd0;
    wave_west = 3'd0;
    wave_east = 3'd0;
    for (int tile = 0; tile < 8; tile++) begin
      done_count = done_count + 4'(done_events[tile]);
    end
    for (int tile = 0; tile < 4; tile++) begin
      wave_west = wave_west + 3'(wave_taken[tile]);
      wave_east = wave_east + 3'(wave_taken[tile + 4]);
    end
  end

  assign counts[0] = 4'(filled_events[0]) + 4'(filled_events[1]);
  assign counts[1] = done_count;
  assign counts[2] = 4'(wave_west);
  assign counts[3] = 4'(stall_events[0]) + 4'(stall_events[1]);

  // Register the sums before they are added, and the zero with them. The
  // dispatch pins lie at the die's east and west edges, and the wire from
  // them to the counters takes most of a cycle, so the wave handshakes need a
  // register at each end. The other events take the same stage, so that
  // every counter lags by the same number of cycles.
  always_ff @(posedge clk) begin
    counts_held <= counts;
    wave_east_held <= wave_east;
    zero_held <= zero;
  end

  // Add the events to the low four bits of each total only. The upper bits
  // take an increment prepared in the cycle before on a carry, so that no
  // carry runs from the events through all 32 bits in one cycle.
  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [4:0] low_sum;

    // the wave counter adds its east half here
    if (counter == 2) begin : g_halves
      assign low_sum = {1'b0, totals[counter][3:0]} + {1'b0, counts_held[counter]} + 5'(wave_east_held);
    end else begin : g_single
      assign low_sum = {1'b0, totals[counter][3:0]} + {1'b0, counts_held[counter]};
    end

    always_ff @(posedge clk) begin
      if (zero_held) begin
        totals[counter] <= 32'd0;
        high_next[counter] <= 28'd1;
      end else begin
        totals[counter][3:0] <= low_sum[3:0];
        if (low_sum[4]) begin
          totals[counter][31:4] <= high_next[counter];
          high_next[counter] <= high_next[counter] + 28'd1;
        end
      end
    end
  end

  // totals, read by the register block from their registers only
  assign filled = totals[0];
  assign done = totals[1];
  assign waves = totals[2];
  assign stalls = totals[3];

  // sticky L2 error
  always_ff @(posedge clk) begin
    if (zero) begin
      l2_error <= 1'b0;
    end else if (|error_events) begin
      l2_error <= 1'b1;
    end
  end

endmodule
