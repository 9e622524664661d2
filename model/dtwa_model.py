"""Reference model of the dtwa array, bit-exact at egress."""

from collections import namedtuple
from dataclasses import dataclass

SIZE = 64
GROUP = 16
GROUPS = SIZE // GROUP
SATURATE = 255
MAX_SEED = 63
LIST_LENGTH = 8
ENTRY_CYCLES = 8
MAX_SWEEPS = 4
BEATS = SIZE * SIZE // 8

# Offsets are (row, column) and weights come last.
FORWARD = (
    (0, -1, 5), (-1, 0, 5),
    (-1, -1, 7), (-1, 1, 7),
    (-1, -2, 11), (-1, 2, 11), (-2, -1, 11), (-2, 1, 11),
)
BACKWARD = tuple((-row, -col, weight) for row, col, weight in FORWARD)

EARLIER = ((0, -1), (-1, -1), (-1, 0), (-1, 1))
LATER = ((0, 1), (1, -1), (1, 0), (1, 1))

RASTER_PRIORITY = ((0, -1), (-1, -1), (-1, 0), (-1, 1))
REVERSE_PRIORITY = ((0, 1), (1, 1), (1, 0), (1, -1))
DRAIN_PRIORITY = (
    (-1, -1), (-1, 0), (-1, 1),
    (0, -1), (0, 1),
    (1, -1), (1, 0), (1, 1),
)
FOUR_NEIGHBOURS = ((-1, 0), (0, -1), (0, 1), (1, 0))

QueueEntry = namedtuple("QueueEntry", "row group mask level")


@dataclass
class TileResult:
    d1: list
    d: list
    label: list
    flag: list
    seeds: list
    seed_overflow: int
    unlabelled: int
    pushes: list
    drain_lists: list
    drained: list
    beats: list


def inside(row, col):
    return 0 <= row < SIZE and 0 <= col < SIZE


def plane(value=0):
    return [[value] * SIZE for _ in range(SIZE)]


def strip_lane(row):
    return row // GROUP, row % GROUP


def write_key(row, group):
    """Sort key k(r, g), the order in which a reverse pass completes its groups."""
    strip, lane = strip_lane(row)
    return 64 * (3 - strip) + 3 * (15 - lane) + (63 - GROUP * group)


def raster_key(row, group):
    """Sort key t(r, g), the order in which a raster pass completes its groups."""
    strip, lane = strip_lane(row)
    return 64 * strip + 3 * lane + GROUP * group


def raster_pixels():
    for row in range(SIZE):
        for col in range(SIZE):
            yield row, col


def reverse_pixels():
    for row in reversed(range(SIZE)):
        for col in reversed(range(SIZE)):
            yield row, col


def chamfer(mask):
    d1 = plane()
    for row, col in raster_pixels():
        if not mask[row][col]:
            continue
        best = SATURATE
        for step_row, step_col, weight in FORWARD:
            other_row = row + step_row
            other_col = col + step_col
            if inside(other_row, other_col):
                best = min(best, d1[other_row][other_col] + weight)
        d1[row][col] = best

    d = [line[:] for line in d1]
    for row, col in reverse_pixels():
        if not mask[row][col]:
            continue
        best = d1[row][col]
        for step_row, step_col, weight in BACKWARD:
            other_row = row + step_row
            other_col = col + step_col
            if inside(other_row, other_col):
                best = min(best, d[other_row][other_col] + weight)
        d[row][col] = best
    return d1, d


def is_seed(d, row, col):
    own = d[row][col]
    if own == 0:
        return False
    for step_row, step_col in EARLIER:
        other_row = row + step_row
        other_col = col + step_col
        if inside(other_row, other_col) and d[other_row][other_col] >= own:
            return False
    for step_row, step_col in LATER:
        other_row = row + step_row
        other_col = col + step_col
        if inside(other_row, other_col) and d[other_row][other_col] > own:
            return False
    return True


