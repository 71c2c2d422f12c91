Release 1.4: spare cells in the 900 MHz grade
=============================================

Release 1.4 is release 1.3, the 900 MHz grade (commit 8c9c93c), with clusters of spare cells added to its
final routed layout, so that a fix found after the masks are made can be a metal-only ECO. Release 1.3's
cells keep their places, masters and flavours, and its clock tree, boundary and wires stay. The spares take
the place of fill, and only their tie nets are routed, on M2 and M3. Chip integration swaps the GDS and
nothing else. The stage runs in ``build/g900_spare`` (``make g900-spare``, ``make g900-spare-views``) from
release 1.3's final database, with its settings in ``flow/g900_spare_settings.tcl``.

Plan
----

The plan below was written before the first layout. Its figures were derived from release 1.3's final DEF
and the kit's Liberty and LEF, and were then confirmed by the planner, ``scripts/spare_plan.py``.

Mix
  A cluster holds what small functional fixes are made of, one cell of each kind, all in LVT:

  .. list-table::
     :header-rows: 1
     :widths: 14 18 68

     * - Kind
       - Master
       - Why
     * - inv_small, inv_large
       - INVx2, INVx4
       - Inverting a signal, or fixing a polarity; the larger one drives a net rerouted over 20 um.
     * - buf_small, buf_large
       - BUFx2, BUFx4
       - Splitting a load, repairing a slow edge, or padding a hold miss.
     * - nand2, nor2
       - NAND2x1, NOR2x1
       - Gating a signal or adding a term, with an inverter for AND and OR.
     * - aoi21, oai21
       - AOI21x1, OAI21x1
       - A term and a qualifier in one stage, the commonest shape of a missed condition.
     * - xor2, xnor2
       - XOR2x1, XNOR2x1
       - Parity, compare and conditional inversion.
     * - mux2
       - AOI22x1
       - A two-input multiplexer with the select inverted by the cluster's inverter. The kit has no
         multiplexer cell.
     * - tiehi
       - TIEHIx1
       - A constant 1 for a fix. The constant 0 is the cluster's tie net.
     * - flop
       - SDFHx1
       - The grade's own flop type (11,571 of its 11,993 flops), for a missed state bit.
     * - tielo
       - TIELOx1
       - Holds every spare input of its cluster low, the flop's clock too.

  Each cluster has 14 cells and 1.68 um2 of area, and leaks 9.87 nW at TT by the kit's tables (the flop
  1.30 nW, the two XOR gates 2.27 nW).

