Top floorplan
=============

The top's floorplan is drawn by ``flow/plb_top/floorplan.tcl`` on the outline
that ``flow/floorplan.tcl`` derives from the synthesized area at the top's
utilization target, counted without the lanes. The lanes form a 2 x 2 block
with 12 um channels, the north row mirrored about x so that every lane's pin
edge faces the horizontal channel. Every macro is found by its master and the
lanes by the hardened block's name. Timing below is at SS with ideal clocks,
the SDC's derates and 30 ps of setup uncertainty, after placement repair and
detailed placement.

Outline
-------

The first synthesis of the top gave 6,186.7 um2 of cells with scan flops at
their own size and 9,654.2 um2 of macros, with the lane abstract then at
104.8 x 70.5 um. At 52% the floorplan stopped::

   floorplan: cells 6186.7 um2 with scan, macros 9654.2 um2, core 61792.9 um2, 351.594 x 176.040 um
   floorplan: the ring and column table need 176.40 um of height, the core has 176.04

Four ring banks (33.6 um each) and the column table (42 um) stand in one
column, and no other place keeps every macro's pin edge in front of at least
18 um of rows (see below). The first placements ran at 51%, the nearest
half point that fits (353.4 x 176.9 um). Once the lane grew to TESTERS = 8
(about 117 x 78.6 um) the core at 52% became 186 um high, so the target is
back at 52% (*Top placement at full size*).

East strip
----------

The east strip holds the three bounds macros (33.25 um wide), the column
table, the four ring banks and the dispatcher, compactor and loop registers.
The first arrangement put the bounds column against the lanes with its pins
east and the ring and column table at the east edge with their pins west, so
that the loop logic lay between the bounds and the ring. The list loop then
missed by 793 ps. Its worst path starts at the compactor's drain register
beside the ring (x = 340 um), runs through buffers in the south band under
lane 1 (y = 9 um) and into the bounds column's only gap three times, and ends
at S, which the placer had put in the channel at x = 247 um, west of the
bounds column. The bounds column stood between the channel's east mouth,
where the lane results and issue registers are, and the field behind it, so
the dispatcher was split across a 33 um wall.

The columns were swapped: the ring banks and the column table now stand against
the lanes with their pins east, the column table across the mouth, and the
bounds stand at the east edge with their pins west and one gap, where the
list pins are. The mouth opens onto the field through one 8.4 um macro.

.. list-table:: Both arrangements at 51%, lane 104.8 x 70.5 um, SDC as committed
   :header-rows: 1

   * - figure
     - bounds at the lanes
     - ring at the lanes (kept)
   * - core clock WNS (ps)
     - −793.3
     - −364.5
   * - list loop, worst of from S, into S and into the bounds read (ps)
     - −793.3
     - −247.0
   * - into the next bounds read (ps)
     - −245.5
     - −63.6
   * - global-route overflow, all / in the channel
     - 19 / 0
     - 19 / 0

Both runs are dominated by the scan-control constraint described in *Top
placement at full size*. With that corrected in a trial copy of the
constraints, the kept arrangement placed at −64.0 ps WNS, −1,110 ps TNS and
+69.6 ps on the loop.

Trials that were dropped
------------------------

- Region fences for the west and east units (inclusive and exclusive), at
  global placement with corrected constraints: WNS −897 and −773 ps against
  −246 ps without. Synthesis flattens the logic, so only registers carry
  their unit's name; the fences pulled the flops into the strips and left
  their gates and the synthesis buffers outside.
- Placement density 0.70 in place of 0.60, on the grown lane: WNS −147 ps and
  loop −19 ps against −54 and +22 ps. The east field does not gain from
  packing tighter; the loop's detour comes from shared logic, not from room.

Unchecked
---------

The lane abstract of these runs came from a lane placement with ideal clocks.
No clock tree, routing or hold repair was run. The floorplan check
(``scripts/check_floorplan.py``) does not know the lane master yet, so its
utilization figure for the top is not the project's one.
