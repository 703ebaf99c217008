#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan, scan and layer targets of the placed design
# ==============================================================================
"""Holds the placed design and the flow's settings to the floorplan and scan
targets. Reads the flow's databases or one DEF, and runs itself again under
OpenROAD's Python when odb cannot be imported. Exits with 1 when a check
fails or cannot run."""

import argparse
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

try:
    import odb
except ImportError:
    odb = None

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
HALO = 20.0
CHANNEL = 40.0
UTILIZATION_TOLERANCE = 0.03
ASPECT_RANGE = (1.7, 2.5)
SPARE_REACH = 150.0
SPARE_SHARE = (0.005, 0.02)
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
TAPS = {"north": (1 / 6, 1 / 2, 5 / 6), "south": (1 / 4, 3 / 4)}
TAP_SLACK = 60.0

MACROS = {
    "sample0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "north"),
    "sample1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "north"),
    "reference0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "north"),
    "reference1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "north"),
    "sample2": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "south"),
    "sample3": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "south"),
    "llr0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "south"),
    "llr1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "south"),
    "metric0": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "island north"),
    "extrinsic0": ("RM_IHPSG13_1P_512x16_c2_bm_bist", "island north"),
    "metric1": ("RM_IHPSG13_2P_256x32_c2_bm_bist", "island south"),
    "extrinsic1": ("RM_IHPSG13_1P_512x16_c2_bm_bist", "island south"),
}
FACING = {"north": "R0", "south": "MX", "island north": "R0", "island south": "MX"}

