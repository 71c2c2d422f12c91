First full sign-off pass
========================

This was the first run of the whole flow past placement: the clock tree, routing, the ECO stage, fill, the GDS
and the hand-off views, then the sign-off command in full and the project's own checks, all by
``make signoff``. It failed on six checks. Three of the failures came from the layout (scan port buffers,
hold on the scan inputs, and the power grid, which broke both DRC and IR drop), and we fixed those. After the
fixes a rebuild from synthesis gave SIGNOFF PASS (run 5).

What was run
------------

Run 1 was ``make signoff`` on the flow as first written (clock tree, global route with layer adjustments,
repair, detailed route, ECO, fill and views). Run 2 was the flow with the port and scan fixes and M7 straps,
checked with ``signoff run ... --only slack,electrical,drc,ir,grid,routing,lvs``. Run 3 added the denser
M8/M9 mesh and was not signed off on its own. Run 4 was ``make signoff SIGNOFF_ARGS=--record`` from
synthesis. It failed only ``rtl`` (6,500 of 11,400 registers differ), because the RTL in the working tree
was edited eleven minutes after its synthesis, and its project checks were stopped. Run 5 rebuilt every stage
from synthesis on the settled RTL and ran ``make signoff SIGNOFF_ARGS=--record`` again.

Each stage restarts from the saved database of the one before. Stage times of run 5, on the shared machine:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Stage
     - Time
   * - Synthesis
     - 16 s
   * - Floorplan, scan flops and grid
     - 3 s
   * - Placement
     - 33 s
   * - Clock tree and repair
     - 30 s
   * - Routing (8 threads)
     - 43 s
   * - ECO
     - 18 s
   * - Fill and final checks
     - 8 s
   * - GDS (KLayout)
     - 51 s
   * - Views, five sessions
     - 39 s
   * - Sign-off command, all checks
     - 1,480 s

Figures by stage
----------------

Slacks are the flow's own at SS (setup) and over SS and FF (hold), on estimates up to global route and on
extracted wires from the ECO stage on. Cell area is standard cells and taps (the macros' 11,470 um2 left
out).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage (run 5)
     - Setup WNS ps
     - TNS ps
     - Hold WNS ps
     - Cell area um2
     - Utilization
     - Other
   * - Placement (ideal clocks)
     - +111.2
     - 0
     - not repaired
     - 9,399
     - 55%
     -
   * - Clock tree
     - +60.3
     - 0
     - +5.7
     - 10,688
     - 59%
     -
   * - Global route, after repair
     - +57.3
     - 0
     - +8.1
     -
     -
     - 6 tracks over the reserve
   * - Detailed route
     -
     -
     -
     -
     -
     - 0 router violations
   * - ECO, before and after
     - +63.6, +63.6
     - 0
     - +5.9, +8.0
     -
     -
     - 1,580 hold buffers
   * - Final (filled)
     - +63.3
     - 0
     - +8.0
     - 10,984
     - 60%
     - 74,926 placed cells

The clock report (``scripts/clock_report.tcl`` on the final extracted layout) gives for ``clk`` an insertion
delay of 408 ps at SS, 307 ps at TT and 250 ps at FF, with a skew over 11,271 flops of 42, 35 and 33 ps, and
the nine macros within 7 ps of the flops' mean. The largest clock slew at a register is 24 ps at TT.
``ring_clk`` has 131 ps at SS and 3 ps of skew. The tree was built to a skew of 30 ps on estimated wires and
grew on the routed ones.

The picture ``routed.png`` beside this record is ``build/flow/final/final.png`` of run 5, which ``make final``
draws from the final DEF, without the supply nets.

Failures of run 1
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Figure
     - Cause
   * - structure: unread_input
     - 16 inputs
     - ``fe_launch_pc`` reaches only the top stack entry's PC, which no logic reads, so synthesis keeps no
       load on it. The configuration now lists it with a reason (not a layout matter).
   * - electrical: port_buffers
     - 33 ports
     - ``buffer_ports`` passes over inputs under case analysis (``scan_in``) and outputs that a gate drives
       (``scan_out`` behind its AND gate).
   * - slack: hold/shift/SS, TT, FF
     - -49.7, -39.5, -30.0 ps
     - The functional constraints hold ``scan_in`` low, so no stage saw the path from a scan input to the
       first flop of its chain. 16 of 17 chains missed.
   * - drc: M7.W.2 and V6.S.1-2-3
     - 5 and 1,664 markers
     - M6 and M8 both run east to west, so pdngen joined them wherever an M8 strap lay over an M6 strap, with
       a via stack across the whole core: a 238 um wide M7 bar and V6 arrays of 3,060 cuts.
   * - ir: drop/VDD, drop/VSS
     - 6.74%, 8.73%
     - The same grid fault: the mesh met the lower grid only at those five overlaps.
   * - record
     - no row
     - ``runs/signoff.csv`` did not exist yet.

