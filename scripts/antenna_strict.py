#!/usr/bin/env python3
# ==============================================================================
# antenna_strict.py
# Antenna ratios on the GDS, counting a diode or driver only from the metal
# that joins it
# ==============================================================================
"""Runs the kit's KLayout antenna deck on a GDS in a stricter form, and fails
on any marker.

The kit's deck judges a net with a diode anywhere on it by the diode limit
(Ant.e, 20,000), however high the metal that joins the diode to the gate. In
the fab a diode or a driver's diffusion only discharges a gate once the metal
that joins them has been made. The strict form, written at run time into the
output folder from the kit's deck, therefore

- judges every net by the limit without a diode (Ant.b and Ant.d), and
- counts a layer's area only while no diffusion larger than 0.16 um2 is yet
  joined to the gate through that layer and the ones below.

The GDS holds the SRAMs' own wiring and gates, which the flow's check_antennas
does not see. With --odb, each marker is named by the instance it lies in and
that instance's input nets. With --reuse, a result already in the output
folder for the same GDS, top cell, kit deck and script (by MD5) is taken
instead of
a new run. Exits with 1 on any marker, on a deck that no
longer takes the edits, on a failed or timed-out KLayout run, and on a report
that cannot be read.

--selftest builds three small layouts in the output folder: an inverter whose
input carries 100 um2 of Metal4 (ratio 415, which must fail Ant.b_Metal4),
the same with a diode joined on Metal2 (which must pass), and the same with
the diode joined only through Metal5 (which must fail Ant.b_Metal4, where
the kit's deck counts the diode)."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
STDCELL_GDS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")

# (pattern, replacement, expected number of matches) on the kit's deck
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print("antenna_strict: FAIL: " + message)
    sys.exit(1)


def strict_deck(out_dir):
    source = os.path.join(DECK_DIR, "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        fail("cannot read the kit's deck: %s" % error)
    for pattern, replacement, count in EDITS:
        found = text.count(pattern)
        if found != count:
            fail("the kit's deck holds %r %d times, %d expected" % (pattern, found, count))
        text = text.replace(pattern, replacement)
    text, found = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda m: "%sscript_dir = '%s'" % (m.group(1), DECK_DIR), text)
    if found != 1:
        fail("the kit's deck sets script_dir %d times, 1 expected" % found)
    path = os.path.join(out_dir, "strict_antenna.drc")
    with open(path, "w") as handle:
        handle.write("# Written by scripts/antenna_strict.py from the kit's antenna.drc\n")
        handle.write(text)
    return path


def run_deck(deck, gds, top, report, threads, timeout, log):
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "topcell=" + top,
               "-rd", "report=" + report, "-rd", "threads=%d" % threads]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("KLayout did not finish within %d s (%s)" % (timeout, log))
        except OSError as error:
            fail("cannot run KLayout: %s" % error)
    if result.returncode != 0:
        fail("KLayout exited with %d (%s)" % (result.returncode, log))
    if not os.path.exists(report):
        fail("KLayout wrote no report (%s)" % log)


POINT = re.compile(r"([-0-9.e]+),([-0-9.e]+)")
SHAPE = re.compile(r"^(polygon|box|edge|path): \((.*)\)$")
PROPERTY = re.compile(r"^\[#(\w+)\] float: ([-0-9.e+]+)$")

# The property that holds the cumulative ratio of each rule's layer
LAYER_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def read_report(report):
    """Markers as (rule, description, x0, y0, x1, y1, values)."""
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        fail("cannot read %s: %s" % (report, error))
    descriptions = {}
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        fail("%s has no categories or items section" % report)
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        descriptions[name] = category.findtext("description", "")
    markers = []
    for item in root.find("items").iter("item"):
        rule = item.findtext("category", "").strip("'")
        points = []
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            prop = PROPERTY.match(text)
            if shape:
                points += [(float(x), float(y)) for x, y in POINT.findall(shape.group(2))]
            elif prop:
                properties[prop.group(1)] = float(prop.group(2))
            else:
                fail("cannot read the value %r of a %s marker in %s" % (text, rule, report))
        if not points:
            fail("a marker of %s in %s has no geometry" % (rule, report))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = properties.get(LAYER_SUMS.get(layer, ""), None)
        markers.append((rule, descriptions.get(rule, ""), min(xs), min(ys), max(xs), max(ys), ratio))
    return markers


NAME_TCL = r"""
read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(ANTENNA_POINTS) r]
set out [open $::env(ANTENNA_NAMES) w]
while {[gets $in line] >= 0} {
  lassign $line index x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set names {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
    lappend names "[$inst getName] ([$master getName]) [join $nets { }]"
  }
  puts $out "$index\t[join $names {; }]"
}
close $out
exit
"""


def name_markers(markers, odb, out_dir):
    points = os.path.join(out_dir, "marker_points.txt")
    names = os.path.join(out_dir, "marker_names.txt")
    script = os.path.join(out_dir, "marker_names.tcl")
    with open(points, "w") as handle:
        for index, marker in enumerate(markers):
            handle.write("%d %.4f %.4f\n" % (index, (marker[2] + marker[4]) / 2, (marker[3] + marker[5]) / 2))
    with open(script, "w") as handle:
        handle.write(NAME_TCL)
    env = dict(os.environ, ANTENNA_ODB=odb, ANTENNA_POINTS=points, ANTENNA_NAMES=names)
    result = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(names):
        fail("naming the markers failed:\n" + result.stdout[-2000:])
    found = {}
    for line in open(names):
        index, _, text = line.rstrip("\n").partition("\t")
        found[int(index)] = text or "(no instance)"
    return [found.get(index, "(not named)") for index in range(len(markers))]


def digest(path):
    md5 = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    return md5.hexdigest()


def result_key(gds, top):
    return "Key: %s %s %s %s" % (digest(gds), top, digest(os.path.join(DECK_DIR, "antenna.drc")),
                                 digest(os.path.abspath(__file__)))


def reused(gds, top, out_dir):
    """The marker count of an earlier run on the same GDS, top, kit deck and
    script, or None."""
    summary = os.path.join(out_dir, "summary.txt")
    if not os.path.exists(summary):
        return None
    text = open(summary).read()
    deck = os.path.join(out_dir, "strict_antenna.drc")
    key = result_key(gds, top)
    match = re.search(r"^Markers: (\d+)$", text, re.M)
    if key not in text.splitlines() or not match or not os.path.exists(deck):
        return None
    print("antenna_strict: the result in %s is of this GDS and deck" % summary)
    print(text.rstrip()[:4000])
    return int(match.group(1))


def check(gds, top, out_dir, threads, timeout, odb=None, reuse=False):
    # KLayout takes a relative report path from the layout's folder.
    gds = os.path.abspath(gds)
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    if reuse:
        earlier = reused(gds, top, out_dir)
        if earlier is not None:
            return earlier
    summary = os.path.join(out_dir, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    deck = strict_deck(out_dir)
    report = os.path.join(out_dir, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(deck, gds, top, report, threads, timeout, os.path.join(out_dir, "klayout.log"))
    markers = read_report(report)
    names = name_markers(markers, odb, out_dir) if (odb and markers) else [""] * len(markers)
    counts = {}
    for marker in markers:
        counts[marker[0]] = counts.get(marker[0], 0) + 1
    lines = ["Strict antenna check of %s (top %s)" % (gds, top),
             result_key(gds, top),
             "Markers: %d" % len(markers)]
    for rule in sorted(counts):
        lines.append("  %-16s %d" % (rule, counts[rule]))
    for marker, name in zip(markers, names):
        rule, description, x0, y0, x1, y1, ratio = marker
        figure = "ratio %.1f" % ratio if ratio is not None else "no ratio"
        lines.append("%s %s, gate at (%.3f, %.3f)-(%.3f, %.3f) %s" % (rule, figure, x0, y0, x1, y1, name))
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    return len(markers)


# ------------------------------------------------------------------------------
# Self-test layouts
# ------------------------------------------------------------------------------
def build_test_layout(path, diode_join):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(STDCELL_GDS)
    top = layout.create_cell("antenna_test")
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inv is None or diode is None:
        fail("the kit's cell GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))

    # A stack from the inverter's input pin (Metal1 0.31-0.625, 1.52-1.85)
    # up to a Metal4 bar of 0.5 x 200 um, 100 um2 over a gate of 0.2418 um2.
    x, y = 0.4675, 1.685
    for via, metal in ((19, 10), (29, 30), (49, 50)):
        box(via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(50, x - 0.25, y, x + 0.25, y + 200.0)
    if diode_join:
        # The diode stands 4 um east, its pin (0.38-0.63, 1.13-2.68) joined
        # to the stack on Metal2, or only through Metal5 from the bar's top.
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(4000, 0))))
        dx = 4.505
        box(19, dx - 0.095, y - 0.095, dx + 0.095, y + 0.095)
        if diode_join == "Metal2":
            box(10, x - 0.2, y - 0.2, dx + 0.2, y + 0.2)
        else:
            box(10, dx - 0.2, y - 0.2, dx + 0.2, y + 0.2)
            for via, metal in ((29, 30), (49, 50)):
                box(via, dx - 0.095, y - 0.095, dx + 0.095, y + 0.095)
                box(metal, dx - 0.2, y - 0.2, dx + 0.2, y + 0.2)
            for top_y in (y, y + 199.5):
                cx = dx if top_y == y else x
                box(66, cx - 0.095, top_y + 0.155, cx + 0.095, top_y + 0.345)
            box(67, x - 0.25, y, dx + 0.25, y + 0.5)
            box(67, dx - 0.25, y, dx + 0.25, y + 199.75)
            box(67, x - 0.25, y + 199.25, dx + 0.25, y + 199.75)
    layout.write(path)


def selftest(out_dir, threads, timeout):
    os.makedirs(out_dir, exist_ok=True)
    results = {}
    for name, diode_join in (("bare", None), ("diode", "Metal2"), ("late", "Metal5")):
        gds = os.path.join(out_dir, name + ".gds")
        build_test_layout(gds, diode_join)
        results[name] = check(gds, "antenna_test", os.path.join(out_dir, name), threads, timeout)
    bare = open(os.path.join(out_dir, "bare", "summary.txt")).read()
    ok = True
    if "Ant.b_Metal4" not in bare:
        print("antenna_strict: selftest: the bare inverter shows no Ant.b_Metal4 marker")
        ok = False
    late = open(os.path.join(out_dir, "late", "summary.txt")).read()
    if "Ant.b_Metal4" not in late:
        print("antenna_strict: selftest: the inverter whose diode joins on Metal5 shows no Ant.b_Metal4 marker")
        ok = False
    if results["diode"] != 0:
        print("antenna_strict: selftest: the inverter with a diode on Metal2 shows %d markers" % results["diode"])
        ok = False
    print("antenna_strict: selftest %s (bare %d markers, diode on Metal2 %d, diode on Metal5 %d)"
          % ("PASS" if ok else "FAIL", results["bare"], results["diode"], results["late"]))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="pusch")
    parser.add_argument("--odb", help="database of the GDS, to name the markers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--reuse", action="store_true",
                        help="take the result in --out where it is of the same GDS, top, kit deck and script")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest(args.out, args.threads, args.timeout))
    if not args.gds or not os.path.exists(args.gds):
        fail("no GDS %s" % args.gds)
    if args.odb and not os.path.exists(args.odb):
        fail("no database %s" % args.odb)
    markers = check(args.gds, args.top, args.out, args.threads, args.timeout, args.odb, args.reuse)
    if markers:
        print("antenna_strict: FAIL: %d markers (%s)" % (markers, os.path.join(args.out, "summary.txt")))
        sys.exit(1)
    print("antenna_strict: PASS: no marker")


if __name__ == "__main__":
    main()
