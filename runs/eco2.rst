Release 1.2: leakage recovery by threshold swaps on release 1.1's final layout
==============================================================================

Release 1.1 signs off with +96.5 ps of setup slack at SS, yet 95.7% of its standard cells are LVT, 4.30% SLVT
and none RVT. In the kit's Liberty an RVT cell leaks about a tenth of its LVT twin at TT and an SLVT cell
about ten times. Release 1.2 takes release 1.1's final database and changes the threshold flavour of cells
where timing allows, and nothing else: no cell added, removed, moved or resized in drive, no wire, via or fill
touched, and the clock tree's own cells keep their masters. ``make eco2`` runs it in ``build/eco2``. Release
1.0 and release 1.1 build and sign off as before.

Plan
----

This section was written before the attempts were run; what the runs found follows it.

Start
  Release 1.1's final database (``build/eco1/final/final.odb``). The swap keeps each cell's footprint, pins
  and place, so the wires do not change, and one extraction at the start of the stage serves every round.

Candidates
  Every standard cell that carries logic, registers and hold buffers included, except:

  - the clock tree's own cells: the buffers, inverters and clock gates that the clock ports ``clk`` and
    ``ring_clk`` reach before a register (found by tracing the database from the ports);
  - the cells on port paths: from each input port to its first registers and from each output port back to
    its last registers, those registers included, for every port but the two clocks. ``scan_in`` and
    ``scan_out`` count. ``scan_en`` reaches every scan flop and clock gate as a static input in the
    functional mode, so its buffer tree counts and the registers it reaches do not;
  - fill, decap and tap cells, which have no logic and are fill as far as the layout is concerned;
  - cells that the flow holds with dont_touch (the scan_en tree).

  The timing views that chip integration uses are written from the functional constraints, where only the
  port paths and the clock tree set the arcs; with both unchanged, the views should not change. A register
  that changes flavour presents another clock-pin capacitance to its clock net, which moves the clock's
  arrival at the leaves of that net by a fraction of a picosecond; the stage reports the largest such move.

Order
  The SLVT cells first, then the LVT ones. Within each, the leakage at TT that the swap saves per picosecond
  of delay that it adds, both from the kit's Liberty (``scripts/vt_table.py``: state-averaged leakage, and
  the worst arc delay at SS at 20 ps input slew and the third load of the table), and the most slack first
  among equal ratios. An SLVT cell tries RVT first, then LVT; an LVT cell tries RVT.

How each round is timed
  One session holds the functional mode at SS, TT and FF with the extracted wires. Setup is judged against a
  target of +15 ps at SS: the goal is +10 ps in the sign-off's timing, and release 1.1's record found the
  flow's extraction a few picoseconds away from the sign-off's. Hold is judged at all three corners against
  the lesser of its start value and a floor of 10 ps, so that a swap never takes a pin below 10 ps of hold
  slack unless it started there. The shift mode is timed by the sign-off, as for the earlier releases.

Rounds
  Bulk rounds first. A path whose every cell has S or more of slack loses at most (r - 1) times its cell
  delay when all its cells take the slower flavour, where r is the largest delay ratio of a candidate's swap
  in the tables; from a slack of ((r - 1) P + target) / r, with P the 1.25 ns period, it cannot fall below the
  target, so the first round swaps every such cell at once. Each later round lowers the bar by a fifth,
  swaps the cells still at or above it, times the whole design and gives back that round's swaps on every
  path below either bar (the cells on the path and the other loads of its nets, whose input capacitance its
  drivers carry). The rounds stop at a bar of four times the target. Then one by one, in the order above:
  each swap is timed at once and stays only if every pin of the cell and every driver of its inputs keeps
  the setup target and the hold bar. A last check times the whole design and gives back the swaps on any
  path below either bar.

Where it stops
  When every candidate has been tried. A check that still finds a path below either bar after five rounds of
  giving back stops the stage with an error, to be read, not swept.

