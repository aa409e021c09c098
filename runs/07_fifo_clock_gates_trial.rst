.. =============================================================================
.. 07_fifo_clock_gates_trial.rst  -  clock gates on the output FIFO entries
.. =============================================================================

=============================================
Run 07: Output FIFO Entry Clock Gates (Trial)
=============================================

The cluster's remaining overflow (run 04) lies in its narrowest channels,
and the output FIFO's eleven 256-bit entries were loaded through enable
multiplexers that synthesis maps to about 2,800 OAI22 cells there. The
trial gave each entry a clock gate of its own, enabled only when the entry
is written, so the entries load without a multiplexer and are not clocked
while the FIFO is idle. The ports behave exactly as before. It was judged
at the trial global route against a baseline rebuilt from commit
``fb80d36`` with the same scripts and tile views.

1. Figures
==========

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Baseline
     - Entry clock gates
   * - Synthesized cells
     - 25,625
     - 22,797
   * - OAI22 cells
     - 3,378
     - 806
   * - Utilization of the channels
     - 37.0%
     - 34.4%
   * - Placed setup WNS
     - +1.5 ps
     - +4.4 ps
   * - Global route overflow
     - 24,798
     - 27,306
   * - Setup WNS / TNS after global route
     - -79.2 / -11,391 ps
     - -90.1 / -4,338 ps

The bench check passed on the change (design 14 of 14, bench 16 of 16), and
the placed netlist was proved equal to the RTL.

2. Decision
===========

The change is not taken yet. It removes cells and improves placed setup
and the total negative slack, but the overflow rose by 10%, and the map puts
the hot spots in the shared channels around x 100 to 250 um and y 200 to
250 um, away from the FIFO's own area. The rise looks like placement
shifting in response to the smaller netlist rather than wiring that the
gates add, but that was not tested (no other placement seed was tried). The
change will be judged again together with the next congestion fix, since it
also lowers the idle power that the specification bounds.
