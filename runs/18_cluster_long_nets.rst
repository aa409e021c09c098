.. =============================================================================
.. 18_cluster_long_nets.rst  -  long nets held to their route, straps in the spine
.. =============================================================================

=====================================================
Run 18: Long Nets Held to Their Route, Spine Straps
=====================================================

Run 17 met every sign-off limit but two of the closure plan's: the tree's
estimate of the worst setup was 217.4 ps better than the routed design
before its ECO, and the global route after the tree overflowed by 666
tracks. This run finds a cause of each on run 17's databases and takes a
fix for each, after three trials at the second. The trials start from the
head of run 17, ``8e0b1f4``, or from the first change, ``83f41cd``; the
tile is unchanged.

1. Detours of the detailed route
================================

On run 17's routed design before its ECO, 20 of the 6,822 two-pin nets
whose pins span 20 um or more took more than 1.5 times their span plus
20 um of wire, and eight of them over three times it: 316 to 328 um of wire
for spans of 87 to 103 um, each led from the front band down over tile 3
on M7 and back up the spine, round the crowded neck. Their global routes
ran straight (112 to 168 um of guides), so the detailed route made the
detours. Seven of the eight carried column masks to tiles 4 and 5, whose
setup the tree's estimate read at +161.6 to +197.3 ps and the routed
design at -164.5 ps.

2. Change (``83f41cd``)
=======================

Before the global route after the tree, every signal net of two to five
pins whose pins span 40 um or more gets a greatest wire length (4,942 nets
in this run): 1.5 times its span plus 40 um for two pins, twice its span
plus 40 um for more. The routers route those nets first and lead shorter
nets round a crowded cut instead (``route_global.tcl``; the command is a
hook in ``tools/``).

On the routed design before the ECO, two two-pin nets take more than 1.5
times their span plus 20 um (20 in run 17), the longest 56 um for a span
of 24 um, and none over three times it.

3. Where the global route overflows
===================================

The global route's congestion report lists, for each routing cell edge
over capacity, the capacity and the use. On run 17's database the edges
over capacity bunch in the columns of the grid's straps:

- In the spine, a routing cell (0.57 um) over a pair of straps on M5 and
  M7 keeps 14 or 15 vertical tracks against 29 to 31 in the others, and
  the columns over the spine's straps held 142 of the 158 tracks of
  vertical overflow beside tile 4's foot (x 162 to 174 um, y 240 to
  300 um).
- In the channels that run east to west, each rail meets each M5 strap of
  its net in a stack of vias from M2 to M5, whose pads on M4 take one or
  two of the five M4 tracks of a row; under a pair of straps that is a stack
  on every rail. Between x 174 and 200 um in the front band, the columns of
  the M5 straps held 105 of the 257 tracks of overflow.

Three trials took tracks back from the grid there.

S, M7 straps cut in the grid (from ``83f41cd``)
  Both M7 pairs over the spine stop at tile 4's upper edge, so that the
  mouth of the channel below tile 5 keeps its M7 tracks (the spine's rails
  there are fed by its M5 straps and by the channel's M6 straps, which run
  west to the M7 straps over the channel), and the eastern pair gives way
  from the notch to tile 4's upper edge (the spine's M6 straps there take
  their current from the western pair). The grid stage cuts them.

T, every second via stack ending on M3 (from S)
  As S, and in the channels that run east to west every second stack of
  each M5 strap ends on M3, where an M3 strap under the M5 strap joins it
  to the stacks above and below.

S2, the same M7 straps cut before the global route (taken, ``0e123dc``)
  The straps of S give way once the tree stands, in the global route's
  stage, so that the placement and the tree are those of ``83f41cd``.

Overflow in tracks after the tree, by place (12 um squares as in run 17):

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 8 8 10 10 8

   * - Build
     - In all
     - Neck
     - Foot
     - Mouth
     - Band east
     - FIFO channel
     - Other
   * - Run 17 (``99d5f1a``)
     - 666
     - 258
     - 181
     - 169
     - 41
     - 9
     - 8
   * - Held nets (``83f41cd``)
     - 459
     - 30
     - 210
     - 175
     - 29
     - 6
     - 9
   * - S
     - 109
     - 40
     - 11
     - 26
     - 8
     - 23
     - 1
   * - T
     - 154
     - 31
     - 4
     - 32
     - 3
     - 75
     - 9
   * - S2 (``0e123dc``, run of record)
     - 194
     - 28
     - 89
     - 38
     - 31
     - 7
     - 1

