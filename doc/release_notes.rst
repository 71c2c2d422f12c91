Ossa-SIMT release notes
=======================

Release 1.5
-----------

Release 1.5 is the repair release of release 1.4, the 900 MHz grade with spares. It mends four faults that
releases 1.0 to 1.4 share. Completions of different warps now leave in the order in which they were decided
however many wait (an age matrix over the waiting completions in the branch unit), the counter handshake runs
through a ring reset so that a capture at the fourth ``ring_clk`` edge after it loads a snapshot at most five
ring cycles old, the waiver of the destination-bank rule counts only the cycles in which the rule alone holds
an instruction back, and the keep-out is placed and checked from the die's edges, at x = 89.70 to 104.70,
y = 12.50 to 27.50 um. The RTL, bench and model changes are patches applied after release 1.1's, and the block
was laid out again from synthesis on release 1.0's outline and pins, with 87 spare clusters added on its final
layout as in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, bench and model patches, design file, make rules
     - ``fix/rtl.patch``, ``fix/tb.patch``, ``fix/model.patch``, ``fix/design.json``, ``fix/fix.mk``
       (``make fix-final``, ``make fix-spare``, ``make fix-spare-views``)
   * - Settings
     - ``flow/g900_fix_settings.tcl`` (keep-out from the die), ``flow/g900_fix_spare_settings.tcl``
   * - Workload kernels of the bench
     - ``tests/cases/workload_01`` to ``workload_12``, written by the patched model
   * - Sign-off configuration
     - ``signoff/ossa_simt_900_fix.toml``; review rows F1 to F4 in ``doc/design_review.rst``
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of each mode (built: GDS, netlist, SPEF)
     - ``views/fix`` (``make fix-spare-views-commit``); against release 1.4's in ``runs/fix_views_ss.txt``,
       ``runs/fix_views_ff.txt``, ``runs/fix_views_lef.txt`` and ``runs/fix_views_lef_obstructions.txt``
       (``make fix-views-diff``)
   * - Run record
     - ``runs/repair.rst``, ``runs/release.rst``

The sign-off run (``make signoff-1.5 SIGNOFF_ARGS=--record``, run r1) ends in SIGNOFF PASS with 31 checks, goals
7 of 7, faults 13 of 13 and nothing pending, and the project's own checks pass. Setup is +32.4 ps at SS, hold
+9.7 ps at FF, leakage at TT 1.2607 mW, power 52.62 mW and the static drop 2.57%; the SS model gives ``clk`` a
minimum period of 1,078.9 ps. The workload run's worst kernel averages 9.25 cycles per warp instruction (release
1.1's RTL: 10.92). For chip integration the GDS and the timing models change, the LEF's pins are equal and its
keep-out opening moves (integration notes, section Release 1.5). The release run (``signoff run
signoff/ossa_simt_900_fix.toml --release``, run rr1) ends in SIGNOFF PASS with 32 checks, faults 14 of 14 and the
recorded figures met.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells, added as an ECO on its final layout so that a fix found after the
masks are made can be made in metal alone. 83 clusters each hold thirteen LVT spares (INVx2, INVx4, BUFx2,
BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, XNOR2x1, AOI22x1, TIEHIx1 and an SDFHx1 flop) and a
TIELOx1 that holds every spare input low, the flops' clocks included: 1,162 cells and 139 um2 in place of
fill. Every logic cell lies within 20 um of a spare of each kind. Release 1.3's cells keep their places,
masters and flavours, and its clock tree, boundary and wires stay; only the 83 tie nets were routed, on M2
and M3, with every other net held. The function and the bench are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Spare plan, stage, tie-net route and splice, settings, make rules
     - ``scripts/spare_plan.py``, ``flow/spares.tcl``, ``flow/spare_route.tcl``, ``scripts/spare_splice.py``,
       ``flow/spare_finish.tcl``, ``flow/g900_spare_settings.tcl``, ``g900/spare.mk`` (``make g900-spare``)
   * - Sign-off configuration
     - ``signoff/ossa_simt_900_spare.toml`` (``[frozen]`` against release 1.3's final DEF); review rows S1 to
       S5 in ``doc/design_review.rst``
   * - Own checks
     - ``scripts/spare_check.py``, and the floorplan, scan and gating checks with the spare settings
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of each mode (built: GDS, netlist, SPEF)
     - ``views/g900_spare`` (``make g900-spare-views-commit``); against release 1.3's in
       ``runs/spare_views_ss.txt``, ``runs/spare_views_ff.txt``, ``runs/spare_views_ss_tables.txt`` and
       ``runs/spare_views_lef.txt`` (``make g900-spare-views-diff``)
   * - Run record
     - ``runs/spares.rst``, ``runs/release.rst``

The sign-off run (``make signoff-1.4 SIGNOFF_ARGS=--record``, run s1) ends in SIGNOFF PASS with 31 checks,
goals 8 of 8, faults 13 of 13 and nothing pending, and the project's own checks pass. The frozen check holds
release 1.3's ports, pins, outline, placement, clock tree and logic and its M4 to M7 wiring unchanged, and
counts no cell removed, moved or resized. Setup is +25.3 ps at SS (release 1.3: +24.8 ps), hold +12.0 ps at
FF (+12.0 ps), leakage at TT 1.2558 mW (1.2544 mW), power 53.50 mW and the static drop 2.58%. The SS model
still gives ``clk`` a minimum period of 1,086.0 ps. For chip integration the GDS changes and the timing
models' area; the LEF's pins are equal, and no port arc moves beyond 1% and 0.5 ps at the reference point
(integration notes, section Release 1.4).
The project's own checks pass on the layout, ``scripts/spare_check.py`` among them (worst reach 19.98 um, for
the AOI22 spares). The release run (``signoff run signoff/ossa_simt_900_spare.toml --release``, run s1r) ends
in SIGNOFF PASS with 32 checks, faults 14 of 14 and the recorded figures met. The clean-clone ``make signoff``
of all five releases (run 16) is recorded in ``runs/release.rst`` as far as it had run.

