--- a/model/plb_model.py
+++ b/model/plb_model.py
@@ -24,7 +24,16 @@
 # STATUS BITS
 STATUS_DONE = 1 << 1
 STATUS_LOAD_ERROR = 1 << 2
+STATUS_ABORTED = 1 << 3
 STATUS_DROPPED = 1 << 5
+STATUS_CONFIG_REFUSED = 1 << 6
+
+# ID REGISTER
+BLOCK_ID = 0x504C4201
+BLOCK_ID_METAL = 0x504C4203
+
+# A statistics register that a refused START leaves at the last build's value
+UNCHANGED = 0xFFFFFFFF
 
 FORWARD_OFFSETS = ((1, 0), (-1, 1), (0, 1), (1, 1))
 
@@ -92,10 +101,42 @@
         return self.rlist * self.rlist
 
 
-def start_refused(config):
+# The metal revision checks RLIST against BOX_Z only when z is periodic,
+# because z images are visited only then.
+def start_refused(config, metal=False):
     box = config.box
+    z_checked = config.periodic[2] or not metal
     return (config.rlist * config.nx > box[0] or config.rlist * config.ny > box[1]
-            or config.rlist > box[2])
+            or (z_checked and config.rlist > box[2]))
+
+
+# STATUS FLAGS
+# The sticky STATUS bits as the pclk side keeps them between builds, all clear
+# after presetn. BUSY and CORE_RESET come from the clk side, so they are given
+# to each START.
+class StatusFlags:
+    def __init__(self, metal=False):
+        self.metal = metal
+        self.word = 0
+
+    def block_id(self):
+        return BLOCK_ID_METAL if self.metal else BLOCK_ID
+
+    # Returns True for an accepted START. A START refused for BUSY or
+    # CORE_RESET leaves CONFIG_REFUSED as it was, whatever the range check
+    # says, and only a refusal by the range check alone sets it.
+    def start(self, config, busy=False, core_reset=False):
+        if busy or core_reset:
+            return False
+        if start_refused(config, self.metal):
+            if self.metal:
+                self.word |= STATUS_CONFIG_REFUSED
+            return False
+        self.word &= ~(STATUS_DONE | STATUS_LOAD_ERROR | STATUS_ABORTED | STATUS_CONFIG_REFUSED)
+        return True
+
+    def done(self, status):
+        self.word |= status
 
 
 # STREAM BEATS
@@ -1019,7 +1060,7 @@
     pass
 
 
-def refused_result(config, testers):
+def refused_result(config, testers, status=0):
     result = Result()
     result.eco = False
     result.config = config
@@ -1030,7 +1071,7 @@
     result.error = 0
     result.load_end = None
     result.end = None
-    result.stats = [0] * 8
+    result.stats = [status] + [UNCHANGED] * 6 + [0]
     result.entries = []
     result.jobs = []
     result.trace = None
@@ -1038,11 +1079,14 @@
 
 
 # ring_counts_drops=False is a fault for the case checks: the ring term then
-# misses the dropped results of the cycle, which S still counts.
-def simulate(config, beats, testers, trace=False, limit=200000, eco=False, ring_counts_drops=True):
+# misses the dropped results of the cycle, which S still counts. The build
+# starts with every STATUS flag clear, and metal=True takes the metal
+# revision's START checks while eco alone decides the drops.
+def simulate(config, beats, testers, trace=False, limit=200000, eco=False, ring_counts_drops=True, metal=False):
     assert 2 <= testers <= 8
-    if start_refused(config):
-        return refused_result(config, testers)
+    flags = StatusFlags(metal)
+    if not flags.start(config):
+        return refused_result(config, testers, flags.word)
     Visit.serial = 0
     stimulus = Stimulus(beats)
     receiver = Receiver(config)
@@ -1122,13 +1166,14 @@
     result.refused = False
     result.eco = eco
     if control.error:
-        result.stats = [STATUS_DONE | STATUS_LOAD_ERROR, control.error, 0, 0, 0, 0, 0, 0]
+        flags.done(STATUS_DONE | STATUS_LOAD_ERROR)
+        result.stats = [flags.word, control.error, 0, 0, 0, 0, 0, 0]
         result.entries = []
     else:
         # DROPPED as this build sets it. The flag is sticky, so STATUS also
         # carries it from earlier builds until software clears it.
