#!/usr/bin/env python3

import argparse
import os
import random
import sys

# Directed cases must not depend on the entry count, which the plan sets between 48 and 64,
# so the model runs them with the smallest and refuses any case that would reach the capacity
# flush threshold.
ENTRIES = 48
FREE_THRESHOLD = 8
WAIT_SLOTS = 8
FULL_MASK = (1 << 64) - 1
CONFIG_LINE = (1 << 40) - 1

RELEASED = 0
HIT = 1
BLOCKED = 2


class Entry:
    def __init__(self, number, line, stream, strict, order):
        self.number = number
        self.line = line
        self.stream = stream
        self.strict = strict
        self.order = order          # allocation order
        self.mask = 0
        self.data = [0] * 64
        self.open = True
        self.writes = 0

    def merge(self, be, data):
        for k in range(64):
            if (be >> k) & 1:
                self.data[k] = (data >> (8 * k)) & 0xFF
        self.mask |= be
        self.writes += 1

    def data_word(self):
        word = 0
        for k in range(64):
            if (self.mask >> k) & 1:
                word |= self.data[k] << (8 * k)
        return word


class Line:
    """A line as it leaves the east ports."""

    def __init__(self, entry):
        self.line = entry.line
        self.stream = entry.stream
        self.mask = entry.mask
        self.opcode = 1 if entry.mask == FULL_MASK else 0
        self.data = entry.data_word()
        self.writes = entry.writes
        self.tag = entry.number

    def key(self):
        return (self.line, self.stream, self.opcode, self.mask, self.data)

    def __repr__(self):
        return "Line(%010x s%d op%d mask=%016x writes=%d)" % (
            self.line, self.stream, self.opcode, self.mask, self.writes)


class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.combine = True
        self.timeout = 64
        self.strict = 0xFFFF
        self.entries = []           # pending entries, in allocation order
        self.order = 0
        self.lines = []             # lines that left, in leaving order
        self.waiters = []           # (lookup id, entry) holding a wait slot
        self.responses = {}         # id -> list of statuses in order

    # ENTRY QUERIES
    def free_count(self):
        return ENTRIES - len(self.entries)

    def lowest_free(self):
        used = {e.number for e in self.entries}
        for number in range(ENTRIES):
            if number not in used:
                return number
        return None

    def tail(self, line):
        found = [e for e in self.entries if e.line == line]
        return found[-1] if found else None

    def stream_youngest(self, stream):
        found = [e for e in self.entries if e.stream == stream]
        return found[-1] if found else None

    def request_flush(self, entry):
        entry.open = False
        if entry.strict:
            for older in self.entries:
                if older.order < entry.order and older.stream == entry.stream:
                    older.open = False

    # WRITES
    def write(self, address, be, data, stream):
        line = address >> 6
        if line == CONFIG_LINE:
            self.configure(be, data)
            return None
        if be == 0:
            return None
        strict = bool((self.strict >> stream) & 1)
        tail = self.tail(line)
        youngest = self.stream_youngest(stream)
        if (tail is not None and tail.open and tail.stream == stream
                and (not strict or tail is youngest) and self.combine):
            tail.merge(be, data)
            entry = tail
        else:
            number = self.lowest_free()
            if number is None:
                raise RuntimeError("no free entry: the case is too large for the model")
            entry = Entry(number, line, stream, strict, self.order)
            self.order += 1
            if tail is not None:
                self.request_flush(tail)
            self.entries.append(entry)
            entry.merge(be, data)
            if not self.combine:
                self.request_flush(entry)
        if entry.mask == FULL_MASK:
            self.request_flush(entry)
        if self.free_count() < FREE_THRESHOLD:
            raise RuntimeError("fewer than %d entries free: capacity flushes are timing dependent"
                               % FREE_THRESHOLD)
        return entry

    def configure(self, be, data):
        # The packet is a barrier: every pending entry leaves before it takes effect.
        self.drain()
        field = lambda low, count: all((be >> (low + i)) & 1 for i in range(count))
        byte = lambda k: (data >> (8 * k)) & 0xFF
        if field(0, 1):
            self.combine = bool(byte(0) & 1)
        if field(2, 2):
            self.timeout = byte(2) | (byte(3) << 8)
        if field(4, 2):
            self.strict = byte(4) | (byte(5) << 8)

    # LOOKUPS
    def lookup(self, line, ident):
        if ident in self.responses and self.responses[ident] and self.responses[ident][-1] == HIT:
            raise RuntimeError("id %d reused before its release" % ident)
        tail = self.tail(line)
        if tail is None:
            self.respond(ident, RELEASED)
            return RELEASED
        self.request_flush(tail)
        if len(self.waiters) >= WAIT_SLOTS:
            self.respond(ident, BLOCKED)
            return BLOCKED
        self.waiters.append((ident, tail))
        self.respond(ident, HIT)
        return HIT

    def respond(self, ident, status):
        self.responses.setdefault(ident, []).append(status)

    # DRAIN
    def eligible(self, entry):
        for older in self.entries:
            if older.order >= entry.order:
                break
            if older.line == entry.line:
                return False
            if entry.strict and older.stream == entry.stream:
                return False
        return True

    def drain(self):
        """Flush and drain every pending entry, in an order that the chains allow."""
        for entry in self.entries:
            self.request_flush(entry)
        while self.entries:
            entry = next(e for e in self.entries if self.eligible(e))
            self.entries.remove(entry)
            self.lines.append(Line(entry))
            for waiter in [w for w in self.waiters if w[1] is entry]:
                self.waiters.remove(waiter)
                self.respond(waiter[0], RELEASED)


