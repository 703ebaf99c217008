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


# Fill keeps more than the rule's 0.42 um from drawn metal where the density
# rules allow it (0.6 um on Metal2 and Metal3, 1.0 um above), to keep its
# coupling to signal wires small.
#
# name, GDS layer, preferred direction, space to drawn metal, space between
# fill shapes, space to TRANS, fill sizes (width, height), minimum and maximum
# global density, minimum and maximum window density
LAYERS = [
    ("Metal2",    10,  "vertical",   0.60, 0.42, 1.0, along("vertical"),   0.35, 0.60, 0.25, 0.75),
    ("Metal3",    30,  "horizontal", 0.60, 0.42, 1.0, along("horizontal"), 0.35, 0.60, 0.25, 0.75),
    ("Metal4",    50,  "vertical",   1.00, 0.42, 1.0, along("vertical"),   0.35, 0.60, 0.25, 0.75),
    ("Metal5",    67,  "horizontal", 1.00, 0.42, 1.0, along("horizontal"), 0.35, 0.60, 0.25, 0.75),
    ("TopMetal1", 126, None,         3.05, 3.05, 4.9, [(5.0, 10.0)],        0.25, 0.70, None, None),
]

# Metal this far outside a tile is still read, which covers every keep-out.
BORDER_UM = 20.0

# ------------------------------------------------------------------------------
# Layout and tiles
# ------------------------------------------------------------------------------
layout = None
top = None
macro_boxes = None


def um(value):
    return int(round(value / layout.dbu))


def region_of(layers, box):
    indexes = [index for index in (layout.find_layer(number, datatype) for number, datatype in layers) if index is not None]
    if not indexes:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, indexes, box)
    return db.Region(shapes) & db.Region(box)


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
    """Drops each box that comes closer than space to one kept before it."""
    size = 10 * space
    for box in boxes:
        left, bottom, right, top = box
        columns = range((left - space) // size, (right + space) // size + 1)
        rows = range((bottom - space) // size, (top + space) // size + 1)
        near = (other for column in columns for row in rows for other in buckets.get((column, row), ()))
        if any(max(other[0] - right, left - other[2]) < space and max(other[1] - top, bottom - other[3]) < space
               for other in near):
            continue
        kept.append(box)
        for column in columns:
            for row in rows:
                buckets.setdefault((column, row), []).append(box)


def fill_tile(task):
    index, tile, die = task
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    marker = scratch.layer(1, 0)
    result = []
    for name, number, direction, to_metal, between, to_trans, sizes, *_ in LAYERS:
        frame = tile.enlarged(um(BORDER_UM), um(BORDER_UM))
        density = region_of([(number, datatype) for datatype in DENSITY_DATATYPES], tile).merged()
        density -= region_of([(number, SLIT_DATATYPE)], tile)
        before = density.area()

        # free area
        half = um(between / 2)
        core = tile.enlarged(-half, -half) & die.enlarged(-um(to_metal), -um(to_metal))
        if core.empty():
            result.append((before, []))
            continue
        blocked = region_of([(number, datatype) for datatype in BLOCK_DATATYPES], frame).sized(um(to_metal))
        blocked += region_of([TRANS], frame).sized(um(to_trans))
        blocked += region_of([NO_FILL], frame)
        blocked += macro_boxes.sized(um(to_metal)) & db.Region(frame)
        free = db.Region(core) - blocked
        if direction is not None:
            longest = um(max(max(size) for size in sizes))
            free &= stripes(core, longest + um(between), longest, direction, die.p1)

        # fill, largest shapes first
        # The fill of neighbouring free polygons is placed independently and
        # can come closer than the fill space, so every box is checked again.
        boxes, buckets = [], {}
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
            keep_apart(sorted(found), um(between), boxes, buckets)
            free = parts + untouched
        result.append((before, boxes))
    return index, result


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    global layout, top, macro_boxes

    parser = argparse.ArgumentParser(description="Adds metal fill to a routed GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="pusch")
    parser.add_argument("--macros", default="RM_IHPSG13_*", help="cells kept free of fill")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    if not os.path.isfile(args.input):
        sys.exit(f"metal_fill: no input file {args.input}")
    layout = db.Layout()
    try:
        layout.read(args.input)
    except RuntimeError as error:
        sys.exit(f"metal_fill: cannot read {args.input}: {error}")
    if not layout.has_cell(args.top):
        sys.exit(f"metal_fill: {args.input} has no cell {args.top}")
    top = layout.cell(args.top)

    # die and macros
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

    # tiles
    tile = um(args.tile)
    xs = tile_cuts(die.left, die.right, tile)
    ys = tile_cuts(die.bottom, die.top, tile)
    tiles = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])]
    tasks = [(index, box, die) for index, box in enumerate(tiles)]
    threads = max(1, args.threads)
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        done = sorted(pool.imap_unordered(fill_tile, tasks, chunksize=4))
    print(f"{len(tiles)} tiles filled in {time.time() - start:.0f} s on {threads} processes")

    # fill shapes, in a fixed order
    added = []
    for at, (name, number, *_) in enumerate(LAYERS):
        boxes = sorted(box for _, result in done for box in result[at][1])
        if any(value % um(GRID_UM) for box in boxes for value in box):
            sys.exit(f"metal_fill: {name} fill is off the {GRID_UM} um grid")
        shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
        for box in boxes:
            shapes.insert(db.Box(*box))
        added.append(len(boxes))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)

    # densities
    die_area = die.area()
    windows = [db.Box(x, y, x + um(WINDOW_UM), y + um(WINDOW_UM))
               for x in window_origins(die.left, die.right) for y in window_origins(die.bottom, die.top)]
    windows = [window & die for window in windows]
    missed = []
    print()
    print(f"{'layer':<10} {'fill/dt':>8} {'shapes':>9} {'before':>8} {'after':>8} {'limits':>10} "
          f"{'windows':>13} {'limits':>10}")
    for at, (name, number, _, _, _, _, _, low, high, window_low, window_high) in enumerate(LAYERS):
        before = [result[at][0] for _, result in done]
        after = [result[at][0] + sum((right - left) * (upper - lower) for left, lower, right, upper in result[at][1])
                 for _, result in done]
        global_before = sum(before) / die_area
        global_after = sum(after) / die_area
        worst, worst_box, densest = None, None, None
        if window_low is not None:
            for window in windows:
                area = sum(value for box, value in zip(tiles, after) if window.contains(box.center()))
                share = area / window.area()
                if worst is None or share < worst:
                    worst, worst_box = share, window
                densest = share if densest is None else max(densest, share)
                if share > window_high:
                    missed.append(f"{name} window {window} at {100 * share:.2f}%")
            if worst < window_low:
                missed.append(f"{name} window {worst_box} at {100 * worst:.2f}%")
        if not low <= global_after <= high:
            missed.append(f"{name} global density {100 * global_after:.2f}%")
        window_text = f"{100 * worst:6.2f}-{100 * densest:5.2f}%" if worst is not None else f"{'-':>13}"
        limit_text = f"{100 * window_low:.0f}-{100 * window_high:.0f}%" if window_low is not None else "-"
        print(f"{name:<10} {number:>5}/{FILL_DATATYPE} {added[at]:>9} {100 * global_before:7.2f}% "
              f"{100 * global_after:7.2f}% {100 * low:>4.0f}-{100 * high:.0f}% {window_text} {limit_text:>10}")
    print(f"\nwritten {args.output} in {time.time() - start:.0f} s")
    for line in missed:
        print(f"metal_fill: outside the density limits: {line}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
