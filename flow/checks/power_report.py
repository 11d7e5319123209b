#!/usr/bin/env python3
"""Power of one level by group and by unit, from the sign-off run's power figures."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.05

# Cell kinds in ASAP7
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}

# Cells that the layout flow adds, by name
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|split|load_slew|max_length|max_cap|wire)\d+$|_delay_\d+$")
PORT = re.compile(r"^(input|output)\d+$")
ENABLE = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")

GROUPS = [
    ("sram clock", "SRAM clock pins (SRAM internal power)"),
    ("sram other", "SRAM other Liberty power (switching, leakage)"),
    ("sram fixed", "SRAM fixed figure (macro_mw of the limits)"),
    ("slices", "slices (the slice's own sign-off power)"),
    ("registers", "registers"),
    ("clock gates", "clock gates (ICG)"),
    ("clock network", "clock network (tree buffers, their nets)"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("port", "port buffers"),
    ("physical", "fill, taps and decap"),
]
ADDED = ("hold", "repair", "port")

STAGE_PARTS = {"u_bank": "bank", "u_queue": "queue", "u_visit": "prune", "u_lost": "prune", "u_chunks": "chunks"}
PART_COLUMNS = ["bank", "queue", "prune", "chunks", "other"]
SLICE_BLOCKS = {"u_collect": "result collect", "u_slots": "slot table", "u_registers": "slice registers"}
LEAF_BROADCAST = {"g_broadcast", "u_broadcast_gate", "broadcast_action"}
TOP_BLOCKS = {"tag_store": "tag store", "ingress": "ingress", "east_output": "east output",
              "write_launch": "write launch", "apb_regs": "APB registers"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failed(Exception):
    pass


class Checks:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)

    def stop(self, message):
        self.fail(message)
        raise Failed()


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_figures(path, checks):
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        checks.stop(f"{path}: no figures ({error})")
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            checks.fail(f"{path}: figure {key} missing or no number")
    if checks.failures:
        raise Failed()
    return figures


def read_tsv(path, checks):
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            checks.stop(f"{path}: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                checks.fail(f"tsv line {number}: {len(fields)} columns where {len(TSV_HEADER)} are expected")
                continue
            name, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = []
            if len(values) != 4 or not all(math.isfinite(value) for value in values):
                checks.fail(f"tsv line {number}: power of {name} is not a number ({' '.join(fields[2:])})")
                continue
            if abs(values[3] - sum(values[:3])) > 1e-8:
                checks.fail(f"tsv line {number}: total of {name} is not the sum of its parts")
            if name in rows:
                checks.fail(f"tsv line {number}: {name} listed twice")
            rows[name] = (cell, values)
    return rows


def read_netlist(path, module, checks):
    """Instances with their pin connections, and the port bits, of one flat module."""
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    cells, pins, ports, aliases = {}, {}, {}, []
    position = 0
    current = None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            checks.stop(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            checks.stop(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        position += 1
        return token

    def select(name):
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            return f"{name}[{index}]"
        return name

    def expression():
        token = tokens[position]
        if token == "{":
            take("{")
            nets = []
            while True:
                nets.extend(expression())
                if take() == "}":
                    return nets
        if token == ")":
            return [None]
        take()
        if "'" in token:
            return [None]
        return [select(unescape(token))]

    while position < len(tokens):
        keyword = take()
        if keyword == "module":
            current = unescape(take())
            while take() != ";":
                pass
        elif keyword == "endmodule":
            current = None
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = unescape(take())
                if current == module and keyword != "wire":
                    for bit in ([f"{name}[{index}]" for index in width] if width else [name]):
                        ports[bit] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if current == module:
                if len(left) != len(right):
                    checks.stop(f"{path}: assign of unequal widths")
                aliases.extend(zip(left, right))
        else:
            name = unescape(take())
            take("(")
            connections = []
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                nets = expression()
                take(")")
                if len(nets) == 1:
                    connections.append((pin, nets[0]))
                else:
                    top = len(nets) - 1
                    connections.extend((f"{pin}[{top - index}]", net) for index, net in enumerate(nets))
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if current == module:
                if name in cells:
                    checks.fail(f"{path}: instance {name} twice")
                cells[name] = keyword
                pins[name] = [(pin, net) for pin, net in connections if net is not None]
    if not cells:
        checks.stop(f"{path}: no instances of module {module}")

    # Nets joined by assign become one
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)
    if parent:
        pins = {name: [(pin, root(net)) for pin, net in connections] for name, connections in pins.items()}
        ports = {root(net): direction for net, direction in ports.items()}
    return cells, pins, ports


def read_macro_figures(path, checks):
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    return limits.get("power", {}).get("macro_mw", {})


def read_enable_duty(path, checks):
    """Share of the time that each SRAM's chip enable is high, and share of the
    free clock's edges that reach its clock pin, keyed by instance."""
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    duty = {}
    clock_rate = {}
    free_rate = None
    pattern = re.compile(r'activity\((.*)\.(ce_in|clk)\)" \{(\S+) (\S+)\}')
    port = re.compile(r'activity\(clk\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                name = match[1].replace("\\", "")
                if match[2] == "ce_in":
                    duty[name] = float(match[4])
                else:
                    clock_rate[name] = float(match[3])
                continue
            match = port.search(line)
            if match:
                free_rate = float(match[1])
    if not free_rate:
        checks.stop(f"{path}: no activity of the clk port")
    clocked = {name: rate / free_rate for name, rate in clock_rate.items()}
    return duty, clocked


def read_gate_enables(path, checks):
    """Share of the time that each clock gate's enable is high, keyed by instance."""
    if not path.is_file():
        checks.stop(f"input missing: {path}")
    duty = {}
    pattern = re.compile(r'activity\((.*)\.ENA\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                duty[match[1].replace("\\", "")] = float(match[3])
    return duty


class Design:
    """Connectivity of the netlist, and the clock network found from it."""

    def __init__(self, cells, pins, ports):
        self.cells = cells
        self.pins = pins
        self.ports = ports
        self.members = defaultdict(list)
        self.driver = {}
        for name, connections in pins.items():
            standard = is_standard(cells[name])
            for pin, net in connections:
                self.members[net].append((name, pin))
                if standard and pin in OUTPUT_PINS:
                    self.driver[net] = name
        self.clock = set()
        self.source = {}

    def outputs(self, name):
        return [net for pin, net in self.pins.get(name, []) if pin in OUTPUT_PINS]

    def inputs(self, name):
        return [net for pin, net in self.pins.get(name, []) if pin not in OUTPUT_PINS]

    def net_of(self, name, wanted):
        for pin, net in self.pins[name]:
            if pin == wanted:
                return net
        return None

    def clock_source(self, net):
        """Walk back from a clock net through buffers and inverters to a clock gate, port or other driver."""
        path = []
        while net is not None and net not in self.source and net not in path:
            path.append(net)
            driver = self.driver.get(net)
            if driver is None or not BUFFER.match(self.cells[driver]):
                self.source[net] = driver
                break
            self.clock.add(driver)
            net = self.net_of(driver, "A")
        found = self.source.get(net) if net is not None else None
        for step in path:
            self.source[step] = found
        return found


def is_standard(cell):
    return "_ASAP7_" in cell


def is_spare_name(name):
    return name.startswith("spare_")


def reach(roots, neighbours, unit_of):
    """First named cell in name order, and every unit met, past unnamed cells."""
    found = {}
    for start in roots:
        if start in found:
            continue
        found[start] = None
        stack = [[start, iter(neighbours(start)), None, set()]]
        while stack:
            frame = stack[-1]
            descended = False
            for other in frame[1]:
                unit = unit_of(other)
                if unit is not None:
                    first, units = other, {unit}
                elif other not in found:
                    found[other] = None
                    stack.append([other, iter(neighbours(other)), None, set()])
                    descended = True
                    break
                elif found[other] is None:
                    continue
                else:
                    first, units = found[other]
                if first is not None and (frame[2] is None or first < frame[2]):
                    frame[2] = first
                frame[3] |= units
            if descended:
                continue
            stack.pop()
            found[frame[0]] = (frame[2], frozenset(frame[3]))
            if stack:
                parent = stack[-1]
                if frame[2] is not None and (parent[2] is None or frame[2] < parent[2]):
                    parent[2] = frame[2]
                parent[3] |= frame[3]
    return found


def slice_unit(name):
    match = re.match(r"g_level\[(\d+)\]\.u_stage\.([^.\[$]+)", name)
    if match:
        return f"level {match[1]}/{STAGE_PARTS.get(match[2], 'other')}"
    match = re.match(r"u_leaf\.([^.\[$]+)", name)
    if match:
        if match[1] in LEAF_BROADCAST:
            return "leaf broadcast"
        return f"leaf/{STAGE_PARTS.get(match[1], 'other')}"
    if "." in name:
        return SLICE_BLOCKS.get(name.split(".")[0], "slice level")
    return "slice level"


def top_unit(name):
    match = re.match(r"pair\[(\d+)\]\.", name)
    if match:
        return f"station pair[{match[1]}]"
    if re.match(r"group\[\d+\]\.", name):
        return "slices"
    if name.startswith("chain_result"):
        return "chain merges"
    if "." in name:
        return TOP_BLOCKS.get(name.split(".")[0], "top level")
    return "top level"


def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["acl_slice", "acl_top"])
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--tsv", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--activity", type=Path, help="sign-off activity of the level, for the SRAM enables")
    parser.add_argument("--blocks", type=Path, help="sign-off folder that holds each hardened block's report")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    checks = Checks()
    lines = []
    try:
        report(arguments, checks, lines)
    except Failed:
        pass
    lines.extend(f"FAIL {message}" for message in checks.failures[:20])
    if len(checks.failures) > 20:
        lines.append(f"FAIL {len(checks.failures) - 20} further faults")
    if not checks.failures:
        lines.append("pass")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if checks.failures else 0)


