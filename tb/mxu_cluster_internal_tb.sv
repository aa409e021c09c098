// =============================================================================
// mxu_cluster_internal_tb.sv  -  cluster testbench with tile clock-gate checks
// =============================================================================

module mxu_cluster_internal_tb;

  // The whole port-level bench, with its runs
  mxu_cluster_tb bench ();

  // Jobs as the bench's model holds them
  logic job_busy = 1'b0;

  always @(posedge bench.clk)
    if (bench.tests != null)
      job_busy <= bench.tests.model.phase != mxu_tb_pkg::mxu_tb_model::IDLE || bench.tests.model.pending;

  mxu_tb_internal_checks checks (
    .clk        (bench.clk),
    .apb_clk    (bench.apb_clk),
    .job_busy   (job_busy),
    .rst_n      (bench.bus.pin_rst_n),
    .wgt_valid  (bench.bus.pin_wgt_valid),
    .wgt_ready  (bench.bus.pin_wgt_ready),
    .res_valid  (bench.bus.pin_res_valid),
    .apb_paddr  (bench.bus.pin_apb_paddr),
    .apb_psel   (bench.bus.pin_apb_psel),
    .apb_pwrite (bench.bus.pin_apb_pwrite),
    .apb_pwdata (bench.bus.pin_apb_pwdata)
  );

endmodule

// Each clock-gate cell reports its enable
bind ICGx1_ASAP7_75t_R mxu_tb_gate_probe u_tb_gate_probe (.ENA(ENA));