CHECKS = ("settings", "outline", "utilization", "macros", "pins", "taps", "spares", "scan", "routing")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def flow_settings():
    """The exported variables of the flow's make files, as written."""
    settings = {}
    folder = os.path.join(ROOT, "flow")
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".mk"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def power_sources():
    """The [power.sources] points of the sign-off configuration."""
    import tomllib

    with open(os.path.join(ROOT, "signoff", "pusch.toml"), "rb") as handle:
        config = tomllib.load(handle)
    return config.get("power", {}).get("sources", {})


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    masters = sorted({master for master, _ in MACROS.values()})
    return [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")] + [
        os.path.join(sram, master + ".lef") for master in masters
    ]


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in kit_lefs():
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def box(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
class Design:
    def __init__(self, path, legal=True):
        self.path = path
        self.legal = legal
        self.block, self.dbu = load(path)
        self.core = box(self.block.getCoreArea(), self.dbu)
        self.die = box(self.block.getDieArea(), self.dbu)
        self.insts = list(self.block.getInsts())
        self.macros = {}
        for name, (master, _) in MACROS.items():
            found = [
                inst
                for inst in self.insts
                if inst.getMaster().getName() == master and re.search(rf"(^|[./\\]){name}($|[./\\])", inst.getName())
            ]
            if len(found) == 1:
                self.macros[name] = found[0]
        self.cells = [
            inst
            for inst in self.insts
            if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))
        ]

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu**2

    def centre(self, inst):
        rect = inst.getBBox()
        return ((rect.xMin() + rect.xMax()) / 2 / self.dbu, (rect.yMin() + rect.yMax()) / 2 / self.dbu)

    def placed(self):
        return self.cells and all(inst.isPlaced() for inst in self.cells)


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL  {name:<12} {summary}")
            for problem in problems[:20]:
                print(f"      {problem}")
            if len(problems) > 20:
                print(f"      and {len(problems) - 20} more")
        else:
            print(f"PASS  {name:<12} {summary}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_settings(report, settings):
    problems = []
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    for name, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high)):
        if value not in SIGNAL_LAYERS:
            problems.append(f"{name} is {value}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    if settings.get("PUSCH_SCAN_CHAINS") != "8":
        problems.append(f"PUSCH_SCAN_CHAINS is {settings.get('PUSCH_SCAN_CHAINS')}, not 8")
    if settings.get("PUSCH_UTILIZATION") != "0.52":
        problems.append(f"PUSCH_UTILIZATION is {settings.get('PUSCH_UTILIZATION')}, not 0.52")
    if "FILL_CELLS" in settings and "decap" in settings["FILL_CELLS"]:
        problems.append("FILL_CELLS holds decap, which goes in before detailed routing")
    report.result("settings", problems, f"signals {low} to {high}, 8 chains, 52% starting utilization")


def check_outline(report, design):
    width = design.core[2] - design.core[0]
    height = design.core[3] - design.core[1]
    aspect = width / height
    problems = []
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        problems.append(f"core is {width:.1f} x {height:.1f} um, {aspect:.2f} times as wide as tall")
    report.result("outline", problems, f"core {width:.2f} x {height:.2f} um ({aspect:.2f}:1), "
                  f"die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um")


def check_utilization(report, design, target):
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    used = sum(design.area(inst) for inst in design.insts if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = used / core_area
    problems = []
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"{100 * utilization:.1f}% against {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    report.result("utilization", problems, f"{100 * utilization:.1f}% of the core (cells and macros) in {os.path.basename(design.path)}")


def check_macros(report, design):
    problems = []
    boxes = {}
    for name, (master, row) in MACROS.items():
        inst = design.macros.get(name)
        if inst is None:
            problems.append(f"{name}: no single instance of {master}")
            continue
        orient = inst.getOrient()
        if orient not in (FACING[row], "R0", "MX", "MY", "R180"):
            problems.append(f"{name}: turned to {orient}, a rotation by 90 degrees")
        elif orient != FACING[row]:
            problems.append(f"{name}: {orient}, pins must face the band ({FACING[row]} in the {row} row)")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name}: placement status {inst.getPlacementStatus()}, not fixed")
        rect = box(inst.getBBox(), design.dbu)
        boxes[name] = rect
        # Judged in database units, since microns carry rounding errors
        grid = round(5 * design.dbu / 1000)
        if inst.getBBox().xMin() % grid or inst.getBBox().yMin() % grid:
            problems.append(f"{name}: origin ({rect[0]}, {rect[1]}) off the 5 nm grid")
        core = design.core
        if rect[0] - core[0] < HALO - 1e-3 or rect[1] - core[1] < HALO - 1e-3 or core[2] - rect[2] < HALO - 1e-3 or core[3] - rect[3] < HALO - 1e-3:
            problems.append(f"{name}: closer than {HALO:.0f} um to the core edge")

    if len(boxes) == len(MACROS):
        north = [boxes[name] for name, (_, row) in MACROS.items() if row == "north"]
        south = [boxes[name] for name, (_, row) in MACROS.items() if row == "south"]
        middle = [boxes[name] for name, (_, row) in MACROS.items() if row.startswith("island")]
        if min(rect[1] for rect in north) <= max(rect[3] for rect in middle + south):
            problems.append("the north row is not above the island and the south row")
        if max(rect[3] for rect in south) >= min(rect[1] for rect in middle + north):
            problems.append("the south row is not below the island and the north row")
        centre = (design.core[0] + design.core[2]) / 2
        if min(rect[0] for rect in middle) < centre:
            problems.append("the decoder island reaches into the west half")

    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlaps(a, b):
                problems.append(f"{first} overlaps {second}")
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_y < 0 and gap_x < CHANNEL - 1e-3:
                problems.append(f"{first} and {second}: a channel of {gap_x:.2f} um")
            if gap_x < 0 and gap_y < CHANNEL - 1e-3:
                problems.append(f"{first} and {second}: a channel of {gap_y:.2f} um")

    # No row may reach into a halo, so that the legalizer keeps every cell out
    # of it. A legal placement is also held to it cell by cell.
    keepouts = [grow(rect, HALO - 0.01) for rect in boxes.values()]
    rows = [row.getName() for row in design.block.getRows()
            if any(overlaps(box(row.getBBox(), design.dbu), keepout) for keepout in keepouts)]
    if rows:
        problems.append(f"{len(rows)} rows reach into a macro halo, such as {rows[0]}")
    stranded = []
    if design.legal and design.placed():
        for inst in design.cells:
            rect = box(inst.getBBox(), design.dbu)
            if any(overlaps(rect, keepout) for keepout in keepouts):
                stranded.append(inst.getName())
        if stranded:
            problems.append(f"{len(stranded)} cells inside a macro halo, such as {stranded[0]}")
    report.result("macros", problems, f"{len(boxes)} of {len(MACROS)} macros, halos {HALO:.0f} um, channels {CHANNEL:.0f} um")


def edge_of(design, rect):
    die = design.die
    distances = {"west": rect[0] - die[0], "east": die[2] - rect[2], "south": rect[1] - die[1], "north": die[3] - rect[3]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.01 else "inside"


def check_pins(report, design):
    problems = []
    count = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        want = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "north"
        pins = list(bterm.getBPins())
        if not pins:
            problems.append(f"{name}: not placed")
            continue
        for bpin in pins:
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                edge = edge_of(design, box(shape, design.dbu))
                if edge != want:
                    problems.append(f"{name}: on the {edge} edge, belongs on the {want}")
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{name}: on {layer}")
        count += 1
    report.result("pins", problems, f"{count} signal pins: in_* west, out_* east, the rest north, on Metal1 to Metal5")


def check_taps(report, design, sources):
    problems = []
    width = design.die[2] - design.die[0]
    for rail in ("VDD", "VSS"):
        bterm = design.block.findBTerm(rail)
        points = []
        if bterm is not None:
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    rect = box(shape, design.dbu)
                    points.append((shape.getTechLayer().getName(), (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, edge_of(design, rect)))
        if len(points) != 5:
            problems.append(f"{rail}: {len(points)} pins, five expected")
            continue
        for layer, x, y, edge in points:
            if layer != SUPPLY_LAYER:
                problems.append(f"{rail}: a pin on {layer}")
        for edge, fractions in TAPS.items():
            found = sorted(x for _, x, _, side in points if side == edge)
            if len(found) != len(fractions):
                problems.append(f"{rail}: {len(found)} pins on the {edge} edge, {len(fractions)} expected")
                continue
            for x, fraction in zip(found, fractions):
                if abs(x - (design.die[0] + fraction * width)) > TAP_SLACK:
                    problems.append(f"{rail}: pin at x = {x:.1f} um, far from {fraction:.2f} of the width")
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(rail, []))
        placed = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y, _ in points)
        if given != placed:
            problems.append(f"{rail}: power.sources in signoff/pusch.toml differ from the pins (make power-sources)")
    for net in design.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == CHIP_LAYER:
                    problems.append(f"{net.getName()}: a shape on {CHIP_LAYER}, which belongs to the chip")
                    break
    report.result("taps", problems, "five TopMetal1 taps a rail, three north and two south, as sign-off's sources")


def spare_groups(design):
    groups = {}
    for inst in design.cells:
        found = re.match(r"(spare_[a-z]*\d*)_", inst.getName())
        if found:
            groups.setdefault(found.group(1), []).append(inst)
    return groups


def check_spares(report, design):
    problems = []
    groups = spare_groups(design)
    core_groups = {name: members for name, members in groups.items() if re.match(r"spare_g\d+$", name)}
    spares = sum(len(members) for members in groups.values())
    share = spares / max(1, len(design.cells))
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        problems.append(f"{spares} spare cells are {100 * share:.2f}% of {len(design.cells)}")
    centres = []
    for members in core_groups.values():
        points = [design.centre(inst) for inst in members]
        centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    farthest = 0.0
    if not centres:
        problems.append("no spare groups")
    else:
        for inst in design.cells:
            x, y = design.centre(inst)
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if nearest > farthest:
                farthest = nearest
        if farthest > SPARE_REACH:
            problems.append(f"a cell lies {farthest:.0f} um from its nearest group")
    report.result("spares", problems, f"{len(core_groups)} groups, {spares} cells ({100 * share:.2f}%), "
                  f"farthest cell {farthest:.0f} um from a group")


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp", master):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def scan_flops(design):
    return [inst for inst in design.insts if inst.getMaster().getName().startswith("sg13g2_sdfrbp")]


def first_stage(inst, domains):
    """A flop whose D comes straight from another domain's flop, or whose D is
    tied while a reset port drives its reset, is a synchronizer's first stage."""
    source = driver(inst.findITerm("D").getNet())
    if source is None:
        return False
    other = source.getInst()
    if other.getName() in domains and domains[other.getName()] != domains.get(inst.getName()):
        return True
    if other.getMaster().getName().startswith("sg13g2_tie"):
        return clock_port(inst.findITerm("RESET_B")) in ("rst_n", "rst_reg_n")
    return False


BUFFERS = r"sg13g2_(buf|dlygate)"


def scan_fanout(net):
    """The scan flops whose SCD the net reaches through buffers alone, and the
    ports it reaches so."""
    flops, ports, nets, seen = [], [], [net], set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif re.match(BUFFERS, inst.getMaster().getName()):
                nets.append(inst.findITerm("X").getNet())
    return flops, ports


def check_scan(report, design, expected):
    problems = []
    flops = scan_flops(design)
    domains = {inst.getName(): clock_port(inst.findITerm("CLK")) for inst in flops}
    chains = []
    seen = set()
    for index in range(expected):
        bterm = design.block.findBTerm(f"scan_in[{index}]")
        if bterm is None:
            problems.append(f"scan_in[{index}] is missing")
            continue
        net = bterm.getNet()
        chain = []
        while True:
            scan_loads, ports = scan_fanout(net)
            if f"scan_out[{index}]" in ports and not scan_loads:
                break
            if len(scan_loads) != 1:
                problems.append(f"chain {index}: {net.getName() if net else None} reaches {len(scan_loads)} "
                                f"scan inputs after {len(chain)} flops")
                break
            flop = scan_loads[0]
            if flop.getName() in seen:
                problems.append(f"chain {index}: {flop.getName()} stands in two chains")
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("Q").getNet()
        chains.append(chain)
        if not chain:
            continue
        clocks = {domains[inst.getName()] for inst in chain}
        if len(clocks) != 1 or "" in clocks:
            problems.append(f"chain {index}: clocked by {sorted(clocks)}")
        if first_stage(chain[-1], domains):
            problems.append(f"chain {index}: ends on {chain[-1].getName()}, a synchronizer's first stage")
    missing = [inst.getName() for inst in flops if inst.getName() not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    plain = [inst.getName() for inst in design.insts if re.match(r"sg13g2_(dfrbp|dlh|dll)", inst.getMaster().getName())]
    if plain:
        problems.append(f"{len(plain)} flip-flops or latches without scan, such as {plain[0]}")
    lengths = ", ".join(f"{len(chain)}" for chain in chains)
    report.result("scan", problems, f"{len(chains)} chains of {lengths} flops, one clock each")


def check_routing(report, design):
    problems = []
    above = set()
    for net in design.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        kind = decoder.next()
        while kind != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                above.add(net.getName())
            kind = decoder.next()
    if above:
        problems.append(f"{len(above)} signal nets use layers above Metal5, such as {sorted(above)[0]}")
    report.result("routing", problems, "signal wiring on Metal1 to Metal5 only")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", help="the flow's results folder")
    parser.add_argument("--def", dest="def_file", help="one DEF to hold to the targets")
    parser.add_argument("--final", action="store_true", help="also check the routed database")
    parser.add_argument("--checks", help="comma-separated subset of " + ",".join(CHECKS))
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    # Routing is judged only where there is a routed database.
    if args.checks:
        checks = args.checks.split(",")
    else:
        checks = [name for name in CHECKS if name != "routing" or args.final]
    settings = flow_settings()
    report = Report()
    target = float(settings.get("PUSCH_UTILIZATION", "nan"))

    if args.def_file:
        floorplan = placed = final = Design(args.def_file)
    elif args.results:
        def path(name):
            return os.path.join(args.results, name)

        floorplan = Design(path("2_floorplan.odb"))
        placed = Design(path("3_3_place_gp.odb"), legal=False)
        final = Design(path("6_final.odb")) if args.final else None
    else:
        parser.error("give --results or --def")

    if "settings" in checks:
        check_settings(report, settings)
    if "outline" in checks:
        check_outline(report, floorplan)
    if "utilization" in checks:
        check_utilization(report, floorplan, target)
    if "macros" in checks:
        check_macros(report, final or placed)
    if "pins" in checks:
        check_pins(report, final or placed)
    if "taps" in checks:
        check_taps(report, final or placed, power_sources())
    if "spares" in checks:
        check_spares(report, final or placed)
    if "scan" in checks:
        check_scan(report, final or placed, int(settings.get("PUSCH_SCAN_CHAINS", "0")))
    if "routing" in checks:
        if final is None:
            report.result("routing", ["no routed database given (--final)"], "signal wiring on Metal1 to Metal5 only")
        else:
            check_routing(report, final)

    print(f"{len(checks) - report.failed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
