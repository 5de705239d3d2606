#!/usr/bin/env python3
# ==============================================================================
# group_count.py    Flip-flops per shift group from a synthesized netlist
# ==============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

GROUPS = 4

KIT_FLOP  = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
KIT_LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_\w+$")
KIT_GATE  = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
KIT_CHAIN = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7_75t_\w+$")

GENERIC_FLOP  = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_\w+_$")
GENERIC_LATCH = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_\w+_$")

CORE_ROOT   = re.compile(r"^u_test\.g_group\[(\d)\]\.u_core_mux\.u_cell$")
FABRIC_ROOT = "u_test.u_fabric_mux.u_cell"
SHIFT_ROOT  = re.compile(r"^u_test\.g_group\[(\d)\]\.u_shift_buffer\.u_cell$")


def fail(message):
    print(f"group-count: FAIL {message}")
    sys.exit(1)


# ==============================================================================
# Netlist through Yosys
# ==============================================================================

def kit_libraries(flow_home):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    if not os.path.isdir(folder):
        fail(f"kit library folder {folder} not found (set FLOW_HOME)")
    pattern = re.compile(r"^asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_TT_nldm_\d+\.lib(\.gz)?$")
    libraries = sorted(os.path.join(folder, name) for name in os.listdir(folder) if pattern.match(name))
    libraries += [os.path.join(folder, f"{name}.lib") for name in ("fakeram7_256x256", "fakeram_256x64")]
    for path in libraries:
        if not os.path.isfile(path):
            fail(f"kit library {path} not found")
    if len(libraries) < 17:
        fail(f"found {len(libraries) - 2} kit libraries under {folder}, expected 15")
    return libraries


