// =============================================================================
// mxu_cl_compact.sv  -  outlier compactor and broadcast beat register
// =============================================================================

module mxu_cl_compact
  import mxu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Split register
  input  logic                       split_valid,
  input  logic [DENSE_W-1:0]         split_dense,
  input  logic [8*LANES-1:0]         split_resid,
  input  logic [LANES-1:0]           split_flags,
  input  logic                       split_few,
  output logic                       vector_done,
  output logic                       step,
  output logic [LANES-1:0]           step_flags,

  // Job control
  input  logic [ROW_W-1:0]           row,
  input  logic                       pass_first,
  input  logic                       pass_start,
  input  logic                       swap_ready,
  input  logic                       load_more,
  input  logic [SLOT_W-1:0]          load_slot,
  input  logic                       load_inject,
  output logic                       load_issued,

  // Beat register
  output logic                       beat_valid,
  output logic                       beat_first,
  output logic                       beat_overwrite,
  output logic [ROW_W-1:0]           beat_row,
  output logic [DENSE_W-1:0]         beat_dense,
  output logic [PAIRS-1:0]           beat_out_valid,
  output logic [PAIRS*LANE_W-1:0]    beat_out_lane,
  output logic [PAIRS*8-1:0]         beat_out_value,
  output logic                       beat_swap,
  output logic                       beat_load,
  output logic [SLOT_W-1:0]          beat_slot
);

  localparam int LOCAL_W = $clog2(GROUP_LANES);
  localparam int GROUP_W = LANE_W - LOCAL_W;

  logic                       first_q;
  logic                       next_last_q;

  logic                       valid_q;
  logic                       first_beat_q;
  logic                       overwrite_q;
  logic [PAIRS-1:0]           out_valid_q;
  logic                       swap_q;
  logic                       load_q;
  logic [ROW_W-1:0]           row_q;
  logic [DENSE_W-1:0]         dense_q;
  logic [PAIRS*LANE_W-1:0]    out_lane_q;
  logic [PAIRS*8-1:0]         out_value_q;
  logic [SLOT_W-1:0]          slot_q;

  logic                       blocked;
  logic                       advance;
  logic                       last_beat;
  logic                       load_now;
  logic [LANES-1:0]           mask;
  logic [LANES-1:0]           two_below;
  logic [GROUPS-1:0]          has_one;
  logic [GROUPS-1:0]          has_two;
  logic [GROUPS-1:0]          ahead_one;
  logic [GROUPS-1:0]          ahead_two;
  logic [LOCAL_W-1:0]         first_lane [GROUPS];
  logic [LOCAL_W-1:0]         second_lane [GROUPS];
  logic [7:0]                 first_value [GROUPS];
  logic [7:0]                 second_value [GROUPS];
  logic [2:0]                 group_count [GROUPS];
  logic [4:0]                 outliers_left;
  logic                       next_last_d;
  logic                       take_low;
  logic                       take_next_first;
  logic                       take_next_second;
  logic                       valid_low;
  logic                       valid_next;
  logic [LANE_W-1:0]          lane_low;
  logic [LANE_W-1:0]          lane_next;
  logic [7:0]                 value_low;
  logic [7:0]                 value_next;

  // ---------------------------------------------------------------------------
  // Beat sequencing
  // ---------------------------------------------------------------------------
  // A pass's first beat carries the swap, so it waits until the shadow load
  // that job control started has had L_LOAD cycles. A first beat is the
  // last if the splitter saw at most two outliers. Each beat also works out
  // whether the next one will be the last, so that no count is needed.
  assign blocked     = first_q & pass_start & ~swap_ready;
  assign advance     = split_valid & ~blocked;
  assign last_beat   = first_q ? split_few : next_last_q;
  assign vector_done = advance & last_beat;
  assign step        = advance & ~last_beat;
  assign step_flags  = mask & two_below;
  assign load_now    = (advance & first_q & pass_start & load_more) | load_inject;
  assign load_issued = load_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
    end else if (advance) begin
      first_q <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      next_last_q <= next_last_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Two lowest outliers
  // ---------------------------------------------------------------------------
  // Each group of lanes finds its own two lowest outliers, and the groups
  // ahead of it decide which of them the beat takes, so the search is two
  // short levels rather than one across all lanes.
  assign mask = split_flags;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_LANES-1:0] local_mask;
    logic [GROUP_LANES-1:0] local_one;
    logic [GROUP_LANES-1:0] local_two;
    logic [GROUP_LANES-1:0] local_first;
    logic [GROUP_LANES-1:0] local_second;

    assign local_mask = mask[GROUP_LANES*group +: GROUP_LANES];

    // At least one and at least two outliers below, inside the group
    assign local_one[0] = 1'b0;
    assign local_two[0] = 1'b0;

    for (genvar lane = 1; lane < GROUP_LANES; lane++) begin : g_below
      assign local_one[lane] = local_one[lane-1] | local_mask[lane-1];
      assign local_two[lane] = local_two[lane-1] | (local_one[lane-1] & local_mask[lane-1]);
    end

    assign local_first    = local_mask & ~local_one;
    assign local_second   = local_mask & local_one & ~local_two;
    assign has_one[group] = |local_mask;
    assign has_two[group] = |(local_mask & local_one);

    always_comb begin
      first_lane[group]   = '0;
      second_lane[group]  = '0;
      first_value[group]  = '0;
      second_value[group] = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        first_lane[group]   = first_lane[group]   | ({LOCAL_W{local_first[lane]}}  & LOCAL_W'(lane));
        second_lane[group]  = second_lane[group]  | ({LOCAL_W{local_second[lane]}} & LOCAL_W'(lane));
        first_value[group]  = first_value[group]  | ({8{local_first[lane]}}  & split_resid[8*(GROUP_LANES*group+lane) +: 8]);
        second_value[group] = second_value[group] | ({8{local_second[lane]}} & split_resid[8*(GROUP_LANES*group+lane) +: 8]);
      end
    end

    // Outliers left after this beat, those with two or more below
    assign two_below[GROUP_LANES*group +: GROUP_LANES] = local_two
                                                       | (local_one & {GROUP_LANES{ahead_one[group]}})
                                                       | {GROUP_LANES{ahead_two[group]}};

    // Outliers in the group, counted up to five
    always_comb begin
      group_count[group] = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        if (local_mask[lane] && (group_count[group] != 3'd5)) begin
          group_count[group] = group_count[group] + 1'b1;
        end
      end
    end
  end

  // Groups ahead with at least one and at least two outliers
  assign ahead_one[0] = 1'b0;
  assign ahead_two[0] = 1'b0;

  for (genvar group = 1; group < GROUPS; group++) begin : g_ahead
    assign ahead_one[group] = ahead_one[group-1] | has_one[group-1];
    assign ahead_two[group] = ahead_two[group-1] | has_two[group-1] | (ahead_one[group-1] & has_one[group-1]);
  end

  // The first outlier of the first group that has one is the lowest. The
  // next is that group's second, or the first of the following group.
  always_comb begin
    lane_low   = '0;
    lane_next  = '0;
    value_low  = '0;
    value_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      take_low          = has_one[group] & ~ahead_one[group];
      take_next_first   = has_one[group] & ahead_one[group] & ~ahead_two[group];
      take_next_second  = has_two[group] & ~ahead_one[group];
      lane_low          = lane_low   | ({LANE_W{take_low}}         & {GROUP_W'(group), first_lane[group]});
      lane_next         = lane_next  | ({LANE_W{take_next_first}}  & {GROUP_W'(group), first_lane[group]})
                                     | ({LANE_W{take_next_second}} & {GROUP_W'(group), second_lane[group]});
      value_low         = value_low  | ({8{take_low}}         & first_value[group]);
      value_next        = value_next | ({8{take_next_first}}  & first_value[group])
                                     | ({8{take_next_second}} & second_value[group]);
    end
  end

  assign valid_low  = |has_one;
  assign valid_next = ahead_two[GROUPS-1] | has_two[GROUPS-1] | (ahead_one[GROUPS-1] & has_one[GROUPS-1]);

  // The next beat is the last when this one sees at most four outliers
  always_comb begin
    outliers_left = '0;
    for (int group = 0; group < GROUPS; group++) begin
      outliers_left = outliers_left + 5'(group_count[group]);
    end
  end

  assign next_last_d = outliers_left <= 5'(2*PAIRS);

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      first_beat_q <= 1'b0;
      overwrite_q  <= 1'b0;
      out_valid_q  <= '0;
      swap_q       <= 1'b0;
      load_q       <= 1'b0;
    end else begin
      valid_q      <= advance;
      first_beat_q <= advance & first_q;
      overwrite_q  <= advance & first_q & pass_first;
      out_valid_q  <= {PAIRS{advance}} & {valid_next, valid_low};
      swap_q       <= advance & first_q & pass_start;
      load_q       <= load_now;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_q       <= row;
      dense_q     <= split_dense;
      out_lane_q  <= {lane_next, lane_low};
      out_value_q <= {value_next, value_low};
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      slot_q <= load_slot;
    end
  end

  assign beat_valid     = valid_q;
  assign beat_first     = first_beat_q;
  assign beat_overwrite = overwrite_q;
  assign beat_row       = row_q;
  assign beat_dense     = dense_q;
  assign beat_out_valid = out_valid_q;
  assign beat_out_lane  = out_lane_q;
  assign beat_out_value = out_value_q;
  assign beat_swap      = swap_q;
  assign beat_load      = load_q;
  assign beat_slot      = slot_q;

  // Checks start once a reset has reached this unit, since registers
  // power up at random and the staged reset arrives a few edges later.
  logic checks_on = 1'b0;

  always_ff @(posedge clk)
    if (rst_n === 1'b0)
      checks_on <= 1'b1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The last-beat flag agrees with the outliers left
  a_last_beat_empties_mask : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    advance |-> (last_beat == ((mask & two_below) == '0)));

  a_no_load_with_inject : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
    load_inject |-> !advance);

endmodule
