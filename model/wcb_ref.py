#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# wcb_ref.py    Transaction-level reference model and traffic checker
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

# ============================================================================
# Line addressing
# ============================================================================

ADDRESS_BITS = 30
LINE_BYTES = 64
WAYS = 4

# Set fold per size: the set bits next to the bank bit, XOR one vector for
# every set high address bit from FOLD_FROM up, chosen by bit number.
FOLD_VECTORS = {16: (0b0001, 0b0010, 0b0100, 0b1000, 0b1111), 8: (0b001, 0b010, 0b100, 0b111)}
SET_BITS = {16: 4, 8: 3}
FOLD_FROM = {16: 5, 8: 4}


def fold(address, sets, vectors=None):
    vectors = vectors or FOLD_VECTORS[sets]
    value = 0
    for bit in range(FOLD_FROM[sets], ADDRESS_BITS):
        if (address >> bit) & 1:
            value ^= vectors[bit % len(vectors)]
    return value


def line_index(address, sets=8, vectors=None):
    """Return (bank, set, tag) of a line address."""
    set_mask = (1 << SET_BITS[sets]) - 1
    set_number = ((address >> 1) & set_mask) ^ fold(address, sets, vectors)
    return address & 1, set_number, address >> FOLD_FROM[sets]


def rebuild_address(tag, bank, set_number, sets=8, vectors=None):
    """Inverse of line_index: the set bits of the address follow from the tag."""
    high = tag << FOLD_FROM[sets]
    return high | (set_number ^ fold(high, sets, vectors)) << 1 | bank


# ============================================================================
# Traffic file
# ============================================================================

@dataclass
class Beat:
    edge: int
    stream: int
    address: int
    mask: int
    pattern: int


@dataclass
class Snoop:
    address: int
    edge: int = -1
    anchor: str = ""
    anchor_address: int = 0
    offset: int = 0


@dataclass
class Traffic:
    sets: int = 8
    round_trip: int = 40
    fill_lead: int = 0
    memory: int = 0
    beats: list = field(default_factory=list)
    snoops: list = field(default_factory=list)
    delays: dict = field(default_factory=dict)


ANCHORS = ("go", "gowp", "fill", "rdown", "itomwr", "dirtyevict", "response")


def parse_number(text):
    return int(text, 0)


def read_traffic(path):
    traffic = Traffic()
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].split()
            if not text:
                continue
            where = f"{path}:{number}"
            keyword = text[0]
            try:
                if keyword == "set" and len(text) == 3:
                    name, value = text[1], parse_number(text[2])
                    if name not in ("sets", "round_trip", "fill_lead", "memory"):
                        raise ValueError(f"unknown setting {name}")
                    setattr(traffic, name, value)
                elif keyword == "beat" and len(text) == 6:
                    edge, stream, address, mask, pattern = (parse_number(t) for t in text[1:])
                    traffic.beats.append(Beat(edge, stream, address, mask, pattern))
                elif keyword == "snoop" and len(text) == 3:
                    traffic.snoops.append(Snoop(parse_number(text[2]), edge=parse_number(text[1])))
                elif keyword == "snoop" and len(text) == 6 and text[2] == "after":
                    if text[3] not in ANCHORS:
                        raise ValueError(f"unknown event {text[3]}")
                    traffic.snoops.append(Snoop(parse_number(text[1]), anchor=text[3],
                                                anchor_address=parse_number(text[4]),
                                                offset=parse_number(text[5])))
                elif keyword == "delay" and len(text) == 4:
                    go_extra, fill_extra = parse_number(text[2]), parse_number(text[3])
                    if fill_extra - traffic.fill_lead > go_extra:
                        raise ValueError("fill after its GO")
                    traffic.delays[parse_number(text[1])] = (go_extra, fill_extra)
                else:
                    raise ValueError("unrecognised line")
            except ValueError as error:
                raise SystemExit(f"{where}: {error}: {raw.strip()}")
    if not 0 <= traffic.fill_lead < traffic.round_trip:
        raise SystemExit(f"{path}: fill_lead must be below round_trip")
    if traffic.sets not in (8, 16):
        raise SystemExit(f"{path}: sets must be 8 or 16")
    for beat in traffic.beats:
        if not 0 <= beat.stream < 16 or not 0 <= beat.address < 1 << ADDRESS_BITS:
            raise SystemExit(f"{path}: beat out of range: {beat}")
        if not 0 < beat.mask < 1 << LINE_BYTES:
            raise SystemExit(f"{path}: beat mask must be nonzero and 64 bits: {beat}")
    traffic.beats.sort(key=lambda beat: beat.edge)
    return traffic


