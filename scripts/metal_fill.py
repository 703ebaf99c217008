#!/usr/bin/env python3
# ==============================================================================
# metal_fill.py
# Metal fill of the routed layout
# ==============================================================================

import argparse
import fnmatch
import multiprocessing
import os
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Rules and fill shapes
# ------------------------------------------------------------------------------
FILL_DATATYPE = 22
BLOCK_DATATYPES = (0, 2, 22, 23, 24)
DENSITY_DATATYPES = (0, 22)
SLIT_DATATYPE = 24
TRANS = (26, 0)
NO_FILL = (160, 0)

GRID_UM = 0.005
WINDOW_UM = 800.0
WINDOW_STEP_UM = 400.0

# Bars run along the preferred direction, widest first, so that later and
# narrower sizes pick up the gaps between wires.
BARS = [(5.0, 5.0), (5.0, 3.0), (5.0, 2.0), (5.0, 1.5), (5.0, 1.2), (5.0, 1.0),
        (4.0, 1.0), (3.0, 1.0), (2.0, 1.0), (1.5, 1.0), (1.0, 1.0)]


def along(direction):
    if direction == "horizontal":
        return BARS
    return [(height, width) for width, height in BARS]


# Fill is placed in passes of falling space to drawn metal, and a tile takes
# the next pass only while it is short of its target, so the passes closest to
# the wires are used only where the density needs them. The first pass keeps
# 3 um, where a fill edge couples to a wire about a fifth as much as at 0.6 um,
# and each later pass brings the fill about 1.5 times closer. The closest pass
# keeps 0.6 um on Metal2 and Metal3 and 1.0 um on Metal4 and Metal5 rather than
# the rule's 0.42 um, to keep the coupling to signal wires small.
#
# name, GDS layer, preferred direction, spaces to drawn metal by pass, space
# between fill shapes, space to TRANS, fill sizes (width, height), minimum and
# maximum global density, minimum and maximum window density
M2_M3_PASSES = (3.0, 2.0, 1.5, 1.0, 0.6)
M4_M5_PASSES = (3.0, 2.0, 1.5, 1.0)
LAYERS = [
    ("Metal2",    10,  "vertical",   M2_M3_PASSES, 0.42, 1.0, along("vertical"),   0.35, 0.60, 0.25, 0.75),
    ("Metal3",    30,  "horizontal", M2_M3_PASSES, 0.42, 1.0, along("horizontal"), 0.35, 0.60, 0.25, 0.75),
    ("Metal4",    50,  "vertical",   M4_M5_PASSES, 0.42, 1.0, along("vertical"),   0.35, 0.60, 0.25, 0.75),
    ("Metal5",    67,  "horizontal", M4_M5_PASSES, 0.42, 1.0, along("horizontal"), 0.35, 0.60, 0.25, 0.75),
    ("TopMetal1", 126, None,         (3.05,),      3.05, 4.9, [(5.0, 10.0)],        0.25, 0.70, None, None),
]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Every target is two points above its rule minimum. The chip's own density
# windows fall at any offset over the block, and on run R6 the worst of them
# was 0.7 points below the worst window on the block's grid.
GLOBAL_TARGET = 0.37
WINDOW_TARGET = 0.27
TOP_GLOBAL_TARGET = 0.27

# Wires of timing-critical nets keep this far from fill on their own layer.
# Fill over or under a wire adds more capacitance than fill beside it, since
# the extraction rules give no coupling beyond 0.42 um on one layer, so the
# layers above and below keep fill clear of the wire and this much beside it.
KEEP_AWAY_UM = 2.0
KEEP_OVER_UM = 1.0

# Metal this far outside a tile is still read, which covers every keep-out.
BORDER_UM = 20.0

# ------------------------------------------------------------------------------
# Layout and tiles
# ------------------------------------------------------------------------------
layout = None
top = None
macro_boxes = None
keep_away = {}


def um(value):
    return int(round(value / layout.dbu))


