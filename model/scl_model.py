import pathlib
import re
from dataclasses import dataclass, field

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "scl_pkg.sv"


def package_constant(name, path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise LookupError(f"{name} not found in {path}")
    return int(match.group(1))


SEGMENTS = package_constant("SEGMENTS")
STRIPES = package_constant("STRIPES")
EMITTERS = package_constant("EMITTERS")

CHANNEL_MAX = 4095
GAIN_MAX = 2048
STRESS_MAX = 1023
COUNTER_MAX = 65535
RUNT_PIXELS = 32

# TOP REGISTERS, WORD OFFSETS
REG_CTRL = 0
REG_STATUS = 1
REG_WIDTH = 2
REG_LINES = 3
REG_BASE_LO = 4
REG_BASE_HI = 5
REG_ROW_STRIDE = 6
REG_STRIPE_STRIDE = 7
REG_RD_STRIPE = 8
REG_FRAME_COUNT = 9
REG_ID = 10
ID_VALUE = 0x53434C01

TOP_MASKS = {
    REG_WIDTH: 0x7FF,
    REG_LINES: 0x1FFF,
    REG_BASE_LO: 0xFFFFFF00,
    REG_BASE_HI: 0xFF,
    REG_ROW_STRIDE: 0xFFFFFF00,
    REG_STRIPE_STRIDE: 0xFFFFFF00,
    REG_RD_STRIPE: 0x3,
}

# PARTITION REGISTERS, WORD OFFSETS
PREG_CR = 0
PREG_CG = 1
PREG_CB = 2
PREG_KR = 3
PREG_KG = 4
PREG_KB = 5
PREG_THRESH = 6
PREG_TOL = 7
PREG_LEAK_W = 8
PREG_PSTATUS = 12
PREG_CURVE = 0x40

PARTITION_MASKS = {
    PREG_CR: 0xFFF,
    PREG_CG: 0xFFF,
    PREG_CB: 0xFFF,
    PREG_KR: 0xFFF,
    PREG_KG: 0xFFF,
    PREG_KB: 0xFFF,
    PREG_THRESH: 0xFFFF,
    PREG_TOL: 0xFFF,
    PREG_LEAK_W: 0xFFFF,
    PREG_LEAK_W + 1: 0xFFFF,
    PREG_LEAK_W + 2: 0xFFFF,
    PREG_LEAK_W + 3: 0xFFFF,
}
for _emitter in range(EMITTERS):
    for _segment in range(SEGMENTS):
        PARTITION_MASKS[PREG_CURVE + _emitter * 16 + _segment] = 0x3FFFFFFF

# STATUS BITS
STATUS_READ_ERROR = 1 << 4
STATUS_WRITE_ERROR = 1 << 5
STATUS_REFUSED = 1 << 6
STATUS_COMMIT_PENDING = 1 << 8
STATUS_STREAMING_BUSY = 1 << 9

TOP_SPACE = 0x000
PARTITION_SPACE = 0x400
RESERVED_SPACE = 0x800


def top_address(offset):
    return TOP_SPACE + 4 * offset


def partition_address(offset):
    return PARTITION_SPACE + 4 * offset


def curve_offset(emitter, segment):
    return PREG_CURVE + emitter * 16 + segment


def curve_word(bp, base, slope):
    return (slope & 0xFF) << 22 | (base & 0x3FF) << 12 | (bp & 0xFFF)


def curve_fields(word):
    return word & 0xFFF, (word >> 12) & 0x3FF, (word >> 22) & 0xFF


# PACKING
def pack_rgb(red, green, blue):
    return red << 24 | green << 12 | blue


def unpack_rgb(rgb):
    return (rgb >> 24) & 0xFFF, (rgb >> 12) & 0xFFF, rgb & 0xFFF


def pack_wrgb(white, red, green, blue):
    return white << 36 | red << 24 | green << 12 | blue


def unpack_wrgb(wrgb):
    return (wrgb >> 36) & 0xFFF, (wrgb >> 24) & 0xFFF, (wrgb >> 12) & 0xFFF, wrgb & 0xFFF


def pack_counters(counters):
    word = 0
    for emitter, value in enumerate(counters):
        word |= value << (16 * emitter)
    return word


def unpack_counters(word):
    return tuple((word >> (16 * emitter)) & 0xFFFF for emitter in range(EMITTERS))


# ARITHMETIC
@dataclass(frozen=True)
class Params:
    recip: tuple = (1024, 1024, 1024)
    gain: tuple = (2048, 2048, 2048)
    thresh: int = 0xFFFF
    tol: int = 0
    leak: tuple = (0, 0, 0, 0)
    curves: tuple = ()

    @classmethod
    def from_registers(cls, registers):
        curves = tuple(
            tuple(curve_fields(registers.get(curve_offset(emitter, segment), 0)) for segment in range(SEGMENTS))
            for emitter in range(EMITTERS)
        )
        return cls(
            recip=tuple(registers.get(PREG_CR + channel, 0) for channel in range(3)),
            gain=tuple(registers.get(PREG_KR + channel, 0) for channel in range(3)),
            thresh=registers.get(PREG_THRESH, 0),
            tol=registers.get(PREG_TOL, 0),
            leak=tuple(registers.get(PREG_LEAK_W + emitter, 0) for emitter in range(EMITTERS)),
            curves=curves,
        )


@dataclass(frozen=True)
class Decomposition:
    white: int
    residue: tuple          # X'_r, X'_g, X'_b
    branch: str             # "white", "color" or "none"
    shift: int              # d
    levels: tuple           # w_r, w_g, w_b before the 4095 clamp
    extracted: int          # W before the transfer
    colors: tuple           # X_c before the transfer

    @property
    def drives(self):
        return (self.white,) + self.residue

    @property
    def wrgb(self):
        return pack_wrgb(self.white, *self.residue)


def white_level(channel, recip):
    return min(CHANNEL_MAX, (channel * recip + 512) >> 10)


def scale(value, gain):
    return (value * min(gain, GAIN_MAX) + 1024) >> 11


def decompose(rgb, counters, params):
    channels = unpack_rgb(rgb)

    # level 1
    levels = tuple((channel * recip + 512) >> 10 for channel, recip in zip(channels, params.recip))
    white = min(min(CHANNEL_MAX, level) for level in levels)

    # level 2
    colors = tuple(max(0, channel - scale(white, gain)) for channel, gain in zip(channels, params.gain))

    # level 3
    count_w, count_r, count_g, count_b = counters
    count_max = max(count_r, count_g, count_b)
    if count_w > count_max and count_w > params.thresh:
        branch = "white"
        shift = min(white, params.tol, CHANNEL_MAX - max(colors))
        new_white = white - shift
        residue = tuple(min(CHANNEL_MAX, color + scale(shift, gain)) for color, gain in zip(colors, params.gain))
    elif count_max > params.thresh:
        branch = "color"
        shift = min(CHANNEL_MAX - white, params.tol, min(colors))
        new_white = white + shift
        residue = tuple(max(0, color - scale(shift, gain)) for color, gain in zip(colors, params.gain))
    else:
        branch = "none"
        shift = 0
        new_white = white
        residue = colors
    return Decomposition(new_white, residue, branch, shift, levels, white, colors)


def segment_index(drive, curve):
    found = None
    for index, (bp, _base, _slope) in enumerate(curve):
        if bp <= drive:
            found = index
    return found


def stress_raw(drive, curve):
    index = segment_index(drive, curve)
    if index is None:
        return 0
    bp, base, slope = curve[index]
    return base + (((drive - bp) * slope) >> 4)


def stress(drive, curve):
    return min(STRESS_MAX, stress_raw(drive, curve))


def update_counter(counter, total, leak):
    return min(COUNTER_MAX, max(0, counter + total - leak))


# PARTITION
ZERO_COUNTERS = (0, 0, 0, 0)


@dataclass
class Half:
    words: list = field(default_factory=list)
    valid: bool = False
    tag: int = 0


@dataclass(frozen=True)
class SwapEvent:
    frame_start: bool
    released: bool
    released_half: int
    wb_valid: bool
    wb_row: int
    new_row: int


class Stripe:
    def __init__(self, index, sequencer=None, observer=None):
        self.index = index
        self.sequencer = sequencer
        self.observer = observer
        self.shadow = {}
        self.params = Params.from_registers(self.shadow)
        self.commit_pending = False
        self.commit_frame = 0
        self.enabled = False
        self.width = 0
        self.lines = 0
        self.halves = [Half(), Half()]
        self.active = None
        self.active_row = 0
        self.underrun = False
        self.frames = 0
        self._clear_line()

    def _clear_line(self):
        self.seen_sof = False
        self.line = 0
        self.col = None
        self.cell = None
        self.cell_counters = ZERO_COUNTERS
        self.cell_sums = [0] * EMITTERS
        self.held = []

    # registers
    def write_register(self, offset, value):
        if offset in PARTITION_MASKS:
            self.shadow[offset] = value & PARTITION_MASKS[offset]

    def read_register(self, offset):
        if offset == PREG_PSTATUS:
            return (
                int(self.underrun)
                | int(self.halves[0].valid) << 1
                | int(self.halves[1].valid) << 2
                | (self.active_row & 0xFFF) << 16
            )
        return self.shadow.get(offset, 0)

    def request_commit(self, frame):
        if self.enabled:
            self.commit_pending = True
            self.commit_frame = frame
        else:
            self.apply_commit()

    def apply_commit(self):
        self.params = Params.from_registers(self.shadow)
        self.commit_pending = False
        if self.sequencer is not None:
            self.sequencer.commit_done(self)

    # enable
    def enable(self, width, lines):
        if width % 32 or not 32 <= width <= 1920:
            raise ValueError(f"illegal WIDTH {width}")
        if lines % 4 or not 8 <= lines <= 4320:
            raise ValueError(f"illegal LINES {lines}")
        self.enabled = True
        self.width = width
        self.lines = lines
        self.halves = [Half([0] * (width // 4)), Half([0] * (width // 4))]
        self.active = None
        self._clear_line()

    def disable(self):
        self.enabled = False
        for half in self.halves:
            half.valid = False
        self.active = None
        self._clear_line()
        if self.commit_pending:
            self.apply_commit()

    # streaming side
    def load(self, half, row, words):
        target = self.halves[half]
        if half == self.active:
            return
        target.tag = row
        target.words = list(words)
        target.valid = len(words) == self.width // 4

    def unload(self, half):
        return list(self.halves[half].words)

    # pixel loop
    def pixel(self, sof, sol, rgb):
        if not self.enabled:
            return self._process(rgb, None)

        if sof or sol:
            self._end_line()
            if sof:
                self.seen_sof = True
                self.line = 0
                self.frames += 1
                if self.commit_pending and self.frames >= self.commit_frame:
                    self.apply_commit()
            elif self.seen_sof:
                self.line += 1
            self.col = 0
            if self.seen_sof and self.line % 4 == 0 and self.line < self.lines:
                self._swap(self.line // 4, bool(sof))
        elif self.col is not None:
            self.col += 1

        inside = self.seen_sof and self.line < self.lines and self.col < self.width
        if not inside:
            return self._process(rgb, None)

        if self.col % 4 == 0:
            self.cell = self.col // 4
            self.cell_counters = self._read(self.cell)
            self.cell_sums = [0] * EMITTERS
        wrgb = self._process(rgb, self.cell)
        if self.col % 4 == 3:
            self._form_update()
        if self.col == RUNT_PIXELS - 1:
            for cell, word in self.held:
                self._write(cell, word)
            self.held = []
        return wrgb

    def _process(self, rgb, cell):
        counters = ZERO_COUNTERS if cell is None else self.cell_counters
        result = decompose(rgb, counters, self.params)
        stresses = [stress(drive, self.params.curves[emitter]) for emitter, drive in enumerate(result.drives)]
        if cell is not None:
            for emitter in range(EMITTERS):
                self.cell_sums[emitter] += stresses[emitter]
        if self.observer is not None:
            self.observer.pixel(self, rgb, counters, result, stresses, cell is not None)
        return result.wrgb

    def _read(self, cell):
        half = self.halves[self.active]
        if not half.valid:
            return ZERO_COUNTERS
        return unpack_counters(half.words[cell])

    def _write(self, cell, word):
        self.halves[self.active].words[cell] = word

    def _form_update(self):
        counters = tuple(
            update_counter(counter, total, leak)
            for counter, total, leak in zip(self.cell_counters, self.cell_sums, self.params.leak)
        )
        if self.observer is not None:
            self.observer.update(self, self.cell, self.cell_counters, tuple(self.cell_sums), counters)
        word = pack_counters(counters)

        # A line shorter than 32 pixels must update nothing, so the first eight cells wait for the 32nd pixel.
        if self.col >= RUNT_PIXELS - 1:
            self._write(self.cell, word)
        else:
            self.held.append((self.cell, word))
        self.cell = None

    def _end_line(self):
        if self.cell is not None:
            self._form_update()
        self.held = []

    def _swap(self, row, frame_start):
        previous = self.active
        halves = self.halves
        if previous is not None and halves[previous].valid and halves[previous].tag == row:
            chosen = previous
        else:
            matches = [index for index in (0, 1) if halves[index].valid and halves[index].tag == row]
            if matches:
                chosen = matches[0]
            else:
                chosen = 0 if previous is None else 1 - previous
                halves[chosen].valid = False
                halves[chosen].tag = row
                self.underrun = True
                if self.sequencer is not None:
                    self.sequencer.underrun(self, row)
        released = previous is not None and previous != chosen
        event = SwapEvent(
            frame_start=frame_start,
            released=released,
            released_half=previous if released else 0,
            wb_valid=released and halves[previous].valid,
            wb_row=halves[previous].tag if released else 0,
            new_row=row,
        )
        self.active = chosen
        self.active_row = row
        if self.sequencer is not None:
            self.sequencer.swap(self, event)
        return event


# TOP
class Block:
    def __init__(self, observer=None):
        self.top = {}
        self.status = 0
        self.enabled = False
        self.commit_waiting = set()
        self.stripes = [Stripe(index, self, observer) for index in range(STRIPES)]
        self.dram = {}
        self.width = 0
        self.lines = 0
        self.base = 0
        self.row_stride = 0
        self.stripe_stride = 0

    # register port
    def write(self, address, data):
        address &= 0xFFF
        offset = (address >> 2) & 0xFF
        data &= 0xFFFFFFFF
        if address >= RESERVED_SPACE:
            return
        if address >= PARTITION_SPACE:
            if self.commit_waiting:
                self.status |= STATUS_REFUSED
                return
            for stripe in self.stripes:
                stripe.write_register(offset, data)
            return
        if offset == REG_CTRL:
            self._control(data)
        elif offset == REG_STATUS:
            self.status &= ~(data & 0x7F)
        elif offset in TOP_MASKS:
            self.top[offset] = data & TOP_MASKS[offset]

    def read(self, address):
        address &= 0xFFF
        offset = (address >> 2) & 0xFF
        if address >= RESERVED_SPACE:
            return 0
        if address >= PARTITION_SPACE:
            return self.stripes[self.top.get(REG_RD_STRIPE, 0)].read_register(offset)
        if offset == REG_CTRL:
            return int(self.enabled) | int(bool(self.commit_waiting)) << 1
        if offset == REG_STATUS:
            return self.status | (STATUS_COMMIT_PENDING if self.commit_waiting else 0)
        if offset == REG_FRAME_COUNT:
            return self.stripes[0].frames & 0xFFFFFFFF
        if offset == REG_ID:
            return ID_VALUE
        return self.top.get(offset, 0)

    def _control(self, data):
        enable = bool(data & 1)
        if data & 2:
            self.commit_waiting = set(range(STRIPES))
            frame = max(stripe.frames for stripe in self.stripes) + 1
            for stripe in self.stripes:
                stripe.request_commit(frame)
        if enable and not self.enabled:
            self._enable()
        elif not enable and self.enabled:
            self.enabled = False
            for stripe in self.stripes:
                stripe.disable()

    def _enable(self):
        self.width = self.top.get(REG_WIDTH, 0)
        self.lines = self.top.get(REG_LINES, 0)
        self.base = self.top.get(REG_BASE_HI, 0) << 32 | self.top.get(REG_BASE_LO, 0)
        self.row_stride = self.top.get(REG_ROW_STRIDE, 0)
        self.stripe_stride = self.top.get(REG_STRIPE_STRIDE, 0)
        self.enabled = True
        for stripe in self.stripes:
            stripe.enable(self.width, self.lines)
            stripe.frames = 0
            self._load(stripe, 0, 0)
            self._load(stripe, 1, 1)

    # sequencer
    def rows(self):
        return self.lines // 4

    def cell_address(self, row, stripe, cell):
        return cell_address(self, row, stripe, cell)

    def _load(self, stripe, half, row):
        cells = self.width // 4
        words = [self.dram.get(self.cell_address(row, stripe.index, cell), 0) for cell in range(cells)]
        stripe.load(half, row, words)

    def swap(self, stripe, event):
        if event.released and event.wb_valid:
            for cell, word in enumerate(stripe.unload(event.released_half)):
                self.dram[self.cell_address(event.wb_row, stripe.index, cell)] = word
        if event.released:
            self._load(stripe, event.released_half, (event.new_row + 1) % self.rows())

    def underrun(self, stripe, row):
        self.status |= 1 << stripe.index

    def commit_done(self, stripe):
        self.commit_waiting.discard(stripe.index)

    # map in the case layout
    def write_map(self, words, layout):
        for (row, stripe, cell), word in zip(map_positions(layout), words):
            self.dram[cell_address(layout, row, stripe, cell)] = word

    def read_map(self, layout):
        return [self.dram.get(cell_address(layout, *position), 0) for position in map_positions(layout)]


# CASES
def cell_address(layout, row, stripe, cell):
    return layout.base + row * layout.row_stride + stripe * layout.stripe_stride + 8 * cell


def map_positions(layout):
    cells = layout.width // 4
    for row in range(layout.lines // 4):
        for stripe in range(STRIPES):
            for cell in range(cells):
                yield row, stripe, cell


@dataclass
class Case:
    frames: int
    width: int
    lines: int
    base: int
    row_stride: int
    stripe_stride: int
    registers: list                       # (address, data) written in order before enable
    map_in: list
    pixels: list                          # per stripe: (sof, sol, rgb)
    expected: list = field(default_factory=list)
    map_out: list = field(default_factory=list)


def run_case(case, observer=None):
    block = Block(observer)

    # set-up
    for address, data in case.registers:
        block.write(address, data)
    block.write_map(case.map_in, case)
    block.write(top_address(REG_CTRL), 2)
    block.write(top_address(REG_CTRL), 1)
    latched = (block.width, block.lines, block.base, block.row_stride, block.stripe_stride)
    if latched != (case.width, case.lines, case.base, case.row_stride, case.stripe_stride):
        raise ValueError(f"register writes give raster and layout {latched}, case says otherwise")

    # video
    expected = []
    for stripe, stream in zip(block.stripes, case.pixels):
        expected.append([stripe.pixel(sof, sol, rgb) for sof, sol, rgb in stream])
    block.write(top_address(REG_CTRL), 0)

    case.expected = expected
    case.map_out = block.read_map(case)
    return block


# HEX FILES
def write_hex(path, values, digits):
    path = pathlib.Path(path)
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


REGS_END = (1 << 44) - 1


def write_case(case, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    regs = [address << 32 | data for address, data in case.registers] + [REGS_END]
    write_hex(folder / "regs.hex", regs, 11)
    info = [case.frames, case.width, case.lines, case.base & 0xFFFFFFFF, case.row_stride, case.stripe_stride]
    write_hex(folder / "info.hex", info, 8)
    write_hex(folder / "map_in.hex", case.map_in, 16)
    write_hex(folder / "map_out.hex", case.map_out, 16)
    for stripe in range(STRIPES):
        pixels = [sof << 37 | sol << 36 | rgb for sof, sol, rgb in case.pixels[stripe]]
        write_hex(folder / f"pix{stripe}.hex", pixels, 10)
        write_hex(folder / f"exp{stripe}.hex", case.expected[stripe], 12)


def read_case(folder):
    folder = pathlib.Path(folder)
    regs = read_hex(folder / "regs.hex")
    if not regs or regs[-1] != REGS_END:
        raise ValueError(f"{folder / 'regs.hex'} has no end mark")
    frames, width, lines, base, row_stride, stripe_stride = read_hex(folder / "info.hex")
    pixels = []
    expected = []
    for stripe in range(STRIPES):
        stream = read_hex(folder / f"pix{stripe}.hex")
        pixels.append([(value >> 37 & 1, value >> 36 & 1, value & (1 << 36) - 1) for value in stream])
        expected.append(read_hex(folder / f"exp{stripe}.hex"))
    return Case(
        frames=frames,
        width=width,
        lines=lines,
        base=base,
        row_stride=row_stride,
        stripe_stride=stripe_stride,
        registers=[(value >> 32, value & 0xFFFFFFFF) for value in regs[:-1]],
        map_in=read_hex(folder / "map_in.hex"),
        pixels=pixels,
        expected=expected,
        map_out=read_hex(folder / "map_out.hex"),
    )
