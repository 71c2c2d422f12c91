Release 1.5: the repair release of the 900 MHz grade
====================================================

Release 1.5 mends four faults that releases 1.0 to 1.4 share: completions of different warps could leave out
of the order in which they were decided, a ring capture at the first honoured edge after a ring reset loaded a
stale counter snapshot, kernels of the documented workload mix averaged more than 10 cycles per warp
instruction, and the keep-out was placed from the core's edges instead of the die's. The first three are RTL
faults, mended by a patch applied after release 1.1's (``fix/rtl.patch``), each with a test in the bench's
patch (``fix/tb.patch``, ``fix/model.patch``) that fails on release 1.1's RTL. The fourth is in the floorplan
script and in the floorplan check. Since the keep-out takes cells out of a strip of rows and the throughput
mend changes the scheduler, the release is a new implementation from synthesis of the 900 MHz grade on release
1.0's outline and pins (``make fix-final`` in ``build/fix``), with release 1.4's spare stage run on its final
layout (``make fix-spare``, ``build/fix_spare``). Release 1.4's RTL, bench and layouts stay as released.

Completion order
----------------

The interface says that redirects and completions of different warps leave in the order in which they were
decided. The completion queue has two entries. A warp that exited while both were full waited only as a bit of
``exited``, and ``complete_pick = lowest8(complete)`` pushed the lowest-numbered waiting warp next, so with
more than two waiting the rest left in ascending warp number. With ``fe_done_ready`` low until cycle 400 and
warps 7, 6, 5 and 0 exiting 40 cycles apart, the completions left 7 6 0 5; eight warps decided 6 5 4 7 3 1 2 0
left 6 5 0 1 2 3 4 7.

The branch unit now keeps an 8 x 8 age matrix over the waiting completions (28 flops above the diagonal, under
the completion gate, reset to warp-number order) and pushes the oldest, so completions decided in one cycle go
in ascending warp number. A second cause showed up in the same logic: a load-table entry that another warp has
just taken still shows its old warp for one cycle, which made a landed warp look busy and reset its age.
``busy_seen`` now stays low for an exited warp once its work has landed. The redirect queue (an operation
never starts while it is full), the scheduler's select, the collector ports, the bank arbiters and the
load-store queues were checked, and none picks waiting work by warp number where an order is promised.

The ``hazards_rate`` run ends with a completion order part: the reported sequence, the eight-warp order, the
same order for redirects with ``fe_redirect_ready`` low, and a landed round for each warp in which a third
warp's LD reuses the waiting warp's load tag. Release 1.1's RTL fails it::

  BENCH FAIL cycle 12592 (15740.625 ns): completion order part: fe_done for warp 0, but warp 5's completion
  was decided before it (decided 7 6 5 0, left 7 6 0)

Counter snapshot after a ring reset
-----------------------------------

Captures are honoured from the fourth ``ring_clk`` edge after ``ring_rst_n`` rises and load a snapshot taken at
most five ring cycles before. The ring reset held the handshake's request at 0, so the core took no snapshot
during it, and the ring side kept copying the old one. After the release the request toggled at the third
edge, its acknowledge needed two more edges through the synchronizer, and the capture sampled at the fourth
edge acted at the fifth with the old copy. With a core reset inside a ring reset the capture read the counters
from before the core reset (issued 1434, conflict_stalls 5917 in the bench), after a 200-cycle ring reset a
snapshot 202 ring cycles old, and at power-up with ``ring_rst_n`` released after ``rst_n`` the snapshot
register's power-up contents.

The request is now the inverted synchronized acknowledge at every edge, which is the old toggle outside the
reset, so the handshake runs through the ring reset. The request takes a known value from the acknowledge,
which the core reset clears. No flop is added. In 144 scratch runs over ring reset lengths of 4 to 200 cycles,
capture edges 4 to 7 and six clock phases the oldest snapshot was 4.7 ring cycles old, and the four-state
runs in both reset orders show no unknown control output.

The ``ring_reset`` run captures at the fourth edge at power-up with the core released first, after a 200-cycle
ring reset in mid-traffic, and after a ring reset with a core reset inside it. Release 1.1's RTL fails it::

  BENCH FAIL cycle 9293 (11616.563 ns): the long ring reset: the capture at the ring edge 4 after ring_rst_n
  rose reads issued 292 conflict_stalls 932, but the counters have stood at 292 and 937 since long before it

Throughput of the documented workload
-------------------------------------

