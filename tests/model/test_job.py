# Whole-job tests against a single global volume

import pytest

from jfp_model import (BACKPROJECTION, DOWN, FORWARD, SPAN, UP, VOXEL, Job, corner_weight, decode_mode,
                       descriptor_words, detector_to_beats, mode_register, order_independent, run_job,
                       result_beats, samples_per_kcycle, split_position, voxel_index, write_cycles)

LENGTH = 61


def generator(seed):
    state = seed
    while True:
        state = (state * 6364136223846793005 + 1442695040888963407) % 2**64
        yield state >> 33


def to_xyz(axis, chain, u, w):
    return [(chain, u, w), (u, chain, w), (u, w, chain)][axis]


def global_taps(position):
    """Corners and weights of a sample in the global volume, in (x, y, z)."""
    base, fractions = split_position(position)
    for dz in (0, 1):
        for dy in (0, 1):
            for dx in (0, 1):
                offsets = (dx, dy, dz)
                yield tuple(b + d for b, d in zip(base, offsets)), corner_weight(fractions, offsets)


def global_march(axis, start, step, count):
    position = to_xyz(axis, *start)
    step = to_xyz(axis, *step)
    limits = to_xyz(axis, 4 * SPAN, SPAN, SPAN)
    for _ in range(count):
        yield position
        position = tuple(p + s for p, s in zip(position, step))
        if not all(0 <= p < limit for p, limit in zip(position, limits)):
            return


