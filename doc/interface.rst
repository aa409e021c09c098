.. =============================================================================
.. interface.rst  -  Sadachbia-MXU ports, formats and registers
.. =============================================================================

=======================
Sadachbia-MXU Interface
=======================

1. Cluster ports
================

``mxu_cluster`` takes activation vectors and weight beats on two valid/ready
streams, returns INT32 results on a third, and is set up over APB. Its ports
are listed below. Lane, column and bit numbers count from 0, and values are
two's complement.

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 13 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously
   * - ``act_valid``
     - in
     - 1
     - ``clk``
     - Activation vector present
   * - ``act_ready``
     - out
     - 1
     - ``clk``
     - Cluster takes the vector
   * - ``act_data``
     - in
     - 256
     - ``clk``
     - Activation vector, lane ``l`` in bits ``8l+7:8l``
   * - ``wgt_valid``
     - in
     - 1
     - ``clk``
     - Weight beat present
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - Cluster takes the weight beat
   * - ``wgt_data``
     - in
     - 128
     - ``clk``
     - Word to write (the outlier list uses bits 31:0)
   * - ``wgt_tile``
     - in
     - 3
     - ``clk``
     - Tile 0 to 5
   * - ``wgt_mem``
     - in
     - 2
     - ``clk``
     - Memory select (section 4)
   * - ``wgt_addr``
     - in
     - 8
     - ``clk``
     - Word address in the memory
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Result beat present
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - Receiver takes the result beat
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - Result beat, column ``c`` in bits ``32c+31:32c``, unknown until the
       first result beat after power-up
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - Last result beat of a job, valid with ``res_valid``, 0 after reset
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address of a 32-bit register
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - Slave selected
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - Write when high
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid with ``apb_pready`` on a read. It holds the answer
       of the last access (0 after a write or an error) and is unknown until
       the first access ends.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Access ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Access failed, high only with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable and clock-gate test enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``apb_clk``
     - Scan chain inputs, chain 8 on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``apb_clk``
     - Scan chain outputs, chain 8 on ``apb_clk``

2. Transfers
============

2.1 Streams
-----------

A transfer takes place at a rising edge of ``clk`` at which valid and ready are
both high. ``act_ready`` and ``wgt_ready`` come from flip-flops and do not
depend on valid in the same cycle. The cluster places no rule on an input
stream between transfers, so the source may change or withdraw a beat that has
not been taken. Once ``res_valid`` is high, ``res_valid``, ``res_data`` and
``res_last`` hold until the transfer, and ``res_ready`` may stay low for any
number of cycles.

``act_ready`` is high only in a job's vector phase, which begins after the
job's first block load and ends with the transfer of its last vector. A job
takes exactly ``N * P`` vectors, and further vectors wait for the next job.
Within the vector phase ``act_ready`` is low in two cases:

- Each extra beat of a vector with more than two outliers costs one cycle with
  ``act_ready`` low. The ingress holds up to two vectors ahead of the
  compactor, so that cycle can come up to two transfers after the vector that
  needs it.
- The first vector of each pass is taken no sooner than ``N_MIN`` cycles
  (Sadachbia-MXU Specification, section 4.2) after the first vector of the
  previous pass. With one-beat vectors and ``act_valid`` held high, a pass of
  ``N < N_MIN`` rows therefore costs ``N_MIN - N`` cycles at its end, unless
  it is the last pass.

2.2 APB
-------

