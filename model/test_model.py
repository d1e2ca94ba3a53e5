import pathlib
import random
import shutil
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import make_cases  # noqa: E402
import scl_model as model  # noqa: E402

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
FILLER = (4095, 255, 0)


# HELPERS
def linear_curve(*segments):
    curve = list(segments) + [FILLER] * (model.SEGMENTS - len(segments))
    return tuple(curve)


def params(recip=(1024, 1024, 1024), gain=(2048, 2048, 2048), thresh=65535, tol=0, leak=(0, 0, 0, 0), curves=None):
    if curves is None:
        curves = (linear_curve((0, 0, 1)),) * model.EMITTERS
    return model.Params(recip, gain, thresh, tol, leak, curves)


def run(rgb, counters=(0, 0, 0, 0), **overrides):
    result = model.decompose(model.pack_rgb(*rgb), counters, params(**overrides))
    return (result.white,) + result.residue


def registers(recip, gain, thresh, tol, leak, curves):
    return make_cases.partition_writes(recip, gain, thresh, tol, leak, curves)


def block_for(width, lines, map_in, recip=(1024, 1024, 1024), gain=(2048, 2048, 2048), thresh=65535, tol=0,
              leak=(0, 0, 0, 0), curves=None, layout=(0x1000, 1024, 256)):
    if curves is None:
        curves = (linear_curve((0, 0, 1)),) * model.EMITTERS
    base, row_stride, stripe_stride = layout
    block = model.Block()
    writes = make_cases.top_writes(width, lines, base, row_stride, stripe_stride)
    writes += registers(recip, gain, thresh, tol, leak, curves)
    for address, data in writes:
        block.write(address, data)
    case = model.Case(1, width, lines, base, row_stride, stripe_stride, [], map_in, [])
    block.write_map(map_in, case)
    block.write(model.top_address(model.REG_CTRL), 2)
    block.write(model.top_address(model.REG_CTRL), 1)
    return block, case


def feed(stripe, count, rgb=(160, 160, 160), sof=False, sol=True):
    outputs = []
    for col in range(count):
        outputs.append(stripe.pixel(int(sof and col == 0), int(sol and col == 0), model.pack_rgb(*rgb)))
    return outputs


def active_counters(stripe, cell):
    return model.unpack_counters(stripe.halves[stripe.active].words[cell])


