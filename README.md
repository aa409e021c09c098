# Sadachbia-MXU

Sadachbia-MXU is the matrix cluster of a data-center inference accelerator. It
multiplies a stream of 32-element INT8 activation vectors by stationary INT8
weight blocks and returns exact INT32 sums. Each element is split at a
programmed threshold into a clamped INT4 dense value and a sparse INT8
residual, so almost every product is 4 bits by 4 bits, and the outliers of
both sides are added back exactly. The cluster is built on ASAP7 at 1.5 GHz as
two levels: the tile `mxu_tile`, hardened once and placed six times, and the
top `mxu_cluster` with the splitter, compactor, broadcast, weight-load router,
result gather and APB registers. It holds 42 SRAMs, seven in each tile.

![Routed cluster, 348 by 480 um, with the six tiles](runs/mxu_cluster_routed.png)

**Status: both levels are signed off.** The sign-off runs of both levels on
the RTL of commit `b025112` (run 24) end in SIGNOFF PASS. The tile is routed
to GDS; its netlist and layout have not changed since `003a282`, and 29
checks pass. The cluster is routed to GDS with no router violation on the
layout of run 23 (commit `2ae77e5`), and 30 checks pass, timing, slew,
clocks, DRC with the tiles merged, LVS, static drop, power, equivalence,
the bench, coverage, mutants and the tile level among them. Setup at SS
passes by 7.9 ps and hold at FF by 7.6 ps. Run 22 holds the mended reset
handshake of the core (Sadachbia-MXU Specification, section 8.2); run 23
gives the register file's settings registers in the channel a clock buffer
for each stretch of 50 um, fed from the nearest leaf of the tree; run 24
holds the tile's assertions that arm within four reset edges from any start
state. The global route after the clock tree overflows by 616 tracks (33 in
run 21) before a detailed route that closes it; this stands in
`signoff/pending` with its cause. The project's own checks on the same
build are listed below and pass. The RTL of both levels is frozen
(Sadachbia-MXU Specification, section 15), with the changes listed there.

## Targets and results