-        status = STATUS_DONE | (STATUS_DROPPED if eco and compactor.empty else 0)
-        result.stats = [status, 0, dispatcher.pairs, compactor.entries, compactor.empty,
+        flags.done(STATUS_DONE | (STATUS_DROPPED if eco and compactor.empty else 0))
+        result.stats = [flags.word, 0, dispatcher.pairs, compactor.entries, compactor.empty,
                         min(dispatcher.visits, COUNTER_MAX), dispatcher.issue_span(), len(result.beats)]
         result.entries = [(job["cluster"], job["j"], job["shift"], job["mask"]) for job in compactor.written]
     result.jobs = compactor.taken
@@ -1213,13 +1258,20 @@
     parser.add_argument("--trace", action="store_true", help="print a line a cycle")
     parser.add_argument("--check", action="store_true", help="compare against the case's files")
     parser.add_argument("--eco", action="store_true", help="the ECO revision, which drops entries with an empty mask")
+    parser.add_argument("--metal", action="store_true",
+                        help="the metal revision: the ECO revision with RLIST checked against BOX_Z on a periodic z only")
     args = parser.parse_args()
 
     config, beats = load_case(args.case)
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-    result = simulate(config, beats, args.testers or shipped_testers(root), trace=args.trace, eco=args.eco)
+    result = simulate(config, beats, args.testers or shipped_testers(root), trace=args.trace,
+                      eco=args.eco or args.metal, metal=args.metal)
     if result.refused:
-        print("START refused: the half shell would reach beyond one column")
+        print("START refused: the half shell would reach beyond one column, STATUS %08x" % result.stats[0])
+        if args.check:
+            same = read_hex(args.case + ".stats.hex") == result.stats
+            print("files match" if same else "files differ")
+            sys.exit(0 if same else 1)
         sys.exit(1)
     if args.trace:
         print_trace(result, sys.stdout)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,9 +5,9 @@
 import sys
 
 from plb_model import (Beat, Config, ERROR_CLUSTERS, ERROR_COLUMN_ATOMS, ERROR_COLUMNS,
-                       ERROR_EXCLUSION_RANGE, ERROR_FORMAT, RING_SLOTS, STATUS_DROPPED, column_visits,
-                       lane_cycles, latency_figures, load_case, popcount, shipped_testers, simulate,
-                       start_refused)
+                       ERROR_EXCLUSION_RANGE, ERROR_FORMAT, RING_SLOTS, STATUS_CONFIG_REFUSED, STATUS_DROPPED,
+                       StatusFlags, column_visits, lane_cycles, latency_figures, load_case, popcount,
+                       shipped_testers, simulate, start_refused)
 from reference import check_list, expected_bits
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -482,7 +482,31 @@
     return Case("ring_drop", config, domain_beats(columns), checks=("ring_stall", "ring_drop"))
 
 
-def all_cases(eco=False, testers=None):
+# METAL REVISION
+# z is open and RLIST is above BOX_Z, which only the metal revision accepts.
+# Every z difference is then below RLIST, so the cutoff is set by x and y
+# alone and pairs across the whole z range are listed.
+def open_z_reach_config(periodic_z):
+    return Config.build(3, 3, (1, 1, periodic_z), (1200, 1200, 299), 300, 16, 1)
+
+
+def open_z_cases():
+    rng = random.Random(79)
+    config = open_z_reach_config(0)
+    columns = random_columns(rng, config, [rng.randint(4, 16) for _ in range(9)])
+    reach = Case("open_z_reach", config, domain_beats(columns), checks=("open_z",))
+
+    # a slab 16 units thick under RLIST 500, no axis periodic
+    config = Config.build(4, 2, (0, 0, 0), (4000, 2000, 16), 500, 16, 2)
+    columns = random_columns(rng, config, [rng.randint(6, 16) for _ in range(8)])
+    slab = Case("open_z_slab", config, domain_beats(columns), checks=("open_z",))
+
+    # the reach case with z periodic, refused by RLIST > BOX_Z alone
+    refused = Case("periodic_z_refused", open_z_reach_config(1), reach.beats, checks=("refused",))
+    return [reach, slab, refused]
+
+
+def all_cases(eco=False, testers=None, metal=False):
     config, beats = sustained()
     cases = [Case("sustained", config, beats, checks=("throughput",))]
     cases.append(random_domain("random_small", 3, 3, 2, (1, 0, 0), (0, 16), (900, 400, 300), 0.8))
@@ -510,6 +534,8 @@
     if eco:
         cases.append(full_row_case(testers))
         cases.append(ring_drop_case())
+    if metal:
+        cases.extend(open_z_cases())
     return cases
 
 
@@ -669,8 +695,33 @@
     return problems
 
 
-def verify(case, result, base=None):
+def verify_metal(case, result):
     problems = []
+    config = case.config
+    if "refused" in case.checks:
+        open_z = Config(config.grid & ~(1 << 10), config.box_xy, config.box_z, config.rlist, config.credits)
+        if not result.refused or start_refused(open_z, metal=True):
+            problems.append("START not refused by the z term alone")
+        if result.stats[0] != STATUS_CONFIG_REFUSED:
+            problems.append("STATUS %08x after the refused START, expected CONFIG_REFUSED alone" % result.stats[0])
+        if result.accepted or result.beats:
+            problems.append("a refused START loaded or listed")
+    if "open_z" in case.checks:
+        if config.periodic[2] or config.rlist <= config.box[2]:
+            problems.append("z periodic or RLIST %d not above BOX_Z %d" % (config.rlist, config.box[2]))
+        if not start_refused(config) or start_refused(config, metal=True):
+            problems.append("START not refused by the ECO revision or not accepted by the metal revision")
+        if not result.entries:
+            problems.append("no entry listed")
+    return problems
+
+
+def verify(case, result, base=None, metal=False):
+    problems = []
+    if metal:
+        problems.extend(verify_metal(case, result))
+    if result.refused:
+        return problems
     if [beat for beat in case.beats if beat.user & 2] != case.beats[-1:]:
         problems.append("the domain-last flag is not on the final beat alone")
     if result.error != case.cause:
