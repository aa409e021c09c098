// =============================================================================
// mxu_tile_control.sv  -  beat tags along the tile pipeline
// =============================================================================

module mxu_tile_control (
  input  logic             clk,
  input  logic             reset,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_overwrite,
  input  logic [6:0]       beat_row,
  output logic [12:7]      valid_stage,
  output logic             first_c8,
  output logic             first_c9,
  output logic [9:8]       overwrite_stage,
  output logic [12:8][6:0] row_stage,
  output logic             dense_active,
  output logic             outlier_active,
  output logic             accum_beat_active
);

  logic [8:7]  first_stage;
  logic        overwrite_c7;
  logic [6:0]  row_c7;

  // Valid tags
  always_ff @(posedge clk) begin
    if (reset)
      valid_stage <= '0;
    else
      valid_stage <= {valid_stage[11:7], beat_valid};
  end

  // Beat fields
  always_ff @(posedge clk) begin
    first_stage     <= {first_stage[7], beat_first};
    first_c9        <= first_stage[8];
    overwrite_c7    <= beat_overwrite;
    overwrite_stage <= {overwrite_stage[8], overwrite_c7};
    row_c7          <= beat_row;
    row_stage       <= {row_stage[11:8], row_c7};
  end

  assign first_c8 = first_stage[8];

  // Unit clock requests, one per cycle in which a unit register loads
  assign dense_active      = (beat_valid & beat_first) | (valid_stage[7] & first_stage[7]) | (valid_stage[8] & first_stage[8]);
  assign outlier_active    = beat_valid | valid_stage[7] | valid_stage[8];
  assign accum_beat_active = |valid_stage[12:8];

endmodule
