#!/usr/bin/env python3
# ==============================================================================
# port_reset_sim.py
# Timed gate simulation of register port resets
# ==============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(ROOT, "tb", "port_reset_cells.sv")
BENCH = os.path.join(ROOT, "tb", "port_reset_tb.sv")
BENCH_TOP = "port_reset_tb"

# Units simulated at gate level. Every other unit under the top becomes an
# idle stub.
KEPT_UNITS = ("reset_sync", "reset_sync_clocked", "sync_2ff", "register_port", "registers")
SCENARIOS = ("a", "b", "c", "d", "e", "f")
RESULT = re.compile(r"^RESULT (\w+) (\w+) (\d+) (-?[\d.]+) (\d+) (PASS|FAIL) ?(.*)$")
DONE = re.compile(r"^DONE (\w+) runs=(\d+) failures=(\d+)$")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
def tool(name):
    path = shutil.which(name)
    if path is None:
        raise Failure(f"{name} is not installed")
    return path


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
        handle.write(done.stdout)
    if done.returncode != 0:
        tail = "\n".join(done.stdout.strip().splitlines()[-10:])
        raise Failure(f"{os.path.basename(command[0])} exited with {done.returncode}, see {log}\n{tail}")
    return done.stdout


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def design_files(rtl_root):
    path = os.path.join(rtl_root, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl_root, name) for name in design["files"]]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise Failure(f"files named in {path} are missing: {' '.join(missing)}")
    return design, files


def defined_modules(files):
    names = set()
    for path in files:
        with open(path) as handle:
            text = re.sub(r"(?s)/\*.*?\*/|//[^\n]*", "", handle.read())
        names.update(re.findall(r"(?m)^\s*module\s+(\w+)", text))
    return names


