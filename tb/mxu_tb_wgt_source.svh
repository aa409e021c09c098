// =============================================================================
// mxu_tb_wgt_source.svh  -  weight-load stream driver
// =============================================================================

class mxu_tb_wgt_source;

  typedef struct {
    bit [2:0]   tile;
    bit [1:0]   memory;
    bit [7:0]   address;
    bit [127:0] data;
  } beat_t;

  virtual mxu_tb_if bus;

  beat_t queue [$];

  // Chance of offering a beat in a cycle, in percent
  int valid_percent;

  function new(virtual mxu_tb_if bus);
    this.bus      = bus;
    valid_percent = 100;
    bus.wgt_valid = 1'b0;
    bus.wgt_data  = '0;
    bus.wgt_tile  = '0;
    bus.wgt_mem   = '0;
    bus.wgt_addr  = '0;
  endfunction

  task run();
    forever begin
      bit taken;
      @(posedge bus.clk);
      taken = bus.pin_wgt_valid && bus.wgt_ready === 1'b1;
      if (taken)
        void'(queue.pop_front());
      if (bus.pin_wgt_valid && !taken) begin
        bus.wgt_valid <= 1'b1;
      end else if (queue.size() > 0 && int'($urandom % 100) < valid_percent) begin
        bus.wgt_valid <= 1'b1;
        bus.wgt_tile  <= queue[0].tile;
        bus.wgt_mem   <= queue[0].memory;
        bus.wgt_addr  <= queue[0].address;
        bus.wgt_data  <= queue[0].data;
      end else begin
        bus.wgt_valid <= 1'b0;
      end
    end
  endtask

  function void push(bit [2:0] tile, bit [1:0] memory, bit [7:0] address, bit [127:0] data);
    beat_t beat;
    beat.tile    = tile;
    beat.memory  = memory;
    beat.address = address;
    beat.data    = data;
    queue.push_back(beat);
  endfunction

  function int waiting();
    return queue.size();
  endfunction

  function void flush();
    queue.delete();
    bus.wgt_valid <= 1'b0;
  endfunction

endclass
