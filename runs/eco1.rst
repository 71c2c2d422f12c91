Release 1.1: the memory port at one row a cycle, as an ECO
==========================================================

Release 1.0 sends LD and ST rows three in five cycles, because the load-store port's request queue has three
entries and the collector one credit for each, on a credit loop of five cycles. Release 1.1 gives the queue
five entries and the collector five credits, so that the port sends a row every cycle while ``ls_req_ready``
is high. We made the change as an ECO on release 1.0's final database, so that release 1.0 still builds and
signs off exactly as it did. ``make eco1`` runs it in ``build/eco1``.

It took two attempts. The first made the three-entry shifting queue a five-entry shifting queue, and its ECO
passed every check of the sign-off command but the clock check: ``ls_req_ready`` selected the next row of
every entry, and the new entries met setup only when clocked 124 ps late. The second attempt changed the RTL
at that cause. Its queue is a head register with a ring of four entries written in place behind it, so that
``ls_req_ready`` no longer reaches the ring, and its ECO passes every check (run t2).

Second attempt: a head register and a ring
------------------------------------------

.. image:: eco1.png
   :width: 480
   :alt: Final layout of release 1.1 with the ECO's 3,188 new cells marked beside the request queue, east of
         the logic band near the ls_ pins

The picture (``make eco1-picture``, run t2) marks the cells that the ECO added over release 1.0's cell
density: the new ring entries, the head's select and the repair buffers sit beside the request queue at the
east edge, where the swept select logic of the shifting queue stood.

The change
~~~~~~~~~~

The RTL change is ``eco/rtl.patch`` (77 lines in, 45 out, in three files). The package sets
``LS_QUEUE`` = 5 and the collector's credit count grows to three bits with a reset value of five, as in the
first attempt. In the load-store port, entry 0 of the queue is a head register that drives ``ls_req_*``, and
entries 1 to 4 form a ring with a read and a write pointer. A row from the collector's port register goes
straight into the head when the head is empty, or when the head's row leaves in the same cycle and the ring
is empty; otherwise it is written into the ring entry under the write pointer. When the head's row is taken,
the head loads the ring's oldest row. The ring entries have no select logic: each is clocked, through its own
gate, only in a cycle in which a row may be written into it, and takes the port register's row. The
specification gives the rules (section Memory and branch port) and why the outputs leave the head register
rather than a select over the entries: a five-way select behind the read pointer would add its depth and the
pointer's fanout to the clock-to-output time, where release 1.0 had 243 ps to spare at SS.

``scripts/port_cone.py`` counts what an input reaches in a netlist. In the netlist synthesized from each
release's RTL with the same settings:

.. list-table:: What ``ls_req_ready`` reaches (synthesized netlist)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Queue
     - Flops
     - Most gates to a flop
     - Clock-gate enables
   * - Release 1.0, shifting, three entries
     - 814
     - 6
     - 0
   * - First attempt, shifting, five entries
     - 1,356
     - not counted
     - 0
   * - Second attempt, head and ring
     - 280 (head 270, five valid bits, two pointers, credit)
     - 5
     - 0

Review and bench
~~~~~~~~~~~~~~~~

The change was reviewed from the requirements, the plan and the change, apart from its design. The review
worked the ring's limits cycle by cycle and then ran the port alone in a random simulation against a
reference queue (eight seeds of 500,000 cycles, and a four-state run). Wrap, full and empty with the busy
check, a push and a pop in one cycle, back-pressure, a core reset with rows in the ring, the clock gates, the
outputs after reset and the credit loop all held. The review table records the findings as E6 to E8: the
bench's held-row part left ring entry 3 out of every completion it checked (E6), the pointers wrapped by
overflow whatever ``LS_QUEUE`` said (E7, fixed in the RTL; the standalone simulation passes at ``LS_QUEUE`` 4
to 7), and documents still described the first attempt (E8).

