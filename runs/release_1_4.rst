Release 1.4
===========

Release 1.4 adds the 1.1 GHz speed grade (``clk`` at 909 ps) to release 1.3:
the lane ``plb_lane_1100``, the top ``plb_top_1100`` with four of those lanes,
and its ECO revision ``plb_top_1100_eco``, which carries the ECO's change and
the metal revision's three fixes as RTL patches (run record *Speed grade 1.1
GHz*). The 1.0 GHz grade is release 1.3's lane and three top revisions, with
byte-equal routed layouts. Both grades' base revisions now have their flat
timing and list loop judged (run record *Flat timing and list loop of the base
revisions*). Its commit is ``79a7f1c``; later commits change only documents
and run records.

Two fresh clones, each with an empty build folder and four threads for
synthesis and layout, ran on one machine (15 cores, 47 GB). In both the
locked limits were in reach, and every sign-off run compared them (``lock``
passed in each).

- Clone A, of ``79a7f1c``, ran ``make signoff``: both grades side by side,
  each taking every level to GDS, its whole sign-off runs with the record
  compared, the own checks, flat timing and the list loop, then each ECO and
  the 1.0 GHz metal revision with their own checks, and the comparison of the
  1.0 GHz routed DEFs with release 1.3's. It ended with exit 0 after
  180 min 41 s.
- Clone B, of ``8f94ee6``, built the layouts of both grades (25 min 6 s). It
  was then moved to ``79a7f1c``, which changes no input of a layout step, ran
  ``signoff run --release`` on the seven configurations in two queues side
  by side, one a grade, and ran ``make handoff timing-model`` for each grade.

The seven routed DEFs of both clones are equal byte for byte (lane
``10_fill``, base top ``11_repair``, ECO ``e7_fill``, metal ``m2_route``), and
the 1.0 GHz grade's four equal release 1.3's (``released: PASS``). Clone B's
hand-off ran no layout stage, and its DEFs were compared after it.

Sign-off lines of make signoff (clone A)
----------------------------------------

::

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    released: PASS, 4 layouts equal release 1.3's
    SIGNOFF PASS plb_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 1.0 GHz chain exit 0, 1.1 GHz chain exit 0

Each run compared its figures with its row of ``runs/signoff.csv``
(``record`` passed).

Own checks of make signoff (clone A)
------------------------------------

Every own check passed, in both grades.

.. list-table::
   :header-rows: 1

   * - check
     - base 1.3
     - ECO 1.3
     - metal 1.3
     - base 1.1 GHz
     - ECO 1.1 GHz
   * - four-state runs (RTL, lane netlist, top netlist)
     - pass, 617 cycles, 0 unknown control outputs
     - pass
     - pass
     - pass
     - pass
   * - scan shift, chain 8
     - 311
     - 312
     - 313
     - 311
     - 313
   * - SLVT share (at most 32%)
     - lane 15.1%, top 7.7%
     - top 7.7%
     - top 7.7%
     - lane 15.5%, top 9.9%
     - top 10.0%
   * - spare groups (every register within 50 um)
     - lane 28.5 um, top 37.6 um
     - 0 of 525 spares changed
     - 7 spares used, all in ``spare_g00``
     - lane 27.6 um, top 39.7 um
     - 0 of 510 spares changed
   * - idle power (at most 15%)
     - 3.08%
     - 3.09%
     - 3.09%
     - 3.26%
     - 3.27%
   * - flat timing, SS setup / FF hold, 40 slacks
     - +35.7 / +5.2 ps
     - +14.4 / +4.8 ps
     - +14.4 / +4.9 ps
     - +30.3 / +2.0 ps
     - +17.8 / +1.5 ps
   * - list loop (base at least 60 ps)
     - +123.1 ps
     -
     -
     - +162.4 ps
     -
   * - cell changes (at most 250)
     -
     - 84 added, 0 moved, 11 removed
     - 0 changed, 22 nets with new wires
     -
     - 146 added, 0 moved, 34 removed

signoff run --release (clone B)
-------------------------------

