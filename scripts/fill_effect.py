#!/usr/bin/env python3
# ==============================================================================
# fill_effect.py
# Effect of stream metal fill on setup paths
# ==============================================================================
"""Delay that the stream's metal fill adds to the worst setup paths.

usage: fill_effect.py ODB DEF SDC OUT NAME=GDS [NAME=GDS ...]

The fill of each GDS is added in memory to the routed database as the wires
of one ground net, which OpenRCX counts as grounded conductors. Real fill
floats, so the result is an upper bound.
"""

import argparse
import concurrent.futures
import os
import pathlib
import subprocess
import sys

import klayout.db as db
import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from fit_wire_rc import METALS, read_def, read_spef  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
RULES = f"{FLOW_HOME}/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
STDCELL_LIB = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SLOW_SCALE = 1.12

FILL_DATATYPE = 22
FILL_LAYERS = {10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
SPACINGS = (0.42, 0.60, 1.00)


# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------
def write_boxes(gds, path, top, window):
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top):
        sys.exit(f"fill_effect: {gds} has no cell {top}")
    cell = layout.cell(top)

    # fill closer than each spacing to drawn metal, in one window
    frame = db.DBox(*window).to_itype(layout.dbu)
    close = {}
    for number, name in FILL_LAYERS.items():
        drawn = [layout.find_layer(number, datatype) for datatype in (0, 2)]
        drawn = db.Region(db.RecursiveShapeIterator(layout, cell, [index for index in drawn if index is not None], frame))
        fill = layout.find_layer(number, FILL_DATATYPE)
        fill = db.Region(db.RecursiveShapeIterator(layout, cell, fill, frame)) if fill is not None else db.Region()
        close[name] = [fill.separation_check(drawn.merged(), round(space / layout.dbu)).count() for space in SPACINGS]

    # fill boxes in um
    counts = {}
    with open(path, "w") as handle:
        for number, name in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                handle.write(f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
                counts[name] += 1
                shapes.next()
    return counts, close


# ------------------------------------------------------------------------------
# OpenROAD runs
# ------------------------------------------------------------------------------
def openroad(step, log, **settings):
    environment = dict(os.environ, FILL_EFFECT_STEP=step)
    environment.update({f"FILL_EFFECT_{key.upper()}": str(value) for key, value in settings.items()})
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(HERE / "fill_effect.tcl")], env=environment, cwd=HERE.parent,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"fill_effect: openroad {step} failed, see {log}")


def extract(odb, boxes, stem):
    openroad("extract", f"{stem}.extract.log", odb=odb, boxes=boxes, rules=RULES, spef=f"{stem}.spef")

    # slow corner scaling, as the sign-off extraction
    with open(f"{stem}.spef") as source, open(f"{stem}.slow.spef", "w") as target:
        for line in source:
            if line.startswith("*C_UNIT 1 PF"):
                line = f"*C_UNIT {SLOW_SCALE} PF\n"
            target.write(line)
    return f"{stem}.slow.spef"


def time_paths(odb, sdc, spef, stem, endpoints="", count=10):
    openroad("paths", f"{stem}.paths.log", odb=odb, sdc=sdc, spef=spef, out=f"{stem}.paths",
             stdcell_lib=STDCELL_LIB, sram_libs=SRAM_LIBS, endpoints=endpoints, group="clk", count=count)
    paths, totals = {}, {}
    with open(f"{stem}.paths") as handle:
        for line in handle:
            field = line.rstrip("\n").split("\t")
            if field[0] == "path":
                paths[field[1]] = {"start": field[2], "slack": float(field[3]), "required": float(field[4]),
                                   "points": []}
            elif field[0] == "point":
                paths[field[1]]["points"].append((field[2], field[3], float(field[4])))
            else:
                totals[field[0]] = float(field[1])
    return paths, totals


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def arrival(path):
    return path["points"][-1][2]


def data_delay(path):
    """From the launching register's output to the endpoint."""
    return path["points"][-1][2] - path["points"][0][2]


def path_cap(caps, path):
    nets = {net for _, net, _ in path["points"] if net}
    return 1e3 * sum(caps[net][0] for net in nets if net in caps)


