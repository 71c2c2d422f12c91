Ossa-SIMT floorplan
===================

The floorplan follows the data flow: the four register banks along the north edge with their arbiters in the
channels between the two macros of each bank, the collector and the lanes in the band below, the front end
over the top, the load-store unit on the east and the ring and scan on the west. The flow builds it in
``flow/floorplan.tcl`` and ``flow/pdn.tcl`` from the numbers in ``flow/settings.tcl``, finding every object by
query. This document derives those numbers. All sizes are in um.

Outline
-------

The starting utilization counts the scan-inserted netlist's standard-cell area and the macros' area over the
core area:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Standard cells after the scan swap (frozen netlist)
     - 8,844.2 um2
   * - Eight ``fakeram_256x128`` at 16.72 x 84.00
     - 11,235.8 um2
   * - One ``fakeregfile_64x64`` at 8.36 x 28.00
     - 234.1 um2
   * - Core area at 54%
     - 37,617 um2

The die is 1.5:1 and the core sits 2.16 um (eight rows of 0.27 um) inside it on every side. With a core
height H the die is (H + 4.32) high and 1.5 (H + 4.32) wide, so the core is 1.5 H + 2.16 wide, and
H (1.5 H + 2.16) = 37,617 gives H = 157.64. Rounded to whole rows and sites, the core is 238.68 x 157.68 um
(37,635 um2, 53.98%) and the die 243.00 x 162.00 um, exactly 1.5:1. These sizes were fixed at RTL freeze.

Macro row
---------

The eight register macros stand upright (84 um tall) with their tops flush with the north core edge. Their
pins are all on one long edge, on M4, so the two macros of a bank face each other: the west one is mirrored
(MY) and the east one is not (R0), and both pin edges open onto the bank's channel.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Piece
     - Width
   * - Eight macros
     - 8 x 16.72 = 133.76
   * - Four bank channels
     - 4 x 15.00 = 60.00
   * - Three gaps between banks
     - 3 x 2.00 = 6.00
   * - Macro row, from the west core edge
     - 199.76
   * - Column left on the east side
     - 238.68 - 199.76 = 38.92

A channel holds the bank's arbiter, address mux and read mux. The macros' halo is 0.4 um at the sides and
1.08 um (four rows) below, so a channel keeps 15.00 - 2 x 0.40 = 14.20 um of row, above the 14 um below
which a row piece cannot hold a tap. Row pieces narrower than 14 um are removed, which empties the 2 um gaps
between banks. Taps stand every 25 um along each row, inside the 30 um that the kit allows.

Below the macro row (84 + 1.08 um from the north core edge) the logic band is 157.68 - 85.08 = 72.60 um high.

Stack macro
-----------

``stack_ram`` talks to the branch unit alone, and the branch unit to the lanes' conditions and the scheduler.
It stands on the south core edge east of the keep-out, 150 um from the west core edge (x = 152.17 to
160.53 um in die terms, y = 2.16 to 30.16 um), unmirrored, so that its pin edge faces west into the lower logic
band, where the branch unit and the scheduler settle, and away from the middle of the band, where the four
bank read buses cross to the collector. All its 208 signal pins lie on that edge, on M4 in 28 um. Each wire
that leaves it must turn onto a vertical layer, and a strip w um wide offers about w (0.80 / 0.036 + 0.90 /
0.048) = 41.0 w vertical tracks on M3 and M5 after their reserves. 208 turns need 5.1 um, so a soft placement
blockage keeps a 6.0 um strip beside the pin edge free of cells. The strip starts 41 um east of the keep-out.

In the first layout the macro stood at the top centre of the band, 4.32 um below the macro row, with its pin
edge in the middle of the read-bus crossing. Global routing there ended 6 gcell edges over its reserve even
with the reserves on M4 to M7 cut to 0.10 and 0.05; at the south edge it ends with none (the closure record
gives the trial and both congestion maps).

Keep-out
--------

