ECO revision: list loop closure and cell budget
===============================================

The ECO revision drops lane results with an all-zero mask and adds the
DROPPED flag (design plan, section *ECO revision*). It is applied as a
functional ECO to the routed base top (``make eco-route eco-gds``, stages
``e1_synth`` to ``e7_fill`` in ``build/plb_top_eco``), with the lanes, the
macros and the clock tree frozen.

Release 1.1 applies it to base revision 1.1, whose RTL keeps apart the logic
that the ECO changes (run record *Base revision 1.1*, design plan *RTL
freeze*). The figures below come from the ECO database built on commit
``6833de3`` (the base database of commit ``5f7ce1c``), read with the flow's
final report on extracted wires, four threads, with the project's own timing
queries on the same database (the layout tool, one corner a session), and from the
whole sign-off run on it. Release 1.0's figures, from the database of commit
``51f460b``, stand beside them where they compare.

List loop
---------

In release 1.1 the ring term and the S update read ``ring_release_q``, a
register of the base revision, in both revisions. The ECO loads it with
``rel + D`` instead of ``rel`` a cycle early, so the loop's logic is the
base's, and the sum sits on the path into the register.

.. list-table:: Loop slack at SS on extracted wires (ps)
   :header-rows: 1

   * - path group
     - release 1.0: base / ECO
     - release 1.1: base (``11_repair``) / ECO (``e7_fill``)
   * - from ``ring_slots`` (S) to the advance and the visit registers
     - +167.5 / +192.5
     - +203.3 / +203.4
   * - into ``ring_slots`` (the S update)
     - +168.7 / +91.1
     - +121.9 / +122.0
   * - to the bounds read address
     - +200.2 / +170.5
     - +265.8 / +270.1
   * - loop, worst
     - +167.5 / +91.1
     - +121.9 / +122.0

The base revision 1.1 keeps 121.9 ps, against the 60 ps that it must keep for
the ECO, and the ECO takes none of it: its pass line is zero slack with the
SDC's uncertainty. The worst loop path of both databases ends in the S update
and starts at the compactor's write pointer (the padding at the close).

Worst ECO paths
---------------

.. list-table:: New and rewired end points, flow timing on extracted wires
   :header-rows: 1

   * - path
     - setup, SS (ps)
     - hold, FF (ps)
   * - BT3 survivor count (from ``u_box_test.stage2_low``) to ``ring_release_q[2]``
     - +6.2 (bits 3, 1, 0: +14.4, +21.5, +39.8)
     - +92.6 or more
   * - lane results (``u_lane_0``) through the dropped count to ``ring_release_q[1]``; ``u_lane_2``, ``u_lane_3``, ``u_lane_1``
     - +32.1; +90.2, +245.3, +335.5
     -
   * - lane results to ``kept_q``
     - +93.7 or more
     - +67.3 or more
   * - ``u_regs.dropped`` (``pclk``) and the ``STATUS`` decode: ``dropped``, ``write_ok``, ``prdata``, scan input of ``load_error``
     - +521.4 or more
     - +45.0 or more

The worst path starts at the box test's stage-2 registers, runs through the
distance compare and the survivor popcount, both routed base logic, and ends
in the ECO's ``4 + D - survivors`` sum::

    Startpoint: u_dispatcher.u_box_test.stage2_low[18]$_DFFE_PP_
    Endpoint:   u_dispatcher.ring_release_q[2]$_SDFF_PP0_
                       6.2   slack (MET)

The base revision read +97.5 to +104.1 ps into ``ring_release_q``, so the sum
costs about 90 ps of it. Every new cell and the new flop meet the base's 5 ps
hold repair margin with room: the least hold slack behind the ECO is +45.0 ps
at FF, from the new flop into the scan input of LOAD_ERROR. Release 1.0's
new flop ``result_dropped_q[2]`` had +2.1 ps into the scan input of the next
flop of chain 3; release 1.1 has no such flop.

.. list-table:: ECO layout, extracted wires
   :header-rows: 1

   * - figure
     - base 1.1
     - ECO 1.1, flow report
     - ECO 1.1, sign-off
     - ECO 1.0, sign-off
   * - setup WNS, SS, func (ps)
     - +29.4
     - +6.2
     - +13.2
     - +62.4
   * - hold WNS, FF (ps)
     - +7.4
     - +7.4
     - +7.3
     - +3.7
   * - shift setup SS / hold FF (ps)
     - +305.0 / +7.4
     - +304.3 / +7.4
     - +321.2 / +7.3
     - +541.8 / +3.7
   * - utilization (%)
     - 51.2
     - 51.3
     -
     -
   * - router violations
     - 0
     - 0
     - 0
     - 0

