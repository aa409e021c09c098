.. =============================================================================
.. 06_function_signoff.rst  -  bench, mutants and coverage of the cluster
.. =============================================================================

==========================================
Run 06: Bench, Mutants and Coverage Checks
==========================================

The sign-off command's function checks were run on the cluster as the RTL
and the bench settled, each with its own output folder. This record gives
the failures that decided a change and the figures of the last CI build
(commit ``043b866``).

1. Failures and fixes
=====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Failure
     - Cause and fix
   * - bench: every result word 0 in the bench simulator, exact in the
       four-state simulator
     - Inputs written through the bench's virtual interface did not reach
       continuous assignments in the design. The interface now drives every
       input from its own processes on the falling edge and samples every
       output there.
   * - mutants: the run with no mutant on hit its 30,000-cycle watchdog
     - In the netlist form of the RTL the threshold write became a
       part-select at a negative offset, which the simulator evaluated
       wrongly, so every lane but the first read threshold 0. Each threshold
       word is now written at a constant offset.
   * - gatesim of the tile: an assertion at time 0 on every random start
     - The cluster's checks ran before the staged reset reached their units.
       Each unit's checks now start once it has seen its reset.
   * - mutants: survivor in the CNT_RESULTS adder
     - Every drain is an even number of beats, so a wrong bit 1 in the add
       came out right at the bench's reads. The backpressure run now takes
       results one at a time and reads the counter after each.

2. Result
=========

Lines from the CI run of the cluster's function checks::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed

The mutants check catches 30 of 30 over all modules and 17 of 20 in control
logic. Coverage of the cluster's RTL over all runs is 99.7% of lines and
98.8% of branches. Not reached: the carry into a counter's upper half (no
run counts past 65,535), the default item of the job sequencer's state
case (no state code leads there), and the test-mode arms of the reset
synchronizer and the reset stager, which only the scan checks drive.

3. Survivors left
=================

Three control mutants survive, each judged invisible at the ports against
the documents: the APB write-data register captured every cycle (the core
copies it within 4 ``clk`` edges, long before the next ``apb_clk`` edge),
the wake-hold counter's reset value inverted (tiles stay awake longer, which
changes power only), and one reset term of ``res_valid`` (the other term
already holds it low from the first edge of a core reset, which the bench
checks).
