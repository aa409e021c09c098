.. =============================================================================
.. specification.rst  -  Sadachbia-MXU matrix cluster specification
.. =============================================================================

===========================
Sadachbia-MXU Specification
===========================

1. Design
=========

Sadachbia-MXU is the matrix cluster of a data-center inference accelerator,
which carries 64 of them. It multiplies a stream of 32-element INT8 activation
vectors by stationary INT8 weight blocks and returns exact INT32 sums. Each
activation is split into a clamped INT4 dense value and a sparse INT8 residual,
so nearly all products are 4 bits by 4 bits.

The cluster is built on ASAP7 in two levels. The tile ``mxu_tile`` is hardened
once and placed six times (``u_tile0`` to ``u_tile5``). The top ``mxu_cluster``
holds the splitter and compactor, the broadcast, the weight-load router, the
result gather and the APB register file. The cluster contains 42 SRAM macros,
seven in each tile and none at the top, and about 300,000 cells.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.5 GHz (666.67 ps)
   * - APB clock ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Activation vector
     - 32 lanes of INT8, one 256-bit beat a cycle (48 GB/s)
   * - Tiles
     - 6
   * - Columns a tile (``COLS``)
     - 8 (the sizing parameter, 4 to 8 allowed)
   * - Accumulator rows (``ROWS``)
     - 128 a tile, INT32 a column
   * - Weight block slots (``SLOTS``)
     - 32 a tile
   * - Multiply-accumulates
     - 32 a column a cycle, 1,536 a cycle for the cluster
   * - Vector rate
     - one a cycle while every vector has at most two outliers
   * - Corner of the targets
     - SS 0.63 V 100 C, hold also at FF

1.1 Top units
-------------

The top units are listed in the order of the data, from the activation pins to
the result pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Activation ingress
     - Two-entry skid buffer on the 256-bit stream.
   * - Splitter
     - Clamp, residual and outlier flag for 32 lanes.
   * - Compactor
     - Picks the two lowest outlier lanes a beat, forms beats and holds the
       input while outliers remain.
   * - Job control
     - Row and pass counters, slot sequence, shadow loads and swaps, drain
       sequence, tile wake and clock enables.
   * - Broadcast
     - Hub register, then one branch register beside each tile, each branch
       with a clock gate of its own.
   * - Weight-load router
     - Skid buffer and main register with a credit counter for each tile at
       the hub, and a branch register beside each tile, so ``wgt_ready``
       never waits on a long path (section 5.3).
   * - Result gather
     - Result stage beside each tile, masked by the selects of its tiles, and a
       registered OR chain along the spine (tiles 0 and 2, then 1 and 3, up
       from the south, tiles 5 then 4 down from the north) that meets at the
       notch's inner corner. Zero beats are made in place of a fully masked
       tile, and the beats enter an output FIFO of ``RES_DEPTH`` entries under
       credits. Tiles 0 and 2, and tiles 1 and 3, face each other across the
       spine and share one stage, since both tiles of a pair are requested
       the same way and never return a beat in the same cycle.
   * - APB and registers
     - APB slave on ``apb_clk``, four-phase request and acknowledge handshake
       into ``clk``, register file and counters on ``clk``.
   * - Common
     - Reset synchronizers, two-flop synchronizers and the clock-gate wrapper.

1.2 Tile units
--------------

The tile units are listed in pipeline order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Edge registers
     - Register the inputs from the top before use.
   * - Weight memories
     - Two 256x128 weight buffers and a 256x32 outlier list. A block slot is 8
       words in each buffer (two rows a word), so the 32 slots fill both.
   * - Weight registers
     - Stationary block and shadow block. The shadow block is loaded from the
       next pass's slot during the current pass and swapped in at the pass
       boundary in one cycle.
   * - Dense array
     - 256 INT4 products and one 32-input reduction a column, in two cycles.
   * - Outlier multipliers
     - Two 32:1 row selects of the full weights with 16 INT8 products, and four
       weight-outlier products.
   * - Merge
     - Sums the three product sets for each column.
   * - Accumulator
     - Four 128x64 banks with one read and one write port, two columns a bank.
       The read is issued early so the add with its same-address forwarding
       mux fits one cycle.
   * - Drain
     - Reads the four banks at one row as a 256-bit beat on request.
   * - Clock control
     - Root gate at the tile's clock entry, then the unit gates.

1.3 Memories
------------

Each memory is reached through a wrapper and modelled by the project for
simulation. The kit ships typical timing views only, so sign-off derates the
macros by 10%, and their read data (about 240 ps after the clock edge with that
derate, an estimate) passes through little logic before a register. The macros
of one tile are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 22 10 43

   * - Use
     - Macro
     - Count
     - Ports
   * - Weight buffer
     - ``fakeram_256x128``
     - 2
     - One read or write port, read data one cycle after the address.
   * - Outlier list
     - ``fakeram7_256x32``
     - 1
     - One read or write port, read data one cycle after the address.
   * - Accumulator bank
     - ``fakeregfile_128x64``
     - 4
     - Separate read and write ports with a write mask for each bit. A read
       and a write of one address at the same edge return the old word, which
       the design never uses.

The macro enables are asserted only on an access.

2. Function
===========

2.1 Split and compaction
------------------------

Lane ``l`` of a vector holds an INT8 value ``x``, and the register file holds a
threshold ``t[l]`` from 0 to 7 for it. The splitter forms the dense value
``d = clamp(x, -t-1, t)``, which fits INT4, and the residual ``r = x - d``,
which fits INT8. A lane is an outlier when ``r`` is not zero.

The compactor emits the outliers of a vector as (lane, residual) pairs in
ascending lane order, two a beat. A vector with ``k`` outliers takes
``max(1, ceil(k/2))`` beats. The first beat carries the 32 dense values, and
``act_ready`` is low during the extra beats.

2.2 Weight blocks
-----------------

A weight block is 32 rows (one a lane) by ``COLS`` columns of INT8 weights
``w``. The dense weight is ``wd = clamp(w, -8, 7)`` and the weight residual is
``wr = w - wd``. Each block has an outlier list of four entries, and a valid
entry names one (row, column) whose ``wr`` is added back. Entries that name a
column of ``COLS`` or above are ignored, and duplicate entries each count.

2.3 Products and exactness
--------------------------

For column ``c``, a vector adds three sets of products to the accumulator of
its row, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Set
     - Products
     - Beats
   * - Dense
     - ``d[l] * wd[l][c]`` for the 32 lanes
     - first beat
   * - Outlier activations
     - ``r * w[lane][c]`` with the full weight, for each pair of the beat
     - every beat, up to two pairs
   * - Weight outliers
     - ``d[row] * wr[row][c]`` for each valid list entry in column ``c``
     - first beat

A vector therefore adds ``sum(d * wd) + sum(r * w) + sum(d[row] * wr)``, in
INT32 with wrap-around. This equals ``sum(x * w)`` exactly when every weight of
the block outside the range -8 to 7 is listed once. An unlisted weight outside
that range leaves out ``d * (w - wd)`` for its lane. The reference model forms
the same three sets, so it matches the RTL whether or not an entry is listed.

