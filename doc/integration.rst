.. =============================================================================
.. integration.rst  -  Sadachbia-MXU hand-off views and integration data
.. =============================================================================

=========================
Sadachbia-MXU Integration
=========================

1. Design
=========

``mxu_cluster`` is handed to the die as one hard block. It is an L-shaped
block of 347.976 by 479.79 um whose northeast quarter belongs to the
cluster's network router, and it contains six copies of the hardened tile
``mxu_tile``. The cluster takes activation vectors and weight beats on two
valid/ready streams, returns INT32 results on a third and is set up over
APB. Its ports, beats, registers and port timing are specified in the
Sadachbia-MXU Interface, and this datasheet does not repeat them.

The block is signed off at both levels. The views below come from the
routed databases of run 23 (commit ``2ae77e5``) for the cluster and of run
22 (commit ``b4cb4d3``) for the tile, whose layout run 23 did not change.
The sign-off of both levels passes on these databases with the RTL of
run 24 (commit ``b025112``), the cluster's with setup at SS by 7.9 ps and
hold at FF by 7.6 ps. Figures
marked "build of commit 7380abd" were measured on the databases of that
commit's build with the make targets named beside them, and are refreshed by
running those targets again. Every other figure names its run in the
project's run records.

2. Views
========

``make handoff`` writes the hand-off set of both levels into
``build/handoff/LEVEL/`` from the final databases as they stand, and
``make views`` copies the LEF abstracts and Liberty views into ``views/``,
where they are committed. Each view opens with a comment line that names
``make handoff`` and the script that wrote it. The sign-off configuration of
each level holds the committed views equal to the built ones (check
``rebuilt``). The files of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Content
     - Made by
   * - ``LEVEL.gds``
     - Final layout, the cluster's with the tile's layout merged in
     - ``make gds-tile``, ``make gds-cluster``
   * - ``LEVEL.lef``
     - LEF abstract: outline, pins, obstructions
     - ``flow/mxu_tile/views.tcl`` (``make tile-views``),
       ``flow/mxu_cluster/views.tcl`` (``make cluster-views``)
   * - ``LEVEL.SS.lib``, ``.TT.lib``, ``.FF.lib``
     - Boundary timing model of one corner
     - the same scripts, one session for each corner
   * - ``LEVEL.v``
     - Final netlist, the cluster's with ``mxu_tile`` instances
     - ``scripts/write_netlist.tcl``
   * - ``LEVEL.SS.spef``, ``.TT.spef``, ``.FF.spef``
     - Extracted parasitics of the final layout
     - ``scripts/write_spef.tcl``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, as signed off
     - copies of ``constraints/``

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. The constraints source the sign-off command's
helper for the mean clock arrival, which the die must replace with its own
reference when it reads them.

The cluster's Liberty view is its boundary model: setup and hold from each
input to its registers, and the clock-to-output time of each output, early
and late, with the tiles inside as their own views and the cluster's
extracted wires. It is written with one corner loaded, from the functional
constraints without their port drivers, because the clock port's driver
would otherwise be counted into every arc. The cluster has no path from an
input straight to an output, so the view has no such arc. ``scan_en`` and
``test_mode`` carry no arc, because the functional mode holds them low.

The view's setup and hold arcs already contain the 5% derates of the
constraints. Its clock-to-output arcs do not, and the die's timing applies
its own cell derate to them, as to any cell arc. Timed so, the view agrees
with flat timing within the figures of section 10.

3. Outline and blockages
========================

The outline is the L below, and the router's quarter is outside it. The
LEF abstract gives the bounding box as its size and obstructs M1 to M9 over
the two rectangles of the L only, so the die can place the router and route
every layer in the notch.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Place (um)
   * - Bounding box
     - 0, 0 to 347.976, 479.79
   * - Router's quarter (notch)
     - x above 173.988 and y above 239.86
   * - Obstruction, south part
     - 0, 0 to 347.976, 239.86, M1 to M9
   * - Obstruction, west part
     - 0, 239.86 to 173.988, 479.79, M1 to M9

