--- a/model/plb_model.py
+++ b/model/plb_model.py
@@ -24,6 +24,7 @@
 # STATUS BITS
 STATUS_DONE = 1 << 1
 STATUS_LOAD_ERROR = 1 << 2
+STATUS_DROPPED = 1 << 5
 
 FORWARD_OFFSETS = ((1, 0), (-1, 1), (0, 1), (1, 1))
 
@@ -598,6 +599,8 @@
         self.first_issue = None
         self.last_issue = None
         self.stalls = {"ring": 0, "survivor": 0, "ibuffer": 0}
+        self.dropped_advances = 0
+        self.ring_counts_drops = True
         self.wait_cycles = {"empty": 0, "read": 0}
         self.max_survivors = 0
         self.max_S = 0
@@ -676,13 +679,16 @@
         # advance rule
         head = self.queue[0] if self.queue else None
         data_ready = head is not None and self.presented is head
+        drained, padding, results, dropped = compactor
         surv = popcount(self.stage3["survivors"]) if self.stage3 else 0
         release = 4 - surv if self.stage3 else 0
-        ring_ok = self.S - release + 4 <= RING_SLOTS
+        ring_ok = self.S - release - (dropped if self.ring_counts_drops else 0) + 4 <= RING_SLOTS
         in_test = (self.stage1 is not None) + (self.stage2 is not None)
         survivor_ok = len(self.survivors) + surv + 4 * in_test + 4 <= SURVIVOR_DEPTH
         buffer_ok = head is None or not head.first_of_cluster or self.buffer_count[head.buffer] == 0
         advance = data_ready and ring_ok and survivor_ok and buffer_ok
+        if advance and self.S - release + 4 > RING_SLOTS:
+            self.dropped_advances += 1
         if data_ready and not advance:
             failed = [name for name, ok in (("ring", ring_ok), ("survivor", survivor_ok),
                                             ("ibuffer", buffer_ok)) if not ok]
@@ -777,8 +783,7 @@
         self.max_survivors = max(self.max_survivors, len(self.survivors))
 
         # counters
-        drained, padding, results = compactor
-        self.S += 4 * advance - release - 4 * drained + padding
+        self.S += 4 * advance - release - dropped - 4 * drained + padding
         assert 0 <= self.S <= RING_SLOTS, "ring count out of range"
         self.max_S = max(self.max_S, self.S)
         for buffer in range(2):
@@ -901,7 +906,8 @@
 # COMPACTOR
 
 class Compactor:
-    def __init__(self, config):
+    def __init__(self, config, eco=False):
+        self.eco = eco
         self.credits = config.credits
         self.credit_in = False
         self.inputs = []
@@ -917,6 +923,7 @@
         self.entries = 0
         self.empty = 0
         self.written = []
+        self.taken = []
         self.ready_to_close = None
         self.close_cycle = None
 
@@ -925,29 +932,38 @@
         write = self.write
 
         # ring write
-        writes = len(self.inputs)
+        # In the ECO revision a result with an empty mask is dropped: it pops its
+        # tag and releases its i-buffer count, but takes no slot.
+        writes = 0
+        dropped = 0
         if self.inputs:
             by_lane = {job["lane"]: job for job in self.inputs}
             lane = self.result_lane
-            for _ in range(writes):
+            for _ in range(len(self.inputs)):
                 assert lane in by_lane, "results from lanes out of rotating order"
                 job = by_lane.pop(lane)
                 tag = self.tags.popleft()
                 assert tag is job, "result out of tag order"
+                job["written"] = cycle
+                self.taken.append(job)
+                results[job["buffer"]] += 1
+                lane = (lane + 1) & 3
+                if self.eco and job["mask"] == 0:
+                    self.empty = min(self.empty + 1, COUNTER_MAX)
+                    dropped += 1
+                    continue
                 slot = self.write
                 assert slot // 4 - self.row < RING_ROWS, "ring overwrite"
                 entry = (job["cluster"] | (job["j"] << 8) | (shift_code(job["shift"][0]) << 16)
                          | (shift_code(job["shift"][1]) << 18) | (shift_code(job["shift"][2]) << 20)
                          | (job["mask"] << 32))
                 self.ring[(slot >> 2) % RING_ROWS][slot & 3] = entry
-                job["written"] = cycle
                 self.written.append(job)