The worked case below takes one lane with ``x = 8`` at ``t = 7`` and an
unlisted weight ``w = 100``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Term
     - Value
   * - ``d``, ``r``
     - 7, 1
   * - ``wd``, ``wr``
     - 7, 93
   * - Dense product ``d * wd``
     - 49
   * - Outlier-activation product ``r * w``
     - 100
   * - Weight-outlier product (entry not listed)
     - 0
   * - Sum added
     - 149
   * - Exact product ``x * w``
     - 800, which the sum reaches when the entry is listed, because it then
       adds ``7 * 93 = 651``

3. Jobs
=======

3.1 Passes, slots and rows
--------------------------

Work runs as jobs. Software writes the job register (rows ``N`` from 1 to 128,
passes ``P`` from 1 to 32, and a first slot) and then the start bit. A job
takes ``N * P`` vectors in order, rows 0 to ``N-1`` of pass 0, then rows 0 to
``N-1`` of pass 1, and so on. Pass ``p`` uses slot ``(FIRST_SLOT + p) mod 32``
in every tile, and vector ``i`` of a pass accumulates into row ``i``.

The first beat of each vector of pass 0 overwrites its row, and all other
beats add to it. The job register, the thresholds and the column masks are
sampled when a job begins, and writes to them during a job take effect at the
next job. A start written while a job runs or drains is held as one pending
start, which begins when that job ends. A further start before the pending one
begins is ignored.

The first block is loaded into the stationary registers after the start and
before ``act_ready`` rises. The weight beats that a job uses are stated in the
Sadachbia-MXU Interface, section 7. Weight beats may be written during a job to
slots that the job does not use.

3.2 Drain
---------

After the last accumulator write of the last vector, the top drains the
accumulators as ``6N`` result beats, rows 0 to ``N-1`` of tile 0, then of
tile 1, and so on to tile 5. Column ``c`` of a beat is the INT32 in bits
``32c+31:32c``, and ``res_last`` is high on beat ``6N-1``. The activation
stream is held off during the drain. A job ends with the transfer of its last
result beat.

3.3 Job rate
------------

The drain cannot overlap the next job's vectors. Every pass after the first
reads each accumulator bank in each cycle through its only read port, and the
one result port carries one beat a cycle, so the ``6N`` drain cycles follow
the ``N * P`` vector cycles. A job of ``P`` passes therefore runs at
``N * P / (N * P + 6N) = P / (P + 6)`` of the vector rate at best, which is a
property of the memories and ports that the requirements fix. One pass gives
14% and 32 passes give 84%. The time from the start to ``act_ready`` and from
the last vector to the first result beat comes on top.

3.4 Column masks
----------------

Bit ``8t+c`` of the column masks masks column ``c`` of tile ``t``. A masked
column is never written in the accumulators, and its result words are zero. A
tile with all eight bits set is fully masked. It gets no shadow loads, no beats
and no drain reads, its broadcast and result branch registers stay gated, and
the gather makes its ``N`` zero beats in their place and order. Weight loads to
a masked tile work as to any other.

4. Throughput and minimum pass length
=====================================

4.1 Throughput
--------------

Throughput is measured over a job's vector phase, from its first accepted
vector to its last, both cycles included. It must be one vector a cycle when
each vector has at most two outliers and each pass has at least ``N_MIN``
rows. Each further two outliers of a vector cost one cycle. The testbench's
full-load run prints ``FIGURE vectors_per_kcycle V``, where
``V = floor(1000 * vectors / cycles)`` over the vector phase, and ``V`` must be
1000.

4.2 Shadow load and N_MIN
-------------------------

The shadow block of a tile is loaded by four reads of the outlier list and
eight reads of both weight buffers at once. The top starts the load of pass
``p+1`` (``bc_load`` with ``bc_slot``) on the first beat of pass ``p``, which
is the beat that carries the swap of pass ``p`` (``bc_swap``). The last pass
starts no load. The load of pass 0 goes on an otherwise empty beat ahead of the
job's first beat.

The steps of one load of slot ``s`` are counted in the table below, from cycle
0, in which ``bc_load`` is at the tile ports.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Step
   * - 0
     - ``bc_load`` and ``bc_slot`` at the tile ports
   * - 1
     - Load request in the edge register, list entry ``8s`` read
   * - 1 to 4
     - List entries ``8s`` to ``8s+3`` read, one a cycle
   * - 2 to 5
     - Valid bit, row and column of each entry written into the shadow block
   * - 4 to 11
     - Words ``8s`` to ``8s+7`` read from both buffers, one a cycle
   * - 5 to 12
     - Four rows a cycle written into the shadow block, and the full weight of
       each listed entry taken from the word that holds its row (cycle 6 for
       entry 3 when its row is in word 0)
   * - 12
     - Shadow block complete at the end of the cycle

A swap copies the shadow block into the stationary block at the end of the
cycle in which the swap beat stands in the edge register, which is one cycle
after that beat is at the tile ports. The weight residual ``wr`` of each listed
entry and the INT4 range flag of each weight are formed in that copy. The copy
therefore takes a complete block when the swap beat reaches the tile ports
``L_LOAD = 12`` or more cycles after the load beat. The load that the same
beat starts writes the shadow block first at the end of its cycle 2, one cycle
after the copy, so a swap never takes part of the next block.

The first beats of two consecutive passes must therefore reach the tiles at
least ``L_LOAD`` cycles apart, which gives ``N_MIN = L_LOAD`` rows for one-beat
vectors. Two holds keep this rule. The activation ingress takes the first
vector of a pass no sooner than ``N_MIN`` cycles after the first vector of the
previous pass, and ``act_ready`` is low meanwhile. The compactor also holds the
beat that carries a swap until ``L_LOAD`` cycles after the beat that started
the load, which acts only when vectors with extra beats have delayed the
previous pass's first beat. The empty load beat of pass 0 reaches the tile
ports exactly ``L_LOAD`` cycles before the job's first beat when the first
vector is transferred in the first cycle in which ``act_ready`` is high.

5. Pipeline and latencies
=========================

5.1 Vector pipeline
-------------------

A one-beat vector reaches its last accumulator write in the cycles shown
below, counted from cycle c0, in which ``act_valid`` and ``act_ready`` are both
high. The times hold when the compactor has no beats of earlier vectors left
by c2.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Cycle
     - Stage
     - Work
   * - c0
     - Transfer
     - Vector accepted at the pins
   * - c1
     - Ingress register
     - Skid buffer output
   * - c2
     - Split register
     - Dense value, residual and outlier flag of 32 lanes, from which the
       compactor forms the first beat with the two lowest outlier lanes
   * - c3
     - Beat register
     - First beat registered
   * - c4
     - Hub register
     - Broadcast start near the inner corner
   * - c5
     - Branch register
     - Beside the tile, drives the tile ports
   * - c6
     - Tile edge register
     - A swap on this beat loads the stationary block at the end of c6
   * - c7
     - Products
     - Dense products, with every value that the vector takes from the
       stationary block sampled and registered in this stage
   * - c8
     - Trees and outlier products
     - 32-input reduction for each column, activation-outlier and
       weight-outlier products, accumulator read issued
   * - c9
     - Merge
     - Three sets summed for each column
   * - c10
     - Accumulate
     - Add with the same-address forwarding mux
   * - c11
     - Write register
     - Accumulator write captured by the banks at the end of c11