The thermal sensor and process monitor need 15 x 15 um, centred 40% along the south edge and 20 um inside it.
The chip places the sensor against the block's outline, so both distances count from the die's edges. The
centre is (0.40 x 243.00, 20.00) = (97.20, 20.00) in die coordinates, and the area covers x = 89.70 to 104.70
and y = 12.50 to 27.50, inside the logic band and clear of the macro row. It carries a hard placement blockage
and routing blockages on M1 to M5, and the rows that cross it are cut at its west and east edges. The grid's
rails and M5 straps stop at it, and M6 and above pass over it. Releases 1.0 to 1.4 place it from the core's
edge (``keepout_reference core``) at x = 90.132 to 105.132, y = 14.660 to 29.660 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Ports
     - Edge, layer
     - Order
   * - ``fe_*`` (162)
     - north, M5
     - instruction, launch, completion, redirect, spread over the core's width; the wires reach the scheduler
       over the macros on M5 to M7.
   * - ``ls_*`` (408)
     - east, M4
     - request, then return, spread over the core's height.
   * - ``rst_n``, ``ring_*``, ``scan_*`` (43)
     - west, M4
     - reset, ring, scan.
   * - ``clk``
     - south, M5
     - alone, in the middle of the edge (x = 121.50 um).

The clock tree starts at its pin, so the pin stands where the trunk to the registers is shortest. The
registers' centre lies near the middle of the core, about 80 um from the middle of the south edge and 120 um
from the middle of the west edge. In the first layout the pin stood in the south-west corner and the trunk ran
about 200 um before the first clock gates. ``ring_clk`` serves 177 flops of the ring node beside the west edge
and keeps its place there.

Every port has a buffer next to it.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Shapes
   * - M1, M2
     - Followpins on every row, 0.018 wide.
   * - M5
     - Straps 0.12 wide every 5.4 um over logic and macros; they reach the macros' M4 supply pins.
   * - M6
     - Straps 0.288 wide every 5.4 um.
   * - M7
     - Upright straps 0.544 wide, a VDD and a VSS strap every 12.5 um. M6 and M8 both run east to west, so
       these straps carry the current between them; their V6 cuts stand 0.34 by 0.08 um apart to keep the
       deck's via spacing.
   * - M8, M9
     - Mesh of 2.0 um straps, two of each net every 25 um, with the block's supply pins on M9.

The drop is judged with one feed point per rail every 50 um on M9 and the macros at 2.0 mW (register) and
0.5 mW (stack). Most of the drop is in M9 between the feed points, since the macros draw most of the block's
power; the run records give the figures.

Routing
-------

Signals route on M2 to M7 (M1 carries only the rails) and clocks on M4 to M7. M8 and M9 carry only the supply.
Global routing counts a wire only where it crosses a gcell edge (a gcell is 0.57 um square), so the wires that
stay inside one gcell, pin access and jogs, must fit in a reserve of each layer. ``scripts/pin_access.py``
measures their share of each gcell's track length on the routed layout:

.. list-table:: In-gcell wiring on the routed layout, share of a gcell's track length
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - 90th percentile
     - 99th percentile
     - Reserve
     - Before
   * - M2
     - 0.091
     - 0.151
     - 0.20
     - 0.30
   * - M3
     - 0.089
     - 0.152
     - 0.20
     - 0.25
   * - M4
     - 0.059
     - 0.107
     - 0.10
     - 0.10
   * - M5
     - 0.052
     - 0.094
     - 0.10
     - 0.05
   * - M6
     - 0.070
     - 0.111
     - 0.10
     - 0.05
   * - M7
     - 0.076
     - 0.101
     - 0.10
     - 0.05

Each reserve is the 99th percentile rounded to 0.05, with 0.05 more on M2 and M3, where the vias to the
cells' M1 pins block tracks that no wire occupies. The figures come from a trial routed with these reserves
(the closure record names it); the first layout's reserves came from its congestion maps.