# DIRECTED CASES

class Case:
    """Stimulus of one case: events at cycles, taken in that order by the bench."""

    def __init__(self, name, number, rng):
        self.name = name
        self.number = number
        self.rng = rng
        self.events = []            # (cycle, kind, fields)
        self.lines = []
        self.outcomes = []          # (id, outcome) of each lookup, in event order

    def line(self, n):
        return (0xCA << 32) | (self.number << 16) | n

    def data(self):
        return self.rng.getrandbits(512)

    def write(self, cycle, line, be, stream, data=None, low=None):
        if data is None:
            data = self.data()
        if low is None:
            low = self.rng.getrandbits(6)
        self.events.append((cycle, "write", dict(address=(line << 6) | low, be=be,
                                                 data=data, stream=stream)))

    def config(self, cycle, combine=None, timeout=None, strict=None):
        be = 0
        data = self.rng.getrandbits(512)
        if combine is not None:
            be |= 0x1
            data = (data & ~0xFF) | (1 if combine else 0)
        if timeout is not None:
            be |= 0xC
            data = (data & ~(0xFFFF << 16)) | (timeout << 16)
        if strict is not None:
            be |= 0x30
            data = (data & ~(0xFFFF << 32)) | (strict << 32)
        self.write(cycle, CONFIG_LINE, be, 0, data=data)

    def lookup(self, cycle, line, ident):
        self.events.append((cycle, "lookup", dict(line=line, ident=ident)))

    def settle(self, cycle):
        self.events.append((cycle, "settle", {}))

    def run(self, block):
        order = {"write": 0, "lookup": 1, "settle": 2}
        events = sorted(self.events, key=lambda e: (e[0], order[e[1]]))
        self.events = events
        first_line = len(block.lines)
        for cycle, kind, fields in events:
            if kind == "write":
                block.write(fields["address"], fields["be"], fields["data"], fields["stream"])
            elif kind == "lookup":
                status = block.lookup(fields["line"], fields["ident"])
                self.outcomes.append((fields["ident"], status))
            else:
                block.drain()
        block.drain()
        if block.waiters:
            raise RuntimeError("lookups still waiting after the drain")
        self.lines = block.lines[first_line:]
        return self


