Release 1.3: the 900 MHz speed grade of release 1.1
===================================================

Release 1.3 is a faster part of the same slice: release 1.1's RTL and bench, implemented again from synthesis
with ``clk`` at 1.111 ns, on release 1.0's outline and with every pin where release 1.0 put it (release 1.1
kept them), so that chip integration swaps the views and nothing else. The grade runs the project's own stages
in ``build/g900`` (``make g900-final``, ``make g900-views``), with its constraints in ``constraints/g900`` and
its settings in ``flow/g900_settings.tcl``. Releases 1.0 to 1.2 keep their sources, constraints and settings,
and build as before.

The ring clock stays at 10 ns, the scan shift mode at 10 ns, and the uncertainties and port budgets are the
chip's absolute figures: the front end keeps 500 ps, the load-store port 680 ps and the ring and scan 4.5 ns.
The paths inside the block from and to the ports therefore have 139 ps less room than at 800 MHz.

Plan
----

The plan was drawn up from the first synthesis and placement at 1.111 ns (run g1 below, up to placement).
That run was then taken on to the final layout, and what it found follows the plan.

Targets
  The locked limits of the grade hold as they are: ``clk`` at 1.111 ns in ``func``, every crossing bound at
  1.111 ns in both modes, the macros' power for the drop run raised with the clock (2.25 mW a register
  macro, 0.5625 mW the stack macro). The grade adds goals to its sign-off configuration
  (``signoff/ossa_simt_900.toml``):

  - Setup at SS at least +10 ps. Release 1.2's record found the flow's extraction a few picoseconds from the
    sign-off's, and the next ECO needs room.
  - Leakage at TT no higher than release 1.1's 1.2794 mW (run t2r of release 1.1). The macros' 1.1601 mW is
    fixed, so the standard cells must stay within 0.1193 mW while running faster.
  - Power no higher than 54.9 mW. Only leakage stays as the clock rises, so release 1.1 unchanged at 900 MHz
    draws (47.97 - 1.28) x 900/800 + 1.28 = 53.81 mW, macros included at the same energy a cycle. The
    standard cells get 10% more energy a cycle than release 1.1's 9.80 mW of workload power for the upsizing
    that the faster clock needs, 0.1 x 9.80 x 900/800 = 1.10 mW, so 54.91 mW, taken as 54.9 mW.
  - ``bench_ls_cycles_per_row`` at most 1.0, and ``bench_cycles_per_instruction`` no higher than release 1.1's
    RTL gives on the bench at the grade's clocks. The ring clock stays at 10 ns while ``clk`` speeds up, so
    the bench's random draws fall on other cycles. Run b0 measured it first on release 1.1's RTL with ``clk``
    at 1.111 ns: 9.586 cycles per warp instruction over 42,947 cycles (9.598 at 1.25 ns), and 1.000 cycles
    per load-store row. The goal is 9.586.

  Hold is at least 0 at every corner in both modes, as the limits say, and the project's own checks hold on
  the grade's layout: the floorplan targets, scan shift through every chain, clock gating, the SLVT share, the
  power ratios and the four-state run. The outline was fixed on release 1.0's netlist, so the floorplan check
  reports the starting utilization of the grade's cells in that outline (``--outline-of-release``) and holds
  every other target. The chip times the grade from its SS model, so the model's minimum period of ``clk``
  must be at most 1.111 ns (``make g900-minimum-period``, ``scripts/minimum_period.py``; it fails on release
  1.1's model, 1,148.8 ps, and on a planted slow arc, fault ``slow_clock_arc``).

Where it starts
  Release 1.1 at 1.111 ns would read about -54 ps on the paths from ``ls_req_ready`` into the request queue's
  head (+85.1 ps at 1.25 ns in the flow, run record Release 1.1), +6 ps to the ``ls_req_*`` outputs, and
  about -38 ps register to register (its SS model gives ``clk`` a minimum period of 1,148.8 ps). The head
  flops both capture the ``ls_req_ready`` fan-out and launch ``ls_req_*``, so a later clock there moves slack
  from one side to the other and closes neither. That class needs real delay cut.

Threshold plan
  Release 1.2 showed that about 53,000 of release 1.1's cells can be RVT at 1.25 ns, so the grade maps its
  logic to RVT by default and spends LVT and SLVT only on the paths that need them. Synthesis reads the SS
  Liberty of all three flavours (``THRESHOLDS="RVT LVT SLVT"``), prices the leakier twin of a cell a little
  higher and takes it only where time asks; placement and routing repair may swap a cell to a faster or
  slower flavour. Flops are barred from RVT in synthesis and layout, since an RVT DFFHQNx1 has 94.5 ps of
  clock-to-output at SS against 71.4 ps in LVT, which alone would take the outputs below zero, and the clock
  tree keeps its LVT buffers. The SLVT share stays within the project's 28%.

First synthesis and placement (run g1)
  Synthesis at 1.111 ns gave 54,181 cells (11,993 registers) and 19,430 um2: 50.3% RVT, 38.2% LVT and 11.5%
  SLVT of the standard cells. Its own estimate of the layout missed the clock by 5 ps, on the path from the
  request head to ``ls_req_data``. Its worst path on ideal clocks and wires by fan-out alone, before any
  repair, ran -210 ps, from a lane's operand register through an RVT inverter that drives 42 loads at a slew
  of 464 ps into the FMA's multiplier: a fan-out that layout buffers. After placement and repair (ideal
  clocks, SS, estimated wires) every class met: worst setup +39.4 ps, on the FMA's first stage (a lane's
  ``opcode`` register into ``s1_product_low``), then the paths from ``ls_req_ready`` into the head at
  +50.8 ps. The placed netlist had 59,708 cells: 59.6% RVT, 34.8% LVT and 5.6% SLVT.

  Read path by path, no class failed, so the plan for each is to carry the placement through with the
  project's flow and settings, and to watch three of them:

  - ``ls_req_ready`` into the head: synthesized at 1.111 ns, the fan-out to the 280 flops is built as a tree
    of buffers and inverters that repair sizes up to SLVT, and timing-driven placement keeps the head near the
    east edge. If it fails after the tree, the next step is a duplicated head that drives only the pins.
  - The ``ls_req_*`` outputs: launched from LVT flops, about 80 um of wire to the east pins.
  - The FMA's first stage: the deepest register-to-register logic, synthesized for the clock.

  The floorplan, the clock tree settings and the RTL stay as they are unless a later stage shows a class that
  wire, skew or logic depth limits.

