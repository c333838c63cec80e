#!/usr/bin/env python3
# Bench case generator

import argparse
import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nlm_model as model

import numpy as np

MASK = (1 << 64) - 1
GENERATOR = "model/gen_cases.py"


class Generator:
    # Integer-only splitmix64, so that every Python and numpy version gives the same files
    def __init__(self, seed):
        self.state = seed & MASK

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def noise(self, half_width):
        # Sum of four uniform values, close to a Gaussian of sigma 1.15 * half_width
        return sum(self.between(-half_width, half_width) for _ in range(4))


def clamp(value):
    return max(0, min(model.PIXEL_MAX, value))


# Draw scenes

class Scene:
    def __init__(self, rng, columns, features=True):
        self.base = rng.between(250, 700) * 256
        self.gx = rng.between(-300, 300)
        self.gy = rng.between(-1200, 1200)

        # Place edges through the tile
        self.edges = []
        for _ in range(rng.between(1, 3) if features else 0):
            px = rng.below(columns)
            py = rng.between(1, 10)
            a = rng.between(-4, 4)
            b = rng.between(1, 8) if rng.below(2) else rng.between(-8, -1)
            step = rng.between(60, 240) * (1 if rng.below(2) else -1)
            self.edges.append((px, py, a, b, step))

        # Place a texture patch
        self.texture_left = rng.below(columns)
        self.texture_right = self.texture_left + rng.between(24, 96)
        self.period = rng.between(5, 13)
        self.u = rng.between(1, 3)
        self.v = rng.between(-2, 2)
        self.amplitude = rng.between(15, 70) if features else 0

    def value(self, x, y):
        value = (self.base + self.gx * x + self.gy * y) >> 8
        for px, py, a, b, step in self.edges:
            if a * (x - px) + b * (y - py) > 0:
                value += step
        if self.texture_left <= x < self.texture_right:
            t = (self.u * x + self.v * y) % self.period
            value += self.amplitude * (2 * abs(2 * t - self.period) - self.period) // self.period
        return value


def natural_tile(rng, width, half_width=8, features=True):
    columns = model.PIXELS_PER_BEAT * width
    scene = Scene(rng, columns, features)
    frames = np.zeros((model.FRAMES, model.ROWS, columns), dtype=np.int64)

    # Move frames 1 and 2 by small offsets, mostly inside the search range
    shifts = [(0, 0)]
    for _ in range(2):
        sx, sy = shifts[-1]
        shifts.append((max(-3, min(3, sx + rng.between(-2, 2))), max(-2, min(2, sy + rng.between(-1, 1)))))

    for f, (sx, sy) in enumerate(shifts):
        for r in range(model.ROWS):
            for c in range(columns):
                frames[f, r, c] = clamp(scene.value(c + sx, r + sy) + rng.noise(half_width))
    return frames


def row_tile(rng, width):
    # Every frame-0 row has its own level plus a period-3 texture, and frames 1 and 2 hold the
    # flat levels two rows lower. The seven best matches after the self match are then the
    # dy = +2 candidates of frames 1 and 2, all at one distance, so ties go to the lower number.
    columns = model.PIXELS_PER_BEAT * width
    order = [rng.below(1 << 30) for _ in range(model.ROWS)]
    levels = [100 + 80 * sorted(order).index(key) for key in order]
    pattern = (30, -30, 0)
    frames = np.zeros((model.FRAMES, model.ROWS, columns), dtype=np.int64)
    for r in range(model.ROWS):
        phase = rng.below(3)
        for c in range(columns):
            frames[0, r, c] = clamp(levels[r] + pattern[(c + phase) % 3] + rng.between(-3, 3))
    for f in (1, 2):
        frames[f, 0, :] = 0
        frames[f, 1, :] = model.PIXEL_MAX
        for r in range(2, model.ROWS):
            frames[f, r, :] = levels[r - 2]
    return frames


def flat_tile(width, value):
    return np.full((model.FRAMES, model.ROWS, model.PIXELS_PER_BEAT * width), value, dtype=np.int64)


