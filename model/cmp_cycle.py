#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cmp_model as model
from cmp_model import BLOCK_BYTES, Config, DEFAULT_CONFIG, NULL, MATCH_LIMIT, uniform_config
from gen_corpus import corpus

LANES = 4
PORTS = 2
BANKS = 8
WALK_ENTRIES = 32
COMPARE_UNITS = 2
COMPARE_BYTES = 16
QUEUE_DEPTH = 4
WRITE_QUEUE = 2
MERGE_BEATS = 6
FIFO_BEATS = 32
CREDIT_PERIOD = 16

# latencies in cycles
HEAD_LATENCY = 3
COMPARE_LATENCY = 3
CHAIN_REPLY = 5
PORT_CREDIT = 3
LOCAL_REPLY = 2
WRITE_CREDIT = 2
# a lane's beat reaches its merge queue 3 edges after it spends a credit, and the
# credit is back in the lane's count 3 edges after the pop: 6 edges in all
MERGE_PATH = 3
MERGE_CREDIT = 3
DESC_LATENCY = 4
BLOCK_GAP = 2
BUFFER_CREDIT = 2

# selector extension of a full-width match, in cycles after the decision
EXTENSION_FIRST_READ = 3
EXTENSION_FIRST_STOP = 9
EXTENSION_RELEASE = 2