In every build the global route reports that each edge over its capacity,
which it counts after the reserve of ``route_layers.tcl``, still has free
tracks.

In T the overflow left the strap columns, but the cuts' totals did not
fall: each cut carries about as many wires as its tracks, wherever the
straps stand. Its first build, with M3 straps narrower than the vias'
pads, read 98 tracks and left 13,642 router violations, since M3 shapes
must stay rectangles. T was not taken.

S was taken to the routed design. Its trial route overflowed by 178 tracks
(+26.9 ps), and the drop at sign-off read 1.841% (``VSS``, in the front
band; 1.845% in run 17). But the global placer reads the grid's blockages,
so the placement changed, and the tree took another shape: at FF the
activation port's registers were clocked up to 57 ps after the port
reference (the register that the constraints take as the mean arrival) in
the hold check, with the timer's early and late derates, and
``signoff run --only slack,electrical,clocks`` read hold at FF -26.0 ps
(108 ends, ``act_data[41]`` worst, -14.8 ps at TT), and slews of 0.51 ns at
the scan-enable pins of two of the output FIFO's clock gate copies. The
flow's ECO ended at setup -0.6 ps and hold -21.9 ps on the same ends: its
hold pass found no free site within its reach beside 16 of the
activation port's registers, whose rows in the front band are full. S was
not taken. This is a weakness of the flow that the trial shows: a change
that moves the tree can leave the activation port's hold at FF to a hold
pass that has no room there.

S2 cuts the same straps after the tree, so that only the routes change.
Its foot keeps more overflow than S's (89 against 11 tracks), since the
placement was made beside the straps, but the mouth's falls from 175 to
38. ``signoff run --only slack,electrical,clocks,ir`` on it read setup
+7.6 ps and hold +7.9 ps, and the drop 1.729% (``VDD``) and 1.852%
(``VSS``); the spine's worst ``VSS`` drop north of the notch rose from 9.73
to 10.04 mV (limit 13.23 mV).

The build of ``83f41cd`` alone went through sign-off as well (``signoff
run signoff/mxu_cluster.toml``): SIGNOFF OPEN, 28 passed, open on the
levels and the goals, setup +1.2 ps (``wgt_data[75]``), hold +6.6 ps, drop
1.706% (``VDD``) and 1.843% (``VSS``).

4. Correlation
==============

