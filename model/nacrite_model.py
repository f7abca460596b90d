# ------------------------------------------------------------------
# nacrite_model.py  Bit-exact reference model of Nacrite-WVU
# ------------------------------------------------------------------

from collections import namedtuple
from dataclasses import dataclass

TILE_COLUMNS = 32
TILE_ROWS = 16
REF_SIZE = 16
CHANNELS = 8

VIEW0, VIEW1, REFERENCE, DEPTH = 0, 1, 2, 3
FILL_BEATS = (256, 256, 256, 64)

HYPOTHESES = {1: 48, 2: 16, 3: 8}

ID_VALUE = 0x4E570100

# ------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return min(max(value, 0), 0xFFFF)


def scale_pow2(value, shift):
    # Python shifts floor on negative numbers, as the block does
    return value << shift if shift >= 0 else value >> -shift


def round_half_even(value, bits):
    quotient = value >> bits
    remainder = value - (quotient << bits)
    half = 1 << (bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def unpack_channels(word):
    return tuple(sign_extend(word >> (8 * j), 8) for j in range(CHANNELS))


def pack_channels(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xFF) << (8 * j)
    return word


def pack_costs(costs):
    word = 0
    for j, cost in enumerate(costs):
        word |= cost << (16 * j)
    return word


ZERO_FEATURE = (0,) * CHANNELS

# ------------------------------------------------------------------
# Configuration and task word
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    d1_base: int
    d1_step: int
    d2_step: int
    d3_step: int
    shift: tuple        # stages 1, 2, 3
    terms: tuple        # two views, twelve signed terms each

    def stage_shift(self, stage):
        return self.shift[stage - 1]

    def register_writes(self):
        writes = [
            (0x010, (self.d1_step << 16) | self.d1_base),
            (0x014, self.d2_step),
            (0x018, self.d3_step),
            (0x01C, self.shift[0] | (self.shift[1] << 4) | (self.shift[2] << 8)),
        ]
        for view, base in ((0, 0x100), (1, 0x140)):
            for index, term in enumerate(self.terms[view]):
                writes.append((base + 4 * index, term & 0xFFFFFFFF))
        return writes


@dataclass(frozen=True)
class Task:
    stage: int          # 1, 2 or 3
    tx: int
    ty: int
    sx: tuple           # view 0, view 1
    sy: tuple
    reserved: int = 0
    stage_field: int = None

    def word(self):
        field = self.stage - 1 if self.stage_field is None else self.stage_field
        return (field | (self.tx << 2) | (self.ty << 8)
                | (self.sx[0] << 13) | (self.sy[0] << 23)
                | (self.sx[1] << 32) | (self.sy[1] << 42)
                | (self.reserved << 51))

    @classmethod
    def decode(cls, word):
        field = word & 3
        return cls(stage=min(field + 1, 3),
                   tx=(word >> 2) & 0x3F, ty=(word >> 8) & 0x1F,
                   sx=((word >> 13) & 0x3FF, (word >> 32) & 0x3FF),
                   sy=((word >> 23) & 0x1FF, (word >> 42) & 0x1FF),
                   reserved=word >> 51, stage_field=field)

    def tiles_read(self):
        return (VIEW0, VIEW1, REFERENCE) if self.stage == 1 else (VIEW0, VIEW1, REFERENCE, DEPTH)

    def vectors(self):
        return 256 * HYPOTHESES[self.stage]

# ------------------------------------------------------------------
# Hypotheses
# ------------------------------------------------------------------

def prior_of(depth_words, x, y):
    return depth_words[8 * (y >> 1) + (x >> 1)] & 0xFFFF


def hypotheses(config, stage, prior):
    if stage == 1:
        return [saturate16(config.d1_base + k * config.d1_step) for k in range(48)]
    if stage == 2:
        return [saturate16(prior + (k - 8) * config.d2_step) for k in range(16)]
    return [saturate16(prior + (k - 4) * config.d3_step) for k in range(8)]

# ------------------------------------------------------------------
# Projection
# ------------------------------------------------------------------

SEED_TABLE = tuple((1 << 24) // (257 + 2 * i) for i in range(128))

Point = namedtuple("Point", "x y z p xt yt xs ys status")

INSIDE_LIMIT = 1 << 26


def reciprocal(m):
    index = (m >> 8) & 127
    r0 = SEED_TABLE[index]
    t = m * r0
    f = ((1 << 32) - t) >> 15
    return (r0 * f) >> 16


def homogeneous(terms, u, v, d):
    h0, h1, h2, h3, h4, h5, h6, h7, h8, e0, e1, e2 = terms
    x = h0 * u + h1 * v + h2 + ((d * e0) >> 16)
    y = h3 * u + h4 * v + h5 + ((d * e1) >> 16)
    z = h6 * u + h7 * v + h8 + ((d * e2) >> 16)
    return x, y, z


def project(terms, u, v, d):
    x, y, z = homogeneous(terms, u, v, d)
    if z <= 0:
        return Point(x, y, z, None, None, None, None, None, "behind")

    p = z.bit_length() - 1
    m = scale_pow2(z, 15 - p)
    r1 = reciprocal(m)
    xt = scale_pow2(x, 15 - p)
    yt = scale_pow2(y, 15 - p)
    if not (-INSIDE_LIMIT <= xt < INSIDE_LIMIT and -INSIDE_LIMIT <= yt < INSIDE_LIMIT):
        return Point(x, y, z, p, xt, yt, None, None, "overflow")

    xs = (xt * r1) >> 27
    ys = (yt * r1) >> 27
    return Point(x, y, z, p, xt, yt, xs, ys, "ok")


Footprint = namedtuple("Footprint", "c r fx fy outside")


def footprint(point, sx, sy):
    if point.status != "ok":
        return Footprint(None, None, 0, 0, True)
    return Footprint((point.xs >> 4) - sx, (point.ys >> 4) - sy,
                     point.xs & 15, point.ys & 15, False)

# ------------------------------------------------------------------
# Tap fetch and bilinear sampling
# ------------------------------------------------------------------

def feature_at(tile, c, r):
    if 0 <= c < TILE_COLUMNS and 0 <= r < TILE_ROWS:
        return tile[r][c]
    return ZERO_FEATURE


def fetch_taps(tile, spot):
    if spot.outside:
        return ZERO_FEATURE, ZERO_FEATURE, ZERO_FEATURE, ZERO_FEATURE
    c, r = spot.c, spot.r
    return (feature_at(tile, c, r), feature_at(tile, c + 1, r),
            feature_at(tile, c, r + 1), feature_at(tile, c + 1, r + 1))


def bilinear(taps, fx, fy):
    a, b, g, h = taps
    wa = (16 - fx) * (16 - fy)
    wb = fx * (16 - fy)
    wg = (16 - fx) * fy
    wh = fx * fy
    return tuple(round_half_even(wa * a[j] + wb * b[j] + wg * g[j] + wh * h[j], 6)
                 for j in range(CHANNELS))

# ------------------------------------------------------------------
# Variance and cost
# ------------------------------------------------------------------

def variance(ref, q0, q1):
    a0 = 4 * ref
    return 3 * (a0 * a0 + q0 * q0 + q1 * q1) - (a0 + q0 + q1) ** 2


def cost(value, shift):
    return min(value >> shift, 0xFFFF)


def cost_vector(ref, samples0, samples1, shift):
    return tuple(cost(variance(ref[j], samples0[j], samples1[j]), shift)
                 for j in range(CHANNELS))

# ------------------------------------------------------------------
# Tile contents
# ------------------------------------------------------------------

class Tiles:
    """Stored words of the four tiles, decoded from fill beats."""

    def __init__(self):
        self.source = [[[ZERO_FEATURE] * TILE_COLUMNS for _ in range(TILE_ROWS)]
                       for _ in range(2)]
        self.reference = [ZERO_FEATURE] * 256
        self.depth = [0] * 64
        self.defined = [True] * 4

    def write_beat(self, tdest, n, data):
        if tdest in (VIEW0, VIEW1):
            if n < 256:
                row = 2 * (n // 32)
                column = n % 32
                self.source[tdest][row][column] = unpack_channels(data)
                self.source[tdest][row + 1][column] = unpack_channels(data >> 64)
        elif tdest == REFERENCE:
            if n < 256:
                self.reference[n] = unpack_channels(data)
        elif tdest == DEPTH:
            if n < 64:
                self.depth[n] = data & 0xFFFFFFFF

# ------------------------------------------------------------------
# Task execution
# ------------------------------------------------------------------

Sample = namedtuple("Sample", "pixel k d points spots")


def trace_task(config, task, depth_words):
    """Yields the projection of every vector of a task, in output order."""
    for pixel in range(256):
        x, y = pixel & 15, pixel >> 4
        u, v = 16 * task.tx + x, 16 * task.ty + y
        prior = prior_of(depth_words, x, y) if task.stage != 1 else None
        for k, d in enumerate(hypotheses(config, task.stage, prior)):
            points = tuple(project(config.terms[view], u, v, d) for view in (0, 1))
            spots = tuple(footprint(points[view], task.sx[view], task.sy[view])
                          for view in (0, 1))
            yield Sample(pixel, k, d, points, spots)


def run_task(config, task, tiles):
    """Returns the cost vectors of a task as (tdata, tlast) pairs."""
    shift = config.stage_shift(task.stage)
    vectors = []
    for sample in trace_task(config, task, tiles.depth):
        samples = []
        for view in (0, 1):
            spot = sample.spots[view]
            taps = fetch_taps(tiles.source[view], spot)
            samples.append(bilinear(taps, spot.fx, spot.fy))
        ref = tiles.reference[sample.pixel]
        vectors.append(pack_costs(cost_vector(ref, samples[0], samples[1], shift)))
    return [(data, int(index == len(vectors) - 1)) for index, data in enumerate(vectors)]

# ------------------------------------------------------------------
# Register file
# ------------------------------------------------------------------

HELD_MASKS = {0x010: 0xFFFFFFFF, 0x014: 0xFFFF, 0x018: 0xFFFF, 0x01C: 0x777}
HELD_MASKS.update({0x100 + 4 * t: 0xFFFFFF for t in range(12)})
HELD_MASKS.update({0x140 + 4 * t: 0xFFFFFF for t in range(12)})

CTRL, STATUS, ID = 0x000, 0x004, 0x008


class RegisterFile:
    """Fabric side registers. Returns False from an access that gets ERROR."""

    def __init__(self):
        self.held = {address: None for address in HELD_MASKS}
        self.pending = False

    def write(self, address, data, size=2):
        if size != 2 or address & 3:
            return False
        if address in (STATUS, ID) or (address != CTRL and address not in self.held):
            return False
        if self.pending:
            return False
        if address == CTRL:
            self.pending = bool(data & 1)
        else:
            self.held[address] = data & HELD_MASKS[address]
        return True

    def read(self, address, status=0, size=2):
        if size != 2 or address & 3:
            return None
        if address == CTRL:
            return 0
        if address == STATUS:
            return status | int(self.pending)
        if address == ID:
            return ID_VALUE
        if address not in self.held:
            return None
        value = self.held[address]
        if value is not None and address >= 0x100:
            value = sign_extend(value, 24) & 0xFFFFFFFF
        return value

    def snapshot(self):
        if any(value is None for value in self.held.values()):
            raise ValueError("commit with a held register never written")
        held = self.held
        terms = tuple(tuple(sign_extend(held[base + 4 * t], 24) for t in range(12))
                      for base in (0x100, 0x140))
        return Config(d1_base=held[0x010] & 0xFFFF, d1_step=held[0x010] >> 16,
                      d2_step=held[0x014], d3_step=held[0x018],
                      shift=tuple((held[0x01C] >> (4 * s)) & 7 for s in range(3)),
                      terms=terms)

# ------------------------------------------------------------------
# Block at transaction level
# ------------------------------------------------------------------

Completed = namedtuple("Completed", "task config vectors")


class Block:
    """Transaction view of the block. A task runs to its end as soon as it starts."""

    def __init__(self):
        self.registers = RegisterFile()
        self.tiles = Tiles()
        self.core_config = None
        self.full = [False] * 4
        self.beat_count = [0] * 8
        self.waiting = None
        self.tasks_done = 0
        self.completed = []

    def ahb_write(self, address, data):
        okay = self.registers.write(address, data)
        self._advance()
        return okay

    def ahb_read(self, address):
        busy = int(self.waiting is not None)
        return self.registers.read(address, status=(busy << 1) | ((self.tasks_done & 0xFF) << 8))

    def task_ready(self):
        return self.waiting is None and not self.registers.pending

    def offer_task(self, word):
        if not self.task_ready():
            return False
        self.waiting = Task.decode(word)
        self._advance()
        return True

    def fill_ready(self, tdest):
        return tdest > DEPTH or not self.full[tdest]

    def fill_beat(self, tdest, data, last):
        if not self.fill_ready(tdest):
            return False
        n = self.beat_count[tdest]
        self.tiles.write_beat(tdest, n, data)
        self.beat_count[tdest] = 0 if last else n + 1
        if last and tdest <= DEPTH:
            self.tiles.defined[tdest] = n + 1 == FILL_BEATS[tdest]
            self.full[tdest] = True
            self._advance()
        return True

    def core_reset(self):
        self.full = [False] * 4
        self.beat_count = [0] * 8
        self.waiting = None
        self.tasks_done = 0

    def _advance(self):
        task = self.waiting
        if task is not None and all(self.full[tile] for tile in task.tiles_read()):
            if not all(self.tiles.defined[tile] for tile in task.tiles_read()):
                raise ValueError("task reads a tile filled with the wrong beat count")
            if self.core_config is None:
                raise ValueError("task started before the first commit")
            vectors = run_task(self.core_config, task, self.tiles)
            self.completed.append(Completed(task, self.core_config, vectors))
            for tile in task.tiles_read():
                self.full[tile] = False
            self.waiting = None
            self.tasks_done += 1
        if self.registers.pending and self.waiting is None:
            self.core_config = self.registers.snapshot()
            self.registers.pending = False
