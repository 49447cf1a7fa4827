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

A second speed grade runs the core clock at 1.1 GHz (909 ps) with the same
floorplan, pins, macros and spare groups (section *Speed grade 1.1 GHz*).
Release 1.4 is commit `79a7f1c` (section *Release 1.4*): both grades, each
signed off at every level, with the 1.0 GHz grade's layouts byte-equal to
release 1.3's.

Release 1.3 is commit `ea4e0a8` (section *Release 1.3*). It holds three
revisions of the top, each signed off at every level: the base revision 1.3
with spare cell groups in both levels, the ECO revision rerun on it, and a new
metal revision that makes three fixes in metal and vias alone from the spares.
Releases 1.2 (`f5f94d2`), 1.1 (`46fc511`) and 1.0 (`38ea8ad`) stay at their
commits.

Base revision 1.3 against release 1.2 (run records *Spare cells in both
levels* and *Base revision 1.3*):

- Spare groups of 15 cells (two-input NAND and NOR, inverters, buffers, AO21,
  OA21, XOR2, AO22, a scan flop and tie cells, all LVT): 35 at the top (525
  cells, 1.2% of its placed cells) and 11 in each lane (165 cells). Every
  register lies within 50 um of a group (top at most 37.6 um, lane 28.5 um).
  Spare inputs are tied low, outputs open, and spare flops have their clock
  tied and the prefix `spare_`, which the scan steps and the stage report's
  gate skip by name. No stage sizes, buffers, moves or removes a spare.
- Each SRAM is clocked no later than the registers that write it: on release
  1.2's netlist that took the hold buffers from 1,653 to 915 (SRAM pins 362
  to 64).
- The routed stages extract with OpenROAD, as sign-off does: the flow's hold
  margin is now sign-off's (+5.1 ps at FF in both, where release 1.2 showed
  +5.0 against sign-off's +2.7).
- The top places 45,288 cells with its spares (release 1.2: 45,097), for
  7,317.1 um2 of cell area (7,293.8) and 135.62 mW (135.60). The lane places
  16,534 (16,390), 2,528.3 um2 (2,512.5) and 18.00 mW (17.96).

The metal revision (run record *Metal revision*) lets a START with an open z
axis through the range check when `RLIST > BOX_Z`, adds the sticky
CONFIG_REFUSED flag in `STATUS[6]`, and reads `ID` 0x504C4203; the base and
ECO revisions keep 0x504C4201. It wires 7 spares of the register file's group
into the routed ECO top and changes no cell.

## Speed grade 1.1 GHz

The grade builds with `make GRADE=1100` from the released RTL, with its own
constraints, design files and flow settings, in `build/plb_lane_1100`,
`build/plb_top_1100` and `build/plb_top_1100_eco`. The 1.0 GHz grade keeps its
sources, settings and layouts: `make signoff` compares its four routed DEFs
with release 1.3's digests (`runs/release_1_3_defs.sha256`). A fresh clone
of commit `b803212` rebuilt all four byte for byte (`make released-defs`:
`released: PASS, 4 layouts equal release 1.3's`). Run record *Speed grade 1.1 GHz*
has the measurement at 909 ps of release 1.3 and the attempts that closed
the grade.

- Synthesis maps for 909 ps, and the grade's top repairs at high effort,
  closing the ends in reach; at the default effort every repair stopped short
  on the box test and the load stream.
- The lane's port budgets are 620 ps for the top and 289 ps for the lane,
  from the channel delays measured at 909 ps.
- The base keeps the ECO's cost measured at 909 ps at `ring_release_q`
  (131.7 ps) and `kept_q` (174.9 ps) in placement and repair: +238.3 and
  +391.2 ps on the routed base.
- The ECO revision carries the ECO's change and the metal revision's three
  fixes as patches, reads `ID` 0x504C4203 (base 0x504C4201), and adds 146
  cells and removes 34, none moved, no spare touched.

Sign-off in the integration build, with `--record`, on the layouts of commit
`c16f36b` (the lane and base top are byte-equal with those of `890f6fa`):

    SIGNOFF PASS plb_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS plb_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS plb_top_1100_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of the grade passed there: four-state, scan (chain 8 of 311
flops in the base and 313 in the ECO), SLVT, spares, floorplan, ECO changes,
flat timing and idle power. `.ci/run` in a fresh clone of `b803212` with an
empty `HOME` and a bare environment: 17 passed, 0 failed, in 18 min 22 s.
`make GRADE=1100 handoff timing-model` there wrote 44 view files for the base and
ECO revisions, and each top view holds the same 1,340 timing groups at every
corner as release 1.3's.

