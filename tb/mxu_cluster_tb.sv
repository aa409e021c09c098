// =============================================================================
// mxu_cluster_tb.sv  -  self-checking testbench of the matrix cluster
// =============================================================================

module mxu_cluster_tb;

  import mxu_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam real APB_PERIOD_NS = 10.0;

  // The APB clock starts at an odd offset, so its edges drift against clk
  localparam real APB_PHASE_NS = 3.217;

  logic clk;
  logic apb_clk;
  real  period_ns;
  real  clk_high_ns;
  real  clk_low_ns;

  initial begin
    period_ns = 0.6667;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  mxu_tb_if bus (
    .clk     (clk),
    .apb_clk (apb_clk)
  );

  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  mxu_cluster dut (
    .clk         (clk),
    .rst_n       (bus.pin_rst_n),
    .act_valid   (bus.pin_act_valid),
    .act_ready   (bus.pin_act_ready),
    .act_data    (bus.pin_act_data),
    .wgt_valid   (bus.pin_wgt_valid),
    .wgt_ready   (bus.pin_wgt_ready),
    .wgt_data    (bus.pin_wgt_data),
    .wgt_tile    (bus.pin_wgt_tile),
    .wgt_mem     (bus.pin_wgt_mem),
    .wgt_addr    (bus.pin_wgt_addr),
    .res_valid   (bus.pin_res_valid),
    .res_ready   (bus.pin_res_ready),
    .res_data    (bus.pin_res_data),
    .res_last    (bus.pin_res_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (bus.pin_apb_rst_n),
    .apb_paddr   (bus.pin_apb_paddr),
    .apb_psel    (bus.pin_apb_psel),
    .apb_penable (bus.pin_apb_penable),
    .apb_pwrite  (bus.pin_apb_pwrite),
    .apb_pwdata  (bus.pin_apb_pwdata),
    .apb_prdata  (bus.pin_apb_prdata),
    .apb_pready  (bus.pin_apb_pready),
    .apb_pslverr (bus.pin_apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Run
  // ===========================================================================
  mxu_tb_tests tests;

  initial begin
    int seed;
    cycle            = 0;
    errors           = 0;
    printed          = 0;
    printed_results  = 0;
    watchdog_cycles  = 60000;
    test_start_cycle = 0;
    test_name        = "workload";
    seed             = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // The clock process sets the period at time 0
    #0;
    tests = new(bus, period_ns);
    tests.start_agents();
    tests.run(test_name);
  end

endmodule