LOW_HALF = (1 << 32) - 1
HIGH_HALF = LOW_HALF << 32


def bytes_mask(first, count):
    return ((1 << count) - 1) << first


def build_cases(seed=1):
    rng = random.Random(seed)
    cases = []

    def new(name):
        case = Case(name, len(cases) + 1, rng)
        cases.append(case)
        return case

    # Long timeout: no entry may time out while credits are withheld.
    case = new("setup: timeout 4000, every stream strict")
    case.config(0, combine=True, timeout=4000, strict=0xFFFF)
    case.settle(2)

    case = new("R2: halves of one line in consecutive cycles make one full line")
    case.write(0, case.line(1), LOW_HALF, 0)
    case.write(1, case.line(1), HIGH_HALF, 0)
    case.write(4, case.line(2), bytes_mask(0, 16), 5)
    case.write(5, case.line(2), bytes_mask(16, 16), 5)
    case.write(6, case.line(2), bytes_mask(32, 32), 5)
    case.settle(10)

    case = new("R2: two streams alternating on one line")
    for i in range(6):
        case.write(i, case.line(1), bytes_mask(8 * i, 8), 1 + (i & 1))
    case.settle(10)

    case = new("R2: lookup one cycle after a write to its line")
    case.write(0, case.line(1), bytes_mask(0, 8), 3)
    case.lookup(1, case.line(1), 10)
    case.write(4, case.line(2), bytes_mask(8, 8), 3)
    case.lookup(4, case.line(2), 11)
    case.lookup(8, case.line(3), 12)
    case.write(9, case.line(3), bytes_mask(16, 8), 3)
    case.settle(14)

    case = new("order point: lookup and write to an open line in adjacent cycles")
    case.write(0, case.line(1), bytes_mask(0, 8), 4)
    case.write(0 + 6, case.line(2), bytes_mask(0, 8), 6)
    case.lookup(10, case.line(1), 20)
    case.write(11, case.line(1), bytes_mask(8, 8), 4)
    case.write(15, case.line(2), bytes_mask(8, 8), 6)
    case.lookup(15, case.line(2), 21)
    case.write(16, case.line(2), bytes_mask(16, 8), 6)
    case.write(20, case.line(3), bytes_mask(0, 8), 7)
    case.write(24, case.line(3), bytes_mask(8, 8), 7)
    case.lookup(25, case.line(3), 22)
    case.settle(30)

    case = new("merge rules on strict streams and overlapping bytes")
    case.write(0, case.line(1), bytes_mask(0, 16), 0)
    case.write(1, case.line(1), bytes_mask(8, 16), 0)
    case.write(2, case.line(2), bytes_mask(0, 8), 0)
    case.write(3, case.line(1), bytes_mask(24, 8), 0)
    case.write(4, case.line(3), bytes_mask(0, 8), 9)
    case.write(5, case.line(3), 0, 9)
    case.write(6, case.line(3), bytes_mask(8, 8), 9)
    case.write(7, case.line(3), bytes_mask(4, 8), 10)
    case.write(8, case.line(3), bytes_mask(20, 8), 9)
    case.settle(12)

    case = new("setup: streams 8 to 15 relaxed")
    case.config(0, strict=0x00FF)
    case.settle(2)

    case = new("merge rules on a relaxed stream")
    case.write(0, case.line(1), bytes_mask(0, 8), 12)
    case.write(1, case.line(2), bytes_mask(0, 8), 12)
    case.write(2, case.line(1), bytes_mask(8, 8), 12)
    case.write(3, case.line(2), bytes_mask(8, 56), 12)
    case.write(4, case.line(2), bytes_mask(0, 4), 12)
    case.write(5, case.line(1), bytes_mask(16, 8), 2)
    case.write(6, case.line(1), bytes_mask(24, 8), 12)
    case.settle(10)

    case = new("lookups: eight hits fill the wait slots, the ninth is blocked")
    for i in range(10):
        case.write(i, case.line(i + 1), bytes_mask(0, 8 + i), 11)
    for i in range(10):
        case.lookup(20 + 2 * i, case.line(i + 1), 40 + i)
    case.lookup(42, case.line(20), 60)
    case.settle(46)

    case = new("lookups: ids reused after their release, one lookup finds nothing")
    for i in range(10):
        case.lookup(2 * i, case.line(i + 1), 40 + i)
    case.write(30, case.line(4), bytes_mask(0, 8), 2)
    case.lookup(31, case.line(4), 41)
    case.lookup(33, case.line(4), 42)
    case.settle(36)

    case = new("combining disabled")
    case.config(0, combine=False)
    case.write(4, case.line(1), LOW_HALF, 1)
    case.write(5, case.line(1), HIGH_HALF, 1)
    case.write(6, case.line(2), FULL_MASK, 13)
    case.write(7, case.line(2), bytes_mask(0, 4), 13)
    case.lookup(8, case.line(2), 70)
    case.settle(10)
    case.config(12, combine=True, timeout=4000, strict=0xFFFF)
    case.write(16, case.line(3), LOW_HALF, 1)
    case.write(17, case.line(3), HIGH_HALF, 1)
    case.settle(20)

    case = new("restore the reset configuration")
    case.config(0, combine=True, timeout=64, strict=0xFFFF)
    case.settle(2)

    block = Block()
    for case in cases:
        case.run(block)
    return cases