Runs
----

Run g1 is the grade's first layout. It was taken through three stops on the way, each fixed at its cause
before the same layout was run again; every stage repeats exactly, so the later stages of the last pass are
those of the first pass.

Clock tree stage, first stop
  The stage re-cuts the scan chains from whole clock leaves and first traces each chain from its scan input.
  Chain 2 broke after 50 flops: placement's timing repair had rebuilt the heavy output of a lane's
  ``operand_b`` register behind a chain of inverters and taken the next flop's scan input along, and the ring's
  chain met the same four inverters deep behind a synchronizer's first stage. Release 1.0 never met this
  case. The trace now follows buffers and inverters up to six deep to the next scan input, and after the
  re-cut removes the buffers and inverters left without loads (8 in this run). Releases 1.0 to 1.2 build as
  before.

Fill stage, second stop
  The fill step found no fill cells for the RVT rows. The grade's settings list the RVT fill and decap cells
  beside the LVT and SLVT ones.

Picture, third stop
  The picture step read the LVT and SLVT LEF only; it now reads the RVT LEF too.

.. list-table:: Run g1 stage by stage (SS setup and the worst hold of the flow's SS and FF corners, ps)
   :header-rows: 1
   :widths: 34 14 14 38

   * - Stage
     - Setup
     - Hold
     - Notes
   * - Placement, ideal clocks
     - +39.4
     -
     - 59,708 cells, 21,074 um2 with the macros (56%)
   * - Clock tree, estimated wires
     - +27.4
     - +7.3
     - 16 chains of 738 or 739 flops on ``clk``, 177 on ``ring_clk``
   * - Global route, before and after repair
     - +28.8, +14.8
     - -1.3, +10.1
     - no overflow; 774,589 um of wire; 1.4% of the die above the router's fill
   * - Detailed route
     -
     -
     - 0 violations
   * - ECO on extracted wires
     - +25.4
     - +12.3
     - 418 cells added, 827 nets routed again
   * - Final, with fill
     - +25.0
     - +12.3
     - 21,732 um2 with the macros (58%)

The congestion map of the global routes (``make congestion-map FLOW_BUILD=build/g900``,
``runs/speed_grade_congestion.png``) shows the demand highest at the foot of the channels
between the register macros' pairs, where the bank read buses turn into the logic band, with 84 gcells (0.07%)
above their capacity on one edge, none in the router's overflow, and a mean of 29.8%. M4 and M6 carry the
most, 30.0% and 28.0% of their tracks.

.. image:: speed_grade_congestion.png
   :width: 480
   :alt: Congestion map of the grade's global routes: demand concentrated at the foot of the macro channels

The picture (``runs/speed_grade.png``, ``make g900-picture``) marks the cells that are not RVT over the cell
density, flops and clock gates aside, which are LVT or SLVT by rule. They spread over the whole logic band,
with more of them in the channels between the register macros, where the bank read and write paths run, and
the clock tree's LVT buffers among them.

.. image:: speed_grade.png
   :width: 480
   :alt: The grade's final layout: macros along the north edge, the stack macro on the south edge, cells in
         LVT or SLVT marked over the cell density

Sign-off
--------

Run s1 took the full sign-off command on run g1's layout (``signoff run signoff/ossa_simt_900.toml``, 2,185 s
of checks). Every check passed but ``record``, which fails until a run has recorded the grade's figures:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       8 of 8 items passed, 91 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ossa_simt_900: run once with --record, and commit it
   SIGNOFF FAIL ossa_simt_900 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

