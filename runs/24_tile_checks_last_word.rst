.. =============================================================================
.. 24_tile_checks_last_word.rst  -  the tile's check enables from their last word
.. =============================================================================

=====================================================================
Run 24: The Tile's Check Enables from Their Last Word, Both Levels Again
=====================================================================

The check enables of the tile's assertions count reset edges along marked
words and arm at the edge that sees ``8'h96``. The count's last word,
``8'hc3``, held itself while the reset was asserted, so a copy whose count
powered up at ``8'hc3`` and saw the reset from its first edge never armed
during the first reset. The mend is in the RTL of the tile, the shadow
block and the weight queue; it touches registers that feed only
assertions, so the synthesized netlists of both levels are unchanged and
neither level was laid out again. Both levels were signed off again on the
changed RTL, on the layouts of run 22 (tile) and run 23 (cluster).

1. Changes
==========

Tile checks (``fe586f9``)
  ``make test-tile-checks`` runs the tile's assertion bench once more for
  each of its 18 runs with the reset stage started asserted and the count
  of all three check enables started at ``8'hc3`` at time 0
  (``+reset_start=1 +mark_start=c3``). The load-overlap assertion must
  fire in each of them.

The count's last word (``b025112``)
  ``8'hc3`` holds itself only once the checks are armed, and otherwise
  starts the count again, so every start word arms the checks within four
  reset edges (Sadachbia-MXU Specification, section 15).

2. Tests
========

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before ``b025112``
     - After
   * - ``make test-tile-checks``, 18 runs from the bench's own start
     - pass
     - pass
   * - The same 18 runs with the counts started at ``8'hc3``
     - 8 fail: every random start state after one reset (the assertion
       never fires)
     - pass
   * - The bench after one reset from random start states 1 to 1500, each
       run once in the simulator without the new arguments
     - 5 of 1500 silent (seeds 200, 294, 420, 825 and 945)
     - 0 of 1500 silent

The four-state runs with the counts started at ``8'hc3`` pass on both RTL:
there the armed mark starts unknown, and an unknown enable does not turn
the assertion off. The runs after a second reset pass on both, since the
count starts again after the first release.

``make test`` and ``make check-reset-x`` pass on the changed RTL. Synthesis
of the changed RTL gives both netlists byte for byte as before (tile sha256
``a0e9ac0d...``, cluster ``57a7d059...``), and the cluster's final DEF is
that of run 23 (sha256 ``e2b72c6e...``). ``make equiv-tile`` and both steps
of ``make equiv-cluster``: equivalent.

3. Sign-off
===========

Tile, ``signoff run signoff/mxu_tile.toml --record`` on ``b025112``::

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        3 of 3 items passed
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

Setup at SS passes by 17.5 ps and hold at FF by 6.2 ps, as in run 22. Drop
0.197% (``VDD``) and 0.192% (``VSS``), power 91.11 mW. Coverage: 100% of
lines (289 of 289) and 96.4% of branches (81 of 84). Mutants: 27 of 30, 16
of 20 in control logic.

Cluster, ``signoff run signoff/mxu_cluster.toml --record`` on ``b025112``
with the build of run 23::

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna,
   faults, record

Setup at SS passes by 7.9 ps and hold at FF by 7.6 ps, drop 1.587%
(``VDD``) and 1.839% (``VSS``), power 571.0 mW, all as in run 23. Coverage:
99.7% of lines (967 of 970) and 98.1% of branches (359 of 366). Mutants: 30
of 30, 18 of 20 in control logic.

The record check reads "figures written, not compared" in both runs, since
``--record`` writes them; it is not counted among the passed checks.

4. Open
=======

- The three new branches, the last word starting the count again, are
  taken only by the tile's assertion runs of ``make test``, which start the
  count there. The benches that sign-off runs never start a count at
  ``8'hc3``, so sign-off lists them as not covered, at both levels: the
  tile's branch coverage falls from 100% to 96.4% and the cluster's from
  98.9% to 98.1%, against a limit of 90%.
- A check enable whose armed mark powers up at ``8'ha5`` is armed from the
  start, before any reset (one start word in 256 for each copy), as before
  this run.
- The global route after the tree overflows by 616 tracks (run 23); the
  detailed route closes it with no violation.