The worst setup path of the whole ECO top at SS in the flow's report is the
ECO's own (+6.2 ps); the base's worst, from the input port ``ld_tkeep`` into
the loader (+29.4 ps), is unchanged. The worst hold path at FF is the base's.

Cell budget: four attempts
--------------------------

The ECO may add or move at most 250 top cells. Release 1.1 adds 145 and moves
none; sign-off's count and the own count (``make eco-changes``) agree: 145
added, 0 moved, 0 resized, 21 removed.

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - added
     - removed
     - setup SS / hold FF (ps)
   * - 1, copied cones (release 1.0)
     - the changed registers' fan-in cones copied from the ECO netlist back to nets the base has, one net re-driven at a time
     - 1,535 (669 + 4 + about 860)
     - 845
     - +67.8 / +6.8
   * - 2, ECO-shaped RTL patch (release 1.0)
     - ``STAT_EMPTY`` keeps its base popcount; ``kept`` and each bank's tag offset are named nets that synthesis keeps; routed cones reused where a kept net stands in for a register; copies start at their routed twin's place
     - 594 to 684
     - 83 to 189
     - +0.4 to +18.3 / +6.8 to +7.2, equivalence failed until every end point was proved
   * - 3, repair order (release 1.0)
     - every end point proved by the solver; new cells sized first, then buffered, then the full repair, hold cells only where hold misses
     - 683 on commit ``146f3cb``; 661 on commit ``51f460b`` (259 + 4 + 398)
     - 94
     - +46.8 / +3.5; +62.4 / +3.7 (sign-off)
   * - 4, a base made ready (release 1.1)
     - the base keeps apart the ring write (``kept_q``), each bank's tag select, the tag queue's count and the ring release (``ring_release_q``); the ECO changes the inputs of ``kept_q`` and ``ring_release_q`` and the register file; design-rule repair on the nets of new cells after timing repair; the new flop placed in its chain beside its neighbour
     - 145 (50 + 1 + 94)
     - 21
     - +6.2 / +7.4 (flow); +13.2 / +7.3 (sign-off)
   * - 5, the same ECO on base revision 1.2 (release 1.2)
     - the scripted stages unchanged but for two points: the new flop follows ERROR_CAUSE bit 0, which the base's clock-aware scan order puts ahead of LOAD_ERROR, and the route stage mends hold on the extracted wires (section *Base revision 1.2*)
     - 156 (45 + 1 + 110)
     - 18
     - +27.3 / +5.2 (flow); +35.5 / +2.7 (sign-off)
   * - 6, the same ECO on base revision 1.3 (release 1.3)
     - the scripted stages unchanged but for the spares, which every stage leaves where they are and counts apart; the base holds ``ring_release_q`` to the ECO's 60 ps in placement and repair (section *Base revision 1.3*)
     - 84 (64 + 1 + 19)
     - 11
     - +14.4 / +4.8 (flow); +15.2 / +4.8 (sign-off)

The first three attempts worked on the ECO side and were limited by the base:
its tag select shared its second mux level between bank pairs, selected by
the write pointer, while the ECO's tag index differs per bank, so that level
was copied once per pair (about 176 cells); the ring-slot update was
restructured arithmetic (about 64 cells); and the patch alone came to 345
cells and 4 flops before any repair. Attempt 4 changed the base at that
cause, and the cone finder found 11 changed end points (``kept_q[3:0]``,
``ring_release_q[3:0]``, three in the register file) and one new register.

Attempt 4 tried four forms of the sum ``rel + D`` in the ECO's RTL on the same
base database; the cell counts are those of the fill stage, the slack that of
the flow's report:

.. list-table::
   :header-rows: 1

   * - form of ``ring_release_q``'s input
     - patch cells
     - added
     - setup SS (ps)
     - worst path
   * - ``rel`` (the base's stage-2 release count) plus D, one adder
     - 64
     - 108
     - −62.8
     - survivor count through the base's ``4 - survivors`` and the adder
   * - a table of ``r + D`` selected by the base's release count ``r``
     - 64
     - 122
     - −21.6
     - the same, through the select
   * - a table of ``4 - s + D`` selected by the survivor count ``s``, eight entries
     - 93
     - 174
     - −75.6
     - lane results through the dropped count and the eight sums
   * - ``4 + D - s``, the survivor count taken last (kept)
     - 70
     - 126
     - +5.9
     - survivor count, through the base's popcount

The kept form then failed sign-off's slew check on the first run (six pins,
0.71 ns against 0.32 ns): the new flop, placed after LOAD_ERROR as in release
1.0, drove the 200 um scan hop to the next flop of chain 8 without the
buffers that the base has there. The flop now goes ahead of LOAD_ERROR, 18.5
um from it, and repair gives the nets that new cells drive the base's
design-rule repair after timing repair (19 buffers). Run before timing repair
it cost 60 ps of setup that timing repair could not win back (−16.2 ps), and
run on every touched net it added 121 buffers (205 added, −14.7 ps).

The 145 cells are 50 cells of the patch (of 70 placed; repair rebuilt the
other 20), the new flop, 40 timing-repair buffers, 35 cells of logic that
repair rebuilt and 19 design-rule buffers. Repair steps on global routes:
−884.0 ps with the synthesized drives, −334.6 ps after sizing alone, −87.4 ps
after buffering, −31.3 ps after the full repair and the design rules; detailed
routing then gave +6.2 ps.

Base revision 1.2
-----------------

Release 1.2 applies the ECO to base revision 1.2 (run record *Top area
recovery*), whose RTL is that of base revision 1.1 and whose layout differs
in placement, scan order, clock tree and repair. The figures come from the
ECO database of commit ``b05fe2c`` (``make eco-route eco-gds``, four threads),
the flow's final report and the project's own timing queries on its extracted
wires (one corner a session), and its record run ``signoff run
signoff/plb_top_eco.toml -j 6 --record``, which ended ``SIGNOFF PASS
plb_top_eco: 30 passed``.

.. list-table:: ECO revision on base 1.2
   :header-rows: 1

   * - figure
     - base 1.2
     - ECO 1.2, flow report
     - ECO 1.2, sign-off
   * - cells added / moved / removed (own count and sign-off's)
     -
     - 156 / 0 / 18
     - 156 added or moved
   * - setup WNS, SS, func (ps)
     - +78.7
     - +27.3
     - +35.5
   * - hold WNS, FF (ps)
     - +5.0
     - +5.2
     - +2.7
   * - list loop, SS: from S / into S / bounds read (ps)
     - +180.1 / +155.4 / +174.6
     - +180.2 / +154.2 / +174.7
     -
   * - list loop, worst, against the 60 ps allowance (ps)
     - +155.4
     - +154.2
     -
   * - power with the lanes (mW)
     -
     -
     - 135.22
   * - flat timing, SS setup / FF hold (ps)
     - +30.3 / +2.7
     -
     - +30.3 / +2.6

The 156 added cells are 45 cells of the patch, the new flop, 47 timing
buffers, 43 cells that timing repair rebuilt, 17 design-rule buffers and 3
hold cells from the route stage. The patch was the same as on base 1.1 (70
cells and 1 flop, 11 changed end points and 1 new register), and its cones
were again proved at every end point after routing.

.. list-table:: New and rewired end points on base 1.2, own timing queries on extracted wires
   :header-rows: 1

   * - path
     - setup, SS (ps)
     - hold, FF (ps)
   * - BT3 survivor count (from ``u_box_test.stage2_low[107]``) to ``ring_release_q[2]``; bits 1, 0, 3
     - +27.3; +40.8, +40.9, +42.8
     - +54.2 or more
   * - lane results to ``kept_q``
     - +154.5 or more
     - +71.8 or more
   * - ``u_regs.dropped``
     - +512.3
     - +89.6

The base 1.2 read +123.5 to +135.3 ps into ``ring_release_q``, so the ECO's
sum costs about 108 ps of it, and the ECO's worst path is again its own. On
this base, the ECO's rerouting moved 17 clock nets of the frozen tree, among
them the trunk into the dispatcher's and compactor's clock gates: the input
slew of its leaf buffer rose from 57 to 79 ps, and their registers were
clocked about 9 ps later at FF. Base paths there lost up to 6 ps of hold (to
−2.3 ps). Routing the clock nets first (``detailed_route -first_nets``)
changed nothing: the same 588 nets moved. The route stage now times the
routed ECO on its extracted wires and gives each end that misses hold cells
of its own, with the routed cells held in place and only the new cells' nets
routed again; on base 1.2 that took 3 cells (on the first layout of base 1.2,
14 cells, −0.7 to +5.2 ps). Sign-off read +2.7 ps of hold at FF, on a base
path.

Make rules
----------

The ECO's make rules are content-stamped like the base's (commit
``f2d5d0a``, narrowed in ``384be85``). With the ECO database built, the
copy's stamp file was removed and ``make eco-route eco-gds`` run again: it
made the copy of the sources again and ran nothing else (no synthesis, dump,
cone finder, layout stage or GDS), because every stamp behind it hashed the
same content.

Not checked or not settled
--------------------------

- On base 1.1 the ECO's worst setup path had +6.2 ps in the flow's report
  (+13.2 by sign-off). On base 1.2 it has +27.3 ps (+35.5 by sign-off); no
  further form of the sum was tried.
- Both revisions of release 1.2 sign off with under 3 ps of hold at FF (base
  +2.7, ECO +2.7 ps), where the flow kept its 5 ps margin.
- The claim that ``kept_q`` and ``ring_release_q`` carry the same values as
  the registers that they stand beside (base revision) rests on the RTL and
  on the bench, which compares every list, status and statistic with the
  model; no formal proof of it was run.

Sign-off and own checks
-----------------------

``signoff run signoff/plb_top_eco.toml -j 6 --record`` on the ECO database of
commit ``6833de3`` (28 min 23 s), with the lane's sign-off run of base
revision 1.1 beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  rtl          7 of 7 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 718 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  gatesim      24 of 24 items passed, 1084 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check passed, and the run wrote the ECO revision's figures to
``runs/signoff.csv``: setup +13.2 ps at SS (the ECO's sum into
``ring_release_q``), hold +7.3 ps at FF (a base path, ``u_compactor.read_row``
into a scan input), shift setup +321.2 ps at SS, 145 cells added or moved,
135.63 mW with the lanes (typical corner, sustained workload), static IR drop
1.25% on VDD and 1.28% on VSS, port skew 11.5 ps at the ``clk`` port
registers, 3,094 excepted endpoints (3,086 in the base revision 1.1), 36,276
synthesized cells. The rtl check leaves 120 of 31,075 compare points to 20,000
random cycles, among them ``ring_release_q``.

The first sign-off run of attempt 4's kept form (before the new flop moved in
its chain and before the design-rule repair) failed only ``electrical``, on
the slew of the new flop's scan output and of an AO32 that it drives, and was
stopped.

