#!/usr/bin/env python3
"""Writes the golden cases of the slice into tests/cases."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rast_model import RastSlice, Run, unpack_beat

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
PROBE_COLUMN = 31
PROBE_ROW = 240
HEIGHT_CLASSES = (1, 2, 15, 16, 17, 255, 256, 4095, 4096)


def span(column, start, height, energy):
    return Run(column, start, start + height - 1, energy)


def probe_values(shift):
    values = {1, 2, (1 << shift) - 1, 1 << shift, (1 << shift) + 1, (2 << shift) - 1, 65535}
    return sorted(value for value in values if 0 < value <= 65535)


def probe_runs(shift):
    """One-sixteenth runs that set cells of the probe column to known values, row 240 left at 0."""
    runs = [Run(PROBE_COLUMN, 16 * (PROBE_ROW + 1) + 3, 16 * (PROBE_ROW + 1) + 3, 0)]
    for offset, value in enumerate(probe_values(shift)):
        row = PROBE_ROW + 2 + offset
        runs.append(Run(PROBE_COLUMN, 16 * row + offset, 16 * row + offset, value))
    return runs


# Case 0: every height class, ends of the column, group crossings

def height_case():
    runs = [
        span(0, 0, 1, 1234),
        span(1, 4095, 1, 4321),
        span(2, 17, 1, 777),
        span(3, 15, 2, 2000),
        span(3, 0, 2, 3000),
        span(4, 4094, 2, 5000),
        span(5, 0, 15, 15000),
        span(5, 1, 15, 1500),
        span(6, 250, 15, 6000),
        span(7, 0, 16, 16000),
        span(7, 8, 16, 1600),
        span(8, 248, 16, 8000),
        span(9, 0, 17, 17000),
        span(9, 255, 17, 1700),
        span(10, 0, 255, 25500),
        span(10, 1, 255, 2550),
        span(11, 100, 255, 40000),
        span(12, 0, 256, 51200),
        span(13, 128, 256, 30000),
        span(13, 3840, 256, 60000),
        span(14, 0, 4095, 65000),
        span(15, 1, 4095, 40950),
        span(16, 0, 4096, 65535),
        span(17, 0, 4096, 4096),
        span(17, 0, 4096, 12345),
        span(18, 1000, 2000, 20000),
        span(18, 3395, 700, 7000),
        span(31, 0, 3840, 38400),
    ]
    for height in range(3, 15):
        runs.append(span(19, 160 * height + height, height, 1000 * height))

    # heights either side of each power of two
    column = 20
    for power in range(5, 12):
        for height in ((1 << power) - 1, 1 << power, (1 << power) + 1):
            start = (37 * height) % (4097 - height)
            runs.append(span(column, start, height, 3 * height + 11))
        column += 1
    return 1, runs + probe_runs(1)


# Case 1: energies 0, 1, small and 65535, and saturation

def energy_case():
    runs = [
        span(0, 0, 1, 0),
        span(0, 0, 4096, 0),
        span(1, 40, 17, 0),
        span(2, 4095, 1, 1),
        span(2, 160, 16, 1),
        span(2, 33, 2, 1),
        span(3, 0, 4096, 1),
        span(3, 64, 32, 1),
    ]
    for index, (energy, height) in enumerate(((2, 1), (3, 5), (7, 16), (15, 48), (100, 300), (255, 3))):
        runs.append(span(4 + index % 2, 400 * index + 5, height, energy))
    runs += [
        span(6, 100, 1, 65535),
        span(6, 512, 16, 65535),
        span(7, 768, 256, 65535),
        span(8, 0, 4096, 65535),
        span(8, 0, 4096, 65535),
        span(8, 0, 4096, 65535),
        span(9, 1, 4095, 65535),
    ]

    # one group filled to the top, then one past it
    runs += [span(10, 0, 256, 65535)] * 17

    # two groups per run
    runs += [span(11, 512, 512, 65535)] * 33

    # one cell, back to back
    runs += [span(12, 0, 1, 65535), span(12, 0, 1, 1), span(12, 0, 1, 0), span(12, 1, 1, 65535)]
    runs += [span(13, 85, 1, 65535), span(13, 80, 16, 40000)]

    # only the first of two groups saturates
    runs += [span(14, 250, 1, 65535), span(14, 250, 15, 60000)]
    return 8, runs + probe_runs(8)


# Case 2: dropped runs between deposits

def drop_case():
    runs = [
        span(0, 0, 256, 10000),
        Run(0, 100, 99, 500),
        Run(1, 4095, 0, 65535),
        Run(2, 1, 0, 1),
        Run(0, 256, 255, 700),
        span(0x20, 0, 256, 10000),
        span(0x45, 300, 40, 2000),
        span(0x7F, 0, 4096, 65535),
        span(0x87, 16, 16, 3000),
        span(0xB0, 1000, 3000, 30000),
        span(0xC1, 4095, 1, 40000),
        span(0xE0 | PROBE_COLUMN, 0, 1, 500),
        span(0xFF, 2000, 100, 65535),
        Run(0x45, 300, 200, 900),
        Run(0xE3, 4095, 0, 1),
    ]

    # same word around dropped runs
    runs += [
        span(3, 32, 16, 4000),
        span(0x23, 32, 16, 4000),
        span(3, 32, 16, 4000),
        Run(3, 47, 32, 4000),
        span(3, 40, 1, 123),
    ]
    runs += [
        span(4, 0, 4096, 20000),
        span(0x24, 0, 4096, 20000),
        Run(4, 4095, 4094, 20000),
        span(4, 0, 4096, 20000),
        span(0x1F, 0, 3840, 7777),
        span(0x1F, 3839, 1, 222),
    ]
    return 15, runs + probe_runs(15)


# Case 3: the same word back to back at every distance

def forward_case():
    runs = [span(0, 5, 1, 1000)] * 8
    runs += [span(1, 0, 16, 2000), span(1, 16, 16, 3000), span(1, 0, 16, 500), span(1, 16, 16, 700)]
    runs += [span(2, 16 * row, 16, 100 + row) for row in range(16)]

    # same word after 1 to 5 other words
    for distance in range(1, 6):
        column = 2 + distance
        runs.append(span(column, 64, 8, 1111 * distance))
        runs += [span(9, 256 * other, 16, 50) for other in range(distance)]
        runs.append(span(column, 70, 8, 999))

    # a multi-group run then its last and first groups
    runs += [span(10, 0, 768, 7680), span(10, 700, 16, 4000), span(10, 0, 16, 4000)]
    runs += [span(11, 0, 4096, 40960), span(11, 4080, 16, 1000), span(11, 0, 16, 1000), span(11, 2048, 16, 1000)]

    # neighbours that are not the same word
    runs += [span(12, 768, 16, 600), span(13, 768, 16, 600), span(12, 1024, 16, 600), span(12, 768, 16, 600)]

    # a dropped run between two deposits of one word
    runs += [span(14, 0, 1, 300), Run(14, 9, 8, 300), span(14, 0, 1, 300), span(0x2E, 0, 1, 300), span(14, 0, 1, 300)]

    # saturation through the forward path
    runs += [span(15, 80, 1, 65535), span(15, 80, 1, 1), span(15, 81, 15, 65535), span(15, 80, 16, 65535)]
    runs += [span(16, 0, 32, 65535)] * 6
    return 0, runs + probe_runs(0)


# Cases 4 and 5: random runs from a fixed seed

def random_height(rng):
    return min(4096, max(1, round(2 ** rng.uniform(0.0, 12.05))))


def random_case():
    rng = random.Random(4)
    runs = []
    for _ in range(512):
        roll = rng.random()
        column = rng.randrange(32)
        if roll < 0.04:
            column |= rng.randrange(1, 8) << 5
        height = random_height(rng)
        start = rng.randrange(4097 - height)
        choice = rng.random()
        if choice < 0.05:
            energy = rng.choice((0, 1, 65535))
        elif choice < 0.25:
            energy = rng.randrange(1, 64)
        else:
            energy = rng.randrange(65536)
        if 0.04 <= roll < 0.07 and height > 1:
            runs.append(Run(column, start + height - 1, start, energy))
        else:
            runs.append(span(column, start, height, energy))
    return 4, runs


def cluster_case():
    rng = random.Random(5)
    runs = []
    for _ in range(480):
        column = rng.choice((0, 1, 17, 31))
        group = rng.choice((0, 0, 7, 15))
        height = min(random_height(rng), 1024)
        start = min(256 * group + rng.randrange(256), 4096 - height)
        energy = rng.randrange(20000, 65536)
        runs.append(span(column, start, height, energy))
    return 12, runs


# Case 6: a 256-row run cut by the first frame

SPLIT_HELD = 6


def split_case():
    runs = [
        span(9, 16 * 200, 16, 65500),
        span(9, 16 * 40, 16, 1000),
        span(8, 0, 4096, 65535),
        span(10, 16 * 100 + 5, 1, 77),
        span(9, 0, 4096, 40000),
    ]
    return 3, runs


CASES = (height_case, energy_case, drop_case, forward_case, random_case, cluster_case, split_case)

# Groups of the last run that the first frame holds, where the frame cuts it
HELD = {split_case: SPLIT_HELD}


def play(decay_shift, runs, held=None):
    """Deposits all runs but the last groups of the last one, then two frames."""
    dut = RastSlice(dep_en=1, slice_index=0, decay_shift=decay_shift)
    for run in runs[:-1]:
        dut.submit(run.pack())
    dut.accept(runs[-1].pack())
    held = len(dut.pending) if held is None else held
    first = dut.frame(held)
    dut.deposit()
    second = dut.frame()
    return dut.drop_count, dut.sat_count, first, second, held


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build_files():
    files = {}
    for index, case in enumerate(CASES):
        decay_shift, runs = case()
        if len(runs) > 512:
            raise ValueError(f"case {index} has {len(runs)} runs")
        drops, saturations, first, second, held = play(decay_shift, runs, HELD.get(case))
        files[f"case{index}_meta.hex"] = hex_lines((decay_shift, len(runs), drops, saturations, held), 8)
        files[f"case{index}_runs.hex"] = hex_lines((run.pack() for run in runs), 12)
        files[f"case{index}_map.hex"] = hex_lines(first, 64)
        files[f"case{index}_map2.hex"] = hex_lines(second, 64)
    return files


# Coverage of the set

def word_distances(runs):
    """Decoder-cycle distances between successive deposits of one word."""
    dut = RastSlice()
    last_seen, distances, cycle = {}, set(), 0
    for run in runs:
        for beat in dut.group_beats(run):
            word = (beat.group, beat.column)
            if word in last_seen:
                distances.add(cycle - last_seen[word])
            last_seen[word] = cycle
            cycle += 1
        if dut.is_dropped(run):
            cycle += 1
    return distances


def probe_errors(decay_shift, runs, first):
    probes = probe_runs(decay_shift)
    if runs[-len(probes):] != probes:
        return []
    errors = []
    expected = [0, 0] + probe_values(decay_shift)
    cells = unpack_beat(first[(PROBE_ROW // 16) * 32 + PROBE_COLUMN])
    for lane, value in enumerate(expected):
        cell = cells[lane]
        if cell != value:
            errors.append(f"probe row {PROBE_ROW + lane} holds {cell}, not {value}")
    return errors


def coverage_errors():
    heights, energies, shifts, distances = set(), set(), set(), set()
    starts, ends, crossing, end_before_start, other_slice, saturations = set(), set(), False, 0, 0, 0
    errors = []
    for case in CASES:
        decay_shift, runs = case()
        shifts.add(decay_shift)
        dut = RastSlice()
        for run in runs:
            if run.end < run.start:
                end_before_start += 1
            elif run.column >> 5:
                other_slice += 1
            else:
                heights.add(run.height)
                energies.add(run.energy)
                starts.add(run.start)
                ends.add(run.end)
                crossing |= run.first_group != run.last_group
        distances |= word_distances(runs)
        drops, saturation_count, first, _, _ = play(decay_shift, runs, HELD.get(case))
        saturations += saturation_count
        errors += probe_errors(decay_shift, runs, first)

    missing_heights = set(HEIGHT_CLASSES) - heights
    if missing_heights:
        errors.append(f"heights not covered: {sorted(missing_heights)}")
    if not {0, 1, 65535} <= energies or not energies & set(range(2, 16)):
        errors.append("energies 0, 1, small and 65535 not all covered")
    if 0 not in starts or 4095 not in ends or not crossing:
        errors.append("positions 0 and 4095 or a group crossing not covered")
    if not {1, 2, 3, 4, 5} <= distances:
        errors.append(f"same-word distances covered: {sorted(distances)[:8]}")
    if not {0, 1, 8, 15} <= shifts:
        errors.append("decay shifts 0, 1, 8 and 15 not all covered")
    if not (end_before_start and other_slice and saturations):
        errors.append("a drop cause or saturation not covered")
    return errors


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_DIRECTORY
    errors = coverage_errors()
    for error in errors:
        print("gen_cases: " + error, file=sys.stderr)
    if errors:
        return 1

    directory.mkdir(parents=True, exist_ok=True)
    for name, text in build_files().items():
        (directory / name).write_text(text)
    print(f"gen_cases: {len(CASES)} cases written to {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
