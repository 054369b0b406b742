#!/usr/bin/env python3
import argparse
import math
import sys

# A checkerboard lattice reaches exactly its pitch (Manhattan), and a new placement fills the lattice's holes
# up to that distance, so the pitch stays 10 um under the reach.
PITCH = 140.0
REACH = 150.0
CHANNEL_REACH = 800.0
DENSE_SHARE = 0.25
# The floorplan cuts the rows over each SRAM pin edge 6.9 um deep at most, so 10 um keeps islands off them.
MACRO_CLEARANCE = 10.0
CHANNEL_WIDTH = 150.0
# An added island is placed for the cells within 140 um of it, because spare_cells.tcl sets an island's box a
# few um off its listed point.
COVER_REACH = 140.0
# Placed islands stand up to about 10 um off their listed points and a new placement moves the cells, so the
# cover leaves 10 um of the reach in hand on the source placement.
COVER_TARGET = 140.0
# The islands cover the whole standard-cell area, not only release 1.2's cells: repair buffers and antenna diodes
# land where that placement had none (run 29: a buf_16 beside T1 at 335.7 um). Points on a 10 um grid over the
# core outside the macros stand for it, so that any cell lies within 10 um of a covered point.
AREA_STEP = 10.0
COVER_OFFSETS = [(sign * step, 0.0) for step in (0.0, 50.0, 100.0, 140.0) for sign in (1, -1)] \
    + [(0.0, sign * step) for step in (50.0, 100.0, 140.0) for sign in (1, -1)]
FINE_OFFSETS = [(dx * 10.0, dy * 10.0) for dx in range(-14, 15) for dy in range(-14, 15) if abs(dx) + abs(dy) <= 14]
ISLAND_WIDTH = 56.0  # rows of up to 39 um of cells and gaps, with room for the taps that they step over
ISLAND_HEIGHT = 5.44
MOVE_STEP = 0.46
MOVE_LIMIT = PITCH / 2


class DumpError(Exception):
    pass


def read_dump(path):
    core = None
    macros = []
    cells = []
    ended = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "database":
                    database = fields[1]
                elif fields[0] == "core":
                    core = tuple(float(value) for value in fields[1:5])
                elif fields[0] == "macro":
                    macros.append((fields[1],) + tuple(float(value) for value in fields[2:6]))
                elif fields[0] == "cell":
                    cells.append((fields[1], fields[2], float(fields[3]), float(fields[4]),
                                  float(fields[5]) * float(fields[6])))
                elif fields[0] == "end":
                    if int(fields[1]) != len(cells):
                        raise DumpError(f"{path}: {len(cells)} cells read, the dump says {fields[1]}")
                    ended = True
                else:
                    raise DumpError(f"{path}:{number}: unexpected line '{line.strip()}'")
            except (IndexError, ValueError):
                raise DumpError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if core is None or not macros or not cells or not ended:
        raise DumpError(f"{path} is incomplete (core, macros, cells and end line are all needed)")
    return database, core, macros, cells


# GEOMETRY
def box_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channels(macros):
    # The gap between two facing macro edges under 150 um apart, over the stretch where the macros face.
    found = []
    boxes = [macro[1:] for macro in macros]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            low_y, high_y = max(a[1], b[1]), min(a[3], b[3])
            if low_y < high_y:
                left, right = (a, b) if a[2] <= b[0] else (b, a)
                gap = right[0] - left[2]
                if 0 < gap < CHANNEL_WIDTH:
                    found.append((left[2], low_y, right[0], high_y))
            low_x, high_x = max(a[0], b[0]), min(a[2], b[2])
            if low_x < high_x:
                lower, upper = (a, b) if a[3] <= b[1] else (b, a)
                gap = upper[1] - lower[3]
                if 0 < gap < CHANNEL_WIDTH:
                    found.append((low_x, lower[3], high_x, upper[1]))
    return found


def in_channel(x, y, channel_boxes):
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channel_boxes)


def island_box(x, y):
    return (x - ISLAND_WIDTH / 2, y - ISLAND_HEIGHT / 2, x + ISLAND_WIDTH / 2, y + ISLAND_HEIGHT / 2)


