// =============================================================================
// mxu_tb_if.sv  -  ports of the cluster as the testbench sees them
// =============================================================================

interface mxu_tb_if (
  input logic clk,
  input logic apb_clk
);

  // ===========================================================================
  // Requested by the bench classes, and sampled outputs
  // ===========================================================================
  logic         rst_n;
  logic         apb_rst_n;

  // Activations
  logic         act_valid;
  logic         act_ready;
  logic [255:0] act_data;

  // Weight loads
  logic         wgt_valid;
  logic         wgt_ready;
  logic [127:0] wgt_data;
  logic [2:0]   wgt_tile;
  logic [1:0]   wgt_mem;
  logic [7:0]   wgt_addr;

  // Results
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         res_last;

  // APB
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // ===========================================================================
  // At the design's ports
  // ===========================================================================
  // The resets start inactive, so the power-up reset falls on an edge that
  // the design's asynchronous clears see
  logic         pin_rst_n     = 1'b1;
  logic         pin_apb_rst_n = 1'b1;

  logic         pin_act_valid = 1'b0;
  logic         pin_act_ready;
  logic [255:0] pin_act_data  = '0;

  logic         pin_wgt_valid = 1'b0;
  logic         pin_wgt_ready;
  logic [127:0] pin_wgt_data  = '0;
  logic [2:0]   pin_wgt_tile  = '0;
  logic [1:0]   pin_wgt_mem   = '0;
  logic [7:0]   pin_wgt_addr  = '0;

  logic         pin_res_valid;
  logic         pin_res_ready = 1'b0;
  logic [255:0] pin_res_data;
  logic         pin_res_last;

  logic [11:0]  pin_apb_paddr   = '0;
  logic         pin_apb_psel    = 1'b0;
  logic         pin_apb_penable = 1'b0;
  logic         pin_apb_pwrite  = 1'b0;
  logic [31:0]  pin_apb_pwdata  = '0;
  logic [31:0]  pin_apb_prdata;
  logic         pin_apb_pready;
  logic         pin_apb_pslverr;

  // ===========================================================================
  // Drive and sample on the falling edges
  // ===========================================================================
  // The classes write through a virtual interface, which the simulator does
  // not follow into the design's continuous assignments. So every input is
  // driven here from static processes, half a cycle away from the active
  // edge, and every output is sampled here at the same point.
  always @(negedge clk) begin
    pin_rst_n     <= rst_n;
    pin_act_valid <= act_valid;
    pin_act_data  <= act_data;
    pin_wgt_valid <= wgt_valid;
    pin_wgt_data  <= wgt_data;
    pin_wgt_tile  <= wgt_tile;
    pin_wgt_mem   <= wgt_mem;
    pin_wgt_addr  <= wgt_addr;
    pin_res_ready <= res_ready;

    act_ready     <= pin_act_ready;
    wgt_ready     <= pin_wgt_ready;
    res_valid     <= pin_res_valid;
    res_data      <= pin_res_data;
    res_last      <= pin_res_last;
  end

  // Release times of the reset pins, for the rules that count from them
  realtime      rst_rise_time     = 0.0;
  realtime      apb_rst_rise_time = 0.0;

  always @(posedge pin_rst_n)
    rst_rise_time = $realtime;

  always @(posedge pin_apb_rst_n)
    apb_rst_rise_time = $realtime;

  always @(negedge apb_clk) begin
    pin_apb_rst_n   <= apb_rst_n;
    pin_apb_paddr   <= apb_paddr;
    pin_apb_psel    <= apb_psel;
    pin_apb_penable <= apb_penable;
    pin_apb_pwrite  <= apb_pwrite;
    pin_apb_pwdata  <= apb_pwdata;

    apb_prdata      <= pin_apb_prdata;
    apb_pready      <= pin_apb_pready;
    apb_pslverr     <= pin_apb_pslverr;
  end

endinterface
