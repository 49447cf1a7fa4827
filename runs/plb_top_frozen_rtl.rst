Both levels on the frozen RTL
=============================

The reset synchronizers' test bypass moved from a layout ECO into the RTL, and
both levels were rebuilt and signed off on commit ``9c6da12``. The runs were
made in a fresh clone with an empty build folder: ``make lane-route lane-gds
lane-abstract top-route top-gds`` (4 min 1 s on four threads), then
``signoff run signoff/plb_lane.toml -j 4`` (688 s) and ``signoff run
signoff/plb_top.toml -j 6 --record`` (1,565 s). The lane's layout came out
byte for byte as in the working build.

Causes and fixes
----------------

**Reset bypass.** The crossing check of the first routed top failed 995 paths
from ``presetn`` and 731 from ``rst_n``. Synthesis had mapped the bypass mux
(``test_mode ? reset_n_in : stages[1]``) to an OA222 whose third term, the raw
reset or the last stage, only covers the mux's hazard, and through it the raw
reset reached the registers with ``test_mode`` low. The layout had mended this
by rewiring that term in the ECO stage. ``plb_reset_sync`` now instantiates an
``AO22x1`` with an ``INVx1`` on ``test_mode``, which synthesis keeps, and the
ECO stage only checks that both bypasses are still AND-OR cells::

    eco: reset bypass u_core_reset_sync.u_bypass is a AO22x2_ASAP7_75t_SL
    eco: reset bypass u_apb_reset_sync.u_bypass is a AO22x2_ASAP7_75t_R
    eco: extracted wires, setup 23.8 ps, hold 12.3 ps
    eco: no violation, no cell changed

The crossing check passes with no edit of the layout::

    PASS  crossings    8 of 8 items passed, 69 s

**Registers on load-stream ports.** The first route of the new netlist missed
hold by 57.0 ps at SS on two endpoints (TNS -112.4 ps)::

    Startpoint: ld_tdata[133] (input port clocked by clk)
    Endpoint: u_loader.captured[133]$_DFFE_PP_
      21.5  399.3 v ld_tdata[133] (in)
       0.5  399.8 v u_loader.captured[133]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     -57.0   slack (VIOLATED)

Setup repair after placement had hung the registers of ``ld_tdata[133]`` and
``[134]`` on the port nets themselves, ahead of the port buffers. The port
nets were held from the tree on, so hold repair could not reach them, and the
ECO stage's repair changed nothing for the same reason. The port nets are now
held from ``buffer_ports`` on, so every register sits behind its port buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routed top before (commit ``a900b6b``, ECO of the bypasses)
     - frozen RTL (commit ``9c6da12``)
   * - setup slack, SS
     - +41.0 ps
     - +33.9 ps
   * - hold slack, FF
     - +9.7 ps
     - +12.3 ps
   * - shift mode setup, SS
     - +422.1 ps
     - +569.2 ps
   * - list loop, SS, extracted
     - not read
     - +124.7 ps (allowance 60 ps)
   * - top synthesized cells
     - 36,393
     - 36,038
   * - top placed cells
     - 55,959
     - 55,662
   * - cells, all levels
     - 95,393
     - 95,003
   * - static IR drop, top
     - 1.27%
     - 1.28%
   * - power (lanes at their own runs' figure)
     - 136.2 mW
     - 136.0 mW
   * - verdict
     - 29 passed, ``record`` failed
     - SIGNOFF PASS, 29 passed (record written)

The top's whole run ended::

    PASS  crossings    8 of 8 items passed, 69 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  drc          3 of 3 items passed, 1541 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS plb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` on commit ``72ace32``, in the same clone, ran both levels'
sign-off again, then the project's own checks and flat timing, in 46 min 5 s.
Its commits since ``9c6da12`` change the testbench (the idle test and power
window) and the notes. Both levels passed with the same figures (the top now
30 passed, ``record`` compared), the idle-power check passed at 2.98%, and
flat timing repeated the figures below.

The list loop was read by ``flow/plb_top/loop_report.tcl`` on the ECO stage's
database, at SS in functional mode on the flow's own extraction::

    loop_from_ring_slots_ps 126.3
    loop_into_ring_slots_ps 124.7
    loop_to_bounds_read_ps 187.6
    loop_slack_ps 124.7

The lane's sign-off is unchanged (setup +34.9 ps, hold +12.8 ps, 28 passed,
SIGNOFF PASS). The project's own checks were run again on the routed layouts
(``LANE_STAGE=10_fill TOP_STAGE=11_eco``): four-state runs, scan shift through
the lane's two chains of 1,270 and the top's nine chains (2,377 to 2,378, and
311), SLVT at 11.9% of the lane and 7.2% of the top. Flat timing of the top
with its four lanes gives setup +33.7 ps at SS and hold +12.2 ps at FF in
functional mode, and +569.2 ps and +12.2 ps in shift mode.

Not checked
-----------

- The ECO stage's repair branch has not run on this layout, since nothing
  violated. It was last exercised by the hold miss above, where it could not
  act on the held port nets.
- Every SRAM path and the SRAM power rest on typical-only views.
