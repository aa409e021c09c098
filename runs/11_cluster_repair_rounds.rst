.. =============================================================================
.. 11_cluster_repair_rounds.rst  -  repair rounds, margins and the ports left
.. =============================================================================

=================================================
Run 11: Repair Rounds, Margins and the Ports Left
=================================================

Run 10's ECO stage cost 94 ps of setup. Its cause was found in the rounds'
log, removed, and the repair before routing was given the margins that run
10's correlation called for (``10c771c``). A complete sign-off run of that
build then showed two differences from the flow, which the second step
removed (``69188f3``, the run of record). Setup at the top went from -298.9
to -55.4 ps in the flow and to -59.8 ps at sign-off, and what still misses
is almost all at the input ports: their clock gates' enables and the
registers beside the pins.

1. Causes read in run 10
========================

- The ECO lifted the case analysis of ``test_mode`` and ``scan_en`` so that
  their nets would get slew repair. The rounds then timed scan and test
  paths as functional ones (setup -484 ps inside the rounds against -204.9
  ps with the case analysis held) and spent their repairs there.
- The router's own cures against crosstalk, which no limit of the
  specification asks for, counted 3,000 to 4,500 pins as over a limit in
  every round; the rounds that cured them added 2,000 to 3,000 buffers and
  took setup from -484 to -512 ps.
- With both removed, the rounds mended every slew miss and all hold (setup
  -204.9 to -123 ps in the first round) but were undone by the rounds' own
  judgement; its message names new violations or a lost check, though none
  was counted. With every gain kept (the router's option for it), two
  rounds were kept and ended at -89.2 ps.
- Before routing, the estimates read the worst slack 123 ps better than
  extraction after the tree, and the long nets were repaired for slew on
  wires that the router later laid round the tiles: 63 pins broke their
  limit after the detailed route. ``test_mode`` reached the detailed route
  as one unbuffered net to the six tiles (1.8 ns of slew).

2. Changes
==========

``10c771c`` (with the router hooks of ``fa78e80``):

- ECO stage: the case analysis of ``test_mode`` stays set. The rounds leave
  out the router's crosstalk cures and keep a round for any gain. The clock
  nets' layer range from the global route is lifted for the ECO, so that a
  round that moves a register pin is not judged on a few microns of clock
  wire below M5.
- Design repair keeps a quarter of each slew limit in hand at every stage
  before routing.
- Setup repair after placement and after the tree keeps 120 ps in hand, and
  the repair after the tree may copy a late register and share its loads
  out by place.

``69188f3``, from the sign-off run of ``10c771c``'s build:

- The port constraints count from the register whose clock arrival is
  nearest the mean. The flow chose it on estimated wires in every stage, and
  on the routed cluster read hold at the weight port met (+7.9 ps at SS)
  where sign-off missed it by 27.5 ps on 336 ends. Routed stages now extract
  before they read the constraints; the flow and sign-off then agree within
  6 ps on these ends (0.0 against -5.6 ps at FF), though the register that
  each takes as the reference still differs.
- ``scan_en`` is held by case analysis, and a net under case analysis has no
  slew in the timer, so the flow read no slew miss where sign-off found 42
  pins over the limit, most of them scan-enable pins (0.36 ns). The ECO's
  rounds now see ``scan_en`` free, with its own paths and the shift paths
  into the scan inputs out of setup for the rounds only.

3. Trials
=========

Every trial starts from the netlist and floorplan of ``b124df2`` (run 10's
design) with the tile of ``003a282``, and runs to the final stage with four
threads and eight for detailed routing. Setup is at SS and hold at FF on
extracted wires, in ps; TNS in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 11 11 9 9 10

   * - Trial
     - Before the ECO
     - Final setup
     - TNS
     - Hold
     - Slew misses
   * - Run 10 (``fbe6db3``)
     - -204.9
     - -298.9
     - -56.5
     - +0.2
     - 18
   * - ECO with the case analysis held, crosstalk cures on
     - -204.9
     - -204.9
     - -6.7
     - +0.3
     - 60
   * - Same, crosstalk cures off, default gain threshold
     - -204.9
     - -204.9
     - -6.8
     - +0.6
     - 60
   * - Same, any gain kept
     - -204.9
     - -89.2
     - -4.7
     - +0.7
     - 0
   * - Crosstalk cures off at every stage
     - -335.9
     - -304.3
     - -15.3
     - +2.2
     - 38
   * - New ECO, slew margin 25% before routing
     - -198.2
     - -57.9
     - -9.8
     - +0.2
     - 0
   * - New ECO, longest unbuffered wire 120 um
     - -214.2
     - -177.8
     - -68.0
     - +2.2
     - 0
   * - New ECO, setup margin 120 ps
     - -376.4
     - -65.3
     - -7.2
     - +1.2
     - 0
   * - Slew margin, setup margin and register copies (``10c771c``)
     - -147.8
     - -92.1
     - -2.3
     - +5.9
     - 0
   * - Same, port reference on extracted wires, ``scan_en`` free in the
       ECO (``69188f3``, taken)
     - -147.8
     - -55.4
     - -8.9
     - 0.0
     - 0

The two last rows share their database up to the detailed route. In the
first, the flow's hold of +5.9 ps and its clean slews were read against the
wrong reference and without the scan enable's slew; sign-off of that build
(all checks, ``10c771c``) gave setup -60.0 ps on 6 ends, hold -27.5 ps on
336 ends at the weight port and 42 pins over the slew limit. With the second
change the flow reads what sign-off reads to within 6 ps, and the ECO's hold
repair at the ports costs setup on more ends (TNS -8.9 ns). The slew margin
alone gave a better worst slack (-57.9 ps), but a failing total four times
that of the taken set before the port fix, and 0.2 ps of hold. Estimates
priced from the kit's extraction rules were tried once more with the new
ECO; the detailed route then left 365 violations and the ECO 1,131, and
the trial was not taken. The router's repair of a routed clock tree (judged by the worst
slack, with 50 ps of skew to spend) changed nothing on the taken database.

