Top area recovery
=================

Release 1.1's base top placed 52,312 cells (taps and fill apart) for 36,183
synthesized, 16,129 more, where a lane grows by 1,645. This record measures
what the top added and why, on the release 1.1 base database, states the cause
of each large class, and gives the fixes of base revision 1.2 with their
results and the attempts that were judged and not taken. The RTL, the outline
and the lane's layout are unchanged.

Method
------

``make top-census`` reads the last repair stage (``11_repair``) on its
extracted wires, one corner a session (``flow/plb_top/census.tcl``), and
``scripts/census.py`` sums it up.

- At SS, for each timing-repair (``rebuffer``, ``split``), design-rule
  (``load_slew``, ``max_length``, ``max_cap``, ``wire``) and port buffer: its
  place, its own net's fanout and span, its buffer tree (the buffers between
  one driver and its loads), whether that tree runs within a strip, from a
  strip to lane pins, along the horizontal channel or across the lane block,
  the unit of its driver, the kind of its loads, the worst path through it and
  that path's slack.
- At FF, for each hold buffer: the worst hold path through it, the clock-gate
  branch (the gate whose output tree reaches the pin, or the clock port) and
  the leaf net of its launch and capture registers, and the skew between them.
- A picture of each class marks every cell of the class with a dot
  (``scripts/census_dots.py``).

The whole summaries are kept as ``runs/census_release_1_1.txt`` and
``runs/census_base_1_2.txt``.

The release 1.1 figures come from the database of the fresh clone of release
commit ``46fc511`` (run record *Release 1.1*), read with the same two scripts
of this commit, called directly, since ``make`` would have rebuilt that clone.
The stage logs of that build give where each class was added.

Findings on release 1.1
-----------------------

.. list-table:: Cells that layout added to the base top, release 1.1
   :header-rows: 1

   * - class
     - cells
     - what the census shows
   * - timing-repair buffers
     - 7,504
     - 5,614 on paths with over 200 ps of slack at SS; 1,240 under 200 ps
   * - hold buffers
     - 5,626
     - median hold slack 48.5 ps at FF through the buffer, against a 5 ps
       margin
   * - design-rule buffers
     - 1,127
     - 763 in the horizontal channel; tree span median 277 um
   * - rebuilt logic
     - 892
     -
   * - port buffers
     - 612
     - one a port
   * - clock tree, SRAM clock and tie cells
     - 947
     -

**Finding 1: the timing-repair buffers come from placement.** The
timing-driven global placement buffers and sizes while its cells are still
spread, at overflows of 0.3 and 0.18, on paths that were 275 to 800 ps short
at that point: the placement stage ended with 11,981 ``rebuffer`` cells and
18.5% more cell area. The repair stage after it removed 4,278 and added 1,804,
the tree stage removed 2,960, and 7,504 reached sign-off, three quarters of
them on paths with over 200 ps of slack. The crossing from
``u_regs.held_rlist_squared[17]`` to ``u_control.cfg_rlist_squared[17]``,
five buffers in a row at +322 ps, is one of them.

**Finding 2: hold repair pads past the margin.** Every hold buffer's worst
path is at FF, and its median slack there is 48.5 ps (5% of them under
20.8 ps). The tree stage gave 2,244 buffers to 1,499 ends (WNS −32.1 ps).
After global routing, 161 ends were short by at most 0.08 ps, and hold repair
added 2,385 buffers and resized 516 cells for them, since by default it also
pads ends that meet the margin narrowly. Hold repair also works on estimated
wires up to the tree and global routes, which read some paths worse than the
extracted wires do, and nothing takes a hold buffer out again.

**Finding 3: the scan order ignores the clock tree.** Chains are stitched by
location after the first placement, before any tree exists. 1,642 hold buffers
end on scan inputs, 1,634 of them between registers of different clock gates,
with a median skew of 35.4 ps (capture later than launch) at FF.

.. list-table:: Hold buffers by launch and capture branch, release 1.1 (FF)
   :header-rows: 1

   * - endpoint
     - other clock gate
     - same gate, other leaf
     - from an input port
     - median skew (ps)
   * - register scan input
     - 1,634
     - 8
     -
     - 35.4
   * - register data input
     - 428
     - 1
     - 1,924
     - 35.4
   * - SRAM input
     - 1,518
     - 104
     -
     - 22.9

