# ============================================================================
# gate_sim.py
# Kit cell models and netlist preparation for gate simulation
# ============================================================================

import glob
import os
import re
import subprocess
import sys
import time

MODEL_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

def kit_models():
    """The ASAP7 behavioural models, read where the platform installs them."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = []
    for group in MODEL_GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            raise CheckError(f"expected one {group} model file in {folder}, found {len(found)}")
        files += found

    # dff.v is left out: it redefines the DFFHQN flops for Verilator.
    empty = os.path.join(folder, "empty.v")
    if not os.path.isfile(empty):
        raise CheckError(f"no {empty}")
    return files + [empty]


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

FLAVOUR = re.compile(r"\b(\w+?)_ASAP7_75t_(?:L|SL)\b")


def rvt_copy(netlist, out_dir):
    """Copy a netlist with every cell named by its RVT model.

    The kit ships behavioural models for RVT only. The LVT and SLVT cells
    share their function, so their instances are renamed in the copy.
    """
    if not os.path.isfile(netlist):
        raise CheckError(f"no netlist {netlist}")
    os.makedirs(out_dir, exist_ok=True)
    base = os.path.basename(netlist)
    stem = os.path.basename(os.path.dirname(os.path.abspath(netlist)))
    copy = os.path.join(out_dir, f"{stem}_{base}")
    with open(netlist) as source, open(copy, "w") as target:
        for line in source:
            target.write(FLAVOUR.sub(r"\1_ASAP7_75t_R", line))
    return copy


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run(command, log_path):
    """Run one tool with its output in a log, and return (exit code, seconds, text)."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    with open(log_path) as log:
        text = log.read()
    return code, time.monotonic() - start, text
