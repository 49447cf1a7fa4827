ECO revision: list loop closure and cell budget
===============================================

The ECO revision drops lane results with an all-zero mask and adds the
DROPPED flag (design plan, section *ECO revision*). It is applied as a
functional ECO to the routed base top (``make eco-route eco-gds``, stages
``e1_synth`` to ``e7_fill`` in ``build/plb_top_eco``), with the lanes, the
macros and the clock tree frozen. The ECO database of commit ``146f3cb`` was
read with the flow's final report on extracted wires, four threads.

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
     - +147.2
   * - into ``ring_slots`` (the S update)
     - +168.7
     - +104.9
   * - to the bounds read address
     - +200.2
     - +147.8
   * - loop, worst
     - +167.5
     - +104.9

The base revision kept 60 ps for the ECO and had 167.5; the ECO took 62.6 ps
of it, and its pass line is zero slack with the SDC's uncertainty. The worst
loop path now runs from ``ring_slots`` through the copied threshold gates
(``eco_cell_7`` to ``eco_cell_1``, an AO331 that joins the ``rel + D``
thresholds with the decode of S) and the base's advance logic into the visit
counter::

    u_dispatcher.ring_slots[0]/QN   552.8
    eco_cell_1/Y (AO331x2)          819.4
    u_dispatcher.u_visits.value[15]/D  1201.6   required 1348.8   slack 147.2

Worst ECO paths
---------------

Outside the loop the worst paths start at the lane results' any-bits and end
in the kept count's users, which the ECO added:

.. list-table::
   :header-rows: 1

   * - path
     - slack, SS (ps)
   * - ``res_any_q[0]`` to ``u_entries.value[17]`` (``STAT_ENTRIES``, steps by the kept count)
     - +46.8
   * - ``res_any_q[0]`` to ``write_pointer[9]``
     - +51.1
   * - ``res_any_q[0]`` to ring bank 2 (write address and data)
     - +58.5

These went through three rounds of repair limited to new cells: sizing,
then buffering, then the full repair, each without margin beyond the SDC's.
Before repair, on global routes, the first attempt's copied logic read
−1,276.6 ps, because small copied drivers sat up to 48 um from their loads.

.. list-table:: ECO layout, extracted wires
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup WNS, SS, func (ps)
     - +91.3
     - +46.8
   * - hold WNS, FF (ps)
     - +6.7
     - +3.5
   * - shift setup SS / hold FF (ps)
     - +541.5 / +6.7
     - +540.1 / +3.5
   * - utilization (%)
     - 50.9
     - 51.1
   * - router violations
     - 0
     - 0

Cell budget: three attempts
---------------------------

The ECO may add or move at most 250 top cells. It adds 663 and moves none,
so the budget is missed and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - added (patch + flops + repair)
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
     - 663 (345 + 4 + 383)
     - 94
     - +46.8 / +3.5

What limits it: the base's tag select shares its second mux level between
banks 0 and 2 and between banks 1 and 3, selected by the write pointer, while
the ECO's tag index differs per bank, so that level is copied once per pair
(about 176 cells). The ring-slot update is restructured arithmetic (about 64
cells). The copied logic is deep, buffering alone leaves it about 55 ps short
at global route, and the full repair that closes it costs 380 to 420 cells.

Not checked or not settled
--------------------------

- Repair added 399, 417 and 383 cells in three runs of the same patch, so the
  ECO's added count varies by a few percent between runs.
- Hold at FF is +3.5 ps, under the base's 5 ps repair margin.
- ``signoff run --release`` was not run on the ECO configuration, and
  ``make signoff`` with the ECO steps was not run from a fresh clone.

Sign-off and own checks
-----------------------

``signoff run signoff/plb_top_eco.toml -j 6`` on the ECO database (commit
``880b52c`` of the configuration)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL plb_top_eco (not signed off): 29 passed; failed: record; open: goals

The goal row is the cell budget (683 added by sign-off's count). The record
failed because ``runs/signoff.csv`` holds no ECO figures yet. Own checks on
the same database: four-state runs pass (20 list beats), scan shift passes on
every chain (2,378 to 2,379 and 312), SLVT 10.1%, utilization 51.1%, flat
timing func SS +30.3 ps and FF hold +5.6 ps, idle power 3.34% (1.347 mW against
40.306 mW), and the cell-change count fails (663 added, 94 removed).
