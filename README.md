# swansea-plb

The pair-list builder of a molecular-dynamics accelerator, in ASAP7 at
1.0 GHz. It takes a domain of up to 1,024 atoms on a 256-bit AXI4-Stream,
sorts each grid column by z into clusters of four with an odd-even merge
network, prunes candidate cluster pairs of the half shell by their bounding
boxes, tests the 16 atom pairs of each survivor in four lane partitions, and
sends the list of (i, j, image shift, interaction mask) entries out four a
beat over a credit link. It is configured over APB at 100 MHz.

The design has two levels: the top `plb_top` with its 12 SRAMs, and the lane
partition `plb_lane` with 3 SRAMs and eight pair testers (TESTERS = 8),
placed four times.

![Top level after routing](runs/plb_top_routed.png)

Release 1.1 holds two revisions, and both are signed off at every level. The
base revision (1.1) keeps apart, in the RTL, the logic that the ECO changes
from the logic that it keeps: a ring-write register, a tag select for each
ring bank and a ring-release register of their own (design plan, section *RTL
freeze*), for 185 more synthesized cells than release 1.0. The ECO revision
(results with an all-zero mask dropped, and the sticky DROPPED flag) is built
by a scripted functional ECO on the routed base top, which now changes only
the inputs of those registers and the register file: 145 cells added and 0
moved, against the budget of 250 (release 1.0's ECO added 661 and was not
signed off). The lane partition is the same in both releases.

## Release 1.1

Release 1.1 is commit `46fc511`; the commits after it change only documents
and run records. `make signoff` ran from a fresh clone with an empty build
folder, the locked limits in reach (112 min 33 s, exit 0), and a second fresh
clone of the same commit built the same layouts and ran `signoff run
--release` on each configuration and `make handoff` (run record *Release
1.1*). Both clones' routed DEFs equal those of the record runs. The last lines
of `make signoff`, then of the `--release` runs:

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of `make signoff` passed for both revisions. `make handoff`
built each revision's views in `build/handoff/<revision>/<level>`.

Release 1.0 stays at commit `38ea8ad` (run record *Release 1.0*): its base
revision was signed off at both levels, and its ECO revision was not.

![ECO revision after routing, its 145 added cells highlighted beside the ring banks](runs/plb_top_eco_routed.png)

## Targets and results

Figures come from the whole `signoff run` of each configuration with
`--record` on the release 1.1 layouts (lane: the unchanged layout of release
1.0, its run again; base top: commit `5f7ce1c`, run record *Base revision
1.1*; ECO top: database of commit `6833de3`, run record *ECO revision: list
loop closure and cell budget*), repeated by the release runs (run record
*Release 1.1*), at the slow (SS 0.63 V 100 C), typical and fast corners with
5% OCV and extracted parasitics, and from the own checks of `make signoff`.
The lane is the same in both revisions. SRAM paths and power rest on
typical-only views and are estimates.

| target | limit | base revision 1.1 | ECO revision 1.1 | run |
|---|---|---|---|---|
| core clock, setup, SS | 1.0 GHz, no negative slack | lane +30.6 ps, top +34.2 ps, flat +30.3 ps | top +13.2 ps, flat +12.4 ps | sign-off `slack`; flat timing |
| hold, SS and FF | no negative slack | lane +6.8 ps, top +7.3 ps, flat +6.9 ps (FF) | top +7.3 ps, flat +6.9 ps (FF) | same |
| shift mode (scan at 100 MHz) | no negative slack | top setup +322.0 ps, hold +7.3 ps | top setup +321.2 ps, hold +7.3 ps | same |
| list loop slack, SS | base at least 60 ps; ECO at least 0 | +121.9 ps | +122.0 ps | flow loop report on extracted wires |
| ECO cells added or moved | at most 250 | | 145 added, 0 moved, 0 resized, 21 removed, by sign-off and by the own count | sign-off `goals`, `make eco-changes` |
| throughput, sustained workload | 90% of peak: 1,800 cluster pairs per 1000 cycles at TESTERS 8 | 1,995 | 1,995 | sign-off bench, run `test=workload` |
| candidate issue to ring write, no contention | at most 20 cycles | 14 at TESTERS 8 | 14 at TESTERS 8 | reference model, every case |
| outline (locked) | lane die at most 9,155 um2, top at most 71,381 um2 | lane 9,154.1 um2, top 71,380.5 um2 | same outline (frozen) | sign-off `goals`, `frozen` |
| placed cells, all levels | about 94,000 | 117,872 placed (taps and fill apart); 95,163 synthesized | 117,996 placed (top 52,436) | `make cells`; the ECO's SLVT check |
| top own cells | about 18,000 | 52,312 placed, 36,183 synthesized | 52,436 placed, 36,276 synthesized | same; sign-off's synthesized count |
| lane cells | about 19,000 | 16,390 placed, 14,745 synthesized | same lane | same |
| hold buffers | as few as closure needs | top 5,626, lane 724 each | | `make cells` |
| utilization | lanes 54%, top 52% | lane 52.0%, top 51.2% of the core less the lanes | top 51.3% | final report, floorplan check |
| channels between lanes | at most 12 um | 12.0 and 11.97 um | frozen | floorplan check |
| SLVT share | at most 32% | lane 14.1%, top 14.0% | top 14.1% | own checks |
| static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.25%, top 1.29% | top 1.28% | sign-off `ir` |
| idle standard-cell power | at most 15% of full load | 3.36% (1.363 mW against 40.520 mW) | 3.37% (1.365 mW against 40.491 mW) | idle-power check, typical corner |
| scan shift | every chain | lane 1,270 x 2; top 2,378 to 2,379 and 311 | top 2,378 to 2,379 and 312 | own scan checks |
| coverage | 90% of lines and branches | top 100% lines, 98.9% branches; lane 100% and 100% | 100% lines, 98.9% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS (29 and 30 passed) in `make signoff` from a fresh clone and with `--release`, lock compared | SIGNOFF PASS (31 passed) in `make signoff` and with `--release` | whole runs, *Release 1.1* |