def binary_tile(rng, width):
    columns = model.PIXELS_PER_BEAT * width
    frames = np.zeros((model.FRAMES, model.ROWS, columns), dtype=np.int64)
    for r in range(model.ROWS):
        for c in range(columns):
            frames[0, r, c] = model.PIXEL_MAX * rng.below(2)
            frames[2, r, c] = model.PIXEL_MAX * rng.below(2)
    frames[1] = model.PIXEL_MAX - frames[0]
    return frames


def spike_tile(rng, width, density):
    # Sparse spikes on a flat level make most distances multiples of the spike height, so
    # many candidates tie at the end of the list
    columns = model.PIXELS_PER_BEAT * width
    frames = np.full((model.FRAMES, model.ROWS, columns), 300, dtype=np.int64)
    for f in range(model.FRAMES):
        for r in range(model.ROWS):
            for c in range(columns):
                if rng.below(density) == 0:
                    frames[f, r, c] += 600
    return frames


def quiet_tile(rng, width):
    # A flat level with sparse small steps in every frame puts the tail of most lists at
    # distances of 1 to 6, where each bit of k and of the offset moves some output pixel
    columns = model.PIXELS_PER_BEAT * width
    frames = np.zeros((model.FRAMES, model.ROWS, columns), dtype=np.int64)
    level = rng.between(200, 800)
    for f in range(model.FRAMES):
        for r in range(model.ROWS):
            for c in range(columns):
                density, amplitude = (16, 2) if c < columns // 2 else (24, 3)
                step = rng.between(-amplitude, amplitude) if rng.below(density) == 0 else 0
                frames[f, r, c] = level + step
    return frames


# Build beats

def config_beat(width, k, offset, junk=0, tuser=1, tlast=1):
    return ((junk & ~0xFFFF_FFFF) | ((offset & 0xFFFF) << 16) | ((k & 0xFF) << 8) | (width & 0x1F)
            | (junk & 0xE0), tuser, tlast)


def pack(pixels):
    tdata = 0
    for i, pixel in enumerate(pixels):
        tdata |= int(pixel) << (model.PIXEL_BITS * i)
    return tdata


def tile_beats(frames, rng=None):
    width = frames.shape[2] // model.PIXELS_PER_BEAT
    beats = []
    for f in range(model.FRAMES):
        for r in range(model.ROWS):
            for w in range(width):
                tdata = pack(frames[f, r, model.PIXELS_PER_BEAT * w:model.PIXELS_PER_BEAT * (w + 1)])
                if rng is not None:
                    tdata |= rng.below(256) << 120
                beats.append([tdata, 0, 0])
    beats[0][1] = 2
    beats[-1][2] = 1
    return beats


def stray_beat(rng):
    return (rng.next() << 64 | rng.next(), 0, rng.below(2))


def finish(beats):
    return [tuple(beat) for beat in beats]


# Build cases

def workload_case():
    rng = Generator(0x5017)
    beats = [config_beat(16, 2, 600)]
    for _ in range(4):
        beats += tile_beats(natural_tile(rng, 16))
    return finish(beats)


def config_case():
    rng = Generator(0xC0F1)
    beats = [stray_beat(rng), stray_beat(rng)]

    # Send W = 3, then W = 16 with a configuration beat and a stray first-beat flag inside it
    beats.append(config_beat(3, 20, 100, junk=(rng.next() << 32) | 0xE0))
    beats += tile_beats(natural_tile(rng, 3), rng)
    beats.append(config_beat(16, 7, 400))
    tile = tile_beats(natural_tile(rng, 16), rng)
    tile[200][1] = 2
    beats += tile[:300] + [config_beat(14, 40, 300, tuser=3, tlast=0)] + tile[300:]

    # Drop W = 17, so the next tile still runs with W = 14
    beats.append(config_beat(17, 1, 9999))
    beats += tile_beats(natural_tile(rng, 14), rng)

    # Send W = 5 with stray data beats before the tile and tlast in the wrong place
    beats.append(config_beat(5, 255, 0))
    beats += [stray_beat(rng), stray_beat(rng)]
    tile = tile_beats(natural_tile(rng, 5), rng)
    tile[-1][2] = 0
    tile[100][2] = 1
    beats += tile

    # Drop W = 2, so the next tile keeps W = 3
    beats.append(config_beat(3, 0, 0))
    beats.append(config_beat(2, 100, 7))
    beats += tile_beats(natural_tile(rng, 3), rng)

    beats.append(config_beat(9, 3, 65535))
    beats += tile_beats(natural_tile(rng, 9), rng)
    return finish(beats)


