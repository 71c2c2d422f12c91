Closure of the first signed-off layout
======================================

Run 6 passed sign-off with thin margins: hold at FF had 7.7 ps, global routing ended a few gcell edges over
its reserve beside the stack macro, and the clock took 408 ps to reach the registers at SS. We looked at each
at its cause, changed the floorplan, the scan stitching, the clock pin and the routing reserves, and left the
RTL as frozen. All trials ran from the frozen netlist, so only the layout differs. Run 7 is the result.

Trials were judged at the clock tree and at global route (``ROUTE_GLOBAL_ONLY=1`` stops the route stage after
the repair on global routes). Slacks in the trial table are the flow's estimates after that repair. Insertion
delay and skew are at SS on the clock-tree stage's wire estimates, so they read lower than the extracted
figures of the final tables. Hold buffers are those that the clock-tree stage added, where most of them come
from.

Stack macro and routing reserves
--------------------------------

In run 6 the stack macro stood at the top centre of the logic band, its 208 pins on one 28 um M4 edge facing
west, right where the bank read buses cross to the collector (left map). Global routing there ended 4 to 6
gcell edges over capacity, and only after the reserves of M4 to M7 were cut to 0.10 and 0.05.

The macro talks only to the branch unit. We tried it against the west core edge (ta, tb) and on the south
core edge east of the keep-out (tc, tc2, tk3), each with a 6 um pin channel. Every place away from the
crossing routed with no overflow. The south edge at 150 um from the west core edge, pins facing west (tc),
gave the best setup and the smallest cell area, and the branch unit and the scheduler settled beside it.
Mirrored, with the pins facing east (tk3), setup fell by 54 ps, so the unmirrored place stayed.

