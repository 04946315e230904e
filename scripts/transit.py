#!/usr/bin/env python3
# ============================================================================
# transit.py
# Register stages between port registers and partitions
# ============================================================================
"""Count register stages between the top port registers and the partition pins."""

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------

# Only data bits are followed, because the valid and pointer paths loop
# through the controllers. A partition input adds one stage for the pin
# register of the partition boundary. Port registers are every register of
# the two port units, skid registers included.

LIMIT             = 5
TOP               = "chubut_dm"
PARTITION         = "dm_partition"
BLACK_BOXES       = (PARTITION, "dm_clock_gate")
PORT_UNITS        = ("u_north_port.", "u_south_port.")
INPUT_DATA        = ("pl_in_data", "amp_in_data")
PARTITION_INPUTS  = ("idx_data", "dseq_data")
PARTITION_OUTPUTS = ("seq_data", "didx_data")
RTL_FOLDERS       = ("rtl/common", "rtl/partition", "rtl/top")
SELF_TEST_PATCH   = "tests/cases/transit_extra_stages.patch"

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def kit_libraries():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_SEQ_LVT_SS_*.lib")))
    libraries += glob.glob(os.path.join(platform, "lib", "NLDM", "fakeram_256x64.lib"))
    if len(libraries) < 2:
        raise CheckError(f"ASAP7 Liberty files not found under {platform}")
    return libraries


