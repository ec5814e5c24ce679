# =============================================================================
# vfi_model.py : bit-exact reference model of Myrtle-VFI
# =============================================================================

from collections import namedtuple

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

WIDTH_MIN          = 8
WIDTH_MAX          = 240
HEIGHT_MIN         = 8
HEIGHT_MAX         = 135
THRESHOLD_MASK     = 0x3F

WIDTH_RESET        = 240
HEIGHT_RESET       = 135
THRESHOLD_RESET    = 16

VY_CLAMP           = 144
BLOCK_SIXTEENTHS   = 128
EMPTY_WINNER_ERR   = 255

PREV               = "prev"
NEXT               = "next"

LABEL_NORMAL       = 0
LABEL_COVERED      = 1
LABEL_UNCOVERED    = 2

ERROR_COUNT_MAX    = (1 << 8) - 1
FIELD_COUNT_WRAP   = 1 << 16

# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

StreamWord = namedtuple("StreamWord", "vx vy err phase first")
Slot = namedtuple("Slot", "from_prev from_next vx vy err")

EMPTY_SLOT = Slot(0, 0, 0, 0, 0)
EMPTY_WINNER = Slot(0, 0, 0, 0, EMPTY_WINNER_ERR)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack_stream_word(word):
    return StreamWord(vx=to_signed(word >> 21, 11),
                      vy=to_signed(word >> 11, 10),
                      err=(word >> 3) & 0xFF,
                      phase=(word >> 1) & 0x3,
                      first=word & 0x1)


def pack_stream_word(vx, vy, err, phase=0, first=0):
    return ((vx & 0x7FF) << 21
            | (vy & 0x3FF) << 11
            | (err & 0xFF) << 3
            | (phase & 0x3) << 1
            | (first & 0x1))


def is_empty(slot):
    return not (slot.from_prev or slot.from_next)


def pack_slot(slot):
    if is_empty(slot):
        return 0
    return (slot.from_prev << 30
            | slot.from_next << 29
            | (slot.vx & 0x7FF) << 18
            | (slot.vy & 0x3FF) << 8
            | slot.err)


def unpack_slot(value):
    return Slot(from_prev=(value >> 30) & 1,
                from_next=(value >> 29) & 1,
                vx=to_signed(value >> 18, 11),
                vy=to_signed(value >> 8, 10),
                err=value & 0xFF)


def pack_pf_word(slot0, slot1):
    return pack_slot(slot0) | pack_slot(slot1) << 31


def unpack_pf_word(value):
    return unpack_slot(value & 0x7FFFFFFF), unpack_slot((value >> 31) & 0x7FFFFFFF)


def pack_winner(winner):
    """WB1 and WB2 word, source bits in [2:1]."""
    return ((winner.vx & 0x7FF) << 21
            | (winner.vy & 0x3FF) << 11
            | winner.err << 3
            | winner.from_prev << 2
            | winner.from_next << 1)


def pack_output(winner, label, sof):
    """WB3 word with sof, as sent on out_data."""
    return ((winner.vx & 0x7FF) << 21
            | (winner.vy & 0x3FF) << 11
            | winner.err << 3
            | label << 1
            | sof)

# -----------------------------------------------------------------------------
# Field settings
# -----------------------------------------------------------------------------

FieldSettings = namedtuple("FieldSettings", "width height threshold")
SettingsEntry = namedtuple("SettingsEntry", "prev_index next_index width height threshold")

RESET_SETTINGS = FieldSettings(WIDTH_RESET, HEIGHT_RESET, THRESHOLD_RESET)


def clamp_settings(width, height, threshold):
    width = min(max(width & 0xFF, WIDTH_MIN), WIDTH_MAX)
    height = min(max(height & 0xFF, HEIGHT_MIN), HEIGHT_MAX)
    return FieldSettings(width, height, threshold & THRESHOLD_MASK)


def settings_for_field(schedule, prev_first, next_first):
    """Settings of a field whose first words sit at these stream indices.

    The field starts once both first words are in, so an entry applies when
    either first word lies at or after the point where that stream paused.
    """
    settings = RESET_SETTINGS
    for entry in schedule:
        if prev_first >= entry.prev_index or next_first >= entry.next_index:
            settings = clamp_settings(entry.width, entry.height, entry.threshold)
    return settings

