#!/usr/bin/env python3
# =============================================================================
# unit_picture.py: PNG of the placed cells coloured by unit
# =============================================================================
#
# Run with the Python that carries the klayout module ($PYTHON_EXE).

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]

# -----------------------------------------------------------------------------
# Units and colours
# -----------------------------------------------------------------------------
UNITS = [
    ("ingress",       ["ingress"],                                   0x1f77b4),
    ("sample_store",  ["sample_store"],                              0x17becf),
    ("lane 0",        ["lanes[0]"],                                  0x2ca02c),
    ("lane 1",        ["lanes[1]"],                                  0x98df8a),
    ("estimator",     ["estimator"],                                 0xd62728),
    ("combiner",      ["combiner"],                                  0xff7f0e),
    ("dft12",         ["dft12"],                                     0xbcbd22),
    ("llr_store",     ["llr_store"],                                 0x8c564b),
    ("turbo_decoder", ["turbo_decoder"],                             0x9467bd),
    ("reencoder",     ["reencoder"],                                 0xe377c2),
    ("egress",        ["egress"],                                    0x393b79),
    ("control",       ["sequencer", "registers", "register_port"],   0x525252),
    ("mbist",         ["mbist"],                                     0x006060),
]
OTHER = "other"
OTHER_COLOUR = 0xd0d0d0

PHYSICAL = re.compile(r"^(FILLER|ANTENNA|TAP|PHY|DECAP|fill)")
FLOW_CELL = re.compile(r"^(place|hold|rebuffer|split|fanout|wire|input|output|"
                       r"load_slew|clkbuf|clkload|delaybuf|macro_clock_buffer|"
                       r"spare_|scan_(in|out)_\d+_buffer)")

# Scan and clock pins join every unit, so they carry no vote.
SKIP_PINS = {"SCD", "SCE", "CLK", "GATE", "RESET_B"}
LARGEST_NET = 24

BIN_UM = 10.0


def lef_files():
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    files = [platform / "sg13g2_stdcell.lef"]
    files += [sram / (name + ".lef") for name in MACROS]
    return files


def read_sizes():
    sizes = {}
    for path in lef_files():
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def write_def(odb, def_path):
    script = "read_db {%s}\nwrite_def {%s}\n" % (odb, def_path)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-exit", "-no_init", handle.name],
                            capture_output=True, text=True)
    os.unlink(handle.name)
    if result.returncode != 0 or not pathlib.Path(def_path).exists():
        sys.exit("unit_picture: openroad could not write the DEF\n" + result.stdout[-2000:])


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read_def(def_path):
    units_per_um = 1000.0
    die = None
    cells = {}
    nets = []
    section = None
    statement = []
    placement = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units_per_um = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = [value / units_per_um for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = [line]
            else:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            name = text.split()[1].replace("\\", "")
            if section == "COMPONENTS":
                found = placement.search(text)
                if found:
                    x, y = int(found.group(1)), int(found.group(2))
                    cells[name] = (text.split()[2], x / units_per_um, y / units_per_um, found.group(3))
            elif section == "NETS":
                head = text.split("+")[0]
                pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(head)
                        if inst != "PIN"]
                nets.append(pins)
    return die, cells, nets


# -----------------------------------------------------------------------------
# Unit of every cell
# -----------------------------------------------------------------------------
def seed_unit(name):
    top = name.split(".")[0]
    for label, prefixes, _ in UNITS:
        if top in prefixes:
            return label
    return None


def assign_units(cells, nets):
    unit = {}
    logic = []
    for name in cells:
        if PHYSICAL.match(name):
            continue
        label = seed_unit(name) if "." in name else None
        if label:
            unit[name] = label
        elif name.startswith("_") or FLOW_CELL.match(name):
            logic.append(name)
        else:
            unit[name] = OTHER

    neighbours = collections.defaultdict(list)
    for pins in nets:
        members = [inst for inst, pin in pins if pin not in SKIP_PINS and inst in cells]
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        for inst in members:
            neighbours[inst].extend(other for other in members if other != inst)

    # Anonymous cells take the unit that most of their neighbours carry.
    pending = set(logic)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            votes.pop(OTHER, None)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending -= set(found)
    for name in pending:
        unit[name] = OTHER

    # Repair, hold, clock and spare cells are drawn grey.
    for name in logic:
        if FLOW_CELL.match(name):
            unit[name] = OTHER
    return unit


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def text_region(text, x, y, height, dbu, centre=False, fit=None):
    region = db.TextGenerator.default_generator().text(text, dbu, height / 0.7)
    box = region.bbox()
    if fit and box.width() > fit / dbu:
        region = db.TextGenerator.default_generator().text(text, dbu, height / 0.7 * fit / dbu / box.width())
        box = region.bbox()
    if centre:
        shift = db.Vector(int(x / dbu) - box.center().x, int(y / dbu) - box.center().y)
    else:
        shift = db.Vector(int(x / dbu) - box.left, int(y / dbu) - box.bottom)
    return region.moved(shift)