Inside the outline the tiles route M1 to M6, the cluster routes up to M7,
and M8 and M9 carry only the supply straps, so the die routes nothing over
the block.

4. Pins
=======

Every signal pin lies on one of three edges. The pins below are read from
the final DEF of the build of commit 7380abd, the result pins from that of
commit ``84c65d9`` (run 16), and positions are pin centres
along their edge. Pins of a bus run in bit order from the first position to
the last.

.. list-table::
   :header-rows: 1
   :widths: 26 30 8 36

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - Notch, horizontal (y 239.86)
     - ``wgt_ready``, ``wgt_valid``, ``wgt_tile[2:0]``, ``wgt_mem[1:0]``,
       ``wgt_addr[7:0]``, in that order
     - M5
     - x 180.0 to 184.4
   * - Notch, horizontal
     - ``wgt_data[127:0]``
     - M5
     - x 184.8 to 225.0
   * - Notch, horizontal
     - ``act_ready``, ``act_valid``
     - M5
     - x 231.0 and 231.5
   * - Notch, horizontal
     - ``act_data[255:0]``, in lane order
     - M5
     - x 231.9 to 345.0
   * - Notch, vertical (x 173.988)
     - ``res_ready``, ``res_valid``, ``res_last``
     - M4
     - y 240.4 to 240.5
   * - Notch, vertical
     - ``res_data[255:0]``, on consecutive tracks (48 nm)
     - M4
     - y 240.5 to 252.8
   * - South (y 0)
     - ``rst_n``, ``test_mode``, ``scan_en``
     - M5
     - x 156.9 to 157.9
   * - South
     - ``scan_in[7:0]``, then ``scan_out[7:0]``
     - M5
     - x 158.4 to 166.0
   * - South
     - ``clk``
     - M5
     - x 168.0
   * - South
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - M5
     - x 337.0 to 341.6
   * - South
     - ``apb_pready``, ``apb_pslverr``, ``apb_prdata[31:0]``
     - M5
     - x 341.7 to 344.9
   * - South
     - ``scan_in[8]``, ``scan_out[8]``
     - M5
     - x 345.0 and 345.1

The supply pins ``VDD`` and ``VSS`` are the M9 straps of section 7.

5. Clocks at the ports
======================

