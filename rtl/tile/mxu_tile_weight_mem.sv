// =============================================================================
// mxu_tile_weight_mem.sv  -  weight buffers, outlier list and port arbitration
// =============================================================================

module mxu_tile_weight_mem (
  input  logic         clk,
  input  logic         reset,
  input  logic         head_valid,
  input  logic [1:0]   head_mem,
  input  logic [7:0]   head_addr,
  input  logic [127:0] head_data,
  input  logic         list_read,
  input  logic [7:0]   list_addr,
  input  logic         buffer_read,
  input  logic [7:0]   buffer_addr,
  output logic         pop,
  output logic [127:0] buffer0_rdata,
  output logic [127:0] buffer1_rdata,
  output logic [31:0]  list_rdata
);

  localparam logic [1:0] MEM_BUFFER0 = 2'd0;
  localparam logic [1:0] MEM_BUFFER1 = 2'd1;
  localparam logic [1:0] MEM_LIST    = 2'd2;

  logic       head_blocked;
  logic [1:0] buffer_write;
  logic       list_write;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // A shadow read wins its memory and the head beat waits. A beat for the
  // reserved memory leaves the queue without a write.
  assign head_blocked = (buffer_read & (head_mem == MEM_BUFFER0 || head_mem == MEM_BUFFER1))
                      | (list_read & head_mem == MEM_LIST);
  assign pop          = head_valid & ~head_blocked;

  assign buffer_write[0] = pop & head_mem == MEM_BUFFER0;
  assign buffer_write[1] = pop & head_mem == MEM_BUFFER1;
  assign list_write      = pop & head_mem == MEM_LIST;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  mxu_sram_256x128 u_buffer0 (
    .clk   (clk),
    .ce    ((buffer_read | buffer_write[0]) & ~reset),
    .we    (buffer_write[0]),
    .addr  (buffer_read ? buffer_addr : head_addr),
    .wdata (head_data),
    .rdata (buffer0_rdata)
  );

  mxu_sram_256x128 u_buffer1 (
    .clk   (clk),
    .ce    ((buffer_read | buffer_write[1]) & ~reset),
    .we    (buffer_write[1]),
    .addr  (buffer_read ? buffer_addr : head_addr),
    .wdata (head_data),
    .rdata (buffer1_rdata)
  );

  mxu_sram_256x32 u_list (
    .clk   (clk),
    .ce    ((list_read | list_write) & ~reset),
    .we    (list_write),
    .addr  (list_read ? list_addr : head_addr),
    .wdata (head_data[31:0]),
    .rdata (list_rdata)
  );

endmodule
