#!/usr/bin/env python3
# ============================================================================
# window_schedule.py  Cycle model of the window line buffer schedule
# ============================================================================

import argparse
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Memory map
# ----------------------------------------------------------------------------

WORD_SAMPLES   = 6
SLOT_WORDS     = 12
ROW_SLOTS      = 14
ORIG_SLOTS     = 6
ORIG_BASE      = (ROW_SLOTS // 2) * SLOT_WORDS
MACRO_WORDS    = 128
READS_PER_UNIT = 4
READ_LATENCY   = 3
PREP_CYCLES    = 4
QUEUE_DEPTH    = 2
LANE_COUNTS    = (18, 27)


# ----------------------------------------------------------------------------
# Sizing from the lane count
# ----------------------------------------------------------------------------

def sample_period(lanes):
    return 54 // lanes


def fifo_storage(lanes):
    return 7 if sample_period(lanes) == 2 else 4


def take_at_grant(lanes):
    return sample_period(lanes) == 2


def goal(lanes):
    return 54000.0 / lanes


def words_per_row(width):
    return (width + 6 + WORD_SAMPLES - 1) // WORD_SAMPLES


def last_unit_centres(width):
    return width + 12 - WORD_SAMPLES * words_per_row(width)


# ----------------------------------------------------------------------------
# Beat stream
# ----------------------------------------------------------------------------

def picture_frames(width, height):
    frames = []
    columns = (width + 63) // 64
    rows = (height + 63) // 64
    for y in range(rows):
        for x in range(columns):
            luma_width = min(64, width - 64 * x)
            luma_height = min(64, height - 64 * y)
            frames.append((0, luma_width, luma_height, y * columns + x))
            frames.append((1, luma_width // 2, luma_height // 2, y * columns + x))
            frames.append((2, luma_width // 2, luma_height // 2, y * columns + x))
    return frames


def picture_beats(width, height):
    beats = []
    for index, (comp, frame_width, frame_height, ctu) in enumerate(picture_frames(width, height)):
        per_row = frame_width // 4 + 2
        for r in range(frame_height + 6):
            for c in range(per_row):
                beats.append({
                    'frame': index,
                    'ctu': ctu,
                    'comp': comp,
                    'width': frame_width,
                    'height': frame_height,
                    'row_first': c == 0,
                    'row_last': c == per_row - 1,
                    'interior': 3 <= r < frame_height + 3,
                    'frame_first': r == 0 and c == 0,
                    'emit': (c % 3) != 0 or c == per_row - 1,
                })
    return beats


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

class WindowModel:

    def __init__(self, beats, lanes, storage):
        self.beats = beats
        self.period = sample_period(lanes)
        self.take_at_grant = take_at_grant(lanes)
        self.capacity = storage + 1
        self.storage_depth = storage
        self.cycle = 0
        self.source = 0
        self.accept_cycle = [None] * len(beats)

        # sample interface
        self.port = None
        self.queue = deque()
        self.ready = True
        self.forward = None
        self.prep = PREP_CYCLES

        # input side of the window
        self.write_queue = deque()
        self.write_row_last = False
        self.write_slot = 0
        self.row_macro = 0
        self.row_count = 0
        self.orig_count = 0
        self.complete = 0
        self.desc_pending = None
        self.desc_current = None

        # prefetch
        self.fetch_active = False
        self.fetch_index = 0
        self.fetch_row = 0
        self.fetch_word = 0
        self.next_busy = False
        self.next_full_at = None
        self.next_unit = None

        # stepper and pipeline
        self.cur_valid = False
        self.cur_mask = []
        self.step_index = 0
        self.s1_valid = False
        self.s2_valid = False

        # tap FIFO and lanes
        self.head_valid = False
        self.stored = 0
        self.occupancy = 0
        self.pops = []

        # figures
        self.max_rows = 0
        self.max_orig = 0
        self.max_stored = 0
        self.reads = [0, 0]
        self.writes = [0, 0]
        self.collisions = 0

    # one clock cycle: decisions from the present state, then the edge
    def tick(self):
        n = self.cycle

        # lanes, popping in the last cycle of every sample period
        pop = self.head_valid and n % self.period == self.period - 1

        # stepper
        emit_now = self.cur_valid and self.cur_mask[self.step_index]
        step = self.cur_valid and (not emit_now or self.occupancy < self.capacity)
        next_full = self.next_full_at is not None and n >= self.next_full_at
        transfer = next_full and (not self.cur_valid or (step and self.step_index == WORD_SAMPLES - 1))

        # prefetch
        start = (not self.fetch_active and (not self.next_busy or transfer)
                 and self.desc_current is not None and self.complete >= 7)
        reading = self.fetch_active or start
        access = [0, 0]
        if reading:
            for macro in range(2):
                self.reads[macro] += 1
                access[macro] += 1

        # writes take the macros only when no read is issued
        write = bool(self.write_queue) and not reading
        if write:
            macro = self.write_queue[0]
            self.writes[macro] += 1
            access[macro] += 1
        if max(access) > 1:
            self.collisions += 1

        # window input
        take = False
        beat = self.forward
        if beat is not None:
            take = True
            if beat['row_first']:
                if self.row_count >= ROW_SLOTS:
                    take = False
                if beat['interior'] and self.orig_count >= ORIG_SLOTS:
                    take = False
            if beat['frame_first'] and self.desc_pending is not None:
                take = False
            queue_free = not self.write_queue or (self.take_at_grant and write and len(self.write_queue) == 1)
            if beat['emit'] and not queue_free:
                take = False

        # checker
        forward_load = False
        if self.queue and self.prep == 0 and (self.forward is None or take):
            forward_load = True

        # port
        accept = self.ready and self.source < len(self.beats)

        # ---------------- edge ----------------

        # FIFO
        bypass = False
        if not self.head_valid or pop:
            if self.stored > 0:
                self.stored -= 1
                self.head_valid = True
            elif self.s2_valid:
                bypass = True
                self.head_valid = True
            else:
                self.head_valid = False
        if self.s2_valid and not bypass:
            self.stored += 1
        if pop:
            self.pops.append(n)
        self.occupancy += (1 if (step and emit_now) else 0) - (1 if pop else 0)
        self.max_stored = max(self.max_stored, self.stored)
        if self.stored > self.storage_depth:
            raise AssertionError('FIFO overflow at cycle %d' % n)

        # pipeline
        self.s2_valid = self.s1_valid
        self.s1_valid = step and emit_now

        # stepper
        if transfer:
            self.cur_valid = True
            self.cur_mask = self.next_unit
            self.step_index = 0
            self.next_busy = False
            self.next_full_at = None
        elif step:
            if self.step_index == WORD_SAMPLES - 1:
                self.cur_valid = False
            else:
                self.step_index += 1

        # prefetch
        if start:
            self.fetch_active = True
            self.fetch_index = 0
            self.next_busy = True
            self.next_unit = self._unit_mask()
        if self.fetch_active:
            if self.fetch_index == READS_PER_UNIT - 1:
                self.fetch_active = False
                self.next_full_at = n + READ_LATENCY
                self._advance_unit()
            else:
                self.fetch_index += 1

        # writes
        if write:
            self.write_queue.popleft()
            if not self.write_queue and self.write_row_last:
                self.complete += 1
                self.write_row_last = False

        # frame descriptor moves on before a new one is taken
        if self.desc_current is None and self.desc_pending is not None:
            self.desc_current = self.desc_pending
            self.desc_pending = None
            self.fetch_row = 0
            self.fetch_word = 0

        # window input
        if take:
            if beat['row_first']:
                self.row_macro = self.write_slot % 2
                self.write_slot = (self.write_slot + 1) % ROW_SLOTS
                self.row_count += 1
                if beat['interior']:
                    self.orig_count += 1
            if beat['frame_first']:
                self.desc_pending = (beat['width'], beat['height'])
            if beat['emit']:
                macro = self.row_macro
                self.write_queue.append(macro)
                if beat['interior']:
                    self.write_queue.append(macro)
                self.write_row_last = beat['row_last']
        self.max_rows = max(self.max_rows, self.row_count)
        self.max_orig = max(self.max_orig, self.orig_count)

        # checker and port
        if forward_load:
            self.forward = self.queue.popleft()
        elif take:
            self.forward = None
        if self.queue and self.prep > 0:
            self.prep -= 1
        if self.port is not None:
            self.queue.append(self.port)
        self.port = None
        if accept:
            self.accept_cycle[self.source] = n
            self.port = self.beats[self.source]
            self.source += 1
        self.ready = len(self.queue) + (1 if self.port is not None else 0) <= QUEUE_DEPTH - 1
        if len(self.queue) > QUEUE_DEPTH:
            raise AssertionError('queue overflow at cycle %d' % n)

        self.cycle += 1

    def _unit_mask(self):
        width, height = self.desc_current
        last = words_per_row(width) - 1
        if self.fetch_word == 0:
            return [False] * WORD_SAMPLES
        if self.fetch_word < last:
            return [True] * WORD_SAMPLES
        count = last_unit_centres(width)
        return [j < count for j in range(WORD_SAMPLES)]

    def _advance_unit(self):
        width, height = self.desc_current
        if self.fetch_word < words_per_row(width) - 1:
            self.fetch_word += 1
            return
        self.fetch_word = 0
        last_row = self.fetch_row == height - 1
        advance = 7 if last_row else 1
        self.complete -= advance
        self.row_count -= advance
        self.orig_count -= 1
        if last_row:
            self.fetch_row = 0
            self.desc_current = self.desc_pending
            self.desc_pending = None
        else:
            self.fetch_row += 1


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(width, height, lanes, storage=None, grant=None, limit=None):
    beats = picture_beats(width, height)
    if storage is None:
        storage = fifo_storage(lanes)
    model = WindowModel(beats, lanes, storage)
    if grant is not None:
        model.take_at_grant = grant
    total = sum(f[1] * f[2] for f in picture_frames(width, height))
    limit = limit or total * 4 + 100000
    while len(model.pops) < total and model.cycle < limit:
        model.tick()
    if len(model.pops) < total:
        raise AssertionError('%dx%d: only %d of %d centres popped' % (width, height, len(model.pops), total))
    bubbles = sum(b - a - model.period for a, b in zip(model.pops, model.pops[1:]))
    ctu_first = []
    seen = set()
    for index, beat in enumerate(beats):
        if beat['ctu'] not in seen:
            seen.add(beat['ctu'])
            ctu_first.append(index)
    figure = None
    if len(ctu_first) >= 3:
        frames = picture_frames(width, height)
        ctus = len(ctu_first)
        centres = sum(f[1] * f[2] for f in frames[3:3 * (ctus - 1)])
        span = model.accept_cycle[ctu_first[-1]] - model.accept_cycle[ctu_first[1]]
        figure = 1000.0 * span / centres
    return model, bubbles, figure


def table(title, header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = '  '.join('=' * w for w in widths)
    print(title)
    print()
    print(rule)
    print('  '.join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in rows:
        print('  '.join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip())
    print(rule)
    print()


def memory_map():
    used = ORIG_BASE + (ORIG_SLOTS // 2) * SLOT_WORDS
    rows = []
    for macro in range(2):
        for slot in range(ROW_SLOTS // 2):
            base = slot * SLOT_WORDS
            rows.append((macro, 'row slot %d' % (2 * slot + macro), '%d to %d' % (base, base + SLOT_WORDS - 1)))
        for slot in range(ORIG_SLOTS // 2):
            base = ORIG_BASE + slot * SLOT_WORDS
            rows.append((macro, 'orig slot %d' % (2 * slot + 1 - macro), '%d to %d' % (base, base + SLOT_WORDS - 1)))
        rows.append((macro, 'unused', '%d to %d' % (used, MACRO_WORDS - 1)))
    return used, rows


def access_schedule():
    rows = []
    for cycle in range(WORD_SAMPLES):
        if cycle < READS_PER_UNIT - 1:
            rows.append((cycle, 'read window row %d' % (2 * cycle), 'read window row %d' % (2 * cycle + 1)))
        elif cycle == READS_PER_UNIT - 1:
            rows.append((cycle, 'read window row %d' % (2 * cycle), 'read centre row original'))
        else:
            rows.append((cycle, 'write', 'write'))
    return rows


SIZES = [
    (192, 128, 'full CTUs'),
    (3840, 128, 'full CTUs, 2160p width'),
    (192, 176, 'last CTU row 48 high'),
    (192, 144, 'last CTU row 16 high'),
    (160, 128, 'last CTU column 32 wide'),
    (200, 136, 'edge CTUs 8 wide and 8 high'),
    (72, 72, 'CTUs 64 and 8 wide and high'),
    (8, 8, 'one 8x8 CTU'),
]


def report(lanes, storage, sweep, sizing):
    global ROW_SLOTS, ORIG_SLOTS
    status = 0
    rows = []
    for width, height, note in SIZES:
        model, bubbles, figure = run(width, height, lanes, storage)
        full = note.startswith('full CTUs')
        if model.collisions or (full and (bubbles or figure != goal(lanes))):
            status = 1
        rows.append(('%dx%d' % (width, height), note, bubbles,
                     '%.1f' % figure if figure is not None else '-',
                     model.max_rows, model.max_orig, model.max_stored,
                     '%.2f' % ((model.reads[0] + model.writes[0]) / model.cycle),
                     '%.2f' % ((model.reads[1] + model.writes[1]) / model.cycle)))
    table('Runs at L = %d (%d cycles a sample) with %d FIFO entries' % (lanes, sample_period(lanes), storage + 1),
          ['picture', 'case', 'bubble cycles', 'cycles/1000', 'row slots', 'orig slots',
           'stored', 'macro 0 busy', 'macro 1 busy'], rows)
    if status:
        print('L = %d: full CTUs must give %.1f cycles per 1000 centres with no bubble and no collision' % (lanes, goal(lanes)))
        print()

    if sweep:
        rows = []
        for depth in range(1, fifo_storage(lanes) + 3):
            row = [depth + 1]
            for width, height in [(192, 128), (200, 136)]:
                model, bubbles, figure = run(width, height, lanes, depth)
                row += [bubbles, '%.1f' % figure]
            rows.append(tuple(row))
        table('FIFO depth at L = %d' % lanes,
              ['entries', '192x128 bubbles', 'cycles/1000', '200x136 bubbles', 'cycles/1000'], rows)

    if sizing:
        rows = []
        grant = take_at_grant(lanes)
        cases = [(14, 6, grant), (12, 6, grant), (14, 4, grant)]
        if grant:
            cases.append((14, 6, False))
        for row_slots, orig_slots, at_grant in cases:
            ROW_SLOTS, ORIG_SLOTS = row_slots, orig_slots
            model, bubbles, figure = run(192, 128, lanes, storage, at_grant)
            rows.append((row_slots, orig_slots, 'yes' if at_grant else 'no', bubbles, '%.1f' % figure))
        ROW_SLOTS, ORIG_SLOTS = 14, 6
        table('Slot counts and packer rule at L = %d, 192x128, %d FIFO entries' % (lanes, storage + 1),
              ['row slots', 'orig slots', 'take at grant', 'bubble cycles', 'cycles/1000'], rows)

    return status


def main():
    parser = argparse.ArgumentParser(description='Window line buffer cycle model')
    parser.add_argument('--lanes', type=int, nargs='+', choices=LANE_COUNTS, default=list(LANE_COUNTS),
                        help='lane counts L to run')
    parser.add_argument('--fifo', type=int, help='FIFO storage entries behind the head register (default from L)')
    parser.add_argument('--sweep', action='store_true', help='sweep the FIFO depth')
    parser.add_argument('--sizing', action='store_true', help='compare fewer row and orig slots')
    args = parser.parse_args()
    status = 0

    used, rows = memory_map()
    table('Row slots', ['macro', 'slot', 'words'], rows)
    if used > MACRO_WORDS:
        print('memory map needs %d words' % used)
        status = 1
    table('Access schedule of one word column at full rate',
          ['cycle', 'macro of the base slot', 'other macro'], access_schedule())

    for lanes in args.lanes:
        storage = args.fifo if args.fifo is not None else fifo_storage(lanes)
        status |= report(lanes, storage, args.sweep, args.sizing)

    print('FAIL' if status else 'PASS')
    return status


if __name__ == '__main__':
    sys.exit(main())
