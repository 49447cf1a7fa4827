Metal revision
==============

The metal revision takes the three changes of the design plan's section
*Metal revision* (the z term of the range check on a periodic axis only,
CONFIG_REFUSED in ``STATUS[6]``, ``ID`` 0x504C4203) into the routed ECO top of
base 1.3 by wiring spare cells of the register file's group. No cell is added,
moved, resized or removed; only wires and vias change.

Patch
-----

The patch (``flow/plb_top_metal/patch.txt``) names its nets by the functions
that they carry. ``flow/plb_top_metal/find_nets.py`` finds them in the ECO's
netlist by simulating its logic from random register and port values, checks
its own model of the register file against 37 D pins first, and writes the
patch with the database's names. The wiring uses seven spares of
``spare_g00``:

.. list-table::
   :header-rows: 1

   * - change
     - spares
     - function
   * - open z axis
     - AO21
     - ``idle && (z_ok || !grid[10])`` in place of ``idle && z_ok``, into the write check of ``pslverr`` and ``write_ok``
   * - ID bit 1
     - XOR2
     - ``prdata[1]``'s D with ``respond && !pwrite && paddr == ID``; bit 1 of the old ID is 0, so the two never meet
   * - CONFIG_REFUSED
     - NAND2, OA21, NOR2, SDFH
     - ``presetn && !start_accept && (q || set)``, with set taken from ``pslverr``'s D after the z change, a START request and idle
   * - ``STATUS[6]``
     - AO22
     - ``prdata[6]``'s D with ``respond && !pwrite && paddr == STATUS && q``

``make metal-patch-check`` applies the resolved patch to a copy of the ECO's
netlist and compares every changed D input with the metal revision's register
file, by simulation and by a miter (``Networks are equivalent``), and every
other endpoint with the ECO's. Sign-off's ``equiv`` then compares the whole
rewired netlist with the synthesized metal RTL.

Layout
------

``flow/plb_top_metal/rewire.tcl`` frees each used spare's pins from its
group's tie net and connects them, and moves four existing pins to spare
outputs. The spare flop's clock takes the nearest ``pclk`` leaf that no clock
gate drives, and the flop joins chain 8 after its last flop, so chain 8 grows
from 312 to 313 flops in the stitching list that the scan check reads::

   find_nets: build/plb_top_metal/patch/resolved.txt: 7 spares, 20 spare inputs, 4 pins moved
   rewire: spare_g00_sdfh_0 takes its clock from clknet_leaf_7_pclk, whose nearest register is 0.6 um away
   rewire: 7 spares used, 20 spare inputs and 4 existing pins rewired, 21 nets touched
   rewire: spare_g00_sdfh_0 joins chain 8 after u_regs.held_grid_x\[0\]$_SDFF_PP1_

``flow/plb_top_metal/route.tcl`` routes the 21 touched nets again, globally
and then in detail, and adds no hold cell. ``scripts/metal_changes.py``
compares the result with the routed ECO::

   metal changes: 0 cells added, 0 removed, 0 resized, 0 moved
   metal changes: 22 nets with new wires, 1 of them clock nets
     clock net clknet_leaf_7_pclk
   metal changes: 7 spares used in 1 groups (spare_g00)

The spares used and the routed length of each net on their pins:

.. list-table::
   :header-rows: 1

   * - spare
     - pins and nets (routed length)
   * - ``spare_g00_ao21_0`` (AO21x1)
     - A1 idle (42.9 um), A2 grid[10] QN (17.2 um), B idle and z_ok (14.4 um), Y (23.5 um)
   * - ``spare_g00_xor2_0`` (XOR2x1)
     - A ``prdata[1]`` D (12.5 um), B ID read (35.8 um), Y (11.2 um)
   * - ``spare_g00_nand2_0`` (NAND2x1)
     - A ``pslverr`` D (20.9 um), B idle (42.9 um), Y (0.9 um)
   * - ``spare_g00_oa21_0`` (OA21x2)
     - A1 NAND2 (0.9 um), A2 START request, inverted (32.3 um), B flag (36.9 um), Y (0.8 um)
   * - ``spare_g00_nor2_0`` (NOR2x1)
     - A reset or accepted START (39.6 um), B OA21 (0.8 um), Y (1.2 um)
   * - ``spare_g00_sdfh_0`` (SDFHx1)
     - CLK ``clknet_leaf_7_pclk`` (31.5 um), D NOR2 (1.2 um), SE (87.8 um), SI chain 8 (78.8 um), QN (36.9 um)
   * - ``spare_g00_ao22_0`` (AO22x1)
     - A1, B1 ``read_value[6]`` inverted (8.9 um), A2 STATUS address, inverted (42.2 um), B2 flag (36.9 um), Y (10.2 um)

Nets routed again
-----------------

Sign-off's ``frozen`` check, started from the routed ECO's DEF and keeping
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``, found no change but the one new clock sink that the
configuration names (``spare_g00_sdfh_0``), and counted ``nets_rerouted`` at
22, as the own count does. Its record run (``signoff run
signoff/plb_top_metal.toml -j 3 --record`` in the integration build) ended::

   figures: ... setup_slack_ns=0.015168 hold_slack_ns=0.004861 ... metal_cells_changed=0 metal_nets_rerouted=22
   SIGNOFF PASS plb_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proved all 9,191 registers' next states and 297 outputs of the
