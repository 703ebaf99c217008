#!/usr/bin/env python3
# ==============================================================================
# current_density.py
# Supply wire and via current against DC limits
# ==============================================================================
"""Reads the segment currents that signoff's ir check leaves for each supply
net, finds the width of each wire segment and the cuts of each via in the
database, and holds every one to a share of the technology LEF's
DCCURRENTDENSITY. Metal1 rails are held to the current of their via stacks
rather than to the solver's Metal1 links. Exits with 1 when one is over, when
a layer has no limit, or when a file is missing or cannot be read."""

import argparse
import csv
import glob
import heapq
import itertools
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUCKET_UM = 20.0
TOUCH_UM = 1e-4
VIA_REACH_UM = 10.0
RAIL_LAYER = "Metal1"
WORST = 10
SESSION_SECONDS = 1800

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# ------------------------------------------------------------------------------
# Supply geometry
# ------------------------------------------------------------------------------
# The solver merges every supply shape of a net, cell and macro pins
# included, so all of them are written out. Pin shapes go out once for each
# master and are placed again here.
GEOMETRY_TCL = r"""
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CURRENT_DENSITY_OUT) w]

proc um {value} {
  format %.4f [expr {$value / $::units}]
}

proc box_line {kind net layer box} {
  puts $::out [join [list $kind $net $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  puts $out "net\t$name"

  # Special wires and vias
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        box_line wire $name [[$box getTechLayer] getName] $box
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          continue
        }
        puts $out [join [list wire $name [$layer getName] \
          [um [expr {$x + [$shape xMin]}]] [um [expr {$y + [$shape yMin]}]] \
          [um [expr {$x + [$shape xMax]}]] [um [expr {$y + [$shape yMax]}]]] \t]
      }
      puts $out [join [list via $name $cut_layer [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]] $cuts] \t]
    }
  }

  # Block pins
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        box_line wire $name [[$box getTechLayer] getName] $box
      }
    }
  }

  # Cell and macro pins
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set term [$iterm getMTerm]
    set key "[$master getName]/[$term getName]"
    if {![info exists written($key)]} {
      set written($key) 1
      foreach mpin [$term getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {![$geometry isVia]} {
            puts $out [join [list shape $key [[$geometry getTechLayer] getName] \
              [um [$geometry xMin]] [um [$geometry yMin]] [um [$geometry xMax]] [um [$geometry yMax]] \
              [um [$master getWidth]] [um [$master getHeight]]] \t]
          }
        }
      }
    }
    set bbox [$inst getBBox]
    puts $out [join [list place $name $key [$inst getOrient] [um [$bbox xMin]] [um [$bbox yMin]]] \t]
  }
}
puts $out "end"
close $out
"""


class Unreadable(Exception):
    pass


def file_stem(name):
    return re.sub(r"[^\w.!-]", "_", name)


def buckets(x0, y0, x1, y1):
    for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
        for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
            yield i, j


def placed(orient, box, width, height, x, y):
    x0, y0, x1, y1 = box
    if orient == "R0":
        pass
    elif orient == "MX":
        y0, y1 = height - y1, height - y0
    elif orient == "MY":
        x0, x1 = width - x1, width - x0
    elif orient == "R180":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    else:
        raise Unreadable(f"an instance is placed {orient}, which this check does not turn")
    return x + x0, y + y0, x + x1, y + y1


