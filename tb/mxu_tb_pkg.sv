// =============================================================================
// mxu_tb_pkg.sv  -  testbench constants, types and checks
// =============================================================================

package mxu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LANES = mxu_pkg::LANES;
  localparam int TILES = mxu_pkg::TILES;
  localparam int COLS  = mxu_pkg::COLS;
  localparam int ROWS  = mxu_pkg::ROWS;
  localparam int SLOTS = mxu_pkg::SLOTS;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam bit [11:0] ADDR_ID           = 12'h000;
  localparam bit [11:0] ADDR_CTRL         = 12'h004;
  localparam bit [11:0] ADDR_STATUS       = 12'h008;
  localparam bit [11:0] ADDR_JOB          = 12'h00C;
  localparam bit [11:0] ADDR_THRESH0      = 12'h010;
  localparam bit [11:0] ADDR_COLMASK0     = 12'h020;
  localparam bit [11:0] ADDR_COLMASK1     = 12'h024;
  localparam bit [11:0] ADDR_CNT_VECTORS  = 12'h040;
  localparam bit [11:0] ADDR_CNT_BEATS    = 12'h044;
  localparam bit [11:0] ADDR_CNT_OUTLIERS = 12'h048;
  localparam bit [11:0] ADDR_CNT_STALLS   = 12'h04C;
  localparam bit [11:0] ADDR_CNT_RESULTS  = 12'h050;

  localparam bit [31:0] ID_VALUE      = 32'h4D58_5501;
  localparam bit [31:0] CTRL_RESET    = 32'h0000_0100;
  localparam bit [31:0] THRESH_RESET  = 32'h7777_7777;
  localparam bit [31:0] CTRL_START    = 32'h0000_0001;
  localparam bit [31:0] CTRL_CLEAR    = 32'h0000_0002;
  localparam bit [31:0] CTRL_GATE_EN  = 32'h0000_0100;

  localparam bit [31:0] STATUS_BUSY    = 32'h1;
  localparam bit [31:0] STATUS_PENDING = 32'h2;
  localparam bit [31:0] STATUS_DRAIN   = 32'h4;

  // Weight memory select
  localparam bit [1:0] MEM_BUFFER0  = 2'd0;
  localparam bit [1:0] MEM_BUFFER1  = 2'd1;
  localparam bit [1:0] MEM_LIST     = 2'd2;
  localparam bit [1:0] MEM_RESERVED = 2'd3;

  typedef enum { APB_OKAY, APB_ERROR, APB_ABORTED, APB_TIMEOUT } apb_outcome_t;

  // ---------------------------------------------------------------------------
  // Timing from the specification
  // ---------------------------------------------------------------------------
  // Shortest pass that runs at one vector per cycle
  localparam int N_MIN = 12;

  // clk cycles from the transfer of a job's last one-beat vector to the
  // first cycle with res_valid high (T_DRAIN)
  localparam int RESULT_LATENCY = 21;

  // clk cycles from the cycle in which the core performs a START write to
  // the first cycle with act_ready high (T_START). The core performs an
  // access in the cycle that ends at the fourth clk edge after the take.
  localparam int START_LATENCY = 12;
  localparam int PERFORM_EDGE  = 4;

  // Wait states of an access after an idle cycle, and back to back (T_APB)
  localparam int APB_WAIT_STATES       = 3;
  localparam int APB_WAIT_STATES_BURST = 4;

  // apb_clk cycles after rst_n rises from which every access completes
  localparam int APB_AFTER_CORE_RESET = 6;

  // clk cycles that a tile's wake holds after its last input
  localparam int WAKE_HOLD = 32;

  // Clock gates of a tile by their instance names, root first
  localparam int    TILE_GATES = 6;
  localparam string GATE_NAMES [TILE_GATES] = '{"root", "dense", "outlier", "shadow", "accum", "drain"};

  // Shortest resets, in cycles of their own clocks (R_CORE, R_APB)
  localparam int CORE_RESET_CYCLES = 1;
  localparam int APB_RESET_CYCLES  = 1;

  // The units leave reset 20 cycles after a reset of at least 32 cycles ends,
  // and 36 to 51 cycles after a one-cycle pulse begins. wgt_ready rises one
  // cycle after that release.
  localparam int LONG_RESET_CYCLES       = 32;
  localparam int RELEASE_AFTER_RISE      = 20;
  localparam int RELEASE_AFTER_PULSE_MIN = 36;
  localparam int RELEASE_AFTER_PULSE_MAX = 51;

  // ---------------------------------------------------------------------------
  // Run state shared by the checkers
  // ---------------------------------------------------------------------------
  longint cycle;
  longint watchdog_cycles;
  longint test_start_cycle;
  int     errors;
  string  test_name;

  int     printed;
  int     printed_results;

  // Clock-gate enables, kept up to date by the gate probes of the internal
  // bench, which also count the gates that they found
  logic   gate_enable [TILES][TILE_GATES];
  int     gates_found = 0;

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    else if (printed == 41)
      $display("ERROR further errors not printed");
  endfunction

  // Wrong result words are many at once, so only the first few are printed
  function automatic void fail_result(string message);
    errors++;
    printed_results++;
    if (printed_results <= 12)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  // The verdict is the last line a run prints
  function automatic void finish_run(int outstanding, longint checked, longint wrong);
    if (outstanding != 0)
      fail($sformatf("%0d result beats never arrived", outstanding));
    $display("FIGURE cycles %0d", cycle);
    $display("result beats checked %0d, wrong %0d", checked, wrong);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
    $finish;
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  // ---------------------------------------------------------------------------
  // Splitter arithmetic
  // ---------------------------------------------------------------------------
  function automatic int dense_of(int x, int threshold);
    if (x > threshold)
      return threshold;
    if (x < -threshold - 1)
      return -threshold - 1;
    return x;
  endfunction

  function automatic int lane_of(bit [255:0] vector, int lane);
    return int'($signed(vector[8*lane +: 8]));
  endfunction

  function automatic int beats_of(int outliers);
    return (outliers <= 2) ? 1 : (outliers + 1) / 2;
  endfunction

  // Threshold of one lane from the four THRESH words
  function automatic int threshold_of(bit [31:0] thresh [4], int lane);
    return int'(thresh[lane / 8][4 * (lane % 8) +: 3]);
  endfunction

  function automatic int outliers_of(bit [255:0] vector, bit [31:0] thresh [4]);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int x;
      x = lane_of(vector, lane);
      if (x != dense_of(x, threshold_of(thresh, lane)))
        count++;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // A vector whose lanes in outlier_lanes fall outside their threshold range
  function automatic bit [255:0] make_vector(bit [31:0] thresh [4], bit outlier_lane [LANES]);
    bit [255:0] vector;
    for (int lane = 0; lane < LANES; lane++) begin
      int t;
      int x;
      t = threshold_of(thresh, lane);
      if (outlier_lane[lane]) begin
        if ($urandom % 2)
          x = random_range(t + 1, 127);
        else
          x = random_range(-128, -t - 2);
      end else begin
        x = random_range(-t - 1, t);
      end
      vector[8*lane +: 8] = 8'(x);
    end
    return vector;
  endfunction

  // A vector with exactly count outliers on random lanes
  function automatic bit [255:0] vector_with_outliers(bit [31:0] thresh [4], int count);
    bit chosen [LANES];
    int placed;
    for (int lane = 0; lane < LANES; lane++)
      chosen[lane] = 1'b0;
    placed = 0;
    while (placed < count) begin
      int lane;
      lane = int'($urandom % LANES);
      if (!chosen[lane]) begin
        chosen[lane] = 1'b1;
        placed++;
      end
    end
    return make_vector(thresh, chosen);
  endfunction

  // Any INT8 values
  function automatic bit [255:0] random_vector();
    bit [255:0] vector;
    for (int word = 0; word < 8; word++)
      vector[32*word +: 32] = $urandom;
    return vector;
  endfunction

  // ---------------------------------------------------------------------------
  // Classes
  // ---------------------------------------------------------------------------
  `include "mxu_tb_scoreboard.svh"
  `include "mxu_tb_model.svh"
  `include "mxu_tb_apb_master.svh"
  `include "mxu_tb_act_source.svh"
  `include "mxu_tb_wgt_source.svh"
  `include "mxu_tb_res_sink.svh"
  `include "mxu_tb_monitor.svh"
  `include "mxu_tb_tests.svh"

endpackage
