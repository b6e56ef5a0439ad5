"""Merge engine reference model"""

import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

# VVC 8-tap luma filter, one row per 1/16 phase
FILTER = np.array([
    [0, 0, 0, 64, 0, 0, 0, 0],
    [0, 1, -3, 63, 4, -2, 1, 0],
    [-1, 2, -5, 62, 8, -3, 1, 0],
    [-1, 3, -8, 60, 13, -4, 1, 0],
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 52, 26, -8, 3, -1],
    [-1, 3, -9, 47, 31, -10, 4, -1],
    [-1, 4, -11, 45, 34, -10, 4, -1],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [-1, 4, -10, 34, 45, -11, 4, -1],
    [-1, 4, -10, 31, 47, -9, 3, -1],
    [-1, 3, -8, 26, 52, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
    [0, 1, -4, 13, 60, -8, 3, -1],
    [0, 1, -3, 8, 62, -5, 2, -1],
    [0, 1, -2, 4, 63, -3, 1, 0],
], dtype=np.int64)

HADAMARD = np.array([
    [1, 1, 1, 1],
    [1, -1, 1, -1],
    [1, 1, -1, -1],
    [1, -1, -1, 1],
], dtype=np.int64)

CTU_SIZE = 128
LIST_SIZE = 6
HISTORY_SIZE = 5
COST_MAX = (1 << 32) - 1
SAMPLE_MAX = 1023

# Core registers of node 0
PIC_WIDTH = 0x10
PIC_HEIGHT = 0x11
LAMBDA_MERGE = 0x12
LAMBDA_SKIP_LO = 0x13
LAMBDA_SKIP_HI = 0x14
SCALE_L0 = 0x15
SCALE_L1 = 0x16
REF_CONFIG = 0x17

# Record kinds on mc_mv_data
KIND_HEADER = 0
KIND_LEFT = 1
KIND_ABOVE = 2
KIND_ABOVE_RIGHT = 3
KIND_ABOVE_LEFT = 4
KIND_COLLOCATED = 5

SPATIAL_KINDS = ("B1", "A1", "B0", "A0", "B2")
CANDIDATE_KINDS = ("spatial", "temporal", "history", "pairwise", "zero")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


@dataclass(frozen=True)
class Motion:
    mv0x: int = 0
    mv0y: int = 0
    mv1x: int = 0
    mv1y: int = 0
    ref0: int = 0
    ref1: int = 0
    dir: int = 0

    def uses(self, lst):
        return bool(self.dir >> lst & 1)

    def vector(self, lst):
        return (self.mv0x, self.mv0y) if lst == 0 else (self.mv1x, self.mv1y)

    def ref(self, lst):
        return self.ref0 if lst == 0 else self.ref1

    def lists(self):
        return [lst for lst in (0, 1) if self.uses(lst)]

    def canonical(self):
        result = self
        if not self.uses(0):
            result = replace(result, mv0x=0, mv0y=0, ref0=0)
        if not self.uses(1):
            result = replace(result, mv1x=0, mv1y=0, ref1=0)
        return result

    def pack(self):
        word = self.mv0x & 0xFFFF
        word |= (self.mv0y & 0xFFFF) << 16
        word |= (self.mv1x & 0xFFFF) << 32
        word |= (self.mv1y & 0xFFFF) << 48
        word |= (self.ref0 & 3) << 64
        word |= (self.ref1 & 3) << 66
        word |= (self.dir & 3) << 68
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            mv0x=signed(word, 16),
            mv0y=signed(word >> 16, 16),
            mv1x=signed(word >> 32, 16),
            mv1y=signed(word >> 48, 16),
            ref0=word >> 64 & 3,
            ref1=word >> 66 & 3,
            dir=word >> 68 & 3,
        )