def number_seeds(d, label):
    """Return the seeds as (number, row, col) in numbering order, 0 when unnumbered."""
    found = [(row, col) for row, col in raster_pixels() if is_seed(d, row, col)]
    found.sort(key=lambda pixel: (write_key(pixel[0], pixel[1] // GROUP), pixel[1]))
    seeds = []
    for index, (row, col) in enumerate(found):
        number = index + 1 if index < MAX_SEED else 0
        label[row][col] = number
        seeds.append((number, row, col))
    return seeds


def best_label(candidates, d, label, own):
    """Label of the highest qualifying candidate, the first one among equals."""
    chosen = 0
    chosen_distance = -1
    for row, col in candidates:
        if not inside(row, col) or label[row][col] == 0:
            continue
        distance = d[row][col]
        if distance >= own and distance > chosen_distance:
            chosen = label[row][col]
            chosen_distance = distance
    return chosen


def sweep(d, label, reverse, floor):
    """Run one flood sweep in place and return its queue entries in push order."""
    pixels = reverse_pixels() if reverse else raster_pixels()
    priority = REVERSE_PRIORITY if reverse else RASTER_PRIORITY
    pending = {}
    for row, col in pixels:
        own = d[row][col]
        if label[row][col] != 0 or own == 0 or own < floor:
            continue
        candidates = [(row + step_row, col + step_col) for step_row, step_col in priority]
        found = best_label(candidates, d, label, own)
        if found:
            label[row][col] = found
        else:
            key = (row, col // GROUP)
            mask, level = pending.get(key, (0, 0))
            pending[key] = (mask | 1 << (col % GROUP), max(level, own))

    order = write_key if reverse else raster_key
    entries = [QueueEntry(row, group, mask, level) for (row, group), (mask, level) in pending.items()]
    entries.sort(key=lambda entry: order(entry.row, entry.group))
    return entries


def insert_entry(listed, entry):
    """Place an entry behind every listed entry of equal or higher level."""
    position = 0
    while position < len(listed) and listed[position].level >= entry.level:
        position += 1
    listed.insert(position, entry)
    del listed[LIST_LENGTH:]


def drain_entry(d, label, entry):
    first_col = GROUP * entry.group
    columns = range(first_col, first_col + GROUP)

    # snapshot of the three rows
    snapshot = {}
    for row in (entry.row - 1, entry.row, entry.row + 1):
        if 0 <= row < SIZE:
            for col in columns:
                snapshot[(row, col)] = label[row][col]

    # resolve every pending pixel from the snapshot
    resolved = {}
    for bit in range(GROUP):
        if not entry.mask >> bit & 1:
            continue
        col = first_col + bit
        if label[entry.row][col] != 0:
            continue
        own = d[entry.row][col]
        chosen = 0
        chosen_distance = -1
        for step_row, step_col in DRAIN_PRIORITY:
            pixel = (entry.row + step_row, col + step_col)
            if snapshot.get(pixel, 0) == 0:
                continue
            distance = d[pixel[0]][pixel[1]]
            if distance >= own and distance > chosen_distance:
                chosen = snapshot[pixel]
                chosen_distance = distance
        if chosen:
            resolved[col] = chosen

    # write back the row
    for col, value in resolved.items():
        label[entry.row][col] = value


def watershed_flags(label):
    flag = plane()
    for row, col in raster_pixels():
        own = label[row][col]
        if own == 0:
            continue
        for step_row, step_col in FOUR_NEIGHBOURS:
            other_row = row + step_row
            other_col = col + step_col
            if inside(other_row, other_col) and label[other_row][other_col] not in (0, own):
                flag[row][col] = 1
                break
    return flag


def egress_beats(d, label, flag):
    beats = []
    for beat in range(BEATS):
        row = beat // 8
        first_col = 8 * (beat % 8)
        word = 0
        for pixel in range(8):
            col = first_col + pixel
            value = d[row][col] | label[row][col] << 8 | flag[row][col] << 14
            word |= value << 16 * pixel
        beats.append(word)
    return beats


def check_config(cfg):
    if not 0 <= cfg["sweeps"] <= 7:
        raise ValueError("sweeps must be 0 to 7")
    if not 0 <= cfg["window"] <= 255:
        raise ValueError("window must be 0 to 255")
    floors = list(cfg["floors"])
    if len(floors) != MAX_SWEEPS or not all(0 <= floor <= 255 for floor in floors):
        raise ValueError("floors must be four values of 0 to 255")
    return min(cfg["sweeps"], MAX_SWEEPS), cfg["window"], floors


def run_tile(mask_rows, cfg):
    """Compute the egress data of one tile for one register setting."""
    if len(mask_rows) != SIZE:
        raise ValueError("a tile has 64 rows")
    sweeps, window, floors = check_config(cfg)
    mask = [[row_bits >> col & 1 for col in range(SIZE)] for row_bits in mask_rows]

    d1, d = chamfer(mask)

    label = plane()
    seeds = number_seeds(d, label)

    # sweeps and drains
    pushes = []
    drain_lists = []
    drained = []
    for index in range(sweeps):
        entries = sweep(d, label, index % 2 == 1, floors[index])
        listed = []
        for entry in entries:
            insert_entry(listed, entry)
        taken = listed[:min(LIST_LENGTH, window // ENTRY_CYCLES, len(listed))]
        for entry in taken:
            drain_entry(d, label, entry)
        pushes.append(entries)
        drain_lists.append(listed)
        drained.append(taken)

    flag = watershed_flags(label)
    return TileResult(
        d1=d1, d=d, label=label, flag=flag, seeds=seeds,
        seed_overflow=sum(1 for number, _, _ in seeds if number == 0),
        unlabelled=sum(1 for row, col in raster_pixels() if d[row][col] > 0 and label[row][col] == 0),
        pushes=pushes, drain_lists=drain_lists, drained=drained,
        beats=egress_beats(d, label, flag))
