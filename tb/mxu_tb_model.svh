// =============================================================================
// mxu_tb_model.svh  -  reference model of jobs, registers and counters
// =============================================================================

class mxu_tb_model;

  typedef enum { IDLE, VECTORS, DRAIN } phase_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  mxu_tb_scoreboard board;

  // Weight memories as the port wrote them
  bit [127:0] buffer [TILES][2][256];
  bit [31:0]  list   [TILES][256];

  // Register mirror
  bit [31:0] job_reg;
  bit [31:0] thresh_reg [4];
  bit [31:0] colmask_reg [2];
  bit        gate_en;

  // Counter mirror, compared modulo 2^32
  longint count_vectors;
  longint count_beats;
  longint count_outliers;
  longint count_results;
  longint count_stalls;

  // Job in hand
  phase_t    phase;
  bit        pending;
  int        jobs_begun;
  int        rows;
  int        passes;
  int        first_slot;
  bit [31:0] thresh [4];
  bit [7:0]  mask [TILES];
  int        accepted;
  bit        single_beats;
  int        pass_beats [SLOTS];
  int        vector_beats [$];

  // Block of each pass as sampled for it; the last one holds the other
  // version of a block that a racing write may have changed
  localparam int OTHER = SLOTS;

  byte       weight [SLOTS+1][TILES][LANES][8];
  bit [31:0] entry  [SLOTS+1][TILES][4];

  int        acc [TILES][ROWS][8];

  // A buffer word written while its pass may be sampling it
  int         race_tile;
  int         race_memory;
  int         race_address;
  bit [127:0] race_old;
  bit [127:0] race_new;
  int         race_pass;
  bit         race_sampled_new;
  longint     race_sample_cycle;
  longint     race_write_cycle;
  int         race_acc [ROWS][8];

  function new(mxu_tb_scoreboard board);
    this.board = board;
    for (int tile = 0; tile < TILES; tile++)
      for (int address = 0; address < 256; address++) begin
        buffer[tile][0][address] = '0;
        buffer[tile][1][address] = '0;
        list[tile][address]      = '0;
      end
    jobs_begun = 0;
    race_tile  = -1;
    core_reset();
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset: registers, counters and job state, never the memories
  // ---------------------------------------------------------------------------
  function void core_reset();
    job_reg        = '0;
    thresh_reg     = '{THRESH_RESET, THRESH_RESET, THRESH_RESET, THRESH_RESET};
    colmask_reg    = '{32'h0, 32'h0};
    gate_en        = 1'b1;
    count_vectors  = 0;
    count_beats    = 0;
    count_outliers = 0;
    count_results  = 0;
    count_stalls   = 0;
    phase          = IDLE;
    pending        = 1'b0;
    accepted       = 0;
    race_tile      = -1;
    vector_beats.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  static function bit mapped(bit [11:0] address);
    return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_JOB,
                           ADDR_THRESH0, ADDR_THRESH0 + 12'h4, ADDR_THRESH0 + 12'h8, ADDR_THRESH0 + 12'hC,
                           ADDR_COLMASK0, ADDR_COLMASK1,
                           ADDR_CNT_VECTORS, ADDR_CNT_BEATS, ADDR_CNT_OUTLIERS, ADDR_CNT_STALLS, ADDR_CNT_RESULTS};
  endfunction

  function void write_register(bit [11:0] address, bit [31:0] data);
    case (address)
      ADDR_CTRL: begin
        gate_en = data[8];
        if (data[1]) begin
          count_vectors  = 0;
          count_beats    = 0;
          count_outliers = 0;
          count_results  = 0;
          count_stalls   = 0;
        end
        if (data[0])
          start();
      end
      ADDR_JOB:      job_reg = data & 32'h001F_1F7F;
      ADDR_COLMASK0: colmask_reg[0] = data;
      ADDR_COLMASK1: colmask_reg[1] = data & 32'h0000_FFFF;
      default: begin
        if (address >= ADDR_THRESH0 && address <= ADDR_THRESH0 + 12'hC)
          thresh_reg[(address - ADDR_THRESH0) / 4] = data & 32'h7777_7777;
      end
    endcase
  endfunction

  // Value a read returns; known is 0 where it depends on timing (STATUS)
  function bit [31:0] read_register(bit [11:0] address, output bit known);
    known = 1'b1;
    case (address)
      ADDR_ID:           return ID_VALUE;
      ADDR_CTRL:         return {23'b0, gate_en, 8'b0};
      ADDR_JOB:          return job_reg;
      ADDR_COLMASK0:     return colmask_reg[0];
      ADDR_COLMASK1:     return colmask_reg[1];
      ADDR_CNT_VECTORS:  return 32'(count_vectors);
      ADDR_CNT_BEATS:    return 32'(count_beats);
      ADDR_CNT_OUTLIERS: return 32'(count_outliers);
      ADDR_CNT_RESULTS:  return 32'(count_results);
      ADDR_CNT_STALLS:   return 32'(count_stalls);
      ADDR_STATUS: begin
        known = 1'b0;
        return {29'b0, phase == DRAIN, pending, phase != IDLE};
      end
      default: begin
        if (address >= ADDR_THRESH0 && address <= ADDR_THRESH0 + 12'hC)
          return thresh_reg[(address - ADDR_THRESH0) / 4];
        return 32'h0;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------
  function void start();
    if (phase == IDLE)
      begin_job();
    else
      pending = 1'b1;
  endfunction

  function void begin_job();
    rows       = int'(job_reg[6:0]) + 1;
    passes     = int'(job_reg[12:8]) + 1;
    first_slot = int'(job_reg[20:16]);
    thresh     = thresh_reg;
    for (int tile = 0; tile < 4; tile++)
      mask[tile] = colmask_reg[0][8*tile +: 8];
    for (int tile = 4; tile < TILES; tile++)
      mask[tile] = colmask_reg[1][8*(tile-4) +: 8];
    accepted     = 0;
    single_beats = 1'b1;
    pending      = 1'b0;
    phase        = VECTORS;
    jobs_begun++;
    vector_beats.delete();
    for (int pass = 0; pass < SLOTS; pass++)
      pass_beats[pass] = 0;
    sample_block(0);
  endfunction

  // The drain's last beat has left the cluster
  function void drained();
    if (phase != DRAIN)
      return;
    phase = IDLE;
    if (pending)
      begin_job();
  endfunction

  function int slot_of(int pass);
    return (first_slot + pass) % SLOTS;
  endfunction

  // Stationary block of one pass, from the memories as they stand now
  function void sample_block(int pass);
    int slot;
    slot = slot_of(pass);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int row = 0; row < LANES; row++) begin
        bit [127:0] word;
        bit [63:0]  half;
        word = buffer[tile][row / 16][8*slot + (row % 16) / 2];
        half = (row % 2) ? word[127:64] : word[63:0];
        for (int col = 0; col < 8; col++)
          weight[pass][tile][row][col] = byte'(half[8*col +: 8]);
      end
      for (int k = 0; k < 4; k++)
        entry[pass][tile][k] = list[tile][8*slot + k];
    end

    if (race_tile >= 0 && race_address / 8 == slot)
      other_block(pass);
  endfunction

  // The block of a pass with the other version of the racing word
  function void other_block(int pass);
    bit [127:0] sampled;
    bit [127:0] other;
    int         row;
    row = 16 * race_memory + 2 * (race_address % 8);
    for (int col = 0; col < 8; col++) begin
      sampled[8*col +: 8]      = weight[pass][race_tile][row][col];
      sampled[64 + 8*col +: 8] = weight[pass][race_tile][row + 1][col];
    end
    race_sampled_new  = sampled == race_new;
    race_sample_cycle = cycle;
    other = race_sampled_new ? race_old : race_new;
    weight[OTHER][race_tile] = weight[pass][race_tile];
    entry[OTHER][race_tile]  = entry[pass][race_tile];
    for (int col = 0; col < 8; col++) begin
      weight[OTHER][race_tile][row][col]     = byte'(other[8*col +: 8]);
      weight[OTHER][race_tile][row + 1][col] = byte'(other[64 + 8*col +: 8]);
    end
    race_pass = pass;
  endfunction

  // Either version of one buffer word may reach the block of its pass
  function void allow_race(int tile, int memory, int address, bit [127:0] old_data, bit [127:0] new_data);
    race_tile    = tile;
    race_memory  = memory;
    race_address = address;
    race_old     = old_data;
    race_new     = new_data;
    race_pass    = -1;
    race_acc     = acc[tile];

    // A pass whose block the model has sampled already
    if (phase == VECTORS)
      for (int pass = 0; pass < passes; pass++)
        if (slot_of(pass) == address / 8 && (pass == 0 || accepted > (pass - 1) * rows))
          other_block(pass);
  endfunction

  function void write_weight(int tile, int memory, int address, bit [127:0] data);
    if (tile >= TILES)
      return;
    if (tile == race_tile && memory == race_memory && address == race_address && data == race_new)
      race_write_cycle = cycle;
    case (memory)
      0: buffer[tile][0][address] = data;
      1: buffer[tile][1][address] = data;
      2: list[tile][address]      = data[31:0];
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // One accepted vector; returns its beats, or 0 when no job takes it
  // ---------------------------------------------------------------------------
  function int accept(bit [255:0] vector);
    int pass;
    int row;
    int outliers;
    int beats;
    int dense [LANES];
    int residual [LANES];

    // A held start may begin before the bench sees the previous drain end
    if (phase == DRAIN && pending) begin
      phase = IDLE;
      begin_job();
    end
    if (phase != VECTORS)
      return 0;

    pass = accepted / rows;
    row  = accepted % rows;
    if (row == 0 && pass + 1 < passes)
      sample_block(pass + 1);

    outliers = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int x;
      x = lane_of(vector, lane);
      dense[lane]    = dense_of(x, threshold_of(thresh, lane));
      residual[lane] = x - dense[lane];
      if (residual[lane] != 0)
        outliers++;
    end
    beats = beats_of(outliers);

    for (int tile = 0; tile < TILES; tile++)
      for (int col = 0; col < COLS; col++) begin
        int sum;
        sum = column_sum(pass, tile, col, dense, residual);
        if (pass == 0)
          acc[tile][row][col] = sum;
        else
          acc[tile][row][col] += sum;
        if (tile == race_tile) begin
          if (pass == race_pass)
            sum = column_sum(OTHER, tile, col, dense, residual);
          if (pass == 0)
            race_acc[row][col] = sum;
          else
            race_acc[row][col] += sum;
        end
      end

    count_vectors++;
    count_beats    += beats;
    count_outliers += outliers;
    pass_beats[pass] += beats;
    if (beats > 1)
      single_beats = 1'b0;
    vector_beats.push_back(beats);
    accepted++;
    if (accepted == rows * passes) begin
      phase = DRAIN;
      expect_results();
    end
    return beats;
  endfunction

  // The three product sets of one vector for one column
  function int column_sum(int block, int tile, int col, int dense [LANES], int residual [LANES]);
    int sum;
    sum = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int w;
      w = int'(weight[block][tile][lane][col]);
      sum += dense[lane] * dense_of(w, 7);
      sum += residual[lane] * w;
    end
    for (int k = 0; k < 4; k++) begin
      bit [31:0] item;
      item = entry[block][tile][k];
      if (item[31] && int'(item[2:0]) == col) begin
        int listed_row;
        int w;
        listed_row = int'(item[12:8]);
        w = int'(weight[block][tile][listed_row][col]);
        sum += dense[listed_row] * (w - dense_of(w, 7));
      end
    end
    return sum;
  endfunction

  // Drain order: tile 0 rows 0 to N-1, then tile 1, up to tile 5
  function void expect_results();
    for (int tile = 0; tile < TILES; tile++)
      for (int row = 0; row < rows; row++) begin
        bit [255:0] data;
        bit [255:0] other;
        data  = '0;
        other = '0;
        for (int col = 0; col < COLS; col++)
          if (!mask[tile][col]) begin
            data[32*col +: 32]  = acc[tile][row][col];
            other[32*col +: 32] = race_acc[row][col];
          end
        board.push(data, tile == TILES - 1 && row == rows - 1, jobs_begun, tile, row,
                   other, tile == race_tile && race_pass >= 0);
      end
    race_tile = -1;
  endfunction

  // Stall cycles of the finished job at most, with vectors back to back
  function int stall_bound();
    int total;
    total = 0;
    for (int index = 0; index + 1 < vector_beats.size(); index++)
      total += vector_beats[index] - 1;
    for (int pass = 0; pass + 1 < passes; pass++)
      if (pass_beats[pass] < N_MIN)
        total += N_MIN - pass_beats[pass];
    return total;
  endfunction

endclass

