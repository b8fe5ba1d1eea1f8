# ============================================================================
# solver_schedule.py  Cycle count of the solver schedule
# ============================================================================

"""Counts the cycles of the solver from stats_done to msg_done.

The fit engine is simulated one issue slot at a time with the stall rules of
the RTL. The merge, ESAO and message steps are fixed sequences whose lengths
are written out below. Run it to print the worst and typical counts.
"""

import itertools
import random
import sys

# ============================================================================
# Pipeline constants
# ============================================================================

POST_STAGE = 5          # an op issued at t posts at t + 5
BLOCK_STAGES = 4        # posts in the 4 stages after issue block a dependent op
RECIP_LATENCY = 18      # D posted at X, an op using P can issue at X + 18
FIT_START = 1           # fit_start pulse to the first gather cycle
FIT_DONE = 1            # last post to the fit_done pulse

WORDS_PER_CLASS = 14
ESAO_ADDRESS_CYCLES = 3
ESAO_JOB_CYCLES = 5
ESAO_COST_TAIL = 2
ESAO_CHOICE = 5
ESAO_CLASSES = 17

REGION_WRITE = 1        # dD into the group table
COST_STEPS = 4          # two table reads, a subtraction and a write
SCAN_STEPS = 17         # 15 pair positions and the read latency
MERGE_STEPS = 5         # merged group dD, running sum and J(F)
CHROMA_STEPS = 1
INIT_STEPS = 2          # J(16) and the first best
MESSAGE_CLASS_STEPS = 2 # request and done handshake of one ESAO class
START_STEPS = 1         # stats_done to the first fit request
SURVEY_STEPS = 1        # end of the merge to the header
DONE_STEPS = 2          # trailer word to the msg_done pulse


# ============================================================================
# Fit engine
# ============================================================================

def fit_ops():
    """Op list of one nonsingular fit after the gather.

    Each op is a dict with reads_store, dep, p_index (or None), post
    ('W', 'L', 'LS', 'D', 'T', 'E' or None). 'L' posts into the store,
    'LS' into a register.
    """
    ops = []

    def op(reads_store, dep=False, p_index=None, post=None):
        ops.append(dict(reads_store=reads_store, dep=dep, p_index=p_index, post=post))

    # LDL^T rows 0 to 8, then row 9 for z and y
    for i in range(10):
        last_j = 8 if i == 9 else i
        for j in range(last_j + 1):
            diagonal = (j == i)
            if diagonal:
                if i >= 1:
                    op(False, dep=True, p_index=i - 1, post='L')
                op(True, post='D' if i == 0 else None)
                for k in range(i):
                    op(True, dep=(k == i - 1), post='D' if k == i - 1 else None)
            else:
                op(True, post='W' if j == 0 else None)
                for k in range(j):
                    op(True, dep=(k == j - 1), post='W' if k == j - 1 else None)
                if j >= 1:
                    op(False, p_index=j - 1, post='LS' if i == 9 else 'L')
        if i == 9:
            op(False, dep=True, p_index=8, post='LS')

    # Back substitution
    for i in range(8, -1, -1):
        op(False, dep=(i == 8), post='W' if i == 8 else None)
        for k in range(8, i, -1):
            op(True, dep=(k == i + 1), post='W' if k == i + 1 else None)

    # Distortion
    op(True, dep=True)
    op(True)
    for i in range(9):
        op(True)
        for j in range(i):
            op(True)
        if i >= 1:
            op(False, dep=True)
            op(False)
        op(True, post='T')
    op(False, dep=True)
    op(False, post='E')
    return ops


def gather_cycles(classes):
    """Cycles from the first gather cycle to the first LDL issue."""
    return (WORDS_PER_CLASS - 1) * (classes + 3) + classes + 5


def solve_cycles():
    """Cycles from the first LDL issue to the last post, simulated."""
    ops = fit_ops()
    issued = []                  # (cycle, op)
    p_ready = {}
    cycle = 0
    for entry in ops:
        while True:
            blocked = False
            if entry['dep']:
                for when, other in issued[-BLOCK_STAGES:]:
                    if other['post'] and cycle - when <= BLOCK_STAGES:
                        blocked = True
            if entry['p_index'] is not None:
                ready = p_ready.get(entry['p_index'])
                if ready is None or cycle < ready:
                    blocked = True
            if entry['reads_store']:
                for when, other in issued[-POST_STAGE:]:
                    if other['post'] == 'L' and cycle - when == POST_STAGE:
                        blocked = True
            if not blocked:
                break
            cycle += 1
            if cycle > 100000:
                raise RuntimeError('fit schedule deadlock')
        issued.append((cycle, entry))
        if entry['post'] == 'D':
            row = sum(1 for _, other in issued if other['post'] == 'D') - 1
            p_ready[row] = cycle + POST_STAGE + RECIP_LATENCY
        cycle += 1
    return issued[-1][0] + POST_STAGE + 1


SOLVE = solve_cycles()


def fit_cycles(classes):
    """Cycles from fit_start to fit_done for a group of the given size."""
    return FIT_START + gather_cycles(classes) + SOLVE + FIT_DONE


# ============================================================================
# Luma merge
# ============================================================================

def new_pairs(starts, left):
    """Group sizes of the new pairs after merging the pair at group index left."""
    merged = starts[:left] + [starts[left]] + starts[left + 2:]
    ends = merged[1:] + [16]
    fits = []
    if left > 0:
        fits.append(ends[left] - merged[left - 1])
    if left < len(merged) - 1:
        fits.append(ends[left + 1] - merged[left])
    return merged, fits


