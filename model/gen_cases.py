# ============================================================================
# gen_cases.py
# Writes the testbench cases from the reference model
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import plb_model as model

# ----------------------------------------------------------------------------
# Units and cutoffs
# ----------------------------------------------------------------------------

# One coordinate unit is 1/1024 nm, so a box step is 0.25 nm.
UNITS_PER_NM = 1024
CLUSTER_SIZE = 410
GRID         = 20
ORIGIN       = 4096


def cutoffs(cutoff_nm):
    # The list cutoff is the smallest one that never drops a candidate
    # that the exact filter would pass.
    radius = int(cutoff_nm * UNITS_PER_NM)
    pair_cutoff = radius * radius
    list_cutoff = pair_cutoff // (model.BOX_STEP * model.BOX_STEP)
    return list_cutoff, pair_cutoff

# ----------------------------------------------------------------------------
# Liquid of clusters
# ----------------------------------------------------------------------------


class Liquid:
    def __init__(self, rng):
        self.atoms = {}
        for z in range(GRID):
            for y in range(GRID):
                for x in range(GRID):
                    cell = (x, y, z)
                    self.atoms[cell] = [
                        tuple(ORIGIN + CLUSTER_SIZE * position + rng.randrange(CLUSTER_SIZE) for position in cell)
                        for _ in range(model.ATOMS)
                    ]

    @staticmethod
    def index(cell):
        return (cell[2] * GRID + cell[1]) * GRID + cell[0]

    def beat(self, cell, iload=False, last=False, idle=0):
        return model.make_beat(self.index(cell), self.atoms[cell], iload=iload, last=last, idle=idle)

    @staticmethod
    def inside(cell):
        return all(0 <= position < GRID for position in cell)

    def neighbours(self, cell, reach):
        cells = []
        for dz in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for dx in range(-reach, reach + 1):
                    other = (cell[0] + dx, cell[1] + dy, cell[2] + dz)
                    if other != cell and self.inside(other):
                        cells.append(other)
        return cells


def interior_cells(rng, margin):
    cells = [
        (x, y, z)
        for z in range(margin, GRID - margin)
        for y in range(margin, GRID - margin)
        for x in range(margin, GRID - margin)
    ]
    rng.shuffle(cells)
    return cells


def chunk_beats(liquid, i_cell, chunks, gaps=None):
    # One i-load opens each chunk and the chunk's final candidate carries last.
    beats = []
    for number, chunk in enumerate(chunks):
        idle = gaps[number] if gaps else 0
        beats.append(liquid.beat(i_cell, iload=True, idle=idle))
        for position, j_cell in enumerate(chunk):
            beats.append(liquid.beat(j_cell, last=position == len(chunk) - 1))
    return beats


def split_list(cells, sizes):
    chunks = []
    start = 0
    for size in sizes:
        chunks.append(cells[start:start + size])
        start += size
    assert start == len(cells)
    return chunks


