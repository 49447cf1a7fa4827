Spare cells in both levels
==========================

Release 1.3 puts groups of spare cells into the lane and the top (design plan,
section *Spare cells*). This record gives what the first build with spares
showed at each level, against the same stages built without them, and what is
still open: the ECO's setup slack on a new base.

Both builds ran in folders of their own, with four threads, through the lane's
fill, views and GDS and the top's last repair stage. The build without spares
is commit ``604db9a``, and its top equals release 1.2's (45,097 placed cells,
setup +78.7 ps and hold +5.0 ps in the flow's report). The build with spares
is the branch's flow and scripts.

Lane
----

The lane's global placement is the same as without spares, cell for cell: the
spares are legalized once, and every other cell goes back to its place. The
cover needs five groups and the count adds six at the farthest registers.
Every spare lies within 3.4 um of its group's mean place::

   spares: 0 groups at anchors, 5 for the cover, 6 at the farthest registers
   spares: 11 groups of 15 cells for 2540 registers, the farthest register 28.4 um from a group's mean place, every spare within 3.4 um of it
   spares plb_lane: PASS, 11 groups of 15 cells, 2540 registers at most 28.5 um from a group centre (limit 50), 0 misses, places compared with 4_global_place.def

.. list-table:: Lane without and with spares (flow reports, SS unless marked)
   :header-rows: 1

   * - stage
     - figure
     - without spares
     - with spares
   * - global placement
     - setup, hold (ideal clocks)
     - +19.2, +14.9 ps
     - +19.2, +14.9 ps
   * - detailed placement
     - setup, hold (ideal clocks)
     - +52.9, +32.0 ps
     - +69.9, +24.0 ps
   * - fill
     - setup, hold, hold at FF
     - +25.2, +21.0, +7.1 ps
     - +31.1, +22.8, +7.8 ps
   * - fill
     - placed cells, hold buffers
     - 16,390, 724
     - 16,534 (165 spares), 734
   * - sign-off
     - setup, hold (FF)
     - +30.6, +6.8 ps (release 1.2 record run)
     - +36.0, +7.8 ps (timing, logic and placement groups)

CI's lane checks pass with spares: the equivalence proof of the placed
netlist (``EQUIVALENT``, exit 0), the floorplan and chain
rules (38 passed, the 11 spare flops noted as left out of the chains), the
spare check and the early sign-off (``SIGNOFF PARTIAL``, 5 passed,
``constrained`` among them). The stage report exempts the 11 unclocked spare
clock pins by name. The sign-off groups ``timing``, ``logic`` and
``placement`` pass on the routed lane (14 passed), ``structure``, ``equiv``
and ``rtl`` included. The spare check on the case with a register 60 um from
every group fails as it must, with exit status 1::

   miss: register far at (90.0, 30.0) is 60.0 um from the nearest group centre (spare_g00), over 50 um
   spares case: FAIL, 2 groups of 15 cells, 3 registers at most 60.0 um from a group centre (limit 50), 1 miss

Top
---

The first placement of the groups went at the registers farthest from every
group. Those lie at the edges of the fields, and one group at the east field's
edge was spread over 38 um by legalization. A greedy cover puts the groups
among dense registers instead, and a group starts as a block of four rows.
About a hundred registers lie over the lanes after global placement, up to
40 um deep; counted there, they took the cover's groups into the lanes, and
legalization moved those groups to the channels, so that at detailed
placement registers lay up to 49.6 um from a group. Registers over a block now
count at the edge of its halo, and groups are added for the registers that
legalization leaves out of reach::

   spares: 1 groups at anchors, 22 for the cover, 7 at the farthest registers
   spares: legalization left 18 registers out of reach, 2 groups added
   spares: legalization left 1 registers out of reach, 1 groups added
   spares: 33 groups of 15 cells for 9186 registers, the farthest register 39.7 um from a group's mean place, every spare within 3.1 um of it

The spare check then passes at detailed placement, after the tree and after
the last repair (farthest register 35.7 um), with every spare where global
placement left it. At global placement itself it fails for the registers over
the lanes, so the top is checked on legal placements only. The groups lie in
both strips, the horizontal channel and the north and south rows, and one
stands at the register file.

