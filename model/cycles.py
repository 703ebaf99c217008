#!/usr/bin/env python3
# =============================================================================
# cycles.py: cycle estimate per phase and worst-case latency
# =============================================================================

import argparse
import sys

from pusch_model import Geometry
from qpp_table import QPP

LATENCY_LIMIT = 48000
MARGIN = 0.10
DECODER_WINDOW = 128
CHOSEN_LANES = 2

# -----------------------------------------------------------------------------
# Overheads (estimates, in clk cycles)
# -----------------------------------------------------------------------------

# Sweep pipelines: sample read 3, lane multiplier 2, sum and round 3.
SWEEP_FILL = 8
# After the sweep: last phase-step product 4, bit-serial angle 402, result 2,
# first-pass scaling 2, weight search over 2 NG sums at 2 a cycle, shift and
# round 4.
OFFSET_AND_WEIGHTS = 414
# The phase-step sum D is formed in a walk over the stored correlations.
D_WALK_PER_SYMBOL = 4
# Reference return path across the band on a decoder-aided pass.
REFERENCE_PATH = 8
# Turning the stored correlations back to their group centres, twice (once
# for the largest sum, once for the weights): two cycles a swept symbol and
# five a group each time, and a pipeline of about 20.
TURN_PER_SYMBOL = 4 + D_WALK_PER_SYMBOL
TURN_PER_GROUP = 10
TURN_FILL = 20
# Combiner: coefficients ahead of each symbol 6, DFT 12, LLR round and write 7,
# LLR macro write 2.
COMBINE_DRAIN = 27
# One DFT per codeword symbol, one transform per 4 cycles.
DFT_CYCLES = 4
# Eight LLR words per codeword symbol over two macros.
LLR_WRITE_CYCLES = 4
# Each half-iteration: backward lag of one window, plus 10 of pipeline.
HALF_OVERHEAD = 10
# Read-out: macro read 3, CRC and copy pipeline 5.
READOUT_FILL = 8
# Re-encoder: macro reads 3, encoders 2, soft mapping 2, DFT 12, round and
# reference write 3, last symbol's spare positions 4.
REENCODE_FILL = 26
# Status word after the last read-out: egress register and handshake.
STATUS_CYCLES = 4
# From the last element's handshake to the first sweep read.
INGRESS_CYCLES = 4