def layer_fit(lengths, base, filled):
    """Capacitance per um of each routing layer, without and added by fill, over the signal nets."""
    names = [name for name in base if name in filled and name in lengths and not lengths[name][0]]
    matrix = numpy.array([[lengths[name][1][layer] for layer in METALS] for name in names])
    used = [at for at in range(len(METALS)) if matrix[:, at].sum() > 0]
    wire = numpy.array([base[name][0] for name in names]) * 1e3
    added = numpy.array([filled[name][0] - base[name][0] for name in names]) * 1e3
    per_um, _, _, _ = numpy.linalg.lstsq(matrix[:, used], wire, rcond=None)
    extra, _, _, _ = numpy.linalg.lstsq(matrix[:, used], added, rcond=None)
    layers = [METALS[at] for at in used]
    return layers, per_um, extra, len(names), added.sum(), wire.sum()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("fills", nargs="+", metavar="NAME=GDS")
    parser.add_argument("--top", default="pusch")
    parser.add_argument("--count", type=int, default=10, help="worst endpoints timed")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--window", type=float, nargs=4, default=(1200, 400, 1600, 800), metavar=("X1", "Y1", "X2", "Y2"),
                        help="window of the spacing count, in um")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    fills = {name: os.path.abspath(gds) for name, gds in (item.split("=", 1) for item in args.fills)}

    # OpenROAD runs in the project's root, where the SDC finds its includes
    args.odb, args.sdc = os.path.abspath(args.odb), os.path.abspath(args.sdc)

    # fill shapes and extractions
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        boxes = {name: pool.submit(write_boxes, gds, out / f"{name}.boxes", args.top, args.window)
                 for name, gds in fills.items()}
        for name, job in boxes.items():
            counts, close = job.result()
            print(f"{name}: " + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
            if not sum(counts.values()):
                sys.exit(f"fill_effect: {fills[name]} holds no fill")
            print("  fill closer than " + "/".join(f"{space:.2f}" for space in SPACINGS) + " um to drawn metal: " +
                  ", ".join(f"{layer} " + "/".join(map(str, found)) for layer, found in close.items()))
        cases = {"none": ""} | {name: str(out / f"{name}.boxes") for name in fills}
        jobs = {name: pool.submit(extract, args.odb, boxes, str(out / name)) for name, boxes in cases.items()}
        spefs = {name: job.result() for name, job in jobs.items()}

    # paths
    base, base_totals = time_paths(args.odb, args.sdc, spefs["none"], str(out / "none"), count=args.count)
    endpoints = out / "endpoints.txt"
    endpoints.write_text("".join(f"{name}\n" for name in base))
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        jobs = {name: pool.submit(time_paths, args.odb, args.sdc, spefs[name], str(out / name), str(endpoints))
                for name in fills}
        timed = {name: job.result() for name, job in jobs.items()}

    # net capacitance, slow corner
    caps = {name: read_spef(spef) for name, spef in spefs.items()}

    # per path, ps and percent
    print()
    print(f"{'endpoint':<62} {'slack':>7} {'data':>6} {'cap':>6}" +
          "".join(f" | {name:>5} {'arr':>5} {'data':>5} {'req':>5} {'slack':>6} {'cap':>6}" for name in fills))
    changes = {name: [] for name in fills}
    for endpoint, path in base.items():
        base_cap = path_cap(caps["none"], path)
        line = f"{endpoint:<62} {path['slack']:7.3f} {data_delay(path):6.3f} {base_cap:6.0f}"
        for name in fills:
            other = timed[name][0].get(endpoint)
            if other is None:
                sys.exit(f"fill_effect: {endpoint} not timed with fill {name}")
            change = (1e3 * (arrival(other) - arrival(path)), 1e3 * (data_delay(other) - data_delay(path)),
                      1e3 * (other["required"] - path["required"]), 1e3 * (other["slack"] - path["slack"]),
                      100 * (path_cap(caps[name], path) / base_cap - 1))
            changes[name].append(change)
            line += f" | {'':>5} {change[0]:5.1f} {change[1]:5.1f} {change[2]:5.1f} {change[3]:6.1f} {change[4]:5.1f}%"
        print(line)

    print()
    print(f"{'case':<8} {'arrival':>15} {'data':>15} {'required':>15} {'slack':>15} {'path cap':>15} "
          f"{'WNS':>8} {'TNS':>9}")
    print(f"{'':<8}" + f" {'worst':>7} {'mean':>7}" * 5)
    print(f"{'none':<8}" + " " * 80 + f" {base_totals['wns']:8.3f} {base_totals['tns']:9.3f}")
    for name in fills:
        columns = numpy.array(changes[name])
        worst = [columns[:, 0].max(), columns[:, 1].max(), columns[:, 2].min(), columns[:, 3].min(),
                 columns[:, 4].max()]
        mean = columns.mean(axis=0)
        totals = timed[name][1]
        print(f"{name:<8}" + "".join(f" {worst[at]:7.1f} {mean[at]:7.1f}" for at in range(5)) +
              f" {totals['wns']:8.3f} {totals['tns']:9.3f}")
    print("(changes in ps, path capacitance in percent, WNS and TNS in ns)")

    # capacitance per layer, signal nets
    lengths = read_def(args.def_file)
    print()
    for name in fills:
        layers, per_um, extra, count, added, wire = layer_fit(lengths, caps["none"], caps[name])
        print(f"{name}: {count} signal nets, capacitance {100 * added / wire:+.2f}%")
        for layer, own, more in zip(layers, per_um, extra):
            print(f"  {layer:<8} {own:7.4f} fF/um {more:+7.4f} fF/um {100 * more / own:+6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