The requirement is at most 14 cycles to the last accumulator write, so three
stages are spare for wires that placement shows too long. Because the dense
weights, the two full rows and the four listed entries of one vector are
sampled in c7 together, a swap changes all three sets of a vector alike.
Forwarding covers a beat to a row whose earlier sums are not yet in its bank,
so beats to one row may follow each other in consecutive cycles.

Apart from the swap hold of section 4.2, the compactor forms one beat a
cycle. A vector's first beat is formed in the later of two cycles, c2 of that
vector and the cycle after the previous vector's last beat, and its extra
beats follow in the next cycles. The skid buffer holds up to two vectors
behind the compactor, so ``act_ready`` falls only once both entries are
taken, and the cycle that an extra beat costs at the pins can come up to two
transfers after the vector that needs it.

5.2 Drain pipeline
------------------

Job control issues the first drain request a fixed time after the compactor
forms the job's last beat, so that the request reaches the tile ports 2 cycles
after that beat's write register. A read and a write of one accumulator
address at the same edge return the old word, so the read must follow the
write, and the tile's rule for drain requests (Sadachbia-MXU Interface,
section 11.2) is met with two cycles to spare. The cycles below are counted
from the same c0 as in section 5.1, for a last vector of one beat.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Cycle
     - Stage
     - Work
   * - c11
     - Drain issue
     - First request issued by job control against a FIFO credit
   * - c12
     - Request hub
     - Tile and row registered near the back end
   * - c13
     - Request branch
     - ``rs_req`` and ``rs_row`` at the tile ports
   * - c14
     - Tile edge register
     - Row read from all four banks
   * - c16
     - Tile output
     - ``rs_valid`` and ``rs_data`` at the tile ports, ``RS_LAT`` after
       ``rs_req`` (Sadachbia-MXU Interface, section 11.2)
   * - c17
     - Result stage
     - Tile data held beside the tile under the select of its tile, in one
       stage for tiles 0 and 2 and one for tiles 1 and 3
   * - c18
     - South chain, first hop
     - Stage of tiles 0 and 2 moved into the chain register in the south band
   * - c19
     - Chain, last hop
     - That register ORed with the stage of tiles 1 and 3 beside them, or the
       stages of tiles 5 and 4 ORed beside tile 4
   * - c20
     - Output FIFO
     - The two chains ORed at the corner with the masked columns zeroed, and
       written into the FIFO at the end of c19
   * - c21
     - Output register
     - ``res_valid`` high

Requests to tiles 1, 3, 4 and 5 pass one more register on their way out, so
that the beat of every tile reaches the corner the same number of cycles after
its request, and the last beat of one tile never meets the first beat of the
next in one OR.

A request takes a FIFO credit when it is issued and returns it in the cycle
after its entry moves to the output register, 11 cycles in all when
``res_ready`` is high. The FIFO therefore has ``RES_DEPTH = 11`` entries, one
for each cycle of that loop, so a drain with ``res_ready`` held high gives
``6N`` beats on ``6N`` consecutive cycles, and ``res_ready`` may stay low for
any number of cycles without loss. A token follows every request through the
same stages, including those for a fully masked tile, whose beat is made of
zeros in its place.

The latencies that a testbench sees at the ports (``T_START``, ``T_DRAIN`` and
``T_APB``) are given in the Sadachbia-MXU Interface, section 10.

5.3 Weight-load pipeline and credits
------------------------------------

A weight beat taken at the pins enters the router's skid buffer and main
register at the hub, under the weight pins. It moves from the main register to
the branch register beside its tile, which drives the tile's ``wl_`` ports,
and the tile's edge register passes it into the tile's weight queue of
``WL_DEPTH = 4`` entries. The router holds a credit count for each tile,
starts with ``WL_DEPTH`` credits after reset and sends a beat only against a
credit, so a beat never meets a full queue.

The cluster's first complete routed run (run 09) showed each count placed
beside its tile, while the logic that spends a credit stood at the hub, so
each count ran about 400 um from the hub to the branch and back in one cycle
and setup missed by 398 ps at SS. The count, the credit check, the move out of
the main register and the send decode are therefore all at the hub. A credit
comes back through two registers, one beside the tile that samples
``wl_credit`` and one at the hub that feeds the count. A credit may be spent
in the cycle in which it stands in the hub register, so the second register
does not lengthen the credit loop. The router's registers and their places are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Register
     - Place
     - Content
   * - ``ready_q``, ``skid_valid_q``, ``skid_q``
     - Hub
     - Skid buffer and ``wgt_ready``
   * - ``main_valid_q``, ``main_q``
     - Hub
     - Beat at the head of the router
   * - ``hub_credit_q[t]``
     - Hub
     - Credits held for tile ``t``, 0 to ``WL_DEPTH``
   * - ``hub_return_q[t]``
     - Hub
     - Credit returned by tile ``t``, which can be spent in this cycle
   * - ``g_branch[t].valid_q``
     - Branch ``t``
     - ``wl_valid``
   * - ``g_branch[t].mem_q``, ``addr_q``, ``data_q``
     - Branch ``t``
     - ``wl_mem``, ``wl_addr`` and ``wl_data``, loaded through the branch
       clock gate in the cycle of a send
   * - ``g_branch[t].credit_return_q``
     - Branch ``t``
     - ``wl_credit`` sampled beside the tile

