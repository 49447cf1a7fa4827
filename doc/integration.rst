swansea-plb integration notes
=============================

The block is one pair-list builder of the chip's sixteen. It sits two blocks
away from the integrator, which sends the atoms, and abuts the force
pipelines, which take the list. It ships in two revisions, and both are signed
off in release 1.2. The ECO revision drops list entries whose interaction mask
is all zero and reports the drop in ``STATUS``. It is a functional ECO on the
routed base top, so both revisions have the same ports, pins, outline, lanes,
macros and clock tree. These notes give what the chip needs to place,
connect, time and program the block. Everything up to the section *ECO
revision* describes the base revision.

Unless a table says otherwise, the figures come from the runs of release 1.2
(section *Release 1.3* gives release 1.3's),
whose layouts the files of release commit ``f5f94d2`` build:

- Base top: the routed top after its last repair stage and its record run
  ``signoff run signoff/plb_top.toml -j 6 --record`` (run record *Top area
  recovery*).
- Lane: the layout of release 1.0, which is unchanged, and its run ``signoff
  run signoff/plb_lane.toml``, made again in release 1.1.
- ECO top: the ECO database on that base and its record run (section *ECO
  revision*).

``make signoff`` from a fresh clone of the release commit, and ``signoff run
--release`` on each configuration in a second one, rebuilt the layouts and
ended SIGNOFF PASS at every level of both revisions (run record *Release
1.2*). Where a figure comes from a timing query of these
notes rather than from sign-off, the query read the sign-off run's netlist and
extracted wires, one corner a session.

Outline and pins
----------------

The top is a 2:1 rectangle with the four lanes in a 2 x 2 block in its middle.
The load stream enters on the west edge, the list and the credit return leave
and enter on the east edge, and APB, scan, clocks and resets are on the south
edge. Pins on the west and east edges are on M4, and pins on the south edge
are on M5.

.. list-table:: Outline
   :header-rows: 1

   * - level
     - die (um)
     - signal routing
     - supply pins
   * - top (``plb_top``)
     - 377.136 x 189.270
     - M2 to M7
     - VDD and VSS on M7, 35 shapes each
   * - lane (``plb_lane``)
     - 116.910 x 78.300
     - M2 to M6
     - VDD and VSS on M6, 15 shapes each

.. list-table:: Top pins (routed top, die coordinates)
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span (um)
   * - ``ld_*``
     - 293
     - west
     - M4
     - y 94.67 to 135.18
   * - ``lst_*``, ``crd_return``
     - 263
     - east
     - M4
     - y 53.00 to 83.24
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 22
     - south
     - M5
     - x 158.41 to 196.04
   * - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - south
     - M5
     - x 301.74 to 309.61

The stream and list pins face the gaps between the memory columns of the west
and east strips. The clock, reset and scan pins stand below the vertical
channel between the lane columns, where the clock root climbs, and the APB
pins at the west end of the east strip's south edge.

Every lane pin is on the lane's north edge on M5. The south row of lanes is
placed as drawn (``u_lane_0`` at x 55.968 um, ``u_lane_1`` at x 184.848 um,
both at y 10.26 um) and the north row is mirrored about x (``u_lane_2`` and
``u_lane_3`` at y 100.56 um), so every pin edge faces the 12.0 um horizontal
channel. The vertical channel is 11.97 um wide.

.. list-table:: Lane pins (lane coordinates)
   :header-rows: 1

   * - ports
     - pins
     - span along the north edge (um)
   * - ``bus_*``
     - 331
     - x 2.41 to 67.79
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - 5
     - x 70.19 to 70.57
   * - ``scan_out``
     - 2
     - x 79.12 to 79.21
   * - ``jq_*``, ``res_*``
     - 39
     - x 86.60 to 90.25

Clocks
------

- ``clk`` is the 1.0 GHz core clock, an eighth of the 8.0 Gb/s HBM3E pin
  rate. ``pclk`` is the 100 MHz APB clock and may have any phase or frequency
  relation to ``clk`` up to 100 MHz.
- In scan shift both clocks run at 100 MHz.
- The top's tree drives the top's registers, its 12 SRAMs and the four lane
  clock pins. Each lane has a tree of its own, and the top's tree counts the
  lane view's clock latency when it balances the lane clock pins.
- The constraints take 30 ps of setup and 8 ps of hold uncertainty on both
  clocks, 5% on-chip variation on cells and wires, and 10% on SRAM arcs.

The table gives the clock insertion delay from each clock port, midway
between the early and late arrival. The means at the registers are those of
sign-off's clocks check, the top's from the top's run and the lane's from the
lane's run. They are the reference of every port budget. The arrivals at the
lane clock pins come from a timing query on the top's netlist and extracted
wires, which gives the same means at the top's registers as sign-off to within
0.1 ps.

.. list-table:: Clock insertion delay (ps)
   :header-rows: 1

   * - corner
     - ``clk``, mean at the top's registers
     - ``clk`` at the lane clock pins
     - ``clk`` inside a lane, mean at its registers
     - ``pclk``, mean at the registers
   * - SS
     - 416.6
     - 244.4 to 252.0
     - 211.0
     - 181.1
   * - TT
     - 310.5
     - 178.8 to 186.5
     - 150.5
     - 133.5
   * - FF
     - 251.2
     - 142.4 to 149.9
     - 117.4
     - 106.3

``u_lane_1`` and ``u_lane_3`` get the clock about 7.6 ps after ``u_lane_0``
and ``u_lane_2`` at SS. A lane's registers therefore see ``clk`` 455.4 to
463.0 ps after the port at SS, 39 to 46 ps after the mean of the top's own
registers. Sign-off's clocks check reads a port skew of 27.0 ps at the top's
``clk`` port registers and 6.5 ps at the lane's (limit 50 ps), 3.4 ps at the
top's ``pclk`` port registers (limit 500 ps), and a worst clock slew of
37.6 ps at the top and 43.4 ps in a lane (limit 60 ps).

The chip should treat the ``clk`` pin as a clock sink with about 417 ps of
insertion delay at SS (311 ps at TT, 251 ps at FF), and the ``pclk`` pin with
181 ps at SS. The timing views give the spread (section *Timing model*).

Port budgets
------------

A budget is the delay outside the block, counted from the clock edge at the
mean arrival at the block's registers, so it holds no clock latency of the
chip. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every port carries
a 5 fF load. Every minimum delay is 0, so hold is checked with no delay
outside the block. The same budgets apply in shift mode, with ``clk`` at
10 ns. Sign-off met every budget in both modes at every corner.

.. list-table:: Top
   :header-rows: 1

   * - ports
     - clock
     - budget (max)
   * - ``ld_tdata``, ``ld_tkeep``, ``ld_tuser``, ``ld_tlast``, ``ld_tvalid``
     - ``clk``
     - input 450 ps
   * - ``ld_tready``
     - ``clk``
     - output 450 ps
   * - ``lst_valid``, ``lst_data``, ``lst_keep``, ``lst_last``
     - ``clk``
     - output 350 ps
   * - ``crd_return``
     - ``clk``
     - input 350 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``pclk``
     - input 4 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - output 4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - input and output 450 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - input and output 4 ns
   * - ``scan_en``, ``test_mode``
     - ``clk`` and ``pclk``
     - input 450 ps and 4 ns, held constant in each mode
   * - ``rst_n``, ``presetn``
     -
     - none, bounded from the port (section *Timing exceptions*)

The ``ld_tready`` budget is ours, because the integrator is the same two
blocks away as for the stream's inputs. ``ld_tready`` and ``lst_valid`` are
each a register ANDed with ``rst_n``, and ``apb_pready`` a register ANDed with
the register file's reset, so these three also have a path from their reset
port.

The lane's budgets split each cycle between the top and the lane, because
every lane port is registered on both sides. The top takes 650 ps for its
register's clock-to-output and up to 250 um of repeated channel wire, and the
lane the remaining 350 ps.

.. list-table:: Lane
   :header-rows: 1

   * - ports
     - budget (max)
   * - ``bus_*``, ``jq_*``, ``rst_n``, ``scan_en``, ``scan_in``
     - input 650 ps
   * - ``res_*``, ``scan_out``
     - output 650 ps

Resets
------

Each reset asserts asynchronously and is released through its own two-flop
synchronizer. The lengths below count clock periods (synchronizers, the
lanes' copy of the core reset, the unit clock gates and the crossing of each
reset into the other domain), so they assume both clocks running. Both resets
must be asserted together at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum
     - as it asserts
     - after it is released
   * - ``rst_n``
     - ``clk``
     - 40 ``clk`` periods and 4 ``pclk`` periods, whichever is longer (40 ns with ``pclk`` at 100 MHz)
     - ``ld_tready`` and ``lst_valid`` fall at once, the build is aborted, the ring is emptied and the credit counter returns to 0
     - ``ld_tready`` stays low until a START, and ``crd_return`` pulses count from cycle 2
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` periods (40 ns at 100 MHz)
     - ``apb_pready`` falls at once, and every register returns to its reset value
     - an APB access waits until edge 2, when the register file leaves reset

The list receiver must be reset with ``rst_n``, because that reset drops the
beats in flight and the credits that the receiver owed, and the next START
loads the programmed credit count afresh. A reset of one domain alone, and the
cycles after a release, are specified in the interface notes (*swansea-plb
interface*, sections Resets and Release timing).

In shift mode ``test_mode`` takes both resets past their synchronizers, so
the tester must hold the resets still while it shifts.

Capacity
--------

A domain holds at most 256 clusters after padding and 256 columns (a grid of
up to 16 by 16). Every column pads to a multiple of four atoms, so 1,024 atoms
fit only when every column holds a multiple of four. A larger domain is
refused with a load error and produces no list, so the domain decomposition
must keep each builder's share inside both limits.

The half shell reaches one column, so the buffered cutoff must not exceed the
column width in x and y or the box length in z. A START that breaks this is
refused.

Cluster numbering
-----------------

Clusters are numbered in stream order, ``ceil(n/4)`` for a column of n atoms,
with atoms ranked by z and ties by stream position. The integrator and the
force pipelines must number clusters by the same rule, because exclusion
records are given in cluster terms, and a pair's exclusions are recorded under
the cluster that the half-shell rule makes its i.

Programming
-----------

#. Write ``GRID``, ``BOX_XY``, ``BOX_Z``, ``RLIST`` and, once after each core
   reset, ``CREDITS``.
#. Write START and stream the domain.
#. Poll ``STATUS`` until BUSY is clear, then read DONE, LOAD_ERROR and the
   statistics.

Timing exceptions
-----------------

Sign-off reads each level's constraints in two modes, ``func`` and ``shift``
(the shift constraints set the mode and read the same file). The top then
holds eight path exceptions and four case analyses, which sign-off counts as
12 exceptions with 3,086 excepted endpoints: 504 in ``func`` and 2,582 in
``shift``, summed over the path exceptions. The lane holds only its two case
analyses and has no excepted endpoint. Two more bounds apply only when the
layout's own runs leave the scan controls free (``scan_free``), and sign-off
never reads them.

The top's endpoints were counted on base revision 1.1 at the slow corner. Base
revision 1.2 has the same RTL and constraints, and sign-off counts the same
3,086 excepted endpoints in it. The
lane's were counted in release 1.0 on the same lane layout. The count of
every path exception in each mode is sign-off's. A timing query that selects
the setup paths from each bound's ``-from`` and ``-to`` objects and counts
their distinct endpoints gives the same counts in both modes. For a case
analysis, the query counts the endpoints of the paths from the port with the
scan controls left free. The reset ports carry no input delay and so have no
hold path of their own, and sign-off counts their hold false paths at the
endpoints of the matching bound.

.. list-table:: Top (``plb_top.sdc``)
   :header-rows: 1

   * - constraint
     - mode
     - endpoints, func / shift
     - what they are
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - func
     - 9,748
     - scan enables of 9,182 scan flops and 562 clock gates, ``scan_en`` of the four lanes
     - Functional mode holds the scan enable low.
   * - ``set_case_analysis 0 [get_ports test_mode]``
     - func
     - 1,044
     - 1,037 register D pins and 6 clock gate enables reached through the two reset bypass cells, and ``apb_pready``
     - Functional mode takes the resets through their synchronizers.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - shift
     - 9,748
     - as in func
     - Every flop loads from its scan input.
   * - ``set_case_analysis 1 [get_ports test_mode]``
     - shift
     - 1,044
     - as in func
     - The resets pass their synchronizers.
   * - ``set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]`` (1 ns in func, 10 ns in shift)
     - both
     - 5 / 747
     - func: the core reset synchronizer's two reset pins, ``ld_tready`` and ``lst_valid``, one input of the reset bypass cell. Shift: the two reset pins and the two ports, and through the bypass 737 register D pins (synchronous resets, the lanes' reset copies among them) and 6 clock gate enables.
     - The reset asserts asynchronously and leaves through its own synchronizer, so its paths are bounded to one clock period.
   * - ``set_false_path -hold -from [get_ports rst_n]``
     - both
     - 5 / 747
     - as above
     - A reset input has no edge to refer a hold check to.
   * - ``set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]`` (10 ns)
     - both
     - 4 / 303
     - func: the APB reset synchronizer's two reset pins, ``apb_pready``, one input of the reset bypass cell. Shift: the two reset pins and ``apb_pready``, and through the bypass the D pins of 299 registers of ``plb_regs`` and of the first flop of the APB reset level synchronizer in ``plb_control``.
     - As for ``rst_n``, bounded to one ``pclk`` period.
   * - ``set_false_path -hold -from [get_ports presetn]``
     - both
     - 4 / 303
     - as above
     - As for ``rst_n``.
   * - ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]``
     - both
     - 113 / 112
     - D pins in ``plb_control``: 111 registers that capture the held configuration at START, and the first flops of the START toggle and APB reset level synchronizers (the latter not in shift, where it is bypassed)
     - Every crossing ends in a two-flop synchronizer or in a register loaded behind one. One ``clk`` period keeps the skew between the bits of a held word well inside the synchronizer's two cycles.
   * - ``set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]``
     - both
     - 130 / 129
     - D pins in ``plb_regs``: 120 statistics, 5 error cause and 1 load error capture registers, and the first flops of the busy, done, credits-loaded and core reset level synchronizers (the last not in shift)
     - As from ``pclk`` to ``clk``.
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - both
     - 113 / 112
     - as the bound from ``pclk`` to ``clk``
     - The two clocks have no fixed phase.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - both
     - 130 / 129
     - as the bound from ``clk`` to ``pclk``
     - The two clocks have no fixed phase.
   * - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_en test_mode}]``
     - layout only
     - 10,792
     - the pins of the two case analyses above
     - The scan controls switch only with both clocks at the shift period.

.. list-table:: Lane (``plb_lane.sdc``)
   :header-rows: 1

   * - constraint
     - mode
     - endpoints
     - what they are
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - func
     - 2,629
     - scan enables of 2,540 scan flops and 89 clock gates
     - Functional mode holds the scan enable low.
   * - ``set_case_analysis 1 [get_ports scan_en]``
     - shift
     - 2,629
     - as in func
     - Every flop loads from its scan input.
   * - ``set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]``
     - layout only
     - 2,629
     - as in func
     - The scan enable switches only at the shift period.

Base revision 1.1 has 14 more excepted endpoints than release 1.0 (3,072).
They all come from the ``rst_n`` bound and its hold false path in shift mode,
7 each: the D pins of the new registers ``u_compactor.kept_q[3:0]`` and
``u_dispatcher.ring_release_q[2:0]``, which reset synchronously and so sit
behind the reset bypass. The case analyses reach the same seven D pins
(1,044 against 1,037) and the scan enables of all eight new flops (9,748
against 9,740).

The layout-only bounds are the only exceptions inside one clock: they relax
``clk`` paths from the scan controls to 10 ns. No proof or testbench assertion
covers them. Sign-off reads the constraints without them and times the same
paths in both modes, with the controls constant in ``func`` and at the 10 ns
period in ``shift``.

The reset ports carry no input delay, so the reset bounds are their only
setup constraint. In ``func`` sign-off reads a recovery slack of 796 ps at SS
from ``rst_n`` to its synchronizer. The clock-to-clock bounds rest on the
synchronizers of the design plan (section *Crossings*). Sign-off's crossing
check passed in the base top's record run with no crossing outside its list. It
searches functional mode only.

Timing model
------------

``make handoff`` writes each level's Liberty view at SS, TT and FF from the
final database, one corner a session, with the tree propagated and the wires
extracted. The view is written from the level's functional constraints in the
form that the layout reads: no driving cell, the scan controls free (no case
analysis) and the layout-only 10 ns bound on them. It therefore holds the arcs
of both modes at once. The figures in this section are read from the top's
three views of base revision 1.2, which ``make handoff`` wrote one corner a
session, by ``make timing-model`` (``scripts/liberty_arcs.py``). Each arc's
figure is the worse of its rising and its falling table, the largest entry of
either; release 1.1 read the rising tables alone, and some falling tables are
worse (``rst_n`` to ``pclk`` setup: 120.8 ps falling against 88.5 ps rising in
release 1.1's SS view). ``build/handoff/<revision>/plb_top/arcs_<corner>.tsv``
lists every arc so.

- The clock tree paths of ``clk`` run from 338.9 ps (the least entry of the
  minimum path's tables) to 556.4 ps (the largest of the maximum path's) at
  SS, 258.4 to 417.3 ps at TT and 210.8 to 339.0 ps at FF, and those of
  ``pclk`` from 129.4 to 214.2, 98.6 to 167.5 and 81.0 to 138.1 ps.
- ``rst_n`` and ``presetn`` have setup arcs to both clocks and no hold arc.
- ``ld_tready`` and ``lst_valid`` have a combinational arc from ``rst_n``, and
  ``apb_pready`` from ``presetn`` and from ``test_mode``.
- ``scan_en`` has a setup of 2,402.8 ps to ``clk`` at SS, which only the
  shift period meets.

The model leaves out every path exception with ``-through`` or ``-to``. Here
those are the four exceptions between ``clk`` and ``pclk``. Inside the block
they cover only register-to-register crossings, which the model does not hold
and which sign-off checked in the block. At the boundary, the views hold arcs
from four ports into registers of the other clock (table below).

- ``scan_en`` and ``test_mode`` are timed on ``clk`` and reach ``pclk``
  registers. The block's constraints waive the hold check of these paths, and
  the model keeps it.
- ``rst_n`` and ``presetn`` reach the first flop of the other domain's reset
  level synchronizer through the test-mode bypass. The block times these paths
  only in shift mode, under its reset bounds, and the model gives them in
  every mode.

In both cases the model is tighter than the block's own constraints.

.. list-table:: Arcs into the other clock's registers (SS view, ps)
   :header-rows: 1

   * - port
     - setup
     - hold
   * - ``scan_en`` to ``pclk``
     - 1,643.7
     - −168.7
   * - ``test_mode`` to ``pclk``
     - 974.6
     - 60.1
   * - ``rst_n`` to ``pclk``
     - 145.3
     -
   * - ``presetn`` to ``clk``
     - 330.0
     -

A user of the views should therefore do as follows.

- Time the block in the same two modes, with ``scan_en`` and ``test_mode``
  held by case analysis in each, as the block's own constraints hold them.
  The arcs from those two ports then drop out.
- Bound ``rst_n`` and ``presetn`` from their source to one period of their
  own clock, ignoring clock latency, as the block does.
- Take the crossings between ``clk`` and ``pclk`` inside the block as signed
  off, since the views cannot show them.

The first point was checked in release 1.1, not again on the views of 1.2, on a
chip netlist that holds only the top's SS view, with ``clk`` at 1 GHz and
``pclk`` at 100 MHz. With the scan controls
free and timed on ``clk``, ``scan_en`` misses setup by 1,521.2 ps to ``clk``
and by 745.3 ps to ``pclk``, and ``test_mode`` by 230.3 ps to ``pclk``. With
both held by case analysis, no path from them is timed.

Power and IR drop
-----------------

Sign-off measures power on the sustained workload of the testbench (run
``test=workload``, 7,222.5 ns) at the typical corner, with activity from a
simulation without cell delays, so glitch power is left out. The top counts
each lane with the power of the lane's own run. The static IR drop is
computed with ideal supplies at the level's own top-layer supply pins, so the
chip's drop up to the top's M7 pins comes on top of these figures. The drops
of the two levels add, and the 3% budget of each rail is shared out as 1.0%
to the lane and 2.0% to the top.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - SRAMs (mW)
     - standard cells (mW)
     - static IR drop, worst rail
     - share of the 3% budget
   * - lane
     - 17.96
     - 12.67
     - 5.29
     - 0.255% (1.78 mV on VSS)
     - 1.0%
   * - top, its own
     - 63.76
     - 54.59
     - 9.17
     - 1.277% (8.94 mV on VSS, at the ring memory ``u_compactor.g_bank[0]``)
     - 2.0%
   * - top with its four lanes
     - 135.60
     -
     -
     - 1.53%, both levels added
     - 3.0%

Estimates
---------

Every SRAM of both levels (the kit's ``fakeram`` and ``fakeregfile`` macros)
has a typical view only, which serves every corner. The constraints give its
arcs a 10% derate at every corner. Every path that starts or ends at an SRAM
pin is therefore an estimate, and sign-off says so for each level. The SRAMs'
power is their view's typical power plus the per-macro figure of the locked
limits (2.0 mW per 256x64, 1.2 per 256x32, 3.5 per 256x128, 3.0 per 64x256
and 1.6 per 128x64), so the SRAM columns above, the totals that hold them and
the IR drops are estimates too.

ECO revision
------------

The ECO revision is the base revision's routed top with a scripted functional
ECO (*swansea-plb design plan*, section ECO revision). Its ports, pin
positions, outline, lanes, macros, clock tree and constraints are those of the
base revision. It adds one flop, the DROPPED flag ``u_regs.dropped``, on the
``pclk`` leaf of ``u_regs.load_error`` and in scan chain 8 ahead of it. The
requirements allow at most 250 top cells added or moved, and the ECO adds 156,
removes 18 and moves none. The lanes are the base revision's lanes, with the
same GDS and views. The top's GDS, abstract and timing views come from the ECO's
own database.

The force pipelines must approve this revision, because their per-cluster
entry counts change, and both revisions ship. What a list receiver sees:

- A lane result whose merged mask is all zero is dropped, so every listed
  entry has a nonzero mask. The list is the base revision's list without the
  dropped entries, in the same order.
- Each i-cluster has as many entries as it has candidates with at least one
  listed pair, which is anything from 0 to the base revision's count. An
  i-cluster can have no entry at all.
- Kept entries pack the rows as before, and every row but the last is full.
  Each beat still takes one credit, and a list has fewer beats.
- The last beat follows the kept count (table below). An empty closing beat
  takes a credit as before.
- The cycle timing follows the ECO revision's advance rule, so beats can come
  earlier than in the base revision. The port rules (no ready, one
  ``crd_return`` pulse a cycle at most) are unchanged.

.. list-table:: Last beat of a list, ECO revision
   :header-rows: 1

   * - kept entries
     - last beat
   * - ``4m + r``, r from 1 to 3
     - row m with the r low ``lst_keep`` bits set, ``lst_last = 1``
   * - ``4m``, m at least 1, with or without dropped results after the last kept entry
     - one more beat after the m full rows, ``lst_keep = 0``, ``lst_last = 1``
   * - none (no candidate, or every result dropped)
     - a single beat, ``lst_keep = 0``, ``lst_last = 1``

What software sees:

- ``STATUS[5]`` is DROPPED. It is set at the done event of every build that
  dropped a result, in the same ``pclk`` cycle as DONE, and stays set through
  later builds. Only a write to ``STATUS`` with bit 5 set (write one to clear)
  or ``presetn`` clears it, and a set wins over a clear in the same cycle.
- Every write to ``STATUS`` completes without ``apb_pslverr``, where the base
  revision answers it with ``apb_pslverr``.
- ``STAT_ENTRIES`` counts the kept entries and ``STAT_EMPTY`` the dropped
  results, and for one domain their sum is the base revision's
  ``STAT_ENTRIES`` unless a counter stopped at its highest value.
  ``STAT_PAIRS`` and ``STAT_VISITS`` read as in the base revision.
  ``STAT_ISSUE_SPAN`` and ``STAT_BUILD_CYCLES`` can read lower.
- To see drops across several builds, software clears DROPPED once
  (write 0x20 to ``STATUS``) and reads it after the last build, where
  ``STAT_EMPTY`` describes only the last build.

The interface notes give the full rules (*swansea-plb interface*, section ECO
revision).

The ECO revision is checked by sign-off with its own configuration, on the
same constraints and limits, with the ECO's changes listed against the frozen
base top. The base revision's list loop must keep 60 ps of setup slack at SS
as the ECO's allowance, and the ECO's loop must keep 0 ps or more on its own
extracted wires. In release 1.2 the ECO's loop keeps 154.2 ps, 1.2 ps less
than the base's, and so takes almost none of the allowance. It adds
the dropped count on the path into a base register, ``ring_release_q``, which
is loaded a cycle early, so the loop's own logic stays the base revision's
(*swansea-plb design plan*, section Advance rule and S).

The figures below come from the ECO database built by ``make eco-route
eco-gds`` on base revision 1.2, from the files of release commit ``f5f94d2``,
and from the whole sign-off run on it, ``signoff run signoff/plb_top_eco.toml
-j 6 --record`` (run record *ECO revision: list loop closure and cell budget*,
section *Base revision 1.2*). That run gave ``SIGNOFF PASS plb_top_eco: 30
passed``. Every check passed,
among them frozen, equivalence with the patched RTL, gate-level runs of the
bench, slack in both modes at every corner, clocks, crossings, power, IR drop,
DRC, LVS and the cell budget. The frozen check found the ports, pins and their
order, the outline, the clock tree and the placement of every base cell
unchanged, apart from the new flop on the tree and the 18 removed cells that
the configuration lists.

.. list-table:: ECO revision figures
   :header-rows: 1

   * - figure
     - base revision 1.2
     - ECO revision 1.2
   * - sign-off
     - ``SIGNOFF PASS``, 29 checks passed (record run)
     - ``SIGNOFF PASS``, 30 checks passed (record run)
   * - list loop setup slack, SS (pass line)
     - +155.4 ps (at least +60 ps), the flow's loop report on the routed top
     - +154.2 ps (at least 0 ps), the flow's loop report on the ECO database
   * - top cells added, moved, removed
     -
     - 156, 0, 18 (at most 250 added or moved)
   * - synthesized cells, top (sign-off's count)
     - 36,183
     - 36,276
   * - placed cells, top (taps and fill apart)
     - 45,097
     - 45,235
   * - worst setup slack, ``func`` at SS
     - +83.2 ps
     - +35.5 ps
   * - worst setup slack, ``shift`` at SS
     - +296.7 ps
     - +295.8 ps
   * - worst hold slack, every mode and corner
     - +2.7 ps (FF)
     - +2.7 ps (FF)
   * - ``clk``, mean at the top's registers, SS / TT / FF
     - 416.6 / 310.5 / 251.2 ps
     - 418.8 / 312.4 / 252.8 ps
   * - ``clk`` at the lane clock pins, SS (timing query)
     - 244.4 to 252.0 ps
     - 244.7 to 252.3 ps
   * - ``pclk``, mean at the registers, SS / TT / FF
     - 181.1 / 133.5 / 106.3 ps
     - 181.8 / 134.0 / 106.6 ps
   * - port skew at the ``clk`` port registers, SS
     - 27.0 ps
     - 25.4 ps
   * - excepted endpoints (sign-off's count)
     - 3,086
     - 3,094
   * - power, top with its lanes (typical corner, sustained workload)
     - 135.60 mW
     - 135.22 mW
   * - static IR drop, top, VDD / VSS
     - 1.261% / 1.277%
     - 1.249% / 1.265%

The ECO's ``clk`` tree is the base's, but its rerouting moved some of the
tree's wires (run record *ECO revision: list loop closure and cell budget*,
section *Base revision 1.2*), so its arrivals differ by up to 2.2 ps.

The ECO's workload run reads the patched copy's testbench and cases and lasts
7,282.5 ns, against 7,222.5 ns in the base revision.

The ECO has 8 more excepted endpoints than the base revision (1.1 and 1.2), as counted
by sign-off, and the timing query of section *Timing exceptions* names them.
``u_regs.dropped`` joins the bound from ``clk`` to ``pclk`` and
its hold false path in both modes (131 and 130), and the ``presetn`` bound and
its hold false path in shift (304). The D pin of
``u_dispatcher.ring_release_q[3]`` joins the ``rst_n`` bound and its hold
false path in shift (748), because the core reset now reaches it through the
reset bypass and the ECO's new logic. The case analyses reach the
new scan enable (9,749) and these two D pins (1,046).

``make handoff`` writes the ECO top's abstract, its SS, TT and FF timing views
(each corner in a session of its own), its netlist and SPEF by corner from the
ECO database, beside the base revision's, in ``build/handoff/eco/plb_top``.
The views of release 1.2 hold at each corner the same 1,028 timing arcs in
both revisions, counted by pin, related pin and arc type (1,340 timing groups,
``make timing-model``), as release 1.1's did.

Release 1.3
-----------

Release 1.3 is commit ``ea4e0a8``. ``make signoff`` from a fresh clone of it,
and ``signoff run --release`` on each configuration in a second one, ended
SIGNOFF PASS for the lane and the three top revisions (run record *Release
1.3*). The sections above keep release 1.2's figures; the table at the end of
this section gives release 1.3's. It adds spare cell groups to both levels, which change no port, pin,
outline or constraint, and a third revision of the top, the metal revision:
the ECO revision's routed top with three changes made in metal and vias from
spare cells (*swansea-plb design plan*, section Metal revision). Its ports,
pin positions, outline, lanes, macros and constraints are the ECO revision's,
and its clock tree gains one sink, the CONFIG_REFUSED flop, on a ``pclk``
leaf. What software sees differs from the ECO revision in three points:

- ``ID`` reads 0x504C4203 (base and ECO revisions 0x504C4201).
- ``STATUS[6]`` is CONFIG_REFUSED, sticky, set by a START that the range check
  alone refuses and cleared by an accepted START or ``presetn``.
- On an open z axis (``GRID[10]`` clear) a START is no longer refused for
  ``RLIST > BOX_Z``.

The interface notes give the full rules (*swansea-plb interface*, section
Metal revision). ``make handoff`` builds the metal revision's views in
``build/handoff/metal/<level>`` as it does the other two revisions'.

Release 1.3's figures come from the ``--release`` runs of its second clone
(sign-off's ``clocks``, ``slack``, ``power`` and ``ir`` checks), each on its
own revision's netlist and extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - base top 1.3
     - ECO top 1.3
     - metal top 1.3
   * - ``clk``, mean at the level's registers, SS / TT / FF
     - 205.1 / 146.2 / 113.7 ps
     - 425.4 / 315.9 / 253.8 ps
     - 425.4 / 315.9 / 253.8 ps
     - 425.4 / 315.9 / 253.8 ps
   * - ``pclk``, mean at the registers, SS / TT / FF
     -
     - 153.4 / 106.9 / 81.5 ps
     - 153.1 / 106.8 / 81.4 ps
     - 153.1 / 106.8 / 81.4 ps
   * - port skew, worst clock slew
     - 11.0 ps, 43.3 ps
     - 16.3 ps, 26.9 ps
     - 16.2 ps, 26.9 ps
     - 16.2 ps, 26.9 ps
   * - worst setup slack, ``func`` / ``shift`` at SS
     - +36.0 / +9,036.0 ps
     - +38.4 / +468.8 ps
     - +15.2 / +464.7 ps
     - +15.2 / +464.7 ps
   * - worst hold slack, every mode and corner
     - +7.8 ps (FF)
     - +5.1 ps (FF)
     - +4.8 ps (FF)
     - +4.9 ps (FF)
   * - excepted endpoints (sign-off's count)
     - 0
     - 3,086
     - 3,094
     - 3,096
   * - power, typical corner, sustained workload
     - 18.00 mW
     - 135.62 mW with the lanes
     - 135.18 mW with the lanes
     - 135.18 mW with the lanes
   * - static IR drop, worst rail
     - 0.27% (1.92 mV)
     - 1.28% (8.94 mV)
     - 1.27% (8.86 mV)
     - 1.27% (8.86 mV)

With release 1.3 the chip should treat the ``clk`` pin as a clock sink with
about 425 ps of insertion delay at SS (316 ps at TT, 254 ps at FF), and the
``pclk`` pin with 153 ps at SS. The arrivals at the lane clock pins were not
measured again for release 1.3. The metal revision's two excepted endpoints
more than the ECO revision's are one endpoint counted under two exceptions:
the CONFIG_REFUSED flop's D input in shift mode, which ``presetn`` reaches
through the reset bypass, under its max delay and its hold false path (run
record *Metal revision*). At
each corner the three top revisions'
timing views hold the same 1,028 timing arcs as release 1.2's (``make
timing-model`` on the views of ``make handoff``).

Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade is the same block for a chip that runs ``clk`` at 909 ps.
Its pins, outline, lanes' outline, macros, power grid, port delays in
picoseconds, ``pclk``, modes and clock names are those of the 1.0 GHz grade,
and so are the timing exceptions, with the ``clk``-``pclk`` crossing bound at
one ``clk`` period, 909 ps. The lane's share of the lane ports is 289 ps of
909 (*swansea-plb design plan*, section Speed grade 1.1 GHz). Its base reads
``ID`` 0x504C4201, and its ECO revision, which carries the metal revision's
three fixes as well, reads 0x504C4203. ``make GRADE=1100 handoff`` builds its
views in ``build/grade_1100/handoff/<revision>/<level>``, with the grade's
constraints.

The grade's figures come from the ``--record`` sign-off runs of
``plb_lane_1100``, ``plb_top_1100`` and ``plb_top_1100_eco`` in the
integration build, beside release 1.3's. Release 1.4's ``--release`` runs
gave the same figures (run record *Release 1.4*).

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0 GHz
     - lane 1.1 GHz
     - base top 1.0 GHz
     - base top 1.1 GHz
     - ECO top 1.1 GHz
   * - ``clk``, mean at the level's registers, SS / TT / FF
     - 205.1 / 146.2 / 113.7 ps
     - 204.4 / 146.1 / 113.9 ps
     - 425.4 / 315.9 / 253.8 ps
     - 449.0 / 331.0 / 264.8 ps
     - 449.4 / 331.4 / 265.1 ps
   * - ``pclk``, mean at the registers, SS / TT / FF
     -
     -
     - 153.4 / 106.9 / 81.5 ps
     - 169.8 / 120.9 / 92.9 ps
     - 170.4 / 121.3 / 93.2 ps
   * - port skew, worst clock slew
     - 11.0 ps, 43.3 ps
     - 9.2 ps, 44.5 ps
     - 16.3 ps, 26.9 ps
     - 10.2 ps, 24.0 ps
     - 10.7 ps, 24.0 ps
   * - worst setup slack, ``func`` / ``shift`` at SS
     - +36.0 / +9,036.0 ps
     - +32.7 / +9,123.7 ps
     - +38.4 / +468.8 ps
     - +73.4 / +439.1 ps
     - +18.4 / +418.8 ps
   * - worst hold slack, every mode and corner
     - +7.8 ps (FF)
     - +7.4 ps (FF)
     - +5.1 ps (FF)
     - +5.9 ps (FF)
     - +5.9 ps (FF)
   * - excepted endpoints (sign-off's count)
     - 0
     - 0
     - 3,086
     - 3,086
     - 3,096
   * - power, typical corner, sustained workload
     - 18.00 mW
     - 19.06 mW
     - 135.62 mW with the lanes
     - 143.15 mW with the lanes
     - 142.68 mW with the lanes
   * - static IR drop, worst rail
     - 0.27% (1.92 mV)
     - 0.51% (3.55 mV)
     - 1.28% (8.94 mV)
     - 1.35% (9.47 mV)
     - 1.34% (9.37 mV)

The chip should treat the grade's ``clk`` pin as a clock sink with about
449 ps of insertion delay at SS (331 ps at TT, 265 ps at FF), 24 ps more than
the 1.0 GHz grade's, and its ``pclk`` pin with 170 ps at SS. Power is that of
the sustained workload at each grade's own period.
