Speed grade 1.1 GHz
===================

The 1.1 GHz grade runs clk at 909 ps with every other constraint as released.
Before any change we timed release 1.3's routed lane, base top and ECO top at
that period, to see which endpoints miss and by how much. No layout was
changed.

What was timed
--------------

The run is ``make grade-measure THREADS=4`` with ``MEASURE_SIGNOFF`` set to a
copy of release 1.3's sign-off folders (``plb_lane``, ``plb_top``, ``plb_top_eco``). Its script,
``scripts/grade_timing.tcl``, reads in one session per level and corner:

- the sign-off netlists (``layout/final.v``) and sign-off's extracted wires
  (``parasitics/SS.spef`` and ``FF.spef``), the tops flat with their four lane
  copies, each copy with the lane's own SPEF;
- the cell libraries as sign-off reads them, its changed copies of the
  sequential libraries included, and the macros' typical views;
- a run-time copy of the released SDC with the func clock period and the
  clk-pclk crossing bound set to 909 ps. The reset bound follows the period
  because the SDC takes it from ``clk_period``. Uncertainty, derates and port
  delays stay as released, in picoseconds, and the lane keeps its 650 ps port
  budget.

Setup is judged at SS and hold at FF. The run writes one path of each kind
with its clocks expanded (``*.samples.txt``), which shows 909 ps, 30 ps of
uncertainty, 450 and 350 ps on the load, list and credit ports and the 909 ps
bounds on ``rst_n`` and both crossings. The copy differs from the released SDC
in those three lines only. At 1000 ps (the same run with
``MEASURE_PERIOD=1000``) the script reads the lane at
+35.7 ps against sign-off's +36.0 ps, and the ECO top flat at +14.4 ps against
sign-off's +15.2 ps, which reads the lanes by their timing views.

Each endpoint counts once, with its worst path, in the first class that
matches in this order: SRAM read, SRAM input, the loop segments from S, into S
and to the bounds read address, ``ring_release_q``, ``kept_q``, lane
internal, lane port (one end in a lane copy), between lanes, load, list and
credit ports, others. The bounds read address pins are SRAM inputs, so that
segment never gets endpoints of its own, and its slack is given separately
below. The class totals equal the timer's TNS in every run, which the script
checks.

Failing setup endpoints at SS, 909 ps
-------------------------------------

Classes with no failing endpoint at any level are left out: SRAM inputs, the
three loop segments, ``kept_q``, lane ports in the tops, between lanes, list
and credit ports.

.. list-table::
   :header-rows: 1

   * - class
     - lane: count, WNS, TNS (ps)
     - top: count, WNS, TNS (ps)
     - ECO top: count, WNS, TNS (ps)
   * - SRAM read
     - 11, −24.9, −143.8
     - 120, −35.8, −1,357.0
     - 120, −35.9, −1,363.9
   * - ``ring_release_q``
     - 
     - 0 (+55.1)
     - 4, −76.6, −234.9
   * - lane internal
     - 130, −55.3, −3,172.4
     - 520, −55.3, −12,689.4
     - 520, −55.3, −12,689.4
   * - lane port
     - 2, −8.2, −12.8
     - 0
     - 0
   * - load port
     - 
     - 7, −18.0, −74.6
     - 7, −17.8, −72.9
   * - others
     - 0
     - 46, −53.2, −586.9
     - 47, −53.2, −587.2
   * - all
     - 143, −55.3, −3,329.0
     - 693, −55.3, −14,707.9
     - 698, −76.6, −14,948.2

The lane misses by 55.3 ps, its +35.7 ps at 1000 ps less 90.9 ps, on the pair
testers' square sums. The tops carry the same lane paths four times. The lane
ports miss only in the lane alone, where the 650 ps budget leaves the lane
259 ps of the 909 ps cycle. Through the whole top they keep +48.4 ps or more.

