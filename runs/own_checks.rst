Own checks: four-state run, scan shift and SLVT share
=====================================================

These are the checks that the sign-off command does not make. Each has a make
target in ``checks.mk``, and ``make own-checks`` runs them all. They read the
layouts in the build folder. These runs took the databases as they
stood (``make -o``), the lane routed to fill and the top through detailed
placement, so that no layout was rebuilt under the checks.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - result
     - simulation or script time
   * - ``four-state``
     - top, RTL
     - pass, 617 cycles, no unknown control output
     - 0.1 s
   * - ``four-state-lane``
     - top RTL, lanes from the lane's global placement netlist
     - pass, 617 cycles
     - 0.6 s
   * - ``four-state-top``
     - top global placement netlist, lanes from the routed lane netlist
     - pass, 617 cycles
     - 1.2 s
   * - ``scan-lane``
     - lane global placement netlist
     - pass, 2 chains of 1,270
     - 0.3 s
   * - ``scan-top``
     - top global placement netlist with the routed lane
     - pass, 9 chains (2,377 to 2,378, and 311)
     - 1.6 s
   * - ``slvt-lane``
     - lane, routed (``10_fill``)
     - pass, 18.4%
     - 0.8 s
   * - ``slvt-top``
     - top, detailed placement
     - pass, 21.1%
     - 0.8 s

From an empty check folder the whole set took 9 s of wall time, 3.7 s of it in
simulation.

Four-state run
--------------

``tests/four_state_tb.sv`` starts the top with every register and every input
unknown. After 7.3 ns it asserts ``rst_n`` and ``presetn`` together for exactly
40 ns, their minimum length, and from the release on it checks ``ld_tready``,
``lst_valid``, ``lst_keep``, ``lst_last``, ``apb_pready`` and ``apb_pslverr``
just ahead of every ``clk`` edge. Load data, APB address and write data stay
unknown whenever they are not in use. The run idles for 100 cycles, reads
``ID``, writes the configuration of the generated case ``wrap_1x1`` (one
periodic column, four beats), writes START, sends the beats, returns each
list credit in the next cycle, waits for ``lst_last``, reads ``STATUS`` and
idles again. All three runs saw 31 list beats and ``STATUS`` = 0x2, as the
case gives, and no unknown control output::

   four-state: 617 clk cycles checked, 0 with an unknown control output, 31 list beats, 0 errors
   FOUR-STATE PASS

A plain clock gate model hides the fault that this run is for. Its latch
starts unknown, and a gated clock that toggles between 0 and X gives every
register below it a rising edge, so the registers take their reset although a
real gate could have latched shut. The RTL run therefore reads
``tests/cells/ICGx1_ASAP7_75t_R.v``, whose output stays unknown while its
latch is unknown. The netlist runs use the kit's models, whose flops already
go unknown on an unknown clock edge.

To see it fail, ``!rst_n`` was removed from ``gate_enable`` of
``plb_compactor`` in a copy of the RTL in the build folder. The list outputs
were unknown from the first checked cycle on, and no list came::

   47.490 ns: ERROR unknown control output: ld_tready 0 lst_valid x lst_keep xxxx lst_last x apb_pready 0 apb_pslverr 0
   four-state: 2517 clk cycles checked, 2517 with an unknown control output, 0 list beats, 2520 errors

With the plain model of ``sim/cells`` the same copy passed, which is why the
bench has its own. In the lane netlist the ``reset_n_q`` input
of the gate that forms the lane's unit enable was then tied to 1. The idle part stayed
clean, and ``lst_valid`` went unknown only once the first lane results
reached the compactor, so the START is needed to show the fault::

   422.490 ns: ERROR unknown control output: ld_tready 0 lst_valid x lst_keep 0000 lst_last 0 apb_pready 0 apb_pslverr 0
   four-state: 2517 clk cycles checked, 2142 with an unknown control output, 0 list beats, 2145 errors

Both make targets exited with 2.

Scan shift
----------

