#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py
# Scan shift simulation through every chain
# ==============================================================================
"""Traces the scan chains of a flat netlist and shifts a random pattern
through all of them at once in Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
TOP = "pusch"

CHAINS = 8
CLOCK_PORTS = ("clk", "clk_reg")
PATTERN_MARGIN = 64
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_\d+$")
SUPPLY_PINS = ("VDD", "VSS", "VDDARRAY")


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
def tool(name):
    path = shutil.which(name)
    if path is None:
        raise Failure(f"{name} is not installed (Debian package iverilog)")
    return path


def run(command, log, timeout):
    """Runs a command with its output in log, and returns that output."""
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n\n")
        handle.flush()
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
        handle.write(done.stdout)
    if done.returncode != 0:
        tail = "\n".join(done.stdout.strip().splitlines()[-10:])
        raise Failure(f"{os.path.basename(command[0])} exited with {done.returncode}, see {log}\n{tail}")
    return done.stdout


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Icarus stops on the edge-sensitive ifnone paths of the kit's models, so a
# copy without specify blocks is compiled, with each timing check's delayed
# signal taken straight from its pin. With zero delays a flop behind more
# clock buffers samples its neighbour's new Q and a bit is lost, so every
# flop's Q and Q_N get a clock-to-output delay in the copy.
def cell_models(work, clock_to_q):
    with open(os.path.join(STDCELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    with open(os.path.join(STDCELL_MODELS, "sg13g2_udp.v")) as handle:
        primitives = handle.read()

    text = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", "", text)
    text = re.sub(r"(?m)^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\n", "", text)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    flops = 0
    for index, module in enumerate(modules):
        if not re.search(r"\bihp_dff\w*\s*\(", module):
            continue
        module, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({clock_to_q}) (\1,", module)
        if count == 0:
            name = re.search(r"module\s+(\w+)", module).group(1)
            raise Failure(f"no Q output found in the model of {name}")
        modules[index] = module
        flops += 1
    if flops == 0:
        raise Failure(f"no flip-flop models found in {STDCELL_MODELS}")

    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(modules))
        handle.write("\n")
        handle.write(primitives)
    return path


def port_directions(paths):
    """Direction of every port of every module in the given model files."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"(?s)/\*.*?\*/|//[^\n]*", "", handle.read())
        for found in re.finditer(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule\b", text):
            ports = directions.setdefault(found.group(1), {})
            for declared in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;]*);",
                                        found.group(2)):
                for name in declared.group(2).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        ports[name] = declared.group(1)
    return directions


