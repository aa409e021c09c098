// =============================================================================
// mxu_tb_monitor.svh  -  port checks, model updates and job timing
// =============================================================================

class mxu_tb_monitor;

  virtual mxu_tb_if bus;
  mxu_tb_model      model;
  mxu_tb_scoreboard board;
  mxu_tb_apb_master apb;

  // Core reset, from the first edge with rst_n low to the release, which
  // wgt_ready shows one cycle later
  bit      in_reset;
  longint  reset_fall_cycle;
  longint  reset_rise_cycle;
  int      reset_low_edges;
  int      release_after_rise;
  int      release_after_fall;
  bit      released_once;

  // A reset that begins before wgt_ready has shown the last release continues
  // that reset, and the APB side has not seen the core ready in between
  bit      continued;
  bit      continued_long;

  // Cycle in which wgt_ready was first seen high after the last core reset
  longint  release_cycle;

  // Nothing is judged before the power-up reset is asserted
  bit      armed;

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
  int      latency_expected;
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

  // Cycles of weight transfers, for pattern checks
  longint  weight_cycles [$];

  // act_ready rising, to see when a job opens. The first rise after a mark
  // is kept, and after a held start it is checked against the drain's end.
  bit      act_ready_seen;
  longint  act_ready_rise_cycle;
  bit      rise_marked;
  longint  marked_rise_cycle;
  longint  held_rise_expected;

  function new(virtual mxu_tb_if bus, mxu_tb_model model, mxu_tb_scoreboard board, mxu_tb_apb_master apb);
    this.bus           = bus;
    this.model         = model;
    this.board         = board;
    this.apb           = apb;
    in_reset           = 1'b0;
    release_after_rise = -1;
    release_after_fall = -1;
    released_once      = 1'b0;
    continued          = 1'b0;
    continued_long     = 1'b0;
    release_cycle      = -1;
    armed              = 1'b0;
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
    rise_marked        = 1'b0;
    held_rise_expected = -1;
  endfunction

  // Anything in flight is lost when the core reset is asserted
  function void core_reset();
    armed              = 1'b1;
    held_rise_expected = -1;
    model.core_reset();
    board.flush();
    latency_armed = 1'b0;
    drain_beats   = 0;
  endfunction

  task run();
    forever begin
      @(posedge bus.clk);
      cycle++;
      if (cycle - test_start_cycle > watchdog_cycles) begin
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
    if (!armed)
      return;

    // Core reset, until wgt_ready shows the release
    if (!bus.pin_rst_n) begin
      if (!in_reset || reset_rise_cycle >= 0) begin
        continued        = in_reset && bus.wgt_ready !== 1'b1;
        continued_long   = continued && (reset_low_edges >= LONG_RESET_CYCLES || continued_long);
        in_reset         = 1'b1;
        reset_fall_cycle = cycle;
        reset_rise_cycle = -1;
        reset_low_edges  = 0;
      end
      reset_low_edges++;
    end else if (in_reset && reset_rise_cycle < 0) begin
      reset_rise_cycle = cycle;
    end
    if (in_reset) begin
      if (cycle > reset_fall_cycle) begin
        if (bus.act_ready !== 1'b0)
          fail("act_ready is not low during the core reset");
        if (bus.res_valid !== 1'b0)
          fail("res_valid is not low during the core reset");
        if (bus.wgt_ready !== 1'b0 && !bus.pin_rst_n)
          fail("wgt_ready is not low while rst_n is low");
      end
      if (bus.pin_rst_n && bus.wgt_ready === 1'b1)
        core_released();
      else
        return;
    end

    if (bus.act_ready === 1'b1 && !act_ready_seen) begin
      act_ready_rise_cycle = cycle;
      if (rise_marked) begin
        marked_rise_cycle = cycle;
        rise_marked       = 1'b0;
      end
      if (held_rise_expected >= 0 && cycle != held_rise_expected)
        fail($sformatf("act_ready rose in cycle %0d after a held start, expected %0d (T_START + 1 after the last result)",
                       cycle, held_rise_expected));
      held_rise_expected = -1;
    end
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
      if (open_job == model.jobs_begun && bus.pin_act_valid && bus.act_ready !== 1'b1)
        model.count_stalls++;
    end

    if (bus.pin_act_valid && bus.act_ready === 1'b1)
      vector();

    if (bus.pin_wgt_valid && bus.wgt_ready === 1'b1) begin
      model.write_weight(bus.pin_wgt_tile, bus.pin_wgt_mem, bus.pin_wgt_addr, bus.pin_wgt_data);
      weight_cycles.push_back(cycle);
    end

    result();
  endfunction

  // wgt_ready rises one cycle after the core's release. The release waits
  // for the APB side to return core_ready low, which at power-up may hold
  // its unknown start value, so the windows apply from the second reset on.
  // After a long reset, whose low has returned, a reset that continues it is
  // released a fixed time after its own rise, like a long one.
  function void core_released();
    in_reset           = 1'b0;
    release_cycle      = cycle;
    release_after_rise = int'(cycle - reset_rise_cycle);
    release_after_fall = int'(cycle - reset_fall_cycle);
    if (release_after_rise < RELEASE_AFTER_RISE + 1)
      fail($sformatf("wgt_ready rose %0d cycles after rst_n, before the release %0d cycles after it",
                     release_after_rise, RELEASE_AFTER_RISE));
    if (released_once && (reset_low_edges >= LONG_RESET_CYCLES || continued_long)
        && release_after_rise != RELEASE_AFTER_RISE + 1)
      fail($sformatf("wgt_ready rose %0d cycles after a reset of %0d cycles ended, expected %0d",
                     release_after_rise, reset_low_edges, RELEASE_AFTER_RISE + 1));
    if (released_once && reset_low_edges == 1 && !continued
        && (release_after_fall < RELEASE_AFTER_PULSE_MIN + 1 || release_after_fall > RELEASE_AFTER_PULSE_MAX + 1))
      fail($sformatf("wgt_ready rose %0d cycles after a one-cycle reset began, expected %0d to %0d",
                     release_after_fall, RELEASE_AFTER_PULSE_MIN + 1, RELEASE_AFTER_PULSE_MAX + 1));
    released_once = 1'b1;
  endfunction

  function void vector();
    int beats;
    beats = model.accept(bus.pin_act_data);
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
      latency_exact = model.rows >= N_MIN || model.passes == 1;
      for (int index = 0; index + 1 < model.vector_beats.size(); index++)
        if (model.vector_beats[index] > 1)
          latency_exact = 1'b0;
      latency_expected   = RESULT_LATENCY + beats - 1;
      latency_armed      = 1'b1;
      latency_ready_high = 1'b1;
      latency_start      = cycle;
      drain_beats        = 0;
    end
  endfunction

  function void result();
    if (latency_armed && bus.pin_res_ready !== 1'b1)
      latency_ready_high = 1'b0;
    if (bus.res_valid === 1'b1) begin
      if (board.outstanding() == 0)
        fail("res_valid is high with no result due");
      if (latency_armed) begin
        latency_armed = 1'b0;
        last_latency  = int'(cycle - latency_start);
        if (latency_exact && last_latency != latency_expected)
          fail($sformatf("first result %0d cycles after the last vector, expected %0d", last_latency, latency_expected));
        if (last_latency < RESULT_LATENCY)
          fail($sformatf("first result %0d cycles after the last vector, at least %0d expected",
                         last_latency, RESULT_LATENCY));
        if (latency_exact && !latency_reported) begin
          $display("first result %0d cycles after the last vector", last_latency);
          latency_reported = 1'b1;
        end
      end
    end
    if (drain_beats > 0 && bus.pin_res_ready !== 1'b1)
      drain_ready_low = 1'b1;
    if (bus.res_valid === 1'b1 && bus.pin_res_ready === 1'b1) begin
      board.check(bus.res_data, bus.res_last);
      model.count_results++;
      if (drain_beats == 0) begin
        drain_first_cycle = cycle;
        drain_ready_low   = !latency_ready_high;
      end
      drain_beats++;
      if (bus.res_last === 1'b1) begin
        drain_last_cycle = cycle;
        // The model holds a START from the moment it is written, but the
        // rule applies only to one that the core performed well before
        if (model.pending && apb.start_take_cycle >= 0
            && apb.start_take_cycle + PERFORM_EDGE + 2 <= cycle)
          held_rise_expected = cycle + START_LATENCY + 1;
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