def fixed_sizes(count, size):
    return [size] * (count // size) + ([count % size] if count % size else [])


def random_sizes(rng, count):
    sizes = []
    while count:
        size = min(count, rng.randint(1, model.MAX_CHUNK))
        sizes.append(size)
        count -= size
    return sizes

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


def case_workload():
    rng = random.Random(1001)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    tile = model.TileModel(list_cutoff, pair_cutoff)
    beats = []

    # The producer's coarse search sends cells within four cells, and about
    # half of them pass the prefilter. The self pair leads each list.
    for i_cell in interior_cells(rng, 4):
        if tile.pairs >= 6000:
            break
        length = rng.randint(8, 48)
        others = sorted(rng.sample(liquid.neighbours(i_cell, 4), length - 1), key=Liquid.index)
        cells = [i_cell] + others
        new_beats = chunk_beats(liquid, i_cell, split_list(cells, fixed_sizes(length, model.MAX_CHUNK)))
        for beat in new_beats:
            tile.step(beat)
        beats += new_beats
    return beats, list_cutoff, pair_cutoff


def case_dense():
    rng = random.Random(1002)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    beats = []

    # Nearest cells only, so almost every atom pair is within the cutoff.
    for i_cell in interior_cells(rng, 1)[:24]:
        cells = sorted(liquid.neighbours(i_cell, 1), key=Liquid.index)
        length = rng.randint(16, len(cells))
        cells = sorted(rng.sample(cells, length), key=Liquid.index)
        beats += chunk_beats(liquid, i_cell, split_list(cells, fixed_sizes(length, model.MAX_CHUNK)))
    return beats, list_cutoff, pair_cutoff


def sparse_partner(liquid, rng, i_cell, list_cutoff, pair_cutoff):
    i_beat = liquid.beat(i_cell, iload=True)
    candidates = liquid.neighbours(i_cell, 3)
    rng.shuffle(candidates)
    for j_cell in candidates:
        j_beat = liquid.beat(j_cell)
        if not model.prefilter_pass(i_beat.box, j_beat.box, list_cutoff):
            continue
        bits = bin(model.exact_mask(i_beat, j_beat, pair_cutoff)).count("1")
        if 1 <= bits <= 4:
            return j_cell
    return None


def case_swap():
    rng = random.Random(1003)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    beats = []

    # 2,400 chunks of one candidate with a sparse mask give each partition
    # about 600 pairs, so both of its buffers fill to 256 and it swaps back.
    chunks = 0
    for i_cell in interior_cells(rng, 3):
        if chunks == 2400:
            break
        j_cell = sparse_partner(liquid, rng, i_cell, list_cutoff, pair_cutoff)
        if j_cell is None:
            continue
        beats += chunk_beats(liquid, i_cell, [[j_cell]])
        chunks += 1
    assert chunks == 2400
    return beats, list_cutoff, pair_cutoff


def case_mixed():
    rng = random.Random(1004)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(0.9)
    beats = []

    # Gaps before i-loads: mostly none or short, some long enough for the
    # partitions to go idle and close a buffer, a few longer than a replay.
    for i_cell in interior_cells(rng, 4)[:64]:
        length = rng.randint(4, 24)
        cells = sorted(rng.sample(liquid.neighbours(i_cell, 3), length), key=Liquid.index)
        sizes = random_sizes(rng, length)
        gaps = []
        for _ in sizes:
            draw = rng.random()
            if draw < 0.55:
                gaps.append(0)
            elif draw < 0.85:
                gaps.append(rng.randint(1, 30))
            elif draw < 0.98:
                gaps.append(rng.randint(60, 300))
            else:
                gaps.append(rng.randint(800, 1500))
        beats += chunk_beats(liquid, i_cell, split_list(cells, sizes), gaps)
    return beats, list_cutoff, pair_cutoff


def passes(liquid, i_box, j_cell, list_cutoff):
    return model.prefilter_pass(i_box, liquid.beat(j_cell).box, list_cutoff)


def case_lastdrop():
    rng = random.Random(1005)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    beats = []

    # Up to three candidates that pass, then one that fails and closes the
    # chunk, so every chunk ends on an end marker.
    for i_cell in interior_cells(rng, 4)[:400]:
        i_box = liquid.beat(i_cell, iload=True).box
        near = [cell for cell in liquid.neighbours(i_cell, 2) if passes(liquid, i_box, cell, list_cutoff)]
        far = [cell for cell in liquid.neighbours(i_cell, 4) if not passes(liquid, i_box, cell, list_cutoff)]
        passing = sorted(rng.sample(near, rng.randint(0, model.MAX_CHUNK - 1)), key=Liquid.index)
        beats += chunk_beats(liquid, i_cell, [passing + [rng.choice(far)]])
    return beats, list_cutoff, pair_cutoff


def case_errors():
    rng = random.Random(1006)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    cells = interior_cells(rng, 2)
    beats = []

    def i_cell_and_partners(count):
        i_cell = cells.pop()
        i_box = liquid.beat(i_cell, iload=True).box
        near = [cell for cell in liquid.neighbours(i_cell, 1) if passes(liquid, i_box, cell, list_cutoff)]
        return i_cell, sorted(rng.sample(near, count), key=Liquid.index)

    # Candidates before any chunk
    i_cell, partners = i_cell_and_partners(2)
    beats.append(liquid.beat(partners[0]))
    beats.append(liquid.beat(partners[1], last=True))

    # Normal chunk
    i_cell, partners = i_cell_and_partners(3)
    beats += chunk_beats(liquid, i_cell, [partners])

    # i-load with a chunk open, then the new chunk runs normally
    i_cell, partners = i_cell_and_partners(2)
    beats.append(liquid.beat(i_cell, iload=True, idle=3))
    beats.append(liquid.beat(partners[0]))
    beats.append(liquid.beat(partners[1]))
    i_cell, partners = i_cell_and_partners(2)
    beats += chunk_beats(liquid, i_cell, [partners])

    # i-load with a chunk open that holds only its i-load
    beats.append(liquid.beat(cells.pop(), iload=True))
    i_cell, partners = i_cell_and_partners(4)
    beats += chunk_beats(liquid, i_cell, [partners])

    # Empty chunk with no chunk open, then an orphan
    i_cell, partners = i_cell_and_partners(1)
    beats.append(liquid.beat(i_cell, iload=True, last=True, idle=5))
    beats.append(liquid.beat(partners[0], last=True))

    # Empty chunk while a chunk is open: the open chunk is cut, none opens
    i_cell, partners = i_cell_and_partners(3)
    beats.append(liquid.beat(i_cell, iload=True))
    beats.append(liquid.beat(partners[0]))
    beats.append(liquid.beat(cells.pop(), iload=True, last=True))
    beats.append(liquid.beat(partners[1]))
    beats.append(liquid.beat(partners[2], last=True))

    # Back-to-back bare i-loads; the last one's chunk then runs normally
    i_cell, partners = i_cell_and_partners(2)
    beats.append(liquid.beat(cells.pop(), iload=True))
    beats += chunk_beats(liquid, i_cell, [partners])
    beats.append(liquid.beat(cells.pop(), iload=True))
    i_cell, partners = i_cell_and_partners(2)
    beats.append(liquid.beat(i_cell, iload=True, idle=7))
    beats.append(liquid.beat(partners[0]))
    beats.append(liquid.beat(partners[1], last=True))

    # Orphan with last straight after a closed chunk
    beats.append(liquid.beat(partners[0], last=True))

    # Closing chunk at both cutoffs' edges: a box gap of exactly the list
    # cutoff, with one atom pair at exactly the pair cutoff and one just
    # beyond it, then a box gap one step too far.
    i_atoms = box_block((20, 30, 40), (21, 31, 41), rng)
    edge = 21 * model.BOX_STEP
    radius = math.isqrt(pair_cutoff)
    assert radius * radius == pair_cutoff and radius * radius == list_cutoff * model.BOX_STEP ** 2
    i_atoms = [(min(x, edge - 7), y, z) for x, y, z in i_atoms]
    i_atoms[0] = (edge, 30 * model.BOX_STEP + 100, 40 * model.BOX_STEP + 100)
    j_atoms = [(edge + radius + rng.randrange(200), y, z) for _, y, z in box_block((0, 30, 40), (1, 31, 41), rng)]
    j_atoms[0] = (edge + radius, i_atoms[0][1], i_atoms[0][2])
    j_atoms[1] = (edge + radius, i_atoms[0][1] + 1, i_atoms[0][2])
    far_atoms = [(x, y + 2 * model.BOX_STEP, z) for x, y, z in j_atoms]
    beats.append(model.make_beat(8000, i_atoms, iload=True))
    beats.append(model.make_beat(8001, j_atoms))
    beats.append(model.make_beat(8002, far_atoms, last=True))
    return beats, list_cutoff, pair_cutoff

# ----------------------------------------------------------------------------
# Boundary case
# ----------------------------------------------------------------------------


def ceil_sqrt(value):
    root = math.isqrt(value)
    return root if root * root == value else root + 1


def three_squares(total, limits, minimum=0):
    # A deterministic split of total into three squares, largest first, then
    # placed on the axes so that each stays within its limit.
    for first in range(min(max(limits), math.isqrt(total)), ceil_sqrt(-(-total // 3)) - 1, -1):
        rest = total - first * first
        for second in range(min(first, math.isqrt(rest)), ceil_sqrt(-(-rest // 2)) - 1, -1):
            third_squared = rest - second * second
            third = math.isqrt(third_squared)
            if third * third != third_squared or third < minimum:
                continue
            for order in ((first, second, third), (second, first, third), (third, second, first),
                          (first, third, second), (second, third, first), (third, first, second)):
                if all(value <= limit for value, limit in zip(order, limits)):
                    return order
    return None


def boundary_list_cutoff():
    # The smallest value from 140,000 up that can be met exactly, and missed
    # by one, in every direction used below (all gaps nonzero).
    value = 140000
    while True:
        fits = all(
            three_squares(total, limits, 1) is not None
            for total in (value, value + 1)
            for limits in ((253, 253, 253), (253, 253, 126))
        )
        if fits:
            return value
        value += 1


def box_block(low_steps, high_steps, rng):
    # Atoms whose box is exactly [low, high] in steps on each axis. A high
    # step of 255 puts one atom at 65535, whose box maximum saturates.
    bounds = []
    for low_step, high_step in zip(low_steps, high_steps):
        low = low_step * model.BOX_STEP
        high = model.COORD_MAX if high_step == model.BOX_MAX else high_step * model.BOX_STEP
        bounds.append((low, high))
    atoms = [[rng.randint(low, high) for low, high in bounds] for _ in range(model.ATOMS)]
    atoms[0] = [low for low, _ in bounds]
    atoms[1] = [high for _, high in bounds]
    atoms = [tuple(atom) for atom in atoms]
    assert model.quantize_box(atoms) == tuple(value for pair in zip(low_steps, high_steps) for value in pair)
    return atoms


def case_boundary():
    rng = random.Random(1007)
    pair_cutoff = 0xC0000002
    list_cutoff = boundary_list_cutoff()
    top = model.COORD_MAX
    beats = []
    next_index = iter(range(100, 8000, 37))

    def beat(index, atoms, iload=False, last=False):
        return model.make_beat(index, atoms, iload=iload, last=last)

    # Self pairs and extreme cluster indices
    middle = [(30000 + rng.randrange(300), 30000 + rng.randrange(300), 30000 + rng.randrange(300)) for _ in range(8)]
    beats.append(beat(8191, middle, iload=True))
    beats.append(beat(8191, middle))
    beats.append(beat(0, middle))
    beats.append(beat(next(next_index), [(x + 40, y, z) for x, y, z in middle], last=True))

    shifted = middle[:4] + [(top, top, top), (0, 0, 0), (top, 0, top), (0, top, 0)]
    beats.append(beat(4096, middle, iload=True))
    beats.append(beat(4096, shifted, last=True))

    # Prefilter boundary above the i box, from a cluster near 0
    low_atoms = box_block((0, 0, 0), (1, 1, 1), rng)
    i_index = next(next_index)
    beats.append(beat(i_index, low_atoms, iload=True))
    for total, last in ((list_cutoff, False), (list_cutoff + 1, False), (list_cutoff, False), (list_cutoff + 1, True)):
        gaps = three_squares(total, (253, 253, 253), 1)
        low = [1 + gap for gap in gaps]
        high = [step + 1 for step in low]
        beats.append(beat(next(next_index), box_block(low, high, rng), last=last))
    beats.append(beat(i_index, low_atoms, iload=True))
    beats.append(beat(next(next_index), box_block((0, 0, 0), (1, 1, 1), rng), last=True))

    # Top quantization step: the i box maximum saturates at 255
    top_atoms = [(top - rng.randrange(255), top - rng.randrange(255), top - rng.randrange(255)) for _ in range(8)]
    top_atoms[0] = (top, top, top)
    top_atoms[1] = (65281, 65281, 65281)
    i_index = next(next_index)
    beats.append(beat(i_index, top_atoms, iload=True))
    beats.append(beat(next(next_index), [(x - 7, y - 11, z - 13) for x, y, z in top_atoms]))
    for total in (list_cutoff, list_cutoff + 1):
        gaps = three_squares(total, (253, 253, 253), 1)
        high = [255 - gap for gap in gaps]
        low = [step - 1 for step in high]
        beats.append(beat(next(next_index), box_block(low, high, rng)))
    beats.append(beat(next(next_index), box_block((0, 0, 0), (1, 1, 1), rng), last=True))
    beats.append(beat(i_index, top_atoms, iload=True))
    beats.append(beat(next(next_index), [(x - 300, y - 500, z - 700) for x, y, z in top_atoms]))
    beats.append(beat(i_index, top_atoms, last=True))

    # Gaps in both directions from an i box with one axis in the top step
    mixed_atoms = box_block((0, 255, 128), (1, 255, 129), rng)
    for z_sign in (1, -1):
        beats.append(beat(next(next_index), mixed_atoms, iload=True))
        for total, last in ((list_cutoff, False), (list_cutoff + 1, True)):
            gaps = three_squares(total, (253, 253, 126), 1)
            x_low = 1 + gaps[0]
            y_high = 255 - gaps[1]
            z_low = 129 + gaps[2] if z_sign > 0 else 127 - gaps[2]
            low = (x_low, y_high - 1, z_low)
            high = (x_low + 1, y_high, z_low + 1)
            beats.append(beat(next(next_index), box_block(low, high, rng), last=last))

    # Pair cutoff equality and sums beyond 32 bits, from an i atom at 0
    # and, mirrored, from one at the top corner.
    distances = [
        pair_cutoff,
        pair_cutoff + 1,
        (1 << 32) + 698,
        (1 << 33) + 2,
        None,
        pair_cutoff - 1,
        0,
        (1 << 32) + pair_cutoff,
    ]
    offsets = []
    for total in distances:
        if total is None:
            offsets.append((top, top, top))
        else:
            offsets.append(three_squares(total, (top, top, top)))
    for corner, sign in ((0, 1), (top, -1)):
        i_atoms = [(corner, corner, corner)] * 4 + [
            (corner + sign * 1, corner, corner),
            (corner, corner + sign * 2, corner),
            (corner + sign * 3, corner + sign * 3, corner),
            (corner + sign * 5, corner + sign * 5, corner + sign * 5),
        ]
        j_atoms = [tuple(corner + sign * offset for offset in triple) for triple in offsets]
        i_index = 0 if corner == 0 else 8190
        beats.append(beat(i_index, i_atoms, iload=True))
        beats.append(beat(8191 if corner == 0 else 1, j_atoms, last=True))

    # Identical clusters near 0 under different indices
    zero_atoms = [(rng.randrange(200), rng.randrange(200), rng.randrange(200)) for _ in range(8)]
    zero_atoms[0] = (0, 0, 0)
    i_index = next(next_index)
    beats.append(beat(i_index, zero_atoms, iload=True))
    beats.append(beat(next(next_index), zero_atoms))
    beats.append(beat(i_index, zero_atoms, last=True))
    return beats, list_cutoff, pair_cutoff


def case_small():
    rng = random.Random(1008)
    liquid = Liquid(rng)
    list_cutoff, pair_cutoff = cutoffs(1.0)
    beats = []
    for number, i_cell in enumerate(interior_cells(rng, 3)[:6]):
        length = 1 + number % model.MAX_CHUNK
        cells = sorted(rng.sample(liquid.neighbours(i_cell, 3), length), key=Liquid.index)
        beats += chunk_beats(liquid, i_cell, [cells], [number % 3])
    return beats, list_cutoff, pair_cutoff


CASES = {
    "workload": case_workload,
    "dense":    case_dense,
    "swap":     case_swap,
    "mixed":    case_mixed,
    "lastdrop": case_lastdrop,
    "errors":   case_errors,
    "boundary": case_boundary,
    "small":    case_small,
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def chunk_shapes(beats, result):
    # Candidates offered in each chunk, and whether its last one passed
    shapes = []
    for beat, outcome in zip(beats, result.outcomes):
        if beat.iload and not beat.last:
            shapes.append([0, False])
        elif not beat.iload and outcome.i_index >= 0:
            shapes[-1][0] += 1
            shapes[-1][1] = outcome.tested
    return shapes


def check_case(name, beats, result):
    # The testbench orders words by cluster pair, so a case never repeats one.
    seen = set()
    for outcome in result.outcomes:
        for word in outcome.words[:1]:
            i_index, _, j_index, _ = model.split_word(word)
            assert (i_index, j_index) not in seen, "%s repeats cluster pair %d %d" % (name, i_index, j_index)
            seen.add((i_index, j_index))

    for beat in beats:
        assert model.encode_beat(beat) >> model.RESERVED_LSB == 0
    assert result.words, name
    assert sum(1 + beat.idle for beat in beats) <= 25000, name
    assert beats[-1].last and not beats[-1].iload, name

    shapes = chunk_shapes(beats, result)
    tested = [outcome for outcome in result.outcomes if outcome.tested]
    if name != "errors":
        assert result.errors == 0, name
        assert all(1 <= size <= model.MAX_CHUNK for size, _ in shapes), name
    if name == "workload":
        assert all(beat.idle == 0 for beat in beats)
        assert 0.4 <= len(tested) / sum(size for size, _ in shapes) <= 0.6
        assert result.pairs >= 6000
    if name == "dense":
        assert sum(bin(outcome.mask).count("1") for outcome in tested) >= 48 * len(tested)
    if name == "swap":
        assert len(shapes) > 1200 and all(size == 1 for size, _ in shapes)
        assert all(outcome.mask for outcome in tested) and len(tested) == len(shapes)
    if name == "mixed":
        assert {size for size, _ in shapes} == set(range(1, model.MAX_CHUNK + 1))
        assert all(beat.iload or beat.idle == 0 for beat in beats)
    if name == "lastdrop":
        assert not any(passed for _, passed in shapes)
        assert result.drops >= len(shapes)
    if name == "errors":
        kinds = [outcome.error for outcome in result.outcomes]
        assert "chunk" in kinds and "orphan" in kinds
        assert any(beat.iload and beat.last for beat in beats)


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(root, name, beats, list_cutoff, pair_cutoff):
    result = model.run_stream(beats, list_cutoff, pair_cutoff)
    check_case(name, beats, result)
    words = result.words
    info = [
        len(beats),
        len(words),
        list_cutoff,
        pair_cutoff,
        result.pairs,
        result.masks,
        result.errors,
        result.cuts,
        result.drops,
    ]
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "beats.hex"), [model.beat_line(beat) for beat in beats])
    write_lines(os.path.join(directory, "words.hex"), ["%08x" % word for word in words])
    write_lines(os.path.join(directory, "beat_words.hex"), ["%08x" % count for count in result.beat_words])
    write_lines(os.path.join(directory, "info.hex"), ["%08x" % (value & 0xFFFFFFFF) for value in info])
    return result


def summary_line(name, beats, result):
    stream_cycles = sum(1 + beat.idle for beat in beats)
    offered = sum(1 for outcome in result.outcomes if outcome.i_index >= 0)
    tested = [outcome for outcome in result.outcomes if outcome.tested]
    bits = sum(bin(outcome.mask).count("1") for outcome in tested)
    bound, cycles = model.throughput_bound(beats, result)
    return "%-9s %6d %7d %7d %6d %6d %6d %4d %5.1f %5.1f %6.0f %6.1f" % (
        name,
        len(beats),
        stream_cycles,
        len(result.words),
        result.pairs,
        result.masks,
        result.drops,
        result.errors,
        100.0 * result.pairs / offered if offered else 0.0,
        bits / len(tested) if tested else 0.0,
        cycles,
        bound,
    )


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    default_out = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default_out)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    print("%-9s %6s %7s %7s %6s %6s %6s %4s %5s %5s %6s %6s" % (
        "case", "beats", "stream", "words", "pairs", "masks", "drops", "err", "pass%", "bits", "cycles", "bound"))
    total_words = 0
    for name in arguments.cases:
        beats, list_cutoff, pair_cutoff = CASES[name]()
        result = write_case(arguments.out, name, beats, list_cutoff, pair_cutoff)
        total_words += len(result.words)
        print(summary_line(name, beats, result))
    print("words in all cases: %d" % total_words)
    assert total_words <= 200000


if __name__ == "__main__":
    main()