# -----------------------------------------------------------------------------
# Input streams
# -----------------------------------------------------------------------------

class Counters:
    def __init__(self):
        self.count_errors = 0
        self.phase_errors = 0
        self.flag_errors = 0
        self.fields_sent = 0

    def registers(self):
        """ERROR_COUNT and FIELD_COUNT fields as the registers hold them.

        The error counts saturate at 255 until rst_n, and the field count wraps.
        """
        return (min(self.count_errors, ERROR_COUNT_MAX),
                min(self.phase_errors, ERROR_COUNT_MAX),
                min(self.flag_errors, ERROR_COUNT_MAX),
                self.fields_sent % FIELD_COUNT_WRAP)


class Field:
    def __init__(self, phase, settings, prev_first, next_first):
        self.phase = phase
        self.settings = settings
        self.prev_first = prev_first
        self.next_first = next_first
        self.updates = []
        self.ended_early = False
        self.complete = False


class Stream:
    OUT_OF_STEP = "out of step"
    WAITING = "waiting"

    def __init__(self, words, offset):
        self.words = words
        self.offset = offset
        self.position = 0
        self.state = Stream.OUT_OF_STEP
        self.in_dropped_run = False

    def head(self):
        if self.position >= len(self.words):
            return None
        return unpack_stream_word(self.words[self.position])

    def index(self):
        return self.offset + self.position

    def advance(self):
        self.position += 1


def seek_first_word(stream, counters):
    """Drop words up to the next first word, which is then held at the head.

    Only a stream waiting after a complete field counts its dropped words, once
    for each run. A stream out of step after reset or an error drops silently.
    """
    while True:
        word = stream.head()
        if word is None:
            return False
        if word.first:
            stream.in_dropped_run = False
            return True
        if stream.state == Stream.WAITING and not stream.in_dropped_run:
            counters.count_errors += 1
            stream.in_dropped_run = True
        stream.advance()


def phase_ahead(phase):
    return phase % 3 + 1


def compare_phases(prev, next_, counters):
    """True when the two held first words start a field."""
    prev_phase = prev.head().phase
    next_phase = next_.head().phase

    # flag error, counted once even when both phases are 0
    if prev_phase == 0 or next_phase == 0:
        counters.flag_errors += 1
        for stream, phase in ((prev, prev_phase), (next_, next_phase)):
            if phase == 0:
                stream.advance()
                stream.state = Stream.OUT_OF_STEP
        return False

    if prev_phase == next_phase:
        return True

    # realignment: keep the word that is one field ahead
    counters.phase_errors += 1
    behind = next_ if prev_phase == phase_ahead(next_phase) else prev
    behind.advance()
    behind.state = Stream.OUT_OF_STEP
    return False


def take_field(field, prev, next_, counters):
    settings = field.settings
    size = settings.width * settings.height
    order = ((prev, PREV, next_), (next_, NEXT, prev))

    for k in range(size):
        for stream, source, other in order:
            word = stream.head()
            if word is None:
                return

            # short field
            if k > 0 and word.first:
                counters.count_errors += 1
                field.ended_early = True
                field.complete = True
                other.state = Stream.OUT_OF_STEP
                return

            field.updates.append((source, k, word))
            stream.advance()

    field.complete = True
    prev.state = Stream.WAITING
    next_.state = Stream.WAITING


def split_fields(prev_words, next_words, schedule=(), prev_offset=0, next_offset=0):
    """Run the input side over a segment from reset. Returns fields and counters.

    A field still open when the words run out is returned with complete False.
    """
    prev = Stream(prev_words, prev_offset)
    next_ = Stream(next_words, next_offset)
    counters = Counters()
    fields = []

    while seek_first_word(prev, counters) and seek_first_word(next_, counters):
        if not compare_phases(prev, next_, counters):
            continue

        settings = settings_for_field(schedule, prev.index(), next_.index())
        field = Field(prev.head().phase, settings, prev.index(), next_.index())
        fields.append(field)
        take_field(field, prev, next_, counters)
        if not field.complete:
            break

    return fields, counters

# -----------------------------------------------------------------------------
# Projection
# -----------------------------------------------------------------------------

