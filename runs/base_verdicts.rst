Flat timing and list loop of the base revisions
===============================================

Flat timing is the only check of the paths that cross the lane boundary with
both levels' real wires, and sign-off does not run it. Until commit
``b6c921a`` the ``flat-timing`` rule printed its four summaries and compared
no slack with zero, so a negative flat slack in a base revision would have
left ``make signoff`` at exit 0. The ECO and metal revisions had a verdict of
their own in ``eco-flat-timing``. The base top's loop report wrote
``loop_allowance_met`` and nothing read it.

Fix
---

- ``scripts/flat_verdict.py`` judges the four summaries of a flat run (SS and
  FF, ``func`` and ``shift``). Each holds the whole top's worst setup and hold
  slack and those of the paths that end in each lane copy, so 40 worst slacks
  are expected. It fails on a negative slack, on a missing figure and on a
  line that it cannot parse. The ``flat-timing`` rule runs it, and
  ``eco-flat-timing`` (ECO and metal revisions) reaches it through that rule.
- ``scripts/loop_verdict.py`` holds the three loop paths of a loop summary to
  the allowance. The base top's loop report rule runs it at 60 ps and sets a
  short summary aside, so that the next run reports the loop again.
  ``make loop-check`` judges the base top's last repair stage, and both
  chains of ``make signoff`` run it after flat timing. The ECO may spend the
  allowance (at least 0 ps), which its sign-off slack holds, so its loop
  report is not judged.
- No layout input changed. The 1.0 GHz grade's four routed DEFs still equal
  release 1.3's.

Bad inputs
----------

``make verdict-cases`` runs both verdicts on the inputs in
``tests/cases/flat_verdict`` and ``tests/cases/loop_verdict``, and the landing
checks run it. From ``.ci/run`` in a fresh clone of ``e4a8d43`` with an empty
HOME (18 passed, 0 failed, 20 min 1 s):

::

   flat timing: 40 slacks, 1 negative
   negative: func FF u_lane_2 hold_wns_ps -0.4 (tests/cases/flat_verdict/negative/func.FF.txt:4)
   flat timing: FAIL, negative slack
   flat timing: 38 slacks, 0 negative
   flat timing: FAIL, 38 worst slacks where 40 are expected
   short: loop into_ring_slots 59.6 ps
   loop: FAIL, slack 59.6 ps against at least 60.0 ps, 3 loops
   loop: FAIL, tests/cases/loop_verdict/missing.txt lacks to_bounds_read
   verdict-cases: PASS

The good inputs pass. On the routed 1.0 GHz base top, ``make loop-check
LOOP_ALLOWANCE_PS=130`` stopped with ``loop-check: FAIL`` (``short: loop
into_ring_slots 123.1 ps``), which shows the rule's exit on a real summary.

make signoff from a fresh clone
-------------------------------

``make signoff`` ran in a fresh clone of commit ``79a7f1c`` with an empty
build folder and the locked files in reach, both grades side by side, on a
machine with 15 cores and 47 GB. It ended with exit 0 after 180 min 41 s:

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

Every own check of the seven configurations passed. The verdict lines of the
base revisions:

::

   1.0 GHz
   flat timing: 40 slacks, 0 negative
   flat timing: PASS, worst hold_wns_ps 5.2 (func FF)
   flat-timing: PASS
   loop: PASS, slack 123.1 ps against at least 60.0 ps, 3 loops
   loop-check: PASS

   1.1 GHz
   flat timing: 40 slacks, 0 negative
   flat timing: PASS, worst hold_wns_ps 2.0 (func FF)
   flat-timing: PASS
   loop: PASS, slack 162.4 ps against at least 60.0 ps, 3 loops
   loop-check: PASS

.. list-table:: Base revisions, flat timing (worst of the four runs) and list loop at SS
   :header-rows: 1

   * - grade
     - flat setup, SS
     - flat hold, FF
     - worst lane-ending path
     - loop (from S, into S, to bounds read)
   * - 1.0 GHz
     - +35.7 ps
     - +5.2 ps
     - setup +35.7 ps, hold +7.8 ps
     - +165.2, +123.1, +179.4 ps
   * - 1.1 GHz (909 ps)
     - +30.3 ps
     - +2.0 ps
     - setup +30.3 ps, hold +7.4 ps
     - +162.4, +173.4, +184.8 ps

The figures equal those that the README's targets table gave before the
verdicts existed, so no earlier figure changes. The ECO and metal revisions'
flat runs, judged by the same script, gave worst hold of +4.8 ps (ECO) and
+4.9 ps (metal) at 1.0 GHz and +1.5 ps (ECO) at 1.1 GHz, 40 slacks each and
none negative.

A second fresh clone, of commit ``8f94ee6``, built the layouts of both grades
(``make lane-gds lane-abstract top-gds eco-gds eco-route metal-gds
metal-route metal-synth`` and the grade's ``lane-gds lane-abstract top-gds
eco-gds eco-route``, side by side, 25 min 6 s). Its seven routed DEFs equal
those of the ``make signoff`` clone byte for byte. Moved on to ``e4a8d43``, it
redid no layout step.

Not run here: the verdicts on a layout whose flat slack or loop is really
negative or short. The bad inputs above stand in for one.