Flavour
  The implant layers are base layers, so a spare keeps its flavour for life and must be what a fix on the
  grade's tightest paths would need. At SS with a 20 ps input edge, an LVT NAND2x1 takes 16.7 ps into
  0.72 fF and 42.6 ps into 5.76 fF (5.1 ps per fF); the SLVT twin takes 14.3 and 36.0 ps, the RVT one 20.3
  and 53.1 ps. A 20 um connection adds 3.7 fF and 0.92 kOhm on M2, 3.1 fF and 0.73 kOhm on M3 and 3.8 fF and
  0.41 kOhm on M4 (the flow's layer figures), that is 0.6 to 1.3 ps of wire delay and about 16 to 19 ps at the
  driver. A spare taken into a path 20 um away therefore costs about 55 ps in LVT and 50 ps in SLVT: two
  such legs and the spare's own stage. None of the grade's 49 endpoints within 50 ps of zero setup slack at SS
  could take such a fix in either flavour, and a path with more room gains about 5 ps a stage from SLVT.
  SLVT spares would leak 100 nW a cluster against 9.87 nW. Every spare is therefore LVT, which is also the
  flavour of the grade's flops and clock tree.

Count and placement
  The reach sets the count. Every logic cell (each placed standard cell but taps and fill, 64,552 in release
  1.3) must lie within 20 um, Manhattan from its origin to the spare's origin, of a spare of every kind,
  measured kind by kind. A Manhattan reach of R covers a diamond of 2R^2, so offset rows R apart with
  clusters 2R apart along them cover the plane; the grid keeps 2 um of the 20 for the spread of a cluster's
  cells about its centre, so its rows are 18 um apart and its columns 36 um apart, with alternate rows
  shifted by 18 um. On the 238.68 by 157.68 um core, the grid points that have a logic cell within reach are
  about 60, and clusters whose centre falls in a macro or in crowded wiring land further out, so a cluster is
  added wherever a logic cell is still out of reach of some kind. The added clusters fall where the grid's
  clusters were pushed furthest, which is where the logic and its wiring are densest, and at the band's
  ragged edges. The grid's origin, (18.0, 13.5) um, is the one of sixteen offsets (0, 9, 18 and 27 um across,
  0, 4.5, 9 and 13.5 um up) that needed the fewest added clusters.

  Each cell of a cluster takes fill sites nearest the cluster's centre, within 6 um in y, with a site of
  clearance on both sides to every other cell. The grade's M2 is busy, and the router holds every existing
  wire in place, so a site is taken only where the cell's own M2 shapes (the flop's pins and obstructions and
  the XOR gates' pins) keep the spacing rules to every M2 wire and via of the layout, wires on the next track
  counted as well, and every pin of the cell can take a via to a free stretch of M2 in at least two places.

  The planner's result (``build/g900_spare/plan/plan.txt``): 60 clusters on the grid and 23 added, 83 in all,
  planned in ``spare_clusters``. That is 913 spare gates and 166 tie cells, 1.41% and 0.26% of the 64,552
  logic cells, and 83 spare flops, 0.69% of the 11,993 flops: 1,162 cells and 139.2 um2, which leak 0.82 uW
  at TT against 25.0 uW of room under the leakage goal.

Names and ties
  Every spare is ``spare_<cluster>_<kind>``, its cluster's tie cell ``spare_<cluster>_tielo`` and the tie net
  ``spare_<cluster>_tie``. Each input of each spare, the flop's D, SI, SE and CLK included, is on its own
  cluster's tie net, and no output is connected. The spare flops are on no scan chain. The spares and tie
  nets are marked dont_touch once their ties and supplies are made, so that no later repair uses or removes
  them; a DEF keeps no such mark, so it is set again on the database that is read from the final DEF.

Using a spare flop
  An ECO that takes a spare flop must cut its CLK from the tie net and join it to a leaf net of the ``clk``
  tree within reach, whose skew and slew then change a little, and time the flop's hold against that leaf's
  arrival, with the project's 10 ps margin at FF; a short path into it may need one of the cluster's buffers.
  The flop stays off the scan chains, so its state is neither scanned nor covered by the scan patterns: the
  ECO lists it as a scan coverage loss, or puts it on a chain with its SI and SE, which moves the chain's
  length that the scan checks read from the netlist.

Targets
  The locked limits hold as they are (``signoff/ossa_simt_900_spare.limits.toml``, the grade's limits), and
  the configuration (``signoff/ossa_simt_900_spare.toml``) carries release 1.3's goals unchanged: setup at SS
  at least +10 ps, leakage at TT at most 1.2794 mW, power at most 54.9 mW, ``bench_ls_cycles_per_row`` at most
  1.0, ``bench_cycles_per_instruction`` at most 9.586. Hold must be at least 0 at every corner in both modes.
  The own checks are release 1.3's (floorplan targets with the utilization reported, scan shift through every
  chain, clock gating, the SLVT share, the power ratios, the four-state run, the SS model's minimum period of
  ``clk`` at most 1.111 ns) and ``scripts/spare_check.py``. The spares are unclocked and their inputs
  constant, so setup, hold and power should move only by the tie wires' coupling into their neighbours.

Build
-----

``make g900-spare`` runs four steps on release 1.3's final layout.

