#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py
# Four-state reset simulation of xlu_top in Icarus
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, fail, kit_models, run, rvt_copy

BENCH = "tb/gate/xlu_reset_xcheck_tb.sv"
BENCH_TOP = "xlu_reset_xcheck_tb"
RTL_CLOCK_GATE = "tb/cells/ICGx3_ASAP7_75t_R.v"


def main():
    parser = argparse.ArgumentParser(
        description="Check that no control output of xlu_top is X or Z after reset.")
    parser.add_argument("--top", default="build/xlu_top/1_synth.v", help="top netlist")
    parser.add_argument("--tile", default="build/xlu_tile/1_synth.v", help="tile netlist")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--out", default="build/reset_xcheck", help="work folder")
    parser.add_argument("--define", action="append", default=[], help="bench define")
    parser.add_argument("plusargs", nargs="*", help="bench plusargs (reset_ns=, pclk_phase_ps=)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)

    # Sources
    if args.rtl:
        with open("design.json") as handle:
            design = json.load(handle)
        sources = [RTL_CLOCK_GATE] + design["files"]
    else:
        sources = [rvt_copy(args.top, args.out), rvt_copy(args.tile, args.out)] + kit_models()

    # Compile
    image = os.path.join(args.out, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP]
    command += [f"-D{name}" for name in args.define]
    command += [BENCH] + sources
    code, seconds, text = run(command, os.path.join(args.out, "compile.log"))
    errors = [line for line in text.splitlines() if "error" in line.lower()]
    if code != 0 or not os.path.isfile(image):
        what = "RTL" if args.rtl else "netlists"
        for line in errors[:10]:
            print(line, file=sys.stderr)
        fail(f"Icarus cannot compile the {what} (exit {code}, {len(errors)} errors), "
             f"see {args.out}/compile.log")
    print(f"compiled in {seconds:.0f} s")

    # Simulate
    command = ["vvp", "-n", image] + [f"+{value.lstrip('+')}" for value in args.plusargs]
    code, seconds, text = run(command, os.path.join(args.out, "simulate.log"))
    lines = [line for line in text.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    print(f"simulated in {seconds:.0f} s")

    verdict = [line for line in lines if re.match(r"XCHECK (PASS|FAIL)", line)]
    if code != 0 or not verdict:
        fail(f"simulation ended without a verdict (exit {code}), see {args.out}/simulate.log")
    if verdict[-1] != "XCHECK PASS":
        fail(f"unknown control outputs after reset: {verdict[-1]}")
    print("PASS: every control output of xlu_top is 0 or 1 after reset")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