rewired netlist equal to the synthesized metal RTL.

Besides the 21 nets that it was given, the router moved one neighbour
(``_16282_``). The one clock net with new wires is ``clknet_leaf_7_pclk``,
which gained the new sink. Every path through the 22 nets was timed on the
extracted wires (``build/plb_top_metal/reports/m2_route.moved.txt``): the
worst setup slack through them is +637.3 ps at SS and the worst hold slack
+21.6 ps at FF; the registers of ``clknet_leaf_7_pclk`` keep +826.6 ps of
setup and +21.6 ps of hold. No hold was missed, so no spare buffer was wired
in as delay.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted wires)
     - ECO revision 1.3
     - metal revision 1.3
   * - setup at SS, hold at FF
     - +14.4, +4.8 ps
     - +14.4, +4.9 ps
   * - cells added, moved, resized, removed against the ECO
     -
     - 0, 0, 0, 0
   * - chain 8
     - 312 flops
     - 313 flops

.. image:: plb_top_metal_routed.png

.. image:: plb_top_metal_spares.png

Excepted endpoints of the metal revision
----------------------------------------

Sign-off's ``exceptions`` check counts, for each exception of the SDC, the
endpoints of the paths that it covers at SS, in each mode, and records their
sum as ``excepted_endpoints``. An endpoint under two exceptions counts twice.
The release 1.3 sign-off runs of the two revisions give::

   plb_top_eco:   0 of 12 exceptions match no path in any mode   excepted_endpoints 3094
   plb_top_metal: 0 of 12 exceptions match no path in any mode   excepted_endpoints 3096

The two extra counts are one endpoint, ``spare_g00_sdfh_0/D`` (the
CONFIG_REFUSED flop), in shift mode. It is covered by the bound of the APB
reset (``set_max_delay -ignore_clock_latency $pclk_period -from [get_ports
presetn]``) and by that reset's hold false path, the RESETS section of the
top's SDC. No crossing exception covers it, because the flop is clocked by
``pclk`` like every register that it reads.

.. list-table:: Endpoints covered at SS, from sign-off's exception record
   :header-rows: 1

   * - exception (``constraints/plb_top.sdc``)
     - func, ECO
     - func, metal
     - shift, ECO
     - shift, metal
   * - ``rst_n`` max delay and hold false path (lines 96, 98)
     - 5 each
     - 5 each
     - 748 each
     - 748 each
   * - ``presetn`` max delay and hold false path (lines 100, 102)
     - 4 each
     - 4 each
     - 304 each
     - 305 each
   * - ``pclk`` to ``clk`` max delay and hold false path (lines 108, 112)
     - 113 each
     - 113 each
     - 112 each
     - 112 each
   * - ``clk`` to ``pclk`` max delay and hold false path (lines 110, 114)
     - 131 each
     - 131 each
     - 130 each
     - 130 each
   * - sum
     - 506
     - 506
     - 2,588
     - 2,590

In func mode ``test_mode`` is low, so ``presetn`` ends at its synchronizer
(both stages' reset pins and the bypass input) and at ``apb_pready``. In shift
mode ``test_mode`` is high, the synchronizer's bypass passes ``presetn``
straight into the synchronous reset terms of the ``pclk`` registers, and the
new flop's D cone holds that term twice: in its NOR2 (reset or accepted START)
and through the D of ``pslverr``, which feeds its NAND2.

We confirmed the endpoint in a timing session of our own on the routed
databases (ECO ``e7_fill``, metal ``m2_route``), with the top's SDC in each
mode at SS and estimated wires. It listed the endpoints of every path from
each reset: ``rst_n`` reaches 5 and 748 in both revisions, ``presetn`` 4 and
304 in the ECO and 4 and 305 in the metal revision, and the only new one is
``spare_g00_sdfh_0/D``. Its worst path in shift mode::

   Startpoint: presetn (input port)
   Endpoint: spare_g00_sdfh_0 (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
        20.8   20.8 v presetn (in)
        55.5  126.0 v u_apb_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_R)
        60.2  486.1 v eco_cell_1/Y (OR3x1_ASAP7_75t_R)
        24.3  586.3 ^ spare_g00_nand2_0/Y (NAND2x1_ASAP7_75t_L)
        29.3  615.6 ^ spare_g00_oa21_0/Y (OA21x2_ASAP7_75t_L)
        12.0  627.6 v spare_g00_nor2_0/Y (NOR2x1_ASAP7_75t_L)
         0.0  627.7 v spare_g00_sdfh_0/D (SDFHx1_ASAP7_75t_L)
      10000.0 10000.0   max_delay
               9348.0   slack (MET)

A shorter path from ``presetn`` enters the NOR2 directly (+9,552.6 ps). The
hold report from ``presetn`` to the same pin finds no path, as the false path
asks. The pin also keeps its ``pclk`` setup check from the APB inputs
(``apb_paddr[11]``, +5,252.7 ps in shift mode in the same session). The flop's scan input is a
new timed endpoint as well, on chain 8 from ``u_regs.held_grid_x[0]``, and no
exception covers it.

The higher count is therefore expected, and the SDC needs no change. The
runs table of sign-off figures already holds 3,096 for the metal revision, and
the release runs passed the ``record`` check with it. We did not rerun
sign-off for this note. The counts were read from the release 1.3 runs, and
the session above used the flow's estimated wires, not sign-off's extraction.