Release 1.4 signed off the grade from fresh clones, with `make signoff` and
with `--release` (section *Release 1.4*).

![1.1 GHz top after routing](runs/plb_top_routed_1100.png)

![1.1 GHz ECO revision after routing, its added cells marked](runs/plb_top_eco_routed_1100.png)

The placed top, the routed lane and the ECO's east strip are
`runs/plb_top_placed_1100.png`, `runs/plb_lane_routed_1100.png` and
`runs/plb_top_eco_east_1100.png`.

## Release 1.4

Release 1.4 is commit `79a7f1c`; the commits after it change only documents
and run records. `make signoff` ran from a fresh clone with an empty build
folder and the locked limits in reach (180 min 41 s, exit 0): both grades side
by side, every level to GDS with its whole sign-off run, the record compared,
every own check of each revision, flat timing and the list loop judged, and
the 1.0 GHz grade's routed DEFs compared with release 1.3's. A second fresh
clone built the same layouts, ran `signoff run --release` on the seven
configurations, and `make handoff timing-model` for both grades (run record
*Release 1.4*). Both clones' seven routed DEFs are equal byte for byte. The
last lines of `make signoff`, then of the `--release` runs:

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    released: PASS, 4 layouts equal release 1.3's
    SIGNOFF PASS plb_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 1.0 GHz chain exit 0, 1.1 GHz chain exit 0

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_1100_eco: 31 passed; not applicable: antenna, rebuilt, faults

What changed from release 1.3:

- The 1.1 GHz grade: `plb_lane_1100`, `plb_top_1100` and the ECO revision
  `plb_top_1100_eco`, built with `make GRADE=1100` (section *Speed grade
  1.1 GHz*).
- `make signoff` runs both grades and compares the 1.0 GHz routed DEFs with
  release 1.3's digests.
- Flat timing of every revision fails on a negative or missing worst slack,
  and the base top's list loop fails below 60 ps (`make loop-check`).
- The reference model keeps the load-error causes of the first beat with an
  error, as the design does; the testbench cases are unchanged.

`make handoff` wrote 75 files for the three 1.0 GHz revisions and `make
GRADE=1100 handoff` 50 for the grade's base and ECO; each top view holds 1,340
timing groups and 1,028 arcs at every corner, as in release 1.3. Both
clones wrote the same 125 hand-off files byte for byte. `.ci/run` in
a fresh clone of commit `e4a8d43`, which changes only documents after the
release, with an empty `HOME`: 18 passed, 0 failed, in 20 min 1 s.

## Release 1.3

Release 1.3 is commit `ea4e0a8`. `make signoff` ran from a fresh clone with an empty build
folder and the locked limits in reach (125 min 23 s, exit 0): the lane, the
base top, the ECO top and the metal top, each to GDS with its whole sign-off
run, the record compared, and every own check of each revision. A second
fresh clone of the same commit built the same layouts and ran `signoff run
--release` on each configuration and `make handoff` for the three revisions
(run record *Release 1.3*). Both clones' routed DEFs equal, byte for byte,
those of the record runs, and both clones wrote the same 66 hand-off files.
The last lines of `make signoff`, then of the `--release` runs:

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

    SIGNOFF PASS plb_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS plb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS plb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS plb_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

What changed from release 1.2:

- Spare cell groups in both levels, kept by every stage, and a committed list
  of them (`runs/spare_groups_<level>.txt`); `make spare-check` proves the
  50 um rule.
- The SRAMs are clocked by their writers, and the routed stages extract wires
  as sign-off does, so the flow's hold margin is sign-off's.
- Two capture margins in placement and repair (`u_loader.ld_tready_q`,
  `u_dispatcher.ring_release_q`).
- The ECO revision is rerun on base 1.3: 84 cells added, none moved, no spare
  touched (release 1.2: 156 added).
- The metal revision, new: `make metal-source`, `metal-route`,
  `metal-signoff`, its own checks in `make signoff` and its views in `make
  handoff`.
