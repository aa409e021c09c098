.. =============================================================================
.. 12_cluster_clock_gate_copies.rst  -  SLVT tree, clock gate copies, last slews
.. =============================================================================

=============================================================
Run 12: SLVT Clock Tree, Clock Gate Copies and the Last Slews
=============================================================

Run 11 left the cluster 59.8 ps short of setup at SS and 5.6 ps short of
hold at FF at sign-off, nearly all at or behind the input ports, with 11
pins over the slew limit. Its sign-off reports were read for the cause
before any change, and the changes below went into trial draws of the
cluster flow from run 11's netlist, each judged by the sign-off command's
slack and electrical checks. The taken flow (``5c061aa`` with
the ECO step of ``9e770d2``) passes sign-off's timing, slew and clock checks:
setup +1.0 ps at SS and hold +1.1 ps at FF, and the cluster's run of record
is SIGNOFF OPEN, open only on the outline goals and the tile level.

1. Causes read in run 11
========================

- A port path's launch counts from the reference register's clock arrival
  (``-reference_pin``), so it shares no clock path with its capture
  register, and the 5% derates fall on both clock paths in full: the late
  one on the reference (0.806 ns at SS), the early one on the capture
  register (0.708 ns at SS). At run 11's latency of 757 ps (mean at SS,
  427 ps at FF) that cost the weight port 75 ps of setup at SS, and asked
  43 ps more hold at FF; the weight port's window (365 ps of input delay,
  none at its minimum) was then shorter than the hold cells it needed.
  Read one corner at a time, the capture register of the worst weight
  path lay 11 ps before the mean at SS and 10 ps after it at FF: the 100
  ps of skew in the failing paths came from the derates, not from the
  tree.
- The tree was built of RVT buffers in ten levels; its first two were
  ``BUFx4`` cells driving 19 fF each (108 ps for the second).
- The output register's clock gate drove both halves of the register, 230
  um apart (the FIFO's mouth and the channel above tile 0), through a
  subtree of 269 ps at SS, so its enable, ``res_ready``, had that much less
  time than a register's. The ingress and weight main registers' gates, and
  the hub-to-branch gates, stood alike.
- The 11 slews at SS were the FIFO's two-tile hops (230 um between two
  buffers), which sign-off reads 17% above the flow's extraction (0.340
  against 0.291 ns), and the test mode's net to tile 5. The timer gives a
  net under case analysis a slew of its own, not its wire's (0.29 ns held
  against 0.37 to 0.43 ns free), so neither the repair before routing nor
  the ECO's rounds saw the test mode's. Up to run 11 it reached the router
  as one net of 420 um with 11 loads.
- The flow's extraction reads the registers' clock 8 to 18 ps earlier at FF
  than sign-off (mean 11.7 ps, on the first draw below), so hold ends that
  the flow reads at +10 ps can miss at sign-off.

2. Changes (``5c061aa`` and ``9e770d2``, with the router hooks of ``adcc537``)
==============================================================================

- Clock tree of SLVT buffers (``BUFx4`` to ``BUFx24``, ``BUFx24`` at the
  root), which lowers the latency and with it the derates' share, and are
  slowed less at SS than RVT hold cells, so hold delay at FF costs less
  setup at SS.
- The tree builder may copy clock gates, each copy among its registers.
  The branch gates' delay before the clock pin (run 10) goes before every
  copy, aimed at the hub's mean over all the hub gate's copies.
- The two hop sets that cross two tiles get a third buffer in the channel
  between them.
- Electrical repair before routing lets ``test_mode`` and ``scan_en``
  free; the test mode's nets are kept on M5 to M7 from the global route;
  after the ECO's rounds a last slew repair runs with the test mode free,
  and its cells are placed and routed.
- The ECO's rounds keep 6 ps of setup and a tenth of each slew limit in
  hand. After them, clock leaf buffers whose registers read over 66 ps of
  slew at SS (sign-off's limit of 60 ps at TT, at the ratio of 1.13 read
  on the worst pin) take the next larger size.
- Equivalence: the checker cannot pair gate copies with their gate (see
  below), so the compared netlist has each copy merged into its gate once
  its inputs trace back to the gate's own sources.

3. Trials
=========

