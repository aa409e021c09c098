// =============================================================================
// mxu_tb_monitor.svh  -  port checks, model updates and job timing
// =============================================================================

class mxu_tb_monitor;

  virtual mxu_tb_if bus;
  mxu_tb_model      model;
  mxu_tb_scoreboard board;

  // Ports close at the first clk edge of a core reset, so from the cycle after it
  localparam int RESET_CLOSE_CYCLES = 1;

  int      core_reset_low;

  // Starts that the bench did not ask for are counted rather than failed
  bit      starts_unknown;
  int      unasked_starts;

  // Vector phase of the current or last job
  longint  first_accept_cycle;
  longint  last_accept_cycle;
  realtime first_accept_time;
  realtime last_accept_time;

  // Job whose vector phase has opened, by act_ready
  int      open_job;

  // First result after the last vector
  bit      latency_armed;
  bit      latency_exact;
  bit      latency_reported;
  bit      latency_ready_high;
  longint  latency_start;
  int      last_latency;

  // Drain of the current or last job
  int      drain_beats;
  longint  drain_first_cycle;
  longint  drain_last_cycle;
  bit      drain_ready_low;
  int      drains_done;

  // act_ready rising, to see when a job opens
  bit      act_ready_seen;
  longint  act_ready_rise_cycle;

  function new(virtual mxu_tb_if bus, mxu_tb_model model, mxu_tb_scoreboard board);
    this.bus           = bus;
    this.model         = model;
    this.board         = board;
    core_reset_low     = 0;
    starts_unknown     = 1'b0;
    unasked_starts     = 0;
    first_accept_cycle = 0;
    last_accept_cycle  = 0;
    open_job           = 0;
    latency_armed      = 1'b0;
    latency_reported   = 1'b0;
    last_latency       = -1;
    drain_beats        = 0;
    drains_done        = 0;
    act_ready_seen     = 1'b0;
  endfunction

  // Anything in flight is lost when the core reset is asserted
  function void core_reset();
    model.core_reset();
    board.flush();
    latency_armed = 1'b0;
    drain_beats   = 0;
  endfunction

  task run();
    forever begin
      @(posedge bus.clk);
      cycle++;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run(board.outstanding(), board.checked, board.wrong);
      end
      sample();
    end
  endtask

  // ---------------------------------------------------------------------------
  // One clk edge, with the values that stood before it
  // ---------------------------------------------------------------------------
  function void sample();
    core_reset_low = bus.rst_n ? 0 : core_reset_low + 1;
    if (core_reset_low > RESET_CLOSE_CYCLES) begin
      if (bus.act_ready !== 1'b0)
        fail("act_ready is not low during the core reset");
      if (bus.wgt_ready !== 1'b0)
        fail("wgt_ready is not low during the core reset");
      if (bus.res_valid !== 1'b0)
        fail("res_valid is not low during the core reset");
    end
    if (!bus.rst_n || core_reset_low != 0)
      return;

    if (bus.act_ready === 1'b1 && !act_ready_seen)
      act_ready_rise_cycle = cycle;
    act_ready_seen = bus.act_ready === 1'b1;

    // act_ready only inside a vector phase
    if (bus.act_ready === 1'b1 && model.phase != mxu_tb_model::VECTORS
        && !(model.phase == mxu_tb_model::DRAIN && model.pending)) begin
      if (starts_unknown && model.phase == mxu_tb_model::IDLE) begin
        unasked_starts++;
        model.begin_job();
      end else begin
        fail("act_ready is high outside a job's vector phase");
      end
    end

    // Stall cycles, from the job's first act_ready to its last vector
    if (model.phase == mxu_tb_model::VECTORS) begin
      if (bus.act_ready === 1'b1)
        open_job = model.jobs_begun;
      if (open_job == model.jobs_begun && bus.act_valid && bus.act_ready !== 1'b1)
        model.count_stalls++;
    end

    if (bus.act_valid && bus.act_ready === 1'b1)
      vector();

    if (bus.wgt_valid && bus.wgt_ready === 1'b1)
      model.write_weight(bus.wgt_tile, bus.wgt_mem, bus.wgt_addr, bus.wgt_data);

    result();
  endfunction

  function void vector();
    int beats;
    beats = model.accept(bus.act_data);
    if (beats == 0) begin
      fail("vector accepted with no job in its vector phase");
      return;
    end
    if (model.accepted == 1) begin
      first_accept_cycle = cycle;
      first_accept_time  = $realtime;
    end
    last_accept_cycle = cycle;
    last_accept_time  = $realtime;
    if (model.phase == mxu_tb_model::DRAIN) begin
      // Exact only when no earlier beat or pass hold can delay the last vector
      latency_exact      = model.single_beats && (model.rows >= N_MIN || model.passes == 1);
      latency_armed      = 1'b1;
      latency_ready_high = 1'b1;
      latency_start      = cycle;
      drain_beats        = 0;
    end
  endfunction

  function void result();
    if (latency_armed && bus.res_ready !== 1'b1)
      latency_ready_high = 1'b0;
    if (bus.res_valid === 1'b1) begin
      if (board.outstanding() == 0)
        fail("res_valid is high with no result due");
      if (latency_armed) begin
        latency_armed = 1'b0;
        last_latency  = int'(cycle - latency_start);
        if (latency_exact && RESULT_LATENCY > 0 && last_latency != RESULT_LATENCY)
          fail($sformatf("first result %0d cycles after the last vector, expected %0d", last_latency, RESULT_LATENCY));
        if (last_latency < RESULT_LATENCY_MIN)
          fail($sformatf("first result %0d cycles after the last vector, at least %0d expected",
                         last_latency, RESULT_LATENCY_MIN));
        if (latency_exact && !latency_reported) begin
          $display("first result %0d cycles after the last vector", last_latency);
          latency_reported = 1'b1;
        end
      end
    end
    if (drain_beats > 0 && bus.res_ready !== 1'b1)
      drain_ready_low = 1'b1;
    if (bus.res_valid === 1'b1 && bus.res_ready === 1'b1) begin
      board.check(bus.res_data, bus.res_last);
      model.count_results++;
      if (drain_beats == 0) begin
        drain_first_cycle = cycle;
        drain_ready_low   = !latency_ready_high;
      end
      drain_beats++;
      if (bus.res_last === 1'b1) begin
        drain_last_cycle = cycle;
        drains_done++;
        if (!drain_ready_low && drain_last_cycle - drain_first_cycle + 1 != drain_beats)
          fail($sformatf("drain of %0d beats took %0d cycles with res_ready high",
                         drain_beats, drain_last_cycle - drain_first_cycle + 1));
        model.drained();
        drain_beats = 0;
      end
    end
  endfunction

endclass
