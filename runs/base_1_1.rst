Base revision 1.1
=================

Base revision 1.1 keeps apart, in the RTL, the logic that the ECO changes and
the logic that it keeps (design plan, *RTL freeze*): a ring-write register
``kept_q`` beside ``res_valid_q``, a tag index and tag select of its own for
each ring bank, a popcount of ``res_valid_q`` of its own for the tag pops and
the lane pointer, and a ring-release register ``ring_release_q`` beside
``stage3_release_count``. The lane is unchanged; its database and layout
stand, and only its sign-off run was made again, because that run reads the
whole design's RTL.

Everything below was run on the RTL of commit ``5f7ce1c`` (the same text as
the working tree the runs read), four threads for synthesis and layout, and
compares with the release 1.0 databases of commit ``51f460b``.

Function
--------

``signoff run signoff/plb_top.toml --only design,bench`` on the new RTL, with
the locked bench and cases: design 14 of 14, bench 16 of 16 items passed,
1,995 cluster pairs per thousand cycles as before. The whole sign-off run below
also passed coverage, mutants, gatesim and rtl on it.

Layout
------

``make top-route top-gds`` rebuilt the top from synthesis through the final
repair stage and the GDS in 3 min 3 s.

.. list-table:: Base top, release 1.0 and base revision 1.1 (flow reports, extracted wires)
   :header-rows: 1

   * - figure
     - release 1.0
     - base 1.1
   * - setup WNS, SS, func (ps)
     - +91.3
     - +29.4
   * - hold WNS, FF, func (ps)
     - +6.7
     - +7.4
   * - shift setup SS / hold FF (ps)
     - +541.5 / +6.7
     - +305.0 / +7.4
   * - list loop, SS: from S / into S / bounds read (ps)
     - +167.5 / +168.7 / +200.2
     - +203.3 / +121.9 / +265.8
   * - list loop, worst, against the 60 ps allowance (ps)
     - +167.5
     - +121.9
   * - utilization (%)
     - 50.9
     - 51.2

The worst setup path of the new layout is not in the changed logic: it runs
from the input port ``ld_tkeep[16]`` into ``u_loader.record_second_early``,
through four hold buffers that the input's budget asks for at FF, with the
loader's flops clocked 57 ps before the port's reference. The changed logic's
own end points read, at SS: ``ring_release_q`` +97.5 to +104.1 ps (as
``stage3_release_count``, +96.5 to +105.0 ps), ``kept_q`` +332.9 ps or more.
The worst loop path now ends in the S update from the compactor's write
pointer (the padding at the close), where release 1.0's started at the read
row.

Cells
-----

.. list-table:: Synthesized and placed cells of the base top
   :header-rows: 1

   * - cells
     - release 1.0
     - base 1.1
     - change
   * - synthesized (sign-off's count)
     - 35,998
     - 36,183
     - +185
   * - grouped by unit, sum (``make unit-cells``)
     - 36,015
     - 36,157
     - +142
   * - placed, taps and fill apart (``make cells``)
     - 51,313
     - 52,312
     - +999
   * - of them timing repair buffers / rebuilt logic
     - 7,201 / 858
     - 7,504 / 892
     - +303 / +34
   * - of them hold buffers
     - 5,473
     - 5,626
     - +153
   * - of them design-rule and port buffers
     - 946 / 584
     - 1,127 / 612
     - +181 / +28

By unit (grouped build, design plan *Top by unit*): ``plb_compactor`` 3,385
to 3,481 (+96), ``plb_dispatcher`` 14,455 to 14,480 (+25); the units that did
not change moved by up to 23 cells, the spread of two builds. The placed
netlist names few cells by unit, so the placed growth is given by kind: most
of it is buffers of a new placement and clock tree rather than of the changed
logic.

Sign-off
--------

``signoff run signoff/plb_top.toml -j 6 --record`` (27 min 44 s) passed every
check but one::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  levels       0 of 1 items passed, 0 s
            fail plb_lane: build/signoff/plb_lane/report.json says PASS, but changed since: rtl/plb_dispatcher.sv, rtl/plb_compactor.sv
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL plb_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off run reads the RTL of the whole design, so its report no
longer stood. ``signoff run signoff/plb_lane.toml -j 4`` on the unchanged lane
database then gave ``SIGNOFF PASS plb_lane: 29 passed`` with its record
compared (15 of 15) and the lock compared, and ``signoff run
signoff/plb_top.toml --only levels`` passed. The top's whole run with every
check passing is the one of the release (*Release 1.1*).

Figures of the record run: setup +34.2 ps at SS, hold +7.3 ps at FF (the
input port ``ld_tkeep`` paths into the loader, as above), 136.02 mW with the
lanes (135.58 before), 36,183 synthesized cells, cell area 7,720.5 um2
(7,619.9), wire length 584,604 um (568,270), 3,086 excepted endpoints. The rtl
check leaves 283 of 31,072 compare points to 20,000 random cycles, among them
``ring_release_q``.