def read_geometry(odb, folder):
    records = os.path.join(folder, "supply_geometry.tsv")
    script = os.path.join(folder, "supply_geometry.tcl")
    log = os.path.join(folder, "supply_geometry.log")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(odb)}}}\n" + GEOMETRY_TCL)
    if os.path.exists(records):
        os.remove(records)
    environment = dict(os.environ, CURRENT_DENSITY_OUT=os.path.abspath(records))
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                      stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                      timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"OpenROAD did not finish reading {odb} ({error})")
    with open(log) as stream:
        errors = [line.strip() for line in stream if line.startswith(("[ERROR", "Error:"))]
    if finished.returncode != 0 or errors:
        raise Unreadable(f"OpenROAD failed on {odb} ({errors[0] if errors else finished.returncode}), see {log}")

    wires = defaultdict(lambda: defaultdict(list))
    vias = defaultdict(lambda: defaultdict(list))
    shapes = defaultdict(list)
    nets = {}
    ended = False
    with open(records) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net":
                    nets[file_stem(fields[1])] = fields[1]
                elif fields[0] == "wire":
                    box = tuple(map(float, fields[3:7]))
                    for bucket in buckets(*box):
                        wires[(fields[1], fields[2])][bucket].append(box)
                elif fields[0] == "via":
                    box = tuple(map(float, fields[3:7]))
                    via = {"box": box, "cuts": int(fields[7]), "amperes": 0.0, "rows": 0}
                    for bucket in buckets(*box):
                        vias[(fields[1], fields[2])][bucket].append(via)
                elif fields[0] == "shape":
                    shapes[fields[1]].append((fields[2], tuple(map(float, fields[3:7])),
                                              float(fields[7]), float(fields[8])))
                elif fields[0] == "place":
                    x, y = float(fields[4]), float(fields[5])
                    for layer, box, width, height in shapes[fields[2]]:
                        box = placed(fields[3], box, width, height, x, y)
                        for bucket in buckets(*box):
                            wires[(fields[1], layer)][bucket].append(box)
                elif fields[0] == "end":
                    ended = True
                else:
                    raise IndexError
            except (IndexError, ValueError):
                raise Unreadable(f"line {number} of {records} cannot be read")
    if not ended:
        raise Unreadable(f"{records} is incomplete")
    return nets, wires, vias


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
def read_lef(path):
    """Layers in LEF order, each with its type and DC limit (None without one)."""
    layers = []
    current = None
    body = []
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            start = re.fullmatch(r"LAYER\s+(\S+)", line)
            if start and current is None:
                current = start.group(1)
                body = []
                continue
            if current is not None and re.fullmatch(rf"END\s+{re.escape(current)}", line):
                layers.append(layer_rule(current, " ".join(body)))
                current = None
                continue
            if current is not None:
                body.append(line)
    if not layers:
        raise Unreadable(f"{path} holds no LAYER")
    return layers


