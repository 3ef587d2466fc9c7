# ============================================================================
# plb_model.py
# Bit-exact reference model of the mask builder tile
# ============================================================================

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ATOMS           = 8
AXES            = 3
COORD_BITS      = 16
INDEX_BITS      = 13
BOX_BITS        = 8
BOX_STEP        = 256
FILTER_LANES    = 4
PARTITIONS      = 4
LIST_DEPTH      = 256
REPLAY_LANES    = 8
MERGE_LANES     = 16
MAX_CHUNK       = 4

LIST_CUTOFF_BITS = 18
PAIR_CUTOFF_BITS = 32
ERROR_COUNT_MAX  = 0xFFFF

KIND_CAND  = 0
KIND_ILOAD = 1
KIND_END   = 2

# Beat layout
INDEX_LSB    = 384
BOX_LSB      = 397
KIND_BIT     = 445
LAST_BIT     = 446
RESERVED_LSB = 447
BEAT_BITS    = 512
IDLE_BITS    = 16

COORD_MAX = (1 << COORD_BITS) - 1
INDEX_MAX = (1 << INDEX_BITS) - 1
BOX_MAX   = (1 << BOX_BITS) - 1

# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------


@dataclass
class Beat:
    iload: bool
    last: bool
    index: int
    atoms: list
    box: tuple
    idle: int = 0