#. ``scripts/spare_plan.py`` plans the clusters and the site of every cell.
#. ``flow/spares.tcl`` reads release 1.3's final database, removes the fill under each planned cell and a
   site on either side (1,408 fill and decap cells), places the 1,162 cells locked, connects their supplies,
   ties 2,158 inputs, fills the gaps again and marks the spares dont_touch. It writes the placed DEF with the
   tie nets unrouted.
#. ``flow/spare_route.tcl`` reads that DEF in a scratch session, turns every other net's wiring into special
   wiring shape for shape (67,358 nets, 1,508,847 shapes), and routes the 83 tie nets alone on M2 and M3 (M1
   for the pins), at twice the plain spacing: the router keeps the plain spacing to special wiring but not its
   corner and line-end rules, which its final check does apply. The wires keep the default width, so the
   splice drops the rule. ``scripts/spare_splice.py`` then puts the tie nets' wiring into the placed DEF, and
   fails if any other net's statement differs from release 1.3's final DEF or the supplies differ.
#. ``flow/spare_finish.tcl`` reads the spliced DEF, marks the spares dont_touch again, checks placement,
   antennas and constraints (the spare flops' tied clock pins are the only unclocked pins), extracts, and
   writes the final database, DEF and netlist; the GDS is streamed as release 1.3's is.

Runs
----

Each run below laid out the stage from the plan onwards, in minutes, with the clusters in release 1.3's
white space as it stands. The approach stayed the same; each run mended the cause that the one before
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - p1
     - Plan without regard to wiring: 73 clusters.
     - The router found no access point on 10 spare input pins: held M2 wires lay over them.
   * - p2
     - Each pin must take a via to one free stretch of M2: 74 clusters.
     - One pin left without an access point, a flop's CLK.
   * - p3
     - Two free places a pin, and the 31 nm line-end rule along a track.
     - Routed, but the router's final check found 93 violations, nearly all shorts and spacing between held
       M2 wires and the spare flops' and XOR gates' own M2 pins and obstructions.
   * - p4
     - Cells only where no M2 passes over them.
     - Not laid out: the planner could not meet the reach within 200 added clusters.
   * - p5
     - The cells' own M2 shapes checked against the wiring: 78 clusters.
     - 8 violations, corner and line-end spacing to wires on the next track, at a flop's pin and along three
       tie wires.
   * - p6
     - Next-track wires counted as taken; tie nets at twice the spacing: 83 clusters.
     - Routed clean, no spare or neighbouring pin without an access point, no other net changed. Released.

Results
-------

The layout of run p6 (``build/g900_spare``).

Spares
  ``scripts/spare_check.py`` on the final DEF passes 44 items: 83 clusters, each with one spare of each of the
  13 kinds and a tie cell, every master as planned and LVT, 2,158 inputs on their own tie nets, no output
  connected. By master: 83 each of INVx2, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1,
  XNOR2x1, AOI22x1, TIEHIx1, SDFHx1 and TIELOx1, all ``_ASAP7_75t_L``. The worst reach by kind:

  .. list-table::
     :header-rows: 1
     :widths: 14 12 40 34

     * - Kind
       - Worst (um)
       - Logic cell (x, y um)
       - Spare
     * - inv_small
       - 19.22
       - ``_063522_`` (183.92, 45.90)
       - spare_c20_inv_small
     * - inv_large
       - 19.01
       - ``_082092_`` (206.28, 23.49)
       - spare_c21_inv_large
     * - buf_small
       - 19.22
       - ``rebuffer4393`` (145.91, 15.66)
       - spare_c19_buf_small
     * - buf_large
       - 19.39
       - ``_096757_`` (57.73, 27.81)
       - spare_c07_buf_large
     * - nand2
       - 19.93
       - a request entry flop of ``u_scheduler`` (88.18, 33.48)
       - spare_c17_nand2
     * - nor2
       - 19.55
       - ``_077078_`` (98.39, 58.32)
       - spare_c26_nor2
     * - aoi21
       - 19.76
       - ``hold10389`` (79.38, 57.51)
       - spare_c26_aoi21
     * - oai21
       - 19.55
       - ``_082642_`` (207.04, 22.68)
       - spare_c11_oai21
     * - xor2
       - 19.44
       - ``hold10627`` (94.66, 37.26)
       - spare_c26_xor2
     * - xnor2
       - 19.82
       - ``_086243_`` (99.68, 41.85)
       - spare_c18_xnor2
     * - mux2
       - 19.98
       - ``_059354_`` (184.52, 126.09)
       - spare_c65_mux2
     * - tiehi
       - 19.01
       - ``_074880_`` (201.91, 27.27)
       - spare_c11_tiehi
     * - flop
       - 19.39
       - ``_090454_`` (141.37, 73.98)
       - spare_c44_flop
     * - tielo
       - 19.12
       - ``_064852_`` (215.41, 50.22)
       - spare_c29_tielo

  The figure shows the clusters (magenta) over the cell density of the final layout
  (``make g900-spare-picture``, run p6).

  .. image:: spares.png

Routing and access
  The 83 tie nets took 1,343 um of global route and routed with no violation on M1 to M3. No other net
  changed: the splice compared all 67,356 nets and the supplies with release 1.3's final DEF and found them
  equal (``build/g900_spare/route/nets.txt``), and the sign-off's ``frozen`` check holds M4 to M7 and V3 to V6
  unchanged. Access points (the router's): in the scratch session with every other net held, all 3,320 spare
  pins have at least one, outputs included; on the final layout with every cell in place, all 2,241 spare pins
  on nets and all 11,526 pins of the 2,582 cells beside the spares (within half a micron, in the row and the
  rows above and below) have at least one.

Frozen
  The ``frozen`` check against release 1.3's final DEF passes its 16 items: ports, pins, pin order, outline,
  placement, clock tree, logic and the layers M4 to M7 and V3 to V6, with ``except = ["spare_*"]`` used for
  83 changes in the clock tree and 83 in the logic and no name left unused. Its figures: 1,079 cells added,
  none removed, resized or moved, 83 nets rerouted (the tie nets). The DEFs hold 1,162 new cells; the check's
  count is 83 short of it, one kind a cluster that it does not count as an added cell, and its report does not
  name which.

Sign-off
--------

``make signoff-1.4 SIGNOFF_ARGS=--record`` (run s1, on the layout of run p6) ended in SIGNOFF PASS with 31
checks passed and antenna, levels and record not applicable (the record was written, 24 figures, since the
configuration had no row before). Goals 8 of 8 and faults 13 of 13 passed: the grade's nine on this layout's
files and four new ones, ``spare_cluster_removed``, ``spare_input_floating``, ``spare_wired_into_logic`` and
``scan_flop_unlinked`` in the layout and in the netlist. The command took 2,127 s and its faults 221 s more.
The own checks that followed passed, 4,584 s for the whole make target: the floorplan targets (150 items,
utilization reported at 54.57%, the 83 spare flops on no chain with their inputs on their tie nets, all 11,993
scan flops on a chain), the SS model's minimum period of ``clk`` (1,086.0 ps), clock gating (99.62% of the
11,993 flops, the 83 spare flops counted apart as unclocked, their clock pins tied low), the SLVT share
(5.55%), the power ratios (0.057 idle, 0.389 and 0.351 at partial load), a pattern of 803 bits through all 17
chains with the spare flops set apart, the four-state run, and ``scripts/spare_check.py`` (44 items). The
views read back in the open timer and layout tool in both modes, with the spare flops' 83 unclocked clock pins
allowed and any other unclocked pin failing (seen to fail with the spares' prefix withheld), and timed at SS
and FF with 0 unconstrained endpoints: setup 25.1 ps and hold 31.5 ps at SS, hold 12.3 ps at FF, as release
1.3's read back.

.. list-table:: Release 1.4 (run s1) beside release 1.3 (run t1; by corner and mode, run q1 on release 1.3's rebuilt layout)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Setup, ``func``, SS (worst, register inputs)
     - +24.78 ps
     - +25.32 ps
     - +0.54 ps
   * - Setup, ``func``, TT
     - +138.25 ps
     - +137.68 ps
     - -0.57 ps
   * - Setup, ``func``, FF
     - +186.65 ps
     - +186.55 ps
     - -0.10 ps
   * - Output setup, ``func``, SS
     - +123.56 ps
     - +123.01 ps
     - -0.55 ps
   * - Setup, ``shift``, SS
     - +621.44 ps
     - +621.91 ps
     - +0.47 ps
   * - Hold, both modes, SS / TT / FF
     - +30.66 / +18.22 / +12.01 ps
     - +30.66 / +18.22 / +12.01 ps
     - none
   * - Output hold, ``func``, SS / TT / FF
     - +95.54 / +64.77 / +46.79 ps
     - +95.12 / +65.42 / +46.93 ps
     - -0.41 to +0.65 ps
   * - Total power, TT, workload
     - 53.4987 mW
     - 53.5006 mW
     - +1.9 uW
   * - Leakage, TT
     - 1.2544 mW
     - 1.2558 mW
     - +1.4 uW
   * - Clock power, TT
     - 3.4856 mW
     - 3.4858 mW
     - +0.1 uW
   * - Static drop, VDD
     - 2.58%
     - 2.58%
     - none
   * - Standard cells (area)
     - 64,552 (10,106.5 um2)
     - 65,714 (10,245.7 um2)
     - +1,162 (+139.2 um2)
   * - SLVT share
     - 5.65%
     - 5.55%
     - -0.10 points
   * - Wire length
     - 630,479 um
     - 631,531 um
     - +1,052 um
   * - SS model's minimum period of ``clk``
     - 1,086.0 ps
     - 1,086.0 ps
     - none

Run q1 is the sign-off's slack and power checks alone (``--only slack,power``) on release 1.3's layout as
this session rebuilt it, whose views are equal to the committed ones; its worst setup, hold and power equal
run t1's. The spares and their tie wires move setup and hold by no more than two thirds of a picosecond: the tie wires couple
into their neighbours, and the fill and decap cells around each cluster were laid again. Power and leakage
rise by the spares' leakage alone, 1.4 uW at TT in the sign-off's power run against 0.82 uW from the kit's
tables, since the sign-off reads each cell's leakage in the state that its tied inputs hold.


Views
-----

The release's views are committed under ``views/g900_spare`` (``make g900-spare-views-commit``) and held by
``[[rebuilt]]``. Against release 1.3's (``make g900-spare-views-diff``):

- Timing models: read at 20 ps of input and clock slew and each port's load, none of the 162 port groups
  moves beyond 1% and 0.5 ps at SS or FF (``runs/spare_views_ss.txt``, ``runs/spare_views_ff.txt``). Table
  by table at SS, whose axes are equal, 3 of 3,271 arcs move beyond both 1% and 0.5 ps, by 0.53 to 0.58 ps,
  setup checks of ``fe_inst_op[2]``, ``fe_launch_mask[4]`` and ``fe_launch_mask[25]`` near zero, and the
  largest change is 0.64 ps (``runs/spare_views_ss_tables.txt``). The FF tables' axes moved by a few
  thousandths, so they are compared at the reference point only.
- The abstract: all 616 pins are equal in shape, layer and use, and so is everything else; only the order of
  the pins in the file differs, since the database is read from a DEF (``runs/spare_views_lef.txt``,
  ``scripts/lef_compare.py``, which fails on a planted pin shape).
- The GDS changes in the base and M1 to M3 layers of the clusters.

What was not run
----------------

No metal-only ECO was tried on the spares. The access points are the router's own; no detailed route was
made to each spare output. The second and third attempts of the plan (clusters split by kind, spares placed
by the grade's own flow) were not needed.