.. list-table:: Stack macro trials (global route; run 6's stack macro at the top centre for reference)
   :header-rows: 1
   :widths: 10 36 10 14 10 10 10

   * - Run
     - Stack macro
     - Overflow
     - Tightest, die above 100%
     - Setup ps
     - Hold ps
     - Cell area um2 (tree)
   * - run 6
     - top centre, R0, 4 um channel
     - 4
     - 121%, 1.8%
     - +57.3
     - +8.1
     - 22,158
   * - ta
     - west edge, top of the band, MY
     - 0
     - 119%, 1.7%
     - +28.4
     - +7.4
     - 21,989
   * - tb
     - west edge, south corner, MY
     - 0
     - 111%, 0.4%
     - +49.6
     - +7.5
     - 21,959
   * - tc
     - south edge at 150 um, R0
     - 0
     - 115%, 0.7%
     - +61.8
     - +7.8
     - 21,749
   * - tc2
     - south edge at 120 um, R0
     - 0
     - 119%, 1.3%
     - +63.9
     - +7.6
     - 21,918
   * - tk3
     - south edge at 150 um, MY, clock pin mid-south
     - 0
     - 119%, 0.9%
     - +51.5
     - +7.6
     - 22,053

Cell area here is that of the clock-tree stage, macros included. The congestion maps are those of
``scripts/congestion_map.py`` at the first global route (demand over capacity on each gcell's worst edge, red
from 100%).

.. list-table::
   :widths: 50 50

   * - .. image:: congestion_before.png
          :width: 360
     - .. image:: congestion_after.png
          :width: 360
   * - Run 6: overflow marks at the stack macro's pin edge, in the read-bus crossing.
     - Run 7: no overflow; the hottest edges run along the register macros' sides.

Global routing counts a wire only where it crosses a gcell edge, so the reserve of each layer must hold the
wires that stay inside one gcell. ``scripts/pin_access.py`` measured their share on the routed layout: at the
99th percentile of gcells 0.15 on M2 and M3 and 0.09 to 0.11 on M4 to M7. The reserves became 0.20 on M2 and
M3 (from 0.30 and 0.25) and 0.10 on M4 to M7 (from 0.10 and 0.05), as the floorplan document derives. With
them (rv1) global routing ended with no overflow, detailed routing with no violation, and setup at the end of
the flow rose from +94 to +115 ps.

Hold
----

A report of every hold endpoint at FF by path class (``make hold-report``) showed that run 6's 14,699 hold
buffers were not in the ECO at all: the clock-tree stage put in 10,936, routing 2,181 and the ECO 1,580, and
73% of them sat on scan shift paths. The chains were stitched by location after global placement, so 7,321
of their 11,431 links joined flops behind different clock gates. On such a link the derates of two long clock
branches, 8 ps of uncertainty and about 5 ps of hold time exceed the flop's clock-to-output, and each took 1.5
buffers. The macros' inputs took 1,341 buffers, for their 50 ps hold time, and the macros were clocked within
a few picoseconds of the flops that feed them, so there was nothing to gain from their clock arrival.

After the clock tree the chains are now cut again from whole clock leaves (``scan_restitch`` in
``flow/scan.tcl``): bands of equal count from south to north, each a chain that runs east along its lower half
and back west along its upper half, leaf by leaf. Links between leaves fell from 8,096 to 1,192 (th1 reordered
within each chain only, and left 2,162). With the links mostly inside one leaf, the repair margin rose from
5 to 10 ps. At 12 ps (th3) the hold repair took 45 ps of setup on shared paths, so 10 ps stayed.

.. list-table:: Hold trials (all with the stack macro at tc and the clock pin mid-south)
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Run
     - Change
     - Hold buffers (tree)
     - Setup ps (GR)
     - Hold ps (GR)
   * - tk1
     - chains by location, margin 5 ps
     - 8,174
     - +105.7
     - +7.6
   * - th1
     - chains reordered leaf by leaf within each chain
     - 3,156
     - +106.6
     - +8.0
   * - th2
     - chains cut again from whole leaves
     - 2,300
     - +96.6
     - +8.8
   * - th3
     - th2, margin 12 ps
     - 2,499
     - +51.2
     - +12.0
   * - th5
     - th2, margin 10 ps
     - 2,340
     - +90.7
     - +10.4

.. list-table:: Hold at FF, before and after (sign-off, and the hold report on the final layout)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 6
     - Run 7
   * - Worst hold at FF (sign-off, func and shift)
     - +7.7 ps
     - +12.4 ps
   * - Hold buffers in the layout (clock tree, routing, ECO)
     - 14,699 (10,936, 2,181, 1,580)
     - 4,805 (2,259, 1,874, 672)
   * - Of these on scan shift links
     - 10,789
     - 1,677
   * - Scan links between flops of two clock gates
     - 7,321
     - 1,075
   * - Worst hold by class: scan, flop to flop, macro input, input port
     - +8.0, +9.7, +16.2, +9.4 ps
     - +12.4, +15.7, +21.6, +25.0 ps
   * - Endpoints under +20 ps (scan, other)
     - 6,149, 385
     - 7,001, 62

The worst path of each class at FF in run 7 (``make hold-report``; ``shift`` gives the same paths, and its
scan ports add a worst of +25.0 ps):

.. code-block:: text

   class                  slack   path
   input port to flop     +25.0   fe_inst_op[46] -> u_scheduler.stage_op[46]/D (2 hold buffers)
   flop to output port    +24.1   u_lsu_port.g_request[0].held[8] -> ls_req_data[8]
   flop to macro input    +21.6   u_branch.bra_reconv[0] -> u_branch.u_stack.u_macro/wdata_in[0] (50 ps hold time)
   scan shift             +12.4   u_branch.bra_pc[2] -> u_branch.bra_pc[7]/SI (one leaf, 0.2 ps skew)
   synchronizer           +19.6   u_ring.g_error[5].u_error_sync.meta -> .q
   other flop to flop     +15.7   g_lane[1].u_lane.u_int.s2_result[26] -> result[26]

.. list-table:: Hold buffers by the class of the endpoints they feed
   :header-rows: 1
   :widths: 46 27 27

   * - Class
     - Run 6
     - Run 7
   * - Scan shift links, scan ports
     - 10,789
     - 1,677
   * - Other flop to flop
     - 1,540
     - 1,357
   * - Macro inputs
     - 1,341
     - 680
   * - Input ports
     - 954
     - 1,017
   * - Synchronizers, and paths checked only in ``shift``
     - 75
     - 74

The worst hold paths of run 7 are scan links inside one leaf, where 0.2 ps of skew remains and the repair
margin sets the figure. Input ports still take 1,017 buffers (4.3 an endpoint), because their budget allows
the data to change at the mean clock arrival while the capturing flops sit up to 23 ps later. The ECO's 672
buffers are the router's padding of endpoints that meet hold narrowly, not repairs of misses.

Clock tree
----------

``make clock-tree-report`` gives the tree's structure. In run 6 the ``clk`` pin stood in the south-west
corner, and the trunk ran 108 um to the middle of the core before the first gate. Each clock gate drives a tree
of its own with a BUFx24 root, so a register behind both gate levels sees the trunk, a gate, a root, the
gate's buffers, a second gate, a second root and the leaf buffers, and every other branch is padded to match
(230 buffers drove exactly one other buffer). Moving the pin to the middle of the south edge, 80 um from the
registers' centre, cut the trunk and seven levels of padding. Two changes to the tree's cells did not help
and were dropped: a BUFx12f root (ck1, 376 ps at the tree against 342) and no BUFx4 in the tree (ck2, 352 ps,
more skew).

.. list-table:: ``clk`` tree, extracted wires
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 6
     - Run 7
   * - Clock pin
     - west edge, 3.9 um from the south corner
     - south edge, x = 121.5 um
   * - Insertion delay at SS, TT, FF (ps)
     - 408.1, 307.1, 250.1
     - 333.6, 244.4, 194.1
   * - Skew at SS, TT, FF (ps)
     - 42.1, 35.3, 33.1
     - 23.0, 19.8, 17.5
   * - Largest clock slew at SS (ps)
     - 34.3
     - 33.6
   * - Levels from the pin, buffers to a flop (mean)
     - 18, 12.5
     - 11, 7.5
   * - Buffers and inverters, clock gates
     - 1,992, 233
     - 1,770, 233
   * - Buffers that only drive another buffer
     - 230
     - 137
   * - Clock wire
     - 43,906 um
     - 38,450 um
   * - Macros against the flops' insertion delay at SS
     - +0.1 to +12.4 ps
     - -8.9 to -4.7 ps

The trunk of run 7 from the pin to the farthest flop (``u_lsu_port.stage_data[127]``, 248 um away along x and
y) at SS: the root BUFx24 at (128.8, 69.0) at 66.8 ps, the load-store port's unit gate at 101.6 ps, its root
at 134.8 ps, the stage gate at 200.8 ps, its root at 233.5 ps, three buffers and the flop at 329.2 ps.
``ring_clk`` reaches its 177 flops after 180.3 ps at SS with 5.4 ps of skew.

Worst paths
-----------

From the sign-off command's timing reports of run 7 (``timing/func/SS/setup.rpt`` and
``timing/*/FF/hold.rpt``):

.. code-block:: text

   setup, func, SS
   ls_req_ready (input, 680 ps outside) -> u_lsu_port.g_request[1].held[230]   slack +115.0 ps
   ls_req_ready                         -> u_lsu_port.g_request[1].held[41]    slack +116.5 ps
   ls_req_ready                         -> u_lsu_port.g_request[1].held[45]    slack +119.6 ps
     (worst register to register: g_lane[0].u_lane.u_fma.s1_addend[2] -> s2_magnitude[57], +132.3 ps)

   hold, FF, func and shift alike
   u_branch.bra_pc[2] QN -> u_branch.bra_pc[7] SI                             slack +12.4 ps
   g_lane[0].u_lane.operand_b[15] QN -> g_lane[0].u_lane.operand_b[8] SI      slack +12.8 ps
   g_lane[0].u_lane.u_int.result[6] QN -> g_lane[0].u_lane.u_int.result[2] SI slack +12.9 ps

The three setup paths are one path: ``ls_req_ready`` arrives 680 ps after the mean clock, passes the port
buffer, four gates of the request queue's shift enable and three rebuffers to a fanout of 300 request
registers, and ends through a hold buffer on the register's D pin. The input budget leaves 570 ps inside, and
the capturing registers sit behind two gates, 25 ps later than the reference register. A pop decoded one cycle
later would relieve it, but that is an RTL change, and 115 ps is enough. The hold paths are scan links inside
one clock leaf (0.2 ps of skew, 29 ps of pessimism removed), bounded by the 10 ps repair margin and the 8 ps
uncertainty; a larger margin would pad some 7,000 such links and cost setup, as th3 showed. In the shader core
the block's hold inside is seen 4 to 6 ps worse, which leaves 6 ps or more.

Run
---

Run 7 was ``make signoff SIGNOFF_ARGS=--record`` on commit 81e0b87's layout (1,985 s). The sign-off command
passed 30 checks (the record was written, not compared), with the goals check holding the die area to 39,366
um2, the faults check planting the seven quick faults of the project's own checks and the rebuilt check finding
the committed views equal to the built ones. The project's own checks passed: 148 floorplan targets, 99.60% of
flops gated, 3.17% SLVT, idle and partial-load power ratios of 0.062, 0.381 and 0.345, all 17 chains shifting
and no unknown control output. The release runs on the same commit are in run record Release 1.0.

.. list-table:: Run 6 against run 7 (sign-off figures)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack at SS
     - +76.0 ps
     - +115.0 ps
   * - Hold slack at FF
     - +7.7 ps
     - +12.4 ps
   * - Standard-cell area
     - 10,828 um2
     - 9,937 um2
   * - Wire length
     - 612,267 um
     - 601,714 um
   * - Static IR drop, worst rail
     - 2.65% (VSS)
     - 2.35% (VDD)
   * - Power (sign-off, workload)
     - 48.79 mW
     - 48.07 mW
   * - Idle, partial-load power ratios
     - 0.081, 0.417, 0.379
     - 0.062, 0.381, 0.345
   * - SLVT share
     - 0.76%
     - 3.17%

The timing repair of run 7 used 2,045 SLVT cells against about 570 in run 6. We did not trace which paths
took them; the share stays far under the 28% limit.
