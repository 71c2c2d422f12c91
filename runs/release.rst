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

Release 1.1 is not signed off (run record Release 1.1): its sign-off run on the best layout ends with the clock
check open, which ``signoff/pending`` lists, so neither a release run nor a clean-clone run was made for it.

A clean clone of commit 1a31511, which holds release 1.1's flow and the restructured view and sign-off targets
of the Makefile, ran ``make signoff`` after the README (run 10). Its release 1.0 part rebuilt the block from RTL
and ended in SIGNOFF PASS, 31 checks, with the record 25 of 25 within 2%, and the project's own checks passed
(148 floorplan and scan targets, gating, SLVT, power ratios, a pattern through all 17 chains, four-state), so
release 1.0 still builds and signs off as it did. Its release 1.1 part then made the same netlist patch and the
same ECO stage as the working tree (465 changed sinks, 2,850 repair cells, 7,313 nets routed again) and was
still routing when this record was written; its verdict is not recorded here.

