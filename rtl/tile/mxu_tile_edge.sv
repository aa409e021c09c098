// =============================================================================
// mxu_tile_edge.sv  -  input registers at the tile boundary
// =============================================================================

module mxu_tile_edge (
  input  logic         clk,
  input  logic         reset,

  // Ports
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic         bc_overwrite,
  input  logic [6:0]   bc_row,
  input  logic [127:0] bc_dense,
  input  logic [1:0]   bc_out_valid,
  input  logic [9:0]   bc_out_lane,
  input  logic [15:0]  bc_out_value,
  input  logic         bc_swap,
  input  logic         bc_load,
  input  logic [4:0]   bc_slot,
  input  logic         wl_valid,
  input  logic [1:0]   wl_mem,
  input  logic [7:0]   wl_addr,
  input  logic [127:0] wl_data,
  input  logic         rs_req,
  input  logic [6:0]   rs_row,
  input  logic         cfg_gate_en,
  input  logic [7:0]   cfg_col_mask,

  // Registered
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_overwrite,
  output logic [6:0]   beat_row,
  output logic [127:0] beat_dense,
  output logic [1:0]   pair_valid,
  output logic [9:0]   pair_lane,
  output logic [15:0]  pair_residual,
  output logic         swap_request,
  output logic         load_request,
  output logic [4:0]   load_slot,
  output logic         weight_valid,
  output logic [1:0]   weight_mem,
  output logic [7:0]   weight_addr,
  output logic [127:0] weight_data,
  output logic         drain_request,
  output logic [6:0]   drain_row,
  output logic         gate_enable,
  output logic [7:0]   column_mask
);

  // Requests
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid    <= 1'b0;
      swap_request  <= 1'b0;
      load_request  <= 1'b0;
      weight_valid  <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      beat_valid    <= bc_valid;
      swap_request  <= bc_swap;
      load_request  <= bc_load;
      weight_valid  <= wl_valid;
      drain_request <= rs_req;
    end
  end

  // Fields
  always_ff @(posedge clk) begin
    beat_first     <= bc_first;
    beat_overwrite <= bc_overwrite;
    beat_row       <= bc_row;
    beat_dense     <= bc_dense;
    pair_valid     <= bc_out_valid;
    pair_lane      <= bc_out_lane;
    pair_residual  <= bc_out_value;
    load_slot      <= bc_slot;
    weight_mem     <= wl_mem;
    weight_addr    <= wl_addr;
    weight_data    <= wl_data;
    drain_row      <= rs_row;
    gate_enable    <= cfg_gate_en;
    column_mask    <= cfg_col_mask;
  end

endmodule
