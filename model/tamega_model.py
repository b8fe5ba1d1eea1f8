# ============================================================================
# tamega_model.py  Bit-exact reference model of the estimator
# ============================================================================

import argparse
import dataclasses
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TAPS          = 9
AUTO_TERMS    = 45
TERMS         = 54
CLASSES       = 18
REGIONS       = 16
ESAO_CLASSES  = 17
BANDS         = 16
BAND_COUNTS   = (1, 2, 4, 8, 16)
CTU_SIZE      = 64
MARGIN        = 3
MAX_WIDTH     = 3840
MAX_HEIGHT    = 2160
MIN_SIZE      = 8
TAG_ERROR_MAX = 255

WORD_HEADER   = 0x1
WORD_ALF      = 0x2
WORD_MAP      = 0x3
WORD_COEF_A   = 0x4
WORD_COEF_B   = 0x5
WORD_ESAO     = 0x6
WORD_OFFSET   = 0x7
WORD_TRAILER  = 0xF

REGION_TABLE = (0, 1, 4, 5, 15, 2, 3, 6, 14, 11, 10, 7, 13, 12, 9, 8)

# Term k < 45 is t_i * t_j for PAIRS[k], upper triangle in row-major order
PAIRS = tuple((i, j) for i in range(TAPS) for j in range(i, TAPS))
TERM_INDEX = {pair: k for k, pair in enumerate(PAIRS)}

IDENTITY = (0, 0, 0, 0, 0, 0, 0, 0, 64)

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Config:
    word:          int
    width:         int
    height:        int
    lambda_luma:   int
    lambda_chroma: int
    alf_enable:    int
    esao_enable:   int


def limit_size(value, largest):
    return min(max(value & ~7, MIN_SIZE), largest)


def decode_config(word):
    word &= (1 << 64) - 1
    return Config(
        word=word,
        width=limit_size(word & 0xFFF, MAX_WIDTH),
        height=limit_size((word >> 12) & 0xFFF, MAX_HEIGHT),
        lambda_luma=(word >> 24) & 0xFFFF,
        lambda_chroma=(word >> 40) & 0xFFFF,
        alf_enable=(word >> 56) & 0x7,
        esao_enable=(word >> 59) & 0x7,
    )


def encode_config(width, height, lambda_luma, lambda_chroma, alf_enable, esao_enable, reserved=0):
    return ((width & 0xFFF)
            | (height & 0xFFF) << 12
            | (lambda_luma & 0xFFFF) << 24
            | (lambda_chroma & 0xFFFF) << 40
            | (alf_enable & 0x7) << 56
            | (esao_enable & 0x7) << 59
            | (reserved & 0x3) << 62)


DEFAULT_CONFIG = encode_config(3840, 2160, 64, 32, 7, 7)

# ----------------------------------------------------------------------------
# Picture geometry
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class Frame:
    ctu_x:      int
    ctu_y:      int
    comp:       int
    width:      int
    height:     int
    stat_class: int

    @property
    def columns(self):
        return self.width + 2 * MARGIN

    @property
    def rows(self):
        return self.height + 2 * MARGIN

    @property
    def beats_per_row(self):
        return (self.columns + 3) // 4

    @property
    def beats(self):
        return self.rows * self.beats_per_row


