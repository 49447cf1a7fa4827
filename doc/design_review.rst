swansea-plb design review
=========================

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second reading added six cases. Each row
gives the failing case, its severity, the fix that the specification now
carries, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bounds words have no write mask. Columns of clusters 4 to 5 and 6 to 9 share word 1, and writing the second column's word whole erases the first column's boxes.
     - serious
     - Each word is assembled beside the macros from two groups of four boxes and written once, when cluster 4w+7 is boxed or at the end of the load.
     - bench run ``review`` (short columns sharing words), checked against the model's list
   * - R2
     - The last column's exclusion records arrive right after its last beat, and a later empty record for the same cluster erases them. Loader and sorter also share the single port.
     - serious
     - The loader is the only writer, in stream order: an empty record for each cluster beat, then the records, two cycles a tagged beat.
     - bench run ``exclusions`` (records on the last column, back-to-back tagged beats)
   * - R3
     - With every candidate surviving, four survivors a cycle meet one a cycle in the lanes, and an i change reloads a lane buffer still in use.
     - serious
     - Advance also needs room in a 32-entry survivor queue, counting the visits still in the box test, and a free i-buffer at an i change.
     - bench run ``review`` (dense domain), model trace of the stall terms
   * - R4
     - A list whose last entry fills a row, or an empty list, has no beat to carry ``lst_last``.
     - serious
     - Such a list ends with one beat of ``lst_keep = 0`` and ``lst_last = 1``, under a credit.
     - bench run ``long`` (4,096 entries, empty lists)
   * - R5
     - The 20-cycle bound was counted from lane issue, losing the box-test cycles.
     - minor
     - The bound counts from the visit's bounds read. The stage tables give 20, 16 and 14 cycles at TESTERS 2, 4 and 8.
     - model (asserts the bound on every case without contention), cycle-exact list checks
   * - R6
     - 1,024 atoms need more than 256 clusters once columns pad to four.
     - serious
     - No fix within the memory sizes. Capacity is 256 clusters after padding and 256 columns, and a larger domain is refused with a load error and no list.
     - bench run ``errors``
   * - R7
     - After a build both START toggles read 1. A core reset alone clears one side, and a START fires two cycles after release.
     - serious
     - Each domain sees the other's reset as a synchronized level, and toggle detectors reload their last-seen value while either side is in reset.
     - bench runs ``reset_core`` and ``reset_apb`` (odd and even START counts)
   * - R8
     - A unit's gate enable resets to idle, the gate latches 0, and the registers below it never see their reset.
     - serious
     - Every gate enable is forced on in reset, and the reset length counts the latch and one gated edge.
     - four-state runs on the RTL and the placed netlists, record *Own checks: four-state run, scan shift and SLVT share*; gate-level runs from random starts are not run yet
   * - R9
     - A ready output that is a plain register is still high at the edge where its reset asserts, so a beat is lost.
     - serious
     - ``ld_tready``, ``lst_valid`` and ``apb_pready`` are ANDed with their raw reset.
     - bench runs ``reset_core`` and ``reset_apb`` (reset asserted mid-beat)
   * - R10
     - The 12 um channel holds about 520 east-west tracks, against 637 wires if the bounds words travel whole from the west.
     - serious
     - The lane bus runs to the east mouth and carries each cluster's box and column entry, and the words are assembled in the east.
     - top global route at placement, record *Top placement at full size*: no overflow in the channel
   * - R11
     - A fixed throughput figure of 900 fails if the cell count drives TESTERS to 2.
     - serious
     - The figure is 90% of the peak ``4/ceil(16/TESTERS)`` at the chosen TESTERS.
     - bench run ``workload`` (FIGURE cluster_pairs_per_kcycle)
   * - R12
     - Counting this cycle's box-test releases puts a macro arc and four box distances in the one-cycle loop.
     - serious
     - Releases come from the registered box-test result.
     - placed loop slack at SS, record *Top placement at full size*
   * - R13
     - At 52% the top's strips are near 94% local density.
     - serious
     - The channels count as top area and take the bus repeaters and issue logic. The outline is derived from measured areas at RTL freeze.
     - utilization in the placement reports and the floorplan check, records *Top floorplan* and *Top placement at full size*
   * - R14
     - The ECO's sticky flag and its crossing need flops, not only gates.
     - minor
     - The flops join existing clock leaves and scan chains.
     - ECO revision's scan shift and equivalence runs (not built yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The queue rule ignored visits still in the box test. Three visits that each see four free places can bring twelve survivors into a queue of sixteen holding twelve.
     - serious
     - Each visit reserves four places from its advance until its survivors are queued, and the queue has 32 entries.
     - bench run ``review`` (dense domain), model
   * - S2
     - With rlist above the column width, pairs two columns apart are never visited.
     - serious
     - The reach is one column. A START with ``RLIST*NX > BOX_X``, ``RLIST*NY > BOX_Y`` or ``RLIST > BOX_Z`` is refused with ``apb_pslverr``.
     - bench run ``apb``
   * - S3
     - A core reset alone after an odd number of STARTs clears the clk-side last-seen value, and a START fires after release.
     - serious
     - Detectors also reload during their own domain's reset, and synchronizer flops have no reset.
     - bench run ``reset_core`` (odd and even START counts)
   * - S4
     - The i-buffer check ignored candidates between bounds read and queue, so the last column's clusters could overwrite a buffer still being tested.
     - serious
     - A buffer counts every candidate from its visit's advance until it is rejected or its result reaches the compactor.
     - bench run ``review`` (non-periodic domain with one visit a cluster)
   * - S5
     - When the credit counter takes the programmed count was open, and one reading sends beats into a full receiver.
     - serious
     - The count is loaded at the first START after ``rst_n`` only, and ``CREDITS`` writes are refused after it until the next core reset.
     - bench runs ``apb`` and ``starve``
   * - S6
     - A closed partial row counted one entry, so the next list could wrap over an undelivered entry.
     - serious
     - START is refused while a build runs, and a build ends with its ``lst_last`` beat, so the ring holds one list at a time. A closed partial row counts four slots.
     - bench runs ``apb`` and ``starve``