Each path from the hub to a branch is a register, the send decode of its tile
at the hub and then wire. The beat's fields go to the branch data registers
without logic. The send decode (head valid, memory and tile fields, the
tile's wake and its credit) drives the branch valid register and, with the
gate setting and the reset, the branch clock-gate enable. The returned credit
runs from ``credit_return_q`` to ``hub_return_q`` without logic.

The credit loop is counted in the table below from cycle 0, in which the hub
sends a beat to a tile that holds no other beat.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Cycle
     - Place
     - Step
   * - 0
     - Hub
     - Send decoded, credit taken at the end of the cycle
   * - 1
     - Branch register
     - ``wl_valid`` and the beat at the tile ports
   * - 2
     - Tile edge register
     - Beat pushed into the weight queue at the end of the cycle
   * - 3
     - Tile weight queue
     - Beat at the head, written into its memory when no shadow read holds
       that memory, and ``wl_credit`` registered
   * - 4
     - Tile ports
     - ``wl_credit`` high, sampled beside the tile
   * - 5
     - Branch register
     - Credit on its way to the hub, sampled by ``hub_return_q``
   * - 6
     - Hub
     - Credit spendable by a send in this cycle

A credit is therefore spent again no sooner than six cycles after it was
taken, and one tile takes at most ``WL_DEPTH`` beats in any six consecutive
cycles, two thirds of a beat a cycle. This is the same rate as with the
counts beside the tiles, so the timing at the weight port is unchanged. A
count that took the returned credit only from its own register would make
the loop seven cycles long.

The requirements and this specification ask for no weight-load rate into a
single tile, so ``WL_DEPTH`` stays at 4. The weight port takes a beat in every
cycle when consecutive beats alternate between two or more tiles. A block slot
of one tile (20 beats) takes about 30 cycles. One beat a cycle into a single
tile would need six credits, and so eight queue entries, because the queue's
pointers wrap at a power of two.

Assertions beside the counts check that a send always has a credit, that a
returned credit never finds the count at ``WL_DEPTH``, and that the count, the
credits on their way back and a beat in the branch register together never
exceed ``WL_DEPTH`` for any tile.

6. Clocks and modes
===================

The design has two clocks, which are listed below with their timing margins.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 666.67 ps
     - 10 ns
     - Datapath, tiles, job control, register file and counters
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave and its side of the handshake

Timing carries 20 ps of setup and 8 ps of hold uncertainty and 5% OCV, early
and late, on cells and nets. The SRAM macros take a 10% derate because their
views are typical only. The two clocks are asynchronous and meet only in the
core reset hold of section 8 and the APB handshake of section 9, through
two-flop synchronizers.

The modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation at 1.5 GHz and 100 MHz
   * - ``shift``
     - 1
     - 1
     - Scan shift with both clocks at 100 MHz

In ``test_mode`` the reset synchronizers are bypassed, so both resets are
controlled from their pins. ``clk`` enters on the south edge and runs up the
spine as a trunk to the clock pin of each tile. The registers on port paths of
each level are kept within 30 ps of the mean clock arrival.

7. Clock gating
===============

Clocks are gated in three levels from each tile's root, and the top gates its
own wide registers. The gates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Gate
     - Place
     - Enable
   * - Root gate
     - Tile clock entry
     - Flip-flop on the tile's ungated clock, ``root_en <= cfg_wake | ~rst_n``
   * - Unit gates
     - Tile, below the root gate
     - One for each of the dense array, the outlier units, the shadow block,
       the accumulator and the drain, forced on while reset is asserted and
       while ``cfg_gate_en`` is 0
   * - Register-bank gates
     - Both levels
     - Inserted by synthesis from register enables
   * - Top gates
     - Top
     - Broadcast hub and branch registers, weight branch registers and result
       stages, each enabled by its load, forced on in reset and while the
       running job's ``GATE_EN`` is 0. The wide ingress, weight and output
       registers at the ports load through gates forced on in reset.

The top drives ``cfg_wake`` of tile ``t`` from a flip-flop. It is high in each
cycle in which the top presents ``bc_valid``, ``bc_load``, ``bc_swap``,
``wl_valid`` or ``rs_req`` to the tile, in the cycle before it and in the
``WAKE_HOLD = 32`` cycles after it. ``WAKE_HOLD`` is twice the time in which
the tile finishes its internal work (Sadachbia-MXU Interface, section 11.2). It
is also high while the running job's ``GATE_EN`` is 0 and while the core reset
is asserted. The root gate is therefore open by the first edge that must
capture a beat, and no port drives a gate enable directly.

Job control copies ``CTRL.GATE_EN`` in every cycle in which no job is busy and
holds the copy through a job, so the gates and ``cfg_gate_en`` see a static
value while a job runs. Each tile takes ``cfg_gate_en`` and ``cfg_col_mask``
from a register of its own beside it, one cycle after job control, so that no
path from job control crosses the die in one cycle. The weight router moves a beat to a tile's branch
register only while that tile's ``cfg_wake`` is high and it has a credit, so a
beat for a sleeping tile raises the wake and waits one cycle.

A weight load wakes a tile whatever the masks say. The masks stop only shadow
loads, compute and drain, so a fully masked tile stays gated through its job
and its drain, and its branch registers at the top stay gated so its wires do
not toggle. All gate enables are forced on while the core reset is asserted,
so each register with a reset sees it. The clock-gate cell is
``ICGx1_ASAP7_75t_R`` behind the wrapper, with its test enable driven by
``scan_en``. The ``apb_clk`` domain has no clock gate.

8. Resets
=========

8.1 Effect of each reset
------------------------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through
a two-flop reset synchronizer in their own domain. Registers with a reset use a
synchronous reset, because the kit's scan flip-flops have no asynchronous
reset, and datapath registers have none. The core reset is held and then
distributed through registered stages to the units and tiles, as section 8.2
describes. The effect of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``rst_n`` alone
     - ``apb_rst_n`` alone
   * - Stream ports
     - ``act_ready``, ``wgt_ready`` and ``res_valid`` low from the first
       ``clk`` edge after ``rst_n`` falls, so no transfer is accepted
     - Unchanged
   * - Job
     - Running job and pending start dropped, drain stopped
     - Continues
   * - Registers and counters
     - Return to their reset values
     - Unchanged
   * - Weight memories
     - Keep their contents, except words whose beats were still in the
       router or a tile's queue (Sadachbia-MXU Interface, section 4)
     - Unchanged
   * - Accumulators, stationary and shadow blocks
     - No reset, contents undefined until the next job overwrites or loads
       them
     - Unchanged
   * - APB side
     - Answers each access with ``apb_pslverr`` while it sees ``core_ready``
       low
     - State machine idle and ``apb_pready`` low, from the first ``apb_clk``
       edge of the reset to the second edge after it ends
   * - Handshake
     - Acknowledge low, and the core performs nothing until it has seen the
       request low
     - Request low, and an access that the APB side had taken is performed
       once by the core with its answer lost

With both resets asserted, all items above return to their reset state, and
the request and the acknowledge are both low. At power-up both resets must be
asserted, in either order, because the request and the acknowledge are unknown
until their own reset. Both clocks must run during either reset. ``apb_clk``
must run until the core has left its reset, because the release waits for the
APB side (section 8.2). The timing at the ports after each reset is given in
the Sadachbia-MXU Interface, section 9.

8.2 Minimum lengths and release
-------------------------------

Each reset synchronizer clears both of its flip-flops as soon as its pin falls
and holds its output low for two edges after the pin rises, so a pulse of one
cycle reaches it. The core then stretches its own reset, so the clock gates,
the staging and the handshake need nothing more from the pin. The minimum low
times are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Name
     - Meaning
     - Value
   * - ``R_CORE``
     - Minimum ``rst_n`` low time, both clocks running
     - 1 ``clk`` cycle
   * - ``R_APB``
     - Minimum ``apb_rst_n`` low time, both clocks running
     - 1 ``apb_clk`` cycle
   * - Both
     - Each reset at its own minimum, in any overlap or order
     - as above

The core leaves reset in the steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - The synchronized reset drops ``core_ready`` at the next ``clk`` edge,
       and the staged resets of the units and tiles at the edge after.
   * - 2
     - ``core_ready`` crosses to the APB side as a two-bit Gray code that
       steps once at each change of ``core_ready`` (00, 01, 11, 10, ready at
       even parity). Each bit passes a two-flop synchronizer, and the APB
       side's synchronized code returns to the core through two more.
   * - 3
     - Once the core's reset synchronizer has released and the returned code
       equals the core's own, a counter holds the core in reset for 16 more
       cycles.
   * - 4
     - A first staging register and, one cycle later, a register beside each
       unit and each tile release the core.
   * - 5
     - ``core_ready`` rises one cycle after the release, with ``wgt_ready``.

The hold starts only after the APB side has seen ``core_ready`` low, so an
access in flight there has ended with ``apb_pslverr`` and dropped its request
before the core leaves reset. A reset steps the code to the not-ready code
that the previous reset did not use, so a code that the previous reset and
release left in the synchronizers never starts the hold. Each step changes one
bit, so a synchronizer that samples two quick steps at once reads a code
that was held or the code opposite the middle one, which has the middle
one's readiness. The counted cycles cover the ``apb_clk`` edge at which the
APB side ends the access after it has seen the code (one period, 15 cycles at
the periods of section 6), the request synchronizer, so that the aborted
request is seen low, and the tile's own reset flip-flop, root enable
flip-flop and unit gates. The tiles' ``rst_n`` is therefore low for at
least 18 cycles with every clock gate forced open, and each register with a
reset sees several reset edges. The hold is the reason why ``apb_clk`` must run
during a core reset.

The release comes 18 cycles after the later of two events, the synchronizer's
release 2 cycles after ``rst_n`` rises, and the return of this reset's code.
At the periods of section 6, one ``apb_clk`` period is 15 ``clk`` cycles, and
each synchronizer takes up to two edges of its clock, so the return comes 18 to
33 cycles after ``rst_n`` falls. When ``rst_n`` is low for 32 or more cycles,
the units and tiles therefore leave reset exactly 20 cycles after ``rst_n``
rises. After a one-cycle pulse they leave reset 36 to 51 cycles after ``rst_n``
falls, depending on the phase of ``apb_clk`` and at any distance from the
previous release. A reset whose first edge comes before ``core_ready`` has
risen again (the edge of the release itself) does not step the code and
continues the previous reset. Its release comes 18 cycles after the later of
its synchronizer's release and the return of the previous reset's code, so 20
cycles after ``rst_n`` rises when the previous reset was 32 or more cycles
long.

At power-up the code and all four synchronizer stages start at random, so a
returned code may equal the core's own before the APB side has seen it. A
reset of 32 or more cycles from power-up is released exactly 20 cycles after
``rst_n`` rises. A shorter one, and any reset that begins before two
``apb_clk`` edges and then two ``clk`` edges have passed with both clocks
running, is released no sooner than 20 cycles after ``rst_n`` rises and no
later than the later of that and 51 cycles after ``rst_n`` falls. An access
that the APB side takes in that time is never performed, because the core
performs nothing after its reset until it has seen the request low (section
9). In four-state simulation the code starts at 00, since a code without a reset
can never leave x there.

The APB reset clears only the APB state machine, its request and its response
registers, which need one edge. The synchronizer holds them in reset until two
edges after ``apb_rst_n`` rises, and the ``apb_clk`` domain has no clock gate,
so one cycle of ``apb_rst_n`` gives each of them at least one edge. The holding
registers and the synchronizers take no part in the APB reset.

9. APB and core handshake
=========================

Each APB access crosses into ``clk`` and back, so ``apb_pready`` rises several
``apb_clk`` cycles after the setup phase, and ``apb_pready``, ``apb_prdata``
and ``apb_pslverr`` come from flip-flops. The crossing is a four-phase level
handshake, in which the request and the acknowledge each return to 0 before
the next access. Both reset to 0 in their own domain. An access runs in the
steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - The APB side is idle, sees ``apb_psel`` high, its synchronized
       ``core_ready`` high and its synchronized acknowledge low. At that
       ``apb_clk`` edge it captures the address, the write flag and the data
       in holding registers and raises the request.
   * - 2
     - The core sees its synchronized request high with its acknowledge low
       (after a core reset, only once it has seen the request low). It copies
       the holding registers, performs the access in the next cycle,
       registers the read data and the error flag, and raises the acknowledge.
   * - 3
     - The APB side sees its synchronized acknowledge high. It samples the read
       data and the error flag into its response registers, lowers the request
       and drives ``apb_pready`` for one cycle.
   * - 4
     - The core sees the request low and lowers the acknowledge. The APB side
       takes the next access only when it sees the acknowledge low.

The holding registers on each side stay unchanged from the rise of their
request or acknowledge until the next access, and the receiving side reads
them no sooner than two of its own edges after the qualifying level reaches its
synchronizer. Each path between the clocks is therefore held to a maximum
delay of 1,300 ps (two ``clk`` periods, less an allowance for the skew between
a synchronizer and the registers that it qualifies), with the hold check
removed. The synchronizers of the request, the acknowledge, the readiness code
and its returned copy carry no reset, and neither does the code.

While the APB side sees ``core_ready`` low, it answers each access at once with
``apb_pslverr`` and does not raise the request. An access whose request is high
when the APB side sees ``core_ready`` low ends with ``apb_pslverr`` high, and
its request falls.

No access is performed twice, and none that the APB side has not taken, for
the reasons below.

- The core performs an access only while the request is high and its
  acknowledge is low, and the acknowledge then stays high until the request
  falls. Each rise of the request gives at most one access, and the request
  rises only when the APB side takes a new access into its holding registers.
- An APB reset alone lowers the request at its first ``apb_clk`` edge and
  leaves the holding registers as they are. The request was high for at least
  one ``apb_clk`` period, which is far longer than the core needs to see it, so
  an access that the APB side had taken is performed once, and its answer is
  lost. After the reset the APB side takes no access until it sees the
  acknowledge low, so the core never sees the old request again.
- A core reset alone lowers the acknowledge. After its reset the core performs
  nothing until it has seen the request low, so a request that was open across
  the reset is never performed again. The APB side ends that access with
  ``apb_pslverr`` once it sees ``core_ready`` low, and the hold of section 8.2
  keeps the core in reset until after that.
- With both resets the request and the acknowledge are both low, and the core
  performs the next access that the APB side takes.

10. Power
=========

Clocks are gated as section 7 describes and the SRAM enables are asserted
only on an access. Both power ratios are taken at SS on the routed netlist
from three runs of the testbench, and only standard-cell power counts. The
workloads and targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Workload
     - Target
   * - Full load
     - Every vector with two outliers, all columns live, passes of at least
       ``N_MIN`` rows
     - reference
   * - Idle
     - Clock running, weights resident, no vectors
     - at most 15% of full load
   * - Masked
     - Tiles 3 to 5 fully masked, the same vectors as full load
     - at most 62% of full load

Each of these runs prints ``FIGURE window_start_ns T`` and
``FIGURE window_end_ns T``, which bound a job's vector phase (for the idle run,
a stretch with weights resident and no vectors). Power and both ratios are
taken over that window only, because the drain and the start of a job carry
far less activity than full load.

