// =============================================================================
// mxu_xcheck_tb.sv  -  control outputs known after both resets
// =============================================================================

module mxu_xcheck_tb;

  import mxu_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================
  localparam real CLK_PERIOD_NS = 0.6667;
  localparam real APB_PERIOD_NS = 10.0;

  // Power-up time with every register unknown and the clocks stopped, and
  // the first reset's offset from it, off any later clock edge
  localparam real START_NS = 20.0;
  localparam real OFFSET_NS = 0.3;

  // The core leaves a one-cycle reset at most 51 clk cycles after rst_n
  // falls, so every output is judged from 64 cycles after the later reset
  // pin rises, and for 400 cycles (27 apb_clk cycles) after that.
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES   = 400;
  localparam int PRINT_LIMIT   = 20;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // Both clocks start when the first reset pin falls. An edge before the
  // reset could clear a register through an unknown branch condition, which
  // the simulator resolves to the else branch, and hide a missing reset.
  logic clk;
  logic apb_clk;
  bit   clocks_on = 1'b0;
  real  apb_phase_ns;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    apb_phase_ns = 3.217;
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    apb_clk = 1'b0;
    wait (clocks_on);
    #(apb_phase_ns);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  // Inputs that a valid or select qualifies stay unknown throughout.
  logic                 rst_n       = 1'b1;
  logic                 apb_rst_n   = 1'b1;
  logic                 act_valid   = 1'b0;
  logic [8*LANES-1:0]   act_data    = 'x;
  logic                 wgt_valid   = 1'b0;
  logic [WL_DATA_W-1:0] wgt_data    = 'x;
  logic [2:0]           wgt_tile    = 'x;
  logic [1:0]           wgt_mem     = 'x;
  logic [7:0]           wgt_addr    = 'x;
  logic                 res_ready   = 1'b1;
  logic [11:0]          apb_paddr   = 'x;
  logic                 apb_psel    = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite  = 'x;
  logic [31:0]          apb_pwdata  = 'x;
  logic                 scan_en     = 1'b0;
  logic                 test_mode   = 1'b0;
  logic [8:0]           scan_in     = 'x;

  logic                 act_ready;
  logic                 wgt_ready;
  logic                 res_valid;
  logic [RES_W-1:0]     res_data;
  logic                 res_last;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic [8:0]           scan_out;

  mxu_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .act_valid   (act_valid),
    .act_ready   (act_ready),
    .act_data    (act_data),
    .wgt_valid   (wgt_valid),
    .wgt_ready   (wgt_ready),
    .wgt_data    (wgt_data),
    .wgt_tile    (wgt_tile),
    .wgt_mem     (wgt_mem),
    .wgt_addr    (wgt_addr),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Tile outputs
  // ===========================================================================
  logic [TILES-1:0] tile_wl_credit;
  logic [TILES-1:0] tile_rs_valid;

  assign tile_wl_credit = {dut.u_tile5.wl_credit, dut.u_tile4.wl_credit, dut.u_tile3.wl_credit,
                           dut.u_tile2.wl_credit, dut.u_tile1.wl_credit, dut.u_tile0.wl_credit};
  assign tile_rs_valid  = {dut.u_tile5.rs_valid, dut.u_tile4.rs_valid, dut.u_tile3.rs_valid,
                           dut.u_tile2.rs_valid, dut.u_tile1.rs_valid, dut.u_tile0.rs_valid};

  // ===========================================================================
  // Judging
  // ===========================================================================
  // The stream ports are judged from the first clk edge after rst_n falls
  // and the APB outputs from the first apb_clk edge after apb_rst_n falls,
  // which is where the interface has them low. The rest join once both
  // resets have taken effect.
  bit judge_stream = 1'b0;
  bit judge_apb    = 1'b0;
  bit judge_all    = 1'b0;
  int unknown      = 0;
  int clk_samples  = 0;
  int apb_samples  = 0;

  function automatic void judge(string name, logic [8:0] value, int width = 1);
    string bits;
    if (!$isunknown(value)) return;
    unknown++;
    bits = $sformatf("%b", value);
    if (unknown <= PRINT_LIMIT) $display("%0.3f ns: %s is %s", $realtime, name, bits.substr(9 - width, 8));
  endfunction

  always @(negedge clk) begin
    if (judge_stream) begin
      clk_samples++;
      judge("act_ready", act_ready);
      judge("wgt_ready", wgt_ready);
      judge("res_valid", res_valid);
    end
    if (judge_all) begin
      judge("res_last", res_last);
      judge("scan_out", scan_out, 9);
      for (int tile = 0; tile < TILES; tile++) begin
        judge($sformatf("u_tile%0d.wl_credit", tile), tile_wl_credit[tile]);
        judge($sformatf("u_tile%0d.rs_valid", tile), tile_rs_valid[tile]);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (judge_apb) begin
      apb_samples++;
      judge("apb_pready", apb_pready);
      judge("apb_pslverr", apb_pslverr);
    end
  end

  initial begin
    @(negedge rst_n);
    @(posedge clk);
    judge_stream = 1'b1;
  end

  initial begin
    @(negedge apb_rst_n);
    @(posedge apb_clk);
    judge_apb = 1'b1;
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Each pin is low for exactly its minimum length, one period of its own
  // clock, off the clock edges. The order sets when apb_rst_n falls against
  // rst_n.
  string order;
  real   core_delay_ns;
  real   apb_delay_ns;
  bit    released;

  initial begin
    order = "together";
    void'($value$plusargs("order=%s", order));
    case (order)
      "together": begin
        core_delay_ns = OFFSET_NS;
        apb_delay_ns  = OFFSET_NS;
      end
      "core_first": begin
        core_delay_ns = OFFSET_NS;
        apb_delay_ns  = OFFSET_NS + 20.0;
      end
      "apb_first": begin
        core_delay_ns = OFFSET_NS + 20.0;
        apb_delay_ns  = OFFSET_NS;
      end
      default: begin
        $error("unknown order %s", order);
        $finish;
      end
    endcase

    #(START_NS);
    $display("order %s, apb_clk phase %0.3f ns, rst_n low at %0.3f ns for %0.4f ns, apb_rst_n low at %0.3f ns for %0.1f ns",
             order, apb_phase_ns, START_NS + core_delay_ns, CLK_PERIOD_NS, START_NS + apb_delay_ns, APB_PERIOD_NS);
    $display("before the resets: act_ready %b, wgt_ready %b, res_valid %b, res_last %b, apb_pready %b, apb_pslverr %b, wl_credit %b, rs_valid %b",
             act_ready, wgt_ready, res_valid, res_last, apb_pready, apb_pslverr, tile_wl_credit, tile_rs_valid);

    fork
      begin
        #(core_delay_ns) rst_n = 1'b0;
        clocks_on = 1'b1;
        #(CLK_PERIOD_NS) rst_n = 1'b1;
      end
      begin
        #(apb_delay_ns) apb_rst_n = 1'b0;
        clocks_on = 1'b1;
        #(APB_PERIOD_NS) apb_rst_n = 1'b1;
      end
    join

    repeat (SETTLE_CYCLES) @(posedge clk);
    judge_all = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Verdict
    $display("judged %0d clk edges and %0d apb_clk edges, %0d unknown values", clk_samples, apb_samples, unknown);
    released = wgt_ready === 1'b1;
    if (!released) $display("wgt_ready is %b at the end, so the core has not left its reset", wgt_ready);
    if (unknown == 0 && released) begin
      $display("XCHECK PASS");
    end else begin
      $error("unknown control outputs after reset");
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
