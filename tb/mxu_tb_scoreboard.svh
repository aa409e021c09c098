// =============================================================================
// mxu_tb_scoreboard.svh  -  expected result beats and their check
// =============================================================================

class mxu_tb_scoreboard;

  typedef struct {
    bit [255:0] data;
    bit         last;
    int         job;
    int         tile;
    int         row;
    bit [255:0] other;
    bit         has_other;
  } beat_t;

  beat_t  expected [$];
  longint checked;
  longint wrong;

  // Which version a tile with two allowed results gave: 0 first, 1 other
  int     choice_job;
  int     choice;

  function new();
    checked    = 0;
    wrong      = 0;
    choice_job = -1;
    choice     = -1;
  endfunction

  function void push(bit [255:0] data, bit last, int job, int tile, int row, bit [255:0] other, bit has_other);
    beat_t beat;
    beat.data      = data;
    beat.last      = last;
    beat.job       = job;
    beat.tile      = tile;
    beat.row       = row;
    beat.other     = other;
    beat.has_other = has_other;
    expected.push_back(beat);
  endfunction

  function int outstanding();
    return expected.size();
  endfunction

  function void flush();
    expected.delete();
  endfunction

  // One delivered beat against the oldest expected one
  function void check(bit [255:0] data, bit last);
    beat_t beat;
    if (expected.size() == 0) begin
      fail($sformatf("result beat 0x%0h (last %0d) delivered with none expected", data, last));
      return;
    end
    beat = expected.pop_front();
    checked++;
    if (last !== beat.last)
      fail($sformatf("job %0d tile %0d row %0d: res_last %0d, expected %0d",
                     beat.job, beat.tile, beat.row, last, beat.last));
    // A row that both versions give alike says nothing of the choice
    if (beat.has_other && beat.data !== beat.other) begin
      int taken;
      taken = (data === beat.data) ? 0 : (data === beat.other) ? 1 : -1;
      if (taken >= 0) begin
        if (choice_job == beat.job && choice != taken)
          fail($sformatf("job %0d tile %0d row %0d: rows of one pass took different blocks",
                         beat.job, beat.tile, beat.row));
        choice_job = beat.job;
        choice     = taken;
        return;
      end
    end
    if (data !== beat.data) begin
      wrong++;
      for (int col = 0; col < 8; col++)
        if (data[32*col +: 32] !== beat.data[32*col +: 32])
          fail_result($sformatf("job %0d tile %0d row %0d column %0d: result %0d, expected %0d",
                         beat.job, beat.tile, beat.row, col,
                         $signed(data[32*col +: 32]), $signed(beat.data[32*col +: 32])));
    end
  endfunction

endclass

