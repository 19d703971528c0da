# Jackfruit-FP reference model

from collections import namedtuple
from dataclasses import dataclass, field

# sizes and formats
VOXEL = 1 << 16
SPAN = 15 * VOXEL
BRICK_VOXELS = 16 * 16 * 16
BRICK_BEATS = 256
PIXELS = 4096
DETECTOR_BEATS = 512
TILES = 4
POSITION_BITS = 24

# job settings
FORWARD, BACKPROJECTION = 0, 1
UP, DOWN = 0, 1
AXIS_NAMES = "xyz"

# result flags
FLAG_HANDOFF = 1 << 0
FLAG_NO_SAMPLES = 1 << 1
FLAG_FACE = 1 << 2
FLAG_AGAINST = 1 << 3

# register offsets
REG_MODE = 0x00C
REG_BRICK_BASE = 0x020
REG_DESC_BASE = 0x030
REG_DESC_COUNT = 0x040
REG_DET_BASE = 0x050
ADDRESS_MASK = (1 << 27) - 1

# end rule outcomes
CONTINUE, HANDOFF, RETIRE = "continue", "handoff", "retire"

RayState = namedtuple("RayState", "position step count pixel value")


# integer formats
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate16(value):
    return max(-32768, min(32767, value))


def in_tile(position):
    return all(0 <= p < SPAN for p in position)


# bank mapping
def voxel_index(x, y, z):
    return x + 16 * y + 256 * z


def bank_address(x, y, z):
    """Bank, word and half of voxel (x, y, z) of a brick."""
    bank = 4 * (z & 1) + 2 * (y & 1) + (x & 1)
    word = ((z >> 1) & 7) << 5 | ((y >> 1) & 7) << 2 | ((x >> 2) & 3)
    half = (x >> 1) & 1
    return bank, word, half


def split_position(position):
    """Base voxel and 9-bit fractions of a sample position."""
    base = tuple(p >> 16 for p in position)
    fractions = tuple((p >> 7) & 511 for p in position)
    return base, fractions


def corner_offsets(base, bank):
    """Offsets (dx, dy, dz) of the neighbourhood corner that bank holds."""
    return ((base[0] ^ bank) & 1, (base[1] ^ (bank >> 1)) & 1, (base[2] ^ (bank >> 2)) & 1)


def corner_weight(fractions, offsets):
    axis = [(512 - f, f) for f in fractions]
    xy = (axis[0][offsets[0]] * axis[1][offsets[1]]) >> 9
    return (xy * axis[2][offsets[2]]) >> 9


def sample_taps(position):
    """The eight taps (bank, voxel, weight) of a sample, in bank order."""
    base, fractions = split_position(position)
    if not all(0 <= b <= 14 for b in base):
        raise ValueError(f"sample base {base} outside the brick")
    taps = []
    for bank in range(8):
        offsets = corner_offsets(base, bank)
        voxel = tuple(b + d for b, d in zip(base, offsets))
        taps.append((bank, voxel, corner_weight(fractions, offsets)))
    return taps


# sample arithmetic
def forward_sample(brick, position):
    """Interpolated value of one forward sample (20-bit two's complement)."""
    total = sum(brick[voxel_index(*voxel)] * weight for _, voxel, weight in sample_taps(position))
    value = total >> 9
    assert -(1 << 19) <= value < (1 << 19)
    return value


def contributions(value, position):
    """Backprojection contribution of one sample to each of its eight voxels."""
    return [(voxel, (value * weight) >> 9) for _, voxel, weight in sample_taps(position)]


# march rules
def end_rule(next_position, count, tile, axis, direction):
    """Rule outcome after a sample: (outcome, flags, next tile, next position).

    next_position is P + S as exact integers, which the hardware holds with one bit more than a
    position, so the comparisons below never see a wrapped value.
    """
    if count == 1:
        return RETIRE, FLAG_NO_SAMPLES, None, None
    if in_tile(next_position):
        return CONTINUE, 0, tile, next_position

    chain = next_position[axis]
    if direction == UP:
        toward, against = chain >= SPAN, chain < 0
        next_tile, shift = (tile + 1 if tile < TILES - 1 else None), -SPAN
    else:
        toward, against = chain < 0, chain >= SPAN
        next_tile, shift = (tile - 1 if tile > 0 else None), SPAN

    if toward and next_tile is not None:
        converted = list(next_position)
        converted[axis] += shift
        if in_tile(converted):
            return HANDOFF, FLAG_HANDOFF, next_tile, tuple(converted)
    if against:
        return RETIRE, FLAG_FACE | FLAG_AGAINST, None, None
    return RETIRE, FLAG_FACE, None, None


