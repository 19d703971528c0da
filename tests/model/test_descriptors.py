# Descriptor conversion and ray state tests

from jfp_model import (SPAN, VOXEL, RayState, beat_to_words, convert_descriptor, descriptor_words, pack_ray_state,
                       unpack_ray_state, words_to_beat)

GOOD = [5 * VOXEL, 6 * VOXEL, 7 * VOXEL, 0x100, 0, 0, 9 << 16 | 33, 0x1234]


def with_word(index, value):
    words = list(GOOD)
    words[index] = value
    return words


def test_drop_rules():
    print("check the drops: count 0, a position below 0 or at 15.0 on any axis, but not 983039 or count 4095")
    assert convert_descriptor(GOOD) is not None
    assert convert_descriptor(with_word(6, 0 << 16 | 33)) is None
    for axis in range(3):
        assert convert_descriptor(with_word(axis, 0xFFFFFFFF)) is None
        assert convert_descriptor(with_word(axis, SPAN)) is None
        assert convert_descriptor(with_word(axis, 20 * VOXEL)) is None
        assert convert_descriptor(with_word(axis, SPAN - 1)).position[axis] == SPAN - 1
        assert convert_descriptor(with_word(axis, 0)).position[axis] == 0
    assert convert_descriptor(with_word(6, 4095 << 16)).count == 4095


def test_position_range_uses_the_whole_word():
    print("check that a position word of 0x01000000 is dropped although its low 24 bits are 0")
    assert convert_descriptor(with_word(0, 0x01000000)) is None


def test_conversion_keeps_low_bits():
    print("check that steps keep their low 24 bits and that the ignored word 6 bits do nothing")
    state = convert_descriptor(with_word(3, 0xAB000100))
    assert state.step[0] == 0x100
    state = convert_descriptor(with_word(4, 0x00FFFF00))
    assert state.step[1] == -0x100
    state = convert_descriptor(with_word(6, 0xF123F456))
    assert (state.count, state.pixel) == (0x123, 0x456)
    state = convert_descriptor(with_word(7, 0xFFFF8000))
    assert state.value == -32768


def test_descriptor_beat_words():
    print("check that word i of a descriptor sits at bits 32i+31 to 32i of the beat")
    words = descriptor_words((1, 2, 3), (-1, 0, 5), 10, 4095, -2)
    beat = words_to_beat(words)
    assert (beat >> 96) & 0xFFFFFFFF == 0xFFFFFFFF
    assert (beat >> 192) & 0xFFFFFFFF == 10 << 16 | 4095
    assert beat >> 224 == 0xFFFE
    assert beat_to_words(beat) == words


def test_ray_state_fields():
    print("check the 192-bit ray state field positions and a round trip")
    state = RayState(position=(1, SPAN - 1, 0), step=(-1, 0x7FFFFF, -0x800000), count=4095, pixel=0xABC,
                     value=-32768)
    bits = pack_ray_state(state)
    assert bits & 0xFFFFFF == 1
    assert (bits >> 72) & 0xFFFFFF == 0xFFFFFF
    assert (bits >> 144) & 0xFFF == 0xABC
    assert (bits >> 156) & 0xFFF == 4095
    assert (bits >> 168) & 0xFFFF == 0x8000
    assert bits >> 184 == 0
    assert unpack_ray_state(bits) == state
