#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every traced chain
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_sim import CheckError, fail, kit_models, run, rvt_copy
from netlist import cell_outputs, read_netlist

BENCH = "tb/gate/xlu_scan_shift_tb.sv"
SCAN_FLOP = re.compile(r"\bSDFHx\d_ASAP7_75t_R\b")
DELAYED_FLOP = "xlu_gate_sdfh"
DELAYED_FLOP_MODEL = "tb/gate/cells/xlu_gate_sdfh.v"
BENCH_TOP = "xlu_scan_shift_tb"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# shift mode ties, resets inactive
PORT_TIES = {
    "clk":       "clk",
    "pclk":      "pclk",
    "rst_n":     "1'b1",
    "presetn":   "1'b1",
    "reset":     "1'b0",
    "scan_en":   "1'b1",
    "test_mode": "1'b1",
    SCAN_IN:     SCAN_IN,
}


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def is_port_bit(bit, port):
    return bit == port or bit.startswith(port + "[")


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF", "DHL", "DLL"))


# ============================================================================
# Connectivity
# ============================================================================

class Nets:
    """Bit-level connectivity of one module, with assigns merged."""

    def __init__(self, module, modules, outputs):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            if len(target) != len(source):
                raise CheckError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                self.union(left, right)

        self.loads = {}
        self.drivers = {}
        self.pin_nets = []
        for index, instance in enumerate(module.instances):
            pins = self.instance_pins(instance, modules, outputs)
            self.pin_nets.append(pins)
            for pin, (net, direction) in pins.items():
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((index, pin))

        self.output_ports = {}
        for port in module.port_order:
            if module.directions.get(port) == "output":
                for bit in module.port_bits(port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # constants stay the root so that a tied net reads as one
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def instance_pins(self, instance, modules, outputs):
        pins = {}
        if instance.master in modules:
            sub = modules[instance.master]
            for pin, bits in instance.connections.items():
                if bits is None:
                    continue
                pin_bits = sub.port_bits(pin)
                if len(pin_bits) != len(bits):
                    raise CheckError(f"{self.module.name}: {instance.name}.{pin} has "
                                     f"{len(bits)} bits for a {len(pin_bits)}-bit port")
                direction = sub.directions.get(pin, "input")
                for pin_bit, bit in zip(pin_bits, bits):
                    pins[pin_bit] = (self.find(bit), direction)
            return pins

        cell = kit_name(instance.master)
        if cell not in outputs:
            raise CheckError(f"{self.module.name}: no kit model for {instance.master} "
                             f"({instance.name})")
        for pin, bits in instance.connections.items():
            if bits is None:
                continue
            if len(bits) != 1:
                raise CheckError(f"{self.module.name}: {instance.name}.{pin} has {len(bits)} bits")
            pins[pin] = (self.find(bits[0]), "output" if pin in outputs[cell] else "input")
        return pins


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.parts = []


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.nets = {}
        self.chains = {}

    def nets_of(self, name):
        if name not in self.nets:
            self.nets[name] = Nets(self.modules[name], self.modules, self.outputs)
        return self.nets[name]

    def successors(self, nets, net, inverted, found, seen):
        """Chain elements fed by a net, through buffers and inverters."""
        if net in seen:
            return
        seen.add(net)
        for bit in nets.output_ports.get(net, []):
            if is_port_bit(bit, SCAN_OUT):
                found.append(("port", bit, None, inverted))
        for index, pin in nets.loads.get(net, []):
            instance = nets.module.instances[index]
            master = instance.master
            if master in self.modules:
                if is_port_bit(pin, SCAN_IN):
                    found.append(("block", index, pin, inverted))
                continue
            cell = kit_name(master)
            if is_scan_flop(master) and pin == "SI":
                found.append(("flop", index, pin, inverted))
            elif cell.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                output = nets.pin_nets[index].get("Y")
                if output is not None:
                    flips = cell.startswith(("INV", "CKINV"))
                    self.successors(nets, output[0], inverted ^ flips, found, seen)

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.chains:
            return self.chains[key]
        nets = self.nets_of(module_name)
        module = nets.module
        chain = Chain(start)
        net = nets.find(start)
        where = start
        visited = set()

        while True:
            found = []
            self.successors(nets, net, False, found, set())
            if not found:
                raise CheckError(f"{module_name} chain from {start} breaks after {where}: "
                                 f"net {net} reaches no SI pin, block scan input or {SCAN_OUT}")
            if len(found) > 1:
                names = ", ".join(self.describe(module, item) for item in found[:4])
                raise CheckError(f"{module_name} chain from {start} forks after {where}: {names}")

            kind, index, pin, inverted = found[0]
            chain.inversions += inverted
            if kind == "port":
                chain.end = index
                break
            if (index, pin) in visited:
                raise CheckError(f"{module_name} chain from {start} loops at "
                                 f"{module.instances[index].name}.{pin}")
            visited.add((index, pin))
            instance = module.instances[index]

            if kind == "flop":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(instance.name)
                output = nets.pin_nets[index].get("QN")
                where = instance.name
                if output is None:
                    raise CheckError(f"{module_name} chain from {start} ends at "
                                     f"{instance.name}, whose QN is open")
                net = output[0]
                continue

            sub = self.trace(instance.master, pin)
            chain.length += sub.length
            chain.inversions += sub.inversions
            chain.parts.append((instance.name, pin, sub))
            output = nets.pin_nets[index].get(sub.end)
            where = f"{instance.name}.{sub.end}"
            if output is None:
                raise CheckError(f"{module_name} chain from {start} ends at open {where}")
            net = output[0]

        self.chains[key] = chain
        return chain

    @staticmethod
    def describe(module, item):
        kind, index, pin, _ = item
        if kind == "port":
            return f"port {index}"
        return f"{module.instances[index].name}.{pin}"


# ============================================================================
# Coverage of the scan flops
# ============================================================================

def coverage(tracer, top_name, chains):
    """Scan flops and block scan inputs that no chain passes through."""
    problems = []
    used_blocks = {}
    for chain in chains:
        for instance_name, pin, _ in chain.parts:
            used_blocks.setdefault(instance_name, set()).add(pin)

    def own_flops(module_name, chain_list):
        module = tracer.modules[module_name]
        on_chain = set()
        for chain in chain_list:
            on_chain.update(chain.flops)
        scan = [instance.name for instance in module.instances if is_scan_flop(instance.master)]
        plain = [instance.name for instance in module.instances
                 if is_flop(instance.master) and not is_scan_flop(instance.master)]
        missing = [name for name in scan if name not in on_chain]
        return len(scan), missing, plain

    report = []
    count, missing, plain = own_flops(top_name, chains)
    report.append((top_name, count, len(missing), len(plain)))
    problems += [f"{top_name}: scan flop {name} is on no chain" for name in missing[:10]]

    top = tracer.modules[top_name]
    for instance in top.instances:
        if instance.master not in tracer.modules:
            continue
        sub = tracer.modules[instance.master]
        pins = set(sub.port_bits(SCAN_IN)) if SCAN_IN in sub.directions else set()
        for pin in sorted(pins - used_blocks.get(instance.name, set())):
            problems.append(f"{top_name}: {instance.name}.{pin} is on no chain")

    for master in sorted({instance.master for instance in top.instances
                          if instance.master in tracer.modules}):
        sub = tracer.modules[master]
        sub_chains = [tracer.trace(master, bit) for bit in sub.port_bits(SCAN_IN)]
        count, missing, plain = own_flops(master, sub_chains)
        report.append((master, count, len(missing), len(plain)))
        problems += [f"{master}: scan flop {name} is on no chain" for name in missing[:10]]
    return report, problems


# ============================================================================
# Bench files
# ============================================================================

def write_bench_files(out_dir, top, chains):
    width = len(chains)
    with open(os.path.join(out_dir, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS     = {width};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(chain.length for chain in chains)};\n\n")
        for name, field in (("chain_length", "length"), ("chain_inverts", "inversions")):
            handle.write(f"function automatic int {name}(input int chain);\n")
            handle.write("  case (chain)\n")
            for index, chain in enumerate(chains):
                value = getattr(chain, field)
                if field == "inversions":
                    value %= 2
                handle.write(f"    {index:3d}: return {value};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n\n")

    connections = []
    for port in top.port_order:
        direction = top.directions.get(port)
        if port == SCAN_OUT:
            connections.append(f"    .{port} ({SCAN_OUT})")
        elif direction == "output":
            connections.append(f"    .{port} ()")
        else:
            connections.append(f"    .{port} ({PORT_TIES.get(port, chr(39) + '0')})")
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as handle:
        handle.write(f"{top.name} dut (\n")
        handle.write(",\n".join(connections))
        handle.write("\n);\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a stitched netlist and shift a pattern through each.")
    parser.add_argument("netlists", nargs="+", help="netlists, the block's own first")
    parser.add_argument("--top", help="top module (default: the module no other instantiates)")
    parser.add_argument("--out", default="build/scan_shift", help="work folder")
    parser.add_argument("--trace-only", action="store_true", help="trace and stop")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    models = kit_models()
    outputs = cell_outputs(models)

    # Netlists
    modules = {}
    for path in args.netlists:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist {path}")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module

    if args.top:
        top_name = args.top
    else:
        used = {instance.master for module in modules.values() for instance in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CheckError(f"cannot tell the top module among {', '.join(roots)}; give --top")
        top_name = roots[0]
    if top_name not in modules:
        raise CheckError(f"no module {top_name}")
    top = modules[top_name]
    for port in (SCAN_IN, SCAN_OUT):
        if port not in top.directions:
            raise CheckError(f"{top_name} has no {port} port")
    if len(top.port_bits(SCAN_IN)) != len(top.port_bits(SCAN_OUT)):
        raise CheckError(f"{top_name}: {SCAN_IN} and {SCAN_OUT} differ in width")

    # Trace
    tracer = Tracer(modules, outputs)
    chains = []
    problems = []
    for bit in reversed(top.port_bits(SCAN_IN)):
        try:
            chain = tracer.trace(top_name, bit)
        except CheckError as error:
            problems.append(str(error))
            continue
        expected_end = bit.replace(SCAN_IN, SCAN_OUT, 1)
        if chain.end != expected_end:
            problems.append(f"{top_name} chain from {bit} ends at {chain.end}, not {expected_end}")
        chains.append(chain)

    report_path = os.path.join(args.out, "chains.rpt")
    with open(report_path, "w") as report:
        report.write(f"{'chain':<14} {'end':<14} {'flops':>6} {'own':>6} {'inverts':>8}  blocks\n")
        for chain in chains:
            blocks = " ".join(f"{name}.{pin}" for name, pin, _ in chain.parts)
            report.write(f"{chain.start:<14} {str(chain.end):<14} {chain.length:6d} "
                         f"{len(chain.flops):6d} {chain.inversions % 2:8d}  {blocks}\n")
        for chain in chains:
            report.write(f"\n{chain.start}\n")
            for name in chain.flops:
                report.write(f"  {name}\n")
    for chain in chains:
        print(f"traced {top_name} {chain.start} -> {chain.end}: {chain.length} flops, "
              f"{'inverting' if chain.inversions % 2 else 'non-inverting'}")

    if not problems:
        flop_report, coverage_problems = coverage(tracer, top_name, chains)
        for name, count, missing, plain in flop_report:
            print(f"{name}: {count} scan flops, {missing} on no chain, {plain} non-scan flops")
        problems += coverage_problems
    if problems:
        for problem in problems:
            print(problem, file=sys.stderr)
        fail(f"{len(problems)} faults in the traced chains, see {report_path}")
    if args.trace_only:
        print("PASS: chains traced (no simulation)")
        return

    # Simulate
    write_bench_files(args.out, top, chains)
    # Scan flops take the project's model with a unit clock-to-output delay,
    # so that no zero-delay race through the clock tree skips a stage.
    sources = []
    for path in args.netlists:
        copy = rvt_copy(path, args.out)
        with open(copy) as netlist:
            text = netlist.read()
        with open(copy, "w") as netlist:
            netlist.write(SCAN_FLOP.sub(DELAYED_FLOP, text))
        sources.append(copy)
    image = os.path.join(args.out, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP, "-I", args.out,
               BENCH, DELAYED_FLOP_MODEL] + sources + models
    code, seconds, text = run(command, os.path.join(args.out, "compile.log"))
    if code != 0 or not os.path.isfile(image):
        for line in [line for line in text.splitlines() if "error" in line.lower()][:10]:
            print(line, file=sys.stderr)
        fail(f"Icarus cannot compile the netlists (exit {code}), see {args.out}/compile.log")
    print(f"compiled in {seconds:.0f} s")

    code, seconds, text = run(["vvp", "-n", image], os.path.join(args.out, "simulate.log"))
    lines = [line for line in text.splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(line)
    print(f"simulated in {seconds:.0f} s")
    verdict = [line for line in lines if re.match(r"SCAN (PASS|FAIL)", line)]
    if code != 0 or not verdict:
        fail(f"simulation ended without a verdict (exit {code}), see {args.out}/simulate.log")
    if verdict[-1] != "SCAN PASS":
        fail(f"scan shift: {verdict[-1]}")
    print(f"PASS: {len(chains)} chains of {top_name} shift with their traced length and polarity")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
