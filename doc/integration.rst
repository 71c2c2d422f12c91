Ossa-SIMT integration notes
===========================

Ossa-SIMT is a flat hard block of 243.00 x 162.00 um. The GPU places 192 of them, four in each of its 48
shader cores, and the shader core's clock tree balances its four copies. The block runs on two clocks of its
own and one supply pair. It talks to the front end on its north edge, to the load-store unit on its east edge
and to the register ring, scan and resets on its west edge, and takes ``clk`` in the middle of its south edge.
This note gives what the core and the chip must provide and what the block's views assume. The ports and
their protocols are in the Ossa-SIMT interface document, and the reasons behind the numbers are in the
Ossa-SIMT specification.

The tables are read from the final build and the sign-off run by ``scripts/integration_tables.py``. ``make
integration-tables`` writes them to ``integration_tables.rst`` beside this file, and they are included here
from it, so every figure below is that of the views handed off.

.. include:: integration_tables.rst
   :start-after: .. begin-source
   :end-before: .. end-source

Views
-----

``make views`` builds the hand-off set under ``$(FLOW_BUILD)/views``. ``make shift-sdc`` adds
``ossa_simt_shift_pins.sdc``, the shift constraints for a timer that reads the kit's clock gate as it is
(section Scan). ``make views-check`` reads the set back in the open timer and layout tool, one session for each
mode, and fails on any endpoint that a mode leaves unconstrained. ``make views-timing`` times each mode in the
open timer at SS and FF with the views' SPEF and fails on a negative slack. ``make views-commit`` copies the
LEF, Liberty and SDC files to ``views/`` in the repository.

.. include:: integration_tables.rst
   :start-after: .. begin-views
   :end-before: .. end-views

The GDS holds the standard cells merged in. The SRAM macros are empty cells referenced by name, which the
memory compiler's layout replaces at chip assembly. The LEF's supply pins are the M9 straps of the block's
grid. The Liberty models are extracted from the final layout at SS and FF, each in a session of its own from
the ``func`` constraints without the port drivers. There is no typical model, and neither model carries
power. The netlist is the final one with scan, for equivalence checks and gate-level simulation at chip level.

Floorplan and pins
------------------

The eight register macros stand in one row along the north edge, in four bank pairs whose pin edges face each
other across a 15 um channel. The stack macro stands on the south core edge, east of the keep-out, with its
pins facing west. The logic fills the band below the macro row. ``make floorplan-picture`` draws this from the
final DEF as ``$(FLOW_BUILD)/final/floorplan.png``, and the Ossa-SIMT floorplan document derives the sizes.

.. include:: integration_tables.rst
   :start-after: .. begin-macros
   :end-before: .. end-macros

The front-end pins are spread over the north edge on M5 and the load-store pins over the east edge on M4, in
the order of their interfaces. The resets, ``ring_clk``, the ring and the scan ports are on the west edge on
M4. ``clk`` stands alone in the middle of the south edge, where the block's clock tree is shortest. Every port
has a buffer next to it.

.. include:: integration_tables.rst
   :start-after: .. begin-pins
   :end-before: .. end-pins

Keep-out
--------

The block reserves an area of 15 x 15 um in its logic band for the core's thermal sensor and process monitor,
centred 40% along the south edge and 20 um inside it. In release 1.5 both distances count from the die's
edges, so the area is x = 89.70 to 104.70, y = 12.50 to 27.50 um in block coordinates (section Release 1.5).
Releases 1.0 to 1.4 count them from the core's edges, 2.16 um inside the die, which the table below gives. The
area holds no cell of the block and no wire of the block on M1 to M5. The block's signals cross it on M6 and M7, and its grid on M6 and above passes
over it.

.. include:: integration_tables.rst
   :start-after: .. begin-keep-out
   :end-before: .. end-keep-out

The abstract LEF shows the area free on M1 to M5: ``make views`` cuts the writer's cover of those layers
around it (``scripts/lef_keepout.py``), so a tool that reads only the LEF can place the sensor there. Above M5
the LEF covers the area, since the block's signals and grid cross it on M6 and up. The block leaves no channel
through which the sensor's wires could leave the area, so the way in for them (for example vias from tracks
of M6 or M7 that the block gives up) must be agreed before the LEF is final.

Clocks
------