def ctu_counts(config):
    return (-(-config.width // CTU_SIZE), -(-config.height // CTU_SIZE))


def region_number(x, y, wc, hc):
    region_width = ((wc + 1) // 4) * CTU_SIZE
    region_height = ((hc + 1) // 4) * CTU_SIZE
    column = 3 if region_width == 0 else min(3, x // region_width)
    row = 3 if region_height == 0 else min(3, y // region_height)
    return REGION_TABLE[4 * row + column]


def picture_frames(config):
    wc, hc = ctu_counts(config)
    frames = []
    for ctu_y in range(hc):
        for ctu_x in range(wc):
            width = min(CTU_SIZE, config.width - CTU_SIZE * ctu_x)
            height = min(CTU_SIZE, config.height - CTU_SIZE * ctu_y)
            region = region_number(CTU_SIZE * ctu_x, CTU_SIZE * ctu_y, wc, hc)
            frames.append(Frame(ctu_x, ctu_y, 0, width, height, region))
            frames.append(Frame(ctu_x, ctu_y, 1, width // 2, height // 2, 16))
            frames.append(Frame(ctu_x, ctu_y, 2, width // 2, height // 2, 17))
    return frames


def picture_samples(config):
    return config.width * config.height * 3 // 2

# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------


# The first beat of every picture: start flag, beat 0, row 0, component Y
START_TAG = 0x0001


def make_tag(start, end, column, row, comp):
    return (start & 1) | (end & 1) << 1 | (column & 0x1F) << 2 | (row & 0x7F) << 7 | (comp & 0x3) << 14


def make_beat(deblocked, original, tag):
    beat = tag << 80
    for lane in range(4):
        beat |= (deblocked[lane] & 0x3FF) << (10 * lane)
        beat |= (original[lane] & 0x3FF) << (40 + 10 * lane)
    return beat


def beat_tag(beat):
    return (beat >> 80) & 0xFFFF


def beat_samples(beat):
    deblocked = [(beat >> (10 * lane)) & 0x3FF for lane in range(4)]
    original = [(beat >> (40 + 10 * lane)) & 0x3FF for lane in range(4)]
    return deblocked, original


def expected_tag(frames, frame_index, row, column):
    frame = frames[frame_index]
    start = int(frame_index == 0 and row == 0 and column == 0)
    end = int(frame_index == len(frames) - 1
              and row == frame.rows - 1
              and column == frame.beats_per_row - 1)
    return make_tag(start, end, column, row, frame.comp)

# ----------------------------------------------------------------------------
# Correlation and ESAO statistics of one frame
# ----------------------------------------------------------------------------


def tap_values(s, y, x):
    return (s[y - 3][x] + s[y + 3][x],
            s[y - 2][x] + s[y + 2][x],
            s[y - 1][x - 1] + s[y + 1][x + 1],
            s[y - 1][x] + s[y + 1][x],
            s[y - 1][x + 1] + s[y + 1][x - 1],
            s[y][x - 3] + s[y][x + 3],
            s[y][x - 2] + s[y][x + 2],
            s[y][x - 1] + s[y][x + 1],
            s[y][x])


def esao_class(s, y, x):
    above = s[y - 1]
    middle = s[y]
    below = s[y + 1]
    centre = middle[x]
    total = 8
    for neighbour in (above[x - 1], above[x], above[x + 1], middle[x - 1],
                      middle[x + 1], below[x - 1], below[x], below[x + 1]):
        total += (centre > neighbour) - (centre < neighbour)
    return total


def esao_band(value):
    return value >> 6


def esao_entry_index(esao_cls, band):
    return esao_cls * BANDS + band


@dataclass
class FrameStatistics:
    frame:      Frame
    terms:      list
    esao_count: list
    esao_error: list
    deblocked:  list = None
    original:   list = None


@dataclass(frozen=True)
class Centre:
    t:          tuple
    orig:       int
    esao_class: int
    band:       int
    error:      int
    comp:       int
    stat_class: int
    first:      bool
    last:       bool


def frame_centres(frame, deblocked, original):
    last_y = MARGIN + frame.height - 1
    last_x = MARGIN + frame.width - 1
    for y in range(MARGIN, last_y + 1):
        for x in range(MARGIN, last_x + 1):
            sc = deblocked[y][x]
            yield Centre(tap_values(deblocked, y, x), original[y][x], esao_class(deblocked, y, x),
                         esao_band(sc), original[y][x] - sc, frame.comp, frame.stat_class,
                         y == MARGIN and x == MARGIN, y == last_y and x == last_x)


def frame_statistics(frame, deblocked, original):
    auto = [0] * AUTO_TERMS
    cross = [0] * TAPS
    count = [0] * (ESAO_CLASSES * BANDS)
    error = [0] * (ESAO_CLASSES * BANDS)
    pair_range = [range(i, TAPS) for i in range(TAPS)]
    for y in range(MARGIN, MARGIN + frame.height):
        original_row = original[y]
        centre_row = deblocked[y]
        for x in range(MARGIN, MARGIN + frame.width):
            t = tap_values(deblocked, y, x)
            o = original_row[x]
            k = 0
            for i in range(TAPS):
                ti = t[i]
                for j in pair_range[i]:
                    auto[k] += ti * t[j]
                    k += 1
                cross[i] += ti * o
            sc = centre_row[x]
            entry = esao_entry_index(esao_class(deblocked, y, x), esao_band(sc))
            count[entry] += 1
            error[entry] += o - sc
    return FrameStatistics(frame, auto + cross, count, error)

# ----------------------------------------------------------------------------
# ESAO decision
# ----------------------------------------------------------------------------


def fold_bands(count, error, esao_cls, band_count):
    width = BANDS // band_count
    folded = []
    for b in range(band_count):
        n = 0
        e = 0
        for band in range(b * width, (b + 1) * width):
            n += count[esao_entry_index(esao_cls, band)]
            e += error[esao_entry_index(esao_cls, band)]
        folded.append((n, e))
    return folded


def sign(value):
    return (value > 0) - (value < 0)


def esao_offset(n, e):
    if n == 0:
        return 0
    q = (2 * abs(e) + n) // (2 * n)
    return sign(e) * min(7, q)


def offset_bits(offset):
    return 1 if offset == 0 else abs(offset) + 2


def esao_cost(n, e, offset, lam):
    return n * offset * offset - 2 * offset * e + lam * offset_bits(offset)


@dataclass
class EsaoDecision:
    comp:       int
    lam:        int
    enable:     int
    offsets:    dict
    j_values:   dict
    band_count: int
    on:         bool


def esao_decision(comp, count, error, lam, enable):
    offsets = {}
    j_values = {}
    for band_count in BAND_COUNTS:
        table = []
        cost = 3 * lam
        for esao_cls in range(ESAO_CLASSES):
            row = []
            for n, e in fold_bands(count, error, esao_cls, band_count):
                offset = esao_offset(n, e)
                cost += esao_cost(n, e, offset, lam)
                row.append(offset)
            table.append(row)
        offsets[band_count] = table
        j_values[band_count] = cost
    best = BAND_COUNTS[0]
    for band_count in BAND_COUNTS:
        if j_values[band_count] < j_values[best]:
            best = band_count
    on = bool(enable) and j_values[best] < 0
    return EsaoDecision(comp, lam, enable, offsets, j_values, best, on)

# ----------------------------------------------------------------------------
# ALF fit
# ----------------------------------------------------------------------------


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def bitlen(value):
    return value.bit_length()


@dataclass
class Fit:
    stat:     list
    s:        int = 0
    A:        list = field(default_factory=list)
    b:        list = field(default_factory=list)
    W:        list = field(default_factory=list)
    L:        list = field(default_factory=list)
    D:        list = field(default_factory=list)
    e:        list = field(default_factory=list)
    P:        list = field(default_factory=list)
    singular: bool = False
    z:        list = field(default_factory=list)
    y:        list = field(default_factory=list)
    c:        list = field(default_factory=list)
    q:        list = field(default_factory=list)
    dD:       int = 0


def normalize(stat):
    s = max(0, bitlen(max(stat)) - 31)
    A = [[0] * TAPS for _ in range(TAPS)]
    for k, (i, j) in enumerate(PAIRS):
        A[i][j] = stat[k] >> s
        A[j][i] = A[i][j]
    b = [stat[AUTO_TERMS + i] >> s for i in range(TAPS)]
    return s, A, b


def ldl_factor(fit):
    A = fit.A
    W = [[0] * TAPS for _ in range(TAPS)]
    L = [[0] * TAPS for _ in range(TAPS)]
    for i in range(TAPS):
        for j in range(i):
            total = sum(W[i][k] * L[j][k] for k in range(j))
            W[i][j] = sat32(A[i][j] - (total >> 24))
            L[i][j] = sat32((W[i][j] * fit.P[j]) >> (37 - fit.e[j]))
        total = sum(W[i][k] * L[i][k] for k in range(i))
        d = A[i][i] - (total >> 24)
        fit.D.append(d)
        if d <= A[i][i] >> 16:
            fit.singular = True
            break
        exponent = 31 - bitlen(d)
        fit.e.append(exponent)
        fit.P.append(((1 << 61) - 1) // (d << exponent))
    fit.W = W
    fit.L = L


def substitute(fit):
    L = fit.L
    z = []
    for i in range(TAPS):
        total = sum(L[i][k] * z[k] for k in range(i))
        z.append(sat32(fit.b[i] - (total >> 24)))
    y = [sat32((z[i] * fit.P[i]) >> (45 - fit.e[i])) for i in range(TAPS)]
    c = [0] * TAPS
    for i in range(TAPS - 1, -1, -1):
        total = sum(L[k][i] * c[k] for k in range(i + 1, TAPS))
        c[i] = sat32(y[i] - (total >> 24))
    fit.z = z
    fit.y = y
    fit.c = c


def round_coefficient(c):
    return sign(c) * ((abs(c) + 512) >> 10)


def clip_and_derive(q):
    clipped = [max(-64, min(63, value)) for value in q[:8]]
    return clipped + [64 - 2 * sum(clipped)]


def filter_error(A, b, q):
    total = 0
    for i in range(TAPS):
        total += q[i] * q[i] * A[i][i]
        for j in range(i + 1, TAPS):
            total += 2 * q[i] * q[j] * A[i][j]
        total -= 128 * q[i] * b[i]
    return total


def distortion(fit):
    identity_error = 4096 * fit.A[8][8] - 8192 * fit.b[8]
    delta = filter_error(fit.A, fit.b, fit.q) - identity_error
    return (delta << fit.s) >> 8


def solve(stat):
    fit = Fit(stat=list(stat))
    fit.s, fit.A, fit.b = normalize(fit.stat)
    ldl_factor(fit)
    if fit.singular:
        fit.q = list(IDENTITY)
        fit.dD = 0
        return fit
    substitute(fit)
    fit.q = clip_and_derive([round_coefficient(value) for value in fit.c])
    fit.dD = distortion(fit)
    return fit

# ----------------------------------------------------------------------------
# Luma region merging and filter count
# ----------------------------------------------------------------------------


def add_stats(stats):
    return [sum(column) for column in zip(*stats)]


@dataclass
class MergeStep:
    left:       tuple
    right:      tuple
    cost:       int
    costs:      list
    groups:     list
    dsum:       int


@dataclass
class LumaDecision:
    lam:          int
    enable:       int
    fits:         dict
    region_dD:    list
    merge_steps:  list
    dsum:         dict
    j_values:     dict
    filter_count: int
    on:           bool
    groups:       list
    region_map:   list
    filters:      list


def group_fit(fits, class_stats, group):
    if group not in fits:
        fits[group] = solve(add_stats(class_stats[group[0]:group[1] + 1]))
    return fits[group]


def merge_cost(fits, class_stats, left, right):
    union = group_fit(fits, class_stats, (left[0], right[1]))
    return union.dD - fits[left].dD - fits[right].dD


def merge_regions(class_stats, fits):
    groups = [(region, region) for region in range(REGIONS)]
    for group in groups:
        group_fit(fits, class_stats, group)
    dsum = {REGIONS: sum(fits[group].dD for group in groups)}
    partitions = {REGIONS: list(groups)}
    steps = []
    while len(groups) > 1:
        costs = [merge_cost(fits, class_stats, groups[i], groups[i + 1]) for i in range(len(groups) - 1)]
        best = 0
        for i in range(1, len(costs)):
            if costs[i] < costs[best]:
                best = i
        left = groups[best]
        right = groups[best + 1]
        groups = groups[:best] + [(left[0], right[1])] + groups[best + 2:]
        dsum[len(groups)] = sum(fits[group].dD for group in groups)
        partitions[len(groups)] = list(groups)
        steps.append(MergeStep(left, right, costs[best], costs, list(groups), dsum[len(groups)]))
    return steps, dsum, partitions


def luma_rate(lam, filter_count):
    return 16 * lam * (19 + 56 * filter_count)


def luma_decision(class_stats, lam, enable):
    fits = {}
    steps, dsum, partitions = merge_regions(class_stats, fits)
    j_values = {count: dsum[count] + luma_rate(lam, count) for count in range(1, REGIONS + 1)}
    best = 1
    for count in range(2, REGIONS + 1):
        if j_values[count] < j_values[best]:
            best = count
    groups = partitions[best]
    region_map = [0] * REGIONS
    for index, (first, last) in enumerate(groups):
        for region in range(first, last + 1):
            region_map[region] = index
    filters = [fits[group].q for group in groups]
    on = bool(enable) and j_values[best] < 0
    region_dD = [fits[(region, region)].dD for region in range(REGIONS)]
    return LumaDecision(lam, enable, fits, region_dD, steps, dsum, j_values, best, on,
                        groups, region_map, filters)


@dataclass
class ChromaDecision:
    comp:    int
    lam:     int
    enable:  int
    fit:     Fit
    j_value: int
    on:      bool


def chroma_decision(comp, stat, lam, enable):
    fit = solve(stat)
    j_value = fit.dD + 16 * lam * 56
    return ChromaDecision(comp, lam, enable, fit, j_value, bool(enable) and j_value < 0)

# ----------------------------------------------------------------------------
# Result words
# ----------------------------------------------------------------------------


def header_word(number, config, valid, tag_error):
    return (WORD_HEADER << 60
            | (number & 0xFFFF) << 44
            | int(valid) << 43
            | int(tag_error) << 42
            | config.alf_enable << 39
            | config.esao_enable << 36
            | (config.width // 8 - 1) << 27
            | (config.height // 8 - 1) << 18)


def alf_word(comp, on, filter_count):
    return WORD_ALF << 60 | comp << 58 | int(on) << 57 | (filter_count if on else 0) << 52


def map_words(region_map):
    words = []
    for half in range(2):
        fields = 0
        for i in range(8):
            fields |= region_map[8 * half + i] << (4 * i)
        words.append(WORD_MAP << 60 | half << 57 | fields)
    return words


def coefficient_words(comp, index, q):
    fields_a = 0
    for k in range(6):
        fields_a |= (q[k] & 0x7F) << (7 * k)
    fields_b = (q[6] & 0x7F) | (q[7] & 0x7F) << 7 | (q[8] & 0xFFF) << 14
    return [WORD_COEF_A << 60 | comp << 58 | index << 54 | fields_a,
            WORD_COEF_B << 60 | comp << 58 | index << 54 | fields_b]


def esao_word(comp, on, band_count):
    log2_count = band_count.bit_length() - 1 if on else 0
    return WORD_ESAO << 60 | comp << 58 | int(on) << 57 | log2_count << 54


def offset_words(comp, decision):
    words = []
    table = decision.offsets[decision.band_count]
    halves = 2 if decision.band_count == 16 else 1
    for esao_cls in range(ESAO_CLASSES):
        for half in range(halves):
            fields = 0
            for i in range(8):
                band = 8 * half + i
                if band < decision.band_count:
                    fields |= (table[esao_cls][band] & 0xF) << (4 * i)
            words.append(WORD_OFFSET << 60 | comp << 58 | esao_cls << 53 | half << 52 | fields)
    return words


def trailer_word(number, word_count):
    return WORD_TRAILER << 60 | (number & 0xFFFF) << 44 | (word_count & 0xFFFF)


def valid_message(number, config, luma, chroma, esao):
    words = [header_word(number, config, True, False)]
    for comp in range(3):
        if comp == 0:
            on = luma.on
            words.append(alf_word(0, on, luma.filter_count))
            if on:
                words += map_words(luma.region_map)
                for index, q in enumerate(luma.filters):
                    words += coefficient_words(0, index, q)
        else:
            on = chroma[comp - 1].on
            words.append(alf_word(comp, on, 1))
            if on:
                words += coefficient_words(comp, 0, chroma[comp - 1].fit.q)
        words.append(esao_word(comp, esao[comp].on, esao[comp].band_count))
        if esao[comp].on:
            words += offset_words(comp, esao[comp])
    words.append(trailer_word(number, len(words) + 1))
    return words


def invalid_message(number, config):
    return [header_word(number, config, False, True), trailer_word(number, 2)]

# ----------------------------------------------------------------------------
# Picture results
# ----------------------------------------------------------------------------


@dataclass
class PictureResult:
    number:      int
    config:      Config
    first_beat:  int
    valid:       bool = False
    frames:      list = field(default_factory=list)
    class_stats: list = field(default_factory=list)
    written:     list = field(default_factory=list)
    esao_count:  list = field(default_factory=list)
    esao_error:  list = field(default_factory=list)
    esao:        list = field(default_factory=list)
    luma:        LumaDecision = None
    chroma:      list = field(default_factory=list)
    words:       list = field(default_factory=list)


def solve_picture(result):
    config = result.config
    result.luma = luma_decision(result.class_stats, config.lambda_luma, config.alf_enable & 1)
    result.chroma = [chroma_decision(comp, result.class_stats[REGIONS + comp - 1], config.lambda_chroma,
                                     (config.alf_enable >> comp) & 1) for comp in (1, 2)]
    result.esao = []
    for comp in range(3):
        lam = config.lambda_luma if comp == 0 else config.lambda_chroma
        result.esao.append(esao_decision(comp, result.esao_count[comp], result.esao_error[comp],
                                         lam, (config.esao_enable >> comp) & 1))
    result.words = valid_message(result.number, config, result.luma, result.chroma, result.esao)

# ----------------------------------------------------------------------------
# Beat stream, tag check and realignment
# ----------------------------------------------------------------------------

STATE_RESET   = "reset"
STATE_IDLE    = "idle"
STATE_DISCARD = "discard"
STATE_PICTURE = "picture"


class TamegaModel:

    def __init__(self, lanes=18, keep_frames=False):
        if not 18 <= lanes <= 27:
            raise ValueError("lane count must be 18 to 27")
        self.lanes = lanes
        self.keep_frames = keep_frames
        self.state = STATE_RESET
        self.picture_count = 0
        self.tag_errors = 0
        self.results = []
        self.configs = iter(())
        self.current = None

    @property
    def cycles_per_ksample_goal(self):
        return 54000 / self.lanes

    @property
    def pictures_done(self):
        return len(self.results) & 0xFFFF

    @property
    def words(self):
        return [word for result in self.results for word in result.words]

    def run(self, beats, configs):
        self.configs = iter(configs)
        for index, beat in enumerate(beats):
            self.take_beat(index, beat)
        return self.results

    # Stream states

    def take_beat(self, index, beat):
        tag = beat_tag(beat)
        if self.state == STATE_PICTURE:
            if tag == self.expected:
                self.store_beat(beat)
                return
            self.tag_error()
            if tag == START_TAG:
                self.begin_picture(index, beat)
            return
        if tag == START_TAG:
            self.begin_picture(index, beat)
            return
        if self.state == STATE_IDLE:
            self.count_tag_error()
        self.state = STATE_DISCARD

    def count_tag_error(self):
        self.tag_errors = min(TAG_ERROR_MAX, self.tag_errors + 1)

    def tag_error(self):
        self.count_tag_error()
        result = self.current
        result.words = invalid_message(result.number, result.config)
        self.results.append(result)
        self.current = None
        self.state = STATE_DISCARD

    def begin_picture(self, index, beat):
        try:
            word = next(self.configs)
        except StopIteration:
            raise ValueError("no configuration for picture start at beat %d" % index) from None
        config = decode_config(word)
        self.current = PictureResult(self.picture_count & 0xFFFF, config, index)
        self.picture_count += 1
        self.frames = picture_frames(config)
        self.frame_index = 0
        self.class_stats = [[0] * TERMS for _ in range(CLASSES)]
        self.written = [False] * CLASSES
        self.esao_count = [[0] * (ESAO_CLASSES * BANDS) for _ in range(3)]
        self.esao_error = [[0] * (ESAO_CLASSES * BANDS) for _ in range(3)]
        self.begin_frame()
        self.state = STATE_PICTURE
        self.store_beat(beat)

    # Frame assembly

    def begin_frame(self):
        frame = self.frames[self.frame_index]
        self.row = 0
        self.column = 0
        self.deblocked = [[] for _ in range(frame.rows)]
        self.original = [[] for _ in range(frame.rows)]
        self.expected = expected_tag(self.frames, self.frame_index, 0, 0)

    def store_beat(self, beat):
        frame = self.frames[self.frame_index]
        deblocked, original = beat_samples(beat)
        lanes = min(4, frame.columns - 4 * self.column)
        self.deblocked[self.row].extend(deblocked[:lanes])
        self.original[self.row].extend(original[:lanes])
        self.column += 1
        if self.column == frame.beats_per_row:
            self.column = 0
            self.row += 1
            if self.row == frame.rows:
                self.end_frame()
                return
        self.expected = expected_tag(self.frames, self.frame_index, self.row, self.column)

    def end_frame(self):
        frame = self.frames[self.frame_index]
        stats = frame_statistics(frame, self.deblocked, self.original)
        if self.keep_frames:
            stats.deblocked = self.deblocked
            stats.original = self.original
            self.current.frames.append(stats)
        target = self.class_stats[frame.stat_class]
        for k in range(TERMS):
            target[k] += stats.terms[k]
        self.written[frame.stat_class] = True
        count = self.esao_count[frame.comp]
        error = self.esao_error[frame.comp]
        for entry in range(ESAO_CLASSES * BANDS):
            count[entry] += stats.esao_count[entry]
            error[entry] += stats.esao_error[entry]
        self.frame_index += 1
        if self.frame_index == len(self.frames):
            self.end_picture()
        else:
            self.begin_frame()

    def end_picture(self):
        result = self.current
        result.valid = True
        result.class_stats = self.class_stats
        result.written = self.written
        result.esao_count = self.esao_count
        result.esao_error = self.esao_error
        solve_picture(result)
        self.results.append(result)
        self.current = None
        self.state = STATE_IDLE

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(case_dir):
    case_dir = Path(case_dir)
    beats = read_hex(case_dir / "beats.hex")
    results = read_hex(case_dir / "results.hex")
    pictures = []
    for line in read_hex(case_dir / "pictures.hex"):
        pictures.append({
            "beat_count": line >> 96,
            "word_count": (line >> 64) & 0xFFFFFFFF,
            "config":     line & ((1 << 64) - 1),
        })
    return beats, results, pictures


def plain(value):
    if isinstance(value, FrameStatistics):
        return {"frame": plain(value.frame), "terms": value.terms,
                "esao_count": value.esao_count, "esao_error": value.esao_error}
    if dataclasses.is_dataclass(value):
        return {item.name: plain(getattr(value, item.name)) for item in dataclasses.fields(value)}
    if isinstance(value, dict):
        return {str(key): plain(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [plain(item) for item in value]
    return value


def write_centres(path, results):
    lines = []
    for result in results:
        if not result.valid:
            continue
        for stats in result.frames:
            for centre in frame_centres(stats.frame, stats.deblocked, stats.original):
                lines.append(" ".join("%03x" % value for value in centre.t)
                             + " %03x %02x %x %03x %x %02x %d %d\n"
                             % (centre.orig, centre.esao_class, centre.band, centre.error & 0x7FF,
                                centre.comp, centre.stat_class, centre.first, centre.last))
    Path(path).write_text("".join(lines))


def check_case(case_dir, lanes, dump, centres):
    beats, expected_words, pictures = read_case(case_dir)
    model = TamegaModel(lanes, keep_frames=dump is not None or centres is not None)
    results = model.run(beats, [picture["config"] for picture in pictures])
    words = model.words
    failures = []
    if words != expected_words:
        first = next((i for i, (a, b) in enumerate(zip(words, expected_words)) if a != b),
                     min(len(words), len(expected_words)))
        failures.append("result word %d differs (model %d words, file %d words)"
                        % (first, len(words), len(expected_words)))
    if len(results) != len(pictures):
        failures.append("model begins %d pictures, file lists %d" % (len(results), len(pictures)))
    for result, picture in zip(results, pictures):
        if len(result.words) != picture["word_count"]:
            failures.append("picture %d has %d words, file says %d"
                            % (result.number, len(result.words), picture["word_count"]))
    if dump is not None:
        Path(dump).write_text(json.dumps(plain(results), indent=1))
    if centres is not None:
        write_centres(centres, results)
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check test cases against the reference model.")
    parser.add_argument("cases", nargs="+", help="case folders holding beats.hex, results.hex, pictures.hex")
    parser.add_argument("--lanes", type=int, default=18)
    parser.add_argument("--dump", help="write the intermediate values of the one case given as JSON")
    parser.add_argument("--centres", help="write the tap FIFO entries of the valid pictures of the one case given")
    args = parser.parse_args(argv)
    if (args.dump or args.centres) and len(args.cases) != 1:
        parser.error("--dump and --centres take one case")
    failed = 0
    for case_dir in args.cases:
        failures = check_case(case_dir, args.lanes, args.dump, args.centres)
        print("%-40s %s" % (case_dir, "FAIL" if failures else "PASS"))
        for failure in failures:
            print("    " + failure)
        failed += bool(failures)
    print("%d passed, %d failed" % (len(args.cases) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
