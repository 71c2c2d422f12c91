Release 1.0
===========

Release 1.0 is commit 81e0b87: the layout closed in the run record Closure of the first signed-off layout, its
figures recorded by run 7, and the hand-off views under ``views/``. Two more runs were made on that commit. The
release run took every check of the sign-off command, its release-only fault included, on the built layout of
the working tree. Then a clean clone of the commit built the block from RTL as a new user would, following the
README alone (``make signoff``), in a build folder of its own. Both passed, and the clone gave the recorded
figures exactly.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 38

   * - Run
     - Command
     - Time
     - Verdict
   * - 7
     - ``make signoff SIGNOFF_ARGS=--record`` in the working tree, from the built layout
     - 1,985 s
     - SIGNOFF PASS, 30 checks; record not compared (written). Own checks: 148 floorplan targets, gating,
       Vt, power ratios, scan shift and four-state all pass.
   * - 8
     - ``signoff run signoff/ossa_simt.toml --release``, same layout and tree
     - 2,547 s
     - SIGNOFF PASS, 31 checks with the record, 8 of 8 faults (the power fault among them, 1,543 s)
   * - 9
     - ``git clone`` of 81e0b87, then ``make signoff``: synthesis, layout to GDS, views, the sign-off
       command and the own checks
     - 2,389 s
     - SIGNOFF PASS, 31 checks, record 25 of 25 within 2% (every main figure equal); own checks all pass (the same figures as run 7)

Runs 8 and 9 ran side by side on the 15-core machine and shared it; together they used at most 37 GB. The
clone's layout took 5.5 minutes from synthesis to the views, and its sign-off run 20 minutes. Its GDS differs
from the working tree's only in the file header's date; its LEF and the figures below are equal.

