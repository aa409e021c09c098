// =============================================================================
// mxu_tb_if.sv  -  ports of the cluster as the testbench sees them
// =============================================================================

interface mxu_tb_if (
  input logic clk,
  input logic apb_clk
);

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

endinterface
