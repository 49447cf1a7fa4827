Base revision 1.3
=================

Base revision 1.3 keeps release 1.2's RTL and outline and adds spare cell
groups to both levels (run record *Spare cells in both levels*). This record
covers the two findings of release 1.2's review that the base takes (the SRAM
clocks and the hold correlation between the flow and sign-off), the two setup
margins that the new netlist asked for, and the figures of the base as built.

SRAM clocks
-----------

Each SRAM clock pin hung from a buffer of its own below its nearest register
leaf, and the cluster, exclusion and bounds memories one level higher. On base
1.2's placement, timed at the tree stage, the ring banks were clocked 28 to
74 ps after the registers that feed their inputs, and the exclusion memory and
the column table about 20 ps after::

   u_compactor.g_bank[1].u_ring.u_macro rclk   writers' mean 292.8, SRAM 366.7 ps (FF)
   u_bus.u_exclusion.u_macro clk               writers' mean 265.7, SRAM 289.2 ps (FF)

The tree stage now moves each SRAM's own buffer up the tree, one buffer level
at a time and never across a clock gate, until the SRAM is clocked no later
than the mean of its writers' clock arrivals (``sram_clock_by_writers``). The
memories went one to three levels up. The attempt was judged at the tree stage
and on the routed top, on base 1.2's netlist and placement with nothing else
changed but the extraction below (commit ``3abe0bd``), against base 1.2:

.. list-table::
   :header-rows: 1

   * - figure (sign-off parasitics, SS for setup, FF for hold)
     - base 1.2
     - SRAMs clocked by their writers
   * - hold buffers inserted at the tree stage
     - 1,934
     - 1,035
   * - hold buffers on the routed top (SRAM pins, logic)
     - 1,653 (362, 875)
     - 915 (64, 435)
   * - setup into SRAM inputs
     - +172.5 ps
     - +77.7 ps
   * - hold into SRAM inputs
     - +3.3 ps
     - +5.2 ps
   * - setup on SRAM read paths
     - +82.9 ps
     - +49.9 ps
   * - hold on SRAM read paths
     - +173.3 ps
     - +156.6 ps
   * - list loop (flow, extracted wires)
     - +155.4 ps
     - +113.4 ps
   * - sign-off setup, hold (``slack``)
     - +83.2, +2.7 ps
     - +46.3, +5.2 ps
   * - placed cells
     - 45,097
     - 44,330

Hold buffers fell by 738 and every figure kept its margin, so the change is
kept. The list loop lost 42 ps, close to the 34 ps that the review foresaw, and
keeps 53 ps over its floor of 60 ps. The read paths lost setup rather than
gaining it. The worst of them still runs from the bounds z memory into the box
test; why its capture register lost more than the memory gained was not
traced.

Hold correlation
----------------

Sign-off read the worst hold path at FF of base 1.2 at +2.7 ps, where the flow
showed its 5 ps margin. The same path, from a sorter register into the scan
input of ``lane_rst_n[2]``, timed in the flow's report session:

.. list-table::
   :header-rows: 1

   * - parasitics
     - launch clock at CLK
     - capture clock at CLK
     - slack
   * - layout tool's extraction (flow)
     - 222.4 ps
     - 264.9 ps
     - +9.7 ps
   * - layout tool's extraction, cut resistances set as sign-off sets them
     - 222.4 ps
     - 264.9 ps
     - +9.7 ps
   * - sign-off's SPEF read into the flow's session
     - 228.0 ps
     - 277.0 ps
     - +2.7 ps

The term that differs is the clock nets' wire capacitance. The layout tool's
own extractor reads it up to a tenth lower than OpenROAD's extraction, which
sign-off runs (``clkbuf_3_0__f_clk`` drives 33.0 fF against 36.6 fF, and the
long branch ``clkbuf_4_0_0_clk`` takes 50.4 ps against 56.1 ps), and the
capture branch is the longer of the two. Cut resistance is not the term. The
flow can model it exactly: the routed stages (last repair, final and loop
reports, census, the ECO's route stage and the metal revision's) now write a
DEF and extract it with OpenROAD (``flow/extract_rcx.tcl``), with the cut
resistances taken from the platform's via values. On base 1.2's routed top
that gave a SPEF equal to sign-off's after its header, and on the attempt
above the flow's FF hold of +5.2 ps equalled sign-off's +5.196 ps. The hold
margin of the last repair stage is now the margin that sign-off sees.

Setup margins for the new netlist
---------------------------------

The lane's spares change its timing views, and the top's synthesis against
them gave a new netlist. Two paths then missed:

- ``ld_tvalid`` into ``u_loader.ld_tready_q``: the gate that joins the port's
  valid with the core's START was placed mid-die beside START's register, and
  repair ended 104 ps short (``-4.6 ps`` on the routed top). The register
  keeps 50 ps more setup margin in placement and repair.
- The ECO on that base missed by 50.5 ps at SS from the box test's stage 2
  registers into ``u_dispatcher.ring_release_q``, which the ECO loads with
  ``4 + D`` less the survivor count, with the capture register clocked 60 ps
  before the launch. The register now keeps the ECO's 60 ps in the base, as
  the list loop's registers do.

