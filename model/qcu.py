#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass, field

LANES = 16
QUEUE_DEPTH = 8
CORE_CREDITS = 4
WARP_IDS = 64
ROB_SLOTS = 128
MERGE_DEPTH = 4
AGE_LIMIT_RESET = 32
ISSUE_INTERVAL = 4
DEPTHS = range(6, 13)

MASK64 = (1 << 64) - 1
HASH_MULTIPLIER = 0x9E3779B97F4A7C15


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# rasterizer words

@dataclass
class Quad:
    coverage: int
    qx: int
    qy: int
    prim: int
    sample_rate: int = 0
    program: int = 0
    derivative: int = 0
    slot: int = 0


def quad_header(quad, state=0, seq=0):
    return (quad.coverage | quad.qx << 16 | quad.qy << 20 | quad.prim << 24
            | state << 32 | seq << 40 | quad.sample_rate << 56)


def record_word(prim, program, derivative):
    return prim | program << 8 | derivative << 24


def decode_header(word):
    return Quad(coverage=bits(word, 0, 16), qx=bits(word, 16, 4), qy=bits(word, 20, 4),
                prim=bits(word, 24, 8), sample_rate=bits(word, 56, 1))


def quadrant(quad):
    return (quad.qx >> 3) | (quad.qy >> 3) << 1


def covered(coverage, pixel):
    return bits(coverage, 4 * pixel, 4) != 0


# hub: primitive table, drop and steering

class Hub:
    def __init__(self):
        self.table = {}
        self.next_slot = 0
        self.dropped = 0
        self.accepted = 0

    def word(self, kind, data):
        if kind:
            self.table[bits(data, 0, 8)] = (bits(data, 8, 16), bits(data, 24, 1))
            return None
        quad = decode_header(data)
        self.accepted += 1
        if quad.coverage == 0:
            self.dropped += 1
            return None
        quad.program, quad.derivative = self.table[quad.prim]
        quad.slot = self.next_slot
        self.next_slot = (self.next_slot + 1) % ROB_SLOTS
        return quadrant(quad), quad


def slice_quad_word(quad):
    return (quad.coverage | quad.qx << 16 | quad.qy << 20 | quad.prim << 24
            | quad.program << 32 | quad.derivative << 48 | quad.sample_rate << 49
            | quad.slot << 50)


def decode_slice_quad(word):
    return Quad(coverage=bits(word, 0, 16), qx=bits(word, 16, 4), qy=bits(word, 20, 4),
                prim=bits(word, 24, 8), program=bits(word, 32, 16),
                derivative=bits(word, 48, 1), sample_rate=bits(word, 49, 1),
                slot=bits(word, 50, 7))


# compaction

def lane_request(quad):
    if quad.derivative:
        return 0xF
    return sum(1 << p for p in range(4) if covered(quad.coverage, p))


def request_count(quad):
    return bin(lane_request(quad)).count("1")


def lane_field(quad, pixel):
    helper = 0 if covered(quad.coverage, pixel) else 1
    return (pixel | bits(quad.coverage, 4 * pixel, 4) << 2 | helper << 6
            | quad.sample_rate << 7 | quad.qx << 8 | quad.qy << 12 | quad.prim << 16)


def warp_lanes(quads):
    lanes = []
    for quad in quads:
        request = lane_request(quad)
        lanes += [lane_field(quad, p) for p in range(4) if request >> p & 1]
    return lanes


def descriptor(warp, quads):
    lanes = warp_lanes(quads)
    assert 1 <= len(lanes) <= LANES
    word = warp | len(lanes) << 6 | len(quads) << 11 | quads[0].program << 15
    for index, lane in enumerate(lanes):
        word |= lane << (48 + 24 * index)
    return word


def decode_descriptor(word):
    lane_count = bits(word, 6, 5)
    return {
        "warp": bits(word, 0, 6),
        "lane_count": lane_count,
        "quad_count": bits(word, 11, 4),
        "program": bits(word, 15, 16),
        "reserved": bits(word, 31, 17),
        "lanes": [bits(word, 48 + 24 * l, 24) for l in range(LANES)],
    }


