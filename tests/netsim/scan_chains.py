#!/usr/bin/env python3
"""Trace the scan chains of a netlist for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        yield value[1:] if match.lastgroup == "escaped" else value
    if position != len(text):
        raise NetlistError(f"cannot read {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near word {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)
        self.take("endmodule")
        return module

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                break

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        word = self.take()
        if word[0].isdigit():
            width, _, digits = word.partition("'")
            if digits[:1] in ("b", "B") and len(digits) - 1 == int(width):
                return [f"const:{bit}" for bit in digits[1:]]
            return [f"const:{word}"] * (int(width) if digits else 1)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


class Netlist:
    """Connectivity of one module, whose blocks are already traced."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.sinks = defaultdict(list)
        self.driver = {}
        self.pins = {}
        self.masters = {}
        self.flops = []
        self.gates = []
        self.block_instances = []

        for master, name, pins in module.instances:
            connections = {}
            if master in blocks:
                ports = blocks[master].module
                for pin, bits in pins.items():
                    names = ports.bits(pin)
                    if len(names) != len(bits):
                        raise NetlistError(f"{name}.{pin} has {len(bits)} bits, {master} has {len(names)}")
                    connections.update(zip(names, bits))
                self.block_instances.append(name)
                outputs = {pin for pin in connections if ports.directions.get(pin.split("[")[0]) == "output"}
            else:
                connections = {pin: bits[0] for pin, bits in pins.items() if len(bits) == 1}
                outputs = OUTPUT_PINS & set(connections)
                if "SI" in connections and "QN" in connections:
                    self.flops.append(name)
                if master.startswith("ICG"):
                    self.gates.append(name)
            self.pins[name] = connections
            self.masters[name] = master
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.driver:
                        raise NetlistError(f"{net} has two drivers in {module.name}")
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        self.assigned = dict(module.assigns)
        for target, source in module.assigns:
            self.sinks[source].append((None, target))

    def follow(self, net, inverted, seen):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        if net in seen:
            return []
        seen.add(net)
        found = []
        if net.startswith("scan_out[") and self.module.directions.get("scan_out") == "output":
            found.append(("port", net, inverted))
        for name, pin in self.sinks.get(net, []):
            master = self.masters.get(name)
            if name is None:
                found += self.follow(pin, inverted, seen)
            elif master in self.blocks and pin.startswith("scan_in["):
                found.append(("block", (name, pin), inverted))
            elif pin == "SI":
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master):
                found += self.follow(self.pins[name].get("Y", ""), inverted, seen)
            elif pin == "A" and INVERTER.match(master):
                found += self.follow(self.pins[name].get("Y", ""), not inverted, seen)
        return found

    def root(self, net):
        """The port behind a clock or enable net, through buffers and clock gates."""
        inverted = False
        seen = set()
        while net not in self.module.directions:
            if net in seen:
                return None, inverted
            seen.add(net)
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.driver:
                return None, inverted
            name, pin = self.driver[net]
            master = self.masters[name]
            if BUFFER.match(master):
                net = self.pins[name].get("A")
            elif INVERTER.match(master):
                net = self.pins[name].get("A")
                inverted = not inverted
            elif master.startswith("ICG") and pin == "GCLK":
                net = self.pins[name].get("CLK")
            else:
                return None, inverted
        return net, inverted


class Trace:
    def __init__(self, netlist):
        self.name = netlist.module.name
        self.module = netlist.module
        self.chains = {}
        self.faults = []
        self.gates = []

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")


def group_number(instance):
    match = re.search(r"\[(\d+)\]", instance)
    return int(match.group(1)) if match else -1