``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns, and the two are unrelated. In scan shift both run at 10 ns.
Each clock has a tree of its own inside the block, which starts at its pin. The SRAM macros hang on the ``clk``
register tree, so they are clocked within a few picoseconds of the flops around them. The table gives the
insertion delay from each pin to the block's flops and their skew by corner, from the clock report of the
final layout.

.. include:: integration_tables.rst
   :start-after: .. begin-clocks
   :end-before: .. end-clocks

The shader core's clock tree must balance the ``clk`` pins of its four copies against these insertion delays.
Each pin is a sink that already carries the block's delay, so the core's tree must deliver the edge there
earlier than at its own flops by that amount. The registers inside every copy then see the same edge as the
core's own registers beside them. The same holds for ``ring_clk``, where the 10 ns period leaves more room.
The Liberty models carry the delay as the clock pin's min and max clock tree path, so the core's tree and its
timer can take it from there. The port timing below counts from the clock pin and is correct only on a tree
balanced this way.

Port timing
-----------

The block was closed against the budgets below, which count from the mean clock arrival at the block's
registers. They hold in both modes. No path runs from an input to an output. The hand-off SDC files take the
clock pin of an ungated register as the reference for these delays, so that they are timed even by a timer
that passes no clock edge through the clock gates (section Scan). For ``clk`` this is the first stage of the
core reset synchronizer (``u_core_reset.meta``), clocked 3.3 ps before the mean arrival at SS and 1.4 ps
before it at FF. For ``ring_clk`` it is the first stage of an error synchronizer
(``u_ring.g_error[1].u_error_sync.meta``), 1.9 ps before the mean at SS and 0.3 ps after it at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Ports
     - Outside delay
     - Driver and load assumed
   * - ``fe_*`` (north)
     - 500 ps
     - The front end is adjacent. BUFx4, 4 fF.
   * - ``ls_*`` (east)
     - 680 ps
     - The load-store unit is across the core. BUFx4, 8 fF.
   * - ``ring_*``, ``scan_*`` (west)
     - 4.5 ns
     - At the ring's and the tester's 100 MHz. BUFx4, 4 fF.

The Liberty models give what the block really needs at its pins. The setup and hold times and the clock to
output times count from the clock edge at the pin, so they hold the insertion delay.

.. include:: integration_tables.rst
   :start-after: .. begin-port-timing
   :end-before: .. end-port-timing

``fe_launch_pc`` has no load inside the block, since the front end fetches from the launch PC itself, so it
has no arc, but it must still be driven. The reset inputs are asynchronous and need no timing at chip level
beyond the bound of one ``clk`` period from the pin to the first synchronizer stage, which the block meets
inside. The scan ports are timed in ``shift`` only, against the budgets in the shift SDC files, and no Liberty
model covers that mode.

Most inputs enter a flop through buffers alone, but not all. The valids, readys and warp numbers in the first
table below steer the scheduler, the branch unit and the load-store queue in the cycle in which they arrive,
so they pass through logic before their first flop, and the models carry that logic as a longer setup time.
``ls_req_ready``, for example, decides whether the request queue's hold registers keep their rows. Every
output leaves a flop except ``scan_out``, as the second table shows. Both tables are traced in the final
netlist with ``scan_en`` low by ``scripts/port_stages.py``, which ``make integration-tables`` runs.

.. include:: integration_tables.rst
   :start-after: .. begin-first-stage
   :end-before: .. end-first-stage

Resets
------

Each reset input passes through a two-flop synchronizer in its own clock domain, and the domain's flops are
then reset synchronously. No flop has an asynchronous reset. The synchronized reset asserts two or three
cycles after the input falls and releases two or three cycles after it rises (Ossa-SIMT interface, section
Resets). At power-up the chip brings the block up in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Start ``clk`` and ``ring_clk``.
   * - 2
     - Hold ``rst_n`` low for at least four ``clk`` cycles and ``ring_rst_n`` low for at least four
       ``ring_clk`` cycles.
   * - 3
     - Release ``ring_rst_n``. The ring configuration is now clear, so every warp is disabled. Shifts are
       honoured from the first ``ring_clk`` edge, capture and update from the fourth edge after the release.
   * - 4
     - Shift the 80 configuration bits into the ring, the bit for position 0 first, and update. The warp
       enables reach ``clk`` two or three ``clk`` cycles after the update edge.
   * - 5
     - Release ``rst_n``. Within five rising edges of ``clk``, ``ls_ret_ready`` rises and
       ``fe_launch_ready[w]`` rises for each enabled warp. A launch in the first cycle in which the ready is high
       is accepted.

