// =============================================================================
// mxu_tb_res_sink.svh  -  result stream ready pattern
// =============================================================================

class mxu_tb_res_sink;

  virtual mxu_tb_if bus;

  // Chance of ready in a cycle, in percent
  int ready_percent;

  // Cycles left of a forced low stretch
  int hold_low;

  // One-beat mode: ready only for single cycles, one per granted beat
  bit single;
  int granted;

  function new(virtual mxu_tb_if bus);
    this.bus      = bus;
    ready_percent = 100;
    hold_low      = 0;
    single        = 1'b0;
    granted       = 0;
    bus.res_ready = 1'b1;
  endfunction

  task run();
    forever begin
      @(posedge bus.clk);
      if (hold_low > 0) begin
        hold_low--;
        bus.res_ready <= 1'b0;
      end else if (single) begin
        // res_valid holds until its transfer, so one cycle of ready takes
        // exactly one beat
        if (granted > 0 && bus.res_ready !== 1'b1 && bus.res_valid === 1'b1) begin
          bus.res_ready <= 1'b1;
          granted--;
        end else begin
          bus.res_ready <= 1'b0;
        end
      end else begin
        bus.res_ready <= int'($urandom % 100) < ready_percent;
      end
    end
  endtask

  function void stall(int cycles);
    hold_low = cycles;
  endfunction

endclass
