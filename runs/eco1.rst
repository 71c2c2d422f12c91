Release 1.1: the memory port at one row a cycle, as an ECO
==========================================================

Release 1.0 sends LD and ST rows three in five cycles, because the load-store port's request queue has three
entries and the collector one credit for each, on a credit loop of five cycles. Release 1.1 gives the queue
five entries and the collector five credits, so the port sends a row every cycle while ``ls_req_ready`` is
high. We made the change as an ECO on release 1.0's final database, so that release 1.0 still builds and signs
off exactly as it did. ``make eco1`` runs it in ``build/eco1``.

The ECO passes every check of the sign-off command but one. Its new queue entries must be clocked about
125 ps after the other registers that ``ls_req_ready`` reaches for that input to meet setup, and the clock
check allows 62.5 ps. Three placements of their clock were tried, and none meets both limits without moving
released cells, so release 1.1 is not signed off and the miss stands in ``signoff/pending``.

The change
----------

The RTL change is ``eco/rtl.patch``: 28 lines in, 25 out, in three files. The package gets the queue depth
(``LS_QUEUE`` = 5), the load-store port's queue, its valid and clock-open bits and its busy check run over
``LS_QUEUE`` entries, and the collector's credit count grows to three bits with a reset value of five. Every
other rule of the specification stays. The bench change is ``eco/tb.patch``: the ``hazards`` run becomes
``hazards_rate``, which adds a request-rate part (full LD and ST with ``ls_req_ready`` high, held low for eight
cycles mid-burst, and toggling) and a held-row part (warps' last rows held in entries 3 and 4 while their EXIT
waits). On release 1.1 it prints ``FIGURE ls_cycles_per_row 1.000``; on release 1.0's RTL the same bench prints
1.571 and fails its rate check. The workload's cycles per warp instruction fall from 9.656 to 9.598.

The review of the change (rows E1 to E5 of the design review) found that no run exercised a completion with a
row in entry 3 or 4, which the held-row part now does, and predicted the timing finding below: ``ls_req_ready``
now reaches 1,356 flops instead of 814. Mutants drawn from the two changed modules alone (a scratch copy of the configuration
that kept every other module free of mutants, not kept in the repository) caught 25 of 30 and 19 of 20 in
control logic; the five survivors change no output and are listed with their reasons in the bench README. The sign-off command's own draw over all modules caught 30 of 30 and 19 of 20.

Netlist patch
-------------

``scripts/eco_patch.py`` compares release 1.0's final netlist with the netlist synthesized from the patched RTL
with release 1.0's synthesis settings, net by net on random patterns, and copies the new logic of every changed
register back to the nearest nets that the layout already has.