The scan order skips the spares, the floorplan and chain rules pass on the
tree stage (115 passed, 33 spare flops left out), and the scan shift and
four-state runs pass on both levels' final netlists. The last repair stage
reports::

   repair: 495 spare cells kept in place, fixed and dont_touch

.. list-table:: Top at its last repair stage (flow reports, SS unless marked)
   :header-rows: 1

   * - build
     - spares at the top
     - lane views
     - setup at detailed placement
     - setup
     - hold at FF
     - loop
     - placed cells
   * - without spares
     - none
     - without spares
     - +37.8 ps
     - +78.7 ps
     - +5.0 ps
     - +155.4 ps
     - 45,097
   * - with spares
     - 33 groups
     - with spares
     - −111.1 ps
     - +20.6 ps
     - +4.7 ps
     - +103.0 ps
     - 47,493
   * - A
     - none
     - with spares
     - −96.2 ps
     - +18.1 ps
     - +5.1 ps
     - +85.8 ps
     - 47,148
   * - B
     - 34 groups
     - without spares
     - +41.3 ps
     - +40.7 ps
     - +5.2 ps
     - +132.4 ps
     - 45,340
   * - merged with ``79798e8``
     - 32 groups
     - with spares
     - not run
     - +24.5 ps
     - +5.2 ps
     - +102.5 ps
     - 44,509

The top with spares places 47,493 cells, over the 47,000 that the plan allows
it. Two more builds separate the two changes that the top sees: run A is the
branch with the top's spare settings taken out, on the lane with spares, and
run B is the branch on the lane build without spares. The lane with spares has new timing views, the top is
synthesized against them, and its netlist then differs from release 1.2's in
about a hundred cells. On that netlist the input path from ``ld_tvalid`` to
``u_loader.ld_tready_q`` misses by 104 ps at the repair stage, which stops
short of it, and layout ends with 4,235 timing-repair buffers against
2,511. Run A, without spares at the top, shows the same growth. With
the release's lane views, the top's own 34 groups keep it at 45,340 cells
(run B). The growth therefore follows the lane's views and not the top's
spares, and any change of the lane's layout can bring it.

Commit ``79798e8`` gives ``u_loader.ld_tready_q`` 50 ps more setup margin in
placement and repair. With the branch merged onto it, the top with spares
places 44,509 cells (480 spares in 32 groups, 2,262 timing-repair buffers),
within its 47,000, and the farthest register lies 35.2 um from a group after
the last repair. The committed group lists come from that build:
``runs/spare_groups_plb_lane.txt`` from the lane's fill stage, which equals
the branch's own, and ``runs/spare_groups_plb_top.txt`` from the top's last
repair stage.

ECO on the top with spares
--------------------------

The ECO ran on the base top with spares and on run B's. Every ECO stage
reported its spares kept, and the patched database equals the new netlist at
every end point (``patch: check passed``). The cell count leaves the spares
out and finds none changed::

   eco changes: 84 added, 0 moved, 0 resized, 11 removed
   eco changes: 495 spare cells in the base, 0 of them changed

Its setup slack after routing misses on both bases: −127.2 ps at SS on the
top with spares (from ``u_lane_0/res_any`` to
``u_dispatcher.ring_release_q[1]``), and −20.4 ps on run B's (137 cells
added, 11 router violations left beside the column table). Release 1.2's ECO
kept +27.3 ps in the flow's report on its base. In
run C the ECO ran on run B's base with its spares taken out of the database.
It placed the same 71 new cells, repair ended at the same −31.1 ps, and the
routed ECO missed by −20.3 ps. The spares therefore cost the ECO nothing; its
miss comes from the base top that the spares' build gave. On the branch
merged with ``79798e8`` the ECO added 106 cells and missed by −50.5 ps, so it
must be closed again on the release 1.3 base.

Not run
-------

- The whole sign-off of either level, ``make signoff`` and the hand-off views.
  The lane's figures in ``runs/signoff.csv`` are release 1.2's, so the next
  record run must renew them.
- The ECO's committed frozen list (``signoff/plb_top_eco.frozen.toml``) names
  the release 1.2 base's removed cells; a new base needs it copied from the
  fill stage, as ``make eco-route`` says.
