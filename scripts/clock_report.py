#!/usr/bin/env python3
# ==============================================================================
# clock_report.py
# Clock insertion, skew and macro clock lead
# ==============================================================================
"""Times the clock tree at the slow and fast corners, one OpenROAD session
each, and holds every macro's clock pins ahead of its wrapper registers by
the given lead. Exits with 1 when a lead is short, a clock pin is unclocked,
or a session fails or gives output that cannot be read."""

import argparse
import json
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "clock_report.tcl")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
SESSION_SECONDS = 1800

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# The standard cells have no fast view at -55 C, so the fast corner pairs
# their -40 C view with the SRAM view at -55 C.
CORNERS = {
    "slow": {
        "stdcell": "sg13g2_stdcell_slow_1p08V_125C.lib",
        "sram": "slow_1p08V_125C",
        "words": "1.08 V, 125 C",
    },
    "fast": {
        "stdcell": "sg13g2_stdcell_fast_1p32V_m40C.lib",
        "sram": "fast_1p32V_m55C",
        "words": "1.32 V, -40 C cells, -55 C SRAM",
    },
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
def run_corner(corner, arguments):
    settings = CORNERS[corner]
    spef = getattr(arguments, f"spef_{corner}") or ""
    if spef and not os.path.isfile(spef):
        raise Unreadable(f"{corner}: SPEF {spef} does not exist")
    records = os.path.join(arguments.out, f"{corner}.tsv")
    log = os.path.join(arguments.out, f"{corner}.log")
    if os.path.exists(records):
        os.remove(records)

    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": FLOW_HOME,
        "CLOCK_REPORT_CORNER": corner,
        "CLOCK_REPORT_ODB": os.path.abspath(arguments.odb),
        "CLOCK_REPORT_SDC": os.path.abspath(arguments.sdc),
        "CLOCK_REPORT_SPEF": os.path.abspath(spef) if spef else "",
        "CLOCK_REPORT_STDCELL_LIB": os.path.join(LIBS, "sg13g2_stdcell", "lib", settings["stdcell"]),
        "CLOCK_REPORT_SRAM_LIBS": os.path.join(LIBS, "sg13g2_sram", "lib"),
        "CLOCK_REPORT_SRAM_CORNER": settings["sram"],
        "CLOCK_REPORT_OUT": os.path.abspath(records),
    })
    command = ["openroad", "-exit", "-no_init", "-threads", "1", TCL]
    try:
        with open(log, "w") as stream:
            finished = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                      env=environment, timeout=SESSION_SECONDS, cwd=arguments.out)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{corner}: OpenROAD ran past {SESSION_SECONDS} s, see {log}")
    except OSError as error:
        raise Unreadable(f"{corner}: OpenROAD did not start ({error})")

    with open(log) as stream:
        errors = [line.strip() for line in stream if line.startswith("[ERROR") or line.startswith("Error:")]
    if finished.returncode != 0 or errors:
        first = errors[0] if errors else f"exit status {finished.returncode}"
        raise Unreadable(f"{corner}: OpenROAD failed ({first}), see {log}")
    return read_records(corner, records)


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
def arrival(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


def read_records(corner, path):
    if not os.path.isfile(path):
        raise Unreadable(f"{corner}: no records in {path}")
    data = {"clocks": {}, "sinks": {}, "macros": {}, "parasitics": None}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "corner":
                    data["parasitics"] = fields[2]
                elif kind == "clock":
                    data["clocks"][fields[1]] = float(fields[2])
                elif kind == "sink":
                    pin, role, clocks, value, head = fields[1:6]
                    data["sinks"][pin] = {
                        "role": role,
                        "clocks": [] if clocks == "-" else clocks.split(","),
                        "arrival": arrival(value),
                        "branch": head.replace("\\", ""),
                    }
                elif kind == "macro":
                    data["macros"][fields[1]] = {"master": fields[2], "in": set(), "out": set(), "loose": set()}
                elif kind in ("wrapper", "loose"):
                    macro, side, pin = fields[1:4]
                    if macro not in data["macros"] or side not in ("in", "out"):
                        raise IndexError
                    data["macros"][macro][side if kind == "wrapper" else "loose"].add(pin)
                elif kind == "end":
                    ended = True
                else:
                    raise IndexError
            except (IndexError, ValueError):
                raise Unreadable(f"{corner}: line {number} of {path} cannot be read: {line.strip()!r}")
    if not ended or not data["clocks"] or not data["sinks"] or data["parasitics"] is None:
        raise Unreadable(f"{corner}: {path} is incomplete")
    return data


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def spread(values):
    return {
        "count": len(values),
        "min": min(values),
        "mean": statistics.fmean(values),
        "max": max(values),
        "skew": max(values) - min(values),
    }


def judge_corner(corner, data, minimum, max_skew, max_insertion):
    problems = []
    sinks = data["sinks"]

    unclocked = sorted(pin for pin, sink in sinks.items() if not sink["clocks"] or sink["arrival"] is None)
    if unclocked:
        problems.append(f"{corner}: {len(unclocked)} clock pins are unclocked, first {', '.join(unclocked[:3])}")

    clocks = {}
    for clock in data["clocks"]:
        registers = [sink for sink in sinks.values()
                     if sink["role"] == "register" and clock in sink["clocks"] and sink["arrival"] is not None]
        if not registers:
            problems.append(f"{corner}: clock {clock} reaches no register")
            continue
        branches = {}
        for sink in registers:
            branches.setdefault(sink["branch"], []).append(sink["arrival"])
        clocks[clock] = spread([sink["arrival"] for sink in registers])
        clocks[clock]["branches"] = {head: spread(values) for head, values in sorted(branches.items())}
        if clocks[clock]["skew"] > max_skew:
            problems.append(f"{corner}: {clock} register skew {clocks[clock]['skew']:.3f} ns, "
                            f"over {max_skew:.3f} ns")
        if clocks[clock]["max"] > max_insertion:
            problems.append(f"{corner}: {clock} insertion delay {clocks[clock]['max']:.3f} ns, "
                            f"over {max_insertion:.3f} ns")

    macros = {}
    for name, macro in sorted(data["macros"].items()):
        pins = {pin.rsplit("/", 1)[1]: sinks[pin] for pin in sinks
                if sinks[pin]["role"] == "macro" and pin.rsplit("/", 1)[0] == name}
        wrappers = {pin for pin in macro["in"] | macro["out"] if sinks.get(pin, {}).get("role") == "register"}
        # A tied data pin is its own startpoint, so only other pins are loose
        loose = sorted(pin for pin in macro["loose"] if pin.rsplit("/", 1)[0] != name)
        entry = {
            "master": macro["master"],
            "clock_pins": {pin: sink["arrival"] for pin, sink in sorted(pins.items())},
            "clock_branch": sorted({sink["branch"] for sink in pins.values()}),
            "wrapper_registers": len(wrappers),
            "wrapper_inputs": len(macro["in"] & wrappers),
            "wrapper_outputs": len(macro["out"] & wrappers),
            "wrapper_branches": sorted({sinks[pin]["branch"] for pin in wrappers}),
            "loose_pins": loose,
        }
        macros[name] = entry
        if not pins:
            problems.append(f"{corner}: {name} has no clocked clock pin")
            continue
        timed = {pin: sinks[pin]["arrival"] for pin in wrappers if sinks[pin]["arrival"] is not None}
        times = list(timed.values())
        if not times:
            problems.append(f"{corner}: no wrapper register of {name} was found")
            continue
        if any(value is None for value in entry["clock_pins"].values()):
            continue
        entry["macro_arrival"] = max(entry["clock_pins"].values())
        entry["wrapper_mean"] = statistics.fmean(times)
        entry["wrapper_earliest"] = min(times)
        entry["wrapper_first"] = min(timed, key=timed.get)
        entry["lead"] = entry["wrapper_earliest"] - entry["macro_arrival"]
        entry["lead_met"] = entry["lead"] >= minimum
        if not entry["lead_met"]:
            problems.append(f"{corner}: {name} leads its wrapper registers by {entry['lead']:.4f} ns, "
                            f"under {minimum:.3f} ns")

    if not data["macros"]:
        problems.append(f"{corner}: the database holds no RM_IHPSG13 macro")
    return {
        "parasitics": data["parasitics"],
        "minimum_lead_ns": minimum,
        "maximum_skew_ns": max_skew,
        "maximum_insertion_ns": max_insertion,
        "clocks": clocks,
        "macros": macros,
        "unclocked": unclocked,
    }, problems


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def table(results):
    lines = []
    for corner, result in results.items():
        clock_width = max([len("Clock")] + [len(clock) for clock in result["clocks"]])
        branch_width = max([len("Branch")] + [len(head) for figures in result["clocks"].values()
                                              for head in figures["branches"]])
        macro_width = max([len("Macro")] + [len(name) for name in result["macros"]])
        lines.append(f"Corner {corner} ({CORNERS[corner]['words']}), {result['parasitics']}, "
                     f"arrivals in ns without derate")
        lines.append("")
        lines.append(f"  {'Clock':<{clock_width}} {'Sinks':>6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Skew':>7}")
        for clock, figures in result["clocks"].items():
            lines.append(f"  {clock:<{clock_width}} {figures['count']:>6} {figures['min']:>7.3f} "
                         f"{figures['mean']:>7.3f} {figures['max']:>7.3f} {figures['skew']:>7.3f}")
        lines.append("")
        lines.append(f"  {'Clock':<{clock_width}} {'Branch':<{branch_width}} {'Sinks':>6} {'Min':>7} {'Max':>7} "
                     f"{'Skew':>7}")
        for clock, figures in result["clocks"].items():
            for head, branch in figures["branches"].items():
                lines.append(f"  {clock:<{clock_width}} {head:<{branch_width}} {branch['count']:>6} "
                             f"{branch['min']:>7.3f} {branch['max']:>7.3f} {branch['skew']:>7.3f}")
        lines.append("")
        lines.append(f"  {'Macro':<{macro_width}} {'Pins':<12} {'Clock':>7} {'Regs':>5} {'Mean':>7} {'First':>7} "
                     f"{'Lead':>7} {'Min':>6}  Result")
        for name, macro in result["macros"].items():
            pins = " ".join(macro["clock_pins"])
            if "lead" in macro:
                lines.append(f"  {name:<{macro_width}} {pins:<12} {macro['macro_arrival']:>7.3f} "
                             f"{macro['wrapper_registers']:>5} {macro['wrapper_mean']:>7.3f} "
                             f"{macro['wrapper_earliest']:>7.3f} {macro['lead']:>7.3f} "
                             f"{result['minimum_lead_ns']:>6.3f}  {'met' if macro['lead_met'] else 'SHORT'}")
            else:
                lines.append(f"  {name:<{macro_width}} {pins:<12} {'-':>7} {macro['wrapper_registers']:>5} "
                             f"{'-':>7} {'-':>7} {'-':>7} {result['minimum_lead_ns']:>6.3f}  not measured")
        lines.append("")
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--min-lead-slow", type=float, default=0.6, help="ns")
    parser.add_argument("--min-lead-fast", type=float, default=0.25, help="ns")
    parser.add_argument("--max-skew-slow", type=float, required=True, help="ns, registers of one clock")
    parser.add_argument("--max-skew-fast", type=float, required=True, help="ns, registers of one clock")
    parser.add_argument("--max-insertion-slow", type=float, required=True, help="ns, latest register")
    parser.add_argument("--max-insertion-fast", type=float, required=True, help="ns, latest register")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "clock_report"))
    arguments = parser.parse_args()

    problems = []
    for path in (arguments.odb, arguments.sdc):
        if not os.path.isfile(path):
            problems.append(f"{path} does not exist")
    os.makedirs(arguments.out, exist_ok=True)

    results = {}
    if not problems:
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            sessions = {corner: pool.submit(run_corner, corner, arguments) for corner in CORNERS}
        for corner, session in sessions.items():
            try:
                data = session.result()
            except Unreadable as error:
                problems.append(str(error))
                continue
            minimum = getattr(arguments, f"min_lead_{corner}")
            results[corner], found = judge_corner(corner, data, minimum,
                                                  getattr(arguments, f"max_skew_{corner}"),
                                                  getattr(arguments, f"max_insertion_{corner}"))
            problems.extend(found)

    text = table(results)
    print(text)
    with open(os.path.join(arguments.out, "clock_report.txt"), "w") as stream:
        stream.write(text + "\n")
        stream.writelines(f"{problem}\n" for problem in problems)
    with open(os.path.join(arguments.out, "clock_report.json"), "w") as stream:
        json.dump({"odb": arguments.odb, "sdc": arguments.sdc, "corners": results,
                   "problems": problems, "pass": not problems}, stream, indent=1)

    for problem in problems:
        print(problem)
    print(f"CLOCK REPORT {'PASS' if not problems else 'FAIL'}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