``make correlate-cluster`` on the run of record, in ps (clock columns: the
top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          86.8    179.3      6.9    ideal    ideal    ideal
   cts           placement          52.9    124.7    -17.2    485.6    488.4    516.4
   route_global  global_route      -25.5     53.6    -78.4    552.8    578.8    652.9
   route         extraction         36.0     98.6    -19.4    497.4    504.1    534.9
   final         extraction          6.7     87.7      9.1    497.4    504.1    534.9

   less route
   place         placement          50.8     80.7     26.3
   cts           placement          16.9     26.1      2.2    -11.8    -15.7    -18.5
   route_global  global_route      -61.5    -45.0    -59.0     55.4     74.7    118.0

The worst setup, its 95th percentile, hold and the clock after the tree
now read within a tenth of the period (66.7 ps) of extraction before the
ECO: 16.9, 26.1, 2.2 and 18.5 ps (run 17: 217.4, 32.5, 2.1 and 24.7 ps).
The build of ``83f41cd`` alone read 25.7, 31.9, 4.6 and 29.1 ps. The
global route's estimate stayed outside it, with the clock read 55 to
118 ps late, as in run 17: the platform gives each layer one resistance
and capacitance, and on the clock's trunk it made the wires about half
again as slow as extraction does (23.3 against 17.0 ps on the trunk's
first wire to ``u_ingress.main_data_q[41]``).

Since ``cbb818e`` the global routes, the trial route of the placement
included, are timed with the extraction rules that the routed design is
extracted with (``layout_estimate_by_rules``, a hook in ``tools/``). The
stages repair nothing on that estimate, so the databases stay as they were:
a build of ``cbb818e`` gave DEFs of the global route, the detailed route
and the final stage identical to those of ``0e123dc``, and
``make correlate-cluster`` on it read::

   route_global  global_route       11.2     89.1    -20.5    485.9    502.2    543.0

   less route
   route_global  global_route      -24.8     -9.5     -1.1    -11.5     -1.9      8.1

so the global route's estimate too reads within a tenth of the period of
extraction, by 24.8 ps at the worst setup and 11.5 ps at the clock. The
trial route of the placement reads setup +35.3 ps on the same estimate
(+23.5 ps before).

Trial H (from ``5a5751e``, not taken) repaired hold on the global routes
with that estimate and the flow's 10 ps margin, before the detailed route.
It added 2,342 hold buffers on 653 ends (39,218 cells at the end against
37,051) and left hold at -5.4 ps on its own estimate; the routed design
read setup +6.8 ps and hold -15.3 ps before the ECO (run 18: +36.0 and
-19.4 ps), the global route after the tree 186 tracks over, and the flow's
final setup +4.8 ps and hold +9.9 ps (run 18: +6.7 and +9.1 ps). The ECO
on extracted wires closes the same hold with about 450 cells, so hold stays
repaired there.

5. Run of record
================

Build of ``0e123dc`` (``make route-cluster gds-cluster groute-cluster``,
then ``make handoff equiv-cluster views``; the Liberty views changed, the
LEF did not). The global route after the tree overflows by 194 tracks (666
in run 17), the trial route before it by 277 (unchanged, since the
placement is run 17's), where setup reads +23.5 ps with ideal clocks. The
flow's final setup is +6.7 ps and hold +9.1 ps at FF (+18.8 ps at SS), with
no router violation, 37,051 cells and 11.0% of them SLVT. ``signoff run
signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.729% VDD, 1.852% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.4 mW)
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

Setup at SS passes by 7.6 ps at the weight port (``wgt_data[50]`` into
``u_wload.skid_q[50]``) and hold at FF by 7.9 ps, also at the weight port
(``wgt_data[105]`` into ``u_wload.skid_q[105]``); setup at TT by 89.0 ps
and hold at SS by 19.5 ps. The clock's mean arrival at the port registers
is 522.2 ps at SS, 406.3 ps at TT and 344.6 ps at FF, the port registers
lie within 12.0 ps of it, and the worst clock-pin slew at TT is 52.8 ps.
The drop is 1.729% on ``VDD``, at a repair buffer in the front band's neck,
and 1.852% on ``VSS``, at an activation register at the band's east end
(1.731% and 1.845% in run 17).

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (``VDD``) and 0.192% (``VSS``). Version 1.6d of
the sign-off command still measures no ``width_um`` or ``height_um`` on
either level (tried again with ``--only placement,goals`` on the cluster,
and in both full runs).

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +6.7 ps at SS (the weight port),
  hold +5.6 ps at FF (a scan input inside tiles 1, 2 and 3); shift mode
  +924.8 ps and +5.6 ps.
- ``make check-power-ratio``: PASS, idle 9.1% (16.6 of 183.1 mW), masked
  56.6% (103.6 of 183.1 mW).
- ``make check-ir-sum``: PASS, 2.407% (``VDD``) and 2.555% (``VSS``) at 1.25
  times full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.5 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

6. Open
=======

- The global route after the tree overflows by 194 tracks: 89 at tile 4's
  foot, 38 at the mouth below tile 5, 31 in the band east of the neck and
  28 in the neck. Each of these cuts carries about as many wires as its
  tracks (section 3); the straps' cut in the grid (S) read 109 tracks, but
  with another placement whose tree missed hold at the activation port.
  The specification's 12 um channels and the outline leave no wider band.
- Regions place the units in global placement and come off before the
  first legalization (run 17, section 3), and a change that moves the
  tree still moves the port registers' clocks by tens of picoseconds: in
  trial S the ECO's hold pass found no room beside 16 of the activation
  port's registers (section 3).
- The flow still repairs nothing on the global routes, although their
  estimate now reads within a tenth of the period of extraction: hold
  repair there (trial H, section 4) cost 2,342 buffers and 29 ps of setup
  before the ECO for no gain; setup repair there has not been tried, since
  the global routes read setup met.