Input ports cost 1,930 hold buffers (1,842 on ``ld_tdata``): the ports' hold
budget is 0 ps from the mean clock arrival, and their capture registers hang
on branches clocked up to 40 ps after it.

**Finding 4: the design-rule buffers keep slew limits on long nets.** 1,058 of
the 1,127 sit on paths with over 200 ps of slack, so they are there for the
libraries' slew and capacitance limits, not for timing: two thirds stand in
the horizontal channel on the lane buses, from the west strip to lane pins
277 um away (median). These are needed at any timing.

Pictures of the three classes (dots) on the release 1.1 base:

.. image:: plb_top_census11_repair.png
.. image:: plb_top_census11_hold.png
.. image:: plb_top_census11_design_rule.png

Fixes
-----

Each fix is in the layout flow; the RTL did not change, so the design plan's
*RTL freeze* section has no new entry.

1. **Placement leaves the netlist alone** (commit ``0851d4f``): the
   timing-driven placement runs with ``-keep_resize_below_overflow 0``, and
   repair buffers the legal placement (``place_timing_options``).
2. **Hold repair pads only what misses** (``0851d4f``): ``repair_timing -hold
   -hold_missed_only`` at every stage of the top (``hold_repair_options``); the
   5 ps margin stays.
3. **Clock-aware scan order** (``0851d4f``, ``flow/plb_top/scan_order.tcl``):
   once the tree stands, the flops of each clock are chained leaf by leaf,
   each leaf's flops in placement order, and the tour goes to the leaf of least
   cost, a hop's length plus 10 um for each picosecond by which the next leaf
   is clocked later than the last at FF beyond 5 ps. The chains keep their
   count, their lane segments and their share of flops (1,108 to 1,109 top
   flops in chains 0 to 7, 311 in chain 8); 24 hops go to a leaf clocked over
   5 ps later. The ECO's new flop still goes ahead of ``LOAD_ERROR``
   (``673b765``).
4. **Last repair stage with room** (``0851d4f``): with every placed cell
   locked, hold repair found no room beside the column table's address pins
   (−22.4 ps at FF, RSZ-9913). The cells are no longer locked; each new,
   resized or moved cell has its nets routed again. Setup is repaired where it
   is under the flow's 10 ps margin.
5. **Hold recovery on the extracted wires** (``2b5b9dd``). On the layout of
   fixes 1 to 4, the worst setup path (the ``ld_tkeep`` port into
   ``u_loader.ld_tready_q``, +3.6 ps ahead of the last repair stage) passed
   two hold buffers that had 67.8 ps of hold slack left at FF and took 83 ps
   at SS; the median hold slack through a hold buffer was still 33.7 ps. The last repair
   stage removes each hold buffer whose removal leaves every repair corner the
   5 ps margin and a 5 ps guard, as many along a chain as its slack allows and
   one in any other group of hold buffers that feed each other; then it
   repairs in rounds until no violation is left. It removed 701 of 2,315 hold
   buffers, and one round of repair (44 cells) closed the rest.

Results
-------

All figures are from ``make top-route`` on four threads and the flow's final
report on extracted wires, and from ``make cells``. The sign-off figures are
whole sign-off runs: release 1.1's record run (run record *Base revision
1.1*), a run on the layout of fixes 1 to 4 (commit ``0851d4f``, which failed
only its record comparison, cell area and wire length having changed) and the
record run of base 1.2 (commit ``2b5b9dd``, ``SIGNOFF PASS plb_top: 29
passed``). The own checks are those of ``make signoff`` on base 1.2; flat
timing across the levels read +30.3 ps at SS (inside the lanes) and +2.7 ps of
hold at FF.

