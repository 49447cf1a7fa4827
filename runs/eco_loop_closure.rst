ECO revision: list loop closure and cell budget
===============================================

The ECO revision drops lane results with an all-zero mask and adds the
DROPPED flag (design plan, section *ECO revision*). It is applied as a
functional ECO to the routed base top (``make eco-route eco-gds``, stages
``e1_synth`` to ``e7_fill`` in ``build/plb_top_eco``), with the lanes, the
macros and the clock tree frozen.

The figures below come from the ECO database built on commit ``51f460b``,
read with the flow's final report on extracted wires, four threads, and from
the whole sign-off run on it (``signoff run signoff/plb_top_eco.toml -j 6
--record``). That commit runs the cone finder with a fixed string hash. Before
it, the order of the finder's sets named the new cells and nets, so placement
and repair changed from run to run (383, 399 and 417 repair cells on one
patch). Two builds of commit ``51f460b`` in separate folders gave the same
patch file, the same repair (398 cells) and the same routed DEF, byte for
byte. An earlier database, built on commit ``146f3cb``, gave the figures of
the first sign-off run (683 added, setup +46.8 ps, hold +3.5 ps at FF); the
database of ``51f460b`` replaces it.

List loop
---------

The dropped count D enters the ring term and the S update. D comes from its
own register, ``u_compactor.result_dropped_q``, loaded ahead of the input
registers, so the loop reads it from a flop as it reads S and the release
count.

.. list-table:: Loop slack at SS on extracted wires (ps)
   :header-rows: 1

   * - path group
     - base (``11_repair``)
     - ECO (``e7_fill``)
   * - from ``ring_slots`` (S) to the advance and the visit registers
     - +167.5
     - +192.5
   * - into ``ring_slots`` (the S update)
     - +168.7
     - +91.1
   * - to the bounds read address
     - +200.2
     - +170.5
   * - loop, worst
     - +167.5
     - +91.1

The base revision kept 60 ps for the ECO and had 167.5; the ECO took 76.4 ps
of it, and its pass line is zero slack with the SDC's uncertainty. The worst
loop path now ends in the S update. It starts at the drain's read row, which
arrives late, and goes through the new ``rel + D`` sum and the two-way select
of the drain that the ECO adds::

    Startpoint: u_compactor.read_row[1]$_SDFF_PP0_
    Endpoint:   u_dispatcher.ring_slots[7]$_SDFF_PP0_
                      91.1   slack (MET)

The path from S through the copied threshold gates into the visit counter,
the worst loop path of the first database, has +192.5 ps here.

Worst ECO paths
---------------

Outside the loop the worst paths start at the lane results' any-bits and end
in the kept count's users, which the ECO added (flow report, SS, ``func``):

.. list-table::
   :header-rows: 1

   * - path
     - slack, SS (ps)
   * - ``res_any_q[0]`` to ring bank 2 (write address and data), four paths
     - +49.7 to +61.0
   * - ``res_any_q[0]`` to ``u_entries.value[17]`` (``STAT_ENTRIES``, steps by the kept count)
     - +61.2

Sign-off reads +62.4 ps for the worst setup path at SS on its own
parasitics. Before repair, on global routes, the copied logic read
−970.1 ps: the copies keep the drive that synthesis gave them without
wires. Sizing alone took that to −194.3 ps, buffering with no margin to
−56.5 ps, and the full repair to +28.5 ps on global routes.

.. list-table:: ECO layout, extracted wires
   :header-rows: 1

   * - figure
     - base
     - ECO, flow report
     - ECO, sign-off
   * - setup WNS, SS, func (ps)
     - +91.3
     - +49.7
     - +62.4
   * - hold WNS, FF (ps)
     - +6.7
     - +2.1
     - +3.7
   * - shift setup SS / hold FF (ps)
     - +541.5 / +6.7
     - +539.9 / +2.1
     - +541.8 / +3.7
   * - utilization (%)
     - 50.9
     - 51.1
     -
   * - router violations
     - 0
     - 0
     - 0

The worst hold path at FF, +2.1 ps in the flow report, runs from the new
flop ``u_compactor.result_dropped_q[2]`` to the scan input of the flop behind
it in chain 3, ``u_dispatcher.bus_kind_q[0]``. Repair read +7.2 ps there on
global routes and added no hold cell; detailed routing took 5.1 ps of it.

Cell budget: three attempts
---------------------------

The ECO may add or move at most 250 top cells. It adds 661 and moves none,
so the budget is missed and stands in ``signoff/pending``. On the database of
``51f460b`` the 661 are 259 cells of the patch (of 345 placed; repair
rebuilt the other 86), the 4 new flops, 210 repair buffers and 188 cells of
logic that repair rebuilt. Sign-off's count and the own count
(``make eco-changes``) agree: 661 added, 0 moved, 0 resized, 94 removed.

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - added
     - removed
     - setup SS / hold FF (ps)
   * - 1, copied cones
     - the changed registers' fan-in cones copied from the ECO netlist back to nets the base has, one net re-driven at a time
     - 1,535 (669 + 4 + about 860)
     - 845
     - +67.8 / +6.8
   * - 2, ECO-shaped RTL patch
     - ``STAT_EMPTY`` keeps its base popcount; ``kept`` and each bank's tag offset are named nets that synthesis keeps; routed cones reused where a kept net stands in for a register; copies start at their routed twin's place
     - 594 to 684
     - 83 to 189
     - +0.4 to +18.3 / +6.8 to +7.2, equivalence failed until every end point was proved
   * - 3, repair order
     - every end point proved by the solver; new cells sized first, then buffered, then the full repair, hold cells only where hold misses
     - 683 on commit ``146f3cb``; 661 on commit ``51f460b`` (259 + 4 + 398)
     - 94
     - +46.8 / +3.5; +62.4 / +3.7 (sign-off)

What limits it: the base's tag select shares its second mux level between
banks 0 and 2 and between banks 1 and 3, selected by the write pointer, while
the ECO's tag index differs per bank, so that level is copied once per pair
(about 176 cells). The ring-slot update is restructured arithmetic (about 64
cells). The patch alone is 345 cells and 4 flops, over the budget before any
repair. The copied logic is deep, buffering alone leaves it about 55 ps short
at global route, and the full repair that closes it costs about 400 cells.

Not checked or not settled
--------------------------

- Hold at FF is +3.7 ps by sign-off and +2.1 ps by the flow's report, under
  the base's 5 ps repair margin; it meets the target of no negative slack.

Sign-off and own checks
-----------------------

``signoff run signoff/plb_top_eco.toml -j 6 --record`` on the ECO database of
commit ``51f460b`` (27 min 41 s)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        2 of 3 items passed
            fail eco_cells_added_or_moved: 661 (at most 250) [open: ...]
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row plb_top_eco:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL plb_top_eco (not signed off): 29 passed; failed: record; open: goals; not applicable: antenna, rebuilt, faults

The record failed only because the run wrote the first ECO figures while the
pending list still held a row for them; the row was then removed and the
figures committed. Further figures: power 135.34 mW with the lanes, static IR
drop 1.26%, 51,880 placed cells, ``clk`` at the registers 421.1 ps (SS), port
skew 10.5 ps, 3,084 excepted endpoints.
