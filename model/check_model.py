#!/usr/bin/env python3
"""Self-checks of the slice reference model and of the committed golden cases."""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import rast_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def fits(value, bits):
    return 0 <= value < (1 << bits)


def check_seed_table():
    for index in range(256):
        exact = Fraction(1 << 23, 4096 + 16 * index + 8)
        rounded = math.floor(exact + Fraction(1, 2))
        check(model.SEED_TABLE[index] == rounded, f"seed {index} is {model.SEED_TABLE[index]}, not {rounded}")
        check(1025 <= model.SEED_TABLE[index] <= 2044 and fits(model.SEED_TABLE[index], 11), f"seed {index} range")

    worst, worst_m = 0.0, 0
    for m in range(4096, 8192):
        error = abs(model.SEED_TABLE[(m >> 4) & 0xFF] * m / (1 << 23) - 1)
        if error > worst:
            worst, worst_m = error, m
    print(f"seed table: worst relative error {worst:.4e} (2^{math.log2(worst):.2f}) at m = {worst_m}")
    check(worst <= 1.1 * 2.0 ** -9, "seed table error beyond about 2^-9")


def check_reciprocal():
    widths = {"p": 24, "t": 24, "t16": 16, "x": 27, "r": 18}
    worst, worst_m, above = Fraction(0), 0, 0
    for m in range(4096, 8192):
        terms = model.reciprocal_terms(m)
        check(terms["m"] == m and terms["k"] == 12, f"normalization of {m}")
        for name, bits in widths.items():
            check(fits(terms[name], bits), f"{name} = {terms[name]} overflows {bits} bits at m = {m}")
        error = Fraction(terms["r"] * m, 1 << 29) - 1
        above += error > 0
        worst = max(worst, abs(error))
        if abs(error) == worst:
            worst_m = m
    delta = float(worst)
    print(f"reciprocal: delta = worst |r / (2^17 / (m / 4096)) - 1| = {delta:.4e} (2^{math.log2(delta):.2f}) "
          f"at m = {worst_m}, r above 2^29 / m for {above} of 4096 m")
    check(above == 0, "r above its ideal value, so d could exceed E")
    if above == 0:
        print("reciprocal: r never exceeds 2^29 / m, so d <= E <= 65535 and the clamp of d17 at 65536 never acts")

    for height in range(1, 4097):
        r, k = model.reciprocal(height)
        check(height << (12 - k) == model.reciprocal_terms(height)["m"] and 4096 <= height << (12 - k) < 8192,
              f"k of height {height}")
        check(fits(65535 * r, 34) and fits(model.weight(65535, height) * 16, 39), f"wp or dp width at height {height}")
    return delta


def deposit_sum(start, end, run_weight):
    first, last = start >> 4, end >> 4
    total = model.row_deposit(run_weight, model.coverage(start, end, first))
    if last > first:
        total += model.row_deposit(run_weight, model.coverage(start, end, last))
        total += (last - first - 1) * model.row_deposit(run_weight, 16)
    return total, last - first + 1


def check_energy_sums(delta):
    rng = random.Random(9)
    energies = [0, 1, 10, 255, 4096, 65535] + [rng.randrange(2, 65535) for _ in range(6)]
    worst_error = {energy: 0 for energy in energies}
    worst_one_row = {energy: 0 for energy in energies}
    worst_ratio, worst_case = 0.0, None
    runs = 0
    for height in range(1, 4097):
        span = 4096 - height
        starts = sorted({0, span, (7 * height) % (span + 1), rng.randrange(span + 1)})
        for energy in energies:
            run_weight = model.weight(energy, height)
            for start in starts:
                end = start + height - 1
                total, rows = deposit_sum(start, end, run_weight)
                error = abs(total - energy)
                bound = rows / 2 + energy * delta + rows * 2.0 ** -13
                runs += 1
                check(error <= bound, f"sum {total} of E = {energy} over {start}..{end} is outside {bound:.3f}")
                worst_error[energy] = max(worst_error[energy], error)
                if rows == 1:
                    worst_one_row[energy] = max(worst_one_row[energy], error)
                if error / bound > worst_ratio:
                    worst_ratio, worst_case = error / bound, (start, end, energy, total, bound)

    print(f"deposit sums: {runs} runs, every height 1..4096, bound |sum - E| <= rows/2 + E*delta + rows*2^-13 holds")
    for energy in energies:
        print(f"  E = {energy:5d}: worst |sum - E| = {worst_error[energy]:3d}, in runs of one row {worst_one_row[energy]}")
    start, end, energy, total, bound = worst_case
    print(f"  tightest: start {start} end {end} E {energy} sum {total} against bound {bound:.3f} (ratio {worst_ratio:.4f})")

    # same sum through the per-row model path
    for _ in range(300):
        height = rng.randrange(1, 4097)
        start = rng.randrange(4097 - height)
        energy = rng.choice(energies)
        fast, _ = deposit_sum(start, start + height - 1, model.weight(energy, height))
        check(fast == sum(model.run_deposits(start, start + height - 1, energy)), "fast deposit sum")


