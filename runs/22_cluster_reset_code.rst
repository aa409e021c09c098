.. =============================================================================
.. 22_cluster_reset_code.rst  -  the reset handshake's readiness code
.. =============================================================================

=================================================================
Run 22: The Reset Handshake's Readiness Code, Both Levels Again
=================================================================

Two faults were mended in the RTL. A core reset that began soon after a
release counted the previous reset's returned ``core_ready`` low and left
reset early, and the tile's assertions never armed after a reset held from
the first edge. Each mend has its own test (``reset_pulse_distance`` in the
cluster bench, ``make test-tile-checks``), each seen to fail on the RTL
before it. The tile's netlist is unchanged, so its layout of ``003a282``
stands and was signed off again on the new RTL. The cluster was laid out
again from synthesis.

1. Changes
==========

Readiness code (``cd970e4``)
  ``core_ready`` crosses to the APB side as a two-bit Gray code, each bit
  through its own synchronizer and back, and the hold counts only once the
  returned code equals the core's own (Sadachbia-MXU Specification, section
  8.2). Synthesis gives five registers more (two code bits for one ready
  flip-flop, eight synchronizer flip-flops for four). The code has no
  reset.

Tile checks (``1dfe146``)
  The check enables count reset edges along marked words. The synthesized
  tile netlist is byte for byte the one of the RTL before.

Last hold cells in the ECO (``29d2354``)
  The routed design is extracted once more as sign-off extracts it, ends
  under the hold target get a hold cell, and the cells are legalized and
  routed.

Port clocks and leaf sizes in the ECO (``b4cb4d3``)
  Port registers whose clock reads more than 32 ps before the mean of the
  port registers at SS get SLVT buffers before their clock pins, and a
  clock leaf buffer whose registers read over 66 ps at SS is upsized until
  they do not, where one size was the rule before. The last hold pass aims
  at 10 ps.

2. The new netlist in the old floorplan
=======================================

The five registers renumber the synthesized nets, and the global placement
came out different from run 21's although the floorplan, regions and
settings are the same. The overflow at the front band's neck rose, because
more nets cross it: a cut across the band at x 185 um (y 226 to 240 um) is
crossed by 533 nets against 483, 21 of them from the register file's column
masks towards job control's copies, and the gather's request hub (29
registers) stands 30 to 50 um east of the inner corner inside the hub region
instead of at the corner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - Trial route
     - After the tree
     - Cut at the neck
   * - Run 21 (``161adab``)
     - 277
     - 33
     - 483
   * - Run 22
     - 1,112
     - 659
     - 533
   * - Trial: the request hub in a region of its own at the corner
     - 1,224
     - not run
     - 519

The trial with the request hub held at the corner was not taken. The
detailed route closes the overflow with no violation in every build below.

3. Closure
==========

Each row is one build of the ECO on the same routed database, judged with
``signoff run signoff/mxu_cluster.toml --only slack,electrical,clocks,ir``.
Electrical and IR passed in every row that was run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ECO
     - Setup SS, hold FF (ps)
     - Port skew SS (limit 33.3 ps)
     - Clock slew TT (limit 60 ps)
   * - As in run 21
     - +1.9, -1.8
     - 37.6
     - 61.7
   * - Last hold cells, 5 ps target
     - +1.9, +5.7
     - 37.6
     - 61.7
   * - Settings leaves split into groups of 40 um, port clocks
     - setup -42.6 on the ECO's extraction; sign-off not run
     - not run
     - not run
   * - Port clocks, leaf sizes, last cells at 5 ps
     - +1.0, -1.7
     - pass
     - 61.8
   * - Port clocks, leaf sizes, last cells at 10 ps (taken)
     - +1.0, +6.2
     - pass
     - 61.8
   * - The above with distant settings registers moved to their leaf
     - setup -14.5
     - not judged
     - not judged

Hold at tile 5's result stage
  A hold cell placed before ``u_gather.g_stage[3].data_q[16]`` for 8.1 ps
  read -1.8 ps at sign-off once the slew repair and the moves towards tile
  outputs had followed it (a buffer moved towards ``rs_data[107]``, which
  read 535 ps of slew). The last pass on sign-off's extraction read -1.7 ps
  there, in agreement. At a 5 ps target its own cells and their route left
  the register -1.7 ps again in a later build, so the target is 10 ps (91
  cells in the build taken).

Port skew
  The core reset synchronizer's two flip-flops, on a clock leaf beside
  tile 0's branches, arrived 37.6 ps before the port registers' mean. SLVT
  buffers before their clock pins bring them to 3.4 ps before it in the
  flow (479.2 to 514.5 ps against 517.9 ps), and the gather's chain
  registers on two gate copies, 32.9 and 33.5 ps early in the flow, to
  within 7.4 ps.