The bench change stays ``eco/tb.patch``. ``hazards_rate`` keeps its request-rate and held-row parts and adds a
ring part, which follows the queue from the specification's credit loop and checks ``ls_req_valid`` in every
cycle and every row's fields: long bursts through many pointer wraps at every fill level, five warps with a
lone row each held with their EXITs waiting in four rounds that move every row over every ring entry (E6), a
row arriving as the head's row leaves at every fill level, ``ls_req_ready`` low for 1, 2, 3, 5 and 9 cycles at
several fill levels and a seeded random stretch, and core resets with the queue full and with three rows
held. Every run now checks that the request control fields are 0 from reset. Each new check failed on a broken
copy of the RTL (a row dropped on wrap, a ring entry left out of the busy check, a credit lost after a long
hold, ring pointers or valid bits or head fields not reset), and the review's copy without ring entry 3 in
the busy check fails ``hazards_rate`` at cycle 8,959. The bench prints ``FIGURE ls_cycles_per_row 1.000`` and
gives 9.598 cycles per warp instruction; the 12 runs take 11.4 s. Mutants drawn from the two changed modules
alone (a scratch configuration, not kept) are caught 27 of 30 and 19 of 20 in control logic, and the four
survivors, which change no output, are listed in the bench README. The released bench still passes 12 of 12
on the released RTL.

Netlist patch
~~~~~~~~~~~~~

``scripts/eco_patch.py`` compares release 1.0's final netlist with the netlist synthesized from the patched
RTL, as in the first attempt, with two additions. The ring entries 1 and 2 lost their load-enable muxes, so
synthesis names their 540 flops with another type suffix (``$_DFF_P_`` for ``$_DFFE_PP_``); the patch keeps
them under the layout's names. And the change drops three registers (the shifting queue's clock-open bits),
which the ECO stage removes and takes out of their scan chains.

.. list-table:: Patch
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - First attempt
     - Second attempt
   * - Registers, clock-gate enables and macro inputs whose function changed
     - 465
     - 1,008
   * - New registers
     - 545
     - 548 (entries 3 and 4, two valid bits, four pointer bits, the head's open bit, the credit count's third bit)
   * - Registers removed
     - 0
     - 3
   * - New clock gates (entries 3 and 4)
     - 2
     - 2
   * - Gates copied from the new netlist
     - 2,250
     - 1,747
   * - Gates of release 1.0 swept as dead
     - 812
     - 2,656