Some lines of the reports::

    fail hold/shift/SS: -0.049686 ns (at least 0), scan_in[7] to g_lane[1].u_lane.u_fma.s1_addend[47]$_DFF_P_/SI;
      16 of 24284 endpoints miss, by 0.6995 ns in all
    fail rule/V6.S.1-2-3: 1664 of 'Min. spacing between V6 : 45nm' at (58.23, 29.71) in ossa_simt ...
    fail drop/VSS: 8.7263 % (at most 3), 61.1 mV at u_branch.u_stack.u_macro (121.522, 57.408)
    NEW M7 0 + SHAPE STRIPE ( 121500 29673 ) via7_8_238680_288_4_3060_78_78

Fixes
-----

Placement now puts a buffer on each scan port by ``insert_buffer`` and keeps it. The clock tree, routing and
ECO stages time the scan inputs for hold as the shift constraints do (data due at the mean clock arrival),
so hold repair covers them. In run 2 ``scan_in[0]`` reached its first flop through three hold buffers and its
port buffer, with 6 ps to spare at FF.

The grid got upright M7 straps (0.544 um, a VDD and a VSS strap every 12.5 um) between M6 and M8, with V6
cuts at 0.34 by 0.08 um. To find the mesh, we reproduced the command's drop analysis in OpenROAD on the
run-2 layout, with its instance powers, layer resistances and feed points, and changed one thing at a time:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid (run-2 layout)
     - VDD drop
     - VSS drop
   * - M7 straps every 25 um, M8/M9 1.6 um every 25 um
     - 4.41%
     - 6.99%
   * - M7 straps every 12.5 um
     - 4.17%
     - 6.35%
   * - V6 cuts at 0.078 um
     - 4.33%
     - 6.92%
   * - M8/M9 1.8 um
     - 4.13%
     - 6.51%
   * - M8/M9 2.0 um
     - 3.86%
     - 3.77%
   * - M8/M9 2.0 um and M7 every 12.5 um
     - 3.04%
     - 3.71%
   * - As above, with two straps of each net every 25 um on M8 and M9
     - 2.61%
     - 2.53%

The drop comes mostly from M9 (0.4 ohm a square here) between the feed points, one a rail every 50 um, and the
macros, which draw 39 of the 48 mW. The last grid was kept. Its straps stay at the feed points' places, and
2 um is the deck's widest M8 and M9.

Global routing ends a few tracks over its reserve in the column beside the stack macro's pins (GRT-9010:
"6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks"). Detailed routing was clean
in every run, so we left it there.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 1
     - Run 5
   * - Setup slack, func SS
     - +50.2 ps
     - +76.0 ps
   * - Hold slack, worst (shift SS in run 1, FF in run 5)
     - -49.7 ps
     - +7.7 ps
   * - Ports without a buffer
     - 33
     - 0
   * - DRC markers outside the stock classes (85 of 425 windows)
     - 1,669
     - 0
   * - IR drop, worse rail
     - 8.73%
     - 2.65%
   * - Clock skew, clk
     - 33.4 ps
     - 41.1 ps
   * - Port register skew from the mean
     - 16.9 ps
     - 12.6 ps
   * - Cell area (sign-off's count)
     - 10,243 um2
     - 10,828 um2
   * - Verdict
     - FAIL: structure, electrical, slack, drc, ir, record
     - PASS

Open and unchecked
------------------

DRC ran on 85 of the 425 windows that the command draws, so a marker elsewhere is possible. Timing and power
that involve the macros rest on their typical-only views, and the IR drop on the macros' estimated power, so
both are estimates. Hold at FF has 7.7 ps in hand, which the flow's own margin of 5 ps and the router's
padding gave. The project's checks of run 1 failed ``four_state`` and ``power_ratio``, which belong to the RTL
and the testbench. In run 5 all of them passed on the final netlist: 99.6% of the flops gated, 0.76% SLVT
cells, power ratios of 0.081 (idle), 0.417 and 0.379 (partial loads) with parasitics, the scan shift through
all 17 chains, and the four-state simulation. ``make signoff`` took 2,942 s in all.

Run 6
-----

After the outline was fixed in the flow's settings (commit fb31763, the same 238.68 x 157.68 um core), ``make
signoff SIGNOFF_ARGS=--record`` ran once more on the frozen RTL. Every stage gave the same figures as run 5,
``runs/signoff.csv`` came out unchanged, and the verdict was SIGNOFF PASS. The floorplan check on the routed
DEF (``make check-final``, which now also reads every routed segment of the signal nets) passed 143 of 143
items, with none of the 1.56 million segments on M1 to M5 inside the keep-out.