def initial_byte(memory, address, byte):
    return (memory + 7 * address + byte) & 0xFF


# ============================================================================
# Block and host, cycle by cycle at the nominal latencies
# ============================================================================

@dataclass
class Entry:
    state: str
    address: int
    stream: int
    sequence: int
    mask: int = 0
    data: list = field(default_factory=lambda: [0] * LINE_BYTES)
    ready_cycle: int = 0
    kind: str = ""
    sent: bool = False
    fill_pending: bool = False
    filled: bool = False
    fill_taken: bool = False
    evict_sent: bool = False
    read_pending: bool = False
    release_cycle: int = 0


class Simulation:
    """One run. request_delay and snoop_delay shift the block's own latencies
    so that a counter can be judged timing dependent."""

    def __init__(self, traffic, request_delay=0, snoop_delay=0):
        self.traffic = traffic
        self.request_delay = request_delay
        self.snoop_delay = snoop_delay
        self.sets = traffic.sets
        self.entries = {}
        self.order = {}
        self.memory = {}
        self.counters = dict.fromkeys(
            ("accepted_beats", "accepted_lines", "retired_lines", "request_rdown",
             "request_itomwr", "request_dirtyevict", "snoop_hits", "snoop_forwards",
             "replays", "snoops"), 0)
        self.release_order = {}
        self.pending_beats = list(traffic.beats)
        self.head = None
        self.snoop_port = []
        self.snoop_queue = []
        self.fill_queue = []
        self.reply_port = []
        self.host_events = []
        self.host_snoops = [s for s in traffic.snoops if not s.anchor]
        self.anchored = [s for s in traffic.snoops if s.anchor]
        self.snoop_wait = set()
        self.pull_wait = set()
        self.forward_reads = []
        self.fill_in_m = None
        self.problems = []
        self.allocations = {}
        self.delays = dict(traffic.delays)
        self.cycle = 0
        self.release_pick = None
        self.pass_cycle = {}

    # ------------------------------------------------------------------
    # helpers
    # ------------------------------------------------------------------

    def way_of(self, address):
        for key, entry in self.entries.items():
            if entry.address == address:
                return key
        return None

    def free_way(self, address):
        bank, set_number, _ = line_index(address, self.sets)
        for way in range(WAYS):
            key = (bank, set_number, way)
            if key not in self.entries:
                return key
        return None

    def token_holder(self, key):
        """The token passes to the next line of a stream one cycle after a
        release or forward (specification, section 4.4)."""
        entry = self.entries[key]
        queue = self.order.get(entry.stream, [])
        passing = self.pass_cycle.get(entry.stream) == self.cycle - 1
        return bool(queue) and queue[0] == key and not passing

    def read_memory(self, address):
        return self.memory.setdefault(
            address, [initial_byte(self.traffic.memory, address, i) for i in range(LINE_BYTES)])

    def leave_order(self, key):
        entry = self.entries[key]
        self.order[entry.stream].remove(key)
        self.pass_cycle[entry.stream] = self.cycle
        self.release_order.setdefault(entry.stream, []).append(entry.address)

    def retire(self, key):
        del self.entries[key]
        self.counters["retired_lines"] += 1

    def host_event(self, name, address, cycle):
        for snoop in list(self.anchored):
            if snoop.anchor == name and snoop.anchor_address == address:
                self.anchored.remove(snoop)
                self.host_snoops.append(Snoop(snoop.address, edge=cycle + snoop.offset))

    def write_back(self, entry):
        self.memory[entry.address] = list(entry.data)

    # ------------------------------------------------------------------
    # one clock cycle; edge `cycle` closes it
    # ------------------------------------------------------------------

    def step(self, cycle):
        self.cycle = cycle
        snoop_line = self.snoop_queue[0][0] if self.snoop_queue and \
            self.snoop_queue[0][1] <= cycle - self.snoop_delay else None
        snoop_key = self.way_of(snoop_line) if snoop_line is not None else None
        waiting = snoop_key is not None and self.entries[snoop_key].state == "owned" and \
            self.entries[snoop_key].kind == "RdOwn" and not self.entries[snoop_key].filled and \
            self.token_holder(snoop_key)

        # A snoop that hits the line taking its stream's token in this cycle
        # waits one cycle, because the token it would read is stale.
        token_taker = snoop_key is not None and any(
            self.pass_cycle.get(stream) == cycle - 1 and queue and queue[0] == snoop_key
            for stream, queue in self.order.items())

        # The lowest ready line is picked one cycle ahead and released in the
        # next cycle if it is still ready. Only the snoop at the head of the
        # queue for that same line holds it back, from the snoop's nominal
        # lookup cycle, also in the runs that delay the lookup.
        head_line = self.snoop_queue[0][0] if self.snoop_queue and self.snoop_queue[0][1] <= cycle else None
        candidates = sorted(key for key, e in self.entries.items()
                            if e.state == "owned" and self.token_holder(key)
                            and (e.kind == "ItoMWr" or e.fill_taken))
        releasing = [self.release_pick] if self.release_pick in candidates and \
            self.entries[self.release_pick].address != head_line else []
        ready = [key for key in candidates if key != self.release_pick]
        self.release_pick = ready[0] if ready else None

        # O: one request per cycle, lowest CQID first. A DirtyEvict is picked
        # in M from the registered released state, so O sends it two cycles
        # after the release, and a snoop in the cycle between forwards the
        # line before any DirtyEvict counts as sent.
        pick = None
        for key in sorted(self.entries):
            e = self.entries[key]
            if (e.state == "open" and not e.sent and not e.fill_pending and e.ready_cycle <= cycle) or \
               (e.state == "released" and e.kind == "RdOwn" and not e.evict_sent and
                e.release_cycle + 2 + self.request_delay <= cycle):
                pick = key
                break
        if pick is not None:
            e = self.entries[pick]
            if e.state == "open":
                e.sent = True
                e.kind = "ItoMWr" if e.mask == (1 << LINE_BYTES) - 1 else "RdOwn"
                e.fill_pending = e.kind == "RdOwn"
                opcode = e.kind
            else:
                e.evict_sent = True
                opcode = "DirtyEvict"
            self.counters["request_" + opcode.lower()] += 1
            self.host_events.append((cycle + 1, "request", opcode, pick, e.address))

        # snoop lookup
        if snoop_line is not None and not waiting and not token_taker:
            self.snoop_queue.pop(0)
            self.host_events.append((cycle + 1, "response", None, None, snoop_line))
            forwarded = False
            if snoop_key is not None:
                self.counters["snoop_hits"] += 1
                e = self.entries[snoop_key]
                if e.state == "owned" and self.token_holder(snoop_key):
                    self.leave_order(snoop_key)
                    self.forward_reads.append((cycle, list(e.data), e.address))
                    forwarded = True
                    self.counters["snoop_forwards"] += 1
                    self.retire(snoop_key)
                elif e.state == "owned":
                    e.state, e.sent, e.filled, e.fill_taken, e.kind = "open", False, False, False, ""
                    self.counters["replays"] += 1
                elif e.state == "released":
                    self.forward_reads.append((cycle, list(e.data), e.address))
                    forwarded = True
                    self.counters["snoop_forwards"] += 1
                    if e.evict_sent or pick == snoop_key:
                        e.state = "drain"
                    else:
                        self.retire(snoop_key)
            if not forwarded:
                self.snoop_wait.discard(snoop_line)

        for key in releasing:
            if key in self.entries and self.entries[key].state == "owned":
                self.leave_order(key)
                e = self.entries[key]
                e.state = "released"
                e.read_pending = e.kind == "ItoMWr"
                e.release_cycle = cycle

        # GO and GO_WritePull sampled at the previous edge
        for reply in [r for r in self.reply_port if r[0] == cycle - 1]:
            self.reply_port.remove(reply)
            _, opcode, key = reply
            e = self.entries.get(key)
            if e is None:
                self.problems.append(f"cycle {cycle}: {opcode} for a free CQID")
                continue
            if opcode == "GO":
                e.state = "owned"
            elif e.state == "open":
                e.state = "owned"
            elif e.state == "released":
                e.read_pending = True
                e.release_cycle = cycle
            elif e.state == "drain":
                self.pull_wait.discard(e.address)
                self.retire(key)

        # M: the fill taken at T in the previous cycle
        if self.fill_in_m is not None:
            key, data = self.fill_in_m
            e = self.entries.get(key)
            if e is not None:
                e.fill_pending = False
                if e.state == "owned" or (e.state == "open" and e.sent):
                    for i in range(LINE_BYTES):
                        if not (e.mask >> i) & 1:
                            e.data[i] = data[i]
                    e.filled = True
            self.fill_in_m = None

        # T: a fill ahead of the head beat
        next_fill = None
        took_fill = False
        if self.fill_queue and self.fill_queue[0][0] < cycle:
            _, key, data = self.fill_queue[0]
            e = self.entries.get(key)
            holder_waits = waiting and snoop_key == key
            if e is not None and (e.address != snoop_line or holder_waits):
                self.fill_queue.pop(0)
                took_fill = True
                if e.state == "open" and not e.sent:
                    e.fill_pending = False
                else:
                    next_fill = (key, data)
                    # the fill-pending bit clears at T: a release is picked from
                    # the next cycle and applied after the fill's M cycle
                    e.fill_taken = e.state == "owned" or e.sent
        # a fill held at T by a snoop holds the beat too
        if self.fill_queue:
            took_fill = True
        if self.head is not None and not took_fill and self.head.address != snoop_line:
            beat = self.head
            key = self.way_of(beat.address)
            proceed = False
            if key is not None:
                e = self.entries[key]
                proceed = e.stream == beat.stream and e.state in ("open", "owned") and key not in releasing
            else:
                key = self.free_way(beat.address)
                if key is not None:
                    self.allocations[beat.stream] = self.allocations.get(beat.stream, 0) + 1
                    self.entries[key] = Entry("open", beat.address, beat.stream,
                                              self.allocations[beat.stream],
                                              ready_cycle=cycle + 2 + self.request_delay)
                    self.order.setdefault(beat.stream, []).append(key)
                    self.counters["accepted_lines"] += 1
                    proceed = True
            if proceed:
                e = self.entries[key]
                for i in range(LINE_BYTES):
                    if (beat.mask >> i) & 1:
                        e.data[i] = (beat.pattern + i) & 0xFF
                e.mask |= beat.mask
                self.head = None

        self.fill_in_m = next_fill

        # d2h_data, snoop data first. Forwards of two streams can look up in
        # consecutive cycles, so their reads queue.
        if self.forward_reads and self.forward_reads[0][0] < cycle:
            _, data, address = self.forward_reads.pop(0)
            self.memory[address] = data
            self.snoop_wait.discard(address)
        else:
            for key, e in sorted(self.entries.items()):
                if e.state == "released" and e.read_pending and e.release_cycle < cycle:
                    self.write_back(e)
                    self.pull_wait.discard(e.address)
                    self.retire(key)
                    break

        # ingress: next beat at its edge, if the head has moved on
        if self.head is None and self.pending_beats and self.pending_beats[0].edge <= cycle:
            self.head = self.pending_beats.pop(0)
            self.counters["accepted_beats"] += 1

        # snoops enter the queue one cycle after sampling
        self.snoop_queue.extend((line, cycle + 1) for line, edge in self.snoop_port if edge == cycle - 1)
        self.snoop_port = [(line, edge) for line, edge in self.snoop_port if edge != cycle - 1]
        self.host(cycle)

    # ------------------------------------------------------------------
    # host: answers after the round trip, keeps its contract
    # ------------------------------------------------------------------

    def host(self, cycle):
        order = {"request": 0, "fill": 1, "reply": 2, "response": 3}
        for event in sorted([ev for ev in self.host_events if ev[0] == cycle], key=lambda ev: order[ev[1]]):
            self.host_events.remove(event)
            _, kind, opcode, key, address = event
            if kind == "request":
                self.host_event(opcode.lower(), address, cycle)
                go_extra, fill_extra = self.delays.pop(address, (0, 0))
                go_edge = cycle + self.traffic.round_trip + go_extra
                self.host_events.append((go_edge, "reply", opcode, key, address))
                if opcode == "RdOwn":
                    fill_edge = cycle + self.traffic.round_trip + fill_extra - self.traffic.fill_lead
                    self.host_events.append((max(fill_edge, cycle + 1), "fill", opcode, key, address))
            elif kind == "fill":
                self.fill_queue.append((cycle, key, self.read_memory(address)))
                self.host_event("fill", address, cycle)
            elif kind == "reply":
                if address in self.snoop_wait:
                    self.host_events.append((cycle + 1, kind, opcode, key, address))
                    continue
                if opcode == "RdOwn":
                    self.reply_port.append((cycle, "GO", key))
                    self.host_event("go", address, cycle)
                else:
                    self.pull_wait.add(address)
                    self.reply_port.append((cycle, "GO_WritePull", key))
                    self.host_event("gowp", address, cycle)
            elif kind == "response":
                self.host_event("response", address, cycle)
        for snoop in sorted([s for s in self.host_snoops if s.edge == cycle], key=lambda s: s.address):
            self.host_snoops.remove(snoop)
            if snoop.address in self.pull_wait or snoop.address in self.snoop_wait:
                snoop.edge += 1
                self.host_snoops.append(snoop)
                continue
            self.snoop_wait.add(snoop.address)
            self.snoop_port.append((snoop.address, cycle))
            self.counters["snoops"] += 1

    def idle(self):
        return not (self.entries or self.pending_beats or self.head or self.snoop_port or
                    self.snoop_queue or self.fill_queue or self.reply_port or self.host_events or
                    self.host_snoops or self.forward_reads or self.fill_in_m)

    def run(self, limit=200000):
        cycle = 0
        while cycle < limit:
            self.step(cycle)
            cycle += 1
            if self.idle() and not self.anchored:
                break
        else:
            raise SystemExit(f"traffic did not finish within {limit} cycles")
        if self.anchored:
            self.problems.append("snoops anchored to events that never happened: "
                                 + ", ".join(f"{s.anchor} {s.address:#x}" for s in self.anchored))
        return cycle


