.. =============================================================================
.. 13_cluster_eco_windows.rst  -  ECO setup and hold windows, scan inputs
.. =============================================================================

==============================================
Run 13: ECO Setup and Hold Windows, Scan Inputs
==============================================

Run 12 passed sign-off's timing by 1.0 ps of setup at SS and 1.1 ps of hold
at FF, and the flow and the project's flat check read one end 7.2 ps short.
Its sign-off reports were read for the cause before any change. The change
is confined to the ECO stage on run 12's routed cluster (``dc974d9``), so
every stage before it is the same database, and the run of record passes
sign-off's timing with setup +6.2 ps and hold +3.8 ps. A trial of the global
route's overflow is recorded in section 5; it was not taken.

1. Causes read in run 12
========================

- The ECO's rounds took the scan inputs out of setup, on the grounds that
  the functional mode never uses them. Sign-off does time them in the
  functional mode, because the scan flop's Liberty puts no condition on the
  scan enable, and read the gather's corner valid register at +5.7 ps. The
  run 12 record said it did not, and is corrected. The flow's extraction read
  the same input at -7.2 ps, behind a chain of four repair buffers over 175
  um with a weak hold cell in it (262 ps of slew at its third stage).
- The weight port's ends, where sign-off's setup and hold were thinnest,
  each had 16 ps or more between their setup slack at SS and their hold
  slack at FF, but the cells on their paths spent it unevenly. ``skid_q[16]`` read
  setup +1.0 ps and hold +14.8 ps: a hold cell added in a late round
  (``HB1xp67`` RVT, 33 ps at SS) stood behind cells that already met hold.
  Others had their least slack in hold (+1.1 ps on ``skid_q[13]``). The
  repair adds and sizes hold cells for hold alone, and moves no
  slack back to setup once hold is met.
- The port paths' launch counts from a reference register's clock pin, and
  sign-off's 5% derates fall on both clock paths in full, so these windows do
  not widen with the tree (run 12).

2. Changes (``dc974d9``)
========================

- The ECO's rounds time the scan inputs' setup.
- After the rounds, every end under 12 ps whose setup and hold slack differ
  by more than 4 ps has its paths balanced: each buffer on them may take
  any size of ``HB1xp67`` to ``HB4xp67``, ``BUFx2`` or ``BUFx3`` in any
  flavor, and each logic cell another flavor of its own kind, and the
  choice that leaves most to the lesser of setup and hold over every path
  through the cell is kept, as long as the paths through its driver lose
  nothing. Flavor changes of logic cells are what move one branch alone
  behind an input buffer that feeds both the skid and the main register. A
  cell grows only into free sites beside it. In the run of record two
  passes changed 314 cells, and the flow's worst setup after the rounds went
  from +2.6 to +5.4 ps and its worst hold from +2.3 to +5.1 ps.

3. Trials
=========

All trials run the ECO stage on run 12's routed cluster (``9e770d2``'s
route stage, unchanged). Setup is at SS and hold at FF, in ps; the sign-off
columns come from ``signoff run signoff/mxu_cluster.toml --only
slack,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 14 14

   * - Trial
     - Flow setup
     - Flow hold
     - Sign-off setup
     - Sign-off hold
   * - Run 12 (``9e770d2``)
     - -7.2
     - +3.0
     - +1.0
     - +1.1
   * - A: scan inputs timed, buffers balanced, cells may grow and move
       their neighbours
     - -102.1
     - +3.5
     - not run
     - not run
   * - B: A, no cell wider than before
     - +5.3
     - +2.9
     - +4.3
     - +2.2
   * - C: B, cells grow into free sites, logic cells change flavor (taken)
     - +5.2
     - +5.3
     - +6.2
     - +3.8
   * - D: C, ends under 15 ps, hold counted 2 ps short
     - +3.8
     - +5.7
     - +2.7
     - +3.7

In A, 384 cells changed, and the legalization that made room for the wider
ones moved their neighbours in the front band. The final route then took
one net round the band's congestion, 332 um of wire against 95 um before,
and the end behind it missed by 102.1 ps although no cell on its path had
changed. B keeps every cell's width and ends at +4.3 ps and +2.2 ps; C lets
a cell grow only where the sites beside it are free, so detailed placement
moves nothing (0% change of wire length), and balances the branches behind
shared input buffers. D only moved the worst end elsewhere.

After C and D the thinnest hold ends at sign-off are tile 4's results into
the gather's stage-2 registers (+3.8 ps in C). On D's database the flow reads
the worst of them at +11.0 ps and sign-off at +3.7 ps: sign-off puts the
capture register's clock 16 ps later at FF and the tile's clock pin 9 ps
later. Their setup is over 300 ps, so a larger hold margin
would cost nothing there, but a trial of ``repair_timing -hold
-hold_margin 14`` on D's ECO database added 3,420 hold cells and left the
worst end where it was, and one with a margin of 6 ps on C's, with
sign-off's parasitics read in (below), added 2,737; neither was kept.

