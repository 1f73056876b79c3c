#!/usr/bin/env python3
"""Transaction-level reference model of colyton_cpe.

Stream words go in per lane, events and hits come out in tag order. The lane
arithmetic, the tag rules and the slot rules follow the specification. Time is
kept only as far as the order of words reaching S2 needs it: each lane offers
one word a cycle after its gap, and an implied marker takes a cycle of its own.
"""

import argparse
import os
import sys

LANES = 4
SLOTS = 16
TAG_MASK = 0xFFFF
POSITION_MAX = 16383

KIND_CLUSTER = 1
KIND_MARKER = 2

# Register addresses
ID = 0x0000
CONTROL = 0x0001
THRESHOLD = 0x0002
TAG_STEP = 0x0003
COUNTER_BASE = 0x0010
TABLE_BASE = 0x1000

FORMAT, STALE, TRUNC, IMPLIED = range(4)


def later(new, old):
    return 1 <= ((new - old) & TAG_MASK) <= 0x7FFF


def signed(value, bits):
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


# Word packing

def cluster_word(tag, row, col, charges, kind=KIND_CLUSTER, reserved=0):
    word = (kind & 3) << 94
    word |= (tag & TAG_MASK) << 78
    word |= (reserved & 0x3F) << 72
    word |= (row & 0x1FF) << 63
    word |= (col & 0x1FF) << 54
    for index, charge in enumerate(charges):
        word |= (charge & 0x3F) << (48 - 6 * index)
    return word


def marker_word(tag, kind=KIND_MARKER):
    return ((kind & 3) << 94) | ((tag & TAG_MASK) << 78)


def table_entry(error, x_offset, y_offset):
    return ((error & 3) << 30) | ((x_offset & 0x7FFF) << 15) | (y_offset & 0x7FFF)


def fields(word):
    return {
        "kind": (word >> 94) & 3,
        "tag": (word >> 78) & TAG_MASK,
        "reserved": (word >> 72) & 0x3F,
        "row": (word >> 63) & 0x1FF,
        "col": (word >> 54) & 0x1FF,
        "charges": [(word >> (48 - 6 * k)) & 0x3F for k in range(9)],
    }


# Lane arithmetic

def fraction(difference, total):
    if total == 0:
        return 0
    magnitude = (32 * abs(difference)) // total
    return -magnitude if difference < 0 else magnitude


def table_address(charges, row, col, threshold):
    mask = [charge > threshold for charge in charges]
    width = sum(1 for c in range(3) if mask[c] or mask[3 + c] or mask[6 + c])
    height = sum(1 for r in range(3) if any(mask[3 * r:3 * r + 3]))
    shape = (width << 3) | (height << 1) | int(mask[4])
    position_bin = ((row >> 7) << 2) | (col >> 7)
    return (shape << 4) | position_bin


def hit_word(lane, word, table, config, used=None):
    f = fields(word)
    q = f["charges"]
    total = sum(q)
    dx = q[2] + q[5] + q[8] - q[0] - q[3] - q[6]
    dy = q[6] + q[7] + q[8] - q[0] - q[1] - q[2]
    address = table_address(q, f["row"], f["col"], config["threshold"])
    entry = table[lane].get(address)
    if entry is None and used is not None:
        entry = 0
        used.add((lane, address))
    if entry is None:
        raise ValueError(f"lane {lane} reads table entry {address:#x} that the case never loads")
    if config["control"] & 1:
        error = entry >> 30
        x_offset = signed((entry >> 15) & 0x7FFF, 15)
        y_offset = signed(entry & 0x7FFF, 15)
    else:
        error, x_offset, y_offset = 0, 0, 0
    x = 32 * f["col"] + fraction(dx, total) + x_offset
    y = 32 * f["row"] + fraction(dy, total) + y_offset
    clipped = not (0 <= x <= POSITION_MAX and 0 <= y <= POSITION_MAX)
    x = min(max(x, 0), POSITION_MAX)
    y = min(max(y, 0), POSITION_MAX)
    if clipped or total == 0:
        error = 3
    return (lane << 30) | (error << 28) | (x << 14) | y


