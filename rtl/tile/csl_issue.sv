// Work descriptors and footprint issue
module csl_issue
  import csl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,

  // work descriptor port
  input  logic                                    work_valid,
  output logic                                    work_ready,
  input  logic                                    work_pair,
  input  logic [1:0]                              work_slot,
  input  logic [LIST_USED_BITS-1:0]               work_list,
  input  logic [COORD_BITS-1:0]                   work_x,
  input  logic [COORD_BITS-1:0]                   work_y,
  output logic                                    work_done,

  // bank read request
  output logic                                    id_read,
  output logic                                    id_pair,
  output logic [BANK_ADDR_BITS-1:0]               id_addr,

  // pass state of the word on id_data
  output logic                                    read_valid,
  output logic                                    read_last,
  output logic [3:0]                              read_number,
  output logic [MATERIALS-1:0]                    read_active,
  output logic [MATERIALS-1:0][MATERIAL_BITS-1:0] read_material,
  output logic [COORD_BITS-1:0]                   read_x,
  output logic [COORD_BITS-1:0]                   read_y,

  // footprints further down the pipeline
  input  logic                                    footprint_valid,
  input  logic                                    footprint_last,
  input  logic [MATERIALS-1:0]                    footprint_active,
  input  logic                                    match_valid,
  input  logic                                    match_last,
  input  logic [MATERIALS-1:0][2:0]               match_count,
  input  logic [MATERIALS-1:0][2:0]               former_count,

  // wave storage
  input  logic [3:0]                              buffers_used,
  input  logic [MATERIALS-1:0][2:0]               wave_fill,
  input  logic                                    release_valid
);

  localparam int PASSES = (LIST_MATERIALS + MATERIALS - 1) / MATERIALS;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int COUNT_BITS = 3;

  // Two descriptor entries. The pointer selects the one being read, and the
  // other one is the holding register, so that the change of descriptor
  // moves a pointer instead of loading the whole descriptor.
  logic [1:0]                        entry_valid;
  logic [1:0]                        entry_pair;
  logic [1:0][1:0]                   entry_slot;
  logic [1:0][LIST_USED_BITS-1:0]    entry_list;
  logic [1:0][COORD_BITS-1:0]        entry_x;
  logic [1:0][COORD_BITS-1:0]        entry_y;
  logic                              current;

  logic                              busy;
  logic                              hold_valid;
  logic [LIST_USED_BITS-1:0]         current_list;
  logic [COUNT_BITS-1:0]             hold_count;

  assign busy = entry_valid[current];
  assign hold_valid = entry_valid[~current];
  assign current_list = entry_list[current];
  assign hold_count = current ? entry_list[0][COUNT_BITS-1:0] : entry_list[1][COUNT_BITS-1:0];

  // position in the descriptor
  logic [PASS_BITS-1:0]              pass;
  logic [3:0]                        footprint;
  logic                              final_pass;
  logic [MATERIALS-1:0]              pass_active;

  logic                              transfer;
  logic                              room;
  logic                              issue;
  logic                              pass_end;
  logic                              final_read;
  logic                              switch_entry;
  logic                              started;

  assign transfer = work_valid & work_ready;
  assign issue = busy & room;
  assign pass_end = footprint == 4'(FOOTPRINTS - 1);
  assign final_read = pass_end & final_pass;

  // A descriptor that arrives with the final read of the current one is
  // taken up one cycle later, from the idle state.
  assign switch_entry = hold_valid & (~busy | (issue & final_read));
  assign started = busy & final_pass & (footprint != 4'd0);

  // accept a descriptor into the free entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      current <= 1'b0;
    end else begin
      if (transfer) begin
        entry_valid[~current] <= 1'b1;
      end
      if (issue & final_read) begin
        entry_valid[current] <= 1'b0;
      end
      if (switch_entry) begin
        current <= ~current;
      end
    end
  end

  // the slot fields are reset so that the bank address is never unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_pair <= '0;
      entry_slot <= '0;
    end else if (transfer) begin
      entry_pair[~current] <= work_pair;
      entry_slot[~current] <= work_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      entry_list[~current] <= work_list;
      entry_x[~current] <= work_x;
      entry_y[~current] <= work_y;
    end
  end

  // ask for work when the holding entry is empty and the last pass has begun
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_ready <= 1'b0;
    end else begin
      work_ready <= ~transfer & ~hold_valid & (~busy | started);
    end
  end

  // active slots of the candidate in the next cycle, for each outcome
  logic [MATERIALS-1:0]      hold_first_active;
  logic [MATERIALS-1:0]      following_active;
  logic                      hold_first_final;
  logic                      following_final;
  logic [1:0][MATERIALS-1:0] next_active;
  logic [1:0]                next_final;

  always_comb begin
    hold_first_final = 5'(hold_count) < 5'(MATERIALS);
    for (int s = 0; s < MATERIALS; s++) begin
      hold_first_active[s] = 5'(hold_count) >= 5'(s);
    end
  end

  always_comb begin
    following_active = '0;
    following_final = 1'b0;
    for (int q = 0; q < PASSES - 1; q++) begin
      following_final = following_final
                      | ((pass == PASS_BITS'(q)) & (5'(current_list[COUNT_BITS-1:0]) < 5'(MATERIALS * (q + 2))));
      for (int s = 0; s < MATERIALS; s++) begin
        if (MATERIALS * (q + 1) + s < LIST_MATERIALS) begin
          following_active[s] = following_active[s]
                              | ((pass == PASS_BITS'(q)) & (5'(current_list[COUNT_BITS-1:0]) >= 5'(MATERIALS * (q + 1) + s)));
        end
      end
    end
  end

  always_comb begin
    if (~busy & hold_valid) begin
      next_active[0] = hold_first_active;
      next_final[0] = hold_first_final;
    end else begin
      next_active[0] = pass_active;
      next_final[0] = final_pass;
    end
    if (final_read) begin
      next_active[1] = hold_first_active;
      next_final[1] = hold_first_final;
    end else if (pass_end) begin
      next_active[1] = following_active;
      next_final[1] = following_final;
    end else begin
      next_active[1] = pass_active;
      next_final[1] = final_pass;
    end
  end

  // step through the footprints and passes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass <= '0;
      footprint <= '0;
      final_pass <= 1'b0;
      pass_active <= '0;
    end else begin
      if (issue & final_read) begin
        pass <= '0;
      end else if (issue & pass_end) begin
        pass <= pass + 1'b1;
      end
      if (issue) begin
        footprint <= footprint + 1'b1;
      end
      final_pass <= issue ? next_final[1] : next_final[0];
      pass_active <= issue ? next_active[1] : next_active[0];
    end
  end

  // materials of the current pass
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] pass_material;

  always_comb begin
    pass_material = '0;
    for (int q = 0; q < PASSES; q++) begin
      for (int s = 0; s < MATERIALS; s++) begin
        if (MATERIALS * q + s < LIST_MATERIALS) begin
          pass_material[s] = pass_material[s]
                           | ({MATERIAL_BITS{pass == PASS_BITS'(q)}}
                              & current_list[COUNT_BITS + MATERIAL_BITS * (MATERIALS * q + s) +: MATERIAL_BITS]);
        end
      end
    end
  end

  // issue the read
  logic                                    id_final;
  logic                                    id_last;
  logic [MATERIALS-1:0]                    id_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] id_material;
  logic [COORD_BITS-1:0]                   id_x;
  logic [COORD_BITS-1:0]                   id_y;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      id_read <= 1'b0;
      id_final <= 1'b0;
      id_pair <= 1'b0;
      id_addr <= '0;
      work_done <= 1'b0;
    end else begin
      id_read <= issue;
      id_final <= final_read;
      id_pair <= entry_pair[current];
      id_addr <= {entry_slot[current], footprint};
      work_done <= id_read & id_final;
    end
  end

  always_ff @(posedge clk) begin
    id_last <= pass_end;
    id_active <= pass_active;
    id_material <= pass_material;
    id_x <= entry_x[current];
    id_y <= entry_y[current];
  end

  // follow the word through the bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= id_read;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= id_last;
    read_number <= id_addr[3:0];
    read_active <= id_active;
    read_material <= id_material;
    read_x <= id_x;
    read_y <= id_y;
  end

  // The issue rule is evaluated in two cycles. In the cycle before a
  // decision the lanes that every pending footprint may need are summed per
  // material slot, once for each outcome of the current decision, against
  // the wave pointers before this cycle's append. The footprint in the
  // footprint register is reserved at four quads there, and its exact count
  // from the match stage corrects the reservation in the decision cycle.

  // pending footprints, oldest first: former, match, footprint, read, id,
  // the candidate when it issues now, and the candidate of the next cycle
  logic       after_former;
  logic       after_match;
  logic       after_footprint;
  logic       after_read;
  logic       after_id;
  logic [1:0] after_candidate;

  // register the pass ends one stage ahead, as the footprints move on
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_former <= 1'b0;
      after_match <= 1'b0;
      after_footprint <= 1'b0;
      after_read <= 1'b0;
    end else begin
      after_former <= match_valid & match_last;
      after_match <= (match_valid & match_last) | (footprint_valid & footprint_last);
      after_footprint <= (match_valid & match_last) | (footprint_valid & footprint_last) | (read_valid & read_last);
      after_read <= (match_valid & match_last) | (footprint_valid & footprint_last) | (read_valid & read_last)
                  | (id_read & id_last);
    end
  end

  assign after_id = after_read | (id_read & id_last);
  assign after_candidate[0] = after_id;
  assign after_candidate[1] = after_id | pass_end;

  // sum the lanes per slot and pass for each outcome
  logic [1:0][MATERIALS-1:0][1:0][5:0] lanes;

  for (genvar s = 0; s < MATERIALS; s++) begin : g_lanes
    logic [2:0] offset;
    logic [5:0] exact_same;
    logic [5:0] exact_next;

    assign offset = (wave_fill[s] == 3'd0) ? 3'd7 : wave_fill[s] - 3'd1;
    assign exact_same = 6'(offset) + 6'(former_count[s]) + (after_former ? 6'd0 : 6'(match_count[s]));
    assign exact_next = 6'd7 + (after_former ? 6'(match_count[s]) : 6'd0);

    for (genvar d = 0; d < 2; d++) begin : g_outcome
      logic [2:0] worst_same;
      logic [2:0] worst_next;

      assign worst_same = 3'($countones({footprint_valid & footprint_active[s] & ~after_match,
                                         read_valid & read_active[s] & ~after_footprint,
                                         id_read & id_active[s] & ~after_read,
                                         1'(d) & pass_active[s] & ~after_id,
                                         next_active[d][s] & ~after_candidate[d]}));
      assign worst_next = 3'($countones({footprint_valid & footprint_active[s] & after_match,
                                         read_valid & read_active[s] & after_footprint,
                                         id_read & id_active[s] & after_read,
                                         1'(d) & pass_active[s] & after_id,
                                         next_active[d][s] & after_candidate[d]}));
      assign lanes[d][s][0] = exact_same + {1'b0, worst_same, 2'b00};
      assign lanes[d][s][1] = exact_next + {1'b0, worst_next, 2'b00};
    end
  end

  // keep both outcomes; id_read tells which one happened
  logic [1:0][MATERIALS-1:0][1:0][5:0] planned_lanes;
  logic [MATERIALS-1:0]                counted_worst;
  logic                                counted_after;
  logic [3:0]                          planned_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      planned_lanes <= '0;
      counted_worst <= '0;
      counted_after <= 1'b0;
      planned_used <= '0;
    end else begin
      planned_lanes <= lanes;
      counted_worst <= footprint_valid ? footprint_active : '0;
      counted_after <= after_match;
      planned_used <= release_valid ? buffers_used - 4'd1 : buffers_used;
    end
  end

  // Buffers needed with the counted footprint at four quads, less those
  // that its exact count gives back
  logic [MATERIALS-1:0][2:0] excess;
  logic [1:0]                fits;

  for (genvar s = 0; s < MATERIALS; s++) begin : g_excess
    assign excess[s] = counted_worst[s] ? 3'd4 - match_count[s] : 3'd0;
  end

  for (genvar d = 0; d < 2; d++) begin : g_fits
    logic [MATERIALS:0][5:0] reserved;
    logic [MATERIALS-1:0]    borrow;
    logic [1:0]              returned;
    logic [MATERIALS:0]      enough;

    assign reserved[0] = 6'(planned_used);

    for (genvar s = 0; s < MATERIALS; s++) begin : g_slot
      logic [2:0] counted_low;

      assign counted_low = counted_after ? planned_lanes[d][s][1][2:0] : planned_lanes[d][s][0][2:0];
      assign borrow[s] = counted_low < excess[s];
      assign reserved[s+1] = reserved[s] + 6'(planned_lanes[d][s][0][5:3]) + 6'(planned_lanes[d][s][1][5:3]);
    end

    assign returned = 2'($countones(borrow));

    assign enough[0] = reserved[MATERIALS] <= 6'(WAVE_BUFFERS);

    for (genvar r = 1; r <= MATERIALS; r++) begin : g_enough
      assign enough[r] = (reserved[MATERIALS] <= 6'(WAVE_BUFFERS + r)) & (returned >= 2'(r));
    end

    assign fits[d] = enough != '0;
  end

  assign room = fits[id_read];

endmodule