class BlockJob:
    def __init__(self, number, kind, data, depth, width):
        self.number = number
        self.kind = kind
        self.data = data
        self.depth = depth
        self.width = width
        self.start = None
        self.end = None
        self.lane = None
        self.gap = 0
        if depth == 0:
            self.size = BLOCK_BYTES
            return
        self.search = model.search_block(data, depth, width)
        sequences, tail = model.select(data, self.search)
        payload = model.encode(data, sequences, tail)
        self.size = len(payload)
        self.match_at = {}
        self.match_cand = {}
        self.out_after = [0] * BLOCK_BYTES
        produced = 0
        literal_start = 0
        for lit_start, match_start, offset, length in sequences:
            literals = match_start - lit_start
            head = 1 + (0 if literals < 15 else 1 + (literals - 15) // 255)
            for p in range(lit_start, match_start):
                produced += 1 + (head if p == lit_start else 0)
                self.out_after[p] = produced
            extra = length - 4
            produced += 2 + (0 if extra < 15 else 1 + (extra - 15) // 255) + (head if literals == 0 else 0)
            self.match_at[match_start] = length
            self.match_cand[match_start] = match_start - offset
            for p in range(match_start, match_start + length):
                self.out_after[p] = produced
            literal_start = match_start + length
        for p in range(literal_start, BLOCK_BYTES):
            produced += 1
            self.out_after[p] = produced
        self.out_after[BLOCK_BYTES - 1] = self.size
        self.walking = [p < model.WALK_END and not self.search.dropped[p] for p in range(BLOCK_BYTES)]
        self.lengths = {}

    def length(self, p, c):
        key = (p, c)
        value = self.lengths.get(key)
        if value is None:
            value = model.match_length(self.data, p, c, MATCH_LIMIT - p)
            self.lengths[key] = value
        return value


class Step:
    __slots__ = ("cand", "windows", "issued", "done", "busy", "end_window")

    def __init__(self, job, p, cand, compared):
        self.cand = cand
        self.issued = 0
        self.done = 0
        self.busy = False
        self.end_window = None
        if not compared:
            self.windows = 0
            return
        width = job.width
        length = job.length(p, cand)

        # A compare reads the two aligned words that hold 9 to 16 of the candidate's bytes and counts at most W.
        # It continues into the next two words when those bytes are all equal and fewer than W, never at W = 8.
        span = min(width, COMPARE_BYTES - (cand & 7))
        more = span < width and span < MATCH_LIMIT - p and length >= span
        self.windows = 2 if more else 1
        if length >= width:
            self.end_window = self.windows - 1

    def banks(self, window):
        base = (self.cand >> 3) + 2 * window
        return [base & 7, (base + 1) & 7]


class Entry:
    __slots__ = ("pos", "job", "steps", "reads_out", "read_ready", "ended", "end_limit",
                 "canceled", "retired", "done")

    def __init__(self, pos, job):
        self.pos = pos
        self.job = job
        self.steps = []
        self.reads_out = 0
        self.read_ready = False
        self.ended = False
        self.end_limit = None
        self.canceled = False
        self.retired = False
        self.done = False


class Lane:
    def __init__(self, number):
        self.number = number
        self.buffers = 2
        self.queue = deque()
        self.job = None
        self.mode = "idle"
        self.next_start = 0
        self.entries = {}
        self.stale = []
        self.free_entries = WALK_ENTRIES
        self.port_credit = [QUEUE_DEPTH] * PORTS
        self.write_credit = WRITE_QUEUE
        self.merge_credit = MERGE_BEATS
        self.fifo = deque()
        self.budget = 0
        self.pack_word = None
        self.pack_ready = 0
        self.bank_ready = {}
        self.extension_end = 0
        self.extension_covers = deque()
        self.extension_banks = {}

    def begin(self, job, t):
        self.job = job
        job.start = t
        job.lane = self.number
        self.hash_ptr = 0
        self.sel_ptr = 0
        self.cover_end = 0
        self.produced = 0
        self.emitted = 0
        self.hash_time = [0] * BLOCK_BYTES
        self.bank_ready = {}
        self.pack_word = None
        self.extension_end = 0
        self.extension_covers.clear()
        self.extension_banks = {}
        if job.depth == 0:
            self.mode = "bypass"
            self.budget = 0
            self.beats_read = 0
        else:
            self.mode = "compress"
            self.budget = job.depth


class Stats:
    def __init__(self):
        self.occupancy_sum = {}
        self.occupancy_max = {}
        self.compress_cycles = {}
        self.held = {}
        self.bank_held = {}
        self.round_trip_sum = 0
        self.round_trip_min = None
        self.all_compress_cycles = 0
        self.all_compress_grants = 0
        self.compares = {}
        self.grants = 0
        self.local_reads = 0
        self.bank_reads = 0
        self.hash_stall_table = 0
        self.hash_stall_write = 0
        self.select_stall_fifo = 0
        self.port_stall = 0
        self.extensions = 0
        self.extension_cycles = 0

    def add(self, table, key, value):
        table[key] = table.get(key, 0) + value


class Engine:
    def __init__(self, jobs, width):
        if not 8 <= width <= 24:
            raise ValueError("the compare units cover W = 8 to 24 with at most one continuation")
        self.jobs = jobs
        self.width = width
        self.lanes = [Lane(n) for n in range(LANES)]
        self.events = {}
        self.stats = Stats()
        self.port_queue = [[deque() for _ in range(PORTS)] for _ in range(LANES)]
        self.write_queue = [deque() for _ in range(LANES)]
        self.read_rr = [0] * BANKS
        self.write_rr = [0] * BANKS
        self.credit = [0] * LANES
        self.merge_buffer = [deque() for _ in range(LANES)]
        self.merge_rr = 0
        self.in_job = 0
        self.in_beat = 0
        self.in_lane = None
        self.in_gap = 0
        self.out_beats = 0
        self.total_beats = sum((job.size + 15) // 16 for job in jobs)
        self.last_out = None

    def at(self, t, action, *args):
        self.events.setdefault(t, []).append((action, args))

    # walk state

    def add_step(self, entry, cand, t):
        job = entry.job
        search = job.search
        p = entry.pos
        if cand == NULL or cand >= (entry.steps[-1].cand if entry.steps else p):
            entry.ended = True
            self.check_done(entry, t)
            return
        if entry.steps:
            compared = search.chain_check[entry.steps[-1].cand] == search.check[p]
        else:
            compared = search.chain_check[p] == search.check[p]
        step = Step(job, p, cand, compared)
        entry.steps.append(step)
        if len(entry.steps) >= job.depth:
            entry.ended = True
        else:
            entry.read_ready = True
        self.check_done(entry, t)

    def check_done(self, entry, t):
        if entry.done or not entry.ended:
            return
        limit = entry.end_limit if entry.end_limit is not None else len(entry.steps) - 1
        for step in entry.steps[:limit + 1]:
            if step.done < step.windows:
                return
        entry.done = True

    def head_ready(self, entry, t):
        if entry.canceled:
            return
        self.add_step(entry, entry.job.search.chain_pos[entry.pos], t)

    def compare_result(self, entry, index, t):
        step = entry.steps[index]
        step.busy = False
        step.done += 1
        if entry.canceled:
            self.try_free(entry)
            return
        if step.end_window is not None and step.done > step.end_window:
            if entry.end_limit is None or index < entry.end_limit:
                entry.end_limit = index
            entry.ended = True
            entry.read_ready = False
        self.check_done(entry, t)

    def chain_reply(self, entry, t):
        entry.reads_out -= 1
        if entry.canceled or entry.ended:
            self.try_free(entry)
            return
        last = entry.steps[-1].cand
        self.add_step(entry, entry.job.search.chain_pos[last], t)

    def try_free(self, entry):
        if not (entry.retired or entry.canceled) or entry.reads_out:
            return
        lane = self.lanes[entry.job.lane]
        if lane.entries.get(entry.pos) is entry:
            del lane.entries[entry.pos]
            lane.free_entries += 1
        elif entry in lane.stale:
            lane.stale.remove(entry)
            lane.free_entries += 1

    # per cycle work

    def chain_partition(self, t):
        if t % CREDIT_PERIOD == 0:
            for n, lane in enumerate(self.lanes):
                self.credit[n] = 4 * lane.budget

        pending = set()
        writes = {}
        for n in range(LANES):
            for ready, bank, word in self.write_queue[n]:
                if ready <= t:
                    pending.add(bank)
            if self.write_queue[n] and self.write_queue[n][0][0] <= t:
                writes.setdefault(self.write_queue[n][0][1], []).append(n)
        written = set()
        for bank, lanes in writes.items():
            start = self.write_rr[bank]
            winner = min(lanes, key=lambda n: (n - start) % LANES)
            self.write_rr[bank] = (winner + 1) % LANES
            _, _, word = self.write_queue[winner].popleft()
            written.add(bank)
            self.at(t + WRITE_CREDIT, "write_credit", winner, word)

        offers = {}
        for n in range(LANES):
            for port in range(PORTS):
                for request in self.port_queue[n][port]:
                    ready, bank, entry, _ = request
                    if ready > t:
                        break
                    if bank in pending:
                        continue
                    offers.setdefault(bank, []).append((n, port, request))
                    break
        granted = 0
        all_compress = all(lane.mode == "compress" for lane in self.lanes)
        for bank, requests in offers.items():
            if bank in written:
                continue
            start = self.read_rr[bank]

            def rank(item):
                n, port, _ = item
                return (0 if self.credit[n] > 0 else 1, (n * PORTS + port - start) % (LANES * PORTS))
            n, port, request = min(requests, key=rank)
            self.read_rr[bank] = (n * PORTS + port + 1) % (LANES * PORTS)
            self.port_queue[n][port].remove(request)
            if self.credit[n] > 0:
                self.credit[n] -= 1
            self.stats.grants += 1
            granted += 1
            trip = t + CHAIN_REPLY - request[3]
            self.stats.round_trip_sum += trip
            if self.stats.round_trip_min is None or trip < self.stats.round_trip_min:
                self.stats.round_trip_min = trip
            self.at(t + CHAIN_REPLY, "reply", request[2])
            self.at(t + PORT_CREDIT, "port_credit", n, port)
        if all_compress:
            self.stats.all_compress_cycles += 1
            self.stats.all_compress_grants += granted

    def lane_cycle(self, lane, t):
        if lane.mode == "idle" and lane.queue and lane.queue[0][1] <= t and t >= lane.next_start:
            job, _ = lane.queue.popleft()
            lane.begin(job, t)
        if lane.mode == "bypass":
            if len(lane.fifo) < FIFO_BEATS:
                lane.beats_read += 1
                lane.fifo.append(lane.beats_read == 256)
                if lane.beats_read == 256:
                    self.finish(lane, t)
            return
        if lane.mode != "compress":
            return
        job = lane.job
        depth = job.depth
        stats = self.stats
        stats.add(stats.compress_cycles, depth, 1)
        used = WALK_ENTRIES - lane.free_entries
        stats.add(stats.occupancy_sum, depth, used)
        stats.occupancy_max[depth] = max(stats.occupancy_max.get(depth, 0), used)

        self.select(lane, t)
        if lane.mode != "compress":
            return
        self.issue_compares(lane, t)
        self.issue_reads(lane, t)
        self.hash_pair(lane, t)
        self.send_write(lane, t)

    def select(self, lane, t):
        job = lane.job
        while lane.extension_covers and lane.extension_covers[0][0] <= t:
            self.cover(lane, lane.extension_covers.popleft()[1])
        extending = t < lane.extension_end
        if extending:
            self.stats.extension_cycles += 1

        retired = 0
        while retired < 2 and lane.sel_ptr < lane.hash_ptr:
            p = lane.sel_ptr
            if len(lane.fifo) >= FIFO_BEATS - 2:
                self.stats.select_stall_fifo += 1
                break
            entry = lane.entries.get(p)
            if entry is not None and entry.job is not job:
                entry = None
            if p < lane.cover_end:
                if entry is not None:
                    self.cancel(entry)
            elif extending:
                break
            elif not job.walking[p] or entry is None:
                if t < lane.hash_time[p] + HEAD_LATENCY:
                    break
            else:
                if not entry.done:
                    break
                self.check_walk(entry)
                entry.retired = True
                length = job.match_at.get(p)
                if length and length >= job.width and p < MATCH_LIMIT - job.width:
                    self.extend(lane, p, job.match_cand[p], length, t)
                    self.cover(lane, p + job.width)
                    extending = True
                elif length:
                    self.cover(lane, p + length)
                self.try_free(entry)
            lane.sel_ptr += 1
            retired += 1
            self.produce(lane, job.out_after[p])
        if lane.sel_ptr == BLOCK_BYTES and not extending:
            self.finish(lane, t)

    def cover(self, lane, end):
        lane.cover_end = end
        for other in list(lane.entries.values()):
            if other.job is lane.job and not other.retired and other.pos < end:
                self.cancel(other)

    def extend(self, lane, p, cand, length, t):
        # A match of W bytes is extended by the selector, 16 bytes of each side every two cycles, from the last
        # word boundary within the candidate's first W bytes. The next position is decided after the stop.
        width = lane.job.width
        known = width - (cand & 7)
        if length < MATCH_LIMIT - p:
            chunks = (length - known) // COMPARE_BYTES + 1
        else:
            chunks = (length - known + COMPARE_BYTES - 1) // COMPARE_BYTES
        stop = t + EXTENSION_FIRST_STOP + 2 * (chunks - 1)
        for k in range(1, chunks):
            lane.extension_covers.append((t + EXTENSION_FIRST_STOP + 2 * (k - 1), p + known + COMPARE_BYTES * k))
        lane.extension_covers.append((stop, p + length))
        lane.extension_end = stop + EXTENSION_RELEASE
        self.stats.extensions += 1

        # history reads, which the compare pick keeps clear of
        own_word = (p + known) >> 3
        cand_word = (cand >> 3) + width // 8
        first = t + EXTENSION_FIRST_READ
        lane.extension_banks[first] = {own_word & 7}
        for cycle in range(first + 1, stop + 1):
            pair = (cycle - first - 1) // 2
            if (cycle - first) % 2:
                word = cand_word + 2 * pair
            else:
                word = own_word + 1 + 2 * pair
            lane.extension_banks[cycle] = {word & 7, (word + 1) & 7}

    def check_walk(self, entry):
        limit = entry.end_limit if entry.end_limit is not None else len(entry.steps) - 1
        timed = [step.cand for step in entry.steps[:limit + 1]]
        untimed = [step.candidate for step in entry.job.search.walks[entry.pos].steps]
        assert timed == untimed, "walk of position %d differs from the reference model" % entry.pos

    def cancel(self, entry):
        if entry.canceled:
            return
        entry.canceled = True
        entry.read_ready = False
        self.try_free(entry)

    def produce(self, lane, total):
        lane.produced = total
        while lane.produced - 16 * lane.emitted >= 16:
            lane.emitted += 1
            lane.fifo.append(False)

    def finish(self, lane, t):
        job = lane.job
        if lane.mode == "compress":
            self.produce(lane, job.size)
            if job.size > 16 * lane.emitted:
                lane.emitted += 1
                lane.fifo.append(True)
            for entry in list(lane.entries.values()):
                if entry.job is job:
                    del lane.entries[entry.pos]
                    if entry.reads_out:
                        entry.canceled = True
                        lane.stale.append(entry)
                    else:
                        lane.free_entries += 1
        job.end = t
        lane.mode = "idle"
        lane.job = None
        lane.budget = 0
        lane.next_start = t + BLOCK_GAP
        self.at(t + COMPARE_LATENCY + BUFFER_CREDIT, "buffer", lane.number)

    def issue_compares(self, lane, t):
        used = set(lane.extension_banks.pop(t, ()))
        ready = []
        for entry in lane.entries.values():
            if entry.canceled or entry.done and entry.retired:
                continue
            limit = entry.end_limit if entry.end_limit is not None else len(entry.steps) - 1
            for index in range(min(limit + 1, len(entry.steps))):
                step = entry.steps[index]
                if not step.busy and step.issued < step.windows:
                    ready.append((entry.pos, index, entry))
        if not ready:
            return
        ready.sort(key=lambda item: (item[0], item[1]))
        issued = 0
        bank_held = 0
        depth = lane.job.depth
        for pos, index, entry in ready:
            if issued == COMPARE_UNITS:
                break
            step = entry.steps[index]
            banks = step.banks(step.issued)
            if used.intersection(banks):
                bank_held += 1
                continue
            used.update(banks)
            issued += 1
            step.issued += 1
            step.busy = True
            self.at(t + COMPARE_LATENCY, "compare", entry, index)
        self.stats.add(self.stats.compares, depth, issued)
        self.stats.add(self.stats.held, depth, len(ready) - issued)
        self.stats.add(self.stats.bank_held, depth, bank_held)

    def issue_reads(self, lane, t):
        ready = [entry for entry in lane.entries.values()
                 if entry.read_ready and not entry.canceled and not entry.ended]
        if not ready:
            return
        ready.sort(key=lambda entry: entry.pos)
        slots = PORTS
        for entry in ready:
            if slots == 0:
                break
            cand = entry.steps[-1].cand
            word = cand >> 3
            ready_at = lane.bank_ready.get(word)
            if ready_at is None or t < ready_at:
                entry.read_ready = False
                entry.reads_out += 1
                slots -= 1
                self.stats.local_reads += 1
                self.at(t + LOCAL_REPLY, "reply", entry)
                continue
            port = next((k for k in range(PORTS) if lane.port_credit[k] > 0), None)
            if port is None:
                self.stats.port_stall += 1
                continue
            lane.port_credit[port] -= 1
            entry.read_ready = False
            entry.reads_out += 1
            slots -= 1
            self.stats.bank_reads += 1
            self.port_queue[lane.number][port].append((t + 1, word & 7, entry, t))

    def hash_pair(self, lane, t):
        if lane.hash_ptr >= BLOCK_BYTES:
            return
        job = lane.job
        p = lane.hash_ptr
        needed = [q for q in (p, p + 1) if job.walking[q] and q >= lane.cover_end]
        if lane.free_entries < len(needed):
            self.stats.hash_stall_table += 1
            return
        completes_word = (p & 7) == 6
        if completes_word and lane.pack_word is not None:
            self.stats.hash_stall_write += 1
            return
        for q in needed:
            entry = Entry(q, job)
            lane.entries[q] = entry
            lane.free_entries -= 1
            self.at(t + HEAD_LATENCY, "head", entry)
        lane.hash_time[p] = t
        lane.hash_time[p + 1] = t
        lane.hash_ptr += 2
        if completes_word:
            lane.pack_word = p >> 3
            lane.pack_ready = t + HEAD_LATENCY

    def send_write(self, lane, t):
        if lane.pack_word is None or t < lane.pack_ready or lane.write_credit == 0:
            return
        lane.write_credit -= 1
        self.write_queue[lane.number].append((t + 1, lane.pack_word & 7, (lane.job, lane.pack_word)))
        lane.pack_word = None

    def merge(self, t):
        for n, lane in enumerate(self.lanes):
            if lane.merge_credit > 0 and lane.fifo:
                last = lane.fifo.popleft()
                lane.merge_credit -= 1
                self.merge_buffer[n].append((t + MERGE_PATH, last))
        for k in range(LANES):
            n = (self.merge_rr + k) % LANES
            if self.merge_buffer[n] and self.merge_buffer[n][0][0] <= t:
                self.merge_buffer[n].popleft()
                self.merge_rr = (n + 1) % LANES
                self.out_beats += 1
                self.last_out = t
                self.at(t + MERGE_CREDIT, "merge_credit", n)
                break

    def dispatch(self, t):
        if self.in_job >= len(self.jobs):
            return
        if self.in_beat == 0 and self.in_gap < self.jobs[self.in_job].gap:
            self.in_gap += 1
            return
        if self.in_beat == 0:
            lane = next((lane for lane in self.lanes if lane.buffers > 0), None)
            if lane is None:
                return
            lane.buffers -= 1
            self.in_lane = lane
        self.in_beat += 1
        if self.in_beat == 256:
            job = self.jobs[self.in_job]
            self.in_lane.queue.append((job, t + DESC_LATENCY))
            self.in_job += 1
            self.in_beat = 0
            self.in_gap = 0

    def run(self, limit=10 ** 7):
        t = 0
        while self.out_beats < self.total_beats:
            for action, args in self.events.pop(t, ()):
                if action == "head":
                    self.head_ready(args[0], t)
                elif action == "compare":
                    self.compare_result(args[0], args[1], t)
                elif action == "reply":
                    self.chain_reply(args[0], t)
                elif action == "port_credit":
                    self.lanes[args[0]].port_credit[args[1]] += 1
                elif action == "write_credit":
                    lane = self.lanes[args[0]]
                    lane.write_credit += 1
                    job, word = args[1]
                    if lane.job is job:
                        lane.bank_ready[word] = t
                elif action == "merge_credit":
                    self.lanes[args[0]].merge_credit += 1
                elif action == "buffer":
                    self.lanes[args[0]].buffers += 1
            self.chain_partition(t)
            for lane in self.lanes:
                self.lane_cycle(lane, t)
            self.merge(t)
            self.dispatch(t)
            t += 1
            if t > limit:
                raise RuntimeError("no progress")
        return self.last_out + 1


def make_jobs(blocks, width, config=DEFAULT_CONFIG):
    jobs = []
    for number, (kind, data) in enumerate(blocks):
        depth = model.estimate(data, config).depth
        jobs.append(BlockJob(number, kind, data, depth, width))
    return jobs


def simulate(name, width, config=DEFAULT_CONFIG, kinds=None):
    blocks = [b for b in corpus() if kinds is None or b[0] in kinds]
    jobs = make_jobs(blocks, width, config)
    engine = Engine(jobs, width)
    cycles = engine.run()
    s = engine.stats
    reads = s.local_reads + s.bank_reads
    result = {
        "name": name,
        "width": width,
        "blocks": len(jobs),
        "cycles": cycles,
        "bytes_per_cycle": BLOCK_BYTES * len(jobs) / cycles,
        "grants_per_cycle": s.grants / cycles,
        "all_compress_share": s.all_compress_cycles / cycles,
        "all_compress_grants": s.all_compress_grants / s.all_compress_cycles if s.all_compress_cycles else 0.0,
        "round_trip_mean": s.round_trip_sum / s.grants if s.grants else 0.0,
        "round_trip_min": s.round_trip_min or 0,
        "local_share": s.local_reads / reads if reads else 0.0,
        "hash_stall_table": s.hash_stall_table,
        "hash_stall_write": s.hash_stall_write,
        "port_stall": s.port_stall,
        "fifo_stall": s.select_stall_fifo,
        "extensions": s.extensions,
        "extension_cycles": s.extension_cycles,
        "depths": {},
        "classes": {},
    }
    for depth, count in sorted(s.compress_cycles.items()):
        held = s.held.get(depth, 0)
        bank_held = s.bank_held.get(depth, 0)
        result["depths"][depth] = {
            "cycles": count,
            "occupancy_mean": s.occupancy_sum[depth] / count,
            "occupancy_max": s.occupancy_max[depth],
            "compares_per_cycle": s.compares.get(depth, 0) / count,
            "bank_held_per_cycle": bank_held / count,
            "unit_held_per_cycle": (held - bank_held) / count,
        }
    for job in jobs:
        entry = result["classes"].setdefault(job.kind, {"blocks": 0, "cycles": 0, "modes": {}})
        entry["blocks"] += 1
        entry["cycles"] += job.end - job.start
        mode = "bypass" if job.depth == 0 else "d%d" % job.depth
        entry["modes"][mode] = entry["modes"].get(mode, 0) + 1
    return result


# the default table with entropy class 1, hit class 2 (the text blocks) at depth 8
TEXT_DEPTH8 = Config(depth_table=DEFAULT_CONFIG.depth_table[:6] + (4,) + DEFAULT_CONFIG.depth_table[7:])

DESIGN_WIDTH = 8

RUNS = {
    "w8": dict(width=8),
    "w16": dict(width=16),
    "w24": dict(width=24),
    "w8_all_d2": dict(width=8, config=uniform_config(2)),
    "w8_text_d8": dict(width=8, config=TEXT_DEPTH8),
    "w8_text": dict(width=8, kinds=("text",)),
    "w8_records": dict(width=8, kinds=("records",)),
    "w8_sparse": dict(width=8, kinds=("sparse",)),
    "w8_random": dict(width=8, kinds=("random",)),
}


# a configuration beat holds s_axis_tready low for up to 8 cycles after it
CONFIG_INPUT_CYCLES = 9


def case_jobs(path, width):
    jobs = []
    gap = 0
    packets = model.run_stream(model.read_in_hex(path), width=width)
    for packet in packets:
        if packet.kind == "config":
            gap += CONFIG_INPUT_CYCLES
        elif packet.kind == "error":
            gap += packet.beats_in
        else:
            result = packet.result
            data = model.lz4_decode(result.payload) if not result.raw else result.payload
            job = BlockJob(len(jobs), "d%d" % result.estimate.depth if not result.raw else "bypass",
                           data, result.estimate.depth, width)
            job.gap = gap
            gap = 0
            jobs.append(job)
    return jobs


def estimate_case(path, width=DESIGN_WIDTH):
    jobs = case_jobs(path, width)
    engine = Engine(jobs, width)
    return len(jobs), engine.run()


def run_named(name):
    return simulate(name, **RUNS[name])


def report(results, chosen):
    print("%-12s %3s %7s %6s %7s %7s %6s %6s %6s %7s %6s %7s %6s %6s %7s" % (
        "run", "W", "cycles", "B/cyc", "grants", "g4lane", "share4", "trip", "local",
        "tstall", "wstall", "pstall", "fstall", "ext", "extcyc"))
    for r in results:
        print("%-12s %3d %7d %6.2f %7.2f %7.2f %6.2f %6.2f %6.2f %7d %6d %7d %6d %6d %7d" % (
            r["name"], r["width"], r["cycles"], r["bytes_per_cycle"], r["grants_per_cycle"],
            r["all_compress_grants"], r["all_compress_share"], r["round_trip_mean"], r["local_share"],
            r["hash_stall_table"], r["hash_stall_write"], r["port_stall"], r["fifo_stall"],
            r["extensions"], r["extension_cycles"]))
    print()
    print("%-12s %5s %8s %6s %5s %8s %8s %8s" % (
        "run", "depth", "cycles", "occ", "max", "cmp/cyc", "bank/cyc", "unit/cyc"))
    for r in results:
        for depth, d in r["depths"].items():
            print("%-12s %5d %8d %6.1f %5d %8.2f %8.2f %8.2f" % (
                r["name"], depth, d["cycles"], d["occupancy_mean"], d["occupancy_max"],
                d["compares_per_cycle"], d["bank_held_per_cycle"], d["unit_held_per_cycle"]))
    print()
    print("%-12s %-8s %6s %9s %7s  %s" % ("run", "class", "blocks", "cyc/blk", "B/cyc", "modes"))
    for r in results:
        for kind, c in sorted(r["classes"].items()):
            per_block = c["cycles"] / c["blocks"]
            modes = " ".join("%s:%d" % item for item in sorted(c["modes"].items()))
            print("%-12s %-8s %6d %9.0f %7.2f  %s" % (
                r["name"], kind, c["blocks"], per_block, BLOCK_BYTES / per_block, modes))
    print()
    for r in results:
        if r["name"] == chosen:
            print("FIGURE bytes_per_cycle %.3f" % r["bytes_per_cycle"])


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the four lanes, the chain banks and the merge.")
    parser.add_argument("runs", nargs="*", default=list(RUNS), help="runs: " + " ".join(RUNS))
    parser.add_argument("--jobs", type=int, default=2, help="worker processes")
    parser.add_argument("--case", nargs="+", help="estimate the cycles of these NAME.in.hex files instead")
    args = parser.parse_args()
    if args.case:
        for path in args.case:
            blocks, cycles = estimate_case(path)
            print("%-40s %3d blocks %7d cycles" % (path, blocks, cycles))
        return
    if args.jobs > 1:
        with Pool(args.jobs) as pool:
            results = pool.map(run_named, args.runs)
    else:
        results = [run_named(name) for name in args.runs]
    report(results, "w%d" % DESIGN_WIDTH)


if __name__ == "__main__":
    main()