def macro_models(masters):
    """Model files of the SRAM macros and of the cores that they instantiate."""
    defined = {}
    for name in sorted(os.listdir(SRAM_MODELS)):
        if name.endswith(".v"):
            with open(os.path.join(SRAM_MODELS, name)) as handle:
                for module in re.findall(r"(?m)^\s*module\s+(\w+)", handle.read()):
                    defined[module] = os.path.join(SRAM_MODELS, name)

    files = []
    pending = list(masters)
    while pending:
        master = pending.pop()
        if master not in defined:
            raise Failure(f"no model of {master} in {SRAM_MODELS}")
        path = defined[master]
        if path in files:
            continue
        files.append(path)
        with open(path) as handle:
            text = handle.read()
        for used in re.findall(r"\b(SRAM_\w+)\s*#", text):
            pending.append(used)
    return files


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<other>\S)",
    re.S,
)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """A flat structural netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse()

    def parse(self):
        tokens = [(match.lastgroup, match.group(), match.start(), match.end())
                  for match in TOKEN.finditer(self.text) if match.lastgroup != "skip"]
        try:
            self.statements(tokens)
        except IndexError:
            raise Failure(f"{self.path} ends inside a statement")

    def statements(self, tokens):
        position = 0
        found = False
        current = None
        while position < len(tokens):
            kind, value, _, _ = tokens[position]
            if value == "module":
                end = self.statement_end(tokens, position)
                found = found or tokens[position + 1][1] == TOP
                current = tokens[position + 1][1]
                position = end + 1
            elif value == "endmodule":
                position += 1
            elif current != TOP:
                position = self.statement_end(tokens, position) + 1
            elif value in ("input", "output", "inout"):
                position = self.declaration(tokens, position)
            elif value in ("wire", "supply0", "supply1", "tri"):
                position = self.statement_end(tokens, position) + 1
            elif value == "assign":
                position = self.assignment(tokens, position)
            elif kind in ("name", "escaped"):
                position = self.instance(tokens, position)
            else:
                raise Failure(f"{self.path}: cannot read '{value}' at offset {tokens[position][2]}")
        if not found:
            raise Failure(f"{self.path}: no module {TOP}")

    @staticmethod
    def statement_end(tokens, position):
        while tokens[position][1] != ";":
            position += 1
        return position

    @staticmethod
    def net_name(kind, value):
        return "\\" + value[1:] if kind == "escaped" else value

    def expression(self, tokens, start, end):
        """The bits of a connection, as net keys, most significant first."""
        bits = []
        position = start
        if position < end and tokens[position][1] == "{":
            position += 1
            end -= 1
        while position < end:
            kind, value, _, _ = tokens[position]
            if kind == "number":
                width = re.match(r"(\d*)'", value)
                digits = value.split("'")[1][1:].replace("_", "")
                if width and width.group(1) and int(width.group(1)) == 1:
                    bits.append("1'b" + digits[-1].lower())
                else:
                    bits.append(value)
                position += 1
            elif kind in ("name", "escaped"):
                name = self.net_name(kind, value)
                if position + 1 < end and tokens[position + 1][1] == "[":
                    close = position + 2
                    while tokens[close][1] != "]":
                        close += 1
                    index = "".join(token[1] for token in tokens[position + 2:close])
                    if ":" in index:
                        high, low = (int(part) for part in index.split(":"))
                        step = -1 if high >= low else 1
                        bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    else:
                        bits.append(f"{name}[{int(index)}]")
                    position = close + 1
                elif name in self.ports and self.ports[name][1] is not None:
                    high, low = self.ports[name][1]
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    position += 1
                else:
                    bits.append(name)
                    position += 1
            elif value == ",":
                position += 1
            else:
                raise Failure(f"{self.path}: cannot read connection '{value}' at offset {tokens[position][2]}")
        return bits

    def declaration(self, tokens, position):
        direction = tokens[position][1]
        end = self.statement_end(tokens, position)
        position += 1
        width = None
        if tokens[position][1] == "[":
            width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
            position += 5
        while position < end:
            kind, value, _, _ = tokens[position]
            if kind in ("name", "escaped"):
                self.ports[self.net_name(kind, value)] = (direction, width)
            position += 1
        return end + 1

    def assignment(self, tokens, position):
        end = self.statement_end(tokens, position)
        equal = position + 1
        while tokens[equal][1] != "=":
            equal += 1
        left = self.expression(tokens, position + 1, equal)
        right = self.expression(tokens, equal + 1, end)
        if len(left) != len(right):
            raise Failure(f"{self.path}: assignment of unequal widths at offset {tokens[position][2]}")
        for target, source in zip(left, right):
            self.alias.setdefault(target, []).append(source)
            self.alias.setdefault(source, []).append(target)
        return end + 1

    def instance(self, tokens, position):
        master = tokens[position][1]
        position += 1
        if tokens[position][1] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[position][1], 0)
                position += 1
                if depth == 0:
                    break
        kind, value, _, _ = tokens[position]
        inst = Instance(master, self.net_name(kind, value))
        position += 1
        if tokens[position][1] != "(":
            raise Failure(f"{self.path}: cannot read instance {inst.name}")
        position += 1
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                raise Failure(f"{self.path}: {inst.name} connects pins by position")
            pin = tokens[position + 1][1]
            start = position + 3
            depth = 1
            close = start
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[close][1], 0)
                if depth == 0:
                    break
                close += 1
            inst.pins[pin] = self.expression(tokens, start, close)
            inst.spans[pin] = (tokens[position + 2][3], tokens[close][2])
            position = close + 1
        if tokens[position + 1][1] != ";":
            raise Failure(f"{self.path}: cannot read instance {inst.name}")
        self.instances[inst.name] = inst
        return position + 2

    def connect(self, directions):
        """Nets joined by assignments share one key, and each key lists its loads."""
        self.directions = directions
        self.key = {}
        for start in self.alias:
            if start in self.key:
                continue
            group = [start]
            seen = {start}
            while group:
                net = group.pop()
                for other in self.alias.get(net, ()):
                    if other not in seen:
                        seen.add(other)
                        group.append(other)
            ports = sorted(net for net in seen if re.sub(r"\[\d+\]$", "", net) in self.ports)
            name = ports[0] if ports else sorted(seen)[0]
            for net in seen:
                self.key[net] = name

        self.loads = {}
        self.drivers = {}
        for inst in self.instances.values():
            ports = self.directions.get(inst.master)
            if ports is None:
                raise Failure(f"{self.path}: no model of {inst.master} ({inst.name})")
            for pin, bits in inst.pins.items():
                if pin not in ports:
                    raise Failure(f"{self.path}: {inst.master} has no pin {pin} ({inst.name})")
                if len(bits) != 1:
                    continue
                net = self.canonical(bits[0])
                if ports[pin] == "output":
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def canonical(self, net):
        return self.key.get(net, net)

    def net(self, inst, pin):
        bits = inst.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.canonical(bits[0])

    def masters(self):
        return sorted({inst.master for inst in self.instances.values()})

    def edited(self, path, changes):
        """Writes a copy in which each (instance, pin) is connected to a new net."""
        spans = []
        for inst, pin, net in changes:
            start, end = inst.spans[pin]
            spans.append((start, end, net))
        text = self.text
        for start, end, net in sorted(spans, reverse=True):
            text = text[:start] + net + text[end:]
        with open(path, "w") as handle:
            handle.write(text)
        return path


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def is_scan_flop(netlist, inst):
    ports = netlist.directions.get(inst.master, {})
    return "SCD" in ports and "SCE" in ports


def reach(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and
    inverters, each with its polarity."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, polarity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, polarity))
        for inst, pin in netlist.loads.get(net, ()):
            if BUFFER.match(inst.master) and pin == "A":
                pending.append((netlist.net(inst, "X"), polarity))
            elif INVERTER.match(inst.master) and pin == "A":
                pending.append((netlist.net(inst, "Y"), 1 - polarity))
            elif pin == "SCD" and is_scan_flop(netlist, inst):
                found.append((inst, polarity))
    return found


def clock_port(netlist, inst, memo):
    """The clock port that reaches a flop through buffers, inverters and gates."""
    net = netlist.net(inst, "CLK")
    path = []
    port = None
    for _ in range(64):
        if net is None:
            break
        if net in memo:
            port = memo[net]
            break
        path.append(net)
        if net in CLOCK_PORTS:
            port = net
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver, _ = drivers[0]
        if BUFFER.match(driver.master) or INVERTER.match(driver.master):
            net = netlist.net(driver, "A")
        elif CLOCK_GATE.match(driver.master):
            net = netlist.net(driver, "CLK")
        else:
            break
    for step in path:
        memo[step] = port
    return port


def trace(netlist, index):
    """The flops of one chain in shift order, and the chain's polarity."""
    start = netlist.canonical(f"scan_in[{index}]")
    end = f"scan_out[{index}]"
    flops = []
    members = set()
    polarity = 0
    net = start
    while True:
        found = reach(netlist, net)
        if flops:
            inverted = netlist.net(flops[-1], "Q_N")
            if inverted is not None:
                found += [(target, 1 - turn) for target, turn in reach(netlist, inverted)]
        if not found:
            where = flops[-1].name if flops else f"scan_in[{index}]"
            raise Failure(f"chain {index}: {where} reaches no scan input and no scan_out port")
        if len(found) > 1:
            names = ", ".join(target if isinstance(target, str) else target.name for target, _ in found[:4])
            where = flops[-1].name if flops else f"scan_in[{index}]"
            raise Failure(f"chain {index}: {where} reaches {len(found)} scan inputs or ports ({names})")
        target, turn = found[0]
        polarity ^= turn
        if isinstance(target, str):
            if netlist.canonical(target) != netlist.canonical(end):
                raise Failure(f"chain {index} ends on {target}")
            break
        if target.name in members:
            raise Failure(f"chain {index} loops back to {target.name}")
        flops.append(target)
        members.add(target.name)
        net = netlist.net(target, "Q")
        if net is None:
            net = f"<open Q of {target.name}>"
    if not flops:
        raise Failure(f"chain {index} holds no flip-flop")
    return flops, polarity


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
def load(path, work, clock_to_q):
    """The netlist, connected through the models of its cells and macros."""
    tool("iverilog")
    tool("vvp")
    cells = cell_models(work, clock_to_q)
    netlist = Netlist(path)

    # The models have no supply pins, so a netlist written with them (the
    # macros' as escaped names such as \VDD!) is simulated from a copy without.
    if any(pin.strip("\\!") in SUPPLY_PINS for inst in netlist.instances.values() for pin in inst.pins):
        pins = "|".join(SUPPLY_PINS)
        text = re.sub(rf"\.\\?({pins})!?\s*\([^()]*\)\s*,?", "", netlist.text)
        text = re.sub(r",(\s*)\)", r"\1)", text)
        path = os.path.join(work, "netlist.v")
        with open(path, "w") as handle:
            handle.write(text)
        netlist = Netlist(path)
    sram = macro_models([master for master in netlist.masters() if master.startswith("RM_IHPSG13")])
    netlist.connect(port_directions([cells] + sram))
    return netlist, [cells] + sram