The project's own checks passed on the same layout (``make g900-check``, ``make g900-minimum-period`` and
``make checks`` with the grade's configuration): the floorplan and scan targets (147, the utilization
reported), a pattern of 803 bits through all 17 chains with ``scan_en`` high, 99.62% of flops gated, 5.65%
SLVT, the power ratios, and no control output unknown in the four-state run. The SS model's minimum period of
``clk`` is 1,086.0 ps.

Run t1, ``make signoff-1.3 SIGNOFF_ARGS=--record`` on the same layout, ended in SIGNOFF PASS: 31 checks pass,
goals 8 of 8, faults 8 of 8, and the record check wrote the 24 figures to ``runs/signoff.csv`` (commit
8c9c93c) with the values of run s1. Nothing is pending for the grade. The make target's own checks passed:
147 floorplan and scan targets with the utilization reported (54.57%), the SS model's minimum period of
``clk`` at 1,086.0 ps, 99.62% of flops gated, 5.65% SLVT, the power ratios 0.056, 0.389 and 0.351, a
pattern of 803 bits through all 17 chains, and the four-state run. It took 4,810 s in all, beside the CI run
and the leakage run for its first half and, for its second, a first release run that did not end, since its
machine was shut down.

The release run (t1r) was made on the layout built again from synthesis on another machine, whose views
equal those committed: SIGNOFF PASS with 32 checks, faults 9 of 9, and its figures equal to run t1's. It and
the clean clone's ``make signoff`` of all four releases (run 15) are recorded in the release runs' record,
section Release 1.3.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 110 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ossa_simt_900: 31 passed; not applicable: antenna, levels, record

Worst setup by path class
~~~~~~~~~~~~~~~~~~~~~~~~~

``make g900-setup-classes`` times the final layout at SS on its extracted wires, in the ``func`` mode, and
finds the worst path of each class; release 1.1's final layout, at 1.25 ns, is timed the same way. The flow's
extraction reads the grade's worst path 0.2 ps better than the sign-off's +24.8 ps, and release 1.1's 4.7 ps
better than its +96.5 ps.