def adjacent_layers(name):
    names = [entry[0] for entry in LAYERS]
    at = names.index(name)
    return names[max(at - 1, 0):at] + names[at + 1:at + 2]


def region_of(layers, box):
    indexes = [index for index in (layout.find_layer(number, datatype) for number, datatype in layers) if index is not None]
    if not indexes:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, indexes, box)
    return db.Region(shapes) & db.Region(box)


def cut_origins(cuts, size):
    """Cuts from which a window of this size ends on another cut."""
    ends = set(cuts)
    return [cut for cut in cuts if cut + size in ends]


def window_origins(low, high):
    size, step = um(WINDOW_UM), um(WINDOW_STEP_UM)
    origins = set(range(low, max(high - size, low) + 1, step))
    origins.add(max(high - size, low))
    return sorted(origins)


def tile_cuts(low, high, tile):
    cuts = set(range(low, high, tile)) | {high}
    for origin in window_origins(low, high):
        cuts.update({origin, min(origin + um(WINDOW_UM), high)})
    return sorted(cut for cut in cuts if low <= cut <= high)


def stripes(core, pitch, width, direction, origin):
    """Bands of one fill length, so that no fill shape outgrows the rule."""
    bands = db.Region()
    if direction == "horizontal":
        start = origin.x + (core.left - origin.x) // pitch * pitch
        for x in range(start, core.right, pitch):
            bands.insert(db.Box(x, core.bottom, x + width, core.top))
    else:
        start = origin.y + (core.bottom - origin.y) // pitch * pitch
        for y in range(start, core.top, pitch):
            bands.insert(db.Box(core.left, y, core.right, y + width))
    return bands


