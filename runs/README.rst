.. =============================================================================
.. README.rst  -  table of layout and sign-off runs
.. =============================================================================

====
Runs
====

1. Run table
============

Each run that decided something is listed below with the stage it reached.
Slack is at SS for setup and at FF for hold, in ps. Overflow is the global
router's count of tracks over capacity, and the DRC count is the router's
own check after detailed routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 11 17 9 9 9 11 7 11 10

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - 01
     - both
     - synthesis
     - -52 / +2
     - 
     - 
     - 
     - 
     - 
     - ``b3b0bb1``
   * - 02
     - tile
     - placement
     - +14.7
     - 0
     - 
     - 
     - 
     - 6,649
     - ``75fc8bf``
   * - 03
     - cluster
     - trial global route
     - -30.0
     - -224.8
     - 
     - 285,000
     - 
     - 
     - ``bd72e22``
   * - 04
     - cluster
     - trial global route
     - +1.5 / -79.2
     - 0 / -11,391
     - 
     - 24,798
     - 
     - 6,470
     - ``9a0668c``
   * - 05
     - tile
     - GDS, sign-off
     - +11.2
     - 0
     - +6.3
     - 0
     - 0
     - 7,295
     - ``685fc54``
   * - 07
     - cluster
     - trial global route
     - +4.4 / -90.1
     - 0 / -4,338
     - 
     - 27,306
     - 
     - 
     - trial on ``fb80d36``
   * - 08
     - cluster
     - trial global route
     - +0.7 / -51.9
     - 
     - 
     - 3,285
     - 
     - 
     - ``d791eb3``
   * - 09
     - cluster
     - GDS, sign-off
     - -397.7
     - -130,239
     - +0.3
     - 6,144
     - 0
     - 6,537
     - ``9f2a540``
   * - 10
     - cluster
     - GDS
     - -298.9
     - -56,479
     - +0.2
     - 4,612
     - 0
     - 6,344
     - ``fbe6db3``
   * - 11
     - cluster
     - sign-off
     - -55.4
     - -8,851
     - 0.0
     - 4,320
     - 0
     - 6,308
     - ``69188f3``
   * - 12
     - cluster
     - sign-off
     - -7.2
     - -7
     - +2.9
     - 5,356
     - 0
     - 6,216
     - ``9e770d2``
   * - 13
     - cluster
     - sign-off
     - +5.2
     - 0
     - +5.3
     - 5,356
     - 0
     - 6,217
     - ``dc974d9``
   * - 14
     - cluster
     - sign-off
     - +5.4
     - 0
     - +5.1
     - 5,356
     - 0
     - 6,224
     - ``f935864``
   * - 15
     - cluster
     - sign-off
     - +5.1
     - 0
     - +3.9
     - 1,612
     - 0
     - 6,307
     - ``fa14d56``
   * - 16
     - cluster
     - sign-off
     - +4.4
     - 0
     - +3.5
     - 755
     - 0
     - 6,420
     - ``84c65d9``
   * - 17
     - cluster
     - sign-off
     - +2.5
     - 0
     - +8.3
     - 666
     - 0
     - 6,256
     - ``99d5f1a``
   * - 18
     - cluster
     - sign-off
     - +6.7
     - 0
     - +9.1
     - 194
     - 0
     - 6,245
     - ``0e123dc``
   * - 19
     - cluster
     - sign-off
     - +3.5
     - 0
     - +9.2
     - 99
     - 0
     - 6,234
     - ``8b6d07a``
   * - 20
     - cluster
     - final (trial S4, not taken)
     - +7.0
     - 0
     - +9.8
     - 161
     - 0
     - 6,379
     - ``69f2dde`` with S4
   * - 21
     - cluster
     - sign-off
     - +5.2
     - 0
     - +8.0
     - 33
     - 0
     - 6,363
     - ``161adab``
   * - 22
     - cluster
     - sign-off
     - -0.0
     - -0.0
     - +7.2
     - 659
     - 0
     - 6,379
     - ``b4cb4d3``
   * - 23
     - cluster
     - sign-off
     - +7.2
     - 0.0
     - +8.5
     - 616
     - 0
     - 6,395
     - ``2ae77e5``
   * - 24
     - both
     - sign-off on the layouts of runs 22 and 23
     - +17.5 / +7.9
     - 0
     - +6.2 / +7.6
     - 0 / 616
     - 0
     - 7,296 / 6,395
     - ``b025112``