def backpressure_case():
    rng = Generator(0xB4C6)
    beats = []
    for width, k, offset in ((3, 2, 580), (16, 2, 600), (3, 5, 620), (16, 1, 500)):
        beats.append(config_beat(width, k, offset))
        beats += tile_beats(natural_tile(rng, width))
    return finish(beats)


def corner_case():
    rng = Generator(0xC042)
    beats = []

    # Put seven matches on rows 6 to 9, with a plain mean, a steep k and a large offset
    for width, k, offset in ((16, 0, 0), (6, 255, 0), (6, 1, 1200), (4, 200, 65535)):
        beats.append(config_beat(width, k, offset))
        beats += tile_beats(row_tile(rng, width))

    # Tie every distance at zero, so that the self match drops out of the list
    beats.append(config_beat(3, 16, 0))
    beats += tile_beats(flat_tile(3, 512))
    beats += tile_beats(flat_tile(3, model.PIXEL_MAX))

    # Tie candidates that arrive out of number order at the end of the list
    beats.append(config_beat(6, 0, 0))
    beats += tile_beats(spike_tile(rng, 6, 20))
    beats += tile_beats(spike_tile(rng, 6, 5))

    # Tie distances across the eighth place on a quiet tile, where the candidate number decides
    # which of two different patches stays in the list
    rng = Generator(0x5E97)
    frames = quiet_tile(rng, 6)
    beats.append(config_beat(6, rng.between(1, 40), 0))
    beats += tile_beats(frames)

    # Swing pixels fully, for the widest distances and products
    beats.append(config_beat(3, 255, 0))
    beats += tile_beats(binary_tile(rng, 3))
    beats.append(config_beat(3, 0, 0))
    beats += tile_beats(binary_tile(rng, 3))
    return finish(beats)


def weights_case():
    # Quiet gradients put every distance of the list near 180, and the offsets then spread
    # x so that each LUT index and each shift from 0 to 20 is used
    rng = Generator(0x3E16)
    beats = []
    for k, offset in ((1, 0), (3, 100), (5, 150), (7, 160), (11, 165), (1, 165), (90, 172), (255, 170)):
        beats.append(config_beat(4, k, offset))
        beats += tile_beats(natural_tile(rng, 4, half_width=2, features=False))

    # Two tiles from seeds whose output sums land just past a half, within 2^-10 of a whole pixel after
    # rounding, so that a lost carry in the rounding add changes a pixel
    for seed in (0x3EBD, 0x3F04):
        rng = Generator(seed)
        frames = natural_tile(rng, 4, half_width=2, features=False)
        beats.append(config_beat(4, rng.between(1, 255), rng.between(150, 180)))
        beats += tile_beats(frames)
    return finish(beats)


def rounding_margins(results):
    # (A' * R + 2^29) mod 2^30 for every output pixel, the part that rounding drops
    margins = []
    for r in results:
        for accumulator in r["A"]:
            margins.append(((accumulator >> 8) * r["R"] + (1 << 29)) % (1 << model.OUTPUT_SHIFT))
    return margins


def defaults_case():
    # No configuration beat, so the tile runs on the reset values of the pending set
    rng = Generator(0xDEF0)
    return finish(tile_beats(quiet_tile(rng, 16)))


def restart_case():
    # Frame 1 is frame 0 with light noise and frame 2 its negative, so every list holds frame-1
    # matches and a frame-1 candidate computed on frame-2 rows would drop out of it
    rng = Generator(0x5E57)
    beats = [config_beat(3, 1, 80)]
    for _ in range(2):
        frames = natural_tile(rng, 3)
        for r in range(model.ROWS):
            for c in range(frames.shape[2]):
                frames[1, r, c] = clamp(frames[0, r, c] + rng.noise(1))
        frames[2] = model.PIXEL_MAX - frames[0]
        beats += tile_beats(frames)
    return finish(beats)


def small_case():
    rng = Generator(0x5A11)
    beats = [config_beat(3, 2, 600)]
    for _ in range(2):
        beats += tile_beats(natural_tile(rng, 3))
    return finish(beats)


