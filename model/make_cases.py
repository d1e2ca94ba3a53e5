#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scl_model as model  # noqa: E402

# SCENE
PALETTE = {
    "white": (3420, 3600, 3240),
    "grey": (1710, 1800, 1620),
    "dark": (60, 70, 50),
    "black": (0, 0, 0),
    "red": (3800, 300, 200),
    "green": (400, 3500, 500),
    "blue": (300, 400, 3900),
    "skin": (3000, 2000, 1500),
    "yellow": (3700, 3500, 400),
    "peak": (4095, 4095, 4095),
}


def shade(rng, color, col, width, noise):
    ramp = 3 * width + col
    channels = []
    for value in color:
        value = value * ramp // (4 * width) + rng.randint(-noise, noise)
        channels.append(min(4095, max(0, value)))
    return model.pack_rgb(*channels)


def scene(rng, width, lines, frames, names, noise=80, plain_sof=False, motion=2):
    patches = width // 8
    layout = [[rng.choice(names) for _ in range(patches)] for _ in range(lines // 4)]
    stream = []
    for frame in range(frames):
        for _ in range(motion if frame else 0):
            row = rng.randrange(lines // 4)
            layout[row][rng.randrange(patches)] = rng.choice(names)
        for line in range(lines):
            for col in range(width):
                color = PALETTE[layout[line // 4][col // 8]]
                sof = int(line == 0 and col == 0)
                sol = int(col == 0 and not (sof and plain_sof))
                stream.append((sof, sol, shade(rng, color, col, width, noise)))
    return stream


# CURVES
def square_law(peak, x):
    return peak * x * x // (4095 * 4095)


def smooth_curve(peak, start=0):
    step = (4096 - start) // model.SEGMENTS
    points = [start + index * step for index in range(model.SEGMENTS)] + [4095]
    curve = []
    for index in range(model.SEGMENTS):
        low = points[index]
        high = points[index + 1]
        rise = square_law(peak, high - start) - square_law(peak, low - start)
        slope = min(255, (16 * rise + (high - low) // 2) // (high - low))
        curve.append((low, min(1023, square_law(peak, low - start)), slope))
    return curve


def shuffled_curve(rng, curve):
    curve = list(curve)
    rng.shuffle(curve)
    first, second = rng.sample(range(len(curve)), 2)
    bp, _base, _slope = curve[first]
    curve[second] = (bp, rng.randrange(1024), rng.randrange(256))
    return curve


# MAP
def near(rng, value, below, above):
    return min(model.COUNTER_MAX, max(0, value + rng.randint(-below, above)))


def stressed_map(rng, count, thresh):
    words = []
    for _ in range(count):
        kind = rng.choice(("white", "color", "quiet", "edge"))
        if kind == "white":
            white = near(rng, thresh, 2500, 8000)
            colors = [rng.randint(0, max(0, white - 1)) for _ in range(3)]
        elif kind == "color":
            colors = [near(rng, thresh, 8000, 2500) for _ in range(3)]
            white = rng.randint(0, max(colors))
        elif kind == "quiet":
            quiet = max(0, thresh - 3000)
            white = rng.randint(0, quiet)
            colors = [rng.randint(0, quiet) for _ in range(3)]
        else:
            white = near(rng, thresh, 600, 600)
            colors = [near(rng, thresh, 600, 600) for _ in range(3)]
        words.append(model.pack_counters([white] + colors))
    return words


def tie_words(thresh):
    return [
        model.pack_counters((thresh + 4000, thresh + 4000, 100, 200)),
        model.pack_counters((thresh - 10, 300, thresh, 50)),
        model.pack_counters((thresh, 10, 20, 30)),
        model.pack_counters((thresh + 1, thresh, thresh, thresh)),
    ]


def extreme_map(rng, count):
    words = []
    for _ in range(count):
        counters = []
        for _ in range(model.EMITTERS):
            if rng.randrange(2):
                counters.append(rng.randint(model.COUNTER_MAX - 1500, model.COUNTER_MAX))
            else:
                counters.append(rng.randint(0, 1500))
        words.append(model.pack_counters(counters))
    return words


# REGISTERS
def top_writes(width, lines, base, row_stride, stripe_stride):
    return [
        (model.top_address(model.REG_WIDTH), width),
        (model.top_address(model.REG_LINES), lines),
        (model.top_address(model.REG_BASE_LO), base & 0xFFFFFFFF),
        (model.top_address(model.REG_BASE_HI), base >> 32),
        (model.top_address(model.REG_ROW_STRIDE), row_stride),
        (model.top_address(model.REG_STRIPE_STRIDE), stripe_stride),
    ]


def partition_writes(recip, gain, thresh, tol, leak, curves):
    writes = []
    values = list(recip) + list(gain) + [thresh, tol] + list(leak)
    for offset, value in enumerate(values):
        writes.append((model.partition_address(offset), value))
    for emitter, curve in enumerate(curves):
        for segment, (bp, base, slope) in enumerate(curve):
            address = model.partition_address(model.curve_offset(emitter, segment))
            writes.append((address, model.curve_word(bp, base, slope)))
    return writes


def check_layout(case):
    cells = case.width // 4
    if case.base % 256 or case.row_stride % 256 or case.stripe_stride % 256:
        raise ValueError("base and strides must be multiples of 256 bytes")
    spans = sorted(
        (model.cell_address(case, row, stripe, 0), 8 * cells)
        for row in range(case.lines // 4)
        for stripe in range(model.STRIPES)
    )
    for (start, length), (next_start, _) in zip(spans, spans[1:]):
        if start + length > next_start:
            raise ValueError(f"map rows overlap at {start:#x}")


# CASES
def basic_case():
    rng = random.Random(0x5C1001)
    width, lines, frames = 64, 8, 2
    base, row_stride, stripe_stride = 0x0010_0000, 1024, 256
    thresh = 20000
    curves = [smooth_curve(peak) for peak in (700, 820, 640, 1000)]
    registers = top_writes(width, lines, base, row_stride, stripe_stride)
    registers.append((model.partition_address(model.PREG_CR), 0x0FF))
    registers += partition_writes((1078, 1024, 1138), (1557, 1638, 1474), thresh, 256, (420, 380, 360, 560), curves)
    registers.append((model.RESERVED_SPACE + 0x100, 0xFFFFFFFF))
    cells = width // 4 * model.STRIPES * lines // 4
    map_in = stressed_map(rng, cells, thresh)
    for index, word in enumerate(tie_words(thresh)):
        map_in[index * (width // 4 + 1)] = word
    names = ("white", "grey", "dark", "red", "green", "blue", "skin", "yellow")
    pixels = [scene(rng, width, lines, frames, names) for _ in range(model.STRIPES)]
    return model.Case(frames, width, lines, base, row_stride, stripe_stride, registers, map_in, pixels)


def sat_case():
    rng = random.Random(0x5C1002)
    width, lines, frames = 32, 8, 3
    base, row_stride, stripe_stride = 0x0002_0000, 256, 512
    curves = [smooth_curve(peak) for peak in (1600, 1900, 1400, 2400)]
    curves[0][-1] = (curves[0][-1][0], 1023, 255)
    registers = top_writes(width, lines, base, row_stride, stripe_stride)
    registers += partition_writes((4095, 2600, 3000), (1200, 3000, 4095), 32768, 4095, (2500, 1800, 3000, 1200), curves)
    map_in = extreme_map(rng, width // 4 * model.STRIPES * lines // 4)
    names = ("peak", "white", "red", "green", "blue", "dark", "black", "black")
    pixels = [scene(rng, width, lines, frames, names, noise=30) for _ in range(model.STRIPES)]
    return model.Case(frames, width, lines, base, row_stride, stripe_stride, registers, map_in, pixels)


def wide_case():
    rng = random.Random(0x5C1003)
    width, lines, frames = 160, 12, 1
    base, row_stride, stripe_stride = 0x0003_0100, 2304, 512
    thresh = 30000
    curves = [shuffled_curve(rng, smooth_curve(peak, start)) for peak, start in ((900, 96), (1000, 64), (800, 128), (1100, 40))]
    registers = top_writes(width, lines, base, row_stride, stripe_stride)
    registers += partition_writes((1100, 1000, 1180), (1583, 2500, 1476), thresh, 600, (900, 700, 800, 1100), curves)
    for emitter in range(model.EMITTERS):
        for segment in range(model.SEGMENTS, 16):
            address = model.partition_address(model.curve_offset(emitter, segment))
            registers.append((address, model.curve_word(0, 1023, 255)))
    map_in = stressed_map(rng, width // 4 * model.STRIPES * lines // 4, thresh)
    names = ("white", "grey", "dark", "black", "red", "green", "blue", "skin", "yellow", "peak")
    pixels = [
        scene(rng, width, lines, frames, names, plain_sof=bool(stripe % 2))
        for stripe in range(model.STRIPES)
    ]
    return model.Case(frames, width, lines, base, row_stride, stripe_stride, registers, map_in, pixels)


CASES = {"basic": basic_case, "sat": sat_case, "wide": wide_case}


# COVERAGE
class Coverage:
    def __init__(self):
        self.counts = Counter()

    def pixel(self, stripe, rgb, counters, result, stresses, inside):
        params = stripe.params
        counts = self.counts
        counts["pixels"] += 1
        counts["inside"] += inside
        if result.branch != "none" and result.shift:
            counts[f"transfer_{result.branch}"] += 1
        else:
            counts["transfer_none"] += 1
        if result.branch == "white":
            bounds = {"source": result.extracted, "tol": params.tol, "headroom": model.CHANNEL_MAX - max(result.colors)}
        elif result.branch == "color":
            bounds = {"headroom": model.CHANNEL_MAX - result.extracted, "tol": params.tol, "source": min(result.colors)}
        else:
            bounds = {}
        for name, value in bounds.items():
            if value == result.shift:
                counts[f"{result.branch}_{name}_bound"] += 1
        count_max = max(counters[1:])
        if counters[0] == count_max > params.thresh:
            counts["tie_equal"] += 1
        if count_max == params.thresh and counters[0] <= params.thresh:
            counts["tie_thresh"] += 1
        if all(level > model.CHANNEL_MAX for level in result.levels):
            counts["white_saturated"] += 1
        if result.extracted and any(gain > model.GAIN_MAX for gain in params.gain):
            counts["gain_clamped"] += 1
        for emitter, drive in enumerate(result.drives):
            curve = params.curves[emitter]
            index = model.segment_index(drive, curve)
            if index is None:
                counts["below_breakpoints"] += 1
                continue
            nearest = max(bp for bp, _base, _slope in curve if bp <= drive)
            if curve[index][0] != nearest:
                counts["unordered_segment"] += 1
            if any(bp == curve[index][0] for bp, _base, _slope in curve[:index]):
                counts["duplicate_breakpoint"] += 1
            if model.stress_raw(drive, curve) > model.STRESS_MAX:
                counts["stress_clamped"] += 1

    def update(self, stripe, cell, counters, sums, result):
        for counter, total, leak in zip(counters, sums, stripe.params.leak):
            raw = counter + total - leak
            if raw > model.COUNTER_MAX:
                self.counts["counter_ceiling"] += 1
            elif raw < 0:
                self.counts["counter_floor"] += 1
            elif total > leak:
                self.counts["counter_rise"] += 1
            elif total < leak:
                self.counts["counter_fall"] += 1


REQUIRED = {
    "basic": ("transfer_white", "transfer_color", "transfer_none", "tie_equal", "tie_thresh", "counter_rise", "counter_fall"),
    "sat": ("counter_ceiling", "counter_floor", "stress_clamped", "white_saturated", "gain_clamped", "transfer_white", "color_headroom_bound"),
    "wide": ("below_breakpoints", "unordered_segment", "duplicate_breakpoint", "gain_clamped", "transfer_white", "transfer_color", "transfer_none"),
}


def build(name):
    case = CASES[name]()
    check_layout(case)
    coverage = Coverage()
    model.run_case(case, coverage)
    missing = [key for key in REQUIRED[name] if not coverage.counts[key]]
    if missing:
        raise RuntimeError(f"case {name} misses {', '.join(missing)}")
    return case, coverage


def main():
    parser = argparse.ArgumentParser(description="Write the model-driven bench cases.")
    parser.add_argument("--out", default="tests/cases", type=pathlib.Path)
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.case or CASES:
        case, coverage = build(name)
        model.write_case(case, arguments.out / name)
        size = sum(path.stat().st_size for path in (arguments.out / name).iterdir())
        figures = " ".join(f"{key}={value}" for key, value in sorted(coverage.counts.items()))
        print(f"{name}: {size} bytes {figures}")


if __name__ == "__main__":
    main()