def grey_map(width, lines, counters=(0, 0, 0, 0)):
    return [model.pack_counters(counters)] * (width // 4 * model.STRIPES * lines // 4)


# LEVEL 1
def test_white_level_rounds_half_up():
    assert model.white_level(1000, 1024) == 1000
    assert model.white_level(1, 512) == 1
    assert model.white_level(1, 511) == 0
    assert model.white_level(3, 1536) == 5          # 4.5 rounds up


def test_white_level_saturates_at_4095():
    assert model.white_level(4095, 1024) == 4095
    assert model.white_level(4095, 1025) == 4095    # 4099 before the clamp
    assert model.white_level(4095, 4095) == 4095    # 16376 before the clamp
    assert model.white_level(2048, 2047) == 4094
    assert run((4095, 4095, 4095), recip=(4095, 4095, 4095)) == (4095, 0, 0, 0)


def test_white_is_smallest_level():
    assert run((1000, 800, 600)) == (600, 400, 200, 0)
    assert run((1000, 800, 600), recip=(512, 1024, 2048)) == (500, 500, 300, 100)


# LEVEL 2
def test_gain_rounds_half_up():
    assert model.scale(1000, 2048) == 1000
    assert model.scale(1000, 1024) == 500
    assert model.scale(999, 1024) == 500            # 499.5 rounds up
    assert model.scale(1, 1024) == 1                # 0.5 rounds up
    assert model.scale(1, 1023) == 0


def test_gain_above_2048_is_clamped():
    assert model.scale(1000, 2049) == 1000
    assert model.scale(4095, 4095) == 4095
    assert run((1000, 800, 600), gain=(4095, 3000, 2049)) == run((1000, 800, 600))


def test_residue_floors_at_zero():
    assert run((100, 4000, 4000), recip=(4095, 1024, 1024)) == (400, 0, 3600, 3600)


# LEVEL 3, WHITE TO COLOR
def test_white_to_color_tolerance_limit():
    assert run((1000, 800, 600), (5000, 100, 0, 0), thresh=1000, tol=300) == (300, 700, 500, 300)


def test_white_to_color_source_limit():
    assert run((1000, 800, 600), (5000, 100, 0, 0), thresh=1000, tol=4095) == (0, 1000, 800, 600)


def test_white_to_color_headroom_limit():
    white, red, green, blue = run((4095, 4095, 4095), (5000, 0, 0, 0), gain=(1024,) * 3, thresh=1000, tol=4095)
    assert (white, red, green, blue) == (2047, 3071, 3071, 3071)


# LEVEL 3, COLOR TO WHITE
def test_color_to_white_tolerance_limit():
    assert run((1000, 800, 600), (100, 5000, 0, 0), gain=(1024,) * 3, thresh=1000, tol=250) == (850, 575, 375, 175)


def test_color_to_white_source_limit():
    assert run((1000, 800, 600), (100, 0, 0, 5000), gain=(1024,) * 3, thresh=1000, tol=4095) == (900, 550, 350, 150)


def test_color_to_white_headroom_limit():
    assert run((4000, 4000, 4000), (0, 0, 9000, 0), gain=(1024,) * 3, thresh=1000, tol=4095) == (4095, 1952, 1952, 1952)


def test_color_to_white_without_residue_moves_nothing():
    assert run((1000, 800, 600), (0, 9000, 0, 0), thresh=1000, tol=4095) == (600, 400, 200, 0)


# LEVEL 3, BRANCH CHOICE
@pytest.mark.parametrize(
    "counters, branch",
    [
        ((5000, 4000, 0, 0), "white"),
        ((5000, 5000, 0, 0), "color"),          # cw == cmax goes to color
        ((65535, 0, 0, 65535), "color"),
        ((1000, 0, 0, 0), "none"),              # cw == THRESH
        ((999, 1000, 1000, 1000), "none"),      # cmax == THRESH
        ((1001, 1000, 1000, 1000), "white"),
        ((500, 1001, 0, 0), "color"),
        ((2000, 0, 0, 0), "white"),
        ((0, 0, 0, 0), "none"),
    ],
)
def test_branch_choice_and_ties(counters, branch):
    result = model.decompose(model.pack_rgb(1000, 800, 600), counters, params(gain=(1024,) * 3, thresh=1000, tol=10))
    assert result.branch == branch
    assert result.shift == (0 if branch == "none" else 10)


# STRESS
def test_segment_search_takes_highest_index_not_highest_breakpoint():
    curve = linear_curve((2000, 100, 16), (500, 10, 2), (3000, 900, 16))
    assert model.stress(2500, curve) == 10 + (2000 * 2 >> 4)
    assert model.stress(3000, curve) == 900
    assert model.stress(1999, curve) == 10 + (1499 * 2 >> 4)
    assert model.stress(500, curve) == 10


def test_segment_search_duplicate_breakpoint_takes_highest_index():
    curve = linear_curve((800, 100, 0), (800, 200, 0))
    assert model.stress(800, curve) == 200
    assert model.stress(4000, curve) == 200


def test_stress_below_every_breakpoint_is_zero():
    curve = linear_curve((500, 300, 16), (900, 1000, 16))
    assert model.segment_index(499, curve) is None
    assert model.stress(499, curve) == 0
    assert model.stress(0, curve) == 0
    assert model.stress(500, curve) == 300


def test_stress_clamps_at_1023():
    curve = linear_curve((0, 1000, 16))
    assert model.stress(23, curve) == 1023
    assert model.stress(24, curve) == 1023
    assert model.stress_raw(24, curve) == 1024
    assert model.stress(4095, ((0, 1023, 255),) * model.SEGMENTS) == 1023


def test_stress_slope_is_q4_4_floored():
    curve = linear_curve((100, 0, 3))
    assert model.stress(105, curve) == 0            # 15/16
    assert model.stress(106, curve) == 1            # 18/16


# COUNTER UPDATE
def test_counter_saturates_at_65535():
    assert model.update_counter(65000, 1000, 100) == 65535
    assert model.update_counter(65035, 600, 100) == 65535
    assert model.update_counter(65034, 600, 100) == 65534
    assert model.update_counter(65535, 0, 0) == 65535


def test_counter_floors_at_zero():
    assert model.update_counter(100, 0, 200) == 0
    assert model.update_counter(100, 100, 200) == 0
    assert model.update_counter(100, 101, 200) == 1
    assert model.update_counter(0, 4092, 65535) == 0


# INDEPENDENT PIXEL REFERENCE
def divide_rounded(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    return quotient + (2 * remainder >= denominator)


def reference_pixel(channels, counters, recip, gain, thresh, tol, curves):
    levels = [min(4095, divide_rounded(channel * factor, 1024)) for channel, factor in zip(channels, recip)]
    white = min(levels)
    gains = [value if value <= 2048 else 2048 for value in gain]
    colors = [max(0, channel - divide_rounded(white * value, 2048)) for channel, value in zip(channels, gains)]
    color_max = max(counters[1:])
    if counters[0] > color_max and counters[0] > thresh:
        shift = min(white, tol, 4095 - max(colors))
        white_out = white - shift
        colors_out = [min(4095, color + divide_rounded(shift * value, 2048)) for color, value in zip(colors, gains)]
    elif color_max > thresh:
        shift = min(4095 - white, tol, min(colors))
        white_out = white + shift
        colors_out = [max(0, color - divide_rounded(shift * value, 2048)) for color, value in zip(colors, gains)]
    else:
        white_out, colors_out = white, colors
    drives = [white_out] + colors_out
    stresses = []
    for drive, curve in zip(drives, curves):
        chosen = None
        for index in reversed(range(len(curve))):
            if curve[index][0] <= drive:
                chosen = curve[index]
                break
        if chosen is None:
            stresses.append(0)
        else:
            bp, base, slope = chosen
            stresses.append(min(1023, base + (drive - bp) * slope // 16))
    return drives, stresses


def biased(rng, bits, specials):
    if rng.randrange(3) == 0:
        return rng.choice(specials) & ((1 << bits) - 1)
    return rng.randrange(1 << bits)


def random_params(rng):
    recip = [biased(rng, 12, [0, 1, 1024, 2047, 2048, 4095]) for _ in range(3)]
    gain = [biased(rng, 12, [0, 1, 2047, 2048, 2049, 4095]) for _ in range(3)]
    thresh = biased(rng, 16, [0, 1, 65534, 65535, 30000])
    tol = biased(rng, 12, [0, 1, 4095])
    curves = []
    for _ in range(model.EMITTERS):
        curve = []
        for _ in range(model.SEGMENTS):
            curve.append((biased(rng, 12, [0, 4095, 2048]), biased(rng, 10, [0, 1023]), biased(rng, 8, [0, 255, 16])))
        if rng.randrange(4) == 0:
            curve[rng.randrange(model.SEGMENTS)] = (curve[0][0], rng.randrange(1024), rng.randrange(256))
        curves.append(tuple(curve))
    return recip, gain, thresh, tol, tuple(curves)


def random_counters(rng, thresh):
    choice = rng.randrange(5)
    if choice == 0:
        value = rng.randrange(65536)
        return (value, value, rng.randrange(value + 1), rng.randrange(value + 1))
    if choice == 1:
        return (rng.randrange(thresh + 1), thresh, rng.randrange(thresh + 1), 0)
    if choice == 2:
        return (thresh, rng.randrange(thresh + 1), 0, rng.randrange(thresh + 1))
    return tuple(biased(rng, 16, [0, 65535, thresh, thresh + 1]) for _ in range(4))


def test_pixel_arithmetic_matches_independent_reference():
    rng = random.Random(20261225)
    branches = set()
    for trial in range(100_000):
        if trial % 50 == 0:
            recip, gain, thresh, tol, curves = random_params(rng)
            settings = model.Params(tuple(recip), tuple(gain), thresh, tol, (0, 0, 0, 0), curves)
        channels = [biased(rng, 12, [0, 1, 4095, 4094, 2048]) for _ in range(3)]
        counters = random_counters(rng, thresh)
        result = model.decompose(model.pack_rgb(*channels), counters, settings)
        stresses = [model.stress(drive, curve) for drive, curve in zip(result.drives, curves)]
        drives, expected = reference_pixel(channels, counters, recip, gain, thresh, tol, curves)
        assert list(result.drives) == drives, (channels, counters, recip, gain, thresh, tol)
        assert stresses == expected, (channels, counters, curves)
        branches.add((result.branch, result.shift > 0))
    assert branches == {("white", True), ("white", False), ("color", True), ("color", False), ("none", False)}


def test_counter_update_matches_independent_reference():
    rng = random.Random(7)
    for _ in range(20_000):
        counter = biased(rng, 16, [0, 1, 65535, 65534])
        total = rng.randrange(4093)
        leak = biased(rng, 16, [0, 65535, total])
        assert model.update_counter(counter, total, leak) == sorted((0, counter + total - leak, 65535))[1]


# COUNTER LOOP
def test_runt_line_updates_nothing_and_32_pixels_update_eight_cells():
    width, lines = 64, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (100, 0, 0, 0)), leak=(5, 0, 0, 0))
    stripe = block.stripes[0]
    feed(stripe, 31, sof=True)
    feed(stripe, 1)
    assert [active_counters(stripe, cell)[0] for cell in range(16)] == [100] * 16
    feed(stripe, 30, sol=False)
    assert [active_counters(stripe, cell)[0] for cell in range(16)] == [100] * 16
    feed(stripe, 1, sol=False)
    assert [active_counters(stripe, cell)[0] for cell in range(16)] == [135] * 8 + [100] * 8


def test_partial_last_cell_updates_at_line_end_with_one_leak():
    width, lines = 64, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (100, 0, 0, 0)), leak=(5, 0, 0, 0))
    stripe = block.stripes[0]
    feed(stripe, 33, sof=True)
    assert active_counters(stripe, 8)[0] == 100
    feed(stripe, 4)
    assert [active_counters(stripe, cell)[0] for cell in range(10)] == [135] * 8 + [105, 100]


