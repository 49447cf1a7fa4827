Top placement with bounded scan controls
========================================

The constraints now bound ``scan_en`` and ``test_mode`` in the layout's own run
by a 10 ns ``set_max_delay`` and give them no ``pclk`` delay. ``make
top-report`` took the top again through floorplan, scan swap, grid to M7,
placement with nine chains, repair and detailed placement. Because the lane's
constraints changed too, make first rebuilt the lane, whose views now come
from its routed and filled layout. Timing is at SS with ideal clocks and
estimated wires, read without the layout's 90 ps loop margin. The figures are
estimates, because they rest on the lane's abstract and on SRAM views that
exist at one corner only.

Timing
------

The functional paths meet the period with the SDC as committed. The worst
endpoint is fed from a load-stream port with its 450 ps budget, and the worst
path launched by a register ends in the dispatcher::

   u_loader.next_buffer$_DFF_P_/D                   927.2  884.2   43.0 (MET)
   u_dispatcher.buffer_outstanding[5]$_DFF_P_/D     937.6  888.1   49.5 (MET)

The list loop reads +132.5 ps (into S), +142.0 ps (from S) and +204.9 ps (into
the next bounds read), so it keeps 72.5 ps more than the 60 ps allowance. Hold
with ideal clocks is +26.9 ps.

Utilization and lane channel
----------------------------

The first run with the bounded controls met timing, but the floorplan check
failed twice on the placed top::

   FAIL  utilization 53.3% of 32367 um2 (core less blocks) within the target of 52.0%
   FAIL  channel between lane columns 12.02 um, at most 12.0 um

The outline allowed 15% over the scan netlist's cell area. The placement holds
1.21 times that area with the taps, mostly in the 10,586 buffers of
timing-driven placement, and the clock tree and hold repair are still to come.
On the lane they added 1.6 points from detailed placement to routing (51.3% to
52.9%). The allowance was raised to 1.30, which is the measured 1.21 plus about
0.08 for the tree and hold buffers, and the core grew from 371.4 x 185.8 um to
376.5 x 188.5 um. The placement is now at 50.1%.

The east lane column stood at the west column's edge plus 12 um, which is not
on the site grid, and the macro placer rounded it up. The floorplan now snaps
it down, and the vertical channel is 11.97 um wide.

.. list-table:: SS, ideal clocks
   :header-rows: 1

   * - figure
     - committed SDC before the fix
     - bounded controls, growth 1.15
     - bounded controls, growth 1.30, lanes on the site grid (kept)
   * - setup WNS, core clock (ps)
     - −434.4
     - +46.7
     - +43.0
   * - WNS of paths launched by registers (ps)
     - −434.4
     - +60.2
     - +49.5
   * - setup TNS (ps)
     - −34,234,503.6
     - 0
     - 0
   * - list loop (ps)
     - −259.3
     - +150.0
     - +132.5
   * - hold WNS (ps)
     - −1.6
     - +27.3
     - +26.9
   * - global-route overflow, all / in the channel
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - nets at the busiest channel cut (of 750 tracks)
     - 461 at x = 142 um
     - 521 at x = 92.8 um
     - 619 at x = 92.8 um
   * - utilization, core less lanes
     - 53.3% of 32,367 um2
     - 53.1% of 32,367 um2
     - 50.1% of 34,337 um2

The growth-1.15 run had the netlist of the RTL committed at that time, with
6,220.7 um2 of cells with scan against 6,271.2 um2 in the kept run.

Channel
-------

The global route of the placement has no overflow, in the channel or
elsewhere. It keeps no tracks back, and at the busiest cut, below the west
lanes' bus pins, the channel's nets take 83% of the tracks on M2, M4 and M6,
so routing needs watching there.

Floorplan check
---------------

``scripts/check_floorplan.py`` now reads the lane's abstract from the build,
counts the lanes as neither the top's own area nor its core, follows each
chain through its lane chain, and holds the top to its pin edges, nine chains,
lane orientation and channel width. On the kept placement ``make top-check``
passes all 114 items, and ``make lane-check`` still passes its 38. A copy of the
kept DEF with both east lanes moved 2 um east, the bounds macro ``u_bounds_x``
mirrored and ``ld_tvalid`` moved to the east edge failed with exit code 1::

   FAIL  no macro or block overlaps another: u_compactor.g_bank[0].u_ring.u_macro/u_lane_3 ...
   FAIL  u_dispatcher.u_bounds_x.u_macro faces its pins east onto 0.0 um of rows (at least 18.0)
   FAIL  channel between lane columns 13.97 um, at most 12.0 um
   FAIL  every signal pin is on the edge that the targets give it: ld_tvalid
   FAIL  every signal pin is on the edge of its settings: ld_tvalid
   109 passed, 5 failed

Early sign-off
--------------

The sign-off configuration now gives the scan ports their budgets in both
modes (0.45 ns on ``clk`` for chains 0 to 7, 4 ns on ``pclk`` for chain 8), and
repeats the functional port budgets for shift mode, where the SDC keeps every
port delay. On the placed DEF::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL plb_top (not signed off): 5 passed

``make top-early`` passes alike on the global placement. On the synthesized
netlist the same four checks pass and placement is N/A.
``make top-ci`` builds the lane's abstract and the top's netlist and runs that
early sign-off. From an empty build folder it took 1 min 25 s.

Unchecked
---------

No clock tree, routing, hold repair or extraction was run at the top, so hold
is with ideal clocks and the tree's skew is not in the timing. The early run on
the netlist judges no scan input, because the chains are not stitched there.
