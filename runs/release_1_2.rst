Release 1.2
===========

Release 1.2 holds both revisions, each signed off at every level: base
revision 1.2, whose top recovers release 1.1's layout growth at its causes
(run record *Top area recovery*), and the ECO revision built on it (run record
*ECO revision: list loop closure and cell budget*, section *Base revision
1.2*). Its commit is ``f5f94d2``; later commits change only documents, run
records and the first output line of ``scripts/census.py``.

Two fresh clones of that commit, each with an empty build folder and four
threads for synthesis and layout, ran side by side on one machine. In both the
locked limits were in reach, and every sign-off run compared them (``lock``
passed in each).

- Clone A ran ``make signoff``: both levels of the base revision to GDS,
  their whole sign-off runs with the record compared, the own checks and flat
  timing, then the ECO on the routed base top, its whole sign-off run and its
  own checks. It took 90 min 27 s and ended with exit 0.
- Clone B built the same layouts (``make lane-gds lane-abstract top-route
  top-gds eco-source eco-route eco-gds``, 25 min), ran ``signoff run
  --release`` on each configuration in turn, then ``make handoff`` (80 min 36
  s in all).

The routed DEFs of both clones equal, byte for byte, those of the databases
that the record runs read (lane ``10_fill``, base top ``11_repair``, ECO
``e7_fill``), and the 44 hand-off files of clone B equal those that ``make
handoff`` wrote from the record runs' databases.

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
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Own checks of make signoff (clone A)
------------------------------------

Every own check passed, for both revisions.

.. list-table::
   :header-rows: 1

   * - check
     - base revision 1.2
     - ECO revision 1.2
   * - four-state runs (RTL, lane netlist, top netlist)
     - pass, 617 cycles, 0 unknown control outputs
     - pass
   * - scan shift, every chain
     - lane 1,270 x 2; top 2,378 to 2,379 and 311
     - pass, chain 8 at 312
   * - SLVT share (at most 32%)
     - lane 14.1%, top 9.5% of 45,097 cells
     - top 9.6% of 45,235 cells
   * - idle power (at most 15%)
     - 2.99% (1.201 mW against 40.137 mW)
     - 3.00% (1.204 mW against 40.132 mW)
   * - flat timing, SS setup / FF hold
     - +30.3 / +2.7 ps
     - +30.3 / +2.6 ps
   * - floorplan check
     -
     - pass (115 passed)
   * - ECO changes (at most 250)
     -
     - 156 added, 0 moved, 0 resized, 18 removed

signoff run --release (clone B)
-------------------------------

::

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The runs took 8 min 36 s, 23 min 39 s and 22 min 30 s. Each report holds
``"release": true``.

Hand-off
--------

``make handoff`` in clone B wrote, for each revision, the lane's and the top's
GDS, abstract LEF, Liberty views at SS, TT and FF (one corner a session, from
an SDC without driving cells), netlist, SPEF by corner and SDC by mode, 44
files in ``build/handoff/<revision>/<level>``. At each corner the ECO top's
Liberty view holds the same 1,028 timing arcs as the base top's
(``make timing-model`` on the record runs' views).

CI
--

``.ci/run`` in a third fresh clone of the release commit, with an empty
``HOME``: ``8 passed, 0 failed`` in 11 min 11 s; in a fourth, of commit
``655d739`` (documents and run records after the release): ``8 passed, 0
failed`` in 9 min 47 s.