# ============================================================================
# Report
# ============================================================================

COUNTER_NAMES = (
    ("accepted_beats", "ACCEPTED_BEATS"),
    ("accepted_lines", "ACCEPTED_LINES"),
    ("retired_lines", "RETIRED_LINES"),
    ("lines_in_flight", "LINES_IN_FLIGHT"),
    ("request_rdown", "REQ_RDOWN"),
    ("request_itomwr", "REQ_ITOMWR"),
    ("request_dirtyevict", "REQ_DIRTYEVICT"),
    ("snoop_hits", "SNOOP_HITS"),
    ("snoop_forwards", "SNOOP_FORWARDS"),
    ("replays", "REPLAYS"),
    ("snoops", "SNOOPS"),
)


def expected_memory(traffic):
    """Beats applied in order over the initial image: a correct block loses
    no accepted byte and writes no host byte over a newer one."""
    image = {}
    for beat in traffic.beats:
        line = image.setdefault(beat.address,
                                [initial_byte(traffic.memory, beat.address, i) for i in range(LINE_BYTES)])
        for i in range(LINE_BYTES):
            if (beat.mask >> i) & 1:
                line[i] = (beat.pattern + i) & 0xFF
    return image


def report(path):
    traffic = read_traffic(path)
    runs = []
    for request_delay in (0, 1):
        for snoop_delay in (0, 1):
            simulation = Simulation(traffic, request_delay, snoop_delay)
            cycles = simulation.run()
            simulation.counters["lines_in_flight"] = len(simulation.entries)
            runs.append((simulation, cycles))
    failures = [problem for simulation, _ in runs for problem in simulation.problems]
    image = expected_memory(traffic)
    for simulation, _ in runs:
        for address, line in image.items():
            if simulation.memory.get(address) != line:
                failures.append(f"line {address:#09x}: simulated memory differs from the beats")
    for simulation, _ in runs:
        if simulation.counters["snoop_hits"] > simulation.counters["snoops"]:
            failures.append("SNOOP_HITS above SNOOPS")
    order_varies = any(simulation.release_order != runs[0][0].release_order for simulation, _ in runs)

    print(f"traffic {path}")
    print(f"sets_per_bank {traffic.sets}")
    print("memory")
    for address in sorted(image):
        bank, set_number, _ = line_index(address, traffic.sets)
        text = "".join(f"{byte:02x}" for byte in reversed(image[address]))
        print(f"  {address:#09x} bank {bank} set {set_number:2d} {text}")
    print("counters")
    for key, name in COUNTER_NAMES:
        values = sorted({simulation.counters[key] for simulation, _ in runs})
        if len(values) == 1:
            print(f"  {name:<16} {values[0]}")
        else:
            # the nominal run first: the testbench compares with it exactly
            nominal = runs[0][0].counters[key]
            print(f"  {name:<16} {nominal} nominal, {values[0]}..{values[-1]} timing dependent")
    print("release order" + (" (timing dependent, nominal run)" if order_varies else ""))
    for stream in sorted(runs[0][0].release_order):
        lines = " ".join(f"{a:#x}" for a in runs[0][0].release_order[stream])
        print(f"  stream {stream:2d} {lines}")
    for failure in failures:
        print(f"ERROR {failure}")
    return 1 if failures else 0


