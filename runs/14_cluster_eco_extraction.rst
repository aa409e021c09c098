.. =============================================================================
.. 14_cluster_eco_extraction.rst  -  ECO judged on sign-off's extraction
.. =============================================================================

============================================
Run 14: ECO Judged on Sign-off's Extraction
============================================

Run 13 left the thinnest hold ends at sign-off on tile 4's results into the
gather's stage-2 registers (+3.8 ps at FF), which the flow read 7 ps better,
because the router's extraction puts about 4% less capacitance on the clock
nets than the open tools' extraction that sign-off runs with the same rules
(run 13, section 3). This run lets the ECO judge its windows and its new hold
cells on the open tools' extraction (``f935864``), again on run 12's routed
cluster; every stage before the ECO is the same database.

1. Changes (``b903b89``, ``f935864``)
=====================================

- After the rounds the ECO writes the design's DEF, has openroad extract it
  with the platform's rules and cut resistances, and reads that SPEF into
  both corners. On run 13's final database this extraction equals
  sign-off's net for net (total 139.047 pF either way), where the router's
  own read 56.4 fF on the net of ``clkbuf_2_0__f_clk`` against 58.9 fF.
- The window pass of run 13 then runs on those parasitics.
- Every register data pin under 8 ps of hold with over 40 ps of setup gets
  one hold cell (``HB1xp67`` to ``HB4xp67`` in any flavor) on free sites
  within 5 um of the register, of the size and flavor that meets the target
  with the most setup left; where every choice takes over half of the
  setup floor, the cell is taken out again. The cells are placed by the
  script, so detailed placement moves nothing else.

2. Trials
=========

Both on run 12's routes, with sign-off's ``--only slack,electrical``; setup
at SS and hold at FF, in ps.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 14 14

   * - Trial
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
   * - Run 13 (``dc974d9``)
     - +5.2
     - +5.3
     - +6.2
     - +3.8
   * - E1: windows on the open tools' extraction, hold cells anywhere
       within 8 rows
     - -75.1
     - +5.3
     - not run
     - not run
   * - E2: E1 with hold cells within 5 um (taken)
     - +5.4
     - +5.1
     - +5.3
     - +4.6

In E1 one hold cell went 33 um from its register, whose row had no free site
nearer, and left that end 75.1 ps short after routing. E2 skipped the nine
ends that had no free site within 5 um (eight of the ingress's skid
registers and one of its main registers) and added 57 cells. The
tile-to-gather ends read 12.9 ps or more of hold on the open tools'
extraction after their cells, and none is among sign-off's worst. The worst ends at
sign-off are again the weight port's (``skid_q[78]`` hold +4.6 ps,
``skid_q[37]`` setup +5.3 ps), whose windows the flow still reads against
one reference register for both corners (run 13, section 3).

3. Run of record
================

Build of ``f935864`` (``make route-cluster gds-cluster``, then ``make
handoff equiv-cluster views``); the ECO's result equals trial E2's, and the
tile is unchanged. ``signoff run signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed  (336 of 1680 windows, tiles merged)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.792% VDD, 1.772% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (569.8 mW)
   figures: setup_slack_ns=0.005319 hold_slack_ns=0.004626
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

The clock's mean arrival at the registers is 508.4 ps at SS, 404.3 ps at TT
and 348.8 ps at FF, the port registers lie within 14.4 ps of it, and the
worst clock-pin slew at TT is 58.3 ps. Setup at TT is +85.8 ps and hold at SS
+20.3 ps. The cluster has 36,966 cells (56 more than run 13), 9.7% of them
SLVT.

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (VDD) and 0.192% (VSS). Version 1.6d of the
sign-off command still measures no ``width_um`` or ``height_um`` on either
level.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +5.4 ps at SS, hold +5.1 ps at FF;
  shift mode +932.7 ps and +5.1 ps.
- ``make check-power-ratio``: PASS, idle 8.9% (16.3 of 182.5 mW), masked
  56.5% (103.1 of 182.5 mW).
- ``make check-ir-sum``: PASS, 2.487% (VDD) and 2.455% (VSS) at 1.25 times
  full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 1.3 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

``make correlate-cluster``: the final row reads setup +5.4 ps, 95th
percentile 65.4 ps and hold +5.1 ps; the earlier rows are run 12's.

Continuous integration (``.ci/run`` on a clean clone) checks the figures of
every flow stage against ``signoff/pending``. The trial global route of the
placement before the tree reads setup 14.8 ps short with ideal clocks, so
its row ``mxu_cluster_flow_setup`` stays; run 13's commit had taken it out,
and CI failed on that commit for it.

4. Open
=======

- Margins: setup +5.3 ps and hold +4.6 ps at sign-off, on the weight port's
  ends.
- Output and input port paths read differently in the flow and at sign-off
  even on the same parasitics (``res_data[201]``: -1.7 ps of setup in the
  flow's timer, +34.8 ps at sign-off); the flow's one reference register
  for both corners is a candidate cause, not a proven one.
- The global route after the tree overflows by 5,356 tracks (run 13,
  section 5).
- Placement by regions that stay, and the wire estimates after the tree.
