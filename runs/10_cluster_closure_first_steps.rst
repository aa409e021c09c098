.. =============================================================================
.. 10_cluster_closure_first_steps.rst  -  credits, skew, drop and tile DRC
.. =============================================================================

=======================================
Run 10: First Closure Steps at the Top
=======================================

Four causes that run 09 named were removed at their source: the weight
router's credit loop, the early clock of the branch registers, the feed
faults of the top's grid and the tile's M4 patches. Setup at the top is
still missed, now by the long hops and by the ECO stage's slew repair.

1. Changes
==========

- RTL (``dc0b2b6``, ``ef8c678``): the weight router's credit counts and the
  wake registers stand at the hub with the send decode, and the credit
  return is registered beside the tile and at the hub (Sadachbia-MXU
  Specification, section 5.3). The loop stays at six cycles and
  ``WL_DEPTH`` at 4. The design review gained row 19 for the wake.
- Clock tree (``67a01e3``): delay buffers before each branch clock gate aim
  its registers 40 ps after the hub's mean arrival.
- Grid (``fbe6db3``): M3 links to the rails under the notch edge's pins,
  two M5 straps per net over the spine, M7 straps at 5.4 um, wider M8 and
  M9 straps, and supply sources along each strap under its pad.
- Tile (``003a282``): one-cut vias join the memories' M4 rails, whose M4
  lies inside the rail, and the tile's last repair aims 5% under the slew
  limit.

2. Results
==========

Each trial below was taken from the floorplan to the final stage with the
same thread counts as the release (four, and eight for detailed routing).
Slack is the flow's own on extracted wires, at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Trial
     - Setup
     - TNS (ns)
     - Hold
     - Slew misses
     - Overflow
     - Router violations
   * - Run 09 (``9f2a540``)
     - -397.7
     - -130.2
     - +0.3
     - 0
     - 6,144
     - 0
   * - Credits and wake at the hub
     - -310.7
     - 
     - +0.4
     - 
     - 3,589
     - 0
   * - Same, new tile
     - -306.2
     - -145.8
     - +0.6
     - 1
     - 3,598
     - 0
   * - Same, designed drivers for the hub hops
     - -280.8
     - 
     - -0.4
     - 49
     - 6,098
     - 0
   * - Same as the second, branch skew and new grid (``fbe6db3``, taken)
     - -298.9
     - -56.5
     - +0.2
     - 18
     - 4,612
     - 0
   * - Taken, with designed drivers for the hub hops
     - -429.0
     - 
     - 
     - 
     - 5,914
     - 

The worst path of run 09, the credit count's own loop, is gone. The taken
run's estimates against its extracted detailed route
(``make correlate-cluster``, figures in ps)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          11.4    106.3      5.8    ideal    ideal    ideal
   cts           placement         -81.7     56.3      4.1    576.8    586.9    633.3
   route_global  global_route     -152.1    -34.8   -120.6    667.9    709.9    784.8
   route         extraction       -204.9     28.4    -28.4    593.7    607.7    662.7
   final         extraction       -298.9    -16.7      0.2    594.5    608.5    663.6

The estimates after the tree read the worst slack 123 ps better than
extraction and the 95th percentile 28 ps better. The global route's clock
estimate still reads the registers 74 to 122 ps late. The ECO stage takes
setup from -204.9 to -298.9 ps: with the case analysis on the test inputs
lifted, its slew repair on the routed wires adds about 2,000 buffers, which
cuts the pins over a limit from 4,300 to 1,345 but costs setup on the
paths it touches. Pricing the estimates with the kit's extraction rules
brought the global route's clock within 25 ps of extraction, but the
finished layouts came out worse (-423 and -485 ps) and the change was
not kept.

Designed drivers (BUFx12f in the spine, one repeater for tile 5, spacing
derived from M7's resistance and capacitance) cut the buffer delay of the
hub hops from 535 to 685 ps to 140 to 240 ps. Held on M5 to M7 the hub's
wires left the router 26,000 to 62,000 violations, and without a layer
range the result moved with placement (-280.8 and -429.0 ps above), so
they were not taken.

3. Drop and DRC
===============

Sign-off's drop check on a routed run of the new grid read 1.39% on VDD and
on VSS at full load (8.79 and 8.74 mV), against 4.12% and 4.03% in run 09,
with the worst points first moved off the notch edge's two top rails. The
M4.W.3 markers of run 09's cluster GDS were all 216 by 96 nm M4 patches of
the tile grid's two-cut vias on the memories' 96 nm rails. With one-cut
vias the cluster's sampled DRC on the same 336 windows, with the new tile
GDS merged into run 09's cluster, found none, and the tile's DRC found none
with four draws. The tile's own sign-off on ``003a282`` gave 28 checks
passed and the outline goals open (SIGNOFF OPEN), setup +17.5 ps, hold
+6.2 ps.

4. Not done
===========

The taken database has had no complete sign-off run of the cluster, so
``signoff.csv`` still holds run 09's figures. Flat timing, the power ratios,
the IR sum and the cluster's Liberty check were not repeated on it.