Attempts
  Release 1.2's leakage goal is half of release 1.1's leakage in the sign-off's power check. If the first attempt
  misses it, the cause is read from the figures and a second and a third attempt follow, each founded on
  what limited the one before.

What the runs found
-------------------

A first try of the one-by-one loop alone, on the whole design (not kept in the flow), took 31 minutes at four
threads and about 40 ms a candidate; its layout, timed by the sign-off command (``--only frozen,timing``),
gave +21.1 ps of setup at SS where the flow read +15.0 ps, and +13.4 ps of hold at FF where the flow read
the same; its electrical check failed on slew, which was read only after run t1 found the same (below). So on this layout the flow's extraction reads setup about 6 ps below the sign-off's, not above it,
and a flow target of +15 ps leaves about +21 ps at sign-off. The bulk rounds were then added ahead of the
one-by-one pass; they bring the stage to about eight minutes.

The first sign-off run of a chosen layout (run t1, attempt 3 of an earlier build of the script) found six D
pins of the request queue's ring at 326 ps of slew at SS, against the kit's 320 ps: a swap slows its cell's
output edge, and a swapped load adds input capacitance, and the stage had timed setup and hold but not the
electrical limits. The stage now gives back the swap behind any pin over its slew or load limit (its net's
driver and loads, and where the driver kept its master, the drivers of the driver's inputs), and the
one-by-one pass keeps a swap only if the slowest edge at the cell's loads stays within 320 ps or no worse than
before. The same run showed that the stage's give-back missed every cell whose name holds brackets, since the
database escapes them and the timer does not; swaps are now kept under the database's names. Run t1 is not
a result of the release; its other checks passed (setup +14.4 ps, hold +13.5 ps, power 47.62 mW, leakage
1.1999 mW, DRC and LVS clean, frozen).

Three attempts
~~~~~~~~~~~~~~

All three run the same stage (``flow/eco2.tcl``) from the same start; ``make eco2-attempt1`` to
``eco2-attempt3`` build them under ``build/eco2``, and ``ECO2_CHOSEN`` in ``eco/eco2.mk`` names the one that
``make eco2`` takes. Leakage here is the flow's own figure (the timer's ``report_power`` without activity, all
cells, macros included), and the standard cells' leakage at TT from the kit's tables per cell; the sign-off's
figure for the chosen attempt follows below.

.. list-table:: Attempts (flow timing on the extracted wires; run on four threads, about eight minutes each)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1: bottom up, +15 ps
     - 2: top down, +15 ps
     - 3: top down, +8 ps
   * - Cells swapped
     - 54,424
     - 53,852
     - 53,869
   * - Worst setup at SS / hold at FF (flow)
     - +15.0 / +12.6 ps
     - +15.0 / +13.6 ps
     - +8.1 / +13.6 ps
   * - Endpoints within 10, 25, 50 ps of zero setup slack at SS
     - 0, 313, 1,107
     - 0, 516, 1,328
     - 121, 747, 1,366
   * - Leakage, flow, TT / SS (mW)
     - 1.1984 / 1.5140
     - 1.1940 / 1.4933
     - 1.1942 / 1.4939
   * - Standard cells at TT from the tables (uW; 145.2 before)
     - 57.2
     - 51.1
     - 51.2

Attempt 1 (bottom up)
  The plan as written: SLVT first, then LVT, bulk rounds and one by one. It leaves 895 logic cells in SLVT
  (12.5 uW in the tables, 22% of what is left): an SLVT cell on a path near the wall cannot go to LVT, and
  its turn comes after the bulk rounds have already spent the slack around it.