def trace_module(module, blocks):
    netlist = Netlist(module, blocks)
    trace = Trace(netlist)
    chain_of = {}

    inputs = module.bits("scan_in") if module.directions.get("scan_in") == "input" else []
    outputs = module.bits("scan_out") if module.directions.get("scan_out") == "output" else []
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError(f"{module.name} has {len(inputs)} scan inputs and {len(outputs)} scan outputs")

    for chain in range(len(inputs)):
        net = f"scan_in[{chain}]"
        inverted = False
        length = own = 0
        hops = []
        clocks = set()
        first = last = None
        end = None
        while end is None:
            reached = netlist.follow(net, inverted, set())
            if len(reached) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in reached) or "nothing"
                trace.fault(f"chain {chain} forks or stops after {length} flops at {net}, reaching {where}")
                break
            kind, item, inverted = reached[0]
            if kind == "port":
                end = item
            elif kind == "flop":
                if item in chain_of:
                    trace.fault(f"chain {chain} reaches {item} of chain {chain_of[item]} again")
                    break
                chain_of[item] = chain
                first = first or item
                last = item
                length += 1
                own += 1
                inverted = not inverted
                clocks.add(netlist.root(netlist.pins[item].get("CLK", ""))[0])
                net = netlist.pins[item]["QN"]
            else:
                instance, pin = item
                inner_chain = int(pin[len("scan_in["):-1])
                inner = blocks[netlist.masters[instance]].chains.get(inner_chain)
                if inner is None:
                    trace.fault(f"chain {chain} enters {instance} on its broken chain {inner_chain}")
                    break
                hops.append((instance, inner_chain))
                first = first or f"{instance} .{inner['first']}"
                last = f"{instance} .{inner['last']}"
                length += inner["length"]
                inverted = inverted != inner["inverted"]
                for clock in inner["clocks"]:
                    clocks.add(netlist.root(netlist.pins[instance].get(clock, ""))[0])
                net = netlist.pins[instance].get(f"scan_out[{inner_chain}]", "")
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            trace.fault(f"chain {chain} ends at {end}")
        if hops:
            numbers = [group_number(instance) for instance, _ in hops]
            wanted = sorted(group_number(name) for name in netlist.block_instances)
            if numbers != wanted or any(inner_chain != chain for _, inner_chain in hops):
                trace.fault(f"chain {chain} runs through {hops}, not through chain {chain} of every block in order")
        if len(clocks) != 1 or None in clocks:
            trace.fault(f"chain {chain} is clocked from {sorted(map(str, clocks))}")
        trace.chains[chain] = {
            "length": length,
            "own": own,
            "inverted": inverted,
            "clocks": sorted(clock for clock in clocks if clock),
            "blocks": len(hops),
            "first": first,
            "last": last,
        }

    missed = [name for name in netlist.flops if name not in chain_of]
    if missed:
        trace.fault(f"{len(missed)} scan flops are on no chain, the first is {missed[0]}")

    # Scan enable at every scan flop, clock gate and block, through the
    # buffer and inverter tree that repair builds
    enabled = {}
    pending = [("scan_en", False)]
    while pending:
        net, inverted = pending.pop()
        if net in enabled:
            continue
        enabled[net] = inverted
        for name, pin in netlist.sinks.get(net, []):
            if name is None:
                pending.append((pin, inverted))
            elif pin == "A" and BUFFER.match(netlist.masters[name]):
                pending.append((netlist.pins[name].get("Y", ""), inverted))
            elif pin == "A" and INVERTER.match(netlist.masters[name]):
                pending.append((netlist.pins[name].get("Y", ""), not inverted))
    for kind, names, pin in (("scan flop", netlist.flops, "SE"), ("clock gate", netlist.gates, "SE"),
                             ("block", netlist.block_instances, "scan_en")):
        for name in names:
            if enabled.get(netlist.pins[name].get(pin)) is not False:
                trace.fault(f"{kind} {name} takes {pin} from {netlist.pins[name].get(pin)}, not from scan_en")

    # Clock gates and their root clocks, those of the blocks first
    for name in netlist.block_instances:
        for path, clock in blocks[netlist.masters[name]].gates:
            root, _ = netlist.root(netlist.pins[name].get(clock, ""))
            trace.gates.append((f"{name} .{path}", root))
    for name in netlist.gates:
        root, inverted = netlist.root(netlist.pins[name].get("CLK", ""))
        if root is None or inverted:
            trace.fault(f"clock gate {name} has no clock port behind it")
        trace.gates.append((name, root))
    return trace