Release 1.3
-----------

Release 1.3 is a 900 MHz grade of release 1.1: release 1.1's RTL and bench, implemented again from synthesis
with ``clk`` at 1.111 ns, on release 1.0's outline and with every pin, its layer and the pin order as release
1.1 has them, so that chip integration swaps the views and nothing else. The RTL is unchanged. The logic maps
to RVT unless its paths need LVT or SLVT, and the flops and the clock tree stay LVT or faster.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Constraints of both modes with every crossing bound at 1.111 ns, settings, make rules
     - ``constraints/g900``, ``flow/g900_settings.tcl``, ``g900/g900.mk`` and ``g900/design.json``
       (``make g900-final``, ``make g900-views``)
   * - Sign-off configuration
     - ``signoff/ossa_simt_900.toml``; review rows G1 to G5 in ``doc/design_review.rst``
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of each mode (built: GDS, netlist, SPEF)
     - ``views/g900`` (``make g900-views-commit``); the SS and FF models against release 1.1's in
       ``runs/g900_views_ss.txt`` and ``runs/g900_views_ff.txt``, the LEF in ``runs/g900_views_lef.txt``
       (``make g900-views-diff``)
   * - Run record
     - ``runs/speed_grade.rst``, ``runs/release.rst``

The first attempt closed at 1.111 ns, so no second attempt and no RTL change were made. The sign-off run
(``make signoff-1.3 SIGNOFF_ARGS=--record``, run t1) ends in SIGNOFF PASS with 31 checks and nothing pending,
and the project's own checks pass. Setup is +24.8 ps at SS (release 1.1: +96.5 ps at 1.25 ns) and hold
+12.0 ps at FF (+12.4 ps). The SS timing model gives ``clk`` a minimum period of 1,086.0 ps, so the chip can
time the part at 900 MHz from it. Power is 53.50 mW (goal 54.9 mW), leakage at TT 1.2544 mW (goal 1.2794 mW,
release 1.1's), the static drop 2.58%, and the standard cells are 61.0% RVT, 33.4% LVT and 5.65% SLVT (95.7%
LVT and 4.30% SLVT in release 1.1). The bench gives 9.586 cycles per warp instruction, as release 1.1's RTL
does at the grade's clocks, and one load-store row a cycle. Every port arc of the timing models moves, since
the block was laid out again; the pins and the LEF's pins do not (integration notes, section Release 1.3).
The release run (``signoff run signoff/ossa_simt_900.toml --release``, run t1r) ends in SIGNOFF PASS with 32
checks, faults 9 of 9 and the recorded figures met, on the layout built again from synthesis on another
machine. A clean clone's ``make signoff`` (run 15) builds all four releases from RTL in 2 hours 18 minutes and ends releases
1.0, 1.1 and 1.3 in SIGNOFF PASS and release 1.2 in SIGNOFF OPEN on its listed leakage goal, with the own
checks passing in every part (``runs/release.rst``).

Release 1.2
-----------

