.. =============================================================================
.. 20_cluster_front_band_settings.rst  -  settings out of the front band
.. =============================================================================

=====================================================================
Run 20: Settings out of the Front Band, the Neck Again (Not Taken)
=====================================================================

Run 19 left the global route after the tree 99 tracks over capacity, 36 of
them in the front band's neck beside the inner corner and 32 in the band
east of it. This run finds what fills the band east of the neck, tries four
ways of taking it out and two more changes at the neck. None was taken.
Where the settings moved before the tree, the neck rose by more than the
band east fell, and moved after the tree they crowded the band east
instead. The flow, the databases of record and the released views stay run
19's (``8b6d07a``). Every trial starts from the head of main, ``69f2dde``,
with the tile unchanged.

1. What crosses the band east of the neck
=========================================

On run 19's routes 450 nets cross the front band at x 283 um. Traced back
through buffers, 157 come from the splitter's and compactor's gates, 41
from the ingress registers, 39 from the compactor's dense registers and 63
from the register file's settings (32 column mask bits, 25 threshold bits
and 6 bits of the row count). Job control's copies of the same settings add
30 (19 masks, 11 thresholds).

The register file stands in the east band, below the front band's east
end. Job control's 96 threshold copies and 48 mask copies stood together
at x 228 to 239 um, the west end of the front end's region, next to the
hub. Each lane's threshold therefore ran from the band's east end to its
west end, and back east to its lane.

2. Trials
=========

Overflow is the global route's after the tree, in tracks, by the places of
run 19 (neck: x 180 to 192 um, band east: x 252 to 300 um, both in the front
band; mouth and foot as in run 19). Slacks are the flow's final, in ps.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 10 9 9

   * - Build
     - In all
     - Neck
     - Band east
     - Mouth
     - Foot
     - Other
     - Trial route
     - Final setup
     - Final hold
   * - Run 19 (``8b6d07a``)
     - 99
     - 36
     - 32
     - 8
     - 10
     - 13
     - 277
     - +3.5
     - +9.2
   * - S2, settings by region in the channel between tiles 2 and 3
     - 129
     - 74
     - 0
     - 43
     - 0
     - 12
     - 503
     - -3.8
     - -2.8
   * - S4, settings moved there after global placement
     - 161
     - 71
     - 43
     - 17
     - 8
     - 22
     - 444
     - +7.0
     - +9.8
   * - T2, both threshold copies fixed under their lanes
     - 124
     - 84
     - 13
     - 3
     - 14
     - 10
     - 437
     - -0.4
     - +8.0
   * - T4, both threshold copies moved under their lanes after the tree
     - 543
     - 34
     - 352
     - 12
     - 118
     - 27
     - 277
     - +3.3
     - +2.1
   * - T3, T2 with the weight router held east of x 192 um
     - 489
     - 76
     - 15
     - 7
     - 14
     - 377
     - not run
     - not run
     - not run
   * - W, weight pins 12 um further from the inner corner
     - 231
     - 74
     - 2
     - 9
     - 16
     - 130
     - 309
     - -19.2
     - -24.1

S2, settings by region
  The register file's threshold bits went to a region in the channel
  between tiles 2 and 3, under the activation pins, and its mask bits to a
  region in the same channel below the mask hops, so that their wires to
  job control rise over tile 3 on M7. The band east of the neck cleared.
  The tree changed with the placement, and the weight port's window closed:
  setup -3.8 ps at SS (``wgt_addr[2]`` into ``u_wload.skid_q[130]``, whose
  clock came 68.6 ps before the port's reference at SS, about 52 ps of it
  the derates on two paths that share nothing) and hold -2.8 ps at FF
  (``wgt_data[75]`` into ``u_wload.skid_q[75]``, clocked 61.3 ps after the
  reference). An earlier form (S) that also moved job control's mask
  copies and live flags read setup -100.9 ps on the global route, since
  job control's state logic reads the live flags in the front band.

S4, settings moved after global placement
  The same registers were moved, after global placement, below the middle
  of their loads in the front band, so that the rest of the placement
  stayed the placer's. The band east of the neck kept 43 tracks, since job
  control's copies still stood at the west end of the front end. The flow
  ended at +7.0 and +9.8 ps, with 38,838 cells (36,634 in run 19), 966 hold
  cells after the tree (877) and no router violation.

T2, thresholds under their lanes
  Each lane's two threshold copies were fixed while the placer ran, job
  control's in the front band's lowest rows under the lane's pins and the
  register file's in the channel straight below, and legalized with the
  other cells after it. At x 283 um 434 nets crossed the band (450).

T4, thresholds moved after the tree
  To keep run 19's placement and tree, the same 192 registers, each with the
  gate that holds its value, were moved once the tree stood, and the
  placement was legalized again. The neck stayed as in run 19 (34 tracks),
  but the band east of it overflowed by 352 tracks at x 258 to 294 um: job
  control's 96 registers and their 96 gates went into the band's lowest
  rows, which were already full, and the legalization pushed their
  neighbours aside along the band. Job control's copies also kept their clock buffers at the
  front end's west end. The flow ended at +3.3 and +2.1 ps.

T3 and W, the weight router east of the neck
  Holding the weight router's registers east of x 192 um (T3) moved the
  overflow there (344 tracks at x 192 to 204 um), as emptying the neck of
  rows did in run 17 (trial N); a repeat of N on S2 gave 1,091 tracks at the
  same place. T3 was stopped at the ECO. Moving the weight pins 12 um east
  (W) left 730 cells in the neck (895 in run 19), and the neck overflowed as
  much.

3. What the trials show
=======================

- The band east of the neck is filled by the settings that the front end
  takes from the register file. Taking them out of the band clears it (S2)
  or nearly so (T2).
- The neck is filled by the wires that cross it, as run 19 found with
  trial P. In the routed trials 481 to 496 nets crossed it at x 186 um
  (470 in run 19), whatever stood in it. The extra nets were the weight
  router's own gates and skid registers, which stood on both sides of the
  cut. In every trial that moved the settings before the tree, the neck
  read 71 to 84 tracks.
- Each trial moved the tree and, with it, the weight port's window, which
  spans about 13 ps at sign-off (run 19). Final setup ranged from -19.2 to
  +7.0 ps across the trials.

A repeat of trial N (S2 with no rows in the neck) also met the flow's
guard on the tiles' result hold: the tile clock pins landed at 191 to 199 ps
for an aim of 200 ps (17 to 33 ps after the aim in run 19), tile 4's results read -60.1 ps
of hold at FF, and its fourth delay buffer left them at +1.4 ps, short of
the target, so the tree stage stopped. The guard stands as it is. Run 19's
build does not reach it.

The sign-off command's version 1.6d still measures no ``width_um`` or
``height_um`` (tried again this run with ``--only placement,goals`` on the
tile).

4. Open
=======

- The global route after the tree still overflows by 99 tracks (run 19).
  Taking the settings out of the front band clears the band east of the
  neck but does not reach the neck, where 470 or more nets cross 12 um of
  band (in run 19's detailed route they took 144 M2, 210 M4 and 134 M6
  tracks at x 186 um, beside via stacks on every rail at each strap). The
  neck's drop is already the cluster's worst on ``VDD`` (1.700%), so the
  grid there cannot give up stacks.
- Placement does not yet repeat as the closure plan asks. Moving 192
  registers (T2) moved the neck's overflow by 48 tracks and the flow's
  final setup by 3.9 ps.