.. list-table:: Figures of runs 7, 8 and 9 (the three agree)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup slack, ``func``, SS
     - +115.0 ps
   * - Hold slack, FF
     - +12.4 ps
   * - Cycles per warp instruction (workload)
     - 9.656
   * - Synthesized cells
     - 53,404
   * - Standard-cell area
     - 9,936.6 um2
   * - Wire length
     - 601,714 um
   * - Power (sign-off's power check, workload, typical corner)
     - 48.07 mW
   * - Static IR drop, worst rail
     - 2.35% (VDD)

Views read back
---------------

``make views-check`` read the views of the release layout in the open timer and the open layout tool, one
mode a session. All four sessions passed (``build/flow/views/readback.log``):

.. code-block:: text

   timer func: READBACK PASS: build/flow/views
   timer shift: READBACK PASS: build/flow/views
   layout func: READBACK PASS: build/flow/views
   layout shift: READBACK PASS: build/flow/views

From the layout tool's ``func`` session:

.. code-block:: text

   readback: netlist: done, 0 warnings
   readback: netlist cells: ok
   readback: pins netlist-Liberty ff: ok
   readback: pins netlist-Liberty ss: ok
   readback: pins netlist-LEF: ok
   readback: SDC func: done, 0 warnings
   readback: SDC func reference pins: ok
   readback: SDC func endpoints: done, 0 warnings

In ``shift`` the open timer reports 18,007 unconstrained endpoints. It passes no clock edge through the kit's
clock gate while ``scan_en`` is held high, so the flops behind the gates go unclocked there; the sign-off
command times them and finds every shift endpoint constrained. The readback counts these endpoints in
``shift`` but does not judge them, and the hand-off SDCs take an ungated register as their reference pin so
that the port delays are timed in both modes.

.. list-table:: Hand-off views of release 1.0
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Size
     - Kept
   * - ``ossa_simt.gds``
     - 101.0 MB
     - built by ``make views``
   * - ``ossa_simt.lef``
     - 99.7 kB
     - ``views/``, compared by the sign-off command
   * - ``ossa_simt_ss.lib``, ``ossa_simt_ff.lib``
     - 1.5 MB each
     - ``views/``, compared
   * - ``ossa_simt_func.sdc``, ``ossa_simt_shift.sdc``
     - 261 kB, 271 kB
     - ``views/``, compared
   * - ``ossa_simt.v``
     - 8.8 MB
     - built
   * - SPEF at SS, TT and FF
     - 93.9 MB each
     - built

Power runs
----------

``make power`` on the release netlist with the typical-corner SPEF (``build/flow/power/summary.txt``), standard
cells alone:

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 16 18

   * - Run
     - Window (ns)
     - Cells (mW)
     - Ratio
     - Limit
   * - workload
     - 1,888.1 to 55,188.1
     - 9.567
     - 1.000
     - reference
   * - idle
     - 1,756.9 to 4,256.9
     - 0.596
     - 0.062
     - 0.15
   * - partial_half
     - 1,764.4 to 67,986.9
     - 3.645
     - 0.381
     - 0.45
   * - partial_alt
     - 1,754.4 to 112,958.1
     - 3.298
     - 0.345
     - 0.45

Every figure of the README lies within 2% of these runs.

Not run
-------

The SPEF and the GDS were not read back by another tool than the sign-off command, and no Liberty model
covers ``shift``. No silicon or chip-level timing exists yet.

Release 1.1
-----------

Release 1.1 is commit 6912431: the ECO of the second attempt (run record Release 1.1), its layout signed off
in run t2, its figures recorded in ``runs/signoff.csv`` and its views under ``views/eco1``. As for release
1.0, a release run took every check of the sign-off command on the built layout of the working tree, and a
clean clone built both releases from RTL with ``make signoff``, following the README alone.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 38

   * - Run
     - Command
     - Time
     - Verdict
   * - t2
     - ``make signoff-1.1 SIGNOFF_ARGS=--record`` in the working tree, from the built ECO layout
     - 1,961 s (sign-off command)
     - SIGNOFF PASS, 31 checks; record not compared (written). Own checks: 148 floorplan and scan targets,
       gating, SLVT, power ratios, scan shift and four-state all pass.
   * - t2r
     - ``signoff run signoff/ossa_simt_eco1.toml --release``, same layout, working tree at 5e4204a
     - 4,545 s
     - SIGNOFF PASS, 32 checks: record 26 of 26, faults 8 of 8 (the release-only fault among them)
   * - 11
     - ``git clone`` of 5e4204a, then ``make signoff``, beside a first try of run t2r and the own checks of
       run t2
     - stopped
     - Not a verdict on the design: with three runs at once the machine ran out of memory, and the kernel
       killed the first try of run t2r and a tool of the routing check in the clone (exit -9). The clone's
       release 1.0 part ended in SIGNOFF FAIL on that check alone and was stopped. Run t2r and the clone
       (run 12, of 6912431, whose flow and sign-off configuration equal 5e4204a's) were started again, two
       at a time.
   * - 12
     - ``git clone`` of 6912431, then ``make signoff`` with an empty home: both releases from RTL, layout to
       GDS and views, the sign-off command and the own checks
     - 8,371 s
     - Release 1.0 part SIGNOFF PASS, 30 checks (lock not applicable outside the project's home), record 25 of
       25; release 1.1 part SIGNOFF PASS, 31 checks (lock likewise), record 26 of 26. Own checks pass in both
       parts.

Run t2r shared the machine with run 12 for half of its time and ran the release-only faults, which is why it
took longer than run t2. Its figures equal those recorded by run t2.

In run 12 the release 1.0 part took 3,774 s: synthesis to GDS in 5 minutes, the views, the sign-off command
until 2,385 s, then the own checks. The release 1.1 part took the other 4,597 s: the patched sources,
synthesis, the netlist patch and the ECO stages to GDS in 283 s, the views by 379 s, the sign-off command until 2,433 s,
then the own checks. The clone's release 1.1 layout (``final.def``) and netlist patch are byte for byte those
of the working tree, and its figures equal run t2's (setup +96.5 ps, hold +12.4 ps, 10,140 um2, 668,884 um,
47.97 mW); its release 1.0 figures equal run 7's, the power ratios included (0.062, 0.381, 0.345), and its
release 1.1 power ratios equal run t2's (0.064, 0.388, 0.350).

``make eco1-views-check eco1-views-timing`` read release 1.1's views back, one mode or mode and corner a
session (``build/eco1/views/readback.log``, ``timing.log``):

.. code-block:: text

   timer func: READBACK PASS: build/eco1/views
   timer shift: READBACK PASS: build/eco1/views
   layout func: READBACK PASS: build/eco1/views
   layout shift: READBACK PASS: build/eco1/views
   func ss: readback: SDC func at ss: worst setup slack 102.2 ps, worst hold slack 31.7 ps
   func ff: readback: SDC func at ff: worst setup slack 292.3 ps, worst hold slack 12.4 ps
   shift ss: readback: SDC shift at ss: worst setup slack 805.5 ps, worst hold slack 31.7 ps
   shift ff: readback: SDC shift at ff: worst setup slack 999.2 ps, worst hold slack 12.4 ps

Every mode and corner has 0 unconstrained endpoints. The open timer reads setup 5.7 ps better than the
sign-off command at SS, on the same SPEF.

``make ci`` on a clean clone of c55a79e (``.ci/run`` with an empty home) passed 10 steps and failed none in
11 minutes 47 seconds, beside run 12.

Release 1.2
-----------

Release 1.2 is commit 6393f89: attempt 2 of the threshold swaps on release 1.1's final layout (run record
Release 1.2), its layout signed off with the leakage goal open in run t2, its figures recorded in
``runs/signoff.csv`` and its views under ``views/eco2``. As for the earlier releases, a release run took every
check of the sign-off command on the built layout of the working tree, and a clean clone built all three
releases from RTL with ``make signoff``, following the README alone.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 38

   * - Run
     - Command
     - Time
     - Verdict
   * - t2
     - ``make signoff-1.2 SIGNOFF_ARGS=--record`` in the working tree, from the built layout
     - about 1,950 s (sign-off command)
     - SIGNOFF OPEN, 30 checks pass; open: goals (``leakage_power_mw`` 1.2009 mW, at most 0.6397, listed in
       ``signoff/pending``); record not compared (written). Own checks: 148 floorplan and scan targets,
       gating, SLVT, power ratios, scan shift and four-state all pass.
   * - t2r
     - ``signoff run signoff/ossa_simt_eco2.toml --release``, same layout, working tree at cd97fa1
     - 5,966 s
     - SIGNOFF FAIL: 31 checks pass, record 26 of 26, faults 8 of 8 (the release-only fault among them);
       goals fails on ``leakage_power_mw`` alone, since a release run admits no open item.
   * - 13
     - ``git clone`` of 6393f89, then ``make signoff`` with an empty home: all three releases from RTL,
       layout to GDS and views, the sign-off command and the own checks
     - 12,889 s
     - Release 1.0 part SIGNOFF PASS, 30 checks (lock not applicable outside the project's home), record
       25 of 25; release 1.1 part SIGNOFF PASS, 31 checks (lock likewise), record 26 of 26; release 1.2 part
       SIGNOFF OPEN, 30 checks pass (lock likewise), record 26 of 26, faults 7 of 7, open: goals
       (``leakage_power_mw``, listed in ``signoff/pending``). Own checks pass in all three parts; ``make
       signoff`` exits 0.

Run t2r shared the machine with run 13 for its whole time and ran the release-only fault, which is why it
took longer than run t2. Its figures equal those recorded by run t2 (record 26 of 26).

In run 13 the release 1.0 part took 4,208 s, the release 1.1 part 4,285 s and the release 1.2 part 4,396 s,
beside run t2r and, for 17 minutes, the CI run below. The release 1.2 part ran the table of the kit's
cells and the swap stage of attempt 2 in 435 s, streamed the GDS by 531 s, wrote the views by 621 s and
compared the GDS layers by 712 s; the sign-off command ran until 2,666 s and the own checks took the rest,
the power runs the longest. The clone's release 1.2 layout (``final.def``) and its list of swaps are byte for
byte those of the working tree, as is its release 1.1 layout, and the record check found its figures equal to
run t2's (setup +24.2 ps, hold +13.5 ps, 47.63 mW); its release 1.2 power ratios equal run t2's (0.058,
0.385, 0.347).

``make eco2-views-check eco2-views-timing`` read release 1.2's views back, one mode or mode and corner a
session (``build/eco2/views/readback.log``, ``timing.log``):

.. code-block:: text

   timer func: READBACK PASS: build/eco2/views
   timer shift: READBACK PASS: build/eco2/views
   layout func: READBACK PASS: build/eco2/views
   layout shift: READBACK PASS: build/eco2/views
   func ss: readback: SDC func at ss: worst setup slack 15.2 ps, worst hold slack 37.3 ps
   func ff: readback: SDC func at ff: worst setup slack 292.3 ps, worst hold slack 13.6 ps
   shift ss: readback: SDC shift at ss: worst setup slack 805.5 ps, worst hold slack 37.3 ps
   shift ff: readback: SDC shift at ff: worst setup slack 999.3 ps, worst hold slack 13.6 ps

Every mode and corner has 0 unconstrained endpoints. Here the open timer reads setup 9.0 ps below the
sign-off command at SS (15.2 against 24.2 ps), on the same SPEF, where for release 1.1 it read 5.7 ps above.
The cause of that change was not traced; the sign-off command's figure is the one that signs off.

``make ci`` on a clean clone of 5c2e6d5 (``.ci/run`` with an empty home) passed 12 steps and failed none in
17 minutes 22 seconds, beside run 13. The two new steps are release 1.2's lock, design and bench checks and the
self-test of the GDS layer comparison and the threshold-layer check.

Release 1.3
-----------

Release 1.3 is commit 8c9c93c: the 900 MHz grade's first attempt (run record Release 1.3), its layout signed
off in run t1, its figures recorded in ``runs/signoff.csv`` and its views under ``views/g900``. On a new
machine the grade was built again from synthesis in the working tree (``make g900-final g900-views``; the
views came out byte for byte equal to those committed), a release run took every check of the sign-off
command on it, and a clean clone built all four releases from RTL with ``make signoff``, following the README
alone.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 38

   * - Run
     - Command
     - Time
     - Verdict
   * - t1
     - ``make signoff-1.3 SIGNOFF_ARGS=--record`` in the working tree, from the built layout
     - 4,810 s (with the own checks)
     - SIGNOFF PASS, 31 checks; record not compared (written). Own checks: 147 floorplan and scan targets
       (utilization reported), the SS model's minimum period, gating, SLVT, power ratios, scan shift and
       four-state all pass.
   * - t1r
     - ``signoff run signoff/ossa_simt_900.toml --release``, on the layout built again, working tree equal
       to 4ccf7bb
     - 3,717 s
     - SIGNOFF PASS, 32 checks: goals 8 of 8, record 26 of 26, faults 9 of 9 (the release-only fault among
       them). Excerpt in ``runs/g900_signoff_t1r.txt``.
   * - 14
     - ``git clone`` of 4ccf7bb, then ``make signoff`` with an empty home
     - stopped
     - Not a verdict on the design. The layouts and views of the four releases took 1,188 s. The parts of
       releases 1.0 and 1.1 then started together, each sign-off command taking every core, and 6 minutes
       later, with both early in their extraction, timing and layout checks (47.8 GB resident), the kernel
       killed release 1.1's command for want of memory. That part ended in failure at 2,016 s with no
       verdict from the command (its own checks ran on, and the last of them, the scan shift and four-state
       runs, passed). Release 1.0's command had ended in SIGNOFF PASS (30 checks, record 25 of 25) when the
       run was stopped. Commit 421ee1d then gave each part's command four cores.
   * - 15
     - ``git clone`` of 421ee1d, then ``make signoff`` with an empty home: all four releases from RTL, layout
       to GDS and views, then the parts two at a time, each with the sign-off command on four cores and the
       own checks
     - 8,274 s
     - Release 1.0 part SIGNOFF PASS, 30 checks (lock not applicable outside the project's home), record
       25 of 25; release 1.1 part SIGNOFF PASS, 31 checks (lock likewise), record 26 of 26; release 1.2 part
       SIGNOFF OPEN, 30 checks pass (lock likewise), record 26 of 26, open: goals (``leakage_power_mw``,
       listed in ``signoff/pending``); release 1.3 part SIGNOFF PASS, 31 checks (lock likewise), goals 8 of
       8, faults 8 of 8, record 26 of 26. Own checks pass in all four parts; ``make signoff`` exits 0.

In run 15 the layouts and views of the four releases took 1,234 s, one after another. The parts then ran two
at a time: release 1.0's took 3,770 s and release 1.1's 4,083 s, side by side; release 1.2's (3,140 s) and
release 1.3's (2,956 s) started as those ended. With four cores each, a part's sign-off command took 2,252 to
2,830 s (release 1.0's 2,776 s, against 1,433 s on every core in run 14), and the own checks took the rest,
the power runs the longest. Memory in use, sampled every 20 s, peaked at 27.4 GB. The clone's release 1.3
layout (``final.def``) is byte for byte that of the working tree from which run t1r was made, and the views
of all four releases that the clone built equal those committed (``views``, ``views/eco1``, ``views/eco2``,
``views/g900``). Its release 1.3 part gave the same figures as run t1 (record 26 of 26; setup +24.8 ps, hold
+12.0 ps, 53.50 mW), the SS model's minimum period of ``clk`` at 1,086.0 ps, 99.62% of flops gated, 5.65%
SLVT, the power ratios 0.389 and 0.351 in the partial runs, and a pattern of 803 bits through all 17 chains.

Run t1r ran beside the CI runs below for most of its first 20 minutes and beside the layouts of run 14 for
its last 5. Its figures equal those recorded by run t1 (record 26 of 26): setup +24.8 ps at SS, hold
+12.0 ps at FF, 53.50 mW, 10,106 um2 of cells.

``make g900-views-check g900-views-timing`` read the grade's views back in the working tree, one mode or mode
and corner a session (``build/g900/views/readback.log``, ``timing.log``):

.. code-block:: text

   timer func: READBACK PASS: build/g900/views
   timer shift: READBACK PASS: build/g900/views
   layout func: READBACK PASS: build/g900/views
   layout shift: READBACK PASS: build/g900/views
   func ss: readback: SDC func at ss: worst setup slack 25.1 ps, worst hold slack 31.5 ps
   func ff: readback: SDC func at ff: worst setup slack 189.5 ps, worst hold slack 12.3 ps
   shift ss: readback: SDC shift at ss: worst setup slack 627.9 ps, worst hold slack 31.5 ps
   shift ff: readback: SDC shift at ff: worst setup slack 842.1 ps, worst hold slack 12.3 ps

Every mode and corner has 0 unconstrained endpoints. The open timer reads setup 0.3 ps better than the
sign-off command at SS, on the same SPEF.

``make ci`` on a clean clone of 4ccf7bb (``.ci/run`` with an empty home) passed 14 steps and failed none in
12 minutes 13 seconds, beside run t1r. A first try with an empty environment, not only an empty home, failed
7 steps at once: without ``FLOW_HOME`` the flow finds no kit libraries. CI runs with the machine's
environment, which sets it.

On a new machine, ``make ci`` on a clean clone of c6f945d (``.ci/run`` with an empty home, the packages
installed from nothing) passed 14 steps and failed none in 14 minutes 55 seconds, with no other run beside it.

Release 1.4
-----------

Release 1.4 is commit 0b56455: release 1.3 with 83 clusters of spare cells (run record Release 1.4), its
layout signed off in run s1 with its figures recorded in ``runs/signoff.csv``. Run s1r is its release run,
``signoff run signoff/ossa_simt_900_spare.toml --release`` with four cores (``-j 4``) on the working tree's
layout, and run 16 is ``make signoff`` from a clean clone of 0b56455 with an empty home, which builds all five
releases and signs each off with its own checks. The two started together, and CI ran beside them.

Run s1r ended in SIGNOFF PASS with 32 checks (antenna and levels not applicable), goals 8 of 8, faults 14 of
14 (the release-only ``lane_gates_open`` among them) and record 26 of 26, in 9,195 s, beside run 16 and CI
for its whole time (``runs/spare_signoff_s1r.txt``). Its figures equal run s1's: setup +25.3 ps at SS, hold
+12.0 ps at FF, 53.50 mW, 10,246 um2 of cells.

In run 16 the layouts and views of the five releases took 2,342 s, one after another, beside run s1r (1,234 s
for four in run 15, alone). The parts then started two at a time: releases 1.0 and 1.1 ended in SIGNOFF PASS (30 and 31 checks) with
their own checks passing, in 6,208 s and 7,108 s, beside run s1r for most of that time (3,770 s and 4,083 s in
run 15). The parts of releases 1.2 and 1.3 followed them; they and the part of release 1.4 had not ended when
this record was written, so their verdicts and the run's total are not recorded. Alone, by run 15's part times (3,770, 4,083, 3,140 and 2,956 s) and run s1's 4,584 s
for release 1.4's sign-off and own checks, the five parts two at a time would need about 2 hours 50 minutes
after the layouts, about 3 hours 30 minutes in all. Run 16 is slower, since run s1r and CI shared the machine
with its layouts and first two parts: if its last three parts take run 15's times and run s1's, it ends about
4 hours 40 minutes after its start, within five hours; that end was not measured. Memory in use, sampled every 20 s, peaked at 38.2 GB while run s1r ran beside the
first two parts.

``make g900-spare-views-check g900-spare-views-timing`` read release 1.4's views back in the working tree,
one mode or mode and corner a session:

.. code-block:: text

   timer func: READBACK PASS: build/g900_spare/views
   timer shift: READBACK PASS: build/g900_spare/views
   layout func: READBACK PASS: build/g900_spare/views
   layout shift: READBACK PASS: build/g900_spare/views
   func ss: readback: SDC func at ss: worst setup slack 25.1 ps, worst hold slack 31.5 ps
   func ff: readback: SDC func at ff: worst setup slack 189.5 ps, worst hold slack 12.3 ps
   shift ss: readback: SDC shift at ss: worst setup slack 627.7 ps, worst hold slack 31.5 ps
   shift ff: readback: SDC shift at ff: worst setup slack 842.0 ps, worst hold slack 12.3 ps

Every mode and corner has 0 unconstrained endpoints, and the 83 spare flops' clock pins are the only
unclocked register pins.

``make ci`` on a clean clone of 0b56455 (``.ci/run`` with an empty home) passed 17 steps and failed none in
1,242 s, beside runs s1r and 16.


Release 1.5
-----------

Release 1.5 is commit 63920a4: the repair release of the 900 MHz grade with its spares (run record Release 1.5),
its layout signed off in run r1, its figures recorded in ``runs/signoff.csv``, and its views in ``views/fix``.

The release run ``signoff run signoff/ossa_simt_900_fix.toml --release -j 4`` (run rr1) ran on the layout of
run f1 with the bench of commit c20458a, beside run r1's own checks, CI and run 17, and ended in SIGNOFF PASS
with 32 checks (antenna and levels not applicable), goals 7 of 7, faults 14 of 14 and record 26 of 26, its
figures equal to run r1's (``runs/fix_signoff_rr1.txt``). Its mutant draw left one survivor::

  PASS  mutants      2 of 2 items passed, 3222 s
          note: survivor 99 (control): warp_scheduler.sv:475: u_scheduler.lanes_free stuck at 1 in
          'head[w].lane & cu_free & lanes_free', in the logic of u_scheduler.ready

The survivor lies in one warp's term, which the lanes-port part of the ``idle`` run on warps 0 to 2 did not
reach; the part now runs on all eight warps, and the function and gate-level checks were run again with that
bench (run record Release 1.5, section Sign-off).

A clean clone of 63920a4 ran ``make signoff-1.5`` with an empty home (run 17): release 1.1's patched sources,
release 1.5's synthesis, layout, spares and views from committed files, then the sign-off command. When this
record was written its layout and views were built and its sign-off command had passed every check it had
reached (equivalence, LVS, slack, corners, RTL and bench among them); its verdict is not recorded here.

``make ci`` on a clean clone of 4463899, the bench with the lanes-port part on eight warps, passed 22 steps and
failed none in 1,051 s of steps, beside runs rr1 and 17.

``make ci`` on a clean clone of 689859b (``.ci/run`` with an empty home, the packages installed) passed 22 steps
and failed none, among them the function checks of release 1.5 with coverage and mutants (195 s), its
synthesis and placement (59 s), its floorplan check measured from the die (6 s), and ``floorplan-die``, in
which the die-based check fails on release 1.0's placement on the keep-out items alone, as it must.

``make fix-views-check fix-views-timing`` read release 1.5's views back in the working tree, one mode or mode
and corner a session:

.. code-block:: text

   timer func: READBACK PASS: build/fix_spare/views
   timer shift: READBACK PASS: build/fix_spare/views
   layout func: READBACK PASS: build/fix_spare/views
   layout shift: READBACK PASS: build/fix_spare/views
   func ss: readback: SDC func at ss: worst setup slack 32.2 ps, worst hold slack 29.2 ps
   func ff: readback: SDC func at ff: worst setup slack 203.9 ps, worst hold slack 11.9 ps
   shift ss: readback: SDC shift at ss: worst setup slack 631.3 ps, worst hold slack 29.2 ps
   shift ff: readback: SDC shift at ff: worst setup slack 847.5 ps, worst hold slack 11.9 ps

Every mode and corner has 0 unconstrained endpoints.
