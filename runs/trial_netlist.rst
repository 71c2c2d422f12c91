Trial netlist
=============

The first synthesis of the whole block at full size counted the cells, settled ``LANES`` and took the design
through placement at the 1.25 ns clock. The figures below are from commit 2f123d9, before the RTL freeze.

Cell count and lane count
-------------------------

Synthesis at SS with LVT cells and SLVT allowed gave 53,592 cells (11,447 flops, 228 clock gates) at
``LANES = 4``. The RTL is built and tested at four lanes only, so the other counts are estimates from one
lane synthesized alone (5,110 cells):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - LANES
     - Cells
     - Note
   * - 2
     - about 43,400 (estimate)
     - 16 cycles per warp instruction, so the throughput limit of 10 cannot hold.
   * - 4
     - 53,592 (synthesized)
     - Nearest 50,000 of the three; the workload ran at 9.66 cycles per instruction.
   * - 8
     - about 74,000 (estimate)
     - A single-port bank gives each source one row a cycle, so half the lanes would idle.

``LANES`` stays at 4.

Placement
---------

The die came out at 243.0 x 162.0 um (core 238.68 x 157.68 um) for 53.9% starting utilization. After scan
insertion, timing-driven placement and repair, the placed design held 64,176 cells at 55.5% utilization, and
its worst setup slack at SS with ideal clocks was +91 ps (TNS 0), against the aim of no worse than -62 ps.
The worst paths ran from ``ls_req_ready`` into the request queue's select (+91 ps, 680 ps of the cycle spent
outside the block) and through the FMA's first-stage multiplier (+102 ps)::

    Startpoint: ls_req_ready (input port clocked by clk)
    Endpoint: u_lsu_port.g_request[0].held[190]$_DFFE_PP_
         680.0  680.0 ^ input external delay
                1096.6   data arrival time
                1187.9   data required time
                  91.3   slack (MET)

Power estimate
--------------

The power-ratio script ran the bench's idle, partial and workload runs on the synthesized netlist (no clock
tree, no parasitics). It gave idle 0.128, partial_half 0.429 and partial_alt 0.359 of the workload's
standard-cell power, inside the limits of 0.15 and 0.45. A rough clock tree added to the same netlist raised
them to 0.269, 0.533 and 0.473, because 193 clock gates and 556 flops hung on the free-running clock. That
led to the unit and warp gates of the frozen RTL (run record First full sign-off pass).
