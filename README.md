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

Release 1.0 holds two revisions; its layouts and `make signoff` come from
commit `51f460b`, and its `--release` runs and hand-off views were made in the
same clone at the release commit `38ea8ad`, which changes no layout (run
record *Release 1.0*). The base revision
is signed off at both levels: `signoff run` ends SIGNOFF PASS for the lane
partition and for the top with its four lanes, in both modes, on the fixed
outlines and the locked limits, in `make signoff` from a fresh clone and again
with `--release`. The ECO revision (results with an all-zero mask dropped, and
the sticky DROPPED flag) is built by a scripted functional ECO on the routed
base top, repeatably, and passes every sign-off check and own check but one,
so it is **not signed off**: it adds 661 top cells against the budget of 250
(see *Open*). Its hand-off views come from that best routed database. The RTL
is frozen (design plan, section *RTL freeze*), with one later change for a
review finding; the ECO's changes stand as patches in `eco/`.

## Release 1.0

Release 1.0 is commit `38ea8ad`; the commits after it change only documents
and run records. `make signoff` ran from a fresh clone with an empty build
folder on commit `51f460b` (98 min 48 s), and `signoff run --release` on each
configuration in that clone at `38ea8ad`, with the same layouts. Their last
lines:

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL plb_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The ECO configuration fails only on its cell budget (661 added against 250),
which `signoff/pending` holds with its cause. `make handoff` in the same clone
built both revisions' views in `build/handoff/<revision>/<level>`.

![ECO revision after routing, its 661 added cells highlighted beside the ring banks](runs/plb_top_eco_routed.png)

## Targets and results

Base-revision sign-off figures come from whole `signoff run`s of each level
with `--record` on commit `478f9fa`, repeated by `make signoff` in fresh
clones on commits `5031e72` and `51f460b` (*Base revision signed off from a
fresh clone*, *Release 1.0*), at the slow (SS 0.63 V 100 C), typical and fast
corners with 5% OCV and extracted parasitics. ECO-revision figures come from
the ECO database built by `make eco-route` at commit `51f460b`, its sign-off
run with `--record` and the fresh clone's own checks, which built the same
database (*ECO revision: list loop closure and cell budget*, *Release 1.0*).
The lane is the same in both revisions. SRAM paths and power rest on
typical-only views and are estimates.

| target | limit | base revision | ECO revision | run |
|---|---|---|---|---|
| core clock, setup, SS | 1.0 GHz, no negative slack | lane +30.6 ps, top +95.2 ps, flat +30.3 ps | top +62.4 ps, flat +30.3 ps | sign-off `slack`; flat timing |
| hold, SS and FF | no negative slack | lane +6.8 ps, top +7.2 ps, flat +6.9 ps (FF) | top +3.7 ps, flat +3.7 ps (FF) | same |
| shift mode (scan at 100 MHz) | no negative slack | top setup +546.3 ps, hold +7.2 ps | top setup +541.8 ps, hold +3.7 ps | same |
| list loop slack, SS | base at least 60 ps; ECO at least 0 | +167.5 ps | +91.1 ps | flow loop report on extracted wires |
| ECO cells added or moved | at most 250 | | 661 added, 0 moved, 0 resized, 94 removed, by sign-off and by the own count (missed) | sign-off `goals`, `make eco-changes` |
| throughput, sustained workload | 90% of peak: 1,800 cluster pairs per 1000 cycles at TESTERS 8 | 1,995 | 1,995 | sign-off bench, run `test=workload` |
| candidate issue to ring write, no contention | at most 20 cycles | 14 at TESTERS 8 | 14 at TESTERS 8 | reference model, every case |
| outline (locked) | lane die at most 9,155 um2, top at most 71,381 um2 | lane 9,154.1 um2, top 71,380.5 um2 | same outline (frozen) | sign-off `goals`, `frozen` |
| placed cells, all levels | about 94,000 | 116,873 placed (taps and fill apart); 94,978 synthesized | 117,440 placed (top 51,880) | `make cells`; the ECO sign-off run's figures |
| top own cells | about 18,000 | 51,313 placed, 35,998 synthesized | 51,880 placed, 36,603 synthesized | same |
| lane cells | about 19,000 | 16,390 placed, 14,745 synthesized | same lane | same |
| hold buffers | as few as closure needs | top 5,473, lane 724 each (were 9,452 and 1,538) | | *Hold buffers at both levels* |
| utilization | lanes 54%, top 52% | lane 52.0%, top 50.9% of the core less the lanes | top 51.1% | final report, floorplan check |
| channels between lanes | at most 12 um | 12.0 and 11.97 um | frozen | floorplan check |
| SLVT share | at most 32% | lane 14.1%, top 9.8% | top 10.4% | own checks |
| static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.25%, top 1.28% | top 1.26% | sign-off `ir` |
| idle standard-cell power | at most 15% of full load | 3.33% (1.338 mW against 40.127 mW) | 3.34% (1.346 mW against 40.286 mW) | idle-power check, typical corner |
| scan shift | every chain | lane 1,270 x 2; top 2,377 to 2,378 and 311 | top 2,378 to 2,379 and 312 | own scan checks |
| coverage | 90% of lines and branches | top 100% lines, 98.9% branches; lane 100% and 100% | 100% lines, 98.9% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS in `make signoff` from a fresh clone (28 and 29 passed, lock not compared) and with `--release` (29 and 30 passed) | not signed off: `make signoff` SIGNOFF OPEN, 29 passed, open: goals and record (no recorded ECO figures at `51f460b`); `--release` SIGNOFF FAIL, 30 passed, failed: goals (the cell budget); record passed | whole runs, *Release 1.0* |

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
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode in build/handoff/<revision>/<level>
    python3 model/gen_cases.py   # regenerate the testbench cases

`make check` is the test command. It runs `signoff lock`, the sign-off
function checks (design, bench, coverage, mutants), the lane through global
placement with its netlist proved equal to the RTL, the floorplan check and
the early sign-off of both levels, the four-state run and the lane's scan
shift. It ends with a line `N passed, N failed`. `make signoff` runs outside
CI and takes about 100 minutes, most of it in the three sign-off runs.

## Open

- The ECO revision misses its cell budget: 661 cells added against at most
  250, after three attempts (copied cones 1,535; an ECO-shaped RTL patch with
  reused routed cones 594 to 684; sizing before buffering, 661). The patch
  alone is 345 cells and 4 flops: the ring's tag select shares its second
  level between bank pairs, so about 176 cells are copied per pair, and repair
  of the copied logic adds 398 more. It stands in `signoff/pending`, so the
  ECO's sign-off ends SIGNOFF OPEN, and `signoff run --release` on its
  configuration fails on it (*Release 1.0*).
- ECO hold at FF is +3.7 ps by sign-off and flat timing, under the base
  revision's 5 ps repair margin; the target (no negative slack) is met.
- The ECO stages' make rules are date-based where the base's are
  content-stamped, so a renewed copy of the ECO sources rebuilds the ECO from
  its synthesis.
- In `make signoff` of release 1.0 the lane and top runs did not compare the
  locked limits (not reachable from the clone then); the `--release` runs did.
- Every SRAM path and the SRAMs' power rest on typical-only views, so those
  figures are estimates.
- The clock-path slew at every clock pin has no check of its own, because the
  SDC sets no clock-path slew limit; sign-off's clock-slew check passes.
