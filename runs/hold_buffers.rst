Hold buffers at both levels
===========================

The signed-off layouts of commit ``ad3ae0c`` spent a large share of their
cells on hold: 9,452 hold buffers at the top beside 36,038 synthesized cells,
and 1,538 in each lane for 2,540 flops. Every hold buffer was classified by
the pin that its chain of buffers ends on (``make cells``, which writes
``build/<level>/reports/cells.txt`` from the final database), found the
causes, and rebuilt both levels with the fixes on commit ``7afcf43``.

Causes
------

- **SRAM inputs.** 4,923 of the top's hold buffers and 399 of the lane's sat
  on SRAM inputs, 3,093 of them on the bounds memories' write data alone
  (768 pins, four buffers each). Repair aimed at the macros' 50 ps hold time
  plus 18 ps of uncertainty at their clock pins (the SDC's 8 and 10 more) and
  a 15 ps margin on top. Every SRAM clock pin hung from a buffer on a register
  leaf, so the memory was clocked a little after the registers that write
  it. The routed layout then showed 26 to 44 ps of hold slack at every SRAM
  input, against 8 ps of uncertainty at sign-off.
- **Buffer chains.** The dont-use list bars the kit's ``HB`` delay cells with
  every other fractional-drive cell, so repair built each delay from chains
  of ``BUFx2`` and ``BUFx4``, about 10 ps each at the fast corner.
- **Margin.** With a 15 ps margin the routed top ended at +12.3 ps of hold
  and the lane at +12.8, so routing had cost under 3 ps against the tree
  stage's repair, and most of the margin was never needed.
- **Scan and short register paths.** The rest (2,176 scan inputs and 1,959
  data inputs at the top) are register-to-register paths with little logic
  between flops on different clock-gate branches, whose arrivals differ by up
  to 35 ps at the fast corner. These need hold delay at any margin.

Fixes
-----

- Hold repair alone may use ``HB1xp67`` to ``HB4xp67``; the dont-use list is
  lifted around ``repair_timing -hold`` and set again after it.
- The hold margin is 5 ps at both levels, and the SRAM clock pins keep the
  SDC's 8 ps of uncertainty. The last repair stage on the routed top still
  repairs any miss that extraction shows.
- The cluster, exclusion and bounds memories at the top hang one tree level
  ahead of their registers (``sram_clock_early``), from the net that drives
  their leaf buffer. Their input paths had 158 ps of setup slack or more at
  the slow corner, and the bounds read paths only 37 ps, so the earlier clock
  moves slack to where it is short. The ring and the column table, whose
  inputs had 49 and 100 ps, stay on the leaves. The bounds address ends the
  list loop, so the loop was watched against its 60 ps allowance.

Results
-------

Both levels were rebuilt from synthesis with ``make top-route`` on four
threads and read with the flow's final report on extracted wires.

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - class
     - top before
     - top after
     - lane before
     - lane after
   * - SRAM inputs, bounds (``fakeram7_64x256``)
     - 3,107
     - 301
     -
     -
   * - SRAM inputs, cluster and lane copies (``fakeram_256x64``)
     - 936
     - 184
     - 399
     - 299
   * - SRAM inputs, exclusions (``fakeram_256x128``)
     - 469
     - 94
     -
     -
   * - SRAM inputs, ring (``fakeregfile_128x64``)
     - 292
     - 86
     -
     -
   * - SRAM inputs, column table (``fakeram7_256x32``)
     - 119
     - 46
     -
     -
   * - register data inputs
     - 1,959
     - 1,412
     - 718
     - 225
   * - register scan inputs
     - 2,176
     - 2,024
     - 249
     - 145
   * - logic gates
     - 392
     - 1,326
     - 172
     - 55
   * - clock gate enables
     - 2
     - 0
     - 0
     - 0
   * - total
     - 9,452
     - 5,473
     - 1,538
     - 724
   * - area of hold cells (um2)
     - 779.6
     - 360.1
     - 121.0
     - 45.1

.. list-table:: Timing and size, extracted wires
   :header-rows: 1

   * - figure
     - top before
     - top after
     - lane before
     - lane after
   * - setup WNS, SS (ps)
     - +33.9
     - +91.3
     - +34.9
     - +25.2
   * - hold WNS, FF (ps)
     - +12.3
     - +6.7
     - +12.8
     - +7.1
   * - list loop, SS (ps, allowance 60)
     - +124.7
     - +167.5
     -
     -
   * - placed cells, taps and fill apart
     - 55,662
     - 51,313
     - 17,205
     - 16,390
   * - utilization (%)
     - 52.2
     - 50.9
     - 52.9
     - 52.0

The top lost 4,349 placed cells, and with them the crowding that had cost
setup: the slow corner gained 57 ps and the loop 43 ps. More hold buffers now
end on logic gates (1,326 against 392): repair placed some delay cells ahead
of a gate that feeds several registers, where one cell serves them all, and
the class counts the first non-buffer load. The lane lost 10 ps of setup to a
different placement and still meets it with 25 ps to spare.

What was not done
-----------------

- Scan chains are stitched by location after global placement, before the
  tree exists, so neighbours in a chain can sit on different clock-gate
  branches. Reordering the chains by clock leaf after the tree would remove
  most of the 2,024 scan-input buffers at the top, at the cost of a second
  stitch and longer scan wires. It was not tried.
- The ring and column table stay on the leaves, since their write paths had
  49 and 100 ps of setup slack.
- SRAM hold figures rest on typical-only views and are estimates.
