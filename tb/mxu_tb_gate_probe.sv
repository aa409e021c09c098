// =============================================================================
// mxu_tb_gate_probe.sv  -  enable of one tile clock gate, by its name
// =============================================================================

module mxu_tb_gate_probe
  import mxu_tb_pkg::*;
(
  input logic ENA
);

  // The probe sits in the clock-gate cell, whose instance name keeps the
  // tile and the gate in the RTL and in a flattened netlist alike
  int tile;
  int gate;

  function automatic int number_after(string path, string key);
    for (int index = 0; index + key.len() < path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        return path.getc(index + key.len()) - "0";
    return -1;
  endfunction

  function automatic int gate_of(string path);
    for (int candidate = 0; candidate < TILE_GATES; candidate++) begin
      string key;
      key = {"u_cg_", GATE_NAMES[candidate], "."};
      for (int index = 0; index + key.len() <= path.len(); index++)
        if (path.substr(index, index + key.len() - 1) == key)
          return candidate;
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    tile = number_after(path, "u_tile");
    gate = gate_of(path);
    if (tile >= 0 && tile < TILES && gate >= 0) begin
      gates_found++;
      gate_enable[tile][gate] = ENA;
    end
  end

  always @(ENA)
    if (tile >= 0 && tile < TILES && gate >= 0)
      gate_enable[tile][gate] = ENA;

endmodule