def yosys_json(arguments, work):
    os.makedirs(work, exist_ok=True)
    design = json.load(open(arguments.design))
    libraries = " ".join(f"read_liberty -lib {path};" for path in kit_libraries(arguments.flow_home))
    output = os.path.join(work, "netlist.json")

    if arguments.netlist:
        if not os.path.isfile(arguments.netlist):
            fail(f"netlist {arguments.netlist} not found")
        script = f"{libraries} read_verilog {arguments.netlist}; hierarchy -top {design['top']}; "
    else:
        root = os.path.dirname(os.path.abspath(arguments.design))
        files = " ".join(os.path.join(root, path) for path in design["files"])
        script = (f"{libraries} read_slang --top {design['top']} {files}; "
                  f"synth -top {design['top']} -flatten; ")
    script += f"write_json {output}"

    log_path = os.path.join(work, "yosys.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except FileNotFoundError:
            fail("yosys is not installed")
        except subprocess.TimeoutExpired:
            fail(f"yosys timed out after {arguments.timeout} s (log {log_path})")
    if result.returncode != 0:
        sys.stdout.writelines(open(log_path).readlines()[-20:])
        fail(f"yosys exited with {result.returncode} (log {log_path})")
    return output


# ==============================================================================
# Clock tracing
# ==============================================================================

class Netlist:
    def __init__(self, path, top):
        modules = json.load(open(path))["modules"]
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.roots = {}

        for port, body in module["ports"].items():
            if body["direction"] == "input":
                for bit in body["bits"]:
                    self.driver[bit] = ("port", port)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.driver[bit] = ("cell", name)
        # A register's bit carries the names of every port it reaches. The name
        # of the register itself (a unit's *_q) is preferred.
        for name, body in module["netnames"].items():
            if body.get("hide_name"):
                continue
            rank = 0 if re.search(r"\.\w*_q(\.|$)", name) else 1 if "." in name else 2
            for index, bit in enumerate(body["bits"]):
                named = f"{name}[{index}]" if len(body["bits"]) > 1 else name
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, named)
        self.names = {bit: named for bit, (rank, named) in self.names.items()}

    def single_bit(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            fail(f"cell {cell_name} has no single-bit pin {pin}")
        return bits[0]

    # Root of a clock bit: ("group", g, domain), ("test", what) or a failure
    def root(self, bit, seen=()):
        if bit in self.roots:
            return self.roots[bit]
        if isinstance(bit, str):
            fail(f"clock bit is the constant {bit!r}")
        if bit not in self.driver:
            fail(f"clock net {self.names.get(bit, bit)} has no driver")
        if bit in seen:
            fail(f"clock net {self.names.get(bit, bit)} lies on a loop")

        kind, name = self.driver[bit]
        if kind == "port":
            if name != "test_clk":
                fail(f"a clock comes straight from port {name}, not through a group root mux")
            found = ("test", "port test_clk")
        else:
            master = self.cells[name]["type"]
            core = CORE_ROOT.match(name)
            if core:
                found = ("group", int(core.group(1)), "core")
            elif name == FABRIC_ROOT:
                found = ("group", 1, "fabric")
            elif SHIFT_ROOT.match(name):
                found = ("test", name)
            elif KIT_GATE.match(master):
                found = self.root(self.single_bit(name, "CLK"), seen + (bit,))
            elif KIT_CHAIN.match(master) or master in ("$_BUF_", "$_NOT_"):
                found = self.root(self.single_bit(name, "A"), seen + (bit,))
            else:
                fail(f"clock net {self.names.get(bit, bit)} is driven by {name} ({master}), "
                     f"which is neither a root mux, a clock gate nor a buffer")
        self.roots[bit] = found
        return found

    # Register name of a flop: its instance name, or the name of its output net
    def register(self, name, cell):
        if not name.startswith("$"):
            return re.sub(r"\$_\w+_$", "", name)
        for pin in ("Q", "QN"):
            for bit in cell["connections"].get(pin, []):
                if bit in self.names:
                    return self.names[bit]
        return name


def unit_of(register):
    parts = register.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


# Register array name without its bit and entry indices
def register_group(register):
    return re.sub(r"\[\d+\]", "", register)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count flip-flops per shift group")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate-level netlist of the flow (1_2_yosys.v); RTL if left out")
    parser.add_argument("--json", help="Yosys JSON netlist to read instead of running Yosys")
    parser.add_argument("--work", default="build/groups")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--limit", type=float, default=0.5, help="largest spread in percent")
    parser.add_argument("--registers", action="store_true", help="also list flops per register array")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    path = arguments.json or yosys_json(arguments, arguments.work)
    netlist = Netlist(path, design["top"])

    # Trace every flip-flop's clock
    groups = collections.Counter()
    fabric = 0
    units = collections.defaultdict(collections.Counter)
    arrays = collections.defaultdict(collections.Counter)
    test_registers = []
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if KIT_LATCH.match(kind) or GENERIC_LATCH.match(kind):
            fail(f"latch {name} ({kind}) cannot be placed in a scan group")
        if KIT_FLOP.match(kind):
            clock_pin = "CLK"
        elif GENERIC_FLOP.match(kind):
            clock_pin = "C"
        elif kind.startswith("$") and re.search(r"dff|dlatch|mem|^\$_?sr", kind, re.IGNORECASE):
            fail(f"cell {name} ({kind}) is an unmapped storage cell")
        else:
            continue
        found = netlist.root(netlist.single_bit(name, clock_pin))
        register = netlist.register(name, cell)
        if found[0] == "test":
            test_registers.append(register)
            continue
        group = found[1]
        groups[group] += 1
        fabric += found[2] == "fabric"
        units[unit_of(register)][group] += 1
        arrays[register_group(register)][group] += 1

    total = sum(groups.values())
    if total == 0:
        fail("no flip-flop traced to a group root mux")
    for group in range(GROUPS):
        if groups[group] == 0:
            fail(f"group {group} holds no flip-flop")
    if len(test_registers) != 4:
        fail(f"found {len(test_registers)} test clock registers, expected the 4 of the shift clock divider")

    # Tables
    source = arguments.json or arguments.netlist or "RTL, synth -flatten (generic)"
    print(f"group-count: {source}")
    print()
    print("Group  Flops   Share")
    for group in range(GROUPS):
        print(f"{group:<6} {groups[group]:>6,}  {100.0 * groups[group] / total:5.2f}%")
    print(f"{'Total':<6} {total:>6,}")
    print(f"Fabric-domain flops in group 1: {fabric}")
    print(f"Test clock registers left out: {len(test_registers)}")
    print()

    print("Unit           " + "".join(f"{'G' + str(group):>8}" for group in range(GROUPS)) + f"{'Total':>8}")
    for unit in sorted(units):
        counts = units[unit]
        print(f"{unit:<15}" + "".join(f"{counts[group]:>8}" for group in range(GROUPS))
              + f"{sum(counts.values()):>8}")
    print()

    if arguments.registers:
        print("Register array" + " " * 50 + "".join(f"{'G' + str(group):>7}" for group in range(GROUPS)))
        for array in sorted(arrays):
            counts = arrays[array]
            print(f"{array:<64}" + "".join(f"{counts[group]:>7}" for group in range(GROUPS)))
        print()

    mean = total / GROUPS
    spread = 100.0 * (max(groups.values()) - min(groups.values())) / mean
    print(f"group-count: spread (max - min) / mean = {spread:.2f}% (limit {arguments.limit}%)")
    if spread > arguments.limit:
        fail(f"spread {spread:.2f}% exceeds {arguments.limit}%")
    print("group-count: PASS")


if __name__ == "__main__":
    main()
