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
     - ``ls_req_ready`` reaches 1,356 flops instead of 814, and the synthesis estimate of its path into
       entry 3 is 57 ps short of the period, on a path that routed with 115 ps to spare in release 1.0.
     - minor
     - None in the RTL, which keeps the smallest change. The ECO buffers the new loads; a ring of four
       entries behind a fixed head would cut the fanout to about 280 flops and stays for a later release.
     - ``slack`` of the sign-off command on release 1.1's layout; worst paths in the ECO record
   * - E2
     - No run printed the figure that release 1.1 is judged on, and a change that leaves entries 3 and 4 out
       of the per-warp busy check passed every run: a warp completed with a request row still in entry 3.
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