.. list-table:: Patch
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - Registers, clock-gate enables and macro inputs whose function changed
     - 465
   * - New registers (entries 3 and 4, two valid and two clock-open bits, the credit count's third bit)
     - 545
   * - New clock gates (entries 3 and 4)
     - 2
   * - Gates copied from the new netlist
     - 2,250
   * - Gates of release 1.0 swept as dead
     - 812

Layout
------

The ECO stage (``flow/eco1.tcl``) runs on release 1.0's final database with every released cell locked and
untouchable. Its log of the best layout (run s3):

.. code-block:: text

   eco: 2797 cells added, 812 removed, 814 nets emptied
   eco: 2797 new cells legalized, mean move 14.41 um, largest 44.85 um
   eco: u_lsu_port.g_request\[3\].u_entry_gate.u_icg takes its clock where u_lsu_port.g_request\[2\].u_entry_gate.u_icg does
   eco: u_lsu_port.g_request\[4\].u_entry_gate.u_icg takes its clock where u_lsu_port.g_request\[2\].u_entry_gate.u_icg does
   eco: clock gate u_lsu_port.g_request\[3\].u_entry_gate.u_icg drives 270 flops
   eco: clock gate u_lsu_port.g_request\[4\].u_entry_gate.u_icg drives 270 flops
   eco: 547 new scan enables on 32 buffers of the scan_en tree
   eco: repair added 2850 cells
   eco: patch: 7313 nets routed again
   eco: patch: detailed routing call 1 left violations
   eco: patch: 213 nets at the violations routed afresh
   eco: round 1: extracted, worst setup 17.4 ps, worst hold 12.4 ps, 21 slew or load violations
   eco: round 1: repair added 103 cells
   eco: round 1: 206 nets routed again
   eco: round 2: extracted, worst setup 17.0 ps, worst hold 12.4 ps, 0 slew or load violations

The new cells go to bins of 5 um kept under 74% of their area, nearest to the mean place of the cells on their
nets, and legalization finds them a site there. The two new clock gates take their clock from the net that
feeds the gate of entry 2, and the tree builder gives each a tree of its own (latency 125 to 138 ps, skew 3 to
14 ps). The new flops join the chains in the order of their clock leaves, with the 16 chains on ``clk`` kept
within one flop of each other (738 or 739 flops, 704 or 705 before), and their scan enables hang on 32 new
buffers of the ``scan_en`` tree. Repair runs on global routes, aiming 15 ps past setup, with the kit's delay
cells allowed for hold. Only the nets whose pins changed are routed again. The second stage
(``flow/eco1_fix.tcl``) repairs what the extracted layout still misses, in rounds with margins of 2 ps.

The sign-off command's frozen check holds ports, pins, pin order, outline, placement and clock tree to release
1.0's final DEF, with the 812 swept gates, the 545 new flops, the two new clock gates and the tree buffers on
their nets excepted (``signoff/ossa_simt_eco1_frozen.toml``, written by ``make eco1-frozen``). It passes:

.. list-table:: Cells and nets touched (frozen check, run s3)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Cells added (patch, clock trees, scan enables, repair)
     - 5,814
   * - Cells removed
     - 812
   * - Released cells resized or moved
     - 0 and 0
   * - Nets routed again
     - 12,771

Timing and the open clock check
-------------------------------

.. list-table:: Release 1.0 (run 7) against the ECO (run s3), sign-off figures
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1 ECO
   * - Setup at SS, ``func``
     - +115.0 ps
     - +8.3 ps
   * - Hold at FF
     - +12.4 ps
     - +12.4 ps
   * - ``clk`` insertion delay and skew at SS
     - 333.6 ps, 23.0 ps
     - 344.8 ps, 144.3 ps
   * - Port skew at the registers of ``ls_req_ready``, SS (limit 62.5 ps)
     - within the limit
     - 124.4 ps
   * - Largest clock slew at TT (limit 60 ps)
     - within the limit
     - 79.1 ps
   * - Cells in the layout, cell area
     - 64,526, 9,937 um2
     - 69,528, 10,548 um2
   * - Wire
     - 601,714 um
     - 740,423 um
   * - Power (sign-off workload), static drop
     - 48.07 mW, 2.35%
     - 48.26 mW, 2.36%
   * - ``ls_cycles_per_row``, cycles per warp instruction
     - 1.571 (release 1.1 bench), 9.656
     - 1.000, 9.598

The worst setup paths of the ECO all run from ``ls_req_ready`` into the request queue. The worst ends at entry 2,
whose hold registers now also take entry 3's row on a pop: after the input buffer and the released pop gate
come 20 cells, the new select and merge logic of entry 2 with the inverters and buffers that repair put
around it, 475 ps at SS. ``ls_req_ready`` has 680 ps of its 1,250 ps outside the block, and its port budget
counts from the mean clock arrival at the block's registers. The paths into entries 3 and 4 are longer still,
and they meet setup only because the new gates hang on the late leaf of the port's tree that also clocks entry
2's gate: their flops are clocked at 469 ps at SS against a mean of 345 ps. That breaks the clock check's rule
that an input's registers are clocked within 5% of the period of their mean arrival: 540 of the 1,718
registers behind the ``ls_*`` inputs are 124 ps late. The same leaf, which now feeds three clock gates, has a
slew of 79 ps at TT.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - What ran
     - Result and cause
   * - e1
     - New gates clocked from the nearest leaf of the port's tree, a root buffer and 16 leaf buffers each
       placed by hand.
     - Entries 3 and 4 clocked about 215 ps after their sources at FF; hold at -148 ps after repair on global
       routes, 4,296 repair cells, and detailed routing stuck at 11,159 violations after ten rounds.
   * - e2
     - New gates clocked where entry 2's gate is, trees by the tree builder.
     - Hold met on global routes, setup -2.4 ps, 3,530 repair cells, most of them hold buffers on the paths
       from the collector's port register. Detailed routing stuck at 6,605 violations, all in x 160 to 195 um,
       y 40 to 65 um, where new cells had filled 5 um bins to 80 to 90%.
   * - e3
     - Delay cells allowed for hold.
     - 3,236 repair cells, the same crowding.
   * - e4, e5
     - New cells spread over bins kept under 68% (e4) and 74% (e5).
     - e4 moved cells 23 um on the mean (67 um at most). e5 moved them 15 um (49 um), kept the bins under 85%,
       and routed clean: +10.7 ps setup and -0.9 ps hold once extracted.
   * - s1
     - The last-violations stage in rounds, then ``make signoff-1.1``.
     - SIGNOFF FAIL. The equivalence check found 383 registers of the collector whose next state differed
       from the new netlist, and the final netlist failed the bench at gate level. The collector's clock-gate
       enable compares the credit count with five where release 1.0 compared it with three, among eleven
       other terms; the random patterns never hit a state where this alone decided, so the patch kept the old
       enable. Since then a net that reaches a register the layout lacks is never matched. Two pins also
       missed the slew limit (354 ps against 320).
   * - s2
     - The new patch (465 changed sinks), the last-violations stage with a 10 ps setup margin.
     - Setup repair rebuffered most of the 1,356 endpoints behind ``ls_req_ready`` (370 buffers), and the
       route of the 1,544 changed nets did not converge.
   * - s3
     - Repair on global routes aiming 15 ps past setup and 10% past slew, margins of 2 ps after extraction.
     - Best layout. Every check passes but ``clocks``: port skew 124.4 ps and clock slew 79.1 ps (above).
   * - c1
     - As s3, but each new gate moved up the port's tree to the net that clocks its flops at the mean of the
       released entries' flops (a trial edit of the ECO stage, not kept).
     - 2,373 repair cells instead of 2,850, and no port-skew miss, but setup from ``ls_req_ready`` -33.5 ps
       once extracted, and still -31.1 ps after three rounds of repair.
   * - c2
     - As c1, aiming the new flops 50 ps after the mean of all flops on estimated wires (trial edit, not kept).
     - Setup -41.1 ps once extracted, before repair.

Outcome
-------

With the released cells where they are, the new entries' select logic closes setup from ``ls_req_ready`` only
when their clock comes late, and the clock check then fails. The cause is the depth of the new entries'
select logic behind an input whose paths into the queue already used most of the cycle (115 ps to spare in
release 1.0), in a region that release 1.0 filled. Two ways remain, and neither is an ECO on this layout: a new base layout for release 1.1,
or a change that takes ``ls_req_ready`` off entries 3 and 4, such as a fixed head with four entries written in
place behind it (review row E1), where ``ls_req_ready`` would reach about 280 flops. We stopped there, before
starting a new base layout.

The project's own checks pass on the ECO's layout, run by ``make signoff-1.1`` with release 1.1's sources and
bench: 148 floorplan and scan targets, with the chains balanced at 738 and 739 flops; a pattern through all
17 chains of the final netlist with ``scan_en`` high; 99.62% of flops gated; 5.50% SLVT; no control output
unknown in the four-state run. The power ratios on release 1.1's netlist with its
bench (``make eco1-power``) are 0.064 idle and 0.383 and 0.347 partial, against 0.062, 0.381 and 0.345 for
release 1.0; the workload's standard-cell power is 9.80 mW. With the clock check listed in ``signoff/pending``,
``make signoff-1.1 SIGNOFF_ARGS=--record`` on the same layout (run s3o) ends in SIGNOFF OPEN: 30 checks pass,
the clock check is open, and the record of its figures is in ``runs/signoff.csv``. The release run of release 1.1 and a clean-clone
run of ``make signoff`` with both releases were not made, since release 1.1 is not signed off.