CASES = {
    "workload": workload_case,
    "config": config_case,
    "backpressure": backpressure_case,
    "corner": corner_case,
    "weights": weights_case,
    "small": small_case,
    "defaults": defaults_case,
    "restart": restart_case,
}

# Pending sets one bit away from the reset values, each of which the defaults case must tell apart
NEAR_DEFAULTS = ([(model.RESET_PENDING[0], k, 0) for k in (0, 15, 17, 18, 20, 24, 48, 80, 144)]
                 + [(model.RESET_PENDING[0], model.RESET_PENDING[1], 1 << i) for i in range(16)])


# Check case properties

def check_properties(name, beats, state, results, out):
    widths = [tile.width for tile in state.tiles]
    if name == "workload":
        assert widths == [16] * 4
    if name == "config":
        assert widths == [3, 16, 14, 5, 3, 9], widths
        assert [(t.k, t.offset) for t in state.tiles][1:3] == [(7, 400), (40, 300)]
        assert state.config_error and state.dropped_config == 2 and state.dropped_data == 4
    if name == "corner":
        for r in results:
            if r["tile"] < 4:
                dy_two = [e for e in r["entries"] if e["dy"] == 2]
                assert len(dy_two) == 7, (r["tile"], r["j"], r["entries"])
        assert any(model.SELF_CANDIDATE not in [e["c"] for e in r["entries"]] for r in results)
        assert any(r["out"].count(model.PIXEL_MAX) == 16 for r in results)
        boundary_ties = 0
        for r in results:
            ranked = sorted(r["distances"])
            if ranked[7][0] == ranked[8][0] and r["width"] == 6 and r["k"] != 0:
                boundary_ties += 1
        assert boundary_ties >= 10, boundary_ties
    if name == "weights":
        fractions = {e["p"] & 15 for r in results for e in r["entries"][1:] if e["weight"]}
        shifts = {e["p"] >> 4 for r in results for e in r["entries"][1:]}
        assert fractions == set(range(16)), sorted(fractions)
        assert set(range(21)) <= shifts, sorted(shifts)
        near_whole = sum(margin < (1 << 20) for margin in rounding_margins(results))
        assert near_whole >= 30, near_whole
    if name == "restart":
        for r in results:
            frame_one = [e for e in r["entries"] if e["f"] == 1 and e["weight"]]
            assert any(e["dy"] == 0 and e["dx"] == 0 for e in frame_one), (r["tile"], r["j"])
            assert all(e["f"] != 2 for e in r["entries"]), (r["tile"], r["j"])
        for tile in state.tiles:
            changed = copy.deepcopy(tile)
            changed.frames[1] = changed.frames[2]
            first = next(r for r in results if r["tile"] == tile.number and r["j"] == 0)
            assert model.run_target(changed, 0)["out"] != first["out"], tile.number
    if name == "defaults":
        assert widths == [16] and not state.config_error
        for width, k, offset in NEAR_DEFAULTS:
            _, _, other = model.run_stream([config_beat(width, k, offset)] + beats)
            assert other != out, (width, k, offset)
    assert not state.partial


def main():
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    args = parser.parse_args()
    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    stale = []

    for name, build in CASES.items():
        beats = build()
        state, results, out = model.run_stream(beats)
        for r in results:
            model.check_target(r)
        check_properties(name, beats, state, results, out)
        files = {
            f"{name}.in.hex": model.hex_text([model.input_word(*beat) for beat in beats], GENERATOR),
            f"{name}.out.hex": model.hex_text([model.output_word(*beat) for beat in out], GENERATOR),
        }

        # Write the files, or compare them with the committed ones
        for file_name, text in files.items():
            path = directory / file_name
            if not args.check:
                path.write_text(text)
            elif not path.exists() or path.read_text() != text:
                stale.append(file_name)
        print(f"{name}: {len(state.tiles)} tiles, {len(beats)} beats in, {len(out)} beats out, "
              f"config_error {int(state.config_error)}")

    if args.check:
        for file_name in stale:
            print(f"FAIL {file_name} differs from its generator")
        print(f"cases: {2 * len(CASES) - len(stale)} passed, {len(stale)} failed")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
