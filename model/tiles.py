"""Tile traffic model"""

from collections import deque
from dataclasses import dataclass, field

from merge_model import tile_key

TILE_WIDTH = 48
TILE_HEIGHT = 8
CACHE_SLOTS = 32
TABLE_ENTRIES = 16
LANES = 6
FILL_BEATS = 32

# Timing assumptions of the estimate, in core cycles
FILL_LATENCY = 24
MISS_DELAY = 3
TURNAROUND = 20


def candidate_tiles(motion, x0, y0, size):
    """Tile set of a candidate in request order: by the list's own tile column, then list, then tile row"""
    spans = []
    for lst in motion.lists():
        mvx, mvy = motion.vector(lst)
        x_int = x0 + (mvx >> 4)
        y_int = y0 + (mvy >> 4)
        columns = range((x_int - 3) // TILE_WIDTH, (x_int + size + 4) // TILE_WIDTH + 1)
        rows = range((y_int - 3) // TILE_HEIGHT, (y_int + size + 4) // TILE_HEIGHT + 1)
        spans.append((lst, motion.ref(lst), columns, rows))
    order = []
    for column in range(max(len(columns) for _, _, columns, _ in spans)):
        for lst, ref, columns, rows in spans:
            if column < len(columns):
                order.extend(tile_key(lst, ref, columns[column], ty) for ty in rows)
    return order


def overread_tiles(motion, x0, y0, size):
    """Tiles beyond the set that the second word of a word pair can reach in the last stripe"""
    tiles = []
    for lst in motion.lists():
        mvx, mvy = motion.vector(lst)
        x_last = x0 + (mvx >> 4) + size - 4
        y_int = y0 + (mvy >> 4)
        tx = 12 * ((x_last - 3) // 12 + 1) // TILE_WIDTH
        rows = range((y_int - 3) // TILE_HEIGHT, (y_int + size + 4) // TILE_HEIGHT + 1)
        tiles.extend(tile_key(lst, motion.ref(lst), tx, ty) for ty in rows)
    return tiles


def stripe_tiles(motion, x0, y0, size, stripe, lst):
    """Tiles that one pass of one stripe reads"""
    mvx, mvy = motion.vector(lst)
    x = x0 + (mvx >> 4) + 4 * stripe
    y_int = y0 + (mvy >> 4)
    columns = range((x - 3) // TILE_WIDTH, (x + 7) // TILE_WIDTH + 1)
    rows = range((y_int - 3) // TILE_HEIGHT, (y_int + size + 3) // TILE_HEIGHT + 1)
    return [tile_key(lst, motion.ref(lst), tx, ty) for tx in columns for ty in rows]


def assign_lanes(entries, previous):
    """Lane of each list entry; previous holds (motion, lane) pairs of the last CU, or None after reset"""
    if previous is None:
        return list(range(LANES))
    lanes = [None] * len(entries)
    taken = set()
    for index, motion in enumerate(entries):
        for old_motion, lane in sorted(previous, key=lambda pair: pair[1]):
            if old_motion == motion and lane not in taken:
                lanes[index] = lane
                taken.add(lane)
                break
    free = iter(lane for lane in range(LANES) if lane not in taken)
    for index in range(len(entries)):
        if lanes[index] is None:
            lanes[index] = next(free)
    return lanes


class LaneCache:
    def __init__(self):
        self.slots = [None] * CACHE_SLOTS
        self.pointer = 0

    def accept(self, tiles):
        """Allocate slots for the missing tiles of a set and return those misses"""
        needed = set(tiles)
        held = set(self.slots)
        misses = []
        for tile in tiles:
            if tile in held:
                continue
            while self.slots[self.pointer] in needed:
                self.pointer = (self.pointer + 1) % CACHE_SLOTS
            self.slots[self.pointer] = tile
            self.pointer = (self.pointer + 1) % CACHE_SLOTS
            held.add(tile)
            misses.append(tile)
        return misses


@dataclass
class Entry:
    tile: int
    mask: int
    requested: int = None
    start: int = None


@dataclass
class FillResult:
    fills: list = field(default_factory=list)
    joined: int = 0
    repeated: int = 0


def simulate_fills(lane_misses, pointer):
    """Cycle estimate of the miss arbiter, the north requests and the fills of one CU.

    Every lane's misses reach the arbiter one a cycle from MISS_DELAY on, the cache returns fills
    in request order FILL_LATENCY cycles after the request, and no lane ever holds fill_ready low.
    Returns the fills as (tile, mask, first beat cycle) and the arbiter's next pointer.
    """
    queues = [deque((MISS_DELAY + n, tile) for n, tile in enumerate(misses)) for misses in lane_misses]
    table = []
    waiting = deque()
    requested = deque()
    port_free = 0
    created = set()
    result = FillResult()
    cycle = 0
    while any(queues) or table:
        # Start the next fill once its first beat is due
        if requested and max(requested[0].requested + FILL_LATENCY, port_free) <= cycle:
            entry = requested.popleft()
            entry.start = cycle
            port_free = cycle + FILL_BEATS
            result.fills.append((entry.tile, entry.mask, cycle))

        # Retire finished fills
        table = [entry for entry in table if entry.start is None or entry.start + FILL_BEATS > cycle]

        # Send one north request
        if waiting:
            entry = waiting[0]
            running = any(other.tile == entry.tile and other.start is not None for other in table)
            if not running:
                waiting.popleft()
                entry.requested = cycle
                requested.append(entry)

        # Take one miss, round robin over the lanes
        for offset in range(LANES):
            lane = (pointer + offset) % LANES
            if not queues[lane] or queues[lane][0][0] > cycle:
                continue
            tile = queues[lane][0][1]
            pending = [entry for entry in table if entry.tile == tile and entry.start is None]
            if pending:
                pending[0].mask |= 1 << lane
                result.joined += 1
            elif len(table) < TABLE_ENTRIES:
                if tile in created:
                    result.repeated += 1
                created.add(tile)
                entry = Entry(tile, 1 << lane)
                table.append(entry)
                waiting.append(entry)
            else:
                continue
            queues[lane].popleft()
            pointer = (lane + 1) % LANES
            break
        cycle += 1
    return result, pointer


@dataclass
class CuTraffic:
    lanes: list
    misses: list
    requests: int
    joined: int
    repeated: int
    distinct: int
    cycles: int


class TileTracker:
    def __init__(self):
        self.caches = [LaneCache() for _ in range(LANES)]
        self.previous = None
        self.pointer = 0

    def process(self, report):
        # Drop every tile and restart allocation at slot 0 for the first CU after a CTU header of column 0
        if report.drop:
            self.caches = [LaneCache() for _ in range(LANES)]

        motions = [motion for motion, _ in report.entries]
        lanes = assign_lanes(motions, self.previous)
        self.previous = list(zip(motions, lanes))
        size = report.cu.size

        # Send the lane misses on accept
        lane_motion = [None] * LANES
        lane_misses = [[] for _ in range(LANES)]
        for motion, lane in zip(motions, lanes):
            lane_motion[lane] = motion
            tiles = candidate_tiles(motion, report.x0, report.y0, size)
            lane_misses[lane] = self.caches[lane].accept(tiles)

        fills, self.pointer = simulate_fills(lane_misses, self.pointer)

        # Start each pass once the tiles it reads are complete
        finish = 0
        for lane in range(LANES):
            complete = {}
            for tile, mask, start in fills.fills:
                if mask >> lane & 1:
                    complete[tile] = start + FILL_BEATS
            motion = lane_motion[lane]
            used = motion.lists()
            cycle = 0
            for stripe in range(size // 4):
                for step in range(2):
                    ready = 0
                    if step < len(used):
                        tiles = stripe_tiles(motion, report.x0, report.y0, size, stripe, used[step])
                        ready = max((complete.get(tile, 0) for tile in tiles), default=0)
                    cycle = max(cycle, ready) + 2 * size
            finish = max(finish, cycle)

        distinct = len({tile for misses in lane_misses for tile in misses})
        return CuTraffic(lanes, [len(misses) for misses in lane_misses], len(fills.fills), fills.joined,
                         fills.repeated, distinct, finish + TURNAROUND)
