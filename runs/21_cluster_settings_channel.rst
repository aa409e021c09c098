.. =============================================================================
.. 21_cluster_settings_channel.rst  -  settings below their copies
.. =============================================================================

=======================================================================
Run 21: The Register File's Settings below Their Copies, after the Tree
=======================================================================

Run 20 found that the band east of the front band's neck is filled by the
register file's settings, and that every way of moving them before the
tree moved the tree and, with it, the neck and the weight port. This run
moves them once the tree stands, so that the placement and the tree of
every other register stay run 19's, and fixes the two slew misses that the
move brought out. The trials start from ``212d182`` (the flow of run 19);
the tile is unchanged.

1. Changes
==========

Settings below their copies (``7113ddc``)
  Job control's copies of the thresholds and column masks stand together at
  the front end's west end (x 228 to 239 um in run 19). Once the tree
  stands, the register file's 140 threshold and mask registers, each with
  the gate that holds its value, move from the east band to the channel
  between tiles 2 and 3, straight below the copies they feed, so that each
  wire rises over tile 3 on M7. Each group that shared a clock buffer gets
  a copy of that buffer beside it, on the same input, and the 294 buffers
  on the old wires are removed for the repairs that follow.

Tile output wires held (``6e0c5ca``)
  Each two-pin net from a tile output is held to 1.1 times its span plus
  5 um before the global route, since a tile's output stage drives its wire
  alone.

Scan enable and tile outputs in the ECO (``161adab``)
  The scan enable stays free of its case analysis until the slews are
  repaired after the ECO's rounds, and a cell on a tile output whose slew
  still reads over 310 ps at SS moves to the free site nearest the pin.

2. Trials
=========

Overflow is the global route's after the tree, in tracks, by the places of
run 19. Every trial keeps run 19's placement, so its trial route before the
tree reads 277 tracks, as run 19's does. Slacks are the flow's final and,
where run, ``signoff run --only slack,electrical,clocks,ir``, in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 7 7 7 7 14 14

   * - Build
     - In all
     - Neck
     - Band east
     - Mouth
     - Foot
     - Other
     - Flow setup / hold
     - Sign-off setup / hold
   * - Run 19 (``8b6d07a``)
     - 99
     - 36
     - 32
     - 8
     - 10
     - 13
     - +3.5 / +9.2
     - +5.2 / +8.0
   * - T5, settings moved, clock buffers copied
     - 37
     - 27
     - 0
     - 0
     - 3
     - 7
     - +7.4 / +2.8
     - +5.1 / +1.8, slews fail
   * - T5b, settings moved on their own clock buffers, ECO and route changes
     - 44
     - 27
     - 0
     - 3
     - 3
     - 11
     - +3.5 / +2.3
     - +2.1 / +2.1, clock slews fail
   * - T5c, T5b with the clock buffers copied
     - 33
     - 24
     - 0
     - 0
     - 0
     - 9
     - +5.2 / +8.0
     - +5.6 / +7.1, slews fail
   * - T5d, T5c with tile 5's first cells by pin height
     - 41
     - 31
     - 0
     - 1
     - 1
     - 8
     - -2.9 / +7.1
     - not run
   * - T5e, T5c with the ECO's tile output move (taken)
     - 33
     - 24
     - 0
     - 0
     - 0
     - 9
     - +5.2 / +8.0
     - +5.6 / +7.2, all pass

T5, the first form
  The band east of the neck and the mouth cleared, and sign-off's timing
  passed, but its electrical check read 23 pins over the 320 ps slew limit
  at SS: the output FIFO's clock-gate scan-enable net (0.512 ns), the scan
  enables of branch 1's weight registers (0.431 ns) and two of tile 5's
  result outputs (``rs_data[191]`` 0.340 ns). The scan-enable wires had
  been moved by the cells that the ECO adds after its rounds, whose slew
  repair then ran with the scan enable held by case analysis, so that the
  timer gave those nets no wire slew. ``rs_data[191]`` took 57.8 um of wire
  for the 45.8 um of run 19.

T5b, without the clock buffer copies
  With the scan enable free through the slew repair and the tile output
  wires held, the electrical check passed. Left on their own clock buffers
  in the east band, the moved registers read 175.7 ps of clock slew at TT
  (``u_regs.thresh_q[30]``, 136 pins over the 60 ps limit).