@dataclass
class Config:
    pic_width: int = 3840
    pic_height: int = 2160
    lambda_merge: int = 0x0100
    lambda_skip: int = 0x1000
    scale_l0: int = 0x0100
    scale_l1: int = 0x0100
    ref_config: int = 0x0010

    def write(self, address, data):
        data &= 0xFFFF
        if address == PIC_WIDTH:
            self.pic_width = data & 0x1FFF
        elif address == PIC_HEIGHT:
            self.pic_height = data & 0x1FFF
        elif address == LAMBDA_MERGE:
            self.lambda_merge = data
        elif address == LAMBDA_SKIP_LO:
            self.lambda_skip = (self.lambda_skip & 0xFF0000) | data
        elif address == LAMBDA_SKIP_HI:
            self.lambda_skip = (self.lambda_skip & 0xFFFF) | (data & 0xFF) << 16
        elif address == SCALE_L0:
            self.scale_l0 = data & 0x1FFF
        elif address == SCALE_L1:
            self.scale_l1 = data & 0x1FFF
        elif address == REF_CONFIG:
            self.ref_config = data & 0x1F

    @property
    def bi(self):
        return bool(self.ref_config >> 4 & 1)

    @property
    def ref_count_l0(self):
        return (self.ref_config & 3) + 1

    @property
    def ref_count_l1(self):
        return (self.ref_config >> 2 & 3) + 1

    @property
    def zero_ref_count(self):
        if self.bi:
            return min(self.ref_count_l0, self.ref_count_l1)
        return self.ref_count_l0

    def scale(self, lst):
        return signed(self.scale_l0 if lst == 0 else self.scale_l1, 13)


@dataclass(frozen=True)
class CodingUnit:
    number: int
    size: int
    cx: int
    cy: int

    @property
    def plane(self):
        return 0 if self.size == 32 else 1

    def origin(self, ctu_col, ctu_row):
        return CTU_SIZE * ctu_col + self.size * self.cx, CTU_SIZE * ctu_row + self.size * self.cy


def z_position(index, bits):
    col = 0
    row = 0
    for bit in range(bits):
        col |= (index >> (2 * bit) & 1) << bit
        row |= (index >> (2 * bit + 1) & 1) << bit
    return col, row


def ctu_units():
    units = []
    for k in range(16):
        cx, cy = z_position(k, 2)
        units.append(CodingUnit(5 * k, 32, cx, cy))
        for m in range(4):
            cx, cy = z_position(4 * k + m, 3)
            units.append(CodingUnit(5 * k + 1 + m, 16, cx, cy))
    return units


def is_evaluated(config, cu, ctu_col, ctu_row):
    x, y = cu.origin(ctu_col, ctu_row)
    return x + cu.size <= config.pic_width and y + cu.size <= config.pic_height


def evaluated_units(config, ctu_col, ctu_row):
    return [cu for cu in ctu_units() if is_evaluated(config, cu, ctu_col, ctu_row)]


# Neighbour granules relative to the CTU, in list order of the roles
def neighbour_granules(cu):
    u = cu.size // 16
    cx = cu.cx
    cy = cu.cy
    return {
        "B1": (u * cx + u - 1, u * cy - 1),
        "A1": (u * cx - 1, u * cy + u - 1),
        "B0": (u * cx + u, u * cy - 1),
        "A0": (u * cx - 1, u * cy + u),
        "B2": (u * cx - 1, u * cy - 1),
    }


@dataclass
class Externals:
    left: list
    above: list
    above_right: Motion
    above_left: Motion


class NeighbourStore:
    """Frontier of one plane: last winner per column, per row, and the corners"""

    def __init__(self, count):
        self.row = [None] * count
        self.column = [None] * count
        self.corner = [None] * count
        self.winners = {}

    def start_ctu(self):
        # Clear only the availability map, so that a stale frontier entry shows up as a mismatch
        self.winners = {}

    def write(self, cx, cy, motion):
        self.corner[cy] = self.row[cx]
        self.row[cx] = motion
        self.column[cy] = motion
        self.winners[(cx, cy)] = motion

    def lookup(self, role, position, current):
        if position not in self.winners:
            return None
        if role in ("A1", "A0"):
            motion = self.column[position[1]]
        elif role in ("B1", "B0"):
            motion = self.row[position[0]]
        else:
            motion = self.corner[current[1]]
        if motion != self.winners[position]:
            raise AssertionError(f"neighbour store gives {motion} for {role} at {position}, "
                                 f"expected {self.winners[position]}")
        return motion


