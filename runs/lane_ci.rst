Lane checks through global placement
====================================

``make lane-ci`` is the lane's part of CI. It takes the lane through global
placement, proves that netlist equal to the RTL, holds the placement and the
flow's settings to the floorplan and scan targets, and runs the early sign-off
of the constraints and taps. From an empty build folder the whole lane,
detailed placement, abstract and timing views included, took 55 s on four
threads.

Equivalence
-----------

The netlist that global placement writes, with both scan chains stitched and
the timing-driven placer's buffers in, was proved equal to the RTL in 7 s, with
the scan enable held at 0, the scan outputs left out and registers matched
freely rather than one to one (*Tool log excerpts*, section Lane equivalence).
The shift function of the chains is not part of the proof.

Early sign-off
--------------

``signoff run signoff/plb_lane.toml --early`` on the globally placed DEF, and
again on the detailed placement (``build/plb_lane/6_detail_place.def``), gave
the best verdict an early run can give::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
           note: only taps were judged, by the rows and by the 9856 of 9856 cells that lie on one
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL plb_lane (not signed off): 5 passed

The first early run failed ``sdc``: the lane's own port budgets in
``signoff/plb_lane.toml`` named only the functional mode and left out the
scan ports::

   fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns
   fail input_delay/shift: bus_addr[0], bus_addr[1], bus_addr[2] and 348 more: no [[timing.port]] gives input_ns

The budgets are the same in both modes, so the entries now name no mode, and
the scan inputs and outputs have entries of their own.

Floorplan check
---------------

``scripts/check_floorplan.py`` passed all 36 items on the detailed placement
and 35 on the global placement (cells in macro halos are judged only once
legal). To see it fail, the z copy was turned to ``FN``, so that its pins face
the core's east edge, and the ``clk`` pin moved to the south edge, in a copy of
the DEF::

   FAIL  u_copy_z.u_macro faces its pins east onto 0.0 um of rows (at least 18.0)
   FAIL  every signal pin is on its edge: clk
   34 passed, 2 failed

It exited with 1. Its first version also failed on a good placement, because
placement repair had put inverters between a flop's QN and the next flop's SI;
the chain trace now follows buffers and inverters.
