from collections import deque

# STREAM FORMATS
WINDOW_BEATS = 76
BLOCK_BEAT = 72
COLUMNS_WITH_FLAG = 240
RESET_DEFMASK = 0x0F0F0F0F0F0F0F0F
ALL_ONES = (1 << 64) - 1
DX_LIMIT = 16
DY_LIMIT = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_tag(frame, row, column):
    return (frame & 0xFF) | (row & 0xFF) << 8 | (column & 0xFF) << 16


def unpack_tag(tag):
    return tag & 0xFF, tag >> 8 & 0xFF, tag >> 16 & 0xFF


def pack_vector(dx, dy):
    return (dx & 0x3F) | (dy & 0x1F) << 6


def unpack_vector(field):
    return signed(field, 6), signed(field >> 6, 5)


def clamp_vector(dx, dy):
    return (max(-DX_LIMIT, min(DX_LIMIT, dx)), max(-DY_LIMIT, min(DY_LIMIT, dy)))


def pack_descriptor(tag, vectors):
    word = tag
    for index, (dx, dy) in enumerate(vectors):
        word |= pack_vector(dx, dy) << (24 + 11 * index)
    return word


def unpack_descriptor(word):
    tag = word & 0xFFFFFF
    vectors = [unpack_vector(word >> (24 + 11 * index)) for index in range(6)]
    return tag, vectors


def effective_passes(passes):
    return max(1, passes & 3)


def effective_default(defmask):
    return RESET_DEFMASK if defmask in (0, ALL_ONES) else defmask


def one_sided(mask):
    return mask in (0, ALL_ONES)


# WINDOW LAYOUT

