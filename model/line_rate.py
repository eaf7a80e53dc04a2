#!/usr/bin/env python3
# ------------------------------------------------------------------------------
#  line_rate.py : cycle model of the FCRX line rate
# ------------------------------------------------------------------------------
#
# Rules and delays taken, by section of the Specification:
#   3     one lookup a cycle, first payload word 4 cycles after it, one frame
#         end a cycle and none in a cut's row write; a descriptor start takes
#         the lookup slot, and up to release 1.4 a cut holds off lookups
#         until its row write
#   4.4   link table one access a cycle: links and free-list pops, then page
#         returns, then walk reads; a walk reads a page every 3 cycles
#   5.1   3 credits a port, one R_RDY a line cycle; release flop and Gray
#         count flop in the core, two line flops, the R_RDY flop
#   5.2   release when F - R >= 33, and also E >= 7 - W while a final
#         descriptor waits; two ports wanting a release are served in turn
#   5.3   commit at the end word; every frame of the model ends good
#   5.4   cut only while (F - R) + D < 33 (release 1.1), or while F + D is
#         below 231 less the pages of the frames in flight (releases 1.2 to
#         1.5); the longest open chain with no frame in flight, as chosen two
#         cycles before, and none for 2 cycles after a frame end. Release
#         1.3 starts a cut only while no header is open and no end word is
#         held on either port, and 64 cycles or more after the last cut
#         started, and starts no descriptor while a header waits (section 3).
#         Release 1.4 keeps the rule of 1.3. Release 1.5 drops the open
#         header, the held end word and the spacing: a lookup request
#         cancels a cut from its row read to its row write, a cut never
#         holds a lookup, and once a final descriptor has started ahead of
#         a wanted cut, the cut goes before the next final until its row
#         write or while it stays wanted. A row write that holds a port's
#         end word stops every cut while that port carries its next frame,
#         from its lookup to its frame end (end guard)
#   11.1  a word reaches the line FIFO 2 line cycles after the line, and the
#         core can read it 2 or 3 core cycles after the line-side write, by
#         the phase of the write pointer synchronizer (--sync-cycles)
#   11.3  33 pages back a credit, 256 pages of 64 bytes
# From the RTL: 42 exchange entries; a descriptor is queued to the host (2
# deep) 4 cycles after its start and D counts its pages from then; no cut for
# 4 cycles after a segment is queued (2 from release 1.5); a walk restarts 3
# cycles late after each page-list word; the last word leaves 2 cycles after
# the last link. A header is open from the cycle after its first word leaves
# the FIFO to its lookup (header_open), and an end word is held while it waits
# at the head of the FIFO past the pipeline pause (ending).
# From the testbench: frames of SOF, 6 header words, payload, CRC and EOF, then
# 6 idles; the host takes every descriptor word at once, reads a 64-bit word a
# cycle with data 4 cycles later and returns each page once read; line rate is
# counted as the senders count it. The serial host differs in one point: it
# takes no word of a descriptor until the data of the last read of the one
# before is in.
#
# Left out: errors, rollbacks, resets, timeouts and HOLD; the ready queue of
# four pages and the page bus wait; context SRAM accesses other than cuts,
# descriptor starts and lookups, so no header stall behind a commit. Frames of
# 0 or 2,112 bytes leave no part-filled page. Delays are within a few cycles
# of the RTL, not exact. An end word is taken in the cycle in which it reaches
# the head if the slot is free, where the RTL first moves the port to its end
# state and waits for the packer, so the model holds an end word 1 to 3 cycles
# less (--end-state adds the end state's cycle). Both ports share one line
# clock, so port B keeps a whole number of line cycles behind port A.

import argparse
import collections
import multiprocessing
import sys
import time

CORE_UNITS = 425                 # 1 / 119.5 MHz
LINE_UNITS = 478                 # 1 / 106.25 MHz
PAGES = 256
FRAME_PAGES = 33
CREDITS = 3
WORDS_PER_PAGE = 16
READS_PER_PAGE = 8
GAP = 6
MAX_PAYLOAD_WORDS = 528
MAX_FRAME_LINE = 9 + MAX_PAYLOAD_WORDS + GAP
MIN_FRAME_LINE = 9 + GAP
CUT_SPACING = 64
READ_LATENCY = 4
HEADER, LAST_HEADER, PAYLOAD, END = range(4)


class ModelError(Exception):
    pass


class Entry:
    def __init__(self, index):
        self.index = index
        self.chain = 0
        self.open = True
        self.in_flight = False


class Sender:
    def __init__(self, credits):
        self.queue = collections.deque()
        self.credits = credits
        self.frame = None
        self.index = self.gap_left = self.start = 0
        self.measure = self.armed = False
        self.ideal = self.busy = 0
        self.sofs = self.r_rdys = self.sent = self.visible = 0
        self.r_rdy = False
        self.release_edges = collections.deque()

    def idle(self):
        return not self.queue and self.frame is None and self.gap_left == 0


