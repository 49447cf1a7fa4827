Lane synthesis at full size
===========================

The lane was synthesized at full size from the working-tree RTL of
``plb_lane`` at TESTERS = 4 (``rtl/plb_lane.sv`` sha256 93ff6faf100a,
``rtl/plb_pair_tester.sv`` baad02c4a8ef), at the slow corner, with every
register kept by name and clock gates inferred from the enables. The command
was ``make lane-synth``; the settings are those of ``tools/``.

Threshold voltages
------------------

With LVT and RVT cells alone the netlist met 1.0 ns by the synthesis estimate
with 6 ps to spare, but the ideal-clock report of the same netlist missed by
24 ps (TNS −152 ps). The late path is the 16 x 16 square of a pair tester,
from ``g_tester[3].u_tester.distance[13]`` to ``square[31]``, which arrives at
968 ps against 974 ps needed (*Tool log excerpts*, section Lane synthesis).

Adding SLVT cells, and a late derate of 10% in synthesis (5% beyond the
layout's) to keep room for the scan muxes and real wires, gave a netlist that
meets the clock by the estimate with 4 ps to spare at 17% SLVT cells, well
under the 32% limit.

.. list-table::
   :header-rows: 1

   * - run
     - threshold voltages
     - synthesis derate
     - cells
     - registers
     - area (um2, with macros)
     - SLVT share
   * - first try
     - LVT, RVT
     - none
     - 9,296
     - 1,990
     - 3,495.9
     - 0%
   * - second try
     - LVT, RVT, SLVT
     - none
     - 8,882
     - 1,990
     - 3,454.4
     - 12%
   * - kept
     - LVT, RVT, SLVT
     - 1.10 late
     - 8,961
     - 1,978
     - 3,456.0
     - 17%

The kept netlist has 8,961 cells, of which 1,978 are registers and 89 clock
gates (88 inferred, one instantiated). The macros take 2,064 um2 of the
area by their Liberty, 2,107 um2 by their LEF.

Cell count against TESTERS
--------------------------

The plan sets TESTERS once, after the first synthesis, to bring the lane
nearest 19,000 cells. The same RTL was synthesized at each accepted value in
scratch runs with the parameter overridden, without changing the package.

.. list-table::
   :header-rows: 1

   * - TESTERS
     - cells
     - registers
     - area (um2, with macros)
   * - 2
     - 6,261
     - 1,693
     - 3,082.6
   * - 4
     - 8,961
     - 1,978
     - 3,456.0
   * - 5
     - 11,546
     - 2,129
     - 3,800.0
   * - 6
     - 12,529
     - 2,268
     - 3,947.5
   * - 8
     - 14,895
     - 2,549
     - 4,258.2

Every value meets 1.0 ns by the estimate. The nearest to 19,000 is 8, which
halves the passes per cluster pair. The package still holds 4, so every later
figure in these records is at TESTERS = 4.

Unchecked
---------

Synthesis times one corner and no hold; the estimate is not a layout.