``tests/scan_chain_check.sv`` holds ``scan_en`` at 1, ``test_mode`` at 1 in
the top and both resets inactive, shifts a random bit sequence into every
chain at 100 MHz and compares each output over the 64 shifts that follow the
chain's length. Each SDFH stores SI and drives QN, so a chain of odd length
delivers the sequence inverted. ``scripts/scan_lengths.py`` takes the lengths
from the stitching lists and the chain settings. A top chain through a lane
counts the lane's chain as well, so chain 2l+c of the top is lane chain c plus
the top's share. The functional gate enables start unknown, so a clock gate
whose test enable is not on ``scan_en`` breaks its chain.

The netlist starts unknown, so an output that is known earlier than the
chain's length shows a short cut. Every chain delivered its first known bit
after exactly its length::

   chain 0: length 2377, output known after 2377 shifts, 0 of 64 bits wrong: pass
   chain 1: length 2378, output known after 2378 shifts, 0 of 64 bits wrong: pass
   chain 8: length 311, output known after 311 shifts, 0 of 64 bits wrong: pass
   SCAN PASS 9 chains, 2442 shifts

The routed lane netlist, with its clock tree, passed the same way
(``LANE_STAGE=10_fill``), as did the four-state run on it.

To see it fail, the SI of the 501st flop of lane chain 0
(``i_words[248]``) was connected to the SI net of the 500th (``i_words[237]``) in a copy of
the lane netlist, so that one flop dropped out of the chain::

   chain 0: length 1270, output known after 1269 shifts, 33 of 64 bits wrong: FAIL
   chain 1: length 1270, output known after 1270 shifts, 0 of 64 bits wrong: pass

With that lane in the top, chains 0, 2, 4 and 6 failed in the same way and the
others passed. Both targets exited with 2.

SLVT share
----------

The floorplan check already holds each level to at most 32% SLVT cells, at the
lane's global and detailed placement and at the top's detailed placement. The
clock tree, hold repair and routing repair change the mix after that, so
``scripts/check_slvt.py`` counts the share on any DEF. It reuses the floorplan
check's DEF and settings readers, counts by the same rule (macros, blocks,
taps, fillers and decaps are left out) and reads the limit from the same
setting. When each level is within the limit, the chip is too.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - cells
     - LVT
     - RVT
     - SLVT
   * - lane
     - global placement
     - 15,477
     - 20.9%
     - 54.6%
     - 24.5%
   * - lane
     - detailed placement
     - 15,843
     - 20.3%
     - 53.7%
     - 26.0%
   * - lane
     - routed
     - 17,934
     - 23.9%
     - 57.7%
     - 18.4%
   * - top
     - global placement
     - 48,587
     - 11.6%
     - 54.5%
     - 33.9%
   * - top
     - detailed placement
     - 47,207
     - 28.8%
     - 50.0%
     - 21.1%

The top's global placement is over the limit, and served as the failing
input (``make slvt-top TOP_FINAL_DEF=build/plb_top/4_global_place.def``,
exit 2)::

   FAIL  plb_top: SLVT 33.9% of 48587 cells, at most 32.0% (L 11.6%, R 54.5%, SL 33.9%; 16 macros and blocks left out)

Repair brings it to 21.1%, but a check of the top at global placement would
fail on it.

Not run
-------

- The top is not routed, so its runs used its global placement netlist and
  its detailed placement DEF. ``TOP_STAGE`` and ``TOP_FINAL_DEF`` move to the
  routed top once it exists.
- The kit has Verilog models for RVT cells only. The netlist copies name every
  LVT and SLVT cell by its RVT twin, which has the same function.
- All runs are zero-delay. Shift timing at 100 MHz belongs to sign-off's shift
  mode.
- In ``four-state-lane`` the top's own units are RTL behind the kit's clock
  gate model, which passes their reset under an unknown enable. The RTL run
  and ``four-state-top`` cover those units.
- No run started from random two-state register contents. The sign-off
  testbench does that.
- None of these targets is in CI yet.
