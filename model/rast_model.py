"""Bit-exact reference model of the Araguaia-RAST slice."""

from dataclasses import dataclass

ROWS = 256
COLUMNS = 32
ROW_LANES = 16
GROUPS = ROWS // ROW_LANES
BANKS = ROW_LANES // 2
BEATS = GROUPS * COLUMNS
POSITIONS = 16 * ROWS
GROUP_POSITIONS = 16 * ROW_LANES

CELL_MAX = 0xFFFF
DEPOSIT_MAX = 1 << 16
COUNT_MASK = 0xFFFF_FFFF
FRAME_MASK = 0xFFFF
DECAY_MAX = 15


# Reciprocal unit

def seed(index):
    divisor = 4104 + 16 * index
    return ((1 << 24) + divisor) // (2 * divisor)


SEED_TABLE = tuple(seed(index) for index in range(256))


def reciprocal_terms(height):
    k = height.bit_length() - 1
    m = height << (12 - k)
    s = SEED_TABLE[(m >> 4) & 0xFF]
    p = m * s
    t = (1 << 24) - p
    t16 = t >> 8
    x = s * t16
    r = x >> 9
    return {"k": k, "m": m, "seed": s, "p": p, "t": t, "t16": t16, "x": x, "r": r}


def reciprocal(height):
    terms = reciprocal_terms(height)
    return terms["r"], terms["k"]


def weight(energy, height):
    r, k = reciprocal(height)
    return (energy * r) >> k


# Row lane

def coverage(start, end, row):
    low = max(start, 16 * row)
    high = min(end, 16 * row + 15)
    return high - low + 1 if high >= low else 0


def row_deposit(run_weight, cov):
    d = (run_weight * cov + (1 << 16)) >> 17
    return min(d, DEPOSIT_MAX)


# Bank lane

def add_cell(cell, deposit):
    total = cell + deposit
    if total > CELL_MAX:
        return CELL_MAX, True
    return total, False


def decay(cell, shift):
    if shift == 0 or cell == 0:
        return cell
    return cell - max(1, cell >> shift)


# Map stream beat

def pack_beat(cells):
    data = 0
    for plane in range(16):
        for lane, cell in enumerate(cells):
            data |= ((cell >> plane) & 1) << (16 * plane + lane)
    return data


def unpack_beat(data):
    cells = [0] * ROW_LANES
    for plane in range(16):
        for lane in range(ROW_LANES):
            cells[lane] |= ((data >> (16 * plane + lane)) & 1) << plane
    return cells


# Runs

@dataclass(frozen=True)
class Run:
    column: int
    start: int
    end: int
    energy: int

    @classmethod
    def unpack(cls, data):
        return cls((data >> 40) & 0xFF, (data >> 28) & 0xFFF, (data >> 16) & 0xFFF, data & 0xFFFF)

    def pack(self):
        return (self.column << 40) | (self.start << 28) | (self.end << 16) | self.energy

    @property
    def height(self):
        return self.end - self.start + 1

    @property
    def first_group(self):
        return self.start // GROUP_POSITIONS

    @property
    def last_group(self):
        return self.end // GROUP_POSITIONS


@dataclass(frozen=True)
class GroupBeat:
    group: int
    column: int
    start: int
    end: int
    energy: int
    height: int


def run_deposits(start, end, energy):
    run_weight = weight(energy, end - start + 1)
    return [row_deposit(run_weight, coverage(start, end, row)) for row in range(start >> 4, (end >> 4) + 1)]


# Slice at transaction level

class RastSlice:
    def __init__(self, dep_en=1, slice_index=0, decay_shift=0):
        self.dep_en = dep_en
        self.slice_index = slice_index
        self.decay_shift = decay_shift
        self.reset()

    def reset(self):
        self.cells = [[0] * COLUMNS for _ in range(ROWS)]
        self.pending = []
        self.drop_count = 0
        self.sat_count = 0
        self.frame_count = 0

    def is_dropped(self, run):
        return run.end < run.start or (run.column >> 5) != self.slice_index or not self.dep_en

    def group_beats(self, run):
        if self.is_dropped(run):
            return []
        return [GroupBeat(group, run.column & 31, run.start, run.end, run.energy, run.height)
                for group in range(run.first_group, run.last_group + 1)]

    def deposit_group(self, beat):
        run_weight = weight(beat.energy, beat.height)
        saturated = False
        for lane in range(ROW_LANES):
            row = ROW_LANES * beat.group + lane
            deposit = row_deposit(run_weight, coverage(beat.start, beat.end, row))
            self.cells[row][beat.column], lane_saturated = add_cell(self.cells[row][beat.column], deposit)
            saturated |= lane_saturated
        return saturated

    def accept(self, run_data):
        """Judges one run and queues its groups; returns the decoder cycles it takes."""
        run = Run.unpack(run_data)
        if self.is_dropped(run):
            self.drop_count = (self.drop_count + 1) & COUNT_MASK
            return 1

        beats = self.group_beats(run)
        self.pending += beats
        return len(beats)

    def deposit(self, count=None):
        """Deposits the oldest pending groups, all of them by default."""
        count = len(self.pending) if count is None else count
        if not 0 <= count <= len(self.pending):
            raise ValueError(f"{count} groups asked for, {len(self.pending)} pending")
        for beat in self.pending[:count]:
            if self.deposit_group(beat):
                self.sat_count = (self.sat_count + 1) & COUNT_MASK
        del self.pending[:count]

    def submit(self, run_data):
        """Deposits one run and returns the decoder cycles it takes."""
        cycles = self.accept(run_data)
        self.deposit()
        return cycles

    def frame(self, held=None):
        """Reads the map out as 512 map_data beats and writes every cell back decayed.

        held is the number of pending groups deposited before the frame, all by
        default, or a list that gives for each beat the groups deposited before
        its word is read, in beat order and never decreasing.
        """
        if held is None:
            held = len(self.pending)
        prefixes = [held] * BEATS if isinstance(held, int) else list(held)
        if len(prefixes) != BEATS or any(later < earlier for earlier, later in zip(prefixes, prefixes[1:])):
            raise ValueError("a frame needs 512 prefixes that never decrease")
        if prefixes[0] < 0 or prefixes[-1] > len(self.pending):
            raise ValueError(f"prefixes beyond the {len(self.pending)} pending groups")

        shift = self.decay_shift
        beats = []
        done = 0
        for address in range(BEATS):
            self.deposit(prefixes[address] - done)
            done = prefixes[address]
            group, column = address >> 5, address & 31
            rows = range(ROW_LANES * group, ROW_LANES * group + ROW_LANES)
            beats.append(pack_beat([self.cells[row][column] for row in rows]))
            for row in rows:
                self.cells[row][column] = decay(self.cells[row][column], shift)
        self.frame_count = (self.frame_count + 1) & FRAME_MASK
        return beats
