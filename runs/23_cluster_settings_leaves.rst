.. =============================================================================
.. 23_cluster_settings_leaves.rst  -  settings clock leaves, cluster signed off
.. =============================================================================

=====================================================================
Run 23: Settings Clock Leaves by Stretch, the Cluster Signed Off
=====================================================================

Run 22 left the cluster's sign-off open on eight clock pins of the
register file's column masks (61.8 ps of slew at TT against 60 ps). This
run gives the settings registers that the clock tree stage moves to the
channel one clock buffer copy for each stretch of the channel, fed from
the nearest leaf of the same clock, and tightens two ECO steps that the
new tree exposed. The RTL, the synthesized netlist, the floorplan and the
placement are those of run 22; the layout was run again from the clock
tree stage. The cluster's own equivalence check now goes in two steps and
is decided. The tile is unchanged since run 22.

1. Changes
==========

Settings clock copies (``2ae77e5``)
  The tree stage moves 127 settings registers below job control's copies,
  as in runs 21 and 22. Each group of them that shared a clock leaf is cut
  into stretches of at most 50 um along the channel, and each stretch gets
  its own copy of the leaf buffer, placed among its registers, on the input
  of the leaf of the same clock nearest to it: 18 copies where run 22 had
  8. The procedure moved from the stage's common script into the clock
  tree stage, which alone calls it.

Port register clocks in the ECO (``2ae77e5``)
  Port registers whose clock reads more than 28 ps (32 ps before) early
  against the port registers' mean at SS get SLVT buffers before their
  clock pins.

Tile inputs in the ECO (``2ae77e5``)
  The loads of a net into a tile input whose slew reads over 270 ps get a
  buffer halfway between the net's driver and the pin.

Equivalence in two steps (``83bc126``)
  ``make equiv-cluster`` compares the RTL with the netlist of the
  floorplan, and that netlist with the routed one, each in the checker's
  mode replace. ``make equiv-cluster-bad`` runs the second step on a copy
  of the routed netlist with its first output buffer made an inverter and
  fails unless the checker finds the difference.

2. Trials
=========

Each row is one build from the clock tree stage on the placement of run 22,
judged with ``signoff run signoff/mxu_cluster.toml --only
slack,electrical,clocks``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Build
     - Setup SS, hold FF (ps)
     - Clock slew TT (limit 60 ps), port skew SS (limit 33.3 ps)
     - Electrical
   * - Copies per 50 um stretch on the old leaf's input, port clocks from
       32 ps
     - -20.0 (``u_regs.col_mask_q[36]`` into job control's copy), +3.5
     - pass; 35.3, 7 registers over
     - 2 pins over: the inputs of the two copies at x 172 um, 327 ps
       (limit 320)
   * - Copies on the nearest leaf's input, port clocks from 28 ps
     - +7.3, +4.1
     - pass; pass
     - 1 pin over: ``u_tile0/scan_en``, 313.0 ps at FF (limit 300.2 ps,
       the tile view's)
   * - The above, with tile inputs over 270 ps buffered (taken)
     - +7.9, +7.6
     - 52.5; 26.8
     - pass
   * - Settings moved to the channel before the tree, their leaves left to
       the tree builder
     - stopped in the tree stage: tile 4's result outputs still missed
       hold after the stage's limit of 4 delay buffers at its clock pin
     - not run
     - not run

Stretch copies on the old input
  All of the settings' old leaves hang on one net of the tree, driven from
  x 337 um, y 177 um in the east band. The copies for the two stretches at
  x 172 um stood 228 um of wire from that driver, their inputs read 327 ps
  of slew, and the late clock at those registers cost the paths into job
  control's copies 20 ps. A clock leaf of the front band's tree stands
  6 um from them, and the copies on its input have short inputs; the other
  stretches keep the old input (their nearest leaf), as in run 22.

Port skew
  At 32 ps the ECO left seven port registers that sign-off read more than
  33.3 ps early, the worst a result register at 35.3 ps; from 28 ps it
  delayed five groups of them (40 registers) and sign-off reads 26.8 ps.

Tile 0's scan enable
  The repairs drive tile 0's scan enable and one buffer beside it through
  174 um of wire from a BUFx24 buffer 100 um to the west. The flow read
  310.6 ps there, above the 301.4 ps that the tile's SS view allows (300.9
  and 300.2 ps at TT and FF), and its slew report listed no miss. A BUFx8
  halfway along the wire clears it.

3. Run of record
================

Build of ``2ae77e5`` (``make route-cluster gds-cluster``, then ``make
handoff views``; the Liberty views changed, the LEF did not). The trial
route of the placement overflows by 1,112 tracks, as in run 22, and the
global route after the tree by 616. The tree stage moved 127 settings
registers and their gates, made 18 clock buffer copies and removed 236
buffers; the ECO added 119 hold cells after its rounds and 69 in its last
pass, moved one cell towards a tile output, buffered one tile input and
delayed the clocks of five groups of port registers. The flow's final
setup at SS is +7.2 ps and hold at FF +8.5 ps, with no router violation,
38,381 cells and 13.3% of them SLVT. ``signoff run signoff/mxu_cluster.toml
--record`` gave::

   PASS  slack        48 of 48 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed  (1.587% VDD, 1.839% VSS, limit 2.1%)
   PASS  power        4 of 4 items passed  (571.0 mW)
   PASS  mutants      2 of 2 items passed  (30 of 30, 18 of 20 in control)
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna,
   faults, record

Setup at SS passes by 7.9 ps at the weight port (``wgt_data[84]`` into
``u_wload.main_q[84]``) and hold at FF by 7.6 ps (a scan input of the
output FIFO, ``u_outfifo.out_data_q[219]``); setup at TT by 84.5 ps and
hold at SS by 27.3 ps. The clock's mean arrival at the port registers is
516.8 ps at SS, 417.3 ps at TT and 365.7 ps at FF, and the port registers
lie within 26.8, 25.4 and 25.2 ps of it. The worst clock pin slew at TT is
52.5 ps. Coverage of the cluster's bench is 99.7% of lines and 98.9% of
branches.

The tile's run of record stays that of run 22 (SIGNOFF PASS, setup
+17.5 ps, hold +6.2 ps); its RTL, netlist and layout have not changed.