# descriptors and ray states
def descriptor_words(position, step, count, pixel, value=0):
    """Eight 32-bit words of a descriptor from signed position and step words."""
    return ([unsigned(p, 32) for p in position] + [unsigned(s, 32) for s in step]
            + [(count & 0xFFF) << 16 | (pixel & 0xFFF), unsigned(value, 16)])


def words_to_beat(words):
    return sum(unsigned(w, 32) << (32 * i) for i, w in enumerate(words))


def beat_to_words(beat):
    return [(beat >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def convert_descriptor(words):
    """Ray state of a descriptor, or None when the dispatcher drops it.

    The range test applies to the whole 32-bit position word, before the low 24 bits are kept.
    """
    count = (words[6] >> 16) & 0xFFF
    entry = [signed(w, 32) for w in words[0:3]]
    if count == 0 or not in_tile(entry):
        return None
    return RayState(position=tuple(signed(w, POSITION_BITS) for w in words[0:3]),
                    step=tuple(signed(w, POSITION_BITS) for w in words[3:6]),
                    count=count, pixel=words[6] & 0xFFF, value=signed(words[7], 16))


def pack_ray_state(state):
    """192-bit ray state as carried on ray_in and the links."""
    fields = [unsigned(p, 24) for p in state.position] + [unsigned(s, 24) for s in state.step]
    bits = sum(f << (24 * i) for i, f in enumerate(fields))
    return bits | (state.pixel & 0xFFF) << 144 | (state.count & 0xFFF) << 156 | unsigned(state.value, 16) << 168


def unpack_ray_state(bits):
    fields = [signed(bits >> (24 * i), 24) for i in range(6)]
    return RayState(position=tuple(fields[0:3]), step=tuple(fields[3:6]), count=(bits >> 156) & 0xFFF,
                    pixel=(bits >> 144) & 0xFFF, value=signed(bits >> 168, 16))


# memory layouts
def brick_to_beats(brick):
    beats = [0] * BRICK_BEATS
    for z in range(16):
        for y in range(16):
            for x in range(16):
                bank, word, half = bank_address(x, y, z)
                beats[word] |= unsigned(brick[voxel_index(x, y, z)], 16) << (32 * bank + 16 * half)
    return beats


def beats_to_brick(beats):
    brick = [0] * BRICK_VOXELS
    for z in range(16):
        for y in range(16):
            for x in range(16):
                bank, word, half = bank_address(x, y, z)
                brick[voxel_index(x, y, z)] = signed(beats[word] >> (32 * bank + 16 * half), 16)
    return brick


def detector_to_beats(sums):
    return [sum(unsigned(sums[8 * k + i], 32) << (32 * i) for i in range(8)) for k in range(DETECTOR_BEATS)]


# job settings and registers
def mode_register(mode, axis, direction):
    return mode | axis << 1 | direction << 3


def decode_mode(value):
    """Mode, chain axis and direction of a MODE value (axis code 3 acts as z)."""
    return value & 1, min((value >> 1) & 3, 2), (value >> 3) & 1


def register_writes(mode_value, brick_bases, desc_bases, desc_counts, det_base):
    """Settings writes of a job in offset order, without CTRL."""
    writes = [(REG_MODE, mode_value)]
    writes += [(REG_BRICK_BASE + 4 * t, base & ADDRESS_MASK) for t, base in enumerate(brick_bases)]
    writes += [(REG_DESC_BASE + 4 * t, base & ADDRESS_MASK) for t, base in enumerate(desc_bases)]
    writes += [(REG_DESC_COUNT + 4 * t, count & 0xFFFF) for t, count in enumerate(desc_counts)]
    writes.append((REG_DET_BASE, det_base & ADDRESS_MASK))
    return writes


# counters
def samples_per_kcycle(samples_first, cycles_first, samples_second, cycles_second):
    """Workload figure of one tile from two counter snapshots (both counters wrap at 2^32)."""
    samples = unsigned(samples_second - samples_first, 32)
    cycles = unsigned(cycles_second - cycles_first, 32)
    return 1000 * samples // cycles


def issue_cycles(mode, samples):
    """Fewest core cycles in which a tile can issue the samples (one per cycle, or per two in backprojection)."""
    return samples * (2 if mode == BACKPROJECTION else 1)


def write_cycles(mode):
    """Core cycles from a job's first result beat to the cycle after its last, with both write readies held at 1."""
    return BRICK_BEATS * TILES if mode == BACKPROJECTION else DETECTOR_BEATS


# whole job
@dataclass
class Job:
    mode: int
    axis: int
    direction: int
    descriptors: list
    bricks: list = None


@dataclass
class Segment:
    ray: int
    tile: int
    pixel: int
    sum: int
    flags: int
    samples: int
    exit_position: tuple


@dataclass
class JobResult:
    samples: list = field(default_factory=lambda: [0] * TILES)
    segments: list = field(default_factory=list)
    rays: list = field(default_factory=list)
    dropped: list = field(default_factory=lambda: [0] * TILES)
    detector: list = None
    bricks: list = None
    clamped: set = field(default_factory=set)
    updates: dict = field(default_factory=dict)


def march(job, result, ray, tile, state):
    """Follow one ray through every tile it reaches, recording one segment per tile."""
    while True:
        partial, samples = 0, 0
        while True:
            position = state.position
            result.samples[tile] += 1
            samples += 1
            if job.mode == FORWARD:
                partial = unsigned(partial + forward_sample(job.bricks[tile], position), 32)
            else:
                scatter(result, tile, ray, state.value, position)

            next_position = tuple(p + s for p, s in zip(position, state.step))
            outcome, flags, next_tile, converted = end_rule(next_position, state.count, tile, job.axis,
                                                            job.direction)
            if outcome == CONTINUE:
                state = state._replace(position=next_position, count=state.count - 1)
                continue
            result.segments.append(Segment(ray, tile, state.pixel, partial, flags, samples, next_position))
            if job.mode == FORWARD:
                result.detector[state.pixel] = unsigned(result.detector[state.pixel] + partial, 32)
            if outcome == RETIRE:
                return
            state = state._replace(position=converted, count=state.count - 1)
            tile = next_tile
            break


def scatter(result, tile, ray, value, position):
    brick = result.bricks[tile]
    for voxel, contribution in contributions(value, position):
        index = voxel_index(*voxel)
        total = brick[index] + contribution
        brick[index] = saturate16(total)
        if brick[index] != total:
            result.clamped.add((tile, index))
        if contribution:
            record = result.updates.setdefault((tile, index), [0, 0, set()])
            record[0 if contribution > 0 else 1] += contribution
            record[2].add(ray)


def run_job(job):
    """Run a whole job and return its results, segments and counts.

    Rays are applied one at a time in descriptor order: tile 0's list first, then the lists of tiles 1, 2
    and 3, and each ray is followed through every tile it reaches before the next ray starts. Within one
    ray the samples are applied in sample order, which is the issue order of the hardware. With several
    rays the hardware interleaves their samples in its own issue order, so a backprojection result equals
    the hardware's only when no voxel saturates, or when the updates of each saturating voxel all have
    one sign (see order_independent). Forward sums wrap modulo 2^32 and agree in every order.
    """
    result = JobResult()
    if job.mode == FORWARD:
        result.detector = [0] * PIXELS
    else:
        result.bricks = [[0] * BRICK_VOXELS for _ in range(TILES)]

    for tile in range(TILES):
        for words in job.descriptors[tile]:
            state = convert_descriptor(words)
            if state is None:
                result.dropped[tile] += 1
                continue
            ray = len(result.rays)
            result.rays.append((tile, state))
            march(job, result, ray, tile, state)
    return result


def order_independent(result):
    """True when every order of the backprojection updates gives the same bricks.

    Updates of one sign saturate to the same value in every order. Updates of both signs do so only
    when neither the positive nor the negative total can reach a limit.
    """
    for positive, negative, _ in result.updates.values():
        if positive and negative and (positive > 32767 or negative < -32768):
            return False
    return True


def result_beats(job, result, brick_bases, det_base):
    """Every beat the job writes, as (beat address, data), in write order."""
    beats = []
    if job.mode == FORWARD:
        for k, data in enumerate(detector_to_beats(result.detector)):
            beats.append(((det_base + k) & ADDRESS_MASK, data))
    else:
        for tile in range(TILES):
            for k, data in enumerate(brick_to_beats(result.bricks[tile])):
                beats.append(((brick_bases[tile] + k) & ADDRESS_MASK, data))
    return beats