.. list-table:: Base top, release 1.1 and base revision 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - fixes 1 to 4
     - 1.2 (fixes 1 to 5)
   * - placed cells, taps and fill apart
     - 52,312
     - 45,794
     - 45,097
   * - timing-repair buffers
     - 7,504
     - 2,511
     - 2,511
   * - rebuilt logic
     - 892
     - 814
     - 814
   * - hold buffers
     - 5,626
     - 2,350
     - 1,653
   * - of them ending on scan inputs (``make cells``)
     - 1,703
     - 134
     - 88
   * - design-rule buffers
     - 1,127
     - 2,911
     - 2,911
   * - port buffers
     - 612
     - 659
     - 659
   * - setup WNS, SS, flow report (ps)
     - +29.4
     - +10.0
     - +78.7
   * - hold WNS, FF, flow report (ps)
     - +7.4
     - +5.2
     - +5.0
   * - list loop, SS (ps, allowance 60)
     - +121.9
     - +155.2
     - +155.4
   * - utilization (%)
     - 51.2
     - 50.1
     - 50.1
   * - sign-off setup WNS, SS / hold WNS, FF (ps)
     - +34.2 / +7.3
     - +27.0 / +3.2
     - +83.2 / +2.7
   * - sign-off shift setup SS / hold FF (ps)
     - +322.0 / +7.3
     -
     - +296.7 / +2.7
   * - cell area (um2, sign-off)
     - 7,720.5
     - 7,343.1
     - 7,293.8
   * - power with the lanes (mW, sign-off, typical)
     - 136.02
     - 135.66
     - 135.60
   * - static IR drop, worst rail (sign-off)
     - 1.29%
     -
     - 1.28%
   * - SLVT share (own check)
     - 14.0%
     -
     - 9.5%
   * - idle power (own check)
     - 3.36%
     -
     - 2.99%

The crossing from ``u_regs.held_rlist_squared[17]`` to
``u_control.cfg_rlist_squared[17]`` now passes one design-rule and one
timing-repair buffer, at +590.6 ps.

The design-rule buffers grew from 1,127 to 2,911: with placement no longer
buffering, the repair stage's design-rule pass buffers the long nets that
placement used to, for the slew and capacitance limits; timing-repair and
design-rule buffers together fell from 8,631 to 5,422.

.. list-table:: Hold buffers by launch and capture branch, base 1.2 (FF)
   :header-rows: 1

   * - endpoint
     - other clock gate
     - same gate, other leaf
     - from an input port
     - median skew (ps)
   * - register scan input
     - 88
     -
     -
     - 35.6
   * - register data input
     - 24
     -
     - 304
     - 151.8
   * - SRAM input
     - 1,150
     - 87
     -
     - 34.0

The median hold slack through a hold buffer fell from 48.5 to 24.5 ps at FF.
SRAM inputs now hold three quarters of the hold buffers (1,237 of 1,653): each
SRAM clock pin hangs from a buffer of its own below a register leaf, so the
SRAMs are clocked about 34 ps after the registers that write them, and their
50 ps hold time comes on top.

Pictures of the three classes on base 1.2:

.. image:: plb_top_census_repair.png
.. image:: plb_top_census_hold.png
.. image:: plb_top_census_design_rule.png

Attempts judged and not taken
-----------------------------

- **Long nets on the upper layers.** The 846 nets of the repair stage whose
  driver and loads span over 120 um were given M4 to M7 (``set_net_routing``)
  ahead of the design-rule repair, which then added 5,205 buffers against
  5,249. Not taken: the repair's length and slew estimate barely changed.
- **Clock gates placed by their sinks** (``clock_gate_script``, off by
  default): ahead of the tree, each of the 562 gates moved to the middle of
  its sinks (10.7 um on average). On fixes 1 to 4 this gave 1,643 hold buffers
  against 2,350 and +51.7 ps of setup on the routed wires ahead of the last
  repair stage (+3.6 without it), but detailed routing took 11 minutes instead
  of under one and left 8 M6 shorts at the horizontal channel's east mouth
  (x 303.5 um, y 89 to 97 um). With fix 5 as well it gave the same 8 shorts.
  Not taken; a fix of that mouth's congestion was not tried.
- **Clock gate copies** (``clock_tree_synthesis -clone_clock_gates``): 143
  copies, 2,095 hold buffers against 2,350, but 297 more timing-repair buffers,
  56 enable buffers and −30.5 ps of setup on the routed wires ahead of the last
  repair stage; 45,956 placed cells against 45,810 counted the same way. Not
  taken.
- **The lane with the same stages.** The lane with the clock-aware scan order
  and the placement that leaves its netlist alone placed 16,330 cells against
  16,390, its scan-input hold buffers fell from 145 to 23 but its data-input
  hold buffers rose from 225 to 489 (942 hold buffers against 724). Not taken:
  it does not pay off, so the lane's layout and sign-off stand as they were.