- `ID` reads 0x504C4203 in the metal revision; the base and ECO revisions keep
  0x504C4201.

Every own check of `make signoff` passed for the three revisions. `make
handoff` built each revision's views in `build/handoff/<revision>/<level>`,
and `make timing-model` lists the top views' arcs with the worse of each arc's
rising and falling tables: 1,028 arcs at each corner in all three revisions.
`.ci/run` in a fresh clone of commit `09b53d7`, which changes only documents
after the release, with an empty `HOME`: 12 passed, 0 failed, in 15 min 48 s.

Release 1.2 stays at commit `f5f94d2` (run record *Release 1.2*), release 1.1
at commit `46fc511` (run record *Release 1.1*) and release 1.0 at commit
`38ea8ad` (run record *Release 1.0*): release 1.2 signed off the base and ECO
revisions, release 1.1 both revisions, release 1.0 its base revision only.

![ECO revision 1.3 after routing, its 84 added cells marked](runs/plb_top_eco_routed.png)

![Metal revision 1.3 after routing, its 7 used spares marked](runs/plb_top_metal_routed.png)

The close views are `runs/plb_top_eco_east.png` (the ECO's east strip) and
`runs/plb_top_metal_spares.png` (the metal revision's spares); the census
pictures of the top's added cells, release 1.1 and 1.2, are
`runs/plb_top_census11_*.png` and `runs/plb_top_census_*.png`.

## Targets and results

Figures come from the whole `signoff run` of each configuration with
`--record` in the integration build, at the slow (SS 0.63 V 100 C), typical
and fast corners with 5% OCV and extracted parasitics, and from the own checks
of `make signoff` run in that build. Its layouts come from the flow of commit
`41f92db`. The release commit `ea4e0a8` rebuilt them in two fresh clones with
byte-equal routed DEFs, and its sign-off runs compared every figure of
`runs/signoff.csv` and passed (`record`); its own checks gave the same figures
(run record *Release 1.3*). The lane is the same in every revision. SRAM paths
and power rest on typical-only views and are estimates. Release 1.2's figures
stand in its run record *Release 1.2*. The 1.1 GHz columns come from the
`--record` runs of `plb_lane_1100`, `plb_top_1100` and `plb_top_1100_eco` in
the integration build on the layouts of commit `c16f36b`, and from the own
checks run there (`make GRADE=1100 own-checks`, `flat-timing` and
`eco-own-checks`); the grade's list loop is the flow's loop report. Release
1.4 (commit `79a7f1c`) built the layouts again in two fresh clones, and its
`make signoff` and `--release` runs gave the same figures, `record` compared
(run record *Release 1.4*). The flat timing and list loop figures of both grades, with
their verdicts, are those of that `make signoff` (run record *Flat timing and
list loop of the base revisions*).

| target | limit | base revision 1.3 | ECO revision 1.3 | metal revision 1.3 | base 1.1 GHz | ECO 1.1 GHz | run |
|---|---|---|---|---|---|---|---|
| core clock, setup, SS | 1.0 GHz (1.1 GHz grade: 909 ps), no negative slack | lane +36.0 ps, top +38.4 ps, flat +35.7 ps | top +15.2 ps, flat +14.4 ps | top +15.2 ps, flat +14.4 ps | lane +32.7 ps, top +73.4 ps, flat +30.3 ps (909 ps) | top +18.4 ps, flat +17.8 ps (909 ps) | sign-off `slack`; flat timing |
| hold, SS and FF | no negative slack | lane +7.8 ps, top +5.1 ps, flat +5.2 ps (FF) | top +4.8 ps, flat +4.8 ps (FF) | top +4.9 ps, flat +4.9 ps (FF) | lane +7.4 ps, top +5.9 ps, flat +2.0 ps (FF) | top +5.9 ps, flat +1.5 ps (FF) | same |
| shift mode (scan at 100 MHz) | no negative slack | top setup +468.8 ps, hold +5.1 ps | top setup +464.7 ps, hold +4.8 ps | top setup +464.7 ps, hold +4.9 ps | top setup +439.1 ps, hold +5.9 ps | top setup +418.8 ps, hold +5.9 ps | same |
| list loop slack, SS | base at least 60 ps; ECO at least 0 | +123.1 ps | +123.1 ps | +123.1 ps | +162.4 ps (909 ps) | +162.4 ps (909 ps) | flow loop report on extracted wires; `make loop-check` for the base |
| ECO cells added or moved | at most 250 | | 84 added, 0 moved, 0 resized, 11 removed, by sign-off and by the own count |  | 146 added, 0 moved, 0 resized, 34 removed, by sign-off and by the own count | | sign-off `goals`, `make eco-changes` |
| metal revision's cells | none added, moved, resized or removed | | | 0 added, 0 moved, 0 resized, 0 removed, by sign-off and by the own count; 22 nets with new wires (sign-off `nets_rerouted`) |  | no metal revision; its three fixes are in this ECO | sign-off `goals` and `frozen`, `make metal-changes` |
| spare groups | every register within 50 um; about 1% of the top's cells | top 35 groups, 525 cells (1.2%), farthest register 37.6 um; lane 11 groups, 165 cells (1.0%), 28.5 um | spares untouched | 7 spares of `spare_g00` used | top 34 groups, 510 cells (1.1%), farthest register 39.7 um; lane 11 groups, 165 cells, 27.6 um | spares untouched | `make spare-check`, *Spare cells in both levels* |
| top placed cells, taps and fill apart | at most 47,000, spares included | 45,288 (525 spares; release 1.2: 45,097) | 45,361 | 45,361 | 46,124 (510 spares) | 46,236 | `make cells` |
| throughput, sustained workload | 90% of peak: 1,800 cluster pairs per 1000 cycles at TESTERS 8 | 1,995 | 1,995 | 1,995 | 1,995 | 1,995 | sign-off bench, run `test=workload` |
| candidate issue to ring write, no contention | at most 20 cycles | 14 at TESTERS 8 | 14 at TESTERS 8 | 14 at TESTERS 8 | 14 at TESTERS 8 | 14 at TESTERS 8 | reference model, every case |
| outline (locked) | lane die at most 9,155 um2, top at most 71,381 um2 | lane 9,154.1 um2, top 71,380.5 um2 | same outline (frozen) | same outline (frozen) | same outlines | same outline (frozen) | sign-off `goals`, `frozen` |
| placed cells, all levels | about 94,000 | 111,424 placed (taps and fill apart, spares included); 95,097 synthesized | 111,497 placed | 111,497 placed | 117,504 placed; 99,423 synthesized | 117,616 placed | `make cells` |
| top own cells | about 18,000 | 45,288 placed, 36,117 synthesized | 45,361 placed, 36,235 synthesized | 45,361 placed, 36,227 synthesized | 46,124 placed, 36,639 synthesized | 46,236 placed, 36,651 synthesized | same; sign-off's synthesized count |
| lane cells | about 19,000 | 16,534 placed (165 spares), 14,745 synthesized | same lane | same lane | 17,845 placed (165 spares), 15,696 synthesized | same lane | same |
| cell area and power | (beside release 1.2) | top 7,317.1 um2 (7,293.8); 135.62 mW with the lanes (135.60); lane 2,528.3 um2 (2,512.5), 18.00 mW (17.96) | 7,323.9 um2; 135.18 mW | 7,323.9 um2; 135.18 mW | top 7,444.4 um2; 143.15 mW with the lanes; lane 2,640.6 um2, 19.06 mW | 7,455.7 um2; 142.68 mW | sign-off `power`, record figures |
| SLVT share | at most 32% | lane 15.1%, top 7.7% | top 7.7% | top 7.7% | lane 15.5%, top 9.9% | top 10.0% | own checks |
| static IR drop | 3% (lane 1.0%, top 2.0%) | lane 0.27%, top 1.28% | top 1.27% | top 1.27% | lane 0.51%, top 1.35% | top 1.34% | sign-off `ir` |
| idle standard-cell power | at most 15% of full load | 3.08% (1.239 mW against 40.278 mW) | 3.09% (1.240 mW against 40.157 mW) | 3.09% (1.240 mW against 40.157 mW) | 3.26% (1.462 mW against 44.772 mW) | 3.27% (1.463 mW against 44.721 mW) | idle-power check, typical corner |
| scan shift | every chain | lane 1,270 x 2; top 2,378 to 2,379 and 311 | top 2,378 to 2,379 and 312 | top 2,378 to 2,379 and 313 | lane 1,270 x 2; top 2,378 to 2,379 and 311 | top 2,378 to 2,379 and 313 | own scan checks |
| coverage | 90% of lines and branches | top 100% lines, 98.9% branches; lane 100% and 100% | 100% lines, 98.9% branches | 100% lines, 98.9% branches | top 100% lines, 98.9% branches; lane 100% and 100% | 100% lines, 98.9% branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 (top and lane) | 29 of 30 and 20 of 20 | sign-off `mutants` |
| sign-off | SIGNOFF PASS at every level | lane and top SIGNOFF PASS (28 and 29 passed with `--record`; 29 and 30 with `--release`) | SIGNOFF PASS (30; `--release` 31) | SIGNOFF PASS (30; `--release` 31), `equiv` against the synthesized metal RTL | lane and top SIGNOFF PASS (28 and 29 passed with `--record`; 29 and 30 with `--release`) | SIGNOFF PASS (30 passed with `--record`; `--release` 31) | whole runs with `--record` in the integration build; `--release` at `ea4e0a8` (1.3 columns) and `79a7f1c` (1.1 GHz columns) |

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
    make signoff        # both grades side by side: every level to GDS, sign-off runs, own checks, flat timing
    make released-defs  # the 1.0 GHz grade's four routed DEFs against release 1.3's digests
    make flat-timing    # the base top with its lanes timed flat at SS and FF in both modes, every worst slack judged
    make loop-check     # the base top's list loop on its last repair stage against the 60 ps allowance
    make GRADE=1100 top-route   # any target for the 1.1 GHz grade, in build/plb_lane_1100, plb_top_1100, plb_top_1100_eco
    make grade-measure  # release 1.3's sign-off netlists and wires timed at 909 ps, failing endpoints by class
    make top-port-clocks   # port-fed registers' clock arrivals and hold buffers by endpoint class, tree and last stage
    make lane-route     # the lane to its routed and filled layout
    make top-route      # the base top to its routed layout and last repair stage
    make eco-source     # the ECO revision's sources: eco/*.patch applied to a copy in build/eco/src
    make eco-route      # the functional ECO on the routed base top, in build/plb_top_eco
    make eco-picture    # runs/plb_top_eco_routed.png and _east.png: the routed ECO top, its added cells marked
    make metal-source   # the metal revision's sources: eco/metal/*.patch applied to a copy of the ECO's in build/metal/src
    make metal-bench    # the metal revision's testbench runs on its sources
    make metal-route    # the metal revision: spares rewired on the routed ECO top, in build/plb_top_metal
    make metal-picture  # runs/plb_top_metal_routed.png and _spares.png: the metal top, its used spares marked
    make spare-list     # runs/spare_groups_<level>.txt: each level's spare groups from its final layout
    make spare-check    # every register within 50 um of a spare group, each level
    make top-census     # the top's added cells by class, cause and place, with pictures (run record Top area recovery)
    make timing-model   # every arc of both revisions' top timing views, the worse of its rising and falling tables
    make cells          # placed cells by kind and hold buffers by endpoint, each level
    make unit-cells     # the top's synthesized cells by unit, against release 1.0's RTL
    make handoff        # GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode in build/handoff/<revision>/<level>, three revisions
    make GRADE=1100 handoff   # the same for the 1.1 GHz grade's base and ECO revisions, in build/grade_1100/handoff
    python3 model/gen_cases.py   # regenerate the testbench cases

`make check` is the test command. It runs `signoff lock`, the sign-off
function checks (design, bench, coverage, mutants) of the base, ECO and metal
revisions, the lane through global placement with its netlist proved equal to
the RTL and its spare groups checked, the floorplan check and the early
sign-off of both levels, the same lane and top steps for the 1.1 GHz grade,
the grade ECO's bench runs (design and bench; its coverage and mutants are
the metal revision's RTL and are left to its sign-off run), the four-state
run, the lane's scan shift, and checks seen to fail on bad inputs (the
spare check, the metal revision's net finder, the stage report's constraint
gate, and the flat-timing and list-loop verdicts in `make verdict-cases`). It ends with a line `N passed, N failed`. `make signoff`
runs outside CI and signs off both grades side by side: the 1.0 GHz lane and
three top revisions, with their routed DEFs compared with release 1.3's, and
the 1.1 GHz lane, top and ECO revision, each with its own checks. Their whole
sign-off runs take turns under a lock. In each grade the base revision's flat
timing fails on a negative or missing worst slack (40 a revision, as for the
ECO and metal revisions), and its list loop fails below 60 ps.

## Open

- The grade's port-fed registers are not all clocked at or before the mean
  arrival at FF, as the design review's G5 asks: after routing the loader's
  lie up to 2.3 ps and the sorter's fill registers up to 3.5 ps after it
  (release 1.3: 5.9 and 7.4 ps). Moving their clocks up the tree (attempt A1
  in run record *Speed grade 1.1 GHz*) took 10 of 394 hold buffers off the
  loader and cost the load stream 11 ps of setup, so it is not in the flow.
  The hold buffers on port-fed registers fell from 806 to 408 with the
  grade's tree and repair.
- The grade's flat hold slack at FF is +2.0 ps (base) and +1.5 ps (ECO),
  from `ld_tdata` into the sorter's fill registers, against +5.9 ps at the
  top alone.
- The grade ECO's setup repair runs without hold checks, because on global
  routes the base's scan paths read up to 13 ps short of hold and the repair
  took back every step; hold is repaired after it and again on the extracted
  wires, and the ECO ends at +5.2 ps in the flow and +5.9 ps in sign-off.
- The hold buffers did not fall on base 1.3's own netlist (1,678 against
  1,653), although they fell from 1,653 to 915 on release 1.2's netlist with
  the same SRAM clocking: 768 of them sit on the loader's capture registers
  and the sorter's fill registers, which take `ld_tdata` straight from the
  port with a minimum input delay of 0 ps. The port delays count from one
  reference register near the mean clock arrival; at FF on the tree stage it
  is clocked at 238.7 ps, and the loader's capture registers, behind the
  loader's clock gate and their enable's gate, at 280.0 ps, so each bit needs
  about 30 ps of hold delay. Built without either of base 1.3's two placement
  margins, the tree stage inserted 906 or 848 hold buffers instead of 1,435,
  with the same worst miss at the loader (run record *Base revision 1.3*,
  section *Where the port-fed buffers come from*). Clocking those registers
  ahead of their enable gate was not tried.