Clock slew at the settings
  Eight column-mask registers whose loads lie at the inner corner stand at
  x 172 um, 83 um west of their leaf buffer (``clkbuf_settings_2``), and
  read 61.8 ps at TT. The miss is the wire's: BUFx24 in place of BUFx16f
  changed it by 0.1 ps. Giving each group of registers its own copy of
  the buffer on the same input moved their clock by up to 135 ps and the
  paths to job control's copies failed by 42.6 ps; moving the distant
  registers to 40 um from the buffer left their outputs on the buffer trees
  that the repair had built for the old places, which run east to x 338 um
  and back, and the copy of ``col_mask_q[34]`` failed by 14.5 ps. Neither
  was taken, and the miss stands in the pending list.

4. Run of record
================

Build of ``b4cb4d3`` (``make route-cluster gds-cluster``, then ``make
handoff views``; the Liberty views changed, the LEF did not). The trial
route overflows by 1,112 tracks and the global route after the tree by 659.
The tree stage moved 127 settings registers and their gates, copied 8 clock
buffers and removed 236 others; the ECO added 135 hold cells after its
rounds and 91 in its last pass, moved no cell towards a tile output, and
delayed three clock leaves of port registers. The flow's final hold at FF
is +7.2 ps and its setup at SS reads -0.0 ps at the weight port on its own
extraction, with no router violation, 38,213 cells and 12.8% of them SLVT;
the flow also reads ``u_tile5/rs_data[133]`` at 324.5 ps of slew, where
sign-off's electrical check reads no pin over 318.1 ps. ``signoff run
signoff/mxu_cluster.toml --record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 61.828 ps (at most 60), u_regs.col_mask_q[34]$_DFFE_PP_/CLK; 8 of 9388 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.584% VDD, 1.847% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (570.7 mW)
   PASS  levels       (mxu_tile PASS)
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN mxu_cluster (not signed off): 29 passed; open: clocks;
   not applicable: frozen, antenna, faults, record

Setup at SS passes by 1.0 ps at the weight port (``wgt_data[64]`` into
``u_wload.skid_q[64]``) and hold at FF by 6.2 ps (``wgt_data[112]`` into
``u_wload.skid_q[112]``); setup at TT by 84.2 ps and hold at SS by 27.8 ps.
The clock's mean arrival at the port registers is 516.4 ps at SS, 416.9 ps
at TT and 365.4 ps at FF, and the port registers lie within 29.0 ps of it.
Coverage of the cluster's bench is 99.7% of lines and 98.9% of branches
(the four branches not taken include the test-mode choice of the release in
the reset block, which the functional bench never selects). Mutants: 30 of
30, 18 of 20 in control logic.

The tile's run on the same RTL (``signoff run signoff/mxu_tile.toml``):
SIGNOFF PASS, 30 passed, setup +17.5 ps, hold +6.2 ps, drop 0.197%
(``VDD``) and 0.192% (``VSS``), 91.1 mW; coverage 100%, mutants 27 of 30 and
16 of 20.

The project's own checks on the same build:

- ``make check-flat-timing``: FAIL, setup -0.03 ps at SS at the weight port
  (``wgt_data[64]``), on the hand-off parasitics, where sign-off's
  extraction reads +1.0 ps; hold +5.56 ps at FF, shift mode +894.64 and
  +5.56 ps. Before this run the check printed one decimal and took -0.0 for
  a pass; it now prints hundredths and fails a rounded negative.
- ``make check-power-ratio``: PASS, idle 9.3% (17.0 of 183.4 mW), masked
  56.7% (104.0 of 183.4 mW).
- ``make check-ir-sum``: PASS, 2.226% (``VDD``) and 2.549% (``VSS``) at 1.25
  times full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.2 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-tile``: equivalent. ``make equiv-cluster``: INCONCLUSIVE, no
  relation between the registers found (listed in ``signoff/pending``).
- ``make test``, with ``reset_pulse_distance`` at seeds 1 to 3 and the
  tile's assertion runs: PASS.

``make correlate-cluster`` on the run of record, in ps (clock columns: the
top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   cts           placement          47.4    130.4     -7.0    447.1    449.6    479.2
   route_global  global_route      -21.3     85.3    -46.2    473.7    500.8    535.7
   route         extraction       -279.7     81.3    -46.3    472.6    504.2    538.5
   final         extraction         -0.0     64.4      7.2    472.8    504.5    538.7

The detailed route before the ECO reads one end 279.7 ps short, which the
ECO's rounds repair, so the differences against that stage say little in
this run. The global route's estimate of the 95th percentile, hold and clock
read within 4.0 ps of the route's extraction.

5. Open
=======

- Eight clock pins of the register file's column masks read 61.8 ps of
  slew at TT against 60 ps (section 3); the cluster's sign-off is open on
  them.
- The weight port's window leaves 1.0 ps of setup at sign-off and reads a
  fraction of a picosecond below zero on the flow's own extraction and in
  the flat timing check.
- The global route after the tree overflows by 659 tracks, most of it in
  the front band's neck; the new placement sends 50 more nets across it.
- ``make equiv-cluster`` returns no answer on this netlist: with the mode
  settled, the reset named and the scan inputs tied low it still found no
  relation, while the floorplan's netlist, before the scan chains, is
  proved in seconds. Sign-off's equivalence and RTL checks pass, and CI
  runs them in its place.
- The readiness code starts at 00 in four-state simulation only, so the
  reset check from an unknown start does not see it start unknown.