@@ -771,15 +822,19 @@
     write(".stats.hex", ["%08x" % word for word in result.stats])
 
 
-def run_case(case, testers, eco=False):
-    if start_refused(case.config):
-        raise SystemExit("%s: START would be refused" % case.name)
-    result = simulate(case.config, case.beats, testers, eco=eco)
-    result.total_candidates = candidate_count(result)
+def run_case(case, testers, eco=False, metal=False):
+    refused = start_refused(case.config, metal)
+    if refused != ("refused" in case.checks):
+        raise SystemExit("%s: START would %sbe refused" % (case.name, "" if refused else "not "))
+    result = simulate(case.config, case.beats, testers, eco=eco, metal=metal)
+    if not refused:
+        result.total_candidates = candidate_count(result)
     return result
 
 
 def summary(case, result):
+    if result.refused:
+        return "%-27s START refused, STATUS %08x" % (case.name, result.stats[0])
     free, worst = latency_figures(result) if not case.cause else (None, None)
     stalls = result.dispatcher.stalls
     text = "%-27s entries %5d  beats %5d  cycles %6d" % (case.name, result.stats[3], result.stats[7],
@@ -824,13 +879,16 @@
                         help="sustained workload and variants at TESTERS 2, 4 and 8")
     parser.add_argument("--eco", action="store_true",
                         help="cases of the ECO revision, which drops entries with an empty mask")
+    parser.add_argument("--metal", action="store_true",
+                        help="cases of the metal revision: the ECO revision's and those of its open-z box check")
     args = parser.parse_args()
+    eco = args.eco or args.metal
 
     if args.throughput:
         throughput_report()
         return
     testers = args.testers or shipped_testers(ROOT)
-    cases = all_cases(args.eco, testers)
+    cases = all_cases(eco, testers, args.metal)
     if args.only:
         cases = [case for case in cases if case.name == args.only]
     os.makedirs(args.out, exist_ok=True)
@@ -841,11 +899,11 @@
                 os.remove(os.path.join(args.out, file))
     failed = []
     for case in cases:
-        result = run_case(case, testers, args.eco)
-        base = run_case(case, testers) if args.eco and not case.cause else None
-        problems = verify(case, result, base)
+        result = run_case(case, testers, eco, args.metal)
+        base = run_case(case, testers, metal=args.metal) if eco and not case.cause and not result.refused else None
+        problems = verify(case, result, base, args.metal)
         print(summary(case, result))
-        if not case.cause:
+        if not case.cause and not result.refused:
             free, _ = latency_figures(result)
             if free is not None and free > 20:
                 problems.append("uncontended latency %d over 20" % free)
@@ -858,12 +916,13 @@
 
         # the files alone must give the same result
         config, beats = load_case(os.path.join(args.out, case.name))
-        again = simulate(config, beats, testers, eco=args.eco)
+        again = simulate(config, beats, testers, eco=eco, metal=args.metal)
         if again.accepted != result.accepted or again.beats != result.beats or again.stats != result.stats:
             print("    FAIL files do not reproduce the case")
             failed.append(case.name)
-    print("%sTESTERS %d, %d cases, %d failed" % ("ECO revision, " if args.eco else "", testers, len(cases),
-                                                   len(failed)))
+    revision = "metal revision, " if args.metal else "ECO revision, " if args.eco else ""
+    print("%sID %08X, TESTERS %d, %d cases, %d failed" % (revision, StatusFlags(args.metal).block_id(), testers,
+                                                         len(cases), len(failed)))
     if failed:
         sys.exit(1)
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -43,6 +43,20 @@
 The status word of an ECO case carries DROPPED as the build sets it, which is
 what ``STATUS`` reads when the flag was clear at the build's START.
 
+``--metal`` runs the metal revision, the ECO revision with three register
+changes. RLIST is checked against BOX_Z only when z is periodic, STATUS bit 6
+(CONFIG_REFUSED) is set by a START that the range check alone refuses, and ID
+reads 0x504C4203. ``StatusFlags`` keeps the sticky STATUS bits of each
+revision. In the metal revision's source copy, ``gen_cases.py --metal`` writes
+the ECO revision's cases and three of its own. ``open_z_reach`` (RLIST one past
+BOX_Z, x and y periodic) and ``open_z_slab`` (RLIST 500 over a z range of 16)
+must be refused by the ECO revision and accepted by the metal revision, and
+their lists are checked against the reference like every other.
+``periodic_z_refused`` is ``open_z_reach`` with z periodic. Its files hold no
+accepted beat and no list beat, its status word is CONFIG_REFUSED alone, and
+its statistics read ``ffffffff`` because a refused START leaves them as the
+last build set them.
+
 The model checks the plan's own guarantees as it runs. A lane fails when its
 i-buffer holds another cluster or changes during a test. A queue fails when it
 overflows, and the ring fails when S leaves 0 to 512 or a write would overwrite
