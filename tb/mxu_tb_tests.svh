// =============================================================================
// mxu_tb_tests.svh  -  runs of the cluster testbench
// =============================================================================

class mxu_tb_tests;

  localparam real APB_PERIOD_NS = 10.0;
  localparam int  CLKS_PER_APB  = 15;

  // Power runs share one job shape
  localparam int POWER_ROWS   = 128;
  localparam int POWER_PASSES = 24;
  localparam int IDLE_CYCLES  = 3000;

  virtual mxu_tb_if  bus;
  mxu_tb_scoreboard  board;
  mxu_tb_model       model;
  mxu_tb_monitor     monitor;
  mxu_tb_apb_master  apb;
  mxu_tb_act_source  act;
  mxu_tb_wgt_source  wgt;
  mxu_tb_res_sink    res;
  real               period_ns;

  function new(virtual mxu_tb_if bus, real period_ns);
    this.bus       = bus;
    this.period_ns = period_ns;
    board   = new();
    model   = new(board);
    apb     = new(bus);
    monitor = new(bus, model, board, apb);
    act     = new(bus);
    wgt     = new(bus);
    res     = new(bus);
  endfunction

  // Drivers and checkers for the whole run
  task start_agents();
    fork
      monitor.run();
      act.run();
      wgt.run();
      res.run();
    join_none
  endtask

  // Tests separated by commas run in turn after one power-up
  task run(string list);
    string names [$];
    int    from;
    from = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
    power_up();
    foreach (names[index]) begin
      test_start_cycle = cycle;
      run_one(names[index]);
    end
    finish_run(board.outstanding(), board.checked, board.wrong);
  endtask

  task run_one(string name);
    case (name)
      "workload":             test_workload();
      "idle":                 test_idle();
      "masked":               test_masked();
      "outliers":             test_outliers();
      "multipass":            test_multipass();
      "weights":              test_weights();
      "backpressure":         test_backpressure();
      "reset_core":           test_reset_core();
      "reset_pulse_distance": test_reset_pulse_distance();
      "reset_apb":            test_reset_apb();
      "reset_both":           test_reset_both();
      "apb":                  test_apb();
      "random":               test_random();
      default:                fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // A reset is asked for between an edge of its clock and the falling edge
  // after it, and released right at an edge, so the interface holds the pin
  // low for exactly the given number of cycles
  task assert_core_reset();
    @(posedge bus.clk);
    #(period_ns / 4.0);
    bus.rst_n = 1'b0;
    monitor.core_reset();
    act.flush();
    wgt.flush();
  endtask

  task release_core_after(int cycles);
    repeat (cycles) @(posedge bus.clk);
    bus.rst_n = 1'b1;
  endtask

  task assert_apb_reset();
    @(posedge bus.apb_clk);
    #(APB_PERIOD_NS / 4.0);
    bus.apb_rst_n = 1'b0;
  endtask

  task release_apb_after(int cycles);
    repeat (cycles) @(posedge bus.apb_clk);
    bus.apb_rst_n = 1'b1;
  endtask

  task core_reset(int cycles);
    assert_core_reset();
    release_core_after(cycles);
  endtask

  // Every APB access whose setup phase begins 6 or more apb_clk cycles after
  // rst_n rises completes normally
  task first_access_after_core_reset();
    bit [31:0]    data;
    apb_outcome_t outcome;
    int           cycles;
    while (!bus.pin_rst_n)
      @(posedge bus.apb_clk);
    repeat (APB_AFTER_CORE_RESET - 1) @(posedge bus.apb_clk);
    apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b0, data, outcome, cycles);
    if (outcome != APB_OKAY || data !== ID_VALUE)
      fail($sformatf("first access after the core reset ended %s with 0x%08h", outcome.name(), data));
  endtask

  // Both resets at their minimum lengths, from the first edges
  task power_up();
    bus.rst_n     = 1'b1;
    bus.apb_rst_n = 1'b1;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        assert_apb_reset();
        release_apb_after(APB_RESET_CYCLES);
      end
    join
    repeat (6) @(posedge bus.apb_clk);
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================
  // Both sides running and past the times after a reset that the access
  // rules count from
  function bit settled();
    return bus.rst_n && bus.apb_rst_n && bus.pin_rst_n && bus.pin_apb_rst_n && !monitor.in_reset
           && $realtime - bus.rst_rise_time >= APB_AFTER_CORE_RESET * APB_PERIOD_NS
           && $realtime - bus.apb_rst_rise_time >= 3.0 * APB_PERIOD_NS;
  endfunction

  function void check_wait_states(string what, int cycles, int expected);
    if (cycles - 2 != expected)
      fail($sformatf("%s took %0d wait states, expected %0d", what, cycles - 2, expected));
  endfunction

  // The core may act on a write before pready, so the model takes it first
  task apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0]    ignored;
    apb_outcome_t outcome;
    int           cycles;
    bit           timed;
    timed = settled();
    if (mxu_tb_model::mapped(address))
      model.write_register(address, data);
    apb.transfer(1'b1, address, data, 1'b0, ignored, outcome, cycles);
    if (outcome != (mxu_tb_model::mapped(address) ? APB_OKAY : APB_ERROR))
      fail($sformatf("APB write of 0x%08h to 0x%03h ended %s", data, address, outcome.name()));
    else if (timed && settled())
      check_wait_states($sformatf("APB write to 0x%03h", address), cycles, APB_WAIT_STATES);
  endtask

  task apb_read(bit [11:0] address, output bit [31:0] data);
    apb_outcome_t outcome;
    int           cycles;
    bit           timed;
    timed = settled();
    apb.transfer(1'b0, address, 32'h0, 1'b0, data, outcome, cycles);
    if (outcome != (mxu_tb_model::mapped(address) ? APB_OKAY : APB_ERROR))
      fail($sformatf("APB read of 0x%03h ended %s", address, outcome.name()));
    else if (timed && settled())
      check_wait_states($sformatf("APB read of 0x%03h", address), cycles, APB_WAIT_STATES);
  endtask

  task apb_check(bit [11:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit        known;
    apb_read(address, data);
    expected = model.read_register(address, known);
    if (known && data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task apb_check_value(bit [11:0] address, bit [31:0] expected);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task check_counters(int stalls);
    apb_check(ADDR_CNT_VECTORS);
    apb_check(ADDR_CNT_BEATS);
    apb_check(ADDR_CNT_OUTLIERS);
    apb_check(ADDR_CNT_RESULTS);
    if (stalls >= 0)
      apb_check_value(ADDR_CNT_STALLS, 32'(stalls));
  endtask

  task clear_counters();
    apb_write(ADDR_CTRL, CTRL_CLEAR | (model.gate_en ? CTRL_GATE_EN : 32'h0));
  endtask

  // ===========================================================================
  // Weights
  // ===========================================================================
  localparam int BLOCK_SPARSE = 0;   // INT4 weights and four listed INT8 outliers
  localparam int BLOCK_RANDOM = 1;   // any INT8 weights, random list with junk

  function bit [31:0] list_entry(bit valid, int row, int col);
    bit [31:0] item;
    item        = $urandom;
    item[31]    = valid;
    item[12:8]  = 5'(row);
    item[2:0]   = 3'(col);
    return item;
  endfunction

  task load_block(int tile, int slot, int kind);
    byte        weight [LANES][8];
    bit [31:0]  item [8];
    bit [1:0]   memory [24];
    bit [7:0]   address [24];
    bit [127:0] data [24];
    int         count;

    // Weights
    for (int row = 0; row < LANES; row++)
      for (int col = 0; col < 8; col++)
        weight[row][col] = (kind == BLOCK_SPARSE) ? byte'(random_range(-8, 7)) : byte'($urandom);

    // Outlier list
    if (kind == BLOCK_SPARSE) begin
      for (int k = 0; k < 4; k++) begin
        int row;
        int col;
        do begin
          row = random_range(0, LANES - 1);
          col = random_range(0, COLS - 1);
        end while (weight[row][col] < -8 || weight[row][col] > 7);
        weight[row][col] = ($urandom % 2) ? byte'(random_range(8, 127)) : byte'(random_range(-128, -9));
        item[k] = list_entry(1'b1, row, col);
      end
      for (int k = 4; k < 8; k++)
        item[k] = list_entry(1'b0, 0, 0);
    end else begin
      for (int k = 0; k < 8; k++)
        item[k] = list_entry(($urandom % 4) != 0, random_range(0, LANES - 1), random_range(0, 7));
      if ($urandom % 2)
        item[3] = item[0];
    end

    // Buffer words: two rows each, buffer 1 from row 16
    count = 0;
    for (int buffer = 0; buffer < 2; buffer++)
      for (int word = 0; word < 8; word++) begin
        for (int col = 0; col < 8; col++) begin
          data[count][8*col +: 8]      = weight[16*buffer + 2*word][col];
          data[count][64 + 8*col +: 8] = weight[16*buffer + 2*word + 1][col];
        end
        memory[count]  = 2'(buffer);
        address[count] = 8'(8*slot + word);
        count++;
      end
    for (int k = 0; k < ((kind == BLOCK_SPARSE) ? 4 : 8); k++) begin
      memory[count]  = MEM_LIST;
      address[count] = 8'(8*slot + k);
      data[count]    = {$urandom, $urandom, $urandom, item[k]};
      count++;
    end

    // Words leave in a random order, so a tile's queue holds beats to
    // different memories at once
    for (int index = count - 1; index > 0; index--) begin
      int         other;
      bit [1:0]   swap_memory;
      bit [7:0]   swap_address;
      bit [127:0] swap_data;
      other          = random_range(0, index);
      swap_memory    = memory[index];
      swap_address   = address[index];
      swap_data      = data[index];
      memory[index]  = memory[other];
      address[index] = address[other];
      data[index]    = data[other];
      memory[other]  = swap_memory;
      address[other] = swap_address;
      data[other]    = swap_data;
    end
    for (int index = 0; index < count; index++)
      wgt.push(3'(tile), memory[index], address[index], data[index]);
  endtask

  task load_slots(int first, int count, int kind);
    for (int pass = 0; pass < count; pass++)
      for (int tile = 0; tile < TILES; tile++)
        load_block(tile, (first + pass) % SLOTS, kind);
  endtask

  // Every queued beat taken and written
  task wait_weights();
    int waited;
    waited = 0;
    while (wgt.waiting() > 0 && waited < 20000) begin
      @(posedge bus.clk);
      waited++;
    end
    if (wgt.waiting() > 0)
      fail($sformatf("weight port still holds %0d beats after %0d cycles", wgt.waiting(), waited));
    repeat (40) @(posedge bus.clk);
  endtask

  // ===========================================================================
  // Jobs
  // ===========================================================================
  task set_job(int rows, int passes, int first);
    apb_write(ADDR_JOB, {11'b0, 5'(first), 3'b0, 5'(passes - 1), 1'b0, 7'(rows - 1)});
  endtask

  task set_thresholds(bit [31:0] thresh [4]);
    for (int word = 0; word < 4; word++)
      apb_write(ADDR_THRESH0 + 12'(4 * word), thresh[word]);
  endtask

  task set_masks(bit [31:0] mask0, bit [31:0] mask1);
    apb_write(ADDR_COLMASK0, mask0);
    apb_write(ADDR_COLMASK1, mask1);
  endtask

  // From a START with no job busy, act_ready rises T_START cycles after the
  // cycle in which the core performs the write
  task start_job();
    bit     timed;
    longint expected;
    timed = settled() && model.phase == mxu_tb_model::IDLE && !model.pending;
    monitor.rise_marked = timed;
    apb_write(ADDR_CTRL, CTRL_START | (model.gate_en ? CTRL_GATE_EN : 32'h0));
    if (timed) begin
      expected = apb.take_cycle + PERFORM_EDGE + START_LATENCY;
      if (monitor.rise_marked)
        fail("act_ready did not rise before the START write ended");
      else if (monitor.marked_rise_cycle != expected)
        fail($sformatf("act_ready rose in cycle %0d after a START taken in cycle %0d, expected %0d",
                       monitor.marked_rise_cycle, apb.take_cycle, expected));
      monitor.rise_marked = 1'b0;
    end
  endtask

  // The job may take all its vectors before the write ends, so the caller
  // goes on at once to act in the vector phase
  task start_job_early();
    fork
      start_job();
    join_none
    @(posedge bus.clk);
  endtask

  function bit [31:0] uniform_thresh(int threshold);
    bit [31:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[4*lane +: 4] = 4'(threshold);
    return word;
  endfunction

  task random_thresholds(output bit [31:0] thresh [4]);
    for (int word = 0; word < 4; word++)
      for (int lane = 0; lane < 8; lane++)
        thresh[word][4*lane +: 4] = 4'($urandom % 8);
  endtask

  // Queue the vectors of a job with exactly outliers each, or a random count up to -outliers
  task queue_vectors(int count, int outliers);
    for (int index = 0; index < count; index++) begin
      int k;
      k = (outliers >= 0) ? outliers : random_range(0, -outliers);
      act.push(vector_with_outliers(model.thresh_reg, k));
    end
  endtask

  task queue_random_vectors(int count);
    for (int index = 0; index < count; index++)
      act.push(random_vector());
  endtask

  // Until the job in hand and any held one have drained
  task wait_idle(int limit);
    int waited;
    waited = 0;
    while ((model.phase != mxu_tb_model::IDLE || model.pending || board.outstanding() > 0) && waited < limit) begin
      @(posedge bus.clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("job not finished after %0d cycles (%0d vectors accepted, %0d beats due)",
                     limit, model.accepted, board.outstanding()));
    @(posedge bus.clk);
  endtask

  task run_job(int rows, int passes, int first, int outliers);
    set_job(rows, passes, first);
    queue_vectors(rows * passes, outliers);
    start_job();
    wait_idle(20 * rows * passes + 2000);
  endtask

  // Vector rate over the vector phase of the last job
  function int vectors_per_kcycle();
    longint span;
    span = monitor.last_accept_cycle - monitor.first_accept_cycle + 1;
    return int'((1000 * longint'(model.accepted)) / span);
  endfunction

  // ===========================================================================
  // Shared steps
  // ===========================================================================
  function void step(string text);
    $display("step: %s (cycle %0d)", text, cycle);
  endfunction

  task print_window(realtime start_time, realtime end_time);
    $display("FIGURE window_start_ns %0.3f", start_time);
    $display("FIGURE window_end_ns %0.3f", end_time);
  endtask

  task wait_accepted(int count, int limit);
    int waited;
    waited = 0;
    while (model.accepted < count && waited < limit) begin
      @(posedge bus.clk);
      waited++;
    end
    if (model.accepted < count)
      fail($sformatf("only %0d of %0d vectors accepted after %0d cycles", model.accepted, count, limit));
  endtask

  task wait_drain_beats(int count, int limit);
    int waited;
    waited = 0;
    while (monitor.drain_beats < count && waited < limit) begin
      @(posedge bus.clk);
      waited++;
    end
    if (monitor.drain_beats < count)
      fail($sformatf("only %0d of %0d drain beats after %0d cycles", monitor.drain_beats, count, limit));
  endtask

  task wait_phase(mxu_tb_model::phase_t phase, int limit);
    int waited;
    waited = 0;
    while (model.phase != phase && waited < limit) begin
      @(posedge bus.clk);
      waited++;
    end
    if (model.phase != phase)
      fail($sformatf("job not in phase %s after %0d cycles", phase.name(), limit));
  endtask

  // Vector rate and stall count of a job whose vectors came back to back
  task check_rate(int stalls);
    longint span;
    span = monitor.last_accept_cycle - monitor.first_accept_cycle + 1;
    if (span != longint'(model.accepted + stalls))
      fail($sformatf("vector phase of %0d vectors took %0d cycles, expected %0d",
                     model.accepted, span, model.accepted + stalls));
  endtask

  // Vectors with extra beats: no slower than one cycle a beat and the pass holds.
  // The ingress may take up to two vectors ahead of the compactor, so the
  // vector phase can end earlier than this bound.
  task check_pace();
    longint span;
    longint bound;
    span  = monitor.last_accept_cycle - monitor.first_accept_cycle + 1;
    bound = model.accepted + model.stall_bound();
    if (span > bound)
      fail($sformatf("vector phase of %0d vectors took %0d cycles, at most %0d allowed",
                     model.accepted, span, bound));
  endtask

  task check_drain_cycles(int rows);
    if (monitor.drain_last_cycle - monitor.drain_first_cycle + 1 != 6 * rows)
      fail($sformatf("drain took %0d cycles, expected %0d", monitor.drain_last_cycle - monitor.drain_first_cycle + 1, 6 * rows));
  endtask

  // Every register at its reset value and no job
  task check_reset_values();
    apb_check_value(ADDR_ID, ID_VALUE);
    apb_check_value(ADDR_CTRL, CTRL_RESET);
    apb_check_value(ADDR_STATUS, 32'h0);
    apb_check_value(ADDR_JOB, 32'h0);
    for (int word = 0; word < 4; word++)
      apb_check_value(ADDR_THRESH0 + 12'(4 * word), THRESH_RESET);
    apb_check_value(ADDR_COLMASK0, 32'h0);
    apb_check_value(ADDR_COLMASK1, 32'h0);
    apb_check_value(ADDR_CNT_VECTORS, 32'h0);
    apb_check_value(ADDR_CNT_BEATS, 32'h0);
    apb_check_value(ADDR_CNT_OUTLIERS, 32'h0);
    apb_check_value(ADDR_CNT_STALLS, 32'h0);
    apb_check_value(ADDR_CNT_RESULTS, 32'h0);
  endtask

  task program_random_thresholds();
    bit [31:0] thresh [4];
    random_thresholds(thresh);
    set_thresholds(thresh);
  endtask

  // A checked job of fresh blocks, as after every reset
  task exact_job(int slot);
    program_random_thresholds();
    load_slots(slot, 2, BLOCK_RANDOM);
    wait_weights();
    act.wait_for_ready = 1'b1;
    run_job(24, 2, slot, -4);
    check_counters(model.count_stalls);
  endtask

  // ===========================================================================
  // workload: full load, the throughput figure and the power window
  // ===========================================================================
  task test_workload();
    int rate;
    watchdog_cycles = 30000;
    program_random_thresholds();
    load_slots(4, POWER_PASSES, BLOCK_SPARSE);
    wait_weights();
    clear_counters();

    act.wait_for_ready = 1'b1;
    run_job(POWER_ROWS, POWER_PASSES, 4, 2);
    rate = vectors_per_kcycle();
    $display("FIGURE vectors_per_kcycle %0d", rate);
    print_window(monitor.first_accept_time, monitor.last_accept_time);
    if (rate != 1000)
      fail($sformatf("vectors_per_kcycle is %0d, expected 1000", rate));
    check_rate(0);
    check_drain_cycles(POWER_ROWS);
    check_counters(0);
  endtask

  // ===========================================================================
  // idle: weights resident, clock running, no vectors
  // ===========================================================================
  task test_idle();
    realtime start_time;
    watchdog_cycles = 12000;
    program_random_thresholds();
    load_slots(0, 2, BLOCK_SPARSE);
    wait_weights();
    act.wait_for_ready = 1'b1;
    run_job(16, 2, 0, 2);
    apb_check_value(ADDR_STATUS, 32'h0);

    step("past the tiles' wake hold, then the window");
    repeat (200) @(posedge bus.clk);
    start_time = $realtime;
    repeat (IDLE_CYCLES) @(posedge bus.clk);
    print_window(start_time, $realtime);
    apb_check_value(ADDR_STATUS, 32'h0);
  endtask

  // ===========================================================================
  // masked: tiles 3 to 5 masked after a full job, then loads and an exact job
  // ===========================================================================
  task test_masked();
    watchdog_cycles = 30000;
    program_random_thresholds();
    load_slots(0, POWER_PASSES, BLOCK_SPARSE);
    wait_weights();
    act.wait_for_ready = 1'b1;

    step("full job leaves every result stage loaded");
    run_job(32, 2, 0, 2);

    step("power window with three tiles masked");
    set_masks(32'hFF00_0000, 32'h0000_FFFF);
    run_job(POWER_ROWS, POWER_PASSES, 0, 2);
    print_window(monitor.first_accept_time, monitor.last_accept_time);
    check_rate(0);

    step("single columns masked as well, and weights loaded into masked tiles mid-job");
    set_masks(32'hFF21_8004, 32'h0000_FFFF);
    set_job(48, 2, 2);
    queue_vectors(96, 2);
    act.valid_percent = 40;
    start_job_early();
    wait_accepted(1, 2000);
    load_slots(20, 2, BLOCK_SPARSE);
    wait_idle(5000);
    wait_weights();
    act.valid_percent = 100;

    step("unmasked, on the blocks just loaded");
    set_masks(32'h0, 32'h0);
    run_job(40, 2, 20, 2);
  endtask

  // ===========================================================================
  // outliers: 0 to 32 outliers, every threshold, the counters
  // ===========================================================================
  task test_outliers();
    int single_counts [8] = '{0, 1, 2, 3, 4, 5, 31, 32};
    watchdog_cycles = 20000;
    load_slots(0, 5, BLOCK_RANDOM);
    wait_weights();
    act.wait_for_ready = 1'b1;

    step("thresholds at 7, every outlier count in turn, then random counts");
    set_thresholds('{uniform_thresh(7), uniform_thresh(7), uniform_thresh(7), uniform_thresh(7)});
    clear_counters();
    set_job(40, 2, 0);
    for (int index = 0; index < 80; index++)
      act.push(vector_with_outliers(model.thresh_reg, (index <= 32) ? index : random_range(0, 32)));
    start_job();
    wait_idle(5000);
    check_pace();
    check_counters(model.count_stalls);

    step("beats of single vectors");
    for (int index = 0; index < 8; index++) begin
      int k;
      k = single_counts[index];
      clear_counters();
      set_job(1, 1, 4);
      act.push(vector_with_outliers(model.thresh_reg, k));
      start_job();
      wait_idle(2000);
      apb_check_value(ADDR_CNT_BEATS, 32'(beats_of(k)));
      apb_check_value(ADDR_CNT_OUTLIERS, 32'(k));
    end

    step("threshold 0 with raw bytes: nearly every lane an outlier");
    set_thresholds('{uniform_thresh(0), uniform_thresh(0), uniform_thresh(0), uniform_thresh(0)});
    clear_counters();
    set_job(24, 1, 2);
    queue_random_vectors(24);
    start_job();
    wait_idle(5000);
    check_pace();
    check_counters(model.count_stalls);

    step("every threshold across the lanes, random counts, short passes");
    set_thresholds('{32'h7654_3210, 32'h0123_4567, 32'h3715_2604, 32'h5040_7362});
    clear_counters();
    set_job(12, 2, 3);
    queue_vectors(24, -32);
    start_job();
    wait_idle(5000);
    check_pace();
    check_counters(model.count_stalls);
  endtask

  // ===========================================================================
  // multipass: a different block each pass, the minimum pass length
  // ===========================================================================
  task test_multipass();
    watchdog_cycles = 20000;
    program_random_thresholds();
    load_slots(28, 8, BLOCK_RANDOM);
    wait_weights();
    act.wait_for_ready = 1'b1;

    step("N = 20, P = 2");
    clear_counters();
    run_job(20, 2, 28, -2);
    check_rate(0);
    check_counters(0);

    step("N = N_MIN, slots wrapping past 31");
    clear_counters();
    run_job(N_MIN, 4, 30, -2);
    check_rate(0);
    check_counters(0);

    step("one row short: one held cycle at each pass boundary");
    clear_counters();
    run_job(N_MIN - 1, 3, 1, -2);
    check_rate(2);
    check_counters(2);

    step("one row a pass");
    clear_counters();
    run_job(1, 5, 28, -2);
    check_rate(4 * (N_MIN - 1));
    check_counters(4 * (N_MIN - 1));

    step("multi-beat vectors across boundaries");
    clear_counters();
    run_job(16, 3, 29, -8);
    check_pace();
    check_counters(model.count_stalls);
  endtask

  // ===========================================================================
  // weights: every address, dropped beats, writes against shadow reads
  // ===========================================================================
  task test_weights();
    int first;
    watchdog_cycles = 40000;
    program_random_thresholds();
    act.wait_for_ready = 1'b1;

    step("every slot of every memory, list entries 4 to 7 written with junk");
    load_slots(0, SLOTS, BLOCK_RANDOM);
    wait_weights();
    first = random_range(0, SLOTS - 1);
    run_job(N_MIN, SLOTS, first, -4);

    step("beats to tiles 6 and 7 and to memory 3 are dropped");
    for (int index = 0; index < 24; index++) begin
      wgt.push(3'(6 + index % 2), 2'(index % 3), 8'($urandom % 32), {4{$urandom}});
      wgt.push(3'(index % TILES), MEM_RESERVED, 8'($urandom % 32), {4{$urandom}});
    end

    step("two writes to one word: the later one stays");
    for (int index = 0; index < 6; index++) begin
      wgt.push(3'(index), MEM_BUFFER0, 8'(8 + index), {4{$urandom}});
      wgt.push(3'(5 - index), MEM_BUFFER1, 8'(16 + index), {4{$urandom}});
      wgt.push(3'(index), MEM_BUFFER0, 8'(8 + index), {4{$urandom}});
    end
    wait_weights();
    run_job(N_MIN, 4, 0, -4);

    step("writes to unused slots while shadow loads read both buffers");
    set_job(N_MIN, 8, 8);
    queue_vectors(8 * N_MIN, -2);
    act.valid_percent = 35;
    start_job_early();
    wait_accepted(1, 2000);
    load_slots(16, 8, BLOCK_RANDOM);
    wait_idle(5000);
    wait_weights();
    act.valid_percent = 100;
    run_job(N_MIN, 8, 16, -2);

    // Every tile reads its buffers in 8 of each 16 cycles here, so a burst
    // of 20 beats to one tile fills its queue and uses up its credits
    step("weight queues held full by shadow reads, one tile at a time");
    set_job(16, 28, 0);
    queue_vectors(28 * 16, -2);
    start_job_early();
    wait_accepted(2, 2000);
    for (int tile = 0; tile < TILES; tile++) begin
      while (wgt.waiting() > 0)
        @(posedge bus.clk);
      if (model.phase != mxu_tb_model::VECTORS)
        fail($sformatf("block for tile %0d offered after the vector phase", tile));
      load_block(tile, 28, BLOCK_RANDOM);
    end
    wait_idle(5000);
    wait_weights();
    run_job(N_MIN, 1, 28, -2);

    step("a word of a later pass's slot rewritten around its shadow load");
    for (int offset = -4; offset <= 12; offset++) begin
      int         tile;
      int         memory;
      int         address;
      bit [127:0] data;
      bit         took_new;
      tile    = random_range(0, TILES - 1);
      memory  = random_range(0, 1);
      address = 8 * 10 + random_range(0, 7);
      data    = {$urandom, $urandom, $urandom, $urandom};
      set_job(N_MIN, 3, 8);
      queue_vectors(3 * N_MIN, -2);
      start_job_early();
      wait_accepted(N_MIN + offset, 2000);
      model.allow_race(tile, memory, address, model.buffer[tile][memory][address], data);
      wgt.push(3'(tile), 2'(memory), 8'(address), data);
      wait_idle(3000);
      took_new = model.race_sampled_new ^ (board.choice_job == model.jobs_begun && board.choice == 1);
      $display("word transferred %0d cycles after the vector that starts its slot's load: pass 2 took the %s word",
               model.race_write_cycle - (monitor.first_accept_cycle + N_MIN), took_new ? "new" : "old");
    end
    wait_weights();

    step("a word written after its block is in the shadow registers leaves it");
    set_job(20, 3, 8);
    queue_vectors(60, -2);
    start_job_early();
    wait_accepted(50, 2000);
    load_block(random_range(0, TILES - 1), 10, BLOCK_RANDOM);
    wait_idle(3000);
    wait_weights();

    step("the same with gaps in wgt_valid and a slower stream");
    wgt.valid_percent = 40;
    act.valid_percent = 70;
    set_job(20, 4, 16);
    queue_vectors(80, -4);
    start_job_early();
    wait_accepted(1, 2000);
    load_slots(0, 4, BLOCK_SPARSE);
    wait_idle(5000);
    wait_weights();
    wgt.valid_percent = 100;
    act.valid_percent = 100;
    run_job(20, 4, 0, -4);

    step("the slot of a one-pass job rewritten in its vector phase");
    load_slots(24, 1, BLOCK_RANDOM);
    wait_weights();
    act.valid_percent = 30;
    set_job(64, 1, 24);
    queue_vectors(64, -2);
    start_job_early();
    wait_accepted(4, 2000);
    load_slots(24, 1, BLOCK_RANDOM);
    wait_idle(5000);
    wait_weights();
    act.valid_percent = 100;
    run_job(16, 1, 24, -2);

    step("a masked tile takes its loads");
    set_masks(32'h00FF_0000, 32'h0);
    set_job(16, 2, 0);
    queue_vectors(32, -2);
    act.valid_percent = 20;
    start_job_early();
    wait_accepted(1, 2000);
    for (int slot = 28; slot < 30; slot++)
      load_block(2, slot, BLOCK_RANDOM);
    wait_idle(5000);
    wait_weights();
    act.valid_percent = 100;
    set_masks(32'h0, 32'h0);
    run_job(16, 2, 28, -2);
  endtask

  // ===========================================================================
  // backpressure: gaps on every stream, long res_ready stretches
  // ===========================================================================
  task test_backpressure();
    watchdog_cycles = 30000;
    program_random_thresholds();
    load_slots(0, 2, BLOCK_SPARSE);
    wait_weights();

    step("random act_valid, res_ready and wgt_valid");
    act.valid_percent = 50;
    res.ready_percent = 50;
    wgt.valid_percent = 30;
    set_job(64, 2, 0);
    queue_vectors(128, -3);
    start_job_early();
    wait_accepted(1, 2000);
    load_slots(10, 2, BLOCK_SPARSE);
    wait_idle(10000);
    wait_weights();

    step("res_ready low from the start of the drain");
    act.valid_percent = 100;
    res.ready_percent = 100;
    wgt.valid_percent = 100;
    set_job(48, 1, 10);
    queue_vectors(48, 2);
    start_job();
    wait_phase(mxu_tb_model::DRAIN, 2000);
    res.stall(600);
    wait_idle(5000);

    step("a long stretch in mid-drain");
    set_job(40, 2, 0);
    queue_vectors(80, 2);
    start_job();
    wait_drain_beats(100, 3000);
    res.stall(400);
    wait_idle(5000);

    step("short random stretches");
    res.ready_percent = 80;
    run_job(32, 2, 10, -4);

    step("res_ready held high: 6N beats on 6N cycles");
    res.ready_percent = 100;
    act.wait_for_ready = 1'b1;
    run_job(100, 1, 11, 2);
    check_drain_cycles(100);

    // Every drain is 6N beats long, so its total alone never shows an odd
    // count. Beats are taken one at a time here instead.
    step("results taken one at a time, counters read at each count");
    clear_counters();
    res.single  = 1'b1;
    res.granted = 0;
    set_job(3, 1, 0);
    queue_vectors(3, 3);
    start_job();
    wait_phase(mxu_tb_model::DRAIN, 2000);
    for (int beat = 1; beat <= 8; beat++) begin
      int waited;
      res.granted = 1;
      waited      = 0;
      while (model.count_results < beat && waited < 1000) begin
        @(posedge bus.clk);
        waited++;
      end
      if (model.count_results != beat)
        fail($sformatf("result beat %0d not taken after %0d cycles", beat, waited));
      repeat (4) @(posedge bus.clk);
      apb_check_value(ADDR_CNT_RESULTS, 32'(beat));
      if (beat == 5) begin
        apb_check_value(ADDR_CNT_VECTORS, 32'd3);
        apb_check_value(ADDR_CNT_BEATS, 32'd6);
        apb_check_value(ADDR_CNT_OUTLIERS, 32'd9);
        apb_check_value(ADDR_CNT_STALLS, 32'(model.count_stalls));
      end
    end
    res.single = 1'b0;
    wait_idle(5000);
    apb_check_value(ADDR_CNT_RESULTS, 32'd18);
    check_counters(model.count_stalls);
  endtask

  // ===========================================================================
  // reset_core: rst_n alone in each kind of traffic
  // ===========================================================================
  // A core reset whose request comes 'at' clk cycles after the edge that
  // starts the setup phase of an APB write; the write must leave no trace
  task core_reset_in_access(bit [11:0] address, bit [31:0] data, int at, output apb_outcome_t outcome);
    bit [31:0] ignored;
    int        cycles;
    // The core may perform the write before the reset comes
    model.write_register(address, data);
    fork
      apb.transfer(1'b1, address, data, 1'b0, ignored, outcome, cycles);
      begin
        @(posedge bus.apb_clk);
        repeat (at) @(posedge bus.clk);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    first_access_after_core_reset();
    if (outcome == APB_TIMEOUT)
      fail($sformatf("write in flight at a core reset %0d cycles into it never ended", at));
  endtask

  // A write whose setup phase begins 'delay' apb_clk edges after the first
  // edge that follows the rise of rst_n. Before 6 cycles after the rise it
  // may end with pslverr and no effect, later it must complete.
  task access_after_core_reset(int delay);
    bit [31:0]    value;
    bit [31:0]    data;
    bit [31:0]    ignored;
    apb_outcome_t outcome;
    int           cycles;
    realtime      setup_time;
    while (!bus.pin_rst_n)
      @(posedge bus.apb_clk);
    repeat (delay) @(posedge bus.apb_clk);
    setup_time = $realtime;
    value = $urandom & 32'h7777_7777;
    apb.transfer(1'b1, ADDR_THRESH0 + 12'h8, value, 1'b1, ignored, outcome, cycles);
    $display("write begun %0.1f ns after rst_n rose ended %s", setup_time - bus.rst_rise_time,
             (outcome == APB_OKAY) ? "normally" : "with pslverr");
    if (outcome == APB_OKAY)
      model.write_register(ADDR_THRESH0 + 12'h8, value);
    else if (outcome != APB_ERROR)
      fail($sformatf("write begun %0d cycles after the core reset ended %s", delay, outcome.name()));
    else if (setup_time - bus.rst_rise_time >= APB_AFTER_CORE_RESET * APB_PERIOD_NS)
      fail($sformatf("write begun %0.1f ns after rst_n rose ended with pslverr",
                     setup_time - bus.rst_rise_time));
    apb_read(ADDR_THRESH0 + 12'h8, data);
    if (data !== model.thresh_reg[2])
      fail($sformatf("write begun %0d cycles after the core reset ended %s, THRESH2 reads 0x%08h, expected 0x%08h",
                     delay, outcome.name(), data, model.thresh_reg[2]));
  endtask

  // A fixed burst to both buffers and the list of tile 0, slot 31
  localparam int BURST_SLOT  = 31;
  localparam int BURST_BEATS = 20;

  task push_burst();
    for (int word = 0; word < 8; word++) begin
      wgt.push(3'd0, 2'd0, 8'(8 * BURST_SLOT + word), {$urandom, $urandom, $urandom, $urandom});
      wgt.push(3'd0, 2'd1, 8'(8 * BURST_SLOT + word), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int k = 0; k < 4; k++)
      wgt.push(3'd0, MEM_LIST, 8'(8 * BURST_SLOT + k), {$urandom, $urandom, $urandom, $urandom});
  endtask

  // Transfer cycles of the burst, counted from its first
  task burst_pattern(output string pattern);
    int waited;
    waited = 0;
    while (monitor.weight_cycles.size() < BURST_BEATS && waited < 2000) begin
      @(posedge bus.clk);
      waited++;
    end
    pattern = "";
    foreach (monitor.weight_cycles[index])
      pattern = {pattern, $sformatf(" %0d", monitor.weight_cycles[index] - monitor.weight_cycles[0])};
  endtask

  task test_reset_core();
    bit [31:0]    data;
    apb_outcome_t outcome;
    int           cycles;
    int           errors_seen;
    int           writes_cut;
    watchdog_cycles = 150000;
    program_random_thresholds();
    load_slots(0, 8, BLOCK_SPARSE);
    wait_weights();
    act.wait_for_ready = 1'b1;

    step("mid-job, with a vector and a block offered across the release");
    set_job(64, 2, 0);
    queue_vectors(128, 2);
    start_job_early();
    wait_accepted(40, 2000);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        repeat (8) @(posedge bus.clk);
        act.push(random_vector());
        load_block(1, 5, BLOCK_RANDOM);
      end
    join
    repeat (300) @(posedge bus.clk);
    act.flush();
    wait_weights();
    first_access_after_core_reset();
    check_reset_values();
    program_random_thresholds();
    act.wait_for_ready = 1'b1;
    run_job(24, 2, 5, 2);

    step("mid-drain");
    set_job(32, 1, 0);
    queue_vectors(32, 2);
    start_job();
    wait_drain_beats(50, 3000);
    core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset();
    check_reset_values();
    exact_job(0);

    step("mid-drain with the output FIFO full");
    set_job(32, 1, 0);
    queue_vectors(32, 2);
    start_job();
    wait_phase(mxu_tb_model::DRAIN, 2000);
    res.stall(3000);
    repeat (200) @(posedge bus.clk);
    core_reset(CORE_RESET_CYCLES);
    res.stall(0);
    first_access_after_core_reset();
    exact_job(2);

    step("mid weight load; the slots are loaded again before use");
    load_slots(6, 2, BLOCK_RANDOM);
    repeat (30) @(posedge bus.clk);
    core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset();
    exact_job(6);

    step("right after an APB write, and right after a start");
    apb_write(ADDR_THRESH0, 32'h1234_5670);
    core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset();
    apb_check_value(ADDR_THRESH0, THRESH_RESET);
    set_job(8, 1, 0);
    start_job();
    core_reset(CORE_RESET_CYCLES);
    first_access_after_core_reset();
    apb_check_value(ADDR_STATUS, 32'h0);

    step("in each clk cycle of a write, to a setting and to the start bit");
    set_job(8, 1, 0);
    apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b0, data, outcome, cycles);
    errors_seen = 0;
    writes_cut  = 0;
    for (int at = 0; at <= (cycles + 1) * CLKS_PER_APB; at++) begin
      core_reset_in_access(ADDR_JOB, 32'h0000_0105, at, outcome);
      errors_seen += (outcome == APB_ERROR);
      apb_check_value(ADDR_JOB, 32'h0);
      set_job(8, 1, 0);
      core_reset_in_access(ADDR_CTRL, CTRL_START | CTRL_GATE_EN, at, outcome);
      errors_seen += (outcome == APB_ERROR);
      apb_check_value(ADDR_STATUS, 32'h0);
      writes_cut += 2;
    end
    $display("%0d of %0d writes met by a core reset ended with pslverr", errors_seen, writes_cut);

    step("a write begun in each apb_clk cycle after the core reset ends");
    for (int delay = 0; delay <= APB_AFTER_CORE_RESET + 1; delay++) begin
      core_reset(CORE_RESET_CYCLES);
      access_after_core_reset(delay);
    end

    // After a reset the tile is asleep with its memories free and every
    // credit back, exactly as after a long idle stretch, so a burst must pass
    // the weight port in the same pattern of cycles
    step("a weight burst across the release of resets of 32 to 47 cycles, against one from idle");
    for (int length = LONG_RESET_CYCLES; length < LONG_RESET_CYCLES + 16; length++) begin
      string after_reset;
      string from_idle;
      assert_core_reset();
      monitor.weight_cycles.delete();
      push_burst();
      release_core_after(length);
      burst_pattern(after_reset);
      repeat (200) @(posedge bus.clk);
      monitor.weight_cycles.delete();
      push_burst();
      burst_pattern(from_idle);
      if (after_reset != from_idle)
        fail($sformatf("weight burst after a reset of %0d cycles taken in cycles%s, from idle in cycles%s",
                       length, after_reset, from_idle));
    end
    first_access_after_core_reset();

    step("an access during the reset gets pslverr and has no effect");
    fork
      core_reset(CORE_RESET_CYCLES + 40 * 15);
      begin
        repeat (6) @(posedge bus.apb_clk);
        apb.transfer(1'b1, ADDR_JOB, 32'h0000_0203, 1'b0, data, outcome, cycles);
        if (outcome != APB_ERROR)
          fail($sformatf("write during the core reset ended %s, expected pslverr", outcome.name()));
        else
          check_wait_states("write refused in the core reset", cycles, 0);
        apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b0, data, outcome, cycles);
        if (outcome != APB_ERROR || data !== 32'h0)
          fail($sformatf("read during the core reset ended %s with 0x%08h, expected pslverr and 0",
                         outcome.name(), data));
        else
          check_wait_states("read refused in the core reset", cycles, 0);
      end
    join
    first_access_after_core_reset();
    apb_check_value(ADDR_JOB, 32'h0);

    exact_job(10);

    // Every tile is busy when the reset comes, and the ports then stay quiet
    // long enough for all of them to go to sleep
    step("a long reset in mid-job with every tile busy, then nothing offered for a while");
    set_job(64, 2, 0);
    queue_vectors(128, 2);
    start_job();
    wait_accepted(40, 2000);
    core_reset(LONG_RESET_CYCLES);
    repeat (8 * WAKE_HOLD) @(posedge bus.clk);
    first_access_after_core_reset();
  endtask

  // ===========================================================================
  // reset_pulse_distance: a one-cycle core reset at each distance from a release
  // ===========================================================================
  localparam int PULSE_DISTANCE_MAX = 40;

  // Runs at each distance: the phase of apb_clk, as the clk cycles from an
  // apb_clk edge to the long reset, and the apb_clk edge after the release at
  // which a write's setup phase ends (0 for none). The slave acts on a change
  // of core_ready at the third edge after it, so a write ending there is
  // taken on its first sight of the release.
  localparam int PULSE_RUNS = 13;
  localparam int PULSE_PHASE [PULSE_RUNS] = '{0, 5, 10, 1, 3, 5, 7, 9, 11, 13, 2, 8, 14};
  localparam int PULSE_EDGE  [PULSE_RUNS] = '{0, 0, 0,  3, 3, 3, 3, 3, 3,  3,  4, 5, 6};

  typedef enum { PULSE_NO_WRITE, PULSE_REFUSED, PULSE_TAKEN_BEFORE, PULSE_TAKEN_AFTER } pulse_write_t;

  // Returns a quarter period after clk edge 'target', so that a pin asked for
  // there changes at the next falling edge and is first seen at edge target + 1
  task wait_for_cycle(longint target);
    if (cycle >= target)
      fail($sformatf("clk edge %0d waited for in cycle %0d", target, cycle));
    wait (cycle >= target);
    #(period_ns / 4.0);
  endtask

  // A reset of LONG_RESET_CYCLES whose fall comes 'phase' clk cycles after an
  // apb_clk edge, so its release R is known, then rst_n low at the single
  // edge R + distance. With write_edge set, a write of THRESH2 has its setup
  // phase end at that apb_clk edge after R.
  task pulse_after_release(int distance, int write_edge, int phase, output pulse_write_t kind,
                           output int after_fall);
    longint       start;
    longint       release_edge;
    longint       fall;
    bit [31:0]    value;
    bit [31:0]    expected;
    bit [31:0]    ignored;
    apb_outcome_t outcome;
    int           cycles;

    // Long reset
    @(posedge bus.apb_clk);
    start = cycle + 1 + phase;
    wait_for_cycle(start);
    bus.rst_n = 1'b0;
    monitor.core_reset();
    wait_for_cycle(start + LONG_RESET_CYCLES);
    bus.rst_n = 1'b1;
    release_edge = start + LONG_RESET_CYCLES + 1 + RELEASE_AFTER_RISE;
    fall         = release_edge + distance;

    // Pulse, and the write beside it
    do
      value = $urandom & 32'h7777_7777;
    while (value == THRESH_RESET);
    outcome = APB_OKAY;
    cycles  = 0;
    fork
      begin
        wait_for_cycle(fall - 1);
        bus.rst_n = 1'b0;
        monitor.core_reset();
        wait_for_cycle(fall);
        bus.rst_n = 1'b1;
      end
      if (write_edge > 0) begin
        wait (cycle >= release_edge);
        repeat (write_edge - 1) @(posedge bus.apb_clk);
        apb.transfer(1'b1, ADDR_THRESH0 + 12'h8, value, 1'b1, ignored, outcome, cycles);
      end
    join

    // Release of the pulse, whose window the monitor checks
    while (monitor.in_reset && cycle < fall + 4 * RELEASE_AFTER_PULSE_MAX)
      @(posedge bus.clk);
    if (monitor.in_reset || monitor.release_cycle <= fall) begin
      fail($sformatf("no release within %0d cycles of a one-cycle reset in cycle %0d", 4 * RELEASE_AFTER_PULSE_MAX, fall));
      after_fall = -1;
    end else begin
      after_fall = int'(monitor.release_cycle - fall);
    end

    // A write answered with no wait state was refused at once, so the slave
    // never took it. One that it took before the release has been answered,
    // and its request dropped, before the core leaves reset. The core cannot
    // perform one taken two cycles or less before the reset's first edge, so
    // that one must end with pslverr.
    expected = THRESH_RESET;
    if (write_edge == 0) begin
      kind = PULSE_NO_WRITE;
    end else if (cycles - 2 == 0) begin
      kind = PULSE_REFUSED;
      if (outcome != APB_ERROR)
        fail($sformatf("write answered at once ended %s, expected pslverr", outcome.name()));
    end else if (after_fall < 0 || apb.take_cycle < monitor.release_cycle - 1) begin
      kind = PULSE_TAKEN_BEFORE;
      if (apb.answer_cycle < 0 || after_fall < 0 || apb.answer_cycle >= monitor.release_cycle - 1)
        fail($sformatf("write taken in cycle %0d (reset in cycle %0d, distance %0d) answered in cycle %0d, after wgt_ready rose in cycle %0d",
                       apb.take_cycle, fall, distance, apb.answer_cycle, monitor.release_cycle - 1));
      if (apb.take_cycle >= fall - 2 && outcome != APB_ERROR)
        fail($sformatf("write taken in cycle %0d, beside a reset in cycle %0d, ended %s, expected pslverr",
                       apb.take_cycle, fall, outcome.name()));
    end else begin
      kind = PULSE_TAKEN_AFTER;
      expected = value;
      if (outcome != APB_OKAY)
        fail($sformatf("write taken in cycle %0d, after the release in cycle %0d, ended %s",
                       apb.take_cycle, monitor.release_cycle - 1, outcome.name()));
    end

    // Performed only when taken after the release
    if (kind == PULSE_TAKEN_BEFORE || kind == PULSE_TAKEN_AFTER) begin
      while (!settled())
        @(posedge bus.apb_clk);
      apb_check_value(ADDR_THRESH0 + 12'h8, expected);
    end
  endtask

  task test_reset_pulse_distance();
    pulse_write_t kind;
    int           after_fall;
    int           earliest;
    int           latest;
    int           count [4];
    watchdog_cycles = 150000;
    for (int distance = 0; distance <= PULSE_DISTANCE_MAX; distance++) begin
      earliest = 1000;
      latest   = 0;
      count    = '{default: 0};
      for (int run = 0; run < PULSE_RUNS; run++) begin
        pulse_after_release(distance, PULSE_EDGE[run], PULSE_PHASE[run], kind, after_fall);
        if (kind != PULSE_NO_WRITE)
          count[kind]++;
        if (after_fall >= 0) begin
          earliest = (after_fall < earliest) ? after_fall : earliest;
          latest   = (after_fall > latest) ? after_fall : latest;
        end
      end
      $display("distance %2d: wgt_ready %0d to %0d cycles after rst_n fell, writes taken before the release %0d, refused %0d, taken after it %0d",
               distance, earliest, latest, count[PULSE_TAKEN_BEFORE], count[PULSE_REFUSED], count[PULSE_TAKEN_AFTER]);
    end
  endtask

  // ===========================================================================
  // reset_apb: apb_rst_n alone, nothing replayed
  // ===========================================================================
  // An access whose setup phase is the first cycle after the APB reset. The
  // caller stands at the edge after which the reset pin rises.
  task access_at_apb_release();
    bit [31:0]    read_data;
    apb_outcome_t outcome;
    int           cycles;
    apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b1, read_data, outcome, cycles);
    if (outcome != APB_OKAY || read_data !== ID_VALUE)
      fail($sformatf("first access after the APB reset ended %s with 0x%08h", outcome.name(), read_data));
    else if (cycles - 2 < APB_WAIT_STATES + 2)
      fail($sformatf("access presented as the APB reset ended took %0d wait states, so it was taken before the third edge",
                     cycles - 2));
  endtask

  task apb_reset_then_access();
    assert_apb_reset();
    release_apb_after(APB_RESET_CYCLES);
    access_at_apb_release();
  endtask

  // APB reset in cycle 'at' of a write (0 is the setup phase)
  task apb_reset_in_access(bit [11:0] address, bit [31:0] data, int at);
    bit [31:0]    read_data;
    apb_outcome_t outcome;
    int           cycles;
    bit           cut;
    cut = 1'b0;
    fork
      apb.transfer(1'b1, address, data, 1'b0, read_data, outcome, cycles);
      begin
        @(posedge bus.apb_clk);
        repeat (at) @(posedge bus.apb_clk);
        if (apb.busy) begin
          cut = 1'b1;
          #(APB_PERIOD_NS / 4.0);
          bus.apb_rst_n = 1'b0;
          release_apb_after(APB_RESET_CYCLES);
        end
      end
    join
    if (cut)
      access_at_apb_release();
    else
      apb_reset_then_access();
  endtask

  task test_reset_apb();
    bit [31:0]    data;
    bit [31:0]    value;
    apb_outcome_t outcome;
    int           length;
    int           jobs;
    watchdog_cycles = 40000;
    program_random_thresholds();
    load_slots(0, 1, BLOCK_SPARSE);
    wait_weights();
    act.wait_for_ready = 1'b1;
    set_job(1, 1, 0);

    step("length of an access with the core running");
    apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b0, data, outcome, length);
    $display("APB access takes %0d apb_clk cycles", length + 1);

    step("right after a write and right after a start: each done once");
    apb_write(ADDR_THRESH0, 32'h7654_3210);
    apb_reset_then_access();
    apb_check(ADDR_THRESH0);
    start_job();
    apb_reset_then_access();
    act.push(vector_with_outliers(model.thresh_reg, 2));
    wait_idle(3000);
    repeat (100) @(posedge bus.clk);
    apb_check_value(ADDR_STATUS, 32'h0);

    step("reset in each cycle of a write to a setting and of a start");
    monitor.starts_unknown = 1'b1;
    for (int at = 0; at <= length + 1; at++) begin
      value = $urandom & 32'h7777_7777;
      apb_reset_in_access(ADDR_THRESH0 + 12'h4, value, at);
      apb_read(ADDR_THRESH0 + 12'h4, data);
      if (at == 0 && data !== model.thresh_reg[1])
        fail($sformatf("write cut in its setup phase landed: THRESH1 0x%08h", data));
      if (at > 0 && data !== value)
        fail($sformatf("write cut in its cycle %0d did not land once: THRESH1 0x%08h, expected 0x%08h", at, data, value));
      if (data === value)
        model.write_register(ADDR_THRESH0 + 12'h4, value);

      jobs = monitor.unasked_starts;
      apb_reset_in_access(ADDR_CTRL, CTRL_START | CTRL_GATE_EN, at);
      repeat (60) @(posedge bus.clk);
      if (model.phase == mxu_tb_model::VECTORS && model.accepted == 0)
        act.push(vector_with_outliers(model.thresh_reg, 2));
      wait_idle(3000);
      apb_check_value(ADDR_THRESH0 + 12'h8, model.thresh_reg[2]);
      apb_check_value(ADDR_STATUS, 32'h0);
      if (monitor.unasked_starts - jobs != ((at > 0) ? 1 : 0))
        fail($sformatf("start cut in its cycle %0d began %0d jobs", at, monitor.unasked_starts - jobs));
    end
    monitor.starts_unknown = 1'b0;

    step("an access presented during the reset is held and performed once");
    apb.abort_on_reset = 1'b0;
    assert_apb_reset();
    fork
      release_apb_after(3);
      apb_write(ADDR_THRESH0 + 12'h8, 32'h0246_1357);
    join
    apb_check(ADDR_THRESH0 + 12'h8);
    assert_apb_reset();
    jobs = monitor.drains_done;
    fork
      release_apb_after(3);
      start_job();
    join
    apb.abort_on_reset = 1'b1;
    act.push(vector_with_outliers(model.thresh_reg, 2));
    wait_idle(3000);
    repeat (100) @(posedge bus.clk);
    if (monitor.drains_done - jobs != 1)
      fail($sformatf("a start held through the APB reset ran %0d jobs", monitor.drains_done - jobs));
    apb_check_value(ADDR_STATUS, 32'h0);

    step("in mid-traffic: the job, weights and held results go on through APB resets");
    load_slots(1, 7, BLOCK_SPARSE);
    wait_weights();
    random_state();
    for (int round = 0; round < 4; round++) begin
      repeat (random_range(0, 60)) @(posedge bus.clk);
      apb_reset_then_access();
    end
    act.valid_percent = 100;
    res.ready_percent = 100;
    wait_weights();
    wait_idle(5000);
    act.flush();
    apb_check_value(ADDR_STATUS, 32'h0);

    step("nothing replayed by later accesses");
    apb_write(ADDR_THRESH0 + 12'hC, 32'h3333_1111);
    apb_reset_then_access();
    apb_check(ADDR_THRESH0);
    apb_check(ADDR_THRESH0 + 12'hC);
    apb_check(ADDR_JOB);
    repeat (100) @(posedge bus.clk);
    apb_check_value(ADDR_STATUS, 32'h0);
    exact_job(4);
  endtask

  // ===========================================================================
  // reset_both: both resets at their minimum lengths from a random state
  // ===========================================================================
  // Both resets around the clk cycle 'at' cycles after the edge that starts
  // the setup phase of an APB write. The APB reset is asked for at the start
  // of the apb_clk cycle that holds that cycle, or of the one before, and the
  // core reset 'at' cycles in, so the two pins fall in either order, apart or
  // overlapping, as 'at' runs on.
  task both_resets_in_access(bit [11:0] address, bit [31:0] data, int at);
    bit [31:0]    read_data;
    apb_outcome_t outcome;
    int           cycles;
    int           apb_cycle;
    // The core may perform the write before the reset comes
    model.write_register(address, data);
    apb_cycle = at / CLKS_PER_APB - (at / CLKS_PER_APB) % 2;
    fork
      apb.transfer(1'b1, address, data, 1'b0, read_data, outcome, cycles);
      begin
        @(posedge bus.apb_clk);
        fork
          begin
            repeat (apb_cycle) @(posedge bus.apb_clk);
            #(APB_PERIOD_NS / 4.0);
            bus.apb_rst_n = 1'b0;
            release_apb_after(APB_RESET_CYCLES);
          end
          begin
            repeat (at) @(posedge bus.clk);
            core_reset(CORE_RESET_CYCLES);
          end
        join
      end
    join
    first_access_after_core_reset();
  endtask

  // Some traffic in flight: a job part done, weights, results held back
  task random_state();
    act.valid_percent = random_range(20, 100);
    res.ready_percent = random_range(0, 100);
    set_job(random_range(1, 24), random_range(1, 3), random_range(0, 5));
    queue_vectors(100, -8);
    start_job();
    for (int tile = 0; tile < TILES; tile++)
      if ($urandom % 2)
        load_block(tile, random_range(8, 15), BLOCK_RANDOM);
    repeat (random_range(0, 400)) @(posedge bus.clk);
  endtask

  task test_reset_both();
    bit [31:0]    data;
    apb_outcome_t outcome;
    int           length;
    watchdog_cycles = 150000;

    step("power-up at the minimum lengths: toggles equal, nothing performed");
    repeat (20) @(posedge bus.apb_clk);
    check_reset_values();

    program_random_thresholds();
    load_slots(0, 8, BLOCK_SPARSE);
    wait_weights();
    apb.transfer(1'b0, ADDR_ID, 32'h0, 1'b0, data, outcome, length);

    for (int at = 0; at <= (length + 1) * CLKS_PER_APB; at++) begin
      random_state();
      if (at % 2)
        both_resets_in_access(ADDR_CTRL, CTRL_START | CTRL_GATE_EN, at);
      else
        both_resets_in_access(ADDR_JOB, 32'h0000_0105, at);
      act.valid_percent = 100;
      res.ready_percent = 100;
      repeat (100) @(posedge bus.clk);
      apb_check_value(ADDR_STATUS, 32'h0);
      apb_check_value(ADDR_JOB, 32'h0);
      apb_check_value(ADDR_CNT_VECTORS, 32'h0);
    end
    check_reset_values();
    exact_job(16);
  endtask

  // ===========================================================================
  // apb: register map, fields, counters, held starts
  // ===========================================================================
  task test_apb();
    bit [11:0] unmapped [16] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h054, 12'h058,
                                 12'h080, 12'h100, 12'h400, 12'h800, 12'hFF8, 12'hFFC,
                                 12'h001, 12'h006, 12'h00F, 12'h012};
    bit [11:0] writable [8]  = '{ADDR_JOB, ADDR_THRESH0, ADDR_THRESH0 + 12'h4, ADDR_THRESH0 + 12'h8,
                                 ADDR_THRESH0 + 12'hC, ADDR_COLMASK0, ADDR_COLMASK1, ADDR_CTRL};
    bit [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_CNT_VECTORS, ADDR_CNT_BEATS,
                                 ADDR_CNT_OUTLIERS, ADDR_CNT_STALLS, ADDR_CNT_RESULTS};
    bit [31:0] data;
    int        drains;
    longint    first_end;
    watchdog_cycles = 50000;

    step("reset values");
    check_reset_values();

    step("read-write fields, with the bits that read 0");
    for (int round = 0; round < 3; round++)
      for (int index = 0; index < 7; index++) begin
        apb_write(writable[index], (round == 0) ? 32'hFFFF_FFFF : $urandom);
        apb_check(writable[index]);
      end
    apb_write(ADDR_CTRL, 32'hFFFF_FEFC);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_CTRL, CTRL_GATE_EN);
    apb_check(ADDR_CTRL);
    apb_write(ADDR_JOB, 32'h0);

    step("back-to-back accesses, each setup phase right after the last access");
    for (int index = 0; index < 4; index++) begin
      bit [31:0]    value [2];
      apb_outcome_t outcome;
      int           cycles;
      value[0] = $urandom & 32'h7777_7777;
      value[1] = $urandom & 32'h7777_7777;
      model.write_register(ADDR_THRESH0 + 12'(8 * (index % 2)), value[0]);
      model.write_register(ADDR_THRESH0 + 12'(8 * (index % 2) + 4), value[1]);
      apb.transfer(1'b1, ADDR_THRESH0 + 12'(8 * (index % 2)), value[0], 1'b0, data, outcome, cycles);
      apb.transfer(1'b1, ADDR_THRESH0 + 12'(8 * (index % 2) + 4), value[1], 1'b1, data, outcome, cycles);
      if (outcome != APB_OKAY)
        fail($sformatf("back-to-back write ended %s", outcome.name()));
      check_wait_states("back-to-back write", cycles, APB_WAIT_STATES_BURST);
      apb.transfer(1'b0, ADDR_THRESH0 + 12'(8 * (index % 2)), 32'h0, 1'b1, data, outcome, cycles);
      if (outcome != APB_OKAY || data !== value[0])
        fail($sformatf("back-to-back read ended %s with 0x%08h, expected 0x%08h", outcome.name(), data, value[0]));
      check_wait_states("back-to-back read", cycles, APB_WAIT_STATES_BURST);
      apb_check(ADDR_THRESH0 + 12'(8 * (index % 2) + 4));
    end

    step("read-only registers ignore writes, pslverr low");
    for (int index = 0; index < 7; index++) begin
      apb_write(read_only[index], $urandom);
      apb_check(read_only[index]);
    end
    apb_check_value(ADDR_ID, ID_VALUE);

    step("unmapped addresses: pslverr, zero, no effect");
    for (int index = 0; index < 16; index++) begin
      apb_write(unmapped[index], 32'hFFFF_FFFF);
      apb_read(unmapped[index], data);
      if (data !== 32'h0)
        fail($sformatf("unmapped address 0x%03h reads 0x%08h", unmapped[index], data));
    end
    for (int index = 0; index < 8; index++)
      apb_check(writable[index]);
    apb_check_value(ADDR_STATUS, 32'h0);

    step("counters count one job and clear");
    program_random_thresholds();
    set_masks(32'h0, 32'h0);
    load_slots(0, 4, BLOCK_RANDOM);
    wait_weights();
    act.wait_for_ready = 1'b1;
    run_job(16, 2, 0, -6);
    check_counters(model.count_stalls);
    clear_counters();
    check_counters(0);
    apb_check(ADDR_CTRL);

    step("a start during a job held, a second ignored, settings for the next job");
    act.valid_percent = 4;
    set_job(32, 4, 0);
    queue_vectors(128, -2);
    start_job_early();
    wait_accepted(5, 2000);
    set_job(20, 1, 3);
    set_masks(32'h0000_F00F, 32'h0000_FF00);
    program_random_thresholds();
    queue_vectors(20, -2);
    start_job();
    apb_check_value(ADDR_STATUS, STATUS_BUSY | STATUS_PENDING);
    start_job();
    act.valid_percent = 100;
    wait_phase(mxu_tb_model::DRAIN, 6000);
    res.stall(2500);
    repeat (100) @(posedge bus.clk);
    apb_check_value(ADDR_STATUS, STATUS_BUSY | STATUS_PENDING | STATUS_DRAIN);
    drains = monitor.drains_done;
    while (monitor.drains_done == drains && cycle - test_start_cycle < watchdog_cycles)
      @(posedge bus.clk);
    first_end = monitor.drain_last_cycle;
    wait_idle(8000);
    if (monitor.act_ready_rise_cycle <= first_end)
      fail($sformatf("held job opened act_ready in cycle %0d, before the drain ended in cycle %0d",
                     monitor.act_ready_rise_cycle, first_end));
    repeat (300) @(posedge bus.clk);
    apb_check_value(ADDR_STATUS, 32'h0);
    check_counters(-1);

    step("gates forced open");
    apb_write(ADDR_CTRL, 32'h0);
    set_masks(32'h0000_0F00, 32'h0);
    run_job(16, 2, 2, -4);
    apb_write(ADDR_CTRL, CTRL_GATE_EN);
    run_job(16, 2, 2, -4);
  endtask

  // ===========================================================================
  // random: jobs of random shape against the model
  // ===========================================================================
  task test_random();
    watchdog_cycles = 60000;
    load_slots(0, SLOTS, BLOCK_RANDOM);
    wait_weights();
    for (int job = 0; job < 14; job++) begin
      int rows;
      int passes;
      int first;
      bit [31:0] mask [2];
      rows   = ($urandom % 3 == 0) ? random_range(1, 128) : random_range(1, 24);
      passes = random_range(1, 4);
      first  = random_range(0, SLOTS - 1);
      for (int word = 0; word < 2; word++) begin
        mask[word] = '0;
        for (int tile = 0; tile < 4; tile++) begin
          int kind;
          kind = random_range(0, 5);
          if (kind == 0)
            mask[word][8*tile +: 8] = 8'hFF;
          else if (kind == 1)
            mask[word][8*tile +: 8] = 8'($urandom);
        end
      end
      mask[1][31:16] = '0;
      program_random_thresholds();
      set_masks(mask[0], mask[1]);
      apb_write(ADDR_CTRL, ($urandom % 4 == 0) ? 32'h0 : CTRL_GATE_EN);
      for (int pass = 0; pass < passes; pass++)
        if ($urandom % 2)
          for (int tile = 0; tile < TILES; tile++)
            load_block(tile, (first + pass) % SLOTS, BLOCK_RANDOM);
      wait_weights();
      act.valid_percent  = random_range(30, 100);
      res.ready_percent  = random_range(30, 100);
      act.wait_for_ready = $urandom % 2;
      clear_counters();
      set_job(rows, passes, first);
      if ($urandom % 2)
        queue_random_vectors(rows * passes);
      else
        queue_vectors(rows * passes, -random_range(0, 32));
      start_job();
      wait_idle(30 * rows * passes + 3000);
      check_counters(model.count_stalls);
    end
  endtask

endclass
