import os
from dataclasses import dataclass
from typing import Optional

import numpy as np

CIN_VALUES = (8, 16, 24, 32)
CE_VALUES = (32, 64, 96, 128)
SLICES = 4
TILE = 8
WINDOW = 10
MAX_TILES = 255
FILLER_SEED = 0x5EED1BE

# The revision changes no result. A1 adds the saturation flag of STATUS bit 4
# and the revision digit of ID.
REVISIONS = ('A0', 'A1')
REVISION_VARIABLE = 'IRE_REVISION'
BLOCK_ID = {'A0': 0x49524530, 'A1': 0x49524531}


@dataclass
class Block:
    cin: int
    ce: int
    width: int  # pixels
    height: int  # pixels
    zp_in: int
    zp_e: int
    zp_d: int
    zp_out: int
    lo_e: int
    hi_e: int
    lo_d: int
    hi_d: int
    lo_p: int
    hi_p: int
    x: np.ndarray  # [H][W][Cin]
    we: np.ndarray  # [Ce][Cin]
    be: np.ndarray
    Me: np.ndarray
    Se: np.ndarray
    wd: np.ndarray  # [Ce][9]
    bd: np.ndarray
    Md: np.ndarray
    Sd: np.ndarray
    wp: np.ndarray  # [Cout][Ce]
    bp: np.ndarray
    Mp: np.ndarray
    Sp: np.ndarray
    rm: np.ndarray

    @property
    def cout(self):
        return self.cin

    @property
    def width_tiles(self):
        return self.width // TILE

    @property
    def height_tiles(self):
        return self.height // TILE

    @property
    def tiles(self):
        return self.width_tiles * self.height_tiles


@dataclass
class Saturation:
    flag: bool
    first_beat: Optional[int]  # result beat that holds the first saturating output
    first_channel: Optional[int]  # lowest saturating channel of that beat
    outputs: int  # saturating outputs of the block
    at_bound: int  # outputs equal to lo_p or hi_p without saturating


@dataclass
class Result:
    e: np.ndarray  # [H][W][Ce]
    d: np.ndarray  # [H][W][Ce]
    y: np.ndarray  # [H][W][Cout]
    revision: str = 'A0'
    saturation: Optional[Saturation] = None  # A1 only, and only for a supported shape


def shape_supported(block):
    if block.cin not in CIN_VALUES or block.ce not in CE_VALUES:
        return False
    for size in (block.width, block.height):
        if size % TILE != 0 or not 1 <= size // TILE <= MAX_TILES:
            return False
    return True


# ARITHMETIC