# FILES FOR THE TESTBENCH
# Both files hold 656-bit records, one a line, for $readmemh.
#   stimulus: {data 512, be 64, address 48, id 8, stream 4, delay 16, kind 4}
#             kind 1 write, 2 lookup, 3 settle, 4 end of case, 0 end of file
#   expected: {data 512, mask 64, line 48, id 8, stream 4, opcode 4, case 8, kind 4, pad 4}
#             kind 1 line (id field: entry number), 2 lookup outcome (opcode field: 0 released, 1 hit then released, 2 blocked), 0 end

def record(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return "%0164x" % word


def write_files(cases, folder, command):
    os.makedirs(folder, exist_ok=True)
    stimulus = ["// generated by: %s" % command]
    expected = ["// generated by: %s" % command]
    for case in cases:
        stimulus.append("// case %d: %s" % (case.number, case.name))
        previous = 0
        for cycle, kind, fields in case.events:
            delay = cycle - previous
            previous = cycle
            if kind == "write":
                stimulus.append(record([(fields["data"], 512), (fields["be"], 64),
                                        (fields["address"], 48), (0, 8), (fields["stream"], 4),
                                        (delay, 16), (1, 4)]))
            elif kind == "lookup":
                stimulus.append(record([(0, 512), (0, 64), (fields["line"] << 6, 48),
                                        (fields["ident"], 8), (0, 4), (delay, 16), (2, 4)]))
            else:
                stimulus.append(record([(0, 512), (0, 64), (0, 48), (0, 8), (0, 4),
                                        (delay, 16), (3, 4)]))
        stimulus.append(record([(0, 512), (0, 64), (0, 48), (0, 8), (0, 4), (0, 16), (4, 4)]))

        expected.append("// case %d: %s" % (case.number, case.name))
        for line in case.lines:
            expected.append(record([(line.data, 512), (line.mask, 64), (line.line, 48), (line.tag, 8),
                                    (line.stream, 4), (line.opcode, 4), (case.number, 8),
                                    (1, 4), (0, 4)]))
        for ident, outcome in case.outcomes:
            expected.append(record([(0, 512), (0, 64), (0, 48), (ident, 8), (0, 4),
                                    (outcome, 4), (case.number, 8), (2, 4), (0, 4)]))
    stimulus.append(record([(0, 656)]))
    expected.append(record([(0, 656)]))
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected) + "\n")


# SELF-TEST