def draw(die, cells, unit, sizes, png, width):
    dbu = 0.001
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("pusch_units")
    labels = [label for label, _, _ in UNITS] + [OTHER]
    colours = dict((label, colour) for label, _, colour in UNITS)
    colours[OTHER] = OTHER_COLOUR
    layers = dict((label, layout.layer(index + 1, 0)) for index, label in enumerate(labels))
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Cell area by bin and unit
    area = collections.defaultdict(collections.Counter)
    macros = []
    for name, (master, x, y, orient) in cells.items():
        if master in MACROS:
            macros.append((name, master, x, y, orient))
            continue
        if name not in unit or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        key = (int((x + cell_width / 2) / BIN_UM), int((y + cell_height / 2) / BIN_UM))
        area[key][unit[name]] += cell_width * cell_height

    regions = dict((label, db.Region()) for label in labels)
    step = int(BIN_UM / dbu)
    for (column, row), counts in area.items():
        if len(counts) > 1:
            counts.pop(OTHER, None)
        label = counts.most_common(1)[0][0]
        regions[label].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for label, region in regions.items():
        top.shapes(layers[label]).insert(region.merged())

    # Die and macro outlines
    die_box = db.Box(*[int(value / dbu) for value in die])
    top.shapes(die_layer).insert(db.Region(die_box) - db.Region(die_box.enlarged(-2000, -2000)))
    for name, master, x, y, orient in macros:
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        box = db.Box(int(x / dbu), int(y / dbu), int((x + macro_width) / dbu), int((y + macro_height) / dbu))
        top.shapes(macro_layer).insert(db.Region(box) - db.Region(box.enlarged(-3000, -3000)))
        short = name.split(".")[-2] if name.count(".") >= 1 else name
        centre = box.center()
        top.shapes(text_layer).insert(text_region(short, centre.x * dbu, centre.y * dbu, 40.0, dbu, True,
                                                      0.85 * macro_width))

    # Legend below the die
    columns = 7
    column_um = (die[2] - die[0]) / columns
    for index, label in enumerate(labels):
        x = die[0] + (index % columns) * column_um
        y = die[1] - 80.0 - (index // columns) * 70.0
        swatch = db.Box(int(x / dbu), int(y / dbu), int((x + 40.0) / dbu), int((y + 40.0) / dbu))
        top.shapes(layers[label]).insert(swatch)
        top.shapes(text_layer).insert(text_region(label.upper(), x + 55.0, y + 5.0, 30.0, dbu))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for label in labels:
        add_layer(view, "%d/0" % (labels.index(label) + 1), colours[label])
    add_layer(view, "100/0", 0x000000)
    add_layer(view, "101/0", 0x000000)
    add_layer(view, "102/0", 0x000000)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)
    return height


def add_layer(view, source, colour):
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Draw a database's cells coloured by unit.")
    parser.add_argument("odb", help="database (.odb) or DEF")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes()
    if args.odb.endswith(".def"):
        die, cells, nets = read_def(args.odb)
    else:
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "layout.def")
            write_def(args.odb, def_path)
            die, cells, nets = read_def(def_path)

    unit = assign_units(cells, nets)
    counts = collections.Counter(unit.values())
    height = draw(die, cells, unit, sizes, args.png, args.width)
    print("unit_picture: %s, %d x %d pixels" % (args.png, args.width, height))
    for label, _, _ in UNITS:
        print("  %-14s %7d cells" % (label, counts[label]))
    print("  %-14s %7d cells" % (OTHER, counts[OTHER]))


if __name__ == "__main__":
    main()