def wrap32(value):
    return ((int(value) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def rq(acc, mult, shift, zp, lo, hi):
    product = int(acc) * int(mult)
    if shift >= 48:
        rounded = 0
    elif shift > 0:
        rounded = (product + (1 << (int(shift) - 1))) >> int(shift)
    else:
        rounded = product
    value = rounded + int(zp)
    if value < lo:
        return int(lo)
    if value > hi:
        return int(hi)
    return value


def wrap32_array(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def rq_unclamped_array(acc, mult, shift, zp):
    # The product needs 48 bits and the rounding term at most 47, so int64 is exact.
    acc = np.asarray(acc, dtype=np.int64)
    mult = np.asarray(mult, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    product = acc * mult
    live = shift < 48
    amount = np.where(live, shift, 0)
    half = np.where(amount > 0, np.left_shift(np.int64(1), np.maximum(amount - 1, 0)), 0)
    rounded = np.where(live, (product + half) >> amount, 0)
    return rounded + int(zp)


def rq_array(acc, mult, shift, zp, lo, hi):
    value = rq_unclamped_array(acc, mult, shift, zp)
    return np.where(value < lo, lo, np.where(value > hi, hi, value)).astype(np.int64)


def _ints(values):
    return np.asarray(values, dtype=np.int64)


# STAGES

def expand_acc(block):
    x = _ints(block.x) - block.zp_in
    total = np.einsum('hwc,kc->hwk', x, _ints(block.we))
    return wrap32_array(_ints(block.be) + total)


def expand(block):
    acc = expand_acc(block)
    return rq_array(acc, block.Me, block.Se, block.zp_e, block.lo_e, block.hi_e)


def depthwise_acc(block, e, padding=None):
    if padding is None:
        padding = block.zp_e
    e = _ints(e)
    height, width, channels = e.shape
    window = np.full((height + 2, width + 2, channels), padding, dtype=np.int64)
    window[1:-1, 1:-1] = e
    wd = _ints(block.wd)
    total = np.zeros_like(e)
    for i in range(3):
        for j in range(3):
            total += (window[i:i + height, j:j + width] - block.zp_e) * wd[:, 3 * i + j]
    return wrap32_array(_ints(block.bd) + total)


def depthwise(block, e, padding=None):
    acc = depthwise_acc(block, e, padding)
    return rq_array(acc, block.Md, block.Sd, block.zp_d, block.lo_d, block.hi_d)


def project_acc(block, d):
    total = np.einsum('hwk,ok->hwo', _ints(d) - block.zp_d, _ints(block.wp))
    residual = (_ints(block.x) - block.zp_in) * _ints(block.rm)
    return wrap32_array(_ints(block.bp) + total + residual)


def project(block, d):
    acc = project_acc(block, d)
    return rq_array(acc, block.Mp, block.Sp, block.zp_out, block.lo_p, block.hi_p)


def project_unclamped(block, d):
    # v of RQ for every project output, before the clamp
    return rq_unclamped_array(project_acc(block, d), block.Mp, block.Sp, block.zp_out)


def revision_name(revision=None):
    if revision is None:
        revision = os.environ.get(REVISION_VARIABLE) or 'A0'
    name = str(revision).upper()
    if name not in REVISIONS:
        raise ValueError(f'unknown revision {revision!r}, expected one of {", ".join(REVISIONS)}')
    return name


def beat_index(block, row, column):
    # Result beat of pixel (row, column): tiles in raster order, then the pixels of a tile.
    tile = (row // TILE) * block.width_tiles + column // TILE
    return TILE * TILE * tile + TILE * (row % TILE) + column % TILE


def saturation(block, d):
    # The model holds channels below Cout only, and a value equal to a bound does not saturate.
    value = project_unclamped(block, d)
    hit = (value < block.lo_p) | (value > block.hi_p)
    bound = ((value == block.lo_p) | (value == block.hi_p)) & ~hit
    first_beat = None
    first_channel = None
    for row, column in zip(*np.nonzero(hit.any(axis=2))):
        beat = beat_index(block, int(row), int(column))
        if first_beat is None or beat < first_beat:
            first_beat = beat
            first_channel = int(np.nonzero(hit[row, column])[0][0])
    return Saturation(flag=first_beat is not None, first_beat=first_beat, first_channel=first_channel,
                      outputs=int(hit.sum()), at_bound=int(bound.sum()))


def run(block, revision=None):
    revision = revision_name(revision)
    e = expand(block)
    d = depthwise(block, e)
    y = project(block, d)
    result = Result(e=e, d=d, y=y, revision=revision)
    if revision == 'A1' and shape_supported(block):
        result.saturation = saturation(block, d)
    return result


# REGISTERS

def registers(block):
    def byte(value):
        return int(value) & 0xFF

    return {
        'SHAPE': (block.cin & 0x3F)
                 | byte(block.ce) << 8
                 | byte(block.width // TILE) << 16
                 | byte(block.height // TILE) << 24,
        'ZERO_POINT': byte(block.zp_in)
                      | byte(block.zp_e) << 8
                      | byte(block.zp_d) << 16
                      | byte(block.zp_out) << 24,
        'CLAMP_E': byte(block.lo_e) | byte(block.hi_e) << 8,
        'CLAMP_D': byte(block.lo_d) | byte(block.hi_d) << 8,
        'CLAMP_P': byte(block.lo_p) | byte(block.hi_p) << 8,
    }


# STREAM PACKING

def _field(value, lsb, width):
    return (int(value) & ((1 << width) - 1)) << lsb


def _mask(lsb, width):
    return ((1 << width) - 1) << lsb


def _bytes_word(values):
    return int.from_bytes(np.asarray(values, dtype=np.int64).astype(np.uint8).tobytes(), 'little')


class _Filler:
    # Bits that no field uses and window positions outside the image carry
    # random data, so that a design which reads them gives wrong results.

    def __init__(self, seed):
        self.rng = None if seed is None else np.random.default_rng(seed)

    def beat(self, value=0, used=(1 << 256) - 1):
        if self.rng is None:
            return value
        noise = int.from_bytes(self.rng.bytes(32), 'little')
        return (noise & ~used & ((1 << 256) - 1)) | value


def section_lengths(block):
    cin = block.cin
    ce = block.ce
    return [
        ('expand weights', SLICES * cin * ce // 128),
        ('expand parameters', SLICES * ce // 16),
        ('depthwise parameters', SLICES * ce // 8),
        ('project weights', ce),
        ('project parameters', block.cout // 2),
        ('tile windows', WINDOW * WINDOW * block.tiles),
    ]


def slice_channels(block, slice_index):
    local = block.ce // SLICES
    return range(slice_index * local, (slice_index + 1) * local)


def expand_words(block, slice_index):
    we = _ints(block.we)
    channels = list(slice_channels(block, slice_index))
    words = []
    for pass_index in range(block.ce // 32):
        group = channels[8 * pass_index:8 * pass_index + 8]
        for c in range(block.cin):
            words.append(_bytes_word(we[group, c]))
    return words


def expand_parameter_field(block, k):
    return (_field(block.be[k], 0, 32)
            | _field(block.Me[k], 32, 16)
            | _field(block.Se[k], 48, 6))


def depthwise_parameter_word(block, k):
    return (_bytes_word(_ints(block.wd)[k])
            | _field(block.bd[k], 72, 32)
            | _field(block.Md[k], 104, 16)
            | _field(block.Sd[k], 120, 6))


def project_parameter_field(block, o):
    return (_field(block.bp[o], 0, 32)
            | _field(block.Mp[o], 32, 16)
            | _field(block.Sp[o], 48, 6)
            | _field(block.rm[o], 64, 16))


def window_origin(tile_x, tile_y):
    return TILE * tile_y - 1, TILE * tile_x - 1


def tile_order(block):
    for tile_y in range(block.height_tiles):
        for tile_x in range(block.width_tiles):
            yield tile_x, tile_y


def input_beats(block, filler_seed=FILLER_SEED):
    if not shape_supported(block):
        return []
    filler = _Filler(filler_seed)
    beats = []

    # expand weights
    for s in range(SLICES):
        words = expand_words(block, s)
        for b in range(len(words) // 4):
            value = 0
            for i in range(4):
                value |= words[4 * b + i] << (64 * i)
            beats.append(value)

    # expand parameters
    used = sum(_mask(64 * i, 54) for i in range(4))
    for s in range(SLICES):
        channels = list(slice_channels(block, s))
        for b in range(len(channels) // 4):
            value = 0
            for i in range(4):
                value |= expand_parameter_field(block, channels[4 * b + i]) << (64 * i)
            beats.append(filler.beat(value, used))

    # depthwise parameters
    used = _mask(0, 126) | _mask(128, 126)
    for s in range(SLICES):
        channels = list(slice_channels(block, s))
        for b in range(len(channels) // 2):
            value = depthwise_parameter_word(block, channels[2 * b])
            value |= depthwise_parameter_word(block, channels[2 * b + 1]) << 128
            beats.append(filler.beat(value, used))

    # project weights
    wp = _ints(block.wp)
    used = _mask(0, 8 * block.cout)
    for k in range(block.ce):
        beats.append(filler.beat(_bytes_word(wp[:, k]), used))

    # project parameters
    used = _mask(0, 54) | _mask(64, 16) | _mask(128, 54) | _mask(192, 16)
    for b in range(block.cout // 2):
        value = project_parameter_field(block, 2 * b)
        value |= project_parameter_field(block, 2 * b + 1) << 128
        beats.append(filler.beat(value, used))

    # tile windows
    x = _ints(block.x)
    used = _mask(0, 8 * block.cin)
    for tile_x, tile_y in tile_order(block):
        top, left = window_origin(tile_x, tile_y)
        for r in range(WINDOW):
            for c in range(WINDOW):
                row = top + r
                column = left + c
                if 0 <= row < block.height and 0 <= column < block.width:
                    beats.append(filler.beat(_bytes_word(x[row, column]), used))
                else:
                    beats.append(filler.beat(0, 0))
    return beats


def output_beats(block, result):
    if not shape_supported(block):
        return []
    y = _ints(result.y)
    beats = []
    for tile_x, tile_y in tile_order(block):
        for row in range(TILE * tile_y, TILE * tile_y + TILE):
            for column in range(TILE * tile_x, TILE * tile_x + TILE):
                beats.append(_bytes_word(y[row, column, :block.cout]))
    return beats


# SLICE VIEWS

def dw_words(block, result, slice_index):
    if not shape_supported(block):
        return []
    d = _ints(result.d)
    channels = list(slice_channels(block, slice_index))
    words = []
    for tile_x, tile_y in tile_order(block):
        for g in range(block.ce // 32):
            group = channels[8 * g:8 * g + 8]
            for row in range(TILE * tile_y, TILE * tile_y + TILE):
                for column in range(TILE * tile_x, TILE * tile_x + TILE):
                    words.append(_bytes_word(d[row, column, group]))
    return words


def bank_words(block, result, slice_index, tile_x, tile_y):
    # Returns words[r][c][g] of the 10x10 window, with zp_e outside the image.
    e = _ints(result.e)
    channels = list(slice_channels(block, slice_index))
    top, left = window_origin(tile_x, tile_y)
    padding = [block.zp_e] * 8
    words = []
    for r in range(WINDOW):
        row_words = []
        for c in range(WINDOW):
            row = top + r
            column = left + c
            inside = 0 <= row < block.height and 0 <= column < block.width
            groups = []
            for g in range(block.ce // 32):
                group = channels[8 * g:8 * g + 8]
                groups.append(_bytes_word(e[row, column, group] if inside else padding))
            row_words.append(groups)
        words.append(row_words)
    return words


# RANDOM BLOCKS

def _scale_to_fixed(rng, scale):
    # M keeps between 12 and 16 significant bits, so S varies per channel.
    bits = int(rng.integers(12, 17))
    if scale <= 0:
        return 1, 47
    shift = int(np.floor(np.log2(((1 << bits) - 1) / scale)))
    shift = min(max(shift, 0), 47)
    mult = int(round(scale * (1 << shift)))
    return min(max(mult, 1), 0xFFFF), shift


def _calibrate(rng, acc, zp, lo, hi):
    # Fit each channel's spread to the clamp range, leaving 0.5 to 3 percent
    # of its accumulators beyond the range on the tighter side.
    samples = acc.reshape(-1, acc.shape[-1])
    mults = []
    shifts = []
    for channel in range(samples.shape[1]):
        level = rng.uniform(0.97, 0.995)
        top = float(np.quantile(samples[:, channel], level))
        bottom = float(np.quantile(samples[:, channel], 1.0 - level))
        limits = []
        if top > 0 and hi - zp > 0:
            limits.append((hi - zp) / top)
        if bottom < 0 and zp - lo > 0:
            limits.append((zp - lo) / -bottom)
        if not limits:
            spread = max(abs(top), abs(bottom), 1.0)
            limits.append(max(hi - lo, 1) / spread)
        mult, shift = _scale_to_fixed(rng, min(limits))
        mults.append(mult)
        shifts.append(shift)
    return np.array(mults, dtype=np.int64), np.array(shifts, dtype=np.int64)


def _biases(rng, count):
    magnitude = rng.integers(200, 5000, count)
    sign = rng.choice(np.array([-1, 1]), count)
    return (magnitude * sign).astype(np.int64)


_SCALARS = ('zp_in', 'zp_e', 'zp_d', 'zp_out', 'lo_e', 'hi_e', 'lo_d', 'hi_d', 'lo_p', 'hi_p')
_ARRAYS = ('x', 'we', 'be', 'Me', 'Se', 'wd', 'bd', 'Md', 'Sd', 'wp', 'bp', 'Mp', 'Sp', 'rm')


def random_block(seed, cin, ce, width, height, **overrides):
    unknown = set(overrides) - set(_SCALARS) - set(_ARRAYS)
    if unknown:
        raise TypeError(f'unknown block fields: {sorted(unknown)}')
    rng = np.random.default_rng(seed)

    def take(name, drawn):
        if name in overrides:
            return overrides[name] if name in _SCALARS else _ints(overrides[name])
        return drawn

    def int8(*shape):
        return rng.integers(-128, 128, shape, dtype=np.int64)

    zero_points = [int(value) for value in rng.integers(-24, 25, 4)]
    fields = {name: take(name, value)
              for name, value in zip(('zp_in', 'zp_e', 'zp_d', 'zp_out'), zero_points)}
    for stage in 'edp':
        fields['lo_' + stage] = take('lo_' + stage, -128)
        fields['hi_' + stage] = take('hi_' + stage, 127)
    block = Block(cin=cin, ce=ce, width=width, height=height, **fields,
                  x=None, we=None, be=None, Me=None, Se=None,
                  wd=None, bd=None, Md=None, Sd=None,
                  wp=None, bp=None, Mp=None, Sp=None, rm=None)

    # expand
    block.x = take('x', int8(height, width, cin))
    block.we = take('we', int8(ce, cin))
    block.be = take('be', _biases(rng, ce))
    mult, shift = _calibrate(rng, expand_acc(block), block.zp_e, block.lo_e, block.hi_e)
    block.Me = take('Me', mult)
    block.Se = take('Se', shift)
    e = expand(block)

    # depthwise
    block.wd = take('wd', int8(ce, 9))
    block.bd = take('bd', _biases(rng, ce))
    mult, shift = _calibrate(rng, depthwise_acc(block, e), block.zp_d, block.lo_d, block.hi_d)
    block.Md = take('Md', mult)
    block.Sd = take('Sd', shift)
    d = depthwise(block, e)

    # project, with the residual scaled to a fraction of the weighted sum
    block.wp = take('wp', int8(cin, ce))
    block.bp = take('bp', _biases(rng, cin))
    weighted = np.einsum('hwk,ok->hwo', d - block.zp_d, block.wp).reshape(-1, cin)
    source = (_ints(block.x) - block.zp_in).reshape(-1, cin)
    ratio = weighted.std(axis=0) / np.maximum(source.std(axis=0), 1.0)
    residual = np.rint(ratio * rng.uniform(0.25, 1.0, cin) * rng.choice(np.array([-1, 1]), cin))
    residual = np.clip(residual, -32768, 32767).astype(np.int64)
    residual[residual == 0] = 1
    block.rm = take('rm', residual)
    mult, shift = _calibrate(rng, project_acc(block, d), block.zp_out, block.lo_p, block.hi_p)
    block.Mp = take('Mp', mult)
    block.Sp = take('Sp', shift)
    return block