- The ECO revision of 1.3 keeps +14.4 ps of setup at SS in the flow, from the
  box test's stage 2 registers into `u_dispatcher.ring_release_q`, which the
  base now holds to the ECO's 60 ps in placement and repair.
- At global placement, a register that legalization leaves beyond the 40 um
  reach of every spare group after three rounds of added groups is only
  reported (one, `u_core_reset_sync.stages[0]`, in base 1.3); the 50 um rule
  is judged on the final layout, where it passes.
- The design-rule buffers (2,701) sit mostly on the lane buses in the
  horizontal channel, for the libraries' slew and capacitance limits. Giving
  long nets the upper layers changed that by 44 buffers in release 1.2 and
  was not taken.
- Placing the clock gates by their sinks cut the hold buffers in release 1.2
  but left 8 M6 shorts at the horizontal channel's east mouth; clock-gate
  copies did not pay off. Neither is in the flow.
- The ECO's router moves routed wires of the frozen design, clock trunks among
  them, which the ECO's route stage mends with hold cells. The metal revision
  has no such step; its router moved one wire besides those of the patch, and
  every path through a moved net keeps its margins.
- That `kept_q` and `ring_release_q` of the base revision carry the same
  values as the registers that they stand beside rests on the RTL and on the
  bench. No formal proof of it was run, and the netlist check leaves
  `ring_release_q` among the compare points that rest on random cycles.
- The placed netlist names few cells by unit, so synthesis alone is given by
  unit (`make unit-cells`).
- The ECO and metal route stages' logs print setup with the flow's capture
  margins counted (−45.6 ps), while their final reports and sign-off read
  +14.4 and +15.2 ps.
- The integration notes keep release 1.2's figures in their sections and give
  release 1.3's in a table of their own; the arrivals at the lane clock pins
  were not measured again for release 1.3.
- Every SRAM path and the SRAMs' power rest on typical-only views, so those
  figures are estimates.
- The clock-path slew at every clock pin has no check of its own, because the
  SDC sets no clock-path slew limit; sign-off's clock-slew check passes.