Steps 3 and 4 may also follow step 5, in which case the launch readys rise once the enables arrive. A core
reset alone keeps the ring configuration, and a ring reset alone disables every warp without touching the
core's state. While the core is in reset, every valid and ready output of the core interfaces is low, and
the register file and the stack memory keep their contents.

Rules for the neighbours
------------------------

The block is correct only if the front end and the load-store unit keep the rules below. Each rule is stated
in the section of the Ossa-SIMT interface document that is named with it.

.. list-table:: Front end
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Interface section
   * - Every transfer is valid/ready on the rising edge of ``clk``. A valid, once raised, stays high with its
       payload unchanged until the transfer.
     - Conventions
   * - An instruction or a launch transfers when its valid and the ready bit of the warp named in its payload
       are both high. The front end may present any warp, and changes its choice only after a transfer.
     - Conventions
   * - ``fe_launch_mask`` is never zero.
     - Ports
   * - A warp's instructions are delivered from the start PC of its launch, and after a redirect from the
       redirect's PC.
     - Warp launch and completion, Instructions and redirects
   * - After a BRA, SYNC or EXIT of a warp, nothing more is delivered for that warp until a redirect or a
       completion for it has transferred.
     - Instructions and redirects

.. list-table:: Load-store unit
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Interface section
   * - ``ls_ret_valid`` keeps the valid/ready rule of the front end above.
     - Conventions
   * - Accesses to one address are performed in the order of their requests, so a load after a store to the
       same address returns the stored word.
     - Load-store requests
   * - For each request row of a load, exactly one row returns, with the same tag and row number. It may come
       after any latency and in any order with other returns. A store gets no return.
     - Load-store requests
   * - Before ``rst_n`` rises, every request of this block that the unit still holds and every return that it
       still has to deliver (one waiting on ``ls_ret_ready`` included) is discarded. Otherwise an old return
       could match the tag of a new load.
     - Resets

The ring master shifts 80 bits with the bit for position 0 first and then updates (Ossa-SIMT interface,
section Register ring).

Power and drop
--------------

The block's power is measured twice at the typical corner, with parasitics. The power runs take the bench's
activity on the final netlist in each run's window, and the sign-off's power check takes the workload run.
The macros have no power model, so every figure that includes them is an estimate, and the two sources count
the macros differently.

.. include:: integration_tables.rst
   :start-after: .. begin-power
   :end-before: .. end-power

``make power`` rebuilds the four power runs under ``build/flow/power``. Each run simulates the final netlist
(``ossa_simt.v`` of the views) twice with zero-delay cell models and the same seed: the first must pass the
bench and gives the run's window, the second records the switching activity (SAIF, ``<run>.saif``) from the
window's start to its end. The timer then reads the activity with the typical-corner SPEF and reports each
run's power (``power_<run>.txt``), and ``summary.txt`` gives the table above. The activity is kept and reused
while the netlist, the cell models, the bench and its cases are unchanged; a new netlist rebuilds it, which
takes about 20 minutes with two runs side by side.

The chip's grid connects to the VDD and VSS straps on M9. The static drop inside the block is held to 3% per
rail with the supply fed at the points below. The chip's own grid adds its drop on top, so the chip's budget
must leave this block its 3% and feed the straps at least as densely as the analysis assumed.

.. include:: integration_tables.rst
   :start-after: .. begin-drop
   :end-before: .. end-drop

Scan
----

Every flop of the block is a scan flop. The chains on ``clk`` and the one on ``ring_clk`` are stitched by
location after placement and cut again from whole clock leaves after the clock tree, which keeps most shift
paths inside one leaf. ``scan_en`` high shifts them and opens every clock gate, with both clocks at 10 ns.
The kit's scan flop has only an inverted output, so each chain inverts at every flop, and whether its output
comes out inverted depends on its length.

