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

Both levels are signed off: `signoff run` ends SIGNOFF PASS for the lane
partition and for the top with its four lanes, in both modes, on commit
`9c6da12` and again in `make signoff` on commit `72ace32`, with the same
figures. The RTL is frozen (see the design plan, section *RTL freeze*). The
ECO revision is not started.

## Targets and results

Sign-off figures come from whole `signoff run`s of each level on commit
`9c6da12`, in a fresh clone with an empty build folder, repeated by `make
signoff` on commit `72ace32` (*Both levels on the frozen RTL*), at the slow (SS 0.63 V 100 C), typical and fast corners with 5%
OCV and extracted parasitics. Other figures come from the runs named in the
table of runs (*Runs*). SRAM paths and power rest on typical-only views and
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, SS | 1.0 GHz, no negative slack | lane +34.9 ps, top +33.9 ps, flat +33.7 ps | *Both levels on the frozen RTL* |
| hold, SS and FF | no negative slack | lane +12.8 ps, top +12.3 ps, flat +12.2 ps | same |
| shift mode (scan at 100 MHz) | no negative slack | top setup +569.2 ps, hold +12.3 ps | same |
| list loop slack, SS | at least 60 ps | +124.7 ps after routing (+132.5 ps at placement) | same |
| throughput, sustained workload | 90% of peak: 1,800 cluster pairs per 1000 cycles at TESTERS 8 | 1,995 | sign-off bench, run `test=workload` |
| candidate issue to ring write, no contention | at most 20 cycles | 14 at TESTERS 8 (20 and 16 at 2 and 4) | reference model, every case |
| lane cells | about 19,000 | 14,745 synthesized, 17,205 placed | *Lane sign-off pass* |
| cells, all levels | about 94,000 | 95,003 | *Both levels on the frozen RTL* |
| top own cells | about 18,000 | 36,038 synthesized, 55,662 placed | same |
| utilization | lanes 54%, top 52% | lane 52.9%, top 52.2% of the core less the lanes | same |
| channels between lanes | at most 12 um | 12.0 and 11.97 um | *Top placement with bounded scan controls* |
| SLVT share | at most 32% | lane 11.9%, top 7.2% | *Both levels on the frozen RTL* |
| static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.26%, top 1.28% | sign-off `ir` |
| idle standard-cell power | at most 15% of full load | 2.98% (1.208 mW against 40.560 mW, typical corner) | *Idle standard-cell power* |
| coverage | 90% of lines and branches | 100% lines, 98.9% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (28 passed), top SIGNOFF PASS (29 passed) | *Both levels on the frozen RTL* |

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
    make signoff        # both levels to GDS, their sign-off runs, own checks, flat timing
    make lane-route     # the lane to its routed and filled layout
    make top-route      # the top to its routed layout and ECO
    make handoff        # each level's GDS, LEF, Liberty by corner, netlist, SPEF and SDC in build/handoff
    python3 model/gen_cases.py   # regenerate the testbench cases

`make check` is the test command. It runs `signoff lock`, the sign-off
function checks (design, bench, coverage, mutants), the lane through global
placement with its netlist proved equal to the RTL, the floorplan check and
the early sign-off of both levels, the four-state run and the lane's scan
shift. It ends with a line `N passed, N failed`. `make signoff` runs outside
CI and takes about 50 minutes, most of it in the two sign-off runs.

## Open

- The ECO revision (the compactor's dropped entries and their sticky status
  flag) is not started.
- Every SRAM path and the SRAMs' power rest on typical-only views, so those
  figures are estimates.
- The locked throughput goal is 900, the budget at TESTERS 4; at the chosen
  TESTERS 8 the budget is 1,800, which the top's configuration sets as a goal
  of its own. The row stands in `signoff/pending`.
- The outlines are derived from the synthesized areas at each run of the
  floorplan; they are not yet written into the limits.
- The clock-path slew at every clock pin has no check of its own, because the
  SDC sets no clock-path slew limit; sign-off's clock-slew check passes.