def clamp_vy(vy):
    return min(max(vy, -VY_CLAMP), VY_CLAMP)


def landing_point(source, x, y, vx, vy, phase):
    """Top-left corner of the projected square, in sixteenths of a pixel."""
    vyc = clamp_vy(vy)
    if source == PREV:
        return (BLOCK_SIXTEENTHS * x + phase * vx,
                BLOCK_SIXTEENTHS * y + phase * vyc)
    return (BLOCK_SIXTEENTHS * x - (4 - phase) * vx,
            BLOCK_SIXTEENTHS * y - (4 - phase) * vyc)


def overlapped_blocks(position):
    first = position // BLOCK_SIXTEENTHS
    if position % BLOCK_SIXTEENTHS == 0:
        return (first,)
    return (first, first + 1)


def footprint(source, x, y, vx, vy, phase, width, height):
    px, py = landing_point(source, x, y, vx, vy, phase)
    return [(bx, by)
            for by in overlapped_blocks(py) if 0 <= by < height
            for bx in overlapped_blocks(px) if 0 <= bx < width]


def update_slot(source, word):
    return Slot(int(source == PREV), int(source == NEXT), word.vx, word.vy, word.err)

# -----------------------------------------------------------------------------
# Projected-field update
# -----------------------------------------------------------------------------

def same_vector(slot, update):
    return slot.vx == update.vx and slot.vy == update.vy


def merge(slot, update):
    return Slot(slot.from_prev | update.from_prev,
                slot.from_next | update.from_next,
                slot.vx, slot.vy,
                min(slot.err, update.err))


def apply_update(slot0, slot1, update):
    """Returns the block's new (slot0, slot1)."""
    # step 1
    if not is_empty(slot0) and same_vector(slot0, update):
        return merge(slot0, update), slot1

    # step 2
    if not is_empty(slot1) and same_vector(slot1, update):
        slot1 = merge(slot1, update)
        if slot1.err < slot0.err:
            return slot1, slot0
        return slot0, slot1

    # step 3
    if is_empty(slot0):
        return update, slot1

    # step 4
    if update.err < slot0.err:
        return update, slot0

    # step 5
    if is_empty(slot1) or update.err < slot1.err:
        return slot0, update

    # step 6
    return slot0, slot1


def project_field(field):
    """Projected field after every update, as [y][x] slot pairs."""
    width = field.settings.width
    height = field.settings.height
    grid = [[(EMPTY_SLOT, EMPTY_SLOT)] * width for _ in range(height)]

    for source, k, word in field.updates:
        x, y = k % width, k // width
        update = update_slot(source, word)
        for bx, by in footprint(source, x, y, word.vx, word.vy, field.phase, width, height):
            slot0, slot1 = grid[by][bx]
            grid[by][bx] = apply_update(slot0, slot1, update)

    return grid

# -----------------------------------------------------------------------------
# Voting
# -----------------------------------------------------------------------------

NEIGHBOURS = ((-1, -1), (0, -1), (1, -1),
              (-1, 0),           (1, 0),
              (-1, 1),  (0, 1),  (1, 1))

NEIGHBOURHOOD = ((-1, -1), (0, -1), (1, -1),
                 (-1, 0),  (0, 0),  (1, 0),
                 (-1, 1),  (0, 1),  (1, 1))


def candidates(grid, previous, x, y):
    """The ten candidates of block (x, y) in index order, None where absent."""
    height, width = len(grid), len(grid[0])
    slot0, slot1 = grid[y][x]
    result = [slot0, slot1]
    for dx, dy in NEIGHBOURS:
        nx, ny = x + dx, y + dy
        if 0 <= nx < width and 0 <= ny < height:
            result.append(previous[ny][nx])
        else:
            result.append(None)
    return result


def is_valid(candidate):
    return candidate is not None and not is_empty(candidate)


def voters(previous, x, y):
    height, width = len(previous), len(previous[0])
    result = []
    for dx, dy in NEIGHBOURHOOD:
        nx, ny = x + dx, y + dy
        if 0 <= nx < width and 0 <= ny < height and not is_empty(previous[ny][nx]):
            result.append(previous[ny][nx])
    return result


def distance(a, b):
    return abs(a.vx - b.vx) + abs(a.vy - b.vy)