def layer_rule(name, text):
    rule = {"name": name, "type": None, "limit_ma": None}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "TYPE" and len(words) == 2:
            rule["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            # The single-value form is the one the kit uses. A WIDTH or
            # CUTAREA table fails here rather than being guessed at.
            if len(words) != 3 or words[1] != "AVERAGE":
                raise Unreadable(f"the DCCURRENTDENSITY of {name} is a form this check does not read: {statement.strip()}")
            try:
                rule["limit_ma"] = float(words[2])
            except ValueError:
                raise Unreadable(f"the DCCURRENTDENSITY of {name} is not a number")
    return rule


def cut_between(layers):
    """The cut layer between each pair of routing layers next to it."""
    pairs = {}
    for below, cut, above in zip(layers, layers[1:], layers[2:]):
        if below["type"] == "ROUTING" and cut["type"] == "CUT" and above["type"] == "ROUTING":
            pairs[(below["name"], above["name"])] = cut["name"]
            pairs[(above["name"], below["name"])] = cut["name"]
    return pairs


# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------
def widest(boxes, points, direction):
    """Widest conductor across the segment among the boxes that hold every point."""
    x, y = points[0]
    best = None
    for x0, y0, x1, y1 in boxes.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
        if all(x0 - TOUCH_UM <= px <= x1 + TOUCH_UM and y0 - TOUCH_UM <= py <= y1 + TOUCH_UM for px, py in points):
            if direction == "horizontal":
                width = y1 - y0
            elif direction == "vertical":
                width = x1 - x0
            else:
                width = min(x1 - x0, y1 - y0)
            best = width if best is None else max(best, width)
    return best


def wire_width(boxes, start, end):
    dx, dy = abs(end[0] - start[0]), abs(end[1] - start[1])
    if dy <= TOUCH_UM and dx > TOUCH_UM:
        direction = "horizontal"
    elif dx <= TOUCH_UM and dy > TOUCH_UM:
        direction = "vertical"
    else:
        direction = "diagonal"

    # A segment inside one shape takes that shape's width. One that crosses
    # between two shapes takes the narrower, to stay on the safe side.
    inside = widest(boxes, (start, end), direction)
    if inside is not None:
        return inside, False
    first, second = widest(boxes, (start,), direction), widest(boxes, (end,), direction)
    if first is None or second is None:
        return None, False
    return min(first, second), True


def rail_width(boxes, point):
    """Height of the longest horizontal shape under a point, the followpin rail."""
    x, y = point
    best = None
    for x0, y0, x1, y1 in boxes.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
        if x0 - TOUCH_UM <= x <= x1 + TOUCH_UM and y0 - TOUCH_UM <= y <= y1 + TOUCH_UM:
            if best is None or x1 - x0 > best[0]:
                best = (x1 - x0, y1 - y0)
    return None if best is None else best[1]


def nearest_via(index, start, end):
    middle_x, middle_y = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
    column, row = int(middle_x // BUCKET_UM), int(middle_y // BUCKET_UM)
    best, best_distance = None, None
    for i in (column - 1, column, column + 1):
        for j in (row - 1, row, row + 1):
            for via in index.get((i, j), ()):
                x0, y0, x1, y1 = via["box"]
                distance = sum(math.dist(point, (min(max(point[0], x0), x1), min(max(point[1], y0), y1)))
                               for point in (start, end))
                if best_distance is None or distance < best_distance:
                    best, best_distance = via, distance
    if best_distance is None or best_distance > VIA_REACH_UM:
        return None
    return best


ARRIVAL = itertools.count()


def keep_worst(heap, entry):
    if len(heap) < WORST:
        heapq.heappush(heap, (entry["pct"], next(ARRIVAL), entry))
    elif entry["pct"] > heap[0][0]:
        heapq.heapreplace(heap, (entry["pct"], next(ARRIVAL), entry))


def judge_net(net, path, rules, pairs, wires, vias, limit_pct, problems):
    worst = defaultdict(list)
    summary = defaultdict(lambda: {"segments": 0, "max_pct": 0.0, "over": 0})
    missing_rules = set()
    unplaced = []
    split = 0
    used_vias = {}
    rail_cut = next((cut for (below, _), cut in pairs.items() if below == RAIL_LAYER), None)
    solver_rail = {"links": 0, "worst": None}

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != CSV_HEADER:
            raise Unreadable(f"{path} does not start with the header {','.join(CSV_HEADER)}")
        for number, row in enumerate(reader, 2):
            try:
                lower, upper = row[0], row[3]
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise Unreadable(f"line {number} of {path} cannot be read")
            if not all(map(math.isfinite, (*start, *end, amperes))):
                raise Unreadable(f"line {number} of {path} holds a value that is not finite")

            # The solver ties each cell pin in through links of 1 mOhm that its
            # file leaves out, and its Metal1 links beside those pins break the
            # current balance (0.43 mA in one link of a decap row, against 1 uA
            # in the links either side). So the rails are judged below, from
            # their via stacks, and these links are only counted.
            if lower == upper == RAIL_LAYER:
                solver_rail["links"] += 1
                if solver_rail["worst"] is None or amperes > solver_rail["worst"]["current_ma"] / 1e3:
                    solver_rail["worst"] = {"from": start, "to": end, "current_ma": amperes * 1e3}
                continue

            if lower == upper:
                rule = rules.get(lower)
                if rule is None or rule["type"] != "ROUTING" or rule["limit_ma"] is None:
                    missing_rules.add(lower)
                    continue
                width, crossed = wire_width(wires.get((net, lower), {}), start, end)
                if not width:
                    unplaced.append(f"{lower} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g})")
                    continue
                split += crossed
                limit = rule["limit_ma"] * width
                entry = {"layer": lower, "from": start, "to": end, "width_um": width,
                         "current_ma": amperes * 1e3, "limit_ma": limit, "pct": 100 * amperes * 1e3 / limit}
                figures = summary[lower]
                figures["segments"] += 1
                figures["max_pct"] = max(figures["max_pct"], entry["pct"])
                figures["over"] += entry["pct"] > limit_pct
                keep_worst(worst[lower], entry)
                continue

            cut = pairs.get((lower, upper))
            rule = rules.get(cut)
            if rule is None or rule["limit_ma"] is None:
                missing_rules.add(cut or f"{lower} to {upper}")
                continue
            via = nearest_via(vias.get((net, cut), {}), start, end)
            if via is None:
                unplaced.append(f"{cut} ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g})")
                continue
            via["amperes"] += amperes
            via["rows"] += 1
            used_vias[id(via)] = (cut, via)

    # A via can reach the solver as several parallel connections, so its
    # current is summed over them and shared over its cuts.
    for cut, via in used_vias.values():
        rule = rules[cut]
        per_cut = via["amperes"] * 1e3 / via["cuts"]
        x0, y0, x1, y1 = via["box"]
        entry = {"layer": cut, "at": ((x0 + x1) / 2, (y0 + y1) / 2), "cuts": via["cuts"],
                 "connections": via["rows"], "current_ma": via["amperes"] * 1e3, "per_cut_ma": per_cut,
                 "limit_ma": rule["limit_ma"] * via["cuts"], "pct": 100 * per_cut / rule["limit_ma"]}
        figures = summary[cut]
        figures["segments"] += 1
        figures["max_pct"] = max(figures["max_pct"], entry["pct"])
        figures["over"] += entry["pct"] > limit_pct
        keep_worst(worst[cut], entry)

        # Rail at the stack
        # A rail takes its cells' current to the stacks on either side, so on
        # neither side does it carry more than the stack passes up.
        if cut != rail_cut:
            continue
        rule = rules.get(RAIL_LAYER)
        if rule is None or rule["limit_ma"] is None:
            missing_rules.add(RAIL_LAYER)
            continue
        width = rail_width(wires.get((net, RAIL_LAYER), {}), entry["at"])
        if not width:
            unplaced.append(f"{RAIL_LAYER} rail under ({entry['at'][0]:g}, {entry['at'][1]:g})")
            continue
        limit = rule["limit_ma"] * width
        rail = {"layer": RAIL_LAYER, "at": entry["at"], "width_um": width, "current_ma": entry["current_ma"],
                "limit_ma": limit, "pct": 100 * entry["current_ma"] / limit}
        figures = summary[RAIL_LAYER]
        figures["segments"] += 1
        figures["max_pct"] = max(figures["max_pct"], rail["pct"])
        figures["over"] += rail["pct"] > limit_pct
        keep_worst(worst[RAIL_LAYER], rail)

    for name in sorted(missing_rules):
        problems.append(f"{net}: {name} carries current but has no DCCURRENTDENSITY in the LEF")
    if unplaced:
        problems.append(f"{net}: {len(unplaced)} segments lie on no supply shape, first {unplaced[0]}")
    if not summary:
        problems.append(f"{net}: {path} holds no segment")
    def order(entry):
        return -entry["pct"], entry.get("from", entry.get("at"))

    return {layer: sorted((entry for _, _, entry in heap), key=order)
            for layer, heap in worst.items()}, dict(summary), split, solver_rail


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def table(results, limit_pct):
    lines = [f"Limit {limit_pct:g}% of the LEF's DC limit, currents in mA", ""]
    for net, result in results.items():
        lines.append(f"Net {net}, {result['segments_across_shapes']} wire segments cross between shapes "
                     f"and take the narrower width")
        solver_rail = result["solver_rail"]
        if solver_rail["worst"]:
            worst_link = solver_rail["worst"]
            lines.append(f"  {solver_rail['links']} solver {RAIL_LAYER} links are not judged, the largest "
                         "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*worst_link["from"], *worst_link["to"]) +
                         f" at {worst_link['current_ma']:.4f} mA")
        lines.append(f"  {'Layer':<10} {'Items':>8} {'Over':>6} {'Worst %':>8}")
        for layer, figures in sorted(result["layers"].items()):
            lines.append(f"  {layer:<10} {figures['segments']:>8} {figures['over']:>6} {figures['max_pct']:>8.2f}")
        lines.append("")
        lines.append(f"  {'Layer':<10} {'Location um':<40} {'Size':>10} {'Current':>9} {'Limit':>9} {'%':>7}")
        for layer, entries in sorted(result["worst"].items()):
            for entry in entries:
                if "width_um" in entry and "at" in entry:
                    where = "rail at ({:.2f}, {:.2f})".format(*entry["at"])
                    size = f"{entry['width_um']:.3f} um"
                elif "width_um" in entry:
                    where = "({:.2f}, {:.2f}) to ({:.2f}, {:.2f})".format(*entry["from"], *entry["to"])
                    size = f"{entry['width_um']:.3f} um"
                else:
                    where = "({:.2f}, {:.2f})".format(*entry["at"])
                    size = f"{entry['cuts']} cuts"
                lines.append(f"  {layer:<10} {where:<40} {size:>10} {entry['current_ma']:>9.4f} "
                             f"{entry['limit_ma']:>9.3f} {entry['pct']:>7.2f}")
        lines.append("")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="folder of NET.current.csv from signoff's ir check")
    parser.add_argument("--odb", required=True, help="the database that the ir check analysed")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "current_density"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    problems = []
    results = {}
    files = sorted(glob.glob(os.path.join(arguments.ir_dir, "*.current.csv")))
    if not files:
        problems.append(f"no NET.current.csv in {arguments.ir_dir}")
    for path in (arguments.odb, arguments.lef):
        if not os.path.isfile(path):
            problems.append(f"{path} does not exist")

    if not problems:
        try:
            layers = read_lef(arguments.lef)
            rules = {layer["name"]: layer for layer in layers}
            pairs = cut_between(layers)
            nets, wires, vias = read_geometry(arguments.odb, arguments.out)
            for path in files:
                stem = os.path.basename(path)[:-len(".current.csv")]
                if stem not in nets:
                    problems.append(f"{path} names no supply net of {arguments.odb}")
                    continue
                net = nets[stem]
                worst, summary, split, solver_rail = judge_net(net, path, rules, pairs, wires, vias,
                                                               arguments.limit_pct, problems)
                results[net] = {"file": path, "layers": summary, "worst": worst, "segments_across_shapes": split,
                                "solver_rail": solver_rail}
                for layer, figures in sorted(summary.items()):
                    if figures["over"]:
                        problems.append(f"{net}: {figures['over']} {layer} items over {arguments.limit_pct:g}% "
                                        f"of the DC limit, worst {figures['max_pct']:.2f}%")
            for net in sorted(set(nets.values()) - set(results)):
                problems.append(f"{net} is not judged: no {net}.current.csv in {arguments.ir_dir}")
        except Unreadable as error:
            problems.append(str(error))
        except OSError as error:
            problems.append(f"{error.filename}: {error.strerror}")

    text = table(results, arguments.limit_pct)
    print(text)
    with open(os.path.join(arguments.out, "current_density.txt"), "w") as stream:
        stream.write(text + "\n")
        stream.writelines(f"{problem}\n" for problem in problems)
    with open(os.path.join(arguments.out, "current_density.json"), "w") as stream:
        json.dump({"ir_dir": arguments.ir_dir, "odb": arguments.odb, "lef": arguments.lef,
                   "limit_pct": arguments.limit_pct, "nets": results, "problems": problems,
                   "pass": not problems}, stream, indent=1)

    for problem in problems:
        print(problem)
    print(f"CURRENT DENSITY {'PASS' if not problems else 'FAIL'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