def read_design(rtl_root, work):
    """Elaborate the top with Yosys and return its flattened module."""
    sources = []
    for folder in RTL_FOLDERS:
        sources += sorted(glob.glob(os.path.join(rtl_root, folder, "*.sv")))
    if not sources:
        raise CheckError(f"no RTL under {rtl_root}")

    # Kit cells inside the black boxes still need a declaration.
    netlist = os.path.join(work, TOP + ".json")
    commands = [f"read_liberty -lib {library}" for library in kit_libraries()]
    boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
    commands += [
        f"read_slang --ignore-assertions --top {TOP} {boxes} " + " ".join(sources),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "opt_clean",
        "memory_map",
        "techmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    log = os.path.join(work, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("Yosys failed:\n" + (result.stdout + result.stderr)[-2000:])

    with open(netlist) as handle:
        return json.load(handle)["modules"][TOP]


# ----------------------------------------------------------------------------
# Bit graph
# ----------------------------------------------------------------------------

def is_register(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DFFSR", "$_DLATCH"))


class Graph:
    """Single-bit connectivity of the flattened top."""

    def __init__(self, module):
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.bit_name or name[0] != "$"):
                    width = len(net["bits"])
                    self.bit_name[bit] = name if width == 1 else f"{name}[{index}]"

        self.port_bits = {name: port["bits"] for name, port in module["ports"].items()}
        self.fanout = {}            # bit -> output bits of combinational cells
        self.register_at = {}       # D bit -> register names
        self.register_q = {}        # register name -> Q bit
        self.pins_at = {}           # bit -> partition input pins
        self.pin_sources = {}       # (instance, port) -> output bits of a partition

        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if is_register(kind):
                name = self.bit_name.get(connections["Q"][0], cell_name)
                self.register_q[name] = connections["Q"][0]
                self.register_at.setdefault(connections["D"][0], []).append(name)
            elif kind == PARTITION:
                instance = cell_name.lstrip("\\")
                for port, bits in connections.items():
                    if port in PARTITION_INPUTS:
                        for bit in bits:
                            self.pins_at.setdefault(bit, []).append((instance, port))
                    elif port in PARTITION_OUTPUTS:
                        self.pin_sources[(instance, port)] = [b for b in bits if isinstance(b, int)]
            elif kind.startswith("$_"):
                directions = {port: ("output" if port == "Y" else "input") for port in connections}
                outputs = [b for port, bits in connections.items()
                           if directions[port] == "output" for b in bits if isinstance(b, int)]
                for port, bits in connections.items():
                    if directions[port] == "input":
                        for bit in bits:
                            if isinstance(bit, int):
                                self.fanout.setdefault(bit, []).extend(outputs)

    def cone(self, start_bits):
        """Registers and partition pins reached through logic alone."""
        seen = set()
        stack = [b for b in start_bits if isinstance(b, int)]
        registers = set()
        pins = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            registers.update(self.register_at.get(bit, ()))
            pins.update(self.pins_at.get(bit, ()))
            stack.extend(self.fanout.get(bit, ()))
        return registers, pins


def is_port_register(name):
    return name.lstrip("\\").startswith(PORT_UNITS)


# ----------------------------------------------------------------------------
# Stage counts
# ----------------------------------------------------------------------------

class Counter:
    """Shortest and longest register paths, memoised per register."""

    def __init__(self, graph):
        self.graph = graph
        self.successors = {}

    def step(self, register):
        if register not in self.successors:
            self.successors[register] = self.graph.cone([self.graph.register_q[register]])
        return self.successors[register]

    def to_pins(self, register, memo, active):
        """Per pin group, (shortest, longest) count of registers after this one."""
        if register in memo:
            return memo[register]
        if register in active:
            raise CheckError(f"data loop through {register}: stages cannot be counted")
        active.add(register)
        registers, pins = self.step(register)
        result = {}
        for instance, port in pins:
            merge(result, f"{instance}.{port}", (0, 0))
        for successor in registers:
            if successor == register or is_port_register(successor):
                continue
            for group, (shortest, longest) in self.to_pins(successor, memo, active).items():
                merge(result, group, (shortest + 1, longest + 1))
        active.discard(register)
        memo[register] = result
        return result

    def to_port(self, register, memo, active):
        """(shortest, longest) count of registers up to and including a port register."""
        if is_port_register(register):
            return (1, 1)
        if register in memo:
            return memo[register]
        if register in active:
            raise CheckError(f"data loop through {register}: stages cannot be counted")
        active.add(register)
        registers, _ = self.step(register)
        result = None
        for successor in registers:
            if successor == register:
                continue
            reached = self.to_port(successor, memo, active)
            if reached is not None:
                candidate = (reached[0] + 1, reached[1] + 1)
                result = candidate if result is None else (min(result[0], candidate[0]),
                                                           max(result[1], candidate[1]))
        active.discard(register)
        memo[register] = result
        return result


def merge(table, key, value):
    if key in table:
        table[key] = (min(table[key][0], value[0]), max(table[key][1], value[1]))
    else:
        table[key] = value


def count_stages(module):
    graph = Graph(module)
    counter = Counter(graph)
    rows = []

    # Port registers to partition input registers
    for source in INPUT_DATA:
        first, pins = graph.cone(graph.port_bits[source])
        if pins:
            raise CheckError(f"{source} reaches a partition pin without a register")
        strays = sorted(r for r in first if not is_port_register(r))
        if strays:
            raise CheckError(f"{source} is first registered outside the port units: {strays[0]}")
        reached = {}
        memo = {}
        for register in first:
            for group, value in counter.to_pins(register, memo, set()).items():
                merge(reached, group, value)
        for group in sorted(reached):
            shortest, longest = reached[group]
            rows.append((f"{source} -> {group}", shortest + 1, longest + 1))

    # Partition output registers to port registers
    memo = {}
    for (instance, port), bits in sorted(graph.pin_sources.items()):
        first, pins = graph.cone(bits)
        if pins:
            raise CheckError(f"{instance}.{port} reaches a partition pin without a register")
        reached = None
        for register in first:
            value = counter.to_port(register, memo, set())
            if value is not None:
                reached = value if reached is None else (min(reached[0], value[0]),
                                                         max(reached[1], value[1]))
        if reached is None:
            raise CheckError(f"{instance}.{port} reaches no port register")
        rows.append((f"{instance}.{port} -> port register", reached[0], reached[1]))

    expected = 8 * (len(INPUT_DATA) + len(PARTITION_OUTPUTS))
    if len(rows) != expected:
        raise CheckError(f"{len(rows)} transit paths found, {expected} expected")
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def check(rtl_root, work):
    rows = count_stages(read_design(rtl_root, work))
    width = max(len(path) for path, _, _ in rows)
    print(f"{'path':<{width}}  shortest  longest  limit")
    over = 0
    for path, shortest, longest in rows:
        mark = "" if longest <= LIMIT else "  OVER"
        over += longest > LIMIT
        print(f"{path:<{width}}  {shortest:>8}  {longest:>7}  {LIMIT:>5}{mark}")
    worst = max(longest for _, _, longest in rows)
    print(f"FIGURE transit_cycles {worst}")
    if over:
        print(f"transit: {over} paths over {LIMIT} cycles")
        return 1
    print(f"transit: all {len(rows)} paths within {LIMIT} cycles")
    return 0


def self_test(work):
    """The design with two extra hub stages must fail."""
    copy = os.path.join(work, "patched")
    shutil.rmtree(copy, ignore_errors=True)
    for folder in RTL_FOLDERS:
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder))
    result = subprocess.run(["patch", "-p1", "-s", "-d", copy, "-i", os.path.join(ROOT, SELF_TEST_PATCH)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("the self-test patch does not apply:\n" + result.stdout + result.stderr)
    status = check(copy, work)
    if status == 1:
        print("self-test: the design with two extra stages fails, as it must")
        return 0
    print("self-test: the design with two extra stages passes, so the check is broken")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true",
                        help="check that two added stages make the check fail")
    parser.add_argument("--keep", metavar="FOLDER",
                        help="keep the Yosys netlist and log in this folder")
    arguments = parser.parse_args()

    try:
        if arguments.keep:
            os.makedirs(arguments.keep, exist_ok=True)
            work = arguments.keep
            return self_test(work) if arguments.self_test else check(ROOT, work)
        with tempfile.TemporaryDirectory(prefix="transit.", dir="/tmp") as work:
            return self_test(work) if arguments.self_test else check(ROOT, work)
    except CheckError as error:
        print(f"transit: cannot check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
