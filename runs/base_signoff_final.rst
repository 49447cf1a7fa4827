Base revision signed off from a fresh clone
===========================================

The base revision was closed on the fixed outlines and the locked limits
that hold the throughput goal at 1,800 and each die under its RTL-freeze
area. ``make signoff`` ran on commit ``5031e72`` in a fresh clone with an
empty build folder, four threads, and ended with every step passing in
42 min 38 s. The sign-off record (``runs/signoff.csv``) had been renewed from
whole runs with ``--record`` on commit ``478f9fa`` with the same layouts, and
both runs compared against it.

Sign-off lines
--------------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... die_area_um2=71381 ... power_mw=135.58 period_ns=1 setup_slack_ns=0.095234
      hold_slack_ns=0.007197 timed_endpoints=43952 exceptions=12 excepted_endpoints=3072

Own checks in the same run
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state runs (RTL, lane netlist, top netlist)
     - 617 clk cycles, no unknown control output, 31 list beats, each run
   * - scan shift
     - lane chains 1,270 and 1,270; top chains 2,377, 2,378 (seven) and 311, no wrong bit
   * - SLVT share
     - lane 14.1% of 16,390 cells, top 9.8% of 51,313
   * - idle standard-cell power, typical corner
     - 1.338 mW idle against 40.127 mW of workload, 3.33% (limit 15%), every pin annotated
   * - flat timing, top with four lanes
     - func SS setup +30.3 ps, FF hold +6.9 ps; shift SS setup +546.4 ps, FF hold +6.9 ps

Flat setup at SS (+30.3 ps) is the lane's own worst path (+30.6 ps alone),
read through the top's clock. The CI dry run on a fresh clone with an empty
HOME, now with the ECO revision's function checks, ended "8 passed, 0 failed"
in 10 min 9 s on commit ``c616782``.

Not checked here: the SRAMs' timing and power rest on typical-only views; the
scan chains are shifted but no capture pattern is applied.
