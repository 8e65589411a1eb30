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
  input  logic                                    former_valid,
  input  logic                                    former_last,
  input  logic [MATERIALS-1:0][2:0]               former_count,

  // wave storage
  input  logic [3:0]                              buffers_used,
  input  logic [MATERIALS-1:0][2:0]               wave_fill,
  input  logic                                    release_valid
);

  localparam int PASSES = (LIST_MATERIALS + MATERIALS - 1) / MATERIALS;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int COUNT_BITS = 3;

  // holding register
  logic                        hold_valid;
  logic                        hold_pair;
  logic [1:0]                  hold_slot;
  logic [LIST_USED_BITS-1:0]   hold_list;
  logic [COORD_BITS-1:0]       hold_x;
  logic [COORD_BITS-1:0]       hold_y;

  // descriptor being read
  logic                        busy;
  logic                        current_pair;
  logic [1:0]                  current_slot;
  logic [LIST_USED_BITS-1:0]   current_list;
  logic [COORD_BITS-1:0]       current_x;
  logic [COORD_BITS-1:0]       current_y;
  logic [PASS_BITS-1:0]        pass;
  logic [3:0]                  footprint;
  logic                        final_pass;
  logic [MATERIALS-1:0]        pass_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] pass_material;

  // bank read stage
  logic                        id_final;
  logic                        id_last;
  logic [MATERIALS-1:0]        id_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] id_material;
  logic [COORD_BITS-1:0]       id_x;
  logic [COORD_BITS-1:0]       id_y;

  logic                        transfer;
  logic                        room;
  logic                        issue;
  logic                        pass_end;
  logic                        final_read;
  logic                        load_hold;
  logic                        next_pass;
  logic                        started;

  logic [LIST_USED_BITS-1:0]   setup_list;
  logic [PASS_BITS-1:0]        setup_pass;
  logic                        setup_final;
  logic [MATERIALS-1:0]        setup_active;
  logic [MATERIALS-1:0][MATERIAL_BITS-1:0] setup_material;

  assign transfer = work_valid & work_ready;
  assign issue = busy & room;
  assign pass_end = footprint == 4'(FOOTPRINTS - 1);
  assign final_read = pass_end & final_pass;
  assign load_hold = hold_valid & (~busy | (issue & final_read));
  assign next_pass = issue & pass_end & ~final_pass;
  assign started = busy & final_pass & (footprint != 4'd0);

  // accept a descriptor into the holding register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= transfer | (hold_valid & ~load_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      hold_pair <= work_pair;
      hold_slot <= work_slot;
      hold_list <= work_list;
      hold_x <= work_x;
      hold_y <= work_y;
    end
  end

  // ask for work when the holding register is empty and the last pass has begun
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      work_ready <= 1'b0;
    end else begin
      work_ready <= ~transfer & ~hold_valid & (~busy | started);
    end
  end

  // move the held descriptor into the read position
  always_ff @(posedge clk) begin
    if (load_hold) begin
      current_pair <= hold_pair;
      current_slot <= hold_slot;
      current_list <= hold_list;
      current_x <= hold_x;
      current_y <= hold_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      pass <= '0;
      footprint <= '0;
    end else begin
      busy <= load_hold | (busy & ~(issue & final_read));
      if (load_hold) begin
        pass <= '0;
      end else if (next_pass) begin
        pass <= pass + 1'b1;
      end
      if (issue) begin
        footprint <= footprint + 1'b1;
      end
    end
  end

  // materials of the pass that starts
  assign setup_list = load_hold ? hold_list : current_list;
  assign setup_pass = load_hold ? '0 : pass + 1'b1;

  always_comb begin
    setup_final = 1'b0;
    setup_active = '0;
    setup_material = '0;
    for (int q = 0; q < PASSES; q++) begin
      if (setup_pass == PASS_BITS'(q)) begin
        setup_final = 5'(setup_list[COUNT_BITS-1:0]) < 5'(MATERIALS * (q + 1));
        for (int s = 0; s < MATERIALS; s++) begin
          if (MATERIALS * q + s < LIST_MATERIALS) begin
            setup_active[s] = 5'(setup_list[COUNT_BITS-1:0]) >= 5'(MATERIALS * q + s);
            setup_material[s] = setup_list[COUNT_BITS + MATERIAL_BITS * (MATERIALS * q + s) +: MATERIAL_BITS];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_pass <= 1'b0;
      pass_active <= '0;
    end else if (load_hold | next_pass) begin
      final_pass <= setup_final;
      pass_active <= setup_active;
    end
  end

  always_ff @(posedge clk) begin
    if (load_hold | next_pass) begin
      pass_material <= setup_material;
    end
  end

  // issue the read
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
      id_pair <= current_pair;
      id_addr <= {current_slot, footprint};
      work_done <= id_read & id_final;
    end
  end

  always_ff @(posedge clk) begin
    id_last <= pass_end;
    id_active <= pass_active;
    id_material <= pass_material;
    id_x <= current_x;
    id_y <= current_y;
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
  // the candidate when it issues now, and the next candidate
  logic       after_former;
  logic       after_match;
  logic       after_footprint;
  logic       after_read;
  logic       after_id;
  logic [1:0] after_candidate;

  assign after_former = former_valid & former_last;
  assign after_match = after_former | (match_valid & match_last);
  assign after_footprint = after_match | (footprint_valid & footprint_last);
  assign after_read = after_footprint | (read_valid & read_last);
  assign after_id = after_read | (id_read & id_last);
  assign after_candidate[0] = after_id;
  assign after_candidate[1] = after_id | pass_end;

  // active slots of the next candidate for each outcome
  logic [MATERIALS-1:0] hold_first_active;
  logic [MATERIALS-1:0] following_active;
  logic [1:0][MATERIALS-1:0] next_active;

  always_comb begin
    for (int s = 0; s < MATERIALS; s++) begin
      hold_first_active[s] = 5'(hold_list[COUNT_BITS-1:0]) >= 5'(s);
    end
  end

  always_comb begin
    following_active = '0;
    for (int q = 0; q + 1 < PASSES; q++) begin
      for (int s = 0; s < MATERIALS; s++) begin
        if (MATERIALS * (q + 1) + s < LIST_MATERIALS) begin
          following_active[s] = following_active[s]
                              | ((pass == PASS_BITS'(q)) & (5'(current_list[COUNT_BITS-1:0]) >= 5'(MATERIALS * (q + 1) + s)));
        end
      end
    end
  end

  always_comb begin
    next_active[0] = (hold_valid & ~busy) ? hold_first_active : pass_active;
    if (pass_end & final_pass & hold_valid) begin
      next_active[1] = hold_first_active;
    end else if (pass_end) begin
      next_active[1] = following_active;
    end else begin
      next_active[1] = pass_active;
    end
  end

  // sum the lanes per slot for each outcome
  logic [MATERIALS-1:0][2:0]       offset;
  logic [1:0][MATERIALS-1:0][2:0]  worst_same;
  logic [1:0][MATERIALS-1:0][2:0]  worst_next;
  logic [1:0][MATERIALS-1:0][1:0][5:0] lanes;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < MATERIALS; s++) begin
        offset[s] = (wave_fill[s] == 3'd0) ? 3'd7 : wave_fill[s] - 3'd1;
        worst_same[d][s] = 3'($countones({footprint_valid & footprint_active[s] & ~after_match,
                                          read_valid & read_active[s] & ~after_footprint,
                                          id_read & id_active[s] & ~after_read,
                                          1'(d) & pass_active[s] & ~after_id,
                                          next_active[d][s] & ~after_candidate[d]}));
        worst_next[d][s] = 3'($countones({footprint_valid & footprint_active[s] & after_match,
                                          read_valid & read_active[s] & after_footprint,
                                          id_read & id_active[s] & after_read,
                                          1'(d) & pass_active[s] & after_id,
                                          next_active[d][s] & after_candidate[d]}));
        lanes[d][s][0] = 6'(offset[s])
                       + 6'(former_count[s])
                       + (after_former ? 6'd0 : 6'(match_count[s]))
                       + {1'b0, worst_same[d][s], 2'b00};
        lanes[d][s][1] = 6'd7
                       + (after_former ? 6'(match_count[s]) : 6'd0)
                       + {1'b0, worst_next[d][s], 2'b00};
      end
    end
  end

  // keep the outcome of this decision for the next one
  logic [MATERIALS-1:0][1:0][5:0] planned_lanes;
  logic [MATERIALS-1:0]           counted_worst;
  logic                           counted_after;
  logic [3:0]                     planned_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      planned_lanes <= '0;
      counted_worst <= '0;
      counted_after <= 1'b0;
      planned_used <= '0;
    end else begin
      planned_lanes <= issue ? lanes[1] : lanes[0];
      counted_worst <= footprint_valid ? footprint_active : '0;
      counted_after <= after_match;
      planned_used <= release_valid ? buffers_used - 4'd1 : buffers_used;
    end
  end

  // correct the reservation of the footprint that the match stage has counted
  logic [MATERIALS-1:0][2:0]       excess;
  logic [MATERIALS-1:0][1:0]       borrow;
  logic [5:0]                      needed;

  always_comb begin
    needed = 6'(planned_used);
    for (int s = 0; s < MATERIALS; s++) begin
      excess[s] = counted_worst[s] ? 3'd4 - match_count[s] : 3'd0;
      borrow[s][0] = ~counted_after & (planned_lanes[s][0][2:0] < excess[s]);
      borrow[s][1] = counted_after & (planned_lanes[s][1][2:0] < excess[s]);
      needed = needed
             + 6'(planned_lanes[s][0][5:3]) - 6'(borrow[s][0])
             + 6'(planned_lanes[s][1][5:3]) - 6'(borrow[s][1]);
    end
  end

  assign room = needed <= 6'(WAVE_BUFFERS);

endmodule
