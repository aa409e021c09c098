.. =============================================================================
.. design_review.rst  -  faults found in the architecture and their fixes
.. =============================================================================

===========================
Sadachbia-MXU Design Review
===========================

1. Findings
===========

The architecture was reviewed before design work against the requirements
alone. Concrete cases were worked through it for ordinary operation, for
limits, errors and mode changes, and for the area, pin, timing, clock and power
budgets, and only faults shown by a failing case were kept. Later changes to
the architecture were reviewed in the same way and follow the first findings.
Every fix below is part of the Sadachbia-MXU Specification and the
Sadachbia-MXU Interface. Cover names a testbench run (``+test=``) or a flow
run.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - 1
     - One vector a cycle over a whole job cannot be met. A job of
       ``N = 128`` and ``P = 32`` at full load takes 4,096 vectors and at
       least 768 drain cycles, 842 vectors a kcycle, and ``P = 1`` gives 143.
       The drain cannot overlap the next job, because later passes use each
       bank's only read port in every cycle and the result port carries one
       beat a cycle.
     - serious
     - Throughput is defined over a job's vector phase, from the first
       accepted vector to the last, and the first block is loaded before
       ``act_ready`` rises. The job rate ``P / (P + 6)`` is stated as a
       property of the memories and ports.
     - ``workload`` (``vectors_per_kcycle`` of 1000, ``6N`` beats on ``6N``
       cycles)
   * - 2
     - Registers behind closed clock gates never see reset. At power-up the
       root gates are closed, so a tile's control keeps its power-up state and
       the first weight beat wakes it with a random drain state or credit
       count. A reset in mid-job closes the gates before it reaches the tiles
       and freezes the beats in flight.
     - serious
     - Every gate enable is forced on while the core reset is asserted, and
       the core holds its own reset long enough for the enable flip-flops.
     - ``reset_core`` in mid-job and mid-drain, then an exact job. Gate-level
       runs from random and all-ones starts, four-state simulation after
       reset.
   * - 3
     - A reset of one domain alone replays the last access. After a START
       write both toggles are 1. A core reset alone clears the acknowledge,
       and after release the core sees a request and starts a job unbidden.
       An APB reset alone does the same from the other side with the holding
       registers unchanged.
     - serious
     - Each side, in its own reset, loads its toggle from the other side's
       synchronized toggle, and the APB side answers ``apb_pslverr`` without
       toggling while the core is in reset. The toggles were later replaced
       by a level handshake (rows 15 and 17).
     - ``reset_core``, ``reset_apb``, each right after a write and in
       mid-access, with an access after each reset
   * - 4
     - A fully masked tile swallows weight loads and blocks the weight port.
       With tile 3 masked, three beats to it reach a gated edge register, no
       credit returns, and the next beat to tile 3 holds ``wgt_ready`` low for
       every tile. The same tile cannot make its zero result beats either.
     - serious
     - A weight load opens the root gate whatever the masks say, and the
       gather makes the zero beats of a fully masked tile itself.
     - ``masked``, with weights loaded into masked tiles, an exact job after
       unmasking and every zero beat checked
   * - 5
     - Stale data reaches the result OR-merge. After a job with every tile
       live, tile 5's result stage holds its row ``N-1``. Once tile 5 is
       masked its stage is gated, keeps that row and is ORed into every beat
       of the next drain. Power-up values do the same.
     - serious
     - Each result stage is masked before the merge by a select that is reset
       on an ungated clock, and masked columns are zeroed after the merge.
     - ``masked`` (a masked job after a full job), gate-level runs from random
       starts
   * - 6
     - One vector mixes two weight blocks at a pass boundary. At ``N = 20``
       and ``P = 2`` the dense products read the stationary block one stage
       before the outlier row selects, so when vector 0 of pass 1 is in the
       first stage and vector 19 of pass 0 in the second, one of them reads
       the wrong block.
     - serious
     - Every value that a vector takes from the stationary block is sampled
       and registered in one stage.
     - ``multipass`` with a different block in every pass at ``N = 20`` and
       ``N = 12``, ``workload``
   * - 7
     - The rule for an unlisted weight outside INT4 range was wrong. With
       ``x = 8`` at ``t = 7`` (``d = 7``, ``r = 1``) and ``w = 100``
       unlisted, the hardware gives ``49 + 100 = 149``, the stated rule gave
       56, and the exact product is 800.
     - serious
     - A vector adds ``sum(d * wd) + sum(r * w) + sum(d[row] * wr)``, which
       is exact when every weight outside INT4 range is listed, and the
       reference model forms the same three sets.
     - Model tests, ``outliers`` and ``random`` with random INT8 weights that
       include unlisted outliers
   * - 8
     - The tile's memories do not fit on its west edge. The two buffers and
       the list need ``84 + 84 + 42 = 210`` um of pin side against a 104 um
       edge, and a second column of macros would face the back of the first.
       The port edge was also taken as a long side, but it is a 104 um short
       side.
     - serious
     - A macro zone of about 49 um at the west end, with the two buffers
       facing each other across a shared pin channel, the list beside them,
       and the read buses crossing the buffers on M5 and M6.
     - Floorplan and scan check, first placement with a global route free of
       overflow
   * - 9
     - The IR split left the margin in the wrong level. The first split gave
       the tile 0.6% and the cluster grid 1.8%. Alternating bumps at 48 um
       give each rail a bump for every 4,608 um², nearly twice the bump area
       of a reference grid that drops 1.3% to 2.7% at 1.6 W/mm², so the
       cluster grid needs about 2.2%, while a tile's own grid drops about
       0.2%.
     - serious
     - 0.3% in the tile and 2.1% in the cluster grid at SS, with full-width
       M8 and M9 straps and a source shape under every bump.
     - Sign-off static drop at both levels with the bumps as sources, IR sum
       script at 1.25 times full load
   * - 10
     - The locked planned sizes allow three times the estimate. A tile
       ceiling of 90,000 cells with the size check at 1.5 times lets synthesis
       hold 135,000 cells, beyond the 110,000 that sign-off fits on the
       machine.
     - serious as raised, no change
     - The ceiling is twice the estimate on purpose, because synthesis
       settings alone move the count by half. The sizing parameter is set from
       the first synthesis to come nearest 45,000, and each level's count is
       recorded against the machine's limit.
     - Cell count of each level at the first synthesis, in the run table
   * - 11
     - Short passes lose throughput to the shadow load. With 16 buffer reads
       a pass, ``N = 16`` runs at 889 and ``N = 8`` at 444 vectors a kcycle.
     - minor
     - A block is 8 words in each buffer and both are read at once, so the
       load takes ``L_LOAD = 12`` cycles, and ``N_MIN = 12`` is stated.
     - ``multipass`` at ``N = 12`` and ``N = 11``, checking the stall count
   * - 12
     - The root gate's enable cannot meet a budget counted from the mean
       arrival. A port that drives the root gate directly is checked against
       the gate's early clock, about 290 ps before the mean, which leaves too
       little of the period.
     - minor
     - The enable comes from a flip-flop on the tile's ungated clock, fed one
       cycle early by ``cfg_wake``.
     - Tile constraints and placed timing, including the gating checks
   * - 13
     - A stated distance was wrong. The farthest tile pin is about 240 um from
       the inner corner, not 190 um.
     - minor
     - Corrected, and one branch register beside each tile keeps the hub to
       branch hop within about 200 um.
     - Placed timing of the hub to branch and branch to tile paths at the
       first placement
   * - 14
     - Power and IR were planned at TT, but the targets are at SS. Leakage at
       SS 100 C is 6 to 12 times that at TT, and three masked tiles then take
       most of the 2-point margin of the masked ratio.
     - serious
     - Power and IR are taken at SS at both levels, and the top is budgeted at
       no more than 15% of full-load standard-cell power.
     - Power-ratio script at SS on the routed netlists, sign-off power and
       static drop
   * - 15
     - Resetting the APB domain alone replayed the last access under the rule
       of row 3. The core performed an access and toggled its acknowledge,
       and the APB reset came before that toggle crossed. The APB side loaded
       its request from the old synchronized acknowledge, the toggles differed
       again, and the core performed the access a second time from the
       unchanged holding registers.
     - serious
     - The four-phase level handshake of row 17. The core performs an access
       only while the request is high and its acknowledge low, so each rise of
       the request, which only a newly taken access causes, gives at most one
       access. An APB reset lowers the request, so an access already taken is
       performed once and the APB side waits for the acknowledge to fall
       before it takes another. A core reset lowers the acknowledge, and the
       core performs nothing until it has seen the request low, while the APB
       side ends the open access with ``apb_pslverr``. With both resets
       request and acknowledge are low.
     - ``reset_apb``, ``reset_core``, ``reset_both``
   * - 16
     - Full-load activity that includes the drain understates power and IR
       drop. A job of ``P`` passes spends ``6 / (P + 6)`` of its vector and
       drain cycles draining with the datapath idle, so the full-load
       reference is too low for both ratios and for the drop.
     - serious
     - Power and both ratios are taken over the vector-phase window, which
       the ``workload``, ``idle`` and ``masked`` runs print as
       ``window_start_ns`` and ``window_end_ns``.
     - Sign-off power configuration, power-ratio script
   * - 17
     - The toggle handshake of rows 3 and 15 fails at reset. The toggles carry
       no reset, so in a four-state simulation they stay unknown after both
       resets and every access is unknown. In hardware the core loads its
       acknowledge from the synchronized request during its reset, so a
       request toggle that is still in the synchronizer at that load, or a
       stale synchronized value, leaves the toggles unequal when the core
       leaves reset, and the core performs the held command once more.
     - serious
     - A four-phase level handshake replaces the toggles. Request and
       acknowledge reset to 0 in their own domains and return to 0 after each
       access. After its reset the core performs nothing until it has seen the
       request low. The core stays in reset until the APB side has seen
       ``core_ready`` low and for a fixed hold after that, so an access open at
       the reset has ended with ``apb_pslverr``, and ``apb_clk`` must run
       during a core reset.
     - Four-state simulation after reset, ``reset_core``,
       ``reset_pulse_distance``, ``reset_apb``, ``reset_both``
   * - 18
     - The single result merge cannot be routed. The placed cluster brought
       all six 256-bit result buses, their stages and the merge to one point
       at the notch's inner corner. A trial global route overflowed by about
       285,000 tracks, up to 1792% at the corner, and up to 1,650 nets crossed
       the 12 um spine at one height.
     - serious
     - The gather became a registered OR chain that follows the floorplan,
       so at most one result bus runs along any stretch of the spine. The
       drain latency grows by one cycle and the FIFO by one entry, and
       requests to the tiles nearer the corner are delayed one cycle so that
       beats never meet in one OR.
     - ``backpressure``, ``masked``, cluster global route
   * - 19
     - The weight router's send decode reads a wake that stands beside the
       tile. The decode takes each tile's wake (Sadachbia-MXU Specification,
       sections 5.3 and 7), ``cfg_wake`` comes from a flip-flop, and every
       tile input is driven from within about 25 um of the tile (section
       13.4). With a beat for tile 5 at the head of the router, the path runs
       from tile 5's wake flip-flop about 200 um to the hub, through the
       decode, and about 200 um back to ``g_branch[5].valid_q`` and the branch
       clock-gate enable. That is the 400 um round trip that missed setup by
       398 ps at SS in run 09. A wake flip-flop placed at the hub instead
       drives ``cfg_wake`` over about 200 um, outside the top's half of the
       tile budget.
     - serious
     - The wake registers stand at the hub, where the send decode reads them,
       and ``cfg_wake`` is the one tile input driven from the hub rather than
       from beside the tile. Its wire to each tile is a designed hop within
       the top's 313 ps (Sadachbia-MXU Specification, section 13.4). A second
       copy beside each tile would only move the same wire ahead of the
       flip-flop, behind the wake's next-state logic, with less margin.
     - Routed cluster setup at SS, which no testbench run replaces.
       ``reset_core`` (a burst to a sleeping tile after a reset and from idle)
       and ``weights`` drive the sleeping-tile send.