def spatial_neighbours(cu, externals, store):
    u = cu.size // 16
    found = {}
    for role, (gx, gy) in neighbour_granules(cu).items():
        if gy == -1:
            if gx == -1:
                motion = externals.above_left
            elif gx == 8:
                motion = externals.above_right
            else:
                motion = externals.above[gx]
        elif gx == -1:
            motion = externals.left[gy] if gy < 8 else None
        elif gx < 8 and gy < 8:
            motion = store.lookup(role, (gx // u, gy // u), (cu.cx, cu.cy))
        else:
            motion = None
        if motion is not None and motion.dir != 0:
            found[role] = motion
    return found


def scale_component(factor, value):
    product = factor * value
    magnitude = (abs(product) + 127) >> 8
    return clip(-magnitude if product < 0 else magnitude, -32768, 32767)


def temporal_candidate(config, collocated):
    mvx = collocated.mv0x
    mvy = collocated.mv0y
    f0 = config.scale(0)
    motion = Motion(mv0x=scale_component(f0, mvx), mv0y=scale_component(f0, mvy), dir=1)
    if config.bi:
        f1 = config.scale(1)
        motion = replace(motion, mv1x=scale_component(f1, mvx), mv1y=scale_component(f1, mvy), dir=3)
    return motion


def average(a, b):
    total = a + b
    return (total + 1 - (1 if total >= 0 else 0)) >> 1


def pairwise_candidate(first, second):
    fields = {}
    for lst in (0, 1):
        if first.uses(lst) and second.uses(lst):
            ax, ay = first.vector(lst)
            bx, by = second.vector(lst)
            vector = (average(ax, bx), average(ay, by))
            ref = first.ref(lst)
        elif first.uses(lst):
            vector = first.vector(lst)
            ref = first.ref(lst)
        elif second.uses(lst):
            vector = second.vector(lst)
            ref = second.ref(lst)
        else:
            vector = (0, 0)
            ref = 0
        fields[f"mv{lst}x"] = vector[0]
        fields[f"mv{lst}y"] = vector[1]
        fields[f"ref{lst}"] = ref
    return Motion(dir=first.dir | second.dir, **fields)


def zero_candidate(config, k):
    ref = k if k < config.zero_ref_count else 0
    if config.bi:
        return Motion(ref0=ref, ref1=ref, dir=3)
    return Motion(ref0=ref, dir=1)


def merge_list(config, spatial, collocated, history):
    """Return the six (motion, kind) entries; kind is a spatial role or a candidate kind"""
    entries = []
    b1 = spatial.get("B1")
    a1 = spatial.get("A1")
    b0 = spatial.get("B0")
    a0 = spatial.get("A0")
    b2 = spatial.get("B2")

    # Add spatial candidates with pruning
    if b1 is not None:
        entries.append((b1, "B1"))
    if a1 is not None and a1 != b1:
        entries.append((a1, "A1"))
    if b0 is not None and b0 != b1:
        entries.append((b0, "B0"))
    if a0 is not None and a0 != a1:
        entries.append((a0, "A0"))
    if len(entries) < 4 and b2 is not None and b2 != a1 and b2 != b1:
        entries.append((b2, "B2"))

    # Add the temporal candidate
    if collocated is not None and collocated.dir != 0:
        entries.append((temporal_candidate(config, collocated), "temporal"))

    # Add history entries, newest first
    for motion in reversed(history):
        if len(entries) >= 5:
            break
        if motion == a1 or motion == b1:
            continue
        entries.append((motion, "history"))

    # Average entries 0 and 1
    if 2 <= len(entries) <= 5:
        entries.append((pairwise_candidate(entries[0][0], entries[1][0]), "pairwise"))

    # Fill with zero candidates
    k = 0
    while len(entries) < LIST_SIZE:
        entries.append((zero_candidate(config, k), "zero"))
        k += 1
    return entries


def kind_group(kind):
    return "spatial" if kind in SPATIAL_KINDS else kind


def update_history(table, winner):
    if winner in table:
        table.remove(winner)
    elif len(table) == HISTORY_SIZE:
        table.pop(0)
    table.append(winner)


def predict_list(reference, lst, ref, x0, y0, size, mvx, mvy):
    """17-bit intermediate prediction p of one list"""
    x_int = x0 + (mvx >> 4)
    y_int = y0 + (mvy >> 4)
    taps_x = FILTER[mvx & 15]
    taps_y = FILTER[mvy & 15]
    block = np.asarray(reference.block(lst, ref, x_int - 3, y_int - 3, size + 7, size + 7), dtype=np.int64)
    horizontal = sum(taps_x[k] * block[:, k:k + size] for k in range(8)) >> 2
    return sum(taps_y[k] * horizontal[k:k + size, :] for k in range(8)) >> 6


def predict(reference, motion, x0, y0, size):
    parts = [predict_list(reference, lst, motion.ref(lst), x0, y0, size, *motion.vector(lst))
             for lst in motion.lists()]
    if len(parts) == 2:
        samples = (parts[0] + parts[1] + 16) >> 5
    else:
        samples = (parts[0] + 8) >> 4
    return np.clip(samples, 0, SAMPLE_MAX)


def satd(difference):
    size = difference.shape[0]
    blocks = difference.reshape(size // 4, 4, size // 4, 4).transpose(0, 2, 1, 3)
    transformed = HADAMARD @ blocks @ HADAMARD.T
    return int(((np.abs(transformed).sum(axis=(2, 3)) + 1) >> 1).sum())


def sse(difference):
    return int((difference * difference).sum())


def index_bits(index):
    return min(index + 1, 5)


def merge_cost(config, distortion, index):
    return min(distortion + ((config.lambda_merge * index_bits(index) + 8) >> 4), COST_MAX)


def skip_cost(config, distortion, index):
    return min(distortion + ((config.lambda_skip * index_bits(index) + 8) >> 4), COST_MAX)


def least(costs):
    return min(range(len(costs)), key=lambda index: (costs[index], index))


def pack_result(ctu_col, ctu_row, cu, merge_index, skip_index, merge, skip, winner_dir):
    word = ctu_col & 0xFF
    word |= (ctu_row & 0xFF) << 8
    word |= cu.number << 16
    word |= (1 if cu.size == 32 else 0) << 23
    word |= merge_index << 24
    word |= skip_index << 27
    word |= merge << 30
    word |= skip << 62
    word |= winner_dir << 94
    return word


def beats_to_block(beats, size):
    values = np.asarray(beats, dtype=np.int64).reshape(size // 4, size, 2)
    samples = np.stack([values & 0x3FF, values >> 10 & 0x3FF], axis=-1).reshape(size // 4, size, 4)
    return samples.transpose(1, 0, 2).reshape(size, size)


def block_to_beats(block):
    size = block.shape[0]
    beats = []
    for stripe in range(size // 4):
        for row in range(size):
            samples = [int(value) for value in block[row, 4 * stripe:4 * stripe + 4]]
            beats.append(samples[0] | samples[1] << 10)
            beats.append(samples[2] | samples[3] << 10)
    return beats


@dataclass
class CuReport:
    ctu_col: int
    ctu_row: int
    cu: CodingUnit
    x0: int
    y0: int
    entries: list
    satd: list
    sse: list
    merge_costs: list
    skip_costs: list
    merge_index: int
    skip_index: int
    result: int
    drop: bool = False

    @property
    def winner(self):
        return self.entries[self.merge_index][0]


class MergeEngine:
    def __init__(self, reference, config=None):
        self.reference = reference
        self.config = config if config is not None else Config()
        self.history = [[], []]
        self.stores = [NeighbourStore(4), NeighbourStore(8)]
        self.order_error = False
        self.drop_pending = False

    def write_register(self, address, data):
        self.config.write(address, data)

    def _take(self, records, kind):
        word = next(records)
        if word >> 93 & 7 != kind:
            self.order_error = True
        return word

    def start_ctu(self, ctu_col):
        # Empty the history tables at CTU column 0, where the lanes also drop every tile before the first CU
        if ctu_col == 0:
            self.history = [[], []]
            self.drop_pending = True
        for store in self.stores:
            store.start_ctu()

    def evaluate(self, ctu_col, ctu_row, cu, externals, collocated, source):
        store = self.stores[cu.plane]
        history = self.history[cu.plane]
        x0, y0 = cu.origin(ctu_col, ctu_row)
        spatial = spatial_neighbours(cu, externals, store)
        entries = merge_list(self.config, spatial, collocated, history)

        # Score every candidate
        satds = []
        sses = []
        for motion, _ in entries:
            difference = source - predict(self.reference, motion, x0, y0, cu.size)
            satds.append(satd(difference))
            sses.append(sse(difference))
        merges = [merge_cost(self.config, value, index) for index, value in enumerate(satds)]
        skips = [skip_cost(self.config, value, index) for index, value in enumerate(sses)]
        merge_index = least(merges)
        skip_index = least(skips)
        winner = entries[merge_index][0]

        report = CuReport(
            ctu_col, ctu_row, cu, x0, y0, entries, satds, sses, merges, skips, merge_index, skip_index,
            pack_result(ctu_col, ctu_row, cu, merge_index, skip_index, merges[merge_index], skips[skip_index],
                        winner.dir), self.drop_pending)
        self.drop_pending = False

        # Store the merge winner
        update_history(history, winner)
        store.write(cu.cx, cu.cy, winner)
        return report

    def run(self, records, beats):
        """Yield one CuReport per evaluated CU from the record and source streams"""
        records = iter(records)
        beats = iter(beats)
        while True:
            try:
                header = self._take(records, KIND_HEADER)
            except StopIteration:
                return
            ctu_col = header & 0xFF
            ctu_row = header >> 8 & 0xFF
            self.start_ctu(ctu_col)
            left = [Motion.unpack(self._take(records, KIND_LEFT)).canonical() for _ in range(8)]
            above = [Motion.unpack(self._take(records, KIND_ABOVE)).canonical() for _ in range(8)]
            above_right = Motion.unpack(self._take(records, KIND_ABOVE_RIGHT)).canonical()
            above_left = Motion.unpack(self._take(records, KIND_ABOVE_LEFT)).canonical()
            externals = Externals(left, above, above_right, above_left)
            for cu in evaluated_units(self.config, ctu_col, ctu_row):
                collocated = Motion.unpack(self._take(records, KIND_COLLOCATED)).canonical()
                source = beats_to_block([next(beats) for _ in range(cu.size * cu.size // 2)], cu.size)
                yield self.evaluate(ctu_col, ctu_row, cu, externals, collocated, source)


class TileReference:
    """Reference samples served from 48x8 tiles, as the lanes' caches hold them"""

    def __init__(self, tiles):
        self.tiles = tiles

    def block(self, lst, ref, x, y, width, height):
        out = np.empty((height, width), dtype=np.int64)
        for ty in range(y // 8, (y + height - 1) // 8 + 1):
            for tx in range(x // 48, (x + width - 1) // 48 + 1):
                key = tile_key(lst, ref, tx, ty)
                if key not in self.tiles:
                    raise KeyError(f"tile list {lst} ref {ref} ({tx}, {ty}) is not in the tile table")
                tile = self.tiles[key]
                top = max(y, 8 * ty)
                bottom = min(y + height, 8 * ty + 8)
                left = max(x, 48 * tx)
                right = min(x + width, 48 * tx + 48)
                out[top - y:bottom - y, left - x:right - x] = tile[top - 8 * ty:bottom - 8 * ty,
                                                                  left - 48 * tx:right - 48 * tx]
        return out


def tile_key(lst, ref, tx, ty):
    return (tx & 0x3FF) | (ty & 0xFFF) << 10 | (ref & 3) << 22 | (lst & 1) << 24


def tile_fields(tile):
    """List, reference index, tile column and tile row of a 25-bit tile identifier"""
    return tile >> 24 & 1, tile >> 22 & 3, signed(tile, 10), signed(tile >> 10, 12)


def tile_from_beats(beats):
    tile = np.empty((8, 48), dtype=np.int64)
    for beat, word in enumerate(beats):
        row = beat >> 2
        column = 12 * (beat & 3)
        for i in range(12):
            tile[row, column + i] = word >> (10 * i) & 0x3FF
    return tile


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def check_case(folder):
    """Recompute a case folder's results from its inputs and compare with results.hex"""
    folder = Path(folder)
    ids = read_hex(folder / "tile_ids.hex")
    beats = read_hex(folder / "tile_beats.hex")
    meta = read_hex(folder / "meta.hex") + [0] * 10
    split = meta[9] if meta[8] else len(ids)

    # Serve the second tile table once the first picture's results are done
    tables = [{}, {}]
    for n, tile_id in enumerate(ids):
        tables[n >= split][tile_id] = tile_from_beats(beats[32 * n:32 * n + 32])
    engine = MergeEngine(TileReference(tables[0]))
    for word in read_hex(folder / "config.hex"):
        engine.write_register(word >> 16 & 0xFF, word & 0xFFFF)
    expected = read_hex(folder / "results.hex")
    got = []
    for report in engine.run(read_hex(folder / "records.hex"), read_hex(folder / "source.hex")):
        got.append(report.result)
        if meta[8] and len(got) == meta[8]:
            engine.reference = TileReference(tables[1])
    mismatches = sum(1 for a, b in zip(got, expected) if a != b) + abs(len(got) - len(expected))
    print(f"{folder.name}: {len(got)} results computed, {len(expected)} expected, {mismatches} mismatches")
    return mismatches == 0


def main(arguments):
    if not arguments:
        print("usage: merge_model.py CASE_FOLDER...")
        return 2
    passed = all([check_case(folder) for folder in arguments])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
