// =============================================================================
// mxu_tb_act_source.svh  -  activation stream driver
// =============================================================================

class mxu_tb_act_source;

  virtual mxu_tb_if bus;

  bit [255:0] queue [$];

  // Chance of offering a vector in a cycle, in percent
  int valid_percent;

  // Offer the first vector only once act_ready has been seen high
  bit wait_for_ready;

  function new(virtual mxu_tb_if bus);
    this.bus       = bus;
    valid_percent  = 100;
    wait_for_ready = 1'b0;
    bus.act_valid  = 1'b0;
    bus.act_data   = '0;
  endfunction

  // Once offered, a vector stays on the port until it is taken
  task run();
    forever begin
      bit taken;
      @(posedge bus.clk);
      taken = bus.pin_act_valid && bus.act_ready === 1'b1;
      if (taken)
        void'(queue.pop_front());
      if (bus.pin_act_valid && !taken) begin
        bus.act_valid <= 1'b1;
      end else if (queue.size() > 0 && int'($urandom % 100) < valid_percent
                   && (!wait_for_ready || bus.act_ready === 1'b1)) begin
        bus.act_valid <= 1'b1;
        bus.act_data  <= queue[0];
      end else begin
        bus.act_valid <= 1'b0;
      end
    end
  endtask

  function void push(bit [255:0] vector);
    queue.push_back(vector);
  endfunction

  function int waiting();
    return queue.size();
  endfunction

  // Withdraw everything, as a source does when the cluster is reset
  function void flush();
    queue.delete();
    bus.act_valid <= 1'b0;
  endfunction

endclass