Where two slacks are given, the first is at placement and the second after
the trial global route (run 04), or before and after the RTL fixes (run 01),
or the tile's and the cluster's at sign-off (run 24).

2. Records
==========

The records give the failing figures, the diagnosis and the fix of each run.

- Run 01, first synthesis of both levels: ``01_first_synthesis.rst``
- Run 02, the tile at placement: ``02_tile_placement.rst``
- Run 03, the cluster's trial placement: ``03_cluster_trial_placement.rst``
- Run 04, the cluster at placement: ``04_cluster_placement.rst``
- Run 05, the tile routed and signed off: ``05_tile_signoff.rst``
- Run 06, the cluster's bench, mutants and coverage: ``06_function_signoff.rst``
- Run 07, clock gates on the output FIFO entries, not taken: ``07_fifo_clock_gates_trial.rst``
- Run 08, the cluster's global-route overflow cut by 87%: ``08_cluster_congestion.rst``
- Run 09, the cluster's first complete pass to GDS and sign-off: ``09_cluster_first_pass.rst``
- Run 10, first closure steps at the top: ``10_cluster_closure_first_steps.rst``
- Run 11, repair rounds, margins and the ports left: ``11_cluster_repair_rounds.rst``
- Run 12, SLVT clock tree, clock gate copies and the last slews: ``12_cluster_clock_gate_copies.rst``
- Run 13, ECO setup and hold windows, scan inputs: ``13_cluster_eco_windows.rst``
- Run 14, the ECO judged on sign-off's extraction: ``14_cluster_eco_extraction.rst``
- Run 15, global-route overflow at three cuts: ``15_cluster_congestion_cuts.rst``
- Run 16, result pins beside one channel, the stretch beside tile 5 emptied: ``16_cluster_result_pins.rst``
- Run 17, result buffers below the stretch; regions kept through legalization and an empty neck, not taken: ``17_cluster_result_buffers.rst``
- Run 18, long nets held to about their shortest route, M7 straps off the spine's crowded stretches: ``18_cluster_long_nets.rst``
- Run 19, tile result outputs meeting hold without hold cells, clock trunks held, tile 5's result buffers spread: ``19_cluster_result_hold.rst``
- Run 20, the register file's settings out of the front band, not taken: ``20_cluster_front_band_settings.rst``
- Run 21, the register file's settings moved below job control's copies after the tree: ``21_cluster_settings_channel.rst``
- Run 22, the reset handshake's readiness code and the tile's assertions, the cluster laid out again: ``22_cluster_reset_code.rst``
- Run 23, the settings' clock leaves by stretch of the channel, the cluster signed off: ``23_cluster_settings_leaves.rst``
- Run 24, the tile's check enables from their last count word, both levels signed off again: ``24_tile_checks_last_word.rst``

The pictures are drawn by each level's ``picture.tcl`` from the placed or
final DEF, 3,000 pixels wide (``mxu_cluster_routed.png`` and
``mxu_cluster_placed.png`` from the final DEF of commit ``2ae77e5``, run
23, and the placed DEF of commit ``b4cb4d3``, run 22, which run 23 did not
change; ``mxu_tile_routed.png`` from the tile's final of
``003a282``, unchanged since). The file ``signoff.csv`` is written by the
sign-off command's ``--record`` option, from the runs of record of both
levels, run 24.
