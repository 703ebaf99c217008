#!/usr/bin/env python3
# ==============================================================================
# fit_wire_rc.py
# Per-layer wire RC fitted to routed extraction
# ==============================================================================
"""Fit per-layer wire resistance and capacitance to a routed, extracted run.

usage: fit_wire_rc.py DEF SPEF [--placement SPEF] [--nets nets.csv]
       fit_wire_rc.py --paths REFERENCE.csv ESTIMATE.csv ...

DEF is the routed design and SPEF the slow-corner extraction of the same
database.  The fit is printed as set_layer_rc and set_wire_rc commands in
OpenROAD units (kilohm and picofarad per micron, kilohm per cut).

The placement estimate has no vias and runs on Steiner trees, which are
shorter than the routes.  Given the slow SPEF that estimate_parasitics
-placement wrote with the uncorrected set_wire_rc values printed by a first
run, a second run scales those values by the extracted over estimated totals
of each net group.

With --paths, the endpoint tables that scripts/fit_wire_rc.tcl writes are
compared with the first one, endpoint by endpoint.
"""

import argparse
import re
import sys

import numpy

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}


# ------------------------------------------------------------------------------
# Routed lengths
# ------------------------------------------------------------------------------
def via_layers(name):
    match = re.match(r"[Vv]ia(\d)", name)
    if not match:
        return None
    index = int(match.group(1))
    return "Via%d" % index, "Metal%d" % index, "Metal%d" % (index + 1)