def keep_apart(boxes, space, kept, buckets):
    """Keeps each box that stays at least space from every box kept before it."""
    size = 10 * space
    added = []
    for box in boxes:
        left, bottom, right, top = box
        columns = range((left - space) // size, (right + space) // size + 1)
        rows = range((bottom - space) // size, (top + space) // size + 1)
        near = (other for column in columns for row in rows for other in buckets.get((column, row), ()))
        if any(max(other[0] - right, left - other[2]) < space and max(other[1] - top, bottom - other[3]) < space
               for other in near):
            continue
        kept.append(box)
        added.append(box)
        for column in columns:
            for row in rows:
                buckets.setdefault((column, row), []).append(box)
    return added


def spacing_misses(boxes, space):
    """Pairs of boxes that are closer than space in both x and y, or overlap."""
    size = 10 * space
    buckets, misses = {}, []
    for box in boxes:
        left, bottom, right, top = box
        for column in range(left // size, right // size + 1):
            for row in range(bottom // size, top // size + 1):
                buckets.setdefault((column, row), []).append(box)
    for box in boxes:
        left, bottom, right, top = box
        columns = range((left - space) // size, (right + space) // size + 1)
        rows = range((bottom - space) // size, (top + space) // size + 1)
        near = {other for column in columns for row in rows for other in buckets.get((column, row), ())}
        for other in near:
            if other < box and max(other[0] - right, left - other[2]) < space \
                    and max(other[1] - top, bottom - other[3]) < space:
                misses.append((box, other))
    return misses


def fill_free(free, sizes, between, scratch, marker, kept, buckets):
    """Fill boxes in a free region, largest shapes first."""
    added = []
    for width, height in sizes:
        if free.is_empty():
            break
        shape = db.Box(0, 0, um(width), um(height))
        pattern = scratch.create_cell("pattern")
        target = scratch.create_cell("target")
        parts, untouched = db.Region(), db.Region()
        target.fill_region(free, pattern.cell_index(), shape,
                           db.Vector(um(width + between), 0), db.Vector(0, um(height + between)),
                           None, parts, db.Vector(um(between), um(between)), untouched)
        pattern.shapes(marker).insert(shape)
        placed = target.begin_shapes_rec(marker)
        found = []
        while not placed.at_end():
            box = placed.shape().box.transformed(placed.trans())
            found.append((box.left, box.bottom, box.right, box.top))
            placed.next()

        # The fill of neighbouring free polygons is placed independently and
        # can come closer than the fill space, so every box is checked again.
        added += keep_apart(sorted(found), um(between), kept, buckets)
        free = parts + untouched
    return added


def fill_tile(task):
    """Density before fill and the fill sites of each layer, with their shapes for every pass."""
    index, tile, die = task
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    marker = scratch.layer(1, 0)
    result = []
    for name, number, direction, passes, between, to_trans, sizes, *_ in LAYERS:
        frame = tile.enlarged(um(BORDER_UM), um(BORDER_UM))
        density = region_of([(number, datatype) for datatype in DENSITY_DATATYPES], tile).merged()
        density -= region_of([(number, SLIT_DATATYPE)], tile)
        before = density.area()

        # free area at the closest space
        closest = passes[-1]
        half = um(between / 2)
        core = tile.enlarged(-half, -half) & die.enlarged(-um(closest), -um(closest))
        if core.empty():
            result.append((before, []))
            continue
        metal = region_of([(number, datatype) for datatype in BLOCK_DATATYPES], frame).merged()
        blocked = metal.sized(um(closest))
        blocked += region_of([TRANS], frame).sized(um(to_trans))
        blocked += region_of([NO_FILL], frame)
        blocked += macro_boxes.sized(um(closest)) & db.Region(frame)
        if name in keep_away:
            blocked += (keep_away[name] & db.Region(frame)).sized(um(KEEP_AWAY_UM))
        for neighbour in adjacent_layers(name):
            if neighbour in keep_away:
                blocked += (keep_away[neighbour] & db.Region(frame)).sized(um(KEEP_OVER_UM))
        free = db.Region(core) - blocked
        if direction is not None:
            longest = um(max(max(size) for size in sizes))
            free &= stripes(core, longest + um(between), longest, direction, die.p1)

        # sites at the closest space
        sites = fill_free(free, sizes, between, scratch, marker, [], {})
        cell = 2 * um(max(max(size) for size in sizes))
        owner = {}
        for at, (left, bottom, right, top) in enumerate(sites):
            for column in range(left // cell, right // cell + 1):
                for row in range(bottom // cell, top // cell + 1):
                    owner.setdefault((column, row), []).append(at)

        # each site cut back to the larger spaces
        # Every pass draws from the same sites, so the passes never crowd each
        # other out. A site cut back to a rectangle is kept as it is, any other
        # remainder is filled again with the fill sizes, and a site never
        # shrinks from one pass to the next.
        site_region = db.Region([db.Box(*box) for box in sites])
        near = metal & db.Region(tile.enlarged(um(passes[0] + 1.0), um(passes[0] + 1.0)))
        narrowest = um(min(min(size) for size in sizes))
        versions = [[] for _ in sites]
        for space in passes[:-1]:
            found, rest = [], db.Region()
            for polygon in (site_region - near.sized(um(space))).each():
                box = polygon.bbox()
                if min(box.width(), box.height()) < narrowest:
                    continue
                if polygon.is_box():
                    found.append((box.left, box.bottom, box.right, box.top))
                else:
                    rest.insert(polygon)
            found += fill_free(rest, sizes, between, scratch, marker, [], {})
            # One site cut back can leave several rectangles, and they and the
            # boxes filled into the rest can come closer than the fill space
            # (run R7: two Metal4 rectangles of one site 0.41 um apart, M4Fil.b),
            # so the larger of two such boxes is kept.
            found = keep_apart(sorted(found, key=lambda box: (-area_of([box]), box)), um(between), [], {})
            grown = {}
            for box in found:
                x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                site = next(at for at in owner[(x // cell, y // cell)]
                            if sites[at][0] <= x <= sites[at][2] and sites[at][1] <= y <= sites[at][3])
                grown.setdefault(site, []).append(box)
            for at in range(len(sites)):
                previous = versions[at][-1] if versions[at] else []
                boxes = grown.get(at, [])
                versions[at].append(boxes if area_of(boxes) > area_of(previous) else previous)
        for at, box in enumerate(sites):
            versions[at].append([box])
        result.append((before, versions))
    return index, result


# ------------------------------------------------------------------------------
# Fill to the targets
# ------------------------------------------------------------------------------
def area_of(boxes):
    return sum((right - left) * (upper - lower) for left, lower, right, upper in boxes)


def fill_at(before, capacity, area, level):
    """Fill area that brings a tile to the density level, as far as it can."""
    return min(capacity, max(0.0, level * area - before))


def lowest_level(members, goal):
    """Lowest common tile level at which the members' density reaches the goal."""
    def total(level):
        return sum(before + fill_at(before, capacity, area, max(level, floor))
                   for before, capacity, area, floor in members)
    if total(1.0) < goal:
        return 1.0
    low, high = 0.0, 1.0
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (low, middle) if total(middle) >= goal else (middle, high)
    return high


def choose(versions, need):
    """Pass taken at each site to give the needed area, the last pass used spread evenly over the sites."""
    taken = [-1] * len(versions)
    if need <= 0 or not versions:
        return taken
    steps = len(versions[0])
    totals = [sum(area_of(site[step]) for site in versions) for step in range(steps)]
    step = next((at for at in range(steps) if totals[at] >= need), steps - 1)
    if totals[step] <= need:
        return [step] * len(versions)
    taken = [step - 1] * len(versions)
    reached = totals[step - 1] if step else 0
    share = (need - reached) / (totals[step] - reached)
    credit, rest = 0.0, []
    for at, site in enumerate(versions):
        gain = area_of(site[step]) - (area_of(site[step - 1]) if step else 0)
        if gain <= 0:
            continue
        credit += share * gain
        if credit >= gain / 2:
            taken[at] = step
            credit -= gain
            reached += gain
        else:
            rest.append((at, gain))
    for at, gain in rest:
        if reached >= need:
            break
        taken[at] = step
        reached += gain
    return taken


def fill_layer(at, done, tiles, windows, members, shifted, shifted_members, die, args):
    """Fill boxes of one layer, and its densities before and after."""
    name, number, _, passes, _, _, _, low, high, window_low, window_high = LAYERS[at]
    sites = [result[at][1] for result in done]
    before = [result[at][0] for result in done]
    capacity = [sum(area_of(site[-1]) for site in tile_sites) for tile_sites in sites]
    areas = [box.area() for box in tiles]
    die_area = die.area()

    # tile levels, raised in windows short of their target
    target = args.global_target if window_low is not None else TOP_GLOBAL_TARGET
    floor = [0.0] * len(tiles)
    if window_low is not None:
        for window, inside in zip(windows, members):
            level = lowest_level([(before[i], capacity[i], areas[i], 0.0) for i in inside],
                                 args.window_target * window.area())
            for i in inside:
                floor[i] = max(floor[i], level)
    level = lowest_level(list(zip(before, capacity, areas, floor)), target * die_area)

    # sites and passes taken
    taken = [choose(sites[i], fill_at(before[i], capacity[i], areas[i], max(level, floor[i])))
             for i in range(len(tiles))]
    filled, after, by_pass, full, boxes = [], [], [0] * len(passes), 0, []
    for i in range(len(tiles)):
        area = 0
        for site, last in zip(sites[i], taken[i]):
            if last < 0:
                continue
            boxes += site[last]
            area += area_of(site[last])
            for step in range(last + 1):
                by_pass[step] += area_of(site[step]) - (area_of(site[step - 1]) if step else 0)
        filled.append(area)
        after.append(before[i] + area)
        if after[i] < max(level, floor[i]) * areas[i] and 0 < capacity[i] <= area:
            full += 1

    # densities
    row = {"name": name, "number": number, "shapes": len(boxes), "area": sum(filled) * layout.dbu ** 2 * 1e-6,
           "before": sum(before) / die_area, "after": sum(after) / die_area, "target": target,
           "low": low, "high": high, "window_low": window_low, "window_high": window_high, "level": level,
           "passes": passes, "by_pass": [value / die_area for value in by_pass], "full": full,
           "short": [], "missed": []}
    if not low <= row["after"] <= high:
        row["missed"].append(f"{name} global density {100 * row['after']:.2f}%")
    if row["after"] < target:
        row["short"].append(f"{name} global density {100 * row['after']:.2f}%, every site filled")
    if window_low is not None:
        shares = [(sum(after[i] for i in inside) / window.area(), window) for window, inside in zip(windows, members)]
        row["worst"] = min(share for share, _ in shares)
        row["densest"] = max(share for share, _ in shares)
        row["shifted"] = min(sum(after[i] for i in inside) / window.area()
                             for window, inside in zip(shifted, shifted_members))
        for share, window in shares:
            place = f"{name} window ({window.left * layout.dbu:.0f}, {window.bottom * layout.dbu:.0f}) um"
            if not window_low <= share <= window_high:
                row["missed"].append(f"{place} at {100 * share:.2f}%")
            elif share < args.window_target:
                row["short"].append(f"{place} at {100 * share:.2f}%, every site filled")
    return sorted(boxes), row


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def read_keep_away(path, dbu):
    names = {name for name, *_ in LAYERS}
    boxes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            field = line.split()
            try:
                name, left, bottom, right, top = field[0], *(float(value) for value in field[1:])
            except (ValueError, IndexError, TypeError):
                sys.exit(f"metal_fill: {path}:{number}: expected a layer and four coordinates")
            if name not in names or right <= left or top <= bottom:
                sys.exit(f"metal_fill: {path}:{number}: no fill layer {name} or an empty box")
            boxes.setdefault(name, db.Region()).insert(
                db.Box(*(int(round(value / dbu)) for value in (left, bottom, right, top))))
    return boxes


def main():
    global layout, top, macro_boxes, keep_away

    parser = argparse.ArgumentParser(description="Adds metal fill to a routed GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="pusch")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cells kept free of fill")
    parser.add_argument("--keep-away", help="wires of timing-critical nets, from keep_away.py")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--global-target", type=float, default=GLOBAL_TARGET,
                        help="global density target of Metal2 to Metal5, changed only to test the limit checks")
    parser.add_argument("--window-target", type=float, default=WINDOW_TARGET,
                        help="window density target of Metal2 to Metal5, changed only to test the limit checks")
    args = parser.parse_args()
    start = time.time()

    if not os.path.isfile(args.input):
        sys.exit(f"metal_fill: no input file {args.input}")
    if args.keep_away is not None and not os.path.isfile(args.keep_away):
        sys.exit(f"metal_fill: no keep-away file {args.keep_away}")
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        sys.exit(f"metal_fill: cannot read {args.input}: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"metal_fill: {args.input} has no cell {args.top}")
    top = layout.cell(args.top)

    # die, macros and keep-away wires
    boundary = region_of([(189, 0)], top.bbox())
    die = boundary.bbox() if not boundary.is_empty() else top.bbox()
    macro_boxes = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatch(instance.cell.name, args.macros):
            macro_boxes.insert(instance.bbox())
    if die.empty():
        sys.exit(f"metal_fill: {args.top} is empty")
    print(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{macro_boxes.count()} macros kept free of fill")
    if args.keep_away is not None:
        keep_away = read_keep_away(args.keep_away, layout.dbu)
        counts = ", ".join(f"{name} {keep_away[name].count()}" for name, *_ in LAYERS if name in keep_away)
        print(f"fill kept {KEEP_AWAY_UM} um from the wires of {args.keep_away} on their layer and "
              f"{KEEP_OVER_UM} um on the layers above and below ({counts or 'none'})")

    # tiles
    tile = um(args.tile)
    xs = tile_cuts(die.left, die.right, tile)
    ys = tile_cuts(die.bottom, die.top, tile)
    tiles = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    tasks = [(index, box, die) for index, box in enumerate(tiles)]
    threads = max(1, args.threads)
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        done = [result for _, result in sorted(pool.imap_unordered(fill_tile, tasks, chunksize=4))]
    print(f"{len(tiles)} tiles filled in {time.time() - start:.0f} s on {threads} processes")

    # windows, on the rule's grid and on the tile grid
    size = um(WINDOW_UM)
    windows = [db.Box(x, y, x + size, y + size) & die
               for x in window_origins(die.left, die.right) for y in window_origins(die.bottom, die.top)]
    shifted = [db.Box(x, y, x + size, y + size) for x in cut_origins(xs, size) for y in cut_origins(ys, size)]
    members = [[at for at, box in enumerate(tiles) if window.contains(box.center())] for window in windows]
    shifted_members = [[at for at, box in enumerate(tiles) if window.contains(box.center())] for window in shifted]

    # fill of each layer
    rows, short, missed = [], [], []
    for at, (name, number, *_) in enumerate(LAYERS):
        boxes, row = fill_layer(at, done, tiles, windows, members, shifted, shifted_members, die, args)
        if any(value % um(GRID_UM) for box in boxes for value in box):
            sys.exit(f"metal_fill: {name} fill is off the {GRID_UM} um grid")
        close = spacing_misses(boxes, um(LAYERS[at][4]))
        if close:
            left, bottom, right, top_ = close[0][0]
            sys.exit(f"metal_fill: {len(close)} pairs of {name} fill boxes closer than {LAYERS[at][4]} um, "
                     f"first at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}, "
                     f"{right * layout.dbu:.3f}, {top_ * layout.dbu:.3f}) um")
        shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
        for box in boxes:
            shapes.insert(db.Box(*box))
        rows.append(row)
        short += row["short"]
        missed += row["missed"]

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)

    # report
    print()
    print(f"{'':<10} {'':>8} {'':>8} {'fill':>8} {'global density':^40}   {'800 um windows':^51}")
    print(f"{'layer':<10} {'fill/dt':>8} {'shapes':>8} {'mm2':>8} {'before':>7} {'after':>7} {'target':>7} "
          f"{'margin':>7} {'limits':>7}   {'worst':>7} {'densest':>7} {'target':>7} {'margin':>7} {'limits':>7} "
          f"{'shifted':>7}")
    for row in rows:
        line = (f"{row['name']:<10} {row['number']:>5}/{FILL_DATATYPE} {row['shapes']:>8} {row['area']:8.3f} "
                f"{100 * row['before']:6.2f}% {100 * row['after']:6.2f}% {100 * row['target']:6.2f}% "
                f"{100 * (row['after'] - row['low']):6.2f}% {100 * row['low']:3.0f}-{100 * row['high']:.0f}%")
        if row["window_low"] is not None:
            line += (f"   {100 * row['worst']:6.2f}% {100 * row['densest']:6.2f}% {100 * args.window_target:6.2f}% "
                     f"{100 * (row['worst'] - row['window_low']):6.2f}% "
                     f"{100 * row['window_low']:3.0f}-{100 * row['window_high']:.0f}% {100 * row['shifted']:6.2f}%")
        print(line)
    print("(margin to the rule minimum; shifted is the worst window at every offset of the tile grid)")
    print()
    print("fill area that each pass added, by space to drawn metal, in percent of the die")
    for row in rows:
        print(f"{row['name']:<10} " + "  ".join(f"{space:4.2f} um {100 * value:5.2f}%"
                                                 for space, value in zip(row["passes"], row["by_pass"])) +
              f"   tile level {100 * row['level']:5.2f}%, {row['full']} tiles filled to every site")
    print(f"\nwritten {args.output} in {time.time() - start:.0f} s")
    for line in short:
        print(f"metal_fill: short of the target: {line}")
    for line in missed:
        print(f"metal_fill: outside the density limits: {line}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
