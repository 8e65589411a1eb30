// Greenfinch-CSL top-level testbench
`timescale 1ns/1ps

module csl_tb;

  import csl_pkg::*;
  import csl_model_pkg::*;
  import csl_stim_pkg::*;

  localparam int HISTORY = 65536;
  localparam int VIRUS_CYCLES = 20000;
  localparam logic [31:0] ID_EXPECTED = 32'h4353_4C00 + 32'(MATERIALS);

  // register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_FILLED = 8'h08;
  localparam logic [7:0] REG_DONE = 8'h0C;
  localparam logic [7:0] REG_WAVES = 8'h10;
  localparam logic [7:0] REG_STALLS = 8'h14;
  localparam logic [7:0] REG_ID = 8'h18;
  localparam logic [7:0] REG_SCRATCH = 8'h1C;

  // counter history kinds
  localparam int KIND_FILLED = 0;
  localparam int KIND_WAVES = 1;
  localparam int KIND_STALLS = 2;
  localparam int KIND_RETIRED = 3;

  // dispatch ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LAST_HELD = 3;

  // clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  real period_ns;

  // scan, held in functional mode
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [127:0] scan_tile_in;
  logic [127:0] scan_tile_out;

  // L2 fill ports
  logic [1:0] l2_valid;
  logic [1:0] l2_ready;
  logic [1:0] l2_first;
  logic [1:0] l2_last;
  logic [1:0][511:0] l2_data;
  logic [1:0][45:0] l2_list;
  logic [1:0][7:0] l2_x;
  logic [1:0][7:0] l2_y;

  // dispatch ports
  logic [7:0] disp_valid;
  logic [7:0] disp_ready;
  logic [7:0] disp_last;
  logic [7:0][255:0] disp_data;
  logic [7:0][19:0] disp_quad;
  logic [7:0][32:0] disp_head;

  // L1 slices
  logic [1:0][511:0] l1_in;
  logic [1:0][511:0] l1_out;

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [7:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [7:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  csl_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_tile_in  (scan_tile_in),
    .scan_tile_out (scan_tile_out),
    .l2_0_valid    (l2_valid[0]),
    .l2_0_ready    (l2_ready[0]),
    .l2_0_data     (l2_data[0]),
    .l2_0_first    (l2_first[0]),
    .l2_0_last     (l2_last[0]),
    .l2_0_list     (l2_list[0]),
    .l2_0_x        (l2_x[0]),
    .l2_0_y        (l2_y[0]),
    .l2_1_valid    (l2_valid[1]),
    .l2_1_ready    (l2_ready[1]),
    .l2_1_data     (l2_data[1]),
    .l2_1_first    (l2_first[1]),
    .l2_1_last     (l2_last[1]),
    .l2_1_list     (l2_list[1]),
    .l2_1_x        (l2_x[1]),
    .l2_1_y        (l2_y[1]),
    .disp_0_valid  (disp_valid[0]),
    .disp_0_ready  (disp_ready[0]),
    .disp_0_data   (disp_data[0]),
    .disp_0_quad   (disp_quad[0]),
    .disp_0_head   (disp_head[0]),
    .disp_0_last   (disp_last[0]),
    .disp_1_valid  (disp_valid[1]),
    .disp_1_ready  (disp_ready[1]),
    .disp_1_data   (disp_data[1]),
    .disp_1_quad   (disp_quad[1]),
    .disp_1_head   (disp_head[1]),
    .disp_1_last   (disp_last[1]),
    .disp_2_valid  (disp_valid[2]),
    .disp_2_ready  (disp_ready[2]),
    .disp_2_data   (disp_data[2]),
    .disp_2_quad   (disp_quad[2]),
    .disp_2_head   (disp_head[2]),
    .disp_2_last   (disp_last[2]),
    .disp_3_valid  (disp_valid[3]),
    .disp_3_ready  (disp_ready[3]),
    .disp_3_data   (disp_data[3]),
    .disp_3_quad   (disp_quad[3]),
    .disp_3_head   (disp_head[3]),
    .disp_3_last   (disp_last[3]),
    .disp_4_valid  (disp_valid[4]),
    .disp_4_ready  (disp_ready[4]),
    .disp_4_data   (disp_data[4]),
    .disp_4_quad   (disp_quad[4]),
    .disp_4_head   (disp_head[4]),
    .disp_4_last   (disp_last[4]),
    .disp_5_valid  (disp_valid[5]),
    .disp_5_ready  (disp_ready[5]),
    .disp_5_data   (disp_data[5]),
    .disp_5_quad   (disp_quad[5]),
    .disp_5_head   (disp_head[5]),
    .disp_5_last   (disp_last[5]),
    .disp_6_valid  (disp_valid[6]),
    .disp_6_ready  (disp_ready[6]),
    .disp_6_data   (disp_data[6]),
    .disp_6_quad   (disp_quad[6]),
    .disp_6_head   (disp_head[6]),
    .disp_6_last   (disp_last[6]),
    .disp_7_valid  (disp_valid[7]),
    .disp_7_ready  (disp_ready[7]),
    .disp_7_data   (disp_data[7]),
    .disp_7_quad   (disp_quad[7]),
    .disp_7_head   (disp_head[7]),
    .disp_7_last   (disp_last[7]),
    .l1_0_in       (l1_in[0]),
    .l1_0_out      (l1_out[0]),
    .l1_1_in       (l1_in[1]),
    .l1_1_out      (l1_out[1]),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // Both clocks change in one step of this process, so that every aclk
  // edge falls on a clk edge with no delta between them.
  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Run settings. The program writes these at falling clk edges, so the
  // engine sees each change from the next rising edge on.

  gen_t gen_kind;
  int gap_percent;
  int long_gap_percent;
  int ready_kind;
  bit l1_invert;
  bit junk_fields;
  bit [1:0] l2_run;
  longint burst_limit[2];
  int malform_wanted[2];
  bit [7:0] disp_hold;
  bit mon_on;
  bit fill_off_check;
  longint fill_off_from;
  bit virus_check;
  longint window_from;
  longint window_to;

  // core reset window, as edge numbers
  longint rst_e0;
  int rst_len;

  // engine state

  longint cycle;
  int errors;

  // L2 drivers
  bit [1:0] drv_busy;
  int drv_pos[2];
  int drv_delay[2];
  bit [1:0] drv_bad;
  job_t drv_job[2];
  longint bursts_started[2];
  int malform_sent[2];
  bit [1:0] fill_taken;

  // scoreboard, fill side
  int sb_pos[2];
  longint sb_bursts[2];
  job_t sb_job[2];
  longint beats_accepted[2];
  longint window_beats;
  longint first_beat[2];
  longint virus_misses;

  // scoreboard, dispatch side
  wave_t expected[8][$];
  int tile_waves[8][$];
  int beat_index[8];
  longint tile_wave_count[8];
  bit [7:0] wave_bad;
  bit [7:0] held;
  logic [7:0][255:0] held_data;
  logic [7:0][19:0] held_quad;
  logic [7:0][32:0] held_head;
  logic [7:0] held_last;

  // dispatch ready policy
  bit [7:0] ready_state;
  int ready_timer[8];

  // L1 slice inputs as sampled, by edge
  logic [1:0][511:0] l1_seen[8];

  // event totals and their history by edge
  longint filled_total;
  longint waves_total;
  longint stalls_total;
  longint retired_total;
  int unsigned history[4][HISTORY];

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("[%0d] ERROR %s", cycle, text);
    else if (errors == 41)
      $display("[%0d] further errors not shown", cycle);
  endfunction

  function automatic string head_text(logic [32:0] head);
    return $sformatf("m%0d x%0d y%0d n%0d c%02h", head[4:0], head[12:5], head[20:13], head[24:21], head[32:25]);
  endfunction

  // take one accepted L2 beat into the burst being collected
  task automatic collect_beat(int c);
    int tile;
    wave_q_t waves;

    sb_job[c].words[16 * sb_pos[c] +: 16] = l2_data[c];
    if (sb_pos[c] == 0) begin
      sb_job[c].list = l2_list[c];
      sb_job[c].x = l2_x[c];
      sb_job[c].y = l2_y[c];
    end
    sb_pos[c]++;
    if (sb_pos[c] < 16)
      return;

    // the burst is complete, so queue the model's waves at its tile
    tile = 4 * c + int'(sb_bursts[c] % 4);
    waves = screen_tile_waves(sb_job[c].words, sb_job[c].list, sb_job[c].x, sb_job[c].y);
    sb_bursts[c]++;
    sb_pos[c] = 0;
    filled_total++;
    foreach (waves[i])
      expected[tile].push_back(waves[i]);
    if (waves.size() == 0)
      retired_total++;
    else
      tile_waves[tile].push_back(waves.size());
  endtask

  task automatic watch_fill(int c, longint now, bit quiet);
    fill_taken[c] = l2_valid[c] && l2_ready[c];
    if (l2_valid[c] && !l2_ready[c])
      stalls_total++;
    if (!mon_on)
      return;

    if (quiet) begin
      if (l2_ready[c])
        fail($sformatf("l2_%0d_ready is 1 while the core is in reset", c));
      fill_taken[c] = 1'b0;
      return;
    end
    if (sb_pos[c] != 0 && !l2_ready[c] && now != rst_e0 + 4)
      fail($sformatf("l2_%0d_ready dropped within a burst at beat %0d", c, sb_pos[c]));
    if (fill_off_check && now >= fill_off_from && sb_pos[c] == 0 && l2_ready[c])
      fail($sformatf("l2_%0d_ready is 1 between bursts with FILL_EN at 0", c));

    if (virus_check) begin
      if (first_beat[c] < 0) begin
        if (fill_taken[c])
          first_beat[c] = now;
      end else if (now < first_beat[c] + VIRUS_CYCLES && !fill_taken[c]) begin
        virus_misses++;
        if (virus_misses <= 5)
          fail($sformatf("L2 port %0d took no beat in virus cycle %0d", c, now - first_beat[c]));
      end
    end

    if (fill_taken[c]) begin
      beats_accepted[c]++;
      if (now >= window_from && now < window_to)
        window_beats++;
      collect_beat(c);
    end
  endtask

  task automatic check_beat(int t);
    wave_t wave;
    int b;
    string lanes;

    if (expected[t].size() == 0) begin
      fail($sformatf("tile %0d sent a beat with no wave expected (%s last %0d)", t, head_text(disp_head[t]),
                     disp_last[t]));
      return;
    end
    wave = expected[t][0];
    b = beat_index[t];

    if (!wave_bad[t] && (disp_head[t] != wave.head || disp_quad[t] != wave.quad[b] ||
                         disp_data[t] != wave.data[b] || disp_last[t] != (b == 3))) begin
      wave_bad[t] = 1'b1;
      lanes = "";
      for (int l = 0; l < 8; l++)
        if (disp_data[t][32 * l +: 32] != wave.data[b][32 * l +: 32])
          lanes = {lanes, $sformatf(" %0d:%08h/%08h", l, disp_data[t][32 * l +: 32], wave.data[b][32 * l +: 32])};
      fail($sformatf("tile %0d wave %0d beat %0d: head %s expected %s, quad %05h expected %05h, last %0d, lanes%s",
                     t, tile_wave_count[t], b, head_text(disp_head[t]), head_text(wave.head), disp_quad[t],
                     wave.quad[b], disp_last[t], lanes == "" ? " equal" : lanes));
    end

    beat_index[t]++;
    if (beat_index[t] < 4)
      return;

    // the wave is complete
    beat_index[t] = 0;
    wave_bad[t] = 1'b0;
    void'(expected[t].pop_front());
    tile_wave_count[t]++;
    tile_waves[t][0]--;
    if (tile_waves[t][0] == 0) begin
      void'(tile_waves[t].pop_front());
      retired_total++;
    end
  endtask

  task automatic watch_dispatch(int t, bit quiet);
    if (disp_valid[t] && disp_ready[t] && disp_last[t])
      waves_total++;
    if (!mon_on)
      return;

    if (quiet) begin
      if (disp_valid[t])
        fail($sformatf("disp_%0d_valid is 1 while the core is in reset", t));
      held[t] = 1'b0;
      return;
    end

    // a beat that was not taken must stay as it was
    if (held[t]) begin
      if (!disp_valid[t])
        fail($sformatf("disp_%0d_valid dropped before the beat was taken", t));
      else if (disp_data[t] != held_data[t] || disp_quad[t] != held_quad[t] || disp_head[t] != held_head[t] ||
               disp_last[t] != held_last[t])
        fail($sformatf("disp_%0d beat changed before it was taken", t));
    end
    held[t] = disp_valid[t] && !disp_ready[t];
    held_data[t] = disp_data[t];
    held_quad[t] = disp_quad[t];
    held_head[t] = disp_head[t];
    held_last[t] = disp_last[t];

    if (disp_valid[t] && disp_ready[t])
      check_beat(t);
  endtask

  task automatic watch_l1(longint now);
    l1_seen[now % 8] = l1_in;
    if (now < 8)
      return;
    for (int c = 0; c < 2; c++)
      if (l1_out[c] != l1_seen[(now - 4) % 8][c])
        fail($sformatf("l1_%0d_out differs from l1_%0d_in four cycles earlier (bits %h)", c, c,
                       l1_out[c] ^ l1_seen[(now - 4) % 8][c]));
  endtask

  // the core reset drops every burst, screen tile and wave
  task automatic flush();
    fill_taken = '0;
    for (int c = 0; c < 2; c++) begin
      sb_pos[c] = 0;
      sb_bursts[c] = 0;
      drv_busy[c] = 1'b0;
      drv_pos[c] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      retired_total += tile_waves[t].size();
      expected[t].delete();
      tile_waves[t].delete();
      beat_index[t] = 0;
      wave_bad[t] = 1'b0;
      held[t] = 1'b0;
    end
  endtask

  task automatic drive_fill(int c);
    bit valid;
    bit first;
    bit last;

    if (fill_taken[c]) begin
      drv_pos[c]++;
      if (drv_pos[c] == 16)
        drv_busy[c] = 1'b0;
    end

    // withdraw a burst that has not started once the run stops
    if (drv_busy[c] && drv_pos[c] == 0 && !l2_run[c])
      drv_busy[c] = 1'b0;

    // start the next burst
    if (!drv_busy[c] && l2_run[c] && (burst_limit[c] < 0 || bursts_started[c] < burst_limit[c])) begin
      drv_job[c] = make_job(gen_kind);
      drv_busy[c] = 1'b1;
      drv_pos[c] = 0;
      drv_bad[c] = malform_sent[c] < malform_wanted[c];
      if (drv_bad[c])
        malform_sent[c]++;
      bursts_started[c]++;
      if (chance(long_gap_percent))
        drv_delay[c] = between(5, 60);
    end

    valid = drv_busy[c] && drv_delay[c] == 0 && !chance(gap_percent);
    if (drv_delay[c] > 0)
      drv_delay[c]--;

    first = drv_pos[c] == 0;
    last = drv_pos[c] == 15;
    if (drv_bad[c] && drv_pos[c] == 0)
      first = 1'b0;
    if (drv_bad[c] && drv_pos[c] == 3)
      last = 1'b1;

    l2_valid[c] <= valid;
    if (valid) begin
      l2_data[c] <= drv_job[c].words[16 * drv_pos[c] +: 16];
      l2_first[c] <= first;
      l2_last[c] <= last;
      if (drv_pos[c] == 0 || !junk_fields) begin
        l2_list[c] <= drv_job[c].list;
        l2_x[c] <= drv_job[c].x;
        l2_y[c] <= drv_job[c].y;
      end else begin
        l2_list[c] <= {14'(rand32()), rand32()};
        l2_x[c] <= 8'(rand32());
        l2_y[c] <= 8'(rand32());
      end
    end else if (junk_fields) begin
      l2_data[c] <= rand512();
      l2_first[c] <= rand32() % 2 == 0;
      l2_last[c] <= rand32() % 2 == 0;
      l2_list[c] <= {14'(rand32()), rand32()};
    end
  endtask

  task automatic drive_ready(int t);
    bit ready;
    if (ready_timer[t] <= 0) begin
      ready_state[t] = !ready_state[t];
      if (ready_kind == READY_BURSTS)
        ready_timer[t] = ready_state[t] ? between(20, 200) : between(10, 300);
      else
        ready_timer[t] = ready_state[t] ? between(1, 40) : between(1, 12);
    end
    ready_timer[t]--;

    // READY_LAST_HELD takes three beats of a wave and holds the fourth
    case (ready_kind)
      READY_BURSTS:    ready = ready_state[t];
      READY_RANDOM:    ready = ready_state[t] && !chance(20);
      READY_LAST_HELD: ready = beat_index[t] != 3;
      default:         ready = 1'b1;
    endcase
    disp_ready[t] <= ready && !disp_hold[t];
  endtask

  // The core logic takes the reset at edges rst_e0 + 4 to rst_e0 + rst_len + 3,
  // so the edges after the first of them sample reset state at the ports.
  always @(posedge clk) begin
    longint now;
    bit quiet;

    now = cycle;
    quiet = now >= rst_e0 + 5 && now <= rst_e0 + rst_len + 3;

    for (int c = 0; c < 2; c++)
      watch_fill(c, now, quiet);
    for (int t = 0; t < 8; t++)
      watch_dispatch(t, quiet);
    watch_l1(now);

    if (now == rst_e0 + 4)
      flush();

    if (now < HISTORY) begin
      history[KIND_FILLED][now] = 32'(filled_total);
      history[KIND_WAVES][now] = 32'(waves_total);
      history[KIND_STALLS][now] = 32'(stalls_total);
      history[KIND_RETIRED][now] = 32'(retired_total);
    end

    if (mon_on && now % 2000 == 0)
      $display("[%0d] progress: beats %0d/%0d, screen tiles %0d, waves %0d, errors %0d", now, beats_accepted[0],
               beats_accepted[1], filled_total, waves_total, errors);

    for (int c = 0; c < 2; c++)
      drive_fill(c);
    for (int t = 0; t < 8; t++)
      drive_ready(t);
    for (int c = 0; c < 2; c++)
      l1_in[c] <= l1_invert ? ~l1_in[c] : rand512();

    cycle <= cycle + 1;
  end

  // AXI4-Lite monitor state

  bit axi_mon_on;
  int aclk_parity;
  bit ares_seen1;
  bit ares_seen2;
  bit aw_ready_before;
  bit ar_ready_before;
  bit b_waiting;
  bit r_waiting;
  bit b_due;
  bit r_due;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  longint aw_edge;
  bit aw_at_reset;
  longint b_edge;
  logic [1:0] b_resp;
  longint ar_edge;
  longint r_edge;
  logic [31:0] r_data;
  logic [1:0] r_resp;

  always @(posedge aclk) begin
    longint now;
    bit quiet;
    bit reset_now;
    bit aw_take;
    bit ar_take;

    now = cycle;
    aclk_parity = int'(now % 2);
    quiet = !ares_seen1 || !ares_seen2;
    reset_now = !ares_seen1;
    aw_take = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
    ar_take = axi_arvalid && axi_arready;

    // The reset acts at the first edge that samples aresetn low, so the
    // cycle that this edge opens already carries no valid or ready.
    if (axi_mon_on) begin
      if (reset_now) begin
        if (axi_bvalid)
          fail("axi_bvalid is 1 in an aclk cycle opened by an edge that sampled aresetn low");
        if (axi_rvalid)
          fail("axi_rvalid is 1 in an aclk cycle opened by an edge that sampled aresetn low");
        if (axi_awready || axi_wready || axi_arready)
          fail("AXI4-Lite ready in an aclk cycle opened by an edge that sampled aresetn low");
      end else if (quiet) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail("AXI4-Lite ready or response while the register block is in reset");
      end else begin
        if (axi_awready != axi_wready)
          fail("awready and wready differ");
        if (axi_awready && aw_ready_before)
          fail("awready high for more than one cycle");
        if (axi_arready && ar_ready_before)
          fail("arready high for more than one cycle");
        if (b_due && !axi_bvalid)
          fail("no write response in the cycle after the write was accepted");
        if (r_due && !axi_rvalid)
          fail("no read data in the cycle after the read was accepted");
        if (axi_bvalid && !b_waiting)
          fail("write response with no write accepted");
        if (axi_rvalid && !r_waiting)
          fail("read data with no read accepted");
        if (b_held && (!axi_bvalid || axi_bresp != b_held_resp))
          fail("write response changed before it was taken");
        if (r_held && (!axi_rvalid || axi_rresp != r_held_resp || axi_rdata != r_held_data))
          fail("read data changed before it was taken");
        if (aw_take && b_waiting)
          fail("write accepted while a write response is waiting");
        if (ar_take && r_waiting)
          fail("read accepted while read data is waiting");
      end
    end

    // handshakes of this edge
    b_due = 1'b0;
    r_due = 1'b0;
    if (axi_bvalid && axi_bready && !quiet) begin
      b_edge = now;
      b_resp = axi_bresp;
      b_waiting = 1'b0;
    end
    if (axi_rvalid && axi_rready && !quiet) begin
      r_edge = now;
      r_data = axi_rdata;
      r_resp = axi_rresp;
      r_waiting = 1'b0;
    end
    if (aw_take && !quiet) begin
      aw_edge = now;
      aw_at_reset = reset_now;
      b_waiting = 1'b1;
      b_due = 1'b1;
    end
    if (ar_take && !quiet) begin
      ar_edge = now;
      r_waiting = 1'b1;
      r_due = 1'b1;
    end
    b_held = axi_bvalid && !axi_bready;
    b_held_resp = axi_bresp;
    r_held = axi_rvalid && !axi_rready;
    r_held_resp = axi_rresp;
    r_held_data = axi_rdata;
    aw_ready_before = axi_awready;
    ar_ready_before = axi_arready;

    // drop what was under way when the reset acted
    if (reset_now) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      b_due = 1'b0;
      r_due = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      aw_ready_before = 1'b0;
      ar_ready_before = 1'b0;
    end

    ares_seen2 = ares_seen1;
    ares_seen1 = aresetn;
  end

  // The program runs at falling clk edges, where cycle already holds the
  // number of the next rising edge.

  typedef struct {
    longint from;
    longint to;
    bit group;
    bit must;
  } zero_t;

  typedef longint edge_q_t[$];

  zero_t zeros[$];
  logic [31:0] ctrl_value;
  logic [31:0] scratch_value;
  bit l2_error_expected;
  longint write_latency;
  longint read_latency;

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic longint hist(int kind, longint at);
    if (at < 0)
      return 0;
    return longint'(history[kind][at]);
  endfunction

  // edges at which a counter may last have been set to zero, seen at edge s
  function automatic edge_q_t zero_candidates(longint s);
    edge_q_t candidates;
    edge_q_t kept;
    longint definite;
    longint floor;

    definite = -1;
    foreach (zeros[i])
      if (!zeros[i].group && zeros[i].from <= s) begin
        longint last;
        last = zeros[i].to < s ? zeros[i].to : s;
        if (last > definite)
          definite = last;
      end
    candidates.push_back(definite);

    floor = -1;
    foreach (zeros[i])
      if (zeros[i].group) begin
        for (longint e = zeros[i].from; e <= zeros[i].to; e++)
          if (e > definite && e <= s)
            candidates.push_back(e);
        if (zeros[i].must && zeros[i].from > definite && zeros[i].to <= s && zeros[i].from > floor)
          floor = zeros[i].from;
      end

    foreach (candidates[i])
      if (candidates[i] >= floor)
        kept.push_back(candidates[i]);
    return kept;
  endfunction

  function automatic longint last_zero(longint s);
    edge_q_t candidates;
    candidates = zero_candidates(s);
    return candidates[candidates.size() - 1];
  endfunction

  // A counter read accepted at edge at counts the events of the cycles that
  // ended three or more edges before it.
  localparam int COUNTER_LAG = 3;

  function automatic bit counter_ok(int kind, logic [31:0] value, longint at);
    edge_q_t candidates;
    candidates = zero_candidates(at - COUNTER_LAG);
    foreach (candidates[i])
      if (32'(hist(kind, at - COUNTER_LAG) - hist(kind, candidates[i])) == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // DONE when nothing is in flight: every screen tile filled since the
  // zero, plus at most those that were in flight at the zero
  function automatic bit done_ok(logic [31:0] value, longint at);
    edge_q_t candidates;
    candidates = zero_candidates(at);
    foreach (candidates[i]) begin
      longint low;
      longint high;
      low = hist(KIND_FILLED, at) - hist(KIND_FILLED, candidates[i]);
      high = low + hist(KIND_FILLED, candidates[i]) - hist(KIND_RETIRED, candidates[i]);
      if (longint'(value) >= low && longint'(value) <= high)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint first_aclk_edge(longint from);
    return int'(from % 2) == aclk_parity ? from : from + 1;
  endfunction

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output longint accepted);
    longint offered;
    offered = cycle;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do
      step(1);
    while (aw_edge < offered);
    accepted = aw_edge;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    do
      step(1);
    while (b_edge <= accepted);
    resp = b_resp;
    axi_bready = 1'b0;
    write_latency = accepted - first_aclk_edge(offered);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output longint accepted);
    longint offered;
    offered = cycle;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    do
      step(1);
    while (ar_edge < offered);
    accepted = ar_edge;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do
      step(1);
    while (r_edge <= accepted);
    data = r_data;
    resp = r_resp;
    axi_rready = 1'b0;
    read_latency = accepted - first_aclk_edge(offered);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    longint accepted;
    axi_write(addr, data, strb, resp, accepted);
    if (resp != (addr > REG_SCRATCH + 3 ? 2'b10 : 2'b00))
      fail($sformatf("write to 0x%02h answered %0d", addr, resp));
    if (addr[7:2] == REG_CTRL[7:2]) begin
      if (strb[0]) begin
        ctrl_value[0] = data[0];
        // CLEAR acts once: the events of the cycle that ends one edge after
        // the accepting edge are the first that it drops
        if (data[1]) begin
          zeros.push_back('{accepted + 1, accepted + 1, 1'b1, 1'b1});
          l2_error_expected = 1'b0;
        end
      end
    end
    if (addr[7:2] == REG_SCRATCH[7:2])
      for (int b = 0; b < 4; b++)
        if (strb[b])
          scratch_value[8 * b +: 8] = data[8 * b +: 8];
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] expected_value, logic [31:0] mask, string name);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    axi_read(addr, data, resp, accepted);
    if (resp != 2'b00)
      fail($sformatf("read of %s answered %0d", name, resp));
    if ((data & mask) != (expected_value & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected_value, mask));
  endtask

  task automatic counter_check(logic [7:0] addr, int kind, string name);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    axi_read(addr, data, resp, accepted);
    if (resp != 2'b00 || !counter_ok(kind, data, accepted)) begin
      longint zero;
      zero = last_zero(accepted - COUNTER_LAG);
      fail($sformatf("%s reads %0d at edge %0d, bench counts %0d since the last zero at edge %0d", name, data,
                     accepted, hist(kind, accepted - COUNTER_LAG) - hist(kind, zero), zero));
    end
  endtask

  task automatic done_check();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    axi_read(REG_DONE, data, resp, accepted);
    if (resp != 2'b00 || !done_ok(data, accepted))
      fail($sformatf("DONE reads %0d, bench has %0d screen tiles filled since the last zero", data,
                     hist(KIND_FILLED, accepted) - hist(KIND_FILLED, last_zero(accepted))));
  endtask

  task automatic counters_check();
    counter_check(REG_FILLED, KIND_FILLED, "FILLED");
    counter_check(REG_WAVES, KIND_WAVES, "WAVES");
    counter_check(REG_STALLS, KIND_STALLS, "STALLS");
  endtask

  // The counters are zero at every edge of the reset. At the edge before,
  // the reset has reached the units and a counter may already read zero.
  function automatic void core_reset_zeros();
    zeros.push_back('{rst_e0 + 3, rst_e0 + 3, 1'b1, 1'b0});
    zeros.push_back('{rst_e0 + 4, rst_e0 + rst_len + 3, 1'b0, 1'b0});
  endfunction

  // core reset at its minimum length; returns in the cycle in which rst_n rises
  task automatic core_reset(int length);
    rst_e0 = cycle;
    rst_len = length;
    rst_n = 1'b0;
    core_reset_zeros();
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic align_aclk();
    while (int'(cycle % 2) != aclk_parity)
      step(1);
  endtask

  // register reset at its minimum length; returns in the cycle in which aresetn rises
  task automatic axi_reset(int length);
    align_aclk();
    aresetn = 1'b0;
    step(2 * length);
    aresetn = 1'b1;
    ctrl_value = 32'h1;
    scratch_value = 32'h0;
  endtask

  task automatic wait_until_idle(int limit);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = drv_busy != 2'b00;
      for (int t = 0; t < 8; t++)
        if (expected[t].size() != 0)
          busy = 1'b1;
      if (busy)
        step(1);
      waited++;
    end while (busy && waited < limit);
    if (busy)
      for (int t = 0; t < 8; t++)
        if (expected[t].size() != 0)
          fail($sformatf("tile %0d still owes %0d waves after %0d cycles", t, expected[t].size(), limit));
    if (drv_busy != 2'b00)
      fail("an L2 burst did not finish");
  endtask

  // stop the L2, let every wave come out and check the registers
  task automatic drain_and_check();
    $display("[%0d] draining", cycle);
    l2_run = 2'b00;
    ready_kind = READY_ALWAYS;
    disp_hold = 8'h00;
    wait_until_idle(3000);
    step(40);
    for (int t = 0; t < 8; t++)
      if (expected[t].size() != 0 || disp_valid[t])
        fail($sformatf("tile %0d not idle after the drain", t));
    $display("[%0d] drained: %0d screen tiles, %0d waves, %0d L2 stall cycles; checking registers", cycle,
             filled_total, waves_total, stalls_total);
    reg_check(REG_STATUS, {30'b0, l2_error_expected, 1'b0}, 32'h0000_FF03, "STATUS");
    counters_check();
    done_check();
    reg_check(REG_CTRL, ctrl_value & 32'h1, 32'h3, "CTRL");
    reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH");
  endtask

  task automatic start_traffic(gen_t kind, int ready, int gap, int long_gap);
    gen_kind = kind;
    ready_kind = ready;
    gap_percent = gap;
    long_gap_percent = long_gap;
    l2_run = 2'b11;
  endtask

  task automatic measure_fill(string figure, int warm_up, int window);
    real pixels_per_cycle;
    while (beats_accepted[0] == 0 && beats_accepted[1] == 0)
      step(1);
    window_from = cycle + warm_up;
    window_to = window_from + window;
    $display("[%0d] warming up for %0d cycles, then measuring %0d cycles", cycle, warm_up, window);
    while (cycle <= window_to)
      step(1);
    pixels_per_cycle = 16.0 * real'(window_beats) / real'(window);
    $display("FIGURE %s %0.3f", figure, pixels_per_cycle);
    if (pixels_per_cycle < 32.0)
      fail($sformatf("%s is %0.3f, below 32.0", figure, pixels_per_cycle));
  endtask

  task automatic run_workload();
    start_traffic(GEN_WORKLOAD, READY_ALWAYS, 0, 0);
    measure_fill("fill_pixels_per_cycle", 1200, 3000);
  endtask

  task automatic run_uneven();
    start_traffic(GEN_UNEVEN, READY_ALWAYS, 0, 0);
    measure_fill("uneven_pixels_per_cycle", 1000, 3000);
  endtask

  task automatic run_virus();
    l1_invert = 1'b1;
    junk_fields = 1'b1;
    virus_check = 1'b1;
    start_traffic(GEN_VIRUS, READY_ALWAYS, 0, 0);
    while (first_beat[0] < 0 || first_beat[1] < 0)
      step(1);
    $display("[%0d] virus traffic started", cycle);
    while (cycle < first_beat[0] + VIRUS_CYCLES || cycle < first_beat[1] + VIRUS_CYCLES)
      step(1);
    $display("[%0d] virus: %0d cycles without a beat on a port", cycle, virus_misses);
    virus_check = 1'b0;
  endtask

  task automatic run_random_traffic(gen_t kind, int ready, int gap, int cycles);
    junk_fields = 1'b1;
    start_traffic(kind, ready, gap, 5);
    for (int part = 0; part < 4; part++) begin
      step(cycles / 4);
      $display("[%0d] mid-traffic counter check", cycle);
      counters_check();
    end
  endtask

  // reset in mid-traffic and check what survives
  task automatic reset_in_traffic(string when);
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;

    $display("[%0d] rst_n for 8 cycles %s (burst beats %0d and %0d, dispatch valid %02h)", cycle, when, sb_pos[0],
             sb_pos[1], disp_valid);
    core_reset(8);

    // read in the first cycle after rst_n rises, while the core is still in reset
    axi_read(REG_STATUS, data, resp, accepted);
    if (accepted <= rst_e0 + rst_len + 3 && data[15:0] != 16'h0)
      fail($sformatf("STATUS reads %08h in reset, expected idle", data));
    counters_check();
    reg_check(REG_CTRL, ctrl_value & 32'h1, 32'h3, "CTRL after rst_n");
    reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH after rst_n");
  endtask

  task automatic run_reset_core();
    int waited;

    reg_write(REG_SCRATCH, rand32());
    start_traffic(GEN_MIXED, READY_RANDOM, 0, 0);
    step(500);

    // during bursts on both ports and dispatch on some tile
    waited = 0;
    while (waited < 400 && !(sb_pos[0] inside {[3:11]} && sb_pos[1] inside {[3:11]} && disp_valid != 0)) begin
      step(1);
      waited++;
    end
    reset_in_traffic("during bursts on both ports");
    step(600);

    // with waves queued behind stalled dispatch
    disp_hold = 8'hFF;
    step(150);
    reset_in_traffic("with dispatch held");
    disp_hold = 8'h00;
    step(400);

    // right after a burst completes, before its tile reads it
    begin
      longint filled_before;
      filled_before = filled_total;
      while (filled_total == filled_before)
        step(1);
    end
    reset_in_traffic("just after a burst ends");
    step(400);

    // FILL_EN survives rst_n and keeps the ports closed
    reg_write(REG_CTRL, 32'h0);
    step(40);
    reset_in_traffic("with FILL_EN at 0");
    fill_off_from = cycle;
    fill_off_check = 1'b1;
    step(120);
    counters_check();
    fill_off_check = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    step(500);
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;

    start_traffic(GEN_WORKLOAD, READY_ALWAYS, 10, 0);
    reg_write(REG_SCRATCH, 32'hA5C3_0F96);
    step(300);

    // responses waiting on both channels
    $display("[%0d] aresetn with a write response and read data waiting", cycle);
    axi_awaddr = REG_SCRATCH;
    axi_wdata = 32'h1234_5678;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = REG_FILLED;
    axi_arvalid = 1'b1;
    step(8);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    step(4);
    if (!axi_bvalid || !axi_rvalid)
      fail("write response or read data not waiting before aresetn");
    axi_reset(2);

    // access in the first aclk cycle after the reset
    axi_read(REG_CTRL, data, resp, accepted);
    if (data != 32'h1)
      fail($sformatf("CTRL reads %08h after aresetn, expected reset value 1", data));
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after aresetn");
    counters_check();
    reg_check(REG_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after aresetn");
    step(200);

    // write and read taken one aclk cycle apart, both responses waiting
    $display("[%0d] aresetn with a SCRATCH write response and an ID read waiting", cycle);
    reg_write(REG_SCRATCH, 32'h0F1E_2D3C);
    align_aclk();
    begin
      longint offered;
      longint reset_edge;
      bit [1:0] valid_seen;

      // offer the write, and the read once the write is sure to be taken
      offered = cycle;
      axi_awaddr = REG_SCRATCH;
      axi_wdata = 32'hC3D2_E1F0;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      while (!axi_awready)
        step(1);
      axi_araddr = REG_ID;
      axi_arvalid = 1'b1;
      while (aw_edge < offered)
        step(1);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      while (ar_edge <= aw_edge)
        step(1);
      axi_arvalid = 1'b0;
      if (ar_edge != aw_edge + 2)
        fail($sformatf("read of ID taken at edge %0d, expected one aclk cycle after the write at %0d", ar_edge,
                       aw_edge));

      // drive aresetn low after the next aclk edge
      step(2);
      if (!axi_bvalid || !axi_rvalid)
        fail("write response or read data not waiting before aresetn");
      aresetn = 1'b0;
      reset_edge = cycle + 1;
      $display("[%0d] aresetn first sampled low at edge %0d", cycle, reset_edge);

      // check both clk halves of the first aclk cycle in reset
      step(1);
      valid_seen = 2'b00;
      for (int half = 0; half < 2; half++) begin
        step(1);
        valid_seen |= {axi_bvalid, axi_rvalid};
      end
      if (valid_seen[1])
        fail($sformatf("axi_bvalid is 1 in the aclk cycle after edge %0d, which sampled aresetn low", reset_edge));
      if (valid_seen[0])
        fail($sformatf("axi_rvalid is 1 in the aclk cycle after edge %0d, which sampled aresetn low", reset_edge));

      // hold the reset for its minimum of two aclk cycles
      step(1);
      aresetn = 1'b1;
      ctrl_value = 32'h1;
      scratch_value = 32'h0;
    end
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after aresetn with responses waiting");
    reg_check(REG_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after aresetn with responses waiting");
    step(200);

    // a write offered through the reset is taken only after it
    $display("[%0d] aresetn with a write offered", cycle);
    reg_write(REG_SCRATCH, 32'h5A5A_0F0F);
    align_aclk();
    axi_awaddr = REG_SCRATCH;
    axi_wdata = 32'h3C3C_A5A5;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    aresetn = 1'b0;
    step(4);
    aresetn = 1'b1;
    begin
      longint offered;
      offered = cycle - 4;
      while (aw_edge < offered)
        step(1);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b1;
      while (b_edge <= aw_edge)
        step(1);
      axi_bready = 1'b0;
    end
    ctrl_value = 32'h1;
    reg_check(REG_SCRATCH, 32'h3C3C_A5A5, 32'hFFFF_FFFF, "SCRATCH written after aresetn");
    scratch_value = 32'h3C3C_A5A5;
    counters_check();
    step(200);

    // FILL_EN returns to 1, so the ports open again
    $display("[%0d] aresetn with FILL_EN at 0", cycle);
    reg_write(REG_CTRL, 32'h0);
    step(100);
    counters_check();
    axi_reset(2);
    reg_check(REG_CTRL, 32'h1, 32'h3, "CTRL after aresetn");
    step(300);
    counters_check();
  endtask

  // write CTRL and place resets relative to the expected accepting edge
  task automatic write_with_resets(logic [31:0] value, bit use_rst, longint rst_fall, bit use_ares,
                                   longint ares_fall);
    longint offer;
    longint predicted;
    longint accepted;
    bit offered;
    bit taken;
    bit answered;
    int waited;

    align_aclk();
    offer = cycle + 24;
    predicted = offer + write_latency;
    offered = 1'b0;
    taken = 1'b0;
    answered = 1'b0;
    accepted = -1;
    waited = 0;
    while (waited < 200) begin
      longint next;
      next = cycle;
      if (use_rst && next == predicted + rst_fall) begin
        rst_e0 = next;
        rst_len = 8;
        rst_n = 1'b0;
        core_reset_zeros();
      end
      if (use_rst && next == predicted + rst_fall + 8)
        rst_n = 1'b1;
      if (use_ares && next == predicted + ares_fall)
        aresetn = 1'b0;
      if (use_ares && next == predicted + ares_fall + 4)
        aresetn = 1'b1;
      if (next == offer) begin
        axi_awaddr = REG_CTRL;
        axi_wdata = value;
        axi_wstrb = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        offered = 1'b1;
      end
      if (offered && !taken && aw_edge >= offer) begin
        taken = 1'b1;
        accepted = aw_edge;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b1;
        if (value[1])
          zeros.push_back('{accepted + 1, accepted + 2, 1'b1, !aw_at_reset});
      end
      if (taken && b_edge > accepted)
        answered = 1'b1;
      if (taken && (answered || cycle > accepted + 12) && cycle > predicted + 24)
        break;
      step(1);
      waited++;
    end
    axi_bready = 1'b0;
    if (!taken)
      fail("CTRL write was never accepted");

    // The response registers reset at the first aclk edge that samples
    // aresetn low, so a write taken at that edge gets no response.
    ctrl_value = value & 32'h1;
    if (use_ares) begin
      scratch_value = 32'h0;
      if (accepted <= predicted + ares_fall + 2)
        ctrl_value = 32'h1;
    end
    if (!answered && !(use_ares && accepted == predicted + ares_fall))
      fail("CTRL write got no response");
    if (accepted != predicted)
      $display("[%0d] note: write accepted at edge %0d, predicted %0d", cycle, accepted, predicted);
  endtask

  // read STALLS with rst_n placed relative to the expected accepting edge
  task automatic read_with_reset(longint rst_fall);
    longint offer;
    longint predicted;
    bit offered;
    bit taken;
    int waited;

    align_aclk();
    offer = cycle + 24;
    predicted = offer + read_latency;
    offered = 1'b0;
    taken = 1'b0;
    waited = 0;
    while (waited < 200) begin
      longint next;
      next = cycle;
      if (next == predicted + rst_fall) begin
        rst_e0 = next;
        rst_len = 8;
        rst_n = 1'b0;
        core_reset_zeros();
      end
      if (next == predicted + rst_fall + 8)
        rst_n = 1'b1;
      if (next == offer) begin
        axi_araddr = REG_STALLS;
        axi_arvalid = 1'b1;
        offered = 1'b1;
      end
      if (offered && !taken && ar_edge >= offer) begin
        taken = 1'b1;
        axi_arvalid = 1'b0;
        axi_rready = 1'b1;
      end
      if (taken && r_edge > ar_edge && cycle > predicted + rst_fall + 16)
        break;
      step(1);
      waited++;
    end
    axi_rready = 1'b0;
    if (!taken || r_edge <= ar_edge)
      fail("STALLS read did not complete");
    else if (!counter_ok(KIND_STALLS, r_data, ar_edge))
      fail($sformatf("STALLS reads %0d at edge %0d with rst_n falling at edge %0d", r_data, ar_edge,
                     predicted + rst_fall));
  endtask

  task automatic after_case(string name);
    step(20);
    counters_check();
    reg_check(REG_CTRL, ctrl_value, 32'h3, {"CTRL after ", name});
    reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, {"SCRATCH after ", name});
    if (ctrl_value[0]) begin
      reg_write(REG_CTRL, 32'h0);
      step(24);
    end
  endtask

  task automatic run_reset_both();
    // random start state
    start_traffic(GEN_RANDOM, READY_RANDOM, 20, 5);
    junk_fields = 1'b1;
    reg_write(REG_SCRATCH, rand32());
    step(between(200, 600));

    $display("[%0d] rst_n alone", cycle);
    step(between(1, 40));
    core_reset(8);
    counters_check();
    reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH after rst_n");
    step(between(100, 300));

    $display("[%0d] aresetn alone", cycle);
    reg_write(REG_SCRATCH, rand32());
    step(between(1, 40));
    axi_reset(2);
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after aresetn");
    counters_check();
    step(between(100, 300));

    $display("[%0d] rst_n and aresetn together", cycle);
    reg_write(REG_SCRATCH, rand32());
    align_aclk();
    fork
      core_reset(8);
      axi_reset(2);
    join
    reg_check(REG_CTRL, 32'h1, 32'h3, "CTRL after both resets");
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after both resets");
    counters_check();
    step(between(100, 300));

    // ports held closed, so STALLS counts two events a cycle and shows
    // exactly when each zero acted
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_SCRATCH, rand32());
    gap_percent = 0;
    long_gap_percent = 0;
    step(60);
    for (int k = -2; k <= 3; k++) begin
      $display("[%0d] CLEAR with the core entering reset %0d cycles after it is accepted", cycle, k);
      write_with_resets(32'h2, 1'b1, longint'(k - 4), 1'b0, 0);
      after_case("rst_n entry");
    end
    for (int k = -1; k <= 3; k++) begin
      $display("[%0d] CLEAR with the core leaving reset %0d cycles after it is accepted", cycle, k);
      write_with_resets(32'h2, 1'b1, longint'(k - 12), 1'b0, 0);
      after_case("rst_n exit");
    end
    for (int j = -2; j <= 1; j++) begin
      $display("[%0d] CLEAR with aresetn first sampled %0d aclk cycles from acceptance", cycle, j);
      write_with_resets(32'h2, 1'b0, 0, 1'b1, longint'(2 * j));
      after_case("aresetn");
    end
    for (int k = -2; k <= 2; k++) begin
      $display("[%0d] STALLS read with the core entering reset %0d cycles after it is accepted", cycle, k);
      read_with_reset(longint'(k - 4));
      step(20);
    end

    reg_write(REG_CTRL, 32'h1);
    gap_percent = 20;
    step(400);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] resp;
    longint accepted;
    logic [31:0] value;
    logic [3:0] strb;

    // reset values
    $display("[%0d] register reset values", cycle);
    reg_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS");
    reg_check(REG_FILLED, 32'h0, 32'hFFFF_FFFF, "FILLED");
    reg_check(REG_DONE, 32'h0, 32'hFFFF_FFFF, "DONE");
    reg_check(REG_WAVES, 32'h0, 32'hFFFF_FFFF, "WAVES");
    reg_check(REG_STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS");
    reg_check(REG_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID");
    reg_check(REG_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH");
    reg_check(8'h1B, ID_EXPECTED, 32'hFFFF_FFFF, "ID at offset 0x1B");

    // byte enables
    $display("[%0d] SCRATCH and CTRL with byte enables", cycle);
    for (int n = 0; n < 10; n++) begin
      value = rand32();
      strb = 4'(rand32());
      reg_write(REG_SCRATCH + 8'(n % 4), value, strb);
      reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH");
    end
    reg_write(REG_CTRL, 32'h0, 4'hE);
    reg_check(REG_CTRL, 32'h1, 32'h3, "CTRL after a write without byte 0");
    reg_write(REG_CTRL, 32'hFFFF_FF00, 4'hF);
    reg_check(REG_CTRL, 32'h0, 32'h3, "CTRL with FILL_EN written 0");
    reg_write(REG_CTRL, 32'h1, 4'h1);
    reg_check(REG_CTRL, 32'h1, 32'h3, "CTRL with FILL_EN written 1");

    // read-only registers ignore writes
    $display("[%0d] read-only registers and unmapped offsets", cycle);
    for (logic [7:0] addr = REG_STATUS; addr <= REG_ID; addr += 4)
      reg_write(addr, rand32());
    reg_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a write");
    reg_check(REG_FILLED, 32'h0, 32'hFFFF_FFFF, "FILLED after a write");
    reg_check(REG_DONE, 32'h0, 32'hFFFF_FFFF, "DONE after a write");
    reg_check(REG_WAVES, 32'h0, 32'hFFFF_FFFF, "WAVES after a write");
    reg_check(REG_STALLS, 32'h0, 32'hFFFF_FFFF, "STALLS after a write");
    reg_check(REG_ID, ID_EXPECTED, 32'hFFFF_FFFF, "ID after a write");

    // offsets above 0x1C
    for (int i = 0; i < 5; i++) begin
      logic [7:0] addr;
      addr = i == 0 ? 8'h20 : i == 1 ? 8'h24 : i == 2 ? 8'h3D : i == 3 ? 8'h80 : 8'hFF;
      reg_write(addr, rand32());
      axi_read(addr, data, resp, accepted);
      if (resp != 2'b10 || data != 32'h0)
        fail($sformatf("read of offset 0x%02h gave %08h with response %0d, expected 0 and SLVERR", addr, data, resp));
    end
    reg_check(REG_SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    reg_check(REG_CTRL, 32'h1, 32'h3, "CTRL after unmapped writes");

    // write and read of one register accepted together
    $display("[%0d] write and read accepted in one cycle", cycle);
    for (int n = 0; n < 2; n++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint offered;
      logic [7:0] addr;
      addr = n == 0 ? REG_SCRATCH : REG_CTRL;
      old_value = n == 0 ? scratch_value : ctrl_value;
      new_value = n == 0 ? rand32() : 32'h0;
      align_aclk();
      offered = cycle;
      axi_awaddr = addr;
      axi_wdata = new_value;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_araddr = addr;
      axi_arvalid = 1'b1;
      while (aw_edge < offered || ar_edge < offered) begin
        step(1);
        if (aw_edge >= offered) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_bready = 1'b1;
        end
        if (ar_edge >= offered) begin
          axi_arvalid = 1'b0;
          axi_rready = 1'b1;
        end
      end
      while (b_edge <= aw_edge || r_edge <= ar_edge)
        step(1);
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (aw_edge != ar_edge)
        fail($sformatf("write and read offered together were accepted at edges %0d and %0d", aw_edge, ar_edge));
      else if ((r_data & (n == 0 ? 32'hFFFF_FFFF : 32'h3)) != old_value)
        fail($sformatf("read accepted with a write returned %08h, expected the old value %08h", r_data, old_value));
      if (n == 0)
        scratch_value = new_value;
      else
        ctrl_value = new_value;
      reg_check(addr, n == 0 ? scratch_value : ctrl_value, n == 0 ? 32'hFFFF_FFFF : 32'h3, "register after the write");
    end
    reg_write(REG_CTRL, 32'h1);

    // STATUS busy bits with the waves of one screen tile held at its tile
    $display("[%0d] STATUS busy bits", cycle);
    begin
      int tile;
      tile = int'(sb_bursts[0] % 4);
      disp_hold = 8'hFF;
      burst_limit[0] = bursts_started[0] + 1;
      burst_limit[1] = bursts_started[1];
      start_traffic(GEN_WORKLOAD, READY_ALWAYS, 0, 0);
      step(200);
      reg_check(REG_STATUS, 32'h1 | (32'h100 << tile), 32'h0000_FF03, "STATUS with one tile holding waves");
      disp_hold = 8'h00;
      wait_until_idle(500);
      step(20);
      reg_check(REG_STATUS, 32'h0, 32'h0000_FF03, "STATUS once the waves are out");
      burst_limit[0] = -1;
      burst_limit[1] = -1;
    end

    // counters against the bench's own counts
    $display("[%0d] counters in traffic", cycle);
    start_traffic(GEN_MIXED, READY_RANDOM, 10, 2);
    step(600);
    counters_check();
    l2_run = 2'b00;
    wait_until_idle(2000);
    step(20);
    counters_check();
    done_check();

    // FILL_EN at 0 closes the ports between bursts
    $display("[%0d] FILL_EN at 0 in traffic", cycle);
    start_traffic(GEN_WORKLOAD, READY_ALWAYS, 0, 0);
    step(37);
    reg_write(REG_CTRL, 32'h0);
    fill_off_from = cycle + 2;
    fill_off_check = 1'b1;
    step(200);
    counters_check();
    counters_check();

    // Both ports offer a first beat with FILL_EN at 0, so STALLS counts two
    // events in every cycle and shows exactly which cycle CLEAR dropped. A
    // CLEAR that acted in both clk cycles of its pulse would drop two more.
    $display("[%0d] CLEAR with both L2 ports stalled", cycle);
    l2_run = 2'b00;
    wait_until_idle(1000);
    l2_run = 2'b11;
    step(30);
    reg_write(REG_CTRL, 32'h2);
    if (hist(KIND_STALLS, aw_edge + 2) - hist(KIND_STALLS, aw_edge) != 4)
      fail("the L2 ports did not stall in both clk cycles of the CLEAR pulse");
    counters_check();
    done_check();
    reg_check(REG_CTRL, 32'h0, 32'h3, "CTRL after CLEAR");
    step(50);
    counters_check();
    reg_write(REG_CTRL, 32'h2, 4'hE);
    step(4);
    counters_check();
    fill_off_check = 1'b0;
    reg_write(REG_CTRL, 32'h1);
    step(300);
    counters_check();

    // one malformed burst sets L2_ERROR, and CLEAR resets it
    $display("[%0d] malformed burst", cycle);
    malform_wanted[0] = 1;
    while (malform_sent[0] == 0)
      step(1);
    begin
      longint started;
      started = bursts_started[0];
      while (drv_busy[0] && bursts_started[0] == started)
        step(1);
    end
    step(20);
    l2_error_expected = 1'b1;
    reg_check(REG_STATUS, 32'h2, 32'h2, "STATUS.L2_ERROR after a malformed burst");
    step(200);
    reg_check(REG_STATUS, 32'h2, 32'h2, "STATUS.L2_ERROR held");
    reg_write(REG_CTRL, 32'h3);
    step(4);
    reg_check(REG_STATUS, 32'h0, 32'h2, "STATUS.L2_ERROR after CLEAR");
    step(200);
  endtask

  // Hold every dispatch port and fill until the L2 ports stop. Each tile
  // takes bursts until no pair is a candidate, which the pass that it is
  // stuck in decides, so the number of bursts on each port is exact.
  task automatic fill_until_stall(gen_t kind, int bursts_wanted, string name);
    longint start[2];
    longint beats_before;
    int still;

    $display("[%0d] %s: dispatch held, filling until the L2 ports stall", cycle, name);
    for (int c = 0; c < 2; c++)
      start[c] = sb_bursts[c];
    start_traffic(kind, READY_LAST_HELD, 0, 0);

    // wait for 200 cycles without a beat on either port
    still = 0;
    while (still < 2 && cycle < 9000) begin
      beats_before = beats_accepted[0] + beats_accepted[1];
      step(100);
      if (beats_accepted[0] + beats_accepted[1] == beats_before)
        still++;
      else
        still = 0;
    end

    for (int c = 0; c < 2; c++) begin
      $display("[%0d] %s: L2 port %0d took %0d bursts", cycle, name, c, sb_bursts[c] - start[c]);
      if (sb_bursts[c] - start[c] != bursts_wanted)
        fail($sformatf("%s: L2 port %0d took %0d bursts before it stalled, expected %0d", name, c,
                       sb_bursts[c] - start[c], bursts_wanted));
      if (!(l2_valid[c] && !l2_ready[c] && sb_pos[c] == 0))
        fail($sformatf("%s: L2 port %0d is not waiting with a first beat offered", name, c));
    end
    reg_check(REG_STATUS, 32'h0000_FF01, 32'h0000_FF03, {"STATUS with every tile stalled, ", name});
    counters_check();

    // let every wave out and check them all
    l2_run = 2'b00;
    ready_kind = READY_ALWAYS;
    wait_until_idle(4000);
    step(20);
    reg_check(REG_STATUS, 32'h0, 32'h0000_FF03, {"STATUS after the drain, ", name});
    counters_check();
  endtask

  // one screen tile on every tile, with dispatch held until the storage is full
  task automatic held_screen_tile(gen_t kind, string name);
    $display("[%0d] %s screen tile on every tile with dispatch held", cycle, name);
    burst_limit[0] = bursts_started[0] + 4;
    burst_limit[1] = bursts_started[1] + 4;
    start_traffic(kind, READY_LAST_HELD, 0, 0);
    step(300);
    ready_kind = READY_ALWAYS;
    wait_until_idle(1000);
    burst_limit[0] = -1;
    burst_limit[1] = -1;
  endtask

  // Three bursts a tile with dispatch held. The first screen tile of each
  // tile fills the pool exactly and must still be read to its end, so every
  // tile takes its third burst and DONE rises by eight.
  task automatic held_pool();
    logic [31:0] done_before;
    logic [31:0] done_after;
    logic [1:0] resp;
    longint accepted;
    longint start[2];
    longint beats_before;
    int still;

    $display("[%0d] pool filled exactly with dispatch held", cycle);

    // start from idle tiles, with no burst of an earlier layout waiting
    l2_run = 2'b00;
    ready_kind = READY_ALWAYS;
    disp_hold = 8'h00;
    wait_until_idle(2000);
    step(20);
    axi_read(REG_DONE, done_before, resp, accepted);

    for (int c = 0; c < 2; c++) begin
      start[c] = sb_bursts[c];
      burst_limit[c] = bursts_started[c] + 12;
    end
    disp_hold = 8'hFF;
    start_traffic(GEN_POOL, READY_ALWAYS, 0, 0);

    // wait for 200 cycles without a beat on either port
    still = 0;
    while (still < 2 && cycle < 20000) begin
      beats_before = beats_accepted[0] + beats_accepted[1];
      step(100);
      if (beats_accepted[0] + beats_accepted[1] == beats_before)
        still++;
      else
        still = 0;
    end

    for (int c = 0; c < 2; c++) begin
      $display("[%0d] pool filled exactly: L2 port %0d took %0d bursts", cycle, c, sb_bursts[c] - start[c]);
      if (sb_bursts[c] - start[c] != 12)
        fail($sformatf("pool filled exactly: L2 port %0d took %0d bursts, expected 12", c, sb_bursts[c] - start[c]));
    end
    axi_read(REG_DONE, done_after, resp, accepted);
    if (done_after - done_before != 32'd8)
      fail($sformatf("pool filled exactly: DONE rose by %0d with dispatch held, expected 8", done_after - done_before));

    // let the waves out
    disp_hold = 8'h00;
    l2_run = 2'b00;
    burst_limit[0] = -1;
    burst_limit[1] = -1;
    wait_until_idle(3000);
    step(20);
    reg_check(REG_STATUS, 32'h0, 32'h0000_FF03, "STATUS after the held pool");
    counters_check();
  endtask

  // With eight dense materials every tile stops in the first pass of its
  // first screen tile. It asks for no work there, so its other pair takes
  // four bursts (4 + 16 a port). In a single pass it asks at once, so its
  // other pair takes one burst, released at once (4 + 4). One material fits
  // the storage whole, so each tile finishes one screen tile, stops in a
  // second one in the same pair and is given a third in the other (4 + 4 + 4).
  task automatic run_storage();
    fill_until_stall(GEN_DENSE, 20, "eight materials");
    fill_until_stall(GEN_DENSE_PASS, 8, "one pass");
    fill_until_stall(GEN_DENSE_ONE, 12, "one material");

    held_screen_tile(GEN_STAGGERED, "staggered");
    held_screen_tile(GEN_PASS_END, "pass end");
    held_pool();

    // random bands against random dispatch stalls
    $display("[%0d] random bands with random dispatch stalls", cycle);
    start_traffic(GEN_BANDS, READY_RANDOM, 0, 0);
    step(3000);
  endtask

  task automatic run_l1();
    step(200);
    $display("[%0d] rst_n with the slices running", cycle);
    core_reset(8);
    step(100);
    l1_invert = 1'b1;
    step(100);
    l1_invert = 1'b0;
    step(100);
  endtask

  // program
  initial begin
    string test;
    int unsigned seed;

    // inputs at time zero
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_tile_in = '0;
    l2_valid = '0;
    l2_first = '0;
    l2_last = '0;
    l2_data = '0;
    l2_list = '0;
    l2_x = '0;
    l2_y = '0;
    disp_ready = '0;
    l1_in = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // bench state at time zero
    cycle = 0;
    errors = 0;
    gen_kind = GEN_WORKLOAD;
    gap_percent = 0;
    long_gap_percent = 0;
    ready_kind = READY_ALWAYS;
    l1_invert = 1'b0;
    junk_fields = 1'b0;
    l2_run = 2'b00;
    disp_hold = '0;
    mon_on = 1'b0;
    fill_off_check = 1'b0;
    fill_off_from = 0;
    virus_check = 1'b0;
    window_from = -1;
    window_to = -1;
    rst_e0 = 0;
    rst_len = 16;
    drv_busy = '0;
    drv_bad = '0;
    fill_taken = '0;
    for (int c = 0; c < 2; c++) begin
      burst_limit[c] = -1;
      malform_wanted[c] = 0;
      malform_sent[c] = 0;
      drv_pos[c] = 0;
      drv_delay[c] = 0;
      bursts_started[c] = 0;
      sb_pos[c] = 0;
      sb_bursts[c] = 0;
      beats_accepted[c] = 0;
      first_beat[c] = -1;
      drv_job[c] = '0;
      sb_job[c] = '0;
    end
    window_beats = 0;
    virus_misses = 0;
    for (int t = 0; t < 8; t++) begin
      beat_index[t] = 0;
      tile_wave_count[t] = 0;
      ready_timer[t] = 0;
    end
    wave_bad = '0;
    held = '0;
    held_data = '0;
    held_quad = '0;
    held_head = '0;
    held_last = '0;
    ready_state = '0;
    for (int i = 0; i < 8; i++)
      l1_seen[i] = '0;
    filled_total = 0;
    waves_total = 0;
    stalls_total = 0;
    retired_total = 0;
    axi_mon_on = 1'b0;
    aclk_parity = 0;
    ares_seen1 = 1'b0;
    ares_seen2 = 1'b0;
    aw_ready_before = 1'b0;
    ar_ready_before = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_due = 1'b0;
    r_due = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    b_held_resp = '0;
    r_held_resp = '0;
    r_held_data = '0;
    aw_edge = -1;
    aw_at_reset = 1'b0;
    b_edge = -1;
    b_resp = '0;
    ar_edge = -1;
    r_edge = -1;
    r_data = '0;
    r_resp = '0;
    ctrl_value = 32'h1;
    scratch_value = 32'h0;
    l2_error_expected = 1'b0;
    write_latency = 2;
    read_latency = 2;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);
    for (int c = 0; c < 2; c++)
      l1_in[c] = rand512();

    // both resets from time zero, released together on an aclk edge
    zeros.push_back('{4, 19, 1'b0, 1'b0});
    step(16);
    $display("csl_tb: test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    rst_n = 1'b1;
    aresetn = 1'b1;
    step(6);
    mon_on = 1'b1;
    axi_mon_on = 1'b1;
    $display("[%0d] out of reset", cycle);

    case (test)
      "workload":     run_workload();
      "virus":        run_virus();
      "backpressure": begin
                        run_storage();
                        run_random_traffic(GEN_MIXED, READY_BURSTS, 10, 6000);
                      end
      "random":       run_random_traffic(GEN_RANDOM, READY_RANDOM, 25, 4400);
      "uneven":       run_uneven();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "axi":          run_axi();
      "l1":           run_l1();
      default:        fail({"unknown test ", test});
    endcase

    drain_and_check();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    int limit;
    limit = 14000;
    if ($test$plusargs("test=virus") || $test$plusargs("test=backpressure"))
      limit = 24000;
    while (cycle < limit)
      @(negedge clk);
    $display("[%0d] watchdog: run did not finish in %0d cycles", cycle, limit);
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