def quantize_box(atoms):
    # The rounded-up maximum saturates at 255, so a cluster in the top step
    # still has a box that fits in eight bits.
    box = []
    for axis in range(AXES):
        values = [atom[axis] for atom in atoms]
        low = min(values) // BOX_STEP
        high = min(BOX_MAX, -(-max(values) // BOX_STEP))
        box.append(low)
        box.append(high)
    return tuple(box)


def make_beat(index, atoms, iload=False, last=False, idle=0, box=None):
    atoms = [tuple(atom) for atom in atoms]
    assert len(atoms) == ATOMS
    for atom in atoms:
        assert len(atom) == AXES
        for value in atom:
            assert 0 <= value <= COORD_MAX
    assert 0 <= index <= INDEX_MAX
    assert 0 <= idle < (1 << IDLE_BITS)
    if box is None:
        box = quantize_box(atoms)
    assert len(box) == 2 * AXES
    for value in box:
        assert 0 <= value <= BOX_MAX
    return Beat(iload, last, index, atoms, tuple(box), idle)


def encode_beat(beat):
    data = 0
    for atom_number, atom in enumerate(beat.atoms):
        for axis, value in enumerate(atom):
            data |= value << (COORD_BITS * (AXES * atom_number + axis))
    data |= beat.index << INDEX_LSB
    for position, value in enumerate(beat.box):
        data |= value << (BOX_LSB + BOX_BITS * position)
    data |= int(beat.iload) << KIND_BIT
    data |= int(beat.last) << LAST_BIT
    return data


def decode_beat(data, idle=0):
    atoms = []
    for atom_number in range(ATOMS):
        atom = []
        for axis in range(AXES):
            shift = COORD_BITS * (AXES * atom_number + axis)
            atom.append((data >> shift) & COORD_MAX)
        atoms.append(tuple(atom))
    index = (data >> INDEX_LSB) & INDEX_MAX
    box = tuple((data >> (BOX_LSB + BOX_BITS * position)) & BOX_MAX for position in range(2 * AXES))
    iload = bool((data >> KIND_BIT) & 1)
    last = bool((data >> LAST_BIT) & 1)
    return Beat(iload, last, index, atoms, box, idle)


def beat_line(beat):
    return "%0132x" % ((beat.idle << BEAT_BITS) | encode_beat(beat))


def parse_beat_line(line):
    value = int(line, 16)
    return decode_beat(value & ((1 << BEAT_BITS) - 1), value >> BEAT_BITS)

# ----------------------------------------------------------------------------
# Prefilter
# ----------------------------------------------------------------------------


def box_distance_squared(i_box, j_box):
    total = 0
    for axis in range(AXES):
        i_low, i_high = i_box[2 * axis], i_box[2 * axis + 1]
        j_low, j_high = j_box[2 * axis], j_box[2 * axis + 1]
        gap = max(0, j_low - i_high, i_low - j_high)
        total += gap * gap
    return total


def prefilter_pass(i_box, j_box, list_cutoff):
    return box_distance_squared(i_box, j_box) <= (list_cutoff & ((1 << LIST_CUTOFF_BITS) - 1))

# ----------------------------------------------------------------------------
# Exact filter
# ----------------------------------------------------------------------------


def distance_squared(i_atom, j_atom):
    return sum((i_atom[axis] - j_atom[axis]) ** 2 for axis in range(AXES))


def exact_mask(i_beat, j_beat, pair_cutoff):
    # Bit 8*ia+ja. In a self pair only bits with j atom above i atom stay.
    cutoff = pair_cutoff & ((1 << PAIR_CUTOFF_BITS) - 1)
    self_pair = i_beat.index == j_beat.index
    mask = 0
    for i_atom in range(ATOMS):
        for j_atom in range(ATOMS):
            if self_pair and j_atom <= i_atom:
                continue
            if distance_squared(i_beat.atoms[i_atom], j_beat.atoms[j_atom]) <= cutoff:
                mask |= 1 << (ATOMS * i_atom + j_atom)
    return mask


def filter_cycles(lanes=FILTER_LANES):
    return -(-ATOMS * ATOMS // lanes)

# ----------------------------------------------------------------------------
# Pair list and expander
# ----------------------------------------------------------------------------


def pair_word(i_index, i_atom, j_index, j_atom):
    return ((i_index * ATOMS + i_atom) << 16) | (j_index * ATOMS + j_atom)


def split_word(word):
    i_number = word >> 16
    j_number = word & 0xFFFF
    return i_number // ATOMS, i_number % ATOMS, j_number // ATOMS, j_number % ATOMS


def meta_word(i_index, j_index):
    return j_index | (i_index << INDEX_BITS) | (int(i_index == j_index) << (2 * INDEX_BITS))


def mask_rows(mask):
    return [(mask >> (ATOMS * row)) & 0xFF for row in range(ATOMS)]


def mask_words(i_index, j_index, mask):
    words = []
    for i_atom, row in enumerate(mask_rows(mask)):
        for j_atom in range(ATOMS):
            if (row >> j_atom) & 1:
                words.append(pair_word(i_index, i_atom, j_index, j_atom))
    return words


def replay_beats(entries):
    # Entries of one closed buffer, (i index, j index, mask) in fill order.
    # Words are packed across rows and entries, and only the buffer's last
    # beat may be partial.
    assert len(entries) <= LIST_DEPTH
    words = []
    for i_index, j_index, mask in entries:
        assert mask != 0
        words.extend(mask_words(i_index, j_index, mask))
    beats = []
    for start in range(0, len(words), REPLAY_LANES):
        lane_words = words[start:start + REPLAY_LANES]
        beats.append(((1 << len(lane_words)) - 1, lane_words))
    return beats


def replay_data(lane_words):
    data = 0
    for lane, word in enumerate(lane_words):
        data |= word << (32 * lane)
    return data

# ----------------------------------------------------------------------------
# Dispatch and chunk rules
# ----------------------------------------------------------------------------


@dataclass
class Outcome:
    entries: list = field(default_factory=list)
    tested: bool = False
    mask: int = 0
    words: list = field(default_factory=list)
    error: str = ""
    i_index: int = -1


class TileModel:
    def __init__(self, list_cutoff, pair_cutoff):
        self.list_cutoff = list_cutoff
        self.pair_cutoff = pair_cutoff
        self.reset()

    def reset(self):
        self.open_chunk = None
        self.pairs = 0
        self.masks = 0
        self.drops = 0
        self.errors = 0
        self.chunk_errors = 0
        self.orphan_errors = 0
        self.cuts = 0
        self.end_markers = 0

    def count_error(self, kind, outcome):
        outcome.error = kind
        self.errors = min(ERROR_COUNT_MAX, self.errors + 1)
        if kind == "chunk":
            self.chunk_errors += 1
        else:
            self.orphan_errors += 1

    def send_end(self, outcome):
        outcome.entries.append((KIND_END, True))
        self.end_markers += 1

    def step(self, beat):
        outcome = Outcome()

        # i-load
        if beat.iload:
            if self.open_chunk is not None:
                self.send_end(outcome)
                self.count_error("chunk", outcome)
                self.open_chunk = None
            if not beat.last:
                outcome.entries.append((KIND_ILOAD, False))
                self.open_chunk = beat
            return outcome

        # candidate without a chunk
        if self.open_chunk is None:
            self.count_error("orphan", outcome)
            return outcome

        # prefilter
        i_beat = self.open_chunk
        outcome.i_index = i_beat.index
        if prefilter_pass(i_beat.box, beat.box, self.list_cutoff):
            outcome.entries.append((KIND_CAND, beat.last))
            outcome.tested = True
            outcome.mask = exact_mask(i_beat, beat, self.pair_cutoff)
            outcome.words = mask_words(i_beat.index, beat.index, outcome.mask)
            self.pairs += 1
            if outcome.mask:
                self.masks += 1
        else:
            self.drops += 1
            if beat.last:
                self.send_end(outcome)

        if beat.last:
            self.open_chunk = None
        return outcome

    def disable(self):
        # Clearing enable closes an open chunk with an end marker.
        if self.open_chunk is None:
            return False
        self.open_chunk = None
        self.cuts += 1
        self.end_markers += 1
        return True

# ----------------------------------------------------------------------------
# Whole streams
# ----------------------------------------------------------------------------


@dataclass
class StreamResult:
    outcomes: list
    pairs: int
    masks: int
    drops: int
    errors: int
    cuts: int
    end_markers: int

    @property
    def words(self):
        return [word for outcome in self.outcomes for word in outcome.words]

    @property
    def beat_words(self):
        return [len(outcome.words) for outcome in self.outcomes]


def run_stream(beats, list_cutoff, pair_cutoff):
    model = TileModel(list_cutoff, pair_cutoff)
    outcomes = [model.step(beat) for beat in beats]
    return StreamResult(outcomes, model.pairs, model.masks, model.drops, model.errors, model.cuts, model.end_markers)


@dataclass
class Segment:
    beats: list
    list_cutoff: int
    pair_cutoff: int
    end: str = "none"


@dataclass
class SegmentResult:
    stream: StreamResult
    required: bool
    cut: bool


def run_segments(segments):
    """Expected outcome of accepted beats split by disables and core resets.

    Each segment holds the beats accepted between two cuts and the cutoffs
    loaded at its enable. Every segment starts with no open chunk. A segment
    ending in "disable" keeps all its words (the drain finishes the work in
    flight) and counts a cut if a chunk was open. A segment ending in "reset"
    may lose any of its words, so they are only possible: for each partition
    the words that do appear are a prefix of its stream, so within one
    cluster pair they are a prefix of that pair's words. A core reset also
    clears the core's counters, which the counts of the next segment assume.
    """
    results = []
    for segment in segments:
        assert segment.end in ("none", "disable", "reset")
        model = TileModel(segment.list_cutoff, segment.pair_cutoff)
        outcomes = [model.step(beat) for beat in segment.beats]
        cut = False
        if segment.end == "disable":
            cut = model.disable()
        stream = StreamResult(outcomes, model.pairs, model.masks, model.drops, model.errors, model.cuts, model.end_markers)
        results.append(SegmentResult(stream, segment.end != "reset", cut))
    return results


def expected_with_cut(beats, cut, accepted_before, resume_at, list_cutoff, pair_cutoff):
    """Words for beats[:accepted_before], a cut, then beats[resume_at:].

    Returns (before, after): the words of the first part (required after a
    disable, possible after a reset) and the required words of the rest.
    """
    segments = [
        Segment(beats[:accepted_before], list_cutoff, pair_cutoff, cut),
        Segment(beats[resume_at:], list_cutoff, pair_cutoff, "none"),
    ]
    first, second = run_segments(segments)
    return first, second


def words_by_pair(words):
    pairs = {}
    for word in words:
        i_index, _, j_index, _ = split_word(word)
        pairs.setdefault((i_index, j_index), []).append(word)
    return pairs

# ----------------------------------------------------------------------------
# Throughput bound
# ----------------------------------------------------------------------------


def throughput_bound(beats, result, lanes=FILTER_LANES):
    # Cluster pairs per 1000 cycles, from the slowest of the stream, the
    # filters, the expanders (one mask row a cycle) and the merger (16 words
    # a cycle), with perfect balance.
    stream_cycles = sum(1 + beat.idle for beat in beats)

    # An end marker behind a candidate of its own chunk leaves the queue while
    # that candidate is tested. Any other end marker holds the filter for at
    # least one cycle.
    end_cycles = 0
    candidate_sent = False
    for outcome in result.outcomes:
        for kind, _ in outcome.entries:
            if kind == KIND_ILOAD:
                candidate_sent = False
            elif kind == KIND_CAND:
                candidate_sent = True
            elif not candidate_sent:
                end_cycles += 1

    filter_cycles_total = result.pairs * filter_cycles(lanes) + end_cycles
    rows = sum(sum(1 for row in mask_rows(outcome.mask) if row) for outcome in result.outcomes)
    words = sum(len(outcome.words) for outcome in result.outcomes)
    cycles = max(stream_cycles, filter_cycles_total / PARTITIONS, rows / PARTITIONS, words / MERGE_LANES)
    if cycles == 0:
        return 0.0, 0
    return 1000.0 * result.pairs / cycles, cycles