One structural trial was also run on the flow of ``10c771c``: the wide registers at
the three valid/ready ports (the ingress and weight main registers and the
output FIFO's output register) each behind one clock gate for every 32 bits
instead of one gate for the bank. The clock skew on the paths into the
gates' enables fell from 186 to 305 ps to 50 to 76 ps, but the output
register's eight gates stood 76 to 235 um from the valid register that
enables them, and setup ended at -108.9 ps (TNS -7.1 ns, hold +0.1 ps). The
RTL change was not taken; the output register belongs beside the result
pins, which is a floorplan change.

A last trial on the flow of ``69188f3`` gave the output register's single
clock gate a placement region beside ``res_ready`` at the floorplan. The
regions only seed global placement and are taken off after it, and the gate
went back towards its registers: ``res_ready`` to its enable still missed by
72.7 ps, the placement moved elsewhere (the gather's corner valid register
then missed by 102.2 ps), and setup ended at -73.1 ps (TNS -3.8 ns, hold
+8.6 ps). Not taken; the gate needs a fixed place, or the output register a
region that stays.

4. Estimates against extraction
===============================

``make correlate-cluster`` on the taken build, figures in ps (the clock
columns are the top registers' clock arrival at SS)::

   stage         wires             setup setup_95  hold_FF  clock_5 clock_50 clock_95
   place         placement          28.1    175.3      5.7    ideal    ideal    ideal
   cts           placement         -65.4     73.3      2.4    687.1    702.2    765.2
   route_global  global_route     -240.7    -29.1   -123.2    788.6    852.2    935.7
   route         extraction       -147.8     56.7    -52.7    705.5    723.8    790.9
   final         extraction        -55.4     47.6      0.0    705.6    723.7    790.7

   less route                                                                        
   place         placement         175.9    118.6     58.4                           
   cts           placement          82.4     16.6     55.1    -18.4    -21.6    -25.7
   route_global  global_route      -92.9    -85.8    -70.5     83.1    128.4    144.8
   route         extraction          0.0      0.0      0.0      0.0      0.0      0.0
   final         extraction         92.4     -9.1     52.7      0.1     -0.1     -0.2

The estimates after the tree now read the worst slack 82 ps better than
extraction (123 ps in run 10) and the 95th percentile 17 ps better (28 ps),
about 12% and 3% of the period. The
global route's clock estimate still reads the registers 83 to 145 ps late,
so no repair runs on the global routes. The tree is about 115 ps longer
than in run 10 (median register arrival 723.7 ps at SS against 607.7 ps);
the cause is not traced yet, and the port budgets, which count from the
mean arrival, move with it.

5. What still misses
====================

The taken build (``69188f3``) misses setup at SS by 55.4 ps in the flow,
with 328 ends failing at sign-off. Every class below starts or ends at a
port or at a register that a port loads, except the splitter's compare and
the compactor behind it. The skew column is the capture clock less the
launch clock or the ports' reference, in ps, from the final stage's
``failing_paths.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Class (worst end)
     - Slack
     - Skew
     - Cause
   * - Weight pins to the skid and main registers (``u_wload.skid_q``,
       ``main_q``, ``skid_valid_q``, ``ready_q``)
     - -55.4
     - -100
     - the registers' clock comes 100 ps ahead of the ports' reference,
       and the hold cells that the same ports need sit in the path
   * - ``res_ready`` to the output register's clock gate
     - -55.3
     - -269
     - the gate is 222 um from the pin, beside the FIFO's high half, and
       its clock comes 269 ps ahead of the reference
   * - Ingress main register to the splitter, splitter to compactor
       (``u_split.resid_q``, ``few_q``, ``u_compact.out_value_q``,
       ``next_last_q``)
     - -46.0
     - -104
     - 14 to 16 gates, launched by the ingress main register, whose gated
       clock comes 100 ps after the splitter's
   * - ``act_data`` and ``wgt_valid`` to their clock gates and main
       registers
     - -38.0
     - -96 to -186
     - as the weight pins
   * - Hub to tile 5's broadcast branch (``dense_q``, ``out_value_q``,
       ``slot_q``)
     - -30.3
     - -3
     - 235 to 245 um in one cycle
   * - Job control's state and timer from the FIFO's credit count
     - -28.6
     - -93
     - 280 ps of logic and 74 ps of wire behind an early capture clock

The gated branches of the front end are not balanced against the free
ones: the tree builder leaves the clock gates' registers 70 to 100 ps after
the other front-end registers and the gates themselves 190 to 270 ps before
them. That one cause sits under four of the six classes.

6. Sign-off
===========

The sign-off run of record (``signoff run signoff/mxu_cluster.toml
--record``) on the build of ``69188f3``, with the hand-off views of that
build in ``views/``. Excerpt of its verdict lines::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst hop_merge_112_low1863/A 0.3501 ns (at most 0.32)
   OPEN  slack        45 of 48 items passed
           fail setup/func/SS: -0.059795 ns, res_ready to u_outfifo.u_cg_out.u_icg/ENA; 328 of 20814 endpoints miss, by 8.12 ns in all
           fail hold/func/FF: -0.005649 ns, wgt_data[3] to u_wload.skid_q[3]$_DFFE_PP_/D; 58 of 20810 endpoints miss, by 0.1506 ns in all
   PASS  ir           2 of 2 items passed
           drop/VDD 1.8644 % (at most 2.1); drop/VSS 1.809 % (at most 2.1)
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk 0.032669 ns (at most 0.033334)
   PASS  drc          3 of 3 items passed (336 of the die's 1680 windows)
   PASS  mutants      2 of 2 items passed (30 of 30, 18 of 20)
   OPEN  levels       mxu_tile: SIGNOFF OPEN (outline goals)
   OPEN  goals        width_um, height_um: not measured by the sign-off command
   SIGNOFF FAIL mxu_cluster: 26 passed; failed: record; open: slack, electrical, levels, goals

The record check failed only because the pending list still held its row
while the run wrote ``runs/signoff.csv``. With the pending list brought up
to date, a second complete run on the same build and views gave::

   SIGNOFF OPEN mxu_cluster (not signed off): 27 passed; open: slack, electrical, levels, goals

with the same figures and the record check passing (19 of 19). Every other
check passed: among them DRC with the tiles' new GDS merged (no M4.W.3
marker), static drop at 1.86% and 1.81% at full load against 2.1%, LVS,
routing, equivalence, the RTL check, power (568.5 mW) and the port skew,
32.7 ps against 33.3 ps. The run of ``10c771c``'s build, whose ECO and
port reference were those before the second step, gave the same verdict with setup -60.0 ps on 6 ends, hold -27.5
ps on 336 ends and 42 pins over the slew limit; its DRC and drop checks
also passed. The tile's sign-off on the same commit's build gave 29 checks
passed and the outline goals open (setup +17.5 ps, hold +6.2 ps, drop
0.197%).

7. Own checks
=============

On the same build (``make check-flat-timing check-power-ratio check-ir-sum
check-liberty-model``):

- Flat timing across the hierarchy: setup -55.4 ps at SS (the cluster's own
  port paths), hold 0.0 ps at FF; shift mode setup +898.2 ps, hold 0.0 ps.
  FAIL on setup.
- Power ratios on the routed netlists, standard cells over each run's
  window: idle 8.0% (14.4 of 181.2 mW, limit 15%), three tiles masked 56.1%
  (101.6 mW, limit 62%). PASS.
- IR sum at 1.25 times full load: 2.58% on VDD and 2.50% on VSS against 3%
  (tile 0.197% and 0.192%, cluster 1.864% and 1.809% at full load). PASS.
- The cluster's Liberty against flat timing: 13 of 78 rows differ by more
  than 5 ps, all clock-to-output rows at SS and TT (worst ``res_data``,
  latest arrival, 25.6 ps earlier in the view than flat at SS; ``act_ready``
  9.6 ps; ``res_valid``, ``scan_out[8]`` 5.5 to 8 ps). Setup and hold at
  every input group agree within 0.4 ps. FAIL.