In shift, ``ossa_simt_shift.sdc`` holds ``scan_en`` high at the port, as the sign-off timing does. The kit's
clock gate times CLK to GCLK with three arcs: one for the falling edge under the condition
``(ENA) + (!ENA * SE)``, one for the falling edge under ``(!ENA * !SE)``, and one without a condition, the
only one with a rising edge. The open timer takes the arc without a condition as the default, and drops it
once the condition of another arc between the same pins is constantly true. With ``SE`` at 1 the first
condition is true whatever ``ENA`` is, so the gate passes falling edges only. The flops behind every gate
then see no rising edge in that timer, which leaves their checks unconstrained. The sign-off timing reads a
copy of the kit's Liberty without that condition.

``ossa_simt_shift_pins.sdc`` holds ``scan_en`` high at the pins that it reaches (the SE pins of the scan flops
and the ``scan_out`` gates) and leaves the clock gates' SE pins free, so the gates pass both edges, as they do
when open. The gates' SE pins then take ``scan_en`` with the scan ports' budget, so that they are timed too.
Read with the kit's own Liberty, this file gives every shift endpoint the slack that ``ossa_simt_shift.sdc``
gives it with the sign-off's copy, at SS and FF, and adds only the checks at the gates' SE pins. A chip that
times the block in shift with the kit's own Liberty must use this file, and must not hold its scan enable at
the block's ``scan_en`` pin by case analysis, since that constant reaches the gates again. A chip whose shift
mode holds the enable at a port must give its timer a copy of the kit's sequential Liberty without
``when : "(ENA) + (!ENA * SE)"`` on the clock gate's falling-edge arc, as the sign-off timing does.

.. include:: integration_tables.rst
   :start-after: .. begin-scan
   :end-before: .. end-scan

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's layout: the load-store port's request queue grows from three entries to
five, as a head register with a ring of four entries behind it, so that the block sends a LD or ST row every
cycle while ``ls_req_ready`` is high (Ossa-SIMT specification, section Memory and branch port). It is signed
off (run record Release 1.1, run t2) and its views are a hand-off: ``make eco1-views`` builds them under
``build/eco1/views``, and the committed LEF, Liberty and SDC files stand beside release 1.0's in
``views/eco1``. The figures below are read from those views, from ``build/eco1/final/clock_report.txt``
(``make eco1-clock-report``) and from the power runs of ``make signoff-1.1``, on the layout of run t2.

What stays as it was: the outline, every pin's shape, layer and place, the pin order on each edge, the power
grid and its feed points, the keep-out, the macros, the clock pins and the reset sequence. The LEF is the same
file as release 1.0's. The sign-off command's frozen check holds the ports, pins, pin order, outline,
placement of every released cell and the released clock tree to release 1.0's final database. The rules for
the neighbours are unchanged; only the request rate at the load-store port rises.

What changes for the chip:

