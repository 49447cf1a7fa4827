Lane placement at full size
===========================

The kept synthesis of the lane (8,961 cells, TESTERS = 4) was taken through
the floorplan, scan flop swap, power grid, global placement with chain
stitching, placement-stage repair and detailed placement by ``make
lane-place``. Timing is at SS with the SDC's 5% derates on cells and nets, 10%
on the macros, 30 ps of setup uncertainty, scan flops and clock gates in, and
ideal clocks, since no tree is built yet.

Floorplan
---------

The outline is derived in ``flow/floorplan.tcl`` from the synthesized cells,
each flop counted at the area of its SDFH twin, and the macros' LEF area::

   floorplan: cells 1536.3 um2 with scan, macros 2106.7 um2, core 7173.1 um2, 103.734 x 69.390 um

The first run allowed 10% of the cell area for tree and repair and reached
53.1% utilization at detailed placement, before any clock buffer or hold
buffer. The fakeram inputs need about five hold buffers each (three macros of
72 inputs, some 95 um2), so the allowance was raised to 15%. The core then grew
from 7,043.7 to 7,198 um2 and placement ends at 52.0%, which leaves about two
points for the tree and hold repair below the 54% target.

The three coordinate copies stand on the south edge at the east end, below the
j issue pins that address them. The x and y copies stand back to back with
their pins facing out, and the z copy faces the y copy across a 20 um channel
(two halos of 2 um and a tapped row of 16 um). Every row beside a macro is at
least 14 um long, so taps reach every cell. All 377 signal pins lie on the
north edge on M5: the bus pins in the west 56% of it, clock, reset and scan
next, and the j issue and result pins at the east end.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - growth 1.10
     - growth 1.15 (kept)
   * - core (um2)
     - 7,043.7
     - 7,198
   * - utilization at detailed placement
     - 53.1%
     - 52.0%
   * - setup WNS at SS (ps)
     - +28.8
     - +29.8
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS, ideal clocks (ps)
     - +28.5
     - +28.5
   * - placed cells, taps aside
     - 9,698
     - 9,856
   * - SLVT share
     - 19.7%
     - 19.5%
   * - global-route overflow
     - 0
     - 0

The worst path is still a tester's square, now 29.8 ps inside the period::

   Startpoint: g_tester[3].u_tester.distance[17]$_DFF_P_
   Endpoint: g_tester[3].u_tester.square_high[58]$_DFF_P_
                                897.8   data arrival time
                                 29.8   slack (MET)

A global route of the placement, not kept, uses 10.2% of the tracks on M2 to M6
with no overflow; the tightest gcell is at 88% of what detailed routing can
fill, beside the y copy's pins. The scan swap replaced 1,978 flops and joined
the 88 inferred clock gates' test pins to ``scan_en``; the two chains hold 989
flops each. The picture is ``plb_lane_placed.png`` (supply nets hidden).

Unchecked
---------

No clock tree, hold repair or routing has run, so hold, skew and port timing
against the mean clock arrival are not yet measured. Shift-mode timing was not
reported in the layout; only the early sign-off read that mode's constraints.
The timing views are written from this placement with ideal clocks, so the
top's use of them is an estimate.
