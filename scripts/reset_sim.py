#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py
# Four-state power-up reset simulation of the netlist
# ==============================================================================
"""Runs both resets from an unknown power-up state in Icarus and holds the
control outputs to known values after each release."""

import argparse
import os
import re
import sys
import time

from scan_shift_sim import BUFFER, INVERTER, ROOT, Failure, load, run, tool

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Cycles after a release, counted in rising edges of that domain's clock,
# from which outputs must be known. The core raises in_tready within four
# cycles, and the port leaves reset two cycles after its release.
CORE_SETTLE = 4
PORT_SETTLE = 2
MINIMUM_RESET = 3
RESET_STATUS = "00000020"

# Output, value in reset (None where free) and value at the end of the run.
# out_tready stays low, so the RESET status word waits at the output.
CORE_OUTPUTS = (
    ("in_tready", "0", "1"),
    ("out_tvalid", "0", "1"),
    ("out_tlast", None, "1"),
    ("out_tdata", None, RESET_STATUS),
)
PORT_OUTPUTS = (
    ("reg_ack", "0", "0"),
    ("reg_rdata", "00000000", None),
)


def samples(output, domain, fields):
    """Rows of one domain, each with the count of rising edges since release
    (negative in reset) and its output values."""
    rows = []
    released = 0
    for line in output.splitlines():
        parts = line.split()
        if not parts or parts[0] != domain:
            continue
        if len(parts) < 2 + len(fields):
            raise Failure(f"short line from the simulation: {line}")
        reset = parts[1]
        if reset not in "01":
            raise Failure(f"{domain} reset input is {reset}")
        if reset == "1":
            released += 1
            count = released
        else:
            count = -1
        rows.append((count, dict(zip(fields, (value.lower() for value in parts[2:2 + len(fields)])))))
    return rows


def known(value):
    return re.fullmatch(r"[0-9a-f]+", value) is not None


def judge(rows, outputs, settle, domain, errors, shown=()):
    """Prints each run of equal rows and records every miss."""
    names = [name for name, _, _ in outputs] + list(shown)
    print(f"{domain} outputs, by cycles after release (- in reset):")
    print("  " + f"{'Cycles':<10}" + "".join(f"{name:<12}" for name in names))
    start = 0
    for index in range(1, len(rows) + 1):
        if index < len(rows) and rows[index][1] == rows[start][1] and (rows[index][0] < 0) == (rows[start][0] < 0):
            continue
        first, last = rows[start][0], rows[index - 1][0]
        span = "-" if first < 0 else (f"{first}" if first == last else f"{first}-{last}")
        print("  " + f"{span:<10}" + "".join(f"{rows[start][1][name]:<12}" for name in names))
        start = index

    settled = [values for count, values in rows if count >= settle]
    if not settled:
        errors.append(f"no {domain.lower()} cycle was sampled {settle} cycles after release")
        return
    for name, in_reset, final in outputs:
        if in_reset is not None:
            wrong = [values[name] for count, values in rows if count < 0 and values[name] != in_reset]
            if wrong:
                errors.append(f"{name} is {wrong[0]} in {len(wrong)} cycles of the reset, not {in_reset}")
        unknown = [count for count, values in rows if count >= settle and not known(values[name])]
        if unknown:
            errors.append(f"{name} is unknown in {len(unknown)} of {len(settled)} cycles from cycle {unknown[0]} "
                          f"after release")
        if final is not None and settled[-1][name] != final:
            errors.append(f"{name} ends at {settled[-1][name]}, not {final}")
    print(f"  {len(settled)} cycles checked from cycle {settle} after release")


# ------------------------------------------------------------------------------
# Broken copy
# ------------------------------------------------------------------------------
# The flop that drives an output port through buffers gets its reset pin tied
# inactive, so it powers up unknown and no reset clears it.
def broken(netlist, port, work):
    net = netlist.canonical(port)
    for _ in range(32):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Failure(f"{port} has {len(drivers)} drivers on net {net}")
        inst, _ = drivers[0]
        if BUFFER.match(inst.master) or INVERTER.match(inst.master):
            net = netlist.net(inst, "A")
        elif "RESET_B" in inst.pins:
            path = os.path.join(work, "broken.v")
            netlist.edited(path, [(inst, "RESET_B", "1'b1")])
            print(f"Broken copy {path}: {inst.name} ({inst.master}) drives {port} and has RESET_B tied high")
            return path
        else:
            raise Failure(f"{port} is driven by {inst.name} ({inst.master}), not by a flop with a reset")
    raise Failure(f"no flop found behind {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="flat netlist of pusch")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "sims", "reset"))
    parser.add_argument("--clock-to-q", type=float, default=0.1, help="flop output delay in ns")
    parser.add_argument("--core-cycles", type=int, default=3, help="rst_n length in clk periods")
    parser.add_argument("--port-cycles", type=int, default=3, help="rst_reg_n length in clk_reg periods")
    parser.add_argument("--run-cycles", type=int, default=40, help="clk cycles after both releases")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--break-reset", metavar="PORT", help="simulate a copy whose PORT flop is never reset")
    args = parser.parse_args()
    if min(args.core_cycles, args.port_cycles) < MINIMUM_RESET:
        parser.error(f"a reset is at least {MINIMUM_RESET} periods of its clock")

    errors = []
    try:
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        harness = os.path.join(ROOT, "tb", "netlist", "reset_tb.v")
        started = time.time()

        netlist, models = load(args.netlist, work, args.clock_to_q)
        path = netlist.path
        if args.break_reset:
            path = broken(netlist, args.break_reset, work)
        print(f"Netlist {path}: {len(netlist.instances)} instances")
        print(f"Resets: rst_n for {args.core_cycles} clk periods, rst_reg_n for {args.port_cycles} clk_reg periods")

        image = os.path.join(work, "reset.vvp")
        run([tool("iverilog"), "-g2005", "-DFUNCTIONAL", "-s", "reset_tb", "-o", image, harness, path] + models,
            os.path.join(work, "compile.log"), args.timeout)
        built = time.time()
        output = run([tool("vvp"), "-n", image, f"+core_cycles={args.core_cycles}",
                      f"+port_cycles={args.port_cycles}", f"+run_cycles={args.run_cycles}"],
                     os.path.join(work, "simulate.log"), args.timeout)
        finished = time.time()
        if "RESET DONE" not in output:
            raise Failure("the simulation did not reach its end")

        core = samples(output, "CORE", [name for name, _, _ in CORE_OUTPUTS] + ["scan_out"])
        port = samples(output, "PORT", [name for name, _, _ in PORT_OUTPUTS])
        judge(core, CORE_OUTPUTS, CORE_SETTLE, "Core", errors, shown=["scan_out"])
        judge(port, PORT_OUTPUTS, PORT_SETTLE, "Port", errors)
        print(f"Run time: {built - started:.0f} s to build, {finished - built:.0f} s to simulate")
    except Failure as failure:
        errors.append(str(failure))
    except Exception as error:
        errors.append(f"crash: {type(error).__name__}: {error}")

    shown = []
    for error in errors:
        if error not in shown:
            shown.append(error)
    for error in shown[:20]:
        print(f"Error: {error}")
    if len(shown) > 20:
        print(f"Error: {len(shown) - 20} more")
    print("RESET " + ("FAIL" if errors else "PASS"))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