def test_update_formed_at_sof_and_at_disable():
    width, lines = 64, 8
    block, _case = block_for(width, lines, grey_map(width, lines), leak=(0, 0, 0, 0))
    stripe = block.stripes[0]
    feed(stripe, 34, sof=True)
    feed(stripe, 1, sof=True)
    assert active_counters(stripe, 8)[0] == 20
    block.write(model.top_address(model.REG_CTRL), 0)
    assert not stripe.halves[0].valid and not stripe.halves[1].valid


def test_next_line_sees_previous_line_update():
    width, lines = 32, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (5000, 0, 0, 0)), thresh=5000, tol=8)
    stripe = block.stripes[0]
    line0 = feed(stripe, 32, rgb=(4000, 4000, 4000), sof=True)
    assert {model.unpack_wrgb(value) for value in line0} == {(4000, 0, 0, 0)}
    line1 = feed(stripe, 32, rgb=(4000, 4000, 4000))
    assert {model.unpack_wrgb(value) for value in line1} == {(3992, 8, 8, 8)}


def test_long_line_pixels_beyond_width_use_zero_counters():
    width, lines = 32, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (60000, 0, 0, 0)), thresh=1000, tol=50)
    stripe = block.stripes[0]
    outputs = [model.unpack_wrgb(value) for value in feed(stripe, 40, sof=True)]
    assert outputs[:32] == [(110, 50, 50, 50)] * 32
    assert outputs[32:] == [(160, 0, 0, 0)] * 8
    feed(stripe, 32)
    assert active_counters(stripe, 7) != (60000, 0, 0, 0)
    assert len(stripe.halves[stripe.active].words) == 8


