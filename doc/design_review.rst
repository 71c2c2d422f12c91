Ossa-SIMT design review
=======================

The plan was reviewed before any design work against the requirements alone, by working concrete cases
through it. A second reading of the plan added cases S1 to S5. Every finding below is fixed in the
specification. The last column names the bench run (``+test=NAME``), RTL assertion or flow check that covers
it. The RTL assertions fire in every run of the bench.

The change of release 1.1 (a five-entry request queue with five credits, so that the memory port sends a LD
or ST row every cycle) was reviewed the same way, from the requirements, the plan and the change, with cases
at the queue's limits, under back-pressure and with a core reset in mid-burst. Its findings are E1 to E5.
Release 1.1's bench runs are those of its patched bench (``hazards_rate`` holds the request-rate part).

E1 was filed as minor, and it decided the first attempt at release 1.1: in the ECO of the shifting queue
the paths from ``ls_req_ready`` into the new entries closed only with those entries clocked 124 ps late,
which the clock check rejects (runs s3, c1 and c2 of the run record of release 1.1). The second attempt
replaces the shifting queue with a head register and a four-entry ring written in place, as E1 proposed.
Its review worked the ring's limits cycle by cycle and in a standalone random simulation of the port
(eight seeds of 500,000 cycles against a reference queue, every occupancy with push, pop and both, pointer
wraps at every occupancy, resets at every occupancy, and a four-state run): wrap, full and empty with the
busy check, a push and a pop in one cycle, back-pressure, a core reset with rows in the ring, the three
kinds of clock gate, the outputs after reset and the credit loop all hold. Its findings are E6 to E8.

The plan of release 1.3, a 900 MHz grade of release 1.1 built again from synthesis on the same outline and
pins, was read the same way against the requirements, its limits and the released records. Its findings are
G1 to G5, and the run record of the grade covers each.

The plan of release 1.4, spare cells added as an ECO on the grade's final layout, was read against the
requirements, the grade's records, its flow and scripts, and the sign-off command's notes. Its findings are
S1 to S5, and the run record of release 1.4 covers each.