def shift(args):
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    harness = os.path.join(ROOT, "tb", "netlist", "scan_shift_tb.v")
    started = time.time()

    # Netlist and chains
    netlist, models = load(args.netlist, work, args.clock_to_q)
    print(f"Netlist {args.netlist}: {len(netlist.instances)} instances")

    if args.break_chain is not None:
        netlist = broken(netlist, args, work)

    errors = []
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, None))[1]
        if width is None or abs(width[0] - width[1]) + 1 != CHAINS:
            errors.append(f"{port} is not {CHAINS} bits wide")

    chains = []
    memo = {}
    for index in range(CHAINS):
        try:
            flops, polarity = trace(netlist, index)
        except Failure as failure:
            errors.append(str(failure))
            chains.append(None)
            continue
        clocks = sorted({str(clock_port(netlist, flop, memo)) for flop in flops})
        if len(clocks) != 1 or clocks[0] not in CLOCK_PORTS:
            errors.append(f"chain {index} is clocked by {', '.join(clocks)}")
        chains.append((flops, polarity, ",".join(clocks)))
    scanned = sum(1 for inst in netlist.instances.values() if is_scan_flop(netlist, inst))
    stitched = sum(len(chain[0]) for chain in chains if chain)
    print(f"Scan flops: {scanned}, on traced chains: {stitched}")
    if stitched and stitched != scanned and all(chains):
        errors.append(f"{scanned - stitched} scan flops are on no chain")
    if not any(chains):
        for error in errors:
            print(f"  {error}")
        raise Failure("no chain could be traced")

    # Pattern
    longest = max(len(chain[0]) for chain in chains if chain)
    length = longest + PATTERN_MARGIN
    cycles = length + longest
    generator = random.Random(args.seed)
    bits = [[generator.getrandbits(1) for _ in range(length)] for _ in range(CHAINS)]
    pattern = os.path.join(work, "pattern.hex")
    with open(pattern, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[index][cycle] << index for index in range(CHAINS) if cycle < length)
            handle.write(f"{word:02x}\n")

    # Build and run
    image = os.path.join(work, "scan_shift.vvp")
    run([tool("iverilog"), "-g2005", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, harness, netlist.path] + models,
        os.path.join(work, "compile.log"), args.timeout)
    built = time.time()
    output = run([tool("vvp"), "-n", image, f"+pattern={pattern}", f"+cycles={cycles}"],
                 os.path.join(work, "simulate.log"), args.timeout)
    finished = time.time()

    samples = {}
    for line in output.splitlines():
        found = re.match(r"SHIFT (\d+) ([01xzXZ]{8})$", line)
        if found:
            samples[int(found.group(1))] = found.group(2)[::-1].lower()
    if "SHIFT DONE" not in output or len(samples) != cycles:
        raise Failure(f"the simulation stopped after {len(samples)} of {cycles} cycles")

    # Compare
    print(f"Pattern: {length} bits per chain, {cycles} cycles at 25 MHz, seed {args.seed}")
    print(f"{'Chain':<6}{'Clock':<9}{'Length':>7}  {'Compared':>8}  {'Wrong':>5}  {'X/Z':>4}  Result")
    for index, chain in enumerate(chains):
        if chain is None:
            print(f"{index:<6}{'-':<9}{'-':>7}  {'-':>8}  {'-':>5}  {'-':>4}  FAIL (not traced)")
            continue
        flops, polarity, clock = chain
        wrong = unknown = 0
        first = None
        compared = 0
        for cycle in range(len(flops) - 1, length + len(flops) - 1):
            expected = str(bits[index][cycle - len(flops) + 1] ^ polarity)
            seen = samples[cycle][index]
            compared += 1
            if seen not in "01":
                unknown += 1
            elif seen != expected:
                wrong += 1
            if seen != expected and first is None:
                first = cycle
        result = "PASS" if wrong == 0 and unknown == 0 else "FAIL"
        if result == "FAIL":
            delay = observed_delay(samples, bits[index], index, polarity, length)
            note = f" (first at cycle {first}"
            note += f", output matches a length of {delay})" if delay is not None else ", no length matches)"
            errors.append(f"chain {index} differs from the pattern delayed by {len(flops)} cycles")
        else:
            note = ""
        inverted = ", inverted" if polarity else ""
        print(f"{index:<6}{clock + inverted:<9}{len(flops):>7}  {compared:>8}  {wrong:>5}  {unknown:>4}  {result}{note}")

    print(f"Run time: {built - started:.0f} s to build, {finished - built:.0f} s to simulate")
    return errors