Leakage at SS 100 C is several times that at TT, so the top's own logic is
budgeted at no more than 15% of full-load standard-cell power, and SLVT cells
are kept off paths that have slack. With the top at 15%, each live tile takes
at least 14.2% of full load. Three live tiles and the top then take 57.5%, so
the three masked tiles together may draw 4.5 points, 1.5 points each, about
11% of a live tile. The same 1.5 points for each of six gated tiles in the idle
run leave 6 points for the idle top, 40% of its full-load share. These
shares are budgets for the layout, not measured figures.

11. Test
========

The design has full scan. Every flip-flop is a scan flip-flop except the first
stage of each two-flop synchronizer and the two flip-flops of each reset
synchronizer. These need an asynchronous clear, which the kit's scan
flip-flops lack, and ``test_mode`` bypasses them. In ``shift`` mode ``scan_en`` opens all clock
gates through its test enable, and ``test_mode`` bypasses the reset
synchronizers. The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Chains
     - Content
   * - ``mxu_tile``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Eight chains of the tile's ``clk`` flip-flops
   * - ``mxu_cluster``, chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain ``i`` of tiles 0 to 5 in order, then a segment of top ``clk``
       flip-flops
   * - ``mxu_cluster``, chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - The ``apb_clk`` flip-flops alone

