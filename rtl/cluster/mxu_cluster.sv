// =============================================================================
// mxu_cluster.sv  -  Sadachbia-MXU matrix cluster top
// =============================================================================

module mxu_cluster
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Activations
  input  logic                 act_valid,
  output logic                 act_ready,
  input  logic [8*LANES-1:0]   act_data,

  // Weight loads
  input  logic                 wgt_valid,
  output logic                 wgt_ready,
  input  logic [WL_DATA_W-1:0] wgt_data,
  input  logic [2:0]           wgt_tile,
  input  logic [1:0]           wgt_mem,
  input  logic [7:0]           wgt_addr,

  // Results
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [RES_W-1:0]     res_data,
  output logic                 res_last,

  // APB
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  // Resets
  logic                                rst_early_n;
  logic                                rst_front_n;
  logic                                rst_back_n;
  logic                                rst_ctrl_n;
  logic [TILES-1:0]                    rst_tile_n;
  logic [1:0]                          ready_code;

  // APB crossing
  logic                                apb_req;
  logic [11:0]                         apb_hold_addr;
  logic                                apb_hold_write;
  logic [31:0]                         apb_hold_wdata;
  logic [1:0]                          apb_code_seen;
  logic                                core_ack;
  logic [31:0]                         core_rdata;
  logic                                core_error;

  // Settings and status
  logic                                start;
  logic                                reg_gate_en;
  logic [ROW_W-1:0]                    reg_rows_m1;
  logic [PASS_W-1:0]                   reg_passes_m1;
  logic [SLOT_W-1:0]                   reg_first_slot;
  logic [3*LANES-1:0]                  reg_thresh;
  logic [MASK_W*TILES-1:0]             reg_col_mask;
  logic                                busy;
  logic                                pending;
  logic                                draining;

  // Job settings
  logic [ROW_W-1:0]                    rows_m1;
  logic [PASS_W-1:0]                   passes_m1;
  logic [3*LANES-1:0]                  thresh;
  logic [TILES-1:0]                    tile_live;
  logic [MASK_W*TILES-1:0]             col_mask;
  logic                                gate_en;
  logic [TILES-1:0]                    wake;

  // Front end
  logic                                open_start;
  logic                                accept_done;
  logic                                vec_valid;
  logic [8*LANES-1:0]                  vec_data;
  logic                                split_ready;
  logic                                split_valid;
  logic [DENSE_W-1:0]                  split_dense;
  logic [8*LANES-1:0]                  split_resid;
  logic [LANES-1:0]                    split_flags;
  logic                                split_few;
  logic                                vector_done;
  logic                                step;
  logic [LANES-1:0]                    step_flags;
  logic [ROW_W-1:0]                    row;
  logic                                pass_first;
  logic                                pass_start;
  logic                                swap_ready;
  logic                                load_more;
  logic [SLOT_W-1:0]                   load_slot;
  logic                                load_inject;
  logic                                load_issued;

  // Beat register
  logic                                beat_valid;
  logic                                beat_first;
  logic                                beat_overwrite;
  logic [ROW_W-1:0]                    beat_row;
  logic [DENSE_W-1:0]                  beat_dense;
  logic [PAIRS-1:0]                    beat_out_valid;
  logic [PAIRS*LANE_W-1:0]             beat_out_lane;
  logic [PAIRS*8-1:0]                  beat_out_value;
  logic                                beat_swap;
  logic                                beat_load;
  logic [SLOT_W-1:0]                   beat_slot;

  // Weight router
  logic [TILES-1:0]                    wl_demand;

  // Result path
  logic                                credit_ok;
  logic                                drain_issue;
  logic                                drain_live;
  logic [2:0]                          drain_tile;
  logic [ROW_W-1:0]                    drain_row;
  logic                                drain_last;
  logic                                merge_valid;
  logic                                merge_last;
  logic [RES_W-1:0]                    merge_data;

  // Counter events
  logic                                vector_event;
  logic                                stall_event;
  logic                                result_event;
  logic                                last_event;

  // Tile ports
  logic [TILES-1:0]                    bc_valid;
  logic [TILES-1:0]                    bc_first;
  logic [TILES-1:0]                    bc_overwrite;
  logic [TILES-1:0][ROW_W-1:0]         bc_row;
  logic [TILES-1:0][DENSE_W-1:0]       bc_dense;
  logic [TILES-1:0][PAIRS-1:0]         bc_out_valid;
  logic [TILES-1:0][PAIRS*LANE_W-1:0]  bc_out_lane;
  logic [TILES-1:0][PAIRS*8-1:0]       bc_out_value;
  logic [TILES-1:0]                    bc_swap;
  logic [TILES-1:0]                    bc_load;
  logic [TILES-1:0][SLOT_W-1:0]        bc_slot;
  logic [TILES-1:0]                    wl_valid;
  logic [TILES-1:0][1:0]               wl_mem;
  logic [TILES-1:0][7:0]               wl_addr;
  logic [TILES-1:0][WL_DATA_W-1:0]     wl_data;
  logic [TILES-1:0]                    wl_credit;
  logic [TILES-1:0]                    rs_req;
  logic [TILES-1:0][ROW_W-1:0]         rs_row;
  logic [TILES-1:0]                    rs_valid;
  logic [TILES-1:0][RES_W-1:0]         rs_data;
  logic [TILES:0][7:0]                 scan_chain;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  mxu_cl_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .apb_code_seen  (apb_code_seen),
    .rst_early_n    (rst_early_n),
    .rst_front_n    (rst_front_n),
    .rst_back_n     (rst_back_n),
    .rst_ctrl_n     (rst_ctrl_n),
    .rst_tile_n     (rst_tile_n),
    .ready_code     (ready_code)
  );

  // ---------------------------------------------------------------------------
  // APB and registers
  // ---------------------------------------------------------------------------
  mxu_apb_slave u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .hold_addr   (apb_hold_addr),
    .hold_write  (apb_hold_write),
    .hold_wdata  (apb_hold_wdata),
    .core_ack    (core_ack),
    .ready_code  (ready_code),
    .core_rdata  (core_rdata),
    .core_error  (core_error),
    .code_seen   (apb_code_seen)
  );

  mxu_cl_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_ctrl_n),
    .apb_req          (apb_req),
    .apb_addr         (apb_hold_addr),
    .apb_write        (apb_hold_write),
    .apb_wdata        (apb_hold_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .start            (start),
    .gate_en          (reg_gate_en),
    .rows_m1          (reg_rows_m1),
    .passes_m1        (reg_passes_m1),
    .first_slot       (reg_first_slot),
    .thresh           (reg_thresh),
    .col_mask         (reg_col_mask),
    .busy             (busy),
    .pending          (pending),
    .draining         (draining),
    .vector_event     (vector_event),
    .beat_event       (beat_valid),
    .beat_outliers    (beat_out_valid),
    .stall_event      (stall_event),
    .result_event     (result_event)
  );

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  mxu_cl_jobctl u_jobctl (
    .clk            (clk),
    .rst_n          (rst_ctrl_n),
    .start          (start),
    .reg_gate_en    (reg_gate_en),
    .reg_rows_m1    (reg_rows_m1),
    .reg_passes_m1  (reg_passes_m1),
    .reg_first_slot (reg_first_slot),
    .reg_thresh     (reg_thresh),
    .reg_col_mask   (reg_col_mask),
    .busy           (busy),
    .pending        (pending),
    .draining       (draining),
    .open_start     (open_start),
    .rows_m1        (rows_m1),
    .passes_m1      (passes_m1),
    .accept_done    (accept_done),
    .thresh         (thresh),
    .vector_done    (vector_done),
    .load_issued    (load_issued),
    .beat_present   (beat_valid | beat_load),
    .row            (row),
    .pass_first     (pass_first),
    .pass_start     (pass_start),
    .swap_ready     (swap_ready),
    .load_more      (load_more),
    .load_slot      (load_slot),
    .load_inject    (load_inject),
    .wl_demand      (wl_demand),
    .credit_ok      (credit_ok),
    .last_taken     (last_event),
    .drain_issue    (drain_issue),
    .drain_live     (drain_live),
    .drain_tile     (drain_tile),
    .drain_row      (drain_row),
    .drain_last     (drain_last),
    .tile_live      (tile_live),
    .col_mask       (col_mask),
    .gate_en        (gate_en),
    .wake           (wake)
  );

  // ---------------------------------------------------------------------------
  // Activation path
  // ---------------------------------------------------------------------------
  mxu_cl_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_front_n),
    .rst_early_n  (rst_early_n),
    .scan_en      (scan_en),
    .act_valid    (act_valid),
    .act_data     (act_data),
    .act_ready    (act_ready),
    .open_start   (open_start),
    .rows_m1      (rows_m1),
    .passes_m1    (passes_m1),
    .accept_done  (accept_done),
    .split_ready  (split_ready),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vector_event (vector_event),
    .stall_event  (stall_event)
  );

  mxu_cl_split u_split (
    .clk         (clk),
    .rst_n       (rst_front_n),
    .in_valid    (vec_valid),
    .in_data     (vec_data),
    .in_ready    (split_ready),
    .thresh      (thresh),
    .pop         (vector_done),
    .step        (step),
    .step_flags  (step_flags),
    .split_valid (split_valid),
    .split_dense (split_dense),
    .split_resid (split_resid),
    .split_flags (split_flags),
    .split_few   (split_few)
  );

  mxu_cl_compact u_compact (
    .clk            (clk),
    .rst_n          (rst_front_n),
    .split_valid    (split_valid),
    .split_dense    (split_dense),
    .split_resid    (split_resid),
    .split_flags    (split_flags),
    .split_few      (split_few),
    .vector_done    (vector_done),
    .step           (step),
    .step_flags     (step_flags),
    .row            (row),
    .pass_first     (pass_first),
    .pass_start     (pass_start),
    .swap_ready     (swap_ready),
    .load_more      (load_more),
    .load_slot      (load_slot),
    .load_inject    (load_inject),
    .load_issued    (load_issued),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_overwrite (beat_overwrite),
    .beat_row       (beat_row),
    .beat_dense     (beat_dense),
    .beat_out_valid (beat_out_valid),
    .beat_out_lane  (beat_out_lane),
    .beat_out_value (beat_out_value),
    .beat_swap      (beat_swap),
    .beat_load      (beat_load),
    .beat_slot      (beat_slot)
  );

  mxu_cl_bcast u_bcast (
    .clk            (clk),
    .rst_n          (rst_front_n),
    .scan_en        (scan_en),
    .gate_en        (gate_en),
    .tile_live      (tile_live),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_overwrite (beat_overwrite),
    .beat_row       (beat_row),
    .beat_dense     (beat_dense),
    .beat_out_valid (beat_out_valid),
    .beat_out_lane  (beat_out_lane),
    .beat_out_value (beat_out_value),
    .beat_swap      (beat_swap),
    .beat_load      (beat_load),
    .beat_slot      (beat_slot),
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
    .bc_slot        (bc_slot)
  );

  // ---------------------------------------------------------------------------
  // Weight loads
  // ---------------------------------------------------------------------------
  mxu_cl_wload u_wload (
    .clk         (clk),
    .rst_n       (rst_front_n),
    .rst_early_n (rst_early_n),
    .scan_en     (scan_en),
    .gate_en     (gate_en),
    .wgt_valid   (wgt_valid),
    .wgt_data    (wgt_data),
    .wgt_tile    (wgt_tile),
    .wgt_mem     (wgt_mem),
    .wgt_addr    (wgt_addr),
    .wgt_ready   (wgt_ready),
    .wake        (wake),
    .demand      (wl_demand),
    .wl_valid    (wl_valid),
    .wl_mem      (wl_mem),
    .wl_addr     (wl_addr),
    .wl_data     (wl_data),
    .wl_credit   (wl_credit)
  );

  // ---------------------------------------------------------------------------
  // Result path
  // ---------------------------------------------------------------------------
  mxu_cl_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_back_n),
    .scan_en     (scan_en),
    .gate_en     (gate_en),
    .col_mask    (col_mask),
    .drain_issue (drain_issue),
    .drain_live  (drain_live),
    .drain_tile  (drain_tile),
    .drain_row   (drain_row),
    .drain_last  (drain_last),
    .rs_req      (rs_req),
    .rs_row      (rs_row),
    .rs_valid    (rs_valid),
    .rs_data     (rs_data),
    .merge_valid (merge_valid),
    .merge_last  (merge_last),
    .merge_data  (merge_data)
  );

  mxu_cl_outfifo u_outfifo (
    .clk          (clk),
    .rst_n        (rst_back_n),
    .rst_early_n  (rst_early_n),
    .scan_en      (scan_en),
    .in_valid     (merge_valid),
    .in_last      (merge_last),
    .in_data      (merge_data),
    .issue        (drain_issue),
    .credit_ok    (credit_ok),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .result_event (result_event),
    .last_event   (last_event)
  );

  // ---------------------------------------------------------------------------
  // Tile settings
  // ---------------------------------------------------------------------------
  // Each tile takes its column mask and gate setting from a register beside
  // it, so that no path from job control crosses the die in one cycle. Both
  // are static while a job runs and reach the tiles one cycle after job
  // control.
  logic [TILES-1:0][MASK_W-1:0] tile_col_mask;
  logic [TILES-1:0]             tile_gate_en;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_settings
    always_ff @(posedge clk) begin
      if (!rst_ctrl_n) begin
        tile_col_mask[tile] <= '0;
        tile_gate_en[tile]  <= 1'b1;
      end else begin
        tile_col_mask[tile] <= col_mask[MASK_W*tile +: MASK_W];
        tile_gate_en[tile]  <= gate_en;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  // Chains 0 to 7 run through the tiles in order. Layout adds the top's own
  // segments and chain 8.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out      = {1'b0, scan_chain[TILES]};

  mxu_tile u_tile0 (
    .clk          (clk),
    .rst_n        (rst_tile_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1]),
    .cfg_wake     (wake[0]),
    .cfg_gate_en  (tile_gate_en[0]),
    .cfg_col_mask (tile_col_mask[0]),
    .bc_valid     (bc_valid[0]),
    .bc_first     (bc_first[0]),
    .bc_overwrite (bc_overwrite[0]),
    .bc_row       (bc_row[0]),
    .bc_dense     (bc_dense[0]),
    .bc_out_valid (bc_out_valid[0]),
    .bc_out_lane  (bc_out_lane[0]),
    .bc_out_value (bc_out_value[0]),
    .bc_swap      (bc_swap[0]),
    .bc_load      (bc_load[0]),
    .bc_slot      (bc_slot[0]),
    .wl_valid     (wl_valid[0]),
    .wl_mem       (wl_mem[0]),
    .wl_addr      (wl_addr[0]),
    .wl_data      (wl_data[0]),
    .wl_credit    (wl_credit[0]),
    .rs_req       (rs_req[0]),
    .rs_row       (rs_row[0]),
    .rs_valid     (rs_valid[0]),
    .rs_data      (rs_data[0])
  );

  mxu_tile u_tile1 (
    .clk          (clk),
    .rst_n        (rst_tile_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2]),
    .cfg_wake     (wake[1]),
    .cfg_gate_en  (tile_gate_en[1]),
    .cfg_col_mask (tile_col_mask[1]),
    .bc_valid     (bc_valid[1]),
    .bc_first     (bc_first[1]),
    .bc_overwrite (bc_overwrite[1]),
    .bc_row       (bc_row[1]),
    .bc_dense     (bc_dense[1]),
    .bc_out_valid (bc_out_valid[1]),
    .bc_out_lane  (bc_out_lane[1]),
    .bc_out_value (bc_out_value[1]),
    .bc_swap      (bc_swap[1]),
    .bc_load      (bc_load[1]),
    .bc_slot      (bc_slot[1]),
    .wl_valid     (wl_valid[1]),
    .wl_mem       (wl_mem[1]),
    .wl_addr      (wl_addr[1]),
    .wl_data      (wl_data[1]),
    .wl_credit    (wl_credit[1]),
    .rs_req       (rs_req[1]),
    .rs_row       (rs_row[1]),
    .rs_valid     (rs_valid[1]),
    .rs_data      (rs_data[1])
  );

  mxu_tile u_tile2 (
    .clk          (clk),
    .rst_n        (rst_tile_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3]),
    .cfg_wake     (wake[2]),
    .cfg_gate_en  (tile_gate_en[2]),
    .cfg_col_mask (tile_col_mask[2]),
    .bc_valid     (bc_valid[2]),
    .bc_first     (bc_first[2]),
    .bc_overwrite (bc_overwrite[2]),
    .bc_row       (bc_row[2]),
    .bc_dense     (bc_dense[2]),
    .bc_out_valid (bc_out_valid[2]),
    .bc_out_lane  (bc_out_lane[2]),
    .bc_out_value (bc_out_value[2]),
    .bc_swap      (bc_swap[2]),
    .bc_load      (bc_load[2]),
    .bc_slot      (bc_slot[2]),
    .wl_valid     (wl_valid[2]),
    .wl_mem       (wl_mem[2]),
    .wl_addr      (wl_addr[2]),
    .wl_data      (wl_data[2]),
    .wl_credit    (wl_credit[2]),
    .rs_req       (rs_req[2]),
    .rs_row       (rs_row[2]),
    .rs_valid     (rs_valid[2]),
    .rs_data      (rs_data[2])
  );

  mxu_tile u_tile3 (
    .clk          (clk),
    .rst_n        (rst_tile_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4]),
    .cfg_wake     (wake[3]),
    .cfg_gate_en  (tile_gate_en[3]),
    .cfg_col_mask (tile_col_mask[3]),
    .bc_valid     (bc_valid[3]),
    .bc_first     (bc_first[3]),
    .bc_overwrite (bc_overwrite[3]),
    .bc_row       (bc_row[3]),
    .bc_dense     (bc_dense[3]),
    .bc_out_valid (bc_out_valid[3]),
    .bc_out_lane  (bc_out_lane[3]),
    .bc_out_value (bc_out_value[3]),
    .bc_swap      (bc_swap[3]),
    .bc_load      (bc_load[3]),
    .bc_slot      (bc_slot[3]),
    .wl_valid     (wl_valid[3]),
    .wl_mem       (wl_mem[3]),
    .wl_addr      (wl_addr[3]),
    .wl_data      (wl_data[3]),
    .wl_credit    (wl_credit[3]),
    .rs_req       (rs_req[3]),
    .rs_row       (rs_row[3]),
    .rs_valid     (rs_valid[3]),
    .rs_data      (rs_data[3])
  );

  mxu_tile u_tile4 (
    .clk          (clk),
    .rst_n        (rst_tile_n[4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[4]),
    .scan_out     (scan_chain[5]),
    .cfg_wake     (wake[4]),
    .cfg_gate_en  (tile_gate_en[4]),
    .cfg_col_mask (tile_col_mask[4]),
    .bc_valid     (bc_valid[4]),
    .bc_first     (bc_first[4]),
    .bc_overwrite (bc_overwrite[4]),
    .bc_row       (bc_row[4]),
    .bc_dense     (bc_dense[4]),
    .bc_out_valid (bc_out_valid[4]),
    .bc_out_lane  (bc_out_lane[4]),
    .bc_out_value (bc_out_value[4]),
    .bc_swap      (bc_swap[4]),
    .bc_load      (bc_load[4]),
    .bc_slot      (bc_slot[4]),
    .wl_valid     (wl_valid[4]),
    .wl_mem       (wl_mem[4]),
    .wl_addr      (wl_addr[4]),
    .wl_data      (wl_data[4]),
    .wl_credit    (wl_credit[4]),
    .rs_req       (rs_req[4]),
    .rs_row       (rs_row[4]),
    .rs_valid     (rs_valid[4]),
    .rs_data      (rs_data[4])
  );

  mxu_tile u_tile5 (
    .clk          (clk),
    .rst_n        (rst_tile_n[5]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_chain[5]),
    .scan_out     (scan_chain[6]),
    .cfg_wake     (wake[5]),
    .cfg_gate_en  (tile_gate_en[5]),
    .cfg_col_mask (tile_col_mask[5]),
    .bc_valid     (bc_valid[5]),
    .bc_first     (bc_first[5]),
    .bc_overwrite (bc_overwrite[5]),
    .bc_row       (bc_row[5]),
    .bc_dense     (bc_dense[5]),
    .bc_out_valid (bc_out_valid[5]),
    .bc_out_lane  (bc_out_lane[5]),
    .bc_out_value (bc_out_value[5]),
    .bc_swap      (bc_swap[5]),
    .bc_load      (bc_load[5]),
    .bc_slot      (bc_slot[5]),
    .wl_valid     (wl_valid[5]),
    .wl_mem       (wl_mem[5]),
    .wl_addr      (wl_addr[5]),
    .wl_data      (wl_data[5]),
    .wl_credit    (wl_credit[5]),
    .rs_req       (rs_req[5]),
    .rs_row       (rs_row[5]),
    .rs_valid     (rs_valid[5]),
    .rs_data      (rs_data[5])
  );

endmodule