def test_lines_beyond_lines_are_outside_until_next_sof():
    width, lines = 32, 8
    map_in = grey_map(width, lines, (60000, 0, 0, 0))
    block, case = block_for(width, lines, map_in, thresh=1000, tol=50)
    stripe = block.stripes[0]
    feed(stripe, 32, sof=True)
    for _ in range(lines - 1):
        feed(stripe, 32)
    row_before = list(stripe.halves[stripe.active].words)
    extra = [model.unpack_wrgb(value) for value in feed(stripe, 32) + feed(stripe, 32)]
    assert extra == [(160, 0, 0, 0)] * 64
    assert stripe.halves[stripe.active].words == row_before
    again = [model.unpack_wrgb(value) for value in feed(stripe, 32, sof=True)]
    assert again[0] != (160, 0, 0, 0)
    assert stripe.underrun is False


def test_pixels_before_first_sof_and_while_disabled_use_zero_counters():
    width, lines = 32, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (60000, 0, 0, 0)), thresh=1000, tol=50)
    stripe = block.stripes[0]
    before = [model.unpack_wrgb(value) for value in feed(stripe, 40)]
    assert before == [(160, 0, 0, 0)] * 40
    assert stripe.active is None
    block.write(model.top_address(model.REG_CTRL), 0)
    disabled = [model.unpack_wrgb(value) for value in feed(stripe, 32, sof=True)]
    assert disabled == [(160, 0, 0, 0)] * 32


