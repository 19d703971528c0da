# March rule and handoff tests

import pytest

from jfp_model import (CONTINUE, DOWN, FLAG_AGAINST, FLAG_FACE, FLAG_HANDOFF, FLAG_NO_SAMPLES, FORWARD, HANDOFF,
                       RETIRE, SPAN, UP, VOXEL, Job, descriptor_words, end_rule, run_job)

INSIDE = 5 * VOXEL


def along(axis, chain, other=INSIDE):
    position = [other, other, other]
    position[axis] = chain
    return tuple(position)


@pytest.mark.parametrize("axis", [0, 1, 2])
def test_handoff_up(axis):
    print(f"check a handoff up the chain on axis {'xyz'[axis]}: P' 15.25 in tile 1 becomes 0.25 in tile 2")
    outcome = end_rule(along(axis, 15 * VOXEL + VOXEL // 4), 7, 1, axis, UP)
    assert outcome == (HANDOFF, FLAG_HANDOFF, 2, along(axis, VOXEL // 4))


@pytest.mark.parametrize("axis", [0, 1, 2])
def test_handoff_down(axis):
    print(f"check a handoff down the chain on axis {'xyz'[axis]}: P' -0.25 in tile 2 becomes 14.75 in tile 1")
    outcome = end_rule(along(axis, -VOXEL // 4), 7, 2, axis, DOWN)
    assert outcome == (HANDOFF, FLAG_HANDOFF, 1, along(axis, 14 * VOXEL + 3 * VOXEL // 4))


def test_exact_faces():
    print("check the faces exactly: 15.0 hands over to 0 going up, -1 unit to 983039 going down, 0 goes on")
    assert end_rule(along(0, SPAN), 2, 0, 0, UP) == (HANDOFF, FLAG_HANDOFF, 1, along(0, 0))
    assert end_rule(along(0, SPAN - 1), 2, 0, 0, UP) == (CONTINUE, 0, 0, along(0, SPAN - 1))
    assert end_rule(along(1, -1), 2, 3, 1, DOWN) == (HANDOFF, FLAG_HANDOFF, 2, along(1, SPAN - 1))
    assert end_rule(along(1, 0), 2, 3, 1, DOWN) == (CONTINUE, 0, 3, along(1, 0))


def test_two_faces_in_one_step_retires():
    print("check that leaving through the chain face and a side face in one step retires with flag 2")
    assert end_rule((15 * VOXEL + VOXEL // 4, 15 * VOXEL + VOXEL // 4, INSIDE), 9, 1, 0, UP)[:2] == \
        (RETIRE, FLAG_FACE)
    assert end_rule((INSIDE, -VOXEL // 4, -VOXEL // 4), 9, 2, 2, DOWN)[:2] == (RETIRE, FLAG_FACE)
    assert end_rule((SPAN, SPAN, INSIDE), 9, 1, 0, UP)[:2] == (RETIRE, FLAG_FACE)


def test_against_the_chain():
    print("check that leaving against the job direction retires with flags 2 and 3 (0xC)")
    assert end_rule(along(0, -VOXEL // 4), 9, 1, 0, UP)[:2] == (RETIRE, FLAG_FACE | FLAG_AGAINST)
    assert end_rule(along(0, -1), 9, 0, 0, UP)[:2] == (RETIRE, FLAG_FACE | FLAG_AGAINST)
    assert end_rule(along(2, SPAN), 9, 3, 2, DOWN)[:2] == (RETIRE, FLAG_FACE | FLAG_AGAINST)
    assert end_rule((-1, SPAN, INSIDE), 9, 2, 1, DOWN)[:2] == (RETIRE, FLAG_FACE | FLAG_AGAINST)


def test_side_face_and_chain_ends():
    print("check side faces and the two chain ends retire with flag 2 only")
    assert end_rule(along(0, INSIDE, other=SPAN), 9, 1, 0, UP)[:2] == (RETIRE, FLAG_FACE)
    assert end_rule(along(0, SPAN), 9, 3, 0, UP)[:2] == (RETIRE, FLAG_FACE)
    assert end_rule(along(0, -1), 9, 0, 0, DOWN)[:2] == (RETIRE, FLAG_FACE)


def test_step_past_next_brick():
    print("check that a step landing beyond the next brick (30.0) retires with flag 2")
    assert end_rule(along(0, 2 * SPAN), 9, 1, 0, UP)[:2] == (RETIRE, FLAG_FACE)
    assert end_rule(along(0, -SPAN - 1), 9, 2, 0, DOWN)[:2] == (RETIRE, FLAG_FACE)


def test_last_sample_comes_first():
    print("check that n = 1 retires with flag 1 even when the step leaves the brick")
    assert end_rule(along(0, SPAN), 1, 0, 0, UP) == (RETIRE, FLAG_NO_SAMPLES, None, None)
    assert end_rule(along(0, INSIDE), 1, 0, 0, UP) == (RETIRE, FLAG_NO_SAMPLES, None, None)


def one_ray_job(axis, direction, tile, start, step, count):
    descriptors = [[] for _ in range(4)]
    descriptors[tile].append(descriptor_words(start, step, count, 42))
    bricks = [[1] * 4096 for _ in range(4)]
    return run_job(Job(FORWARD, axis, direction, descriptors, bricks))


def test_ray_through_all_four_tiles():
    print("check a ray from x = 0.5 with step 1.0: 15 samples in each tile, flags 1, 1, 1 and 4")
    result = one_ray_job(0, UP, 0, (VOXEL // 2, INSIDE, INSIDE), (VOXEL, 0, 0), 100)
    assert [(s.tile, s.samples, s.flags) for s in result.segments] == \
        [(0, 15, 1), (1, 15, 1), (2, 15, 1), (3, 15, 4)]
    assert result.samples == [15, 15, 15, 15]
    assert result.detector[42] == 60


def test_ray_down_the_chain():
    print("check a ray from tile 3 going down on z with step -2.0: 8, 7, 8 and 7 samples, then the chain end")
    result = one_ray_job(2, DOWN, 3, (INSIDE, INSIDE, 14 * VOXEL), (0, 0, -2 * VOXEL), 4095)
    assert [(s.tile, s.samples, s.flags) for s in result.segments] == \
        [(3, 8, 1), (2, 7, 1), (1, 8, 1), (0, 7, 4)]


def test_ray_against_the_chain():
    print("check a ray moving down in an up job: it retires at its own face with 0xC and never hands over")
    result = one_ray_job(1, UP, 2, (INSIDE, 2 * VOXEL, INSIDE), (0, -VOXEL // 2, 0), 50)
    assert [(s.tile, s.samples, s.flags) for s in result.segments] == [(2, 5, 0xC)]


def test_two_faces_in_a_job():
    print("check a ray leaving tile 1 through x and y in one step: 2 samples, flag 4, no handoff")
    result = one_ray_job(0, UP, 1, (14 * VOXEL, 14 * VOXEL, INSIDE), (VOXEL // 2, VOXEL // 2, 0), 10)
    assert [(s.tile, s.samples, s.flags) for s in result.segments] == [(1, 2, 4)]
    assert result.samples == [0, 2, 0, 0]


def test_partial_sums_per_segment():
    print("check that each segment sends its own partial sum and the pixel adds them modulo 2^32")
    descriptors = [[descriptor_words((14 * VOXEL, INSIDE, INSIDE), (VOXEL // 2, 0, 0), 4, 7)], [], [], []]
    bricks = [[-3] * 4096, [-2**15] * 4096, [0] * 4096, [0] * 4096]
    result = run_job(Job(FORWARD, 0, UP, descriptors, bricks))
    assert [(s.tile, s.samples, s.sum) for s in result.segments] == [(0, 2, 2**32 - 6), (1, 2, 2**32 - 2**16)]
    assert result.detector[7] == (2**32 - 6 - 2**16) % 2**32


def test_pixel_sum_wraps():
    print("check that a pixel sum of 33 rays of 4095 samples of 32767 wraps modulo 2^32")
    ray = descriptor_words((INSIDE, INSIDE, INSIDE), (0, 0, 0), 4095, 5)
    bricks = [[32767] * 4096 for _ in range(4)]
    result = run_job(Job(FORWARD, 0, UP, [[ray] * 33, [], [], []], bricks))
    total = 33 * 4095 * 32767
    assert total > 2**32
    assert result.detector[5] == total % 2**32