Release 1.2 recovers leakage on release 1.1's final layout by changing the threshold flavour of cells and
nothing else: 52,197 LVT cells became RVT, 1,197 SLVT cells LVT and 458 SLVT cells RVT, on their own
footprints. No cell was added, removed, moved or resized in drive, no wire, via or fill changed, and the clock
tree's cells and every cell on a port path kept their masters. The function and the bench are release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - Swap stage, three attempts, chosen attempt
     - ``flow/eco2.tcl``, ``eco/eco2.mk`` (``make eco2``, ``make eco2-attempt1`` to ``eco2-attempt3``),
       ``scripts/vt_table.py``
   * - Sign-off configuration and the open item
     - ``signoff/ossa_simt_eco2.toml``, ``signoff/pending``
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of each mode (built: GDS, netlist, SPEF)
     - ``views/eco2`` (``make eco2-views``, ``make eco2-views-commit``); the arcs that moved against release
       1.1's in ``runs/eco2_views_ss.txt`` and ``runs/eco2_views_ff.txt`` (``make eco2-views-diff``)
   * - GDS layers that changed
     - ``make eco2-gds-layers`` (``scripts/gds_layers.py``)
   * - Run record
     - ``runs/eco2.rst``, ``runs/release.rst``

The sign-off run (``make signoff-1.2 SIGNOFF_ARGS=--record``, run t2) ends in SIGNOFF OPEN: 30 checks pass
and the one open item is the leakage goal, listed in ``signoff/pending``. In the sign-off's power check at TT
the block's leakage falls from 1.2794 mW to 1.2009 mW. The nine SRAM macros' 1.1601 mW cannot move, and is
above the goal of 0.6397 mW by itself; the standard cells' share falls from 0.1193 mW to 0.0408 mW (-66%). At
SS (0.63 V, 100 C) the standard cells' leakage in the project's power run on the workload falls from 1.045 mW
to 0.390 mW, or from 200.6 mW to 74.8 mW over the GPU's 192 blocks. Total power is 47.63 mW (47.97 mW),
setup +24.2 ps at SS (+96.5 ps), hold +13.5 ps at FF (+12.4 ps), and the SLVT share 1.75% (4.30%). The
timing models change in the clock pins' minimum period and pulse width and in one port arc by 1.5 ps, and the
LEF's obstruction covers the RVT implant layers too (integration notes, section Release 1.2).

The release run (``signoff run signoff/ossa_simt_eco2.toml --release``, run t2r) passes every check but the
leakage goal, which a release run does not admit open, and so ends in SIGNOFF FAIL on that item alone; a clean
clone's ``make signoff`` (run 13) passes releases 1.0 and 1.1 and ends release 1.2 in SIGNOFF OPEN on it
(``runs/release.rst``). Three attempts were made; the run record gives each and what limits the recovery.

Release 1.1
-----------

Release 1.1 raises the memory and branch port's LD and ST rate from three rows in five cycles to one row a
cycle, with a request queue of five entries and five credits, as an ECO on release 1.0's final layout. The
queue is a head register, which drives ``ls_req_*``, with a ring of four entries written in place behind it,
so ``ls_req_ready`` reaches 280 flops (release 1.0: 814). Outline, pins, pin order, power grid, macros and
every released cell stay where release 1.0 put them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL and bench changes, as patches on release 1.0's
     - ``eco/rtl.patch``, ``eco/tb.patch``; the patched copy is ``build/eco1/src`` (``make eco1-sources``)
   * - Specification and interface text for both releases
     - ``doc/spec.rst``, ``doc/interface.rst``; review rows E1 to E8 in ``doc/design_review.rst``
   * - Netlist patch, ECO stages and frozen table
     - ``scripts/eco_patch.py``, ``flow/eco1.tcl``, ``flow/eco1_fix.tcl``, ``scripts/eco_frozen.py``
   * - Sign-off configuration
     - ``signoff/ossa_simt_eco1.toml`` with its generated frozen table
   * - Hand-off views: LEF, Liberty at SS and FF, SDC of each mode (built: GDS, netlist, SPEF)
     - ``views/eco1`` (``make eco1-views``, ``make eco1-views-commit``)
   * - Run record
     - ``runs/eco1.rst``, ``runs/release.rst``