.. list-table:: Worst setup slack at SS by path class (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Release 1.1 (1.25 ns)
     - Release 1.3 (1.111 ns)
   * - Register to register, ``clk``
     - +101.2
     - +25.0
   * - Register to register, ``ring_clk``
     - +9,010.2
     - +9,317.4
   * - Port inputs (worst: ``ls_req_ready`` in 1.1, ``fe_launch_valid`` in 1.3)
     - +83.2
     - +26.1
   * - From ``ls_req_ready`` into the request head
     - +83.2
     - +36.1
   * - Port outputs (the ``ls_req_*`` outputs in both)
     - +147.1
     - +78.7
   * - From the macros
     - +283.0
     - +165.1
   * - Into the macros
     - +224.6
     - +165.7
   * - Crossings between the clocks (bound 1.25 and 1.111 ns)
     - +1,042.5
     - +889.2
   * - Reset inputs (same bounds)
     - +796.0
     - +622.5
   * - Endpoints within 10, 25 and 50 ps of zero
     - 0, 0, 0
     - 0, 1, 49

The port paths did not need the delay cuts that the plan held in reserve. ``ls_req_ready`` reaches the
head's flops through its input buffer, one gate, a tree of eight buffers and inverters that repair sized to
SLVT, three gates and a hold buffer: 282 ps from the pin (``build/g900/final/queue_paths_ss.txt``), within
the 401 ps that the period leaves after the 680 ps budget and the 30 ps uncertainty, less the flop's 22 ps of
setup and the derates. The head's clock arrives at the registers' mean (346.2 ps against 347.0 ps at SS), so
neither side of the head lives on skew. The worst register-to-register path is the FMA's first stage, from a
lane's ``opcode`` register into ``s1_product_low``, as at placement.

Figures
~~~~~~~

.. list-table:: Release 1.1 (run t2) against release 1.3 (run t1), sign-off figures unless named
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Period of ``clk``
     - 1.25 ns
     - 1.111 ns
   * - Setup at SS, ``func``; ``shift``
     - +96.5 ps
     - +24.8 ps; +621.4 ps
   * - Hold at FF (both modes)
     - +12.4 ps
     - +12.0 ps
   * - SS model's minimum period of ``clk``
     - 1,148.8 ps
     - 1,086.0 ps
   * - ``clk`` insertion delay and skew at SS; port skew
     - 334.8 ps, 25.9 ps; 14.4 ps
     - 347.0 ps, 27.7 ps; 11.4 ps
   * - Largest clock slew at TT (limit 60 ps)
     - 29.7 ps
     - 25.8 ps
   * - ``ring_clk`` insertion delay at SS
     - about 180 ps
     - 237.8 ps
   * - Standard cells (without tap and fill), area
     - 65,055 cells, 10,140 um2
     - 64,552 cells, 10,106 um2
   * - Cells by flavour, LVT / RVT / SLVT
     - 95.70% / 0% / 4.30%
     - 33.39% / 60.96% / 5.65%
   * - Hold buffers
     - 5,157
     - 3,304
   * - Wire
     - 668,884 um
     - 630,479 um
   * - Total power, workload, TT (limit none; grade's goal 54.9 mW)
     - 47.97 mW
     - 53.50 mW
   * - Leakage at TT, whole block (macros 1.1601 mW; grade's goal 1.2794 mW)
     - 1.2794 mW
     - 1.2544 mW
   * - Standard-cell leakage at SS, workload run with SS parasitics, and over 192 blocks
     - 1.045 mW, 200.6 mW
     - 0.785 mW, 150.7 mW (``make g900-leakage``)
   * - Static drop, worst rail (limit 3%)
     - 2.35%
     - 2.58%
   * - Standard-cell power of the workload at TT (project's power run); idle and partial ratios
     - 9.50 mW; 0.064, 0.388, 0.350
     - 10.38 mW; 0.056, 0.389, 0.351
   * - ``ls_cycles_per_row``, cycles per warp instruction
     - 1.000, 9.598 (9.586 at 1.111 ns)
     - 1.000, 9.586

Cells by kind and flavour, from ``make g900-census`` (``scripts/cell_census.py``) on the final DEF:

.. list-table:: Standard cells of release 1.3 by kind and flavour (count)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Kind
     - LVT
     - RVT
     - SLVT
     - All
   * - Flops
     - 11,833
     - 0
     - 160
     - 11,993
   * - Clock gates
     - 238
     - 0
     - 0
     - 238
   * - Clock tree buffers and inverters
     - 1,933
     - 0
     - 0
     - 1,933
   * - Logic
     - 6,817
     - 35,853
     - 3,303
     - 45,973
   * - Hold buffers
     - 0
     - 3,304
     - 0
     - 3,304
   * - Port buffers
     - 186
     - 196
     - 182
     - 564
   * - ``scan_en`` tree
     - 547
     - 0
     - 0
     - 547

The flops and clock gates hold 4,438 um2 of the 10,106 um2, all in LVT or SLVT. Of the logic, 78% is RVT.
The leakage at TT stays within release 1.1's although the flops, the clock tree and 15% of the logic stay
LVT: the 35,853 RVT logic cells and the RVT hold buffers make up for the 3,645 SLVT cells (2,795 in release
1.1).

Views
~~~~~

``make g900-views`` builds the grade's views and ``make g900-views-commit`` copies the LEF, the Liberty at SS
and FF and the SDC of each mode to ``views/g900``, which six ``[[rebuilt]]`` entries hold to the built ones.
``make g900-views-check`` read them back in the open timer and layout tool, one session for each mode, and
``make g900-views-timing`` timed each mode at SS and FF with the views' SPEF: every session READBACK PASS,
with 0 unconstrained endpoints.

.. code-block:: text

   func ss: readback: SDC func at ss: worst setup slack 25.1 ps, worst hold slack 31.5 ps
   func ff: readback: SDC func at ff: worst setup slack 189.5 ps, worst hold slack 12.3 ps
   shift ss: readback: SDC shift at ss: worst setup slack 627.9 ps, worst hold slack 31.5 ps
   shift ff: readback: SDC shift at ff: worst setup slack 842.1 ps, worst hold slack 12.3 ps

``make g900-views-diff`` compares the models with release 1.1's at one slew and load
(``runs/g900_views_ss.txt``, ``runs/g900_views_ff.txt``): every port arc moves, since the block was laid out
again, and the integration notes give the worst of each interface. The LEF differs from release 1.1's only in
its obstruction, which covers the RVT implant layers too (``runs/g900_views_lef.txt``); its pins are equal.

What was not run
~~~~~~~~~~~~~~~~

The DRC deck runs on a sample of windows of the die (85 of 425 in run s1), as for every release. The macros'
timing and power rest on their typical-only views and the placeholder power of the limits, so every figure
that passes through them is an estimate.
