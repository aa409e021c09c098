// =============================================================================
// mxu_tile_drain.sv  -  accumulator row readout to the result port
// =============================================================================

module mxu_tile_drain #(
  parameter int COLS = mxu_pkg::COLS
) (
  input  logic                  clk,
  input  logic                  drain_clk,
  input  logic                  reset,
  input  logic                  drain_request,
  input  logic [COLS-1:0][31:0] read_data,
  output logic                  drain_active,
  output logic                  rs_valid,
  output logic [255:0]          rs_data
);

  localparam int RES_COLS = mxu_pkg::RES_W / 32;

  logic                  read_pending;
  logic [COLS-1:0][31:0] result;

  // The banks are read in the cycle after the request reaches the edge
  // register, and their data is registered here in the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      rs_valid     <= 1'b0;
    end else begin
      read_pending <= drain_request;
      rs_valid     <= read_pending;
    end
  end

  always_ff @(posedge drain_clk) begin
    if (read_pending)
      result <= read_data;
  end

  assign drain_active = read_pending;

  for (genvar c = 0; c < RES_COLS; c++) begin : g_column
    if (c < COLS) begin : g_live
      assign rs_data[32*c +: 32] = result[c];
    end else begin : g_absent
      assign rs_data[32*c +: 32] = '0;
    end
  end

endmodule
