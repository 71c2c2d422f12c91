Release 1.2: leakage recovery by threshold swaps on release 1.1's final layout
=============================================================================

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
  The issue's goal is half of release 1.1's leakage in the sign-off's power check. If the first attempt
  misses it, the cause is read from the figures and a second and a third attempt follow, each founded on
  what limited the one before.

What the runs found
-------------------

A first try of the one-by-one loop alone, on the whole design (not kept in the flow), took 31 minutes at four
threads and about 40 ms a candidate; its layout, timed by the sign-off command (``--only frozen,timing``),
gave +21.1 ps of setup at SS where the flow read +15.0 ps, and +13.4 ps of hold at FF where the flow read
the same. So on this layout the flow's extraction reads setup about 6 ps below the sign-off's, not above it,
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