Signed-off base revision
------------------------

The base revision as first signed off was read again against the
requirements. The rows give the case, its fix and the test or run that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A write of ``RLIST`` whose setup cycle is the one in which ``presetn`` rises completes with ``apb_pready`` high and no ``apb_pslverr``, while the register file is still in reset behind its synchronizer, and ``RLIST`` keeps its reset value.
     - serious
     - ``apb_pready`` is held low until the register file leaves reset (edge 2 after ``presetn`` rises), so such an access waits and then completes normally. An access held in its access phase through the reset completes at edge 2. The interface notes give the table (section Release timing).
     - bench run ``reset_apb``: a write and a read with their setup in each of cycles 0 to 3 and accesses held through ``presetn``, with the edge of ``apb_pready`` and the values read back; the APB bypass's ``test_mode`` stuck-1 mutant is now caught
   * - B2
     - The interface notes said that credits returned before the first START after a core reset are counted, but ``crd_return`` is sampled by a register that the synchronized core reset holds, so a pulse in the synchronizer's cycles is dropped.
     - minor
     - No RTL change. The notes state that a pulse in cycle 0 or 1 after ``rst_n`` rises is dropped and every later pulse is counted.
     - bench run ``reset_core``: one pulse in each of cycles 0 to 3 after ``rst_n``, each shown counted or not by a build on four held-back credits
   * - B3
     - The targets table gave synthesized cells against the requirements' placed cells, and the plan still gave the top 18,000 own cells.
     - serious
     - The README and the plan give placed and synthesized cells at every level with their run, the top's synthesized cells by unit, and the growth in layout by kind.
     - ``make cells`` on the final layouts (``build/<level>/reports/cells.txt``)
   * - B4
     - The routed top held 9,452 hold buffers and each lane 1,538, most of them on SRAM inputs, because repair aimed at 33 ps of margin there with chains of the smallest buffers and the SRAMs were clocked after their registers.
     - serious
     - Hold repair uses the kit's delay cells, a 5 ps margin and the SDC's uncertainty at the SRAM pins, and the cluster, exclusion and bounds memories are clocked one tree level early. Top 5,473 and lane 724 hold buffers, both levels signed off, list loop +167.5 ps.
     - run record *Hold buffers at both levels*; sign-off of both levels
   * - B5
     - The top's run counts 12 exceptions and 3,002 excepted endpoints that no document listed.
     - minor
     - The integration notes list every exception of both levels with its SDC line, endpoints, reason and what backs it.
     - sign-off's exceptions check; endpoint counts in the integration notes (section Timing exceptions)

ECO revision
------------