# ============================================================================
# Self-test
# ============================================================================

WINDOW = {16: 8, 8: 4}


def window_counts(sets, spacing_bits, start, vectors=None):
    """Largest number of lines in one {bank, set} when 16 streams, buffers
    2^spacing_bits lines apart, each have WINDOW lines from start in flight."""
    counts = {}
    for stream in range(16):
        for offset in range(WINDOW[sets]):
            bank, set_number, _ = line_index((stream << spacing_bits) + start + offset, sets, vectors)
            counts[bank, set_number] = counts.get((bank, set_number), 0) + 1
    return max(counts.values())


def window_starts(sets, spacing_bits):
    """The fold is linear, so two windows with equal low start bits (below
    the window length) and equal carry length above them differ only by one
    XOR that moves every line alike. One start per such class covers all."""
    length = WINDOW[sets]
    starts = set()
    for carry in range(spacing_bits):
        for low in range(length):
            start = length * ((1 << carry) - 1) + low
            if start + length - 1 < 1 << spacing_bits:
                starts.add(start)
    return sorted(starts)


def self_test(vectors):
    failures = []

    # fold and address rebuild
    samples = list(range(0, 1 << 12, 37)) + [(1 << 30) - 1, 0x2AAAAAAA, 0x15555555]
    for sets in (16, 8):
        chosen = vectors if sets == 16 else None
        for address in samples:
            other = 0x3FFFFFC0
            if fold(address ^ other, sets, chosen) != fold(address, sets, chosen) ^ fold(other, sets, chosen):
                failures.append(f"fold not linear at {address:#x}, {sets} sets")
            bank, set_number, tag = line_index(address, sets, chosen)
            if bank != address & 1 or rebuild_address(tag, bank, set_number, sets, chosen) != address:
                failures.append(f"address {address:#x} not rebuilt at {sets} sets")

    # window classes against full enumeration at small spacings
    for sets in (16, 8):
        chosen = vectors if sets == 16 else None
        for bits in range(5, 10):
            every = range(0, (1 << bits) - WINDOW[sets] + 1)
            full = max(window_counts(sets, bits, s, chosen) for s in every)
            classes = max(window_counts(sets, bits, s, chosen) for s in window_starts(sets, bits))
            if full != classes:
                failures.append(f"window classes miss the worst window at 2^{bits}, {sets} sets")

    # one snoop that hits and one that misses
    traffic = Traffic(round_trip=20)
    traffic.beats.append(Beat(0, 0, 0x400, 0xFF00, 0x30))
    traffic.snoops.append(Snoop(0x400, anchor="go", anchor_address=0x400))
    traffic.snoops.append(Snoop(0x840, edge=3))
    for request_delay in (0, 1):
        for snoop_delay in (0, 1):
            simulation = Simulation(traffic, request_delay, snoop_delay)
            simulation.run()
            counts = (simulation.counters["snoops"], simulation.counters["snoop_hits"])
            if counts != (2, 1):
                failures.append(f"snoops and hits {counts} for one hit and one miss, "
                                f"delays {request_delay} and {snoop_delay}")

    # 16 streams at every power-of-two spacing
    print("spacing  16 sets, 8-line windows  8 sets, 4-line windows")
    for bits in range(5, 26):
        worst = {}
        for sets in (16, 8):
            chosen = vectors if sets == 16 else None
            start = max(window_starts(sets, bits), key=lambda s: window_counts(sets, bits, s, chosen))
            worst[sets] = (window_counts(sets, bits, start, chosen), start)
            if worst[sets][0] > 4:
                failures.append(f"{worst[sets][0]} lines in one bank and set at spacing 2^{bits}, "
                                f"{sets} sets, window from line {start}")
        print(f"2^{bits:<6} {worst[16][0]:8d} (from line {worst[16][1]:5d})"
              f" {worst[8][0]:8d} (from line {worst[8][1]:5d})")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Villarrica-WCB reference model")
    parser.add_argument("traffic", nargs="?", help="traffic file")
    parser.add_argument("--self-test", action="store_true", help="check the hash and the model")
    parser.add_argument("--vectors", help="five comma-separated set fold vectors (16 sets) for the self-test")
    arguments = parser.parse_args()
    vectors = None
    if arguments.vectors:
        vectors = tuple(parse_number(v) for v in arguments.vectors.split(","))
        if len(vectors) != 5:
            parser.error("--vectors takes five values")
    if arguments.self_test:
        return self_test(vectors)
    if not arguments.traffic:
        parser.error("a traffic file or --self-test is needed")
    return report(arguments.traffic)


if __name__ == "__main__":
    sys.exit(main())