Attempt 2 (top down)
  Founded on what limited attempt 1: the order decides which cells of a critical path keep their speed.
  Every candidate first takes RVT (worst setup -571.5 ps), and then, for 174 rounds, each path below the
  target (the worst of each endpoint, 2,519 at first) steps up one cell: of its cells below their start
  flavour, the one whose next step (RVT to LVT, LVT back to SLVT where it started so) gives the most delay
  per unit of added leakage. The one-by-one pass then tries again every candidate that ended at its start
  flavour. It keeps 336 logic cells in SLVT where attempt 1 kept 895, and buys their speed with LVT elsewhere:
  4,764 logic cells stay LVT (attempt 1: 2,734). Its standard-cell leakage is 11% below attempt 1's.

Attempt 3 (top down, calibrated target)
  Founded on the measured offset between the flow's and the sign-off's setup (about 6 ps, sign-off higher):
  a flow target of +8 ps should leave about +14 ps at sign-off, above the +10 ps goal, and give the wall
  paths 7 ps more. It gave nothing: the top-down rounds and the one-by-one pass swap about as many cells,
  and the last check gives back 436 swaps on paths that the pass had taken below +8 ps (attempt 2: 320 below
  +15 ps). Its leakage is 0.2 uW above attempt 2's with 7 ps less room for the next change.

Release 1.2 takes attempt 2: the least leakage, and the setup room of the plan.

What limits the recovery
~~~~~~~~~~~~~~~~~~~~~~~~

None of the three attempts comes near the goal, and none can. The goal is half of release 1.1's
``leakage_power_mw``, 0.6397 mW, and that figure is the whole block's, macros included. The nine SRAM
macros' Liberty gives each a fixed leakage at TT (fakeram_256x128 128.9 uW, fakeregfile_64x64 129.0 uW),
1.1601 mW in all, 90.7% of release 1.1's 1.2794 mW and above the goal by itself. A change of threshold flavour
reaches only the standard cells' share, 0.1193 mW in release 1.1's sign-off run. With every standard cell at
zero leakage the figure would still be 1.1601 mW.

Of the standard cells' leakage that attempt 2 leaves (51.1 uW in the tables at TT):

