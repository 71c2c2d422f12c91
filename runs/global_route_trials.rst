Global-route trials
===================

Before the first full run we judged routing at global route, on the clock-tree database, and changed one
setting at a time. Slacks in this record and in the run table are the flow's estimates before the repair on
global routes, and the cell area there is that of the clock-tree stage.

With the platform's adjustment of 0.25 on every layer (gr-1), global routing ended 457 tracks over its reserve,
327 of them on M6. The overflow was horizontal and lay in a band around x = 100 to 120 um, y = 40 to 100 um,
where the collector meets the four bank read buses and the stack macro stands. We then lowered the reserve on
the upper layers, which carry no cell pins (gr-2: 0.30, 0.25, 0.15, 0.15, 0.10 and 0.10 on M2 to M7), and the
overflow fell to 21 tracks.

The tightest gcells then sat on the west edge of the stack macro, whose 205 pins all lie on that edge (M4,
28 um). Routability-driven placement with a demand target of 0.85 (gr-3) and a soft placement blockage of
4 um beside those pins (gr-4) moved timing more than overflow (setup from -44 ps to +20 and +53 ps at global
route). Cutting the reserve on M4 to M7 further (gr-5: 0.10 and 0.05) left 13 tracks, at the stack macro's
corners and in the 2.16 um gap between it and the register macros. Doubling that gap to 4.32 um (gr-6) left
9 tracks, each one over the reserve with free tracks on the edge. Detailed routing of gr-6 ended with no
violation in 31 s, so those settings went into the flow.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 13 13

   * - Run
     - Change
     - Overflow
     - Setup ps
     - Hold ps
   * - gr-1
     - platform adjustments (0.25)
     - 457
     - +18.5
     - -28.4
   * - gr-2
     - less reserve above M3
     - 21
     - -44.4
     - -17.1
   * - gr-3
     - routability-driven placement
     - 17
     - +20.2
     - -24.5
   * - gr-4
     - free strip beside the stack macro's pins
     - 18
     - +53.2
     - -8.3
   * - gr-5
     - 0.10 on M4, 0.05 on M5 to M7
     - 13
     - +44.5
     - -9.3
   * - gr-6
     - 4.32 um between the stack macro and the macro row
     - 9
     - +28.5
     - -10.6

An attempt to lift the reserve in the strip beside the stack macro and in the core margin with region
adjustments cut the capacity of the whole die instead (overflow 360), so it was dropped.
