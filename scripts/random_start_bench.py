#!/usr/bin/env python3
# ==============================================================================
# random_start_bench.py
# RTL bench runs from random power-up states
# ==============================================================================
"""Runs the RTL bench from random flop and memory states."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Failure(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise Failure(f"{name} is not on PATH")
    return path


def limits():
    # Bench runs as in sign-off: no core files, and a cap on what they write
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (50_000_000, 50_000_000))


def run(argv, log, timeout, cwd=ROOT, capped=False, environment=None):
    """Exit status of one tool run, its output in log."""
    with open(log, "w") as handle:
        handle.write(" ".join(argv) + "\n\n")
        handle.flush()
        try:
            done = subprocess.run(argv, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env={**os.environ, **(environment or {})}, preexec_fn=limits if capped else None)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(argv[0])} timed out after {timeout} s; see {log}")
    return done.returncode


def step(argv, log, timeout, cwd=ROOT, environment=None):
    status = run(argv, log, timeout, cwd, environment=environment)
    if status != 0:
        raise Failure(f"{os.path.basename(argv[0])} exited with {status}; see {log}")


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def root_path(name):
    path = os.path.join(ROOT, name)
    if not os.path.isfile(path):
        raise Failure(f"{name} is listed in design.json but missing")
    return path


def defines(table):
    value = table.get("defines") or []
    if isinstance(value, dict):
        return [f"{name}={setting}" for name, setting in value.items()]
    return list(value) if isinstance(value, list) else [value]


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# ------------------------------------------------------------------------------
# Macro models
# ------------------------------------------------------------------------------
# The kit's SRAM models are read in place, each with the directives that
# sign-off puts ahead of it. The core behavioural models are added for the
# modules that the macro models use.
def macro_models(macros):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folders = [os.path.join(flow, "platforms", "ihp-sg13g2", "verilog"),
               os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")]
    taken = []
    for name in macros:
        found = [os.path.join(folder, f"{name}.v") for folder in folders
                 if os.path.isfile(os.path.join(folder, f"{name}.v"))]
        if not found:
            raise Failure(f"no model of macro {name} in {' or '.join(folders)}")
        taken.append(found[0])

    cores = {}
    for entry in sorted(os.listdir(folders[1])):
        if "_core_" in entry and entry.endswith(".v"):
            path = os.path.join(folders[1], entry)
            for module in re.findall(r"\bmodule\s+(\w+)", code_of(open(path).read())):
                cores[module] = path
    words = set()
    for path in taken:
        words |= set(re.findall(r"\w+", code_of(open(path).read())))
    taken += sorted({path for module, path in cores.items() if module in words})
    return taken


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Verilator takes neither the UDPs nor the delayed nets of the kit's cell
# models, so a cell that the RTL uses directly is written from its Liberty
# function and state table, as sign-off does.
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/'
                   r'|(?P<group>\w+)\s*\((?P<names>[^)]*)\)\s*\{'
                   r'|(?P<close>\})'
                   r'|(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;]*?)\s*;'
                   r'|\w+\s*\([^)]*\)\s*;', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquoted(text):
    return re.sub(r"\\\n", " ", text.strip()).strip('"')


def parse_group(text):
    stack = [Group("top", [])]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise Failure(f"Liberty text not understood near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), [unquoted(name) for name in match.group("names").split(",")])
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("key"):
            stack[-1].attributes[match.group("key")] = unquoted(match.group("value"))
    return stack[0].groups[0]


def liberty_cell(library, name):
    with open(library) as handle:
        text = handle.read()
    start = re.search(rf'\bcell\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if start is None:
        raise Failure(f"cell {name} is not in {library}")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return parse_group(text[start.start():index + 1])
    raise Failure(f"cell {name} in {library} does not end")


def expression(text, names):
    """A Liberty boolean function in Verilog; names maps each pin to its net."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            value = either()
            if take() != ")":
                raise Failure(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token in names:
            value = names[token]
        else:
            raise Failure(f"function {text!r} uses {token}, which is no pin of the cell")
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    value = either()
    if position != len(tokens):
        raise Failure(f"function {text!r} not understood")
    return value


def cell_model(cell):
    pins = {name: pin for pin in cell.all("pin") for name in pin.names}
    if cell.all("ff") or cell.all("latch") or cell.all("bus") or len(cell.all("statetable")) > 1:
        raise Failure(f"cell {cell.names[0]} has storage that this script does not model")
    names = {name: name for name, pin in pins.items() if pin.attributes.get("direction") != "internal"}
    lines = []

    for table in cell.all("statetable"):
        inputs, nodes = table.names[0].split(), table.names[1].split()
        for name, pin in pins.items():
            if pin.attributes.get("internal_node") in nodes:
                names[name] = "state"
        names[nodes[0]] = "state"
        cases = []
        for row in table.attributes.get("table", "").split(","):
            levels, current, following = (part.split() for part in row.split(":"))
            if current != ["-"] or following[0] not in "LHN" or set(levels) - set("LH-"):
                raise Failure(f"state table row {row.strip()!r} of {cell.names[0]} is not modelled")
            terms = [("~" if level == "L" else "") + names[pin] for pin, level in zip(inputs, levels) if level != "-"]
            when = " & ".join(terms) or "1'b1"
            action = ";" if following[0] == "N" else f"state = 1'b{int(following[0] == 'H')};"
            cases.append(f"if ({when}) {action}")
        lines.append("logic state;")
        lines.append("always_latch " + " else ".join(cases))

    ports = []
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        ports.append(f"{direction} wire {name}")
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if direction == "output":
            if not function:
                raise Failure(f"output {name} of {cell.names[0]} has no function")
            lines.append(f"assign {name} = {expression(function, names)};")
    return "\n  ".join([f"module {cell.names[0]}({', '.join(ports)});", *lines]) + "\nendmodule"


def used_cells(sources):
    defined, used = set(), set()
    for path in sources:
        code = code_of(open(path).read())
        defined |= set(re.findall(r"\bmodule\s+(\w+)", code))
        used |= set(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\([^;]*?\)\s*)?\w+\s*\(", code))
    return sorted(used - defined)


# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
def write_models(path, macros, cells, timescale):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    library = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
    parts = ["/* verilator coverage_off */ /* verilator tracing_off */"]
    for model in macros:
        with open(model) as handle:
            parts.append(f'`default_nettype wire\n`timescale 1ns/1ps\n`line 1 "{model}" 0\n{handle.read()}')
    for name in cells:
        parts.append(cell_model(liberty_cell(library, name)))
    parts.append(f"`default_nettype wire\n`timescale {timescale}\n")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


# Verilator inlines the bench's tasks into its main process, a function of
# megabytes that takes minutes to optimise. Each such function is moved to a
# file of its own and compiled without optimisation, as sign-off does.
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)


def set_long_processes_aside(objects):
    for path in sorted(glob.glob(os.path.join(objects, "Vbench___024root__*.cpp"))):
        with open(path, errors="surrogateescape") as handle:
            text = handle.read()
        long = [match for match in FUNCTION.finditer(text)
                if match.group(1).startswith("VlCoroutine ") and len(match.group(0)) > 200_000]
        if not long:
            continue
        declarations = FUNCTION.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            stem = f"{os.path.splitext(os.path.basename(path))[0]}_long{number}"
            with open(os.path.join(objects, f"{stem}.cpp"), "w", errors="surrogateescape") as handle:
                handle.write(declarations + match.group(0))
            with open(os.path.join(objects, "Vbench_classes.mk"), "a") as handle:
                handle.write(f"\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += {stem}\n")
            text = text.replace(match.group(0), match.group(1) + ";\n")
        with open(path, "w", errors="surrogateescape") as handle:
            handle.write(text)


def build(design, work, jobs, timeout):
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files"):
        raise Failure("design.json has no bench with top and files")
    rtl = [root_path(name) for name in design["files"]]
    bench_files = [root_path(name) for name in bench["files"]]
    timescale = bench.get("timescale") or "1ns/1ps"
    include = [os.path.join(ROOT, folder) for folder in bench.get("inc") or []]
    include += [os.path.dirname(path) for path in bench_files]
    include += [os.path.join(ROOT, folder) for folder in design.get("inc") or []]
    include += [os.path.dirname(path) for path in rtl] + [ROOT]

    models = os.path.join(work, "models.sv")
    macros = macro_models(design.get("macros") or [])
    cells = used_cells(rtl)
    write_models(models, macros, cells, timescale)
    print(f"Models: {len(macros)} kit SRAM files, cells {', '.join(cells) or 'none'} from Liberty")
    version = subprocess.run([tool("verilator"), "--version"], capture_output=True, text=True).stdout.strip()
    print(f"Simulator: {version}")

    # Flags as in the sign-off bench build
    objects = os.path.join(work, "obj")
    argv = [tool("verilator"), "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"],
            "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(jobs),
            "--output-split-cfuncs", "1000"]
    argv += [f"-D{name}" for name in defines(design) + defines(bench)]
    argv += [f"-I{folder}" for folder in dict.fromkeys(include)]
    argv += [models] + rtl + bench_files
    step(argv, os.path.join(work, "build.log"), timeout)
    set_long_processes_aside(objects)
    step([tool("make"), "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(jobs), "OPT_FAST=-O1", "OPT_GLOBAL=-O1",
         "OBJCACHE="], os.path.join(work, "compile.log"), timeout, cwd=work, environment={"MAKEFLAGS": ""})
    for header in glob.glob(os.path.join(objects, "*.gch")):
        os.remove(header)
    program = os.path.join(objects, "bench")
    if not os.access(program, os.X_OK):
        raise Failure(f"the build made no {program}")
    return program


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
ASSERTION = re.compile(r"^\[(\d+)\] %Error: .*Assertion failed in ([\w.$\[\]]+)", re.M)


