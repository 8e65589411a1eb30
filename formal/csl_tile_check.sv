// Wave storage bounds of the tile
module csl_tile_check
  import csl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [BANK_BITS-1:0]      id_data,
  input  logic                      work_valid,
  input  logic                      work_pair,
  input  logic [1:0]                work_slot,
  input  logic [LIST_USED_BITS-1:0] work_list,
  input  logic [COORD_BITS-1:0]     work_x,
  input  logic [COORD_BITS-1:0]     work_y,
  input  logic                      disp_ready,
  input  logic [L1_BITS-1:0]        l1_in
);

  logic [TILE_CHAINS-1:0]        scan_out;
  logic                          id_read;
  logic                          id_pair;
  logic [BANK_ADDR_BITS-1:0]     id_addr;
  logic                          work_ready;
  logic                          work_done;
  logic                          disp_valid;
  logic [BEAT_BITS-1:0]          disp_data;
  logic [2*QUAD_INFO_BITS-1:0]   disp_quad;
  logic [HEAD_BITS-1:0]          disp_head;
  logic                          disp_last;
  logic [L1_BITS-1:0]            l1_out;

  csl_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .id_read    (id_read),
    .id_pair    (id_pair),
    .id_addr    (id_addr),
    .id_data    (id_data),
    .work_valid (work_valid),
    .work_ready (work_ready),
    .work_pair  (work_pair),
    .work_slot  (work_slot),
    .work_list  (work_list),
    .work_x     (work_x),
    .work_y     (work_y),
    .work_done  (work_done),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .disp_quad  (disp_quad),
    .disp_head  (disp_head),
    .disp_last  (disp_last),
    .l1_in      (l1_in),
    .l1_out     (l1_out)
  );

  // start in reset
  logic [2:0] settle = 3'd0;

  always_ff @(posedge clk) begin
    if (settle != 3'd4) begin
      settle <= settle + 3'd1;
    end
  end

  always_comb begin
    if (settle < 3'd2) begin
      assume (!rst_n);
    end
  end

`ifdef COUNT_CHECK
  // at most four quads, none without a material
  for (genvar s = 0; s < MATERIALS; s++) begin : g_count
    always_comb begin
      assert (u_tile.u_match.count[s] <= 3'd4);
      if (!(u_tile.footprint_valid && u_tile.footprint_active[s])) begin
        assert (u_tile.u_match.count[s] == 3'd0);
      end
    end
  end
`else
  // The proof script cuts the match stage's counts free. They keep the two
  // facts that the issue rule relies on: at most four quads, and none for a
  // slot without a material or a cycle without a footprint.
  for (genvar s = 0; s < MATERIALS; s++) begin : g_count
    always_comb begin
      assume (u_tile.u_match.count[s] <= 3'd4);
      if (!(u_tile.footprint_valid && u_tile.footprint_active[s])) begin
        assume (u_tile.u_match.count[s] == 3'd0);
      end
    end
  end

`ifdef FACTS_CHECK
  // No three consecutive appends hold two pass ends, which the queue proof
  // takes as given. Issued footprints carry consecutive numbers, so a
  // window of six stages holds one number 15 at most.
  logic       former_valid;
  logic       before_valid;
  logic [3:0] former_number;
  logic [3:0] before_number;
  logic       former_last_before;

  always_ff @(posedge clk) begin
    if (!u_tile.reset_n) begin
      former_valid <= 1'b0;
      before_valid <= 1'b0;
    end else begin
      former_valid <= u_tile.match_valid;
      before_valid <= former_valid;
    end
    former_number <= u_tile.match_number;
    before_number <= former_number;
    former_last_before <= u_tile.former_last;
  end

  // Once raised, work_ready stays high until a descriptor is taken or the
  // tile is reset. The list proof takes this as given.
  logic ready_waiting;

  always_ff @(posedge clk) begin
    ready_waiting <= u_tile.reset_n && work_ready && !work_valid;
  end

  always_comb begin
    if (settle == 3'd4 && ready_waiting) begin
      assert (work_ready);
    end
  end

  logic [5:0]      stage_valid;
  logic [5:0][3:0] stage_number;

  assign stage_valid = {u_tile.id_read, u_tile.read_valid, u_tile.footprint_valid, u_tile.match_valid,
                        former_valid, before_valid};
  assign stage_number = {u_tile.id_addr[3:0], u_tile.read_number, u_tile.footprint_number, u_tile.match_number,
                         former_number, before_number};

  always_comb begin
    if (settle == 3'd4) begin
      assert ($countones({u_tile.match_valid & u_tile.match_last, u_tile.former_last, former_last_before}) <= 1);

      // last flags against the numbers
      if (u_tile.id_read) begin
        assert (u_tile.u_issue.id_last == (u_tile.id_addr[3:0] == 4'd15));
      end
      if (u_tile.read_valid) begin
        assert (u_tile.read_last == (u_tile.read_number == 4'd15));
      end
      if (u_tile.footprint_valid) begin
        assert (u_tile.footprint_last == (u_tile.footprint_number == 4'd15));
      end
      if (u_tile.match_valid) begin
        assert (u_tile.match_last == (u_tile.match_number == 4'd15));
      end
      if (u_tile.former_last) begin
        assert (former_valid && former_number == 4'd15);
      end
      if (former_last_before) begin
        assert (before_number == 4'd15);
        assert (before_valid || !(u_tile.former_last || u_tile.match_valid));
      end

      // consecutive numbers between neighbouring valid stages
      for (int j = 0; j < 6; j++) begin
        for (int k = j + 1; k < 6; k++) begin
          if (stage_valid[j] && stage_valid[k] && (stage_valid & 6'(((1 << k) - 1) & ~((2 << j) - 1))) == '0) begin
            assert (stage_number[k] == stage_number[j] + 4'd1);
          end
        end
        if (stage_valid[j] && (stage_valid >> (j + 1)) == '0) begin
          assert (u_tile.u_issue.footprint == stage_number[j] + 4'd1);
        end
      end
    end
  end
`else
  // The closing-order queue never holds twelve waves, and the dispatch
  // never stages a buffer in a cycle in which one of its quads is written.
  // The buffer pool itself is checked by the assertion in csl_recompact.
  always_comb begin
    if (settle == 3'd4) begin
      assert (u_tile.u_recompact.queue_size <= 4'd11);
    end
  end

  for (genvar b = 0; b < WAVE_BUFFERS; b++) begin : g_buffer
    always_comb begin
      if (settle == 3'd4) begin
        assert (!(u_tile.u_dispatch.step && u_tile.u_dispatch.select_buffer[b] &&
                  u_tile.u_recompact.g_buffer[b].write[MATERIALS] != '0));
      end
    end
  end

`endif
`endif

endmodule