def pack_warps(quads, depth):
    """Warps formed when only a full warp, a full window or the next quad ends a warp."""
    warps = []
    current = []
    lanes = 0
    for quad in quads:
        need = request_count(quad)
        if current and (quad.program != current[0].program or lanes + need > LANES):
            warps.append(current)
            current, lanes = [], 0
        current.append(quad)
        lanes += need
        if lanes == LANES or len(current) == depth:
            warps.append(current)
            current, lanes = [], 0
    if current:
        warps.append(current)
    return warps


# core colour function and write-back

def colour(program, lane):
    value = (program << 24 | lane) * HASH_MULTIPLIER & MASK64
    return value ^ (value >> 31)


def return_beats(desc_word, filler=0):
    desc = decode_descriptor(desc_word)
    data = []
    for l in range(LANES):
        if l < desc["lane_count"]:
            data.append(colour(desc["program"], desc["lanes"][l]))
        else:
            data.append(filler)
    beats = []
    for b in range(2):
        beats.append(sum(data[8 * b + i] << (64 * i) for i in range(8)))
    return beats


def output_quad(quad):
    word = quad.qx << 256 | quad.qy << 260 | quad.coverage << 264
    for p in range(4):
        if covered(quad.coverage, p):
            word |= colour(quad.program, lane_field(quad, p)) << (64 * p)
    return word


def writeback(quads, beats):
    lanes = []
    for beat in beats:
        lanes += [bits(beat, 64 * i, 64) for i in range(8)]
    out = []
    index = 0
    for quad in quads:
        request = lane_request(quad)
        word = quad.qx << 256 | quad.qy << 260 | quad.coverage << 264
        for p in range(4):
            if request >> p & 1:
                if covered(quad.coverage, p):
                    word |= lanes[index] << (64 * p)
                index += 1
        out.append((quad.slot, word))
    return out


class WarpIds:
    def __init__(self):
        self.busy = [False] * WARP_IDS

    def take(self):
        for warp in range(WARP_IDS):
            if not self.busy[warp]:
                self.busy[warp] = True
                return warp
        return None

    def free(self, warp):
        self.busy[warp] = False


# sustained rate of one slice, cycle level

@dataclass
class SliceRate:
    depth: int
    age_limit: int = AGE_LIMIT_RESET
    credit_delay: int = 3
    insert_delay: int = 2
    core_take_interval: int = 1
    core_credit_delay: int = 2
    queue: list = field(default_factory=list)

    def run(self, quads, cycles_limit=200000):
        hub_credits = QUEUE_DEPTH
        credit_pipe = []
        core_credits = CORE_CREDITS
        core_pipe = []
        core_buffer = 0
        next_take = 0
        sent = 0
        arrivals = []
        window = []
        window_lanes = 0
        oldest = 0
        last_issue = -ISSUE_INTERVAL
        issued_quads = 0
        cycle = 0
        while issued_quads < len(quads) and cycle < cycles_limit:
            hub_credits += sum(1 for t in credit_pipe if t == cycle)
            credit_pipe = [t for t in credit_pipe if t > cycle]
            core_credits += sum(1 for t in core_pipe if t == cycle)
            core_pipe = [t for t in core_pipe if t > cycle]

            if core_buffer and cycle >= next_take:
                core_buffer -= 1
                next_take = cycle + self.core_take_interval
                core_pipe.append(cycle + self.core_credit_delay)

            head = None
            if self.queue and self.queue[0][0] <= cycle:
                head = self.queue[0][1]
            trigger = False
            if window:
                full = window_lanes == LANES or len(window) == self.depth
                blocked = head is not None and (head.program != window[0].program
                                                or window_lanes + request_count(head) > LANES)
                aged = cycle - oldest >= self.age_limit
                trigger = full or blocked or aged
            if trigger and core_credits and cycle - last_issue >= ISSUE_INTERVAL:
                issued_quads += len(window)
                last_issue = cycle
                core_credits -= 1
                core_buffer += 1
                window, window_lanes = [], 0
            if head is not None:
                fits = not window or (head.program == window[0].program
                                      and window_lanes + request_count(head) <= LANES
                                      and len(window) < self.depth)
                if fits:
                    self.queue.pop(0)
                    credit_pipe.append(cycle + self.credit_delay)
                    if not window:
                        oldest = cycle
                    window.append(head)
                    window_lanes += request_count(head)

            if sent < len(quads) and hub_credits:
                hub_credits -= 1
                self.queue.append((cycle + self.insert_delay, quads[sent]))
                arrivals.append(cycle)
                sent += 1
            cycle += 1
        return len(quads) / (last_issue - arrivals[0] + 1)


