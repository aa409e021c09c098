// =============================================================================
// mxu_tile.sv  -  value-sparse INT4/INT8 matrix tile
// =============================================================================

module mxu_tile #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cfg_wake,
  input  logic         cfg_gate_en,
  input  logic [7:0]   cfg_col_mask,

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
  output logic         wl_credit,

  input  logic         rs_req,
  input  logic [6:0]   rs_row,
  output logic         rs_valid,
  output logic [255:0] rs_data
);

  // Clocks and reset
  logic reset;
  logic root_clk;
  logic dense_clk;
  logic outlier_clk;
  logic shadow_clk;
  logic accum_clk;
  logic drain_clk;
  logic dense_active;
  logic outlier_active;
  logic shadow_active;
  logic accum_beat_active;
  logic drain_active;

  // Edge registers
  logic         beat_valid;
  logic         beat_first;
  logic         beat_overwrite;
  logic [6:0]   beat_row;
  logic [127:0] beat_dense;
  logic [1:0]   pair_valid;
  logic [9:0]   pair_lane;
  logic [15:0]  pair_residual;
  logic         swap_request;
  logic         load_request;
  logic [4:0]   load_slot;
  logic         weight_valid;
  logic [1:0]   weight_mem;
  logic [7:0]   weight_addr;
  logic [127:0] weight_data;
  logic         drain_request;
  logic [6:0]   drain_row;
  logic         gate_enable;
  logic [7:0]   column_mask;

  // Beat tags
  logic [12:7]      valid_stage;
  logic             first_c8;
  logic             first_c9;
  logic [9:8]       overwrite_stage;
  logic [12:8][6:0] row_stage;

  // Weight memories
  logic         head_valid;
  logic [1:0]   head_mem;
  logic [7:0]   head_addr;
  logic [127:0] head_data;
  logic         pop;
  logic         list_read;
  logic [7:0]   list_addr;
  logic         buffer_read;
  logic [7:0]   buffer_addr;
  logic [127:0] buffer0_rdata;
  logic [127:0] buffer1_rdata;
  logic [31:0]  list_rdata;

  // Stationary block
  logic [31:0][COLS-1:0][7:0] weight;
  logic [31:0][COLS-1:0]      weight_in_range;
  logic [3:0]                 entry_live;
  logic [3:0][4:0]            entry_row;
  logic [3:0][2:0]            entry_col;
  logic [3:0][7:0]            entry_residual;

  // Datapath
  logic [127:0]                dense_c7;
  logic [COLS-1:0][12:0]       dense_sum_c9;
  logic [1:0][COLS-1:0][15:0]  pair_product_c9;
  logic [3:0][10:0]            entry_product_c9;
  logic [3:0][COLS-1:0]        entry_select_c9;
  logic [COLS-1:0][16:0]       merge_c10;
  logic [COLS-1:0][31:0]       read_data;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  mxu_tile_clock u_clock (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_wake       (cfg_wake),
    .gate_enable    (gate_enable),
    .dense_active   (dense_active),
    .outlier_active (outlier_active),
    .shadow_active  (shadow_active),
    .accum_active   (accum_beat_active | drain_request),
    .drain_active   (drain_active),
    .reset          (reset),
    .root_clk       (root_clk),
    .dense_clk      (dense_clk),
    .outlier_clk    (outlier_clk),
    .shadow_clk     (shadow_clk),
    .accum_clk      (accum_clk),
    .drain_clk      (drain_clk)
  );

  // ---------------------------------------------------------------------------
  // Edge registers and beat tags
  // ---------------------------------------------------------------------------
  mxu_tile_edge u_edge (
    .clk            (root_clk),
    .reset          (reset),
    .bc_valid       (bc_valid),
    .bc_first       (bc_first),
    .bc_overwrite   (bc_overwrite),
    .bc_row         (bc_row),
    .bc_dense       (bc_dense),
    .bc_out_valid   (bc_out_valid),
    .bc_out_lane    (bc_out_lane),
    .bc_out_value   (bc_out_value),
    .bc_swap        (bc_swap),
    .bc_load        (bc_load),
    .bc_slot        (bc_slot),
    .wl_valid       (wl_valid),
    .wl_mem         (wl_mem),
    .wl_addr        (wl_addr),
    .wl_data        (wl_data),
    .rs_req         (rs_req),
    .rs_row         (rs_row),
    .cfg_gate_en    (cfg_gate_en),
    .cfg_col_mask   (cfg_col_mask),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_overwrite (beat_overwrite),
    .beat_row       (beat_row),
    .beat_dense     (beat_dense),
    .pair_valid     (pair_valid),
    .pair_lane      (pair_lane),
    .pair_residual  (pair_residual),
    .swap_request   (swap_request),
    .load_request   (load_request),
    .load_slot      (load_slot),
    .weight_valid   (weight_valid),
    .weight_mem     (weight_mem),
    .weight_addr    (weight_addr),
    .weight_data    (weight_data),
    .drain_request  (drain_request),
    .drain_row      (drain_row),
    .gate_enable    (gate_enable),
    .column_mask    (column_mask)
  );

  mxu_tile_control u_control (
    .clk               (root_clk),
    .reset             (reset),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_overwrite    (beat_overwrite),
    .beat_row          (beat_row),
    .valid_stage       (valid_stage),
    .first_c8          (first_c8),
    .first_c9          (first_c9),
    .overwrite_stage   (overwrite_stage),
    .row_stage         (row_stage),
    .dense_active      (dense_active),
    .outlier_active    (outlier_active),
    .accum_beat_active (accum_beat_active)
  );

  // ---------------------------------------------------------------------------
  // Weight memories and weight registers
  // ---------------------------------------------------------------------------
  mxu_tile_weight_queue u_weight_queue (
    .clk        (root_clk),
    .reset      (reset),
    .push       (weight_valid),
    .push_mem   (weight_mem),
    .push_addr  (weight_addr),
    .push_data  (weight_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_mem   (head_mem),
    .head_addr  (head_addr),
    .head_data  (head_data),
    .wl_credit  (wl_credit)
  );

  mxu_tile_weight_mem u_weight_mem (
    .clk           (root_clk),
    .reset         (reset),
    .head_valid    (head_valid),
    .head_mem      (head_mem),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .list_read     (list_read),
    .list_addr     (list_addr),
    .buffer_read   (buffer_read),
    .buffer_addr   (buffer_addr),
    .pop           (pop),
    .buffer0_rdata (buffer0_rdata),
    .buffer1_rdata (buffer1_rdata),
    .list_rdata    (list_rdata)
  );

  mxu_tile_shadow #(
    .COLS (COLS)
  ) u_shadow (
    .clk             (root_clk),
    .shadow_clk      (shadow_clk),
    .reset           (reset),
    .load_request    (load_request),
    .load_slot       (load_slot),
    .swap_request    (swap_request),
    .buffer0_rdata   (buffer0_rdata),
    .buffer1_rdata   (buffer1_rdata),
    .list_rdata      (list_rdata),
    .list_read       (list_read),
    .list_addr       (list_addr),
    .buffer_read     (buffer_read),
    .buffer_addr     (buffer_addr),
    .shadow_active   (shadow_active),
    .weight          (weight),
    .weight_in_range (weight_in_range),
    .entry_live      (entry_live),
    .entry_row       (entry_row),
    .entry_col       (entry_col),
    .entry_residual  (entry_residual)
  );

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  mxu_tile_dense #(
    .COLS (COLS)
  ) u_dense (
    .clk             (dense_clk),
    .beat_dense      (beat_dense),
    .weight          (weight),
    .weight_in_range (weight_in_range),
    .dense_c7        (dense_c7),
    .dense_sum_c9    (dense_sum_c9)
  );

  mxu_tile_outlier #(
    .COLS (COLS)
  ) u_outlier (
    .clk               (outlier_clk),
    .pair_valid        (pair_valid),
    .pair_lane         (pair_lane),
    .pair_residual     (pair_residual),
    .first_c8          (first_c8),
    .dense_c7          (dense_c7),
    .weight            (weight),
    .entry_live        (entry_live),
    .entry_row         (entry_row),
    .entry_col         (entry_col),
    .entry_residual    (entry_residual),
    .pair_product_c9   (pair_product_c9),
    .entry_product_c9  (entry_product_c9),
    .entry_select_c9   (entry_select_c9)
  );

  // ---------------------------------------------------------------------------
  // Merge, accumulate and drain
  // ---------------------------------------------------------------------------
  mxu_tile_merge #(
    .COLS (COLS)
  ) u_merge (
    .clk               (accum_clk),
    .first_c9          (first_c9),
    .dense_sum_c9      (dense_sum_c9),
    .pair_product_c9   (pair_product_c9),
    .entry_product_c9  (entry_product_c9),
    .entry_select_c9   (entry_select_c9),
    .merge_c10         (merge_c10)
  );

  mxu_tile_accum #(
    .COLS (COLS)
  ) u_accum (
    .clk             (accum_clk),
    .reset           (reset),
    .read_valid      (valid_stage[8]),
    .valid_stage     (valid_stage[12:10]),
    .overwrite_stage (overwrite_stage),
    .row_stage       (row_stage),
    .merge_c10       (merge_c10),
    .column_mask     (column_mask),
    .drain_request   (drain_request),
    .drain_row       (drain_row),
    .read_data       (read_data)
  );

  mxu_tile_drain #(
    .COLS (COLS)
  ) u_drain (
    .clk           (root_clk),
    .drain_clk     (drain_clk),
    .reset         (reset),
    .drain_request (drain_request),
    .read_data     (read_data),
    .drain_active  (drain_active),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data)
  );

  // Checks start after a reset of four cycles, whatever the state before it.
  // Registers power up at random, at all ones or unknown, and the staged
  // reset may rise and fall once before the real one, so a flag alone would
  // start them on a stale pipeline. The reset edges are counted along marked
  // words that no start state is likely to hold, and any other word, x
  // included, starts the count again. The last word holds only once the
  // checks are armed, so every start word arms them within four reset edges.
  logic [7:0] reset_mark_q;
  logic [7:0] checks_mark_q;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      case (reset_mark_q)
        8'h3c:   reset_mark_q <= 8'h69;
        8'h69:   reset_mark_q <= 8'h96;
        8'h96:   reset_mark_q <= 8'hc3;
        8'hc3:   reset_mark_q <= checks_mark_q === 8'ha5 ? 8'hc3 : 8'h3c;
        default: reset_mark_q <= 8'h3c;
      endcase
    end else begin
      reset_mark_q <= 8'h5a;
    end
    if (reset === 1'b1 && reset_mark_q === 8'h96) begin
      checks_mark_q <= 8'ha5;
    end
  end

  assign checks_on = checks_mark_q == 8'ha5;

  // A drain read never meets a beat whose accumulator write is still due.
  // Stage 12 has been written and is kept only for forwarding.
  assert property (@(posedge root_clk) disable iff (reset !== 1'b0 || !checks_on) drain_request |-> !(beat_valid || (|valid_stage[11:7])));

endmodule
