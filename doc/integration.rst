Ossa-SIMT integration notes
===========================

Ossa-SIMT is delivered as a flat hard block for the shader core, which places four of them. This note says
what the core and the chip must provide and what the block's views assume. The ports and their protocols
are in the Ossa-SIMT interface document, and the reasons behind the numbers are in the specification.

Views
-----

``make views`` builds the hand-off set under ``build/flow/views/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Contents
   * - ``ossa_simt.gds``
     - Layout, merged with the standard cells. The SRAM macros are black boxes referenced by name, to be
       replaced by the memory compiler's layout at chip assembly.
   * - ``ossa_simt.lef``
     - Abstract: outline, pins, obstructions on M1 to M7, supply pins on M9.
   * - ``ossa_simt_ss.lib``, ``ossa_simt_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF, each written in a session of its own from the ``func``
       constraints without the driving cells.
   * - ``ossa_simt.v``
     - Final netlist with scan.
   * - ``ossa_simt_*.spef``
     - Parasitics per corner.
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints by mode.

Every timing figure that passes through an SRAM macro rests on its typical-only Liberty view with a 10%
derate, so it is an estimate until the memory compiler's corner views replace it.

Clocks and resets
-----------------

``clk`` runs at 1.25 ns and ``ring_clk`` at 10 ns, unrelated. In scan shift both run at 10 ns. The block's
clock tree starts at the ``clk`` and ``ring_clk`` pins, and the core's tree must balance to the block's
insertion delay, which the Liberty views carry in their arcs. ``rst_n`` and ``ring_rst_n`` are asynchronous
and synchronized inside, so they need no timing at the core level beyond a bound of one ``clk`` period, and
each must stay low for at least four cycles of its clock. The load-store unit must discard this slice's
outstanding requests and returns before ``rst_n`` rises.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Ports
     - Outside delay
     - Assumption
   * - ``fe_*`` (north)
     - 500 ps
     - The front end is adjacent. Driver BUFx4, load 4 fF.
   * - ``ls_*`` (east)
     - 680 ps
     - The load-store unit is across the core. Driver BUFx4, load 8 fF.
   * - ``ring_*``, ``scan_*`` (west)
     - 4.5 ns
     - At 100 MHz. Driver BUFx4, load 4 fF.

The budgets count from the mean clock arrival at the block's registers. Every input enters a flop and every
output leaves one, with a buffer at each port, and no path runs from an input to an output.

Floorplan and keep-out
----------------------

The outline, pin edges, macro row and power grid are in the floorplan document. The block reserves a
15 x 15 um area in its logic band, centred 40% along the south edge of the core and 20 um inside it, for the
core's thermal sensor and process monitor. It holds no cells and no wires on M1 to M5 of the block; the
block's signals cross it on M6 and M7.

Power
-----

The supply pins VDD and VSS are straps on M9. The static drop inside the block is held to 3% per rail with one
feed point per rail every 50 um on M9 and the register macros at 2.0 mW each and the stack macro at 0.5 mW
(estimates: the macros have no power model). The chip's own grid adds its drop on top, so the chip's budget
must leave this block its 3%.

Scan
----

There are 17 scan chains: chains 0 to 15 on ``clk`` and chain 16 on ``ring_clk``, balanced within one flop.
``scan_en`` high shifts them and opens every clock gate. The kit's scan flop has only an inverted output, so
each chain inverts at every flop; the chain lengths are in the run records.