T5c and T5e
  With the clock buffer copies back, clocks passed again (51.5 ps at
  worst), and four of tile 5's result wires still came out 8 to 18 um longer
  than in run 19, at up to 327.5 ps (``rs_data[139]``), although held to
  their bound: the routers take the bound as a goal. T5d, which gave the
  first cells of tile 5's highest pins the nearest rows below the stretch,
  met those slews but moved the weight port's window (-2.9 ps of setup at
  ``u_wload.skid_q[107]``), so the ECO instead moves only the cells on
  tile outputs that still read slow: in T5e it moved four buffers
  (``rebuffer13474``, ``13484``, ``13492`` and ``13523``), and sign-off's
  slack, electrical, clock and drop checks passed (setup +5.6 ps, hold
  +7.2 ps, clock slew 51.5 ps, port skew 15.6 ps, drop 1.76% and 1.89%).

3. Run of record
================

Build of ``161adab`` (``make route-cluster gds-cluster groute-cluster``,
then ``make handoff equiv-cluster views``; the Liberty views changed, the
LEF did not), the same databases as T5e. The global route after the tree
overflows by 33 tracks (neck 24, 8 in the channel west of the inner corner
at x 96 to 120 um, 1 at the corner), the trial route before it by 277. The tree stage moved 140
registers and their gates, copied 10 clock buffers and removed 294 others,
and its repair added 901 hold cells (877 in run 19); the ECO moved four
buffers towards tile 5's outputs. The flow's final setup is +5.2 ps and
hold +8.0 ps at FF, with no router violation, 38,740 cells (36,634 in
run 19) and 11.4% of them SLVT. ``signoff run signoff/mxu_cluster.toml
--record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.760% VDD, 1.893% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.9 mW)
   SIGNOFF OPEN mxu_cluster (not signed off): 28 passed; open: levels, goals;
   not applicable: frozen, antenna, faults, record

Setup at SS passes by 5.6 ps at the weight port (``wgt_data[65]`` into
``u_wload.main_q[65]``) and hold at FF by 7.2 ps (``wgt_data[71]`` into
``u_wload.skid_q[71]``); setup at TT by 89.6 ps and hold at SS by 20.4 ps.
The clock's mean arrival at the port registers is 522.5 ps at SS, 407.8 ps
at TT and 346.7 ps at FF, the port registers lie within 15.6 ps of it, and
the worst clock-pin slew at TT is 51.5 ps (``tile_col_mask[47]``). The
drop is 1.760% on ``VDD``, at a repair buffer in the neck, and 1.893% on
``VSS``, at a south hop buffer in the front band (1.700% and 1.882% in run
19).

``make correlate-cluster`` on the run of record, in ps (clock columns: the
top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   cts           placement          68.2    128.9    -16.8    485.6    488.6    516.9
   route_global  global_route      -47.1     97.3    -22.5    482.8    499.0    534.4
   route         extraction         21.0     97.4    -22.2    496.5    507.3    538.9
   final         extraction          5.2     87.1      8.0    496.5    507.3    539.0

   less route
   cts           placement          47.2     31.5      5.4    -10.9    -18.7    -22.0
   route_global  global_route      -68.1     -0.1     -0.3    -13.7     -8.3     -4.5

On the global routes the worst setup now reads 68.1 ps below extraction
(25.4 ps in run 19), just over a tenth of the period (66.7 ps): the global
route led ``u_wload.main_q[131]`` to branch 5 over 355 um for a 246 um
distance, which the detailed route did not follow. Its 95th percentile,
hold and clock read within 13.7 ps.

The tile's run on the same build (``signoff run signoff/mxu_tile.toml``):
SIGNOFF OPEN, 29 passed, open on the outline goals alone, setup +17.5 ps,
hold +6.2 ps, drop 0.197% (``VDD``) and 0.192% (``VSS``). Version 1.6d of
the sign-off command still measures no ``width_um`` or ``height_um`` on
either level.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +5.2 ps at SS (the weight port),
  hold +5.6 ps at FF (a scan input inside tiles 0, 3 and 5); shift mode
  +935.7 ps and +5.6 ps.
- ``make check-power-ratio``: PASS, idle 9.3% (17.0 of 183.5 mW), masked
  56.7% (104.1 of 183.5 mW).
- ``make check-ir-sum``: PASS, 2.446% (``VDD``) and 2.606% (``VSS``) at 1.25
  times full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.4 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-cluster``: equivalent.

4. Open
=======

- The global route after the tree overflows by 33 tracks, 24 of them in
  the front band's neck, where 470 or more nets cross 12 um of band (runs
  19 and 20).
- The global route's estimate of the worst setup reads 68.1 ps below
  extraction, just outside a tenth of the period, on a weight hop that the
  global route led round the neck and the detailed route did not.
- The settings move after the tree is a repair of a placement that does not
  put them there itself; placement by regions that stay is still not met
  (run 20).
- The tile output move in the ECO acts only where a wire came out long; its
  first cell cannot stand in the row-free stretch beside tile 5, so a longer
  detour there would still miss.