def window_beats(window, block):
    """Beat payloads from window[y + 8][x + 16] (24 x 48) and block[r][c] (8 x 8)."""
    beats = []
    for k in range(BLOCK_BEAT):
        line = window[k // 3]
        start = 16 * (k % 3)
        beats.append(sum(line[start + i] << (8 * i) for i in range(16)))
    for k in range(4):
        upper = block[2 * k]
        lower = block[2 * k + 1]
        data = sum(upper[c] << (8 * c) for c in range(8))
        data |= sum(lower[c] << (64 + 8 * c) for c in range(8))
        beats.append(data)
    return beats


def unpack_window(beats):
    window = [[0] * 48 for _ in range(24)]
    for k in range(BLOCK_BEAT):
        line = window[k // 3]
        start = 16 * (k % 3)
        for i in range(16):
            line[start + i] = beats[k] >> (8 * i) & 0xFF
    block = [[0] * 8 for _ in range(8)]
    for k in range(4):
        for c in range(8):
            block[2 * k][c] = beats[BLOCK_BEAT + k] >> (8 * c) & 0xFF
            block[2 * k + 1][c] = beats[BLOCK_BEAT + k] >> (64 + 8 * c) & 0xFF
    return window, block


# BLOCK ENGINE

def candidate_errors(window, block, vector, clip):
    dx, dy = vector
    errors = []
    for r in range(8):
        line = window[r + dy + 8]
        for c in range(8):
            errors.append(min(abs(block[r][c] - line[c + dx + 16]), clip))
    return errors


def masked_sums(errors, mask):
    inside = sum(e for n, e in enumerate(errors) if mask >> n & 1)
    outside = sum(e for n, e in enumerate(errors) if not mask >> n & 1)
    return inside, outside


def lowest(values):
    best = 0
    for index, value in enumerate(values):
        if value < values[best]:
            best = index
    return best


def majority(assign):
    mask = 0
    for r in range(8):
        for c in range(8):
            votes = 0
            for i in (-1, 0, 1):
                for j in (-1, 0, 1):
                    rr = min(7, max(0, r + i))
                    cc = min(7, max(0, c + j))
                    votes += assign >> (8 * rr + cc) & 1
            if votes >= 5:
                mask |= 1 << (8 * r + c)
    return mask


def one_pass(errors, mask):
    sums = [masked_sums(candidate, mask) for candidate in errors]
    foreground = lowest([inside for inside, _ in sums])
    background = lowest([outside for _, outside in sums])
    if foreground == background:
        return foreground, background, ALL_ONES, sums
    assign = 0
    for n in range(64):
        if errors[foreground][n] <= errors[background][n]:
            assign |= 1 << n
    return foreground, background, majority(assign), sums


def run_block(window, block, candidates, first_mask, clip, passes, defmask):
    errors = [candidate_errors(window, block, vector, clip) for vector in candidates]
    default = effective_default(defmask)
    count = effective_passes(passes)
    mask = first_mask
    trace = []
    for _ in range(count):
        if one_sided(mask):
            mask = default
        foreground, background, new_mask, sums = one_pass(errors, mask)
        trace.append((mask, foreground, background, new_mask, sums))
        mask = new_mask
    return foreground, background, mask, count, errors, trace


def pack_result(mask, fg_vector, bg_vector, row, column, passes_run, fg_index, bg_index, above_valid, default_start):
    word = mask
    word |= pack_vector(*fg_vector) << 64
    word |= pack_vector(*bg_vector) << 75
    word |= row << 86
    word |= column << 94
    word |= passes_run << 102
    word |= fg_index << 104
    word |= bg_index << 107
    word |= int(above_valid) << 110
    word |= int(default_start) << 111
    return word


# TOP LEVEL

class Counters:
    def __init__(self):
        self.blocks = 0
        self.win_drops = 0
        self.desc_drops = 0

    def as_tuple(self):
        return (self.blocks & 0xFFFFFFFF, self.win_drops & 0xFFFFFFFF, self.desc_drops & 0xFFFFFFFF)


class BbeModel:
    def __init__(self, clip=255, passes=3, defmask=RESET_DEFMASK):
        self.clip = clip
        self.passes = passes
        self.defmask = defmask
        self.vector_line = [(0, (0, 0), (0, 0))] * 256  # contents are arbitrary until written
        self.mask_line = [0] * 256
        self.results = []
        self.events = []
        self.reset_clk()

    def configure(self, clip=None, passes=None, defmask=None):
        if clip is not None:
            self.clip = clip
        if passes is not None:
            self.passes = passes
        if defmask is not None:
            self.defmask = defmask

    def reset_clk(self):
        """rst_n alone: the line memories and the configuration survive."""
        self.column_valid = [False] * COLUMNS_WITH_FLAG
        self.last_frame = None
        self.counters = Counters()
        self.open_tag = None
        self.open_beats = []
        self.open_count = 0
        self.windows = deque()
        self.descriptors = deque()

    # WINDOW FRAMING

    def beat(self, last, tag, data):
        if self.open_tag is not None and tag != self.open_tag:
            self._drop_window("tag change")
        if self.open_tag is None:
            self.open_tag = tag
            self.open_beats = []
            self.open_count = 0
        self.open_count += 1
        if self.open_count <= WINDOW_BEATS:
            self.open_beats.append(data)
        if last:
            if self.open_count == WINDOW_BEATS:
                self.windows.append((self.open_tag, self.open_beats))
                self.open_tag = None
                self._pair()
            else:
                self._drop_window("%d beats" % self.open_count)

    def _drop_window(self, reason):
        self.counters.win_drops += 1
        self.events.append(("window dropped", self.open_tag, reason))
        self.open_tag = None

    def descriptor(self, word):
        self.descriptors.append(unpack_descriptor(word))
        self._pair()

    # PAIRING AND AGE RULE

    def _pair(self):
        while self.windows and self.descriptors:
            window_tag, beats = self.windows[0]
            descriptor_tag, vectors = self.descriptors[0]
            window_frame, window_row, window_column = unpack_tag(window_tag)
            descriptor_frame, descriptor_row, descriptor_column = unpack_tag(descriptor_tag)
            gap = (window_frame - descriptor_frame) & 0xFF
            drop_window = False
            drop_descriptor = False
            if gap == 0:
                window_place = (window_row, window_column)
                descriptor_place = (descriptor_row, descriptor_column)
                if window_place == descriptor_place:
                    self.windows.popleft()
                    self.descriptors.popleft()
                    self._start_block(window_tag, beats, vectors)
                    continue
                drop_window = window_place < descriptor_place
                drop_descriptor = not drop_window
            elif gap == 1:
                drop_descriptor = True
            elif gap == 0xFF:
                drop_window = True
            else:
                drop_window = True
                drop_descriptor = True
            if drop_window:
                self.windows.popleft()
                self.counters.win_drops += 1
                self.events.append(("window dropped", window_tag, "age"))
            if drop_descriptor:
                self.descriptors.popleft()
                self.counters.desc_drops += 1
                self.events.append(("descriptor dropped", descriptor_tag, "age"))

    # BLOCK

    def _start_block(self, tag, beats, vectors):
        frame, row, column = unpack_tag(tag)
        if self.last_frame is not None and frame != self.last_frame:
            self.column_valid = [False] * COLUMNS_WITH_FLAG
        self.last_frame = frame

        above_row, above_fg, above_bg = self.vector_line[column]
        above_valid = (column < COLUMNS_WITH_FLAG and self.column_valid[column]
                       and above_row == (row - 1) & 0xFF)
        candidates = [clamp_vector(dx, dy) for dx, dy in vectors]
        candidates += [above_fg, above_bg] if above_valid else [(0, 0), (0, 0)]
        if above_valid and not one_sided(self.mask_line[column]):
            first_mask = self.mask_line[column]
            default_start = False
        else:
            first_mask = effective_default(self.defmask)
            default_start = True

        window, block = unpack_window(beats)
        fg_index, bg_index, mask, passes_run, errors, trace = run_block(
            window, block, candidates, first_mask, self.clip, self.passes, self.defmask)
        fg_vector = candidates[fg_index]
        bg_vector = candidates[bg_index]
        result = pack_result(mask, fg_vector, bg_vector, row, column, passes_run,
                             fg_index, bg_index, above_valid, default_start)

        self.results.append(result)
        self.counters.blocks += 1
        self.events.append(("block", tag, candidates, errors, trace))
        self.vector_line[column] = (row, fg_vector, bg_vector)
        self.mask_line[column] = mask
        if column < COLUMNS_WITH_FLAG:
            self.column_valid[column] = True


def decode_result(word):
    return {
        "mask": word & ALL_ONES,
        "fg_vector": unpack_vector(word >> 64),
        "bg_vector": unpack_vector(word >> 75),
        "row": word >> 86 & 0xFF,
        "column": word >> 94 & 0xFF,
        "passes": word >> 102 & 3,
        "fg_index": word >> 104 & 7,
        "bg_index": word >> 107 & 7,
        "above_valid": word >> 110 & 1,
        "default_start": word >> 111 & 1,
    }
