# ============================================================================
# test_plb_model.py
# Unit tests of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plb_model as model

FAR = (60000, 60000, 60000)


def cluster(*atoms):
    return [tuple(atom) for atom in atoms]

# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------


def test_quantize_box():
    atoms = cluster((0, 256, 65535), (511, 257, 65280), *[(300, 300, 65400)] * 6)
    # x: 0 and 511 give steps 0 and 2; y: 256 and 300 give 1 and 2;
    # z: 65280 and 65535 give 255 and 256, which saturates to 255.
    assert model.quantize_box(atoms) == (0, 2, 1, 2, 255, 255)


def test_beat_layout():
    atoms = [(0, 0, 0)] * 8
    atoms[0] = (0x1234, 0x5678, 0x9ABC)
    atoms[3] = (0, 0xBEEF, 0)
    atoms[7] = (0, 0, 0xCAFE)
    beat = model.make_beat(0x1ABC, atoms, iload=True, last=False, box=(1, 2, 3, 4, 5, 6), idle=3)
    data = model.encode_beat(beat)
    assert data & 0xFFFF == 0x1234
    assert (data >> 16) & 0xFFFF == 0x5678
    assert (data >> 32) & 0xFFFF == 0x9ABC
    assert (data >> 160) & 0xFFFF == 0xBEEF
    assert (data >> 368) & 0xFFFF == 0xCAFE
    assert (data >> 384) & 0x1FFF == 0x1ABC
    assert [(data >> low) & 0xFF for low in (397, 405, 413, 421, 429, 437)] == [1, 2, 3, 4, 5, 6]
    assert (data >> 445) & 1 == 1
    assert (data >> 446) & 1 == 0
    assert data >> 447 == 0

    line = model.beat_line(beat)
    assert len(line) == 132
    assert line.startswith("0003")
    assert model.parse_beat_line(line) == beat

# ----------------------------------------------------------------------------
# Prefilter
# ----------------------------------------------------------------------------


def test_prefilter():
    i_box = (10, 12, 10, 12, 10, 12)
    j_box = (15, 16, 5, 9, 11, 11)
    # Gaps 15-12 = 3 above, 10-9 = 1 below, 0 overlapping: 9 + 1 + 0.
    assert model.box_distance_squared(i_box, j_box) == 10
    assert model.prefilter_pass(i_box, j_box, 10)
    assert not model.prefilter_pass(i_box, j_box, 9)

    # Opposite corners: three gaps of 255
    assert model.box_distance_squared((0, 0, 0, 0, 0, 0), (255, 255, 255, 255, 255, 255)) == 195075
    assert model.box_distance_squared((255, 255, 255, 255, 255, 255), (0, 0, 0, 0, 0, 0)) == 195075

# ----------------------------------------------------------------------------
# Exact filter
# ----------------------------------------------------------------------------


def test_mask_diagonal():
    # i atom a at x = 1000a and j atom b at 1000b + 5: only a == b is 5 apart.
    i_beat = model.make_beat(3, [(1000 * atom, 0, 0) for atom in range(8)], iload=True)
    j_beat = model.make_beat(4, [(1000 * atom + 5, 0, 0) for atom in range(8)])
    assert model.exact_mask(i_beat, j_beat, 25) == 0x8040201008040201
    assert model.exact_mask(i_beat, j_beat, 24) == 0

    # The same atoms under the i index form a self pair, and the diagonal goes.
    self_beat = model.make_beat(3, j_beat.atoms)
    assert model.exact_mask(i_beat, self_beat, 25) == 0


def test_mask_self_pair():
    atoms = [(500, 500, 500)] * 8
    i_beat = model.make_beat(77, atoms, iload=True)
    # Rows 0 to 7 keep j atoms above the row: FE, FC, F8, ..., 80, 00.
    assert model.exact_mask(i_beat, model.make_beat(77, atoms), 0) == 0x0080C0E0F0F8FCFE
    assert model.exact_mask(i_beat, model.make_beat(78, atoms), 0) == 0xFFFFFFFFFFFFFFFF


def test_mask_wide_sums():
    i_beat = model.make_beat(1, [(0, 0, 0)] + [FAR] * 7, iload=True)
    # 65535^2 + 363^2 = 2^32 + 698, which is beyond any 32-bit cutoff.
    j_beat = model.make_beat(2, [(65535, 363, 0)] + [FAR] * 7)
    assert model.exact_mask(i_beat, j_beat, 0xFFFFFFFF) & 1 == 0
    # 3 * 65535^2 = 12,884,508,675
    corner = model.make_beat(2, [(65535, 65535, 65535)] + [FAR] * 7)
    assert model.distance_squared((0, 0, 0), (65535, 65535, 65535)) == 12884508675
    assert model.exact_mask(i_beat, corner, 0xFFFFFFFF) & 1 == 0
    # 3 * 37838^2 = 4,295,142,732 is beyond 2^32 - 1, and 3 * 37837^2 =
    # 4,294,915,707 is within it.
    assert model.exact_mask(i_beat, model.make_beat(2, [(37838,) * 3] + [FAR] * 7), 0xFFFFFFFF) & 1 == 0
    assert model.exact_mask(i_beat, model.make_beat(2, [(37837,) * 3] + [FAR] * 7), 0xFFFFFFFF) & 1 == 1

# ----------------------------------------------------------------------------
# Pair list and expander
# ----------------------------------------------------------------------------


def test_words():
    # i atom 5*8+2 = 42, j atom 9*8+7 = 79
    assert model.pair_word(5, 2, 9, 7) == 0x002A004F
    assert model.pair_word(8191, 7, 0, 0) == 0xFFFF0000
    assert model.split_word(0x002A004F) == (5, 2, 9, 7)
    # Bits 1 (row 0, j 1), 8 (row 1, j 0) and 63 (row 7, j 7), in that order
    mask = (1 << 1) | (1 << 8) | (1 << 63)
    assert model.mask_words(1, 2, mask) == [0x00080011, 0x00090010, 0x000F0017]