The ECO revision's plan and interface notes were read in the same way. The
ECO bench run is the ECO revision's testbench run on the patched sources
with the ECO cases, and its directed checks are named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The interface notes did not describe the ECO revision, so STATUS bit 5, the changed statistics, the list without zero-mask results and START meeting a done event could not be verified from them.
     - serious
     - The interface notes have an ECO revision section with the list rules, the register fields, the DROPPED rules and the requests that meet on the flag.
     - ECO bench, all twelve runs against the ECO cases (``signoff run signoff/plb_top_eco.toml``, bench)
   * - E2
     - The loop's pass line of +64.7 ps took the base slack less 60 ps and did not count the new term's derate and depth.
     - minor
     - The loop passes with setup slack of 0 or more at SS on the ECO's extracted wires with the SDC's uncertainty, since the ECO spends the 60 ps allowance. +64.7 ps is an estimate. The plan names the ``rel + D`` side of the ring term as the critical one and gives the S update's slack on synthesized netlists.
     - ECO layout's loop report on extracted wires: +91.1 ps at SS (database of commit ``51f460b``), run record *ECO revision: list loop closure and cell budget*
   * - E3
     - After ``presetn`` alone during a build, BUSY rests on the busy level and DONE on the done toggle, so BUSY might fall before DONE is set and a START in between would lose that build's DONE and DROPPED.
     - minor
     - No RTL change. BUSY also covers a done toggle still in its synchronizer, so it falls at the edge at which DONE is set, with or without ``presetn``, and software needs no wait. The interface notes state this for both revisions, and that a build whose end reaches ``pclk`` before edge 2 after ``presetn`` rises is never reported.
     - ECO bench runs ``apb`` (back-to-back STATUS reads: BUSY, DONE and DROPPED change at one edge) and ``reset_apb`` (a build that ends after ``presetn`` in its load reports DONE and DROPPED); a START in the first cycle with BUSY low after ``presetn`` alone is not run
   * - E4
     - The plan said that ``STAT_BUILD_CYCLES`` is lower only where the ring term held advances, but fewer beats also shorten a list that waits on credits, and it said that the empty last row sees the base revision's S.
     - minor
     - Both statements are reworded: ``STAT_BUILD_CYCLES`` can also be lower wherever the list waits on credits, and only D = 0 at the close holds.
     - ECO bench run ``long``: ``ring_drop`` with its ``STAT_ISSUE_SPAN`` and ``full_row``; the ECO cases' own checks
   * - E5
     - DROPPED was cleared by START, so it described only the last build and equalled ``STAT_EMPTY != 0``, and a drop in one of several builds was lost at the next START. The specification asks for a sticky flag.
     - minor
     - DROPPED is set at the done event of every build that dropped a result, kept through later builds and cleared only by a write to ``STATUS`` with bit 5 set or by ``presetn``. A set wins over a clear in the same cycle. The RTL and model patches, the cell budget and the ECO cases follow.
     - ECO bench runs ``apb`` (set, sticky across builds and START, cleared by software, clear two edges before to two after the set), ``reset_apb`` (``presetn``), ``reset_core`` (``rst_n`` alone), ``reset_both``

Release 1.3 plan
----------------