No chain mixes clocks or ends on a synchronizer. The RTL declares the scan
ports, ties the tile's ``scan_out`` to 0 and wires chain ``i`` from
``scan_in[i]`` through ``u_tile0`` to ``u_tile5`` to ``scan_out[i]``, with
``scan_out[8]`` tied to 0. Layout swaps the flip-flops and stitches the rest
by location. The scan ports are timed at 30% of the shift period.

12. Floorplan
=============

12.1 Tile
---------

The tile is a 3:2 rectangle sized for 64% utilization, counting cells, taps and
macros over the core. Its area follows from the estimate below, which rests on
the macros' abstract views and is recomputed from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 44 24 32

   * - Content
     - Count
     - Area (um²)
   * - Standard cells at 0.135 um² (estimate)
     - 45,000
     - 6,075
   * - Tap and end cells at 0.029 um²
     - about 3,500
     - 100
   * - ``fakeram_256x128``, 16.72 by 84.0 um
     - 2
     - 2,809
   * - ``fakeram7_256x32``, 8.36 by 42.0 um
     - 1
     - 351
   * - ``fakeregfile_128x64``, 8.36 by 33.6 um
     - 4
     - 1,124
   * - Total
     -
     - 10,459

At 64% the core is about 16,340 um², which a 3:2 outline meets at about
156.6 by 104.4 um, the first estimate. The flow sizes the outline again from
the synthesized area of cells and macros at the same 64%, which gives
162 by 108 um (17,206 um² of core), and the ports are on the east edge, one of
the 108 um short sides.

Every macro has its signal pins on one long side (84, 42 or 33.6 um) on M4 and
blocks M1 to M4, so each pin side must face logic or a channel. The three
weight memories need 84 + 84 + 42 = 210 um of pin side, about twice the west
edge, so they stand in a macro zone at the west end. The places below are
given in tile coordinates, as the floorplan script places them.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Object
     - Place (um)
     - Orientation
   * - Weight buffer 0
     - x 0.54 to 17.26, y 12 to 96
     - MY, pins east
   * - Shared pin channel
     - x 17.26 to 24.84
     - read data and write registers
   * - Weight buffer 1
     - x 24.84 to 41.56, y 12 to 96
     - R0, pins west
   * - Outlier list
     - x 41.69 to 50.05, y 33 to 75
     - MY, pins east
   * - Column stripes 0 to 7
     - x 50 to 162, 14 um each, full height
     - lanes run east to west
   * - Accumulator bank ``b``
     - x ``61.56 + 27.36b`` to ``69.92 + 27.36b`` (within 0.1 um), y 0.58 to 34.2
     - MY, pins east
   * - Port pins
     - east edge, around its middle
     - M4 and M6

The macro zone is about 50 um wide (a 0.5 um margin, two buffers, a 7.6 um
channel and the list). The two buffers face each other across the shared channel, which
holds the read-data registers that the load path needs within a few microns of
the macros. Their read buses cross buffer 1 and the list on M5 and M6 to the
stationary and shadow registers, which stand in the column stripes beside the
products that use them. The dense array fills the rest as eight column stripes,
and each accumulator bank stands on the south edge at the west end of its pair
of stripes, with its pins facing the pair's merge and accumulate logic. The
drain bus returns east along the south edge to the output registers at the
port edge.

The tile has 608 signal pins. At one pin every second track on M4 and M6 they
take about 40 um of the east edge, or about 45 um with the M6 supply straps
that cross the group, which is placed around the middle of the edge. Signals
and supplies stay on M1 to M6, and the supply pins are the M6 straps.

12.2 Cluster
------------

The cluster outline is an L whose northeast quarter belongs to the cluster's
network router. The west column stacks four tiles with three 12 um channels
over a 12 um south band. With the plan's 156 by 104 um tile that gives a height
of ``12 + 4 * 104 + 3 * 12 = 464`` um and a width of
``156 + 12 + 156 + 12 = 336`` um, with the notch at half of each. The floorplan
script derives every place from the tile's real size (162 by 108 um), snapped
to the row and track grid, and the regions below are those of the built
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Place (um)
   * - Bounding box
     - 347.976 by 479.79, router quarter at x above 173.988 and y above 239.86
   * - West column, tiles 0, 1, 4, 5 (R0, ports east)
     - x 0 to 162, one tile above each 12 um channel from the south band up
   * - East column, tiles 2, 3 (MY, ports west)
     - x 174 to 336, below the front band
   * - Spine (broadcast, weights, results, clock trunk)
     - x 162 to 174, full height
   * - Front band (ingress, splitter, compactor, weight router, hub)
     - 12 um under the notch's horizontal edge, east of the spine
   * - East band (APB slave, register file)
     - x 336 to 348, below the front band
   * - Back end (gather chain and output FIFO)
     - chain registers in the channel mouths beside their tiles, the FIFO's
       low half in the channel west of the corner and its high half in the
       channel above tile 0
   * - South band (resets, clock entry, test)
     - 12 um under the west column

The L outline covers 125,210.5 um², of which the six tiles take
104,976 um². Every channel is 12 um or narrower (south band 11.76, spine
11.988, front band 11.956). The APB slave and register file stand in the east
band rather than the south band, which keeps the APB crossing and about 170
setting wires out of the spine, and the APB pins sit on the south edge under
that band. The FIFO (about 1,700 um² of cells) stands outside the spine,
because in the spine it pushed the branch registers of tiles 4 and 5 far from
their ports.

The top's cells take about 6,450 um² after placement, 37% of the channel area,
so the channel width is set by routing rather than area. Across the 12 um
spine the vertical layers M3, M5 and M7 give about 570 free tracks, against
about 570 bus bits in the stretch between a tile and the corner (broadcast and
weights out, 311 bits, and one 256-bit result chain back). Buses that cross a
tile therefore ride M7 over it between fixed repeater pairs, since the tiles
use M1 to M6 only.

