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

  // totals including every event before the current edge
  output logic [31:0] filled,
  output logic [31:0] done,
  output logic [31:0] waves,
  output logic [31:0] stalls,
  output logic        l2_error
);

  logic        clear_seen;
  logic        clear_now;
  logic [7:0]  wave_events;
  logic [3:0]  done_count;
  logic [3:0]  wave_count;
  logic [1:0]  filled_count;
  logic [1:0]  stall_count;
  logic [31:0] filled_total;
  logic [31:0] done_total;
  logic [31:0] waves_total;
  logic [31:0] stalls_total;

  // Clear one cycle after the rising edge of CLEAR. Every event reaches the
  // totals one cycle late, so this drops the event of the cycle in which the
  // clear takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      clear_now <= 1'b0;
      wave_events <= 8'd0;
    end else begin
      clear_seen <= clear;
      clear_now <= clear & ~clear_seen;
      wave_events <= disp_valid & disp_ready & disp_last;
    end
  end

  // add up the events of one cycle
  always_comb begin
    done_count = 4'd0;
    wave_count = 4'd0;
    for (int tile = 0; tile < 8; tile++) begin
      done_count = done_count + 4'(done_events[tile]);
      wave_count = wave_count + 4'(wave_events[tile]);
    end
  end

  assign filled_count = 2'(filled_events[0]) + 2'(filled_events[1]);
  assign stall_count = 2'(stall_events[0]) + 2'(stall_events[1]);

  // The register block reads the next totals, which already hold the events
  // registered at the last edge.
  always_comb begin
    if (!rst_n || clear_now) begin
      filled = 32'd0;
      done = 32'd0;
      waves = 32'd0;
      stalls = 32'd0;
    end else begin
      filled = filled_total + 32'(filled_count);
      done = done_total + 32'(done_count);
      waves = waves_total + 32'(wave_count);
      stalls = stalls_total + 32'(stall_count);
    end
  end

  always_ff @(posedge clk) begin
    filled_total <= filled;
    done_total <= done;
    waves_total <= waves;
    stalls_total <= stalls;
  end

  // sticky L2 error
  always_ff @(posedge clk) begin
    if (!rst_n || clear_now) begin
      l2_error <= 1'b0;
    end else if (|error_events) begin
      l2_error <= 1'b1;
    end
  end

endmodule