def check_exact_placement():
    for energy in range(65536):
        check(model.run_deposits(37, 37, energy) == [energy], f"one-sixteenth run of {energy}")
        check(model.run_deposits(160, 175, energy) == [energy], f"one-row run of {energy}")
    print("placement: one-sixteenth and aligned one-row runs deposit exactly E for every E")


def check_cell_rules():
    check(model.add_cell(65535, 0) == (65535, False), "65535 + 0 saturates")
    check(model.add_cell(65535, 1) == (65535, True), "65535 + 1")
    check(model.add_cell(0, 65536) == (65535, True), "0 + 65536")
    check(model.add_cell(100, 65435) == (65535, False), "exact fill")

    for shift in range(16):
        for cell in sorted({0, 1, 2, (1 << shift) - 1, 1 << shift, 65535}):
            expected = cell if shift == 0 or cell == 0 else cell - max(1, cell >> shift)
            check(model.decay(cell, shift) == expected, f"decay {cell} by {shift}")
        if shift:
            check(model.decay(1, shift) == 0, f"decay 1 by {shift}")
            check(model.decay((1 << shift) - 1, shift) == (1 << shift) - 2, f"decay 2^s-1 by {shift}")
            check(model.decay(1 << shift, shift) == (1 << shift) - 1, f"decay 2^s by {shift}")
            check(all(model.decay(cell, shift) < cell for cell in range(1, 65536)), f"decay {shift} fades")
    check(all(model.decay(cell, 0) == cell for cell in range(65536)), "decay 0 holds")


def check_counters():
    dut = model.RastSlice()
    dut.submit(model.Run(3, 100, 99, 5).pack())
    dut.submit(model.Run(0x23, 0, 15, 5).pack())
    dut.submit(model.Run(0xE3, 50, 10, 5).pack())
    check(dut.drop_count == 3 and not any(any(row) for row in dut.cells), "drop causes")

    dut.dep_en = 0
    check(dut.submit(model.Run(3, 0, 15, 5).pack()) == 1 and dut.drop_count == 4, "deposits disabled")
    dut.dep_en = 1
    dut.slice_index = 1
    check(dut.submit(model.Run(0x23, 0, 15, 5).pack()) == 1 and dut.cells[0][3] == 5, "slice 1")
    dut.slice_index = 0

    dut.drop_count = model.COUNT_MASK
    dut.submit(model.Run(0, 1, 0, 0).pack())
    check(dut.drop_count == 0, "drop counter wrap")

    dut.reset()
    cycles = dut.submit(model.Run(4, 250, 264, 9).pack())
    check(cycles == 2 and dut.cells[15][4] + dut.cells[16][4] > 0, "group crossing")
    check(dut.submit(model.Run(4, 0, 4095, 0).pack()) == 16, "full column cycles")

    dut.reset()
    for _ in range(32):
        dut.submit(model.Run(5, 0, 511, 65535).pack())
    check(dut.sat_count == 2 and dut.cells[0][5] == 65535 and dut.cells[31][5] == 65535, "two-group saturation")
    dut.submit(model.Run(5, 0, 0, 0).pack())
    check(dut.sat_count == 2, "zero deposit at 65535")
    dut.submit(model.Run(5, 4000, 4095, 65535).pack())
    check(dut.sat_count == 2, "clean group")
    dut.sat_count = model.COUNT_MASK
    dut.submit(model.Run(5, 5, 5, 1).pack())
    check(dut.sat_count == 0, "saturation counter wrap")

    dut.frame_count = model.FRAME_MASK
    dut.frame()
    check(dut.frame_count == 0, "frame counter wrap")