The weight pins take x 180 to 225 and the activation lanes, in lane order,
x 231 to 345 on the notch's horizontal edge. The result pins sit on
consecutive M4 tracks of the notch's vertical edge, level with the channel
west of the corner (y 240 to 253), through which both halves of the output
FIFO leave. APB, clock,
reset and test pins are on the south edge. The port edge of each tile faces
the spine.

The hub register stands near the inner corner, and a branch register stands
beside each tile's port edge. The farthest port edge is tile 5's, about
200 um from the hub, so one branch register for each tile keeps each hop within
a cycle, and the result stages beside the tiles return to the corner through
the registered chain.

12.3 Power grid
---------------

M8 and M9 carry power from bumps at a 48 um pitch, alternating VDD and VSS
over the outline, so each rail has one bump for every 4,608 um². The straps run
the full width and height, with a source shape under every bump, and connect
through M7 to the tiles' M6 supply pins. For the drop analysis the macros are
taken at 4.0 mW for each 256x128, 2.5 mW for each 128x64 and 1.5 mW for each
256x32 (estimates), which is 19.5 mW for a tile.

13. Budgets
===========

13.1 Cells
----------

The cell estimates and ceilings of each level are listed below. The planned
sizes are locked at twice the estimates, because synthesis settings alone move
the count by half, and the size check allows 1.5 times the planned size. The
sizing parameter is set from the first synthesis to come nearest the estimate,
and each level is kept under about 110,000 cells so that sign-off fits the
machine.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Estimate
     - Planned (locked)
     - Size check
     - Machine limit
   * - ``mxu_tile``
     - 45,000
     - 90,000
     - 135,000
     - about 110,000
   * - ``mxu_cluster`` (own logic)
     - 30,000
     - 60,000
     - 90,000
     - about 110,000

Synthesis of the tile at the largest allowed ``COLS = 8`` gives 38,877 cells
and of the top's own logic 25,625 cells (the Sadachbia-MXU Runs, run 01).
Both lie below their estimates, and the tile cannot come nearer 45,000
because ``COLS`` is already at the top of its range, so ``COLS`` stays at 8.
The corrected sizes are therefore about 39,000 cells for a tile and about
26,000 for the top, about 260,000 for the cluster with its six tiles, and the
locked planned sizes stay as ceilings with more margin than intended.

13.2 IR drop
------------

The static drop limit is 3% per rail at 1.25 times full-load power. The drop
scales with the current, so the limit at the full-load workload is
``3% / 1.25 = 2.4%`` of 0.63 V (15.1 mV). The drops of the two levels add, so
the limit is shared out between them at SS as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - At 0.63 V
     - Grid
   * - ``mxu_tile``
     - 0.3%
     - 1.9 mV
     - M1 to M6, supply pins on M6
   * - ``mxu_cluster``
     - 2.1%
     - 13.2 mV
     - M7 to M9, bumps as sources
   * - Sum
     - 2.4%
     - 15.1 mV
     - 3% at 1.25 times full load

A tile's own grid is short and drops about 0.2%. Each cluster bump serves
nearly twice the area of a reference grid with a bump every 2,500 um², which
drops 1.3% to 2.7% at 1.6 W/mm². Scaled to this bump area, such a grid drops
about 2.2%, so the cluster grid takes the larger share, and its full-width
straps with a source shape under every bump bring it within 2.1%.

13.3 Cell mix and timing margins
--------------------------------

SLVT cells are at most 32% of the cells at each level. Timing carries 20 ps of
setup and 8 ps of hold uncertainty, 5% OCV and the 10% macro derate at SS,
with hold also at FF. The only maximum delays that the constraints set are
those of the clock crossings (section 9).

13.4 Port budgets
-----------------

The cluster's port budgets are listed below. They count from the mean clock
arrival at the registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load
at each port, and each port is registered within a few microns of its pin.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 19 19

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Activations
     - ``act_*``
     - ``clk``
     - 265 ps
     - 265 ps
   * - Weight loads
     - ``wgt_*``
     - ``clk``
     - 365 ps
     - 365 ps
   * - Results
     - ``res_*``
     - ``clk``
     - 265 ps
     - 265 ps
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - Every other port, and every port in ``shift``
     - test and reset pins
     - their own
     - 30% of the period
     - 30% of the period

The tile's ports are driven by the branch registers and read by the result
stages beside the tile, within about 25 um of its pins. That hop needs a small
part of the period, so the tile is given half the period on each side of its
edge registers, measured against the mean clock arrival. The tile's budgets
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Ports
     - Mode
     - Input delay (min, max)
     - Output delay (min, max)
   * - Every port except ``clk``
     - ``func``
     - 0, 333 ps
     - 0, 333 ps
   * - Every port except ``clk``
     - ``shift``
     - 0, 5 ns
     - 0, 5 ns

The top keeps its side of each tile hop within the other half of the period,
less the setup uncertainty, which leaves about 313 ps for a clock-to-output
and at most 25 um of wire. ``cfg_wake`` is the exception: its registers stand
in job control at the hub, because the weight router's send decode reads them
in the same cycle, and each reaches its tile over a hop of up to 250 um with
repeaters on M5 to M7, which takes less than the 313 ps.

14. Verification plan
=====================

14.1 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification and
the Sadachbia-MXU Interface. It drives the ports of ``mxu_cluster`` and checks
every result beat against the reference model, which forms the three product
sets of section 2. It runs at the ``func`` clock periods. Its runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``workload``
     - Full load with passes of at least ``N_MIN`` rows. Prints
       ``vectors_per_kcycle``, which must be 1000, and the power window, and
       checks that a drain with ``res_ready`` high gives ``6N`` beats on
       ``6N`` consecutive cycles.
   * - ``idle``
     - Weights resident and no vectors for a stretch, with the power window
       printed.
   * - ``masked``
     - Tiles 3 to 5 masked with the full-load vectors and the power window.
       Weights are loaded into the masked tiles, which are then unmasked for an
       exact job. A masked job follows a full job, and every zero beat of a
       masked drain is checked.
   * - ``outliers``
     - Vectors with 0 to 32 outliers, all thresholds, and random INT8
       weights with unlisted outliers and duplicate entries. Checks the beat,
       outlier and stall counters.
   * - ``multipass``
     - A different block in every pass, slot wrap past 31, ``N = 20``,
       ``N = 12`` and ``N = 11`` with the stall count.
   * - ``weights``
     - All memories and addresses, dropped beats, writes during a job to slots
       that it does not use, and writes against shadow reads.
   * - ``backpressure``
     - ``res_ready`` low for random and long stretches, gaps in
       ``act_valid`` and ``wgt_valid``.
   * - ``reset_core``
     - ``rst_n`` alone at ``R_CORE`` in mid-job, in mid-drain, in mid weight
       load, right after an APB write and in mid-access, an access in the first
       cycle after the reset ends, then an exact job. Last, a reset of 32
       cycles in mid-job with every tile busy, followed by a quiet stretch in
       which every tile must go to sleep.
   * - ``reset_pulse_distance``
     - ``rst_n`` low for ``R_CORE`` at each distance of 0 to 40 cycles from
       the release of a reset of 32 cycles, at several phases of ``apb_clk``,
       alone and beside a write of ``THRESH2`` whose setup phase ends on the
       third to sixth ``apb_clk`` edge after that release. Every release must
       fall in the window of section 8.2. A write that the slave took before
       the release must have ended before ``wgt_ready`` rises, with
       ``apb_pslverr`` when it was taken too late to be performed, and no
       write is performed after the release unless the slave took it then.
   * - ``reset_apb``
     - ``apb_rst_n`` alone at ``R_APB`` right after a write and in mid-access,
       checking that nothing is written twice or started, and an access in the
       first cycle after the reset ends.
   * - ``reset_both``
     - Both resets at their minimum lengths together, started in each cycle of
       an APB transfer between the clocks, then an exact job.
   * - ``apb``
     - Register map, reset values, read-only and unmapped addresses, counter
       clear, a start during a job (pending and ignored), and settings written
       during a job.
   * - ``random``
     - Random jobs, masks, thresholds, weights and back-pressure against the
       model.

