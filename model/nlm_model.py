#!/usr/bin/env python3
# Solingen-NLM reference model

import argparse
import os
import random
import sys
from fractions import Fraction
from pathlib import Path

# Pin numpy to one thread, since its arrays here are tiny
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

ROWS = 12
FRAMES = 3
PIXELS_PER_BEAT = 12
PIXEL_BITS = 10
PIXEL_MAX = (1 << PIXEL_BITS) - 1
W_MIN = 3
W_MAX = 16
RESET_PENDING = (16, 16, 0)
LIST_LENGTH = 8
WEIGHT_BITS = 20
WEIGHT_ONE = 1 << 19
SHIFT_LIMIT = 20
RECIPROCAL_SHIFT = 38
OUTPUT_SHIFT = 30
HEX_DIGITS = 34

# Number candidates as c = 25*f + 5*(dy+2) + (dx+2)
CANDIDATES = [(f, dy, dx) for f in range(FRAMES) for dy in range(-2, 3) for dx in range(-2, 3)]
SELF_CANDIDATE = 12


def lut_entry(f):
    # Return round-half-up of 2^19 * 2^(-f/16) without floating point.
    # With y = 2^19 * 2^(-f/16), (2y)^16 = 2^(320-f), and v = floor(y + 1/2)
    # holds exactly when (2v-1)^16 <= 2^(320-f) < (2v+1)^16.
    power = 1 << (16 * (WEIGHT_BITS) - f)
    v = int(round(WEIGHT_ONE * 2.0 ** (-f / 16.0)))
    while (2 * v - 1) ** 16 > power:
        v -= 1
    while (2 * v + 1) ** 16 <= power:
        v += 1
    return v


LUT = [lut_entry(f) for f in range(16)]


def weight_of(distance, d0, k, offset):
    x = max(distance - d0 - offset, 0)
    p = k * x
    n = p >> 4
    f = p & 15
    weight = 0 if n >= SHIFT_LIMIT else LUT[f] >> n
    return x, p, weight


def reciprocal(total):
    return (1 << RECIPROCAL_SHIFT) // total


