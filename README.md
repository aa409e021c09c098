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

![Routed tile, 162 by 108 um](runs/mxu_tile_routed.png)

**Status: not signed off.** The tile is routed to GDS and gives SIGNOFF PASS
at its own level (run 05). The cluster is placed on its L-shaped floorplan
with setup met, but its global route still overflows, so it is not routed
and has no sign-off run yet.

## Targets and results

Each target of the specification is listed against the figure measured on
the design, with the run that gave it (the records are in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, setup | 1.5 GHz, slack >= 0 | tile routed +17.7 ps (sign-off); cluster placed +1.5 ps, -79 ps after a trial global route | run 05 `685fc54`, run 04 `9a0668c` |
| Hold at FF | slack >= 0 | tile +5.3 ps (sign-off); cluster not timed after a clock tree | run 05 |
| Uncertainty | 20 ps setup, 8 ps hold | in the constraints of both levels; sign-off's constraint check passes | run 05, early runs in CI |
| Port budgets | 265 ps activations and results, 365 ps weights, APB 4 ns | in the cluster constraints; early constraint check passes | CI |
| SLVT share | at most 32% of cells | tile 0%, cluster 6.5% at placement | runs 05 and 04 |
| Static IR drop at 1.25 times full load | at most 3% per rail (0.3% tile, 2.1% cluster) | tile 0.20% at full load (sign-off); cluster not run | run 05 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Power with three tiles masked | at most 62% of full load | not measured | |
| Partition utilization | 64% | tile 64.0% sized and 64.6% placed, 67.7% after clock tree and repair | runs 02 and 05 |
| Top channels | at most 12 um | 12.0 um widest | run 04 |
| Throughput | 1000 vectors per kcycle | 1000 | testbench workload run, CI |
| Vector to last accumulator write | at most 14 cycles | 11 by the pipeline; the drain latency of 21 that follows from it is checked exactly | testbench, CI |
| Cells | tile 90,000, top 60,000 planned | tile 38,877, top 25,625 synthesized | run 01 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; cluster not run | run 05, `685fc54` |

The power ratios, the cluster's IR drop and its sum with the tile's, flat
timing across the hierarchy and the cluster's sign-off run need the routed
cluster. Each stands in `signoff/pending` with its reason, beside the
cluster's open global-route figures.

## Building and testing

The test command is

    make test

which runs the reference model's tests, the tests of the project's own
checks and one run of the testbench in the simulator. `make help` lists the
other targets: synthesis, layout stages, views and pictures of each level
(`place-tile`, `route-tile`, `tile-views`, `place-cluster`,
`groute-cluster`, ...), equivalence (`equiv-tile`, `equiv-cluster`) and the
project's own checks (`check-reset-x`, `check-scan-tile`,
`check-scan-cluster`, `check-flat-timing`, `check-power-ratio`,
`check-ir-sum`). Every stage keeps its database in `build/LEVEL/STAGE/`
and runs again only when the content of its inputs changes.
`trial-flat-timing` and `trial-power-ratio` run the same checks on the placed
cluster, with its wires estimated and its clocks ideal, and label their
results as a trial.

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
| `doc/` | specification, interface datasheet, design review |
| `rtl/` | SystemVerilog of the tile, the top and the common wrappers |
| `sim/macros/` | simulation models of the three memory macros |
| `tb/` | self-checking testbench of the cluster |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout scripts of each level, one per stage |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/` | sign-off limits and configurations, and the pending list |
| `runs/` | run table, run records, pictures and report excerpts |
| `tools/` | make include, synthesis script and hooks of the tools |