def check_readout():
    rng = random.Random(5)
    dut = model.RastSlice(decay_shift=3)
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            dut.cells[row][column] = rng.choice([0, 1, 7, 8, 65535, rng.randrange(65536)])
    before = [list(row) for row in dut.cells]

    # banks as laid out in the macros
    banks = [[0] * 512 for _ in range(model.BANKS)]
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            bank, address = (row >> 1) & 7, ((row >> 4) << 5) | column
            banks[bank][address] |= before[row][column] << (16 * (row & 1))

    beats = dut.frame()
    for address in range(512):
        cells = [(banks[lane >> 1][address] >> (16 * (lane & 1))) & 0xFFFF for lane in range(16)]
        data = 0
        for bit in range(256):
            data |= ((cells[bit % 16] >> (bit // 16)) & 1) << bit
        check(beats[address] == data, f"beat {address}")
        check(model.unpack_beat(data) == cells, f"unpack of beat {address}")
    check(beats[0] >> 240 == sum(((before[lane][0] >> 15) & 1) << lane for lane in range(16)), "bit 15 plane on top")
    check(all(dut.cells[row][column] == model.decay(before[row][column], 3)
              for row in range(model.ROWS) for column in range(model.COLUMNS)), "decay write-back")
    check(dut.frame_count == 1, "frame count")


def beat_cell(beats, row, column):
    return model.unpack_beat(beats[((row >> 4) << 5) | column])[row & 15]


def check_frame_split():
    # A base frame holds a prefix of the accepted groups, so it can cut a run between any two groups
    run = model.Run(9, 0, 4095, 65535)
    share = model.run_deposits(0, 4095, 65535)[0]
    for held in range(17):
        dut = model.RastSlice(decay_shift=2)
        check(dut.accept(run.pack()) == 16 and len(dut.pending) == 16, "a 256-row run is 16 groups")
        first = dut.frame(held)
        check(all(beat_cell(first, row, 9) == (share if row >> 4 < held else 0) for row in range(model.ROWS)),
              f"frame holding {held} groups of a 256-row run")
        dut.deposit()
        second = dut.frame()
        check(all(beat_cell(second, row, 9) == (model.decay(share, 2) if row >> 4 < held else share)
                  for row in range(model.ROWS)), f"frame after the split at {held}")

    # Order per cell: a later deposit never lands in a frame without the earlier ones
    dut = model.RastSlice(decay_shift=4)
    for energy in (65530, 10):
        dut.accept(model.Run(3, 16 * 7, 16 * 7, energy).pack())
    first = dut.frame(1)
    dut.deposit()
    second = dut.frame()
    check(beat_cell(first, 7, 3) == 65530 and beat_cell(second, 7, 3) == 61445 and dut.sat_count == 0,
          "second deposit after the frame")

    # Per word, as when deposits share the banks with the sweep: the cut grows in beat order, a group for
    # a word already read lands on its decayed value and shows in the next frame.
    read_first, read_later = ((7 >> 4) << 5) | 3, ((200 >> 4) << 5) | 3
    dut = model.RastSlice(decay_shift=4)
    dut.submit(model.Run(3, 16 * 7, 16 * 7, 65530).pack())
    dut.submit(model.Run(3, 16 * 200, 16 * 200, 65530).pack())
    for row in (7, 200):
        dut.accept(model.Run(3, 16 * row, 16 * row, 10).pack())
    first = dut.frame([0] * (read_first + 1) + [1] * (read_later - read_first - 1) + [2] * (model.BEATS - read_later))
    second = dut.frame()
    check(beat_cell(first, 7, 3) == 65530 and beat_cell(second, 7, 3) == 61445, "deposit after its word is read")
    check(beat_cell(first, 200, 3) == 65535 and beat_cell(second, 200, 3) == 61440, "deposit before its word is read")
    check(dut.sat_count == 1, "saturation of the deposit before the read only")

    for prefixes in ([1] * 511 + [0], [18] * 512, [-1] * 512, [0] * 511):
        dut = model.RastSlice()
        dut.accept(run.pack())
        dut.accept(model.Run(0, 0, 0, 1).pack())
        try:
            dut.frame(prefixes)
            check(False, f"frame took prefixes {prefixes[:2]}...{prefixes[-1:]} of {len(prefixes)} for 17 groups")
        except ValueError:
            pass
    print("frames: a 256-row run cut after each of its groups, order per cell, prefixes per word")


def check_golden_cases():
    directory = gen_cases.CASE_DIRECTORY
    expected = gen_cases.build_files()
    stale = [name for name, text in expected.items()
             if not (directory / name).is_file() or (directory / name).read_text() != text]
    check(not stale, f"golden cases differ from model/gen_cases.py: {', '.join(stale)}")
    print(f"golden cases: {len(expected)} files compared, {len(stale)} stale")

    for index in range(len(gen_cases.CASES)):
        meta = [int(line, 16) for line in expected[f"case{index}_meta.hex"].split()]
        runs = expected[f"case{index}_runs.hex"].split()
        first = [int(line, 16) for line in expected[f"case{index}_map.hex"].split()]
        second = [int(line, 16) for line in expected[f"case{index}_map2.hex"].split()]
        check(len(meta) == 5 and meta[1] == len(runs) <= 512, f"case {index} run count")
        check(all(len(line) == 12 for line in runs), f"case {index} run width")
        check(len(first) == len(second) == 512, f"case {index} beat count")
        last = model.RastSlice().group_beats(model.Run.unpack(int(runs[-1], 16)))
        if meta[4] == len(last):
            check(all(model.unpack_beat(after) == [model.decay(cell, meta[0]) for cell in model.unpack_beat(before)]
                      for before, after in zip(first, second)), f"case {index} second frame is not the decayed first")
        else:
            check(0 < meta[4] < len(last) == 16, f"case {index} cuts a 256-row run inside")
            cut = {(beat.group << 5) | beat.column for beat in last[meta[4]:]}
            check(all((model.unpack_beat(after) == [model.decay(cell, meta[0]) for cell in model.unpack_beat(before)])
                      == (address not in cut) for address, (before, after) in enumerate(zip(first, second))),
                  f"case {index} second frame differs from the decayed first in other words than the cut groups")


def main():
    check_seed_table()
    delta = check_reciprocal()
    check_energy_sums(delta)
    check_exact_placement()
    check_cell_rules()
    check_counters()
    check_readout()
    check_frame_split()
    check_golden_cases()
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