# ==============================================================================
#  Model
# ==============================================================================

class Model:
    def __init__(self, options, trigger, host, phases):
        self.options = options
        self.trigger = trigger
        self.host = host
        self.phases = collections.deque(phases)
        self.line_edge = 0
        self.senders = [Sender(options.sender_credits) for _ in range(2)]
        self.fifo = [collections.deque(), collections.deque()]
        self.pause, self.frame_entry, self.frame_pages = [0, 0], [None, None], [0, 0]
        self.withheld, self.ends, self.releases = [0, 0], [0, 0], [0, 0]
        self.end_last = self.lookup_last = self.release_last = 0
        self.sequence_entry, self.entries, self.finals = {}, {}, []
        self.free_entries = self.free_entries_seen = options.entries
        self.closing_seen = self.segment_needed = False
        self.free = PAGES
        self.fill_used = self.host_pages = self.cut_pages = self.link_ops = 0
        self.winners = collections.deque([None, None])
        self.guard = self.segments = self.walk_next = 0
        self.stage = [None, None, None]
        self.dsc_req = self.walk = self.walk_request = self.walk_data = None
        self.walk_taken = None
        self.reads = 0
        self.read_first = self.read_last = None
        self.host_queue, self.jobs, self.returns = (collections.deque() for _ in range(3))
        self.results = []

        # Cut rule of release 1.3 and the waits of wanted cuts
        self.spacing = 0
        self.header_open, self.end_seen = [False, False], [False, False]
        self.wait = self.hold = self.hold_by_frames = 0
        self.longest_wait = self.longest_hold = self.longest_hold_by_frames = 0
        self.first_cut = None
        self.lapses = 0
        self.last_end = [None, None]
        self.largest = 0

        # Cut rule of release 1.5 and its records
        self.turn = self.cut_written = False
        self.end_held, self.end_guard = [False, False], [False, False]
        self.cancels = 0
        self.finals_ahead = self.most_finals_ahead = 0
        self.cut_starts, self.end_log = [], []

    def line_step(self, k):
        # FIFO write 2 line cycles on, readable 2 or 3 core cycles later
        available = (k + 2) * LINE_UNITS // CORE_UNITS + self.options.sync_cycles
        for p, s in enumerate(self.senders):
            # R_RDY from the release count in the second line flop
            if s.r_rdy:
                s.credits += 1
                s.r_rdys += 1
            while s.release_edges and s.release_edges[0] <= k - 2:
                s.release_edges.popleft()
                s.visible += 1
            s.r_rdy = s.sent < s.visible
            s.sent += s.r_rdy

            # Sender and its line-rate count
            if (s.frame is None and s.gap_left == 0 and s.queue and s.credits > 0
                    and k >= s.start):
                if s.armed:
                    s.measure, s.armed = True, False
                    s.ideal = s.busy = 0
                s.frame = s.queue.popleft()
                s.index = 0
                s.credits -= 1
                s.sofs += 1
            if s.measure and (s.frame is not None or s.gap_left or s.queue):
                s.busy += 1

            # Words into the line FIFO
            if s.frame is None:
                s.gap_left = max(0, s.gap_left - 1)
                continue
            payload = s.frame[0]
            i = s.index
            if 1 <= i <= 6:
                self.fifo[p].append((available, LAST_HEADER if i == 6 else HEADER, s.frame))
            elif 7 <= i < 7 + payload:
                self.fifo[p].append((available, PAYLOAD, i - 7))
            elif i == 8 + payload:
                self.fifo[p].append((available, END, None))
            s.index += 1
            if s.index == 9 + payload:
                s.ideal += (9 + payload + GAP) * s.measure
                s.frame = None
                s.gap_left = GAP

    def release_need(self, withheld):
        return FRAME_PAGES * (2 * CREDITS + 1 - withheld) - sum(self.frame_pages)

    def eligible(self, entry):
        return entry is not None and entry.open and not entry.in_flight and entry.chain > 0

    def take_page(self, n, p):
        if self.free == 0:
            raise ModelError("cycle %d: port %d needs a page and none is free" % (n, p))
        self.free -= 1
        self.frame_pages[p] += 1
        self.link_ops += 1 if self.fill_used < PAGES else 2
        self.fill_used = min(PAGES, self.fill_used + 1)

    def host_ready(self, n):
        if self.host == "bench":
            return True
        return not self.jobs and (self.read_last is None or n >= self.read_last + READ_LATENCY)

    def arbitrate(self, request, last):
        if all(request):
            return 1 - last
        return request.index(True) if any(request) else None

    def core_step(self, n):
        withheld = sum(self.withheld)
        need = self.release_need(withheld)
        free_before, host_before = self.free, self.host_pages
        queue_room = len(self.host_queue) < 2

        # Line FIFO read side
        lookup_request = [False, False]
        end_request = [False, False]
        header_pop, ending = [False, False], [False, False]
        for p in (0, 1):
            q = self.fifo[p]
            if not q or q[0][0] > n or n < self.pause[p]:
                continue
            kind = q[0][1]
            if kind == HEADER:
                q.popleft()
                header_pop[p] = True
            elif kind == PAYLOAD:
                if q.popleft()[2] % WORDS_PER_PAGE == 0:
                    self.take_page(n, p)
            elif kind == LAST_HEADER:
                lookup_request[p] = True
            else:
                ending[p] = True
                end_request[p] = self.end_seen[p] or not self.options.end_state
                self.end_seen[p] = True

        # Release 1.5: a lookup request cancels a cut in any of its row stages
        rule_1_3 = self.trigger == "1.3"
        rule_1_5 = self.trigger == "1.5"
        row_stage = self.stage[2] is not None and self.stage[2][0] == "segment"
        if rule_1_5 and any(lookup_request):
            for i, stage in enumerate(self.stage):
                if stage is not None and stage[0] == "segment":
                    self.stage[i] = None
                    self.cancels += 1

        # Slot: cut write, frame end, then a descriptor start ahead of a lookup,
        # or from release 1.3 a lookup ahead of a descriptor start
        # A cut cancelled in its row-write cycle still holds the frame ends of
        # that cycle, and a held end word guards the port's next frame
        end_port = None if row_stage else self.arbitrate(end_request, self.end_last)
        if rule_1_5 and row_stage:
            for p in (0, 1):
                self.end_held[p] = self.end_held[p] or end_request[p]
        winner = self.winners[0]
        start = None
        path_free = self.dsc_req is None and self.stage == [None] * 3
        slot_free = (path_free and end_port is None
                     and not ((rule_1_3 or rule_1_5) and any(lookup_request)))
        frames_hold = rule_1_3 and (any(self.header_open) or any(ending))
        guarded = any(self.end_guard)
        cut_path = (path_free and not (self.finals and not self.turn) and self.spacing == 0
                    and not guarded)

        # Finals first. From release 1.5 a final that starts while a cut is
        # wanted gives the next turn to the cut, until its row write or lapse.
        if slot_free:
            wanted = self.segment_needed and self.eligible(winner)
            self.turn = self.turn and wanted
            if self.finals and not self.turn:
                start = ("final", self.finals.pop(0), n)
                self.turn = rule_1_5 and wanted
            elif (wanted and self.guard == 0 and self.spacing == 0 and not frames_hold
                  and not guarded):
                start = ("segment", winner, n)
        self.measure_wait(cut_path, winner, start, frames_hold)
        if start is not None and start[0] == "segment":
            self.spacing = CUT_SPACING - 1 if rule_1_3 else 0
        elif self.spacing:
            self.spacing -= 1
        cut_busy = (not rule_1_5
                    and any(s is not None and s[0] == "segment" for s in self.stage))
        lookup_port = None
        if not cut_busy and start is None and end_port is None:
            lookup_port = self.arbitrate(lookup_request, self.lookup_last)

        # Lookup, allocating an entry for a first frame
        if lookup_port is not None:
            p = self.lookup_last = lookup_port
            payload, sequence, last = self.fifo[p].popleft()[2]
            entry = self.sequence_entry.get(sequence)
            if entry is None:
                if self.free_entries == 0:
                    raise ModelError("cycle %d: a first frame of port %d finds the table full"
                                     % (n, p))
                index = min(set(range(self.options.entries)) - set(self.entries))
                entry = self.entries[index] = self.sequence_entry[sequence] = Entry(index)
                self.free_entries -= 1
            entry.in_flight = True
            self.frame_entry[p] = (entry, last)
            self.end_guard[p] = self.end_held[p]
            self.end_held[p] = False
            self.pause[p] = n + 4
        for p in (0, 1):
            self.header_open[p] = (self.header_open[p] or header_pop[p]) and lookup_port != p

        # Commit
        if end_port is not None:
            p = self.end_last = end_port
            self.end_guard[p] = False
            self.fifo[p].popleft()
            self.end_seen[p] = False
            self.last_end[p] = n
            entry, last = self.frame_entry[p]
            self.end_log.append((n, p, last))
            entry.chain += self.frame_pages[p]
            entry.in_flight = False
            self.frame_pages[p] = 0
            if last:
                entry.open = False
                self.finals.append(entry)
                self.finals.sort(key=lambda e: e.index)
            self.ends[p] += 1

        # Credit release
        page_ok = free_before >= need
        entry_ok = not self.closing_seen or self.free_entries_seen >= 2 * CREDITS + 1 - withheld
        want = [self.withheld[p] > 0 and page_ok and entry_ok for p in (0, 1)]
        grant = self.arbitrate(want, self.release_last)
        if grant is not None:
            self.release_last = grant
            self.releases[grant] += 1
            self.senders[grant].release_edges.append((n + 2) * CORE_UNITS // LINE_UNITS + 1)
        for p in (0, 1):
            self.withheld[p] += (end_port == p) - (grant == p)

        # Host queue, then the row read of a descriptor, cut in its write cycle
        accepted_segment = False
        if self.dsc_req is not None and queue_room:
            kind, entry, pages, _ = self.dsc_req
            self.host_queue.append(self.dsc_req[:3] + (n,))
            self.dsc_req = None
            self.cut_pages -= pages
            self.host_pages += pages
            if kind == "segment":
                self.segments += 1
                accepted_segment = True
        if self.stage[2] is not None:
            kind, entry, began = self.stage[2]
            if kind == "segment":
                self.cut_written = True
                self.turn = False
                self.cut_starts.append(began)
                self.first_cut = began if self.first_cut is None else self.first_cut
            self.cut_pages += entry.chain
            self.dsc_req = (kind, entry, entry.chain, n)
            self.largest = max(self.largest, entry.chain)
            entry.chain = 0
        self.stage = [start] + self.stage[:2]
        if accepted_segment:
            self.guard = 2 if rule_1_5 else 4
        elif end_port is not None:
            self.guard = self.options.cut_wait
        elif self.guard:
            self.guard -= 1

        # Chain walk and descriptor stream
        walk_cycles = self.options.walk_cycles
        if (self.walk is None and self.host_queue and n >= self.walk_next
                and self.host_queue[0][3] < n):
            pages = self.host_queue[0][2]
            self.walk = [pages, min(pages, 1), n + 3 + pages if pages <= 1 else None]
            self.walk_request = n + 2 if pages > 1 else None
            self.walk_taken = n if self.host_ready(n) else None

        # A serial host leaves the first word waiting, so the walk stops once
        # the first page-list word is full and goes on 3 cycles after the host
        # starts to take the descriptor.
        elif self.walk is not None and self.walk_taken is None and self.host_ready(n):
            self.walk_taken = n
            if self.walk_request is not None:
                self.walk_request = max(self.walk_request, n + 3)
        if self.walk_data == n:
            self.walk_data = None
            self.walk[1] += 1
            if self.walk[1] < self.walk[0]:
                self.walk_request = n if self.walk[1] % 8 else n + 3
            else:
                self.walk[2] = n + 2
        if (self.walk is not None and self.walk[2] is not None and n >= self.walk[2]
                and self.walk_taken is not None and n >= self.walk_taken + 3):
            kind, entry, pages, _ = self.host_queue.popleft()
            if pages:
                self.jobs.append([pages * READS_PER_PAGE, 0])
            if kind == "final":
                del self.entries[entry.index]
                self.free_entries += 1
            self.walk = None
            self.walk_next = n + 2

        # Link table, one access a cycle
        returned = 0
        if self.link_ops:
            self.link_ops -= 1
        elif self.returns and self.returns[0] <= n:
            self.returns.popleft()
            returned = 1
        elif (self.walk_request is not None and self.walk_request <= n
              and (self.walk[1] < 8 or self.walk_taken is not None)):
            self.walk_request = None
            self.walk_data = n + walk_cycles

        # Host reads, one 64-bit word a cycle
        if self.jobs:
            job = self.jobs[0]
            job[1] += 1
            self.reads += 1
            self.read_last = n
            if self.read_first is None:
                self.read_first = n
            if self.options.return_whole:
                if job[1] == job[0]:
                    self.returns.extend([n + READ_LATENCY + 3] * (job[0] // READS_PER_PAGE))
            elif job[1] % READS_PER_PAGE == 0:
                self.returns.append(n + READ_LATENCY + 3)
            if job[1] == job[0]:
                self.jobs.popleft()
        self.free += returned
        self.host_pages -= returned

        # Registered for the next cycle
        trigger_need = need if self.trigger == "1.1" else self.release_need(0)
        self.segment_needed = free_before + host_before < trigger_need
        self.winners.append(max((e for e in self.entries.values() if self.eligible(e)),
                                key=lambda e: (e.chain, -e.index), default=None))
        self.winners.popleft()
        self.free_entries_seen = self.free_entries
        self.closing_seen = any(not e.open for e in self.entries.values())
        self.check(n)

    def measure_wait(self, cut_path, winner, start, frames_hold):
        # A wait runs from the first cycle in which a segment is wanted from an
        # eligible chain to the row write of its cut, so a cancelled cut does
        # not end it. Its hold counts the cycles in which only the frames kept
        # the cut back: no descriptor under way or pending, no final pending
        # and the spacing run out.
        if self.cut_written:
            self.cut_written = False
            self.wait = self.hold = self.hold_by_frames = self.finals_ahead = 0
            return
        cutting = any(s is not None and s[0] == "segment" for s in self.stage)
        wanted = self.segment_needed and self.eligible(winner)
        if wanted or cutting:
            self.wait += 1
            self.longest_wait = max(self.longest_wait, self.wait)
            if wanted and start is not None and start[0] == "final":
                self.finals_ahead += 1
                self.most_finals_ahead = max(self.most_finals_ahead, self.finals_ahead)
            if wanted and cut_path and start is None and not cutting:
                self.hold += 1
                self.hold_by_frames += frames_hold
                if self.hold > self.longest_hold:
                    self.longest_hold = self.hold
                    self.longest_hold_by_frames = self.hold_by_frames
            return
        if self.wait and self.segment_needed:
            self.lapses += 1
        self.wait = self.hold = self.hold_by_frames = self.finals_ahead = 0

    def check(self, n):
        held = (self.free + sum(self.frame_pages) + self.cut_pages + self.host_pages
                + sum(e.chain for e in self.entries.values()))
        if held != PAGES:
            raise ModelError("cycle %d: %d pages counted, not %d" % (n, held, PAGES))
        for p, s in enumerate(self.senders):
            parts = (s.credits, s.sofs - self.ends[p], self.withheld[p],
                     self.releases[p] - s.r_rdys)
            if sum(parts) != CREDITS:
                raise ModelError("cycle %d: port %d holds %d credits (sender %d, in flight %d, "
                                 "withheld %d, R_RDY on its way %d), not %d"
                                 % ((n, p, sum(parts)) + parts + (CREDITS,)))

    def next_phase(self):
        frames = self.phases.popleft()
        lag = frames[2] if len(frames) > 2 else self.options.lag
        for p, s in enumerate(self.senders):
            s.queue.extend(frames[p])
            s.measure, s.armed = False, bool(frames[p])
            s.start = self.line_edge + lag * p

    def run(self, limit):
        count = len(self.phases)
        self.next_phase()
        for n in range(limit):
            while self.line_edge * LINE_UNITS <= n * CORE_UNITS:
                self.line_step(self.line_edge)
                self.line_edge += 1
            self.core_step(n)
            if len(self.results) < count and all(s.idle() for s in self.senders):
                self.results.append(([s.ideal * s.measure for s in self.senders],
                                     [s.busy * s.measure for s in self.senders]))
                if self.phases:
                    self.next_phase()
            if (len(self.results) == count and self.free == PAGES and not self.entries
                    and all(s.idle() and s.credits == CREDITS for s in self.senders)):
                return n
        raise ModelError("not drained after %d core cycles" % limit)


# ==============================================================================
#  Workloads and table
# ==============================================================================

def sequences(count, length, payload, first):
    return [(payload, first + s, i == length - 1) for s in range(count) for i in range(length)]


def simulate(options, trigger, host, phases):
    model = Model(options, trigger, host, phases)
    model.run(5000000)
    span = 0 if model.read_first is None else model.read_last - model.read_first + 1
    waits = (model.longest_wait, model.longest_hold, model.longest_hold_by_frames,
             model.lapses, model.first_cut, model.last_end, model.most_finals_ahead)
    return model.results, model.segments, model.reads, span, waits, model.largest


def simulate_case(case):
    return simulate(*case)


def rate(results):
    return 100 * sum(sum(r[0]) for r in results) // sum(sum(r[1]) for r in results)


def table(options, triggers, hosts, lengths, emit):
    emit("FCRX line-rate cycle model: %d entries, walk %d cycles a page, cut wait %d, "
         "pages returned %s" % (options.entries, options.walk_cycles, options.cut_wait,
                               "after the whole descriptor" if options.return_whole else "as read"),
         "End word taken %s, port B %d line cycles behind port A, words readable %d core"
         % ("after a cycle in the end state" if options.end_state else "at the head",
            options.lag, options.sync_cycles),
         "cycles after the line-side write")

    # Cases
    minimum = [sequences(160, 1, 0, 1000 * p) for p in (0, 1)]
    maximum = [sequences(2, 4, MAX_PAYLOAD_WORDS, 1000 * p + 500) for p in (0, 1)]
    workload = [(trigger, host) for trigger in triggers for host in hosts]
    rows = [(trigger, host, name, length)
            for trigger in triggers for host in hosts
            for name in ("minimum", "maximum") for length in lengths]
    cases = [(options, trigger, host, [minimum, maximum]) for trigger, host in workload]
    for trigger, host, name, length in rows:
        payload, frames = (0, 192) if name == "minimum" else (MAX_PAYLOAD_WORDS, 48)
        for ports in (1, 2):
            phase = [sequences(frames // length, length, payload, 1000 * p)
                     if p < ports else [] for p in (0, 1)]
            cases.append((options, trigger, host, [phase]))

    # Cut hold: one maximum frame leaves an open chain that wants a cut, and
    # both ports send minimum frames, those of port B a whole number of line
    # cycles behind those of A. The chain's sequence ends after them.
    lags = range(MIN_FRAME_LINE)
    holds = [(trigger, host, length) for trigger in triggers for host in hosts
             for length in lengths]
    ahead = MAX_FRAME_LINE // MIN_FRAME_LINE
    for trigger, host, length in holds:
        for lag in lags:
            port_a = ([(MAX_PAYLOAD_WORDS, 9999, False)] + sequences(192 // length, length, 0, 0)
                      + [(0, 9999, True)])
            port_b = sequences(-(-(192 + ahead) // length), length, 0, 1000)
            start_b = MAX_FRAME_LINE - ahead * MIN_FRAME_LINE + lag
            cases.append((options, trigger, host, [(port_a, port_b, start_b)]))

    with multiprocessing.Pool(options.jobs) as pool:
        outcomes = pool.map(simulate_case, cases, chunksize=1)

    emit("", "Workload run, both ports: 160 single minimum frames each, then 2",
         "sequences of 4 maximum frames each. Longest wait of a wanted cut, its",
         "hold (cycles with no descriptor under way or pending, no final pending",
         "and the spacing run out), in core cycles, and the most final",
         "descriptors started ahead of it.", "",
         "%-7s  %-6s  %6s  %8s  %8s  %9s  %5s  %5s  %5s"
         % ("Release", "Host", "All", "Minimum", "Maximum", "Segments", "Wait", "Hold",
            "Ahead"))
    for (trigger, host), outcome in zip(workload, outcomes):
        results, segments, waits = outcome[0], outcome[1], outcome[4]
        emit("%-7s  %-6s  %5d%%  %7d%%  %7d%%  %9d  %5d  %5d  %5d"
             % (trigger, host, rate(results), rate(results[:1]), rate(results[1:]),
                segments, waits[0], waits[1], waits[6]))

    emit("", "Line rate by frames a sequence, sequences back to back, 192 minimum or",
         "48 maximum frames a port. Read port (host reads over the core cycles",
         "from the first read to the last), segments, largest descriptor in",
         "pages, longest wait and hold of a wanted cut, finals ahead of it, and",
         "wanted cuts that lapsed as their chain came in flight, with both ports",
         "sending.", "",
         "%-7s  %-6s  %-7s  %6s  %6s  %7s  %9s  %8s  %5s  %5s  %5s  %5s  %6s"
         % ("Release", "Host", "Frames", "Length", "1 port", "2 ports", "Read port",
            "Segments", "Pages", "Wait", "Hold", "Ahead", "Lapsed"))
    for index, (trigger, host, name, length) in enumerate(rows):
        one = outcomes[len(workload) + 2 * index]
        two = outcomes[len(workload) + 2 * index + 1]
        use = "%d%%" % (100 * two[2] // two[3]) if two[2] else "-"
        emit("%-7s  %-6s  %-7s  %6d  %5d%%  %6d%%  %9s  %8d  %5d  %5d  %5d  %5d  %6d"
             % (trigger, host, name, length, rate(one[0]), rate(two[0]), use, two[1],
                two[5], two[4][0], two[4][1], two[4][6], two[4][3]))

    emit("", "Cut hold: one maximum frame on port A leaves an open chain of 33 pages,",
         "then both ports send minimum frames, 192 on port A, those of port B",
         "0 to %d line cycles behind, and the chain's sequence ends after them." % lags[-1],
         "Worst hold over the lags in core cycles, the cycles of it with a header",
         "open or an end word held, the most finals ahead of a wanted cut over",
         "the lags, and the lags in which no cut was written before the minimum",
         "frames of a port ended.", "",
         "%-7s  %-6s  %6s  %6s  %5s  %7s  %6s  %5s  %5s  %s"
         % ("Release", "Host", "Length", "2 ports", "Hold", "Hdr/end", "At lag", "Wait",
            "Ahead", "Held to the end"))
    base = len(workload) + 2 * len(rows)
    for index, (trigger, host, length) in enumerate(holds):
        runs = outcomes[base + index * len(lags):base + (index + 1) * len(lags)]
        worst = max(lags, key=lambda lag: runs[lag][4][1])
        waits = runs[worst][4]
        ended = [lag for lag in lags
                 if runs[lag][4][4] is None or runs[lag][4][4] > min(runs[lag][4][5])]
        emit("%-7s  %-6s  %6d  %5d%%  %5d  %7d  %6d  %5d  %5d  %s"
             % (trigger, host, length, min(rate(r[0]) for r in runs), waits[1], waits[2],
                worst, waits[0], max(r[4][6] for r in runs), ",".join(map(str, ended)) or "none"))
    emit("", "PASS: pages and credits counted in every cycle, every run drained")
    return 0


# ==============================================================================
#  Sweep over the phase of port B
# ==============================================================================

SWEEP_SYNC = (2, 3)
PAIR_LENGTH = 8
PAIR_LAGS = range(61)
PAGE_LIMIT = 66


def second_cuts(model):
    # Pair the k-th frame ends of the two ports, skipping pairs that end a
    # sequence, and take the second written cut from the first end of the
    # pair up to the first end of the next pair.
    ends = [[(n, last) for n, p, last in model.end_log if p == port] for port in (0, 1)]
    firsts = [min(a[0], b[0]) for a, b in zip(*ends)]
    offsets = []
    for k, (a, b) in enumerate(zip(*ends)):
        if a[1] or b[1]:
            continue
        end = firsts[k + 1] if k + 1 < len(firsts) else None
        starts = [c for c in model.cut_starts if c >= firsts[k] and (end is None or c < end)]
        offsets.append(starts[1] - firsts[k] if len(starts) > 1 else None)
    return offsets


def sweep_case(case):
    options, trigger, name, length, lag, sync = case
    options = argparse.Namespace(**dict(vars(options), sync_cycles=sync))
    if name == "mixed":
        port_a = sequences(48 // length, length, MAX_PAYLOAD_WORDS, 0)
        port_b = sequences(48 * MAX_FRAME_LINE // MIN_FRAME_LINE, 1, 0, 1000)
    else:
        payload, frames = (0, 192) if name == "minimum" else (MAX_PAYLOAD_WORDS, 48)
        port_a, port_b = (sequences(frames // length, length, payload, 1000 * p) for p in (0, 1))
    model = Model(options, trigger, "bench", [(port_a, port_b, lag)])
    try:
        model.run(5000000)
    except ModelError as error:
        raise ModelError("release %s, %s frames, sequences of %d, lag %d, %d sync cycles: %s"
                         % (trigger, name, length, lag, sync, error))
    pairs = None
    if name == "maximum" and length == PAIR_LENGTH and lag in PAIR_LAGS:
        pairs = second_cuts(model)
    return (case[1:], rate(model.results), model.largest, model.longest_hold,
            model.most_finals_ahead, model.cancels, pairs)


def spans(values):
    runs = []
    for value in sorted(values):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ",".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in runs) or "none"


def pair_cell(offsets):
    found = [x for x in offsets if x is not None]
    missed = len(offsets) - len(found)
    if not found:
        return "none/%d" % missed
    usual = max(sorted(set(found)), key=found.count)
    low, high = min(found), max(found)
    cell = str(usual) if low == high else "%d %d-%d" % (usual, low, high)
    return cell + ("/%d" % missed if missed else "")


def sweep(options, triggers, lengths, emit):
    lags = options.sweep_lags
    shapes = ([("maximum", length) for length in lengths]
              + [("minimum", length) for length in lengths] + [("mixed", 16)])
    cases = [(options, trigger, name, length, lag, sync)
             for trigger in triggers for name, length in shapes
             for lag in lags for sync in SWEEP_SYNC]
    emit("FCRX line-rate cycle model, sweep of the phase of port B: %d entries, walk"
         % options.entries,
         "%d cycles a page, cut wait %d, bench host, end word taken %s"
         % (options.walk_cycles, options.cut_wait,
            "after a cycle in the end state" if options.end_state else "at the head"),
         "Port B %d to %d line cycles behind port A, words readable 2 and 3 core"
         % (lags[0], lags[-1]),
         "cycles after the line-side write, %d runs on %d processes"
         % (len(cases), options.jobs))

    results = {}
    with multiprocessing.Pool(options.jobs) as pool:
        for outcome in pool.imap_unordered(sweep_case, cases, chunksize=2):
            results[outcome[0]] = outcome[1:]

    misses = {}
    for trigger in triggers:
        emit("", "Release %s: maximum or minimum frames on both ports (48 or 192 a port),"
             % trigger,
             "and mixed frames (port A maximum frames in sequences of 16, port B",
             "one-frame sequences of minimum frames over the same time). Lowest line",
             "rate and largest descriptor over the lags and both phases, with the",
             "first lag and sync cycles of the worst, longest hold of a wanted cut in",
             "core cycles, most finals started ahead of it, and cuts cancelled by a",
             "lookup in the worst run.", "",
             "%-7s  %6s  %5s  %8s  %5s  %8s  %5s  %5s  %9s"
             % ("Frames", "Length", "Rate", "Lag/sync", "Pages", "Lag/sync", "Hold", "Ahead",
                "Cancelled"))
        listed = []
        for name, length in shapes:
            keys = [(trigger, name, length, lag, sync) for lag in lags for sync in SWEEP_SYNC]
            low = min(keys, key=lambda key: results[key][0])
            big = max(keys, key=lambda key: results[key][1])
            emit("%-7s  %6d  %4d%%  %8s  %5d  %8s  %5d  %5d  %9d"
                 % (name, length, results[low][0], "%d/%d" % low[3:], results[big][1],
                    "%d/%d" % big[3:], max(results[key][2] for key in keys),
                    max(results[key][3] for key in keys),
                    max(results[key][4] for key in keys)))
            for sync in SWEEP_SYNC:
                bad = [lag for lag in lags
                       if results[(trigger, name, length, lag, sync)][0] < 100
                       or results[(trigger, name, length, lag, sync)][1] > PAGE_LIMIT]
                if bad:
                    listed.append("%-7s  %6d  %4d  %s" % (name, length, sync, spans(bad)))
                    misses[trigger] = misses.get(trigger, 0) + len(bad)
        emit("", "Release %s, lags with a line rate below 100%% or a descriptor of more" % trigger,
             "than %d pages:" % PAGE_LIMIT, "")
        if listed:
            emit("%-7s  %6s  %4s  %s" % ("Frames", "Length", "Sync", "Lags"), *listed)
        else:
            emit("none")

    pair_lags = [lag for lag in lags if lag in PAIR_LAGS]
    if pair_lags and PAIR_LENGTH in lengths:
        columns = [(trigger, sync) for trigger in triggers for sync in SWEEP_SYNC]
        emit("", "Start of the second cut of a pair of frame ends, sequences of %d maximum"
             % PAIR_LENGTH,
             "frames, in core cycles from the first frame end of the pair, over the",
             "pairs in which neither frame ends its sequence: the most common value,",
             "the lowest and highest if they differ, and after a slash the pairs with",
             "no second cut before the next pair.", "",
             "%4s  " % "Lag" + "  ".join("%15s" % ("%s/%d sync" % column) for column in columns))
        for lag in pair_lags:
            emit("%4d  " % lag + "  ".join(
                "%15s" % pair_cell(results[(trigger, "maximum", PAIR_LENGTH, lag, sync)][5])
                for trigger, sync in columns))

    emit("", "Pages and credits counted in every cycle, every run drained")
    status = 0
    for trigger in triggers:
        count = misses.get(trigger, 0)
        if trigger == "1.5" and count:
            emit("FAIL: release 1.5 misses 100%% or passes %d pages at %d lags and phases"
                 % (PAGE_LIMIT, count))
            status = 1
        elif trigger == "1.5":
            emit("PASS: release 1.5 holds 100%% and at most %d pages at every lag and phase"
                 % PAGE_LIMIT)
        else:
            emit("Release %s misses 100%% or passes %d pages at %d lags and phases"
                 % (trigger, PAGE_LIMIT, count))
    return status


def lag_range(text):
    first, _, last = text.partition("-")
    lags = range(int(first), int(last or first) + 1)
    if not lags or lags[0] < 0:
        raise argparse.ArgumentTypeError("lags as FIRST-LAST, from 0 up")
    return lags


def main():
    parser = argparse.ArgumentParser(description="FCRX line-rate cycle model")
    parser.add_argument("--trigger",
                        help="segment rules by release, 1.1, 1.2, 1.3 or 1.5 or a list of "
                             "them, all, or both for 1.1 and 1.2 (current and all-credits are "
                             "1.1 and 1.2); all by default, 1.3,1.5 in a sweep")
    parser.add_argument("--host", choices=("bench", "serial", "both"), default="both",
                        help="serial: every page read before the next descriptor is taken")
    parser.add_argument("--lengths", default="1,2,4,6,8,16")
    parser.add_argument("--entries", type=int, default=42)
    parser.add_argument("--sender-credits", type=int, default=CREDITS,
                        help="credits each sender starts with (the core counts 3)")
    parser.add_argument("--walk-cycles", type=int, default=3,
                        help="core cycles from a link read to the next")
    parser.add_argument("--cut-wait", type=int, default=2,
                        help="cycles with no cut after a frame end")
    parser.add_argument("--return-whole", action="store_true",
                        help="host returns a descriptor's pages once all are read")
    parser.add_argument("--lag", type=int, default=0,
                        help="line cycles by which port B starts after port A")
    parser.add_argument("--end-state", action="store_true",
                        help="an end word spends a cycle in the end state before its slot")
    parser.add_argument("--sync-cycles", type=int, choices=SWEEP_SYNC, default=3,
                        help="core cycles from the line-side write to a readable word")
    parser.add_argument("--sweep-lags", type=lag_range, metavar="FIRST-LAST",
                        help="sweep the lag of port B at both sync phases, bench host")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes")
    parser.add_argument("--output")
    options = parser.parse_args()

    lengths = [int(x) for x in options.lengths.split(",")]
    trigger = options.trigger or ("1.3,1.5" if options.sweep_lags else "all")
    triggers = {"all": ("1.1", "1.2", "1.3", "1.5"), "both": ("1.1", "1.2"),
                "current": ("1.1",), "all-credits": ("1.2",)}.get(trigger, trigger.split(","))
    if not set(triggers) <= {"1.1", "1.2", "1.3", "1.5"}:
        parser.error("--trigger: no release %s" % trigger)
    hosts = ("bench", "serial") if options.host == "both" else (options.host,)
    began = time.time()
    lines = []

    def emit(*texts):
        lines.extend(texts or [""])
        print("\n".join(texts), flush=True)

    try:
        if options.sweep_lags:
            status = sweep(options, triggers, lengths, emit)
        else:
            status = table(options, triggers, hosts, lengths, emit)
    except ModelError as error:
        emit("FAIL: " + str(error))
        status = 1
    emit("run time %.0f s on %d processes" % (time.time() - began, options.jobs))
    if options.output:
        with open(options.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
