# Weight and sample arithmetic tests

from jfp_model import (BRICK_VOXELS, contributions, corner_weight, forward_sample, saturate16, sample_taps,
                       voxel_index)

OFFSETS = [(dx, dy, dz) for dz in (0, 1) for dy in (0, 1) for dx in (0, 1)]

# (dx, dy, dz): weight for fractions (100, 200, 300), worked out by hand
WEIGHTS_100_200_300 = {(0, 0, 0): 103, (0, 0, 1): 147, (1, 0, 0): 24, (1, 0, 1): 35,
                       (0, 1, 0): 66, (0, 1, 1): 93, (1, 1, 0): 16, (1, 1, 1): 22}


def position(base, fractions, low=0):
    return tuple(b << 16 | f << 7 | low for b, f in zip(base, fractions))


def test_weights_by_hand():
    print("check the two truncated weight levels for fractions (100, 200, 300) and their sum of 506")
    for offsets, weight in WEIGHTS_100_200_300.items():
        assert corner_weight((100, 200, 300), offsets) == weight, offsets
    assert sum(WEIGHTS_100_200_300.values()) == 506


def test_weight_sums():
    print("check the weight sums: 512 at a voxel and at the cube centre, 509 one step off, never above 512")
    assert [corner_weight((0, 0, 0), o) for o in OFFSETS] == [512, 0, 0, 0, 0, 0, 0, 0]
    assert [corner_weight((256, 256, 256), o) for o in OFFSETS] == [64] * 8
    assert corner_weight((1, 1, 1), (0, 0, 0)) == 509
    assert sum(corner_weight((1, 1, 1), o) for o in OFFSETS) == 509
    assert sum(corner_weight((511, 511, 511), o) for o in OFFSETS) == 509
    for f in range(0, 512, 7):
        fractions = (f, (f * 3) % 512, (f * 5) % 512)
        assert sum(corner_weight(fractions, o) for o in OFFSETS) <= 512


def test_sample_at_exact_voxel():
    print("check that a sample on a voxel returns that voxel, also with low position bits set")
    brick = [0] * BRICK_VOXELS
    brick[voxel_index(5, 6, 7)] = -12345
    brick[voxel_index(6, 6, 7)] = 999
    assert forward_sample(brick, position((5, 6, 7), (0, 0, 0), low=127)) == -12345
    assert forward_sample(brick, position((6, 6, 7), (0, 0, 0))) == 999


def test_sample_by_hand():
    print("check a sample with fractions (100, 200, 300) against the hand sum 1189000 >> 9 = 2322")
    corners = {(0, 0, 0): 1000, (1, 0, 0): -2000, (0, 1, 0): 3000, (1, 1, 0): -4000,
               (0, 0, 1): 5000, (1, 0, 1): -6000, (0, 1, 1): 7000, (1, 1, 1): -8000}
    base = (13, 14, 0)
    brick = [0] * BRICK_VOXELS
    for (dx, dy, dz), value in corners.items():
        brick[voxel_index(base[0] + dx, base[1] + dy, base[2] + dz)] = value
    assert forward_sample(brick, position(base, (100, 200, 300), low=99)) == 2322


def test_sample_floor():
    print("check that the sample shift floors toward minus infinity: -256 >> 9 is -1")
    brick = [0] * BRICK_VOXELS
    brick[voxel_index(2, 3, 4)] = -1
    assert forward_sample(brick, position((2, 3, 4), (256, 0, 0))) == -1
    brick[voxel_index(2, 3, 4)] = 1
    assert forward_sample(brick, position((2, 3, 4), (256, 0, 0))) == 0


def test_contributions_by_hand():
    print("check backprojection contributions and their floor for values 1000 and -1000")
    taps = {voxel: c for voxel, c in contributions(1000, position((13, 14, 0), (100, 200, 300)))}
    assert taps[(13, 14, 0)] == 201
    assert taps[(14, 14, 0)] == 46
    taps = {voxel: c for voxel, c in contributions(-1000, position((13, 14, 0), (100, 200, 300)))}
    assert taps[(13, 14, 0)] == -202
    assert taps[(14, 14, 0)] == -47
    assert {c for _, c in contributions(-1, position((1, 1, 1), (1, 1, 1)))} == {-1, 0}
    assert max(c for _, c in contributions(32767, position((1, 1, 1), (0, 0, 0)))) == 32767
    assert min(c for _, c in contributions(-32768, position((1, 1, 1), (0, 0, 0)))) == -32768


def test_saturation():
    print("check the saturating 16-bit voxel update at both limits")
    assert saturate16(32000 + 1000) == 32767
    assert saturate16(-32000 - 1000) == -32768
    assert saturate16(32767 - 1) == 32766
    assert saturate16(-32768 + 0) == -32768


def test_same_weights_both_directions():
    print("check that forward and backprojection use the same eight weights")
    sample = position((3, 4, 5), (77, 300, 411), low=5)
    brick = [0] * BRICK_VOXELS
    for bank, voxel, weight in sample_taps(sample):
        brick[voxel_index(*voxel)] = 1 << 6
    total = sum(weight for _, _, weight in sample_taps(sample))
    assert forward_sample(brick, sample) == (total << 6) >> 9
    assert [c for _, c in contributions(512, sample)] == [w for _, _, w in sample_taps(sample)]