## Layout

- `rtl/`: the RTL, one module per file (`plb_pkg.sv` holds TESTERS).
- `macros/`: simulation models of the five SRAM types.
- `model/`: the cycle-exact reference model, the brute-force list reference
  and the case generator; `tests/cases/`: the generated cases.
- `tb/`: the self-checking testbench (twelve runs, and an idle test and power
  window for the idle-power check).
- `constraints/`: SDC of both levels, by mode.
- `flow/`: the layout stages and the per-level settings.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions and the step each runs.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: the design plan (the specification), the interface notes, the
  integration notes, the verification notes and the design review.
- `runs/`: the table of runs, a record of each run that decided something, and
  the layout pictures.

## Building and testing

The tools needed are those of the machine: the synthesis, layout and
equivalence tools named in `tools/`, OpenROAD, Verilator, Python 3
and the sign-off command `signoff`, which is the project's sign-off.

    make check          # the landing checks (also run by .ci/run)
    make signoff        # every level to GDS, their sign-off runs, own checks, flat timing
    make lane-route     # the lane to its routed and filled layout
    make top-route      # the base top to its routed layout and last repair stage
    make eco-source     # the ECO revision's sources: eco/*.patch applied to a copy in build/eco/src
    make eco-route      # the functional ECO on the routed base top, in build/plb_top_eco
    make eco-picture    # runs/plb_top_eco_routed.png: the routed ECO top with its added cells highlighted
    make cells          # placed cells by kind and hold buffers by endpoint, each level
    make unit-cells     # the top's synthesized cells by unit, against release 1.0's RTL
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode in build/handoff/<revision>/<level>
    python3 model/gen_cases.py   # regenerate the testbench cases

`make check` is the test command. It runs `signoff lock`, the sign-off
function checks (design, bench, coverage, mutants), the lane through global
placement with its netlist proved equal to the RTL, the floorplan check and
the early sign-off of both levels, the four-state run and the lane's scan
shift. It ends with a line `N passed, N failed`. `make signoff` runs outside
CI and takes about 115 minutes, most of it in the three sign-off runs.

## Open

- The ECO revision's worst setup path, from the box test's survivor count
  into the new `4 + D - survivors` sum at `ring_release_q`, has +13.2 ps
  at SS by sign-off (+6.2 ps in the flow's report). It meets the target; it
  is the least margin in either revision's top.
- That `kept_q` and `ring_release_q` of the base revision carry the same
  values as the registers that they stand beside rests on the RTL and on the
  bench, which compares every list, status and statistic with the model. No
  formal proof of it was run, and the netlist check leaves
  `ring_release_q` among the compare points that rest on random cycles.
- The placed netlist names few cells by unit, so the cost of base revision
  1.1 is given by unit only for synthesis (`make unit-cells`); placed cells
  are given by kind.
- Every SRAM path and the SRAMs' power rest on typical-only views, so those
  figures are estimates.
- The clock-path slew at every clock pin has no check of its own, because the
  SDC sets no clock-path slew limit; sign-off's clock-slew check passes.
