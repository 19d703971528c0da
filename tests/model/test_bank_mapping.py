# Bank mapping and brick layout tests

import pytest

from jfp_model import (BRICK_VOXELS, bank_address, beats_to_brick, brick_to_beats, corner_offsets, sample_taps,
                       voxel_index)

# bank: (voxel, word, half), worked out by hand from the bank mapping
BASE_13_14_0 = {
    0: ((14, 14, 0), 31, 1), 1: ((13, 14, 0), 31, 0), 2: ((14, 15, 0), 31, 1), 3: ((13, 15, 0), 31, 0),
    4: ((14, 14, 1), 31, 1), 5: ((13, 14, 1), 31, 0), 6: ((14, 15, 1), 31, 1), 7: ((13, 15, 1), 31, 0),
}
BASE_1_3_5 = {
    0: ((2, 4, 6), 104, 1), 1: ((1, 4, 6), 104, 0), 2: ((2, 3, 6), 100, 1), 3: ((1, 3, 6), 100, 0),
    4: ((2, 4, 5), 72, 1), 5: ((1, 4, 5), 72, 0), 6: ((2, 3, 5), 68, 1), 7: ((1, 3, 5), 68, 0),
}
BASE_2_4_6 = {
    0: ((2, 4, 6), 104, 1), 1: ((3, 4, 6), 104, 1), 2: ((2, 5, 6), 104, 1), 3: ((3, 5, 6), 104, 1),
    4: ((2, 4, 7), 104, 1), 5: ((3, 4, 7), 104, 1), 6: ((2, 5, 7), 104, 1), 7: ((3, 5, 7), 104, 1),
}
BASE_14_14_14 = {
    0: ((14, 14, 14), 255, 1), 1: ((15, 14, 14), 255, 1), 2: ((14, 15, 14), 255, 1), 3: ((15, 15, 14), 255, 1),
    4: ((14, 14, 15), 255, 1), 5: ((15, 14, 15), 255, 1), 6: ((14, 15, 15), 255, 1), 7: ((15, 15, 15), 255, 1),
}


@pytest.mark.parametrize("base, table", [((13, 14, 0), BASE_13_14_0), ((1, 3, 5), BASE_1_3_5),
                                         ((2, 4, 6), BASE_2_4_6), ((14, 14, 14), BASE_14_14_14)])
def test_neighbourhood_table(base, table):
    print(f"check the bank, word and half of every corner for base {base} against the hand table")
    position = tuple(b << 16 | 0x4321 for b in base)
    taps = sample_taps(position)
    for bank, voxel, _ in taps:
        expected_voxel, word, half = table[bank]
        assert voxel == expected_voxel, f"bank {bank}"
        assert bank_address(*voxel) == (bank, word, half), f"bank {bank}"
    assert sorted(bank for bank, _, _ in taps) == list(range(8))


def test_every_base_reads_each_bank_once():
    print("check that every base in [0, 14] reads each bank exactly once and keeps every corner in the brick")
    for x0 in range(15):
        for y0 in range(15):
            for z0 in range(15):
                voxels = set()
                for bank in range(8):
                    dx, dy, dz = corner_offsets((x0, y0, z0), bank)
                    voxel = (x0 + dx, y0 + dy, z0 + dz)
                    assert bank_address(*voxel)[0] == bank
                    assert max(voxel) <= 15
                    voxels.add(voxel)
                assert len(voxels) == 8


def test_bank_address_is_one_to_one():
    print("check that the 4096 voxels fill the 8 x 256 x 2 bank halves exactly once")
    seen = {bank_address(x, y, z) for x in range(16) for y in range(16) for z in range(16)}
    assert len(seen) == BRICK_VOXELS


def test_brick_layout_by_hand():
    print("check the beat and bit position of two voxels of one micro-block in the brick layout")
    brick = [0] * BRICK_VOXELS
    brick[voxel_index(5, 2, 3)] = 0x1234
    brick[voxel_index(6, 2, 3)] = -2
    beats = brick_to_beats(brick)
    assert beats[37] == 0x1234 << 160 | 0xFFFE << 144
    assert all(beat == 0 for k, beat in enumerate(beats) if k != 37)
    assert beats_to_brick(beats) == brick


def test_brick_layout_round_trip():
    print("check that a brick survives the brick layout and back")
    brick = [((i * 7919) % 65536) - 32768 for i in range(BRICK_VOXELS)]
    assert beats_to_brick(brick_to_beats(brick)) == brick