A run may name several tests separated by commas, which follow one power-up
in turn. Sign-off takes at most twelve runs of a bench, so
``reset_pulse_distance`` follows ``reset_core`` in one run.

Clock gating leaves no trace at the ports, because a gate held open costs
only power. A second top, ``mxu_cluster_internal_tb``, contains the whole
testbench and adds checks on the enables of each tile's clock gates in the runs
``idle``, ``masked``, ``weights``, ``reset_core``, ``reset_pulse_distance``,
``apb`` and ``random``. A probe is bound into every instance of the
clock-gate cell and finds its tile and gate by the instance name, which the RTL
and a flattened netlist share. The checks are listed below. A check fails
unless all 36 tile gates are found.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - Unit gates
     - While a tile's root gate is closed, its unit gates are closed. They
       follow their units' work and are forced open only in reset and while
       ``cfg_gate_en`` is 0, and in both cases the wake holds the root gate
       open (section 7).
   * - Sleep
     - Every root gate is closed from 4 cycles after a core reset ends (when
       ``wgt_ready`` rises), since a reset gives no hold, and from
       ``2 * WAKE_HOLD`` cycles after the last weight transfer, result beat,
       ``CTRL`` access, cycle of a job or cycle with ``GATE_EN`` written 0. A
       job lasts from its ``START`` write to its last result beat.

Section 7 states only when ``cfg_wake`` must be high, so the sleep check
allows for the top holding the wake two cycles past ``WAKE_HOLD``, for the
root enable flip-flop and for a weight beat that waits for a credit. The
testbench sees the gates only through their enables and cannot check that the
wake rises in time, which the result checks cover, since a beat that reaches
a sleeping tile is lost.

Two registers have a load term that no run keeping to the specification can
show, so they are left unchecked. The APB side loads its holding data register
only when it takes an access, but the master holds ``apb_pwdata`` until
``apb_pready`` and the core copies the register within four ``clk`` edges of
the take, so a load at every ``apb_clk`` edge hands the core the same value.
The output register's valid flip-flop is cleared by the synchronized core reset
and by the staged reset of the result path. After a ``rst_n`` pulse of
``R_CORE`` the synchronized reset is low for at least three edges, the staged
reset falls two edges after it and empties the output FIFO at the third, and
the staged reset is released last. Only a pulse that spans no ``clk`` edge,
which is shorter than ``R_CORE``, would show the staged term.

A third bench drives ``mxu_tile`` alone at ``COLS`` = 4. Its ``rst_n`` is low
from the first edge for 20 cycles with ``cfg_wake`` high, and one slot is
written. Two ``bc_load`` two cycles apart must then fire the tile's assertion
that loads never overlap (section 15). ``make test`` runs it in four states and
from eight random start states, each also after a second reset of 20 cycles,
and all of these again with the tile's reset stage started asserted and the
reset-edge count of each of the three check enables started at its last word,
``8'hc3``. It passes only when that assertion fires in every run and nothing
else fails. A check enable whose armed mark powers up at ``8'ha5`` (one start
word in 256 for each copy) is armed before any reset, and its assertion then
runs from the first release of the reset, however short that reset was; no
run of ``make test`` sets this start word.

14.2 Flow runs and scripts
--------------------------

Sign-off runs the testbench on the RTL and on the synthesized and routed
netlists, from random and all-ones start states, with coverage and mutants. It
checks equivalence, crossings, setup and hold in both modes at SS and FF, port
budgets, electrical limits, the power grid and static drop at both levels, and
DRC and LVS. The project's own scripts cover the rest, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Script
     - Checks
   * - Scan shift simulation
     - A pattern shifted through each chain of both levels
   * - Four-state simulation
     - No control output unknown after reset
   * - Flat timing
     - Setup and hold across the hierarchy with each level's parasitics
   * - Power ratio
     - Idle and masked power over full load at SS on the routed netlist, each
       over its printed window
   * - IR sum
     - The drops of both levels added and scaled to 1.25 times full load
   * - Floorplan and scan check
     - Utilization, keep-outs, macro pin sides and orientation, pin edges,
       chains and routing layers of the placed design
   * - Model tests
     - The reference model's three sets, the worked case of section 2.3 and
       the job order

15. RTL freeze
==============

The RTL of both levels is frozen from commit ``cd64cd3`` on, after the first
complete layout and sign-off pass of both levels (run 09), with line and
branch coverage of the cluster's bench at 99.7% and 98.8%. A later change to
``rtl/`` needs a reason from a sign-off report, a review finding or a failing
test, named in its commit. The changes made so far are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Commit
     - Change
     - Reason
   * - ``619b9e8``
     - The tile's assertions start only after a reset of four cycles
     - Gate-level runs of the synthesized cluster failed (run 09)
   * - ``dc0b2b6``
     - The weight router's credit counts move to the hub, and the credit
       return is registered beside the tile and at the hub (section 5.3)
     - Setup at SS missed by 398 ps on the credit loop (run 09)
   * - ``cd970e4``
     - ``core_ready`` and its echo cross as a two-bit Gray code, and the
       hold counts only the return of this reset's code (section 8.2)
     - A core reset soon after a release left reset early (the
       ``reset_pulse_distance`` test, section 14.1)
   * - ``1dfe146``
     - The tile's assertions arm after four reset edges from any start
       state
     - A tile reset held from the first edge never armed the shadow block's
       and weight queue's checks (the tile's assertion runs, section 14.1)
   * - ``b025112``
     - The last word of the tile's reset-edge count holds only once the
       checks are armed
     - A count that started at its last word with the reset seen from the
       first edge never armed the checks in the first reset (the tile's
       assertion runs, section 14.1)

The die outline that the tiles at 64% utilization and the 12 um channels give
is an L of 125,210.5 um2: a bounding box of 347.976 by 479.79 um with the
router's notch above x = 173.988 um and y = 239.86 um.