def conflict(box, core, macros, channel_boxes):
    """The nearest macro that the box must move away from, 'core' when it leaves the core, None when clear."""
    if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
        return "core"
    nearest = None
    for macro in macros:
        distance = box_distance(box, macro[1:])
        if distance < MACRO_CLEARANCE and (nearest is None or distance < nearest[0]):
            nearest = (distance, macro)
    for channel in channel_boxes:
        if overlaps(box, channel):
            for macro in macros:
                distance = box_distance(box, macro[1:])
                if nearest is None or distance < nearest[0]:
                    nearest = (distance, macro)
    return None if nearest is None else nearest[1]


# CELL BUCKETS
class Cells:
    def __init__(self, cells):
        self.cells = cells
        self.buckets = {}
        for cell in cells:
            key = (int(cell[2] // PITCH), int(cell[3] // PITCH))
            self.buckets.setdefault(key, []).append(cell)

    def near(self, x, y, radius):
        reach = int(radius // PITCH) + 1
        column, row = int(x // PITCH), int(y // PITCH)
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                yield from self.buckets.get((i, j), [])

    def in_reach(self, x, y):
        return sum(1 for cell in self.near(x, y, REACH) if abs(cell[2] - x) + abs(cell[3] - y) <= REACH)

    def tile_share(self, x, y):
        half = PITCH / 2
        area = sum(cell[4] for cell in self.near(x, y, PITCH)
                   if abs(cell[2] - x) < half and abs(cell[3] - y) < half)
        return area / (PITCH * PITCH)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell island list from a placed database's cell dump")
    parser.add_argument("dump", help="cell dump written by scripts/cell_dump.tcl")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="the run and stage whose placement the dump holds")
    arguments = parser.parse_args()

    try:
        database, core, macros, cells = read_dump(arguments.dump)
    except (DumpError, OSError) as error:
        sys.exit(f"spare_islands: {error}")

    channel_boxes = channels(macros)
    area_points = []
    columns = int((core[2] - core[0]) // AREA_STEP) + 1
    rows = int((core[3] - core[1]) // AREA_STEP) + 1
    for column in range(columns):
        for row in range(rows):
            x = core[0] + AREA_STEP / 2 + column * AREA_STEP
            y = core[1] + AREA_STEP / 2 + row * AREA_STEP
            if x > core[2] or y > core[3]:
                continue
            if any(macro[1] <= x <= macro[3] and macro[2] <= y <= macro[4] for macro in macros):
                continue
            area_points.append(("area", "-", x, y, 0.0))
    placed = Cells(cells)
    area = Cells(area_points)
    origin_x = (core[0] + core[2]) / 2
    origin_y = (core[1] + core[3]) / 2
    i_range = range(-int((origin_x - core[0]) // PITCH), int((core[2] - origin_x) // PITCH) + 1)
    j_range = range(-int((origin_y - core[1]) // PITCH), int((core[3] - origin_y) // PITCH) + 1)

    # LATTICE
    islands = []
    dropped = {"no cell in reach": 0, "sparse tile": 0, "SRAM clearance": 0}
    for j in j_range:
        for i in i_range:
            x = origin_x + i * PITCH
            y = origin_y + j * PITCH
            colour = "even" if (i + j) % 2 == 0 else "odd"
            share = placed.tile_share(x, y)
            if colour == "odd" and share < DENSE_SHARE:
                dropped["sparse tile"] += 1
                continue
            count = placed.in_reach(x, y)
            if area.in_reach(x, y) == 0:
                dropped["no cell in reach"] += 1
                continue

            # SRAM CLEARANCE
            # A box too near a macro or in a narrow channel moves along its row away from the macro, by half a
            # pitch at most, and is dropped if that does not clear it.
            moved = 0.0
            blocker = conflict(island_box(x, y), core, macros, channel_boxes)
            if blocker is not None:
                if blocker == "core":
                    direction = 1.0 if x < origin_x else -1.0
                else:
                    direction = 1.0 if x >= (blocker[1] + blocker[3]) / 2 else -1.0
                while blocker is not None and moved < MOVE_LIMIT:
                    moved += MOVE_STEP
                    blocker = conflict(island_box(x + direction * moved, y), core, macros, channel_boxes)
                if blocker is not None:
                    dropped["SRAM clearance"] += 1
                    continue
                moved *= direction
            islands.append((i, j, colour, x + moved, y, moved, count, share))

    # GREEDY COVER
    # Each added island goes where it reaches the most of the cells outside the channels that are still beyond the
    # reach. Candidates lie on lines through those cells, or on a 10 um grid round a cell that no line candidate
    # reaches, clear of the macros, the channels and the other islands' rows.
    def nearest_island(x, y):
        return min(abs(x - island[3]) + abs(y - island[4]) for island in islands)

    def crowded(x, y):
        return any(abs(x - island[3]) < ISLAND_WIDTH and abs(y - island[4]) < 20.0 for island in islands)

    def best_candidate(uncovered, offsets):
        best = None
        for cell in uncovered:
            for dx, dy in offsets:
                x, y = cell[2] + dx, cell[3] + dy
                if conflict(island_box(x, y), core, macros, channel_boxes) is not None or crowded(x, y):
                    continue
                count = sum(1 for other in uncovered if abs(other[2] - x) + abs(other[3] - y) <= COVER_REACH)
                if count > 0 and (best is None or count > best[0]):
                    best = (count, x, y)
        return best

    open_cells = [cell for cell in cells + area_points if not in_channel(cell[2], cell[3], channel_boxes)]
    added = 0
    while True:
        uncovered = [cell for cell in open_cells if nearest_island(cell[2], cell[3]) > COVER_TARGET]
        if not uncovered:
            break
        best = best_candidate(uncovered, COVER_OFFSETS)
        if best is None:
            best = best_candidate(uncovered[:1], FINE_OFFSETS)
        if best is None:
            break
        x, y = best[1], best[2]
        islands.append(("-", "-", "added", x, y, 0.0, placed.in_reach(x, y), placed.tile_share(x, y)))
        added += 1

    # COVER OF THE SOURCE PLACEMENT
    uncovered = []
    channel_far = []
    for cell in cells:
        nearest = nearest_island(cell[2], cell[3])
        if in_channel(cell[2], cell[3], channel_boxes):
            if nearest > CHANNEL_REACH:
                channel_far.append((nearest, cell[0]))
        elif nearest > REACH:
            uncovered.append((nearest, cell[0]))
    uncovered.sort(reverse=True)
    channel_far.sort(reverse=True)

    with open(arguments.output, "w") as output:
        output.write(f"# Generated by scripts/spare_islands.py from {arguments.source}; do not edit.\n")
        output.write(f"# Source placement: {len(cells)} cells without taps, fill and decap, {len(macros)} macros.\n")
        output.write(f"# Lattice pitch {PITCH:.0f} um, origin at the core centre ({origin_x:.3f}, {origin_y:.3f}), "
                     f"island box {ISLAND_WIDTH:.2f} x {ISLAND_HEIGHT:.2f} um.\n")
        output.write(f"# Points left out: {dropped['sparse tile']} odd points on sparse tiles, "
                     f"{dropped['no cell in reach']} without a cell in reach, "
                     f"{dropped['SRAM clearance']} in an SRAM clearance or channel.\n")
        output.write(f"# SRAM channels: {len(channel_boxes)}; islands added by greedy cover: {added}.\n")
        for label, far, limit in (("outside the channels", uncovered, REACH),
                                  ("in the channels", channel_far, CHANNEL_REACH)):
            if far:
                output.write(f"# Cells of the source placement {label} beyond {limit:.0f} um: {len(far)}, "
                             f"worst {far[0][1]} at {far[0][0]:.1f} um.\n")
            else:
                output.write(f"# Cells of the source placement {label} beyond {limit:.0f} um: 0.\n")
        output.write("# index i j colour x_um y_um moved_um cells_in_reach tile_share\n")
        for index, (i, j, colour, x, y, moved, count, share) in enumerate(islands):
            output.write(f"{index:03d} {i} {j} {colour} {x:.3f} {y:.3f} {moved:.2f} {count} {share:.3f}\n")
    print(f"spare_islands: {len(islands)} islands ({sum(1 for island in islands if island[2] == 'odd')} odd, "
          f"{added} added), {sum(1 for island in islands if island[5] != 0)} moved; left out: "
          + ", ".join(f"{count} {reason}" for reason, count in dropped.items())
          + f"; {len(uncovered)} source cells outside the channels beyond {REACH:.0f} um"
          + (f", worst {uncovered[0][1]} at {uncovered[0][0]:.1f} um" if uncovered else "")
          + f"; {len(channel_far)} in the channels beyond {CHANNEL_REACH:.0f} um")
    if uncovered or channel_far:
        sys.exit(1)


if __name__ == "__main__":
    main()