Every trial runs from run 11's netlist (``69188f3``) with the tile of
``003a282``, on four threads and eight for detailed routing. Setup is
at SS and hold at FF, in ps; the sign-off columns come from ``signoff run
signoff/mxu_cluster.toml --only slack,electrical``, with the failing ends in
brackets. Each row adds to the one that it names.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 12 16

   * - Trial
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
     - Pins over the slew limit
   * - Run 11 (``69188f3``)
     - -55.4
     - 0.0
     - -59.8 (328)
     - -5.6 (58)
     - 11
   * - A: SLVT tree buffers
     - -69.0
     - -2.1
     - not run
     - not run
     - 53 in the flow
   * - B: SLVT tree buffers and clock gate copies
     - +0.5
     - +10.1
     - +2.3
     - -1.5 (3)
     - 4 (test mode 0.434 ns at tile 5, hops 0.340)
   * - C: B, third hop buffer, ECO slew margin 10%
     - -29.4
     - +0.5
     - -32.0 (95)
     - -4.4 (36)
     - 0
   * - D: C, branch delays before every copy, test pins free in repair
     - +0.3
     - +4.4
     - -3.0 (4)
     - +1.0
     - 1 (test mode 0.388)
   * - E: D with a hold margin of 16 ps
     - -25.6
     - +1.2
     - not run
     - not run
     - 0 in the flow
   * - F: D, test mode on M5 to M7
     - -5.6
     - +0.6
     - -1.1 (1)
     - -0.2 (2)
     - 1 (test mode 0.353)
   * - G: F's routes, ECO setup margin 6 ps
     - -7.3
     - +3.0
     - +1.0
     - +1.5
     - 1 (test mode 0.355)
   * - H: F's routes, ECO setup margin 12 ps
     - -7.6
     - +2.7
     - -3.7 (1)
     - +1.5
     - 0
   * - I: G, last slew repair of the test mode after the rounds
     - -7.2
     - +2.9
     - +1.0
     - +1.4
     - 0
   * - K: I, the next size for clock leaves over 66 ps at SS (taken)
     - -7.2
     - +3.0
     - +1.0
     - +1.1
     - 0
   * - J: F, repeaters on the test mode every 110 um before routing
     - -26.6
     - -0.4
     - -25.0 (95)
     - -2.8 (62)
     - 1
   * - J's routes, ECO setup margins 6 and 12 ps
     - -32.1, -31.5
     - -1.1, 0.0
     - not run
     - not run
     - 1, 0 in the flow