def report(arguments, checks, lines):
    level = arguments.level
    unit_by_name = slice_unit if level == "acl_slice" else top_unit
    level_unit = "slice level" if level == "acl_slice" else "top level"

    # Inputs
    figures = read_figures(arguments.report, checks)
    rows = read_tsv(arguments.tsv, checks)
    macro_mw = read_macro_figures(arguments.limits, checks)
    cells, pins, ports = read_netlist(arguments.netlist, level, checks)
    design = Design(cells, pins, ports)

    # Netlist against the tsv
    absent = [name for name in rows if name not in cells]
    fill = [name for name in absent if PHYSICAL.match(rows[name][0])]
    for name in fill:
        if rows[name][1][3] != 0.0:
            checks.fail(f"fill cell {name} has power but is not in the netlist")
    strangers = sorted(set(absent) - set(fill))
    if strangers:
        checks.fail(f"{len(strangers)} tsv instances not in the netlist, such as {strangers[0]}")
    unlisted = sorted(name for name in cells if name not in rows)
    if unlisted:
        checks.fail(f"{len(unlisted)} netlist instances not in the tsv, such as {unlisted[0]}")
    for name in cells:
        if name in rows and rows[name][0] != cells[name]:
            checks.fail(f"{name} is {cells[name]} in the netlist and {rows[name][0]} in the tsv")

    # Fixed figures of the macros
    fixed = {}
    known = len(checks.failures)
    for name, (cell, values) in rows.items():
        if is_standard(cell) or PHYSICAL.match(cell):
            continue
        if cell in macro_mw:
            fixed[name] = float(macro_mw[cell])
            continue
        block = arguments.blocks / cell / "report.json" if arguments.blocks else None
        if block is None or not block.is_file():
            checks.fail(f"macro {name} ({cell}) has neither a macro_mw figure nor a sign-off report")
            continue
        fixed[name] = read_figures(block, checks)["power_mw"]
    if len(checks.failures) > known:
        raise Failed()

    # Clock network, from every clock pin back to its clock gate or port
    gate = {}
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or not is_standard(cell):
            for pin, net in pins[name]:
                if pin in CLOCK_PINS:
                    source = design.clock_source(net)
                    gate[name] = source if source is not None and CLOCK_GATE.match(cells[source]) else None

    # Group of each cell
    group = {}
    for name, (cell, values) in rows.items():
        if name in fixed:
            group[name] = "sram" if cell in macro_mw else "slices"
        elif PHYSICAL.match(cell):
            group[name] = "physical"
        elif SEQUENTIAL.match(cell):
            group[name] = "registers"
        elif CLOCK_GATE.match(cell):
            group[name] = "clock gates"
        elif name in design.clock:
            group[name] = "clock network"
        elif HOLD.match(name):
            group[name] = "hold"
        elif REPAIR.match(name):
            group[name] = "repair"
        elif PORT.match(name):
            group[name] = "port"
        else:
            group[name] = "logic"
    renamed_clock = [name for name in design.clock if HOLD.match(name) or REPAIR.match(name) or PORT.match(name)]

    # Unit of each cell: by name, else by the cells that it serves
    def named(name):
        if group.get(name) in ("sram", "slices", "registers", "clock gates") or "." in name:
            return unit_by_name(name)
        return None

    def traced(name):
        return name in rows and group[name] not in ("physical", "clock network") and named(name) is None

    def loads(name):
        for net in design.outputs(name):
            for other, pin in design.members[net]:
                if other != name and group.get(other) not in ("physical", "clock network", "slices"):
                    yield other

    def drivers(name):
        for net in design.inputs(name):
            source = design.driver.get(net)
            if source is not None:
                if group.get(source) not in ("physical", "clock network"):
                    yield source
            else:
                yield from (other for other, pin in design.members[net]
                            if other != name and group.get(other) == "sram")

    open_cells = [name for name in rows if traced(name)]
    forward = reach(open_cells, loads, named)
    backward = reach([name for name in open_cells if forward[name][0] is None], drivers, named)
    unit = {}
    served = Counter()
    for name in rows:
        if group[name] == "physical":
            unit[name] = "fill and taps"
        elif group[name] == "clock network":
            unit[name] = "clock tree"
            if name.startswith("clkbuf_bank_"):
                banks = [other for net in design.outputs(name) for other, pin in design.members[net]
                         if group.get(other) == "sram"]
                unit[name] = "bank clock/" + (unit_by_name(banks[0]).split("/")[0] if banks else "none")
        elif not traced(name):
            unit[name] = named(name)
        elif forward[name][0] is not None:
            unit[name] = unit_by_name(forward[name][0])
            served["several" if len(forward[name][1]) > 1 else "one"] += 1
        elif name in backward and backward[name][0] is not None:
            unit[name] = unit_by_name(backward[name][0])
            served["back"] += 1
        else:
            unit[name] = level_unit
            served["none"] += 1
    several_mw = sum(mw(rows[name][1][3]) for name in open_cells
                     if forward[name][0] is not None and len(forward[name][1]) > 1)

    # Power of each cell split by group
    parts = defaultdict(float)
    counts = Counter()
    by_unit = defaultdict(float)
    added_by_unit = defaultdict(float)
    served_unit = {}
    for name, (cell, (internal, switching, leakage, total)) in rows.items():
        kind = group[name]
        if kind == "sram":
            parts["sram clock"] += mw(internal)
            parts["sram other"] += mw(switching + leakage)
            parts["sram fixed"] += fixed[name]
            counts["sram clock"] += 1
        elif kind == "slices":
            parts["slices"] += mw(total) + fixed[name]
            counts["slices"] += 1
        else:
            parts[kind] += mw(total)
            counts[kind] += 1
        whole = mw(total) + fixed.get(name, 0.0)
        if kind in ADDED:
            served_unit[name] = unit[name]
            added_by_unit[unit[name]] += whole
            if level == "acl_top":
                unit[name] = "repeaters"
        by_unit[unit[name]] += whole

    tsv_mw = sum(mw(values[3]) for cell, values in rows.values())
    fixed_mw = sum(fixed.values())
    total_mw = tsv_mw + fixed_mw

    # Header
    lines.append(f"Power of {level} by group and unit, sign-off run at TT with extracted parasitics")
    lines.append(f"workload {figures['workload_ns']:.1f} ns, sign-off power {figures['power_mw']:.3f} mW: "
                 f"internal {figures['internal_power_mw']:.3f}, switching {figures['switching_power_mw']:.3f},")
    lines.append(f"leakage {figures['leakage_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
                 f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
                 f"combinational {figures['combinational_power_mw']:.3f}")
    lines.append("")

    # By group
    lines.append(f"{'group':<48}{'cells':>8}{'mW':>10}{'share':>8}")
    for key, title in GROUPS:
        if key not in parts and key not in counts:
            continue
        count = counts.get(key, 0)
        if key.startswith("sram"):
            count = counts["sram clock"] if key == "sram clock" else 0
        lines.append(f"{title:<48}{count or '':>8}{parts[key]:>10.3f}{100 * parts[key] / total_mw:>7.1f}%")
    lines.append(f"{'total':<48}{len(rows):>8}{sum(parts.values()):>10.3f}")
    if "slices" in parts:
        lines.append(f"{'total without the slices':<48}{len(rows) - counts['slices']:>8}"
                     f"{sum(parts.values()) - parts['slices']:>10.3f}")
    lines.append("")
    lines.append("Classes: SRAMs and slices by cell, registers (DFF*, SDF*) and clock gates (ICG*) by cell,")
    lines.append("clock network = buffers and inverters met walking back from every clock pin to a clock gate")
    lines.append("or port, then by name: hold*, repair (rebuffer*, split*, load_slew*, max_length*, *_delay_*),")
    lines.append("port (input*, output*); every other cell is combinational logic.")
    if renamed_clock:
        lines.append(f"{len(renamed_clock)} cells named as added buffers are on the clock network and count there.")
    lines.append("")

    # By unit
    lines.append("By unit, mW. A cell without a unit in its name goes to the unit of the named cells that its")
    lines.append("output reaches through other such cells, the first in name order where they lie in several")
    lines.append("(hardened slices and ports do not count), else to that of the cells driving it.")
    lines.append(f"{served['one']} cells serve one unit, {served['several']} several ({several_mw:.3f} mW), "
                 f"{served['back']} went by their drivers, {served['none']} to {level_unit}.")
    if level == "acl_slice":
        lines.append("SRAM power (Liberty and fixed) counts with its bank; the last column is hold, repair")
        lines.append("and port buffers, included in the total.")
        lines.append(f"{'stage':<10}" + "".join(f"{column:>9}" for column in PART_COLUMNS + ["total", "buffers"]))
        for stage in [f"level {index}" for index in range(8)] + ["leaf"]:
            values = [by_unit.get(f"{stage}/{column}") for column in PART_COLUMNS]
            row = "".join(f"{value:>9.3f}" if value is not None else f"{'-':>9}" for value in values)
            added = sum(added_by_unit.get(f"{stage}/{column}", 0.0) for column in PART_COLUMNS)
            lines.append(f"{stage:<10}{row}{sum(value or 0.0 for value in values):>9.3f}{added:>9.3f}")
        others = ["leaf broadcast", "result collect", "slot table", "slice registers", "slice level", "clock tree"]
    else:
        lines.append("Hold, repair and port buffers count as repeaters; the unit that they serve is shown below.")
        others = [f"station pair[{index}]" for index in range(4)] + [
            "chain merges", "tag store", "ingress", "east output", "write launch", "APB registers",
            "top level", "clock tree", "repeaters", "slices"]
    unit_counts = Counter(unit.values())
    lines.append(f"{'unit':<22}{'cells':>8}{'mW':>10}" + (f"{'buffers':>10}" if level == "acl_slice" else ""))
    for name in others:
        added = f"{added_by_unit.get(name, 0.0):>10.3f}" if level == "acl_slice" else ""
        lines.append(f"{name:<22}{unit_counts.get(name, 0):>8}{by_unit.get(name, 0.0):>10.3f}{added}")
    bank_clocks = sorted(name for name in by_unit if name.startswith("bank clock/"))
    if bank_clocks:
        lines.append(f"{'bank clock buffers':<22}{sum(unit_counts[name] for name in bank_clocks):>8}"
                     f"{sum(by_unit[name] for name in bank_clocks):>10.3f}")
        lines.append("  " + ", ".join(f"{name.split('/')[1].replace('level ', 'L')} {by_unit[name]:.3f}"
                                      for name in sorted(bank_clocks, key=lambda name: name.endswith("leaf"))))
    if level == "acl_top":
        lines.append("")
        lines.append(f"{'repeaters serving':<22}{'hold':>8}{'mW':>9}{'repair':>8}{'mW':>9}{'port':>8}{'mW':>9}")
        for name in sorted(added_by_unit, key=lambda name: -added_by_unit[name]):
            entry = []
            for kind in ADDED:
                members = [cell for cell in rows if group[cell] == kind and served_unit[cell] == name]
                entry.append(f"{len(members):>8}{sum(mw(rows[cell][1][3]) for cell in members):>9.3f}")
            lines.append(f"{name:<22}{''.join(entry)}")
    listed = set(others) | set(bank_clocks) | {f"{stage}/{column}" for stage in
                                               [f"level {index}" for index in range(8)] + ["leaf"]
                                               for column in PART_COLUMNS}
    left = sorted(name for name in by_unit if name not in listed and name != "fill and taps")
    for name in left:
        checks.fail(f"unit {name} is not reported")
    lines.append("")

    # Registers clocked while they hold
    lines.append("Registers with an enable in their name, by clock: free (no clock gate before them) and gated,")
    lines.append("and every register behind a clock gate; count and mW of the registers' own power.")
    table = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name in rows:
        if group[name] != "registers":
            continue
        watts = mw(rows[name][1][3])
        entry = table["stage " + unit[name].split("/")[1] if "/" in unit[name] else unit[name]]
        if ENABLE.search(name):
            index = 2 if gate.get(name) else 0
            entry[index] += 1
            entry[index + 1] += watts
        if gate.get(name):
            entry[4] += 1
            entry[5] += watts
    if level == "acl_slice":
        lines.append("Stage parts are summed over levels 0 to 7 and the leaf.")
    register_row = "{:<22}{:>8}{:>9.3f}{:>8}{:>9.3f}{:>11}{:>9.3f}"
    lines.append(f"{'unit':<22}{'free':>8}{'mW':>9}{'gated':>8}{'mW':>9}{'all gated':>11}{'mW':>9}")
    for name in sorted(table, key=lambda key: -table[key][1]):
        entry = table[name]
        if entry[0] or entry[2] or entry[4]:
            lines.append(register_row.format(name, *entry))
    totals = [sum(entry[index] for entry in table.values()) for index in range(6)]
    lines.append(register_row.format("total", *totals))
    lines.append("")

    # Registers by field, with their share of the clock network
    # Each tree buffer's and clock gate's power is split evenly over the clock
    # pins below it, so a field carries the part of the tree that clocks it.
    children = defaultdict(list)
    clock_cells = [name for name in rows if group[name] in ("clock network", "clock gates")]
    for name in clock_cells:
        for net in design.outputs(name):
            for other, pin in design.members[net]:
                if other != name and (pin in CLOCK_PINS or other in design.clock):
                    children[name].append(other)
    sinks = {}

    def sink_count(name):
        if name not in sinks:
            sinks[name] = 1 if name not in children else sum(sink_count(other) for other in children[name])
        return sinks[name]

    tree_share = defaultdict(float)
    gate_share = defaultdict(float)
    parent = {other: name for name in children for other in children[name]}
    for name in clock_cells:
        if name in parent or not sink_count(name):
            continue
        stack = [(name, 0.0, 0.0)]
        while stack:
            node, tree, gated = stack.pop()
            if node in children:
                if group.get(node) == "clock gates":
                    gated += mw(rows[node][1][3]) / sink_count(node)
                else:
                    tree += mw(rows[node][1][3]) / sink_count(node)
                stack.extend((other, tree, gated) for other in children[node])
            else:
                tree_share[node] += tree
                gate_share[node] += gated
    shared_mw = sum(tree_share.values()) + sum(gate_share.values())
    clock_mw = sum(mw(rows[name][1][3]) for name in clock_cells if sink_count(name))

    def field_of(name):
        base = re.sub(r"\$_.*$", "", name.replace("\\", ""))
        base = re.sub(r"\[\d+\]", "", base)
        base = re.sub(r"^(g_level\.u_stage|u_leaf)\.", "", base)
        return re.sub(r"^pair\.", "", base)

    fields = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name in rows:
        if group[name] != "registers" or is_spare_name(name):
            continue
        clock = "gated" if gate.get(name) else "free"
        enable = "enable" if ENABLE.search(name) else "-"
        entry = fields[(unit[name].split("/")[-1] if "/" in unit[name] else unit[name],
                        field_of(name), clock, enable)]
        entry[0] += 1
        entry[2] += mw(rows[name][1][3])
        entry[3] += tree_share.get(name, 0.0)
        entry[4] += gate_share.get(name, 0.0)
    lines.append("Registers by unit and field, summed over the slice's stages: clock free or behind a gate,")
    lines.append("enable multiplexer in the cell name, count, own mW, and the share of the clock tree and of")
    lines.append("the clock gates above them (each cell's power split evenly over the clock pins below it).")
    field_row = "{:<16}{:<36}{:>6}{:>7}{:>7}{:>9.3f}{:>9.3f}{:>9.3f}"
    lines.append(f"{'unit':<16}{'field':<36}{'clock':>6}{'enable':>7}{'bits':>7}{'own':>9}{'tree':>9}{'gate':>9}")
    for key in sorted(fields, key=lambda key: (key[0], -fields[key][2])):
        entry = fields[key]
        lines.append(field_row.format(key[0][:15], key[1][:35], key[2], key[3], entry[0], entry[2], entry[3],
                                      entry[4]))
    lines.append(f"clock network and gates {clock_mw:.3f} mW, of which {shared_mw:.3f} mW is shared out "
                 f"over {sum(1 for name in rows if name not in children and (name in tree_share))} clock pins")

    # Gates that synthesis inserted, by the fields behind them
    inserted = sorted(name for name in rows if group[name] == "clock gates" and name.startswith("clockgate$_"))
    if inserted:
        if arguments.activity is None:
            checks.stop("no activity file for the clock gate enables")
        enables = read_gate_enables(arguments.activity, checks)
        behind = defaultdict(set)
        for name, source in gate.items():
            if source in inserted and group.get(name) == "registers":
                behind[source].add(name)
        below = defaultdict(float)
        for name in rows:
            if group[name] != "clock network":
                continue
            source = design.clock_source(design.inputs(name)[0]) if design.inputs(name) else None
            if source in inserted:
                below[source] += mw(rows[name][1][3])
        sets = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 1.0, 0.0])
        for name in inserted:
            if name not in enables:
                checks.fail(f"no enable activity for {name}")
                continue
            registers = behind[name]
            key = " + ".join(sorted({field_of(register) for register in registers})) or "no registers"
            entry = sets[key]
            entry[0] += 1
            entry[1] += len(registers)
            entry[2] += enables[name] * len(registers)
            entry[3] += mw(rows[name][1][3])
            entry[4] += below[name]
            entry[5] += sum(mw(rows[register][1][3]) for register in registers)
            entry[6] = min(entry[6], enables[name])
            entry[7] = max(entry[7], enables[name])
        lines.append("")
        lines.append("Clock gates that synthesis inserted, by the fields behind them: gates, registers, enable")
        lines.append("duty (share of the workload's time high, weighted by registers, with its range), and mW of")
        lines.append("the gates, the tree buffers behind them and the registers.")
        lines.append(f"{'fields':<52}{'gates':>6}{'bits':>6}{'duty':>7}{'range':>13}{'gates':>8}{'tree':>8}{'regs':>8}")
        for key in sorted(sets):
            gates, bits, weighted, own, tree, registers, low, high = sets[key]
            duty = weighted / bits if bits else 0.0
            lines.append(f"{key[:51]:<52}{gates:>6}{bits:>6}{100 * duty:>6.1f}%"
                         f"{f'{100 * low:.1f}-{100 * high:.1f}%':>13}{own:>8.3f}{tree:>8.3f}{registers:>8.3f}")
    lines.append("")

    # Hold buffers that only scan shift needs
    def load_pins(name, seen):
        for net in design.outputs(name):
            if net in design.ports:
                yield "port"
            for other, pin in design.members[net]:
                if other != name and group.get(other) in ADDED and other not in seen:
                    seen.add(other)
                    yield from load_pins(other, seen)
                elif other != name:
                    yield pin

    holds = [name for name in rows if group[name] == "hold"]
    scan_only = [name for name in holds if set(load_pins(name, {name})) == {"SI"}]
    lines.append(f"hold buffers {len(holds)}, {parts['hold']:.3f} mW; {len(scan_only)} of them, "
                 f"{sum(mw(rows[name][1][3]) for name in scan_only):.3f} mW, feed scan inputs (SI) only")
    lines.append("")

    # SRAM banks and their enables
    banks = sorted(name for name in rows if group[name] == "sram")
    if banks:
        if arguments.activity is None:
            checks.stop("no activity file for the SRAM enables")
        duty, clocked = read_enable_duty(arguments.activity, checks)
        lines.append("SRAM banks: chip-enable duty and the share of clk edges that reach the bank's clock pin,")
        lines.append("from the sign-off activity, Liberty power, and the internal power of the clock edges")
        lines.append("without an access (internal x (1 - enable / clocked)), in mW.")
        lines.append(f"{'bank':<10}{'enable':>8}{'clocked':>9}{'internal':>10}{'switching':>11}{'leakage':>9}"
                     f"{'fixed':>8}{'idle edges':>12}")
        idle_sum = 0.0
        for name in sorted(banks, key=lambda bank: (bank.startswith("u_leaf"), bank)):
            if name not in duty or not clocked.get(name):
                checks.fail(f"no chip-enable or clock activity for {name}")
                continue
            internal, switching, leakage, total = (mw(value) for value in rows[name][1])
            idle = internal * max(0.0, 1.0 - duty[name] / clocked[name])
            idle_sum += idle
            lines.append(f"{unit[name].split('/')[0]:<10}{100 * duty[name]:>7.1f}%{100 * clocked[name]:>8.1f}%"
                         f"{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}{fixed[name]:>8.2f}{idle:>12.3f}")
        lines.append(f"{'total':<10}{'':>17}{parts['sram clock']:>10.3f}{'':>20}{parts['sram fixed']:>8.2f}"
                     f"{idle_sum:>12.3f}")
        lines.append("")

    # Closing checks
    lines.append(f"tsv {len(rows)} rows, {tsv_mw:.3f} mW; fixed {len(fixed)} macros, {fixed_mw:.3f} mW; "
                 f"{len(fill)} fill cells at 0 W are not in the netlist")
    lines.append(f"total {total_mw:.3f} mW against sign-off {figures['power_mw']:.3f} mW, "
                 f"groups {sum(parts.values()):.3f}, "
                 f"units {sum(by_unit.values()):.3f}")
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        checks.fail(f"total {total_mw:.3f} mW is not the sign-off power {figures['power_mw']:.3f} mW")
    for index, key in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        column = sum(mw(values[index]) for cell, values in rows.values())
        if abs(column - figures[key]) > TOLERANCE_MW:
            checks.fail(f"tsv {key.split('_')[0]} {column:.3f} mW is not the sign-off {key} {figures[key]:.3f}")
    if abs(sum(parts.values()) - total_mw) > 1e-6 or abs(sum(by_unit.values()) - total_mw) > 1e-6:
        checks.fail("groups or units do not add up to the total")


if __name__ == "__main__":
    main()