def reference(path):
    """Hierarchical reference to an instance, escaping names as the netlist does."""
    parts = path.split(" .")
    return " .".join(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part}" for part in parts)


def write_config(trace, path):
    chains = [trace.chains.get(chain, {"length": 0, "inverted": False, "clocks": []})
              for chain in range(len(trace.module.bits("scan_in")))]
    used = {root for _, root in trace.gates} | {clock for chain in chains for clock in chain["clocks"]}
    for clock in sorted(map(str, used - {"clk", "pclk"})):
        trace.fault(f"clock {clock} is not driven by the testbench")
    gates = max(len(trace.gates), 1)
    with open(path, "w") as config:
        config.write(f"// Scan chains of {trace.name}, traced from its netlist\n")
        config.write(f"`define SCAN_DUT_{trace.name.upper()}\n")
        config.write(f"localparam int CHAINS = {len(chains)};\n")
        config.write(f"localparam int GATES = {gates};\n")
        config.write(f"localparam int GATES_FOUND = {len(trace.gates)};\n")
        config.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        config.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(int(c['inverted'])) for c in chains)}}};\n")
        on_pclk = ", ".join(str(int(c["clocks"] == ["pclk"])) for c in chains)
        config.write(f"localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")
        mask = "".join("1" if root == "pclk" else "0" for _, root in reversed(trace.gates)) or "0"
        config.write(f"localparam logic [GATES-1:0] GATE_ON_PCLK = {gates}'b{mask};\n")


def write_gates(trace, path):
    with open(path, "w") as gates:
        gates.write(f"// Clock gate outputs of {trace.name}\n")
        if not trace.gates:
            gates.write("assign gate_clock = '0;\n")
        for index, (name, _) in enumerate(trace.gates):
            gates.write(f"assign gate_clock[{index}] = dut.{reference(name)} .GCLK;\n")
        gates.write("initial begin\n")
        for index, (name, _) in enumerate(trace.gates):
            gates.write(f"  gate_name[{index}] = \"{name.replace(' .', '.')}\";\n")
        gates.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--config", required=True, help="testbench parameters to write")
    parser.add_argument("--gates", required=True, help="clock gate probes to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        blocks = {}
        for path in arguments.block:
            with open(path) as file:
                for name, module in Parser(file.read()).modules().items():
                    blocks[name] = trace_module(module, {})
        with open(arguments.netlist) as file:
            modules = Parser(file.read()).modules()
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        trace = trace_module(modules[arguments.top], blocks)
        write_config(trace, arguments.config)
        write_gates(trace, arguments.gates)
    except (OSError, NetlistError, KeyError, ValueError) as error:
        print(f"scan trace: cannot run: {error!r}", file=sys.stderr)
        return 2

    faults = [fault for block in blocks.values() for fault in block.faults] + trace.faults
    lines = []
    for chain, item in sorted(trace.chains.items()):
        polarity = "inverted" if item["inverted"] else "true"
        through = f" and {item['blocks']} blocks" if item["blocks"] else ""
        lines.append(f"chain {chain}: {item['length']} flops ({item['own']} own{through}), "
                     f"{polarity}, clock {','.join(item['clocks'])}, from {item['first']} to {item['last']}")
    lines.append(f"clock gates: {len(trace.gates)}")
    lines += [f"fault: {fault}" for fault in faults]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    shown = len(lines) - len(faults) + min(len(faults), 20)
    print("\n".join(lines[:shown]))
    if len(faults) > 20:
        print(f"... {len(faults)} faults in all, listed in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