def phase_cycles(geometry, lanes):
    """Cycles of each phase of one window, by pass kind."""
    k = geometry.k
    dmrs_beats = 12 * len(geometry.dmrs_symbols())
    used_beats = 12 * geometry.symbols
    per_symbol = max(-(-12 * geometry.repetitions // lanes), DFT_CYCLES, LLR_WRITE_CYCLES)
    weights = -(-2 * geometry.groups // 2)

    turn_groups = TURN_PER_GROUP * geometry.groups + TURN_FILL
    first_turn = TURN_PER_SYMBOL * len(geometry.dmrs_symbols()) + turn_groups
    aided_turn = TURN_PER_SYMBOL * geometry.symbols + turn_groups

    first_sweep = -(-dmrs_beats // lanes) + SWEEP_FILL + OFFSET_AND_WEIGHTS + weights \
        + first_turn
    aided_sweep = -(-used_beats // lanes) + SWEEP_FILL + REFERENCE_PATH \
        + OFFSET_AND_WEIGHTS + weights + aided_turn
    return {
        "est_first": INGRESS_CYCLES + first_sweep,
        "est_aided": aided_sweep,
        "comb": geometry.nsr * per_symbol + COMBINE_DRAIN,
        "dec": 8 * (k + DECODER_WINDOW + HALF_OVERHEAD),
        "read": k // 2 + READOUT_FILL,
        "reenc": max(k, DFT_CYCLES * geometry.nsr) + REENCODE_FILL,
        "send": STATUS_CYCLES,
    }


def latency(geometry, lanes, passes):
    """Cycles from the last element to the status word when `passes` passes run
    and the CRC passes on the last one (or never, for three)."""
    cycles = phase_cycles(geometry, lanes)
    total = cycles["est_first"]
    for index in range(1, passes + 1):
        if index > 1:
            total += cycles["reenc"] + cycles["est_aided"]
        total += cycles["comb"] + cycles["dec"] + cycles["read"]
    if passes < 3:
        total += cycles["read"]
    return total + cycles["send"]


def all_windows():
    for slots in range(1, 25):
        for k in QPP:
            geometry = Geometry(slots, k, 1)
            if geometry.repetitions == 0:
                continue
            for group in range(1, geometry.repetitions + 1):
                yield Geometry(slots, k, group)


def worst_case(lanes):
    worst = None
    for geometry in all_windows():
        value = max(latency(geometry, lanes, passes) for passes in (1, 2, 3))
        if worst is None or value >= worst[0]:
            worst = (value, geometry)
    return worst


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def report(out):
    full = Geometry(24, 1024, 1)
    names = [
        ("est_first", "Estimation, first pass"),
        ("est_aided", "Estimation, decoder-aided pass"),
        ("comb", "Combining and DFT drain"),
        ("dec", "Decoding, 8 x (K + 128 + 10)"),
        ("read", "Read-out, CRC and copy"),
        ("reenc", "Re-encoding"),
        ("send", "Status word"),
    ]
    rows = {lanes: phase_cycles(full, lanes) for lanes in (1, 2, 3)}

    out.write("Phase cycles for S = 24, K = 1,024, G = 1 (estimates)\n\n")
    out.write("%-34s %8s %8s %8s\n" % ("Phase", "L = 1", "L = 2", "L = 3"))
    for key, title in names:
        out.write("%-34s %8d %8d %8d\n" % (title, rows[1][key], rows[2][key], rows[3][key]))

    out.write("\n%-34s %8s %8s %8s\n" % ("Latency to status word", "L = 1", "L = 2", "L = 3"))
    for passes, title in ((1, "CRC passes on pass 1"), (2, "CRC passes on pass 2"),
                          (3, "Three passes")):
        values = [latency(full, lanes, passes) for lanes in (1, 2, 3)]
        out.write("%-34s %8d %8d %8d\n" % (title, *values))

    aided = [rows[lanes]["est_aided"] + rows[lanes]["comb"] + rows[lanes]["dec"]
             + rows[lanes]["read"] + rows[lanes]["reenc"] for lanes in (1, 2, 3)]
    out.write("%-34s %8d %8d %8d\n" % ("Decoder-aided pass", *aided))

    worst = {lanes: worst_case(lanes) for lanes in (1, 2, 3)}
    out.write("%-34s %8d %8d %8d\n" % ("Worst case, all windows",
                                         *(worst[lanes][0] for lanes in (1, 2, 3))))
    out.write("%-34s %7.1f%% %7.1f%% %7.1f%%\n" % (
        "Margin to 48,000",
        *(100.0 * (1 - worst[lanes][0] / LATENCY_LIMIT) for lanes in (1, 2, 3))))
    for lanes in (1, 2, 3):
        value, geometry = worst[lanes]
        out.write("L = %d worst window: S = %d, K = %d, G = %d\n"
                  % (lanes, geometry.slots, geometry.k, geometry.group))
    return worst


def main():
    parser = argparse.ArgumentParser(description="Cycle estimate of the pusch block.")
    parser.add_argument("--check", action="store_true",
                        help="fail unless the chosen L keeps a 10% margin to 48,000 cycles")
    args = parser.parse_args()
    worst = report(sys.stdout)
    if args.check and worst[CHOSEN_LANES][0] > (1 - MARGIN) * LATENCY_LIMIT:
        sys.exit("latency margin below 10%% at L = %d" % CHOSEN_LANES)


if __name__ == "__main__":
    main()