.. list-table:: Port timing that moved by more than 10 ps (Liberty models, 20 ps transitions, outputs at the
                specification's load; the largest value of each group)
   :header-rows: 1
   :widths: 24 20 14 14 14 14

   * - Pins
     - Arc
     - 1.0 SS
     - 1.1 SS
     - 1.0 FF
     - 1.1 FF
   * - ``ls_req_ready``
     - setup to ``clk``
     - 92 ps
     - 112 ps
     - 48 ps
     - 53 ps
   * - ``ls_req_ready``
     - hold to ``clk``
     - 209 ps
     - 197 ps
     - 129 ps
     - 125 ps
   * - ``ls_req_*`` outputs
     - ``clk`` to output
     - 555 ps
     - 649 ps
     - 314 ps
     - 359 ps
   * - ``ls_ret_ready``
     - ``clk`` to output
     - 558 ps
     - 581 ps
     - 314 ps
     - 326 ps
   * - ``fe_*`` outputs
     - ``clk`` to output
     - 637 ps
     - 650 ps
     - 348 ps
     - 354 ps

``ls_req_ready`` now steers the head register, the ring's valid bits and read pointer and the credit: 280
flops where release 1.0's shifting queue had 814. It needs 20 ps more setup at SS because the head's new
select sits behind it. The ``ls_req_*`` outputs still leave the head register's flops, but the ECO's new gates
load those flops and the inverters after them, so the slowest output (``ls_req_warp``) leaves 94 ps later at
SS. The sign-off run still finds 199 ps of slack at the outputs against the 680 ps that the load-store unit
takes. A few released nets near the queue were routed again around the new cells, which moved some ``fe_*``
and ``ls_ret_ready`` arcs by 10 to 25 ps; the largest of each group is in the table.

The 548 new flops, less the three that the change removes, join the scan chains. The 16 chains on ``clk``
hold 738 or 739 flops (704 or 705 in release 1.0), and the chain on ``ring_clk`` 177 as before, so a full
shift of the block takes 739 cycles. Each flop inverts, so chains 0 to 7 (739 flops) return their pattern
inverted and chains 8 to 15 (738) as it went in; in release 1.0 chains 0 to 6 had 705 flops.

The clock tree below ``clk`` keeps its root and trunk. The two new clock gates of the ring's entries 3 and 4
hang on a buffer of their own on a net of the port's tree chosen for their arrival, with trees of their own
below. The insertion delay at SS is 334.8 ps with a spread of 25.9 ps (333.6 ps and 23.0 ps in release 1.0),
and the largest clock slew at TT 30.7 ps. The Liberty models carry the new figures. ``ring_clk`` is unchanged.

Power is measured as for release 1.0, on release 1.1's netlist with its bench:

.. list-table:: Power at the typical corner
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Standard cells, workload run
     - 9.57 mW
     - 9.50 mW
   * - Idle over workload (limit 0.15)
     - 0.062
     - 0.064
   * - Partial load over workload, masks 0x0000FFFF and 0x55555555 (limit 0.45)
     - 0.381, 0.345
     - 0.388, 0.350
   * - Sign-off power check, workload run with the macros' placeholder figures
     - 48.07 mW
     - 47.97 mW
   * - Static drop, worst rail
     - 2.35%
     - 2.35%

The ring entries are clocked only when a row is written into them, where release 1.0 clocked every entry
behind a held row, so the workload's standard-cell power does not rise with the deeper queue. Idle power
hardly moves, since the queue's gates stay closed with no row on its way.

Release 1.2
-----------

Release 1.2 changes the threshold flavour of 53,852 cells of release 1.1's final layout, to cut leakage, and
nothing else: no cell is added, removed, moved or resized in drive, and no wire, via or fill changes. The
clock tree's buffers, inverters and clock gates and every cell on a port path (from an input to its first
registers and from the last registers to an output, those registers included) keep their masters. It is
signed off with one item open (run record Release 1.2, run t2; ``signoff/pending``): its leakage goal, which
no change of flavour can reach, since the SRAM macros' own leakage is above it. ``make eco2-views`` builds its
views under ``build/eco2/views``, and the committed LEF, Liberty and SDC files are in ``views/eco2``.

What stays as it was: the outline, every pin's shape, layer and place, the pin order, the power grid and its
feed points, the keep-out, the macros, the clock tree's cells and places, every cell's place, the scan chains
(16 on ``clk`` of 738 or 739 flops, one on ``ring_clk`` of 177), and the wiring: the sign-off command's frozen
check holds ports, pins, pin order, outline, placement, clock tree and logic to release 1.1's final database,
and every wire, via and fill shape on M1 to M7 and their vias. Of the GDS layers only SLVT (97/0) and LVT
(98/0) differ from release 1.1's, and the text of some M1 pin labels, which the kit's LVT cells carry twice
(``make eco2-gds-layers``).

What changes for the chip:

- The LEF's obstruction covers the RVT implant layers too (``LAYER RVTN`` and ``LAYER RVTP`` over the whole
  block), beside the layers it covered before. No routing layer changes.
- The timing models change in the clock pins' own checks and in one port arc (``scripts/liberty_diff.py``,
  ``runs/eco2_views_ss.txt`` and ``runs/eco2_views_ff.txt``; every other arc is within 1% or 0.5 ps of
  release 1.1's):

.. list-table:: Timing-model figures that moved beyond 1% and 0.5 ps (largest table value)
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Pin
     - Figure
     - 1.1 SS
     - 1.2 SS
     - 1.1 FF
     - 1.2 FF
   * - ``clk``
     - minimum period
     - 1,148.8 ps
     - 1,235.8 ps
     - 663.5 ps
     - 694.5 ps
   * - ``clk``
     - minimum pulse width, high / low
     - 102.8 / 138.6 ps
     - 129.9 / 153.8 ps
     - 60.0 / 80.5 ps
     - 66.9 / 85.4 ps
   * - ``ring_clk``
     - minimum period
     - 992.0 ps
     - 1,276.6 ps
     - 580.5 ps
     - 670.1 ps
   * - ``ring_clk``
     - minimum pulse width, high / low
     - 67.2 / 92.5 ps
     - 88.5 / 103.9 ps
     - 38.2 / 59.7 ps
     - 47.7 / 64.6 ps