def score(candidate, voter_list, threshold):
    total = 0
    for voter in voter_list:
        closeness = threshold - distance(candidate, voter)
        if closeness > 0:
            total += (256 - voter.err) * closeness
    return total


def pick_winner(candidate_list, voter_list, threshold):
    """Returns the winner and its candidate index."""
    best = None
    for index, candidate in enumerate(candidate_list):
        if not is_valid(candidate):
            continue
        key = (-score(candidate, voter_list, threshold), candidate.err, index)
        if best is None or key < best[0]:
            best = (key, candidate)
    if best is None:
        return EMPTY_WINNER, None
    return best[1], best[0][2]


def label_of(winner, candidate_list, threshold):
    if is_empty(winner) or (winner.from_prev and winner.from_next):
        return LABEL_NORMAL

    for candidate in candidate_list:
        if not is_valid(candidate):
            continue
        other_source = candidate.from_next if winner.from_prev else candidate.from_prev
        if other_source and distance(candidate, winner) < threshold:
            return LABEL_NORMAL

    if winner.from_prev:
        return LABEL_COVERED
    return LABEL_UNCOVERED


def pass_zero(grid):
    return [[pair[0] for pair in row] for row in grid]


def vote_pass(grid, previous, threshold, with_labels=False):
    height, width = len(grid), len(grid[0])
    winners = [[EMPTY_WINNER] * width for _ in range(height)]
    labels = [[LABEL_NORMAL] * width for _ in range(height)] if with_labels else None

    for y in range(height):
        for x in range(width):
            candidate_list = candidates(grid, previous, x, y)
            winner, _ = pick_winner(candidate_list, voters(previous, x, y), threshold)
            winners[y][x] = winner
            if with_labels:
                labels[y][x] = label_of(winner, candidate_list, threshold)

    return winners, labels


def vote_field(grid, threshold):
    winners = pass_zero(grid)
    winners, _ = vote_pass(grid, winners, threshold)
    winners, _ = vote_pass(grid, winners, threshold)
    return vote_pass(grid, winners, threshold, with_labels=True)

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def output_words(winners, labels):
    words = []
    for y, row in enumerate(winners):
        for x, winner in enumerate(row):
            words.append(pack_output(winner, labels[y][x], int(x == 0 and y == 0)))
    return words


def interpolate_field(field):
    grid = project_field(field)
    winners, labels = vote_field(grid, field.settings.threshold)
    return output_words(winners, labels)

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

SegmentResult = namedtuple("SegmentResult", "words counters fields")
RunResult = namedtuple("RunResult", "segments counters")


def run_segment(prev_words, next_words, schedule=(), prev_offset=0, next_offset=0):
    """One segment from a core reset: R = 0, an empty window, streams out of step."""
    fields, counters = split_fields(prev_words, next_words, schedule, prev_offset, next_offset)
    if fields and not fields[-1].complete:
        raise ValueError("words run out inside the field starting at prev %d, next %d"
                         % (fields[-1].prev_first, fields[-1].next_first))

    words = []
    for field in fields:
        words.extend(interpolate_field(field))
    counters.fields_sent = len(fields)
    return SegmentResult(words, counters, fields)


def run(prev_words, next_words, schedule=(), starts=()):
    """Expected output of each segment and the counters at the end of the run.

    starts lists (prev index, next index) of segments 2 onwards. Every segment
    but the last is cut by a reset or an MBIST run, and its field is lost. Such
    a segment must hold one clean field, so it adds nothing to the counters,
    and those at the end are the last segment's whichever event came before.
    """
    bounds = [(0, 0)] + list(starts) + [(len(prev_words), len(next_words))]
    segments = []

    for number in range(len(bounds) - 1):
        (prev_start, next_start), (prev_end, next_end) = bounds[number], bounds[number + 1]
        result = run_segment(prev_words[prev_start:prev_end], next_words[next_start:next_end],
                             schedule, prev_start, next_start)
        segments.append(result)

        counters = result.counters
        cut = number < len(bounds) - 2
        if cut and (len(result.fields) != 1 or counters.count_errors
                    or counters.phase_errors or counters.flag_errors):
            raise ValueError("segment %d must hold one clean field" % (number + 1))

    return RunResult(segments, segments[-1].counters)