The APB port follows the APB protocol with wait states and error response, and
has no byte strobes, so each write writes a whole register. The slave takes an
access at the ``apb_clk`` edge that ends its setup phase, or later while the
acknowledge of the previous access is still returning, and ends it with
``apb_pready`` high after the wait states of ``T_APB`` (section 10). The master
holds ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` until
then. An address whose bits 1:0 are not zero is unmapped. The core performs
an access in the cycle that ends at the fourth rising ``clk`` edge after the
``apb_clk`` edge at which the slave takes it, and section 7 gives when each
write then takes effect.

3. Beat and word formats
========================

The three beats carry the fields below. Each multi-bit field is two's
complement except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Beat
     - Bits
     - Field
   * - Activation
     - ``8l+7:8l``, ``l`` 0 to 31
     - Lane ``l``, INT8 ``x``
   * - Weight, buffers
     - 63:0
     - Row ``16b+2k`` of buffer ``b`` at word ``k`` of the slot
   * - Weight, buffers
     - 127:64
     - Row ``16b+2k+1``
   * - Weight, buffers
     - ``8c+7:8c`` within a row
     - Column ``c``, INT8 ``w``. The layout is the same for every ``COLS``,
       and the bytes of columns ``COLS`` and above are ignored.
   * - Weight, outlier list
     - 31
     - Entry valid
   * - Weight, outlier list
     - 12:8
     - Row (lane) of the entry, unsigned
   * - Weight, outlier list
     - 2:0
     - Column of the entry, unsigned
   * - Weight, outlier list
     - 127:32, 30:13, 7:3
     - Ignored
   * - Result
     - ``32c+31:32c``, ``c`` 0 to 7
     - Column ``c``, INT32 accumulator, zero for a masked column and for
       columns of ``COLS`` and above

A result beat of a job with ``N`` rows has index ``t * N + i`` for row ``i`` of
tile ``t``, so tile 0 comes first and each tile's rows are in ascending order.
``res_last`` is high on beat ``6N - 1`` only.

4. Weight memories
==================

Each tile holds two weight buffers of 256 words of 128 bits and an outlier list
of 256 words of 32 bits. A weight beat writes one word of one tile's memory,
selected as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - ``wgt_mem``
     - Memory
     - Slot ``s``, word ``k``
   * - 0
     - Buffer 0 (rows 0 to 15)
     - Address ``8s + k``, ``k`` 0 to 7, rows ``2k`` and ``2k+1``
   * - 1
     - Buffer 1 (rows 16 to 31)
     - Address ``8s + k``, ``k`` 0 to 7, rows ``16+2k`` and ``16+2k+1``
   * - 2
     - Outlier list
     - Address ``8s + k``, entry ``k`` 0 to 3. Addresses ``8s+4`` to
       ``8s+7`` are written if asked but never read.
   * - 3
     - None
     - Beat taken and dropped

A block in slot ``s`` of a tile is therefore the 8 words at ``8s`` to ``8s+7``
of each buffer and the 4 entries at ``8s`` to ``8s+3`` of the list, and the
32 slots fill both buffers. A beat with ``wgt_tile`` 6 or 7 is taken and
dropped. Beats to one tile are written in the order of their transfers. The
memories keep their contents between jobs and across a core reset, except for
words whose beats were still on their way at the reset. Such a word holds its
old value or that of one of those beats.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses, and are listed
below. Reserved bits read 0 and ignore writes. An access to any other address
in the 4 KB space ends with ``apb_pslverr`` high, reads 0 and has no effect. A
write to a read-only register is ignored and ends with ``apb_pslverr`` low.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D58_5501
     - Constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0100
     - Start, counter clear, gate enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - Busy, pending, drain
   * - 0x00C
     - ``JOB``
     - RW
     - 0x0000_0000
     - Rows, passes, first slot
   * - 0x010, 0x014, 0x018, 0x01C
     - ``THRESH0`` to ``THRESH3``
     - RW
     - 0x7777_7777
     - Lane thresholds
   * - 0x020
     - ``COLMASK0``
     - RW
     - 0x0000_0000
     - Column masks of tiles 0 to 3
   * - 0x024
     - ``COLMASK1``
     - RW
     - 0x0000_0000
     - Column masks of tiles 4 and 5
   * - 0x040
     - ``CNT_VECTORS``
     - RO
     - 0x0000_0000
     - Counter (section 6)
   * - 0x044
     - ``CNT_BEATS``
     - RO
     - 0x0000_0000
     - Counter
   * - 0x048
     - ``CNT_OUTLIERS``
     - RO
     - 0x0000_0000
     - Counter
   * - 0x04C
     - ``CNT_STALLS``
     - RO
     - 0x0000_0000
     - Counter
   * - 0x050
     - ``CNT_RESULTS``
     - RO
     - 0x0000_0000
     - Counter

5.2 CTRL
--------

``CTRL`` holds the fields below. A write of ``CTRL`` also writes
``GATE_EN``, so a job is started with 0x0000_0101 to keep clock gating on.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``START``
     - 0
     - Write 1 to start a job, or to hold one start while a job runs. Reads 0.
   * - 1
     - ``CLEAR``
     - 0
     - Write 1 to clear all counters. Reads 0.
   * - 8
     - ``GATE_EN``
     - 1
     - 1 lets the clock gates follow activity, 0 opens all root and unit
       gates. Results do not depend on it.
   * - 31:9, 7:2
     - reserved
     - 0
     -

5.3 STATUS
----------

``STATUS`` holds the fields below.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``BUSY``
     - A job is loading, in its vector phase or draining. High from the
       cycle after the job begins (section 7) to the cycle after the transfer
       of its last result beat. Between a job and the pending start that
       follows it, ``BUSY`` is low for one cycle, in which ``PENDING`` is
       still high.
   * - 1
     - ``PENDING``
     - A start is held. High from the second cycle after the core performs a
       START write that is held (section 8) to the cycle in which that start
       begins.
   * - 2
     - ``DRAIN``
     - The job is draining, from the cycle in which its first drain request
       is issued to the last cycle in which ``BUSY`` is high.
   * - 31:3
     - reserved
     -

Because an access completes only after the core has performed it, a read of
``STATUS`` that follows the START write shows ``BUSY`` high until the job ends.

5.4 JOB
-------

``JOB`` holds the fields below. A job has ``N = ROWS_M1 + 1`` rows and
``P = PASSES_M1 + 1`` passes, and pass ``p`` uses slot
``(FIRST_SLOT + p) mod 32`` in every tile.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``ROWS_M1``
     - Rows a pass minus 1, ``N`` from 1 to 128
   * - 12:8
     - ``PASSES_M1``
     - Passes minus 1, ``P`` from 1 to 32
   * - 20:16
     - ``FIRST_SLOT``
     - Slot of pass 0
   * - 31:21, 15:13, 7
     - reserved
     -

5.5 THRESH0 to THRESH3
----------------------

``THRESHn`` holds the thresholds of lanes ``8n`` to ``8n+7``. The threshold
``t`` of lane ``8n+j`` is in bits ``4j+2:4j`` and runs from 0 to 7, and bit
``4j+3`` is reserved. The reset value gives ``t = 7`` on all lanes. A lane
splits ``x`` into ``d = clamp(x, -t-1, t)`` and ``r = x - d``, and is an
outlier when ``r`` is not zero.

5.6 COLMASK0 and COLMASK1
-------------------------

Bit ``8t+c`` of ``COLMASK0`` masks column ``c`` of tile ``t`` for tiles 0 to
3. Bit ``8(t-4)+c`` of ``COLMASK1`` masks column ``c`` of tile ``t`` for tiles
4 and 5, and bits 31:16 of ``COLMASK1`` are reserved. A masked column is never
written in the accumulators, and its result words are zero. A tile with all
eight bits set is fully masked, and the cluster makes its ``N`` zero result
beats in their place and order.

6. Counters
===========

The counters are 32 bits wide and wrap. They clear on a write of
``CTRL.CLEAR`` and on the core reset, and count the events below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counter
     - Event
   * - ``CNT_VECTORS``
     - A cycle with ``act_valid`` and ``act_ready`` high
   * - ``CNT_BEATS``
     - A broadcast beat that carries a vector, ``max(1, ceil(k/2))`` for a
       vector of ``k`` outliers (the empty beat of a job's first block load is
       not counted)
   * - ``CNT_OUTLIERS``
     - The valid outlier pairs of each counted beat, ``k`` for a vector of
       ``k`` outliers
   * - ``CNT_STALLS``
     - A cycle with ``act_valid`` high and ``act_ready`` low during a job's
       vector phase, from the first cycle in which ``act_ready`` is high to the
       transfer of its last vector
   * - ``CNT_RESULTS``
     - A cycle with ``res_valid`` and ``res_ready`` high

Each event passes two registers before its counter. A transfer or stall cycle
at the ports in cycle ``e`` is added at the end of cycle ``e+2``. A broadcast
beat and its outlier pairs are added at the end of the cycle after the beat
stands in the compactor's beat register, which for a one-beat vector is the
end of c4 (Sadachbia-MXU Specification, section 5.1). A read returns the counts
as they stand in the cycle in which the core performs it (section 2.2).

A CLEAR that the core performs in cycle ``b`` zeroes every counter at the end
of cycle ``b+1``. The events that would have been added at that edge are lost,
which are the transfers and stall cycles at the ports in cycle ``b-1`` and the
beat in the beat register in cycle ``b``. Later events are counted after the
clear, and earlier ones are cleared. Exact counts therefore need a clear while
the streams are idle.

7. When settings take effect
============================

Settings take effect as listed below. A job begins in the cycle after the core
performs a START write with no job busy and no start held (section 2.2), or
two cycles after the transfer of the previous job's last result beat when a
start is held.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Takes effect
   * - ``JOB``, ``THRESH0`` to ``THRESH3``, ``COLMASK0``, ``COLMASK1``
     - Sampled as they stand in the cycle in which a job begins. A write that
       the core performs in that cycle or later applies to the next job.
   * - ``CTRL.START``
     - The job begins in the next cycle, or the start is held (section 8).
   * - ``CTRL.CLEAR``
     - The counters are zeroed at the end of the next cycle (section 6).
   * - ``CTRL.GATE_EN``
     - Copied to the gates in each cycle in which no job is busy, so it acts
       from the second cycle after the core performs the write. A write during
       a job acts when the job ends.
   * - Weight words
     - Written into the memory at the end of the fourth cycle after the
       transfer when the beat moves on at once, and one cycle later when its
       tile was asleep. A beat that waits for a credit of its tile, behind a
       beat that does, or for a shadow read of its memory (section 8) is
       written later.
   * - Weights of a job
     - A job that begins from a START write with no job busy and no start
       held uses every weight beat transferred before the setup phase of that
       write begins. A job that begins from a held start uses every beat
       transferred before the previous job's last vector. In either case a
       beat transferred later, before the job begins, gives the job either
       the old or the new value of its word.

8. Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is as listed
below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Weight write and shadow read of the same memory in one tile
     - The shadow read goes first, and the write waits in the tile's queue.
       ``wgt_ready`` falls while a beat at the head of the router has no credit
       for its tile, which holds beats to all tiles.
   * - Weight write to a slot of the running job (in use, about to be used or
       already used)
     - The pass that uses the slot takes, word by word and entry by entry,
       either the old or the new value, and its results are those of the block
       so formed. A slot that the job does not use may be written freely. A
       slot whose block is already in the stationary or shadow registers does
       not change them.
   * - Two weight writes to one word
     - The later transfer is kept.
   * - Weight beats to different tiles
     - The order of their writes is free.
   * - Beats to one accumulator row in consecutive cycles (the beats of one
       vector, or one-row passes)
     - Each beat's sum is added once, in order, without a stall.
   * - START written while a job is busy or a start is held
     - Held as one pending start, which begins when the job ends.
       ``STATUS.PENDING`` shows it (section 5.3). A further START that the core
       performs before the held start begins is ignored. A START that the
       core performs in the cycle in which a held start begins is held for
       the next job.
   * - ``JOB``, ``THRESH`` or ``COLMASK`` written while a job is busy
     - The running job is unchanged, and the next job uses the new value.
   * - ``START`` and ``CLEAR`` in one write
     - The counters are zeroed at the end of the cycle after the write is
       performed, and the job begins in that cycle or is held.
   * - ``CLEAR`` and counter events
     - The events that reach the counters at the edge of the clear are lost,
       as section 6 lists.
   * - Counter read and counter events
     - The read returns the counts of the cycle in which the core performs
       it, without the events still in the two registers before the counters
       (section 6).
   * - APB access while the core is in reset
     - Ends with ``apb_pslverr`` high, reads 0 and has no effect. An access in
       flight when ``rst_n`` falls ends the same way, or ends normally if the
       core performed it before its own reset, whose effect the reset then
       removes. Section 9 gives when accesses complete again.
   * - APB access while the APB side is in reset
     - ``apb_pready`` stays low. An access still presented at the third
       ``apb_clk`` edge after ``apb_rst_n`` rises is taken there and performed
       once. An
       access that the slave had taken before ``apb_rst_n`` fell is performed
       once by the core, and its answer is lost. If the master still presents
       it after the reset, the slave takes it again as a new access.
   * - Weight loads to a masked tile
     - Written as to any other tile.
   * - Drain while ``res_ready`` is low
     - The beat holds, no beat is lost or repeated, and the drain resumes in
       order. The job ends, and a pending start begins, only after its last
       beat is transferred.
   * - Vectors offered outside a job's vector phase
     - Held with ``act_ready`` low.

9. Resets
=========

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through
a synchronizer in their own domain. Both clocks must run during either reset,
and ``apb_clk`` must run until the core has left its reset. It may stop after
that, and an access in flight then waits for it. Both resets must be asserted
at power-up, in either order. The minimum low times ``R_CORE`` and
``R_APB`` are given in the Sadachbia-MXU Specification, section 8.2.

From the first ``clk`` edge after ``rst_n`` falls, ``act_ready``,
``wgt_ready`` and ``res_valid`` are low, so no stream transfer takes place. A
core reset drops a running job, a pending start and all beats on their way,
and returns all registers and counters to their reset values. The core leaves
reset at the release given in the Sadachbia-MXU Specification, section 8.2,
which waits for the APB side. ``wgt_ready`` rises one cycle after the release
without any register write, and ``act_ready`` stays low until a job starts.
The release comes exactly 20 cycles after ``rst_n`` rises when ``rst_n`` was
low for 32 or more cycles, and 36 to 51 cycles after ``rst_n`` falls after a
one-cycle pulse, however soon after the previous release. A pulse whose first
edge is the release edge itself continues the previous reset. A reset that
begins at power-up, or before two ``apb_clk`` edges and then two ``clk``
edges have passed with both clocks running, may be released as early as 20
cycles after ``rst_n`` rises, because the reset handshake's synchronizers
start at random. A
transfer offered in the first cycle after the reset ends waits for ready.

While the core is in reset the APB side keeps running. It acts on each change
of ``core_ready`` at the third ``apb_clk`` edge after it, 2 to 3 cycles later,
and ``core_ready`` rises together with ``wgt_ready``. Until it sees ``core_ready`` high again it
answers each access at once with ``apb_pslverr`` high, as section 8 lists.
Every access whose setup phase begins 6 or more ``apb_clk`` cycles after
``rst_n`` rises completes normally.

An APB reset alone changes nothing in the core, and a running job continues.
The APB state machine returns to idle, with ``apb_pready`` low, and takes no
access before the third ``apb_clk`` edge after ``apb_rst_n`` rises. Neither
reset, alone or with the other, makes the core perform an access twice or
perform one that the slave has not taken.

10. Timing at the ports
=======================

The figures that a testbench needs are listed below. Figures that cross
between the clocks hold in simulation at the periods of the Sadachbia-MXU
Specification, section 6. In silicon each two-flop synchronizer can take one
more cycle of its clock.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Name
     - Figure
     - Value
   * - Vector rate
     - Vectors a cycle over a job's vector phase, with at most two outliers a
       vector and passes of at least ``N_MIN`` rows. Each further two outliers
       cost one cycle.
     - 1
   * - Drain
     - Result beats on consecutive cycles with ``res_ready`` held high.
       ``res_valid`` stays high from a job's first result beat to its last.
     - ``6N``
   * - ``T_START``
     - ``clk`` cycles from the cycle in which the core performs a START write
       with no job busy and no start held (section 2.2) to the first cycle
       with ``act_ready`` high. ``apb_pready`` follows about three
       ``apb_clk`` cycles after the core performs the write, so
       ``act_ready`` is high before the write ends, and there is no fixed
       count from ``apb_pready``. After a held start ``act_ready`` rises
       ``T_START + 1`` cycles after the transfer of the previous job's last
       result beat.
     - 12
   * - ``T_DRAIN``
     - ``clk`` cycles from the transfer of a job's last vector to the first
       cycle with ``res_valid`` high, when that vector has at most two
       outliers and the compactor has formed every beat of the earlier
       vectors within two cycles of that transfer, which holds when every
       vector has at most two outliers. Each extra beat of the last vector
       adds one cycle. Otherwise
       ``res_valid`` rises 19 cycles after the compactor forms the job's last
       beat, as the Sadachbia-MXU Specification, section 5.1, derives.
     - 21
   * - ``T_APB``
     - Wait states of an access (``apb_clk`` cycles of the access phase with
       ``apb_pready`` low), with the core running and ``apb_psel`` low for at
       least one cycle before the setup phase
     - 3
   * - ``T_APB`` back to back
     - Wait states of an access whose setup phase follows the last cycle of
       the previous access at once
     - 4
   * - Refused access
     - Wait states of an access that the slave answers with ``apb_pslverr``
       while it sees the core in reset
     - 0
   * - APB after a core reset
     - ``apb_clk`` cycles after ``rst_n`` rises from which each access
       completes normally
     - 6

11. Tile ports
==============

11.1 Port list
--------------

``mxu_tile`` is driven by the cluster's branch registers and read by its result
stages. Its inputs are registered in the tile's edge registers before use, and
its outputs come from flip-flops. Its ports are listed below, and all of
them are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 67

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, ungated, from the cluster's tree
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous, already synchronized and staged
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, stitched in layout
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, 0 in the RTL and stitched in layout
   * - ``cfg_wake``
     - in
     - 1
     - Opens the root gate from the next cycle
   * - ``cfg_gate_en``
     - in
     - 1
     - ``CTRL.GATE_EN``, static during a job. 0 opens all unit gates.
   * - ``cfg_col_mask``
     - in
     - 8
     - The tile's column masks of the running job, static during a job
   * - ``bc_valid``
     - in
     - 1
     - Broadcast beat present. ``bc_first``, ``bc_overwrite``, ``bc_row``,
       ``bc_dense`` and the ``bc_out_`` pair fields are ignored while it is 0.
   * - ``bc_first``
     - in
     - 1
     - First beat of a vector, which adds the dense and weight-outlier sets
   * - ``bc_overwrite``
     - in
     - 1
     - First beat of a pass-0 vector, which overwrites its row
   * - ``bc_row``
     - in
     - 7
     - Accumulator row
   * - ``bc_dense``
     - in
     - 128
     - Lane ``l`` dense value (INT4) in bits ``4l+3:4l``, used on a first beat
   * - ``bc_out_valid``
     - in
     - 2
     - Outlier pair ``k`` present
   * - ``bc_out_lane``
     - in
     - 10
     - Lane of pair ``k`` in bits ``5k+4:5k``
   * - ``bc_out_value``
     - in
     - 16
     - Residual (INT8) of pair ``k`` in bits ``8k+7:8k``
   * - ``bc_swap``
     - in
     - 1
     - Swap the shadow block into the stationary block before this beat uses
       it, also when ``bc_valid`` is 0
   * - ``bc_load``
     - in
     - 1
     - Start a shadow load of slot ``bc_slot``
   * - ``bc_slot``
     - in
     - 5
     - Slot for ``bc_load``
   * - ``wl_valid``
     - in
     - 1
     - Weight beat present
   * - ``wl_mem``
     - in
     - 2
     - Memory select as ``wgt_mem``
   * - ``wl_addr``
     - in
     - 8
     - Word address
   * - ``wl_data``
     - in
     - 128
     - Word (the outlier list uses bits 31:0)
   * - ``wl_credit``
     - out
     - 1
     - One-cycle pulse for each weight beat taken out of the tile's queue
   * - ``rs_req``
     - in
     - 1
     - Drain request
   * - ``rs_row``
     - in
     - 7
     - Row to read
   * - ``rs_valid``
     - out
     - 1
     - Drain data present, ``RS_LAT`` cycles after ``rs_req``
   * - ``rs_data``
     - out
     - 256
     - Column ``c`` INT32 in bits ``32c+31:32c``, zero for columns of
       ``COLS`` and above

11.2 Tile rules
---------------

The cluster keeps to the rules below when it drives a tile, and the tile
relies on them.

- ``cfg_wake`` is high in each cycle in which ``bc_valid``, ``bc_load``,
  ``bc_swap``, ``wl_valid`` or ``rs_req`` is high, in the cycle before it and
  in the ``WAKE_HOLD`` cycles (Sadachbia-MXU Specification, section 7) after
  it. It is also high while ``cfg_gate_en`` is 0 and while ``rst_n`` is
  low. The tile finishes its internal work, credit returns and drain data
  within 16 cycles of its last input.
- A ``bc_swap`` takes a complete block when it reaches the ports ``L_LOAD`` or
  more cycles (Sadachbia-MXU Specification, section 4.2) after the ``bc_load``
  of that block. The cluster sends the load of pass ``p+1`` on the beat that
  swaps in pass ``p``, and the load of pass 0 on an empty beat. A ``bc_load``
  while a load runs restarts the load, which the cluster never does and the
  tile checks with an assertion.
- The tile's weight queue holds ``WL_DEPTH = 4`` beats. The cluster starts with
  ``WL_DEPTH`` credits for each tile after reset, sends a beat only against a
  credit, and regains one for each ``wl_credit`` pulse. The pulse comes 3
  cycles after the beat is at the ports when the beat's memory is free. A beat
  with ``wl_mem`` 3 is taken out of the queue and dropped and returns its
  credit, although the cluster drops such beats itself and never sends one.
  At the head of the queue such a beat never waits for a shadow read.
- A shadow read goes ahead of a queued write to the same memory. After a
  ``bc_load`` at the ports in cycle ``t``, a write to the outlier list waits
  in cycles ``t+1`` to ``t+4`` and a write to either buffer in cycles ``t+4``
  to ``t+11``, and the writes behind it in the queue wait with it. A write
  still queued when its word is read is not part of that load.
- ``rs_valid`` and ``rs_data`` appear exactly ``RS_LAT = 3`` cycles after
  ``rs_req`` is at the ports. A drain request must reach the ports at least 6
  cycles after the last ``bc_valid``, so that the read follows the last
  accumulator write. The tile does not zero the words of masked columns in
  ``rs_data``, which hold whatever the bank holds, and the cluster zeroes
  them.
- The tile needs ``rst_n`` low for at least one cycle. The edge that samples
  it low sets the tile's own reset flip-flop and root enable flip-flop, so at
  the next edge the root and unit gates are open and every register with a
  reset takes its reset value. Inputs in the first cycle after ``rst_n`` rises
  are therefore ignored, and ``wl_credit`` and ``rs_valid`` that are due in
  the first two cycles after ``rst_n`` falls may still appear. A reset drops
  the beats in the weight queue. The stationary and shadow blocks and the
  accumulators have no reset.
- A fully masked tile receives no beats, loads or drain requests.
  ``cfg_col_mask`` and ``cfg_gate_en`` change only while no job is busy.