The minimum period of ``clk`` is the block's own slowest register-to-register path: at SS it now needs
1,235.8 ps of the 1,250 ps period, where release 1.1 needed 1,148.8, and the sign-off run finds +24.2 ps of
setup at SS (release 1.1: +96.5 ps). The pulse-width figures follow the RVT registers' own limits and stay far
below half the period. ``ring_clk`` runs at 10 ns. One port arc moves beyond the tolerance: the setup of
``fe_launch_warp[0]`` to ``clk`` at SS grows by 1.5 ps (1.1%; at FF it stays within). The cells on its paths
and its capturing registers keep their masters, so the change does not come from a cell of the path; most
likely it comes from the clock at those registers, whose clock nets also carry swapped registers. A top-level
timing run with release 1.2's views takes it in.
The registers that changed flavour present another clock-pin capacitance, which moves the clock at the
registers' pins by 0.27 ps at most at SS (0.14 ps on average, earlier): the clock tree's insertion delay and
spread are release 1.1's to within that.

- Hold inside the block: +13.5 ps at FF (release 1.1: +12.4 ps), since the slower cells lengthen the short
  paths. The SDC views differ from release 1.1's only in the comment that lists the libraries read.

Power is measured as for the earlier releases, on release 1.2's netlist with release 1.1's bench:

.. list-table:: Power and leakage
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Standard cells, workload run, TT
     - 9.50 mW
     - 9.16 mW
   * - Idle over workload (limit 0.15)
     - 0.064
     - 0.058
   * - Partial load over workload, masks 0x0000FFFF and 0x55555555 (limit 0.45)
     - 0.388, 0.350
     - 0.385, 0.347
   * - Sign-off power check, workload run with the macros' placeholder figures
     - 47.97 mW
     - 47.63 mW
   * - Leakage in that check, whole block (macros 1.1601 mW in both)
     - 1.2794 mW
     - 1.2009 mW
   * - Standard-cell leakage at SS, workload run with SS parasitics (``make eco2-leakage``)
     - 1.045 mW
     - 0.390 mW
   * - Static drop, worst rail
     - 2.35%
     - 2.34%

For the 192 blocks of the GPU the standard cells' leakage at SS falls from 200.6 mW to 74.8 mW.

Release 1.3
-----------

Release 1.3 is a 900 MHz grade of release 1.1: the same function and bench, implemented again from synthesis
with ``clk`` at 1.111 ns. ``make g900-views`` builds its views under ``build/g900/views``, and the committed
LEF, Liberty and SDC files are in ``views/g900``. The figures below are those of the grade's sign-off run and
of ``make g900-views-diff`` (``runs/g900_views_ss.txt``, ``runs/g900_views_ff.txt``,
``runs/g900_views_lef.txt``), on the layout of the run record of the 900 MHz grade.

What stays as it was: the outline, every pin's shape, layer and place, and the pin order on each edge (the
sign-off command's frozen check holds them to release 1.0's floorplan, which release 1.1 kept), the keep-out,
the power grid and its feed points, the macros' places and orientations, and the scan chains' count and
lengths (16 on ``clk`` of 738 or 739 flops, one on ``ring_clk`` of 177). The LEF's pins are equal to release
1.1's; the LEF differs only in its obstruction, which covers the RVT implant layers too (``LAYER RVTN`` and
``LAYER RVTP`` over the whole block), as release 1.2's does. ``ring_clk``, the scan shift mode and the port
budgets are the chip's and do not change.

What changes for the chip:

- ``clk`` runs at 1.111 ns. The SS model's minimum period of ``clk`` is 1,086.0 ps (release 1.1: 1,148.8 ps)
  and the FF model's 628.8 ps (663.5 ps), so a chip that times the part from these views accepts 900 MHz
  (``make g900-minimum-period``).