The second margin changed global placement, and legalization then kept
moving the spare group added for one register (``u_core_reset_sync.stages[0]``)
about 45 um away. Such registers are now
reported at global placement, and the 50 um rule is judged on the final
layout, where the farthest register lies 37.6 um from a group.

Base revision 1.3
-----------------

The base as signed off, from commit ``41f92db`` (integration build; record
runs ``signoff run signoff/plb_lane.toml --record`` and ``signoff run
signoff/plb_top.toml --record``, which ended ``SIGNOFF PASS plb_lane: 28
passed`` and ``SIGNOFF PASS plb_top: 29 passed``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - base 1.3
   * - top placed cells (spares)
     - 45,097
     - 45,288 (525)
   * - hold, timing-repair, design-rule buffers
     - 1,653, 2,511, 2,911
     - 1,678, 2,408, 2,701
   * - top cell area, power with the lanes
     - 7,293.8 um2, 135.60 mW
     - 7,317.1 um2, 135.62 mW
   * - lane placed cells, cell area, power
     - 16,390, 2,512.5 um2, 17.96 mW
     - 16,534, 2,528.3 um2, 18.00 mW
   * - flow: setup at SS, hold at FF, list loop
     - +78.7, +5.0, +155.4 ps
     - +37.8, +5.1, +123.1 ps
   * - sign-off: top setup at SS, hold at FF
     - +83.2, +2.7 ps
     - +38.4, +5.1 ps
   * - sign-off: lane setup at SS, hold at FF
     - +30.6, +6.8 ps
     - +36.0, +7.8 ps
   * - flat timing: setup at SS, hold at FF
     - +30.3, +2.7 ps
     - +35.7, +5.2 ps
   * - SLVT share: lane, top
     - 14.1%, 9.5%
     - 15.1%, 7.7%
   * - static IR drop: lane, top
     - 0.25%, 1.28%
     - 0.27%, 1.28%
   * - idle power
     - 2.99%
     - 3.08%

The hold buffers did not fall on the new netlist as they did on release 1.2's:
768 of them sit on the loader's capture registers and the sorter's fill
registers, whose data comes straight from ``ld_tdata`` with a minimum input
delay of 0 ps. At FF those registers are clocked at 274.8 and 275.0 ps on
average, against 269.4 ps for the sorter network's and 268.1 ps for the
dispatcher's (sign-off's parasitics). The SRAM inputs take 70 (362 in release
1.2). On the first build with spares, before the ring release margin, the same
flow gave 775 hold buffers.

Where the port-fed buffers come from
------------------------------------

The SDC counts the port delays from one register's clock pin, the one that
lies nearest the mean clock arrival at every corner (``-reference_pin``). A
report of the worst port-fed hold path at FF on the tree stage's database
(placement parasitics, ``report_checks -path_delay min -format
full_clock_expanded``) shows the two ends:

.. list-table::
   :header-rows: 1

   * - tree stage at FF
     - reference register, clock arrival
     - ``u_loader.captured[177]``, clock arrival
     - gates on the capture clock
   * - base revision 1.3
     - ``u_dispatcher.u_box_test.stage2_cross[59]``, 238.7 ps
     - 280.0 ps
     - the loader's unit gate, then the capture enable's gate
   * - base 1.3 without the ring release margin
     - ``u_sorter.u_network.stage_valid[0]``, 252.5 ps
     - 287.4 ps
     - the same

The loader's capture registers hang behind two clock gates, the loader's own
and the one that synthesis made for the capture enable, so they are clocked 35
to 41 ps after the reference register. With the port's 0 ps, the input buffer's
15 ps, 8 ps of hold uncertainty and about 5 ps of hold time, each ``ld_tdata``
bit needs about 30 ps of delay, which the repair gives as one to three hold
cells. The tree stage's repair met a worst miss of −30.7 ps at
``u_loader.captured[179]`` and inserted 1,435 hold buffers on base 1.3.
Built again without one of the two placement margins of base 1.3, everything
else equal, the tree stage inserted:

.. list-table::
   :header-rows: 1

   * - tree stage
     - endpoints missing hold before repair
     - worst miss
     - hold buffers inserted
   * - base revision 1.3
     - 1,487
     - −30.7 ps, ``u_loader.captured[179]``
     - 1,435
   * - without the ``u_loader.ld_tready_q`` margin
     - 1,201
     - −29.7 ps, ``u_loader.captured[177]``
     - 906
   * - without the ``u_dispatcher.ring_release_q`` margin
     - 1,070
     - −30.3 ps, ``u_loader.captured[62]``
     - 848

The worst miss is the same in all three: the loader's capture registers need
their hold cells whichever tree is built, and the count moves by several
hundred with placement, which moves the reference register and the other
port-fed registers against it. These builds went up to global routing only and
are not in the flow. Clocking the port-capture registers ahead of their enable
gate, or counting the port budgets from the capturing branch, would change the
base revision and its sign-off; neither was tried.