Two causes of the gap between the flow and sign-off were found on the run
of record's database. First, sign-off's extraction (OpenROAD's, with the
platform's rules file, which the flow's extraction reads too) puts about 4%
more capacitance on the clock nets than the router's own (58.9 against 56.4
fF on the net of ``clkbuf_2_0__f_clk``). With sign-off's SPEF files read into
the flow's timer, the gather's stage-2 end reads +3.8 ps of hold, as
sign-off does, against +11.0 ps on the flow's extraction. Second, the port
budgets count from one reference register for both corners in the flow,
which times them together, and from one for each corner at sign-off, which
times one corner at a time. The port paths differ most: ``res_data[201]``
reads +5.2 ps of setup in the flow and +34.4 ps at sign-off, and with
sign-off's parasitics read into the flow's timer still -1.6 ps, so the
reference is one candidate for that gap, not a proven cause. Neither is
mended in this run.

4. Run of record
================

Build of ``dc974d9`` (``make route-cluster gds-cluster``, then ``make
handoff equiv-cluster views``); every stage up to the detailed route came
out as run 12's, and the tile is unchanged. ``signoff run
signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed  (336 of 1680 windows, tiles merged)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.792% VDD, 1.768% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (569.8 mW)
   figures: setup_slack_ns=0.006155 hold_slack_ns=0.003759
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

The clock's mean arrival at the registers is 508.4 ps at SS, 404.3 ps at TT
and 348.8 ps at FF, the port registers lie within 14.4 ps of it (limit 33.3
ps), and the worst clock-pin slew at TT is 58.3 ps (limit 60 ps). Setup at
TT is +86.2 ps and hold at SS +20.3 ps. SLVT cells are 9.6% of the
cluster's (9.5% in run 12).

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (VDD) and 0.192% (VSS). Both levels' sign-off ran
the outline goals again with version 1.6d, which still measures no
``width_um`` or ``height_um``.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +5.2 ps at SS (``res_data[201]``),
  hold +5.3 ps at FF (``wgt_data[78]``); shift mode +932.7 ps and +5.3 ps.
- ``make check-power-ratio``: PASS, idle 8.9% (16.3 of 182.5 mW), masked
  56.5% (103.1 of 182.5 mW).
- ``make check-ir-sum``: PASS, 2.49% (VDD) and 2.45% (VSS) at 1.25 times full
  load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 1.3 ps
  (``scan_in[0]`` setup at SS). Its comparison was mended in ``f49638a``: it
  read the view's delay tables at the 5 fF load alone, without the output
  pin's own capacitance (16.5 fF on ``res_data[201]``, the cluster's wire to
  the pin), which every timer adds, and so put run 12's outputs up to 37.2
  ps early although the view was right; and it compared only the worst port
  of each group, which let one damaged port pass behind another. Both faults
  now fail in its tests.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

``make correlate-cluster``: the final row reads setup +5.2 ps, 95th
percentile 69.9 ps and hold +5.3 ps; the rows before the ECO are run 12's,
since those stages did not change (worst setup after the tree 201.5 ps
better than the route).

5. Global route overflow: a trial
=================================

The congestion map of run 12's global route after the tree, with the route
guides read back per layer, accounts for the 5,356 tracks:

- Spine beside tile 5 (x 162 to 174 um, y 372 to 390 um), vertical, about
  1,330 tracks. At y 380 um, 587 nets cross one routing cell's edge: tile
  5's results going down to its gather stage, 302 broadcast and weight bits
  going up to its branch, and about 30 clock, scan and control nets, against
  588 tracks on M3, M5 and M7. The M7 and M5 straps take 73 of them.
- Mouth of the channel below tile 5 (x 138 to 162 um), horizontal, about
  1,050 tracks: 512 wires that must cross it (tile 5's results, tile 4's
  high half, and the FIFO's high results to their pins) against 531 tracks.
- Hub end of the front band (x 174 to 228 um), horizontal, about 2,790
  tracks: 538 nets cross x 200 um against 508 tracks, 113 of them twice,
  because the south hop buffers stood east of the hub registers that feed
  them.
- Wires shorter than a routing cell take at most 10% of M2 and 11% of M3,
  against the 30% and 20% that the global route holds back.

A trial moved each south hop under its driver within tile 3, held back 20%
of M2, and opened the M7 straps over the spine beside tile 5's result pins.
Its global route overflowed by 1,139 tracks (2,283 with another placement
seed, against about 5,350 for the taken flow on either), its detailed route
had no violation, and its ECO stage with the changes of section 2 read setup
+8.1 ps and hold +5.7 ps, but it left one hop over the slew limit (389
against 320 ps in the flow, a south hop's M7 wire over tile 3); its drop was
not measured in the flow. Sign-off's slack, electrical and drop checks on
it (``--only slack,electrical,ir``) read setup +5.8 ps at SS, hold -3.5 ps at
FF on 16 of tile 4's results into the gather's stage-2 registers, that hop
over the slew limit at every corner (0.380 ns at SS), and a static drop of 1.30% (VDD) and 1.34%
(VSS); that run gave the tiles no power, as every ``--only`` run of the
sign-off command does (run 15), so the drop is not comparable with the
taken build's 1.79%. It was not taken: it does not reach a global route
without overflow, and the three cross-sections carry 90 to 107% of what the
global route gives them in any placement tried, so the rest needs a change
of the floorplan or of the tile's pin order, with new views.

6. Open
=======

- Margins: setup +6.2 ps at SS and hold +3.8 ps at FF at sign-off. The flow
  reads tile-to-gather hold ends 7 ps better than sign-off.
- The global route after the tree overflows by 5,356 tracks (section 5).
- Placement by regions that stay, and the wire estimates after the tree
  (the worst setup after the tree reads 201.5 ps better than the route).