def check():
    results = []

    def expect(condition, text):
        results.append(bool(condition))
        if not condition:
            print("FAIL", text)

    cases = build_cases()
    by_prefix = lambda prefix: next(c for c in cases if c.name.startswith(prefix))
    outcomes = lambda case: dict(case.outcomes)

    def per_line(case):
        found = {}
        for line in case.lines:
            found.setdefault(line.line & 0xFFFF, []).append(line)
        return found

    halves = by_prefix("R2: halves")
    expect(len(halves.lines) == 2, "halves: %d lines, expected 2" % len(halves.lines))
    expect(all(l.opcode == 1 and l.mask == FULL_MASK for l in halves.lines),
           "halves: lines are not full: %s" % halves.lines)
    expect(len(halves.lines) == 2 and halves.lines[1].writes == 3, "halves: thirds did not merge")

    alternating = by_prefix("R2: two streams")
    expect([l.stream for l in alternating.lines] == [1, 2, 1, 2, 1, 2],
           "alternating streams: %s" % alternating.lines)

    after = outcomes(by_prefix("R2: lookup one cycle"))
    expect(after == {10: HIT, 11: HIT, 12: RELEASED}, "lookup near a write: %s" % after)

    point = per_line(by_prefix("order point"))
    expect(len(point.get(1, [])) == 2, "order point: the later write merged into a hit line")
    expect(len(point.get(2, [])) == 2 and point[2][0].writes == 2,
           "order point: same-cycle write not ordered before the lookup")
    expect(len(point.get(3, [])) == 1 and point[3][0].writes == 2,
           "order point: earlier writes did not merge")

    strict = per_line(by_prefix("merge rules on strict"))
    expect({k: len(v) for k, v in strict.items()} == {1: 2, 2: 1, 3: 3},
           "strict merge rules: %s" % strict)
    expect(strict[1][0].mask == bytes_mask(0, 24) and strict[1][0].writes == 2,
           "strict merge rules: overlapping merge wrong: %s" % strict[1][0])

    relaxed = per_line(by_prefix("merge rules on a relaxed"))
    expect({k: len(v) for k, v in relaxed.items()} == {1: 3, 2: 2},
           "relaxed merge rules: %s" % relaxed)

    slots = by_prefix("lookups: eight hits").outcomes
    expect([s for _, s in slots] == [HIT] * 8 + [BLOCKED] * 2 + [RELEASED],
           "wait slots: %s" % slots)

    reuse = by_prefix("lookups: ids reused").outcomes
    expect([s for _, s in reuse] == [RELEASED] * 10 + [HIT, HIT], "id reuse: %s" % reuse)

    disabled = by_prefix("combining disabled")
    expect([l.opcode for l in disabled.lines] == [0, 0, 1, 0, 1],
           "disabled: opcodes %s" % [l.opcode for l in disabled.lines])

    # Ordering through a drain, on a block of its own
    block = Block()
    block.write(0x100 << 6, 0xFF, 1, 0)
    block.write(0x200 << 6, 0xFF, 2, 0)
    block.write(0x100 << 6, 0xFF00, 3, 0)
    block.drain()
    expect([l.line for l in block.lines] == [0x100, 0x200, 0x100], "strict drain order")

    block = Block()
    block.write(7 << 6, 1, 1, 0)
    block.lookup(7, 5)
    try:
        block.lookup(7, 5)
        expect(False, "id reuse before release was not refused")
    except RuntimeError:
        expect(True, "")

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Reference model of the write-combining block")
    parser.add_argument("--check", action="store_true", help="run the self-test")
    parser.add_argument("--generate", metavar="DIR", help="write the directed cases to DIR")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.check:
        return 0 if check() else 1
    if args.generate:
        command = "python3 model/wcb_model.py --generate %s" % args.generate
        if args.seed != 1:
            command += " --seed %d" % args.seed
        cases = build_cases(args.seed)
        write_files(cases, args.generate, command)
        for case in cases:
            print("case %2d  %-70s lines %2d  lookups %d" % (case.number, case.name,
                                                           len(case.lines), len(case.outcomes)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
