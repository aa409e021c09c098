// =============================================================================
// mxu_tb_apb_master.svh  -  APB requester with reset abort
// =============================================================================

class mxu_tb_apb_master;

  localparam int TIMEOUT_CYCLES = 100;

  virtual mxu_tb_if bus;

  // Set while a transfer is on the bus
  bit busy;

  // Clear to keep a transfer on the bus through an APB reset
  bit abort_on_reset;

  // clk cycle count at the edge that ends the setup phase of the last
  // transfer, and of the last START write (-1 until that edge)
  longint take_cycle;
  longint start_take_cycle;

  // clk cycle count at the apb_clk edge at which the slave raised apb_pready
  // for the last transfer
  longint answer_cycle;

  function new(virtual mxu_tb_if bus);
    this.bus        = bus;
    busy            = 1'b0;
    abort_on_reset  = 1'b1;
    take_cycle       = -1;
    start_take_cycle = -1;
    answer_cycle     = -1;
    bus.apb_paddr   = '0;
    bus.apb_psel    = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite  = 1'b0;
    bus.apb_pwdata  = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // One transfer. With now set the caller stands at an apb_clk edge and the
  // setup phase starts there, otherwise at the next edge. An APB reset seen at
  // an edge ends the transfer, as it would reset a requester in that domain,
  // unless abort_on_reset is clear.
  // ---------------------------------------------------------------------------
  task transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                output bit [31:0] read_data, output apb_outcome_t outcome, output int cycles);
    longint edge_cycle;
    read_data    = '0;
    cycles       = 0;
    answer_cycle = -1;
    if (write && address == ADDR_CTRL && data[0])
      start_take_cycle = -1;
    while (busy)
      @(posedge bus.apb_clk);
    if (!now)
      @(posedge bus.apb_clk);
    busy = 1'b1;
    bus.apb_psel    <= 1'b1;
    bus.apb_penable <= 1'b0;
    bus.apb_paddr   <= address;
    bus.apb_pwrite  <= write;
    bus.apb_pwdata  <= data;
    @(posedge bus.apb_clk);
    cycles     = 1;
    take_cycle = cycle;
    if (write && address == ADDR_CTRL && data[0])
      start_take_cycle = cycle;
    if (!bus.pin_apb_rst_n && abort_on_reset) begin
      outcome = APB_ABORTED;
    end else begin
      bus.apb_penable <= 1'b1;
      outcome = APB_TIMEOUT;
      while (cycles <= TIMEOUT_CYCLES) begin
        edge_cycle = cycle;
        @(posedge bus.apb_clk);
        cycles++;
        if (!bus.pin_apb_rst_n && abort_on_reset) begin
          outcome = APB_ABORTED;
          break;
        end
        // pready is sampled between edges, so the slave raised it at the last one
        if (bus.apb_pready) begin
          answer_cycle = edge_cycle;
          read_data    = bus.apb_prdata;
          outcome      = bus.apb_pslverr ? APB_ERROR : APB_OKAY;
          break;
        end
      end
    end
    bus.apb_psel    <= 1'b0;
    bus.apb_penable <= 1'b0;
    busy = 1'b0;
    if (outcome == APB_TIMEOUT)
      fail($sformatf("APB %s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address, TIMEOUT_CYCLES));
  endtask

endclass
