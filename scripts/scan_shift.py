#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Traces and shifts every scan chain of chubut_dm
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 10.0
PATTERN_BITS = 64


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"netlist syntax: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, module):
        """Returns the bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            radix, digits = value[0].lower(), value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
            digits = digits.rjust(int(width), "0")[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = self.name(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_netlist(path, modules):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    with open(path) as handle:
        reader = Reader(tokens_of(handle.read()))
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.name(reader.take()))
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                token = reader.take()
                if token != ",":
                    module.ports.append(reader.name(token))
            reader.take(")")
        reader.take(";")
        while True:
            keyword = reader.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.name(reader.take())
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                module.assigns.append((left, right))
            elif keyword in ("parameter", "localparam", "specify", "initial", "always"):
                raise Failure(f"{path}: module {module.name} is not a structural netlist ({keyword})")
            else:
                cell = reader.name(keyword)
                if reader.peek() == "#":
                    raise Failure(f"{path}: parameterized instance of {cell}")
                instance = reader.name(reader.take())
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.name(reader.take())
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, instance, pins))
        modules[module.name] = module


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.parts = []
        self.end = None


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.instances = {}
        self.partitions = {}
        self.drivers = {}

    def load_index(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        index = {}
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    if width == 1 and pin not in self.port_ranges(cell):
                        name = pin
                    else:
                        name = f"{pin}[{self.bit_index(cell, pin, position, width)}]"
                    index.setdefault(net, []).append((cell, instance, name))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                index.setdefault(source, []).append(("assign", target, "in"))
        self.loads[module.name] = index
        return index

    def port_ranges(self, cell):
        return self.modules[cell].ranges if cell in self.modules else {}

    def bit_index(self, cell, pin, position, width):
        ranges = self.port_ranges(cell)
        if pin in ranges:
            msb, lsb = ranges[pin]
            return msb - position if msb >= lsb else msb + position
        return width - 1 - position

    def next_stops(self, module, net):
        """Scan elements reached from a net through buffers and inverters."""
        index = self.load_index(module)
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if module.directions.get(current.split("[")[0]) == "output":
                stops.append(("port", current, inverted))
            for cell, instance, pin in index.get(current, []):
                if cell == "assign":
                    pending.append((instance, inverted))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", (cell, instance), inverted))
                elif LATCH.match(cell) and pin == "D":
                    pending += [(bit, inverted) for bit in self.output_of(module, instance, "Q")]
                elif BUFFER.match(cell) and pin == "A":
                    pending += [(bit, inverted) for bit in self.output_of(module, instance, "Y")]
                elif INVERTER.match(cell) and pin == "A":
                    pending += [(bit, 1 - inverted) for bit in self.output_of(module, instance, "Y")]
                elif AND_GATE.match(cell) and pin in ("A", "B"):
                    # A chain's last gate passes it only while scan_en is 1.
                    other = self.output_of(module, instance, "B" if pin == "A" else "A")
                    if other and self.holds_scan_enable(module, other[0]):
                        pending += [(bit, inverted) for bit in self.output_of(module, instance, "Y")]
                elif cell in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (cell, instance, pin), inverted))
        return stops

    def holds_scan_enable(self, module, net):
        """True where a net is the scan_en port, directly or through buffers."""
        for _ in range(16):
            if net == "scan_en":
                return True
            driver = self.driver_index(module).get(net)
            if driver is None or not BUFFER.match(driver[0]):
                return False
            inputs = self.output_of(module, driver[1], "A")
            if not inputs:
                return False
            net = inputs[0]
        return False

    def driver_index(self, module):
        if module.name not in self.drivers:
            index = {}
            for cell, instance, pins in module.instances:
                for bit in pins.get("Y", []):
                    index[bit] = (cell, instance)
            self.drivers[module.name] = index
        return self.drivers[module.name]

    def output_of(self, module, instance, pin):
        return self.instance_pins(module, instance)[1].get(pin, [])

    def instance_pins(self, module, instance):
        if module.name not in self.instances:
            self.instances[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}
        return self.instances[module.name][instance]

    def trace(self, module, start):
        """Follows one chain from an input port bit to an output port bit."""
        chain = Chain()
        net = start
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if not stops:
                raise Failure(f"is broken: net {net} after {self.describe(chain, start)} "
                              f"reaches no scan flop, block or output")

            # A port register's output feeds its port and the next scan input,
            # so a port ends the chain only where no scan input follows.
            scan_stops = [stop for stop in stops if stop[0] != "port"]
            if scan_stops:
                stops = scan_stops
            else:
                ends = [stop for stop in stops if stop[1].startswith("scan_out")]
                if len(ends) == 1:
                    stops = ends
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise Failure(f"forks: net {net} after {self.describe(chain, start)} reaches {names}")
            kind, what, inverted = stops[0]
            chain.inversions += inverted
            if kind == "port":
                chain.end = what
                return chain
            if kind == "flop":
                cell, instance = what
                if instance in visited:
                    raise Failure(f"loops back to {instance} after {self.describe(chain, start)}")
                visited.add(instance)
                chain.flops.append(instance)
                chain.inversions += 1
                outputs = self.instance_pins(module, instance)[1].get("QN", [])
                if len(outputs) != 1:
                    raise Failure(f"scan flop {instance} has no QN net")
                net = outputs[0]
                continue
            cell, instance, pin = what
            try:
                inner = self.partition_chain(cell, pin)
            except Failure as failure:
                raise Failure(f"enters {instance} at {pin} and {failure}")
            chain.parts.append((instance, len(inner.flops)))
            chain.flops += [f"{instance}/{flop}" for flop in inner.flops]
            chain.inversions += inner.inversions
            outputs = self.instance_pins(module, instance)[1]
            bit = self.out_bit(cell, inner.end, outputs)
            if bit is None:
                raise Failure(f"{instance}/{inner.end} is left open")
            net = bit

    def out_bit(self, cell, port_bit, pins):
        match = re.match(r"(\w+)(?:\[(\d+)\])?$", port_bit)
        name, bit = match.group(1), match.group(2)
        bits = pins.get(name)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        msb, lsb = self.modules[cell].ranges.get(name, (len(bits) - 1, 0))
        position = msb - int(bit) if msb >= lsb else int(bit) - msb
        return bits[position]

    def partition_chain(self, cell, pin):
        key = (cell, pin)
        if key not in self.partitions:
            self.partitions[key] = self.trace(self.modules[cell], pin)
        return self.partitions[key]

    def describe(self, chain, start):
        if not chain.flops:
            return f"port {start}"
        return f"{len(chain.flops)} flops (last {chain.flops[-1]})"

    def scan_flops(self, module):
        count = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
        return count


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def write_testbench(path, module, chains, patterns, cycles):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
    ]
    for port in inputs + outputs:
        kind = "reg " if port in inputs else "wire"
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  {kind} {width}{port};")
    lines += [
        "",
        f"  chubut_dm dut (",
        ",\n".join(f"    .{port}({port})" for port in inputs + outputs),
        "  );",
        "",
        "  integer cycle;",
        "  integer errors [0:15];",
        "  integer first  [0:15];",
        f"  reg [{cycles - 1}:0] pattern [0:15];",
        "  integer length [0:15];",
        "  integer parity [0:15];",
        "",
        "  initial begin",
    ]
    for port in inputs:
        lines.append(f"    {port} = 0;")
    for port, value in (("scan_en", 1), ("test_mode", 1), ("core_rst_n", 1), ("axi_rst_n", 1), ("clk", 0)):
        if port not in inputs:
            raise Failure(f"{module.name} has no input {port}")
        lines.append(f"    {port} = 1'b{value};")
    for number in range(16):
        chain = chains.get(number)
        lines.append(f"    pattern[{number}] = {cycles}'h{patterns[number]:0{(cycles + 3) // 4}x};")
        lines.append(f"    length[{number}] = {len(chain.flops) if chain else -1};")
        lines.append(f"    parity[{number}] = {chain.inversions % 2 if chain else 0};")
        lines.append(f"    errors[{number}] = 0;")
        lines.append(f"    first[{number}] = -1;")
    lines += [
        "  end",
        "",
        f"  always #{PERIOD_NS / 2} clk = !clk;",
        "",
        "  // Before edge n the chain output holds the bit driven before edge n - length.",
        "  initial begin",
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      if (cycle > 0) @(negedge clk);",
        "      for (integer number = 0; number < 16; number = number + 1) begin",
        "        if (length[number] >= 0 && cycle >= length[number]) begin",
        "          if (scan_out[number] !== (pattern[number][cycle - length[number]] ^ (parity[number] != 0))) begin",
        "            if (errors[number] == 0) first[number] = cycle;",
        "            errors[number] = errors[number] + 1;",
        "          end",
        "        end",
        "        scan_in[number] = pattern[number][cycle];",
        "      end",
        "    end",
        "    for (integer number = 0; number < 16; number = number + 1) begin",
        "      if (length[number] >= 0)",
        "        $display(\"SHIFT %0d length %0d errors %0d first %0d\", number, length[number], errors[number], first[number]);",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(arguments, module, chains):
    work = arguments.work
    cycles = max(len(chain.flops) for chain in chains.values()) + PATTERN_BITS
    generator = random.Random(7)
    patterns = [generator.getrandbits(cycles) for _ in range(16)]
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, module, chains, patterns, cycles)

    cells = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    models = sorted(os.path.join(cells, name) for name in os.listdir(cells)
                    if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name)) if os.path.isdir(cells) else []
    if not models:
        raise Failure(f"no kit cell models in {cells}")

    # The kit has models for RVT cells only. Every flavour has the same
    # function, so the netlist cells are renamed to RVT for simulation.
    sources = []
    for netlist in arguments.netlist:
        target = os.path.join(work, "rvt_" + os.path.basename(netlist))
        with open(netlist) as source, open(target, "w") as handle:
            handle.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", source.read()))
        sources.append(target)
    memory = os.path.join(ROOT, "tb/models/fakeram_256x64.v")
    sources += models + [os.path.join(cells, "empty.v"), memory, testbench]

    binary = os.path.join(work, "scan_shift.vvp")
    try:
        build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                               capture_output=True, text=True)
    except OSError as error:
        raise Failure(f"Icarus cannot be started: {error}")
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        raise Failure(f"Icarus does not build the shift testbench (see {build_log})")

    # Icarus 12 leaves the delayed signals of the kit's timing checks
    # undriven, so no kit flop ever switches. Icarus 13 drives them.
    if "will not be driven" in build.stdout + build.stderr:
        raise Failure(f"this Icarus leaves the kit flops' delayed clock undriven (see {build_log})")

    log = os.path.join(work, "shift.log")
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the shift simulation ran past {arguments.timeout} s")
    except OSError as error:
        raise Failure(f"vvp cannot be started: {error}")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        raise Failure(f"the shift simulation ended without its result (see {log})")
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) length (-?\d+) errors (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if set(results) != set(chains):
        raise Failure(f"the shift simulation reported chains {sorted(results)}, expected {sorted(chains)}")
    return results, cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace and shift the scan chains of chubut_dm")
    parser.add_argument("--netlist", nargs="+", required=True, help="top netlist, then the partition netlist")
    parser.add_argument("--top", default="chubut_dm")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    modules = {}
    try:
        for netlist in arguments.netlist:
            read_netlist(netlist, modules)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("SCAN SHIFT FAIL (did not run)")
        return 1

    top = modules[arguments.top]
    tracer = Tracer(modules, top)
    chains = {}
    failures = 0

    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  route")
    for number in range(arguments.chains):
        start = f"scan_in[{number}]"
        try:
            chain = tracer.trace(top, start)
            if chain.end != f"scan_out[{number}]":
                raise Failure(f"ends at {chain.end}")
            if not chain.flops:
                raise Failure("holds no scan flop")
        except Failure as failure:
            print(f"{number:>5}  {'-':>6}  {'-':>10}  FAIL: chain {number} {failure}")
            failures += 1
            continue
        chains[number] = chain
        route = " + ".join([f"spine {len(chain.flops) - sum(size for _, size in chain.parts)}"] +
                           [f"{instance} {size}" for instance, size in chain.parts])
        print(f"{number:>5}  {len(chain.flops):>6}  {chain.inversions:>10}  {route}")

    total = tracer.scan_flops(top)
    chained = sum(len(chain.flops) for chain in chains.values())
    print(f"scan flops in the design {total}, on traced chains {chained}")
    if len(chains) == arguments.chains and chained != total:
        print(f"FAIL: {total - chained} scan flops are on no chain")
        failures += 1

    passing = 0
    if chains:
        try:
            results, cycles = simulate(arguments, top, chains)
            print(f"shifted {cycles} cycles at {PERIOD_NS:.0f} ns with scan_en and test_mode at 1")
            for number, (errors, first) in sorted(results.items()):
                if errors:
                    print(f"FAIL: chain {number} delivers {errors} wrong bits, first before edge {first}")
                    failures += 1
                else:
                    passing += 1
        except Failure as failure:
            print(f"FAIL: {failure}")
            failures += 1
    else:
        print("FAIL: no chain was traced, so nothing was shifted")
        failures += 1

    print(f"FIGURE scan_chains_passing {passing}")
    if failures or passing != arguments.chains:
        print(f"SCAN SHIFT FAIL ({passing} of {arguments.chains} chains pass, {failures} failures)")
        return 1
    print(f"SCAN SHIFT PASS ({passing} chains, longest {max(len(c.flops) for c in chains.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
