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

Release 1.2 holds two revisions, and both are signed off at every level. It
keeps release 1.1's RTL, outline and lanes, and takes the top's layout growth
out at its causes (run record *Top area recovery*): the top places 45,097
cells instead of 52,312, with 2,511 timing-repair buffers instead of 7,504,
1,653 hold buffers instead of 5,626 (88 on scan inputs instead of 1,703) and
2,911 design-rule buffers instead of 1,127, for 7,293.8 um2 of cell area
instead of 7,720.5 and 135.60 mW instead of 136.02. The timing-driven
placement no longer buffers its unfinished placement, hold repair pads only
what misses its margin, the scan chains are ordered by clock leaf once the
tree stands, and the last repair stage takes out the hold buffers that the
extracted wires show to be in excess. The ECO revision (results with an
all-zero mask dropped, and the sticky DROPPED flag) is the same scripted
functional ECO, run again on the new routed base top: 156 cells added and 0
moved, against the budget of 250.

## Release 1.2

Release 1.2 is commit `f5f94d2`; the commits after it change only documents,
run records and the first output line of `scripts/census.py`. `make signoff`
ran from a fresh clone with an empty build folder and the locked limits in
reach (90 min 27 s, exit 0), and a second fresh clone of the same commit built
the same layouts and ran `signoff run --release` on each configuration and
`make handoff` (run record *Release 1.2*). Both clones' routed DEFs equal
those of the record runs, and the second clone's 44 hand-off files equal
theirs. The last lines of `make signoff`, then of the `--release` runs:

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check of `make signoff` passed for both revisions. `make handoff`
built each revision's views in `build/handoff/<revision>/<level>`, and `make
timing-model` lists the top views' arcs with the worse of each arc's rising
and falling tables.

Release 1.1 stays at commit `46fc511` (run record *Release 1.1*) and release
1.0 at commit `38ea8ad` (run record *Release 1.0*): release 1.1 signed off
both revisions, release 1.0 its base revision only.

![ECO revision after routing, its 156 added cells marked](runs/plb_top_eco_routed.png)

The close view of the east strip is `runs/plb_top_eco_east.png`; the census
pictures of the top's added cells, release 1.1 and 1.2, are
`runs/plb_top_census11_*.png` and `runs/plb_top_census_*.png`.

## Targets and results

Figures come from the whole `signoff run` of each configuration with
`--record` on the release 1.2 layouts (lane: the unchanged layout of release
1.0, its run made again in release 1.1; base top: run record *Top area
recovery*; ECO top: run record *ECO revision: list loop closure and cell
budget*, section *Base revision 1.2*), repeated by the release runs (run
record *Release 1.2*), at the slow (SS 0.63 V 100 C), typical and fast
corners with 5% OCV and extracted parasitics, and from the own checks of
`make signoff`. The lane is the same in both revisions. SRAM paths and power
rest on typical-only views and are estimates.

| target | limit | base revision 1.2 | ECO revision 1.2 | run |
|---|---|---|---|---|
| core clock, setup, SS | 1.0 GHz, no negative slack | lane +30.6 ps, top +83.2 ps, flat +30.3 ps | top +35.5 ps, flat +30.3 ps | sign-off `slack`; flat timing |
| hold, SS and FF | no negative slack | lane +6.8 ps, top +2.7 ps, flat +2.7 ps (FF) | top +2.7 ps, flat +2.6 ps (FF) | same |
| shift mode (scan at 100 MHz) | no negative slack | top setup +296.7 ps, hold +2.7 ps | top setup +295.8 ps, hold +2.7 ps | same |
| list loop slack, SS | base at least 60 ps; ECO at least 0 | +155.4 ps | +154.2 ps | flow loop report on extracted wires |
| ECO cells added or moved | at most 250 | | 156 added, 0 moved, 0 resized, 18 removed, by sign-off and by the own count | sign-off `goals`, `make eco-changes` |
| top placed cells, taps and fill apart | at most 47,000 (release 1.2) | 45,097 (release 1.1: 52,312) | 45,235 | `make cells`; the ECO's SLVT check |
| top hold buffers | at most 2,800 (release 1.2) | 1,653 (release 1.1: 5,626) | 1,656 (the base's and 3 of the ECO) | `make cells`; `make eco-changes` |
| top scan-input hold buffers | at most 200 (release 1.2) | 88 (release 1.1: 1,703) | 88 | `make cells` |
| throughput, sustained workload | 90% of peak: 1,800 cluster pairs per 1000 cycles at TESTERS 8 | 1,995 | 1,995 | sign-off bench, run `test=workload` |
| candidate issue to ring write, no contention | at most 20 cycles | 14 at TESTERS 8 | 14 at TESTERS 8 | reference model, every case |
| outline (locked) | lane die at most 9,155 um2, top at most 71,381 um2 | lane 9,154.1 um2, top 71,380.5 um2 | same outline (frozen) | sign-off `goals`, `frozen` |
| placed cells, all levels | about 94,000 | 110,657 placed (taps and fill apart; release 1.1: 117,872); 95,163 synthesized | 110,795 placed | `make cells`; the ECO's SLVT check |
| top own cells | about 18,000 | 45,097 placed, 36,183 synthesized | 45,235 placed, 36,276 synthesized | same; sign-off's synthesized count |
| lane cells | about 19,000 | 16,390 placed, 14,745 synthesized | same lane | same |
| cell area and power | (beside release 1.1) | top 7,293.8 um2 (7,720.5); 135.60 mW with the lanes (136.02) | 7,308.5 um2; 135.22 mW | sign-off `power`, record figures |
| utilization | lanes 54%, top 52% | lane 52.0%, top 50.1% of the core less the lanes | top 50.0% | final report, floorplan check |
| channels between lanes | at most 12 um | 12.0 and 11.97 um | frozen | floorplan check |
| SLVT share | at most 32% | lane 14.1%, top 9.5% | top 9.6% | own checks |
| static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.25%, top 1.28% | top 1.27% | sign-off `ir` |
| idle standard-cell power | at most 15% of full load | 2.99% (1.201 mW against 40.137 mW) | 3.00% (1.204 mW against 40.132 mW) | idle-power check, typical corner |
| scan shift | every chain | lane 1,270 x 2; top 2,378 to 2,379 and 311 | top 2,378 to 2,379 and 312 | own scan checks |
| coverage | 90% of lines and branches | top 100% lines, 98.9% branches; lane 100% and 100% | 100% lines, 98.9% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS (29 and 30 passed) in `make signoff` from a fresh clone and with `--release`, lock compared | SIGNOFF PASS (31 passed) in `make signoff` and with `--release` | whole runs, *Release 1.2* |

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
    make eco-picture    # runs/plb_top_eco_routed.png and _east.png: the routed ECO top, its added cells marked
    make top-census     # the top's added cells by class, cause and place, with pictures (run record Top area recovery)
    make timing-model   # every arc of both revisions' top timing views, the worse of its rising and falling tables
    make cells          # placed cells by kind and hold buffers by endpoint, each level
    make unit-cells     # the top's synthesized cells by unit, against release 1.0's RTL
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode in build/handoff/<revision>/<level>
    python3 model/gen_cases.py   # regenerate the testbench cases

`make check` is the test command. It runs `signoff lock`, the sign-off
function checks (design, bench, coverage, mutants), the lane through global
placement with its netlist proved equal to the RTL, the floorplan check and
the early sign-off of both levels, the four-state run and the lane's scan
shift. It ends with a line `N passed, N failed`. `make signoff` runs outside
CI and takes about 90 minutes, most of it in the three sign-off runs.

## Open

- Both revisions sign off with under 3 ps of hold at FF (base and ECO
  +2.7 ps by sign-off), where the flow's report keeps its 5 ps repair margin
  (+5.0 and +5.2 ps). They meet the target of no negative slack.
- SRAM inputs now hold three quarters of the top's hold buffers (1,237 of
  1,653 by the census): each SRAM clock pin hangs from a buffer of its own
  below a register leaf, so the SRAMs are clocked about 34 ps after the
  registers that write them. Clocking them earlier would trade their read
  paths' setup; it was not tried.
- The design-rule buffers rose from 1,127 to 2,911 once placement stopped
  buffering, mostly on the lane buses in the horizontal channel, for the
  libraries' slew and capacitance limits. Giving long nets the upper layers
  changed that by 44 buffers and was not taken.
- Placing the clock gates by their sinks cut the hold buffers further (1,643
  against 2,350 on the same flow) but left 8 M6 shorts at the horizontal
  channel's east mouth; clock-gate copies did not pay off. Neither is in the
  flow, and the mouth's congestion was not worked on.
- The ECO's router moves routed wires of the frozen design, clock trunks among
  them (17 clock nets on base 1.2), which cost base paths up to 6 ps of hold.
  The ECO's route stage mends that with hold cells (3 on base 1.2); routing
  the clock nets first did not keep them in place.
- The lanes keep release 1.0's layout: the same scan order and placement
  change saved 60 cells a lane and added 218 hold buffers, so they were not
  taken.
- That `kept_q` and `ring_release_q` of the base revision carry the same
  values as the registers that they stand beside rests on the RTL and on the
  bench, which compares every list, status and statistic with the model. No
  formal proof of it was run, and the netlist check leaves
  `ring_release_q` among the compare points that rest on random cycles.
- The placed netlist names few cells by unit, so synthesis alone is given by
  unit (`make unit-cells`); the census names the unit of a buffer tree's
  driver for a quarter of the timing-repair buffers.
- Every SRAM path and the SRAMs' power rest on typical-only views, so those
  figures are estimates.
- The clock-path slew at every clock pin has no check of its own, because the
  SDC sets no clock-path slew limit; sign-off's clock-slew check passes.