Kernels drawn from the Throughput section's description averaged more than 10 cycles per warp instruction. A
probe of the scheduler and the collector on the workload program (release 1.1's RTL, every ready high) sorted
each cycle in which any warp ran (a scratch probe, not part of the bench; the refusals are sorted by the
first refused slot, a second pass that counts the idle cycles with a lane instruction not ready, 136 and 220
more than the row above):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Cycles
     - Release 1.1
     - Release 1.5
   * - All, from the first issue to the last completion
     - 43,002
     - 36,658
   * - Lanes port in use (a row, or the free cycle after a partial row)
     - 25,910
     - 25,910
   * - Port idle, a lane instruction's operand read refused at a bank
     - 15,428
     - 8,241
   * - ... refused for a lane writeback write
     - 8,425
     - 665
   * - ... for a memory instruction's older read
     - 2,593
     - 2,901
   * - ... for another slot of the same instruction
     - 1,752
     - 1,840
   * - ... for a load return write
     - 1,239
     - 1,561
   * - Port idle for other reasons (writeback full, pipeline fill, no lane work)
     - 1,664
     - 2,507
   * - Lane instructions issued with a source in the previous one's destination bank
     - 1,350 of 3,192
     - 129 of 3,192

The destination-bank rule keeps a lane instruction's reads away from the bank that the previous lane
instruction is writing, and its 16-cycle waiver counted every cycle in which the rule applied to a head with
free registers, also while the lanes port's reservation or a full set of collector units held it. Under load
every head waited that long anyway, so the waiver was earned before the port was free, four lane instructions
in ten issued into the bank being written, and writeback priority held their reads while the port stood idle.
The waiver now counts only the cycles in which the rule alone holds the head back. A second change, letting the
rule lapse once the previous lane instruction has written its last row, gave 8.154 against 8.182 on top of the
first and was left out. The throughput target was met by the first attempt.

The ``workload`` run plays the workload program and twelve kernels drawn with fixed seeds by the patched
model (``tests/cases/workload_01`` to ``workload_12``), each one program on all eight warps with every thread
active, every ready high and loads returning after 24 to 64 cycles out of order, and fails when any averages
more than 10. Divergent branches split the odd threads or threads 0 to 7, and one source in five is one of the
warp's previous four results. The kernels put two sources in one bank in about a quarter of the instructions
with two or three register sources, against the specification's one in eight, since C is redrawn only out of
A's bank, and ``r6`` is masked with 0x3FC so that no two warps share a word.

.. list-table:: Cycles per warp instruction, bench at RTL
   :header-rows: 1
   :widths: 16 14 14 14 16 14 14

   * - Kernel
     - Instructions
     - Release 1.1
     - Release 1.5
     - Kernel
     - Release 1.1
     - Release 1.5
   * - workload
     - 4,480
     - 9.437
     - 8.179
     - 07
     - 10.707
     - 9.080
   * - 01
     - 5,800
     - 10.599
     - 8.956
     - 08
     - 10.681
     - 9.056
   * - 02
     - 5,720
     - 10.340
     - 8.817
     - 09
     - 10.812
     - 9.254
   * - 03
     - 5,472
     - 10.675
     - 9.055
     - 10
     - 10.359
     - 8.884
   * - 04
     - 5,784
     - 10.551
     - 8.906
     - 11
     - 10.403
     - 8.828
   * - 05
     - 5,584
     - 10.697
     - 9.095
     - 12
     - 10.787
     - 9.069
   * - 06
     - 5,424
     - 10.921
     - 9.225
     -
     -
     -

The figure of the sign-off is the worst kernel: 9.254 in release 1.5, 10.921 on release 1.1's RTL. Over the
twelve kernels the mix is FP32 42.0% (FFMA 21.5%), integer 30.8%, LD 12.7%, ST 6.4% and BRA with SYNC 8.0%,
with 26.6% of the branches divergent. The twelve bench runs take about 19 s at RTL, against 6 s before, and the
workload run simulates 963 us.

Keep-out
--------

The requirement centres the keep-out 40% along the south edge and 20 um inside it, and the chip places the
sensor against the block's outline: x = 89.70 to 104.70, y = 12.50 to 27.50 um. The floorplan script computed it
from the core's edges, 2.16 um inside the die, and the floorplan check measured it the same way, so every
layout opened M1 to M5 at x = 90.132 to 105.132, y = 14.660 to 29.660 um. The setting ``keepout_reference``
now chooses the outline (``core`` for releases 1.0 to 1.4, ``die`` in ``flow/g900_fix_settings.tcl``), and the
check measures from the die unless ``--keepout-from-core`` is given, which it accepts only with the ``core``
setting. On release 1.4's final layout the check measured from the die fails 9 items (the placement blockage,
the five routing blockages, 427 cells, 130 supply wires and 903 signal wires in the area), and CI's
``floorplan-die`` step requires that failure on release 1.0's placement.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it did and found
   * - f1
     - ``make fix-final``: synthesis of the repaired RTL (54,677 standard cells, release 1.3: 54,172; SLVT
       11.63% after synthesis), floorplan with the keep-out from the die (56 rows cut, y = 12.42 to 27.54 um;
       the stack macro stays at x = 152.172, 41.5 um east of the keep-out), placement, clock tree, routing with
       0 DRC and 0 antenna violations, and the ECO stage. The flow's own timing on the final layout: setup
       +32.1 ps, hold +11.9 ps (release 1.3 on the same measure: +25.0 and +12.3 ps). One report session (the
       clock report) ended without writing its report while a bench run and the layout ran beside it, and
       wrote it when run again.
   * - f1-spare
     - ``make fix-spare``: the spare plan stops at 87 clusters against release 1.4's planned 83 (61 on the
       grid, 26 added where a logic cell was out of reach), which ``flow/g900_fix_spare_settings.tcl`` then
       records. 1,218 spare and tie cells; worst reach 19.87 um (the tie-low cell), every kind within 20 um.

