# ============================================================================
# gen_cases.py  Writes the testbench cases from the reference model
# ============================================================================

import argparse
import math
import random
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from model import tamega_model as tm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# ----------------------------------------------------------------------------
# Synthetic content
# ----------------------------------------------------------------------------

# Deblocking stand-ins, as (dy, dx, weight) with weights summing to 16
BLUR_KERNELS = {
    "box":        [(dy, dx, (2 - abs(dy)) * (2 - abs(dx))) for dy in (-1, 0, 1) for dx in (-1, 0, 1)],
    "horizontal": [(0, -2, 1), (0, -1, 4), (0, 0, 6), (0, 1, 4), (0, 2, 1)],
    "vertical":   [(-1, 0, 4), (0, 0, 8), (1, 0, 4)],
    "mild":       [(0, 0, 8), (-1, 0, 2), (1, 0, 2), (0, -1, 2), (0, 1, 2)],
    "diagonal":   [(-1, -1, 4), (0, 0, 8), (1, 1, 4)],
}


@dataclass
class Style:
    mean:      int = 500
    base:      float = 180.0
    texture:   float = 40.0
    noise:     float = 3.0
    kernels:   tuple = ("box",)
    step:      int = 4
    residuals: tuple = (10.0,)
    band_bias: tuple = (0,) * 16
    unsharp:   tuple = (0.0,)
    flat:      int = None


def clip_sample(value):
    return max(0, min(1023, int(round(value))))


def wave_set(rng, count, low, high, amplitude):
    waves = []
    for _ in range(count):
        frequency = rng.uniform(low, high)
        angle = rng.uniform(0.0, math.pi)
        waves.append((amplitude * rng.uniform(0.4, 1.0),
                      2.0 * math.pi * frequency * math.cos(angle),
                      2.0 * math.pi * frequency * math.sin(angle),
                      rng.uniform(0.0, 2.0 * math.pi)))
    return waves


def original_plane(rng, width, height, style, scale):
    base = wave_set(rng, 4, 0.002 * scale, 0.012 * scale, style.base)
    texture = wave_set(rng, 5, 0.06 * scale, 0.22 * scale, style.texture)
    phase = rng.uniform(0.0, 2.0 * math.pi)
    strength = [0.65 + 0.35 * math.sin(phase + x * 0.02 * scale) for x in range(width)]
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            value = style.mean
            for amplitude, fx, fy, phase in base:
                value += amplitude * math.cos(fx * x + fy * y + phase)
            detail = 0.0
            for amplitude, fx, fy, phase in texture:
                detail += amplitude * math.cos(fx * x + fy * y + phase)
            value += strength[x] * detail + rng.gauss(0.0, style.noise)
            row.append(clip_sample(value))
        plane.append(row)
    return plane