def observed_delay(samples, bits, index, polarity, length):
    """The chain length that the output does match, if any."""
    cycles = len(samples)
    for delay in range(1, cycles - length + 2):
        if all(samples[cycle][index] == str(bits[cycle - delay + 1] ^ polarity)
               for cycle in range(delay - 1, delay - 1 + length)):
            return delay
    return None


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------
# enable: the middle flop of the chain takes D while shifting, which the
# trace cannot see and only the simulation catches. link: its scan input is
# cut, which the trace catches.
def broken(netlist, args, work):
    flops, _ = trace(netlist, args.break_chain)
    middle = flops[len(flops) // 2]
    if args.break_how == "enable":
        change = (middle, "SCE", "1'b0")
    else:
        change = (middle, "SCD", "1'b0")
    path = os.path.join(work, "broken.v")
    netlist.edited(path, [change])
    print(f"Broken copy {path}: chain {args.break_chain}, {middle.name} (flop {len(flops) // 2 + 1} "
          f"of {len(flops)}) has {change[1]} tied low")
    copy = Netlist(path)
    copy.connect(netlist.directions)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist of pusch")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sims", "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-to-q", type=float, default=0.1, help="flop output delay in ns")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--break-chain", type=int, metavar="N", help="simulate a copy with chain N broken")
    parser.add_argument("--break-how", choices=("enable", "link"), default="enable")
    args = parser.parse_args()

    try:
        errors = shift(args)
    except Failure as failure:
        errors = [str(failure)]
    except Exception as error:
        errors = [f"crash: {type(error).__name__}: {error}"]
    for error in errors:
        print(f"Error: {error}")
    print("SCAN SHIFT " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