# The kit's cell and macro views are read only so that the units which are
# stubbed here elaborate. Nothing of them reaches the netlist.
def library_views(design):
    platform = os.path.join(PDK_ROOT, design.get("platform", "ihp-sg13g2"), "libs.ref")
    views = [os.path.join(platform, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for macro in design.get("macros", []):
        views.append(os.path.join(platform, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib"))
    missing = [path for path in views if not os.path.isfile(path)]
    if missing:
        raise Failure(f"library views missing: {' '.join(missing)}")
    return views


def synthesize(rtl_root, work, timeout):
    design, files = design_files(rtl_root)
    top = design["top"]
    defined = defined_modules(files)
    missing = sorted({"register_port", "registers", top} - defined)
    if missing:
        raise Failure(f"no module {' '.join(missing)} in the design files")
    stubbed = sorted(defined - set(KEPT_UNITS) - {top})
    netlist = os.path.join(work, "netlist.v")
    units = os.path.join(work, "units.v")

    # setundef ties don't-cares to 0, as mapping would give them some value.
    # Left as x, one reaches a flop while its mux select and enable settle
    # apart.
    lines = [f"read_liberty -lib {path}" for path in library_views(design)]
    lines += [
        f"read_slang --top {top} --keep-hierarchy {' '.join(files)}",
        f"hierarchy -top {top}",
        "blackbox " + " ".join(f"{name}$*" for name in stubbed),
        f"hierarchy -top {top} -purge_lib",
        "proc",
        "opt",
        "setundef -zero -undriven",
        "opt",
        "techmap",
        "opt",
        "check -assert",
        "stat",
        f"write_verilog -noattr -noexpr {netlist}",
        "select =A:blackbox",
        f"write_verilog -noattr -blackboxes -selected {units}",
    ]
    script = os.path.join(work, "netlist.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run([tool("yosys"), "-q", "-l", os.path.join(work, "yosys.log"), script],
        os.path.join(work, "yosys.out"), timeout)
    return netlist, units


def modelled_cells():
    with open(CELLS) as handle:
        text = handle.read()
    return set(re.findall(r"(?m)^`PORT_RESET_\w+\((\\\$_\w+_)\s*,", text))


# Each gate cell gets its own INDEX, from which its delays are drawn
def index_cells(netlist):
    with open(netlist) as handle:
        text = handle.read()
    modelled = modelled_cells()
    used = set(re.findall(r"(?m)^\s*(\\\$_\w+_)\s", text))
    unknown = sorted(used - modelled)
    if unknown:
        raise Failure(f"no timed model of {' '.join(unknown)} in {CELLS}")

    count = 0

    def numbered(found):
        nonlocal count
        count += 1
        return f"{found.group(1)} #(.INDEX({count})) {found.group(2)}"

    instances = len(re.findall(r"(?m)^\s*\\\$_\w+_\s", text))
    text = re.sub(r"(?m)^(\s*\\\$_\w+_)\s+(\S+\s*(?:/\*.*?\*/\s*)?\()", numbered, text)
    if count != instances:
        raise Failure(f"{count} of {instances} gate cells numbered in {netlist}")
    timed = os.path.join(os.path.dirname(netlist), "netlist_timed.v")
    with open(timed, "w") as handle:
        handle.write(text)
    return timed, count


# Units outside the port drive every output low: no window, no self-test
# running, and no status word.
def stub_units(units, work):
    with open(units) as handle:
        text = handle.read()
    stubs = []
    for found in re.finditer(r"(?s)^(module\s+.*?;\n)(.*?)^endmodule", text, re.M):
        body = found.group(2)
        outputs = re.findall(r"(?m)^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", body)
        ties = "".join(f"  assign {name} = '0;\n" for name in outputs)
        stubs.append(found.group(1) + body + ties + "endmodule\n")
    if not stubs:
        raise Failure(f"no stubbed units found in {units}")
    path = os.path.join(work, "stubs.v")
    with open(path, "w") as handle:
        handle.write("\n".join(stubs))
    return path, len(stubs)


def compile_bench(work, netlist, stubs, timeout):
    image = os.path.join(work, "port_reset.vvp")
    run([tool("iverilog"), "-g2012", "-o", image, "-s", BENCH_TOP, CELLS, stubs, netlist, BENCH],
        os.path.join(work, "iverilog.log"), timeout)
    return image


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def simulate(image, work, scenario, seed, positions, trace, timeout):
    log = os.path.join(work, f"{scenario}_seed{seed}.log")
    command = [tool("vvp"), "-n", image, f"+scenario={scenario}", f"+seed={seed}", f"+positions={positions}"]
    if trace is not None:
        command.append(f"+trace={trace}")
    start = time.time()
    try:
        output = run(command, log, timeout)
    except Failure as failure:
        return scenario, seed, [], str(failure), time.time() - start
    results = []
    done = None
    for line in output.splitlines():
        found = RESULT.match(line)
        if found:
            results.append(found.groups())
            continue
        found = DONE.match(line)
        if found:
            done = found
    problem = None
    if done is None:
        problem = f"no DONE line, see {log}"
    elif int(done.group(2)) != len(results) or not results:
        problem = f"{done.group(2)} runs announced, {len(results)} results parsed, see {log}"
    elif int(done.group(3)) != sum(1 for result in results if result[5] == "FAIL"):
        problem = f"failure count does not match the results, see {log}"
    return scenario, seed, results, problem, time.time() - start


def seed_list(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", default=ROOT)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "port_reset_sim"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seeds", default="1-4")
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--positions", type=int, default=32)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--trace", help="SCENARIO:SEED:RUN, prints the signal trace of that run")
    parser.add_argument("--show", type=int, default=8)
    arguments = parser.parse_args()

    start = time.time()
    rtl_root = os.path.abspath(arguments.rtl_root)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    scenarios = arguments.scenarios.split(",")
    for scenario in scenarios:
        if scenario not in SCENARIOS:
            raise Failure(f"unknown scenario {scenario}")
    seeds = seed_list(arguments.seeds)

    # Netlist and bench
    netlist, units = synthesize(rtl_root, work, 600)
    timed, cells = index_cells(netlist)
    stubs, stubbed = stub_units(units, work)
    image = compile_bench(work, timed, stubs, 600)
    print(f"RTL root {rtl_root}: {cells} timed cells, {stubbed} stubbed units, "
          f"built in {time.time() - start:.0f} s")

    # Trace of one run
    if arguments.trace:
        scenario, seed, trace_run = arguments.trace.split(":")
        log = os.path.join(work, f"{scenario}_seed{seed}.log")
        _, _, results, problem, _ = simulate(image, work, scenario, int(seed), arguments.positions,
                                              int(trace_run), arguments.timeout)
        with open(log) as handle:
            for line in handle:
                if line.startswith("TRACE"):
                    print(line.rstrip())
        for result in results:
            if int(result[4]) == int(trace_run):
                print("RESULT " + " ".join(result))
        return 1 if problem else 0

    # Scenarios by seed
    jobs = [(scenario, seed) for scenario in scenarios for seed in seeds]
    outcomes = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(simulate, image, work, scenario, seed, arguments.positions, None, arguments.timeout)
                   for scenario, seed in jobs]
        for future in concurrent.futures.as_completed(futures):
            outcomes.append(future.result())

    failed = False
    print(f"{'Scenario':<10}{'Runs':>8}{'Failures':>10}{'Seconds':>10}")
    for scenario in scenarios:
        mine = [outcome for outcome in outcomes if outcome[0] == scenario]
        runs = sum(len(outcome[2]) for outcome in mine)
        failures = [(outcome[1], result) for outcome in mine for result in outcome[2] if result[5] == "FAIL"]
        seconds = sum(outcome[4] for outcome in mine)
        print(f"{scenario:<10}{runs:>8}{len(failures):>10}{seconds:>10.0f}")
        for seed, problem in sorted((outcome[1], outcome[3]) for outcome in mine if outcome[3]):
            print(f"  seed {seed}: {problem}")
            failed = True
        for seed, result in sorted(failures, key=lambda item: (item[0], int(item[1][4])))[:arguments.show]:
            _, variant, position, offset, run_number, _, detail = result
            print(f"  seed {seed} run {run_number} {variant} position {position} offset {offset} ns: {detail}")
        if len(failures) > arguments.show:
            print(f"  ... {len(failures) - arguments.show} more")
        failed = failed or bool(failures)

    print(f"Elapsed {time.time() - start:.0f} s")
    print("PORT RESET SIM FAIL" if failed else "PORT RESET SIM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as failure:
        print(f"ERROR: {failure}")
        print("PORT RESET SIM FAIL")
        sys.exit(1)
