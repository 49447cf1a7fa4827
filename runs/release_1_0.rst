Release 1.0
===========

Release 1.0 holds both revisions. ``make signoff`` ran on commit ``51f460b``
in a fresh clone with an empty build folder, four threads for the layout
tools: both levels of the base revision to GDS, their whole sign-off runs with
the record compared, the own checks and flat timing, then the ECO on the
routed base top, its whole sign-off run and its own checks. It took 98 min
48 s and ended with exit 2, from the ECO's own checks (below).

The ECO database that the fresh clone built has the same routed DEF, byte for
byte, as the one of the ECO's record run, and the base top's routed DEF is
byte-equal too.

During the lane and top runs of ``make signoff`` the locked limits were not
reachable from the clone, so ``lock`` was not applicable there; the
``--release`` runs below compared them.

Sign-off lines of make signoff
------------------------------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS plb_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS plb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        42 of 42 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  drc          3 of 3 items passed, 1675 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail eco_cells_added_or_moved: 661 (at most 250) [open: ...]
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for plb_top_eco: run once with --record, and commit it [open: ...]
    SIGNOFF OPEN plb_top_eco (not signed off): 29 passed; open: goals, record; not applicable: antenna, rebuilt, faults

The clone's commit predates the commit that added the ECO's record, so the
ECO run found no recorded figures and its pending row; its figures equal
those of the record run (setup +62.4 ps, hold +3.7 ps, 135.34 mW, 661 cells
added).

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - four-state runs (RTL, lane netlist, top netlist)
     - 617 clk cycles, no unknown control output, 31 list beats, each run
     - top netlist: 617 cycles, 20 list beats, 0 errors; RTL and lane netlist: FAIL (see below)
   * - scan shift
     - lane chains 1,270 and 1,270; top 2,377, 2,378 (seven) and 311, no wrong bit
     - top 2,378 (six), 2,379 (two) and 312, no wrong bit
   * - SLVT share
     - lane 14.1% of 16,390 cells, top 9.8% of 51,313
     - top 10.4% of 51,880
   * - utilization, floorplan check
     - not run in this run (top 50.9%, lane 52.0% in *Hold buffers at both levels*)
     - top 51.1%
   * - cells added, moved, resized against the base (at most 250)
     -
     - 661 added, 0 moved, 0 resized, 94 removed: FAIL
   * - idle standard-cell power, typical corner
     - 1.338 mW idle against 40.127 mW of workload, 3.33% (limit 15%)
     - 1.346 mW against 40.286 mW, 3.34%
   * - flat timing, top with four lanes
     - func SS setup +30.3 ps, FF hold +6.9 ps; shift SS +546.4 ps, FF hold +6.9 ps
     - func SS setup +30.3 ps, FF hold +3.7 ps; shift SS +541.9 ps, FF hold +3.7 ps

The ECO's four-state runs on the patched RTL and on the patched RTL with the
lane's netlist failed to start: since commit ``880b52c`` the ECO copy's design
file names the copy's files from the project's root, and the checks still
put the copy's folder in front, so the simulator could not read
``build/eco/src/build/eco/src/rtl/plb_pkg.sv``. Commit ``38ea8ad`` takes the
list as the design file gives it; ``make -k eco-own-checks`` in the same clone
at that commit then passed every ECO check but the cell count, the two
four-state runs with 617 cycles, 20 list beats and 0 errors each.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each configuration, in the
same clone after it moved to commit ``38ea8ad`` (which adds the ECO's record
and the own checks' fix, and changes no layout), the three side by side with
4, 5 and 5 workers and an output folder each. The last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  lock         1 of 1 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail eco_cells_added_or_moved: 661 (at most 250) [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=135.34 period_ns=1 setup_slack_ns=0.062358 hold_slack_ns=0.00366
      timed_endpoints=43968 exceptions=12 excepted_endpoints=3084 max_delays_ns=11 ...
    SIGNOFF FAIL plb_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The lane took 14 min 8 s, the top 35 min 10 s and the ECO top 36 min 17 s.
A release run allows no open row, so the ECO's cell budget, which stands in
the pending list, fails it; every other check of the ECO top passed, the
record among them.

Hand-off views
--------------

``make handoff`` in the same clone then wrote ``build/handoff/base`` and
``build/handoff/eco``, each with both levels: GDS, abstract LEF, netlist,
Liberty at SS, TT and FF (one corner a session), SPEF at SS, TT and FF, and
the SDC of each mode; 44 files in 81 s, the views being built anew from the
routed databases. The ECO top's SS view, abstract and netlist are byte-equal
to those written by ``make handoff`` from the ECO record run's database.

CI
--

``.ci/run`` on a fresh clone of commit ``347312f`` with an empty ``HOME`` ended
"8 passed, 0 failed" in 12 min 0 s. Commits after it change the ECO's own
checks, documents and run records, none of which CI runs.