def test_meta_word():
    assert model.meta_word(3, 5) == 0x6005
    assert model.meta_word(7, 7) == 0x400E007


def test_replay_packing():
    # 8 words, then 3, then 6: beats of 8, 8 (3 + 5) and 1.
    entries = [(0, 1, 0xFF), (0, 2, 0x0700), (0, 3, 0x3F << 56)]
    beats = model.replay_beats(entries)
    assert [lanes for lanes, _ in beats] == [0xFF, 0xFF, 0x01]
    assert beats[0][1][0] == 0x00000008
    assert beats[1][1][:4] == [0x00010010, 0x00010011, 0x00010012, 0x00070018]
    assert beats[2][1] == [0x0007001D]
    assert model.replay_data([0x11111111, 0x22222222]) == 0x2222222211111111

# ----------------------------------------------------------------------------
# Chunk and error rules
# ----------------------------------------------------------------------------


def test_chunk_rules():
    near = [(1000, 1000, 1000)] * 8
    far = [(30000, 30000, 30000)] * 8
    i_beat = model.make_beat(10, near, iload=True)
    other_i = model.make_beat(11, near, iload=True)
    passing = model.make_beat(20, near)
    passing_last = model.make_beat(21, near, last=True)
    dropped = model.make_beat(22, far)
    dropped_last = model.make_beat(23, far, last=True)
    empty = model.make_beat(12, near, iload=True, last=True)

    tile = model.TileModel(16, 1 << 20)

    # Orphan, then a normal chunk that ends on a drop
    assert tile.step(passing).error == "orphan"
    assert tile.step(i_beat).entries == [(model.KIND_ILOAD, False)]
    outcome = tile.step(passing)
    assert outcome.tested and outcome.mask == 0xFFFFFFFFFFFFFFFF and len(outcome.words) == 64
    assert tile.step(dropped).entries == []
    assert tile.step(dropped_last).entries == [(model.KIND_END, True)]

    # i-load with a chunk open: end marker first, then the new chunk
    tile.step(i_beat)
    outcome = tile.step(other_i)
    assert outcome.error == "chunk"
    assert outcome.entries == [(model.KIND_END, True), (model.KIND_ILOAD, False)]
    assert tile.step(passing_last).entries == [(model.KIND_CAND, True)]

    # Empty chunk: nothing sent and no chunk opens
    assert tile.step(empty).entries == []
    assert tile.step(passing).error == "orphan"

    # Empty chunk while a chunk is open
    tile.step(i_beat)
    outcome = tile.step(empty)
    assert outcome.error == "chunk" and outcome.entries == [(model.KIND_END, True)]
    assert tile.open_chunk is None

    assert (tile.pairs, tile.masks, tile.errors, tile.end_markers) == (2, 2, 4, 3)

    # Drops count only candidates of an open chunk, the last one included
    assert tile.drops == 2
    tile.step(i_beat)
    tile.step(dropped)
    assert tile.step(dropped_last).entries == [(model.KIND_END, True)]
    tile.step(dropped)
    assert (tile.drops, tile.orphan_errors) == (4, 3)


def test_cut_segments():
    near = [(1000, 1000, 1000)] * 8
    beats = [
        model.make_beat(10, near, iload=True),
        model.make_beat(20, near),
        model.make_beat(21, near),
        model.make_beat(22, near, last=True),
        model.make_beat(11, near, iload=True),
        model.make_beat(23, near, last=True),
    ]
    # Disable after the second candidate: the chunk is cut, and the rest of
    # it arrives as an orphan before the next chunk.
    before, after = model.expected_with_cut(beats, "disable", 2, 3, 16, 1 << 20)
    assert before.required and before.cut
    assert before.stream.pairs == 1 and len(before.stream.words) == 64
    assert after.stream.errors == 1 and after.stream.pairs == 1
    assert before.stream.drops == 0 and after.stream.drops == 0
    assert model.words_by_pair(after.stream.words).keys() == {(11, 23)}

    # Reset at the same point: the words already accepted may be lost.
    before, after = model.expected_with_cut(beats, "reset", 2, 3, 16, 1 << 20)
    assert not before.required and not before.cut


def test_throughput_bound():
    near = [(1000, 1000, 1000)] * 8
    beats = [model.make_beat(10, near, iload=True)]
    beats += [model.make_beat(20 + number, near, last=number == 3) for number in range(4)]
    result = model.run_stream(beats, 16, 1 << 20)
    # 4 pairs of 16 filter cycles over 4 partitions is 16 cycles, and 256
    # words through a 16-lane merger is also 16.
    assert model.throughput_bound(beats, result) == (250.0, 16.0)


# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def test_case_files():
    # Every committed case read back through the model gives its own files.
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name for name in os.listdir(root) if os.path.isdir(os.path.join(root, name)))
    assert names
    for name in names:
        folder = os.path.join(root, name)
        lines = read_hex(os.path.join(folder, "beats.hex"))
        assert all(len(line) == 132 for line in lines)
        beats = [model.parse_beat_line(line) for line in lines]
        info = [int(value, 16) for value in read_hex(os.path.join(folder, "info.hex"))]
        result = model.run_stream(beats, info[2], info[3])
        assert info == [len(beats), len(result.words), info[2], info[3], result.pairs, result.masks, result.errors, 0, result.drops]
        assert [int(value, 16) for value in read_hex(os.path.join(folder, "words.hex"))] == result.words
        assert [int(value, 16) for value in read_hex(os.path.join(folder, "beat_words.hex"))] == result.beat_words


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