Base revision 1.3
-----------------

Release 1.3 applies the ECO to base revision 1.3 (run record *Base revision
1.3*), whose RTL is that of base 1.2 and whose layout has spare groups, SRAMs
clocked by their writers and a new top netlist, synthesized against the
lane's views with spares. The figures come from the integration build of
commit ``41f92db`` (``make eco-route eco-gds``, six threads) and its record
run ``signoff run signoff/plb_top_eco.toml -j 4 --record``, which ended
``SIGNOFF PASS plb_top_eco: 30 passed``.

On the first base with spares the ECO missed setup by 50.5 ps at SS, from the
box test's stage 2 registers into ``ring_release_q[1]``, whose register was
clocked 60 ps before the launch. The base then kept the ECO's 60 ps at
``ring_release_q`` in placement and repair, as it does at the list loop's
registers, and the ECO met timing again.

.. list-table:: ECO revision on base 1.3
   :header-rows: 1

   * - figure
     - base 1.3
     - ECO 1.3, flow report
     - ECO 1.3, sign-off
   * - cells added / moved / removed (own count and sign-off's)
     -
     - 84 / 0 / 11
     - 84 added or moved
   * - setup WNS, SS, func (ps)
     - +37.8
     - +14.4
     - +15.2
   * - hold WNS, FF (ps)
     - +5.1
     - +4.8
     - +4.8
   * - list loop, SS: from S / into S / bounds read (ps)
     - +165.2 / +123.1 / +179.4
     - +164.8 / +123.1 / +179.0
     -
   * - power with the lanes (mW)
     -
     -
     - 135.18
   * - nets with new wires (sign-off's ``nets_rerouted``)
     -
     -
     - 414

The 84 added cells are 64 cells of the patch, the new flop and 19 cells of
timing and design-rule repair; the route stage needed no hold cell, and the
525 spares stayed where the base placed them, none of them used. The ECO's
worst path is its own again: +15.2 ps by sign-off from
``u_box_test.stage2_low[45]`` into ``ring_release_q[1]``.