More sinks change than in the first attempt, because entries 0 to 2 all get new inputs (the head a new
select, entries 1 and 2 the port register's row), but the shifting queue's select logic is swept, so the
patch removes more cells than it adds.

Layout
~~~~~~

The ECO stage (``flow/eco1.tcl``) runs on release 1.0's final database with every released cell locked, as
in the first attempt. Its log (run t2):

.. code-block:: text

   eco: 2297 cells added, 2659 removed (3 of them registers), 2661 nets emptied
   eco: 2297 new cells legalized, mean move 2.81 um, largest 19.39 um
   eco: clock gate u_lsu_port.g_request\[3\].u_entry_gate.u_icg drives 270 flops
   eco: clock gate u_lsu_port.g_request\[4\].u_entry_gate.u_icg drives 270 flops
   eco: clock tap: released flops at 346.5 ps, new gates' flops 114.2 ps after their gates, 5 nets up the tree
   eco: clock tap on clknet_3_1__f__012547_: new flops at 335.6 ps, -10.9 ps from the released ones
   eco: clock tap: slew clkbuf_eco1_net_tap/Y ^ 9.2:10.6 v 8.9:10.0
   eco: 550 new scan enables on 32 buffers of the scan_en tree
   eco: repair added 740 cells
   eco: patch: 5351 nets routed again
   eco: round 1: extracted, worst setup 88.9 ps, worst hold 12.4 ps, 3 slew or load violations
   eco: round 1: repair added 79 cells
   eco: round 2: extracted, worst setup 88.9 ps, worst hold 12.4 ps, 0 slew or load violations

The swept select logic leaves room beside the queue, so the new cells moved 2.8 um on the mean (14.4 um in
the first attempt) and repair added 740 cells on global routes (2,850). The clock of the new entries is what
the first attempt got wrong, and it is now placed by timing. The two new gates first hang where entry 2's
gate does, and the tree builder gives each a tree below it. The stage then times the layout on estimated
wires at SS: the released entries' flops are clocked at 346.5 ps on the mean, and the new gates' flops 114.2
ps after their gates. One new clock buffer takes both gates, and goes on the net up the port's tree (below
the port's gate) whose arrival, with the buffer and the gates' own latency, comes nearest the released mean.
The first net tried clocks the new flops 10.9 ps before the mean, and none better exists. The buffer drives
only the two gates, so no clock net carries three gates as the first attempt's leaf did. The other new flops
(valid bits, pointers, the head's open bit) hang on the nearest leaf of the port's tree that clocks flops; a
first run (t1) took the nearest leaf of any kind, which fed clock gates and came 86 ps early, and the clock
check failed on three of them (``queue_valid[4]`` at 249.9 ps against a mean of 336.3 ps at SS).

Worst setup paths of the queue at SS on the extracted views (``make eco1-queue-paths``,
``scripts/queue_paths.tcl``), against release 1.0's layout read by the same script:

.. list-table:: Request-queue paths at SS, ``func`` (slack in ps)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Path
     - Release 1.0
     - Release 1.1
     - Worst path of release 1.1
   * - From ``ls_req_ready``
     - 114.7
     - 85.1
     - into head bit 240
   * - Into the head (entry 0)
     - 121.6
     - 85.1
     - from ``ls_req_ready``
   * - Into ring entries 1 to 4
     - 114.7 to 141.6 (entries 1, 2)
     - 606.2 to 613.3
     - from the collector's address word register
   * - To the ``ls_req_*`` outputs
     - 242.8
     - 145.3
     - head bit 264 to ``ls_req_warp[1]``

The path from ``ls_req_ready`` runs through the input's buffers, the new valid and select terms, the repair
buffers that fan them out to the 270 head flops, and the head's select (12 cells after the input, 367 ps).
The outputs lost about 100 ps: the head's flops and the inverters after them now also drive the ECO's new
select and busy-check gates, which load them more than release 1.0's did (``held[264]`` to ``QN`` 118 ps
against 90, the inverter 113 ps against 53). They keep 145 ps against the load-store unit's budget.

Sign-off
~~~~~~~~

``make signoff-1.1 SIGNOFF_ARGS=--record`` on this layout (run t2) ended in SIGNOFF PASS: 31 checks pass,
antenna and levels have nothing to judge, and the figures went to ``runs/signoff.csv``. The clock check, the
one the first attempt missed, reads:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1960 s
   port_skew/func/SS/clk : 0.014439 ns (at most 0.0625), u_lsu_port.ring_read[0]$_DFFE_PP_/CLK at 0.3507, mean 0.3363; 0 of 642 port registers over
   slew/func/TT : 29.694 ps (at most 60), u_lsu_port.ring_read[0]$_DFFE_PP_/CLK; 0 of 11993 pins over
   PASS  goals        5 of 5 items passed, 0 s
   bench_ls_cycles_per_row : 1 (at most 1)
   bench_cycles_per_instruction : 9.598 (at most 9.656)
   SIGNOFF PASS ossa_simt_eco1: 31 passed; not applicable: antenna, levels, record

The frozen check holds ports, pins, pin order, outline, the placement of every released cell and the released
clock tree to release 1.0's final DEF. Its except list (``signoff/ossa_simt_eco1_frozen.toml``, written by
``make eco1-frozen`` from the patch) names the 2,656 swept gates, the 3 removed registers, the 548 new
registers, the two new clock gates, and their tap buffer and trees. Nothing else changed:

.. list-table:: Cells and nets touched (frozen check)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - First attempt (s3)
     - Second attempt (t2)
   * - Cells added (patch, clock tap and trees, scan enables, repair)
     - 5,814
     - 3,188
   * - Cells removed
     - 812
     - 2,659
   * - Released cells resized or moved
     - 0 and 0
     - 0 and 0
   * - Nets routed again
     - 12,771
     - 8,940

.. list-table:: Release 1.0 (run 7) against both attempts, sign-off figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - First attempt (s3)
     - Second attempt (t2)
   * - Setup at SS, ``func``
     - +115.0 ps
     - +8.3 ps
     - +96.5 ps
   * - Hold at FF
     - +12.4 ps
     - +12.4 ps
     - +12.4 ps
   * - ``clk`` insertion delay and skew at SS
     - 333.6 ps, 23.0 ps
     - 344.8 ps, 144.3 ps
     - 334.8 ps, 25.9 ps
   * - Port skew at SS (limit 62.5 ps)
     - within the limit
     - 124.4 ps
     - 14.4 ps
   * - Largest clock slew at TT (limit 60 ps)
     - within the limit
     - 79.1 ps
     - 29.7 ps
   * - Cell area
     - 9,937 um2
     - 10,548 um2
     - 10,140 um2
   * - Wire
     - 601,714 um
     - 740,423 um
     - 668,884 um
   * - Power (sign-off workload), static drop
     - 48.07 mW, 2.35%
     - 48.26 mW, 2.36%
     - 47.97 mW, 2.35%
   * - ``ls_cycles_per_row``, cycles per warp instruction
     - 1.571 (release 1.1 bench), 9.656
     - 1.000, 9.598
     - 1.000, 9.598

The insertion delay and skew come from ``make eco1-clock-report`` on the final layout's extracted wires
(``build/eco1/final/clock_report.txt``): the new entries' flops are clocked at 334.2 and 329.8 ps on the
mean at SS, beside 331.2 to 339.9 ps for the released entries.

The project's own checks pass on the layout of run t2, run by ``make signoff-1.1`` with release 1.1's
sources and bench: the 148 floorplan and scan targets, with the 16 chains on ``clk`` at 738 and 739 flops; a
pattern of 803 bits through all 17 chains of the final netlist with ``scan_en`` high; 99.62% of flops gated;
4.30% SLVT; no control output unknown in the four-state run. The power ratios on the final netlist with the
typical-corner parasitics are 0.064 idle and 0.388 and 0.350 partial (limits 0.15 and 0.45), with 9.50 mW of
standard-cell power in the workload.

Global routing of the changed nets ended with 176 tracks over the adjusted capacity on 168 gcell edges, all
of which had free tracks, and detailed routing ended clean in one call. The DRC of the sign-off command ran on
85 of the die's 425 windows, as it samples them.

Runs of the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - What ran
     - Result and cause
   * - t1
     - The new RTL patch, the netlist patch with renamed and removed registers, the clock tap, ECO and
       ``make signoff-1.1``.
     - Setup +84.0 ps, hold +10.7 ps, clock slew 29.6 ps at TT. SIGNOFF FAIL on ``clocks``: three new port
       registers of ``ls_req_ready`` on a leaf that feeds clock gates, 86 ps early; ``rebuilt`` and
       ``record`` failed on the first attempt's views and figures, as expected.
   * - t2
     - New flops of a released gate hang on flop leaves only; views rebuilt and committed.
     - SIGNOFF PASS, 31 checks; figures recorded.

First attempt: a shifting queue of five
---------------------------------------

The first attempt is kept here as it was recorded. It was stopped after runs s3, c1 and c2, and its
conclusion (a change that takes ``ls_req_ready`` off the new entries) led to the second attempt.

The change
~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~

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