def deblocked_plane(rng, original, style, block):
    height = len(original)
    width = len(original[0])
    plane = []
    for y in range(height):
        row = []
        for x in range(width):
            kernel = BLUR_KERNELS[style.kernels[(x // block) % len(style.kernels)]]
            residual = style.residuals[(x // block) % len(style.residuals)]
            total = 0
            for dy, dx, weight in kernel:
                total += weight * original[min(height - 1, max(0, y + dy))][min(width - 1, max(0, x + dx))]
            value = total / 16.0 + rng.gauss(0.0, residual)
            value = style.step * round(value / style.step)
            value += style.band_bias[clip_sample(value) >> 6]
            row.append(clip_sample(value))
        plane.append(row)
    return plane


def picture_planes(rng, config, style):
    sizes = [(config.width, config.height, 1, 64)] + [(config.width // 2, config.height // 2, 2, 32)] * 2
    originals = []
    deblocked = []
    for width, height, scale, block in sizes:
        if style.flat is not None:
            flat = [[style.flat] * width for _ in range(height)]
            originals.append(flat)
            deblocked.append(flat)
            continue
        original = original_plane(rng, width, height, style, scale)
        plane = deblocked_plane(rng, original, style, block)
        originals.append(sharpened_plane(original, plane, style, block))
        deblocked.append(plane)
    return originals, deblocked


def sharpened_plane(original, deblocked, style, block):
    """Where unsharp is set, the original becomes a strong unsharp mask of the
    deblocked plane, so the fitted filter has taps beyond the 7-bit range."""
    height = len(original)
    width = len(original[0])
    plane = []
    for y in range(height):
        row = list(original[y])
        for x in range(width):
            gain = style.unsharp[(x // block) % len(style.unsharp)]
            if gain:
                around = (deblocked[max(0, y - 1)][x] + deblocked[min(height - 1, y + 1)][x]
                          + deblocked[y][max(0, x - 1)] + deblocked[y][min(width - 1, x + 1)])
                row[x] = clip_sample(deblocked[y][x] + gain * (deblocked[y][x] - around / 4.0))
        plane.append(row)
    return plane

# ----------------------------------------------------------------------------
# Beats of a picture
# ----------------------------------------------------------------------------


def frame_beats(frame, original, deblocked, rng, filler, first, last):
    size = tm.CTU_SIZE if frame.comp == 0 else tm.CTU_SIZE // 2
    height = len(original)
    width = len(original[0])
    x0 = frame.ctu_x * size - tm.MARGIN
    y0 = frame.ctu_y * size - tm.MARGIN
    beats = []
    for row in range(frame.rows):
        y = min(height - 1, max(0, y0 + row))
        for column in range(frame.beats_per_row):
            samples_d = []
            samples_o = []
            for lane in range(4):
                col = 4 * column + lane
                if col < frame.columns:
                    x = min(width - 1, max(0, x0 + col))
                    samples_d.append(deblocked[y][x])
                    samples_o.append(original[y][x])
                else:
                    samples_d.append(rng.randrange(1024) if filler is None else filler)
                    samples_o.append(rng.randrange(1024) if filler is None else filler)
            start = int(first and row == 0 and column == 0)
            end = int(last and row == frame.rows - 1 and column == frame.beats_per_row - 1)
            beats.append(tm.make_beat(samples_d, samples_o, tm.make_tag(start, end, column, row, frame.comp)))
    return beats


def picture_beats(rng, word, style):
    config = tm.decode_config(word)
    originals, deblocked = picture_planes(rng, config, style)
    frames = tm.picture_frames(config)
    beats = []
    for index, frame in enumerate(frames):
        beats += frame_beats(frame, originals[frame.comp], deblocked[frame.comp], rng, style.flat,
                             index == 0, index == len(frames) - 1)
    return beats


def with_row(beat, row):
    tag = tm.beat_tag(beat)
    tag = (tag & ~(0x7F << 7)) | (row & 0x7F) << 7
    return (beat & ((1 << 80) - 1)) | tag << 80

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------


@dataclass
class Case:
    name:    str
    beats:   list = field(default_factory=list)
    configs: list = field(default_factory=list)

    def picture(self, rng, word, style):
        self.configs.append(word)
        beats = picture_beats(rng, word, style)
        self.beats += beats
        return beats


STYLE_A = Style(mean=420, base=160.0, texture=90.0, kernels=("box", "horizontal", "box", "vertical"),
                residuals=(12.0, 5.0, 10.0, 14.0), band_bias=(2, -2) * 8)
STYLE_B = Style(mean=380, base=200.0, texture=60.0, noise=4.0, kernels=("mild", "diagonal"),
                residuals=(10.0, 12.0), step=8, band_bias=tuple(range(-4, 4)) * 2)
STYLE_C = Style(mean=600, base=150.0, texture=110.0, noise=2.0, kernels=("horizontal", "horizontal", "box"),
                residuals=(9.0, 11.0, 4.0), step=2)
STYLE_D = Style(mean=300, base=220.0, texture=70.0, noise=5.0, kernels=("vertical", "mild", "box", "diagonal"),
                residuals=(11.0, 6.0, 13.0), band_bias=(3, 3, 1, 1, -1, -1, -3, -3) * 2)
STYLE_E = Style(mean=300, base=120.0, texture=70.0, noise=5.0, kernels=("vertical", "mild", "box"),
                residuals=(11.0, 12.0, 13.0), unsharp=(0.0, 6.0, 0.0), band_bias=(3, 3, 1, 1, -1, -1, -3, -3) * 2)
STYLE_F = Style(mean=24, base=6.0, texture=3.0, noise=1.0, kernels=("box", "horizontal"), step=1,
                residuals=(1.5,))


def case_workload():
    case = Case("workload")
    case.picture(random.Random(101), tm.encode_config(256, 64, 64, 32, 7, 7), STYLE_A)
    case.picture(random.Random(102), tm.encode_config(256, 64, 16, 8, 7, 7), STYLE_B)
    case.picture(random.Random(103), tm.encode_config(256, 64, 400, 150, 7, 7), STYLE_C)
    return case


def case_one_ctu():
    case = Case("one_ctu")
    case.picture(random.Random(203), tm.encode_config(8 | 7, 4, 4, 2, 7, 7), STYLE_A)
    return case


def case_edge_ctus():
    case = Case("edge_ctus")
    case.picture(random.Random(301), tm.encode_config(136, 72, 48, 24, 7, 7), STYLE_E)
    return case


def case_flat_max():
    case = Case("flat_max")
    case.picture(random.Random(401), tm.encode_config(64, 64, 64, 32, 7, 7), Style(flat=1023))
    return case


def case_flat_zero():
    case = Case("flat_zero")
    case.picture(random.Random(501), tm.encode_config(64, 64, 64, 32, 7, 7), Style(flat=0))
    return case


def case_large_small():
    case = Case("large_small")
    case.picture(random.Random(601), tm.encode_config(192, 192, 32, 16, 7, 7), STYLE_D)
    case.picture(random.Random(602), tm.encode_config(64, 64, 32, 16, 7, 7), STYLE_A)
    return case


def case_malformed():
    case = Case("malformed")
    good = tm.encode_config(64, 64, 40, 20, 7, 7)

    # good picture
    case.picture(random.Random(701), good, STYLE_A)

    # wrong row field in the middle of the Y frame, the rest discarded
    word = tm.encode_config(64, 64, 40, 20, 3, 6)
    case.configs.append(word)
    beats = picture_beats(random.Random(702), word, STYLE_B)
    broken = 35 * 18 + 7
    beats[broken] = with_row(beats[broken], 36)
    case.beats += beats

    # picture cut off by the next picture's start beat
    word = tm.encode_config(64, 64, 40, 20, 6, 1)
    case.configs.append(word)
    beats = picture_beats(random.Random(703), word, STYLE_C)
    case.beats += beats[:len(beats) // 2]
    case.picture(random.Random(704), tm.encode_config(64, 64, 24, 12, 7, 7), STYLE_D)

    # stray beat between pictures
    stray = picture_beats(random.Random(705), good, STYLE_A)[0]
    case.beats.append(stray & ~(1 << 80))
    case.picture(random.Random(706), good, STYLE_B)
    return case


def case_config_update():
    case = Case("config_update")
    case.picture(random.Random(801), tm.encode_config(64, 64, 64, 32, 7, 7), STYLE_A)
    case.picture(random.Random(802), tm.encode_config(64 | 5, 64 | 3, 12, 6, 5, 6, reserved=2), STYLE_A)
    return case


def case_wide_3840():
    case = Case("wide_3840")
    case.picture(random.Random(901), tm.encode_config(0xFFF, 8, 48, 24, 7, 7), STYLE_C)
    return case


def case_lambda_off():
    case = Case("lambda_off")
    case.picture(random.Random(1001), tm.encode_config(64, 64, 65535, 65535, 7, 7), STYLE_A)
    case.picture(random.Random(1002), tm.encode_config(64, 64, 16, 8, 5, 2), STYLE_A)
    return case


def case_malformed_rows():
    case = Case("malformed_rows")

    # wrong row field on the first beat of a Y row, the rest discarded
    word = tm.encode_config(64, 64, 40, 20, 7, 7)
    case.configs.append(word)
    beats = picture_beats(random.Random(1101), word, STYLE_A)
    broken = 20 * 18
    beats[broken] = with_row(beats[broken], 21)
    case.beats += beats

    # good picture
    case.picture(random.Random(1102), tm.encode_config(64, 64, 40, 20, 7, 7), STYLE_C)

    # picture cut off by the next picture's start beat where a Cb row begins
    word = tm.encode_config(64, 64, 40, 20, 5, 3)
    case.configs.append(word)
    beats = picture_beats(random.Random(1103), word, STYLE_B)
    case.beats += beats[:70 * 18 + 12 * 10]
    case.picture(random.Random(1104), tm.encode_config(64, 64, 24, 12, 7, 7), STYLE_D)
    return case


def case_edge_widths():
    case = Case("edge_widths")
    case.picture(random.Random(1201), tm.encode_config(88, 8, 32, 16, 7, 7), STYLE_A)
    case.picture(random.Random(1202), tm.encode_config(296, 8, 32, 16, 7, 7), STYLE_B)
    case.picture(random.Random(1203), tm.encode_config(16, 520, 32, 16, 7, 7), STYLE_C)
    case.picture(random.Random(1204), tm.encode_config(48, 8, 8, 4, 7, 7), STYLE_D)
    case.picture(random.Random(1205), tm.encode_config(56, 8, 8, 4, 7, 7), STYLE_E)
    case.picture(random.Random(1206), tm.encode_config(200, 136, 24, 12, 7, 7), STYLE_A)
    return case


def case_dark_ctu():
    case = Case("dark_ctu")
    case.picture(random.Random(1115), tm.encode_config(8, 8, 2, 1, 7, 7), STYLE_F)
    return case


CASES = {
    "workload":       case_workload,
    "one_ctu":        case_one_ctu,
    "edge_ctus":      case_edge_ctus,
    "flat_max":       case_flat_max,
    "flat_zero":      case_flat_zero,
    "large_small":    case_large_small,
    "malformed":      case_malformed,
    "config_update":  case_config_update,
    "wide_3840":      case_wide_3840,
    "lambda_off":     case_lambda_off,
    "malformed_rows": case_malformed_rows,
    "edge_widths":    case_edge_widths,
    "dark_ctu":       case_dark_ctu,
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_case(case, results):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    if len(results) != len(case.configs):
        raise RuntimeError("%s: model began %d pictures for %d configurations"
                           % (case.name, len(results), len(case.configs)))
    firsts = [result.first_beat for result in results] + [len(case.beats)]
    if firsts[0] != 0:
        raise RuntimeError("%s: beats before the first picture start" % case.name)
    words = [word for result in results for word in result.words]
    (folder / "beats.hex").write_text("".join("%024x\n" % beat for beat in case.beats))
    (folder / "results.hex").write_text("".join("%016x\n" % word for word in words))
    lines = []
    for index, result in enumerate(results):
        beat_count = firsts[index + 1] - firsts[index]
        lines.append("%08x%08x%016x\n" % (beat_count, len(result.words), case.configs[index]))
    (folder / "pictures.hex").write_text("".join(lines))
    return words


def decision_summary(result):
    if not result.valid:
        return "invalid"
    luma = result.luma
    parts = ["Y alf %s" % ("on F=%d" % luma.filter_count if luma.on else "off (F=%d)" % luma.filter_count)]
    for decision in result.chroma:
        parts.append("%s alf %s" % ("Cb" if decision.comp == 1 else "Cr", "on" if decision.on else "off"))
    for decision in result.esao:
        state = "on" if decision.on else "off"
        parts.append("%s esao %s N=%d" % ("Y Cb Cr".split()[decision.comp], state, decision.band_count))
    return ", ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", help="case names (all when none given)")
    parser.add_argument("--summary", action="store_true", help="print the decisions of every picture")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
    total_start = time.perf_counter()
    for name in names:
        start = time.perf_counter()
        case = CASES[name]()
        model = tm.TamegaModel()
        results = model.run(case.beats, case.configs)
        words = write_case(case, results)
        print("%-14s %6d beats %5d words %3d tag errors %6.2f s"
              % (name, len(case.beats), len(words), model.tag_errors, time.perf_counter() - start))
        if args.summary:
            for result in results:
                print("    picture %d: %s" % (result.number, decision_summary(result)))
    print("total %.2f s" % (time.perf_counter() - total_start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
