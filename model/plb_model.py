#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import deque

# CAPACITIES
CLUSTERS = 256
RING_SLOTS = 512
RING_ROWS = 128
SURVIVOR_DEPTH = 32
VISIT_DEPTH = 4
TAG_DEPTH = 32
COUNTER_MAX = (1 << 20) - 1

# LOAD ERROR CAUSES
ERROR_COLUMN_ATOMS = 1 << 0
ERROR_CLUSTERS = 1 << 1
ERROR_COLUMNS = 1 << 2
ERROR_EXCLUSION_RANGE = 1 << 3
ERROR_FORMAT = 1 << 4

# STATUS BITS
STATUS_DONE = 1 << 1
STATUS_LOAD_ERROR = 1 << 2

FORWARD_OFFSETS = ((1, 0), (-1, 1), (0, 1), (1, 1))


def lane_cycles(testers):
    return -(-16 // testers)


def shift_code(shift):
    return shift & 3


def popcount(value):
    return bin(value).count("1")


# CONFIGURATION

class Config:
    def __init__(self, grid, box_xy, box_z, rlist, credits, delay=1, stall_start=0, stall_length=0):
        self.grid = grid & 0x7FF
        self.box_xy = box_xy & 0xFFFFFFFF
        self.box_z = box_z & 0xFFFF
        self.rlist = rlist & 0xFFFF
        self.credits = credits & 0x3FF
        self.delay = delay
        self.stall_start = stall_start
        self.stall_length = stall_length

    @classmethod
    def build(cls, nx, ny, periodic, box, rlist, credits, delay=1, stall_start=0, stall_length=0):
        grid = (nx - 1) | ((ny - 1) << 4) | (periodic[0] << 8) | (periodic[1] << 9) | (periodic[2] << 10)
        return cls(grid, box[0] | (box[1] << 16), box[2], rlist, credits, delay, stall_start, stall_length)

    @classmethod
    def from_words(cls, words):
        return cls(*words[:8])

    def words(self):
        return [self.grid, self.box_xy, self.box_z, self.rlist, self.credits,
                self.delay, self.stall_start, self.stall_length]

    @property
    def nx(self):
        return (self.grid & 15) + 1

    @property
    def ny(self):
        return ((self.grid >> 4) & 15) + 1

    @property
    def columns(self):
        return self.nx * self.ny

    @property
    def periodic(self):
        return ((self.grid >> 8) & 1, (self.grid >> 9) & 1, (self.grid >> 10) & 1)

    @property
    def box(self):
        return (self.box_xy & 0xFFFF, self.box_xy >> 16, self.box_z)

    @property
    def rlist_squared(self):
        return self.rlist * self.rlist


def start_refused(config):
    box = config.box
    return (config.rlist * config.nx > box[0] or config.rlist * config.ny > box[1]
            or config.rlist > box[2])


# STREAM BEATS

class Beat:
    def __init__(self, data=0, keep=0, user=0, last=0, idle=0):
        self.data = data
        self.keep = keep
        self.user = user
        self.last = last
        self.idle = idle

    def word(self):
        return (self.data | (self.keep << 256) | (self.user << 288) | (self.last << 290)
                | (self.idle << 296))

    @classmethod
    def from_word(cls, word):
        return cls(word & ((1 << 256) - 1), (word >> 256) & 0xFFFFFFFF, (word >> 288) & 3,
                   (word >> 290) & 1, (word >> 296) & 0xFF)


def slot_atom(data, slot):
    word = data >> (64 * slot)
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


class Stimulus:
    def __init__(self, beats):
        self.beats = beats
        self.index = 0
        self.offer_at = beats[0].idle if beats else None
        self.accepted = []

    def offered(self, cycle):
        if self.index < len(self.beats) and cycle >= self.offer_at:
            return self.beats[self.index]
        return None

    def accept(self, cycle):
        self.accepted.append(cycle)
        self.index += 1
        if self.index < len(self.beats):
            self.offer_at = cycle + 1 + self.beats[self.index].idle


class Receiver:
    def __init__(self, config):
        assert config.delay >= 1, "a credit returns at least one cycle after its beat"
        self.delay = config.delay
        self.stall_start = config.stall_start
        self.stall_end = config.stall_start + config.stall_length
        self.pulses = set()
        self.last_pulse = None

    def observe(self, cycle):
        if cycle >= self.stall_start:
            target = max(cycle + self.delay, self.stall_end)
        else:
            target = cycle + self.delay
        if self.last_pulse is not None:
            target = max(target, self.last_pulse + 1)
        self.last_pulse = target
        self.pulses.add(target)

    def pulse(self, cycle):
        return cycle in self.pulses


# LOADER

class Loader:
    def __init__(self, config):
        self.columns_expected = config.columns
        self.ready = True
        self.running = True
        self.tagged_seen = False
        self.columns = 0
        self.clusters = 0
        self.column_beats = 0
        self.write_buffer = 0
        self.buffer_busy = [False, False]
        self.error = 0
        self.last_cycle = None
        self.exclusion_writes = []

    def check_atom_beat(self, beat):
        error = 0
        present = []
        for slot in range(4):
            keep = (beat.keep >> (8 * slot)) & 0xFF
            if keep not in (0, 0xFF):
                error |= ERROR_FORMAT
            present.append(keep == 0xFF)
        count = 0
        while count < 4 and present[count]:
            count += 1
        if any(present[count:]):
            error |= ERROR_FORMAT
        if self.tagged_seen:
            error |= ERROR_FORMAT
        if count < 4 and not beat.last:
            error |= ERROR_FORMAT
        if self.column_beats >= 4:
            error |= ERROR_COLUMN_ATOMS
        if self.columns >= self.columns_expected:
            error |= ERROR_COLUMNS
        if count > 0 and self.clusters >= CLUSTERS:
            error |= ERROR_CLUSTERS
        return error, count

    def check_tagged_beat(self, beat):
        error = 0
        records = []
        if self.column_beats > 0:
            error |= ERROR_FORMAT
        for index in range(2):
            keep = (beat.keep >> (16 * index)) & 0xFFFF
            if keep not in (0, 0xFFFF):
                error |= ERROR_FORMAT
                continue
            if keep == 0:
                continue
            record = beat.data >> (128 * index)
            cluster = record & 0xFF
            entries = (record >> 8) & ((1 << 120) - 1)
            if cluster >= self.clusters:
                error |= ERROR_EXCLUSION_RANGE
            for entry in range(5):
                item = entries >> (24 * entry)
                if (item >> 8) & 0xFFFF and (item & 0xFF) >= self.clusters:
                    error |= ERROR_EXCLUSION_RANGE
            records.append((cluster, entries))
        return error, records

    def step(self, cycle, beat, released):
        out = {"accepted": False, "forward": None, "last_accepted": False}
        self.exclusion_writes = []
        accepted = beat is not None and self.ready
        tagged = False

        if accepted:
            out["accepted"] = True
            domain_last = bool(beat.user & 2)
            if beat.user & 1:
                tagged = True
                error, records = self.check_tagged_beat(beat)
                columns = self.columns
            else:
                error, count = self.check_atom_beat(beat)
                columns = min(self.columns + beat.last, 511)
            if domain_last and columns < self.columns_expected:
                error |= ERROR_COLUMNS
            clean = self.error == 0 and error == 0

            # forward
            if tagged:
                if clean:
                    self.exclusion_writes = records
                self.tagged_seen = True
            else:
                if clean:
                    atoms = [slot_atom(beat.data, slot) for slot in range(count)]
                    out["forward"] = (self.write_buffer, self.column_beats, atoms, beat.last)
                    if count > 0:
                        self.exclusion_writes = [(self.clusters, 0)]
                    if beat.last:
                        self.buffer_busy[self.write_buffer] = True
                        self.write_buffer ^= 1
                self.column_beats = 0 if beat.last else min(self.column_beats + 1, 7)
                if count > 0:
                    self.clusters = min(self.clusters + 1, CLUSTERS)
                self.columns = columns
            if domain_last:
                out["last_accepted"] = True
                self.last_cycle = cycle
                self.running = False
            self.error = self.error or error

        # ready for the next cycle
        for buffer in released:
            self.buffer_busy[buffer] = False
        self.ready = (self.running and not tagged
                      and (self.tagged_seen or not self.buffer_busy[self.write_buffer]))
        return out


# SORTER

def odd_even_merge_sort(keys):
    keys = list(keys)
    count = len(keys)
    layers = 0
    p = 1
    while p < count:
        k = p
        while k >= 1:
            layers += 1
            for j in range(k % p, count - k, 2 * k):
                for i in range(min(k, count - j - k)):
                    if (i + j) // (2 * p) == (i + j + k) // (2 * p):
                        a, b = i + j, i + j + k
                        if keys[a] > keys[b]:
                            keys[a], keys[b] = keys[b], keys[a]
            k //= 2
        p *= 2
    return keys, layers


class Sorter:
    def __init__(self):
        self.buffers = [[], []]
        self.last_release = None
        self.columns = 0
        self.first_cluster = 0
        self.releases = {}
        self.messages = {}
        self.last_message = None

    def busy(self, cycle):
        return self.last_message is not None and self.last_message >= cycle

    def outputs(self, cycle):
        return self.releases.get(cycle, []), self.messages.get(cycle)

    def take(self, buffer, close_cycle):
        atoms = self.buffers[buffer]
        self.buffers[buffer] = []
        start = close_cycle + 1
        if self.last_release is not None:
            start = max(start, self.last_release + 1)

        # network
        keys = [(atoms[pos][2] if pos < len(atoms) else 0xFFFF, pos) for pos in range(16)]
        ordered, layers = odd_even_merge_sort(keys)
        assert layers == 10 and ordered == sorted(keys)

        # cluster cut
        count = -(-len(atoms) // 4)
        slots = max(count, 1)
        release = start + 4 + slots
        self.releases.setdefault(release, []).append(buffer)
        self.last_release = release
        for k in range(count):
            ranks = [rank for rank in range(4 * k, 4 * k + 4) if rank < len(atoms)]
            members = [atoms[ordered[rank][1]] for rank in ranks]
            words = []
            box = []
            for axis in range(3):
                word = 0
                for slot, atom in enumerate(members):
                    word |= atom[axis] << (16 * slot)
                words.append(word)
                values = [atom[axis] for atom in members]
                box.append((min(values), max(values)))
            message = ("CLUSTER", (self.first_cluster + k) & 0xFF, (words, box))
            self.messages[start + 7 + k] = message
        rest = len(atoms) % 4
        last_mask = (1 << rest) - 1 if rest else 15
        table = (self.first_cluster & 0xFF) | (count << 8) | (last_mask << 11)
        self.messages[start + 7 + count] = ("COLUMN", self.columns & 0xFF, table)
        self.last_message = start + 7 + count
        self.columns += 1
        self.first_cluster += count

    def step(self, cycle, forward):
        if forward is None:
            return
        buffer, index, atoms, last = forward
        if index == 0:
            self.buffers[buffer] = []
        self.buffers[buffer].extend(atoms)
        if last:
            self.take(buffer, cycle)


# BUS

class Bus:
    def __init__(self):
        self.cluster_words = {}
        self.exclusions = {}
        self.current = None
        self.next = None
        self.read_stage = None

    def write_exclusions(self, writes):
        for cluster, entries in writes:
            self.exclusions[cluster] = entries

    def step(self, cycle, message, param, irecord):
        self.next = None
        if self.read_stage is not None:
            cluster, buffer, mask = self.read_stage
            words = self.cluster_words.get(cluster)
            entries = self.exclusions.get(cluster)
            assert words is not None and entries is not None, "i-record read of an unwritten cluster"
            self.next = ("IREC", buffer, (cluster, words, entries, mask))
            self.read_stage = None
        if message is not None:
            kind, address, data = message
            if kind == "CLUSTER":
                self.cluster_words[address] = data[0]
            assert self.next is None
            self.next = message
        if param is not None:
            assert self.next is None
            self.next = ("PARAM", 0, param)
        if irecord is not None:
            self.read_stage = irecord

    def commit(self):
        self.current = self.next


# CONTROL

class Control:
    def __init__(self):
        self.load_end = None
        self.error = 0

    def step(self, cycle, loader, sorter):
        if self.load_end is not None or loader.last_cycle is None:
            return None
        if cycle >= loader.last_cycle + 3 and not sorter.busy(cycle):
            self.load_end = cycle
            self.error = loader.error
            if self.error == 0:
                return cycle
        return None


# VISIT GENERATOR

class Visit:
    serial = 0

    def __init__(self, cluster, column, shift, self_visit, first_of_cluster, buffer, cluster_mask):
        Visit.serial += 1
        self.serial = Visit.serial
        self.cluster = cluster
        self.column = column
        self.shift = shift
        self.self_visit = self_visit
        self.first_of_cluster = first_of_cluster
        self.buffer = buffer
        self.cluster_mask = cluster_mask
        self.first = 0
        self.count = 0
        self.last_mask = 15

    def __repr__(self):
        return "v%d(i%d c%d %s)" % (self.serial, self.cluster, self.column,
                                    "".join("-0+"[s + 1] for s in self.shift))


def column_visits(config, column):
    nx, ny = config.nx, config.ny
    px, py, pz = config.periodic
    cx, cy = column % nx, column // nx
    visits = [(column, (0, 0, 0), True)]
    if pz:
        visits.append((column, (0, 0, 1), False))
    for dx, dy in FORWARD_OFFSETS:
        tx, ty = cx + dx, cy + dy
        sx = sy = 0
        if tx < 0 or tx >= nx:
            if not px:
                continue
            sx = 1 if tx >= nx else -1
            tx -= sx * nx
        if ty < 0 or ty >= ny:
            if not py:
                continue
            sy = 1 if ty >= ny else -1
            ty -= sy * ny
        for sz in ((-1, 0, 1) if pz else (0,)):
            visits.append((ty * nx + tx, (sx, sy, sz), False))
    return visits


class VisitGenerator:
    def __init__(self, config, table):
        self.config = config
        self.table = table
        self.column = 0
        self.phase = "idle"
        self.header_data = None
        self.plan = deque()
        self.read_previous = None
        self.read_data = None
        self.done = False
        self.clusters_started = 0
        self.start_at = None

    def read_table(self, column):
        word = self.table.get(column)
        assert word is not None, "column-table read of an unwritten column %d" % column
        return word

    def plan_column(self, word):
        first, count, last_mask = word & 0xFF, (word >> 8) & 7, (word >> 11) & 15
        visits = column_visits(self.config, self.column)
        for k in range(count):
            cluster = first + k
            mask = last_mask if k == count - 1 else 15
            buffer = self.clusters_started & 1
            self.clusters_started += 1
            for index, (column, shift, self_visit) in enumerate(visits):
                self.plan.append(Visit(cluster, column, shift, self_visit, index == 0, buffer, mask))

    def step(self, cycle, queue_count):
        push = None
        dropped = None
        if self.read_previous is not None:
            visit = self.read_previous
            word = self.read_data
            visit.first, visit.count, visit.last_mask = word & 0xFF, (word >> 8) & 7, (word >> 11) & 15
            if visit.count:
                push = visit
            else:
                dropped = visit

        read = None
        header = False
        if self.phase == "idle" and cycle == self.start_at:
            self.phase = "header"
        phase = self.phase
        if phase == "header":
            self.header_data = self.read_table(self.column)
            header = True
            self.phase = "wait"
        elif phase == "wait":
            self.phase = "decide"
        elif phase in ("decide", "walk"):
            if phase == "decide":
                word = self.header_data
                if (word >> 8) & 7 == 0:
                    self.column += 1
                    if self.column < self.config.columns:
                        self.header_data = self.read_table(self.column)
                        header = True
                        self.phase = "wait"
                    else:
                        self.phase = "end"
                else:
                    self.plan_column(word)
                    self.phase = "walk"
            if self.phase == "walk":
                previous = 1 if self.read_previous is not None else 0
                if queue_count + previous < VISIT_DEPTH:
                    read = self.plan.popleft()
                    self.read_data = self.read_table(read.column)
                    if not self.plan:
                        self.column += 1
                        self.phase = "header" if self.column < self.config.columns else "end"

        self.read_previous = read
        if self.phase == "end" and read is None:
            self.done = True
        return push, dropped, read, header


# DISPATCHER

def box_gap(imin, imax, jmin, jmax):
    return max(0, jmin - imax, imin - jmax)


class Dispatcher:
    def __init__(self, config, testers):
        self.config = config
        self.testers = testers
        self.cycles = lane_cycles(testers)
        self.table = {}
        self.bounds = {}
        self.groups = {}
        self.bus_in = None
        self.generator = VisitGenerator(config, self.table)
        self.end_writes = []
        self.rlist_squared = None
        self.box = None

        self.queue = deque()
        self.presented = None
        self.bounds_out = None
        self.cluster_box = None
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.survivors = deque()
        self.lane_free = [0, 0, 0, 0]
        self.issue_lane = 0
        self.S = 0
        self.buffer_count = [0, 0]
        self.irecord = None

        self.visits = 0
        self.pairs = 0
        self.first_issue = None
        self.last_issue = None
        self.stalls = {"ring": 0, "survivor": 0, "ibuffer": 0}
        self.wait_cycles = {"empty": 0, "read": 0}
        self.max_survivors = 0
        self.max_S = 0
        self.history = []
        self.trace = None

    # load messages from the bus
    def take_message(self, cycle, message):
        kind, address, data = message
        if kind == "CLUSTER":
            group = address >> 2
            self.groups.pop(group - 2, None)
            self.groups.setdefault(group, {})[address & 3] = data[1]
            if address & 3 == 3 and group >= 1:
                self.write_word(group - 1)
        elif kind == "COLUMN":
            self.table[address] = data
        elif kind == "PARAM":
            self.rlist_squared = data[0]
            self.box = data[1:]
            self.end_writes = self.pending_words()
            self.generator.start_at = cycle + 2

    def pending_words(self):
        if not self.groups:
            return []
        last = max(self.groups)
        words = []
        if len(self.groups[last]) < 4 and last - 1 in self.groups:
            words.append(last - 1)
        words.append(last)
        return words

    def write_word(self, word):
        slots = dict(self.groups.get(word, {}))
        for slot, box in self.groups.get(word + 1, {}).items():
            slots[4 + slot] = box
        self.bounds[word] = slots

    def idle(self):
        return (self.generator.done and not self.queue and self.stage1 is None
                and self.stage2 is None and self.stage3 is None and not self.survivors)

    def box_test(self, visit, word):
        base = (visit.first >> 2) << 2
        if visit.self_visit:
            box = word.get(visit.cluster - base)
            assert box is not None, "i box missing from bounds word"
            self.cluster_box = box
        ibox = self.cluster_box
        gaps = []
        for k in range(4):
            j = visit.first + k
            if k >= visit.count:
                gaps.append(None)
                continue
            jbox = word.get(j - base)
            assert jbox is not None, "box of cluster %d missing from bounds word %d" % (j, base >> 2)
            gap = []
            for axis in range(3):
                offset = visit.shift[axis] * self.box[axis]
                gap.append(box_gap(ibox[axis][0], ibox[axis][1],
                                   jbox[axis][0] + offset, jbox[axis][1] + offset))
            gaps.append(gap)
        return gaps

    def step(self, cycle, push, compactor):
        trace = {}

        # bus input register
        if self.bus_in is not None and self.bus_in[0] != "IREC":
            self.take_message(cycle, self.bus_in)
        if self.end_writes:
            self.write_word(self.end_writes.pop(0))

        # advance rule
        head = self.queue[0] if self.queue else None
        data_ready = head is not None and self.presented is head
        surv = popcount(self.stage3["survivors"]) if self.stage3 else 0
        release = 4 - surv if self.stage3 else 0
        ring_ok = self.S - release + 4 <= RING_SLOTS
        in_test = (self.stage1 is not None) + (self.stage2 is not None)
        survivor_ok = len(self.survivors) + surv + 4 * in_test + 4 <= SURVIVOR_DEPTH
        buffer_ok = head is None or not head.first_of_cluster or self.buffer_count[head.buffer] == 0
        advance = data_ready and ring_ok and survivor_ok and buffer_ok
        if data_ready and not advance:
            failed = [name for name, ok in (("ring", ring_ok), ("survivor", survivor_ok),
                                            ("ibuffer", buffer_ok)) if not ok]
            for name in failed:
                self.stalls[name] += 1
            trace["hold"] = "+".join(failed)
        elif head is not None and not data_ready:
            self.wait_cycles["read"] += 1
            trace["hold"] = "read"
        elif head is None and self.generator.phase not in ("idle", "end"):
            self.wait_cycles["empty"] += 1
            trace["hold"] = "empty"

        self.history.append((cycle, head if advance else None, trace.get("hold"), len(self.survivors),
                             sum(cycle >= free for free in self.lane_free)))

        # bounds read
        if data_ready and advance:
            read = self.queue[1] if len(self.queue) > 1 else None
        else:
            read = head
        bounds_next = None
        if read is not None:
            word = self.bounds.get(read.first >> 2)
            assert word is not None, "bounds read of an unwritten word"
            bounds_next = word

        # box test stages
        written = []
        if self.stage3 is not None:
            stage = self.stage3
            visit = stage["visit"]
            visit.survivors = surv
            for k in range(4):
                if stage["survivors"] >> k & 1:
                    j = visit.first + k
                    written.append({
                        "visit": visit, "cluster": visit.cluster, "j": j, "shift": visit.shift,
                        "j_mask": visit.last_mask if k == visit.count - 1 else 15,
                        "buffer": visit.buffer, "self_pair": visit.self_visit and j == visit.cluster,
                        "advance": stage["advance"], "read_cycle": stage["advance"] - 1})
            self.buffer_count[visit.buffer] -= release
        stage3 = None
        if self.stage2 is not None:
            stage = self.stage2
            visit = stage["visit"]
            survivors = 0
            for k, squares in enumerate(stage["squares"]):
                if squares is None:
                    continue
                if visit.self_visit and visit.first + k < visit.cluster:
                    continue
                if sum(squares) <= self.rlist_squared:
                    survivors |= 1 << k
            stage3 = {"visit": visit, "survivors": survivors, "advance": stage["advance"]}
        stage2 = None
        if self.stage1 is not None:
            stage = self.stage1
            squares = [None if gap is None else [g * g for g in gap] for gap in stage["gaps"]]
            stage2 = {"visit": stage["visit"], "squares": squares, "advance": stage["advance"]}
        stage1 = None
        irecord = None
        if advance:
            stage1 = {"visit": head, "gaps": self.box_test(head, self.bounds_out), "advance": cycle}
            self.visits += 1
            if head.first_of_cluster:
                irecord = (head.cluster, head.buffer, head.cluster_mask)
            self.buffer_count[head.buffer] += 4

        # lane issue
        issues = []
        lane = self.issue_lane
        while len(issues) < min(4, len(self.survivors)):
            if cycle < self.lane_free[lane]:
                break
            survivor = self.survivors[len(issues)]
            survivor["issue"] = cycle
            survivor["lane"] = lane
            issues.append((lane, survivor))
            self.lane_free[lane] = cycle + self.cycles
            lane = (lane + 1) & 3
        if issues:
            self.issue_lane = lane
            self.pairs = min(self.pairs + len(issues), COUNTER_MAX)
            if self.first_issue is None:
                self.first_issue = cycle
            self.last_issue = cycle
        for _ in issues:
            self.survivors.popleft()
        self.survivors.extend(written)
        assert len(self.survivors) <= SURVIVOR_DEPTH, "survivor queue overflow"
        self.max_survivors = max(self.max_survivors, len(self.survivors))

        # counters
        drained, padding, results = compactor
        self.S += 4 * advance - release - 4 * drained + padding
        assert 0 <= self.S <= RING_SLOTS, "ring count out of range"
        self.max_S = max(self.max_S, self.S)
        for buffer in range(2):
            self.buffer_count[buffer] -= results[buffer]
            assert self.buffer_count[buffer] >= 0

        # visit queue
        if advance:
            self.queue.popleft()
        if push is not None:
            self.queue.append(push)
        assert len(self.queue) <= VISIT_DEPTH, "visit queue overflow"

        if self.trace is not None:
            self.trace.append(dict(trace, cycle=cycle, advance=head if advance else None,
                                   S=self.S, survivors=len(self.survivors), queue=len(self.queue),
                                   buffers=tuple(self.buffer_count),
                                   issues=[(l, s["j"]) for l, s in issues]))

        self.presented = read
        self.bounds_out = bounds_next
        self.stage1, self.stage2, self.stage3 = stage1, stage2, stage3
        self.irecord = irecord
        return issues

    def issue_span(self):
        if self.first_issue is None:
            return 0
        return min(self.last_issue - self.first_issue + 1, COUNTER_MAX)


# LANE

def pair_mask(i_words, i_mask, j_words, j_mask, shift, box, rlist_squared, excluded, self_pair, testers):
    mask = 0
    cycles = lane_cycles(testers)
    for p in range(cycles):
        for index in range(p * testers, min(16, p * testers + testers)):
            ia, ja = index >> 2, index & 3
            if not (i_mask >> ia & 1 and j_mask >> ja & 1):
                continue
            if excluded >> index & 1:
                continue
            if self_pair and ja <= ia:
                continue
            total = 0
            for axis in range(3):
                icoord = (i_words[axis] >> (16 * ia)) & 0xFFFF
                jcoord = ((j_words[axis] >> (16 * ja)) & 0xFFFF) + shift[axis] * box[axis]
                difference = jcoord - icoord
                if abs(difference) >= 65536:
                    total = None
                    break
                total += difference * difference
            if total is not None and total <= rlist_squared:
                mask |= 1 << index
    return mask


class Lane:
    def __init__(self, index, testers):
        self.index = index
        self.testers = testers
        self.cycles = lane_cycles(testers)
        self.copy = {}
        self.ibuffer = [None, None]
        self.bus_in = None
        self.rlist_squared = None
        self.box = None
        self.jobs = deque()
        self.output = None

    def step(self, cycle, issue):
        self.output = None
        for job in self.jobs:
            if job["fetch"] == cycle:
                record = self.ibuffer[job["buffer"]]
                assert record is not None and record[0] == job["cluster"], \
                    "lane %d i-buffer %d holds the wrong cluster" % (self.index, job["buffer"])
                excluded = 0
                for entry in range(5):
                    item = record[2] >> (24 * entry)
                    if item & 0xFF == job["j"]:
                        excluded |= (item >> 8) & 0xFFFF
                job["record"] = record
                job["excluded"] = excluded
                job["j_words"] = self.copy[job["j"]]
            if job["last_pass"] == cycle:
                assert self.ibuffer[job["buffer"]] is job["record"], \
                    "lane %d i-buffer %d replaced during a test" % (self.index, job["buffer"])
            if job["result"] == cycle:
                cluster, words, entries, mask = job["record"]
                job["mask"] = pair_mask(words, mask, job["j_words"], job["j_mask"], job["shift"],
                                        self.box, self.rlist_squared, job["excluded"],
                                        job["self_pair"], self.testers)
                self.output = job
        while self.jobs and self.jobs[0]["result"] <= cycle:
            self.jobs.popleft()

        if issue is not None:
            assert not self.jobs or self.jobs[-1]["issue"] + self.cycles <= cycle
            issue["fetch"] = cycle + 2
            issue["last_pass"] = cycle + 3 + self.cycles
            issue["result"] = cycle + 6 + self.cycles
            self.jobs.append(issue)

        # bus input register
        message = self.bus_in
        if message is not None:
            kind, address, data = message
            if kind == "CLUSTER":
                self.copy[address] = data[0]
            elif kind == "PARAM":
                self.rlist_squared = data[0]
                self.box = data[1:]
            elif kind == "IREC":
                self.ibuffer[address & 1] = data


# COMPACTOR

class Compactor:
    def __init__(self, config):
        self.credits = config.credits
        self.credit_in = False
        self.inputs = []
        self.tags = deque()
        self.ring = [[None] * 4 for _ in range(RING_ROWS)]
        self.write = 0
        self.row = 0
        self.closed = False
        self.last_row = None
        self.last_keep = 0
        self.result_lane = 0
        self.beats = {}
        self.entries = 0
        self.empty = 0
        self.written = []
        self.ready_to_close = None
        self.close_cycle = None

    def step(self, cycle, idle, S):
        results = [0, 0]
        write = self.write

        # ring write
        writes = len(self.inputs)
        if self.inputs:
            by_lane = {job["lane"]: job for job in self.inputs}
            lane = self.result_lane
            for _ in range(writes):
                assert lane in by_lane, "results from lanes out of rotating order"
                job = by_lane.pop(lane)
                tag = self.tags.popleft()
                assert tag is job, "result out of tag order"
                slot = self.write
                assert slot // 4 - self.row < RING_ROWS, "ring overwrite"
                entry = (job["cluster"] | (job["j"] << 8) | (shift_code(job["shift"][0]) << 16)
                         | (shift_code(job["shift"][1]) << 18) | (shift_code(job["shift"][2]) << 20)
                         | (job["mask"] << 32))
                self.ring[(slot >> 2) % RING_ROWS][slot & 3] = entry
                job["written"] = cycle
                self.written.append(job)
                results[job["buffer"]] += 1
                self.entries = min(self.entries + 1, COUNTER_MAX)
                if job["mask"] == 0:
                    self.empty = min(self.empty + 1, COUNTER_MAX)
                self.write += 1
                lane = (lane + 1) & 3
            self.result_lane = lane

        # row drain
        drained = 0
        if write // 4 > self.row and self.credits > 0:
            row = self.ring[self.row % RING_ROWS]
            last = self.closed and self.row == self.last_row
            keep = self.last_keep if last else 15
            data = 0
            for slot in range(4):
                if keep >> slot & 1:
                    data |= row[slot] << (64 * slot)
            self.beats[cycle + 2] = (data, keep, int(last))
            self.row += 1
            drained = 1

        # close
        padding = 0
        if not self.closed and idle and not self.tags and not self.inputs:
            if self.ready_to_close is None:
                self.ready_to_close = cycle
            entries = write & 3
            if entries:
                padding = 4 - entries
            elif S + 4 <= RING_SLOTS:
                padding = 4
            if padding:
                self.closed = True
                self.close_cycle = cycle
                self.last_keep = (1 << entries) - 1
                self.write = write + padding
                self.last_row = self.write // 4 - 1

        # credit counter
        self.credits += (1 if self.credit_in else 0) - drained
        return drained, padding, results, writes

    def set_credit(self, pulse):
        self.credit_in = pulse

    def push_tags(self, issues):
        for _, survivor in issues:
            self.tags.append(survivor)
        assert len(self.tags) <= TAG_DEPTH, "tag queue overflow"

    def latch(self, lanes):
        self.inputs = [lane.output for lane in lanes if lane.output is not None]


# TOP

class Result:
    pass


def refused_result(config, testers):
    result = Result()
    result.config = config
    result.testers = testers
    result.refused = True
    result.accepted = []
    result.beats = []
    result.error = 0
    result.load_end = None
    result.end = None
    result.stats = [0] * 8
    result.entries = []
    result.jobs = []
    result.trace = None
    return result


def simulate(config, beats, testers, trace=False, limit=200000):
    assert 2 <= testers <= 8
    if start_refused(config):
        return refused_result(config, testers)
    Visit.serial = 0
    stimulus = Stimulus(beats)
    receiver = Receiver(config)
    loader = Loader(config)
    sorter = Sorter()
    bus = Bus()
    control = Control()
    dispatcher = Dispatcher(config, testers)
    lanes = [Lane(index, testers) for index in range(4)]
    compactor = Compactor(config)
    if trace:
        dispatcher.trace = []
    compactor_trace = []

    end = None
    cycle = 0
    while end is None:
        assert cycle < limit, "no end of build by cycle %d" % cycle

        # credit link and compactor
        pulse = receiver.pulse(cycle)
        idle = dispatcher.idle()
        drained, padding, results, writes = compactor.step(cycle, idle, dispatcher.S)
        compactor.set_credit(pulse)
        beat_out = compactor.beats.get(cycle)
        if beat_out is not None:
            receiver.observe(cycle)
            if beat_out[2]:
                end = cycle

        # load
        released, message = sorter.outputs(cycle)
        offered = stimulus.offered(cycle)
        loaded = loader.step(cycle, offered, released)
        if loaded["accepted"]:
            stimulus.accept(cycle)
        bus.write_exclusions(loader.exclusion_writes)
        sorter.step(cycle, loaded["forward"])
        param_cycle = control.step(cycle, loader, sorter)
        if control.load_end is not None and control.error and end is None:
            end = control.load_end
        param = None
        if param_cycle is not None:
            box = config.box
            param = (config.rlist_squared, box[0], box[1], box[2])

        # build
        push, dropped, read, header = dispatcher.generator.step(cycle, len(dispatcher.queue))
        irecord = dispatcher.irecord
        issues = dispatcher.step(cycle, push, (drained, padding, results))
        compactor.push_tags(issues)
        lane_issue = {lane: survivor for lane, survivor in issues}
        for lane in lanes:
            lane.step(cycle, lane_issue.get(lane.index))
        compactor.latch(lanes)
        bus.step(cycle, message, param, irecord)

        # registers between units
        for lane in lanes:
            lane.bus_in = bus.current
        dispatcher.bus_in = bus.current
        bus.commit()
        if trace:
            compactor_trace.append((cycle, writes, drained, padding, compactor.credits, pulse,
                                    header, read, push, dropped, beat_out))
        cycle += 1

    result = Result()
    result.config = config
    result.testers = testers
    result.accepted = stimulus.accepted
    result.beats = sorted((c, d, k, l) for c, (d, k, l) in compactor.beats.items() if c <= end)
    result.error = control.error
    result.load_end = control.load_end
    result.end = end
    result.refused = False
    if control.error:
        result.stats = [STATUS_DONE | STATUS_LOAD_ERROR, control.error, 0, 0, 0, 0, 0, 0]
        result.entries = []
    else:
        result.stats = [STATUS_DONE, 0, dispatcher.pairs, compactor.entries, compactor.empty,
                        min(dispatcher.visits, COUNTER_MAX), dispatcher.issue_span(), len(result.beats)]
        result.entries = [(job["cluster"], job["j"], job["shift"], job["mask"]) for job in compactor.written]
    result.jobs = compactor.written
    result.dispatcher = dispatcher
    result.compactor = compactor
    result.stimulus_done = stimulus.index == len(beats)
    result.trace = (dispatcher.trace, compactor_trace) if trace else None
    return result


def latency_figures(result):
    cycles = lane_cycles(result.testers)
    free = []
    worst = 0
    for job in result.jobs:
        latency = job["written"] - job["read_cycle"]
        worst = max(worst, latency)
        if job["issue"] == job["advance"] + 4:
            assert latency == 12 + cycles, "uncontended latency %d" % latency
            free.append(latency)
    return (max(free) if free else None), worst


# CASE FILES

def shipped_testers(root):
    path = os.path.join(root, "rtl", "plb_pkg.sv")
    with open(path) as handle:
        match = re.search(r"LANE_TESTERS\s*=\s*(\d+)", handle.read())
    if not match:
        raise SystemExit("LANE_TESTERS not found in %s" % path)
    return int(match.group(1))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(stem):
    config = Config.from_words(read_hex(stem + ".cfg.hex"))
    beats = [Beat.from_word(word) for word in read_hex(stem + ".beats.hex")]
    return config, beats


def print_trace(result, out):
    dispatch, compact = result.trace
    by_cycle = {entry["cycle"]: entry for entry in dispatch}
    out.write("cycle  advance/hold              S  sq vq ibuf   issues          ring drain cred link\n")
    for cycle, writes, drained, padding, credits, pulse, header, read, push, dropped, beat in compact:
        entry = by_cycle[cycle]
        if entry["advance"] is not None:
            action = "adv %r" % entry["advance"]
        elif entry.get("hold"):
            action = "hold " + entry["hold"]
        else:
            action = ""
        generator = ""
        if header:
            generator = " hdr"
        if read is not None:
            generator += " rd %r" % read
        if dropped is not None:
            generator += " drop v%d" % dropped.serial
        issues = " ".join("l%d:j%d" % pair for pair in entry["issues"])
        link = ""
        if beat is not None:
            link = "beat keep=%x last=%d" % (beat[1], beat[2])
        if pulse:
            link += " crd"
        if padding:
            link += " pad=%d" % padding
        out.write("%6d %-24s %4d %3d %2d %3d/%-3d %-15s %4d %5d %4d %s%s\n" % (
            cycle, action, entry["S"], entry["survivors"], entry["queue"], entry["buffers"][0],
            entry["buffers"][1], issues, writes, drained, credits, link, generator))


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the pair-list builder")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/sustained")
    parser.add_argument("--testers", type=int, help="lane testers (default: the shipped value)")
    parser.add_argument("--trace", action="store_true", help="print a line a cycle")
    parser.add_argument("--check", action="store_true", help="compare against the case's files")
    args = parser.parse_args()

    config, beats = load_case(args.case)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    result = simulate(config, beats, args.testers or shipped_testers(root), trace=args.trace)
    if result.refused:
        print("START refused: the half shell would reach beyond one column")
        sys.exit(1)
    if args.trace:
        print_trace(result, sys.stdout)
    span = result.stats[6]
    throughput = 1000 * result.stats[2] / span if span else 0
    print("entries %d  beats %d  end %d  pairs %d  span %d  pairs/kcycle %.1f" % (
        result.stats[3], result.stats[7], result.end, result.stats[2], span, throughput))
    if args.check:
        accepted = read_hex(args.case + ".accept.hex")
        stats = read_hex(args.case + ".stats.hex")
        listed = read_hex(args.case + ".list.hex") if os.path.getsize(args.case + ".list.hex") else []
        beats_now = [data | (keep << 256) | (last << 260) | (cycle << 264)
                     for cycle, data, keep, last in result.beats]
        same = accepted == result.accepted and stats == result.stats and listed == beats_now
        print("files match" if same else "files differ")
        sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