- Every register, cell and wire was placed and routed again, so every port arc moves. The table gives the
  worst figure of each interface, each table read at 20 ps of input and clock slew and the port's load (8 fF
  on ``ls_*`` outputs, else 4 fF); the files above give it port by port.

  .. list-table:: Worst port figures of the timing models, release 1.1 against release 1.3 (ps, fF)
     :header-rows: 1
     :widths: 16 26 14 14 14 14

     * - Ports
       - Figure
       - 1.1 SS
       - 1.3 SS
       - 1.1 FF
       - 1.3 FF
     * - ``fe_*``
       - setup / hold
       - 237.5 / 247.9
       - 204.7 / 239.7
       - 124.8 / 148.5
       - 93.2 / 150.1
     * - ``fe_*``
       - clock to output
       - 649.7
       - 684.8
       - 353.7
       - 386.4
     * - ``ls_*``
       - setup / hold
       - 111.8 / 221.6
       - 13.9 / 229.3
       - 52.6 / 138.7
       - 6.5 / 151.1
     * - ``ls_*``
       - clock to output
       - 648.8
       - 593.0
       - 358.7
       - 339.4
     * - ``ring_*``
       - setup / hold
       - -7.0 / 72.8
       - 26.3 / 86.4
       - -11.2 / 52.9
       - -8.4 / 66.9
     * - ``ring_out``
       - clock to output
       - 370.4
       - 612.8
       - 207.3
       - 331.8
     * - inputs
       - largest pin capacitance (``scan_en`` aside)
       - 19.4
       - 16.3
       - 19.4
       - 16.3
     * - ``clk``, ``ring_clk``
       - pin capacitance
       - 11.6, 9.9
       - 12.8, 11.1
       - 12.0, 10.3
       - 13.3, 11.5

  The arcs count from the clock pin, so they carry the block's own insertion delay: at SS ``clk`` reaches
  its registers after 347.0 ps with 27.7 ps of skew (release 1.1: 334.8 ps and 25.9 ps), and the registers on
  port paths lie within 11.4 ps of that mean; ``ring_clk`` after 237.8 ps (about 180 ps), since its
  registers were placed again too. The ``ring_out`` arc is 242 ps longer for the same reason, against a
  budget of 4.5 ns. ``scan_en`` enters its buffer tree at 42.2 fF (17.2 fF).
- Hold inside the block is +12.0 ps at FF (release 1.1: +12.4 ps), setup +24.8 ps at SS at 1.111 ns.
- Power rises with the clock: 53.50 mW in the sign-off's power check (release 1.1: 47.97 mW at 800 MHz),
  leakage 1.2544 mW (1.2794 mW), and the static drop 2.58% on the worst rail with the macros' placeholder
  power raised to 2.25 mW and 0.5625 mW (2.35% at 2.0 mW and 0.5 mW). The power ratios of the project's own
  check are 0.056 at idle and 0.389 and 0.351 at partial load (release 1.1: 0.064, 0.388 and 0.350), with
  10.38 mW of standard-cell workload power at TT (9.50 mW). The standard cells leak 0.785 mW at SS on the
  workload (``make g900-leakage``; release 1.1: 1.045 mW), 150.7 mW over the GPU's 192 blocks (200.6 mW).

Release 1.4
-----------

Release 1.4 is release 1.3 with 83 clusters of spare cells in place of fill, for later metal-only ECOs.
``make g900-spare-views`` builds its views under ``build/g900_spare/views``, and the committed LEF, Liberty and
SDC files are in ``views/g900_spare``. The figures below are those of its sign-off run s1 and of ``make
g900-spare-views-diff`` against release 1.3's committed views.

What stays as it was: everything that release 1.3 gives the chip but the GDS. The sign-off's frozen check
holds the ports, pins, pin order, outline, placement, clock tree and logic of release 1.3's final layout and
its wires and vias on M4 to M7, and no net but the spares' own tie nets differs from release 1.3's final DEF.
The abstract's 616 pins are equal in shape, layer and use, and so is its obstruction; only the order of the
pins in the file changed, since the database is read from a DEF (``runs/spare_views_lef.txt``). The SDC views
are the grade's constraints and are equal to release 1.3's but for their first line.

What changes for the chip:

- The GDS: the spare cells, their tie cells and their tie wires on M1 to M3, and the fill around them.
- The timing models' area, from 21,343.344 to 21,482.510 um2. The models carry no leakage figure. Read at
  20 ps of input and clock slew and each port's load, none of the 162 port groups moves beyond 1% and 0.5 ps
  at SS or FF (``runs/spare_views_ss.txt``, ``runs/spare_views_ff.txt``). Table by table at SS, 3 of 3,271
  arcs move beyond both 1% and 0.5 ps, setup checks of ``fe_inst_op[2]``, ``fe_launch_mask[4]`` and
  ``fe_launch_mask[25]`` by 0.53 to 0.58 ps near zero, and the largest change is 0.64 ps
  (``runs/spare_views_ss_tables.txt``). The SS model's minimum period of ``clk`` stays 1,086.0 ps.