def route_lengths(tokens, scale):
    length = dict.fromkeys(METALS, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token in ("TAPER", "+", "USE", "SHAPE", "STYLE"):
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and layer in length:
                length[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
            point = (x, y)
            index = close + 1
            continue
        layers = via_layers(token)
        if layers and layer is not None:
            cut, lower, upper = layers
            if cut in cuts:
                cuts[cut] += 1
            layer = upper if layer == lower else lower
        index += 1
    return length, cuts


def read_def(path):
    nets = {}
    scale = 1000.0
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement).replace("(", " ( ").replace(")", " ) ")
                statement = []
                tokens = text.split()
                name = tokens[1].replace("\\", "")
                clock = ("CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE") \
                    or name.startswith("clknet_")
                if "ROUTED" not in tokens:
                    continue
                start = tokens.index("ROUTED")
                length, cuts = route_lengths(tokens[start:], scale)
                nets[name] = (clock, length, cuts)
    return nets


# ------------------------------------------------------------------------------
# Extracted totals
# ------------------------------------------------------------------------------
def read_spef(path):
    names = {}
    totals = {}
    cap_unit = 1.0
    res_unit = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                field = line.split()
                cap_unit = float(field[1]) * {"PF": 1.0, "FF": 1e-3}[field[2]]
            elif line.startswith("*R_UNIT"):
                field = line.split()
                res_unit = float(field[1]) * {"OHM": 1.0, "KOHM": 1e3}[field[2]]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                field = line.split()
                key = field[1]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(field[2]) * cap_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = "net"
            elif section == "map" and line.startswith("*"):
                field = line.split()
                if len(field) == 2:
                    names[field[0]] = field[1]
            elif section == "res":
                field = line.split()
                if len(field) == 4:
                    totals[net][1] += float(field[3]) * res_unit
    return totals


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------
def fit(rows, columns):
    matrix = numpy.array([row[0] for row in rows])
    target = numpy.array([row[1] for row in rows])
    keep = [i for i in range(len(columns)) if matrix[:, i].sum() > 0]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
    values = dict.fromkeys(columns, None)
    for position, column in enumerate(keep):
        values[columns[column]] = solution[position]
    predicted = matrix[:, keep] @ solution
    error = (predicted - target) / numpy.maximum(target, 1e-30)
    return values, error


# ------------------------------------------------------------------------------
# Path correlation
# ------------------------------------------------------------------------------
def read_paths(path):
    rows = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            endpoint, arrival, slack = line.rstrip().rsplit(",", 2)
            rows[endpoint] = (float(arrival), float(slack))
    return rows


def compare_paths(files):
    reference = read_paths(files[0])
    print("%-40s %5s %8s %7s %8s   %8s %7s %8s %8s" % (
        "table", "paths", "arrival", "sd", "worst", "slack", "sd", "most", "WNS"))
    for name in files[1:]:
        estimate = read_paths(name)
        keys = [k for k in reference if k in estimate]
        if len(keys) < 2:
            sys.exit("%s shares fewer than two endpoints with %s" % (name, files[0]))
        arrival = numpy.array([estimate[k][0] - reference[k][0] for k in keys])
        slack = numpy.array([estimate[k][1] - reference[k][1] for k in keys])
        print("%-40s %5d %+8.3f %7.3f %+8.3f   %+8.3f %7.3f %+8.3f %8.3f" % (
            name[-40:], len(keys), arrival.mean(), arrival.std(ddof=1),
            arrival[numpy.argmax(numpy.abs(arrival))], slack.mean(), slack.std(ddof=1),
            slack.max(), min(estimate[k][1] for k in keys)))
    print("reference WNS %.3f" % min(v[1] for v in reference.values()))


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--paths":
        compare_paths(sys.argv[2:])
        return

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--fast", type=float, default=0.88 / 1.12,
                        help="fast capacitance over slow capacitance")
    parser.add_argument("--placement", help="slow SPEF of the placement estimate")
    parser.add_argument("--nets", help="write each net's lengths and totals")
    arguments = parser.parse_args()

    nets = read_def(arguments.def_file)
    totals = read_spef(arguments.spef_file)
    matched = [name for name in nets if name in totals]
    print("# nets routed %d, extracted %d, matched %d"
          % (len(nets), len(totals), len(matched)), file=sys.stderr)

    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write("net,clock," + ",".join(METALS + CUTS) + ",cap_pf,res_ohm\n")
            for name in matched:
                clock, length, cuts = nets[name]
                out.write("%s,%d,%s,%s,%.6g,%.6g\n" % (
                    name, clock, ",".join("%.3f" % length[m] for m in METALS),
                    ",".join(str(cuts[c]) for c in CUTS), *totals[name]))

    results = {}
    for group in ("signal", "clock"):
        chosen = [n for n in matched if nets[n][0] == (group == "clock")
                  and sum(nets[n][1].values()) > 0]
        cap_rows = [([nets[n][1][m] for m in METALS], totals[n][0]) for n in chosen]
        res_rows = [([nets[n][1][m] for m in METALS] + [nets[n][2][c] for c in CUTS],
                     totals[n][1]) for n in chosen]
        cap, cap_error = fit(cap_rows, METALS)
        res, res_error = fit(res_rows, METALS + CUTS)
        mix = dict((m, sum(nets[n][1][m] for n in chosen)) for m in METALS)
        results[group] = (cap, res, mix)
        total = sum(mix.values())
        print("# %s: %d nets, %.0f um routed" % (group, len(chosen), total))
        print("#   layer     share   cap pF/um     res kohm/um")
        for m in METALS:
            print("#   %-8s %6.3f   %-12s  %s" % (
                m, mix[m] / total,
                "%.4e" % cap[m] if cap[m] is not None else "-",
                "%.4e" % (res[m] / 1e3) if res[m] is not None else "-"))
        for c in CUTS:
            if res[c] is not None:
                print("#   %-8s via    %.2f ohm per cut" % (c, res[c]))
        print("#   net cap error: median %+.1f%%, 10%%..90%% %+.1f%%..%+.1f%%" % (
            100 * numpy.median(cap_error), 100 * numpy.percentile(cap_error, 10),
            100 * numpy.percentile(cap_error, 90)))
        print("#   net res error: median %+.1f%%, 10%%..90%% %+.1f%%..%+.1f%%" % (
            100 * numpy.median(res_error), 100 * numpy.percentile(res_error, 10),
            100 * numpy.percentile(res_error, 90)))

    # Layer values come from the signal fit, whose wires are at default width
    # and spacing. Clock wires are wider spaced, so they only set the clock
    # average below.
    cap, res, _ = results["signal"]
    print()
    print("# Layer RC")
    for corner, factor in (("slow", 1.0), ("fast", arguments.fast)):
        for m in METALS:
            if cap[m] is None:
                continue
            print("set_layer_rc -corner %-4s -layer %-6s -resistance %.5E -capacitance %.5E"
                  % (corner, m, res[m] / 1e3, cap[m] * factor))
    print()
    print("# Via resistance")
    for c in CUTS:
        print("set_layer_rc -via %s -resistance %.3E" % (c, res[c] / 1e3))

    correction = dict((group, (1.0, 1.0)) for group in results)
    if arguments.placement:
        estimate = read_spef(arguments.placement)
        for group in results:
            chosen = [n for n in matched if n in estimate and nets[n][0] == (group == "clock")]
            ratios = [sum(totals[n][i] for n in chosen) / sum(estimate[n][i] for n in chosen)
                      for i in (0, 1)]
            correction[group] = tuple(ratios)
            print("# %s extracted over placement estimate: cap %.3f, res %.3f"
                  % (group, ratios[0], ratios[1]))

    print()
    print("# Average wire RC")
    for corner, factor in (("slow", 1.0), ("fast", arguments.fast)):
        for group in ("signal", "clock"):
            cap, res, mix = results[group]
            cap_scale, res_scale = correction[group]
            values = []
            for direction in (HORIZONTAL, set(METALS) - HORIZONTAL):
                layers = [m for m in METALS if m in direction and cap[m] is not None]
                weight = sum(mix[m] for m in layers)
                values.append((sum(res[m] * mix[m] for m in layers) / weight / 1e3,
                               sum(cap[m] * mix[m] for m in layers) / weight * factor))
            print("set_wire_rc -corner %-4s -%-6s -h_resistance %.5E -h_capacitance %.5E "
                  "-v_resistance %.5E -v_capacitance %.5E"
                  % (corner, group, values[0][0] * res_scale, values[0][1] * cap_scale,
                     values[1][0] * res_scale, values[1][1] * cap_scale))


if __name__ == "__main__":
    main()