def random_rays(seed, direction, rays=12):
    numbers = generator(seed)
    result = []
    for n in range(rays):
        chain_step = (VOXEL // 4 + next(numbers) % VOXEL) * (1 if direction == UP else -1)
        start_chain = next(numbers) % (4 * SPAN)
        start = (start_chain, 2 * VOXEL + next(numbers) % (11 * VOXEL), 2 * VOXEL + next(numbers) % (11 * VOXEL))
        step = (chain_step, next(numbers) % 4096 - 2048, next(numbers) % 4096 - 2048)
        result.append((start, step, 20 + next(numbers) % 120, n * 37, next(numbers) % 4001 - 2000))
    return result


def chained_job(mode, axis, direction, rays, volume):
    descriptors = [[] for _ in range(4)]
    for start, step, count, pixel, value in rays:
        tile = min(start[0] // SPAN, 3)
        local = to_xyz(axis, start[0] - tile * SPAN, start[1], start[2])
        descriptors[tile].append(descriptor_words(local, to_xyz(axis, *step), count, pixel, value))
    bricks = None
    if volume is not None:
        bricks = []
        for tile in range(4):
            brick = [0] * 4096
            for c in range(16):
                for u in range(16):
                    for w in range(16):
                        brick[voxel_index(*to_xyz(axis, c, u, w))] = volume[to_xyz(axis, 15 * tile + c, u, w)]
            bricks.append(brick)
    return Job(mode, axis, direction, descriptors, bricks)


@pytest.mark.parametrize("axis, direction", [(0, UP), (1, DOWN), (2, UP), (2, DOWN)])
def test_forward_matches_global_volume(axis, direction):
    print(f"check forward pixel sums of rays crossing the chain on axis {'xyz'[axis]} against one global volume")
    numbers = generator(axis * 2 + direction + 1)
    volume = {to_xyz(axis, c, u, w): next(numbers) % 65536 - 32768
              for c in range(LENGTH) for u in range(16) for w in range(16)}
    rays = random_rays(10 + axis + direction, direction)
    result = run_job(chained_job(FORWARD, axis, direction, rays, volume))
    assert len(result.segments) > len(rays)
    for start, step, count, pixel, _ in rays:
        total = 0
        for position in global_march(axis, start, step, count):
            total += sum(volume[corner] * weight for corner, weight in global_taps(position)) >> 9
        assert result.detector[pixel] == total % 2**32, f"pixel {pixel}"


@pytest.mark.parametrize("axis, direction", [(0, UP), (1, DOWN), (2, DOWN)])
def test_backprojection_copies_add_up(axis, direction):
    print(f"check that the brick copies of a backprojection on axis {'xyz'[axis]} add up to one global volume")
    rays = random_rays(20 + axis + direction, direction)
    result = run_job(chained_job(BACKPROJECTION, axis, direction, rays, None))
    assert order_independent(result) and not result.clamped
    volume = {}
    for start, step, count, _, value in rays:
        for position in global_march(axis, start, step, count):
            for corner, weight in global_taps(position):
                volume[corner] = volume.get(corner, 0) + ((value * weight) >> 9)
    for c in range(LENGTH):
        for u in range(16):
            for w in range(16):
                copies = sum(result.bricks[t][voxel_index(*to_xyz(axis, c - 15 * t, u, w))]
                             for t in range(4) if 0 <= c - 15 * t <= 15)
                assert copies == volume.get(to_xyz(axis, c, u, w), 0), (c, u, w)


def test_saturation_in_sample_order():
    print("check one ray of value 20000 on one voxel: 32767 after three samples, and marked as saturated")
    descriptors = [[descriptor_words((3 * VOXEL, 4 * VOXEL, 5 * VOXEL), (0, 0, 0), 3, 0, 20000)], [], [], []]
    result = run_job(Job(BACKPROJECTION, 0, UP, descriptors))
    assert result.bricks[0][voxel_index(3, 4, 5)] == 32767
    assert sum(abs(v) for v in result.bricks[0]) == 32767
    assert result.clamped == {(0, voxel_index(3, 4, 5))}
    assert order_independent(result)


def test_mixed_signs_on_a_saturating_voxel():
    print("check that updates of both signs on a saturating voxel are flagged as order dependent")
    ray = descriptor_words((3 * VOXEL, 4 * VOXEL, 5 * VOXEL), (0, 0, 0), 2, 0, 30000)
    other = descriptor_words((3 * VOXEL, 4 * VOXEL, 5 * VOXEL), (0, 0, 0), 1, 0, -30000)
    result = run_job(Job(BACKPROJECTION, 0, UP, [[ray, other], [], [], []]))
    assert not order_independent(result)


def test_detector_layout():
    print("check that pixel 8k+i lies at bits 32i+31 to 32i of beat k, as 32-bit two's complement")
    sums = [0] * 4096
    sums[9] = -1
    sums[4095] = 5
    beats = detector_to_beats(sums)
    assert beats[1] == 0xFFFFFFFF << 32
    assert beats[511] == 5 << 224
    assert len(beats) == 512


def test_mode_register():
    print("check MODE encoding and that axis code 3 acts as z")
    assert mode_register(BACKPROJECTION, 1, DOWN) == 0b1011
    assert decode_mode(0b0111) == (BACKPROJECTION, 2, UP)
    assert decode_mode(0b1100) == (FORWARD, 2, DOWN)


def test_counters():
    print("check the samples-per-kcycle figure across a wrap of both 32-bit counters")
    assert samples_per_kcycle(2**32 - 500, 2**32 - 1000, 500, 1000) == 500
    assert samples_per_kcycle(0, 0, 1999, 2000) == 999


@pytest.mark.parametrize("mode", [FORWARD, BACKPROJECTION])
def test_results_fill_the_write_port(mode):
    bricks = [[0] * 4096 for _ in range(4)]
    job = Job(mode, 0, UP, [[descriptor_words((VOXEL, VOXEL, VOXEL), (VOXEL // 4, 0, 0), 8, 5, 100)], [], [], []],
              bricks)
    bases = [0x1000, 0x2000, 0x3000, 0x4000]
    beats = result_beats(job, run_job(job), bases, 0x7FFFF00)
    assert len(beats) == write_cycles(mode)

    # every burst of 256 beats runs through consecutive addresses, wrapping at 2^27
    for first in range(0, len(beats), 256):
        burst = [address for address, _ in beats[first:first + 256]]
        assert burst == [(burst[0] + k) % 2**27 for k in range(256)]