Four faults of releases 1.0 to 1.4 were found after delivery at the block's ports and in its layout, each
against a rule of the requirements or the interface. Release 1.5 mends them, and each has a bench test that
fails on release 1.1's RTL or a check that fails on release 1.4's layout. They are F1 to F4, and the run record
of release 1.5 covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row decided at I, granted at I+2 and dispatched at I+4 refilled each of a slot's two buffers every
       four cycles, so eight rows took 14 cycles instead of 8.
     - serious
     - Rows dispatch straight off the bank read bus in the cycle after the grant; at most two rows granted and
       not dispatched per slot, counted from registers.
     - ``banks`` (independent FFMAs of several warps within a cycle bound near 8 cycles an instruction; a
       writeback burst holding a slot's bank with no row lost)
   * - R2
     - A SYNC at the end of a uniform branch's path popped the warp's base entry, and the warp completed early.
     - serious
     - SYNC pops only when its reconvergence PC equals the top entry's; otherwise it only redirects.
     - ``divergence`` (uniform branches at top level and in both paths of a divergent branch, against the
       scalar model); the branch unit's pop-push assertion at completion
   * - R3
     - A younger IADD overwrote the data register of an older ST that was waiting on ``ls_req_ready``.
     - serious
     - No issue while the destination is a source that a slot of the same warp still has to read; completion
       waits for the warp's collector and request-register work.
     - ``hazards`` (ST and LD overwrites with ``ls_req_ready`` held low 100 cycles, one-bank variants, ST,
       EXIT, relaunch); the writeback's assertion that no bank write hits a row a slot of the warp still reads
   * - R4
     - A load on a divergent path wrote whole returned rows and overwrote the inactive threads' registers.
     - serious
     - The load table keeps the 32-bit mask, and partial return rows go through read-merge-write.
     - ``hazards`` (divergent load with mask 0xAAAAAAAA, marker words in the inactive threads' returns)
   * - R5
     - FMUL as a fused operation with a +0 addend turned -2.0 x +0.0 into +0.0.
     - minor
     - FMUL adds -0.0, FADD multiplies by +1.0, and the model carries the sign of zero.
     - ``arith``; the lane unit test (tests/lane)
   * - R6
     - With one launch ready, a launch of a disabled or a running warp had no defined outcome.
     - serious
     - ``fe_launch_ready[7:0]``, one registered ready per warp, high only for an idle, enabled warp out of reset.
     - ``launch`` (disabled warp 5 then warp 6 back to back, launch of a running warp); every run checks one
       ``fe_done`` per launch
   * - R7
     - The ring dropped two or three shifts after its reset, depending on the release phase.
     - serious
     - The shift register has no reset; capture and update count from the fourth edge after the reset rises.
     - ``ring_reset`` (reset at a random phase, shifts from the first edge, update and read-back)
   * - R8
     - A macro row along the south edge ran into the keep-out: banks 0 and 1 need 90.9 um west of it, 83 um
       is free.
     - serious
     - Macro row flush with the north edge; the keep-out lies in the logic band; 15 um channels.
     - floorplan check (scripts/check_floorplan.py) and ``signoff run --early`` on the placed layout, in CI
   * - R9
     - An IADD issued one cycle after an FMUL waited for the lanes port and wrote its first row 17 cycles
       after issue.
     - serious
     - A lane instruction issues only when the lanes port is free for its first row by I+3.
     - ``banks`` (that two-instruction case); the collector's assertion of at most 12 cycles from issue to
       first write without a bank-conflict stall
   * - R10
     - A partial IADD needed 16 accesses on one single-port bank in eight cycles.
     - serious
     - Partial rows are read-merge-write pairs and a partial row is followed by a free lanes-port cycle; the
       budget is counted per bank and port.
     - ``banks`` (parity-divergent dependent partial operations); the arbiter's one-access assertion;
       ``workload`` throughput figure
   * - R11
     - Nothing limited one warp's issue rate, so the partial-load power ratio stayed above 0.5.
     - serious
     - One lane instruction in flight per warp, empty rows skipped, gating per thread word.
     - ``partial_half`` and ``partial_alt`` with the power-ratio script
   * - R12
     - The listed clock gates covered about 86% of the flops.
     - minor
     - Per-warp gates on the top-of-stack entries and scoreboard rows; the ring shift register gated.
     - gated-share script on the synthesized netlist, in CI
   * - S1
     - A loop whose threads leave at iterations 1 to 4 pushed two entries a divergence and overflowed the
       stack at the fourth.
     - serious
     - No push of a path whose PC is the reconvergence PC; when the top entry already reconverges at the
       branch's PC, the paths replace it.
     - ``divergence`` (loop with exits at iterations 1, 2, 3, 4 and later)
   * - S2
     - A LD issued after a ST of the same warp to the same address reached memory first, because the ST
       waited on a busy bank.
     - serious
     - The memory and branch port dispatches in issue order; the load-store unit keeps request order for one
       address (interface document).
     - ``hazards`` (ST then LD of one address with the ST's data bank held by another warp's writeback)
   * - S3
     - A lane instruction reading the bank that the previous lane instruction was writing lost up to seven
       cycles, about 2.6 cycles per instruction over the mix.
     - serious
     - A lane instruction does not read the previous lane instruction's destination bank, with a 16-cycle
       waiver against starvation.
     - ``workload`` (``cycles_per_instruction`` at most 10)
   * - S4
     - A warp whose threads all exited inside a divergent region kept an empty reconvergence entry and hung.
     - serious
     - After an EXIT, entries with an empty mask are popped, and the warp completes when none remains.
     - ``divergence`` (if (a) { if (b) EXIT } else { if (c) EXIT })
   * - S5
     - After a core reset an old load return matched the tag of a new load.
     - serious
     - The load-store unit discards this block's outstanding requests and returns before ``rst_n`` rises
       (interface document, section Resets).
     - ``core_reset`` (reset with loads outstanding)
   * - E1
     - First attempt (shifting queue of five): ``ls_req_ready`` reaches 1,356 flops instead of 814, and the
       synthesis estimate of its path into entry 3 is 57 ps short of the period, on a path that routed with
       115 ps to spare in release 1.0.
     - minor (decided the first attempt)
     - First attempt: none in the RTL, and the ECO failed the clock check on it (runs s3, c1, c2). Second
       attempt: a head register and a ring of four entries written in place; ``ls_req_ready`` reaches 280
       flops, at most 5 gates deep (release 1.0: 814 flops, 6 gates).
     - ``slack`` and ``clocks`` of the sign-off command on release 1.1's layout; worst paths in the ECO
       record
   * - E2
     - First attempt: no run printed the figure that release 1.1 is judged on, and a change that leaves
       entries 3 and 4 out of the per-warp busy check passed every run: a warp completed with a request row
       still in entry 3.
     - serious
     - The patched bench's request-rate part prints ``ls_cycles_per_row`` and checks every row, and holds a
       warp's last row in entry 3 behind ``ls_req_ready`` low while its EXIT waits to complete.
     - ``hazards_rate``
   * - E3
     - The specification's Throughput section still gave 12 port cycles for a full LD or ST.
     - minor
     - Eight cycles in release 1.1, with release 1.0's figure beside it.
     - document
   * - E4
     - The rate rule gave no condition that a bench can test, and "five cycles after dispatch" read as four.
     - minor
     - The specification gives the loop cycle by cycle (decided at D, offered at D+3, credit back at D+4,
       reused at D+5) and the condition: ``ls_req_ready`` high and the operand rows granted without conflict.
     - ``hazards_rate`` (rate check with registers in separate banks)
   * - E5
     - The interface and the specification still named a request register where release 1.1 has a queue.
     - minor
     - Both say request queue, with its five rows (three in release 1.0).
     - document
   * - E6
     - The held-row part of ``hazards_rate`` filled the ring from wherever earlier traffic had left the write
       pointer, so ring entries 3 and 4 held only rows of the warp that also owned the head. A change that
       leaves ring entry 3 out of the per-warp busy check passed all 12 runs.
     - serious
     - The bench holds a lone row of a different warp in every entry of the ring, wherever the pointers
       stand, while each warp's EXIT waits, and checks that no warp completes before its row has left.
     - ``hazards_rate`` (held-row part)
   * - E7
     - The ring's pointers were two bits wide whatever ``LS_QUEUE`` said and wrapped by overflow. With
       ``LS_QUEUE`` at 4 a row was written to an entry that does not exist and lost, and at 6 a ring entry was
       overwritten while it held a row, both without a warning.
     - minor
     - The pointer width follows the ring's size and each pointer wraps at its last entry. The standalone
       random simulation passes with ``LS_QUEUE`` at 4, 5, 6 and 7; the collector's three-bit credit count
       holds up to seven.
     - the review's standalone simulation of the port (not part of the bench and not kept in the repository)
   * - E8
     - The review table, the integration notes, the release notes, the README and the bench's list of
       surviving mutants still described the first attempt's shifting queue.
     - minor
     - Each names the attempt its figures belong to, and the second attempt's figures come from its own
       layout and sign-off runs.
     - document
   * - G1
     - The bench's front-end and load-store models draw one random number a ``clk`` cycle from reset, and the
       ring set-up before the first launch takes about 162 ``ring_clk`` cycles, so at 1.111 ns the workload
       meets other stalls and latencies than at 1.25 ns. A goal of release 1.1's 9.598 cycles per warp
       instruction could fail with no cause in the design.
     - minor
     - The grade's goal is the figure of release 1.1's RTL on the bench at the grade's clocks, measured first:
       9.586. The specification's limit of 10 stays.
     - the bench of release 1.1's RTL with ``clk`` at 1.111 ns (run b0 of the grade's run record), and the
       sign-off's bench on the grade
   * - G2
     - Release 1.1's SS timing model gives ``clk`` a minimum period of 1,148.8 ps, and the models of releases
       1.0 and 1.2 read 10 to 16 ps worse than the sign-off's timing, so a grade that signs off at +10 ps could
       ship a model that the chip's timing rejects at 900 MHz.
     - serious
     - The SS model's minimum period of ``clk`` must be at most 1.111 ns, checked on the built view.
     - ``make g900-minimum-period`` (``scripts/minimum_period.py``) in ``make signoff-1.3``, with the fault
       ``slow_clock_arc`` of the grade's sign-off configuration
   * - G3
     - The locked crossing bound of 1.111 ns holds in every mode, and the shift constraints held four
       ``set_max_delay 1250``, so the grade would fail its timing check in ``shift``. Editing the shared
       constraints instead would change the SDC views that releases 1.0 to 1.2 compare.
     - serious
     - The grade has its own constraints (``constraints/g900``) with every bound at 1.111 ns in both modes;
       the earlier constraints are unchanged.
     - the grade's sign-off (``sdc``, ``slack``, ``constrained``) in both modes, and the ``rebuilt`` checks of
       releases 1.0 to 1.2 in the clean-clone run
   * - G4
     - Only leakage stays fixed as the clock speeds up, so release 1.1 unchanged at 900 MHz draws
       (47.97 - 1.28) x 1.125 + 1.28 = 53.81 mW, and a power goal of 53.97 mW would leave 0.16 mW for all the
       upsizing that the faster clock needs.
     - minor
     - The goal is derived by parts: macros at the same energy a cycle, standard cells 10% more energy a cycle
       than release 1.1's 9.80 mW of workload power, 54.9 mW in all.
     - the sign-off's ``power`` and ``ir`` checks on the grade
   * - G5
     - The request queue's head flops capture the ``ls_req_ready`` fan-out and launch ``ls_req_*``, so a later
       clock at those flops moves slack from one side to the other and closes neither. A first attempt on
       placement and clock skew alone would spend one of the three attempts.
     - minor
     - Real delay is cut first (synthesis at the grade's clock, buffering of the fan-out, placement), and the
       port-path registers and the clock tree stay LVT or faster.
     - the grade's worst setup by path class (``make g900-setup-classes``) and its census of cells by kind
       and flavour, in the grade's run record
   * - S1
     - The tie nets of about 70 clusters routed by an incremental route on the grade's routed database, as
       the earlier ECO stages do: the router then also moves neighbouring wires and clock trunks on M4 to M7,
       whatever their wire type, so the ``clk`` arcs of the views shift beyond the 0.5 ps and 1% tolerance and
       chip integration can no longer swap the GDS alone. The ``clock_tree`` item of ``[frozen]`` keeps cells,
       places and sinks, not wires, and would not see it.
     - serious
     - Only the tie nets are routed, on M2 and M3, in a scratch session read from the DEF with every other
       net held as special wiring, and their wiring is spliced into the placed DEF; ``[frozen]`` holds M4 to
       M7 and V3 to V6; the router's access points of the spares' pins and their neighbours' are reported.
     - the splice's net comparison (no net but the tie nets differs from release 1.3), the ``frozen``
       check's layers, and the committed diff of the views
   * - S2
     - ``[frozen]`` with ``logic`` and ``clock_tree`` kept and only fill excepted, while about 1,000 gates,
       flops and tie cells appear: ``logic`` admits only sizes, buffers, inverter pairs, clones and swaps of
       like pins, and ``clock_tree`` counts an added flop, so the check fails on every spare. Fill is not
       counted by ``placement`` at all.
     - serious
     - Every spare, tie cell and tie net is named ``spare_``, ``except = ["spare_*"]`` carries its reason, no
       fill is listed, and the record shows cells added equal to the plan with none removed, moved or
       resized.
     - the ``frozen`` check on the release's layout, with its figures
   * - S3
     - About 70 spare scan flops left off the chains: the floorplan check counts every scan flop of the DEF
       against the chains and the scan shift run stops on a flop that is on no chain, so both own checks
       fail, and with them the planted faults on the scan chain and scan enable.
     - serious
     - Both checks read the spare prefix and count from the spare settings, report the spare flops apart,
       require them off every chain with their inputs on their own tie cell, and still fail on any other
       flop left unlinked.
     - ``make signoff-1.4`` (floorplan targets, ``check-scan``), and the faults ``scan_flop_unlinked_layout``
       and ``scan_flop_unlinked_netlist`` of the release's sign-off configuration
   * - S4
     - A third attempt that inserts spares in the grade's own flow after global placement: scan stitching
       takes every scan flop and stops on one clocked by neither clock, the removal of cells without loads
       destroys every spare buffer and tie cell, and the tree builder stops on a dont_touch flop.
     - minor
     - In the flow the spares come after stitching and the ``scan_en`` tree, stay out of the scan procedures,
       and get dont_touch only after the tree and the restitch and after their ties and supply connection;
       ``[frozen]`` then falls back to the grade's boundary keeps.
     - the run record of release 1.4 (not needed: the first attempt met the reach and every target)
   * - S5
     - A reach measured to a whole cluster, while a later attempt splits clusters by kind where the band is
       dense: split clusters could never meet it, and a 1% count does not reach 20 um on the 238.68 by
       157.68 um core.
     - minor
     - The reach is measured per kind (every logic cell within 20 um of a spare of each kind) and sets the
       count.
     - ``scripts/spare_check.py`` (worst reach by kind) in ``make signoff-1.4``, with the fault
       ``spare_cluster_removed``
   * - F1
     - With more than two completions waiting, the completion queue pushes the lowest-numbered waiting warp,
       so completions decided 7 6 5 0 leave 7 6 0 5, and relaunching low-numbered warps can hold a
       high-numbered warp's completion back without bound.
     - serious
     - Release 1.5 keeps an age matrix over the waiting completions and pushes the oldest; completions
       decided in one cycle go in ascending warp number (interface, section Instructions and redirects).
     - ``hazards_rate`` (completion order part, release 1.5's bench)
   * - F2
     - A capture honoured at the fourth ``ring_clk`` edge after a ring reset loads the snapshot from before the
       reset, since the ring reset stops the counter handshake: the counters before a core reset inside the
       ring reset, a snapshot 202 ring cycles old after a 200-cycle ring reset, or the power-up contents.
     - serious
     - Release 1.5's request is the inverted synchronized acknowledge at every edge, so the handshake runs
       through the ring reset (specification, section Clocks, resets and modes).
     - ``ring_reset`` (captures at the fourth edge at power-up, after a 200-cycle ring reset and after a ring
       reset with a core reset inside, release 1.5's bench), and the four-state run
   * - F3
     - Kernels of the documented workload mix average more than 10 cycles per warp instruction: the waiver
       of the destination-bank rule is earned while the lanes port is busy, so about four lane instructions
       in ten issue into the bank that the previous one is writing, and their reads wait behind its writes.
     - serious
     - Release 1.5's waiver counts only cycles in which the rule alone holds the head back, and the
       Throughput section names the two parameters that the figure is measured at.
     - ``workload`` (twelve seeded kernels and the workload program, each at most 10, release 1.5's bench)
   * - F4
     - The keep-out is placed and checked from the core's edges, 2.16 um inside the die, so a strip of the
       sensor's area holds cells, rails, straps and signal wires, and the check cannot see it.
     - serious
     - Release 1.5 places the keep-out from the die's edges (x = 89.70 to 104.70, y = 12.50 to 27.50 um), and
       the floorplan check measures it there.
     - the floorplan check in ``make signoff-1.5`` and CI's ``fix-floorplan``, with CI's ``floorplan-die``
       failing on release 1.0's layout as it must
