// =============================================================================
// power_window_tb.sv  -  testbench run that ends at its power window
// =============================================================================

module power_window_tb;

  mxu_cluster_tb bench ();

  // The run goes on as usual unless an end is given, so that one build
  // serves the whole run and the run cut at the window's end.
  real window_end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("power window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