def sparse_burst(count, seed, run_min=3, run_max=12, programs=4):
    """One quadrant only, two covered pixels a quad, a new program every few quads."""
    rng = random.Random(seed)
    quads = []
    program = 0
    left = 0
    patterns = [0x00FF, 0x0F0F, 0xF00F, 0x0FF0, 0xF0F0, 0xFF00]
    while len(quads) < count:
        if left == 0:
            program = (program + 1 + rng.randrange(programs - 1)) % programs
            left = rng.randint(run_min, run_max)
        index = len(quads)
        quads.append(Quad(coverage=rng.choice(patterns), qx=index % 8, qy=(index // 8) % 8,
                          prim=program, program=0x100 + program, slot=index % ROB_SLOTS))
        left -= 1
    return quads


def rate_table(count=4000, seed=1):
    quads = sparse_burst(count, seed)
    rows = []
    for depth in DEPTHS:
        full_rate = SliceRate(depth).run(list(quads))
        same = [Quad(**{**q.__dict__, "program": 0x100}) for q in quads]
        rows.append((depth, full_rate, SliceRate(depth).run(same)))
    return rows


# directed case files

def slice_case(seed=7, count=96):
    rng = random.Random(seed)
    quads = []
    program = 0x2A0
    for index in range(count):
        if rng.random() < 0.12:
            program = 0x2A0 + rng.randrange(3)
        derivative = 1 if rng.random() < 0.25 else 0
        coverage = 0
        while coverage == 0:
            coverage = rng.getrandbits(16) & rng.choice([0xFFFF, 0x0F0F, 0x00F0, 0xF000, 0x0FF0])
        quads.append(Quad(coverage=coverage, qx=rng.randrange(8), qy=rng.randrange(8),
                          prim=rng.randrange(256), sample_rate=rng.randrange(2),
                          program=program, derivative=derivative, slot=index % ROB_SLOTS))
    return quads


def hex_line(value, width):
    return format(value, "0{}x".format((width + 3) // 4))


def case_files():
    quads = slice_case()
    files = {}
    header = "// generated by model/qcu.py --write-cases; do not edit\n"
    files["slice_quads.hex"] = header + "".join(hex_line(slice_quad_word(q), 57) + "\n" for q in quads)
    for depth in DEPTHS:
        warps = pack_warps(quads, depth)
        lines = []
        for warp in warps:
            lines.append(hex_line(descriptor(0, warp), 432) + "\n")
        files["slice_warps_d{}.hex".format(depth)] = header + "".join(lines)
    lines = []
    for quad in quads:
        lines.append(hex_line(quad.slot << 280 | output_quad(quad), 287) + "\n")
    files["slice_out.hex"] = header + "".join(lines)
    return files


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    for name, text in case_files().items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)


def check_cases(directory):
    errors = 0
    for name, text in case_files().items():
        path = os.path.join(directory, name)
        try:
            with open(path) as handle:
                seen = handle.read()
        except OSError as error:
            print("FAIL {}: {}".format(path, error))
            errors += 1
            continue
        if seen != text:
            print("FAIL {}: differs from the model".format(path))
            errors += 1
    return errors


# self-test

def self_test(case_directory):
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append("{}: got {}, expected {}".format(name, seen, wanted))

    sparse = Quad(coverage=0x0F00, qx=9, qy=3, prim=5, sample_rate=1, program=0x1234)
    expect("mask sparse", lane_request(sparse), 0b0100)
    expect("lane sparse", lane_field(sparse, 2), 0x05_39_BE)
    helper = Quad(coverage=0x00F0, qx=1, qy=2, prim=7, program=0x1234, derivative=1)
    expect("mask derivative", lane_request(helper), 0xF)
    expect("helper lane", [lane_field(helper, p) >> 6 & 1 for p in range(4)], [1, 0, 1, 1])
    expect("quadrant", [quadrant(Quad(0, x, y, 0)) for x, y in ((7, 7), (8, 0), (0, 8), (15, 15))],
           [0, 1, 2, 3])

    word = descriptor(5, [sparse, helper])
    desc = decode_descriptor(word)
    expect("header", (desc["warp"], desc["lane_count"], desc["quad_count"], desc["program"]),
           (5, 5, 2, 0x1234))
    expect("upper lanes zero", word >> (48 + 24 * 5), 0)
    expect("descriptor bits", word & ((1 << 48) - 1), 5 | 5 << 6 | 2 << 11 | 0x1234 << 15)

    expect("colour", colour(0x1234, 0x05_39_BE), 0xC8FDFC272EAA3CDB)
    out = writeback([sparse, helper], return_beats(word))
    expect("writeback sparse", out[0][1], output_quad(sparse))
    expect("writeback helper", out[1][1], output_quad(helper))
    expect("helper dropped", bits(out[1][1], 0, 64), 0)

    hub = Hub()
    hub.word(1, record_word(5, 0x1234, 0))
    expect("drop", hub.word(0, quad_header(Quad(0, 1, 1, 5))), None)
    steered = hub.word(0, quad_header(Quad(0x1, 12, 1, 5)))
    expect("steer", (steered[0], steered[1].program, steered[1].slot), (1, 0x1234, 0))
    expect("counts", (hub.accepted, hub.dropped), (2, 1))

    full = [Quad(0xFFFF, 0, 0, 0, program=1)] * 5
    expect("pack full", [len(w) for w in pack_warps(full, 8)], [4, 1])
    two = [Quad(0x00FF, 0, 0, 0, program=1)] * 17
    expect("pack depth 6", [len(w) for w in pack_warps(two, 6)], [6, 6, 5])
    expect("pack depth 12", [len(w) for w in pack_warps(two, 12)], [8, 8, 1])
    change = [Quad(0x000F, 0, 0, 0, program=p) for p in (1, 1, 2, 2, 2)]
    expect("pack program", [len(w) for w in pack_warps(change, 8)], [2, 3])

    ids = WarpIds()
    expect("ids", [ids.take(), ids.take(), ids.take()], [0, 1, 2])
    ids.free(1)
    expect("id reuse", ids.take(), 1)

    if case_directory:
        errors = check_cases(case_directory)
        if errors:
            failures.append("{} case files differ".format(errors))

    for line in failures:
        print("FAIL", line)
    print("SELF-TEST {}".format("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Jaeger-QCU reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--write-cases", action="store_true")
    parser.add_argument("--rates", action="store_true")
    parser.add_argument("--colour", nargs=2, metavar=("PROGRAM", "LANE"))
    args = parser.parse_args()

    if args.write_cases:
        write_cases(args.cases)
        return 0
    if args.rates:
        print("depth  burst rate  burst rate, one program")
        for depth, rate, same in rate_table():
            print("{:5d}  {:10.3f}  {:23.3f}".format(depth, rate, same))
        return 0
    if args.colour:
        print(hex(colour(int(args.colour[0], 0), int(args.colour[1], 0))))
        return 0
    return self_test(args.cases)


if __name__ == "__main__":
    sys.exit(main())