def test_sof_without_sol_starts_a_line():
    width, lines = 32, 8
    block, _case = block_for(width, lines, grey_map(width, lines, (60000, 0, 0, 0)), thresh=1000, tol=50)
    stripe = block.stripes[0]
    outputs = feed(stripe, 32, sof=True, sol=False)
    assert model.unpack_wrgb(outputs[0]) == (110, 50, 50, 50)
    assert stripe.line == 0 and stripe.col == 31


# ROW STREAMING
def test_one_frame_writes_back_every_row_but_the_last():
    width, lines = 32, 12
    map_in = [model.pack_counters((index, 0, 0, 0)) for index in range(width // 4 * model.STRIPES * lines // 4)]
    block, case = block_for(width, lines, map_in, leak=(0, 0, 0, 0))
    for stripe in block.stripes:
        feed(stripe, 32, sof=True)
        for _ in range(lines - 1):
            feed(stripe, 32)
    block.write(model.top_address(model.REG_CTRL), 0)
    map_out = block.read_map(case)
    row_words = width // 4 * model.STRIPES
    assert all(new == old + 4 * 10 * 4 for new, old in zip(map_out[: 2 * row_words], map_in[: 2 * row_words]))
    assert map_out[2 * row_words:] == map_in[2 * row_words:]


def test_early_sof_underruns_and_drops_that_row():
    width, lines = 32, 16
    map_in = grey_map(width, lines, (1000, 0, 0, 0))
    block, case = block_for(width, lines, map_in, thresh=500, tol=50)
    stripe = block.stripes[2]
    feed(stripe, 32, sof=True)
    for _ in range(5):
        feed(stripe, 32)
    restarted = [model.unpack_wrgb(value) for value in feed(stripe, 32, sof=True)]
    assert restarted == [(160, 0, 0, 0)] * 32
    assert block.read(model.top_address(model.REG_STATUS)) & 0xF == 1 << 2
    block.write(model.top_address(model.REG_RD_STRIPE), 2)
    assert block.read(model.partition_address(model.PREG_PSTATUS)) & 1 == 1
    for _ in range(3):
        feed(stripe, 32)
    fourth = [model.unpack_wrgb(value) for value in feed(stripe, 32)]
    assert fourth[0] == (110, 50, 50, 50)
    block.write(model.top_address(model.REG_STATUS), 0x4)
    assert block.read(model.top_address(model.REG_STATUS)) & 0xF == 0
    block.write(model.top_address(model.REG_CTRL), 0)
    map_out = block.read_map(case)
    cells = width // 4
    row0 = map_out[2 * cells: 3 * cells]
    row1 = map_out[(4 + 2) * cells: (4 + 3) * cells]
    assert row0 == [model.pack_counters((1000 + 4 * 24, 48, 48, 48))] * cells
    assert row1 == [model.pack_counters((1000 + 2 * 24, 24, 24, 24))] * cells
    assert map_out[: 2 * cells] == map_in[: 2 * cells]


# INDEPENDENT RASTER REFERENCE
def reference_raster(case, recip, gain, thresh, tol, leak, curves):
    cells = case.width // 4
    rows = case.lines // 4
    counters = {}
    for index, word in enumerate(case.map_in):
        stripe_row, cell = divmod(index, cells)
        counters[stripe_row, cell] = model.unpack_counters(word)
    frozen = {}
    outputs = []
    for stripe, stream in enumerate(case.pixels):
        values = iter(stream)
        produced = []
        for frame in range(case.frames):
            for line in range(case.lines):
                row = line // 4
                if frame == case.frames - 1 and line == 4 * (rows - 1):
                    for cell in range(cells):
                        frozen[(rows - 1) * 4 + stripe, cell] = counters[(rows - 1) * 4 + stripe, cell]
                for cell in range(cells):
                    key = (row * 4 + stripe, cell)
                    sums = [0, 0, 0, 0]
                    for _ in range(4):
                        channels = model.unpack_rgb(next(values)[2])
                        drives, stresses = reference_pixel(channels, counters[key], recip, gain, thresh, tol, curves)
                        produced.append(model.pack_wrgb(*drives))
                        sums = [total + value for total, value in zip(sums, stresses)]
                    counters[key] = tuple(
                        sorted((0, value + total - drop, 65535))[1] for value, total, drop in zip(counters[key], sums, leak)
                    )
        outputs.append(produced)
    counters.update(frozen)
    map_out = [model.pack_counters(counters[index // cells, index % cells]) for index in range(len(case.map_in))]
    return outputs, map_out


@pytest.mark.parametrize("seed", range(6))
def test_block_matches_independent_raster_reference(seed):
    rng = random.Random(seed)
    width = rng.choice((32, 64))
    lines = rng.choice((8, 12, 16))
    frames = rng.choice((1, 2, 3))
    recip, gain, thresh, tol, curves = random_params(rng)
    thresh = rng.randrange(1000, 60000)
    leak = tuple(rng.randrange(4000) for _ in range(4))
    stride = 256 * rng.randint(1, 2)
    layout = rng.choice(((0, 4 * stride * rng.randint(1, 2), stride), (0x40000, 256, 256 * lines // 4)))
    case = model.Case(frames, width, lines, layout[0], layout[1], layout[2], [], [], [])
    case.registers = make_cases.top_writes(width, lines, *layout) + registers(recip, gain, thresh, tol, leak, curves)
    case.map_in = make_cases.stressed_map(rng, width // 4 * model.STRIPES * lines // 4, thresh)
    case.pixels = [make_cases.scene(rng, width, lines, frames, tuple(make_cases.PALETTE)) for _ in range(4)]
    make_cases.check_layout(case)
    model.run_case(case)
    outputs, map_out = reference_raster(case, recip, gain, thresh, tol, leak, curves)
    assert case.expected == outputs
    assert case.map_out == map_out


# REGISTERS
def test_register_map():
    block = model.Block()
    assert block.read(model.top_address(model.REG_ID)) == 0x53434C01
    block.write(model.top_address(model.REG_BASE_LO), 0x12345678)
    assert block.read(model.top_address(model.REG_BASE_LO)) == 0x12345600
    block.write(model.top_address(model.REG_WIDTH), 0xFFFF)
    assert block.read(model.top_address(model.REG_WIDTH)) == 0x7FF
    block.write(model.partition_address(model.PREG_THRESH), 0xFFFF1234)
    assert block.read(model.partition_address(model.PREG_THRESH)) == 0x1234
    word = model.curve_word(0xABC, 0x3FF, 0x81)
    assert word == 0x81 << 22 | 0x3FF << 12 | 0xABC
    block.write(model.partition_address(model.curve_offset(3, model.SEGMENTS - 1)), word)
    assert block.read(0x400 + 4 * (0x40 + 3 * 16 + model.SEGMENTS - 1)) == word
    assert block.stripes[3].params.curves[3][-1] == (0, 0, 0)
    block.write(model.top_address(model.REG_CTRL), 2)
    assert block.stripes[3].params.curves[3][-1] == (0xABC, 0x3FF, 0x81)
    block.write(0x900, 0xFFFFFFFF)
    assert block.read(0x900) == 0
    block.write(0x401 + 4 * model.PREG_CG, 0x123)
    assert block.read(0x402 + 4 * model.PREG_CG) == 0x123


def test_commit_while_enabled_applies_at_next_sof_and_refuses_writes():
    width, lines = 32, 8
    block, _case = block_for(width, lines, grey_map(width, lines))
    stripe = block.stripes[1]
    feed(stripe, 32, sof=True)
    block.write(model.partition_address(model.PREG_TOL), 50)
    block.write(model.partition_address(model.PREG_THRESH), 0)
    block.write(model.top_address(model.REG_CTRL), 3)
    assert block.read(model.top_address(model.REG_CTRL)) == 3
    block.write(model.partition_address(model.PREG_TOL), 7)
    assert block.read(model.top_address(model.REG_STATUS)) & model.STATUS_REFUSED
    assert model.unpack_wrgb(feed(stripe, 32)[0]) == (160, 0, 0, 0)
    for other in block.stripes:
        if other is not stripe:
            feed(other, 32, sof=True)
            feed(other, 32, sof=True)
    assert stripe.params.tol == 0
    outputs = feed(stripe, 32, rgb=(160, 160, 160), sof=True)
    assert stripe.params.tol == 50
    assert model.unpack_wrgb(outputs[0]) == (110, 50, 50, 50)
    assert block.read(model.top_address(model.REG_CTRL)) == 1
    assert block.read(model.top_address(model.REG_FRAME_COUNT)) == 2


# CASE FILES
FORMATS = {"regs.hex": 11, "info.hex": 8, "map_in.hex": 16, "map_out.hex": 16}
FORMATS.update({f"pix{stripe}.hex": 10 for stripe in range(4)})
FORMATS.update({f"exp{stripe}.hex": 12 for stripe in range(4)})


def replay(folder):
    recorded = model.read_case(folder)
    case = model.read_case(folder)
    model.run_case(case)
    mismatches = []
    for stripe in range(model.STRIPES):
        for index, (got, want) in enumerate(zip(case.expected[stripe], recorded.expected[stripe])):
            if got != want:
                mismatches.append(f"exp{stripe} line {index + 1}: model {got:012x}, file {want:012x}")
        if len(case.expected[stripe]) != len(recorded.expected[stripe]):
            mismatches.append(f"exp{stripe} has {len(recorded.expected[stripe])} lines")
    for index, (got, want) in enumerate(zip(case.map_out, recorded.map_out)):
        if got != want:
            mismatches.append(f"map_out line {index + 1}: model {got:016x}, file {want:016x}")
    if len(case.map_out) != len(recorded.map_out):
        mismatches.append(f"map_out has {len(recorded.map_out)} lines")
    return mismatches


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_format(name):
    folder = CASES / name
    for file_name, digits in FORMATS.items():
        lines = (folder / file_name).read_text().splitlines()
        assert lines and all(len(line) == digits for line in lines), file_name
        assert all(int(line, 16) >= 0 for line in lines)
    case = model.read_case(folder)
    assert (folder / "regs.hex").read_text().splitlines()[-1] == "fffffffffff"
    assert all(len(stream) == case.frames * case.lines * case.width for stream in case.pixels)
    assert len(case.map_in) == len(case.map_out) == case.lines // 4 * model.STRIPES * case.width // 4
    assert sum(path.stat().st_size for path in folder.iterdir()) < 210_000


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_case_replays(name):
    assert replay(CASES / name) == []


def test_replay_reports_a_corrupted_case(tmp_path):
    folder = tmp_path / "basic"
    shutil.copytree(CASES / "basic", folder)
    lines = (folder / "exp2.hex").read_text().splitlines()
    original = lines[100]
    lines[100] = f"{int(original, 16) ^ 1:012x}"
    (folder / "exp2.hex").write_text("\n".join(lines) + "\n")
    assert replay(folder) == [f"exp2 line 101: model {original}, file {lines[100]}"]


def test_make_cases_regenerates_committed_files(tmp_path):
    script = REPOSITORY / "model" / "make_cases.py"
    subprocess.run([sys.executable, str(script), "--out", str(tmp_path)], check=True, capture_output=True)
    for name in make_cases.CASES:
        for path in sorted((CASES / name).glob("*.hex")):
            assert (tmp_path / name / path.name).read_bytes() == path.read_bytes(), path


def test_package_constant_must_exist(tmp_path):
    package = tmp_path / "scl_pkg.sv"
    package.write_text("package scl_pkg;\n  localparam int STRIPES = 4;\nendpackage\n")
    with pytest.raises(LookupError):
        model.package_constant("SEGMENTS", package)
    assert 4 <= model.SEGMENTS <= 16