The bench gives ``ls_cycles_per_row`` 1.000 (1.571 for release 1.0's RTL) and 9.598 cycles per warp
instruction (9.656). Sign-off passes with setup +96.5 ps at SS and hold +12.4 ps at FF; 3,188 cells were added
and 2,659 removed, 8,940 nets routed again, and no released cell moved or changed size. At the boundary,
``ls_req_ready`` needs more setup and the ``ls_req_*`` outputs leave later (integration notes, section Release
1.1), and the 16 chains on ``clk`` hold 738 or 739 flops (704 or 705). The first attempt at this release, a
shifting queue of five, failed the clock check and was not released.

Release 1.1 also fixes two points of release 1.0's hand-off, which hold for release 1.0's views as well and
are built for both. The open timer timed no shift endpoint behind a clock gate with ``ossa_simt_shift.sdc``;
``ossa_simt_shift_pins.sdc`` (``make shift-sdc``) holds ``scan_en`` at the pins that it reaches and leaves
every shift endpoint constrained. And the integration notes now list the inputs that pass through logic before
their first flop, with the setup time that the SS model carries for each.

Release 1.0
-----------

Release 1.0 is the first hand-off of Ossa-SIMT to chip integration: the SIMT warp execution slice at
``LANES`` = 4, built flat in ASAP7 at 800 MHz, signed off by the sign-off command in a release run. The RTL is
the one frozen at the first full pass; since then only the layout, the hand-off views, the testbench, the
project's checks and the documents have changed.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, SRAM simulation models
     - ``rtl/``, ``rtl/macros/``
   * - Specification, interface, floorplan and integration notes, review table
     - ``doc/``
   * - Reference model, testbench and cases
     - ``model/``, ``tb/``, ``tests/``
   * - Constraints of the modes ``func`` and ``shift``
     - ``constraints/``
   * - Layout flow by stage, sign-off configuration and limits
     - ``flow/``, ``signoff/``
   * - Hand-off views kept in the repository: LEF, Liberty at SS and FF, SDC of each mode
     - ``views/`` (``make views-commit``; the sign-off command holds them equal to the built ones)
   * - Views built by ``make views``: GDS, netlist, SPEF at SS, TT and FF, and the above
     - ``build/flow/views/``
   * - Power runs with their activity (``make power``)
     - ``build/flow/power/``
   * - Run records and pictures
     - ``runs/``

Figures
~~~~~~~

The figures come from run 7 (``make signoff SIGNOFF_ARGS=--record``) and the release run, both on the layout of
this release; the run record Release 1.0 gives the runs, and ``runs/signoff.csv`` holds the sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Release 1.0
   * - Setup at SS, ``func``, 1.25 ns
     - >= 0
     - +115.0 ps
   * - Hold at FF, both modes
     - >= 0
     - +12.4 ps
   * - Throughput on the mixed workload
     - <= 10 cycles per warp instruction
     - 9.66
   * - Static IR drop, worst rail
     - <= 3%
     - 2.35% (VDD)
   * - Idle and partial-load power over full load (standard cells, typical corner)
     - <= 15% and <= 45%
     - 6.2%, 38.1% and 34.5%
   * - Die, core
     - 1.5:1 at 54% starting utilization
     - 243.00 x 162.00 um, 238.68 x 157.68 um
   * - ``clk`` insertion delay and skew at SS
     - 
     - 333.6 ps, 23.0 ps
   * - Cells: synthesized, in the layout without fill and taps
     - 
     - 53,404, 64,526
   * - Standard-cell area
     - 
     - 9,937 um2

Changes since the first signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The stack macro moved from the middle of the logic band to the south core edge, east of the keep-out,
  with its pin edge facing west. Global routing now ends with no overflow.
* ``clk`` enters in the middle of the south edge instead of the west edge, which cut the insertion delay at
  SS from 408 to 334 ps and the skew from 42 to 23 ps.
* The scan chains are cut again from whole clock leaves after the clock tree, which took the hold buffers
  from 14,699 to 4,805 and raised the worst hold at FF from +7.7 to +12.4 ps.
* Each routing layer's reserve comes from the measured share of in-gcell wiring.
* The LEF leaves the keep-out open on M1 to M5, and the hand-off SDCs count port delays from an ungated
  register, so that the open timer clocks them in both modes.
* The testbench checks the age order among ready warps, the completion delay after a warp's last request row
  and the issue bound after a lane instruction. The specification gives these bounds and the memory port's
  request rate of three rows in five cycles.

Known weaknesses
~~~~~~~~~~~~~~~~

* The SRAM macros have typical-only timing views and no power model. Every path through them is timed with a
  10% derate on the typical view, and their power is the specification's estimate (16.5 mW) in the power runs
  and the placeholder Liberty's figure in the sign-off's power and drop analysis.
* The memory port sends LD and ST rows three in five cycles, because the load-store port's request queue
  holds three rows and a credit comes back five cycles after its row's dispatch. A deeper queue would give one
  row a cycle; the workload meets its bound without it, so the RTL stayed frozen.
* Hold at FF has 12.4 ps in hand. In the shader core the block's inner hold has been seen 4 to 6 ps worse
  than alone, which leaves 6 ps or more.
* The sign-off command runs DRC on a sample of the die's windows, not on all of them.
* The keep-out offers no channel for the sensor's wires, which the chip must agree with the block.
* One control mutant survives: a clock-gate enable of the load-store port that only saves power and changes
  no output (testbench README).
* The idle power limit is far from the measured ratio, so the power ratio check catches only a large loss of
  clock gating.