# Block model

class Slot:
    def __init__(self, tag):
        self.tag = tag
        self.hits = [[] for _ in range(LANES)]
        self.closed = [False] * LANES
        self.flags = 0


class Lane:
    def __init__(self):
        self.has_tag = False
        self.tag = 0
        self.marker_taken = False
        self.jump_pending = False
        self.jump_tag = 0


class Model:
    def __init__(self):
        self.config = {"control": 1, "threshold": 4, "tag_step": 64}
        self.table = [dict() for _ in range(LANES)]
        self.counters = [[0] * 4 for _ in range(LANES)]
        self.lanes = [Lane() for _ in range(LANES)]
        self.slots = []
        self.newest = None
        self.reference = None
        self.events = []
        self.used = None

    def count(self, lane, which):
        self.counters[lane][which] = min(self.counters[lane][which] + 1, 0xFFFF)

    # S1: tag rules, returns the items that go on to S2
    def lane_rules(self, lane, word):
        state = self.lanes[lane]
        f = fields(word)
        kind, tag = f["kind"], f["tag"]
        if kind in (0, 3) or (kind == KIND_CLUSTER and f["reserved"] != 0):
            self.count(lane, FORMAT)
            return []
        if not state.has_tag:
            state.has_tag = True
            state.tag = tag
            state.marker_taken = kind == KIND_MARKER
            state.jump_pending = False
            self.count(lane, IMPLIED)
            return [(3, tag, None), (kind, tag, word)]
        step = (tag - state.tag) & TAG_MASK
        confirmed = state.jump_pending and (tag - state.jump_tag) & TAG_MASK <= min(self.config["tag_step"], 0x7FFF)
        state.jump_pending = False
        if step == 0:
            if state.marker_taken:
                self.count(lane, STALE)
                return []
            state.marker_taken = kind == KIND_MARKER
            return [(kind, tag, word)]
        if step > 0x7FFF:
            self.count(lane, STALE)
            return []
        if step > self.config["tag_step"] and not confirmed:
            self.count(lane, STALE)
            state.jump_pending = True
            state.jump_tag = tag
            return []
        items = []
        if not state.marker_taken or step > 1 or confirmed:
            self.count(lane, IMPLIED)
            items.append((3, tag, None))
        state.tag = tag
        state.marker_taken = kind == KIND_MARKER
        items.append((kind, tag, word))
        return items

    def find(self, tag):
        for slot in self.slots:
            if slot.tag == tag:
                return slot
        return None

    def open_slot(self, tag):
        slot = Slot(tag)
        self.slots.append(slot)
        self.newest = tag
        if self.reference is None:
            self.reference = tag
        return slot

    def close_before(self, lane, match):
        """Closes the lane's open slots in queue order up to the match, or every one without a match."""
        for slot in self.slots:
            if slot is match:
                return
            if not slot.closed[lane]:
                slot.closed[lane] = True
                slot.flags |= 1 << lane

    # S2: slot rules for one item; returns False when the item must wait
    def slot_rules(self, lane, item):
        kind, tag, word = item
        slot = self.find(tag)
        at_tail = all(queued.closed[lane] for queued in self.slots)
        placed = slot is not None or at_tail or later(tag, self.newest)
        if kind == 3:
            # A token between open tags closes nothing, as in the RTL. The lane's next word that
            # matches or is new closes the older slots.
            if placed:
                self.close_before(lane, slot)
            return True
        if (slot is not None and slot.closed[lane]) or not placed:
            self.count(lane, STALE)
            return True
        self.close_before(lane, slot)
        if slot is None:
            if self.newest is not None and not later(tag, self.newest):
                raise RuntimeError(f"lane {lane} opens tag {tag:#06x} behind the newest tag {self.newest:#06x}")

            # A new tag waits while no slot is free or while it lies half the tag space or more
            # beyond the newest event that has left
            if len(self.slots) >= SLOTS or (self.reference is not None and not later(tag, self.reference)):
                return False
            slot = self.open_slot(tag)
        if kind == KIND_CLUSTER:
            if len(slot.hits[lane]) >= 255:
                self.count(lane, TRUNC)
                slot.flags |= 1 << lane
            else:
                slot.hits[lane].append(hit_word(lane, word, self.table, self.config, self.used))
        else:
            slot.closed[lane] = True
        return True

    def release(self):
        while self.slots and all(self.slots[0].closed):
            slot = self.slots.pop(0)
            self.reference = slot.tag
            self.events.append(slot)

    def run(self, streams):
        """streams: per lane, a list of (gap, word). Returns the events that left."""
        pending = [list(stream) for stream in streams]
        waiting = [[] for _ in range(LANES)]
        countdown = [stream[0][0] if stream else 0 for stream in pending]
        cycle = 0
        while any(pending) or any(waiting):
            cycle += 1
            if cycle > 1_000_000:
                raise RuntimeError("model made no progress")
            offered = []
            for lane in range(LANES):
                if waiting[lane]:
                    offered.append((lane, waiting[lane][0]))
                    continue
                if not pending[lane]:
                    continue
                if countdown[lane] > 0:
                    countdown[lane] -= 1
                    continue
                _, word = pending[lane].pop(0)
                if pending[lane]:
                    countdown[lane] = pending[lane][0][0]
                waiting[lane] = self.lane_rules(lane, word)
                if waiting[lane]:
                    offered.append((lane, waiting[lane][0]))
            # Matches first, then new tags in tag order
            def order(entry):
                lane, item = entry
                new = item[0] != 3 and self.find(item[1]) is None
                base = self.newest or 0
                return (new, (item[1] - base) & TAG_MASK, lane)
            for lane, item in sorted(offered, key=order):
                if self.slot_rules(lane, item):
                    waiting[lane].pop(0)
            self.release()
        return self.events

    def register(self, address):
        if address == ID:
            return 0x43504531
        if address == CONTROL:
            return self.config["control"]
        if address == THRESHOLD:
            return self.config["threshold"]
        if address == TAG_STEP:
            return self.config["tag_step"]
        if COUNTER_BASE <= address < COUNTER_BASE + 16:
            offset = address - COUNTER_BASE
            return self.counters[offset // 4][offset % 4]
        if TABLE_BASE <= address < TABLE_BASE + 4 * 512:
            offset = address - TABLE_BASE
            return self.table[offset // 512].get(offset % 512, 0)
        return 0


# Case files

END_TABLE = "f" * 14
END_IN = "f" * 28
END_OUT = "f" * 16
END_REGS = "f" * 12
HEADER = "// generated by model/cpe_model.py, do not edit\n"


def write_case(folder, name, config, table, streams, regs=()):
    model = Model()
    model.config.update(config)
    model.used = set()
    for lane, address, value in table:
        model.table[lane][address] = value
    events = model.run(streams)
    # Entries that the clusters read but the case leaves open are loaded as zero
    table = list(table) + sorted((lane, address, 0) for lane, address in model.used)
    path = os.path.join(folder, name)
    with open(path + "_table.hex", "w") as out:
        out.write(HEADER)
        for key, address in (("control", CONTROL), ("threshold", THRESHOLD), ("tag_step", TAG_STEP)):
            out.write(f"{0xC0:02x}{address:04x}{model.config[key]:08x}\n")
        for lane, address, value in table:
            out.write(f"{lane:02x}{address:04x}{value:08x}\n")
        out.write(END_TABLE + "\n")
    with open(path + "_in.hex", "w") as out:
        out.write(HEADER)
        for lane, stream in enumerate(streams):
            for gap, word in stream:
                if not 0 <= gap <= 0xFF:
                    raise ValueError(f"case {name}: gap {gap} does not fit its 8-bit field")
                out.write(f"{gap:02x}{lane:02x}{word:024x}\n")
        out.write(END_IN + "\n")
    with open(path + "_out.hex", "w") as out:
        out.write(HEADER)
        for slot in events:
            total = sum(len(hits) for hits in slot.hits)
            out.write(f"ee00{slot.tag:04x}{slot.flags:02x}00{total:04x}\n")
            for hits in slot.hits:
                for hit in hits:
                    out.write(f"00000000{hit:08x}\n")
        out.write(END_OUT + "\n")
    if regs:
        with open(path + "_regs.hex", "w") as out:
            out.write(HEADER)
            for address in regs:
                out.write(f"{address:04x}{model.register(address):08x}\n")
            out.write(END_REGS + "\n")
    return model, events


def plain_charges(left, seed, right):
    return [0, 0, 0, left, seed, right, 0, 0, 0]


def cluster_stream(tag, count, row=100, col=100, gap=0):
    words = []
    for index in range(count):
        charges = plain_charges(5 + index % 7, 30, 9 + index % 5)
        words.append((gap, cluster_word(tag, row + index, col + index, charges)))
    return words


def cases(folder):
    written = []

    def case(name, config, table, streams, regs=()):
        write_case(folder, name, config, table, streams, regs)
        written.append(name)

    # Worked example of the specification
    word = cluster_word(7, 100, 200, plain_charges(10, 40, 20))
    case("worked_example", {}, [(0, 0b110110001, 0)],
         [[(0, word), (0, marker_word(7))], [(0, marker_word(7))], [(0, marker_word(7))], [(0, marker_word(7))]])

    # R1: back-to-back reads of different entries
    table = [(1, (0b11011 << 4) | b, table_entry(b & 3, 3 * b - 20, 40 - 5 * b)) for b in range(16)]
    stream = []
    for b in range(16):
        row = (b >> 2) << 7
        col = (b & 3) << 7
        stream.append((0, cluster_word(20, row + 3, col + 5, plain_charges(10, 40, 20))))
    stream.append((0, marker_word(20)))
    case("r1_table_reads", {}, table, [[(0, marker_word(20))], stream, [(0, marker_word(20))], [(0, marker_word(20))]])

    # R3: trace a, five hits then a close marker; trace b, six clusters a lane then an empty event
    zero = []
    streams = [cluster_stream(40, 5) + [(0, marker_word(40)), (0, marker_word(41))]]
    streams += [[(0, marker_word(40)), (0, marker_word(41))] for _ in range(3)]
    case("r3_trace_a", {}, zero, streams)
    streams = [cluster_stream(50, 6, row=10 + 40 * lane) + [(0, marker_word(50)), (0, marker_word(51))] for lane in range(LANES)]
    case("r3_trace_b", {}, zero, streams)

    # R4: one hit one cycle before the head event's last marker
    streams = [[(0, marker_word(60))], [(0, marker_word(60))], [(0, marker_word(60))],
               [(3, cluster_word(60, 8, 9, plain_charges(6, 20, 6))), (0, marker_word(60))]]
    case("r4_prefetch", {}, zero, streams)

    # R5: saturation at the module edges, and a zero-charge window
    table = [(2, (0b11011 << 4) | 0b0000, table_entry(0, -4, -4)),
             (2, (0b11011 << 4) | 0b1111, table_entry(0, 40, 40)),
             (2, (0b00000 << 4) | 0b0101, table_entry(1, 0, 0))]
    stream = [(0, cluster_word(70, 0, 0, plain_charges(10, 40, 20))),
              (0, cluster_word(70, 511, 511, plain_charges(10, 40, 20))),
              (0, cluster_word(70, 200, 200, [0] * 9)),
              (0, marker_word(70))]
    case("r5_saturation", {}, table, [[(0, marker_word(70))], [(0, marker_word(70))], stream, [(0, marker_word(70))]])

    # R6: repeated marker after its event left, kind 11 marker, skipped marker
    counters = [COUNTER_BASE + i for i in range(16)]
    streams = []
    for lane in range(LANES):
        words = cluster_stream(5, 2, row=20 + 60 * lane) + [(0, marker_word(5))]
        if lane == 0:
            words += [(12, marker_word(5))]
        if lane == 1:
            words += cluster_stream(6, 1, row=300) + [(0, marker_word(6, kind=3))]
        else:
            words += cluster_stream(6, 1, row=300) + [(0, marker_word(6))]
        if lane == 2:
            words += cluster_stream(7, 1, row=320)
        else:
            words += cluster_stream(7, 1, row=320) + [(0, marker_word(7))]
        words += [(0, marker_word(8))]
        streams.append(words)
    case("r6_markers", {}, zero, streams, regs=counters)

    # Second review case 5: cluster with the previous tag after the marker
    streams = [cluster_stream(4, 2) + [(0, marker_word(4)), (5, cluster_word(4, 3, 3, plain_charges(5, 30, 5)))]
               + cluster_stream(5, 2, row=150) + [(0, marker_word(5))]]
    streams += [[(0, marker_word(4)), (0, marker_word(5))] for _ in range(3)]
    case("case5_late_cluster", {}, zero, streams, regs=counters)

    # Second review case 6: a far-forward corrupted tag, then a confirmed jump
    streams = [cluster_stream(100, 1) + [(0, marker_word(100 ^ 0x4000))] + cluster_stream(101, 1, row=200)
               + [(0, marker_word(101)), (0, marker_word(300)), (0, marker_word(300))]]
    streams += [[(0, marker_word(100)), (0, marker_word(101)), (0, marker_word(300)), (0, marker_word(300))]
                for _ in range(3)]
    case("case6_far_tag", {}, zero, streams, regs=counters)

    # Model counterexample: one lane jumps far, then sends only markers
    streams = [[(0, marker_word(tag)) for tag in range(200, 206)] + [(30, marker_word(301)), (0, marker_word(302))]
               for _ in range(3)]
    streams.insert(1, [(0, marker_word(200)), (20, marker_word(300)), (0, marker_word(301)), (0, marker_word(302))])
    case("jump_markers", {}, zero, streams, regs=counters)

    # Second review case 4: every slot held by lanes 0, 2 and 3 at any SLOTS from 12 to 32, then lane 1
    # returns with the tag of the 13th event. That is the first event without a slot at SLOTS = 12 and an
    # open one above, so no lane has a word for an older unopened event and the outcome is the same at
    # every SLOTS.
    streams = []
    for lane in range(LANES):
        if lane == 1:
            words = cluster_stream(100, 1, row=50) + [(150, cluster_word(112, 60, 60, plain_charges(5, 30, 5)))]
            words += [(0, marker_word(112))]
            for tag in range(113, 133):
                words += cluster_stream(tag, 1, row=70 + tag % 50) + [(0, marker_word(tag))]
        else:
            words = []
            for tag in range(100, 133):
                words += cluster_stream(tag, 1, row=30 + tag % 50) + [(0, marker_word(tag))]
        words += [(0, marker_word(140))]
        streams.append(words)
    case("case4_slots_full", {}, zero, streams, regs=counters)

    # Latency behind a backlog. The event ahead holds hits of one or two lanes in the banks while
    # the other lanes lag, and then the lagging lanes close it and the next one together.
    markers = [(0, marker_word(tag)) for tag in (201, 202, 203)]
    rounds = [[(0, lead_in(200, lane)), (100, markers)] for lane in range(3)]
    rounds.append([(0, lead_in(200, 3)), (0, [(0, marker_word(201))] + cluster_stream(202, 40, row=400)
                                          + [(0, marker_word(202)), (0, marker_word(203))])])
    markers = [(0, marker_word(tag)) for tag in (204, 205, 206)]
    for lane in range(2):
        rounds[lane].append((330, markers))
    for lane in range(2, 4):
        rounds[lane].append((230, [(0, marker_word(204))] + cluster_stream(205, 24, row=100 * lane)
                            + [(0, marker_word(205)), (0, marker_word(206))]))
    case("latency_backlog", {}, zero, timed(rounds), regs=counters)

    # Latency after a long lag. Lane 3 comes back with the marker of the 12th held event, so 11
    # closed events leave ahead of it (16 events are held at SLOTS = 16). In the second round the
    # held events carry 12 hits each.
    rounds = [[(0, lead_in(300, lane))] for lane in range(LANES)]
    for lane in range(3):
        words = []
        for tag in range(301, 317):
            words += cluster_stream(tag, (2, 1, 3)[lane], row=40 + 60 * lane + tag % 16) + [(0, marker_word(tag))]
        for tag in range(317, 329):
            words += cluster_stream(tag, 4, row=40 + 60 * lane + tag % 16) + [(0, marker_word(tag))]
        rounds[lane].append((10, words))
    rounds[3].append((250, [(0, marker_word(tag)) for tag in range(312, 317)]))
    rounds[3].append((509, [(0, marker_word(328))]))
    case("latency_lag_marker", {}, zero, timed(rounds), regs=counters)

    # Latency with format errors among a lagging lane's markers. The other lanes finish three
    # events, the middle one large, and then the lagging lane sends its three markers. A format
    # error carries the tag of the marker before it (kind 00, then kind 11) or of the one after it,
    # and the last round has none.
    def kind00(tag):
        return (0, cluster_word(tag, 5, 5, plain_charges(4, 20, 4), kind=0))

    def kind11(tag):
        return (0, marker_word(tag, kind=3))

    rounds = [[(0, lead_in(400, lane))] for lane in range(LANES)]
    patterns = [
        (3, lambda t: [(0, marker_word(t)), kind00(t), (0, marker_word(t + 1)), kind00(t + 1),
                       (0, marker_word(t + 2))]),
        (3, lambda t: [(0, marker_word(t)), kind11(t), (0, marker_word(t + 1)), kind11(t + 1),
                       (0, marker_word(t + 2))]),
        (0, lambda t: [(0, marker_word(t)), kind00(t + 1), (0, marker_word(t + 1)), kind11(t + 2),
                       (0, marker_word(t + 2))]),
        (0, lambda t: [(0, marker_word(t)), (0, marker_word(t + 1)), (0, marker_word(t + 2))]),
    ]
    for number, (lagging, pattern) in enumerate(patterns):
        first = 401 + 3 * number
        start = 50 + 200 * number
        for lane in range(LANES):
            if lane == lagging:
                rounds[lane].append((start + 100, pattern(first)))
                continue
            words = []
            for step, count in enumerate((2, 40, 2)):
                words += cluster_stream(first + step, count, row=30 + 100 * lane) + [(0, marker_word(first + step))]
            rounds[lane].append((start, words))
    case("latency_format_errors", {}, zero, timed(rounds), regs=counters)

    # Murphi pipeline model counterexample for a hold on open events: lane 0 is idle while lanes 1 to 3
    # run 36 marker-only events ahead, more than SLOTS at 12, 16 or 32, and then lane 0 sends one
    # marker an event. In the first round lane 0's first marker is also its first word after the
    # reset, and in the second lane 0 waits after a lead-in event that every lane took.
    ahead = [(0, marker_word(tag)) for tag in range(600, 636)]
    again = [(0, marker_word(tag)) for tag in range(651, 687)]
    streams = [[(200, marker_word(600))] + ahead[1:] + lead_in(650, 0) + [(200, marker_word(651))] + again[1:]]
    streams += [ahead + lead_in(650, lane) + again for lane in range(1, LANES)]
    case("hold_open_idle_lane", {}, zero, streams, regs=counters)

    # Murphi message model counterexample for the same hold: lane 1 sends one cluster and nothing else
    # until every lane sends the event's marker, first right after the reset and then once more
    # with every lane started.
    streams = [[(40, marker_word(800)), (99, marker_word(801))] for _ in range(LANES)]
    streams[1] = [(0, cluster_word(800, 44, 55, plain_charges(7, 30, 12))), (39, marker_word(800)),
                  (59, cluster_word(801, 66, 77, plain_charges(12, 30, 7))), (39, marker_word(801))]
    case("hold_open_one_cluster", {}, zero, streams, regs=counters)

    # Token between open tags: lanes 1 to 3 skip event 11, so 10 and 12 are open when lane 0, still
    # in event 10, sends a cluster of 11. Its implied marker leaves S2 without closing slot 10, the
    # cluster is stale, and slot 10 waits through 200 idle cycles for lane 0's next word, whose own
    # implied marker closes it. In the second round lane 0 also sends the marker of 21, so its next
    # word carries no implied marker and closes slot 20 itself.
    def between(base, marker):
        words = [(0, cluster_word(base, 30, 40, plain_charges(6, 30, 9))),
                 (30, cluster_word(base + 1, 31, 41, plain_charges(8, 30, 6)))]
        words += [(0, marker_word(base + 1))] if marker else []
        words += [(200, cluster_word(base + 2, 32, 42, plain_charges(9, 30, 5))), (0, marker_word(base + 2)),
                  (0, marker_word(base + 3))]
        rounds = [words]
        for lane in range(1, LANES):
            rounds.append(cluster_stream(base, 1, row=100 * lane) + [(0, marker_word(base))]
                          + cluster_stream(base + 2, 1, row=100 * lane + 1) + [(0, marker_word(base + 2)),
                                                                               (120, marker_word(base + 3))])
        return rounds

    first, second = between(10, False), between(20, True)
    streams = timed([[(0, first[lane]), (300, second[lane])] for lane in range(LANES)])
    case("token_between_open_tags", {}, zero, streams, regs=counters)

    # Different new tags on two lanes in one cycle, for each pair of lanes. Every lane ends an
    # event with the same marker in the same cycle, and then the two lanes alone bring clusters of
    # two later tags, each behind an implied marker, so both words load S2 together while the
    # other lanes are idle. The older tag opens first, and the later word closes it with its lane's
    # flag. The OR of the two new tags is a third tag, which shows a slot opened for both at once.
    def pair_round(base, older_lane, newer_lane, start):
        older, newer = base + 2, base + 3
        segments = [[(start, lead_in(base, lane))] for lane in range(LANES)]
        for lane in range(LANES):
            if lane == older_lane:
                words = cluster_stream(older, 1, row=60) + [(0, marker_word(older)), (0, marker_word(newer))]
                segments[lane].append((start + 40, words))
            elif lane == newer_lane:
                segments[lane].append((start + 40, cluster_stream(newer, 1, row=70) + [(0, marker_word(newer))]))
            else:
                segments[lane].append((start + 80, [(0, marker_word(older)), (0, marker_word(newer))]))
        return segments

    streams = [[] for _ in range(LANES)]
    for number, (older_lane, newer_lane) in enumerate(((0, 1), (2, 0), (0, 3), (1, 2), (3, 1), (2, 3))):
        for lane, segments in enumerate(pair_round(0x0A03 + 8 * number, older_lane, newer_lane, 140 * number)):
            streams[lane] += segments
    case("pair_new_tags", {}, zero, timed(streams), regs=counters)

    # Streams more than half the tag space apart, with TAG_STEP at its limit. Lane 3 keeps B+1000
    # open with one cluster while the other lanes close B+1000 and B+15000 and bring B+45000, which
    # lies too far beyond B, the newest event that has left, and waits in S2. Lane 3 comes back with
    # B+20000, which the others skipped. Its implied marker closes B+1000 and B+15000 with lane 3's
    # flag, B+20000 opens ahead of B+45000 and leaves flagged for lanes 0 to 2, and B+60000 waits in
    # turn until lane 3's marker lets B+45000 leave. The tags wrap past 65535.
    base = 10000
    skipped = base + 20000
    held = [(base + offset) & TAG_MASK for offset in (1000, 15000, 45000, 60000)]
    after = [(base + offset) & TAG_MASK for offset in range(60001, 60005)]
    streams = []
    for lane in range(LANES):
        if lane == 3:
            segments = [(0, lead_in(base, lane) + cluster_stream(held[0], 1, row=300)),
                        (130, cluster_stream(skipped, 1, row=310) + [(0, marker_word(skipped))]),
                        (260, [(0, marker_word(held[2])), (0, marker_word(held[3]))])]
        else:
            words = lead_in(base, lane)
            for tag in held:
                words += cluster_stream(tag, 1, row=100 + 50 * lane) + [(0, marker_word(tag))]
            segments = [(0, words), (260, [])]
        for tag in after:
            segments[-1][1].extend(cluster_stream(tag, 1, row=200 + 50 * lane) + [(0, marker_word(tag))])
        streams.append(segments)
    case("tag_span", {"tag_step": 0x7FFF}, zero, timed(streams), regs=counters)

    return written


def lead_in(tag, lane):
    """One cluster and the marker of an event that every lane takes before the case proper."""
    return cluster_stream(tag, 1, row=20 + 50 * lane) + [(0, marker_word(tag))]


def timed(lanes):
    """Streams from segments (start cycle, words): each segment's first word waits until its start."""
    streams = []
    for segments in lanes:
        stream = []
        free = 0
        for start, words in segments:
            for index, (gap, word) in enumerate(words):
                if index == 0:
                    gap = max(gap, start - free)
                stream.append((gap, word))
                free += gap + 1
        streams.append(stream)
    return streams


# Self-test

def selftest(wrong=False):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got:#x}, expected {want:#x}")

    config = {"control": 1, "threshold": 4, "tag_step": 64}
    table = [dict() for _ in range(LANES)]
    example = cluster_word(7, 100, 200, plain_charges(10, 40, 20))
    address = table_address(fields(example)["charges"], 100, 200, 4)
    expect("worked example address", address, (0b11011 << 4) | 0b0001)
    table[0][address] = 0
    want_x = 6405 if wrong else 6404
    expect("worked example hit", hit_word(0, example, table, config), (want_x << 14) | 3200)

    table[3][address] = table_entry(2, -4, 7)
    expect("offsets and error", hit_word(3, example, table, config), (3 << 30) | (2 << 28) | (6400 << 14) | 3207)

    corner = cluster_word(7, 0, 0, plain_charges(10, 40, 20))
    table[1][(0b11011 << 4)] = table_entry(0, -200, -4)
    expect("clipped at zero", hit_word(1, corner, table, config), (1 << 30) | (3 << 28) | (0 << 14) | 0)

    empty = cluster_word(7, 3, 3, [0] * 9)
    table[0][0] = table_entry(1, 0, 0)
    expect("zero charge", hit_word(0, empty, table, config), (3 << 28) | (96 << 14) | 96)

    model = Model()
    model.table[0][0b110110001] = 0
    streams = [[(0, example), (0, marker_word(7)), (0, marker_word(7))]] + [[(0, marker_word(7))] for _ in range(3)]
    events = model.run(streams)
    expect("one event", len(events), 1)
    expect("repeated marker counted stale", model.counters[0][STALE], 1)

    for failure in failures:
        print("MISMATCH", failure)
    if failures:
        return 1
    print("selftest passed: worked example, offsets, clipping, zero charge, repeated marker")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--wrong", action="store_true",
                        help="with --selftest, expect a wrong x in the worked example, which must fail")
    parser.add_argument("--cases", metavar="FOLDER", help="write the directed case files into FOLDER")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.wrong)
    if arguments.cases:
        for name in cases(arguments.cases):
            print("wrote", name)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