def normalize(accumulator, recip):
    return ((accumulator >> 8) * recip + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT


def entry_word(frame, dy, dx, weight):
    return (frame << 26) | ((dy + 2) << 23) | ((dx + 2) << 20) | weight


class Tile:
    def __init__(self, number, width, k, offset):
        self.number = number
        self.half = number % 2
        self.width = width
        self.k = k
        self.offset = offset
        self.frames = np.zeros((FRAMES, ROWS, PIXELS_PER_BEAT * width), dtype=np.int64)
        self.beats = 0

    @property
    def length(self):
        return FRAMES * ROWS * self.width

    @property
    def targets(self):
        return 3 * self.width - 2

    def take(self, tdata):
        frame, rest = divmod(self.beats, ROWS * self.width)
        row, word = divmod(rest, self.width)
        for i in range(PIXELS_PER_BEAT):
            self.frames[frame, row, PIXELS_PER_BEAT * word + i] = (tdata >> (PIXEL_BITS * i)) & PIXEL_MAX
        self.beats += 1
        return self.beats == self.length


class StreamState:
    def __init__(self):
        self.pending = RESET_PENDING
        self.config_error = False
        self.tiles = []
        self.partial = None
        self.dropped_data = 0
        self.dropped_config = 0
        self.tile_count = 0

    def accept(self, tdata, tuser, tlast):
        # Take configuration beats, also inside a tile
        if tuser & 1:
            width = tdata & 0x1F
            k = (tdata >> 8) & 0xFF
            offset = (tdata >> 16) & 0xFFFF
            if W_MIN <= width <= W_MAX:
                self.pending = (width, k, offset)
            else:
                self.config_error = True
                self.dropped_config += 1
            return

        # Drop data beats outside a tile, start a tile on tuser[1]
        if self.partial is None:
            if not tuser & 2:
                self.dropped_data += 1
                return
            self.partial = Tile(self.tile_count, *self.pending)
            self.tile_count += 1
        if self.partial.take(tdata):
            self.tiles.append(self.partial)
            self.partial = None


def parse_stream(beats):
    state = StreamState()
    for tdata, tuser, tlast in beats:
        state.accept(tdata, tuser, tlast)
    return state


def arrival_order(lanes=16):
    # Candidates leave the lanes in this order, two a cycle at 16 lanes. Frame 1 arrives
    # alongside frame 0, so arrival order is not candidate order and ties need the number.
    if lanes == 16:
        slot_a = list(range(0, 25)) + list(range(50, 63))
        slot_b = list(range(25, 50)) + list(range(63, 75))
        return [[slot_a[t]] + slot_b[t:t + 1] for t in range(len(slot_a))]
    slot_a = list(range(0, 50))
    slot_b = list(range(50, 75))
    return [[slot_a[t]] + ([slot_b[t // 2]] if t % 2 else []) for t in range(len(slot_a))]


def insert_select(distances, lanes=16, key=lambda entry: entry):
    chosen = []
    for arrivals in arrival_order(lanes):
        for c in arrivals:
            chosen.append(distances[c])
        chosen = sorted(chosen, key=key)[:LIST_LENGTH]
    return chosen


def run_target(tile, j, select=None):
    frames = tile.frames
    column = 4 * j + 2
    target = frames[0, 2:10, column:column + 8]

    # Compute all 75 distances
    distances = []
    for c, (f, dy, dx) in enumerate(CANDIDATES):
        patch = frames[f, 2 + dy:10 + dy, column + dx:column + dx + 8]
        distances.append((int(np.abs(target - patch).sum()), c))

    # Keep the eight smallest by (D, c)
    chosen = select(distances) if select else sorted(distances)[:LIST_LENGTH]
    d0 = chosen[0][0]

    # Weight the list
    entries = []
    for distance, c in chosen:
        f, dy, dx = CANDIDATES[c]
        x, p, weight = weight_of(distance, d0, tile.k, tile.offset)
        entries.append({"c": c, "f": f, "dy": dy, "dx": dx, "D": distance, "x": x, "p": p,
                        "weight": weight, "word": entry_word(f, dy, dx, weight)})
    total = sum(e["weight"] for e in entries)
    recip = reciprocal(total)

    # Accumulate the 4x4 centre blocks
    sums = []
    pixels = []
    for y in range(4):
        for x in range(4):
            accumulator = 0
            for e in entries:
                row = 4 + e["dy"] + y
                col = 4 * j + 4 + e["dx"] + x
                accumulator += e["weight"] * int(frames[e["f"], row, col])
            sums.append(accumulator)
            pixels.append(normalize(accumulator, recip))

    return {"tile": tile.number, "half": tile.half, "j": j, "width": tile.width, "k": tile.k,
            "offset": tile.offset, "distances": distances, "entries": entries, "S": total,
            "R": recip, "A": sums, "out": pixels}


def run_tile(tile, select=None):
    return [run_target(tile, j, select) for j in range(tile.targets)]


def output_beats(result, last):
    beats = []
    for half_block in range(2):
        tdata = 0
        for i in range(8):
            tdata |= result["out"][8 * half_block + i] << (16 * i)
        first = int(half_block == 0 and result["j"] == 0)
        final = int(half_block == 1 and last)
        beats.append((tdata, first, final))
    return beats


def run_stream(beats, select=None):
    state = parse_stream(beats)
    results = []
    out = []
    for tile in state.tiles:
        tile_results = run_tile(tile, select)
        for result in tile_results:
            out.extend(output_beats(result, result["j"] == tile.targets - 1))
        results.extend(tile_results)
    return state, results, out


# Read and write hex files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: beat count does not match the file")
    return values[1:]


def hex_text(words, generator="model/nlm_model.py"):
    lines = [f"// Generated by {generator}. Do not edit by hand.", f"{len(words):0{HEX_DIGITS}x}"]
    lines += [f"{word:0{HEX_DIGITS}x}" for word in words]
    return "\n".join(lines) + "\n"


def write_hex(path, words, generator="model/nlm_model.py"):
    Path(path).write_text(hex_text(words, generator))


def input_word(tdata, tuser, tlast):
    return (tlast << 130) | (tuser << 128) | tdata


def split_input_word(word):
    return word & ((1 << 128) - 1), (word >> 128) & 3, (word >> 130) & 1


def output_word(tdata, tuser, tlast):
    return (tlast << 129) | (tuser << 128) | tdata


def read_input(path):
    return [split_input_word(word) for word in read_hex(path)]


# Dump targets for debugging

def dump_text(state, results, distances=False):
    lines = []
    for r in results:
        lines.append(f"tile {r['tile']} half {r['half']} W {r['width']} k {r['k']} offset {r['offset']} "
                     f"target {r['j']}")
        if distances:
            for first in range(0, len(CANDIDATES), 25):
                lines.append(f"  D c{first:02d}+ " + " ".join(f"{d:5d}" for d, _ in r["distances"][first:first + 25]))
        for rank, e in enumerate(r["entries"]):
            lines.append(f"  entry {rank} c {e['c']:2d} f {e['f']} dy {e['dy']:+d} dx {e['dx']:+d} "
                         f"D {e['D']:5d} x {e['x']:5d} p {e['p']:8d} weight {e['weight']:6d} "
                         f"word {e['word']:07x}")
        lines.append(f"  S {r['S']} R {r['R']}")
        lines.append("  A " + " ".join(f"{a:08x}" for a in r["A"]))
        lines.append("  out " + " ".join(f"{p:4d}" for p in r["out"]))
    lines.append(f"config_error {int(state.config_error)} dropped_config {state.dropped_config} "
                 f"dropped_data {state.dropped_data} tiles {len(state.tiles)}")
    if state.partial is not None:
        lines.append(f"incomplete tile {state.partial.number} with {state.partial.beats} beats")
    return "\n".join(lines) + "\n"


# Check invariants

class CheckError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckError(message)


def check_target(r):
    where = f"tile {r['tile']} target {r['j']}"
    entries = r["entries"]
    keys = [(e["D"], e["c"]) for e in entries]

    # Check list order and distances
    require(len(entries) == LIST_LENGTH, f"{where}: list has {len(entries)} entries")
    require(keys == sorted(keys) and len(set(keys)) == LIST_LENGTH, f"{where}: list not sorted by (D, c)")
    require(all(0 <= d <= 64 * PIXEL_MAX for d, _ in r["distances"]), f"{where}: distance out of range")
    require(keys == sorted(r["distances"])[:LIST_LENGTH], f"{where}: list is not the best eight")
    require(r["distances"][SELF_CANDIDATE][0] == 0, f"{where}: self match has nonzero distance")
    if SELF_CANDIDATE not in [e["c"] for e in entries]:
        require(keys[-1][0] == 0 and keys[-1][1] < SELF_CANDIDATE, f"{where}: self match missing")

    # Check weights and sums
    require(entries[0]["weight"] == WEIGHT_ONE, f"{where}: first weight {entries[0]['weight']}")
    require(all(0 <= e["weight"] <= WEIGHT_ONE for e in entries), f"{where}: weight out of range")
    require(all(e["x"] < (1 << 16) and e["p"] < (1 << 24) for e in entries), f"{where}: x or p too wide")
    require(all(e["word"] < (1 << 28) for e in entries), f"{where}: entry word too wide")
    require(r["S"] == sum(e["weight"] for e in entries), f"{where}: S is not the weight sum")
    require(WEIGHT_ONE <= r["S"] <= (1 << 22), f"{where}: S {r['S']} out of range")
    require((1 << 16) <= r["R"] <= (1 << 19), f"{where}: R {r['R']} out of range")

    # Compare output pixels with exact division
    for a, pixel in zip(r["A"], r["out"]):
        require(0 <= a < (1 << 32), f"{where}: A {a} too wide")
        require(0 <= pixel <= PIXEL_MAX, f"{where}: output {pixel} above {PIXEL_MAX}")
        require(abs(Fraction(a, r["S"]) - pixel) <= 1, f"{where}: output {pixel} far from A/S")


def check_division(divide, trials=20000, seed=1):
    rng = random.Random(seed)
    failures = 0
    for _ in range(trials):
        weights = [WEIGHT_ONE] + [rng.choice([0, rng.randrange(WEIGHT_ONE + 1)]) for _ in range(7)]
        pixels = [rng.randrange(PIXEL_MAX + 1) for _ in range(8)]
        if rng.random() < 0.1:
            pixels = [PIXEL_MAX] * 8
        total = sum(weights)
        accumulator = sum(w * p for w, p in zip(weights, pixels))
        exact = Fraction(accumulator, total)
        pixel = divide(accumulator, total)
        nearest = int(exact + Fraction(1, 2))
        if abs(pixel - nearest) > 1 or pixel > PIXEL_MAX:
            failures += 1
    return failures


def check_lut():
    require(LUT[0] == WEIGHT_ONE, "LUT[0] is not 2^19")
    require(all(LUT[f] > LUT[f + 1] for f in range(15)), "LUT is not decreasing")
    for f in range(16):
        exact = WEIGHT_ONE * 2.0 ** (-f / 16.0)
        require(abs(LUT[f] - exact) <= 0.5 + 1e-9, f"LUT[{f}] is {LUT[f]}, expected about {exact:.3f}")


def compare_output(expected, words):
    if len(expected) != len(words):
        return f"{len(words)} beats, expected {len(expected)}"
    for i, (a, b) in enumerate(zip(expected, words)):
        if a != b:
            return f"beat {i} is {b:0{HEX_DIGITS}x}, expected {a:0{HEX_DIGITS}x}"
    return None


def check_cases(directory):
    passed = 0
    failed = 0

    def report(name, error):
        nonlocal passed, failed
        if error:
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"pass {name}")

    # Check the tables and the division
    try:
        check_lut()
        report("lut", None)
    except CheckError as error:
        report("lut", str(error))
    misses = check_division(lambda a, s: normalize(a, reciprocal(s)))
    report("division", f"{misses} results not within 1 of A/S" if misses else None)

    # Show that the division check catches a truncating reciprocal step
    misses = check_division(lambda a, s: ((a >> 8) * reciprocal(s)) >> (OUTPUT_SHIFT - 1))
    report("division rejects a wrong shift", None if misses else "wrong divider not detected")

    # Show that the target invariants catch a wrong first weight
    tile = Tile(0, W_MIN, 16, 0)
    tile.frames[:] = np.arange(tile.frames.size).reshape(tile.frames.shape) * 7 % 1024
    result = run_target(tile, 0)
    result["entries"][0]["weight"] -= 1
    try:
        check_target(result)
        report("invariants reject a wrong weight", "wrong weight not detected")
    except CheckError:
        report("invariants reject a wrong weight", None)

    # Rerun every case and compare with its expected stream
    cases = sorted(Path(directory).glob("*.in.hex"))
    if not cases:
        report("cases", f"no case found in {directory}")
    tie_catches = 0
    by_distance = lambda distances: insert_select(distances, 16, key=lambda entry: entry[0])
    for case in cases:
        name = case.name[:-len(".in.hex")]
        try:
            state, results, out = run_stream(read_input(case))
            for r in results:
                check_target(r)
                for lanes in (12, 16):
                    ordered = insert_select(r["distances"], lanes)
                    require(ordered == sorted(r["distances"])[:LIST_LENGTH],
                            f"tile {r['tile']} target {r['j']}: insertion at {lanes} lanes differs")

            expected = read_hex(case.with_name(name + ".out.hex"))
            words = [output_word(*beat) for beat in out]
            error = compare_output(expected, words)
            _, _, tie_out = run_stream(read_input(case), by_distance)
            tie_catches += sum(a != b for a, b in zip(out, tie_out))
            if error is None and words:
                words[len(words) // 2] ^= 1
                if compare_output(expected, words) is None:
                    error = "a flipped bit was not detected"
            report(f"case {name} ({len(results)} targets)", error)
        except (CheckError, ValueError, OSError) as error:
            report(f"case {name}", str(error))

    # Show that the cases catch a comparator that ignores the candidate number
    report(f"cases reject ties by arrival ({tie_catches} output beats differ)",
           None if tie_catches else "no case separates ties by arrival from ties by number")

    print(f"check: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Solingen-NLM bit-exact model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="turn an input stream into the expected output stream")
    run.add_argument("input", help="NAME.in.hex")
    run.add_argument("output", help="NAME.out.hex to write")
    run.add_argument("--dump", help="write lists, weights, S, R, A and pixels of every target")
    run.add_argument("--distances", action="store_true", help="add all 75 distances to the dump")
    check = commands.add_parser("check", help="rerun every case and check the invariants")
    check.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    args = parser.parse_args()

    if args.command == "check":
        return 0 if check_cases(args.cases) else 1

    state, results, out = run_stream(read_input(args.input))
    for r in results:
        check_target(r)
    write_hex(args.output, [output_word(*beat) for beat in out])
    print(f"{args.input}: {len(state.tiles)} tiles, {len(results)} targets, {len(out)} output beats, "
          f"config_error {int(state.config_error)}")
    if args.dump:
        Path(args.dump).write_text(dump_text(state, results, args.distances))
    return 0


if __name__ == "__main__":
    sys.exit(main())