def judge(log):
    """Empty for a passing run, else the reasons it failed."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle.read().splitlines()[2:]]
    reasons = []
    # Verilator stamps the message in ps, rounded to the ns time unit
    for stamp, name in ASSERTION.findall("\n".join(lines)):
        reasons.append(f"assertion {name.rsplit('.', 1)[-1]} ({name}) at {int(stamp) // 1000} ns")
    errors = [line for line in lines
              if re.search(r"%(Error|Fatal)", line) and "Assertion failed" not in line and "$stop" not in line]
    if errors:
        reasons.append(errors[0].strip())
    bench_failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if bench_failures:
        reasons.append(bench_failures[0])
    # Verilator's own report lines start with "- "
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        reasons.append("last line " + (repr(own[-1]) if own else "missing") + ", not BENCH PASS")
    return reasons


def run_one(program, work, name, plusargs, period, seed, timeout):
    log = os.path.join(work, f"{name}.seed{seed}.log")
    argv = [program, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", "+random_start", *plusargs]
    if period is not None:
        argv.append(f"+period_ns={period:g}")
    started = time.time()
    try:
        status = run(argv, log, timeout, capped=True)
    except Failure as failure:
        return name, seed, [str(failure)], time.time() - started
    reasons = judge(log)
    if status != 0:
        reasons.append(f"exit status {status}")
    return name, seed, reasons, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the build and the logs, outside the sources")
    parser.add_argument("--test", action="append",
                        help="run of the bench, by its +test value (default early and workload)")
    parser.add_argument("--seeds", type=int, default=8, help="seeds per run, from --first-seed")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs and runs at a time")
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds for each build step")
    parser.add_argument("--run-timeout", type=float, default=300, help="seconds for each run")
    args = parser.parse_args()
    if args.seeds < 1 or args.first_seed < 1 or args.jobs < 1:
        parser.error("--seeds, --first-seed and --jobs must be at least 1")

    errors = []
    results = []
    try:
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = json.load(handle)

        # Runs by name
        entries = {}
        for entry in design["bench"].get("plusargs") or []:
            words = entry.split()
            test = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
            if test is not None and len(words) == 1:
                entries[test] = words
        tests = args.test or ["early", "workload"]
        for test in tests:
            if test not in entries:
                raise Failure(f"design.json has no run +test={test} without other plusargs")
        # A reset synchronizer that powers up low passes on no falling edge,
        # which the flops behind it need in simulation, so the bench's
        # +random_start takes the first reset round it through test_mode.
        bench_text = "".join(open(root_path(name)).read() for name in design["bench"]["files"])
        if "random_start" not in bench_text:
            raise Failure("the bench has no +random_start power-up")
        clocks = design.get("clocks") or []
        period = clocks[0].get("period_ns") if clocks else None

        started = time.time()
        program = build(design, work, args.jobs, args.build_timeout)
        built = time.time()
        print(f"Build: {built - started:.0f} s, {program}")

        # Runs and verdicts
        seeds = range(args.first_seed, args.first_seed + args.seeds)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_one, program, work, test, entries[test], period, seed, args.run_timeout)
                       for test in tests for seed in seeds]
            results = [future.result() for future in futures]

        print(f"{'Run':<12}{'Seed':>6}{'Time':>8}  Result")
        for test, seed, reasons, seconds in results:
            print(f"{test:<12}{seed:>6}{seconds:>7.1f}s  {'; '.join(reasons) if reasons else 'BENCH PASS'}")
            if reasons:
                errors.append(f"+test={test} +verilator+seed+{seed}: {reasons[0]}")
        print(f"Run time: {built - started:.0f} s to build, {time.time() - built:.0f} s to run")
    except Failure as failure:
        errors.append(str(failure))
    except Exception as error:
        errors.append(f"crash: {type(error).__name__}: {error}")

    for error in errors[:20]:
        print(f"Error: {error}")
    if len(errors) > 20:
        print(f"Error: {len(errors) - 20} more")
    print("RANDOM START " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
