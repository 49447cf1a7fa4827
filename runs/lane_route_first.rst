Lane clock tree, routing and first sign-off
===========================================

The lane at TESTERS = 8 was taken from its detailed placement through the
clock tree, global and detailed routing and fill, streamed to GDS, and its LEF
and Liberty views were written from the routed database. ``make lane-route
lane-gds lane-abstract`` does all of it. On four threads the stages from the
placed database to the GDS took 29 s (tree and repair 6 s, global route and
repair 5 s, detailed route 5 s, fill 1 s, GDS merge 12 s); the whole lane from
synthesis to its views takes under a minute.

Flow
----

- The tree is built of ``BUFx12`` LVT cells, and clock wires are estimated on
  M5. Before the tree is built the three SRAM clock pins are taken off their
  net, and afterwards each joins the leaf net of the register nearest to it
  (3 to 7 um away), so the SRAMs are clocked with the registers that feed them.
- Once the tree stands, the constraints are read again, so the port delays
  count from the mean clock arrival of the registers as sign-off counts them.
- Setup and hold are repaired at SS and FF in one session, after the tree and
  again on global routes. The SRAM clock pins get a hold uncertainty of 18 ps
  against the SDC's 8, because their views are typical only and state a hold
  time of 50 ps at every corner.
- The GDS is the filled DEF with the kit's cell layouts merged in by KLayout.
  The SRAM cells stay empty, as the kit has no layout for them, and sign-off
  treats them as black boxes.
- The views are written one corner a session, from the constraints without
  the driving cell, with the tree propagated and the wires extracted.

The tree reaches the 2,540 registers with a latency of 199 to 213 ps at SS, a
skew of 14 ps and a register slew of 37.5 ps. The global route uses 17.4% of
the tracks on M2 to M6 with no overflow, its tightest gcell at 85% of what
detailed routing can fill, and the router ends with no violation (*Tool log
excerpts*, section Lane clock tree and routing).

First sign-off
--------------

The first full run took the RTL of that moment, while the pair tester's range
compare was being moved into the result register. Every timing, layout and
deck check passed (setup +35.2 ps at SS, hold +7.3 ps at FF, DRC with no
marker beyond the stock classes), and the run failed on configuration::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": bus_data[316], bus_data[317], bus_data[318], bus_data[319]
   ERROR bench        0 of 1 items passed
           error run: the bench does not build: %Error-MODMISSING: rtl/plb_sram_256x32.sv:11:3: Cannot find file containing module: 'fakeram7_256x32'
   FAIL  rtl          5 of 6 items passed
           fail registers: 1171 of 2541 registers' next states differ from the RTL

The lane is tested in the top-level testbench, which also instantiates the
top's memories, so the lane's configuration now names the models of all five
memory types. The top four bits of the 320-bit lane bus are tied low at the top
and never read, and are listed with that reason. The ``rtl`` failure was the
RTL change itself; the lane was rebuilt from synthesis on the committed RTL.

The second run passed everything but the mutants (80%, at least 85), which
belong to the testbench, and ``record``, which asks for ``runs/signoff.csv``.
Its hold slack at FF was 9.9 ps. Hold inside a block reads a few picoseconds
worse in flat timing than in the block alone, so the repair's hold
margin was raised from 10 to 15 ps. That added 80 hold buffers (1,538 against 1,458), and the third run,
made with ``--record``, gave::

   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN plb_lane (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - first run
     - new RTL, hold margin 10
     - hold margin 15 (kept)
   * - setup slack, func SS (ps)
     - +35.2
     - +39.5
     - +34.9
   * - hold slack, func and shift, SS / TT / FF (ps)
     - +20.5 / +14.8 / +7.3
     - +23.1 / +16.7 / +9.9
     - +36.3 / +22.2 / +12.8
   * - setup slack, shift SS (ps)
     - +9,035
     - +9,040
     - +9,035
   * - TNS, every corner and mode
     - 0
     - 0
     - 0
   * - placed cells, fill and taps aside
     - 18,021
     - 17,934
     - 17,205
   * - utilization
     - 53.3% of 8,992 um2
     - 53.6% of 8,944 um2
     - 52.9% of 8,944 um2
   * - router violations, DRC markers beyond stock
     - 0, 0
     - 0, 0
     - 0, 0
   * - clock skew, port register skew, clock slew at TT
     - not read
     - 27 ps, 5 ps, 40.7 ps
     - 30 ps, 6 ps, 40.9 ps
   * - power at TT, static drop
     - not run
     - 19.6 mW, 0.27%
     - 19.5 mW, 0.30%

The flow's own final report (``make lane-route``) reads setup +27.2 ps at SS
and hold +14.0 ps at FF on the kept database, within 8 ps and 2 ps of
sign-off's. The worst setup path is a tester's square, from
``g_tester[4].u_tester.distance[19]`` to ``square_high[59]``; the worst hold
is at FF from the ``bus_data[50]`` input to its port register. The worst
check at TT and FF in setup is ``bus_valid`` to a clock gate enable, with
182 ps or more to spare. SLVT cells are 11.9% of 17,205.

Unchecked
---------

- The SRAM arcs rest on typical-only views, so every path through them and the
  SRAM power are estimates.
- The DRC deck ran on 36 of the die's 96 windows; 14,160 markers lie in rule
  classes that stock blocks also break and are not judged.
- Flat timing with the top was not run: the top reads these views.
- The mutant score is the testbench's and stays open in ``signoff/pending``.