::

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 GHz queue took 11 min 57 s, 24 min 32 s, 25 min 43 s and 25 min 54 s,
the 1.1 GHz queue 11 min 45 s, 25 min 5 s and 27 min 19 s (88 min 6 s in all,
from 15:03 to 16:31). With two top runs side by side, the machine's memory use,
sampled every 20 s, peaked at 33.4 GB. Each report holds ``"release": true`` and an empty
``not_run`` list, and each passed ``lock``, ``goals`` and ``record``. The
metal revision's report gives ``metal_cells_changed`` 0 and
``nets_rerouted`` 22.

Hand-off
--------

``make handoff timing-model`` in clone B wrote the lane's and the top's GDS,
abstract LEF, Liberty views at SS, TT and FF (one corner a session, from an
SDC without driving cells), netlist, SPEF by corner and SDC by mode for each
revision, with the top views' arc lists: 75 files for the three 1.0 GHz
revisions in ``build/handoff`` (1 min 56 s) and 50 for the grade's base and
ECO in ``build/grade_1100/handoff`` (1 min 28 s). Each of the five top views
holds 1,340 timing groups and 1,028 arcs, counted by pin, related pin and arc
type, at every corner, as release 1.3's did. The base top's hand-off GDS
equals clone A's ``plb_top.gds``.

Figures for the chip
--------------------

From the ``--release`` reports of clone B (sign-off's ``clocks``, ``slack``,
``power`` and ``ir`` checks). The 1.0 GHz figures equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - base top 1.3
     - ECO and metal tops 1.3
     - lane 1.1 GHz
     - base top 1.1 GHz
     - ECO top 1.1 GHz
   * - ``clk``, mean at the level's registers, SS / TT / FF
     - 205.1 / 146.2 / 113.7 ps
     - 425.4 / 315.9 / 253.8 ps
     - 425.4 / 315.9 / 253.8 ps
     - 204.4 / 146.1 / 113.9 ps
     - 449.0 / 331.0 / 264.8 ps
     - 449.4 / 331.4 / 265.1 ps
   * - ``pclk``, mean at the registers, SS / TT / FF
     -
     - 153.4 / 106.9 / 81.5 ps
     - 153.1 / 106.8 / 81.4 ps
     -
     - 169.8 / 120.9 / 92.9 ps
     - 170.4 / 121.3 / 93.2 ps
   * - port skew, worst clock slew
     - 11.0 ps, 43.3 ps
     - 16.3 ps, 26.9 ps
     - 16.2 ps, 26.9 ps
     - 9.2 ps, 44.5 ps
     - 10.2 ps, 24.0 ps
     - 10.7 ps, 24.0 ps
   * - worst setup, ``func`` / ``shift`` at SS
     - +36.0 / +9,036.0 ps
     - +38.4 / +468.8 ps
     - +15.2 / +464.7 ps
     - +32.7 / +9,123.7 ps
     - +73.4 / +439.1 ps
     - +18.4 / +418.8 ps
   * - worst hold, every mode and corner
     - +7.8 ps (FF)
     - +5.1 ps (FF)
     - +4.8 ps (ECO), +4.9 ps (metal) (FF)
     - +7.4 ps (FF)
     - +5.9 ps (FF)
     - +5.9 ps (FF)
   * - excepted endpoints (sign-off's count)
     - 0
     - 3,086
     - 3,094 (ECO), 3,096 (metal)
     - 0
     - 3,086
     - 3,096
   * - power, typical corner, sustained workload
     - 18.00 mW
     - 135.62 mW with the lanes
     - 135.18 mW
     - 19.06 mW
     - 143.15 mW with the lanes
     - 142.68 mW
   * - static IR drop, worst rail
     - 0.27% (1.92 mV)
     - 1.28% (8.94 mV)
     - 1.27% (8.86 mV)
     - 0.51% (3.55 mV)
     - 1.35% (9.47 mV)
     - 1.34% (9.37 mV)

``make handoff timing-model`` ran again on clone A's build folder, from a
checkout of ``9c00c3a``, which changes only documents and run records after
the release commit (1 min 52 s and 1 min 29 s, no layout stage). Its 125
files equal clone B's byte for byte.

``.ci/run`` ran in a fresh clone of ``e4a8d43``, which changes only documents
after the release commit: 18 passed, 0 failed, in 20 min 1 s.