The port budgets of the Sadachbia-MXU Specification, section 13.4, count from
the mean clock arrival at the cluster's port registers. The die must
therefore place its own launching and capturing registers at that arrival,
measured from the cluster's clock pin. The arrivals and the spread of the
port registers around them are listed below, from the sign-off run of
record (run 23, commit ``2ae77e5``). The limit on the spread is 5% of the
period.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` mean arrival
     - ``clk`` port skew
     - ``clk`` port registers
     - ``apb_clk`` mean arrival
     - ``apb_clk`` port skew
     - ``apb_clk`` port registers
   * - SS
     - 516.8 ps
     - 26.8 ps
     - 1,092
     - 69.3 ps
     - 0.5 ps
     - 84
   * - TT
     - 417.3 ps
     - 25.4 ps
     - 1,092
     - 51.9 ps
     - 0.5 ps
     - 84
   * - FF
     - 365.7 ps
     - 25.2 ps
     - 1,092
     - 43.3 ps
     - 0.5 ps
     - 84

The Liberty view also gives the insertion delay of each clock from its pin to
the registers, tiles included, as its clock-tree arcs. Their range at the
tables' first clock transition is listed below (run 23, the committed views
written from the build of ``2ae77e5``).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``clk``, earliest to latest
     - ``apb_clk``, earliest to latest
     - ``clk`` minimum pulse width, high and low
   * - SS
     - 439 to 610 ps
     - 46 to 50 ps
     - 157 and 246 ps
   * - TT
     - 332 to 485 ps
     - 37 to 40 ps
     - 110 and 163 ps
   * - FF
     - 273 to 438 ps
     - 33 to 36 ps
     - 105 and 136 ps

The latest ``clk`` arrival is a tile's register: since run 19 the tiles'
clock pins take one or two more delay buffers, so that their result outputs
meet hold at the top without hold cells (595 at SS in run 18).

The view gives ``clk`` a minimum period of 652.3 ps at SS, 511.0 ps at TT and
433.1 ps at FF, all below the 666.7 ps period (run 23; 655.5 ps at SS in run
22). Run 12's view gave
673.9 ps at SS, over the period by the 7.2 ps that the flow's worst end, a
scan input, then missed by.

6. What the die must hold
=========================

The cluster is laid out and timed under the conditions below (it is not yet
signed off, section 1), and the die must keep to them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Condition
   * - Input drive
     - No weaker than ``BUFx4_ASAP7_75t_R`` at every input, clocks included,
       and never a transition above 320 ps at a pin (the view's limit)
   * - Output load
     - At most 5 fF at every output. The view allows more (23 fF and up), but
       the budgets were timed at 5 fF.
   * - Clock arrival
     - Registers of the router and the memory fabric clocked at the mean
       arrival of section 5, within the port skew
   * - Port timing
     - The external delays of the Sadachbia-MXU Specification, section 13.4,
       and the figures of the Sadachbia-MXU Interface, section 10
   * - Functional mode
     - ``scan_en`` and ``test_mode`` held low
   * - Shift mode
     - ``scan_en`` and ``test_mode`` high, both clocks at 100 MHz
   * - Supplies
     - The nominal supply at every bump of section 7, both rails. Section 7
       gives the part of the 3% drop limit that the cluster and the tile take.

7. Power
========

The supply pins are the M9 straps of ``VDD`` and ``VSS``, which run north to
south above the east-to-west straps of M8. On both layers a strap is 1.96 um
wide, the straps of each net repeat at a 6.0 um pitch across the outline, and
a strap of the other net stands midway between two of them, 1.04 um from each.
The ``VDD`` pins stand at x 3.02 to 4.98 um, 9.02 to 10.98 um and so on, and
the ``VSS`` pins at x 0.02 to 1.98 um, 6.02 to 7.98 um and so on (LEF abstract
of run 22). The bumps stand on a 48 um grid whose first centre is at 20.988,
23.86 um, and alternate between ``VDD`` and ``VSS`` in both directions,
starting with ``VDD``. The column nearest the spine is set back so that its
pads clear the notch, and only bumps whose 16 um pad lies wholly over the
outline are kept (28 ``VDD`` and 27 ``VSS`` in the build of commit 7380abd).
Each bump feeds every strap of its net under its pad, and the feed points
stand in ``signoff/mxu_cluster.sources.toml`` (``make sources-cluster``).

The static drop limit is 3% per rail at 1.25 times full-load power, which
is 2.4% at full load. The Sadachbia-MXU Specification, section 13.2, shares
it between the levels, and the measured drops are listed below. The die's
own network ends at the bumps and takes none of it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Level
     - Share at full load
     - Measured at full load
     - Run
   * - ``mxu_tile``
     - 0.3%
     - 0.197% on ``VDD`` (1.24 mV), 0.192% on ``VSS``
     - run 22, build of commit ``b4cb4d3``
   * - ``mxu_cluster`` grid
     - 2.1%
     - 1.587% on ``VDD`` (10.0 mV), 1.839% on ``VSS`` (11.6 mV)
     - run 23, commit ``2ae77e5``
   * - Sum, at 1.25 times full load
     - 3%
     - 2.230% on ``VDD``, 2.539% on ``VSS``
     - ``make check-ir-sum`` on runs 22 and 23

Both levels keep to their shares and the sum to its limit. Power at SS over
the workload run's vector phase is 571.0 mW (run 23), of which each tile
takes 91.1 mW.

8. Scan
=======

The cluster has nine scan chains, shifted in ``shift`` mode with
``scan_en`` and ``test_mode`` high and both clocks at 100 MHz. Chains 0 to
7 shift on ``clk`` and run through chain ``i`` of tiles 0 to 5 in order and
then a segment of the cluster's own flip-flops. Chain 8 shifts on
``apb_clk`` and holds the APB flip-flops alone. Every link drives from the
scan flip-flop's inverted output, so a pattern comes out inverted once for
every flip-flop that it passes. The lengths below are from the stitch
reports of the build of commit 7380abd (``make place-tile``,
``make place-cluster``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 20 30

   * - Chains
     - Clock
     - Each tile
     - Cluster segment
     - Length
   * - 0 to 4
     - ``clk``
     - 1,058
     - 1,161
     - 7,509
   * - 5 and 6
     - ``clk``
     - 1,058
     - 1,160
     - 7,508
   * - 7
     - ``clk``
     - 1,059
     - 1,160
     - 7,514
   * - 8
     - ``apb_clk``
     - none
     - 84
     - 84

9. Resets
=========

Both resets are asserted asynchronously and released through synchronizers
in their own clock domains. Their effect and the access rules after them
are given in the Sadachbia-MXU Interface, section 9, and the release
sequence in the Sadachbia-MXU Specification, section 8.2. At power-up the die
must follow the steps below.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Start ``clk`` and ``apb_clk``. Both must run during either reset, and
       ``apb_clk`` until the core has left its reset, after which it may
       stop.
   * - 2
     - Assert ``rst_n`` and ``apb_rst_n``, in either order, for at least one
       cycle of their own clock (``R_CORE`` and ``R_APB``).
   * - 3
     - Release them. With ``rst_n`` held low for 32 or more ``clk`` cycles,
       the core leaves reset exactly 20 cycles after ``rst_n`` rises, and
       ``wgt_ready`` rises one cycle later. After a shorter first reset the
       core leaves reset no sooner than 20 cycles after ``rst_n`` rises and
       no later than the later of that and 51 cycles after ``rst_n`` falls,
       because the synchronizers of the reset handshake start at random.
   * - 4
     - Start APB accesses 6 or more ``apb_clk`` cycles after ``rst_n``
       rises. An earlier access may end with ``apb_pslverr``.

In ``test_mode`` the synchronizers are bypassed and both resets act straight
from their pins.

10. View against flat timing
============================

``make check-liberty-model`` compares the cluster's Liberty view with the
routed cluster timed flat, at SS, TT and FF. The flat run links the cluster's
and the tile's final netlists, reads the tile's parasitics onto each tile
instance and the cluster's own, and reads the constraints that the view was
written from. Each input then arrives at its clock's edge and each output
carries 5 fF. The view's tables are read at the same transition, and at that
load plus the output pin's own capacitance, which holds the cluster's wire to
the pin and which every timer adds to the load. Each port is compared with
its own flat figure for every check and clock, and the check fails where one
differs by more than 5 ps or has figures on one side only. Up to run 12 the
tables were read at the 5 fF alone, which put every output 5 to 37 ps early
in the comparison although the view itself was right. The largest
difference of each kind, over all 760 ports, is listed below (run 23, build
of commit ``2ae77e5``, view minus flat).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - Setup at the inputs
     - +2.2 ps (``scan_in[0]``)
     - +0.3 ps (``scan_in[0]``)
     - -0.4 ps (``scan_in[1]``)
   * - Hold at the inputs
     - -1.1 ps (``scan_in[0]``)
     - +0.4 ps (``scan_in[2]``)
     - +0.4 ps (``scan_in[1]``)
   * - Latest clock-to-output
     - +1.0 ps (``res_data[78]``)
     - +1.1 ps (``res_data[112]``)
     - +1.0 ps (``res_data[75]``)
   * - Earliest clock-to-output
     - -0.7 ps (``res_data[87]``)
     - -0.5 ps (``res_data[123]``)
     - -0.4 ps (``res_data[70]``)

The check passes, with no port beyond 2.2 ps. The view can therefore stand
for the cluster in the die's timing at each corner, within the 5 ps that the
check allows.
