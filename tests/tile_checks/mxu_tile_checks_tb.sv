// =============================================================================
// mxu_tile_checks_tb.sv  -  tile assertions after a reset from power-up
// =============================================================================

module mxu_tile_checks_tb;

  import mxu_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam int  TILE_COLS     = 4;
  localparam real CLK_PERIOD_NS = 0.6667;
  localparam int  RESET_CYCLES  = 20;
  localparam int  RESET_GAP     = 10;
  localparam int  SLOT          = 9;

  // The tile finishes its work within 16 cycles of its last input
  localparam int  QUIET_CYCLES  = 24;
  localparam int  CREDIT_WAIT   = 200;

  // ===========================================================================
  // Clock
  // ===========================================================================
  logic   clk = 1'b0;
  longint cycle = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design
  // ===========================================================================
  // Inputs change on falling edges only, and rst_n is low before the first
  // rising edge.
  logic         rst_n        = 1'b0;
  logic         cfg_wake     = 1'b1;
  logic         cfg_gate_en  = 1'b1;
  logic [7:0]   cfg_col_mask = '0;
  logic         bc_valid     = 1'b0;
  logic         bc_first     = 1'b0;
  logic         bc_overwrite = 1'b0;
  logic [6:0]   bc_row       = '0;
  logic [127:0] bc_dense     = '0;
  logic [1:0]   bc_out_valid = '0;
  logic [9:0]   bc_out_lane  = '0;
  logic [15:0]  bc_out_value = '0;
  logic         bc_swap      = 1'b0;
  logic         bc_load      = 1'b0;
  logic [4:0]   bc_slot      = '0;
  logic         wl_valid     = 1'b0;
  logic [1:0]   wl_mem       = '0;
  logic [7:0]   wl_addr      = '0;
  logic [127:0] wl_data      = '0;
  logic         rs_req       = 1'b0;
  logic [6:0]   rs_row       = '0;

  logic [7:0]   scan_out;
  logic         wl_credit;
  logic         rs_valid;
  logic [255:0] rs_data;

  mxu_tile #(
    .COLS (TILE_COLS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .cfg_wake     (cfg_wake),
    .cfg_gate_en  (cfg_gate_en),
    .cfg_col_mask (cfg_col_mask),
    .bc_valid     (bc_valid),
    .bc_first     (bc_first),
    .bc_overwrite (bc_overwrite),
    .bc_row       (bc_row),
    .bc_dense     (bc_dense),
    .bc_out_valid (bc_out_valid),
    .bc_out_lane  (bc_out_lane),
    .bc_out_value (bc_out_value),
    .bc_swap      (bc_swap),
    .bc_load      (bc_load),
    .bc_slot      (bc_slot),
    .wl_valid     (wl_valid),
    .wl_mem       (wl_mem),
    .wl_addr      (wl_addr),
    .wl_data      (wl_data),
    .wl_credit    (wl_credit),
    .rs_req       (rs_req),
    .rs_row       (rs_row),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data)
  );

  // ===========================================================================
  // Weight beats against credits
  // ===========================================================================
  int sent     = 0;
  int returned = 0;

  always @(posedge clk)
    if (wl_credit === 1'b1)
      returned <= returned + 1;

  task automatic send_weight(logic [1:0] memory, logic [7:0] address, logic [127:0] data);
    while (sent - returned >= WL_DEPTH)
      @(negedge clk);
    wl_valid = 1'b1;
    wl_mem   = memory;
    wl_addr  = address;
    wl_data  = data;
    sent++;
    @(negedge clk);
    wl_valid = 1'b0;
  endtask

  // Both buffers' words and the four list entries of one slot
  task automatic write_slot(int slot);
    for (int word = 0; word < 8; word++) begin
      send_weight(2'd0, 8'(8 * slot + word), {$urandom, $urandom, $urandom, $urandom});
      send_weight(2'd1, 8'(8 * slot + word), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int entry = 0; entry < 4; entry++)
      send_weight(2'd2, 8'(8 * slot + entry), {96'h0, 1'b1, 18'h0, 5'(entry * 7), 5'h0, 3'(entry)});
  endtask

  task automatic reset_tile();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Start word of the check enables' reset-edge counts
  // ===========================================================================
  // With +mark_start=WORD (hex) the count of each of the tile's three check
  // enables starts at WORD at time 0, in place of its random or unknown start
  // value. With +reset_start=1 the tile's reset stage starts asserted, so that
  // each check enable sees the reset at its first edge.
  logic [7:0] mark_start;
  logic       reset_start;

  initial begin
    if ($value$plusargs("mark_start=%h", mark_start)) begin
      dut.reset_mark_q                = mark_start;
      dut.u_shadow.reset_mark_q       = mark_start;
      dut.u_weight_queue.reset_mark_q = mark_start;
    end
    if ($value$plusargs("reset_start=%b", reset_start))
      dut.u_clock.reset = reset_start;
  end

  always @(posedge clk)
    if (cycle == 0)
      $display("at the first edge: reset %b, reset-edge counts of the tile %h, shadow block %h, weight queue %h",
               dut.reset, dut.reset_mark_q, dut.u_shadow.reset_mark_q, dut.u_weight_queue.reset_mark_q);

  // ===========================================================================
  // Run
  // ===========================================================================
  // With +resets=2 a second reset of the same length follows the first.
  int     resets;
  longint load_cycle;
  int     waited;

  initial begin
    resets = 1;
    void'($value$plusargs("resets=%d", resets));
    $display("tile at COLS %0d, %0d resets of %0d cycles, the first from the first edge", TILE_COLS, resets,
             RESET_CYCLES);

    // Resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 1; index < resets; index++) begin
      repeat (RESET_GAP) @(negedge clk);
      reset_tile();
    end

    // Inputs in the first cycle after the release are ignored
    repeat (4) @(negedge clk);
    write_slot(SLOT);
    waited = 0;
    while (returned < sent && waited < CREDIT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (returned != sent)
      $error("%0d of %0d weight credits returned after %0d cycles", returned, sent, CREDIT_WAIT);
    repeat (QUIET_CYCLES) @(negedge clk);

    // A second load two cycles into the first, which the tile must flag
    load_cycle = cycle + 1;
    bc_load = 1'b1;
    bc_slot = 5'(SLOT);
    @(negedge clk);
    bc_load = 1'b0;
    @(negedge clk);
    bc_load = 1'b1;
    @(negedge clk);
    bc_load = 1'b0;
    repeat (QUIET_CYCLES) @(negedge clk);

    $display("loads of slot %0d at the ports in cycles %0d and %0d", SLOT, load_cycle, load_cycle + 2);
    $display("TILE CHECKS DONE");
    $finish;
  end

endmodule