- Inside the block, setup is +25.3 ps at SS (release 1.3: +24.8 ps) and hold +12.0 ps at FF (+12.0 ps).
  Power is 53.50 mW, leakage at TT 1.2558 mW (1.2544 mW) and the static drop 2.58%; the 83 spare flops are
  unclocked and every spare input is constant, so the spares add leakage alone.
- A metal-only ECO that uses a spare flop joins its clock pin to a ``clk`` leaf net within 20 um; that flop is
  on no scan chain unless the ECO stitches it (run record Release 1.4, section Plan).

Release 1.5
-----------

Release 1.5 is the repair release of release 1.4: the same ports and function, with the completion order, the
counter snapshot after a ring reset, the throughput of the workload mix and the keep-out's place mended. It was
laid out again from synthesis as the 900 MHz grade on release 1.0's outline and pins, and release 1.4's spare
stage added 87 clusters on its final layout. ``make fix-spare-views`` builds its views under
``build/fix_spare/views``, and the committed LEF, Liberty and SDC files are in ``views/fix``. The figures below
are those of its sign-off run r1 and of ``make fix-views-diff`` against release 1.4's committed views.

What stays as it was: the outline, every pin's shape, layer, use and place and the pin order on each edge (the
abstract's 616 pins are equal to release 1.4's, ``runs/fix_views_lef.txt``), the power grid's pins, the
macros' places, the clock pins and the reset sequence. The SDC views are the grade's constraints.

What changes for the chip:

.. list-table:: Keep-out of release 1.5
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Size
     - 15.00 x 15.00 um
   * - Die coordinates
     - x 89.700 to 104.700, y 12.500 to 27.500 (centre 97.20, 20.00)
   * - Core coordinates
     - x 87.540 to 102.540, y 10.340 to 25.340
   * - Routing blockages of the block
     - M1, M2, M3, M4, M5
   * - Layers that the LEF obstructs over it
     - M6, M7, M8, M9

- The keep-out: the LEF's opening on M1 to M5 moves from x = 90.132 to 105.132, y = 14.660 to 29.660 um to the
  place above (``runs/fix_views_lef_obstructions.txt``), and the GDS holds no cell, rail, strap or signal
  wire of the block there.
- Every timing arc, since the block was laid out again. Read at 20 ps of input and clock slew and each port's
  load, 99 of the 162 port groups move beyond 1% and 0.5 ps at SS and 96 at FF (``runs/fix_views_ss.txt``,
  ``runs/fix_views_ff.txt``). The largest moves are the clock to output delays of ``fe_done_valid`` and
  ``fe_done_warp`` at SS, from 492 and 517 ps to 607 and 633 ps; the sign-off run meets every output budget.
  ``clk``'s insertion delay at SS falls from 363 to 340 ps in the model, and the SS model's minimum period of
  ``clk`` is 1,078.9 ps (release 1.4: 1,086.0 ps). The minimum period of ``ring_clk`` rises from 683 to
  1,183 ps, far under its 10 ns. The models' area is 21,417.498 um2 (release 1.4: 21,482.510 um2).
- Inside the block, setup is +32.4 ps at SS (release 1.4: +25.3 ps) and hold +9.7 ps at FF (+12.0 ps), so
  2.3 ps less of the hold margin that the shader core's clock tree may take. Power is 52.62 mW, leakage at TT
  1.2607 mW (1.2558 mW) and the static drop 2.57%.
- At the ports: completions decided in one cycle leave in ascending warp number and later ones in the order
  of decision, and a ring capture from the fourth edge after a ring reset loads a snapshot at most five ring
  cycles old (Ossa-SIMT interface). The neighbours' rules do not change.

Estimates
---------

The macros come with a typical Liberty view and no power model, so every figure that rests on them is an
estimate until the memory compiler's corner views replace them.

.. include:: integration_tables.rst
   :start-after: .. begin-estimates
   :end-before: .. end-estimates