The plan for release 1.3 (spare cells in both levels and a metal revision of
the ECO top) was read in the same way, against the requirements, the plan and
the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - On base 1.2 the ECO's incremental route moved 588 nets, 17 of them clock nets, and base paths lost up to 6 ps of hold at FF, which the ECO mended with added hold cells. A metal revision can add no cell, so hold could read about -3 ps.
     - serious
     - The metal revision's route stage has no hold-cell step. Every path through a net whose wires changed is timed at SS and FF on the extracted wires, and a miss would be mended with a spare buffer rewired as delay.
     - metal revision's sign-off (``frozen`` with ``base_layers``, ``nets_rerouted`` recorded, ``slack``) and its moved-net report (``build/plb_top_metal/reports/m2_route.moved.txt``)
   * - S2
     - A spare SDFH with its clock tied is an unclocked register to ``check_setup``, which stops the flow's stage report, and the scan steps collect every SDFH by its clock and stop on clock ''.
     - serious
     - Spare flops have their clock tied low and the name prefix ``spare_``. The scan stitching and the clock-aware scan order skip that prefix, and the stage report exempts ``check_setup`` findings on ``spare_`` pins by name and still stops on any other. The choice was tried on the lane first.
     - CI's lane run (``make lane-ci``: equivalence, chain rules, spare check and the early sign-off on the placed lane with spares); both levels' sign-off
   * - S3
     - The ECO's DROPPED flop made chain 8 312 flops. The metal revision's new register makes it 313, and a shift test of 312 stages would see a short, inverted chain.
     - minor
     - Every chain's length is taken from the stitching list. The metal revision's rewiring stage writes its own list, with the new flop after the one whose scan output it takes.
     - metal revision's scan-shift check (``make metal-own-checks``, chain 8 of 313 flops)
   * - S4
     - Clocking an SRAM 34 ps earlier gains setup on its read paths and costs setup into its inputs. The list loop ends at the bounds macros' address pins, so it falls from +155.4 to about +121 ps.
     - minor
     - The attempt was judged on setup into the SRAM inputs, the list loop and read-path hold at FF. On release 1.2's netlist hold buffers fell from 1,653 to 915 and every sign-off figure held, so it was kept. Base 1.3's own netlist has 1,678, most of the rise on registers fed straight from the load port, and its loop keeps +123.1 ps.
     - run record *Base revision 1.3* (SRAM input and read paths, loop report on extracted wires)
   * - S5
     - With tied spare clocks the new register adds a sink and a wire to a ``pclk`` leaf net, which ``clock_tree`` in ``[frozen]`` reports.
     - minor
     - The one new sink, ``spare_g00_sdfh_0``, is named under ``except`` in the metal revision's configuration with its reason, and the flop takes the nearest leaf net of ``pclk`` that no clock gate drives.
     - metal revision's sign-off (``frozen``, ``slack`` at FF)

Speed grade 1.1 GHz
-------------------

The plan for the 1.1 GHz grade was read with the requirements and the released
design, and its budgets worked at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Any change shared by both grades (a register moved ahead of its gate, a flow change, RTL retiming) rebuilds the released 1.0 GHz base under its metal revision, whose ``frozen`` check starts from the rebuilt ECO layout and would still pass on layers that no longer match.
     - serious
     - The 1.0 GHz grade keeps its sources and settings. Each change of the new grade is a grade setting (``make GRADE=1100``, ``grade_1100.tcl``) or a patch applied to a copy of the sources.
     - ``make signoff`` compares the 1.0 GHz grade's four routed DEFs with release 1.3's committed digests (``make released-defs``)
   * - G2
     - At 909 ps the list loop on base 1.3 reads +74.3 ps from S, +32.2 ps into S and +88.5 ps to the bounds read address. The S update misses the 60 ps floor, and its two sides sum to 106.5 ps, so clock skew at S cannot close it.
     - serious
     - The grade's synthesis maps for 909 ps, and repair keeps 60 ps beyond the setup uncertainty at S and at the bounds macros.
     - the loop report by segment on the grade's base (``reports/11_repair.loop_summary.txt``) and ``plb_top_1100`` sign-off
   * - G3
     - The ECO's cost lands on ``ring_release_q`` and ``kept_q``, not on the loop. ECO 1.3 keeps +15.2 ps at ``ring_release_q`` at 1.0 GHz, about −76 ps at 909 ps, so a base that only meets the loop's budget leaves the ECO short.
     - serious
     - The grade's base keeps at ``ring_release_q`` and ``kept_q`` a capture margin of at least the ECO's cost measured at 909 ps (131.7 and 174.9 ps), in placement and repair.
     - run record *Speed grade 1.1 GHz* (the released ECO timed at 909 ps) and ``plb_top_1100_eco`` sign-off
   * - G4
     - A grade base or ECO with ID 0x504C4201 refuses a START on an open z axis with ``RLIST > BOX_Z`` that the 1.0 GHz metal revision accepts, and reads ``STATUS[6]`` as 0.
     - serious
     - The grade's ECO revision applies the ECO's patches and then the metal revision's on its routed base, reads ``ID`` 0x504C4203 and stays within 250 cells.
     - the metal revision's bench cases on ``plb_top_1100_eco`` (its sign-off's bench and CI's ``grade-eco-function``)
   * - G5
     - The port budgets count from the mean clock arrival, and the loader's capture and the sorter's fill registers are clocked after it behind two gates, so hold buffers sit in the load stream's setup path. Moving registers ahead of their enable gate still leaves them behind the loader's unit gate.
     - minor
     - Every port-fed register of the grade is clocked no later than the mean arrival at the top's registers at FF.
     - hold buffers per endpoint class before and after on the grade's tree stage (run record *Speed grade 1.1 GHz*)
