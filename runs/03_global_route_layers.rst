Run 03: layer adjustments at global route
=========================================

The first global route after the clock tree finished with 204 gcell edges over
their adjusted capacity, most of them on Metal2:

.. code-block:: text

   [INFO GRT-9010] 204 gcell edges exceed the adjusted capacity by 244 tracks; all have free tracks.
   Metal2          354140        139889           39.50%             0 /  6 / 214

The closing notes suggest 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which
reserves too much of Metal2 here, where the pin rows of the ten SRAMs and the
scan and clock nets crowd it. The adjustments live in the global route hook
(``flow/global_route.tcl``), so that placement is not affected, and each
setting was judged at global route before detailed routing started. The
netlist with 24 windows came first. The runs on the 16-window netlist, whose
die is 60 um smaller, needed the lower values.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Metal1
     - Metal2
     - Metal3
     - Metal4 to TopMetal1
     - Edges over
     - Tracks over
     - Tightest gcell
   * - 24 windows
     - 0.8
     - 0.65
     - 0.5
     - 0.15
     - 204
     - 244
     - 94 %
   * - 24 windows
     - 0.8
     - 0.5
     - 0.4
     - 0.15
     - 43
     - 49
     - 98 %
   * - 24 windows
     - 0.8
     - 0.4
     - 0.35
     - 0.1
     - 8
     - 11
     - 104 %
   * - 16 windows
     - 0.8
     - 0.4
     - 0.35
     - 0.1
     - 108
     - 161
     - 107 %
   * - 16 windows (kept)
     - 0.5
     - 0.35
     - 0.3
     - 0.05
     - 59
     - 78
     - 106 %

No edge exceeds its real capacity in any run, and every detailed route ended
with 0 violations in 16 to 21 s. The 59 edges that are left sit where the pin
edge of frame buffer 1 meets the top of bank 1 (around 1,750, 1,970 um) and
over the top edges of the east banks, where the router finds one free track
per gcell. Lower adjustments do not move them, so you need a floorplan change
(a wider gap at that corner) to clear them. Setup slack at global route stayed
at 1.01 to 1.04 ns through all five runs.
