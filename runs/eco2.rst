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