Sign-off
--------

``make signoff-1.5 SIGNOFF_ARGS="--record -j 8"`` (run r1) ran the command with
``signoff/ossa_simt_900_fix.toml`` on the layout of run f1 and then the project's own checks::

  PASS  slack        36 of 36 items passed, 294 s
  PASS  frozen       16 of 16 items passed, 231 s
  PASS  gatesim      24 of 24 items passed, 1456 s
  PASS  mutants      2 of 2 items passed, 1709 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       13 of 13 items passed, 46 s
  SIGNOFF PASS ossa_simt_900_fix: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4 (run s1)
     - Release 1.5 (run r1)
     - Limit or goal
   * - Setup slack at SS, TT, FF (``func``)
     - +25.3, +137.7, +186.6 ps
     - +32.4, +149.5, +197.0 ps
     - >= +10 ps
   * - Hold slack at SS, TT, FF
     - +30.7, +18.2, +12.0 ps
     - +29.0, +16.6, +9.7 ps
     - >= 0
   * - Leakage at TT, total power
     - 1.2558 mW, 53.50 mW
     - 1.2607 mW, 52.62 mW
     - <= 1.2794 mW, <= 54.9 mW
   * - Static IR drop (VDD)
     - 2.58%
     - 2.57%
     - <= 3%
   * - ``clk`` insertion at SS, skew
     - 
     - 333.3 ps, 28.7 ps
     - 
   * - Cells synthesized, in the layout (spare and tie)
     - 54,172, 65,714 (1,162)
     - 54,677, 65,642 (1,218)
     - 
   * - Worst kernel of the workload run
     - 9.59 (workload program only)
     - 9.254
     - <= 10
   * - Minimum period of ``clk`` in the SS model
     - 1,086.0 ps
     - 1,078.9 ps
     - <= 1,111 ps

The frozen check holds the spare stage to run f1's final layout: no cell removed, moved or resized, and its
``cells_added`` figure is 1,131 against 1,218 new cells in the DEF, 87 fewer, one kind a cluster, as in
release 1.4. The own floorplan check, measured from the die, passes 150 items on the final layout, among them
the keep-out's blockages, no cell and no wire on M1 to M5 in it, and the 6 um pin channel of the stack macro.
The mutant check passed its bars with two survivors (``busy_seen[3]`` held at one, and ``lanes_free`` left out
of a lane instruction's issue condition). After run r1 had built its bench, the bench gained a test for each:
a landed round for every warp in the completion order part of ``hazards_rate``, and a lanes-port part in the
``idle`` run on warps 0 to 2. The release run's draw (run rr1, below) then left the reservation left out of
another warp's term alive, and the lanes-port part now runs on all eight warps, which catches it for warps 1,
4 and 7 (``conflict_stalls`` rises from 0 to 7, 4 and 1); warp 0's instruction issues first, so the part
cannot show the rule for warp 0. ``signoff run --only lock,design,bench,coverage,mutants`` with the final
bench passed with no survivor, ``--only gatesim`` passed 24 of 24 items on the synthesized and final
netlists, and a bench-only ``--record`` run gave the same figures as run r1.

The project's own checks then passed on the layout: the floorplan check (150 items, keep-out from the die),
the SS model's minimum period of ``clk`` (1,078.9 ps against 1,111 ps), gating (99.62% of flops, the 87 spare
flops counted apart), SLVT share (6.71%), the power ratios on the workload program's window (idle 0.051,
partial loads 0.332 and 0.298), the scan shift through all 17 chains (805 bits), the four-state run (2,065
cycles, no unknown control output, both resets) and the spare check (87 clusters of 14 cells, every kind
within 20 um). The whole target took about 63 minutes beside the bench runs of the survivor tests and the
release run.