Each target of the specification is listed against the figure measured on
the design, with the run that gave it (the records are in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.5 GHz, slack >= 0 | tile +17.5 ps (sign-off); cluster +7.9 ps at sign-off (the weight port), +84.5 ps at TT; +7.2 ps on the flow's own extraction | sign-off run 24, `b025112`; cluster layout and flow run 23, `2ae77e5` |
| Hold at FF | slack >= 0 | tile +6.2 ps (sign-off); cluster +7.6 ps at sign-off, +8.5 ps in the flow, +27.3 ps at SS | sign-off run 24; flow run 23, `2ae77e5` |
| Flat timing across the hierarchy | setup and hold >= 0 | PASS: setup +7.20 ps at SS at the weight port (`wgt_data[84]`), hold +5.56 ps at FF; shift mode +904.47 and +5.56 ps (`make check-flat-timing`) | run 23, `2ae77e5` |
| Uncertainty | 20 ps setup, 8 ps hold | in the constraints of both levels; sign-off's constraint check passes | runs 05 and 09 |
| Port budgets | 265 ps activations and results, 365 ps weights, APB 4 ns | in the cluster constraints; sign-off's constraint check passes; port registers within 26.8 ps of their mean clock arrival at SS (limit 33.3 ps) | run 23 |
| SLVT share | at most 32% of cells | tile 0%, cluster 13.3% | runs 05 and 23 |
| Static IR drop at 1.25 times full load | at most 3% per rail (0.3% tile, 2.1% cluster) | at full load tile 0.197% (VDD) and 0.192% (VSS), cluster 1.587% and 1.839%; sum at 1.25 times full load 2.230% and 2.539% (`make check-ir-sum`) | sign-off run 24; sum run 23, `2ae77e5` |
| Idle standard-cell power | at most 15% of full load | 9.4% (17.2 of 183.6 mW) | run 23, `2ae77e5` |
| Power with three tiles masked | at most 62% of full load | 56.8% (104.2 of 183.6 mW) | run 23, `2ae77e5` |
| Partition utilization | 64% | tile 64.0% sized and 64.6% placed, 67.7% after clock tree and repair | runs 02 and 05 |
| Top channels | at most 12 um | 12.0 um widest | runs 04 and 09 |
| Die outline | L, router's quarter to the northeast | 125,210.5 um2; box 347.976 by 479.79 um, notch above x 173.988 um and y 239.86 um | runs 04 and 09 |
| Throughput | 1000 vectors per kcycle | 1000 (sign-off's bench, RTL and gate level) | run 24 |
| Vector to last accumulator write | at most 14 cycles | 11 by the pipeline; the drain latency of 21 that follows from it is checked exactly | testbench, CI |
| Cells | tile 90,000, top 60,000 planned | tile 38,870, top 25,618 synthesized (38,381 placed at the top) | runs 22 and 23 |
| Coverage | at least 90% of lines and branches | cluster bench 99.7% lines, 98.1% branches; tile 100% lines, 96.4% branches; the three branches where the tile's reset-edge count starts again from its last word are taken only by the tile's assertion runs of `make test`, not by the benches that sign-off runs | run 24 |
| Mutants | 26 of 30, and 14 of 20 in control logic | cluster 30 of 30 and 18 of 20 with the second bench (93.3% and 85% by the main bench alone); the two left (APB write-data load, one reset term of the output valid) cannot show within the specification's use, as its testbench section says; tile 27 of 30 and 16 of 20 | run 24 |
| Outline goals | tile at most 17,496 um2 (162 by 108 um), cluster at most 166,956 um2 (347.976 by 479.79 um) | tile 17,496 um2, 162 by 108 um; cluster 166,955 um2, 347.976 by 479.79 um; all pass at sign-off | run 24 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (29 checks); cluster SIGNOFF PASS (30 checks) | run 24, `b025112` |

The power ratios come from the testbench's workload, idle and masked runs
simulated on the routed netlists of both levels, each over the window that
the run prints. The IR sum adds the tile's and the cluster's drops per rail
and scales them to 1.25 times full load.

The equivalence check (`make equiv-cluster`) goes in two steps, each in
the checker's mode replace: the RTL against the netlist of the floorplan,
and that netlist against a copy of the routed netlist in which the copies
of clock gates that the router's tree builder makes are merged back into
their gate, each after its inputs have been traced to the gate's own
sources (`scripts/merge_gate_copies.tcl`): the equivalence checker cannot
pair the copies, and returned no answer with them in place (run 12). Each
power-up of the routed netlist then acts as one of the floorplan's, and
each of those as one of the RTL's. Against the RTL at once, the routed
netlist of run 22, whose reset handshake holds a readiness code without a
reset, returned no answer (no relation between the registers found in
900 s) in two of three runs on the same inputs, while each step is decided
in seconds. `make equiv-cluster-bad` runs the second step on a copy of the
routed netlist whose first output buffer is made an inverter, and fails
unless the checker finds the difference (run 23: no answer, exit code 2,
on a difference at `res_data[82]` that it could not trace from a
power-up). `make equiv-tile` compares the tile's RTL with its routed
netlist in one step.

No ECO script or patch stands outside the flow: the cluster's ECO stage
(`flow/mxu_cluster/eco.tcl`) is a stage of every build, and the changes of
runs 22 and 23 are in the RTL and the flow and were laid out again.

## Building and testing

The test command is

    make test

which runs the reference model's tests, the tests of the project's own
checks (the merge of clock-gate copies before the equivalence check among
them, on good and bad netlists in `tests/cases/gate_copies/`), one run of
the testbench in the simulator and the tile's assertion runs of
`tests/tile_checks/`. `make help` lists the
other targets: synthesis, layout stages, views and pictures of each level
(`place-tile`, `route-tile`, `tile-views`, `place-cluster`,
`groute-cluster`, `route-cluster`, `gds-cluster`, ...), equivalence (`equiv-tile`, `equiv-cluster`) and the
project's own checks (`check-reset-x`, `check-scan-tile`,
`check-scan-cluster`, `check-flat-timing`, `check-power-ratio`,
`check-ir-sum`). Every stage keeps its database in `build/LEVEL/STAGE/`
and runs again only when the content of its inputs changes.
`make handoff` writes the hand-off set of both levels (GDS, LEF, netlist,
SPEF, SDC and Liberty) into `build/handoff/`, `make views` copies its LEF and
Liberty into `views/`, and `check-liberty-model` compares the cluster's
Liberty with flat timing (Sadachbia-MXU Integration).
`trial-flat-timing` and `trial-power-ratio` run the same checks on the placed
cluster, with its wires estimated and its clocks ideal, and label their
results as a trial. `make signoff` builds both levels from a clean checkout
to GDS and runs the sign-off command and the project's own checks on them;
it takes about an hour and a half and runs outside CI. CI takes both levels
through detailed routing and the cluster through its ECO stage and GDS, and
fails on any flow figure that `signoff/pending` does not list.

The constraints of neither level limit the slew on clock paths (no
`set_max_transition -clock_path`, and no `max_slew_ns` among the limits), so
clock-pin slew is held by sign-off's own clock check and the libraries' limits
alone, and the project has no clock slew check of its own.

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, KLayout, Verilator and Python 3 with pytest. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are listed in `tools/README.rst`. CI runs `.ci/run`.

## Where things are

| Path | Content |
|---|---|
| `doc/` | specification, interface datasheet, integration datasheet, design review |
| `rtl/` | SystemVerilog of the tile, the top and the common wrappers |
| `sim/macros/` | simulation models of the three memory macros |
| `tb/` | self-checking testbench of the cluster |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout scripts of each level, one per stage |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off limits and configurations, and the pending list |
| `runs/` | run table, run records, pictures and report excerpts |
| `views/` | hand-off LEF and Liberty of both levels, written by `make handoff` and copied by `make views` |
| `tools/` | make include, synthesis script and hooks of the tools |