The copies are the decisive change (B against A: +69.5 ps in the flow);
without them the SLVT tree alone ended 14 ps worse than run 11. The rows
from C on show how far one change before routing moves the result: the
draws differ by up to 30 ps in setup on the same few classes (the weight
port registers, the hub-to-branch hop to tile 5, job control to the
gather's stage-3 gate and its corner valid register), with the same
structure. G and H differ only in the ECO's setup margin. In I the last
repair with the test mode free found 3 slew violations with a tenth of the
limit in hand, resized one cell and added 3 buffers after the rounds, and
G's timing moved by 0.1 ps at most, in the flow and at sign-off. I's sign-off run of all checks
(``5c061aa``) failed the clocks check on one register's clock pin, 60.4 ps
of slew at TT against 60 ps, at the far end of a 100 um leaf that the flow
read at 68.4 ps at SS; the flow times no TT corner. K sizes that leaf's
buffer up after the rounds (``BUFx12f`` to ``BUFx16f``), and the slack,
electrical and clocks checks then pass. Where the flow's final figure is
below zero in G to K, its one failing end is the scan input of the gather's corner
valid register, which the scan chain feeds from job control's threshold
register 175 um away. The ECO's rounds had taken the scan inputs out of
setup. This record first said that sign-off does not time that input in the
functional mode; it does, since the scan flop's Liberty puts no condition on
the scan enable, and read it at +5.7 ps on its own extraction (run 13 found
it in the reports of this run). The shift mode has +933 ps of setup at its
worst end.

Equivalence of B's netlist: the checker returned no answer
(``INCONCLUSIVE``) with the copies in place, with its options for copies of
clock gates, for paired registers and for clock gates read as enables, and
with the resets named. With each copy merged into its gate in the compared
netlist it proved B's netlist equal to the RTL. The sign-off command's
``equiv``, ``rtl``, ``structure`` and ``gatesim`` checks passed on B's
netlist with the copies in place.

4. Run of record
================

Build of ``9e770d2`` (``make tile-views place-cluster groute-cluster
cts-cluster route-cluster gds-cluster``, then ``make handoff equiv-cluster
views``); the tile came out equal to ``003a282``'s, byte for byte in its
views. ``signoff run signoff/mxu_cluster.toml --record`` wrote
``runs/signoff.csv`` but read a GDS written before the last ECO step (the
layout stages had been remade without ``gds-cluster``), and DRC and LVS
failed on the one resized buffer. After ``make gds-cluster handoff``, a
second complete run on the same build gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          (336 of 1680 windows, tiles merged)
   PASS  lvs
   PASS  ir           1.792% (VDD), limit 2.1%
   PASS  power        569.8 mW
   figures: setup_slack_ns=0.001034 hold_slack_ns=0.001112 power_mw=569.79
   SIGNOFF OPEN mxu_cluster (not signed off): 29 passed; open: levels, goals;
   not applicable: frozen, antenna, faults

The clock's mean arrival at the registers is 508.2 ps at SS, 404.1 ps at TT
and 348.7 ps at FF (756.6, 547.8 and 426.8 ps in run 11), and the port
registers lie within 14.4 ps of it (32.7 ps in run 11, limit 33.3 ps). The
worst clock-pin slew at TT is 57.1 ps. The tile's run on the build of
``5c061aa`` (the tile is the same): SIGNOFF OPEN, 29 passed, open on the
outline goals alone, setup +17.5 ps, hold +6.2 ps.

The project's own checks on the same build:

- ``make check-flat-timing``: FAIL, setup -7.2 ps at SS on the corner valid
  register's scan input (above), +2.1 ps at the next end; hold +3.0 ps at FF.
- ``make check-power-ratio``: PASS, idle 8.9% (16.3 of 182.5 mW), masked
  56.5% (103.1 of 182.5 mW).
- ``make check-ir-sum``: PASS, 2.49% (VDD) and 2.45% (VSS) at 1.25 times full
  load, limit 3%.
- ``make check-liberty-model``: FAIL, 13 of 78 rows, all clock-to-output:
  ``res_data`` 37.2 ps (SS), 20.6 ps (TT) and 13.0 ps (FF) earlier in the
  view than flat, ``act_ready`` 5.4 to 13.0 ps, ``scan_out`` 5.8 to 9.7 ps;
  setup and hold at every input group within 0.5 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-tile equiv-cluster``: equivalent.

5. Estimates against extraction
===============================

``make correlate-cluster`` on the taken build, in ps (clock columns: the top
registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          28.6    176.7      5.5    ideal    ideal    ideal
   cts           placement         -14.1    111.8      1.5    469.5    474.2    500.6
   route_global  global_route      -95.6     56.4    -38.7    553.4    570.0    606.5
   route         extraction       -215.6     67.7     -3.1    476.6    484.0    517.4
   final         extraction         -7.2     72.1      3.0    476.5    483.9    517.2

   less route
   cts           placement         201.5     44.1      4.6     -7.1     -9.8    -16.8
   route_global  global_route      120.0    -11.3    -35.6     76.8     86.0     89.1

The clock estimate after the tree is now within 17 ps of extraction (it was
within 26 ps in run 11), but the worst setup after the tree reads 201.5 ps
better than the routed design before its ECO (82.4 ps in run 11), while the
95th percentile reads 44.1 ps better (16.6). The ECO's rounds close that gap
on the few ends that carry it; the calibration of the wire estimates is
still to do.

6. Open
=======

- Margins: setup +1.0 ps and hold +1.1 ps at sign-off. Trials C to K moved
  the worst end by up to 30 ps for changes that are not on its path, so the
  next change anywhere in the cluster is likely to reopen the weight port,
  the hub-to-branch hop to tile 5 or job control's paths to the gather.
- The global route after the tree overflows by 5,356 tracks (4,320 in run
  11) at the hub end of the front band and the mouth of the channel below
  tile 5; the detailed route closes it.
- Placement by regions that stay (the units are still seeded by regions
  that come off after global placement).
- The cluster's Liberty view gives ``res_data`` up to 37.2 ps early at SS
  against flat timing.