.. list-table:: Leakage left by kind (kit tables, TT, uW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.1
     - Release 1.2
     - Share left
   * - Port paths (4,767 cells, 803 SLVT), kept by rule
     - 19.3
     - 19.3
     - 38%
   * - Clock tree (2,081 buffers, inverters and clock gates), kept by rule
     - 10.7
     - 10.7
     - 21%
   * - Other logic (46,459 cells)
     - 83.4
     - 16.9
     - 33%
   * - Registers (11,311)
     - 31.7
     - 4.2
     - 8%
   * - Hold buffers (437)
     - 0.22
     - 0.03
     - 0%
   * - All standard cells
     - 145.2
     - 51.1
     - 100%

The port paths and the clock tree hold 59% of what is left, by the release's rules. Of the other logic, 336
cells stay SLVT (5.0 uW) and 4,764 LVT (6.4 uW): they lie on the 1,328 endpoints' paths within 50 ps of the
wall, where a slower flavour misses the target.

Sign-off of release 1.2 (run t2)
--------------------------------

.. image:: eco2.png
   :width: 480
   :alt: Final layout of release 1.2 with the 12,400 cells that keep LVT or SLVT marked over the cell density:
         along the channels between the register macros, at the east edge by the ls_ pins and scattered
         through the logic band

The picture (``make eco2-picture``, run t2's layout) marks the cells that keep LVT or SLVT: the clock tree
along the macro channels and through the logic, the port paths at the east edge by the ``ls_`` pins and at
the north edge, and the cells of the wall paths through the logic band. Every other standard cell is RVT.

``make signoff-1.2 SIGNOFF_ARGS=--record`` (run t2) ended in SIGNOFF OPEN: 30 checks passed, antenna, levels
and record were not applicable (the kit has no antenna rules, no macro is a hardened block, and the run wrote
the record), and the one item open is the leakage goal, listed in ``signoff/pending``. Setup, hold, slew,
clocks, frozen, DRC, LVS, equivalence, power and drop all passed, as did the seven faults planted outside a
release run (the power-ratio fault runs only at a release).

.. list-table:: Before and after (sign-off figures unless named)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1 (t2, t2r)
     - Release 1.2 (t2)
     - Change
   * - Leakage at TT, sign-off power check, whole block
     - 1.2794 mW
     - 1.2009 mW
     - -6.1%
   * - of which the nine SRAM macros (their Liberty's fixed figure)
     - 1.1601 mW
     - 1.1601 mW
     - 0
   * - of which standard cells
     - 0.1193 mW
     - 0.0408 mW
     - -65.8%
   * - Standard-cell leakage at SS (0.63 V, 100 C), project's power run, workload, SS parasitics
     - 1.045 mW
     - 0.390 mW
     - -62.7%
   * - the same for the GPU's 192 blocks
     - 200.6 mW
     - 74.8 mW
     - -125.8 mW
   * - Leakage at TT for 192 blocks, whole block
     - 245.6 mW
     - 230.6 mW
     - -15.1 mW
   * - Total power, sign-off power check (workload, TT)
     - 47.97 mW
     - 47.63 mW
     - -0.34 mW
   * - Worst setup at SS / hold at FF
     - +96.5 / +12.4 ps
     - +24.2 / +13.5 ps
     - 
   * - Setup endpoints within 10, 25, 50 ps of zero at SS (sign-off's table of 25,830)
     - 0, 0, 0 (8 within 100 ps)
     - 0, 2, 832 (1,935 within 100 ps)
     - 
   * - Clock insertion at SS, spread, port skew, largest clock slew at TT
     - 336.3, 27.2, 14.4, 29.7 ps
     - 336.1, 27.0, 14.6, 29.6 ps
     - 
   * - Static drop, worst rail
     - 2.35%
     - 2.34%
     - 
   * - SLVT share of standard cells (own check)
     - 4.30%
     - 1.75%
     - 

The leakage at SS comes from the two power runs of ``make eco2-leakage`` (run in the working tree on the views
of release 1.1 and of run t2's layout): the project's power run (``scripts/power_ratio.py --corner SS
--measure-only``) of the workload on each release's final netlist with its SS parasitics and the kit's SS
Liberty; it leaves the macros out. The sign-off's power check counts state-dependent leakage from the
workload's activity at TT.

Cells by flavour and kind (the stage's census, ``build/eco2/attempt2/census_*.txt``):

.. list-table:: Cells by kind and flavour
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - Release 1.1
     - Release 1.2
     - Swapped
   * - Registers
     - 11,240 LVT, 71 SLVT
     - 437 LVT, 10,873 RVT, 1 SLVT
     - 10,939
   * - Hold buffers
     - 437 LVT
     - 14 LVT, 423 RVT
     - 423
   * - Other logic
     - 44,538 LVT, 1,921 SLVT
     - 4,764 LVT, 41,359 RVT, 336 SLVT
     - 42,490
   * - Clock tree: buffers, inverters and the 238 clock gates
     - 2,081 LVT
     - 2,081 LVT
     - 0 (kept by rule)
   * - Port paths (their registers included)
     - 3,964 LVT, 803 SLVT
     - 3,964 LVT, 803 SLVT
     - 0 (kept by rule)
   * - All standard cells with logic
     - 62,260 LVT, 2,795 SLVT
     - 11,260 LVT, 52,655 RVT, 1,140 SLVT
     - 53,852

Of the swaps, 52,197 took LVT to RVT, 1,197 SLVT to LVT and 458 SLVT to RVT. 10,873 registers are RVT; their
clock pins present a slightly different capacitance, and the stage measured the clock's arrival at every
register's pin before and after at SS: it moved by 0.27 ps at most, 0.14 ps on average, earlier. The
sign-off's clock figures agree (insertion 336.1 ps against 336.3 ps).

Frozen figures (sign-off, against release 1.1's final DEF, keeping ports, pins, pin order, outline,
placement, clock tree and logic, and every shape on M1 to M7 and V1 to V6): 0 cells added, 0 removed, 53,852
resized (the swaps), 0 moved, 0 nets rerouted; all 20 items pass. The ``netlist`` keep does not accept a
flavour swap: a trial run with it failed with one change listed for each swapped cell (master LVT, now RVT,
same connections), so the configuration keeps ``logic``, which allows sizes and holds every connection.

GDS layers (``make eco2-gds-layers``, ``scripts/gds_layers.py``, release 1.1's GDS against release 1.2's,
cell by cell): the shapes differ on SLVT (97/0) and LVT (98/0) alone, through 53,852 placements whose cell
changed; RVT has no layer of its own. The M1 pin text layer (19/251) differs in text only: the kit's LVT and
SLVT cells carry some pin labels twice where the RVT cells carry them once. Every other layer, from well and
fin to M9, is the same. The comparison is seen to fail on a wire planted on M3 (a sign-off fault,
``gds_metal_changed``, and the CI self-test ``tests/gds_layers/run.sh``).

Rules between neighbours of different flavour: the kit's DRC deck has one rule on the threshold layers
(VT.AUX.2: LVT, SLVT and SRAMVT may not overlap), and no width or spacing rule on them. The sign-off's DRC
found nothing new in its 85 sampled windows (61,748 stock markers, as in release 1.1), and
``make eco2-vt-overlap`` (``scripts/vt_overlap.py``) ran the rule on the whole die of both releases: no
overlap. The check is seen to fail on an SLVT shape planted over LVT cells (CI self-test).

The project's own checks on release 1.2's layout (the rest of ``make signoff-1.2``; excerpt in
``runs/eco2_signoff_t2.txt``) all pass: the 148 floorplan and scan targets, with chains of 738 and 739 flops
on ``clk`` and 177 on ``ring_clk``; an 803-bit pattern through all 17 chains with ``scan_en`` high on the
final netlist; 99.62% of flops behind clock gates; the SLVT share at 1.75% (4.30% in release 1.1); the power
ratios 0.058, 0.385 and 0.347 against 0.15, 0.45 and 0.45 (standard-cell workload power 9.16 mW at TT, 9.50
in release 1.1); and the four-state run.

Views
~~~~~

``make eco2-views`` writes release 1.2's views as release 1.1's are written, with the RVT Liberty read too.
Against release 1.1's committed views (``make eco2-views-diff``, ``scripts/liberty_diff.py``): of 3,271 arcs
and pin figures in each timing model, five at SS and four at FF move beyond 1% and 0.5 ps. Four are the clock
pins' own checks, which follow the block's internal paths and the RVT registers: the minimum period of ``clk``
rises from 1,148.8 ps to 1,235.8 ps at SS and from 663.5 ps to 694.5 ps at FF, its minimum pulse width from
102.8 to 129.9 ps (high) at SS, and ``ring_clk``'s from 992.0 to 1,276.6 ps against its 10 ns period. The
fifth is the setup of ``fe_launch_warp[0]`` at SS, 1.5 ps (1.1%) larger; its path's cells keep their
masters. Every other arc is within 1% or 0.5 ps: most move by about 0.2 ps, as the clock at the registers
does. The LEF gains obstructions on the RVT implant layers (RVTN, RVTP) over the block; the SDC views differ
only in the comment that lists the libraries read. The views therefore do not equal release 1.1's, and
release 1.2 commits its own under ``views/eco2``; the sign-off's ``[[rebuilt]]`` entries hold the rebuilt
views to them. The integration notes (section Release 1.2) give the changes.

Release
~~~~~~~

The release run (``signoff run signoff/ossa_simt_eco2.toml --release``, run t2r) passed 31 checks, the record
(26 of 26) and all eight faults, and failed the goals check on ``leakage_power_mw`` alone: a release run does
not admit an open item. A clean clone's ``make signoff`` (run 13) rebuilt release 1.2's layout byte for byte
and ended its part in SIGNOFF OPEN on the same item (``runs/release.rst``).