-                results[job["buffer"]] += 1
+                writes += 1
                 self.entries = min(self.entries + 1, COUNTER_MAX)
                 if job["mask"] == 0:
                     self.empty = min(self.empty + 1, COUNTER_MAX)
                 self.write += 1
-                lane = (lane + 1) & 3
             self.result_lane = lane
 
         # row drain
@@ -983,7 +999,7 @@
 
         # credit counter
         self.credits += (1 if self.credit_in else 0) - drained
-        return drained, padding, results, writes
+        return drained, padding, results, writes, dropped
 
     def set_credit(self, pulse):
         self.credit_in = pulse
@@ -1005,6 +1021,7 @@
 
 def refused_result(config, testers):
     result = Result()
+    result.eco = False
     result.config = config
     result.testers = testers
     result.refused = True
@@ -1020,7 +1037,9 @@
     return result
 
 
-def simulate(config, beats, testers, trace=False, limit=200000):
+# ring_counts_drops=False is a fault for the case checks: the ring term then
+# misses the dropped results of the cycle, which S still counts.
+def simulate(config, beats, testers, trace=False, limit=200000, eco=False, ring_counts_drops=True):
     assert 2 <= testers <= 8
     if start_refused(config):
         return refused_result(config, testers)
@@ -1032,8 +1051,9 @@
     bus = Bus()
     control = Control()
     dispatcher = Dispatcher(config, testers)
+    dispatcher.ring_counts_drops = ring_counts_drops
     lanes = [Lane(index, testers) for index in range(4)]
-    compactor = Compactor(config)
+    compactor = Compactor(config, eco)
     if trace:
         dispatcher.trace = []
     compactor_trace = []
@@ -1046,7 +1066,7 @@
         # credit link and compactor
         pulse = receiver.pulse(cycle)
         idle = dispatcher.idle()
-        drained, padding, results, writes = compactor.step(cycle, idle, dispatcher.S)
+        drained, padding, results, writes, dropped_results = compactor.step(cycle, idle, dispatcher.S)
         compactor.set_credit(pulse)
         beat_out = compactor.beats.get(cycle)
         if beat_out is not None:
@@ -1073,7 +1093,7 @@
         # build
         push, dropped, read, header = dispatcher.generator.step(cycle, len(dispatcher.queue))
         irecord = dispatcher.irecord
-        issues = dispatcher.step(cycle, push, (drained, padding, results))
+        issues = dispatcher.step(cycle, push, (drained, padding, results, dropped_results))
         compactor.push_tags(issues)
         lane_issue = {lane: survivor for lane, survivor in issues}
         for lane in lanes:
@@ -1100,14 +1120,18 @@
     result.load_end = control.load_end
     result.end = end
     result.refused = False
+    result.eco = eco
     if control.error:
         result.stats = [STATUS_DONE | STATUS_LOAD_ERROR, control.error, 0, 0, 0, 0, 0, 0]
         result.entries = []
     else:
-        result.stats = [STATUS_DONE, 0, dispatcher.pairs, compactor.entries, compactor.empty,
+        # DROPPED as this build sets it. The flag is sticky, so STATUS also
+        # carries it from earlier builds until software clears it.
+        status = STATUS_DONE | (STATUS_DROPPED if eco and compactor.empty else 0)
+        result.stats = [status, 0, dispatcher.pairs, compactor.entries, compactor.empty,
                         min(dispatcher.visits, COUNTER_MAX), dispatcher.issue_span(), len(result.beats)]
         result.entries = [(job["cluster"], job["j"], job["shift"], job["mask"]) for job in compactor.written]
-    result.jobs = compactor.written
+    result.jobs = compactor.taken
     result.dispatcher = dispatcher
     result.compactor = compactor
     result.stimulus_done = stimulus.index == len(beats)
@@ -1188,11 +1212,12 @@
     parser.add_argument("--testers", type=int, help="lane testers (default: the shipped value)")
     parser.add_argument("--trace", action="store_true", help="print a line a cycle")
     parser.add_argument("--check", action="store_true", help="compare against the case's files")
+    parser.add_argument("--eco", action="store_true", help="the ECO revision, which drops entries with an empty mask")
     args = parser.parse_args()
 
     config, beats = load_case(args.case)
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-    result = simulate(config, beats, args.testers or shipped_testers(root), trace=args.trace)
+    result = simulate(config, beats, args.testers or shipped_testers(root), trace=args.trace, eco=args.eco)
     if result.refused:
         print("START refused: the half shell would reach beyond one column")
         sys.exit(1)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,8 +5,8 @@
 import sys
 
 from plb_model import (Beat, Config, ERROR_CLUSTERS, ERROR_COLUMN_ATOMS, ERROR_COLUMNS,
-                       ERROR_EXCLUSION_RANGE, ERROR_FORMAT, RING_SLOTS, column_visits, lane_cycles,
-                       latency_figures, load_case, popcount, shipped_testers, simulate,
+                       ERROR_EXCLUSION_RANGE, ERROR_FORMAT, RING_SLOTS, STATUS_DROPPED, column_visits,
+                       lane_cycles, latency_figures, load_case, popcount, shipped_testers, simulate,
                        start_refused)
 from reference import check_list, expected_bits
 
@@ -458,7 +458,31 @@
     return cases
 
 
-def all_cases():
+def full_row_case(testers):
+    # ECO revision: the kept entries fill their last row and a dropped result
+    # comes after the last kept one, so the list ends on an empty beat
+    box = (900, 600, 500)
+    for seed in range(200):
+        case = random_domain("full_row", 100 + seed, 3, 2, (1, 0, 1), (0, 9), box, 0.7)
+        result = simulate(case.config, case.beats, testers, eco=True)
+        kept = result.stats[3]
+        if kept and kept % 4 == 0 and result.jobs[-1]["mask"] == 0:
+            case.checks = ("full_row",)
+            return case
+    raise SystemExit("no domain whose kept entries end on a full row")
+
+
+def ring_drop_case():
+    # ECO revision: the ring fills behind a receiver that stalls for 3,000
+    # cycles, and the last advances wait for slots that dropped results give
+    # back. A ring term without them issues the last pair a cycle later.
+    box = (768, 768, 256)
+    config = Config.build(3, 3, (1, 1, 1), box, 256, 3, 3, 100, 3000)
+    columns = random_columns(random.Random(3), config, [14, 9, 13, 16, 9, 16, 10, 15, 11])
+    return Case("ring_drop", config, domain_beats(columns), checks=("ring_stall", "ring_drop"))
+
+
+def all_cases(eco=False, testers=None):
     config, beats = sustained()
     cases = [Case("sustained", config, beats, checks=("throughput",))]
     cases.append(random_domain("random_small", 3, 3, 2, (1, 0, 0), (0, 16), (900, 400, 300), 0.8))
@@ -483,6 +507,9 @@
     cases.append(padded_exclusions_case())
     cases.append(cutoff_bits_case())
     cases.extend(error_cases())
+    if eco:
+        cases.append(full_row_case(testers))
+        cases.append(ring_drop_case())
     return cases
 
 
@@ -610,7 +637,39 @@
     return shown
 
 
-def verify(case, result):
+# Checks that verify_eco reads in the ECO revision's own terms
+ECO_CHECKS = ("entries_4096", "all_empty", "full_row", "ring_drop")
+
+
+def verify_eco(case, result, base):
+    problems = []
+    if any(mask == 0 for _, _, _, mask in result.entries):
+        problems.append("an entry with an empty mask was listed")
+    if result.stats[3] + result.stats[4] != base.stats[3]:
+        problems.append("%d kept and %d dropped entries, against %d in the base revision" % (
+            result.stats[3], result.stats[4], base.stats[3]))
+    if result.stats[2] != base.stats[2] or result.stats[5] != base.stats[5]:
+        problems.append("pairs or visits differ from the base revision")
+    if bool(result.stats[0] & STATUS_DROPPED) != (result.stats[4] > 0):
+        problems.append("DROPPED is %d with %d dropped entries" % (result.stats[0] >> 5 & 1, result.stats[4]))
+    kept = result.stats[3]
+    last_keep = result.beats[-1][2] if result.beats else None
+    if "full_row" in case.checks and (kept % 4 or last_keep != 0 or result.jobs[-1]["mask"]):
+        problems.append("the list of %d kept entries does not end on an empty beat after a drop" % kept)
+    if "entries_4096" in case.checks and (kept + result.stats[4] != 4096 or (kept % 4 == 0) != (last_keep == 0)):
+        problems.append("%d kept and %d dropped entries, last keep %x" % (kept, result.stats[4], last_keep))
+    if "all_empty" in case.checks and (kept or not result.stats[4] or len(result.beats) != 1 or last_keep != 0):
+        problems.append("entries with an empty mask were listed")
+    if "ring_drop" in case.checks:
+        faulty = simulate(case.config, case.beats, result.testers, eco=True, ring_counts_drops=False)
+        if not result.dispatcher.dropped_advances:
+            problems.append("no advance that the dropped results allowed")
+        elif faulty.beats == result.beats and faulty.stats == result.stats:
+            problems.append("a ring term without the dropped results changes nothing at the ports")
+    return problems
+
+
+def verify(case, result, base=None):
     problems = []
     if [beat for beat in case.beats if beat.user & 2] != case.beats[-1:]:
         problems.append("the domain-last flag is not on the final beat alone")
@@ -625,7 +684,11 @@
         problems.append(problem)
     dispatcher = result.dispatcher
     entries = result.stats[3]
+    if result.eco:
+        problems.extend(verify_eco(case, result, base))
     for check in case.checks:
+        if result.eco and check in ECO_CHECKS:
+            continue
         if check == "entries_4096" and (entries != 4096 or result.beats[-1][2] != 0):
             problems.append("list of %d entries, last keep %x" % (entries, result.beats[-1][2]))
         if check == "no_entries" and (entries or len(result.beats) != 1):
@@ -708,10 +771,10 @@
     write(".stats.hex", ["%08x" % word for word in result.stats])
 
 
-def run_case(case, testers):
+def run_case(case, testers, eco=False):
     if start_refused(case.config):
         raise SystemExit("%s: START would be refused" % case.name)
-    result = simulate(case.config, case.beats, testers)
+    result = simulate(case.config, case.beats, testers, eco=eco)
     result.total_candidates = candidate_count(result)
     return result
 
@@ -759,13 +822,15 @@
     parser.add_argument("--only", help="generate one case")
     parser.add_argument("--throughput", action="store_true",
                         help="sustained workload and variants at TESTERS 2, 4 and 8")
+    parser.add_argument("--eco", action="store_true",
+                        help="cases of the ECO revision, which drops entries with an empty mask")
     args = parser.parse_args()
 
     if args.throughput:
         throughput_report()
         return
     testers = args.testers or shipped_testers(ROOT)
-    cases = all_cases()
+    cases = all_cases(args.eco, testers)
     if args.only:
         cases = [case for case in cases if case.name == args.only]
     os.makedirs(args.out, exist_ok=True)
@@ -776,8 +841,9 @@
                 os.remove(os.path.join(args.out, file))
     failed = []
     for case in cases:
-        result = run_case(case, testers)
-        problems = verify(case, result)
+        result = run_case(case, testers, args.eco)
+        base = run_case(case, testers) if args.eco and not case.cause else None
+        problems = verify(case, result, base)
         print(summary(case, result))
         if not case.cause:
             free, _ = latency_figures(result)
@@ -792,11 +858,12 @@
 
         # the files alone must give the same result
         config, beats = load_case(os.path.join(args.out, case.name))
-        again = simulate(config, beats, testers)
+        again = simulate(config, beats, testers, eco=args.eco)
         if again.accepted != result.accepted or again.beats != result.beats or again.stats != result.stats:
             print("    FAIL files do not reproduce the case")
             failed.append(case.name)
-    print("TESTERS %d, %d cases, %d failed" % (testers, len(cases), len(failed)))
+    print("%sTESTERS %d, %d cases, %d failed" % ("ECO revision, " if args.eco else "", testers, len(cases),
+                                                   len(failed)))
     if failed:
         sys.exit(1)
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -32,6 +32,17 @@
 ``--check`` compares the run with the case's files. The TESTERS value is read
 from ``plb_pkg::LANE_TESTERS`` unless ``--testers`` is given.
 
+``--eco`` runs the ECO revision (design plan, section ECO revision), in which
+the compactor drops every result with an empty mask and the ring term counts
+the dropped results. In the ECO revision's source copy, ``gen_cases.py --eco``
+writes that copy's ``tests/cases``. Each case is then also run as the base
+revision, and its kept and dropped entries must add up to the base entries.
+The ECO revision adds two cases. In ``full_row`` the kept entries fill their
+last row with a dropped result after them, and in ``ring_drop`` the ring fills
+behind a stalled receiver while dropped results decide some of the advances.
+The status word of an ECO case carries DROPPED as the build sets it, which is
+what ``STATUS`` reads when the flag was clear at the build's START.
+
 The model checks the plan's own guarantees as it runs. A lane fails when its
 i-buffer holds another cluster or changes during a test. A queue fails when it
 overflows, and the ring fails when S leaves 0 to 512 or a write would overwrite
