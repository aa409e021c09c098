.. =============================================================================
.. 09_cluster_first_pass.rst  -  cluster routed to GDS and signed off, open
.. =============================================================================

=====================================
Run 09: Cluster First Complete Pass
=====================================

The cluster was taken for the first time through its clock tree, global and
detailed routing, an ECO stage of repair on extracted parasitics, fill and
the GDS merge with the tile's own GDS, and was then given a complete
sign-off run. The tile's sign-off run was repeated on the same GDS, as the
cluster's check of its levels asks.

1. Clock tree
=============

The tree climbs the spine from the south clock pin and is balanced against
the tiles' views, with one delay buffer before each tile clock pin so that
the tiles' mean internal latency (302 ps at SS) meets the top's registers.
Routed without a layer range, the clock wires went mostly to M2 and M3, and
the registers' extracted arrivals spread from 612 to 744 ps, the front end
about 100 ps later than the output FIFO. Kept on M5 to M7, the rest of the
flow unchanged, they lie between 658 and 685 ps from the 5th to the 95th
percentile, and the detailed route of the same placement ended with 2
router violations instead of 937.

2. Repair after the tree
========================

Repair on the global routes failed in every form that was tried, because
their clock estimate reads the registers 100 to 200 ps later and twice as
spread as extraction does:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Repair at global route
     - Cells
     - Setup after route
     - Router violations
   * - None (taken)
     - 40,206
     - -389.7 ps
     - 0
   * - Setup and hold
     - 55,499
     - -1,144 ps (estimate)
     - not routed
   * - Setup alone
     - 
     - -437.3 ps
     - 18,804
   * - Slew and load alone
     - 
     - -702.5 ps (estimate)
     - over 4,900, stopped
   * - None, placement wires priced at M3 to M6
     - 
     - -578.2 ps
     - 390

The stage taken repairs nothing on the global routes and leaves setup,
hold and electrical limits to the ECO stage, which repairs on extracted
parasitics in rounds, routes each round in detail and undoes a round that
loses. Placement moved the results by thousands of tracks and violations
between runs with small changes: three versions of the register-file and
keep-mask placement gave 2,283, 5,746 and 0 router violations, and the one
with none was taken.

3. Result
=========

Lines from ``build/mxu_cluster/final/summary.txt`` (commit ``9f2a540``)::

   setup SS WNS                   -397.7 ps
   hold FF WNS                    0.3 ps
   slew, load, fanout misses      0
   unrouted nets                  0
   router violations              0

The global route after the tree overflows by 6,144 tracks (5,488 before
the tree), at the front band's inner corner and at the mouth of the channel
below tile 5, and the detailed route closes it with no violation in about
five minutes on eight threads. Flat timing across the hierarchy, with the
tiles' own extracted parasitics, reads the same worst setup as the cluster
alone (-397.7 ps), and its worst hold is +6.3 ps, inside the tiles.

Two changes came after the first sign-off run and were judged by it. Before
commit ``0578c6b`` the ECO stage left test_mode and scan_en as bare wires
(setup -459.1 ps, hold -19.5 ps, 80 pins over a slew or load limit, the six
tiles' test_mode pins at 1.4 ns). Before commit ``9f2a540`` the placed
cells' supplies were connected only at the clock tree; connecting them at
placement changed the tree's run a little (setup -427.6 ps before, -397.7
after).

4. What is open, and why
========================

- Setup: the weight router's credit counters sit in the branch regions
  beside the tiles, while the logic that spends a credit sits at the hub,
  so each count loops about 400 um in one cycle (-397.7 ps); they belong
  at the hub. The one-cycle hops from the broadcast hub and the weight
  router's main register to the branch registers of tile 5, 245 um up the
  spine, take three slow buffers and 391 ps of wire where the best wire
  would take 78 ps, and the branch clock arrives 80 ps before the hub's.
  Repeaters on M7 for these nets are the next step.
- Port skew: the port registers of the weight router and ingress lie up to
  37 ps from the mean clock arrival (limit 33 ps).
- test_mode and scan_en are held by case analysis, which takes their nets
  out of every estimate, so they reach the six tiles as bare wires with
  1.4 ns of slew. The ECO stage now repairs them with the case analysis
  lifted.
- IR: see section 5.

5. Power and drop
=================

Power at SS over the workload run's vector phase is 568.7 mW, with each tile
counted at the 91.1 mW of its own run. The standard-cell power of the routed
netlists of both levels (commit ``5d605b8``, before the last ECO change),
from the simulator's activity on each run's own window, gives the
specification's ratios:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Standard cells
     - Share of full load
     - Limit
   * - workload
     - 181.4 mW
     - 100%
     - 
   * - idle
     - 14.5 mW
     - 8.0%
     - 15%
   * - masked
     - 102.0 mW
     - 56.2%
     - 62%

The drop on VDD is 4.1% at full load against the cluster's 2.1% share, at
the top edge of the front band (0.604 V at 245.7, 239.5 um). The whole front
band and the south band under the spine read 0.604 to 0.611 V: the front
band holds the densest and busiest cells of the top (83% of its rows), and
the power reaches them only through the M7 straps that cross it every
10.8 um. A denser M7 pitch over the bands, or M5 and M6 straps of their own,
is the next step. The first run also showed two VSS feed points on no wire,
where two M9 straps stop short of the notch; the grid now feeds only straps
that reach a bump.

6. Sign-off runs
================

The first complete run (the final of commit ``619b9e8``, before the supply
fix) and the run of record (commit ``9f2a540``, recorded in
``signoff.csv``) gave:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - First run
     - Run of record
   * - slack
     - setup -429.3 ps at SS, hold -0.9 ps at FF (one scan path)
     - setup -398.8 ps at SS, -107.6 ps at TT, hold met
   * - electrical
     - one hop buffer's input at 0.347 ns (limit 0.32)
     - two hop buffers' inputs at 0.359 and 0.340 ns
   * - clocks
     - port skew 35.1 ps at SS (limit 33.3)
     - passed
   * - ir
     - VDD 4.15%, VSS 4.12%
     - VDD 4.12%, VSS 4.03%
   * - drc
     - rule M4.W.3, 11,086 markers in the sampled windows
     - rule M4.W.3, 11,246 markers, all inside the tiles
   * - the other 24 checks
     - passed, gate-level runs 24 of 24
     - passed

Before these, a run on the final of commit ``5d605b8`` had found the APB
crossings unlisted, 82 of them, the tiles' assertions firing at 2 ns in
every gate-level run of the synthesized cluster, and two VSS feed points on
no wire; each is mended above. Lines from the run of record::

   FAIL  slack        46 of 48 items passed
         fail setup/func/SS: -0.39884 ns (at least 0), u_wload.credit_q[2][1] to u_wload.credit_q[2][1]; 2107 of 20802 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.1152 % (at most 2.1), 25.9 mV at clkbuf_leaf_7_clk (245.538, 239.49)
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.W.3: 11246 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every M4.W.3 marker lies inside a tile: 6,497 in the tile's memory zone,
3,532 along its south edge under the accumulator banks and 1,217 elsewhere.
The deck runs on a sample of windows, and the tile's own runs (05 and the
repeat on ``619b9e8``) drew none of them, so the tile's SIGNOFF PASS does
not clear this rule. The shapes are not yet traced to the memories' views
or to the router.
