// =============================================================================
// mxu_tile_weight_queue.sv  -  weight-load beat queue and credit return
// =============================================================================

module mxu_tile_weight_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic [1:0]   push_mem,
  input  logic [7:0]   push_addr,
  input  logic [127:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [1:0]   head_mem,
  output logic [7:0]   head_addr,
  output logic [127:0] head_data,
  output logic         wl_credit
);

  localparam int DEPTH   = mxu_pkg::WL_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0][1:0]   entry_mem;
  logic [DEPTH-1:0][7:0]   entry_addr;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      read_index;
  logic [INDEX_W:0]        count;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_mem[write_index]  <= push_mem;
      entry_addr[write_index] <= push_addr;
      entry_data[write_index] <= push_data;
    end
  end

  // Pointers and credit
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      wl_credit   <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
      wl_credit <= pop;
    end
  end

  assign head_valid = count != '0;
  assign head_mem   = entry_mem[read_index];
  assign head_addr  = entry_addr[read_index];
  assign head_data  = entry_data[read_index];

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

  // The top holds one credit per entry, so a beat never meets a full queue
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) push |-> count != (INDEX_W+1)'(DEPTH));

endmodule