The project's own checks on the same build:

- ``make check-flat-timing``: PASS, setup +7.20 ps at SS (``wgt_data[84]``
  into ``u_wload.main_q[84]``), hold +5.56 ps at FF (a scan input inside
  the tiles); shift mode +904.47 and +5.56 ps.
- ``make check-power-ratio``: PASS, idle 9.4% (17.2 of 183.6 mW), masked
  56.8% (104.2 of 183.6 mW).
- ``make check-ir-sum``: PASS, 2.230% (``VDD``) and 2.539% (``VSS``) at 1.25
  times full load, limit 3%.
- ``make check-liberty-model``: PASS, no port of 760 beyond 2.2 ps.
- ``make check-reset-x``, ``check-scan-tile``, ``check-scan-cluster``: PASS.
- ``make equiv-tile``: equivalent. ``make equiv-cluster``: equivalent in
  both steps. ``make equiv-cluster-bad``: the changed netlist ends without
  an answer (exit code 2) on a difference at ``res_data[82]`` that the
  checker could not trace from a power-up, which the target takes as found.

``make correlate-cluster`` on the run of record, in ps (clock columns: the
top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   cts           placement          54.6    131.4     -7.7    447.1    449.4    481.0
   route_global  global_route      -12.8     89.4    -51.5    477.9    508.8    547.9
   route         extraction        -65.7     87.4    -46.8    471.8    505.6    543.5
   final         extraction          7.2     70.1      8.5    471.9    505.7    543.7

The global route's estimate of the 95th percentile of setup reads 2.0 ps
from the detailed route's extraction, hold 4.7 ps and the clock within
6.1 ps; its worst setup end reads 52.9 ps better than the route, whose
worst ends the ECO's rounds repair.

4. Open
=======

- The global route after the tree overflows by 616 tracks, most of it in
  the front band's neck (run 22); the detailed route closes it with no
  violation.
- The readiness code starts at 00 in four-state simulation only, so the
  reset check from an unknown start does not see it start unknown.
- With one step from the RTL to the routed netlist the cluster's
  equivalence check ended without an answer in two of three runs on the
  same inputs of run 22; the two steps are decided in seconds.
