// =============================================================================
// mxu_tile_shadow.sv  -  shadow weight load and stationary weight block
// =============================================================================

module mxu_tile_shadow #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                       clk,
  input  logic                       shadow_clk,
  input  logic                       reset,
  input  logic                       load_request,
  input  logic [4:0]                 load_slot,
  input  logic                       swap_request,
  input  logic [127:0]               buffer0_rdata,
  input  logic [127:0]               buffer1_rdata,
  input  logic [31:0]                list_rdata,
  output logic                       list_read,
  output logic [7:0]                 list_addr,
  output logic                       buffer_read,
  output logic [7:0]                 buffer_addr,
  output logic                       shadow_active,
  output logic [31:0][COLS-1:0][7:0] weight,
  output logic [31:0][COLS-1:0]      weight_in_range,
  output logic [3:0]                 entry_live,
  output logic [3:0][4:0]            entry_row,
  output logic [3:0][2:0]            entry_col,
  output logic [3:0][7:0]            entry_residual
);

  localparam int ROWS       = mxu_pkg::LANES;
  localparam int ENTRIES    = 4;
  localparam int WORD_FIRST = 3;
  localparam int WORD_LAST  = 10;
  localparam int LAST_STEP  = WORD_LAST + 1;

  logic                           busy;
  logic [3:0]                     step;
  logic [4:0]                     slot;
  logic [1:0]                     read_entry;
  logic [4:0]                     read_slot;
  logic [2:0]                     read_word;

  logic                           list_capture;
  logic [1:0]                     capture_entry;
  logic                           buffer_capture;
  logic [2:0]                     capture_word;
  logic                           late_match;

  logic [ROWS-1:0][COLS-1:0][7:0] shadow_weight;
  logic [3:0]                     shadow_valid;
  logic [3:0][4:0]                shadow_row;
  logic [3:0][2:0]                shadow_col;
  logic [3:0][7:0]                shadow_entry_weight;
  logic [255:0]                   buffer_rdata;
  logic [3:0][7:0]                entry_pick;
  logic [7:0]                     late_pick;

  // A weight is its own INT4 dense part when it lies in -8..7
  function automatic logic in_dense_range(input logic [4:0] upper_bits);
    return (upper_bits == 5'b00000) | (upper_bits == 5'b11111);
  endfunction

  // Residual of a listed weight against its clamped INT4 part
  function automatic logic [7:0] weight_residual(input logic [7:0] weight_value);
    logic [3:0] dense;
    dense = in_dense_range(weight_value[7:3]) ? weight_value[3:0] : {weight_value[7], {3{~weight_value[7]}}};
    return weight_value - {{4{dense[3]}}, dense};
  endfunction

  // ---------------------------------------------------------------------------
  // Load sequence
  // ---------------------------------------------------------------------------
  // Step 0 is the cycle of the request: the list entries are read in steps
  // 0 to 3 and both buffers in steps 3 to 10, so every entry is known
  // before the buffer word that holds its weight comes back, except entry 3
  // against word 0, which is taken from the shadow rows one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (load_request) begin
      busy <= 1'b1;
    end else if (step == 4'(LAST_STEP)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      step <= 4'd1;
      slot <= load_slot;
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  assign read_entry  = load_request ? 2'd0 : step[1:0];
  assign read_slot   = load_request ? load_slot : slot;
  assign read_word   = 3'(step - 4'(WORD_FIRST));

  assign list_read   = load_request | (busy & step <= 4'(ENTRIES - 1));
  assign list_addr   = {read_slot, 1'b0, read_entry};
  assign buffer_read = busy & ~load_request & step >= 4'(WORD_FIRST) & step <= 4'(WORD_LAST);
  assign buffer_addr = {slot, read_word};

  // Returning data, one step after each read
  assign list_capture   = busy & step >= 4'd1 & step <= 4'(ENTRIES);
  assign capture_entry  = 2'(step - 4'd1);
  assign buffer_capture = busy & step >= 4'(WORD_FIRST + 1) & step <= 4'(LAST_STEP);
  assign capture_word   = 3'(step - 4'(WORD_FIRST + 1));
  assign late_match     = busy & step == 4'(WORD_FIRST + 2);

  assign shadow_active  = load_request | busy | swap_request;

  // ---------------------------------------------------------------------------
  // Shadow rows
  // ---------------------------------------------------------------------------
  // Buffer b word k holds rows 16b+2k and 16b+2k+1.
  always_ff @(posedge shadow_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (buffer_capture && capture_word == r[3:1]) begin
        for (int c = 0; c < COLS; c++) begin
          shadow_weight[r][c] <= r[4] ? buffer1_rdata[64*r[0] + 8*c +: 8] : buffer0_rdata[64*r[0] + 8*c +: 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow list entries
  // ---------------------------------------------------------------------------
  assign buffer_rdata = {buffer1_rdata, buffer0_rdata};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_pick[e] = buffer_rdata[8*{shadow_row[e][4], shadow_row[e][0], shadow_col[e]} +: 8];
    end
    late_pick = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLS; c++) begin
        if (r[3:1] == 3'd0 && shadow_row[ENTRIES-1] == 5'(r) && shadow_col[ENTRIES-1] == 3'(c))
          late_pick = late_pick | shadow_weight[r][c];
      end
    end
  end

  always_ff @(posedge shadow_clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (list_capture && capture_entry == 2'(e)) begin
        shadow_valid[e] <= list_rdata[31];
        shadow_row[e]   <= list_rdata[12:8];
        shadow_col[e]   <= list_rdata[2:0];
      end
    end
    for (int e = 0; e < ENTRIES - 1; e++) begin
      if (buffer_capture && capture_word == shadow_row[e][3:1])
        shadow_entry_weight[e] <= entry_pick[e];
    end
    if (buffer_capture && capture_word != 3'd0 && capture_word == shadow_row[ENTRIES-1][3:1])
      shadow_entry_weight[ENTRIES-1] <= entry_pick[ENTRIES-1];
    else if (late_match && shadow_row[ENTRIES-1][3:1] == 3'd0)
      shadow_entry_weight[ENTRIES-1] <= late_pick;
  end

  // ---------------------------------------------------------------------------
  // Stationary block
  // ---------------------------------------------------------------------------
  // The range flag of every weight is set at the swap, which keeps the clamp
  // out of the dense products.
  always_ff @(posedge shadow_clk) begin
    if (swap_request) begin
      weight <= shadow_weight;
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          weight_in_range[r][c] <= in_dense_range(shadow_weight[r][c][7:3]);
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        entry_live[e]     <= shadow_valid[e] && 32'(shadow_col[e]) < COLS;
        entry_row[e]      <= shadow_row[e];
        entry_col[e]      <= shadow_col[e];
        entry_residual[e] <= weight_residual(shadow_entry_weight[e]);
      end
    end
  end

  // Checks start after a reset of four cycles, whatever the state before it.
  // Registers power up at random, at all ones or unknown, and the staged
  // reset may rise and fall once before the real one, so a flag alone would
  // start them on a stale pipeline. The reset edges are counted along marked
  // words that no start state is likely to hold, and any other word, x
  // included, starts the count again. The last word holds only once the
  // checks are armed, so every start word arms them within four reset edges.
  logic [7:0] reset_mark_q;
  logic [7:0] checks_mark_q;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (reset === 1'b1) begin
      case (reset_mark_q)
        8'h3c:   reset_mark_q <= 8'h69;
        8'h69:   reset_mark_q <= 8'h96;
        8'h96:   reset_mark_q <= 8'hc3;
        8'hc3:   reset_mark_q <= checks_mark_q === 8'ha5 ? 8'hc3 : 8'h3c;
        default: reset_mark_q <= 8'h3c;
      endcase
    end else begin
      reset_mark_q <= 8'h5a;
    end
    if (reset === 1'b1 && reset_mark_q === 8'h96) begin
      checks_mark_q <= 8'ha5;
    end
  end

  assign checks_on = checks_mark_q == 8'ha5;

  // A swap takes a complete block, and loads never overlap
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) swap_request |-> !busy);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) load_request |-> !busy);

endmodule