def merge_cycles(order):
    """Cycles of the 15 merge steps for a sequence of group indices."""
    starts = list(range(16))
    total = 0
    for left in order:
        starts, fits = new_pairs(starts, left)
        total += SCAN_STEPS + MERGE_STEPS
        total += sum(fit_cycles(size) + COST_STEPS for size in fits)
    return total


def worst_merge():
    """Largest merge cost over every merge order, by search over partitions."""
    memo = {}

    def best(starts):
        key = tuple(starts)
        if key in memo:
            return memo[key]
        if len(starts) == 1:
            memo[key] = (0, [])
            return memo[key]
        result = (-1, [])
        for left in range(len(starts) - 1):
            merged, fits = new_pairs(starts, left)
            cost = SCAN_STEPS + MERGE_STEPS
            cost += sum(fit_cycles(size) + COST_STEPS for size in fits)
            rest, order = best(merged)
            if cost + rest > result[0]:
                result = (cost + rest, [left] + order)
        memo[key] = result
        return result

    return best(list(range(16)))


def random_merge(rng):
    starts = list(range(16))
    order = []
    while len(starts) > 1:
        left = rng.randrange(len(starts) - 1)
        order.append(left)
        starts, _ = new_pairs(starts, left)
    return order


def groups_after(order, steps):
    starts = list(range(16))
    for left in order[:steps]:
        starts, _ = new_pairs(starts, left)
    ends = starts[1:] + [16]
    return [e - s for s, e in zip(starts, ends)]


# ============================================================================
# ESAO engine
# ============================================================================

def esao_jobs(bands, address):
    """Offsets computed at one address: bands 0 is the first pass (all counts)."""
    if bands == 0:
        return 7 + (1 if address % 2 else 0) + (1 if address == 3 else 0)
    if bands >= 4:
        return bands // 4
    if bands == 2:
        return 1 if address % 2 else 0
    if bands == 1:
        return 1 if address == 3 else 0
    return 0


def esao_class_cycles(bands):
    """bands: 0 first pass, 16..1 second pass, -1 clear only."""
    return sum(ESAO_ADDRESS_CYCLES + ESAO_JOB_CYCLES * esao_jobs(max(bands, 0) if bands >= 0 else -1, a)
               for a in range(4))


def esao_first_pass():
    per_component = ESAO_CLASSES * esao_class_cycles(0) + ESAO_COST_TAIL + ESAO_CHOICE
    return 3 * per_component


# ============================================================================
# Whole solver
# ============================================================================

def alf_cycles(order):
    regions = 16 * (fit_cycles(1) + REGION_WRITE)
    pairs = 15 * (fit_cycles(2) + COST_STEPS)
    chroma = 2 * (fit_cycles(1) + CHROMA_STEPS)
    return regions + pairs + chroma + INIT_STEPS + merge_cycles(order)


def message_cycles(filter_sizes, luma_on, chroma_on, esao_bands):
    """filter_sizes: regions per luma filter; esao_bands: per component, 0 when off."""
    cycles = 1                                        # HEADER
    for comp in range(3):
        cycles += 1                                   # ALF word
        if comp == 0 and luma_on:
            cycles += 2                               # MAP words
            for size in filter_sizes:
                cycles += fit_cycles(size) + 2        # refit, COEF_A and COEF_B
        if comp > 0 and chroma_on[comp - 1]:
            cycles += fit_cycles(1) + 2
        cycles += 1                                   # ESAO word
        bands = esao_bands[comp]
        for _ in range(ESAO_CLASSES):
            if bands:
                words = 2 if bands == 16 else 1
                cycles += esao_class_cycles(bands) + MESSAGE_CLASS_STEPS + words
            else:
                cycles += esao_class_cycles(-1) + MESSAGE_CLASS_STEPS
    cycles += 1 + DONE_STEPS                          # TRAILER and msg_done
    return cycles


def total_cycles(order, chosen_filters, luma_on, chroma_on, esao_bands):
    alf = alf_cycles(order)
    first_pass = esao_first_pass()
    sizes = groups_after(order, 16 - chosen_filters)
    message = message_cycles(sizes, luma_on, chroma_on, esao_bands)
    return START_STEPS + max(alf, first_pass) + SURVEY_STEPS + message, alf, first_pass, message


def worst_case():
    merge, order = worst_merge()
    best = None
    for filters in range(1, 17):
        result = total_cycles(order, filters, True, (True, True), (16, 16, 16))
        if best is None or result[0] > best[0][0]:
            best = (result, filters)
    return best, order


def typical_case(samples=2000, seed=1):
    rng = random.Random(seed)
    totals = []
    for _ in range(samples):
        order = random_merge(rng)
        totals.append(total_cycles(order, 4, True, (True, True), (4, 4, 4))[0])
    return sum(totals) // len(totals)


def main():
    print(f'fit solve part            {SOLVE:7d} cycles')
    for classes in (1, 2, 4, 8, 16):
        print(f'fit of {classes:2d} regions        {fit_cycles(classes):7d} cycles')
    print(f'ESAO first pass           {esao_first_pass():7d} cycles')
    (result, filters), order = worst_case()
    total, alf, first_pass, message = result
    print(f'worst merge order         {order}')
    print(f'worst ALF (merge phase)   {alf:7d} cycles')
    print(f'worst message ({filters:2d} filters) {message:7d} cycles')
    print(f'worst total               {total:7d} cycles')
    print(f'typical total             {typical_case():7d} cycles')
    return 0


if __name__ == '__main__':
    sys.exit(main())
