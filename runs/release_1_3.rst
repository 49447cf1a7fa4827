Release 1.3
===========

Release 1.3 holds three revisions of the top, each signed off at every level:
base revision 1.3, with spare cell groups in both levels and the SRAMs clocked
by their writers (run records *Spare cells in both levels* and *Base revision
1.3*); the ECO revision rerun on it (run record *ECO revision: list loop
closure and cell budget*, attempt 6); and the metal revision, three fixes made
in metal and vias from the spares of the routed ECO top (run record *Metal
revision*). Its commit is ``ea4e0a8``; later commits change only documents and
run records.

Two fresh clones of that commit, each with an empty build folder and four
threads for synthesis and layout, ran side by side on one machine (15 cores,
47 GB). In both the locked limits were in reach, and every sign-off run
compared them (``lock`` passed in each).

- Clone A ran ``make signoff``: both levels of the base revision to GDS,
  their whole sign-off runs with the record compared, the own checks and flat
  timing; then the ECO on the routed base top, its whole sign-off run and its
  own checks; then the metal revision on the routed ECO top, its whole
  sign-off run and its own checks. It took 125 min 23 s and ended with exit 0.
- Clone B built the same layouts (``make lane-gds lane-abstract top-route
  top-gds eco-source eco-route eco-gds metal-source metal-route metal-gds
  metal-synth``, 26 min 5 s), ran ``signoff run --release`` on each
  configuration in turn, then ``make handoff`` (107 min 45 s in all).

The routed DEFs of both clones equal, byte for byte, those of the databases
that the record runs read (lane ``10_fill``, base top ``11_repair``, ECO
``e7_fill``, metal ``m2_route``), and clone B's ECO frozen list equals the
committed one. ``make handoff``, run in both clones, wrote the same 66 files
byte for byte.

Sign-off lines of make signoff (clone A)
----------------------------------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 163 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

The record runs of the integration build read 28, 29, 30 and 30 passed: with
``--record`` they wrote their figures to ``runs/signoff.csv`` and left
``record`` not applicable. Here ``record`` compares each run with those rows
and passes.

Own checks of make signoff (clone A)
------------------------------------

Every own check passed, for the three revisions.

.. list-table::
   :header-rows: 1

   * - check
     - base revision 1.3
     - ECO revision 1.3
     - metal revision 1.3
   * - four-state runs (RTL, lane netlist, top netlist)
     - pass, 617 cycles, 0 unknown control outputs, 0 errors
     - pass
     - pass
   * - scan shift, every chain
     - lane 1,270 x 2; top 2,378 to 2,379 and 311
     - pass, chain 8 at 312
     - pass, chain 8 at 313
   * - SLVT share (at most 32%)
     - lane 15.1% of 16,534 cells, top 7.7% of 45,288
     - top 7.7% of 45,361
     - top 7.7% of 45,361
   * - spare groups (every register within 50 um)
     - lane 11 groups, 28.5 um; top 35 groups, 37.6 um
     - 0 of 525 spares changed
     - 7 spares used, all in ``spare_g00``
   * - idle power (at most 15%)
     - 3.08% (1.239 mW against 40.278 mW)
     - 3.09% (1.240 mW against 40.157 mW)
     - 3.09% (1.240 mW against 40.157 mW)
   * - flat timing, SS setup / FF hold
     - +35.7 / +5.2 ps
     - +14.4 / +4.8 ps
     - +14.4 / +4.9 ps
   * - floorplan check
     -
     - pass, 50.1% of the core less blocks
     - pass
   * - cell changes
     -
     - 84 added, 0 moved, 0 resized, 11 removed (at most 250)
     - 0 added, 0 removed, 0 resized, 0 moved; 22 nets with new wires, 1 of
       them a clock net
   * - metal patch proof
     -
     -
     - pass (simulation and miter)
   * - nets with new wires, worst paths through them
     -
     -
     - +637.3 ps setup at SS, +21.6 ps hold at FF

signoff run --release (clone B)
-------------------------------

::

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 8 min 22 s, 23 min 35 s, 24 min 18 s and 23 min 46 s. Each
report holds ``"release": true`` and an empty ``not_run`` list, and each
passed ``lock``, ``goals`` and ``record``. The metal revision's report gives
``metal_cells_changed`` 0 and ``nets_rerouted`` 22.

Hand-off
--------

``make handoff`` in clone B wrote, for each of the three revisions, the
lane's and the top's GDS, abstract LEF, Liberty views at SS, TT and FF (one
corner a session, from an SDC without driving cells), netlist, SPEF by corner
and SDC by mode: 66 files in ``build/handoff/<revision>/<level>`` (1 min 39 s).
``make timing-model`` then listed the top views' arcs: at each corner, the
base, ECO and metal tops' views hold the same 1,028 timing arcs, counted by
pin, related pin and arc type, in 1,340 timing groups, as release 1.2's did.

Figures for the chip
--------------------

From the ``--release`` reports of clone B (sign-off's ``clocks``, ``slack``,
``power`` and ``ir`` checks):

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
   * - worst setup, ``func`` / ``shift`` at SS
     - +36.0 ps / +9,036.0 ps
     - +38.4 / +468.8 ps
     - +15.2 / +464.7 ps
     - +15.2 / +464.7 ps
   * - worst hold, every mode and corner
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
     - 135.18 mW
     - 135.18 mW
   * - static IR drop, worst rail
     - 0.27% (1.92 mV)
     - 1.28% (8.94 mV)
     - 1.27% (8.86 mV)
     - 1.27% (8.86 mV)

CI
--

``.ci/run`` in a fresh clone of commit ``09b53d7`` (documents and run records
after the release), with an empty ``HOME``: ``12 passed, 0 failed`` in 15 min
48 s.