Worst path of each class at SS (top; the ECO's where it differs):

.. list-table::
   :header-rows: 1

   * - class
     - start
     - end
     - slack (ps)
   * - SRAM read
     - ``u_dispatcher.u_bounds_x.u_macro/rd_out[0]``
     - ``u_dispatcher.u_box_test.stage1_gap[145]``
     - −35.8
   * - SRAM input
     - ``u_compactor.kept_q[1]``
     - ``u_compactor.g_bank[3].u_ring.u_macro/wdata_in[46]``
     - +23.7
   * - into S
     - ``u_compactor.write_pointer[3]``
     - ``u_dispatcher.ring_slots[9]``
     - +32.1
   * - ``ring_release_q`` (base, ECO)
     - ``u_dispatcher.u_box_test.stage2_low[45]``
     - ``u_dispatcher.ring_release_q[1]``
     - +55.1, −76.6
   * - ``kept_q`` (base, ECO)
     - ``u_core_reset_sync.stages[1]``
     - ``u_compactor.kept_q[3]``
     - +261.4, +86.5
   * - lane internal
     - ``u_lane_1/g_tester[3].u_tester.distance[2]``
     - ``u_lane_1/g_tester[3].u_tester.square_high[29]``
     - −55.3
   * - lane port
     - ``scan_in[7]``
     - ``u_lane_3/g_tester[3].u_tester.square_high[64]/SI``
     - +48.4
   * - load port
     - ``ld_tkeep[7]``
     - ``clockgate$_466/ENA``
     - −18.0
   * - list port
     - ``u_compactor.lst_valid_q``
     - ``lst_valid``
     - +112.5
   * - credit port
     - ``crd_return``
     - ``u_compactor.crd_q``
     - +313.0
   * - others
     - ``u_dispatcher.u_box_test.stage1_gap[98]``
     - ``u_dispatcher.u_box_test.stage2_cross[111]``
     - −53.2

In the lane alone the worst SRAM read runs from ``u_copy_z.u_macro/rd_out[16]``
to ``stage_j[179]`` (−24.9 ps) and the worst lane port from ``bus_data[186]``
to ``bus_data_q[186]`` (−8.2 ps).

List loop and the ECO's registers
---------------------------------

The segments are taken as the flow's loop report takes them: from the cells
``u_dispatcher.ring_slots*``, to their D pins, and to the ``addr_in*`` and
``ce_in`` pins of the ``fakeram7_64x256`` macros, all in path group clk.

.. list-table::
   :header-rows: 1

   * - setup at SS (ps)
     - base, 1000 ps
     - base, 909 ps
     - ECO, 1000 ps
     - ECO, 909 ps
     - ECO's cost
   * - from S
     - +165.2
     - +74.2
     - +165.0
     - +74.0
     - 0.2
   * - into S
     - +123.1
     - +32.1
     - +123.1
     - +32.1
     - 0.0
   * - to the bounds read address
     - +179.4
     - +88.4
     - +179.0
     - +88.0
     - 0.4
   * - ``ring_release_q``
     - +146.1
     - +55.1
     - +14.4
     - −76.6
     - 131.7
   * - ``kept_q``
     - +352.4
     - +261.4
     - +177.5
     - +86.5
     - 174.9

The ECO's cost (base slack less ECO slack) is the same at both periods. It
leaves the loop alone and takes 131.7 ps at ``ring_release_q`` and 174.9 ps at
``kept_q``, both on the same start and end registers in base and ECO. Of the
loop segments only the S update misses the 60 ps floor at 909 ps.

Channel delays
--------------

Each lane port is read at the lane's own pin buffer on the port's net, in the
flat top at SS. For a lane input the top's share is the latest arrival there,
counted from the mean clock arrival at the registers (416.8 ps), so it is
the input delay that the lane's constraints would have to assume. The lane's
share is the period less the earliest required time there, so it holds the
lane's pin buffer, wire, setup, uncertainty and clock offset. Outputs are read
the other way round. The net across the edge falls to the top's share on both
sides.

.. list-table::
   :header-rows: 1

   * - ports (four copies)
     - top's share (ps)
     - lane's share (ps)
     - worst slack (ps)
   * - ``bus_*`` into the lane
     - 440.3 to 583.5
     - 235.6 to 246.4
     - +123.9
   * - ``jq_*`` into the lane
     - 301.2 to 553.3
     - 199.2 to 205.5
     - +161.2
   * - ``rst_n`` into the lane
     - 178.0 to 258.9
     - 147.9 to 164.4
     - +502.1
   * - ``res_*`` out of the lane
     - 202.9 to 420.4
     - 190.8 to 211.0
     - +281.2

The bus is longest into ``u_lane_1`` and ``u_lane_3`` (582.9 and 583.5 ps) and
the issue ports into ``u_lane_0`` and ``u_lane_2`` (502.8 and 553.3 ps). The
released split gives the top 650 ps and the lane 350 ps of 1000 ps. At 909 ps
the measured worst top share of 583.5 ps and lane share of 246.4 ps leave
79.1 ps, which the new split has to divide.

Hold at FF
----------

No endpoint misses hold at FF at any level. Worst hold slack per class:

.. list-table::
   :header-rows: 1

   * - class
     - lane (ps)
     - top (ps)
     - ECO top (ps)
   * - SRAM read
     - 
     - +165.9
     - +165.9
   * - SRAM input
     - +19.3
     - +5.4
     - +5.4
   * - from S, into S
     - 
     - +23.3, +51.4
     - +23.3, +51.6
   * - ``ring_release_q``, ``kept_q``
     - 
     - +7.5, +16.7
     - +7.5, +16.8
   * - lane internal, lane port
     - +7.8, +9.8
     - +7.8, +9.4
     - +7.8, +9.4
   * - load, list, credit ports
     - 
     - +7.3, +42.9, +16.8
     - +6.0, +41.4, +15.2
   * - others
     - 
     - +5.2
     - +4.8

Bounds read paths
-----------------

The bounds read paths run from the clock of ``u_dispatcher.u_bounds_*.u_macro``
through the read data into the box test's stage 1 registers. Release 1.3
clocks each SRAM by its writers (``sram_clock_by_writers``): the SRAM's own
buffer moves up the tree until its clock arrives no later than the mean at the
registers that feed its inputs. The writers of each bounds macro are 375
registers of the dispatcher, most of them the bounds writer's
``current_group`` and ``previous_group`` (128 each), ``bus_box_q`` (32), the
visit generator's entries, ``ring_slots``, ``ring_release_q`` and the survivor
count. Late clock arrivals at SS on the routed top, from the run's
``plb_top.SS.bounds.txt``:

.. list-table::
   :header-rows: 1

   * - macro
     - macro clock (ps)
     - readers, 135 registers: mean (ps)
     - writers: mean (ps)
     - worst read path at 909 ps (ps)
   * - ``u_bounds_x``
     - 448.5
     - 455.2
     - 456.6
     - −35.8
   * - ``u_bounds_y``
     - 448.7
     - 452.9
     - 453.7
     - −33.6
   * - ``u_bounds_z``
     - 443.4
     - 451.8
     - 454.6
     - −21.6

The tree stage's log gives the same picture on placement wires::

   cts: u_dispatcher.u_bounds_x.u_macro/clk 466.1 ps against its writers' 470.0 ps, 1 levels up
   cts: u_dispatcher.u_bounds_y.u_macro/clk 464.2 ps against its writers' 466.7 ps, 1 levels up
   cts: u_dispatcher.u_bounds_z.u_macro/clk 459.3 ps against its writers' 470.0 ps, 1 levels up

An earlier clock at the macro launches its read data earlier, so each
picosecond that the macro is clocked earlier adds a picosecond of setup slack
to the read paths and takes one from the address paths, whose worst is the
loop's bounds read segment (+88.4 ps at ``u_bounds_x``). The macros are
clocked 4.2 to 8.4 ps before the mean of their readers and 5.0 to 11.2 ps
before that of their writers, so the earlier clock
is not what costs the read paths setup. The worst path shows the cost:

.. list-table::
   :header-rows: 1

   * - ``u_bounds_x`` to ``stage1_gap[145]``
     - ps
   * - launch: macro clock, late
     - 448.5
   * - capture: register clock, late / early
     - 451.5 / 396.7
   * - common path to the dispatcher's unit gate, late / early (pessimism removed)
     - 243.6 / 215.2 (28.3)
   * - clock term of the setup check: 396.7 + 28.3 − 448.5
     - −23.5
   * - of which the late-to-late skew
     - +3.0
   * - of which the early-late spread (5% derates) below the unit gate
     - −26.5

Below the dispatcher's gate the two branches part. The macro's runs through
a tree buffer, two leaf buffers and its own ``BUFx4`` (65.7 ps late, 58.3 ps early, for a
25 fF pin). The register's runs through three buffers, an enable gate that
synthesis made for ``stage1_gap`` (``clockgate$_114``) and two more buffers.
About 205 ps late and 181 ps early lie on branches of their own, and the
derates take 26.5 ps of them. At ``u_bounds_z`` the branches share more
(28.3 against 37.9 ps of pessimism removed) and the clock term is −8.8 ps.
The read path's data part, 239.8 ps of macro clock-to-output with its 10%
derate and 610 ps of box arithmetic, does not fit 909 ps with that clock term.

The writers' rule also placed the bounds macros where the rule before it did:
one level up, on the net that drives their nearest leaf buffer, where release
1.2's ``sram_clock_early`` hung them. The rule change alone therefore did not
move the bounds macros' clock. The loss that the base 1.3 record notes on the
read paths (+82.9 to +49.9 ps on release 1.2's netlist) came with a rebuilt
tree, and without release 1.2's layout we could not split it further. To close
``u_bounds_x`` at 909 ps by its clock alone the macro would have to be clocked
35.8 ps earlier, which leaves the bounds read segment at 52.6 ps, under its
60 ps floor. At most 28.4 ps can come from the clock, and the rest must come
from the read data path or from a shorter, shared clock branch (the macro's
buffer nearer its readers' enable gate, or the stage 1 registers ahead of it).

Not run in step 1
-----------------

- Shift mode and the TT corner were not timed at 909 ps.
- The lane was timed alone with its 650 ps port budget. A budget derived from
  the channel delays above was not tried.
- Release 1.2's layout was not at hand, so the bounds read trace rests on
  release 1.3 only.
- The metal revision was not timed. Sign-off was not run.
- Each session reports 174 (lane) and 1,268 (top) drivers without parasitics:
  the spare cells' outputs and unloaded carry outputs of full adders. No net
  was partly annotated.

Closing the grade
-----------------

The grade builds with ``make GRADE=1100`` from the released RTL, with its own
constraints (909 ps), its design files and the settings in each level's
``grade_1100.tcl``. Every attempt below was judged at the last repair stage
(``11_repair``) by the flow's final report on extracted wires at SS, without
the capture margins, and by a probe of the named endpoints in the same
session. No RTL was changed.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup at SS (ps)
     - worst path
     - ``ring_release_q`` (ps)
     - loop: from S, into S, bounds read (ps)
     - placed cells
   * - A0
     - the grade's constraints alone; synthesis maps for 909 ps; lane budget 650 ps
     - +49.2
     - ``ld_tlast`` into ``u_loader.next_buffer``
     - not probed
     - +134.8, +108.6, +173.3
     - not counted
   * - A1
     - A0, with the port-fed registers' clocks moved up the tree (below)
     - +39.0
     - ``ld_tkeep[8]`` into ``u_loader.column_grew``
     - +135.0
     - +104.2, +115.6, +154.9
     - not counted
   * - A2
     - lane budget 620 ps; capture margins of 165 ps at ``ring_release_q`` and 205 ps at ``kept_q``
     - −41.8
     - ``ld_tvalid`` into ``u_loader.ld_tready_q``; box test −35.3
     - +96.4
     - +132.5, +58.6, not probed
     - 45,512
   * - E1
     - A2 with the 1.0 GHz margins (90 ps at ``ring_release_q``, none at ``kept_q``)
     - −31.6
     - ``ld_tkeep[8]`` into ``u_loader.column_grew``; box test −27.7
     - +11.9
     - +149.3, +91.6, not probed
     - not counted
   * - E2
     - A2, repair pricing 1% of period at 10% of area and closing the ends in reach
     - −40.6
     - load stream
     - not probed
     - not probed
     - not counted
   * - E3
     - E2 at high repair effort
     - +15.5
     - ``ld_tkeep[29]`` into ``u_loader.occupied[0]``
     - +208.3
     - +173.4, +146.5, +170.0
     - 49,263, over the 47,000 target
   * - E4
     - A2 at high repair effort, closing the ends in reach, default pricing
     - +81.2
     - ``ld_tkeep[10]`` into a loader clock gate's enable
     - +238.3
     - +162.4, +173.4, +184.8
     - 46,124
   * - E5
     - E4 pricing 1% of period at 3% of area
     - +45.4
     - ``ld_tuser[0]`` into the sorter's clock gate enable
     - +200.4
     - +154.1, +211.1, +212.5
     - 46,978

A2 to E2 missed on the same two kinds of path as E1, so the larger capture
margins were not the cause. The repair logs of A2 name it: at each repair
stage the tool stopped because further steps gained less than they cost at
its default price of area, and a repair whose worst end stayed short took
back every step (tool log excerpts, section Speed grade 1.1 GHz). High effort rebuilds more logic
(8,726 cells in E4), and with the reachable ends closed it met every path and
margin. E4 is the grade's base; ``make GRADE=1100 top-route`` on the commit
that holds its settings gave a byte-equal ``11_repair.def``.

Grade base against release 1.3 (flow, extracted wires):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 base
     - grade base (E4)
   * - setup at SS, top
     - +38.4 ps (1000 ps)
     - +81.2 ps (909 ps)
   * - hold at FF, top
     - +5.1 ps
     - +5.2 ps
   * - list loop: from S, into S, bounds read
     - +165.2, +123.1, +179.4 ps (1000 ps)
     - +162.4, +173.4, +184.8 ps (909 ps)
   * - ``ring_release_q``, ``kept_q`` (no margins)
     - +146.1, +352.4 ps (1000 ps)
     - +238.3, +391.2 ps (909 ps)
   * - placed cells (taps and fill apart), SLVT
     - 45,288, 7.7%
     - 46,124, 9.9%
   * - hold buffers
     - 1,685
     - 831

Port-fed registers
------------------

``make top-port-clocks`` reads, one corner a session, the clock arrival of
every register that an input port feeds against the mean arrival at its
clock's registers, and counts the hold buffers by the first endpoint class
that each reaches (``reports/port_clocks/<stage>_FF.txt``).

.. list-table:: Arrival after the mean at FF (ps): loader (271 registers), sorter fill (773)
   :header-rows: 1

   * - build
     - stage
     - loader min, mean, max
     - sorter min, mean, max
   * - release 1.3 base
     - ``7_cts``
     - −1.2, +2.1, +3.9
     - −5.6, −0.5, +5.1
   * - release 1.3 base
     - ``11_repair``
     - +2.5, +4.5, +5.9
     - −4.8, +0.6, +7.4
   * - grade base (E4)
     - ``7_cts``
     - −1.8, −0.2, +1.4
     - −5.2, −0.1, +3.7
   * - grade base (E4)
     - ``11_repair``
     - −1.2, +0.4, +2.3
     - −6.2, −0.7, +3.5

.. list-table:: Hold buffers by endpoint class at FF
   :header-rows: 1

   * - class
     - release 1.3, ``7_cts``
     - release 1.3, ``11_repair``
     - grade, ``7_cts``
     - grade, ``11_repair``
   * - port-fed, loader
     - 310
     - 512
     - 414
     - 357
   * - port-fed, sorter fill
     - 188
     - 294
     - 44
     - 51
   * - SRAM inputs
     - 946
     - 803
     - 439
     - 336
   * - scan inputs
     - 32
     - 55
     - 62
     - 83
   * - others
     - 20
     - 21
     - 2
     - 4
   * - all
     - 1,496
     - 1,685
     - 961
     - 831

The port-fed registers of release 1.3 sit within 6 ps of the mean at FF, not
41 ps after it. The 41 ps of the design review is the early launch of the
port budgets' reference register against the late capture of a loader
register: on ``ld_tdata[177]`` into ``u_loader.captured[177]`` the reference
is clocked at 220.4 ps early and the capture register at 256.3 ps late. The
input delay refers to another register, so no reconvergence pessimism is
given back, and the 5% derates on the unshared tree make most of the gap.
Hold then needs about 47 ps of data path, against about 23 ps of port wire and
input buffer.

Attempt A1 moved each port-fed register's clock up the tree, one buffer level
at a time and never across a gate, until it arrived no later than the mean.
Registers on a shared leaf first took a buffer of their own, and a step that
made the port registers later in sum was taken back. It changed the loader's
hold buffers from 394 to 384 at ``11_repair`` and cost the load stream 11 ps
of setup, so it is not in the flow. In the grade's base the loader stays up to
2.3 ps and the sorter's fill registers up to 3.5 ps after the mean at FF,
which misses the design review's target of no later than the mean by that
much. The hold buffers on port-fed registers fell from 806 to 408 and all hold
buffers from 1,685 to 831, with the grade's new tree and repair.

ECO revision of the grade
-------------------------

The grade's ECO revision applies ``eco/*.patch`` and then
``eco/metal/*.patch`` to a copy of the sources with the grade's design file
(``make GRADE=1100 metal-source``), and the ECO flow takes that copy onto the
routed grade top. Its stages spend the allowance that the base kept, so
``ring_release_q`` and ``kept_q`` take the SDC's 30 ps alone there, and its
repair runs at the default effort.

.. list-table::
   :header-rows: 1

   * - base
     - ECO repair setting
     - ECO setup after routing, or after repair where not routed (flow)
     - cells added, removed
   * - A0 (no margin at ``kept_q``, 90 ps at ``ring_release_q``)
     - base margins kept in the ECO
     - −133.5 ps, ``u_lane_2/res_valid`` into ``ring_release_q[2]``
     - 130, 29
   * - A1
     - margins spent
     - +15.3 ps
     - 169, 29
   * - E4
     - margins spent
     - −90.3 ps
     - 134, 34
   * - E4
     - margins spent, ends in reach closed, at default and at high effort
     - −103.8 ps after repair, as above (every setup repair taken back)
     - 31 at repair
   * - E4
     - margins spent, 1% of period priced at 20% of area
     - −100.5 ps after repair (every setup repair taken back)
     - 31 at repair
   * - E4
     - margins spent, ends in reach closed, setup repair without hold checks
     - +17.8 ps
     - 146, 34

On E4 the repair log named the cause: each setup repair was taken back
because it cost hold slack (once at WNS +2.8 ps). On global
routes the base's scan paths into ``u_dispatcher.u_lane_issue.jq_mask`` and
``u_control.last_age`` read up to 12.9 ps short of hold, where the extracted
wires give them +5.2 ps, and any change near them counted against the repair.
The ECO's repair stage now lays a hold false path on every register's data
pins for the setup repair only, takes it off for the hold repair, and the
route stage repairs hold again on the extracted wires. The 1.0 GHz ECO does
not set it, and its layout stays byte-equal with release 1.3's.

Sign-off with ``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``plb_lane_1100``
     - ``plb_top_1100``
     - ``plb_top_1100_eco``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - setup at SS, ``func`` / ``shift``
     - +32.7 / +9,123.7 ps
     - +73.4 / +439.1 ps
     - +18.4 / +418.8 ps
   * - hold at FF
     - +7.4 ps
     - +5.9 ps
     - +5.9 ps
   * - cells added or moved (sign-off ``goals``)
     -
     -
     - 146 (at most 250), 34 removed
   * - power, IR drop
     - 19.06 mW, 0.51%
     - 143.15 mW, 1.35%
     - 142.68 mW, 1.34%

Own checks of the grade (``make GRADE=1100 own-checks``, ``flat-timing`` and
``eco-own-checks``), all passed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - flat timing, setup at SS / hold at FF
     - +30.3 / +2.0 ps
     - +17.8 / +1.5 ps
   * - SLVT
     - lane 15.5%, top 9.9%
     - top 10.0%
   * - idle power
     - 3.26% (1.462 against 44.772 mW)
     - 3.27% (1.463 against 44.721 mW)
   * - scan chains
     - lane 1,270 x 2, top 2,378 to 2,379 and 311
     - chain 8 of 313
   * - spares
     - top 34 groups, farthest register 39.7 um; lane 27.6 um
     - untouched (sign-off ``frozen``)

Not run for the grade: ``signoff run --release``, ``make handoff`` and a
``make signoff`` of both grades from a fresh clone with its time.

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``e664902`` with an empty
build folder and the locked files in reach, both chains side by side, from
02:58. It was started late in the session as a trial of the two chains and
the sign-off lock, not as the release run. The lines that it had printed
when this record was written:

::

   SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS plb_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS plb_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS plb_top_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

At 05:24, after 2 h 26 min, ``plb_top_metal`` held the sign-off lock, the
grade ECO's own checks were running, and the metal revision's own checks and
the DEF comparison had not run. The run was stopped there before landing, so
its time to the end and its last lines are not known. The 1.0 GHz grade's own
checks and its ECO's own checks had passed, and so had the grade base's.

Its seven routed DEFs equal those of the integration build byte for byte,
and the 1.0 GHz grade's four equal release 1.3's. The own checks that had
finished gave the integration build's figures: flat timing +35.7 / +5.2 ps
(1.0 GHz) and +30.3 / +2.0 ps (1.1 GHz), idle power 3.08% and 3.26%.
